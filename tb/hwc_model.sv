// ============================================================================
// hwc_model.sv : reference model of flows, tables and DRAM
// ============================================================================

package hwc_model;

  import hwc_pkg::*;

  typedef logic [DATA_W-1:0]     line_t;
  typedef logic [AXI_ADDR_W-1:0] addr_t;
  typedef logic [AXI_DATA_W-1:0] beat_t;

  localparam int unsigned LINE_MOD  = 1 << LINE_W;
  localparam int unsigned LINE_MASK = LINE_MOD - 1;
  localparam int unsigned RETAIN    = 1 << RETAIN_W;
  localparam int unsigned MAX_REFS  = (1 << DD_REFS_W) - 1;

  // Error code masks, one bit per code
  localparam int unsigned ERR_OPCODE    = 1 << CERR_OPCODE;
  localparam int unsigned ERR_CLOSED    = 1 << CERR_CLOSED;
  localparam int unsigned ERR_NO_DICT   = 1 << CERR_NO_DICT;
  localparam int unsigned ERR_ATTACHED  = 1 << CERR_ATTACHED;
  localparam int unsigned ERR_DETACHED  = 1 << CERR_DETACHED;
  localparam int unsigned ERR_DICT_BUSY = 1 << CERR_DICT_BUSY;
  localparam int unsigned ERR_REFS_FULL = 1 << CERR_REFS_FULL;
  localparam int unsigned ERR_OPENED    = 1 << CERR_OPENED;

  // ==========================================================================
  // Run state shared by the bench modules
  // ==========================================================================

  longint now_cycle;
  bit     checks_on;
  bit     trace_on;
  int     fail_count;

  function automatic void bench_fail(string message);
    fail_count++;
    $display("BENCH FAIL cycle %0d time %0t: %s", now_cycle, $time, message);
    $error("%s", message);
  endfunction

  typedef struct {
    logic [CSR_DATA_W-1:0] rdata;
    bit                    error;
    bit                    abandoned;
  } ahb_result_t;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // Own generator, so that a run repeats whatever seed the simulator uses.
  class hwc_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h0123_4567_89AB_CDEF;
      if (state == 0)
        state = 1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      if (limit == 0)
        return 0;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function line_t line();
      return {next(), next()};
    endfunction
  endclass

  // ==========================================================================
  // DRAM contents
  // ==========================================================================

  function automatic logic [63:0] mix64(logic [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // Untouched memory reads as a function of its address.
  function automatic line_t line_pattern(addr_t addr);
    logic [63:0] key;
    key = {28'h0, addr[AXI_ADDR_W-1:4]};
    return {mix64(key ^ 64'h5A5A_0F0F_C3C3_9696), mix64(key + 64'h1357_9BDF_2468_ACE0)};
  endfunction

  function automatic logic [35:0] line_key(addr_t addr);
    return addr[AXI_ADDR_W-1:4];
  endfunction

  function automatic addr_t flow_line_addr(int unsigned base, int unsigned line);
    return {base[CTX_BASE_W-1:0], line[LINE_W-1:0], 4'b0000};
  endfunction

  function automatic addr_t dict_line_addr(int unsigned base, int unsigned line);
    return {base[DD_BASE_W-1:0], 16'h0000} + (addr_t'(line) << 4);
  endfunction

  class hwc_dram;
    line_t lines[logic [35:0]];

    function line_t read_line(addr_t addr);
      if (lines.exists(line_key(addr)))
        return lines[line_key(addr)];
      return line_pattern(addr);
    endfunction

    function beat_t read_beat(addr_t addr);
      addr_t beat_addr;
      beat_addr = {addr[AXI_ADDR_W-1:5], 5'b00000};
      return {read_line(beat_addr | 40'h10), read_line(beat_addr)};
    endfunction

    function void write_line(addr_t addr, line_t data);
      lines[line_key(addr)] = data;
    endfunction
  endclass

  // ==========================================================================
  // Memory timing and error injection
  // ==========================================================================

  class hwc_mem_config;
    int unsigned read_latency_min  = 8;
    int unsigned read_latency_max  = 30;
    int unsigned write_latency_min = 6;
    int unsigned write_latency_max = 24;
    int unsigned aw_ready_percent  = 80;
    int unsigned w_ready_percent   = 80;
    int unsigned ar_ready_percent  = 80;
    int unsigned r_gap_percent     = 10;
    int unsigned fill_delay        = 0;
    bit          aw_waits_for_w    = 0;
    bit          errors_together   = 0;
    bit          fail_all          = 0;

    // Error regions: flow window bases (address [39:23]) and dictionary bases
    bit bad_read_flow[int unsigned];
    bit bad_write_flow[int unsigned];
    bit bad_read_dict[int unsigned];

    // Fill bursts that fail, by start address; refetches of the same lines succeed
    bit bad_fill[addr_t];

    function void set_speed(int unsigned read_min, int unsigned read_max,
                            int unsigned write_min, int unsigned write_max);
      read_latency_min  = read_min;
      read_latency_max  = read_max;
      write_latency_min = write_min;
      write_latency_max = write_max;
    endfunction

    function bit read_fails(addr_t addr);
      if (fail_all)
        return 1;
      if (bad_read_flow.exists(int'(addr[39:23])))
        return 1;
      if (bad_read_dict.exists(int'(addr[39:16])))
        return 1;
      return 0;
    endfunction

    function bit write_fails(addr_t addr);
      return fail_all || bad_write_flow.exists(int'(addr[39:23]));
    endfunction

    function bit fill_fails(addr_t addr);
      return bad_fill.exists(addr);
    endfunction
  endclass

  // ==========================================================================
  // Flows, dictionaries and reads
  // ==========================================================================

  class hwc_flow;
    bit          open;
    bit          attached;
    int unsigned dict_index;
    int unsigned base;
    int unsigned end_line;
    int unsigned epoch;
    bit          touched;
    bit          written;
    line_t       appended[int unsigned];
    longint      appended_cycle[int unsigned];

    // Traffic bookkeeping for the command guard
    int          lane_refs;
    int          spills;
    longint      last_lane_cycle;
    longint      busy_until;

    // The flow before each of its commands of the last two edges
    hwc_flow     prior[$];
    longint      prior_cycle[$];

    function hwc_flow copy();
      hwc_flow twin;
      twin = new();
      twin.open           = open;
      twin.attached       = attached;
      twin.dict_index     = dict_index;
      twin.base           = base;
      twin.end_line       = end_line;
      twin.epoch          = epoch;
      twin.touched        = touched;
      twin.written        = written;
      twin.appended       = appended;
      twin.appended_cycle = appended_cycle;
      return twin;
    endfunction
  endclass

  class hwc_dict;
    bit          written;
    bit          valid;
    int unsigned tag;
    int unsigned base;
    int unsigned length;
    int unsigned refs;
  endclass

  class hwc_read;
    int          lane;
    int          flow;
    logic [23:0] offset;
    longint      accept_cycle;
    int unsigned epoch;
    bit          open;
    bit          dict;
    int unsigned line;
    int unsigned end_line;
    int unsigned unspilled;
    bit          attached;
    int unsigned dict_base;
    int unsigned dict_length;
    bit          measured;
    int          timing;
    longint      answer_cycle = -1;
    bit          answer_error;

    // The read as served before a command accepted at its edge or the one before
    hwc_read     either[$];
  endclass

  class hwc_spill;
    int          flow;
    line_t       data;
    bit          optional;
    int unsigned line;
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class hwc_ref;
    hwc_flow       flows[NUM_FLOWS];
    hwc_dict       dicts[1 << DICT_REF_W];
    hwc_mem_config mem_config;

    // Flows as they stood before an OPEN or CLOSE, by flow and epoch
    hwc_flow       retired[longint];

    // Expected DRAM: every accepted append, by line address
    line_t         shadow[logic [35:0]];
    bit            unknown[logic [35:0]];
    hwc_spill      spill_queue[logic [35:0]][$];
    int            spills_pending;

    // Appends accepted at a CLOSE's edge or the next, written or dropped as the design chose
    hwc_spill      undecided[$];

    int unsigned   error_window = 512;

    // Register expectations since the last read of each counter
    int unsigned   commands;
    int unsigned   cmd_errors;
    int unsigned   responses;
    int unsigned   data_responses;
    bit            err_valid;
    int unsigned   err_codes;
    logic [63:0]   err_cmd;
    bit            irq_cmd;
    bit            irq_cmd_uncertain;

    function new();
      foreach (flows[i])
        flows[i] = new();
      foreach (dicts[i])
        dicts[i] = new();
      mem_config = new();
    endfunction

    // Core reset: the clearing walk closes every flow and empties the table
    function void reset_core();
      foreach (flows[i]) begin
        flows[i].open      = 0;
        flows[i].attached  = 0;
        flows[i].dict_index = 0;
        flows[i].base      = 0;
        flows[i].end_line  = 0;
        flows[i].touched   = 0;
        flows[i].written   = 0;
        flows[i].epoch++;
        flows[i].appended.delete();
        flows[i].appended_cycle.delete();
        flows[i].lane_refs = 0;
        flows[i].spills    = 0;
        flows[i].prior.delete();
        flows[i].prior_cycle.delete();
      end
      foreach (dicts[i]) begin
        dicts[i].written = 0;
        dicts[i].valid  = 0;
        dicts[i].tag    = 0;
        dicts[i].base   = 0;
        dicts[i].length = 0;
        dicts[i].refs   = 0;
      end
      retired.delete();
      foreach (spill_queue[key])
        unknown[key] = 1;
      spill_queue.delete();
      undecided.delete();
      spills_pending    = 0;
      clear_counters();
      err_valid         = 0;
      err_codes         = 0;
      err_cmd           = 0;
      irq_cmd           = 0;
      irq_cmd_uncertain = 0;
    endfunction

    function longint window_key(int flow_number, int unsigned epoch);
      return (longint'(flow_number) << 32) | longint'(epoch);
    endfunction

    function void clear_counters();
      commands        = 0;
      cmd_errors      = 0;
      responses       = 0;
      data_responses  = 0;
    endfunction

    function void mark_unknown(addr_t addr);
      unknown[line_key(addr)] = 1;
    endfunction

    function line_t expected_dram(addr_t addr);
      if (shadow.exists(line_key(addr)))
        return shadow[line_key(addr)];
      return line_pattern(addr);
    endfunction

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    // Returns the mask of acceptable error codes, zero when the command succeeds.
    function int unsigned command_errors(logic [63:0] cmd);
      int unsigned mask;
      logic [3:0]  opcode;
      hwc_flow     flow;
      hwc_dict     dict;
      logic [23:0] hash;
      opcode = cmd[63:60];
      flow   = flows[cmd[59:48]];
      mask   = 0;
      case (opcode)
        CMD_NOP: ;
        CMD_OPEN:
          if (flow.open)
            mask |= ERR_OPENED;
        CMD_CLOSE:
          if (!flow.open)
            mask |= ERR_CLOSED;
        CMD_DICT_LOAD: begin
          hash = cmd[59:36];
          dict = dicts[hash[9:0]];
          if (dict.valid && (dict.refs != 0 || dict.tag != hash[23:10]))
            mask |= ERR_DICT_BUSY;
        end
        CMD_ATTACH: begin
          hash = cmd[47:24];
          dict = dicts[hash[9:0]];
          if (!flow.open)
            mask |= ERR_CLOSED;
          else if (flow.attached)
            mask |= ERR_ATTACHED;
          if (!dict.valid || dict.tag != hash[23:10])
            mask |= ERR_NO_DICT;
          else if (dict.refs == MAX_REFS)
            mask |= ERR_REFS_FULL;
        end
        CMD_DETACH:
          if (!flow.open)
            mask |= ERR_CLOSED;
          else if (!flow.attached)
            mask |= ERR_DETACHED;
        CMD_DICT_DROP: begin
          hash = cmd[59:36];
          dict = dicts[hash[9:0]];
          if (!dict.valid || dict.tag != hash[23:10])
            mask |= ERR_NO_DICT;
          else if (dict.refs != 0)
            mask |= ERR_DICT_BUSY;
        end
        default:
          mask |= ERR_OPCODE;
      endcase
      return mask;
    endfunction

    function int unsigned apply_command(logic [63:0] cmd);
      int unsigned mask;
      hwc_flow     flow;
      hwc_dict     dict;
      logic [23:0] hash;
      mask = command_errors(cmd);
      commands++;
      if (mask != 0) begin
        cmd_errors++;
        irq_cmd = 1;
        if (!err_valid) begin
          err_valid = 1;
          err_codes = mask;
          err_cmd   = cmd;
        end
        return mask;
      end
      flow = flows[cmd[59:48]];
      if (cmd[63:60] inside {CMD_OPEN, CMD_CLOSE, CMD_ATTACH, CMD_DETACH})
        flow.written = 1;
      if (cmd[63:60] inside {CMD_DICT_LOAD, CMD_DICT_DROP})
        dicts[cmd[45:36]].written = 1;
      if (cmd[63:60] == CMD_ATTACH)
        dicts[cmd[33:24]].written = 1;
      if (cmd[63:60] inside {CMD_CLOSE, CMD_DETACH} && flow.attached)
        dicts[flow.dict_index].written = 1;

      // A read accepted before the command is answered from the flow as it stood, so the
      // old state is kept while any lane request of the flow is in flight.
      if (cmd[63:60] inside {CMD_OPEN, CMD_CLOSE} && flow.lane_refs != 0)
        retired[window_key(cmd[59:48], flow.epoch)] = flow.copy();

      // A request accepted at this edge or the next may still be served as before it
      if (cmd[63:60] inside {CMD_OPEN, CMD_CLOSE, CMD_ATTACH, CMD_DETACH}) begin
        while (flow.prior_cycle.size() != 0 && flow.prior_cycle[0] < now_cycle - 1) begin
          void'(flow.prior.pop_front());
          void'(flow.prior_cycle.pop_front());
        end
        flow.prior.push_back(flow.copy());
        flow.prior_cycle.push_back(now_cycle);
      end

      case (cmd[63:60])
        CMD_OPEN: begin
          flow.open     = 1;
          flow.attached = 0;
          flow.base     = cmd[47:31];
          flow.end_line = cmd[30:12];
          flow.touched  = 0;
          flow.epoch++;
          flow.appended.delete();
          flow.appended_cycle.delete();
        end
        CMD_CLOSE: begin
          if (flow.attached)
            dicts[flow.dict_index].refs--;
          flow.open     = 0;
          flow.attached = 0;
          flow.epoch++;
        end
        CMD_DICT_LOAD: begin
          hash        = cmd[59:36];
          dict        = dicts[hash[9:0]];
          dict.valid  = 1;
          dict.tag    = hash[23:10];
          dict.base   = cmd[35:12];
          dict.length = int'(cmd[11:0]) + 1;
          dict.refs   = 0;
        end
        CMD_ATTACH: begin
          hash            = cmd[47:24];
          flow.attached   = 1;
          flow.dict_index = hash[9:0];
          dicts[hash[9:0]].refs++;
        end
        CMD_DETACH: begin
          dicts[flow.dict_index].refs--;
          flow.attached = 0;
        end
        CMD_DICT_DROP: begin
          hash = cmd[59:36];
          dicts[hash[9:0]].valid = 0;
        end
        default: ;
      endcase
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Appends
    // ------------------------------------------------------------------------

    function void append(int flow_number, line_t data, longint cycle);
      hwc_flow  flow;
      addr_t    addr;
      hwc_spill spill;
      flow = flows[flow_number];
      if (!flow.open && closed_at_edge(flow, cycle)) begin
        append_undecided(flow_number, data);
        return;
      end
      if (!flow.open) begin
        cmd_errors++;
        if (!irq_cmd)
          irq_cmd_uncertain = 1;
        return;
      end
      addr = flow_line_addr(flow.base, flow.end_line);
      flow.appended[flow.end_line]       = data;
      flow.appended_cycle[flow.end_line] = cycle;
      flow.end_line = (flow.end_line + 1) & LINE_MASK;
      flow.touched  = 1;
      flow.spills++;
      shadow[line_key(addr)] = data;
      if (unknown.exists(line_key(addr)))
        unknown.delete(line_key(addr));
      spill = new();
      spill.flow = flow_number;
      spill.data = data;
      spill_queue[line_key(addr)].push_back(spill);
      spills_pending++;
    endfunction

    function bit closed_at_edge(hwc_flow flow, longint cycle);
      foreach (flow.prior[i])
        if (flow.prior_cycle[i] >= cycle - 1 && flow.prior[i].open)
          return 1;
      return 0;
    endfunction

    // The closed flow keeps its base and end, so a written append takes the line after
    // those of earlier undecided appends. A later append of the two is written only if
    // the earlier one is.
    function void append_undecided(int flow_number, line_t data);
      hwc_spill spill;
      addr_t    addr;
      int       earlier;
      earlier = 0;
      foreach (undecided[i])
        earlier += int'(undecided[i].flow == flow_number);
      spill = new();
      spill.flow     = flow_number;
      spill.data     = data;
      spill.optional = 1;
      spill.line     = (flows[flow_number].end_line + earlier) & LINE_MASK;
      addr = flow_line_addr(flows[flow_number].base, spill.line);
      spill_queue[line_key(addr)].push_back(spill);
      unknown[line_key(addr)] = 1;
      undecided.push_back(spill);
    endfunction

    // At a quiet point, an undecided append that has not been spilled was dropped.
    function void settle_appends();
      addr_t addr;
      foreach (undecided[i]) begin
        addr = flow_line_addr(flows[undecided[i].flow].base, undecided[i].line);
        if (spill_queue.exists(line_key(addr))) begin
          foreach (spill_queue[line_key(addr)][k])
            if (spill_queue[line_key(addr)][k] == undecided[i]) begin
              spill_queue[line_key(addr)].delete(k);
              break;
            end
          if (spill_queue[line_key(addr)].size() == 0)
            spill_queue.delete(line_key(addr));
        end
        cmd_errors++;
        if (!irq_cmd)
          irq_cmd_uncertain = 1;
      end
      undecided.delete();
    endfunction

    // Takes back an accepted append that the design dropped, once the bench has failed
    // on it, so that later checks start from the design's state.
    function void withdraw_append(int flow_number, int unsigned line);
      hwc_flow flow;
      addr_t   addr;
      flow = flows[flow_number];
      addr = flow_line_addr(flow.base, line);
      if (!spill_queue.exists(line_key(addr)))
        return;
      void'(spill_queue[line_key(addr)].pop_back());
      if (spill_queue[line_key(addr)].size() == 0)
        spill_queue.delete(line_key(addr));
      shadow.delete(line_key(addr));
      flow.appended.delete(line);
      flow.appended_cycle.delete(line);
      if (flow.open && flow.end_line == ((line + 1) & LINE_MASK))
        flow.end_line = line;
      flow.spills--;
      spills_pending--;
      cmd_errors++;
      if (!irq_cmd)
        irq_cmd_uncertain = 1;
    endfunction

    function bit spill_waiting(int flow_number, int unsigned line);
      return spill_queue.exists(line_key(flow_line_addr(flows[flow_number].base, line)));
    endfunction

    // A spill seen on the write channel must be the oldest unwritten append of its line.
    function string spill_seen(addr_t awaddr, logic [AXI_STRB_W-1:0] strobes, beat_t wdata);
      bit        upper;
      addr_t     addr;
      line_t     data;
      hwc_spill  spill;
      if (strobes == 32'h0000_FFFF)
        upper = 0;
      else if (strobes == 32'hFFFF_0000)
        upper = 1;
      else
        return $sformatf("spill strobes %h cover no single line", strobes);
      if (awaddr[3:0] != 0 || (awaddr[4] && !upper))
        return $sformatf("spill address %h does not match strobes %h", awaddr, strobes);
      addr = {awaddr[AXI_ADDR_W-1:5], upper, 4'b0000};
      data = upper ? wdata[255:128] : wdata[127:0];
      if (!spill_queue.exists(line_key(addr)) || spill_queue[line_key(addr)].size() == 0)
        return $sformatf("spill of line %h that has no accepted append", addr);
      spill = spill_queue[line_key(addr)].pop_front();
      if (spill_queue[line_key(addr)].size() == 0)
        spill_queue.delete(line_key(addr));
      if (spill.optional) begin
        foreach (undecided[i])
          if (undecided[i] == spill) begin
            undecided.delete(i);
            break;
          end
        shadow[line_key(addr)] = spill.data;
        unknown.delete(line_key(addr));
        if (!flows[spill.flow].open && flows[spill.flow].end_line == spill.line)
          flows[spill.flow].end_line = (spill.line + 1) & LINE_MASK;
      end else begin
        flows[spill.flow].spills--;
        spills_pending--;
      end
      if (spill.data != data)
        return $sformatf("spill of line %h carries %h, expected %h", addr, data, spill.data);
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    function hwc_read accept_read(int lane, int flow_number, logic [23:0] offset, longint cycle);
      hwc_read item;
      hwc_flow flow;
      flow = flows[flow_number];
      item = read_as(lane, flow_number, flow, offset, cycle);
      if (flow.open)
        flow.touched = 1;
      foreach (flow.prior[i])
        if (flow.prior_cycle[i] >= cycle - 1) begin
          if (flow.prior[i].epoch != flow.epoch &&
              !retired.exists(window_key(flow_number, flow.prior[i].epoch)))
            retired[window_key(flow_number, flow.prior[i].epoch)] = flow.prior[i];
          item.either.push_back(read_as(lane, flow_number, flow.prior[i], offset, cycle));
        end
      return item;
    endfunction

    function hwc_read read_as(int lane, int flow_number, hwc_flow flow, logic [23:0] offset,
                              longint cycle);
      hwc_read item;
      hwc_dict dict;
      item = new();
      item.lane         = lane;
      item.flow         = flow_number;
      item.offset       = offset;
      item.accept_cycle = cycle;
      item.epoch        = flow.epoch;
      item.open         = flow.open;
      item.dict         = offset[23];
      item.line         = offset[22:4];
      item.end_line     = flow.end_line;
      item.unspilled    = flow.spills;
      item.attached     = flow.attached;
      if (flow.attached) begin
        dict = dicts[flow.dict_index];
        item.dict_base   = dict.base;
        item.dict_length = dict.length;
      end
      return item;
    endfunction

    // Returns an empty string when the response is one that the read may get.
    function string check_read(hwc_read item, bit error, line_t data, longint cycle);
      string message;
      responses++;
      if (!error)
        data_responses++;
      message = check_read_as(item, error, data);
      if (message == "")
        return "";
      foreach (item.either[i])
        if (check_read_as(item.either[i], error, data) == "")
          return "";
      return message;
    endfunction

    function string check_read_as(hwc_read item, bit error, line_t data);
      bit          error_ok;
      bit          data_ok;
      bit          data_any;
      line_t       expected;
      hwc_flow     flow;
      int unsigned distance;
      int unsigned dict_line;
      addr_t       addr;
      longint      appended_at;
      string       what;

      flow     = flows[item.flow];
      error_ok = 0;
      data_ok  = 0;
      data_any = 0;
      expected = '0;

      if (flow.epoch != item.epoch) begin
        if (!retired.exists(window_key(item.flow, item.epoch)))
          return $sformatf("flow %0d changed state while its read was in flight", item.flow);
        flow = retired[window_key(item.flow, item.epoch)];
      end

      if (!item.open) begin
        error_ok = 1;
        what = "closed flow";
      end else if (!item.dict) begin
        what = $sformatf("line %h of flow %0d, end %h", item.line, item.flow, item.end_line);
        addr = flow_line_addr(flow.base, item.line);
        if (flow.appended.exists(item.line)) begin
          appended_at = flow.appended_cycle[item.line];
          data_ok  = 1;
          expected = flow.appended[item.line];
          if (appended_at >= item.accept_cycle)
            error_ok = 1;
          else if (item.accept_cycle - appended_at < longint'(error_window))
            error_ok = 1;
          if (mem_config.read_fails(addr))
            error_ok = 1;
        end else begin
          distance = (item.end_line - 1 - item.line) & LINE_MASK;
          if (distance >= RETAIN) begin
            error_ok = 1;
            // The read may take its distance from the end before appends of
            // its flow still waiting to be committed. Commits are not seen
            // here, so every append not yet spilled counts.
            if (distance < RETAIN + item.unspilled && !mem_config.read_fails(addr)) begin
              data_ok  = 1;
              expected = expected_dram(addr);
              data_any = unknown.exists(line_key(addr));
            end
          end else begin
            // Appends after the read may push the line out of the retained history.
            error_ok = ((flow.end_line - 1 - item.line) & LINE_MASK) >= RETAIN;
            data_ok  = 1;
            expected = expected_dram(addr);
            data_any = unknown.exists(line_key(addr));
            if (mem_config.read_fails(addr)) begin
              error_ok = 1;
              data_ok  = 0;
            end
          end
        end
      end else begin
        dict_line = item.offset[15:4];
        what = $sformatf("dictionary line %h of flow %0d", dict_line, item.flow);
        if (!item.attached || item.offset[22:16] != 0 || dict_line >= item.dict_length) begin
          error_ok = 1;
        end else begin
          addr     = dict_line_addr(item.dict_base, dict_line);
          data_ok  = 1;
          expected = expected_dram(addr);
          if (mem_config.read_fails(addr)) begin
            error_ok = 1;
            data_ok  = 0;
          end
        end
      end

      if (error && data != 0)
        return $sformatf("lane %0d error response carries data %h (%s)", item.lane, data, what);
      if (error && !error_ok)
        return $sformatf("lane %0d read of %s accepted at %0d: error, expected %h",
                         item.lane, what, item.accept_cycle, expected);
      if (!error && !data_ok)
        return $sformatf("lane %0d read of %s accepted at %0d: data %h, expected error",
                         item.lane, what, item.accept_cycle, data);
      if (!error && !data_any && data != expected)
        return $sformatf("lane %0d read of %s accepted at %0d: data %h, expected %h",
                         item.lane, what, item.accept_cycle, data, expected);
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Table window
    // ------------------------------------------------------------------------

    function string check_context(int flow_number, logic [63:0] word);
      hwc_flow flow;
      flow = flows[flow_number];
      if (!flow.written && word != 0)
        return $sformatf("context %0d reads %h, never written since reset", flow_number, word);
      if (word[CTX_OPEN] != flow.open)
        return $sformatf("context %0d open %0d, expected %0d", flow_number, word[CTX_OPEN], flow.open);
      if (word[CTX_ATTACHED] != flow.attached)
        return $sformatf("context %0d attached %0d, expected %0d", flow_number, word[CTX_ATTACHED],
                         flow.attached);
      if (word[9:0] != 0)
        return $sformatf("context %0d reserved bits %h", flow_number, word[9:0]);

      // A closed flow holds no slot, and its context keeps the end it had at CLOSE
      if (!flow.open) begin
        if (word[CTX_SVALID])
          return $sformatf("closed context %0d holds slot %0d", flow_number, word[50:46]);
        if (word[45:27] != flow.end_line[18:0])
          return $sformatf("closed context %0d end %h, expected %h", flow_number, word[45:27],
                           flow.end_line);
        return "";
      end
      if (flow.attached && word[61:52] != flow.dict_index[9:0])
        return $sformatf("context %0d dictionary %h, expected %h", flow_number, word[61:52],
                         flow.dict_index);
      if (word[26:10] != flow.base[16:0])
        return $sformatf("context %0d base %h, expected %h", flow_number, word[26:10], flow.base);
      if (!flow.touched && word[CTX_SVALID])
        return $sformatf("context %0d holds a slot before any lane used it", flow_number);
      if (word[CTX_SVALID] && int'(word[50:46]) >= NUM_SLOTS)
        return $sformatf("context %0d slot %0d out of range", flow_number, word[50:46]);
      if (!word[CTX_SVALID] && word[45:27] != flow.end_line[18:0])
        return $sformatf("context %0d end %h, expected %h", flow_number, word[45:27], flow.end_line);
      return "";
    endfunction

    function logic [63:0] dict_word(int index);
      hwc_dict dict;
      dict = dicts[index];
      return {dict.valid, dict.tag[13:0], dict.base[23:0], dict.length[12:0], dict.refs[11:0]};
    endfunction

    function string check_dedupe(int index, logic [63:0] word);
      if (!dicts[index].written && word != 0)
        return $sformatf("dedupe %0d reads %h, never written since reset", index, word);
      if (!dicts[index].valid) begin
        if (word[DD_VALID])
          return $sformatf("dedupe %0d valid, expected empty", index);
        return "";
      end
      if (word != dict_word(index))
        return $sformatf("dedupe %0d reads %h, expected %h", index, word, dict_word(index));
      return "";
    endfunction

    function void write_context(int flow_number, logic [63:0] word);
      hwc_flow flow;
      flow = flows[flow_number];
      flow.written    = 1;
      flow.open       = word[CTX_OPEN];
      flow.attached   = word[CTX_ATTACHED];
      flow.dict_index = word[61:52];
      flow.base       = word[26:10];
      flow.end_line   = word[45:27];
      flow.touched    = 0;
      flow.epoch++;
      flow.appended.delete();
      flow.appended_cycle.delete();
    endfunction

    function void write_dedupe(int index, logic [63:0] word);
      hwc_dict dict;
      dict = dicts[index];
      dict.written = 1;
      dict.valid  = word[DD_VALID];
      dict.tag    = word[62:49];
      dict.base   = word[48:25];
      dict.length = word[24:12];
      dict.refs   = word[11:0];
    endfunction
  endclass

  // ==========================================================================
  // Shared handles
  // ==========================================================================

  hwc_ref  model;
  hwc_dram dram;

endpackage
