// Two register stages each way between the top logic and one partition

module rll_pipe (
  input  logic        clk,

  // top to partition
  input  logic        top_rst_n,
  input  logic        top_grant_tgl,
  input  logic [1:0]  top_grant_width,
  input  logic [1:0]  top_min_width,
  input  logic [11:0] top_replay_timeout,
  input  logic [11:0] top_nak_repeat,
  input  logic [11:0] top_drain_timeout,
  input  logic [11:0] top_width_repeat,
  input  logic [3:0]  top_width_retries,
  input  logic        top_width_leader,
  output logic        link_rst_n,
  output logic        link_grant_tgl,
  output logic [1:0]  link_grant_width,
  output logic [1:0]  link_min_width,
  output logic [11:0] link_replay_timeout,
  output logic [11:0] link_nak_repeat,
  output logic [11:0] link_drain_timeout,
  output logic [11:0] link_width_repeat,
  output logic [3:0]  link_width_retries,
  output logic        link_width_leader,

  // partition to top
  input  logic        link_done_tgl,
  input  logic [1:0]  link_width,
  input  logic        link_busy,
  input  logic        link_wake_req,
  input  logic [1:0]  link_min_ack,
  input  logic [8:0]  link_events,
  input  logic [6:0]  link_dropped,
  input  logic        link_width_fail,
  output logic        top_done_tgl,
  output logic [1:0]  top_width,
  output logic        top_busy,
  output logic        top_wake_req,
  output logic [1:0]  top_min_ack,
  output logic [8:0]  top_events,
  output logic [6:0]  top_dropped,
  output logic        top_width_fail
);

  logic        rst_n_stage;
  logic        grant_tgl_stage;
  logic [1:0]  grant_width_stage;
  logic [1:0]  min_width_stage;
  logic [11:0] replay_timeout_stage;
  logic [11:0] nak_repeat_stage;
  logic [11:0] drain_timeout_stage;
  logic [11:0] width_repeat_stage;
  logic [3:0]  width_retries_stage;
  logic        width_leader_stage;

  logic        done_tgl_stage;
  logic [1:0]  width_stage;
  logic        busy_stage;
  logic        wake_req_stage;
  logic [1:0]  min_ack_stage;
  logic [8:0]  events_stage;
  logic [6:0]  dropped_stage;
  logic        width_fail_stage;

  // No reset here, the reset travels with the data. The grant toggle enters as 0
  // while the reset is low, so pm_grant_tgl reads 0 at every edge at which the
  // partition's rst_n is low. After the shortest reset the coordinator's own reset
  // value would get there an edge too late, and the partition would take it as a
  // grant.

  // outward stages
  always_ff @(posedge clk) begin
    rst_n_stage <= top_rst_n;
    grant_tgl_stage <= top_grant_tgl & top_rst_n;
    grant_width_stage <= top_grant_width;
    min_width_stage <= top_min_width;
    replay_timeout_stage <= top_replay_timeout;
    nak_repeat_stage <= top_nak_repeat;
    drain_timeout_stage <= top_drain_timeout;
    width_repeat_stage <= top_width_repeat;
    width_retries_stage <= top_width_retries;
    width_leader_stage <= top_width_leader;

    link_rst_n <= rst_n_stage;
    link_grant_tgl <= grant_tgl_stage;
    link_grant_width <= grant_width_stage;
    link_min_width <= min_width_stage;
    link_replay_timeout <= replay_timeout_stage;
    link_nak_repeat <= nak_repeat_stage;
    link_drain_timeout <= drain_timeout_stage;
    link_width_repeat <= width_repeat_stage;
    link_width_retries <= width_retries_stage;
    link_width_leader <= width_leader_stage;
  end

  // return stages
  always_ff @(posedge clk) begin
    done_tgl_stage <= link_done_tgl;
    width_stage <= link_width;
    busy_stage <= link_busy;
    wake_req_stage <= link_wake_req;
    min_ack_stage <= link_min_ack;
    events_stage <= link_events;
    dropped_stage <= link_dropped;
    width_fail_stage <= link_width_fail;

    top_done_tgl <= done_tgl_stage;
    top_width <= width_stage;
    top_busy <= busy_stage;
    top_wake_req <= wake_req_stage;
    top_min_ack <= min_ack_stage;
    top_events <= events_stage;
    top_dropped <= dropped_stage;
    top_width_fail <= width_fail_stage;
  end

endmodule
