// Walker of the closing epoch and the clean-request queue to the slice.
module dlt_walker (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_en,

  // EPOCH
  input  logic             flip,
  input  logic             start,
  input  logic             close,

  // LOG
  input  logic             sealed,
  input  logic             closing_overflow,
  input  logic [3:0]       closing_seen,
  input  logic [3:0][7:0]  closing_first,
  input  logic [3:0][7:0]  closing_last,
  input  logic [3:0][15:0] closing_groups,
  output logic             read_enable,
  output logic [7:0]       read_address,
  input  logic [31:0]      read_word,

  // PROBES
  output logic [3:0]       probe_valid,
  output logic             probe_scan,
  output logic [3:0][8:0]  probe_set,
  output logic [3:0][3:0]  probe_way,
  output logic             log_room,
  output logic             scan_room,
  input  logic [3:0]       probe_take,

  // RESULTS
  input  logic [3:0]       clean_hit,
  input  logic [3:0]       probe_done,
  input  logic [3:0]       scan_done,
  input  logic [3:0]       scan_hit,
  input  logic [3:0][31:0] scan_mask,
  input  logic [3:0][8:0]  result_set,
  input  logic [3:0][3:0]  result_way,
  input  logic             closing_pages,

  // CLEAN REQUESTS
  output logic             cr_valid,
  input  logic             cr_ready,
  output logic [14:0]      cr_data,

  // STATUS
  output logic             wk_busy,
  output logic             wk_overflow
);

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    SEAL,
    LOG,
    SCAN,
    DRAIN
  } walk_state_t;

  walk_state_t state;
  walk_state_t state_next;

  logic [3:0][7:0] pointer;               // next word of each bank
  logic [3:0][7:0] last_word;
  logic [3:0]  own_group;                 // pointer's group holds an entry of the bank
  logic [3:0]  skip;
  logic [3:0]  reading;                   // banks with words left to read
  logic [3:0]  read_request;
  logic [3:0]  read_winner;
  logic [3:0]  read_grant;
  logic [3:0]  beaten;
  logic [3:0][3:0] same_word;
  logic [1:0]  read_turn;
  logic [3:0]  read_sent;                 // banks of the word in the memory
  logic [3:0]  read_back;                 // banks of the word in read_word
  logic [7:0]  sent_address;
  logic [7:0]  back_address;
  logic [3:0]  snoop;
  logic [3:0][1:0] back_entries;          // own entries of the returning word
  logic [3:0]  advance;
  logic [3:0][2:0] entry_count;
  logic [3:0][2:0] level;
  logic [3:0][12:0] entry_head;
  logic [3:0]  entry_pop;
  logic        log_finished;

  logic [9:0]  scan_index;                // {row, bank}
  logic        scan_load;

  logic [3:0]  probe_load;

  logic        scan_take;
  logic        scan_empty;
  logic        serial_clk;
  logic        serial_pending;
  logic        request_clk;
  logic        serial_valid;
  logic [14:0] serial_request;
  logic [31:0] serial_mask;
  logic [1:0]  serial_bank;
  logic [7:0]  serial_row;
  logic [31:0] load_mask;
  logic [7:0]  load_row;
  logic [15:0] any2;                      // some line set in each pair, quad, ...
  logic [15:0] line2;                     // lowest set line within each of them
  logic [7:0]  any4;
  logic [15:0] line4;
  logic [3:0]  any8;
  logic [11:0] line8;
  logic [1:0]  any16;
  logic [7:0]  line16;
  logic [31:0] serial_mask_next;
  logic [4:0]  serial_line;
  logic        scan_finish;
  logic [5:0]  pending;                   // clean requests reserved by granted probes
  logic [3:0]  take_delay;
  logic        scan_take_delay;
  logic [2:0]  log_takes;
  logic [2:0]  log_results;

  logic        hit_clk;
  logic [3:0]  done_delay;
  logic        hit_a;
  logic        hit_b;
  logic [14:0] request_a;
  logic [14:0] request_b;
  logic        push_first;
  logic        push_second;
  logic [14:0] first_request;
  logic        queue_pop;
  logic [14:0] queue_head;
  logic [5:0]  queue_count;
  logic        output_clk;
  logic        output_valid;
  logic        walk_end;

  // WALK STATE
  // A probe taken in the last cycle is counted in neither the probe
  // registers nor the reservations yet. A result in its arrival register
  // still holds its reservation.
  assign walk_end = probe_valid == '0 & take_delay == '0 & pending == '0 & queue_count == '0 & !output_valid & !closing_pages;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (flip) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (start) begin
          state_next = SEAL;
        end
      end
      SEAL: begin
        if (sealed && closing_overflow) begin
          state_next = SCAN;
        end else if (sealed) begin
          state_next = LOG;
        end
      end
      LOG: begin
        if (log_finished) begin
          state_next = DRAIN;
        end
      end
      SCAN: begin
        if (scan_load && scan_index == 10'h3ff) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (walk_end) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state   <= IDLE;
      wk_busy <= 1'b0;
    end else begin
      state   <= state_next;
      wk_busy <= state_next != IDLE;
    end
  end

  // The closing epoch's overflow flag is final when the log closes.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wk_overflow <= 1'b0;
    end else if (close) begin
      wk_overflow <= closing_overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_scan <= 1'b0;
    end else if (state == SEAL) begin
      probe_scan <= closing_overflow;
    end
  end

  // LOG READ
  // Each bank reads the words from its first entry to its last, skipping
  // every 16-word group that holds none of its entries, and queues up to four
  // of its entries. A bank asks for a word while its queue has room for two
  // entries beyond its words in flight. A word still in the memory counts as
  // two entries, and the word returning now as its own entries only, so a
  // bank reads a stretch of other banks' words at one word a cycle. The bank
  // with the fewest entries waiting reads first, ties in turn. One read serves
  // every bank whose pointer is at that word: the banks that asked with the
  // winner are granted with it, and a bank with nothing in flight takes its
  // entries from a returning word at its pointer if they fit.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      level[b]        = entry_count[b] + 3'(probe_valid[b]);
      read_request[b] = state == LOG & reading[b] & own_group[b]
                      & 4'(entry_count[b]) + 4'(back_entries[b]) + {2'(read_sent[b]), 1'b0} <= 4'd2;
    end
    for (int b = 0; b < 4; b++) begin
      beaten[b] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (c != b && read_request[c]
            && (level[c] < level[b]
                || (level[c] == level[b] && 2'(c - read_turn) < 2'(b - read_turn)))) begin
          beaten[b] = 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_same
    for (genvar c = 0; c < 4; c++) begin : g_word
      assign same_word[b][c] = pointer[b] == pointer[c];
    end
  end

  assign read_winner  = read_request & ~beaten;
  assign read_enable  = read_winner != '0;
  assign log_finished = reading == '0 & read_sent == '0 & read_back == '0 & entry_count == '0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_grant[b] = read_request[b] & (same_word[b] & read_winner) != '0;
    end
  end

  assign read_address = (pointer[0] & {8{read_winner[0]}}) | (pointer[1] & {8{read_winner[1]}})
                      | (pointer[2] & {8{read_winner[2]}}) | (pointer[3] & {8{read_winner[3]}});

  // GROUP SKIP
  // A bank whose pointer stands in a group without any of its entries moves
  // to the next group in one cycle, without a read. The last word's group
  // holds an entry, so a bank with words left never runs past it.
  for (genvar b = 0; b < 4; b++) begin : g_group
    assign own_group[b] = closing_groups[b][pointer[b][7:4]];
    assign skip[b]      = state == LOG & reading[b] & !own_group[b];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer   <= '0;
      last_word <= '0;
      reading   <= '0;
      read_turn <= '0;
      read_sent <= '0;
      read_back <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (state == SEAL) begin
          pointer[b]   <= closing_first[b];
          last_word[b] <= closing_last[b];
          reading[b]   <= closing_seen[b];
        end else if (skip[b]) begin
          pointer[b] <= next_group(pointer[b]);
        end else if (advance[b]) begin
          pointer[b] <= pointer[b] + 8'd1;
          if (pointer[b] == last_word[b]) begin
            reading[b] <= 1'b0;
          end
        end
        if (read_winner[b]) begin
          read_turn <= 2'(b + 1);
        end
      end
      read_sent <= read_grant;
      read_back <= read_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      sent_address <= read_address;
    end
    back_address <= sent_address;
  end

  // ENTRY QUEUES
  for (genvar b = 0; b < 4; b++) begin : g_entries
    logic             low_here;
    logic             high_here;
    logic             push_low;
    logic             push_high;
    logic [1:0]       write_slot;
    logic [1:0]       read_slot;
    logic [2:0]       count;
    logic [3:0][12:0] slots;
    logic             entry_clk;

    assign low_here  = read_word[15] & read_word[14:13] == 2'(b);
    assign high_here = read_word[31] & read_word[30:29] == 2'(b);
    assign snoop[b]  = state == LOG & reading[b] & own_group[b] & !read_sent[b] & !read_back[b] & !read_grant[b]
                     & read_back != '0 & back_address == pointer[b]
                     & count + 3'(low_here) + 3'(high_here) <= 3'd4;
    assign advance[b] = read_grant[b] | snoop[b];
    assign back_entries[b] = read_back[b] ? 2'(low_here) + 2'(high_here) : 2'd0;
    assign push_low  = (read_back[b] | snoop[b]) & low_here;
    assign push_high = (read_back[b] | snoop[b]) & high_here;
    assign entry_pop[b]   = state == LOG & count != '0 & !probe_valid[b];
    assign entry_count[b] = count;
    assign entry_head[b] = slots[read_slot];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_slot <= '0;
        read_slot  <= '0;
        count      <= '0;
      end else begin
        write_slot <= write_slot + 2'(push_low) + 2'(push_high);
        read_slot  <= read_slot + 2'(entry_pop[b]);
        count      <= count + 3'(push_low) + 3'(push_high) - 3'(entry_pop[b]);
      end
    end

    dlt_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push_low | push_high),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push_low) begin
        slots[write_slot] <= read_word[12:0];
      end
      if (push_high) begin
        slots[write_slot + 2'(push_low)] <= read_word[28:16];
      end
    end
  end

  // ROW SCAN
  // Only one scan probe is offered at a time, because each one reserves the
  // whole clean-request queue.
  assign scan_load = state == SCAN & probe_valid == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_index <= '0;
    end else if (state == SEAL) begin
      scan_index <= '0;
    end else if (scan_load) begin
      scan_index <= scan_index + 10'd1;
    end
  end

  // PROBE REGISTERS
  for (genvar b = 0; b < 4; b++) begin : g_probe
    logic       probe_clk;
    logic [8:0] set;
    logic [3:0] way;

    assign probe_load[b] = entry_pop[b] | (scan_load & scan_index[1:0] == 2'(b));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        probe_valid[b] <= 1'b0;
      end else if (probe_load[b]) begin
        probe_valid[b] <= 1'b1;
      end else if (probe_take[b]) begin
        probe_valid[b] <= 1'b0;
      end
    end

    dlt_clock_gate u_probe_gate (
      .clk     (clk),
      .en      (probe_load[b]),
      .test_en (test_en),
      .gclk    (probe_clk)
    );

    always_ff @(posedge probe_clk) begin
      if (scan_load) begin
        set <= {scan_index[9:2], 1'b0};
        way <= '0;
      end else begin
        set <= entry_head[b][12:4];
        way <= entry_head[b][3:0];
      end
    end

    assign probe_set[b] = set;
    assign probe_way[b] = way;
  end

  // RESERVATIONS
  // A log probe reserves one place and a scan probe the whole queue. Takes
  // are counted one cycle late, because they come at the end of the banks'
  // arbitration. The log flag looks one cycle back, so it keeps four places
  // for the takes of that cycle and of the current one. The scan flag is
  // cleared at once by a take and stays clear until the reservation counts.
  assign scan_take   = probe_scan & probe_take != '0;
  assign log_takes   = probe_scan ? 3'd0 : 3'(take_delay[0]) + 3'(take_delay[1]) + 3'(take_delay[2]) + 3'(take_delay[3]);
  assign log_results = 3'(done_delay[0]) + 3'(done_delay[1]) + 3'(done_delay[2]) + 3'(done_delay[3]);
  assign scan_empty  = scan_done != '0 & scan_hit == '0;
  assign scan_finish = scan_empty | (serial_valid & !serial_pending);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_delay      <= '0;
      scan_take_delay <= 1'b0;
    end else begin
      take_delay      <= probe_take;
      scan_take_delay <= scan_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending   <= '0;
      log_room  <= 1'b0;
      scan_room <= 1'b0;
    end else begin
      if (scan_take_delay) begin
        pending <= 6'd32;
      end else if (scan_finish) begin
        pending <= '0;
      end else begin
        pending <= pending + 6'(log_takes) - 6'(log_results) - 6'(serial_valid);
      end
      log_room  <= queue_count + pending + 6'(log_takes) <= 6'd28;
      scan_room <= queue_count == '0 & pending == '0 & !scan_take & !scan_take_delay;
    end
  end

  // SCAN SERIALIZER
  // The lines cleaned by a scan probe leave one a cycle, lowest first. The
  // request is registered, so that the queue input sees no priority encoder.
  // Only one scan probe is in flight, so the results can be merged by OR.
  assign load_mask = (scan_mask[0] & {32{scan_hit[0]}}) | (scan_mask[1] & {32{scan_hit[1]}})
                   | (scan_mask[2] & {32{scan_hit[2]}}) | (scan_mask[3] & {32{scan_hit[3]}});
  assign load_row  = (result_set[0][8:1] & {8{scan_hit[0]}}) | (result_set[1][8:1] & {8{scan_hit[1]}})
                   | (result_set[2][8:1] & {8{scan_hit[2]}}) | (result_set[3][8:1] & {8{scan_hit[3]}});

  // Lowest set line by a balanced tree of pairs, five levels deep
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      any2[n]  = serial_mask[2*n] | serial_mask[2*n+1];
      line2[n] = !serial_mask[2*n];
    end
    for (int n = 0; n < 8; n++) begin
      any4[n]          = any2[2*n] | any2[2*n+1];
      line4[2*n +: 2]  = any2[2*n] ? {1'b0, line2[2*n]} : {1'b1, line2[2*n+1]};
    end
    for (int n = 0; n < 4; n++) begin
      any8[n]          = any4[2*n] | any4[2*n+1];
      line8[3*n +: 3]  = any4[2*n] ? {1'b0, line4[4*n +: 2]} : {1'b1, line4[4*n+2 +: 2]};
    end
    for (int n = 0; n < 2; n++) begin
      any16[n]         = any8[2*n] | any8[2*n+1];
      line16[4*n +: 4] = any8[2*n] ? {1'b0, line8[6*n +: 3]} : {1'b1, line8[6*n+3 +: 3]};
    end
  end

  assign serial_pending = any16[0] | any16[1];
  assign serial_line    = any16[0] ? {1'b0, line16[3:0]} : {1'b1, line16[7:4]};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      serial_mask_next[i] = serial_mask[i] & serial_line != 5'(i);
    end
  end

  dlt_clock_gate u_serial_gate (
    .clk     (clk),
    .en      (scan_hit != '0 | serial_pending | !reset_n),
    .test_en (test_en),
    .gclk    (serial_clk)
  );

  always_ff @(posedge serial_clk) begin
    if (!reset_n) begin
      serial_mask <= '0;
    end else if (scan_hit != '0) begin
      serial_mask <= load_mask;
      serial_bank <= {scan_hit[2] | scan_hit[3], scan_hit[1] | scan_hit[3]};
      serial_row  <= load_row;
    end else begin
      serial_mask <= serial_mask_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      serial_valid <= 1'b0;
    end else begin
      serial_valid <= serial_pending;
    end
  end

  dlt_clock_gate u_request_gate (
    .clk     (clk),
    .en      (serial_pending),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    serial_request <= {serial_bank, serial_row, serial_line};
  end

  // LOG PROBE RESULTS
  // Results are registered on arrival because they come from the far side
  // of the partition. Their reservations are released in the same cycle as
  // the requests enter the queue.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_a      <= 1'b0;
      hit_b      <= 1'b0;
      done_delay <= '0;
    end else begin
      hit_a      <= clean_hit[0] | clean_hit[2];
      hit_b      <= clean_hit[1] | clean_hit[3];
      done_delay <= probe_done;
    end
  end

  dlt_clock_gate u_hit_gate (
    .clk     (clk),
    .en      (clean_hit != '0),
    .test_en (test_en),
    .gclk    (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    request_a <= clean_hit[0] ? {2'd0, result_set[0], result_way[0]} : {2'd2, result_set[2], result_way[2]};
    request_b <= clean_hit[1] ? {2'd1, result_set[1], result_way[1]} : {2'd3, result_set[3], result_way[3]};
  end

  // CLEAN-REQUEST QUEUE
  assign push_first    = hit_a | hit_b | serial_valid;
  assign push_second   = hit_a & hit_b;
  assign first_request = hit_a ? request_a : (hit_b ? request_b : serial_request);

  dlt_dual_fifo #(
    .WIDTH (15),
    .DEPTH (32)
  ) u_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_en     (test_en),
    .push_first  (push_first),
    .push_second (push_second),
    .first_data  (first_request),
    .second_data (request_b),
    .pop         (queue_pop),
    .head        (queue_head),
    .count       (queue_count)
  );

  // OUTPUT REGISTER
  assign queue_pop = queue_count != '0 & (!output_valid | cr_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= queue_pop | (output_valid & !cr_ready);
    end
  end

  dlt_clock_gate u_output_gate (
    .clk     (clk),
    .en      (queue_pop),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cr_data <= queue_head;
  end

  assign cr_valid = output_valid & reset_n;

  function automatic logic [7:0] next_group(logic [7:0] word);
    return {word[7:4] + 4'd1, 4'd0};
  endfunction

endmodule
