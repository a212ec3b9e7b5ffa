// Scan shift test of a placed netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARGIN = 64;
  localparam real PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode: both clocks at 10 ns, every other input held
`ifdef SCAN_TOP
  ulysses_dir dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_clk       (clk),
    .cfg_rst_n     (1'b1),
    .req_valid     (1'b0),
    .req_ready     (),
    .req_data      ('0),
    .rsp_valid     (),
    .rsp_ready     (1'b0),
    .rsp_hdr       (),
    .rsp_data      (),
    .mem_req_valid (),
    .mem_req_ready (1'b0),
    .mem_req_addr  (),
    .mem_req_id    (),
    .mem_rsp_valid (1'b0),
    .mem_rsp_id    ('0),
    .mem_rsp_beat  (1'b0),
    .mem_rsp_data  ('0),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  ulysses_slice dut (
    .clk                  (clk),
    .rst_n                (1'b1),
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
    .test_mode            (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );
`endif

  // chain lengths and polarity, as traced from the netlist
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int longest = 0;
  int errors = 0;

  initial begin
    int value;

    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), length[n]) || length[n] < 1) begin
        $display("ERROR: no length given for chain %0d", n);
        errors++;
      end
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", n), value));
      invert[n] = (value != 0);
      if (length[n] > longest)
        longest = length[n];
    end

    // A new bit enters every chain each cycle. From the chain's length on,
    // scan_out shows the bit that entered that many cycles earlier.
    for (int cycle = 1; cycle <= longest + MARGIN; cycle++) begin
      #(PERIOD_NS / 4);
      for (int n = 0; n < CHAINS; n++) begin
        scan_in[n] = 1'($urandom_range(1));
        pattern[n].push_back(scan_in[n]);
      end
      #(PERIOD_NS / 4);
      clk = 1'b1;
      #(PERIOD_NS / 4);
      for (int n = 0; n < CHAINS; n++) begin
        if (length[n] < 1 || cycle < length[n])
          continue;
        checked[n]++;
        if (scan_out[n] !== (pattern[n][cycle - length[n]] ^ invert[n])) begin
          wrong[n]++;
          if (wrong[n] <= 3)
            $display("ERROR: chain %0d cycle %0d: scan_out is %b, expected %b", n, cycle, scan_out[n],
                     pattern[n][cycle - length[n]] ^ invert[n]);
        end
      end
      #(PERIOD_NS / 4);
      clk = 1'b0;
    end

    for (int n = 0; n < CHAINS; n++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong", n, length[n],
               invert[n] ? "inverting" : "not inverting", checked[n], wrong[n]);
      if (wrong[n] > 0 || checked[n] < MARGIN)
        errors++;
    end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
