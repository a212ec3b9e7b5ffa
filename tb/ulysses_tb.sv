// Ulysses-DIR top-level testbench
`timescale 1ns/1ps

module ulysses_tb;
  import ulysses_pkg::*;
  import ulysses_ref_pkg::*;

  localparam int NO_CHECK = -1;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int STALL_CYCLES = 10000;

  // clocks and resets
  real         period_ns = 1.111;
  real         clk_high_ns = 0.555;
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;

  // design ports
  logic              req_valid = 1'b0;
  logic              req_ready;
  logic [HDR_W-1:0]  req_data = '0;
  logic              rsp_valid;
  logic              rsp_ready = 1'b0;
  logic [HDR_W-1:0]  rsp_hdr;
  logic [BEAT_W-1:0] rsp_data;
  logic              mem_req_valid;
  logic              mem_req_ready = 1'b0;
  logic [LINE_W-1:0] mem_req_addr;
  logic [SLOT_W-1:0] mem_req_id;
  logic              mem_rsp_valid = 1'b0;
  logic [SLOT_W-1:0] mem_rsp_id = '0;
  logic              mem_rsp_beat = 1'b0;
  logic [BEAT_W-1:0] mem_rsp_data = '0;
  logic              cfg_req = 1'b0;
  logic              cfg_write = 1'b0;
  logic [7:0]        cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [20:0]       scan_in = '0;
  logic [20:0]       scan_out;

  ulysses_dir dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_hdr       (rsp_hdr),
    .rsp_data      (rsp_data),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_addr  (mem_req_addr),
    .mem_req_id    (mem_req_id),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_id    (mem_rsp_id),
    .mem_rsp_beat  (mem_rsp_beat),
    .mem_rsp_data  (mem_rsp_data),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clock generation
  bit          clocks_on = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(clk_high_ns) clk = 1'b0;
      #(period_ns - clk_high_ns) clk = 1'b1;
    end
  end

  // The odd offset keeps cfg_clk edges away from clk edges.
  initial begin
    wait (clocks_on);
    #3.7;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // Outputs are sampled mid-cycle, so the netlist's zero-delay cells and
  // the RTL look alike to the bench.
  logic              s_req_ready = 1'b0;
  logic              s_rsp_valid = 1'b0;
  logic [HDR_W-1:0]  s_rsp_hdr = '0;
  logic [BEAT_W-1:0] s_rsp_data = '0;
  logic              s_mem_req_valid = 1'b0;
  logic [LINE_W-1:0] s_mem_req_addr = '0;
  logic [SLOT_W-1:0] s_mem_req_id = '0;
  logic              s_cfg_ack = 1'b0;
  logic [31:0]       s_cfg_rdata = '0;

  always @(negedge clk) begin
    s_req_ready     = req_ready;
    s_rsp_valid     = rsp_valid;
    s_rsp_hdr       = rsp_hdr;
    s_rsp_data      = rsp_data;
    s_mem_req_valid = mem_req_valid;
    s_mem_req_addr  = mem_req_addr;
    s_mem_req_id    = mem_req_id;
  end

  always @(negedge cfg_clk) begin
    s_cfg_ack   = cfg_ack;
    s_cfg_rdata = cfg_rdata;
  end

  // run settings
  string       test_name = "";
  int          seed = 1;
  int          cycle = 0;
  int          cfg_cycle = 0;
  bit          finished = 0;

  // request driver
  typedef struct {
    request_t    req;
    logic [36:0] junk;
    int          delay;
    int          expect_kind;
  } send_t;

  typedef struct {
    request_t req;
    int       due;
  } timed_t;

  send_t       send_queue[$];
  send_t       offered = '{req: '0, junk: '0, delay: 0, expect_kind: NO_CHECK};
  timed_t      resend_list[$];
  timed_t      purge_hold[$];
  int          idle_count = 0;
  int          offer_percent = 100;
  bit          resend_retry = 0;
  bit          answer_purges = 0;
  bit          junk_enable = 0;
  bit          random_gaps = 1;
  int          next_tag = 0;
  int          filler_tag = 'h100;
  request_t    sent_by_tag [logic [TAG_W-1:0]];

  // counters and measurements
  int          accepted_total = 0;
  int          lines_total = 0;
  int          retries_seen = 0;
  int          purges_seen = 0;
  int          last_accept_cycle = 0;
  bit          measure_latency = 0;
  bit          latency_armed = 0;
  int          latency_value = -1;
  int          last_progress_cycle = 0;
  logic [KIND_W-1:0] observed_kind [logic [TAG_W-1:0]];
  bit          first_burst = 0;
  int          burst_cycles[$];

  // response monitor
  bit          expect_beat1 = 0;
  logic [HDR_W-1:0] beat0_hdr = '0;
  logic [LINE_W-1:0] beat0_line = '0;
  bit          held_rsp = 0;
  logic [HDR_W-1:0]  held_hdr = '0;
  logic [BEAT_W-1:0] held_data = '0;
  bit          held_mem = 0;
  logic [LINE_W-1:0] held_mem_addr = '0;
  logic [SLOT_W-1:0] held_mem_id = '0;
  int          rsp_ready_percent = 100;
  int          rsp_stall_period = 0;
  int          rsp_stall_length = 0;

  // DRAM model
  typedef struct {
    logic [SLOT_W-1:0] id;
    logic              beat;
    logic [LINE_W-1:0] line;
    int                due;
  } beat_t;

  beat_t       dram_beats[$];
  int          dram_slot_beats [64];
  int          mem_ready_percent = 100;
  int          mem_stall_period = 0;
  int          mem_stall_length = 0;
  int          dram_latency_min = 40;
  int          dram_latency_max = 40;
  int          dram_beat_gap = 0;
  int          dram_beat_gap_min = 0;
  int          dram_beat_order = 0;    // 0: beat 0 first, 1: beat 1 first, 2: either
  int          reads_pending = 0;
  int          slot_check_limit = -1;
  int          reads_total = 0;

  // reset tracking
  int          reset_fall_cycle = 0;
  int          reset_rise_cycle = 0;
  bit          reset_window = 0;
  bit          reset_clear_due = 0;
  bit          main_down = 0;
  bit          first_access_due = 0;
  bit          first_access_seen = 0;
  bit          track_first_access = 0;
  int          cfg_reset_fall = 0;
  int          cfg_reset_rise = 0;
  bit          cfg_reset_window = 0;
  bit          cfg_rdata_valid = 0;
  bit          cfg_check_main = 0;
  int          judge_from = 3;
  bit          judging = 0;

  function automatic int pick_ready(int percent, int period, int length);
    if (period > 0 && (cycle % period) < length)
      return 0;
    return ($urandom_range(99) < percent) ? 1 : 0;
  endfunction

  function automatic void clear_traffic_state();
    dram_beats.delete();
    foreach (dram_slot_beats[i])
      dram_slot_beats[i] = 0;
    resend_list.delete();
    purge_hold.delete();
    expect_beat1 = 0;
    reads_pending = 0;
    held_rsp = 0;
    held_mem = 0;
  endfunction

  // main reset pin edges
  always @(negedge rst_n) begin
    reset_fall_cycle = cycle;
    reset_window = 1;
    reset_clear_due = 1;
    main_down = 1;
    first_access_seen = 0;
  end

  always @(posedge rst_n) begin
    reset_rise_cycle = cycle;
    first_access_due = track_first_access;
  end

  always @(negedge cfg_rst_n) begin
    cfg_reset_fall = cfg_cycle;
    cfg_reset_window = 1;
  end

  always @(posedge cfg_rst_n)
    cfg_reset_rise = cfg_cycle;

  // main clock process
  always @(posedge clk) begin
    logic [HDR_W-1:0] hdr;
    response_t seen;
    int strict_end;
    int kind;
    beat_t first_beat, second_beat;
    bit delivered;

    cycle++;
    judging = cycle >= judge_from;

    // unknown outputs
    if (judging) begin
      if ($isunknown({s_req_ready, s_rsp_valid, s_mem_req_valid}))
        report_error($sformatf("control output unknown: req_ready=%b rsp_valid=%b mem_req_valid=%b",
                               s_req_ready, s_rsp_valid, s_mem_req_valid));
      if (s_rsp_valid === 1'b1 && $isunknown(s_rsp_hdr))
        report_error($sformatf("rsp_hdr unknown while rsp_valid: %h", s_rsp_hdr));
      if (s_rsp_valid === 1'b1 && s_rsp_hdr[RS_DATA_BIT] === 1'b1 && $isunknown(s_rsp_data))
        report_error("rsp_data unknown in a data transfer");
      if (s_mem_req_valid === 1'b1 && $isunknown({s_mem_req_addr, s_mem_req_id}))
        report_error("mem_req_addr or mem_req_id unknown while mem_req_valid");
    end

    // no handshake in reset
    if (reset_window) begin
      strict_end = reset_fall_cycle + 17;
      if (rst_n && reset_rise_cycle + 2 > strict_end)
        strict_end = reset_rise_cycle + 2;
      if (cycle >= reset_fall_cycle + 3) begin
        if (!rst_n || cycle <= strict_end) begin
          if (s_req_ready !== 1'b0 || s_rsp_valid !== 1'b0 || s_mem_req_valid !== 1'b0)
            report_error($sformatf("port active %0d edges after rst_n fell: req_ready=%b rsp_valid=%b mem_req_valid=%b",
                                   cycle - reset_fall_cycle, s_req_ready, s_rsp_valid, s_mem_req_valid));
        end else if (s_req_ready === 1'b1) begin
          reset_window = 0;
          main_down = 0;
        end else if (s_rsp_valid !== 1'b0 || s_mem_req_valid !== 1'b0) begin
          report_error("rsp_valid or mem_req_valid high before req_ready after reset");
        end
      end
    end

    // request port
    if (judging && req_valid && s_req_ready === 1'b1) begin
      if (first_access_due && !reset_window) begin
        first_access_seen = 1;
        first_access_due = 0;
      end
      kind = int'(accept_request(offered.req));
      sent_by_tag[offered.req.tag] = offered.req;
      accepted_total++;
      last_accept_cycle = cycle;
      if (first_burst)
        burst_cycles.push_back(cycle);
      last_progress_cycle = cycle;
      if (measure_latency) begin
        latency_armed = 1;
        latency_value = -1;
      end
      if (offered.expect_kind != NO_CHECK && kind != offered.expect_kind)
        report_error($sformatf("reference model gives %s for %s, the test expects %s",
                               kind_name(kind[3:0]), request_text(offered.req), kind_name(offered.expect_kind[3:0])));
    end else if (first_access_due && !reset_window && s_req_ready === 1'b1) begin
      report_error("req_ready rose after reset while req_valid was low");
      first_access_due = 0;
    end

    // latency
    if (latency_armed && s_rsp_valid === 1'b1) begin
      latency_value = cycle - last_accept_cycle - 1;
      latency_armed = 0;
    end

    // response port
    if (held_rsp && !reset_window) begin
      if (s_rsp_valid !== 1'b1 || s_rsp_hdr !== held_hdr || (held_hdr[RS_DATA_BIT] && s_rsp_data !== held_data))
        report_error($sformatf("response changed while stalled: %h became %h (valid %b)", held_hdr, s_rsp_hdr, s_rsp_valid));
    end
    held_rsp = 0;
    if (judging && s_rsp_valid === 1'b1 && rsp_ready) begin
      hdr = s_rsp_hdr;
      last_progress_cycle = cycle;
      if (expect_beat1) begin
        expect_beat1 = 0;
        if (hdr !== (beat0_hdr | (HDR_W'(1) << RS_BEAT_BIT)))
          report_error($sformatf("beat 1 expected for %h, seen %h", beat0_hdr, hdr));
        else if (s_rsp_data !== line_data(beat0_line, 1'b1))
          report_error($sformatf("line %h beat 1 data wrong", beat0_line));
        lines_total++;
      end else if (hdr[RS_DATA_BIT]) begin
        if (hdr[RS_BEAT_BIT])
          report_error($sformatf("data response starts with beat 1: %h", hdr));
        check_data_response(hdr, seen);
        observed_kind[seen.tag] = seen.kind;
        if (s_rsp_data !== line_data(seen.addr[37:6], 1'b0))
          report_error($sformatf("line %h beat 0 data wrong", seen.addr[37:6]));
        expect_beat1 = 1;
        beat0_hdr = hdr;
        beat0_line = seen.addr[37:6];
      end else begin
        if (hdr[RS_BEAT_BIT])
          report_error($sformatf("header-only response with beat bit: %h", hdr));
        check_header_only(hdr, seen);
        if (seen.kind != RSP_PURGE)
          observed_kind[seen.tag] = seen.kind;
        if (seen.kind == RSP_RETRY) begin
          retries_seen++;
          if (resend_retry && sent_by_tag.exists(seen.tag))
            resend_list.push_back('{req: sent_by_tag[seen.tag], due: -1});
        end
        if (seen.kind == RSP_PURGE) begin
          purges_seen++;
          if (answer_purges)
            purge_hold.push_back('{req: '{addr: seen.addr, op: OP_PURGE_DONE, node: seen.node, tag: new_tag()}, due: 0});
        end
      end
    end else if (judging && s_rsp_valid === 1'b1) begin
      held_rsp = 1;
      held_hdr = s_rsp_hdr;
      held_data = s_rsp_data;
    end

    // A slot is held at least from its DRAM read until both beats are back.
    if (slot_check_limit >= 0 && reads_pending > slot_check_limit)
      report_error($sformatf("%0d DRAM reads pending with slot_limit %0d", reads_pending, slot_check_limit));
    if (reads_pending > 64)
      report_error($sformatf("%0d DRAM reads pending, more than the 64 slots", reads_pending));

    // DRAM request port
    if (held_mem && !reset_window) begin
      if (s_mem_req_valid !== 1'b1 || s_mem_req_addr !== held_mem_addr || s_mem_req_id !== held_mem_id)
        report_error("DRAM request changed while stalled");
    end
    held_mem = 0;
    if (judging && s_mem_req_valid === 1'b1 && mem_req_ready) begin
      if (rst_n && !reset_clear_due) begin
        reads_total++;
        check_memory_read(s_mem_req_addr);
        if (dram_slot_beats[s_mem_req_id] != 0)
          report_error($sformatf("DRAM read for slot %0d while its beats are still due", s_mem_req_id));
        first_beat.id = s_mem_req_id;
        first_beat.line = s_mem_req_addr;
        first_beat.due = cycle + $urandom_range(dram_latency_max, dram_latency_min);
        case (dram_beat_order)
          0: first_beat.beat = 1'b0;
          1: first_beat.beat = 1'b1;
          default: first_beat.beat = $urandom_range(1);
        endcase
        second_beat = first_beat;
        second_beat.beat = ~first_beat.beat;
        second_beat.due = first_beat.due + 1 + $urandom_range(dram_beat_gap, dram_beat_gap_min);
        dram_beats.push_back(first_beat);
        dram_beats.push_back(second_beat);
        dram_slot_beats[s_mem_req_id] = 2;
        reads_pending++;
      end
    end else if (judging && s_mem_req_valid === 1'b1) begin
      held_mem = 1;
      held_mem_addr = s_mem_req_addr;
      held_mem_id = s_mem_req_id;
    end

    // DRAM beats
    delivered = 0;
    if (rst_n && !reset_clear_due) begin
      for (int i = 0; i < dram_beats.size(); i++) begin
        if (dram_beats[i].due <= cycle) begin
          mem_rsp_valid <= 1'b1;
          mem_rsp_id <= dram_beats[i].id;
          mem_rsp_beat <= dram_beats[i].beat;
          mem_rsp_data <= line_data(dram_beats[i].line, dram_beats[i].beat);
          dram_slot_beats[dram_beats[i].id]--;
          if (dram_slot_beats[dram_beats[i].id] == 0)
            reads_pending--;
          dram_beats.delete(i);
          delivered = 1;
          break;
        end
      end
    end
    if (!delivered) begin
      mem_rsp_valid <= 1'b0;
      mem_rsp_id <= $urandom_range(63);
      mem_rsp_beat <= $urandom_range(1);
    end

    // The DRAM controller is reset with rst_n, and whatever was accepted
    // before the design's own reset has acted is lost with it.
    if (reset_clear_due && cycle >= reset_fall_cycle + 2) begin
      reset_clear_due = 0;
      reset_model();
      clear_traffic_state();
    end

    // ready patterns
    rsp_ready <= pick_ready(rsp_ready_percent, rsp_stall_period, rsp_stall_length);
    mem_req_ready <= pick_ready(mem_ready_percent, mem_stall_period, mem_stall_length);

    // purges answered once the node holds no response for the line
    for (int i = 0; i < purge_hold.size(); i++) begin
      if (!response_outstanding(purge_hold[i].req.node, purge_hold[i].req.addr[37:6])) begin
        push_request(purge_hold[i].req, NO_CHECK, 0);
        purge_hold.delete(i);
        i--;
      end
    end

    // retries sent again later
    for (int i = 0; i < resend_list.size(); i++) begin
      if (resend_list[i].due < 0)
        resend_list[i].due = cycle + $urandom_range(40, 4);
      else if (resend_list[i].due <= cycle) begin
        push_request(resend_list[i].req, NO_CHECK, 0);
        resend_list.delete(i);
        i--;
      end
    end

    // next request
    if (!req_valid || s_req_ready === 1'b1) begin
      if (send_queue.size() > 0 && idle_count >= send_queue[0].delay && $urandom_range(99) < offer_percent) begin
        offered = send_queue.pop_front();
        req_valid <= 1'b1;
        req_data <= {offered.junk[36:0], offered.req.tag, offered.req.node, offered.req.op, offered.req.addr};
        idle_count = 0;
      end else begin
        req_valid <= 1'b0;
        if (junk_enable)
          req_data <= {$urandom, $urandom, $urandom};
        idle_count++;
      end
    end

    // watchdog
    if (!traffic_idle() && cycle - last_progress_cycle > STALL_CYCLES) begin
      report_error($sformatf("no progress for %0d cycles: %0d responses outstanding, %0d requests queued",
                             STALL_CYCLES, expected_count(), send_queue.size()));
      report_missing();
      finish_run("stalled");
    end
    if (main_down && rst_n && cycle - reset_rise_cycle > STALL_CYCLES)
      finish_run("req_ready never rose after reset");
    if (cycle > WATCHDOG_CYCLES)
      finish_run("watchdog: run exceeded its cycle limit");
  end

  function automatic logic [TAG_W-1:0] new_tag();
    next_tag++;
    return next_tag[TAG_W-1:0];
  endfunction

  function automatic void push_request(request_t req, int expect_kind, int delay);
    send_t entry;
    entry.req = req;
    entry.junk = junk_enable ? {$urandom, $urandom} : '0;
    if (junk_enable)
      entry.req.addr[5:0] = $urandom_range(63);
    else
      entry.req.addr[5:0] = '0;
    entry.delay = delay;
    entry.expect_kind = expect_kind;
    send_queue.push_back(entry);
  endfunction

  function automatic void send(logic [OP_W-1:0] op, logic [ADDR_W-1:0] addr, int node,
                               int expect_kind = NO_CHECK, int delay = 0);
    request_t req;
    req.addr = addr;
    req.op = op;
    req.node = node[NODE_W-1:0];
    req.tag = new_tag();
    observed_kind.delete(req.tag);
    push_request(req, expect_kind, delay);
  endfunction

  // control port clock process
  logic cfg_ack_before = 1'b0;

  always @(posedge cfg_clk) begin
    int strict_end;
    cfg_cycle++;
    if (cfg_cycle >= 3 && $isunknown(s_cfg_ack))
      report_error("cfg_ack unknown");
    if (s_cfg_ack === 1'b1 && cfg_req && !cfg_write && $isunknown(s_cfg_rdata))
      report_error($sformatf("cfg_rdata unknown after a read of %h", cfg_addr));
    if (cfg_reset_window && cfg_cycle >= cfg_reset_fall + 3) begin
      strict_end = cfg_reset_fall + 17;
      if (cfg_rst_n && cfg_reset_rise + 2 > strict_end)
        strict_end = cfg_reset_rise + 2;
      if (!cfg_rst_n || cfg_cycle <= strict_end) begin
        if (s_cfg_ack !== 1'b0)
          report_error($sformatf("cfg_ack high %0d cfg_clk edges after cfg_rst_n fell", cfg_cycle - cfg_reset_fall));
      end else
        cfg_reset_window = 0;
    end
    if (cfg_check_main && main_down && s_cfg_ack === 1'b1)
      report_error("cfg_ack high while the main domain is in reset or initializing");
    if (!cfg_reset_window && cfg_cycle >= 3 && cfg_rst_n) begin
      if (s_cfg_ack === 1'b1 && !cfg_ack_before && !cfg_req)
        report_error("cfg_ack rose with no request");
      if (s_cfg_ack === 1'b0 && cfg_ack_before && cfg_req)
        report_error("cfg_ack fell before the request did");
    end
    cfg_ack_before = (s_cfg_ack === 1'b1);
  end

  // Four-phase transfers run in one process, so the tests only post a command and wait.
  bit          cfg_go = 0;
  bit          cfg_done = 0;
  bit          cfg_command_write = 0;
  logic [7:0]  cfg_command_addr = '0;
  logic [31:0] cfg_command_wdata = '0;
  logic [31:0] cfg_command_mask = '0;
  logic [31:0] cfg_command_value = '0;
  logic [31:0] cfg_result = '0;

  initial begin
    int waited;
    forever begin
      wait (cfg_go);
      cfg_go = 0;
      cfg_result = '0;

      // A master that was reset may still see the acknowledge of the transfer
      // it dropped, and must not raise a new request until that has fallen.
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (s_cfg_ack !== 1'b0 && waited < 400);
      #1.0;
      cfg_req = 1'b1;
      cfg_write = cfg_command_write;
      cfg_addr = cfg_command_addr;
      cfg_wdata = cfg_command_wdata;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (s_cfg_ack !== 1'b1 && waited < 400);
      if (s_cfg_ack === 1'b1) begin
        cfg_result = s_cfg_rdata;
        #1.0;
        cfg_req = 1'b0;
        waited = 0;
        do begin
          @(posedge cfg_clk);
          waited++;
        end while (s_cfg_ack !== 1'b0 && waited < 400);
        if (s_cfg_ack !== 1'b0)
          report_error($sformatf("cfg_ack stuck high after %h", cfg_command_addr));
        if (!cfg_command_write && (cfg_result & cfg_command_mask) !== (cfg_command_value & cfg_command_mask))
          report_error($sformatf("register %h reads %h, expected %h (mask %h)",
                                 cfg_command_addr, cfg_result, cfg_command_value, cfg_command_mask));
      end else begin
        report_error($sformatf("no cfg_ack for %s of %h", cfg_command_write ? "write" : "read", cfg_command_addr));
        #1.0;
        cfg_req = 1'b0;
      end
      cfg_done = 1;
    end
  end

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            input logic [31:0] mask, input logic [31:0] value, output logic [31:0] rdata);
    cfg_command_write = write;
    cfg_command_addr = addr;
    cfg_command_wdata = wdata;
    cfg_command_mask = mask;
    cfg_command_value = value;
    cfg_done = 0;
    cfg_go = 1;
    wait (cfg_done);
    rdata = cfg_result;
  endtask

  task automatic cfg_write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, '0, '0, unused);
  endtask

  task automatic cfg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] rdata;
    cfg_access(1'b0, addr, '0, mask, value, rdata);
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, '0, '0, '0, rdata);
  endtask

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_idle();
    return send_queue.size() == 0 && !req_valid && expected_count() == 0 && resend_list.size() == 0
           && purge_hold.size() == 0 && dram_beats.size() == 0 && !expect_beat1;
  endfunction

  task automatic wait_quiet();
    last_progress_cycle = cycle;
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(8);
  endtask

  task automatic wait_ready();
    last_progress_cycle = cycle;
    while (main_down)
      @(posedge clk);
  endtask

  // run end
  function automatic void finish_run(string reason);
    if (finished)
      return;
    finished = 1;
    if (reason != "")
      report_error(reason);
    $display("bench: %0d requests, %0d responses checked, %0d DRAM reads, %0d errors",
             requests_decided, responses_checked, reads_total, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // traffic defaults
  task automatic set_defaults();
    rsp_ready_percent = 100;
    rsp_stall_period = 0;
    rsp_stall_length = 0;
    mem_ready_percent = 100;
    mem_stall_period = 0;
    mem_stall_length = 0;
    dram_latency_min = 20;
    dram_latency_max = 20;
    dram_beat_gap = 0;
    dram_beat_gap_min = 0;
    dram_beat_order = 0;
    offer_percent = 100;
    resend_retry = 0;
    answer_purges = 0;
    junk_enable = 0;
    slot_check_limit = -1;
  endtask

  // Both pins fall after time zero, so asynchronous set and clear see an edge
  // even from a random start. The design's runs hold both pins low for 25
  // cfg_clk cycles. With +reset_cycles=N each pin is held low for N cycles of
  // its own clock instead, which the four-state run uses to test the
  // specification's minimum. From an unknown start 12 was the shortest that
  // left no output unknown, in either domain.
  task automatic start_reset();
    int low_cycles;
    int cfg_low_cycles;
    #0.2;
    cfg_rst_n = 1'b0;
    rst_n = 1'b0;
    if ($value$plusargs("reset_cycles=%d", low_cycles)) begin
      cfg_low_cycles = low_cycles;
      void'($value$plusargs("cfg_reset_cycles=%d", cfg_low_cycles));
      fork
        #(low_cycles * period_ns) rst_n = 1'b1;
        #(cfg_low_cycles * 10.0) cfg_rst_n = 1'b1;
      join
    end else begin
      #253.1;
      cfg_rst_n = 1'b1;
      wait_cycles(20);
      #0.37;
      rst_n = 1'b1;
    end
    wait_ready();
  endtask

  // random traffic over a few lines per slice so that sets collide
  function automatic logic [ADDR_W-1:0] random_line(int sets, int tags);
    int s, set, tag;
    s = $urandom_range(3);
    set = 16 + $urandom_range(sets - 1);
    tag = 1 + $urandom_range(tags - 1);
    return line_address(s, set, tag);
  endfunction

  function automatic void random_request(logic [ADDR_W-1:0] addr, int nodes);
    int pick, node;
    logic [OP_W-1:0] op;
    node = $urandom_range(nodes - 1);
    pick = $urandom_range(99);
    if (pick < 28)
      op = OP_READ_SHARED;
    else if (pick < 43)
      op = OP_READ_OWNED;
    else if (pick < 60)
      op = OP_LOAD_LINKED;
    else if (pick < 76) begin
      op = OP_STORE_COND;
      if ($urandom_range(1))
        node = int'(line_head(addr));
    end else if (pick < 94) begin
      op = OP_WRITEBACK;
      if ($urandom_range(2) != 0)
        node = int'(line_head(addr));
    end else if (pick < 98)
      op = OP_PURGE_DONE;
    else
      op = 3'd6 + OP_W'($urandom_range(1));
    send(op, addr, node % nodes, NO_CHECK, (random_gaps && $urandom_range(7) == 0) ? $urandom_range(6) : 0);
  endfunction

  // smoke: each opcode once per slice
  task automatic run_smoke();
    logic [ADDR_W-1:0] line;
    junk_enable = 1;
    cfg_expect(CFG_ID, 32'hFFFF_FFFF, ID_VALUE);
    for (int s = 0; s < SLICES; s++) begin
      line = line_address(s, 3 + s, 22'h12 + s);
      send(OP_READ_SHARED, line, 1, RSP_DATA);
      send(OP_READ_SHARED, line, 2, RSP_DATA_HEAD);
      send(OP_READ_OWNED, line, 3, RSP_DATA_HEAD);
      send(OP_READ_SHARED, line, 4, RSP_HEAD);
      send(OP_LOAD_LINKED, line, 5, RSP_HEAD);
      send(OP_STORE_COND, line, 5, RSP_SC_OK);
      send(OP_WRITEBACK, line, 6, RSP_WB_STALE);
      send(OP_WRITEBACK, line, 5, RSP_WB_ACK);
      send(OP_STORE_COND, line, 5, RSP_SC_FAIL);
      send(OP_READ_OWNED, line, 7, RSP_DATA);
      wait_quiet();
    end
  endtask

  // workload: throughput on two slices, then lines on four
  task automatic run_workload();
    int start_count, line_count;
    logic [ADDR_W-1:0] line;

    dram_latency_min = 40;
    dram_latency_max = 40;
    for (int set = 0; set < 64; set++) begin
      send(OP_READ_OWNED, line_address(0, set, 22'h100), 1, RSP_DATA);
      send(OP_READ_OWNED, line_address(1, set, 22'h100), 1, RSP_DATA);
    end
    wait_quiet();

    // A4 B4 groups of header-only prepends
    for (int i = 0; i < 5200; i++) begin
      line = line_address((i / 4) % 2, ((i / 8) * 4 + i % 4) % 64, 22'h100);
      send(OP_READ_SHARED, line, 2 + (i % 13), RSP_HEAD);
    end
    wait_cycles(300);
    start_count = accepted_total;
    wait_cycles(4000);
    $display("FIGURE req_per_kcycle %0.2f", (accepted_total - start_count) / 4.0);
    wait_quiet();

    // HOME and FRESH lines over four slices
    for (int i = 0; i < 3000; i++) begin
      line = line_address(i % 4, 64 + (i / 4) % 128, 22'h200);
      send(OP_READ_SHARED, line, 3 + (i % 11), NO_CHECK);
    end
    wait_cycles(600);
    line_count = lines_total;
    wait_cycles(4000);
    $display("FIGURE lines_per_kcycle %0.2f", (lines_total - line_count) / 4.0);
    wait_quiet();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // latency of a GONE prepend, per slice
  task automatic run_latency();
    int worst [SLICES];
    int best_slice, worst_slice;
    logic [ADDR_W-1:0] line;
    for (int s = 0; s < SLICES; s++) begin
      worst[s] = 0;
      for (int k = 0; k < 3; k++) begin
        line = line_address(s, 20 + k, 22'h33);
        send(OP_READ_OWNED, line, 1, RSP_DATA);
        wait_quiet();
        wait_cycles(30);
        measure_latency = 1;
        send(OP_READ_SHARED, line, 2 + k, RSP_HEAD);
        wait_quiet();
        measure_latency = 0;
        if (latency_value < 0)
          report_error($sformatf("slice %0d: no latency measured", s));
        $display("bench: slice %0d GONE latency %0d cycles", s, latency_value);
        if (latency_value > worst[s])
          worst[s] = latency_value;
      end
    end
    worst_slice = worst[0];
    best_slice = worst[0];
    for (int s = 1; s < SLICES; s++) begin
      if (worst[s] > worst_slice)
        worst_slice = worst[s];
      if (worst[s] < best_slice)
        best_slice = worst[s];
    end
    $display("FIGURE gone_latency_max %0d", worst_slice);
    $display("FIGURE gone_latency_spread %0d", worst_slice - best_slice);
  endtask

  // hazards: back-to-back requests to one set
  function automatic void hazard_request(int s, int set, int tag);
    int pick, node;
    logic [ADDR_W-1:0] line;
    logic [OP_W-1:0] op;
    line = line_address(s, set, tag);
    node = 1 + $urandom_range(6);
    pick = $urandom_range(9);
    case (pick)
      0, 1, 2: op = OP_READ_SHARED;
      3, 4:    op = OP_READ_OWNED;
      5, 6:    op = OP_LOAD_LINKED;
      7:       op = OP_STORE_COND;
      default: begin
        op = OP_WRITEBACK;
        node = int'(line_head(line));
      end
    endcase
    send(op, line, node, NO_CHECK);
  endfunction

  // Counterexamples of the protocol models, each in a slice whose victim
  // pointer is still 0. Lines X and Y share a set, and F1 to F3 fill ways 1 to 3.
  task automatic run_model_cases();
    logic [ADDR_W-1:0] x, y;

    // purge before data, then a second eviction
    x = line_address(0, 0, 0);
    y = line_address(0, 0, 4);
    send(OP_READ_SHARED, x, 1, RSP_DATA);
    for (int f = 1; f <= 3; f++)
      send(OP_READ_SHARED, line_address(0, 0, f), 0, RSP_DATA);
    send(OP_READ_SHARED, y, 1, RSP_DATA);
    send(OP_READ_SHARED, x, 0, RSP_RETRY);
    wait_quiet();
    send(OP_PURGE_DONE, x, 1, RSP_DONE_ACK);
    send(OP_READ_SHARED, x, 0, RSP_DATA);
    wait_quiet();

    // stale owner writeback, then the winner is purged
    x = line_address(1, 0, 0);
    y = line_address(1, 0, 4);
    send(OP_READ_OWNED, x, 1, RSP_DATA);
    send(OP_LOAD_LINKED, x, 0, RSP_HEAD);
    send(OP_READ_SHARED, x, 1, RSP_HEAD);
    send(OP_WRITEBACK, x, 0, RSP_WB_STALE);
    send(OP_STORE_COND, x, 0, RSP_SC_OK);
    send(OP_WRITEBACK, x, 1, RSP_WB_STALE);
    for (int f = 1; f <= 3; f++)
      send(OP_READ_SHARED, line_address(1, 0, f), 1, RSP_DATA);
    send(OP_READ_SHARED, y, 1, RSP_DATA);
    send(OP_READ_SHARED, x, 1, RSP_RETRY);
    wait_quiet();
    send(OP_PURGE_DONE, x, 0, RSP_DONE_ACK);
    wait_quiet();

    // purge with a successor in the list
    x = line_address(2, 0, 0);
    y = line_address(2, 0, 4);
    send(OP_READ_SHARED, x, 1, RSP_DATA);
    send(OP_READ_SHARED, x, 0, RSP_DATA_HEAD);
    for (int f = 1; f <= 3; f++)
      send(OP_READ_SHARED, line_address(2, 0, f), 0, RSP_DATA);
    send(OP_READ_SHARED, y, 0, RSP_DATA);
    wait_quiet();
    send(OP_PURGE_DONE, x, 1, RSP_ERROR);
    send(OP_PURGE_DONE, x, 0, RSP_DONE_ACK);
    wait_quiet();

    // dirty purge order; the DRAM write of node 1 is outside this port
    x = line_address(3, 0, 0);
    y = line_address(3, 0, 4);
    send(OP_READ_OWNED, x, 1, RSP_DATA);
    for (int f = 1; f <= 3; f++)
      send(OP_READ_SHARED, line_address(3, 0, f), 0, RSP_DATA);
    send(OP_READ_SHARED, y, 1, RSP_DATA);
    wait_quiet();
    send(OP_PURGE_DONE, x, 1, RSP_DONE_ACK);
    send(OP_READ_SHARED, x, 0, RSP_DATA);
    wait_quiet();

    // write bypass and three reads of one line, offered back to back
    x = line_address(0, 1, 0);
    send(OP_READ_SHARED, x, 1, RSP_DATA);
    send(OP_READ_SHARED, x, 0, RSP_DATA_HEAD);
    x = line_address(1, 1, 0);
    send(OP_READ_SHARED, x, 1, RSP_DATA);
    send(OP_READ_SHARED, x, 1, RSP_DATA_HEAD);
    send(OP_READ_SHARED, x, 1, RSP_DATA_HEAD);
    wait_quiet();

    // rejoin during a purge, and STORE_COND after a stale writeback
    x = line_address(2, 1, 0);
    send(OP_READ_SHARED, x, 1, RSP_DATA);
    send(OP_READ_OWNED, x, 0, RSP_DATA_HEAD);
    send(OP_READ_SHARED, x, 1, RSP_HEAD);
    send(OP_WRITEBACK, x, 0, RSP_WB_STALE);
    x = line_address(3, 1, 0);
    send(OP_READ_OWNED, x, 1, RSP_DATA);
    send(OP_LOAD_LINKED, x, 0, RSP_HEAD);
    send(OP_READ_SHARED, x, 1, RSP_HEAD);
    send(OP_WRITEBACK, x, 0, RSP_WB_STALE);
    send(OP_STORE_COND, x, 0, RSP_SC_OK);
    send(OP_STORE_COND, x, 1, RSP_SC_FAIL);
    wait_quiet();
  endtask

  task automatic run_hazards();
    dram_latency_min = 200;
    dram_latency_max = 200;
    run_model_cases();
    dram_latency_min = 4;
    dram_latency_max = 30;
    dram_beat_order = 2;

    // X Y X into one set
    for (int i = 0; i < 80; i++) begin
      hazard_request(0, 40, 1);
      hazard_request(0, 40, 2);
      hazard_request(0, 40, 1);
      if (i % 8 == 7)
        wait_quiet();
    end
    wait_quiet();

    // A A B B
    for (int i = 0; i < 150; i++) begin
      hazard_request(0, 40, 1 + $urandom_range(3));
      hazard_request(0, 40, 1 + $urandom_range(3));
      hazard_request(1, 40, 1 + $urandom_range(3));
      hazard_request(1, 40, 1 + $urandom_range(3));
    end
    wait_quiet();

    // A4 B4 on one set per slice
    for (int i = 0; i < 150; i++) begin
      for (int k = 0; k < 4; k++)
        hazard_request(2, 41, 1 + $urandom_range(3));
      for (int k = 0; k < 4; k++)
        hazard_request(3, 41, 1 + $urandom_range(3));
    end
    wait_quiet();

    // same line, every node in turn
    for (int i = 0; i < 200; i++)
      send(OP_READ_SHARED, line_address(i % 2, 42, 5), 1 + (i % 7), NO_CHECK);
    wait_quiet();
  endtask

  // Counterexamples of the messages model for node rules 4, 7 and 8 and the
  // rejoin, from a reset, so every victim pointer is 0. The cases that evict
  // take set 0 of one slice each, with Y and F1 to F3 as in their files, and
  // the others take sets 1 and 2. Node-to-node messages, and node 1's DRAM
  // write in the purge of an owner behind the head, are outside this port.
  task automatic run_node_rules();
    logic [ADDR_W-1:0] x, y;
    int purges_before;

    purges_before = purges_seen;
    dram_latency_min = 200;
    dram_latency_max = 200;

    // a rejoining member's link leaves its old place, then X is purged
    x = line_address(0, 0, 0);
    y = line_address(0, 0, 4);
    send(OP_READ_OWNED, x, 1, RSP_DATA);
    send(OP_LOAD_LINKED, x, 0, RSP_HEAD);
    send(OP_LOAD_LINKED, x, 1, RSP_HEAD);
    for (int f = 1; f <= 3; f++)
      send(OP_READ_SHARED, line_address(0, 0, f), 1, RSP_DATA);
    send(OP_READ_SHARED, y, 1, RSP_DATA);
    send(OP_WRITEBACK, x, 0, RSP_WB_STALE);
    send(OP_PURGE_DONE, x, 1, RSP_DONE_ACK);

    // the owner behind the head after a rejoin, purged with the head
    x = line_address(1, 0, 0);
    y = line_address(1, 0, 4);
    send(OP_READ_SHARED, x, 1, RSP_DATA);
    send(OP_READ_OWNED, x, 0, RSP_DATA_HEAD);
    send(OP_LOAD_LINKED, x, 1, RSP_HEAD);
    for (int f = 1; f <= 3; f++)
      send(OP_READ_SHARED, line_address(1, 0, f), 1, RSP_DATA);
    send(OP_READ_SHARED, y, 1, RSP_DATA);
    send(OP_PURGE_DONE, x, 1, RSP_DONE_ACK);
    send(OP_READ_SHARED, x, 0, RSP_DATA);

    // rule 4: resends while an invalidate is held
    x = line_address(2, 0, 0);
    y = line_address(2, 0, 4);
    send(OP_LOAD_LINKED, x, 1, RSP_DATA);
    send(OP_READ_SHARED, x, 0, RSP_DATA_HEAD);
    for (int f = 1; f <= 3; f++)
      send(OP_READ_SHARED, line_address(2, 0, f), 1, RSP_DATA);
    send(OP_READ_SHARED, y, 1, RSP_DATA);
    send(OP_STORE_COND, x, 1, RSP_RETRY);
    send(OP_STORE_COND, x, 1, RSP_RETRY);
    send(OP_PURGE_DONE, x, 0, RSP_DONE_ACK);

    // rule 4: resends while the PURGE is held, and the eviction ended the reservation
    x = line_address(3, 0, 0);
    y = line_address(3, 0, 4);
    send(OP_LOAD_LINKED, x, 1, RSP_DATA);
    for (int f = 1; f <= 3; f++)
      send(OP_READ_SHARED, line_address(3, 0, f), 0, RSP_DATA);
    send(OP_READ_SHARED, y, 0, RSP_DATA);
    send(OP_STORE_COND, x, 1, RSP_RETRY);
    send(OP_STORE_COND, x, 1, RSP_RETRY);
    send(OP_PURGE_DONE, x, 1, RSP_DONE_ACK);
    send(OP_STORE_COND, x, 1, RSP_SC_FAIL);
    wait_quiet();

    // members' requests crossing
    x = line_address(0, 1, 0);
    send(OP_READ_OWNED, x, 1, RSP_DATA);
    send(OP_READ_SHARED, x, 0, RSP_HEAD);
    send(OP_LOAD_LINKED, x, 1, RSP_HEAD);
    send(OP_READ_OWNED, x, 0, RSP_HEAD);

    // rule 8: the STORE_COND wins, and the owner by forwarded data asks with READ_OWNED
    x = line_address(1, 1, 0);
    send(OP_READ_OWNED, x, 1, RSP_DATA);
    send(OP_LOAD_LINKED, x, 1, RSP_HEAD);
    send(OP_READ_SHARED, x, 0, RSP_HEAD);
    send(OP_STORE_COND, x, 1, RSP_SC_OK);
    send(OP_READ_OWNED, x, 0, RSP_HEAD);

    // rule 7: a member's LOAD_LINKED finds it at the head
    x = line_address(2, 1, 0);
    send(OP_READ_SHARED, x, 1, RSP_DATA);
    send(OP_LOAD_LINKED, x, 1, RSP_DATA_HEAD);
    send(OP_READ_OWNED, x, 0, RSP_DATA_HEAD);

    // rule 7: the old head rejoins before the forward reaches it
    x = line_address(3, 1, 0);
    send(OP_READ_OWNED, x, 1, RSP_DATA);
    send(OP_READ_SHARED, x, 0, RSP_HEAD);
    send(OP_LOAD_LINKED, x, 1, RSP_HEAD);

    // a member's READ_OWNED crossing a forward for ownership
    x = line_address(0, 2, 0);
    send(OP_LOAD_LINKED, x, 1, RSP_DATA);
    send(OP_READ_OWNED, x, 1, RSP_DATA_HEAD);
    send(OP_READ_OWNED, x, 0, RSP_HEAD);
    send(OP_WRITEBACK, x, 1, RSP_WB_STALE);
    send(OP_READ_OWNED, x, 1, RSP_HEAD);
    wait_quiet();
    if (purges_seen - purges_before != 5)
      report_error($sformatf("%0d purges in the node rule cases, 5 expected", purges_seen - purges_before));
  endtask

  // eviction, purge and the busy table
  task automatic fill_set(int s, int set, int first_tag, int first_node);
    for (int w = 0; w < WAYS; w++)
      send(OP_READ_SHARED, line_address(s, set, first_tag + w), first_node + w, RSP_DATA);
  endtask

  task automatic drain_busy_table(int s);
    for (int b = 0; b < BUSY_DEPTH; b++)
      if (busy_valid[s][b])
        send(OP_PURGE_DONE, {busy_line[s][b], 6'd0}, int'(busy_head[s][b]), RSP_DONE_ACK);
    wait_quiet();
    if (busy_count(s) != 0)
      report_error($sformatf("slice %0d: busy table not drained", s));
  endtask

  // Every entry is filled, freed and then filled once more, so an entry that
  // cannot be allocated or freed shows as a RETRY too early or too late.
  task automatic fill_busy_table(int s, int set);
    logic [ADDR_W-1:0] lines [BUSY_DEPTH];
    int heads [BUSY_DEPTH];

    fill_set(s, set, 1, 40);
    wait_quiet();
    for (int b = 0; b < BUSY_DEPTH; b++) begin
      lines[b] = next_victim(s, set);
      heads[b] = int'(line_head(lines[b]));
      send(OP_READ_SHARED, line_address(s, set, 100 + b), 50 + (b % 8), RSP_DATA);
      wait_quiet();
      send(OP_READ_SHARED, lines[b], 49, RSP_RETRY);
    end
    wait_quiet();
    if (busy_count(s) != BUSY_DEPTH)
      report_error($sformatf("reference busy table holds %0d entries", busy_count(s)));

    // a full table holds back only the misses that need a victim
    send(OP_READ_SHARED, line_address(s, set, 200), 60, RSP_RETRY);
    send(OP_LOAD_LINKED, line_address(s, set + 1, 1), 60, RSP_DATA);
    send(OP_READ_OWNED, line_address(s, set, 100 + BUSY_DEPTH - 1), 61, RSP_DATA_HEAD);
    send(OP_READ_SHARED, lines[0], 61, RSP_RETRY);
    wait_quiet();
    send(OP_PURGE_DONE, lines[0], heads[0], RSP_DONE_ACK);
    send(OP_READ_SHARED, line_address(s, set, 200), 60, RSP_DATA);
    send(OP_READ_SHARED, line_address(s, set, 201), 60, RSP_RETRY);
    wait_quiet();
    drain_busy_table(s);

    // every entry again, from the lines just freed
    for (int b = 0; b < BUSY_DEPTH; b++)
      send(OP_READ_SHARED, lines[b], 62, RSP_DATA);
    send(OP_READ_SHARED, line_address(s, set, 202), 60, RSP_RETRY);
    wait_quiet();
    drain_busy_table(s);
  endtask

  task automatic run_eviction();
    logic [ADDR_W-1:0] victim, owned;
    int tag;
    int purge_count;

    dram_latency_min = 10;
    dram_latency_max = 30;
    dram_beat_order = 2;

    // basic eviction in slice 2
    fill_set(2, 7, 1, 10);
    wait_quiet();
    victim = next_victim(2, 7);
    if (victim != line_address(2, 7, 1))
      report_error("reference model picks the wrong first victim");
    send(OP_READ_SHARED, line_address(2, 7, 5), 14, RSP_DATA);
    wait_quiet();
    if (purges_seen != 1)
      report_error($sformatf("%0d purges seen after the first eviction", purges_seen));
    send(OP_READ_SHARED, victim, 15, RSP_RETRY);
    send(OP_LOAD_LINKED, victim, 15, RSP_RETRY);
    send(OP_WRITEBACK, victim, 10, RSP_WB_STALE);
    send(OP_PURGE_DONE, victim, 11, RSP_ERROR);
    send(OP_PURGE_DONE, victim, 10, RSP_DONE_ACK);
    send(OP_PURGE_DONE, victim, 10, RSP_ERROR);
    send(OP_READ_SHARED, victim, 15, RSP_DATA);
    wait_quiet();
    send(OP_PURGE_DONE, line_address(2, 7, 2), 11, RSP_DONE_ACK);
    wait_quiet();

    // WRITEBACK from the head racing its purge
    owned = line_address(2, 7, 3);
    send(OP_READ_OWNED, owned, 20, RSP_DATA_HEAD);
    wait_quiet();
    tag = 30;
    while (next_victim(2, 7) != owned) begin
      victim = next_victim(2, 7);
      send(OP_READ_SHARED, line_address(2, 7, tag), 21, RSP_DATA);
      send(OP_PURGE_DONE, victim, int'(line_head(victim)), RSP_DONE_ACK);
      wait_quiet();
      tag++;
    end
    send(OP_READ_SHARED, line_address(2, 7, tag), 22, RSP_DATA);
    send(OP_WRITEBACK, owned, 20, RSP_WB_STALE);
    send(OP_READ_OWNED, owned, 23, RSP_RETRY);
    send(OP_PURGE_DONE, owned, 20, RSP_DONE_ACK);
    send(OP_WRITEBACK, owned, 20, RSP_WB_STALE);
    wait_quiet();
    tag++;

    // ordinary writeback frees a way
    owned = line_address(2, 7, tag - 1);
    send(OP_READ_OWNED, owned, 24, RSP_DATA_HEAD);
    send(OP_WRITEBACK, owned, 24, RSP_WB_ACK);
    send(OP_WRITEBACK, owned, 24, RSP_WB_STALE);
    wait_quiet();

    // eviction right behind the allocation, DRAM slow
    dram_latency_min = 300;
    dram_latency_max = 300;
    answer_purges = 1;
    while (free_ways(2, 7) > 0) begin
      send(OP_READ_OWNED, line_address(2, 7, tag), 25, RSP_DATA);
      wait_quiet();
      tag++;
    end
    for (int k = 0; k < 3; k++) begin
      victim = next_victim(2, 7);
      send(OP_READ_OWNED, victim, 26, NO_CHECK);
      send(OP_WRITEBACK, victim, 26, RSP_WB_ACK);
      wait_quiet();
      purge_count = purges_seen;
      send(OP_READ_SHARED, line_address(2, 7, tag), 27, RSP_DATA);
      send(OP_READ_SHARED, line_address(2, 7, tag + 1), 28, RSP_DATA);
      while (purges_seen == purge_count)
        @(posedge clk);
      if (!response_outstanding(8'd27, line_address(2, 7, tag) >> 6))
        report_error("bench: the eviction did not race the data response it follows");
      tag += 2;
      wait_quiet();
    end
    answer_purges = 0;
    dram_latency_min = 5;
    dram_latency_max = 25;

    // busy table full, in every slice
    for (int s = 0; s < SLICES; s++)
      fill_busy_table(s, 9);
  endtask

  // Node 5's reservation on the line sits in table entry `entry`, behind LLs
  // of other nodes elsewhere. Misses in its set then evict the line, node 7's
  // LL sets the line's res bit again, and node 5's reservation must have gone
  // with the eviction.
  task automatic evict_reservation(int s, int set, logic [DIR_TAG_W-1:0] tag, int entry);
    logic [ADDR_W-1:0] line;

    line = line_address(s, set, tag);
    for (int k = 0; k < entry; k++)
      send(OP_LOAD_LINKED, line_address(s, 100 + k, 1), 30 + k, NO_CHECK);
    send(OP_LOAD_LINKED, line, 5, RSP_DATA);
    wait_quiet();
    while (free_ways(s, set) > 0 || next_victim(s, set) != line) begin
      send(OP_READ_SHARED, line_address(s, set, filler_tag), 6, RSP_DATA);
      filler_tag++;
      wait_quiet();
    end
    send(OP_READ_SHARED, line_address(s, set, filler_tag), 6, RSP_DATA);
    filler_tag++;
    wait_quiet();
    send(OP_PURGE_DONE, line, 5, RSP_DONE_ACK);
    send(OP_LOAD_LINKED, line, 7, RSP_DATA);
    send(OP_STORE_COND, line, 5, RSP_SC_FAIL);
    send(OP_STORE_COND, line, 7, RSP_SC_OK);
    for (int k = 0; k < entry; k++)
      send(OP_STORE_COND, line_address(s, 100 + k, 1), 30 + k, RSP_SC_OK);
    send(OP_WRITEBACK, line, 7, RSP_WB_ACK);
    wait_quiet();
    drain_busy_table(s);
  endtask

  // Nine nodes fill all eight entries and replace the one under the pointer,
  // then every node tries its store. Fifteen more nodes then take the pointer
  // round to 0 again, so later tests find the table as after reset.
  task automatic reservation_sweep(int s, int first_set);
    for (int n = 1; n <= 9; n++)
      send(OP_LOAD_LINKED, line_address(s, first_set + n, 1), n, RSP_DATA);
    for (int n = 1; n <= 9; n++)
      send(OP_STORE_COND, line_address(s, first_set + n, 1), n, (n == 1) ? RSP_SC_FAIL : RSP_SC_OK);
    wait_quiet();
    for (int n = 10; n <= 24; n++)
      send(OP_LOAD_LINKED, line_address(s, first_set + n, 1), n, RSP_DATA);
    for (int n = 10; n <= 24; n++)
      send(OP_STORE_COND, line_address(s, first_set + n, 1), n, (n >= 11 && n <= 17) ? RSP_SC_FAIL : RSP_SC_OK);
    wait_quiet();
  endtask

  // LL and SC
  task automatic run_llsc();
    logic [ADDR_W-1:0] line;

    // Sets 0 and 255 with tags of all zeros and all ones put every bit of
    // the victim's line both ways. The sweep follows the first round at once,
    // because the LL that evicted must have left the replacement pointer at
    // 0 and node 1 is then the first to lose its entry. A pointer that moved
    // on all 16 rounds would be back at 0.
    for (int s = 0; s < SLICES; s++) begin
      for (int entry = 0; entry < RES_DEPTH; entry++) begin
        evict_reservation(s, 255, 22'h3F_FFFF, entry);
        if (entry == 0)
          reservation_sweep(s, 160);
        evict_reservation(s, 0, 22'h0, entry);
      end
    end

    // LL1 LL2 SC2 wins, LL3, SC1 fails
    line = line_address(1, 50, 1);
    send(OP_LOAD_LINKED, line, 1, RSP_DATA);
    send(OP_LOAD_LINKED, line, 2, RSP_DATA_HEAD);
    send(OP_STORE_COND, line, 2, RSP_SC_OK);
    send(OP_LOAD_LINKED, line, 3, RSP_HEAD);
    send(OP_STORE_COND, line, 1, RSP_SC_FAIL);
    send(OP_STORE_COND, line, 3, RSP_SC_OK);
    wait_quiet();

    // LL1 LL2 SC1 wins, SC2 fails
    line = line_address(1, 51, 1);
    send(OP_LOAD_LINKED, line, 1, RSP_DATA);
    send(OP_LOAD_LINKED, line, 2, RSP_DATA_HEAD);
    send(OP_STORE_COND, line, 1, RSP_SC_OK);
    send(OP_STORE_COND, line, 2, RSP_SC_FAIL);
    wait_quiet();

    // A LL, B LL, A SC wins, then B gets through
    line = line_address(1, 52, 1);
    send(OP_LOAD_LINKED, line, 7, RSP_DATA);
    send(OP_LOAD_LINKED, line, 8, RSP_DATA_HEAD);
    send(OP_STORE_COND, line, 7, RSP_SC_OK);
    send(OP_STORE_COND, line, 8, RSP_SC_FAIL);
    send(OP_LOAD_LINKED, line, 8, RSP_HEAD);
    send(OP_STORE_COND, line, 8, RSP_SC_OK);
    wait_quiet();

    // the same, back to back with no wait
    for (int i = 0; i < 4; i++) begin
      line = line_address(i, 53, 1);
      send(OP_LOAD_LINKED, line, 7, RSP_DATA);
      send(OP_LOAD_LINKED, line, 8, RSP_DATA_HEAD);
      send(OP_STORE_COND, line, 7, RSP_SC_OK);
      send(OP_STORE_COND, line, 8, RSP_SC_FAIL);
      send(OP_STORE_COND, line, 7, RSP_SC_FAIL);
    end
    wait_quiet();

    // READ_SHARED keeps the reservation, READ_OWNED ends it
    line = line_address(1, 54, 1);
    send(OP_LOAD_LINKED, line, 1, RSP_DATA);
    send(OP_READ_SHARED, line, 2, RSP_DATA_HEAD);
    send(OP_STORE_COND, line, 1, RSP_SC_OK);
    line = line_address(1, 55, 1);
    send(OP_LOAD_LINKED, line, 1, RSP_DATA);
    send(OP_READ_OWNED, line, 2, RSP_DATA_HEAD);
    send(OP_STORE_COND, line, 1, RSP_SC_FAIL);
    send(OP_STORE_COND, line, 2, RSP_SC_FAIL);
    wait_quiet();

    // a reservation moves with the node's latest LL
    send(OP_LOAD_LINKED, line_address(1, 56, 1), 4, RSP_DATA);
    send(OP_LOAD_LINKED, line_address(1, 57, 1), 4, RSP_DATA);
    send(OP_STORE_COND, line_address(1, 56, 1), 4, RSP_SC_FAIL);
    send(OP_STORE_COND, line_address(1, 57, 1), 4, RSP_SC_OK);
    send(OP_STORE_COND, line_address(1, 58, 1), 4, RSP_SC_FAIL);
    wait_quiet();

    // writeback ends the reservation
    line = line_address(1, 59, 1);
    send(OP_READ_OWNED, line, 1, RSP_DATA);
    send(OP_LOAD_LINKED, line, 1, RSP_HEAD);
    send(OP_WRITEBACK, line, 1, RSP_WB_ACK);
    send(OP_READ_SHARED, line, 1, RSP_DATA);
    send(OP_STORE_COND, line, 1, RSP_SC_FAIL);
    wait_quiet();

    // nine nodes overflow the eight entries of slice 2
    for (int n = 1; n <= 9; n++)
      send(OP_LOAD_LINKED, line_address(2, 60 + n, 1), n, RSP_DATA);
    send(OP_STORE_COND, line_address(2, 61, 1), 1, RSP_SC_FAIL);
    send(OP_STORE_COND, line_address(2, 69, 1), 9, RSP_SC_OK);
    send(OP_STORE_COND, line_address(2, 62, 1), 2, RSP_SC_OK);
    send(OP_LOAD_LINKED, line_address(2, 61, 1), 10, RSP_DATA_HEAD);
    send(OP_STORE_COND, line_address(2, 63, 1), 3, RSP_SC_OK);
    send(OP_STORE_COND, line_address(2, 61, 1), 10, RSP_SC_OK);
    wait_quiet();

    // eviction ends the reservation, with other reservations in the table
    evict_reservation(3, 70, 22'h1, 3);
  endtask

  // LL/SC contention. Every contender first takes a reservation. Each round
  // then gives every contender, in the same order, its STORE_COND followed at
  // once by its next LOAD_LINKED, so each STORE_COND comes after the
  // LOAD_LINKEDs of all other contenders, and every reservation that a round's
  // stores use was taken before the round began. From an empty table, a table
  // that replaced the entry at its pointer whenever it was full lost every
  // store of every round in these orders.
  int                contender_node [16];
  logic [ADDR_W-1:0] contender_line [16];

  task automatic contend(string order, int count, int rounds, int gap);
    logic [TAG_W-1:0] store_tag [8][16];
    logic [TAG_W-1:0] last_tag;
    int wins, order_wins;
    string winners;

    for (int k = 0; k < count; k++)
      send(OP_LOAD_LINKED, contender_line[k], contender_node[k], NO_CHECK, gap);
    for (int r = 0; r < rounds; r++)
      for (int k = 0; k < count; k++) begin
        send(OP_STORE_COND, contender_line[k], contender_node[k], NO_CHECK, gap);
        store_tag[r][k] = next_tag[TAG_W-1:0];
        send(OP_LOAD_LINKED, contender_line[k], contender_node[k], NO_CHECK, gap);
      end

    // The rounds are judged on what the port returned, so a reference model
    // that disagrees with the design cannot hide a round without a winner.
    last_tag = next_tag[TAG_W-1:0];
    for (int i = 0; i < 4000 && !observed_kind.exists(last_tag); i++)
      @(posedge clk);
    wait_cycles(20);

    // at least one store per round, at most one per line
    order_wins = 0;
    for (int r = 0; r < rounds; r++) begin
      wins = 0;
      winners = "";
      for (int k = 0; k < count; k++) begin
        if (!observed_kind.exists(store_tag[r][k])) begin
          report_error($sformatf("%s round %0d: no response to the STORE_COND of node %0d", order, r, contender_node[k]));
        end else if (observed_kind[store_tag[r][k]] == RSP_SC_OK) begin
          for (int j = 0; j < k; j++)
            if (contender_line[j] == contender_line[k] && observed_kind.exists(store_tag[r][j])
                && observed_kind[store_tag[r][j]] == RSP_SC_OK)
              report_error($sformatf("%s round %0d: nodes %0d and %0d both win line %h",
                                     order, r, contender_node[j], contender_node[k], contender_line[k]));
          wins++;
          winners = {winners, $sformatf(" %0d", contender_node[k])};
        end
      end
      if (wins == 0)
        report_error($sformatf("%s round %0d: no STORE_COND of %0d contenders won", order, r, count));
      $display("bench: %s round %0d: %0d wins, nodes%s", order, r, wins, winners);
      order_wins += wins;
    end
    $display("bench: %s: %0d contenders, %0d rounds, %0d wins", order, count, rounds, order_wins);
    wait_quiet();
  endtask

  // Nine nodes on one line, each order in its own slice from an empty table
  task automatic run_llsc_nine();
    int stride [9] = '{9, 7, 5, 3, 1, 8, 6, 4, 2};
    int evens_first [9] = '{0, 2, 4, 6, 8, 1, 3, 5, 7};

    dram_latency_min = 10;
    dram_latency_max = 30;

    // nodes 1 to 9 in turn, back to back
    for (int k = 0; k < 9; k++) begin
      contender_node[k] = 1 + k;
      contender_line[k] = line_address(0, 30, 22'h1);
    end
    contend("llsc_nine ascending", 9, 6, 0);

    // a stride order on a tag of all ones
    for (int k = 0; k < 9; k++) begin
      contender_node[k] = stride[k];
      contender_line[k] = line_address(1, 31, 22'h3F_FFFF);
    end
    contend("llsc_nine stride", 9, 6, 0);

    // nodes 247 to 255, three idle cycles before every request
    for (int k = 0; k < 9; k++) begin
      contender_node[k] = 247 + k;
      contender_line[k] = line_address(2, 32, 22'h5);
    end
    contend("llsc_nine high nodes", 9, 6, 3);

    // even nodes first, node 0 included, one idle cycle between requests
    for (int k = 0; k < 9; k++) begin
      contender_node[k] = evens_first[k];
      contender_line[k] = line_address(3, 33, 22'h6);
    end
    contend("llsc_nine evens first", 9, 6, 1);

    send(OP_READ_OWNED, line_address(0, 30, 22'h1), 0, RSP_HEAD);
    wait_quiet();
    reservation_rules();
  endtask

  // The table rules one by one in slice 0, whose table is empty with its
  // pointer at 0. X, Y and Z are lines of the slice. Entries are e0 to e7.
  task automatic reservation_rules();
    logic [ADDR_W-1:0] x, y, z, u;

    x = line_address(0, 34, 22'h1);
    y = line_address(0, 35, 22'h1);
    z = line_address(0, 36, 22'h1);
    u = line_address(0, 45, 22'h1);

    // nodes 1 to 8 fill the table on X, node 9 finds X there and enters nothing
    send(OP_LOAD_LINKED, x, 1, RSP_DATA);
    for (int n = 2; n <= 9; n++)
      send(OP_LOAD_LINKED, x, n, RSP_DATA_HEAD);

    // Y and Z are not there, so they replace e0 and e1 at the pointer, while
    // node 11 on X again enters nothing and leaves the pointer
    send(OP_LOAD_LINKED, y, 10, RSP_DATA);
    send(OP_LOAD_LINKED, x, 11, RSP_DATA_HEAD);
    send(OP_LOAD_LINKED, z, 12, RSP_DATA);

    // node 3 overwrites its own entry e2
    send(OP_LOAD_LINKED, y, 3, RSP_DATA_HEAD);

    // only the holders still in the table win
    send(OP_STORE_COND, x, 1, RSP_SC_FAIL);
    send(OP_STORE_COND, x, 2, RSP_SC_FAIL);
    send(OP_STORE_COND, x, 9, RSP_SC_FAIL);
    send(OP_STORE_COND, x, 11, RSP_SC_FAIL);
    send(OP_STORE_COND, x, 3, RSP_SC_FAIL);
    send(OP_STORE_COND, x, 4, RSP_SC_OK);
    send(OP_STORE_COND, y, 10, RSP_SC_OK);
    send(OP_STORE_COND, y, 3, RSP_SC_FAIL);
    send(OP_STORE_COND, z, 12, RSP_SC_OK);
    wait_quiet();

    // The table is empty again with the pointer at 2. Eight lines fill it, a
    // ninth LL on one of them enters nothing, and a new line replaces e2.
    for (int k = 0; k < 8; k++)
      send(OP_LOAD_LINKED, line_address(0, 37 + k, 22'h1), 20 + k, RSP_DATA);
    send(OP_LOAD_LINKED, line_address(0, 37, 22'h1), 28, RSP_DATA_HEAD);
    send(OP_LOAD_LINKED, u, 29, RSP_DATA);
    send(OP_STORE_COND, line_address(0, 39, 22'h1), 22, RSP_SC_FAIL);
    send(OP_STORE_COND, line_address(0, 37, 22'h1), 28, RSP_SC_FAIL);
    send(OP_STORE_COND, line_address(0, 37, 22'h1), 20, RSP_SC_OK);
    send(OP_STORE_COND, line_address(0, 40, 22'h1), 23, RSP_SC_OK);
    send(OP_STORE_COND, u, 29, RSP_SC_OK);
    wait_quiet();
  endtask

  // Sixteen contenders on at most eight lines of one slice, each order in its
  // own slice from an empty table:
  //   slice 0: nodes 1 to 16 on one line;
  //   slice 1: nodes 1, 3, ..., 15 and 16 on one line, nodes 2, 4, ..., 14
  //            each on a line of its own, eight lines in all, in node order;
  //   slice 2: odd nodes on one line and even nodes on another line of the
  //            same set, alternating;
  //   slice 3: four lines of four nodes, nodes 5 12 1 16 9 3 14 7 2 11 8 15
  //            4 10 13 6 on lines 0 1 2 3 0 1 2 3 and so on.
  // With nine or more lines, one contender each, this order still loses every
  // store, since a full table without the line replaces at its pointer, so
  // it is left out.
  task automatic run_llsc_sixteen();
    int shuffled [16] = '{5, 12, 1, 16, 9, 3, 14, 7, 2, 11, 8, 15, 4, 10, 13, 6};

    dram_latency_min = 10;
    dram_latency_max = 30;

    for (int k = 0; k < 16; k++) begin
      contender_node[k] = 1 + k;
      contender_line[k] = line_address(0, 40, 22'h1);
    end
    contend("llsc_sixteen one line", 16, 5, 0);

    for (int k = 0; k < 16; k++) begin
      contender_node[k] = 1 + k;
      if (k % 2 == 0 || k == 15)
        contender_line[k] = line_address(1, 40, 22'h1);
      else
        contender_line[k] = line_address(1, 40 + (k + 1) / 2, 22'h1);
    end
    contend("llsc_sixteen eight lines", 16, 5, 0);

    for (int k = 0; k < 16; k++) begin
      contender_node[k] = 1 + k;
      contender_line[k] = line_address(2, 40, (k % 2 == 0) ? 22'h1 : 22'h2);
    end
    contend("llsc_sixteen two lines", 16, 5, 2);

    for (int k = 0; k < 16; k++) begin
      contender_node[k] = shuffled[k];
      contender_line[k] = line_address(3, 40 + k % 4, 22'h3);
    end
    contend("llsc_sixteen four lines", 16, 5, 0);
  endtask

  // backpressure on both output ports and the slot limit
  task automatic run_backpressure();
    logic [31:0] status;
    int reads_before;
    int low_run;
    logic [ADDR_W-1:0] x;

    // a PURGE leaves while the data it follows waits for its slot
    cfg_write_reg(CFG_CONTROL, 32'd1);
    dram_latency_min = 300;
    dram_latency_max = 300;
    x = line_address(0, 0, 0);
    send(OP_READ_SHARED, x, 1, RSP_DATA);
    for (int f = 1; f <= 3; f++)
      send(OP_READ_SHARED, line_address(0, 0, f), 0, RSP_DATA);
    send(OP_READ_SHARED, line_address(0, 0, 4), 1, RSP_DATA);
    // The order of a PURGE against data is free, so it is only reported here.
    while (purges_seen == 0)
      @(posedge clk);
    if (response_outstanding(8'd1, x >> 6))
      $display("bench: with one slot the PURGE leaves before the data it follows");
    else
      $display("bench: with one slot the PURGE leaves after the data it follows");
    wait_quiet();
    send(OP_PURGE_DONE, x, 1, RSP_DONE_ACK);
    cfg_write_reg(CFG_CONTROL, 32'h40);
    wait_quiet();

    // responses drain while the request port is full
    rsp_ready_percent = 0;
    for (int i = 0; i < 300; i++)
      send(OP_READ_SHARED, line_address(0, 0, 5 + i % 40), 2 + i % 5, NO_CHECK);
    low_run = 0;
    while (low_run < 200) begin
      @(posedge clk);
      low_run = (s_req_ready === 1'b0) ? low_run + 1 : 0;
    end
    rsp_ready_percent = 100;
    resend_retry = 1;
    answer_purges = 1;
    wait_quiet();
    resend_retry = 0;
    answer_purges = 0;

    // random stalls
    rsp_ready_percent = 50;
    mem_ready_percent = 30;
    dram_latency_min = 5;
    dram_latency_max = 80;
    dram_beat_gap = 4;
    dram_beat_order = 2;
    resend_retry = 1;
    answer_purges = 1;
    for (int i = 0; i < 700; i++)
      random_request(random_line(3, 6), 8);
    wait_quiet();

    // long stalls
    rsp_ready_percent = 100;
    rsp_stall_period = 300;
    rsp_stall_length = 250;
    mem_ready_percent = 100;
    mem_stall_period = 170;
    mem_stall_length = 120;
    for (int i = 0; i < 500; i++)
      random_request(random_line(3, 6), 8);
    wait_quiet();
    rsp_stall_period = 0;
    mem_stall_period = 0;

    // two slots
    cfg_write_reg(CFG_CONTROL, 32'd2);
    cfg_expect(CFG_CONTROL, 32'h7F, 32'd2);
    slot_check_limit = 2;
    dram_latency_min = 30;
    dram_latency_max = 60;
    for (int i = 0; i < 200; i++)
      send(OP_READ_OWNED, line_address(i % 4, 120 + (i / 4) % 64, 22'h77 + i / 256), 1 + i % 5, NO_CHECK);
    wait_quiet();
    slot_check_limit = -1;

    // no slots: data waits, and nothing goes to DRAM
    cfg_write_reg(CFG_CONTROL, 32'd0);
    slot_check_limit = 0;
    for (int i = 0; i < 12; i++)
      send(OP_READ_SHARED, line_address(i % 4, 200 + i, 22'h55), 3, RSP_DATA);
    reads_before = reads_total;
    wait_cycles(600);
    if (reads_total != reads_before)
      report_error("DRAM read issued with slot_limit 0");
    cfg_expect(CFG_STATUS, 32'h7F00, 32'h0000);
    if (expected_count() != 12)
      report_error($sformatf("%0d of 12 held data responses outstanding with slot_limit 0", expected_count()));
    slot_check_limit = -1;
    cfg_write_reg(CFG_CONTROL, 32'h40);
    wait_quiet();

    // above 64 acts as 64
    cfg_write_reg(CFG_CONTROL, 32'd100);
    cfg_expect(CFG_CONTROL, 32'h7F, 32'd100);
    dram_latency_min = 1500;
    dram_latency_max = 1500;
    slot_check_limit = 64;
    for (int i = 0; i < 90; i++)
      send(OP_READ_SHARED, line_address(i % 4, 130 + i / 4, 22'h66), 4, RSP_DATA);
    wait_cycles(800);
    cfg_read(CFG_STATUS, status);
    if (status[14:8] != 7'd64)
      report_error($sformatf("STATUS shows %0d slots in use with 90 data responses waiting and slot_limit 100", status[14:8]));
    if (reads_pending != 64)
      report_error($sformatf("%0d DRAM reads pending with slot_limit 100, 64 expected", reads_pending));
    wait_quiet();
    slot_check_limit = -1;
    cfg_write_reg(CFG_CONTROL, 32'h40);
    cfg_expect(CFG_STATUS, 32'h7F1F, 32'h001F);

    // Every slot in use, with one beat of each line 31 cycles behind the
    // other. Requests are spaced so that the DRAM model never falls behind
    // and the drain is idle when a line's first beat arrives, so a line
    // taken as complete too early leaves with a stale beat.
    dram_latency_min = 300;
    dram_latency_max = 300;
    dram_beat_gap_min = 30;
    dram_beat_gap = 30;
    slot_check_limit = 64;
    for (int order = 0; order < 2; order++) begin
      dram_beat_order = order;
      for (int i = 0; i < 72; i++)
        send(OP_READ_SHARED, line_address(i % 4, 20 + i / 4, 22'h88 + order), 1 + i % 6, RSP_DATA, 2);
      wait_cycles(240);
      cfg_read(CFG_STATUS, status);
      if (status[14:8] != 7'd64)
        report_error($sformatf("STATUS shows %0d slots in use, 64 expected", status[14:8]));
      wait_quiet();
    end
    slot_check_limit = -1;
    dram_beat_gap_min = 0;
  endtask

  // control registers
  task automatic run_control();
    logic [7:0] unknown [8];

    // reset values
    cfg_expect(CFG_ID, 32'hFFFF_FFFF, ID_VALUE);
    cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, 32'h40);
    cfg_expect(CFG_STATUS, 32'h0000_7F1F, 32'h0000_001F);
    cfg_expect(CFG_INJECT, 32'hFFFF_FFFF, 32'h0);
    for (int s = 0; s < SLICES; s++) begin
      cfg_expect(CFG_PARITY0 + 8'(4 * s), 32'hFFFF_FFFF, 32'h0);
      cfg_expect(CFG_PROTOCOL0 + 8'(4 * s), 32'hFFFF_FFFF, 32'h0);
    end

    // CONTROL read back
    for (int v = 0; v < 7; v++) begin
      cfg_write_reg(CFG_CONTROL, 32'h1 << v);
      cfg_expect(CFG_CONTROL, 32'h7F, 32'h1 << v);
    end
    cfg_write_reg(CFG_CONTROL, 32'h55);
    cfg_expect(CFG_CONTROL, 32'h7F, 32'h55);

    // read-only registers ignore writes
    cfg_write_reg(CFG_ID, 32'h0);
    cfg_expect(CFG_ID, 32'hFFFF_FFFF, ID_VALUE);
    cfg_write_reg(CFG_STATUS, 32'h0);
    cfg_expect(CFG_STATUS, 32'h0000_7F1F, 32'h0000_001F);

    // unknown addresses
    unknown = '{8'h30, 8'h34, 8'h3C, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h0E};
    foreach (unknown[i]) begin
      cfg_write_reg(unknown[i], 32'hFFFF_FFFF);
      cfg_expect(unknown[i], 32'hFFFF_FFFF, 32'h0);
    end
    cfg_expect(CFG_CONTROL, 32'h7F, 32'h55);
    cfg_write_reg(CFG_CONTROL, 32'h40);

    // protocol error counters
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k <= s; k++)
        send(3'd6 + OP_W'(k % 2), line_address(s, 90, 1), 9, RSP_ERROR);
    send(OP_PURGE_DONE, line_address(2, 91, 1), 9, RSP_ERROR);
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      cfg_expect(CFG_PROTOCOL0 + 8'(4 * s), 32'hFFFF_FFFF, protocol_errors[s]);
    cfg_write_reg(CFG_PROTOCOL0 + 8'd8, 32'h0);
    protocol_errors[2] = 0;
    for (int s = 0; s < SLICES; s++)
      cfg_expect(CFG_PROTOCOL0 + 8'(4 * s), 32'hFFFF_FFFF, protocol_errors[s]);

    // parity error counters
    send(OP_READ_OWNED, line_address(1, 92, 1), 3, RSP_DATA);
    wait_quiet();
    cfg_write_reg(CFG_INJECT, 32'h2);
    cfg_expect(CFG_INJECT, 32'hFFFF_FFFF, 32'h0);
    wait_cycles(20);
    inject_armed[1] = 1;
    send(OP_READ_SHARED, line_address(1, 92, 1), 4, RSP_HEAD);
    send(OP_READ_SHARED, line_address(1, 92, 1), 5, RSP_ERROR);
    send(OP_READ_SHARED, line_address(1, 92, 2), 5, RSP_ERROR);
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      cfg_expect(CFG_PARITY0 + 8'(4 * s), 32'hFFFF_FFFF, parity_errors[s]);
    cfg_write_reg(CFG_PARITY0 + 8'd4, 32'h1234);
    parity_errors[1] = 0;
    cfg_expect(CFG_PARITY0 + 8'd4, 32'hFFFF_FFFF, 32'h0);
    cfg_write_reg(CFG_PROTOCOL0 + 8'd12, 32'hFFFF_FFFF);
    cfg_expect(CFG_PROTOCOL0 + 8'd12, 32'hFFFF_FFFF, 32'h0);
    cfg_expect(CFG_PROTOCOL0, 32'hFFFF_FFFF, protocol_errors[0]);
    cfg_expect(CFG_STATUS, 32'h0000_7F1F, 32'h0000_001F);
  endtask

  // main reset in mid-traffic
  task automatic main_reset_pulse(input real low_ns);
    @(posedge clk);
    #0.31;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic run_main_reset();
    logic [ADDR_W-1:0] busy_lines [3];
    logic [31:0] rdata;
    int low_run;

    track_first_access = 1;
    random_gaps = 0;
    dram_latency_min = 10;
    dram_latency_max = 120;
    dram_beat_order = 2;
    rsp_ready_percent = 80;

    // busy entries in slice 0
    fill_set(0, 80, 1, 10);
    wait_quiet();
    for (int k = 0; k < 3; k++) begin
      busy_lines[k] = next_victim(0, 80);
      send(OP_READ_SHARED, line_address(0, 80, 10 + k), 20, RSP_DATA);
      wait_quiet();
    end
    foreach (busy_lines[k])
      send(OP_READ_SHARED, busy_lines[k], 21, RSP_RETRY);
    wait_quiet();

    // long reset with req_valid held high
    resend_retry = 1;
    answer_purges = 1;
    for (int i = 0; i < 400; i++)
      random_request(random_line(3, 6), 8);
    wait_cycles(150);
    if (!req_valid)
      report_error("bench: request port idle when the reset was to start");
    fork
      main_reset_pulse(40.0);
      begin
        wait_cycles(6);
        cfg_check_main = 1;
        cfg_read(CFG_ID, rdata);
        if (rdata !== ID_VALUE)
          report_error($sformatf("ID read across the main reset gives %h", rdata));
        cfg_check_main = 0;
      end
    join
    wait_ready();
    wait_cycles(2);
    if (!first_access_seen)
      report_error("no request accepted in the first cycle after the main reset");
    foreach (busy_lines[k])
      send(OP_READ_SHARED, busy_lines[k], 22, RSP_DATA);
    wait_quiet();

    // a pulse shorter than a clock period
    for (int i = 0; i < 400; i++)
      random_request(random_line(3, 6), 8);
    wait_cycles(200);
    if (!req_valid)
      report_error("bench: request port idle when the short reset was to start");
    main_reset_pulse(0.4);
    wait_cycles(4);
    wait_ready();
    wait_cycles(2);
    if (!first_access_seen)
      report_error("no request accepted in the first cycle after the short reset");
    wait_quiet();
    cfg_expect(CFG_STATUS, 32'h0000_7F1F, 32'h0000_001F);
    cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, 32'h40);

    // First cycles after a reset: one request to each slice in the first four
    // cycles, then slice 3 alone with responses held, until its credits are
    // used up and the port stops. A credit too many would overrun its FIFO.
    main_reset_pulse(25.0);
    wait_cycles(4);
    rsp_ready_percent = 0;
    for (int s = 0; s < SLICES; s++)
      send(OP_LOAD_LINKED, line_address(s, 70, 1), 1 + s, RSP_DATA);
    for (int i = 0; i < 40; i++)
      send((i % 3 == 2) ? OP_WRITEBACK : OP_READ_SHARED, line_address(3, 71 + i / 3, 1), 2 + i % 5, NO_CHECK);
    first_burst = 1;
    burst_cycles.delete();
    wait_ready();
    low_run = 0;
    for (int i = 0; i < 2000 && low_run < 60; i++) begin
      @(posedge clk);
      low_run = (s_req_ready === 1'b0) ? low_run + 1 : 0;
    end
    first_burst = 0;
    if (low_run < 60)
      report_error("bench: the request port never stopped with responses held after the reset");
    if (burst_cycles.size() < 4 || burst_cycles[3] != burst_cycles[0] + 3 || !first_access_seen)
      report_error("the first four requests after the reset were not taken in its first four cycles");
    rsp_ready_percent = 80;
    wait_quiet();

    // plain traffic after the resets
    for (int i = 0; i < 200; i++)
      random_request(random_line(3, 6), 8);
    wait_quiet();
  endtask

  // control reset alone, main traffic running
  task automatic cfg_reset_pulse(input real low_ns);
    @(posedge cfg_clk);
    #2.3;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    #(low_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic run_control_reset();
    logic [31:0] rdata;

    resend_retry = 1;
    answer_purges = 1;
    rsp_ready_percent = 70;
    dram_latency_min = 10;
    dram_latency_max = 60;
    for (int i = 0; i < 900; i++)
      random_request(random_line(3, 6), 8);

    cfg_write_reg(CFG_CONTROL, 32'h30);
    cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, 32'h30);

    // a read cut off by the reset, then a read at once
    @(posedge cfg_clk);
    #1.0;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = CFG_STATUS;
    @(posedge cfg_clk);
    cfg_reset_pulse(47.0);
    cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, 32'h30);

    // a write cut off by the reset
    @(posedge cfg_clk);
    #1.0;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = CFG_CONTROL;
    cfg_wdata = 32'h30;
    repeat (2) @(posedge cfg_clk);
    cfg_reset_pulse(3.1);
    cfg_expect(CFG_ID, 32'hFFFF_FFFF, ID_VALUE);
    cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, 32'h30);

    // a reset with no transfer
    cfg_reset_pulse(120.0);
    cfg_expect(CFG_STATUS, 32'h0000_001F, 32'h0000_001F);
    if (send_queue.size() == 0)
      report_error("bench: main traffic ended before the control resets did");
    wait_quiet();
    cfg_write_reg(CFG_CONTROL, 32'h40);
    cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, 32'h40);
  endtask

  // Control host driven pin by pin, for accesses that a control reset cuts off
  logic [7:0]  wrong_addr [6] = '{CFG_CONTROL, CFG_INJECT, CFG_PARITY0, CFG_PROTOCOL0 + 8'd8, CFG_PARITY0 + 8'd12, CFG_ID};
  logic [31:0] wrong_data [4] = '{32'h0, 32'hF, 32'hFFFF_FFFF, 32'h1};

  task automatic host_raise(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    @(posedge cfg_clk);
    #1.0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
  endtask

  // The first change clears the write data alone, as a host's reset of its
  // data pins would, and makes the pending write a slot limit of 0.
  task automatic host_scramble(input int step);
    if (step == 0) begin
      cfg_wdata = '0;
    end else begin
      cfg_write = $urandom_range(3) != 0;
      cfg_addr = wrong_addr[$urandom_range(5)];
      cfg_wdata = wrong_data[$urandom_range(3)];
    end
  endtask

  // Waits for the acknowledge of the raised access, drops the request and
  // waits for the acknowledge to fall.
  task automatic host_complete(input int limit, output logic [31:0] rdata, output int ack_cycle);
    int waited = 0;
    while (s_cfg_ack !== 1'b1 && waited < limit) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (s_cfg_ack !== 1'b1)
      report_error($sformatf("no cfg_ack within %0d cfg_clk cycles for the access at %h", limit, cfg_addr));
    ack_cycle = cfg_cycle;
    rdata = s_cfg_rdata;
    #1.0;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (s_cfg_ack !== 1'b0 && waited < 400);
  endtask

  // A write of CONTROL with the value it already holds is cut off by a
  // control reset `delay` ns after the `edges`-th cfg_clk edge since the host
  // raised it. With no edge the bridge never sees the request, and at 0.5 ns
  // the main side has not yet taken the write. With `request_mode` the host
  // drops cfg_req at the falling pin (0), holds it high (1) or toggles it (2).
  // Up to the third edge after the pin falls the bridge may still take a
  // request, so a host that keeps or raises cfg_req holds the fields until
  // then. After that, and for 50 ns, the host changes the fields every half
  // cycle. In modes 1 and 2 it sets up the next access at the rising pin and
  // keeps cfg_req high, so the bridge takes it in the first cycle after its
  // reset ends. That access reads CONTROL, or with `next_value` >= 0 writes
  // that value. In modes 3 and 4 the host's reset lands on the edge that
  // takes the request. Its fields change 50 ps before that edge and cfg_req
  // falls 50 ps after it, as when both change at once and the bridge's flops
  // catch the new fields and the old request. Mode 3 clears the write data,
  // mode 4 moves the write to PROTOCOL_ERRORS[1].
  task automatic cut_control_write(input int edges, input real delay, input int request_mode, input int next_value,
                                   input int ack_limit, inout logic [31:0] control_value);
    logic [31:0] rdata;
    int rise;
    int ack_cycle;

    host_raise(1'b1, CFG_CONTROL, control_value);
    if (request_mode >= 3) begin
      #8.95;
      cfg_rst_n = 1'b0;
      if (request_mode == 3)
        cfg_wdata = '0;
      else
        cfg_addr = CFG_PROTOCOL0 + 8'd4;
      #0.1;
      cfg_req = 1'b0;
    end else begin
      repeat (edges) @(posedge cfg_clk);
      #(edges == 0 ? 1.3 : delay);
      cfg_rst_n = 1'b0;
      if (request_mode == 0)
        cfg_req = 1'b0;
    end
    for (int half = 0; half < 16; half++) begin
      if (request_mode == 0 || request_mode >= 3)
        host_scramble(half + (request_mode >= 3));
      else if (half >= 6)
        host_scramble(half - 6);
      if (request_mode == 2 && half >= 6)
        cfg_req = half % 3 != 0;
      #5.0;
    end
    cfg_rst_n = 1'b1;
    rise = cfg_cycle;

    if (request_mode == 0 || request_mode >= 3) begin
      cfg_req = 1'b0;
      for (int half = 0; half < 8; half++) begin
        host_scramble(half + 1);
        #5.0;
      end
      cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, control_value);
    end else begin
      cfg_req = 1'b1;
      cfg_write = next_value >= 0;
      cfg_addr = CFG_CONTROL;
      cfg_wdata = (next_value >= 0) ? next_value : 32'hFFFF_FFFF;
      host_complete(ack_limit + 10, rdata, ack_cycle);
      if (ack_cycle - rise > ack_limit)
        report_error($sformatf("access raised across the control reset acknowledged %0d cfg_clk cycles after the pin rose",
                               ack_cycle - rise));
      if (next_value >= 0)
        control_value = next_value;
      else if (rdata !== control_value)
        report_error($sformatf("first read after the control reset gives CONTROL %h, expected %h", rdata, control_value));
      cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, control_value);
    end
  endtask

  task automatic expect_every_register(input logic [31:0] control_value);
    cfg_expect(CFG_ID, 32'hFFFF_FFFF, ID_VALUE);
    cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, control_value);
    cfg_expect(CFG_STATUS, 32'hFFFF_FFFF, 32'h0000_001F);
    cfg_expect(CFG_INJECT, 32'hFFFF_FFFF, 32'h0);
    for (int s = 0; s < SLICES; s++) begin
      cfg_expect(CFG_PARITY0 + 8'(4 * s), 32'hFFFF_FFFF, parity_errors[s]);
      cfg_expect(CFG_PROTOCOL0 + 8'(4 * s), 32'hFFFF_FFFF, protocol_errors[s]);
    end
    cfg_expect(8'h30, 32'hFFFF_FFFF, 32'h0);
  endtask

  // Control resets early in four-phase writes while the host changes the
  // fields. Afterwards every register must hold what completed writes left
  // there, and a write to INJECT would show as a parity error in the traffic
  // that follows.
  task automatic run_control_reset_fields();
    logic [31:0] control_value;

    dram_latency_min = 10;
    dram_latency_max = 40;

    // during the init sweep after a main reset, so the main side cannot take the write
    control_value = 32'h40;
    fork
      main_reset_pulse(20.0);
      begin
        #25.0;
        cut_control_write(1, 2.3, 1, -1, 80, control_value);
      end
    join
    wait_ready();
    expect_every_register(control_value);

    // error counters that a wrong write would clear
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k <= s; k++)
        send(3'd6, line_address(s, 210, 1), 9, RSP_ERROR);
      send(OP_READ_SHARED, line_address(s, 211, 1), 3, RSP_DATA);
    end
    wait_quiet();
    cfg_write_reg(CFG_INJECT, 32'hF);
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++) begin
      inject_armed[s] = 1;
      send(OP_READ_SHARED, line_address(s, 211, 1), 4, RSP_DATA_HEAD);
      send(OP_READ_SHARED, line_address(s, 211, 1), 5, RSP_ERROR);
    end
    wait_quiet();
    control_value = 32'h2A;
    cfg_write_reg(CFG_CONTROL, control_value);
    expect_every_register(control_value);

    // cut off before the bridge sees the request, at its first edge and later
    for (int edges = 0; edges <= 3; edges++)
      for (int mode = 0; mode <= 2; mode++)
        cut_control_write(edges, 2.3, mode, -1, 30, control_value);
    for (int mode = 0; mode <= 2; mode++) begin
      cut_control_write(1, 0.5, mode, -1, 30, control_value);
      cut_control_write(1, 5.0, mode, -1, 30, control_value);
    end
    expect_every_register(control_value);

    // the host's reset at the edge that takes the request
    cut_control_write(0, 0.0, 3, -1, 30, control_value);
    cut_control_write(0, 0.0, 4, -1, 30, control_value);
    expect_every_register(control_value);

    // a write in the first cycle after the reset, then traffic over it
    last_progress_cycle = cycle;
    for (int i = 0; i < 200; i++)
      random_request(random_line(3, 6), 8);
    cut_control_write(1, 0.5, 2, 32'h31, 30, control_value);
    cut_control_write(2, 2.3, 1, 32'h2A, 30, control_value);
    wait_quiet();
    expect_every_register(control_value);

    // a directory write and a read in every slice, clean unless INJECT was written
    for (int s = 0; s < SLICES; s++) begin
      send(OP_LOAD_LINKED, line_address(s, 212, 1), 6, RSP_DATA);
      send(OP_READ_SHARED, line_address(s, 212, 1), 7, RSP_DATA_HEAD);
    end
    wait_quiet();
    expect_every_register(control_value);
    cfg_write_reg(CFG_CONTROL, 32'h40);
  endtask

  // parity injection and protocol errors
  task automatic run_errors();
    logic [ADDR_W-1:0] line;

    for (int s = 0; s < SLICES; s++) begin
      line = line_address(s, 100 + s, 1);
      send(OP_READ_OWNED, line, 3, RSP_DATA);
      send(OP_LOAD_LINKED, line_address(s, 100 + s, 2), 3, RSP_DATA);
      wait_quiet();
      cfg_write_reg(CFG_INJECT, 32'h1 << s);
      wait_cycles(20);
      inject_armed[s] = 1;

      // requests that change nothing keep the injection armed
      send(OP_STORE_COND, line, 4, RSP_SC_FAIL);
      send(OP_READ_SHARED, line, 3, RSP_HEAD);
      send(OP_WRITEBACK, line, 9, RSP_WB_STALE);
      send(OP_PURGE_DONE, line, 3, RSP_ERROR);
      send(OP_READ_SHARED, line, 4, RSP_HEAD);
      send(OP_READ_SHARED, line, 5, RSP_ERROR);
      send(OP_STORE_COND, line_address(s, 100 + s, 2), 3, RSP_ERROR);
      send(OP_READ_OWNED, line_address(s, 100 + s, 7), 5, RSP_ERROR);
      send(OP_PURGE_DONE, line, 4, RSP_ERROR);
      send(3'd6, line, 4, RSP_ERROR);
      send(3'd7, line_address(s, 101 + s, 3), 4, RSP_ERROR);
      wait_quiet();
      if (inject_armed[s])
        report_error("reference model left the injection armed");
      cfg_expect(CFG_PARITY0 + 8'(4 * s), 32'hFFFF_FFFF, parity_errors[s]);
      cfg_expect(CFG_PROTOCOL0 + 8'(4 * s), 32'hFFFF_FFFF, protocol_errors[s]);
    end

    // two slices armed at once, other slices untouched
    for (int s = 0; s < SLICES; s++)
      send(OP_READ_SHARED, line_address(s, 110, 1), 3, RSP_DATA);
    wait_quiet();
    cfg_write_reg(CFG_INJECT, 32'hC);
    wait_cycles(20);
    inject_armed[2] = 1;
    inject_armed[3] = 1;
    for (int s = 0; s < SLICES; s++) begin
      send(OP_READ_SHARED, line_address(s, 110, 1), 4, RSP_DATA_HEAD);
      send(OP_READ_SHARED, line_address(s, 110, 1), 5, NO_CHECK);
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      cfg_expect(CFG_PARITY0 + 8'(4 * s), 32'hFFFF_FFFF, parity_errors[s]);
      cfg_write_reg(CFG_PARITY0 + 8'(4 * s), 32'h0);
      cfg_expect(CFG_PARITY0 + 8'(4 * s), 32'hFFFF_FFFF, 32'h0);
      cfg_write_reg(CFG_PROTOCOL0 + 8'(4 * s), 32'h0);
      cfg_expect(CFG_PROTOCOL0 + 8'(4 * s), 32'hFFFF_FFFF, 32'h0);
    end
  endtask

  // Four-state run: every kind of traffic after the power-up reset, a main
  // reset in mid-traffic, a pulse shorter than a clock period and a control
  // reset in mid-access. The port checks report any unknown output.
  task automatic run_xcheck();
    logic [31:0] rdata;

    rsp_ready_percent = 80;
    dram_latency_min = 5;
    dram_latency_max = 40;
    dram_beat_order = 2;
    resend_retry = 1;
    answer_purges = 1;
    for (int i = 0; i < 200; i++)
      random_request(random_line(2, 6), 8);
    cfg_read(CFG_STATUS, rdata);
    cfg_read(CFG_PARITY0, rdata);
    wait_quiet();

    for (int i = 0; i < 200; i++)
      random_request(random_line(2, 6), 8);
    wait_cycles(100);
    main_reset_pulse(30.0);
    wait_ready();
    for (int i = 0; i < 100; i++)
      random_request(random_line(2, 6), 8);
    wait_cycles(60);
    main_reset_pulse(0.4);
    wait_cycles(4);
    wait_ready();
    wait_quiet();

    @(posedge cfg_clk);
    #1.0;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = CFG_ID;
    @(posedge cfg_clk);
    cfg_reset_pulse(47.0);
    cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, 32'h40);
    for (int i = 0; i < 100; i++)
      random_request(random_line(2, 6), 8);
    wait_quiet();
    $display("bench: four-state run checked %0d clk and %0d cfg_clk cycles", cycle, cfg_cycle);
  endtask

  // constrained random mix
  task automatic run_random();
    rsp_ready_percent = 85;
    mem_ready_percent = 75;
    dram_latency_min = 3;
    dram_latency_max = 90;
    dram_beat_gap = 3;
    dram_beat_order = 2;
    offer_percent = 80;
    resend_retry = 1;
    answer_purges = 1;
    junk_enable = 1;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 450; i++)
        random_request(random_line(2, 7), 8);
      wait_quiet();
      if (round == 2) begin
        cfg_write_reg(CFG_CONTROL, 32'd3);
        slot_check_limit = 3;
      end
      if (round == 3) begin
        cfg_write_reg(CFG_CONTROL, 32'h40);
        slot_check_limit = -1;
      end
    end
    if (retries_seen == 0 || purges_seen == 0)
      report_error($sformatf("random run saw %0d retries and %0d purges", retries_seen, purges_seen));
  endtask

  task automatic run_test(string name);
    case (name)
      "smoke":                run_smoke();
      "workload":             run_workload();
      "latency":              run_latency();
      "hazards":              run_hazards();
      "node_rules":           run_node_rules();
      "eviction":             run_eviction();
      "llsc":                 run_llsc();
      "llsc_nine":            run_llsc_nine();
      "llsc_sixteen":         run_llsc_sixteen();
      "backpressure":         run_backpressure();
      "control":              run_control();
      "main_reset":           run_main_reset();
      "control_reset":        run_control_reset();
      "control_reset_fields": run_control_reset_fields();
      "errors":               run_errors();
      "random":               run_random();
      "xcheck":               run_xcheck();
      default:                report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // sequence
  initial begin
    real period_arg;
    string name;
    int start;
    int tests_done = 0;
    int errors_before;
    start_model();
    if ($value$plusargs("period_ns=%f", period_arg))
      period_ns = period_arg;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clocks_on = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    set_defaults();
    start_reset();

    // A run may list several tests. Each after the first starts from a main reset.
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        name = test_name.substr(start, i - 1);
        start = i + 1;
        if (tests_done > 0) begin
          set_defaults();
          main_reset_pulse(20.0);
          wait_cycles(4);
          wait_ready();
        end
        errors_before = error_count;
        run_test(name);
        wait_quiet();
        if (expected_count() != 0)
          report_missing();
        $display("bench: test %s ends at cycle %0d with %0d errors", name, cycle, error_count - errors_before);
        tests_done++;
      end
    end
    finish_run("");
  end

endmodule
