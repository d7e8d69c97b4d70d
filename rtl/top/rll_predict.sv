// Traffic predictor of one link.
// We count the data flits sent and received over a window of 256 * 2^v clocks
// and take the larger count as the load. At the end of each window the load is
// compared with the thresholds of the current width's capacity and of the next
// narrower one, and the result is the width that the link should run at.

module rll_predict (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       tx_data,
  input  logic       tx_replay,
  input  logic       rx_data,
  input  logic [1:0] width,

  input  logic [2:0] window_code,
  input  logic [7:0] high_threshold,
  input  logic [7:0] low_threshold,
  input  logic       standby_allowed,

  output logic [1:0] wanted_width
);

  localparam logic [1:0] STANDBY = 2'd0;
  localparam logic [1:0] QUARTER = 2'd1;
  localparam logic [1:0] HALF = 2'd2;
  localparam logic [1:0] FULL = 2'd3;

  logic [14:0] clock_count;
  logic [14:0] window_mask;
  logic        window_end;
  logic [15:0] tx_count;
  logic [15:0] rx_count;

  logic        sample_valid;
  logic [15:0] tx_total;
  logic [15:0] rx_total;
  logic [1:0]  sample_width;
  logic [2:0]  sample_window;

  logic        load_valid;
  logic [15:0] load;
  logic [1:0]  load_width;
  logic [2:0]  load_window;

  logic [18:0] scaled_load;
  logic [3:0]  high_shift;
  logic [3:0]  low_shift;
  logic [18:0] high_level;
  logic [18:0] low_level;
  logic        above_high;
  logic        below_low;
  logic [1:0]  next_wanted;
  logic [1:0]  result_width;
  logic [1:0]  result;

  // window timer
  // The window ends whenever the low 8+v bits of a free-running count are all
  // ones. A shorter window written in mid-count then ends within its own length.
  assign window_mask = 15'h7fff >> (3'd7 - window_code);
  assign window_end = &(clock_count | ~window_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_count <= '0;
    end else begin
      clock_count <= clock_count + 15'd1;
    end
  end

  // flit counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_count <= '0;
      rx_count <= '0;
    end else if (window_end) begin
      tx_count <= 16'(tx_data | tx_replay);
      rx_count <= 16'(rx_data);
    end else begin
      tx_count <= tx_count + 16'(tx_data | tx_replay);
      rx_count <= rx_count + 16'(rx_data);
    end
  end

  // window sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= window_end;
    end
  end

  always_ff @(posedge clk) begin
    if (window_end) begin
      tx_total <= tx_count;
      rx_total <= rx_count;
      sample_width <= width;
      sample_window <= window_code;
    end
  end

  // load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      load <= (tx_total > rx_total) ? tx_total : rx_total;
      load_width <= sample_width;
      load_window <= sample_window;
    end
  end

  // threshold compare
  // We scale by 8 so that every shift is to the left. The capacity at width w is
  // 2^(5+v+w) clocks, so load > high/256 * capacity becomes
  // 8 * load > high * 2^(v+w), and the low test at w-1 uses 2^(v+w-1).
  assign scaled_load = {load, 3'b000};
  assign high_shift = {1'b0, load_window} + {2'b00, load_width};
  assign low_shift = high_shift - 4'd1;
  assign high_level = {11'd0, high_threshold} << high_shift;
  assign low_level = {11'd0, low_threshold} << low_shift;
  assign above_high = scaled_load > high_level;
  assign below_low = scaled_load < low_level;

  always_comb begin
    next_wanted = load_width;
    if (load_width == QUARTER || load_width == HALF) begin
      if (above_high) begin
        next_wanted = load_width + 2'd1;
      end else if (load_width == HALF && below_low) begin
        next_wanted = QUARTER;
      end else if (load_width == QUARTER && load == '0 && standby_allowed) begin
        next_wanted = STANDBY;
      end
    end else if (load_width == FULL && below_low) begin
      next_wanted = HALF;
    end
  end

  // wanted width
  // A result holds only while the link runs at the width it was worked out
  // for. After any other change of width, a wake or a far-end request for
  // example, we want the new width until the next result, so a link in standby
  // wants standby. The output follows the width in the same clock, so that the
  // coordinator never pairs an old result with a new width.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_width <= FULL;
      result <= FULL;
    end else if (load_valid) begin
      result_width <= load_width;
      result <= next_wanted;
    end else if (width != result_width) begin
      result_width <= width;
      result <= width;
    end
  end

  assign wanted_width = (width == result_width) ? result : width;

endmodule
