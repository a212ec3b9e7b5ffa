// Function of the kit's asynchronous set and reset flop, for the Verilator build of the bench
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  // SETN wins over RESETN, as in the kit's table
  always @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule
