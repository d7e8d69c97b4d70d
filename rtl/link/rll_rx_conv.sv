// The receive converter assembles 1, 2 or 4 beats into a flit, at the width that the lane
// enables of the first beat give. Each beat is written to its place in the assembly
// register, which is the whole receive staging, and the flit is handed on at the edge of
// its last beat. A gap or new lane enables before the last beat drop the partial flit.

module rll_rx_conv
  import rll_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  input  logic                 phy_rx_valid,
  input  logic [FLIT_BITS-1:0] phy_rx_data,
  input  logic [LANES-1:0]     beat_lanes,

  output logic                 beat_valid,
  output logic                 flit_valid,
  output logic [FLIT_BITS-1:0] flit
);

  localparam int SEGMENTS = FLIT_BITS / SEGMENT_BITS;

  logic [FLIT_BITS-1:0] beat_data;

  logic [1:0]           beat_width;
  logic                 known_width;
  logic                 continues;
  logic                 active;
  logic [1:0]           width;
  logic [1:0]           beat_index;
  logic [1:0]           index_now;
  logic                 accept;
  logic                 last;

  logic [SEGMENTS-1:0]  segment_write;
  logic [SEGMENT_BITS-1:0] segment_data [SEGMENTS];

  // PHY input register; the lane enables are registered outside, on the free clock
  always_ff @(posedge clk) begin
    beat_valid <= phy_rx_valid;
    beat_data <= phy_rx_data;
  end

  // width of the beat
  always_comb begin
    known_width = 1'b1;
    case (beat_lanes)
      16'hFFFF: beat_width = WIDTH_FULL;
      16'h00FF: beat_width = WIDTH_HALF;
      16'h000F: beat_width = WIDTH_QUARTER;
      default: begin
        beat_width = WIDTH_STANDBY;
        known_width = 1'b0;
      end
    endcase
  end

  // position of the beat in its flit
  assign continues = active && known_width && (beat_width == width);
  assign index_now = continues ? beat_index + 2'd1 : 2'd0;
  assign accept = beat_valid && known_width;
  assign last = accept && (index_now == last_beat(beat_width));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      flit_valid <= 1'b0;
    end
    else begin
      active <= accept && !last;
      flit_valid <= last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_index <= index_now;
      width <= beat_width;
    end
  end

  // segment sources and write enables
  always_comb begin
    segment_write = '0;
    segment_data[0] = beat_data[63:0];
    segment_data[1] = beat_data[127:64];
    segment_data[2] = beat_data[191:128];
    segment_data[3] = beat_data[255:192];
    case (beat_width)
      WIDTH_FULL: begin
        segment_write = 4'b1111;
      end
      WIDTH_HALF: begin
        segment_data[2] = beat_data[63:0];
        segment_data[3] = beat_data[127:64];
        segment_write = index_now[0] ? 4'b1100 : 4'b0011;
      end
      default: begin
        segment_data[1] = beat_data[63:0];
        segment_data[2] = beat_data[63:0];
        segment_data[3] = beat_data[63:0];
        segment_write = 4'b0001 << index_now;
      end
    endcase
    if (!accept) begin
      segment_write = '0;
    end
  end

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    logic                    segment_clk;
    logic [SEGMENT_BITS-1:0] word;

    rll_clock_gate u_segment_gate (
      .clk         (clk),
      .enable      (segment_write[segment]),
      .test_enable (test_enable),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      word <= segment_data[segment];
    end

    assign flit[segment*SEGMENT_BITS +: SEGMENT_BITS] = word;
  end

endmodule
