// Control port crossing. The cfg_clk side registers cfg_write, cfg_addr and cfg_wdata at the
// edge that takes a request, and raises the request towards clk one edge later if cfg_req is
// still high. The clk side makes one register access from the registered copy, and the
// acknowledge returns through its own synchronizer with the read data held in the clk domain.
// cfg_ack falls only after the clk side has seen the request fall, so a new request never
// meets the old acknowledge.
module config_bridge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          test_mode,

  // control port, cfg_clk
  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  // register access, clk
  input  logic          port_open,
  output logic          reg_access,
  output logic          reg_write,
  output logic [7:0]    reg_addr,
  output logic [31:0]   reg_wdata,
  input  logic [31:0]   reg_rdata
);

  // cfg_clk side
  logic          taken_q;
  logic          request_q;
  logic          ack_q;
  logic          ack_sync;
  logic          start;
  logic          ack_rise;
  logic          hold_clk;
  logic          rdata_clk;
  logic          hold_write_q;
  logic [7:0]    hold_addr_q;
  logic [31:0]   hold_wdata_q;
  logic [31:0]   cfg_rdata_q;

  // clk side
  logic          request_sync;
  logic          done_q;
  logic          result_clk;
  logic [31:0]   result_q;

  // request and hold
  assign start = cfg_req && !taken_q && !request_q && !ack_q && !ack_sync;

  // Only a live request is acknowledged. A control reset drops cfg_req at once but acts
  // two edges later, and the transfer it cut off could else be acknowledged in between
  // and taken by the next request.
  assign ack_rise = request_q && cfg_req && ack_sync && !ack_q;

  clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write_q <= cfg_write;
    hold_addr_q  <= cfg_addr;
    hold_wdata_q <= cfg_wdata;
  end

  // A host reset pulls cfg_req low with the fields, perhaps at the very edge that takes them.
  // The request therefore crosses only if cfg_req is still high at the next edge, and fields
  // caught in that reset are never used.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      taken_q   <= 1'b0;
      request_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      taken_q <= start;
      if (taken_q && cfg_req) begin
        request_q <= 1'b1;
      end else if (ack_q && !cfg_req) begin
        request_q <= 1'b0;
      end
      if (ack_rise) begin
        ack_q <= 1'b1;
      end else if (!request_q && !ack_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // acknowledge with read data
  sync_cell u_ack_sync (
    .clk (cfg_clk),
    .d   (done_q),
    .q   (ack_sync)
  );

  clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (ack_rise),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata_q <= result_q;
  end

  assign cfg_ack   = ack_q && cfg_rst_n;
  assign cfg_rdata = cfg_rdata_q;

  // clk side access
  sync_cell u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  assign reg_access = request_sync && !done_q && port_open;
  assign reg_write  = hold_write_q;
  assign reg_addr   = hold_addr_q;
  assign reg_wdata  = hold_wdata_q;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (reg_access),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_q <= reg_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (reg_access) begin
      done_q <= 1'b1;
    end else if (!request_sync) begin
      done_q <= 1'b0;
    end
  end

endmodule
