// Two-flop synchronizer for an active-low reset, bypassed in test mode.
module dlt_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_sync_n                 // never bypassed
);

  // Assertion is synchronous too, so that ready and valid outputs fall only
  // just after a clock edge and never glitch into a neighbour's setup window.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n  = test_mode ? rst_in_n : stage2;
  assign rst_sync_n = stage2;

endmodule
