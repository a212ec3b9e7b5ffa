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

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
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

  // FIFO control
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic             empty;
  logic             push;
  logic             pop;

  assign empty = (count == '0);
  assign send = (credits != '0) && (in_valid || !empty);
  assign push = in_valid && !(empty && send);
  assign pop = send && !empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + PTR_W'(1);
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + PTR_W'(1);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // FIFO storage
  logic [BR_W-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_ptr == PTR_W'(i)) || reset),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [BR_W-1:0] data;

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign entry[i] = data;
  end

  // FIFO head; the select is one-hot, so a pointer never reads past the last entry
  logic [BR_W-1:0] head_data;

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {BR_W{read_ptr == PTR_W'(i)}});
    end
  end

  // output station
  logic station_clk;

  clock_gate u_station_gate (
    .clk         (clk),
    .enable      (send || reset),
    .test_enable (test_mode),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    bus_ret_data <= empty ? in_data : head_data;
  end

  always_ff @(posedge clk) begin
    bus_ret_valid <= !reset && send;
  end

endmodule
