// Reset synchronizer, asserted at once and released on the second clock edge

module rll_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic reset_n;
  logic first_stage_n;
  logic second_stage;

  // Test mode holds the reset off during scan shift
  assign reset_n = rst_in_n | test_mode;

  // The kit's only flop with an asynchronous reset has an inverted output. The first
  // stage is reset through RESETN (QN high) and the second through SETN (QN low), so
  // the stages chain without an inverter. These flops, like both stages of every
  // two-flop synchronizer, are kept out of scan.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (first_stage_n),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (second_stage)
  );

  assign rst_out_n = second_stage | test_mode;

endmodule
