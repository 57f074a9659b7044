module top_slot_timer (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic [7:0] start_crossing,
  output logic       missing,
  output logic [7:0] missing_crossing
);

  localparam logic [4:0] SLOT_CYCLES = 5'd25;

  logic       armed;
  logic [4:0] slot_count;
  logic [7:0] last_crossing;

  assign missing = armed & (slot_count == SLOT_CYCLES) & ~start;
  assign missing_crossing = last_crossing + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (start) begin
      armed <= 1'b1;
    end
  end

  // slot_count is k in cycle s+k, and restarts at each start or declaration
  always_ff @(posedge clk) begin
    if (start | missing) begin
      slot_count <= 5'd1;
    end else begin
      slot_count <= slot_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_crossing <= start_crossing;
    end else if (missing) begin
      last_crossing <= missing_crossing;
    end
  end

endmodule
