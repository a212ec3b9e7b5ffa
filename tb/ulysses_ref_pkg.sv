// Reference model and scoreboard of the Ulysses-DIR directory
package ulysses_ref_pkg;
  import ulysses_pkg::*;

  localparam int BUSY_DEPTH = 48;

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [OP_W-1:0]   op;
    logic [NODE_W-1:0] node;
    logic [TAG_W-1:0]  tag;
  } request_t;

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [KIND_W-1:0] kind;
    logic [NODE_W-1:0] node;
    logic [TAG_W-1:0]  tag;
    logic [NODE_W-1:0] head;
  } response_t;

  // directory state
  logic [ENTRY_W-1:0]      directory [SLICES][WAYS][SETS];
  logic [1:0]              victim_pointer [SLICES];
  bit                      inject_armed [SLICES];

  // busy table
  bit                      busy_valid [SLICES][BUSY_DEPTH];
  logic [LINE_W-1:0]       busy_line [SLICES][BUSY_DEPTH];
  logic [NODE_W-1:0]       busy_head [SLICES][BUSY_DEPTH];

  // reservation table
  bit                      res_valid [SLICES][RES_DEPTH];
  logic [SLICE_LINE_W-1:0] res_line [SLICES][RES_DEPTH];
  logic [NODE_W-1:0]       res_node [SLICES][RES_DEPTH];
  logic [2:0]              res_pointer [SLICES];

  // error counters as the control port should show them
  int                      parity_errors [SLICES];
  int                      protocol_errors [SLICES];

  // scoreboard
  response_t               header_queue [SLICES][$];
  response_t               data_pool [SLICES][$];
  int                      reads_owed [logic [LINE_W-1:0]];
  int                      outstanding [logic [NODE_W+LINE_W-1:0]];
  int                      error_count;
  int                      requests_decided;
  int                      responses_checked;

  // entry fields
  function automatic logic [ENTRY_W-1:0] make_entry(logic [DIR_TAG_W-1:0] tag, logic [1:0] state,
                                                    logic [NODE_W-1:0] head, logic reserved);
    logic [ENTRY_W-1:0] word;
    word = '0;
    word[EN_TAG_LSB +: DIR_TAG_W] = tag;
    word[EN_STATE_LSB +: 2]       = state;
    word[EN_HEAD_LSB +: NODE_W]   = head;
    word[EN_RES_BIT]              = reserved;
    word[EN_PAR_BIT]              = ^word[ENTRY_W-2:0];
    return word;
  endfunction

  function automatic logic [1:0] entry_state(logic [ENTRY_W-1:0] word);
    return word[EN_STATE_LSB +: 2];
  endfunction

  function automatic logic [NODE_W-1:0] entry_head(logic [ENTRY_W-1:0] word);
    return word[EN_HEAD_LSB +: NODE_W];
  endfunction

  function automatic logic [DIR_TAG_W-1:0] entry_tag(logic [ENTRY_W-1:0] word);
    return word[EN_TAG_LSB +: DIR_TAG_W];
  endfunction

  function automatic bit entry_bad(logic [ENTRY_W-1:0] word);
    return (^word) || (word[EN_STATE_LSB +: 2] == 2'd3);
  endfunction

  // address fields
  function automatic int slice_of(logic [ADDR_W-1:0] addr);
    return int'(addr[7:6]);
  endfunction

  function automatic int set_of(logic [ADDR_W-1:0] addr);
    return int'(addr[15:8]);
  endfunction

  function automatic logic [ADDR_W-1:0] line_address(int slice, int set, logic [DIR_TAG_W-1:0] tag);
    return {tag, set[7:0], slice[1:0], 6'd0};
  endfunction

  // memory contents as the DRAM model returns them
  function automatic logic [BEAT_W-1:0] line_data(logic [LINE_W-1:0] line, logic beat);
    logic [BEAT_W-1:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = (line * 32'h9E37_79B1) ^ ((2 * i + beat + 1) * 32'h85EB_CA77) ^ {line[15:0], line[31:16]};
    return data;
  endfunction

  function automatic response_t header_fields(logic [HDR_W-1:0] hdr);
    response_t rsp;
    rsp.addr = hdr[RS_ADDR_LSB +: ADDR_W];
    rsp.kind = hdr[RS_KIND_LSB +: KIND_W];
    rsp.node = hdr[RS_NODE_LSB +: NODE_W];
    rsp.tag  = hdr[RS_TAG_LSB +: TAG_W];
    rsp.head = hdr[RS_HEAD_LSB +: NODE_W];
    return rsp;
  endfunction

  string kind_names [16] = '{"DATA", "DATA_HEAD", "HEAD", "SC_OK", "SC_FAIL", "WB_ACK", "WB_STALE", "RETRY",
                              "PURGE", "DONE_ACK", "ERROR", "kind11", "kind12", "kind13", "kind14", "kind15"};
  string op_names [8] = '{"READ_SHARED", "READ_OWNED", "LOAD_LINKED", "STORE_COND", "WRITEBACK", "PURGE_DONE",
                          "op6", "op7"};

  function automatic string kind_name(logic [KIND_W-1:0] kind);
    return kind_names[kind];
  endfunction

  function automatic string op_name(logic [OP_W-1:0] op);
    return op_names[op];
  endfunction

  function automatic string response_text(response_t rsp);
    return $sformatf("%s addr=%h node=%0d tag=%0d head=%0d", kind_name(rsp.kind), rsp.addr, rsp.node, rsp.tag, rsp.head);
  endfunction

  function automatic string request_text(request_t req);
    return $sformatf("%s addr=%h node=%0d tag=%0d", op_name(req.op), req.addr, req.node, req.tag);
  endfunction

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0t: %s", $time, text);
    else if (error_count == 41)
      $display("ERROR %0t: further errors not printed", $time);
  endfunction

  // reset of the whole main domain
  function automatic void reset_model();
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < SETS; i++)
          directory[s][w][i] = '0;
      victim_pointer[s] = '0;
      inject_armed[s] = 0;
      for (int b = 0; b < BUSY_DEPTH; b++) begin
        busy_valid[s][b] = 0;
        busy_line[s][b] = '0;
        busy_head[s][b] = '0;
      end
      for (int r = 0; r < RES_DEPTH; r++) begin
        res_valid[s][r] = 0;
        res_line[s][r] = '0;
        res_node[s][r] = '0;
      end
      res_pointer[s] = '0;
      parity_errors[s] = 0;
      protocol_errors[s] = 0;
      header_queue[s].delete();
      data_pool[s].delete();
    end
    reads_owed.delete();
    outstanding.delete();
  endfunction

  function automatic void start_model();
    error_count = 0;
    requests_decided = 0;
    responses_checked = 0;
    reset_model();
  endfunction

  // busy table
  function automatic int busy_find_line(int s, logic [LINE_W-1:0] line);
    for (int b = 0; b < BUSY_DEPTH; b++)
      if (busy_valid[s][b] && busy_line[s][b] == line)
        return b;
    return -1;
  endfunction

  function automatic int busy_count(int s);
    int count = 0;
    for (int b = 0; b < BUSY_DEPTH; b++)
      count += busy_valid[s][b];
    return count;
  endfunction

  function automatic void busy_insert(int s, logic [LINE_W-1:0] line, logic [NODE_W-1:0] head);
    for (int b = 0; b < BUSY_DEPTH; b++)
      if (!busy_valid[s][b]) begin
        busy_valid[s][b] = 1;
        busy_line[s][b] = line;
        busy_head[s][b] = head;
        return;
      end
  endfunction

  // reservation table
  function automatic bit res_holds(int s, logic [SLICE_LINE_W-1:0] sline, logic [NODE_W-1:0] node);
    for (int r = 0; r < RES_DEPTH; r++)
      if (res_valid[s][r] && res_line[s][r] == sline && res_node[s][r] == node)
        return 1;
    return 0;
  endfunction

  function automatic void res_remove_line(int s, logic [SLICE_LINE_W-1:0] sline);
    for (int r = 0; r < RES_DEPTH; r++)
      if (res_valid[s][r] && res_line[s][r] == sline)
        res_valid[s][r] = 0;
  endfunction

  function automatic void res_enter(int s, logic [SLICE_LINE_W-1:0] sline, logic [NODE_W-1:0] node);
    int slot = -1;
    for (int r = 0; r < RES_DEPTH && slot < 0; r++)
      if (res_valid[s][r] && res_node[s][r] == node)
        slot = r;
    for (int r = 0; r < RES_DEPTH && slot < 0; r++)
      if (!res_valid[s][r])
        slot = r;

    // A full table that already holds the line takes nothing, so a holder of the line still wins.
    if (slot < 0) begin
      for (int r = 0; r < RES_DEPTH; r++)
        if (res_line[s][r] == sline)
          return;
      slot = int'(res_pointer[s]);
      res_pointer[s] = res_pointer[s] + 3'd1;
    end
    res_valid[s][slot] = 1;
    res_line[s][slot] = sline;
    res_node[s][slot] = node;
  endfunction

  // Parity injection hits the first word that a request really writes.
  function automatic void write_way(int s, int way, int set, logic [ENTRY_W-1:0] word);
    if (word == directory[s][way][set])
      return;
    if (inject_armed[s]) begin
      word[EN_PAR_BIT] = ~word[EN_PAR_BIT];
      inject_armed[s] = 0;
    end
    directory[s][way][set] = word;
  endfunction

  // slice decision for one request
  function automatic void decide(request_t req, output response_t answer, output bit purge, output response_t purge_rsp);
    int s, set, hit_way, free_way, way;
    logic [LINE_W-1:0] line;
    logic [SLICE_LINE_W-1:0] sline;
    logic [DIR_TAG_W-1:0] dtag;
    logic [ENTRY_W-1:0] old_word, new_word;
    bit parity_bad;
    int busy_index;

    s = slice_of(req.addr);
    set = set_of(req.addr);
    line = req.addr[37:6];
    sline = req.addr[37:8];
    dtag = req.addr[37:16];
    answer.addr = {line, 6'd0};
    answer.node = req.node;
    answer.tag = req.tag;
    answer.head = '0;
    answer.kind = RSP_ERROR;
    purge = 0;
    purge_rsp = '0;

    // protocol errors
    if (req.op > OP_PURGE_DONE) begin
      answer.head = ERR_PROTOCOL;
      protocol_errors[s]++;
      return;
    end

    if (req.op == OP_PURGE_DONE) begin
      busy_index = busy_find_line(s, line);
      if (busy_index >= 0 && busy_head[s][busy_index] == req.node) begin
        busy_valid[s][busy_index] = 0;
        answer.kind = RSP_DONE_ACK;
      end else begin
        answer.head = ERR_PROTOCOL;
        protocol_errors[s]++;
      end
      return;
    end

    // parity over the whole set
    parity_bad = 0;
    for (int w = 0; w < WAYS; w++)
      if (entry_bad(directory[s][w][set]))
        parity_bad = 1;
    if (parity_bad) begin
      answer.head = ERR_PARITY;
      parity_errors[s]++;
      return;
    end

    // busy lines
    if (busy_find_line(s, line) >= 0) begin
      answer.kind = (req.op == OP_WRITEBACK) ? RSP_WB_STALE : RSP_RETRY;
      return;
    end

    // lookup
    hit_way = -1;
    free_way = -1;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (entry_state(directory[s][w][set]) != ST_HOME && entry_tag(directory[s][w][set]) == dtag)
        hit_way = w;
      if (entry_state(directory[s][w][set]) == ST_HOME)
        free_way = w;
    end

    if (hit_way >= 0) begin
      old_word = directory[s][hit_way][set];
      answer.head = entry_head(old_word);
      case (req.op)
        OP_READ_SHARED, OP_LOAD_LINKED: begin
          answer.kind = (entry_state(old_word) == ST_FRESH) ? RSP_DATA_HEAD : RSP_HEAD;
          new_word = make_entry(dtag, entry_state(old_word), req.node,
                                (req.op == OP_LOAD_LINKED) ? 1'b1 : old_word[EN_RES_BIT]);
          write_way(s, hit_way, set, new_word);
          if (req.op == OP_LOAD_LINKED)
            res_enter(s, sline, req.node);
        end
        OP_READ_OWNED: begin
          answer.kind = (entry_state(old_word) == ST_FRESH) ? RSP_DATA_HEAD : RSP_HEAD;
          write_way(s, hit_way, set, make_entry(dtag, ST_GONE, req.node, 1'b0));
          res_remove_line(s, sline);
        end
        OP_STORE_COND: begin
          if (old_word[EN_RES_BIT] && res_holds(s, sline, req.node)) begin
            answer.kind = RSP_SC_OK;
            write_way(s, hit_way, set, make_entry(dtag, ST_GONE, req.node, 1'b0));
            res_remove_line(s, sline);
          end else begin
            answer.kind = RSP_SC_FAIL;
            answer.head = '0;
          end
        end
        default: begin
          answer.head = '0;
          if (entry_state(old_word) == ST_GONE && entry_head(old_word) == req.node) begin
            answer.kind = RSP_WB_ACK;
            write_way(s, hit_way, set, '0);
            res_remove_line(s, sline);
          end else begin
            answer.kind = RSP_WB_STALE;
          end
        end
      endcase
      return;
    end

    // miss
    if (req.op == OP_STORE_COND) begin
      answer.kind = RSP_SC_FAIL;
      return;
    end
    if (req.op == OP_WRITEBACK) begin
      answer.kind = RSP_WB_STALE;
      return;
    end

    way = free_way;
    if (way < 0) begin
      if (busy_count(s) >= BUSY_DEPTH) begin
        answer.kind = RSP_RETRY;
        return;
      end
      way = int'(victim_pointer[s]);
      victim_pointer[s] = victim_pointer[s] + 2'd1;
      old_word = directory[s][way][set];
      purge = 1;
      purge_rsp.addr = line_address(s, set, entry_tag(old_word));
      purge_rsp.kind = RSP_PURGE;
      purge_rsp.node = entry_head(old_word);
      purge_rsp.tag = '0;
      purge_rsp.head = entry_head(old_word);
      busy_insert(s, purge_rsp.addr[37:6], entry_head(old_word));

      // The victim's reservations are dropped before an LL enters its own,
      // which differs only when all eight entries are held by other nodes.
      res_remove_line(s, purge_rsp.addr[37:8]);
    end

    answer.kind = RSP_DATA;
    case (req.op)
      OP_READ_OWNED: begin
        write_way(s, way, set, make_entry(dtag, ST_GONE, req.node, 1'b0));
        res_remove_line(s, sline);
      end
      OP_LOAD_LINKED: begin
        write_way(s, way, set, make_entry(dtag, ST_FRESH, req.node, 1'b1));
        res_enter(s, sline, req.node);
      end
      default:
        write_way(s, way, set, make_entry(dtag, ST_FRESH, req.node, 1'b0));
    endcase
  endfunction

  // scoreboard: a request accepted at the west port
  function automatic logic [KIND_W-1:0] accept_request(request_t req);
    response_t answer, purge_rsp;
    bit purge;
    int s;
    s = slice_of(req.addr);
    decide(req, answer, purge, purge_rsp);
    requests_decided++;
    if (kind_has_data(answer.kind)) begin
      data_pool[s].push_back(answer);
      if (reads_owed.exists(answer.addr[37:6]))
        reads_owed[answer.addr[37:6]]++;
      else
        reads_owed[answer.addr[37:6]] = 1;
    end else begin
      header_queue[s].push_back(answer);
    end
    if (purge)
      header_queue[s].push_back(purge_rsp);
    if (outstanding.exists({req.node, req.addr[37:6]}))
      outstanding[{req.node, req.addr[37:6]}]++;
    else
      outstanding[{req.node, req.addr[37:6]}] = 1;
    return answer.kind;
  endfunction

  function automatic void retire(response_t rsp);
    logic [NODE_W+LINE_W-1:0] key;
    responses_checked++;
    if (rsp.kind == RSP_PURGE)
      return;
    key = {rsp.node, rsp.addr[37:6]};
    if (outstanding.exists(key)) begin
      outstanding[key]--;
      if (outstanding[key] == 0)
        outstanding.delete(key);
    end
  endfunction

  // a header-only response seen on rsp_*
  function automatic void check_header_only(logic [HDR_W-1:0] hdr, output response_t seen);
    int s;
    response_t expected;
    seen = header_fields(hdr);
    s = slice_of(seen.addr);
    if (hdr[HDR_W-1:70] != '0 || hdr[5:0] != '0)
      report_error($sformatf("response header has reserved bits set: %h", hdr));
    if (kind_has_data(seen.kind)) begin
      report_error($sformatf("%s sent without data: %s", kind_name(seen.kind), response_text(seen)));
      return;
    end
    if (header_queue[s].size() == 0) begin
      report_error($sformatf("slice %0d: unexpected response %s", s, response_text(seen)));
      return;
    end
    expected = header_queue[s].pop_front();
    if (seen != expected)
      report_error($sformatf("slice %0d: expected %s, seen %s", s, response_text(expected), response_text(seen)));
    else
      retire(seen);
  endfunction

  // first beat of a data response seen on rsp_*
  function automatic void check_data_response(logic [HDR_W-1:0] hdr, output response_t seen);
    int s;
    seen = header_fields(hdr);
    s = slice_of(seen.addr);
    if (hdr[HDR_W-1:70] != '0 || hdr[5:0] != '0)
      report_error($sformatf("response header has reserved bits set: %h", hdr));
    if (!kind_has_data(seen.kind)) begin
      report_error($sformatf("%s sent with data: %s", kind_name(seen.kind), response_text(seen)));
      return;
    end
    for (int i = 0; i < data_pool[s].size(); i++)
      if (data_pool[s][i] == seen) begin
        data_pool[s].delete(i);
        retire(seen);
        return;
      end
    report_error($sformatf("slice %0d: unexpected data response %s", s, response_text(seen)));
    if (data_pool[s].size() > 0)
      report_error($sformatf("slice %0d: oldest expected data response %s", s, response_text(data_pool[s][0])));
  endfunction

  // a DRAM read issued by the design
  function automatic void check_memory_read(logic [LINE_W-1:0] line);
    if (!reads_owed.exists(line) || reads_owed[line] <= 0)
      report_error($sformatf("DRAM read of line %h with no data response owed", line));
    else begin
      reads_owed[line]--;
      if (reads_owed[line] == 0)
        reads_owed.delete(line);
    end
  endfunction

  function automatic int expected_count();
    int count = 0;
    for (int s = 0; s < SLICES; s++)
      count += header_queue[s].size() + data_pool[s].size();
    return count;
  endfunction

  function automatic bit response_outstanding(logic [NODE_W-1:0] node, logic [LINE_W-1:0] line);
    return outstanding.exists({node, line});
  endfunction

  function automatic void report_missing();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < header_queue[s].size() && i < 4; i++)
        report_error($sformatf("slice %0d: response never seen: %s", s, response_text(header_queue[s][i])));
      for (int i = 0; i < data_pool[s].size() && i < 4; i++)
        report_error($sformatf("slice %0d: data response never seen: %s", s, response_text(data_pool[s][i])));
    end
  endfunction

  // lookups for building stimulus
  function automatic int find_way(logic [ADDR_W-1:0] addr);
    int s = slice_of(addr);
    int set = set_of(addr);
    for (int w = 0; w < WAYS; w++)
      if (entry_state(directory[s][w][set]) != ST_HOME && entry_tag(directory[s][w][set]) == addr[37:16])
        return w;
    return -1;
  endfunction

  function automatic logic [NODE_W-1:0] line_head(logic [ADDR_W-1:0] addr);
    int w = find_way(addr);
    return (w < 0) ? '0 : entry_head(directory[slice_of(addr)][w][set_of(addr)]);
  endfunction

  function automatic logic [ADDR_W-1:0] next_victim(int s, int set);
    logic [ENTRY_W-1:0] word;
    word = directory[s][victim_pointer[s]][set];
    return line_address(s, set, entry_tag(word));
  endfunction

  function automatic int free_ways(int s, int set);
    int count = 0;
    for (int w = 0; w < WAYS; w++)
      if (entry_state(directory[s][w][set]) == ST_HOME)
        count++;
    return count;
  endfunction

endpackage
