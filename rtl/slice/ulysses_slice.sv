module ulysses_slice
  import ulysses_pkg::*;
#(
  parameter int BUSY_DEPTH = 48
) (
  input  logic                clk,
  input  logic                rst_n,

  // request bus
  input  logic                bus_req_valid,
  input  logic [BQ_W-1:0]     bus_req_data,
  output logic                bus_req_credit,

  // return bus
  output logic                bus_ret_valid,
  output logic [BR_W-1:0]     bus_ret_data,
  input  logic                bus_ret_credit,

  // status and control
  output logic                slice_init_done,
  output logic                slice_parity_error,
  output logic                slice_protocol_error,
  input  logic                slice_inject_parity,

  // test
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);
  localparam int OUT_DEPTH = 6;
  localparam int OUT_COUNT_W = $clog2(OUT_DEPTH + 1);

  // port registers
  logic reset;
  logic inject_parity;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    inject_parity <= !reset && slice_inject_parity;
  end

  // init sweep
  logic       init_active;
  logic [7:0] init_set;

  slice_init u_init (
    .clk         (clk),
    .reset       (reset),
    .init_active (init_active),
    .init_set    (init_set),
    .init_done   (slice_init_done)
  );

  // request side
  logic            head_valid;
  logic [BQ_W-1:0] head_data;
  logic            head_pop;

  slice_ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .bus_req_valid  (bus_req_valid),
    .bus_req_data   (bus_req_data),
    .bus_req_credit (bus_req_credit),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop)
  );

  // pipeline
  logic [WAYS-1:0]              sram_ce;
  logic                         sram_we;
  logic [7:0]                   sram_addr;
  logic [ENTRY_W-1:0]           sram_wdata;
  logic [WAYS-1:0][ENTRY_W-1:0] sram_rdata;
  logic                         lookup_enable;
  logic [SLICE_LINE_W-1:0]      lookup_line;
  logic [NODE_W-1:0]            lookup_node;
  logic                         busy_hit;
  logic                         busy_done_hit;
  logic                         busy_full;
  logic                         busy_update;
  logic                         busy_alloc;
  logic [SLICE_LINE_W-1:0]      busy_alloc_line;
  logic [NODE_W-1:0]            busy_alloc_head;
  logic                         busy_free;
  logic                         res_hit;
  logic                         res_insert;
  logic                         res_remove_line;
  logic                         res_remove_victim;
  logic [DIR_TAG_W-1:0]         lookup_victim_tag;
  logic                         out_valid;
  logic [BR_W-1:0]              out_data;
  logic [OUT_COUNT_W-1:0]       out_count;

  slice_pipeline #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_pipeline (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .init_active       (init_active),
    .init_set          (init_set),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .sram_ce           (sram_ce),
    .sram_we           (sram_we),
    .sram_addr         (sram_addr),
    .sram_wdata        (sram_wdata),
    .sram_rdata        (sram_rdata),
    .lookup_enable     (lookup_enable),
    .lookup_line       (lookup_line),
    .lookup_node       (lookup_node),
    .busy_hit          (busy_hit),
    .busy_done_hit     (busy_done_hit),
    .busy_full         (busy_full),
    .busy_update       (busy_update),
    .busy_alloc        (busy_alloc),
    .busy_alloc_line   (busy_alloc_line),
    .busy_alloc_head   (busy_alloc_head),
    .busy_free         (busy_free),
    .res_hit           (res_hit),
    .res_insert        (res_insert),
    .res_remove_line   (res_remove_line),
    .res_remove_victim (res_remove_victim),
    .lookup_victim_tag (lookup_victim_tag),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_count         (out_count),
    .inject_parity     (inject_parity),
    .parity_error      (slice_parity_error),
    .protocol_error    (slice_protocol_error)
  );

  // way SRAMs
  sram_256x34 u_way0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata[0])
  );

  sram_256x34 u_way1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata[1])
  );

  sram_256x34 u_way2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata[2])
  );

  sram_256x34 u_way3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata[3])
  );

  // lookup tables
  busy_table #(
    .DEPTH (BUSY_DEPTH)
  ) u_busy (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .lookup_enable (lookup_enable),
    .lookup_line   (lookup_line),
    .lookup_node   (lookup_node),
    .hit           (busy_hit),
    .done_hit      (busy_done_hit),
    .full          (busy_full),
    .update        (busy_update),
    .alloc         (busy_alloc),
    .alloc_line    (busy_alloc_line),
    .alloc_head    (busy_alloc_head),
    .free          (busy_free)
  );

  reservation_table u_reservation (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .lookup_enable     (lookup_enable),
    .lookup_line       (lookup_line),
    .lookup_node       (lookup_node),
    .lookup_victim_tag (lookup_victim_tag),
    .hit               (res_hit),
    .insert            (res_insert),
    .remove_line       (res_remove_line),
    .remove_victim     (res_remove_victim)
  );

  // return side
  slice_egress #(
    .DEPTH (OUT_DEPTH)
  ) u_egress (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .in_valid       (out_valid),
    .in_data        (out_data),
    .count          (out_count),
    .bus_ret_valid  (bus_ret_valid),
    .bus_ret_data   (bus_ret_data),
    .bus_ret_credit (bus_ret_credit)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
