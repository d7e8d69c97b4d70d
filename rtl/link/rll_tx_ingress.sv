// The fabric transmit port takes a flit when it meets a ready bit that the port showed.
// At the next edge the flit holds a credit and its sequence number and waits in the
// write register, with its share of the CRC. Ready for the next edge counts the credits
// left after the flits already taken and after the one that may be taken at this edge,
// so no class is ever overdrawn.

module rll_tx_ingress
  import rll_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_enable,

  input  logic                    fab_valid,
  input  logic [PAYLOAD_BITS-1:0] fab_tx_payload,
  output logic [CLASSES-1:0]      fab_tx_ready,

  input  logic                    port_open,
  input  logic                    replaying,
  input  logic [1:0]              tx_width,
  input  logic [SEQ_BITS-1:0]     send_seq,
  input  logic                    link_clear,

  input  logic [CLASSES-1:0][6:0] returns,

  output logic                    assign_valid,
  output logic [SEQ_BITS-1:0]     next_seq,
  output logic                    write_valid,
  output logic [15:0]             write_crc,
  output logic [SEQ_BITS-1:0]     write_seq,
  output logic [PAYLOAD_BITS-1:0] write_payload
);

  logic                    payload_clk;
  logic                    write_clk;
  logic [PAYLOAD_BITS-1:0] payload_q;
  logic [CLASSES-1:0]      ready_seen;
  logic [1:0]              take_class;
  logic [3:0]              ready_by_class;

  logic [5:0]              pool;
  logic [CLASSES-1:0][2:0] reserve;
  logic                    from_pool;
  logic [CLASSES-1:0]      from_reserve;
  logic [CLASSES-1:0][2:0] room;
  logic [CLASSES-1:0][2:0] refill;
  logic [CLASSES-1:0][6:0] spill;
  logic [CLASSES-1:0]      spill_any;
  logic [5:0]              spill_total;
  logic [5:0]              pool_refilled;
  logic [5:0]              pool_next;
  logic [CLASSES-1:0][2:0] reserve_next;

  logic                    pool_left;
  logic [CLASSES-1:0][6:0] available;
  logic [CLASSES-1:0][2:0] at_least;
  logic [CLASSES-1:0]      take_effect;
  logic [CLASSES-1:0]      draw;
  logic [CLASSES-1:0]      credit_ok;
  logic [SEQ_BITS-1:0]     unsent;
  logic                    rate_hold;
  logic [CLASSES-1:0]      ready_next;
  logic [15:0]             crc_share;

  // input register, loaded only while a ready bit is shown
  rll_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (|fab_tx_ready),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_q <= fab_tx_payload;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_seen <= '0;
    end
    else begin
      ready_seen <= fab_tx_ready;
    end
  end

  // take
  assign take_class = payload_q[CLASS_LSB +: 2];
  assign ready_by_class = {1'b0, ready_seen};
  assign assign_valid = fab_valid && ready_by_class[take_class];

  // Credit update. Returns refill their class's reserve up to four and spill the rest
  // into the pool, worked out from the registers alone. The take at this edge then only
  // picks among the results: a pool credit, or a reserve credit, which leaves room for
  // one more refill and so takes one credit less from the spill.
  assign from_pool = assign_valid && (pool != 6'd0);

  always_comb begin
    spill_total = 6'd0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      room[class_index] = 3'(RESERVE_CREDITS) - reserve[class_index];
      if (returns[class_index] < 7'(room[class_index])) begin
        refill[class_index] = returns[class_index][2:0];
      end
      else begin
        refill[class_index] = room[class_index];
      end
      spill[class_index] = returns[class_index] - 7'(refill[class_index]);
      spill_any[class_index] = (spill[class_index] != 7'd0);
      spill_total = spill_total + spill[class_index][5:0];
      from_reserve[class_index] = assign_valid && (pool == 6'd0) && (take_class == 2'(class_index));
      if (from_reserve[class_index] && !spill_any[class_index]) begin
        reserve_next[class_index] = reserve[class_index] + refill[class_index] - 3'd1;
      end
      else begin
        reserve_next[class_index] = reserve[class_index] + refill[class_index];
      end
    end
    pool_refilled = pool + spill_total;
    if (from_pool || ((from_reserve & spill_any) != '0)) begin
      pool_next = pool_refilled - 6'd1;
    end
    else begin
      pool_next = pool_refilled;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || link_clear) begin
      pool <= 6'(POOL_CREDITS);
      reserve <= {CLASSES{3'(RESERVE_CREDITS)}};
    end
    else begin
      pool <= pool_next;
      reserve <= reserve_next;
    end
  end

  // A bit that shows high now may still take a credit at this edge, so ready for the
  // next edge leaves one credit aside for it. Returns count from the next clock, which
  // keeps them off this path.
  assign pool_left = (pool > 6'd1) || ((pool == 6'd1) && !assign_valid);

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      available[class_index] = 7'(pool) + 7'(reserve[class_index]);
      at_least[class_index][0] = available[class_index] >= 7'd1;
      at_least[class_index][1] = available[class_index] >= 7'd2;
      at_least[class_index][2] = available[class_index] >= 7'd3;
      take_effect[class_index] = assign_valid && ((pool != 6'd0) || (take_class == 2'(class_index)));
      draw[class_index] = fab_tx_ready[class_index]
                        || (pool_left && ((fab_tx_ready & ~(3'b001 << class_index)) != 3'b000));
      case ({take_effect[class_index], draw[class_index]})
        2'b00: credit_ok[class_index] = at_least[class_index][0];
        2'b11: credit_ok[class_index] = at_least[class_index][2];
        default: credit_ok[class_index] = at_least[class_index][1];
      endcase
    end
  end

  // At half and quarter width the port waits while two flits wait for the lanes
  assign unsent = next_seq - send_seq;
  assign rate_hold = (tx_width != WIDTH_FULL) && ((unsent != 8'd0) && ((unsent != 8'd1) || assign_valid));

  assign ready_next = (port_open && !replaying && !rate_hold && !link_clear) ? credit_ok : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fab_tx_ready <= '0;
    end
    else begin
      fab_tx_ready <= ready_next;
    end
  end

  // sequence number
  always_ff @(posedge clk) begin
    if (!reset_n || link_clear) begin
      next_seq <= '0;
    end
    else if (assign_valid) begin
      next_seq <= next_seq + 8'd1;
    end
  end

  // write register, with the CRC share of sequence number and payload
  rll_crc16 #(
    .PRESET (1'b0)
  ) u_crc_share (
    .data ({{(BODY_BITS - PAYLOAD_BITS - SEQ_BITS){1'b0}}, next_seq, payload_q}),
    .crc  (crc_share)
  );

  rll_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (assign_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_crc <= crc_share;
    write_seq <= next_seq;
    write_payload <= payload_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= assign_valid;
    end
  end

endmodule
