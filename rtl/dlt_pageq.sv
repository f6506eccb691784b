// Page queue of the first-dirtying events and the credit-based page stream to the spine.
module dlt_pageq #(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_en,
  input  logic             flip,
  input  logic             credit,

  // BANKS
  input  logic [3:0]       grant,
  output logic             room,
  input  logic [3:0]       first_dirty,
  input  logic [3:0]       page_release,
  input  logic             page_parity,
  input  logic [3:0][35:0] page,

  // STATUS
  output logic [1:0]       pages_waiting,   // per parity
  output logic             idle,

  // PAGE STREAM
  output logic             pg_valid,
  output logic [35:0]      pg_page,
  output logic             pg_parity
);

  localparam int COUNT_WIDTH = $clog2(DEPTH) + 1;

  logic                   valid_a;
  logic                   valid_b;
  logic [35:0]            page_a;
  logic [35:0]            page_b;
  logic [35:0]            previous;
  logic                   previous_valid;
  logic                   same_a;
  logic                   same_b;
  logic                   keep_a;
  logic                   keep_b;

  logic [35:0]            last_page [2];
  logic                   last_valid [2];

  logic                   stage_clk;
  logic                   stage_keep_a;
  logic                   stage_keep_b;
  logic                   stage_drop_a;
  logic                   stage_drop_b;
  logic                   stage_parity;
  logic [35:0]            stage_page_a;
  logic [35:0]            stage_page_b;

  logic [COUNT_WIDTH-1:0] claimed;        // entries and reservations
  logic [COUNT_WIDTH-1:0] count;
  logic [36:0]            head;
  logic                   pop;
  logic [2:0]             credits;
  logic                   output_clk;
  logic [COUNT_WIDTH-1:0] parity_count [2];
  logic [3:0]             grant_delay;
  logic [2:0]             grants;
  logic [2:0]             releases;

  // PAGE PAIR
  assign valid_a = first_dirty[0] | first_dirty[2];
  assign valid_b = first_dirty[1] | first_dirty[3];
  assign page_a  = (page[0] & {36{first_dirty[0]}}) | (page[2] & {36{first_dirty[2]}});
  assign page_b  = (page[1] & {36{first_dirty[1]}}) | (page[3] & {36{first_dirty[3]}});

  // REPEATED PAGES
  // Both entries of a pair share one parity. The second is compared with the
  // first, which covers the case where the first equals the last page.
  assign previous       = last_page[page_parity];
  assign previous_valid = last_valid[page_parity];
  assign same_a         = previous_valid & page_a == previous;
  assign same_b         = valid_a ? page_b == page_a : previous_valid & page_b == previous;
  assign keep_a         = valid_a & !same_a;
  assign keep_b         = valid_b & !same_b;

  for (genvar x = 0; x < 2; x++) begin : g_last
    logic        last_clk;
    logic        load;
    logic [35:0] value;

    assign load = (valid_a | valid_b) & page_parity == 1'(x);

    always_ff @(posedge clk) begin
      if (!reset_n || flip) begin
        last_valid[x] <= 1'b0;
      end else if (load) begin
        last_valid[x] <= 1'b1;
      end
    end

    dlt_clock_gate u_last_gate (
      .clk     (clk),
      .en      (load),
      .test_en (test_en),
      .gclk    (last_clk)
    );

    always_ff @(posedge last_clk) begin
      value <= valid_b ? page_b : page_a;
    end

    assign last_page[x] = value;
  end

  // PUSH STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_keep_a <= 1'b0;
      stage_keep_b <= 1'b0;
      stage_drop_a <= 1'b0;
      stage_drop_b <= 1'b0;
    end else begin
      stage_keep_a <= keep_a;
      stage_keep_b <= keep_b;
      stage_drop_a <= valid_a & same_a;
      stage_drop_b <= valid_b & same_b;
    end
  end

  dlt_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (valid_a | valid_b),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_parity <= page_parity;
    stage_page_a <= page_a;
    stage_page_b <= page_b;
  end

  // QUEUE
  dlt_dual_fifo #(
    .WIDTH (37),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_en     (test_en),
    .push_first  (stage_keep_a | stage_keep_b),
    .push_second (stage_keep_a & stage_keep_b),
    .first_data  ({stage_parity, stage_keep_a ? stage_page_a : stage_page_b}),
    .second_data ({stage_parity, stage_page_b}),
    .pop         (pop),
    .head        (head),
    .count       (count)
  );

  // RESERVATIONS
  // A dirty event takes a place when it is issued, and gives it back at its
  // merge when it is not first-dirtying, or here when its page repeats.
  // Grants are counted one cycle late, because they come at the end of the
  // banks' arbitration. The room flag looks one cycle back, so it keeps four
  // places for the grants of that cycle and of the current one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_delay <= '0;
    end else begin
      grant_delay <= grant;
    end
  end

  assign grants   = 3'(grant_delay[0]) + 3'(grant_delay[1]) + 3'(grant_delay[2]) + 3'(grant_delay[3]);
  assign releases = 3'(page_release[0]) + 3'(page_release[1]) + 3'(page_release[2]) + 3'(page_release[3])
                  + 3'(stage_drop_a) + 3'(stage_drop_b);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claimed <= '0;
      room    <= 1'b0;
    end else begin
      claimed <= claimed + COUNT_WIDTH'(grants) - COUNT_WIDTH'(releases) - COUNT_WIDTH'(pop);
      room    <= claimed + COUNT_WIDTH'(grants) <= COUNT_WIDTH'(DEPTH - 4);
    end
  end

  assign idle = claimed == '0;

  // PAGES OF EACH PARITY
  for (genvar x = 0; x < 2; x++) begin : g_parity
    logic [1:0] added;
    logic       removed;

    assign added   = (stage_parity == 1'(x)) ? {stage_keep_a & stage_keep_b, stage_keep_a ^ stage_keep_b} : 2'd0;
    assign removed = pop & head[36] == 1'(x);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        parity_count[x] <= '0;
      end else begin
        parity_count[x] <= parity_count[x] + COUNT_WIDTH'(added) - COUNT_WIDTH'(removed);
      end
    end

    assign pages_waiting[x] = parity_count[x] != '0;
  end

  // PAGE STREAM
  // A returning credit is spent in the cycle in which it is captured, which
  // keeps the partition's share of the credit loop at two registers.
  assign pop = count != '0 & (credits != '0 | credit);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits  <= 3'd5;
      pg_valid <= 1'b0;
    end else begin
      credits  <= credits - 3'(pop) + 3'(credit);
      pg_valid <= pop;
    end
  end

  dlt_clock_gate u_output_gate (
    .clk     (clk),
    .en      (pop),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pg_page   <= head[35:0];
    pg_parity <= head[36];
  end

endmodule
