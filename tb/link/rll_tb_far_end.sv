// Far end of the link: the link protocol as a behavioural model, with its own fabric source and sink

`timescale 1ns / 1ps

module rll_tb_far_end (
  input  logic         clk,
  input  logic         model_reset,
  output logic         tx_valid,
  output logic [255:0] tx_data,
  output logic [15:0]  tx_lane_en,
  input  logic         rx_valid,
  input  logic [255:0] rx_data,
  input  logic [15:0]  rx_lane_en
);

  import rll_tb_pkg::*;

  localparam int W_IDLE = 0;
  localparam int W_REQUEST_DRAIN = 1;
  localparam int W_REQUEST_WAIT = 2;
  localparam int W_RESPOND_DRAIN = 3;

  // receiver
  rx_event_t   rx_event;
  logic        rx_running;
  logic [7:0]  rx_expected;
  logic [7:0]  rx_ack;
  logic        rx_nak_outstanding;
  logic        rx_nak_due;
  logic [11:0] nak_repeat;

  assign nak_repeat = 12'(cfg_nak_repeat);

  rll_tb_receiver u_receiver (
    .clk             (clk),
    .end_reset       (model_reset),
    .nak_repeat      (nak_repeat),
    .guard_clocks    (0),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_lane_en      (rx_lane_en),
    .rx_event        (rx_event),
    .running         (rx_running),
    .expected        (rx_expected),
    .ack             (rx_ack),
    .nak_outstanding (rx_nak_outstanding),
    .nak_due         (rx_nak_due)
  );

  // transmitter
  logic [7:0]   next_seq;
  logic [7:0]   send_seq;
  logic [7:0]   oldest;
  logic [223:0] replay_payload [256];
  int unsigned  replay_timer;

  // credits for the DUT receive buffer
  int           pool;
  int           reserve [3];
  int           held [3];

  // credit returns of the own receive buffer
  logic [7:0]   delivered_count [3];
  logic [7:0]   last_count [3];
  int unsigned  unreported;
  int unsigned  report_wait;
  logic [7:0]   ack_reported;

  // pending LCF content
  bit           nak_pending;
  bit           init_request_pending;
  bit           init_answer_pending;
  int unsigned  init_timer;
  logic [2:0]   width_message;
  logic [1:0]   width_value;

  // width
  logic [1:0]   width;
  bit           switch_pending;
  bit           switch_after_lcf;
  logic [1:0]   switch_to;
  int           wstate;
  logic [1:0]   target;
  int unsigned  drain_timer;
  int unsigned  repeat_timer;
  int unsigned  delay_timer;
  logic [15:0]  last_rx_lane_en;
  int unsigned  dut_requests_seen;

  // tags of the own requests and the last answer given
  logic [1:0]   own_tag;
  logic [1:0]   request_tag;
  logic [1:0]   message_tag;
  logic [1:0]   respond_tag;
  bit           answered_known;
  logic [1:0]   answered_tag;

  // a copy of an own request kept back, to be sent late
  bit           copy_saved;
  bit           copy_pending;
  logic [1:0]   copy_value;
  logic [1:0]   copy_tag;

  // port opening and refresh
  bit           heard;
  bit           hello_pending;
  int unsigned  refresh_timer;

  // reset of the DUT seen while running
  bit           reset_pending;

  // beats going out
  logic [255:0] flit_out;
  logic [1:0]   flit_width;
  int           beats_out;
  int           beat_index;

  // receive buffer and sink
  logic [223:0] buffer [3][128];
  int unsigned  buffer_head [3];
  int unsigned  buffer_tail [3];
  int unsigned  buffer_count;
  int           sink_last;
  int unsigned  random_state;

  initial begin
    random_state = 32'h5EED0001;

    // A kept copy stands for one still in the channel, so the far end's reset leaves it.
    copy_saved = 0;
    copy_pending = 0;
    copy_value = 0;
    copy_tag = 0;
    own_reset();
    tx_valid = 0;
    tx_data = '0;
    tx_lane_en = 16'hFFFF;
  end

  task automatic clear_state();
    next_seq = 0;
    send_seq = 0;
    oldest = 0;
    replay_timer = 0;
    pool = 52;
    for (int c = 0; c < 3; c++) begin
      reserve[c] = 4;
      held[c] = 0;
      delivered_count[c] = 0;
      last_count[c] = 0;
    end
    unreported = 0;
    report_wait = 0;
    ack_reported = 8'd255;
    nak_pending = 0;
    width_message = WIDTH_NONE;
    width_value = 0;
    switch_pending = 0;
    switch_after_lcf = 0;
    switch_to = WIDTH_FULL;
    wstate = W_IDLE;
    target = WIDTH_FULL;
    drain_timer = 0;
    repeat_timer = 0;
    delay_timer = 0;
    reset_pending = 0;
    message_tag = 0;
    respond_tag = 0;
    answered_known = 0;
    answered_tag = 0;
    heard = 0;
    hello_pending = 0;
    refresh_timer = 0;
  endtask

  task automatic own_reset();
    clear_state();
    own_tag = 0;
    request_tag = 0;
    far_own_tag = 0;
    init_request_pending = 1;
    init_answer_pending = 0;
    init_timer = 0;
    width = WIDTH_FULL;
    beats_out = 0;
    beat_index = 0;
    for (int c = 0; c < 3; c++) begin
      buffer_head[c] = 0;
      buffer_tail[c] = 0;
    end
    buffer_count = 0;
    sink_last = 2;
    last_rx_lane_en = 16'hFFFF;
    dut_requests_seen = mon_width_requests;
  endtask

  // A requester waits for its acks only, a responder also for its returns to be reported.
  function automatic bit acked();
    return oldest == next_seq && send_seq == next_seq;
  endfunction

  function automatic bit responder_drained();
    return acked() && unreported == 0;
  endfunction

  function automatic bit lcf_needed();
    if (!rx_running) begin
      return init_request_pending || init_answer_pending || copy_pending;
    end
    if (reset_pending) begin
      return 0;
    end
    return nak_pending || width_message != WIDTH_NONE || init_answer_pending || hello_pending || copy_pending
           || unreported >= 16
           || (report_wait >= 32 * beats_of(width) && (unreported > 0 || ack_reported != rx_ack))
           || (wstate == W_RESPOND_DRAIN && unreported > 0) || refresh_timer >= cfg_width_repeat;
  endfunction

  // acks and NAKs
  task automatic take_ack(input logic [7:0] ack_value);
    logic [7:0] unacked;
    unacked = next_seq - oldest;
    if (8'(ack_value - oldest) < unacked) begin
      oldest = ack_value + 8'd1;
      replay_timer = 0;
    end
  endtask

  task automatic take_nak(input logic [7:0] nak_seq);
    logic [7:0] unacked;
    unacked = next_seq - oldest;
    if (8'(nak_seq - oldest) <= unacked) begin
      if (nak_seq != oldest) begin
        replay_timer = 0;
      end
      oldest = nak_seq;
      send_seq = nak_seq;
    end
  endtask

  task automatic take_credits(input logic [255:0] flit);
    logic [7:0] difference;
    for (int c = 0; c < 3; c++) begin
      difference = lcf_count(flit, c) - last_count[c];
      last_count[c] = lcf_count(flit, c);
      if (int'(difference) > held[c]) begin
        fail($sformatf("DUT returned %0d class %0d credits with only %0d flits held", difference, c,
                       held[c]));
        held[c] = int'(difference);
      end
      held[c] -= int'(difference);
      for (int i = 0; i < int'(difference); i++) begin
        if (reserve[c] < 4) begin
          reserve[c]++;
        end
        else begin
          pool++;
        end
      end
    end
  endtask

  // width protocol
  task automatic begin_switch(input logic [1:0] code);
    if (code != width) begin
      switch_pending = 1;
      switch_to = code;
    end
  endtask

  task automatic send_width(input logic [2:0] message, input logic [1:0] value, input logic [1:0] tag);
    note($sformatf("far end sends width message %0d value %0d tag %0d", message, value, tag));
    width_message = message;
    width_value = value;
    message_tag = tag;
    if (message == WIDTH_ACK) begin
      far_acks_sent++;
    end
    if (message == WIDTH_REFUSE) begin
      far_refuses_sent++;
    end
    if (message == WIDTH_REQUEST) begin
      far_requests_sent++;
      if (far_keep_copy) begin
        far_keep_copy = 0;
        copy_saved = 1;
        copy_value = value;
        copy_tag = tag;
      end
    end
  endtask

  // an answer, whose tag marks a repeat of the same request
  task automatic answer(input logic [2:0] message, input logic [1:0] value, input logic [1:0] tag);
    send_width(message, value, tag);
    answered_known = 1;
    answered_tag = tag;
  endtask

  // An answer ends the request, and a repeat not yet sent is dropped.
  task automatic end_request();
    wstate = W_IDLE;
    if (width_message == WIDTH_REQUEST) begin
      width_message = WIDTH_NONE;
    end
  endtask

  // As in the DUT, an end whose own request is answered forgets the far end's tag, so that
  // the DUT's next request is new even when its tag wrapped onto the one answered last.
  task automatic own_request_answered();
    end_request();
    drop_queued();
    answered_known = 0;
  endtask

  task automatic request_width(input logic [1:0] code);
    if (!rx_running || reset_pending) begin
      return;
    end
    if (code == width && !switch_pending) begin
      return;
    end
    note($sformatf("far end asks for width %0d", code));
    wstate = W_REQUEST_DRAIN;
    target = code;
    drain_timer = 0;
  endtask

  task automatic respond(input logic [1:0] requested, input logic [1:0] tag);
    logic [1:0] agreed;
    logic [1:0] held;
    note($sformatf("far end receives request %0d tag %0d in state %0d at width %0d", requested, tag,
                   wstate, width));
    far_requests_received++;
    if (reset_pending) begin
      return;
    end

    // Crossed requests: the leader ignores the follower's request, and the follower gives up
    // its own request for a new one and answers as a responder.
    if (wstate == W_REQUEST_WAIT && !dut_leader) begin
      return;
    end

    // A repeat gets an acknowledge of the width held, except in standby or on the way there.
    if (answered_known && tag == answered_tag) begin
      held = switch_pending || switch_after_lcf ? switch_to : width;
      if (width != WIDTH_STANDBY && held != WIDTH_STANDBY) begin
        send_width(WIDTH_ACK, held, tag);
      end
      return;
    end
    if (wstate == W_REQUEST_WAIT) begin
      end_request();
    end
    if (wstate == W_RESPOND_DRAIN) begin
      return;
    end

    if (wstate == W_REQUEST_DRAIN) begin
      wstate = W_IDLE;
    end

    agreed = wider(requested, far_min_width);
    if (agreed == width && !switch_pending && !switch_after_lcf) begin
      answer(WIDTH_ACK, agreed, tag);
    end
    else if (!switch_pending && !switch_after_lcf) begin
      wstate = W_RESPOND_DRAIN;
      target = agreed;
      respond_tag = tag;
      drain_timer = 0;
      delay_timer = far_resp_delay;
    end
  endtask

  task automatic width_control();
    case (wstate)
      W_REQUEST_DRAIN: begin
        if (acked()) begin
          // A request from standby goes out at the requested width.
          if (width == WIDTH_STANDBY) begin
            begin_switch(target);
          end
          own_tag = (own_tag + 2'd1) & far_tag_mask;
          request_tag = own_tag;
          far_own_tag = own_tag;
          send_width(WIDTH_REQUEST, target, request_tag);
          wstate = W_REQUEST_WAIT;
          repeat_timer = 0;
        end
        else begin
          drain_timer++;
          if (drain_timer > cfg_drain_timeout) begin
            note("far end abandons its request: drain timeout");
            wstate = W_IDLE;
            far_abandons++;
          end
        end
      end
      W_REQUEST_WAIT: begin
        repeat_timer++;
        if (repeat_timer >= cfg_width_repeat || far_repeat_now) begin
          repeat_timer = 0;
          far_repeat_now = 0;
          send_width(WIDTH_REQUEST, target, request_tag);
        end
      end
      W_RESPOND_DRAIN: begin
        if (responder_drained()) begin
          if (target == WIDTH_STANDBY && buffer_count > 0) begin
            answer(WIDTH_REFUSE, width, respond_tag);
            wstate = W_IDLE;
          end
          else if (delay_timer > 0) begin
            delay_timer--;
          end
          else begin
            if (width == WIDTH_STANDBY) begin
              begin_switch(target);
            end
            else begin
              switch_after_lcf = 1;
              switch_to = target;
            end
            answer(WIDTH_ACK, target, respond_tag);
            wstate = W_IDLE;
          end
        end
        else begin
          drain_timer++;
          if (drain_timer > cfg_drain_timeout) begin
            answer(WIDTH_REFUSE, width, respond_tag);
            wstate = W_IDLE;
          end
        end
      end
      default: ;
    endcase
  endtask

  // received flits
  task automatic take_event(input rx_event_t received);
    logic [255:0] flit;
    logic [1:0]   class_index;
    if (!received.valid) begin
      return;
    end
    flit = received.flit;

    // the first plain flit opens the fabric port
    if (!heard && received.crc_ok && (received.kind == RX_ACCEPT || received.kind == RX_DUPLICATE
                                      || received.kind == RX_AHEAD || received.kind == RX_LCF)) begin
      heard = 1;
      hello_pending = 1;
    end

    case (received.kind)
      RX_CRC_ERROR: begin
        far_crc_errors++;
      end
      RX_INIT_ANSWER: begin
        hello_pending = 1;
      end
      RX_INIT_REQUEST: begin
        if (received.far_reset) begin
          reset_pending = 1;
          sb_mark_lossable();
        end
        else begin
          init_answer_pending = 1;
        end
      end
      RX_ACCEPT: begin
        class_index = flit_class(flit);
        if (buffer_count >= 64) begin
          fail("DUT sent a flit beyond the credits of the far end's receive buffer");
        end
        else begin
          buffer[class_index][buffer_tail[class_index] % 128] = flit[223:0];
          buffer_tail[class_index]++;
          buffer_count++;
        end
        take_ack(flit_ack(flit));
      end
      RX_DUPLICATE, RX_AHEAD: begin
        take_ack(flit_ack(flit));
      end
      RX_LCF: begin
        take_ack(flit_ack(flit));
        take_credits(flit);
        if (lcf_nak(flit)) begin
          take_nak(lcf_nak_seq(flit));
        end
        case (lcf_width_message(flit))
          WIDTH_REQUEST: respond(lcf_width_value(flit), lcf_width_tag(flit));
          WIDTH_ACK: begin
            note($sformatf("far end receives ack %0d tag %0d in state %0d", lcf_width_value(flit),
                           lcf_width_tag(flit), wstate));
            far_acks_received++;
            far_last_ack_width = lcf_width_value(flit);
            if (wstate == W_REQUEST_WAIT && lcf_width_tag(flit) == request_tag) begin
              begin_switch(lcf_width_value(flit));
              own_request_answered();
            end
          end
          WIDTH_REFUSE: begin
            note($sformatf("far end receives refuse tag %0d in state %0d", lcf_width_tag(flit), wstate));
            far_refuses_received++;
            if (wstate == W_REQUEST_WAIT && lcf_width_tag(flit) == request_tag) begin
              own_request_answered();
            end
          end
          default: ;
        endcase
      end
      default: ;
    endcase
    if (received.nak_start) begin
      far_nak_starts++;
    end
  endtask

  // An answer taken drops every width message still queued, a repeated acknowledge too.
  task automatic drop_queued();
    width_message = WIDTH_NONE;
  endtask

  // A change of the incoming lanes to standby acknowledges a request for standby.
  task automatic watch_lanes();
    int code;
    if (rx_lane_en != last_rx_lane_en) begin
      code = code_of(rx_lane_en);
      if (wstate == W_REQUEST_WAIT && target == WIDTH_STANDBY && code == 0 && width != WIDTH_STANDBY) begin
        far_last_ack_width = 2'(code);
        begin_switch(2'(code));
        own_request_answered();
      end
      last_rx_lane_en = rx_lane_en;
    end
  endtask

  task automatic timers();
    if (rx_running && oldest != next_seq) begin
      replay_timer++;
      if (replay_timer >= cfg_replay_timeout) begin
        replay_timer = 0;
        send_seq = oldest;
        far_timeouts++;
      end
    end
    else begin
      replay_timer = 0;
    end
    if (!rx_running) begin
      init_timer++;
      if (init_timer >= cfg_width_repeat) begin
        init_timer = 0;
        init_request_pending = 1;
      end
    end
    if (rx_running && !reset_pending && width != WIDTH_STANDBY) begin
      refresh_timer++;
    end
    if (unreported > 0 || ack_reported != rx_ack) begin
      report_wait++;
    end
    else begin
      report_wait = 0;
    end
  endtask

  // Reset of the DUT: drop the window and start again once the own buffer is empty.
  task automatic finish_reset();
    if (reset_pending && buffer_count == 0) begin
      far_dropped += 32'(8'(next_seq - oldest));
      clear_state();
      if (width != WIDTH_FULL) begin
        begin_switch(WIDTH_FULL);
      end
      init_answer_pending = 1;
      far_resets_processed++;
    end
  endtask

  task automatic sink();
    int class_index;
    bit ready [3];
    for (int c = 0; c < 3; c++) begin
      ready[c] = random_percent(random_state, far_sink_percent[c]);
    end
    for (int step = 1; step <= 3; step++) begin
      class_index = (sink_last + step) % 3;
      if (ready[class_index] && buffer_tail[class_index] != buffer_head[class_index]) begin
        sb_deliver(DIR_TO_FAR, buffer[class_index][buffer_head[class_index] % 128]);
        buffer_head[class_index]++;
        buffer_count--;
        delivered_count[class_index]++;
        unreported++;
        far_deliveries++;
        sink_last = class_index;
        break;
      end
    end
  endtask

  function automatic int choose_class();
    int candidates [3];
    int count;
    count = 0;
    for (int c = 0; c < 3; c++) begin
      if (far_src_class_mask[c] && (pool > 0 || reserve[c] > 0)) begin
        candidates[count] = c;
        count++;
      end
    end
    if (count == 0) begin
      return -1;
    end
    return candidates[random_next(random_state) % count];
  endfunction

  function automatic bit may_take();
    return rx_running && heard && !reset_pending && wstate == W_IDLE && !switch_pending
           && !switch_after_lcf && far_src_enable && send_seq == next_seq;
  endfunction

  task automatic start_flit(input logic [255:0] flit);
    flit_out = flit;
    flit_width = width;
    beats_out = beats_of(width);
    beat_index = 0;
  endtask

  task automatic transmit();
    int           class_index;
    logic [223:0] payload;
    logic [1:0]   init;
    logic         nak;
    bit           chosen;

    // flit boundary
    if (beat_index >= beats_out) begin
      if (switch_pending) begin
        note($sformatf("far end switches from width %0d to %0d", width, switch_to));
        width = switch_to;
        switch_pending = 0;
      end
      chosen = 0;
      if (width != WIDTH_STANDBY && !far_pause) begin
        if (lcf_needed()) begin
          init = INIT_NONE;
          if (init_answer_pending) begin
            init = INIT_ANSWER;
            init_answer_pending = 0;
            far_init_answers++;
          end
          else if (init_request_pending && !rx_running) begin
            init = INIT_REQUEST;
            init_request_pending = 0;
            far_init_requests++;
          end
          // An init LCF carries no other message and reports nothing.
          if (init != INIT_NONE) begin
            start_flit(make_lcf(rx_ack, send_seq, init, 2'd0, WIDTH_NONE, 2'd0, 1'b0, 8'd0,
                                delivered_count[2], delivered_count[1], delivered_count[0]));
          end
          else if (copy_pending || (far_copy_before_answer && copy_saved
                                    && (width_message == WIDTH_ACK || width_message == WIDTH_REFUSE))) begin
            note($sformatf("far end sends a kept copy of its request %0d tag %0d", copy_value, copy_tag));
            start_flit(make_lcf(rx_ack, send_seq, INIT_NONE, copy_value, WIDTH_REQUEST, copy_tag, 1'b0, 8'd0,
                                delivered_count[2], delivered_count[1], delivered_count[0]));
            copy_pending = 0;
            far_copy_before_answer = 0;
            far_copies_sent++;
            unreported = 0;
            report_wait = 0;
            refresh_timer = 0;
            ack_reported = rx_ack;
          end
          else begin
            nak = nak_pending && rx_running;
            start_flit(make_lcf(rx_ack, send_seq, init, width_value, width_message, message_tag, nak,
                                rx_expected, delivered_count[2], delivered_count[1],
                                delivered_count[0]));
            if (switch_after_lcf && width_message == WIDTH_ACK) begin
              switch_after_lcf = 0;
              switch_pending = 1;
            end
            nak_pending = 0;
            width_message = WIDTH_NONE;
            hello_pending = 0;
            unreported = 0;
            report_wait = 0;
            refresh_timer = 0;
            ack_reported = rx_ack;
          end
          far_lcfs_sent++;
          chosen = 1;
        end
        else if (rx_running && !reset_pending && send_seq != next_seq) begin
          start_flit(make_data(rx_ack, send_seq, replay_payload[send_seq]));
          send_seq++;
          ack_reported = rx_ack;
          chosen = 1;
        end
        else if (may_take() && random_percent(random_state, far_src_percent)) begin
          class_index = choose_class();
          if (class_index >= 0) begin
            payload = make_payload(2'(class_index), sb_next_id[DIR_TO_DUT], random_state);
            sb_next_id[DIR_TO_DUT]++;
            sb_push(DIR_TO_DUT, 2'(class_index), payload);
            if (pool > 0) begin
              pool--;
            end
            else begin
              reserve[class_index]--;
            end
            held[class_index]++;
            replay_payload[next_seq] = payload;
            start_flit(make_data(rx_ack, next_seq, payload));
            next_seq++;
            send_seq++;
            ack_reported = rx_ack;
            far_takes++;
            if (far_src_remaining > 0) begin
              far_src_remaining--;
              if (far_src_remaining == 0) begin
                far_src_enable = 0;
              end
            end
            chosen = 1;
          end
        end
      end
      if (!chosen) begin
        beats_out = 0;
        beat_index = 0;
      end
    end

    if (beat_index < beats_out) begin
      tx_valid <= 1'b1;
      tx_data <= beat_of(flit_out, flit_width, beat_index);
      tx_lane_en <= lanes_of(flit_width);
      beat_index++;
    end
    else begin
      tx_valid <= 1'b0;
      tx_data <= '0;
      tx_lane_en <= lanes_of(width);
    end
  endtask

  always @(posedge clk) begin
    if (now == 1) begin
      random_state = random_state ^ (seed * 32'h01000193);
    end
    if (model_reset) begin
      own_reset();
      tx_valid <= 1'b0;
      tx_data <= '0;
      tx_lane_en <= 16'hFFFF;
    end
    else begin
      take_event(rx_event);
      if (rx_nak_due && rx_running) begin
        nak_pending = 1;
      end
      watch_lanes();

      // commands
      if (far_nak_now) begin
        far_nak_now = 0;
        if (rx_running) begin
          nak_pending = 1;
        end
      end
      if (far_init_now) begin
        far_init_now = 0;
        if (!rx_running) begin
          init_request_pending = 1;
        end
      end
      if (far_copy_now) begin
        far_copy_now = 0;
        copy_pending = copy_saved;
      end
      if (far_inject_valid && rx_running && width_message == WIDTH_NONE) begin
        far_inject_valid = 0;
        send_width(far_inject_message, far_inject_value, far_inject_tag);
      end
      if (far_cmd_valid) begin
        far_cmd_valid = 0;
        request_width(far_cmd_width);
      end
      if (mon_width_requests != dut_requests_seen) begin
        dut_requests_seen = mon_width_requests;
        if (far_cmd_on_dut_request) begin
          far_cmd_on_dut_request = 0;
          request_width(far_cmd_width);
        end
      end

      timers();
      width_control();
      finish_reset();
      sink();
      transmit();

      // the commanded request leaves at the first boundary in standby
      if (far_cmd_on_standby && width == WIDTH_STANDBY && !switch_pending) begin
        far_cmd_on_standby = 0;
        far_cmd_valid = 1;
      end
    end

    far_running = rx_running;
    far_tx_width = width;
    far_wstate = wstate;
    far_rx_buffered = buffer_count;
    far_unacked = 32'(8'(next_seq - oldest));
    far_credits_held = held[0] + held[1] + held[2];
    far_pool = pool;
    for (int c = 0; c < 3; c++) begin
      far_free[c] = pool + reserve[c];
    end
    if (pool + reserve[0] + reserve[1] + reserve[2] + far_credits_held != 64) begin
      fail($sformatf("far end credits add up to %0d: pool %0d, reserves %0d %0d %0d, held %0d",
                     pool + reserve[0] + reserve[1] + reserve[2] + far_credits_held, pool, reserve[0],
                     reserve[1], reserve[2], far_credits_held));
    end
  end

endmodule
