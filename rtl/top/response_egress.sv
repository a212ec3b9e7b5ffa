// Response egress. The rsp_* registers take either a beat of a drained line or a
// header-only response from a two-entry queue, which is passed through when empty. A
// line has the priority, so its second beat always follows the first. The merge pushes
// only while the queue has room, which keeps rsp_ready out of the merge's pick.
module response_egress
  import ulysses_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // header-only responses from the merge
  input  logic                  header_push,
  input  logic [BR_W-1:0]       header_response,
  output logic                  header_space,

  // drained lines from the data buffer
  input  logic                  line_valid,
  input  logic                  line_beat,
  input  logic [BR_W-1:0]       line_response,
  input  logic [BEAT_W-1:0]     line_data,
  output logic                  line_take,

  // router response
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [HDR_W-1:0]      rsp_hdr,
  output logic [BEAT_W-1:0]     rsp_data
);

  localparam int DEPTH = 2;

  logic              header_valid;
  logic [BR_W-1:0]   queue_head;
  logic [1:0]        count;
  logic              load;
  logic              take_header;

  logic              valid_q;
  logic [BR_W-1:0]   response_q;
  logic              data_q;
  logic              beat_q;
  logic [BEAT_W-1:0] data_beat_q;
  logic              header_clk;
  logic              data_clk;

  assign header_space = count < 2'(DEPTH);

  // output choice
  assign load        = !valid_q || rsp_ready;
  assign line_take   = load && line_valid;
  assign take_header = load && !line_valid && header_valid;

  // header queue
  pass_fifo #(
    .WIDTH                (BR_W),
    .DEPTH                (DEPTH),
    .RESET_CLOCKS_ENTRIES (1'b0)
  ) u_fifo (
    .clk        (clk),
    .reset      (!rst_n),
    .test_mode  (test_mode),
    .in_valid   (header_push),
    .in_data    (header_response),
    .head_valid (header_valid),
    .head_data  (queue_head),
    .head_take  (take_header),
    .count      (count)
  );

  // output registers
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (line_take || take_header),
    .test_enable (test_mode),
    .gated_clk   (header_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (line_take),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge header_clk) begin
    response_q <= line_take ? line_response : queue_head;
    data_q     <= line_take;
    beat_q     <= line_take && line_beat;
  end

  always_ff @(posedge data_clk) begin
    data_beat_q <= line_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= line_valid || header_valid;
    end
  end

  // header format
  always_comb begin
    rsp_hdr = '0;
    rsp_hdr[RS_ADDR_LSB + 6 +: LINE_W] = response_q[BR_LINE_LSB +: LINE_W];
    rsp_hdr[RS_KIND_LSB +: KIND_W]     = response_q[BR_KIND_LSB +: KIND_W];
    rsp_hdr[RS_NODE_LSB +: NODE_W]     = response_q[BR_NODE_LSB +: NODE_W];
    rsp_hdr[RS_TAG_LSB +: TAG_W]       = response_q[BR_TAG_LSB +: TAG_W];
    rsp_hdr[RS_HEAD_LSB +: NODE_W]     = response_q[BR_HEAD_LSB +: NODE_W];
    rsp_hdr[RS_DATA_BIT]               = data_q;
    rsp_hdr[RS_BEAT_BIT]               = beat_q;
  end

  assign rsp_valid = valid_q && rst_n;
  assign rsp_data  = data_beat_q;

endmodule
