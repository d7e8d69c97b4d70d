// The partition holds one link of the socket, with its transmit and receive paths and
// its power-state controller, and registers every port. The transmit path and the
// receive converter and check run on gated clocks that stop in standby. The receive
// egress keeps its clock while its buffer holds flits.

module rll_link
  import rll_pkg::*;
#(
  parameter int STAGE_DEPTH = 2
) (
  input  logic                    link_clk,
  input  logic                    rst_n,

  input  logic                    fab_tx_valid,
  input  logic [PAYLOAD_BITS-1:0] fab_tx_payload,
  output logic [CLASSES-1:0]      fab_tx_ready,
  output logic                    fab_rx_valid,
  output logic [PAYLOAD_BITS-1:0] fab_rx_payload,
  input  logic [CLASSES-1:0]      fab_rx_ready,

  output logic                    phy_tx_valid,
  output logic [FLIT_BITS-1:0]    phy_tx_data,
  output logic [LANES-1:0]        phy_tx_lane_en,
  input  logic                    phy_rx_valid,
  input  logic [FLIT_BITS-1:0]    phy_rx_data,
  input  logic [LANES-1:0]        phy_rx_lane_en,

  input  logic                    pm_grant_tgl,
  input  logic [1:0]              pm_grant_width,
  input  logic [1:0]              pm_min_width,
  output logic                    pm_done_tgl,
  output logic [1:0]              pm_width,
  output logic                    pm_busy,
  output logic                    pm_wake_req,
  output logic [1:0]              pm_min_ack,

  input  logic [TIMER_BITS-1:0]   cfg_replay_timeout,
  input  logic [TIMER_BITS-1:0]   cfg_nak_repeat,
  input  logic [TIMER_BITS-1:0]   cfg_drain_timeout,
  input  logic [TIMER_BITS-1:0]   cfg_width_repeat,
  input  logic [3:0]              cfg_width_retries,
  input  logic                    cfg_width_leader,

  output logic                    ev_tx_data,
  output logic                    ev_tx_replay,
  output logic                    ev_tx_lcf,
  output logic                    ev_rx_data,
  output logic                    ev_rx_crc_error,
  output logic                    ev_nak_sent,
  output logic                    ev_replay_timeout,
  output logic                    ev_width_change,
  output logic                    ev_link_init,
  output logic [6:0]              ev_dropped,
  output logic                    ev_width_fail,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  // input registers on the free-running clock
  logic                    reset_n;
  logic                    fab_valid;
  logic [LANES-1:0]        rx_lanes;
  logic [TIMER_BITS-1:0]   replay_timeout;
  logic [TIMER_BITS-1:0]   nak_repeat;
  logic [TIMER_BITS-1:0]   drain_timeout;
  logic [TIMER_BITS-1:0]   width_repeat;
  logic [3:0]              width_retries;
  logic                    width_leader;

  // clocks
  logic                    tx_clk;
  logic                    rx_clk;
  logic                    egress_clk;
  logic                    tx_enable;
  logic                    rx_enable;
  logic                    egress_enable;

  // ingress
  logic                    assign_valid;
  logic [SEQ_BITS-1:0]     next_seq;
  logic                    write_valid;
  logic [15:0]             write_crc;
  logic [SEQ_BITS-1:0]     write_seq;
  logic [PAYLOAD_BITS-1:0] write_payload;

  // replay
  logic                    issue_data;
  logic                    data_ready;
  logic                    data_bypass;
  logic [SEQ_BITS-1:0]     send_next;
  logic [SEQ_BITS-1:0]     send_seq;
  logic                    rewind;
  logic                    replaying;
  logic [ENTRY_BITS-1:0]   read_flit;
  logic [ENTRY_BITS-1:0]   bypass_flit;
  logic                    all_acked;
  logic [6:0]              unacked;
  logic                    sent_first;
  logic                    sent_again;
  logic                    timer_fired;

  // select
  logic                    nak_taken;
  logic                    width_taken;
  logic                    init_taken;
  logic                    plain_taken;
  logic                    flit_valid;
  logic                    flit_lcf;
  logic                    flit_nak;
  logic [15:0]             flit_share;
  logic [BODY_BITS-1:0]    flit_body;
  logic                    returns_pending;
  logic                    pipe_idle;

  // converter
  logic [1:0]              tx_width;
  logic                    staging_empty;
  logic                    lanes_busy;
  logic                    commit_data;
  logic                    commit_lcf;
  logic                    commit_nak;
  logic [SEQ_BITS-1:0]     commit_seq;
  logic                    width_changed;

  // receive
  logic                    beat_valid;
  logic                    rx_flit_valid;
  logic [FLIT_BITS-1:0]    rx_flit;
  logic                    nak_send;
  logic [SEQ_BITS-1:0]     expected;
  logic [SEQ_BITS-1:0]     ack_value;
  logic                    ack_valid;
  logic [SEQ_BITS-1:0]     ack_seq;
  logic                    nak_valid;
  logic [SEQ_BITS-1:0]     nak_seq;
  logic [CLASSES-1:0][6:0] returns;
  logic                    buffer_write;
  logic [1:0]              buffer_class;
  logic [PAYLOAD_BITS-1:0] buffer_payload;
  logic                    width_valid;
  logic [2:0]              width_message;
  logic [1:0]              width_value;
  logic [TAG_BITS-1:0]     width_tag;
  logic                    init_request;
  logic                    init_answer;
  logic                    plain_flit;
  logic                    crc_error;
  logic                    check_busy;
  logic [CLASSES-1:0][COUNT_BITS-1:0] return_counts;
  logic                    rx_empty;
  logic                    egress_busy;

  // controller
  logic [1:0]              target_width;
  logic                    link_up;
  logic                    port_open;
  logic                    issue_hold;
  logic                    link_clear;
  logic                    lcf_request;
  logic                    width_pending;
  logic [2:0]              width_out_message;
  logic [1:0]              width_out_value;
  logic [TAG_BITS-1:0]     width_out_tag;
  logic [1:0]              init_message;
  logic                    width_fail;
  logic                    far_init;
  logic                    takes_in_flight;

  always_ff @(posedge link_clk) begin
    reset_n <= rst_n;
    fab_valid <= fab_tx_valid;
    rx_lanes <= phy_rx_lane_en;
    replay_timeout <= cfg_replay_timeout;
    nak_repeat <= cfg_nak_repeat;
    drain_timeout <= cfg_drain_timeout;
    width_repeat <= cfg_width_repeat;
    width_retries <= cfg_width_retries;
    width_leader <= cfg_width_leader;
  end

  // Clock enables. All three clocks run in reset so that the synchronous resets act.
  assign rx_enable = !reset_n || (tx_width != WIDTH_STANDBY) || (target_width != WIDTH_STANDBY)
                  || (rx_lanes != '0) || beat_valid || rx_flit_valid || check_busy;
  assign tx_enable = rx_enable || lanes_busy || !pipe_idle || !staging_empty || (fab_tx_ready != '0);
  assign egress_enable = rx_enable || egress_busy;

  rll_clock_gate u_tx_gate (
    .clk         (link_clk),
    .enable      (tx_enable),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  rll_clock_gate u_rx_gate (
    .clk         (link_clk),
    .enable      (rx_enable),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  rll_clock_gate u_egress_gate (
    .clk         (link_clk),
    .enable      (egress_enable),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  // transmit path
  rll_tx_ingress u_tx_ingress (
    .clk            (tx_clk),
    .reset_n        (reset_n),
    .test_enable    (scan_en),
    .fab_valid      (fab_valid),
    .fab_tx_payload (fab_tx_payload),
    .fab_tx_ready   (fab_tx_ready),
    .port_open      (port_open),
    .replaying      (replaying),
    .tx_width       (tx_width),
    .send_seq       (send_seq),
    .link_clear     (link_clear),
    .returns        (returns),
    .assign_valid   (assign_valid),
    .next_seq       (next_seq),
    .write_valid    (write_valid),
    .write_crc      (write_crc),
    .write_seq      (write_seq),
    .write_payload  (write_payload)
  );

  rll_replay u_replay (
    .clk            (tx_clk),
    .reset_n        (reset_n),
    .test_enable    (scan_en),
    .link_clear     (link_clear),
    .replay_timeout (replay_timeout),
    .write_valid    (write_valid),
    .write_crc      (write_crc),
    .write_seq      (write_seq),
    .write_payload  (write_payload),
    .next_seq       (next_seq),
    .assign_valid   (assign_valid),
    .ack_valid      (ack_valid),
    .ack_seq        (ack_seq),
    .nak_valid      (nak_valid),
    .nak_seq        (nak_seq),
    .issue_data     (issue_data),
    .data_ready     (data_ready),
    .data_bypass    (data_bypass),
    .send_next      (send_next),
    .send_seq       (send_seq),
    .rewind         (rewind),
    .replaying      (replaying),
    .read_flit      (read_flit),
    .bypass_flit    (bypass_flit),
    .commit_data    (commit_data),
    .commit_seq     (commit_seq),
    .all_acked      (all_acked),
    .unacked        (unacked),
    .sent_first     (sent_first),
    .sent_again     (sent_again),
    .timer_fired    (timer_fired)
  );

  rll_tx_select u_tx_select (
    .clk               (tx_clk),
    .reset_n           (reset_n),
    .test_enable       (scan_en),
    .link_clear        (link_clear),
    .link_up           (link_up),
    .refresh_interval  (width_repeat),
    .tx_width          (tx_width),
    .target_width      (target_width),
    .staging_empty     (staging_empty),
    .issue_hold        (issue_hold),
    .data_ready        (data_ready),
    .data_bypass       (data_bypass),
    .send_next         (send_next),
    .rewind            (rewind),
    .read_flit         (read_flit),
    .bypass_flit       (bypass_flit),
    .issue_data        (issue_data),
    .ack_value         (ack_value),
    .nak_send          (nak_send),
    .nak_seq           (expected),
    .width_pending     (width_pending),
    .width_message     (width_out_message),
    .width_value       (width_out_value),
    .width_tag         (width_out_tag),
    .init_message      (init_message),
    .lcf_request       (lcf_request),
    .return_counts     (return_counts),
    .nak_taken         (nak_taken),
    .width_taken       (width_taken),
    .init_taken        (init_taken),
    .plain_taken       (plain_taken),
    .flit_valid        (flit_valid),
    .flit_lcf          (flit_lcf),
    .flit_nak          (flit_nak),
    .flit_share        (flit_share),
    .flit_body         (flit_body),
    .returns_pending   (returns_pending),
    .pipe_idle         (pipe_idle)
  );

  rll_tx_conv #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_tx_conv (
    .clk            (tx_clk),
    .reset_n        (reset_n),
    .test_enable    (scan_en),
    .flit_valid     (flit_valid),
    .flit_lcf       (flit_lcf),
    .flit_nak       (flit_nak),
    .flit_share     (flit_share),
    .flit_body      (flit_body),
    .rewind         (rewind),
    .target_width   (target_width),
    .tx_width       (tx_width),
    .staging_empty  (staging_empty),
    .lanes_busy     (lanes_busy),
    .phy_tx_valid   (phy_tx_valid),
    .phy_tx_data    (phy_tx_data),
    .phy_tx_lane_en (phy_tx_lane_en),
    .commit_data    (commit_data),
    .commit_lcf     (commit_lcf),
    .commit_nak     (commit_nak),
    .commit_seq     (commit_seq),
    .width_changed  (width_changed)
  );

  // receive path
  rll_rx_conv u_rx_conv (
    .clk          (rx_clk),
    .reset_n      (reset_n),
    .test_enable  (scan_en),
    .phy_rx_valid (phy_rx_valid),
    .phy_rx_data  (phy_rx_data),
    .beat_lanes   (rx_lanes),
    .beat_valid   (beat_valid),
    .flit_valid   (rx_flit_valid),
    .flit         (rx_flit)
  );

  rll_rx_check u_rx_check (
    .clk           (rx_clk),
    .reset_n       (reset_n),
    .test_enable   (scan_en),
    .link_clear    (link_clear),
    .link_up       (link_up),
    .nak_repeat    (nak_repeat),
    .flit_valid    (rx_flit_valid),
    .flit          (rx_flit),
    .nak_taken     (nak_taken),
    .nak_send      (nak_send),
    .expected      (expected),
    .ack_value     (ack_value),
    .ack_valid     (ack_valid),
    .ack_seq       (ack_seq),
    .nak_valid     (nak_valid),
    .nak_seq       (nak_seq),
    .returns       (returns),
    .write_valid   (buffer_write),
    .write_class   (buffer_class),
    .write_payload (buffer_payload),
    .width_valid   (width_valid),
    .width_message (width_message),
    .width_value   (width_value),
    .width_tag     (width_tag),
    .init_request  (init_request),
    .init_answer   (init_answer),
    .plain_flit    (plain_flit),
    .crc_error     (crc_error),
    .busy          (check_busy)
  );

  rll_rx_buffer u_rx_buffer (
    .clk            (egress_clk),
    .reset_n        (reset_n),
    .test_enable    (scan_en),
    .link_clear     (link_clear),
    .write_valid    (buffer_write),
    .write_class    (buffer_class),
    .write_payload  (buffer_payload),
    .fab_rx_ready   (fab_rx_ready),
    .fab_rx_valid   (fab_rx_valid),
    .fab_rx_payload (fab_rx_payload),
    .return_counts  (return_counts),
    .empty          (rx_empty),
    .busy           (egress_busy)
  );

  // power-state controller
  // A ready bit that still shows lets the fabric hand over a flit at the next edge, which the
  // ingress reports only a clock later. A drain counts it as taken, so that it waits for the
  // flit or, at a far-end reset, counts it as dropped.
  assign takes_in_flight = assign_valid || write_valid || (fab_tx_ready != '0);

  rll_psc u_psc (
    .clk               (link_clk),
    .reset_n           (reset_n),
    .pm_grant_tgl      (pm_grant_tgl),
    .pm_grant_width    (pm_grant_width),
    .pm_min_width      (pm_min_width),
    .pm_done_tgl       (pm_done_tgl),
    .pm_width          (pm_width),
    .pm_busy           (pm_busy),
    .pm_wake_req       (pm_wake_req),
    .pm_min_ack        (pm_min_ack),
    .drain_timeout     (drain_timeout),
    .width_repeat      (width_repeat),
    .width_retries     (width_retries),
    .width_leader      (width_leader),
    .fab_valid         (fab_valid),
    .rx_lanes          (rx_lanes),
    .width_valid       (width_valid),
    .width_message     (width_message),
    .width_value       (width_value),
    .width_tag         (width_tag),
    .init_request      (init_request),
    .init_answer       (init_answer),
    .plain_flit        (plain_flit),
    .rx_empty          (rx_empty),
    .tx_width          (tx_width),
    .staging_empty     (staging_empty),
    .pipe_idle         (pipe_idle),
    .returns_pending   (returns_pending),
    .all_acked         (all_acked),
    .takes_in_flight   (takes_in_flight),
    .width_taken       (width_taken),
    .init_taken        (init_taken),
    .plain_taken       (plain_taken),
    .target_width      (target_width),
    .link_up           (link_up),
    .port_open         (port_open),
    .issue_hold        (issue_hold),
    .link_clear        (link_clear),
    .lcf_request       (lcf_request),
    .width_pending     (width_pending),
    .width_out_message (width_out_message),
    .width_out_value   (width_out_value),
    .width_out_tag     (width_out_tag),
    .init_message      (init_message),
    .width_fail        (width_fail),
    .far_init          (far_init)
  );

  // event strobes
  always_ff @(posedge link_clk) begin
    if (!reset_n) begin
      ev_tx_data <= 1'b0;
      ev_tx_replay <= 1'b0;
      ev_tx_lcf <= 1'b0;
      ev_rx_data <= 1'b0;
      ev_rx_crc_error <= 1'b0;
      ev_nak_sent <= 1'b0;
      ev_replay_timeout <= 1'b0;
      ev_width_change <= 1'b0;
      ev_link_init <= 1'b0;
      ev_dropped <= '0;
      ev_width_fail <= 1'b0;
    end
    else begin
      ev_tx_data <= sent_first;
      ev_tx_replay <= sent_again;
      ev_tx_lcf <= commit_lcf;
      ev_rx_data <= buffer_write;
      ev_rx_crc_error <= crc_error;
      ev_nak_sent <= commit_nak;
      ev_replay_timeout <= timer_fired;
      ev_width_change <= width_changed;
      ev_link_init <= far_init;
      ev_dropped <= link_clear ? unacked : '0;
      ev_width_fail <= width_fail;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
