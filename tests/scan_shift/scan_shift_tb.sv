// Shifts a pseudo-random pattern through every scan chain of the netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;

  // PORTS
  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        presetn = 1'b1;
  logic [15:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_slot = 1'b0;
  wire  [63:0] rpt_data;
  wire         rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq_done;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  srch dut (.*);

  // TAPS
  // Written for each netlist from the stitched order: MAX_FLOPS, and tap[chain][position] on the Q of
  // every chained flop, so that a flop out of its place shows even where the flush passes.
  `include "scan_taps.svh"

  // PATTERNS
  int expected_length [CHAINS];
  logic pattern [CHAINS][$];
  logic observed [CHAINS][$];
  int unsigned state [CHAINS];
  int misplaced [CHAINS];
  string first_misplaced [CHAINS];

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // The chains of one clock shift together while the other clock rests low. scan_in changes and
  // scan_out is sampled at the falling edge, half a period away from every rising edge.
  task automatic shift(input int first, input int last, input bit core);
    int length;
    length = 0;
    for (int chain = first; chain <= last; chain++) begin
      length = expected_length[chain] > length ? expected_length[chain] : length;
    end
    for (int cycle = 0; cycle < 2 * length + 16; cycle++) begin
      for (int chain = first; chain <= last; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][$];
      end
      #(HALF_PERIOD);
      if (core) clk_core = 1'b1; else pclk = 1'b1;
      #(HALF_PERIOD);
      if (core) clk_core = 1'b0; else pclk = 1'b0;
      for (int chain = first; chain <= last; chain++) begin
        for (int position = 0; position < expected_length[chain] && position <= cycle; position++) begin
          if (tap[chain][position] !== pattern[chain][cycle - position]) begin
            if (!misplaced[chain]) begin
              first_misplaced[chain] = $sformatf("position %0d after %0d shifts", position, cycle + 1);
            end
            misplaced[chain]++;
          end
        end
      end
    end
  endtask

  // LENGTH
  // The measured length is the shortest delay at which scan_out repeats scan_in for the whole rest of
  // the run, which must be at least as long as the delay itself.
  function automatic int measured_length(int chain);
    int total;
    total = observed[chain].size();
    for (int delay = 1; delay <= total / 2; delay++) begin
      bit same;
      same = 1'b1;
      for (int cycle = delay; cycle < total; cycle++) begin
        if (observed[chain][cycle] !== pattern[chain][cycle - delay]) begin
          same = 1'b0;
          break;
        end
      end
      if (same) return delay;
    end
    return -1;
  endfunction

  initial begin
    int failures;
    int first_miss;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
    end

    // SHIFT MODE
    #(HALF_PERIOD);
    scan_en = 1'b1;
    test_mode = 1'b1;
    #(HALF_PERIOD);
    shift(0, CORE_CHAINS - 1, 1'b1);
    shift(CORE_CHAINS, CHAINS - 1, 1'b0);

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured_length(chain);
      if (misplaced[chain]) begin
        $error("chain %0d: %0d flop values differ from the stitched order, first at %s",
          chain, misplaced[chain], first_misplaced[chain]);
        failures++;
      end else if (length == expected_length[chain]) begin
        $display("chain %0d: %0d flops, %0d cycles, pattern out as shifted in", chain, length, observed[chain].size());
      end else if (length < 0) begin
        first_miss = -1;
        for (int cycle = expected_length[chain]; cycle < observed[chain].size(); cycle++) begin
          if (observed[chain][cycle] !== pattern[chain][cycle - expected_length[chain]]) begin
            first_miss = cycle;
            break;
          end
        end
        $error("chain %0d: scan_out never repeats scan_in, first miss at cycle %0d of %0d for %0d flops",
          chain, first_miss, observed[chain].size(), expected_length[chain]);
        failures++;
      end else begin
        $error("chain %0d: %0d flops measured, %0d stitched", chain, length, expected_length[chain]);
        failures++;
      end
    end
    if (failures) begin
      $display("SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
