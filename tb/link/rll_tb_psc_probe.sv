// Power-state controller state for the bench's reports, bound into rll_psc by tb/link/run_bench.sh

`timescale 1ns / 1ps

module rll_tb_psc_probe
  import rll_pkg::*;
(
  input logic                clk,
  input logic                reset_n,
  input logic [2:0]          state,
  input logic                far_known,
  input logic [TAG_BITS-1:0] far_tag,
  input logic                width_valid,
  input logic [2:0]          width_message,
  input logic [TAG_BITS-1:0] width_tag,
  input logic [1:0]          target_width,
  input logic [1:0]          tx_width,
  input logic                switch_pending,
  input logic                width_pending,
  input logic [2:0]          width_out_message,
  input logic [1:0]          width_out_value,
  input logic [TAG_BITS-1:0] width_out_tag,
  input logic                width_taken,
  input logic                drained
);

  import rll_tb_pkg::*;

  initial begin
    psc_probed = 1;
  end

  // A width message waiting for its slot is sent, or it ends with what it belongs to: a
  // copy of the end's own request when the request ends, every message when the end
  // switches to standby, and every message on a far-end reset or a give-up. An answer to a
  // far-end repeat may go ahead of an unsent copy, which is then queued again once the
  // answer has been taken. Any other message that goes before it is sent is written over.
  logic                last_pending;
  logic                last_taken;
  logic [2:0]          last_message;
  logic [1:0]          last_value;
  logic [TAG_BITS-1:0] last_tag;
  int unsigned         last_state;
  bit                  displaced;
  logic [TAG_BITS-1:0] displaced_tag;
  int unsigned         displaced_wait;
  initial last_pending = 1'b0;
  initial displaced = 0;

  always @(posedge clk) begin
    if (reset_n === 1'b1 && bench_armed && !dut_in_reset && last_pending === 1'b1 && last_taken !== 1'b1) begin
      if (width_pending !== 1'b1 || width_out_message != last_message || width_out_value != last_value
          || width_out_tag != last_tag) begin
        if (last_message == WIDTH_MSG_REQUEST && int'(state) == 3 && last_state == 3 && width_pending === 1'b1
            && width_out_message == WIDTH_MSG_ACK) begin
          displaced = 1;
          displaced_tag = last_tag;
          displaced_wait = 0;
        end
        else if (!((last_message == WIDTH_MSG_REQUEST && int'(state) != 3) || target_width == WIDTH_STANDBY
                   || int'(state) == 0 || int'(state) == 5 || int'(state) == 6 || last_state == 5 || last_state == 6)) begin
          fail($sformatf("width message %0d (value %0d, tag %0d) written over before it was sent, in state %s",
                         last_message, last_value, last_tag, psc_state_name(last_state)));
        end
      end
    end
    if (displaced) begin
      if (reset_n !== 1'b1 || int'(state) != 3
          || (width_pending === 1'b1 && width_out_message == WIDTH_MSG_REQUEST && width_out_tag == displaced_tag)) begin
        displaced = 0;
      end
      else if (width_pending !== 1'b1 && displaced_wait >= 2) begin
        fail($sformatf("a copy of the request with tag %0d that an answer went ahead of was not queued again",
                       displaced_tag));
        displaced = 0;
      end
      else if (width_pending !== 1'b1) begin
        displaced_wait++;
      end
    end
    last_pending = reset_n === 1'b1 ? width_pending : 1'b0;
    last_taken = width_taken;
    last_message = width_out_message;
    last_value = width_out_value;
    last_tag = width_out_tag;
    last_state = int'(state);
    psc_state = int'(state);
    psc_far_known = far_known === 1'b1;
    psc_far_tag = far_tag;
    psc_target_width = target_width;
    psc_tx_width = tx_width;
    psc_switch_pending = switch_pending === 1'b1;
    psc_width_pending = width_pending === 1'b1;
    psc_out_message = width_out_message;
    psc_out_value = width_out_value;
    psc_out_tag = width_out_tag;
    if (width_pending !== 1'b1 || tx_width != rll_pkg::WIDTH_STANDBY) begin
      psc_standby_hold_edge = 0;
    end
    else if (psc_standby_hold_edge == 0) begin
      psc_standby_hold_edge = now;
    end
    psc_trace[now % PSC_TRACE_DEPTH] = $sformatf(
        "clock %0d: %s, target %0d, lanes %0d, switch pending %0d, drained %0d, queued %0d (message %0d value %0d tag %0d)%s",
        now, psc_state_name(int'(state)), target_width, tx_width, switch_pending, drained, width_pending,
        width_out_message, width_out_value, width_out_tag,
        (reset_n === 1'b1 && width_valid === 1'b1) ? $sformatf(", receives message %0d tag %0d", width_message, width_tag) : "");

    // the tag that the controller held as each far-end request came in
    if (reset_n === 1'b1 && width_valid === 1'b1 && width_message == WIDTH_MSG_REQUEST) begin
      psc_requests++;
      psc_request_edge = now;
      psc_request_tag = width_tag;
      psc_request_state = int'(state);
      psc_request_far_known = far_known === 1'b1;
      psc_request_far_tag = far_tag;
      psc_request_target = target_width;
      psc_request_tx_width = tx_width;
      if (psc_report) begin
        $display("clock %0d: the controller takes a width request with tag %0d in state %s, far_known %0d, far_tag %0d",
                 now, width_tag, psc_state_name(int'(state)), far_known, far_tag);
      end
    end
  end

endmodule

bind rll_psc rll_tb_psc_probe u_psc_probe (
  .clk               (clk),
  .reset_n           (reset_n),
  .state             (state),
  .far_known         (far_known),
  .far_tag           (far_tag),
  .width_valid       (width_valid),
  .width_message     (width_message),
  .width_tag         (width_tag),
  .target_width      (target_width),
  .tx_width          (tx_width),
  .switch_pending    (switch_pending),
  .width_pending     (width_pending),
  .width_out_message (width_out_message),
  .width_out_value   (width_out_value),
  .width_out_tag     (width_out_tag),
  .width_taken       (width_taken),
  .drained           (drained)
);
