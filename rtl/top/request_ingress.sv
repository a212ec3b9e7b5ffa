// Request ingress. Router requests enter a two-entry skid buffer behind a registered
// req_ready and leave in order towards the slice that addr[7:6] selects. Each slice
// holds eight request credits, and a head whose slice has none stalls the port.
module request_ingress
  import ulysses_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // router request
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [HDR_W-1:0]        req_data,

  // slice status and credits
  input  logic                    port_open,
  input  logic [SLICES-1:0]       credit_return,

  // launch towards the bus station
  output logic [SLICES-1:0]       launch_valid,
  output logic [BQ_W-1:0]         launch_data
);

  localparam int DEPTH    = 2;
  localparam int CREDIT_W = $clog2(REQ_CREDITS + 1);

  logic                               ready_q;
  logic [1:0]                         count_q;
  logic [1:0]                         count_next;
  logic                               write_ptr_q;
  logic                               read_ptr_q;
  logic [SLICES-1:0][CREDIT_W-1:0]    credit_q;
  logic [BQ_W-1:0]                    payload;
  logic [BQ_W-1:0]                    entry_data [DEPTH];
  logic [BQ_W-1:0]                    head;
  logic [1:0]                         head_slice;
  logic                               accept;
  logic                               launch;

  // bus format
  assign payload[BQ_LINE_LSB +: LINE_W] = req_data[RQ_ADDR_LSB + 6 +: LINE_W];
  assign payload[BQ_OP_LSB +: OP_W]     = req_data[RQ_OP_LSB +: OP_W];
  assign payload[BQ_NODE_LSB +: NODE_W] = req_data[RQ_NODE_LSB +: NODE_W];
  assign payload[BQ_TAG_LSB +: TAG_W]   = req_data[RQ_TAG_LSB +: TAG_W];

  assign req_ready = ready_q && rst_n;
  assign accept    = req_valid && req_ready;

  // skid entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic            entry_clk;
    logic [BQ_W-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_ptr_q == 1'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= payload;
    end

    assign entry_data[i] = entry_q;
  end

  // head and launch
  assign head       = entry_data[read_ptr_q];
  assign head_slice = head[BQ_LINE_LSB +: 2];
  assign launch     = count_q != 2'd0 && credit_q[head_slice] != '0;

  assign launch_data = head;

  always_comb begin
    launch_valid = '0;
    launch_valid[head_slice] = launch;
  end

  // occupancy and ready
  assign count_next = count_q + 2'(accept) - 2'(launch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q     <= '0;
      write_ptr_q <= 1'b0;
      read_ptr_q  <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      count_q     <= count_next;
      write_ptr_q <= write_ptr_q ^ accept;
      read_ptr_q  <= read_ptr_q ^ launch;
      ready_q     <= port_open && count_next < 2'd2;
    end
  end

  // request credits
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[s] <= CREDIT_W'(REQ_CREDITS);
      end else begin
        credit_q[s] <= credit_q[s] - CREDIT_W'(launch_valid[s]) + CREDIT_W'(credit_return[s]);
      end
    end
  end

endmodule
