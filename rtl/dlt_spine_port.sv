// Spine registers at the pins of one tracker partition.
module dlt_spine_port (
  input  logic        clk,
  input  logic        rst_n,

  // SPINE SIDE
  input  logic        flip,
  input  logic        parity,
  input  logic        start,
  input  logic        credit,
  output logic        page_valid,
  output logic [35:0] page,
  output logic        page_parity,
  output logic        walk_busy,
  output logic        walk_overflow,
  output logic        events_idle,
  output logic        init_busy,

  // PARTITION SIDE
  output logic        trk_rst_n,
  output logic        trk_ep_flip,
  output logic        trk_ep_parity,
  output logic        trk_wk_start,
  output logic        trk_pg_credit,
  input  logic        trk_pg_valid,
  input  logic [35:0] trk_pg_page,
  input  logic        trk_pg_parity,
  input  logic        trk_wk_busy,
  input  logic        trk_wk_overflow,
  input  logic        trk_ev_idle,
  input  logic        trk_init_busy
);

  // PARTITION RESET
  always_ff @(posedge clk) begin
    trk_rst_n <= rst_n;
  end

  // LAUNCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_ep_flip   <= 1'b0;
      trk_ep_parity <= 1'b0;
      trk_wk_start  <= 1'b0;
      trk_pg_credit <= 1'b0;
    end else begin
      trk_ep_flip   <= flip;
      trk_ep_parity <= parity;
      trk_wk_start  <= start;
      trk_pg_credit <= credit;
    end
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_valid    <= 1'b0;
      walk_busy     <= 1'b0;
      walk_overflow <= 1'b0;
      events_idle   <= 1'b0;
      init_busy     <= 1'b0;
    end else begin
      page_valid    <= trk_pg_valid;
      walk_busy     <= trk_wk_busy;
      walk_overflow <= trk_wk_overflow;
      events_idle   <= trk_ev_idle;
      init_busy     <= trk_init_busy;
    end
  end

  always_ff @(posedge clk) begin
    page        <= trk_pg_page;
    page_parity <= trk_pg_parity;
  end

endmodule
