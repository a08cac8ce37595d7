Testbench of the functional ECO: the cases where requests meet on one
register, handshake, group or port (I1 to I6 and the cases added with them),
written from doc/interface.rst, and the shared setup of the reset tasks
random_core_alone and random_ring_alone (group_write_cut). The runs and
their first results are in runs/interface_cases.rst.

diff --git a/tb/reflection_profiler_tb.sv b/tb/reflection_profiler_tb.sv
index 61f1e7e..c8465a5 100644
--- a/tb/reflection_profiler_tb.sv
+++ b/tb/reflection_profiler_tb.sv
@@ -22,10 +22,12 @@ module reflection_profiler_tb;
   localparam int READY_DELAY = 2;
   localparam int READY_RANDOM = 3;
   localparam int READY_ONCE = 4;
+  localparam int READY_AT = 5;
 
   localparam int REMOVAL_PROMPT = 0;
   localparam int REMOVAL_HELD = 1;
   localparam int REMOVAL_RANDOM = 2;
+  localparam int REMOVAL_AT = 3;
 
   // ports
   logic        core_clk = 1'b0;
@@ -771,6 +773,57 @@ module reflection_profiler_tb;
       first_removal_cycle = core_cycles - core_edge_at_rise;
   endfunction
 
+  // groups as placed in each core cycle, for updates that meet aimed writes
+  bit     aim_on = 1'b0;
+  int     aim_lag [GROUPS];
+  longint aim_from [GROUPS];
+  longint aim_until [GROUPS];
+  int     removal_first = -1;
+  string  aim_what = "";
+
+  function automatic void aim_clear();
+    for (int g = 0; g < GROUPS; g++) begin
+      aim_lag[g] = 0;
+      aim_from[g] = -1;
+      aim_until[g] = -1;
+    end
+    removal_first = -1;
+  endfunction
+
+  function automatic bit aim_placed(int group, longint cycle);
+    return aim_from[group] >= 0 && cycle >= aim_from[group] && (aim_until[group] < 0 || cycle < aim_until[group]);
+  endfunction
+
+  function automatic void aimed_accept(logic [63:0] payload);
+    if (!aim_on)
+      return;
+    aim_lag[payload_group(payload)] = payload_lag(payload);
+    aim_from[payload_group(payload)] = core_cycles + 1;
+    if (aim_until[payload_group(payload)] <= core_cycles + 1)
+      aim_until[payload_group(payload)] = -1;
+  endfunction
+
+  // "a removal always precedes the next group update", and the offered taps
+  // overlap no group that is placed in the cycle in which tap_valid rises
+  function automatic void check_aimed_offer(logic [63:0] payload);
+    int lag;
+    if (!aim_on)
+      return;
+    lag = payload_lag(payload);
+    if (removal_first >= 0 && payload_group(payload) == removal_first)
+      fail($sformatf("%s: update %h for group %0d offered in core cycle %0d before the removal that its GROUP write queued",
+                     aim_what, payload, removal_first, core_cycles));
+    for (int g = 0; g < GROUPS; g++)
+      if (aim_placed(g, core_cycles) && lag - aim_lag[g] >= -1 && lag - aim_lag[g] <= 1)
+        fail($sformatf("%s: update %h offered in core cycle %0d overlaps group %0d, placed at lag %0d from cycle %0d",
+                       aim_what, payload, core_cycles, g, aim_lag[g], aim_from[g]));
+  endfunction
+
+  function automatic void check_aimed_removal(logic [63:0] payload);
+    if (aim_on && payload_group(payload) == removal_first)
+      removal_first = -1;
+  endfunction
+
   // tap-update port, with the equalizer taking removals by their own policy
   int          ready_mode = READY_NEVER;
   int          ready_delay = 0;
@@ -782,6 +835,19 @@ module reflection_profiler_tb;
   logic [63:0] removals [$];
   logic [63:0] tap_events [$];
 
+  // READY_AT and REMOVAL_AT take the offer in a chosen core cycle, then
+  // switch to the given mode
+  longint      ready_cycle = 0;
+  int          ready_then = READY_NEVER;
+  longint      removal_cycle = 0;
+  int          removal_then = REMOVAL_PROMPT;
+
+  // core cycle of each new update, removal and acceptance
+  longint      offer_cycles [$];
+  longint      removal_cycles [$];
+  logic [63:0] removal_payloads [$];
+  longint      accept_cycles [$];
+
   always @(negedge core_clk) begin
     bit ready_next;
     bit accepted;
@@ -811,6 +877,7 @@ module reflection_profiler_tb;
       case (removal_ready)
         REMOVAL_PROMPT: ready_next = 1'b1;
         REMOVAL_RANDOM: ready_next = random32() % 3 == 0;
+        REMOVAL_AT: ready_next = core_cycles >= removal_cycle;
         default: ready_next = 1'b0;
       endcase
     end else begin
@@ -819,6 +886,7 @@ module reflection_profiler_tb;
         READY_DELAY: ready_next = valid && offer_age >= ready_delay;
         READY_RANDOM: ready_next = random32() % 3 == 0;
         READY_ONCE: ready_next = valid;
+        READY_AT: ready_next = valid && core_cycles >= ready_cycle;
         default: ready_next = 1'b0;
       endcase
     end
@@ -826,15 +894,22 @@ module reflection_profiler_tb;
     accepted = valid && ready_next;
     if (new_offer) begin
       if (removal) begin
+        removal_cycles.push_back(core_cycles);
+        removal_payloads.push_back(tap_data);
         check_removal(tap_data);
+        check_aimed_removal(tap_data);
       end else begin
         offers.push_back(tap_data);
+        offer_cycles.push_back(core_cycles);
         check_offer(tap_data);
+        check_aimed_offer(tap_data);
       end
     end
     if (accepted) begin
       tap_events.push_back(tap_data);
       if (removal) begin
