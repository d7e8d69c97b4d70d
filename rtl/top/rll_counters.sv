// Event counters, ten of 32 bits for each link.
// Counter i of a link counts event strobe i (i = 0 to 8) or adds the dropped
// count (i = 9). Each counter has its own clock gate, open in a cycle with an
// event or a clear. A read takes two stages: the counter within each link, then
// the link.

module rll_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [5:0][8:0] events,
  input  logic [5:0][6:0] dropped,

  // register access, one cycle per access
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [9:0]      access_address,

  output logic [31:0]     read_data
);

  logic            counter_hit;
  logic [2:0]      link_index;
  logic [3:0]      counter_index;
  logic            clear_valid;
  logic            read_valid;

  logic [31:0] count [6][10];
  logic [31:0] link_read [6];
  logic [2:0]  read_link;
  logic        read_select;

  logic gated_clk_link_read;
  logic gated_clk_read;

  // word address 0x40 + 0x10k + i, k = 0 to 5, i = 0 to 9
  assign counter_hit = access_address[9:6] != 4'd0 && access_address[9:4] <= 6'd9 && access_address[3:0] <= 4'd9;
  assign link_index = 3'(access_address[9:4] - 6'd4);
  assign counter_index = access_address[3:0];
  assign clear_valid = access_valid & access_write & counter_hit;
  assign read_valid = access_valid & ~access_write & counter_hit;

  // counters
  for (genvar k = 0; k < 6; k++) begin : g_link
    for (genvar i = 0; i < 10; i++) begin : g_counter
      logic        clear;
      logic [31:0] increment;
      logic        enable;
      logic        gated_clk;
      logic [31:0] value;

      assign clear = clear_valid && link_index == 3'(k) && counter_index == 4'(i);

      if (i == 9) begin : g_dropped
        assign increment = 32'(dropped[k]);
      end else begin : g_event
        assign increment = 32'(events[k][i]);
      end

      // Open in reset too, because the reset is synchronous.
      assign enable = |increment | clear | ~rst_n;

      rll_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // A clear and an event in one cycle leave the event counted.
      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          value <= '0;
        end else if (clear) begin
          value <= increment;
        end else begin
          value <= value + increment;
        end
      end

      assign count[k][i] = value;
    end
  end

  // read stage 1: counter within each link
  rll_clock_gate u_clock_gate_link_read (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_link_read)
  );

  always_ff @(posedge gated_clk_link_read) begin
    for (int k = 0; k < 6; k++) begin
      link_read[k] <= '0;
      for (int i = 0; i < 10; i++) begin
        if (counter_index == 4'(i)) begin
          link_read[k] <= count[k][i];
        end
      end
    end
    read_link <= link_index;
  end

  // read stage 2: link
  rll_clock_gate u_clock_gate_read (
    .clk         (clk),
    .enable      (read_select),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_read)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 1'b0;
    end else begin
      read_select <= read_valid;
    end
  end

  always_ff @(posedge gated_clk_read) begin
    read_data <= '0;
    for (int k = 0; k < 6; k++) begin
      if (read_link == 3'(k)) begin
        read_data <= link_read[k];
      end
    end
  end

endmodule
