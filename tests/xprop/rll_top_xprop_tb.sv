// Four-state run of the top with its links in pairs: no control output may be unknown after reset

`timescale 1ns / 1ps

module rll_top_xprop_tb;

  localparam int LINKS = 6;
  localparam int CHANNEL_CLOCKS = 8;
  localparam int RESET_CLOCKS = 32;
  localparam int TRAFFIC_START = RESET_CLOCKS + 300;
  localparam int TRAFFIC_END = TRAFFIC_START + 200;
  localparam int RUN_CLOCKS = TRAFFIC_END + 600;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] LINK_STATUS_ADDRESS = 12'h080;
  localparam logic [11:0] WIDTH_REQ_ADDRESS = 12'h0A0;
  localparam logic [11:0] COUNT_ADDRESS = 12'h100;

  logic link_clk;
  logic fab_clk;
  int   clock_count;
  logic link_rst_n;
  logic fab_rst_n;
  logic checking;

  logic [LINKS-1:0]         phy_tx_valid;
  logic [LINKS-1:0][255:0]  phy_tx_data;
  logic [LINKS-1:0][15:0]   phy_tx_lane_en;
  logic [LINKS-1:0]         phy_rx_valid;
  logic [LINKS-1:0][255:0]  phy_rx_data;
  logic [LINKS-1:0][15:0]   phy_rx_lane_en;
  logic [LINKS-1:0]         fab_tx_valid;
  logic [LINKS-1:0][223:0]  fab_tx_payload;
  logic [LINKS-1:0][2:0]    fab_tx_ready;
  logic [LINKS-1:0]         fab_rx_valid;
  logic [LINKS-1:0][223:0]  fab_rx_payload;

  logic        ahb_hsel;
  logic        ahb_hwrite;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [52:0] scan_out;

  // channel
  logic [CHANNEL_CLOCKS-1:0][LINKS-1:0]          channel_valid;
  logic [CHANNEL_CLOCKS-1:0][LINKS-1:0][255:0]   channel_data;
  logic [CHANNEL_CLOCKS-1:0][LINKS-1:0][15:0]    channel_lane_en;

  int unknown_count;
  int last_unknown_clock;
  int taken [LINKS];
  int delivered [LINKS];
  int errors_seen;
  logic [31:0] read_data;
  logic        response;

  initial begin
    link_clk = 1'b0;
    forever begin
      #0.5 link_clk = ~link_clk;
    end
  end

  initial begin
    fab_clk = 1'b0;
    forever begin
      #1.0 fab_clk = ~fab_clk;
    end
  end

  always @(posedge link_clk) begin
    clock_count <= clock_count + 1;
  end

  // The single slave drives the bus ready
  // Links are paired 0-1, 2-3 and 4-5, so each pair gets one leader
  rll_top dut (
    .link_clk      (link_clk),
    .fab_clk       (fab_clk),
    .link_rst_n    (link_rst_n),
    .fab_rst_n     (fab_rst_n),
    .link_leader   (6'b010101),
    .phy0_tx_valid     (phy_tx_valid[0]),
    .phy0_tx_data      (phy_tx_data[0]),
    .phy0_tx_lane_en   (phy_tx_lane_en[0]),
    .phy0_rx_valid     (phy_rx_valid[0]),
    .phy0_rx_data      (phy_rx_data[0]),
    .phy0_rx_lane_en   (phy_rx_lane_en[0]),
    .fab0_tx_valid     (fab_tx_valid[0]),
    .fab0_tx_payload   (fab_tx_payload[0]),
    .fab0_tx_ready     (fab_tx_ready[0]),
    .fab0_rx_valid     (fab_rx_valid[0]),
    .fab0_rx_payload   (fab_rx_payload[0]),
    .fab0_rx_ready     (3'b111),
    .phy1_tx_valid     (phy_tx_valid[1]),
    .phy1_tx_data      (phy_tx_data[1]),
    .phy1_tx_lane_en   (phy_tx_lane_en[1]),
    .phy1_rx_valid     (phy_rx_valid[1]),
    .phy1_rx_data      (phy_rx_data[1]),
    .phy1_rx_lane_en   (phy_rx_lane_en[1]),
    .fab1_tx_valid     (fab_tx_valid[1]),
    .fab1_tx_payload   (fab_tx_payload[1]),
    .fab1_tx_ready     (fab_tx_ready[1]),
    .fab1_rx_valid     (fab_rx_valid[1]),
    .fab1_rx_payload   (fab_rx_payload[1]),
    .fab1_rx_ready     (3'b111),
    .phy2_tx_valid     (phy_tx_valid[2]),
    .phy2_tx_data      (phy_tx_data[2]),
    .phy2_tx_lane_en   (phy_tx_lane_en[2]),
    .phy2_rx_valid     (phy_rx_valid[2]),
    .phy2_rx_data      (phy_rx_data[2]),
    .phy2_rx_lane_en   (phy_rx_lane_en[2]),
    .fab2_tx_valid     (fab_tx_valid[2]),
    .fab2_tx_payload   (fab_tx_payload[2]),
    .fab2_tx_ready     (fab_tx_ready[2]),
    .fab2_rx_valid     (fab_rx_valid[2]),
    .fab2_rx_payload   (fab_rx_payload[2]),
    .fab2_rx_ready     (3'b111),
    .phy3_tx_valid     (phy_tx_valid[3]),
    .phy3_tx_data      (phy_tx_data[3]),
    .phy3_tx_lane_en   (phy_tx_lane_en[3]),
    .phy3_rx_valid     (phy_rx_valid[3]),
    .phy3_rx_data      (phy_rx_data[3]),
    .phy3_rx_lane_en   (phy_rx_lane_en[3]),
    .fab3_tx_valid     (fab_tx_valid[3]),
    .fab3_tx_payload   (fab_tx_payload[3]),
    .fab3_tx_ready     (fab_tx_ready[3]),
    .fab3_rx_valid     (fab_rx_valid[3]),
    .fab3_rx_payload   (fab_rx_payload[3]),
    .fab3_rx_ready     (3'b111),
    .phy4_tx_valid     (phy_tx_valid[4]),
    .phy4_tx_data      (phy_tx_data[4]),
    .phy4_tx_lane_en   (phy_tx_lane_en[4]),
    .phy4_rx_valid     (phy_rx_valid[4]),
    .phy4_rx_data      (phy_rx_data[4]),
    .phy4_rx_lane_en   (phy_rx_lane_en[4]),
    .fab4_tx_valid     (fab_tx_valid[4]),
    .fab4_tx_payload   (fab_tx_payload[4]),
    .fab4_tx_ready     (fab_tx_ready[4]),
    .fab4_rx_valid     (fab_rx_valid[4]),
    .fab4_rx_payload   (fab_rx_payload[4]),
    .fab4_rx_ready     (3'b111),
    .phy5_tx_valid     (phy_tx_valid[5]),
    .phy5_tx_data      (phy_tx_data[5]),
    .phy5_tx_lane_en   (phy_tx_lane_en[5]),
    .phy5_rx_valid     (phy_rx_valid[5]),
    .phy5_rx_data      (phy_rx_data[5]),
    .phy5_rx_lane_en   (phy_rx_lane_en[5]),
    .fab5_tx_valid     (fab_tx_valid[5]),
    .fab5_tx_payload   (fab_tx_payload[5]),
    .fab5_tx_ready     (fab_tx_ready[5]),
    .fab5_rx_valid     (fab_rx_valid[5]),
    .fab5_rx_payload   (fab_rx_payload[5]),
    .fab5_rx_ready     (3'b111),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (53'd0),
    .scan_out      (scan_out)
  );

  // Links 0 and 1, 2 and 3, 4 and 5 face each other over eight-clock channels
  always @(posedge link_clk) begin
    channel_valid <= {channel_valid[CHANNEL_CLOCKS-2:0], phy_tx_valid};
    channel_data <= {channel_data[CHANNEL_CLOCKS-2:0], phy_tx_data};
    channel_lane_en <= {channel_lane_en[CHANNEL_CLOCKS-2:0], phy_tx_lane_en};
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_rx
    assign phy_rx_valid[link] = channel_valid[CHANNEL_CLOCKS-1][link ^ 1];
    assign phy_rx_data[link] = channel_data[CHANNEL_CLOCKS-1][link ^ 1];
    assign phy_rx_lane_en[link] = channel_lane_en[CHANNEL_CLOCKS-1][link ^ 1];
  end

  // fabric traffic
  always @(negedge link_clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (clock_count >= TRAFFIC_START && clock_count < TRAFFIC_END) begin
        fab_tx_valid[link] <= 1'b1;
        fab_tx_payload[link] <= {2'($urandom_range(2)), 30'($urandom), {6{$urandom}}};
      end
      else begin
        fab_tx_valid[link] <= 1'b0;
        fab_tx_payload[link] <= '0;
      end
    end
  end

  always @(posedge link_clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (fab_tx_valid[link] && fab_tx_ready[link][fab_tx_payload[link][223:222]] === 1'b1) begin
        taken[link]++;
      end
      if (fab_rx_valid[link] === 1'b1) begin
        delivered[link]++;
      end
    end
  end

  // Control outputs
  function automatic void check_known(string name, int link, logic [15:0] value);
    if ($isunknown(value)) begin
      last_unknown_clock = clock_count;
      if (checking) begin
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT && link < 0) begin
          $error("clock %0d: %0s is %b", clock_count, name, value);
        end
        else if (unknown_count <= REPORT_LIMIT) begin
          $error("clock %0d: %0s of link %0d is %b", clock_count, name, link, value);
        end
      end
    end
  endfunction

  // The partitions' power and event pins are read on the top's nets to them
  always @(negedge link_clk) begin
    for (int link = 0; link < LINKS; link++) begin
      check_known("fab_tx_ready", link, fab_tx_ready[link]);
      check_known("fab_rx_valid", link, fab_rx_valid[link]);
      check_known("phy_tx_valid", link, phy_tx_valid[link]);
      check_known("phy_tx_lane_en", link, phy_tx_lane_en[link]);
      check_known("pm_done_tgl", link, dut.partition_done_tgl[link]);
      check_known("pm_width", link, dut.partition_width[link]);
      check_known("pm_busy", link, dut.partition_busy[link]);
      check_known("pm_wake_req", link, dut.partition_wake_req[link]);
      check_known("ev_*", link, dut.partition_events[link]);
      check_known("ev_dropped", link, dut.partition_dropped[link]);
    end
    check_known("ahb_hreadyout", -1, ahb_hreadyout);
    check_known("ahb_hresp", -1, ahb_hresp);
  end

  // One AHB-Lite transfer, driven on falling edges of fab_clk
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    @(negedge fab_clk);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  initial begin
    link_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    checking = 1'b0;
    clock_count = 0;
    unknown_count = 0;
    last_unknown_clock = -1;
    errors_seen = 0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    foreach (taken[link]) begin
      taken[link] = 0;
      delivered[link] = 0;
    end

    // The check starts at the link clock edge that sees the resets released
    wait (clock_count == RESET_CLOCKS);
    @(negedge link_clk);
    link_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    @(negedge link_clk);
    checking = 1'b1;

    // register accesses, a width request for link 0 and one refused size
    ahb_transfer(1'b0, ID_ADDRESS, 3'd2, '0, read_data, response);
    $display("ID reads %h", read_data);
    if (read_data !== 32'h524C4C01) begin
      $error("ID reads %h", read_data);
      unknown_count++;
    end
    wait (clock_count == TRAFFIC_START + 50);
    ahb_transfer(1'b1, WIDTH_REQ_ADDRESS, 3'd2, 32'h6, read_data, response);
    errors_seen += response;
    ahb_transfer(1'b0, LINK_STATUS_ADDRESS, 3'd2, '0, read_data, response);
    errors_seen += response;
    ahb_transfer(1'b0, ID_ADDRESS, 3'd1, '0, read_data, response);
    errors_seen += response;
    wait (clock_count == TRAFFIC_END + 300);
    ahb_transfer(1'b0, LINK_STATUS_ADDRESS, 3'd2, '0, read_data, response);
    $display("LINK_STATUS 0 reads %h", read_data);
    errors_seen += response;
    ahb_transfer(1'b0, COUNT_ADDRESS, 3'd2, '0, read_data, response);
    $display("COUNT 0, 0 reads %0d", read_data);
    errors_seen += response;

    wait (clock_count == RUN_CLOCKS);
    @(negedge link_clk);

    // Report
    $display("controls known from clock %0d, resets released at clock %0d", last_unknown_clock + 1, RESET_CLOCKS);
    for (int link = 0; link < LINKS; link++) begin
      $display("link %0d: %0d flits taken, %0d delivered, width %0d", link, taken[link], delivered[link],
               dut.partition_width[link]);
      if (taken[link] == 0 || delivered[link] == 0) begin
        $error("link %0d carried no traffic", link);
        unknown_count++;
      end
    end
    $display("%0d AHB ERROR responses, %0d clocks", errors_seen, RUN_CLOCKS);
    if (errors_seen != 1) begin
      $error("expected exactly one ERROR response, for the halfword read");
      unknown_count++;
    end
    if (unknown_count == 0) begin
      $display("XPROP PASS");
    end
    else begin
      $display("XPROP FAIL %0d unknown control values or failed checks", unknown_count);
    end
    $finish;
  end

endmodule
