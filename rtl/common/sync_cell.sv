// Two-flop synchronizer for one level signal
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_meta;
  logic sync_stable;

  always_ff @(posedge clk) begin
    sync_meta   <= d;
    sync_stable <= sync_meta;
  end

  assign q = sync_stable;

endmodule
