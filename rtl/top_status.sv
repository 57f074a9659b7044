module top_status (
  input  logic             clk,
  input  logic             reset,
  input  logic             crossing_started,
  input  logic             crossing_malformed,
  input  logic             crossing_missing,
  input  logic             accept_queued,
  input  logic             accept_dropped,
  input  logic             packet_stale,
  output logic [5:0][15:0] counters
);

  logic [5:0] events;

  // events are registered first, which keeps the port paths off the adders
  always_ff @(posedge clk) begin
    if (reset) begin
      events <= '0;
    end else begin
      events <= {packet_stale, accept_dropped, accept_queued, crossing_missing, crossing_malformed, crossing_started};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (reset) begin
        counters[index] <= '0;
      end else if (events[index]) begin
        counters[index] <= counters[index] + 16'd1;
      end
    end
  end

endmodule
