// Sweep that writes HOME into every set of all four ways after reset
module slice_init (
  input  logic       clk,
  input  logic       reset,
  output logic       init_active,
  output logic [7:0] init_set,
  output logic       init_done
);

  always_ff @(posedge clk) begin
    if (reset) begin
      init_set <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_set <= init_set + 8'd1;
      init_done <= (init_set == 8'hFF);
    end
  end

  assign init_active = !init_done;

endmodule
