// Live LOAD_LINKED reservations of the slice, one (line, node) pair per entry.
// A node holds at most one entry: its next LOAD_LINKED overwrites it, else it takes the lowest
// free entry. With the table full it enters nothing if its line already has an entry, and
// otherwise takes the entry under the round-robin pointer. Entries for a line are removed when
// the line is written by READ_OWNED, a successful STORE_COND, a freeing WRITEBACK or an eviction.
// Lookups run in the Q stage and changes land at the C stage edge, as in the busy table.
module reservation_table
  import ulysses_pkg::*;
#(
  parameter int DEPTH = RES_DEPTH
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,

  // lookup, Q stage; the line and node stay valid through the C stage
  input  logic                    lookup_enable,
  input  logic [SLICE_LINE_W-1:0] lookup_line,
  input  logic [NODE_W-1:0]       lookup_node,
  input  logic [DIR_TAG_W-1:0]    lookup_victim_tag,

  // lookup result, C stage
  output logic                    hit,

  // update, C stage
  input  logic                    insert,
  input  logic                    remove_line,
  input  logic                    remove_victim
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int SET_W = SLICE_LINE_W - DIR_TAG_W;

  logic                    valid [DEPTH];
  logic [SLICE_LINE_W-1:0] line [DEPTH];
  logic [NODE_W-1:0]       node [DEPTH];

  // lookup
  logic [SLICE_LINE_W-1:0] victim_line;
  logic [DEPTH-1:0]        line_match;
  logic [DEPTH-1:0]        node_match;
  logic [DEPTH-1:0]        victim_match;
  logic [DEPTH-1:0]        unused_entry;
  logic [INDEX_W-1:0]      replace_ptr;
  logic [DEPTH-1:0]        replace_sel;

  assign victim_line = {lookup_victim_tag, lookup_line[SET_W-1:0]};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      unused_entry[i] = !valid[i];
      line_match[i] = valid[i] && (line[i] == lookup_line);
      node_match[i] = valid[i] && (node[i] == lookup_node);
      victim_match[i] = valid[i] && (line[i] == victim_line);
      replace_sel[i] = (replace_ptr == INDEX_W'(i));
    end
  end

  // Entry for a LOAD_LINKED, as the table stands now. A full table that already holds the
  // line takes nothing, so contenders for one line cannot replace each other's entries.
  logic [DEPTH-1:0] keep_free;
  logic [DEPTH-1:0] keep_sel;
  logic             keep_replace;

  assign keep_free = unused_entry & (~unused_entry + DEPTH'(1));
  assign keep_replace = !(|node_match) && !(|unused_entry) && !(|line_match);

  always_comb begin
    if (|node_match) begin
      keep_sel = node_match;
    end else if (|unused_entry) begin
      keep_sel = keep_free;
    end else if (|line_match) begin
      keep_sel = '0;
    end else begin
      keep_sel = replace_sel;
    end
  end

  // entry for a LOAD_LINKED that evicts, chosen after the victim's entries are removed
  logic [DEPTH-1:0] evict_node;
  logic [DEPTH-1:0] evict_unused;
  logic [DEPTH-1:0] evict_line;
  logic [DEPTH-1:0] evict_free;
  logic [DEPTH-1:0] evict_sel;
  logic             evict_replace;

  assign evict_node = node_match & ~victim_match;
  assign evict_unused = unused_entry | victim_match;
  assign evict_line = line_match & ~victim_match;
  assign evict_free = evict_unused & (~evict_unused + DEPTH'(1));
  assign evict_replace = !(|evict_node) && !(|evict_unused) && !(|evict_line);

  always_comb begin
    if (|evict_node) begin
      evict_sel = evict_node;
    end else if (|evict_unused) begin
      evict_sel = evict_free;
    end else if (|evict_line) begin
      evict_sel = '0;
    end else begin
      evict_sel = replace_sel;
    end
  end

  // lookup registers
  logic             lookup_clk;
  logic [DEPTH-1:0] line_match_q;
  logic [DEPTH-1:0] victim_match_q;
  logic [DEPTH-1:0] keep_sel_q;
  logic [DEPTH-1:0] evict_sel_q;
  logic             keep_replace_q;
  logic             evict_replace_q;

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_enable || reset),
    .test_enable (test_mode),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    hit <= |(line_match & node_match);
    line_match_q <= line_match;
    victim_match_q <= victim_match;
    keep_sel_q <= keep_sel;
    evict_sel_q <= evict_sel;
    keep_replace_q <= keep_replace;
    evict_replace_q <= evict_replace;
  end

  // C stage choice
  logic [DEPTH-1:0] insert_sel;
  logic             insert_replace;

  assign insert_sel = remove_victim ? evict_sel_q : keep_sel_q;
  assign insert_replace = remove_victim ? evict_replace_q : keep_replace_q;

  // replacement pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      replace_ptr <= '0;
    end else if (insert && insert_replace) begin
      replace_ptr <= replace_ptr + INDEX_W'(1);
    end
  end

  // entries; a removal never names the line being entered, so the insert wins
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                    entry_set;
    logic                    entry_clear;
    logic                    entry_clk;
    logic                    entry_valid;
    logic [SLICE_LINE_W-1:0] entry_line;
    logic [NODE_W-1:0]       entry_node;

    assign entry_set = insert && insert_sel[i];
    assign entry_clear = (remove_line && line_match_q[i]) || (remove_victim && victim_match_q[i]);

    always_ff @(posedge clk) begin
      entry_valid <= !reset && (entry_set || (entry_valid && !entry_clear));
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_set || reset),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_line <= lookup_line;
      entry_node <= lookup_node;
    end

    assign valid[i] = entry_valid;
    assign line[i] = entry_line;
    assign node[i] = entry_node;
  end

endmodule
