// Core side of the APB registers: command execution, status and counters.
module dlt_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,     // core or APB reset
  input  logic        test_enable,

  // ACCESS FROM THE APB SIDE
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [2:0]  request_code,        // register index, or command for a write
  output logic        response_toggle,
  output logic [31:0] response_data,
  output logic        response_error,

  // COMMANDS
  input  logic        flip_allowed,
  input  logic        clear_allowed,
  output logic        flip,
  output logic        clear,

  // STATUS
  input  logic [31:0] epoch,
  input  logic        clear_busy,
  input  logic        init_busy,
  input  logic [3:0]  walk_busy,
  input  logic [3:0]  walk_overflow,
  input  logic [3:0]  events_idle,
  input  logic [1:0]  filter_clear,
  input  logic        pages_idle,

  // COUNTED EVENTS
  input  logic        page_inserted,
  input  logic [3:0]  clean_valid,
  input  logic [3:0]  clean_ready,
  input  logic        query_accepted,
  input  logic        query_hit
);

  localparam logic [2:0] REG_STATUS  = 3'd2;
  localparam logic [2:0] REG_EPOCH   = 3'd3;
  localparam logic [2:0] REG_PAGES   = 3'd4;
  localparam logic [2:0] REG_CLEANS  = 3'd5;
  localparam logic [2:0] REG_QUERIES = 3'd6;

  logic        request_sync;
  logic        request_seen;
  logic        request_new;
  logic        command_valid;
  logic        command_write;
  logic [2:0]  command_code;
  logic        clear_counters;
  logic        refused;
  logic [31:0] read_data;
  logic [31:0] status;
  logic        response_clk;

  logic [3:0]  clean_fire;
  logic [2:0]  clean_count;
  logic [31:0] pages;
  logic [31:0] cleans;
  logic [31:0] queries;
  logic [31:0] hits;

  // REQUEST CROSSING
  dlt_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign request_new = request_sync ^ request_seen;

  // The held access is stable on the APB side until the response returns,
  // so it is sampled only in the cycle that the synchronized toggle marks.
  always_ff @(posedge clk) begin
    if (request_new) begin
      command_write <= request_write;
      command_code  <= request_code;
    end
  end

  // A command runs in the cycle after its toggle is seen, so one seen before
  // this side sees an APB reset still runs, and its response is lost.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= request_new;
    end
  end

  // EXECUTION
  assign flip           = command_valid & command_write & command_code[0] & flip_allowed;
  assign clear          = command_valid & command_write & command_code[1] & clear_allowed;
  assign clear_counters = command_valid & command_write & command_code[2];
  assign refused        = command_write & ((command_code[0] & !flip_allowed) | (command_code[1] & !clear_allowed));

  assign status = {13'd0, pages_idle, filter_clear, events_idle, walk_overflow, walk_busy,
                   1'b0, init_busy, clear_busy, epoch[0]};

  // Only reads of STATUS to HITS come across, so HITS takes the default.
  always_comb begin
    case (command_code)
      REG_STATUS:  read_data = status;
      REG_EPOCH:   read_data = epoch;
      REG_PAGES:   read_data = pages;
      REG_CLEANS:  read_data = cleans;
      REG_QUERIES: read_data = queries;
      default:     read_data = hits;
    endcase
  end

  // RESPONSE
  dlt_clock_gate u_response_gate (
    .clk     (clk),
    .en      (command_valid),
    .test_en (test_enable),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data  <= read_data;
    response_error <= refused;
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      response_toggle <= 1'b0;
    end else if (command_valid) begin
      response_toggle <= !response_toggle;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_fire <= '0;
    end else begin
      clean_fire <= clean_valid & clean_ready;
    end
  end

  assign clean_count = 3'(clean_fire[0]) + 3'(clean_fire[1]) + 3'(clean_fire[2]) + 3'(clean_fire[3]);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      pages   <= '0;
      cleans  <= '0;
      queries <= '0;
      hits    <= '0;
    end else begin
      pages   <= pages + 32'(page_inserted);
      cleans  <= cleans + 32'(clean_count);
      queries <= queries + 32'(query_accepted);
      hits    <= hits + 32'(query_hit);
    end
  end

endmodule
