// Top of the six-link socket link layer.
// The six partitions stand in a row, and the top holds their predictors, the
// width coordinator, the event counters and the AHB-Lite register port. Every
// signal between the top logic and a partition passes two register stages.

module rll_top (
  input  logic         link_clk,
  input  logic         fab_clk,
  input  logic         link_rst_n,
  input  logic         fab_rst_n,

  // leader end of each link, a static strap
  input  logic [5:0]   link_leader,

  // link 0
  output logic         phy0_tx_valid,
  output logic [255:0] phy0_tx_data,
  output logic [15:0]  phy0_tx_lane_en,
  input  logic         phy0_rx_valid,
  input  logic [255:0] phy0_rx_data,
  input  logic [15:0]  phy0_rx_lane_en,
  input  logic         fab0_tx_valid,
  input  logic [223:0] fab0_tx_payload,
  output logic [2:0]   fab0_tx_ready,
  output logic         fab0_rx_valid,
  output logic [223:0] fab0_rx_payload,
  input  logic [2:0]   fab0_rx_ready,

  // link 1
  output logic         phy1_tx_valid,
  output logic [255:0] phy1_tx_data,
  output logic [15:0]  phy1_tx_lane_en,
  input  logic         phy1_rx_valid,
  input  logic [255:0] phy1_rx_data,
  input  logic [15:0]  phy1_rx_lane_en,
  input  logic         fab1_tx_valid,
  input  logic [223:0] fab1_tx_payload,
  output logic [2:0]   fab1_tx_ready,
  output logic         fab1_rx_valid,
  output logic [223:0] fab1_rx_payload,
  input  logic [2:0]   fab1_rx_ready,

  // link 2
  output logic         phy2_tx_valid,
  output logic [255:0] phy2_tx_data,
  output logic [15:0]  phy2_tx_lane_en,
  input  logic         phy2_rx_valid,
  input  logic [255:0] phy2_rx_data,
  input  logic [15:0]  phy2_rx_lane_en,
  input  logic         fab2_tx_valid,
  input  logic [223:0] fab2_tx_payload,
  output logic [2:0]   fab2_tx_ready,
  output logic         fab2_rx_valid,
  output logic [223:0] fab2_rx_payload,
  input  logic [2:0]   fab2_rx_ready,

  // link 3
  output logic         phy3_tx_valid,
  output logic [255:0] phy3_tx_data,
  output logic [15:0]  phy3_tx_lane_en,
  input  logic         phy3_rx_valid,
  input  logic [255:0] phy3_rx_data,
  input  logic [15:0]  phy3_rx_lane_en,
  input  logic         fab3_tx_valid,
  input  logic [223:0] fab3_tx_payload,
  output logic [2:0]   fab3_tx_ready,
  output logic         fab3_rx_valid,
  output logic [223:0] fab3_rx_payload,
  input  logic [2:0]   fab3_rx_ready,

  // link 4
  output logic         phy4_tx_valid,
  output logic [255:0] phy4_tx_data,
  output logic [15:0]  phy4_tx_lane_en,
  input  logic         phy4_rx_valid,
  input  logic [255:0] phy4_rx_data,
  input  logic [15:0]  phy4_rx_lane_en,
  input  logic         fab4_tx_valid,
  input  logic [223:0] fab4_tx_payload,
  output logic [2:0]   fab4_tx_ready,
  output logic         fab4_rx_valid,
  output logic [223:0] fab4_rx_payload,
  input  logic [2:0]   fab4_rx_ready,

  // link 5
  output logic         phy5_tx_valid,
  output logic [255:0] phy5_tx_data,
  output logic [15:0]  phy5_tx_lane_en,
  input  logic         phy5_rx_valid,
  input  logic [255:0] phy5_rx_data,
  input  logic [15:0]  phy5_rx_lane_en,
  input  logic         fab5_tx_valid,
  input  logic [223:0] fab5_tx_payload,
  output logic [2:0]   fab5_tx_ready,
  output logic         fab5_rx_valid,
  output logic [223:0] fab5_rx_payload,
  input  logic [2:0]   fab5_rx_ready,

  // register port
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [52:0]  scan_in,
  output logic [52:0]  scan_out
);

  // resets
  logic       link_rst_sync_n;
  logic       fab_rst_sync_n;
  logic [3:0] link_release_delay;
  logic       core_rst_n;

  // partition side of the stages
  logic [5:0]       partition_rst_n;
  logic [5:0]       partition_grant_tgl;
  logic [5:0][1:0]  partition_grant_width;
  logic [5:0][1:0]  partition_min_width;
  logic [5:0][11:0] partition_replay_timeout;
  logic [5:0][11:0] partition_nak_repeat;
  logic [5:0][11:0] partition_drain_timeout;
  logic [5:0][11:0] partition_width_repeat;
  logic [5:0][3:0]  partition_width_retries;
  logic [5:0]       partition_width_leader;
  logic [5:0]       partition_done_tgl;
  logic [5:0][1:0]  partition_width;
  logic [5:0]       partition_busy;
  logic [5:0]       partition_wake_req;
  logic [5:0][1:0]  partition_min_ack;
  logic [5:0][8:0]  partition_events;
  logic [5:0][6:0]  partition_dropped;
  logic [5:0]       partition_width_fail;

  // top side of the stages
  logic [5:0]       done_tgl;
  logic [5:0][1:0]  link_width;
  logic [5:0]       link_busy;
  logic [5:0]       link_wake_req;
  logic [5:0][1:0]  link_min_ack;
  logic [5:0][8:0]  link_events;
  logic [5:0][6:0]  link_dropped;
  logic [5:0]       link_width_fail;

  // settings and coordination
  logic             predict_enable;
  logic             standby_allowed;
  logic [6:0]       lane_floor;
  logic [2:0]       window_code;
  logic [7:0]       high_threshold;
  logic [7:0]       low_threshold;
  logic [11:0]      replay_timeout;
  logic [11:0]      nak_repeat;
  logic [11:0]      drain_timeout;
  logic [11:0]      width_repeat;
  logic [3:0]       width_retries;
  logic [5:0]       leader;
  logic [5:0][1:0]  request_width;
  logic [5:0]       request_pending;
  logic [5:0]       request_granted;
  logic [5:0][1:0]  wanted_width;
  logic [5:0]       grant_tgl;
  logic [5:0][1:0]  grant_width;
  logic [5:0][1:0]  min_width;
  logic [6:0]       lane_sum;
  logic             grant_outstanding;

  // register crossing
  logic             start;
  logic [9:0]       start_address;
  logic             start_write;
  logic [31:0]      start_wdata;
  logic             recovered;
  logic             startable;
  logic             link_up;
  logic             done;
  logic             error;
  logic             request;
  logic [9:0]       request_address;
  logic             request_write;
  logic [31:0]      request_wdata;
  logic             acknowledge;
  logic [31:0]      link_read_data;
  logic             link_ready;

  // register access in the link domain
  logic             access_valid;
  logic             access_write;
  logic [9:0]       access_address;
  logic [31:0]      access_wdata;
  logic             response_valid;
  logic [31:0]      response_data;
  logic [31:0]      counter_read_data;

  // Reset synchronizers

  rll_reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_sync_n)
  );

  rll_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_sync_n)
  );

  // leader strap, static, so its synchronizer needs no reset
  rll_sync #(
    .WIDTH (6)
  ) u_leader_sync (
    .clk (link_clk),
    .d   (link_leader),
    .q   (leader)
  );

  // The top's own link-domain logic leaves reset four clocks after the
  // partitions do, so that events the links made before their reset, still in
  // the return stages, are not counted.
  always_ff @(posedge link_clk) begin
    link_release_delay <= {link_release_delay[2:0], link_rst_sync_n};
    core_rst_n <= link_rst_sync_n & link_release_delay[3];
  end

  // Partition stages and predictors

  for (genvar k = 0; k < 6; k++) begin : g_link
    rll_pipe u_pipe (
      .clk                 (link_clk),
      .top_rst_n           (link_rst_sync_n),
      .top_grant_tgl       (grant_tgl[k]),
      .top_grant_width     (grant_width[k]),
      .top_min_width       (min_width[k]),
      .top_replay_timeout  (replay_timeout),
      .top_nak_repeat      (nak_repeat),
      .top_drain_timeout   (drain_timeout),
      .top_width_repeat    (width_repeat),
      .top_width_retries   (width_retries),
      .top_width_leader    (leader[k]),
      .link_rst_n          (partition_rst_n[k]),
      .link_grant_tgl      (partition_grant_tgl[k]),
      .link_grant_width    (partition_grant_width[k]),
      .link_min_width      (partition_min_width[k]),
      .link_replay_timeout (partition_replay_timeout[k]),
      .link_nak_repeat     (partition_nak_repeat[k]),
      .link_drain_timeout  (partition_drain_timeout[k]),
      .link_width_repeat   (partition_width_repeat[k]),
      .link_width_retries  (partition_width_retries[k]),
      .link_width_leader   (partition_width_leader[k]),
      .link_done_tgl       (partition_done_tgl[k]),
      .link_width          (partition_width[k]),
      .link_busy           (partition_busy[k]),
      .link_wake_req       (partition_wake_req[k]),
      .link_min_ack        (partition_min_ack[k]),
      .link_events         (partition_events[k]),
      .link_dropped        (partition_dropped[k]),
      .link_width_fail     (partition_width_fail[k]),
      .top_done_tgl        (done_tgl[k]),
      .top_width           (link_width[k]),
      .top_busy            (link_busy[k]),
      .top_wake_req        (link_wake_req[k]),
      .top_min_ack         (link_min_ack[k]),
      .top_events          (link_events[k]),
      .top_dropped         (link_dropped[k]),
      .top_width_fail      (link_width_fail[k])
    );

    rll_predict u_predict (
      .clk             (link_clk),
      .rst_n           (core_rst_n),
      .tx_data         (link_events[k][0]),
      .tx_replay       (link_events[k][1]),
      .rx_data         (link_events[k][3]),
      .width           (link_width[k]),
      .window_code     (window_code),
      .high_threshold  (high_threshold),
      .low_threshold   (low_threshold),
      .standby_allowed (standby_allowed),
      .wanted_width    (wanted_width[k])
    );
  end

  // Coordinator

  rll_coord u_coord (
    .clk               (link_clk),
    .rst_n             (core_rst_n),
    .link_width        (link_width),
    .link_busy         (link_busy),
    .link_wake_req     (link_wake_req),
    .link_min_ack      (link_min_ack),
    .done_tgl          (done_tgl),
    .request_width     (request_width),
    .request_pending   (request_pending),
    .predicted_width   (wanted_width),
    .predict_enable    (predict_enable),
    .lane_floor        (lane_floor),
    .grant_tgl         (grant_tgl),
    .grant_width       (grant_width),
    .min_width         (min_width),
    .request_granted   (request_granted),
    .lane_sum          (lane_sum),
    .grant_outstanding (grant_outstanding)
  );

  // Register port and crossing

  rll_ahb_port u_ahb_port (
    .clk            (fab_clk),
    .rst_n          (fab_rst_sync_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hready),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .start          (start),
    .start_address  (start_address),
    .start_write    (start_write),
    .start_wdata    (start_wdata),
    .recovered      (recovered),
    .startable      (startable),
    .link_up        (link_up),
    .done           (done),
    .error          (error),
    .link_read_data (link_read_data)
  );

  rll_reg_cdc_fab u_reg_cdc_fab (
    .clk             (fab_clk),
    .rst_n           (fab_rst_sync_n),
    .start           (start),
    .start_address   (start_address),
    .start_write     (start_write),
    .start_wdata     (start_wdata),
    .recovered       (recovered),
    .startable       (startable),
    .link_up         (link_up),
    .done            (done),
    .error           (error),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .link_ready      (link_ready)
  );

  rll_reg_cdc_link u_reg_cdc_link (
    .clk             (link_clk),
    .rst_n           (core_rst_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (link_read_data),
    .link_ready      (link_ready),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .response_valid  (response_valid),
    .response_data   (response_data)
  );

  // Registers and counters

  rll_regs u_regs (
    .clk               (link_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .counter_read_data (counter_read_data),
    .predict_enable    (predict_enable),
    .standby_allowed   (standby_allowed),
    .lane_floor        (lane_floor),
    .window_code       (window_code),
    .high_threshold    (high_threshold),
    .low_threshold     (low_threshold),
    .replay_timeout    (replay_timeout),
    .nak_repeat        (nak_repeat),
    .drain_timeout     (drain_timeout),
    .width_repeat      (width_repeat),
    .width_retries     (width_retries),
    .request_width     (request_width),
    .request_pending   (request_pending),
    .request_granted   (request_granted),
    .link_width        (link_width),
    .link_busy         (link_busy),
    .link_wake_req     (link_wake_req),
    .link_min_ack      (link_min_ack),
    .link_width_fail   (link_width_fail),
    .min_width         (min_width),
    .wanted_width      (wanted_width),
    .lane_sum          (lane_sum),
    .grant_outstanding (grant_outstanding)
  );

  rll_counters u_counters (
    .clk            (link_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .events         (link_events),
    .dropped        (link_dropped),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .read_data      (counter_read_data)
  );

  // Partitions

  rll_link u_link0 (
    .link_clk           (link_clk),
    .rst_n              (partition_rst_n[0]),
    .fab_tx_valid       (fab0_tx_valid),
    .fab_tx_payload     (fab0_tx_payload),
    .fab_tx_ready       (fab0_tx_ready),
    .fab_rx_valid       (fab0_rx_valid),
    .fab_rx_payload     (fab0_rx_payload),
    .fab_rx_ready       (fab0_rx_ready),
    .phy_tx_valid       (phy0_tx_valid),
    .phy_tx_data        (phy0_tx_data),
    .phy_tx_lane_en     (phy0_tx_lane_en),
    .phy_rx_valid       (phy0_rx_valid),
    .phy_rx_data        (phy0_rx_data),
    .phy_rx_lane_en     (phy0_rx_lane_en),
    .pm_grant_tgl       (partition_grant_tgl[0]),
    .pm_grant_width     (partition_grant_width[0]),
    .pm_min_width       (partition_min_width[0]),
    .pm_done_tgl        (partition_done_tgl[0]),
    .pm_width           (partition_width[0]),
    .pm_busy            (partition_busy[0]),
    .pm_wake_req        (partition_wake_req[0]),
    .pm_min_ack         (partition_min_ack[0]),
    .cfg_replay_timeout (partition_replay_timeout[0]),
    .cfg_nak_repeat     (partition_nak_repeat[0]),
    .cfg_drain_timeout  (partition_drain_timeout[0]),
    .cfg_width_repeat   (partition_width_repeat[0]),
    .cfg_width_retries  (partition_width_retries[0]),
    .cfg_width_leader   (partition_width_leader[0]),
    .ev_tx_data         (partition_events[0][0]),
    .ev_tx_replay       (partition_events[0][1]),
    .ev_tx_lcf          (partition_events[0][2]),
    .ev_rx_data         (partition_events[0][3]),
    .ev_rx_crc_error    (partition_events[0][4]),
    .ev_nak_sent        (partition_events[0][5]),
    .ev_replay_timeout  (partition_events[0][6]),
    .ev_width_change    (partition_events[0][7]),
    .ev_link_init       (partition_events[0][8]),
    .ev_dropped         (partition_dropped[0]),
    .ev_width_fail      (partition_width_fail[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0])
  );

  rll_link u_link1 (
    .link_clk           (link_clk),
    .rst_n              (partition_rst_n[1]),
    .fab_tx_valid       (fab1_tx_valid),
    .fab_tx_payload     (fab1_tx_payload),
    .fab_tx_ready       (fab1_tx_ready),
    .fab_rx_valid       (fab1_rx_valid),
    .fab_rx_payload     (fab1_rx_payload),
    .fab_rx_ready       (fab1_rx_ready),
    .phy_tx_valid       (phy1_tx_valid),
    .phy_tx_data        (phy1_tx_data),
    .phy_tx_lane_en     (phy1_tx_lane_en),
    .phy_rx_valid       (phy1_rx_valid),
    .phy_rx_data        (phy1_rx_data),
    .phy_rx_lane_en     (phy1_rx_lane_en),
    .pm_grant_tgl       (partition_grant_tgl[1]),
    .pm_grant_width     (partition_grant_width[1]),
    .pm_min_width       (partition_min_width[1]),
    .pm_done_tgl        (partition_done_tgl[1]),
    .pm_width           (partition_width[1]),
    .pm_busy            (partition_busy[1]),
    .pm_wake_req        (partition_wake_req[1]),
    .pm_min_ack         (partition_min_ack[1]),
    .cfg_replay_timeout (partition_replay_timeout[1]),
    .cfg_nak_repeat     (partition_nak_repeat[1]),
    .cfg_drain_timeout  (partition_drain_timeout[1]),
    .cfg_width_repeat   (partition_width_repeat[1]),
    .cfg_width_retries  (partition_width_retries[1]),
    .cfg_width_leader   (partition_width_leader[1]),
    .ev_tx_data         (partition_events[1][0]),
    .ev_tx_replay       (partition_events[1][1]),
    .ev_tx_lcf          (partition_events[1][2]),
    .ev_rx_data         (partition_events[1][3]),
    .ev_rx_crc_error    (partition_events[1][4]),
    .ev_nak_sent        (partition_events[1][5]),
    .ev_replay_timeout  (partition_events[1][6]),
    .ev_width_change    (partition_events[1][7]),
    .ev_link_init       (partition_events[1][8]),
    .ev_dropped         (partition_dropped[1]),
    .ev_width_fail      (partition_width_fail[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8])
  );

  rll_link u_link2 (
    .link_clk           (link_clk),
    .rst_n              (partition_rst_n[2]),
    .fab_tx_valid       (fab2_tx_valid),
    .fab_tx_payload     (fab2_tx_payload),
    .fab_tx_ready       (fab2_tx_ready),
    .fab_rx_valid       (fab2_rx_valid),
    .fab_rx_payload     (fab2_rx_payload),
    .fab_rx_ready       (fab2_rx_ready),
    .phy_tx_valid       (phy2_tx_valid),
    .phy_tx_data        (phy2_tx_data),
    .phy_tx_lane_en     (phy2_tx_lane_en),
    .phy_rx_valid       (phy2_rx_valid),
    .phy_rx_data        (phy2_rx_data),
    .phy_rx_lane_en     (phy2_rx_lane_en),
    .pm_grant_tgl       (partition_grant_tgl[2]),
    .pm_grant_width     (partition_grant_width[2]),
    .pm_min_width       (partition_min_width[2]),
    .pm_done_tgl        (partition_done_tgl[2]),
    .pm_width           (partition_width[2]),
    .pm_busy            (partition_busy[2]),
    .pm_wake_req        (partition_wake_req[2]),
    .pm_min_ack         (partition_min_ack[2]),
    .cfg_replay_timeout (partition_replay_timeout[2]),
    .cfg_nak_repeat     (partition_nak_repeat[2]),
    .cfg_drain_timeout  (partition_drain_timeout[2]),
    .cfg_width_repeat   (partition_width_repeat[2]),
    .cfg_width_retries  (partition_width_retries[2]),
    .cfg_width_leader   (partition_width_leader[2]),
    .ev_tx_data         (partition_events[2][0]),
    .ev_tx_replay       (partition_events[2][1]),
    .ev_tx_lcf          (partition_events[2][2]),
    .ev_rx_data         (partition_events[2][3]),
    .ev_rx_crc_error    (partition_events[2][4]),
    .ev_nak_sent        (partition_events[2][5]),
    .ev_replay_timeout  (partition_events[2][6]),
    .ev_width_change    (partition_events[2][7]),
    .ev_link_init       (partition_events[2][8]),
    .ev_dropped         (partition_dropped[2]),
    .ev_width_fail      (partition_width_fail[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16])
  );

  rll_link u_link3 (
    .link_clk           (link_clk),
    .rst_n              (partition_rst_n[3]),
    .fab_tx_valid       (fab3_tx_valid),
    .fab_tx_payload     (fab3_tx_payload),
    .fab_tx_ready       (fab3_tx_ready),
    .fab_rx_valid       (fab3_rx_valid),
    .fab_rx_payload     (fab3_rx_payload),
    .fab_rx_ready       (fab3_rx_ready),
    .phy_tx_valid       (phy3_tx_valid),
    .phy_tx_data        (phy3_tx_data),
    .phy_tx_lane_en     (phy3_tx_lane_en),
    .phy_rx_valid       (phy3_rx_valid),
    .phy_rx_data        (phy3_rx_data),
    .phy_rx_lane_en     (phy3_rx_lane_en),
    .pm_grant_tgl       (partition_grant_tgl[3]),
    .pm_grant_width     (partition_grant_width[3]),
    .pm_min_width       (partition_min_width[3]),
    .pm_done_tgl        (partition_done_tgl[3]),
    .pm_width           (partition_width[3]),
    .pm_busy            (partition_busy[3]),
    .pm_wake_req        (partition_wake_req[3]),
    .pm_min_ack         (partition_min_ack[3]),
    .cfg_replay_timeout (partition_replay_timeout[3]),
    .cfg_nak_repeat     (partition_nak_repeat[3]),
    .cfg_drain_timeout  (partition_drain_timeout[3]),
    .cfg_width_repeat   (partition_width_repeat[3]),
    .cfg_width_retries  (partition_width_retries[3]),
    .cfg_width_leader   (partition_width_leader[3]),
    .ev_tx_data         (partition_events[3][0]),
    .ev_tx_replay       (partition_events[3][1]),
    .ev_tx_lcf          (partition_events[3][2]),
    .ev_rx_data         (partition_events[3][3]),
    .ev_rx_crc_error    (partition_events[3][4]),
    .ev_nak_sent        (partition_events[3][5]),
    .ev_replay_timeout  (partition_events[3][6]),
    .ev_width_change    (partition_events[3][7]),
    .ev_link_init       (partition_events[3][8]),
    .ev_dropped         (partition_dropped[3]),
    .ev_width_fail      (partition_width_fail[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24])
  );

  rll_link u_link4 (
    .link_clk           (link_clk),
    .rst_n              (partition_rst_n[4]),
    .fab_tx_valid       (fab4_tx_valid),
    .fab_tx_payload     (fab4_tx_payload),
    .fab_tx_ready       (fab4_tx_ready),
    .fab_rx_valid       (fab4_rx_valid),
    .fab_rx_payload     (fab4_rx_payload),
    .fab_rx_ready       (fab4_rx_ready),
    .phy_tx_valid       (phy4_tx_valid),
    .phy_tx_data        (phy4_tx_data),
    .phy_tx_lane_en     (phy4_tx_lane_en),
    .phy_rx_valid       (phy4_rx_valid),
    .phy_rx_data        (phy4_rx_data),
    .phy_rx_lane_en     (phy4_rx_lane_en),
    .pm_grant_tgl       (partition_grant_tgl[4]),
    .pm_grant_width     (partition_grant_width[4]),
    .pm_min_width       (partition_min_width[4]),
    .pm_done_tgl        (partition_done_tgl[4]),
    .pm_width           (partition_width[4]),
    .pm_busy            (partition_busy[4]),
    .pm_wake_req        (partition_wake_req[4]),
    .pm_min_ack         (partition_min_ack[4]),
    .cfg_replay_timeout (partition_replay_timeout[4]),
    .cfg_nak_repeat     (partition_nak_repeat[4]),
    .cfg_drain_timeout  (partition_drain_timeout[4]),
    .cfg_width_repeat   (partition_width_repeat[4]),
    .cfg_width_retries  (partition_width_retries[4]),
    .cfg_width_leader   (partition_width_leader[4]),
    .ev_tx_data         (partition_events[4][0]),
    .ev_tx_replay       (partition_events[4][1]),
    .ev_tx_lcf          (partition_events[4][2]),
    .ev_rx_data         (partition_events[4][3]),
    .ev_rx_crc_error    (partition_events[4][4]),
    .ev_nak_sent        (partition_events[4][5]),
    .ev_replay_timeout  (partition_events[4][6]),
    .ev_width_change    (partition_events[4][7]),
    .ev_link_init       (partition_events[4][8]),
    .ev_dropped         (partition_dropped[4]),
    .ev_width_fail      (partition_width_fail[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[39:32]),
    .scan_out           (scan_out[39:32])
  );

  rll_link u_link5 (
    .link_clk           (link_clk),
    .rst_n              (partition_rst_n[5]),
    .fab_tx_valid       (fab5_tx_valid),
    .fab_tx_payload     (fab5_tx_payload),
    .fab_tx_ready       (fab5_tx_ready),
    .fab_rx_valid       (fab5_rx_valid),
    .fab_rx_payload     (fab5_rx_payload),
    .fab_rx_ready       (fab5_rx_ready),
    .phy_tx_valid       (phy5_tx_valid),
    .phy_tx_data        (phy5_tx_data),
    .phy_tx_lane_en     (phy5_tx_lane_en),
    .phy_rx_valid       (phy5_rx_valid),
    .phy_rx_data        (phy5_rx_data),
    .phy_rx_lane_en     (phy5_rx_lane_en),
    .pm_grant_tgl       (partition_grant_tgl[5]),
    .pm_grant_width     (partition_grant_width[5]),
    .pm_min_width       (partition_min_width[5]),
    .pm_done_tgl        (partition_done_tgl[5]),
    .pm_width           (partition_width[5]),
    .pm_busy            (partition_busy[5]),
    .pm_wake_req        (partition_wake_req[5]),
    .pm_min_ack         (partition_min_ack[5]),
    .cfg_replay_timeout (partition_replay_timeout[5]),
    .cfg_nak_repeat     (partition_nak_repeat[5]),
    .cfg_drain_timeout  (partition_drain_timeout[5]),
    .cfg_width_repeat   (partition_width_repeat[5]),
    .cfg_width_retries  (partition_width_retries[5]),
    .cfg_width_leader   (partition_width_leader[5]),
    .ev_tx_data         (partition_events[5][0]),
    .ev_tx_replay       (partition_events[5][1]),
    .ev_tx_lcf          (partition_events[5][2]),
    .ev_rx_data         (partition_events[5][3]),
    .ev_rx_crc_error    (partition_events[5][4]),
    .ev_nak_sent        (partition_events[5][5]),
    .ev_replay_timeout  (partition_events[5][6]),
    .ev_width_change    (partition_events[5][7]),
    .ev_link_init       (partition_events[5][8]),
    .ev_dropped         (partition_dropped[5]),
    .ev_width_fail      (partition_width_fail[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[47:40]),
    .scan_out           (scan_out[47:40])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[52:48] = '0;

endmodule
