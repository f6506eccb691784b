// Query port registers and the fixed-latency response pipeline.
module dlt_query (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        initializing,

  // PORT
  input  logic        qry_req_valid,
  output logic        qry_req_ready,
  input  logic [35:0] qry_req_page,
  input  logic        qry_req_parity,
  output logic        qry_rsp_valid,
  output logic        qry_rsp_hit,

  // FILTER
  output logic        lookup_valid,
  output logic [35:0] lookup_page,
  output logic        lookup_parity,
  input  logic        lookup_hit
);

  logic ready;
  logic read_valid;
  logic bit_valid;

  // REQUEST
  // The port is masked with the synchronized reset, so that no request is
  // taken at the edge at which the reset clears the lookup. The mask skips
  // the test-mode bypass, so that the port still changes only at clk edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      ready        <= !initializing;
      lookup_valid <= qry_req_valid & qry_req_ready;
    end
  end

  assign qry_req_ready = ready & rst_sync_n;

  always_ff @(posedge clk) begin
    lookup_page   <= qry_req_page;
    lookup_parity <= qry_req_parity;
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      bit_valid     <= 1'b0;
      qry_rsp_valid <= 1'b0;
      qry_rsp_hit   <= 1'b0;
    end else begin
      read_valid    <= lookup_valid;
      bit_valid     <= read_valid;
      qry_rsp_valid <= bit_valid;
      qry_rsp_hit   <= bit_valid & lookup_hit;
    end
  end

endmodule
