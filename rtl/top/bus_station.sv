// Top side of the slice buses. Every signal to or from a slice passes one register here,
// so each bus crosses the strip from register to register in one cycle. A slice's
// credits, returns, errors and init-done count only after its init-done has been seen
// low since the top's reset, because a slice leaves reset a few cycles after the top.
module bus_station
  import ulysses_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // top side
  input  logic [SLICES-1:0]             launch_valid,
  input  logic [BQ_W-1:0]               launch_data,
  output logic [SLICES-1:0]             credit_return,
  output logic [SLICES-1:0]             return_valid,
  output logic [SLICES-1:0][BR_W-1:0]   return_data,
  input  logic [SLICES-1:0]             return_pop,
  input  logic [SLICES-1:0]             inject_parity,
  output logic [SLICES-1:0]             slice_ready,
  output logic [SLICES-1:0]             parity_error,
  output logic [SLICES-1:0]             protocol_error,

  // slice side
  output logic [SLICES-1:0]             slice_rst_n,
  output logic [SLICES-1:0]             bus_req_valid,
  output logic [BQ_W-1:0]               bus_req_data,
  input  logic [SLICES-1:0]             bus_req_credit,
  input  logic [SLICES-1:0]             bus_ret_valid,
  input  logic [SLICES-1:0][BR_W-1:0]   bus_ret_data,
  output logic [SLICES-1:0]             bus_ret_credit,
  input  logic [SLICES-1:0]             slice_init_done,
  input  logic [SLICES-1:0]             slice_parity_error,
  input  logic [SLICES-1:0]             slice_protocol_error,
  output logic [SLICES-1:0]             slice_inject_parity
);

  logic [SLICES-1:0] launch_valid_q;
  logic [BQ_W-1:0]   launch_data_q;
  logic              launch_clk;
  logic [SLICES-1:0] slice_rst_n_q;
  logic [SLICES-1:0] ret_credit_q;
  logic [SLICES-1:0] inject_q;
  logic [SLICES-1:0] req_credit_q;
  logic [SLICES-1:0] ret_valid_q;
  logic [SLICES-1:0] init_done_q;
  logic [SLICES-1:0] parity_q;
  logic [SLICES-1:0] protocol_q;
  logic [SLICES-1:0] seen_low_q;

  // request launch
  clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (|launch_valid),
    .test_enable (test_mode),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_data_q <= launch_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid_q <= '0;
      ret_credit_q   <= '0;
      inject_q       <= '0;
    end else begin
      launch_valid_q <= launch_valid;
      ret_credit_q   <= return_pop;
      inject_q       <= inject_parity;
    end
  end

  assign bus_req_valid       = launch_valid_q;
  assign bus_req_data        = launch_data_q;
  assign bus_ret_credit      = ret_credit_q;
  assign slice_inject_parity = inject_q;

  // reset towards each slice
  always_ff @(posedge clk) begin
    slice_rst_n_q <= {SLICES{rst_n}};
  end

  assign slice_rst_n = slice_rst_n_q;

  // return capture
  for (genvar s = 0; s < SLICES; s++) begin : g_return
    logic            capture_clk;
    logic [BR_W-1:0] ret_data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bus_ret_valid[s]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      ret_data_q <= bus_ret_data[s];
    end

    assign return_data[s] = ret_data_q;
  end

  // status capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit_q <= '0;
      ret_valid_q  <= '0;
      parity_q     <= '0;
      protocol_q   <= '0;
    end else begin
      req_credit_q <= bus_req_credit;
      ret_valid_q  <= bus_ret_valid;
      parity_q     <= slice_parity_error;
      protocol_q   <= slice_protocol_error;
    end
  end

  // The init-done capture has no reset of its own. Its low value must come from the
  // slice, not from the top's reset, for the trust flag to mean anything.
  always_ff @(posedge clk) begin
    init_done_q <= slice_init_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low_q <= '0;
    end else begin
      seen_low_q <= seen_low_q | ~init_done_q;
    end
  end

  assign credit_return  = req_credit_q & seen_low_q;
  assign return_valid   = ret_valid_q & seen_low_q;
  assign slice_ready    = init_done_q & seen_low_q;
  assign parity_error   = parity_q & seen_low_q;
  assign protocol_error = protocol_q & seen_low_q;

endmodule
