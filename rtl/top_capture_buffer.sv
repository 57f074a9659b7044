module top_capture_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [7:0]   start_crossing,
  input  logic         missing,
  input  logic [7:0]   missing_crossing,
  input  logic         write,
  input  logic [7:0]   write_crossing,
  input  logic [383:0] write_data,
  input  logic         read,
  input  logic [7:0]   read_crossing,
  output logic [383:0] read_data,
  input  logic [7:0]   lookup_crossing,
  output logic         lookup_written,
  output logic         event_clear,
  output logic [7:0]   event_clear_crossing,
  output logic         event_write,
  output logic [7:0]   event_write_crossing
);

  logic [255:0] written;
  logic [7:0]   address;

  // the flags follow their events one cycle late to keep the port paths short,
  // and the readout checks the registered events as well
  always_ff @(posedge clk) begin
    if (reset) begin
      event_clear <= 1'b0;
      event_write <= 1'b0;
    end else begin
      event_clear <= start | missing;
      event_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    event_clear_crossing <= start ? start_crossing : missing_crossing;
    event_write_crossing <= write_crossing;
  end

  // a clear wins over a write at the same address
  always_ff @(posedge clk) begin
    for (int index = 0; index < 256; index++) begin
      if (reset) begin
        written[index] <= 1'b0;
      end else if (event_clear && event_clear_crossing == 8'(index)) begin
        written[index] <= 1'b0;
      end else if (event_write && event_write_crossing == 8'(index)) begin
        written[index] <= 1'b1;
      end
    end
  end

  assign lookup_written = written[lookup_crossing];

  // memories, a write takes the port before a read
  assign address = write ? write_crossing : read_crossing;

  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    sram_256x64 u_sram (
      .clk(clk),
      .ce_in(write | read),
      .we_in(write),
      .addr_in(address),
      .wd_in(write_data[64*bank +: 64]),
      .rd_out(read_data[64*bank +: 64])
    );
  end

endmodule
