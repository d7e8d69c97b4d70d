// Receive rules of one link end: beat assembly, CRC and sequence check, NAK and initialisation state

`timescale 1ns / 1ps

module rll_tb_receiver (
  input  logic                   clk,
  input  logic                   end_reset,
  input  logic [11:0]            nak_repeat,
  input  int unsigned            guard_clocks,
  input  logic                   rx_valid,
  input  logic [255:0]           rx_data,
  input  logic [15:0]            rx_lane_en,
  output rll_tb_pkg::rx_event_t  rx_event,
  output logic                   running,
  output logic [7:0]             expected,
  output logic [7:0]             ack,
  output logic                   nak_outstanding,
  output logic                   nak_due
);

  import rll_tb_pkg::*;

  logic [255:0] assembly;
  logic [15:0]  first_lane_en;
  int           beats_needed;
  int           beats_held;
  bit           state_running;
  logic [7:0]   state_expected;
  logic [7:0]   state_ack;
  bit           state_nak;
  bit           plain_seen;
  int unsigned  nak_timer;
  int unsigned  partial_discards;
  int unsigned  guard_left;

  initial begin
    assembly = '0;
    first_lane_en = '0;
    beats_needed = 0;
    beats_held = 0;
    state_running = 0;
    state_expected = 0;
    state_ack = 8'd255;
    state_nak = 0;
    plain_seen = 0;
    nak_timer = 0;
    partial_discards = 0;
    guard_left = 0;
    rx_event = '0;
    running = 0;
    expected = 0;
    ack = 8'd255;
    nak_outstanding = 0;
    nak_due = 0;
  end

  always @(posedge clk) begin
    rx_event_t event_now;
    bit        due;
    event_now = '0;
    due = 0;

    if (end_reset) begin
      beats_held = 0;
      state_running = 0;
      state_expected = 0;
      state_ack = 8'd255;
      state_nak = 0;
      plain_seen = 0;
      nak_timer = 0;
      guard_left = guard_clocks;
    end
    else if (guard_left > 0) begin
      // an end just out of reset ignores every flit for one repeat interval
      guard_left--;
    end
    else begin
      // drop a partial flit
      if (beats_held > 0 && (!rx_valid || rx_lane_en != first_lane_en)) begin
        beats_held = 0;
        partial_discards++;
      end

      // assemble
      if (rx_valid) begin
        if (beats_held == 0) begin
          first_lane_en = rx_lane_en;
          beats_needed = code_of(rx_lane_en) > 0 ? beats_of(2'(code_of(rx_lane_en))) : 0;
        end
        case (beats_needed)
          1: assembly = rx_data;
          2: assembly[128 * beats_held +: 128] = rx_data[127:0];
          4: assembly[64 * beats_held +: 64] = rx_data[63:0];
          default: ;
        endcase
        if (beats_needed > 0) begin
          beats_held++;
        end
        if (beats_needed > 0 && beats_held == beats_needed) begin
          beats_held = 0;
          event_now.valid = 1'b1;
          event_now.flit = assembly;
          decide(event_now, due);
        end
      end

      // NAK repeat
      if (state_nak) begin
        nak_timer++;
        if (nak_timer >= nak_repeat) begin
          nak_timer = 0;
          due = 1;
        end
      end
    end

    rx_event <= event_now;
    running <= state_running;
    expected <= state_expected;
    ack <= state_ack;
    nak_outstanding <= state_nak;
    nak_due <= due;
  end

  task automatic start_nak(inout rx_event_t event_now, inout bit due);
    if (!state_nak) begin
      state_nak = 1;
      nak_timer = 0;
      event_now.nak_start = 1'b1;
      due = 1;
    end
  endtask

  task automatic decide(inout rx_event_t event_now, inout bit due);
    logic [255:0] flit;
    logic [1:0]   init;
    bit           control;
    flit = event_now.flit;
    event_now.crc_ok = crc_good(flit);
    control = is_lcf(flit);
    init = control ? lcf_init(flit) : INIT_NONE;

    if (!event_now.crc_ok) begin
      event_now.kind = RX_CRC_ERROR;
      if (state_running) begin
        start_nak(event_now, due);
      end
    end

    // initialisation: only init messages count
    else if (!state_running) begin
      if (control && init == INIT_REQUEST) begin
        event_now.kind = RX_INIT_REQUEST;
      end
      else if (control && init == INIT_ANSWER) begin
        event_now.kind = RX_INIT_ANSWER;
        state_running = 1;
        state_expected = 0;
        state_ack = 8'd255;
        state_nak = 0;
        plain_seen = 0;
      end
      else begin
        event_now.kind = RX_INIT_DROP;
      end
    end

    // A request after a plain flit is a reset of the far end.
    else if (control && init == INIT_REQUEST) begin
      event_now.kind = RX_INIT_REQUEST;
      if (plain_seen) begin
        event_now.far_reset = 1'b1;
        state_expected = 0;
        state_ack = 8'd255;
        state_nak = 0;
      end
      plain_seen = 0;
    end
    else if (control && init == INIT_ANSWER) begin
      event_now.kind = RX_IGNORED;
    end

    // running
    else begin
      plain_seen = 1;
      if (!control) begin
        if (flit_seq(flit) == state_expected) begin
          event_now.kind = RX_ACCEPT;
          state_ack = state_expected;
          state_expected = state_expected + 8'd1;
          state_nak = 0;
        end
        else if (seq_behind(flit_seq(flit), state_expected)) begin
          event_now.kind = RX_DUPLICATE;
        end
        else begin
          event_now.kind = RX_AHEAD;
          start_nak(event_now, due);
        end
      end
      else begin
        event_now.kind = RX_LCF;
        if (flit_seq(flit) == state_expected) begin
          state_nak = 0;
        end
        else if (seq_ahead(flit_seq(flit), state_expected)) begin
          start_nak(event_now, due);
        end
      end
    end
  endtask

endmodule
