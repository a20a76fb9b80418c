// Core and fabric resets around a word write to CTRL, with late samples in the synchronizers
`timescale 1ps / 100fs

// Late samples
// A first stage that resolves late is forced back to its old value on the edge where it took a
// changed input. One edge later it is forced to the value that the flop takes on that edge and
// released, so it holds that value until its own next edge. Both forces use constants, because a
// force with a variable on its right-hand side would follow the variable.
`define LATE_SAMPLE_SYNC(INDEX, PATH) \
  always @(negedge PATH.clock) begin \
    reset_before[INDEX] = PATH.reset === 1'b1; \
  end \
  initial begin \
    logic stage1; \
    logic stage2; \
    logic taken; \
    bit   holding; \
    holding = 0; \
    stage1 = PATH.sync_stage1; \
    stage2 = PATH.sync_stage2; \
    forever begin \
      @(posedge PATH.clock); \
      taken = !reset_before[INDEX] && PATH.data_in === 1'b1; \
      #(POLL_DELAY_PS); \
      note_output(INDEX, PATH.sync_stage2 !== stage2); \
      if (holding) begin \
        if (taken) force PATH.sync_stage1 = 1'b1; \
        else force PATH.sync_stage1 = 1'b0; \
        release PATH.sync_stage1; \
        holding = 0; \
      end else if (PATH.sync_stage1 !== stage1 && !reset_before[INDEX]) begin \
        if (sample_late(INDEX)) begin \
          if (stage1 === 1'b1) force PATH.sync_stage1 = 1'b1; \
          else force PATH.sync_stage1 = 1'b0; \
          holding = 1; \
        end \
      end \
      stage1 = PATH.sync_stage1; \
      stage2 = PATH.sync_stage2; \
    end \
  end

// The first stage of a reset synchronizer clears asynchronously, so only its rise is a sample.
`define LATE_SAMPLE_RESET(INDEX, PATH) \
  initial begin \
    logic stage1; \
    logic stage2; \
    bit   holding; \
    holding = 0; \
    stage1 = PATH.sync_stage1; \
    stage2 = PATH.sync_stage2; \
    forever begin \
      @(posedge PATH.clock); \
      #(POLL_DELAY_PS); \
      note_output(INDEX, PATH.sync_stage2 !== stage2); \
      if (holding) begin \
        if (PATH.reset_n === 1'b1) force PATH.sync_stage1 = 1'b1; \
        else force PATH.sync_stage1 = 1'b0; \
        release PATH.sync_stage1; \
        holding = 0; \
      end else if (PATH.sync_stage1 === 1'b1 && stage1 === 1'b0) begin \
        if (sample_late(INDEX)) begin \
          force PATH.sync_stage1 = 1'b0; \
          holding = 1; \
        end \
      end \
      stage1 = PATH.sync_stage1; \
      stage2 = PATH.sync_stage2; \
    end \
  end

module reset_overlap_tb;

  localparam real CORE_PERIOD_PS = 1250.0;
  localparam real PORT_PERIOD_PS = 1280.0;
  localparam real SCAN_PERIOD_PS = 10000.0;
  localparam real DRIVE_DELAY_PS = 1000.0;
  localparam real POLL_DELAY_PS = 0.1;
  localparam int WAIT_LIMIT = 40;
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;

  // Overlapping resets
  localparam real FABRIC_RESET_PS = 5000.0;
  localparam real OVERLAP_CORE_RESET_PS = 20000.0;
  localparam real LATEST_CORE_FALL_PS = 10000.0;

  localparam int READ_ATTEMPTS = 4;

  // Synchronizers
  localparam int SYNCHRONIZERS = 6;
  localparam int SLAVE_CORE_RESET = 0;
  localparam int SLAVE_ACKNOWLEDGE = 1;
  localparam int BRIDGE_REQUEST = 2;
  localparam int BRIDGE_FABRIC_RESET = 3;
  localparam int CORE_RESET = 4;
  localparam int FABRIC_RESET = 5;
  localparam int SLOTS = 4;

  // Parts
  localparam int PART_MECHANISM = 2;
  localparam int PART_OVERLAP = 1;
  localparam int PART_CORE_RESET = 3;

  logic         core_clk;
  logic         core_rst_n;
  logic         port_clk;
  logic         port_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [511:0] rx_data;
  logic [7:0]   rx_valid;
  logic [511:0] tx_data;
  logic [7:0]   tx_valid;
  logic [255:0] trace_in_data;
  logic         trace_in_valid;
  logic [255:0] trace_out_data;
  logic         trace_out_valid;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  kogel_xbr dut (.*);

  // The block is the only slave on the bus.
  assign ahb_hready = ahb_hreadyout;

  // Settings
  int          part;
  real         fabric_period_ps;
  real         core_reset_ps;
  int          first_trial;
  int          trials;
  int          phases;
  int          offsets;
  int          grid;
  int          combination_point;
  int          combinations;
  int unsigned seed;
  int          core_exit_edge;
  int          fabric_exit_edge;
  bit          exit_judged;
  bit          no_late;
  string       exit_word;

  // Clocks
  // Fabric and port edges fall on whole picoseconds and core edges half a picosecond off them, so
  // that a core edge never meets an edge of another domain. At an exact tie the zero-delay order
  // of the two domains would decide what a synchronizer takes.
  int      fabric_edges;
  realtime last_fabric_edge;
  real     core_stretch_ps;
  realtime last_core_edge;

  initial begin
    if (!$value$plusargs("fabric_period_ps=%f", fabric_period_ps)) begin
      fabric_period_ps = 5000.0;
    end
    fabric_clk = 1'b0;
    fabric_edges = 0;
    #1;
    forever begin
      #(0.5 * fabric_period_ps);
      fabric_edges++;
      last_fabric_edge = $realtime;
      fabric_clk = 1'b1;
      #(0.5 * fabric_period_ps);
      fabric_clk = 1'b0;
    end
  end

  initial begin
    real stretch;
    core_clk = 1'b0;
    core_stretch_ps = 0.0;
    #(0.5 * CORE_PERIOD_PS + 0.5);
    forever begin
      core_clk = 1'b1;
      last_core_edge = $realtime;
      stretch = core_stretch_ps;
      core_stretch_ps = 0.0;
      #(0.5 * CORE_PERIOD_PS + stretch);
      core_clk = 1'b0;
      #(0.5 * CORE_PERIOD_PS);
    end
  end

  initial begin
    port_clk = 1'b0;
    forever #(0.5 * PORT_PERIOD_PS) port_clk = ~port_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(0.5 * SCAN_PERIOD_PS) scan_clk = ~scan_clk;
  end

  // The core clock's next high phase is stretched so that the first core edge after fabric edge
  // reference_edge comes phase_ps after it. The bus is idle while this happens.
  task automatic set_core_phase(int reference_edge, real phase_ps);
    realtime edge_time;
    real shift;
    @(posedge core_clk);
    edge_time = last_fabric_edge + (reference_edge - fabric_edges) * fabric_period_ps;
    shift = edge_time + phase_ps - (last_core_edge + CORE_PERIOD_PS);
    shift = shift - CORE_PERIOD_PS * $floor(shift / CORE_PERIOD_PS);
    core_stretch_ps = shift;
  endtask

  task automatic wait_edge(int number);
    while (fabric_edges < number) begin
      @(posedge fabric_clk);
    end
  endtask

  // Late sample bookkeeping
  logic [SLOTS-1:0] late_mask [SYNCHRONIZERS];
  logic [SLOTS-1:0] late_done [SYNCHRONIZERS];
  int      transitions [SYNCHRONIZERS];
  int      transitions_before_read [SYNCHRONIZERS];
  bit      reset_before [SYNCHRONIZERS];
  bit      counting;
  realtime trial_start;
  bit      output_watch [SYNCHRONIZERS];
  realtime first_sample [SYNCHRONIZERS];
  realtime first_output [SYNCHRONIZERS];

  function automatic string synchronizer_name(int index);
    case (index)
      SLAVE_CORE_RESET: return "u_ahb_slave.u_core_reset_sync";
      SLAVE_ACKNOWLEDGE: return "u_ahb_slave.u_acknowledge_sync";
      BRIDGE_REQUEST: return "u_ahb_bridge.u_request_sync";
      BRIDGE_FABRIC_RESET: return "u_ahb_bridge.u_fabric_reset_sync";
      CORE_RESET: return "u_core_reset";
      default: return "u_fabric_reset";
    endcase
  endfunction

  function automatic real synchronizer_period(int index);
    if (index == SLAVE_CORE_RESET || index == SLAVE_ACKNOWLEDGE || index == FABRIC_RESET) begin
      return fabric_period_ps;
    end
    return CORE_PERIOD_PS;
  endfunction

  // Every sampled change of a first stage is counted here, and a late one is held back one edge.
  function automatic bit sample_late(int index);
    int number;
    bit late;
    if (!counting) begin
      return 0;
    end
    number = transitions[index];
    transitions[index]++;
    late = number < SLOTS && late_mask[index][number];
    if (late) begin
      late_done[index][number] = 1'b1;
    end
    if (number == 0) begin
      first_sample[index] = $realtime - POLL_DELAY_PS - trial_start;
      output_watch[index] = 1;
    end
    return late;
  endfunction

  function automatic void note_output(int index, bit changed);
    if (changed && output_watch[index]) begin
      output_watch[index] = 0;
      first_output[index] = $realtime - POLL_DELAY_PS - trial_start;
    end
  endfunction

  `LATE_SAMPLE_SYNC(SLAVE_CORE_RESET, dut.u_ahb_slave.u_core_reset_sync)
  `LATE_SAMPLE_SYNC(SLAVE_ACKNOWLEDGE, dut.u_ahb_slave.u_acknowledge_sync)
  `LATE_SAMPLE_SYNC(BRIDGE_REQUEST, dut.u_ahb_bridge.u_request_sync)
  `LATE_SAMPLE_SYNC(BRIDGE_FABRIC_RESET, dut.u_ahb_bridge.u_fabric_reset_sync)
  `LATE_SAMPLE_RESET(CORE_RESET, dut.u_core_reset)
  `LATE_SAMPLE_RESET(FABRIC_RESET, dut.u_fabric_reset)

  // CTRL writes carried out in the core domain
  // Sampled on the falling edge, where the access decode is stable, for the rising edge after it.
  int      ctrl_writes;
  realtime ctrl_write_time;

  always @(negedge core_clk) begin
    if (counting && dut.u_status_registers.reset === 1'b0 && dut.u_status_registers.accept === 1'b1
        && dut.u_status_registers.access_write === 1'b1 && dut.u_status_registers.access_address === 10'h000) begin
      ctrl_writes++;
      ctrl_write_time = $realtime + 0.5 * CORE_PERIOD_PS;
    end
  end

  // Trial draws
  // Every value of a trial comes from the seed, its index and a draw number, so that any slice of
  // a sweep can run on its own.
  function automatic int unsigned draw(int unsigned index, int unsigned number);
    int unsigned value;
    value = seed ^ (index * 32'h9E37_79B1) ^ (number * 32'h85EB_CA77);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic real draw_range(int unsigned index, int unsigned number, int unsigned span);
    return real'(draw(index, number) % span);
  endfunction

  // Each synchronizer's first transitions are late with a chance of one in two, and one trial in
  // four has none late.
  task automatic draw_late(int unsigned index);
    bit clean;
    clean = no_late || draw(index, 100) % 4 == 0;
    for (int sync = 0; sync < SYNCHRONIZERS; sync++) begin
      late_mask[sync] = clean ? '0 : SLOTS'(draw(index, 101 + sync));
    end
  endtask

  // Results
  int     failures;
  int     trials_run;
  int     outcome_error;
  int     outcome_okay;
  int     outcome_ignored;
  int     exit_misses;
  int     late_trials;
  int     late_samples [SYNCHRONIZERS];

  // Trial under way
  real    trial_phase_ps;
  real    trial_fabric_offset_ps;
  real    trial_core_offset_ps;
  int     trial_edge;
  string  trial_name;
  int     trial_index;
  int     fabric_rise_edges;
  int     core_rise_edges;
  bit     fabric_risen;
  int     transfer_waits;
  bit     transfer_error;
  bit     read_error;
  bit     exit_refused;
  logic [31:0] read_data;
  logic [31:0] write_hrdata;

  function automatic string late_list();
    string text;
    text = "";
    for (int sync = 0; sync < SYNCHRONIZERS; sync++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (late_done[sync][slot]) begin
          text = {text, $sformatf(" %s#%0d", synchronizer_name(sync), slot)};
        end
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // One hex digit per synchronizer, in index order
  function automatic string masks();
    string text;
    text = "";
    for (int sync = 0; sync < SYNCHRONIZERS; sync++) begin
      text = {text, $sformatf("%h", late_mask[sync])};
    end
    return text;
  endfunction

  task automatic start_trial();
    for (int sync = 0; sync < SYNCHRONIZERS; sync++) begin
      transitions[sync] = 0;
      late_done[sync] = '0;
      output_watch[sync] = 0;
      first_sample[sync] = 0.0;
      first_output[sync] = 0.0;
    end
    ctrl_writes = 0;
    ctrl_write_time = 0.0;
    fabric_risen = 0;
    trial_start = $realtime;
    counting = 1;
  endtask

  // Bus master
  // The address phase is on fabric edge address_edge. The data phase is read 1 ns after each edge,
  // and every cycle with hreadyout low is one wait state, the first cycle of ERROR included.
  task automatic transfer(int address_edge, bit write, logic [31:0] write_data, output int waits, output bit error,
                          output logic [31:0] data);
    wait_edge(address_edge - 1);
    #(DRIVE_DELAY_PS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDRESS_CTRL;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    wait_edge(address_edge);
    #(DRIVE_DELAY_PS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    waits = 0;
    while (!ahb_hreadyout && waits < WAIT_LIMIT) begin
      waits++;
      @(posedge fabric_clk);
      #(DRIVE_DELAY_PS);
    end
    error = ahb_hresp;
    data = ahb_hrdata;
  endtask

  // CTRL is read on the exit edge once both resets are over. A read refused there is an exit
  // miss and is repeated, so that the write can still be judged.
  task automatic read_ctrl(int exit_edge);
    int address_edge;
    int waits;
    for (int sync = 0; sync < SYNCHRONIZERS; sync++) begin
      transitions_before_read[sync] = transitions[sync];
    end
    for (int attempt = 0; attempt < READ_ATTEMPTS; attempt++) begin
      address_edge = fabric_edges + 2;
      if (attempt == 0 && exit_edge > address_edge) begin
        address_edge = exit_edge;
      end
      transfer(address_edge, 1'b0, 32'h0, waits, read_error, read_data);
      read_error |= waits >= WAIT_LIMIT;
      if (attempt == 0) begin
        exit_refused = read_error;
      end
      if (!read_error) begin
        break;
      end
    end
  endtask

  function automatic string trial_text();
    string setting;
    if (part == PART_CORE_RESET) begin
      setting = $sformatf("core_rst_n falls %.0f ps after the address edge", trial_core_offset_ps);
    end else begin
      setting = $sformatf("fabric_rst_n falls %.0f ps after a fabric edge, core_rst_n %.0f ps after it, write on edge %0d",
                          trial_fabric_offset_ps, trial_core_offset_ps, trial_edge);
    end
    return $sformatf("%s trial %0d: phase %.1f ps, %s, late masks %s, late samples%s", trial_name, trial_index,
                     trial_phase_ps, setting, masks(), late_list());
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %s: %s", trial_text(), message);
    end
  endfunction

  function automatic void check_exit();
    if (exit_refused) begin
      exit_misses++;
      if (exit_misses <= 20) begin
        $display("EXIT MISS %s: CTRL read refused on the exit edge", trial_text());
      end
    end
  endfunction

  function automatic string outcome_text();
    string response;
    string written;
    response = transfer_error ? "ERROR" : "OKAY";
    written = ctrl_writes > 0 ? $sformatf(", the last at %.1f ps", ctrl_write_time) : "";
    return $sformatf("%s after %0d wait states, CTRL reads %h, %0d CTRL writes carried out%s", response, transfer_waits,
                     read_data, ctrl_writes, written);
  endfunction

  function automatic void count_late();
    bit any;
    any = 0;
    for (int sync = 0; sync < SYNCHRONIZERS; sync++) begin
      late_samples[sync] += $countones(late_done[sync]);
      any |= |late_done[sync];
    end
    late_trials += any;
  endfunction

  // Overlapping resets
  // fabric_rst_n is low for 5 ns, and core_rst_n for 20 ns from core_offset_ps after it. The
  // write's address phase is on fabric edge transfer_edge after fabric_rst_n rises.
  task automatic overlap_trial(real phase_ps, real fabric_offset_ps, real core_offset_ps, int transfer_edge);
    int reference;
    trial_phase_ps = phase_ps;
    trial_fabric_offset_ps = fabric_offset_ps;
    trial_core_offset_ps = core_offset_ps;
    trial_edge = transfer_edge;
    reference = fabric_edges + 3;
    set_core_phase(reference, phase_ps);
    wait_edge(reference);
    start_trial();
    fork
      begin
        #(fabric_offset_ps);
        fabric_rst_n = 1'b0;
        #(FABRIC_RESET_PS);
        fabric_rst_n = 1'b1;
        fabric_rise_edges = fabric_edges;
        fabric_risen = 1;
      end
      begin
        #(fabric_offset_ps + core_offset_ps);
        core_rst_n = 1'b0;
        #(core_reset_ps);
        core_rst_n = 1'b1;
        core_rise_edges = fabric_edges;
      end
      begin
        wait (fabric_risen);
        transfer(fabric_rise_edges + transfer_edge, 1'b1, 32'h0000_0001, transfer_waits, transfer_error, write_hrdata);
      end
    join
    read_ctrl(core_rise_edges + core_exit_edge > fabric_rise_edges + fabric_exit_edge ?
              core_rise_edges + core_exit_edge : fabric_rise_edges + fabric_exit_edge);
    counting = 0;
    trials_run++;
    count_late();
    check_exit();

    // An address phase before the fabric exit time can still meet the fabric domain in reset,
    // where it is ignored with OKAY and no wait state.
    if (read_error) begin
      fail({"CTRL never read, ", outcome_text()});
    end else if (transfer_waits >= WAIT_LIMIT) begin
      fail({"write never ended, ", outcome_text()});
    end else if (transfer_error && read_data == 32'h0) begin
      outcome_error++;
    end else if (!transfer_error && transfer_waits > 0 && read_data == 32'h1) begin
      outcome_okay++;
    end else if (!transfer_error && transfer_waits == 0 && read_data == 32'h0 && transfer_edge < fabric_exit_edge) begin
      outcome_ignored++;
    end else begin
      fail(outcome_text());
    end
    repeat (4) @(posedge fabric_clk);
  endtask

  // Core reset alone
  // core_rst_n falls core_offset_ps after the write's address edge, while the write waits, and is
  // low for the interface's minimum. The reset clears CTRL, so CTRL reads 0 afterwards whether
  // or not the write was carried out before it. An OKAY write must have been carried out.
  task automatic core_reset_trial(real phase_ps, real core_offset_ps);
    int address_edge;
    trial_phase_ps = phase_ps;
    trial_core_offset_ps = core_offset_ps;
    address_edge = fabric_edges + 4;
    set_core_phase(address_edge, phase_ps);
    wait_edge(address_edge - 2);
    start_trial();
    fork
      transfer(address_edge, 1'b1, 32'h0000_0001, transfer_waits, transfer_error, write_hrdata);
      begin
        wait_edge(address_edge);
        #(core_offset_ps);
        core_rst_n = 1'b0;
        #(core_reset_ps);
        core_rst_n = 1'b1;
        core_rise_edges = fabric_edges;
      end
    join
    read_ctrl(core_rise_edges + core_exit_edge);
    counting = 0;
    trials_run++;
    count_late();
    check_exit();

    if (read_error) begin
      fail({"CTRL never read, ", outcome_text()});
    end else if (transfer_waits >= WAIT_LIMIT) begin
      fail({"write never ended, ", outcome_text()});
    end else if (read_data != 32'h0) begin
      fail({"write carried out after the core reset, ", outcome_text()});
    end else if (transfer_error) begin
      outcome_error++;
    end else if (ctrl_writes > 0) begin
      outcome_okay++;
    end else begin
      fail({"OKAY for a write that was not carried out, ", outcome_text()});
    end
    repeat (4) @(posedge fabric_clk);
  endtask

  // Mechanism
  // A fabric reset, a core reset 40 ns later and a write on the 20th fabric edge run clean, and
  // then with the first sample of one synchronizer late. That synchronizer's output must change
  // exactly one of its clock periods later, after the same input sample.
  task automatic mechanism_runs(real phase_ps);
    realtime clean_sample;
    realtime clean_output;
    real delay;
    for (int sync = 0; sync < SYNCHRONIZERS; sync++) begin
      for (int late = 0; late < 2; late++) begin
        for (int other = 0; other < SYNCHRONIZERS; other++) begin
          late_mask[other] = '0;
        end
        late_mask[sync][0] = late[0];
        trial_name = late ? "late" : "clean";
        trial_index = sync;
        overlap_trial(phase_ps, 1500.0, 40000.0, 20);
        if (transitions[sync] == 0) begin
          fail($sformatf("%s took no changed input", synchronizer_name(sync)));
        end else if (!late) begin
          clean_sample = first_sample[sync];
          clean_output = first_output[sync];
        end else begin
          delay = first_output[sync] - clean_output;
          $display("LATE %-34s input sampled %.1f ps into the trial, stage 2 changes at %.1f ps clean and at %.1f ps late (+%.1f ps)",
                   synchronizer_name(sync), first_sample[sync], clean_output, first_output[sync], delay);
          if (first_sample[sync] - clean_sample != 0.0) begin
            fail($sformatf("%s sampled its input at %.1f ps clean and at %.1f ps late", synchronizer_name(sync),
                           clean_sample, first_sample[sync]));
          end
          if (delay != synchronizer_period(sync) || late_done[sync] != SLOTS'(1)) begin
            fail($sformatf("%s output delayed by %.1f ps, not one clock period", synchronizer_name(sync), delay));
          end
        end
      end
    end
  endtask

  // Sweeps
  // A grid trial takes its phase, offset and edge from its index, a random trial draws them.
  // Trials of a combination point share one setting and run every late pattern of its first
  // transitions, as counted in the clean run first.
  task automatic overlap_sweep();
    int unsigned index;
    for (int number = first_trial; number < first_trial + trials; number++) begin
      index = number;
      trial_index = number;
      draw_late(index);
      if (number < grid) begin
        trial_name = "grid";
        overlap_trial((number % phases) * (CORE_PERIOD_PS / phases) + 0.5, 500.0 + draw_range(index, 1, 4000),
                      (number / phases % offsets) * (LATEST_CORE_FALL_PS / (offsets - 1)),
                      number / (phases * offsets) % 2 == 0 ? 5 : 6);
      end else begin
        trial_name = "random";
        overlap_trial(draw_range(index, 2, 1250) + 0.5, 500.0 + draw_range(index, 1, 4000),
                      draw_range(index, 3, 10001), draw(index, 4) % 2 == 0 ? 5 : 6);
      end
    end
  endtask

  task automatic core_reset_sweep();
    int unsigned index;
    real window_ps;
    window_ps = 5.0 * fabric_period_ps;
    for (int number = first_trial; number < first_trial + trials; number++) begin
      index = number;
      trial_index = number;
      draw_late(index);
      if (number < grid) begin
        trial_name = "grid";
        core_reset_trial((number % phases) * (CORE_PERIOD_PS / phases) + 0.5,
                         $floor((number / phases % offsets) * window_ps / offsets));
      end else begin
        trial_name = "random";
        core_reset_trial(draw_range(index, 2, 1250) + 0.5, draw_range(index, 3, int'(window_ps)));
      end
    end
  endtask

  task automatic combination_sweep(int point);
    int unsigned index;
    real phase_ps;
    real fabric_offset_ps;
    real core_offset_ps;
    int transfer_edge;
    int used [SYNCHRONIZERS];
    int bits;
    int patterns;
    index = 32'h8000_0000 + point;
    phase_ps = draw_range(index, 2, 1250) + 0.5;
    fabric_offset_ps = 500.0 + draw_range(index, 1, 4000);
    core_offset_ps = draw_range(index, 3, part == PART_CORE_RESET ? int'(5.0 * fabric_period_ps) : 10001);
    transfer_edge = draw(index, 4) % 2 == 0 ? 5 : 6;
    bits = 0;
    for (int pattern = 0; pattern == 0 || pattern < patterns; pattern++) begin
      for (int sync = 0; sync < SYNCHRONIZERS; sync++) begin
        late_mask[sync] = '0;
      end
      if (pattern > 0) begin
        int bit_number;
        bit_number = 0;
        for (int sync = 0; sync < SYNCHRONIZERS; sync++) begin
          for (int slot = 0; slot < used[sync]; slot++) begin
            late_mask[sync][slot] = pattern[bit_number];
            bit_number++;
          end
        end
      end
      trial_name = $sformatf("combination %0d", point);
      trial_index = pattern;
      if (part == PART_CORE_RESET) begin
        core_reset_trial(phase_ps, core_offset_ps);
      end else begin
        overlap_trial(phase_ps, fabric_offset_ps, core_offset_ps, transfer_edge);
      end
      if (pattern == 0) begin
        for (int sync = 0; sync < SYNCHRONIZERS; sync++) begin
          used[sync] = sync == SLAVE_ACKNOWLEDGE || sync == BRIDGE_REQUEST ? transitions_before_read[sync] : transitions[sync];
          used[sync] = used[sync] < SLOTS ? used[sync] : SLOTS;
          bits += used[sync];
        end
        patterns = 1 << bits;
        $display("combination %0d: phase %.1f ps, offset %.0f ps, edge %0d, %0d transitions, %0d patterns", point,
                 phase_ps, core_offset_ps, transfer_edge, bits, patterns);
      end
    end
  endtask

  // Run
  initial begin
    if (!$value$plusargs("part=%d", part)) begin
      part = PART_OVERLAP;
    end
    if (!$value$plusargs("core_reset_ps=%f", core_reset_ps)) begin
      core_reset_ps = OVERLAP_CORE_RESET_PS;
    end
    if (!$value$plusargs("first=%d", first_trial)) begin
      first_trial = 0;
    end
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 0;
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 50;
    end
    if (!$value$plusargs("offsets=%d", offsets)) begin
      offsets = 21;
    end
    if (!$value$plusargs("combination=%d", combination_point)) begin
      combination_point = -1;
    end
    if (!$value$plusargs("combinations=%d", combinations)) begin
      combinations = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("core_exit_edge=%d", core_exit_edge)) begin
      core_exit_edge = 5;
    end
    if (!$value$plusargs("fabric_exit_edge=%d", fabric_exit_edge)) begin
      fabric_exit_edge = 6;
    end
    exit_judged = !$test$plusargs("exit_unjudged");
    no_late = $test$plusargs("no_late");
    grid = phases * offsets * (part == PART_OVERLAP ? 2 : 1);

    core_rst_n = 1'b0;
    port_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_data = '0;
    rx_valid = '0;
    trace_in_data = '0;
    trace_in_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    counting = 0;
    failures = 0;
    trials_run = 0;
    outcome_error = 0;
    outcome_okay = 0;
    outcome_ignored = 0;
    exit_misses = 0;
    late_trials = 0;
    for (int sync = 0; sync < SYNCHRONIZERS; sync++) begin
      late_mask[sync] = '0;
      late_samples[sync] = 0;
    end

    #100000;
    core_rst_n = 1'b1;
    port_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #100000;
    @(posedge fabric_clk);

    if (part == PART_MECHANISM) begin
      mechanism_runs(300.5);
      mechanism_runs(1000.5);
    end else if (combination_point >= 0) begin
      for (int point = combination_point; point < combination_point + combinations; point++) begin
        combination_sweep(point);
      end
    end else if (part == PART_OVERLAP) begin
      overlap_sweep();
    end else begin
      core_reset_sweep();
    end

    exit_word = exit_judged ? "judged" : "noted";
    $display("RESULT part %0d, fabric period %.1f ps, core reset %.1f ps: %0d trials, %0d failures, %0d exit misses %s, %0d ERROR, %0d OKAY, %0d ignored in fabric reset, %0d with late samples",
             part, fabric_period_ps, core_reset_ps, trials_run, failures, exit_misses, exit_word,
             outcome_error, outcome_okay, outcome_ignored, late_trials);
    for (int sync = 0; sync < SYNCHRONIZERS; sync++) begin
      $display("LATE SAMPLES %-34s %0d", synchronizer_name(sync), late_samples[sync]);
    end
    $display("RESET OVERLAP DONE");
    $finish;
  end

endmodule
