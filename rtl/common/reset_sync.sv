// Reset synchronizer: the catch flop records a fall of the pin however short, and the
// synchronized reset then asserts and deasserts only at clock edges. The catch holds
// itself until the reset has been seen for 14 cycles, so the output stays low for at
// least 16 cycles and for as long as the pin is low.
module reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  output logic rst_n
);

  // 13 would give exactly 16 cycles. The kit's cell model can hand the catch's new
  // output to the first synchronizer flop in the same edge in simulation, which costs
  // a cycle there, so we hold one cycle longer.
  localparam int HOLD_CYCLES = 14;

  logic                   caught_n;
  logic                   catch_hold;
  logic                   hold_done;
  logic [HOLD_CYCLES-1:0] hold_shift;

  // SETN low drives QN low (the Liberty model calls it clear), and QN takes !D at
  // the edge. D is therefore high while the catch must stay in reset.
  DFFASRHQNx1_ASAP7_75t_R u_catch (
    .CLK    (clk),
    .D      (catch_hold),
    .RESETN (1'b1),
    .SETN   (pin_rst_n),
    .QN     (caught_n)
  );

  assign catch_hold = !caught_n && !hold_done;

  sync_cell u_sync (
    .clk (clk),
    .d   (caught_n),
    .q   (rst_n)
  );

  // A shift register rather than a counter, so an unknown start clears itself
  always_ff @(posedge clk) begin
    if (rst_n) begin
      hold_shift <= '0;
    end else begin
      hold_shift <= {hold_shift[HOLD_CYCLES-2:0], 1'b1};
    end
  end

  assign hold_done = !rst_n && hold_shift[HOLD_CYCLES-1];

endmodule
