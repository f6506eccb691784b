// Dirty-line tracker cluster: four tracker partitions around the epoch and filter spine.
module dlt_cluster (
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 20 to 22 are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [22:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [22:0]  scan_out,

  // SLICE 0
  input  logic [3:0]   slc0_ev_valid,
  output logic [3:0]   slc0_ev_ready,
  input  logic [203:0] slc0_ev_data,
  output logic         slc0_cr_valid,
  input  logic         slc0_cr_ready,
  output logic [14:0]  slc0_cr_data,

  // SLICE 1
  input  logic [3:0]   slc1_ev_valid,
  output logic [3:0]   slc1_ev_ready,
  input  logic [203:0] slc1_ev_data,
  output logic         slc1_cr_valid,
  input  logic         slc1_cr_ready,
  output logic [14:0]  slc1_cr_data,

  // SLICE 2
  input  logic [3:0]   slc2_ev_valid,
  output logic [3:0]   slc2_ev_ready,
  input  logic [203:0] slc2_ev_data,
  output logic         slc2_cr_valid,
  input  logic         slc2_cr_ready,
  output logic [14:0]  slc2_cr_data,

  // SLICE 3
  input  logic [3:0]   slc3_ev_valid,
  output logic [3:0]   slc3_ev_ready,
  input  logic [203:0] slc3_ev_data,
  output logic         slc3_cr_valid,
  input  logic         slc3_cr_ready,
  output logic [14:0]  slc3_cr_data,
  // QUERY
  input  logic         qry_req_valid,
  output logic         qry_req_ready,
  input  logic [35:0]  qry_req_page,
  input  logic         qry_req_parity,
  output logic         qry_rsp_valid,
  output logic         qry_rsp_hit,

  // APB
  input  logic         apb_psel,
  // An access is taken on apb_psel alone, so apb_penable is not used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  apb_paddr,          // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic        test_enable;
  logic        core_rst_n;
  logic        core_rst_sync_n;
  logic        apb_rst_n;
  logic        core_rst_pclk_n;
  logic        apb_rst_clk_n;
  logic        handshake_rst_n;

  // PARTITION PINS
  logic [3:0]  trk_rst_n;
  logic [3:0]  trk_ep_flip;
  logic [3:0]  trk_ep_parity;
  logic [3:0]  trk_wk_start;
  logic [3:0]  trk_pg_credit;
  logic [3:0]  trk_pg_valid;
  logic [35:0] trk_pg_page [4];
  logic [3:0]  trk_pg_parity;
  logic [3:0]  trk_wk_busy;
  logic [3:0]  trk_wk_overflow;
  logic [3:0]  trk_ev_idle;
  logic [3:0]  trk_init_busy;

  // SPINE
  logic        flip_launch;
  logic        start_launch;
  logic [3:0]  page_credit;
  logic [3:0]  page_valid;
  logic [35:0] page [4];
  logic [3:0]  page_parity;
  logic [3:0]  partition_walk_busy;
  logic [3:0]  partition_init_busy;
  logic [3:0]  walk_overflow;
  logic [3:0]  events_idle;

  logic        flip;
  logic        clear;
  logic        flip_allowed;
  logic        clear_allowed;
  logic [31:0] epoch;
  logic [3:0]  walk_busy;
  logic        init_busy;
  logic [1:0]  filter_clear;

  logic        insert_valid;
  logic [35:0] insert_page;
  logic        insert_parity;
  logic [1:0]  merge_pending;
  logic        merge_idle;
  logic        insert_written;
  logic [1:0]  insert_pending;
  logic [1:0]  pages_pending;
  logic        pages_idle;
  logic        filter_initializing;
  logic        clear_busy;
  logic [1:0]  clear_done;

  logic        lookup_valid;
  logic [35:0] lookup_page;
  logic        lookup_parity;
  logic        lookup_hit;

  logic        request_toggle;
  logic        request_write;
  logic [2:0]  request_code;
  logic        response_toggle;
  logic [31:0] response_data;
  logic        response_error;

  assign test_enable = scan_en | test_mode;

  assign scan_out[22:20] = 3'b000;

  // RESETS
  // Each reset is synchronized in both clock domains. The command handshake
  // is held in reset while either reset is asserted.
  dlt_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  dlt_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_in_n   (presetn),
    .test_mode  (test_mode),
    .rst_out_n  (apb_rst_n),
    .rst_sync_n ()
  );

  dlt_reset_sync u_core_reset_pclk_sync (
    .clk        (pclk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_pclk_n),
    .rst_sync_n ()
  );

  dlt_reset_sync u_apb_reset_clk_sync (
    .clk        (clk),
    .rst_in_n   (presetn),
    .test_mode  (test_mode),
    .rst_out_n  (apb_rst_clk_n),
    .rst_sync_n ()
  );

  assign handshake_rst_n = core_rst_n & apb_rst_clk_n;

  // PARTITIONS
  dlt_tracker u_trk0 (
    .clk         (clk),
    .rst_n       (trk_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[4:0]),
    .scan_out    (scan_out[4:0]),
    .ev_valid    (slc0_ev_valid),
    .ev_ready    (slc0_ev_ready),
    .ev_data     (slc0_ev_data),
    .cr_valid    (slc0_cr_valid),
    .cr_ready    (slc0_cr_ready),
    .cr_data     (slc0_cr_data),
    .pg_valid    (trk_pg_valid[0]),
    .pg_page     (trk_pg_page[0]),
    .pg_parity   (trk_pg_parity[0]),
    .pg_credit   (trk_pg_credit[0]),
    .ep_flip     (trk_ep_flip[0]),
    .ep_parity   (trk_ep_parity[0]),
    .wk_start    (trk_wk_start[0]),
    .wk_busy     (trk_wk_busy[0]),
    .wk_overflow (trk_wk_overflow[0]),
    .ev_idle     (trk_ev_idle[0]),
    .init_busy   (trk_init_busy[0])
  );

  dlt_tracker u_trk1 (
    .clk         (clk),
    .rst_n       (trk_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:5]),
    .scan_out    (scan_out[9:5]),
    .ev_valid    (slc1_ev_valid),
    .ev_ready    (slc1_ev_ready),
    .ev_data     (slc1_ev_data),
    .cr_valid    (slc1_cr_valid),
    .cr_ready    (slc1_cr_ready),
    .cr_data     (slc1_cr_data),
    .pg_valid    (trk_pg_valid[1]),
    .pg_page     (trk_pg_page[1]),
    .pg_parity   (trk_pg_parity[1]),
    .pg_credit   (trk_pg_credit[1]),
    .ep_flip     (trk_ep_flip[1]),
    .ep_parity   (trk_ep_parity[1]),
    .wk_start    (trk_wk_start[1]),
    .wk_busy     (trk_wk_busy[1]),
    .wk_overflow (trk_wk_overflow[1]),
    .ev_idle     (trk_ev_idle[1]),
    .init_busy   (trk_init_busy[1])
  );

  dlt_tracker u_trk2 (
    .clk         (clk),
    .rst_n       (trk_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[14:10]),
    .scan_out    (scan_out[14:10]),
    .ev_valid    (slc2_ev_valid),
    .ev_ready    (slc2_ev_ready),
    .ev_data     (slc2_ev_data),
    .cr_valid    (slc2_cr_valid),
    .cr_ready    (slc2_cr_ready),
    .cr_data     (slc2_cr_data),
    .pg_valid    (trk_pg_valid[2]),
    .pg_page     (trk_pg_page[2]),
    .pg_parity   (trk_pg_parity[2]),
    .pg_credit   (trk_pg_credit[2]),
    .ep_flip     (trk_ep_flip[2]),
    .ep_parity   (trk_ep_parity[2]),
    .wk_start    (trk_wk_start[2]),
    .wk_busy     (trk_wk_busy[2]),
    .wk_overflow (trk_wk_overflow[2]),
    .ev_idle     (trk_ev_idle[2]),
    .init_busy   (trk_init_busy[2])
  );

  dlt_tracker u_trk3 (
    .clk         (clk),
    .rst_n       (trk_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:15]),
    .scan_out    (scan_out[19:15]),
    .ev_valid    (slc3_ev_valid),
    .ev_ready    (slc3_ev_ready),
    .ev_data     (slc3_ev_data),
    .cr_valid    (slc3_cr_valid),
    .cr_ready    (slc3_cr_ready),
    .cr_data     (slc3_cr_data),
    .pg_valid    (trk_pg_valid[3]),
    .pg_page     (trk_pg_page[3]),
    .pg_parity   (trk_pg_parity[3]),
    .pg_credit   (trk_pg_credit[3]),
    .ep_flip     (trk_ep_flip[3]),
    .ep_parity   (trk_ep_parity[3]),
    .wk_start    (trk_wk_start[3]),
    .wk_busy     (trk_wk_busy[3]),
    .wk_overflow (trk_wk_overflow[3]),
    .ev_idle     (trk_ev_idle[3]),
    .init_busy   (trk_init_busy[3])
  );

  // SPINE REGISTERS AT THE PARTITION PINS
  dlt_spine_port u_port0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .flip            (flip_launch),
    .parity          (epoch[0]),
    .start           (start_launch),
    .credit          (page_credit[0]),
    .page_valid      (page_valid[0]),
    .page            (page[0]),
    .page_parity     (page_parity[0]),
    .walk_busy       (partition_walk_busy[0]),
    .walk_overflow   (walk_overflow[0]),
    .events_idle     (events_idle[0]),
    .init_busy       (partition_init_busy[0]),
    .trk_rst_n       (trk_rst_n[0]),
    .trk_ep_flip     (trk_ep_flip[0]),
    .trk_ep_parity   (trk_ep_parity[0]),
    .trk_wk_start    (trk_wk_start[0]),
    .trk_pg_credit   (trk_pg_credit[0]),
    .trk_pg_valid    (trk_pg_valid[0]),
    .trk_pg_page     (trk_pg_page[0]),
    .trk_pg_parity   (trk_pg_parity[0]),
    .trk_wk_busy     (trk_wk_busy[0]),
    .trk_wk_overflow (trk_wk_overflow[0]),
    .trk_ev_idle     (trk_ev_idle[0]),
    .trk_init_busy   (trk_init_busy[0])
  );

  dlt_spine_port u_port1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .flip            (flip_launch),
    .parity          (epoch[0]),
    .start           (start_launch),
    .credit          (page_credit[1]),
    .page_valid      (page_valid[1]),
    .page            (page[1]),
    .page_parity     (page_parity[1]),
    .walk_busy       (partition_walk_busy[1]),
    .walk_overflow   (walk_overflow[1]),
    .events_idle     (events_idle[1]),
    .init_busy       (partition_init_busy[1]),
    .trk_rst_n       (trk_rst_n[1]),
    .trk_ep_flip     (trk_ep_flip[1]),
    .trk_ep_parity   (trk_ep_parity[1]),
    .trk_wk_start    (trk_wk_start[1]),
    .trk_pg_credit   (trk_pg_credit[1]),
    .trk_pg_valid    (trk_pg_valid[1]),
    .trk_pg_page     (trk_pg_page[1]),
    .trk_pg_parity   (trk_pg_parity[1]),
    .trk_wk_busy     (trk_wk_busy[1]),
    .trk_wk_overflow (trk_wk_overflow[1]),
    .trk_ev_idle     (trk_ev_idle[1]),
    .trk_init_busy   (trk_init_busy[1])
  );

  dlt_spine_port u_port2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .flip            (flip_launch),
    .parity          (epoch[0]),
    .start           (start_launch),
    .credit          (page_credit[2]),
    .page_valid      (page_valid[2]),
    .page            (page[2]),
    .page_parity     (page_parity[2]),
    .walk_busy       (partition_walk_busy[2]),
    .walk_overflow   (walk_overflow[2]),
    .events_idle     (events_idle[2]),
    .init_busy       (partition_init_busy[2]),
    .trk_rst_n       (trk_rst_n[2]),
    .trk_ep_flip     (trk_ep_flip[2]),
    .trk_ep_parity   (trk_ep_parity[2]),
    .trk_wk_start    (trk_wk_start[2]),
    .trk_pg_credit   (trk_pg_credit[2]),
    .trk_pg_valid    (trk_pg_valid[2]),
    .trk_pg_page     (trk_pg_page[2]),
    .trk_pg_parity   (trk_pg_parity[2]),
    .trk_wk_busy     (trk_wk_busy[2]),
    .trk_wk_overflow (trk_wk_overflow[2]),
    .trk_ev_idle     (trk_ev_idle[2]),
    .trk_init_busy   (trk_init_busy[2])
  );

  dlt_spine_port u_port3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .flip            (flip_launch),
    .parity          (epoch[0]),
    .start           (start_launch),
    .credit          (page_credit[3]),
    .page_valid      (page_valid[3]),
    .page            (page[3]),
    .page_parity     (page_parity[3]),
    .walk_busy       (partition_walk_busy[3]),
    .walk_overflow   (walk_overflow[3]),
    .events_idle     (events_idle[3]),
    .init_busy       (partition_init_busy[3]),
    .trk_rst_n       (trk_rst_n[3]),
    .trk_ep_flip     (trk_ep_flip[3]),
    .trk_ep_parity   (trk_ep_parity[3]),
    .trk_wk_start    (trk_wk_start[3]),
    .trk_pg_credit   (trk_pg_credit[3]),
    .trk_pg_valid    (trk_pg_valid[3]),
    .trk_pg_page     (trk_pg_page[3]),
    .trk_pg_parity   (trk_pg_parity[3]),
    .trk_wk_busy     (trk_wk_busy[3]),
    .trk_wk_overflow (trk_wk_overflow[3]),
    .trk_ev_idle     (trk_ev_idle[3]),
    .trk_init_busy   (trk_init_busy[3])
  );

  // EPOCH SEQUENCER
  dlt_epoch_seq u_epoch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (test_enable),
    .flip                (flip),
    .flip_allowed        (flip_allowed),
    .clear_allowed       (clear_allowed),
    .flip_launch         (flip_launch),
    .start_launch        (start_launch),
    .walk_busy_in        (partition_walk_busy),
    .init_busy_in        (partition_init_busy),
    .filter_initializing (filter_initializing),
    .clear_busy          (clear_busy),
    .clear_done          (clear_done),
    .pages_pending       (pages_pending),
    .epoch               (epoch),
    .walk_busy           (walk_busy),
    .init_busy           (init_busy),
    .filter_clear        (filter_clear)
  );

  // PAGE MERGE
  dlt_page_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .page_valid    (page_valid),
    .page          (page),
    .page_parity   (page_parity),
    .credit        (page_credit),
    .insert_valid  (insert_valid),
    .insert_page   (insert_page),
    .insert_parity (insert_parity),
    .pages_pending (merge_pending),
    .idle          (merge_idle)
  );

  assign pages_pending = merge_pending | insert_pending;
  assign pages_idle    = merge_idle & !(|insert_pending);

  // FILTER
  dlt_bloom u_bloom (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .insert_valid   (insert_valid),
    .insert_page    (insert_page),
    .insert_parity  (insert_parity),
    .insert_written (insert_written),
    .insert_pending (insert_pending),
    .clear_start    (clear),
    .clear_parity   (!epoch[0]),
    .initializing   (filter_initializing),
    .clear_busy     (clear_busy),
    .clear_done     (clear_done),
    .lookup_valid   (lookup_valid),
    .lookup_page    (lookup_page),
    .lookup_parity  (lookup_parity),
    .lookup_hit     (lookup_hit)
  );

  // QUERY PORT
  dlt_query u_query (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_sync_n     (core_rst_sync_n),
    .initializing   (filter_initializing),
    .qry_req_valid  (qry_req_valid),
    .qry_req_ready  (qry_req_ready),
    .qry_req_page   (qry_req_page),
    .qry_req_parity (qry_req_parity),
    .qry_rsp_valid  (qry_rsp_valid),
    .qry_rsp_hit    (qry_rsp_hit),
    .lookup_valid   (lookup_valid),
    .lookup_page    (lookup_page),
    .lookup_parity  (lookup_parity),
    .lookup_hit     (lookup_hit)
  );

  // REGISTERS, CORE SIDE
  dlt_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .handshake_rst_n (handshake_rst_n),
    .test_enable     (test_enable),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_code    (request_code),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .response_error  (response_error),
    .flip_allowed    (flip_allowed),
    .clear_allowed   (clear_allowed),
    .flip            (flip),
    .clear           (clear),
    .epoch           (epoch),
    .clear_busy      (clear_busy),
    .init_busy       (init_busy),
    .walk_busy       (walk_busy),
    .walk_overflow   (walk_overflow),
    .events_idle     (events_idle),
    .filter_clear    (filter_clear),
    .pages_idle      (pages_idle),
    .page_inserted   (insert_written),
    .clean_valid     ({slc3_cr_valid, slc2_cr_valid, slc1_cr_valid, slc0_cr_valid}),
    .clean_ready     ({slc3_cr_ready, slc2_cr_ready, slc1_cr_ready, slc0_cr_ready}),
    .query_accepted  (lookup_valid),
    .query_hit       (qry_rsp_hit)
  );

  // APB SLAVE
  dlt_apb u_apb (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .core_rst_n      (core_rst_pclk_n),
    .test_enable     (test_enable),
    .apb_psel        (apb_psel),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[11:2]),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_code    (request_code),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .response_error  (response_error)
  );

endmodule
