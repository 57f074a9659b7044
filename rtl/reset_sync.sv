module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic reset_n_synced;

  sync_2ff u_sync (
    .clk(clk),
    .data_in(reset_n_in),
    .data_out(reset_n_synced)
  );

  // test_mode keeps the reset inactive while scan data passes the synchroniser
  assign reset = ~reset_n_synced & ~test_mode;

endmodule
