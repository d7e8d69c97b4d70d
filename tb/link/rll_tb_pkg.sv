// Flit helpers, shared state and scoreboards of the rll_link testbench

`timescale 1ns / 1ps

package rll_tb_pkg;

  // flit fields
  localparam int CLASS_LCF = 3;

  localparam logic [1:0] INIT_NONE = 2'd0;
  localparam logic [1:0] INIT_REQUEST = 2'd1;
  localparam logic [1:0] INIT_ANSWER = 2'd2;

  localparam logic [2:0] WIDTH_NONE = 3'd0;
  localparam logic [2:0] WIDTH_REQUEST = 3'd1;
  localparam logic [2:0] WIDTH_ACK = 3'd2;
  localparam logic [2:0] WIDTH_REFUSE = 3'd3;

  localparam logic [1:0] WIDTH_STANDBY = 2'd0;
  localparam logic [1:0] WIDTH_QUARTER = 2'd1;
  localparam logic [1:0] WIDTH_HALF = 2'd2;
  localparam logic [1:0] WIDTH_FULL = 2'd3;

  // receiver verdicts
  typedef enum logic [3:0] {
    RX_NONE,
    RX_CRC_ERROR,
    RX_ACCEPT,
    RX_DUPLICATE,
    RX_AHEAD,
    RX_LCF,
    RX_INIT_REQUEST,
    RX_INIT_ANSWER,
    RX_IGNORED,
    RX_INIT_DROP
  } rx_kind_t;

  typedef struct packed {
    logic         valid;
    logic         crc_ok;
    rx_kind_t     kind;
    logic         nak_start;
    logic         far_reset;
    logic [255:0] flit;
  } rx_event_t;

  // scoreboard entry
  typedef struct packed {
    logic [223:0] payload;
    int unsigned  taken_edge;
    logic         lossable;
  } sb_entry_t;

  localparam int DIR_TO_FAR = 0;
  localparam int DIR_TO_DUT = 1;

  localparam int HISTORY = 1024;

  // clocks from rst_n low until the DUT outputs must show their reset values
  localparam int RESET_SETTLE = 5;

  // clocks from the edge that takes rst_n low (or high) to the outputs' change: the input
  // register and the output registers
  localparam int RESET_PORT_DELAY = 2;

  // run control
  int unsigned now;
  bit          bench_armed;
  int unsigned error_count;
  int unsigned seed;
  bit          verbose;

  int unsigned cfg_replay_timeout;
  int unsigned cfg_nak_repeat;
  int unsigned cfg_drain_timeout;
  int unsigned cfg_width_repeat;
  int unsigned cfg_width_retries;
  bit          dut_leader;

  bit          dut_in_reset;
  int unsigned dut_reset_edge;
  int unsigned dut_release_edge;

  // far end control and status
  bit          far_reset;
  bit          far_src_enable;
  logic [2:0]  far_src_class_mask;
  int unsigned far_src_percent;
  int unsigned far_sink_percent [3];
  logic [1:0]  far_min_width;
  int unsigned far_resp_delay;
  bit          far_pause;
  bit          far_cmd_valid;
  logic [1:0]  far_cmd_width;
  bit          far_cmd_on_dut_request;
  bit          far_cmd_on_standby;
  bit          far_repeat_now;
  int          far_src_remaining;
  int unsigned far_reset_edge;
  int unsigned far_reset_quiet_until;

  bit          far_running;
  logic [1:0]  far_tx_width;
  int unsigned far_wstate;
  int unsigned far_rx_buffered;
  int unsigned far_unacked;
  int unsigned far_crc_errors;
  int unsigned far_nak_starts;
  int unsigned far_requests_sent;
  int unsigned far_requests_received;
  int unsigned far_acks_received;
  logic [1:0]  far_last_ack_width;
  int unsigned far_refuses_received;
  int unsigned far_acks_sent;
  int unsigned far_refuses_sent;
  int unsigned far_abandons;
  int unsigned far_timeouts;
  int unsigned far_resets_processed;
  int unsigned far_dropped;
  int unsigned far_takes;
  int unsigned far_deliveries;
  int unsigned far_lcfs_sent;
  int unsigned far_credits_held;
  int          far_pool;
  int          far_free [3];
  bit          far_nak_now;
  bit          far_init_now;
  int unsigned far_init_requests;
  int unsigned far_init_answers;
  logic [1:0]  far_tag_mask;
  bit          far_inject_valid;
  bit          far_keep_copy;
  // intervals between the DUT's init requests less cfg_width_repeat, for the run's report
  int          mon_init_gaps = 0;
  int          mon_init_gap_least = 1000000;
  int          mon_init_gap_most = -1000000;
  bit          far_copy_now;
  bit          far_copy_before_answer;
  logic [2:0]  far_inject_message;
  logic [1:0]  far_inject_value;
  logic [1:0]  far_inject_tag;
  logic [1:0]  far_own_tag;
  int unsigned far_copies_sent;

  // channel control, index 0 towards the far end and 1 towards the DUT
  localparam int HIT_NONE = 0;
  localparam int HIT_DATA = 1;
  localparam int HIT_LCF = 2;
  localparam int HIT_LCF_NAK = 3;
  localparam int HIT_LCF_WIDTH = 4;
  localparam int HIT_LCF_CREDIT = 5;
  localparam int HIT_LCF_INIT_ANSWER = 6;
  localparam int HIT_LCF_REQUEST = 7;

  localparam int ACT_CORRUPT = 0;
  localparam int ACT_DROP = 1;
  localparam int ACT_DROP_LAST_BEAT = 2;

  int unsigned chan_hit_kind [2];
  int unsigned chan_hit_count [2];
  int unsigned chan_action [2];
  int unsigned chan_drop_nak_until [2];
  int unsigned chan_random_per_10k [2];
  int unsigned chan_hits [2];
  bit          chan_cut [2];

  // DUT fabric control and status
  bit          fab_src_enable;
  logic [2:0]  fab_src_class_mask;
  int unsigned fab_src_percent;
  int unsigned fab_src_class3_percent;
  int          fab_src_remaining;
  int unsigned fab_sink_percent [3];
  int unsigned fab_takes;
  int unsigned fab_deliveries;
  int unsigned fab_last_take_edge;
  int unsigned fab_deliveries_in_standby;
  logic [223:0] take_payload [256];
  bit          take_valid [256];
  logic [7:0]  take_next_seq;
  logic [7:0]  dut_oldest;
  logic [223:0] old_take_payload [256];
  int unsigned old_epoch_until;
  logic [7:0]  delivered_count [3];
  logic [7:0]  delivered_history [3][HISTORY];
  int unsigned delivery_edges [3][256];
  int unsigned delivery_head [3];
  int unsigned delivery_tail [3];

  // reference of the DUT receiver
  logic [7:0]  ref_ack_history [HISTORY];
  logic [7:0]  ref_expected_history [HISTORY];
  bit          ref_nak_history [HISTORY];
  bit          ref_running;
  bit          ref_heard;
  int unsigned ref_heard_edge;
  int unsigned ref_crc_errors;
  int unsigned ref_accepts;
  int unsigned ref_answer_edge;
  int unsigned ref_far_resets;
  int unsigned ref_far_reset_edge;
  int unsigned ref_nak_count;
  int unsigned ref_nak_edge;
  logic [7:0]  ref_nak_seq;
  int unsigned ref_nak_starts;
  int unsigned ref_last_nak_start_edge;
  int unsigned ref_returns [3];
  int unsigned ref_accepted_edge [3][256];
  logic [223:0] ref_accepted_payload [3][256];
  int unsigned ref_accepted_head [3];
  int unsigned ref_accepted_tail [3];
  int unsigned ref_width_answers;
  int unsigned ref_width_request_edge;
  int unsigned ref_width_requests;
  logic [1:0]  ref_width_request_tag;
  int unsigned ref_retire_edge;
  int unsigned ref_lane_changes;

  // monitor of the DUT transmitter
  int unsigned mon_flits;
  bit          mon_ack_exact;
  int unsigned mon_first_sends;
  int unsigned mon_replays;
  int unsigned mon_lcfs;
  int unsigned mon_naks;
  int unsigned mon_width_changes;
  int unsigned mon_width_change_edge;
  int unsigned mon_old_flits;
  int unsigned mon_plain_lcf_edge;
  int unsigned mon_last_activity_edge;
  logic [1:0]  mon_width;
  string       mon_last_flit;
  int unsigned mon_data_edge [256];
  int unsigned mon_width_requests;
  int unsigned mon_width_acks;
  int unsigned mon_width_refuses;
  int unsigned mon_width_refuse_edge;
  int unsigned mon_init_requests;
  int unsigned mon_init_answers;
  int unsigned mon_init_answer_edge;
  int unsigned mon_init_request_edge;
  int unsigned mon_width_request_edge;
  logic [1:0]  mon_request_tag;
  int unsigned mon_width_answer_edge;
  logic [1:0]  mon_last_ack_value;
  logic [1:0]  mon_last_ack_tag;
  int unsigned width_fails_expected;

  // coordinator stand-in
  bit          coord_grant_valid;
  logic [1:0]  coord_grant_width;
  logic [1:0]  coord_min_width;
  int          coord_expect_width;
  bit          coord_outstanding;
  bit          coord_auto_wake;
  int unsigned coord_grants;
  int unsigned coord_grant_edge;
  int unsigned coord_done_edge;
  int unsigned coord_dones;
  int unsigned coord_timeout;
  int unsigned coord_busy_quiet;
  int unsigned coord_busy_limit;

  // from a give-up until the trackers start again
  bit          give_up_pending;

  // pm_busy falling ahead of the init answer to a far-end reset
  int unsigned answer_leads;
  int unsigned answer_lead_most;

  // transmit staging, seen only where tb/link/rll_tb_stage_check.sv is bound into the converter
  bit          stage_checked;
  int unsigned stage_most;
  int unsigned stage_pushes;
  int unsigned stage_pops;
  int unsigned stage_nak_flushes;
  int unsigned stage_standby_flushes;

  // power-state controller, seen only where tb/link/rll_tb_psc_probe.sv is bound into it
  bit          psc_probed;
  bit          psc_report;
  int unsigned psc_state;
  bit          psc_far_known;
  logic [1:0]  psc_far_tag;
  int unsigned psc_requests;
  int unsigned psc_request_edge;
  logic [1:0]  psc_request_tag;
  int unsigned psc_request_state;
  bit          psc_request_far_known;
  logic [1:0]  psc_request_far_tag;
  logic [1:0]  psc_request_target;
  logic [1:0]  psc_request_tx_width;
  logic [1:0]  psc_target_width;
  logic [1:0]  psc_tx_width;
  bit          psc_switch_pending;
  bit          psc_width_pending;
  logic [2:0]  psc_out_message;
  logic [1:0]  psc_out_value;
  logic [1:0]  psc_out_tag;
  int unsigned psc_standby_hold_edge;
  localparam int PSC_TRACE_DEPTH = 32;
  string       psc_trace [PSC_TRACE_DEPTH];

  // scoreboards, index DIR_TO_FAR or DIR_TO_DUT
  // Rings rather than arrays of queues, whose methods some simulators apply to a copy.
  localparam int SB_DEPTH = 1024;
  sb_entry_t   sb_ring [2][3][SB_DEPTH];
  int unsigned sb_head [2][3];
  int unsigned sb_tail [2][3];
  int unsigned sb_next_id [2];
  int unsigned sb_lost [2];
  int unsigned sb_delivered [2];
  int unsigned sb_fresh_after [2];
  int unsigned sb_fresh_taken [2];

  // Four-state simulators start every variable at X, so the shared state is set before the first edge.
  function automatic void init_state();
    far_src_class_mask = 3'b111;
    far_min_width = WIDTH_STANDBY;
    far_cmd_width = WIDTH_FULL;
    far_tx_width = WIDTH_FULL;
    far_last_ack_width = WIDTH_FULL;
    fab_src_class_mask = 3'b111;
    take_next_seq = 0;
    dut_oldest = 0;
    ref_nak_seq = 0;
    mon_width = WIDTH_FULL;
    coord_grant_width = WIDTH_FULL;
    coord_min_width = WIDTH_STANDBY;
    far_tag_mask = 2'b11;
    far_own_tag = 0;
    ref_width_request_tag = 0;
    psc_far_tag = 0;
    psc_request_tag = 0;
    for (int i = 0; i < 256; i++) begin
      take_payload[i] = '0;
      old_take_payload[i] = '0;
      take_valid[i] = 0;
      mon_data_edge[i] = 0;
    end
    for (int c = 0; c < 3; c++) begin
      delivered_count[c] = 0;
      for (int i = 0; i < HISTORY; i++) begin
        delivered_history[c][i] = 0;
      end
    end
    for (int i = 0; i < HISTORY; i++) begin
      ref_ack_history[i] = 8'd255;
      ref_expected_history[i] = 0;
      ref_nak_history[i] = 0;
    end
  endfunction

  // from the far end's init request until the DUT's answer
  function automatic bit dut_handles_far_reset();
    return ref_far_reset_edge != 0 && mon_init_answer_edge < ref_far_reset_edge;
  endfunction

  // checks
  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at edge %0d: %s", now, message);
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    if (verbose) begin
      $display("%0d: %s", now, message);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // random numbers, xorshift so that every simulator sees the same stimulus
  function automatic int unsigned random_next(inout int unsigned state);
    if (state == 0) begin
      state = 32'h9E3779B9;
    end
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit random_percent(inout int unsigned state, input int unsigned percent);
    return (random_next(state) % 100) < percent;
  endfunction

  // CRC-16/IBM-3740 over the lowest count bits, most significant bit first
  function automatic logic [15:0] crc16_bits(input logic [239:0] bits, input int count);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = count - 1; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16(input logic [239:0] body);
    return crc16_bits(body, 240);
  endfunction

  function automatic bit crc_good(input logic [255:0] flit);
    return crc16(flit[239:0]) == flit[255:240];
  endfunction

  function automatic logic [255:0] make_data(input logic [7:0] ack, input logic [7:0] seq,
                                             input logic [223:0] payload);
    logic [239:0] body;
    body = {ack, seq, payload};
    return {crc16(body), body};
  endfunction

  function automatic logic [255:0] make_lcf(input logic [7:0] ack, input logic [7:0] seq,
                                            input logic [1:0] init, input logic [1:0] width_value,
                                            input logic [2:0] width_message, input logic [1:0] width_tag,
                                            input logic nak,
                                            input logic [7:0] nak_seq, input logic [7:0] count2,
                                            input logic [7:0] count1, input logic [7:0] count0);
    logic [239:0] body;
    body = '0;
    body[239:232] = ack;
    body[231:224] = seq;
    body[223:222] = 2'd3;
    body[41:40] = width_tag;
    body[39:38] = init;
    body[37:36] = width_value;
    body[35:33] = width_message;
    body[32] = nak;
    body[31:24] = nak_seq;
    body[23:16] = count2;
    body[15:8] = count1;
    body[7:0] = count0;
    return {crc16(body), body};
  endfunction

  // field access
  function automatic logic [7:0] flit_ack(input logic [255:0] flit);
    return flit[239:232];
  endfunction

  function automatic logic [7:0] flit_seq(input logic [255:0] flit);
    return flit[231:224];
  endfunction

  function automatic logic [1:0] flit_class(input logic [255:0] flit);
    return flit[223:222];
  endfunction

  function automatic bit is_lcf(input logic [255:0] flit);
    return flit[223:222] == 2'd3;
  endfunction

  function automatic logic [1:0] lcf_init(input logic [255:0] flit);
    return flit[39:38];
  endfunction

  function automatic logic [1:0] lcf_width_value(input logic [255:0] flit);
    return flit[37:36];
  endfunction

  function automatic logic [2:0] lcf_width_message(input logic [255:0] flit);
    return flit[35:33];
  endfunction

  function automatic logic [1:0] lcf_width_tag(input logic [255:0] flit);
    return flit[41:40];
  endfunction

  function automatic bit lcf_nak(input logic [255:0] flit);
    return flit[32];
  endfunction

  function automatic logic [7:0] lcf_nak_seq(input logic [255:0] flit);
    return flit[31:24];
  endfunction

  function automatic logic [7:0] lcf_count(input logic [255:0] flit, input int class_index);
    return flit[8 * class_index +: 8];
  endfunction

  // widths
  function automatic logic [15:0] lanes_of(input logic [1:0] code);
    case (code)
      WIDTH_FULL: return 16'hFFFF;
      WIDTH_HALF: return 16'h00FF;
      WIDTH_QUARTER: return 16'h000F;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic int beats_of(input logic [1:0] code);
    case (code)
      WIDTH_FULL: return 1;
      WIDTH_HALF: return 2;
      WIDTH_QUARTER: return 4;
      default: return 0;
    endcase
  endfunction

  // -1 for a lane pattern that is no width
  function automatic int code_of(input logic [15:0] lane_en);
    case (lane_en)
      16'hFFFF: return 3;
      16'h00FF: return 2;
      16'h000F: return 1;
      16'h0000: return 0;
      default: return -1;
    endcase
  endfunction

  function automatic logic [1:0] wider(input logic [1:0] a, input logic [1:0] b);
    return a > b ? a : b;
  endfunction

  // states of rll_psc, in the order of its enumeration
  function automatic string psc_state_name(input int unsigned state);
    case (state)
      0: return "INIT";
      1: return "RUN";
      2: return "DRAIN";
      3: return "REQUEST";
      4: return "RESPOND";
      5: return "FAR_RESET";
      6: return "GIVE_UP";
      default: return "unknown";
    endcase
  endfunction

  function automatic logic [255:0] beat_of(input logic [255:0] flit, input logic [1:0] code,
                                           input int beat);
    case (code)
      WIDTH_HALF: return {128'd0, flit[128 * beat +: 128]};
      WIDTH_QUARTER: return {192'd0, flit[64 * beat +: 64]};
      default: return flit;
    endcase
  endfunction

  // sequence numbers
  function automatic logic [7:0] seq_distance(input logic [7:0] from, input logic [7:0] to);
    return to - from;
  endfunction

  // seq lies 1 to 128 behind expected
  function automatic bit seq_behind(input logic [7:0] seq, input logic [7:0] expected);
    logic [7:0] distance;
    distance = expected - seq;
    return distance >= 1 && distance <= 128;
  endfunction

  function automatic bit seq_ahead(input logic [7:0] seq, input logic [7:0] expected);
    logic [7:0] distance;
    distance = seq - expected;
    return distance >= 1 && distance <= 127;
  endfunction

  // payloads carry the class, a serial number and random filler
  function automatic logic [223:0] make_payload(input logic [1:0] class_index, input int unsigned id,
                                                inout int unsigned state);
    logic [223:0] payload;
    for (int i = 0; i < 7; i++) begin
      payload[32 * i +: 32] = random_next(state);
    end
    payload[223:222] = class_index;
    payload[221:190] = id;
    return payload;
  endfunction

  function automatic int unsigned payload_id(input logic [223:0] payload);
    return payload[221:190];
  endfunction

  // scoreboard
  function automatic void sb_push(input int direction, input logic [1:0] class_index,
                                  input logic [223:0] payload);
    sb_entry_t entry;
    if (sb_tail[direction][class_index] - sb_head[direction][class_index] >= SB_DEPTH) begin
      fail("scoreboard full");
      return;
    end
    entry.payload = payload;
    entry.taken_edge = now;
    entry.lossable = 1'b0;
    sb_ring[direction][class_index][sb_tail[direction][class_index] % SB_DEPTH] = entry;
    sb_tail[direction][class_index]++;
  endfunction

  // A reset may lose every flit in flight, so all pending entries become lossable.
  function automatic void sb_mark_lossable();
    sb_mark_direction_lossable(DIR_TO_FAR);
    sb_mark_direction_lossable(DIR_TO_DUT);
  endfunction

  function automatic void sb_mark_direction_lossable(input int direction);
    for (int class_index = 0; class_index < 3; class_index++) begin
      for (int unsigned i = sb_head[direction][class_index]; i != sb_tail[direction][class_index]; i++) begin
        sb_ring[direction][class_index][i % SB_DEPTH].lossable = 1'b1;
      end
    end
  endfunction

  function automatic void sb_deliver(input int direction, input logic [223:0] payload);
    int unsigned found;
    bit          present;
    logic [1:0]  class_index;
    sb_entry_t   entry;
    string       where;
    class_index = payload[223:222];
    where = direction == DIR_TO_FAR ? "far end" : "DUT";
    if (class_index == 2'd3) begin
      fail($sformatf("%s delivered a payload of class 3 (id %0d)", where, payload_id(payload)));
      return;
    end
    present = 0;
    found = 0;
    for (int unsigned i = sb_head[direction][class_index]; i != sb_tail[direction][class_index]; i++) begin
      if (!present && sb_ring[direction][class_index][i % SB_DEPTH].payload == payload) begin
        present = 1;
        found = i;
      end
    end
    if (!present) begin
      fail($sformatf("%s delivered class %0d id %0d that is not pending (duplicate or corrupt)",
                     where, class_index, payload_id(payload)));
      return;
    end
    while (sb_head[direction][class_index] != found) begin
      entry = sb_ring[direction][class_index][sb_head[direction][class_index] % SB_DEPTH];
      if (!entry.lossable) begin
        fail($sformatf("%s skipped class %0d id %0d (delivered id %0d)", where, class_index,
                       payload_id(entry.payload), payload_id(payload)));
      end
      sb_lost[direction]++;
      sb_head[direction][class_index]++;
    end
    entry = sb_ring[direction][class_index][found % SB_DEPTH];
    if (now > sb_fresh_after[direction] && entry.taken_edge < sb_fresh_taken[direction]) begin
      fail($sformatf("%s delivered class %0d id %0d, sent before the far end reset", where,
                     class_index, payload_id(payload)));
    end
    sb_head[direction][class_index]++;
    sb_delivered[direction]++;
  endfunction

  // entries that must still be delivered
  function automatic int unsigned sb_pending(input int direction);
    int unsigned count;
    count = 0;
    for (int class_index = 0; class_index < 3; class_index++) begin
      for (int unsigned i = sb_head[direction][class_index]; i != sb_tail[direction][class_index]; i++) begin
        count += sb_ring[direction][class_index][i % SB_DEPTH].lossable ? 0 : 1;
      end
    end
    return count;
  endfunction

  function automatic void sb_final_check();
    sb_entry_t entry;
    for (int direction = 0; direction < 2; direction++) begin
      for (int class_index = 0; class_index < 3; class_index++) begin
        for (int unsigned i = sb_head[direction][class_index]; i != sb_tail[direction][class_index]; i++) begin
          entry = sb_ring[direction][class_index][i % SB_DEPTH];
          if (entry.lossable) begin
            sb_lost[direction]++;
          end
          else begin
            fail($sformatf("%s class %0d id %0d taken at edge %0d was never delivered",
                           direction == DIR_TO_FAR ? "DUT to far end" : "far end to DUT",
                           class_index, payload_id(entry.payload), entry.taken_edge));
          end
        end
        sb_head[direction][class_index] = sb_tail[direction][class_index];
      end
    end
  endfunction

endpackage
