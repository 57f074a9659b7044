module top_readout (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         l1a,
  input  logic [7:0]   l1a_crossing,
  output logic [63:0]  ro_data,
  output logic         ro_valid,
  output logic         ro_last,
  input  logic         ro_ready,
  input  logic         write_next,
  output logic         read,
  output logic [7:0]   read_crossing,
  input  logic [383:0] read_data,
  output logic [7:0]   lookup_crossing,
  input  logic         lookup_written,
  input  logic         event_clear,
  input  logic [7:0]   event_clear_crossing,
  input  logic         event_write,
  input  logic [7:0]   event_write_crossing,
  output logic         accept_queued,
  output logic         accept_dropped,
  output logic         packet_stale
);

  localparam int DEPTH = 8;
  localparam logic [2:0] LAST_WORD = 3'd6;

  function automatic logic event_hit(logic [7:0] crossing, logic clear, logic [7:0] clear_crossing,
                                     logic write, logic [7:0] write_crossing);
    return (clear && clear_crossing == crossing) || (write && write_crossing == crossing);
  endfunction

  logic                  accept_valid;
  logic [7:0]            accept_crossing;
  logic                  accept_stale;
  logic                  read_before;
  logic                  queue_full;
  logic [3:0]            queue_count;
  logic [DEPTH-1:0][7:0] queue_crossing;
  logic [DEPTH-1:0]      queue_stale;
  logic [DEPTH-1:0]      queue_hit;
  logic [3:0]            tail;
  logic                  head_stale;
  logic [3:0]            count_next;
  logic                  pending_next;
  logic                  valid_next;
  logic [2:0]            index_next;
  logic                  free_next;
  logic                  pending;
  logic [7:0]            header_crossing;
  logic                  header_stale;
  logic                  packet_clk;
  logic                  read_done;
  logic [383:0]          packet;
  logic [5:0]            read_parity;
  logic [5:0]            data_parity;
  logic [5:0]            header_parity;
  logic                  last_word_clk;
  logic [63:0]           last_word;
  logic [2:0]            word_index;
  logic                  word_stale;
  logic                  advance;
  logic                  output_clk;
  logic                  next_valid;
  logic                  next_last;
  logic [63:0]           next_data;
  logic [2:0]            next_index;
  logic                  next_stale;
  logic                  header_taken;

  // accept register
  always_ff @(posedge clk) begin
    if (reset) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= l1a;
    end
  end

  always_ff @(posedge clk) begin
    accept_crossing <= l1a_crossing;
  end

  // a flag read here is the one at the start of the accept cycle, and the
  // event registers hold that cycle's clears and writes
  assign lookup_crossing = accept_crossing;
  assign accept_stale = ~lookup_written | event_hit(accept_crossing, event_clear, event_clear_crossing,
                                                    event_write, event_write_crossing);

  // an entry that is read in the cycle of the accept still counts as waiting
  assign queue_full = (queue_count == 4'(DEPTH)) | ((queue_count == 4'(DEPTH - 1)) & read_before);
  assign accept_queued = accept_valid & ~queue_full;
  assign accept_dropped = accept_valid & queue_full;

  // events at the waiting entries
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      queue_hit[index] = event_hit(queue_crossing[index], event_clear, event_clear_crossing,
                                   event_write, event_write_crossing);
    end
  end

  // read of the head entry
  assign read_crossing = queue_crossing[0];
  assign head_stale = queue_stale[0] | queue_hit[0];
  assign packet_stale = read & head_stale;

  // the read is decided a cycle ahead, so the memory pins are driven from a register
  assign count_next = queue_count + 4'(accept_queued) - 4'(read);
  assign pending_next = read | (pending & ~header_taken);
  assign valid_next = advance ? next_valid : ro_valid;
  assign index_next = advance ? next_index : word_index;
  assign free_next = ~pending_next & (~valid_next | (index_next >= 3'd5));

  always_ff @(posedge clk) begin
    if (reset) begin
      read <= 1'b0;
      read_before <= 1'b0;
    end else begin
      read <= (count_next != 4'd0) & free_next & ~write_next;
      read_before <= read;
    end
  end

  // accept queue, shifting toward the head
  assign tail = queue_count - 4'(read);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (accept_queued && tail == 4'(index)) begin
        queue_crossing[index] <= accept_crossing;
        queue_stale[index] <= accept_stale;
      end else if (read && index < DEPTH - 1) begin
        queue_crossing[index] <= queue_crossing[index+1];
        queue_stale[index] <= queue_stale[index+1] | queue_hit[index+1];
      end else begin
        queue_stale[index] <= queue_stale[index] | queue_hit[index];
      end
    end
  end

  // header of the packet just read
  always_ff @(posedge clk) begin
    if (read) begin
      header_crossing <= queue_crossing[0];
      header_stale <= head_stale;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= read;
      pending <= pending_next;
    end
  end

  // memory words, only valid in the cycle after the read
  clock_gate u_packet_gate (
    .clk(clk),
    .enable(read_done | reset),
    .test_enable(scan_en),
    .gated_clk(packet_clk)
  );

  always_comb begin
    for (int word = 0; word < 6; word++) begin
      read_parity[word] = ^read_data[64*word +: 64];
    end
  end

  always_ff @(posedge packet_clk) begin
    packet <= read_data;
    data_parity <= read_parity;
  end

  // read_data is valid only in the cycle after the read, so a header held
  // back by a stall in the cycle of word 5 or 6 takes the registered copy
  assign header_parity = header_stale ? 6'd0 : (read_done ? read_parity : data_parity);

  // word 6 moves aside while word 5 is sent, which frees the packet
  // register for the next read one word early
  clock_gate u_last_word_gate (
    .clk(clk),
    .enable((ro_valid & (word_index == 3'd4)) | reset),
    .test_enable(scan_en),
    .gated_clk(last_word_clk)
  );

  always_ff @(posedge last_word_clk) begin
    last_word <= packet[320 +: 64];
  end

  // next output word, from registers alone so that ro_ready only loads it
  always_comb begin
    next_valid = 1'b0;
    next_last = 1'b0;
    next_data = '0;
    next_index = '0;
    next_stale = word_stale;
    header_taken = 1'b0;
    if (ro_valid && word_index != LAST_WORD) begin
      next_valid = 1'b1;
      next_index = word_index + 3'd1;
      next_last = (next_index == LAST_WORD);
      if (!word_stale) begin
        next_data = (next_index == LAST_WORD) ? last_word : packet[64*word_index +: 64];
      end
    end else if (pending) begin
      next_valid = 1'b1;
      next_data[8:0] = {header_stale, header_crossing};
      next_data[14:9] = header_parity;
      next_data[15] = ^{header_stale, header_crossing};
      next_stale = header_stale;
      header_taken = advance;
    end
  end

  assign advance = ~ro_valid | ro_ready;

  // ro_ready arrives late, so it enables a clock gate rather than 70 load muxes
  clock_gate u_output_gate (
    .clk(clk),
    .enable(advance | reset),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      ro_valid <= 1'b0;
      ro_last <= 1'b0;
      ro_data <= '0;
      word_index <= '0;
      word_stale <= 1'b0;
    end else begin
      ro_valid <= next_valid;
      ro_last <= next_last;
      ro_data <= next_data;
      word_index <= next_index;
      word_stale <= next_stale;
    end
  end

endmodule
