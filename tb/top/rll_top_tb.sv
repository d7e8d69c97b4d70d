// Testbench of rll_top with its six links looped back in pairs through eight-clock channels

module rll_top_tb;

  localparam int LINKS = 6;
  localparam int CLASSES = 3;
  localparam int COUNTERS = 10;
  localparam int CHANNEL_DELAY = 8;
  localparam int RESET_GRACE = 10;
  localparam int ACK_LAG = 16;
  localparam int RETURN_DELAYS = 6;
  localparam int TX_LATENCY_LIMIT = 6;
  localparam int NAK_LATENCY_LIMIT = 8;
  localparam int THROUGHPUT_LIMIT = 900;
  localparam int RECOVERY_CYCLES = 8;
  localparam int TIMEOUT_REPLAY_LIMIT = 16;
  localparam int RATE_BACKLOG_LIMIT = 8;
  localparam int KEPT_REGISTERS = 15;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_RESET_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h040;
  localparam logic [11:0] ADDR_FLOOR = 12'h044;
  localparam logic [11:0] ADDR_PRED_WINDOW = 12'h048;
  localparam logic [11:0] ADDR_PRED_THRESH = 12'h04C;
  localparam logic [11:0] ADDR_REPLAY_TIMEOUT = 12'h050;
  localparam logic [11:0] ADDR_NAK_REPEAT = 12'h054;
  localparam logic [11:0] ADDR_DRAIN_TIMEOUT = 12'h058;
  localparam logic [11:0] ADDR_WIDTH_REPEAT = 12'h05C;
  localparam logic [11:0] ADDR_WIDTH_RETRIES = 12'h060;
  localparam logic [11:0] ADDR_LINK_STATUS = 12'h080;
  localparam logic [11:0] ADDR_WIDTH_REQ = 12'h0A0;
  localparam logic [11:0] ADDR_SOCKET_STATUS = 12'h0C0;
  localparam logic [11:0] ADDR_COUNT = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h524C4C01;

  // counter numbers
  localparam int COUNT_TX_DATA = 0;
  localparam int COUNT_TX_REPLAY = 1;
  localparam int COUNT_TX_LCF = 2;
  localparam int COUNT_RX_DATA = 3;
  localparam int COUNT_RX_CRC_ERROR = 4;
  localparam int COUNT_NAK_SENT = 5;
  localparam int COUNT_REPLAY_TIMEOUT = 6;
  localparam int COUNT_WIDTH_CHANGE = 7;
  localparam int COUNT_LINK_INIT = 8;
  localparam int COUNT_DROPPED = 9;

  // fabric transmit driver modes
  localparam int TX_IDLE = 0;
  localparam int TX_SATURATE = 1;
  localparam int TX_BURST = 2;
  localparam int TX_RANDOM = 3;
  localparam int TX_HOLD = 4;
  localparam int TX_INVALID = 5;
  localparam int TX_LAST_CREDIT = 6;
  localparam int TX_PACED = 7;

  // fabric receive ready modes
  localparam int RX_READY = 0;
  localparam int RX_RANDOM = 1;
  localparam int RX_MASK = 2;

  // settings
  string test_name;
  int seed;
  real link_period_ns;
  real fab_period_ns;
  real fab_phase_ns;
  real link_edge_ns;
  real watchdog_ns;
  logic verbose;
  logic ahb_trace;
  int error_limit;

  // clocks and resets
  logic link_clk;
  logic fab_clk;
  logic link_rst_n;
  logic fab_rst_n;
  logic [5:0] link_leader;

  // link ports
  logic         phy_tx_valid   [LINKS];
  logic [255:0] phy_tx_data    [LINKS];
  logic [15:0]  phy_tx_lane_en [LINKS];
  logic         phy_rx_valid   [LINKS];
  logic [255:0] phy_rx_data    [LINKS];
  logic [15:0]  phy_rx_lane_en [LINKS];
  logic         fab_tx_valid   [LINKS];
  logic [223:0] fab_tx_payload [LINKS];
  logic [2:0]   fab_tx_ready   [LINKS];
  logic         fab_rx_valid   [LINKS];
  logic [223:0] fab_rx_payload [LINKS];
  logic [2:0]   fab_rx_ready   [LINKS];

  // register port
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

  rll_top dut (
    .link_clk          (link_clk),
    .fab_clk           (fab_clk),
    .link_rst_n        (link_rst_n),
    .fab_rst_n         (fab_rst_n),
    .link_leader       (link_leader),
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
    .fab0_rx_ready     (fab_rx_ready[0]),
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
    .fab1_rx_ready     (fab_rx_ready[1]),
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
    .fab2_rx_ready     (fab_rx_ready[2]),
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
    .fab3_rx_ready     (fab_rx_ready[3]),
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
    .fab4_rx_ready     (fab_rx_ready[4]),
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
    .fab5_rx_ready     (fab_rx_ready[5]),
    .ahb_hsel          (ahb_hsel),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hready        (ahb_hreadyout),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (53'd0),
    .scan_out          (scan_out)
  );

  // channels, indexed by the transmitting link
  logic         channel_valid   [LINKS][CHANNEL_DELAY];
  logic [255:0] channel_data    [LINKS][CHANNEL_DELAY];
  logic [15:0]  channel_lane_en [LINKS][CHANNEL_DELAY];

  for (genvar k = 0; k < LINKS; k++) begin : g_channel
    assign phy_rx_valid[k]   = channel_valid[k ^ 1][CHANNEL_DELAY - 1];
    assign phy_rx_data[k]    = channel_data[k ^ 1][CHANNEL_DELAY - 1];
    assign phy_rx_lane_en[k] = channel_lane_en[k ^ 1][CHANNEL_DELAY - 1];
  end

  // Loops over links and counters run to these variables, not the constants, so that the
  // simulator keeps one copy of their bodies instead of unrolling them.
  int link_count;
  int counter_count;

  // run state
  int cycle;
  int error_count;
  logic finishing;
  logic started;

  // link reset tracking
  logic link_reset_active;
  logic link_reset_caught;
  logic reset_window;
  int reset_cycle;
  logic timeout_tally_exact;
  int release_cycle;
  int first_lcf_cycle [LINKS];
  logic first_lcf_pending;

  // fabric transmit drivers
  int          tx_mode        [LINKS];
  int          tx_burst_left  [LINKS];
  int          tx_probability [LINKS];
  int          tx_period      [LINKS];
  int          tx_pace_wait   [LINKS];
  logic [2:0]  tx_class_mask  [LINKS];
  int          tx_last_class  [LINKS];
  logic [31:0] tx_serial      [LINKS];
  logic        taken_now      [LINKS];

  // flits taken, by sequence number
  logic [223:0] sent_payload [LINKS][256];
  int           sent_cycle   [LINKS][256];
  logic [7:0]   tx_seq_next  [LINKS];
  int           takes        [LINKS];

  // scoreboards, indexed by the receiving link. These are rings and not queues, because the
  // simulator loses entries of a queue that sits in an array and is indexed by a variable.
  logic [223:0] expect_ring  [LINKS][CLASSES][256];
  int           expect_first [LINKS][CLASSES];
  int           expect_count [LINKS][CLASSES];
  int           delivered    [LINKS][CLASSES];
  int           deliveries   [LINKS];
  int           standby_deliveries [LINKS];
  logic [2:0]   ready_history [LINKS][8];
  int           rx_mode        [LINKS];
  int           rx_probability [LINKS];
  logic [2:0]   rx_mask        [LINKS];
  logic         round_robin_check [LINKS];
  int           last_delivered_class [LINKS];

  // transmit monitors
  int           tx_beats        [LINKS];
  int           tx_beats_needed [LINKS];
  logic [255:0] tx_flit         [LINKS];
  int           tx_flit_first   [LINKS];
  logic [15:0]  tx_lane_en_last [LINKS];
  logic [7:0]   tx_next_new     [LINKS];
  logic         tx_any_data     [LINKS];
  logic [7:0]   tx_last_seq     [LINKS];
  logic [7:0]   tx_last_ack     [LINKS];
  logic [7:0]   credit_reported [LINKS][CLASSES];
  int           tally           [LINKS][COUNTERS];
  int           link0_new_data [$];
  logic         width_hold      [LINKS];
  logic         replay_hold     [LINKS];
  int           replay_hold_start [LINKS];
  logic [7:0]   replay_target   [LINKS];
  int           requests_sent   [LINKS];
  int           acknowledges_sent [LINKS];
  int           refusals_sent   [LINKS];
  int           last_lane_change;
  int           lane_change_at  [LINKS];
  int           quiet_cycles;

  // receive models
  int           rx_beats        [LINKS];
  int           rx_beats_needed [LINKS];
  logic [15:0]  rx_flit_lane_en [LINKS];
  logic [255:0] rx_flit         [LINKS];
  logic         rx_init         [LINKS];
  logic [7:0]   rx_expected     [LINKS];
  logic         rx_since_answer [LINKS];
  int           rx_accepted     [LINKS][CLASSES];
  logic [7:0]   tx_acked        [LINKS];
  logic [7:0]   credit_seen     [LINKS][CLASSES];
  // The credit model runs once for each delay from the capture of an LCF to the use of its
  // returns, because the pool and reserve split depends on it. A take fails only when no delay
  // leaves it a credit.
  int           credit_pool     [LINKS][RETURN_DELAYS];
  int           credit_reserve  [LINKS][RETURN_DELAYS][CLASSES];
  int           returns_at      [LINKS][16][CLASSES];
  int           credits_taken   [LINKS];
  int           credits_returned [LINKS];
  logic [1:0]   request_seen    [LINKS];
  logic [1:0]   request_tag_seen [LINKS];
  logic         request_valid   [LINKS];
  logic [1:0]   request_tag_sent [LINKS];
  logic [1:0]   request_code_sent [LINKS];
  logic         request_open    [LINKS];
  logic [1:0]   own_tag_last    [LINKS];
  logic         answer_valid    [LINKS];
  logic [1:0]   answer_tag      [LINKS];
  logic [2:0]   answer_message  [LINKS];
  logic [1:0]   answer_width    [LINKS];
  int           last_lcf_cycle  [LINKS];
  int           refresh_since   [LINKS];
  logic         repeat_written  [LINKS];
  int           plain_allowance [LINKS];
  int           bad_flit_cycle  [LINKS];
  logic         nak_outstanding [LINKS];
  int           width_repeat;

  // credit and ack report timing
  logic         report_check;
  int           credit_wait_since [LINKS];
  int           ack_wait_since    [LINKS];
  int           return_wait_since [LINKS];
  int           respond_since     [LINKS];
  logic         woken             [LINKS];
  int           respond_wait_most;

  // error injection
  int corrupt_new_countdown [LINKS];
  int corrupt_data_count    [LINKS];
  int corrupt_lcf_count     [LINKS];
  int corrupt_nak_count     [LINKS];
  int corrupt_answer_count  [LINKS];
  int corrupt_percent       [LINKS];
  int corrupted             [LINKS];

  // width messages lost on their way, by the transmitting link: a corrupted copy arrives with a bad
  // CRC, a dropped one not at all
  int corrupt_request_count [LINKS];
  int drop_request_count    [LINKS];
  int drop_answer_count     [LINKS];
  int dropped               [LINKS];

  // silent far end, indexed by the silent link for the channel and by its far end otherwise
  logic        channel_silent     [LINKS];
  logic [15:0] silent_lane_en     [LINKS];
  logic        silence_on_request [LINKS];
  logic        give_up_expected   [LINKS];
  logic        far_reset_expected [LINKS];
  int          give_ups           [LINKS];
  int          first_request_at   [LINKS];
  int          give_up_at         [LINKS];
  logic        pair_exempt        [LINKS / 2];
  logic        mute_own_request   [LINKS];
  logic        unmute_on_give_up  [LINKS];

  // far-end width requests made up by the bench, indexed by the channel that carries them
  logic         forge_pending [LINKS];
  logic [1:0]   forge_tag     [LINKS];
  logic [1:0]   forge_code    [LINKS];
  logic [255:0] forge_flit    [LINKS];
  int           forge_lanes   [LINKS];
  int           forge_beat    [LINKS];
  int           forge_beats   [LINKS];
  int           forged        [LINKS];
  logic         forge_report  [LINKS];
  int           forge_gap     [LINKS];

  // figures of the controller probe, where a build binds one (tb/top/rll_top_request_probe.sv)
  bit           request_probe_bound;
  bit           probe_armed        [LINKS];
  int           both_request_cycles;
  int           own_answers        [LINKS];
  int           far_tags_forgotten [LINKS];
  int           unsent_requests    [LINKS];

  // latency probes
  logic latency_probe;
  int   tx_latency_worst;
  int   tx_latency_samples;
  logic nak_probe [LINKS];
  logic nak_seen  [LINKS];
  int   nak_cycle [LINKS];
  logic [7:0] nak_seq [LINKS];
  int   nak_latency_worst;
  int   nak_latency_samples;
  logic timeout_probe [LINKS];
  int   timeout_first [LINKS];
  logic [7:0] timeout_seq [LINKS];
  int   timeout_delay_worst;
  int   replay_timeout_value;

  // transmit rate
  logic rate_check;
  int   backlog_worst [4];

  // last pool credit
  int   last_credit_step   [LINKS];
  int   last_credit_offers [LINKS];

  // socket state
  int   floor_value;
  logic floor_watch;
  logic floor_armed;
  logic min_check;
  logic pair_mismatch [LINKS / 2];
  int   mismatch_start [LINKS / 2];
  int   mismatch_limit;
  int   settled_lanes [LINKS];
  int   least_lanes;

  // register port
  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic        response;
    int          waits;
    logic        done;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list [$];
  logic ahb_request;
  logic ahb_now;
  logic ahb_monitor;
  logic ahb_error_first;
  int   fab_release_edges;
  int   ahb_link_waits_max;
  int   ahb_link_waits_min;
  logic [31:0] counter_value [LINKS][COUNTERS];
  int lcf_tally_before [LINKS];
  int lcf_tally_after  [LINKS];
  logic [11:0] kept_address [KEPT_REGISTERS];
  logic [31:0] kept_value   [KEPT_REGISTERS];
  logic [31:0] kept_toggle  [KEPT_REGISTERS];
  int          cut_writes_taken;

  // figures
  real throughput_worst;
  real window_start_ns;
  real window_end_ns;

  // ---------------------------------------------------------------------------
  // helpers

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR at %0.3f ns, link cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    if (verbose) begin
      $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  // CRC-16/IBM-3740 over the low count bits, taken from the highest bit down
  function automatic logic [15:0] crc16(input logic [239:0] bits, input int count);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = count - 1; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic int lanes_of(input logic [15:0] lane_enable);
    case (lane_enable)
      16'hFFFF: return 16;
      16'h00FF: return 8;
      16'h000F: return 4;
      16'h0000: return 0;
      default:  return -1;
    endcase
  endfunction

  function automatic int code_of(input int lanes);
    case (lanes)
      16:      return 3;
      8:       return 2;
      4:       return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int lanes_of_code(input int code);
    case (code)
      3:       return 16;
      2:       return 8;
      1:       return 4;
      default: return 0;
    endcase
  endfunction

  function automatic logic [255:0] lane_mask(input int lanes);
    logic [255:0] mask;
    mask = '0;
    for (int i = 0; i < 16 * lanes; i++) begin
      mask[i] = 1'b1;
    end
    return mask;
  endfunction

  function automatic int max_of(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // minimum width of link k for the given lanes, by the coordinator's rule
  function automatic int minimum_code(input int k, input int lanes [LINKS]);
    int below;
    below = 0;
    for (int j = 0; j < k; j++) begin
      below += lanes[j];
    end
    return (below < floor_value) ? code_of(lanes[k]) : 0;
  endfunction

  function automatic int buffer_occupancy(input int k);
    int total;
    total = 0;
    for (int c = 0; c < CLASSES; c++) begin
      total += rx_accepted[k][c] - delivered[k][c];
    end
    return total;
  endfunction

  function automatic logic is_link_register(input logic [11:0] address);
    if (address[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (address >= 12'h040 && address <= 12'h060) begin
      return 1'b1;
    end
    if (address >= 12'h080 && address <= 12'h094) begin
      return 1'b1;
    end
    if (address >= 12'h0A0 && address <= 12'h0B4) begin
      return 1'b1;
    end
    if (address == ADDR_SOCKET_STATUS) begin
      return 1'b1;
    end
    return address >= ADDR_COUNT && address < 12'h280 && address[5:0] < 6'h28;
  endfunction

  function automatic logic [11:0] count_address(input int k, input int i);
    return ADDR_COUNT + 12'(64 * k) + 12'(4 * i);
  endfunction

  function automatic logic [223:0] new_payload(input int k, input int class_number);
    logic [223:0] payload;
    for (int w = 0; w < 7; w++) begin
      payload[32 * w +: 32] = $urandom;
    end
    payload[223:222] = 2'(class_number);
    payload[221:219] = 3'(k);
    payload[218:187] = tx_serial[k];
    tx_serial[k] = tx_serial[k] + 1;
    return payload;
  endfunction

  // ---------------------------------------------------------------------------
  // link models

  // Protocol state of one link's models as the link initialises
  task automatic reset_link_model(input int k);
    tx_seq_next[k] = 8'd0;
    tx_next_new[k] = 8'd0;
    tx_any_data[k] = 1'b0;
    tx_last_seq[k] = 8'd0;
    tx_last_ack[k] = 8'hFF;
    rx_init[k] = 1'b1;
    rx_expected[k] = 8'd0;
    rx_since_answer[k] = 1'b0;
    tx_acked[k] = 8'hFF;
    credits_taken[k] = 0;
    credits_returned[k] = 0;
    for (int d = 0; d < RETURN_DELAYS; d++) begin
      credit_pool[k][d] = 52;
      for (int c = 0; c < CLASSES; c++) begin
        credit_reserve[k][d][c] = 4;
      end
    end
    for (int slot = 0; slot < 16; slot++) begin
      for (int c = 0; c < CLASSES; c++) begin
        returns_at[k][slot][c] = 0;
      end
    end
    width_hold[k] = 1'b0;
    replay_hold[k] = 1'b0;
    request_valid[k] = 1'b0;
    request_tag_sent[k] = 2'd0;
    request_open[k] = 1'b0;
    answer_valid[k] = 1'b0;
    last_lcf_cycle[k] = cycle;
    refresh_since[k] = cycle;
    repeat_written[k] = 1'b0;
    plain_allowance[k] = 0;
    bad_flit_cycle[k] = -1000;
    nak_outstanding[k] = 1'b0;
    nak_seen[k] = 1'b0;
    last_delivered_class[k] = -1;
    for (int c = 0; c < CLASSES; c++) begin
      credit_seen[k][c] = 8'd0;
      credit_reported[k][c] = 8'd0;
      delivered[k][c] = 0;
      rx_accepted[k][c] = 0;
    end
    credit_wait_since[k] = -1;
    ack_wait_since[k] = -1;
    return_wait_since[k] = -1;
    respond_since[k] = -1;
    woken[k] = 1'b0;
  endtask

  // State of every model as the links leave rst_n
  task automatic reset_link_models();
    for (int k = 0; k < link_count; k++) begin
      reset_link_model(k);
      tx_beats[k] = 0;
      rx_beats[k] = 0;
      takes[k] = 0;
      deliveries[k] = 0;
      for (int i = 0; i < counter_count; i++) begin
        tally[k][i] = 0;
      end
      own_tag_last[k] = 2'd0;
      channel_silent[k] = 1'b0;
      silence_on_request[k] = 1'b0;
      mute_own_request[k] = 1'b0;
      unmute_on_give_up[k] = 1'b0;
      give_up_expected[k] = 1'b0;
      far_reset_expected[k] = 1'b0;
    end
    for (int p = 0; p < LINKS / 2; p++) begin
      pair_mismatch[p] = 1'b0;
    end
    timeout_tally_exact = 1'b1;
    width_repeat = 256;
    replay_timeout_value = 1024;
  endtask

  task automatic clear_expectations();
    for (int k = 0; k < link_count; k++) begin
      for (int c = 0; c < CLASSES; c++) begin
        expect_first[k][c] = 0;
        expect_count[k][c] = 0;
      end
    end
  endtask

  function automatic logic [223:0] expected_flit(input int k, input int class_number, input int position);
    return expect_ring[k][class_number][(expect_first[k][class_number] + position) % 256];
  endfunction

  task automatic expect_flit(input int k, input int class_number, input logic [223:0] payload);
    if (expect_count[k][class_number] == 256) begin
      fail($sformatf("link %0d has 256 class %0d flits outstanding", k, class_number));
      return;
    end
    expect_ring[k][class_number][(expect_first[k][class_number] + expect_count[k][class_number]) % 256] = payload;
    expect_count[k][class_number]++;
  endtask

  task automatic retire_flits(input int k, input int class_number, input int count);
    expect_first[k][class_number] = (expect_first[k][class_number] + count) % 256;
    expect_count[k][class_number] -= count;
  endtask

  // A pulse of link_rst_n between two edges is caught at its fall.
  task automatic track_link_reset();
    if (!link_rst_n || link_reset_caught) begin
      link_reset_caught = 1'b0;
      if (!link_reset_active) begin
        link_reset_active = 1'b1;
        reset_cycle = cycle;
        reset_link_models();
        note("link reset asserted");
      end
    end
    else if (link_reset_active) begin
      link_reset_active = 1'b0;
      release_cycle = cycle;
      for (int k = 0; k < link_count; k++) begin
        first_lcf_cycle[k] = -1;
      end
      first_lcf_pending = 1'b1;
      note("link reset released");
    end
    reset_window = (cycle - reset_cycle) < RESET_GRACE;
    if (cycle - reset_cycle == RESET_GRACE) begin
      clear_expectations();
    end
  endtask

  // A link sends an init request while running only when it gives up an unanswered width request
  task automatic take_give_up(input int k, input int first);
    if (!give_up_expected[k]) begin
      fail($sformatf("link %0d started an initialisation while running", k));
    end
    give_up_expected[k] = 1'b0;
    if (unmute_on_give_up[k]) begin
      unmute_on_give_up[k] = 1'b0;
      channel_silent[k] = 1'b0;
    end
    give_ups[k]++;
    give_up_at[k] = first;
    reset_link_model(k);
    far_reset_expected[k ^ 1] = 1'b1;
    note($sformatf("link %0d gave up its width request and initialises", k));
  endtask

  // The far end of a link that gave up answers its init request as a reset of that end, and
  // counts it once, at the first answer after running
  task automatic take_far_reset(input int k, input logic running);
    if (running) begin
      tally[k][COUNT_LINK_INIT]++;
    end
    reset_link_model(k);
    rx_init[k] = 1'b0;
    plain_allowance[k] = 2;
    note($sformatf("link %0d answered the init request of link %0d", k, k ^ 1));
  endtask

  // Returns captured at an edge become usable a few edges later, each delay in its own model.
  // A take at the edge at which they arrive is counted first.
  task automatic apply_returns(input int k);
    int slot;
    for (int d = 0; d < RETURN_DELAYS; d++) begin
      slot = (cycle - 1 - d + 16) % 16;
      for (int c = 0; c < CLASSES; c++) begin
        for (int n = 0; n < returns_at[k][slot][c]; n++) begin
          if (credit_reserve[k][d][c] < 4) begin
            credit_reserve[k][d][c]++;
          end
          else begin
            credit_pool[k][d]++;
          end
        end
      end
    end
    slot = (cycle - RETURN_DELAYS + 16) % 16;
    for (int c = 0; c < CLASSES; c++) begin
      returns_at[k][slot][c] = 0;
    end
  endtask

  // Fabric transmit port: a take at this edge
  task automatic sample_transmit_port(input int k);
    logic [223:0] payload;
    int class_number;
    logic [7:0] seq;
    logic credit_found;
    taken_now[k] = 1'b0;
    if (!started || fab_tx_valid[k] !== 1'b1) begin
      return;
    end
    payload = fab_tx_payload[k];
    class_number = int'(payload[223:222]);
    if (class_number == 3 || fab_tx_ready[k][class_number] !== 1'b1) begin
      return;
    end
    taken_now[k] = 1'b1;

    // a take just after the reset is lost with it
    if (reset_window) begin
      return;
    end
    if (link_reset_active) begin
      fail($sformatf("link %0d took a flit while its link is in reset", k));
      return;
    end
    if (rx_init[k]) begin
      fail($sformatf("link %0d took a flit before initialisation finished", k));
    end
    if (lanes_of(phy_tx_lane_en[k]) == 0) begin
      fail($sformatf("link %0d took a flit in standby", k));
    end
    // the port may resume at the edge that shows the new width
    if (width_hold[k] && phy_tx_lane_en[k] == tx_lane_en_last[k]) begin
      fail($sformatf("link %0d took a flit during a width change", k));
    end
    if (replay_hold[k] && cycle >= replay_hold_start[k]) begin
      fail($sformatf("link %0d took a flit before its replay caught up", k));
    end

    // credit, a pool credit if one is free, else one of the class's reserve
    credit_found = 1'b0;
    for (int d = 0; d < RETURN_DELAYS; d++) begin
      if (credit_pool[k][d] > 0) begin
        credit_pool[k][d]--;
        credit_found = 1'b1;
      end
      else if (credit_reserve[k][d][class_number] > 0) begin
        credit_reserve[k][d][class_number]--;
        credit_found = 1'b1;
      end
      else begin
        credit_pool[k][d]--;
      end
    end
    credits_taken[k]++;
    if (!credit_found) begin
      fail($sformatf("link %0d took a class %0d flit without a credit (pool %0d, reserves %0d %0d %0d)", k,
                     class_number, credit_pool[k][0], credit_reserve[k][0][0], credit_reserve[k][0][1],
                     credit_reserve[k][0][2]));
    end

    // numbering
    seq = tx_seq_next[k];
    sent_payload[k][seq] = payload;
    sent_cycle[k][seq] = cycle;
    tx_seq_next[k] = seq + 8'd1;
    if (replay_hold[k]) begin
      replay_target[k] = seq;
    end
    takes[k]++;
    expect_flit(k ^ 1, class_number, payload);
    note($sformatf("link %0d takes %h as %0d", k, payload, seq));
  endtask

  // Fabric receive port: a delivery shown since the previous edge
  task automatic sample_receive_port(input int k);
    logic [223:0] payload;
    int class_number;
    int position;
    int available;
    for (int i = 7; i > 0; i--) begin
      ready_history[k][i] = ready_history[k][i - 1];
    end
    ready_history[k][0] = fab_rx_ready[k];
    if (!started || fab_rx_valid[k] !== 1'b1) begin
      return;
    end
    payload = fab_rx_payload[k];
    class_number = int'(payload[223:222]);
    note($sformatf("link %0d delivers %h", k, payload));

    // flits of the old epoch may still leave while the reset takes effect
    if (reset_window) begin
      if (class_number != 3 && expect_count[k][class_number] > 0
          && expected_flit(k, class_number, 0) == payload) begin
        retire_flits(k, class_number, 1);
      end
      else begin
        fail($sformatf("link %0d delivered an unknown flit as its reset began", k));
      end
      return;
    end
    if (link_reset_active) begin
      fail($sformatf("link %0d delivered a flit while its link is in reset", k));
    end
    if (class_number == 3) begin
      fail($sformatf("link %0d delivered a class 3 payload", k));
      return;
    end
    if (ready_history[k][4][class_number] !== 1'b1) begin
      fail($sformatf("link %0d delivered class %0d without ready three edges before", k, class_number));
    end

    // round-robin order while every class has flits waiting
    if (round_robin_check[k] && ready_history[k][4] == 3'b111) begin
      available = 0;
      for (int c = 0; c < CLASSES; c++) begin
        if (rx_accepted[k][c] - delivered[k][c] >= 3) begin
          available++;
        end
      end
      if (available == CLASSES && class_number != (last_delivered_class[k] + 1) % CLASSES) begin
        if (last_delivered_class[k] < 0) begin
          fail($sformatf("link %0d delivered class %0d first after reset with every class waiting", k, class_number));
        end
        else begin
          fail($sformatf("link %0d delivered class %0d after class %0d with every class waiting",
                         k, class_number, last_delivered_class[k]));
        end
      end
    end
    last_delivered_class[k] = class_number;

    // in order per class, no loss, no duplicate
    position = -1;
    for (int i = 0; i < expect_count[k][class_number]; i++) begin
      if (expected_flit(k, class_number, i) == payload) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      if (expect_count[k][class_number] > 0) begin
        fail($sformatf("link %0d delivered a class %0d flit (serial %0d from link %0d) that is not outstanding, differing from the oldest in %h",
                       k, class_number, payload[218:187], payload[221:219],
                       payload ^ expected_flit(k, class_number, 0)));
      end
      else begin
        fail($sformatf("link %0d delivered a class %0d flit (serial %0d from link %0d) with none outstanding",
                       k, class_number, payload[218:187], payload[221:219]));
      end
    end
    else begin
      if (position > 0) begin
        fail($sformatf("link %0d lost or reordered %0d class %0d flits before serial %0d",
                       k, position, class_number, payload[218:187]));
      end
      retire_flits(k, class_number, position + 1);
    end
    delivered[k][class_number]++;
    deliveries[k]++;
    if (lanes_of(phy_tx_lane_en[k]) == 0) begin
      standby_deliveries[k]++;
    end
    if (return_wait_since[k] < 0) begin
      return_wait_since[k] = cycle;
    end
  endtask

  // ---------------------------------------------------------------------------
  // transmit side of each link, as seen on its PHY output

  function automatic int unreported_returns(input int k);
    int total;
    logic [7:0] waiting;
    total = 0;
    for (int c = 0; c < CLASSES; c++) begin
      waiting = 8'(delivered[k][c]) - credit_reported[k][c];
      total += int'(waiting);
    end
    return total;
  endfunction

  task automatic process_sent_lcf(input int k, input logic [255:0] flit, input int first,
                                  input logic [7:0] previous_ack);
    logic [1:0] init;
    logic [1:0] width_value;
    logic [2:0] width_message;
    logic [1:0] tag;
    logic [7:0] count;
    logic [7:0] lag;
    logic       reports;
    int         gap;
    int lanes_now [LINKS];
    int agreed;
    tally[k][COUNT_TX_LCF]++;
    note($sformatf("link %0d sends LCF seq %0d ack %0d fields %h", k, flit[231:224], flit[239:232], flit[41:0]));
    if (flit[221:42] != '0) begin
      fail($sformatf("link %0d sent an LCF with reserved bits %h", k, flit[221:42]));
    end
    init = flit[39:38];
    tag = flit[41:40];
    width_value = flit[37:36];
    width_message = flit[35:33];
    // All six links leave reset at the same edge, so their first LCFs leave together. The
    // partitions leave reset four clocks after link_rst_n rises, and an LCF before that is
    // from before the reset.
    if (first_lcf_pending && first_lcf_cycle[k] < 0 && first >= release_cycle + 6) begin
      first_lcf_cycle[k] = first;
      first_lcf_pending = 1'b0;
      for (int j = 0; j < link_count; j++) begin
        if (first_lcf_cycle[j] < 0) begin
          first_lcf_pending = 1'b1;
        end
      end
      if (!first_lcf_pending) begin
        for (int j = 1; j < link_count; j++) begin
          if (first_lcf_cycle[j] != first_lcf_cycle[0]) begin
            fail($sformatf("link %0d sent its first LCF after reset at clock %0d, link 0 at clock %0d", j,
                           first_lcf_cycle[j], first_lcf_cycle[0]));
          end
        end
      end
    end

    gap = first - last_lcf_cycle[k];
    last_lcf_cycle[k] = first;
    refresh_since[k] = first;

    // an initialisation LCF carries nothing else and reports nothing
    if (init != 2'd0) begin
      respond_since[k] = -1;
      if (flit[32] || width_message != 3'd0) begin
        fail($sformatf("link %0d sent an init message with a NAK or width message", k));
      end
      if (init == 2'd2) begin
        if (far_reset_expected[k]) begin
          take_far_reset(k, rx_since_answer[k]);
        end
        rx_since_answer[k] = 1'b0;
      end
      if (init == 2'd1 && !rx_init[k]) begin
        take_give_up(k, first);
      end
      quiet_cycles = 0;
      return;
    end

    // an idle transmitter sends nothing but the plain LCFs after initialisation and refresh LCFs
    reports = flit[32] || width_message != 3'd0 || flit[239:232] != previous_ack
              || flit[23:0] != {credit_reported[k][2], credit_reported[k][1], credit_reported[k][0]};
    if (reports) begin
      quiet_cycles = 0;
    end
    else if (plain_allowance[k] > 0) begin
      plain_allowance[k]--;
    end
    // A NAK that a bad flit started ends if the next flit arrives in order, and its LCF then
    // leaves without it. So does a repeat of a NAK that waits for a flit the far end never sent.
    else if (gap < width_repeat - 4 && !rx_init[k] && !repeat_written[k] && first - bad_flit_cycle[k] > 12) begin
      fail($sformatf("link %0d sent an LCF that reports nothing new %0d clocks after its last", k, gap));
    end
    repeat_written[k] = 1'b0;

    // NAK
    if (flit[32]) begin
      nak_outstanding[k] = 1'b1;
      tally[k][COUNT_NAK_SENT]++;
      lag = rx_expected[k] - flit[31:24];
      if (!rx_init[k] && lag > 8'(ACK_LAG)) begin
        fail($sformatf("link %0d sent a NAK for %0d while expecting %0d", k, flit[31:24], rx_expected[k]));
      end
    end

    // cumulative credit counts
    if (!rx_init[k]) begin
      for (int c = 0; c < CLASSES; c++) begin
        count = flit[8 * c +: 8];
        if (8'(count - credit_reported[k][c]) > 8'd64) begin
          fail($sformatf("link %0d credit count of class %0d went back from %0d to %0d",
                         k, c, credit_reported[k][c], count));
        end
        lag = 8'(delivered[k][c]) - count;
        if (lag > 8'd64 && lag < 8'd252) begin
          fail($sformatf("link %0d reported %0d class %0d returns after %0d deliveries",
                         k, count, c, 8'(delivered[k][c])));
        end
        credit_reported[k][c] = count;
      end
      return_wait_since[k] = (unreported_returns(k) == 0) ? -1 : cycle;
      credit_wait_since[k] = -1;
    end

    // width messages
    case (width_message)
      3'd1: begin
        // copies of one request keep its width
        if (request_open[k] && tag == request_tag_sent[k] && width_value != request_code_sent[k]) begin
          fail($sformatf("link %0d sent a copy of its width request for %0d with width %0d", k,
                         request_code_sent[k], width_value));
        end
        // A request that ended before its first copy gave its tag back, so a new one takes the next.
        if (!(request_open[k] && tag == request_tag_sent[k])) begin
          if (tag != own_tag_last[k] + 2'd1) begin
            fail($sformatf("link %0d numbered a new width request %0d after %0d", k, tag, own_tag_last[k]));
          end
          own_tag_last[k] = tag;
        end
        requests_sent[k]++;
        request_tag_sent[k] = tag;
        request_code_sent[k] = width_value;
        request_open[k] = 1'b1;
        width_hold[k] = 1'b1;
        if (mute_own_request[k]) begin
          mute_own_request[k] = 1'b0;
          silent_lane_en[k] = channel_lane_en[k][0];
          channel_silent[k] = 1'b1;
          first_request_at[k] = first;
        end
        if (silence_on_request[k ^ 1]) begin
          silence_on_request[k ^ 1] = 1'b0;
          silent_lane_en[k ^ 1] = channel_lane_en[k ^ 1][0];
          channel_silent[k ^ 1] = 1'b1;
          give_up_expected[k] = 1'b1;
          first_request_at[k] = first;
          note($sformatf("link %0d falls silent after the width request of link %0d", k ^ 1, k));
        end
      end
      3'd2, 3'd3: begin
        if (width_message == 3'd2) begin
          acknowledges_sent[k]++;
        end
        else begin
          refusals_sent[k]++;
        end
        if (request_valid[k] && tag != request_tag_seen[k]) begin
          fail($sformatf("link %0d answered a request of tag %0d with tag %0d", k, request_tag_seen[k], tag));
        end
        if (answer_valid[k] && tag == answer_tag[k]) begin
          // A repeated request gets an acknowledge of the width held, which counts a switch
          // that an earlier acknowledge left pending.
          if (width_message != 3'd2 || (int'(width_value) != code_of(lanes_of(tx_lane_en_last[k]))
                                         && !(answer_message[k] == 3'd2 && width_value == answer_width[k]))) begin
            fail($sformatf("link %0d answered a repeated request with message %0d of width %0d at %0d lanes", k,
                           width_message, width_value, lanes_of(tx_lane_en_last[k])));
          end
        end
        else if (width_message == 3'd2) begin
          if (int'(width_value) != code_of(lanes_of(tx_lane_en_last[k]))) begin
            width_hold[k] = 1'b1;
          end
          if (width_value == 2'd0 && buffer_occupancy(k) > 2) begin
            fail($sformatf("link %0d acknowledged standby with %0d flits in its receive buffer",
                           k, buffer_occupancy(k)));
          end
          if (min_check && request_valid[k]) begin
            for (int j = 0; j < LINKS; j++) begin
              lanes_now[j] = settled_lanes[j];
            end
            agreed = max_of(int'(request_seen[k]), minimum_code(k, lanes_now));
            if (int'(width_value) != agreed) begin
              fail($sformatf("link %0d acknowledged width %0d for a request of %0d with minimum %0d",
                             k, width_value, request_seen[k], minimum_code(k, lanes_now)));
            end
          end
        end
        respond_since[k] = -1;
        answer_valid[k] = 1'b1;
        answer_tag[k] = tag;
        answer_message[k] = width_message;
        answer_width[k] = width_value;
      end
      default: ;
    endcase
  endtask

  task automatic process_sent_data(input int k, input logic [255:0] flit, input int first);
    logic [7:0] seq;
    logic [7:0] outstanding;
    logic [7:0] behind;
    int latency;
    seq = flit[231:224];
    outstanding = tx_seq_next[k] - seq;
    if (outstanding == 8'd0 || outstanding > 8'd128) begin
      fail($sformatf("link %0d sent data flit %0d that was never taken (next %0d)", k, seq, tx_seq_next[k]));
      return;
    end
    if (sent_payload[k][seq] != flit[223:0]) begin
      fail($sformatf("link %0d sent flit %0d with a payload other than the one taken", k, seq));
    end

    // order: the next flit, a step back for a replay, or a step over flits already acknowledged
    if (tx_any_data[k] && seq != tx_last_seq[k] + 8'd1 && 8'(tx_last_seq[k] - seq) >= 8'd128
        && 8'(tx_acked[k] - (seq - 8'd1)) >= 8'd128) begin
      fail($sformatf("link %0d sent flit %0d after flit %0d with only %0d acknowledged", k, seq, tx_last_seq[k],
                     tx_acked[k]));
    end
    tx_any_data[k] = 1'b1;
    tx_last_seq[k] = seq;
    quiet_cycles = 0;

    behind = tx_next_new[k] - seq;
    if (behind == 8'd0) begin
      tally[k][COUNT_TX_DATA]++;
      tx_next_new[k] = seq + 8'd1;
      if (timeout_probe[k] && timeout_first[k] < 0) begin
        timeout_first[k] = first;
        timeout_seq[k] = seq;
      end
      if (k == 0) begin
        link0_new_data.push_back(first);
      end
      latency = first - sent_cycle[k][seq];
      if (latency_probe) begin
        tx_latency_samples++;
        if (latency > tx_latency_worst) begin
          tx_latency_worst = latency;
        end
        if (latency > TX_LATENCY_LIMIT) begin
          fail($sformatf("link %0d sent flit %0d %0d clocks after it was taken", k, seq, latency));
        end
        note($sformatf("link %0d transmit latency %0d", k, latency));
      end
    end
    else if (behind <= 8'd128) begin
      tally[k][COUNT_TX_REPLAY]++;

      // The replay timer starts when the oldest unacknowledged flit is sent.
      if (timeout_probe[k] && timeout_first[k] >= 0) begin
        latency = first - timeout_first[k];
        timeout_probe[k] = 1'b0;
        if (seq != timeout_seq[k]) begin
          fail($sformatf("link %0d replayed flit %0d where flit %0d is the oldest", k, seq, timeout_seq[k]));
        end
        if (latency < replay_timeout_value || latency > replay_timeout_value + TIMEOUT_REPLAY_LIMIT) begin
          fail($sformatf("link %0d replayed flit %0d %0d clocks after it was sent, with a replay timeout of %0d",
                         k, seq, latency, replay_timeout_value));
        end
        if (latency - replay_timeout_value > timeout_delay_worst) begin
          timeout_delay_worst = latency - replay_timeout_value;
        end
        note($sformatf("link %0d replay timeout after %0d clocks", k, latency));
      end
      if (nak_probe[k] && nak_seen[k] && seq == nak_seq[k] && first > nak_cycle[k]) begin
        latency = first - nak_cycle[k];
        nak_probe[k] = 1'b0;
        nak_latency_samples++;
        if (latency > nak_latency_worst) begin
          nak_latency_worst = latency;
        end
        if (latency > NAK_LATENCY_LIMIT) begin
          fail($sformatf("link %0d replayed flit %0d %0d clocks after the NAK", k, seq, latency));
        end
        note($sformatf("link %0d NAK to replay %0d", k, latency));
      end
    end
    else begin
      fail($sformatf("link %0d sent flit %0d ahead of its next new flit %0d", k, seq, tx_next_new[k]));
    end
    // ready may rise while the newest flit is still a few clocks from the lanes
    behind = replay_target[k] - seq;
    if (replay_hold[k] && (behind <= 8'd3 || behind >= 8'd128)) begin
      replay_hold[k] = 1'b0;
      note($sformatf("link %0d replay reached %0d", k, seq));
    end
  endtask

  task automatic process_sent_flit(input int k, input logic [255:0] flit, input int first);
    logic [7:0] ack;
    logic [7:0] previous_ack;
    logic [7:0] lag;
    if (flit[255:240] != crc16(flit[239:0], 240)) begin
      fail($sformatf("link %0d sent a flit with a bad CRC", k));
      return;
    end
    ack = flit[239:232];
    previous_ack = tx_last_ack[k];

    // Nothing is kept through standby, so a wake's first flit is its own width message.
    if (woken[k]) begin
      woken[k] = 1'b0;
      if (flit[223:222] != 2'd3 || (flit[39:38] == 2'd0 && (flit[35:33] == 3'd0 || flit[37:36] == 2'd0))) begin
        fail($sformatf("link %0d sent a flit from before standby after its wake: class %0d, width message %0d of width %0d",
                       k, flit[223:222], flit[35:33], flit[37:36]));
      end
    end
    if (flit[223:222] == 2'd3 && flit[39:38] != 2'd0) begin
      process_sent_lcf(k, flit, first, previous_ack);
      return;
    end

    // the ack shows the receiver's last flit in order, a few clocks late at most
    if (!rx_init[k]) begin
      lag = rx_expected[k] - 8'd1 - ack;
      if (lag > 8'(ACK_LAG)) begin
        fail($sformatf("link %0d sent ack %0d while its receiver expects %0d", k, ack, rx_expected[k]));
      end
      if (ack == rx_expected[k] - 8'd1) begin
        ack_wait_since[k] = -1;
      end
    end
    tx_last_ack[k] = ack;
    if (flit[223:222] == 2'd3) begin
      process_sent_lcf(k, flit, first, previous_ack);
    end
    else begin
      process_sent_data(k, flit, first);
    end
  endtask

  // Decides whether the flit that ends with this beat is corrupted in the channel
  function automatic logic corrupt_choice(input int k, input logic [255:0] flit);
    logic is_lcf;
    logic is_new;
    is_lcf = (flit[223:222] == 2'd3);
    is_new = !is_lcf && flit[231:224] == tx_next_new[k];
    if (is_lcf && flit[39:38] == 2'd0 && flit[35:33] == 3'd1 && corrupt_request_count[k] > 0) begin
      corrupt_request_count[k]--;
      return 1'b1;
    end
    if (lanes_of(phy_tx_lane_en[k]) != lanes_of(phy_tx_lane_en[k ^ 1])) begin
      return 1'b0;
    end
    if (is_new && corrupt_new_countdown[k] > 0) begin
      corrupt_new_countdown[k]--;
      if (corrupt_new_countdown[k] == 0) begin
        return 1'b1;
      end
    end
    if (!is_lcf && corrupt_data_count[k] > 0) begin
      corrupt_data_count[k]--;
      return 1'b1;
    end
    if (is_lcf && flit[32] && corrupt_nak_count[k] > 0) begin
      corrupt_nak_count[k]--;
      return 1'b1;
    end
    if (is_lcf && (flit[35:33] == 3'd2 || flit[35:33] == 3'd3) && corrupt_answer_count[k] > 0) begin
      corrupt_answer_count[k]--;
      return 1'b1;
    end
    if (is_lcf && corrupt_lcf_count[k] > 0) begin
      corrupt_lcf_count[k]--;
      return 1'b1;
    end
    if (corrupt_percent[k] > 0 && flit[39:38] == 2'd0 && $urandom_range(0, 999) < corrupt_percent[k]) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Decides whether a width message that ends with this beat is dropped in the channel
  function automatic logic drop_choice(input int k, input logic [255:0] flit);
    if (flit[223:222] != 2'd3 || flit[39:38] != 2'd0) begin
      return 1'b0;
    end
    if (flit[35:33] == 3'd1 && drop_request_count[k] > 0) begin
      drop_request_count[k]--;
      return 1'b1;
    end
    if ((flit[35:33] == 3'd2 || flit[35:33] == 3'd3) && drop_answer_count[k] > 0) begin
      drop_answer_count[k]--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A width request from link k as its idle transmitter would send it, with its send pointer,
  // ack and credit counts, or with report set the plain LCF that reports them alone
  function automatic logic [255:0] made_up_request(input int k, input logic [1:0] tag, input logic [1:0] code,
                                                   input logic report);
    logic [255:0] flit;
    flit = '0;
    flit[239:232] = tx_last_ack[k];
    flit[231:224] = tx_next_new[k];
    flit[223:222] = 2'd3;
    if (!report) begin
      flit[41:40] = tag;
      flit[37:36] = code;
      flit[35:33] = 3'd1;
    end
    for (int c = 0; c < CLASSES; c++) begin
      flit[8 * c +: 8] = credit_reported[k][c];
    end
    flit[255:240] = crc16(flit[239:0], 240);
    return flit;
  endfunction

  // The far end of link k asks for a width. The tag is one that its far end will use last among
  // its next three requests, and not one that link k has just seen or answered.
  task automatic forge_request(input int k, input logic [1:0] code);
    logic [1:0] tag;
    tag = request_tag_sent[k ^ 1] + 2'd3;
    if ((request_valid[k] && tag == request_tag_seen[k]) || (answer_valid[k] && tag == answer_tag[k])) begin
      tag = request_tag_sent[k ^ 1] + 2'd2;
    end
    forge_tag[k ^ 1] = tag;
    forge_code[k ^ 1] = code;
    forge_pending[k ^ 1] = 1'b1;
  endtask

  task automatic monitor_phy_transmit(input int k);
    logic valid;
    logic [255:0] data;
    logic [15:0] lane_enable;
    logic [255:0] beat;
    int lanes;
    logic drop_now;
    logic forge_now;
    drop_now = 1'b0;
    forge_now = 1'b0;
    valid = phy_tx_valid[k];
    data = phy_tx_data[k];
    lane_enable = phy_tx_lane_en[k];
    beat = data;
    lanes = lanes_of(lane_enable);

    if (!started) begin
      tx_beats[k] = 0;
      tx_lane_en_last[k] = lane_enable;
    end
    else if (reset_window) begin
      // the old epoch ends here, only initialisation messages are new
      tx_lane_en_last[k] = lane_enable;
      if (valid !== 1'b1 || lanes <= 0) begin
        tx_beats[k] = 0;
      end
      else if (lanes == 16 && data[223:222] == 2'd3 && data[39:38] != 2'd0
               && data[255:240] == crc16(data[239:0], 240)) begin
        tx_beats[k] = 0;
        process_sent_flit(k, data, cycle - 1);
      end
    end
    else begin
      if (link_reset_active) begin
        if (valid !== 1'b0) begin
          fail($sformatf("link %0d sends while its link is in reset", k));
        end
        if (lane_enable != 16'hFFFF) begin
          fail($sformatf("link %0d lane enables are %h in reset", k, lane_enable));
        end
      end
      if (lanes < 0) begin
        fail($sformatf("link %0d shows lane enables %h", k, lane_enable));
      end

      // For its first cfg_width_repeat clocks out of reset a link sends nothing. It leaves reset
      // four clocks after link_rst_n rises, and a flit before that is from before the reset.
      if (valid === 1'b1 && cycle >= release_cycle + 6 && cycle < release_cycle + width_repeat) begin
        fail($sformatf("link %0d sends %0d clocks after link_rst_n rose", k, cycle - release_cycle));
      end

      // width change
      if (lane_enable != tx_lane_en_last[k]) begin
        if (tx_beats[k] != 0) begin
          fail($sformatf("link %0d changed its lane enables within a flit", k));
          tx_beats[k] = 0;
        end
        tally[k][COUNT_WIDTH_CHANGE]++;
        width_hold[k] = 1'b0;
        woken[k] = lanes_of(tx_lane_en_last[k]) == 0 && lanes > 0;
        tx_lane_en_last[k] = lane_enable;
        last_lane_change = cycle;
        lane_change_at[k] = cycle;
        note($sformatf("link %0d lane enables %h", k, lane_enable));
      end

      // assembly
      if (valid === 1'b1) begin
        if (lanes <= 0) begin
          fail($sformatf("link %0d sends with lane enables %h", k, lane_enable));
        end
        else begin
          if (lanes < 16 && (data & ~lane_mask(lanes)) != '0) begin
            fail($sformatf("link %0d drives lanes that are not enabled", k));
          end
          if (tx_beats[k] == 0) begin
            tx_flit[k] = '0;
            tx_flit_first[k] = cycle - 1;
            tx_beats_needed[k] = 16 / lanes;
          end
          tx_flit[k] = tx_flit[k] | ((data & lane_mask(lanes)) << (16 * lanes * tx_beats[k]));
          tx_beats[k]++;
          if (tx_beats[k] == tx_beats_needed[k]) begin
            tx_beats[k] = 0;
            if (corrupt_choice(k, tx_flit[k])) begin
              beat[0] = ~beat[0];
              corrupted[k]++;
              note($sformatf("link %0d flit corrupted in the channel", k));
            end
            else if (drop_choice(k, tx_flit[k])) begin
              drop_now = 1'b1;
              dropped[k]++;
              note($sformatf("link %0d flit dropped in the channel", k));
            end
            process_sent_flit(k, tx_flit[k], tx_flit_first[k]);
          end
        end
      end
      else if (tx_beats[k] != 0) begin
        if (!link_reset_active) begin
          fail($sformatf("link %0d dropped phy_tx_valid within a flit", k));
        end
        tx_beats[k] = 0;
      end
    end

    // channel, in which a silent end sends nothing and keeps its last lane enables
    // A request that follows a made-up report goes out a set number of clocks after it, whatever
    // the end sends then, so its timing is exact at full width.
    if (forge_pending[k] && forge_beats[k] == 0 && lanes > 0) begin
      if (forge_report[k]) begin
        if (valid !== 1'b1 && tx_beats[k] == 0) begin
          forge_report[k] = 1'b0;
          forge_flit[k] = made_up_request(k, 2'd0, 2'd0, 1'b1);
          forge_now = 1'b1;
        end
      end
      else begin
        if (forge_gap[k] > 0) begin
          forge_gap[k]--;
          forge_now = forge_gap[k] == 0;
        end
        else begin
          forge_now = valid !== 1'b1 && tx_beats[k] == 0;
        end
        if (forge_now) begin
          forge_pending[k] = 1'b0;
          forge_flit[k] = made_up_request(k, forge_tag[k], forge_code[k], 1'b0);
        end
      end
      if (forge_now) begin
        forge_lanes[k] = lanes;
        forge_beats[k] = 16 / lanes;
        forge_beat[k] = 0;
        forged[k]++;
      end
    end
    if (channel_silent[k]) begin
      channel_valid[k][0] <= 1'b0;
      channel_data[k][0] <= '0;
      channel_lane_en[k][0] <= silent_lane_en[k];
    end
    // A made-up flit goes out in idle beats at the lane enables of the moment. A flit that the
    // end starts in the same beats is lost, which the protocol recovers from.
    else if (forge_beats[k] > 0) begin
      channel_valid[k][0] <= 1'b1;
      channel_data[k][0] <= (forge_flit[k] >> (16 * forge_lanes[k] * forge_beat[k])) & lane_mask(forge_lanes[k]);
      channel_lane_en[k][0] <= lane_enable;
      forge_beat[k]++;
      if (forge_beat[k] == forge_beats[k]) begin
        forge_beats[k] = 0;
      end
    end
    else begin
      channel_valid[k][0] <= valid && !drop_now;
      channel_data[k][0] <= beat;
      channel_lane_en[k][0] <= lane_enable;
    end
    for (int i = 1; i < CHANNEL_DELAY; i++) begin
      channel_valid[k][i] <= channel_valid[k][i - 1];
      channel_data[k][i] <= channel_data[k][i - 1];
      channel_lane_en[k][i] <= channel_lane_en[k][i - 1];
    end

    // a dropped flit takes its earlier beats, now one stage on, with it
    if (drop_now) begin
      for (int i = 1; i < tx_beats_needed[k]; i++) begin
        channel_valid[k][i] <= 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // receive side of each link, as seen on its PHY input

  task automatic process_received_lcf(input int k, input logic [255:0] flit, input int capture);
    logic [1:0] init;
    logic [1:0] width_value;
    logic [2:0] width_message;
    logic [7:0] count;
    logic [7:0] returned;
    logic [7:0] nak_sequence;
    logic [7:0] window;
    init = flit[39:38];
    width_value = flit[37:36];
    width_message = flit[35:33];

    // initialisation, whose LCFs carry nothing else
    if (init == 2'd2 && rx_init[k]) begin
      rx_init[k] = 1'b0;
      plain_allowance[k] = 2;
      far_reset_expected[k ^ 1] = 1'b0;
      note($sformatf("link %0d initialised", k));
    end
    if (init == 2'd1 && !rx_init[k] && rx_since_answer[k] && !far_reset_expected[k]) begin
      fail($sformatf("link %0d received an init request while running", k));
    end
    if (rx_init[k] || init != 2'd0) begin
      return;
    end
    rx_since_answer[k] = 1'b1;

    // credit returns
    for (int c = 0; c < CLASSES; c++) begin
      count = flit[8 * c +: 8];
      returned = count - credit_seen[k][c];
      if (returned > 8'd64) begin
        fail($sformatf("link %0d received a class %0d credit count of %0d after %0d", k, c, count, credit_seen[k][c]));
        returned = 8'd0;
      end
      credit_seen[k][c] = count;
      if (returned != 8'd0) begin
        note($sformatf("link %0d gets %0d class %0d credits back", k, returned, c));
      end
      returns_at[k][capture % 16][c] += int'(returned);
      credits_returned[k] += int'(returned);
    end
    if (credits_returned[k] > credits_taken[k]) begin
      fail($sformatf("link %0d was returned %0d credits for %0d flits taken", k, credits_returned[k],
                     credits_taken[k]));
    end

    // NAK
    if (flit[32]) begin
      nak_sequence = flit[31:24];
      window = tx_next_new[k] - tx_acked[k] - 8'd1;
      if (8'(nak_sequence - tx_acked[k] - 8'd1) < window) begin
        replay_hold[k] = 1'b1;
        replay_hold_start[k] = capture + 5;
        replay_target[k] = tx_seq_next[k] - 8'd1;
        note($sformatf("link %0d NAK for %0d holds the port until %0d is sent", k, nak_sequence, replay_target[k]));
      end
      if (8'(nak_sequence - tx_acked[k] - 8'd1) <= window) begin
        tx_acked[k] = nak_sequence - 8'd1;
      end
      if (nak_probe[k] && !nak_seen[k]) begin
        nak_seen[k] = 1'b1;
        nak_cycle[k] = capture;
        nak_seq[k] = nak_sequence;
        note($sformatf("link %0d NAK for %0d arrives", k, nak_sequence));
      end
    end

    // width messages; an answer with another tag than the request's is ignored
    case (width_message)
      3'd1: begin
        if (!width_hold[k] && respond_since[k] < 0 && !(answer_valid[k] && flit[41:40] == answer_tag[k])) begin
          respond_since[k] = cycle;
        end
        request_seen[k] = width_value;
        request_tag_seen[k] = flit[41:40];
        request_valid[k] = 1'b1;
      end
      3'd2: begin
        if (flit[41:40] == request_tag_sent[k] && int'(width_value) == code_of(lanes_of(tx_lane_en_last[k]))) begin
          width_hold[k] = 1'b0;
        end
      end
      3'd3: begin
        if (flit[41:40] == request_tag_sent[k]) begin
          width_hold[k] = 1'b0;
        end
      end
      default: ;
    endcase
  endtask

  task automatic process_received_flit(input int k, input logic [255:0] flit, input int capture);
    logic [7:0] ack;
    logic [7:0] seq;
    int class_number;
    if (flit[255:240] != crc16(flit[239:0], 240)) begin
      if (!reset_window) begin
        tally[k][COUNT_RX_CRC_ERROR]++;
      end
      bad_flit_cycle[k] = capture;
      return;
    end
    if (nak_outstanding[k] && !reset_window) begin
      nak_outstanding[k] = 1'b0;
      bad_flit_cycle[k] = capture;
    end
    class_number = int'(flit[223:222]);
    if (class_number == 3 && flit[39:38] != 2'd0) begin
      process_received_lcf(k, flit, capture);
      return;
    end
    if (reset_window) begin
      return;
    end

    // ack of the link's own flits
    ack = flit[239:232];
    if (!rx_init[k] && 8'(ack - tx_acked[k]) <= 8'(tx_next_new[k] - tx_acked[k] - 8'd1)) begin
      tx_acked[k] = ack;
    end

    if (class_number == 3) begin
      process_received_lcf(k, flit, capture);
      return;
    end
    if (rx_init[k]) begin
      return;
    end
    rx_since_answer[k] = 1'b1;
    seq = flit[231:224];
    if (seq == rx_expected[k]) begin
      rx_expected[k] = seq + 8'd1;
      tally[k][COUNT_RX_DATA]++;
      rx_accepted[k][class_number]++;
      if (ack_wait_since[k] < 0) begin
        ack_wait_since[k] = capture;
      end
    end
  endtask

  task automatic monitor_phy_receive(input int k);
    logic valid;
    logic [255:0] data;
    logic [15:0] lane_enable;
    int lanes;
    valid = phy_rx_valid[k];
    data = phy_rx_data[k];
    lane_enable = phy_rx_lane_en[k];
    lanes = lanes_of(lane_enable);

    // a receiver in reset takes nothing
    if (!started || link_reset_active) begin
      rx_beats[k] = 0;
      return;
    end

    // a partial flit is dropped when valid falls or the width changes
    if (rx_beats[k] != 0 && (valid !== 1'b1 || lane_enable != rx_flit_lane_en[k])) begin
      rx_beats[k] = 0;
    end
    if (valid !== 1'b1 || lanes <= 0) begin
      return;
    end
    if (rx_beats[k] == 0) begin
      rx_flit[k] = '0;
      rx_beats_needed[k] = 16 / lanes;
      rx_flit_lane_en[k] = lane_enable;
    end
    rx_flit[k] = rx_flit[k] | ((data & lane_mask(lanes)) << (16 * lanes * rx_beats[k]));
    rx_beats[k]++;
    if (rx_beats[k] == rx_beats_needed[k]) begin
      rx_beats[k] = 0;
      process_received_flit(k, rx_flit[k], cycle);
    end
  endtask

  // At half and quarter width the port holds ready low while flits wait to be sent for the
  // first time. Flits in the transmit pipeline count as waiting here, hence the small limit.
  task automatic check_rate(input int k);
    int lanes;
    int waiting;
    if (!rate_check || link_reset_active || reset_window) begin
      return;
    end
    lanes = lanes_of(phy_tx_lane_en[k]);
    if (lanes <= 0 || width_hold[k] || replay_hold[k] || pair_mismatch[k / 2]) begin
      return;
    end
    waiting = int'(8'(tx_seq_next[k] - tx_next_new[k]));
    if (waiting > backlog_worst[code_of(lanes)]) begin
      backlog_worst[code_of(lanes)] = waiting;
    end
    if (lanes < 16 && waiting > RATE_BACKLOG_LIMIT) begin
      fail($sformatf("link %0d holds %0d flits taken and not yet sent at %0d lanes", k, waiting, lanes));
    end
  endtask

  // ---------------------------------------------------------------------------
  // socket: floor, one change at a time, minimum widths, report timing

  task automatic check_socket();
    int lanes [LINKS];
    int sum;
    int changing;
    int pair_minimum;
    int slot;
    int respond_wait;
    if (!started || link_reset_active || reset_window) begin
      for (int k = 0; k < link_count; k++) begin
        settled_lanes[k] = max_of(lanes_of(phy_tx_lane_en[k]), 0);
      end
      return;
    end
    sum = 0;
    for (int k = 0; k < link_count; k++) begin
      lanes[k] = max_of(lanes_of(phy_tx_lane_en[k]), 0);
      sum += lanes[k];
    end

    // floor
    if (sum < least_lanes) begin
      least_lanes = sum;
    end
    if (floor_watch && !floor_armed && sum >= floor_value) begin
      floor_armed = 1'b1;
    end
    if (floor_armed && sum < floor_value) begin
      fail($sformatf("active lanes %0d below the floor of %0d", sum, floor_value));
      floor_armed = 1'b0;
    end

    // ends of a pair differ only while one change is in progress
    changing = 0;
    // A pair whose far end is silent may differ for as long as the silence lasts.
    for (int p = 0; p < LINKS / 2; p++) begin
      if (pair_exempt[p]) begin
        pair_mismatch[p] = lanes[2 * p] != lanes[2 * p + 1];
        mismatch_start[p] = cycle;
      end
      else if (lanes[2 * p] != lanes[2 * p + 1]) begin
        changing++;
        if (!pair_mismatch[p]) begin
          pair_mismatch[p] = 1'b1;
          mismatch_start[p] = cycle;
        end
        else if (cycle - mismatch_start[p] == mismatch_limit) begin
          fail($sformatf("links %0d and %0d run different widths for %0d clocks", 2 * p, 2 * p + 1, mismatch_limit));
        end
      end
      else begin
        pair_mismatch[p] = 1'b0;
      end
    end
    if (changing > 1) begin
      fail($sformatf("%0d link pairs change width at once", changing));
    end

    // a settled change keeps both ends at or above their minimum widths
    if (changing == 0) begin
      for (int p = 0; p < LINKS / 2; p++) begin
        if (lanes[2 * p] != settled_lanes[2 * p] && min_check && !pair_exempt[p]) begin
          pair_minimum = max_of(minimum_code(2 * p, settled_lanes), minimum_code(2 * p + 1, settled_lanes));
          if (code_of(lanes[2 * p]) < pair_minimum) begin
            fail($sformatf("links %0d and %0d settled at width %0d below their minimum %0d",
                           2 * p, 2 * p + 1, code_of(lanes[2 * p]), pair_minimum));
          end
        end
      end
      for (int k = 0; k < link_count; k++) begin
        settled_lanes[k] = lanes[k];
      end
    end

    // a running link sends an LCF at least every cfg_width_repeat clocks
    for (int k = 0; k < link_count; k++) begin
      if (lanes[k] == 0 || pair_mismatch[k / 2] || width_hold[k] || rx_init[k]
          || tx_lane_en_last[k] != phy_tx_lane_en[k]) begin
        refresh_since[k] = cycle;
      end
      else if (cycle - refresh_since[k] == width_repeat + 32) begin
        fail($sformatf("link %0d sent no LCF for %0d clocks", k, width_repeat + 32));
      end
    end

    // credit returns and acks are reported in time at a steady width
    for (int k = 0; k < link_count; k++) begin
      // A link that answers a far-end request reports its returns at once, not after the
      // report wait, so that its drain and acknowledge do not wait for them.
      if (width_hold[k] || rx_init[k]) begin
        respond_since[k] = -1;
      end
      if (respond_since[k] >= 0 && return_wait_since[k] >= 0 && lanes[k] != 0) begin
        respond_wait = cycle - max_of(respond_since[k], return_wait_since[k]);
        respond_wait_most = max_of(respond_wait_most, respond_wait);
        if (respond_wait == 16 + 4 * (16 / lanes[k])) begin
          fail($sformatf("link %0d left credit returns unreported for %0d clocks while it answered a width request",
                         k, respond_wait));
        end
      end
      if (unreported_returns(k) >= 16) begin
        if (credit_wait_since[k] < 0) begin
          credit_wait_since[k] = cycle;
        end
      end
      else begin
        credit_wait_since[k] = -1;
      end
      if (!report_check || lanes[k] == 0 || pair_mismatch[k / 2] || width_hold[k] || rx_init[k]) begin
        continue;
      end
      slot = 16 / lanes[k];
      if (credit_wait_since[k] >= 0 && cycle - credit_wait_since[k] == 12 + 8 * slot) begin
        fail($sformatf("link %0d holds 16 or more credit returns unreported", k));
      end
      if (return_wait_since[k] >= 0 && cycle - return_wait_since[k] == 32 * slot + 16) begin
        fail($sformatf("link %0d left credit returns unreported for 32 flit slots", k));
      end
      if (ack_wait_since[k] >= 0 && cycle - ack_wait_since[k] == 32 * slot + 16) begin
        fail($sformatf("link %0d left a new ack unreported for 32 flit slots", k));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // fabric drivers

  function automatic int pick_class(input int k, input logic [2:0] ready);
    int candidate;
    for (int step = 1; step <= CLASSES; step++) begin
      candidate = (tx_last_class[k] + step) % CLASSES;
      if (tx_class_mask[k][candidate] && ready[candidate]) begin
        tx_last_class[k] = candidate;
        return candidate;
      end
    end
    for (int step = 1; step <= CLASSES; step++) begin
      candidate = (tx_last_class[k] + step) % CLASSES;
      if (tx_class_mask[k][candidate]) begin
        tx_last_class[k] = candidate;
        return candidate;
      end
    end
    return 0;
  endfunction

  // One pool credit and no class 0 reserve, in every delay of the credit model.
  function automatic logic pool_single(input int k);
    for (int d = 0; d < RETURN_DELAYS; d++) begin
      if (credit_pool[k][d] != 1 || credit_reserve[k][d][0] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drive_transmit_port(input int k);
    logic valid;
    logic [223:0] payload;
    logic [2:0] ready;
    logic present;
    valid = fab_tx_valid[k] && !taken_now[k];
    payload = fab_tx_payload[k];
    ready = fab_tx_ready[k];
    present = 1'b0;
    case (tx_mode[k])
      TX_SATURATE: begin
        present = 1'b1;
        if (!valid || payload[223:222] == 2'd3) begin
          payload = new_payload(k, pick_class(k, ready));
        end
        else if (ready[payload[223:222]] !== 1'b1 && (ready & tx_class_mask[k]) != 3'b000) begin
          payload = new_payload(k, pick_class(k, ready));
        end
      end
      TX_BURST: begin
        if (taken_now[k]) begin
          tx_burst_left[k]--;
        end
        present = tx_burst_left[k] > 0;
        if (present && (!valid || payload[223:222] == 2'd3)) begin
          payload = new_payload(k, pick_class(k, ready));
        end
      end
      TX_RANDOM: begin
        if (valid && payload[223:222] != 2'd3 && $urandom_range(0, 99) >= 10) begin
          present = 1'b1;
        end
        else if ($urandom_range(0, 99) < tx_probability[k]) begin
          present = 1'b1;
          tx_last_class[k] = $urandom_range(0, CLASSES - 1);
          payload = new_payload(k, pick_class(k, 3'b111));
        end
      end
      TX_HOLD: begin
        present = 1'b1;
        if (!valid || payload[223:222] == 2'd3) begin
          payload = new_payload(k, pick_class(k, 3'b000));
        end
      end
      TX_INVALID: begin
        present = 1'b1;
        payload = new_payload(k, 0);
        payload[223:222] = 2'd3;
      end
      TX_PACED: begin
        if (taken_now[k]) begin
          tx_pace_wait[k] = tx_period[k] - 1;
        end
        else if (tx_pace_wait[k] > 0) begin
          tx_pace_wait[k]--;
        end
        present = tx_pace_wait[k] == 0;
        if (present && (!valid || payload[223:222] == 2'd3)) begin
          payload = new_payload(k, pick_class(k, 3'b111));
        end
      end
      TX_LAST_CREDIT: begin
        // Class 1 takes the pool's only credit, and class 0, which has none, is offered at the
        // next edge.
        if (last_credit_step[k] == 1) begin
          present = 1'b1;
          payload = new_payload(k, 0);
          last_credit_step[k] = 2;
        end
        else if (last_credit_step[k] == 2) begin
          last_credit_step[k] = 0;
        end
        else if (pool_single(k) && $urandom_range(0, 3) == 0) begin
          present = 1'b1;
          payload = new_payload(k, 1);
          last_credit_step[k] = 1;
          last_credit_offers[k]++;
        end
      end
      default: present = 1'b0;
    endcase
    fab_tx_valid[k] <= present;
    fab_tx_payload[k] <= payload;
  endtask

  task automatic drive_receive_port(input int k);
    logic [2:0] ready;
    case (rx_mode[k])
      RX_RANDOM: begin
        for (int c = 0; c < CLASSES; c++) begin
          ready[c] = $urandom_range(0, 99) < rx_probability[k];
        end
      end
      RX_MASK: ready = rx_mask[k];
      default: ready = 3'b111;
    endcase
    fab_rx_ready[k] <= ready;
  endtask

  // ---------------------------------------------------------------------------
  // link clock

  always @(negedge link_rst_n) begin
    link_reset_caught = 1'b1;
  end

  always @(posedge link_clk) begin
    cycle = cycle + 1;
    link_edge_ns = $realtime;
    track_link_reset();
    // the lanes first, since a port may resume at the edge at which they show the resumption
    for (int k = 0; k < link_count; k++) begin
      monitor_phy_transmit(k);
    end
    for (int k = 0; k < link_count; k++) begin
      monitor_phy_receive(k);
    end
    for (int k = 0; k < link_count; k++) begin
      sample_transmit_port(k);
      apply_returns(k);
      sample_receive_port(k);
      check_rate(k);
    end
    check_socket();
    quiet_cycles++;
    for (int k = 0; k < link_count; k++) begin
      drive_transmit_port(k);
      drive_receive_port(k);
    end
    if (error_count >= error_limit && !finishing) begin
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // fabric clock: AHB response rules

  always @(posedge fab_clk) begin
    if (ahb_trace) begin
      $display("%0.3f ns: hsel %b htrans %b hwrite %b haddr %h hsize %0d hwdata %h | hreadyout %b hresp %b hrdata %h",
               $realtime, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hsize, ahb_hwdata, ahb_hreadyout,
               ahb_hresp, ahb_hrdata);
    end

    // recovery after a fabric reset
    if (!fab_rst_n) begin
      fab_release_edges = 0;
    end
    else if (fab_release_edges < RECOVERY_CYCLES) begin
      fab_release_edges++;
      if (ahb_hreadyout !== 1'b0) begin
        fail($sformatf("ahb_hreadyout is high %0d fabric cycles after the fabric reset", fab_release_edges));
      end
    end

    if (!fab_rst_n || !ahb_monitor) begin
      ahb_error_first = 1'b0;
    end
    else if (ahb_error_first) begin
      if (!(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
        fail("ERROR response did not take its second cycle");
      end
      ahb_error_first = 1'b0;
    end
    else if (ahb_hresp === 1'b1) begin
      if (ahb_hreadyout === 1'b1) begin
        fail("ERROR response without its first cycle");
      end
      else begin
        ahb_error_first = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  task automatic ahb_add(input logic write, input logic [11:0] address, input logic [31:0] data,
                         input logic [2:0] size);
    ahb_transfer_t transfer;
    transfer.select = 1'b1;
    transfer.trans = 2'b10;
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.write_data = data;
    transfer.read_data = '0;
    transfer.response = 1'b0;
    transfer.waits = 0;
    transfer.done = 1'b0;
    ahb_list.push_back(transfer);
  endtask

  // An address phase that no slave takes: hsel low, or IDLE
  task automatic ahb_add_ignored(input logic select, input logic [11:0] address, input logic [31:0] data);
    ahb_add(1'b1, address, data, 3'd2);
    ahb_list[ahb_list.size() - 1].select = select;
    ahb_list[ahb_list.size() - 1].trans = select ? 2'b00 : 2'b10;
  endtask

  // Runs the list with each address phase overlapping the previous data phase. The master
  // samples at the rising edge and drives at the falling edge, so that no drive races the
  // slave's sampling. With now set, it drives at once. A fabric reset abandons the list.
  task automatic ahb_run(input logic now);
    int next;
    int address_index;
    int data_index;
    logic drive_data;
    next = 0;
    address_index = -1;
    data_index = -1;
    drive_data = 1'b0;
    if (!now) begin
      @(posedge fab_clk);
      @(negedge fab_clk);
    end
    forever begin
      if (address_index < 0 && next < ahb_list.size()) begin
        ahb_hsel = ahb_list[next].select;
        ahb_htrans = ahb_list[next].trans;
        ahb_hwrite = ahb_list[next].write;
        ahb_haddr = ahb_list[next].address;
        ahb_hsize = ahb_list[next].size;
        address_index = next;
        next++;
      end
      else if (address_index < 0) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      if (drive_data) begin
        ahb_hwdata = ahb_list[data_index].write_data;
        drive_data = 1'b0;
      end
      if (address_index < 0 && data_index < 0) begin
        break;
      end
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        @(negedge fab_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (data_index >= 0) begin
          ahb_list[data_index].read_data = ahb_hrdata;
          ahb_list[data_index].response = ahb_hresp;
          ahb_list[data_index].done = 1'b1;
          note($sformatf("AHB %s %h data %h response %b after %0d wait states",
                         ahb_list[data_index].write ? "write" : "read", ahb_list[data_index].address,
                         ahb_list[data_index].write ? ahb_list[data_index].write_data : ahb_hrdata,
                         ahb_hresp, ahb_list[data_index].waits));
          if (ahb_list[data_index].waits == 0) begin
            fail($sformatf("transfer to %h completed without a wait state", ahb_list[data_index].address));
          end
          if (ahb_hresp === 1'b0 && is_link_register(ahb_list[data_index].address)) begin
            ahb_link_waits_max = max_of(ahb_link_waits_max, ahb_list[data_index].waits);
            if (ahb_list[data_index].waits < ahb_link_waits_min) begin
              ahb_link_waits_min = ahb_list[data_index].waits;
            end
          end
        end
        data_index = -1;
        if (address_index >= 0) begin
          if (ahb_list[address_index].select && ahb_list[address_index].trans[1]) begin
            data_index = address_index;
            drive_data = 1'b1;
          end
          else begin
            ahb_list[address_index].done = 1'b1;
          end
          address_index = -1;
        end
      end
      else if (data_index >= 0) begin
        ahb_list[data_index].waits++;
      end
      @(negedge fab_clk);
    end
  endtask

  // One process runs every list, so the master's code exists once
  initial begin
    forever begin
      wait (ahb_request);
      ahb_run(ahb_now);
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_execute(input logic now);
    ahb_now = now;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_single(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, input logic now,
                            output logic [31:0] read_data, output logic response, output logic done);
    ahb_list.delete();
    ahb_add(write, address, data, size);
    ahb_execute(now);
    read_data = ahb_list[0].read_data;
    response = ahb_list[0].response;
    done = ahb_list[0].done;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic response;
    logic done;
    ahb_single(1'b0, address, '0, 3'd2, 1'b0, value, response, done);
    if (!done || response !== 1'b0) begin
      fail($sformatf("read of %h did not complete with OKAY", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic response;
    logic done;
    ahb_single(1'b1, address, value, 3'd2, 1'b0, unused, response, done);
    if (!done || response !== 1'b0) begin
      fail($sformatf("write of %h to %h did not complete with OKAY", value, address));
    end
    else if (address == ADDR_WIDTH_REPEAT) begin
      width_repeat = int'(value[11:0]);
      for (int k = 0; k < link_count; k++) begin
        repeat_written[k] = 1'b1;
      end
    end
    else if (address == ADDR_REPLAY_TIMEOUT) begin
      replay_timeout_value = int'(value[11:0]);
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic write_and_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] expected);
    reg_write(address, value);
    expect_read(address, expected, '1);
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size);
    logic [31:0] value;
    logic response;
    logic done;
    ahb_single(write, address, data, size, 1'b0, value, response, done);
    if (!done || response !== 1'b1) begin
      fail($sformatf("access to %h of size %0d did not complete with ERROR", address, size));
    end
  endtask

  // Reads every counter, one link at a time. Refresh LCFs go on while the counters are read,
  // so the LCF tally is noted before and after each link's reads.
  task automatic read_counters();
    for (int k = 0; k < link_count; k++) begin
      lcf_tally_before[k] = tally[k][COUNT_TX_LCF];
      ahb_list.delete();
      for (int i = 0; i < counter_count; i++) begin
        ahb_add(1'b0, count_address(k, i), '0, 3'd2);
      end
      ahb_execute(1'b0);
      lcf_tally_after[k] = tally[k][COUNT_TX_LCF];
      for (int i = 0; i < counter_count; i++) begin
        if (!ahb_list[i].done || ahb_list[i].response !== 1'b0) begin
          fail($sformatf("read of counter %0d of link %0d failed", i, k));
        end
        counter_value[k][i] = ahb_list[i].read_data;
      end
    end
  endtask

  task automatic clear_counters();
    for (int k = 0; k < link_count; k++) begin
      ahb_list.delete();
      for (int i = 0; i < counter_count; i++) begin
        ahb_add(1'b1, count_address(k, i), $urandom, 3'd2);
      end
      ahb_execute(1'b0);
      for (int i = 0; i < counter_count; i++) begin
        tally[k][i] = 0;
      end
      corrupted[k ^ 1] = 0;
    end
    timeout_tally_exact = 1'b1;
  endtask

  // Counters against the events seen on the ports, after a quiet spell
  task automatic check_counters(input string label);
    read_counters();
    for (int k = 0; k < link_count; k++) begin
      note($sformatf("%s link %0d counters %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", label, k,
                     counter_value[k][0], counter_value[k][1], counter_value[k][2], counter_value[k][3],
                     counter_value[k][4], counter_value[k][5], counter_value[k][6], counter_value[k][7],
                     counter_value[k][8], counter_value[k][9]));
      if (corrupted[k ^ 1] != tally[k][COUNT_RX_CRC_ERROR]) begin
        fail($sformatf("%s: link %0d saw %0d bad flits where the bench corrupted %0d",
                       label, k, tally[k][COUNT_RX_CRC_ERROR], corrupted[k ^ 1]));
      end
      for (int i = 0; i < counter_count; i++) begin
        if (i == COUNT_REPLAY_TIMEOUT && !timeout_tally_exact) begin
          continue;
        end
        if (i == COUNT_TX_LCF) begin
          // a refresh LCF may also fall within the clearing write
          if (int'(counter_value[k][i]) < lcf_tally_before[k] - 2 || int'(counter_value[k][i]) > lcf_tally_after[k] + 1) begin
            fail($sformatf("%s: LCF counter of link %0d reads %0d, expected %0d to %0d",
                           label, k, counter_value[k][i], lcf_tally_before[k] - 2, lcf_tally_after[k] + 1));
          end
          continue;
        end
        if (counter_value[k][i] != 32'(tally[k][i])) begin
          fail($sformatf("%s: counter %0d of link %0d reads %0d, expected %0d",
                         label, i, k, counter_value[k][i], tally[k][i]));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // waits

  task automatic link_cycles(input int count);
    repeat (count) @(posedge link_clk);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  function automatic logic all_running();
    for (int k = 0; k < link_count; k++) begin
      if (rx_init[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_running(input int timeout);
    int waited;
    waited = 0;
    while (!all_running() || link_reset_active) begin
      if (waited == timeout) begin
        fail("links did not finish initialisation");
        break;
      end
      @(posedge link_clk);
      waited++;
    end
    link_cycles(20);
  endtask

  function automatic logic pairs_agree();
    for (int p = 0; p < LINKS / 2; p++) begin
      if (phy_tx_lane_en[2 * p] != phy_tx_lane_en[2 * p + 1]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Gives a change asked for just before the call the time to start
  task automatic wait_settled(input int quiet, input int timeout);
    int waited;
    waited = 0;
    while (!(pairs_agree() && cycle - last_lane_change >= quiet && waited >= quiet)) begin
      if (waited == timeout) begin
        fail("link widths did not settle");
        break;
      end
      @(posedge link_clk);
      waited++;
    end
  endtask

  function automatic int outstanding_flits();
    int total;
    total = 0;
    for (int k = 0; k < link_count; k++) begin
      for (int c = 0; c < CLASSES; c++) begin
        total += expect_count[k][c];
      end
    end
    return total;
  endfunction

  // Waits for every flit to be delivered and reported, which takes up to 32 flit slots.
  task automatic quiesce(input int timeout);
    int waited;
    int quiet_needed;
    quiet_needed = 100;
    for (int k = 0; k < link_count; k++) begin
      tx_mode[k] = TX_IDLE;
      rx_mode[k] = RX_READY;
      if (lanes_of(phy_tx_lane_en[k]) > 0) begin
        quiet_needed = max_of(quiet_needed, 32 * 16 / lanes_of(phy_tx_lane_en[k]) + 40);
      end
    end
    waited = 0;
    while (!(outstanding_flits() == 0 && quiet_cycles >= quiet_needed)) begin
      if (waited == timeout) begin
        for (int k = 0; k < link_count; k++) begin
          fail($sformatf("link %0d still waits for %0d, %0d and %0d flits of classes 0 to 2", k,
                         expect_count[k][0], expect_count[k][1], expect_count[k][2]));
        end
        break;
      end
      @(posedge link_clk);
      waited++;
    end
  endtask

  task automatic wait_probes(input int timeout);
    int waited;
    logic pending;
    waited = 0;
    forever begin
      pending = 1'b0;
      for (int k = 0; k < link_count; k++) begin
        pending = pending | nak_probe[k];
      end
      if (!pending) begin
        break;
      end
      if (waited == timeout) begin
        for (int k = 0; k < link_count; k++) begin
          if (nak_probe[k]) begin
            fail($sformatf("link %0d showed no replay after a corrupted flit", k));
            nak_probe[k] = 1'b0;
          end
        end
        break;
      end
      @(posedge link_clk);
      waited++;
    end
  endtask

  task automatic wait_timeouts(input int timeout);
    int waited;
    logic pending;
    waited = 0;
    forever begin
      pending = 1'b0;
      for (int k = 0; k < link_count; k++) begin
        pending = pending | timeout_probe[k];
      end
      if (!pending) begin
        break;
      end
      if (waited == timeout) begin
        for (int k = 0; k < link_count; k++) begin
          if (timeout_probe[k]) begin
            fail($sformatf("link %0d showed no replay after its replay timeout", k));
            timeout_probe[k] = 1'b0;
          end
        end
        break;
      end
      @(posedge link_clk);
      waited++;
    end
  endtask

  // After a quiet spell every running link has reported its returns and its ack
  task automatic check_reports();
    for (int k = 0; k < link_count; k++) begin
      if (lanes_of(phy_tx_lane_en[k]) <= 0 || rx_init[k]) begin
        continue;
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (credit_reported[k][c] != 8'(delivered[k][c])) begin
          fail($sformatf("link %0d reported %0d class %0d returns of %0d", k, credit_reported[k][c], c,
                         8'(delivered[k][c])));
        end
      end
      if (tx_last_ack[k] != rx_expected[k] - 8'd1) begin
        fail($sformatf("link %0d last sent ack %0d, its receiver holds %0d", k, tx_last_ack[k], rx_expected[k] - 8'd1));
      end
    end
  endtask

  task automatic set_all_transmit(input int mode);
    for (int k = 0; k < link_count; k++) begin
      tx_class_mask[k] = 3'b111;
      tx_mode[k] = mode;
    end
  endtask

  task automatic set_floor(input int value);
    floor_watch = 1'b0;
    floor_armed = 1'b0;
    reg_write(ADDR_FLOOR, 32'(value));
    floor_value = value;
    floor_watch = 1'b1;
  endtask

  task automatic request_width(input int k, input int code);
    reg_write(ADDR_WIDTH_REQ + 12'(4 * k), 32'h4 | 32'(code));
  endtask

  task automatic expect_widths(input int code0, input int code1, input int code2, input string label);
    int codes [3];
    codes[0] = code0;
    codes[1] = code1;
    codes[2] = code2;
    for (int k = 0; k < link_count; k++) begin
      if (code_of(lanes_of(phy_tx_lane_en[k])) != codes[k / 2] || lanes_of(phy_tx_lane_en[k]) < 0) begin
        fail($sformatf("%s: link %0d runs lane enables %h, expected width %0d", label, k, phy_tx_lane_en[k],
                       codes[k / 2]));
      end
    end
  endtask

  // Finishes the run with every check done
  task automatic finish_run();
    finishing = 1'b1;
    $display("link cycles %0d, errors %0d, link-domain wait states %0d to %0d", cycle, error_count,
             ahb_link_waits_min, ahb_link_waits_max);
    if (respond_wait_most > 0) begin
      $display("returns reported at most %0d clocks after a width request or delivery reached its responder",
               respond_wait_most);
    end
    for (int k = 0; k < link_count; k++) begin
      $display("link %0d: taken %0d, sent %0d new and %0d again, %0d LCFs, %0d NAKs, %0d corrupted, %0d dropped, %0d requests, %0d acknowledges, %0d refusals, %0d last-credit offers",
               k, takes[k], tally[k][COUNT_TX_DATA], tally[k][COUNT_TX_REPLAY], tally[k][COUNT_TX_LCF],
               tally[k][COUNT_NAK_SENT], corrupted[k], dropped[k], requests_sent[k], acknowledges_sent[k],
               refusals_sent[k], last_credit_offers[k]);
    end

    // Requests never cross at the top, because the coordinator grants one change at a time.
    if (request_probe_bound) begin
      for (int k = 0; k < link_count; k++) begin
        $display("link %0d: %0d own width requests answered, the far end's tag forgotten at %0d, %0d requests ended unsent",
                 k, own_answers[k], far_tags_forgotten[k], unsent_requests[k]);
      end
      $display("FIGURE both_ends_request_cycles %0d", both_request_cycles);
      if (both_request_cycles != 0) begin
        fail($sformatf("both ends of a looped pair were in REQUEST for %0d clocks", both_request_cycles));
      end
    end
    else begin
      $display("both ends in REQUEST: not counted, since no probe is bound in this build");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL with %0d errors", error_count);
      $error("rll_top testbench failed");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // tests

  task automatic start_up();
    link_cycles(12);
    started = 1'b1;
    link_cycles(18);
    @(negedge link_clk);
    link_rst_n = 1'b1;
    fab_cycles(12);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    fab_cycles(4);
    ahb_monitor = 1'b1;
    wait_running(3000);
  endtask

  task automatic finish_traffic(input string label);
    quiesce(6000);
    check_reports();
    check_counters(label);
  endtask

  task automatic test_workload();
    int takes_before [LINKS];
    int window;
    real rate;
    start_up();

    // single flits on an idle link, one direction of every pair at a time
    latency_probe = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int group = 0; group < 2; group++) begin
        for (int k = group; k < link_count; k += 2) begin
          tx_class_mask[k] = 3'b001 << ((round + k) % CLASSES);
          tx_burst_left[k] = 1;
          tx_mode[k] = TX_BURST;
        end
        link_cycles(150);
      end
    end
    latency_probe = 1'b0;
    if (tx_latency_samples != 18) begin
      fail($sformatf("measured %0d transmit latencies of 18", tx_latency_samples));
    end

    // a corrupted flit on an otherwise idle transmitter
    for (int group = 0; group < 2; group++) begin
      for (int k = group; k < link_count; k += 2) begin
        tx_class_mask[k] = 3'b111;
        nak_seen[k] = 1'b0;
        nak_probe[k] = 1'b1;
        corrupt_new_countdown[k] = 2;
        tx_burst_left[k] = 4;
        tx_mode[k] = TX_BURST;
      end
      wait_probes(1500);
      link_cycles(150);
    end

    // a corrupted flit under traffic at full width
    set_all_transmit(TX_SATURATE);
    link_cycles(300);
    for (int k = 0; k < link_count; k++) begin
      nak_seen[k] = 1'b0;
      nak_probe[k] = 1'b1;
      corrupt_new_countdown[k] = 1;
      wait_probes(1500);
      link_cycles(60);
    end
    if (nak_latency_samples != 12) begin
      fail($sformatf("measured %0d NAK latencies of 12", nak_latency_samples));
    end

    // sustained rate, both directions and all classes, with no injected errors
    link_cycles(400);
    report_check = 1'b1;
    for (int k = 0; k < link_count; k++) begin
      takes_before[k] = takes[k];
    end
    window = 4000;
    window_start_ns = $realtime;
    link_cycles(window);
    window_end_ns = $realtime;
    report_check = 1'b0;
    throughput_worst = 1000.0;
    for (int k = 0; k < link_count; k++) begin
      rate = real'(takes[k] - takes_before[k]) * 1000.0 / real'(window);
      $display("link %0d takes %0.1f data flits per 1000 clocks", k, rate);
      if (rate < throughput_worst) begin
        throughput_worst = rate;
      end
    end
    if (throughput_worst < real'(THROUGHPUT_LIMIT)) begin
      fail($sformatf("slowest link carries %0.1f data flits per 1000 clocks", throughput_worst));
    end
    finish_traffic("workload");

    $display("FIGURE data_flits_per_kclk %0.1f", throughput_worst);
    $display("FIGURE tx_latency_clocks %0d", tx_latency_worst);
    $display("FIGURE nak_replay_clocks %0d", nak_latency_worst);
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end_ns);
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [11:0] unmapped [13];
    int start;
    int stop;
    int lower;
    int upper;
    start_up();

    // reset values
    expect_read(ADDR_ID, ID_VALUE, '1);
    expect_read(ADDR_RESET_STATUS, 32'h0, '1);
    expect_read(ADDR_CTRL, 32'h0, '1);
    expect_read(ADDR_FLOOR, 32'h0, '1);
    expect_read(ADDR_PRED_WINDOW, 32'h2, '1);
    expect_read(ADDR_PRED_THRESH, 32'h40C0, '1);
    expect_read(ADDR_REPLAY_TIMEOUT, 32'd1024, '1);
    expect_read(ADDR_NAK_REPEAT, 32'd256, '1);
    expect_read(ADDR_DRAIN_TIMEOUT, 32'd2048, '1);
    expect_read(ADDR_WIDTH_REPEAT, 32'd256, '1);
    expect_read(ADDR_WIDTH_RETRIES, 32'd8, '1);
    for (int k = 0; k < link_count; k++) begin
      expect_read(ADDR_LINK_STATUS + 12'(4 * k), 32'h3, 32'hFFFF_FF3F);
      expect_read(ADDR_WIDTH_REQ + 12'(4 * k), 32'h3, '1);
    end
    expect_read(ADDR_SOCKET_STATUS, 32'd96, '1);
    check_counters("reset");

    // read and write, reserved bits read 0
    write_and_expect(ADDR_FLOOR, 32'hFFFF_FFFF, 32'h7F);
    write_and_expect(ADDR_FLOOR, 32'hFFFF_FF60, 32'h60);
    write_and_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h3);
    write_and_expect(ADDR_CTRL, 32'h2, 32'h2);
    write_and_expect(ADDR_CTRL, 32'h0, 32'h0);
    write_and_expect(ADDR_FLOOR, 32'h2A, 32'h2A);
    write_and_expect(ADDR_FLOOR, 32'h0, 32'h0);
    write_and_expect(ADDR_PRED_WINDOW, 32'hFFFF_FFFF, 32'h7);
    write_and_expect(ADDR_PRED_WINDOW, 32'h5, 32'h5);
    write_and_expect(ADDR_PRED_WINDOW, 32'h2, 32'h2);
    write_and_expect(ADDR_PRED_THRESH, 32'hFFFF_FFFF, 32'hFFFF);
    write_and_expect(ADDR_PRED_THRESH, 32'h1234, 32'h1234);
    write_and_expect(ADDR_PRED_THRESH, 32'h40C0, 32'h40C0);
    for (int r = 0; r < 4; r++) begin
      write_and_expect(ADDR_REPLAY_TIMEOUT + 12'(4 * r), 32'hFFFF_FFFF, 32'hFFF);
      write_and_expect(ADDR_REPLAY_TIMEOUT + 12'(4 * r), 32'h5A5, 32'h5A5);
    end
    write_and_expect(ADDR_REPLAY_TIMEOUT, 32'd1024, 32'd1024);
    write_and_expect(ADDR_NAK_REPEAT, 32'd256, 32'd256);
    write_and_expect(ADDR_DRAIN_TIMEOUT, 32'd2048, 32'd2048);
    write_and_expect(ADDR_WIDTH_REPEAT, 32'd256, 32'd256);
    write_and_expect(ADDR_WIDTH_RETRIES, 32'hFFFF_FFFF, 32'hF);
    write_and_expect(ADDR_WIDTH_RETRIES, 32'h5, 32'h5);
    write_and_expect(ADDR_WIDTH_RETRIES, 32'h8, 32'h8);
    for (int k = 0; k < link_count; k++) begin
      write_and_expect(ADDR_WIDTH_REQ + 12'(4 * k), 32'hFFFF_FFFB, 32'h3);
      write_and_expect(ADDR_WIDTH_REQ + 12'(4 * k), 32'h1, 32'h1);
      write_and_expect(ADDR_WIDTH_REQ + 12'(4 * k), 32'h3, 32'h3);
    end

    // read-only registers ignore writes
    write_and_expect(ADDR_ID, 32'h0, ID_VALUE);
    write_and_expect(ADDR_RESET_STATUS, 32'h1, 32'h0);
    reg_write(ADDR_LINK_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_LINK_STATUS, 32'h3, 32'hFFFF_FF3F);
    write_and_expect(ADDR_SOCKET_STATUS, 32'h0, 32'd96);

    // unmapped addresses read 0 and ignore writes
    unmapped[0] = 12'h008;
    unmapped[1] = 12'h03C;
    unmapped[2] = 12'h064;
    unmapped[3] = 12'h07C;
    unmapped[4] = 12'h098;
    unmapped[5] = 12'h09C;
    unmapped[6] = 12'h0B8;
    unmapped[7] = 12'h0C4;
    unmapped[8] = 12'h0FC;
    unmapped[9] = 12'h128;
    unmapped[10] = 12'h268;
    unmapped[11] = 12'h400;
    unmapped[12] = 12'hFFC;
    for (int a = 0; a < 13; a++) begin
      expect_read(unmapped[a], 32'h0, '1);
      reg_write(unmapped[a], 32'hFFFF_FFFF);
      expect_read(unmapped[a], 32'h0, '1);
    end
    expect_read(ADDR_CTRL, 32'h0, '1);
    expect_read(ADDR_FLOOR, 32'h0, '1);
    expect_read(ADDR_REPLAY_TIMEOUT, 32'd1024, '1);
    expect_read(ADDR_NAK_REPEAT, 32'd256, '1);
    expect_read(ADDR_DRAIN_TIMEOUT, 32'd2048, '1);
    expect_read(ADDR_WIDTH_REPEAT, 32'd256, '1);
    expect_read(ADDR_WIDTH_RETRIES, 32'd8, '1);

    // transfers for another slave and IDLE transfers change nothing
    ahb_list.delete();
    ahb_add_ignored(1'b0, ADDR_NAK_REPEAT, 32'h3FF);
    ahb_add_ignored(1'b1, ADDR_NAK_REPEAT, 32'h3FE);
    ahb_add(1'b0, ADDR_NAK_REPEAT, '0, 3'd2);
    ahb_execute(1'b0);
    if (ahb_list[2].read_data != 32'd256 || ahb_list[2].response !== 1'b0) begin
      fail("a transfer without hsel or an IDLE transfer wrote NAK_REPEAT");
    end

    // sizes other than a word and unaligned addresses
    expect_error(1'b0, ADDR_ID, '0, 3'd0);
    expect_error(1'b1, ADDR_NAK_REPEAT, 32'h123, 3'd1);
    expect_error(1'b1, ADDR_FLOOR, 32'h5, 3'd0);
    expect_error(1'b1, ADDR_CTRL, 32'h1, 3'd3);
    expect_error(1'b1, 12'h056, 32'h155, 3'd2);
    expect_error(1'b0, 12'h041, '0, 3'd2);
    expect_error(1'b0, count_address(0, 0), '0, 3'd4);
    expect_error(1'b1, ADDR_RESET_STATUS + 12'h2, 32'h2, 3'd2);
    expect_read(ADDR_NAK_REPEAT, 32'd256, '1);
    expect_read(ADDR_FLOOR, 32'h0, '1);
    expect_read(ADDR_CTRL, 32'h0, '1);

    // back-to-back transfers stay in order
    ahb_list.delete();
    ahb_add(1'b1, ADDR_NAK_REPEAT, 32'h1A5, 3'd2);
    ahb_add(1'b0, ADDR_NAK_REPEAT, '0, 3'd2);
    ahb_add(1'b1, ADDR_NAK_REPEAT, 32'h2B6, 3'd2);
    ahb_add(1'b0, ADDR_NAK_REPEAT, '0, 3'd2);
    ahb_add(1'b0, ADDR_ID, '0, 3'd2);
    ahb_add(1'b1, ADDR_DRAIN_TIMEOUT, 32'h3C7, 3'd2);
    ahb_add(1'b0, ADDR_DRAIN_TIMEOUT, '0, 3'd2);
    ahb_add(1'b0, ADDR_RESET_STATUS, '0, 3'd2);
    ahb_add(1'b1, ADDR_NAK_REPEAT, 32'd256, 3'd2);
    ahb_add(1'b1, ADDR_DRAIN_TIMEOUT, 32'd2048, 3'd2);
    ahb_execute(1'b0);
    for (int i = 0; i < ahb_list.size(); i++) begin
      if (!ahb_list[i].done || ahb_list[i].response !== 1'b0) begin
        fail($sformatf("back-to-back transfer %0d did not complete with OKAY", i));
      end
    end
    if (ahb_list[1].read_data != 32'h1A5 || ahb_list[3].read_data != 32'h2B6 || ahb_list[4].read_data != ID_VALUE
        || ahb_list[6].read_data != 32'h3C7 || ahb_list[7].read_data != 32'h0) begin
      fail($sformatf("back-to-back reads returned %h %h %h %h %h", ahb_list[1].read_data, ahb_list[3].read_data,
                     ahb_list[4].read_data, ahb_list[6].read_data, ahb_list[7].read_data));
    end

    // counters count their events, with one corrupted flit on each link
    for (int k = 0; k < link_count; k++) begin
      tx_mode[k] = TX_RANDOM;
      tx_probability[k] = 60;
      rx_mode[k] = RX_RANDOM;
      rx_probability[k] = 70;
      corrupt_new_countdown[k] = 20 + 7 * k;
    end
    link_cycles(1500);
    finish_traffic("traffic");

    // a replay timeout: three corrupted flits and a corrupted NAK
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd256);
    reg_write(ADDR_NAK_REPEAT, 32'd4000);
    corrupt_data_count[0] = 3;
    corrupt_nak_count[1] = 1;
    tx_class_mask[0] = 3'b111;
    tx_burst_left[0] = 3;
    tx_mode[0] = TX_BURST;
    link_cycles(800);
    tally[0][COUNT_REPLAY_TIMEOUT]++;
    finish_traffic("replay timeout");
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd1024);
    reg_write(ADDR_NAK_REPEAT, 32'd256);

    // clear by write
    clear_counters();
    read_counters();
    for (int k = 0; k < link_count; k++) begin
      for (int i = 0; i < counter_count; i++) begin
        if (counter_value[k][i] != 32'(tally[k][i]) && i != COUNT_TX_LCF) begin
          fail($sformatf("counter %0d of link %0d reads %0d after a clear", i, k, counter_value[k][i]));
        end
      end
    end

    // a clear while the counter increments every clock or so
    for (int round = 0; round < 6; round++) begin
      tx_class_mask[0] = 3'b111;
      tx_mode[0] = TX_SATURATE;
      link_cycles(150 + 13 * round);
      start = cycle;
      reg_write(count_address(0, COUNT_TX_DATA), 32'h0);
      stop = cycle;
      link_cycles(200);
      quiesce(3000);
      reg_read(count_address(0, COUNT_TX_DATA), value);
      lower = 0;
      upper = 0;
      foreach (link0_new_data[i]) begin
        if (link0_new_data[i] >= start - 12) begin
          upper++;
        end
        if (link0_new_data[i] > stop + 12) begin
          lower++;
        end
      end
      if (int'(value) < lower || int'(value) > upper) begin
        fail($sformatf("counter cleared between clocks %0d and %0d reads %0d, outside %0d to %0d",
                       start, stop, value, lower, upper));
      end
    end
    clear_counters();

    // W1C and the link-domain reset of the registers
    reg_write(ADDR_NAK_REPEAT, 32'h155);
    @(negedge link_clk);
    link_rst_n = 1'b0;
    link_cycles(24);
    expect_read(ADDR_RESET_STATUS, 32'h3, '1);
    expect_error(1'b0, ADDR_NAK_REPEAT, '0, 3'd2);
    expect_read(ADDR_ID, ID_VALUE, '1);
    @(negedge link_clk);
    link_rst_n = 1'b1;
    wait_running(3000);
    expect_read(ADDR_RESET_STATUS, 32'h2, '1);
    write_and_expect(ADDR_RESET_STATUS, 32'h1, 32'h2);
    write_and_expect(ADDR_RESET_STATUS, 32'h2, 32'h0);
    expect_read(ADDR_NAK_REPEAT, 32'd256, '1);
    set_all_transmit(TX_RANDOM);
    link_cycles(500);
    finish_traffic("after link reset");
  endtask

  // LINK_STATUS and SOCKET_STATUS against the widths on the lanes
  task automatic check_status(input string label);
    logic [31:0] value;
    int lanes [LINKS];
    int sum;
    sum = 0;
    for (int k = 0; k < link_count; k++) begin
      lanes[k] = max_of(lanes_of(phy_tx_lane_en[k]), 0);
      sum += lanes[k];
    end
    for (int k = 0; k < link_count; k++) begin
      reg_read(ADDR_LINK_STATUS + 12'(4 * k), value);
      if (int'(value[1:0]) != code_of(lanes[k]) || value[2] !== 1'b0 || int'(value[5:4]) != minimum_code(k, lanes)
          || value[8] !== 1'b0 || int'(value[10:9]) != minimum_code(k, lanes) || value[31:11] != '0) begin
        fail($sformatf("%s: LINK_STATUS %0d reads %h for width %0d and minimum %0d", label, k, value,
                       code_of(lanes[k]), minimum_code(k, lanes)));
      end
    end
    reg_read(ADDR_SOCKET_STATUS, value);
    if (int'(value[6:0]) != sum || value[8] !== 1'b0 || value[31:9] != '0 || value[7] !== 1'b0) begin
      fail($sformatf("%s: SOCKET_STATUS reads %h for %0d active lanes", label, value, sum));
    end
  endtask

  // Status reads against the lanes, when no width changed around the reads
  task automatic check_status_if_settled();
    logic [31:0] link_value;
    logic [31:0] socket_value;
    int k;
    int begun;
    int sum;
    k = $urandom_range(0, LINKS - 1);
    begun = cycle;
    reg_read(ADDR_LINK_STATUS + 12'(4 * k), link_value);
    reg_read(ADDR_SOCKET_STATUS, socket_value);
    if (begun - last_lane_change < 50 || !pairs_agree()) begin
      return;
    end
    sum = 0;
    for (int j = 0; j < link_count; j++) begin
      sum += max_of(lanes_of(phy_tx_lane_en[j]), 0);
    end
    if (int'(link_value[1:0]) != code_of(lanes_of(phy_tx_lane_en[k])) || int'(socket_value[6:0]) != sum) begin
      fail($sformatf("LINK_STATUS %0d reads %h and SOCKET_STATUS %h for %0d active lanes", k, link_value,
                     socket_value, sum));
    end
  endtask

  task automatic expect_pending(input int k, input logic pending);
    expect_read(ADDR_WIDTH_REQ + 12'(4 * k), pending ? 32'h4 : 32'h0, 32'h4);
  endtask

  task automatic expect_wanted(input int k, input int code);
    logic [31:0] value;
    reg_read(ADDR_LINK_STATUS + 12'(4 * k), value);
    if (int'(value[7:6]) != code) begin
      fail($sformatf("predictor of link %0d wants width %0d, expected %0d", k, value[7:6], code));
    end
  endtask

  // The width a predictor wants after a window of 256 clocks with the given load.
  function automatic int wanted_code(input int code, input int load, input int high, input int low,
                                     input logic standby);
    int capacity;
    capacity = 256 >> (3 - code);
    if (code < 3 && load * 256 > high * capacity) begin
      return code + 1;
    end
    if (code >= 2 && load * 256 < low * capacity / 2) begin
      return code - 1;
    end
    if (code == 1 && load == 0 && standby) begin
      return 0;
    end
    return code;
  endfunction

  // The wanted width comes from the window that ended last. Every link is loaded for three
  // windows and then idle, and link 0 is read until it wants half width, which places the
  // ends of the windows to within the span of two reads. Then windows with full load and
  // windows with none alternate, with a margin at each end, and every link is read early in
  // the next window: a full window at full width wants full, an empty one half. Widths stay
  // at full, since the floor forbids every narrowing.
  task automatic check_window_by_window();
    localparam int MARGIN = 48;
    logic [31:0] value;
    int          last_full;
    int          read_start;
    int          window_end;
    int          expected;
    int          spread;
    set_all_transmit(TX_SATURATE);
    link_cycles(256 * 3);
    for (int k = 0; k < link_count; k++) begin
      expect_wanted(k, 3);
    end
    set_all_transmit(TX_IDLE);
    last_full = cycle;
    value = '0;
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_start = cycle;
      reg_read(ADDR_LINK_STATUS, value);
      if (value[7:6] != 2'd3) begin
        break;
      end
      last_full = read_start;
    end
    if (value[7:6] != 2'd2) begin
      fail($sformatf("window by window: link 0 wants width %0d once idle, expected 2", value[7:6]));
      return;
    end
    // the window ended after the last read that showed full began and before this one ended
    spread = cycle - last_full;
    window_end = (last_full + cycle) / 2;
    note($sformatf("window by window: a window ends near link cycle %0d, within %0d cycles", window_end, spread));
    if (spread > MARGIN) begin
      fail($sformatf("window by window: window end found within %0d cycles only", spread));
      return;
    end
    for (int window = 1; window <= 6; window++) begin
      while (cycle < window_end + 256 * (window - 1) + MARGIN) begin
        @(posedge link_clk);
      end
      // the window before this one was loaded when odd, and idle when even or the first
      expected = (window > 1 && window % 2 == 0) ? 3 : 2;
      set_all_transmit(window % 2 == 1 ? TX_SATURATE : TX_IDLE);
      for (int k = 0; k < link_count; k++) begin
        reg_read(ADDR_LINK_STATUS + 12'(4 * k), value);
        if (int'(value[7:6]) != expected) begin
          fail($sformatf("window by window: in window %0d link %0d wants width %0d, expected %0d from the window before",
                         window, k, value[7:6], expected));
        end
      end
      if (cycle > window_end + 256 * window - MARGIN) begin
        fail($sformatf("window by window: reads of window %0d ran into its end", window));
      end
      while (cycle < window_end + 256 * window - MARGIN) begin
        @(posedge link_clk);
      end
      set_all_transmit(TX_IDLE);
    end
    link_cycles(256 * 2);
  endtask

  // One side of every pair sends a flit every period clocks, and the predictors of both ends
  // are read once a window. The load of a window is one of the two counts that the period gives.
  task automatic check_paced_predictors(input int code, input int period, input string label);
    int fewest;
    int most;
    int expected;
    fewest = 256 / period;
    most = (256 + period - 1) / period;
    expected = wanted_code(code, fewest, 8'hC0, 8'h40, 1'b0);
    if (wanted_code(code, most, 8'hC0, 8'h40, 1'b0) != expected) begin
      fail($sformatf("%s: a period of %0d clocks gives no single predictor outcome", label, period));
    end
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < link_count; k++) begin
        tx_class_mask[k] = 3'b111;
        tx_period[k] = period;
        tx_pace_wait[k] = 0;
        tx_mode[k] = (k % 2 == side) ? TX_PACED : TX_IDLE;
      end
      link_cycles(256 * 2);
      for (int round = 0; round < 6; round++) begin
        for (int k = 0; k < link_count; k++) begin
          expect_wanted(k, expected);
        end
        link_cycles(256 - 20 * LINKS);
      end
      set_all_transmit(TX_IDLE);
      link_cycles(256 * 2);
    end
  endtask

  task automatic send_burst(input int k, input int count);
    tx_class_mask[k] = 3'b111;
    tx_burst_left[k] = count;
    tx_mode[k] = TX_BURST;
  endtask

  // Waits until link k has delivered all it was sent, and the burst of its pair has been taken
  task automatic wait_delivered(input int k, input int timeout);
    int waited;
    waited = 0;
    while (expect_count[k][0] + expect_count[k][1] + expect_count[k][2] != 0
           || (tx_mode[k ^ 1] == TX_BURST && tx_burst_left[k ^ 1] > 0)) begin
      if (waited == timeout) begin
        fail($sformatf("link %0d did not deliver its flits", k));
        break;
      end
      @(posedge link_clk);
      waited++;
    end
  endtask

  task automatic test_coord();
    start_up();
    min_check = 1'b1;

    // the far ends ask to narrow, floor 64
    set_floor(64);
    check_status("floor 64");
    request_width(1, 1);
    request_width(3, 1);
    request_width(5, 1);
    wait_settled(300, 6000);
    expect_widths(3, 3, 1, "floor 64");
    expect_pending(1, 1'b1);
    expect_pending(3, 1'b1);
    check_status("floor 64 narrowed");

    // floor 40: link 3 is granted, but its pair's minimum keeps both at full
    set_floor(40);
    wait_settled(300, 6000);
    link_cycles(600);
    expect_widths(3, 3, 1, "floor 40");
    expect_pending(1, 1'b1);
    expect_pending(3, 1'b0);
    check_status("floor 40");

    // no floor: the last pending request narrows its pair
    set_floor(0);
    wait_settled(300, 6000);
    expect_widths(1, 3, 1, "floor 0");
    expect_pending(1, 1'b0);
    request_width(4, 0);
    wait_settled(300, 6000);
    expect_widths(1, 3, 0, "pair 4 in standby");
    check_status("standby pair");

    // a narrowing that the floor forbids stays pending until the floor allows it
    set_floor(40);
    request_width(2, 2);
    link_cycles(1500);
    expect_widths(1, 3, 0, "floor 40 forbids");
    expect_pending(2, 1'b1);
    set_floor(8);
    wait_settled(300, 6000);
    expect_widths(1, 2, 0, "floor 8");
    expect_pending(2, 1'b0);
    check_status("floor 8");
    request_width(0, 3);
    request_width(2, 3);
    request_width(4, 3);
    wait_settled(300, 8000);
    expect_widths(3, 3, 3, "widened");

    // a floor above 96 forbids every narrowing, and a withdrawn request is never granted
    set_floor(100);
    request_width(1, 1);
    link_cycles(400);
    expect_pending(1, 1'b1);
    expect_widths(3, 3, 3, "floor 100");
    reg_write(ADDR_WIDTH_REQ + 12'd4, 32'h3);
    expect_pending(1, 1'b0);
    set_floor(0);
    wait_settled(300, 3000);
    expect_widths(3, 3, 3, "withdrawn request");

    // a request for the current width is granted too
    request_width(1, 3);
    link_cycles(300);
    expect_pending(1, 1'b0);

    // a second request written as the first is granted stays pending
    for (int gap = 0; gap < 5; gap++) begin
      ahb_list.delete();
      ahb_add(1'b1, ADDR_WIDTH_REQ + 12'd8, 32'h6, 3'd2);
      for (int i = 0; i < gap; i++) begin
        ahb_add_ignored(1'b0, ADDR_ID, '0);
      end
      ahb_add(1'b1, ADDR_WIDTH_REQ + 12'd8, 32'h5, 3'd2);
      ahb_execute(1'b0);
      wait_settled(300, 6000);
      link_cycles(300);
      wait_settled(300, 6000);
      expect_widths(3, 1, 3, "second request");
      expect_pending(2, 1'b0);
      request_width(2, 3);
      wait_settled(300, 6000);
    end

    // predictors: a loaded pair stays full, idle pairs narrow to quarter
    reg_write(ADDR_PRED_WINDOW, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    tx_mode[0] = TX_SATURATE;
    tx_mode[1] = TX_SATURATE;
    link_cycles(256 * 10);
    wait_settled(300, 3000);
    expect_widths(3, 1, 1, "predictors");
    expect_wanted(0, 3);
    expect_wanted(1, 3);
    for (int k = 2; k < LINKS; k++) begin
      expect_wanted(k, 1);
    end

    // standby allowed: idle pairs go to standby, then the unloaded pair follows
    reg_write(ADDR_CTRL, 32'h3);
    link_cycles(256 * 8);
    wait_settled(300, 3000);
    expect_widths(3, 0, 0, "predictors with standby");
    tx_mode[0] = TX_IDLE;
    tx_mode[1] = TX_IDLE;
    link_cycles(256 * 12);
    wait_settled(300, 3000);
    expect_widths(0, 0, 0, "all idle");

    // data wakes a pair
    send_burst(3, 6);
    wait_delivered(2, 3000);

    // a loaded pair at quarter width widens
    reg_write(ADDR_CTRL, 32'h0);
    wait_settled(300, 3000);
    request_width(0, 1);
    wait_settled(300, 4000);
    reg_write(ADDR_CTRL, 32'h1);
    tx_mode[0] = TX_SATURATE;
    tx_mode[1] = TX_SATURATE;
    link_cycles(256 * 10);
    expect_wanted(0, 3);
    reg_write(ADDR_CTRL, 32'h0);
    tx_mode[0] = TX_IDLE;
    tx_mode[1] = TX_IDLE;
    wait_settled(300, 3000);
    if (lanes_of(phy_tx_lane_en[0]) != 16) begin
      fail("loaded pair 0 did not widen to full");
    end

    // back to full: latency of single flits after the changes
    for (int p = 0; p < LINKS / 2; p++) begin
      if (lanes_of(phy_tx_lane_en[2 * p]) != 16) begin
        request_width(2 * p, 3);
      end
    end
    wait_settled(300, 8000);
    expect_widths(3, 3, 3, "final");
    link_cycles(100);
    latency_probe = 1'b1;
    for (int group = 0; group < 2; group++) begin
      for (int k = group; k < link_count; k += 2) begin
        send_burst(k, 1);
      end
      link_cycles(150);
    end
    latency_probe = 1'b0;
    check_status("final");
    set_all_transmit(TX_RANDOM);
    link_cycles(600);
    finish_traffic("coord");
  endtask

  task automatic pulse_link_reset(input int length);
    @(negedge link_clk);
    link_rst_n = 1'b0;
    repeat (length) @(negedge link_clk);
    link_rst_n = 1'b1;
  endtask

  task automatic test_link_reset();
    logic [31:0] value;
    logic [31:0] second_value;
    logic response;
    logic second_response;
    logic done;
    logic second_done;
    start_up();

    // alone, in mid-traffic, with the fabric presenting flits throughout
    set_all_transmit(TX_SATURATE);
    for (int k = 0; k < link_count; k++) begin
      rx_mode[k] = RX_RANDOM;
      rx_probability[k] = 60;
    end
    reg_write(ADDR_NAK_REPEAT, 32'h12C);
    link_cycles(600);
    pulse_link_reset(20);
    wait_running(3000);
    link_cycles(400);
    for (int k = 0; k < link_count; k++) begin
      if (takes[k] == 0 || deliveries[k] == 0) begin
        fail($sformatf("link %0d carried no traffic after the reset", k));
      end
    end
    expect_read(ADDR_NAK_REPEAT, 32'd256, '1);

    // an access as the link domain enters reset
    for (int offset = 0; offset < 6; offset++) begin
      for (int length = 1; length <= 12; length += 11) begin
        reg_write(ADDR_NAK_REPEAT, 32'h2AA);
        fork
          ahb_single(1'b1, ADDR_NAK_REPEAT, 32'h155, 3'd2, 1'b0, value, response, done);
          begin
            link_cycles(offset);
            pulse_link_reset(length);
          end
        join
        if (!done) begin
          fail("write during a link reset was not completed");
        end
        wait_running(3000);
        expect_read(ADDR_NAK_REPEAT, 32'd256, '1);

        reg_write(ADDR_NAK_REPEAT, 32'h2AA);
        fork
          ahb_single(1'b0, ADDR_NAK_REPEAT, '0, 3'd2, 1'b0, value, response, done);
          begin
            link_cycles(offset);
            pulse_link_reset(length);
          end
        join
        if (!done) begin
          fail("read during a link reset was not completed");
        end
        else if (response === 1'b0 && value != 32'h2AA) begin
          fail($sformatf("read during a link reset returned %h with OKAY", value));
        end
        wait_running(3000);
      end
    end

    // an access in the first fabric cycles after the release
    for (int offset = 0; offset < 7; offset++) begin
      pulse_link_reset(12);
      repeat (offset + 1) @(negedge fab_clk);
      ahb_single(1'b1, ADDR_NAK_REPEAT, 32'h0F0, 3'd2, 1'b1, value, response, done);
      ahb_single(1'b0, ADDR_NAK_REPEAT, '0, 3'd2, 1'b1, second_value, second_response, second_done);
      if (!done || !second_done) begin
        fail("an access after the link reset was not completed");
      end
      else if (response === 1'b0) begin
        if (second_response !== 1'b0 || second_value != 32'h0F0) begin
          fail($sformatf("write after the link reset took, then the read gave %h with response %b",
                         second_value, second_response));
        end
      end
      else if (second_response === 1'b0 && second_value != 32'd256) begin
        fail($sformatf("write after the link reset failed but changed the register to %h", second_value));
      end
      wait_running(3000);
      expect_read(ADDR_NAK_REPEAT, (response === 1'b0) ? 32'h0F0 : 32'd256, '1);
      reg_write(ADDR_NAK_REPEAT, 32'd256);
    end

    // a short reset while the first init requests are in the channels
    for (int offset = 0; offset < 4; offset++) begin
      pulse_link_reset(12);
      link_cycles(2);
      while (first_lcf_pending) begin
        @(posedge link_clk);
      end
      link_cycles(offset);
      pulse_link_reset(1);
      wait_running(3000);
    end

    // link-domain registers answer ERROR in reset, the fabric-domain ones still answer
    @(negedge link_clk);
    link_rst_n = 1'b0;
    link_cycles(30);
    expect_error(1'b0, ADDR_NAK_REPEAT, '0, 3'd2);
    expect_error(1'b1, ADDR_FLOOR, 32'h5, 3'd2);
    expect_read(ADDR_ID, ID_VALUE, '1);
    expect_read(ADDR_RESET_STATUS, 32'h3, '1);
    @(negedge link_clk);
    link_rst_n = 1'b1;
    wait_running(3000);
    expect_read(ADDR_FLOOR, 32'h0, '1);
    set_all_transmit(TX_SATURATE);
    link_cycles(500);
    finish_traffic("link reset");

    short_link_resets();
  endtask

  // link_rst_n low for 0.3 of a clock, between two edges or across one
  task automatic short_link_reset(input logic across_edge);
    @(posedge link_clk);
    #((across_edge ? 0.85 : 0.35) * link_period_ns);
    link_rst_n = 1'b0;
    #(0.3 * link_period_ns);
    link_rst_n = 1'b1;
    link_cycles(2);
  endtask

  task automatic short_link_resets();
    for (int across_edge = 1; across_edge >= 0; across_edge--) begin
      string label;
      label = across_edge ? "reset across an edge" : "reset between edges";

      // links 0, 2 and 3 stand at one grant each, and the floor gives links 0 to 4 a minimum
      request_width(0, 2);
      request_width(2, 2);
      wait_settled(300, 6000);
      request_width(3, 1);
      wait_settled(300, 6000);
      expect_widths(2, 1, 3, {label, ", before"});
      set_floor(40);
      link_cycles(100);
      check_status({label, ", before"});

      short_link_reset(across_edge[0]);
      wait_running(3000);
      link_cycles(100);
      expect_read(ADDR_RESET_STATUS, 32'h2, '1);
      write_and_expect(ADDR_RESET_STATUS, 32'h2, 32'h0);
      expect_read(ADDR_FLOOR, 32'h0, '1);
      set_floor(0);
      check_status(label);

      // the next request is granted and carried out
      request_width(2, 1);
      wait_settled(300, 6000);
      expect_widths(3, 1, 3, {label, ", after"});
      expect_pending(2, 1'b0);
      request_width(2, 3);
      wait_settled(300, 6000);
      expect_widths(3, 3, 3, {label, ", back to full"});
      check_status({label, ", back to full"});
    end

    set_all_transmit(TX_RANDOM);
    link_cycles(500);
    finish_traffic("short reset");
  endtask

  task automatic test_fab_reset();
    logic [31:0] value;
    logic [31:0] nak_repeat;
    logic [31:0] written;
    logic response;
    logic done;
    int takes_before [LINKS];
    int deliveries_before [LINKS];
    int point;
    real reset_delay [5];
    cut_writes_taken = 0;
    reset_delay[0] = -0.5;
    reset_delay[1] = -0.02;
    reset_delay[2] = 0.02;
    reset_delay[3] = 0.5;
    reset_delay[4] = 1.02;
    start_up();
    reg_write(ADDR_NAK_REPEAT, 32'd300);
    reg_write(ADDR_DRAIN_TIMEOUT, 32'd1500);
    reg_write(ADDR_PRED_THRESH, 32'h30D0);
    reg_write(ADDR_WIDTH_REPEAT, 32'd200);
    reg_write(ADDR_FLOOR, 32'd8);
    nak_repeat = 32'd300;
    set_all_transmit(TX_SATURATE);
    for (int k = 0; k < link_count; k++) begin
      rx_mode[k] = RX_RANDOM;
      rx_probability[k] = 80;
    end
    link_cycles(300);

    // alone in mid-traffic, then an access in the first cycle after
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    fab_cycles(5);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    ahb_single(1'b0, ADDR_DRAIN_TIMEOUT, '0, 3'd2, 1'b1, value, response, done);
    if (!done || response !== 1'b0 || value != 32'd1500) begin
      fail($sformatf("first access after the fabric reset gave %h with response %b", value, response));
    end

    // during an access
    for (int offset = 0; offset < 5; offset++) begin
      for (int write = 0; write < 2; write++) begin
        fork
          ahb_single(1'(write), ADDR_NAK_REPEAT, 32'h1C0 + 32'(offset), 3'd2, 1'b0, value, response, done);
          begin
            repeat (offset + 1) @(negedge fab_clk);
            fab_rst_n = 1'b0;
          end
        join
        fab_cycles(4);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        ahb_single(1'b0, ADDR_DRAIN_TIMEOUT, '0, 3'd2, 1'b1, value, response, done);
        if (!done || response !== 1'b0 || value != 32'd1500) begin
          fail($sformatf("first access after a fabric reset during an access gave %h with response %b",
                         value, response));
        end
        reg_read(ADDR_NAK_REPEAT, value);
        if (value != nak_repeat && !(write == 1 && value == 32'h1C0 + 32'(offset))) begin
          fail($sformatf("NAK_REPEAT reads %h after a fabric reset, held %h", value, nak_repeat));
        end
        nak_repeat = value;
        expect_read(ADDR_RESET_STATUS, 32'h0, '1);
      end
    end

    // the link domain kept its registers and its traffic
    expect_read(ADDR_DRAIN_TIMEOUT, 32'd1500, '1);
    expect_read(ADDR_PRED_THRESH, 32'h30D0, '1);
    expect_read(ADDR_WIDTH_REPEAT, 32'd200, '1);
    expect_read(ADDR_FLOOR, 32'd8, '1);
    expect_read(ADDR_ID, ID_VALUE, '1);
    link_cycles(300);

    // one fabric clock into the data phase of a link-domain write
    write_kept_registers();
    for (int k = 0; k < link_count; k++) begin
      takes_before[k] = takes[k];
      deliveries_before[k] = deliveries[k];
    end
    point = 0;
    for (int offset = 0; offset < 5; offset++) begin
      for (int target = 0; target < KEPT_REGISTERS; target++) begin
        if (kept_toggle[target] == '0) begin
          continue;
        end
        written = kept_value[target] ^ kept_toggle[target];
        fork
          ahb_single(1'b1, kept_address[target], written, 3'd2, 1'b0, value, response, done);
          begin
            do begin
              @(posedge fab_clk);
            end while (!(ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hreadyout === 1'b1));
            @(posedge fab_clk);
            note($sformatf("write data sampled %0.3f ns after a link clock edge", $realtime - link_edge_ns));
            #(fab_period_ns * (1.0 + reset_delay[offset]));
            fab_rst_n = 1'b0;
          end
        join
        fab_cycles(3);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        check_kept_registers($sformatf("fabric reset %0.2f fabric clocks after the data of a write to %h",
                                       1.0 + reset_delay[offset], kept_address[target]), target, written);
        expect_read(ADDR_RESET_STATUS, 32'h0, '1);
        point++;
      end
    end
    for (int k = 0; k < link_count; k++) begin
      if (takes[k] == takes_before[k] || deliveries[k] == deliveries_before[k]) begin
        fail($sformatf("link %0d carried no traffic over the fabric resets during writes", k));
      end
    end
    $display("%0d of %0d writes cut off by a fabric reset took effect", cut_writes_taken, point);
    finish_traffic("fabric reset");
  endtask

  // A distinct value in every link-domain setting shows a write that reaches a wrong register. The
  // toggle masks give a second valid value for the registers that a test writes again.
  task automatic write_kept_registers();
    kept_address[0] = ADDR_CTRL;
    kept_value[0] = 32'h2;
    kept_toggle[0] = 32'h0;
    kept_address[1] = ADDR_FLOOR;
    kept_value[1] = 32'h8;
    kept_toggle[1] = 32'h3F;
    kept_address[2] = ADDR_PRED_WINDOW;
    kept_value[2] = 32'h5;
    kept_toggle[2] = 32'h7;
    kept_address[3] = ADDR_PRED_THRESH;
    kept_value[3] = 32'h30D0;
    kept_toggle[3] = 32'hFFFF;
    kept_address[4] = ADDR_REPLAY_TIMEOUT;
    kept_value[4] = 32'd1024;
    kept_toggle[4] = 32'h0;
    kept_address[5] = ADDR_NAK_REPEAT;
    kept_value[5] = 32'h12C;
    kept_toggle[5] = 32'h3FF;
    kept_address[6] = ADDR_DRAIN_TIMEOUT;
    kept_value[6] = 32'h5DC;
    kept_toggle[6] = 32'h3FF;
    kept_address[7] = ADDR_WIDTH_REPEAT;
    kept_value[7] = 32'd200;
    kept_toggle[7] = 32'h0;
    for (int k = 0; k < LINKS; k++) begin
      kept_address[8 + k] = ADDR_WIDTH_REQ + 12'(4 * k);
      kept_value[8 + k] = 32'((k % 3) + 1);
      kept_toggle[8 + k] = (k == 2 || k == 5) ? 32'h3 : 32'h0;
    end
    kept_address[14] = ADDR_WIDTH_RETRIES;
    kept_value[14] = 32'h6;
    kept_toggle[14] = 32'h3;
    ahb_list.delete();
    for (int i = 0; i < KEPT_REGISTERS; i++) begin
      ahb_add(1'b1, kept_address[i], kept_value[i], 3'd2);
    end
    ahb_execute(1'b0);
    for (int i = 0; i < KEPT_REGISTERS; i++) begin
      if (!ahb_list[i].done || ahb_list[i].response !== 1'b0) begin
        fail($sformatf("write of %h to %h did not complete with OKAY", kept_value[i], kept_address[i]));
      end
    end
  endtask

  // A write cut off by a fabric reset may take effect, but only with its own value and register
  task automatic check_kept_registers(input string label, input int target, input logic [31:0] written);
    ahb_list.delete();
    for (int i = 0; i < KEPT_REGISTERS; i++) begin
      ahb_add(1'b0, kept_address[i], '0, 3'd2);
    end
    ahb_execute(1'b0);
    for (int i = 0; i < KEPT_REGISTERS; i++) begin
      if (!ahb_list[i].done || ahb_list[i].response !== 1'b0) begin
        fail($sformatf("%s: read of %h did not complete with OKAY", label, kept_address[i]));
      end
      else if (i == target && ahb_list[i].read_data == written) begin
        kept_value[i] = written;
        cut_writes_taken++;
      end
      else if (ahb_list[i].read_data != kept_value[i]) begin
        fail($sformatf("%s: register %h reads %h, held %h", label, kept_address[i], ahb_list[i].read_data,
                       kept_value[i]));
        kept_value[i] = ahb_list[i].read_data;
      end
    end
  endtask

  // A requester of standby still receives a burst from its far end and delivers it slowly, so it
  // sends return LCFs while the far end drains. The far end's answer can then meet one of them on
  // its way, which must not be kept through standby.
  task automatic standby_meets_lcf(input int requester, input int attempt);
    int responder;
    responder = requester ^ 1;
    quiesce(4000);
    rx_mode[requester] = RX_RANDOM;
    rx_probability[requester] = 15 + 2 * (attempt % 11);
    send_burst(responder, 40);
    while (tx_burst_left[responder] > 0) begin
      @(posedge link_clk);
    end
    link_cycles(attempt % 24);
    request_width(requester, 0);
    wait_lanes(requester, 0, 6000);
    wait_settled(100, 6000);
    expect_widths(requester / 2 == 0 ? 0 : 3, requester / 2 == 1 ? 0 : 3, requester / 2 == 2 ? 0 : 3,
                  "standby with returns on their way");
    rx_mode[requester] = RX_READY;
    wait_delivered(requester, 2000);
    request_width(requester, 3);
    wait_lanes(requester, 16, 6000);
    wait_settled(100, 6000);
    expect_widths(3, 3, 3, "woken after returns on their way");
  endtask

  // Links 2 and 3 are in standby with nothing offered, and both want standby
  task automatic expect_pair_standby(input int since, input string label);
    logic [31:0] value;
    for (int k = 2; k < 4; k++) begin
      reg_read(ADDR_LINK_STATUS + 12'(4 * k), value);
      if (lane_change_at[k] > since || lanes_of(phy_tx_lane_en[k]) != 0) begin
        fail($sformatf("%s: link %0d left standby at clock %0d with no wake, lane enables %h", label, k,
                       lane_change_at[k], phy_tx_lane_en[k]));
      end
      if (value[1:0] != 2'd0 || value[7:6] != 2'd0) begin
        fail($sformatf("%s: LINK_STATUS %0d reads %h in standby, width %0d wanted", label, k, value,
                       value[7:6]));
      end
    end
  endtask

  // A predictor wants standby only in standby, whoever took its link there, and after a wake it
  // wants the width of the wake until the next window ends.
  task automatic predictors_follow_width();
    int standby_since;
    int requests_before [LINKS];
    int traffic_end;
    quiesce(4000);

    // idle links narrow to quarter, then link 3 takes its pair to standby
    reg_write(ADDR_PRED_WINDOW, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    link_cycles(256 * 6);
    wait_settled(300, 3000);
    expect_widths(1, 1, 1, "idle links at quarter");
    request_width(3, 0);
    wait_lanes(2, 0, 3000);
    wait_lanes(3, 0, 3000);
    link_cycles(20);
    standby_since = max_of(lane_change_at[2], lane_change_at[3]);
    link_cycles(256 * 4);
    expect_pair_standby(standby_since, "standby by request");
    expect_pending(3, 1'b0);

    // A wake reads full until the next window ends, so the windows are made long first.
    reg_write(ADDR_PRED_WINDOW, 32'h7);
    send_burst(2, 3);
    wait_lanes(2, 16, 3000);
    wait_lanes(3, 16, 3000);
    expect_wanted(2, 3);
    expect_wanted(3, 3);
    wait_delivered(3, 3000);

    // every idle link in standby, then link 2's fabric offers nine flits in ten clocks
    reg_write(ADDR_PRED_WINDOW, 32'h0);
    reg_write(ADDR_CTRL, 32'h3);
    link_cycles(256 * 10);
    wait_settled(300, 3000);
    expect_widths(0, 0, 0, "idle links in standby");
    for (int k = 0; k < link_count; k++) begin
      requests_before[k] = requests_sent[k];
    end
    tx_class_mask[2] = 3'b111;
    tx_probability[2] = 90;
    tx_mode[2] = TX_RANDOM;
    wait_lanes(2, 16, 3000);
    wait_lanes(3, 16, 3000);
    traffic_end = cycle + 256 * 6;
    while (cycle < traffic_end) begin
      for (int k = 2; k < 4; k++) begin
        if (requests_sent[k] != requests_before[k] && request_code_sent[k] == 2'd0) begin
          fail($sformatf("link %0d asked for standby at clock %0d while link 2 had traffic", k, cycle));
          traffic_end = cycle;
        end
        if (lanes_of(phy_tx_lane_en[k]) == 0) begin
          fail($sformatf("link %0d went to standby at clock %0d while link 2 had traffic", k, cycle));
          traffic_end = cycle;
        end
        requests_before[k] = requests_sent[k];
      end
      @(posedge link_clk);
    end
    tx_mode[2] = TX_IDLE;
    tx_probability[2] = 50;
    wait_delivered(3, 3000);

    // every pair woken again
    reg_write(ADDR_CTRL, 32'h0);
    for (int p = 0; p < LINKS / 2; p++) begin
      send_burst(2 * p, 1);
    end
    wait_settled(300, 6000);
    expect_widths(3, 3, 3, "woken after the predictors");
  endtask

  task automatic test_standby();
    logic [31:0] value;
    int refused;
    int delivered_before;
    start_up();
    set_floor(0);

    // standby refused while the far receive buffer holds flits
    rx_mode[1] = RX_MASK;
    rx_mask[1] = 3'b000;
    send_burst(0, 12);
    link_cycles(200);
    if (buffer_occupancy(1) < 12) begin
      fail($sformatf("link 1 holds %0d flits, expected 12", buffer_occupancy(1)));
    end
    refused = refusals_sent[1];
    request_width(0, 0);
    link_cycles(800);
    if (refusals_sent[1] == refused) begin
      fail("link 1 did not refuse standby with flits in its receive buffer");
    end
    expect_widths(3, 3, 3, "refused standby");
    expect_pending(0, 1'b0);
    rx_mode[1] = RX_READY;
    wait_delivered(1, 500);

    // standby granted once the buffer is empty
    request_width(0, 0);
    wait_settled(200, 4000);
    expect_widths(0, 3, 3, "standby");
    check_status("standby");

    // a requester whose own buffer holds flits still delivers them in standby
    rx_mode[3] = RX_MASK;
    rx_mask[3] = 3'b000;
    send_burst(2, 9);
    link_cycles(200);
    request_width(3, 0);
    wait_settled(200, 4000);
    expect_widths(0, 0, 3, "requester standby");
    delivered_before = standby_deliveries[3];
    rx_mode[3] = RX_READY;
    wait_delivered(3, 500);
    if (standby_deliveries[3] - delivered_before != 9) begin
      fail($sformatf("link 3 delivered %0d of 9 flits in standby", standby_deliveries[3] - delivered_before));
    end

    // a flit at the fabric port wakes the pair
    tx_class_mask[1] = 3'b100;
    tx_mode[1] = TX_HOLD;
    link_cycles(10);
    reg_read(ADDR_LINK_STATUS + 12'd4, value);
    if (value[1:0] == 2'd0 && value[3] !== 1'b1) begin
      fail($sformatf("link 1 in standby with a flit waiting reads LINK_STATUS %h", value));
    end
    wait_settled(200, 4000);
    expect_widths(3, 0, 3, "woken by data");
    link_cycles(50);
    tx_mode[1] = TX_IDLE;
    wait_delivered(0, 500);
    send_burst(2, 3);
    wait_delivered(3, 2000);
    wait_settled(200, 4000);
    expect_widths(3, 3, 3, "both woken");

    // predictors choose standby when allowed
    reg_write(ADDR_PRED_WINDOW, 32'h0);
    reg_write(ADDR_CTRL, 32'h3);
    link_cycles(256 * 16);
    wait_settled(300, 3000);
    expect_widths(0, 0, 0, "predictors choose standby");
    expect_read(ADDR_SOCKET_STATUS, 32'h0, 32'h7F);
    send_burst(4, 6);
    wait_delivered(5, 3000);
    reg_write(ADDR_CTRL, 32'h0);
    for (int p = 0; p < LINKS / 2; p++) begin
      send_burst(2 * p, 1);
    end
    wait_settled(300, 6000);
    expect_widths(3, 3, 3, "all woken");
    reg_write(ADDR_PRED_WINDOW, 32'h2);
    for (int k = 0; k < link_count; k++) begin
      repeated_refusal(k);
    end
    for (int attempt = 0; attempt < 60; attempt++) begin
      standby_meets_lcf(3, attempt);
    end
    predictors_follow_width();
    finish_traffic("standby");
  endtask

  // The requester asks for standby while the responder's receive buffer holds flits. The
  // refusal is lost, and the buffer empties before the repeat arrives, which must get an
  // acknowledge of half width, the width held, and change nothing. Earlier answers of other
  // widths come first: half after a drain and, with an even responder, full at once before it,
  // because the floor keeps the responder's minimum at its own width.
  task automatic repeated_refusal(input int responder);
    int requester;
    int refused;
    int acknowledged;
    int waited;
    requester = responder ^ 1;
    if (responder % 2 == 0) begin
      set_floor(16 * responder + 8);
      request_width(requester, 1);
      wait_settled(300, 4000);
      expect_pending(requester, 1'b0);
      set_floor(0);
    end
    request_width(requester, 2);
    wait_settled(300, 6000);
    if (lanes_of(phy_tx_lane_en[responder]) != 8) begin
      fail($sformatf("links %0d and %0d did not narrow to half width", requester, responder));
    end
    rx_mode[responder] = RX_MASK;
    rx_mask[responder] = 3'b000;
    send_burst(requester, 8);
    link_cycles(200);
    refused = refusals_sent[responder];
    acknowledged = acknowledges_sent[responder];
    corrupt_answer_count[responder] = 1;
    request_width(requester, 0);
    waited = 0;
    while (refusals_sent[responder] == refused && waited < 2000) begin
      @(posedge link_clk);
      waited++;
    end
    rx_mode[responder] = RX_READY;
    link_cycles(width_repeat + 600);
    if (refusals_sent[responder] - refused != 1 || acknowledges_sent[responder] - acknowledged != 1) begin
      fail($sformatf("link %0d answered a request for standby and its repeat with %0d refusals and %0d acknowledges",
                     responder, refusals_sent[responder] - refused, acknowledges_sent[responder] - acknowledged));
    end
    if (lanes_of(phy_tx_lane_en[responder]) != 8) begin
      fail($sformatf("links %0d and %0d left half width after a refusal", requester, responder));
    end
    wait_delivered(responder, 500);
    request_width(responder, 3);
    wait_settled(300, 6000);
  endtask

  task automatic set_all_widths(input int code, input string label);
    for (int p = 0; p < LINKS / 2; p++) begin
      request_width(2 * p, code);
    end
    wait_settled(300, 8000);
    expect_widths(code, code, code, label);
  endtask

  task automatic test_errors();
    string label;
    start_up();
    set_floor(0);
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd256);
    reg_write(ADDR_NAK_REPEAT, 32'd4000);
    for (int code = 3; code >= 1; code--) begin
      label = $sformatf("errors at width %0d", code);
      if (code != 3) begin
        set_all_widths(code, label);
      end

      // a corrupted flit on an idle transmitter
      for (int group = 0; group < 2; group++) begin
        for (int k = group; k < link_count; k += 2) begin
          nak_seen[k] = 1'b0;
          nak_probe[k] = 1'b1;
          corrupt_new_countdown[k] = 2;
          send_burst(k, 4);
        end
        wait_probes(1500);
        link_cycles(150);
      end

      // replay left to the timer
      for (int group = 0; group < 2; group++) begin
        for (int k = group; k < link_count; k += 2) begin
          corrupt_data_count[k] = 3;
          corrupt_nak_count[k ^ 1] = 1;
          timeout_first[k] = -1;
          timeout_probe[k] = 1'b1;
          tally[k][COUNT_REPLAY_TIMEOUT]++;
          send_burst(k, 3);
        end
        wait_timeouts(1500);
        link_cycles(150);
      end
      finish_traffic(label);
    end
    if (nak_latency_samples != 18) begin
      fail($sformatf("measured %0d NAK latencies of 18", nak_latency_samples));
    end

    // random errors under traffic at full width
    set_all_widths(3, "errors at full width");
    reg_write(ADDR_REPLAY_TIMEOUT, 32'd300);
    reg_write(ADDR_NAK_REPEAT, 32'd200);
    timeout_tally_exact = 1'b0;
    set_all_transmit(TX_RANDOM);
    for (int k = 0; k < link_count; k++) begin
      tx_probability[k] = 70;
      rx_mode[k] = RX_RANDOM;
      rx_probability[k] = 60;
      corrupt_percent[k] = 30;
    end
    link_cycles(2500);
    for (int k = 0; k < link_count; k++) begin
      corrupt_percent[k] = 0;
    end
    finish_traffic("random errors");
    $display("NAK to replay %0d clocks at worst over the three widths", nak_latency_worst);
    $display("replay timer to replay %0d clocks at worst", timeout_delay_worst);
  endtask

  // The responder of a width request holds a few of the requester's flits in its fabric until
  // the request leaves, so that it delivers them as the request arrives and must report their
  // returns before it answers.
  task automatic responder_returns(input int requester, input int code);
    int responder;
    int requests;
    int waited;
    responder = requester ^ 1;
    quiesce(4000);
    rx_mode[responder] = RX_MASK;
    rx_mask[responder] = 3'b000;
    send_burst(requester, 4);
    link_cycles(200);
    requests = requests_sent[requester];
    request_width(requester, code);
    waited = 0;
    while (requests_sent[requester] == requests && waited < 4000) begin
      @(posedge link_clk);
      waited++;
    end
    if (requests_sent[requester] == requests) begin
      fail($sformatf("link %0d sent no width request", requester));
    end
    rx_mode[responder] = RX_READY;
    wait_settled(200, 4000);
    wait_delivered(responder, 500);
  endtask

  task automatic test_widths();
    start_up();
    set_floor(0);
    min_check = 1'b1;

    // lane rate
    for (int code = 2; code >= 1; code--) begin
      set_all_widths(code, "rate");
      rate_check = 1'b1;
      set_all_transmit(TX_SATURATE);
      for (int k = 0; k < link_count; k++) begin
        rx_mode[k] = RX_RANDOM;
        rx_probability[k] = 85;
      end
      link_cycles(1200);
      rate_check = 1'b0;
      finish_traffic($sformatf("rate at width %0d", code));
    end

    // every link answers a request with returns pending, at half and at full width
    set_all_widths(2, "responders");
    for (int k = 0; k < link_count; k++) begin
      responder_returns(k, 3);
      responder_returns(k, 2);
    end
    set_all_widths(1, "after the responders");

    // A floor above 96 holds every width, so that the wanted widths stay readable.
    set_floor(100);
    reg_write(ADDR_PRED_WINDOW, 32'h0);
    reg_write(ADDR_CTRL, 32'h3);
    link_cycles(256 * 3);
    for (int k = 0; k < link_count; k++) begin
      expect_wanted(k, 0);
    end
    reg_write(ADDR_CTRL, 32'h1);
    link_cycles(256 * 3);
    for (int k = 0; k < link_count; k++) begin
      expect_wanted(k, 1);
    end
    reg_write(ADDR_CTRL, 32'h0);
    set_all_widths(2, "predictors at half width");
    reg_write(ADDR_CTRL, 32'h3);
    link_cycles(256 * 3);
    for (int k = 0; k < link_count; k++) begin
      expect_wanted(k, 1);
    end
    reg_write(ADDR_CTRL, 32'h1);
    check_paced_predictors(2, 21, "paced at half width");
    reg_write(ADDR_CTRL, 32'h0);
    set_all_widths(3, "predictors at full width");
    reg_write(ADDR_CTRL, 32'h3);
    link_cycles(256 * 3);
    for (int k = 0; k < link_count; k++) begin
      expect_wanted(k, 2);
    end
    reg_write(ADDR_CTRL, 32'h1);
    check_paced_predictors(3, 10, "paced at full width");
    check_window_by_window();
    reg_write(ADDR_CTRL, 32'h0);
    set_floor(0);
    set_all_widths(1, "predictors at quarter width");
    set_floor(100);
    reg_write(ADDR_CTRL, 32'h1);
    check_paced_predictors(1, 6, "paced at quarter width");
    reg_write(ADDR_CTRL, 32'h0);
    set_floor(0);
    set_all_widths(3, "predictors done");
    check_status("widths");
    set_all_transmit(TX_RANDOM);
    link_cycles(400);
    finish_traffic("widths");
    $display("flits waiting to be sent at most %0d at half and %0d at quarter width", backlog_worst[2],
             backlog_worst[1]);
  endtask

  task automatic test_credits();
    start_up();

    // class 0 first after reset
    for (int k = 0; k < link_count; k++) begin
      rx_mode[k] = RX_MASK;
      rx_mask[k] = 3'b000;
      send_burst(k, 12);
    end
    link_cycles(200);
    for (int k = 0; k < link_count; k++) begin
      round_robin_check[k] = 1'b1;
      rx_mode[k] = RX_READY;
    end
    link_cycles(100);
    for (int k = 0; k < link_count; k++) begin
      round_robin_check[k] = 1'b0;
    end

    // Every far end holds one class 1 flit and as many class 0 flits as the credits allow.
    for (int k = 0; k < link_count; k++) begin
      rx_mode[k] = RX_MASK;
      tx_class_mask[k] = 3'b010;
      tx_burst_left[k] = 1;
      tx_mode[k] = TX_BURST;
    end
    link_cycles(30);
    for (int k = 0; k < link_count; k++) begin
      tx_class_mask[k] = 3'b001;
      tx_mode[k] = TX_SATURATE;
    end
    link_cycles(200);
    for (int k = 0; k < link_count; k++) begin
      tx_mode[k] = TX_IDLE;
      tx_class_mask[k] = 3'b111;
    end
    link_cycles(20);
    for (int k = 0; k < link_count; k++) begin
      if (credit_pool[k][0] != 0 || credit_reserve[k][0][0] != 0) begin
        fail($sformatf("link %0d has %0d pool and %0d class 0 credits left after 200 clocks of class 0 flits", k,
                       credit_pool[k][0], credit_reserve[k][0][0]));
      end
    end

    // Class 1 flits are delivered and their credits refill a full reserve, so each comes
    // back as the pool's only credit. Class 1 takes it, and class 0 is offered at once.
    for (int k = 0; k < link_count; k++) begin
      rx_mask[k] = 3'b010;
      last_credit_step[k] = 0;
      tx_mode[k] = TX_LAST_CREDIT;
    end
    link_cycles(2000);
    for (int k = 0; k < link_count; k++) begin
      tx_mode[k] = TX_IDLE;
    end
    link_cycles(10);
    for (int k = 0; k < link_count; k++) begin
      if (last_credit_offers[k] < 10) begin
        fail($sformatf("link %0d offered class 0 after the pool's last credit only %0d times", k,
                       last_credit_offers[k]));
      end
    end
    finish_traffic("credits");
  endtask

  task automatic test_random();
    int choice;
    start_up();
    set_floor(16 * $urandom_range(0, 2));
    min_check = 1'b1;

    // round-robin egress with every class waiting
    rx_mode[1] = RX_MASK;
    rx_mask[1] = 3'b000;
    send_burst(0, 30);
    link_cycles(300);
    round_robin_check[1] = 1'b1;
    rx_mode[1] = RX_READY;
    link_cycles(100);
    round_robin_check[1] = 1'b0;

    // seeded phases of traffic, errors, width requests and register reads
    reg_write(ADDR_REPLAY_TIMEOUT, 32'(256 + $urandom_range(0, 256)));
    reg_write(ADDR_NAK_REPEAT, 32'(128 + $urandom_range(0, 400)));
    timeout_tally_exact = 1'b0;
    for (int phase = 0; phase < 10; phase++) begin
      for (int k = 0; k < link_count; k++) begin
        choice = $urandom_range(0, 9);
        tx_mode[k] = (choice < 2) ? TX_IDLE : (choice < 5) ? TX_SATURATE : (choice < 8) ? TX_RANDOM : TX_BURST;
        tx_probability[k] = $urandom_range(10, 90);
        tx_burst_left[k] = $urandom_range(1, 40);
        tx_class_mask[k] = 3'($urandom_range(1, 7));
        rx_mode[k] = ($urandom_range(0, 2) == 0) ? RX_READY : RX_RANDOM;
        rx_probability[k] = $urandom_range(20, 100);
        choice = $urandom_range(0, 3);
        corrupt_percent[k] = (choice < 2) ? 0 : (choice == 2) ? 5 : 20;
      end
      if ($urandom_range(0, 3) == 0) begin
        tx_mode[$urandom_range(0, LINKS - 1)] = TX_INVALID;
      end
      if ($urandom_range(0, 4) < 2) begin
        choice = $urandom_range(0, 9);
        request_width($urandom_range(0, LINKS - 1), (choice == 0) ? 0 : 1 + (choice % 3));
      end
      link_cycles(300 + $urandom_range(0, 300));
      check_status_if_settled();
      link_cycles(300 + $urandom_range(0, 300));
    end
    for (int k = 0; k < link_count; k++) begin
      corrupt_percent[k] = 0;
    end
    set_all_transmit(TX_IDLE);
    link_cycles(200);
    for (int p = 0; p < LINKS / 2; p++) begin
      request_width(2 * p, 3);
    end
    wait_settled(300, 8000);
    set_all_transmit(TX_RANDOM);
    link_cycles(400);
    finish_traffic("random");
  endtask

  task automatic wait_give_up(input int k, input int count, input int timeout);
    int waited;
    waited = 0;
    while (give_ups[k] < count) begin
      if (waited == timeout) begin
        fail($sformatf("link %0d did not give up its unanswered width request in %0d clocks", k, timeout));
        break;
      end
      @(posedge link_clk);
      waited++;
    end
  endtask

  task automatic wait_lanes(input int k, input int lanes, input int timeout);
    int waited;
    waited = 0;
    while (lanes_of(phy_tx_lane_en[k]) != lanes) begin
      if (waited == timeout) begin
        fail($sformatf("link %0d did not reach %0d lanes in %0d clocks", k, lanes, timeout));
        break;
      end
      @(posedge link_clk);
      waited++;
    end
  endtask

  // The far end of the requester falls silent once the request is sent. The requester sends its
  // copies, gives up one interval after the last, and initialises, while the sleeper, in standby
  // with a flit waiting since the silence began, is woken once the grant has ended.
  task automatic silent_far_end(input int requester, input int sleeper, input int retries);
    int partner;
    int requests_before;
    int give_ups_before;
    int give_up_edge;
    logic [31:0] value;
    partner = requester ^ 1;
    reg_write(ADDR_WIDTH_RETRIES, 32'(retries));
    request_width(sleeper, 0);
    wait_settled(200, 4000);
    if (lanes_of(phy_tx_lane_en[sleeper]) != 0) begin
      fail($sformatf("link %0d did not go to standby", sleeper));
    end

    // grant, silence and the waiting flit
    pair_exempt[requester / 2] = 1'b1;
    requests_before = requests_sent[requester];
    give_ups_before = give_ups[requester];
    silence_on_request[partner] = 1'b1;
    request_width(requester, 1);
    while (!channel_silent[partner]) begin
      @(posedge link_clk);
    end
    tx_class_mask[sleeper] = 3'b001;
    tx_mode[sleeper] = TX_HOLD;

    // give-up after the copies and one more interval
    wait_give_up(requester, give_ups_before + 1, (retries + 3) * width_repeat + 1000);
    if (requests_sent[requester] - requests_before != retries) begin
      fail($sformatf("link %0d sent %0d copies of an unanswered width request with %0d retries", requester,
                     requests_sent[requester] - requests_before, retries));
    end
    give_up_edge = first_request_at[requester] + retries * width_repeat;
    if (give_up_at[requester] < give_up_edge + width_repeat || give_up_at[requester] > give_up_edge + width_repeat + 40) begin
      fail($sformatf("link %0d sent its first init request %0d clocks after its first width request, expected %0d",
                     requester, give_up_at[requester] - first_request_at[requester], retries * width_repeat + width_repeat));
    end

    // the coordinator is released and wakes the sleeper, not before
    wait_lanes(sleeper, 16, 2 * width_repeat);
    if (lane_change_at[sleeper] < give_up_edge - 8 || lane_change_at[sleeper] > give_up_edge + 80) begin
      fail($sformatf("link %0d woke %0d clocks after the give-up of link %0d was due", sleeper,
                     lane_change_at[sleeper] - give_up_edge, requester));
    end
    tx_mode[sleeper] = TX_IDLE;
    $display("link %0d gave up after %0d copies, sent its first init request %0d clocks after the give-up was due, and link %0d woke %0d clocks after it",
             requester, requests_sent[requester] - requests_before, give_up_at[requester] - give_up_edge, sleeper,
             lane_change_at[sleeper] - give_up_edge);
    reg_read(ADDR_LINK_STATUS + 12'(4 * requester), value);
    if (value[8] !== 1'b1 || value[2] !== 1'b1 || value[1:0] != 2'd3) begin
      fail($sformatf("LINK_STATUS %0d reads %h while it initialises after a give-up", requester, value));
    end

    // the far end speaks again, and the pair initialises at full width
    channel_silent[partner] = 1'b0;
    wait_running(4 * width_repeat + 500);
    wait_settled(200, 4000);
    pair_exempt[requester / 2] = 1'b0;
    if (lanes_of(phy_tx_lane_en[requester]) != 16 || lanes_of(phy_tx_lane_en[partner]) != 16) begin
      fail($sformatf("links %0d and %0d run %h and %h after the silence", requester, partner,
                     phy_tx_lane_en[requester], phy_tx_lane_en[partner]));
    end
    for (int k = 0; k < link_count; k++) begin
      expect_read(ADDR_LINK_STATUS + 12'(4 * k), (k == requester) ? 32'h100 : 32'h0, 32'h100);
    end
    reg_write(ADDR_LINK_STATUS + 12'(4 * requester), 32'h100);
    expect_read(ADDR_LINK_STATUS + 12'(4 * requester), 32'h0, 32'h100);
  endtask

  // Pair 0 in standby, pair 1 at half and pair 2 at full width under a floor of 24 give the
  // minimums standby, standby, half, half, full and standby. Widening pair 0 raises the
  // minimums of links 0 and 1 to full and lowers those of links 2 to 4 to standby. The far end
  // of link 0 asks for standby offset clocks after link 1 reached full width, and the far ends
  // of links 2 to 5 four clocks later. The socket keeps the floor at every clock.
  task automatic moved_minimums(input int offset, input logic by_wake);
    set_floor(0);
    request_width(0, 0);
    request_width(2, 2);
    request_width(4, 3);
    wait_settled(200, 6000);
    set_floor(24);
    wait_settled(100, 1000);
    check_status($sformatf("minimums before the move, offset %0d", offset));

    // the move, then the far-end requests
    for (int p = 0; p < LINKS / 2; p++) begin
      pair_exempt[p] = 1'b1;
    end
    if (by_wake) begin
      send_burst(0, 1);
    end
    else begin
      request_width(0, 3);
    end
    wait_lanes(1, 16, 3000);
    least_lanes = 96;
    link_cycles(offset);
    forge_request(0, 2'd0);
    link_cycles(4);
    for (int k = 2; k < link_count; k++) begin
      forge_request(k, 2'd0);
    end
    link_cycles(400);
    $display("far ends ask for standby %0d clocks after the move: links run %0d %0d %0d %0d %0d %0d lanes, at least %0d in the socket",
             offset, lanes_of(phy_tx_lane_en[0]), lanes_of(phy_tx_lane_en[1]), lanes_of(phy_tx_lane_en[2]),
             lanes_of(phy_tx_lane_en[3]), lanes_of(phy_tx_lane_en[4]), lanes_of(phy_tx_lane_en[5]), least_lanes);

    // Links in standby are woken by a flit, and the pairs agree again.
    for (int k = 0; k < link_count; k++) begin
      if (lanes_of(phy_tx_lane_en[k]) == 0) begin
        send_burst(k, 1);
      end
    end
    link_cycles(100);
    wait_settled(200, 8000);
    for (int p = 0; p < LINKS / 2; p++) begin
      pair_exempt[p] = 1'b0;
    end
    for (int k = 0; k < link_count; k++) begin
      wait_delivered(k, 2000);
    end
  endtask

  // While link k's own request for half width is outstanding, a request of its far end for
  // quarter width crosses it. Link k's channel to its far end is cut once the request is sent, so
  // that only the bench's request is seen. A leader ignores it, repeats its own request unchanged
  // and in the end gives up. A follower ends its grant, sends no more copies, acknowledges
  // quarter width and switches to it, and is then granted full width again.
  task automatic crossed_request(input int k, input int retries);
    int acknowledged;
    int requests_before;
    int give_ups_before;
    int waited;
    logic leader;
    leader = link_leader[k];
    reg_write(ADDR_WIDTH_RETRIES, 32'(retries));
    pair_exempt[k / 2] = 1'b1;
    acknowledged = acknowledges_sent[k];
    give_ups_before = give_ups[k];
    mute_own_request[k] = 1'b1;
    give_up_expected[k] = leader;
    unmute_on_give_up[k] = leader;
    request_width(k, 2);
    waited = 0;
    while (!channel_silent[k] && waited < 2000) begin
      @(posedge link_clk);
      waited++;
    end
    requests_before = requests_sent[k];
    forge_request(k, 2'd1);
    link_cycles(100);
    if (leader) begin
      if (acknowledges_sent[k] != acknowledged) begin
        fail($sformatf("link %0d, a leader, answered a request that crossed its own", k));
      end
      wait_give_up(k, give_ups_before + 1, (retries + 3) * width_repeat + 1000);
      if (requests_sent[k] - requests_before != retries - 1) begin
        fail($sformatf("link %0d, a leader, sent %0d copies of its request with %0d retries", k,
                       requests_sent[k] - requests_before + 1, retries));
      end
    end
    else begin
      if (acknowledges_sent[k] - acknowledged != 1 || answer_width[k] != 2'd1 || answer_tag[k] != forge_tag[k ^ 1]) begin
        fail($sformatf("link %0d, a follower, did not acknowledge quarter width to a request that crossed its own", k));
      end
      link_cycles(2 * width_repeat);
      if (requests_sent[k] != requests_before) begin
        fail($sformatf("link %0d, a follower, repeated a request that a crossing request ended", k));
      end
      if (lanes_of(phy_tx_lane_en[k]) != 4) begin
        fail($sformatf("link %0d, a follower, did not switch to the quarter width it acknowledged", k));
      end
      give_up_expected[k] = 1'b0;
      channel_silent[k] = 1'b0;
      request_width(k, 3);
    end
    wait_running(4 * width_repeat + 500);
    wait_settled(200, 4000);
    pair_exempt[k / 2] = 1'b0;
    expect_widths(3, 3, 3, $sformatf("crossing at link %0d", k));
    expect_read(ADDR_LINK_STATUS + 12'(4 * k), leader ? 32'h100 : 32'h0, 32'h100);
    reg_write(ADDR_LINK_STATUS + 12'(4 * k), 32'h100);
  endtask

  task automatic test_review();
    start_up();
    set_floor(0);
    reg_write(ADDR_WIDTH_REPEAT, 32'd128);

    // silent far end, with each end of a pair as requester
    silent_far_end(2, 4, 3);
    request_width(4, 3);
    wait_settled(200, 4000);
    silent_far_end(1, 5, 2);
    wait_settled(200, 4000);
    check_status("after the silent far ends");

    // crossed requests at every link, whose strap makes it leader or follower
    for (int k = 0; k < link_count; k++) begin
      crossed_request(k, 2);
    end

    // minimums moved between links while far ends ask for standby
    for (int offset = 0; offset <= 18; offset++) begin
      moved_minimums(offset, offset % 2 == 1);
    end
    set_floor(0);
    set_all_widths(3, "after the moved minimums");
    set_all_transmit(TX_RANDOM);
    link_cycles(600);
    finish_traffic("silent far end");
  endtask

  // Link k asks its far end for a width. The channel loses the first copies of the request and the
  // first answers to it, losses giving the corrupted copies, dropped copies, corrupted answers and
  // dropped answers, so that the request is repeated and the far end answers the repeats. Both ends
  // must then run code_after, with exactly copies copies of the request and answers answers sent.
  // Where the probe is bound, the request must be answered once, and the far end's tag forgotten
  // once where far_known is 1 (-1 leaves that unchecked).
  task automatic lossy_request(input int k, input int code, input int losses [4], input int code_after,
                               input int copies, input int answers, input int far_known);
    int responder;
    int requests_before;
    int answers_before;
    int answered_before;
    int forgotten_before;
    int waited;
    responder = k ^ 1;
    requests_before = requests_sent[k];
    answers_before = acknowledges_sent[responder] + refusals_sent[responder];
    answered_before = own_answers[k];
    forgotten_before = far_tags_forgotten[k];
    corrupt_request_count[k] = losses[0];
    drop_request_count[k] = losses[1];
    corrupt_answer_count[responder] = losses[2];
    drop_answer_count[responder] = losses[3];
    request_width(k, code);

    waited = 0;
    while (requests_sent[k] - requests_before < copies && waited < (copies + 2) * width_repeat + 2000) begin
      @(posedge link_clk);
      waited++;
    end
    wait_lanes(k, lanes_of_code(code_after), 2000);
    wait_lanes(responder, lanes_of_code(code_after), 2000);
    wait_settled(200, 4000);
    link_cycles(2 * width_repeat);

    if (requests_sent[k] - requests_before != copies
        || acknowledges_sent[responder] + refusals_sent[responder] - answers_before != answers) begin
      fail($sformatf("link %0d sent %0d copies of its request for width %0d and link %0d %0d answers, expected %0d and %0d",
                     k, requests_sent[k] - requests_before, code, responder,
                     acknowledges_sent[responder] + refusals_sent[responder] - answers_before, copies, answers));
    end
    if (corrupt_request_count[k] != 0 || drop_request_count[k] != 0 || corrupt_answer_count[responder] != 0
        || drop_answer_count[responder] != 0) begin
      fail($sformatf("link %0d's request for width %0d left losses unused", k, code));
      corrupt_request_count[k] = 0;
      drop_request_count[k] = 0;
      corrupt_answer_count[responder] = 0;
      drop_answer_count[responder] = 0;
    end
    if (request_probe_bound && (own_answers[k] - answered_before != 1
                                || (far_known >= 0 && far_tags_forgotten[k] - forgotten_before != far_known))) begin
      fail($sformatf("link %0d's request for width %0d was answered %0d times, forgetting the far end's tag %0d times",
                     k, code, own_answers[k] - answered_before, far_tags_forgotten[k] - forgotten_before));
    end
  endtask

  // The two ends of pair p ask in turn, so that each requester has answered the other's last
  // request, and each tag wraps once. The answers are acknowledges, a refusal of standby while
  // the responder's receive buffer holds flits, and, once, the responder's lane enables of 0 where
  // its acknowledge of standby is lost. Under traffic the answers are dropped, not corrupted: a
  // corrupted answer draws a NAK while the responder's port takes flits, and the bench's replay
  // model then holds the port longer than the link does.
  task automatic far_end_requests(input int p);
    int a;
    int b;
    a = 2 * p;
    b = 2 * p + 1;

    // under light traffic in both directions
    for (int k = a; k <= b; k++) begin
      tx_class_mask[k] = 3'b111;
      tx_probability[k] = 15;
      tx_mode[k] = TX_RANDOM;
    end
    lossy_request(a, 2, '{1, 0, 0, 0}, 2, 2, 1, 0);
    lossy_request(b, 1, '{0, 1, 0, 1}, 1, 3, 2, 1);
    lossy_request(a, 3, '{1, 1, 0, 1}, 3, 4, 2, 1);

    // idle, since a flit at the fabric port would wake a link in standby
    quiesce(6000);
    lossy_request(b, 0, '{0, 0, 0, 1}, 0, 1, 1, 1);
    lossy_request(a, 3, '{1, 0, 1, 0}, 3, 3, 2, 1);

    rx_mode[a] = RX_MASK;
    rx_mask[a] = 3'b000;
    send_burst(b, 6);
    while (tx_burst_left[b] > 0) begin
      @(posedge link_clk);
    end
    link_cycles(100);
    lossy_request(b, 0, '{1, 0, 0, 0}, 3, 2, 1, 1);
    rx_mode[a] = RX_READY;
    wait_delivered(a, 1000);

    lossy_request(a, 1, '{0, 0, 1, 0}, 1, 2, 2, 1);
    lossy_request(b, 3, '{0, 0, 0, 0}, 3, 1, 1, 1);
  endtask

  // Link k, a follower at full width, is granted quarter width while its last flits wait for their
  // ack, since the far end's channel is silent. The bench then lets through a report of the far end
  // with the ack and, gap clocks later, a made-up far-end request for full width. At some gaps the
  // request reaches the controller after the drain and before the first copy of its own request is
  // sent, so that request ends unsent and gives its tag back. Earlier, it meets the drain and is
  // answered in place of the grant; later, the far end takes the first copy and switches, and is
  // granted full width again.
  task automatic request_ended_unsent(input int k, input int gap);
    int far;
    int requests_before;
    int acknowledged;
    far = k ^ 1;
    requests_before = requests_sent[k];
    acknowledged = acknowledges_sent[k];
    pair_exempt[k / 2] = 1'b1;
    silent_lane_en[far] = channel_lane_en[far][0];
    channel_silent[far] = 1'b1;
    send_burst(k, 2);
    while (tx_burst_left[k] > 0) begin
      @(posedge link_clk);
    end
    link_cycles(20);
    request_width(k, 1);
    link_cycles(150);

    channel_silent[far] = 1'b0;
    forge_request(k, 2'd3);
    forge_report[far] = 1'b1;
    forge_gap[far] = gap;
    link_cycles(300);
    if (acknowledges_sent[k] - acknowledged != 1) begin
      fail($sformatf("link %0d, a follower, answered a far-end request %0d clocks after the far end's report %0d times",
                     k, gap, acknowledges_sent[k] - acknowledged));
    end
    if (requests_sent[k] != requests_before) begin
      request_width(far, 3);
    end
    wait_settled(200, 4000);
    pair_exempt[k / 2] = 1'b0;
    expect_widths(3, 3, 3, $sformatf("request of link %0d met %0d clocks after the report", k, gap));
    note($sformatf("link %0d, gap %0d: %0d copies", k, gap, requests_sent[k] - requests_before));
  endtask

  // Every follower's requests meet made-up far-end requests at gaps of 1 to 4 clocks, and each then
  // asks for half width and full again, which must take the next tags.
  task automatic unsent_requests_case();
    int unsent_before;
    reg_write(ADDR_WIDTH_RETRIES, 32'd8);
    for (int k = 0; k < link_count; k++) begin
      if (link_leader[k]) begin
        continue;
      end
      unsent_before = unsent_requests[k];
      for (int gap = 1; gap <= 4; gap++) begin
        request_ended_unsent(k, gap);
      end
      if (request_probe_bound && unsent_requests[k] == unsent_before) begin
        fail($sformatf("no request of link %0d ended before its first copy", k));
      end
      lossy_request(k, 2, '{0, 0, 0, 0}, 2, 1, 1, -1);
      lossy_request(k, 3, '{0, 0, 0, 0}, 3, 1, 1, -1);
    end
  endtask

  // Pair k / 2 is in standby, pair 0 runs at half width if it lies below, and every other pair is
  // in standby, under a floor 8 lanes above the lanes below the pair. The link waker wakes the pair
  // to full width, which raises the minimum of its even link from standby to full, and the odd
  // link k asks for standby while that grant is outstanding. Link k's own minimum allows it, and
  // the floor holds while the even link keeps full width, so the narrowing must wait until that
  // link's controller has the raised minimum, and is then answered with full width. Granted any
  // earlier, it takes the pair back to standby and the socket under the floor.
  task automatic narrowing_after_raise(input int k, input int waker);
    int below;
    int codes [3];
    set_floor(0);
    for (int p = 0; p < LINKS / 2; p++) begin
      codes[p] = (p == 0 && k > 1) ? 2 : 0;
      request_width(2 * p, codes[p]);
    end
    wait_settled(300, 8000);
    expect_widths(codes[0], codes[1], codes[2], $sformatf("before the raise at link %0d", k ^ 1));
    below = (k > 1) ? 16 : 0;
    set_floor(below + 8);
    request_width(waker, 3);
    wait_lanes(waker, 16, 4000);
    request_width(k, 0);
    least_lanes = 96;
    wait_lanes(waker ^ 1, 16, 4000);
    link_cycles(200);
    wait_settled(300, 8000);
    expect_pending(k, 1'b0);
    codes[k / 2] = 3;
    expect_widths(codes[0], codes[1], codes[2], $sformatf("narrowing of link %0d after a raise", k));
    $display("link %0d asked for standby while link %0d woke its pair: at least %0d lanes under a floor of %0d",
             k, waker, least_lanes, below + 8);
    set_floor(0);
  endtask

  task automatic test_far_end();
    start_up();
    set_floor(0);

    // requests of both ends of every pair in turn, with losses
    for (int p = 0; p < LINKS / 2; p++) begin
      far_end_requests(p);
    end
    check_status("after the far-end requests");

    // both ends of every pair ask at once, and the coordinator grants one after the other
    quiesce(4000);
    for (int k = 0; k < link_count; k++) begin
      request_width(k, (k % 2 == 0) ? 2 : 1);
    end
    wait_settled(300, 12000);
    for (int k = 0; k < link_count; k++) begin
      expect_pending(k, 1'b0);
    end
    set_all_widths(3, "after the requests of both ends");

    // the coordinator's hold on narrowings, with each end of every pair waking it
    min_check = 1'b1;
    for (int k = 1; k < link_count; k += 2) begin
      narrowing_after_raise(k, k ^ 1);
      narrowing_after_raise(k, k);
    end
    min_check = 1'b0;
    set_all_widths(3, "after the narrowing");

    // requests that end before their first copy, at the followers and then, after a link reset
    // with the straps turned round, at the other end of every pair
    unsent_requests_case();
    finish_traffic("before the straps turn");
    @(negedge link_clk);
    link_rst_n = 1'b0;
    link_leader = ~link_leader;
    repeat (20) @(negedge link_clk);
    link_rst_n = 1'b1;
    for (int k = 0; k < link_count; k++) begin
      corrupted[k] = 0;
    end
    wait_running(3000);
    set_floor(0);
    unsent_requests_case();

    set_all_transmit(TX_RANDOM);
    link_cycles(600);
    finish_traffic("far end");
  endtask

  // ---------------------------------------------------------------------------
  // run

  task automatic init_state();
    link_clk = 1'b0;
    fab_clk = 1'b0;
    link_rst_n = 1'b0;
    fab_rst_n = 1'b0;

    // the two ends of each looped pair lead opposite, and the roles alternate between runs
    link_leader = ((seed + test_number(test_name)) % 2 == 0) ? 6'b010101 : 6'b101010;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_request = 1'b0;
    ahb_now = 1'b0;
    link_count = LINKS;
    counter_count = COUNTERS;
    cycle = 0;
    error_count = 0;
    finishing = 1'b0;
    started = 1'b0;
    link_reset_active = 1'b0;
    link_reset_caught = 1'b0;
    reset_window = 1'b1;
    reset_cycle = 0;
    release_cycle = 0;
    first_lcf_pending = 1'b0;
    last_lane_change = 0;
    quiet_cycles = 0;
    report_check = 1'b0;
    latency_probe = 1'b0;
    tx_latency_worst = 0;
    tx_latency_samples = 0;
    nak_latency_worst = 0;
    nak_latency_samples = 0;
    timeout_delay_worst = 0;
    rate_check = 1'b0;
    fab_release_edges = 0;
    link_edge_ns = 0.0;
    for (int w = 0; w < 4; w++) begin
      backlog_worst[w] = 0;
    end
    floor_value = 0;
    least_lanes = 96;
    floor_watch = 1'b0;
    floor_armed = 1'b0;
    min_check = 1'b0;
    mismatch_limit = 1200;
    ahb_monitor = 1'b0;
    ahb_error_first = 1'b0;
    ahb_link_waits_max = 0;
    ahb_link_waits_min = 1000000;
    throughput_worst = 0.0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    for (int k = 0; k < link_count; k++) begin
      fab_tx_valid[k] = 1'b0;
      fab_tx_payload[k] = '0;
      fab_rx_ready[k] = 3'b000;
      tx_mode[k] = TX_IDLE;
      tx_burst_left[k] = 0;
      tx_probability[k] = 50;
      tx_period[k] = 16;
      tx_pace_wait[k] = 0;
      tx_class_mask[k] = 3'b111;
      tx_last_class[k] = CLASSES - 1;
      tx_serial[k] = 32'(k) << 28;
      taken_now[k] = 1'b0;
      rx_mode[k] = RX_READY;
      rx_probability[k] = 100;
      rx_mask[k] = 3'b111;
      round_robin_check[k] = 1'b0;
      standby_deliveries[k] = 0;
      tx_lane_en_last[k] = 16'hFFFF;
      tx_flit[k] = '0;
      rx_flit[k] = '0;
      tx_beats_needed[k] = 1;
      rx_beats_needed[k] = 1;
      tx_flit_first[k] = 0;
      requests_sent[k] = 0;
      request_code_sent[k] = 2'd3;
      acknowledges_sent[k] = 0;
      refusals_sent[k] = 0;
      corrupt_new_countdown[k] = 0;
      corrupt_data_count[k] = 0;
      corrupt_lcf_count[k] = 0;
      corrupt_nak_count[k] = 0;
      corrupt_answer_count[k] = 0;
      corrupt_percent[k] = 0;
      corrupted[k] = 0;
      corrupt_request_count[k] = 0;
      drop_request_count[k] = 0;
      drop_answer_count[k] = 0;
      dropped[k] = 0;
      nak_probe[k] = 1'b0;
      nak_cycle[k] = 0;
      timeout_probe[k] = 1'b0;
      timeout_first[k] = -1;
      timeout_seq[k] = 8'd0;
      last_credit_step[k] = 0;
      last_credit_offers[k] = 0;
      nak_seq[k] = 8'd0;
      replay_hold_start[k] = 0;
      replay_target[k] = 8'd0;
      settled_lanes[k] = 16;
      give_ups[k] = 0;
      first_request_at[k] = 0;
      give_up_at[k] = 0;
      lane_change_at[k] = 0;
      forge_pending[k] = 1'b0;
      forge_tag[k] = 2'd0;
      forge_code[k] = 2'd0;
      forge_flit[k] = '0;
      forge_lanes[k] = 16;
      forge_beat[k] = 0;
      forge_beats[k] = 0;
      forged[k] = 0;
      forge_report[k] = 1'b0;
      forge_gap[k] = 0;
      silent_lane_en[k] = 16'hFFFF;
      for (int i = 0; i < 8; i++) begin
        ready_history[k][i] = 3'b000;
      end
      for (int i = 0; i < CHANNEL_DELAY; i++) begin
        channel_valid[k][i] = 1'b0;
        channel_data[k][i] = '0;
        channel_lane_en[k][i] = 16'h0000;
      end
    end
    for (int p = 0; p < LINKS / 2; p++) begin
      mismatch_start[p] = 0;
      pair_exempt[p] = 1'b0;
    end
    reset_link_models();
    clear_expectations();
  endtask

  function automatic int test_number(input string name);
    case (name)
      "workload":    return 0;
      "regs":        return 1;
      "coord":       return 2;
      "link_reset":  return 3;
      "fab_reset":   return 4;
      "standby":     return 5;
      "random":      return 6;
      "errors":      return 7;
      "widths":      return 8;
      "credits":     return 9;
      "review":      return 10;
      "far_end":     return 11;
      default:       return -1;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", link_period_ns)) begin
      link_period_ns = 1.0;
    end
    verbose = $test$plusargs("verbose");
    ahb_trace = $test$plusargs("ahb_trace");
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end
    void'($urandom(seed * 1000 + test_number(test_name)));

    // the fabric clock is 0.37% slow and starts at a phase that differs between runs
    fab_period_ns = 2.0 * link_period_ns * 1.0037;
    fab_phase_ns = fab_period_ns * real'((7 * seed + 13 * test_number(test_name)) % 29 + 1) / 31.0;
    watchdog_ns = 100000.0 * link_period_ns;
    init_state();
    $display("test %s, seed %0d, link clock %0.3f ns, fabric clock %0.4f ns from %0.3f ns", test_name, seed,
             link_period_ns, fab_period_ns, fab_phase_ns);
    if (crc16(240'h313233343536373839, 72) != 16'h29B1) begin
      fail("CRC check value of 123456789 is wrong");
    end

    fork
      forever #(link_period_ns / 2.0) link_clk = ~link_clk;
      begin
        #(fab_phase_ns);
        forever #(fab_period_ns / 2.0) fab_clk = ~fab_clk;
      end
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    case (test_name)
      "workload":    test_workload();
      "regs":        test_regs();
      "coord":       test_coord();
      "link_reset":  test_link_reset();
      "fab_reset":   test_fab_reset();
      "standby":     test_standby();
      "random":      test_random();
      "errors":      test_errors();
      "widths":      test_widths();
      "credits":     test_credits();
      "review":      test_review();
      "far_end":     test_far_end();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
