`timescale 1ns / 1ps

module scan_shift_check
  import scan_shift_pkg::*;
#(
  parameter int CHAINS = 8,
  parameter logic [CHAINS-1:0] SECOND_CLOCK_CHAINS = '0
) (
  output logic              first_clock,
  output logic              second_clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real HALF_PERIOD = 5.0;

  int length [CHAINS];
  int first_known [CHAINS];
  logic [MAX_CYCLES-1:0] history [CHAINS];
  bit [PATTERN_BITS-1:0] pattern [CHAINS];
  int errors = 0;

  initial begin
    first_clock = 1'b0;
    second_clock = 1'b0;
    scan_in = '0;
  end

  task automatic fail(input string message);
    errors++;
    $display("error: %s", message);
  endtask

  // Each chain sees a single one, 63 zeros, then 256 bits of its own
  // pseudo-random sequence, so that a chain crossed into another is seen.
  task automatic make_patterns();
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h2545_F491 ^ 31'(chain * 32'h9E37_79B9);
      if (state == '0) begin
        state = 31'd1;
      end
      pattern[chain] = '0;
      pattern[chain][0] = 1'b1;
      for (int bit_index = WALK_BITS; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endtask

  function automatic logic stream_bit(input int chain, input int cycle);
    return (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
  endfunction

  // outputs are read and inputs driven in the middle of the low phase
  task automatic pulse(input bit first, input bit second);
    #(HALF_PERIOD / 2.0);
    first_clock = first;
    second_clock = second;
    #(HALF_PERIOD);
    first_clock = 1'b0;
    second_clock = 1'b0;
    #(HALF_PERIOD / 2.0);
  endtask

  task automatic tick(input bit first, input bit second, input int cycles);
    repeat (cycles) begin
      pulse(first, second);
    end
  endtask

  // SDFH has QN only, so every flop inverts: a chain of N flops gives the
  // input of N edges earlier, inverted when N is odd. The length is the
  // one delay at which the whole pattern comes out, which does not rest on
  // the start state of the flops.
  function automatic bit pattern_out(input int chain, input int delay);
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      if (history[chain][delay+bit_index] !== (pattern[chain][bit_index] ^ delay[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic observe(input int chain, input int cycle, input logic value);
    history[chain][cycle] = value;
    if (first_known[chain] < 0 && !$isunknown(value)) begin
      first_known[chain] = cycle;
    end
    if (length[chain] < 0 && cycle >= PATTERN_BITS - 1) begin
      if (pattern_out(chain, cycle - PATTERN_BITS + 1)) begin
        length[chain] = cycle - PATTERN_BITS + 1;
      end
    end
  endtask

  // One pass shifts the chains of one clock while the other clock stands,
  // and the chains of the other clock must then hold their outputs.
  task automatic shift_pass(input bit second);
    logic [CHAINS-1:0] group;
    logic [CHAINS-1:0] held;
    bit moved [CHAINS];
    bit done;
    int cycles;
    string clock_name;

    clock_name = "first";
    if (second) begin
      clock_name = "second";
    end
    group = second ? SECOND_CLOCK_CHAINS : ~SECOND_CLOCK_CHAINS;
    held = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      moved[chain] = 1'b0;
      if (group[chain]) begin
        length[chain] = -1;
        first_known[chain] = -1;
        history[chain] = 'x;
      end
    end

    done = 1'b0;
    cycles = 0;
    while (!done && cycles < MAX_CYCLES) begin
      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (group[chain]) begin
          observe(chain, cycles, scan_out[chain]);
          done &= (length[chain] >= 0);
        end else if (scan_out[chain] !== held[chain]) begin
          moved[chain] = 1'b1;
        end
        scan_in[chain] = group[chain] ? stream_bit(chain, cycles) : 1'b0;
      end
      if (!done) begin
        pulse(!second, second);
        cycles++;
      end
    end
    scan_in = '0;
    $display("scan pass on the %s clock: %0d shift cycles", clock_name, cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (moved[chain]) begin
        fail($sformatf("scan chain %0d moved while only the %s clock ran", chain, clock_name));
      end
      if (!group[chain]) begin
        continue;
      end
      if (length[chain] < 0) begin
        fail($sformatf("scan chain %0d: its pattern did not come out whole in %0d cycles, so it is broken or over %0d flops (first known bit after %0d cycles)",
                       chain, cycles, MAX_LENGTH, first_known[chain]));
        continue;
      end
      if (length[chain][0]) begin
        $display("scan chain %0d: %0d flops, output inverted", chain, length[chain]);
      end else begin
        $display("scan chain %0d: %0d flops, output not inverted", chain, length[chain]);
      end
    end
  endtask

  task automatic shift_chains();
    make_patterns();
    #(HALF_PERIOD);
    shift_pass(1'b0);
    if (SECOND_CLOCK_CHAINS != '0) begin
      shift_pass(1'b1);
    end
  endtask

  // every flop of the netlist must be on a chain
  task automatic count_flops();
    int flops;
    int total;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        total += length[chain];
      end
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      fail("no +flops count of the netlist");
    end else if (total != flops) begin
      fail($sformatf("chains hold %0d flops, the netlist has %0d flops", total, flops));
    end
    $display("scan chains: %0d flops in %0d chains", total, CHAINS);
  endtask

  task automatic finish(input int bench_errors);
    if (errors + bench_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors + bench_errors);
    end
  endtask

endmodule
