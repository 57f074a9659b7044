module jet_array
  import jet_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  input  logic                       tower_valid,
  input  logic [CROSSING_BITS-1:0]   tower_crossing,
  input  logic [16*COLUMN_BITS-1:0]  tower_et,
  input  logic [4*HALO_BITS-1:0]     tower_halo_south,
  input  logic [4*HALO_BITS-1:0]     tower_halo_north,
  input  logic [4*SUM_BITS-1:0]      sum_in,
  output logic [4*SUM_BITS-1:0]      sum_out,
  output logic                       cand_valid,
  output logic [CROSSING_BITS-1:0]   cand_crossing,
  output logic [8*48-1:0]            cand_data,
  input  logic                       l1a,
  input  logic [CROSSING_BITS-1:0]   l1a_crossing,
  output logic [63:0]                ro_data,
  output logic                       ro_valid,
  output logic                       ro_last,
  input  logic                       ro_ready,
  input  logic                       csr_req,
  input  logic                       csr_write,
  input  logic [15:0]                csr_addr,
  input  logic [31:0]                csr_wdata,
  output logic                       csr_ack,
  output logic [31:0]                csr_rdata,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [35:0]                scan_in,
  output logic [35:0]                scan_out
);

  logic                     reset;
  logic                     reg_reset;
  logic                     start;
  logic                     finish;
  logic                     malformed;
  logic                     missing;
  logic [CROSSING_BITS-1:0] missing_crossing;
  logic [7:0]               cut_f;
  logic [7:0]               cut_g;
  logic [14:0]              threshold;
  logic [5:0][15:0]         counters;
  logic [5:0][15:0]         counter_shadow;
  logic [30:0]              config_value;
  logic [4*HALO_BITS-1:0]   halo_south_delayed;
  logic [4*HALO_BITS-1:0]   halo_north_delayed;
  logic                     cand_valid_next;
  logic                     read;
  logic [7:0]               read_crossing;
  logic [383:0]             read_data;
  logic [7:0]               lookup_crossing;
  logic                     lookup_written;
  logic                     event_clear;
  logic [7:0]               event_clear_crossing;
  logic                     event_write;
  logic [7:0]               event_write_crossing;
  logic                     accept_queued;
  logic                     accept_dropped;
  logic                     packet_stale;

  // tile array nets, indexed [row][column]
  logic [3:0][3:0][STREAM_BITS-1:0]   tile_tower_in;
  logic [3:0][3:0]                    tile_tower_valid_in;
  logic [3:0][3:0][CROSSING_BITS-1:0] tile_tower_crossing_in;
  logic [3:0][3:0][STREAM_BITS-1:0]   tile_tower_out;
  logic [3:0][3:0]                    tile_tower_valid_out;
  logic [3:0][3:0][CROSSING_BITS-1:0] tile_tower_crossing_out;
  logic [3:0][3:0][SUM_BITS-1:0]      tile_sum_in;
  logic [3:0][3:0][SUM_BITS-1:0]      tile_sum_out;
  logic [3:0][3:0][CFG_BITS-1:0]      tile_cfg_in;
  logic [3:0][3:0][CFG_BITS-1:0]      tile_cfg_out;
  logic [3:0][3:0][LIST_BITS-1:0]     tile_list_in;
  logic [3:0][3:0]                    tile_list_valid_in;
  logic [3:0][3:0][LIST_BITS-1:0]     tile_list_out;
  logic [3:0][3:0]                    tile_list_valid_out;
  logic [3:0][3:0][CROSSING_BITS-1:0] tile_list_crossing_out;
  logic [3:0][3:0][HALO_BITS-1:0]     tile_halo_north_in;
  logic [3:0][3:0][HALO_BITS-1:0]     tile_halo_north_out;
  logic [3:0][3:0][HALO_BITS-1:0]     tile_halo_south_in;
  logic [3:0][3:0][HALO_BITS-1:0]     tile_halo_south_out;
  logic [3:0][3:0][7:0]               tile_scan_in;
  logic [3:0][3:0][7:0]               tile_scan_out;
  logic [3:0][LIST_BITS-1:0]          row_lists;

  // resets
  reset_sync u_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset(reset)
  );

  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .reset_n_in(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset)
  );

  // register port and configuration loop
  top_register_block u_register_block (
    .clk(reg_clk),
    .reset(reg_reset),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .counter_shadow(counter_shadow),
    .cut_f(cut_f),
    .cut_g(cut_g),
    .threshold(threshold)
  );

  top_config_transfer u_config_transfer (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .cut_f(cut_f),
    .cut_g(cut_g),
    .threshold(threshold),
    .counter_shadow(counter_shadow),
    .clk(clk),
    .reset(reset),
    .counters(counters),
    .load(start),
    .config_value(config_value)
  );

  // crossings at the ports
  crossing_tracker u_crossing_tracker (
    .clk(clk),
    .reset(reset),
    .valid(tower_valid),
    .crossing_in(tower_crossing),
    .start(start),
    .in_crossing(),
    .column(),
    .crossing(),
    .finish(finish),
    .malformed(malformed)
  );

  top_slot_timer u_slot_timer (
    .clk(clk),
    .reset(reset),
    .start(start),
    .start_crossing(tower_crossing),
    .missing(missing),
    .missing_crossing(missing_crossing)
  );

  top_status u_status (
    .clk(clk),
    .reset(reset),
    .crossing_started(start),
    .crossing_malformed(finish & malformed),
    .crossing_missing(missing),
    .accept_queued(accept_queued),
    .accept_dropped(accept_dropped),
    .packet_stale(packet_stale),
    .counters(counters)
  );

  // edge halo rows
  top_edge_halo u_edge_halo (
    .clk(clk),
    .south_in(tower_halo_south),
    .north_in(tower_halo_north),
    .south_out(halo_south_delayed),
    .north_out(halo_north_delayed)
  );

  // tile array
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      if (column == 0) begin : g_west
        assign tile_tower_in[row][column] = tower_et[row*STREAM_BITS +: STREAM_BITS];
        assign tile_tower_valid_in[row][column] = tower_valid;
        assign tile_tower_crossing_in[row][column] = tower_crossing;
        assign tile_sum_in[row][column] = sum_in[row*SUM_BITS +: SUM_BITS];
        // the reset bit is not registered here, so tile c follows the top's reset
        // c+1 cycles later, in step with the stream
        assign tile_cfg_in[row][column] = {reset, config_value};
        assign tile_scan_in[row][column] = scan_in[row*8 +: 8];
      end else begin : g_inner
        assign tile_tower_in[row][column] = tile_tower_out[row][column-1];
        assign tile_tower_valid_in[row][column] = tile_tower_valid_out[row][column-1];
        assign tile_tower_crossing_in[row][column] = tile_tower_crossing_out[row][column-1];
        assign tile_sum_in[row][column] = tile_sum_out[row][column-1];
        assign tile_cfg_in[row][column] = tile_cfg_out[row][column-1];
        assign tile_scan_in[row][column] = tile_scan_out[row][column-1];
      end

      if (column == 3) begin : g_east
        assign tile_list_in[row][column] = '0;
        assign tile_list_valid_in[row][column] = 1'b1;
      end else begin : g_list
        assign tile_list_in[row][column] = tile_list_out[row][column+1];
        assign tile_list_valid_in[row][column] = tile_list_valid_out[row][column+1];
      end

      if (row == 0) begin : g_south
        assign tile_halo_south_in[row][column] = halo_south_delayed[column*HALO_BITS +: HALO_BITS];
      end else begin : g_south_neighbour
        assign tile_halo_south_in[row][column] = tile_halo_north_out[row-1][column];
      end

      if (row == 3) begin : g_north
        assign tile_halo_north_in[row][column] = halo_north_delayed[column*HALO_BITS +: HALO_BITS];
      end else begin : g_north_neighbour
        assign tile_halo_north_in[row][column] = tile_halo_south_out[row+1][column];
      end
    end

    assign sum_out[row*SUM_BITS +: SUM_BITS] = tile_sum_out[row][3];
    assign scan_out[row*8 +: 8] = tile_scan_out[row][3];
    assign row_lists[row] = tile_list_out[row][0];
  end

  // tiles
  jet_tile u_tile_0_0 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[0][0]),
    .tower_valid_in(tile_tower_valid_in[0][0]),
    .tower_crossing_in(tile_tower_crossing_in[0][0]),
    .tower_out(tile_tower_out[0][0]),
    .tower_valid_out(tile_tower_valid_out[0][0]),
    .tower_crossing_out(tile_tower_crossing_out[0][0]),
    .sum_in(tile_sum_in[0][0]),
    .sum_out(tile_sum_out[0][0]),
    .cfg_in(tile_cfg_in[0][0]),
    .cfg_out(tile_cfg_out[0][0]),
    .list_in(tile_list_in[0][0]),
    .list_valid_in(tile_list_valid_in[0][0]),
    .list_out(tile_list_out[0][0]),
    .list_valid_out(tile_list_valid_out[0][0]),
    .list_crossing_out(tile_list_crossing_out[0][0]),
    .halo_north_in(tile_halo_north_in[0][0]),
    .halo_north_out(tile_halo_north_out[0][0]),
    .halo_south_in(tile_halo_south_in[0][0]),
    .halo_south_out(tile_halo_south_out[0][0]),
    .scan_in(tile_scan_in[0][0]),
    .scan_out(tile_scan_out[0][0])
  );

  jet_tile u_tile_0_1 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[0][1]),
    .tower_valid_in(tile_tower_valid_in[0][1]),
    .tower_crossing_in(tile_tower_crossing_in[0][1]),
    .tower_out(tile_tower_out[0][1]),
    .tower_valid_out(tile_tower_valid_out[0][1]),
    .tower_crossing_out(tile_tower_crossing_out[0][1]),
    .sum_in(tile_sum_in[0][1]),
    .sum_out(tile_sum_out[0][1]),
    .cfg_in(tile_cfg_in[0][1]),
    .cfg_out(tile_cfg_out[0][1]),
    .list_in(tile_list_in[0][1]),
    .list_valid_in(tile_list_valid_in[0][1]),
    .list_out(tile_list_out[0][1]),
    .list_valid_out(tile_list_valid_out[0][1]),
    .list_crossing_out(tile_list_crossing_out[0][1]),
    .halo_north_in(tile_halo_north_in[0][1]),
    .halo_north_out(tile_halo_north_out[0][1]),
    .halo_south_in(tile_halo_south_in[0][1]),
    .halo_south_out(tile_halo_south_out[0][1]),
    .scan_in(tile_scan_in[0][1]),
    .scan_out(tile_scan_out[0][1])
  );

  jet_tile u_tile_0_2 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[0][2]),
    .tower_valid_in(tile_tower_valid_in[0][2]),
    .tower_crossing_in(tile_tower_crossing_in[0][2]),
    .tower_out(tile_tower_out[0][2]),
    .tower_valid_out(tile_tower_valid_out[0][2]),
    .tower_crossing_out(tile_tower_crossing_out[0][2]),
    .sum_in(tile_sum_in[0][2]),
    .sum_out(tile_sum_out[0][2]),
    .cfg_in(tile_cfg_in[0][2]),
    .cfg_out(tile_cfg_out[0][2]),
    .list_in(tile_list_in[0][2]),
    .list_valid_in(tile_list_valid_in[0][2]),
    .list_out(tile_list_out[0][2]),
    .list_valid_out(tile_list_valid_out[0][2]),
    .list_crossing_out(tile_list_crossing_out[0][2]),
    .halo_north_in(tile_halo_north_in[0][2]),
    .halo_north_out(tile_halo_north_out[0][2]),
    .halo_south_in(tile_halo_south_in[0][2]),
    .halo_south_out(tile_halo_south_out[0][2]),
    .scan_in(tile_scan_in[0][2]),
    .scan_out(tile_scan_out[0][2])
  );

  jet_tile u_tile_0_3 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[0][3]),
    .tower_valid_in(tile_tower_valid_in[0][3]),
    .tower_crossing_in(tile_tower_crossing_in[0][3]),
    .tower_out(tile_tower_out[0][3]),
    .tower_valid_out(tile_tower_valid_out[0][3]),
    .tower_crossing_out(tile_tower_crossing_out[0][3]),
    .sum_in(tile_sum_in[0][3]),
    .sum_out(tile_sum_out[0][3]),
    .cfg_in(tile_cfg_in[0][3]),
    .cfg_out(tile_cfg_out[0][3]),
    .list_in(tile_list_in[0][3]),
    .list_valid_in(tile_list_valid_in[0][3]),
    .list_out(tile_list_out[0][3]),
    .list_valid_out(tile_list_valid_out[0][3]),
    .list_crossing_out(tile_list_crossing_out[0][3]),
    .halo_north_in(tile_halo_north_in[0][3]),
    .halo_north_out(tile_halo_north_out[0][3]),
    .halo_south_in(tile_halo_south_in[0][3]),
    .halo_south_out(tile_halo_south_out[0][3]),
    .scan_in(tile_scan_in[0][3]),
    .scan_out(tile_scan_out[0][3])
  );

  jet_tile u_tile_1_0 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[1][0]),
    .tower_valid_in(tile_tower_valid_in[1][0]),
    .tower_crossing_in(tile_tower_crossing_in[1][0]),
    .tower_out(tile_tower_out[1][0]),
    .tower_valid_out(tile_tower_valid_out[1][0]),
    .tower_crossing_out(tile_tower_crossing_out[1][0]),
    .sum_in(tile_sum_in[1][0]),
    .sum_out(tile_sum_out[1][0]),
    .cfg_in(tile_cfg_in[1][0]),
    .cfg_out(tile_cfg_out[1][0]),
    .list_in(tile_list_in[1][0]),
    .list_valid_in(tile_list_valid_in[1][0]),
    .list_out(tile_list_out[1][0]),
    .list_valid_out(tile_list_valid_out[1][0]),
    .list_crossing_out(tile_list_crossing_out[1][0]),
    .halo_north_in(tile_halo_north_in[1][0]),
    .halo_north_out(tile_halo_north_out[1][0]),
    .halo_south_in(tile_halo_south_in[1][0]),
    .halo_south_out(tile_halo_south_out[1][0]),
    .scan_in(tile_scan_in[1][0]),
    .scan_out(tile_scan_out[1][0])
  );

  jet_tile u_tile_1_1 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[1][1]),
    .tower_valid_in(tile_tower_valid_in[1][1]),
    .tower_crossing_in(tile_tower_crossing_in[1][1]),
    .tower_out(tile_tower_out[1][1]),
    .tower_valid_out(tile_tower_valid_out[1][1]),
    .tower_crossing_out(tile_tower_crossing_out[1][1]),
    .sum_in(tile_sum_in[1][1]),
    .sum_out(tile_sum_out[1][1]),
    .cfg_in(tile_cfg_in[1][1]),
    .cfg_out(tile_cfg_out[1][1]),
    .list_in(tile_list_in[1][1]),
    .list_valid_in(tile_list_valid_in[1][1]),
    .list_out(tile_list_out[1][1]),
    .list_valid_out(tile_list_valid_out[1][1]),
    .list_crossing_out(tile_list_crossing_out[1][1]),
    .halo_north_in(tile_halo_north_in[1][1]),
    .halo_north_out(tile_halo_north_out[1][1]),
    .halo_south_in(tile_halo_south_in[1][1]),
    .halo_south_out(tile_halo_south_out[1][1]),
    .scan_in(tile_scan_in[1][1]),
    .scan_out(tile_scan_out[1][1])
  );

  jet_tile u_tile_1_2 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[1][2]),
    .tower_valid_in(tile_tower_valid_in[1][2]),
    .tower_crossing_in(tile_tower_crossing_in[1][2]),
    .tower_out(tile_tower_out[1][2]),
    .tower_valid_out(tile_tower_valid_out[1][2]),
    .tower_crossing_out(tile_tower_crossing_out[1][2]),
    .sum_in(tile_sum_in[1][2]),
    .sum_out(tile_sum_out[1][2]),
    .cfg_in(tile_cfg_in[1][2]),
    .cfg_out(tile_cfg_out[1][2]),
    .list_in(tile_list_in[1][2]),
    .list_valid_in(tile_list_valid_in[1][2]),
    .list_out(tile_list_out[1][2]),
    .list_valid_out(tile_list_valid_out[1][2]),
    .list_crossing_out(tile_list_crossing_out[1][2]),
    .halo_north_in(tile_halo_north_in[1][2]),
    .halo_north_out(tile_halo_north_out[1][2]),
    .halo_south_in(tile_halo_south_in[1][2]),
    .halo_south_out(tile_halo_south_out[1][2]),
    .scan_in(tile_scan_in[1][2]),
    .scan_out(tile_scan_out[1][2])
  );

  jet_tile u_tile_1_3 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[1][3]),
    .tower_valid_in(tile_tower_valid_in[1][3]),
    .tower_crossing_in(tile_tower_crossing_in[1][3]),
    .tower_out(tile_tower_out[1][3]),
    .tower_valid_out(tile_tower_valid_out[1][3]),
    .tower_crossing_out(tile_tower_crossing_out[1][3]),
    .sum_in(tile_sum_in[1][3]),
    .sum_out(tile_sum_out[1][3]),
    .cfg_in(tile_cfg_in[1][3]),
    .cfg_out(tile_cfg_out[1][3]),
    .list_in(tile_list_in[1][3]),
    .list_valid_in(tile_list_valid_in[1][3]),
    .list_out(tile_list_out[1][3]),
    .list_valid_out(tile_list_valid_out[1][3]),
    .list_crossing_out(tile_list_crossing_out[1][3]),
    .halo_north_in(tile_halo_north_in[1][3]),
    .halo_north_out(tile_halo_north_out[1][3]),
    .halo_south_in(tile_halo_south_in[1][3]),
    .halo_south_out(tile_halo_south_out[1][3]),
    .scan_in(tile_scan_in[1][3]),
    .scan_out(tile_scan_out[1][3])
  );

  jet_tile u_tile_2_0 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[2][0]),
    .tower_valid_in(tile_tower_valid_in[2][0]),
    .tower_crossing_in(tile_tower_crossing_in[2][0]),
    .tower_out(tile_tower_out[2][0]),
    .tower_valid_out(tile_tower_valid_out[2][0]),
    .tower_crossing_out(tile_tower_crossing_out[2][0]),
    .sum_in(tile_sum_in[2][0]),
    .sum_out(tile_sum_out[2][0]),
    .cfg_in(tile_cfg_in[2][0]),
    .cfg_out(tile_cfg_out[2][0]),
    .list_in(tile_list_in[2][0]),
    .list_valid_in(tile_list_valid_in[2][0]),
    .list_out(tile_list_out[2][0]),
    .list_valid_out(tile_list_valid_out[2][0]),
    .list_crossing_out(tile_list_crossing_out[2][0]),
    .halo_north_in(tile_halo_north_in[2][0]),
    .halo_north_out(tile_halo_north_out[2][0]),
    .halo_south_in(tile_halo_south_in[2][0]),
    .halo_south_out(tile_halo_south_out[2][0]),
    .scan_in(tile_scan_in[2][0]),
    .scan_out(tile_scan_out[2][0])
  );

  jet_tile u_tile_2_1 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[2][1]),
    .tower_valid_in(tile_tower_valid_in[2][1]),
    .tower_crossing_in(tile_tower_crossing_in[2][1]),
    .tower_out(tile_tower_out[2][1]),
    .tower_valid_out(tile_tower_valid_out[2][1]),
    .tower_crossing_out(tile_tower_crossing_out[2][1]),
    .sum_in(tile_sum_in[2][1]),
    .sum_out(tile_sum_out[2][1]),
    .cfg_in(tile_cfg_in[2][1]),
    .cfg_out(tile_cfg_out[2][1]),
    .list_in(tile_list_in[2][1]),
    .list_valid_in(tile_list_valid_in[2][1]),
    .list_out(tile_list_out[2][1]),
    .list_valid_out(tile_list_valid_out[2][1]),
    .list_crossing_out(tile_list_crossing_out[2][1]),
    .halo_north_in(tile_halo_north_in[2][1]),
    .halo_north_out(tile_halo_north_out[2][1]),
    .halo_south_in(tile_halo_south_in[2][1]),
    .halo_south_out(tile_halo_south_out[2][1]),
    .scan_in(tile_scan_in[2][1]),
    .scan_out(tile_scan_out[2][1])
  );

  jet_tile u_tile_2_2 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[2][2]),
    .tower_valid_in(tile_tower_valid_in[2][2]),
    .tower_crossing_in(tile_tower_crossing_in[2][2]),
    .tower_out(tile_tower_out[2][2]),
    .tower_valid_out(tile_tower_valid_out[2][2]),
    .tower_crossing_out(tile_tower_crossing_out[2][2]),
    .sum_in(tile_sum_in[2][2]),
    .sum_out(tile_sum_out[2][2]),
    .cfg_in(tile_cfg_in[2][2]),
    .cfg_out(tile_cfg_out[2][2]),
    .list_in(tile_list_in[2][2]),
    .list_valid_in(tile_list_valid_in[2][2]),
    .list_out(tile_list_out[2][2]),
    .list_valid_out(tile_list_valid_out[2][2]),
    .list_crossing_out(tile_list_crossing_out[2][2]),
    .halo_north_in(tile_halo_north_in[2][2]),
    .halo_north_out(tile_halo_north_out[2][2]),
    .halo_south_in(tile_halo_south_in[2][2]),
    .halo_south_out(tile_halo_south_out[2][2]),
    .scan_in(tile_scan_in[2][2]),
    .scan_out(tile_scan_out[2][2])
  );

  jet_tile u_tile_2_3 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[2][3]),
    .tower_valid_in(tile_tower_valid_in[2][3]),
    .tower_crossing_in(tile_tower_crossing_in[2][3]),
    .tower_out(tile_tower_out[2][3]),
    .tower_valid_out(tile_tower_valid_out[2][3]),
    .tower_crossing_out(tile_tower_crossing_out[2][3]),
    .sum_in(tile_sum_in[2][3]),
    .sum_out(tile_sum_out[2][3]),
    .cfg_in(tile_cfg_in[2][3]),
    .cfg_out(tile_cfg_out[2][3]),
    .list_in(tile_list_in[2][3]),
    .list_valid_in(tile_list_valid_in[2][3]),
    .list_out(tile_list_out[2][3]),
    .list_valid_out(tile_list_valid_out[2][3]),
    .list_crossing_out(tile_list_crossing_out[2][3]),
    .halo_north_in(tile_halo_north_in[2][3]),
    .halo_north_out(tile_halo_north_out[2][3]),
    .halo_south_in(tile_halo_south_in[2][3]),
    .halo_south_out(tile_halo_south_out[2][3]),
    .scan_in(tile_scan_in[2][3]),
    .scan_out(tile_scan_out[2][3])
  );

  jet_tile u_tile_3_0 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[3][0]),
    .tower_valid_in(tile_tower_valid_in[3][0]),
    .tower_crossing_in(tile_tower_crossing_in[3][0]),
    .tower_out(tile_tower_out[3][0]),
    .tower_valid_out(tile_tower_valid_out[3][0]),
    .tower_crossing_out(tile_tower_crossing_out[3][0]),
    .sum_in(tile_sum_in[3][0]),
    .sum_out(tile_sum_out[3][0]),
    .cfg_in(tile_cfg_in[3][0]),
    .cfg_out(tile_cfg_out[3][0]),
    .list_in(tile_list_in[3][0]),
    .list_valid_in(tile_list_valid_in[3][0]),
    .list_out(tile_list_out[3][0]),
    .list_valid_out(tile_list_valid_out[3][0]),
    .list_crossing_out(tile_list_crossing_out[3][0]),
    .halo_north_in(tile_halo_north_in[3][0]),
    .halo_north_out(tile_halo_north_out[3][0]),
    .halo_south_in(tile_halo_south_in[3][0]),
    .halo_south_out(tile_halo_south_out[3][0]),
    .scan_in(tile_scan_in[3][0]),
    .scan_out(tile_scan_out[3][0])
  );

  jet_tile u_tile_3_1 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[3][1]),
    .tower_valid_in(tile_tower_valid_in[3][1]),
    .tower_crossing_in(tile_tower_crossing_in[3][1]),
    .tower_out(tile_tower_out[3][1]),
    .tower_valid_out(tile_tower_valid_out[3][1]),
    .tower_crossing_out(tile_tower_crossing_out[3][1]),
    .sum_in(tile_sum_in[3][1]),
    .sum_out(tile_sum_out[3][1]),
    .cfg_in(tile_cfg_in[3][1]),
    .cfg_out(tile_cfg_out[3][1]),
    .list_in(tile_list_in[3][1]),
    .list_valid_in(tile_list_valid_in[3][1]),
    .list_out(tile_list_out[3][1]),
    .list_valid_out(tile_list_valid_out[3][1]),
    .list_crossing_out(tile_list_crossing_out[3][1]),
    .halo_north_in(tile_halo_north_in[3][1]),
    .halo_north_out(tile_halo_north_out[3][1]),
    .halo_south_in(tile_halo_south_in[3][1]),
    .halo_south_out(tile_halo_south_out[3][1]),
    .scan_in(tile_scan_in[3][1]),
    .scan_out(tile_scan_out[3][1])
  );

  jet_tile u_tile_3_2 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[3][2]),
    .tower_valid_in(tile_tower_valid_in[3][2]),
    .tower_crossing_in(tile_tower_crossing_in[3][2]),
    .tower_out(tile_tower_out[3][2]),
    .tower_valid_out(tile_tower_valid_out[3][2]),
    .tower_crossing_out(tile_tower_crossing_out[3][2]),
    .sum_in(tile_sum_in[3][2]),
    .sum_out(tile_sum_out[3][2]),
    .cfg_in(tile_cfg_in[3][2]),
    .cfg_out(tile_cfg_out[3][2]),
    .list_in(tile_list_in[3][2]),
    .list_valid_in(tile_list_valid_in[3][2]),
    .list_out(tile_list_out[3][2]),
    .list_valid_out(tile_list_valid_out[3][2]),
    .list_crossing_out(tile_list_crossing_out[3][2]),
    .halo_north_in(tile_halo_north_in[3][2]),
    .halo_north_out(tile_halo_north_out[3][2]),
    .halo_south_in(tile_halo_south_in[3][2]),
    .halo_south_out(tile_halo_south_out[3][2]),
    .scan_in(tile_scan_in[3][2]),
    .scan_out(tile_scan_out[3][2])
  );

  jet_tile u_tile_3_3 (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tile_tower_in[3][3]),
    .tower_valid_in(tile_tower_valid_in[3][3]),
    .tower_crossing_in(tile_tower_crossing_in[3][3]),
    .tower_out(tile_tower_out[3][3]),
    .tower_valid_out(tile_tower_valid_out[3][3]),
    .tower_crossing_out(tile_tower_crossing_out[3][3]),
    .sum_in(tile_sum_in[3][3]),
    .sum_out(tile_sum_out[3][3]),
    .cfg_in(tile_cfg_in[3][3]),
    .cfg_out(tile_cfg_out[3][3]),
    .list_in(tile_list_in[3][3]),
    .list_valid_in(tile_list_valid_in[3][3]),
    .list_out(tile_list_out[3][3]),
    .list_valid_out(tile_list_valid_out[3][3]),
    .list_crossing_out(tile_list_crossing_out[3][3]),
    .halo_north_in(tile_halo_north_in[3][3]),
    .halo_north_out(tile_halo_north_out[3][3]),
    .halo_south_in(tile_halo_south_in[3][3]),
    .halo_south_out(tile_halo_south_out[3][3]),
    .scan_in(tile_scan_in[3][3]),
    .scan_out(tile_scan_out[3][3])
  );

  // the top chains are stitched in the layout
  assign scan_out[35:32] = '0;

  // candidates, all four rows deliver in the same cycle
  top_row_merge u_row_merge (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lists(row_lists),
    .list_valid(tile_list_valid_out[0][0]),
    .list_crossing(tile_list_crossing_out[0][0]),
    .cand_valid_next(cand_valid_next),
    .cand_valid(cand_valid),
    .cand_crossing(cand_crossing),
    .cand_data(cand_data)
  );

  // capture buffer and readout
  top_capture_buffer u_capture_buffer (
    .clk(clk),
    .reset(reset),
    .start(start),
    .start_crossing(tower_crossing),
    .missing(missing),
    .missing_crossing(missing_crossing),
    .write(cand_valid),
    .write_crossing(cand_crossing),
    .write_data(cand_data),
    .read(read),
    .read_crossing(read_crossing),
    .read_data(read_data),
    .lookup_crossing(lookup_crossing),
    .lookup_written(lookup_written),
    .event_clear(event_clear),
    .event_clear_crossing(event_clear_crossing),
    .event_write(event_write),
    .event_write_crossing(event_write_crossing)
  );

  top_readout u_readout (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .l1a(l1a),
    .l1a_crossing(l1a_crossing),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_ready(ro_ready),
    .write_next(cand_valid_next),
    .read(read),
    .read_crossing(read_crossing),
    .read_data(read_data),
    .lookup_crossing(lookup_crossing),
    .lookup_written(lookup_written),
    .event_clear(event_clear),
    .event_clear_crossing(event_clear_crossing),
    .event_write(event_write),
    .event_write_crossing(event_write_crossing),
    .accept_queued(accept_queued),
    .accept_dropped(accept_dropped),
    .packet_stale(packet_stale)
  );

endmodule
