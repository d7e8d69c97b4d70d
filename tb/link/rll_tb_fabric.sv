// Fabric side of the DUT: transmit driver with credit check, receive sink with delivery order check

`timescale 1ns / 1ps

module rll_tb_fabric (
  input  logic         clk,
  output logic         fab_tx_valid,
  output logic [223:0] fab_tx_payload,
  input  logic [2:0]   fab_tx_ready,
  input  logic         fab_rx_valid,
  input  logic [223:0] fab_rx_payload,
  output logic [2:0]   fab_rx_ready,
  input  logic [15:0]  phy_tx_lane_en,
  input  logic         ev_link_init,
  input  logic [6:0]   ev_dropped,
  input  logic         reinit
);

  import rll_tb_pkg::*;

  // Credits held per class, with returns counted as early as they can arrive. The split
  // between pool and reserves depends on the order of takes and returns inside the DUT,
  // so only bounds that hold for every order are checked.
  int           held [3];
  int unsigned  returns_seen [3];

  // ready history for the delivery rules
  logic [2:0]   ready_history [HISTORY];
  int           last_delivered_class;
  int unsigned  recent_take_edges [$];
  int unsigned  random_state;
  logic [15:0]  previous_lane_en;
  int unsigned  answer_wait_requests;
  int unsigned  answer_wait_answers;
  int unsigned  answer_wait_lane_changes;
  int unsigned  answer_wait_acks;
  bit           answer_wait;
  int unsigned  lane_change_edge;

  initial begin
    random_state = 32'hFAB00001;
    fab_tx_valid = 0;
    fab_tx_payload = '0;
    fab_rx_ready = '0;
    previous_lane_en = 16'hFFFF;
    answer_wait = 0;
    answer_wait_requests = 0;
    answer_wait_answers = 0;
    answer_wait_lane_changes = 0;
    answer_wait_acks = 0;
    lane_change_edge = 0;
    for (int i = 0; i < HISTORY; i++) begin
      ready_history[i] = '0;
    end
    clear_epoch();
  end

  task automatic clear_credits();
    for (int c = 0; c < 3; c++) begin
      held[c] = 0;
      returns_seen[c] = ref_returns[c];
    end
  endtask

  task automatic clear_delivered();
    for (int c = 0; c < 3; c++) begin
      delivered_count[c] = 0;
      delivery_head[c] = delivery_tail[c];
    end
  endtask

  task automatic clear_epoch();
    clear_credits();
    clear_delivered();
    take_next_seq = 0;
    dut_oldest = 0;
    for (int i = 0; i < 256; i++) begin
      take_valid[i] = 0;
    end
    recent_take_edges.delete();
    last_delivered_class = -1;
  endtask

  task automatic apply_returns();
    for (int c = 0; c < 3; c++) begin
      held[c] -= int'(ref_returns[c] - returns_seen[c]);
      returns_seen[c] = ref_returns[c];
    end
  endtask

  // Classes in a set can hold at most the pool and their own reserves.
  task automatic check_credits(input int class_index);
    int limit;
    int total;
    for (int set = 1; set < 8; set++) begin
      limit = 52;
      total = 0;
      for (int c = 0; c < 3; c++) begin
        if (set[c]) begin
          limit += 4;
          total += held[c];
        end
      end
      if (set[class_index] && total > limit) begin
        fail($sformatf("DUT took a class %0d flit without a credit: classes %b hold %0d of at most %0d",
                       class_index, 3'(set), total, limit));
        return;
      end
    end
  endtask

  task automatic take(input logic [223:0] payload);
    logic [1:0] class_index;
    class_index = payload[223:222];
    apply_returns();
    held[class_index]++;
    check_credits(int'(class_index));
    if (8'(take_next_seq - dut_oldest) >= 8'd64) begin
      fail("DUT holds more than 64 unacknowledged flits");
    end
    take_payload[take_next_seq] = payload;
    take_valid[take_next_seq] = 1;
    take_next_seq++;
    recent_take_edges.push_back(now);
    if (recent_take_edges.size() > 8) begin
      void'(recent_take_edges.pop_front());
    end
    sb_push(DIR_TO_FAR, class_index, payload);
    fab_takes++;
    fab_last_take_edge = now;
    if (fab_src_remaining > 0) begin
      fab_src_remaining--;
      if (fab_src_remaining == 0) begin
        fab_src_enable = 0;
      end
    end
  endtask

  // The far end reset: the DUT drops its window and numbers again from 0.
  task automatic new_epoch(input int unsigned dropped);
    logic [7:0]   unacked;
    int           renumbered;
    logic [223:0] payloads [$];
    unacked = take_next_seq - dut_oldest;
    renumbered = -1;
    for (int late = 0; late <= recent_take_edges.size(); late++) begin
      if (renumbered < 0 && 8'(unacked - late) == 8'(dropped)
          && (late == 0 || recent_take_edges[recent_take_edges.size() - late] + 6 >= now)) begin
        renumbered = late;
      end
    end
    if (renumbered < 0) begin
      fail($sformatf("ev_dropped %0d, but the DUT held %0d unacknowledged flits", dropped, unacked));
      renumbered = 0;
    end
    for (int i = renumbered; i > 0; i--) begin
      payloads.push_back(take_payload[8'(take_next_seq - i)]);
    end

    // flits taken before the drop and not yet delivered are lost by the rules
    for (int c = 0; c < 3; c++) begin
      for (int unsigned i = sb_head[DIR_TO_FAR][c]; i != sb_tail[DIR_TO_FAR][c]; i++) begin
        if (renumbered == 0
            || sb_ring[DIR_TO_FAR][c][i % SB_DEPTH].taken_edge < recent_take_edges[recent_take_edges.size() - renumbered]) begin
          sb_ring[DIR_TO_FAR][c][i % SB_DEPTH].lossable = 1'b1;
        end
      end
    end
    old_take_payload = take_payload;
    old_epoch_until = now + 400;
    clear_credits();
    clear_delivered();
    take_next_seq = 0;
    dut_oldest = 0;
    for (int i = 0; i < 256; i++) begin
      take_valid[i] = 0;
    end
    foreach (payloads[i]) begin
      take_payload[take_next_seq] = payloads[i];
      take_valid[take_next_seq] = 1;
      take_next_seq++;
      held[payloads[i][223:222]]++;
    end
    sb_fresh_after[DIR_TO_DUT] = now + 4;
    sb_fresh_taken[DIR_TO_DUT] = far_reset_edge;
  endtask

  // delivery rules for the ready seen three edges earlier
  task automatic check_delivery(input bit delivered, input logic [223:0] payload);
    int unsigned ready_edge;
    logic [2:0]  ready_mask;
    int          class_index;
    int          sure [3];
    int          maybe [3];
    bit          any_sure;
    int          candidate;
    ready_edge = now - 4;
    ready_mask = ready_history[ready_edge % HISTORY];
    class_index = delivered ? int'(payload[223:222]) : -1;

    for (int c = 0; c < 3; c++) begin
      sure[c] = 0;
      maybe[c] = 0;
      for (int unsigned i = ref_accepted_head[c]; i != ref_accepted_tail[c]; i++) begin
        if (ref_accepted_edge[c][i % 256] + 4 <= ready_edge) begin
          sure[c]++;
        end
        if (ref_accepted_edge[c][i % 256] <= ready_edge + 1) begin
          maybe[c]++;
        end
      end
    end
    any_sure = 0;
    for (int c = 0; c < 3; c++) begin
      if (ready_mask[c] && sure[c] > 0) begin
        any_sure = 1;
      end
    end

    if (delivered) begin
      if (class_index == 3) begin
        fail("DUT delivered a payload of class 3");
        return;
      end
      if (!ready_mask[class_index]) begin
        fail($sformatf("DUT delivered class %0d three edges after its ready was low", class_index));
      end
      if (maybe[class_index] == 0) begin
        fail($sformatf("DUT delivered class %0d id %0d that it had not received", class_index,
                       payload_id(payload)));
        return;
      end
      if (payload != ref_accepted_payload[class_index][ref_accepted_head[class_index] % 256]) begin
        fail($sformatf("DUT delivered class %0d id %0d, the next received was id %0d", class_index,
                       payload_id(payload),
                       payload_id(ref_accepted_payload[class_index][ref_accepted_head[class_index] % 256])));
      end

      // round robin from the class after the last one delivered
      if (last_delivered_class >= 0) begin
        for (int step = 1; step < 3; step++) begin
          candidate = (last_delivered_class + step) % 3;
          if (candidate == class_index) begin
            break;
          end
          if (ready_mask[candidate] && sure[candidate] > 0) begin
            fail($sformatf("DUT delivered class %0d ahead of ready class %0d (last class %0d)",
                           class_index, candidate, last_delivered_class));
          end
        end
      end
      ref_accepted_head[class_index]++;
      last_delivered_class = class_index;
    end
    else if (any_sure) begin
      fail($sformatf("DUT delivered nothing for ready %b with flits received", ready_mask));
    end
  endtask

  task automatic drive_tx(input bit taken);
    int           class_index;
    int           candidates [3];
    int           count;
    logic [2:0]   ready;
    ready = fab_tx_ready;
    if (!fab_src_enable) begin
      fab_tx_valid <= 1'b0;
      return;
    end
    if (!taken && fab_tx_valid && fab_tx_payload[223:222] != 2'd3 && ready[fab_tx_payload[223:222]]) begin
      return;
    end
    if (!random_percent(random_state, fab_src_percent)) begin
      fab_tx_valid <= 1'b0;
      return;
    end
    if (random_percent(random_state, fab_src_class3_percent)) begin
      fab_tx_valid <= 1'b1;
      fab_tx_payload <= make_payload(2'd3, 32'hFFFFFFFF, random_state);
      return;
    end
    count = 0;
    for (int c = 0; c < 3; c++) begin
      if (fab_src_class_mask[c] && ready[c]) begin
        candidates[count] = c;
        count++;
      end
    end
    if (count == 0) begin
      for (int c = 0; c < 3; c++) begin
        if (fab_src_class_mask[c]) begin
          candidates[count] = c;
          count++;
        end
      end
    end
    if (count == 0) begin
      fab_tx_valid <= 1'b0;
      return;
    end
    class_index = candidates[random_next(random_state) % count];
    fab_tx_valid <= 1'b1;
    fab_tx_payload <= make_payload(2'(class_index), sb_next_id[DIR_TO_FAR], random_state);
    sb_next_id[DIR_TO_FAR]++;
  endtask

  always @(posedge clk) begin
    bit         taken;
    logic [1:0] class_index;
    logic [2:0] next_ready;
    if (now == 1) begin
      random_state = random_state ^ (seed * 32'h01000193);
    end
    ready_history[now % HISTORY] = fab_rx_ready;
    taken = 0;

    if (!bench_armed) begin
      clear_epoch();
    end
    else if (dut_in_reset) begin
      if (now >= dut_reset_edge + RESET_SETTLE) begin
        if (fab_tx_ready != '0) begin
          fail("DUT fab_tx_ready high in reset");
        end
        if (fab_rx_valid) begin
          fail("DUT fab_rx_valid high in reset");
        end
      end
      clear_epoch();
    end
    else begin
      // a give-up clears sequence numbers and credits as a reset does
      if (reinit) begin
        clear_epoch();
        answer_wait = 0;
      end

      // transmit port
      class_index = fab_tx_payload[223:222];
      if (fab_tx_valid && class_index != 2'd3 && fab_tx_ready[class_index]) begin
        taken = 1;
        take(fab_tx_payload);
        if (!ref_running) begin
          fail("DUT took a flit before initialisation ended");
        end
      end
      if (fab_tx_ready != '0 && !ref_running && now > dut_release_edge + 2) begin
        fail("DUT fab_tx_ready high during initialisation");
      end
      if (fab_tx_ready != '0 && !ref_heard && now > dut_release_edge + 2) begin
        fail("DUT fab_tx_ready high before it received a flit without an init message");
      end
      if (fab_tx_ready != '0 && phy_tx_lane_en == 16'h0000 && previous_lane_en == 16'h0000) begin
        fail("DUT fab_tx_ready high in standby");
      end
      if (fab_tx_ready != '0 && dut_handles_far_reset() && now > ref_far_reset_edge + 8) begin
        fail("DUT fab_tx_ready high while it handles a far end reset");
      end
      if (fab_tx_ready != '0 && answer_wait) begin
        fail("DUT fab_tx_ready high while its width request waits for an answer");
      end

      // receive port
      if (fab_rx_valid) begin
        check_delivery(1, fab_rx_payload);
        sb_deliver(DIR_TO_DUT, fab_rx_payload);
        class_index = fab_rx_payload[223:222];
        fab_deliveries++;
        delivered_count[class_index]++;
        delivery_edges[class_index][delivery_tail[class_index] % 256] = now - 1;
        delivery_tail[class_index]++;
        if (phy_tx_lane_en == 16'h0000) begin
          fab_deliveries_in_standby++;
        end
      end
      else if (now > dut_release_edge + 8) begin
        check_delivery(0, '0);
      end

      // epoch after the far end reset
      if (ev_dropped != '0 && !ev_link_init) begin
        fail("ev_dropped nonzero without ev_link_init");
      end
      if (ev_link_init) begin
        new_epoch(32'(ev_dropped));
      end
    end

    for (int c = 0; c < 3; c++) begin
      delivered_history[c][(now - 1) % HISTORY] = delivered_count[c];
    end

    // a width request holds the port until it is answered
    // A lane change that reached the DUT while its request was still in its pipeline has
    // already answered that request.
    if (ref_lane_changes != answer_wait_lane_changes) begin
      lane_change_edge = now;
    end
    if (mon_width_requests != answer_wait_requests && now > lane_change_edge + 12) begin
      answer_wait = 1;
    end
    if (ref_width_answers != answer_wait_answers || ref_lane_changes != answer_wait_lane_changes
        || mon_width_acks != answer_wait_acks || dut_in_reset || now < far_reset_quiet_until) begin
      answer_wait = 0;
    end
    answer_wait_requests = mon_width_requests;
    answer_wait_answers = ref_width_answers;
    answer_wait_lane_changes = ref_lane_changes;
    answer_wait_acks = mon_width_acks;
    previous_lane_en = phy_tx_lane_en;

    drive_tx(taken);
    for (int c = 0; c < 3; c++) begin
      next_ready[c] = random_percent(random_state, fab_sink_percent[c]);
    end
    fab_rx_ready <= next_ready;
  end

endmodule
