// Location log of the first-dirtying events, one memory per epoch parity.
module dlt_log (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            test_en,

  // EPOCH
  input  logic            flip,
  input  logic            flip_parity,
  input  logic            close,
  input  logic            parity,

  // ENTRIES FROM THE BANKS
  input  logic [3:0]      first_dirty,
  input  logic            merge_parity,
  input  logic [3:0][8:0] set,
  input  logic [3:0][3:0] way,

  // WALKER
  input  logic            read_enable,
  input  logic [7:0]      read_address,
  output logic [31:0]     read_word,
  output logic            closing_overflow,
  output logic [3:0]      closing_seen,
  output logic [3:0][7:0] closing_first,
  output logic [3:0][7:0] closing_last,
  output logic [3:0][15:0] closing_groups,
  output logic            sealed
);

  logic        closing;
  logic        entry_clk;
  logic        entry_parity;
  logic        valid_a;
  logic        valid_b;
  logic [14:0] entry_a;
  logic [14:0] entry_b;
  logic [14:0] first_entry;
  logic        any_entry;
  logic        both_entries;
  logic [9:0]  position;
  logic        log_full;
  logic        last_free;
  logic        word_done;
  logic [31:0] word;
  logic        keep_pending;
  logic [14:0] pending_next;
  logic [14:0] pending;
  logic        flush;
  logic        close_delay;

  logic [9:0]  count [2];
  logic        overflow [2];
  logic [3:0]  seen [2];                  // banks with an entry in the log
  logic [3:0][7:0] first [2];             // word of each bank's first entry
  logic [3:0][7:0] last [2];              // and of its last
  logic [3:0][15:0] groups [2];           // 16-word groups holding each bank's entries
  logic        write_valid [2];
  logic [7:0]  write_address [2];
  logic [31:0] write_data [2];
  logic [31:0] ram_rdata [2];
  logic [31:0] ram_word [2];

  assign closing = !parity;

  // ENTRY PAIR
  // Banks 0 and 1 merge in one cycle and banks 2 and 3 in the other, so at
  // most two entries arrive together. The pair is registered on arrival
  // because it comes from the far side of the partition.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      valid_a <= first_dirty[0] | first_dirty[2];
      valid_b <= first_dirty[1] | first_dirty[3];
    end
  end

  dlt_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (first_dirty != '0),
    .test_en (test_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_a      <= first_dirty[0] ? {2'd0, set[0], way[0]} : {2'd2, set[2], way[2]};
    entry_b      <= first_dirty[1] ? {2'd1, set[1], way[1]} : {2'd3, set[3], way[3]};
    entry_parity <= merge_parity;
  end

  assign first_entry  = valid_a ? entry_a : entry_b;
  assign any_entry    = valid_a | valid_b;
  assign both_entries = valid_a & valid_b;

  // PACKING
  // An odd position means that the pending register holds the low half of
  // the current word.
  assign position  = count[entry_parity];
  assign log_full  = position[9];
  assign last_free = position == 10'd511;

  always_comb begin
    word_done    = 1'b0;
    word         = {1'b1, entry_b, 1'b1, first_entry};
    keep_pending = 1'b0;
    pending_next = first_entry;
    if (!log_full) begin
      if (position[0]) begin
        word_done    = any_entry;
        word         = {1'b1, first_entry, 1'b1, pending};
        keep_pending = both_entries & !last_free;
        pending_next = entry_b;
      end else begin
        word_done    = both_entries;
        keep_pending = any_entry & !both_entries;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep_pending) begin
      pending <= pending_next;
    end
  end

  // COUNTS AND OVERFLOW
  for (genvar x = 0; x < 2; x++) begin : g_parity
    logic       here;
    logic [9:0] advanced;

    assign here     = entry_parity == 1'(x) & any_entry;
    assign advanced = position + {8'd0, both_entries, !both_entries};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count[x]    <= '0;
        overflow[x] <= 1'b0;
      end else if (flip && flip_parity == 1'(x)) begin
        count[x]    <= '0;
        overflow[x] <= 1'b0;
      end else if (here) begin
        if (log_full || (last_free && both_entries)) begin
          count[x]    <= 10'd512;
          overflow[x] <= 1'b1;
        end else begin
          count[x] <= advanced;
        end
      end
    end
  end

  // WRITE REGISTERS
  // The closing epoch's half-filled word is written when the log closes,
  // with the high entry marked invalid.
  assign flush = close & count[closing][0];

  for (genvar x = 0; x < 2; x++) begin : g_write
    logic word_here;
    logic flush_here;
    logic        write_clk;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  marks;
    logic [3:0]  banks_seen;
    logic [3:0][7:0] first_words;
    logic [3:0][7:0] last_words;
    logic            group_clear;
    logic            group_clk;
    logic [15:0]     group_here;
    logic [3:0][15:0] bank_groups;

    assign word_here  = word_done & entry_parity == 1'(x);
    assign flush_here = flush & closing == 1'(x);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_valid[x] <= 1'b0;
      end else begin
        write_valid[x] <= word_here | flush_here;
      end
    end

    dlt_clock_gate u_write_gate (
      .clk     (clk),
      .en      (word_here | flush_here),
      .test_en (test_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (word_here) begin
        address <= position[8:1];
        data    <= word;
      end else begin
        address <= count[closing][8:1];
        data    <= {16'd0, 1'b1, pending};
      end
    end

    assign write_address[x] = address;
    assign write_data[x]    = data;

    // FIRST AND LAST WORD OF EACH BANK
    always_comb begin
      marks = '0;
      if (data[15]) begin
        marks[data[14:13]] = 1'b1;
      end
      if (data[31]) begin
        marks[data[30:29]] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        banks_seen <= '0;
      end else if (flip && flip_parity == 1'(x)) begin
        banks_seen <= '0;
      end else if (write_valid[x]) begin
        banks_seen <= banks_seen | marks;
      end
    end

    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        if (write_valid[x] && marks[b] && !banks_seen[b]) begin
          first_words[b] <= address;
        end
        if (write_valid[x] && marks[b]) begin
          last_words[b] <= address;
        end
      end
    end

    // GROUPS OF EACH BANK
    // A walker bank skips every 16-word group that holds none of its entries.
    assign group_clear = !reset_n | (flip & flip_parity == 1'(x));
    assign group_here  = 16'd1 << address[7:4];

    dlt_clock_gate u_group_gate (
      .clk     (clk),
      .en      (group_clear | write_valid[x]),
      .test_en (test_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int b = 0; b < 4; b++) begin
        bank_groups[b] <= {16{!group_clear}} & (bank_groups[b] | ({16{marks[b]}} & group_here));
      end
    end

    assign seen[x]   = banks_seen;
    assign first[x]  = first_words;
    assign last[x]   = last_words;
    assign groups[x] = bank_groups;

    dlt_sram_256x32 u_ram (
      .clk   (clk),
      .ce    (write_valid[x] | (read_enable & closing == 1'(x))),
      .we    (write_valid[x]),
      .addr  (write_valid[x] ? write_address[x] : read_address),
      .wdata (write_data[x]),
      .rdata (ram_rdata[x])
    );

    always_ff @(posedge clk) begin
      ram_word[x] <= ram_rdata[x];
    end
  end

  // SEAL
  // The walker reads the closing memory only after the flush write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_delay <= 1'b0;
      sealed      <= 1'b1;
    end else begin
      close_delay <= close;
      if (flip) begin
        sealed <= 1'b0;
      end else if (close_delay) begin
        sealed <= 1'b1;
      end
    end
  end

  // WALKER VIEW
  assign read_word        = ram_word[closing];
  assign closing_overflow = overflow[closing];
  assign closing_seen     = seen[closing];
  assign closing_first    = first[closing];
  assign closing_last     = last[closing];
  assign closing_groups   = groups[closing];

endmodule
