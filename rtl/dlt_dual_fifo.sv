// Register queue that takes up to two entries a cycle and gives one.
module dlt_dual_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16                // power of two
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_en,
  input  logic                   push_first,
  input  logic                   push_second,   // only together with push_first
  input  logic [WIDTH-1:0]       first_data,
  input  logic [WIDTH-1:0]       second_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] next_write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [WIDTH-1:0]         entry [DEPTH];

  // POINTERS
  assign next_write_pointer = write_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push_first) + POINTER_WIDTH'(push_second);
      read_pointer  <= read_pointer + POINTER_WIDTH'(pop);
      count         <= count + COUNT_WIDTH'(push_first) + COUNT_WIDTH'(push_second) - COUNT_WIDTH'(pop);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic first_here;
    logic second_here;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign first_here  = push_first & (write_pointer == POINTER_WIDTH'(i));
    assign second_here = push_second & (next_write_pointer == POINTER_WIDTH'(i));

    dlt_clock_gate u_gate (
      .clk     (clk),
      .en      (first_here | second_here),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= first_here ? first_data : second_data;
    end

    assign entry[i] = value;
  end

  assign head = entry[read_pointer];

endmodule
