// FIFO that passes its input straight through while it is empty. An entry is stored only
// when the consumer does not take it in the cycle it arrives, and the head is the oldest
// stored entry otherwise. Each entry is a register behind its own clock gate, without reset.
module pass_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2,
  // open the entry gates during reset too, as every gate of the slice does
  parameter bit RESET_CLOCKS_ENTRIES = 1'b1
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_mode,

  input  logic                       in_valid,
  input  logic [WIDTH-1:0]           in_data,

  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  input  logic                       head_take,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // control
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic             empty;
  logic             push;
  logic             pop;

  assign empty = (count == '0);
  assign push = in_valid && !(empty && head_take);
  assign pop = head_take && !empty;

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

  // storage
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_ptr == PTR_W'(i)) || (RESET_CLOCKS_ENTRIES && reset)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign entry[i] = data;
  end

  // head; the select is one-hot, so a pointer never reads past the last entry
  logic [WIDTH-1:0] stored_head;

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_head = stored_head | (entry[i] & {WIDTH{read_ptr == PTR_W'(i)}});
    end
  end

  assign head_valid = in_valid || !empty;
  assign head_data = empty ? in_data : stored_head;

endmodule
