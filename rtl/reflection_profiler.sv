module reflection_profiler #(
  parameter int RESIDUALS = 8
) (
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic [55:0] lane0_data,
  input  logic [55:0] lane1_data,
  input  logic [55:0] lane2_data,
  input  logic [55:0] lane3_data,
  input  logic        lane0_valid,
  input  logic        lane1_valid,
  input  logic        lane2_valid,
  input  logic        lane3_valid,
  output logic        tap_valid,
  output logic [63:0] tap_data,
  input  logic        tap_ready,
  input  logic        ring_clk,
  input  logic [3:0]  ring_in,
  output logic [3:0]  ring_out,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_reset;
  logic datapath_reset;
  logic ring_reset;
  logic lane_reset_n;
  logic [3:0] lane_reset;
  logic resync_request;

  reset_synchronizer u_core_reset_sync (
    .clock     (core_clk),
    .reset_n_in(rst_n),
    .reset_out (core_reset)
  );

  reset_synchronizer u_ring_reset_sync (
    .clock     (ring_clk),
    .reset_n_in(rst_n),
    .reset_out (ring_reset)
  );

  // a resync resets the lanes through their own synchronizers, so a lane
  // without a clock stays in reset until its clock returns
  assign lane_reset_n = rst_n & ~resync_request;

  // signals between units
  logic          word_valid;
  logic          word_start;
  logic [127:0]  word_decisions;
  logic [95:0]   word_errors;
  logic [1167:0] history;
  logic          history_new;
  logic          history_full;
  logic [127:0]  residuals;
  logic [39:0]   group_lag;
  logic [3:0]    group_placed;
  logic [79:0]   coefficients;
  logic          place_valid;
  logic [1:0]    place_group;
  logic [9:0]    place_lag;
  logic          group_write;
  logic [1:0]    group_index;
  logic [9:0]    group_write_lag;
  logic          group_write_placed;
  logic          coef_write;
  logic [2:0]    coef_index;
  logic [9:0]    coef_write_value;
  logic          enable;
  logic          hold;
  logic [3:0]    step;
  logic [3:0]    dwell;
  logic          profile_request;
  logic [8:0]    profile_index;
  logic          profile_done;
  logic [31:0]   profile_data;
  logic [15:0]   generation;
  logic [31:0]   sweep_count;
  logic          sweeping;
  logic          offered;
  logic          removal_queued;
  logic [3:0]    removal_pending;

  // lanes
  logic [3:0]   lanes_running;
  logic [15:0]  lane_occupancy;
  logic [223:0] lane_heads;
  logic [3:0]   lane_starts;
  logic [3:0]   lane_pop;

  reset_synchronizer u_lane0_reset_sync (
    .clock     (lane_clk0),
    .reset_n_in(lane_reset_n),
    .reset_out (lane_reset[0])
  );

  lane_capture u_lane0 (
    .lane_clock (lane_clk0),
    .lane_reset (lane_reset[0]),
    .lane_data  (lane0_data),
    .lane_valid (lane0_valid),
    .core_clock (core_clk),
    .core_reset (core_reset),
    .scan_enable(scan_en),
    .read_idle  (resync_request),
    .read_enable(lane_pop[0]),
    .running    (lanes_running[0]),
    .occupancy  (lane_occupancy[3:0]),
    .head_data  (lane_heads[55:0]),
    .head_start (lane_starts[0])
  );

  reset_synchronizer u_lane1_reset_sync (
    .clock     (lane_clk1),
    .reset_n_in(lane_reset_n),
    .reset_out (lane_reset[1])
  );

  lane_capture u_lane1 (
    .lane_clock (lane_clk1),
    .lane_reset (lane_reset[1]),
    .lane_data  (lane1_data),
    .lane_valid (lane1_valid),
    .core_clock (core_clk),
    .core_reset (core_reset),
    .scan_enable(scan_en),
    .read_idle  (resync_request),
    .read_enable(lane_pop[1]),
    .running    (lanes_running[1]),
    .occupancy  (lane_occupancy[7:4]),
    .head_data  (lane_heads[111:56]),
    .head_start (lane_starts[1])
  );

  reset_synchronizer u_lane2_reset_sync (
    .clock     (lane_clk2),
    .reset_n_in(lane_reset_n),
    .reset_out (lane_reset[2])
  );

  lane_capture u_lane2 (
    .lane_clock (lane_clk2),
    .lane_reset (lane_reset[2]),
    .lane_data  (lane2_data),
    .lane_valid (lane2_valid),
    .core_clock (core_clk),
    .core_reset (core_reset),
    .scan_enable(scan_en),
    .read_idle  (resync_request),
    .read_enable(lane_pop[2]),
    .running    (lanes_running[2]),
    .occupancy  (lane_occupancy[11:8]),
    .head_data  (lane_heads[167:112]),
    .head_start (lane_starts[2])
  );

  reset_synchronizer u_lane3_reset_sync (
    .clock     (lane_clk3),
    .reset_n_in(lane_reset_n),
    .reset_out (lane_reset[3])
  );

  lane_capture u_lane3 (
    .lane_clock (lane_clk3),
    .lane_reset (lane_reset[3]),
    .lane_data  (lane3_data),
    .lane_valid (lane3_valid),
    .core_clock (core_clk),
    .core_reset (core_reset),
    .scan_enable(scan_en),
    .read_idle  (resync_request),
    .read_enable(lane_pop[3]),
    .running    (lanes_running[3]),
    .occupancy  (lane_occupancy[15:12]),
    .head_data  (lane_heads[223:168]),
    .head_start (lane_starts[3])
  );

  // word assembly
  logic started;
  logic misaligned;
  logic overflow;
  logic resync;

  word_assembler u_word (
    .clock         (core_clk),
    .reset         (core_reset),
    .datapath_reset(datapath_reset),
    .resync        (resync),
    .lane_running  (lanes_running),
    .lane_occupancy(lane_occupancy),
    .lane_heads    (lane_heads),
    .lane_starts   (lane_starts),
    .lane_pop      (lane_pop),
    .resync_request(resync_request),
    .word_valid    (word_valid),
    .word_start    (word_start),
    .word_decisions(word_decisions),
    .word_errors   (word_errors),
    .started       (started),
    .misaligned    (misaligned),
    .overflow      (overflow)
  );

  // decision history and echo canceller
  decision_history u_history (
    .clock         (core_clk),
    .datapath_reset(datapath_reset),
    .scan_enable   (scan_en),
    .word_valid    (word_valid),
    .word_start    (word_start),
    .resync        (resync | resync_request),
    .word_decisions(word_decisions),
    .history       (history),
    .history_new   (history_new),
    .history_full  (history_full)
  );

  echo_canceller u_canceller (
    .clock             (core_clk),
    .datapath_reset    (datapath_reset),
    .scan_enable       (scan_en),
    .word_valid        (word_valid),
    .word_errors       (word_errors),
    .history           (history),
    .history_new       (history_new),
    .step              (step),
    .place_valid       (place_valid),
    .place_group       (place_group),
    .place_lag         (place_lag),
    .group_write       (group_write),
    .group_index       (group_index),
    .group_write_lag   (group_write_lag),
    .group_write_placed(group_write_placed),
    .coef_write        (coef_write),
    .coef_index        (coef_index),
    .coef_write_value  (coef_write_value),
    .residuals         (residuals),
    .group_lag         (group_lag),
    .group_placed      (group_placed),
    .coefficients      (coefficients)
  );

  // back end
  logic                    sweep_start;
  logic                    word_ready;
  logic [8*RESIDUALS+23:0] window;
  logic [8*RESIDUALS-1:0]  bank_residuals;
  logic [10*RESIDUALS-1:0] bank_triples;
  logic [13:0]             level_offset;
  logic [223:0]            sums;
  logic                    watch_valid;
  logic [4:0]              watch_cycle;
  logic [511:0]            watch_values;
  logic [19:0]             dwell_length;
  logic                    pick_done;

  snapshot #(
    .RESIDUALS(RESIDUALS)
  ) u_snapshot (
    .clock         (core_clk),
    .reset         (datapath_reset),
    .scan_enable   (scan_en),
    .history       (history[8*RESIDUALS+1017:2]),
    .history_new   (history_new),
    .history_full  (history_full),
    .residuals     (residuals[8*RESIDUALS-1:0]),
    .sweep_start   (sweep_start),
    .word_ready    (word_ready),
    .window        (window),
    .bank_residuals(bank_residuals),
    .bank_triples  (bank_triples),
    .level_offset  (level_offset)
  );

  correlator #(
    .RESIDUALS(RESIDUALS)
  ) u_correlator (
    .clock         (core_clk),
    .window        (window),
    .bank_residuals(bank_residuals),
    .bank_triples  (bank_triples),
    .level_offset  (level_offset),
    .sums          (sums)
  );

  accumulator_bank u_accumulators (
    .clock          (core_clk),
    .reset          (datapath_reset),
    .enable         (enable),
    .hold           (hold),
    .dwell          (dwell),
    .word_ready     (word_ready),
    .sweep_start    (sweep_start),
    .sums           (sums),
    .offered        (offered),
    .removal_queued (removal_queued),
    .pick_done      (pick_done),
    .watch_valid    (watch_valid),
    .watch_cycle    (watch_cycle),
    .watch_values   (watch_values),
    .dwell_length   (dwell_length),
    .profile_request(profile_request),
    .profile_index  (profile_index),
    .profile_done   (profile_done),
    .profile_data   (profile_data),
    .generation     (generation),
    .sweep_count    (sweep_count),
    .sweeping       (sweeping)
  );

  peak_picker u_picker (
    .clock             (core_clk),
    .reset             (datapath_reset),
    .core_reset        (core_reset),
    .scan_enable       (scan_en),
    .watch_valid       (watch_valid),
    .watch_cycle       (watch_cycle),
    .watch_values      (watch_values),
    .group_lag         (group_lag),
    .group_placed      (group_placed),
    .group_write       (group_write),
    .group_index       (group_index),
    .group_write_placed(group_write_placed),
    .group_write_lag   (group_write_lag),
    .dwell_length      (dwell_length),
    .tap_ready         (tap_ready),
    .tap_valid         (tap_valid),
    .tap_data          (tap_data),
    .place_valid       (place_valid),
    .place_group       (place_group),
    .place_lag         (place_lag),
    .offered           (offered),
    .removal_queued    (removal_queued),
    .removal_pending   (removal_pending),
    .pick_done         (pick_done)
  );

  // register ring
  logic        request_toggle;
  logic [11:0] request_address;
  logic [12:0] request_data;
  logic        request_read;
  logic        acknowledge_toggle;
  logic        done_toggle;
  logic [31:0] read_data;
  logic [7:0]  read_tag;

  ring_node u_ring (
    .clock             (ring_clk),
    .reset             (ring_reset),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .core_reset        (core_reset),
    .request_toggle    (request_toggle),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_read      (request_read),
    .acknowledge_toggle(acknowledge_toggle),
    .done_toggle       (done_toggle),
    .read_data         (read_data),
    .read_tag          (read_tag)
  );

  control_registers u_registers (
    .clock             (core_clk),
    .reset             (core_reset),
    .datapath_reset    (datapath_reset),
    .ring_reset        (ring_reset),
    .request_toggle    (request_toggle),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_read      (request_read),
    .acknowledge_toggle(acknowledge_toggle),
    .done_toggle       (done_toggle),
    .read_data         (read_data),
    .read_tag          (read_tag),
    .enable            (enable),
    .hold              (hold),
    .step              (step),
    .dwell             (dwell),
    .resync            (resync),
    .group_write       (group_write),
    .group_index       (group_index),
    .group_write_lag   (group_write_lag),
    .group_write_placed(group_write_placed),
    .coef_write        (coef_write),
    .coef_index        (coef_index),
    .coef_write_value  (coef_write_value),
    .group_lag         (group_lag),
    .group_placed      (group_placed),
    .removal_pending   (removal_pending),
    .coefficients      (coefficients),
    .profile_request   (profile_request),
    .profile_index     (profile_index),
    .profile_done      (profile_done),
    .profile_data      (profile_data),
    .generation        (generation),
    .sweep_count       (sweep_count),
    .sweeping          (sweeping),
    .offered           (offered),
    .lanes_running     (lanes_running),
    .started           (started),
    .history_full      (history_full),
    .misaligned        (misaligned),
    .overflow          (overflow)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
