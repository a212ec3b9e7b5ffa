// Response merge. Each slice's return bus feeds a six-entry FIFO that is passed straight
// through when empty, and each pop returns a credit to the slice. A round-robin pick takes
// one head per cycle among those that can move: header-only responses go to the egress,
// and data responses take a data-buffer slot and a DRAM read.
module response_merge
  import ulysses_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // return buses
  input  logic [SLICES-1:0]             return_valid,
  input  logic [SLICES-1:0][BR_W-1:0]   return_data,
  output logic [SLICES-1:0]             return_pop,

  // picked response
  output logic [BR_W-1:0]               response,

  // header-only responses to the egress
  input  logic                          header_space,
  output logic                          header_push,

  // data responses to the data buffer and the DRAM port
  input  logic                          slot_available,
  input  logic                          request_space,
  output logic                          slot_alloc
);

  localparam int DEPTH   = RET_CREDITS;
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [SLICES-1:0]             head_valid;
  logic [SLICES-1:0][BR_W-1:0]   head_data;
  logic [SLICES-1:0]             head_has_data;
  logic [SLICES-1:0]             eligible;
  logic                          data_ok;
  logic [1:0]                    turn_q;
  logic [1:0]                    pick;
  logic                          picked;

  // return FIFOs
  for (genvar s = 0; s < SLICES; s++) begin : g_fifo
    logic [PTR_W-1:0]   write_ptr_q;
    logic [PTR_W-1:0]   read_ptr_q;
    logic [COUNT_W-1:0] count_q;
    logic [BR_W-1:0]    entry_data [DEPTH];
    logic [BR_W-1:0]    fifo_head;
    logic               empty;
    logic               write;

    assign empty = count_q == '0;
    assign write = return_valid[s] && !(empty && return_pop[s]);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic            entry_clk;
      logic [BR_W-1:0] entry_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write && write_ptr_q == PTR_W'(i)),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= return_data[s];
      end

      assign entry_data[i] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr_q <= '0;
        read_ptr_q  <= '0;
        count_q     <= '0;
      end else begin
        if (write) begin
          write_ptr_q <= write_ptr_q == PTR_W'(DEPTH - 1) ? '0 : write_ptr_q + 1'b1;
        end
        if (return_pop[s] && !empty) begin
          read_ptr_q <= read_ptr_q == PTR_W'(DEPTH - 1) ? '0 : read_ptr_q + 1'b1;
        end
        count_q <= count_q + COUNT_W'(write) - COUNT_W'(return_pop[s] && !empty);
      end
    end

    // six entries, so the pointer is decoded rather than used as an index
    always_comb begin
      fifo_head = entry_data[0];
      for (int i = 1; i < DEPTH; i++) begin
        if (read_ptr_q == PTR_W'(i)) begin
          fifo_head = entry_data[i];
        end
      end
    end

    assign head_valid[s]    = !empty || return_valid[s];
    assign head_data[s]     = empty ? return_data[s] : fifo_head;
    assign head_has_data[s] = kind_has_data(head_data[s][BR_KIND_LSB +: KIND_W]);
    assign eligible[s]      = head_valid[s] && (head_has_data[s] ? data_ok : header_space);
  end

  assign data_ok = slot_available && request_space;

  // round-robin pick
  always_comb begin
    pick   = turn_q;
    picked = 1'b0;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (eligible[turn_q + 2'(k)]) begin
        pick   = turn_q + 2'(k);
        picked = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= '0;
    end else if (picked) begin
      turn_q <= pick + 2'd1;
    end
  end

  always_comb begin
    return_pop = '0;
    return_pop[pick] = picked;
  end

  assign response    = head_data[pick];
  assign header_push = picked && !head_has_data[pick];
  assign slot_alloc  = picked && head_has_data[pick];

endmodule
