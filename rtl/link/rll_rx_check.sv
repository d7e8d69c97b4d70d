// The receive check takes one flit each clock and never stalls. A good data flit with
// the expected sequence number goes to the receive buffer, and a bad CRC or a gap in the
// numbers starts a NAK unless one is outstanding. The fields for the transmitter and the
// controller leave registered and qualified by the CRC and by the link state.

module rll_rx_check
  import rll_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          test_enable,
  input  logic                          link_clear,
  input  logic                          link_up,
  input  logic [TIMER_BITS-1:0]         nak_repeat,

  input  logic                          flit_valid,
  input  logic [FLIT_BITS-1:0]          flit,

  // own NAK and ack
  input  logic                          nak_taken,
  output logic                          nak_send,
  output logic [SEQ_BITS-1:0]           expected,
  output logic [SEQ_BITS-1:0]           ack_value,

  // far-end ack, NAK and credit returns
  output logic                          ack_valid,
  output logic [SEQ_BITS-1:0]           ack_seq,
  output logic                          nak_valid,
  output logic [SEQ_BITS-1:0]           nak_seq,
  output logic [CLASSES-1:0][6:0]       returns,

  // receive buffer write
  output logic                          write_valid,
  output logic [1:0]                    write_class,
  output logic [PAYLOAD_BITS-1:0]       write_payload,

  // messages for the controller
  output logic                          width_valid,
  output logic [2:0]                    width_message,
  output logic [1:0]                    width_value,
  output logic [TAG_BITS-1:0]           width_tag,
  output logic                          init_request,
  output logic                          init_answer,
  output logic                          plain_flit,

  output logic                          crc_error,
  output logic                          busy
);

  logic [15:0]          crc;
  logic                 crc_ok;
  logic                 good;
  logic                 is_lcf;
  logic [1:0]           init_field;
  logic                 init_message;
  logic                 take;
  logic [SEQ_BITS-1:0]  seq;
  logic [SEQ_BITS-1:0]  seq_delta;
  logic                 in_order;
  logic                 ahead;
  logic                 accept;
  logic                 nak_start;
  logic                 nak_end;
  logic                 nak_outstanding;
  logic                 nak_repeat_due;
  logic [TIMER_BITS-1:0] nak_timer;
  logic [2:0]           width_field;
  logic [CLASSES-1:0][COUNT_BITS-1:0] counts;
  logic [CLASSES-1:0][COUNT_BITS-1:0] counts_seen;
  logic                 payload_clk;

  // CRC
  rll_crc16 u_crc (
    .data (flit[BODY_BITS-1:0]),
    .crc  (crc)
  );

  assign crc_ok = (crc == flit[CRC_LSB +: 16]);
  assign good = flit_valid && crc_ok;

  // decode
  assign is_lcf = (flit[CLASS_LSB +: 2] == CLASS_LCF);
  assign init_field = flit[LCF_INIT_LSB +: 2];
  assign init_message = is_lcf && ((init_field == INIT_REQUEST) || (init_field == INIT_ANSWER));
  assign take = good && !init_message && link_up;
  assign width_field = flit[LCF_WIDTH_MSG_LSB +: 3];
  assign counts = flit[LCF_COUNT_LSB +: CLASSES*COUNT_BITS];

  // sequence check: up to 128 behind is a duplicate, 1 to 127 ahead shows a loss
  assign seq = flit[SEQ_LSB +: SEQ_BITS];
  assign seq_delta = seq - expected;
  assign in_order = (seq_delta == 8'd0);
  assign ahead = !in_order && !seq_delta[7];
  assign accept = take && !is_lcf && in_order;

  // NAK state
  assign nak_start = link_up && !nak_outstanding && ((flit_valid && !crc_ok) || (take && ahead));
  assign nak_end = take && in_order;
  assign nak_repeat_due = nak_outstanding && !nak_send && (nak_timer >= nak_repeat);

  always_ff @(posedge clk) begin
    if (!reset_n || link_clear) begin
      expected <= '0;
      ack_value <= 8'hFF;
      nak_outstanding <= 1'b0;
      nak_send <= 1'b0;
    end
    else begin
      if (accept) begin
        expected <= expected + 8'd1;
        ack_value <= expected;
      end
      if (nak_end) begin
        nak_outstanding <= 1'b0;
        nak_send <= 1'b0;
      end
      else if (nak_start || nak_repeat_due) begin
        nak_outstanding <= 1'b1;
        nak_send <= 1'b1;
      end
      else if (nak_taken) begin
        nak_send <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !nak_outstanding || nak_send) begin
      nak_timer <= '0;
    end
    else if (!nak_repeat_due) begin
      nak_timer <= nak_timer + 1'b1;
    end
  end

  // credit counts: the return is the step of the cumulative count since the last LCF
  always_ff @(posedge clk) begin
    if (!reset_n || link_clear) begin
      counts_seen <= '0;
    end
    else if (take && is_lcf) begin
      counts_seen <= counts;
    end
  end

  // fields for the transmitter and the controller
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_valid <= 1'b0;
      nak_valid <= 1'b0;
      write_valid <= 1'b0;
      width_valid <= 1'b0;
      init_request <= 1'b0;
      init_answer <= 1'b0;
      plain_flit <= 1'b0;
      crc_error <= 1'b0;
    end
    else begin
      ack_valid <= take;
      nak_valid <= take && is_lcf && flit[LCF_NAK_BIT];
      write_valid <= accept;
      width_valid <= take && is_lcf && (width_field >= WIDTH_MSG_REQUEST) && (width_field <= WIDTH_MSG_REFUSE);
      init_request <= good && init_message && (init_field == INIT_REQUEST);
      init_answer <= good && init_message && (init_field == INIT_ANSWER);
      plain_flit <= good && !init_message;
      crc_error <= flit_valid && !crc_ok;
    end
  end

  always_ff @(posedge clk) begin
    ack_seq <= flit[ACK_LSB +: SEQ_BITS];
    nak_seq <= flit[LCF_NAK_SEQ_LSB +: SEQ_BITS];
    width_message <= width_field;
    width_value <= flit[LCF_WIDTH_VALUE_LSB +: 2];
    width_tag <= flit[LCF_WIDTH_TAG_LSB +: TAG_BITS];
  end

  // credit returns, zero unless an LCF was taken
  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (!reset_n || !(take && is_lcf)) begin
        returns[class_index] <= '0;
      end
      else begin
        returns[class_index] <= 7'(counts[class_index] - counts_seen[class_index]);
      end
    end
  end

  // payload register, written only for an accepted flit
  rll_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    write_class <= flit[CLASS_LSB +: 2];
    write_payload <= flit[PAYLOAD_BITS-1:0];
  end

  assign busy = flit_valid || ack_valid || nak_valid || (returns != '0) || write_valid || width_valid
             || init_request || init_answer || plain_flit || crc_error || nak_outstanding;

endmodule
