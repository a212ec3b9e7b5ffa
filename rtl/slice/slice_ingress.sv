// Request side of a slice: the port station, an eight-entry FIFO and the credit return.
// A request caught by the station is offered to the read slot at once when the FIFO is empty,
// so an idle slice reads it in the next cycle. Otherwise it waits in the FIFO in arrival order.
// A credit goes back to the top for every request that leaves for the read stage.
module slice_ingress
  import ulysses_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,

  input  logic            bus_req_valid,
  input  logic [BQ_W-1:0] bus_req_data,
  output logic            bus_req_credit,

  output logic            head_valid,
  output logic [BQ_W-1:0] head_data,
  input  logic            head_pop
);

  // port station
  logic            station_valid;
  logic [BQ_W-1:0] station_data;
  logic            station_clk;

  always_ff @(posedge clk) begin
    station_valid <= !reset && bus_req_valid;
  end

  clock_gate u_station_gate (
    .clk         (clk),
    .enable      (bus_req_valid || reset),
    .test_enable (test_mode),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    station_data <= bus_req_data;
  end

  // request FIFO
  pass_fifo #(
    .WIDTH (BQ_W),
    .DEPTH (REQ_CREDITS)
  ) u_fifo (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .in_valid   (station_valid),
    .in_data    (station_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_pop),
    .count      ()
  );

  // credit return
  always_ff @(posedge clk) begin
    bus_req_credit <= !reset && head_pop;
  end

endmodule
