// Lines evicted from the directory whose purge is still outstanding, with the purged head.
// The request in the Q stage is looked up against every entry, and the result, the lowest free
// entry and the entry that its PURGE_DONE would free are registered for the C stage.
// The C stage then allocates or frees one entry, which the next request's lookup already sees.
module busy_table
  import ulysses_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,

  // lookup, Q stage
  input  logic                    lookup_enable,
  input  logic [SLICE_LINE_W-1:0] lookup_line,
  input  logic [NODE_W-1:0]       lookup_node,

  // lookup result, C stage
  output logic                    hit,
  output logic                    done_hit,
  output logic                    full,

  // update, C stage
  input  logic                    update,
  input  logic                    alloc,
  input  logic [SLICE_LINE_W-1:0] alloc_line,
  input  logic [NODE_W-1:0]       alloc_head,
  input  logic                    free
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic                    valid [DEPTH];
  logic [SLICE_LINE_W-1:0] line [DEPTH];
  logic [NODE_W-1:0]       head [DEPTH];

  // CAM lookup
  logic [DEPTH-1:0]   line_match;
  logic [DEPTH-1:0]   done_match;
  logic [DEPTH-1:0]   in_use;
  logic [INDEX_W-1:0] free_index;
  logic [INDEX_W-1:0] done_index;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      in_use[i] = valid[i];
      line_match[i] = valid[i] && (line[i] == lookup_line);
      done_match[i] = line_match[i] && (head[i] == lookup_node);
    end
  end

  // lowest free entry
  always_comb begin
    free_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!in_use[i]) begin
        free_index = INDEX_W'(i);
      end
    end
  end

  // a line is held at most once, so the match is one-hot
  always_comb begin
    done_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      done_index = done_index | (INDEX_W'(i) & {INDEX_W{done_match[i]}});
    end
  end

  // lookup registers
  logic               lookup_clk;
  logic [INDEX_W-1:0] free_index_q;
  logic [INDEX_W-1:0] done_index_q;

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_enable || reset),
    .test_enable (test_mode),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    hit <= |line_match;
    done_hit <= |done_match;
    full <= &in_use;
    free_index_q <= free_index;
    done_index_q <= done_index;
  end

  // The free entry is clocked whenever C holds a request, and alloc only decides its valid bit.
  // This keeps the late allocate decision off the clock gate enables.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_candidate;
    logic entry_free;
    logic entry_clk;

    assign entry_candidate = update && !full && (free_index_q == INDEX_W'(i));
    assign entry_free = free && (done_index_q == INDEX_W'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_candidate || entry_free || reset),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic                    entry_valid;
    logic [SLICE_LINE_W-1:0] entry_line;
    logic [NODE_W-1:0]       entry_head;

    always_ff @(posedge entry_clk) begin
      entry_valid <= !reset && alloc;
      entry_line <= alloc_line;
      entry_head <= alloc_head;
    end

    assign valid[i] = entry_valid;
    assign line[i] = entry_line;
    assign head[i] = entry_head;
  end

endmodule
