// Memory test compare

module vpa_memory_compare #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] data,
  input  logic             expected_even,
  input  logic             expected_odd,
  output logic             mismatch
);

  logic [WIDTH-1:0] expected;

  // Every expected word has one value on the even bits and one on the odd bits
  for (genvar i = 0; i < WIDTH; i += 2) begin : pattern
    assign expected[i] = expected_even;
    assign expected[i + 1] = expected_odd;
  end

  // Load each captured bit once, since the capture registers start the vector pipeline's second stage
  assign mismatch = ~&(data ~^ expected);

endmodule
