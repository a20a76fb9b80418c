// Scan shift through every chain of the stitched netlist, with the flush sequences and a pseudo-random load
`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths, flop count and the probe list, written from the chain description by the runner
  `include "scan_chains.svh"

  // The random phase runs twice as long as the flushes, so that its bits also reach scan_out.
  localparam int MARGIN = 8;
  localparam int PHASE_CYCLES = MAX_LENGTH + MARGIN;
  localparam int PHASES = 4;
  localparam int CYCLES = (PHASES + 1) * PHASE_CYCLES;
  localparam string PHASE_NAMES [PHASES] = '{"flush 0", "flush 1", "flush 01", "random"};

  // Top-level pins
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         port_clk = 1'b0;
  logic         port_rst_n = 1'b1;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b1;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [511:0] rx_data = '0;
  logic [7:0]   rx_valid = '0;
  logic [511:0] tx_data;
  logic [7:0]   tx_valid;
  logic [255:0] trace_in_data = '0;
  logic         trace_in_valid = 1'b0;
  logic [255:0] trace_out_data;
  logic         trace_out_valid;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  kogel_xbr dut (.*);

  // Every scan flop's QN, in description order
  logic [FLOP_COUNT-1:0] probe;
  logic [31:0] probe_entry [FLOP_COUNT];
  `include "scan_probes.svh"

  logic [15:0] stimulus [CYCLES];
  logic [15:0] response [CYCLES];

  function automatic int phase_of(int cycle);
    return (cycle / PHASE_CYCLES < PHASES) ? cycle / PHASE_CYCLES : PHASES - 1;
  endfunction

  // Stimulus by phase
  // The flushes drive every chain alike. The random phase gives each chain its own xorshift
  // sequence, so two chains swapped or shorted together can't match.
  initial begin
    logic [31:0] state [16];
    for (int chain = 0; chain < 16; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int phase;
      int step;
      phase = phase_of(cycle);
      step = cycle % PHASE_CYCLES;
      for (int chain = 0; chain < 16; chain++) begin
        case (phase)
          0: stimulus[cycle][chain] = 1'b0;
          1: stimulus[cycle][chain] = 1'b1;
          2: stimulus[cycle][chain] = step[0];
          default: begin
            state[chain] = state[chain] ^ (state[chain] << 13);
            state[chain] = state[chain] ^ (state[chain] >> 17);
            state[chain] = state[chain] ^ (state[chain] << 5);
            stimulus[cycle][chain] = state[chain][0];
          end
        endcase
      end
    end
  end

  // Shift
  // scan_in changes in the low phase and scan_out is sampled 1 ns before each rising edge, so
  // the bit sampled before edge n left scan_in before edge n - L. After every edge, the flop at
  // position p holds the bit that entered p edges earlier, inverted where the description says so,
  // and its QN is the complement of that.
  initial begin
    int failures;
    int chain_failures;
    int measured;
    int mismatches [PHASES];
    int first_mismatch;
    int length;
    int flop_chain [FLOP_COUNT];
    int flop_position [FLOP_COUNT];
    logic flop_inverted [FLOP_COUNT];
    int probe_failures [16];
    int first_probe [16];
    int first_probe_cycle [16];

    $readmemh("scan_probes.mem", probe_entry);
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      flop_chain[flop] = int'(probe_entry[flop][31:24]);
      flop_position[flop] = int'(probe_entry[flop][15:0]);
      flop_inverted[flop] = probe_entry[flop][16];
    end
    for (int chain = 0; chain < 16; chain++) begin
      probe_failures[chain] = 0;
      first_probe[chain] = -1;
      first_probe_cycle[chain] = -1;
    end

    #5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      response[cycle] = scan_out;
      #1;
      scan_clk = 1'b1;
      #1;
      for (int flop = 0; flop < FLOP_COUNT; flop++) begin
        int chain;
        int position;
        chain = flop_chain[flop];
        position = flop_position[flop];
        if (position <= cycle && probe[flop] !== ~(stimulus[cycle - position][chain] ^ flop_inverted[flop])) begin
          if (probe_failures[chain] == 0) begin
            first_probe[chain] = position;
            first_probe_cycle[chain] = cycle;
          end
          probe_failures[chain]++;
        end
      end
      #4;
      scan_clk = 1'b0;
    end

    // Chains
    failures = 0;
    $display("chain  length  measured  %-9s %-9s %-9s %-9s  flop states", PHASE_NAMES[0], PHASE_NAMES[1],
             PHASE_NAMES[2], PHASE_NAMES[3]);
    for (int chain = 0; chain < 16; chain++) begin
      length = CHAIN_LENGTH[chain];
      chain_failures = 0;

      // The first one of the flush-1 phase shows the length
      measured = -1;
      for (int cycle = PHASE_CYCLES; cycle < CYCLES; cycle++) begin
        if (response[cycle][chain] === 1'b1) begin
          measured = cycle - PHASE_CYCLES;
          break;
        end
      end
      if (measured != length) begin
        chain_failures++;
      end

      // Every bit after the first L edges
      first_mismatch = -1;
      for (int phase = 0; phase < PHASES; phase++) begin
        mismatches[phase] = 0;
      end
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (response[cycle][chain] !== stimulus[cycle - length][chain]) begin
          mismatches[phase_of(cycle - length)]++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end
      for (int phase = 0; phase < PHASES; phase++) begin
        chain_failures += mismatches[phase];
      end
      chain_failures += probe_failures[chain];

      $display("%5d  %6d  %8d  %-9d %-9d %-9d %-9d  %0d wrong", chain, length, measured, mismatches[0],
               mismatches[1], mismatches[2], mismatches[3], probe_failures[chain]);
      if (first_mismatch >= 0) begin
        $display("       first wrong bit at scan_out[%0d] before edge %0d, from phase %s", chain, first_mismatch,
                 PHASE_NAMES[phase_of(first_mismatch - length)]);
      end
      if (probe_failures[chain]) begin
        $display("       first wrong flop at position %0d after edge %0d", first_probe[chain],
                 first_probe_cycle[chain]);
      end
      if (chain_failures) begin
        failures++;
      end
    end

    $display("%0d flops on 16 chains, %0d shifts, every flop checked after every shift", FLOP_COUNT, CYCLES);
    if (failures) begin
      $display("FAIL scan shift: %0d of 16 chains broken, or longer or shorter than described", failures);
      $fatal(1, "scan shift failed");
    end
    $display("PASS scan shift: every chain shifts its described length, flushes and loads");
    $finish;
  end

endmodule
