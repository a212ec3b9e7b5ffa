// Data buffer. A data response takes one of 64 slots, whose header waits in a flop table
// while DRAM returns the two beats straight into the banks (beat 0 in bank 0, beat 1 in
// bank 1). Completed slots are picked round-robin into a two-line drain queue. Each bank
// reads its beat when no fill uses it, into a stage register, and a line is offered only
// when its second beat is sure to follow, so both beats leave back to back.
module data_buffer
  import ulysses_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // slot allocation
  input  logic [6:0]            slot_limit,
  output logic                  slot_available,
  output logic [SLOT_W-1:0]     free_slot,
  output logic [SLOT_W:0]       slots_in_use,
  input  logic                  slot_alloc,
  input  logic [BR_W-1:0]       alloc_response,

  // line fill
  input  logic                  fill_valid,
  input  logic [SLOT_W-1:0]     fill_slot,
  input  logic                  fill_beat,
  input  logic [BEAT_W-1:0]     fill_data,

  // line drain
  output logic                  line_valid,
  output logic                  line_beat,
  output logic [BR_W-1:0]       line_response,
  output logic [BEAT_W-1:0]     line_data,
  input  logic                  line_take
);

  localparam int SLOTS = 1 << SLOT_W;

  // header table row
  localparam int ROW_LINE_LSB = 0;
  localparam int ROW_KIND_BIT = ROW_LINE_LSB + LINE_W;
  localparam int ROW_NODE_LSB = ROW_KIND_BIT + 1;
  localparam int ROW_TAG_LSB  = ROW_NODE_LSB + NODE_W;
  localparam int ROW_HEAD_LSB = ROW_TAG_LSB + TAG_W;
  localparam int ROW_W        = ROW_HEAD_LSB + NODE_W;

  logic [SLOTS-1:0]    busy_q;
  logic [SLOTS-1:0]    seen0_q;
  logic [SLOTS-1:0]    seen1_q;
  logic [SLOT_W:0]     in_use_q;
  logic [ROW_W-1:0]    alloc_row;
  logic [ROW_W-1:0]    row_data [SLOTS];
  logic [ROW_W-1:0]    drain_row;

  logic                fill0;
  logic                fill1;

  logic [SLOTS-1:0]    complete;
  logic [SLOTS-1:0]    complete_upper;
  logic [SLOTS-1:0]    pick_candidates;
  logic [SLOT_W-1:0]   pick_slot;
  logic [SLOT_W-1:0]   pick_turn_q;
  logic                pick;

  logic                q0_valid_q;
  logic [SLOT_W-1:0]   q0_slot_q;
  logic                q0_read0_q;
  logic                q0_read1_q;
  logic                q1_valid_q;
  logic [SLOT_W-1:0]   q1_slot_q;
  logic                q1_read0_q;
  logic                q0_valid_next;
  logic [SLOT_W-1:0]   q0_slot_next;
  logic                q0_read0_next;
  logic                q0_read1_next;
  logic                q1_valid_next;
  logic [SLOT_W-1:0]   q1_slot_next;
  logic                q1_read0_next;

  logic                out_beat_q;
  logic                inflight0_q;
  logic                inflight1_q;
  logic                full0_q;
  logic                full1_q;
  logic                pending0;
  logic                pending1;
  logic                target0_valid;
  logic [SLOT_W-1:0]   target0_slot;
  logic                read0;
  logic                read1;
  logic                take0;
  logic                take1;

  logic [BEAT_W-1:0]   bank0_rdata;
  logic [BEAT_W-1:0]   bank1_rdata;
  logic [BEAT_W-1:0]   stage0_q;
  logic [BEAT_W-1:0]   stage1_q;
  logic                stage0_clk;
  logic                stage1_clk;

  // free slot search
  always_comb begin
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!busy_q[i]) begin
        free_slot = SLOT_W'(i);
      end
    end
  end

  assign slot_available = in_use_q < slot_limit && in_use_q != (SLOT_W + 1)'(SLOTS);
  assign slots_in_use   = in_use_q;

  // header table
  assign alloc_row[ROW_LINE_LSB +: LINE_W] = alloc_response[BR_LINE_LSB +: LINE_W];
  assign alloc_row[ROW_KIND_BIT]           = alloc_response[BR_KIND_LSB];
  assign alloc_row[ROW_NODE_LSB +: NODE_W] = alloc_response[BR_NODE_LSB +: NODE_W];
  assign alloc_row[ROW_TAG_LSB +: TAG_W]   = alloc_response[BR_TAG_LSB +: TAG_W];
  assign alloc_row[ROW_HEAD_LSB +: NODE_W] = alloc_response[BR_HEAD_LSB +: NODE_W];

  for (genvar i = 0; i < SLOTS; i++) begin : g_row
    logic             row_clk;
    logic [ROW_W-1:0] row_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_alloc && free_slot == SLOT_W'(i)),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= alloc_row;
    end

    assign row_data[i] = row_q;
  end

  // slot state
  assign fill0 = fill_valid && !fill_beat;
  assign fill1 = fill_valid && fill_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q   <= '0;
      seen0_q  <= '0;
      seen1_q  <= '0;
      in_use_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_alloc && free_slot == SLOT_W'(i)) begin
          busy_q[i] <= 1'b1;
        end else if (take1 && q0_slot_q == SLOT_W'(i)) begin
          busy_q[i] <= 1'b0;
        end
        if (pick && pick_slot == SLOT_W'(i)) begin
          seen0_q[i] <= 1'b0;
          seen1_q[i] <= 1'b0;
        end else if (busy_q[i] && fill_slot == SLOT_W'(i)) begin
          seen0_q[i] <= seen0_q[i] || fill0;
          seen1_q[i] <= seen1_q[i] || fill1;
        end
      end
      in_use_q <= in_use_q + (SLOT_W + 1)'(slot_alloc) - (SLOT_W + 1)'(take1);
    end
  end

  // round-robin pick of completed slots
  assign complete        = seen0_q & seen1_q;
  assign complete_upper  = complete & ({SLOTS{1'b1}} << pick_turn_q);
  assign pick_candidates = |complete_upper ? complete_upper : complete;
  assign pick            = |complete && !q1_valid_q;

  always_comb begin
    pick_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (pick_candidates[i]) begin
        pick_slot = SLOT_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_turn_q <= '0;
    end else if (pick) begin
      pick_turn_q <= pick_slot + 1'b1;
    end
  end

  // bank reads, with fill first
  assign pending0      = inflight0_q || full0_q;
  assign pending1      = inflight1_q || full1_q;
  assign target0_valid = out_beat_q ? q1_valid_q && !q1_read0_q : q0_valid_q && !q0_read0_q;
  assign target0_slot  = out_beat_q ? q1_slot_q : q0_slot_q;
  assign read0         = target0_valid && !pending0 && !fill0;
  assign read1         = q0_valid_q && !q0_read1_q && !pending1 && !fill1;

  sram_64x256 u_bank0 (
    .clk   (clk),
    .ce    (fill0 || read0),
    .we    (fill0),
    .addr  (fill0 ? fill_slot : target0_slot),
    .wdata (fill_data),
    .rdata (bank0_rdata)
  );

  sram_64x256 u_bank1 (
    .clk   (clk),
    .ce    (fill1 || read1),
    .we    (fill1),
    .addr  (fill1 ? fill_slot : q0_slot_q),
    .wdata (fill_data),
    .rdata (bank1_rdata)
  );

  // Read data is valid only in the cycle after the read, so every read is also
  // caught in a stage register in case the egress cannot take it at once.
  clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (inflight0_q),
    .test_enable (test_mode),
    .gated_clk   (stage0_clk)
  );

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (inflight1_q),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_q <= bank0_rdata;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_q <= bank1_rdata;
  end

  // offer to the egress
  assign line_valid = out_beat_q ? pending1 : pending0 && (pending1 || read1);
  assign line_beat  = out_beat_q;
  assign take0      = line_take && !out_beat_q;
  assign take1      = line_take && out_beat_q;

  always_comb begin
    if (out_beat_q) begin
      line_data = inflight1_q ? bank1_rdata : stage1_q;
    end else begin
      line_data = inflight0_q ? bank0_rdata : stage0_q;
    end
  end

  assign drain_row = row_data[q0_slot_q];

  always_comb begin
    line_response = '0;
    line_response[BR_LINE_LSB +: LINE_W] = drain_row[ROW_LINE_LSB +: LINE_W];
    line_response[BR_KIND_LSB +: KIND_W] = drain_row[ROW_KIND_BIT] ? RSP_DATA_HEAD : RSP_DATA;
    line_response[BR_NODE_LSB +: NODE_W] = drain_row[ROW_NODE_LSB +: NODE_W];
    line_response[BR_TAG_LSB +: TAG_W]   = drain_row[ROW_TAG_LSB +: TAG_W];
    line_response[BR_HEAD_LSB +: NODE_W] = drain_row[ROW_HEAD_LSB +: NODE_W];
  end

  // drain queue
  always_comb begin
    q0_valid_next = q0_valid_q;
    q0_slot_next  = q0_slot_q;
    q0_read0_next = q0_read0_q || (read0 && !out_beat_q);
    q0_read1_next = q0_read1_q || read1;
    q1_valid_next = q1_valid_q;
    q1_slot_next  = q1_slot_q;
    q1_read0_next = q1_read0_q || (read0 && out_beat_q);

    if (take1) begin
      q0_valid_next = q1_valid_q;
      q0_slot_next  = q1_slot_q;
      q0_read0_next = q1_read0_next;
      q0_read1_next = 1'b0;
      q1_valid_next = 1'b0;
      q1_read0_next = 1'b0;
    end

    if (pick && !q0_valid_next) begin
      q0_valid_next = 1'b1;
      q0_slot_next  = pick_slot;
      q0_read0_next = 1'b0;
      q0_read1_next = 1'b0;
    end else if (pick) begin
      q1_valid_next = 1'b1;
      q1_slot_next  = pick_slot;
      q1_read0_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q0_valid_q  <= 1'b0;
      q0_slot_q   <= '0;
      q0_read0_q  <= 1'b0;
      q0_read1_q  <= 1'b0;
      q1_valid_q  <= 1'b0;
      q1_slot_q   <= '0;
      q1_read0_q  <= 1'b0;
      out_beat_q  <= 1'b0;
      inflight0_q <= 1'b0;
      inflight1_q <= 1'b0;
      full0_q     <= 1'b0;
      full1_q     <= 1'b0;
    end else begin
      q0_valid_q  <= q0_valid_next;
      q0_slot_q   <= q0_slot_next;
      q0_read0_q  <= q0_read0_next;
      q0_read1_q  <= q0_read1_next;
      q1_valid_q  <= q1_valid_next;
      q1_slot_q   <= q1_slot_next;
      q1_read0_q  <= q1_read0_next;
      out_beat_q  <= take0 || (out_beat_q && !take1);
      inflight0_q <= read0;
      inflight1_q <= read1;
      full0_q     <= pending0 && !take0;
      full1_q     <= pending1 && !take1;
    end
  end

endmodule
