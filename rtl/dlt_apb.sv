// APB3 slave on pclk, forwarding core register accesses to the clk domain.
module dlt_apb (
  input  logic        pclk,
  input  logic        rst_n,               // APB reset
  input  logic        core_rst_n,          // core reset, seen on pclk
  input  logic        test_enable,

  // APB
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // ACCESS TO THE CORE
  output logic        request_toggle,
  output logic        request_write,
  output logic [2:0]  request_code,
  input  logic        response_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] ID_VALUE     = 32'h444C5401;
  localparam logic [31:0] STATUS_RESET = 32'h00000008;

  localparam logic [2:0] REG_ID     = 3'd0;
  localparam logic [2:0] REG_CMD    = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        handshake_rst_n;
  logic        response_sync;
  logic        setup;
  logic        in_range;
  logic [2:0]  index;
  logic        command_known;
  logic        forward;
  logic        local_error;
  logic [31:0] local_data;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        data_clk;

  assign handshake_rst_n = rst_n & core_rst_n;

  // DECODE
  // An access is taken in its setup phase, or in its access phase when the
  // setup phase fell into the last cycles of the reset synchronizer.
  assign setup         = apb_psel;
  assign in_range      = apb_paddr[11:5] == '0;
  assign index         = apb_paddr[4:2];
  assign command_known = apb_pwdata == 32'd1 || apb_pwdata == 32'd2 || apb_pwdata == 32'd4;

  always_comb begin
    forward     = 1'b0;
    local_error = 1'b1;
    local_data  = '0;
    if (in_range) begin
      if (index == REG_ID) begin
        local_error = apb_pwrite;
        local_data  = ID_VALUE;
      end else if (index == REG_CMD) begin
        local_error = apb_pwrite;
        forward     = apb_pwrite & command_known & core_rst_n;
      end else if (!apb_pwrite) begin
        if (!core_rst_n && index == REG_STATUS) begin
          local_error = 1'b0;
          local_data  = STATUS_RESET;
        end
        forward = core_rst_n;
      end
    end
  end

  // REQUEST
  always_ff @(posedge pclk) begin
    if (setup && state == IDLE && forward) begin
      request_write <= apb_pwrite;
      request_code  <= apb_pwrite ? apb_pwdata[2:0] : index;
    end
  end

  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      request_toggle <= 1'b0;
    end else if (setup && state == IDLE && forward) begin
      request_toggle <= !request_toggle;
    end
  end

  dlt_sync u_response_sync (
    .clk   (pclk),
    .rst_n (handshake_rst_n),
    .d     (response_toggle),
    .q     (response_sync)
  );

  // TRANSFER STATE
  // A core reset ends a waiting access with an error before the crossing
  // is looked at, because the reset also clears both toggles.
  always_comb begin
    answer       = 1'b0;
    answer_error = 1'b0;
    answer_data  = '0;
    case (state)
      IDLE: begin
        answer       = setup & !forward;
        answer_error = local_error;
        answer_data  = local_error ? 32'd0 : local_data;
      end
      WAIT: begin
        if (!core_rst_n) begin
          answer       = 1'b1;
          answer_error = 1'b1;
        end else if (response_sync == request_toggle) begin
          answer       = 1'b1;
          answer_error = response_error;
          answer_data  = (response_error || request_write) ? 32'd0 : response_data;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state       <= IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (setup && forward) begin
            state <= WAIT;
          end else if (setup) begin
            state <= DONE;
          end
        end
        WAIT: begin
          if (answer) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      apb_pready  <= answer;
      apb_pslverr <= answer & answer_error;
    end
  end

  // READ DATA
  dlt_clock_gate u_data_gate (
    .clk     (pclk),
    .en      (answer | state == DONE | !rst_n),
    .test_en (test_enable),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n || !answer) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= answer_data;
    end
  end

endmodule
