module tile_control
  import jet_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      tower_valid,
  input  logic [CROSSING_BITS-1:0]  tower_crossing,
  input  logic [CFG_BITS-1:0]       cfg,
  output logic                      reset,
  output logic                      window_valid,
  output logic                      window_first,
  output logic                      sort_first,
  output logic                      kept_last,
  output logic [CUT_BITS-1:0]       f,
  output logic [CUT_BITS-1:0]       g,
  output logic [THRESHOLD_BITS-1:0] threshold,
  output logic [CROSSING_BITS-1:0]  crossing,
  output logic                      malformed
);

  // columns in the input register that complete the first and last own window
  localparam logic [4:0] FIRST_COLUMN = 5'd4;
  localparam logic [4:0] LAST_COLUMN = 5'd21;

  // stages from the input register to the window sums, lane sort and kept list
  localparam int WINDOW_DELAY = 3;
  localparam int SORT_DELAY = 5;
  localparam int KEPT_DELAY = 6;

  // the cuts are copied while column 5 is in the input register, so they are in force
  // from the EM cut of the first window to the ring cut of the last
  localparam logic [4:0] CONTEXT_COLUMN = 5'd5;

  logic                     in_crossing;
  logic [4:0]               column;
  logic [CROSSING_BITS-1:0] start_crossing;
  logic                     finish;
  logic                     finish_malformed;
  logic                     column_window;
  logic [WINDOW_DELAY-1:0]  window_pipe;
  logic [SORT_DELAY-1:0]    first_pipe;
  logic [KEPT_DELAY-1:0]    last_pipe;
  logic                     context_clk;

  assign reset = cfg[CFG_RESET_BIT];

  crossing_tracker tracker (
    .clk(clk),
    .reset(reset),
    .valid(tower_valid),
    .crossing_in(tower_crossing),
    .start(),
    .in_crossing(in_crossing),
    .column(column),
    .crossing(start_crossing),
    .finish(finish),
    .malformed(finish_malformed)
  );

  // window flags, in step with the data
  assign column_window = in_crossing & (column >= FIRST_COLUMN) & (column <= LAST_COLUMN);

  always_ff @(posedge clk) begin
    if (reset) begin
      window_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      window_pipe <= {window_pipe[WINDOW_DELAY-2:0], column_window};
      first_pipe <= {first_pipe[SORT_DELAY-2:0], column == FIRST_COLUMN};
      last_pipe <= {last_pipe[KEPT_DELAY-2:0], column == LAST_COLUMN};
    end
  end

  assign window_valid = window_pipe[WINDOW_DELAY-1];
  assign window_first = first_pipe[WINDOW_DELAY-1];
  assign sort_first = first_pipe[SORT_DELAY-1];
  assign kept_last = last_pipe[KEPT_DELAY-1];

  // cuts and crossing number in force for the crossing
  clock_gate context_gate (
    .clk(clk),
    .enable((column == CONTEXT_COLUMN) | reset),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    f <= cfg[CFG_F_LSB +: CUT_BITS];
    g <= cfg[CFG_G_LSB +: CUT_BITS];
    threshold <= cfg[CFG_THRESHOLD_LSB +: THRESHOLD_BITS];
    crossing <= start_crossing;
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      malformed <= finish_malformed;
    end
  end

endmodule
