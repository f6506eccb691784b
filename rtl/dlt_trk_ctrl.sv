// Reset pipeline, spine input registers, bank phase and memory initialisation of a tracker partition.
module dlt_trk_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // SPINE INPUTS
  input  logic       ep_flip,
  input  logic       ep_parity,
  input  logic       wk_start,
  input  logic       pg_credit,

  // PARTITION CONTROL
  output logic       reset_n,             // internal synchronous reset
  output logic       flip,
  output logic       flip_parity,
  output logic       start,
  output logic       credit,
  output logic       parity,              // loaded with the banks' parity
  output logic       merge_parity,        // parity of the operations that merged in the last cycle
  output logic       close,               // last entry of the closing epoch has reached the log
  output logic       phase,
  output logic       init_busy,
  output logic [7:0] init_row,

  // STATUS
  input  logic       idle,
  output logic       ev_idle
);

  logic       reset_stage;
  logic [1:0] flip_delay;

  // RESET PIPELINE
  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    reset_n     <= reset_stage;
  end

  // SPINE INPUT REGISTERS
  always_ff @(posedge clk) begin
    flip        <= ep_flip;
    flip_parity <= ep_parity;
    start       <= wk_start;
    credit      <= pg_credit;
  end

  // EPOCH
  // The banks load their parity one edge after the input register. Their
  // last operations of the closing epoch merge in the cycle before, and the
  // log registers those entries once more before it packs them, so the log
  // closes three cycles after the flip is captured.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity     <= 1'b0;
      flip_delay <= '0;
      close      <= 1'b0;
    end else begin
      if (flip) begin
        parity <= flip_parity;
      end
      flip_delay <= {flip_delay[0], flip};
      close      <= flip_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    merge_parity <= parity;
  end

  // BANK PHASE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // MEMORY INITIALISATION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_busy <= 1'b1;
      init_row  <= '0;
    end else if (init_busy) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hff) begin
        init_busy <= 1'b0;
      end
    end
  end

  // IDLE STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_idle <= 1'b0;
    end else begin
      ev_idle <= idle;
    end
  end

endmodule
