// Return side of a slice: an output FIFO in front of the station that drives the return bus.
// The station sends one entry per cycle while it holds a return credit, taking the FIFO head,
// or the incoming entry directly when the FIFO is empty. Credits start at the top's return FIFO
// depth and come back one per pulse of bus_ret_credit.
module slice_egress
  import ulysses_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_mode,

  input  logic                       in_valid,
  input  logic [BR_W-1:0]            in_data,
  output logic [$clog2(DEPTH+1)-1:0] count,

  output logic                       bus_ret_valid,
  output logic [BR_W-1:0]            bus_ret_data,
  input  logic                       bus_ret_credit
);

  localparam int CREDIT_W = $clog2(RET_CREDITS + 1);

  // credits
  logic                credit_return;
  logic [CREDIT_W-1:0] credits;
  logic                send;

  always_ff @(posedge clk) begin
    credit_return <= !reset && bus_ret_credit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_W'(RET_CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_return);
    end
  end

  // output FIFO
  logic            head_valid;
  logic [BR_W-1:0] head_data;

  assign send = (credits != '0) && head_valid;

  pass_fifo #(
    .WIDTH (BR_W),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (send),
    .count      (count)
  );

  // output station
  logic station_clk;

  clock_gate u_station_gate (
    .clk         (clk),
    .enable      (send || reset),
    .test_enable (test_mode),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    bus_ret_data <= head_data;
  end

  always_ff @(posedge clk) begin
    bus_ret_valid <= !reset && send;
  end

endmodule
