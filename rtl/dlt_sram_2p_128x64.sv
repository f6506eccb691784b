// Two-port 128 x 64 memory with a bit-masked write port, for the Bloom filters.
module dlt_sram_2p_128x64 (
  input  logic        clk,
  input  logic        wce,
  input  logic [6:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata,
  input  logic        rce,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  dlt_ram2p_128x64 u_ram (
    .clk       (clk),
    .w_ce_in   (wce),
    .w_addr_in (waddr),
    .w_mask_in (wmask),
    .wd_in     (wdata),
    .r_ce_in   (rce),
    .r_addr_in (raddr),
    .rd_out    (rdata)
  );

endmodule
