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

  localparam int DEPTH = REQ_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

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

  // FIFO control
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic             empty;
  logic             push;
  logic             pop;

  assign empty = (count == '0);
  assign push = station_valid && !(empty && head_pop);
  assign pop = head_pop && !empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push);
      read_ptr <= read_ptr + PTR_W'(pop);
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  // FIFO storage
  logic [BQ_W-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_ptr == PTR_W'(i)) || reset),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [BQ_W-1:0] data;

    always_ff @(posedge entry_clk) begin
      data <= station_data;
    end

    assign entry[i] = data;
  end

  // head, passed through from the station when empty
  assign head_valid = station_valid || !empty;
  assign head_data = empty ? station_data : entry[read_ptr];

  // credit return
  always_ff @(posedge clk) begin
    bus_req_credit <= !reset && head_pop;
  end

endmodule