+        if (removal_ready == REMOVAL_AT)
+          removal_ready = removal_then;
         removals.push_back(tap_data);
         removal_expected[group] = 1'b0;
         removal_due[group] = 1'b0;
@@ -846,10 +921,14 @@ module reflection_profiler_tb;
         equalizer_groups[group] = 1'b1;
         equalizer_lags[group] = payload_lag(tap_data);
         accepts.push_back(tap_data);
+        accept_cycles.push_back(core_cycles);
         placed_groups[group] = 1'b1;
         placed_lags[group] = payload_lag(tap_data);
+        aimed_accept(tap_data);
         if (ready_mode == READY_ONCE)
           ready_mode = READY_NEVER;
+        if (ready_mode == READY_AT)
+          ready_mode = ready_then;
       end
     end
     tap_pending = valid && !accepted;
@@ -1544,6 +1623,533 @@ module reflection_profiler_tb;
     run_adapt(FIRST_ADAPT_CASE, 1'b1);
     for (int c = FIRST_ADAPT_CASE + 1; c < CASES; c++)
       run_adapt(c, 1'b0);
+    test_picker_cases();
+  endtask
+
+  string  picker_only = "";
+
+  // Echoes of the picker cases. A dwell of 16 sweeps puts both echoes 7
+  // standard deviations above the other lags, and either can be picked
+  // first, so the other is the peak of the next pick.
+  localparam int ECHO_A = 300;
+  localparam int ECHO_B = 30;
+  localparam int PICKER_DWELL = 4;
+  int     coming_peak = ECHO_B;
+  int     peak_met = 0;
+
+  // Writes aimed at a core cycle. A register write acts a fixed number of
+  // core cycles after the first core edge that follows a fixed ring edge of
+  // its packet. Eight ring cycles are exactly 85 core cycles, so both
+  // constants are found from removals with headers at all eight ring phases.
+  longint core_at_ring_edge [256];
+  int     hand_over_edges = -1;
+  longint removal_latency = 0;
+  longint write_latency = 0;
+  longint pick_delay = 0;
+
+  always @(posedge ring_clk)
+    core_at_ring_edge[int'((ring_edges + 1) % 256)] = core_cycles;
+
+  function automatic longint core_at_edge(longint header);
+    longint steps;
+    steps = header > ring_edges ? (header - ring_edges + 7) / 8 : 0;
+    return core_at_ring_edge[int'((header - 8 * steps) % 256)] + 85 * steps;
+  endfunction
+
+  // the core cycle in which a write whose header is sampled at the edge acts
+  function automatic longint write_cycle(longint header);
+    return core_at_edge(header + hand_over_edges) + write_latency;
+  endfunction
+
+  function automatic longint modulo(longint value, longint period);
+    return ((value % period) + period) % period;
+  endfunction
+
+  // a packet whose header ring_in carries at the given ring edge
+  task automatic send_at_edge(packet_t packet, longint header, output int index);
+    wait (tx_nibbles.size() == 0 && ring_edges >= ring_quiet_until);
+    if (ring_edges >= header - 1)
+      fail($sformatf("ring edge %0d for a header has passed", header));
+    wait (ring_edges == header - 1);
+    #0.001;
+    ring_send(packet, index);
+  endtask
+
+  // removals of group 3 with idle sweeps give the hand-over latency
+  task automatic calibrate_hand_over();
+    longint headers [8];
+    longint rise [8];
+    longint after [8][32];
+    longint header;
+    longint first;
+    int     index;
+    int     count;
+    bit     found;
+    packet_t sent;
+    packet_t reply;
+    bit      ok;
+    write_control(PICKER_DWELL, 0, 1'b0, 1'b0);
+    wait_core(100);
+    for (int phase = 0; phase < 8; phase++) begin
+      place_group(3, 480);
+      header = ring_edges + 4;
+      while (header % 8 != phase)
+        header++;
+      sent = make_packet(WRITE, group_address(3), 32'h0);
+      removal_expected[3] = 1'b1;
+      count = removal_cycles.size();
+      send_at_edge(sent, header, index);
+      ring_wait(index, reply, ok);
+      if (!ok || reply.status != ACCEPTED)
+        fail($sformatf("GROUP[3] clear for the hand-over came back as %h", reply));
+      wait_core(40);
+      if (removal_cycles.size() != count + 1)
+        fail("GROUP[3] clear with the sweeps stopped gave no removal");
+      headers[phase] = header;
+      rise[phase] = removal_cycles[count];
+      for (int later = 0; later < 32; later++)
+        after[phase][later] = core_at_edge(header + later);
+    end
+    found = 1'b0;
+    for (int later = 8; later < 32 && !found; later++) begin
+      found = 1'b1;
+      for (int phase = 1; phase < 8; phase++)
+        if (rise[phase] - after[phase][later] != rise[0] - after[0][later])
+          found = 1'b0;
+      if (found) begin
+        hand_over_edges = later;
+        removal_latency = rise[0] - after[0][later];
+      end
+    end
+    if (!found)
+      fail("removals after GROUP writes at the eight ring phases follow no fixed hand-over latency");
+    note($sformatf("hand-over: removal %0d core cycles after the first core edge behind ring edge %0d of the packet",
+                   removal_latency, hand_over_edges));
+    write_control(PICKER_DWELL, 0);
+  endtask
+
+  // a soft reset, then the first pick stays offered for group 0
+  task automatic picker_setup(output longint first_rise);
+    int count;
+    aim_on = 1'b0;
+    ready_mode = READY_NEVER;
+    removal_ready = REMOVAL_PROMPT;
+    soft_reset();
+    aim_clear();
+    count = offers.size();
+    wait_offers(count + 1, 4000, "first pick after a soft reset");
+    first_rise = offer_cycles[count];
+    if (payload_group(offers[count]) != 0
+        || !(payload_lag(offers[count]) inside {ECHO_A - 1, ECHO_A, ECHO_B - 1, ECHO_B}))
+      fail($sformatf("first pick %h, expected group 0 at lag %0d or %0d", offers[count], ECHO_A, ECHO_B));
+    coming_peak = payload_lag(offers[count]) >= ECHO_A - 1 ? ECHO_B : ECHO_A;
+    aim_on = 1'b1;
+  endtask
+
+  // The dwell that grows behind the pending update has its full length once
+  // the update has waited this long, so the first sweep after it is taken is
+  // the last of the dwell.
+  function automatic longint dwell_complete(longint first_rise);
+    return first_rise + 32 * ((1 << PICKER_DWELL) + 2);
+  endfunction
+
+  // The pending update is taken in the cycle that makes the next pick's
+  // update rise offset cycles before the write acts. Sweeps run back to back
+  // in continuous traffic, so picks rise on a 32-cycle grid.
+  task automatic aim_at_pick(packet_t packet, int offset, longint first_rise, int then_mode, output longint write_at,
+                             output longint rise_at, output int index);
+    longint header;
+    header = ring_edges + 4;
+    while (modulo(write_cycle(header) - offset - first_rise, 32) != 0
+           || write_cycle(header) - offset - pick_delay < dwell_complete(first_rise))
+      header++;
+    write_at = write_cycle(header);
+    rise_at = write_at - offset;
+    ready_cycle = rise_at - pick_delay;
+    ready_then = then_mode;
+    ready_mode = READY_AT;
+
+    send_at_edge(packet, header, index);
+  endtask
+
+  task automatic expect_accepted(int index, string what);
+    packet_t reply;
+    bit      ok;
+    ring_wait(index, reply, ok);
+    if (!ok || reply.status != ACCEPTED)
+      fail($sformatf("%s came back as %h", what, reply));
+  endtask
+
+  // "the equalizer never drops taps the profiler reports placed"
+  task automatic check_equalizer_agrees(int group, string what);
+    logic [31:0] value;
+    read_value(group_address(group), value);
+    if (value[16] !== equalizer_groups[group] || (value[16] && int'(value[9:0]) != equalizer_lags[group]))
+      fail($sformatf("%s: GROUP[%0d] reads %h, the equalizer holds it %0s at lag %0d", what, group, value,
+                     equalizer_groups[group] ? "placed" : "not placed", equalizer_lags[group]));
+  endtask
+
+  // the update taken in a swept cycle after the first pick, with no write
+  task automatic learn_pick_delay();
+    longint first;
+    int     count;
+    picker_setup(first);
+    pick_delay = 0;
+    ready_cycle = dwell_complete(first) + 1;
+    ready_then = READY_NEVER;
+    ready_mode = READY_AT;
+    count = offers.size();
+    wait_offers(count + 1, 2000, "pick after the taken update");
+    pick_delay = offer_cycles[count] - ready_cycle;
+    if (modulo(offer_cycles[count] - first, 32) != 0 || pick_delay < 33)
+      fail($sformatf("pick after an update taken in cycle %0d rose in cycle %0d, off the sweep grid of %0d",
+                     ready_cycle, offer_cycles[count], first));
+    note($sformatf("the next pick rises %0d core cycles after the cycle that takes the pending update", pick_delay));
+  endtask
+
+  // GROUP[0] write with placed 0 against the acceptance of group 0's update:
+  // the acceptance wins in the write's own cycle and before it, and a later
+  // write queues a removal. The first offset with no removal is the write's cycle.
+  task automatic calibrate_write_cycle();
+    longint first;
+    longint header;
+    longint estimate;
+    int     index;
+    int     count;
+    int     boundary;
+    bit     removed [7];
+    packet_t sent;
+    boundary = -100;
+    for (int step = 0; step < 7; step++) begin
+      picker_setup(first);
+      aim_on = 1'b0;
+      sent = make_packet(WRITE, group_address(0), 32'h0);
+      header = ring_edges + 4;
+      estimate = core_at_edge(header + hand_over_edges) + removal_latency - 3;
+      ready_cycle = estimate + step - 3;
+      ready_then = READY_NEVER;
+      ready_mode = READY_AT;
+      removal_expected[0] = 1'b1;
+      count = removal_cycles.size();
+      send_at_edge(sent, header, index);
+      expect_accepted(index, "GROUP[0] clear against an acceptance");
+      wait_core(60);
+      removed[step] = removal_cycles.size() > count;
+      if (!removed[step])
+        removal_expected[0] = 1'b0;
+      if (!removed[step] && boundary == -100)
+        boundary = step - 3;
+      if (removed[step] && boundary != -100)
+        fail($sformatf("GROUP[0] clear %0d cycles after its estimate against the acceptance queued a removal after a run without",
+                       step - 3));
+      note($sformatf("GROUP[0] clear, acceptance %0d cycles from the estimate: removal %0d", step - 3, removed[step]));
+    end
+    if (boundary == -100 || !removed[0])
+      fail("GROUP[0] clears against the acceptance show no change from removal to none");
+    write_latency = removal_latency - 3 + boundary;
+    note($sformatf("a write acts %0d core cycles after the hand-over edge", write_latency));
+  endtask
+
+  // GROUP[0] clear of a placed group around the cycle in which a pick's
+  // update rises, with the port idle
+  task automatic group_clear_at_pick(int offset);
+    longint  first;
+    longint  write_at;
+    longint  rise_at;
+    int      index;
+    int      count;
+    packet_t sent;
+    picker_setup(first);
+    aim_what = $sformatf("GROUP[0] clear %0d cycles after a pick", offset);
+    sent = make_packet(WRITE, group_address(0), 32'h0);
+    removal_expected[0] = 1'b1;
+    removal_first = 0;
+    count = offers.size();
+    aim_at_pick(sent, offset, first, READY_ALWAYS, write_at, rise_at, index);
+    aim_until[0] = write_at + 1;
+    expect_accepted(index, aim_what);
+    wait (core_cycles > rise_at + 100);
+    ready_mode = READY_NEVER;
+    wait_removals(400, aim_what);
+    if (offers.size() <= count)
+      fail($sformatf("%s: no update after the pick", aim_what));
+    if (removal_cycles[removal_cycles.size() - 1] > offer_cycles[count] && offer_cycles[count] != rise_at)
+      fail($sformatf("%s: pick rose in cycle %0d, expected %0d", aim_what, offer_cycles[count], rise_at));
+    check_equalizer_agrees(0, aim_what);
+    note($sformatf("%s: write in cycle %0d, pick due in %0d, tap events %h %h", aim_what, write_at, rise_at,
+                   tap_events[tap_events.size() - 2], tap_events[tap_events.size() - 1]));
+  endtask
+
+  // GROUP[3] placed at the peak of the coming pick, at a cycle of the last sweep
+  task automatic group_place_at_pick(int offset);
+    longint  first;
+    longint  write_at;
+    longint  rise_at;
+    int      index;
+    int      count;
+    packet_t sent;
+    picker_setup(first);
+    aim_what = $sformatf("GROUP[3] placed at lag %0d %0d cycles after a pick", coming_peak, offset);
+    sent = make_packet(WRITE, group_address(3), (32'h1 << 16) | 32'(coming_peak));
+    count = offers.size();
+    aim_at_pick(sent, offset, first, READY_NEVER, write_at, rise_at, index);
+    aim_lag[3] = coming_peak;
+    aim_from[3] = write_at + 1;
+    expect_accepted(index, aim_what);
+    // the pick is either offered clear of the placed groups or dropped, and profiling goes on
+    wait_offers(count + 1, 3000, aim_what);
+    if (offer_cycles[count] != rise_at || payload_lag(offers[count]) - coming_peak inside {-1, 0, 1})
+      peak_met++;
+    note($sformatf("%s: write in cycle %0d, pick due in %0d, offer %h in cycle %0d", aim_what, write_at, rise_at,
+                   offers[count], offer_cycles[count]));
+  endtask
+
+  // GROUP[2] placed at the peak of a pick that waits behind the removal of
+  // group 3, which the equalizer takes in a swept cycle around the write
+  task automatic group_place_in_wait(int offset);
+    longint  first;
+    longint  clear_at;
+    longint  rise_at;
+    longint  header;
+    longint  write_at;
+    int      index;
+    int      count;
+    packet_t clear;
+    packet_t sent;
+    picker_setup(first);
+    aim_on = 1'b0;
+    place_group(3, 480);
+    aim_on = 1'b1;
+    aim_lag[3] = 480;
+    aim_from[3] = 0;
+    aim_what = $sformatf("GROUP[2] placed at lag %0d while a pick waits, removal taken %0d cycles after it",
+                         coming_peak, offset);
+    clear = make_packet(WRITE, group_address(3), 32'h0);
+    sent = make_packet(WRITE, group_address(2), (32'h1 << 16) | 32'(coming_peak));
+    removal_expected[3] = 1'b1;
+    removal_ready = REMOVAL_AT;
+    removal_cycle = 64'h7fff_ffff_ffff;
+    removal_then = REMOVAL_PROMPT;
+    count = offers.size();
+    header = ring_edges + 4;
+    while (modulo(write_cycle(header) + 12 - first, 32) != 0
+           || write_cycle(header) + 12 - pick_delay < dwell_complete(first))
+      header++;
+    clear_at = write_cycle(header);
+    rise_at = clear_at + 12;
+    write_at = write_cycle(header + PACKET_NIBBLES + 3);
+    ready_cycle = rise_at - pick_delay;
+    ready_then = READY_NEVER;
+    ready_mode = READY_AT;
+    aim_until[3] = clear_at + 1;
+    aim_lag[2] = coming_peak;
+    aim_from[2] = write_at + 1;
+    send_at_edge(clear, header, index);
+    ring_idle(3);
+    ring_send(sent, index);
+    removal_cycle = write_at + offset;
+    expect_accepted(index - 1, aim_what);
+    expect_accepted(index, aim_what);
+    wait_offers(count + 1, 3000, aim_what);
+    if (removal_cycles[removal_cycles.size() - 1] >= rise_at)
+      fail($sformatf("%s: removal of group 3 offered in cycle %0d, not before the pick due in %0d", aim_what,
+                     removal_cycles[removal_cycles.size() - 1], rise_at));
+    if (offer_cycles[count] < removal_cycle)
+      fail($sformatf("%s: update %h rose in cycle %0d before the removal was taken in %0d", aim_what, offers[count],
+                     offer_cycles[count], removal_cycle));
+    if (offer_cycles[count] > removal_cycle + 3 || payload_lag(offers[count]) - coming_peak inside {-1, 0, 1})
+      peak_met++;
+    note($sformatf("%s: write in cycle %0d, offer %h in cycle %0d", aim_what, write_at, offers[count],
+                   offer_cycles[count]));
+  endtask
+
+  // COEF0[0] write against the acceptance of group 0's update
+  task automatic coefficient_at_accept(int offset);
+    longint      first;
+    longint      header;
+    longint      write_at;
+    logic [31:0] value;
+    logic [31:0] expected;
+    int          index;
+    packet_t     sent;
+    picker_setup(first);
+    aim_on = 1'b0;
+    sent = make_packet(WRITE, coefficient_address(0, 0), 32'h0000_0155);
+    header = ring_edges + 4;
+    write_at = write_cycle(header);
+    ready_cycle = write_at + offset;
+    ready_then = READY_NEVER;
+    ready_mode = READY_AT;
+    send_at_edge(sent, header, index);
+    expect_accepted(index, "COEF0[0] write against an acceptance");
+    wait_core(60);
+    // a write before the acceptance is cleared by the placement
+    expected = offset < 0 ? 32'h0000_0155 : 32'h0;
+    read_value(coefficient_address(0, 0), value);
+    if ((value !== expected) ^ broken(19))
+      fail($sformatf("COEF0[0] write in core cycle %0d, update of group 0 taken in cycle %0d: COEF0[0] reads %h, expected %h",
+                     write_at, ready_cycle, value, expected));
+    read_value(group_address(0), value);
+    if (value !== (32'h0001_0000 | 32'(payload_lag(accepts[accepts.size() - 1]))))
+      fail($sformatf("GROUP[0] reads %h after the update %h was taken", value, accepts[accepts.size() - 1]));
+  endtask
+
+  // hold written during the last sweep lets that sweep swap, and no swap follows while it stays 1
+  task automatic hold_in_last_sweep(int offset);
+    longint      first;
+    longint      write_at;
+    longint      rise_at;
+    logic [31:0] earlier;
+    logic [31:0] value;
+    int          index;
+    int          count;
+    packet_t     sent;
+    picker_setup(first);
+    aim_on = 1'b0;
+    read_value(GENERATION, earlier);
+    sent = make_packet(WRITE, CONTROL, control_value(PICKER_DWELL, 0, 1'b1, 1'b1));
+    count = offers.size();
+    aim_at_pick(sent, offset, first, READY_ALWAYS, write_at, rise_at, index);
+    expect_accepted(index, "hold written in a last sweep");
+    wait_core(100);
+    if ((offers.size() <= count || offer_cycles[count] != rise_at) ^ broken(20))
+      fail($sformatf("hold written in core cycle %0d of the last sweep before a pick due in %0d: no swap and offer there",
+                     write_at, rise_at));
+    wait_ns(2000.0);
+    read_value(GENERATION, value);
+    if ((value != earlier + 1 || offers.size() != count + 1) ^ broken(20))
+      fail($sformatf("hold written in core cycle %0d of the last sweep: GENERATION %0d, before %0d, %0d offers",
+                     write_at, value, earlier, offers.size() - count));
+    write_control(PICKER_DWELL, 0);
+  endtask
+
+  // GROUP[0] write with placed 1 while the removal of group 0 is offered:
+  // the removal is still sent once, and group 0 stays placed at the written
+  // lag with its coefficients, which the equalizer does not hold
+  task automatic place_while_removal_offered();
+    logic [31:0] value;
+    int          events;
+    int          sent;
+    aim_on = 1'b0;
+    ready_mode = READY_NEVER;
+    write_control(PICKER_DWELL, 0, 1'b0, 1'b0);
+    removal_ready = REMOVAL_HELD;
+    soft_reset();
+    wait_core(20);
+    if (tap_valid !== 1'b1 || tap_data !== removal_payload(0))
+      fail($sformatf("tap_valid %b, tap_data %h after a soft reset with removals held", tap_valid, tap_data));
+    events = removals.size();
+    place_group(0, 200, 33, -33);
+    removal_ready = REMOVAL_PROMPT;
+    wait_removals(400, "removals after GROUP[0] was placed");
+    wait_core(40);
+    sent = 0;
+    for (int i = events; i < removals.size(); i++)
+      if (removals[i] === removal_payload(0))
+        sent++;
+    read_value(group_address(0), value);
+    if ((sent != 1 || value !== 32'h0001_00c8) ^ broken(22))
+      fail($sformatf("GROUP[0] placed while its removal was offered: %0d removals of group 0, GROUP[0] reads %h", sent,
+                     value));
+    expect_register(coefficient_address(0, 0), 32'd33);
+    write_control(PICKER_DWELL, 0);
+  endtask
+
+  // Soft reset against the acceptance of group 0's update, 2 cycles before
+  // to 1 after the cycle in which the reset acts (tap_valid falls in the
+  // next one). An update taken before the fall is removed again by the
+  // removals that the soft reset queues, so the equalizer ends with no group.
+  task automatic accept_at_soft_reset(int offset);
+    longint      first;
+    longint      header;
+    logic [31:0] value;
+    int          index;
+    int          count;
+    bit          taken;
+    packet_t     sent;
+    picker_setup(first);
+    aim_on = 1'b0;
+    sent = make_packet(WRITE, COMMAND, SOFT_RESET);
+    note_register_write(COMMAND, SOFT_RESET);
+    offer_may_drop = 1'b1;
+    tap_fall_cycle = -1;
+    tap_rise_cycle = -1;
+    count = accepts.size();
+    header = ring_edges + 4;
+    ready_cycle = write_cycle(header) + offset - 1;
+    ready_then = READY_NEVER;
+    ready_mode = READY_AT;
+    send_at_edge(sent, header, index);
+    expect_accepted(index, "soft reset against an acceptance");
+    clear_groups();
+    wait_core(40);
+    ready_mode = READY_NEVER;
+    wait_removals(400, "soft reset against an acceptance");
+    offer_may_drop = 1'b0;
+    taken = accepts.size() > count;
+    if (tap_fall_cycle < 0 || taken != (ready_cycle < tap_fall_cycle))
+      fail($sformatf("soft reset against an acceptance in cycle %0d: tap_valid fell in cycle %0d, update taken %0d",
+                     ready_cycle, tap_fall_cycle, taken));
+    read_value(group_address(0), value);
+    if ((equalizer_groups != 4'h0 || value !== 32'h0) ^ broken(24))
+      fail($sformatf("soft reset with the update taken in cycle %0d, tap_valid fell in %0d: the equalizer holds groups %b, GROUP[0] reads %h",
+                     ready_cycle, tap_fall_cycle, equalizer_groups, value));
+    note($sformatf("soft reset: update offered until cycle %0d, tap_ready in cycle %0d, taken %0d", tap_fall_cycle - 1,
+                   ready_cycle, taken));
+  endtask
+
+  task automatic test_picker_cases();
+    int lags [4] = '{ECHO_A, ECHO_B, 0, 0};
+    int amplitudes [4] = '{5, 4, 0, 0};
+    int hold_offsets [3] = '{-30, -20, -14};
+    stop_traffic();
+    source_case = 1'b0;
+    offer_rules = 1'b0;
+    ready_mode = READY_NEVER;
+    removal_ready = REMOVAL_PROMPT;
+    noise_level = 1;
+    gap_percent = 0;
+    set_echoes(2, lags, amplitudes);
+    write_control(PICKER_DWELL, 0, 1'b0, 1'b0);
+    soft_reset();
+    start_traffic(1'b1);
+    wait_status(HISTORY_FULL, 1'b1);
+    calibrate_hand_over();
+    learn_pick_delay();
+    calibrate_write_cycle();
+
+    // +picker=NAME runs one group of cases after the calibration
+    if (picker_only inside {"", "coefficient"})
+      for (int offset = -2; offset <= 1; offset++)
+        coefficient_at_accept(offset);
+    if (picker_only inside {"", "hold"})
+      foreach (hold_offsets[i])
+        hold_in_last_sweep(hold_offsets[i]);
+    if (picker_only inside {"", "clear"})
+      for (int offset = -6; offset <= 6; offset++)
+        group_clear_at_pick(offset);
+    // each sweep must have met the coming peak, by an overlap or a drop
+    if (picker_only inside {"", "place"}) begin
+      peak_met = 0;
+      for (int offset = -44; offset <= 2; offset++)
+        group_place_at_pick(offset);
+      if (peak_met < 10)
+        fail($sformatf("only %0d GROUP[3] writes in a last sweep met the coming peak", peak_met));
+    end
+    if (picker_only inside {"", "wait"}) begin
+      peak_met = 0;
+      for (int offset = -3; offset <= 3; offset++)
+        group_place_in_wait(offset);
+      if (peak_met < 3)
+        fail($sformatf("only %0d GROUP[2] writes during a wait met the waiting pick's peak", peak_met));
+    end
+    if (picker_only inside {"", "removal"})
+      place_while_removal_offered();
+    if (picker_only inside {"", "soft"})
+      for (int offset = -2; offset <= 1; offset++)
+        accept_at_soft_reset(offset);
+    aim_on = 1'b0;
+    ready_mode = READY_NEVER;
   endtask
 
   // R1 and R6: echoes at the ends of the range and a split echo, under irregular word gaps
@@ -2013,10 +2619,98 @@ module reflection_profiler_tb;
     end
     check_status_clean(1'b1);
 
+    resync_history();
     ring_reset_alone();
     core_reset_alone();
   endtask
 
+  // A resync in mid-traffic clears the history fill. CONTROL.enable and
+  // the resync are written 3 idle nibbles apart, 22 ring cycles or at most
+  // 235 core cycles, so no more than 8 sweeps of 32 cycles start before the
+  // resync acts, and the eighth is the last of a dwell of 8. The sweep that
+  // runs when the resync acts may still end and swap, but no sweep starts
+  // on words from before the resync.
+  task automatic resync_history();
+    packet_t     enable;
+    packet_t     resync;
+    packet_t     enable_reply;
+    packet_t     reply;
+    logic [31:0] value;
+    logic [31:0] sweeps;
+    logic [31:0] generation;
+    string       what;
+
+    // a resync with a removal offered keeps it at the port
+    write_control(3, 0, 1'b0, 1'b0);
+    place_group(1, 250);
+    removal_ready = REMOVAL_HELD;
+    remove_group(1);
+    wait_core(40);
+    if (tap_valid !== 1'b1 || tap_data !== removal_payload(1))
+      fail($sformatf("tap_valid %b, tap_data %h with the removal of group 1 held", tap_valid, tap_data));
+    write_register(COMMAND, RESYNC);
+    wait_core(100);
+    if ((tap_valid !== 1'b1 || tap_data !== removal_payload(1)) ^ broken(23))
+      fail($sformatf("resync with the removal of group 1 offered: tap_valid %b, tap_data %h", tap_valid, tap_data));
+    removal_ready = REMOVAL_PROMPT;
+    wait_removals(400, "removal offered across a resync");
+    insert_gap(20);
+    wait_status(STARTED, 1'b1);
+
+    ready_mode = READY_NEVER;
+    write_control(3, 0, 1'b0, 1'b0);
+    soft_reset();
+    read_value(STATUS, value);
+    if ((!value[STARTED]) ^ broken(21))
+      fail($sformatf("STATUS %h after a soft reset in traffic: started cleared", value));
+    wait_status(HISTORY_FULL, 1'b1);
+    expect_register(SWEEPS, 32'h0);
+    enable = make_packet(WRITE, CONTROL, control_value(3, 0, 1'b0, 1'b1));
+    resync = make_packet(WRITE, COMMAND, RESYNC);
+    packet_pair(enable, resync, 3, enable_reply, reply);
+    if (enable_reply.status != ACCEPTED || reply.status != ACCEPTED)
+      fail($sformatf("CONTROL write and resync came back with status %0d and %0d", enable_reply.status, reply.status));
+    dwell_setting = 3;
+    what = "resync 235 core cycles after sweeps were enabled";
+
+    read_value(STATUS, value);
+    if (value[HISTORY_FULL] || value[STARTED])
+      fail($sformatf("%s: STATUS %h, history_full or started before a new start word", what, value));
+    read_value(SWEEPS, sweeps);
+    read_value(GENERATION, generation);
+    if (sweeps > 8 || sweeps == 0 || generation != (sweeps == 8 ? 1 : 0))
+      fail($sformatf("%s: SWEEPS %0d and GENERATION %0d, expected at most 8 sweeps and a swap after the eighth",
+                     what, sweeps, generation));
+    wait_ns(2000.0);
+    expect_register(SWEEPS, sweeps);
+    expect_register(GENERATION, generation);
+
+    // a start gap and 9 words fill the history to 9
+    traffic_on = 1'b0;
+    repeat (20) script.push_back(5'b00000);
+    repeat (9) script.push_back(5'b10000);
+    wait_ns(LANE_PERIOD * 60);
+    read_value(STATUS, value);
+    if (value[HISTORY_FULL] || !value[STARTED])
+      fail($sformatf("%s: STATUS %h after a start word and 8 more", what, value));
+    expect_register(SWEEPS, sweeps);
+    expect_register(GENERATION, generation);
+    note($sformatf("%s: %0d sweeps and generation %0d, then none until the history refilled", what, sweeps, generation));
+
+    start_traffic(1'b0);
+    wait_status(HISTORY_FULL, 1'b1);
+    wait_ns(200.0);
+    read_value(SWEEPS, value);
+    if (value == sweeps)
+      fail($sformatf("%s: no sweep after the history refilled", what));
+    offer_may_drop = 1'b1;
+    soft_reset();
+    offer_may_drop = 1'b0;
+
+    write_control(3, 2);
+    ready_mode = READY_ALWAYS;
+  endtask
+
   // The ring clock stops after the minimum reset length and before rst_n
   // rises, so the ring stays in reset while the core finds and offers an echo.
   task automatic ring_reset_alone();
@@ -2517,16 +3211,16 @@ module reflection_profiler_tb;
       reset_end = tap_fall_time - core_period + 16 * core_period;
       first_after = request_header >= reset_end && request_header < reset_end + RING_PERIOD;
     end
-    // The soft reset keeps the register handshake. A write within 2 idle
-    // nibbles of the COMMAND write can find that write's hand-over still
-    // running, and then gets status 2 and does nothing.
+    // The soft reset keeps the register handshake, so a write within 2 idle
+    // nibbles of the COMMAND write gets status 2 and does nothing.
     what = command_name(resync);
     where = "";
     if (first_after)
       where = ", header in the first ring cycle after it";
     note($sformatf("GROUP[2] write %0d idle nibbles behind a %s%s: status %0d", idle, what, where, reply.status));
-    if ((!ok || !(reply.status inside {ACCEPTED, BUSY})) ^ broken(15))
-      fail($sformatf("GROUP[2] write %0d ring cycles behind a %s came back as %h (ok %0d)", idle, what, reply, ok));
+    if ((!ok || reply.status != (idle < 3 ? BUSY : ACCEPTED)) ^ broken(15))
+      fail($sformatf("GROUP[2] write %0d ring cycles behind a %s came back as %h (ok %0d), expected status %0d", idle,
+                     what, reply, ok, idle < 3 ? BUSY : ACCEPTED));
     wait_core(30);
     read_value(group_address(2), value);
     if ((value !== (reply.status == ACCEPTED ? 32'h0001_012c : 32'h0)) ^ broken(15))
@@ -2666,6 +3360,29 @@ module reflection_profiler_tb;
     wait_status(SWEEPING, 1'b1);
   endtask
 
+  // A GROUP[1] write is cut by rst_n 1 to last ring cycles into it, with
+  // core_clk or ring_clk stopped after the minimum length, so that domain
+  // stays in reset while the other runs.
+  task automatic group_write_cut(bit stop_core, int last);
+    packet_t sent;
+    int      index;
+    sent = make_packet(WRITE, group_address(1), (32'h1 << 16) | 32'd100);
+    ring_send(sent, index);
+    repeat (random_range(1, last)) @(posedge ring_clk);
+    wait_ns(random_range(0, 9999) / 1000.0);
+    offer_may_drop = 1'b1;
+    fork
+      begin
+        #(40.5);
+        if (stop_core)
+          core_clock_on = 1'b0;
+        else
+          ring_clock_on = 1'b0;
+      end
+    join_none
+    apply_reset(41.0);
+  endtask
+
   // The core clock stops across rst_n in random traffic with a GROUP[1]
   // write in flight. While the core is in reset the lanes see a start gap
   // and take a start word and two more, then continuous words without a gap.
@@ -2681,18 +3398,7 @@ module reflection_profiler_tb;
     ready_mode = READY_ALWAYS;
     gap_percent = 0;
     traffic_on = 1'b0;
-    sent = make_packet(WRITE, group_address(1), (32'h1 << 16) | 32'd100);
-    ring_send(sent, index);
-    repeat (random_range(1, 20)) @(posedge ring_clk);
-    wait_ns(random_range(0, 9999) / 1000.0);
-    offer_may_drop = 1'b1;
-    fork
-      begin
-        #(40.5);
-        core_clock_on = 1'b0;
-      end
-    join_none
-    apply_reset(41.0);
+    group_write_cut(1'b1, 20);
     repeat (20) script.push_back(5'b00000);
     repeat (3) script.push_back(5'b10000);
     repeat (3) script.push_back(5'b00000);
@@ -2741,18 +3447,7 @@ module reflection_profiler_tb;
     int          index;
     bit          ok;
     random_start_state();
-    sent = make_packet(WRITE, group_address(1), (32'h1 << 16) | 32'd100);
-    ring_send(sent, index);
-    repeat (random_range(1, 22)) @(posedge ring_clk);
-    wait_ns(random_range(0, 9999) / 1000.0);
-    offer_may_drop = 1'b1;
-    fork
-      begin
-        #(40.5);
-        ring_clock_on = 1'b0;
-      end
-    join_none
-    apply_reset(41.0);
+    group_write_cut(1'b0, 22);
     wait_core(20);
     offer_may_drop = 1'b0;
     insert_gap(20);
@@ -3457,8 +4152,106 @@ module reflection_profiler_tb;
                    cut_edge - start_edge - delay));
   endtask
 
+  // two packets with the given number of idle nibbles between them
+  task automatic packet_pair(packet_t first, packet_t second, int idle, output packet_t first_reply,
+                             output packet_t second_reply);
+    int index;
+    int second_index;
+    bit ok;
+    wait (tx_nibbles.size() == 0);
+    ring_send(first, index);
+    ring_idle(idle);
+    ring_send(second, second_index);
+    ring_wait(index, first_reply, ok);
+    if (!ok)
+      fail($sformatf("no reply to packet %h", first));
+    ring_wait(second_index, second_reply, ok);
+    if (!ok)
+      fail($sformatf("no reply to packet %h", second));
+    check_reply(first, first_reply);
+    check_reply(second, second_reply);
+  endtask
+
+  // A write or read request 0 to 4 idle nibbles behind an accepted write
+  // or read request. The node is busy for 3 ring cycles after the status
+  // nibble of the request that it accepted.
+  task automatic request_spacing_cases();
+    string       names [5] = '{"write then write", "write then read", "read then write", "read then read",
+                               "profile read then write"};
+    packet_t     first;
+    packet_t     second;
+    packet_t     first_reply;
+    packet_t     reply;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [3:0]  expected;
+    write_register(coefficient_address(1, 0), 32'h0000_01aa);
+    write_register(coefficient_address(3, 1), 32'h0000_0123);
+    for (int pair = 0; pair < 5; pair++)
+      for (int idle = 0; idle <= 4; idle++) begin
+        data = 32'(16 * pair + idle + 1);
+        case (pair)
+          0, 1: first = make_packet(WRITE, coefficient_address(1, 1), data);
+          2, 3: first = make_packet(READ, coefficient_address(1, 0), 32'h0);
+          default: first = make_packet(READ, profile_address(FIRST_LAG + idle), 32'h0);
+        endcase
+        case (pair)
+          1: second = make_packet(READ, coefficient_address(1, 0), 32'h0);
+          3: second = make_packet(READ, coefficient_address(3, 1), 32'h0);
+          default: second = make_packet(WRITE, coefficient_address(2, 1), data);
+        endcase
+        if (pair == 1)
+          read_value(coefficient_address(3, 1), value);
+        packet_pair(first, second, idle, first_reply, reply);
+        if (first_reply.status != ACCEPTED)
+          fail($sformatf("%s: first request %h came back with status %0d", names[pair], first, first_reply.status));
+        expected = (idle < 3) ^ broken(17) ? BUSY : ACCEPTED;
+        if (reply.status != expected)
+          fail($sformatf("%s with %0d idle nibbles between them: second request status %0d, expected %0d",
+                         names[pair], idle, reply.status, expected));
+
+        // a busy request captures nothing, so a collect returns the read before it
+        if (pair == 1 || pair == 3) begin
+          transact(make_packet(COLLECT, coefficient_address(1, 0), 32'h0), reply);
+          value = (pair == 1) == (expected == ACCEPTED) ? 32'h0000_01aa : 32'h0000_0123;
+          if (reply.status != ACCEPTED || reply.data !== value)
+            fail($sformatf("%s with %0d idle nibbles: collect %h, expected data %h", names[pair], idle, reply, value));
+        end else begin
+          read_value(coefficient_address(2, 1), value);
+          if ((value == data) != (expected == ACCEPTED))
+            fail($sformatf("%s with %0d idle nibbles: COEF1[2] reads %h after a second request with status %0d",
+                           names[pair], idle, value, expected));
+        end
+      end
+    note("request spacing: status 2 at 0 to 2 idle nibbles, accepted at 3 and 4");
+  endtask
+
+  // A collect 0 to 4 idle nibbles behind a register read request
+  task automatic collect_spacing_cases();
+    packet_t    request;
+    packet_t    collect;
+    packet_t    first_reply;
+    packet_t    reply;
+    logic [3:0] expected;
+    for (int idle = 0; idle <= 4; idle++) begin
+      write_register(coefficient_address(2, 0), 32'(idle + 40));
+      request = make_packet(READ, coefficient_address(2, 0), 32'h0);
+      collect = make_packet(COLLECT, coefficient_address(2, 0), 32'h0000_abcd);
+      packet_pair(request, collect, idle, first_reply, reply);
+      if (first_reply.status != ACCEPTED)
+        fail($sformatf("register read request came back with status %0d", first_reply.status));
+      expected = (idle < 3) ^ broken(18) ? NOT_READY : ACCEPTED;
+      if (reply.status != expected || (expected == ACCEPTED && reply.data !== 32'(idle + 40)))
+        fail($sformatf("collect %0d idle nibbles behind a register read request came back as %h, expected status %0d",
+                       idle, reply, expected));
+    end
+    note("collect spacing: status 3 at 0 to 2 idle nibbles, data at 3 and 4");
+  endtask
+
   task automatic test_ring();
     ring_check_cases();
+    request_spacing_cases();
+    collect_spacing_cases();
     ring_cut_cases();
     for (int offset = 0; offset < 2 * PACKET_NIBBLES; offset++)
       ring_reset_case(offset);
@@ -3477,6 +4270,7 @@ module reflection_profiler_tb;
     void'($value$plusargs("period_ns=%f", core_period));
     void'($value$plusargs("full=%d", full_sweep));
     void'($value$plusargs("broken=%d", broken_check));
+    void'($value$plusargs("picker=%s", picker_only));
     random_state = (seed + 1) * 32'h9e37_79b9;
     if (random_state == 0)
       random_state = 1;
@@ -3505,8 +4299,8 @@ module reflection_profiler_tb;
       "resets": watchdog_ns = 90000.0;
       "reset_min": watchdog_ns = 120000.0;
       "lanes": watchdog_ns = 80000.0;
-      "cases": watchdog_ns = 200000.0;
-      "ring": watchdog_ns = 160000.0;
+      "cases": watchdog_ns = 700000.0;
+      "ring": watchdog_ns = 250000.0;
       "reset_random": watchdog_ns = 300000.0;
       "reset_sweep": watchdog_ns = full_sweep ? 1500000.0 : 200000.0;
       default: fail($sformatf("unknown test %s", test_name));
