// Reset synchronizer: the catch flop records a fall of the pin however short, the next
// flop takes it into the clock domain, and a counter holds the synchronized reset for at
// least 16 cycles. The reset asserts two edges after the pin falls and releases at an
// edge, so no asynchronous edge reaches a port or the logic.
module reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  output logic rst_n
);

  localparam int HOLD_W = 5;

  logic              caught_n;
  logic              sync_meta;
  logic [HOLD_W-1:0] hold_count;
  logic              hold_done;

  // SETN low drives QN low at once. QN takes !D at each edge, so with D low the catch
  // lets go at the first edge after the pin rises. The catch feeds the synchronizer
  // flop alone, as a first stage must.
  DFFASRHQNx1_ASAP7_75t_R u_catch (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (pin_rst_n),
    .QN     (caught_n)
  );

  always_ff @(posedge clk) begin
    sync_meta <= caught_n;
  end

  // hold for 16 cycles after the last caught edge
  assign hold_done = hold_count[HOLD_W-1];

  always_ff @(posedge clk) begin
    if (!sync_meta) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rst_n <= sync_meta && hold_done;
  end

endmodule
