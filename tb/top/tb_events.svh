// Events, windows and the line store

  // ------------------------------------------------------------------
  // fired events and their receive windows

  typedef enum int {DECIDED, FIRED, ACCEPTED, FILLED, LOST} event_state_t;

  typedef struct {
    int           index;
    int           frame;
    bit           buffer;
    bit           last;
    real          decide_time;
    real          fire_time;
    longint       fire_sample;
    int           slot;
    int           delay;
    longint       first_sample;
    longint       last_sample;
    event_state_t state;
    logic [3:0]   flags;
    logic [31:0]  enable;
    int           writes;
    int           mismatches;
    bit           armed;
    bit           held_back;
    bit           next;
  } fired_event_t;

  fired_event_t fired [$];
  int           window_event = -1;
  int           window_previous_state;
  bit           offset_known;
  longint       offset_reference;
  int           events_held_back;
  real          last_fire_time = -1.0;
  int           windows_abandoned;
  int           starts_ignored;

  // expected conditioned words per event index, channel 31 leftmost
  logic [1151:0] cond_words [16][$];
  int            config_events;

  // The same for the geometry a case changes to. Events decided after the
  // change take these vectors.
  logic [1151:0] cond_next [16][$];
  int            next_events;
  bit            use_next;

  // the fire of a held-back event comes later than the sequence needs
  longint        natural_interval;

  // setup lost to drift since the slot was measured
  real           drift_allowance;

  // ------------------------------------------------------------------
  // where each ADC sample leaves the front ends

  function automatic real fe_phase(int f, real at);
    case (f)
      0: return fe0.phase_ps + fe0.drift_at(at);
      1: return fe1.phase_ps + fe1.drift_at(at);
      2: return fe2.phase_ps + fe2.drift_at(at);
      default: return fe3.phase_ps + fe3.drift_at(at);
    endcase
  endfunction

  // end of the last bit of word j on the pairs of front end f
  function automatic real word_end(int f, longint j, real at);
    return REF_START + real'(j + FE_LATENCY + 1) * REF_PERIOD + fe_phase(f, at);
  endfunction

  // Sample held in the cycle that starts at edge_time. The front end with the
  // latest words among those in the common set sets the slot, so its word
  // changed between 2 and 1 conditioning cycles before that edge.
  logic [3:0] set_mask;

  function automatic longint sample_for_edge(real edge_time);
    real latest;
    bit  found;
    latest = 0.0;
    found = 0;
    for (int f = 0; f < 4; f++)
      if (set_mask[f] && (!found || fe_phase(f, edge_time) > latest)) begin
        latest = fe_phase(f, edge_time);
        found = 1;
      end
    return longint'($floor((edge_time - 1.5 * COND_PERIOD - CAPTURE_LATENCY - REF_START - latest)
                           / REF_PERIOD + 0.5)) - FE_LATENCY - 1;
  endfunction

  function automatic string held_text(bit held);
    string text;
    text = held ? ", held back" : "";
    return text;
  endfunction

  task automatic load_front_ends(string path, longint first);
    fe0.load_hex(path, first);
    fe1.load_hex(path, first);
    fe2.load_hex(path, first);
    fe3.load_hex(path, first);
  endtask

  // ------------------------------------------------------------------
  // placement of an event's window samples where the capture will take them

  task automatic place_event(fired_event_t record);
    real first_edge;
    int events_held;
    string source;
    record.next = use_next;
    events_held = record.next ? next_events : config_events;
    source = record.next ? next_dir : vector_dir;
    record.fire_sample = longint'($floor((record.fire_time - REF_START) / REF_PERIOD + 0.5));
    record.held_back = last_fire_time >= 0.0
        && record.fire_time - last_fire_time > real'(natural_interval + 16) * TX_PERIOD;
    if (record.held_back)
      events_held_back++;
    last_fire_time = record.fire_time;

    first_edge = record.fire_time + real'(12 + 4 * record.delay + record.slot) * COND_PERIOD;
    record.first_sample = sample_for_edge(first_edge);
    record.last_sample = sample_for_edge(first_edge + 4.0 * 3071.0 * COND_PERIOD);
    if (record.index < events_held)
      load_front_ends($sformatf("%s/adc_e%0d.hex", source, record.index), record.first_sample);
    else
      fail("tb", "event index", $sformatf("event %0d fired, the vectors hold %0d", record.index, events_held));
    fired.push_back(record);
    note("event", 1, $sformatf("event %0d of frame %0d decided, buffer %0d, fire at sample %0d, first window sample %0d, slot %0d%s",
                               record.index, record.frame, record.buffer, record.fire_sample, record.first_sample,
                               record.slot, held_text(record.held_back)));
  endtask

