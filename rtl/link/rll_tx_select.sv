// The transmit select gives each flit slot to an LCF when one is due, else to the next
// data flit, and only when the converter can start the flit as it arrives. The SRAM read
// or the bypass runs while the flit waits one edge. The select register then takes the
// payload and attaches the current ack, or fills in the LCF fields.

module rll_tx_select
  import rll_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          test_enable,
  input  logic                          link_clear,
  input  logic                          link_up,
  input  logic [TIMER_BITS-1:0]         refresh_interval,

  // slot
  input  logic [1:0]                    tx_width,
  input  logic [1:0]                    target_width,
  input  logic                          staging_empty,
  input  logic                          issue_hold,

  // data flits
  input  logic                          data_ready,
  input  logic                          data_bypass,
  input  logic [SEQ_BITS-1:0]           send_next,
  input  logic                          rewind,
  input  logic [ENTRY_BITS-1:0]         read_flit,
  input  logic [ENTRY_BITS-1:0]         bypass_flit,
  output logic                          issue_data,

  // LCF contents
  input  logic [SEQ_BITS-1:0]           ack_value,
  input  logic                          nak_send,
  input  logic [SEQ_BITS-1:0]           nak_seq,
  input  logic                          width_pending,
  input  logic [2:0]                    width_message,
  input  logic [1:0]                    width_value,
  input  logic [TAG_BITS-1:0]           width_tag,
  input  logic [1:0]                    init_message,
  input  logic                          lcf_request,
  input  logic [CLASSES-1:0][COUNT_BITS-1:0] return_counts,
  output logic                          nak_taken,
  output logic                          width_taken,
  output logic                          init_taken,
  output logic                          plain_taken,

  // select register
  output logic                          flit_valid,
  output logic                          flit_lcf,
  output logic                          flit_nak,
  output logic [15:0]                   flit_share,
  output logic [BODY_BITS-1:0]          flit_body,

  output logic                          returns_pending,
  output logic                          pipe_idle
);

  logic                  slot_ok;
  logic [1:0]            countdown;
  logic                  lcf_block;
  logic                  lcf_due;
  logic                  issue_lcf;

  logic                  issue_valid;
  logic                  issue_is_lcf;
  logic                  issue_bypass;
  logic [SEQ_BITS-1:0]   issue_seq;
  logic                  wait_valid;
  logic                  wait_is_lcf;
  logic                  wait_bypass;
  logic [SEQ_BITS-1:0]   wait_seq;

  logic                  fill;
  logic                  fill_lcf;
  logic                  fill_plain;
  logic [BODY_BITS-1:0]  body_next;
  logic [ENTRY_BITS-1:0] data_flit;
  logic                  flit_clk;

  logic [CLASSES-1:0][COUNT_BITS-1:0] counts_reported;
  logic [SEQ_BITS-1:0]   ack_reported;
  logic [9:0]            unreported;
  logic                  returns_many;
  logic                  report_waiting;
  logic [7:0]            report_timer;
  logic [7:0]            report_limit;
  logic [TIMER_BITS-1:0] refresh_timer;
  logic                  refresh_due;

  // slot: the converter takes the flit at once when it arrives three edges later
  assign slot_ok = (tx_width != WIDTH_STANDBY) && (tx_width == target_width) && staging_empty
                && (countdown == 2'd0) && !issue_hold;

  // one LCF at a time in the pipeline, so that its counts are seen before the next
  assign lcf_block = (issue_valid && issue_is_lcf) || (wait_valid && wait_is_lcf) || (flit_valid && flit_lcf);

  assign lcf_due = (init_message != INIT_NONE)
                || (link_up && (nak_send || width_pending || lcf_request || returns_many
                                || (report_waiting && (report_timer >= report_limit)) || refresh_due));

  assign issue_lcf = slot_ok && lcf_due && !lcf_block;
  assign issue_data = slot_ok && !issue_lcf && link_up && data_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      countdown <= '0;
    end
    else if (issue_lcf || issue_data) begin
      countdown <= last_beat(tx_width);
    end
    // A NAK or timeout drops the data flits in flight, which frees their slot unless an
    // LCF is among them, so a NAK just after a timeout loses no slot.
    else if (rewind && !lcf_block) begin
      countdown <= '0;
    end
    else if (countdown != 2'd0) begin
      countdown <= countdown - 2'd1;
    end
  end

  // issue stage, alongside the SRAM read address
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end
    else begin
      issue_valid <= issue_lcf || issue_data;
    end
  end

  always_ff @(posedge clk) begin
    issue_is_lcf <= issue_lcf;
    issue_bypass <= data_bypass;
    issue_seq <= send_next;
  end

  // wait stage, while the SRAM reads; a NAK or timeout drops the data flits in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_valid <= 1'b0;
    end
    else begin
      wait_valid <= issue_valid && (issue_is_lcf || !rewind);
    end
  end

  always_ff @(posedge clk) begin
    wait_is_lcf <= issue_is_lcf;
    wait_bypass <= issue_bypass;
    wait_seq <= issue_seq;
  end

  // select
  assign fill = wait_valid && (wait_is_lcf || !rewind);
  assign fill_lcf = fill && wait_is_lcf;
  assign fill_plain = fill_lcf && (init_message == INIT_NONE);
  assign data_flit = wait_bypass ? bypass_flit : read_flit;

  always_comb begin
    body_next = '0;
    body_next[ACK_LSB +: SEQ_BITS] = ack_value;
    if (wait_is_lcf) begin
      body_next[SEQ_LSB +: SEQ_BITS] = wait_seq;
      body_next[CLASS_LSB +: 2] = CLASS_LCF;
      if (init_message != INIT_NONE) begin
        body_next[LCF_INIT_LSB +: 2] = init_message;
      end
      else begin
        if (width_pending) begin
          body_next[LCF_WIDTH_TAG_LSB +: TAG_BITS] = width_tag;
          body_next[LCF_WIDTH_VALUE_LSB +: 2] = width_value;
          body_next[LCF_WIDTH_MSG_LSB +: 3] = width_message;
        end
        body_next[LCF_NAK_BIT] = nak_send;
        body_next[LCF_NAK_SEQ_LSB +: SEQ_BITS] = nak_seq;
      end
      body_next[LCF_COUNT_LSB +: CLASSES*COUNT_BITS] = return_counts;
    end
    else begin
      body_next[SEQ_LSB+SEQ_BITS-1:0] = data_flit[SEQ_LSB+SEQ_BITS-1:0];
    end
  end

  rll_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (test_enable),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_body <= body_next;
    flit_share <= data_flit[ENTRY_BITS-1 -: 16];
    flit_lcf <= wait_is_lcf;
    flit_nak <= wait_is_lcf && (init_message == INIT_NONE) && nak_send;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit_valid <= 1'b0;
    end
    else begin
      flit_valid <= fill;
    end
  end

  assign nak_taken = fill_plain && nak_send;
  assign width_taken = fill_plain && width_pending;
  assign init_taken = fill_lcf && (init_message != INIT_NONE);
  assign plain_taken = fill_plain;

  assign pipe_idle = !issue_valid && !wait_valid && !flit_valid;

  // Credit counts and the ack count as reported once an LCF without an init message
  // carries them, because the far end ignores every other field of an init LCF.
  always_ff @(posedge clk) begin
    if (!reset_n || link_clear) begin
      counts_reported <= '0;
    end
    else if (fill_plain) begin
      counts_reported <= return_counts;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || link_clear) begin
      ack_reported <= 8'hFF;
    end
    else if (fill && !(wait_is_lcf && (init_message != INIT_NONE))) begin
      ack_reported <= ack_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || link_clear) begin
      unreported <= '0;
    end
    else begin
      unreported <= 10'(8'(return_counts[0] - counts_reported[0]))
                  + 10'(8'(return_counts[1] - counts_reported[1]))
                  + 10'(8'(return_counts[2] - counts_reported[2]));
    end
  end

  assign returns_many = unreported >= 10'd16;
  assign returns_pending = unreported != 10'd0;

  // wait of unreported returns or ack, in flit slots of the current width
  assign report_waiting = returns_pending || (ack_value != ack_reported);

  always_comb begin
    case (tx_width)
      WIDTH_HALF: report_limit = 8'd64;
      WIDTH_QUARTER: report_limit = 8'd128;
      default: report_limit = 8'd32;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !report_waiting || fill_plain) begin
      report_timer <= '0;
    end
    else if (report_timer != 8'hFF) begin
      report_timer <= report_timer + 8'd1;
    end
  end

  // A running link sends an LCF at least once every refresh interval, so that a
  // lost LCF cannot strand credits or an ack.
  always_ff @(posedge clk) begin
    if (!reset_n || !link_up || fill_plain) begin
      refresh_timer <= '0;
    end
    else if (!refresh_due) begin
      refresh_timer <= refresh_timer + 1'b1;
    end
  end

  assign refresh_due = refresh_timer >= refresh_interval;

endmodule
