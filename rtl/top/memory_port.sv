// DRAM port. Reads wait in a two-entry queue in front of the mem_req_* registers, and the
// merge pushes only while the queue has room, so mem_req_ready reaches no further than
// the output stage. Returned beats go straight on to the data buffer. They are dropped
// while the main domain is in reset or the slices are still initializing.
module memory_port
  import ulysses_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  port_open,

  // reads from the merge
  input  logic                  push,
  input  logic [LINE_W-1:0]     push_line,
  input  logic [SLOT_W-1:0]     push_slot,
  output logic                  request_space,

  // DRAM read requests
  output logic                  mem_req_valid,
  input  logic                  mem_req_ready,
  output logic [LINE_W-1:0]     mem_req_addr,
  output logic [SLOT_W-1:0]     mem_req_id,

  // DRAM line data
  input  logic                  mem_rsp_valid,
  input  logic [SLOT_W-1:0]     mem_rsp_id,
  input  logic                  mem_rsp_beat,
  input  logic [BEAT_W-1:0]     mem_rsp_data,

  // fill towards the data buffer
  output logic                  fill_valid,
  output logic [SLOT_W-1:0]     fill_slot,
  output logic                  fill_beat,
  output logic [BEAT_W-1:0]     fill_data
);

  localparam int DEPTH   = 2;
  localparam int REQUEST_W = LINE_W + SLOT_W;

  logic [REQUEST_W-1:0] push_entry;
  logic [REQUEST_W-1:0] entry_data [DEPTH];
  logic [REQUEST_W-1:0] head;
  logic [1:0]         count_q;
  logic               write_ptr_q;
  logic               read_ptr_q;
  logic               empty;
  logic               load;
  logic               write;
  logic               pop;
  logic               valid_q;
  logic [REQUEST_W-1:0] out_q;
  logic               out_clk;

  assign push_entry    = {push_line, push_slot};
  assign empty         = count_q == 2'd0;
  assign request_space = count_q < 2'(DEPTH);

  // queue entries
  assign load  = !valid_q || mem_req_ready;
  assign write = push && !(empty && load);
  assign pop   = load && !empty;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [REQUEST_W-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_ptr_q == 1'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entry_data[i] = entry_q;
  end

  assign head = empty ? push_entry : entry_data[read_ptr_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q     <= '0;
      write_ptr_q <= 1'b0;
      read_ptr_q  <= 1'b0;
    end else begin
      count_q     <= count_q + 2'(write) - 2'(pop);
      write_ptr_q <= write_ptr_q ^ write;
      read_ptr_q  <= read_ptr_q ^ pop;
    end
  end

  // output stage
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load && (push || !empty)),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= push || !empty;
    end
  end

  assign mem_req_valid = valid_q && rst_n;
  assign mem_req_addr  = out_q[SLOT_W +: LINE_W];
  assign mem_req_id    = out_q[SLOT_W-1:0];

  // line fill
  assign fill_valid = mem_rsp_valid && rst_n && port_open;
  assign fill_slot  = mem_rsp_id;
  assign fill_beat  = mem_rsp_beat;
  assign fill_data  = mem_rsp_data;

endmodule
