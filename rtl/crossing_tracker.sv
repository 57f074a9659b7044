module crossing_tracker (
  input  logic       clk,
  input  logic       reset,
  input  logic       valid,
  input  logic [7:0] crossing_in,
  output logic       start,
  output logic       in_crossing,
  output logic [4:0] column,
  output logic [7:0] crossing,
  output logic       finish,
  output logic       malformed
);

  localparam logic [4:0] END_SLOT = 5'd22;

  logic       previous_valid;
  logic       busy;
  logic       running;
  logic [4:0] count;
  logic       broken;

  assign running = busy & ~reset;
  assign start = valid & ~previous_valid & ~busy & ~reset;
  assign in_crossing = start | running;
  assign column = running ? count : 5'd0;
  assign finish = running & (count == END_SLOT);
  assign malformed = broken | valid;

  // sampled in reset too, so a stream already running when reset ends starts nothing
  always_ff @(posedge clk) begin
    previous_valid <= valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count <= 5'd1;
    end else if (busy) begin
      count <= count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      broken <= 1'b0;
    end else if (busy) begin
      broken <= broken | ~valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      crossing <= crossing_in;
    end
  end

endmodule
