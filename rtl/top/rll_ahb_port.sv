// AHB-Lite slave of the register port.
// Every transfer gets at least one wait state, and the response comes from
// registers. The identity and reset status answer here, link-domain registers
// go through the crossing, and an address without a register reads 0. Only
// word transfers are supported, and any other size or alignment gets an ERROR.

module rll_ahb_port (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // register crossing
  output logic        start,
  output logic [9:0]  start_address,
  output logic        start_write,
  output logic [31:0] start_wdata,
  input  logic        recovered,
  input  logic        startable,
  input  logic        link_up,
  input  logic        done,
  input  logic        error,
  input  logic [31:0] link_read_data
);

  localparam logic [31:0] IDENTITY = 32'h524c4c01;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    LINK,
    ERROR
  } state_t;

  state_t      state;
  logic        accept;
  logic [9:0]  address;
  logic        write;
  logic        bad_transfer;
  logic        link_register;
  logic        link_reset_seen;
  logic [31:0] local_read;

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // address phase
  always_ff @(posedge clk) begin
    if (state == IDLE && accept) begin
      address <= ahb_haddr[11:2];
      write <= ahb_hwrite;
      bad_transfer <= ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0;
    end
  end

  // link-domain register map
  always_comb begin
    link_register = 1'b0;
    if (address[9:3] == 7'h02 || address == 10'h018) begin
      link_register = 1'b1;
    end
    if (address[9:3] == 7'h04 && address[2:0] <= 3'd5) begin
      link_register = 1'b1;
    end
    if (address[9:3] == 7'h05 && address[2:0] <= 3'd5) begin
      link_register = 1'b1;
    end
    if (address == 10'h030) begin
      link_register = 1'b1;
    end
    if (address[9:6] != 4'd0 && address[9:4] <= 6'd9 && address[3:0] <= 4'd9) begin
      link_register = 1'b1;
    end
  end

  always_comb begin
    case (address)
      10'h000: local_read = IDENTITY;
      10'h001: local_read = {30'd0, link_reset_seen, ~link_up};
      default: local_read = '0;
    endcase
  end

  assign start = state == DECODE && recovered && !bad_transfer && link_register && link_up && startable;
  assign start_address = address;
  assign start_write = write;
  assign start_wdata = ahb_hwdata;

  // reset status
  // A link reset seen in the cycle of a clearing write stays recorded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_reset_seen <= 1'b0;
    end else if (!link_up) begin
      link_reset_seen <= 1'b1;
    end else if (state == DECODE && recovered && !bad_transfer && write && address == 10'h001 && ahb_hwdata[1]) begin
      link_reset_seen <= 1'b0;
    end
  end

  // data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (accept) begin
            state <= DECODE;
            ahb_hreadyout <= 1'b0;
          end else begin
            ahb_hreadyout <= recovered;
          end
        end
        DECODE: begin
          if (recovered) begin
            if (bad_transfer) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else if (!link_register) begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
            end else if (!link_up) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else if (startable) begin
              state <= LINK;
            end
          end
        end
        LINK: begin
          if (done) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
          end else if (error) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end
        end
        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (state == LINK && done && !write) begin
      ahb_hrdata <= link_read_data;
    end else if (state == DECODE && recovered && !bad_transfer && !link_register && !write) begin
      ahb_hrdata <= local_read;
    end
  end

endmodule
