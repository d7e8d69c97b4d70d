// The transmit converter completes the CRC and spreads each flit over 1, 2 or 4 beats.
// A flit from the select goes straight to the lane register when the previous flit ends
// at that edge, else it waits in the staging. Since the select issues only what can
// start on arrival, the staging fills only when the width narrows with flits on the way.
// Width changes take effect between flits, and a NAK empties the staging.

module rll_tx_conv
  import rll_pkg::*;
#(
  parameter int STAGE_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  input  logic                  flit_valid,
  input  logic                  flit_lcf,
  input  logic                  flit_nak,
  input  logic [15:0]           flit_share,
  input  logic [BODY_BITS-1:0]  flit_body,
  input  logic                  rewind,
  input  logic [1:0]            target_width,

  output logic [1:0]            tx_width,
  output logic                  staging_empty,
  output logic                  lanes_busy,

  output logic                  phy_tx_valid,
  output logic [FLIT_BITS-1:0]  phy_tx_data,
  output logic [LANES-1:0]      phy_tx_lane_en,

  output logic                  commit_data,
  output logic                  commit_lcf,
  output logic                  commit_nak,
  output logic [SEQ_BITS-1:0]   commit_seq,
  output logic                  width_changed
);

  localparam int POINTER_BITS = (STAGE_DEPTH > 1) ? $clog2(STAGE_DEPTH) : 1;

  logic [15:0]             ack_crc;
  logic [BODY_BITS-1:0]    lcf_body;
  logic [15:0]             lcf_crc;
  logic [15:0]             crc;
  logic [FLIT_BITS-1:0]    flit_full;
  logic                    arrive;
  logic                    standby;
  logic                    flush;

  logic [FLIT_BITS-1:0]    stage_body [STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0]  stage_lcf;
  logic [STAGE_DEPTH-1:0]  stage_nak;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   stage_count;
  logic                    push;
  logic                    pop;

  logic                    current_valid;
  logic [FLIT_BITS-1:0]    current_body;
  logic [1:0]              current_beat;
  logic                    boundary;
  logic                    load_direct;
  logic                    load;
  logic [FLIT_BITS-1:0]    load_body;
  logic                    load_lcf;
  logic                    load_nak;
  logic                    current_clk;

  logic [FLIT_BITS-1:0]    beat_data;
  logic                    phy_clk;

  // CRC. A data flit brings the share of its sequence number and payload, so only the
  // ack is left to add. Most LCF bits are constant, so its CRC tree is small too.
  rll_crc16 u_ack_crc (
    .data ({flit_body[ACK_LSB +: SEQ_BITS], {(BODY_BITS - SEQ_BITS){1'b0}}}),
    .crc  (ack_crc)
  );

  assign lcf_body = {flit_body[BODY_BITS-1:SEQ_LSB], CLASS_LCF,
                     {(CLASS_LSB - LCF_USED_TOP - 1){1'b0}}, flit_body[LCF_USED_TOP:0]};

  rll_crc16 u_lcf_crc (
    .data (lcf_body),
    .crc  (lcf_crc)
  );

  assign crc = flit_lcf ? lcf_crc : (ack_crc ^ flit_share);
  assign flit_full = {crc, flit_body};

  // A NAK drops the data flit arriving now and everything staged. Nothing is kept in
  // standby, because an old width message sent after a wake would be taken as new.
  assign standby = (tx_width == WIDTH_STANDBY);
  assign flush = rewind || standby;
  assign arrive = flit_valid && (flit_lcf || !rewind) && !standby;

  // flit boundary: the lane register is empty or shows its last beat at this edge
  assign boundary = !current_valid || (current_beat == last_beat(tx_width));
  assign width_changed = boundary && (tx_width != target_width);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_width <= WIDTH_FULL;
    end
    else if (boundary) begin
      tx_width <= target_width;
    end
  end

  // staging
  assign staging_empty = (stage_count == '0);
  assign pop = boundary && !staging_empty && !flush && (target_width != WIDTH_STANDBY);
  assign load_direct = boundary && arrive && (staging_empty || flush) && (target_width != WIDTH_STANDBY);
  assign push = arrive && !load_direct;
  assign load = pop || load_direct;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stage_count <= '0;
    end
    else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STAGE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (flush) begin
        read_pointer <= write_pointer;
        stage_count <= (POINTER_BITS + 1)'(push);
      end
      else begin
        if (pop) begin
          read_pointer <= (read_pointer == POINTER_BITS'(STAGE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        stage_count <= stage_count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
      end
    end
  end

  for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_stage
    logic                 entry_clk;
    logic [FLIT_BITS-1:0] body;
    logic                 lcf;
    logic                 nak;

    rll_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      body <= flit_full;
      lcf <= flit_lcf;
      nak <= flit_nak;
    end

    assign stage_body[entry] = body;
    assign stage_lcf[entry] = lcf;
    assign stage_nak[entry] = nak;
  end

  // lane register
  always_comb begin
    if (pop) begin
      load_body = stage_body[read_pointer];
      load_lcf = stage_lcf[read_pointer];
      load_nak = stage_nak[read_pointer];
    end
    else begin
      load_body = flit_full;
      load_lcf = flit_lcf;
      load_nak = flit_nak;
    end
  end

  rll_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_body <= load_body;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      current_beat <= '0;
    end
    else if (boundary) begin
      current_valid <= load;
      current_beat <= '0;
    end
    else begin
      current_beat <= current_beat + 2'd1;
    end
  end

  assign commit_data = load && !load_lcf;
  assign commit_lcf = load && load_lcf;
  assign commit_nak = load && load_nak;
  assign commit_seq = load_body[SEQ_LSB +: SEQ_BITS];

  // beat on the lanes; lanes that the width does not enable stay low
  always_comb begin
    beat_data = '0;
    case (tx_width)
      WIDTH_FULL: begin
        beat_data = current_body;
      end
      WIDTH_HALF: begin
        beat_data[127:0] = current_beat[0] ? current_body[255:128] : current_body[127:0];
      end
      default: begin
        beat_data[63:0] = current_body[current_beat*SEGMENT_BITS +: SEGMENT_BITS];
      end
    endcase
  end

  // PHY output register, cleared in reset and once after the last beat
  rll_clock_gate u_phy_gate (
    .clk         (clk),
    .enable      (current_valid || phy_tx_valid || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (phy_clk)
  );

  always_ff @(posedge phy_clk) begin
    phy_tx_data <= current_valid ? beat_data : '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phy_tx_valid <= 1'b0;
      phy_tx_lane_en <= 16'hFFFF;
    end
    else begin
      phy_tx_valid <= current_valid;
      phy_tx_lane_en <= lane_mask(tx_width);
    end
  end

  assign lanes_busy = current_valid || phy_tx_valid || (phy_tx_lane_en != 16'h0000);

endmodule
