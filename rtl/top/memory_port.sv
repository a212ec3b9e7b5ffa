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

  localparam int DEPTH = 2;
  localparam int REQUEST_W = LINE_W + SLOT_W;

  logic                 load;
  logic                 head_valid;
  logic [REQUEST_W-1:0] head;
  logic [1:0]           count;
  logic                 valid_q;
  logic [REQUEST_W-1:0] out_q;
  logic                 out_clk;

  // read queue
  assign load = !valid_q || mem_req_ready;
  assign request_space = count < 2'(DEPTH);

  pass_fifo #(
    .WIDTH                (REQUEST_W),
    .DEPTH                (DEPTH),
    .RESET_CLOCKS_ENTRIES (1'b0)
  ) u_fifo (
    .clk        (clk),
    .reset      (!rst_n),
    .test_mode  (test_mode),
    .in_valid   (push),
    .in_data    ({push_line, push_slot}),
    .head_valid (head_valid),
    .head_data  (head),
    .head_take  (load),
    .count      (count)
  );

  // output stage
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load && head_valid),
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
      valid_q <= head_valid;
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
