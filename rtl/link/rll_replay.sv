// The replay buffer is the transmit queue and holds the window of unacknowledged flits.
// Each flit is written to the entry given by the low seven bits of its sequence number,
// and the send pointer reads the entries in order two edges ahead of the transmit
// select, or hands over the flit that is still being written (bypass). Acks retire the
// window, and a NAK or the replay timer moves the send pointer back.

module rll_replay
  import rll_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_enable,
  input  logic                    link_clear,
  input  logic [TIMER_BITS-1:0]   replay_timeout,

  input  logic                    write_valid,
  input  logic [15:0]             write_crc,
  input  logic [SEQ_BITS-1:0]     write_seq,
  input  logic [PAYLOAD_BITS-1:0] write_payload,
  input  logic [SEQ_BITS-1:0]     next_seq,
  input  logic                    assign_valid,

  input  logic                    ack_valid,
  input  logic [SEQ_BITS-1:0]     ack_seq,
  input  logic                    nak_valid,
  input  logic [SEQ_BITS-1:0]     nak_seq,

  input  logic                    issue_data,
  output logic                    data_ready,
  output logic                    data_bypass,
  output logic [SEQ_BITS-1:0]     send_next,
  output logic [SEQ_BITS-1:0]     send_seq,
  output logic                    rewind,
  output logic                    replaying,
  output logic [ENTRY_BITS-1:0]   read_flit,
  output logic [ENTRY_BITS-1:0]   bypass_flit,

  input  logic                    commit_data,
  input  logic [SEQ_BITS-1:0]     commit_seq,

  output logic                    all_acked,
  output logic [6:0]              unacked,
  output logic                    sent_first,
  output logic                    sent_again,
  output logic                    timer_fired
);

  localparam int MACROS = 4;

  logic [SEQ_BITS-1:0]   oldest;
  logic [SEQ_BITS-1:0]   sent_end;
  logic [SEQ_BITS-1:0]   sent_window;
  logic [SEQ_BITS-1:0]   ack_offset;
  logic [SEQ_BITS-1:0]   nak_offset;
  logic                  ack_hit;
  logic                  nak_hit;
  logic [SEQ_BITS-1:0]   ack_next;
  logic                  nak_retires;
  logic [SEQ_BITS-1:0]   oldest_next;
  logic [SEQ_BITS-1:0]   send_offset;
  logic                  send_behind;
  logic                  commit_valid;
  logic [SEQ_BITS-1:0]   commit_seq_q;

  logic [TIMER_BITS-1:0] timer;
  logic                  timer_due;
  logic                  timer_running;

  logic                  read_enable;
  logic [6:0]            read_address;
  logic [FLIT_BITS-1:0]  write_word;
  logic [FLIT_BITS-1:0]  read_word;
  logic                  bypass_clk;

  // window checks against the flits sent so far
  assign sent_window = sent_end - oldest;
  assign ack_offset = ack_seq - oldest;
  assign nak_offset = nak_seq - oldest;
  assign ack_hit = ack_valid && (ack_offset < sent_window);
  assign nak_hit = nak_valid && (nak_offset <= sent_window);

  // A NAK for s acknowledges up to s-1, so it retires at least as far as the ack
  assign ack_next = ack_seq + 8'd1;
  assign nak_retires = nak_hit && (!ack_hit || (nak_offset > ack_offset));

  always_comb begin
    if (nak_retires) begin
      oldest_next = nak_seq;
    end
    else if (ack_hit) begin
      oldest_next = ack_next;
    end
    else begin
      oldest_next = oldest;
    end
  end

  // replay timer, restarted when the oldest flit changes and on every NAK
  // A NAK for the oldest flit retires nothing but still restarts the timer, so that an
  // expiry cannot rewind over the replay that the NAK has just started.
  assign timer_running = (oldest != sent_end) && !ack_hit && !nak_hit;
  assign timer_fired = timer_due && !nak_hit;

  always_ff @(posedge clk) begin
    if (!reset_n || link_clear || !timer_running || timer_fired) begin
      timer <= '0;
      timer_due <= 1'b0;
    end
    else begin
      timer <= timer + 1'b1;
      timer_due <= (timer >= replay_timeout);
    end
  end

  // The send pointer moves back on a NAK or timeout. When acks pass it during a
  // replay, it moves up to the oldest flit a clock later.
  assign rewind = nak_hit || timer_fired;
  assign send_offset = send_seq - oldest;
  assign send_behind = send_offset[SEQ_BITS-1];

  always_comb begin
    if (nak_hit) begin
      send_next = nak_seq;
      data_bypass = (nak_seq == next_seq);
    end
    else if (timer_fired || send_behind) begin
      send_next = oldest;
      data_bypass = (oldest == next_seq);
    end
    else begin
      send_next = send_seq;
      data_bypass = (send_seq == next_seq);
    end
  end

  assign data_ready = !data_bypass || assign_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || link_clear) begin
      send_seq <= '0;
      oldest <= '0;
      replaying <= 1'b0;
    end
    else begin
      send_seq <= issue_data ? send_next + 8'd1 : send_next;
      oldest <= oldest_next;
      replaying <= rewind || (replaying && (send_seq != next_seq));
    end
  end

  // Flits sent, as the converter takes them. The count of flits sent moves a clock
  // later, which no ack can overtake.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_valid <= 1'b0;
    end
    else begin
      commit_valid <= commit_data;
    end
  end

  always_ff @(posedge clk) begin
    commit_seq_q <= commit_seq;
  end

  assign sent_first = commit_valid && (commit_seq_q == sent_end);
  assign sent_again = commit_valid && (commit_seq_q != sent_end);

  always_ff @(posedge clk) begin
    if (!reset_n || link_clear) begin
      sent_end <= '0;
    end
    else if (sent_first) begin
      sent_end <= sent_end + 8'd1;
    end
  end

  assign all_acked = (oldest == next_seq) && (send_seq == next_seq) && !assign_valid;
  assign unacked = 7'(next_seq - oldest);

  // SRAM read address, registered two edges ahead of the select
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end
    else begin
      read_enable <= issue_data && !data_bypass;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= send_next[6:0];
  end

  // four macros side by side, each holding 64 bits of the entry
  assign write_word = {{(FLIT_BITS - ENTRY_BITS){1'b0}}, write_crc, write_seq, write_payload};

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    rll_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_word[macro*SEGMENT_BITS +: SEGMENT_BITS]),
      .write_enable  (write_valid),
      .write_address (write_seq[6:0]),
      .write_data    (write_word[macro*SEGMENT_BITS +: SEGMENT_BITS])
    );
  end

  assign read_flit = read_word[ENTRY_BITS-1:0];

  // bypass register, a copy of the flit being written
  rll_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_flit <= {write_crc, write_seq, write_payload};
  end

endmodule
