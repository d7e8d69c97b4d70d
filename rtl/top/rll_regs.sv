// Link-domain registers: control, floor, predictor settings, link timers,
// width requests, status and the record of unanswered width requests. A write takes effect at the end of the access
// cycle. Read data is ready two cycles later, together with the counters'.

module rll_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // register access
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [9:0]      access_address,
  input  logic [31:0]     access_wdata,
  output logic            response_valid,
  output logic [31:0]     response_data,
  input  logic [31:0]     counter_read_data,

  // settings
  output logic            predict_enable,
  output logic            standby_allowed,
  output logic [6:0]      lane_floor,
  output logic [2:0]      window_code,
  output logic [7:0]      high_threshold,
  output logic [7:0]      low_threshold,
  output logic [11:0]     replay_timeout,
  output logic [11:0]     nak_repeat,
  output logic [11:0]     drain_timeout,
  output logic [11:0]     width_repeat,
  output logic [3:0]      width_retries,

  // width requests
  output logic [5:0][1:0] request_width,
  output logic [5:0]      request_pending,
  input  logic [5:0]      request_granted,

  // status
  input  logic [5:0][1:0] link_width,
  input  logic [5:0]      link_busy,
  input  logic [5:0]      link_wake_req,
  input  logic [5:0][1:0] link_min_ack,
  input  logic [5:0]      link_width_fail,
  input  logic [5:0][1:0] min_width,
  input  logic [5:0][1:0] wanted_width,
  input  logic [6:0]      lane_sum,
  input  logic            grant_outstanding
);

  localparam logic [9:0] CTRL = 10'h010;
  localparam logic [9:0] FLOOR = 10'h011;
  localparam logic [9:0] PRED_WINDOW = 10'h012;
  localparam logic [9:0] PRED_THRESH = 10'h013;
  localparam logic [9:0] REPLAY_TIMEOUT = 10'h014;
  localparam logic [9:0] NAK_REPEAT = 10'h015;
  localparam logic [9:0] DRAIN_TIMEOUT = 10'h016;
  localparam logic [9:0] WIDTH_REPEAT = 10'h017;
  localparam logic [9:0] WIDTH_RETRIES = 10'h018;
  localparam logic [9:0] LINK_STATUS = 10'h020;
  localparam logic [9:0] WIDTH_REQ = 10'h028;
  localparam logic [9:0] SOCKET_STATUS = 10'h030;

  logic        write_valid;
  logic        setting_write;
  logic        gated_clk_settings;
  logic        gated_clk_read;
  logic [5:0]  width_failed;

  logic        read_stage;
  logic        counter_stage;
  logic [31:0] register_read;
  logic [31:0] read_value;

  assign write_valid = access_valid & access_write;
  assign setting_write = write_valid && access_address >= CTRL && access_address <= WIDTH_RETRIES;

  // settings
  // Open in reset too, because the reset is synchronous.
  rll_clock_gate u_clock_gate_settings (
    .clk         (clk),
    .enable      (setting_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_settings)
  );

  always_ff @(posedge gated_clk_settings) begin
    if (!rst_n) begin
      predict_enable <= 1'b0;
      standby_allowed <= 1'b0;
      lane_floor <= 7'd0;
      window_code <= 3'd2;
      high_threshold <= 8'hc0;
      low_threshold <= 8'h40;
      replay_timeout <= 12'd1024;
      nak_repeat <= 12'd256;
      drain_timeout <= 12'd2048;
      width_repeat <= 12'd256;
      width_retries <= 4'd8;
    end else begin
      case (access_address)
        CTRL: begin
          predict_enable <= access_wdata[0];
          standby_allowed <= access_wdata[1];
        end
        FLOOR: lane_floor <= access_wdata[6:0];
        PRED_WINDOW: window_code <= access_wdata[2:0];
        PRED_THRESH: begin
          high_threshold <= access_wdata[7:0];
          low_threshold <= access_wdata[15:8];
        end
        REPLAY_TIMEOUT: replay_timeout <= access_wdata[11:0];
        NAK_REPEAT: nak_repeat <= access_wdata[11:0];
        DRAIN_TIMEOUT: drain_timeout <= access_wdata[11:0];
        WIDTH_REPEAT: width_repeat <= access_wdata[11:0];
        WIDTH_RETRIES: width_retries <= access_wdata[3:0];
        default: ;
      endcase
    end
  end

  // width requests
  // A write in the cycle of a grant wins, so the new request stays pending.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (!rst_n) begin
        request_width[k] <= 2'd3;
        request_pending[k] <= 1'b0;
      end else if (write_valid && access_address == WIDTH_REQ + 10'(k)) begin
        request_width[k] <= access_wdata[1:0];
        request_pending[k] <= access_wdata[2];
      end else if (request_granted[k]) begin
        request_pending[k] <= 1'b0;
      end
    end
  end

  // unanswered width requests
  // A give-up in the cycle of a clearing write stays recorded.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (!rst_n) begin
        width_failed[k] <= 1'b0;
      end else if (link_width_fail[k]) begin
        width_failed[k] <= 1'b1;
      end else if (write_valid && access_address == LINK_STATUS + 10'(k) && access_wdata[8]) begin
        width_failed[k] <= 1'b0;
      end
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    case (access_address)
      CTRL: read_value[1:0] = {standby_allowed, predict_enable};
      FLOOR: read_value[6:0] = lane_floor;
      PRED_WINDOW: read_value[2:0] = window_code;
      PRED_THRESH: read_value[15:0] = {low_threshold, high_threshold};
      REPLAY_TIMEOUT: read_value[11:0] = replay_timeout;
      NAK_REPEAT: read_value[11:0] = nak_repeat;
      DRAIN_TIMEOUT: read_value[11:0] = drain_timeout;
      WIDTH_REPEAT: read_value[11:0] = width_repeat;
      WIDTH_RETRIES: read_value[3:0] = width_retries;
      SOCKET_STATUS: read_value[8:0] = {grant_outstanding, 1'b0, lane_sum};
      default: ;
    endcase
    for (int k = 0; k < 6; k++) begin
      if (access_address == LINK_STATUS + 10'(k)) begin
        read_value[10:0] = {link_min_ack[k], width_failed[k], wanted_width[k], min_width[k], link_wake_req[k], link_busy[k],
                            link_width[k]};
      end
      if (access_address == WIDTH_REQ + 10'(k)) begin
        read_value[2:0] = {request_pending[k], request_width[k]};
      end
    end
  end

  // read stages
  rll_clock_gate u_clock_gate_read (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_read)
  );

  always_ff @(posedge gated_clk_read) begin
    register_read <= read_value;
    counter_stage <= access_address[9:6] != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      read_stage <= access_valid;
      response_valid <= read_stage;
    end
  end

  assign response_data = counter_stage ? counter_read_data : register_read;

endmodule
