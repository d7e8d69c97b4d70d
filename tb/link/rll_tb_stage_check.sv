// Occupancy of the transmit staging, bound into every rll_tx_conv by tb/link/run_bench.sh

`timescale 1ns / 1ps

module rll_tb_stage_check #(
  parameter int STAGE_DEPTH = 2,
  parameter int POINTER_BITS = 1
) (
  input logic                  clk,
  input logic                  reset_n,
  input logic [POINTER_BITS:0] stage_count,
  input logic                  push,
  input logic                  pop,
  input logic                  flush,
  input logic                  rewind,
  input logic                  standby,
  input logic [1:0]            tx_width,
  input logic [1:0]            target_width
);

  import rll_tb_pkg::*;

  // The plan sizes STAGE_DEPTH by this bound, so it holds at every depth.
  localparam int MOST_ALLOWED = 2;

  initial begin
    stage_checked = 1;
  end

  // The select issues a flit only when the converter can start it as it arrives, so the
  // staging only takes a flit that was in the pipeline when the lane rate fell or a switch
  // began (architecture, transmit path). steady counts the edges since the width last moved.
  int unsigned steady;

  always @(posedge clk) begin
    if (reset_n === 1'b1 && bench_armed && !dut_in_reset) begin
      if (tx_width != target_width || target_width == WIDTH_STANDBY) begin
        steady = 0;
      end
      else if (steady < 1000) begin
        steady++;
      end
      if (push && steady > 4) begin
        fail($sformatf("transmit staging took a flit at a steady width (%0d clocks), which the select issued before the converter could start it",
                       steady));
      end
      if (int'(stage_count) > stage_most) begin
        stage_most = int'(stage_count);
        $display("transmit staging holds %0d flits at clock %0d (STAGE_DEPTH %0d)", stage_count, now,
                 STAGE_DEPTH);
      end
      if (int'(stage_count) > MOST_ALLOWED) begin
        fail($sformatf("transmit staging holds %0d flits, more than %0d", stage_count, MOST_ALLOWED));
      end
      if (push && !pop && !flush && int'(stage_count) == STAGE_DEPTH) begin
        fail($sformatf("flit pushed into a full transmit staging of %0d", STAGE_DEPTH));
      end
      stage_pushes += push;
      stage_pops += pop;
      if (stage_count != '0 && rewind) begin
        stage_nak_flushes++;
      end
      else if (stage_count != '0 && standby) begin
        stage_standby_flushes++;
      end
    end
    else begin
      steady = 0;
    end
  end

endmodule

bind rll_tx_conv rll_tb_stage_check #(
  .STAGE_DEPTH  (STAGE_DEPTH),
  .POINTER_BITS (POINTER_BITS)
) u_stage_check (
  .clk         (clk),
  .reset_n     (reset_n),
  .stage_count (stage_count),
  .push        (push),
  .pop         (pop),
  .flush       (flush),
  .rewind      (rewind),
  .standby     (standby),
  .tx_width    (tx_width),
  .target_width (target_width)
);
