// Reset and first wrap of the slice's 12-bit age counter, on a routed netlist
// (specification, "Metal-only ECO (release 1.5)")
//
// Runs in four states with the kit's cell models and no timing checks. Every
// other input is held low, test_mode and scan_en too, and rst_n is held low
// for the 20 cycles that power-up asks (specification, "Resets"). Checks:
//   1. each of the twelve bits is known at the end of reset;
//   2. each stays known in every cycle of the next 6,200;
//   3. bit 0 changes in every cycle once the count runs;
//   4. bit 11, the spare flop of the ECO, first changes 2,047 cycles after
//      bit 0 first does (the count reaches 2,048), and again 2,048 cycles
//      later (the wrap to 0).
// The probes (age_qn, the flops' QN nets) come from eco/window/age_probes.py.
`timescale 1ns/1ps

module age_reset_tb;

  localparam real PERIOD_NS = 0.909;
  localparam int  RESET_CYCLES = 20;
  localparam int  RUN_CYCLES = 6200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  wire  [11:0] age_qn;

  ulysses_slice dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .bus_req_valid        (1'b0),
    .bus_req_data         ('0),
    .bus_req_credit       (),
    .bus_ret_valid        (),
    .bus_ret_data         (),
    .bus_ret_credit       (1'b0),
    .slice_init_done      (),
    .slice_parity_error   (),
    .slice_protocol_error (),
    .slice_inject_parity  (1'b0),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (4'b0),
    .scan_out             ()
  );

`include "age_probes.svh"

  int errors = 0;
  int first_change [12];
  int second_change [12];
  int changes [12];
  logic [11:0] last;

  task automatic tick();
    #(PERIOD_NS / 2) clk = 1'b1;
    #(PERIOD_NS / 2) clk = 1'b0;
  endtask

  initial begin
    for (int n = 0; n < 12; n++) begin
      first_change[n] = -1;
      second_change[n] = -1;
      changes[n] = 0;
    end

    repeat (RESET_CYCLES) tick();
    for (int n = 0; n < 12; n++)
      if ($isunknown(age_qn[n])) begin
        $display("ERROR: age bit %0d unknown after %0d cycles of reset", n, RESET_CYCLES);
        errors++;
      end
    $display("after reset: age_qn = %b", age_qn);

    rst_n = 1'b1;
    last = age_qn;
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      tick();
      for (int n = 0; n < 12; n++) begin
        if ($isunknown(age_qn[n])) begin
          if (errors < 10)
            $display("ERROR: age bit %0d unknown in cycle %0d after reset", n, cycle);
          errors++;
        end else if (age_qn[n] !== last[n]) begin
          changes[n]++;
          if (first_change[n] < 0)
            first_change[n] = cycle;
          else if (second_change[n] < 0)
            second_change[n] = cycle;
        end
      end
      last = age_qn;
    end

    for (int n = 0; n < 12; n++)
      $display("bit %0d: first change in cycle %0d, second in %0d, %0d changes", n,
               first_change[n], second_change[n], changes[n]);
    if (first_change[0] < 0 || changes[0] != RUN_CYCLES - first_change[0] + 1) begin
      $display("ERROR: bit 0 does not change in every cycle of the count");
      errors++;
    end
    if (first_change[11] < 0) begin
      $display("ERROR: bit 11 never changed");
      errors++;
    end else if (first_change[11] - first_change[0] != 2047 ||
                 second_change[11] - first_change[11] != 2048) begin
      $display("ERROR: bit 11 changed in cycles %0d and %0d, expected %0d and %0d", first_change[11],
               second_change[11], first_change[0] + 2047, first_change[0] + 2047 + 2048);
      errors++;
    end
    if (errors == 0)
      $display("AGE PASS");
    else
      $display("AGE FAIL");
    $finish;
  end

endmodule
