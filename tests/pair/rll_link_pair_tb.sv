// Two partitions back to back: directed width cases, then random grants at both ends

`timescale 1ns / 1ps

module rll_link_pair_tb;

  import rll_pkg::*;

  localparam int ENDS = 2;
  localparam int LEADER = 0;
  localparam int FOLLOWER = 1;
  localparam int CHANNEL_CLOCKS = 8;
  localparam int RESET_CLOCKS = 10;
  localparam int GRANT_LIMIT = 20000;
  localparam int QUIET_LIMIT = 5000;
  localparam int QUIET_CLOCKS = 20;
  localparam int GRANTS_PER_ROUND = 4;
  localparam int GRANT_GAP_LIMIT = 300;
  localparam int SETTLE_CLOCKS = 3000;
  localparam int LOSS_PERCENT = 2;
  localparam int DIRECTED_CLOCK_LIMIT = 200000;
  localparam int ROUND_CLOCK_LIMIT = 40000;
  localparam int REPORT_LIMIT = 20;

  // A lost request loses its first four copies, fewer than the random phase's retries, so
  // that only a crossing request ends it unanswered. In the random phase every third round,
  // the second included, loses half of the requests of each end.
  localparam int LOST_COPIES = 4;
  localparam int REQUEST_LOSS_PERCENT = 50;

  // the follower's wake after lost requests: its first copy and one repeat
  localparam int WAKE_LIMIT = 2 * 128;

  // The follower's grant follows the leader's by this many clocks, so that the
  // leader's request arrives after the follower's drain and before the
  // follower's first copy is taken (16 and 17 do so, from half and full width).
  localparam int DROP_OFFSET = 16;

  logic link_clk;
  int   clock_count;
  logic rst_n;

  logic [ENDS-1:0]                   phy_tx_valid;
  logic [ENDS-1:0][FLIT_BITS-1:0]    phy_tx_data;
  logic [ENDS-1:0][LANES-1:0]        phy_tx_lane_en;
  logic [ENDS-1:0]                   phy_rx_valid;
  logic [ENDS-1:0][FLIT_BITS-1:0]    phy_rx_data;
  logic [ENDS-1:0][LANES-1:0]        phy_rx_lane_en;
  logic [ENDS-1:0][CLASSES-1:0]      fab_tx_ready;
  logic [ENDS-1:0]                   fab_rx_valid;
  logic [ENDS-1:0][PAYLOAD_BITS-1:0] fab_rx_payload;
  logic [ENDS-1:0]                   pm_grant_tgl;
  logic [ENDS-1:0][1:0]              pm_grant_width;
  logic [ENDS-1:0][1:0]              pm_min_width;
  logic [ENDS-1:0]                   pm_done_tgl;
  logic [ENDS-1:0][1:0]              pm_width;
  logic [ENDS-1:0]                   pm_busy;
  logic [ENDS-1:0]                   pm_wake_req;
  logic [ENDS-1:0][1:0]              pm_min_ack;
  logic [ENDS-1:0]                   ev_link_init;
  logic [ENDS-1:0]                   ev_width_fail;
  logic [ENDS-1:0][7:0]              scan_out;
  logic [3:0]                        width_retries;

  // channel
  logic [CHANNEL_CLOCKS-1:0][ENDS-1:0]                channel_valid;
  logic [CHANNEL_CLOCKS-1:0][ENDS-1:0][FLIT_BITS-1:0] channel_data;
  logic [CHANNEL_CLOCKS-1:0][ENDS-1:0][LANES-1:0]     channel_lane_en;
  logic channel_cut;
  int   loss_percent;

  // width requests entering the channel, each end's own
  int   request_loss_percent;
  logic [ENDS-1:0] lose_requests;
  logic [ENDS-1:0] request_seen;
  logic [ENDS-1:0][1:0] request_tag;
  int   copies_to_lose [ENDS];
  int   copies_lost [ENDS];
  int   requests_lost [ENDS];
  int   beats_held [ENDS];
  logic [ENDS-1:0][LANES-1:0] first_lane_en;
  logic [ENDS-1:0][FLIT_BITS-1:0] assembly;
  logic report_leader;

  int unsigned seed;
  int rounds;
  logic random_phase;
  int error_count;
  int give_ups [ENDS];
  int link_inits [ENDS];
  int random_give_ups [ENDS];
  int failed_rounds;
  int round_number;
  int round_widths [4];
  int follower_request_waits;
  int follower_requests_sent;

  initial begin
    link_clk = 1'b0;
    forever begin
      #0.5 link_clk = ~link_clk;
    end
  end

  always @(posedge link_clk) begin
    clock_count <= clock_count + 1;
  end

  for (genvar side = 0; side < ENDS; side++) begin : g_end
    rll_link dut (
      .link_clk           (link_clk),
      .rst_n              (rst_n),
      .fab_tx_valid       (1'b0),
      .fab_tx_payload     ('0),
      .fab_tx_ready       (fab_tx_ready[side]),
      .fab_rx_valid       (fab_rx_valid[side]),
      .fab_rx_payload     (fab_rx_payload[side]),
      .fab_rx_ready       (3'b111),
      .phy_tx_valid       (phy_tx_valid[side]),
      .phy_tx_data        (phy_tx_data[side]),
      .phy_tx_lane_en     (phy_tx_lane_en[side]),
      .phy_rx_valid       (phy_rx_valid[side]),
      .phy_rx_data        (phy_rx_data[side]),
      .phy_rx_lane_en     (phy_rx_lane_en[side]),
      .pm_grant_tgl       (pm_grant_tgl[side]),
      .pm_grant_width     (pm_grant_width[side]),
      .pm_min_width       (pm_min_width[side]),
      .pm_done_tgl        (pm_done_tgl[side]),
      .pm_width           (pm_width[side]),
      .pm_busy            (pm_busy[side]),
      .pm_wake_req        (pm_wake_req[side]),
      .pm_min_ack         (pm_min_ack[side]),
      .cfg_replay_timeout (12'd1024),
      .cfg_nak_repeat     (12'd256),
      .cfg_drain_timeout  (12'd2048),
      .cfg_width_repeat   (12'd128),
      .cfg_width_retries  (width_retries),
      .cfg_width_leader   (side == LEADER),
      .ev_tx_data         (),
      .ev_tx_replay       (),
      .ev_tx_lcf          (),
      .ev_rx_data         (),
      .ev_rx_crc_error    (),
      .ev_nak_sent        (),
      .ev_replay_timeout  (),
      .ev_width_change    (),
      .ev_link_init       (ev_link_init[side]),
      .ev_dropped         (),
      .ev_width_fail      (ev_width_fail[side]),
      .scan_en            (1'b0),
      .test_mode          (1'b0),
      .scan_in            (8'h00),
      .scan_out           (scan_out[side])
    );
  end

  function automatic int beats_of(logic [LANES-1:0] lane_en);
    case (lane_en)
      16'hFFFF: return 1;
      16'h00FF: return 2;
      16'h000F: return 4;
      default: return 0;
    endcase
  endfunction

  // Follows the flits of one end into the channel. At the last beat of a width request that
  // is to be lost it gives the beat's top bit, the CRC's highest, to be flipped, so that the
  // far end drops the flit for its CRC. A new tag marks a new request.
  function automatic int lost_bit(int side);
    int beats;
    if (beats_held[side] > 0 && (!phy_tx_valid[side] || phy_tx_lane_en[side] != first_lane_en[side])) begin
      beats_held[side] = 0;
    end
    beats = beats_of(phy_tx_lane_en[side]);
    if (!phy_tx_valid[side] || beats == 0) begin
      return -1;
    end
    if (beats_held[side] == 0) begin
      first_lane_en[side] = phy_tx_lane_en[side];
    end
    assembly[side][FLIT_BITS / beats * beats_held[side] +: 64] = phy_tx_data[side][63:0];
    if (beats < 4) begin
      assembly[side][FLIT_BITS / beats * beats_held[side] + 64 +: 64] = phy_tx_data[side][127:64];
    end
    if (beats == 1) begin
      assembly[side][255:128] = phy_tx_data[side][255:128];
    end
    beats_held[side]++;
    if (beats_held[side] < beats) begin
      return -1;
    end
    beats_held[side] = 0;
    if (assembly[side][CLASS_LSB +: 2] != CLASS_LCF || assembly[side][LCF_INIT_LSB +: 2] != INIT_NONE
        || assembly[side][LCF_WIDTH_MSG_LSB +: 3] != WIDTH_MSG_REQUEST) begin
      return -1;
    end
    if (!request_seen[side] || assembly[side][LCF_WIDTH_TAG_LSB +: 2] != request_tag[side]) begin
      request_seen[side] = 1'b1;
      request_tag[side] = assembly[side][LCF_WIDTH_TAG_LSB +: 2];
      copies_to_lose[side] = 0;
      if (lose_requests[side] || (request_loss_percent > 0 && $urandom_range(99) < request_loss_percent)) begin
        copies_to_lose[side] = LOST_COPIES;
        requests_lost[side]++;
      end
    end
    if (copies_to_lose[side] == 0) begin
      return -1;
    end
    copies_to_lose[side]--;
    copies_lost[side]++;
    return FLIT_BITS / beats - 1;
  endfunction

  // A cut or a lost beat clears the valid bit at the channel's input. The lane
  // enables always pass, so that a cut end still sees the far end's width.
  always @(posedge link_clk) begin
    logic [ENDS-1:0] passed;
    logic [ENDS-1:0][FLIT_BITS-1:0] entering;
    int flipped;
    entering = phy_tx_data;
    for (int side = 0; side < ENDS; side++) begin
      passed[side] = phy_tx_valid[side] && !channel_cut && ($urandom_range(99) >= loss_percent);
      flipped = lost_bit(side);
      if (flipped >= 0) begin
        entering[side][flipped] = !entering[side][flipped];
      end
    end
    channel_valid <= {channel_valid[CHANNEL_CLOCKS-2:0], passed};
    channel_data <= {channel_data[CHANNEL_CLOCKS-2:0], entering};
    channel_lane_en <= {channel_lane_en[CHANNEL_CLOCKS-2:0], phy_tx_lane_en};
  end

  // the tag that the leader held as each follower request came in
  always @(posedge link_clk) begin
    if (report_leader && g_end[LEADER].dut.u_psc.width_valid
        && g_end[LEADER].dut.u_psc.width_message == WIDTH_MSG_REQUEST) begin
      $display("clock %0d: the leader takes a width request with tag %0d in state %0s, far_known %0d, far_tag %0d",
               clock_count, g_end[LEADER].dut.u_psc.width_tag, g_end[LEADER].dut.u_psc.state.name(),
               g_end[LEADER].dut.u_psc.far_known, g_end[LEADER].dut.u_psc.far_tag);
    end
  end

  for (genvar side = 0; side < ENDS; side++) begin : g_rx
    assign phy_rx_valid[side] = channel_valid[CHANNEL_CLOCKS-1][ENDS-1-side];
    assign phy_rx_data[side] = channel_data[CHANNEL_CLOCKS-1][ENDS-1-side];
    assign phy_rx_lane_en[side] = channel_lane_en[CHANNEL_CLOCKS-1][ENDS-1-side];
  end

  function automatic logic [LANES-1:0] lanes_of(logic [1:0] width);
    case (width)
      WIDTH_FULL: return 16'hFFFF;
      WIDTH_HALF: return 16'h00FF;
      WIDTH_QUARTER: return 16'h000F;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= REPORT_LIMIT) begin
      $display("ERROR: clock %0d: %0s", clock_count, message);
    end
  endfunction

  // events
  always @(posedge link_clk) begin
    for (int side = 0; side < ENDS; side++) begin
      if (ev_width_fail[side]) begin
        give_ups[side]++;
        $display("clock %0d: end %0d gave up a width request", clock_count, side);
        if (random_phase) begin
          random_give_ups[side]++;
          report_error($sformatf("round %0d: end %0d gave up a width request", round_number, side));
        end
      end
      if (ev_link_init[side]) begin
        link_inits[side]++;
      end
    end
  end

  // the follower's own width requests: clocks queued, and copies taken
  always @(posedge link_clk) begin
    if (g_end[FOLLOWER].dut.u_psc.width_out_message == WIDTH_MSG_REQUEST) begin
      if (g_end[FOLLOWER].dut.u_psc.width_taken) begin
        follower_requests_sent <= follower_requests_sent + 1;
      end
      else if (g_end[FOLLOWER].dut.u_psc.width_pending) begin
        follower_request_waits <= follower_request_waits + 1;
      end
    end
  end

  // watchdog
  always @(posedge link_clk) begin
    if (clock_count > DIRECTED_CLOCK_LIMIT + rounds * ROUND_CLOCK_LIMIT) begin
      $display("ERROR: clock %0d: the run did not end", clock_count);
      $display("PAIR FAIL watchdog");
      $finish;
    end
  end

  function automatic logic running(int side);
    return !pm_busy[side] && (pm_width[side] == WIDTH_STANDBY || fab_tx_ready[side] == 3'b111);
  endfunction

  task automatic grant(int side, logic [1:0] width);
    logic done_before;
    int waited;
    @(negedge link_clk);
    done_before = pm_done_tgl[side];
    pm_grant_width[side] = width;
    pm_grant_tgl[side] = ~pm_grant_tgl[side];
    waited = 0;
    while (pm_done_tgl[side] == done_before && waited < GRANT_LIMIT) begin
      @(negedge link_clk);
      waited++;
    end
    if (pm_done_tgl[side] == done_before) begin
      report_error($sformatf("end %0d: the grant of width %0d was not done", side, width));
    end
  endtask

  task automatic wait_quiet(string step);
    int waited;
    waited = 0;
    while (!(running(LEADER) && running(FOLLOWER)) && waited < QUIET_LIMIT) begin
      @(negedge link_clk);
      waited++;
    end
    repeat (QUIET_CLOCKS) @(negedge link_clk);
    if (pm_busy != '0) begin
      report_error($sformatf("%0s: still busy (%b)", step, pm_busy));
    end
  endtask

  task automatic expect_width(string step, logic [1:0] width);
    for (int side = 0; side < ENDS; side++) begin
      if (pm_width[side] != width || phy_tx_lane_en[side] != lanes_of(width)) begin
        report_error($sformatf("%0s: end %0d runs at width %0d with lanes %h, expected width %0d",
                               step, side, pm_width[side], phy_tx_lane_en[side], width));
      end
    end
    $display("clock %0d: %0s: both ends at width %0d", clock_count, step, pm_width[LEADER]);
  endtask

  task automatic expect_give_ups(string step, int leader_count);
    if (give_ups[LEADER] != leader_count || give_ups[FOLLOWER] != 0) begin
      report_error($sformatf("%0s: %0d and %0d give-ups, expected %0d and 0",
                             step, give_ups[LEADER], give_ups[FOLLOWER], leader_count));
    end
  endtask

  // The leader's request for width ends the follower's request for quarter
  // width before any copy of it is sent.
  task automatic dropped_request(string step, logic [1:0] width);
    int waits_before;
    int sent_before;
    waits_before = follower_request_waits;
    sent_before = follower_requests_sent;
    fork
      grant(LEADER, width);
      begin
        repeat (DROP_OFFSET) @(negedge link_clk);
        grant(FOLLOWER, WIDTH_QUARTER);
      end
    join
    wait_quiet(step);
    expect_width(step, width);
    if (follower_request_waits == waits_before || follower_requests_sent != sent_before) begin
      report_error($sformatf("%0s: the follower's request was not dropped before its first copy (%0d clocks queued, %0d copies)",
                             step, follower_request_waits - waits_before, follower_requests_sent - sent_before));
    end
  endtask

  // The follower's request loses every copy, and the leader's request, granted once the
  // first copy is out, ends it. The follower's tag moves on unseen by the leader.
  task automatic lost_request(string step, logic [1:0] follower_width, logic [1:0] leader_width);
    int sent_before;
    int lost_before;
    sent_before = follower_requests_sent;
    lost_before = copies_lost[FOLLOWER];
    lose_requests[FOLLOWER] = 1'b1;
    fork
      grant(FOLLOWER, follower_width);
      begin
        int waited;
        waited = 0;
        while (follower_requests_sent == sent_before && waited < QUIET_LIMIT) begin
          @(negedge link_clk);
          waited++;
        end
        grant(LEADER, leader_width);
      end
    join
    lose_requests[FOLLOWER] = 1'b0;
    wait_quiet(step);
    expect_width(step, leader_width);
    if (follower_requests_sent == sent_before || copies_lost[FOLLOWER] - lost_before != follower_requests_sent - sent_before) begin
      report_error($sformatf("%0s: %0d of the follower's %0d copies lost", step, copies_lost[FOLLOWER] - lost_before,
                             follower_requests_sent - sent_before));
    end
  endtask

  task automatic random_grants(int side);
    for (int grant_number = 0; grant_number < GRANTS_PER_ROUND; grant_number++) begin
      repeat ($urandom_range(GRANT_GAP_LIMIT)) @(negedge link_clk);
      grant(side, 2'($urandom_range(3)));
    end
  endtask

  initial begin
    clock_count = 0;
    rst_n = 1'b0;
    channel_valid = '0;
    channel_data = '0;
    channel_lane_en = '1;
    channel_cut = 1'b0;
    loss_percent = 0;
    request_loss_percent = 0;
    lose_requests = '0;
    request_seen = '0;
    request_tag = '0;
    first_lane_en = '0;
    assembly = '0;
    report_leader = 1'b0;
    random_phase = 1'b0;
    error_count = 0;
    failed_rounds = 0;
    round_number = 0;
    follower_request_waits = 0;
    follower_requests_sent = 0;
    pm_grant_tgl = '0;
    pm_grant_width = {WIDTH_FULL, WIDTH_FULL};
    pm_min_width = {WIDTH_STANDBY, WIDTH_STANDBY};
    width_retries = 4'd2;
    foreach (give_ups[side]) begin
      give_ups[side] = 0;
      link_inits[side] = 0;
      random_give_ups[side] = 0;
      copies_to_lose[side] = 0;
      copies_lost[side] = 0;
      requests_lost[side] = 0;
      beats_held[side] = 0;
    end
    foreach (round_widths[width]) begin
      round_widths[width] = 0;
    end
    seed = 1;
    rounds = 200;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));

    // initialisation
    repeat (RESET_CLOCKS) @(negedge link_clk);
    rst_n = 1'b1;
    wait_quiet("initialisation");
    expect_width("initialisation", WIDTH_FULL);

    // width change
    grant(LEADER, WIDTH_HALF);
    wait_quiet("half width");
    expect_width("half width", WIDTH_HALF);

    // silent far end at full width
    channel_cut = 1'b1;
    grant(LEADER, WIDTH_FULL);
    repeat (3) @(negedge link_clk);
    expect_give_ups("silent far end", 1);
    repeat (200) @(negedge link_clk);
    if (!pm_busy[LEADER]) begin
      report_error("silent far end: the leader is not busy after its give-up");
    end
    channel_cut = 1'b0;
    wait_quiet("after the give-up");
    expect_width("after the give-up", WIDTH_FULL);
    if (link_inits[FOLLOWER] != 1) begin
      report_error($sformatf("after the give-up: the follower took %0d far-end initialisations, expected 1",
                             link_inits[FOLLOWER]));
    end

    // far minimum
    pm_min_width[FOLLOWER] = WIDTH_HALF;
    grant(LEADER, WIDTH_QUARTER);
    wait_quiet("far minimum");
    expect_width("far minimum", WIDTH_HALF);
    if (pm_min_ack[FOLLOWER] != WIDTH_HALF) begin
      report_error($sformatf("far minimum: the follower shows pm_min_ack %0d", pm_min_ack[FOLLOWER]));
    end
    pm_min_width[FOLLOWER] = WIDTH_STANDBY;
    grant(LEADER, WIDTH_STANDBY);
    wait_quiet("standby");
    expect_width("standby", WIDTH_STANDBY);

    // silent far end in standby
    channel_cut = 1'b1;
    grant(LEADER, WIDTH_FULL);
    repeat (3) @(negedge link_clk);
    expect_give_ups("silent far end in standby", 2);
    repeat (100) @(negedge link_clk);
    channel_cut = 1'b0;
    wait_quiet("after the standby give-up");
    expect_width("after the standby give-up", WIDTH_FULL);

    // crossed wake
    grant(LEADER, WIDTH_STANDBY);
    wait_quiet("standby again");
    expect_width("standby again", WIDTH_STANDBY);
    fork
      grant(LEADER, WIDTH_FULL);
      grant(FOLLOWER, WIDTH_HALF);
    join
    wait_quiet("crossed wake");
    expect_width("crossed wake", WIDTH_FULL);

    // crossed requests
    fork
      grant(LEADER, WIDTH_QUARTER);
      grant(FOLLOWER, WIDTH_HALF);
    join
    wait_quiet("crossed requests");
    expect_width("crossed requests", WIDTH_QUARTER);

    // The follower's minimum moves to half just after it takes the leader's
    // request for standby, which must still be decided with standby.
    grant(LEADER, WIDTH_FULL);
    wait_quiet("full width");
    expect_width("full width", WIDTH_FULL);
    fork
      grant(LEADER, WIDTH_STANDBY);
      begin
        int waited;
        waited = 0;
        while (!pm_busy[FOLLOWER] && waited < QUIET_LIMIT) begin
          @(negedge link_clk);
          waited++;
        end
        if (!pm_busy[FOLLOWER]) begin
          report_error("minimum moved: the follower never took the request");
        end
        pm_min_width[FOLLOWER] = WIDTH_HALF;
        while (pm_busy[FOLLOWER]) begin
          if (pm_min_ack[FOLLOWER] != WIDTH_STANDBY) begin
            report_error($sformatf("minimum moved: the follower shows pm_min_ack %0d while busy",
                                   pm_min_ack[FOLLOWER]));
          end
          @(negedge link_clk);
        end
      end
    join
    wait_quiet("minimum moved");
    expect_width("minimum moved", WIDTH_STANDBY);
    pm_min_width[FOLLOWER] = WIDTH_STANDBY;
    grant(LEADER, WIDTH_FULL);
    wait_quiet("full width after the minimum moved");
    expect_width("full width after the minimum moved", WIDTH_FULL);

    // The leader keeps the tag of the follower's request, the follower then
    // loses three requests to the leader's before sending them, and its next
    // request goes to the leader in standby. A dropped tag that is not given
    // back makes that request carry the kept tag, and the leader ignores it.
    grant(FOLLOWER, WIDTH_HALF);
    wait_quiet("follower's request");
    expect_width("follower's request", WIDTH_HALF);
    dropped_request("first dropped request", WIDTH_FULL);
    dropped_request("second dropped request", WIDTH_HALF);
    dropped_request("third dropped request", WIDTH_STANDBY);
    grant(FOLLOWER, WIDTH_FULL);
    wait_quiet("follower's wake after dropped requests");
    expect_width("follower's wake after dropped requests", WIDTH_FULL);

    // The leader answers the follower's request and keeps its tag. The follower's next
    // three requests lose every copy to the channel and are ended by the leader's, the
    // last taking the link to standby, so the follower's wake carries the kept tag.
    begin
      logic [1:0] kept_tag;
      int wake_start;
      int sent_before;
      grant(FOLLOWER, WIDTH_HALF);
      wait_quiet("follower's request before the lost ones");
      expect_width("follower's request before the lost ones", WIDTH_HALF);
      kept_tag = g_end[LEADER].dut.u_psc.far_tag;
      lost_request("first lost request", WIDTH_FULL, WIDTH_QUARTER);
      lost_request("second lost request", WIDTH_HALF, WIDTH_FULL);
      lost_request("third lost request", WIDTH_QUARTER, WIDTH_STANDBY);
      report_leader = 1'b1;
      wake_start = clock_count;
      sent_before = follower_requests_sent;
      fork
        grant(FOLLOWER, WIDTH_FULL);
        begin
          while (follower_requests_sent == sent_before && clock_count < wake_start + QUIET_LIMIT) begin
            @(negedge link_clk);
          end
          if (g_end[FOLLOWER].dut.u_psc.request_tag != kept_tag) begin
            report_error($sformatf("wake after lost requests: the follower wakes with tag %0d, the leader kept %0d",
                                   g_end[FOLLOWER].dut.u_psc.request_tag, kept_tag));
          end
        end
      join
      report_leader = 1'b0;
      $display("clock %0d: wake after lost requests done %0d clocks after the grant", clock_count,
               clock_count - wake_start);
      if (clock_count - wake_start > WAKE_LIMIT) begin
        report_error($sformatf("wake after lost requests: done %0d clocks after the grant, more than %0d",
                               clock_count - wake_start, WAKE_LIMIT));
      end
      wait_quiet("follower's wake after lost requests");
      expect_width("follower's wake after lost requests", WIDTH_FULL);
    end
    expect_give_ups("directed cases", 2);
    $display("clock %0d: directed cases done with %0d errors", clock_count, error_count);

    // random grants, with loss in every third round
    void'($urandom(seed));
    width_retries = 4'd8;
    random_phase = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      int round_errors;
      round_number = round;
      round_errors = error_count;
      loss_percent = (round % 3 == 0) ? LOSS_PERCENT : 0;
      request_loss_percent = (round % 3 == 1) ? REQUEST_LOSS_PERCENT : 0;
      for (int side = 0; side < ENDS; side++) begin
        pm_min_width[side] = ($urandom_range(3) == 0) ? WIDTH_HALF : WIDTH_STANDBY;
      end
      fork
        random_grants(LEADER);
        random_grants(FOLLOWER);
      join
      loss_percent = 0;
      request_loss_percent = 0;
      repeat (SETTLE_CLOCKS) @(negedge link_clk);

      if (pm_busy != '0 || pm_width[LEADER] != pm_width[FOLLOWER]
          || phy_tx_lane_en[LEADER] != lanes_of(pm_width[LEADER])
          || phy_tx_lane_en[FOLLOWER] != lanes_of(pm_width[FOLLOWER])) begin
        report_error($sformatf("round %0d: widths %0d and %0d, lanes %h and %h, busy %b",
                               round, pm_width[LEADER], pm_width[FOLLOWER],
                               phy_tx_lane_en[LEADER], phy_tx_lane_en[FOLLOWER], pm_busy));
      end
      if (error_count != round_errors) begin
        failed_rounds++;
      end
      round_widths[pm_width[LEADER]]++;
    end

    // report
    $display("seed %0d, %0d rounds: %0d failed, ended at standby %0d, quarter %0d, half %0d, full %0d",
             seed, rounds, failed_rounds, round_widths[0], round_widths[1], round_widths[2], round_widths[3]);
    $display("give-ups under random grants: leader %0d, follower %0d",
             random_give_ups[LEADER], random_give_ups[FOLLOWER]);
    $display("requests lost: leader %0d (%0d copies), follower %0d (%0d copies)", requests_lost[LEADER],
             copies_lost[LEADER], requests_lost[FOLLOWER], copies_lost[FOLLOWER]);
    if (error_count == 0) begin
      $display("PAIR PASS");
    end
    else begin
      $display("PAIR FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
