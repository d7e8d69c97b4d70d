// PHY channel of eight clocks with flit corruption and loss

`timescale 1ns / 1ps

module rll_tb_channel #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [15:0]  in_lane_en,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [15:0]  out_lane_en
);

  import rll_tb_pkg::*;

  localparam int DELAY = 8;

  logic         stage_valid [DELAY];
  logic [255:0] stage_data [DELAY];
  logic [15:0]  stage_lane_en [DELAY];

  // input side flit tracking
  logic [255:0] assembly;
  logic [15:0]  first_lane_en;
  int           beats_needed;
  int           beats_held;
  int unsigned  random_state;
  logic [23:0]  last_counts;
  logic [15:0]  held_lane_en;

  initial begin
    for (int i = 0; i < DELAY; i++) begin
      stage_valid[i] = 0;
      stage_data[i] = '0;
      stage_lane_en[i] = 16'hFFFF;
    end
    assembly = '0;
    first_lane_en = '0;
    beats_needed = 0;
    beats_held = 0;
    random_state = 32'h1234 + INDEX;
    last_counts = '0;
    held_lane_en = 16'hFFFF;
    out_valid = 0;
    out_data = '0;
    out_lane_en = 16'hFFFF;
  end

  always @(posedge clk) begin
    int          action;
    int          beat;
    int          bit_index;
    int          lanes;
    bit          hit;

    if (now == 1) begin
      random_state = random_state ^ (seed * 32'h01000193);
    end

    // shift
    for (int i = DELAY - 1; i > 0; i--) begin
      stage_valid[i] = stage_valid[i - 1];
      stage_data[i] = stage_data[i - 1];
      stage_lane_en[i] = stage_lane_en[i - 1];
    end
    stage_valid[0] = in_valid;
    stage_data[0] = in_data;
    stage_lane_en[0] = in_lane_en;

    // A cut channel carries nothing and holds the last lane enables.
    if (chan_cut[INDEX]) begin
      stage_valid[0] = 0;
      stage_data[0] = '0;
      stage_lane_en[0] = held_lane_en;
    end
    else begin
      held_lane_en = in_lane_en;
    end

    // follow the flits going in
    if (beats_held > 0 && (!in_valid || in_lane_en != first_lane_en)) begin
      beats_held = 0;
    end
    if (in_valid && !chan_cut[INDEX]) begin
      if (beats_held == 0) begin
        first_lane_en = in_lane_en;
        beats_needed = code_of(in_lane_en) > 0 ? beats_of(2'(code_of(in_lane_en))) : 0;
      end
      case (beats_needed)
        1: assembly = in_data;
        2: assembly[128 * beats_held +: 128] = in_data[127:0];
        4: assembly[64 * beats_held +: 64] = in_data[63:0];
        default: ;
      endcase
      if (beats_needed > 0) begin
        beats_held++;
      end
      if (beats_needed > 0 && beats_held == beats_needed) begin
        beats_held = 0;
        hit = 0;
        action = chan_action[INDEX];

        // armed hits
        if (chan_hit_count[INDEX] > 0) begin
          case (chan_hit_kind[INDEX])
            HIT_DATA: hit = !is_lcf(assembly);
            HIT_LCF: hit = is_lcf(assembly);
            HIT_LCF_NAK: hit = is_lcf(assembly) && lcf_nak(assembly);
            HIT_LCF_WIDTH: hit = is_lcf(assembly) && lcf_width_message(assembly) != WIDTH_NONE;
            HIT_LCF_CREDIT: hit = is_lcf(assembly) && lcf_init(assembly) == INIT_NONE
                                  && assembly[23:0] != last_counts;
            HIT_LCF_INIT_ANSWER: hit = is_lcf(assembly) && lcf_init(assembly) == INIT_ANSWER;
            HIT_LCF_REQUEST: hit = is_lcf(assembly) && lcf_init(assembly) == INIT_NONE
                                   && lcf_width_message(assembly) == WIDTH_REQUEST;
            default: hit = 0;
          endcase
          if (hit) begin
            chan_hit_count[INDEX]--;
          end
        end

        if (is_lcf(assembly) && lcf_init(assembly) == INIT_NONE) begin
          last_counts = assembly[23:0];
        end

        // NAK loss window
        if (!hit && now < chan_drop_nak_until[INDEX] && is_lcf(assembly) && lcf_nak(assembly)) begin
          hit = 1;
          action = ACT_DROP;
        end

        // random errors
        if (!hit && chan_random_per_10k[INDEX] > 0
            && random_next(random_state) % 10000 < chan_random_per_10k[INDEX]) begin
          hit = 1;
          action = random_next(random_state) % 3;
        end

        if (hit) begin
          chan_hits[INDEX]++;
          lanes = 256 / beats_needed;
          case (action)
            ACT_DROP: begin
              for (int i = 0; i < beats_needed; i++) begin
                stage_valid[i] = 0;
              end
            end
            ACT_DROP_LAST_BEAT: begin
              stage_valid[0] = 0;
            end
            default: begin
              beat = random_next(random_state) % beats_needed;
              bit_index = random_next(random_state) % lanes;
              stage_data[beat][bit_index] = !stage_data[beat][bit_index];
            end
          endcase
        end
      end
    end

    out_valid <= stage_valid[DELAY - 1];
    out_data <= stage_data[DELAY - 1];
    out_lane_en <= stage_lane_en[DELAY - 1];
  end

endmodule
