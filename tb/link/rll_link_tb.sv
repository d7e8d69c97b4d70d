// Self-checking testbench of rll_link against a behavioural far end over an eight-clock channel

`timescale 1ns / 1ps

`define WAIT_UNTIL(condition, limit, message) \
  begin \
    int unsigned deadline; \
    deadline = now + (limit); \
    while (!(condition)) begin \
      @(negedge clk); \
      if (now > deadline) begin \
        fail(message); \
        break; \
      end \
    end \
  end

module rll_link_tb;

  import rll_tb_pkg::*;

  // clock
  real  period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 0;
    forever begin
      #(period_ns / 2.0) clk = !clk;
    end
  end

  always @(posedge clk) begin
    now <= now + 1;
  end

  // DUT
  logic         rst_n;
  logic         rst_n_seen;
  logic         fab_tx_valid;
  logic [223:0] fab_tx_payload;
  logic [2:0]   fab_tx_ready;
  logic         fab_rx_valid;
  logic [223:0] fab_rx_payload;
  logic [2:0]   fab_rx_ready;
  logic         phy_tx_valid;
  logic [255:0] phy_tx_data;
  logic [15:0]  phy_tx_lane_en;
  logic         phy_rx_valid;
  logic [255:0] phy_rx_data;
  logic [15:0]  phy_rx_lane_en;
  logic         pm_grant_tgl;
  logic [1:0]   pm_grant_width;
  logic [1:0]   pm_min_width;
  logic         pm_done_tgl;
  logic [1:0]   pm_width;
  logic         pm_busy;
  logic         pm_wake_req;
  logic [1:0]   pm_min_ack;
  logic [11:0]  cfg_replay_timeout_port;
  logic [11:0]  cfg_nak_repeat_port;
  logic [11:0]  cfg_drain_timeout_port;
  logic [11:0]  cfg_width_repeat_port;
  logic [3:0]   cfg_width_retries_port;
  logic         cfg_width_leader_port;
  logic         ev_tx_data;
  logic         ev_tx_replay;
  logic         ev_tx_lcf;
  logic         ev_rx_data;
  logic         ev_rx_crc_error;
  logic         ev_nak_sent;
  logic         ev_replay_timeout;
  logic         ev_width_change;
  logic         ev_link_init;
  logic [6:0]   ev_dropped;
  logic         ev_width_fail;
  logic [7:0]   scan_out;

  always @(posedge clk) begin
    cfg_replay_timeout_port <= 12'(cfg_replay_timeout);
    cfg_nak_repeat_port <= 12'(cfg_nak_repeat);
    cfg_drain_timeout_port <= 12'(cfg_drain_timeout);
    cfg_width_repeat_port <= 12'(cfg_width_repeat);
    cfg_width_retries_port <= 4'(cfg_width_retries);
    cfg_width_leader_port <= dut_leader;
    rst_n_seen <= rst_n;
  end

  rll_link dut (
    .link_clk           (clk),
    .rst_n              (rst_n),
    .fab_tx_valid       (fab_tx_valid),
    .fab_tx_payload     (fab_tx_payload),
    .fab_tx_ready       (fab_tx_ready),
    .fab_rx_valid       (fab_rx_valid),
    .fab_rx_payload     (fab_rx_payload),
    .fab_rx_ready       (fab_rx_ready),
    .phy_tx_valid       (phy_tx_valid),
    .phy_tx_data        (phy_tx_data),
    .phy_tx_lane_en     (phy_tx_lane_en),
    .phy_rx_valid       (phy_rx_valid),
    .phy_rx_data        (phy_rx_data),
    .phy_rx_lane_en     (phy_rx_lane_en),
    .pm_grant_tgl       (pm_grant_tgl),
    .pm_grant_width     (pm_grant_width),
    .pm_min_width       (pm_min_width),
    .pm_done_tgl        (pm_done_tgl),
    .pm_width           (pm_width),
    .pm_busy            (pm_busy),
    .pm_wake_req        (pm_wake_req),
    .pm_min_ack         (pm_min_ack),
    .cfg_replay_timeout (cfg_replay_timeout_port),
    .cfg_nak_repeat     (cfg_nak_repeat_port),
    .cfg_drain_timeout  (cfg_drain_timeout_port),
    .cfg_width_repeat   (cfg_width_repeat_port),
    .cfg_width_retries  (cfg_width_retries_port),
    .cfg_width_leader   (cfg_width_leader_port),
    .ev_tx_data         (ev_tx_data),
    .ev_tx_replay       (ev_tx_replay),
    .ev_tx_lcf          (ev_tx_lcf),
    .ev_rx_data         (ev_rx_data),
    .ev_rx_crc_error    (ev_rx_crc_error),
    .ev_nak_sent        (ev_nak_sent),
    .ev_replay_timeout  (ev_replay_timeout),
    .ev_width_change    (ev_width_change),
    .ev_link_init       (ev_link_init),
    .ev_dropped         (ev_dropped),
    .ev_width_fail      (ev_width_fail),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // far end and channels
  logic         far_tx_valid;
  logic [255:0] far_tx_data;
  logic [15:0]  far_tx_lane_en;
  logic         far_rx_valid;
  logic [255:0] far_rx_data;
  logic [15:0]  far_rx_lane_en;
  logic         far_model_reset;

  assign far_model_reset = far_reset;

  rll_tb_channel #(.INDEX(0)) u_to_far (
    .clk         (clk),
    .in_valid    (phy_tx_valid),
    .in_data     (phy_tx_data),
    .in_lane_en  (phy_tx_lane_en),
    .out_valid   (far_rx_valid),
    .out_data    (far_rx_data),
    .out_lane_en (far_rx_lane_en)
  );

  rll_tb_channel #(.INDEX(1)) u_to_dut (
    .clk         (clk),
    .in_valid    (far_tx_valid),
    .in_data     (far_tx_data),
    .in_lane_en  (far_tx_lane_en),
    .out_valid   (phy_rx_valid),
    .out_data    (phy_rx_data),
    .out_lane_en (phy_rx_lane_en)
  );

  rll_tb_far_end u_far (
    .clk         (clk),
    .model_reset (far_model_reset),
    .tx_valid    (far_tx_valid),
    .tx_data     (far_tx_data),
    .tx_lane_en  (far_tx_lane_en),
    .rx_valid    (far_rx_valid),
    .rx_data     (far_rx_data),
    .rx_lane_en  (far_rx_lane_en)
  );

  // checkers and drivers on the DUT side
  // A give-up initialises the DUT again as after a reset, so the trackers on its side
  // start again too. They do so once the DUT has emptied its pipeline and delivered every
  // flit in its receive buffer, which it does before it clears its counts.
  logic        dut_reinit;
  int unsigned reinit_due;

  initial begin
    dut_reinit = 0;
    reinit_due = 0;
  end

  always @(posedge clk) begin
    dut_reinit <= 0;
    if (!bench_armed || dut_in_reset) begin
      give_up_pending = 0;
    end
    else if (ev_width_fail) begin
      give_up_pending = 1;
      reinit_due = now + 8;
    end
    else if (give_up_pending && sb_pending(DIR_TO_DUT) != 0) begin
      reinit_due = now + 8;
    end
    else if (give_up_pending && now >= reinit_due) begin
      give_up_pending = 0;
      dut_reinit <= 1;
    end
  end

  rll_tb_rx_track u_rx_track (
    .clk            (clk),
    .dut_reset      (!rst_n_seen || dut_reinit),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_data    (phy_rx_data),
    .phy_rx_lane_en (phy_rx_lane_en)
  );

  rll_tb_tx_monitor u_tx_monitor (
    .clk            (clk),
    .phy_tx_valid   (phy_tx_valid),
    .phy_tx_data    (phy_tx_data),
    .phy_tx_lane_en (phy_tx_lane_en),
    .pm_busy        (pm_busy),
    .ev_link_init   (ev_link_init),
    .reinit         (dut_reinit)
  );

  rll_tb_fabric u_fabric (
    .clk            (clk),
    .fab_tx_valid   (fab_tx_valid),
    .fab_tx_payload (fab_tx_payload),
    .fab_tx_ready   (fab_tx_ready),
    .fab_rx_valid   (fab_rx_valid),
    .fab_rx_payload (fab_rx_payload),
    .fab_rx_ready   (fab_rx_ready),
    .phy_tx_lane_en (phy_tx_lane_en),
    .ev_link_init   (ev_link_init),
    .ev_dropped     (ev_dropped),
    .reinit         (dut_reinit)
  );

  rll_tb_coord u_coord (
    .clk            (clk),
    .pm_grant_tgl   (pm_grant_tgl),
    .pm_grant_width (pm_grant_width),
    .pm_min_width   (pm_min_width),
    .pm_done_tgl    (pm_done_tgl),
    .pm_width       (pm_width),
    .pm_busy        (pm_busy),
    .pm_wake_req    (pm_wake_req),
    .pm_min_ack     (pm_min_ack),
    .fab_tx_valid   (fab_tx_valid),
    .phy_tx_lane_en (phy_tx_lane_en)
  );

  // event strobes
  int unsigned ev_counts [10];
  int unsigned ev_dropped_sum;
  int unsigned watchdog_limit;

  // replay timer, from the last change of the oldest unacknowledged flit
  int unsigned window_open_edge;
  int unsigned window_used_edge;
  int unsigned last_timeout_edge;
  int unsigned timeout_wait;
  bit          window_open;

  always @(posedge clk) begin
    int unsigned start;
    if (!bench_armed || dut_in_reset) begin
      window_open = 0;
      last_timeout_edge = 0;
    end
    else begin
      if (take_next_seq != dut_oldest) begin
        if (!window_open) begin
          window_open_edge = now;
        end
        window_open = 1;
        window_used_edge = now;
      end
      else begin
        window_open = 0;
      end
      if (ev_replay_timeout && now > dut_release_edge + 2) begin
        start = ref_retire_edge > window_open_edge ? ref_retire_edge : window_open_edge;
        start = last_timeout_edge > start ? last_timeout_edge : start;
        timeout_wait = now - 1 - start;
        if (now > window_used_edge + 16) begin
          fail("replay timer expired with no flit unacknowledged");
        end
        else if (timeout_wait + 4 < cfg_replay_timeout) begin
          fail($sformatf("replay timer expired %0d clocks after the last retire, setting %0d",
                         timeout_wait, cfg_replay_timeout));
        end
        last_timeout_edge = now - 1;
      end
    end
  end

  always @(posedge clk) begin
    if (bench_armed && !dut_in_reset && now > dut_release_edge + 1) begin
      ev_counts[0] += ev_tx_data;
      ev_counts[1] += ev_tx_replay;
      ev_counts[2] += ev_tx_lcf;
      ev_counts[3] += ev_rx_data;
      ev_counts[4] += ev_rx_crc_error;
      ev_counts[5] += ev_nak_sent;
      ev_counts[6] += ev_replay_timeout;
      ev_counts[7] += ev_width_change;
      ev_counts[8] += ev_link_init;
      ev_counts[9] += ev_width_fail;
      ev_dropped_sum += 32'(ev_dropped);
    end
    if (now > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d clocks", watchdog_limit));
      $finish;
    end
  end

  // helpers
  task automatic step(input int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_traffic(input int unsigned dut_percent, input int unsigned far_percent,
                             input logic [2:0] dut_classes, input logic [2:0] far_classes);
    fab_src_percent = dut_percent;
    fab_src_class_mask = dut_classes;
    fab_src_remaining = -1;
    fab_src_enable = dut_percent > 0;
    far_src_percent = far_percent;
    far_src_class_mask = far_classes;
    far_src_remaining = -1;
    far_src_enable = far_percent > 0;
  endtask

  task automatic set_sinks(input int unsigned dut_percent, input int unsigned far_percent);
    for (int c = 0; c < 3; c++) begin
      fab_sink_percent[c] = dut_percent;
      far_sink_percent[c] = far_percent;
    end
  endtask

  task automatic stop_traffic();
    fab_src_enable = 0;
    far_src_enable = 0;
  endtask

  task automatic configure(input int unsigned replay_timeout, input int unsigned nak_repeat,
                           input int unsigned drain_timeout, input int unsigned width_repeat);
    cfg_replay_timeout = replay_timeout;
    cfg_nak_repeat = nak_repeat;
    cfg_drain_timeout = drain_timeout;
    cfg_width_repeat = width_repeat;
    cfg_width_retries = 8;
  endtask

  task automatic grant(input logic [1:0] code, input logic [1:0] expect_code);
    coord_expect_width = int'(expect_code);
    coord_grant_width = code;
    coord_grant_valid = 1;
    step(1);
  endtask

  task automatic grant_any(input logic [1:0] code);
    coord_expect_width = -1;
    coord_grant_width = code;
    coord_grant_valid = 1;
    step(1);
  endtask

  task automatic wait_done(input int unsigned limit);
    `WAIT_UNTIL(!coord_outstanding && !coord_grant_valid, limit, "grant did not complete")
  endtask

  task automatic far_request(input logic [1:0] code);
    far_cmd_width = code;
    far_cmd_valid = 1;
    step(1);
  endtask

  task automatic wait_far_idle(input int unsigned limit);
    `WAIT_UNTIL(far_wstate == 0 && !far_cmd_valid, limit, "far end width request did not finish")
  endtask

  // both ends at one width, and the DUT lanes and pm_width agree
  task automatic expect_width(input logic [1:0] code, input string label);
    step(40);
    check(far_tx_width == code, $sformatf("%s: far end at width %0d, expected %0d", label,
                                          far_tx_width, code));
    check(mon_width == code, $sformatf("%s: DUT lanes at width %0d, expected %0d", label, mon_width,
                                       code));
    check(pm_width == code, $sformatf("%s: pm_width %0d, expected %0d", label, pm_width, code));
  endtask

  task automatic wait_quiet(input int unsigned clocks, input int unsigned limit);
    `WAIT_UNTIL(now > mon_last_activity_edge + clocks && far_unacked == 0 && far_rx_buffered == 0,
                limit, "link did not go quiet")
  endtask

  task automatic start_link();
    int unsigned release_edge;
    rst_n = 0;
    far_reset = 1;
    dut_in_reset = 1;
    dut_reset_edge = 0;
    step(RESET_SETTLE);
    bench_armed = 1;
    step(10 - RESET_SETTLE);
    rst_n = 1;
    far_reset = 0;
    dut_in_reset = 0;
    dut_release_edge = now;
    `WAIT_UNTIL(ref_running && far_running, 2000, "link did not initialise")
    step(20);
  endtask

  task automatic reset_dut(input int unsigned clocks);
    note("DUT reset");
    sb_mark_lossable();
    rst_n = 0;
    dut_in_reset = 1;
    dut_reset_edge = now;
    step(clocks);
    rst_n = 1;
    dut_in_reset = 0;
    dut_release_edge = now;
    note("DUT reset released");
  endtask

  task automatic reset_far(input int unsigned clocks);
    note("far end reset");
    sb_mark_lossable();
    far_reset_edge = now;
    far_reset_quiet_until = now + 1000;
    far_reset = 1;
    step(clocks);
    far_reset = 0;
  endtask

  function automatic int unsigned per_kclk(input int unsigned count, input int unsigned clocks);
    return (count * 1000 + clocks / 2) / clocks;
  endfunction

  // the lower of the two directions at the DUT fabric ports
  task automatic measure_rate(input int unsigned clocks, output int unsigned rate);
    int unsigned takes;
    int unsigned deliveries;
    int unsigned tx_rate;
    int unsigned rx_rate;
    takes = fab_takes;
    deliveries = fab_deliveries;
    step(clocks);
    tx_rate = per_kclk(fab_takes - takes, clocks);
    rx_rate = per_kclk(fab_deliveries - deliveries, clocks);
    $display("rate over %0d clocks at width %0d: sent %0d, delivered %0d per 1000 clocks", clocks,
             mon_width, tx_rate, rx_rate);
    rate = tx_rate < rx_rate ? tx_rate : rx_rate;
  endtask

  // ends every run: drain, compare counts, idle check, scoreboard
  task automatic finish_run(input bit compare_events);
    int unsigned flits;
    int unsigned lcfs;
    stop_traffic();
    chan_random_per_10k[0] = 0;
    chan_random_per_10k[1] = 0;
    chan_drop_nak_until[0] = 0;
    chan_drop_nak_until[1] = 0;
    far_pause = 0;
    set_sinks(100, 100);
    wait_done(6000);
    wait_far_idle(6000);
    if (far_tx_width == WIDTH_STANDBY) begin
      far_request(WIDTH_FULL);
      wait_far_idle(4000);
    end
    `WAIT_UNTIL(sb_pending(DIR_TO_FAR) == 0 && sb_pending(DIR_TO_DUT) == 0, 12000,
                $sformatf("flits still pending at the end: %0d to the far end, %0d to the DUT",
                          sb_pending(DIR_TO_FAR), sb_pending(DIR_TO_DUT)))
    wait_quiet(200, 6000);

    // an idle transmitter sends refresh LCFs alone, one every cfg_width_repeat clocks
    flits = mon_flits;
    lcfs = mon_lcfs;
    step(3 * cfg_width_repeat);
    check(mon_flits - flits == mon_lcfs - lcfs && mon_lcfs - lcfs >= 2 && mon_lcfs - lcfs <= 4,
          $sformatf("DUT sent %0d flits, %0d of them LCFs, in %0d idle clocks, the last %s",
                    mon_flits - flits, mon_lcfs - lcfs, 3 * cfg_width_repeat, mon_last_flit));

    if (compare_events) begin
      check(ev_counts[0] == mon_first_sends, $sformatf("ev_tx_data counted %0d, %0d first sends seen",
                                                       ev_counts[0], mon_first_sends));
      check(ev_counts[1] == mon_replays, $sformatf("ev_tx_replay counted %0d, %0d replays seen",
                                                   ev_counts[1], mon_replays));
      check(ev_counts[2] == mon_lcfs, $sformatf("ev_tx_lcf counted %0d, %0d LCFs seen", ev_counts[2],
                                                mon_lcfs));
      check(ev_counts[3] == ref_accepts, $sformatf("ev_rx_data counted %0d, %0d flits accepted",
                                                   ev_counts[3], ref_accepts));
      check(ev_counts[4] == ref_crc_errors, $sformatf("ev_rx_crc_error counted %0d, %0d bad flits",
                                                      ev_counts[4], ref_crc_errors));
      check(ev_counts[5] == mon_naks, $sformatf("ev_nak_sent counted %0d, %0d NAKs seen", ev_counts[5],
                                                mon_naks));
      check(ev_counts[7] == mon_width_changes, $sformatf("ev_width_change counted %0d, %0d changes seen",
                                                         ev_counts[7], mon_width_changes));
      check(ev_counts[8] == 0, "ev_link_init without a far end reset");
    end

    check(ev_counts[9] == width_fails_expected, $sformatf("ev_width_fail counted %0d, expected %0d",
                                                          ev_counts[9], width_fails_expected));
    sb_final_check();
    $display("delivered %0d to the far end and %0d to the DUT, %0d lost by resets",
             sb_delivered[DIR_TO_FAR], sb_delivered[DIR_TO_DUT], sb_lost[0] + sb_lost[1]);
    $display("far end: taken %0d, delivered %0d, LCFs %0d, CRC errors %0d, NAKs %0d, timeouts %0d",
             far_takes, far_deliveries, far_lcfs_sent, far_crc_errors, far_nak_starts, far_timeouts);
    $display("far end widths: requests %0d sent %0d received, acks %0d sent %0d received, refusals %0d sent %0d received, %0d abandoned",
             far_requests_sent, far_requests_received, far_acks_sent, far_acks_received,
             far_refuses_sent, far_refuses_received, far_abandons);
    $display("far end resets of the DUT: %0d, flits dropped %0d; channel hits %0d and %0d",
             far_resets_processed, far_dropped, chan_hits[0], chan_hits[1]);
    $display("DUT sent: init requests %0d, init answers %0d, width requests %0d, acks %0d, refusals %0d, old flits %0d",
             mon_init_requests, mon_init_answers, mon_width_requests, mon_width_acks,
             mon_width_refuses, mon_old_flits);
    $display("DUT events: data %0d replay %0d lcf %0d rx %0d crc %0d nak %0d timeout %0d width %0d init %0d dropped %0d",
             ev_counts[0], ev_counts[1], ev_counts[2], ev_counts[3], ev_counts[4], ev_counts[5],
             ev_counts[6], ev_counts[7], ev_counts[8], ev_dropped_sum);
    $display("DUT width failures %0d", ev_counts[9]);
    if (answer_leads != 0) begin
      $display("pm_busy fell at most %0d clocks before the first beat of the init answer, over %0d far end resets",
               answer_lead_most, answer_leads);
    end
    if (stage_checked) begin
      $display("transmit staging: %0d pushes, %0d pops, flushed with flits in it %0d times by a NAK and %0d by standby",
               stage_pushes, stage_pops, stage_nak_flushes, stage_standby_flushes);
      $display("FIGURE stage_occupancy_max %0d", stage_most);
      $display("FIGURE stage_pops %0d", stage_pops);
    end
    if (mon_init_gaps > 0) begin
      $display("init request intervals: %0d, from cfg_width_repeat + %0d to cfg_width_repeat + %0d", mon_init_gaps,
               mon_init_gap_least, mon_init_gap_most);
    end
    $display("FIGURE cycles %0d", now);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    string test;
    int unsigned rate;
    int unsigned leader_setting;

    // bench state before the first edge
    init_state();
    now = 0;
    error_count = 0;
    bench_armed = 0;
    watchdog_limit = 200000;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    configure(1024, 256, 2048, 256);
    if (!$value$plusargs("leader=%d", leader_setting)) begin
      leader_setting = 1;
    end
    dut_leader = leader_setting != 0;
    width_fails_expected = 0;
    set_traffic(0, 0, 3'b111, 3'b111);
    set_sinks(100, 100);
    fab_src_class3_percent = 0;
    far_min_width = WIDTH_STANDBY;
    far_resp_delay = 0;
    far_pause = 0;
    far_cmd_valid = 0;
    far_cmd_on_dut_request = 0;
    far_cmd_on_standby = 0;
    far_repeat_now = 0;
    far_nak_now = 0;
    far_init_now = 0;
    far_inject_valid = 0;
    far_keep_copy = 0;
    far_copy_now = 0;
    far_copy_before_answer = 0;
    far_reset_edge = 0;
    far_reset_quiet_until = 0;
    coord_grant_valid = 0;
    coord_min_width = WIDTH_STANDBY;
    coord_expect_width = -1;
    coord_auto_wake = 0;
    coord_timeout = 8000;
    coord_busy_limit = 96;
    for (int i = 0; i < 2; i++) begin
      chan_hit_kind[i] = HIT_NONE;
      chan_hit_count[i] = 0;
      chan_action[i] = ACT_CORRUPT;
      chan_drop_nak_until[i] = 0;
      chan_random_per_10k[i] = 0;
      chan_cut[i] = 0;
      sb_fresh_after[i] = 32'hFFFFFFFF;
      sb_fresh_taken[i] = 0;
    end
    dut_release_edge = 0;
    old_epoch_until = 0;
    window_open = 0;
    window_open_edge = 0;
    window_used_edge = 0;
    last_timeout_edge = 0;
    timeout_wait = 0;
    rst_n = 0;
    far_reset = 1;
    dut_in_reset = 1;

    // known CRC check value
    check(crc16_bits(240'(72'h313233343536373839), 72) == 16'h29B1, "CRC function check value");

    $display("test %s seed %0d period %0.3f ns, cfg_width_leader %0d", test, seed, period_ns, dut_leader);
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "errors": run_errors();
      "widths": run_widths();
      "standby": run_standby();
      "reset_far": run_reset_far();
      "reset_near": run_reset_near();
      "one_class": run_one_class();
      "random": run_random();
      "model_cases": run_model_cases();
      "review_cases": run_review_cases();
      "late_copy": run_late_copy();
      "respond_standby": run_respond_standby();
      default: begin
        fail($sformatf("unknown test %s", test));
        $finish;
      end
    endcase
  end

  // arm one hit in a channel
  task automatic hit(input int index, input int unsigned kind, input int unsigned action);
    chan_action[index] = action;
    chan_hit_kind[index] = kind;
    chan_hit_count[index] = 1;
  endtask

  task automatic present_flits(input int count, input logic [2:0] classes);
    fab_src_percent = 100;
    fab_src_class_mask = classes;
    fab_src_remaining = count;
    fab_src_enable = 1;
  endtask

  task automatic far_send(input int count, input logic [2:0] classes);
    far_src_percent = 100;
    far_src_class_mask = classes;
    far_src_remaining = count;
    far_src_enable = 1;
  endtask

  // latency figures
  int unsigned tx_worst;
  int unsigned nak_worst;
  int unsigned nak_half_loaded;
  int unsigned nak_quarter_loaded;

  // One flit into a quiet DUT, from the take to the first beat on the lanes. A sample
  // that meets a refresh LCF is taken again, since the bound is without contention.
  task automatic tx_sample(input string label, input bit wait_idle);
    int unsigned takes;
    int unsigned taken;
    int unsigned latency;
    logic [7:0]  seq;
    for (int attempt = 0; attempt < 3; attempt++) begin
      if (wait_idle || attempt > 0) begin
        wait_quiet(64, 4000);
      end
      seq = take_next_seq;
      mon_data_edge[seq] = 0;
      takes = fab_takes;
      present_flits(1, 3'b111);
      `WAIT_UNTIL(fab_takes != takes, 2000, "latency flit was not taken")
      taken = fab_last_take_edge;
      `WAIT_UNTIL(mon_data_edge[seq] != 0, 200, "latency flit was not sent")
      latency = mon_data_edge[seq] - taken;
      if (mon_plain_lcf_edge < taken || mon_plain_lcf_edge > mon_data_edge[seq]) begin
        break;
      end
      $display("tx latency %s: %0d clocks behind an LCF, sampled again", label, latency);
    end
    $display("tx latency %s: %0d clocks", label, latency);
    if (latency > tx_worst) begin
      tx_worst = latency;
    end
  endtask

  // A corrupted data flit makes the far end NAK; from the NAK's last beat to the replay. An
  // idle sample that meets a refresh LCF is taken again.
  task automatic nak_sample(input string label, input bit loaded, output int unsigned latency);
    int unsigned naks;
    int unsigned capture;
    logic [7:0]  nak_seq;
    if (loaded) begin
      set_traffic(100, 100, 3'b111, 3'b111);
      step(300);
    end
    for (int attempt = 0; attempt < 3; attempt++) begin
      if (!loaded) begin
        wait_quiet(64, 4000);
      end
      naks = ref_nak_count;
      hit(0, HIT_DATA, ACT_CORRUPT);
      if (!loaded) begin
        present_flits(2, 3'b111);
      end
      `WAIT_UNTIL(ref_nak_count != naks, 3000, "no NAK reached the DUT")
      capture = ref_nak_edge;
      nak_seq = ref_nak_seq;
      `WAIT_UNTIL(mon_data_edge[nak_seq] > capture, 300, "DUT did not replay after the NAK")
      latency = mon_data_edge[nak_seq] - capture;
      if (loaded || mon_plain_lcf_edge < capture || mon_plain_lcf_edge >= mon_data_edge[nak_seq]) begin
        break;
      end
      $display("NAK replay %s: %0d clocks behind an LCF, sampled again", label, latency);
    end
    $display("NAK replay %s: %0d clocks (seq %0d)", label, latency, nak_seq);
    if (loaded) begin
      stop_traffic();
    end
    wait_quiet(64, 8000);
  endtask

  task automatic widen_and_sample(input string label);
    int unsigned dones;
    wait_quiet(64, 4000);
    dones = coord_dones;
    grant(WIDTH_FULL, WIDTH_FULL);
    `WAIT_UNTIL(coord_dones != dones, 4000, "widening grant did not complete")
    tx_sample(label, 0);
  endtask

  task automatic run_workload();
    int unsigned rate;
    watchdog_limit = 40000;
    set_traffic(100, 100, 3'b111, 3'b111);
    start_link();
    step(2000);
    $display("FIGURE window_start_ns %0d", $rtoi($realtime));
    measure_rate(20000, rate);
    $display("FIGURE window_end_ns %0d", $rtoi($realtime));
    $display("FIGURE data_flits_per_kclk %0d", rate);
    check(rate >= 900, $sformatf("data_flits_per_kclk %0d below 900", rate));
    check(far_crc_errors == 0 && ref_crc_errors == 0, "CRC errors with no errors injected");
    check(far_nak_starts == 0 && ref_nak_starts == 0, "NAKs with no errors injected");
    check(far_timeouts == 0 && ev_counts[6] == 0, "replay timeouts with no errors injected");
    finish_run(1);
  endtask

  task automatic run_latency();
    int unsigned latency;
    watchdog_limit = 100000;
    configure(935, 197, 1513, 179);
    tx_worst = 0;
    nak_worst = 0;
    nak_half_loaded = 0;
    nak_quarter_loaded = 0;
    start_link();

    // full width
    repeat (3) tx_sample("full", 1);
    repeat (2) begin
      nak_sample("full idle", 0, latency);
      nak_worst = latency > nak_worst ? latency : nak_worst;
    end

    // half width
    grant(WIDTH_HALF, WIDTH_HALF);
    wait_done(4000);
    repeat (2) begin
      nak_sample("half idle", 0, latency);
      nak_worst = latency > nak_worst ? latency : nak_worst;
    end
    repeat (4) begin
      nak_sample("half loaded", 1, latency);
      nak_half_loaded = latency > nak_half_loaded ? latency : nak_half_loaded;
    end
    widen_and_sample("full after half");

    // quarter width
    wait_quiet(64, 4000);
    grant(WIDTH_QUARTER, WIDTH_QUARTER);
    wait_done(4000);
    repeat (2) begin
      nak_sample("quarter idle", 0, latency);
      nak_worst = latency > nak_worst ? latency : nak_worst;
    end
    repeat (8) begin
      nak_sample("quarter loaded", 1, latency);
      nak_quarter_loaded = latency > nak_quarter_loaded ? latency : nak_quarter_loaded;
    end
    widen_and_sample("full after quarter");

    // full width under traffic
    repeat (3) begin
      nak_sample("full loaded", 1, latency);
      nak_worst = latency > nak_worst ? latency : nak_worst;
    end
    repeat (2) tx_sample("full", 1);

    // NAKs for the oldest flit around the replay timer's expiry, at each width
    wait_quiet(64, 4000);
    expiry_sweep("full");
    grant(WIDTH_HALF, WIDTH_HALF);
    wait_done(4000);
    expiry_sweep("half");
    grant(WIDTH_QUARTER, WIDTH_QUARTER);
    wait_done(4000);
    expiry_sweep("quarter");

    lcf_nak_sweep("quarter");

    $display("FIGURE tx_latency_clocks %0d", tx_worst);
    $display("FIGURE nak_replay_clocks %0d", nak_worst);
    $display("FIGURE nak_replay_half_loaded_clocks %0d", nak_half_loaded);
    $display("FIGURE nak_replay_quarter_loaded_clocks %0d", nak_quarter_loaded);
    check(tx_worst <= 6, $sformatf("tx_latency_clocks %0d above 6", tx_worst));
    check(nak_worst <= 8, $sformatf("nak_replay_clocks %0d above 8", nak_worst));
    check(nak_half_loaded <= 9, $sformatf("NAK replay at half width under traffic %0d above 9",
                                          nak_half_loaded));
    check(nak_quarter_loaded <= 11, $sformatf("NAK replay at quarter width under traffic %0d above 11",
                                              nak_quarter_loaded));
    finish_run(1);
  endtask

  task automatic run_errors();
    int unsigned naks;
    int unsigned timeouts;
    int unsigned accepts;
    int unsigned replays;
    watchdog_limit = 60000;
    configure(315, 157, 2047, 169);
    set_traffic(100, 100, 3'b111, 3'b111);
    start_link();
    step(500);

    // corrupted and lost data flits, corrupted LCFs
    repeat (4) begin
      hit(0, HIT_DATA, ACT_CORRUPT);
      step(200);
      hit(1, HIT_DATA, ACT_CORRUPT);
      step(200);
    end
    repeat (2) begin
      hit(0, HIT_DATA, ACT_DROP);
      step(200);
      hit(1, HIT_DATA, ACT_DROP);
      step(200);
    end
    repeat (3) begin
      hit(0, HIT_LCF, ACT_CORRUPT);
      step(200);
      hit(1, HIT_LCF, ACT_CORRUPT);
      step(200);
    end
    check(far_crc_errors >= 7 && ref_crc_errors >= 7, "corrupted flits were not seen as CRC errors");

    // a partial flit at half width
    grant(WIDTH_HALF, WIDTH_HALF);
    wait_done(4000);
    step(200);
    hit(0, HIT_DATA, ACT_DROP_LAST_BEAT);
    step(300);
    hit(1, HIT_DATA, ACT_DROP_LAST_BEAT);
    step(300);
    hit(0, HIT_DATA, ACT_CORRUPT);
    step(300);
    hit(1, HIT_LCF, ACT_CORRUPT);
    step(300);
    grant(WIDTH_FULL, WIDTH_FULL);
    wait_done(4000);
    step(200);

    // the far end's NAK is lost, so its repeat brings the replay
    naks = ref_nak_count;
    hit(1, HIT_LCF_NAK, ACT_DROP);
    hit(0, HIT_DATA, ACT_CORRUPT);
    step(2 * cfg_nak_repeat + 200);
    check(ref_nak_count > naks, "far end NAK repeat did not reach the DUT");

    // the DUT's NAK is lost, so the DUT must send it again
    naks = mon_naks;
    hit(0, HIT_LCF_NAK, ACT_DROP);
    hit(1, HIT_DATA, ACT_CORRUPT);
    step(2 * cfg_nak_repeat + 200);
    check(mon_naks >= naks + 2, "DUT did not repeat a lost NAK");

    // A lone corrupted flit, data or LCF, must start a NAK by itself.
    stop_traffic();
    wait_quiet(64, 4000);
    naks = mon_naks;
    hit(1, HIT_DATA, ACT_CORRUPT);
    far_send(1, 3'b111);
    `WAIT_UNTIL(mon_naks != naks, 100, "DUT sent no NAK for a lone corrupted data flit")
    wait_quiet(64, 4000);
    naks = mon_naks;
    hit(1, HIT_LCF, ACT_CORRUPT);
    `WAIT_UNTIL(mon_naks != naks, cfg_width_repeat + 200, "DUT sent no NAK for a lone corrupted LCF")
    wait_quiet(64, 4000);
    set_traffic(100, 100, 3'b111, 3'b111);
    step(300);

    // Every NAK from the far end is lost, so the replay timer fires after the DUT's
    // ack has moved on by more than 200 and the first ack of the replayed flit would alias.
    timeouts = ev_counts[6];
    accepts = ref_accepts;
    replays = mon_replays;
    hit(0, HIT_DATA, ACT_CORRUPT);
    chan_drop_nak_until[1] = now + 3 * cfg_replay_timeout;
    `WAIT_UNTIL(ev_counts[6] != timeouts, 4 * cfg_replay_timeout, "replay timer did not expire")
    $display("replay timeout after %0d flits accepted by the DUT, %0d clocks after the last retire",
             ref_accepts - accepts, timeout_wait);
    check(timeout_wait <= cfg_replay_timeout + 12,
          $sformatf("replay timer expired %0d clocks after the last retire, setting %0d", timeout_wait,
                    cfg_replay_timeout));
    check(ref_accepts - accepts >= 200, "too little receive traffic to wrap the ack");
    step(3 * cfg_replay_timeout);
    check(mon_replays > replays, "DUT did not replay after its replay timer");
    finish_run(1);
  endtask

  task automatic run_widths();
    int unsigned rate;
    int unsigned acks;
    int unsigned refuses;
    int unsigned requests;
    int unsigned lcfs;
    watchdog_limit = 60000;
    configure(1234, 250, 2048, 143);
    set_traffic(100, 100, 3'b111, 3'b111);
    start_link();
    step(300);

    // by grant and by far-end request, under traffic
    grant(WIDTH_HALF, WIDTH_HALF);
    wait_done(6000);
    expect_width(WIDTH_HALF, "grant to half");
    step(300);
    far_request(WIDTH_QUARTER);
    wait_far_idle(6000);
    expect_width(WIDTH_QUARTER, "far end request for quarter");
    step(300);

    // the same share of the lane rate at every width
    measure_rate(3000, rate);
    $display("FIGURE data_flits_per_kclk_quarter %0d", rate);
    check(rate * 4 >= 900, $sformatf("quarter width rate %0d below 225", rate));
    far_request(WIDTH_HALF);
    wait_far_idle(6000);
    expect_width(WIDTH_HALF, "far end request for half");
    step(300);
    measure_rate(3000, rate);
    $display("FIGURE data_flits_per_kclk_half %0d", rate);
    check(rate * 2 >= 900, $sformatf("half width rate %0d below 450", rate));

    // a far-end request is answered with at least pm_min_width
    coord_min_width = WIDTH_HALF;
    step(4);
    acks = far_acks_received;
    far_request(WIDTH_QUARTER);
    wait_far_idle(6000);
    check(far_acks_received == acks + 1 && far_last_ack_width == WIDTH_HALF,
          "request below pm_min_width was not answered with the minimum");
    expect_width(WIDTH_HALF, "request below the minimum at the minimum");

    // the answer is lost, so the repeat with the same tag must get it again
    acks = far_acks_received;
    requests = far_requests_sent;
    hit(0, HIT_LCF_WIDTH, ACT_DROP);
    far_request(WIDTH_QUARTER);
    wait_far_idle(6000);
    check(far_requests_sent >= requests + 2 && far_acks_received == acks + 1
          && far_last_ack_width == WIDTH_HALF, "repeated request was not answered again");
    expect_width(WIDTH_HALF, "repeated request");
    grant(WIDTH_FULL, WIDTH_FULL);
    wait_done(6000);
    expect_width(WIDTH_FULL, "grant to full");
    far_request(WIDTH_QUARTER);
    wait_far_idle(6000);
    check(far_last_ack_width == WIDTH_HALF, "narrowing below pm_min_width was acknowledged");
    expect_width(WIDTH_HALF, "request below the minimum from full");
    coord_min_width = WIDTH_STANDBY;

    // Both ends request at once and settle on the leader's request. With the DUT leading
    // that is not the width that the far end's request alone would be answered with.
    stop_traffic();
    wait_quiet(64, 6000);
    far_cmd_width = WIDTH_QUARTER;
    far_cmd_on_dut_request = 1;
    grant(WIDTH_FULL, dut_leader ? WIDTH_FULL : pm_width);
    wait_done(6000);
    wait_far_idle(6000);
    expect_width(crossed_width(WIDTH_FULL, WIDTH_QUARTER), "both ends requesting");
    settle_full("after both ends requesting");

    // a grant and a far-end request reach the DUT in one cycle: the grant gives way
    wait_quiet(64, 4000);
    far_cmd_width = WIDTH_HALF;
    far_cmd_valid = 1;
    step(8);
    grant(WIDTH_QUARTER, WIDTH_HALF);
    wait_done(6000);
    wait_far_idle(6000);
    expect_width(WIDTH_HALF, "grant and far end request together");

    // The far end answers long after the drain time, under traffic, so the DUT
    // repeats its request. Both ends must still agree.
    wait_quiet(64, 4000);
    cfg_drain_timeout = 305;
    far_resp_delay = 400;
    set_traffic(100, 0, 3'b111, 3'b111);
    step(200);
    grant(WIDTH_FULL, WIDTH_FULL);
    wait_done(6000);
    far_resp_delay = 0;
    expect_width(WIDTH_FULL, "late acknowledge");

    // the DUT cannot drain, so it abandons the grant after cfg_drain_timeout
    step(200);
    far_pause = 1;
    step(20);
    grant(WIDTH_HALF, WIDTH_FULL);
    wait_done(4000);
    far_pause = 0;
    check(coord_done_edge - coord_grant_edge >= cfg_drain_timeout
          && coord_done_edge - coord_grant_edge <= cfg_drain_timeout + 24,
          $sformatf("grant abandoned %0d clocks after it was given, drain timeout %0d",
                    coord_done_edge - coord_grant_edge, cfg_drain_timeout));
    step(200);
    expect_width(WIDTH_FULL, "drain timeout of a grant");

    // as responder the DUT cannot drain, so it refuses after cfg_drain_timeout
    refuses = far_refuses_received;
    requests = far_requests_sent;
    far_request(WIDTH_HALF);
    `WAIT_UNTIL(far_requests_sent != requests, 2000, "far end did not send its request")
    lcfs = far_lcfs_sent;
    `WAIT_UNTIL(far_lcfs_sent != lcfs, 200, "far end request LCF not sent")
    far_pause = 1;
    `WAIT_UNTIL(far_refuses_received != refuses, 3000, "DUT did not refuse after its drain timeout")
    far_pause = 0;
    check(mon_width_refuse_edge - ref_width_request_edge >= cfg_drain_timeout
          && mon_width_refuse_edge - ref_width_request_edge <= cfg_drain_timeout + 24,
          $sformatf("DUT refused %0d clocks after the request, drain timeout %0d",
                    mon_width_refuse_edge - ref_width_request_edge, cfg_drain_timeout));
    wait_far_idle(2000);
    step(200);
    expect_width(WIDTH_FULL, "drain timeout of a responder");
    stop_traffic();
    wait_quiet(64, 4000);
    cfg_drain_timeout = 2048;
    step(4);

    // a flit taken at the edge after a grant or a far-end request
    drain_edges();
    set_traffic(100, 100, 3'b111, 3'b111);
    step(500);
    finish_run(1);
  endtask

  task automatic run_standby();
    int unsigned accepts;
    int unsigned refuses;
    int unsigned takes;
    int unsigned deliveries;
    watchdog_limit = 40000;
    configure(682, 341, 1365, 213);
    set_traffic(100, 100, 3'b111, 3'b111);
    start_link();
    step(300);
    stop_traffic();
    wait_quiet(64, 4000);

    // R1: the DUT refuses standby while its fabric holds received flits
    fab_sink_percent[1] = 0;
    accepts = ref_accepts;
    far_send(10, 3'b010);
    `WAIT_UNTIL(ref_accepts >= accepts + 10 && far_unacked == 0, 2000, "held flits not received")
    refuses = far_refuses_received;
    far_request(WIDTH_STANDBY);
    wait_far_idle(4000);
    check(far_refuses_received == refuses + 1,
          "DUT did not refuse standby with flits in its receive buffer");
    expect_width(WIDTH_FULL, "standby refused");
    fab_sink_percent[1] = 100;
    `WAIT_UNTIL(sb_pending(DIR_TO_DUT) == 0, 1000, "held flits were not delivered")
    wait_quiet(64, 4000);
    far_request(WIDTH_STANDBY);
    wait_far_idle(4000);
    expect_width(WIDTH_STANDBY, "standby asked by the far end");

    // wake by fabric data through pm_wake_req
    coord_auto_wake = 1;
    coord_expect_width = int'(WIDTH_FULL);
    takes = fab_takes;
    present_flits(5, 3'b111);
    `WAIT_UNTIL(fab_takes >= takes + 5, 4000, "fabric data did not wake the link")
    wait_done(4000);
    coord_auto_wake = 0;
    expect_width(WIDTH_FULL, "wake by fabric data");

    // standby granted while the fabric holds received flits: delivery goes on in standby
    wait_quiet(64, 4000);
    fab_sink_percent[2] = 0;
    accepts = ref_accepts;
    far_send(10, 3'b100);
    `WAIT_UNTIL(ref_accepts >= accepts + 10 && far_unacked == 0, 2000, "held flits not received")
    wait_quiet(64, 4000);
    grant(WIDTH_STANDBY, WIDTH_STANDBY);
    wait_done(4000);
    expect_width(WIDTH_STANDBY, "standby granted with flits held");
    deliveries = fab_deliveries_in_standby;
    fab_sink_percent[2] = 100;
    `WAIT_UNTIL(fab_deliveries_in_standby >= deliveries + 10, 500, "DUT did not deliver in standby")
    step(200);
    check(far_tx_width == WIDTH_STANDBY && mon_width == WIDTH_STANDBY, "link left standby by itself");

    // wake by the far end, and the returns of standby deliveries follow
    far_request(WIDTH_FULL);
    wait_far_idle(4000);
    expect_width(WIDTH_FULL, "wake by the far end");
    `WAIT_UNTIL(far_credits_held == 0, 1000, "returns of flits delivered in standby not reported")
    set_traffic(100, 100, 3'b111, 3'b111);
    step(500);
    finish_run(1);
  endtask

  task automatic run_reset_far();
    int unsigned inits;
    int unsigned takes;
    int unsigned deliveries;
    watchdog_limit = 40000;
    configure(1023, 255, 2048, 192);
    set_traffic(100, 100, 3'b111, 3'b111);
    start_link();
    step(300);
    grant(WIDTH_HALF, WIDTH_HALF);
    wait_done(6000);
    step(300);

    // the far end resets alone in mid-traffic
    inits = ev_counts[8];
    reset_far(6);
    `WAIT_UNTIL(ev_counts[8] == inits + 1, 4000, "DUT did not take the far end reset")
    `WAIT_UNTIL(far_running, 4000, "far end did not initialise again")
    expect_width(WIDTH_FULL, "after the far end reset");
    takes = fab_takes;
    deliveries = fab_deliveries;
    step(1500);
    check(fab_takes > takes + 1000 && fab_deliveries > deliveries + 1000,
          "traffic did not resume after the far end reset");

    // a far-end init request and a grant reach the DUT in one cycle
    reset_far(6);
    step(8);
    grant(WIDTH_QUARTER, WIDTH_FULL);
    wait_done(6000);
    `WAIT_UNTIL(ev_counts[8] == inits + 2 && far_running, 4000, "second far end reset not taken")
    expect_width(WIDTH_FULL, "grant during the far end initialisation");
    step(1000);
    check(ev_counts[8] == inits + 2 && ev_counts[8] == ref_far_resets,
          "ev_link_init count differs from the far end resets");

    // a flit taken at the edge after the init request's capture
    far_reset_edges();
    set_traffic(100, 100, 3'b111, 3'b111);
    step(500);
    finish_run(0);
  endtask

  task automatic run_reset_near();
    int unsigned resets;
    int unsigned takes;
    int unsigned deliveries;
    watchdog_limit = 40000;
    configure(1025, 273, 1729, 225);
    set_traffic(100, 100, 3'b111, 3'b111);
    start_link();
    step(300);
    grant(WIDTH_QUARTER, WIDTH_QUARTER);
    wait_done(6000);
    step(400);

    // the DUT resets alone in mid-traffic at quarter width
    resets = far_resets_processed;
    reset_dut(8);
    `WAIT_UNTIL(ref_running && far_running && far_resets_processed == resets + 1, 4000,
                "link did not initialise after the DUT reset")
    expect_width(WIDTH_FULL, "after the DUT reset");
    takes = fab_takes;
    deliveries = fab_deliveries;
    step(1500);
    check(fab_takes > takes + 1000 && fab_deliveries > deliveries + 1000,
          "traffic did not resume after the DUT reset");

    // a short reset at full width
    resets = far_resets_processed;
    reset_dut(2);
    `WAIT_UNTIL(ref_running && far_running && far_resets_processed == resets + 1, 4000,
                "link did not initialise after the second DUT reset")
    step(1000);
    check(ev_counts[8] == 0, "DUT raised ev_link_init for its own reset");

    // a reset of one clock with both ends in standby
    stop_traffic();
    wait_quiet(64, 4000);
    grant(WIDTH_STANDBY, WIDTH_STANDBY);
    wait_done(4000);
    expect_width(WIDTH_STANDBY, "standby before the one-clock reset");
    step(100);
    resets = far_resets_processed;
    reset_dut(1);
    `WAIT_UNTIL(ref_running && far_running && far_resets_processed == resets + 1, 4000,
                "link did not initialise after the one-clock reset in standby")
    expect_width(WIDTH_FULL, "after the one-clock reset in standby");
    finish_run(0);
  endtask

  task automatic run_one_class();
    int unsigned rate;
    watchdog_limit = 40000;
    set_traffic(100, 100, 3'b100, 3'b001);
    start_link();
    step(1500);
    measure_rate(6000, rate);
    $display("FIGURE data_flits_per_kclk_one_class %0d", rate);
    check(rate >= 900, $sformatf("one class rate %0d below 900", rate));
    finish_run(1);
  endtask

  task automatic run_random();
    int unsigned state;
    int unsigned choice;
    watchdog_limit = 80000;
    state = seed * 32'h2545F491 + 1;
    configure(543, 135, 1039, 147);
    coord_auto_wake = 1;
    start_link();
    while (now < 24000) begin
      set_traffic(random_next(state) % 4 == 0 ? random_next(state) % 100 : 100,
                  random_next(state) % 4 == 0 ? random_next(state) % 100 : 100,
                  3'(random_next(state) % 7 + 1), 3'(random_next(state) % 7 + 1));
      for (int c = 0; c < 3; c++) begin
        fab_sink_percent[c] = random_next(state) % 3 == 0 ? 20 + random_next(state) % 80 : 100;
        far_sink_percent[c] = random_next(state) % 3 == 0 ? 20 + random_next(state) % 80 : 100;
      end
      fab_src_class3_percent = 3;
      chan_random_per_10k[0] = random_next(state) % 40;
      chan_random_per_10k[1] = random_next(state) % 40;
      choice = random_next(state) % 6;
      if (choice == 0 && !coord_outstanding) begin
        grant_any(2'(random_next(state) % 4));
      end
      if (choice == 1 && far_wstate == 0) begin
        far_request(2'(random_next(state) % 3 + 1));
      end
      if (choice == 2 && !coord_outstanding) begin
        coord_min_width = 2'(random_next(state) % 4);
      end
      if (choice == 3) begin
        far_min_width = 2'(random_next(state) % 4);
      end
      step(400 + random_next(state) % 800);
    end
    fab_src_class3_percent = 0;
    coord_min_width = WIDTH_STANDBY;
    far_min_width = WIDTH_STANDBY;
    finish_run(1);
  endtask

  // Counterexamples of the protocol model, each driven through the far end

  // Width that crossed requests settle on: the leader's request with the follower's minimum
  function automatic logic [1:0] crossed_width(input logic [1:0] dut_code, input logic [1:0] far_code);
    return dut_leader ? wider(dut_code, far_min_width) : wider(far_code, coord_min_width);
  endfunction

  // back to a quiet link at full width
  task automatic settle_full(input string label);
    stop_traffic();
    wait_done(4000);
    wait_far_idle(4000);
    if (far_tx_width != WIDTH_FULL || mon_width != WIDTH_FULL) begin
      far_request(WIDTH_FULL);
      wait_far_idle(4000);
    end
    wait_quiet(64, 4000);
    expect_width(WIDTH_FULL, label);
  endtask

  task automatic enter_standby(input string label);
    far_request(WIDTH_STANDBY);
    wait_far_idle(4000);
    expect_width(WIDTH_STANDBY, label);
  endtask

  // The far end repeats its standby request just as the DUT acknowledges it, so the
  // repeat reaches the DUT in standby. The DUT must not queue an answer it cannot send,
  // and must answer the next wake.
  task automatic case_standby_repeat();
    int unsigned acks;
    $display("case: repeat in standby");
    acks = mon_width_acks;
    far_request(WIDTH_STANDBY);
    `WAIT_UNTIL(mon_width_acks != acks, 4000, "standby repeat: DUT did not acknowledge standby")
    check(far_wstate == 2, "standby repeat: far end request was not waiting");
    far_repeat_now = 1;
    wait_far_idle(2000);
    step(100);
    expect_width(WIDTH_STANDBY, "standby repeat");
    far_request(WIDTH_FULL);
    wait_far_idle(3 * cfg_width_repeat + 1000);
    expect_width(WIDTH_FULL, "wake after a repeat in standby");
  endtask

  // The DUT asks for standby and the far end answers so late that the answer meets the
  // DUT's repeat. A repeat still queued must be dropped, or it would wait in standby and
  // block the answer to the next wake.
  task automatic case_late_standby_answer();
    $display("case: late answer to a standby request");
    for (int delay = int'(cfg_width_repeat) - 24; delay <= int'(cfg_width_repeat) - 14; delay++) begin
      far_resp_delay = delay;
      grant(WIDTH_STANDBY, WIDTH_STANDBY);
      wait_done(4000);
      wait_far_idle(4000);
      far_resp_delay = 0;
      expect_width(WIDTH_STANDBY, "late answer to a standby request");
      far_request(WIDTH_FULL);
      wait_far_idle(3 * cfg_width_repeat + 1000);
      expect_width(WIDTH_FULL, "wake after a late answer");
    end
  endtask

  // Both ends wake from standby at once toward different widths. A lane change is no
  // acknowledge of a wake, so both settle on the leader's request.
  task automatic case_crossed_wake(input logic [1:0] dut_code, input logic [1:0] far_code);
    $display("case: crossed wake, DUT toward %0d, far end toward %0d", dut_code, far_code);
    enter_standby("crossed wake, standby");
    coord_expect_width = -1;
    coord_grant_width = dut_code;
    coord_grant_valid = 1;
    far_cmd_width = far_code;
    far_cmd_valid = 1;
    step(1);
    wait_done(4000);
    wait_far_idle(4000);
    step(3 * cfg_width_repeat);
    wait_far_idle(4000);
    expect_width(crossed_width(dut_code, far_code), "crossed wake");
    settle_full("after the crossed wake");
  endtask

  // The start of the open crossed-request case: both ends wake at once, the DUT toward
  // half and the far end toward full, and the DUT is granted standby as soon as it is
  // done. Here the far end's request leaves right behind its lane change, so it cannot
  // arrive after the DUT's standby request as in the model.
  task automatic case_wake_then_standby();
    $display("case: crossed wake, then standby at once");
    enter_standby("wake then standby, standby");
    coord_expect_width = -1;
    coord_grant_width = WIDTH_HALF;
    coord_grant_valid = 1;
    far_cmd_width = WIDTH_FULL;
    far_cmd_valid = 1;
    step(1);
    wait_done(4000);
    grant_any(WIDTH_STANDBY);
    wait_done(4000);
    wait_far_idle(4000);
    step(3 * cfg_width_repeat);
    wait_far_idle(4000);
    check(far_tx_width == mon_width && pm_width == mon_width,
          $sformatf("wake then standby: far end at width %0d, DUT at %0d", far_tx_width, mon_width));
    settle_full("after a wake and standby");
  endtask

  // A far-end request for standby and a grant of standby close together: the grant
  // waits until the acknowledge is sent and the switch made.
  task automatic case_grant_during_switch(input int unsigned delay);
    int unsigned request_edge;
    $display("case: grant %0d clocks after a far-end standby request", delay);
    request_edge = ref_width_request_edge;
    far_request(WIDTH_STANDBY);
    `WAIT_UNTIL(ref_width_request_edge != request_edge, 2000, "grant during switch: no request")
    step(delay);
    grant(WIDTH_STANDBY, WIDTH_STANDBY);
    wait_done(4000);
    wait_far_idle(4000);
    expect_width(WIDTH_STANDBY, "grant during a switch");
    far_request(WIDTH_FULL);
    wait_far_idle(3 * cfg_width_repeat + 1000);
    expect_width(WIDTH_FULL, "wake after a grant during a switch");
  endtask

  // Crossed requests for standby and half: both settle on the leader's request and
  // ignore the late acknowledge, and a new request right after is not ended by it.
  task automatic case_crossed_requests();
    $display("case: crossed width requests");
    coord_expect_width = -1;
    coord_grant_width = WIDTH_STANDBY;
    coord_grant_valid = 1;
    far_cmd_width = WIDTH_HALF;
    far_cmd_valid = 1;
    step(1);
    wait_done(4000);
    wait_far_idle(4000);
    expect_width(crossed_width(WIDTH_STANDBY, WIDTH_HALF), "crossed requests");
    grant(WIDTH_FULL, WIDTH_FULL);
    wait_done(4000);
    expect_width(WIDTH_FULL, "request after crossed requests");
    far_request(WIDTH_QUARTER);
    wait_far_idle(4000);
    expect_width(WIDTH_QUARTER, "far end request after crossed requests");
    settle_full("after crossed requests");
  endtask

  // The DUT asks for standby and the far end, at minimum half, acknowledges half and
  // at once asks for full. Both ends must end at full.
  task automatic case_width_during_switch();
    $display("case: request during a pending switch");
    far_min_width = WIDTH_HALF;
    far_cmd_width = WIDTH_FULL;
    far_cmd_on_dut_request = 0;
    grant(WIDTH_STANDBY, WIDTH_HALF);
    `WAIT_UNTIL(far_tx_width == WIDTH_HALF, 4000, "width during switch: far end did not switch")
    far_cmd_valid = 1;
    step(1);
    wait_done(4000);
    wait_far_idle(4000);
    expect_width(WIDTH_FULL, "request during a pending switch");
    far_min_width = WIDTH_STANDBY;
    settle_full("after a request during a pending switch");
  endtask

  // The far end delivers the DUT's first flit and resets before it sends anything
  // back. The replay must not deliver the flit a second time.
  task automatic case_far_reset_after_delivery();
    int unsigned deliveries;
    int unsigned inits;
    $display("case: far end reset after a delivery");
    inits = ev_counts[8];
    deliveries = far_deliveries;
    far_pause = 1;
    present_flits(1, 3'b001);
    `WAIT_UNTIL(far_deliveries != deliveries, 2000, "far reset: flit not delivered")
    reset_far(4);
    far_pause = 0;
    `WAIT_UNTIL(ev_counts[8] == inits + 1 && far_running, 4000, "far reset: reset not taken")
    step(3 * cfg_replay_timeout);
    check(far_deliveries == deliveries + 1, "far reset: the flit was delivered again");
    set_traffic(100, 100, 3'b111, 3'b111);
    step(500);
    settle_full("after the far end reset");
  endtask

  // The DUT repeats its init request just before the far end's answer arrives, takes and
  // sends flit 0, and resets. The far end answers the repeat late, after the reset. The
  // DUT must not take that answer as its own, and its first new flit must be delivered.
  task automatic case_stale_init_answer();
    int unsigned sends;
    int unsigned deliveries;
    $display("case: stale init answer after a reset");
    rst_n = 0;
    far_reset = 1;
    dut_in_reset = 1;
    dut_reset_edge = 0;
    step(RESET_SETTLE);
    bench_armed = 1;
    step(10 - RESET_SETTLE);
    rst_n = 1;
    far_reset = 0;
    dut_in_reset = 0;
    dut_release_edge = now;
    `WAIT_UNTIL(mon_init_requests != 0, 2 * cfg_width_repeat + 100, "stale answer: DUT sent no init request")
    far_pause = 1;
    `WAIT_UNTIL(mon_init_requests >= 2, 2 * cfg_width_repeat + 100, "stale answer: no repeated init request")
    far_pause = 0;
    step(5);
    far_pause = 1;
    sends = mon_first_sends;
    present_flits(1, 3'b001);
    `WAIT_UNTIL(mon_first_sends != sends, 200, "stale answer: DUT sent no flit 0")
    hit(0, HIT_LCF, ACT_DROP);
    reset_dut(2);
    step(1);
    far_pause = 0;
    `WAIT_UNTIL(ref_running && far_running, 4 * cfg_width_repeat + 2000, "stale answer: no initialisation")
    step(2 * cfg_width_repeat);
    deliveries = far_deliveries;
    present_flits(1, 3'b001);
    `WAIT_UNTIL(far_deliveries != deliveries, 3 * cfg_replay_timeout, "stale answer: new flit 0 not delivered")
    set_traffic(100, 100, 3'b111, 3'b111);
    step(500);
    settle_full("after the stale init answer");
  endtask

  task automatic run_model_cases();
    watchdog_limit = 60000;
    configure(400, 150, 1200, 140);
    case_stale_init_answer();
    case_far_reset_after_delivery();
    case_standby_repeat();
    case_late_standby_answer();
    case_crossed_wake(WIDTH_FULL, WIDTH_HALF);
    case_crossed_wake(WIDTH_HALF, WIDTH_FULL);
    case_wake_then_standby();
    case_grant_during_switch(0);
    case_grant_during_switch(3);
    case_grant_during_switch(6);
    case_crossed_requests();
    case_width_during_switch();
    set_traffic(100, 100, 3'b111, 3'b111);
    step(500);
    finish_run(0);
  endtask

  // Cases of the second design review

  task automatic traffic_after_init(input string label);
    set_traffic(100, 100, 3'b111, 3'b111);
    step(600);
    stop_traffic();
    `WAIT_UNTIL(sb_pending(DIR_TO_FAR) == 0 && sb_pending(DIR_TO_DUT) == 0, 4000,
                $sformatf("%s: flits still pending after the initialisation", label))
  endtask

  // The far end resets, and the flits in the DUT's receive buffer must still be delivered.
  task automatic reset_far_keeping_received(input int unsigned clocks);
    note("far end reset");
    sb_mark_direction_lossable(DIR_TO_FAR);
    far_reset_edge = now;
    far_reset_quiet_until = now + 1000;
    far_reset = 1;
    step(clocks);
    far_reset = 0;
  endtask

  // The credit returns of a lost LCF come back with the next LCF, at the latest the refresh.
  // From the last delivery: 32 flit slots and the pipeline to the lost LCF, the refresh
  // interval, the channel and the receiver.
  task automatic check_return(input string label, input int unsigned clocks);
    $display("lost return %s: credits back %0d clocks after the last delivery", label, clocks);
    check(clocks <= cfg_width_repeat + 72,
          $sformatf("lost return %s: credits back %0d clocks after the last delivery, refresh interval %0d",
                    label, clocks, cfg_width_repeat));
  endtask

  // The DUT's fabric holds class 0, so the far end spends its pool and class 0's reserve
  // and has class 1 down to its reserve of 4.
  task automatic hold_class0_at_dut();
    int unsigned accepts;
    stop_traffic();
    wait_quiet(64, 4000);
    fab_sink_percent[0] = 0;
    accepts = ref_accepts;
    far_send(56, 3'b001);
    `WAIT_UNTIL(ref_accepts >= accepts + 56 && far_unacked == 0, 4000,
                "lost return: class 0 flits not received by the DUT")
    step(100);
    check(far_pool == 0 && far_free[0] == 0 && far_free[1] == 4 && far_free[2] == 4,
          $sformatf("lost return: far end holds pool %0d and class credits %0d %0d %0d, expected 0 0 4 4",
                    far_pool, far_free[0], far_free[1], far_free[2]));
  endtask

  // The far end spends class 1's reserve. The DUT's LCF that first returns the 4 credits is
  // corrupted or dropped, or with nak_offset 0 or more a NAK from the far end reaches the
  // DUT about that many clocks after the last delivery, when the LCF may be staged.
  task automatic return_round_at_dut(input int unsigned action, input int nak_offset,
                                     output int unsigned clocks);
    int unsigned deliveries;
    int unsigned hits;
    int unsigned last_delivery;
    deliveries = fab_deliveries;
    hits = chan_hits[0];
    if (nak_offset < 0) begin
      hit(0, HIT_LCF_CREDIT, action);
    end
    far_send(4, 3'b010);
    `WAIT_UNTIL(fab_deliveries >= deliveries + 4, 1000, "lost return: class 1 flits not delivered")
    last_delivery = now;
    if (nak_offset >= 0) begin
      step(nak_offset);
      far_nak_now = 1;
    end
    `WAIT_UNTIL(far_free[1] == 4, cfg_width_repeat + 1000,
                "lost return: the far end's class 1 credits did not come back")
    clocks = now - last_delivery;
    if (nak_offset < 0) begin
      check(chan_hits[0] == hits + 1, "lost return: the DUT's LCF with the returns was not hit");
    end
    chan_hit_count[0] = 0;
  endtask

  // The same with the DUT as the sender and the far end's LCF lost.
  task automatic hold_class0_at_far();
    int unsigned takes;
    stop_traffic();
    wait_quiet(64, 4000);
    far_sink_percent[0] = 0;
    takes = fab_takes;
    present_flits(56, 3'b001);
    `WAIT_UNTIL(fab_takes >= takes + 56 && far_rx_buffered == 56 && take_next_seq == dut_oldest, 4000,
                "lost return: class 0 flits not received by the far end")
    step(100);
    check(fab_tx_ready[0] == 0, "lost return: DUT class 0 ready with its pool and reserve spent");
  endtask

  task automatic return_round_at_far(input int unsigned action, output int unsigned clocks);
    int unsigned deliveries;
    int unsigned hits;
    int unsigned last_delivery;
    deliveries = far_deliveries;
    hits = chan_hits[1];
    hit(1, HIT_LCF_CREDIT, action);
    present_flits(4, 3'b010);
    `WAIT_UNTIL(far_deliveries >= deliveries + 4, 1000, "lost return: class 1 flits not delivered")
    last_delivery = now;
    step(4);
    check(fab_tx_ready[1] == 0, "lost return: DUT class 1 ready with its reserve spent");
    `WAIT_UNTIL(fab_tx_ready[1], cfg_width_repeat + 1000, "lost return: DUT class 1 did not resume")
    clocks = now - last_delivery;
    check(chan_hits[1] == hits + 1, "lost return: the far end's LCF with the returns was not hit");
    chan_hit_count[1] = 0;
  endtask

  task automatic case_lost_credit_return();
    int unsigned clocks;
    int unsigned worst;
    $display("case: lost credit-return LCF");
    hold_class0_at_dut();
    return_round_at_dut(ACT_CORRUPT, -1, clocks);
    check_return("DUT to far end, corrupted", clocks);
    return_round_at_dut(ACT_DROP, -1, clocks);
    check_return("DUT to far end, dropped", clocks);
    worst = 0;
    for (int offset = 0; offset <= 32; offset++) begin
      return_round_at_dut(ACT_CORRUPT, offset, clocks);
      check(clocks <= cfg_width_repeat + 72,
            $sformatf("lost return: credits back %0d clocks after the last delivery with a NAK %0d clocks after it",
                      clocks, offset));
      worst = clocks > worst ? clocks : worst;
    end
    $display("lost return DUT to far end, NAK sent 0 to 32 clocks after it: credits back at most %0d clocks after the last delivery",
             worst);
    fab_sink_percent[0] = 100;
    `WAIT_UNTIL(sb_pending(DIR_TO_DUT) == 0, 2000, "lost return: held class 0 flits not delivered")

    hold_class0_at_far();
    return_round_at_far(ACT_CORRUPT, clocks);
    check_return("far end to DUT, corrupted", clocks);
    return_round_at_far(ACT_DROP, clocks);
    check_return("far end to DUT, dropped", clocks);
    far_sink_percent[0] = 100;
    `WAIT_UNTIL(sb_pending(DIR_TO_FAR) == 0, 2000, "lost return: held class 0 flits not delivered")
    traffic_after_init("after the lost returns");
  endtask

  // Both ends fill the other's receive buffer with every credit they hold, which must be 64.
  // The DUT is offered one class at a time: with one credit left in each of two classes
  // its ready bits alternate, which a fabric that follows the ready it saw last never meets.
  task automatic fill_both_buffers(input string label);
    int unsigned takes;
    int unsigned accepts;
    stop_traffic();
    wait_quiet(64, 4000);
    set_sinks(0, 0);
    takes = fab_takes;
    accepts = ref_accepts;
    far_send(80, 3'b111);
    present_flits(56, 3'b001);
    `WAIT_UNTIL(fab_takes >= takes + 56, 2000, $sformatf("%s: DUT took %0d of 56 class 0 flits", label,
                                                         fab_takes - takes))
    present_flits(4, 3'b010);
    `WAIT_UNTIL(fab_takes >= takes + 60, 2000, $sformatf("%s: DUT took %0d of 4 class 1 flits", label,
                                                         fab_takes - takes - 56))
    present_flits(4, 3'b100);
    `WAIT_UNTIL(fab_takes >= takes + 64, 2000, $sformatf("%s: DUT took %0d of 4 class 2 flits", label,
                                                         fab_takes - takes - 60))
    `WAIT_UNTIL(ref_accepts >= accepts + 64, 2000, $sformatf("%s: far end sent %0d of 64 flits", label,
                                                             ref_accepts - accepts))
    present_flits(8, 3'b111);
    step(300);
    check(fab_takes == takes + 64, $sformatf("%s: DUT took %0d flits for the far end's empty buffer of 64",
                                             label, fab_takes - takes));
    check(ref_accepts == accepts + 64, $sformatf("%s: DUT accepted %0d flits into its empty buffer of 64",
                                                 label, ref_accepts - accepts));
    set_sinks(100, 100);
    `WAIT_UNTIL(sb_pending(DIR_TO_FAR) == 0 && sb_pending(DIR_TO_DUT) == 0, 4000,
                $sformatf("%s: flits not delivered", label))
    stop_traffic();
    wait_quiet(64, 4000);
    check(far_credits_held == 0 && far_pool == 52 && far_free[0] == 56 && far_free[1] == 56
          && far_free[2] == 56, $sformatf("%s: far end credits not home", label));
  endtask

  // One-sided reset with 56 flits in the DUT's receive buffer, its fabric stalled. The DUT
  // delivers them all before it answers, and no credit of theirs returns after the answer.
  task automatic case_reset_with_full_buffer();
    int unsigned accepts;
    int unsigned resets;
    int unsigned inits;
    int unsigned answers;
    int unsigned emptied;
    int unsigned takes;
    bit          early;
    $display("case: far end reset with 56 flits in the DUT's receive buffer");
    stop_traffic();
    wait_quiet(64, 4000);
    set_sinks(0, 100);
    accepts = ref_accepts;
    far_send(56, 3'b111);
    `WAIT_UNTIL(ref_accepts >= accepts + 56 && far_unacked == 0, 4000,
                "full buffer: flits not received by the DUT")

    // DUT flits still unacknowledged when the far end resets
    present_flits(20, 3'b111);
    step(16);
    resets = ref_far_resets;
    inits = ev_counts[8];
    answers = mon_init_answers;
    reset_far_keeping_received(6);
    `WAIT_UNTIL(ref_far_resets != resets, 400, "full buffer: the far end's init request did not reach the DUT")
    early = 0;
    repeat (3 * cfg_width_repeat) begin
      if (!early && mon_init_answers != answers) begin
        fail("full buffer: DUT answered the init request with flits in its receive buffer");
        early = 1;
      end
      step(1);
    end
    check(sb_pending(DIR_TO_DUT) == 56, $sformatf("full buffer: %0d of the 56 held flits pending",
                                                  sb_pending(DIR_TO_DUT)));

    // release the fabric slowly
    set_sinks(30, 100);
    `WAIT_UNTIL(sb_pending(DIR_TO_DUT) == 0, 3000,
                "full buffer: the flits in the DUT's receive buffer were not delivered")
    emptied = now;
    set_sinks(100, 100);
    `WAIT_UNTIL(mon_init_answers != answers, 2000, "full buffer: DUT did not answer after its buffer emptied")
    check(mon_init_answer_edge >= emptied - 1,
          $sformatf("full buffer: DUT answered at edge %0d, its buffer emptied at %0d", mon_init_answer_edge,
                    emptied - 1));
    `WAIT_UNTIL(far_running, 2000, "full buffer: far end did not initialise")
    step(100);
    check(ev_counts[8] == inits + 1, $sformatf("full buffer: ev_link_init %0d times for one far end reset",
                                                ev_counts[8] - inits));
    fill_both_buffers("after a far end reset with a full buffer");

    // the other way round: the DUT resets with 56 flits in the far end's buffer
    $display("case: DUT reset with 56 flits in the far end's receive buffer");
    set_sinks(100, 0);
    takes = fab_takes;
    present_flits(56, 3'b111);
    `WAIT_UNTIL(fab_takes >= takes + 56 && far_rx_buffered == 56 && take_next_seq == dut_oldest, 4000,
                "full buffer: flits not received by the far end")
    resets = far_resets_processed;
    reset_dut(4);
    step(3 * cfg_width_repeat);
    set_sinks(100, 100);
    `WAIT_UNTIL(ref_running && far_running && far_resets_processed == resets + 1, 4000,
                "full buffer: link did not initialise after the DUT reset")
    fill_both_buffers("after a DUT reset with a full far buffer");
  endtask

  // Repeated init request: the far end resets and its first answer is lost, or its second
  // request crosses the answer. The DUT answers again without a second reset.
  task automatic case_repeated_init_request();
    int unsigned inits;
    int unsigned answers;
    int unsigned requests;
    int unsigned hits;
    int unsigned first;
    $display("case: repeated init request after a lost answer");
    stop_traffic();
    wait_quiet(64, 4000);
    inits = ev_counts[8];
    answers = mon_init_answers;
    hits = chan_hits[0];
    hit(0, HIT_LCF_INIT_ANSWER, ACT_CORRUPT);
    reset_far(4);
    `WAIT_UNTIL(far_running, 3 * cfg_width_repeat + 1000, "repeated init: far end did not initialise")
    check(chan_hits[0] == hits + 1, "repeated init: the DUT's first answer was not corrupted");
    check(mon_init_answers == answers + 2, $sformatf("repeated init: DUT sent %0d init answers, expected 2",
                                                     mon_init_answers - answers));
    traffic_after_init("repeated init after a lost answer");
    check(ev_counts[8] == inits + 1, "repeated init: DUT took the repeated request as a second far end reset");

    for (int delay = 0; delay <= 6; delay += 2) begin
      $display("case: repeated init request sent %0d clocks after the answer", delay);
      wait_quiet(64, 4000);
      inits = ev_counts[8];
      answers = mon_init_answers;
      requests = far_init_requests;
      reset_far(4);
      `WAIT_UNTIL(mon_init_answers != answers, 2000, "repeated init: DUT did not answer")
      step(delay);
      far_init_now = 1;
      `WAIT_UNTIL(far_running, 2000, "repeated init: far end did not initialise")
      step(100);
      check(far_init_requests == requests + 2, "repeated init: far end sent no second request");
      check(mon_init_answers == answers + 2,
            $sformatf("repeated init: DUT sent %0d init answers to a request crossing its answer, expected 2",
                      mon_init_answers - answers));
      traffic_after_init("repeated init crossing the answer");
      check(ev_counts[8] == inits + 1,
            "repeated init: DUT took a request crossing its answer as a second far end reset");
    end

    // the DUT resets, and the far end's first answer is lost
    $display("case: DUT repeats its init request after a lost answer");
    wait_quiet(64, 4000);
    requests = mon_init_requests;
    hits = chan_hits[1];
    hit(1, HIT_LCF_INIT_ANSWER, ACT_CORRUPT);
    reset_dut(4);
    `WAIT_UNTIL(ref_running && far_running, 4 * cfg_width_repeat + 1000,
                "repeated init: link did not initialise after the DUT reset")
    check(chan_hits[1] == hits + 1, "repeated init: the far end's first answer was not corrupted");
    check(mon_init_requests == requests + 2, $sformatf("repeated init: DUT sent %0d init requests, expected 2",
                                                       mon_init_requests - requests));
    traffic_after_init("DUT repeat after a lost answer");

    // the far end's answer crosses the DUT's second request
    for (int offset = -6; offset <= 6; offset += 3) begin
      $display("case: far end answers %0d clocks from the DUT's second init request", offset);
      wait_quiet(64, 4000);
      requests = mon_init_requests;
      answers = far_init_answers;
      reset_dut(4);
      far_pause = 1;
      `WAIT_UNTIL(mon_init_requests != requests, 2 * cfg_width_repeat + 200,
                  "repeated init: DUT sent no init request")
      first = mon_init_request_edge;
      `WAIT_UNTIL(now >= first + cfg_width_repeat + offset, 2 * cfg_width_repeat, "repeated init: bench timing")
      far_pause = 0;
      `WAIT_UNTIL(ref_running && far_running, 2 * cfg_width_repeat + 1000,
                  "repeated init: link did not initialise after the DUT reset")
      step(100);
      check(mon_init_requests == requests + 2,
            $sformatf("repeated init: DUT sent %0d init requests, expected 2", mon_init_requests - requests));
      check(far_init_answers == answers + 2,
            $sformatf("repeated init: far end sent %0d init answers, expected 2", far_init_answers - answers));
      traffic_after_init("DUT repeat crossing the answer");
    end
  endtask

  // Silent far end: a granted width request is never answered, because the far end is
  // held in reset or the channels are cut. The DUT gives up after cfg_width_retries
  // copies and one more interval, and initialises again once the far end is back.
  task automatic case_silent_far_end(input string label, input bit from_standby, input bit hold_in_reset,
                                     input logic [1:0] code);
    int unsigned fails;
    int unsigned requests;
    int unsigned inits;
    int unsigned first_copy;
    int unsigned give_up;
    int unsigned copies;
    bit          idle_seen;
    $display("case: silent far end, %s", label);
    stop_traffic();
    wait_quiet(64, 4000);
    if (from_standby) begin
      enter_standby({label, ", standby"});
    end
    fails = ev_counts[9];
    requests = mon_width_requests;
    inits = mon_init_requests;
    sb_mark_lossable();
    if (hold_in_reset) begin
      far_reset_edge = now;
      far_reset = 1;
    end
    else begin
      chan_cut[0] = 1;
      chan_cut[1] = 1;
    end
    step(20);
    coord_expect_width = from_standby ? -1 : int'(pm_width);
    coord_grant_width = code;
    coord_grant_valid = 1;
    step(1);
    `WAIT_UNTIL(mon_width_requests != requests, 2000, {label, ": DUT sent no width request"})
    first_copy = mon_width_request_edge;
    `WAIT_UNTIL(ev_counts[9] != fails, (cfg_width_retries + 2) * cfg_width_repeat + 200,
                {label, ": DUT did not give up its unanswered request"})
    give_up = now - 1;
    copies = mon_width_requests - requests;
    $display("silent far end %s: gave up %0d clocks after the first of %0d copies", label, give_up - first_copy,
             copies);
    check(copies == cfg_width_retries, $sformatf("%s: DUT sent %0d copies of its request, cfg_width_retries %0d",
                                                 label, copies, cfg_width_retries));
    check(give_up + 8 >= first_copy + cfg_width_retries * cfg_width_repeat
          && give_up <= first_copy + cfg_width_retries * cfg_width_repeat + 24,
          $sformatf("%s: DUT gave up %0d clocks after its first copy, expected %0d", label, give_up - first_copy,
                    cfg_width_retries * cfg_width_repeat));
    wait_done(40);
    check(coord_done_edge + 4 >= give_up && coord_done_edge <= give_up + 4,
          $sformatf("%s: pm_done_tgl toggled at edge %0d, ev_width_fail at %0d", label, coord_done_edge, give_up));
    width_fails_expected++;

    // busy and initialising while the far end stays silent
    idle_seen = 0;
    repeat (3 * cfg_width_repeat) begin
      if (!pm_busy && !idle_seen) begin
        fail($sformatf("%s: pm_busy low after the give-up", label));
        idle_seen = 1;
      end
      step(1);
    end
    check(mon_width == WIDTH_FULL, $sformatf("%s: DUT lanes at width %0d after the give-up", label, mon_width));
    check(mon_init_requests >= inits + 2, $sformatf("%s: DUT sent %0d init requests after the give-up", label,
                                                   mon_init_requests - inits));

    // the far end is back
    far_reset = 0;
    chan_cut[0] = 0;
    chan_cut[1] = 0;
    while (!(ref_running && far_running)) begin
      if (!pm_busy && !idle_seen) begin
        fail($sformatf("%s: pm_busy low before the link initialised", label));
        idle_seen = 1;
      end
      if (now > give_up + 12 * cfg_width_repeat) begin
        fail($sformatf("%s: link did not initialise after the far end came back", label));
        break;
      end
      step(1);
    end
    check(ev_counts[9] == fails + 1, $sformatf("%s: ev_width_fail strobed %0d times", label, ev_counts[9] - fails));
    expect_width(WIDTH_FULL, label);
    traffic_after_init(label);
  endtask

  // A give-up with flits in the DUT's receive buffer, its fabric stalled and the channels
  // cut. The DUT must deliver every one of them before it clears its counts, and so sends
  // its first init request at least cfg_width_repeat clocks after the last delivery.
  task automatic case_give_up_holding_flits(input int unsigned held);
    int unsigned accepts;
    int unsigned fails;
    int unsigned inits;
    int unsigned emptied;
    int unsigned requests;
    bit          early;
    $display("case: silent far end with %0d flits in the DUT's receive buffer", held);
    stop_traffic();
    wait_quiet(64, 4000);
    set_sinks(0, 100);
    accepts = ref_accepts;
    far_send(held, 3'b111);
    `WAIT_UNTIL(ref_accepts >= accepts + held && far_unacked == 0, 4000,
                "give-up holding flits: flits not received by the DUT")
    step(100);
    fails = ev_counts[9];
    inits = mon_init_requests;
    requests = mon_width_requests;
    sb_mark_direction_lossable(DIR_TO_FAR);
    chan_cut[0] = 1;
    chan_cut[1] = 1;
    step(20);
    coord_expect_width = int'(pm_width);
    coord_grant_width = WIDTH_HALF;
    coord_grant_valid = 1;
    step(1);
    `WAIT_UNTIL(ev_counts[9] != fails, (cfg_width_retries + 2) * cfg_width_repeat + 400,
                "give-up holding flits: DUT did not give up its unanswered request")
    width_fails_expected++;
    check(mon_width_requests - requests == cfg_width_retries,
          $sformatf("give-up holding flits: DUT sent %0d copies of its request, cfg_width_retries %0d",
                    mon_width_requests - requests, cfg_width_retries));
    wait_done(40);

    // the fabric stays stalled for three intervals, and nothing may start meanwhile
    early = 0;
    repeat (3 * cfg_width_repeat) begin
      if (!early && (mon_init_requests != inits || !pm_busy)) begin
        fail("give-up holding flits: DUT initialised or went idle with flits in its receive buffer");
        early = 1;
      end
      step(1);
    end
    check(sb_pending(DIR_TO_DUT) == held, $sformatf("give-up holding flits: %0d of the %0d held flits pending",
                                                    sb_pending(DIR_TO_DUT), held));

    // release the fabric slowly
    set_sinks(30, 100);
    emptied = now;
    while (sb_pending(DIR_TO_DUT) != 0) begin
      if (!early && mon_init_requests != inits) begin
        fail("give-up holding flits: DUT sent an init request before it delivered every held flit");
        early = 1;
      end
      if (now > emptied + 4000) begin
        break;
      end
      step(1);
    end
    check(sb_pending(DIR_TO_DUT) == 0, "give-up holding flits: the held flits were not delivered");
    emptied = now;
    set_sinks(100, 100);
    `WAIT_UNTIL(mon_init_requests != inits, 3 * cfg_width_repeat, "give-up holding flits: DUT sent no init request")
    $display("give-up holding flits: first init request %0d clocks after the last delivery",
             mon_init_request_edge - emptied);
    check(mon_init_request_edge + 4 >= emptied + cfg_width_repeat,
          $sformatf("give-up holding flits: first init request %0d clocks after the last delivery, cfg_width_repeat %0d",
                    mon_init_request_edge - emptied, cfg_width_repeat));

    // the far end is back
    chan_cut[0] = 0;
    chan_cut[1] = 0;
    `WAIT_UNTIL(ref_running && far_running, 12 * cfg_width_repeat, "give-up holding flits: link did not initialise")
    check(ev_counts[9] == fails + 1, "give-up holding flits: ev_width_fail strobed more than once");
    expect_width(WIDTH_FULL, "give-up holding flits");
    traffic_after_init("give-up holding flits");
  endtask

  // The far end asks for a width while pm_min_width moves from old_min to new_min
  // offset clocks after the far end sends its request, which reaches the DUT about 10 clocks later. The DUT must decide with the minimum
  // that pm_min_ack shows, and hold it until it runs at the agreed width: until its lanes
  // change, or, for the width it already runs at, until the acknowledge is issued, up to
  // 6 clocks before its first beat.
  task automatic case_min_ack(input logic [1:0] requested, input logic [1:0] old_min,
                              input logic [1:0] new_min, input int unsigned offset);
    int unsigned requests;
    int unsigned captures;
    int unsigned acks;
    int unsigned capture;
    int unsigned held_until;
    int unsigned sent;
    logic [1:0]  shown [1024];
    logic [1:0]  held;
    logic [1:0]  width_before;
    logic [1:0]  agreed;
    coord_min_width = old_min;
    step(10);
    width_before = mon_width;
    requests = far_requests_sent;
    captures = ref_width_request_edge;
    acks = far_acks_received;
    far_request(requested);
    `WAIT_UNTIL(far_requests_sent != requests, 1000, "minimum: far end sent no request")
    sent = now;
    while (ref_width_request_edge == captures || far_acks_received == acks || pm_busy
           || mon_width != far_last_ack_width || now < sent + 60) begin
      if (now == sent + offset) begin
        coord_min_width = new_min;
      end
      if (now >= sent + 1000) begin
        fail("minimum: far-end request not finished");
        break;
      end
      shown[now % 1024] = pm_min_ack;
      step(1);
    end
    capture = ref_width_request_edge;
    agreed = far_last_ack_width;
    held_until = agreed != width_before ? mon_width_change_edge : mon_width_answer_edge - 6;
    held = shown[(capture + 8) % 1024];
    $display("minimum %0d to %0d, %0d clocks after the request: pm_min_ack held %0d, acknowledged %0d", old_min,
             new_min, offset, held, agreed);
    for (int unsigned edge_index = capture + 8; edge_index < held_until && edge_index < now; edge_index++) begin
      if (shown[edge_index % 1024] != held) begin
        fail($sformatf("minimum: pm_min_ack moved from %0d to %0d at edge %0d, before the DUT ran at width %0d (request taken at %0d, lanes changed at %0d, answer at %0d)",
                       held, shown[edge_index % 1024], edge_index, agreed, capture, mon_width_change_edge,
                       mon_width_answer_edge));
        break;
      end
    end
    check(far_acks_received == acks + 1, "minimum: far end got no acknowledge");
    check(held == old_min || held == new_min, $sformatf("minimum: pm_min_ack held %0d, neither %0d nor %0d", held,
                                                        old_min, new_min));
    check(agreed == wider(requested, held),
          $sformatf("minimum: request %0d acknowledged with %0d while pm_min_ack showed %0d", requested, agreed,
                    held));
    step(10);
    check(pm_min_ack == new_min, $sformatf("minimum: pm_min_ack %0d after the request, pm_min_width %0d",
                                           pm_min_ack, new_min));
    expect_width(agreed, "minimum");
    settle_full("after a moved minimum");
  endtask

  // A late answer with an old tag never ends a new request. The far end answers the DUT's
  // request late, and meanwhile sends answers with each of the other three tags.
  task automatic case_old_tag_answers();
    int unsigned requests;
    int unsigned dones;
    logic [1:0]  tag;
    $display("case: answers with old tags");
    stop_traffic();
    wait_quiet(64, 4000);
    far_resp_delay = 3 * cfg_width_repeat;
    dones = coord_dones;
    requests = mon_width_requests;
    grant(WIDTH_HALF, WIDTH_HALF);
    `WAIT_UNTIL(mon_width_requests != requests, 1000, "old tags: DUT sent no width request")
    tag = mon_request_tag;
    step(40);
    for (int age = 1; age <= 3; age++) begin
      far_inject_message = WIDTH_ACK;
      far_inject_value = WIDTH_QUARTER;
      far_inject_tag = 2'(tag - 2'(age));
      far_inject_valid = 1;
      step(40);
      far_inject_message = WIDTH_REFUSE;
      far_inject_value = WIDTH_FULL;
      far_inject_valid = 1;
      step(40);
      check(coord_dones == dones && mon_width == WIDTH_FULL,
            $sformatf("old tags: an answer with tag %0d ended the request with tag %0d", 2'(tag - 2'(age)), tag));
    end
    wait_done(4 * cfg_width_repeat);
    far_resp_delay = 0;
    check(mon_width_requests - requests >= 2, "old tags: DUT did not repeat its request");
    expect_width(WIDTH_HALF, "after answers with old tags");
    settle_full("after answers with old tags");
  endtask

  // Both ends reset, so that cfg_width_leader can change.
  task automatic restart_link(input bit leader);
    stop_traffic();
    wait_quiet(64, 4000);
    sb_mark_lossable();
    rst_n = 0;
    far_reset = 1;
    dut_in_reset = 1;
    dut_reset_edge = now;
    step(2);
    dut_leader = leader;
    start_link();
  endtask

  // Crossed requests after a wake (protocol model case 10). Both ends wake from standby at
  // once, one toward full and the other toward half, and only the leader's request goes
  // ahead. With the DUT as follower, a late copy of the leader's answered request meets the
  // DUT's next request, and a repeat meets the acknowledge of it back to back.
  task automatic case_crossed_after_wake();
    int unsigned acks;
    int unsigned dones;
    int unsigned received;
    logic [1:0]  answered_tag;
    $display("case: crossed requests after a wake, the DUT leads");
    if (!dut_leader) begin
      restart_link(1);
    end
    settle_full("crossed after a wake, leader");
    grant(WIDTH_STANDBY, WIDTH_STANDBY);
    wait_done(4000);
    wait_far_idle(4000);
    expect_width(WIDTH_STANDBY, "crossed after a wake, standby");
    acks = mon_width_acks;
    coord_expect_width = int'(WIDTH_FULL);
    coord_grant_width = WIDTH_FULL;
    coord_grant_valid = 1;
    far_cmd_width = WIDTH_HALF;
    far_cmd_valid = 1;
    step(1);
    wait_done(4000);
    wait_far_idle(4000);
    check(mon_width_acks == acks, "crossed after a wake: the leading DUT answered the follower's request");
    expect_width(WIDTH_FULL, "crossed after a wake, the DUT leads");

    $display("case: crossed requests after a wake, the far end leads");
    restart_link(0);
    far_request(WIDTH_STANDBY);
    wait_far_idle(4000);
    expect_width(WIDTH_STANDBY, "crossed after a wake, standby by the leader");
    acks = mon_width_acks;
    far_keep_copy = 1;
    coord_expect_width = int'(WIDTH_HALF);
    coord_grant_width = WIDTH_HALF;
    coord_grant_valid = 1;
    far_cmd_width = WIDTH_FULL;
    far_cmd_valid = 1;
    step(1);
    wait_done(4000);
    wait_far_idle(4000);
    expect_width(WIDTH_FULL, "crossed after a wake, the far end leads");
    check(mon_width_acks == acks + 1 && mon_last_ack_value == WIDTH_FULL,
          $sformatf("crossed after a wake: the following DUT sent %0d acknowledges, the last of width %0d",
                    mon_width_acks - acks, mon_last_ack_value));
    answered_tag = mon_last_ack_tag;

    // a late copy of the answered request reaches the DUT while it asks for standby
    $display("case: late copy of an answered request");
    far_resp_delay = 100;
    acks = mon_width_acks;
    dones = coord_dones;
    received = far_requests_received;
    grant(WIDTH_STANDBY, WIDTH_STANDBY);
    `WAIT_UNTIL(far_requests_received != received, 1000, "late copy: far end got no request")
    far_copy_now = 1;
    `WAIT_UNTIL(mon_width_acks != acks, 200, "late copy: DUT did not answer the copy")
    check(mon_last_ack_value == WIDTH_FULL && mon_last_ack_tag == answered_tag,
          $sformatf("late copy: DUT answered width %0d tag %0d, expected width %0d tag %0d", mon_last_ack_value,
                    mon_last_ack_tag, WIDTH_FULL, answered_tag));
    check(coord_dones == dones, "late copy: the copy ended the DUT's own request");
    wait_done(2000);
    far_resp_delay = 0;
    wait_far_idle(4000);
    expect_width(WIDTH_STANDBY, "after a late copy");

    // A repeat of the leader's last request and the acknowledge of the DUT's request
    // arrive back to back: the DUT drops its queued answer and goes to standby.
    $display("case: repeat and acknowledge back to back");
    far_keep_copy = 1;
    far_request(WIDTH_FULL);
    wait_far_idle(4000);
    expect_width(WIDTH_FULL, "wake by the leader");
    acks = mon_width_acks;
    far_copy_before_answer = 1;
    grant(WIDTH_STANDBY, WIDTH_STANDBY);
    wait_done(2000);
    wait_far_idle(4000);
    step(100);
    check(!pm_busy, "repeat and acknowledge: pm_busy high in standby");
    $display("repeat and acknowledge back to back: the DUT sent %0d acknowledges", mon_width_acks - acks);
    expect_width(WIDTH_STANDBY, "repeat and acknowledge back to back");
    far_request(WIDTH_FULL);
    wait_far_idle(4000);
    expect_width(WIDTH_FULL, "wake after the repeat");
    restart_link(1);
  endtask

  // The DUT follows and is granted quarter width while the far end asks for another width.
  // A grant 6 or 7 clocks after the far end's command puts the far end's request after the
  // DUT's drain and before the first copy of the DUT's own request is sent, so that request
  // ends unsent and must give its tag back. After three such requests the DUT wakes the far
  // end from standby, and the far end ignores a request with the tag it answered last.
  task automatic dropped_request(input string label, input logic [1:0] far_code, input int unsigned offset);
    int unsigned requests;
    int unsigned dones;
    requests = mon_width_requests;
    dones = coord_dones;
    far_request(far_code);
    step(offset);
    grant_any(WIDTH_QUARTER);
    wait_done(4000);
    wait_far_idle(4000);
    wait_quiet(64, 4000);
    expect_width(far_code, label);
    check(coord_dones == dones + 1 && mon_width_requests == requests,
          $sformatf("%s: %0d grants done and %0d DUT requests sent, expected 1 and none", label,
                    coord_dones - dones, mon_width_requests - requests));
  endtask

  task automatic case_dropped_requests();
    int unsigned fails;
    int unsigned inits;
    $display("case: three follower requests dropped before their first copy, then a wake");
    if (dut_leader) begin
      restart_link(0);
    end
    settle_full("dropped requests, full");
    grant(WIDTH_HALF, WIDTH_HALF);
    wait_done(4000);
    expect_width(WIDTH_HALF, "dropped requests, the DUT's request answered");
    fails = ev_counts[9];
    inits = ev_counts[8];
    dropped_request("first dropped request", WIDTH_FULL, 6);
    dropped_request("second dropped request", WIDTH_HALF, 6);
    dropped_request("third dropped request", WIDTH_STANDBY, 6);
    grant(WIDTH_FULL, WIDTH_FULL);
    wait_done(cfg_width_retries * cfg_width_repeat + 2000);
    expect_width(WIDTH_FULL, "wake after dropped requests");
    check(ev_counts[9] == fails && ev_counts[8] == inits,
          $sformatf("wake after dropped requests: %0d give-ups and %0d initialisations", ev_counts[9] - fails,
                    ev_counts[8] - inits));
  endtask

  // Requests of which every copy is lost

  // copies of one request that the channel may corrupt, more than a crossing leaves time for
  localparam int LOST_COPIES_MOST = 8;

  // The far end's request is corrupted on its way to the DUT, every copy, and the DUT's
  // crossed request ends it. The far end's tag moves on, and the DUT never saw it.
  task automatic far_request_lost(input string label, input logic [1:0] far_code, input logic [1:0] dut_code);
    int unsigned sent;
    int unsigned received;
    int unsigned hits;
    sent = far_requests_sent;
    received = ref_width_requests;
    hits = chan_hits[1];
    chan_action[1] = ACT_CORRUPT;
    chan_hit_kind[1] = HIT_LCF_REQUEST;
    chan_hit_count[1] = LOST_COPIES_MOST;
    far_request(far_code);
    `WAIT_UNTIL(far_requests_sent != sent, 2000, {label, ": the far end sent no request"})
    grant(dut_code, dut_code);
    wait_done(4000);
    wait_far_idle(4000);
    chan_hit_count[1] = 0;
    expect_width(dut_code, label);
    check(ref_width_requests == received && chan_hits[1] - hits == far_requests_sent - sent,
          $sformatf("%s: the DUT received %0d far-end requests, and %0d of %0d copies were corrupted", label,
                    ref_width_requests - received, chan_hits[1] - hits, far_requests_sent - sent));
    $display("%s: the far end's request with tag %0d lost, %0d copies", label, far_own_tag,
             far_requests_sent - sent);
  endtask

  // R21 with the DUT as leader. The DUT answers a far-end request and keeps its tag, then
  // three far-end requests are lost and ended by the DUT's, the last taking the link to
  // standby. The far end's wake from standby carries the kept tag again, and the DUT must
  // take it as new and answer it within two repeat intervals.
  task automatic case_lost_requests_leader();
    logic [1:0]  kept_tag;
    int unsigned sent;
    int unsigned wake_edge;
    int unsigned limit;
    $display("case: three far-end requests lost to the leading DUT's, then a wake from standby");
    if (!dut_leader) begin
      restart_link(1);
    end
    settle_full("lost requests, leader");
    far_request(WIDTH_HALF);
    wait_far_idle(4000);
    expect_width(WIDTH_HALF, "lost requests, the far end's request answered");
    kept_tag = far_own_tag;
    check(mon_last_ack_tag == kept_tag, $sformatf("lost requests: the DUT acknowledged tag %0d, the far end sent %0d",
                                                  mon_last_ack_tag, kept_tag));
    far_request_lost("first lost request", WIDTH_FULL, WIDTH_QUARTER);
    far_request_lost("second lost request", WIDTH_HALF, WIDTH_FULL);
    far_request_lost("third lost request", WIDTH_QUARTER, WIDTH_STANDBY);

    // the wake
    limit = 2 * cfg_width_repeat;
    psc_report = 1;
    sent = far_requests_sent;
    far_request(WIDTH_FULL);
    `WAIT_UNTIL(far_requests_sent != sent, 2000, "lost requests: the far end sent no wake")
    wake_edge = now;
    check(far_own_tag == kept_tag, $sformatf("lost requests: the far end wakes with tag %0d, the DUT kept %0d",
                                             far_own_tag, kept_tag));
    while (far_wstate != 0 && now < wake_edge + limit) begin
      step(1);
    end
    psc_report = 0;
    if (far_wstate != 0) begin
      if (psc_probed && psc_request_tag == kept_tag) begin
        $display("lost requests: at clock %0d the controller took the wake with tag %0d in state %s, far_known %0d, far_tag %0d",
                 psc_request_edge, psc_request_tag, psc_state_name(psc_request_state), psc_request_far_known,
                 psc_request_far_tag);
      end
      fail($sformatf("lost requests: the DUT did not answer the far end's wake from standby (tag %0d) within %0d clocks",
                     kept_tag, limit));
      restart_link(1);
      return;
    end
    $display("lost requests: the wake with tag %0d was answered %0d clocks after its first copy", kept_tag,
             now - wake_edge);
    expect_width(WIDTH_FULL, "lost requests, wake from standby");
  endtask

  // The DUT's request is corrupted on its way to the far end, every copy, and the far end's
  // crossed request ends it.
  task automatic dut_request_lost(input string label, input logic [1:0] dut_code, input logic [1:0] far_code);
    int unsigned requests;
    int unsigned received;
    int unsigned hits;
    requests = mon_width_requests;
    received = far_requests_received;
    hits = chan_hits[0];
    chan_action[0] = ACT_CORRUPT;
    chan_hit_kind[0] = HIT_LCF_REQUEST;
    chan_hit_count[0] = LOST_COPIES_MOST;
    grant_any(dut_code);
    `WAIT_UNTIL(mon_width_requests != requests, 2000, {label, ": the DUT sent no request"})
    far_request(far_code);
    wait_done(4000);
    wait_far_idle(4000);
    chan_hit_count[0] = 0;
    expect_width(far_code, label);
    check(far_requests_received == received && chan_hits[0] - hits == mon_width_requests - requests,
          $sformatf("%s: the far end received %0d DUT requests, and %0d of %0d copies were corrupted", label,
                    far_requests_received - received, chan_hits[0] - hits, mon_width_requests - requests));
    $display("%s: the DUT's request with tag %0d lost, %0d copies", label, mon_request_tag,
             mon_width_requests - requests);
  endtask

  // The same with the far end as leader. The bench's far end must forget the DUT's tag when
  // its own request is answered, or it takes the DUT's wake for a repeat and the DUT gives up.
  task automatic case_lost_requests_follower();
    logic [1:0]  kept_tag;
    int unsigned fails;
    int unsigned inits;
    int unsigned requests;
    $display("case: three DUT requests lost to the leading far end's, then a wake from standby");
    if (dut_leader) begin
      restart_link(0);
    end
    settle_full("lost requests, follower");
    grant(WIDTH_HALF, WIDTH_HALF);
    wait_done(4000);
    expect_width(WIDTH_HALF, "lost requests, the DUT's request answered");
    kept_tag = mon_request_tag;
    fails = ev_counts[9];
    inits = ev_counts[8];
    dut_request_lost("first lost DUT request", WIDTH_FULL, WIDTH_QUARTER);
    dut_request_lost("second lost DUT request", WIDTH_HALF, WIDTH_FULL);
    dut_request_lost("third lost DUT request", WIDTH_QUARTER, WIDTH_STANDBY);
    requests = mon_width_requests;
    grant(WIDTH_FULL, WIDTH_FULL);
    `WAIT_UNTIL(mon_width_requests != requests, 2000, "lost DUT requests: the DUT sent no wake")
    check(mon_request_tag == kept_tag, $sformatf("lost DUT requests: the DUT wakes with tag %0d, the far end kept %0d",
                                                 mon_request_tag, kept_tag));
    wait_done(cfg_width_retries * cfg_width_repeat + 2000);
    check(ev_counts[9] == fails && ev_counts[8] == inits,
          $sformatf("lost DUT requests: %0d give-ups and %0d initialisations", ev_counts[9] - fails,
                    ev_counts[8] - inits));
    expect_width(WIDTH_FULL, "lost DUT requests, wake from standby");
  endtask

  // Requests ended by a far-end reset, and repeats answered while a request is outstanding

  // The far end resets just as the DUT starts a grant for quarter, so that its init request
  // is captured from one to nine clocks after the grant, also while the DUT's request waits
  // for its first slot. Whether or not a copy of that request went out, the DUT's next
  // request must be numbered after the last one sent.
  task automatic case_far_reset_request();
    int unsigned inits;
    int unsigned requests;
    int          lead;
    bit          sent;
    logic [1:0]  last_tag;
    $display("case: far-end reset as a grant starts");
    settle_full("far-end reset as a grant starts");
    last_tag = mon_request_tag;
    for (int delay = 0; delay <= 8; delay++) begin
      wait_quiet(64, 4000);
      inits = ev_counts[8];
      requests = mon_width_requests;
      reset_far(6);
      step(delay);
      grant_any(WIDTH_QUARTER);
      `WAIT_UNTIL(ev_counts[8] == inits + 1 && ref_running && far_running, 4000,
                  "far-end reset during a request: the link did not initialise again")
      lead = int'(ref_far_reset_edge) - int'(coord_grant_edge);
      wait_done(4000);
      expect_width(WIDTH_FULL, "far-end reset during a request");
      sent = mon_width_requests != requests;
      if (sent) begin
        last_tag = mon_request_tag;
      end

      // the next request
      requests = mon_width_requests;
      grant(WIDTH_HALF, WIDTH_HALF);
      `WAIT_UNTIL(mon_width_requests != requests, 1000, "far-end reset during a request: DUT sent no request")
      $display("far-end reset %0d clocks after the grant: %s, the next request has tag %0d", lead,
               sent ? $sformatf("a copy with tag %0d sent", last_tag) : "no copy sent", mon_request_tag);
      check(mon_request_tag == 2'(last_tag + 2'd1),
            $sformatf("far-end reset during a request: DUT numbered its next request %0d, the last one sent was %0d",
                      mon_request_tag, last_tag));
      wait_done(4000);
      expect_width(WIDTH_HALF, "after a far-end reset during a request");
      grant(WIDTH_FULL, WIDTH_FULL);
      wait_done(4000);
      last_tag = mon_request_tag;
    end
  endtask

  // The DUT follows. Its acknowledge of the far end's request is lost, and while the far
  // end waits to repeat, the DUT is granted full width and sends its own request, which the
  // leading far end ignores. The DUT answers the far end's repeat, and its own next copy
  // must still follow its last one by one repeat interval and the few clocks of the slot.
  task automatic case_follower_repeat();
    int unsigned acks;
    int unsigned hits;
    int unsigned sent;
    int unsigned requests;
    int unsigned far_first;
    int unsigned copy_edge;
    int unsigned answer_edge;
    int unsigned interval;
    $display("case: the following DUT answers a repeat while its own request is outstanding");
    if (dut_leader) begin
      restart_link(0);
    end
    settle_full("follower repeat");

    // the far end's request, whose acknowledge is corrupted
    acks = mon_width_acks;
    hits = chan_hits[0];
    sent = far_requests_sent;
    hit(0, HIT_LCF_WIDTH, ACT_CORRUPT);
    far_request(WIDTH_HALF);
    `WAIT_UNTIL(far_requests_sent != sent, 1000, "follower repeat: far end sent no request")
    far_first = now;
    `WAIT_UNTIL(mon_width_acks != acks, 1000, "follower repeat: DUT did not acknowledge the far end's request")
    step(20);
    check(chan_hits[0] == hits + 1, "follower repeat: the DUT's acknowledge was not corrupted");

    // the DUT's own request, a third of an interval later
    `WAIT_UNTIL(now >= far_first + cfg_width_repeat / 3, 1000, "follower repeat: no time")
    requests = mon_width_requests;
    grant(WIDTH_FULL, WIDTH_FULL);
    `WAIT_UNTIL(mon_width_requests != requests, 1000, "follower repeat: DUT sent no request")
    copy_edge = mon_width_request_edge;
    check(far_requests_sent == sent + 1, "follower repeat: the far end repeated before the DUT's request");

    // the answer to the repeat, then the DUT's next copy
    `WAIT_UNTIL(mon_width_acks != acks + 1, 2 * cfg_width_repeat, "follower repeat: DUT did not answer the far end's repeat")
    answer_edge = mon_width_answer_edge;
    check(mon_width_requests == requests + 1 && far_requests_sent == sent + 2,
          $sformatf("follower repeat: %0d DUT copies and %0d far-end copies before the DUT's answer",
                    mon_width_requests - requests, far_requests_sent - sent));
    `WAIT_UNTIL(mon_width_requests != requests + 1, 2 * cfg_width_repeat, "follower repeat: DUT did not repeat its request")
    interval = mon_width_request_edge - copy_edge;
    $display("follower repeat: the answer %0d clocks and the next copy %0d clocks after the DUT's copy",
             answer_edge - copy_edge, interval);
    check(interval >= cfg_width_repeat + 3 && interval <= cfg_width_repeat + 6,
          $sformatf("follower repeat: DUT repeated its request %0d clocks after its last copy, cfg_width_repeat %0d",
                    interval, cfg_width_repeat));
    wait_done(4000);
    wait_far_idle(4000);
    expect_width(WIDTH_FULL, "follower repeat");
  endtask

  // The DUT follows and its acknowledge of the far end's request for half is lost, so it
  // runs at half while the far end waits to repeat. The far end's repeat is then captured
  // from a few clocks before to ten clocks after a grant for quarter reaches the DUT, which
  // has nothing to drain. Each repeat gets an acknowledge of half with its tag, and the first
  // copy of the DUT's own request leaves right after that answer, not a repeat interval late.
  localparam int unsigned REPEAT_AT_GRANT_FIRST_COPY_MOST = 40;

  task automatic repeat_at_grant(input int lead, output int offset);
    int unsigned acks;
    int unsigned hits;
    int unsigned sent;
    int unsigned requests;
    int unsigned received;
    logic [1:0]  far_tag_sent;
    string       label;
    acks = mon_width_acks;
    hits = chan_hits[0];
    sent = far_requests_sent;
    hit(0, HIT_LCF_WIDTH, ACT_CORRUPT);
    far_request(WIDTH_HALF);
    `WAIT_UNTIL(far_requests_sent != sent, 1000, "repeat at a grant: far end sent no request")
    far_tag_sent = far_own_tag;
    `WAIT_UNTIL(mon_width_acks != acks, 1000, "repeat at a grant: DUT did not acknowledge the far end's request")
    step(30);
    check(chan_hits[0] == hits + 1, "repeat at a grant: the DUT's acknowledge was not corrupted");
    check(far_wstate != 0 && mon_width == WIDTH_HALF,
          "repeat at a grant: the far end is not waiting to repeat, or the DUT is not at half");

    // the repeat and the grant, lead clocks apart
    requests = mon_width_requests;
    received = ref_width_requests;
    if (lead >= 0) begin
      far_repeat_now = 1;
      step(lead);
      grant_any(WIDTH_QUARTER);
    end
    else begin
      grant_any(WIDTH_QUARTER);
      step(-lead - 1);
      far_repeat_now = 1;
    end
    `WAIT_UNTIL(ref_width_requests != received, 1000, "repeat at a grant: the DUT received no repeat")
    offset = int'(ref_width_request_edge) - int'(coord_grant_edge);
    label = $sformatf("repeat captured %0d clocks after the grant", offset);

    // the answer, then the first copy
    `WAIT_UNTIL(mon_width_acks != acks + 1, 100, {label, ": DUT did not answer the far end's repeat"})
    check(mon_width_acks == acks + 2 && mon_last_ack_tag == far_tag_sent && mon_last_ack_value == WIDTH_HALF,
          $sformatf("%s: DUT answered with value %0d tag %0d, expected half with tag %0d", label,
                    mon_last_ack_value, mon_last_ack_tag, far_tag_sent));
    `WAIT_UNTIL(mon_width_requests != requests, 2 * cfg_width_repeat, {label, ": DUT sent no request"})
    $display("%s: answer %0d and first copy %0d clocks after the grant", label,
             int'(mon_width_answer_edge) - int'(coord_grant_edge),
             int'(mon_width_request_edge) - int'(coord_grant_edge));
    check(mon_width_request_edge <= coord_grant_edge + REPEAT_AT_GRANT_FIRST_COPY_MOST,
          $sformatf("%s: the DUT's first copy left %0d clocks after the grant, at most %0d expected", label,
                    mon_width_request_edge - coord_grant_edge, REPEAT_AT_GRANT_FIRST_COPY_MOST));
    wait_done(4000);
    wait_far_idle(4000);
    expect_width(WIDTH_QUARTER, label);
    grant(WIDTH_FULL, WIDTH_FULL);
    wait_done(4000);
    wait_far_idle(4000);
    wait_quiet(64, 4000);
  endtask

  task automatic case_repeat_at_grant();
    int offset0;
    int offset;
    bit seen[int];
    $display("case: a far-end repeat captured around a grant that the following DUT starts at once");
    if (dut_leader) begin
      restart_link(0);
    end
    settle_full("repeat at a grant");
    repeat_at_grant(0, offset0);
    seen[offset0] = 1;
    // every offset from -2 to 10
    for (int want = -2; want <= 10; want++) begin
      if (!seen.exists(want)) begin
        repeat_at_grant(offset0 - want, offset);
        seen[offset] = 1;
      end
    end
    for (int want = -2; want <= 10; want++) begin
      check(seen.exists(want), $sformatf("repeat at a grant: no round captured the repeat %0d clocks after the grant", want));
    end
  endtask

  // A far-end request that the DUT answers at once (its minimum is full width, so the
  // agreed width is the one it holds), and a repeat of it captured from one to thirteen clocks
  // later. At full width a repeat reaches the controller so that an acknowledge the select
  // takes in that clock or before leaves the lanes at most 5 clocks after the repeat's capture;
  // such an acknowledge was on its way before the repeat was seen and does not answer it. So
  // every repeat must be followed by an acknowledge with its tag that leaves at least 6 clocks
  // after the repeat's capture: one that still waited for its slot, or one sent for the repeat.
  localparam int REPEAT_ANSWER_LEAST = 6;

  task automatic case_repeat_at_answer();
    int unsigned acks;
    int unsigned received;
    int unsigned sent;
    int unsigned first_capture;
    int unsigned capture;
    int unsigned answers;
    int          after;
    logic [1:0]  tag;
    $display("case: a far-end repeat captured as the answer to its request is taken");
    settle_full("repeat at the answer");
    coord_min_width = WIDTH_FULL;
    step(10);
    for (int k = 0; k <= 12; k++) begin
      wait_quiet(64, 4000);
      acks = mon_width_acks;
      received = ref_width_requests;
      sent = far_requests_sent;
      far_keep_copy = 1;
      far_request(WIDTH_HALF);
      `WAIT_UNTIL(far_requests_sent != sent, 1000, "repeat at the answer: far end sent no request")
      tag = far_own_tag;
      step(k);
      far_copy_now = 1;
      first_capture = 0;
      for (int unsigned wait_clocks = 0; wait_clocks < 1000 && ref_width_requests < received + 2; wait_clocks++) begin
        if (first_capture == 0 && ref_width_requests == received + 1) begin
          first_capture = ref_width_request_edge;
        end
        step(1);
      end
      check(ref_width_requests == received + 2, "repeat at the answer: the DUT did not receive the request and its repeat");
      capture = ref_width_request_edge;
      step(60);
      answers = mon_width_acks - acks;
      after = int'(mon_width_answer_edge) - int'(capture);
      $display("repeat at the answer: repeat captured %0d clocks after the request, %0d acknowledges, the last %0d clocks after the repeat",
               int'(capture) - int'(first_capture), answers, after);
      check(answers >= 1 && mon_last_ack_tag == tag && mon_last_ack_value == WIDTH_FULL,
            $sformatf("repeat at the answer: %0d acknowledges, the last of width %0d tag %0d, expected full with tag %0d",
                      answers, mon_last_ack_value, mon_last_ack_tag, tag));
      check(after >= REPEAT_ANSWER_LEAST,
            $sformatf("repeat at the answer: repeat captured %0d clocks after the request got no answer: the last acknowledge left %0d clocks after its capture, at least %0d expected",
                      int'(capture) - int'(first_capture), after, REPEAT_ANSWER_LEAST));
      expect_width(WIDTH_FULL, "repeat at the answer");
    end
    coord_min_width = WIDTH_STANDBY;
    step(10);
  endtask

  task automatic run_review_cases();
    watchdog_limit = 150000;
    configure(600, 150, 1200, 160);
    start_link();
    set_traffic(100, 100, 3'b111, 3'b111);
    step(500);
    fill_both_buffers("control");
    case_lost_credit_return();
    case_reset_with_full_buffer();
    case_repeated_init_request();
    cfg_width_retries = 3;
    case_silent_far_end("far end in reset, grant to half", 0, 1, WIDTH_HALF);
    case_silent_far_end("channels cut, grant to quarter", 0, 0, WIDTH_QUARTER);
    case_silent_far_end("channels cut, wake from standby", 1, 0, WIDTH_HALF);
    cfg_width_retries = 2;
    case_silent_far_end("far end in reset, least retries", 0, 1, WIDTH_HALF);
    case_give_up_holding_flits(40);
    cfg_width_retries = 8;
    for (int offset = 0; offset <= 20; offset += 2) begin
      case_min_ack(WIDTH_STANDBY, WIDTH_STANDBY, WIDTH_HALF, offset);
    end
    for (int offset = 0; offset <= 20; offset += 4) begin
      case_min_ack(WIDTH_QUARTER, WIDTH_HALF, WIDTH_STANDBY, offset);
    end
    coord_min_width = WIDTH_STANDBY;
    case_old_tag_answers();
    case_crossed_after_wake();
    case_dropped_requests();
    stop_traffic();
    case_lost_requests_leader();
    case_lost_requests_follower();
    case_follower_repeat();
    case_repeat_at_grant();
    case_repeat_at_answer();
    case_far_reset_request();
    set_traffic(100, 100, 3'b111, 3'b111);
    step(500);
    finish_run(0);
  endtask

  // Out of protocol: a late copy of a far-end request that the DUT has answered arrives after
  // the DUT's own request was answered, so the DUT no longer knows the copy's tag. The copy
  // meets the controller in the state that +state= names, and the run is judged on flit loss
  // and order, give-ups, both ends' width once the link is quiet and width changes that no
  // grant or request asked for. On an in-order channel this copy cannot arrive.

  logic [1:0]  late_tag;
  logic [1:0]  late_expected;
  logic [1:0]  late_dut_width;
  logic [1:0]  late_far_width;
  int unsigned late_requests;

  // the far end's request that the copy repeats, answered, then the DUT's own
  task automatic late_copy_setup(input string label);
    far_keep_copy = 1;
    far_request(WIDTH_HALF);
    wait_far_idle(4000);
    expect_width(WIDTH_HALF, {label, ", the far end's request answered"});
    late_tag = far_own_tag;
    grant(WIDTH_FULL, WIDTH_FULL);
    wait_done(4000);
    expect_width(WIDTH_FULL, {label, ", the DUT's request answered"});
  endtask

  // One clock, watching for lane changes to any width but the expected one. A change while
  // an end initialises is no width change.
  task automatic late_watch(input string label);
    step(1);
    if (mon_width != late_dut_width) begin
      late_dut_width = mon_width;
      check(late_dut_width == late_expected || !ref_running,
            $sformatf("%s: the DUT's lanes changed to width %0d at clock %0d, which nothing asked for", label,
                      late_dut_width, now));
    end
    if (far_tx_width != late_far_width) begin
      late_far_width = far_tx_width;
      check(late_far_width == late_expected || !far_running,
            $sformatf("%s: the far end changed to width %0d at clock %0d, which nothing asked for", label,
                      late_far_width, now));
    end
  endtask

  task automatic send_late_copy(input string label, input logic [1:0] expected);
    int unsigned copies;
    copies = far_copies_sent;
    late_requests = psc_requests;
    late_expected = expected;
    late_dut_width = mon_width;
    late_far_width = far_tx_width;
    psc_report = 1;
    far_copy_now = 1;
    `WAIT_UNTIL(far_copies_sent != copies, 400, {label, ": the far end sent no copy"})
    $display("%s: clock %0d, the far end sends a copy of its request for width %0d with tag %0d", label, now,
             WIDTH_HALF, late_tag);
  endtask

  // The controller's state where the copy arrived. A state that passes no width message on
  // shows in psc_state alone.
  task automatic late_copy_state(input string label, input string expected);
    string seen;
    repeat (24) begin
      late_watch(label);
    end
    psc_report = 0;
    if (!psc_probed) begin
      return;
    end
    if (psc_requests != late_requests && psc_request_tag == late_tag) begin
      seen = psc_state_name(psc_request_state);
      $display("%s: the copy reached the controller in %s at clock %0d (far_known %0d, far_tag %0d)", label, seen,
               psc_request_edge, psc_request_far_known, psc_request_far_tag);
    end
    else begin
      seen = psc_state_name(psc_state);
      $display("%s: the copy arrived with the controller in %s, which took no width request", label, seen);
    end
    check(seen == expected, $sformatf("%s: the copy met the controller in %s, not %s", label, seen, expected));
  endtask

  // Waits for a quiet link and judges the widths there.
  task automatic judge_late_copy(input string label, input int unsigned fails_before, input int unsigned fails_allowed);
    int unsigned deadline;
    deadline = now + 8000;
    while (!(!coord_outstanding && !coord_grant_valid && far_wstate == 0 && !pm_busy
             && now > mon_last_activity_edge + 64) && now < deadline) begin
      late_watch(label);
    end
    check(now < deadline, $sformatf("%s: the link was not quiet 8000 clocks after the copy", label));
    repeat (40) begin
      late_watch(label);
    end
    check(far_tx_width == mon_width && pm_width == mon_width,
          $sformatf("%s: quiet with the far end at width %0d and the DUT at %0d (pm_width %0d)", label, far_tx_width,
                    mon_width, pm_width));
    check(mon_width == late_expected,
          $sformatf("%s: the DUT at width %0d, expected %0d", label, mon_width, late_expected));
    check(ev_counts[9] - fails_before == fails_allowed,
          $sformatf("%s: %0d give-ups, expected %0d", label, ev_counts[9] - fails_before, fails_allowed));
    $display("%s: quiet at clock %0d, the far end at width %0d and the DUT at %0d, %0d give-ups", label, now,
             far_tx_width, mon_width, ev_counts[9] - fails_before);
  endtask

  // The DUT's next flit is lost and the far end's NAKs with it, so that its drain lasts until
  // the replay timeout.
  task automatic hold_drain();
    int unsigned sends;
    stop_traffic();
    wait_quiet(64, 4000);
    sends = mon_first_sends;
    hit(0, HIT_DATA, ACT_DROP);
    present_flits(1, 3'b001);
    `WAIT_UNTIL(mon_first_sends != sends, 400, "late copy: the DUT sent no flit")
    chan_drop_nak_until[1] = now + cfg_replay_timeout;
  endtask

  // The DUT's receive buffer holds flits that its fabric does not take.
  task automatic hold_received(input string label);
    int unsigned accepts;
    stop_traffic();
    wait_quiet(64, 4000);
    set_sinks(0, 100);
    accepts = ref_accepts;
    far_send(20, 3'b111);
    `WAIT_UNTIL(ref_accepts >= accepts + 20 && far_unacked == 0, 4000, {label, ": flits not received by the DUT"})
    step(50);
  endtask

  task automatic run_late_copy();
    string       state;
    string       role;
    string       label;
    int unsigned fails;
    int unsigned received;
    int unsigned resets;
    watchdog_limit = 60000;
    configure(600, 150, 1200, 160);
    if (!$value$plusargs("state=%s", state)) begin
      state = "RUN";
    end
    role = "leader";
    if (!dut_leader) begin
      role = "follower";
    end
    label = $sformatf("late copy in %s, %s", state, role);
    $display("case: %s", label);
    start_link();
    set_traffic(100, 100, 3'b111, 3'b111);
    step(500);
    stop_traffic();
    settle_full(label);
    late_copy_setup(label);
    fails = ev_counts[9];
    case (state)
      "RUN": begin
        set_traffic(50, 50, 3'b111, 3'b111);
        step(200);
        send_late_copy(label, WIDTH_FULL);
        late_copy_state(label, "RUN");
        stop_traffic();
        judge_late_copy(label, fails, 0);
      end
      "DRAIN": begin
        hold_drain();
        grant_any(WIDTH_QUARTER);
        step(40);
        send_late_copy(label, WIDTH_QUARTER);
        late_copy_state(label, "DRAIN");
        judge_late_copy(label, fails, 0);
      end
      "REQUEST": begin
        far_resp_delay = 300;
        received = far_requests_received;
        grant_any(WIDTH_QUARTER);
        `WAIT_UNTIL(far_requests_received != received, 1000, {label, ": the far end got no request"})
        send_late_copy(label, WIDTH_QUARTER);
        late_copy_state(label, "REQUEST");
        far_resp_delay = 0;
        judge_late_copy(label, fails, 0);
      end
      "RESPOND": begin
        hold_drain();
        received = ref_width_requests;
        far_request(WIDTH_QUARTER);
        `WAIT_UNTIL(ref_width_requests != received, 1000, {label, ": the DUT got no far-end request"})
        step(10);
        send_late_copy(label, WIDTH_QUARTER);
        late_copy_state(label, "RESPOND");
        judge_late_copy(label, fails, 0);
      end
      "INIT": begin
        set_traffic(50, 50, 3'b111, 3'b111);
        step(200);
        stop_traffic();
        reset_dut(4);
        send_late_copy(label, WIDTH_FULL);
        late_copy_state(label, "INIT");
        `WAIT_UNTIL(ref_running && far_running, 4000, {label, ": no initialisation after the reset"})
        judge_late_copy(label, fails, 0);
      end
      "FAR_RESET": begin
        hold_received(label);
        resets = ref_far_resets;
        reset_far_keeping_received(4);
        `WAIT_UNTIL(ref_far_resets != resets, 2000, {label, ": the DUT saw no far-end reset"})
        step(10);
        send_late_copy(label, WIDTH_FULL);
        late_copy_state(label, "FAR_RESET");
        set_sinks(100, 100);
        `WAIT_UNTIL(ref_running && far_running, 4000, {label, ": no initialisation after the far-end reset"})
        judge_late_copy(label, fails, 0);
      end
      "GIVE_UP": begin
        hold_received(label);
        sb_mark_direction_lossable(DIR_TO_FAR);
        chan_cut[0] = 1;
        step(20);
        grant_any(WIDTH_HALF);
        `WAIT_UNTIL(ev_counts[9] != fails, (cfg_width_retries + 2) * cfg_width_repeat + 400,
                    {label, ": the DUT did not give up its unanswered request"})
        width_fails_expected++;
        step(20);
        send_late_copy(label, WIDTH_FULL);
        late_copy_state(label, "GIVE_UP");
        chan_cut[0] = 0;
        set_sinks(100, 100);
        `WAIT_UNTIL(ref_running && far_running, 12 * cfg_width_repeat, {label, ": no initialisation after the give-up"})
        judge_late_copy(label, fails, 1);
      end
      default: begin
        fail($sformatf("unknown state %s", state));
        $finish;
      end
    endcase
    set_traffic(100, 100, 3'b111, 3'b111);
    step(600);
    finish_run(0);
  endtask

  // The DUT asks for standby, and the far end acknowledges and asks for full width at the
  // first flit boundary in standby. Its request can then reach the DUT in the clocks between
  // the acknowledge and the DUT's own switch, while the DUT still sends the last beats of a
  // flit. The answer's delay moves the acknowledge over the DUT's repeat copies.
  int unsigned respond_window_hits;
  int unsigned respond_misses;
  int unsigned respond_rounds;
  bit          returns_held;
  localparam logic [1:0] RESPOND_WIDTHS [3] = '{WIDTH_QUARTER, WIDTH_HALF, WIDTH_FULL};

  task automatic respond_standby_round(input logic [1:0] from_width, input int unsigned delay);
    string       label;
    int unsigned requests;
    int unsigned fails;
    int unsigned take_edge;
    int unsigned take_state;
    logic [1:0]  take_target;
    logic [1:0]  take_lanes;
    int unsigned stuck_since;
    int unsigned deadline;
    bit          in_window;
    bit          stuck;

    label = $sformatf("respond in standby, from width %0d, answer delay %0d", from_width, delay);
    respond_rounds++;

    // flits both ways, then the starting width
    set_traffic(100, 100, 3'b111, 3'b111);
    step(150);
    stop_traffic();
    wait_done(4000);
    wait_quiet(64, 4000);
    if (mon_width != from_width || far_tx_width != from_width) begin
      grant(from_width, from_width);
      wait_done(4000);
      wait_far_idle(4000);
      expect_width(from_width, label);
    end
    if (returns_held) begin
      hold_returns(label);
    end

    // standby granted, the far end's wake right behind its acknowledge
    requests = psc_requests;
    fails = ev_counts[9];
    far_resp_delay = delay;
    far_cmd_width = WIDTH_FULL;
    far_cmd_on_standby = 1;
    grant_any(WIDTH_STANDBY);
    `WAIT_UNTIL(!far_cmd_on_standby && !far_cmd_valid, 4000, {label, ": the far end did not go to standby"})
    far_resp_delay = 0;
    if (returns_held) begin
      set_sinks(100, 100);
    end
    `WAIT_UNTIL(psc_requests != requests, 400, {label, ": the controller took no far-end request"})
    take_edge = psc_request_edge;
    take_state = psc_request_state;
    take_target = psc_request_target;
    take_lanes = psc_request_tx_width;
    in_window = take_target == WIDTH_STANDBY && take_lanes != WIDTH_STANDBY;
    if (in_window) begin
      respond_window_hits++;
      $display("%s: clock %0d, request tag %0d taken in %s with target width %0d and lanes at %0d", label,
               take_edge, psc_request_tag, psc_state_name(take_state), take_target, take_lanes);
      step(12);
      for (int unsigned edge_index = now - PSC_TRACE_DEPTH + 1; edge_index < now && psc_probed; edge_index++) begin
        $display("  %s", psc_trace[edge_index % PSC_TRACE_DEPTH]);
      end
    end

    // A width message held in standby can never be sent. The far end repeats its request,
    // which the DUT takes for a repeat in standby.
    stuck = 0;
    stuck_since = 0;
    deadline = now + 4 * cfg_width_repeat + 1000;
    while (now < deadline) begin
      step(1);
      if (far_wstate == 0 && !far_cmd_valid && !coord_outstanding && !pm_busy) begin
        break;
      end
      stuck_since = psc_standby_hold_edge;
      if (stuck_since != 0 && now - stuck_since > 2 * cfg_width_repeat) begin
        stuck = 1;
        break;
      end
    end

    if (stuck) begin
      respond_misses++;
      fail($sformatf("%s: request taken at clock %0d in %s (target %0d, lanes %0d), from clock %0d the DUT holds width message %0d value %0d tag %0d in standby (state %s, target %0d, switch pending %0d), far end state %0d",
                     label, take_edge, psc_state_name(take_state), take_target, take_lanes, stuck_since, psc_out_message, psc_out_value, psc_out_tag,
                     psc_state_name(psc_state), psc_target_width, psc_switch_pending, far_wstate));

      // The far end resets as its give-up would, and the link must come back.
      reset_far(4);
      `WAIT_UNTIL(ref_running && far_running, 4000, {label, ": no initialisation after the far end's reset"})
      wait_done(4000);
      wait_far_idle(4000);
      settle_full(label);
      return;
    end

    check(far_wstate == 0 && !coord_outstanding && !pm_busy,
          $sformatf("%s: not quiet at clock %0d (far end state %0d, DUT state %s, pm_busy %0d)", label, now,
                    far_wstate, psc_state_name(psc_state), pm_busy));
    expect_width(WIDTH_FULL, label);
    check(ev_counts[9] == fails, $sformatf("%s: %0d give-ups", label, ev_counts[9] - fails));
  endtask

  // The DUT holds flits that its fabric takes only once the far end has answered, so that
  // their returns are not reported when the far end's request arrives.

  task automatic hold_returns(input string label);
    int unsigned accepts;
    set_sinks(0, 100);
    accepts = ref_accepts;
    far_send(6, 3'b111);
    `WAIT_UNTIL(ref_accepts >= accepts + 6 && far_unacked == 0, 2000, {label, ": flits not received by the DUT"})
    step(20);
  endtask

  task automatic run_respond_standby();
    int unsigned drain;
    string       returns;
    watchdog_limit = 2000000;
    configure(1024, 256, 2048, 128);
    if ($value$plusargs("drain=%d", drain)) begin
      cfg_drain_timeout = drain;
    end
    returns_held = $test$plusargs("returns_held");
    returns = returns_held ? "held" : "reported";
    $display("case: far-end wake in the DUT's switch to standby, drain timeout %0d, returns %s", cfg_drain_timeout,
             returns);
    respond_window_hits = 0;
    respond_misses = 0;
    respond_rounds = 0;
    start_link();
    set_traffic(100, 100, 3'b111, 3'b111);
    step(500);
    settle_full("respond in standby");
    foreach (RESPOND_WIDTHS[i]) begin
      for (int unsigned delay = 0; delay < cfg_width_repeat; delay++) begin
        respond_standby_round(RESPOND_WIDTHS[i], delay);
      end
    end
    $display("respond in standby: %0d rounds, %0d with the request taken before the switch, %0d held a message in standby",
             respond_rounds, respond_window_hits, respond_misses);
    $display("FIGURE respond_window_hits %0d", respond_window_hits);
    $display("FIGURE respond_misses %0d", respond_misses);
    set_traffic(100, 100, 3'b111, 3'b111);
    step(600);
    finish_run(0);
  endtask

  // Five flits leave with the channel to the far end cut, so that no ack comes back.
  task automatic send_unacked(output logic [7:0] first, output int unsigned sent);
    `WAIT_UNTIL(now > mon_last_activity_edge + 64 && take_next_seq == dut_oldest && far_unacked == 0, 4000,
                "link did not go quiet")
    first = take_next_seq;
    mon_data_edge[first] = 0;
    chan_cut[0] = 1;
    present_flits(5, 3'b111);
    `WAIT_UNTIL(mon_data_edge[first] != 0, 200, "unacknowledged flits were not sent")
    sent = mon_data_edge[first];
  endtask

  // The far end NAKs the oldest flit, and the channel carries the replay to it.
  task automatic nak_oldest(input string label, input logic [7:0] first, output int unsigned capture,
                            output int unsigned latency);
    int unsigned naks;
    naks = ref_nak_count;
    far_nak_now = 1;
    chan_cut[0] = 0;
    `WAIT_UNTIL(ref_nak_count != naks, 100, {label, ": no NAK reached the DUT"})
    capture = ref_nak_edge;
    check(ref_nak_seq == first, $sformatf("%s: NAK for seq %0d, oldest %0d", label, ref_nak_seq, first));
    `WAIT_UNTIL(mon_data_edge[first] > capture, 100, {label, ": DUT did not replay after the NAK"})
    latency = mon_data_edge[first] - capture;
  endtask

  // One round with the timer left to expire gives the expiry and the NAK's way through the
  // far end and channel. The sweep then aims the NAK's capture at each clock around the
  // expiry. A round that meets a refresh LCF is taken again, since the bound is for an
  // otherwise idle transmitter.
  task automatic expiry_sweep(input string label);
    logic [7:0]  first;
    int unsigned sent;
    int unsigned expiry;
    int unsigned injected;
    int unsigned nak_delay;
    int unsigned capture;
    int unsigned latency;
    int unsigned worst;
    int          from_expiry;

    send_unacked(first, sent);
    `WAIT_UNTIL(ev_replay_timeout, cfg_replay_timeout + 100, {label, ": replay timer did not expire"})
    expiry = now - sent;
    step(20);
    injected = now;
    nak_oldest(label, first, capture, latency);
    nak_delay = capture - injected;
    worst = 0;

    for (int offset = -10; offset <= 3; offset++) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        send_unacked(first, sent);
        while (int'(now + nak_delay) < int'(sent + expiry) + offset) begin
          step(1);
        end
        nak_oldest(label, first, capture, latency);
        if (mon_plain_lcf_edge < capture || mon_plain_lcf_edge >= mon_data_edge[first]) begin
          break;
        end
      end
      from_expiry = int'(capture) - int'(sent + expiry);
      $display("NAK near the replay timeout %s: captured %0d clocks from the expiry, replay after %0d clocks",
               label, from_expiry, latency);
      check(latency <= 8, $sformatf("%s: NAK captured %0d clocks from the replay timeout, replay after %0d clocks",
                                    label, from_expiry, latency));
      worst = latency > worst ? latency : worst;
    end
    $display("NAK near the replay timeout %s: at most %0d clocks", label, worst);
  endtask

  // NAKs aimed at each clock around the issue of an LCF at the current width, with both ends
  // sending. A NAK drops the data flits in flight, but an LCF in the select's pipeline keeps
  // its slot, so the replay is issued only when the converter can start it and carries the
  // ack of its own time: meanwhile every flit must carry the ack that the receiver held
  // ACK_DELAY edges before its first beat. Each round measures the LCF interval first.
  task automatic lcf_nak_sweep(input string label);
    int unsigned naks;
    int unsigned injected;
    int unsigned nak_delay;
    int unsigned capture;
    int unsigned lcf_edge;
    int unsigned period;
    int unsigned aim;
    logic [7:0]  nak_seq;

    set_traffic(15, 100, 3'b111, 3'b111);
    step(300);
    mon_ack_exact = 1;
    naks = ref_nak_count;
    injected = now;
    far_nak_now = 1;
    `WAIT_UNTIL(ref_nak_count != naks, 300, {label, ": no NAK reached the DUT"})
    nak_delay = ref_nak_edge - injected;
    step(100);
    for (int round = 0; round < 4; round++) begin
      for (int offset = -8; offset <= 0; offset++) begin
        lcf_edge = mon_plain_lcf_edge;
        `WAIT_UNTIL(mon_plain_lcf_edge != lcf_edge, 2000, {label, ": no LCF"})
        lcf_edge = mon_plain_lcf_edge;
        `WAIT_UNTIL(mon_plain_lcf_edge != lcf_edge, 2000, {label, ": no second LCF"})
        period = mon_plain_lcf_edge - lcf_edge;
        aim = mon_plain_lcf_edge + period;
        while (int'(now + nak_delay) < int'(aim) + offset) begin
          step(1);
        end
        naks = ref_nak_count;
        far_nak_now = 1;
        `WAIT_UNTIL(ref_nak_count != naks, 300, {label, ": no NAK reached the DUT"})
        capture = ref_nak_edge;
        nak_seq = ref_nak_seq;
        // a NAK for a flit not yet sent replays nothing
        for (int unsigned wait_edge = 0; wait_edge < 100 && mon_data_edge[nak_seq] <= capture; wait_edge++) begin
          step(1);
        end
        $display("NAK near an LCF %s: captured %0d clocks from the LCF's first beat (interval %0d), %s",
                 label, int'(capture) - int'(aim), period,
                 mon_data_edge[nak_seq] > capture ? $sformatf("replay after %0d clocks", mon_data_edge[nak_seq] - capture)
                                                  : "nothing to replay");
        step(50);
      end
    end
    mon_ack_exact = 0;
    stop_traffic();
    wait_quiet(64, 8000);
  endtask

  // A flit offered at the last edge at which fab_tx_ready still shows after the controller has
  // left RUN: at a far-end reset it is counted in ev_dropped, and a grant's or a responder's
  // width message waits for its ack. Each case offers the flit at one edge only, one edge
  // later in each round, until an offer is no longer taken.

  localparam logic [1:0] EDGE_WIDTHS [2] = '{WIDTH_STANDBY, WIDTH_QUARTER};

  bit          edge_watch;
  logic [15:0] edge_lanes;

  // no switch of the DUT's lanes with a taken flit unacknowledged
  always @(posedge clk) begin
    if (edge_watch && phy_tx_lane_en != edge_lanes && take_next_seq != dut_oldest) begin
      fail($sformatf("DUT switched its lanes to %h with %0d flits unacknowledged", phy_tx_lane_en,
                     8'(take_next_seq - dut_oldest)));
    end
    edge_lanes = phy_tx_lane_en;
  end

  // one flit at the edge offset clocks after the next edge, withdrawn if not taken there
  task automatic offer_once(input int unsigned offset, output bit taken);
    int unsigned takes;
    takes = fab_takes;
    step(offset - 1);
    present_flits(1, 3'b111);
    step(1);
    stop_traffic();
    step(1);
    taken = fab_takes != takes;
  endtask

  function automatic bit rx_lcf_shows(input logic [1:0] init, input logic [2:0] message);
    return phy_rx_valid && phy_rx_lane_en == 16'hFFFF && is_lcf(phy_rx_data)
           && lcf_init(phy_rx_data) == init && lcf_width_message(phy_rx_data) == message;
  endfunction

  task automatic wake_full(input string label);
    if (mon_width == WIDTH_STANDBY) begin
      far_request(WIDTH_FULL);
      wait_far_idle(3 * cfg_width_repeat + 1000);
    end
    else if (mon_width != WIDTH_FULL) begin
      grant(WIDTH_FULL, WIDTH_FULL);
      wait_done(4000);
    end
    expect_width(WIDTH_FULL, label);
  endtask

  // offset counts from the edge at which the DUT captures the far end's init request
  task automatic far_reset_take(input int unsigned offset, output bit taken);
    int unsigned inits;
    int unsigned dropped;
    string       label;
    label = $sformatf("far end reset, flit offered %0d clocks after the init request", offset);
    wait_quiet(64, 4000);
    inits = ev_counts[8];
    dropped = ev_dropped_sum;
    reset_far(4);
    `WAIT_UNTIL(rx_lcf_shows(INIT_REQUEST, WIDTH_NONE), 2000, {label, ": no init request"})
    offer_once(offset, taken);
    `WAIT_UNTIL(ev_counts[8] != inits && far_running, 4000, {label, ": reset not taken"})
    $display("%s: taken %0d, ev_dropped %0d", label, taken, ev_dropped_sum - dropped);
    check(ev_dropped_sum - dropped == 32'(taken),
          $sformatf("%s: taken %0d, ev_dropped %0d", label, taken, ev_dropped_sum - dropped));
    step(200);
  endtask

  // offset counts from the edge at which the grant's toggle reaches the DUT's input register
  task automatic grant_take(input logic [1:0] code, input int unsigned offset, output bit taken);
    int unsigned requests;
    string       label;
    label = $sformatf("grant of width %0d, flit offered %0d clocks after the grant", code, offset);
    wait_quiet(64, 4000);
    requests = mon_width_requests;
    edge_watch = 1;
    grant(code, code);
    offer_once(offset, taken);
    `WAIT_UNTIL(mon_width_requests != requests, 2000, {label, ": no width request"})
    $display("%s: taken %0d, request with %0d flits unacknowledged", label, taken,
             8'(take_next_seq - dut_oldest));
    check(take_next_seq == dut_oldest,
          $sformatf("%s: request sent with %0d flits unacknowledged", label, 8'(take_next_seq - dut_oldest)));
    wait_done(4000);
    expect_width(code, label);
    edge_watch = 0;
    wake_full({label, ", back to full"});
  endtask

  // offset counts from the edge at which the DUT captures the far end's request
  task automatic respond_take(input logic [1:0] code, input int unsigned offset, output bit taken);
    int unsigned acks;
    string       label;
    label = $sformatf("far-end request for width %0d, flit offered %0d clocks after it", code, offset);
    wait_quiet(64, 4000);
    acks = mon_width_acks;
    edge_watch = 1;
    far_request(code);
    `WAIT_UNTIL(rx_lcf_shows(INIT_NONE, WIDTH_REQUEST), 2000, {label, ": no width request"})
    offer_once(offset, taken);
    `WAIT_UNTIL(mon_width_acks != acks, 4000, {label, ": no acknowledge"})
    $display("%s: taken %0d, acknowledge with %0d flits unacknowledged", label, taken,
             8'(take_next_seq - dut_oldest));
    check(take_next_seq == dut_oldest,
          $sformatf("%s: acknowledge sent with %0d flits unacknowledged", label, 8'(take_next_seq - dut_oldest)));
    wait_far_idle(4000);
    expect_width(code, label);
    edge_watch = 0;
    wake_full({label, ", back to full"});
  endtask

  // one round a later edge, until the flit is no longer taken
  task automatic far_reset_edges();
    bit taken;
    stop_traffic();
    taken = 1;
    for (int unsigned offset = 1; taken && offset <= 8; offset++) begin
      far_reset_take(offset, taken);
    end
  endtask

  task automatic drain_edges();
    bit taken;
    stop_traffic();
    foreach (EDGE_WIDTHS[i]) begin
      taken = 1;
      for (int unsigned offset = 1; taken && offset <= 8; offset++) begin
        grant_take(EDGE_WIDTHS[i], offset, taken);
      end
      taken = 1;
      for (int unsigned offset = 1; taken && offset <= 8; offset++) begin
        respond_take(EDGE_WIDTHS[i], offset, taken);
      end
    end
  endtask

endmodule
