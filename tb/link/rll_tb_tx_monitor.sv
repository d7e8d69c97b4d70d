// Checker of the DUT PHY transmit port: lanes, beats, CRC, sequence order, ack and LCF content

`timescale 1ns / 1ps

module rll_tb_tx_monitor (
  input  logic         clk,
  input  logic         phy_tx_valid,
  input  logic [255:0] phy_tx_data,
  input  logic [15:0]  phy_tx_lane_en,
  input  logic         pm_busy,
  input  logic         ev_link_init,
  input  logic         reinit
);

  import rll_tb_pkg::*;

  localparam int ACK_WINDOW = 64;
  // The select fills in the ack as the flit leaves its wait stage, and a flit that the
  // converter starts at once shows its first beat this many edges after the reference
  // receiver took the flit that the ack names.
  localparam int ACK_DELAY = 5;

  logic [255:0] assembly;
  int           beats_needed;
  int           beats_held;
  int unsigned  first_edge;
  logic [7:0]   next_new;
  logic [7:0]   last_data_seq;
  logic [7:0]   reported_ack;
  logic [7:0]   reported_count [3];
  bit           ack_pending;
  int unsigned  ack_pending_since;
  int unsigned  exempt_edge;
  int unsigned  return_grace;
  int unsigned  burst_grace;
  bit           nak_failed;
  int unsigned  last_nak_sent_edge;
  bit           in_reset;
  logic [23:0]  last_counts;
  bit           request_tag_known;
  bit           first_request_after_reset;
  logic [1:0]   request_tag;
  int unsigned  request_grant;
  int unsigned  request_edge;
  int unsigned  init_request_edge;
  int unsigned  nak_episode;
  int unsigned  answers_seen;
  int unsigned  hello_due;
  int unsigned  hello_from;
  int unsigned  heard_seen;
  int unsigned  refresh_failed;

  initial begin
    assembly = '0;
    beats_needed = 0;
    beats_held = 0;
    first_edge = 0;
    next_new = 0;
    last_data_seq = 8'd255;
    reported_ack = 8'd255;
    for (int c = 0; c < 3; c++) begin
      reported_count[c] = 0;
    end
    ack_pending = 0;
    ack_pending_since = 0;
    exempt_edge = 0;
    return_grace = 0;
    burst_grace = 0;
    nak_failed = 0;
    last_nak_sent_edge = 0;
    in_reset = 0;
    last_counts = 0;
    request_tag_known = 0;
    first_request_after_reset = 1;
    request_tag = 0;
    request_grant = 0;
    request_edge = 0;
    init_request_edge = 0;
    nak_episode = 0;
    answers_seen = 0;
    hello_due = 0;
    hello_from = 0;
    heard_seen = 0;
    refresh_failed = 0;
  end

  function automatic logic [255:0] lane_mask(input logic [15:0] lane_en);
    logic [255:0] mask;
    for (int lane = 0; lane < 16; lane++) begin
      mask[16 * lane +: 16] = {16{lane_en[lane]}};
    end
    return mask;
  endfunction

  // the ack carried must be one the reference receiver held shortly before
  function automatic bit ack_recent(input logic [7:0] value, input int unsigned shown);
    int unsigned earliest;
    earliest = shown > ACK_WINDOW ? shown - ACK_WINDOW : 0;
    if (earliest < dut_release_edge) begin
      earliest = dut_release_edge;
    end
    for (int unsigned edge_index = earliest; edge_index < shown; edge_index++) begin
      if (ref_ack_history[edge_index % HISTORY] == value) begin
        return 1;
      end
    end
    return shown <= dut_release_edge + 4 && value == 8'd255;
  endfunction

  function automatic bit nak_recent(input logic [7:0] value, input int unsigned shown);
    int unsigned earliest;
    earliest = shown > ACK_WINDOW ? shown - ACK_WINDOW : 0;
    for (int unsigned edge_index = earliest; edge_index < shown; edge_index++) begin
      if (ref_nak_history[edge_index % HISTORY]
          && ref_expected_history[edge_index % HISTORY] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit count_recent(input int class_index, input logic [7:0] value,
                                      input int unsigned shown);
    int unsigned earliest;
    earliest = shown > ACK_WINDOW ? shown - ACK_WINDOW : 0;
    for (int unsigned edge_index = earliest; edge_index < shown; edge_index++) begin
      if (delivered_history[class_index][edge_index % HISTORY] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic check_data(input logic [255:0] flit, input int unsigned shown);
    logic [7:0] seq;
    seq = flit_seq(flit);
    mon_last_activity_edge = shown;
    if (flit[223:0] == take_payload[seq] && take_valid[seq]) begin
      if (seq == next_new) begin
        mon_first_sends++;
        next_new = next_new + 8'd1;
      end
      else if (seq_behind(seq, next_new)) begin
        mon_replays++;
        // A forward jump is a NAK for seq, or passes over acknowledged flits only.
        if (seq != 8'(last_data_seq + 8'd1) && !seq_behind(seq, 8'(last_data_seq + 8'd1))
            && !(seq == ref_nak_seq && ref_nak_edge + 64 >= shown)
            && !(8'(dut_oldest - last_data_seq - 8'd1) <= 8'd64
                 && 8'(seq - last_data_seq - 8'd1) <= 8'(dut_oldest - last_data_seq - 8'd1))) begin
          fail($sformatf("DUT replay skipped from seq %0d to %0d", last_data_seq, seq));
        end
      end
      else begin
        fail($sformatf("DUT sent seq %0d ahead of %0d", seq, next_new));
      end
      last_data_seq = seq;
      mon_data_edge[seq] = shown;
    end
    else if (now < old_epoch_until && flit[223:0] == old_take_payload[seq]) begin
      mon_old_flits++;
    end
    else begin
      fail($sformatf("DUT sent data seq %0d class %0d id %0d that does not match the flit taken",
                     seq, flit_class(flit), payload_id(flit[223:0])));
    end
  endtask

  task automatic trim_returns(input int class_index);
    while (delivery_tail[class_index] - delivery_head[class_index]
           > 8'(delivered_count[class_index] - reported_count[class_index])) begin
      delivery_head[class_index]++;
    end
  endtask

  task automatic check_lcf(input logic [255:0] flit, input int unsigned shown);
    mon_lcfs++;
    if (flit[221:42] != '0) begin
      fail($sformatf("DUT sent an LCF with reserved bits set: %h", flit[221:42]));
    end
    if (lcf_init(flit) != INIT_NONE && (lcf_nak(flit) || lcf_width_message(flit) != WIDTH_NONE)) begin
      fail("DUT sent an init LCF that also carries a NAK or a width message");
    end
    if (lcf_width_message(flit) != WIDTH_NONE || lcf_init(flit) != INIT_NONE) begin
      note($sformatf("DUT sends init %0d width message %0d value %0d", lcf_init(flit),
                     lcf_width_message(flit), lcf_width_value(flit)));
    end
    case (lcf_init(flit))
      INIT_REQUEST: begin
        if (init_request_edge != 0) begin
          check_interval("init request", shown - init_request_edge, cfg_width_repeat);
          mon_init_gaps++;
          if (int'(shown - init_request_edge) - int'(cfg_width_repeat) < mon_init_gap_least) begin
            mon_init_gap_least = int'(shown - init_request_edge) - int'(cfg_width_repeat);
          end
          if (int'(shown - init_request_edge) - int'(cfg_width_repeat) > mon_init_gap_most) begin
            mon_init_gap_most = int'(shown - init_request_edge) - int'(cfg_width_repeat);
          end
        end
        init_request_edge = shown;
        mon_init_request_edge = shown;
        mon_init_requests++;
      end
      INIT_ANSWER: begin
        mon_init_answers++;
        mon_init_answer_edge = shown;
      end
      default: ;
    endcase
    case (lcf_width_message(flit))
      WIDTH_REQUEST: begin
        check_request_tag(lcf_width_tag(flit), shown);
        mon_width_requests++;
        mon_width_request_edge = shown;
        mon_request_tag = lcf_width_tag(flit);
      end
      WIDTH_ACK: begin
        mon_width_acks++;
        mon_width_answer_edge = shown;
        mon_last_ack_value = lcf_width_value(flit);
        mon_last_ack_tag = lcf_width_tag(flit);
      end
      WIDTH_REFUSE: begin
        mon_width_refuses++;
        mon_width_refuse_edge = shown;
        mon_width_answer_edge = shown;
      end
      default: ;
    endcase
    if (lcf_nak(flit)) begin
      mon_naks++;
      if (nak_episode == ref_nak_starts && last_nak_sent_edge != 0) begin
        check_interval("NAK", shown - last_nak_sent_edge, cfg_nak_repeat);
      end
      nak_episode = ref_nak_starts;
      last_nak_sent_edge = shown;
      if (!nak_recent(lcf_nak_seq(flit), shown)) begin
        fail($sformatf("DUT sent a NAK for seq %0d that its receive state does not explain",
                       lcf_nak_seq(flit)));
      end
    end
    // An init LCF reports nothing.
    if (lcf_init(flit) == INIT_NONE) begin
      if (flit_ack(flit) != reported_ack || flit[23:0] != last_counts || lcf_nak(flit)
          || lcf_width_message(flit) != WIDTH_NONE) begin
        mon_last_activity_edge = shown;
      end
      last_counts = flit[23:0];
      mon_plain_lcf_edge = shown;
      reported_ack = flit_ack(flit);
      for (int c = 0; c < 3; c++) begin
        if (!count_recent(c, lcf_count(flit, c), shown)) begin
          fail($sformatf("DUT sent class %0d credit count %0d, not its recent delivery count %0d",
                         c, lcf_count(flit, c), delivered_count[c]));
        end
        reported_count[c] = lcf_count(flit, c);
        trim_returns(c);
      end
    end
    else begin
      mon_last_activity_edge = shown;
    end
  endtask

  // Repeats follow the stated interval, within a flit slot and the pipeline.
  task automatic check_interval(input string what, input int unsigned interval,
                                input int unsigned setting);
    if (interval + 8 < setting || interval > setting + 24) begin
      fail($sformatf("DUT repeated its %s after %0d clocks, the setting is %0d", what, interval, setting));
    end
  endtask

  // requests are numbered 1, 2, 3, 0 from reset, and repeats keep the number
  task automatic check_request_tag(input logic [1:0] tag, input int unsigned shown);
    if (request_tag_known) begin
      if (coord_grants == request_grant && tag != request_tag) begin
        fail("DUT repeated a width request with another tag");
      end
      if (coord_grants == request_grant) begin
        check_interval("width request", shown - request_edge, cfg_width_repeat);
      end
      if (coord_grants != request_grant && tag != 2'(request_tag + 2'd1)) begin
        fail($sformatf("DUT numbered a new width request %0d after %0d", tag, request_tag));
      end
    end
    else if (first_request_after_reset && tag != 2'd1) begin
      fail($sformatf("DUT numbered its first width request after reset %0d, not 1", tag));
    end
    first_request_after_reset = 0;
    request_tag_known = 1;
    request_tag = tag;
    request_grant = coord_grants;
    request_edge = shown;
  endtask

  task automatic check_flit(input logic [255:0] flit, input int unsigned shown);
    mon_flits++;
    mon_last_flit = $sformatf("class %0d seq %0d ack %0d LCF bits %h", flit_class(flit), flit_seq(flit),
                              flit_ack(flit), flit[39:0]);
    if (!crc_good(flit)) begin
      fail($sformatf("DUT sent a flit with a bad CRC (seq %0d)", flit_seq(flit)));
      return;
    end
    if (!ack_recent(flit_ack(flit), shown)) begin
      fail($sformatf("DUT sent ack %0d, which its receiver did not hold in the last %0d clocks",
                     flit_ack(flit), ACK_WINDOW));
    end
    if (mon_ack_exact && !(is_lcf(flit) && lcf_init(flit) != INIT_NONE)
        && flit_ack(flit) != ref_ack_history[(shown - ACK_DELAY) % HISTORY]) begin
      fail($sformatf("DUT sent ack %0d, which its receiver held before %0d, %0d edges before the first beat",
                     flit_ack(flit), ref_ack_history[(shown - ACK_DELAY) % HISTORY], ACK_DELAY));
    end
    if (is_lcf(flit) && lcf_init(flit) != INIT_NONE) begin
      check_lcf(flit, shown);
      return;
    end
    if (flit_ack(flit) != reported_ack) begin
      ack_pending = 0;
    end
    reported_ack = flit_ack(flit);
    if (is_lcf(flit)) begin
      check_lcf(flit, shown);
    end
    else begin
      check_data(flit, shown);
    end
  endtask

  // a plain LCF after leaving initialisation and after first hearing the far end
  task automatic check_hello();
    if (ref_answer_edge != answers_seen || ref_heard_edge != heard_seen) begin
      answers_seen = ref_answer_edge;
      heard_seen = ref_heard_edge;
      hello_from = now - 2;
      hello_due = now + 40;
    end
    if (hello_due != 0 && mon_plain_lcf_edge >= hello_from) begin
      hello_due = 0;
    end
    if (hello_due != 0 && now > hello_due) begin
      fail("DUT sent no plain LCF after leaving initialisation or first hearing the far end");
      hello_due = 0;
    end
  endtask

  // LCFs must follow returns and acks within the stated number of flit slots
  function automatic int unsigned sixteenth_return();
    int unsigned edges [$];
    for (int c = 0; c < 3; c++) begin
      for (int unsigned i = delivery_head[c]; i != delivery_tail[c]; i++) begin
        edges.push_back(delivery_edges[c][i % 256]);
      end
    end
    edges.sort();
    return edges[15];
  endfunction

  task automatic check_reporting(input int unsigned width_beats);
    int unsigned unreported;
    int unsigned oldest_return;
    int unsigned limit;
    logic [7:0]  current_ack;
    bit          exempt;
    exempt = in_reset || !ref_running || pm_busy || phy_tx_lane_en == 16'h0000
             || now < far_reset_quiet_until || now < dut_release_edge + 64
             || now < mon_width_change_edge + 8;
    if (exempt) begin
      exempt_edge = now;
      return;
    end
    limit = 32 * width_beats + 16;

    // refresh LCF
    if (now - max_edge(mon_plain_lcf_edge, exempt_edge) > cfg_width_repeat + 16 + 4 * width_beats) begin
      if (refresh_failed == 0) begin
        fail($sformatf("DUT sent no LCF for more than %0d clocks while running", cfg_width_repeat));
      end
      refresh_failed = 1;
    end
    else begin
      refresh_failed = 0;
    end

    // ack
    current_ack = ref_ack_history[(now - 2) % HISTORY];
    if (current_ack == reported_ack) begin
      ack_pending = 0;
    end
    else if (!ack_pending) begin
      ack_pending = 1;
      ack_pending_since = now - 2;
    end
    if (ack_pending && now - max_edge(ack_pending_since, exempt_edge) > limit) begin
      fail($sformatf("DUT left ack %0d unreported for more than %0d clocks", current_ack, limit));
      ack_pending_since = now;
    end

    // credit returns
    unreported = 0;
    oldest_return = now;
    for (int c = 0; c < 3; c++) begin
      unreported += delivery_tail[c] - delivery_head[c];
      if (delivery_tail[c] != delivery_head[c] && delivery_edges[c][delivery_head[c] % 256] < oldest_return) begin
        oldest_return = delivery_edges[c][delivery_head[c] % 256];
      end
    end
    if (unreported > 0 && now - max_edge(oldest_return, exempt_edge) > limit + return_grace) begin
      fail($sformatf("DUT left %0d credit returns unreported for more than %0d clocks", unreported,
                     limit));
      return_grace = now - max_edge(oldest_return, exempt_edge);
    end
    if (unreported == 0) begin
      return_grace = 0;
    end
    if (unreported >= 16
        && now - max_edge(sixteenth_return(), exempt_edge) > 16 + 2 * width_beats + burst_grace) begin
      fail($sformatf("DUT held %0d credit returns without sending an LCF", unreported));
      burst_grace = now;
    end
    if (unreported < 16) begin
      burst_grace = 0;
    end

    // NAK, first and repeated
    if (ref_nak_history[(now - 2) % HISTORY]) begin
      if (last_nak_sent_edge >= ref_last_nak_start_edge) begin
        limit = cfg_nak_repeat + 20 + 2 * width_beats;
      end
      else begin
        limit = 20 + 2 * width_beats;
      end
      if (!nak_failed
          && now - max_edge(max_edge(ref_last_nak_start_edge, last_nak_sent_edge), exempt_edge) > limit) begin
        fail($sformatf("DUT sent no NAK for seq %0d within %0d clocks",
                       ref_expected_history[(now - 2) % HISTORY], limit));
        nak_failed = 1;
      end
    end
    else begin
      nak_failed = 0;
    end
  endtask

  function automatic int unsigned max_edge(input int unsigned a, input int unsigned b);
    return a > b ? a : b;
  endfunction

  always @(posedge clk) begin
    int          code;
    int unsigned shown;
    shown = now - 1;
    code = code_of(phy_tx_lane_en);

    if (!bench_armed) begin
      beats_held = 0;
    end
    else if (dut_in_reset) begin
      in_reset = 1;
      beats_held = 0;
      next_new = 0;
      last_data_seq = 8'd255;
      reported_ack = 8'd255;
      for (int c = 0; c < 3; c++) begin
        reported_count[c] = 0;
      end
      mon_width = WIDTH_FULL;
      request_tag_known = 0;
      first_request_after_reset = 1;
      last_counts = 0;
      hello_due = 0;
      init_request_edge = 0;
      last_nak_sent_edge = 0;
      if (phy_tx_valid && now >= dut_reset_edge + RESET_SETTLE) begin
        fail("DUT phy_tx_valid high in reset");
      end
      if (phy_tx_lane_en != 16'hFFFF && now >= dut_reset_edge + RESET_SETTLE) begin
        fail($sformatf("DUT phy_tx_lane_en %h in reset, not FFFF", phy_tx_lane_en));
      end
    end
    else begin
      in_reset = 0;

      // a give-up starts the DUT again from its initialisation
      if (reinit) begin
        next_new = 0;
        last_data_seq = 8'd255;
        reported_ack = 8'd255;
        for (int c = 0; c < 3; c++) begin
          reported_count[c] = 0;
        end
        request_tag_known = 0;
        last_counts = 0;
        hello_due = 0;
        init_request_edge = 0;
        last_nak_sent_edge = 0;
      end

      // lanes
      if (code < 0) begin
        fail($sformatf("DUT phy_tx_lane_en %h is no width", phy_tx_lane_en));
        code = 3;
      end
      if ((phy_tx_data & ~lane_mask(phy_tx_lane_en)) != '0) begin
        fail($sformatf("DUT drives lanes that are not enabled (lane_en %h)", phy_tx_lane_en));
      end
      if (2'(code) != mon_width) begin
        if (beats_held > 0) begin
          fail("DUT changed phy_tx_lane_en within a flit");
          beats_held = 0;
        end
        mon_width_changes++;
        mon_width_change_edge = now;
        mon_width = 2'(code);
      end

      // beats
      if (beats_held > 0 && !phy_tx_valid) begin
        fail("DUT dropped phy_tx_valid within a flit");
        beats_held = 0;
      end
      if (phy_tx_valid) begin
        if (code == 0) begin
          fail("DUT phy_tx_valid high in standby");
        end
        else begin
          if (beats_held == 0) begin
            beats_needed = beats_of(2'(code));
            first_edge = shown;
          end
          case (beats_needed)
            1: assembly = phy_tx_data;
            2: assembly[128 * beats_held +: 128] = phy_tx_data[127:0];
            default: assembly[64 * beats_held +: 64] = phy_tx_data[63:0];
          endcase
          beats_held++;
          if (beats_held == beats_needed) begin
            beats_held = 0;
            check_flit(assembly, first_edge);
          end
        end
      end

      check_hello();
      check_reporting(code > 0 ? beats_of(2'(code)) : 1);

      // new epoch after the far end reset
      if (ev_link_init) begin
        next_new = 0;
        last_data_seq = 8'd255;
        for (int c = 0; c < 3; c++) begin
          reported_count[c] = 0;
        end
      end
    end
  end

endmodule
