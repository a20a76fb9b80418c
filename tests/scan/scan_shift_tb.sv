// Scan shift through every chain of the stitched netlist, and capture bursts loaded through the chains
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
    int burst_failures;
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
    end else begin
      $display("PASS scan shift: every chain shifts its described length, flushes and loads");
    end

    // The burst check reads its flops through the chains, so it needs them whole
    if (failures) begin
      $display("FAIL capture burst: not checked, because the chains do not shift");
    end else begin
      check_capture_bursts(burst_failures);
    end

    if (failures || burst_failures) begin
      $fatal(1, "scan check failed");
    end
    $finish;
  end

  // Capture burst
  // Each capture loads both burst length registers through the chains and reads back, with the
  // next load, a set of flops that move once per capture edge. Every other flop is loaded at
  // random and not read.
  localparam int CAPTURES = 4;
  localparam int CORE_BURSTS [CAPTURES] = '{1, 2, 1, 2};
  localparam int PORT_BURSTS [CAPTURES] = '{1, 2, 2, 1};
  localparam int MOST_EDGES = 3;
  localparam real CORE_HALF_PERIOD = 0.625;
  localparam real PORT_HALF_PERIOD = 0.64;
  localparam int CORE_CYCLES = 32;
  localparam int PORT_CYCLES = 31;

  // Followed flops, as bits of one state vector
  localparam int CORE_BURST = 0;
  localparam int CORE_RETIME1 = 1;
  localparam int CORE_RETIME2 = 2;
  localparam int TRACE_VALID1 = 3;
  localparam int TRACE_VALID2 = 4;
  localparam int TRACE_DATA1 = 5;
  localparam int TRACE_DATA2 = TRACE_DATA1 + 256;
  localparam int PORT_BURST = TRACE_DATA2 + 256;
  localparam int PORT_RETIME1 = PORT_BURST + 1;
  localparam int PORT_RETIME2 = PORT_BURST + 2;
  localparam int SAMPLE_VALID = PORT_BURST + 3;
  localparam int SAMPLE_DATA = SAMPLE_VALID + 8;
  localparam int FOLLOWED = SAMPLE_DATA + 512;

  typedef logic [FOLLOWED-1:0] followed_t;

  int   followed_chain [FOLLOWED];
  int   followed_position [FOLLOWED];
  logic followed_inverted [FOLLOWED];
  int   followed_found [FOLLOWED];

  logic [15:0] burst_load [MAX_LENGTH];
  logic [15:0] burst_unload [MAX_LENGTH];
  logic [31:0] burst_random = 32'h2545_f491;

  function automatic void follow(int chain, int position, logic inverted, int bit_index);
    followed_chain[bit_index] = chain;
    followed_position[bit_index] = position;
    followed_inverted[bit_index] = inverted;
    followed_found[bit_index]++;
  endfunction

  // find_followed_flops, written from the chain description by the runner
  `include "scan_followed.svh"

  function automatic string followed_name(int bit_index);
    if (bit_index == CORE_BURST) return "u_core_clock_controller.u_burst_two_reg";
    if (bit_index == CORE_RETIME1) return "u_core_reset.retime_stage1";
    if (bit_index == CORE_RETIME2) return "u_core_reset.retime_stage2";
    if (bit_index == TRACE_VALID1) return "u_trace_pipe.stage1_valid";
    if (bit_index == TRACE_VALID2) return "u_trace_pipe.stage2_valid";
    if (bit_index < TRACE_DATA2) return $sformatf("u_trace_pipe.stage1_data[%0d]", bit_index - TRACE_DATA1);
    if (bit_index < PORT_BURST) return $sformatf("u_trace_pipe.stage2_data[%0d]", bit_index - TRACE_DATA2);
    if (bit_index == PORT_BURST) return "u_port_clock_controller.u_burst_two_reg";
    if (bit_index == PORT_RETIME1) return "u_port_reset.retime_stage1";
    if (bit_index == PORT_RETIME2) return "u_port_reset.retime_stage2";
    if (bit_index < SAMPLE_DATA) return $sformatf("g_port[%0d].u_rx_port.sample_valid", bit_index - SAMPLE_VALID);
    return $sformatf("g_port[%0d].u_rx_port.sample_data[%0d]", (bit_index - SAMPLE_DATA) / 64,
                     (bit_index - SAMPLE_DATA) % 64);
  endfunction

  function automatic logic [31:0] next_random();
    burst_random = burst_random ^ (burst_random << 13);
    burst_random = burst_random ^ (burst_random >> 17);
    burst_random = burst_random ^ (burst_random << 5);
    return burst_random;
  endfunction

  // Capture edges by domain
  // The model follows the RTL of reset_sync, trace_pipe and rx_port in test mode, with each
  // cell's Q (the complement of QN) as the register's value. The synchronous resets act on the
  // edge after the retiming stage rises. TRACE_STAGE2_ENABLE_WITH_RESET, which the runner
  // defines for release 1.3, selects that release's stage 2 enable.
  function automatic followed_t core_edge(followed_t state);
    followed_t next;
    next = state;
    next[CORE_RETIME1] = ~core_rst_n;
    next[CORE_RETIME2] = state[CORE_RETIME1];
    next[TRACE_VALID1] = ~state[CORE_RETIME2] & trace_in_valid;
    next[TRACE_VALID2] = ~state[CORE_RETIME2] & state[TRACE_VALID1];
    if (trace_in_valid) begin
      next[TRACE_DATA1 +: 256] = trace_in_data;
    end
`ifdef TRACE_STAGE2_ENABLE_WITH_RESET
    // Release 1.3: stage 2's clock gate is enabled by stage1_valid and not reset.
    if (state[TRACE_VALID1] && !state[CORE_RETIME2]) begin
