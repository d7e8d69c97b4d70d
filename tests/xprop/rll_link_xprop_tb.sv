// Four-state run of two partitions back to back: no control output may be unknown after reset

`timescale 1ns / 1ps

module rll_link_xprop_tb;

  import rll_pkg::*;

  localparam int ENDS = 2;
  localparam int CHANNEL_CLOCKS = 8;
  localparam int RESET_CLOCKS = 16;
  localparam int TRAFFIC_START = RESET_CLOCKS + 300;
  localparam int TRAFFIC_END = TRAFFIC_START + 200;
  localparam int NARROW_GRANT = TRAFFIC_START + 100;
  localparam int FULL_GRANT = TRAFFIC_END + 100;
  localparam int RUN_CLOCKS = FULL_GRANT + 300;
  localparam int REPORT_LIMIT = 20;

  logic link_clk;
  int   clock_count;
  logic rst_n;
  logic checking;

  logic [ENDS-1:0]                   fab_tx_valid;
  logic [ENDS-1:0][PAYLOAD_BITS-1:0] fab_tx_payload;
  logic [ENDS-1:0][CLASSES-1:0]      fab_tx_ready;
  logic [ENDS-1:0]                   fab_rx_valid;
  logic [ENDS-1:0][PAYLOAD_BITS-1:0] fab_rx_payload;
  logic [ENDS-1:0]                   phy_tx_valid;
  logic [ENDS-1:0][FLIT_BITS-1:0]    phy_tx_data;
  logic [ENDS-1:0][LANES-1:0]        phy_tx_lane_en;
  logic [ENDS-1:0]                   phy_rx_valid;
  logic [ENDS-1:0][FLIT_BITS-1:0]    phy_rx_data;
  logic [ENDS-1:0][LANES-1:0]        phy_rx_lane_en;
  logic [ENDS-1:0]                   pm_grant_tgl;
  logic [ENDS-1:0][1:0]              pm_grant_width;
  logic [ENDS-1:0]                   pm_done_tgl;
  logic [ENDS-1:0][1:0]              pm_width;
  logic [ENDS-1:0]                   pm_busy;
  logic [ENDS-1:0]                   pm_wake_req;
  logic [ENDS-1:0][1:0]              pm_min_ack;
  logic [ENDS-1:0]                   ev_tx_data;
  logic [ENDS-1:0]                   ev_tx_replay;
  logic [ENDS-1:0]                   ev_tx_lcf;
  logic [ENDS-1:0]                   ev_rx_data;
  logic [ENDS-1:0]                   ev_rx_crc_error;
  logic [ENDS-1:0]                   ev_nak_sent;
  logic [ENDS-1:0]                   ev_replay_timeout;
  logic [ENDS-1:0]                   ev_width_change;
  logic [ENDS-1:0]                   ev_link_init;
  logic [ENDS-1:0][6:0]              ev_dropped;
  logic [ENDS-1:0]                   ev_width_fail;
  logic [ENDS-1:0][7:0]              scan_out;

  // channel
  logic [CHANNEL_CLOCKS-1:0][ENDS-1:0]                 channel_valid;
  logic [CHANNEL_CLOCKS-1:0][ENDS-1:0][FLIT_BITS-1:0]  channel_data;
  logic [CHANNEL_CLOCKS-1:0][ENDS-1:0][LANES-1:0]      channel_lane_en;

  int unknown_count;
  int last_unknown_clock;
  int taken [ENDS];
  int delivered [ENDS];
  int grants_done;
  logic [ENDS-1:0] previous_done;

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
      .fab_tx_valid       (fab_tx_valid[side]),
      .fab_tx_payload     (fab_tx_payload[side]),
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
      .pm_min_width       (WIDTH_QUARTER),
      .pm_done_tgl        (pm_done_tgl[side]),
      .pm_width           (pm_width[side]),
      .pm_busy            (pm_busy[side]),
      .pm_wake_req        (pm_wake_req[side]),
      .pm_min_ack         (pm_min_ack[side]),
      .cfg_replay_timeout (12'd256),
      .cfg_nak_repeat     (12'd128),
      .cfg_drain_timeout  (12'd256),
      .cfg_width_repeat   (12'd128),
      .cfg_width_retries  (4'd8),
      .cfg_width_leader   (side == 0),
      .ev_tx_data         (ev_tx_data[side]),
      .ev_tx_replay       (ev_tx_replay[side]),
      .ev_tx_lcf          (ev_tx_lcf[side]),
      .ev_rx_data         (ev_rx_data[side]),
      .ev_rx_crc_error    (ev_rx_crc_error[side]),
      .ev_nak_sent        (ev_nak_sent[side]),
      .ev_replay_timeout  (ev_replay_timeout[side]),
      .ev_width_change    (ev_width_change[side]),
      .ev_link_init       (ev_link_init[side]),
      .ev_dropped         (ev_dropped[side]),
      .ev_width_fail      (ev_width_fail[side]),
      .scan_en            (1'b0),
      .test_mode          (1'b0),
      .scan_in            (8'h00),
      .scan_out           (scan_out[side])
    );
  end

  // Each end's transmit lanes reach the other end's receive lanes eight clocks later
  always @(posedge link_clk) begin
    channel_valid <= {channel_valid[CHANNEL_CLOCKS-2:0], phy_tx_valid};
    channel_data <= {channel_data[CHANNEL_CLOCKS-2:0], phy_tx_data};
    channel_lane_en <= {channel_lane_en[CHANNEL_CLOCKS-2:0], phy_tx_lane_en};
  end

  for (genvar side = 0; side < ENDS; side++) begin : g_rx
    assign phy_rx_valid[side] = channel_valid[CHANNEL_CLOCKS-1][ENDS-1-side];
    assign phy_rx_data[side] = channel_data[CHANNEL_CLOCKS-1][ENDS-1-side];
    assign phy_rx_lane_en[side] = channel_lane_en[CHANNEL_CLOCKS-1][ENDS-1-side];
  end

  // fabric traffic
  always @(negedge link_clk) begin
    for (int side = 0; side < ENDS; side++) begin
      if (clock_count >= TRAFFIC_START && clock_count < TRAFFIC_END) begin
        fab_tx_valid[side] <= 1'b1;
        fab_tx_payload[side] <= {2'($urandom_range(2)), 30'($urandom), {6{$urandom}}};
      end
      else begin
        fab_tx_valid[side] <= 1'b0;
        fab_tx_payload[side] <= '0;
      end
    end
  end

  always @(posedge link_clk) begin
    for (int side = 0; side < ENDS; side++) begin
      if (fab_tx_valid[side] && fab_tx_ready[side][fab_tx_payload[side][PAYLOAD_BITS-1 -: 2]] === 1'b1) begin
        taken[side]++;
      end
      if (fab_rx_valid[side] === 1'b1) begin
        delivered[side]++;
      end
    end
  end

  // Control outputs
  function automatic void check_known(string name, int side, logic [LANES-1:0] value);
    if ($isunknown(value)) begin
      last_unknown_clock = clock_count;
      if (checking) begin
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT) begin
          $error("clock %0d: %0s of end %0d is %b", clock_count, name, side, value);
        end
      end
    end
  endfunction

  always @(negedge link_clk) begin
    for (int side = 0; side < ENDS; side++) begin
      check_known("fab_tx_ready", side, fab_tx_ready[side]);
      check_known("fab_rx_valid", side, fab_rx_valid[side]);
      check_known("phy_tx_valid", side, phy_tx_valid[side]);
      check_known("phy_tx_lane_en", side, phy_tx_lane_en[side]);
      check_known("pm_done_tgl", side, pm_done_tgl[side]);
      check_known("pm_width", side, pm_width[side]);
      check_known("pm_busy", side, pm_busy[side]);
      check_known("pm_wake_req", side, pm_wake_req[side]);
      check_known("pm_min_ack", side, pm_min_ack[side]);
      check_known("ev_tx_data", side, ev_tx_data[side]);
      check_known("ev_tx_replay", side, ev_tx_replay[side]);
      check_known("ev_tx_lcf", side, ev_tx_lcf[side]);
      check_known("ev_rx_data", side, ev_rx_data[side]);
      check_known("ev_rx_crc_error", side, ev_rx_crc_error[side]);
      check_known("ev_nak_sent", side, ev_nak_sent[side]);
      check_known("ev_replay_timeout", side, ev_replay_timeout[side]);
      check_known("ev_width_change", side, ev_width_change[side]);
      check_known("ev_link_init", side, ev_link_init[side]);
      check_known("ev_dropped", side, ev_dropped[side]);
      check_known("ev_width_fail", side, ev_width_fail[side]);
    end
  end

  // grants done
  always @(posedge link_clk) begin
    previous_done <= pm_done_tgl;
    for (int side = 0; side < ENDS; side++) begin
      if (clock_count > RESET_CLOCKS + 2 && pm_done_tgl[side] !== previous_done[side]) begin
        grants_done++;
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    checking = 1'b0;
    clock_count = 0;
    unknown_count = 0;
    last_unknown_clock = -1;
    grants_done = 0;
    pm_grant_tgl = '0;
    pm_grant_width = {WIDTH_FULL, WIDTH_FULL};
    foreach (taken[side]) begin
      taken[side] = 0;
      delivered[side] = 0;
    end

    // The check starts at the edge that sees the reset released
    wait (clock_count == RESET_CLOCKS);
    @(negedge link_clk);
    rst_n = 1'b1;
    @(negedge link_clk);
    checking = 1'b1;

    wait (clock_count == NARROW_GRANT);
    @(negedge link_clk);
    pm_grant_width[0] = WIDTH_HALF;
    pm_grant_tgl[0] = ~pm_grant_tgl[0];

    wait (clock_count == FULL_GRANT);
    @(negedge link_clk);
    pm_grant_width[0] = WIDTH_FULL;
    pm_grant_tgl[0] = ~pm_grant_tgl[0];

    wait (clock_count == RUN_CLOCKS);
    @(negedge link_clk);

    // Report
    $display("controls known from clock %0d, reset released at clock %0d", last_unknown_clock + 1, RESET_CLOCKS);
    for (int side = 0; side < ENDS; side++) begin
      $display("end %0d: %0d flits taken, %0d delivered, width %0d", side, taken[side], delivered[side], pm_width[side]);
    end
    $display("%0d grants done, %0d clocks", grants_done, RUN_CLOCKS);
    if (taken[0] == 0 || taken[1] == 0 || delivered[0] == 0 || delivered[1] == 0 || grants_done < 2) begin
      $error("the run carried too little traffic or too few grants to judge");
      unknown_count++;
    end
    if (unknown_count == 0) begin
      $display("XPROP PASS");
    end
    else begin
      $display("XPROP FAIL %0d unknown control values", unknown_count);
    end
    $finish;
  end

endmodule
