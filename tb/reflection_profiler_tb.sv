`timescale 1ns/1ps

module reflection_profiler_tb;

  import profiler_tb_package::*;

  localparam real LANE_PERIOD = 1.204706;
  localparam real RING_PERIOD = 10.0;
  localparam int CASES = 15;
  localparam int CASE_WORDS = 64;
  localparam int SETUP_ENTRIES = 32;
  localparam int EXPECT_ENTRIES = 16;
  localparam int PROFILE_LAGS = 12;
  localparam int FIRST_ADAPT_CASE = 11;
  localparam int ADAPT_CASES = 4;
  localparam int UPDATES = 1500;
  localparam int FIRST_CANDIDATE = 9;
  localparam int SCHEDULE = 256;

  localparam int READY_NEVER = 0;
  localparam int READY_ALWAYS = 1;
  localparam int READY_DELAY = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_ONCE = 4;
  localparam int READY_AT = 5;

  localparam int REMOVAL_PROMPT = 0;
  localparam int REMOVAL_HELD = 1;
  localparam int REMOVAL_RANDOM = 2;
  localparam int REMOVAL_AT = 3;

  // ports
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [3:0]  lane_clk = 4'b0;
  logic        rst_n = 1'b1;
  logic [55:0] lane_data [4];
  logic [3:0]  lane_valid = 4'b0;
  logic        tap_valid;
  logic [63:0] tap_data;
  logic        tap_ready = 1'b0;
  logic [3:0]  ring_in = 4'b0;
  logic [3:0]  ring_out;
  logic [15:0] scan_out;

  // rst_n falls just after time 0, so that the reset synchronizers see an
  // edge also when simulation starts from random flop states
  initial
    #1ps rst_n = 1'b0;

  reflection_profiler dut (
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane0_data  (lane_data[0]),
    .lane1_data  (lane_data[1]),
    .lane2_data  (lane_data[2]),
    .lane3_data  (lane_data[3]),
    .lane0_valid (lane_valid[0]),
    .lane1_valid (lane_valid[1]),
    .lane2_valid (lane_valid[2]),
    .lane3_valid (lane_valid[3]),
    .tap_valid   (tap_valid),
    .tap_data    (tap_data),
    .tap_ready   (tap_ready),
    .ring_clk    (ring_clk),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // run options
  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period = 0.941176;
  real         watchdog_ns = 100000.0;

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  bit failed = 1'b0;

  // the first failure ends the run, and later ones in the same time step stay quiet
  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("%t  %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%t  %s", $realtime, message);
  endfunction

  // clocks
  bit       core_clock_on = 1'b1;
  bit       ring_clock_on = 1'b1;
  bit [3:0] lane_clock_on = 4'hf;
  bit [3:0] lane_clock_half = 4'h0;
  real      lane_phase [4];
  real      lane_delay [4] = '{default: 0.0};
  real      ring_phase = 0.0;
  longint   core_cycles = 0;
  longint   ring_edges = 0;

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  task automatic core_clock_process();
    real next_edge;
    next_edge = core_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      core_clk = core_clock_on && !core_clk;
      next_edge += core_period / 2.0;
    end
  endtask

  task automatic ring_clock_process();
    real next_edge;
    next_edge = ring_phase + RING_PERIOD / 2.0;
    forever begin
      #(next_edge - $realtime);
      ring_clk = ring_clock_on && !ring_clk;
      next_edge += RING_PERIOD / 2.0;
    end
  endtask

  // rising edges on even steps, with entry k launched at the falling edge before rising edge k
  task automatic lane_clock_process(int lane);
    real    next_edge;
    longint step;
    next_edge = lane_phase[lane];
    step = 0;
    forever begin
      #(next_edge - $realtime);
      if (step % 2 == 0) begin
        lane_clk[lane] = lane_clock_on[lane] && !(lane_clock_half[lane] && step % 4 == 2);
      end else begin
        lane_clk[lane] = 1'b0;
        drive_lane(lane, step / 2 + 1);
      end
      step++;
      next_edge += LANE_PERIOD / 2.0;
      // a retimed lane takes its delay in one long low phase
      if (step % 2 == 0) begin
        next_edge += lane_delay[lane];
        lane_delay[lane] = 0.0;
      end
    end
  endtask

  // a lane is only ever delayed, which keeps its entry numbering
  task automatic retime_lane(int lane, real phase);
    if (phase < lane_phase[lane])
      fail($sformatf("lane %0d cannot move from phase %0.3f back to %0.3f", lane, lane_phase[lane], phase));
    lane_delay[lane] = phase - lane_phase[lane];
    lane_phase[lane] = phase;
  endtask

  // bit-exact cases from the model
  logic [223:0] case_words [CASES * CASE_WORDS];
  logic [31:0]  case_setup [CASES * SETUP_ENTRIES];
  logic [31:0]  case_expect [CASES * CASE_WORDS * EXPECT_ENTRIES];
  logic [31:0]  case_trajectory [ADAPT_CASES * UPDATES * 8];

  function automatic logic [31:0] setup_entry(int case_index, int entry);
    return case_setup[case_index * SETUP_ENTRIES + entry];
  endfunction

  function automatic logic [31:0] expect_entry(int case_index, int word, int entry);
    return case_expect[(case_index * CASE_WORDS + word) * EXPECT_ENTRIES + entry];
  endfunction

  function automatic bit case_constant(int case_index);
    return setup_entry(case_index, 1)[0];
  endfunction

  // random PAM4 decisions with echoes on the slicer errors
  int     echo_count = 0;
  int     echo_lag [8];
  int     echo_amplitude [8];
  int     noise_level = 1;
  int     channel_level [1024];
  longint channel_symbols = 1024;

  function automatic void set_echoes(int count, int lags [4], int amplitudes [4]);
    echo_count = count;
    for (int k = 0; k < count; k++) begin
      echo_lag[k] = lags[k];
      echo_amplitude[k] = amplitudes[k];
    end
  endfunction

  function automatic logic [223:0] channel_word();
    logic [223:0] word;
    logic [1:0]   code;
    int           error;
    word = '0;
    for (int s = 0; s < 64; s++) begin
      code = 2'(random32());
      word[2 * s +: 2] = code;
      channel_level[int'((channel_symbols + s) % 1024)] = level(code);
    end
    for (int j = 0; j < 16; j++) begin
      error = random_range(-noise_level, noise_level);
      for (int k = 0; k < echo_count; k++)
        error += echo_amplitude[k] * channel_level[int'((channel_symbols + 4 * j - echo_lag[k]) % 1024)];
      word[128 + 6 * j +: 6] = 6'(saturate(error, 6));
    end
    channel_symbols += 64;
    return word;
  endfunction

  function automatic logic [223:0] garbage_word();
    logic [223:0] word;
    for (int i = 0; i < 7; i++)
      word[32 * i +: 32] = random32();
    return word;
  endfunction

  // traffic schedule, one entry per lane cycle, shared by the four lanes
  bit           schedule_valid [SCHEDULE];
  logic [223:0] schedule_word [SCHEDULE];
  bit [3:0]     schedule_drop [SCHEDULE];
  longint       schedule_last = 0;

  bit       traffic_on = 1'b0;
  int       gap_left = 0;
  int       gap_percent = 0;
  bit       restart_stream = 1'b0;
  bit [3:0] drop_request = 4'b0;
  bit       source_case = 1'b0;
  int       case_number = 0;
  longint   words_sent = 0;
  longint   valid_entries = 0;
  bit [4:0] script [$];

  function automatic logic [223:0] next_word();
    logic [223:0] word;
    if (source_case && words_sent < CASE_WORDS)
      word = case_words[case_number * CASE_WORDS + int'(words_sent)];
    else if (source_case && case_constant(case_number))
      word = case_words[case_number * CASE_WORDS];
    else
      word = channel_word();
    words_sent++;
    return word;
  endfunction

  function automatic void prepare_entry(longint entry);
    int slot;
    while (schedule_last < entry) begin
      schedule_last++;
      slot = int'(schedule_last % SCHEDULE);
      schedule_drop[slot] = 4'b0;
      schedule_valid[slot] = 1'b0;
      schedule_word[slot] = garbage_word();
      if (script.size() > 0) begin
        // scripted entry: valid in bit 4, dropped lanes in bits 3:0
        bit [4:0] scripted;
        scripted = script.pop_front();
        if (scripted[4]) begin
          schedule_valid[slot] = 1'b1;
          schedule_word[slot] = next_word();
          schedule_drop[slot] = scripted[3:0];
          valid_entries++;
        end
      end else if (!traffic_on) begin
        gap_left = 0;
      end else if (gap_left > 0) begin
        gap_left--;
      end else if (gap_percent > 0 && schedule_valid[int'((schedule_last - 1) % SCHEDULE)]
                   && random_range(0, 99) < gap_percent) begin
        // short gaps only, because 8 low cycles would restart the history fill
        gap_left = random_range(0, 6);
      end else begin
        if (restart_stream)
          words_sent = 0;
        restart_stream = 1'b0;
        schedule_valid[slot] = 1'b1;
        schedule_word[slot] = next_word();
        schedule_drop[slot] = drop_request;
        drop_request = 4'b0;
        valid_entries++;
      end
    end
  endfunction

  // entry k is made one lane period before the earliest lane can launch it
  task automatic schedule_process();
    real    next_edge;
    longint entry;
    next_edge = 0.0;
    entry = 1;
    forever begin
      #(next_edge - $realtime);
      prepare_entry(entry);
      entry++;
      next_edge += LANE_PERIOD;
    end
  endtask

  function automatic void drive_lane(int lane, longint entry);
    int slot;
    slot = int'(entry % SCHEDULE);
    lane_valid[lane] = schedule_valid[slot] && !schedule_drop[slot][lane];
    lane_data[lane] = {schedule_word[slot][128 + 24 * lane +: 24], schedule_word[slot][32 * lane +: 32]};
  endfunction

  // a start gap of 20 lane cycles, then valid words
  task automatic start_traffic(bit restart);
    gap_left = 20;
    restart_stream = restart;
    traffic_on = 1'b1;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    #(LANE_PERIOD * 40);
  endtask

  task automatic insert_gap(int entries);
    gap_left = entries;
    #(LANE_PERIOD * (entries + 4));
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // reset bookkeeping
  bit     monitors_on = 1'b0;
  longint core_edge_at_rise = 0;
  longint ring_edge_at_fall = 0;
  longint ring_edge_at_rise = 0;
  real    reset_fall_time = -1.0;

  // the core reset asserts as soon as rst_n falls
  function automatic bit core_reset_window();
    if (!rst_n)
      return 1'b1;
    return core_cycles - core_edge_at_rise <= 2;
  endfunction

  // A core edge in the time step in which rst_n falls is not judged, because
  // the order of the two events is not defined there.
  function automatic bit reset_judged();
    return rst_n || $realtime > reset_fall_time;
  endfunction

  // the node drives idle after its ring reset until ring_in has been idle for
  // 19 nibbles; the bench counts from the first edge after rst_n rises, which is
  // no later than the node's own count, so ring_open is the earliest opening
  int     ring_idle_run = 0;
  bit     ring_open = 1'b0;
  longint ring_open_edge = 0;
  longint ring_quiet_until = 0;

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_idle_run = 0;
      ring_open = 1'b0;
    end else if (!ring_open) begin
      if (ring_in == 4'h0)
        ring_idle_run++;
      else
        ring_idle_run = 0;
      if (ring_idle_run >= IDLE_TO_OPEN) begin
        ring_open = 1'b1;
        ring_open_edge = ring_edges + 1;
      end
    end
  end

  function automatic bit ring_closed();
    if (!rst_n)
      return ring_edges - ring_edge_at_fall >= 2;
    return !ring_open || ring_edges <= ring_open_edge;
  endfunction

  // the node may report the core in reset for a few ring cycles after rst_n
  function automatic bit core_reset_recent();
    return ring_edges - ring_edge_at_rise < 48;
  endfunction

  // ring driver
  logic [3:0] tx_nibbles [$];
  packet_t    replies [$];
  int         sent_packets = 0;
  int         ring_epoch = 0;
  logic [3:0] rx_nibbles [PACKET_NIBBLES];
  int         rx_count = 0;
  bit         rx_ignore = 1'b0;

  // ring_out after each ring edge, while a test logs it
  bit         ring_logging = 1'b0;
  logic [3:0] ring_out_at [longint];

  // after a reset the driver keeps ring_in idle until the node is surely open
  always @(negedge ring_clk) begin
    logic [3:0] nibble;
    nibble = 4'h0;
    if (tx_nibbles.size() > 0 && ring_edges >= ring_quiet_until)
      nibble = tx_nibbles.pop_front();
    ring_in <= nibble;
    if (ring_logging)
      ring_out_at[ring_edges] = ring_out;
  end

  always @(negedge ring_clk) begin
    packet_t reply;
    if (monitors_on && ring_closed() && ring_out !== 4'h0)
      fail($sformatf("ring_out is %h while the node is in reset or not yet open", ring_out));
    if (!monitors_on || !rst_n || ring_closed()) begin
      rx_count = 0;
    end else if (rx_count == 0) begin
      if (ring_out[3] === 1'b1) begin
        rx_nibbles[0] = ring_out;
        rx_count = 1;
      end else if (ring_out !== 4'h0) begin
        fail($sformatf("ring_out carries %h between packets", ring_out));
      end
    end else begin
      rx_nibbles[rx_count] = ring_out;
      rx_count++;
      if (rx_count == PACKET_NIBBLES) begin
        for (int i = 0; i < PACKET_NIBBLES; i++)
          reply[PACKET_BITS - 1 - 4 * i -: 4] = rx_nibbles[i];
        if (!rx_ignore)
          replies.push_back(reply);
        rx_count = 0;
      end
    end
  end

  task automatic ring_send(packet_t packet, output int index);
    for (int i = 0; i < PACKET_NIBBLES; i++)
      tx_nibbles.push_back(packet_nibble(packet, i));
    index = sent_packets;
    sent_packets++;
  endtask

  // the first nibbles of a packet, then idle in place of its tail
  task automatic ring_send_cut(packet_t packet, int kept, output int index);
    for (int i = 0; i < PACKET_NIBBLES; i++)
      tx_nibbles.push_back(i < kept ? packet_nibble(packet, i) : 4'h0);
    index = sent_packets;
    sent_packets++;
  endtask

  task automatic ring_idle(int nibbles);
    repeat (nibbles) tx_nibbles.push_back(4'h0);
  endtask

  task automatic ring_wait(int index, output packet_t reply, output bit ok);
    int epoch;
    int limit;
    epoch = ring_epoch;
    limit = tx_nibbles.size() + 2 * PACKET_NIBBLES + 12;
    ok = 1'b0;
    reply = '0;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge ring_clk);
      if (ring_epoch != epoch)
        return;
      if (replies.size() > index) begin
        reply = replies[index];
        ok = 1'b1;
        return;
      end
    end
  endtask

  function automatic void check_reply(packet_t sent, packet_t reply);
    bit reset_allowed;
    reset_allowed = core_reset_recent();
    if (reply.start !== 1'b1 || reply.done !== 1'b1 || reply.command !== sent.command
        || reply.hop !== 8'd0 || reply.address !== sent.address)
      fail($sformatf("ring reply %h to packet %h has wrong header fields", reply, sent));
    // a collect passes its data nibbles on before its check arrives, so the
    // node may already have written data, tag and a matching check
    if (!check_matches(sent)) begin
      if (!(reply.status == CHECK_MISMATCH || (reply.status == IN_RESET && reset_allowed)))
        fail($sformatf("packet %h with a wrong check came back with status %0d", sent, reply.status));
      if ((reply.data !== sent.data || reply.tag !== sent.tag || reply.check !== sent.check)
          && !(sent.command == COLLECT && check_matches(reply)))
        fail($sformatf("reply %h changed a packet whose check failed", reply));
      return;
    end
    if (!check_matches(reply))
      fail($sformatf("ring reply %h fails its check (%h expected)", reply, packet_check(reply)));
    if (reply.status == IN_RESET && !reset_allowed)
      fail($sformatf("ring reply %h says core in reset long after rst_n", reply));
    if (sent.command == COLLECT) begin
      if (!(reply.status inside {ACCEPTED, BUSY, NOT_READY, IN_RESET}))
        fail($sformatf("collect reply %h has status %0d", reply, reply.status));
      if (reply.status != ACCEPTED && (reply.data !== sent.data || reply.tag !== sent.tag))
        fail($sformatf("collect reply %h changed data without status 1", reply));
    end else begin
      if (!(reply.status inside {ACCEPTED, BUSY, IN_RESET}))
        fail($sformatf("reply %h to command %0d has status %0d", reply, sent.command, reply.status));
      if (reply.data !== sent.data || reply.tag !== sent.tag)
        fail($sformatf("reply %h changed the data of a command %0d packet", reply, sent.command));
    end
  endfunction

  task automatic transact(packet_t packet, output packet_t reply);
    int index;
    bit ok;
    ring_send(packet, index);
    ring_wait(index, reply, ok);
    if (!ok)
      fail($sformatf("no ring reply to packet %h", packet));
  endtask

  // every register access is served by one ring agent process, so its code is
  // generated once instead of at every call site
  int          agent_kind = 0;
  logic [11:0] agent_address = '0;
  logic [31:0] agent_data = '0;
  logic [7:0]  agent_tag = '0;
  logic [31:0] agent_expected = '0;
  logic [31:0] agent_mask = '0;
  int          agent_requests = 0;
  int          agent_served = 0;

  task automatic serve_write(logic [11:0] address, logic [31:0] value);
    packet_t sent;
    packet_t reply;
    sent = make_packet(WRITE, address, value);
    note_register_write(address, value);
    for (int attempt = 0; attempt < 40; attempt++) begin
      transact(sent, reply);
      check_reply(sent, reply);
      if (reply.status == ACCEPTED) begin
        confirm_register_write(address, value);
        return;
      end
      repeat (2) @(posedge ring_clk);
    end
    fail($sformatf("write of %h to %03h never accepted", value, address));
  endtask

  task automatic serve_read(logic [11:0] address, output logic [31:0] value, output logic [7:0] tag);
    packet_t request;
    packet_t collect;
    packet_t reply;
    int      request_index;
    int      collect_index;
    bit      ok;
    request = make_packet(READ, address, 32'h0);
    collect = make_packet(COLLECT, address, 32'h0);
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_send(request, request_index);
      ring_send(collect, collect_index);
      ring_wait(request_index, reply, ok);
      if (!ok)
        fail($sformatf("no reply to a read request of %03h", address));
      check_reply(request, reply);
      if (reply.status != ACCEPTED) begin
        ring_wait(collect_index, reply, ok);
        repeat (2) @(posedge ring_clk);
        continue;
      end
      for (int poll = 0; poll < 40; poll++) begin
        ring_wait(collect_index, reply, ok);
        if (!ok)
          fail($sformatf("no reply to a collect of %03h", address));
        check_reply(collect, reply);
        if (reply.status == ACCEPTED) begin
          value = reply.data;
          tag = reply.tag;
          if ((address < PROFILE_BASE || address >= 12'h400) && tag !== 8'd0)
            fail($sformatf("register read of %03h returned tag %h", address, tag));
          return;
        end
        ring_send(collect, collect_index);
      end
      fail($sformatf("read of %03h never served", address));
    end
    fail($sformatf("read request of %03h never accepted", address));
  endtask

  initial begin : ring_agent
    logic [31:0] value;
    logic [7:0]  tag;
    forever begin
      wait (agent_requests > agent_served);
      if (agent_kind == 0) begin
        serve_write(agent_address, agent_data);
      end else begin
        serve_read(agent_address, value, tag);
        agent_data = value;
        agent_tag = tag;
        if (agent_kind == 2 && (value & agent_mask) !== (agent_expected & agent_mask))
          fail($sformatf("register %03h reads %h, expected %h under mask %h", agent_address, value,
                         agent_expected, agent_mask));
      end
      agent_served++;
    end
  end

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    agent_kind = 0;
    agent_address = address;
    agent_data = value;
    agent_requests++;
    wait (agent_served == agent_requests);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, output logic [7:0] tag);
    agent_kind = 1;
    agent_address = address;
    agent_requests++;
    wait (agent_served == agent_requests);
    value = agent_data;
    tag = agent_tag;
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] value);
    logic [7:0] tag;
    read_register(address, value, tag);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    agent_kind = 2;
    agent_address = address;
    agent_expected = expected;
    agent_mask = mask;
    agent_requests++;
    wait (agent_served == agent_requests);
  endtask

  task automatic wait_status(int field, bit expected, int polls = 60);
    logic [31:0] value;
    for (int poll = 0; poll < polls; poll++) begin
      read_value(STATUS, value);
      if (value[field] == expected)
        return;
    end
    fail($sformatf("STATUS bit %0d never became %0d (STATUS %h)", field, expected, value));
  endtask

  // bench view of the groups, for the offer rules
  bit placed_groups [GROUPS];
  int placed_lags [GROUPS];
  bit offer_rules = 1'b0;
  int dwell_setting = 6;

  // removals that may come, and those that must come before the next group update
  bit [3:0] removal_expected = 4'h0;
  bit [3:0] removal_due = 4'h0;
  bit       soft_reset_pending = 1'b0;
  longint   first_removal_cycle = -1;

  // groups that the equalizer holds, placed by updates and dropped by removals
  bit [3:0] equalizer_groups = 4'h0;
  int       equalizer_lags [GROUPS];

  // tap-update port state, kept by the port monitor below
  bit          tap_pending = 1'b0;
  logic [63:0] tap_last = '0;

  function automatic bit group_offered(int group);
    return tap_pending && !payload_is_removal(tap_last) && payload_group(tap_last) == group;
  endfunction

  function automatic void soft_reset_landed();
    removal_expected = 4'hf;
    removal_due = 4'hf;
    soft_reset_pending = 1'b0;
  endfunction

  // a register write as the ring agent sends it
  function automatic void note_register_write(logic [11:0] address, logic [31:0] value);
    int group;
    int lag;
    if (address == COMMAND && value[0])
      soft_reset_pending = 1'b1;
    if (address < 12'h010 || address > 12'h01f || address[1:0] != 2'd0)
      return;
    group = int'(address[3:2]);
    lag = int'(value[9:0]);
    if (value[16]) begin
      // ignored while a removal of the group is queued or at the port
      if (lag >= FIRST_LAG && lag <= LAST_LAG - 1 && !removal_expected[group] && !soft_reset_pending) begin
        placed_groups[group] = 1'b1;
        placed_lags[group] = lag;
      end
    end else begin
      if (placed_groups[group] && !group_offered(group))
        removal_expected[group] = 1'b1;
      placed_groups[group] = 1'b0;
    end
  endfunction

  // once the write is accepted, the removal that it queued is due
  function automatic void confirm_register_write(logic [11:0] address, logic [31:0] value);
    int group;
    if (address < 12'h010 || address > 12'h01f || address[1:0] != 2'd0 || value[16])
      return;
    group = int'(address[3:2]);
    removal_due[group] = removal_expected[group];
  endfunction

  function automatic void clear_groups();
    for (int g = 0; g < GROUPS; g++) begin
      placed_groups[g] = 1'b0;
      placed_lags[g] = 0;
    end
  endfunction

  function automatic int lowest_free_group();
    for (int g = 0; g < GROUPS; g++)
      if (!placed_groups[g])
        return g;
    return -1;
  endfunction

  function automatic void check_offer(logic [63:0] payload);
    int group;
    int lag;
    int distance;
    group = payload_group(payload);
    lag = payload_lag(payload);
    if (lag < FIRST_LAG || lag > LAST_LAG - 1)
      fail($sformatf("offer %h has lag %0d outside 8 to 518", payload, lag));
    if (removal_due != 4'h0 && !soft_reset_pending)
      fail($sformatf("offer %h comes before the removals of groups %b", payload, removal_due));
    if (!offer_rules)
      return;
    if (group != lowest_free_group())
      fail($sformatf("offer %h is for group %0d, lowest free group is %0d", payload, group, lowest_free_group()));
    for (int g = 0; g < GROUPS; g++) begin
      distance = lag - placed_lags[g];
      if (placed_groups[g] && distance >= -1 && distance <= 1)
        fail($sformatf("offer %h at lag %0d overlaps group %0d at lag %0d", payload, lag, g, placed_lags[g]));
    end
    if (payload_dwell(payload) < (1 << dwell_setting))
      fail($sformatf("offer %h has a dwell of %0d sweeps, below 2^%0d", payload, payload_dwell(payload), dwell_setting));
  endfunction

  function automatic void check_removal(logic [63:0] payload);
    int group;
    group = payload_group(payload);
    if (payload !== removal_payload(group))
      fail($sformatf("removal %h has fields other than the group index", payload));
    if (soft_reset_pending && group == 0)
      soft_reset_landed();
    if (!removal_expected[group])
      fail($sformatf("removal of group %0d that was not queued (queued %b)", group, removal_expected));
    for (int lower = 0; lower < group; lower++)
      if (removal_due[lower])
        fail($sformatf("removal of group %0d offered before that of group %0d", group, lower));
    if (first_removal_cycle < 0)
      first_removal_cycle = core_cycles - core_edge_at_rise;
  endfunction

  // groups as placed in each core cycle, for updates that meet aimed writes
  bit     aim_on = 1'b0;
  int     aim_lag [GROUPS];
  longint aim_from [GROUPS];
  longint aim_until [GROUPS];
  int     removal_first = -1;
  string  aim_what = "";

  function automatic void aim_clear();
    for (int g = 0; g < GROUPS; g++) begin
      aim_lag[g] = 0;
      aim_from[g] = -1;
      aim_until[g] = -1;
    end
    removal_first = -1;
  endfunction

  function automatic bit aim_placed(int group, longint cycle);
    return aim_from[group] >= 0 && cycle >= aim_from[group] && (aim_until[group] < 0 || cycle < aim_until[group]);
  endfunction

  function automatic void aimed_accept(logic [63:0] payload);
    if (!aim_on)
      return;
    aim_lag[payload_group(payload)] = payload_lag(payload);
    aim_from[payload_group(payload)] = core_cycles + 1;
    if (aim_until[payload_group(payload)] <= core_cycles + 1)
      aim_until[payload_group(payload)] = -1;
  endfunction

  // "a removal always precedes the next group update", and the offered taps
  // overlap no group that is placed in the cycle in which tap_valid rises
  function automatic void check_aimed_offer(logic [63:0] payload);
    int lag;
    if (!aim_on)
      return;
    lag = payload_lag(payload);
    if (removal_first >= 0 && payload_group(payload) == removal_first)
      fail($sformatf("%s: update %h for group %0d offered in core cycle %0d before the removal that its GROUP write queued",
                     aim_what, payload, removal_first, core_cycles));
    for (int g = 0; g < GROUPS; g++)
      if (aim_placed(g, core_cycles) && lag - aim_lag[g] >= -1 && lag - aim_lag[g] <= 1)
        fail($sformatf("%s: update %h offered in core cycle %0d overlaps group %0d, placed at lag %0d from cycle %0d",
                       aim_what, payload, core_cycles, g, aim_lag[g], aim_from[g]));
  endfunction

  function automatic void check_aimed_removal(logic [63:0] payload);
    if (aim_on && payload_group(payload) == removal_first)
      removal_first = -1;
  endfunction

  // tap-update port, with the equalizer taking removals by their own policy
  int          ready_mode = READY_NEVER;
  int          ready_delay = 0;
  int          removal_ready = REMOVAL_PROMPT;
  int          offer_age = 0;
  bit          offer_may_drop = 1'b0;
  logic [63:0] offers [$];
  logic [63:0] accepts [$];
  logic [63:0] removals [$];
  logic [63:0] tap_events [$];

  // READY_AT and REMOVAL_AT take the offer in a chosen core cycle, then
  // switch to the given mode
  longint      ready_cycle = 0;
  int          ready_then = READY_NEVER;
  longint      removal_cycle = 0;
  int          removal_then = REMOVAL_PROMPT;

  // core cycle of each new update, removal and acceptance
  longint      offer_cycles [$];
  longint      removal_cycles [$];
  logic [63:0] removal_payloads [$];
  longint      accept_cycles [$];

  // tap_ready raised for one edge outside the equalizer's policy, and the
  // port as the equalizer sees it at that edge
  bit          ready_forced = 1'b0;
  bit          reset_probe = 1'b0;
  longint      reset_edge = -1;
  logic        valid_at_reset_edge = 1'b0;
  logic        ready_at_reset_edge = 1'b0;
  real         reset_lead = 0.0;
  int          reset_takes = 0;

  always @(negedge core_clk) begin
    bit ready_next;
    bit accepted;
    bit new_offer;
    bit valid;
    bit removal;
    int group;
    valid = monitors_on && rst_n && !core_reset_window() && tap_valid === 1'b1;
    if (monitors_on && core_reset_window() && reset_judged()
        && ((tap_valid !== 1'b0) ^ (broken(26) && reset_probe)))
      fail("tap_valid is high while the core is in reset");
    if (monitors_on && rst_n && tap_pending && soft_reset_pending && tap_valid !== 1'b1)
      soft_reset_landed();
    if (monitors_on && rst_n && tap_pending && !offer_may_drop) begin
      if (tap_valid !== 1'b1)
        fail($sformatf("offer %h withdrawn before it was accepted", tap_last));
      else if (tap_data !== tap_last)
        fail($sformatf("tap_data changed from %h to %h while offered", tap_last, tap_data));
    end
    new_offer = valid && !tap_pending;
    removal = valid && payload_is_removal(tap_data);
    group = payload_group(tap_data);
    if (new_offer)
      offer_age = 0;
    else if (valid)
      offer_age++;
    if (removal) begin
      case (removal_ready)
        REMOVAL_PROMPT: ready_next = 1'b1;
        REMOVAL_RANDOM: ready_next = random32() % 3 == 0;
        REMOVAL_AT: ready_next = core_cycles >= removal_cycle;
        default: ready_next = 1'b0;
      endcase
    end else begin
      case (ready_mode)
        READY_ALWAYS: ready_next = 1'b1;
        READY_DELAY: ready_next = valid && offer_age >= ready_delay;
        READY_RANDOM: ready_next = random32() % 3 == 0;
        READY_ONCE: ready_next = valid;
        READY_AT: ready_next = valid && core_cycles >= ready_cycle;
        default: ready_next = 1'b0;
      endcase
    end
    tap_ready <= ready_next || ready_forced;
    accepted = valid && ready_next;
    if (new_offer) begin
      if (removal) begin
        removal_cycles.push_back(core_cycles);
        removal_payloads.push_back(tap_data);
        check_removal(tap_data);
        check_aimed_removal(tap_data);
      end else begin
        offers.push_back(tap_data);
        offer_cycles.push_back(core_cycles);
        check_offer(tap_data);
        check_aimed_offer(tap_data);
      end
    end
    if (accepted) begin
      tap_events.push_back(tap_data);
      if (removal) begin
        if (removal_ready == REMOVAL_AT)
          removal_ready = removal_then;
        removals.push_back(tap_data);
        removal_expected[group] = 1'b0;
        removal_due[group] = 1'b0;
        equalizer_groups[group] = 1'b0;
      end else begin
        if (equalizer_groups[group])
          fail($sformatf("update %h accepted while the equalizer still holds group %0d at lag %0d",
                         tap_data, group, equalizer_lags[group]));
        equalizer_groups[group] = 1'b1;
        equalizer_lags[group] = payload_lag(tap_data);
        accepts.push_back(tap_data);
        accept_cycles.push_back(core_cycles);
        placed_groups[group] = 1'b1;
        placed_lags[group] = payload_lag(tap_data);
        aimed_accept(tap_data);
        if (ready_mode == READY_ONCE)
          ready_mode = READY_NEVER;
        if (ready_mode == READY_AT)
          ready_mode = ready_then;
      end
    end
    tap_pending = valid && !accepted;
    tap_last = tap_data;
  end

  // the equalizer samples the port at the rising edge, where rst_n must
  // already have pulled tap_valid low
  always @(posedge core_clk) begin
    if (monitors_on && !rst_n && reset_judged()) begin
      if (tap_valid === 1'b1 && tap_ready === 1'b1) begin
        reset_takes++;
        tap_events.push_back(tap_data);
        equalizer_groups[payload_group(tap_data)] = !payload_is_removal(tap_data);
        equalizer_lags[payload_group(tap_data)] = payload_lag(tap_data);
      end
      if ((tap_valid !== 1'b0) ^ (broken(27) && reset_probe))
        fail($sformatf("tap_valid is %b at a rising core edge %0.3f ns after rst_n fell", tap_valid,
                       $realtime - reset_fall_time));
    end
    if (core_cycles == reset_edge) begin
      valid_at_reset_edge = tap_valid;
      ready_at_reset_edge = tap_ready;
      reset_lead = rst_n ? -1.0 : $realtime - reset_fall_time;
      ready_forced = 1'b0;
      reset_probe = 1'b0;
    end
  end

  task automatic wait_removals(int cycles, string what);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (removal_expected == 4'h0)
        return;
      @(posedge core_clk);
    end
    fail($sformatf("removals of groups %b not taken within %0d core cycles (%s)", removal_expected, cycles, what));
  endtask

  task automatic wait_offers(int count, int cycles, string what);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (offers.size() >= count)
        return;
      @(posedge core_clk);
    end
    fail($sformatf("no offer within %0d core cycles (%s)", cycles, what));
  endtask

  task automatic wait_accepts(int count, int cycles, string what);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (accepts.size() >= count)
        return;
      @(posedge core_clk);
    end
    fail($sformatf("only %0d of %0d updates accepted within %0d core cycles (%s)",
                   accepts.size(), count, cycles, what));
  endtask

  // resets
  // keep_ring leaves the nibbles queued for ring_in running across the reset
  task automatic apply_reset(real length, bit keep_ring = 1'b0);
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    ring_edge_at_fall = ring_edges;
    ring_open = 1'b0;
    ring_idle_run = 0;
    if (!keep_ring)
      tx_nibbles.delete();
    replies.delete();
    sent_packets = 0;
    ring_epoch++;
    clear_groups();
    dwell_setting = 6;
    removal_expected = 4'hf;
    removal_due = 4'hf;
    soft_reset_pending = 1'b0;
    first_removal_cycle = -1;
    #(length);
    rst_n = 1'b1;
    core_edge_at_rise = core_cycles;
    ring_edge_at_rise = ring_edges;
    // release after 2 ring edges, then 19 idle nibbles, and a margin of 3
    if (!keep_ring)
      ring_quiet_until = ring_edges + 2 + IDLE_TO_OPEN + 3;
  endtask

  task automatic settle_after_reset();
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    monitors_on = 1'b1;
  endtask

  task automatic write_control(int dwell, int step, bit hold = 1'b0, bit enable = 1'b1);
    write_register(CONTROL, control_value(dwell, step, hold, enable));
    dwell_setting = dwell;
  endtask

  task automatic soft_reset();
    offer_may_drop = 1'b1;
    write_register(COMMAND, SOFT_RESET);
    clear_groups();
    repeat (40) @(posedge core_clk);
    if (removal_ready == REMOVAL_PROMPT)
      wait_removals(400, "soft reset");
    offer_may_drop = 1'b0;
  endtask

  task automatic place_group(int group, int lag, int coefficient0 = 0, int coefficient1 = 0);
    write_register(group_address(group), (32'h1 << 16) | 32'(lag));
    if (coefficient0 != 0)
      write_register(coefficient_address(group, 0), 32'(coefficient0));
    if (coefficient1 != 0)
      write_register(coefficient_address(group, 1), 32'(coefficient1));
  endtask

  // the group is offered again as soon as the write lands, before its reply
  // returns, so the ring agent frees it in the bench view before sending
  task automatic remove_group(int group);
    write_register(group_address(group), 32'h0);
  endtask

  task automatic read_coefficient(int group, int tap, output int value);
    logic [31:0] raw;
    read_value(coefficient_address(group, tap), raw);
    if (raw[31:9] !== {23{raw[9]}})
      fail($sformatf("COEF%0d[%0d] reads %h, not sign-extended", tap, group, raw));
    value = int'($signed(raw));
  endtask

  task automatic read_profile(int lag, output logic [31:0] value, output logic [7:0] tag);
    read_register(profile_address(lag), value, tag);
  endtask

  task automatic wait_generation(int increase, int polls = 40);
    logic [31:0] first;
    logic [31:0] value;
    read_value(GENERATION, first);
    for (int poll = 0; poll < polls; poll++) begin
      wait_ns(500.0);
      read_value(GENERATION, value);
      if (value[15:0] - first[15:0] >= 16'(increase))
        return;
    end
    fail($sformatf("GENERATION stayed at %0d", value));
  endtask

  // the echo that a placed lag belongs to, or -1
  function automatic int echo_of_lag(int lag);
    for (int k = 0; k < echo_count; k++)
      if (lag == echo_lag[k] || lag == echo_lag[k] - 1)
        return k;
    return -1;
  endfunction

  // a dwell adds only its first 2^dwell sweeps, however long it grows
  function automatic int accumulated_sweeps(logic [63:0] payload);
    if (payload_dwell(payload) < (1 << dwell_setting))
      return payload_dwell(payload);
    return 1 << dwell_setting;
  endfunction

  // a clean echo adds 5 * amplitude per residual and sweep, 8 residuals
  function automatic void check_peak_size(logic [31:0] value, int amplitude, int sweeps, string what);
    longint expected;
    expected = 40 * longint'(amplitude) * sweeps;
    if (amplitude > 0 ? $signed(value) <= 0 : $signed(value) >= 0)
      fail($sformatf("%s: accumulator %0d has the wrong sign for amplitude %0d", what, $signed(value), amplitude));
    if (magnitude(value) * 2 < (expected < 0 ? -expected : expected)
        || magnitude(value) * 2 > 3 * (expected < 0 ? -expected : expected))
      fail($sformatf("%s: accumulator %0d, expected about %0d", what, $signed(value), expected));
  endfunction

  // coefficients converge to 16 times the echo amplitude at the echo's tap
  task automatic check_coefficients(int tolerance);
    int value;
    int expected;
    for (int g = 0; g < GROUPS; g++) begin
      if (!placed_groups[g])
        continue;
      for (int tap = 0; tap < 2; tap++) begin
        expected = 0;
        for (int k = 0; k < echo_count; k++)
          if (echo_lag[k] == placed_lags[g] + tap)
            expected += 16 * echo_amplitude[k];
        read_coefficient(g, tap, value);
        if (value - expected > tolerance || expected - value > tolerance)
          fail($sformatf("COEF%0d[%0d] at lag %0d is %0d, expected %0d", tap, g, placed_lags[g] + tap, value, expected));
      end
    end
  endtask

  task automatic check_status_clean(bit sweeping);
    logic [31:0] value;
    read_value(STATUS, value);
    if (value[3:0] !== 4'hf || value[MISALIGNED] || value[OVERFLOW] || !value[STARTED]
        || !value[HISTORY_FULL] || value[SWEEPING] !== sweeping)
      fail($sformatf("STATUS %h in steady traffic", value));
  endtask

  // workload with four echoes, throughput and adaptation
  task automatic test_workload();
    int          lags [4] = '{23, 146, 309, 471};
    int          amplitudes [4] = '{4, -3, 3, 2};
    logic [31:0] sweeps_start;
    logic [31:0] sweeps_end;
    logic [31:0] value;
    logic [7:0]  tag;
    longint      cycles_start;
    longint      cycles_end;
    real         figure;
    bit          found [4];
    int          echo;
    int          held [8];
    int          now;
    set_echoes(4, lags, amplitudes);
    expect_register(CONTROL, CONTROL_RESET);
    ready_mode = READY_ALWAYS;
    offer_rules = 1'b1;
    start_traffic(1'b1);
    wait_status(SWEEPING, 1'b1);

    // throughput window over the four placements
    cycles_start = core_cycles;
    read_value(SWEEPS, sweeps_start);
    wait_accepts(4, 20000, "four placements");
    wait_core(2000);
    cycles_end = core_cycles;
    read_value(SWEEPS, sweeps_end);
    figure = 512.0 * real'(sweeps_end - sweeps_start) / real'(cycles_end - cycles_start);
    $display("FIGURE lag_updates_per_cycle %0.3f", figure);
    note($sformatf("%0d sweeps in %0d core cycles", sweeps_end - sweeps_start, cycles_end - cycles_start));
    if (figure < 15.8)
      fail($sformatf("lag_updates_per_cycle %0.3f is below 15.8", figure));
    if (sweeps_end > 32'(core_cycles / 32) || (sweeps_end - sweeps_start) * 32 > 32'(cycles_end - cycles_start + 64))
      fail($sformatf("SWEEPS %0d and %0d: more sweeps than 32-cycle slots", sweeps_start, sweeps_end));

    foreach (found[k])
      found[k] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      note($sformatf("placed group %0d at lag %0d, peak %0d over %0d sweeps", payload_group(accepts[i]),
                     payload_lag(accepts[i]), $signed(payload_value(accepts[i])), payload_dwell(accepts[i])));
      echo = echo_of_lag(payload_lag(accepts[i]));
      if (echo < 0 || found[echo])
        fail($sformatf("update %h is not at a new echo", accepts[i]));
      found[echo] = 1'b1;
      check_peak_size(payload_value(accepts[i]), echo_amplitude[echo], accumulated_sweeps(accepts[i]), "placement peak");
    end

    // residual after placement
    wait_generation(2);
    for (int k = 0; k < 4; k++) begin
      read_profile(lags[k], value, tag);
      if (magnitude(value) * 4 > 40 * 64 * (amplitudes[k] < 0 ? -amplitudes[k] : amplitudes[k]))
        fail($sformatf("profile at echo lag %0d is still %0d after placement", lags[k], $signed(value)));
    end
    check_coefficients(12);
    check_status_clean(1'b1);
    expect_register(STATUS, 32'h0000_0f00, 32'h0000_1f00);

    // R12, a long idle holds the coefficients
    stop_traffic();
    wait_ns(200.0);
    for (int g = 0; g < 4; g++)
      read_coefficient(g, 0, held[g]);
    wait_ns(2000.0);
    for (int g = 0; g < 4; g++) begin
      read_coefficient(g, 0, now);
      if (now != held[g])
        fail($sformatf("COEF0[%0d] moved from %0d to %0d with no words arriving", g, held[g], now));
    end
  endtask

  // bit-exact cases at the first dwell after a reset, matched against every word that can be newest
  function automatic logic [63:0] offer_candidates(int case_index, logic [63:0] payload, int sweeps);
    logic [63:0] candidates;
    candidates = '0;
    for (int word = FIRST_CANDIDATE; word < CASE_WORDS; word++)
      if (expect_entry(case_index, word, 0) == 1
          && expect_entry(case_index, word, 1) == 32'(payload_group(payload))
          && expect_entry(case_index, word, 2) == 32'(payload_lag(payload))
          && expect_entry(case_index, word, 3) * 32'(sweeps) == payload_value(payload))
        candidates[word] = 1'b1;
    return candidates;
  endfunction

  function automatic logic [63:0] profile_candidates(int case_index, int slot, logic [31:0] value, int sweeps);
    logic [63:0] candidates;
    candidates = '0;
    for (int word = FIRST_CANDIDATE; word < CASE_WORDS; word++)
      if (expect_entry(case_index, word, 0) == 1
          && expect_entry(case_index, word, 4 + slot) * 32'(sweeps) == value)
        candidates[word] = 1'b1;
    return candidates;
  endfunction

  task automatic load_case(int case_index);
    logic [31:0] group;
    write_control(int'(setup_entry(case_index, 0)[11:8]), int'(setup_entry(case_index, 0)[7:4]));
    for (int g = 0; g < GROUPS; g++) begin
      group = setup_entry(case_index, 2 + g);
      if (group[16])
        place_group(g, int'(group[9:0]), int'($signed(setup_entry(case_index, 6 + g))),
                    int'($signed(setup_entry(case_index, 10 + g))));
    end
  endtask

  task automatic run_case(int case_index);
    logic [63:0] payload;
    logic [63:0] candidates;
    logic [31:0] value;
    logic [7:0]  tag;
    int          sweeps;
    int          lag;
    int          first;
    source_case = 1'b1;
    case_number = case_index;
    echo_count = 0;
    ready_mode = READY_NEVER;
    offer_rules = 1'b1;
    first = offers.size();
    start_traffic(1'b1);
    wait_offers(first + 1, 4000, $sformatf("case %0d", case_index));
    payload = offers[first];
    sweeps = payload_dwell(payload);
    if (sweeps != 1 << dwell_setting)
      fail($sformatf("case %0d: first dwell after reset was %0d sweeps", case_index, sweeps));
    candidates = offer_candidates(case_index, payload, sweeps);
    if (candidates == 0)
      fail($sformatf("case %0d: offer %h (lag %0d, peak %0d) matches no word; word 12 gives lag %0d, peak %0d",
                     case_index, payload, payload_lag(payload), $signed(payload_value(payload)),
                     expect_entry(case_index, 12, 2), $signed(expect_entry(case_index, 12, 3))));
    for (int slot = 0; slot < PROFILE_LAGS; slot++) begin
      lag = int'(setup_entry(case_index, 16 + slot));
      read_profile(lag, value, tag);
      if (tag !== 8'd1)
        fail($sformatf("case %0d: profile read of lag %0d has tag %0d, expected 1", case_index, lag, tag));
      candidates &= profile_candidates(case_index, slot, value, sweeps);
      if (candidates == 0)
        fail($sformatf("case %0d: profile at lag %0d is %0d, matching no word that also fits the offer",
                       case_index, lag, $signed(value)));
    end
    note($sformatf("case %0d: offer %h matches, newest word among %b", case_index, payload, candidates));
    expect_register(GENERATION, 32'd1);
  endtask

  // a profile read across swaps must be a whole number of sweeps of the constant word
  function automatic int sweeps_of(int case_index, int slot, logic [31:0] value);
    longint single;
    single = longint'($signed(expect_entry(case_index, 20, 4 + slot)));
    if (single == 0)
      return value == 0 ? 0 : -1;
    if (longint'($signed(value)) % single != 0)
      return -1;
    return int'(longint'($signed(value)) / single);
  endfunction

  function automatic int strongest_slot(int case_index);
    int best;
    best = 0;
    for (int slot = 1; slot < PROFILE_LAGS; slot++)
      if (magnitude(expect_entry(case_index, 20, 4 + slot)) > magnitude(expect_entry(case_index, 20, 4 + best)))
        best = slot;
    return best;
  endfunction

  task automatic register_map_checks();
    packet_t     sent;
    packet_t     reply;
    logic [31:0] value;
    logic [7:0]  tag;
    logic [11:0] unmapped [6] = '{12'h005, 12'h013, 12'h020, 12'h1ff, 12'h400, 12'hfff};
    expect_register(CONTROL, CONTROL_RESET);
    expect_register(COMMAND, 32'h0);
    expect_register(GENERATION, 32'h0);
    expect_register(SWEEPS, 32'h0);
    wait_status(0, 1'b1);
    expect_register(STATUS, 32'h0000_000f, 32'h0000_3fff);
    for (int g = 0; g < GROUPS; g += 3) begin
      expect_register(group_address(g), 32'h0);
      expect_register(coefficient_address(g, 0), 32'h0);
      expect_register(coefficient_address(g, 1), 32'h0);
    end
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hdead_beef);
      expect_register(unmapped[i], 32'h0);
    end

    // read-only and illegal writes
    write_register(STATUS, 32'hffff_ffff);
    write_register(GENERATION, 32'hffff_ffff);
    write_register(SWEEPS, 32'hffff_ffff);
    expect_register(STATUS, 32'h0000_000f, 32'h0000_3fff);
    expect_register(GENERATION, 32'h0);
    expect_register(SWEEPS, 32'h0);
    write_register(group_address(3), 32'h0001_0207);
    write_register(group_address(3), 32'h0001_0007);
    expect_register(group_address(3), 32'h0);
    write_register(group_address(3), 32'h0001_0206);
    expect_register(group_address(3), 32'h0001_0206);
    expect_register(STATUS, 32'h0000_0800, 32'h0000_0f00);
    write_register(coefficient_address(3, 0), 32'h0000_03ff);
    write_register(coefficient_address(3, 1), 32'habcd_e9ff);
    expect_register(coefficient_address(3, 0), 32'hffff_ffff);
    expect_register(coefficient_address(3, 1), 32'h0000_01ff);
    write_register(group_address(3), 32'h0);
    expect_register(group_address(3), 32'h0);
    expect_register(coefficient_address(3, 0), 32'h0);
    expect_register(coefficient_address(3, 1), 32'h0);
    write_register(coefficient_address(1, 1), 32'h0000_0200);
    expect_register(coefficient_address(1, 1), 32'hffff_fe00);
    write_register(group_address(1), 32'h0001_0008);
    expect_register(group_address(1), 32'h0001_0008);
    expect_register(coefficient_address(1, 1), 32'h0);
    write_register(group_address(1), 32'h0);
    write_register(CONTROL, 32'hffff_f5a4);
    expect_register(CONTROL, 32'h0000_05a0, CONTROL_MASK);
    write_register(COMMAND, 32'h0);
    expect_register(COMMAND, 32'h0);
    expect_register(CONTROL, 32'h0000_05a0, CONTROL_MASK);

    // hop count, done and no-operation packets pass the node
    sent = make_packet(WRITE, CONTROL, 32'h0000_0621, 8'd5);
    transact(sent, reply);
    sent.hop = 8'd4;
    if (reply !== sent)
      fail($sformatf("packet for a later node came back as %h, expected %h", reply, sent));
    sent = make_packet(WRITE, CONTROL, 32'h0000_0621);
    sent.done = 1'b1;
    sent.status = ACCEPTED;
    transact(sent, reply);
    if (reply !== sent)
      fail($sformatf("finished packet came back as %h", reply));
    sent = make_packet(NOP, CONTROL, 32'h0000_0621);
    transact(sent, reply);
    if (reply !== sent)
      fail($sformatf("no-operation packet came back as %h", reply));
    expect_register(CONTROL, 32'h0000_05a0, CONTROL_MASK);

    // the profile set is undefined before the first swap, but the read is served
    read_profile(100, value, tag);
    if (tag !== 8'd0)
      fail($sformatf("profile read before any swap has tag %0d", tag));
  endtask

  task automatic test_exact();
    logic [31:0] value;
    logic [31:0] generation;
    logic [7:0]  tag;
    logic [63:0] payload;
    int          sweeps;
    int          common;
    int          lag;
    int          slot;
    int          tag_sweeps [256];
    packet_t     request;
    packet_t     write;
    packet_t     collect;
    packet_t     reply;
    int          request_index;
    int          write_index;
    int          collect_index;
    bit          ok;
    register_map_checks();

    // R10, first dwell after rst_n and then after soft resets
    load_case(0);
    run_case(0);
    for (int c = 1; c < 4; c++) begin
      stop_traffic();
      soft_reset();
      expect_register(GENERATION, 32'h0);
      load_case(c);
      run_case(c);
    end

    // group writes that meet the pending offer of case 3
    payload = offers[offers.size() - 1];
    offer_rules = 1'b0;
    write_register(group_address(1), 32'h0001_0040);
    expect_register(group_address(1), 32'h0001_0040);
    expect_register(STATUS, 32'h0000_1f00, 32'h0000_1f00);
    write_register(group_address(1), 32'h0);
    expect_register(group_address(1), 32'h0);
    expect_register(STATUS, 32'h0000_1d00, 32'h0000_1f00);
    if (tap_data !== payload || tap_valid !== 1'b1)
      fail("a GROUP write changed the pending offer");
    ready_mode = READY_ONCE;
    wait_accepts(accepts.size() + 1, 200, "case 3 acceptance");
    expect_register(group_address(1), 32'h0001_0000 | 32'(payload_lag(payload)));
    expect_register(coefficient_address(1, 0), 32'h0);
    expect_register(coefficient_address(1, 1), 32'h0);

    // case 4 with new coefficients, then a held profile
    for (int g = 2; g < GROUPS; g++)
      for (int tap = 0; tap < 2; tap++)
        if (setup_entry(4, 6 + 4 * tap + g) != setup_entry(3, 6 + 4 * tap + g))
          write_register(coefficient_address(g, tap), setup_entry(4, 6 + 4 * tap + g));
    wait_generation(2);
    write_control(2, 0, 1'b1);
    read_value(GENERATION, generation);
    common = 0;
    for (slot = 0; slot < PROFILE_LAGS; slot++) begin
      lag = int'(setup_entry(4, 16 + slot));
      read_profile(lag, value, tag);
      if (tag !== generation[7:0])
        fail($sformatf("held profile read of lag %0d has tag %0d, GENERATION %0d", lag, tag, generation));
      sweeps = sweeps_of(4, slot, value);
      if (sweeps < 0 || (sweeps != 0 && common != 0 && sweeps != common))
        fail($sformatf("held profile at lag %0d is %0d, not %0d sweeps of %0d", lag, $signed(value),
                       common, $signed(expect_entry(4, 20, 4 + slot))));
      if (sweeps != 0)
        common = sweeps;
    end
    if (common != 4)
      fail($sformatf("held profile has %0d sweeps, dwell is 4", common));
    expect_register(GENERATION, generation);

    // R7: reads across swaps at a 1-sweep dwell carry their own generation
    write_control(0, 0);
    slot = strongest_slot(4);
    lag = int'(setup_entry(4, 16 + slot));
    foreach (tag_sweeps[i])
      tag_sweeps[i] = 0;
    for (int i = 0; i < 6; i++) begin
      read_profile(lag, value, tag);
      sweeps = sweeps_of(4, slot, value);
      if (sweeps != 1)
        fail($sformatf("1-sweep dwell profile at lag %0d is %0d (tag %0d), %0d sweeps", lag, $signed(value), tag,
                       sweeps));
      if (tag_sweeps[tag] != 0 && tag_sweeps[tag] != sweeps)
        fail($sformatf("two reads of generation %0d disagree", tag));
      tag_sweeps[tag] = sweeps;
    end

    // R7: read request at a 1-sweep dwell, a register write behind it, then the collect
    request = make_packet(READ, profile_address(lag), 32'h0);
    write = make_packet(WRITE, CONTROL, control_value(0, 0, 1'b1, 1'b1));
    collect = make_packet(COLLECT, profile_address(lag), 32'h0);
    ring_send(request, request_index);
    ring_send(write, write_index);
    ring_send(collect, collect_index);
    ring_wait(request_index, reply, ok);
    check_reply(request, reply);
    if (reply.status != ACCEPTED)
      fail($sformatf("read request at a 1-sweep dwell got status %0d", reply.status));
    ring_wait(write_index, reply, ok);
    check_reply(write, reply);
    if (reply.status != ACCEPTED)
      write_register(CONTROL, control_value(0, 0, 1'b1, 1'b1));
    ring_wait(collect_index, reply, ok);
    check_reply(collect, reply);
    for (int poll = 0; poll < 20 && reply.status != ACCEPTED; poll++) begin
      transact(collect, reply);
      check_reply(collect, reply);
    end
    if (reply.status != ACCEPTED)
      fail("profile read at a 1-sweep dwell never served");
    sweeps = sweeps_of(4, slot, reply.data);
    if (sweeps != 1)
      fail($sformatf("profile read behind a write is %0d, %0d sweeps", $signed(reply.data), sweeps));
    expect_register(CONTROL, control_value(0, 0, 1'b1, 1'b1), CONTROL_MASK);
    read_value(GENERATION, generation);
    wait_ns(1000.0);
    read_profile(lag, value, tag);
    if (tag !== generation[7:0])
      fail($sformatf("profile read with hold has tag %0d, GENERATION %0d", tag, generation));
    expect_register(GENERATION, generation);
    check_status_clean(1'b1);

    check_extended_dwell(1'b0);
    check_extended_dwell(1'b1);
  endtask

  // the first dwell of case 3 held open for about 130 sweeps, by hold or by a
  // removal that the equalizer leaves waiting, still holds exactly 4 sweeps
  task automatic check_extended_dwell(bit by_removal);
    logic [63:0] payload;
    logic [31:0] value;
    logic [31:0] sweeps;
    logic [7:0]  tag;
    logic [63:0] candidates;
    int          first;
    int          events;
    int          lag;
    int          free_group;
    string       what;
    what = by_removal ? "dwell held by a removal" : "dwell held by hold";
    stop_traffic();
    soft_reset();
    load_case(3);
    if (!by_removal)
      write_control(2, 0, 1'b1);

    // The held removal comes from placing and clearing a group that case 3
    // leaves free, after the soft reset's removals are taken, because GROUP
    // writes that place a group are ignored while those removals wait.
    free_group = 0;
    if (by_removal) begin
      while (setup_entry(3, 2 + free_group)[16])
        free_group++;
      removal_ready = REMOVAL_HELD;
      place_group(free_group, 200);
      remove_group(free_group);
      wait_core(20);
      if (tap_valid !== 1'b1 || tap_data !== removal_payload(free_group))
        fail($sformatf("%s: tap_valid %b, tap_data %h after GROUP[%0d] was cleared with removals held", what, tap_valid,
                       tap_data, free_group));
    end
    source_case = 1'b1;
    case_number = 3;
    echo_count = 0;
    ready_mode = READY_NEVER;
    offer_rules = 1'b1;
    first = offers.size();
    events = tap_events.size();
    start_traffic(1'b1);
    wait_ns(4000.0);
    read_value(SWEEPS, sweeps);
    if (sweeps < 64)
      fail($sformatf("%s: only %0d sweeps", what, sweeps));
    expect_register(GENERATION, 32'h0);
    if (offers.size() != first)
      fail($sformatf("%s: offer %h while the dwell must grow", what, offers[first]));
    if (by_removal)
      removal_ready = REMOVAL_PROMPT;
    else
      write_control(2, 0, 1'b0);
    wait_offers(first + 1, 4000, what);
    payload = offers[first];
    if (by_removal && ((tap_events.size() != events + 1 || tap_events[events] !== removal_payload(free_group)
                        || payload_dwell(payload) <= 64) ^ broken(30)))
      fail($sformatf("%s: %0d tap events before offer %h after %0d sweeps, expected the removal of group %0d alone and a dwell held open",
                     what, tap_events.size() - events, payload, payload_dwell(payload), free_group));
    if (payload_dwell(payload) <= 64)
      fail($sformatf("%s: offer %h has a dwell of %0d sweeps, expected a dwell held open", what, payload,
                     payload_dwell(payload)));
    candidates = offer_candidates(3, payload, 4);
    if (candidates == 0)
      fail($sformatf("%s: offer %h (peak %0d after %0d sweeps) is not 4 sweeps of case 3 (%0d)", what, payload,
                     $signed(payload_value(payload)), payload_dwell(payload),
                     4 * $signed(expect_entry(3, 20, 3))));
    for (int slot = 0; slot < PROFILE_LAGS; slot += by_removal ? 4 : 1) begin
      lag = int'(setup_entry(3, 16 + slot));
      read_profile(lag, value, tag);
      if (tag !== 8'd1)
        fail($sformatf("%s: profile read of lag %0d has tag %0d, expected 1", what, lag, tag));
      candidates &= profile_candidates(3, slot, value, 4);
      if (candidates == 0)
        fail($sformatf("%s: profile at lag %0d is %0d, not 4 sweeps of %0d", what, lag, $signed(value),
                       $signed(expect_entry(3, 20, 4 + slot))));
    end
    note($sformatf("%s: offer %h after %0d sweeps holds 4", what, payload, payload_dwell(payload)));
  endtask

  // coefficients read one at a time while adapting must follow the trajectory in order
  function automatic int trajectory_index(int adapt, int coefficient, int value, int from);
    for (int update = from; update < UPDATES; update++)
      if (int'($signed(case_trajectory[(adapt * UPDATES + update) * 8 + coefficient])) == value)
        return update;
    return -1;
  endfunction

  // Runs of 1 to 8 words, each followed by 1 to 7 low lane cycles. At 1.28
  // core cycles per word the runs end at every phase of the 4-cycle update grid.
  function automatic void script_word_gaps();
    for (int words = 1; words <= 8; words++)
      for (int low = 1; low <= 7; low++) begin
        repeat (words) script.push_back(5'b10000);
        repeat (low) script.push_back(5'b00000);
      end
  endfunction

  task automatic run_adapt(int case_index, bit freeze_early);
    int adapt;
    int value [8];
    int held;
    int update;
    int frozen;
    adapt = case_index - FIRST_ADAPT_CASE;
    stop_traffic();
    soft_reset();
    load_case(case_index);
    write_control(0, 0);
    source_case = 1'b1;
    case_number = case_index;
    start_traffic(1'b1);
    wait_status(HISTORY_FULL, 1'b1);
    write_control(0, int'(setup_entry(case_index, 0)[7:4]));
    if (!freeze_early) begin
      update = 0;
      for (int i = 0; i < 16; i++) begin
        if (script.size() == 0)
          script_word_gaps();
        read_coefficient(i % 8 / 2, i % 2, value[i % 8]);
        update = trajectory_index(adapt, i % 8, value[i % 8], update);
        if (update < 0)
          fail($sformatf("case %0d: COEF%0d[%0d] reads %0d, off the LMS trajectory", case_index, i % 2, i % 8 / 2,
                         value[i % 8]));
      end
      script.delete();
    end
    stop_traffic();
    for (int i = 0; i < 8; i++)
      read_coefficient(i / 2, i % 2, value[i]);
    frozen = -1;
    for (int candidate = 0; candidate < UPDATES && frozen < 0; candidate++) begin
      frozen = candidate;
      for (int i = 0; i < 8; i++)
        if (int'($signed(case_trajectory[(adapt * UPDATES + candidate) * 8 + i])) != value[i])
          frozen = -1;
    end
    if (frozen < 0)
      fail($sformatf("case %0d: coefficients %0d %0d %0d %0d %0d %0d %0d %0d are no state of the LMS trajectory",
                     case_index, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]));
    note($sformatf("case %0d: coefficients at update %0d of the trajectory", case_index, frozen + 1));

    // no words, no updates
    for (int i = 0; i < 8; i++) begin
      read_coefficient(i / 2, i % 2, held);
      if (held != value[i])
        fail($sformatf("case %0d: COEF%0d[%0d] moved from %0d to %0d while no words arrived", case_index, i % 2,
                       i / 2, value[i], held));
    end
  endtask

  task automatic test_cases();
    for (int c = 5; c < FIRST_ADAPT_CASE; c++) begin
      stop_traffic();
      soft_reset();
      load_case(c);
      run_case(c);
    end
    run_adapt(FIRST_ADAPT_CASE, 1'b1);
    for (int c = FIRST_ADAPT_CASE + 1; c < CASES; c++)
      run_adapt(c, 1'b0);
    test_picker_cases();
  endtask

  string  picker_only = "";

  // Echoes of the picker cases. A dwell of 16 sweeps puts both echoes 7
  // standard deviations above the other lags, and either can be picked
  // first, so the other is the peak of the next pick.
  localparam int ECHO_A = 300;
  localparam int ECHO_B = 30;
  localparam int PICKER_DWELL = 4;
  int     coming_peak = ECHO_B;
  int     peak_met = 0;

  // Writes aimed at a core cycle. A register write acts a fixed number of
  // core cycles after the first core edge that follows a fixed ring edge of
  // its packet. Eight ring cycles are exactly 85 core cycles, so both
  // constants are found from removals with headers at all eight ring phases.
  longint core_at_ring_edge [256];
  int     hand_over_edges = -1;
  longint removal_latency = 0;
  longint write_latency = 0;
  longint pick_delay = 0;

  always @(posedge ring_clk)
    core_at_ring_edge[int'((ring_edges + 1) % 256)] = core_cycles;

  function automatic longint core_at_edge(longint header);
    longint steps;
    steps = header > ring_edges ? (header - ring_edges + 7) / 8 : 0;
    return core_at_ring_edge[int'((header - 8 * steps) % 256)] + 85 * steps;
  endfunction

  // the core cycle in which a write whose header is sampled at the edge acts
  function automatic longint write_cycle(longint header);
    return core_at_edge(header + hand_over_edges) + write_latency;
  endfunction

  function automatic longint modulo(longint value, longint period);
    return ((value % period) + period) % period;
  endfunction

  // a packet whose header ring_in carries at the given ring edge
  task automatic send_at_edge(packet_t packet, longint header, output int index);
    wait (tx_nibbles.size() == 0 && ring_edges >= ring_quiet_until);
    if (ring_edges >= header - 1)
      fail($sformatf("ring edge %0d for a header has passed", header));
    wait (ring_edges == header - 1);
    #0.001;
    ring_send(packet, index);
  endtask

  // removals of group 3 with idle sweeps give the hand-over latency
  task automatic calibrate_hand_over();
    longint headers [8];
    longint rise [8];
    longint after [8][32];
    longint header;
    longint first;
    int     index;
    int     count;
    bit     found;
    packet_t sent;
    packet_t reply;
    bit      ok;
    write_control(PICKER_DWELL, 0, 1'b0, 1'b0);
    wait_core(100);
    for (int phase = 0; phase < 8; phase++) begin
      place_group(3, 480);
      header = ring_edges + 4;
      while (header % 8 != phase)
        header++;
      sent = make_packet(WRITE, group_address(3), 32'h0);
      removal_expected[3] = 1'b1;
      count = removal_cycles.size();
      send_at_edge(sent, header, index);
      ring_wait(index, reply, ok);
      if (!ok || reply.status != ACCEPTED)
        fail($sformatf("GROUP[3] clear for the hand-over came back as %h", reply));
      wait_core(40);
      if (removal_cycles.size() != count + 1)
        fail("GROUP[3] clear with the sweeps stopped gave no removal");
      headers[phase] = header;
      rise[phase] = removal_cycles[count];
      for (int later = 0; later < 32; later++)
        after[phase][later] = core_at_edge(header + later);
    end
    found = 1'b0;
    for (int later = 8; later < 32 && !found; later++) begin
      found = 1'b1;
      for (int phase = 1; phase < 8; phase++)
        if (rise[phase] - after[phase][later] != rise[0] - after[0][later])
          found = 1'b0;
      if (found) begin
        hand_over_edges = later;
        removal_latency = rise[0] - after[0][later];
      end
    end
    if (!found)
      fail("removals after GROUP writes at the eight ring phases follow no fixed hand-over latency");
    note($sformatf("hand-over: removal %0d core cycles after the first core edge behind ring edge %0d of the packet",
                   removal_latency, hand_over_edges));
    write_control(PICKER_DWELL, 0);
  endtask

  // a soft reset, then the first pick stays offered for group 0
  task automatic picker_setup(output longint first_rise);
    int count;
    aim_on = 1'b0;
    ready_mode = READY_NEVER;
    removal_ready = REMOVAL_PROMPT;
    soft_reset();
    aim_clear();
    count = offers.size();
    wait_offers(count + 1, 4000, "first pick after a soft reset");
    first_rise = offer_cycles[count];
    if (payload_group(offers[count]) != 0
        || !(payload_lag(offers[count]) inside {ECHO_A - 1, ECHO_A, ECHO_B - 1, ECHO_B}))
      fail($sformatf("first pick %h, expected group 0 at lag %0d or %0d", offers[count], ECHO_A, ECHO_B));
    coming_peak = payload_lag(offers[count]) >= ECHO_A - 1 ? ECHO_B : ECHO_A;
    aim_on = 1'b1;
  endtask

  // The dwell that grows behind the pending update has its full length once
  // the update has waited this long, so the first sweep after it is taken is
  // the last of the dwell.
  function automatic longint dwell_complete(longint first_rise);
    return first_rise + 32 * ((1 << PICKER_DWELL) + 2);
  endfunction

  // The pending update is taken in the cycle that makes the next pick's
  // update rise offset cycles before the write acts. Sweeps run back to back
  // in continuous traffic, so picks rise on a 32-cycle grid.
  task automatic aim_at_pick(packet_t packet, int offset, longint first_rise, int then_mode, output longint write_at,
                             output longint rise_at, output int index);
    longint header;
    header = ring_edges + 4;
    while (modulo(write_cycle(header) - offset - first_rise, 32) != 0
           || write_cycle(header) - offset - pick_delay < dwell_complete(first_rise))
      header++;
    write_at = write_cycle(header);
    rise_at = write_at - offset;
    ready_cycle = rise_at - pick_delay;
    ready_then = then_mode;
    ready_mode = READY_AT;

    send_at_edge(packet, header, index);
  endtask

  task automatic expect_accepted(int index, string what);
    packet_t reply;
    bit      ok;
    ring_wait(index, reply, ok);
    if (!ok || reply.status != ACCEPTED)
      fail($sformatf("%s came back as %h", what, reply));
  endtask

  // "the equalizer never drops taps the profiler reports placed"
  task automatic check_equalizer_agrees(int group, string what);
    logic [31:0] value;
    read_value(group_address(group), value);
    if (value[16] !== equalizer_groups[group] || (value[16] && int'(value[9:0]) != equalizer_lags[group]))
      fail($sformatf("%s: GROUP[%0d] reads %h, the equalizer holds it %0s at lag %0d", what, group, value,
                     equalizer_groups[group] ? "placed" : "not placed", equalizer_lags[group]));
  endtask

  // the update taken in a swept cycle after the first pick, with no write
  task automatic learn_pick_delay();
    longint first;
    int     count;
    picker_setup(first);
    pick_delay = 0;
    ready_cycle = dwell_complete(first) + 1;
    ready_then = READY_NEVER;
    ready_mode = READY_AT;
    count = offers.size();
    wait_offers(count + 1, 2000, "pick after the taken update");
    pick_delay = offer_cycles[count] - ready_cycle;
    if (modulo(offer_cycles[count] - first, 32) != 0 || pick_delay < 33)
      fail($sformatf("pick after an update taken in cycle %0d rose in cycle %0d, off the sweep grid of %0d",
                     ready_cycle, offer_cycles[count], first));
    note($sformatf("the next pick rises %0d core cycles after the cycle that takes the pending update", pick_delay));
  endtask

  // GROUP[0] write with placed 0 against the acceptance of group 0's update:
  // the acceptance wins in the write's own cycle and before it, and a later
  // write queues a removal. The first offset with no removal is the write's cycle.
  task automatic calibrate_write_cycle();
    longint first;
    longint header;
    longint estimate;
    int     index;
    int     count;
    int     boundary;
    bit     removed [7];
    packet_t sent;
    boundary = -100;
    for (int step = 0; step < 7; step++) begin
      picker_setup(first);
      aim_on = 1'b0;
      sent = make_packet(WRITE, group_address(0), 32'h0);
      header = ring_edges + 4;
      estimate = core_at_edge(header + hand_over_edges) + removal_latency - 3;
      ready_cycle = estimate + step - 3;
      ready_then = READY_NEVER;
      ready_mode = READY_AT;
      removal_expected[0] = 1'b1;
      count = removal_cycles.size();
      send_at_edge(sent, header, index);
      expect_accepted(index, "GROUP[0] clear against an acceptance");
      wait_core(60);
      removed[step] = removal_cycles.size() > count;
      if (!removed[step])
        removal_expected[0] = 1'b0;
      if (!removed[step] && boundary == -100)
        boundary = step - 3;
      if (removed[step] && boundary != -100)
        fail($sformatf("GROUP[0] clear %0d cycles after its estimate against the acceptance queued a removal after a run without",
                       step - 3));
      note($sformatf("GROUP[0] clear, acceptance %0d cycles from the estimate: removal %0d", step - 3, removed[step]));
    end
    if (boundary == -100 || !removed[0])
      fail("GROUP[0] clears against the acceptance show no change from removal to none");
    write_latency = removal_latency - 3 + boundary;
    note($sformatf("a write acts %0d core cycles after the hand-over edge", write_latency));
  endtask

  // GROUP[0] clear of a placed group around the cycle in which a pick's
  // update rises, with the port idle
  task automatic group_clear_at_pick(int offset);
    longint  first;
    longint  write_at;
    longint  rise_at;
    int      index;
    int      count;
    packet_t sent;
    picker_setup(first);
    aim_what = $sformatf("GROUP[0] clear %0d cycles after a pick", offset);
    sent = make_packet(WRITE, group_address(0), 32'h0);
    removal_expected[0] = 1'b1;
    removal_first = 0;
    count = offers.size();
    aim_at_pick(sent, offset, first, READY_ALWAYS, write_at, rise_at, index);
    aim_until[0] = write_at + 1;
    expect_accepted(index, aim_what);
    wait (core_cycles > rise_at + 100);
    ready_mode = READY_NEVER;
    wait_removals(400, aim_what);
    if (offers.size() <= count)
      fail($sformatf("%s: no update after the pick", aim_what));
    if (removal_cycles[removal_cycles.size() - 1] > offer_cycles[count] && offer_cycles[count] != rise_at)
      fail($sformatf("%s: pick rose in cycle %0d, expected %0d", aim_what, offer_cycles[count], rise_at));
    check_equalizer_agrees(0, aim_what);
    note($sformatf("%s: write in cycle %0d, pick due in %0d, tap events %h %h", aim_what, write_at, rise_at,
                   tap_events[tap_events.size() - 2], tap_events[tap_events.size() - 1]));
  endtask

  // GROUP[3] placed at the peak of the coming pick, at a cycle of the last sweep
  task automatic group_place_at_pick(int offset);
    longint  first;
    longint  write_at;
    longint  rise_at;
    int      index;
    int      count;
    packet_t sent;
    picker_setup(first);
    aim_what = $sformatf("GROUP[3] placed at lag %0d %0d cycles after a pick", coming_peak, offset);
    sent = make_packet(WRITE, group_address(3), (32'h1 << 16) | 32'(coming_peak));
    count = offers.size();
    aim_at_pick(sent, offset, first, READY_NEVER, write_at, rise_at, index);
    aim_lag[3] = coming_peak;
    aim_from[3] = write_at + 1;
    expect_accepted(index, aim_what);
    // the pick is either offered clear of the placed groups or dropped, and profiling goes on
    wait_offers(count + 1, 3000, aim_what);
    if (offer_cycles[count] != rise_at || payload_lag(offers[count]) - coming_peak inside {-1, 0, 1})
      peak_met++;
    note($sformatf("%s: write in cycle %0d, pick due in %0d, offer %h in cycle %0d", aim_what, write_at, rise_at,
                   offers[count], offer_cycles[count]));
  endtask

  // GROUP[2] placed at the peak of a pick that waits behind the removal of
  // group 3, which the equalizer takes in a swept cycle around the write
  task automatic group_place_in_wait(int offset);
    longint  first;
    longint  clear_at;
    longint  rise_at;
    longint  header;
    longint  write_at;
    int      index;
    int      count;
    packet_t clear;
    packet_t sent;
    picker_setup(first);
    aim_on = 1'b0;
    place_group(3, 480);
    aim_on = 1'b1;
    aim_lag[3] = 480;
    aim_from[3] = 0;
    aim_what = $sformatf("GROUP[2] placed at lag %0d while a pick waits, removal taken %0d cycles after it",
                         coming_peak, offset);
    clear = make_packet(WRITE, group_address(3), 32'h0);
    sent = make_packet(WRITE, group_address(2), (32'h1 << 16) | 32'(coming_peak));
    removal_expected[3] = 1'b1;
    removal_ready = REMOVAL_AT;
    removal_cycle = 64'h7fff_ffff_ffff;
    removal_then = REMOVAL_PROMPT;
    count = offers.size();
    header = ring_edges + 4;
    while (modulo(write_cycle(header) + 12 - first, 32) != 0
           || write_cycle(header) + 12 - pick_delay < dwell_complete(first))
      header++;
    clear_at = write_cycle(header);
    rise_at = clear_at + 12;
    write_at = write_cycle(header + PACKET_NIBBLES + 3);
    ready_cycle = rise_at - pick_delay;
    ready_then = READY_NEVER;
    ready_mode = READY_AT;
    aim_until[3] = clear_at + 1;
    aim_lag[2] = coming_peak;
    aim_from[2] = write_at + 1;
    send_at_edge(clear, header, index);
    ring_idle(3);
    ring_send(sent, index);
    removal_cycle = write_at + offset;
    expect_accepted(index - 1, aim_what);
    expect_accepted(index, aim_what);
    wait_offers(count + 1, 3000, aim_what);
    if (removal_cycles[removal_cycles.size() - 1] >= rise_at)
      fail($sformatf("%s: removal of group 3 offered in cycle %0d, not before the pick due in %0d", aim_what,
                     removal_cycles[removal_cycles.size() - 1], rise_at));
    if (offer_cycles[count] < removal_cycle)
      fail($sformatf("%s: update %h rose in cycle %0d before the removal was taken in %0d", aim_what, offers[count],
                     offer_cycles[count], removal_cycle));
    if (offer_cycles[count] > removal_cycle + 3 || payload_lag(offers[count]) - coming_peak inside {-1, 0, 1})
      peak_met++;
    note($sformatf("%s: write in cycle %0d, offer %h in cycle %0d", aim_what, write_at, offers[count],
                   offer_cycles[count]));
  endtask

  // COEF0[0] write against the acceptance of group 0's update
  task automatic coefficient_at_accept(int offset);
    longint      first;
    longint      header;
    longint      write_at;
    logic [31:0] value;
    logic [31:0] expected;
    int          index;
    packet_t     sent;
    picker_setup(first);
    aim_on = 1'b0;
    sent = make_packet(WRITE, coefficient_address(0, 0), 32'h0000_0155);
    header = ring_edges + 4;
    write_at = write_cycle(header);
    ready_cycle = write_at + offset;
    ready_then = READY_NEVER;
    ready_mode = READY_AT;
    send_at_edge(sent, header, index);
    expect_accepted(index, "COEF0[0] write against an acceptance");
    wait_core(60);
    // a write before the acceptance is cleared by the placement
    expected = offset < 0 ? 32'h0000_0155 : 32'h0;
    read_value(coefficient_address(0, 0), value);
    if ((value !== expected) ^ broken(19))
      fail($sformatf("COEF0[0] write in core cycle %0d, update of group 0 taken in cycle %0d: COEF0[0] reads %h, expected %h",
                     write_at, ready_cycle, value, expected));
    read_value(group_address(0), value);
    if (value !== (32'h0001_0000 | 32'(payload_lag(accepts[accepts.size() - 1]))))
      fail($sformatf("GROUP[0] reads %h after the update %h was taken", value, accepts[accepts.size() - 1]));
  endtask

  // hold written during the last sweep lets that sweep swap, and no swap follows while it stays 1
  task automatic hold_in_last_sweep(int offset);
    longint      first;
    longint      write_at;
    longint      rise_at;
    logic [31:0] earlier;
    logic [31:0] value;
    int          index;
    int          count;
    packet_t     sent;
    picker_setup(first);
    aim_on = 1'b0;
    read_value(GENERATION, earlier);
    sent = make_packet(WRITE, CONTROL, control_value(PICKER_DWELL, 0, 1'b1, 1'b1));
    count = offers.size();
    aim_at_pick(sent, offset, first, READY_ALWAYS, write_at, rise_at, index);
    expect_accepted(index, "hold written in a last sweep");
    wait_core(100);
    if ((offers.size() <= count || offer_cycles[count] != rise_at) ^ broken(20))
      fail($sformatf("hold written in core cycle %0d of the last sweep before a pick due in %0d: no swap and offer there",
                     write_at, rise_at));
    wait_ns(2000.0);
    read_value(GENERATION, value);
    if ((value != earlier + 1 || offers.size() != count + 1) ^ broken(20))
      fail($sformatf("hold written in core cycle %0d of the last sweep: GENERATION %0d, before %0d, %0d offers",
                     write_at, value, earlier, offers.size() - count));
    write_control(PICKER_DWELL, 0);
  endtask

  // GROUP[0] write with placed 1 while the removal of group 0 is offered:
  // the write is ignored and the removal is sent once, so GROUP[0] reads 0
  // like the equalizer, while the COEF writes behind it still land
  task automatic place_while_removal_offered();
    logic [31:0] value;
    int          events;
    int          sent;
    aim_on = 1'b0;
    ready_mode = READY_NEVER;
    write_control(PICKER_DWELL, 0, 1'b0, 1'b0);
    removal_ready = REMOVAL_HELD;
    soft_reset();
    wait_core(20);
    if (tap_valid !== 1'b1 || tap_data !== removal_payload(0))
      fail($sformatf("tap_valid %b, tap_data %h after a soft reset with removals held", tap_valid, tap_data));
    events = removals.size();
    place_group(0, 200, 33, -33);
    removal_ready = REMOVAL_PROMPT;
    wait_removals(400, "removals after GROUP[0] was placed");
    wait_core(40);
    sent = 0;
    for (int i = events; i < removals.size(); i++)
      if (removals[i] === removal_payload(0))
        sent++;
    read_value(group_address(0), value);
    if ((sent != 1 || value !== 32'h0 || equalizer_groups[0]) ^ broken(22))
      fail($sformatf("GROUP[0] placed while its removal was offered: %0d removals of group 0, GROUP[0] reads %h, equalizer holds group 0: %0d",
                     sent, value, equalizer_groups[0]));
    expect_register(coefficient_address(0, 0), 32'd33);
    write_control(PICKER_DWELL, 0);
  endtask

  // GROUP[1] write with placed 1 while the removal of group 1 is queued
  // behind that of group 0 at the port
  task automatic place_while_removal_queued();
    logic [31:0] value [2];
    int          events;
    int          sent [2];
    aim_on = 1'b0;
    ready_mode = READY_NEVER;
    removal_ready = REMOVAL_PROMPT;
    write_control(PICKER_DWELL, 0, 1'b0, 1'b0);
    soft_reset();
    place_group(0, 100);
    place_group(1, 200);
    removal_ready = REMOVAL_HELD;
    remove_group(0);
    remove_group(1);
    wait_core(20);
    if (tap_valid !== 1'b1 || tap_data !== removal_payload(0))
      fail($sformatf("tap_valid %b, tap_data %h after GROUP[0] and GROUP[1] were cleared with removals held", tap_valid,
                     tap_data));
    events = removals.size();
    place_group(1, 400);
    removal_ready = REMOVAL_PROMPT;
    wait_removals(400, "removals after GROUP[1] was placed");
    wait_core(40);
    sent = '{0, 0};
    for (int i = events; i < removals.size(); i++)
      for (int g = 0; g < 2; g++)
        if (removals[i] === removal_payload(g))
          sent[g]++;
    for (int g = 0; g < 2; g++)
      read_value(group_address(g), value[g]);
    if ((sent[0] != 1 || sent[1] != 1 || value[1] !== 32'h0 || value[0][16] !== equalizer_groups[0]
         || value[1][16] !== equalizer_groups[1]) ^ broken(28))
      fail($sformatf("GROUP[1] placed while its removal was queued: %0d and %0d removals of groups 0 and 1, GROUP[0] and GROUP[1] read %h and %h, equalizer holds groups %b",
                     sent[0], sent[1], value[0], value[1], equalizer_groups));
    write_control(PICKER_DWELL, 0);
  endtask

  // Soft reset against the acceptance of group 0's update, 2 cycles before
  // to 1 after the cycle in which the reset acts (tap_valid falls in the
  // next one). An update taken before the fall is removed again by the
  // removals that the soft reset queues, so the equalizer ends with no group.
  task automatic accept_at_soft_reset(int offset);
    longint      first;
    longint      header;
    logic [31:0] value;
    int          index;
    int          count;
    bit          taken;
    packet_t     sent;
    picker_setup(first);
    aim_on = 1'b0;
    sent = make_packet(WRITE, COMMAND, SOFT_RESET);
    note_register_write(COMMAND, SOFT_RESET);
    offer_may_drop = 1'b1;
    tap_fall_cycle = -1;
    tap_rise_cycle = -1;
    count = accepts.size();
    header = ring_edges + 4;
    ready_cycle = write_cycle(header) + offset - 1;
    ready_then = READY_NEVER;
    ready_mode = READY_AT;
    send_at_edge(sent, header, index);
    expect_accepted(index, "soft reset against an acceptance");
    clear_groups();
    wait_core(40);
    ready_mode = READY_NEVER;
    wait_removals(400, "soft reset against an acceptance");
    offer_may_drop = 1'b0;
    taken = accepts.size() > count;
    if (tap_fall_cycle < 0 || taken != (ready_cycle < tap_fall_cycle))
      fail($sformatf("soft reset against an acceptance in cycle %0d: tap_valid fell in cycle %0d, update taken %0d",
                     ready_cycle, tap_fall_cycle, taken));
    read_value(group_address(0), value);
    if ((equalizer_groups != 4'h0 || value !== 32'h0) ^ broken(24))
      fail($sformatf("soft reset with the update taken in cycle %0d, tap_valid fell in %0d: the equalizer holds groups %b, GROUP[0] reads %h",
                     ready_cycle, tap_fall_cycle, equalizer_groups, value));
    note($sformatf("soft reset: update offered until cycle %0d, tap_ready in cycle %0d, taken %0d", tap_fall_cycle - 1,
                   ready_cycle, taken));
  endtask

  // Dwell lengths that the rule for a CONTROL write allows to the open dwell
  // and the next one. The write acts x cycles after the update that ends the
  // dwell before them. That update rises d cycles after the 32 cycles of its
  // last sweep, and d lies from 0 to pick_delay - 33, because the sweep after
  // an acceptance starts no earlier than the next cycle. A sweep that starts
  // 1 cycle after the write may use either value.
  function automatic bit dwell_pair_allowed(int open_length, int next_length, int old_length, int new_length,
                                            longint x);
    int     lengths [2];
    int     dwell;
    int     count;
    int     limit;
    longint start;
    for (int d = 0; d <= pick_delay - 33; d++)
      for (int either = 0; either < 2; either++) begin
        lengths = '{0, 0};
        dwell = 0;
        count = 0;
        for (int sweep = 0; dwell < 2 && sweep < 4 * (old_length + new_length); sweep++) begin
          start = 32 * sweep - d;
          if (start >= x + 2 || (start == x + 1 && either == 1))
            limit = new_length;
          else
            limit = old_length;
          count++;
          if (count >= limit) begin
            lengths[dwell] = count;
            dwell++;
            count = 0;
          end
        end
        if (lengths[0] == open_length && lengths[1] == next_length)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  // CONTROL.dwell written the given number of cycles after the update that
  // ends a dwell of 2^PICKER_DWELL sweeps, with every later update taken at
  // once. The open dwell and the next one are read from the dwell field of
  // their updates, which must also rise 32 cycles per sweep apart.
  task automatic dwell_at_write(int new_dwell, int after);
    longint  first;
    longint  write_at;
    longint  rise_at;
    int      index;
    int      count;
    int      lengths [2];
    bit      timed;
    bit      allowed;
    string   what;
    packet_t sent;
    picker_setup(first);
    aim_on = 1'b0;
    what = $sformatf("CONTROL.dwell written from %0d to %0d %0d cycles after an update", PICKER_DWELL, new_dwell,
                     after);
    sent = make_packet(WRITE, CONTROL, control_value(new_dwell, 0, 1'b0, 1'b1));
    count = offers.size();
    aim_at_pick(sent, after, first, READY_ALWAYS, write_at, rise_at, index);
    expect_accepted(index, what);
    dwell_setting = new_dwell;
    wait_offers(count + 3, 32 * ((1 << PICKER_DWELL) + 2 * (1 << new_dwell) + 8), what);
    ready_mode = READY_NEVER;
    if (offer_cycles[count] != rise_at)
      fail($sformatf("%s: the update before the write rose in cycle %0d, expected %0d", what, offer_cycles[count],
                     rise_at));
    for (int i = 0; i < 2; i++)
      lengths[i] = payload_dwell(offers[count + 1 + i]);
    timed = offer_cycles[count + 1] == rise_at + 32 * lengths[0]
            && offer_cycles[count + 2] == offer_cycles[count + 1] + 32 * lengths[1];
    allowed = dwell_pair_allowed(lengths[0], lengths[1], 1 << PICKER_DWELL, 1 << new_dwell, write_at - rise_at);
    if ((!timed || !allowed) ^ broken(32))
      fail($sformatf("%s in cycle %0d: updates %h and %h rose in cycles %0d and %0d after dwells of %0d and %0d sweeps",
                     what, write_at, offers[count + 1], offers[count + 2], offer_cycles[count + 1],
                     offer_cycles[count + 2], lengths[0], lengths[1]));
    note($sformatf("%s in cycle %0d: dwells of %0d and %0d sweeps", what, write_at, lengths[0], lengths[1]));
    write_control(PICKER_DWELL, 0);
  endtask

  // A read request whose header ring_in carries at the given ring edge,
  // then collects until the read is served
  task automatic read_at_edge(logic [11:0] address, longint header, int polls, string what, output packet_t reply);
    packet_t request;
    packet_t collect;
    int      index;
    request = make_packet(READ, address, 32'h0);
    collect = make_packet(COLLECT, address, 32'h0);
    send_at_edge(request, header, index);
    expect_accepted(index, $sformatf("read request of %03h %s", address, what));
    reply = '0;
    for (int poll = 0; poll < polls && reply.status != ACCEPTED; poll++) begin
      transact(collect, reply);
      check_reply(collect, reply);
    end
    if (reply.status != ACCEPTED)
      fail($sformatf("read of %03h %s never served", address, what));
  endtask

  // A register read whose header is sampled at the ring edge that a write
  // of the same timing would act in cycle w, with group 0's waiting update
  // taken in cycle w + offset. COEF0[0] is set before, so that the placement
  // visibly clears it.
  task automatic read_at_accept(logic [11:0] address, int offset, output logic [31:0] value);
    longint  first;
    longint  header;
    longint  read_at;
    int      count;
    packet_t reply;
    picker_setup(first);
    aim_on = 1'b0;
    write_register(coefficient_address(0, 0), 32'h0000_0155);
    count = accepts.size();
    header = ring_edges + 4;
    read_at = write_cycle(header);
    ready_cycle = read_at + offset;
    ready_then = READY_NEVER;
    ready_mode = READY_AT;
    read_at_edge(address, header, 20, "against an acceptance", reply);
    value = reply.data;
    wait_core(20);
    if (accepts.size() != count + 1 || accept_cycles[count] != ready_cycle)
      fail($sformatf("update of group 0 for a read near cycle %0d was not taken in cycle %0d alone", read_at,
                     ready_cycle));
  endtask

  // The documents bound the core cycle in which a register read acts but do
  // not tie it to a write's, so it is found from STATUS, whose offered bit
  // is tap_valid. A read in the acceptance cycle or before it sees the offer
  // and group 0 not yet placed, and a later one sees the reverse, never a mix.
  // GROUP[0] and COEF0[0] read in the last cycle before the read's own and in
  // the read's own then return the values from after and from before the
  // update, as every register read is served with the same latency.
  task automatic reads_at_accept();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] later;
    logic [11:0] addresses [2];
    int          own;
    addresses[0] = group_address(0);
    addresses[1] = coefficient_address(0, 0);
    own = 100;
    for (int offset = -3; offset <= 2; offset++) begin
      read_at_accept(STATUS, offset, value);
      if ((value[OFFERED] === value[8]) ^ broken(35))
        fail($sformatf("STATUS read against an acceptance %0d cycles after a write of the same timing reads %h: offered %b with group 0 placed %b",
                       offset, value, value[OFFERED], value[8]));
      if (value[OFFERED] && own == 100)
        own = offset;
      if (!value[OFFERED] && own != 100)
        fail($sformatf("STATUS read shows the offer taken at acceptance offset %0d and still offered at %0d", offset,
                       own));
    end
    if (own == 100 || own == -3)
      fail($sformatf("STATUS reads against acceptances at offsets -3 to 2 do not locate the read's cycle (first offer seen at %0d)",
                     own));
    note($sformatf("a register read acts %0d core cycles from the cycle of a write of the same timing", own));

    // values from after and from before the placement
    foreach (addresses[i])
      for (int offset = own - 1; offset <= own; offset++) begin
        read_at_accept(addresses[i], offset, value);
        earlier = i == 0 ? 32'h0 : 32'h0000_0155;
        later = i == 0 ? 32'h0001_0000 | 32'(payload_lag(accepts[accepts.size() - 1])) : 32'h0;
        if ((value !== (offset == own ? earlier : later)) ^ broken(36))
          fail($sformatf("read of %03h %0s: reads %h, expected %h", addresses[i],
                         offset == own ? "in the acceptance cycle" : "in the cycle after the acceptance", value,
                         offset == own ? earlier : later));
      end
  endtask

  // Four groups with taps on one echo, two at its lag and two one lag below,
  // whose coefficients add up to the echo. The residual at that lag is noise
  // only if the canceller adds all four estimates, and clearing one
  // coefficient leaves its share of the echo.
  localparam int OVERLAP_ECHO = 200;

  task automatic overlapping_groups();
    int          lags [4] = '{OVERLAP_ECHO, 0, 0, 0};
    int          amplitudes [4] = '{6, 0, 0, 0};
    int          picker_lags [4] = '{ECHO_A, ECHO_B, 0, 0};
    int          picker_amplitudes [4] = '{5, 4, 0, 0};
    int          group_lags [4] = '{OVERLAP_ECHO, OVERLAP_ECHO, OVERLAP_ECHO - 1, OVERLAP_ECHO - 1};
    int          shares [4] = '{32, 16, 32, 16};
    logic [31:0] value;
    logic [7:0]  tag;
    aim_on = 1'b0;
    ready_mode = READY_NEVER;
    removal_ready = REMOVAL_PROMPT;
    set_echoes(1, lags, amplitudes);
    write_control(PICKER_DWELL, 0, 1'b0, 1'b0);
    soft_reset();

    // groups 0 and 1 weigh the echo with their first tap, 2 and 3 with their second
    for (int g = 0; g < GROUPS; g++)
      place_group(g, group_lags[g], g < 2 ? shares[g] : 0, g < 2 ? 0 : shares[g]);
    for (int g = 0; g < GROUPS; g++)
      expect_register(group_address(g), 32'h0001_0000 | 32'(group_lags[g]));
    expect_register(STATUS, 32'h0000_0f00, 32'h0000_0f00);
    write_control(PICKER_DWELL, 0);

    // a missing share of one error step leaves 640 after 16 sweeps
    wait_generation(2);
    read_profile(OVERLAP_ECHO, value, tag);
    if ((magnitude(value) * 4 >= 40 * (1 << PICKER_DWELL)) ^ broken(33))
      fail($sformatf("overlapping groups with all four shares: profile at lag %0d is %0d, expected noise below %0d",
                     OVERLAP_ECHO, $signed(value), 10 * (1 << PICKER_DWELL)));
    note($sformatf("overlapping groups with all four shares: profile at lag %0d is %0d", OVERLAP_ECHO,
                   $signed(value)));

    // group 0's share of two error steps taken out, which leaves 1280
    write_register(coefficient_address(0, 0), 32'h0);
    wait_generation(2);
    read_profile(OVERLAP_ECHO, value, tag);
    if (($signed(value) < 20 * (1 << PICKER_DWELL) || $signed(value) > 120 * (1 << PICKER_DWELL)) ^ broken(34))
      fail($sformatf("overlapping groups without group 0's share: profile at lag %0d is %0d, expected about %0d",
                     OVERLAP_ECHO, $signed(value), 80 * (1 << PICKER_DWELL)));
    note($sformatf("overlapping groups without group 0's share: profile at lag %0d is %0d", OVERLAP_ECHO,
                   $signed(value)));
    set_echoes(2, picker_lags, picker_amplitudes);
  endtask

  // Profile reads against the swap that ends a dwell. Only the writes of the
  // last three sweep cycles can be in flight at a boundary: lags 472 to 487,
  // 488 to 503 and 504 to 519 (interface, Profile read-out; specification,
  // Accumulator read-modify-write). SWAP_LAGS holds one lag of each, the
  // first two with echoes of their own, which add about 80 a sweep there.
  localparam int SWAP_LAGS [3] = '{480, 496, 512};

  // One profile read after a soft reset. The waiting update is taken at once,
  // so the open dwell ends after exactly 2^PICKER_DWELL sweeps at a fixed
  // cycle after the first pick, and the next update, left waiting, keeps the
  // dwell after it open. The read request's header is the first ring edge
  // whose write of the same timing acts target or more cycles after the first
  // pick's rise. A second read of the lag after the next update gives the
  // swapped set's sums, and a first read with the same tag must return them.
  task automatic read_across_swap(int lag, int target, output int at, output bit after);
    longint      first, header;
    int          count;
    logic [31:0] value, again;
    logic [7:0]  tag, tag_again;
    packet_t     reply;
    picker_setup(first);
    aim_on = 1'b0;
    count = offers.size();
    ready_mode = READY_ONCE;
    header = ring_edges + 4;
    while (write_cycle(header) - first < target)
      header++;
    at = int'(write_cycle(header) - first);
    read_at_edge(profile_address(lag), header, 40, $sformatf("at lag %0d %0d cycles after a pick", lag, at), reply);
    value = reply.data;
    tag = reply.tag;
    wait_offers(count + 1, 32 * ((1 << PICKER_DWELL) + 8), "the update after the swap");
    read_profile(lag, again, tag_again);
    ready_mode = READY_NEVER;
    after = tag == tag_again;
    if (!after && tag != tag_again - 8'd1)
      fail($sformatf("profile read of lag %0d %0d cycles after a pick has tag %0d, the set after the next swap %0d",
                     lag, at, tag, tag_again));
    if (after && ((value !== again) ^ broken(37)))
      fail($sformatf("profile read of lag %0d %0d cycles after a pick reads %0d with tag %0d, and a later read of that generation %0d",
                     lag, at, $signed(value), tag, $signed(again)));
    note($sformatf("profile read of lag %0d %0d cycles after a pick: %0d with tag %0d, %0d with tag %0d later", lag, at,
                   $signed(value), tag, $signed(again), tag_again));
  endtask

  // The first read served after the swap is found by requests 8 cycles
  // apart, from before the earliest start of the last sweep that the pick
  // delay allows. A request that acts no earlier than the first one served
  // after the swap and no later than 32 cycles after the last one served
  // before it reaches the core in the dwell's last sweep, so the read waits
  // for the swap; each lag of SWAP_LAGS is read there once more.
  task automatic reads_at_swap();
    int lags [4] = '{ECHO_A, ECHO_B, SWAP_LAGS[0], SWAP_LAGS[1]};
    int amplitudes [4] = '{5, 4, 2, 2};
    int picker_lags [4] = '{ECHO_A, ECHO_B, 0, 0};
    int picker_amplitudes [4] = '{5, 4, 0, 0};
    int start, at, earlier, served;
    bit after;
    set_echoes(4, lags, amplitudes);
    start = 512 - int'(pick_delay) - 16;
    earlier = -1;
    served = -1;
    for (int k = 0; k < 10 && served < 0; k++) begin
      read_across_swap(SWAP_LAGS[k % 2], start + 8 * k, at, after);
      if (after)
        served = at;
      else
        earlier = at;
    end
    if (earlier < 0 || served < 0)
      fail($sformatf("profile reads from %0d cycles after a pick found no swap between reads served before and after it (%0d, %0d)",
                     start, earlier, served));
    foreach (SWAP_LAGS[i]) begin
      read_across_swap(SWAP_LAGS[i], served, at, after);
      if (!after || at > earlier + 32)
        fail($sformatf("profile read of lag %0d %0d cycles after a pick is not in the last sweep (%0d to %0d)",
                       SWAP_LAGS[i], at, served, earlier + 32));
    end
    note($sformatf("profile reads at the swap: requests from %0d to %0d cycles after a pick reach the last sweep", served,
                   earlier + 32));
    set_echoes(2, picker_lags, picker_amplitudes);
  endtask

  task automatic test_picker_cases();
    int lags [4] = '{ECHO_A, ECHO_B, 0, 0};
    int amplitudes [4] = '{5, 4, 0, 0};
    int hold_offsets [3] = '{-30, -20, -14};
    stop_traffic();
    source_case = 1'b0;
    offer_rules = 1'b0;
    ready_mode = READY_NEVER;
    removal_ready = REMOVAL_PROMPT;
    noise_level = 1;
    gap_percent = 0;
    set_echoes(2, lags, amplitudes);
    write_control(PICKER_DWELL, 0, 1'b0, 1'b0);
    soft_reset();
    start_traffic(1'b1);
    wait_status(HISTORY_FULL, 1'b1);
    calibrate_hand_over();
    learn_pick_delay();
    calibrate_write_cycle();

    // +picker=NAME runs one group of cases after the calibration
    if (picker_only inside {"", "coefficient"})
      for (int offset = -2; offset <= 1; offset++)
        coefficient_at_accept(offset);
    if (picker_only inside {"", "hold"})
      foreach (hold_offsets[i])
        hold_in_last_sweep(hold_offsets[i]);
    if (picker_only inside {"", "clear"})
      for (int offset = -6; offset <= 6; offset++)
        group_clear_at_pick(offset);
    // each sweep must have met the coming peak, by an overlap or a drop
    if (picker_only inside {"", "place"}) begin
      peak_met = 0;
      for (int offset = -44; offset <= 2; offset++)
        group_place_at_pick(offset);
      if (peak_met < 10)
        fail($sformatf("only %0d GROUP[3] writes in a last sweep met the coming peak", peak_met));
    end
    if (picker_only inside {"", "wait"}) begin
      peak_met = 0;
      for (int offset = -3; offset <= 3; offset++)
        group_place_in_wait(offset);
      if (peak_met < 3)
        fail($sformatf("only %0d GROUP[2] writes during a wait met the waiting pick's peak", peak_met));
    end
    if (picker_only inside {"", "removal"}) begin
      place_while_removal_offered();
      place_while_removal_queued();
    end
    if (picker_only inside {"", "soft"})
      for (int offset = -2; offset <= 1; offset++)
        accept_at_soft_reset(offset);
    if (picker_only inside {"", "dwell"}) begin
      dwell_at_write(5, 40);
      dwell_at_write(5, 490);
      dwell_at_write(2, 40);
      dwell_at_write(2, 300);
    end
    if (picker_only inside {"", "read"})
      reads_at_accept();
    if (picker_only inside {"", "overlap"})
      overlapping_groups();
    if (picker_only inside {"", "swap"})
      reads_at_swap();
    aim_on = 1'b0;
    ready_mode = READY_NEVER;
  endtask

  // R1 and R6: echoes at the ends of the range and a split echo, under irregular word gaps
  task automatic check_neighbour_rule(logic [63:0] payload, int lags [], logic [31:0] values [], string what);
    int          lag;
    int          peak;
    logic [31:0] at [int];
    lag = payload_lag(payload);
    foreach (lags[i])
      at[lags[i]] = values[i];
    if (!at.exists(lag) || !at.exists(lag + 1))
      fail($sformatf("%s: profile around lag %0d was not read", what, lag));
    if (at[lag] === payload_value(payload) && (lag == FIRST_LAG || !at.exists(lag - 1)
        || !(magnitude(at[lag - 1]) > magnitude(at[lag + 1]))))
      peak = lag;
    else if (at[lag + 1] === payload_value(payload)
             && (lag + 1 == LAST_LAG || magnitude(at[lag]) > magnitude(at[lag + 2])))
      peak = lag + 1;
    else
      fail($sformatf("%s: offer %h breaks the neighbour rule (%0d %0d %0d %0d around %0d)", what, payload,
                     $signed(at.exists(lag - 1) ? at[lag - 1] : 0), $signed(at[lag]), $signed(at[lag + 1]),
                     $signed(at.exists(lag + 2) ? at[lag + 2] : 0), lag));
    foreach (lags[i])
      if (magnitude(values[i]) > magnitude(at[peak]) || (lags[i] < peak && magnitude(values[i]) == magnitude(at[peak])))
        fail($sformatf("%s: lag %0d (%0d) beats the picked peak %0d (%0d)", what, lags[i], $signed(values[i]),
                       peak, $signed(at[peak])));
  endtask

  task automatic test_reflections();
    int          lags [4] = '{8, 300, 519, 180};
    int          amplitudes [4] = '{2, -2, 2, 1};
    int          split_lags [4] = '{400, 401, 0, 0};
    int          split_amplitudes [4] = '{4, 2, 0, 0};
    int          read_lags [] = '{8, 9, 10, 179, 180, 181, 182, 183, 236, 299, 300, 301, 364, 455, 518, 519};
    logic [31:0] values [];
    logic [31:0] value;
    logic [7:0]  tag;
    logic [63:0] payload;
    int          sweeps;
    int          placed [$];
    // the echo at 180 is split, with the stronger part one lag later
    set_echoes(4, lags, amplitudes);
    echo_count = 5;
    echo_lag[4] = 181;
    echo_amplitude[4] = 3;
    gap_percent = 10;
    ready_mode = READY_NEVER;
    offer_rules = 1'b1;
    start_traffic(1'b1);
    wait_offers(1, 8000, "first dwell");
    payload = offers[0];
    sweeps = accumulated_sweeps(payload);
    values = new[read_lags.size()];
    foreach (read_lags[i]) begin
      read_profile(read_lags[i], values[i], tag);
      if (tag !== 8'd1)
        fail($sformatf("profile read of lag %0d has tag %0d", read_lags[i], tag));
    end
    check_neighbour_rule(payload, read_lags, values, "first dwell");
    if (payload_lag(payload) != 180 || payload_group(payload) != 0)
      fail($sformatf("first offer %h, expected group 0 at lag 180 for the split echo", payload));
    check_peak_size(values[0], 2, sweeps, "echo at lag 8");
    check_peak_size(values[10], -2, sweeps, "echo at lag 300");
    check_peak_size(values[15], 2, sweeps, "echo at lag 519");
    check_peak_size(values[5], 3, sweeps, "split echo at lag 181");
    for (int i = 0; i < read_lags.size(); i++)
      if (!(read_lags[i] inside {8, 180, 181, 300, 519}) && magnitude(values[i]) > 40 * sweeps)
        fail($sformatf("profile at lag %0d is %0d, an echo leaking from a true lag", read_lags[i], $signed(values[i])));

    // the remaining echoes land at fixed lags: 8 has no lower neighbour, 519 forces 518
    ready_mode = READY_ALWAYS;
    wait_accepts(4, 16000, "four placements");
    for (int i = 0; i < 4; i++)
      placed.push_back(payload_lag(accepts[i]));
    placed.sort();
    if (placed[0] != 8 || placed[1] != 180 || !(placed[2] inside {299, 300}) || placed[3] != 518)
      fail($sformatf("groups placed at %0d %0d %0d %0d, expected 8, 180, 299 or 300, 518",
                     placed[0], placed[1], placed[2], placed[3]));
    wait_generation(2);
    check_coefficients(12);
    check_status_clean(1'b1);

    // R6 the other way round: the lower lag of the split is the stronger
    stop_traffic();
    soft_reset();
    gap_percent = 10;
    set_echoes(2, split_lags, split_amplitudes);
    write_control(5, 2);
    ready_mode = READY_NEVER;
    start_traffic(1'b1);
    wait_offers(offers.size() + 1, 6000, "split echo");
    payload = offers[offers.size() - 1];
    read_lags = '{399, 400, 401, 402};
    values = new[4];
    foreach (read_lags[i])
      read_profile(read_lags[i], values[i], tag);
    check_neighbour_rule(payload, read_lags, values, "lower split stronger");
    if (payload_lag(payload) != 400)
      fail($sformatf("offer %h for the split echo at 400 and 401", payload));
    check_upper_neighbours();
  endtask

  // peaks with the weaker part of the echo above them, at all 16 lag residues:
  // the first tap is the peak itself
  task automatic check_upper_neighbours();
    int  peaks [4];
    int  count;
    int  lag;
    bit  found;
    for (int round = 0; round < 4; round++) begin
      stop_traffic();
      soft_reset();
      echo_count = 8;
      for (int pair = 0; pair < 4; pair++) begin
        peaks[pair] = FIRST_LAG + 16 * (2 + 8 * pair + round) + 4 * round + pair;
        echo_lag[2 * pair] = peaks[pair];
        echo_amplitude[2 * pair] = 3;
        echo_lag[2 * pair + 1] = peaks[pair] + 1;
        echo_amplitude[2 * pair + 1] = 2;
      end
      write_control(5, 2);
      ready_mode = READY_ALWAYS;
      count = accepts.size();
      start_traffic(1'b1);
      wait_accepts(count + 4, 30000, $sformatf("upper neighbours, round %0d", round));
      for (int i = count; i < count + 4; i++) begin
        lag = payload_lag(accepts[i]);
        found = 1'b0;
        foreach (peaks[pair])
          if (lag == peaks[pair])
            found = 1'b1;
        if (!found)
          fail($sformatf("offer %h: lag %0d is no peak of %0d %0d %0d %0d, whose upper neighbours are the larger",
                         accepts[i], lag, peaks[0], peaks[1], peaks[2], peaks[3]));
      end
      note($sformatf("upper neighbours, round %0d placed", round));
    end
    ready_mode = READY_NEVER;
  endtask

  // R5: tap_ready rising at every cycle offset of a sweep
  task automatic test_backpressure();
    int lags [4] = '{250, 0, 0, 0};
    int amplitudes [4] = '{7, 0, 0, 0};
    int echo_group;
    int victim;
    int count;
    set_echoes(1, lags, amplitudes);
    write_control(0, 0);
    offer_rules = 1'b1;
    ready_mode = READY_DELAY;
    start_traffic(1'b1);
    echo_group = -1;
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        write_control(3, 0);
      for (int offset = 0; offset <= 32; offset++) begin
        ready_delay = round == 0 ? offset : 32 * random_range(0, 9) + offset;
        count = accepts.size();
        if (lowest_free_group() < 0) begin
          victim = random_range(0, 3);
          if (victim == echo_group && offset % 8 != 0)
            victim = (victim + 1) % GROUPS;
          remove_group(victim);
        end
        wait_accepts(count + 1, 3000, $sformatf("offset %0d", offset));
        if (echo_of_lag(payload_lag(accepts[count])) == 0) begin
          if (echo_group >= 0 && placed_groups[echo_group] && echo_of_lag(placed_lags[echo_group]) == 0
              && echo_group != payload_group(accepts[count]))
            fail($sformatf("echo at lag 250 placed twice, by groups %0d and %0d", echo_group, payload_group(accepts[count])));
          echo_group = payload_group(accepts[count]);
        end
      end
      while (lowest_free_group() >= 0)
        wait_accepts(accepts.size() + 1, 3000, "all groups placed");
    end
    if (echo_group < 0)
      fail("the echo at lag 250 was never offered");

    // random ready, for removals too
    ready_mode = READY_RANDOM;
    removal_ready = REMOVAL_RANDOM;
    for (int i = 0; i < 12; i++) begin
      count = accepts.size();
      if (lowest_free_group() < 0)
        remove_group(random_range(0, 3));
      wait_accepts(count + 1, 4000, "random ready");
    end
    removal_ready = REMOVAL_PROMPT;
    check_status_clean(1'b1);

    test_removals();
  endtask

  // removal updates after rst_n, after a soft reset and after a GROUP write,
  // and the cases where they meet group writes, soft resets and dwell ends
  task automatic test_removals();
    int          lags [4] = '{90, 210, 330, 450};
    int          amplitudes [4] = '{6, -6, 5, -5};
    logic [31:0] sweeps;
    logic [31:0] group;
    logic [31:0] coefficients [2];
    int          events;
    int          count;
    int          echo;

    // rst_n queues all four, and group 0 is offered from the second core
    // cycle after the core reset ends
    stop_traffic();
    removal_ready = REMOVAL_HELD;
    ready_mode = READY_NEVER;
    offer_rules = 1'b1;
    apply_reset(40.0);
    settle_after_reset();
    note($sformatf("first removal after rst_n in core cycle %0d after its rise", first_removal_cycle));
    if (first_removal_cycle < 3 || first_removal_cycle > 5)
      fail($sformatf("first removal after rst_n in core cycle %0d after its rise, expected 3 to 5",
                     first_removal_cycle));
    if (tap_valid !== 1'b1 || tap_data !== removal_payload(0))
      fail($sformatf("tap_valid %b and tap_data %h after rst_n, expected the removal of group 0", tap_valid, tap_data));

    // GROUP writes while the removal of the group is offered (group 0) or
    // queued (groups 2 and 3): each removal is still sent once, and group 3,
    // whose placing write was ignored, stays free with the COEF writes behind
    // it, so clearing it sends nothing
    events = tap_events.size();
    place_group(0, 100);
    remove_group(0);
    place_group(2, 300);
    remove_group(2);
    place_group(3, 400, 50, -50);
    removal_ready = REMOVAL_PROMPT;
    wait_removals(200, "after rst_n");
    wait_core(50);
    if (tap_events.size() != events + 4)
      fail($sformatf("%0d removals after rst_n, expected 4", tap_events.size() - events));
    for (int g = 0; g < GROUPS; g++)
      if (tap_events[events + g] !== removal_payload(g))
        fail($sformatf("tap event %h after rst_n, expected the removal of group %0d", tap_events[events + g], g));
    read_value(group_address(3), group);
    read_value(coefficient_address(3, 0), coefficients[0]);
    read_value(coefficient_address(3, 1), coefficients[1]);
    events = tap_events.size();
    remove_group(3);
    wait_core(200);
    if ((group !== 32'h0 || coefficients[0] !== 32'd50 || coefficients[1] !== -32'sd50 || tap_events.size() != events)
        ^ broken(29))
      fail($sformatf("GROUP[3] placed while its removal was queued: GROUP[3] reads %h, COEF0[3] and COEF1[3] read %h and %h, %0d tap events after GROUP[3] was cleared",
                     group, coefficients[0], coefficients[1], tap_events.size() - events));

    // groups placed by updates, then a soft reset: the four removals come
    // before the next group update
    set_echoes(4, lags, amplitudes);
    write_control(2, 0);
    ready_mode = READY_ALWAYS;
    count = accepts.size();
    start_traffic(1'b1);
    wait_accepts(count + 4, 20000, "four placements");
    if (equalizer_groups !== 4'hf)
      fail($sformatf("the equalizer holds groups %b after four placements", equalizer_groups));
    events = tap_events.size();
    soft_reset();
    wait_accepts(count + 5, 4000, "placement after the soft reset");
    for (int g = 0; g < GROUPS; g++)
      if (tap_events[events + g] !== removal_payload(g))
        fail($sformatf("tap event %h after the soft reset, expected the removal of group %0d", tap_events[events + g], g));
    if (payload_is_removal(tap_events[events + 4]) || payload_group(tap_events[events + 4]) != 0)
      fail($sformatf("tap event %h after the four removals, expected group 0", tap_events[events + 4]));

    // a GROUP write that clears a placed group sends its removal before the
    // group is offered again, and the other groups stay as they are
    wait_accepts(count + 8, 20000, "four placements after the soft reset");
    wait_core(100);
    events = tap_events.size();
    remove_group(2);
    wait_accepts(count + 9, 8000, "group 2 placed again");
    if (tap_events[events] !== removal_payload(2) || payload_is_removal(tap_events[events + 1])
        || payload_group(tap_events[events + 1]) != 2)
      fail($sformatf("tap events %h and %h after clearing group 2", tap_events[events], tap_events[events + 1]));
    for (int g = 0; g < GROUPS; g++)
      if (g != 2)
        expect_register(group_address(g), 32'h0001_0000 | 32'(placed_lags[g]));

    // removals held in traffic, and a soft reset while one is offered: the
    // first dwell grows until all four are taken, and adds only 2^dwell
    // sweeps. The dwell is 16 sweeps here because 4 sweeps of saturated
    // errors leave noise as large as the echo peaks, and about a fifth of
    // such dwells peak at no echo.
    write_control(4, 0);
    removal_ready = REMOVAL_HELD;
    count = accepts.size();
    soft_reset();
    wait_ns(300.0);
    offer_may_drop = 1'b1;
    events = tap_events.size();
    write_register(COMMAND, SOFT_RESET);
    clear_groups();
    wait_core(60);
    if (soft_reset_pending)
      fail("a soft reset left the offered removal in place");
    if (tap_valid !== 1'b1 || tap_data !== removal_payload(0))
      fail($sformatf("tap_data %h after a soft reset with a removal offered", tap_data));
    offer_may_drop = 1'b0;
    wait_ns(1500.0);
    read_value(SWEEPS, sweeps);
    if (sweeps < 16)
      fail($sformatf("only %0d sweeps while the removals wait", sweeps));
    expect_register(GENERATION, 32'h0);
    if (accepts.size() != count || tap_events.size() != events)
      fail("the tap port moved while a removal was held");
    removal_ready = REMOVAL_PROMPT;
    wait_accepts(count + 1, 4000, "placement after the held removals");
    if (tap_events.size() != events + 5)
      fail($sformatf("%0d tap events after the held removals, expected 4 removals and one update",
                     tap_events.size() - events));
    if (payload_dwell(accepts[count]) <= (1 << dwell_setting))
      fail($sformatf("update %h after held removals has a dwell of %0d sweeps", accepts[count],
                     payload_dwell(accepts[count])));
    echo = echo_of_lag(payload_lag(accepts[count]));
    if ((echo < 0) ^ broken(31))
      fail($sformatf("update %h after held removals is at no echo", accepts[count]));
    check_peak_size(payload_value(accepts[count]), echo_amplitude[echo], accumulated_sweeps(accepts[count]),
                    "peak after held removals");
  endtask

  // each reset alone in mid-traffic, and together
  task automatic status_after_restart(string what);
    logic [31:0] value;
    logic [31:0] sweeps_first;
    wait_status(0, 1'b1);
    read_value(STATUS, value);
    if (value[3:0] !== 4'hf || value[STARTED] || value[MISALIGNED] || value[OVERFLOW] || value[SWEEPING])
      fail($sformatf("%s: STATUS %h while valid never fell", what, value));
    read_value(SWEEPS, sweeps_first);
    wait_ns(500.0);
    expect_register(SWEEPS, sweeps_first);
  endtask

  task automatic test_resets();
    int          lags [4] = '{60, 333, 0, 0};
    int          amplitudes [4] = '{5, -4, 0, 0};
    logic [31:0] value;
    logic [63:0] payload;
    packet_t     sent;
    packet_t     reply;
    packet_t     collect;
    int          index;
    int          collect_index;
    bit          ok;
    int          count;
    set_echoes(2, lags, amplitudes);
    write_control(3, 0);
    offer_rules = 1'b1;
    ready_mode = READY_NEVER;
    start_traffic(1'b1);
    wait_offers(1, 3000, "first offer");
    payload = offers[0];
    place_group(3, 200, 99, -99);

    // resync alone: the offer stays, the lanes idle until the next gap (R2)
    write_register(COMMAND, RESYNC);
    status_after_restart("resync");
    if (tap_valid !== 1'b1 || tap_data !== payload)
      fail("resync dropped the pending offer");
    expect_register(group_address(3), 32'h0001_00c8);
    expect_register(coefficient_address(3, 0), 32'd99);
    insert_gap(20);
    wait_status(STARTED, 1'b1);
    wait_status(SWEEPING, 1'b1);

    // one lane drops one word: seen only at the next gap (R2), where the start
    // timeout may resync the lanes, so a second gap starts them again
    drop_request = 4'b0010;
    wait_ns(200.0);
    expect_register(STATUS, 32'h0, 32'h1 << MISALIGNED);
    insert_gap(20);
    wait_ns(100.0);
    expect_register(STATUS, 32'h1 << MISALIGNED, 32'h1 << MISALIGNED);
    insert_gap(20);
    wait_status(STARTED, 1'b1);

    // soft reset alone, with the offer pending and tap_ready high right after it
    offer_may_drop = 1'b1;
    count = accepts.size();
    write_register(COMMAND, SOFT_RESET);
    ready_mode = READY_ALWAYS;
    for (int cycle = 0; cycle < 200 && tap_valid === 1'b1; cycle++)
      @(posedge core_clk);
    if (tap_valid !== 1'b0)
      fail("soft reset kept the offer");
    clear_groups();
    wait_core(20);
    ready_mode = READY_NEVER;
    offer_may_drop = 1'b0;
    if (accepts.size() != count)
      fail("an update was taken across the soft reset");
    wait_offers(offers.size() + 1, 4000, "offer after soft reset");
    payload = offers[offers.size() - 1];
    if (payload_group(payload) != 0 || payload_dwell(payload) != 8 || echo_of_lag(payload_lag(payload)) < 0)
      fail($sformatf("first offer after soft reset %h", payload));
    expect_register(GENERATION, 32'h1);
    expect_register(group_address(3), 32'h0);
    expect_register(coefficient_address(3, 0), 32'h0);
    expect_register(STATUS, 32'h0000_1000, (32'h1 << MISALIGNED) | 32'h0000_1f00);
    expect_register(CONTROL, control_value(3, 0, 1'b0, 1'b1), CONTROL_MASK);

    // rst_n alone, with an offer pending and a read request in flight
    sent = make_packet(READ, STATUS, 32'h0);
    ring_send(sent, index);
    repeat (6) @(posedge ring_clk);
    wait_ns(random_range(0, 9999) / 1000.0);
    ready_mode = READY_ALWAYS;
    apply_reset(40.0);

    // a write and a collect in the first ring cycle after the ring reset ends
    // are dropped, because the node has not yet seen 19 idle nibbles
    ring_quiet_until = 0;
    repeat (2) @(posedge ring_clk);
    sent = make_packet(WRITE, CONTROL, control_value(5, 2, 1'b0, 1'b1));
    collect = make_packet(COLLECT, STATUS, 32'h0);
    ring_send(sent, index);
    ring_send(collect, collect_index);
    settle_after_reset();
    ring_wait(collect_index, reply, ok);
    if (ok || replies.size() != 0)
      fail($sformatf("packet %h in the first ring cycle after the ring reset came back", replies[0]));
    sent_packets = 0;
    ring_idle(IDLE_TO_OPEN + 4);
    transact(collect, reply);
    check_reply(collect, reply);
    if (!(reply.status inside {NOT_READY, IN_RESET, BUSY}))
      fail($sformatf("collect after rst_n returned %h, the read was dropped", reply));
    expect_register(CONTROL, CONTROL_RESET);
    status_after_restart("rst_n");
    expect_register(GENERATION, 32'h0);
    expect_register(SWEEPS, 32'h0);
    expect_register(group_address(0), 32'h0);
    write_control(3, 2);
    insert_gap(20);
    count = accepts.size();
    wait_accepts(count + 1, 4000, "offer after rst_n");
    if (payload_group(accepts[count]) != 0 || echo_of_lag(payload_lag(accepts[count])) < 0)
      fail($sformatf("first offer after rst_n %h", accepts[count]));

    // soft reset and resync together
    ready_mode = READY_NEVER;
    wait_offers(offers.size() + 1, 4000, "offer before both");
    offer_may_drop = 1'b1;
    write_register(COMMAND, SOFT_RESET | RESYNC);
    clear_groups();
    wait_core(100);
    if (tap_valid !== 1'b0)
      fail("soft reset with resync kept the offer");
    offer_may_drop = 1'b0;
    status_after_restart("soft reset and resync");
    expect_register(group_address(0), 32'h0);
    expect_register(GENERATION, 32'h0);
    insert_gap(20);
    ready_mode = READY_ALWAYS;
    count = accepts.size();
    wait_accepts(count + 1, 4000, "offer after soft reset and resync");

    // rst_n while a soft reset runs, and right behind a resync
    for (int i = 0; i < 2; i++) begin
      offer_may_drop = 1'b1;
      write_register(COMMAND, i == 0 ? SOFT_RESET : RESYNC);
      wait_ns(random_range(0, 20000) / 1000.0);
      apply_reset(40.0);
      settle_after_reset();
      offer_may_drop = 1'b0;
      status_after_restart("rst_n behind a command");
      expect_register(CONTROL, CONTROL_RESET);
      write_control(3, 2);
      insert_gap(20);
      count = accepts.size();
      wait_accepts(count + 1, 4000, "offer after rst_n behind a command");
      if (echo_of_lag(payload_lag(accepts[count])) < 0)
        fail($sformatf("first offer after rst_n %h", accepts[count]));
    end
    check_status_clean(1'b1);

    resync_history();
    ring_reset_alone();
    core_reset_alone();
  endtask

  // A resync in mid-traffic clears the history fill. CONTROL.enable and
  // the resync are written 3 idle nibbles apart, 22 ring cycles or at most
  // 235 core cycles, so no more than 8 sweeps of 32 cycles start before the
  // resync acts, and the eighth is the last of a dwell of 8. The sweep that
  // runs when the resync acts may still end and swap, but no sweep starts
  // on words from before the resync.
  task automatic resync_history();
    packet_t     enable;
    packet_t     resync;
    packet_t     enable_reply;
    packet_t     reply;
    logic [31:0] value;
    logic [31:0] sweeps;
    logic [31:0] generation;
    string       what;

    // a resync with a removal offered keeps it at the port
    write_control(3, 0, 1'b0, 1'b0);
    place_group(1, 250);
    removal_ready = REMOVAL_HELD;
    remove_group(1);
    wait_core(40);
    if (tap_valid !== 1'b1 || tap_data !== removal_payload(1))
      fail($sformatf("tap_valid %b, tap_data %h with the removal of group 1 held", tap_valid, tap_data));
    write_register(COMMAND, RESYNC);
    wait_core(100);
    if ((tap_valid !== 1'b1 || tap_data !== removal_payload(1)) ^ broken(23))
      fail($sformatf("resync with the removal of group 1 offered: tap_valid %b, tap_data %h", tap_valid, tap_data));
    removal_ready = REMOVAL_PROMPT;
    wait_removals(400, "removal offered across a resync");
    insert_gap(20);
    wait_status(STARTED, 1'b1);

    ready_mode = READY_NEVER;
    write_control(3, 0, 1'b0, 1'b0);
    soft_reset();
    read_value(STATUS, value);
    if ((!value[STARTED]) ^ broken(21))
      fail($sformatf("STATUS %h after a soft reset in traffic: started cleared", value));
    wait_status(HISTORY_FULL, 1'b1);
    expect_register(SWEEPS, 32'h0);
    enable = make_packet(WRITE, CONTROL, control_value(3, 0, 1'b0, 1'b1));
    resync = make_packet(WRITE, COMMAND, RESYNC);
    packet_pair(enable, resync, 3, enable_reply, reply);
    if (enable_reply.status != ACCEPTED || reply.status != ACCEPTED)
      fail($sformatf("CONTROL write and resync came back with status %0d and %0d", enable_reply.status, reply.status));
    dwell_setting = 3;
    what = "resync 235 core cycles after sweeps were enabled";

    read_value(STATUS, value);
    if (value[HISTORY_FULL] || value[STARTED])
      fail($sformatf("%s: STATUS %h, history_full or started before a new start word", what, value));
    read_value(SWEEPS, sweeps);
    read_value(GENERATION, generation);
    if (sweeps > 8 || sweeps == 0 || generation != (sweeps == 8 ? 1 : 0))
      fail($sformatf("%s: SWEEPS %0d and GENERATION %0d, expected at most 8 sweeps and a swap after the eighth",
                     what, sweeps, generation));
    wait_ns(2000.0);
    expect_register(SWEEPS, sweeps);
    expect_register(GENERATION, generation);

    // a start gap and 9 words fill the history to 9
    traffic_on = 1'b0;
    repeat (20) script.push_back(5'b00000);
    repeat (9) script.push_back(5'b10000);
    wait_ns(LANE_PERIOD * 60);
    read_value(STATUS, value);
    if (value[HISTORY_FULL] || !value[STARTED])
      fail($sformatf("%s: STATUS %h after a start word and 8 more", what, value));
    expect_register(SWEEPS, sweeps);
    expect_register(GENERATION, generation);
    note($sformatf("%s: %0d sweeps and generation %0d, then none until the history refilled", what, sweeps, generation));

    start_traffic(1'b0);
    wait_status(HISTORY_FULL, 1'b1);
    wait_ns(200.0);
    read_value(SWEEPS, value);
    if (value == sweeps)
      fail($sformatf("%s: no sweep after the history refilled", what));
    offer_may_drop = 1'b1;
    soft_reset();
    offer_may_drop = 1'b0;

    write_control(3, 2);
    ready_mode = READY_ALWAYS;
  endtask

  // The ring clock stops after the minimum reset length and before rst_n
  // rises, so the ring stays in reset while the core finds and offers an echo.
  task automatic ring_reset_alone();
    packet_t     sent;
    packet_t     reply;
    logic [31:0] value;
    int          index;
    int          count;
    bit          ok;
    count = accepts.size();
    offer_may_drop = 1'b1;
    fork
      begin
        #(40.5);
        ring_clock_on = 1'b0;
      end
    join_none
    apply_reset(41.0);
    wait_core(20);
    offer_may_drop = 1'b0;
    insert_gap(20);
    for (int cycle = 0; cycle < 6000 && accepts.size() == count; cycle++) begin
      @(posedge core_clk);
      if (ring_out !== 4'h0)
        fail($sformatf("ring_out is %h while the ring is in reset", ring_out));
    end
    if (accepts.size() == count)
      fail("no update accepted while the ring was in reset");
    if (echo_of_lag(payload_lag(accepts[count])) < 0)
      fail($sformatf("offer %h while the ring was in reset misses the echoes", accepts[count]));

    // a write in the first ring cycle after the ring reset ends is dropped
    ring_clock_on = 1'b1;
    ring_quiet_until = 0;
    repeat (2) @(posedge ring_clk);
    sent = make_packet(WRITE, CONTROL, control_value(5, 2, 1'b0, 1'b1));
    ring_send(sent, index);
    settle_after_reset();
    ring_wait(index, reply, ok);
    if (ok || replies.size() != 0)
      fail($sformatf("packet %h in the first ring cycle after the ring reset came back", replies[0]));
    sent_packets = 0;
    ring_idle(IDLE_TO_OPEN + 4);
    expect_register(CONTROL, CONTROL_RESET);
    read_value(GENERATION, value);
    if (value == 32'h0)
      fail("GENERATION is 0 after a dwell that ended while the ring was in reset");
  endtask

  // The core clock stops after the minimum reset length and before rst_n
  // rises, so the ring opens while the core is still in reset and the lanes
  // start writing.
  task automatic core_reset_alone();
    packet_t     sent;
    packet_t     reply;
    logic [31:0] data;
    int          index;
    bit          ok;
    offer_may_drop = 1'b1;
    fork
      begin
        #(40.5);
        core_clock_on = 1'b0;
      end
    join_none
    apply_reset(41.0);
    settle_after_reset();
    insert_gap(20);

    // requests get status 4 and are dropped, and no read is served
    for (int kind = 0; kind < 3; kind++) begin
      data = kind == 2 ? 32'h1234_5678 : control_value(5, 2, 1'b0, 1'b1);
      sent = make_packet(kind == 0 ? WRITE : (kind == 1 ? READ : COLLECT), CONTROL, data);
      transact(sent, reply);
      if (reply.start !== 1'b1 || reply.done !== 1'b1 || reply.command !== sent.command || reply.hop !== 8'd0
          || reply.address !== sent.address || !check_matches(reply))
        fail($sformatf("reply %h to packet %h with the core alone in reset", reply, sent));
      if (kind < 2 ? reply.status != IN_RESET : !(reply.status inside {NOT_READY, IN_RESET}))
        fail($sformatf("packet %h with the core alone in reset got status %0d", sent, reply.status));
      if (reply.data !== sent.data || reply.tag !== sent.tag)
        fail($sformatf("reply %h with the core alone in reset changed the data", reply));
    end

    // the core reset ends in the ring cycle before a write's header arrives
    wait (tx_nibbles.size() == 0);
    @(posedge ring_clk);
    #1;
    sent = make_packet(WRITE, CONTROL, control_value(5, 2, 1'b0, 1'b1));
    ring_send(sent, index);
    core_clock_on = 1'b1;
    core_edge_at_rise = core_cycles;
    ring_wait(index, reply, ok);
    if (!ok || reply.status != IN_RESET)
      fail($sformatf("write right after the core reset ended came back as %h", reply));
    if (first_removal_cycle < 3 || first_removal_cycle > 5)
      fail($sformatf("first removal in core cycle %0d after the core reset ended, expected 3 to 5",
                     first_removal_cycle));
    offer_may_drop = 1'b0;
    expect_register(CONTROL, CONTROL_RESET);

    // nothing that the lanes wrote during the reset reaches the history
    exact_after_reset();
    source_case = 1'b0;
  endtask

  // minimum-length rst_n from a random state, at every ring cycle of a transfer and every lane phase
  task automatic check_reset_defaults();
    logic [31:0] value;
    read_value(STATUS, value);
    if ((value & 32'h0000_3fff) !== 32'h0000_000f)
      fail($sformatf("STATUS %h after rst_n", value));
    expect_register(CONTROL, CONTROL_RESET);
  endtask

  task automatic exact_after_reset();
    logic [63:0] payload;
    int          first;
    load_case(0);
    source_case = 1'b1;
    case_number = 0;
    echo_count = 0;
    ready_mode = READY_NEVER;
    first = offers.size();
    restart_stream = 1'b1;
    insert_gap(20);
    wait_offers(first + 1, 4000, "case 0 after rst_n");
    payload = offers[first];
    if (payload_dwell(payload) != 1 || offer_candidates(0, payload, 1) == 0)
      fail($sformatf("offer %h after rst_n matches no word of case 0", payload));
  endtask

  // rst_n falls a set time before the rising core edge for which the
  // equalizer raises tap_ready against a waiting update. A lead of 700 ps
  // puts the falling core edge between the two.
  task automatic reset_at_acceptance();
    int          lead_ps [5] = '{20, 100, 250, 420, 700};
    logic [31:0] group;
    logic [63:0] payload;
    int          takes;
    ready_mode = READY_NEVER;
    removal_ready = REMOVAL_PROMPT;
    foreach (lead_ps[i]) begin
      write_control(0, 0);
      wait_offers(offers.size() + 1, 4000, "update before rst_n");
      payload = offers[offers.size() - 1];
      takes = reset_takes;

      // tap_ready for the next edge, rst_n low before it
      @(posedge core_clk);
      #0.1;
      reset_edge = core_cycles;
      ready_forced = 1'b1;
      #(core_period - 0.1 - real'(lead_ps[i]) / 1000.0);
      if (tap_valid !== 1'b1 || tap_data !== payload)
        fail($sformatf("update %h left the port before rst_n fell", payload));
      reset_probe = 1'b1;
      offer_may_drop = 1'b1;
      apply_reset(40.0);
      settle_after_reset();
      offer_may_drop = 1'b0;
      if (ready_at_reset_edge !== 1'b1 || reset_lead < 0.0)
        fail($sformatf("tap_ready %b at the edge after rst_n fell, %0.3f ns after the fall", ready_at_reset_edge,
                       reset_lead));
      wait_removals(400, "rst_n against an acceptance");

      read_value(group_address(payload_group(payload)), group);
      if ((valid_at_reset_edge !== 1'b0 || reset_takes != takes || equalizer_groups != 4'h0 || group !== 32'h0)
          ^ broken(25))
        fail($sformatf("rst_n %0.3f ns before the edge that takes update %h: tap_valid %b at that edge, %0d updates taken in reset, equalizer holds groups %b, GROUP[%0d] %h",
                       reset_lead, payload, valid_at_reset_edge, reset_takes - takes, equalizer_groups,
                       payload_group(payload), group));
      note($sformatf("rst_n %0.3f ns before the edge with tap_ready high: update %h not taken", reset_lead, payload));
      insert_gap(20);
    end
  endtask

  task automatic test_reset_min();
    packet_t sent;
    packet_t collect;
    packet_t reply;
    int      index;
    int      collect_index;
    int      kind;
    bit      ok;
    real     offset;
    offer_rules = 1'b0;
    source_case = 1'b0;
    noise_level = 2;
    echo_count = 0;
    start_traffic(1'b1);
    reset_at_acceptance();
    for (int cycle = 0; cycle < 24; cycle++) begin
      // random start state
      kind = cycle % 3;
      write_control(random_range(0, 2), random_range(0, 3), 1'b0, 1'b1);
      ready_mode = random_range(0, 1) == 1 ? READY_RANDOM : READY_NEVER;
      if (cycle % 4 == 0)
        place_group(random_range(0, 3), random_range(8, 518), random_range(-512, 511), random_range(-512, 511));
      gap_percent = random_range(0, 1) * 10;
      wait_ns(random_range(0, 300));
      gap_percent = 0;

      // a transfer in flight when rst_n falls
      if (kind == 0)
        sent = make_packet(WRITE, CONTROL, 32'h0000_0133);
      else if (kind == 1)
        sent = make_packet(READ, GENERATION, 32'h0);
      else
        sent = make_packet(WRITE, COMMAND, random_range(1, 3));
      offer_may_drop = 1'b1;
      note_register_write(sent.address, sent.data);
      ring_send(sent, index);
      repeat (cycle) @(posedge ring_clk);
      wait_ns(random_range(0, 9999) / 1000.0);
      apply_reset(40.0);
      settle_after_reset();
      offer_may_drop = 1'b0;
      ready_mode = READY_ALWAYS;
      if (kind == 1) begin
        collect = make_packet(COLLECT, GENERATION, 32'h0);
        transact(collect, reply);
        check_reply(collect, reply);
        if (reply.status == ACCEPTED)
          fail($sformatf("collect after rst_n returned data %h from before the reset", reply.data));
      end
      check_reset_defaults();
      exact_after_reset();
      source_case = 1'b0;
    end

    // rst_n at each phase of a lane word crossing into the core
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge lane_clk[0]);
      offset = phase * LANE_PERIOD / 8.0;
      wait_ns(offset);
      offer_may_drop = 1'b1;
      apply_reset(40.0);
      settle_after_reset();
      offer_may_drop = 1'b0;
      check_reset_defaults();
      exact_after_reset();
      source_case = 1'b0;
    end
  endtask

  // resets at a swept cycle of a transfer, and from a random start state
  bit          full_sweep = 1'b0;
  int          broken_check = 0;
  logic        tap_valid_before = 1'b0;
  longint      tap_fall_cycle = -1;
  real         tap_fall_time = 0.0;
  longint      tap_rise_cycle = -1;
  logic [63:0] tap_rise_data = '0;
  real         fall_latency = -1.0;
  bit          ready_after_fall = 1'b0;
  int          removal_count = 0;
  int          late_lane = 0;
  int          reached_offsets [int];

  // the run flips the expected outcome of one check with +broken=N, to show that it can fail
  function automatic bit broken(int check);
    return broken_check == check;
  endfunction

  // the first fall of tap_valid and the first rise after it, once armed by setting both to -1
  always @(negedge core_clk) begin
    if (tap_valid_before === 1'b1 && tap_valid === 1'b0 && tap_fall_cycle < 0) begin
      tap_fall_cycle = core_cycles;
      tap_fall_time = $realtime - core_period / 2.0;
    end
    if (tap_valid_before === 1'b0 && tap_valid === 1'b1 && tap_fall_cycle >= 0 && tap_rise_cycle < 0) begin
      tap_rise_cycle = core_cycles;
      tap_rise_data = tap_data;
    end
    tap_valid_before = tap_valid;
  end

  // tap_ready is high from the fall of tap_valid to the end of the soft reset,
  // when no update can be offered, and low again before the next offer
  always @(negedge core_clk)
    if (ready_after_fall && tap_fall_cycle >= 0)
      ready_mode = core_cycles <= tap_fall_cycle + 17 ? READY_ALWAYS : READY_NEVER;

  // a packet on an idle ring, and the time of the ring edge that samples its header
  task automatic send_aligned(packet_t packet, output int index, output real header_time);
    wait (tx_nibbles.size() == 0 && ring_edges >= ring_quiet_until);
    @(posedge ring_clk);
    #0.001;
    ring_send(packet, index);
    header_time = $realtime - 0.001 + RING_PERIOD;
  endtask

  // All four lanes are delayed together, so that lane 0 samples a word at
  // the given time. Each call delays them by less than one lane cycle.
  task automatic place_lane_edge(real time_at);
    real shift;
    shift = time_at - lane_phase[0];
    shift = shift - LANE_PERIOD * $floor(shift / LANE_PERIOD);
    for (int lane = 0; lane < 4; lane++)
      retime_lane(lane, lane_phase[lane] + shift);
  endtask

  function automatic string command_name(bit resync);
    if (resync)
      return "resync";
    return "soft reset";
  endfunction

  // a packet for the next node, which the node passes with its hop count one lower
  function automatic packet_t passing_packet();
    return make_packet(WRITE, CONTROL, random32(), 8'd1);
  endfunction

  task automatic check_passed(packet_t sent, packet_t reply, bit ok, string what);
    packet_t expected;
    expected = sent;
    expected.hop = sent.hop - 8'd1;
    if ((!ok || reply !== expected) ^ broken(5))
      fail($sformatf("passing packet: %s, %h came back as %h (ok %0d), expected %h", what, sent, reply, ok, expected));
  endtask

  // A soft reset or resync is written while lane 0 samples a word the given
  // number of core cycles before the reset starts. The start is seen as the
  // fall of tap_valid, one cycle after it, with an offer at the port. The
  // resync is not seen at the ports, so it is placed by the soft reset's
  // measured latency, since both are COMMAND writes through the same handshake.
  task automatic command_cut(bit resync, int target, output int reached);
    packet_t     sent;
    packet_t     passing;
    packet_t     reply;
    logic [63:0] offer;
    logic [31:0] value;
    int          index;
    int          passing_index;
    real         header_time;
    real         word_time;
    bit          ok;
    int          accepted;
    ready_mode = READY_NEVER;
    removal_ready = REMOVAL_PROMPT;
    if (!tap_pending)
      wait_offers(offers.size() + 1, 8000, "offer before a command at a swept cycle");
    wait_core(2);
    offer = tap_data;
    accepted = accepts.size();
    sent = make_packet(WRITE, COMMAND, resync ? RESYNC : SOFT_RESET);
    passing = passing_packet();
    note_register_write(COMMAND, sent.data);
    offer_may_drop = !resync;
    tap_fall_cycle = -1;
    tap_rise_cycle = -1;
    ready_after_fall = !resync;
    send_aligned(sent, index, header_time);
    ring_send(passing, passing_index);
    if (fall_latency > 0.0) begin
      word_time = header_time + fall_latency - core_period * (1 + target);
      place_lane_edge(word_time);
    end
    ring_wait(index, reply, ok);
    if (!ok || reply.status != ACCEPTED)
      fail($sformatf("COMMAND write %h came back as %h", sent, reply));
    ring_wait(passing_index, reply, ok);
    check_passed(passing, reply, ok, command_name(resync));
    reached = target;
    if (!resync) begin
      // "soft reset with an update offered: tap_valid falls in the next cycle"
      // "removals are offered from the second core cycle after a soft reset ends"
      if ((tap_fall_cycle < 0) ^ broken(1))
        fail($sformatf("soft reset kept the offer %h", offer));
      if (fall_latency < 0.0)
        fall_latency = tap_fall_time - header_time;
      else
        reached = int'($floor((tap_fall_time - core_period - word_time) / core_period + 0.5));
      wait_core(30);
      if ((tap_rise_cycle - tap_fall_cycle < 15 || tap_rise_cycle - tap_fall_cycle > 17
           || tap_rise_data !== removal_payload(0)) ^ broken(2))
        fail($sformatf("soft reset: tap_valid fell in cycle %0d and rose in cycle %0d with %h, expected the removal of group 0 16 cycles later",
                       tap_fall_cycle, tap_rise_cycle, tap_rise_data));
      ready_after_fall = 1'b0;
      ready_mode = READY_NEVER;
      if (accepts.size() != accepted)
        fail("an update was taken across a swept soft reset");
      clear_groups();
      offer_may_drop = 1'b0;

      // the lanes and their alignment are kept, so sweeps go on without a new start gap
      wait_ns(600.0);
      read_value(STATUS, value);
      if ((value[3:0] !== 4'hf || value[MISALIGNED] || value[OVERFLOW] || !value[HISTORY_FULL]) ^ broken(3))
        fail($sformatf("soft reset %0d core cycles into a lane word: STATUS %h, the lanes lost their alignment",
                       reached, value));
      read_value(SWEEPS, value);
      if ((value == 32'h0) ^ broken(3))
        fail($sformatf("soft reset %0d core cycles into a lane word: no sweep without a new start gap", reached));
    end else begin
      // "resync with an update offered: the offer stays"; the lanes wait for a new start gap
      if ((tap_valid !== 1'b1 || tap_data !== offer) ^ broken(6))
        fail($sformatf("resync dropped the offer %h", offer));
      wait_ns(300.0);
      read_value(STATUS, value);
      if ((value[STARTED] !== 1'b0) ^ broken(7))
        fail($sformatf("resync %0d core cycles into a lane word: STATUS %h, started without a new start gap",
                       target, value));
      insert_gap(20);
      wait_status(STARTED, 1'b1);
      read_value(STATUS, value);
      if ((value[3:0] !== 4'hf || value[MISALIGNED] || value[OVERFLOW]) ^ broken(7))
        fail($sformatf("resync %0d core cycles into a lane word: STATUS %h after the start gap", target, value));
    end
    reached_offsets[reached] = 1;
  endtask

  // rst_n with core_clk stopped across it falls the given number of core
  // cycles after lane 0 sampled a word, in continuous traffic
  task automatic core_alone_lane_cut(int offset);
    logic [31:0] value;
    real         word_time;
    removal_ready = REMOVAL_PROMPT;
    @(posedge lane_clk[0]);
    word_time = $realtime + 2 * LANE_PERIOD;
    wait_ns(word_time + offset * core_period + 0.05 - $realtime);
    offer_may_drop = 1'b1;
    fork
      begin
        #(40.5);
        core_clock_on = 1'b0;
      end
    join_none
    apply_reset(41.0);
    settle_after_reset();
    wait_ns(200.0);
    core_clock_on = 1'b1;
    core_edge_at_rise = core_cycles;
    repeat (8) @(posedge ring_clk);
    offer_may_drop = 1'b0;
    read_value(STATUS, value);
    if (((value & 32'h0000_3fff) !== 32'h0000_000f) ^ broken(16))
      fail($sformatf("core reset alone %0d core cycles into a lane word: STATUS %h", offset, value));
    insert_gap(20);
    wait_status(STARTED, 1'b1);
    read_value(STATUS, value);
    if ((value[3:0] !== 4'hf || value[MISALIGNED] || value[OVERFLOW]) ^ broken(16))
      fail($sformatf("core reset alone %0d core cycles into a lane word: STATUS %h after the start gap",
                     offset, value));
    write_control(0, 0);
  endtask

  // A write of GROUP[1] is cut by rst_n, which falls offset ns after the
  // write's header is sampled. With kind 1 core_clk stops across rst_n, so
  // the core stays in reset while the ring opens, and with kind 2 ring_clk
  // stops, so the core runs while the ring is in reset.
  task automatic ring_request_cut(int kind, real offset);
    packet_t     sent;
    packet_t     reply;
    logic [31:0] value;
    int          index;
    real         header_time;
    sent = make_packet(WRITE, group_address(1), (32'h1 << 16) | 32'd100);
    offer_may_drop = 1'b1;
    send_aligned(sent, index, header_time);
    if (header_time + offset < $realtime)
      fail($sformatf("reset offset %0.3f ns lies before the request was sent", offset));
    wait_ns(header_time + offset - $realtime);
    if (kind == 1)
      fork
        begin
          #(40.5);
          core_clock_on = 1'b0;
        end
      join_none
    if (kind == 2)
      fork
        begin
          #(40.5);
          ring_clock_on = 1'b0;
        end
      join_none
    apply_reset(41.0);
    if (kind == 2) begin
      // "ring_out is 0 while it lasts"
      for (int cycle = 0; cycle < 300; cycle++) begin
        @(posedge core_clk);
        if ((ring_out !== 4'h0) ^ (broken(12) && cycle == 299))
          fail($sformatf("ring_out is %h while the ring alone is in reset", ring_out));
      end
      ring_clock_on = 1'b1;
    end
    settle_after_reset();
    if (kind == 1) begin
      // "a write or read request that is taken in that time gets status 4"
      transact(make_packet(WRITE, CONTROL, control_value(5, 2, 1'b0, 1'b1)), reply);
      if ((reply.status != IN_RESET) ^ broken(9))
        fail($sformatf("write with the core alone in reset came back as %h", reply));
      core_clock_on = 1'b1;
      core_edge_at_rise = core_cycles;
      repeat (8) @(posedge ring_clk);
    end
    offer_may_drop = 1'b0;

    // "a request that was handed over but not yet acknowledged is dropped",
    // and rst_n clears one that was taken, so GROUP[1] is 0 either way
    read_value(group_address(1), value);
    if ((value !== 32'h0) ^ broken(14))
      fail($sformatf("reset of kind %0d %0.3f ns after a GROUP[1] write's header: GROUP[1] reads %h",
                     kind, offset, value));
    read_value(STATUS, value);
    if (((value & 32'h0000_3fff) !== 32'h0000_000f) ^ broken(16))
      fail($sformatf("STATUS %h after a reset %0.3f ns into a ring request", value, offset));
    expect_register(CONTROL, CONTROL_RESET);
  endtask

  // A soft reset or resync, then a GROUP[2] write with the given number of
  // idle nibbles between the two packets. A packet follows the COMMAND write
  // 19 ring cycles after its header at the earliest, so the write's header,
  // not its hand-over, can meet the end of a soft reset.
  task automatic command_then_request(bit resync, int idle, output bit first_after);
    packet_t     command;
    packet_t     sent;
    packet_t     reply;
    logic [31:0] value;
    int          index;
    real         header_time;
    real         reset_end;
    real         request_header;
    bit          ok;
    string       what;
    string       where;
    ready_mode = READY_NEVER;
    if (!resync && !tap_pending)
      wait_offers(offers.size() + 1, 8000, "offer before a soft reset");
    wait_core(2);
    command = make_packet(WRITE, COMMAND, resync ? RESYNC : SOFT_RESET);
    sent = make_packet(WRITE, group_address(2), (32'h1 << 16) | 32'd300);
    note_register_write(COMMAND, command.data);
    offer_may_drop = !resync;
    tap_fall_cycle = -1;
    send_aligned(command, index, header_time);
    ring_idle(idle);
    ring_send(sent, index);
    request_header = header_time + RING_PERIOD * (PACKET_NIBBLES + idle);
    ring_wait(index, reply, ok);
    first_after = 1'b0;
    if (!resync && tap_fall_cycle >= 0) begin
      reset_end = tap_fall_time - core_period + 16 * core_period;
      first_after = request_header >= reset_end && request_header < reset_end + RING_PERIOD;
    end
    // The soft reset keeps the register handshake, so a write within 2 idle
    // nibbles of the COMMAND write gets status 2 and does nothing.
    what = command_name(resync);
    where = "";
    if (first_after)
      where = ", header in the first ring cycle after it";
    note($sformatf("GROUP[2] write %0d idle nibbles behind a %s%s: status %0d", idle, what, where, reply.status));
    if ((!ok || reply.status != (idle < 3 ? BUSY : ACCEPTED)) ^ broken(15))
      fail($sformatf("GROUP[2] write %0d ring cycles behind a %s came back as %h (ok %0d), expected status %0d", idle,
                     what, reply, ok, idle < 3 ? BUSY : ACCEPTED));
    wait_core(30);
    read_value(group_address(2), value);
    if ((value !== (reply.status == ACCEPTED ? 32'h0001_012c : 32'h0)) ^ broken(15))
      fail($sformatf("GROUP[2] reads %h after a write with status %0d %0d ring cycles behind a %s", value,
                     reply.status, idle, what));
    if (reply.status == ACCEPTED)
      note_register_write(sent.address, sent.data);
    offer_may_drop = 1'b0;
    if (resync) begin
      insert_gap(20);
      wait_status(STARTED, 1'b1);
    end
  endtask

  // control, a placed group, traffic with short gaps and a random equalizer
  task automatic random_start_state();
    write_control(random_range(0, 2), random_range(0, 3), 1'b0, 1'b1);
    ready_mode = random_range(0, 1) == 1 ? READY_RANDOM : READY_NEVER;
    removal_ready = REMOVAL_RANDOM;
    place_group(random_range(1, 3), random_range(8, 518), random_range(-512, 511), random_range(-512, 511));
    gap_percent = random_range(0, 1) * 10;
    wait_ns(random_range(100, 900));
    wait_ns(random_range(0, 9999) / 1000.0);
  endtask

  // soft reset or resync from a random state, with a packet for the next node behind the COMMAND write
  task automatic random_command(bit resync);
    packet_t     sent;
    packet_t     passing;
    packet_t     reply;
    logic [31:0] value;
    logic [31:0] control;
    logic [63:0] offer;
    bit          pending;
    int          group;
    int          index;
    int          passing_index;
    real         header_time;
    bit          ok;
    random_start_state();
    group = 1;
    for (int g = 1; g < GROUPS; g++)
      if (placed_groups[g])
        group = g;
    read_value(CONTROL, control);
    wait_core(random_range(0, 40));
    pending = tap_pending && !payload_is_removal(tap_last);
    offer = tap_data;
    // tap_ready rises once the offer is withdrawn, so it is high in the first cycle after the soft reset
    ready_mode = READY_NEVER;
    ready_after_fall = !resync;
    sent = make_packet(WRITE, COMMAND, resync ? RESYNC : SOFT_RESET);
    passing = passing_packet();
    note_register_write(COMMAND, sent.data);
    offer_may_drop = !resync;
    tap_fall_cycle = -1;
    tap_rise_cycle = -1;
    removal_count = removals.size();
    send_aligned(sent, index, header_time);
    ring_send(passing, passing_index);
    ring_wait(index, reply, ok);
    if (!ok || reply.status != ACCEPTED)
      fail($sformatf("COMMAND write %h from a random state came back as %h", sent, reply));
    ring_wait(passing_index, reply, ok);
    check_passed(passing, reply, ok, {command_name(resync), " from a random state"});
    if (!resync) begin
      // tap_ready is high from the first cycle after the reset, and the
      // removal of group 0 is the first thing taken
      wait_removals(2000, "soft reset from a random state");
      if (pending && ((tap_fall_cycle < 0) ^ broken(1)))
        fail($sformatf("soft reset from a random state kept the offer %h", offer));
      if ((removals.size() <= removal_count || removals[removal_count] !== removal_payload(0)) ^ broken(2))
        fail("soft reset from a random state: the removal of group 0 was not the first update taken");
      clear_groups();
      ready_mode = READY_NEVER;
      offer_may_drop = 1'b0;
      read_value(group_address(group), value);
      if ((value !== 32'h0) ^ broken(4))
        fail($sformatf("GROUP[%0d] reads %h after a soft reset", group, value));
      read_value(coefficient_address(group, 0), value);
      if ((value !== 32'h0) ^ broken(4))
        fail($sformatf("COEF0[%0d] reads %h after a soft reset", group, value));
      read_value(CONTROL, value);
      if ((value !== control) ^ broken(4))
        fail($sformatf("CONTROL reads %h after a soft reset, %h before", value, control));
    end else begin
      offer_may_drop = 1'b0;
      if (pending && ((tap_valid !== 1'b1 || tap_data !== offer) ^ broken(6)))
        fail($sformatf("resync from a random state dropped the offer %h", offer));
      read_value(STATUS, value);
      if ((value[STARTED] !== 1'b0) ^ broken(7))
        fail($sformatf("resync from a random state: STATUS %h, started without a start gap", value));
      read_value(group_address(group), value);
      if ((value[16] !== placed_groups[group] || (placed_groups[group] && value[9:0] !== 10'(placed_lags[group])))
          ^ broken(4))
        fail($sformatf("GROUP[%0d] reads %h after a resync", group, value));
      insert_gap(20);
      wait_status(STARTED, 1'b1);
    end
    ready_after_fall = 1'b0;
    gap_percent = 0;
    ready_mode = READY_NEVER;
  endtask

  // A lane clock stops in random traffic, rst_n comes while it is stopped,
  // and the lane starts late, in a continuous stream of words.
  task automatic random_late_lane();
    logic [31:0] value;
    int          lane;
    random_start_state();
    lane = random_range(0, 3);
    lane_clock_on[lane] = 1'b0;
    wait_ns(random_range(0, 9999) / 1000.0);
    offer_may_drop = 1'b1;
    ready_mode = READY_ALWAYS;
    apply_reset(40.0);
    settle_after_reset();
    offer_may_drop = 1'b0;
    gap_percent = 0;
    insert_gap(20);
    // the other lanes may be resynced by the rule for a lane that stays empty
    read_value(STATUS, value);
    if ((value[3:0] !== (4'hf & ~(4'h1 << lane)) || value[STARTED]) ^ broken(8))
      fail($sformatf("STATUS %h with lane %0d stopped across rst_n", value, lane));

    // the word in the first lane cycle after the lane reset ends is not written
    traffic_on = 1'b1;
    gap_left = 0;
    wait_ns(random_range(0, 9999) / 1000.0);
    lane_clock_on[lane] = 1'b1;
    wait_ns(300.0);
    read_value(STATUS, value);
    if ((value[3:0] !== 4'hf || value[STARTED]) ^ broken(8))
      fail($sformatf("STATUS %h after lane %0d started late in a stream of words", value, lane));
    insert_gap(20);
    wait_status(STARTED, 1'b1);
    wait_status(SWEEPING, 1'b1);
  endtask

  // A GROUP[1] write is cut by rst_n 1 to last ring cycles into it, with
  // core_clk or ring_clk stopped after the minimum length, so that domain
  // stays in reset while the other runs.
  task automatic group_write_cut(bit stop_core, int last);
    packet_t sent;
    int      index;
    sent = make_packet(WRITE, group_address(1), (32'h1 << 16) | 32'd100);
    ring_send(sent, index);
    repeat (random_range(1, last)) @(posedge ring_clk);
    wait_ns(random_range(0, 9999) / 1000.0);
    offer_may_drop = 1'b1;
    fork
      begin
        #(40.5);
        if (stop_core)
          core_clock_on = 1'b0;
        else
          ring_clock_on = 1'b0;
      end
    join_none
    apply_reset(41.0);
  endtask

  // The core clock stops across rst_n in random traffic with a GROUP[1]
  // write in flight. While the core is in reset the lanes see a start gap
  // and take a start word and two more, then continuous words without a gap.
  // The stale start word is the only one, so if the core read it after its
  // release STATUS would show started.
  task automatic random_core_alone();
    packet_t     sent;
    packet_t     reply;
    logic [31:0] value;
    int          index;
    bit          ok;
    random_start_state();
    ready_mode = READY_ALWAYS;
    gap_percent = 0;
    traffic_on = 1'b0;
    group_write_cut(1'b1, 20);
    repeat (20) script.push_back(5'b00000);
    repeat (3) script.push_back(5'b10000);
    repeat (3) script.push_back(5'b00000);
    traffic_on = 1'b1;
    gap_left = 0;
    settle_after_reset();
    transact(make_packet(WRITE, CONTROL, control_value(5, 2, 1'b0, 1'b1)), reply);
    if ((reply.status != IN_RESET) ^ broken(9))
      fail($sformatf("write with the core alone in reset came back as %h", reply));

    // the core reset ends in the ring cycle before a write's header arrives
    wait (tx_nibbles.size() == 0);
    @(posedge ring_clk);
    #1;
    sent = make_packet(WRITE, CONTROL, control_value(5, 2, 1'b0, 1'b1));
    ring_send(sent, index);
    core_clock_on = 1'b1;
    core_edge_at_rise = core_cycles;
    ring_wait(index, reply, ok);
    if ((!ok || reply.status != IN_RESET) ^ broken(9))
      fail($sformatf("write right after the core reset ended came back as %h", reply));
    if ((first_removal_cycle < 3 || first_removal_cycle > 5) ^ broken(10))
      fail($sformatf("first removal in core cycle %0d after the core reset ended, expected 3 to 5",
                     first_removal_cycle));
    offer_may_drop = 1'b0;

    // "no stale entry is read afterwards"
    read_value(STATUS, value);
    if ((value[STARTED] || value[HISTORY_FULL]) ^ broken(11))
      fail($sformatf("STATUS %h after the core reset alone: a start word written during the reset was read", value));
    read_value(group_address(1), value);
    if ((value !== 32'h0) ^ broken(14))
      fail($sformatf("GROUP[1] reads %h after a write cut by a core reset alone", value));
    expect_register(SWEEPS, 32'h0);
    insert_gap(20);
    wait_status(STARTED, 1'b1);
    wait_status(SWEEPING, 1'b1);
  endtask

  // The ring clock stops across rst_n in random traffic with a GROUP[1]
  // write in flight, and the core runs on while the ring is in reset.
  task automatic random_ring_alone();
    packet_t     sent;
    packet_t     reply;
    logic [31:0] value;
    int          index;
    bit          ok;
    random_start_state();
    group_write_cut(1'b0, 22);
    wait_core(20);
    offer_may_drop = 1'b0;
    insert_gap(20);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(posedge core_clk);
      if ((ring_out !== 4'h0) ^ (broken(12) && cycle == 1999))
        fail($sformatf("ring_out is %h while the ring alone is in reset", ring_out));
    end

    // a write in the first ring cycle after the ring reset ends is dropped
    ring_clock_on = 1'b1;
    ring_quiet_until = 0;
    repeat (2) @(posedge ring_clk);
    sent = make_packet(WRITE, CONTROL, control_value(5, 2, 1'b0, 1'b1));
    ring_send(sent, index);
    settle_after_reset();
    ring_wait(index, reply, ok);
    if ((ok || replies.size() != 0) ^ broken(13))
      fail($sformatf("packet %h in the first ring cycle after the ring reset came back", sent));
    sent_packets = 0;
    ring_idle(IDLE_TO_OPEN + 4);
    expect_register(CONTROL, CONTROL_RESET);
    read_value(group_address(1), value);
    if ((value !== 32'h0) ^ broken(14))
      fail($sformatf("GROUP[1] reads %h after a write cut by a ring reset alone", value));
    gap_percent = 0;
  endtask

  // ring-side offsets in ring cycles from the header, core-side offsets in core cycles from a ring cycle before the status nibble
  localparam int RING_SIDE_FIRST = -1;
  localparam int RING_SIDE_LAST = 26;
  localparam int CORE_SIDE_STEPS = 54;
  localparam int LANE_FIRST = -2;
  localparam int LANE_LAST = 8;

  function automatic real ring_side_offset(int cycle);
    return (cycle + 0.5) * RING_PERIOD;
  endfunction

  function automatic real core_side_offset(int step);
    return (PACKET_NIBBLES - 2) * RING_PERIOD + step * core_period + 0.05;
  endfunction

  // one soft reset first measures the latency from a COMMAND header to the fall of tap_valid
  task automatic sweep_setup();
    int lags [4] = '{77, 0, 0, 0};
    int amplitudes [4] = '{5, 0, 0, 0};
    int reached;
    set_echoes(1, lags, amplitudes);
    offer_rules = 1'b0;
    gap_percent = 0;
    ready_mode = READY_NEVER;
    removal_ready = REMOVAL_PROMPT;
    write_control(0, 0);
    soft_reset();
    if (fall_latency < 0.0)
      command_cut(1'b0, 0, reached);
    reached_offsets.delete();
  endtask

  task automatic test_reset_sweep();
    int  reached;
    int  step;
    bit  first_after;
    bit  first_seen;
    start_traffic(1'b1);
    sweep_setup();

    // soft reset and resync across a lane word
    for (int target = LANE_FIRST - 1; target <= LANE_LAST + 1; target++) begin
      if (!full_sweep && target % 4 != 0)
        continue;
      command_cut(1'b0, target, reached);
    end
    // the latency of the hand-over varies by a core cycle, so missed offsets are tried again
    for (int pass = 0; pass < 4 && full_sweep; pass++)
      for (int offset = LANE_FIRST; offset <= LANE_LAST; offset++)
        if (!reached_offsets.exists(offset))
          command_cut(1'b0, offset, reached);
    if (full_sweep)
      for (int offset = LANE_FIRST; offset <= LANE_LAST; offset++)
        if (!reached_offsets.exists(offset))
          fail($sformatf("no soft reset started %0d core cycles into a lane word", offset));
    foreach (reached_offsets[offset])
      note($sformatf("soft reset started %0d core cycles after lane 0 sampled a word", offset));
    for (int target = LANE_FIRST; target <= LANE_LAST; target++) begin
      if (!full_sweep && target % 4 != 1)
        continue;
      command_cut(1'b1, target, reached);
    end

    // core reset alone across a lane word
    for (int offset = LANE_FIRST; offset <= LANE_LAST; offset++) begin
      if (!full_sweep && offset % 4 != 2)
        continue;
      core_alone_lane_cut(offset);
    end

    // soft reset and resync against a request behind the COMMAND write
    first_seen = 1'b0;
    for (int idle = 0; idle < 4; idle++) begin
      command_then_request(1'b0, idle, first_after);
      first_seen |= first_after;
      if (full_sweep || idle == 0)
        command_then_request(1'b1, idle, first_after);
    end
    if (!first_seen)
      fail("no GROUP[2] header arrived in the first ring cycle after a soft reset ended");

    // core reset alone and ring reset alone on the ring side of a request
    for (int cycle = RING_SIDE_FIRST; cycle <= RING_SIDE_LAST; cycle++) begin
      if (!full_sweep && cycle % 6 != 0)
        continue;
      ring_request_cut(1, ring_side_offset(cycle));
      ring_request_cut(2, ring_side_offset(cycle));
    end

    // rst_n and ring reset alone on the core side of the hand-over
    for (step = 0; step < CORE_SIDE_STEPS; step++) begin
      if (!full_sweep && step % 9 != 4)
        continue;
      ring_request_cut(0, core_side_offset(step));
      ring_request_cut(2, core_side_offset(step));
    end
    note($sformatf("reset_sweep done, full %0d", full_sweep));
  endtask

  task automatic test_reset_random();
    int reached;
    int order [5] = '{0, 1, 2, 3, 4};
    string names [5] = '{"soft reset", "resync", "lane", "core alone", "ring alone"};
    int swap;
    int other;
    bit first_after;
    int lags [4] = '{77, 0, 0, 0};
    int amplitudes [4] = '{5, 0, 0, 0};

    // one lane clock starts late, after the power-up reset
    wait_ns(200.0);
    expect_register(STATUS, 32'h0000_000f & ~(32'h1 << late_lane), 32'h0000_00ff);
    lane_clock_on = 4'hf;
    wait_ns(100.0);
    expect_register(STATUS, 32'h0000_000f, 32'h0000_00ff);
    set_echoes(1, lags, amplitudes);
    offer_rules = 1'b0;
    start_traffic(1'b1);
    wait_status(STARTED, 1'b1);

    for (int i = 4; i > 0; i--) begin
      other = random_range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    foreach (order[i]) begin
      note($sformatf("reset from a random start state: %s", names[order[i]]));
      case (order[i])
        0: random_command(1'b0);
        1: random_command(1'b1);
        2: random_late_lane();
        3: random_core_alone();
        default: random_ring_alone();
      endcase
    end

    // a sample of the sweeps, chosen by the seed
    sweep_setup();
    for (int i = 0; i < 2; i++)
      command_cut(1'b0, random_range(LANE_FIRST, LANE_LAST), reached);
    command_cut(1'b1, random_range(LANE_FIRST, LANE_LAST), reached);
    core_alone_lane_cut(random_range(LANE_FIRST, LANE_LAST));
    for (int idle = 0; idle < 4; idle++)
      command_then_request(1'b0, idle, first_after);
    ring_request_cut(random_range(1, 2), ring_side_offset(random_range(RING_SIDE_FIRST, RING_SIDE_LAST)));
    for (int i = 0; i < 2; i++)
      ring_request_cut(2 * i, core_side_offset(random_range(0, CORE_SIDE_STEPS - 1)));
    ring_request_cut(2, core_side_offset(random_range(0, CORE_SIDE_STEPS - 1)));
  endtask

  // R3 late lane clock, R2 misalignment, R4 overflow path and clean phases
  task automatic test_lanes();
    int          lags [4] = '{200, 0, 0, 0};
    int          amplitudes [4] = '{6, 0, 0, 0};
    logic [31:0] value;
    logic [31:0] sweeps_first;
    int          count;
    set_echoes(1, lags, amplitudes);
    expect_register(STATUS, 32'h0000_000b, 32'h0000_00ff);
    write_control(3, 2);
    gap_percent = 0;
    wait_ns(2000.0);
    expect_register(STATUS, 32'h0000_000b, 32'h0000_00ff);
    lane_clock_on[2] = 1'b1;
    wait_ns(100.0);
    expect_register(STATUS, 32'h0000_000f, 32'h0000_00ff);
    offer_rules = 1'b1;
    ready_mode = READY_ALWAYS;
    start_traffic(1'b1);
    wait_accepts(1, 4000, "offer after the late lane");
    if (echo_of_lag(payload_lag(accepts[0])) != 0)
      fail($sformatf("offer %h after the late lane clock", accepts[0]));
    check_status_clean(1'b1);

    // one lane drops one word in continuous traffic; at the gap the start
    // timeout may resync the lanes, so a second gap starts them again
    drop_request = 4'b0010;
    wait_ns(300.0);
    expect_register(STATUS, 32'h0, 32'h1 << MISALIGNED);
    insert_gap(20);
    wait_ns(100.0);
    read_value(STATUS, value);
    if (!value[MISALIGNED] || value[OVERFLOW])
      fail($sformatf("STATUS %h after a one-lane drop and a gap", value));
    insert_gap(20);
    wait_status(STARTED, 1'b1);
    remove_group(0);
    count = accepts.size();
    wait_accepts(count + 1, 4000, "offer after realignment");
    if (payload_group(accepts[count]) != 0 || echo_of_lag(payload_lag(accepts[count])) != 0)
      fail($sformatf("offer %h after realignment misses the echo at 200", accepts[count]));

    // a lane at half rate never stays empty for long, so the others overflow
    lane_clock_half[3] = 1'b1;
    wait_ns(200.0);
    expect_register(STATUS, 32'h1 << OVERFLOW, 32'h1 << OVERFLOW);
    lane_clock_half[3] = 1'b0;
    wait_ns(300.0);
    expect_register(STATUS, 32'h1 << OVERFLOW, 32'h1 << OVERFLOW);
    write_register(COMMAND, RESYNC);
    status_after_restart("resync after overflow");
    expect_register(group_address(0), 32'h0001_0000 | 32'(placed_lags[0]));
    insert_gap(20);
    wait_status(SWEEPING, 1'b1);

    // a stopped lane: the start timeout or the overflow resyncs the lanes,
    // whichever comes first, and sweeps stop
    lane_clock_on[3] = 1'b0;
    wait_ns(200.0);
    read_value(STATUS, value);
    if (!value[MISALIGNED] && !value[OVERFLOW])
      fail($sformatf("STATUS %h with lane 3 stopped", value));
    read_value(SWEEPS, sweeps_first);
    wait_ns(500.0);
    expect_register(SWEEPS, sweeps_first);
    lane_clock_on[3] = 1'b1;
    write_register(COMMAND, RESYNC);
    status_after_restart("resync after a stopped lane");
    insert_gap(20);
    wait_status(SWEEPING, 1'b1);

    // a lane starts after 8 low cycles since it was armed, not 7
    write_register(COMMAND, RESYNC);
    wait_ns(100.0);
    insert_gap(7);
    expect_register(STATUS, 32'h0, 32'h1 << STARTED);
    insert_gap(8);
    expect_register(STATUS, 32'h1 << STARTED, (32'h1 << STARTED) | (32'h1 << MISALIGNED));

    // R2: the start gap at every offset from the resync that arms the lanes
    for (int offset = 0; offset < 16; offset += 2) begin
      write_register(COMMAND, RESYNC);
      #(LANE_PERIOD * offset);
      gap_left = 16;
      wait_ns(100.0);
      read_value(STATUS, value);
      if (!value[STARTED] || value[MISALIGNED] || value[OVERFLOW])
        fail($sformatf("STATUS %h after a start gap %0d lane cycles behind a resync", value, offset));
    end

    // R4: random phases in continuous traffic never overflow
    remove_group(0);
    count = accepts.size();
    wait_accepts(count + 1, 4000, "offer after resync");
    wait_ns(3000.0);
    check_status_clean(1'b1);

    check_mark_disagreement();

    // low cycles count only from each lane's own reset: a gap that ends 6 lane
    // cycles after rst_n rises starts no lane
    traffic_on = 1'b0;
    wait_ns(50.0);
    apply_reset(40.0);
    #(LANE_PERIOD * 6);
    traffic_on = 1'b1;
    settle_after_reset();
    wait_ns(300.0);
    expect_register(STATUS, 32'h0000_000f, 32'h0000_00ff);
    insert_gap(20);
    wait_status(SWEEPING, 1'b1);
    check_status_clean(1'b1);

    // after a start word and 6 words, lane 1 alone sees 10 low cycles: the
    // other heads lack its start mark and are discarded, so the history
    // stays short of 10 words. Whether the start timeout also resyncs the
    // lanes here depends on the lane phases, so started is not checked.
    stop_traffic();
    repeat (20) script.push_back(5'b00000);
    repeat (7) script.push_back(5'b10000);
    repeat (4) begin
      script.push_back(5'b10010);
      script.push_back(5'b00000);
    end
    repeat (2) script.push_back(5'b00000);
    script.push_back(5'b10000);
    #(LANE_PERIOD * 60);
    wait_ns(200.0);
    read_value(STATUS, value);
    if (!value[MISALIGNED] || value[HISTORY_FULL] || value[OVERFLOW])
      fail($sformatf("STATUS %h after a start gap on lane 1 alone", value));

    check_arming_skew();
    check_runaway_boundary();
  endtask

  // Lane 1 alone carries a word and then sees 9 low cycles, while the others
  // carry the next word 4 lane cycles later and see 5. Every lane holds the
  // same number of words, so no lane runs ahead, and the heads of the next
  // word disagree only on the start mark. Lane 1 then stays low, so the other
  // heads are discarded as they arrive and the history takes no word.
  task automatic check_mark_disagreement();
    logic [31:0] value;
    logic [31:0] sweeps_first;
    script.push_back(5'b11101);
    repeat (3) script.push_back(5'b00000);
    script.push_back(5'b10010);
    repeat (5) script.push_back(5'b00000);
    script.push_back(5'b10000);
    repeat (4000) script.push_back(5'b10010);
    wait_ns(100.0);
    read_value(STATUS, value);
    if (!value[MISALIGNED])
      fail($sformatf("STATUS %h after heads that disagree on the start mark", value));
    read_value(SWEEPS, sweeps_first);
    wait_ns(500.0);
    expect_register(SWEEPS, sweeps_first);
    if (script.size() == 0)
      fail("lane 1 rejoined the traffic before the sweeps were checked");

    // lane 1 rejoins behind its held start word until its FIFO overflows
    script.delete();
    wait_ns(100.0);
    insert_gap(20);
    wait_status(STARTED, 1'b1);
  endtask

  // every lane in turn holds a lone start word for 9 and then 8 core cycles
  task automatic check_runaway_boundary();
    stop_traffic();
    for (int lone = 0; lone < 4; lone++) begin
      check_lone_word(lone, 7);
      check_lone_word(lone, 6);
    end
    start_traffic(1'b0);
    wait_status(SWEEPING, 1'b1);
    check_status_clean(1'b1);
  endtask

  // One lane alone carries a word after a start gap, and the other lanes carry
  // the next word a number of lane cycles later.
  task automatic check_lone_word(int lone, int later);
    int          held;
    real         apart;
    longint      edge_index;
    real         position;
    real         phase;
    logic [31:0] value;
    held = later + 2;

    // The lone lane is retimed to fall half a core period from a core edge,
    // and the other lanes follow it by held core periods less later lane
    // periods (37.6 ps for 9 cycles, 301 ps for 8). The two entries then cross
    // exactly held core cycles apart, and as 25 lane periods make 32 core
    // periods, every lane edge stays at least 18 ps from a core edge.
    apart = real'(held) * core_period - real'(later) * LANE_PERIOD;
    edge_index = longint'(($realtime - lane_phase[lone]) / LANE_PERIOD) + 2;
    position = (lane_phase[lone] + real'(edge_index) * LANE_PERIOD - core_period / 2.0) / core_period;
    phase = lane_phase[lone] + (0.5 - (position - $floor(position))) * core_period;
    if (phase < lane_phase[lone])
      phase += core_period;
    for (int lane = 0; lane < 4; lane++)
      while (lane != lone && phase + apart < lane_phase[lane])
        phase += core_period;
    for (int lane = 0; lane < 4; lane++)
      retime_lane(lane, lane == lone ? phase : phase + apart);
    write_register(COMMAND, RESYNC);
    wait_ns(200.0);

    script.push_back({1'b1, ~(4'b0001 << lone)});
    repeat (later - 1) script.push_back(5'b00000);
    script.push_back({1'b1, 4'b0001 << lone});
    wait_ns(100.0);
    read_value(STATUS, value);

    // from 9 cycles on the lanes are resynced after the start word
    if (value[STARTED] != (held < 9) || value[MISALIGNED] != (held >= 9) || value[OVERFLOW])
      fail($sformatf("STATUS %h after lane %0d held an entry for %0d core cycles", value, lone, held));
  endtask

  // lanes armed 4 lane cycles apart, and a lone word after the gap: lane 0
  // starts on word A and the others on B, all with the start mark, so only
  // the start timeout can find the offset
  task automatic check_arming_skew();
    logic [31:0] value;
    logic [31:0] sweeps_first;
    longint      first_edge;
    longint      lone_word;
    int          count;
    stop_traffic();
    lane_clock_on = 4'b0001;
    ready_mode = READY_ALWAYS;
    apply_reset(40.0);

    // lane 0 leaves reset after its edges first_edge and first_edge + 1 and sees
    // 9 low cycles before the lone word; lanes 1 to 3 get their first edge 4
    // lane cycles later and see 5
    first_edge = longint'(($realtime - lane_phase[0]) / LANE_PERIOD) + 1;
    lone_word = first_edge + 11;
    if (lone_word <= schedule_last)
      fail("the lone word is already scheduled");
    repeat (int'(lone_word - schedule_last - 1)) script.push_back(5'b00000);
    script.push_back(5'b10000);
    repeat (16) script.push_back(5'b00000);
    gap_percent = 0;
    gap_left = 0;
    traffic_on = 1'b1;
    for (int lane = 1; lane < 4; lane++) begin
      automatic int late = lane;
      fork
        begin
          #(lane_phase[late] + (real'(first_edge) + 3.75) * LANE_PERIOD - $realtime);
          lane_clock_on[late] = 1'b1;
        end
      join_none
    end
    settle_after_reset();

    // the timeout acts before B arrives, so no word is assembled: the lanes
    // are resynced and wait for a gap, and no sweep runs
    #(LANE_PERIOD * 60);
    read_value(STATUS, value);
    if (value[3:0] !== 4'hf || !value[MISALIGNED] || value[OVERFLOW] || value[STARTED] || value[HISTORY_FULL])
      fail($sformatf("STATUS %h after lanes started on different words", value));
    read_value(SWEEPS, sweeps_first);
    wait_ns(500.0);
    expect_register(SWEEPS, sweeps_first);

    // the next gap aligns them, and the echo is found
    count = accepts.size();
    insert_gap(20);
    wait_status(STARTED, 1'b1);
    expect_register(STATUS, 32'h1 << MISALIGNED, 32'h1 << MISALIGNED);
    wait_accepts(count + 1, 4000, "offer after the skewed start");
    if (echo_of_lag(payload_lag(accepts[count])) != 0)
      fail($sformatf("offer %h after the skewed start misses the echo at 200", accepts[count]));
  endtask

  // ring packets with a failing check, packets cut short upstream, and
  // packets cut by a reset of the node
  function automatic packet_t cut_packet(packet_t packet, int kept);
    packet_t cut;
    cut = packet;
    for (int i = kept; i < PACKET_NIBBLES; i++)
      cut[PACKET_BITS - 1 - 4 * i -: 4] = 4'h0;
    return cut;
  endfunction

  task automatic ring_check_cases();
    packet_t     sent;
    packet_t     reply;
    logic [31:0] held;
    logic [31:0] value;
    held = control_value(3, 1, 1'b0, 1'b1);
    write_register(CONTROL, held);

    // each change below would write CONTROL if the node missed it
    for (int kind = 0; kind < 5; kind++) begin
      case (kind)
        0: begin
          sent = make_packet(WRITE, CONTROL, control_value(5, 7, 1'b0, 1'b1));
          sent.check ^= 8'h10;
        end
        1: begin
          sent = make_packet(WRITE, CONTROL, control_value(5, 7, 1'b0, 1'b1));
          sent.data[8] ^= 1'b1;
        end
        2: begin
          sent = make_packet(READ, CONTROL, control_value(5, 7, 1'b0, 1'b1));
          sent.command = WRITE;
        end
        3: begin
          sent = make_packet(WRITE, 12'h800, control_value(5, 7, 1'b0, 1'b1));
          sent.address = CONTROL;
        end
        default: begin
          sent = make_packet(WRITE, CONTROL, control_value(5, 7, 1'b0, 1'b1));
          sent.tag = 8'h5a;
        end
      endcase
      transact(sent, reply);
      check_reply(sent, reply);
      if (reply.status != CHECK_MISMATCH)
        fail($sformatf("packet %h with a wrong check got status %0d", sent, reply.status));
      expect_register(CONTROL, held, CONTROL_MASK);
    end

    // a read request that fails its check leaves the last read for the collect
    read_value(CONTROL, value);
    sent = make_packet(READ, GENERATION, 32'h0);
    sent.check ^= 8'h01;
    transact(sent, reply);
    check_reply(sent, reply);
    sent = make_packet(COLLECT, GENERATION, 32'h0);
    transact(sent, reply);
    check_reply(sent, reply);
    if (reply.status != ACCEPTED || (reply.data & CONTROL_MASK) !== (held & CONTROL_MASK))
      fail($sformatf("collect %h after a read request with a wrong check, expected CONTROL %h", reply, held));

    // a collect that fails its check gets status 5, and any data it carries
    // back can only be that of the last read
    sent = make_packet(COLLECT, CONTROL, 32'h1234_5678);
    sent.check ^= 8'h80;
    transact(sent, reply);
    check_reply(sent, reply);
    if (reply.status != CHECK_MISMATCH || (reply.data !== sent.data && reply.data !== value))
      fail($sformatf("collect %h with a wrong check came back as %h", sent, reply));

    // a packet for a later node, a finished packet and a no-operation pass
    // with their wrong checks
    sent = make_packet(WRITE, CONTROL, 32'h0, 8'd3);
    sent.check ^= 8'h22;
    transact(sent, reply);
    sent.hop = 8'd2;
    if (reply !== sent)
      fail($sformatf("packet for a later node came back as %h, expected %h", reply, sent));
    sent = make_packet(WRITE, CONTROL, 32'h0);
    sent.done = 1'b1;
    sent.status = ACCEPTED;
    sent.check ^= 8'h22;
    transact(sent, reply);
    if (reply !== sent)
      fail($sformatf("finished packet came back as %h", reply));
    sent = make_packet(NOP, CONTROL, 32'h0);
    sent.check ^= 8'h22;
    transact(sent, reply);
    if (reply !== sent)
      fail($sformatf("no-operation packet came back as %h", reply));
    expect_register(CONTROL, held, CONTROL_MASK);
  endtask

  // the tail of a packet replaced by idle nibbles, as a node upstream does
  // when it is reset while the packet passes it
  task automatic ring_cut_cases();
    int          kept [7] = '{1, 3, 6, 9, 13, 16, 17};
    packet_t     sent;
    packet_t     expected;
    packet_t     reply;
    logic [31:0] held;
    logic [31:0] value;
    int          index;
    bit          ok;
    held = control_value(4, 3, 1'b0, 1'b1);
    write_register(CONTROL, held);
    foreach (kept[i]) begin
      // about one cut packet in 256 keeps a matching check, so the bench
      // picks unused data bits that make this one fail
      for (int high = 0; high < 64; high++) begin
        sent = make_packet(WRITE, CONTROL, (32'(high) << 16) | control_value(6, 9, 1'b0, 1'b1));
        if (!check_matches(cut_packet(sent, kept[i])))
          break;
      end
      ring_send_cut(sent, kept[i], index);
      ring_wait(index, reply, ok);
      if (!ok)
        fail($sformatf("no reply to a write cut after %0d nibbles", kept[i]));
      expected = cut_packet(sent, kept[i]);
      expected.done = 1'b1;
      expected.status = CHECK_MISMATCH;
      if (reply !== expected)
        fail($sformatf("write cut after %0d nibbles came back as %h, expected %h", kept[i], reply, expected));
      if (check_matches(reply))
        fail($sformatf("reply %h to a cut packet passes the sender's check", reply));
      expect_register(CONTROL, held, CONTROL_MASK);
    end

    // a cut read request is not served, so the collect returns the read before it
    read_value(CONTROL, value);
    sent = make_packet(READ, GENERATION, 32'h0);
    ring_send_cut(sent, 6, index);
    ring_wait(index, reply, ok);
    if (!ok || reply.status != CHECK_MISMATCH)
      fail($sformatf("cut read request came back as %h", reply));
    sent = make_packet(COLLECT, GENERATION, 32'h0);
    transact(sent, reply);
    check_reply(sent, reply);
    if (reply.status != ACCEPTED || reply.data !== value)
      fail($sformatf("collect %h after a cut read request, expected CONTROL %h", reply, value));
  endtask

  // a pair of packets for later nodes in which nibble 6 of the first starts a
  // write of CONTROL with a matching check, 19 nibbles long
  task automatic hidden_pair(output packet_t first, output packet_t second);
    packet_t hidden;
    first = make_packet(WRITE, 12'h000, {8'h80, 16'h0000, 8'(random32())}, 8'd1);
    first.tag = 8'(random32());
    first.check = packet_check(first);
    hidden = make_packet(WRITE, CONTROL, {first.data[7:0], first.tag, first.check, 8'h08});
    hidden.tag = 8'h02;
    hidden.check = packet_check(hidden);
    second = make_packet(WRITE, {hidden.check, 4'h0}, random32(), hidden.tag);
    second.tag = 8'(random32()) | 8'h11;
    second.check = packet_check(second);
    for (int i = 0; i < PACKET_NIBBLES; i++)
      if (packet_nibble(hidden, i) !== (i < 13 ? packet_nibble(first, 6 + i) : packet_nibble(second, i - 13)))
        fail($sformatf("hidden packet %h does not lie in %h and %h", hidden, first, second));
  endtask

  // rst_n falls at the given nibble of a pair within a stream of packets for
  // later nodes, and the stream goes on past the release
  task automatic ring_reset_case(int offset);
    packet_t     first;
    packet_t     second;
    packet_t     late;
    logic [3:0]  stream [$];
    logic [3:0]  passed [$];
    logic [31:0] value;
    longint      start_edge;
    longint      out_edge;
    longint      cut_edge;
    int          delay;
    int          trailing;
    int          position;
    logic [3:0]  nibble;
    for (int pair = 0; pair < 3; pair++) begin
      hidden_pair(first, second);
      for (int i = 0; i < PACKET_NIBBLES; i++) begin
        stream.push_back(packet_nibble(first, i));
        passed.push_back(i == 2 ? packet_nibble(first, i) - 4'h1 : packet_nibble(first, i));
      end
      for (int i = 0; i < PACKET_NIBBLES; i++) begin
        stream.push_back(packet_nibble(second, i));
        passed.push_back(i == 2 ? packet_nibble(second, i) - 4'h1 : packet_nibble(second, i));
      end
    end

    // after the stream, 18 idle nibbles and a write, which the node drops,
    // then 19 idle nibbles, so the read below is served
    late = make_packet(WRITE, CONTROL, control_value(7, 5, 1'b0, 1'b1));
    trailing = 0;
    while (stream[stream.size() - 1 - trailing] == 4'h0)
      trailing++;
    repeat (IDLE_TO_OPEN - 1 - trailing) stream.push_back(4'h0);
    for (int i = 0; i < PACKET_NIBBLES; i++)
      stream.push_back(packet_nibble(late, i));
    trailing = 0;
    while (stream[stream.size() - 1 - trailing] == 4'h0)
      trailing++;
    repeat (IDLE_TO_OPEN - trailing) stream.push_back(4'h0);

    // stream nibble i is sampled at edge start_edge + i
    wait (tx_nibbles.size() == 0);
    repeat (4) @(posedge ring_clk);
    #1;
    ring_out_at.delete();
    ring_logging = 1'b1;
    rx_ignore = 1'b1;
    start_edge = ring_edges + 1;
    foreach (stream[i])
      tx_nibbles.push_back(stream[i]);
    wait (ring_edges == start_edge + 2 * PACKET_NIBBLES + offset);
    wait_ns(random_range(0, 9999) / 1000.0);
    offer_may_drop = 1'b1;
    apply_reset(40.0, 1'b1);
    rx_ignore = 1'b0;
    read_value(CONTROL, value);
    offer_may_drop = 1'b0;
    if (value !== CONTROL_RESET)
      fail($sformatf("reset at nibble %0d of a pair: CONTROL reads %h, a packet was taken apart or acted on early",
                     offset, value));
    ring_logging = 1'b0;

    // ring_out carried the stream with hop counts one lower until the reset,
    // and idle nibbles from 2 edges after it
    out_edge = start_edge;
    while (out_edge < start_edge + 10 && ring_out_at[out_edge] == 4'h0)
      out_edge++;
    delay = int'(out_edge - start_edge);
    cut_edge = -1;
    for (longint out_at = out_edge; out_at < start_edge + delay + passed.size(); out_at++) begin
      position = int'(out_at - start_edge) - delay;
      nibble = passed[position];
      if (out_at < ring_edge_at_fall && ring_out_at[out_at] !== nibble)
        fail($sformatf("ring_out %h at ring edge %0d, expected %h of the passing stream", ring_out_at[out_at], out_at,
                       nibble));
      if (cut_edge < 0 && ring_out_at[out_at] !== nibble)
        cut_edge = out_at;
      if (cut_edge >= 0 && ring_out_at[out_at] !== 4'h0)
        fail($sformatf("ring_out %h at ring edge %0d, after the reset cut the stream at edge %0d", ring_out_at[out_at],
                       out_at, cut_edge));
    end
    note($sformatf("reset at nibble %0d of a pair: delay %0d, cut at nibble %0d of the stream", offset, delay,
                   cut_edge - start_edge - delay));
  endtask

  // two packets with the given number of idle nibbles between them
  task automatic packet_pair(packet_t first, packet_t second, int idle, output packet_t first_reply,
                             output packet_t second_reply);
    int index;
    int second_index;
    bit ok;
    wait (tx_nibbles.size() == 0);
    ring_send(first, index);
    ring_idle(idle);
    ring_send(second, second_index);
    ring_wait(index, first_reply, ok);
    if (!ok)
      fail($sformatf("no reply to packet %h", first));
    ring_wait(second_index, second_reply, ok);
    if (!ok)
      fail($sformatf("no reply to packet %h", second));
    check_reply(first, first_reply);
    check_reply(second, second_reply);
  endtask

  // A write or read request 0 to 4 idle nibbles behind an accepted write
  // or read request. The node is busy for 3 ring cycles after the status
  // nibble of the request that it accepted.
  task automatic request_spacing_cases();
    string       names [5] = '{"write then write", "write then read", "read then write", "read then read",
                               "profile read then write"};
    packet_t     first;
    packet_t     second;
    packet_t     first_reply;
    packet_t     reply;
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0]  expected;
    write_register(coefficient_address(1, 0), 32'h0000_01aa);
    write_register(coefficient_address(3, 1), 32'h0000_0123);
    for (int pair = 0; pair < 5; pair++)
      for (int idle = 0; idle <= 4; idle++) begin
        data = 32'(16 * pair + idle + 1);
        case (pair)
          0, 1: first = make_packet(WRITE, coefficient_address(1, 1), data);
          2, 3: first = make_packet(READ, coefficient_address(1, 0), 32'h0);
          default: first = make_packet(READ, profile_address(FIRST_LAG + idle), 32'h0);
        endcase
        case (pair)
          1: second = make_packet(READ, coefficient_address(1, 0), 32'h0);
          3: second = make_packet(READ, coefficient_address(3, 1), 32'h0);
          default: second = make_packet(WRITE, coefficient_address(2, 1), data);
        endcase
        if (pair == 1)
          read_value(coefficient_address(3, 1), value);
        packet_pair(first, second, idle, first_reply, reply);
        if (first_reply.status != ACCEPTED)
          fail($sformatf("%s: first request %h came back with status %0d", names[pair], first, first_reply.status));
        expected = (idle < 3) ^ broken(17) ? BUSY : ACCEPTED;
        if (reply.status != expected)
          fail($sformatf("%s with %0d idle nibbles between them: second request status %0d, expected %0d",
                         names[pair], idle, reply.status, expected));

        // a busy request captures nothing, so a collect returns the read before it
        if (pair == 1 || pair == 3) begin
          transact(make_packet(COLLECT, coefficient_address(1, 0), 32'h0), reply);
          value = (pair == 1) == (expected == ACCEPTED) ? 32'h0000_01aa : 32'h0000_0123;
          if (reply.status != ACCEPTED || reply.data !== value)
            fail($sformatf("%s with %0d idle nibbles: collect %h, expected data %h", names[pair], idle, reply, value));
        end else begin
          read_value(coefficient_address(2, 1), value);
          if ((value == data) != (expected == ACCEPTED))
            fail($sformatf("%s with %0d idle nibbles: COEF1[2] reads %h after a second request with status %0d",
                           names[pair], idle, value, expected));
        end
      end
    note("request spacing: status 2 at 0 to 2 idle nibbles, accepted at 3 and 4");
  endtask

  // A collect 0 to 4 idle nibbles behind a register read request
  task automatic collect_spacing_cases();
    packet_t    request;
    packet_t    collect;
    packet_t    first_reply;
    packet_t    reply;
    logic [3:0] expected;
    for (int idle = 0; idle <= 4; idle++) begin
      write_register(coefficient_address(2, 0), 32'(idle + 40));
      request = make_packet(READ, coefficient_address(2, 0), 32'h0);
      collect = make_packet(COLLECT, coefficient_address(2, 0), 32'h0000_abcd);
      packet_pair(request, collect, idle, first_reply, reply);
      if (first_reply.status != ACCEPTED)
        fail($sformatf("register read request came back with status %0d", first_reply.status));
      expected = (idle < 3) ^ broken(18) ? NOT_READY : ACCEPTED;
      if (reply.status != expected || (expected == ACCEPTED && reply.data !== 32'(idle + 40)))
        fail($sformatf("collect %0d idle nibbles behind a register read request came back as %h, expected status %0d",
                       idle, reply, expected));
    end
    note("collect spacing: status 3 at 0 to 2 idle nibbles, data at 3 and 4");
  endtask

  task automatic test_ring();
    ring_check_cases();
    request_spacing_cases();
    collect_spacing_cases();
    ring_cut_cases();
    for (int offset = 0; offset < 2 * PACKET_NIBBLES; offset++)
      ring_reset_case(offset);
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  initial begin : main
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("full=%d", full_sweep));
    void'($value$plusargs("broken=%d", broken_check));
    void'($value$plusargs("picker=%s", picker_only));
    random_state = (seed + 1) * 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 1;
    for (int lane = 0; lane < 4; lane++)
      lane_phase[lane] = (random32() % 1000) * LANE_PERIOD / 1000.0;
    ring_phase = (random32() % 1000) * RING_PERIOD / 1000.0;
    foreach (channel_level[i])
      channel_level[i] = 0;
    for (int lane = 0; lane < 4; lane++)
      lane_data[lane] = '0;
    clear_groups();
    $readmemh("tests/cases/exact_words.hex", case_words);
    $readmemh("tests/cases/exact_setup.hex", case_setup);
    $readmemh("tests/cases/exact_expect.hex", case_expect);
    $readmemh("tests/cases/exact_trajectory.hex", case_trajectory);
    if (case_setup[0] !== 32'h0000_0001 || $isunknown(case_words[CASES * CASE_WORDS - 1])
        || $isunknown(case_expect[CASES * CASE_WORDS * EXPECT_ENTRIES - 1])
        || case_setup[(CASES - 1) * SETUP_ENTRIES + 1] !== 32'd5
        || $isunknown(case_trajectory[ADAPT_CASES * UPDATES * 8 - 1]))
      fail("tests/cases could not be read");
    case (test_name)
      "workload": watchdog_ns = 40000.0;
      "exact": watchdog_ns = 180000.0;
      "reflections": watchdog_ns = 70000.0;
      "backpressure": watchdog_ns = 60000.0;
      "resets": watchdog_ns = 90000.0;
      "reset_min": watchdog_ns = 120000.0;
      "lanes": watchdog_ns = 80000.0;
      "cases": watchdog_ns = 700000.0;
      "ring": watchdog_ns = 250000.0;
      "reset_random": watchdog_ns = 300000.0;
      "reset_sweep": watchdog_ns = full_sweep ? 1500000.0 : 200000.0;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "lanes")
      lane_clock_on[2] = 1'b0;
    if (test_name == "reset_random") begin
      late_lane = int'(random32() % 4);
      lane_clock_on[late_lane] = 1'b0;
    end
    note($sformatf("test %s seed %0d core period %0.6f ns lane phases %0.3f %0.3f %0.3f %0.3f", test_name, seed,
                   core_period, lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]));
    fork
      schedule_process();
      core_clock_process();
      ring_clock_process();
      lane_clock_process(0);
      lane_clock_process(1);
      lane_clock_process(2);
      lane_clock_process(3);
    join_none
    apply_reset(60.0);
    settle_after_reset();
    case (test_name)
      "workload": test_workload();
      "exact": test_exact();
      "reflections": test_reflections();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "lanes": test_lanes();
      "cases": test_cases();
      "ring": test_ring();
      "reset_random": test_reset_random();
      "reset_sweep": test_reset_sweep();
      default: ;
    endcase
    note($sformatf("%0d core cycles, %0d words", core_cycles, valid_entries));
    if (failed)
      wait (0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
