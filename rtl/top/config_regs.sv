// Control, status and error count registers in the clk domain
module config_regs
  import ulysses_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // register access
  input  logic                  reg_access,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,

  // control
  output logic [6:0]            slot_limit,
  output logic [SLICES-1:0]     inject_parity,

  // status and errors
  input  logic [SLICES-1:0]     slice_ready,
  input  logic                  port_open,
  input  logic [SLOT_W:0]       slots_in_use,
  input  logic [SLICES-1:0]     parity_error,
  input  logic [SLICES-1:0]     protocol_error
);

  localparam logic [6:0] SLOT_LIMIT_RESET = 7'h40;

  logic                    write;
  logic [6:0]              slot_limit_q;
  logic [SLICES-1:0]       inject_q;
  logic [SLICES-1:0][15:0] parity_count_q;
  logic [SLICES-1:0][15:0] protocol_count_q;

  assign write = reg_access && reg_write;

  // control and injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_limit_q <= SLOT_LIMIT_RESET;
      inject_q     <= '0;
    end else begin
      if (write && reg_addr == CFG_CONTROL) begin
        slot_limit_q <= reg_wdata[6:0];
      end
      inject_q <= write && reg_addr == CFG_INJECT ? reg_wdata[SLICES-1:0] : '0;
    end
  end

  assign slot_limit    = slot_limit_q;
  assign inject_parity = inject_q;

  // Error counters saturate. A write clears a counter, and an error in the same
  // cycle is still counted.
  for (genvar s = 0; s < SLICES; s++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        parity_count_q[s]   <= '0;
        protocol_count_q[s] <= '0;
      end else begin
        if (write && reg_addr == CFG_PARITY0 + 8'(4 * s)) begin
          parity_count_q[s] <= 16'(parity_error[s]);
        end else if (parity_error[s] && !(&parity_count_q[s])) begin
          parity_count_q[s] <= parity_count_q[s] + 1'b1;
        end
        if (write && reg_addr == CFG_PROTOCOL0 + 8'(4 * s)) begin
          protocol_count_q[s] <= 16'(protocol_error[s]);
        end else if (protocol_error[s] && !(&protocol_count_q[s])) begin
          protocol_count_q[s] <= protocol_count_q[s] + 1'b1;
        end
      end
    end
  end

  // read
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      CFG_ID:             reg_rdata = ID_VALUE;
      CFG_CONTROL:        reg_rdata[6:0] = slot_limit_q;
      CFG_STATUS:         reg_rdata = {17'd0, slots_in_use, 3'd0, port_open, slice_ready};
      CFG_PARITY0:        reg_rdata[15:0] = parity_count_q[0];
      CFG_PARITY0 + 4:    reg_rdata[15:0] = parity_count_q[1];
      CFG_PARITY0 + 8:    reg_rdata[15:0] = parity_count_q[2];
      CFG_PARITY0 + 12:   reg_rdata[15:0] = parity_count_q[3];
      CFG_PROTOCOL0:      reg_rdata[15:0] = protocol_count_q[0];
      CFG_PROTOCOL0 + 4:  reg_rdata[15:0] = protocol_count_q[1];
      CFG_PROTOCOL0 + 8:  reg_rdata[15:0] = protocol_count_q[2];
      CFG_PROTOCOL0 + 12: reg_rdata[15:0] = protocol_count_q[3];
      default:            reg_rdata = '0;
    endcase
  end

endmodule
