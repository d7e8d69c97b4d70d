// Power-state controllers of each looped pair, bound into rll_top by the project's own bench builds

`timescale 1ns / 1ps

module rll_top_request_probe (
  input logic       clk,
  input logic [5:0] in_reset,
  input logic [5:0] requesting,
  input logic [5:0] answered,
  input logic [5:0] forgotten,
  input logic [5:0] unsent
);

  // The figures go to the bench, which prints and judges them at the end of the run. A sign-off
  // bench may not reach inside the design, so this probe is never part of sign-off's runs.
  initial begin
    rll_top_tb.request_probe_bound = 1'b1;
  end

  // A controller counts from the clock after its reset has acted, since a random start of the
  // design may put it anywhere before that. The flags live in the bench, outside that start.
  always @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (rll_top_tb.probe_armed[2 * p] && rll_top_tb.probe_armed[2 * p + 1]
          && requesting[2 * p] === 1'b1 && requesting[2 * p + 1] === 1'b1) begin
        if (rll_top_tb.both_request_cycles == 0) begin
          $display("links %0d and %0d both in REQUEST at link cycle %0d", 2 * p, 2 * p + 1, rll_top_tb.cycle);
        end
        rll_top_tb.both_request_cycles++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      if (!rll_top_tb.probe_armed[k]) begin
        continue;
      end
      if (answered[k] === 1'b1) begin
        rll_top_tb.own_answers[k]++;
      end
      if (forgotten[k] === 1'b1) begin
        rll_top_tb.far_tags_forgotten[k]++;
      end
      if (unsent[k] === 1'b1) begin
        rll_top_tb.unsent_requests[k]++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      if (in_reset[k] === 1'b1) begin
        rll_top_tb.probe_armed[k] <= 1'b1;
      end
    end
  end

endmodule

// REQUEST is state 3 of rll_psc. An own request is answered where the controller leaves REQUEST
// for RUN on anything but a far-end request or an init request, and it ends unsent where it leaves
// REQUEST before its first copy is taken.
`define RLL_PROBE_IN_RESET(k) (!u_link``k.u_psc.reset_n)
`define RLL_PROBE_REQUESTING(k) (u_link``k.u_psc.state == 3'd3)
`define RLL_PROBE_ANSWERED(k) (u_link``k.u_psc.state == 3'd3 && u_link``k.u_psc.state_next == 3'd1 \
    && !u_link``k.u_psc.init_request \
    && !(u_link``k.u_psc.width_valid && u_link``k.u_psc.width_message == 3'd1))
`define RLL_PROBE_FORGOTTEN(k) (`RLL_PROBE_ANSWERED(k) && u_link``k.u_psc.far_known \
    && !u_link``k.u_psc.far_known_next)
`define RLL_PROBE_UNSENT(k) (u_link``k.u_psc.state == 3'd3 && u_link``k.u_psc.state_next != 3'd3 \
    && !u_link``k.u_psc.request_sent_next)

bind rll_top rll_top_request_probe u_request_probe (
  .clk        (link_clk),
  .in_reset   ({`RLL_PROBE_IN_RESET(5), `RLL_PROBE_IN_RESET(4), `RLL_PROBE_IN_RESET(3),
                `RLL_PROBE_IN_RESET(2), `RLL_PROBE_IN_RESET(1), `RLL_PROBE_IN_RESET(0)}),
  .requesting ({`RLL_PROBE_REQUESTING(5), `RLL_PROBE_REQUESTING(4), `RLL_PROBE_REQUESTING(3),
                `RLL_PROBE_REQUESTING(2), `RLL_PROBE_REQUESTING(1), `RLL_PROBE_REQUESTING(0)}),
  .answered   ({`RLL_PROBE_ANSWERED(5), `RLL_PROBE_ANSWERED(4), `RLL_PROBE_ANSWERED(3),
                `RLL_PROBE_ANSWERED(2), `RLL_PROBE_ANSWERED(1), `RLL_PROBE_ANSWERED(0)}),
  .forgotten  ({`RLL_PROBE_FORGOTTEN(5), `RLL_PROBE_FORGOTTEN(4), `RLL_PROBE_FORGOTTEN(3),
                `RLL_PROBE_FORGOTTEN(2), `RLL_PROBE_FORGOTTEN(1), `RLL_PROBE_FORGOTTEN(0)}),
  .unsent     ({`RLL_PROBE_UNSENT(5), `RLL_PROBE_UNSENT(4), `RLL_PROBE_UNSENT(3),
                `RLL_PROBE_UNSENT(2), `RLL_PROBE_UNSENT(1), `RLL_PROBE_UNSENT(0)})
);

`undef RLL_PROBE_IN_RESET
`undef RLL_PROBE_REQUESTING
`undef RLL_PROBE_ANSWERED
`undef RLL_PROBE_FORGOTTEN
`undef RLL_PROBE_UNSENT
