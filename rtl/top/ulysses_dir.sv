module ulysses_dir
  import ulysses_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_clk,
  input  logic                cfg_rst_n,

  // router request
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [HDR_W-1:0]    req_data,

  // router response
  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [HDR_W-1:0]    rsp_hdr,
  output logic [BEAT_W-1:0]   rsp_data,

  // DRAM read requests
  output logic                mem_req_valid,
  input  logic                mem_req_ready,
  output logic [LINE_W-1:0]   mem_req_addr,
  output logic [SLOT_W-1:0]   mem_req_id,

  // DRAM line data
  input  logic                mem_rsp_valid,
  input  logic [SLOT_W-1:0]   mem_rsp_id,
  input  logic                mem_rsp_beat,
  input  logic [BEAT_W-1:0]   mem_rsp_data,

  // control port, cfg_clk
  input  logic                cfg_req,
  input  logic                cfg_write,
  input  logic [7:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,

  // test; scan_in/out[3:0] are clk chains, [4] the cfg_clk chain, [20:5] the slices' chains
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [20:0]         scan_in,
  output logic [20:0]         scan_out
);

  // resets
  logic core_rst_n;
  logic cfg_core_rst_n;

  reset_sync u_main_reset (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .pin_rst_n (cfg_rst_n),
    .rst_n     (cfg_core_rst_n)
  );

  // request path
  logic                          port_open;
  logic [SLICES-1:0]             slice_ready;
  logic [SLICES-1:0]             credit_return;
  logic [SLICES-1:0]             launch_valid;
  logic [BQ_W-1:0]               launch_data;

  assign port_open = &slice_ready;

  request_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .port_open     (port_open),
    .credit_return (credit_return),
    .launch_valid  (launch_valid),
    .launch_data   (launch_data)
  );

  // bus stations and slices
  logic [SLICES-1:0]             return_valid;
  logic [SLICES-1:0][BR_W-1:0]   return_data;
  logic [SLICES-1:0]             return_pop;
  logic [SLICES-1:0]             inject_parity;
  logic [SLICES-1:0]             parity_error;
  logic [SLICES-1:0]             protocol_error;

  logic [SLICES-1:0]             slice_rst_n;
  logic [SLICES-1:0]             bus_req_valid;
  logic [BQ_W-1:0]               bus_req_data;
  logic [SLICES-1:0]             bus_req_credit;
  logic [SLICES-1:0]             bus_ret_valid;
  logic [SLICES-1:0][BR_W-1:0]   bus_ret_data;
  logic [SLICES-1:0]             bus_ret_credit;
  logic [SLICES-1:0]             slice_init_done;
  logic [SLICES-1:0]             slice_parity_error;
  logic [SLICES-1:0]             slice_protocol_error;
  logic [SLICES-1:0]             slice_inject_parity;

  bus_station u_station (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .launch_valid         (launch_valid),
    .launch_data          (launch_data),
    .credit_return        (credit_return),
    .return_valid         (return_valid),
    .return_data          (return_data),
    .return_pop           (return_pop),
    .inject_parity        (inject_parity),
    .slice_ready          (slice_ready),
    .parity_error         (parity_error),
    .protocol_error       (protocol_error),
    .slice_rst_n          (slice_rst_n),
    .bus_req_valid        (bus_req_valid),
    .bus_req_data         (bus_req_data),
    .bus_req_credit       (bus_req_credit),
    .bus_ret_valid        (bus_ret_valid),
    .bus_ret_data         (bus_ret_data),
    .bus_ret_credit       (bus_ret_credit),
    .slice_init_done      (slice_init_done),
    .slice_parity_error   (slice_parity_error),
    .slice_protocol_error (slice_protocol_error),
    .slice_inject_parity  (slice_inject_parity)
  );

  ulysses_slice u_slice0 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[0]),
    .bus_req_valid        (bus_req_valid[0]),
    .bus_req_data         (bus_req_data),
    .bus_req_credit       (bus_req_credit[0]),
    .bus_ret_valid        (bus_ret_valid[0]),
    .bus_ret_data         (bus_ret_data[0]),
    .bus_ret_credit       (bus_ret_credit[0]),
    .slice_init_done      (slice_init_done[0]),
    .slice_parity_error   (slice_parity_error[0]),
    .slice_protocol_error (slice_protocol_error[0]),
    .slice_inject_parity  (slice_inject_parity[0]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[8:5]),
    .scan_out             (scan_out[8:5])
  );

  ulysses_slice u_slice1 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[1]),
    .bus_req_valid        (bus_req_valid[1]),
    .bus_req_data         (bus_req_data),
    .bus_req_credit       (bus_req_credit[1]),
    .bus_ret_valid        (bus_ret_valid[1]),
    .bus_ret_data         (bus_ret_data[1]),
    .bus_ret_credit       (bus_ret_credit[1]),
    .slice_init_done      (slice_init_done[1]),
    .slice_parity_error   (slice_parity_error[1]),
    .slice_protocol_error (slice_protocol_error[1]),
    .slice_inject_parity  (slice_inject_parity[1]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[12:9]),
    .scan_out             (scan_out[12:9])
  );

  ulysses_slice u_slice2 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[2]),
    .bus_req_valid        (bus_req_valid[2]),
    .bus_req_data         (bus_req_data),
    .bus_req_credit       (bus_req_credit[2]),
    .bus_ret_valid        (bus_ret_valid[2]),
    .bus_ret_data         (bus_ret_data[2]),
    .bus_ret_credit       (bus_ret_credit[2]),
    .slice_init_done      (slice_init_done[2]),
    .slice_parity_error   (slice_parity_error[2]),
    .slice_protocol_error (slice_protocol_error[2]),
    .slice_inject_parity  (slice_inject_parity[2]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[16:13]),
    .scan_out             (scan_out[16:13])
  );

  ulysses_slice u_slice3 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[3]),
    .bus_req_valid        (bus_req_valid[3]),
    .bus_req_data         (bus_req_data),
    .bus_req_credit       (bus_req_credit[3]),
    .bus_ret_valid        (bus_ret_valid[3]),
    .bus_ret_data         (bus_ret_data[3]),
    .bus_ret_credit       (bus_ret_credit[3]),
    .slice_init_done      (slice_init_done[3]),
    .slice_parity_error   (slice_parity_error[3]),
    .slice_protocol_error (slice_protocol_error[3]),
    .slice_inject_parity  (slice_inject_parity[3]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[20:17]),
    .scan_out             (scan_out[20:17])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[4:0] = '0;

  // response merge
  logic                          header_space;
  logic                          header_push;
  logic [BR_W-1:0]               response;
  logic                          slot_available;
  logic                          request_space;
  logic                          slot_alloc;

  response_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .return_valid   (return_valid),
    .return_data    (return_data),
    .return_pop     (return_pop),
    .response       (response),
    .header_space   (header_space),
    .header_push    (header_push),
    .slot_available (slot_available),
    .request_space  (request_space),
    .slot_alloc     (slot_alloc)
  );

  // data buffer and DRAM port
  logic [6:0]                    slot_limit;
  logic [SLOT_W-1:0]             free_slot;
  logic [SLOT_W:0]               slots_in_use;
  logic                          fill_valid;
  logic [SLOT_W-1:0]             fill_slot;
  logic                          fill_beat;
  logic [BEAT_W-1:0]             fill_data;
  logic                          line_valid;
  logic                          line_beat;
  logic [BR_W-1:0]               line_response;
  logic [BEAT_W-1:0]             line_data;
  logic                          line_take;

  data_buffer u_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .slot_limit     (slot_limit),
    .slot_available (slot_available),
    .free_slot      (free_slot),
    .slots_in_use   (slots_in_use),
    .slot_alloc     (slot_alloc),
    .alloc_response (response),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .line_valid     (line_valid),
    .line_beat      (line_beat),
    .line_response  (line_response),
    .line_data      (line_data),
    .line_take      (line_take)
  );

  memory_port u_memory (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .port_open     (port_open),
    .push          (slot_alloc),
    .push_line     (response[BR_LINE_LSB +: LINE_W]),
    .push_slot     (free_slot),
    .request_space (request_space),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_addr  (mem_req_addr),
    .mem_req_id    (mem_req_id),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_id    (mem_rsp_id),
    .mem_rsp_beat  (mem_rsp_beat),
    .mem_rsp_data  (mem_rsp_data),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data)
  );

  // response egress
  response_egress u_egress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .header_push     (header_push),
    .header_response (response),
    .header_space    (header_space),
    .line_valid      (line_valid),
    .line_beat       (line_beat),
    .line_response   (line_response),
    .line_data       (line_data),
    .line_take       (line_take),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_hdr         (rsp_hdr),
    .rsp_data        (rsp_data)
  );

  // control port
  logic                          reg_access;
  logic                          reg_write;
  logic [7:0]                    reg_addr;
  logic [31:0]                   reg_wdata;
  logic [31:0]                   reg_rdata;

  config_bridge u_config_bridge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_core_rst_n),
    .test_mode  (test_mode),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .port_open  (port_open),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  config_regs u_config_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .slot_limit     (slot_limit),
    .inject_parity  (inject_parity),
    .slice_ready    (slice_ready),
    .port_open      (port_open),
    .slots_in_use   (slots_in_use),
    .parity_error   (parity_error),
    .protocol_error (protocol_error)
  );

endmodule
