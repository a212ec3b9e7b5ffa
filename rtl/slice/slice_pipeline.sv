// Directory pipeline of a slice: R reads the set of the FIFO head in all four ways, Q registers
// the read data, C decides and registers the write and the response, W writes the chosen way.
// A read starts only in a cycle with no write after a cycle with no read, so at most one write
// is pending and C takes the entry from the write register when the sets match.
// Set match, busy and reservation lookups are settled in the Q cycle from stage registers and
// the raw SRAM output, which leaves C with the way compare and the next state alone.
module slice_pipeline
  import ulysses_pkg::*;
#(
  parameter int OUT_DEPTH = 6
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_mode,

  // init sweep
  input  logic                           init_active,
  input  logic [7:0]                     init_set,

  // request FIFO head
  input  logic                           head_valid,
  input  logic [BQ_W-1:0]                head_data,
  output logic                           head_pop,

  // way SRAMs
  output logic [WAYS-1:0]                sram_ce,
  output logic                           sram_we,
  output logic [7:0]                     sram_addr,
  output logic [ENTRY_W-1:0]             sram_wdata,
  input  logic [WAYS-1:0][ENTRY_W-1:0]   sram_rdata,

  // table lookups
  output logic                           lookup_enable,
  output logic [SLICE_LINE_W-1:0]        lookup_line,
  output logic [NODE_W-1:0]              lookup_node,

  // busy table
  input  logic                           busy_hit,
  input  logic                           busy_done_hit,
  input  logic                           busy_full,
  output logic                           busy_update,
  output logic                           busy_alloc,
  output logic [SLICE_LINE_W-1:0]        busy_alloc_line,
  output logic [NODE_W-1:0]              busy_alloc_head,
  output logic                           busy_free,

  // reservation table
  input  logic                           res_hit,
  output logic                           res_insert,
  output logic                           res_remove_line,
  output logic                           res_remove_victim,
  output logic [DIR_TAG_W-1:0]           lookup_victim_tag,

  // output FIFO
  output logic                           out_valid,
  output logic [BR_W-1:0]                out_data,
  input  logic [$clog2(OUT_DEPTH+1)-1:0] out_count,

  // status
  input  logic                           inject_parity,
  output logic                           parity_error,
  output logic                           protocol_error
);

  localparam int SET_LSB = 2;
  localparam int TAG_LSB = 10;
  localparam int COUNT_W = $clog2(OUT_DEPTH + 1);
  localparam int PENDING_W = COUNT_W + 1;

  // stage valids and write strobe
  logic q_valid;
  logic c_valid;
  logic wr_go;
  logic rsp_valid;
  logic purge_valid;
  logic rsp_evict;
  logic read_go;

  // Slot control. A read also needs room in the output FIFO for its response and a purge,
  // counted behind everything still in the pipeline, since only credits may stall the output.
  logic [PENDING_W-1:0] out_pending;
  logic                 out_room;

  assign out_pending = PENDING_W'(out_count)
                     + PENDING_W'({c_valid, 1'b0})
                     + PENDING_W'({rsp_valid, 1'b0})
                     + PENDING_W'(purge_valid);
  assign out_room = (out_pending <= PENDING_W'(OUT_DEPTH - 2));
  assign read_go = head_valid && !init_active && !q_valid && !wr_go && out_room;
  assign head_pop = read_go;

  // write register; its set is the one held in the response register
  logic [LINE_W-1:0]  rsp_line;
  logic [7:0]         wr_set;
  logic [WAYS-1:0]    wr_way;
  logic [ENTRY_W-1:0] wr_entry;

  assign wr_set = rsp_line[SET_LSB +: 8];

  // SRAM port: the init sweep writes all four ways at once
  assign sram_we = init_active || wr_go;
  assign sram_ce = {WAYS{init_active || read_go}} | (wr_way & {WAYS{wr_go}});
  assign sram_addr = init_active ? init_set : (wr_go ? wr_set : head_data[BQ_LINE_LSB + SET_LSB +: 8]);
  assign sram_wdata = wr_entry & {ENTRY_W{!init_active}};

  // R to Q request register
  logic              q_clk;
  logic [LINE_W-1:0] q_line;
  logic [OP_W-1:0]   q_op;
  logic [NODE_W-1:0] q_node;
  logic [TAG_W-1:0]  q_tag;

  clock_gate u_q_gate (
    .clk         (clk),
    .enable      (read_go || reset),
    .test_enable (test_mode),
    .gated_clk   (q_clk)
  );

  always_ff @(posedge q_clk) begin
    q_line <= head_data[BQ_LINE_LSB +: LINE_W];
    q_op <= head_data[BQ_OP_LSB +: OP_W];
    q_node <= head_data[BQ_NODE_LSB +: NODE_W];
    q_tag <= head_data[BQ_TAG_LSB +: TAG_W];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      q_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      q_valid <= read_go;
      c_valid <= q_valid;
    end
  end

  logic [7:0]           q_set;
  logic [DIR_TAG_W-1:0] q_dir_tag;

  assign q_set = q_line[SET_LSB +: 8];
  assign q_dir_tag = q_line[TAG_LSB +: DIR_TAG_W];

  // lookups run in the Q cycle
  assign lookup_enable = q_valid;
  assign lookup_line = q_line[SET_LSB +: SLICE_LINE_W];
  assign lookup_node = q_node;

  // victim way
  logic [1:0]      victim_ptr;
  logic [WAYS-1:0] victim_sel;

  assign victim_sel = WAYS'(1) << victim_ptr;

  // bypass select from the write register, registered with the read data
  logic [WAYS-1:0] bypass_next;

  assign bypass_next = wr_way & {WAYS{wr_go && (wr_set == q_set)}};

  // The victim's tag is taken from the SRAM output in the Q cycle, so the reservation table
  // can match the victim's line there and C only applies the result.
  logic [DIR_TAG_W-1:0] victim_read_tag;

  always_comb begin
    victim_read_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_read_tag = victim_read_tag | (sram_rdata[w][EN_TAG_LSB +: DIR_TAG_W] & {DIR_TAG_W{victim_sel[w]}});
    end
  end

  assign lookup_victim_tag = (|(bypass_next & victim_sel)) ? wr_entry[EN_TAG_LSB +: DIR_TAG_W] : victim_read_tag;

  // Q register: read data and the bypass select
  logic                         rd_clk;
  logic [WAYS-1:0][ENTRY_W-1:0] rd_data;
  logic [WAYS-1:0]              bypass_sel;

  clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (q_valid || reset),
    .test_enable (test_mode),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= sram_rdata;
    bypass_sel <= bypass_next;
  end

  // C stage: the set as it stands after the pending write
  logic [WAYS-1:0][ENTRY_W-1:0]   way_entry;
  logic [WAYS-1:0][DIR_TAG_W-1:0] way_tag;
  logic [WAYS-1:0][1:0]           way_state;
  logic [WAYS-1:0][NODE_W-1:0]    way_head;
  logic [WAYS-1:0]                way_res;
  logic [WAYS-1:0]                way_bad;
  logic [WAYS-1:0]                way_used;
  logic [WAYS-1:0]                way_hit;
  logic [WAYS-1:0]                way_fresh;
  logic [WAYS-1:0]                way_gone;
  logic [WAYS-1:0]                way_head_is_node;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_entry[w] = bypass_sel[w] ? wr_entry : rd_data[w];
    assign way_tag[w] = way_entry[w][EN_TAG_LSB +: DIR_TAG_W];
    assign way_state[w] = way_entry[w][EN_STATE_LSB +: 2];
    assign way_head[w] = way_entry[w][EN_HEAD_LSB +: NODE_W];
    assign way_res[w] = way_entry[w][EN_RES_BIT];
    assign way_bad[w] = (^way_entry[w]) || (way_state[w] == 2'd3);
    assign way_used[w] = (way_state[w] != ST_HOME);
    assign way_fresh[w] = (way_state[w] == ST_FRESH);
    assign way_gone[w] = (way_state[w] == ST_GONE);
    assign way_hit[w] = way_used[w] && (way_tag[w] == q_dir_tag);
    assign way_head_is_node[w] = (way_head[w] == q_node);
  end

  // hit way fields, by one-hot select
  logic              parity_bad;
  logic              hit;
  logic              hit_fresh;
  logic              hit_gone;
  logic              hit_res;
  logic              hit_head_is_node;
  logic [NODE_W-1:0] hit_head;

  always_comb begin
    hit_head = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_head = hit_head | (way_head[w] & {NODE_W{way_hit[w]}});
    end
  end

  assign parity_bad = |way_bad;
  assign hit = |way_hit;
  assign hit_fresh = |(way_hit & way_fresh);
  assign hit_gone = |(way_hit & way_gone);
  assign hit_res = |(way_hit & way_res);
  assign hit_head_is_node = |(way_hit & way_head_is_node);

  // allocation way and victim
  logic [WAYS-1:0]      free_sel;
  logic [WAYS-1:0]      alloc_sel;
  logic                 all_used;
  logic [DIR_TAG_W-1:0] victim_tag;
  logic [NODE_W-1:0]    victim_head;

  assign free_sel = ~way_used & (way_used + WAYS'(1));
  assign all_used = &way_used;
  assign alloc_sel = all_used ? victim_sel : free_sel;

  always_comb begin
    victim_tag = '0;
    victim_head = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_tag = victim_tag | (way_tag[w] & {DIR_TAG_W{victim_sel[w]}});
      victim_head = victim_head | (way_head[w] & {NODE_W{victim_sel[w]}});
    end
  end

  // opcode
  logic op_read_shared;
  logic op_read_owned;
  logic op_load_linked;
  logic op_store_cond;
  logic op_writeback;
  logic op_purge_done;
  logic op_unknown;
  logic op_prepend;

  assign op_read_shared = (q_op == OP_READ_SHARED);
  assign op_read_owned = (q_op == OP_READ_OWNED);
  assign op_load_linked = (q_op == OP_LOAD_LINKED);
  assign op_store_cond = (q_op == OP_STORE_COND);
  assign op_writeback = (q_op == OP_WRITEBACK);
  assign op_purge_done = (q_op == OP_PURGE_DONE);
  assign op_unknown = (q_op[2:1] == 2'b11);
  assign op_prepend = op_read_shared || op_read_owned || op_load_linked;

  // decision, in priority order
  logic protocol_case;
  logic done_case;
  logic parity_case;
  logic busy_case;
  logic lookup_case;
  logic miss;
  logic retry_full;
  logic allocate;
  logic evict;
  logic prepend_hit;
  logic sc_success;
  logic wb_free;
  logic entry_changes;
  logic write;

  assign protocol_case = op_unknown || (op_purge_done && !busy_done_hit);
  assign done_case = op_purge_done && busy_done_hit;
  assign parity_case = !op_unknown && !op_purge_done && parity_bad;
  assign busy_case = !op_unknown && !op_purge_done && !parity_bad && busy_hit;
  assign lookup_case = !op_unknown && !op_purge_done && !parity_bad && !busy_hit;

  assign miss = lookup_case && op_prepend && !hit;
  assign retry_full = miss && all_used && busy_full;
  assign allocate = miss && !retry_full;
  assign evict = allocate && all_used;
  assign prepend_hit = lookup_case && op_prepend && hit;
  assign sc_success = lookup_case && op_store_cond && hit && hit_res && res_hit;
  assign wb_free = lookup_case && op_writeback && hit_gone && hit_head_is_node;

  // a hit is written only when it changes the entry
  always_comb begin
    if (op_read_owned) begin
      entry_changes = !hit_head_is_node || hit_fresh || hit_res;
    end else if (op_load_linked) begin
      entry_changes = !hit_head_is_node || !hit_res;
    end else begin
      entry_changes = !hit_head_is_node;
    end
  end

  assign write = allocate || sc_success || wb_free || (prepend_hit && entry_changes);

  // parity injection, spent on the next request write
  logic inject_armed;

  always_ff @(posedge clk) begin
    inject_armed <= !reset && ((inject_armed && !(c_valid && write)) || inject_parity);
  end

  // next entry
  logic [1:0]         new_state;
  logic               new_res;
  logic [ENTRY_W-2:0] new_body;
  logic               new_parity;
  logic [ENTRY_W-1:0] new_entry;
  logic [WAYS-1:0]    new_way;
  logic               request_parity;

  assign new_state[1] = op_read_owned || op_store_cond || hit_gone;
  assign new_state[0] = !op_read_owned && !op_store_cond && (allocate || hit_fresh);
  assign new_res = op_load_linked || (op_read_shared && hit_res);
  assign new_body = wb_free ? '0 : {new_res, q_node, new_state, q_dir_tag};

  // Parity of the tag and head is taken from the request register, so only the state and
  // reserved bits are added late.
  assign request_parity = ^{q_node, q_dir_tag};
  assign new_parity = (wb_free ? 1'b0 : (request_parity ^ new_state[1] ^ new_state[0] ^ new_res)) ^ inject_armed;
  assign new_entry = {new_parity, new_body};
  assign new_way = allocate ? alloc_sel : way_hit;

  // response
  logic [KIND_W-1:0] kind;
  logic [NODE_W-1:0] head_field;

  always_comb begin
    head_field = '0;
    if (protocol_case) begin
      kind = RSP_ERROR;
      head_field = ERR_PROTOCOL;
    end else if (done_case) begin
      kind = RSP_DONE_ACK;
    end else if (parity_case) begin
      kind = RSP_ERROR;
      head_field = ERR_PARITY;
    end else if (busy_case) begin
      kind = op_writeback ? RSP_WB_STALE : RSP_RETRY;
    end else if (retry_full) begin
      kind = RSP_RETRY;
    end else if (allocate) begin
      kind = RSP_DATA;
    end else if (prepend_hit) begin
      kind = hit_fresh ? RSP_DATA_HEAD : RSP_HEAD;
      head_field = hit_head;
    end else if (sc_success) begin
      kind = RSP_SC_OK;
      head_field = hit_head;
    end else if (op_store_cond) begin
      kind = RSP_SC_FAIL;
    end else if (wb_free) begin
      kind = RSP_WB_ACK;
    end else begin
      kind = RSP_WB_STALE;
    end
  end

  // table updates
  assign busy_update = c_valid;
  assign busy_alloc = c_valid && evict;
  assign busy_alloc_line = {victim_tag, q_set};
  assign busy_alloc_head = victim_head;
  assign busy_free = c_valid && done_case;
  assign res_insert = c_valid && op_load_linked && (allocate || prepend_hit);
  assign res_remove_line = c_valid && ((op_read_owned && prepend_hit) || sc_success || wb_free);
  assign res_remove_victim = c_valid && evict;

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_ptr <= '0;
    end else if (c_valid && evict) begin
      victim_ptr <= victim_ptr + 2'd1;
    end
  end

  // C register: write and response
  logic                 c_clk;
  logic [KIND_W-1:0]    rsp_kind;
  logic [NODE_W-1:0]    rsp_node;
  logic [TAG_W-1:0]     rsp_tag;
  logic [NODE_W-1:0]    rsp_head;
  logic [DIR_TAG_W-1:0] rsp_victim_tag;
  logic [NODE_W-1:0]    rsp_victim_head;

  clock_gate u_c_gate (
    .clk         (clk),
    .enable      (c_valid || reset),
    .test_enable (test_mode),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    wr_way <= new_way;
    wr_entry <= new_entry;
    rsp_line <= q_line;
    rsp_kind <= kind;
    rsp_node <= q_node;
    rsp_tag <= q_tag;
    rsp_head <= head_field;
    rsp_evict <= evict;
    rsp_victim_tag <= victim_tag;
    rsp_victim_head <= victim_head;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_go <= 1'b0;
      rsp_valid <= 1'b0;
      purge_valid <= 1'b0;
      parity_error <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      wr_go <= c_valid && write;
      rsp_valid <= c_valid;
      purge_valid <= rsp_valid && rsp_evict;
      parity_error <= c_valid && parity_case;
      protocol_error <= c_valid && protocol_case;
    end
  end

  // W: the response, then the purge of an evicted head
  logic [BR_W-1:0] response_word;
  logic [BR_W-1:0] purge_word;

  assign response_word = {rsp_head, rsp_tag, rsp_node, rsp_kind, rsp_line};
  assign purge_word = {rsp_victim_head, TAG_W'(0), rsp_victim_head, RSP_PURGE, rsp_victim_tag, rsp_line[TAG_LSB-1:0]};
  assign out_valid = rsp_valid || purge_valid;
  assign out_data = purge_valid ? purge_word : response_word;

endmodule
