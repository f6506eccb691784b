// Epoch number, flip broadcast and the conditions for flip and clear commands.
module dlt_epoch_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // COMMANDS
  input  logic        flip,               // accepted flip, registered here
  output logic        flip_allowed,
  output logic        clear_allowed,

  // PARTITIONS
  output logic        flip_launch,
  output logic        start_launch,
  input  logic [3:0]  walk_busy_in,
  input  logic [3:0]  init_busy_in,

  // FILTER
  input  logic        filter_initializing,
  input  logic        clear_busy,
  input  logic [1:0]  clear_done,
  input  logic [1:0]  pages_pending,      // per parity, at the top

  // STATUS
  output logic [31:0] epoch,
  output logic [3:0]  walk_busy,
  output logic        init_busy,
  output logic [1:0]  filter_clear
);

  logic       epoch_clk;
  logic [3:0] start_delay;
  logic [3:0] walk_pending;
  logic       next_parity;
  logic       any_walk_busy;

  // EPOCH REGISTER
  dlt_clock_gate u_epoch_gate (
    .clk     (clk),
    .en      (flip | !rst_n),
    .test_en (test_enable),
    .gclk    (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else begin
      epoch <= epoch + 32'd1;
    end
  end

  // FLIP AND WALK START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_launch <= 1'b0;
      start_delay <= '0;
    end else begin
      flip_launch <= flip;
      start_delay <= {start_delay[2:0], flip_launch};
    end
  end

  assign start_launch = start_delay[3];

  // WALK BUSY
  // The pending bit covers the cycles between the flip and the partition's
  // own busy flag reaching the spine, so that a status read never sees an
  // idle walker for a flip that has already been answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_pending <= '0;
    end else if (flip) begin
      walk_pending <= '1;
    end else begin
      walk_pending <= walk_pending & ~walk_busy_in;
    end
  end

  assign walk_busy = walk_pending | walk_busy_in;

  // FILTER CLEAR FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_clear <= 2'b10;
    end else begin
      filter_clear[0] <= (filter_clear[0] & !(flip & next_parity == 1'b0)) | clear_done[0];
      filter_clear[1] <= (filter_clear[1] & !(flip & next_parity == 1'b1)) | clear_done[1];
    end
  end

  // COMMAND CONDITIONS
  assign next_parity   = !epoch[0];
  assign any_walk_busy = |walk_busy;
  assign init_busy     = filter_initializing | (|init_busy_in);
  assign flip_allowed  = !init_busy && !clear_busy && !any_walk_busy && filter_clear[next_parity];
  assign clear_allowed = !init_busy && !clear_busy && !any_walk_busy && !pages_pending[next_parity];

endmodule
