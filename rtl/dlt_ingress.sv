// Event queue of one bank port.
module dlt_ingress #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_en,

  // BANK PORT
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [50:0] ev_data,

  // HEAD
  output logic        head_valid,
  output logic [50:0] head,
  input  logic        pop
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                   ready;
  logic                   push;
  logic [DEPTH-1:0]       write_select;   // one-hot
  logic [DEPTH-1:0]       read_select;    // one-hot
  logic [COUNT_WIDTH-1:0] count;
  logic                   last_free;
  logic [50:0]            entry [DEPTH];

  // READY AND PUSH
  // Port data goes straight into its entry register, so the slice data
  // inputs see no logic before their first register.
  assign push      = ev_valid & ready;
  assign last_free = count == COUNT_WIDTH'(DEPTH - 1);
  assign ev_ready  = ready & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b1;
    end else begin
      ready <= pop | !(push ? last_free : !ready);
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + COUNT_WIDTH'(1);
      end else if (pop && !push) begin
        count <= count - COUNT_WIDTH'(1);
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [50:0] value;

    dlt_clock_gate u_gate (
      .clk     (clk),
      .en      (push & write_select[i]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= ev_data;
    end

    assign entry[i] = value;
  end

  // HEAD
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {51{read_select[i]}});
    end
  end

  assign head_valid = count != '0;

endmodule
