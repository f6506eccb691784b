// Bloom page filters of both epoch parities, four H3 hashes each.
module dlt_bloom (
  input  logic        clk,
  input  logic        rst_n,

  // INSERT
  input  logic        insert_valid,
  input  logic [35:0] insert_page,
  input  logic        insert_parity,
  output logic        insert_written,
  output logic [1:0]  insert_pending,      // per parity

  // CLEAR
  input  logic        clear_start,
  input  logic        clear_parity,
  output logic        initializing,
  output logic        clear_busy,
  output logic [1:0]  clear_done,

  // LOOKUP
  input  logic        lookup_valid,
  input  logic [35:0] lookup_page,
  input  logic        lookup_parity,
  output logic        lookup_hit
);

  // HASH MASKS
  // Mask i holds bits 42:7 of 0x9E3779B97F4A7C15 * (i + 1), modulo 2^64.
  function automatic logic [52*36-1:0] hash_masks();
    for (int i = 0; i < 52; i++) begin
      hash_masks[36*i +: 36] = 36'((64'h9E3779B97F4A7C15 * 64'(i + 1)) >> 7);
    end
  endfunction

  localparam logic [52*36-1:0] HASH_MASKS = hash_masks();

  function automatic logic [12:0] hash_index(input logic [35:0] page, input int k);
    for (int j = 0; j < 13; j++) begin
      hash_index[j] = ^(page & HASH_MASKS[36*(13*k + j) +: 36]);
    end
  endfunction

  logic [12:0] write_index    [4];
  logic        write_valid;
  logic        write_parity;
  logic [1:0]  clearing;
  logic [3:0]  clear_copy     [2];  // one per macro
  logic [6:0]  clear_row;

  logic [12:0] read_index     [4];
  logic [12:0] read_index_q   [4];
  logic [12:0] written_index  [4];
  logic        written;
  logic        read_clear;
  logic        read_parity;
  logic        bit_clear;
  logic        bit_parity;
  logic [3:0]  bit_forward;
  logic [3:0]  bit_value      [2];

  logic [1:0]  macro_write;
  logic [6:0]  macro_write_row  [2][4];
  logic [63:0] macro_write_mask [2][4];
  logic [63:0] macro_write_data [2][4];
  logic [1:0]  macro_read;
  logic [6:0]  macro_read_row   [4];
  logic [63:0] macro_read_data  [2][4];

  // INSERT HASH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_parity <= insert_parity;
    for (int k = 0; k < 4; k++) begin
      write_index[k] <= hash_index(insert_page, k);
    end
  end

  assign insert_written    = write_valid;
  assign insert_pending[0] = write_valid & !write_parity;
  assign insert_pending[1] = write_valid & write_parity;

  // CLEAR SEQUENCE
  // Both parities are cleared after reset, then one closing parity per command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing     <= 2'b11;
      initializing <= 1'b1;
      clear_row    <= '0;
    end else if (|clearing) begin
      clear_row <= clear_row + 7'd1;
      if (&clear_row) begin
        clearing     <= '0;
        initializing <= 1'b0;
      end
    end else if (clear_start) begin
      clearing[clear_parity] <= 1'b1;
    end
  end

  // Each macro gets its own copy of the clear flag, because one flag would
  // drive 270 data, mask and row pins of four macros. Every copy holds its
  // own value, so synthesis keeps the copies apart.
  for (genvar p = 0; p < 2; p++) begin : g_clear_parity
    for (genvar k = 0; k < 4; k++) begin : g_clear_hash
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          clear_copy[p][k] <= 1'b1;
        end else if (|clearing) begin
          if (&clear_row) begin
            clear_copy[p][k] <= 1'b0;
          end
        end else if (clear_start && clear_parity == 1'(p)) begin
          clear_copy[p][k] <= 1'b1;
        end
      end
    end
  end

  assign clear_busy = |clearing & !initializing;
  assign clear_done = (&clear_row && !initializing) ? clearing : 2'b00;

  // WRITE PORTS
  // An insert sets one bit a macro through a one-hot mask. A clear writes
  // zero rows with a full mask and has the port to itself, because a clear
  // is refused while a page of its parity waits at the top.
  for (genvar p = 0; p < 2; p++) begin : g_write_parity
    assign macro_write[p] = clearing[p] | (write_valid & write_parity == 1'(p));

    for (genvar k = 0; k < 4; k++) begin : g_write_hash
      assign macro_write_data[p][k] = {64{!clear_copy[p][k]}};
      assign macro_write_row[p][k]  = clear_copy[p][k] ? clear_row : write_index[k][12:6];
      assign macro_write_mask[p][k] = {64{clear_copy[p][k]}} | (64'd1 << write_index[k][5:0]);
    end
  end

  // READ PORTS
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_index[k]     = hash_index(lookup_page, k);
      macro_read_row[k] = read_index[k][12:6];
    end
  end

  assign macro_read[0] = lookup_valid & !lookup_parity;
  assign macro_read[1] = lookup_valid & lookup_parity;

  // LOOKUP PIPELINE
  // A read of a row that is written on the same edge returns an unknown value
  // for the bits being written, so a matching insert is forwarded instead.
  // The insert written with the read is kept for one cycle and compared
  // after the hash has been registered, to keep the hash off the compare.
  always_ff @(posedge clk) begin
    read_parity <= lookup_parity;
    read_clear  <= clearing[lookup_parity];
    written     <= write_valid & write_parity == lookup_parity;
    for (int k = 0; k < 4; k++) begin
      read_index_q[k]  <= read_index[k];
      written_index[k] <= write_index[k];
    end
  end

  always_ff @(posedge clk) begin
    bit_parity <= read_parity;
    bit_clear  <= read_clear;
    for (int k = 0; k < 4; k++) begin
      bit_forward[k] <= written && written_index[k] == read_index_q[k];
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        bit_value[p][k] <= macro_read_data[p][k][read_index_q[k][5:0]];
      end
    end
  end

  assign lookup_hit = bit_clear | (&(bit_value[bit_parity] | bit_forward));

  // MEMORIES
  dlt_sram_2p_128x64 u_ram_p0_h0 (
    .clk   (clk),
    .wce   (macro_write[0]),
    .waddr (macro_write_row[0][0]),
    .wmask (macro_write_mask[0][0]),
    .wdata (macro_write_data[0][0]),
    .rce   (macro_read[0]),
    .raddr (macro_read_row[0]),
    .rdata (macro_read_data[0][0])
  );

  dlt_sram_2p_128x64 u_ram_p0_h1 (
    .clk   (clk),
    .wce   (macro_write[0]),
    .waddr (macro_write_row[0][1]),
    .wmask (macro_write_mask[0][1]),
    .wdata (macro_write_data[0][1]),
    .rce   (macro_read[0]),
    .raddr (macro_read_row[1]),
    .rdata (macro_read_data[0][1])
  );

  dlt_sram_2p_128x64 u_ram_p0_h2 (
    .clk   (clk),
    .wce   (macro_write[0]),
    .waddr (macro_write_row[0][2]),
    .wmask (macro_write_mask[0][2]),
    .wdata (macro_write_data[0][2]),
    .rce   (macro_read[0]),
    .raddr (macro_read_row[2]),
    .rdata (macro_read_data[0][2])
  );

  dlt_sram_2p_128x64 u_ram_p0_h3 (
    .clk   (clk),
    .wce   (macro_write[0]),
    .waddr (macro_write_row[0][3]),
    .wmask (macro_write_mask[0][3]),
    .wdata (macro_write_data[0][3]),
    .rce   (macro_read[0]),
    .raddr (macro_read_row[3]),
    .rdata (macro_read_data[0][3])
  );

  dlt_sram_2p_128x64 u_ram_p1_h0 (
    .clk   (clk),
    .wce   (macro_write[1]),
    .waddr (macro_write_row[1][0]),
    .wmask (macro_write_mask[1][0]),
    .wdata (macro_write_data[1][0]),
    .rce   (macro_read[1]),
    .raddr (macro_read_row[0]),
    .rdata (macro_read_data[1][0])
  );

  dlt_sram_2p_128x64 u_ram_p1_h1 (
    .clk   (clk),
    .wce   (macro_write[1]),
    .waddr (macro_write_row[1][1]),
    .wmask (macro_write_mask[1][1]),
    .wdata (macro_write_data[1][1]),
    .rce   (macro_read[1]),
    .raddr (macro_read_row[1]),
    .rdata (macro_read_data[1][1])
  );

  dlt_sram_2p_128x64 u_ram_p1_h2 (
    .clk   (clk),
    .wce   (macro_write[1]),
    .waddr (macro_write_row[1][2]),
    .wmask (macro_write_mask[1][2]),
    .wdata (macro_write_data[1][2]),
    .rce   (macro_read[1]),
    .raddr (macro_read_row[2]),
    .rdata (macro_read_data[1][2])
  );

  dlt_sram_2p_128x64 u_ram_p1_h3 (
    .clk   (clk),
    .wce   (macro_write[1]),
    .waddr (macro_write_row[1][3]),
    .wmask (macro_write_mask[1][3]),
    .wdata (macro_write_data[1][3]),
    .rce   (macro_read[1]),
    .raddr (macro_read_row[3]),
    .rdata (macro_read_data[1][3])
  );

endmodule
