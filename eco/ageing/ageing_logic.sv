// Logic that the ageing ECO adds to the released slice's reservation table. It takes the
// released table's lookup result for a LOAD_LINKED that does not evict where it enters the
// lookup registers and hands it on, changed only where the table holds no free entry for the
// LOAD_LINKED and an entry has aged: then the lowest aged entry is chosen and the pointer
// stays. The sign-off's equivalence check proves the slice with it equal to the patched RTL.
module ageing_logic #(
  parameter int DEPTH = 8,
  parameter int AGE_COUNT_W = 11
) (
  input  logic             clk,
  input  logic             reset_n,

  // released table, per entry
  input  logic [DEPTH-1:0] valid_n,
  input  logic [DEPTH-1:0] entry_write,

  // released lookup results, Q stage
  input  logic [DEPTH-1:0] keep_sel_in,
  input  logic             keep_replace_in,

  // to the lookup registers
  output logic [DEPTH-1:0] keep_sel_out,
  output logic             keep_replace_out
);

  // age counter and entry ages
  logic [AGE_COUNT_W-1:0] age_count;
  logic                   age_tick;
  logic [DEPTH-1:0]       entry_mark;
  logic [DEPTH-1:0]       entry_aged;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age_count <= '0;
    end else begin
      age_count <= age_count + AGE_COUNT_W'(1);
    end
  end

  assign age_tick = &age_count;

  // entry_write is the entry's clock-gate enable, which the main reset also raises
  for (genvar i = 0; i < DEPTH; i++) begin : g_age
    always_ff @(posedge clk) begin
      if (entry_write[i]) begin
        entry_mark[i] <= 1'b0;
        entry_aged[i] <= 1'b0;
      end else if (age_tick) begin
        entry_mark[i] <= 1'b1;
        entry_aged[i] <= entry_aged[i] || entry_mark[i];
      end
    end
  end

  // A released choice of the pointer (replace) or of nothing (no entry selected) means that
  // the LOAD_LINKED found no entry of its own node and no free entry.
  logic [DEPTH-1:0] aged_entry;
  logic [DEPTH-1:0] lowest_aged;
  logic             keep_full;
  logic             take_aged;

  assign aged_entry = ~valid_n & entry_aged;
  assign lowest_aged = aged_entry & (~aged_entry + DEPTH'(1));
  assign keep_full = keep_replace_in || !(|keep_sel_in);
  assign take_aged = keep_full && |aged_entry;
  assign keep_sel_out = take_aged ? lowest_aged : keep_sel_in;
  assign keep_replace_out = keep_replace_in && !(|aged_entry);

endmodule
