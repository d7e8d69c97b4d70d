// Fabric side of the register crossing.
// An access raises the request with address and data held until the
// acknowledge is seen, or until the link side is seen not ready, which ends the
// access with an error. The next access waits for the acknowledge to fall.
// After reset no access starts until the acknowledge has been seen low.

module rll_reg_cdc_fab (
  input  logic        clk,
  input  logic        rst_n,

  // from the register port
  input  logic        start,
  input  logic [9:0]  start_address,
  input  logic        start_write,
  input  logic [31:0] start_wdata,
  output logic        recovered,
  output logic        startable,
  output logic        link_up,
  output logic        done,
  output logic        error,

  // to the link side
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        link_ready
);

  logic       acknowledge_sync;
  logic [2:0] settle_count;

  rll_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  rll_sync #(
    .WIDTH (1)
  ) u_link_ready_sync (
    .clk (clk),
    .d   (link_ready),
    .q   (link_up)
  );

  // recovery after reset
  // A request cut off by this reset can still be taken and answered by the link
  // side up to about ten link clocks later. We wait eight fabric clocks before
  // looking at the acknowledge, so that such an answer is never taken for a new
  // access and a new request never meets the old one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      recovered <= 1'b0;
    end else if (!recovered) begin
      if (settle_count != 3'd7) begin
        settle_count <= settle_count + 3'd1;
      end else if (!acknowledge_sync) begin
        recovered <= 1'b1;
      end
    end
  end

  assign startable = recovered & ~request & ~acknowledge_sync;
  assign done = request & acknowledge_sync;
  assign error = request & ~acknowledge_sync & ~link_up;

  // request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start && startable) begin
      request <= 1'b1;
    end else if (done || error) begin
      request <= 1'b0;
    end
  end

  // held for the link side while the request is high
  // No reset here. A request cut off by a fabric reset may already be in the
  // link side's synchronizer, and the link side then takes these values, so
  // they must stay as they were until the next access starts.
  always_ff @(posedge clk) begin
    if (start && startable) begin
      request_address <= start_address;
      request_write <= start_write;
      request_wdata <= start_wdata;
    end
  end

endmodule
