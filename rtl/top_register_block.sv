module top_register_block (
  input  logic             clk,
  input  logic             reset,
  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [15:0]      csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,
  input  logic [5:0][15:0] counter_shadow,
  output logic [7:0]       cut_f,
  output logic [7:0]       cut_g,
  output logic [14:0]      threshold
);

  localparam logic [31:0] BLOCK_ID = 32'h4A45_5401;
  localparam logic [7:0] CUT_F_RESET = 8'h80;
  localparam logic [7:0] CUT_G_RESET = 8'h40;
  localparam logic [14:0] THRESHOLD_RESET = 15'h0040;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CUT_F = 16'h0001;
  localparam logic [15:0] ADDR_CUT_G = 16'h0002;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0003;
  localparam logic [15:0] ADDR_COUNTER_BASE = 16'h0010;

  logic        take;
  logic [31:0] read_value;

  assign take = csr_req & ~csr_ack;

  // read mux
  always_comb begin
    read_value = '0;
    if (csr_addr == ADDR_ID) begin
      read_value = BLOCK_ID;
    end
    if (csr_addr == ADDR_CUT_F) begin
      read_value[7:0] = cut_f;
    end
    if (csr_addr == ADDR_CUT_G) begin
      read_value[7:0] = cut_g;
    end
    if (csr_addr == ADDR_THRESHOLD) begin
      read_value[14:0] = threshold;
    end
    for (int index = 0; index < 6; index++) begin
      if (csr_addr == ADDR_COUNTER_BASE + 16'(index)) begin
        read_value[15:0] = counter_shadow[index];
      end
    end
  end

  // acknowledge and read data
  always_ff @(posedge clk) begin
    if (reset) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= take;
      csr_rdata <= (take & ~csr_write) ? read_value : '0;
    end
  end

  // a write lands at the edge that ends its acknowledge cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      cut_f <= CUT_F_RESET;
      cut_g <= CUT_G_RESET;
      threshold <= THRESHOLD_RESET;
    end else if (csr_ack & csr_write) begin
      if (csr_addr == ADDR_CUT_F) begin
        cut_f <= csr_wdata[7:0];
      end
      if (csr_addr == ADDR_CUT_G) begin
        cut_g <= csr_wdata[7:0];
      end
      if (csr_addr == ADDR_THRESHOLD) begin
        threshold <= csr_wdata[14:0];
      end
    end
  end

endmodule
