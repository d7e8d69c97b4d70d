// Reference of the DUT receiver, fed with the same beats as the DUT PHY inputs

`timescale 1ns / 1ps

module rll_tb_rx_track (
  input  logic         clk,
  input  logic         dut_reset,
  input  logic         phy_rx_valid,
  input  logic [255:0] phy_rx_data,
  input  logic [15:0]  phy_rx_lane_en
);

  import rll_tb_pkg::*;

  rx_event_t   rx_event;
  logic        running;
  logic [7:0]  expected;
  logic [7:0]  ack;
  logic        nak_outstanding;
  logic        nak_due;
  logic [11:0] nak_repeat;

  assign nak_repeat = 12'(cfg_nak_repeat);

  rll_tb_receiver u_reference (
    .clk             (clk),
    .end_reset       (dut_reset),
    .nak_repeat      (nak_repeat),
    .guard_clocks    (cfg_width_repeat),
    .rx_valid        (phy_rx_valid),
    .rx_data         (phy_rx_data),
    .rx_lane_en      (phy_rx_lane_en),
    .rx_event        (rx_event),
    .running         (running),
    .expected        (expected),
    .ack             (ack),
    .nak_outstanding (nak_outstanding),
    .nak_due         (nak_due)
  );

  logic [7:0]  last_count [3];
  logic [15:0] last_lane_en;

  initial begin
    for (int c = 0; c < 3; c++) begin
      last_count[c] = 0;
    end
    last_lane_en = 16'hFFFF;
  end

  task automatic clear_counts();
    for (int c = 0; c < 3; c++) begin
      last_count[c] = 0;
    end
  endtask

  // The DUT transmitter retires on a good ack and on a NAK inside its window.
  task automatic retire(input logic [7:0] ack_value, input bit inclusive);
    logic [7:0] unacked;
    unacked = take_next_seq - dut_oldest;
    if (inclusive && 8'(ack_value - dut_oldest) < unacked) begin
      dut_oldest = ack_value + 8'd1;
      ref_retire_edge = now - 1;
    end
    if (!inclusive && 8'(ack_value - dut_oldest) <= unacked && ack_value != dut_oldest) begin
      dut_oldest = ack_value;
      ref_retire_edge = now - 1;
    end
  endtask

  always @(posedge clk) begin
    int unsigned  capture;
    logic [255:0] flit;
    logic [7:0]   difference;
    capture = now - 1;
    flit = rx_event.flit;

    if (dut_reset) begin
      ref_heard = 0;
      ref_far_reset_edge = 0;
      clear_counts();
      dut_oldest = 0;
      for (int c = 0; c < 3; c++) begin
        ref_accepted_head[c] = ref_accepted_tail[c];
      end
    end
    else if (rx_event.valid) begin

      // a plain flit opens the fabric port after initialisation
      if (!ref_heard && rx_event.crc_ok && running
          && (rx_event.kind == RX_ACCEPT || rx_event.kind == RX_DUPLICATE
              || rx_event.kind == RX_AHEAD || rx_event.kind == RX_LCF)) begin
        ref_heard = 1;
        ref_heard_edge = capture;
      end

      case (rx_event.kind)
        RX_CRC_ERROR: begin
          ref_crc_errors++;
        end
        RX_ACCEPT: begin
          ref_accepts++;
          ref_accepted_edge[flit_class(flit)][ref_accepted_tail[flit_class(flit)] % 256] = capture;
          ref_accepted_payload[flit_class(flit)][ref_accepted_tail[flit_class(flit)] % 256] = flit[223:0];
          ref_accepted_tail[flit_class(flit)]++;
          retire(flit_ack(flit), 1);
        end
        RX_DUPLICATE, RX_AHEAD: begin
          retire(flit_ack(flit), 1);
        end
        RX_LCF: begin
          retire(flit_ack(flit), 1);
          for (int c = 0; c < 3; c++) begin
            difference = lcf_count(flit, c) - last_count[c];
            last_count[c] = lcf_count(flit, c);
            ref_returns[c] += 32'(difference);
          end
          if (lcf_nak(flit)) begin
            ref_nak_count++;
            ref_nak_edge = capture;
            ref_nak_seq = lcf_nak_seq(flit);
            retire(lcf_nak_seq(flit), 0);
          end
          case (lcf_width_message(flit))
            WIDTH_REQUEST: begin
              ref_width_request_edge = capture;
              ref_width_requests++;
              ref_width_request_tag = lcf_width_tag(flit);
            end
            WIDTH_ACK, WIDTH_REFUSE: begin
              ref_width_answers++;
            end
            default: ;
          endcase
        end
        RX_INIT_ANSWER: begin
          ref_answer_edge = capture;
          clear_counts();
        end
        RX_INIT_REQUEST: begin
          if (rx_event.far_reset) begin
            ref_far_resets++;
            ref_far_reset_edge = capture;
            clear_counts();
          end
        end
        default: ;
      endcase
      if (rx_event.nak_start) begin
        ref_nak_starts++;
        ref_last_nak_start_edge = capture;
      end
    end

    // a change of the incoming width also answers a request
    if (phy_rx_lane_en != last_lane_en) begin
      ref_lane_changes++;
      last_lane_en = phy_rx_lane_en;
    end

    ref_ack_history[capture % HISTORY] = ack;
    ref_expected_history[capture % HISTORY] = expected;
    ref_nak_history[capture % HISTORY] = nak_outstanding;
    ref_running = running;
  end

endmodule
