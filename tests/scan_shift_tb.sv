`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LENGTH, INVERT, LONGEST and SHIFT_PERIOD come from the netlist
  `include "scan_chains.svh"

  localparam int PATTERNS = 6;
  localparam string PATTERN_NAME [PATTERNS] = '{"zeros", "marker", "0101", "0011", "random", "random"};

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;

  `include "scan_dut.svh"

  logic [LONGEST-1:0] random_bits [CHAINS][2];
  int                 misses [CHAINS][PATTERNS];
  int                 measured [CHAINS];
  int                 cycles;
  int                 failed;
  int unsigned        seed;

  // STIMULUS
  // Each chain takes its own length of zeros, a single one, 0101..., 0011... and two random
  // patterns, then zeros again until the last pattern has left.
  function automatic logic stream_bit(int chain, int position);
    int segment = position / LENGTH[chain];
    int offset = position % LENGTH[chain];
    case (segment)
      1: return offset == 0;
      2: return offset[0];
      3: return offset[1];
      4: return random_bits[chain][0][offset];
      5: return random_bits[chain][1][offset];
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      for (int pattern = 0; pattern < PATTERNS; pattern++) misses[chain][pattern] = 0;
      for (int index = 0; index < LONGEST; index++) begin
        random_bits[chain][0][index] = 1'($urandom);
        random_bits[chain][1][index] = 1'($urandom);
      end
    end

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      cycles = cycles < (PATTERNS + 1) * LENGTH[chain] ? (PATTERNS + 1) * LENGTH[chain] : cycles;

    // SHIFT
    // scan_in changes on the falling edge and scan_out is read before the next one,
    // half a period after the rising edge that moved the chain. The functional inputs
    // change at random with scan_in, and no chain may see them.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        chain_in[chain] = stream_bit(chain, cycle);
      foreach (noise[bit_index])
        noise[bit_index] = 1'($urandom);
      #(SHIFT_PERIOD / 2) shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2) shift_clock = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle - LENGTH[chain] + 1;
        automatic logic seen = chain_out[chain] ^ INVERT[chain];
        if (measured[chain] < 0 && seen && cycle >= LENGTH[chain])
          measured[chain] = cycle - LENGTH[chain] + 1;
        if (position >= 0 && position < PATTERNS * LENGTH[chain] && seen != stream_bit(chain, position))
          misses[chain][position / LENGTH[chain]]++;
      end
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int passed = 0;
      automatic string missed = "";
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        if (misses[chain][pattern] == 0) passed++;
        else missed = {missed, $sformatf(" %s:%0d", PATTERN_NAME[pattern], misses[chain][pattern])};
      end
      if (passed != PATTERNS || measured[chain] != LENGTH[chain]) failed++;
      $display("chain %0d length %0d measured %0d patterns %0d/%0d %s%s", chain, LENGTH[chain],
               measured[chain], passed, PATTERNS,
               passed == PATTERNS && measured[chain] == LENGTH[chain] ? "PASS" : "FAIL", missed);
    end
    $display("%0d shift cycles at %0.1f ns, seed %0d", cycles, SHIFT_PERIOD, seed);
    $display("SCAN SHIFT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
