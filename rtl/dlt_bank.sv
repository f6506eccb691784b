// Line-state pipeline of one bank: read, merge and write back one state row and one count row.
module dlt_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_en,

  // CONTROL
  input  logic        read_slot,          // SRAM read and merge cycle of this bank
  input  logic        init_busy,
  input  logic [7:0]  init_row,
  input  logic        flip,
  input  logic        flip_parity,

  // EVENTS
  input  logic        head_valid,
  input  logic [50:0] head,
  output logic        pop,
  input  logic        page_room,
  output logic        page_grant,

  // PROBES
  input  logic        probe_valid,
  input  logic        probe_scan,
  input  logic [8:0]  probe_set,
  input  logic [3:0]  probe_way,
  input  logic        log_room,
  input  logic        scan_room,
  output logic        probe_take,

  // RESULTS
  output logic        first_dirty,
  output logic        page_release,
  output logic [8:0]  result_set,
  output logic [3:0]  result_way,
  output logic [35:0] result_page,
  output logic        clean_hit,
  output logic        probe_done,
  output logic        scan_done,
  output logic        scan_hit,
  output logic [31:0] scan_mask,
  output logic        busy
);

  localparam logic [1:0] OP_DIRTY = 2'd0;
  localparam logic [1:0] OP_CLEAN = 2'd1;
  localparam logic [1:0] OP_INVALIDATE = 2'd2;

  logic        parity;
  logic [1:0]  slot_count;
  logic        decide;
  logic        head_dirty;
  logic        event_ok;
  logic        probe_ok;
  logic        take_event;
  logic        take_probe;

  logic        issue_clk;
  logic        issue_valid;
  logic        issue_probe;
  logic [1:0]  issue_op;                  // probe: bit 0 selects a row scan
  logic [8:0]  issue_set;
  logic [3:0]  issue_way;
  logic [35:0] issue_page;

  logic        merge_clk;
  logic        merge_valid;
  logic        merge_probe;
  logic [1:0]  merge_op;
  logic [8:0]  merge_set;
  logic [3:0]  merge_way;
  logic [35:0] merge_page;
  logic [31:0] merge_line;                // one-hot of set[0] and way
  logic        next_parity;
  logic [7:0]  effect_code_next;          // new line code for each old code
  logic [7:0]  effect_increment_next;     // count changes for each old code, by parity
  logic [7:0]  effect_decrement_next;
  logic [7:0]  effect_code;
  logic [7:0]  effect_increment;
  logic [7:0]  effect_decrement;
  logic        merge_active;

  logic [63:0] state_rdata;
  // Only the four count fields of the row are kept.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] count_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0] read_state;
  logic [19:0] read_count;                // {p1 h1, p0 h1, p1 h0, p0 h0}
  logic        forward;

  logic        write_clk;
  logic [63:0] write_state;
  logic [19:0] write_count;
  logic [7:0]  write_row;
  logic        write_enable;

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;

  logic [31:0] issue_line;
  logic [1:0]  forward_code_next;
  logic [1:0]  forward_code;
  logic [63:0] old_row;
  logic [19:0] old_count;
  logic [31:0] read_low;
  logic [31:0] read_high;
  logic [1:0]  read_code;
  logic [1:0]  old_code;
  logic [1:0]  dirty_closing;
  logic        dirty_op;
  logic        log_probe;
  logic        scan_probe;
  logic [1:0]  new_code;
  logic [1:0]  increment;
  logic [1:0]  decrement;
  logic [31:0] closing_mask;
  logic [1:0]  closing_set;                 // set half with a closing count
  logic        line_changed;
  logic        changed;
  logic [63:0] new_row;
  logic [19:0] new_count;
  logic        mask_clk;

  // EPOCH PARITY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity <= 1'b0;
    end else if (flip) begin
      parity <= flip_parity;
    end
  end

  // ARBITRATION
  // A waiting probe wins every fourth slot, and any slot without an event.
  assign decide     = !read_slot & !init_busy;
  assign head_dirty = head[37:36] == OP_DIRTY;
  assign event_ok   = head_valid & (!head_dirty | page_room);
  assign probe_ok   = probe_valid & (probe_scan ? scan_room : log_room);
  assign take_probe = decide & probe_ok & (slot_count == 2'd3 | !event_ok);
  assign take_event = decide & event_ok & !take_probe;
  assign pop        = take_event;
  assign page_grant = take_event & head_dirty;
  assign probe_take = take_probe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_count <= '0;
    end else if (decide) begin
      slot_count <= slot_count + 2'd1;
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else if (!read_slot) begin
      issue_valid <= take_event | take_probe;
    end
  end

  dlt_clock_gate u_issue_gate (
    .clk     (clk),
    .en      (take_event | take_probe),
    .test_en (test_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_probe <= take_probe;
    issue_op    <= take_probe ? {1'b0, probe_scan} : head[37:36];
    issue_set   <= take_probe ? probe_set : head[50:42];
    issue_way   <= take_probe ? probe_way : head[41:38];
    issue_page  <= head[35:0];
  end

  // OPERATION EFFECT
  // While the operation waits in the issue register, its outcome is worked
  // out for each of the four line codes, with the parity that the bank will
  // hold in the merge cycle. The merge then only selects by the line code.
  assign next_parity = flip ? flip_parity : parity;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] code;
      logic       current;
      logic       closing;
      logic       to_dirty;
      logic       to_clean;
      code     = 2'(c);
      current  = code == (next_parity ? 2'b10 : 2'b01);
      closing  = code == (next_parity ? 2'b01 : 2'b10);
      to_dirty = !issue_probe & issue_op == OP_DIRTY & !current;
      to_clean = (!issue_probe & (issue_op == OP_CLEAN | issue_op == OP_INVALIDATE) & (current | closing))
               | (issue_probe & !issue_op[0] & closing);
      effect_code_next[2*c +: 2]      = to_dirty ? (next_parity ? 2'b10 : 2'b01) : (to_clean ? 2'b00 : code);
      effect_increment_next[2*c +: 2] = {to_dirty & next_parity, to_dirty & !next_parity};
      effect_decrement_next[2*c +: 2] = {code == 2'b10, code == 2'b01} & {2{to_dirty | to_clean}};
    end
  end

  // MERGE REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
    end else if (!read_slot) begin
      merge_valid <= issue_valid;
    end
  end

  dlt_clock_gate u_merge_gate (
    .clk     (clk),
    .en      (!read_slot & issue_valid),
    .test_en (test_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_probe <= issue_probe;
    merge_op    <= issue_op;
    merge_set   <= issue_set;
    merge_way   <= issue_way;
    merge_page  <= issue_page;
    merge_line  <= issue_line;
    effect_code      <= effect_code_next;
    effect_increment <= effect_increment_next;
    effect_decrement <= effect_decrement_next;
  end

  assign merge_active = read_slot & merge_valid;

  // MEMORIES
  // Reads go out in read slots and writes in the other slots, so the single
  // port serves one read-modify-write every other cycle. Initialisation
  // writes the zero write-data register to every row.
  assign ram_ce   = init_busy | (read_slot ? issue_valid : write_enable);
  assign ram_we   = init_busy | (!read_slot & write_enable);
  assign ram_addr = init_busy ? init_row : (read_slot ? issue_set[8:1] : write_row);

  dlt_sram_256x64 u_state_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (write_state),
    .rdata (state_rdata)
  );

  dlt_sram_256x32 u_count_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({6'd0, write_count[19:10], 6'd0, write_count[9:0]}),
    .rdata (count_rdata)
  );

  // READ DATA AND FORWARD SELECT
  // The write-data register always holds the newest copy of its row, even
  // when its write slot stays idle, so a row match alone selects it. Its
  // line code is picked out a cycle ahead, while the operation still waits
  // in the issue register, to keep the merge short.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      issue_line[i] = {issue_set[0], issue_way} == 5'(i);
    end
  end

  always_comb begin
    forward_code_next = '0;
    for (int i = 0; i < 32; i++) begin
      forward_code_next = forward_code_next | (write_state[2*i +: 2] & {2{issue_line[i]}});
    end
  end

  always_ff @(posedge clk) begin
    read_state    <= state_rdata;
    read_count    <= {count_rdata[25:16], count_rdata[9:0]};
    forward       <= issue_set[8:1] == write_row;
    forward_code  <= forward_code_next;
  end

  // MERGE
  assign old_row   = forward ? write_state : read_state;
  assign old_count = forward ? write_count : read_count;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      read_low[i]  = read_state[2*i];
      read_high[i] = read_state[2*i+1];
    end
  end

  assign read_code = {|(read_high & merge_line), |(read_low & merge_line)};

  assign old_code     = forward ? forward_code : read_code;
  assign new_code     = effect_code[2*old_code +: 2];
  assign increment    = effect_increment[2*old_code +: 2];
  assign decrement    = effect_decrement[2*old_code +: 2];
  assign line_changed = increment != '0 | decrement != '0;

  assign dirty_op      = !merge_probe & merge_op == OP_DIRTY;
  assign log_probe     = merge_probe & !merge_op[0];
  assign scan_probe    = merge_probe & merge_op[0];
  assign dirty_closing = parity ? 2'b01 : 2'b10;

  // Row scan
  // A scan cleans the closing lines of a set only when the set's closing
  // count says that it has any, so the scan is driven by the counts.
  assign closing_set[0] = parity ? old_count[4:0] != '0 : old_count[9:5] != '0;
  assign closing_set[1] = parity ? old_count[14:10] != '0 : old_count[19:15] != '0;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      closing_mask[i] = old_row[2*i +: 2] == dirty_closing & closing_set[i / 16];
    end
  end

  // New rows
  // Count field 2h+x holds parity x of set half h. A candidate value is
  // formed for each old line code, so that the code only drives the last
  // select.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int x = 0; x < 2; x++) begin
        logic [4:0]  field;
        logic        here;
        logic [19:0] candidate;
        field = old_count[5*(2*h+x) +: 5];
        here  = !scan_probe & merge_set[0] == 1'(h);
        for (int c = 0; c < 4; c++) begin
          if (here && effect_increment[2*c+x]) begin
            candidate[5*c +: 5] = field + 5'd1;
          end else if (here && effect_decrement[2*c+x]) begin
            candidate[5*c +: 5] = field - 5'd1;
          end else begin
            candidate[5*c +: 5] = field;
          end
        end
        if (scan_probe && parity != 1'(x)) begin
          new_count[5*(2*h+x) +: 5] = '0;
        end else begin
          new_count[5*(2*h+x) +: 5] = candidate[5*old_code +: 5];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (merge_line[i] && !scan_probe) begin
        new_row[2*i +: 2] = new_code;
      end else if (scan_probe && closing_mask[i]) begin
        new_row[2*i +: 2] = 2'b00;
      end else begin
        new_row[2*i +: 2] = old_row[2*i +: 2];
      end
    end
  end

  assign changed = scan_probe ? closing_set != '0 : line_changed;

  // WRITE-DATA REGISTER
  dlt_clock_gate u_write_gate (
    .clk     (clk),
    .en      (merge_active | !reset_n),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!reset_n) begin
      write_state <= '0;
      write_count <= '0;
      write_row   <= '0;
    end else begin
      write_state <= new_row;
      write_count <= new_count;
      write_row   <= merge_set[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= merge_active & changed;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_dirty  <= 1'b0;
      page_release <= 1'b0;
      clean_hit    <= 1'b0;
      probe_done   <= 1'b0;
      scan_done    <= 1'b0;
      scan_hit     <= 1'b0;
    end else begin
      first_dirty  <= merge_active & increment != '0;
      page_release <= merge_active & dirty_op & increment == '0;
      clean_hit    <= merge_active & log_probe & decrement != '0;
      probe_done   <= merge_active & log_probe;
      scan_done    <= merge_active & scan_probe;
      scan_hit     <= merge_active & scan_probe & closing_mask != '0;
    end
  end

  dlt_clock_gate u_mask_gate (
    .clk     (clk),
    .en      (merge_active & scan_probe),
    .test_en (test_en),
    .gclk    (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    scan_mask <= closing_mask;
  end

  // The merge register still holds the operation in the cycle after its merge.
  assign result_set  = merge_set;
  assign result_way  = merge_way;
  assign result_page = merge_page;
  assign busy        = (issue_valid & !issue_probe) | (merge_valid & !merge_probe);

endmodule
