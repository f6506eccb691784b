module dlt_cluster_tb;

  localparam int LINES = 131072;
  localparam int HISTORY_CYCLES = 256;   // longest time from acceptance to commit at the loads used here
  localparam logic [31:0] ID_VALUE = 32'h444C5401;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EPOCH = 12'h00C;
  localparam logic [11:0] REG_PAGES = 12'h010;
  localparam logic [11:0] REG_CLEANS = 12'h014;
  localparam logic [11:0] REG_QUERIES = 12'h018;
  localparam logic [11:0] REG_HITS = 12'h01C;

  localparam logic [31:0] CMD_FLIP = 1;
  localparam logic [31:0] CMD_CLEAR = 2;
  localparam logic [31:0] CMD_CLRCNT = 4;

  localparam logic [1:0] OP_DIRTY = 0;
  localparam logic [1:0] OP_CLEAN = 1;
  localparam logic [1:0] OP_INVALIDATE = 2;
  localparam logic [1:0] OP_RESERVED = 3;

  localparam byte unsigned WALK_NONE = 0;
  localparam byte unsigned WALK_MUST = 1;
  localparam byte unsigned WALK_MAY = 2;
  localparam byte unsigned WALK_DONE = 3;

  localparam int CLEAR_IDLE = 0;
  localparam int CLEAR_PENDING = 1;
  localparam int CLEAR_RUNNING = 2;

  localparam int FD_NONE = 0;
  localparam int FD_TOKEN = 1;
  localparam int FD_SLICE0 = 2;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  real period_ns = 0.909;
  real clk_high_ns;
  real clk_low_ns;
  real pclk_phase_ns;
  realtime clk_rise_time = 0;
  realtime pclk_rise_time = 0;
  longint unsigned cycle = 0;
  int reset_edge = -1;                   // index of the last clk edge with rst_n low, -1 when out of reset
  int core_resets = 0;
  int since_release = -1;
  bit running = 0;

  // DUT PORTS
  logic scan_en = 0;
  logic test_mode = 0;
  logic [22:0] scan_in = '0;
  wire [22:0] scan_out;
  logic [3:0] ev_valid [4];
  wire [3:0] ev_ready [4];
  logic [203:0] ev_data [4];
  wire cr_valid [4];
  logic cr_ready [4];
  wire [14:0] cr_data [4];
  logic qry_req_valid = 0;
  wire qry_req_ready;
  logic [35:0] qry_req_page = '0;
  logic qry_req_parity = 0;
  wire qry_rsp_valid;
  wire qry_rsp_hit;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  dlt_cluster dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .slc0_ev_valid(ev_valid[0]), .slc0_ev_ready(ev_ready[0]), .slc0_ev_data(ev_data[0]),
    .slc0_cr_valid(cr_valid[0]), .slc0_cr_ready(cr_ready[0]), .slc0_cr_data(cr_data[0]),
    .slc1_ev_valid(ev_valid[1]), .slc1_ev_ready(ev_ready[1]), .slc1_ev_data(ev_data[1]),
    .slc1_cr_valid(cr_valid[1]), .slc1_cr_ready(cr_ready[1]), .slc1_cr_data(cr_data[1]),
    .slc2_ev_valid(ev_valid[2]), .slc2_ev_ready(ev_ready[2]), .slc2_ev_data(ev_data[2]),
    .slc2_cr_valid(cr_valid[2]), .slc2_cr_ready(cr_ready[2]), .slc2_cr_data(cr_data[2]),
    .slc3_ev_valid(ev_valid[3]), .slc3_ev_ready(ev_ready[3]), .slc3_ev_data(ev_data[3]),
    .slc3_cr_valid(cr_valid[3]), .slc3_cr_ready(cr_ready[3]), .slc3_cr_data(cr_data[3]),
    .qry_req_valid(qry_req_valid), .qry_req_ready(qry_req_ready), .qry_req_page(qry_req_page),
    .qry_req_parity(qry_req_parity), .qry_rsp_valid(qry_rsp_valid), .qry_rsp_hit(qry_rsp_hit),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // REPORTING
  string test_name = "workload";
  bit verbose = 0;
  int errors = 0;
  longint unsigned watchdog_cycles = 120000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // RANDOM NUMBERS
  logic [63:0] prng = 64'h2545F4914F6CDD1D;

  function automatic int unsigned random_word();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[63:32];
  endfunction

  function automatic int unsigned below(int unsigned n);
    return random_word() % n;
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [35:0] random_page();
    return {random_word(), random_word()} & 64'hF_FFFF_FFFF;
  endfunction

  // BLOOM HASH
  logic [35:0] hash_mask [52];

  initial begin
    logic [63:0] product;
    for (int i = 0; i < 52; i++) begin
      product = 64'h9E3779B97F4A7C15 * 64'(i + 1);
      hash_mask[i] = product[42:7];
    end
  end

  function automatic logic [12:0] bloom_index(int k, logic [35:0] page);
    logic [12:0] index;
    for (int j = 0; j < 13; j++)
      index[j] = ^(page & hash_mask[13 * k + j]);
    return index;
  endfunction

  // SCOREBOARD STATE
  byte unsigned line_state [LINES];      // 0 clean, 1 + parity when dirty
  bit line_ambiguous [LINES];            // dirtied around a flip, so its parity is unknown
  byte unsigned line_walk [LINES];
  localparam int DEFINITE = 0;           // bits that every query must see
  localparam int POSSIBLE = 1;           // bits that a query may see
  bit [8191:0] bloom [2][2][4];

  typedef struct {
    longint unsigned cycle;
    int index;
    logic [1:0] op;
    byte unsigned prior;
    bit prior_ambiguous;
    logic [35:0] page;
    bit first_dirty;
  } event_record_t;

  typedef struct {
    longint unsigned cycle;
    logic [35:0] page;
    bit parity;
  } page_record_t;

  event_record_t history [$];
  page_record_t pending_pages [$];
  logic [36:0] definite_pages [$];       // parity and page of every first-dirtying event
  logic [36:0] recent_pages [256];
  int recent_count = 0;

  int sb_epoch = 0;
  bit flip_required = 0;                 // the open flip is known to have reached the core
  bit sb_parity = 0;
  bit window_open = 0;
  longint unsigned window_start = 0;
  longint unsigned last_idle_cycle = 0;
  longint unsigned last_flip_cycle = 0;
  int window_resets = 0;
  bit walk_open [4];
  longint unsigned walk_open_cycle = 0;
  int fd_min [4];
  int fd_max [4];
  int walked_min [4];
  int walked_max [4];
  bit cleared_since [2];
  int inserted [2];
  int clear_state [2];
  longint unsigned clear_response_cycle [2];
  int clear_generation [2];
  bit init_done = 0;
  int count_queries = 0;
  int count_hits = 0;
  int count_cleans = 0;
  bit counts_known = 1;
  int pages_min = 0;
  int pages_max = 0;
  bit pages_known = 1;
  int buffered_requests [$];
  int fix_lines [16][$];
  int hit_seen [logic [36:0]];

  // Requests seen since the last program check
  byte unsigned request_seen [LINES];
  byte unsigned request_expect [LINES];   // 1 must, 2 may

  function automatic void engine_reset();
    foreach (line_state[i]) begin
      line_state[i] = 0;
      line_ambiguous[i] = 0;
      line_walk[i] = WALK_NONE;
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        bloom[DEFINITE][p][k] = '0;
        bloom[POSSIBLE][p][k] = '0;
      end
      clear_state[p] = CLEAR_IDLE;
      clear_generation[p]++;
      inserted[p] = 0;
    end
    cleared_since[0] = 0;
    cleared_since[1] = 1;
    history.delete();
    pending_pages.delete();
    definite_pages.delete();
    buffered_requests.delete();
    for (int port = 0; port < 16; port++)
      fix_lines[port].delete();
    recent_count = 0;
    sb_epoch = 0;
    sb_parity = 0;
    window_open = 0;
    last_idle_cycle = cycle;
    for (int s = 0; s < 4; s++) begin
      walk_open[s] = 0;
      fd_min[s] = 0;
      fd_max[s] = 0;
    end
    init_done = 0;
    count_queries = 0;
    count_hits = 0;
    count_cleans = 0;
    counts_known = 1;
    pages_min = 0;
    pages_max = 0;
  endfunction

  function automatic void remember_page(logic [35:0] page, bit parity);
    recent_pages[recent_count % 256] = {parity, page};
    recent_count++;
  endfunction

  function automatic void set_bits(int kind, bit parity, logic [35:0] page);
    for (int k = 0; k < 4; k++)
      bloom[kind][parity][k][bloom_index(k, page)] = 1'b1;
  endfunction

  function automatic bit all_bits(int kind, bit parity, logic [35:0] page);
    for (int k = 0; k < 4; k++)
      if (!bloom[kind][parity][k][bloom_index(k, page)])
        return 0;
    return 1;
  endfunction

  // EVENT ACCEPTANCE
  int ring [16][64];
  int ring_next [16];
  longint unsigned port_accepted [16];
  longint unsigned events_accepted = 0;
  longint unsigned slice0_first_dirty = 0;
  longint unsigned first_dirty_accepted = 0;

  function automatic void accept_event(int port, logic [50:0] data);
    int s = port / 4;
    int index = port * 8192 + int'(data[50:42]) * 16 + int'(data[41:38]);
    logic [1:0] op = data[37:36];
    byte unsigned prior = line_state[index];
    bit prior_ambiguous = line_ambiguous[index];
    byte unsigned dirty_now = 1 + sb_parity;
    bit first = 0;
    port_accepted[port]++;
    events_accepted++;
    if (reset_edge >= 0)
      return;
    if (op == OP_DIRTY && window_open)
      set_bits(POSSIBLE, !sb_parity, data[35:0]);
    if (op == OP_DIRTY) begin
      if (prior_ambiguous) begin
        fd_max[s]++;
        pages_max++;
        set_bits(POSSIBLE, sb_parity, data[35:0]);
        line_ambiguous[index] = 0;
        line_state[index] = dirty_now;
      end else if (prior != dirty_now) begin
        first = 1;
        line_state[index] = dirty_now;
        fd_min[s]++;
        fd_max[s]++;
        pages_min++;
        pages_max++;
        inserted[sb_parity]++;
        set_bits(POSSIBLE, sb_parity, data[35:0]);
        pending_pages.push_back('{cycle, data[35:0], sb_parity});
        remember_page(data[35:0], sb_parity);
        ring[port][ring_next[port] % 64] = index;
        ring_next[port]++;
        first_dirty_accepted++;
        if (s == 0)
          slice0_first_dirty++;
      end
    end else if (op != OP_RESERVED) begin
      line_state[index] = 0;
      line_ambiguous[index] = 0;
    end
    if (line_walk[index] == WALK_MUST && (line_state[index] != prior || line_ambiguous[index] != prior_ambiguous))
      line_walk[index] = WALK_MAY;
    history.push_back('{cycle, index, op, prior, prior_ambiguous, data[35:0], first});
    while (!window_open && history.size() > 0 && history[0].cycle + HISTORY_CYCLES < cycle)
      void'(history.pop_front());
  endfunction

  // FLIPS
  function automatic void flip_started();
    window_open = 1;
    window_start = cycle;
    window_resets = core_resets;
    foreach (history[i])
      if (history[i].op == OP_DIRTY && history[i].cycle + HISTORY_CYCLES >= cycle && history[i].cycle >= last_idle_cycle &&
          history[i].cycle >= last_flip_cycle)
        set_bits(POSSIBLE, !sb_parity, history[i].page);
  endfunction

  function automatic void flip_resolved(bit happened);
    bit old_parity = sb_parity;
    bit new_parity = !sb_parity;
    int new_max [4];
    longint unsigned threshold;
    if (!window_open || window_resets != core_resets)
      return;
    window_open = 0;
    if (happened) begin
      for (int s = 0; s < 4; s++)
        new_max[s] = 0;
      threshold = window_start > HISTORY_CYCLES ? window_start - HISTORY_CYCLES : 0;
      if (threshold < last_idle_cycle)
        threshold = last_idle_cycle;
      if (threshold < last_flip_cycle)
        threshold = last_flip_cycle;

      // Events that may have committed on either side of the flip
      foreach (history[i]) begin
        if (history[i].cycle >= threshold) begin
          int index = history[i].index;
          int s = index / 32768;
          if (history[i].op == OP_DIRTY) begin
            line_ambiguous[index] = 1;
            set_bits(POSSIBLE, new_parity, history[i].page);
            new_max[s]++;
            if (history[i].first_dirty) begin
              fd_min[s]--;
              inserted[old_parity]--;
            end else begin
              pages_max++;
            end
          end
        end
      end
      for (int i = pending_pages.size() - 1; i >= 0; i--)
        if (pending_pages[i].cycle >= threshold) begin
          set_bits(POSSIBLE, new_parity, pending_pages[i].page);
          pending_pages.delete(i);
        end

      // Lines of the closing epoch
      foreach (line_state[i]) begin
        if (line_ambiguous[i])
          line_walk[i] = WALK_MAY;
        else if (line_state[i] == 1 + old_parity)
          line_walk[i] = WALK_MUST;
        else
          line_walk[i] = WALK_NONE;
      end
      foreach (history[i])
        if (history[i].cycle >= threshold && history[i].op != OP_RESERVED &&
            (history[i].prior == 1 + old_parity || history[i].prior_ambiguous) && line_walk[history[i].index] == WALK_NONE)
          line_walk[history[i].index] = WALK_MAY;

      for (int s = 0; s < 4; s++) begin
        walked_min[s] = fd_min[s];
        walked_max[s] = fd_max[s];
        fd_min[s] = 0;
        fd_max[s] = new_max[s];
        walk_open[s] = 1;
        end
      walk_open_cycle = cycle;
      last_flip_cycle = cycle;
      sb_epoch++;
      sb_parity = new_parity;
      cleared_since[new_parity] = 0;
      inserted[new_parity] = 0;
    end
    while (buffered_requests.size() > 0)
      clean_request(buffered_requests.pop_front());
  endfunction

  // CLEAN REQUESTS
  function automatic void clean_request(int index);
    int s = index / 32768;
    if (window_open) begin
      buffered_requests.push_back(index);
      return;
    end
    count_cleans++;
    if (request_seen[index] < 255)
      request_seen[index]++;
    if (!walk_open[s]) begin
      fail($sformatf("clean request slice %0d data %h outside a walk", s, index % 32768));
      return;
    end
    case (line_walk[index])
      WALK_MUST: begin
        if (line_state[index] != 2 - sb_parity)
          fail($sformatf("clean request slice %0d data %h: line state %0d", s, index % 32768, line_state[index]));
        line_state[index] = 0;
        line_walk[index] = WALK_DONE;
      end
      WALK_MAY:
        line_walk[index] = WALK_DONE;
      WALK_DONE:
        fail($sformatf("clean request slice %0d data %h sent twice in one walk", s, index % 32768));
      default:
        fail($sformatf("clean request slice %0d data %h for a line not dirty in the closing epoch", s, index % 32768));
    endcase
  endfunction

  function automatic void close_walk(int s, bit overflow_flag);
    int missing = 0;
    walk_open[s] = 0;
    for (int index = s * 32768; index < (s + 1) * 32768; index++) begin
      if (line_walk[index] == WALK_MUST) begin
        missing++;
        if (missing <= 3)
          fail($sformatf("walk of slice %0d ended without a request for data %h", s, index % 32768));
      end
      line_walk[index] = WALK_NONE;
      if (line_ambiguous[index])
        fix_lines[index / 8192].push_back(index);
    end
    if (walked_min[s] > 512 && !overflow_flag)
      fail($sformatf("slice %0d walked %0d first-dirtying events without WALK_OVERFLOW", s, walked_min[s]));
    if (walked_max[s] <= 512 && overflow_flag)
      fail($sformatf("slice %0d WALK_OVERFLOW with at most %0d first-dirtying events", s, walked_max[s]));
  endfunction

  // STATUS AND REGISTER HOOKS
  function automatic void status_seen(logic [31:0] data, longint unsigned start);
    if (data[31:19] != 0)
      fail($sformatf("STATUS %h has reserved bits set", data));
    if (data[3]) begin
      if (data != 32'h8)
        fail($sformatf("STATUS %h: other bits set with CORE_RESET", data));
      return;
    end
    if (!data[2])
      init_done = 1;
    else if (init_done)
      fail("INIT_BUSY high again without a reset");
    if (window_open)
      return;
    if (data[0] != sb_parity)
      fail($sformatf("STATUS.PARITY %0d, epoch %0d", data[0], sb_epoch));
    for (int s = 0; s < 4; s++)
      if (data[4 + s] && !walk_open[s])
        fail($sformatf("WALK_BUSY of slice %0d without a flip", s));

    // Clears
    for (int x = 0; x < 2; x++)
      if (clear_state[x] == CLEAR_RUNNING && !data[1] && start > clear_response_cycle[x]) begin
        clear_state[x] = CLEAR_IDLE;
        cleared_since[x] = 1;
        inserted[x] = 0;
        for (int k = 0; k < 4; k++)
          bloom[POSSIBLE][x][k] = '0;
      end
    if (data[1] && clear_state[0] == CLEAR_IDLE && clear_state[1] == CLEAR_IDLE)
      fail("CLEAR_BUSY without a clear");
    for (int x = 0; x < 2; x++) begin
      if (x == sb_parity) begin
        if (data[16 + x])
          fail($sformatf("FILTER_CLEAR[%0d] set for the current parity", x));
      end else if (clear_state[x] == CLEAR_IDLE) begin
        if (cleared_since[x] && !data[16 + x])
          fail($sformatf("FILTER_CLEAR[%0d] low after a clear", x));
        if (!cleared_since[x] && inserted[x] > 0 && data[16 + x])
          fail($sformatf("FILTER_CLEAR[%0d] high with pages in the filter", x));
      end
    end

    // Walks
    for (int s = 0; s < 4; s++)
      if (walk_open[s] && !data[4 + s] && start > walk_open_cycle)
        close_walk(s, data[8 + s]);

    // Pages of events committed before an idle report are in the filters
    if (data[15:12] == 4'hF && data[18]) begin
      while (pending_pages.size() > 0 && pending_pages[0].cycle < start) begin
        set_bits(DEFINITE, pending_pages[0].parity, pending_pages[0].page);
        definite_pages.push_back({pending_pages[0].parity, pending_pages[0].page});
        void'(pending_pages.pop_front());
      end
      last_idle_cycle = start;
    end
  endfunction

  function automatic void epoch_seen(logic [31:0] data);
    if (window_open) begin
      if (data == sb_epoch + 1) begin
        flip_resolved(1);
      end else if (data == sb_epoch) begin
        if (flip_required)
          fail($sformatf("FLIP accepted by the core before an APB reset did not execute: EPOCH %0d", data));
        flip_resolved(0);
      end else begin
        fail($sformatf("EPOCH %0d after a cut flip from epoch %0d", data, sb_epoch));
      end
    end else if (data != sb_epoch) begin
      fail($sformatf("EPOCH %0d, expected %0d", data, sb_epoch));
    end
  endfunction

  bit clear_from_idle = 0;

  function automatic void command_started(logic [31:0] value);
    if (value == CMD_FLIP)
      flip_started();
    clear_from_idle = value == CMD_CLEAR && clear_state[!sb_parity] == CLEAR_IDLE;
    if (clear_from_idle) begin
      clear_state[!sb_parity] = CLEAR_PENDING;
      clear_generation[!sb_parity]++;
    end
    if (value == CMD_CLRCNT)
      counts_known = 0;
  endfunction

  function automatic void command_ended(logic [31:0] value, bit error, int resets);
    bit q = !sb_parity;
    if (value == CMD_FLIP)
      flip_resolved(!error);
    if (resets != core_resets)
      return;
    if (value == CMD_CLEAR && clear_from_idle && clear_state[q] == CLEAR_PENDING) begin
      if (error) begin
        clear_state[q] = CLEAR_IDLE;
      end else begin
        clear_state[q] = CLEAR_RUNNING;
        clear_response_cycle[q] = cycle;
        for (int k = 0; k < 4; k++)
          bloom[DEFINITE][q][k] = '0;
        for (int i = pending_pages.size() - 1; i >= 0; i--)
          if (pending_pages[i].parity == q)
            pending_pages.delete(i);
        for (int i = definite_pages.size() - 1; i >= 0; i--)
          if (definite_pages[i][36] == q)
            definite_pages.delete(i);
      end
    end
    if (value == CMD_CLRCNT && !error) begin
      count_queries = 0;
      count_hits = 0;
      count_cleans = 0;
      counts_known = 1;
      pages_min = 0;
      pages_max = 0;
    end
  endfunction

  // RESETS SEEN FROM PCLK
  realtime core_edge0 = -1;              // first pclk edge with rst_n low in the last core reset
  realtime core_edge_release = -1;       // first pclk edge with rst_n high again, -1 while low
  realtime apb_edge0 = -1;               // the same for presetn
  realtime apb_edge_release = -1;
  int core_window_accesses = 0;

  always @(posedge pclk) begin
    if (!rst_n && (core_edge0 < 0 || core_edge_release >= 0)) begin
      core_edge0 = $realtime;
      core_edge_release = -1;
    end else if (rst_n && core_edge0 >= 0 && core_edge_release < 0) begin
      core_edge_release = $realtime;
    end
    if (!presetn && (apb_edge0 < 0 || apb_edge_release >= 0)) begin
      apb_edge0 = $realtime;
      apb_edge_release = -1;
    end else if (presetn && apb_edge0 >= 0 && apb_edge_release < 0) begin
      apb_edge_release = $realtime;
    end
  end

  function automatic int pclk_edges(realtime time_ns, realtime edge0);
    if (edge0 < 0)
      return -1000;
    return $rtoi((time_ns - edge0) / 10.0 + 1000.5) - 1000;
  endfunction

  // An access that ends from edge 3 to edge R+2 of a core reset sees the core in reset, and
  // one that was waiting for the core at edge 3 ends there. A setup phase sampled at edge 1 or
  // earlier comes before the slave sees the reset, so that access was already waiting.
  function automatic void core_reset_response(bit write, logic [11:0] address, logic [31:0] rdata, bit error,
                                              realtime setup_edge_time, realtime end_time);
    int end_edge = pclk_edges(end_time, core_edge0);
    int setup_edge = pclk_edges(setup_edge_time, core_edge0);
    int release_edge = core_edge_release < 0 ? 1 << 30 : pclk_edges(core_edge_release, core_edge0);
    if (core_edge0 < 0)
      return;
    if (setup_edge <= 2 && end_edge > 3) begin
      fail($sformatf("access to %h set up at edge %0d of a core reset ended at edge %0d", address, setup_edge,
                     end_edge));
    end
    if (end_edge < 3 || end_edge > release_edge + 2)
      return;
    core_window_accesses++;
    if (setup_edge <= 1 && end_edge == 3) begin
      if (!error || (!write && rdata != 0))
        fail($sformatf("%s of %h set up at edge %0d of a core reset ended at edge 3 with data %h error %0d",
                       write ? "write" : "read", address, setup_edge, rdata, error));
      return;
    end
    if (!write && address[11:2] == REG_STATUS[11:2]) begin
      if (error || rdata != 32'h8)
        fail($sformatf("STATUS at edge %0d of a core reset: %h error %0d", end_edge, rdata, error));
    end else if (!write && address[11:2] == REG_ID[11:2]) begin
      if (error || rdata != ID_VALUE)
        fail($sformatf("ID at edge %0d of a core reset: %h error %0d", end_edge, rdata, error));
    end else if (!error) begin
      fail($sformatf("%s of %h ended OKAY at edge %0d of a core reset", write ? "write" : "read", address, end_edge));
    end
  endfunction

  // The slave sees presetn from its edge 1, so a setup phase that it samples from edge 2 of an APB
  // reset on was written after the reset was seen.
  function automatic bit setup_after_apb_reset(realtime setup_edge_time);
    return apb_edge0 >= 0 && pclk_edges(setup_edge_time, apb_edge0) >= 2 &&
           (apb_edge_release < 0 || setup_edge_time < apb_edge_release);
  endfunction

  // APB MASTER
  realtime apb_setup_time = 0;
  realtime apb_complete_time = 0;
  longint unsigned apb_setup_cycle = 0;  // clk edges before the pclk edge that sampled the last setup phase
  int apb_waits = 0;

  always @(posedge pclk)
    if (apb_psel && !apb_penable)
      apb_setup_cycle = cycle;

  // One process performs every access, so that the checks behind it are built once
  int apb_issued = 0;
  int apb_served = 0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_done;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error, output bit done);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_issued++;
    wait (apb_served == apb_issued);
    rdata = apb_result_data;
    error = apb_result_error;
    done = apb_result_done;
  endtask

  initial begin
    forever begin
      wait (apb_issued > apb_served);
      apb_transfer(apb_request_write, apb_request_address, apb_request_data, apb_result_data, apb_result_error,
                   apb_result_done);
      apb_served++;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit done);
    longint unsigned start;
    int resets;
    done = 0;
    error = 0;
    rdata = '0;
    @(negedge pclk);
    while (!presetn)
      @(negedge pclk);
    start = cycle;
    resets = core_resets;
    if (write && address[11:2] == REG_CMD[11:2])
      command_started(wdata);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_setup_time = $realtime;
    @(negedge pclk);
    apb_waits = 0;
    if (presetn) begin
      apb_penable = 1;
      forever begin
        if (!presetn)
          break;
        if (apb_pready) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          @(posedge pclk);
          done = presetn;
          apb_complete_time = $realtime;
          #0.001;
          if (done)
            core_reset_response(write, address, rdata, error, apb_setup_time + 5.0, apb_complete_time);
          break;
        end
        apb_waits++;
        if (apb_waits > 400) begin
          fail($sformatf("APB access to %h never ended", address));
          break;
        end
        @(negedge pclk);
      end
    end
    if (!done || !presetn) begin
      apb_psel = 0;
      apb_penable = 0;
    end else begin
      @(negedge pclk);
      apb_psel = 0;
      apb_penable = 0;
    end
    if (verbose)
      $display("cycle %0d: APB %s %h data %h error %0d done %0d", cycle, write ? "write" : "read", address,
               write ? wdata : rdata, error, done);
    if (!done)
      return;
    if (!write && error && rdata != 0)
      fail($sformatf("read of %h with PSLVERR returned %h", address, rdata));
    if (!write && !error && address[11:2] == REG_STATUS[11:2] && resets == core_resets)
      status_seen(rdata, start);
    if (!write && !error && address[11:2] == REG_EPOCH[11:2] && resets == core_resets)
      epoch_seen(rdata);
    if (write && address[11:2] == REG_CMD[11:2])
      command_ended(wdata, error, resets);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit done;
    apb(0, address, 0, data, error, done);
    if (!done)
      fail($sformatf("read of %h cut", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output bit error);
    bit done;
    logic [31:0] unused;
    apb(1, address, data, unused, error, done);
    if (!done)
      fail($sformatf("write of %h cut", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input bit expect_error);
    logic [31:0] data;
    bit error;
    read_register(address, data, error);
    if (error != expect_error || ((data ^ expected) & mask) != 0)
      fail($sformatf("read %h: %h error %0d, expected %h mask %h error %0d", address, data, error, expected, mask,
                     expect_error));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    bit error;
    write_register(address, data, error);
    if (error != expect_error)
      fail($sformatf("write %h to %h: error %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit);
    logic [31:0] data;
    bit error;
    for (int n = 0; n < limit; n++) begin
      read_register(REG_STATUS, data, error);
      if (!error && (data & mask) == value)
        return;
      repeat (10) @(negedge clk);
    end
    fail($sformatf("STATUS never matched %h under mask %h (last %h)", value, mask, data));
  endtask

  // TRAFFIC SETTINGS
  bit auto_events = 0;
  int event_percent = 100;
  int fd_mode = FD_NONE;
  int fd_percent = 0;
  int set_low = 0;
  int set_span = 512;
  bit [15:0] port_enable = 16'hFFFF;
  bit auto_queries = 0;
  int query_percent = 0;
  int clean_percent = 100;
  logic [3:0] clean_hold = 4'h0;
  longint unsigned page_counter = 0;

  logic [50:0] file_events [16][$];
  bit held [16];
  logic [50:0] held_data [16];

  typedef struct {
    logic [35:0] page;
    bit parity;
    bit from_file;
    bit expect_hit;
    bit any_result;
    bit trial;                           // query of a row collision trial
    bit new_page;                        // of the page inserted in the trial
    bit trial_start;
    longint unsigned accepted;
  } query_t;

  query_t query_queue [$];
  bit query_held = 0;
  query_t query_current;

  // Query in flight, by acceptance cycle modulo 8
  bit flight_valid [8];
  query_t flight_query [8];
  bit flight_must [8];
  bit flight_clearing [8];

  function automatic logic [35:0] new_page();
    logic [63:0] product;
    page_counter++;
    product = page_counter * 64'hB5297A4D + 64'h3C6EF35F;
    return product[35:0];
  endfunction

  function automatic logic [50:0] pack_event(int index, logic [1:0] op, logic [35:0] page);
    return {9'(index / 16 % 512), 4'(index % 16), op, page};
  endfunction

  function automatic logic [50:0] make_event(int port, bit first_dirty);
    int base = port * 8192;
    int index;
    int roll;
    byte unsigned dirty_now = 1 + sb_parity;
    while (fix_lines[port].size() > 0) begin
      index = fix_lines[port].pop_front();
      if (line_ambiguous[index])
        return pack_event(index, OP_CLEAN, random_page());
    end
    if (first_dirty) begin
      for (int tries = 0; tries < 8; tries++) begin
        index = base + (set_low + int'(below(set_span))) * 16 + int'(below(16));
        if (line_state[index] != dirty_now && !line_ambiguous[index])
          return pack_event(index, OP_DIRTY, new_page());
      end
    end
    roll = below(100);
    index = ring_next[port] > 0 ? ring[port][below(ring_next[port] < 64 ? ring_next[port] : 64)] : base;
    if (roll < 55) begin
      if (line_state[index] == dirty_now && !line_ambiguous[index])
        return pack_event(index, OP_DIRTY, random_page());
    end else if (roll < 80) begin
      if (chance(50))
        index = base + (set_low + int'(below(set_span))) * 16 + int'(below(16));
      return pack_event(index, chance(50) ? OP_CLEAN : OP_INVALIDATE, random_page());
    end
    return pack_event(base + int'(below(8192)), OP_RESERVED, random_page());
  endfunction

  function automatic query_t make_query();
    query_t query;
    query.from_file = 0;
    query.trial = 0;
    query.parity = chance(70) ? sb_parity : !sb_parity;
    if (recent_count > 0 && chance(50)) begin
      logic [36:0] entry = recent_pages[below(recent_count < 256 ? recent_count : 256)];
      query.page = entry[35:0];
      query.parity = chance(80) ? entry[36] : !entry[36];
    end else begin
      query.page = random_page();
    end
    return query;
  endfunction

  // CLOCK EDGE BOOKKEEPING
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      reset_edge = reset_edge + 1;
      if (reset_edge == 0) begin
        core_resets++;
        engine_reset();
      end
    end else begin
      reset_edge = -1;
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog");
      $display("BENCH FAIL watchdog in %s", test_name);
      $finish;
    end
  end

  always @(posedge rst_n)
    since_release = 0;

  always @(negedge rst_n)
    since_release = -1;

  // Handshake outputs change only at clk edges
  wire [25:0] handshake_outputs = {ev_ready[0], ev_ready[1], ev_ready[2], ev_ready[3],
                                   cr_valid[0], cr_valid[1], cr_valid[2], cr_valid[3],
                                   qry_req_ready, qry_rsp_valid};

  // The same outputs are also sampled between edges: at every falling edge, and while the core is in
  // reset or was just released, also just before the next rising edge and just after a reset changes.
  logic [25:0] outputs_after_edge = '0;
  int resets_with_outputs_high = 0;

  always @(handshake_outputs) begin
    if (running && $realtime != clk_rise_time)
      fail($sformatf("handshake outputs changed at %0t, away from a clk edge", $realtime));
    if ($realtime == clk_rise_time)
      outputs_after_edge = handshake_outputs;
  end

  function automatic void compare_outputs(string where);
    if (running && handshake_outputs != outputs_after_edge)
      fail($sformatf("handshake outputs %h %s, %h after the clk edge", handshake_outputs, where, outputs_after_edge));
  endfunction

  always @(posedge clk)
    if (!rst_n || reset_edge >= 0 || (since_release >= 0 && since_release < 20)) begin
      #(period_ns - 0.01);
      compare_outputs("just before the rising edge");
    end

  always @(rst_n or presetn) begin
    if (running && !rst_n && handshake_outputs != 0)
      resets_with_outputs_high++;
    #0.01;
    if ($realtime - clk_rise_time > 0.01)
      compare_outputs("just after a reset changed");
  end

  // PORT DRIVERS AND MONITORS
  bit [15:0] ready_since_release;
  bit query_ready_up = 0;

  always @(negedge clk) begin
    if (running) begin
      compare_outputs("at the falling edge");
      check_reset_outputs();
      drive_events();
      drive_queries();
      drive_clean_requests();
      if (scan_out !== '0)
        fail($sformatf("scan_out %h in functional use", scan_out));
    end
  end

  task automatic check_reset_outputs();
    bit [15:0] ready_now = {ev_ready[3], ev_ready[2], ev_ready[1], ev_ready[0]};
    if (reset_edge >= 6) begin
      if (ready_now != 0 || cr_valid[0] || cr_valid[1] || cr_valid[2] || cr_valid[3] || qry_req_ready || qry_rsp_valid)
        fail($sformatf("ready or valid high at reset edge %0d", reset_edge));
    end
    if (reset_edge >= 0 || !rst_n) begin
      ready_since_release = 0;
      query_ready_up = 0;
    end else if (since_release >= 0) begin
      since_release++;
      ready_since_release |= ready_now;
      if (since_release == 12 && ready_since_release != 16'hFFFF)
        fail($sformatf("ev_ready %h not all high within 12 cycles of reset", ready_since_release));
      if (qry_req_ready)
        query_ready_up = 1;
      if (since_release == 300 && !query_ready_up)
        fail("qry_req_ready not high 300 cycles after reset");
    end
    if (query_ready_up && rst_n && reset_edge < 0 && !qry_req_ready)
      fail("qry_req_ready fell while the core was out of reset");
  endtask

  // At most one first-dirtying event is offered at a time, and a new one only on a port that
  // cannot be accepted in the same cycle as the last, so that at most one is accepted a cycle.
  int fd_holder = -1;

  task automatic drive_events();
    int designated = -1;
    bit holder_accepted = fd_holder >= 0 && ev_ready[fd_holder / 4][fd_holder % 4];
    if (auto_events && fd_mode == FD_TOKEN && (fd_holder < 0 || holder_accepted) && chance(fd_percent)) begin
      int first = int'(cycle % 16);
      for (int i = 0; i < 16; i++) begin
        int port = (first + i * 5) % 16;
        if (port_enable[port] && !held[port] && file_events[port].size() == 0 &&
            !(holder_accepted && ev_ready[port / 4][port % 4])) begin
          designated = port;
          break;
        end
      end
    end
    if (holder_accepted)
      fd_holder = -1;
    for (int port = 0; port < 16; port++) begin
      int s = port / 4;
      int b = port % 4;
      bit valid = held[port];
      if (!held[port]) begin
        if (file_events[port].size() > 0) begin
          held_data[port] = file_events[port].pop_front();
          valid = 1;
        end else if (auto_events && port_enable[port] && (port == designated || chance(event_percent))) begin
          held_data[port] = make_event(port, port == designated || (fd_mode == FD_SLICE0 && s == 0));
          valid = 1;
          if (port == designated && !ev_ready[s][b] && first_dirty_event(port, held_data[port]))
            fd_holder = port;
        end
      end
      ev_valid[s][b] = valid;
      ev_data[s][b * 51 +: 51] = held_data[port];
      if (valid && ev_ready[s][b]) begin
        accept_event(port, held_data[port]);
        held[port] = 0;
      end else begin
        held[port] = valid;
      end
    end
  endtask

  function automatic bit first_dirty_event(int port, logic [50:0] data);
    int index = port * 8192 + int'(data[50:42]) * 16 + int'(data[41:38]);
    return data[37:36] == OP_DIRTY && !line_ambiguous[index] && line_state[index] != 1 + sb_parity;
  endfunction

  // ROW COLLISION TRIALS
  // The queries of a trial read the rows of the page being inserted in consecutive cycles. Its
  // last miss and first hit bracket the cycle of its write, and every read between them is on its
  // rows, so one of them met the write in the same cycle.
  typedef struct {
    longint unsigned cycle;
    bit new_page;
    bit hit;
  } trial_query_t;

  trial_query_t trial_queries [$];
  int collision_trials = 0;
  int collisions_own = 0;                // the read in the write's cycle was the new page's
  int collisions_either = 0;             // it was the new page's or its partner's

  function automatic void close_collision_trial();
    int first_hit = -1;
    int last_miss = -1;
    if (trial_queries.size() == 0)
      return;
    collision_trials++;
    foreach (trial_queries[i])
      if (first_hit < 0 && trial_queries[i].new_page && trial_queries[i].hit)
        first_hit = i;
    for (int i = first_hit - 1; i >= 0; i--)
      if (last_miss < 0 && trial_queries[i].new_page)
        last_miss = i;
    if (last_miss >= 0 && trial_queries[first_hit].cycle - trial_queries[last_miss].cycle == first_hit - last_miss) begin
      if (first_hit - last_miss == 1)
        collisions_own++;
      else
        collisions_either++;
    end
    trial_queries.delete();
  endfunction

  task automatic drive_queries();
    int answer = int'((cycle + 4) % 8);
    int slot = int'(cycle % 8);
    if (reset_edge >= 0) begin
      if (reset_edge < 6 && qry_rsp_valid && !flight_valid[answer])
        fail("query response without a request");
    end else if (qry_rsp_valid !== flight_valid[answer]) begin
      fail($sformatf("query response valid %0d, expected %0d four cycles after the request", qry_rsp_valid,
                     flight_valid[answer]));
    end else if (qry_rsp_valid) begin
      check_response(answer, qry_rsp_hit);
    end
    flight_valid[answer] = 0;
    flight_valid[slot] = 0;

    if (!query_held) begin
      if (query_queue.size() > 0) begin
        query_current = query_queue.pop_front();
        query_held = 1;
      end else if (auto_queries && chance(query_percent)) begin
        query_current = make_query();
        query_held = 1;
      end
    end
    qry_req_valid = query_held;
    qry_req_page = query_current.page;
    qry_req_parity = query_current.parity;
    if (query_held && qry_req_ready) begin
      query_held = 0;
      if (reset_edge < 0) begin
        bit parity = query_current.parity;
        flight_valid[slot] = 1;
        flight_query[slot] = query_current;
        flight_query[slot].accepted = cycle;
        flight_must[slot] = all_bits(DEFINITE, parity, query_current.page) ||
                            (clear_state[parity] == CLEAR_RUNNING && cycle >= clear_response_cycle[parity] &&
                             cycle < clear_response_cycle[parity] + 64);
        flight_clearing[slot] = clear_state[parity] != CLEAR_IDLE;
        count_queries++;
      end
    end
  endtask

  task automatic check_response(int slot, bit hit);
    query_t query = flight_query[slot];
    logic [36:0] key = {query.parity, query.page};
    bit may_clear = flight_clearing[slot] || clear_state[query.parity] != CLEAR_IDLE;
    bit may = may_clear || all_bits(POSSIBLE, query.parity, query.page);
    if (hit)
      count_hits++;
    if (flight_must[slot] && !hit)
      fail($sformatf("query of page %h parity %0d missed", query.page, query.parity));
    if (!may && hit)
      fail($sformatf("query of page %h parity %0d hit, but its bits were never set", query.page, query.parity));
    if (query.from_file && !query.any_result && hit != query.expect_hit)
      fail($sformatf("query of page %h parity %0d: hit %0d, model %0d", query.page, query.parity, hit, query.expect_hit));
    if (hit && !may_clear)
      hit_seen[key] = clear_generation[query.parity];
    else if (hit_seen.exists(key) && hit_seen[key] == clear_generation[query.parity])
      fail($sformatf("query of page %h parity %0d missed after an earlier hit", query.page, query.parity));
    if (query.trial) begin
      if (query.trial_start)
        close_collision_trial();
      trial_queries.push_back('{query.accepted, query.new_page, hit});
    end
  endtask

  // While a row scan is followed, a clean request from a row below FOLLOW_ROWS is answered by a
  // reserved event to the next row of its bank. That event runs before the scan reaches the next
  // row, so the scan reads that row from the bank's write-data register.
  localparam int FOLLOW_ROWS = 32;
  bit follow_scan = 0;

  // A slice with a clean limit takes that many more requests and then holds cr_ready low
  int clean_limit [4] = '{-1, -1, -1, -1};

  // Accepted clean requests of each slice, by the cycle of their transfer
  int slice_requests [4] = '{0, 0, 0, 0};
  longint unsigned slice_request_first [4];
  longint unsigned slice_request_last [4];

  task automatic drive_clean_requests();
    for (int s = 0; s < 4; s++) begin
      bit ready = !clean_hold[s] && clean_limit[s] != 0 && chance(clean_percent);
      cr_ready[s] = ready;
      if (ready && cr_valid[s] && reset_edge < 0) begin
        if (slice_requests[s] == 0)
          slice_request_first[s] = cycle;
        slice_request_last[s] = cycle;
        slice_requests[s]++;
        if (clean_limit[s] > 0)
          clean_limit[s]--;
        clean_request(s * 32768 + int'(cr_data[s]));
        if (follow_scan && cr_data[s][12:5] < FOLLOW_ROWS)
          file_events[s * 4 + int'(cr_data[s][14:13])].push_back(
              pack_event(int'(cr_data[s][12:5]) * 32 + 32, OP_RESERVED, random_page()));
      end
    end
  endtask

  // FLOW HELPERS
  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic drain_events();
    bit busy;
    do begin
      @(negedge clk);
      busy = 0;
      for (int port = 0; port < 16; port++)
        busy |= held[port] || file_events[port].size() > 0;
    end while (busy);
  endtask

  task automatic drain_queries();
    while (query_queue.size() > 0 || query_held)
      @(negedge clk);
    cycles(6);
    close_collision_trial();
  endtask

  task automatic wait_idle();
    drain_events();
    poll_status(32'h4F00C, 32'h4F000, 400);
  endtask

  task automatic wait_init();
    poll_status(32'hC, 32'h0, 400);
  endtask

  task automatic quiesce();
    auto_events = 0;
    auto_queries = 0;
    drain_queries();
    wait_idle();
  endtask

  task automatic wait_walks();
    logic [3:0] hold = clean_hold;
    clean_hold = 0;
    poll_status(32'hF0, 32'h0, 2000);
    clean_hold = hold;
  endtask

  task automatic flip(input bit expect_ok);
    bit error;
    write_register(REG_CMD, CMD_FLIP, error);
    if (error == expect_ok)
      fail($sformatf("FLIP at epoch %0d: error %0d, expected %0d", sb_epoch, error, !expect_ok));
  endtask

  task automatic clear_filter();
    bit error = 1;
    for (int tries = 0; tries < 20 && error; tries++) begin
      write_register(REG_CMD, CMD_CLEAR, error);
      if (error)
        cycles(50);
    end
    if (error)
      fail("CLEAR refused twenty times");
    poll_status(32'h2, 32'h0, 100);
  endtask

  task automatic next_epoch();
    wait_walks();
    if (!cleared_since[!sb_parity])
      clear_filter();
    flip(1);
  endtask

  task automatic count_check();
    logic [31:0] data;
    bit error;
    drain_queries();
    if (!counts_known)
      return;
    expect_read(REG_QUERIES, count_queries, 32'hFFFFFFFF, 0);
    expect_read(REG_HITS, count_hits, 32'hFFFFFFFF, 0);
    expect_read(REG_CLEANS, count_cleans, 32'hFFFFFFFF, 0);
    if (pages_known) begin
      read_register(REG_PAGES, data, error);
      if (error || int'(data) < pages_min || int'(data) > pages_max)
        fail($sformatf("PAGES %0d, expected %0d to %0d", data, pages_min, pages_max));
    end
  endtask

  task automatic query_definite_pages();
    foreach (definite_pages[i])
      query_queue.push_back('{definite_pages[i][35:0], definite_pages[i][36], 0, 1, 0, 0, 0, 0, 0});
    drain_queries();
  endtask

  // Asserts a reset at a time clear of both clocks' edges
  function automatic bit near_edge();
    realtime now = $realtime;
    realtime edges [5] = '{pclk_rise_time, pclk_rise_time + 5.0, pclk_rise_time + 10.0, clk_rise_time,
                          clk_rise_time + clk_high_ns};
    foreach (edges[i])
      if (now - edges[i] < 0.04 && edges[i] - now < 0.04)
        return 1;
    return 0;
  endfunction

  task automatic reset_pulse(input bit core, input bit apb_side, input real length_ns);
    while (near_edge())
      #0.07;
    if (core)
      rst_n = 0;
    if (apb_side)
      presetn = 0;
    #(length_ns);
    while (near_edge())
      #0.07;
    if (core)
      rst_n = 1;
    if (apb_side)
      presetn = 1;
  endtask

  task automatic checks_in_core_reset();
    logic [31:0] data;
    bit error;
    repeat (6) @(negedge pclk);
    expect_read(REG_STATUS, 32'h8, 32'hFFFFFFFF, 0);
    expect_read(REG_EPOCH, 0, 32'hFFFFFFFF, 1);
    expect_write(REG_CMD, CMD_CLRCNT, 1);
    expect_read(REG_ID, ID_VALUE, 32'hFFFFFFFF, 0);
    expect_read(REG_PAGES, 0, 32'hFFFFFFFF, 1);
  endtask

  // PROGRAMS FROM THE REFERENCE MODEL
  logic [63:0] program_words [0:32767];

  task automatic run_program(string path);
    logic [63:0] word;
    logic [31:0] mask = 32'hFFFFFFFF;
    logic [31:0] data;
    bit error;
    int requested_may [4];
    foreach (program_words[i])
      program_words[i] = '0;
    $readmemh(path, program_words);
    pages_known = 0;
    foreach (request_seen[i]) begin
      request_seen[i] = 0;
      request_expect[i] = 0;
    end
    for (int pc = 0; pc < 32768; pc++) begin
      word = program_words[pc];
      case (word[63:60])
        4'd0: begin
          if (collision_trials > 0) begin
            $display("row collision trials %0d: a read met the insert's write on its rows in %0d, %0d of them the new page's own",
                     collision_trials, collisions_own + collisions_either, collisions_own);
            if (collisions_own + collisions_either == 0)
              fail("no query met an insert on its rows in the same cycle");
          end
          return;
        end
        4'd1: file_events[word[59:58] * 4 + word[57:56]].push_back(word[50:0]);
        4'd2: begin
          if (word[59])
            drain_events();
          poll_status({13'b0, word[18:0]}, {13'b0, word[50:32]}, 2000);
        end
        4'd3: expect_write(word[43:32], word[31:0], word[59]);
        4'd4: begin
          expect_read(word[43:32], word[31:0], mask, word[59]);
          mask = 32'hFFFFFFFF;
        end
        4'd5: mask = word[31:0];
        4'd6: query_queue.push_back('{word[35:0], word[36], 1, word[59], word[58], word[57], word[56], word[55], 0});
        4'd7: drain_queries();
        4'd8: begin
          clean_hold = word[3:0];
          follow_scan = word[59];
          for (int s = 0; s < 4; s++)
            clean_limit[s] = word[58] && word[4 + s] ? int'(word[31:16]) : -1;
        end
        4'd9: begin
          cycles(3);
          if (word[31:0] >= 1000) begin
            fork
              reset_pulse(word[59], word[58], real'(word[31:0]));
              checks_in_core_reset();
            join
          end else begin
            reset_pulse(word[59], word[58], real'(word[31:0]));
          end
        end
        4'd10: request_expect[word[59:58] * 32768 + int'(word[14:0])] = 1;
        4'd11: request_expect[word[59:58] * 32768 + int'(word[14:0])] = 2;
        4'd12: begin
          for (int s = 0; s < 4; s++)
            requested_may[s] = 0;
          foreach (request_seen[i]) begin
            if (request_expect[i] == 1 && request_seen[i] != 1)
              fail($sformatf("slice %0d request %h seen %0d times, model expects one", i / 32768, i % 32768,
                             request_seen[i]));
            if (request_expect[i] == 2) begin
              if (request_seen[i] > 1)
                fail($sformatf("slice %0d request %h seen %0d times", i / 32768, i % 32768, request_seen[i]));
              requested_may[i / 32768] += request_seen[i];
            end
            if (request_expect[i] == 0 && request_seen[i] != 0)
              fail($sformatf("slice %0d request %h not expected by the model", i / 32768, i % 32768));
            request_seen[i] = 0;
            request_expect[i] = 0;
          end
          if (requested_may[0] + requested_may[1] + requested_may[2] + requested_may[3] > 0)
            $display("requests for lines met after the flip, by slice: %0d %0d %0d %0d", requested_may[0],
                     requested_may[1], requested_may[2], requested_may[3]);
          for (int s = 0; s < 4; s++)
            if (requested_may[s] > int'(word[31:0]))
              fail($sformatf("slice %0d sent %0d requests for lines met after the flip, at most %0d", s,
                             requested_may[s], word[31:0]));
        end
        4'd13: cycles(int'(word[31:0]));
        4'd14: count_check();
        4'd15: if (bloom_index(int'(word[59:58]), word[35:0]) != word[48:36])
          fail($sformatf("hash %0d of %h: bench %h, model %h", word[59:58], word[35:0],
                         bloom_index(int'(word[59:58]), word[35:0]), word[48:36]));
      endcase
    end
  endtask

  // RUNS
  task automatic workload();
    longint unsigned start_count;
    longint unsigned start_first_dirty;
    longint unsigned start_cycle;
    logic [31:0] pages_before;
    logic [31:0] pages_after;
    bit error;
    wait_init();

    // Every port offers an event in every cycle, at most one first-dirtying event a cycle
    event_percent = 100;
    fd_mode = FD_TOKEN;
    fd_percent = 75;
    auto_queries = 1;
    query_percent = 30;
    auto_events = 1;
    cycles(500);
    start_count = events_accepted;
    start_first_dirty = first_dirty_accepted;
    cycles(4000);
    $display("FIGURE events_per_kcycle %0d", (events_accepted - start_count) / 4);
    $display("first-dirtying events per 1000 cycles in the window: %0d", (first_dirty_accepted - start_first_dirty) / 4);
    for (int port = 0; port < 16; port++)
      port_accepted[port] = 0;

    // One page stream alone: slice 0 sends only first-dirtying events
    fd_mode = FD_SLICE0;
    cycles(300);
    read_register(REG_PAGES, pages_before, error);
    start_count = slice0_first_dirty;
    start_cycle = cycle;
    cycles(2000);
    $display("FIGURE inserts_per_kcycle %0d", (slice0_first_dirty - start_count) * 1000 / (cycle - start_cycle));
    read_register(REG_PAGES, pages_after, error);
    $display("PAGES rose by %0d over the same window, read over APB", pages_after - pages_before);
    fd_mode = FD_TOKEN;
    fd_percent = 20;
    cycles(200);

    quiesce();
    query_definite_pages();
    auto_queries = 1;
    query_percent = 100;
    cycles(1000);
    auto_queries = 0;
    count_check();

    // Walk of an overflowed epoch
    clean_percent = 70;
    flip(1);
    wait_walks();
    count_check();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Each bank port accepts at least 0.375 events a cycle during a walk
  task automatic walk_with_traffic();
    longint unsigned start_accepted [16];
    longint unsigned start_cycle = cycle;
    int slowest = 1000;
    for (int port = 0; port < 16; port++)
      start_accepted[port] = port_accepted[port];
    wait_walks();
    for (int port = 0; port < 16; port++) begin
      int rate = int'((port_accepted[port] - start_accepted[port]) * 1000 / (cycle - start_cycle));
      if (rate < slowest)
        slowest = rate;
    end
    $display("walk of epoch %0d: %0d cycles, slowest port %0d events per 1000 cycles", sb_epoch - 1,
             cycle - start_cycle, slowest);
    if (event_percent == 100 && cycle - start_cycle >= 300 && slowest < 365)
      fail($sformatf("a bank port accepted %0d events per 1000 cycles during a walk", slowest));
  endtask

  task automatic flip_traffic();
    wait_init();
    set_low = 0;
    set_span = 128;
    fd_mode = FD_TOKEN;
    event_percent = 100;
    auto_queries = 1;
    query_percent = 60;
    clean_percent = 60;
    auto_events = 1;
    for (int round = 0; round < 4; round++) begin
      fd_percent = 70;
      cycles(400 + below(400));
      if (!cleared_since[!sb_parity])
        clear_filter();
      cycles(below(100));
      flip(1);
      fd_percent = 15;
      walk_with_traffic();
      if (round == 2) begin
        event_percent = 60;
        set_span = 512;
      end
    end
    quiesce();
    query_definite_pages();
    count_check();
    auto_events = 1;
    clean_percent = 100;
    cycles(300);
    quiesce();
    next_epoch();
    wait_walks();
    quiesce();
    count_check();
  endtask

  task automatic overflow();
    longint unsigned start_accepted [16];
    longint unsigned stretch_start;
    int stretches = 0;
    wait_init();

    // Slice 0 overflows its log, the others do not
    fd_mode = FD_SLICE0;
    event_percent = 100;
    port_enable = 16'h000F;
    set_low = 0;
    set_span = 512;
    auto_events = 1;
    cycles(700);
    port_enable = 16'hFFFF;
    fd_mode = FD_TOKEN;
    fd_percent = 40;
    cycles(300);
    quiesce();
    $display("first-dirtying events of epoch 0: slice 0 %0d, slice 1 %0d", fd_min[0], fd_min[1]);

    // Walk with clean requests held off for long stretches while events continue
    clean_hold = 4'hF;
    fd_percent = 10;
    auto_events = 1;
    auto_queries = 1;
    query_percent = 20;
    flip(1);
    while (walk_open[0] || walk_open[1] || walk_open[2] || walk_open[3]) begin
      logic [31:0] data;
      bit error;
      clean_hold = 4'hF;
      for (int port = 0; port < 16; port++)
        start_accepted[port] = port_accepted[port];
      stretch_start = cycle;
      cycles(200 + below(200));
      for (int port = 0; port < 16; port++)
        if ((port_accepted[port] - start_accepted[port]) * 1000 < 375 * (cycle - stretch_start))
          fail($sformatf("port %0d accepted %0d events in %0d cycles with clean requests held", port,
                         port_accepted[port] - start_accepted[port], cycle - stretch_start));
      stretches++;
      clean_hold = 4'h0;
      cycles(300 + below(200));
      read_register(REG_STATUS, data, error);
      if (stretches > 60) begin
        fail("walk did not end");
        break;
      end
    end
    $display("walk ended after %0d held stretches", stretches);
    clean_hold = 4'h0;
    cycles(300);
    quiesce();
    query_definite_pages();
    count_check();

    // A second overflowed epoch in every slice, walked with random backpressure
    fd_mode = FD_SLICE0;
    port_enable = 16'hFFFF;
    fd_mode = FD_TOKEN;
    fd_percent = 90;
    clean_percent = 50;
    auto_events = 1;
    cycles(3000);
    quiesce();
    next_epoch();
    event_percent = 100;
    fd_percent = 10;
    auto_events = 1;
    walk_with_traffic();
    quiesce();
    count_check();
  endtask

  // Reset trials
  int crossing_cycles = 60;

  task automatic random_traffic_on();
    set_low = below(400);
    set_span = 16 + below(96);
    fd_mode = FD_TOKEN;
    fd_percent = 10 + below(40);
    event_percent = 30 + below(71);
    auto_queries = 1;
    query_percent = below(100);
    clean_percent = 30 + below(71);
    auto_events = 1;
  endtask

  task automatic measure_crossing();
    longint unsigned start = cycle;
    flip(1);
    crossing_cycles = int'(cycle - start);
    $display("a FLIP takes %0d clk cycles from the setup phase to the response", crossing_cycles);
  endtask

  task automatic settle_after_flip();
    wait_walks();
    clear_filter();
  endtask

  // A command crossing cut by a minimum-length reset, delay in ns from its setup phase
  int flip_end_edges [6];                // ended before edge 0, at edges 0 to 2 with PSLVERR, with OKAY, at edge 3, later, cut

  task automatic crossing_trial(input bit core, input bit apb_side, input real delay_ns);
    logic [31:0] data;
    bit error;
    bit done;
    realtime setup_edge_time;
    int end_edge;
    bit flip_allowed = !walk_open[0] && !walk_open[1] && !walk_open[2] && !walk_open[3] && cleared_since[!sb_parity];
    int epoch_before = sb_epoch;
    @(negedge pclk);
    fork
      apb(1, REG_CMD, CMD_FLIP, data, error, done);
      begin
        #(10.0 + delay_ns);
        while (near_edge())
          #0.07;
        reset_pulse(core, apb_side, 40.0);
      end
    join
    setup_edge_time = apb_setup_time + 5.0;
    while (!rst_n || !presetn)
      @(negedge clk);

    if (core) begin
      end_edge = pclk_edges(apb_complete_time, core_edge0);
      if (!done)
        flip_end_edges[5]++;
      else if (apb_complete_time < core_edge0)
        flip_end_edges[0]++;
      else if (end_edge <= 2)
        flip_end_edges[error ? 1 : 2]++;
      else if (end_edge == 3)
        flip_end_edges[3]++;
      else
        flip_end_edges[4]++;
      wait_init();
      expect_read(REG_EPOCH, 0, 32'hFFFFFFFF, 0);
      cycles(200);
      expect_read(REG_EPOCH, 0, 32'hFFFFFFFF, 0);
      expect_read(REG_STATUS, 32'h0, 32'hF6, 0);
    end else begin
      if (!done)
        expect_read(REG_EPOCH, 0, 32'h0, 0);
      if (!done && setup_after_apb_reset(setup_edge_time) && sb_epoch != epoch_before)
        fail($sformatf("FLIP set up at edge %0d of an APB reset was executed", pclk_edges(setup_edge_time, apb_edge0)));
      if (sb_epoch != epoch_before && !flip_allowed)
        fail("refused FLIP executed");
      cycles(200);
      expect_read(REG_EPOCH, 0, 32'h0, 0);
      if (sb_epoch != epoch_before)
        settle_after_flip();
    end
  endtask

  // A STATUS read whose setup phase is sampled at edge 0 or 1 of a minimum-length core reset,
  // which falls at the given fraction of the pclk cycle before its edge 0.
  int status_reads_ended [2] = '{0, 0};  // by setup edge, at edge 3 with PSLVERR

  task automatic status_read_in_core_reset(input int setup_edge, input real fraction);
    logic [31:0] data;
    bit error;
    bit done;
    int sampled;
    @(negedge pclk);
    fork
      begin
        @(negedge pclk);
        #0.5;
        apb(0, REG_STATUS, 0, data, error, done);
      end
      begin
        #(15.3 - 10.0 * setup_edge + 9.4 * fraction);
        reset_pulse(1, 0, 40.0);
      end
    join
    sampled = pclk_edges(apb_setup_time + 5.0, core_edge0);
    if (sampled != setup_edge)
      fail($sformatf("STATUS read meant for edge %0d of a core reset was set up at edge %0d", setup_edge, sampled));
    if (!done)
      fail("STATUS read cut by a reset of the core alone");
    else if (sampled == setup_edge && error && pclk_edges(apb_complete_time, core_edge0) == 3)
      status_reads_ended[setup_edge]++;
    wait_init();
    expect_read(REG_EPOCH, 0, 32'hFFFFFFFF, 0);
  endtask

  // A FLIP set up while presetn is low, sampled at edge setup_edge of the APB reset. From edge 2 on the
  // slave has seen the reset, so the command was never written and must not execute.
  int unwritten_flips = 0;

  task automatic flip_in_apb_reset(input int setup_edge);
    bit may_execute = setup_edge < 2;
    int epoch_before = sb_epoch;
    int sampled;
    if (walk_open[0] || walk_open[1] || walk_open[2] || walk_open[3])
      wait_walks();
    if (!cleared_since[!sb_parity])
      clear_filter();
    @(negedge pclk);
    #2.0;
    while (near_edge())
      #0.07;
    presetn = 0;
    repeat (setup_edge)
      @(negedge pclk);
    if (may_execute)
      command_started(CMD_FLIP);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = REG_CMD;
    apb_pwdata = CMD_FLIP;
    sampled = pclk_edges($realtime + 5.0, apb_edge0);
    @(negedge pclk);
    apb_penable = 1;
    repeat (2)
      @(negedge pclk);
    if (sampled != setup_edge)
      fail($sformatf("FLIP meant for edge %0d of an APB reset was set up at edge %0d", setup_edge, sampled));
    apb_psel = 0;
    apb_penable = 0;
    #2.0;
    while (near_edge())
      #0.07;
    presetn = 1;
    expect_read(REG_EPOCH, 0, 32'h0, 0);
    if (!may_execute)
      unwritten_flips++;
    cycles(200);
    expect_read(REG_EPOCH, 0, 32'h0, 0);
    if (sb_epoch != epoch_before)
      settle_after_flip();
  endtask

  // A FLIP that the core has accepted, as its walk's first clean request shows, while its response has
  // not reached the master. presetn then cuts the response, but the flip completes and software finds it
  // by reading EPOCH and STATUS.
  int accepted_flip_cuts = 0;

  task automatic accepted_flip_trial();
    logic [31:0] data;
    bit error;
    bit done;
    bit cut = 0;
    logic [3:0] hold = 0;
    int epoch_before;
    random_traffic_on();
    cycles(200);
    quiesce();
    if (walk_open[0] || walk_open[1] || walk_open[2] || walk_open[3])
      wait_walks();
    if (!cleared_since[!sb_parity])
      clear_filter();

    // Slices with lines to walk hold their clean requests, so their walks stay busy
    for (int s = 0; s < 4; s++)
      for (int index = s * 32768; index < (s + 1) * 32768 && !hold[s]; index++)
        if (line_state[index] == 1 + sb_parity && !line_ambiguous[index])
          hold[s] = 1;
    clean_hold = hold;
    epoch_before = sb_epoch;
    fork
      apb(1, REG_CMD, CMD_FLIP, data, error, done);
      begin
        int waited = 0;
        @(negedge clk);
        while (!(cr_valid[0] || cr_valid[1] || cr_valid[2] || cr_valid[3]) && waited < 4 * crossing_cycles) begin
          @(negedge clk);
          waited++;
        end
        #0.1;
        while (near_edge())
          #0.07;
        if (apb_psel && apb_complete_time < apb_setup_time && presetn) begin
          cut = 1;
          reset_pulse(0, 1, 40.0);
        end
      end
    join
    while (!presetn)
      @(negedge clk);
    if (cut) begin
      if (done)
        fail("access of a FLIP ended although presetn was low at its end");
      accepted_flip_cuts++;
      flip_required = 1;
      expect_read(REG_EPOCH, 0, 32'h0, 0);
      flip_required = 0;
      read_register(REG_STATUS, data, error);
      if (error || (data[7:4] & hold) != hold)
        fail($sformatf("STATUS %h after an APB reset cut an accepted FLIP: walks of slices %b should be busy", data,
                       hold));
    end
    if (sb_epoch != epoch_before + 1)
      fail($sformatf("EPOCH %0d after an accepted FLIP from epoch %0d", sb_epoch, epoch_before));
    clean_hold = 0;
    wait_walks();
  endtask

  // With test_mode high the reset pins bypass their synchronizers. The top's
  // flops then take rst_n at reset edge 0, and the partitions' at edge 2,
  // behind the spine register and their own two reset flops. Traffic stops
  // first, because test_mode also opens every clock gate.
  task automatic test_mode_reset();
    logic [31:0] data;
    bit error;
    quiesce();
    wait_walks();
    @(negedge clk);
    while (near_edge())
      #0.07;
    test_mode = 1;
    rst_n = 0;
    fork
      begin
        read_register(REG_STATUS, data, error);
        if (error || data != 32'h8)
          fail($sformatf("STATUS %h error %0d in the first access of a core reset in test mode", data, error));
      end
      begin
        @(negedge clk);
        if (qry_req_ready || qry_rsp_valid)
          fail($sformatf("query port out of reset at reset edge %0d in test mode", reset_edge));
        repeat (2) @(negedge clk);
        if ({ev_ready[3], ev_ready[2], ev_ready[1], ev_ready[0]} != 0)
          fail($sformatf("ev_ready high at reset edge %0d in test mode", reset_edge));
      end
    join

    // The synchronizers hold the reset on their own once test_mode falls
    #50.0;
    while (near_edge())
      #0.07;
    test_mode = 0;
    #50.0;
    while (near_edge())
      #0.07;
    rst_n = 1;
    wait_init();
  endtask

  task automatic resets(input bit core, input bit apb_side);
    logic [31:0] data;
    bit error;
    real edge_delays [6] = '{4.55, 4.7, 4.85, 5.3, 14.7, 15.3};
    wait_init();
    random_traffic_on();
    cycles(300);
    measure_crossing();
    settle_after_flip();

    // Long resets in mid-traffic, each followed by accesses in its first cycle
    for (int n = 0; n < 4; n++) begin
      random_traffic_on();
      event_percent = 100;
      query_percent = 100;
      cycles(200 + below(300));
      @(negedge clk);
      #(0.05 + 0.4 * (below(1000) / 1000.0));
      fork
        reset_pulse(core, apb_side, n == 0 && core ? 2000.0 : 40.0 + below(400));
        if (n == 0 && core && !apb_side)
          checks_in_core_reset();
        begin
          if (core)
            @(posedge rst_n);
          else
            @(posedge presetn);
          read_register(REG_STATUS, data, error);
          if (!error && !data[3] && !data[2] && core)
            fail($sformatf("STATUS %h right after a core reset shows neither CORE_RESET nor INIT_BUSY", data));
          if (core) begin
            expect_write(REG_CMD, CMD_FLIP, 1);
          end else begin
            expect_read(REG_ID, ID_VALUE, 32'hFFFFFFFF, 0);
            expect_read(REG_EPOCH, 0, 32'h0, 0);
          end
        end
      join
      if (core)
        wait_init();
      cycles(300);
      if (!core && (walk_open[0] || walk_open[1] || walk_open[2] || walk_open[3]))
        wait_walks();
      if (!core && n == 1) begin
        if (!cleared_since[!sb_parity])
          clear_filter();
        flip(1);
        settle_after_flip();
      end
    end

    // Minimum-length resets across every cycle of a command crossing
    for (int offset = -10; offset <= crossing_cycles + 12; offset += 2) begin
      random_traffic_on();
      cycles(100 + below(200));
      crossing_trial(core, apb_side, offset * period_ns + 0.05 + 0.8 * period_ns * (below(1000) / 1000.0));
    end

    // Just before and after the edges that sample the setup and the first access cycle
    foreach (edge_delays[i]) begin
      random_traffic_on();
      cycles(100 + below(200));
      crossing_trial(core, apb_side, edge_delays[i]);
    end

    // STATUS reads set up at edges 0 and 1 of a core reset
    if (core && !apb_side) begin
      for (int setup_edge = 0; setup_edge < 2; setup_edge++) begin
        for (int k = 0; k < 3; k++) begin
          random_traffic_on();
          cycles(100 + below(200));
          status_read_in_core_reset(setup_edge, (k + below(1000) / 1000.0) / 3.0);
        end
      end
      $display("STATUS reads ended at edge 3 with PSLVERR by a core reset: %0d set up at edge 0, %0d at edge 1",
               status_reads_ended[0], status_reads_ended[1]);
      for (int setup_edge = 0; setup_edge < 2; setup_edge++)
        if (status_reads_ended[setup_edge] == 0)
          fail($sformatf("no STATUS read set up at edge %0d of a core reset was ended by it", setup_edge));
    end

    if (core) begin
      $display("FLIPs cut by a core reset: %0d ended before edge 0, %0d with PSLVERR and %0d OKAY at edges 0 to 2, %0d at edge 3, %0d later, %0d cut",
               flip_end_edges[0], flip_end_edges[1], flip_end_edges[2], flip_end_edges[3], flip_end_edges[4],
               flip_end_edges[5]);
      $display("accesses that ended while the core was seen in reset: %0d", core_window_accesses);
      $display("core resets asserted with a ready or valid output high: %0d", resets_with_outputs_high);
      if ((core_window_accesses == 0 && !apb_side) || resets_with_outputs_high == 0)
        fail("no access met a core reset, or no reset met a ready or valid output high");
    end

    // Commands set up after the slave has seen presetn, and accepted commands whose response is cut
    if (apb_side && !core) begin
      for (int setup_edge = 1; setup_edge <= 3; setup_edge++) begin
        random_traffic_on();
        cycles(100);
        flip_in_apb_reset(setup_edge);
      end
      for (int trial = 0; trial < 3; trial++)
        accepted_flip_trial();
      $display("FLIPs set up after presetn was seen: %0d; accepted FLIPs cut by presetn: %0d", unwritten_flips,
               accepted_flip_cuts);
      if (accepted_flip_cuts == 0)
        fail("no APB reset cut the response of a FLIP that the core had accepted");
    end

    if (core && !apb_side)
      test_mode_reset();

    // Everything after the last reset is checked once traffic stops
    random_traffic_on();
    cycles(300);
    quiesce();
    query_definite_pages();
    count_check();
    if (core)
      wait_init();
    if (!cleared_since[!sb_parity])
      clear_filter();
    flip(1);
    clean_percent = 100;
    wait_walks();
    count_check();
  endtask

  // SLOT SHARE, FILTER LANES AND FILTERS AFTER A CORE RESET
  localparam int SHARE_LINES = 48;       // logged lines per bank in each walk

  int share_requests [16];
  longint unsigned share_first [16];
  longint unsigned share_last [16];
  longint unsigned share_accepted_first [16];
  longint unsigned share_accepted_last [16];
  bit share_busy_ports = 0;

  // Clean requests by bank, with the bank port's accepted events at the first and the last
  always @(posedge clk) begin
    int port;
    for (int s = 0; s < 4; s++)
      if (cr_valid[s] && cr_ready[s] && rst_n) begin
        port = s * 4 + int'(cr_data[s][14:13]);
        if (share_requests[port] == 0) begin
          share_first[port] = cycle;
          share_accepted_first[port] = port_accepted[port];
        end
        share_last[port] = cycle;
        share_accepted_last[port] = port_accepted[port];
        share_requests[port]++;
      end
  end

  function automatic void share_clear();
    for (int port = 0; port < 16; port++)
      share_requests[port] = 0;
  endfunction

  // Lines are dirtied one bank at a time, so that the log holds them bank by bank
  task automatic share_fill(int first_set);
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 4; s++)
        for (int i = 0; i < SHARE_LINES; i++)
          file_events[s * 4 + b].push_back(pack_event((s * 4 + b) * 8192 + (first_set + i) * 16 + i % 16, OP_DIRTY,
                                                      new_page()));
      wait_idle();
    end
  endtask

  task automatic share_keep_busy();
    while (share_busy_ports) begin
      @(posedge clk);
      for (int port = 0; port < 16; port++)
        while (file_events[port].size() < 2)
          file_events[port].push_back(pack_event(port * 8192 + int'(below(8192)), OP_RESERVED, random_page()));
    end
  endtask

  task automatic slot_share();
    int span;
    int longest = 0;
    int shortest = 1 << 30;
    int slowest = 1000;
    wait_init();
    clean_percent = 100;

    // A probe that meets no event takes the next slot, so without events a
    // bank grants probes faster than the one slot in four of a full load.
    share_fill(0);
    share_clear();
    flip(1);
    wait_walks();
    for (int port = 0; port < 16; port++) begin
      span = int'(share_last[port] - share_first[port]);
      if (share_requests[port] != SHARE_LINES)
        fail($sformatf("slice %0d bank %0d: %0d clean requests, expected %0d", port / 4, port % 4,
                       share_requests[port], SHARE_LINES));
      else if (span >= 7 * (SHARE_LINES - 1))
        fail($sformatf("slice %0d bank %0d: %0d probes took %0d cycles without events, as slow as one slot in four",
                       port / 4, port % 4, SHARE_LINES, span));
      if (span > longest)
        longest = span;
    end
    $display("walk without events: %0d lines a bank in at most %0d cycles", SHARE_LINES, longest);

    // Every event port busy: one slot in four goes to the probe, every 8 cycles
    share_fill(64);
    clear_filter();
    share_busy_ports = 1;
    fork
      share_keep_busy();
    join_none
    cycles(40);
    share_clear();
    flip(1);
    wait_walks();
    share_busy_ports = 0;
    for (int port = 0; port < 16; port++) begin
      int rate;
      span = int'(share_last[port] - share_first[port]);
      if (share_requests[port] != SHARE_LINES) begin
        fail($sformatf("slice %0d bank %0d: %0d clean requests, expected %0d", port / 4, port % 4,
                       share_requests[port], SHARE_LINES));
        continue;
      end
      if (span < 8 * (SHARE_LINES - 1) - 4)
        fail($sformatf("slice %0d bank %0d: %0d probes took %0d cycles with every event port busy, under 8 a probe",
                       port / 4, port % 4, SHARE_LINES, span));
      if (8 * int'(share_accepted_last[port] - share_accepted_first[port]) < 3 * span - 32)
        fail($sformatf("slice %0d bank %0d: port accepted %0d events in the %0d cycles of its probes", port / 4,
                       port % 4, share_accepted_last[port] - share_accepted_first[port], span));
      rate = int'((share_accepted_last[port] - share_accepted_first[port]) * 1000 / (span > 0 ? span : 1));
      if (rate < slowest)
        slowest = rate;
      if (span < shortest)
        shortest = span;
    end
    $display("walk with every event port busy: %0d lines a bank in at least %0d cycles, slowest port %0d events per 1000 cycles",
             SHARE_LINES, shortest, slowest);
    quiesce();
    count_check();
  endtask

  // Each filter memory gets a page in every one of its 64 bit lanes
  task automatic lanes_epoch(int first_set);
    bit [63:0] covered [4];
    bit [63:0] written;
    int placed = 0;
    logic [35:0] page;
    bit fresh;
    for (int k = 0; k < 4; k++)
      covered[k] = '0;
    while (!(&covered[0] && &covered[1] && &covered[2] && &covered[3])) begin
      page = new_page();
      fresh = 0;
      for (int k = 0; k < 4; k++)
        fresh |= !covered[k][bloom_index(k, page) % 64];
      if (fresh) begin
        for (int k = 0; k < 4; k++)
          covered[k][bloom_index(k, page) % 64] = 1'b1;
        file_events[placed % 16].push_back(pack_event((placed % 16) * 8192 + (first_set + placed / 16) * 16, OP_DIRTY,
                                                      page));
        placed++;
      end
    end
    quiesce();
    for (int k = 0; k < 4; k++) begin
      written = '0;
      for (int i = 0; i < 8192; i++)
        written[i % 64] |= bloom[DEFINITE][sb_parity][k][i];
      if (!(&written))
        fail($sformatf("bench: lanes %h of hash %0d parity %0d hold no inserted page", ~written, k, sb_parity));
    end
    $display("parity %0d: %0d pages cover the 64 bit lanes of each hash", sb_parity, placed);
  endtask

  task automatic filter_lanes();
    wait_init();
    clean_percent = 100;
    lanes_epoch(0);
    query_definite_pages();
    flip(1);
    wait_walks();
    lanes_epoch(256);
    query_definite_pages();
    count_check();
  endtask

  // A target page per hash and parity is inserted before a core reset. After
  // it, pages that share one hash each with a target set its other three
  // bits again, so a target hits only if its own hash's bit survived the
  // reset's clear.
  logic [35:0] reset_targets [2][4];
  logic [35:0] hash_zero [4];            // hash k zero, every other hash not

  task automatic target_epoch();
    for (int k = 0; k < 4; k++) begin
      reset_targets[sb_parity][k] = new_page();
      file_events[k * 5].push_back(pack_event(k * 5 * 8192 + (400 + sb_parity) * 16 + k, OP_DIRTY,
                                              reset_targets[sb_parity][k]));
    end
    quiesce();
  endtask

  task automatic helper_epoch();
    int placed = 0;
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 4; j++)
        if (j != k) begin
          file_events[placed].push_back(pack_event(placed * 8192 + (420 + sb_parity) * 16 + k, OP_DIRTY,
                                                   reset_targets[sb_parity][k] ^ hash_zero[j]));
          placed++;
        end
    quiesce();
  endtask

  task automatic query_targets();
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 4; k++)
        query_queue.push_back('{reset_targets[p][k], p[0], 0, 0, 0, 0, 0, 0, 0});
    drain_queries();
  endtask

  task automatic reset_filters();
    logic [35:0] page;
    bit ok;
    wait_init();
    clean_percent = 100;
    for (int k = 0; k < 4; k++) begin
      do begin
        page = random_page();
        ok = page != 0;
        for (int j = 0; j < 4; j++)
          ok &= (bloom_index(j, page) == 0) == (j == k);
      end while (!ok);
      hash_zero[k] = page;
    end

    // Targets in both parities, then a core reset
    target_epoch();
    flip(1);
    wait_walks();
    target_epoch();
    query_definite_pages();
    fork
      reset_pulse(1, 0, 100.0);
      begin
        @(posedge rst_n);
        query_targets();
      end
      begin
        @(posedge rst_n);
        for (int n = 0; n < 128; n++) begin
          @(negedge clk);
          if (qry_req_ready)
            fail($sformatf("qry_req_ready high %0d cycles after a core reset, before the filters were cleared", n));
        end
      end
    join
    wait_init();
    expect_read(REG_STATUS, 32'h0002_0000, 32'h0003_0007, 0);
    query_targets();

    // Helpers in both parities
    helper_epoch();
    flip(1);
    wait_walks();
    helper_epoch();
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < 4; j++)
          if (bloom[j == k ? POSSIBLE : DEFINITE][p][j][bloom_index(j, reset_targets[p][k])] != (j != k))
            fail($sformatf("bench: hash %0d bit of target %h in parity %0d is %0d, expected %0d", j, reset_targets[p][k],
                           p, j == k, j != k));
    query_targets();
    query_definite_pages();
    count_check();
  endtask

  // INGRESS BURST
  // Every port starts empty and gets a burst of reserved events, which need
  // no page. The queue holds 16 events, so each port must take the first 16
  // in consecutive cycles.
  localparam int INGRESS_DEPTH = 16;
  localparam int BURST_EVENTS = 24;

  task automatic ingress_burst();
    longint unsigned accepted_before [16];
    wait_init();
    wait_idle();
    @(posedge clk);
    for (int port = 0; port < 16; port++) begin
      accepted_before[port] = port_accepted[port];
      for (int i = 0; i < BURST_EVENTS; i++)
        file_events[port].push_back(pack_event(port * 8192 + (100 + i) * 16 + i % 16, OP_RESERVED, random_page()));
    end
    repeat (INGRESS_DEPTH) @(posedge clk);
    for (int port = 0; port < 16; port++)
      if (port_accepted[port] - accepted_before[port] != INGRESS_DEPTH)
        fail($sformatf("slice %0d bank %0d took %0d events in the first %0d cycles of a burst into an empty queue",
                       port / 4, port % 4, port_accepted[port] - accepted_before[port], INGRESS_DEPTH));
    quiesce();
    count_check();
  endtask

  // FULL SET SCAN
  // Set 0 of slice 0 bank 0 gets all 16 ways dirty in an epoch of parity 0,
  // the last one after an event to another row, and the other banks
  // overflow the log. Nothing else reaches bank 0 before the walk, whose row
  // scan starts at row 0, so the scan takes that row from the write-data
  // register with a parity-0 count of 16.
  localparam int FULL_SET_FILL = 170;    // first-dirtying events in each of banks 1 to 3

  task automatic full_set_scan();
    wait_init();
    for (int way = 0; way < 15; way++)
      file_events[0].push_back(pack_event(way, OP_DIRTY, new_page()));
    file_events[0].push_back(pack_event(2 * 16, OP_DIRTY, new_page()));
    file_events[0].push_back(pack_event(15, OP_DIRTY, new_page()));
    for (int b = 1; b < 4; b++)
      for (int i = 0; i < FULL_SET_FILL; i++)
        file_events[b].push_back(pack_event(b * 8192 + i * 16 + i % 16, OP_DIRTY, new_page()));
    quiesce();
    flip(1);
    wait_walks();
    expect_read(REG_STATUS, 32'h0000_0100, 32'h0000_0FF0, 0);
    count_check();
  endtask

  // COUNT SCAN
  // In an epoch of parity 1, set 301 of slice 0 bank 2 gets four ways dirty,
  // each after an event to another row, so that every one of them reads its
  // count row from the memory. The other banks overflow the log, and the
  // walk scans that row with a parity-1 count of 4.
  task automatic count_scan();
    wait_init();
    flip(1);
    wait_walks();
    for (int way = 0; way < 4; way++) begin
      file_events[2].push_back(pack_event(2 * 8192 + 301 * 16 + way, OP_DIRTY, new_page()));
      file_events[2].push_back(pack_event(2 * 8192 + 500 * 16, OP_RESERVED, new_page()));
    end
    for (int b = 0; b < 4; b++)
      if (b != 2)
        for (int i = 0; i < FULL_SET_FILL + 1; i++)
          file_events[b].push_back(pack_event(b * 8192 + i * 16 + i % 16, OP_DIRTY, new_page()));
    quiesce();
    next_epoch();
    wait_walks();
    expect_read(REG_STATUS, 32'h0000_0100, 32'h0000_0FF0, 0);
    count_check();
  endtask

  // PAGE RATE
  // One slice at a time dirties lines on its four banks, two a cycle, so
  // that its page stream sets the pace. One stream alone inserts a page
  // every cycle, so once the ingress queues have filled, and while every
  // port still offers, the slice must take close to one event a cycle.
  localparam int RATE_EVENTS = 150;      // per bank
  localparam int RATE_START = 50;
  localparam int RATE_WINDOW = 200;

  function automatic longint unsigned slice_accepted(int s);
    return port_accepted[s * 4] + port_accepted[s * 4 + 1] + port_accepted[s * 4 + 2] + port_accepted[s * 4 + 3];
  endfunction

  task automatic page_rate();
    longint unsigned start_count;
    longint unsigned accepted;
    wait_init();
    for (int s = 0; s < 4; s++) begin
      @(posedge clk);
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < RATE_EVENTS; i++)
          file_events[s * 4 + b].push_back(pack_event((s * 4 + b) * 8192 + i * 16 + i % 16, OP_DIRTY, new_page()));
      repeat (RATE_START) @(posedge clk);
      start_count = slice_accepted(s);
      repeat (RATE_WINDOW) @(posedge clk);
      accepted = slice_accepted(s) - start_count;
      $display("slice %0d alone: %0d first-dirtying events in %0d cycles", s, accepted, RATE_WINDOW);
      for (int b = 0; b < 4; b++)
        if (file_events[s * 4 + b].size() == 0)
          fail($sformatf("bench: slice %0d bank %0d ran out of events before the end of the window", s, b));
      if (10 * accepted < 9 * RATE_WINDOW)
        fail($sformatf("slice %0d alone took %0d first-dirtying events in %0d cycles, under 0.9 a cycle", s, accepted,
                       RATE_WINDOW));
      wait_idle();
    end
    count_check();
  endtask

  // WALK ORDER
  // Slice 0 logs 48 lines in each bank, one line at a time and in a chosen
  // bank order, and then walks them with its four event ports busy. Probes of
  // different banks overlap, so the walk must take about 8 cycles a line of
  // its busiest bank whatever the order of the log. A last trial fills the
  // log with 128 lines in each bank.
  localparam int ORDER_LINES = 48;       // logged lines per bank
  localparam int ORDER_FULL_LINES = 128; // a full log, bank after bank
  localparam int ORDER_BANKS = 0;
  localparam int ORDER_RANDOM = 1;
  localparam int ORDER_INTERLEAVED = 2;

  // An idle bank commits an event within a few cycles of its acceptance, so
  // lines sent this many cycles apart reach the log in the order sent. A
  // STATUS poll after each line would take many times longer over APB.
  localparam int ORDER_GAP = 8;

  bit order_busy = 0;
  int order_busy_set = 100;              // lowest set of the busy events
  int order_busy_ports = 4;              // ports 0 to 3 are slice 0's
  bit order_busy_invalidate = 0;         // half of the busy events invalidate

  // Clean events of clean lines change nothing and need no page
  task automatic order_keep_busy();
    int index;
    logic [1:0] op;
    while (order_busy) begin
      @(posedge clk);
      for (int port = 0; port < order_busy_ports; port++)
        while (file_events[port].size() < 2) begin
          index = port * 8192 + (order_busy_set + int'(below(500 - order_busy_set))) * 16 + int'(below(16));
          op = OP_CLEAN;
          if (order_busy_invalidate && chance(50))
            op = OP_INVALIDATE;
          file_events[port].push_back(pack_event(index, op, random_page()));
        end
    end
  endtask

  task automatic walk_order_trial(int order, int lines);
    string name = order == ORDER_BANKS ? "bank after bank" : order == ORDER_RANDOM ? "random" : "interleaved";
    int limit = 8 * (lines - 1) + 64;    // 8 cycles a probe of the busiest bank, plus 64
    int bank_order [] = new[4 * lines];
    int logged [4];
    int requests = 0;
    longint unsigned start;
    longint unsigned first = 0;
    longint unsigned last = 0;
    string banks = "";

    // Bank order of the log
    foreach (bank_order[n])
      bank_order[n] = order == ORDER_BANKS ? n / lines : n % 4;
    if (order == ORDER_RANDOM) begin
      for (int n = 4 * lines - 1; n > 0; n--) begin
        int k = int'(below(n + 1));
        int bank = bank_order[n];
        bank_order[n] = bank_order[k];
        bank_order[k] = bank;
      end
    end

    // One line at a time, sets 0 to lines - 1
    wait_walks();
    if (!cleared_since[!sb_parity])
      clear_filter();
    for (int b = 0; b < 4; b++)
      logged[b] = 0;
    foreach (bank_order[n]) begin
      int b = bank_order[n];
      file_events[b].push_back(pack_event(b * 8192 + logged[b] * 16 + logged[b] % 16, OP_DIRTY, new_page()));
      logged[b]++;
      drain_events();
      cycles(ORDER_GAP);
    end
    wait_idle();

    // Walk with every event port of slice 0 busy, clear of the logged sets
    order_busy_set = lines > 100 ? lines : 100;
    order_busy = 1;
    fork
      order_keep_busy();
    join_none
    cycles(100);
    share_clear();
    for (int index = 0; index < 32768; index++)
      request_seen[index] = 0;
    start = cycle;
    flip(1);
    wait_walks();
    order_busy = 0;
    quiesce();

    // Every logged line exactly once, and nothing else
    for (int b = 0; b < 4; b++) begin
      requests += share_requests[b];
      for (int n = 0; n < lines; n++)
        if (request_seen[b * 8192 + n * 16 + n % 16] != 1)
          fail($sformatf("walk of %0d lines a bank in %s order: bank %0d set %0d requested %0d times", lines, name, b,
                         n, request_seen[b * 8192 + n * 16 + n % 16]));
    end
    if (requests != 4 * lines) begin
      fail($sformatf("walk of %0d lines a bank in %s order: %0d clean requests, expected %0d", lines, name, requests,
                     4 * lines));
      return;
    end

    // Span of the walk
    first = share_first[0];
    for (int b = 0; b < 4; b++) begin
      if (share_first[b] < first)
        first = share_first[b];
      if (share_last[b] > last)
        last = share_last[b];
      banks = {banks, $sformatf(", bank %0d %0d to %0d", b, share_first[b] - start, share_last[b] - start)};
    end
    $display("walk of %0d lines a bank in %s order: clean requests %0d to %0d cycles after the FLIP, %0d from first to last%s",
             lines, name, first - start, last - start, last - first, banks);
    if (last - first > limit)
      fail($sformatf("walk of %0d lines a bank in %s order took %0d cycles from its first clean request to its last, over %0d",
                     lines, name, last - first, limit));
  endtask

  task automatic walk_order();
    wait_init();
    clean_percent = 100;
    walk_order_trial(ORDER_BANKS, ORDER_LINES);
    walk_order_trial(ORDER_RANDOM, ORDER_LINES);
    walk_order_trial(ORDER_INTERLEAVED, ORDER_LINES);

    // A full log in parity 1 puts the first entries of banks 2 and 3 at
    // words 128 and 192, where a bank must not start early. The trials
    // above flip once each, so this one logs into parity 1.
    walk_order_trial(ORDER_BANKS, ORDER_FULL_LINES);
    count_check();
  endtask

  // FULL LOG WALK
  // Every slice logs 128 lines in each bank, 512 in all, which fills its log
  // without an overflow. The logs are written bank after bank, with the four
  // bank ports of a slice interleaved, or with one line a slice to a random
  // bank every 4 cycles. Each walk then runs with all 16 event ports busy.
  // A slice's clean requests must span at most 8 x 127 + 64 cycles, and with
  // no page left to leave, its walk must end within 32 cycles of its last
  // request.
  //
  // The split orders hold back the last line of a bank until the other banks
  // are logged, so that bank's first and last entries lie at opposite ends of
  // the log. Bank 0 is split, every bank is split in turn, or bank 0 is split
  // with 48 lines a bank, 192 in all, where the bound is 8 x 47 + 64.
  localparam int FULL_LOG_LINES = 128;   // sets 0 to 7 of each bank, every way
  localparam int SHORT_LOG_LINES = 48;   // sets 0 to 2 of each bank, every way
  localparam int WALK_END_CYCLES = 32;
  localparam int FULL_LOG_READS = 400;
  localparam int ORDER_SPLIT_ONE = 3;
  localparam int ORDER_SPLIT_ALL = 4;
  localparam int ORDER_SPLIT_SHORT = 5;

  // WALK_BUSY is read from the spine's capture flop at the partition's pin,
  // one cycle behind wk_busy. A read executes in a core cycle after the pclk
  // edge that samples its setup phase, because its request crosses to clk
  // from that edge on. A read whose setup phase is sampled later than the
  // last request + 32 + 1 cycles must therefore see the walk ended.
  localparam int WALK_BUSY_LATENCY = 1;

  function automatic int log_lines(int order);
    return order == ORDER_SPLIT_SHORT ? SHORT_LOG_LINES : FULL_LOG_LINES;
  endfunction

  function automatic string log_name(int order);
    case (order)
      ORDER_BANKS: return "full log in bank after bank order";
      ORDER_INTERLEAVED: return "full log in interleaved order";
      ORDER_RANDOM: return "full log in random order";
      ORDER_SPLIT_ONE: return "full log in bank 0 split order";
      ORDER_SPLIT_ALL: return "full log in every bank split order";
      default: return $sformatf("log of %0d lines a bank in bank 0 split order", log_lines(order));
    endcase
  endfunction

  // Lines first to first + count - 1 of one bank in every slice, committed
  // before the next step
  task automatic full_log_step(int bank, int first, int count);
    for (int s = 0; s < 4; s++)
      for (int n = first; n < first + count; n++)
        file_events[s * 4 + bank].push_back(pack_event((s * 4 + bank) * 8192 + n, OP_DIRTY, new_page()));
    wait_idle();
  endtask

  task automatic full_log_fill(int order);
    int bank_order [4][];
    int logged [16];
    int lines = log_lines(order);
    bit split_all = order == ORDER_SPLIT_ALL;
    for (int port = 0; port < 16; port++)
      logged[port] = 0;

    // Split banks, the last line of each held back
    if (order == ORDER_SPLIT_ONE || order == ORDER_SPLIT_ALL || order == ORDER_SPLIT_SHORT) begin
      for (int b = 0; b < 4; b++)
        full_log_step(b, 0, b == 0 || split_all ? lines - 1 : lines);
      for (int b = 0; b < (split_all ? 4 : 1); b++)
        full_log_step(b, lines - 1, 1);
      return;
    end

    // Bank after bank, each bank's lines committed before the next bank's
    if (order == ORDER_BANKS) begin
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 4; s++)
          for (int n = 0; n < FULL_LOG_LINES; n++)
            file_events[s * 4 + b].push_back(pack_event((s * 4 + b) * 8192 + n, OP_DIRTY, new_page()));
        wait_idle();
      end
      return;
    end

    // Interleaved, the four ports of one slice at a time. The slices share
    // one insert a cycle, so with all four at once each would be paced at a
    // quarter of it, and its log would not take the order that its own page
    // stream gives it.
    if (order == ORDER_INTERLEAVED) begin
      for (int s = 0; s < 4; s++) begin
        for (int port = s * 4; port < s * 4 + 4; port++)
          for (int n = 0; n < FULL_LOG_LINES; n++)
            file_events[port].push_back(pack_event(port * 8192 + n, OP_DIRTY, new_page()));
        wait_idle();
      end
      return;
    end

    // Random bank order for each slice
    for (int s = 0; s < 4; s++) begin
      bank_order[s] = new[4 * FULL_LOG_LINES];
      foreach (bank_order[s][n])
        bank_order[s][n] = n % 4;
      for (int n = 4 * FULL_LOG_LINES - 1; n > 0; n--) begin
        int k = int'(below(n + 1));
        int bank = bank_order[s][n];
        bank_order[s][n] = bank_order[s][k];
        bank_order[s][k] = bank;
      end
    end
    for (int n = 0; n < 4 * FULL_LOG_LINES; n++) begin
      for (int s = 0; s < 4; s++) begin
        int port = s * 4 + bank_order[s][n];
        file_events[port].push_back(pack_event(port * 8192 + logged[port], OP_DIRTY, new_page()));
        logged[port]++;
      end
      cycles(4);
    end
    wait_idle();
  endtask

  task automatic full_log_trial(int order);
    string name = log_name(order);
    int lines = log_lines(order);
    int span_limit = 8 * (lines - 1) + 64;
    logic [31:0] status [$];
    longint unsigned setup [$];
    logic [31:0] data;
    bit error;
    longint unsigned start;
    longint unsigned deadline;
    longint unsigned busy_setup;
    longint unsigned idle_setup;
    int judged;
    int span;

    wait_walks();
    if (!cleared_since[!sb_parity])
      clear_filter();
    full_log_fill(order);

    // Every event port busy, clear of the logged sets
    order_busy_set = 100;
    order_busy_ports = 16;
    order_busy_invalidate = 1;
    order_busy = 1;
    fork
      order_keep_busy();
    join_none
    cycles(200);
    for (int s = 0; s < 4; s++)
      slice_requests[s] = 0;
    foreach (request_seen[i])
      request_seen[i] = 0;
    start = cycle;
    flip(1);

    // STATUS back to back until every walk has ended
    do begin
      read_register(REG_STATUS, data, error);
      status.push_back(error ? 32'hF0 : data);
      setup.push_back(apb_setup_cycle);
    end while (status[$][7:4] != 0 && status.size() < FULL_LOG_READS);
    if (status[$][7:4] != 0)
      fail($sformatf("%s: WALK_BUSY %b after %0d STATUS reads", name, status[$][7:4], FULL_LOG_READS));
    order_busy = 0;
    order_busy_ports = 4;
    order_busy_invalidate = 0;
    quiesce();

    // Every logged line exactly once
    for (int s = 0; s < 4; s++) begin
      int missed = 0;
      for (int port = s * 4; port < s * 4 + 4; port++)
        for (int n = 0; n < lines; n++)
          if (request_seen[port * 8192 + n] != 1) begin
            missed++;
            if (missed <= 3)
              fail($sformatf("%s: slice %0d bank %0d set %0d way %0d requested %0d times", name, s, port % 4, n / 16,
                             n % 16, request_seen[port * 8192 + n]));
          end
      if (slice_requests[s] != 4 * lines)
        fail($sformatf("%s: slice %0d sent %0d clean requests, expected %0d", name, s, slice_requests[s], 4 * lines));
    end

    // Span and walk end of each slice
    for (int s = 0; s < 4; s++) begin
      if (slice_requests[s] == 0)
        continue;
      span = int'(slice_request_last[s] - slice_request_first[s]);
      deadline = slice_request_last[s] + WALK_END_CYCLES + WALK_BUSY_LATENCY;
      busy_setup = start;
      idle_setup = 0;
      judged = -1;
      foreach (status[i]) begin
        if (status[i][4 + s])
          busy_setup = setup[i];
        else if (idle_setup == 0)
          idle_setup = setup[i];
        if (judged < 0 && setup[i] > deadline)
          judged = i;
      end
      $display("%s, slice %0d: clean requests %0d to %0d cycles after the FLIP, span %0d (at most %0d), WALK_BUSY last read high %0d and first read low %0d cycles after the FLIP, last request + %0d",
               name, s, slice_request_first[s] - start, slice_request_last[s] - start, span, span_limit,
               busy_setup - start, idle_setup - start, idle_setup - slice_request_last[s]);
      if (span > span_limit)
        fail($sformatf("%s: slice %0d clean requests span %0d cycles, over %0d", name, s, span, span_limit));
      if (judged >= 0 && status[judged][4 + s])
        fail($sformatf("%s: slice %0d WALK_BUSY high in a read set up %0d cycles after its last clean request, over %0d + %0d",
                       name, s, setup[judged] - slice_request_last[s], WALK_END_CYCLES, WALK_BUSY_LATENCY));
    end
  endtask

  task automatic full_log();
    wait_init();
    clean_percent = 100;
    full_log_trial(ORDER_BANKS);
    full_log_trial(ORDER_INTERLEAVED);
    full_log_trial(ORDER_RANDOM);
    count_check();
  endtask

  task automatic log_orders();
    wait_init();
    clean_percent = 100;
    full_log_trial(ORDER_SPLIT_ONE);
    full_log_trial(ORDER_SPLIT_ALL);
    full_log_trial(ORDER_SPLIT_SHORT);
    count_check();
  endtask

  // QUERY PORT AT A CORE RESET
  // Queries are offered in every cycle while rst_n falls at a different point
  // of the clk period each time. A query taken at edge n is answered at edge
  // n+4, so the first response that never comes, owed at edge D, shows that
  // the reset cleared the query logic at edge D-1. No query may be taken from
  // that edge on.
  localparam int QUERY_RESETS = 16;
  localparam real QUERY_RESET_NS = 40.0;

  bit query_watch = 0;
  int query_edge = 0;
  int query_edge0 = 0;                   // edge 0 of the watched reset
  bit query_rst_n = 1;                   // rst_n at the last edge
  bit query_owed [8];
  int query_last_taken;                  // last edge of the reset that took a query
  int query_first_lost;                  // first edge of the reset that lost a response

  always @(posedge clk) begin
    int index;
    bit owed;
    owed = query_owed[query_edge % 8];
    query_owed[query_edge % 8] = 0;
    if (!rst_n && query_rst_n)
      query_edge0 = query_edge;
    query_rst_n = rst_n;
    index = query_edge - query_edge0;
    if (query_watch && owed && !qry_rsp_valid && index < query_first_lost)
      query_first_lost = index;
    if (qry_req_valid && qry_req_ready) begin
      query_owed[(query_edge + 4) % 8] = 1;
      if (query_watch && !rst_n)
        query_last_taken = index;
    end
    query_edge++;
  end

  function automatic bit near_pclk_edge();
    realtime now = $realtime;
    realtime edges [3] = '{pclk_rise_time, pclk_rise_time + 5.0, pclk_rise_time + 10.0};
    foreach (edges[i])
      if (now - edges[i] < 0.04 && edges[i] - now < 0.04)
        return 1;
    return 0;
  endfunction

  task automatic query_ready_wait();
    for (int n = 0; n < 400 && !qry_req_ready; n++)
      @(negedge clk);
  endtask

  task automatic query_reset();
    real offset;
    int taken_low = 1000;
    int taken_high = -1000;
    int lost_low = 1000;
    int lost_high = -1000;
    wait_init();
    auto_queries = 1;
    query_percent = 100;

    for (int trial = 0; trial < QUERY_RESETS; trial++) begin
      query_ready_wait();
      cycles(20 + below(20));
      query_last_taken = -1000;
      query_first_lost = 1000;
      query_watch = 1;

      // Assert at the trial's offset after a rising edge
      offset = (trial + 0.5) * period_ns / QUERY_RESETS;
      do begin
        @(posedge clk);
        #(offset);
      end while (near_pclk_edge());
      rst_n = 0;
      #(QUERY_RESET_NS);
      while (near_edge())
        #0.07;
      rst_n = 1;
      query_ready_wait();
      query_watch = 0;

      if (query_first_lost == 1000) begin
        fail($sformatf("core reset at %0.3f ns after the clk edge lost no query response", offset));
        continue;
      end
      if (query_last_taken >= query_first_lost - 1)
        fail($sformatf("core reset at %0.3f ns after the clk edge: query taken at edge %0d, query logic cleared at edge %0d",
                       offset, query_last_taken, query_first_lost - 1));
      if (query_last_taken < taken_low)
        taken_low = query_last_taken;
      if (query_last_taken > taken_high)
        taken_high = query_last_taken;
      if (query_first_lost < lost_low)
        lost_low = query_first_lost;
      if (query_first_lost > lost_high)
        lost_high = query_first_lost;
    end
    $display("query port at %0d core resets: last query taken at edge %0d to %0d, first lost response owed at edge %0d to %0d",
             QUERY_RESETS, taken_low, taken_high, lost_low, lost_high);
    quiesce();
    count_check();
  endtask

  // FOLLOW-ON TESTS
  // A run can go on with further tests, each after a core reset, so that new
  // tests do not add to the number of runs.
  task automatic follow_on(string names);
    string name = "";
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names[i] != ",") begin
        name = {name, names.substr(i, i)};
        continue;
      end
      quiesce();
      reset_pulse(1, 0, 100.0);
      auto_events = 0;
      auto_queries = 0;
      fd_mode = FD_NONE;
      event_percent = 100;
      clean_percent = 100;
      clean_hold = 0;
      follow_scan = 0;
      port_enable = 16'hFFFF;
      set_low = 0;
      set_span = 512;
      pages_known = 1;
      test_name = name;
      $display("cycle %0d: core reset, then test %s", cycle, name);
      case (name)
        "slotshare": slot_share();
        "filterlanes": filter_lanes();
        "resetfilter": reset_filters();
        "logedge": log_edge();
        "pageflood": page_flood();
        "ingressburst": ingress_burst();
        "fullsetscan": full_set_scan();
        "countscan": count_scan();
        "pagerate": page_rate();
        "walkorder": walk_order();
        "fulllog": full_log();
        "logorders": log_orders();
        "queryreset": query_reset();
        default: fail({"unknown follow-on test ", name});
      endcase
      name = "";
    end
  endtask

  // LOG EDGE
  // Every partition ends epoch 0 with exactly 512 first-dirtying events and epoch 1 with 513. The
  // last two of each epoch go to two banks that merge in the same cycle, so the log takes them as
  // one pair at its last free entries. Slices 0 and 2 use banks 0 and 1, slices 1 and 3 banks 2 and 3.
  // Each bank also fills all 16 ways of set 1, one line after each event to another row, so every
  // count update reads the memory. In the banks outside the pair set 1 is the last line, and the
  // overflow scan then takes row 0 from the write-data register with its closing count at 16.
  // A slice repeats one page, so that no event waits for the page stream.
  task automatic log_edge_fill(int total);
    logic [35:0] page [4];
    for (int s = 0; s < 4; s++)
      page[s] = new_page();
    for (int port = 0; port < 16; port++) begin
      int fillers = (total - 2) / 4 + ((total - 2) % 4 > port % 4) - 16;
      for (int i = 0; i < fillers; i++) begin
        file_events[port].push_back(pack_event(port * 8192 + (2 + i) * 16 + (i + port) % 16, OP_DIRTY, page[port / 4]));
        if (i >= fillers - 16)
          file_events[port].push_back(pack_event(port * 8192 + 16 + i - fillers + 16, OP_DIRTY, page[port / 4]));
      end
    end
    wait_idle();
    for (int s = 0; s < 4; s++)
      for (int b = 2 * (s % 2); b < 2 * (s % 2) + 2; b++)
        file_events[s * 4 + b].push_back(pack_event((s * 4 + b) * 8192 + 200 * 16 + b, OP_DIRTY, page[s]));
    wait_idle();
  endtask

  task automatic log_edge();
    longint unsigned start;
    wait_init();
    pages_known = 0;
    clean_percent = 100;
    log_edge_fill(512);
    flip(1);
    wait_walks();

    // The walk after an overflow scans every row of the four banks
    log_edge_fill(513);
    wait_walks();
    clear_filter();
    start = cycle;
    flip(1);
    wait_walks();
    $display("walk of 513 first-dirtying events a partition: %0d cycles from the FLIP", cycle - start);
    quiesce();
    query_definite_pages();
    count_check();
  endtask

  // PAGE FLOOD
  // Every slice offers only first-dirtying events, more than the filters take, so each page queue and
  // merge buffer stays full of pages of the new epoch. The walk of slice 3 is held until the flood
  // runs and must still end during it. The CLEAR of the closing parity, with no page of that parity
  // left, must be accepted at once.
  function automatic bit flood_running();
    for (int port = 12; port < 16; port++)
      if (held[port] || file_events[port].size() > 0)
        return 1;
    return 0;
  endfunction

  task automatic page_flood();
    logic [31:0] data;
    bit error;
    wait_init();
    clean_percent = 100;
    for (int port = 0; port < 16; port++)
      for (int n = 0; n < 4; n++)
        file_events[port].push_back(pack_event(port * 8192 + n * 48 + port % 16, OP_DIRTY, new_page()));
    quiesce();
    clean_hold = 4'h8;
    flip(1);
    for (int port = 0; port < 16; port++)
      for (int n = 0; n < 200; n++)
        file_events[port].push_back(pack_event(port * 8192 + 1024 + n * 16 + n % 16, OP_DIRTY, new_page()));
    cycles(300);

    // Walks end while pages of the new epoch wait
    clean_hold = 4'h0;
    do begin
      read_register(REG_STATUS, data, error);
      if (data[7:4] != 0 && !flood_running())
        fail($sformatf("STATUS %h: walks still busy when the flood of new pages ended", data));
    end while (data[7:4] != 0 && flood_running());

    // No page of the closing parity is left, those of the current parity keep coming. The CLEAR
    // is repeated because each one meets the merge buffers in a single cycle.
    for (int n = 0; n < 6 && flood_running(); n++) begin
      read_register(REG_STATUS, data, error);
      if (data[18])
        fail($sformatf("STATUS %h: PAGES_IDLE during the flood", data));
      expect_write(REG_CMD, CMD_CLEAR, 0);
      poll_status(32'h2, 32'h0, 100);
    end
    if (!flood_running())
      fail("flood of new pages ended before the last CLEAR");
    quiesce();
    query_definite_pages();
    count_check();
  endtask

  // MAIN
  initial begin
    #0.001;
    forever begin
      #(clk_low_ns);
      clk_rise_time = $realtime;
      clk = 1;
      #(clk_high_ns);
      clk = 0;
    end
  end

  initial begin
    #0.001;
    #(pclk_phase_ns);
    forever begin
      pclk_rise_time = $realtime;
      pclk = 1;
      #5.0;
      pclk = 0;
      #5.0;
    end
  end

  initial begin
    int seed = 1;
    string follow_names;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    prng = prng ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    void'(random_word());
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    pclk_phase_ns = 1.0 + below(8000) / 1000.0;
    for (int port = 0; port < 16; port++) begin
      held[port] = 0;
      held_data[port] = '0;
      ring_next[port] = 0;
      port_accepted[port] = 0;
    end
    for (int i = 0; i < 8; i++)
      flight_valid[i] = 0;
    for (int s = 0; s < 4; s++) begin
      ev_valid[s] = '0;
      ev_data[s] = '0;
      cr_ready[s] = 0;
    end
    engine_reset();
    core_resets = 0;
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    #100.3;
    rst_n = 1;
    presetn = 1;
    repeat (2) @(negedge clk);
    running = 1;
    case (test_name)
      "workload": workload();
      "fliptraffic": flip_traffic();
      "overflow": overflow();
      "resetcore": resets(1, 0);
      "resetapb": resets(0, 1);
      "resetboth": resets(1, 1);
      "slotshare": slot_share();
      "filterlanes": filter_lanes();
      "resetfilter": reset_filters();
      "logedge": log_edge();
      "pageflood": page_flood();
      "walkorder": walk_order();
      "fulllog": full_log();
      "logorders": log_orders();
      "queryreset": query_reset();
      "backtoback", "fullslots", "prevpage", "query", "apberr", "walkclose":
        run_program({"tests/cases/", test_name, ".mem"});
      "walkskip": begin
        run_program("tests/cases/walkskip.mem");
        run_program("tests/cases/walkclose.mem");
      end
      default: fail({"unknown test ", test_name});
    endcase
    if ($value$plusargs("then=%s", follow_names))
      follow_on(follow_names);
    cycles(20);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
