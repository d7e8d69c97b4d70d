// Link side of the register crossing.
// A synchronized request takes its address and data into this domain and runs
// the access in the registers. The read data and the acknowledge are then held
// until the request falls. After reset we take no request until the request has
// been seen low, and show that through link_ready.

module rll_reg_cdc_link (
  input  logic        clk,
  input  logic        rst_n,

  // from the fabric side, held stable while request is high
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,

  // to the fabric side
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        link_ready,

  // register access
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ANSWER
  } state_t;

  state_t     state;
  logic       request_sync;
  logic       take;
  logic [2:0] settle_count;

  rll_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign take = state == IDLE && link_ready && request_sync;

  // ready once the request is seen low after reset
  // The ready is held low for eight more clocks so that even the shortest
  // reset spans several fabric clocks and is always seen there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      link_ready <= 1'b0;
    end else if (settle_count != 3'd7) begin
      settle_count <= settle_count + 3'd1;
    end else if (!request_sync) begin
      link_ready <= 1'b1;
    end
  end

  // request capture, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (take) begin
      access_address <= request_address;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= take;
      case (state)
        IDLE: begin
          if (take) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (response_valid) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Read data has no reset, so that a link reset cannot change it under an
  // acknowledge that the fabric side may still take.
  always_ff @(posedge clk) begin
    if (state == ACCESS && response_valid && !access_write) begin
      read_data <= response_data;
    end
  end

endmodule
