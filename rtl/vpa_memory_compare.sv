// Memory test compare

module vpa_memory_compare #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] data,
  input  logic             expected_even,
  input  logic             expected_odd,
  output logic             mismatch
);

  logic [WIDTH/2-1:0] even_bits;
  logic [WIDTH/2-1:0] odd_bits;

  // Split the word by bit parity
  for (genvar i = 0; i < WIDTH / 2; i++) begin : split
    assign even_bits[i] = data[2 * i];
    assign odd_bits[i] = data[2 * i + 1];
  end

  // Every expected word has one value on the even bits and one on the odd bits, so an AND and an OR of each
  // parity decide the compare, which costs half the area of a compare bit by bit
  assign mismatch = (expected_even ? ~&even_bits : |even_bits) | (expected_odd ? ~&odd_bits : |odd_bits);

endmodule
