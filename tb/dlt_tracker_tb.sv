module dlt_tracker_tb;

  localparam int CREDITS = 5;
  localparam int LINES = 8192;           // per bank port
  localparam int ROUNDS = 32;
  localparam int INIT_CYCLES = 300;
  localparam int TRICKLE_CYCLES = 500;
  localparam int STALL_CYCLES = 40;      // ports quiet this long have stalled
  localparam int HOLD_CYCLES = 32;
  localparam int DRAIN_CYCLES = 2000;
  localparam longint unsigned WATCHDOG_CYCLES = 40000;

  localparam logic [1:0] OP_DIRTY = 0;
  localparam logic [1:0] OP_CLEAN = 1;
  localparam logic [1:0] OP_INVALIDATE = 2;

  localparam int CREDIT_HELD = 0;
  localparam int CREDIT_FREE = 1;
  localparam int CREDIT_RANDOM = 2;

  // CLOCK AND RESET
  logic clk = 0;
  logic rst_n = 0;
  real period_ns = 0.909;
  real clk_high_ns;
  real clk_low_ns;
  longint unsigned cycle = 0;
  bit running = 0;

  // DUT PORTS
  logic [3:0] ev_valid = '0;
  wire [3:0] ev_ready;
  logic [203:0] ev_data = '0;
  wire cr_valid;
  wire [14:0] cr_data;
  wire pg_valid;
  wire [35:0] pg_page;
  wire pg_parity;
  logic pg_credit = 0;
  logic ep_flip = 0;
  logic ep_parity = 0;
  logic wk_start = 0;
  wire wk_busy;
  wire wk_overflow;
  wire ev_idle;
  wire init_busy;
  wire [4:0] scan_out;

  dlt_tracker dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(5'b0), .scan_out(scan_out),
    .ev_valid(ev_valid), .ev_ready(ev_ready), .ev_data(ev_data),
    .cr_valid(cr_valid), .cr_ready(1'b1), .cr_data(cr_data),
    .pg_valid(pg_valid), .pg_page(pg_page), .pg_parity(pg_parity), .pg_credit(pg_credit),
    .ep_flip(ep_flip), .ep_parity(ep_parity), .wk_start(wk_start), .wk_busy(wk_busy), .wk_overflow(wk_overflow),
    .ev_idle(ev_idle), .init_busy(init_busy)
  );

  // REPORTING
  string test_name = "pagefill";
  int errors = 0;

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

  // PAGES
  bit waiting [logic [35:0]];            // pages of accepted first-dirtying events, each one new
  logic [35:0] page_base;
  longint unsigned page_number = 0;
  longint unsigned pages_sent = 0;
  longint unsigned credits_returned = 0;
  int credit_mode = CREDIT_FREE;
  int credit_percent = 0;

  function automatic logic [35:0] new_page();
    logic [63:0] product;
    page_number++;
    product = page_number * 64'hB5297A4D;
    return product[35:0] ^ page_base;
  endfunction

  task automatic watch_pages();
    if (!pg_valid)
      return;
    pages_sent++;
    if (pages_sent > credits_returned + CREDITS)
      fail($sformatf("page %0d sent with %0d credits returned", pages_sent, credits_returned));
    if (pg_parity !== ep_parity)
      fail($sformatf("page %h sent with parity %b in epoch parity %b", pg_page, pg_parity, ep_parity));
    if (waiting.exists(pg_page))
      waiting.delete(pg_page);
    else
      fail($sformatf("page %h is not of an accepted first-dirtying event, or was sent twice", pg_page));
  endtask

  task automatic drive_credit();
    pg_credit = pages_sent > credits_returned &&
                (credit_mode == CREDIT_FREE || (credit_mode == CREDIT_RANDOM && below(100) < credit_percent));
    if (pg_credit)
      credits_returned++;
  endtask

  // EVENT PORTS
  // Line n of a port is dirtied first by its n-th new event. A repeat dirties the port's last new
  // line again, which commits after it and sends no page. Events queued for a port go first, and
  // each dirty one among them is to a clean line.
  bit offer = 0;
  logic [50:0] file_events [4][$];
  logic [3:0] port_mask = 4'hF;
  int repeat_percent = 0;
  int next_line [4];
  bit held [4];
  bit held_new [4];
  logic [50:0] held_data [4];
  longint unsigned last_accept = 0;
  int accepted [4];

  function automatic logic [50:0] pack_event(int line, logic [35:0] page, logic [1:0] op = OP_DIRTY);
    return {9'(line / 16), 4'(line % 16), op, page};
  endfunction

  task automatic drive_events();
    for (int b = 0; b < 4; b++) begin
      if (!held[b] && file_events[b].size() > 0) begin
        held_data[b] = file_events[b].pop_front();
        held_new[b] = held_data[b][37:36] == OP_DIRTY;
        held[b] = 1;
      end
      if (!held[b] && offer && port_mask[b] && next_line[b] < LINES) begin
        held_new[b] = next_line[b] == 0 || below(100) >= repeat_percent;
        if (held_new[b]) begin
          held_data[b] = pack_event(next_line[b], new_page());
          next_line[b]++;
        end else begin
          held_data[b] = pack_event(next_line[b] - 1, {random_word(), random_word()});
        end
        held[b] = 1;
      end
      ev_valid[b] = held[b];
      ev_data[51 * b +: 51] = held_data[b];
      if (held[b] && ev_ready[b]) begin
        if (held_new[b])
          waiting[held_data[b][35:0]] = 1;
        accepted[b]++;
        last_accept = cycle;
        held[b] = 0;
      end
    end
  endtask

  // WALKS
  // ep_flip and wk_start are driven as the spine launches them, wk_start four cycles after ep_flip.
  // The slice takes every clean request at once.
  bit walk_open = 0;                     // from ep_flip until wk_busy falls
  bit walk_busy_seen = 0;
  bit logged [4][LINES];                 // lines dirty in the closing epoch
  byte unsigned requested [4][LINES];
  int requests = 0;
  longint unsigned flip_cycle = 0;
  longint unsigned request_first = 0;
  longint unsigned request_last = 0;
  longint unsigned walk_end = 0;

  task automatic watch_walk();
    int b;
    int line;
    if (!walk_open)
      return;
    if (cr_valid) begin
      b = int'(cr_data[14:13]);
      line = int'(cr_data[12:4]) * 16 + int'(cr_data[3:0]);
      if (requests == 0)
        request_first = cycle;
      request_last = cycle;
      requests++;
      if (walk_busy_seen && !wk_busy)
        fail($sformatf("clean request %h with wk_busy low", cr_data));
      if (!logged[b][line])
        fail($sformatf("clean request %h for a line not dirty in the closing epoch", cr_data));
      else if (requested[b][line] > 0)
        fail($sformatf("clean request %h sent twice in one walk", cr_data));
      if (requested[b][line] < 255)
        requested[b][line]++;
    end
    if (wk_busy) begin
      walk_busy_seen = 1;
    end else if (walk_busy_seen) begin
      walk_end = cycle;
      walk_open = 0;
    end
  endtask

  task automatic flip_epoch();
    @(negedge clk);
    ep_flip = 1;
    ep_parity = !ep_parity;
    walk_open = 1;
    walk_busy_seen = 0;
    requests = 0;
    flip_cycle = cycle;
    @(negedge clk);
    ep_flip = 0;
    repeat (3)
      @(negedge clk);
    wk_start = 1;
    if (!wk_busy)
      fail("wk_busy low four cycles after ep_flip");
    @(negedge clk);
    wk_start = 0;
  endtask

  // MONITORS
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      $display("BENCH FAIL watchdog in %s", test_name);
      $finish;
    end
  end

  always @(negedge clk) begin
    if (running) begin
      watch_pages();
      drive_credit();
      drive_events();
      if (cr_valid && !walk_open)
        fail($sformatf("clean request %h without a walk", cr_data));
      if (wk_busy && !walk_open)
        fail("wk_busy high without a flip");
      watch_walk();
      if (scan_out !== '0)
        fail($sformatf("scan_out %h in functional use", scan_out));
    end
  end

  // FLOW HELPERS
  task automatic wait_init(output bit ready);
    longint unsigned start = cycle;
    ready = 0;
    while (init_busy) begin
      if (cycle - start > INIT_CYCLES) begin
        fail("init_busy still high");
        return;
      end
      @(negedge clk);
    end
    ready = 1;
  endtask

  task automatic drain_files();
    while (file_events[0].size() + file_events[1].size() + file_events[2].size() + file_events[3].size() > 0)
      @(negedge clk);
  endtask

  // ev_idle may rise while the last page is still in the output register
  task automatic wait_drained();
    longint unsigned start = cycle;
    int idle_cycles = 0;
    while (idle_cycles < 8 || waiting.size() > 0) begin
      @(negedge clk);
      if (held[0] || held[1] || held[2] || held[3] || !ev_idle)
        idle_cycles = 0;
      else
        idle_cycles++;
      if (idle_cycles >= 8 && waiting.size() > 0) begin
        fail($sformatf("%0d pages never sent, the partition reports idle", waiting.size()));
        waiting.delete();
      end
      if (cycle - start > DRAIN_CYCLES) begin
        fail($sformatf("partition not idle %0d cycles after the last event", DRAIN_CYCLES));
        waiting.delete();
        return;
      end
    end
  endtask

  task automatic send_new_pages(int count);
    int first = accepted[0];
    port_mask = 4'b0001;
    repeat_percent = 0;
    offer = 1;
    while (accepted[0] - first < count)
      @(negedge clk);
    offer = 0;
  endtask

  // A round starts from an idle partition, and its first new pages move the queue's write
  // position. Credits then come back at a low random rate while the ports offer events, so the
  // page queue runs full at changing positions. At the end they are held until every port has
  // stalled, and then returned until every page is out.
  task automatic fill_round(int round);
    credit_mode = CREDIT_FREE;
    send_new_pages(1 + round % 5);
    wait_drained();

    port_mask = round % 4 == 3 ? 4'b0101 : 4'b1111;
    repeat_percent = round % 3 * 20;
    credit_mode = CREDIT_RANDOM;
    credit_percent = 5 + below(20);
    offer = 1;
    repeat (TRICKLE_CYCLES)
      @(negedge clk);
    credit_mode = CREDIT_HELD;
    while (cycle - last_accept < STALL_CYCLES)
      @(negedge clk);
    repeat (HOLD_CYCLES) begin
      @(negedge clk);
      if (ev_idle)
        fail("ev_idle high with pages waiting in the partition");
    end
    if (pages_sent != credits_returned + CREDITS)
      fail($sformatf("%0d pages sent on %0d returned credits while pages wait", pages_sent, credits_returned));

    offer = 0;
    credit_mode = CREDIT_FREE;
    wait_drained();
  endtask

  task automatic page_fill();
    bit ready;
    wait_init(ready);
    if (!ready)
      return;
    for (int round = 0; round < ROUNDS; round++)
      fill_round(round);
    $display("pages sent %0d over %0d rounds in %0d cycles, events accepted by port %0d %0d %0d %0d", pages_sent,
             ROUNDS, cycle, accepted[0], accepted[1], accepted[2], accepted[3]);
  endtask

  // FULL LOG WALK
  // The partition logs 128 lines in each bank, 512 in all, which fills its
  // log without an overflow. The log is written bank after bank, with the
  // four bank ports interleaved, or with one line to a random bank every 4
  // cycles. Each walk then runs with every event port busy. The clean
  // requests must span at most 8 x 127 + 64 cycles, and with no page left to
  // leave, wk_busy must fall within 32 cycles of the last request.
  //
  // The split orders hold back the last line of a bank until the other banks
  // are logged, so that bank's first and last entries lie at opposite ends of
  // the log. Bank 0 is split, every bank is split in turn, or bank 0 is split
  // with 48 lines a bank, 192 in all, where the bound is 8 x 47 + 64.
  localparam int FULL_LOG_LINES = 128;   // sets 0 to 7 of each bank, every way
  localparam int SHORT_LOG_LINES = 48;   // sets 0 to 2 of each bank, every way
  localparam int WALK_END_CYCLES = 32;
  localparam int BUSY_LEAD_CYCLES = 200;
  localparam int WALK_CYCLES = 8000;
  localparam int ORDER_BANKS = 0;
  localparam int ORDER_INTERLEAVED = 1;
  localparam int ORDER_RANDOM = 2;
  localparam int ORDER_SPLIT_ONE = 3;
  localparam int ORDER_SPLIT_ALL = 4;
  localparam int ORDER_SPLIT_SHORT = 5;

  bit busy = 0;

  // Clean and invalidate events of clean lines change nothing and need no page
  task automatic keep_busy();
    int line;
    while (busy) begin
      @(posedge clk);
      for (int b = 0; b < 4; b++)
        while (file_events[b].size() < 2) begin
          line = (100 + int'(below(400))) * 16 + int'(below(16));
          file_events[b].push_back(pack_event(line, {random_word(), random_word()},
                                              below(2) == 0 ? OP_CLEAN : OP_INVALIDATE));
        end
    end
  endtask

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

  // Lines first to first + count - 1 of one bank, committed before the next step
  task automatic full_log_step(int bank, int first, int count);
    for (int n = first; n < first + count; n++)
      file_events[bank].push_back(pack_event(n, new_page()));
    drain_files();
    wait_drained();
  endtask

  task automatic full_log_fill(int order);
    int bank_order [] = new[4 * FULL_LOG_LINES];
    int placed [4] = '{0, 0, 0, 0};
    int lines = log_lines(order);
    bit split_all = order == ORDER_SPLIT_ALL;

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
        for (int n = 0; n < FULL_LOG_LINES; n++)
          file_events[b].push_back(pack_event(n, new_page()));
        drain_files();
        wait_drained();
      end
      return;
    end

    // Interleaved, the four ports at once
    if (order == ORDER_INTERLEAVED) begin
      for (int b = 0; b < 4; b++)
        for (int n = 0; n < FULL_LOG_LINES; n++)
          file_events[b].push_back(pack_event(n, new_page()));
      drain_files();
      wait_drained();
      return;
    end

    // One line every 4 cycles in a random bank order
    foreach (bank_order[n])
      bank_order[n] = n % 4;
    for (int n = 4 * FULL_LOG_LINES - 1; n > 0; n--) begin
      int k = int'(below(n + 1));
      int bank = bank_order[n];
      bank_order[n] = bank_order[k];
      bank_order[k] = bank;
    end
    foreach (bank_order[n]) begin
      int b = bank_order[n];
      file_events[b].push_back(pack_event(placed[b], new_page()));
      placed[b]++;
      repeat (4)
        @(negedge clk);
    end
    drain_files();
    wait_drained();
  endtask

  task automatic full_log_trial(int order);
    string name = log_name(order);
    int lines = log_lines(order);
    int span_limit = 8 * (lines - 1) + 64;
    int missed = 0;
    int span;
    for (int b = 0; b < 4; b++)
      for (int line = 0; line < LINES; line++) begin
        logged[b][line] = line < lines;
        requested[b][line] = 0;
      end
    full_log_fill(order);

    // Every event port busy, clear of the logged sets
    busy = 1;
    fork
      keep_busy();
    join_none
    repeat (BUSY_LEAD_CYCLES)
      @(negedge clk);
    flip_epoch();
    while (walk_open && cycle - flip_cycle < WALK_CYCLES)
      @(negedge clk);
    if (walk_open) begin
      fail($sformatf("%s: walk not ended %0d cycles after ep_flip", name, WALK_CYCLES));
      walk_open = 0;
      walk_end = cycle;
    end
    if (wk_overflow)
      fail($sformatf("%s: wk_overflow high after a walk of %0d lines", name, 4 * lines));
    busy = 0;
    drain_files();
    wait_drained();

    // Every logged line exactly once
    for (int b = 0; b < 4; b++)
      for (int line = 0; line < lines; line++)
        if (requested[b][line] != 1) begin
          missed++;
          if (missed <= 3)
            fail($sformatf("%s: bank %0d set %0d way %0d requested %0d times", name, b, line / 16, line % 16,
                           requested[b][line]));
        end
    if (requests != 4 * lines) begin
      fail($sformatf("%s: %0d clean requests, expected %0d", name, requests, 4 * lines));
      if (requests == 0)
        return;
    end

    // Span and walk end
    span = int'(request_last - request_first);
    $display("%s: clean requests %0d to %0d cycles after ep_flip, span %0d (at most %0d), wk_busy low %0d cycles after ep_flip, last request + %0d (at most %0d)",
             name, request_first - flip_cycle, request_last - flip_cycle, span, span_limit, walk_end - flip_cycle,
             walk_end - request_last, WALK_END_CYCLES);
    if (span > span_limit)
      fail($sformatf("%s: clean requests span %0d cycles, over %0d", name, span, span_limit));
    if (walk_end - request_last > WALK_END_CYCLES)
      fail($sformatf("%s: wk_busy fell %0d cycles after the last clean request, over %0d", name,
                     walk_end - request_last, WALK_END_CYCLES));
  endtask

  task automatic full_log();
    bit ready;
    wait_init(ready);
    if (!ready)
      return;
    full_log_trial(ORDER_BANKS);
    full_log_trial(ORDER_INTERLEAVED);
    full_log_trial(ORDER_RANDOM);
  endtask

  task automatic log_orders();
    bit ready;
    wait_init(ready);
    if (!ready)
      return;
    full_log_trial(ORDER_SPLIT_ONE);
    full_log_trial(ORDER_SPLIT_ALL);
    full_log_trial(ORDER_SPLIT_SHORT);
  endtask

  // MAIN
  initial begin
    #0.001;
    forever begin
      #(clk_low_ns);
      clk = 1;
      #(clk_high_ns);
      clk = 0;
    end
  end

  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    prng = prng ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    void'(random_word());
    page_base = {random_word(), random_word()};
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    for (int b = 0; b < 4; b++) begin
      next_line[b] = 0;
      held[b] = 0;
      held_new[b] = 0;
      held_data[b] = '0;
      accepted[b] = 0;
    end
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    repeat (8) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);
    running = 1;
    case (test_name)
      "pagefill": page_fill();
      "fulllog": full_log();
      "logorders": log_orders();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(negedge clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
