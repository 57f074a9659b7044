module top_config_transfer (
  input  logic             reg_clk,
  input  logic             reg_reset,
  input  logic [7:0]       cut_f,
  input  logic [7:0]       cut_g,
  input  logic [14:0]      threshold,
  output logic [5:0][15:0] counter_shadow,
  input  logic             clk,
  input  logic             reset,
  input  logic [5:0][15:0] counters,
  input  logic             load,
  output logic [30:0]      config_value
);

  localparam logic [30:0] CONFIG_RESET = {15'h0040, 8'h40, 8'h80};

  logic             request;
  logic             request_synced;
  logic [30:0]      request_data;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             capture;
  logic [30:0]      staged;
  logic [5:0][15:0] counter_snapshot;
  logic             register_reset;
  logic             register_reset_synced;

  // register side
  sync_2ff u_acknowledge_sync (
    .clk(reg_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
    end else if (~request & ~acknowledge_synced) begin
      request <= 1'b1;
    end else if (request & acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // The register reset holds the request low, so nothing crosses while it
  // acts. It crosses on its own, from a register, so that the clk side takes
  // the reset values in place of the last word transferred.
  always_ff @(posedge reg_clk) begin
    register_reset <= reg_reset;
  end

  // the data changes only after the clk side has seen the request low
  always_ff @(posedge reg_clk) begin
    if (~request & ~acknowledge_synced) begin
      request_data <= {threshold, cut_g, cut_f};
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      counter_shadow <= '0;
    end else if (request & acknowledge_synced) begin
      counter_shadow <= counter_snapshot;
    end
  end

  // clk side
  sync_2ff u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_synced)
  );

  sync_2ff u_register_reset_sync (
    .clk(clk),
    .data_in(register_reset),
    .data_out(register_reset_synced)
  );

  assign capture = request_synced & ~acknowledge & ~reset;

  // the acknowledge holds through reset, so a handshake in flight is never
  // cut short and the register side never copies a snapshot being rewritten
  always_ff @(posedge clk) begin
    if (~reset) begin
      acknowledge <= request_synced;
    end
  end

  // either reset returns the staged word to the reset values
  always_ff @(posedge clk) begin
    if (reset | register_reset_synced) begin
      staged <= CONFIG_RESET;
    end else if (capture) begin
      staged <= request_data;
    end
  end

  // kept through reset, so the register side never copies a changing word
  always_ff @(posedge clk) begin
    if (capture) begin
      counter_snapshot <= counters;
    end
  end

  // values in force from each crossing start
  always_ff @(posedge clk) begin
    if (reset) begin
      config_value <= CONFIG_RESET;
    end else if (load) begin
      config_value <= staged;
    end
  end

endmodule
