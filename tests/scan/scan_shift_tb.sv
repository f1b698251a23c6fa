// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 10ps

module scan_shift_tb;

`include "scan_chains.svh"

  // ---------------------------------------------------------------- pattern
  // Zeros until the longest chain of the pass is flushed, then a single one,
  // then a run of 0101. The one finds the length of every chain, and the
  // run shows a chain that repeats or drops a bit.
  localparam int MARGIN      = 16;
  localparam int ONE_GAP     = 16;
  localparam int TOGGLE_BITS = 32;
  localparam int BODY        = ONE_GAP + TOGGLE_BITS;

  localparam int OWN = 0;
  localparam int ALL = 1;

  logic [DOMAINS-1:0]    shift_clock = '0;
  logic [SCAN_WIDTH-1:0] scan_in     = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

`include "scan_dut.svh"

  function automatic logic pattern(int flush, int cycle);
    if (cycle == flush) begin
      return 1'b1;
    end
    if (cycle >= flush + ONE_GAP && cycle < flush + BODY) begin
      return 1'((cycle - flush - ONE_GAP) % 2);
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------- results
  int mismatches [CHAINS][2];
  int first_miss [CHAINS][2];
  int measured   [CHAINS][2];
  int total_cycles = 0;
  int passes       = 0;

  // ---------------------------------------------------------------- pass
  // Every chain on an active clock is shifted at once. Its output is read
  // just before each rising edge, L cycles behind its input, and inverted
  // when L is odd because every SDFH flop drives its QN.
  task automatic shift_pass(input logic [DOMAINS-1:0] active, input int slot);
    int   longest;
    int   flush;
    int   cycles;
    int   length;
    logic seen;
    logic expected;
    logic steady [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      steady[chain] = 1'b0;
      if (!active[CHAIN_DOMAIN[chain]]) begin
        continue;
      end
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
      mismatches[chain][slot] = 0;
      first_miss[chain][slot] = -1;
      measured[chain][slot]   = -1;
    end
    flush  = longest + MARGIN;
    cycles = flush + longest + MARGIN + BODY;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!active[CHAIN_DOMAIN[chain]]) begin
          continue;
        end
        length = CHAIN_LENGTH[chain];
        seen   = scan_out[CHAIN_PORT[chain]];

        if (cycle >= length) begin
          expected = pattern(flush, cycle - length) ^ 1'(length % 2);
          if (seen != expected) begin
            if (mismatches[chain][slot] == 0) begin
              first_miss[chain][slot] = cycle;
            end
            mismatches[chain][slot]++;
          end
        end

        if (cycle == flush) begin
          steady[chain] = seen;
        end
        if (cycle > flush && measured[chain][slot] < 0 && seen != steady[chain]) begin
          measured[chain][slot] = cycle - flush;
        end

        scan_in[CHAIN_PORT[chain]] = pattern(flush, cycle);
      end
      #3 shift_clock = active;
      #5 shift_clock = '0;
    end

    scan_in = '0;
    total_cycles += cycles;
    passes++;
  endtask

  // ---------------------------------------------------------------- report
  function automatic string slot_text(int chain, int slot);
    if (mismatches[chain][slot] < 0) begin
      return "not shifted";
    end
    if (measured[chain][slot] < 0) begin
      return $sformatf("no pulse out, %0d mismatches from cycle %0d", mismatches[chain][slot],
                       first_miss[chain][slot]);
    end
    if (mismatches[chain][slot] == 0) begin
      return $sformatf("measured %4d, no mismatch", measured[chain][slot]);
    end
    return $sformatf("measured %4d, %0d mismatches from cycle %0d", measured[chain][slot],
                     mismatches[chain][slot], first_miss[chain][slot]);
  endfunction

  // ---------------------------------------------------------------- run
  // Each clock is run alone first, so a flop of another domain in a chain
  // holds its value and breaks the pattern. Then every clock runs at once.
  initial begin
    int failed;
    int flops;
    bit good;

    // A chain that no pass reaches keeps these and fails
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int slot = OWN; slot <= ALL; slot++) begin
        mismatches[chain][slot] = -1;
        first_miss[chain][slot] = -1;
        measured[chain][slot]   = -1;
      end
    end

    for (int domain = 0; domain < DOMAINS; domain++) begin
      shift_pass(DOMAINS'(1) << domain, OWN);
    end
    shift_pass('1, ALL);

    failed = 0;
    flops  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      good = 1'b1;
      for (int slot = OWN; slot <= ALL; slot++) begin
        if (mismatches[chain][slot] != 0 || measured[chain][slot] != CHAIN_LENGTH[chain]) begin
          good = 1'b0;
        end
      end
      if (!good) begin
        failed++;
      end
      flops += CHAIN_LENGTH[chain];
      $display("SCAN %s chain %3d %-13s length %4d | own clock: %s | all clocks: %s", good ? "PASS" : "FAIL",
               CHAIN_PORT[chain], DOMAIN_NAME[CHAIN_DOMAIN[chain]], CHAIN_LENGTH[chain],
               slot_text(chain, OWN), slot_text(chain, ALL));
    end

    if (failed == 0) begin
      $display("SCAN VERDICT PASS %s: %0d chains, %0d flops, %0d passes, %0d shift cycles at 10 ns", LEVEL, CHAINS,
               flops, passes, total_cycles);
    end else begin
      $display("SCAN VERDICT FAIL %s: %0d of %0d chains fail", LEVEL, failed, CHAINS);
    end
    $finish;
  end

endmodule
