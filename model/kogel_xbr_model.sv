// Transaction-level reference model of kogel_xbr, used by the testbench scoreboard
package kogel_xbr_model;

  localparam int PORTS = 8;
  localparam int CLASSES = 4;
  localparam int ENTRIES = 512;
  localparam int BUNDLE_FLITS = 4;
  localparam int COPIES = 2;
  localparam logic [63:0] BARRIER_FLIT = 64'h4000_0000_0000_0000;

  typedef logic [63:0] flit_t;
  typedef logic [31:0] entry_t;

  typedef enum int {
    ROUTE_FORWARD,
    ROUTE_PARITY_ERROR,
    ROUTE_INVALID
  } route_kind_t;

  typedef struct {
    route_kind_t kind;
    int output_port;
    int class_index;
    flit_t header;
  } route_t;

  typedef enum int {
    BUNDLE_PENDING,
    BUNDLE_DELIVERED,
    BUNDLE_DROPPED
  } bundle_state_t;

  // Header fields
  function automatic int header_group(flit_t header);
    return int'(header[61:53]);
  endfunction

  function automatic int header_slot(flit_t header);
    return int'(header[52:47]);
  endfunction

  function automatic bit header_is_barrier(flit_t flit);
    return flit[63:62] == 2'b01;
  endfunction

  // The bench keeps the sending input and a serial number in the net values,
  // which the switch carries unchanged, so every delivered bundle names its source.
  function automatic flit_t make_header(logic [1:0] kind, int group, int slot, int length,
                                        int input_port, int serial, logic [22:0] filler);
    flit_t header;
    header[63:62] = kind;
    header[61:53] = group[8:0];
    header[52:47] = slot[5:0];
    header[46:42] = length[4:0];
    header[41:39] = input_port[2:0];
    header[38:23] = serial[15:0];
    header[22:0] = filler;
    return header;
  endfunction

  function automatic int header_input(flit_t header);
    return int'(header[41:39]);
  endfunction

  function automatic int header_sequence(flit_t header);
    return int'(header[38:23]);
  endfunction

  function automatic longint bundle_key(int input_port, int serial);
    return longint'(input_port) * 65536 + longint'(serial);
  endfunction

  // Route entries
  function automatic entry_t make_entry(int output_port, int next_hop, int adjustment, bit valid,
                                        int reserved, bit bad_parity);
    entry_t entry;
    entry = '0;
    entry[2:0] = output_port[2:0];
    entry[11:3] = next_hop[8:0];
    entry[17:12] = adjustment[5:0];
    entry[18] = valid;
    entry[30:19] = reserved[11:0];
    entry[31] = (^entry[30:0]) ^ bad_parity;
    return entry;
  endfunction

  function automatic int copy_of(int input_port);
    return input_port / 4;
  endfunction

  function automatic route_t route_header(flit_t header, entry_t entry);
    route_t route;
    int slot;
    slot = header_slot(header) + int'(entry[17:12]);
    if (slot > 63) begin
      slot = 63;
    end
    route.header = header;
    route.header[61:53] = entry[11:3];
    route.header[52:47] = slot[5:0];
    route.output_port = int'(entry[2:0]);
    route.class_index = slot / 16;
    if (^entry) begin
      route.kind = ROUTE_PARITY_ERROR;
    end else if (!entry[18]) begin
      route.kind = ROUTE_INVALID;
    end else begin
      route.kind = ROUTE_FORWARD;
    end
    return route;
  endfunction

  // Route table with the versions that a lookup may see while an entry is rewritten
  class route_table;
    entry_t current [ENTRIES];
    entry_t previous [ENTRIES];
    bit known [ENTRIES];
    realtime write_start [ENTRIES];
    realtime write_done [ENTRIES];
    realtime lookup_window;

    function new(realtime window);
      lookup_window = window;
      for (int index = 0; index < ENTRIES; index++) begin
        current[index] = '0;
        previous[index] = '0;
        known[index] = 0;
        write_start[index] = 0.0;
        write_done[index] = 0.0;
      end
    endfunction

    function void write_started(int index, entry_t value, realtime now);
      previous[index] = known[index] ? current[index] : value;
      current[index] = value;
      known[index] = 1;
      write_start[index] = now;
      write_done[index] = 1.0e15;
    endfunction

    function void write_finished(int index, realtime now);
      write_done[index] = now;
    endfunction

    // A write that was refused (ERROR response) leaves the entry as it was
    function void write_refused(int index);
      current[index] = previous[index];
      write_done[index] = 0.0;
    endfunction

    function void versions(int index, realtime sampled, ref entry_t found [$]);
      found.delete();
      if (!known[index]) begin
        return;
      end
      if (sampled + lookup_window < write_start[index]) begin
        found.push_back(previous[index]);
      end else if (sampled > write_done[index]) begin
        found.push_back(current[index]);
      end else begin
        found.push_back(previous[index]);
        if (current[index] != previous[index]) begin
          found.push_back(current[index]);
        end
      end
    endfunction
  endclass

  class bundle_record;
    int input_port;
    int serial;
    flit_t flits [BUNDLE_FLITS];
    int flits_sent;
    longint rx_cycle;
    realtime rx_time;
    route_t routes [$];
    int epoch;
    bit may_overrun;
    bit may_reset_loss;
    bit measure_latency;
    bundle_state_t state;
    int output_seen;
    longint tx_cycle;
    realtime tx_time;

    function new(int input_port, int serial);
      this.input_port = input_port;
      this.serial = serial;
      flits_sent = BUNDLE_FLITS;
      rx_cycle = 0;
      rx_time = 0.0;
      epoch = -1;
      may_overrun = 0;
      may_reset_loss = 0;
      measure_latency = 0;
      state = BUNDLE_PENDING;
      output_seen = -1;
      tx_cycle = 0;
      tx_time = 0.0;
      for (int index = 0; index < BUNDLE_FLITS; index++) begin
        flits[index] = '0;
      end
    endfunction

    function bit is_cut();
      return flits_sent < BUNDLE_FLITS;
    endfunction

    function bit can_forward();
      foreach (routes[index]) begin
        if (routes[index].kind == ROUTE_FORWARD) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit can_fail_lookup();
      foreach (routes[index]) begin
        if (routes[index].kind != ROUTE_FORWARD) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit droppable();
      return is_cut() || may_overrun || may_reset_loss || can_fail_lookup();
    endfunction

    function string name();
      return $sformatf("bundle %0d.%0d", input_port, serial);
    endfunction

    function int latency();
      return int'(tx_cycle - rx_cycle);
    endfunction
  endclass

  // Expected outcome of a stretch of traffic, for the counter check
  typedef struct {
    longint rx_flits [PORTS];
    longint delivered_at [PORTS];
    longint delivered_from [PORTS];
    longint cut_switchable [PORTS];
    longint aborts [PORTS];
    longint cut_overrunnable [PORTS];
    longint other_drops [PORTS];
    longint parity_errors [COPIES];
    longint invalid_entries [COPIES];
    longint lookup_either [COPIES];
  } tally_t;

  // Switch model. Bundles are queued per output, class and input, the only order
  // the switch promises, and epochs are counted per output from barrier flits.
  class switch_model;
    route_table routing;
    bundle_record bundles [longint];
    bundle_record lanes [PORTS][CLASSES][PORTS][$];
    bundle_record unsettled [$];
    int output_barriers [PORTS];
    int period_base [PORTS];
    int input_barriers [PORTS];
    logic [7:0] mask;
    bit barrier_exempt;
    tally_t tally;
    string messages [$];

    function new(realtime lookup_window);
      routing = new(lookup_window);
      mask = 8'hFF;
      barrier_exempt = 0;
      for (int port = 0; port < PORTS; port++) begin
        output_barriers[port] = 0;
        period_base[port] = 0;
        input_barriers[port] = 0;
      end
      clear_tally();
    endfunction

    function void clear_tally();
      for (int port = 0; port < PORTS; port++) begin
        tally.rx_flits[port] = 0;
        tally.delivered_at[port] = 0;
        tally.delivered_from[port] = 0;
        tally.cut_switchable[port] = 0;
        tally.aborts[port] = 0;
        tally.cut_overrunnable[port] = 0;
        tally.other_drops[port] = 0;
      end
      for (int copy = 0; copy < COPIES; copy++) begin
        tally.parity_errors[copy] = 0;
        tally.invalid_entries[copy] = 0;
        tally.lookup_either[copy] = 0;
      end
    endfunction

    function void error(string text);
      messages.push_back(text);
    endfunction

    // Barrier periods
    // A new period starts with every mask write and after a reset. Bundles still
    // pending then lose their epoch, because the barriers ahead of them were
    // discarded or were never going to be released.
    function void begin_period(logic [7:0] new_mask);
      mask = new_mask;
      for (int port = 0; port < PORTS; port++) begin
        period_base[port] = output_barriers[port];
        input_barriers[port] = 0;
      end
      foreach (unsettled[index]) begin
        if (unsettled[index].state == BUNDLE_PENDING) begin
          unsettled[index].epoch = -1;
        end
      end
    endfunction

    // A mask write while barriers are held. Inputs that stay keep their count,
    // an added input starts level with the releases so far, and the bundles of
    // a removed input behind its discarded barriers lose their epoch.
    function void change_mask(logic [7:0] new_mask);
      int released;
      released = releases_due();
      for (int port = 0; port < PORTS; port++) begin
        if (new_mask[port] && !mask[port]) begin
          input_barriers[port] = released;
        end
      end
      foreach (unsettled[index]) begin
        if (unsettled[index].state == BUNDLE_PENDING && !new_mask[unsettled[index].input_port]
            && unsettled[index].epoch > released) begin
          unsettled[index].epoch = -1;
        end
      end
      mask = new_mask;
    endfunction

    function int releases_due();
      int least;
      least = -1;
      if (mask == 8'h00) begin
        return 0;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (mask[port] && (least < 0 || input_barriers[port] < least)) begin
          least = input_barriers[port];
        end
      end
      return least;
    endfunction

    function int barriers_at(int output_port);
      return output_barriers[output_port] - period_base[output_port];
    endfunction

    // Receive side
    function void flit_sent(int input_port);
      tally.rx_flits[input_port]++;
    endfunction

    function void barrier_sent(int input_port);
      if (mask[input_port]) begin
        input_barriers[input_port]++;
      end
    endfunction

    function void header_sent(bundle_record bundle, realtime now, longint cycle);
      entry_t found [$];
      route_t route;
      bit listed;
      bundle.rx_time = now;
      bundle.rx_cycle = cycle;
      routing.versions(header_group(bundle.flits[0]), now, found);
      if (found.size() == 0) begin
        error($sformatf("%s uses route entry %0d, which the bench never wrote", bundle.name(),
                        header_group(bundle.flits[0])));
      end
      bundle.routes.delete();
      foreach (found[index]) begin
        route = route_header(bundle.flits[0], found[index]);
        bundle.routes.push_back(route);
      end
      bundle.epoch = mask[bundle.input_port] ? input_barriers[bundle.input_port] : -1;
      bundles[bundle_key(bundle.input_port, bundle.serial)] = bundle;
      unsettled.push_back(bundle);
      foreach (bundle.routes[index]) begin
        route = bundle.routes[index];
        if (route.kind != ROUTE_FORWARD) begin
          continue;
        end
        listed = 0;
        for (int earlier = 0; earlier < index; earlier++) begin
          if (bundle.routes[earlier].kind == ROUTE_FORWARD
              && bundle.routes[earlier].output_port == route.output_port
              && bundle.routes[earlier].class_index == route.class_index) begin
            listed = 1;
          end
        end
        if (!listed) begin
          lanes[route.output_port][route.class_index][bundle.input_port].push_back(bundle);
        end
      end
    endfunction

    // Every bundle not yet delivered may be lost, as in a reset
    function void open_loss_window();
      foreach (unsettled[index]) begin
        if (unsettled[index].state == BUNDLE_PENDING) begin
          unsettled[index].may_reset_loss = 1;
          unsettled[index].epoch = -1;
        end
      end
      barrier_exempt = 1;
    endfunction

    // Transmit side
    function void bundle_delivered(int output_port, flit_t flits [BUNDLE_FLITS], longint cycle,
                                   realtime now, output bundle_record found);
      longint key;
      bundle_record bundle;
      bundle_record ahead;
      int match;
      int forward_here;
      route_t route;
      found = null;
      key = bundle_key(header_input(flits[0]), header_sequence(flits[0]));
      if (!bundles.exists(key)) begin
        error($sformatf("output %0d sent a bundle that no input sent, header %h", output_port, flits[0]));
        return;
      end
      bundle = bundles[key];
      found = bundle;
      if (bundle.state == BUNDLE_DELIVERED) begin
        error($sformatf("output %0d sent %s a second time (first at output %0d)", output_port,
                        bundle.name(), bundle.output_seen));
        return;
      end
      if (bundle.state == BUNDLE_DROPPED && bundle.output_seen >= 0) begin
        error($sformatf("output %0d sent %s, which a port reset had cut at output %0d", output_port,
                        bundle.name(), bundle.output_seen));
        return;
      end
      if (bundle.state == BUNDLE_DROPPED) begin
        error($sformatf("output %0d sent %s after a later bundle of the same input and class had left",
                        output_port, bundle.name()));
        return;
      end
      if (bundle.is_cut()) begin
        error($sformatf("output %0d sent %s, which was cut short after %0d flits", output_port,
                        bundle.name(), bundle.flits_sent));
      end

      // Route and header rewrite
      match = -1;
      forward_here = 0;
      foreach (bundle.routes[index]) begin
        if (bundle.routes[index].kind == ROUTE_FORWARD && bundle.routes[index].output_port == output_port) begin
          forward_here++;
          if (bundle.routes[index].header == flits[0]) begin
            match = index;
          end
        end
      end
      bundle.state = BUNDLE_DELIVERED;
      bundle.output_seen = output_port;
      bundle.tx_cycle = cycle;
      bundle.tx_time = now;
      if (match < 0) begin
        if (forward_here == 0) begin
          error($sformatf("output %0d sent %s, whose route entry %s", output_port, bundle.name(),
                          describe_routes(bundle)));
        end else begin
          error($sformatf("output %0d sent %s with header %h, expected %h", output_port, bundle.name(),
                          flits[0], expected_headers(bundle, output_port)));
        end
        return;
      end
      route = bundle.routes[match];
      for (int index = 1; index < BUNDLE_FLITS; index++) begin
        if (flits[index] != bundle.flits[index]) begin
          error($sformatf("output %0d sent %s with payload %0d = %h, expected %h", output_port, bundle.name(),
                          index, flits[index], bundle.flits[index]));
        end
      end

      // Order within input, output and class
      while (lanes[output_port][route.class_index][bundle.input_port].size() > 0) begin
        ahead = lanes[output_port][route.class_index][bundle.input_port].pop_front();
        if (ahead == bundle) begin
          break;
        end
        if (ahead.state != BUNDLE_PENDING || ahead.routes.size() > 1) begin
          continue;
        end
        ahead.state = BUNDLE_DROPPED;
        if (!ahead.droppable()) begin
          error($sformatf("output %0d sent %s, but %s of the same input and class, sent earlier, is missing",
                          output_port, bundle.name(), ahead.name()));
        end
      end

      // Epoch
      if (bundle.epoch >= 0 && !barrier_exempt && barriers_at(output_port) != bundle.epoch) begin
        error($sformatf("output %0d sent %s after %0d barriers of this period, expected after %0d",
                        output_port, bundle.name(), barriers_at(output_port), bundle.epoch));
      end

      tally.delivered_at[output_port]++;
      tally.delivered_from[bundle.input_port]++;
    endfunction

    // A bundle that a port reset cut at its output is lost with that reset. The
    // flits that did leave must still be the right ones.
    function void bundle_cut_at_output(int output_port, flit_t flits [BUNDLE_FLITS], int count);
      longint key;
      bundle_record bundle;
      bit header_matched;
      key = bundle_key(header_input(flits[0]), header_sequence(flits[0]));
      if (!bundles.exists(key)) begin
        error($sformatf("output %0d sent %0d flits of a bundle that no input sent, header %h", output_port, count,
                        flits[0]));
        return;
      end
      bundle = bundles[key];
      if (bundle.state != BUNDLE_PENDING) begin
        error($sformatf("output %0d sent %0d flits of %s, which was already %s", output_port, count, bundle.name(),
                        bundle.state == BUNDLE_DELIVERED ? "delivered" : "passed over"));
        return;
      end
      if (!bundle.may_reset_loss) begin
        error($sformatf("output %0d cut %s after %0d flits, but no reset could have lost it", output_port,
                        bundle.name(), count));
      end
      if (bundle.is_cut()) begin
        error($sformatf("output %0d sent %0d flits of %s, which was cut short after %0d flits", output_port, count,
                        bundle.name(), bundle.flits_sent));
      end
      header_matched = 0;
      foreach (bundle.routes[index]) begin
        if (bundle.routes[index].kind == ROUTE_FORWARD && bundle.routes[index].output_port == output_port
            && bundle.routes[index].header == flits[0]) begin
          header_matched = 1;
        end
      end
      if (!header_matched) begin
        error($sformatf("output %0d sent %0d flits of %s with header %h, expected %s", output_port, count,
                        bundle.name(), flits[0], expected_headers(bundle, output_port)));
      end
      for (int index = 1; index < count; index++) begin
        if (flits[index] != bundle.flits[index]) begin
          error($sformatf("output %0d sent %s with payload %0d = %h, expected %h", output_port, bundle.name(),
                          index, flits[index], bundle.flits[index]));
        end
      end
      bundle.state = BUNDLE_DROPPED;
      bundle.output_seen = output_port;
    endfunction

    function void barrier_delivered(int output_port);
      output_barriers[output_port]++;
      if (!barrier_exempt && barriers_at(output_port) > releases_due()) begin
        error($sformatf("output %0d sent barrier %0d of this period, but the inputs in mask %h have sent only %0d",
                        output_port, barriers_at(output_port), mask, releases_due()));
      end
    endfunction

    function string describe_routes(bundle_record bundle);
      string text;
      text = "";
      foreach (bundle.routes[index]) begin
        case (bundle.routes[index].kind)
          ROUTE_FORWARD: text = {text, $sformatf("leads to output %0d ", bundle.routes[index].output_port)};
          ROUTE_PARITY_ERROR: text = {text, "fails parity "};
          default: text = {text, "is invalid "};
        endcase
      end
      return text;
    endfunction

    function string expected_headers(bundle_record bundle, int output_port);
      string text;
      text = "";
      foreach (bundle.routes[index]) begin
        if (bundle.routes[index].kind == ROUTE_FORWARD && bundle.routes[index].output_port == output_port) begin
          text = {text, $sformatf("%h ", bundle.routes[index].header)};
        end
      end
      return text;
    endfunction

    // Bundles that must still arrive
    function int required_pending();
      int count;
      count = 0;
      foreach (unsettled[index]) begin
        if (unsettled[index].state == BUNDLE_PENDING && !unsettled[index].droppable()) begin
          count++;
        end
      end
      return count;
    endfunction

    function int pending();
      int count;
      count = 0;
      foreach (unsettled[index]) begin
        if (unsettled[index].state == BUNDLE_PENDING) begin
          count++;
        end
      end
      return count;
    endfunction

    // Close a stretch of traffic once the switch is idle. Every bundle not
    // delivered by now is dropped, which must be allowed, and is tallied by the
    // counter that must have counted it.
    function void settle();
      bundle_record bundle;
      foreach (unsettled[index]) begin
        bundle = unsettled[index];
        if (bundle.state == BUNDLE_PENDING) begin
          bundle.state = BUNDLE_DROPPED;
          if (!bundle.droppable()) begin
            error($sformatf("%s to output %s never left", bundle.name(), describe_routes(bundle)));
          end
        end
        if (bundle.state != BUNDLE_DROPPED) begin
          continue;
        end
        if (bundle.is_cut()) begin
          tally.aborts[bundle.input_port]++;
          if (bundle.may_overrun) begin
            tally.cut_overrunnable[bundle.input_port]++;
          end
          foreach (bundle.routes[route]) begin
            if (bundle.routes[route].kind == ROUTE_FORWARD) begin
              tally.cut_switchable[bundle.routes[route].output_port]++;
            end
          end
        end else if (bundle.can_fail_lookup() && !bundle.can_forward() && bundle.routes.size() == 1) begin
          if (bundle.routes[0].kind == ROUTE_PARITY_ERROR) begin
            tally.parity_errors[copy_of(bundle.input_port)]++;
          end else begin
            tally.invalid_entries[copy_of(bundle.input_port)]++;
          end
        end else if (bundle.can_fail_lookup()) begin
          tally.lookup_either[copy_of(bundle.input_port)]++;
        end else begin
          tally.other_drops[bundle.input_port]++;
        end
      end
      unsettled.delete();
      for (int output_port = 0; output_port < PORTS; output_port++) begin
        for (int class_index = 0; class_index < CLASSES; class_index++) begin
          for (int input_port = 0; input_port < PORTS; input_port++) begin
            lanes[output_port][class_index][input_port].delete();
          end
        end
      end
    endfunction

    // Every output must have sent every barrier that the inputs in the mask brought
    function void check_barrier_totals();
      for (int port = 0; port < PORTS; port++) begin
        if (barriers_at(port) != releases_due()) begin
          error($sformatf("output %0d sent %0d barriers in this period, expected %0d", port,
                          barriers_at(port), releases_due()));
        end
      end
    endfunction
  endclass

endpackage
