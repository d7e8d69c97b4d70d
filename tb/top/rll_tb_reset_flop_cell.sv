// Behavioural model of the kit's flop with asynchronous reset and set, for runs outside sign-off

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end
    else if (!SETN) begin
      QN <= 1'b0;
    end
    else begin
      QN <= ~D;
    end
  end

endmodule