`ifndef TB_NETLIST

  // ------------------------------------------------------------------
  // decision, 16 transmit cycles before the fire

  always @(posedge dut.tx_clk)
    if (dut.event_sequencer.decide_fire === 1'b1)
      event_decided($realtime);

  task automatic event_decided(real edge_time);
    fired_event_t record;
    #1;
    record.index = int'(dut.event_index);
    record.frame = int'(dut.event_frame);
    record.buffer = dut.event_buffer;
    record.last = dut.event_last;
    record.decide_time = edge_time;
    record.fire_time = edge_time + 16.0 * TX_PERIOD;
    record.slot = int'($signed(dut.receive_frontend.slot_delay));
    record.delay = int'(dut.receive_frontend.window_delay);
    record.state = DECIDED;
    set_mask = budget_mask & ~dut.receive_frontend.fe_flagged;
    if (set_mask == 4'h0)
      set_mask = budget_mask;
    clear_pulses();
    place_event(record);
  endtask

  // ------------------------------------------------------------------
  // the fire itself, on an edge of the 10 MHz pattern clock

  real pattern_edge_time;

  always @(posedge dut.clocks.pattern_clk)
    pattern_edge_time = $realtime;

  always @(dut.event_start_toggle)
    if ($realtime > 0)
      event_fired($realtime);

  function automatic int find_event(event_state_t state);
    foreach (fired[i])
      if (fired[i].state == state)
        return i;
    return -1;
  endfunction

  task automatic event_fired(real now);
    int i;
    i = find_event(DECIDED);
    if (i < 0) begin
      fail("tb", "event start", "event_start_toggle changed without a decision");
      return;
    end
    if (now - fired[i].fire_time > 2.0 || fired[i].fire_time - now > 2.0)
      fail("tb", "event start", $sformatf("fire at %0.3f ns, %0.3f ns expected", now / 1000.0, fired[i].fire_time / 1000.0));
    fired[i].state = FIRED;
    fired[i].armed = (pulser_enable === 1'b1);
    if (fired[i].armed)
      note("event", 1, $sformatf("event %0d of frame %0d fired", fired[i].index, fired[i].frame));
    else
      note("event", 1, $sformatf("event %0d of frame %0d fired with the pulsers off", fired[i].index, fired[i].frame));
    check_multiplexer(i);
    if (fired[i].armed)
      fork
        check_pulses(i);
      join_none
  endtask

  // ------------------------------------------------------------------
  // window control and line store writes, conditioning clock

  always @(posedge dut.cond_clk) begin
    int state_now;
    state_now = int'(dut.receive_frontend.window_state);

    if (dut.receive_frontend.start_pending === 1'b1 && dut.receive_frontend.accept !== 1'b1)
      start_ignored();
    if (dut.receive_frontend.accept === 1'b1)
      window_accepted($realtime);
    if (dut.receive_frontend.take === 1'b1 && state_now == 1)
      window_first_take($realtime);

    for (int s = 0; s < 8; s++)
      if (dut.receive_frontend.write_valid[s] === 1'b1)
        line_store_write(4 * s + int'(dut.receive_frontend.write_channel[s]),
                         int'(dut.receive_frontend.write_index[s]), dut.receive_frontend.write_data[s]);

    if (window_event >= 0 && window_previous_state == 3 && state_now == 0 && dut.cond_rst !== 1'b1)
      window_done();
    if (window_event >= 0 && dut.cond_rst === 1'b1)
      window_abandoned();
    window_previous_state = state_now;
  end

  function automatic void start_ignored();
    int i;
    i = find_event(FIRED);
    starts_ignored++;
    if (i < 0)
      return;
    fired[i].state = LOST;
    if (disruptive)
      note("event", 1, $sformatf("event %0d of frame %0d not accepted by the front end", fired[i].index, fired[i].frame));
    else
      check("event offset", 0, $sformatf("event %0d of frame %0d not accepted by the front end", fired[i].index, fired[i].frame));
  endfunction

  function automatic void window_accepted(real now);
    int i;
    real pattern_offset;
    i = find_event(FIRED);
    if (i < 0) begin
      fail("tb", "window", "window accepted without a fired event");
      return;
    end

    // events fired earlier and never accepted are lost
    for (int j = 0; j < i; j++)
      if (fired[j].state == FIRED)
        fired[j].state = LOST;

    fired[i].state = ACCEPTED;
    fired[i].flags = dut.receive_frontend.fe_flagged;
    fired[i].enable = dut.receive_frontend.channel_enable;
    fired[i].writes = 0;
    fired[i].mismatches = 0;
    window_event = i;

    // the fire is on a 100 ns pattern edge and the start is accepted in cycle F + 3
    pattern_offset = fired[i].fire_time - pattern_edge_time
                     - 3.0 * REF_PERIOD * $floor((fired[i].fire_time - pattern_edge_time) / (3.0 * REF_PERIOD) + 0.5);
    check("event start", pattern_offset < 2.0 && pattern_offset > -2.0
          && now - fired[i].fire_time - 4.0 * COND_PERIOD < 2.0 && fired[i].fire_time + 4.0 * COND_PERIOD - now < 2.0,
          $sformatf("event %0d frame %0d fired %0.3f ns from a pattern edge, accepted %0.3f ns after the fire",
                    fired[i].index, fired[i].frame, pattern_offset / 1000.0, (now - fired[i].fire_time) / 1000.0));
    if (int'($signed(dut.receive_frontend.slot_delay)) != fired[i].slot)
      fail("tb", "slot", $sformatf("slot delay %0d at acceptance, %0d at the decision",
                                   $signed(dut.receive_frontend.slot_delay), fired[i].slot));
    note("window", 2, $sformatf("event %0d accepted into buffer %0d, flags %b", fired[i].index,
                                dut.receive_frontend.tx_capture_buffer, fired[i].flags));
  endfunction

  // Window sample 0 is taken in cycle T(0) = F + 12 + 4 D + u, and its ADC
  // sample must keep the same distance from the fire in every event.
  function automatic void window_first_take(real now);
    int i, cycles;
    longint offset;
    bit ok;
    string text;
    i = window_event;
    if (i < 0)
      return;
    cycles = int'($floor((now - COND_PERIOD - fired[i].fire_time) / COND_PERIOD + 0.5));
    offset = fired[i].first_sample - fired[i].fire_sample - longint'(fired[i].delay);
    if (!offset_known) begin
      offset_known = 1;
      offset_reference = offset;
      note("event", 1, $sformatf("fire-to-first-sample offset %0d samples after WINDOW_DELAY", offset));
    end
    ok = cycles == 12 + 4 * fired[i].delay + fired[i].slot
         && offset == offset_reference
         && fired[i].last_sample == fired[i].first_sample + 3071;
    text = $sformatf("event %0d frame %0d: T(0) - F = %0d cycles (%0d expected), offset %0d samples (%0d), window spans %0d samples%s",
                     fired[i].index, fired[i].frame, cycles, 12 + 4 * fired[i].delay + fired[i].slot,
                     offset, offset_reference, fired[i].last_sample - fired[i].first_sample + 1,
                     held_text(fired[i].held_back));
    check("event offset", ok, text);
    check_slot_margin(i, now - COND_PERIOD);
  endfunction

  function automatic void line_store_write(int channel, int index, logic [35:0] data);
    int i, k;
    logic [35:0] expected;
    i = window_event;
    if (i < 0) begin
      fail("tb", "line store", $sformatf("write of channel %0d sample %0d outside a window", channel, index));
      return;
    end
    k = fired[i].index;
    if (fired[i].flags[channel / 8] || !fired[i].enable[channel] || k >= (fired[i].next ? next_events : config_events))
      expected = '0;
    else if (fired[i].next)
      expected = cond_next[k][index][36 * channel +: 36];
    else
      expected = cond_words[k][index][36 * channel +: 36];
    fired[i].writes++;
    if (data !== expected) begin
      fired[i].mismatches++;
      if (fired[i].mismatches <= 8)
        $display("[%s] line store: event %0d channel %0d sample %0d is %h, %h expected", time_text(), k, channel,
                 index, data, expected);
    end
  endfunction

  function automatic void window_done();
    int i;
    bit ok;
    i = window_event;
    window_event = -1;
    fired[i].state = FILLED;
    ok = fired[i].writes == 32 * 1024 && fired[i].mismatches == 0
         && dut.receive_frontend.fe_flagged == fired[i].flags
         && dut.receive_frontend.strobe_misses == 0;
    check("line store", ok, $sformatf("event %0d frame %0d: %0d writes, %0d mismatches, flags %b, %0d samples off the strobe",
                                      fired[i].index, fired[i].frame, fired[i].writes, fired[i].mismatches,
                                      fired[i].flags, dut.receive_frontend.strobe_misses),
          fired[i].writes);
  endfunction

  function automatic void window_abandoned();
    int i;
    i = window_event;
    window_event = -1;
    fired[i].state = LOST;
    windows_abandoned++;
    if (disruptive)
      note("window", 1, $sformatf("window of event %0d frame %0d abandoned by a conditioning reset after %0d writes",
                                  fired[i].index, fired[i].frame, fired[i].writes));
    else
      check("line store", 0, $sformatf("window of event %0d frame %0d abandoned by a reset", fired[i].index, fired[i].frame));
  endfunction

  // ------------------------------------------------------------------
  // slot margin: the words of every front end are taken at least one
  // conditioning cycle after the marker of the word changed

  real marker_change [4][$];

  always @(dut.receive_frontend.capture.g_front_end[0].unit.marker) marker_changed(0);
  always @(dut.receive_frontend.capture.g_front_end[1].unit.marker) marker_changed(1);
  always @(dut.receive_frontend.capture.g_front_end[2].unit.marker) marker_changed(2);
  always @(dut.receive_frontend.capture.g_front_end[3].unit.marker) marker_changed(3);

  function automatic void marker_changed(int f);
    marker_change[f].push_back($realtime);
    if (marker_change[f].size() > 16)
      void'(marker_change[f].pop_front());
  endfunction

  // Check the first window sample of each front end in use, at its own load
  // edge. A drifting front end may lose up to the 0.5 ns that the capture
  // budget allows for drift between two checks (drift_allowance).
  function automatic void check_slot_margin(int i, real cycle_start);
    int own, common;
    real load, change, setup, least_setup, latency, least_latency, most_latency;
    bit ok;
    common = fired[i].slot;
    least_setup = 1.0e9;
    least_latency = 1.0e9;
    most_latency = -1.0e9;
    ok = 1;
    for (int f = 0; f < 4; f++) begin
      if (!budget_mask[f] || fired[i].flags[f])
        continue;
      own = int'($signed(dut.receive_frontend.capture.control.own_delay[f]));
      load = cycle_start - real'(common - own) * COND_PERIOD;
      change = -1.0;
      foreach (marker_change[f][m])
        if (marker_change[f][m] <= load + 1.0)
          change = marker_change[f][m];
      setup = load - change;
      latency = change - word_end(f, fired[i].first_sample, change);
      if (setup < least_setup) least_setup = setup;
      if (latency < least_latency) least_latency = latency;
      if (latency > most_latency) most_latency = latency;
      ok &= change >= 0.0 && setup > COND_PERIOD - drift_allowance - 2.0 && own <= common && common - own < 4
            && latency > 0.0 && latency < 25000.0;
    end
    check("slot margin", ok, $sformatf("event %0d frame %0d: words taken %0.3f ns or more after their marker, marker %0.3f to %0.3f ns after the last bit",
                                       fired[i].index, fired[i].frame, least_setup / 1000.0,
                                       least_latency / 1000.0, most_latency / 1000.0));
  endfunction

  // ------------------------------------------------------------------
  // first register access after a domain reset, in cycles of that domain

  int reset_access_cycles [4] = '{-1, -1, -1, -1};

  for (genvar d = 0; d < 4; d++) begin : reset_watch
    bit counting;
    int cycles;
    always @(posedge dut.domain_clk[d]) begin
      if (dut.domain_rst[d] === 1'b1) begin
        counting = 1;
        cycles = 0;
        reset_access_cycles[d] = -1;
      end else if (counting) begin
        cycles++;
        if (dut.rb_valid[d] === 1'b1) begin
          reset_access_cycles[d] = cycles;
          counting = 0;
        end
      end
    end
  end

`else

  // ------------------------------------------------------------------
  // On the netlist only the pins are seen. The channel with the smallest
  // delay rises on the fire edge, so the first pulse of an event gives the
  // fire, and WINDOW_DELAY leaves time to place the window after it.

  int  netlist_slot;
  int  netlist_events;
  real netlist_last_pulse = -1.0e15;

  always @(pulser_ctrl)
    if (pulser_ctrl != '0 && $realtime - netlist_last_pulse > 5.0e6)
      event_from_pulse();
    else if (pulser_ctrl != '0)
      netlist_last_pulse = $realtime;

  task automatic event_from_pulse();
    fired_event_t record;
    int first_steps, steps;
    netlist_last_pulse = $realtime;
    record.index = netlist_events % frame_events;
    record.frame = netlist_events / frame_events;
    record.last = record.index == frame_events - 1;
    first_steps = 4096;
    for (int ch = 0; ch < 32; ch++) begin
      steps = int'(register_of(16'(16'h2200 + 32 * record.index + ch), 32'h0) & 32'hfff);
      if (steps < first_steps)
        first_steps = steps;
    end
    record.fire_time = $realtime - real'(first_steps) * TX_PERIOD;
    record.decide_time = record.fire_time - 16.0 * TX_PERIOD;
    record.slot = netlist_slot;
    record.delay = int'(register_of(WINDOW_DELAY_ADDRESS, 32'd0));
    record.state = FIRED;
    set_mask = budget_mask;
    netlist_events++;
    place_event(record);
  endtask

`endif
