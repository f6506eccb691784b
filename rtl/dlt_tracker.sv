// Tracker partition of one slice: four bank pipelines, location log, page queue and walker.
module dlt_tracker #(
  parameter int INGRESS_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]   scan_out,

  // SLICE
  input  logic [3:0]   ev_valid,
  output wire  [3:0]   ev_ready,
  input  logic [203:0] ev_data,
  output logic         cr_valid,
  input  logic         cr_ready,
  output logic [14:0]  cr_data,

  // SPINE
  output logic         pg_valid,
  output logic [35:0]  pg_page,
  output logic         pg_parity,
  input  logic         pg_credit,
  input  logic         ep_flip,
  input  logic         ep_parity,
  input  logic         wk_start,
  output logic         wk_busy,
  output logic         wk_overflow,
  output logic         ev_idle,
  output logic         init_busy
);

  localparam int PAGE_QUEUE_DEPTH = 16;

  logic             test_en;
  logic             reset_n;
  logic             flip;
  logic             flip_parity;
  logic             start;
  logic             credit;
  logic             parity;
  logic             close;
  logic             merge_parity;
  logic             phase;
  logic [7:0]       init_row;
  logic             idle;

  wire  [3:0]       head_valid;
  wire  [3:0][50:0] head;
  wire  [3:0]       pop;
  wire  [3:0]       page_grant;
  logic             page_room;

  logic [3:0]       probe_valid;
  logic             probe_scan;
  logic [3:0][8:0]  probe_set;
  logic [3:0][3:0]  probe_way;
  logic             log_room;
  logic             scan_room;
  wire  [3:0]       probe_take;

  wire  [3:0]       first_dirty;
  wire  [3:0]       page_release;
  wire  [3:0][8:0]  result_set;
  wire  [3:0][3:0]  result_way;
  wire  [3:0][35:0] result_page;
  wire  [3:0]       clean_hit;
  wire  [3:0]       probe_done;
  wire  [3:0]       scan_done;
  wire  [3:0]       scan_hit;
  wire  [3:0][31:0] scan_mask;
  wire  [3:0]       bank_busy;

  logic             read_enable;
  logic [7:0]       read_address;
  logic [31:0]      read_word;
  logic             closing_overflow;
  logic [3:0]       closing_seen;
  logic [3:0][7:0]  closing_first;
  logic [3:0][7:0]  closing_last;
  logic [3:0][15:0] closing_groups;
  logic             sealed;

  logic [1:0]       pages_waiting;
  logic             pages_idle;

  assign test_en  = scan_en | test_mode;
  assign scan_out = '0;

  // CONTROL
  dlt_trk_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .ep_flip      (ep_flip),
    .ep_parity    (ep_parity),
    .wk_start     (wk_start),
    .pg_credit    (pg_credit),
    .reset_n      (reset_n),
    .flip         (flip),
    .flip_parity  (flip_parity),
    .start        (start),
    .credit       (credit),
    .parity       (parity),
    .merge_parity (merge_parity),
    .close        (close),
    .phase        (phase),
    .init_busy    (init_busy),
    .init_row     (init_row),
    .idle         (idle),
    .ev_idle      (ev_idle)
  );

  assign idle = head_valid == '0 & bank_busy == '0 & pages_idle;

  // BANKS
  // Banks 0 and 1 read in one phase and banks 2 and 3 in the other, so at
  // most two operations merge in any cycle.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic read_slot;

    assign read_slot = b < 2 ? phase : !phase;

    dlt_ingress #(
      .DEPTH (INGRESS_DEPTH)
    ) u_ingress (
      .clk        (clk),
      .reset_n    (reset_n),
      .test_en    (test_en),
      .ev_valid   (ev_valid[b]),
      .ev_ready   (ev_ready[b]),
      .ev_data    (ev_data[51*b +: 51]),
      .head_valid (head_valid[b]),
      .head       (head[b]),
      .pop        (pop[b])
    );

    dlt_bank u_bank (
      .clk           (clk),
      .reset_n       (reset_n),
      .test_en       (test_en),
      .read_slot     (read_slot),
      .init_busy     (init_busy),
      .init_row      (init_row),
      .flip          (flip),
      .flip_parity   (flip_parity),
      .head_valid    (head_valid[b]),
      .head          (head[b]),
      .pop           (pop[b]),
      .page_room     (page_room),
      .page_grant    (page_grant[b]),
      .probe_valid   (probe_valid[b]),
      .probe_scan    (probe_scan),
      .probe_set     (probe_set[b]),
      .probe_way     (probe_way[b]),
      .log_room      (log_room),
      .scan_room     (scan_room),
      .probe_take    (probe_take[b]),
      .first_dirty   (first_dirty[b]),
      .page_release  (page_release[b]),
      .result_set    (result_set[b]),
      .result_way    (result_way[b]),
      .result_page   (result_page[b]),
      .clean_hit     (clean_hit[b]),
      .probe_done    (probe_done[b]),
      .scan_done     (scan_done[b]),
      .scan_hit      (scan_hit[b]),
      .scan_mask     (scan_mask[b]),
      .busy          (bank_busy[b])
    );
  end

  // LOG
  dlt_log u_log (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_en          (test_en),
    .flip             (flip),
    .flip_parity      (flip_parity),
    .close            (close),
    .parity           (parity),
    .first_dirty      (first_dirty),
    .merge_parity     (merge_parity),
    .set              (result_set),
    .way              (result_way),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_word        (read_word),
    .closing_overflow (closing_overflow),
    .closing_seen     (closing_seen),
    .closing_first    (closing_first),
    .closing_last     (closing_last),
    .closing_groups   (closing_groups),
    .sealed           (sealed)
  );

  // PAGE QUEUE
  dlt_pageq #(
    .DEPTH (PAGE_QUEUE_DEPTH)
  ) u_pageq (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_en       (test_en),
    .flip          (flip),
    .credit        (credit),
    .grant         (page_grant),
    .room          (page_room),
    .first_dirty   (first_dirty),
    .page_release  (page_release),
    .page_parity   (merge_parity),
    .page          (result_page),
    .pages_waiting (pages_waiting),
    .idle          (pages_idle),
    .pg_valid      (pg_valid),
    .pg_page       (pg_page),
    .pg_parity     (pg_parity)
  );

  // WALKER
  dlt_walker u_walker (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_en          (test_en),
    .flip             (flip),
    .start            (start),
    .close            (close),
    .sealed           (sealed),
    .closing_overflow (closing_overflow),
    .closing_seen     (closing_seen),
    .closing_first    (closing_first),
    .closing_last     (closing_last),
    .closing_groups   (closing_groups),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_word        (read_word),
    .probe_valid      (probe_valid),
    .probe_scan       (probe_scan),
    .probe_set        (probe_set),
    .probe_way        (probe_way),
    .log_room         (log_room),
    .scan_room        (scan_room),
    .probe_take       (probe_take),
    .clean_hit        (clean_hit),
    .probe_done       (probe_done),
    .scan_done        (scan_done),
    .scan_hit         (scan_hit),
    .scan_mask        (scan_mask),
    .result_set       (result_set),
    .result_way       (result_way),
    .closing_pages    (pages_waiting[!parity]),
    .cr_valid         (cr_valid),
    .cr_ready         (cr_ready),
    .cr_data          (cr_data),
    .wk_busy          (wk_busy),
    .wk_overflow      (wk_overflow)
  );

endmodule
