// Round-robin merge of the four partition page streams into one insert a cycle.
module dlt_page_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // STREAMS, FROM THE CAPTURE REGISTERS
  input  logic [3:0]  page_valid,
  input  logic [35:0] page [4],
  input  logic [3:0]  page_parity,
  output logic [3:0]  credit,

  // INSERT
  output logic        insert_valid,
  output logic [35:0] insert_page,
  output logic        insert_parity,

  // STATE
  output logic [1:0]  pages_pending,       // per parity
  output logic        idle
);

  localparam int DEPTH = 5;

  logic [36:0]      entry         [4][DEPTH];
  logic [DEPTH-1:0] entry_valid   [4];
  logic [DEPTH-1:0] read_pointer  [4];      // one-hot
  logic [DEPTH-1:0] write_pointer [4];      // one-hot

  logic [3:0]  head_valid;
  logic [36:0] head          [4];
  logic [36:0] buffer_head   [4];
  logic [3:0]  from_buffer;
  logic [3:0]  push;
  logic [3:0]  pop;
  logic [3:0]  grant;
  logic [1:0]  grant_index;
  logic [1:0]  last_grant;

  // BUFFERS
  // A page is taken straight from the capture register when its buffer is
  // empty, which keeps the credit loop at four registers and lets one
  // stream alone insert every cycle. The capture register is written into
  // the entry at the write pointer in every valid cycle, and the entry is
  // only marked valid when the page was not taken straight away.
  for (genvar s = 0; s < 4; s++) begin : g_stream
    always_comb begin
      buffer_head[s] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        buffer_head[s] = buffer_head[s] | (entry[s][e] & {37{read_pointer[s][e]}});
      end
    end

    assign from_buffer[s] = |entry_valid[s];
    assign head_valid[s]  = from_buffer[s] | page_valid[s];
    assign head[s]        = from_buffer[s] ? buffer_head[s] : {page_parity[s], page[s]};
    assign pop[s]         = grant[s] & from_buffer[s];
    assign push[s]        = page_valid[s] & (from_buffer[s] | !grant[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[s]   <= '0;
        read_pointer[s]  <= DEPTH'(1);
        write_pointer[s] <= DEPTH'(1);
      end else begin
        entry_valid[s] <= (entry_valid[s] | (write_pointer[s] & {DEPTH{push[s]}})) & ~(read_pointer[s] & {DEPTH{pop[s]}});
        if (push[s]) begin
          write_pointer[s] <= {write_pointer[s][DEPTH-2:0], write_pointer[s][DEPTH-1]};
        end
        if (pop[s]) begin
          read_pointer[s] <= {read_pointer[s][DEPTH-2:0], read_pointer[s][DEPTH-1]};
        end
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [36:0] entry_data;

      dlt_clock_gate u_gate (
        .clk     (clk),
        .en      (page_valid[s] & write_pointer[s][e]),
        .test_en (test_enable),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= {page_parity[s], page[s]};
      end

      assign entry[s][e] = entry_data;
    end
  end

  // ROUND ROBIN
  always_comb begin
    grant       = '0;
    grant_index = last_grant;
    for (int i = 3; i >= 0; i--) begin
      if (head_valid[2'(last_grant + 2'(i + 1))]) begin
        grant_index = 2'(last_grant + 2'(i + 1));
      end
    end
    grant[grant_index] = |head_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (|head_valid) begin
      last_grant <= grant_index;
    end
  end

  assign credit = grant;

  // INSERT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= |head_valid;
    end
  end

  always_ff @(posedge clk) begin
    {insert_parity, insert_page} <= head[grant_index];
  end

  // PAGES AT THE TOP
  always_comb begin
    pages_pending = '0;
    for (int s = 0; s < 4; s++) begin
      if (page_valid[s]) begin
        pages_pending[page_parity[s]] = 1'b1;
      end
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_valid[s][e]) begin
          pages_pending[entry[s][e][36]] = 1'b1;
        end
      end
    end
    if (insert_valid) begin
      pages_pending[insert_parity] = 1'b1;
    end
  end

  assign idle = !(|page_valid) && !(|(entry_valid[0] | entry_valid[1] | entry_valid[2] | entry_valid[3])) && !insert_valid;

endmodule