`else
    if (state[TRACE_VALID1]) begin
`endif
      next[TRACE_DATA2 +: 256] = state[TRACE_DATA1 +: 256];
    end
    return next;
  endfunction

  function automatic followed_t port_edge(followed_t state);
    followed_t next;
    next = state;
    next[PORT_RETIME1] = ~port_rst_n;
    next[PORT_RETIME2] = state[PORT_RETIME1];
    for (int port = 0; port < 8; port++) begin
      next[SAMPLE_VALID + port] = ~state[PORT_RETIME2] & rx_valid[port];
      if (rx_valid[port]) begin
        next[SAMPLE_DATA + 64 * port +: 64] = rx_data[64 * port +: 64];
      end
    end
    return next;
  endfunction

  // Each domain's bits start with its burst length register
  function automatic int domain_mismatches(followed_t expected, followed_t captured, bit port_domain,
                                           bit with_burst);
    int count;
    int first;
    int last;
    count = 0;
    first = (port_domain ? PORT_BURST : CORE_BURST) + (with_burst ? 0 : 1);
    last = port_domain ? FOLLOWED : PORT_BURST;
    for (int bit_index = first; bit_index < last; bit_index++) begin
      if (captured[bit_index] !== expected[bit_index]) begin
        count++;
      end
    end
    return count;
  endfunction

  // The fewest edges that explain what a domain captured, or -1 if none up to MOST_EDGES does.
  // The burst length register is left out here and checked on its own.
  function automatic int edges_seen(followed_t loaded, followed_t captured, bit port_domain);
    followed_t state;
    state = loaded;
    for (int edges = 0; edges <= MOST_EDGES; edges++) begin
      if (domain_mismatches(state, captured, port_domain, 1'b0) == 0) begin
        return edges;
      end
      state = port_domain ? port_edge(state) : core_edge(state);
    end
    return -1;
  endfunction

  // Load for one capture
  // The retiming stages are loaded as a reset that has just ended and stage 1 of the trace pipe
  // as valid, so that one edge and two leave the followed flops in different states.
  task automatic prepare_load(input int capture, output followed_t loaded);
    logic [31:0] word;
    for (int cycle = 0; cycle < MAX_LENGTH; cycle++) begin
      word = next_random();
      burst_load[cycle] = word[15:0];
    end
    for (int bit_index = 0; bit_index < FOLLOWED; bit_index++) begin
      if (bit_index % 32 == 0) begin
        word = next_random();
      end
      loaded[bit_index] = word[bit_index % 32];
    end
    loaded[CORE_RETIME1] = 1'b1;
    loaded[CORE_RETIME2] = 1'b0;
    loaded[TRACE_VALID1] = 1'b1;
    loaded[PORT_RETIME1] = 1'b1;
    loaded[PORT_RETIME2] = 1'b0;
    if (capture < CAPTURES) begin
      loaded[CORE_BURST] = CORE_BURSTS[capture] == 2;
      loaded[PORT_BURST] = PORT_BURSTS[capture] == 2;
    end
    for (int bit_index = 0; bit_index < FOLLOWED; bit_index++) begin
      burst_load[MAX_LENGTH - 1 - followed_position[bit_index]][followed_chain[bit_index]] =
          loaded[bit_index] ^ followed_inverted[bit_index];
    end
  endtask

  // One full load, sampling scan_out before each edge as the shift check does
  task automatic shift_pass();
    for (int cycle = 0; cycle < MAX_LENGTH; cycle++) begin
      scan_in = burst_load[cycle];
      #4;
      burst_unload[cycle] = scan_out;
      #1;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
    end
  endtask

  task automatic run_functional_clocks();
    fork
      begin
        #0.37;
        repeat (CORE_CYCLES) begin
          core_clk = 1'b1;
          #(CORE_HALF_PERIOD);
          core_clk = 1'b0;
          #(CORE_HALF_PERIOD);
        end
      end
      begin
        #0.11;
        repeat (PORT_CYCLES) begin
          port_clk = 1'b1;
          #(PORT_HALF_PERIOD);
          port_clk = 1'b0;
          #(PORT_HALF_PERIOD);
        end
      end
    join
  endtask

  // One capture, as the test procedure gives it
  // The functional clocks run only around scan_en low, which saves simulation time. They start
  // eight cycles before the fall, and scan_clk stays low for a whole period after each change.
  task automatic capture_burst();
    core_rst_n = 1'b1;
    port_rst_n = 1'b1;
    trace_in_valid = 1'b1;
    rx_valid = '1;
    for (int word = 0; word < 8; word++) begin
      trace_in_data[32 * word +: 32] = next_random();
    end
    for (int word = 0; word < 16; word++) begin
      rx_data[32 * word +: 32] = next_random();
    end

    fork
      run_functional_clocks();
      begin
        #10;
        scan_en = 1'b0;
        #20;
        scan_en = 1'b1;
      end
    join
    #10;
  endtask

  function automatic followed_t unloaded_state();
    followed_t captured;
    for (int bit_index = 0; bit_index < FOLLOWED; bit_index++) begin
      int chain;
      chain = followed_chain[bit_index];
      captured[bit_index] = burst_unload[CHAIN_LENGTH[chain] - 1 - followed_position[bit_index]][chain] ^
                            followed_inverted[bit_index];
    end
    return captured;
  endfunction

  task automatic check_capture_bursts(output int burst_failures);
    followed_t loaded;
    followed_t next_loaded;
    followed_t captured;
    int missing;
    int first_missing;
    int wrong;
    int seen [2];
    int burst_bit;
    string seen_text;
    string burst_text;
    int mismatches [2];
    int lengths [2];
    string domains [2];

    // Followed flops in the description
    burst_failures = 0;
    missing = 0;
    first_missing = -1;
    for (int bit_index = 0; bit_index < FOLLOWED; bit_index++) begin
      followed_found[bit_index] = 0;
    end
    find_followed_flops();
    for (int bit_index = 0; bit_index < FOLLOWED; bit_index++) begin
      if (followed_found[bit_index] != 1) begin
        if (missing == 0) begin
          first_missing = bit_index;
        end
        missing++;
      end
    end
    if (missing) begin
      $display("FAIL capture burst: %0d of %0d followed flops are not in the chain description once, first %s",
               missing, FOLLOWED, followed_name(first_missing));
      burst_failures = 1;
      return;
    end

    // Load, capture, unload with the next load
    domains = '{"core", "port"};
    wrong = 0;
    $display("capture  domain  loaded  edges seen  burst register  wrong flops");

    // The burst logic has no reset, and from its power-up state the first functional edge can
    // pass a pulse while scan_en is high, which shifts every chain once. The functional clocks
    // therefore run before the first load.
    run_functional_clocks();
    #10;
    prepare_load(0, loaded);
    shift_pass();
    for (int capture = 0; capture < CAPTURES; capture++) begin
      followed_t expected [2];
      capture_burst();

      lengths = '{CORE_BURSTS[capture], PORT_BURSTS[capture]};
      for (int domain = 0; domain < 2; domain++) begin
        expected[domain] = loaded;
        for (int edge_count = 0; edge_count < lengths[domain]; edge_count++) begin
          expected[domain] = domain ? port_edge(expected[domain]) : core_edge(expected[domain]);
        end
      end

      prepare_load(capture + 1, next_loaded);
      shift_pass();
      captured = unloaded_state();

      for (int domain = 0; domain < 2; domain++) begin
        burst_bit = domain ? PORT_BURST : CORE_BURST;
        seen[domain] = edges_seen(loaded, captured, domain[0]);
        mismatches[domain] = domain_mismatches(expected[domain], captured, domain[0], 1'b1);
        seen_text = seen[domain] < 0 ? "none" : $sformatf("%0d", seen[domain]);
        burst_text = "kept";
        if (captured[burst_bit] !== loaded[burst_bit]) begin
          burst_text = "changed";
        end
        $display("%7d  %-6s  %-6d  %-10s  %-14s  %0d", capture, domains[domain], lengths[domain], seen_text,
                 burst_text, mismatches[domain]);
        if (mismatches[domain]) begin
          for (int bit_index = burst_bit + 1; bit_index < (domain ? FOLLOWED : PORT_BURST); bit_index++) begin
            if (captured[bit_index] !== expected[domain][bit_index]) begin
              $display("         first wrong flop %s, read %b, expected %b", followed_name(bit_index),
                       captured[bit_index], expected[domain][bit_index]);
              break;
            end
          end
          wrong++;
        end
      end
      loaded = next_loaded;
    end

    $display("%0d flops followed through %0d captures of each controller", FOLLOWED, CAPTURES);
    if (wrong) begin
      $display("FAIL capture burst: %0d of %0d bursts did not give the loaded number of capture edges", wrong,
               2 * CAPTURES);
      burst_failures = 1;
    end else begin
      $display("PASS capture burst: both controllers gave bursts of one and two edges as loaded through the chains");
    end
  endtask

endmodule
