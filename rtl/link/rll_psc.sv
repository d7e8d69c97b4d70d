// The power-state controller brings the link up after reset, takes a far-end reset and
// runs width changes and standby. A grant drains the link, sends a width request and
// switches on the answer, and a far-end request is answered with the wider of the
// request and the minimum width, after a drain if the width must change. Width messages
// carry a tag, so that a repeated request gets the same answer again and an old answer
// never ends a new request. A request that ends before its first copy is sent gives its
// tag back. An end whose own request is answered forgets the far end's tag. A request
// that stays unanswered ends the grant, and the end initialises the link again.

module rll_psc
  import rll_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // coordinator
  input  logic                  pm_grant_tgl,
  input  logic [1:0]            pm_grant_width,
  input  logic [1:0]            pm_min_width,
  output logic                  pm_done_tgl,
  output logic [1:0]            pm_width,
  output logic                  pm_busy,
  output logic                  pm_wake_req,
  output logic [1:0]            pm_min_ack,
  input  logic [TIMER_BITS-1:0] drain_timeout,
  input  logic [TIMER_BITS-1:0] width_repeat,
  input  logic [3:0]            width_retries,
  input  logic                  width_leader,
  input  logic                  fab_valid,

  // receive side
  input  logic [LANES-1:0]      rx_lanes,
  input  logic                  width_valid,
  input  logic [2:0]            width_message,
  input  logic [1:0]            width_value,
  input  logic [TAG_BITS-1:0]   width_tag,
  input  logic                  init_request,
  input  logic                  init_answer,
  input  logic                  plain_flit,
  input  logic                  rx_empty,

  // transmit side
  input  logic [1:0]            tx_width,
  input  logic                  staging_empty,
  input  logic                  pipe_idle,
  input  logic                  returns_pending,
  input  logic                  all_acked,
  input  logic                  takes_in_flight,
  input  logic                  width_taken,
  input  logic                  init_taken,
  input  logic                  plain_taken,

  // control
  output logic [1:0]            target_width,
  output logic                  link_up,
  output logic                  port_open,
  output logic                  issue_hold,
  output logic                  link_clear,
  output logic                  lcf_request,
  output logic                  width_pending,
  output logic [2:0]            width_out_message,
  output logic [1:0]            width_out_value,
  output logic [TAG_BITS-1:0]   width_out_tag,
  output logic [1:0]            init_message,
  output logic                  width_fail,
  output logic                  far_init
);

  typedef enum logic [2:0] {
    INIT,
    RUN,
    DRAIN,
    REQUEST,
    RESPOND,
    FAR_RESET,
    GIVE_UP
  } state_t;

  state_t                state;
  state_t                state_next;

  // input registers
  logic                  grant_toggle;
  logic [1:0]            grant_width_q;
  logic [1:0]            min_width;

  // grant
  logic                  grant_seen;
  logic                  grant_pending;
  logic                  grant_pending_next;
  logic [1:0]            grant_goal;
  logic [1:0]            grant_goal_next;
  logic                  grant_active;
  logic                  grant_active_next;
  logic                  done_next;
  logic [1:0]            goal;
  logic [1:0]            goal_next;
  logic [1:0]            target_next;

  // own request and the answer to the far end's
  logic [TAG_BITS-1:0]   request_tag;
  logic [TAG_BITS-1:0]   request_tag_next;
  logic [3:0]            copies;
  logic [3:0]            copies_next;
  logic                  request_sent;
  logic                  request_sent_next;
  logic                  copy_due;
  logic                  copy_due_next;
  logic                  far_known;
  logic                  far_known_next;
  logic [TAG_BITS-1:0]   far_tag;
  logic [TAG_BITS-1:0]   far_tag_next;
  logic                  far_hold;
  logic                  far_hold_next;
  logic                  far_taken;
  logic                  switch_pending;
  logic                  switch_pending_next;
  logic                  switch_armed;
  logic                  switch_armed_next;
  logic [1:0]            switch_width;
  logic [1:0]            switch_width_next;

  // LCF messages
  logic                  message_pending_next;
  logic [2:0]            message_next;
  logic [1:0]            message_value_next;
  logic [TAG_BITS-1:0]   message_tag_next;
  logic                  answer_pending;
  logic                  answer_pending_next;
  logic                  init_due;
  logic                  init_due_next;
  logic                  hello_pending;
  logic                  hello_pending_next;
  logic                  heard;
  logic                  heard_next;
  logic                  guard;
  logic                  guard_next;

  logic [TIMER_BITS-1:0] timer;
  logic                  timer_clear;
  logic                  repeat_due;
  logic                  drain_due;
  logic                  timer_restart;
  logic                  clear_next;

  logic [1:0]            rx_width;
  logic                  rx_width_known;
  logic [1:0]            rx_width_seen;
  logic                  lanes_changed;
  logic                  sent_acked;
  logic                  drained;
  logic [1:0]            agreed;
  logic                  settled;
  logic [1:0]            own_width;
  logic                  standby_bound;

  // coordinator inputs
  always_ff @(posedge clk) begin
    grant_toggle <= pm_grant_tgl;
    grant_width_q <= pm_grant_width;
    min_width <= pm_min_width;
  end

  // far-end lane enables
  always_comb begin
    rx_width_known = 1'b1;
    case (rx_lanes)
      16'hFFFF: rx_width = WIDTH_FULL;
      16'h00FF: rx_width = WIDTH_HALF;
      16'h000F: rx_width = WIDTH_QUARTER;
      16'h0000: rx_width = WIDTH_STANDBY;
      default: begin
        rx_width = WIDTH_STANDBY;
        rx_width_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rx_width_seen <= WIDTH_FULL;
    end
    else if (rx_width_known) begin
      rx_width_seen <= rx_width;
    end
  end

  assign lanes_changed = rx_width_known && (rx_width != rx_width_seen);

  // A requester's drain waits for its own flits only, because the far end keeps sending
  // until the request reaches it, and the request carries the credit counts anyway. A
  // responder also waits for its returns to be reported, except in standby, where they
  // wait for the wake.
  assign sent_acked = all_acked && !takes_in_flight;
  assign drained = sent_acked && (!returns_pending || (tx_width == WIDTH_STANDBY));
  assign settled = (tx_width == target_width) && !switch_pending;

  // The width settled on counts a switch that still waits for its acknowledge to go out.
  assign own_width = switch_pending ? switch_width : target_width;

  // In standby, or switching to it, the lane enables of 0 are the only answer to a request,
  // because an answer queued there could never be sent.
  assign standby_bound = (target_width == WIDTH_STANDBY) || (switch_pending && (switch_width == WIDTH_STANDBY));

  always_comb begin
    state_next = state;
    grant_pending_next = grant_pending;
    grant_goal_next = grant_goal;
    grant_active_next = grant_active;
    done_next = pm_done_tgl;
    goal_next = goal;
    target_next = target_width;
    request_tag_next = request_tag;
    copies_next = copies;
    copy_due_next = copy_due;
    request_sent_next = request_sent || (width_taken && (width_out_message == WIDTH_MSG_REQUEST));
    far_known_next = far_known;
    far_hold_next = far_hold;
    far_taken = 1'b0;
    far_tag_next = far_tag;
    switch_pending_next = switch_pending;
    switch_armed_next = switch_armed;
    switch_width_next = switch_width;
    message_pending_next = width_pending && !width_taken;
    message_next = width_out_message;
    message_value_next = width_out_value;
    message_tag_next = width_out_tag;
    answer_pending_next = answer_pending;
    init_due_next = init_due;
    hello_pending_next = hello_pending && !plain_taken;
    heard_next = heard;
    guard_next = guard && !repeat_due;
    width_fail = 1'b0;
    timer_restart = 1'b0;
    clear_next = 1'b0;
    agreed = wider(width_value, min_width);

    // grant toggle
    if (grant_toggle != grant_seen) begin
      grant_pending_next = 1'b1;
      grant_goal_next = grant_width_q;
    end

    // init messages sent
    if (init_taken) begin
      if (answer_pending) begin
        answer_pending_next = 1'b0;
      end
      else begin
        init_due_next = 1'b0;
        timer_restart = 1'b1;
      end
    end

    // a flit without init message shows that the far end runs
    if (plain_flit && link_up && !heard) begin
      heard_next = 1'b1;
      hello_pending_next = 1'b1;
    end

    case (state)
      INIT: begin
        // For one repeat interval after reset nothing is sent and every flit is ignored,
        // so that an answer to a request from before the reset is not taken as our own.
        if (init_request && !guard) begin
          answer_pending_next = 1'b1;
          heard_next = 1'b0;
        end
        else if (init_answer && !guard) begin
          state_next = RUN;
          init_due_next = 1'b0;
          hello_pending_next = 1'b1;
        end
        if (!init_due && repeat_due) begin
          init_due_next = 1'b1;
        end
      end

      FAR_RESET, GIVE_UP: begin
        if (rx_empty && pipe_idle && staging_empty && !takes_in_flight) begin
          clear_next = 1'b1;
          target_next = WIDTH_FULL;
          heard_next = 1'b0;
          hello_pending_next = 1'b0;
          message_pending_next = 1'b0;
          switch_pending_next = 1'b0;
          switch_armed_next = 1'b0;
          far_known_next = 1'b0;
          far_hold_next = 1'b0;
          if (state == FAR_RESET) begin
            state_next = RUN;
            answer_pending_next = 1'b1;
          end
          else begin
            // after a give-up the link starts again as after reset, guard first
            state_next = INIT;
            answer_pending_next = 1'b0;
            init_due_next = 1'b0;
            guard_next = 1'b1;
          end
        end
      end

      default: begin
        if (init_request) begin
          far_known_next = 1'b0;
          if (heard) begin
            // the far end was reset: the grant, if any, ends after this at full width
            state_next = FAR_RESET;
            grant_active_next = grant_active || grant_pending_next;
            grant_pending_next = 1'b0;
            // an unsent width message is dropped, so an unsent request gives its tag back
            message_pending_next = 1'b0;
          end
          else begin
            answer_pending_next = 1'b1;
          end
        end

        else if (width_valid && (width_message == WIDTH_MSG_REQUEST)) begin
          if (width_leader && (state == REQUEST)) begin
            // Crossed requests: the leader's own request goes ahead, and the ignored tag is
            // kept so that the follower's next request never matches an older one by wrap.
            far_known_next = 1'b1;
            far_tag_next = width_tag;
          end
          else if (far_known && (far_tag == width_tag) && (state != RESPOND)) begin
            // A repeated request gets an acknowledge of the width we hold and changes nothing.
            // A new request whose tag matches by chance gets the same, so both ends agree.
            // An answer still waiting to be sent answers the repeat too. An unsent copy of
            // our own request waits for the acknowledge and is queued again after it.
            if (!standby_bound && !(width_pending && !width_taken && (width_out_message != WIDTH_MSG_REQUEST))) begin
              if (width_pending && !width_taken) begin
                copy_due_next = 1'b1;
              end
              message_pending_next = 1'b1;
              message_next = WIDTH_MSG_ACK;
              message_value_next = own_width;
              message_tag_next = width_tag;
            end
          end
          else if (state != RESPOND) begin
            // A responder gives up its own grant. A follower's own request ends here, so its
            // grant ends at the width it holds and an unsent copy of the request is dropped.
            grant_active_next = grant_active || grant_pending_next;
            grant_pending_next = 1'b0;
            if (state == REQUEST) begin
              grant_active_next = 1'b0;
              done_next = !pm_done_tgl;
              message_pending_next = 1'b0;
            end
            far_taken = 1'b1;
            far_hold_next = 1'b1;
            if (agreed == own_width) begin
              state_next = RUN;
              message_pending_next = !standby_bound;
              message_next = WIDTH_MSG_ACK;
              message_value_next = agreed;
              message_tag_next = width_tag;
              far_known_next = 1'b1;
              far_tag_next = width_tag;
            end
            else begin
              state_next = RESPOND;
              goal_next = agreed;
              timer_restart = 1'b1;
              far_known_next = 1'b0;
              far_tag_next = width_tag;
            end
          end
        end

        else if (state == REQUEST && width_valid && (width_tag == request_tag)
                 && ((width_message == WIDTH_MSG_ACK) || (width_message == WIDTH_MSG_REFUSE))) begin
          // Our own request is answered: the far end's tag is forgotten (design review R21).
          // An unsent copy is dropped, and so is an unsent answer to a far-end repeat when
          // the end switches to standby; any other answer still goes out.
          state_next = RUN;
          if ((width_out_message == WIDTH_MSG_REQUEST)
              || ((width_message == WIDTH_MSG_ACK) && (width_value == WIDTH_STANDBY))) begin
            message_pending_next = 1'b0;
          end
          far_known_next = 1'b0;
          if (width_message == WIDTH_MSG_ACK) begin
            target_next = width_value;
          end
        end

        else if (state == REQUEST && lanes_changed && (rx_width == WIDTH_STANDBY) && (goal == WIDTH_STANDBY)) begin
          // A far end in standby cannot send its acknowledge, so its lane enables of 0
          // answer a request for standby. Every other lane change answers nothing.
          // The far end's tag is forgotten, as on every answer (design review R21).
          state_next = RUN;
          message_pending_next = 1'b0;
          far_known_next = 1'b0;
          target_next = WIDTH_STANDBY;
        end

        else begin
          case (state)
            DRAIN: begin
              // the first copy waits for an unsent answer to a far-end repeat
              if (sent_acked && !width_pending) begin
                state_next = REQUEST;
                request_tag_next = request_tag + 1'b1;
                copies_next = '0;
                request_sent_next = 1'b0;
                message_pending_next = 1'b1;
                message_next = WIDTH_MSG_REQUEST;
                message_value_next = goal;
                message_tag_next = request_tag + 1'b1;
                timer_restart = 1'b1;
              end
              else if (drain_due) begin
                state_next = RUN;
              end
            end

            REQUEST: begin
              if (!width_pending && copy_due) begin
                // a copy that an answer to a far-end repeat went ahead of
                copy_due_next = 1'b0;
                message_pending_next = 1'b1;
                message_next = WIDTH_MSG_REQUEST;
                message_value_next = goal;
                message_tag_next = request_tag;
              end
              else if (!width_pending && repeat_due && (copies >= width_retries)) begin
                // No answer to any copy: end the grant at the width held and start again.
                state_next = GIVE_UP;
                width_fail = 1'b1;
                grant_active_next = 1'b0;
                done_next = !pm_done_tgl;
                hello_pending_next = 1'b0;
              end
              else if (!width_pending && repeat_due) begin
                message_pending_next = 1'b1;
                message_next = WIDTH_MSG_REQUEST;
                message_value_next = goal;
                message_tag_next = request_tag;
              end
            end

            RESPOND: begin
              if (!width_pending && (drained || drain_due)) begin
                state_next = RUN;
                message_pending_next = 1'b1;
                message_tag_next = far_tag;
                far_known_next = 1'b1;
                if (!drained || ((goal == WIDTH_STANDBY) && !rx_empty)) begin
                  message_next = WIDTH_MSG_REFUSE;
                  message_value_next = tx_width;
                end
                else begin
                  message_next = WIDTH_MSG_ACK;
                  message_value_next = goal;
                  if (tx_width == WIDTH_STANDBY) begin
                    target_next = goal;
                  end
                  else if (goal != tx_width) begin
                    switch_pending_next = 1'b1;
                    switch_armed_next = 1'b0;
                    switch_width_next = goal;
                  end
                  else begin
                    switch_pending_next = 1'b0;
                    switch_armed_next = 1'b0;
                  end
                end
              end
            end

            default: begin
              // RUN: start a grant once the link is settled
              if (grant_pending && settled) begin
                grant_pending_next = 1'b0;
                grant_active_next = 1'b1;
                goal_next = grant_goal;
                if (grant_goal == tx_width) begin
                  grant_active_next = 1'b0;
                  done_next = !pm_done_tgl;
                end
                else if (tx_width == WIDTH_STANDBY) begin
                  // a request from standby goes out at the requested width
                  state_next = REQUEST;
                  target_next = grant_goal;
                  request_tag_next = request_tag + 1'b1;
                  copies_next = '0;
                  request_sent_next = 1'b0;
                  message_pending_next = 1'b1;
                  message_next = WIDTH_MSG_REQUEST;
                  message_value_next = grant_goal;
                  message_tag_next = request_tag + 1'b1;
                  timer_restart = 1'b1;
                end
                else begin
                  state_next = DRAIN;
                  timer_restart = 1'b1;
                end
              end
            end
          endcase
        end
      end
    endcase

    // A copy of our request starts the next repeat interval as it is sent, also in a clock
    // that takes a far-end message. An answer to a far-end repeat leaves the interval running.
    if ((state == REQUEST) && width_taken && (width_out_message == WIDTH_MSG_REQUEST)) begin
      timer_restart = 1'b1;
      if (copies != 4'hF) begin
        copies_next = copies + 4'd1;
      end
    end

    // The responder's acknowledge leaves at the old width: once it is in the select
    // register, the issue waits for the pipeline to empty and then the width switches.
    if (switch_pending && width_taken) begin
      switch_armed_next = 1'b1;
    end
    if (switch_pending && switch_armed && pipe_idle && staging_empty) begin
      switch_pending_next = 1'b0;
      switch_armed_next = 1'b0;
      target_next = switch_width;
    end

    // The far end never saw a request that ends before its first copy is taken, so its
    // tag is given back. Otherwise a follower whose requests are dropped for crossed ones
    // could wrap onto the tag that the leader keeps.
    if ((state == REQUEST) && (state_next != REQUEST) && !request_sent_next) begin
      request_tag_next = request_tag - 1'b1;
    end

    if (state_next != REQUEST) begin
      copy_due_next = 1'b0;
    end

    // end of a grant: back to running at a settled width
    if (grant_active && (state == RUN) && settled && (state_next == RUN)) begin
      grant_active_next = 1'b0;
      done_next = !pm_done_tgl;
    end

    // the minimum of a far-end request is held until the end runs at the agreed width
    if (far_hold && !far_taken && (state == RUN) && settled && (state_next == RUN)) begin
      far_hold_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= INIT;
      grant_seen <= grant_toggle;
      grant_pending <= 1'b0;
      grant_active <= 1'b0;
      pm_done_tgl <= 1'b0;
      target_width <= WIDTH_FULL;
      request_tag <= '0;
      copies <= '0;
      request_sent <= 1'b0;
      copy_due <= 1'b0;
      far_known <= 1'b0;
      far_hold <= 1'b0;
      switch_pending <= 1'b0;
      switch_armed <= 1'b0;
      width_pending <= 1'b0;
      answer_pending <= 1'b0;
      init_due <= 1'b0;
      hello_pending <= 1'b0;
      heard <= 1'b0;
      guard <= 1'b1;
      link_clear <= 1'b0;
      far_init <= 1'b0;
    end
    else begin
      state <= state_next;
      grant_seen <= grant_toggle;
      grant_pending <= grant_pending_next;
      grant_active <= grant_active_next;
      pm_done_tgl <= done_next;
      target_width <= target_next;
      request_tag <= request_tag_next;
      copies <= copies_next;
      request_sent <= request_sent_next;
      copy_due <= copy_due_next;
      far_known <= far_known_next;
      far_hold <= far_hold_next;
      switch_pending <= switch_pending_next;
      switch_armed <= switch_armed_next;
      width_pending <= message_pending_next;
      answer_pending <= answer_pending_next;
      init_due <= init_due_next;
      hello_pending <= hello_pending_next;
      heard <= heard_next;
      guard <= guard_next;
      link_clear <= clear_next;
      far_init <= clear_next && (state == FAR_RESET);
    end
  end

  always_ff @(posedge clk) begin
    grant_goal <= grant_goal_next;
    goal <= goal_next;
    far_tag <= far_tag_next;
    switch_width <= switch_width_next;
    width_out_message <= message_next;
    width_out_value <= message_value_next;
    width_out_tag <= message_tag_next;
  end

  // The timer clears a clock after its event, and reads as not expired meanwhile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timer_clear <= 1'b1;
    end
    else begin
      timer_clear <= timer_restart || (state_next != state);
    end
  end

  always_ff @(posedge clk) begin
    if (timer_clear) begin
      timer <= '0;
    end
    else if (timer != '1) begin
      timer <= timer + 1'b1;
    end
  end

  assign repeat_due = !timer_clear && (timer >= width_repeat);
  assign drain_due = !timer_clear && (timer >= drain_timeout);

  // outputs to the link
  assign link_up = ((state != INIT) && (state != FAR_RESET) && (state != GIVE_UP)) || ((state == INIT) && init_answer);
  assign port_open = (state == RUN) && heard && settled && (tx_width != WIDTH_STANDBY);
  assign issue_hold = (state == FAR_RESET) || (state == GIVE_UP) || switch_armed;
  assign lcf_request = hello_pending || ((state == RESPOND) && returns_pending);
  assign init_message = answer_pending ? INIT_ANSWER : (((state == INIT) && init_due) ? INIT_REQUEST : INIT_NONE);

  // coordinator outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pm_width <= WIDTH_FULL;
      pm_busy <= 1'b1;
      pm_wake_req <= 1'b0;
      pm_min_ack <= WIDTH_STANDBY;
    end
    else begin
      pm_width <= tx_width;
      pm_busy <= (state_next != RUN) || (target_next != tx_width) || switch_pending_next || grant_active_next;
      pm_wake_req <= (tx_width == WIDTH_STANDBY) && fab_valid;
      pm_min_ack <= (far_hold && far_hold_next && !far_taken) ? pm_min_ack : min_width;
    end
  end

endmodule
