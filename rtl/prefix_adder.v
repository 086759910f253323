// Parallel-prefix adder

module prefix_adder #(
  parameter WIDTH = 17
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  output wire [WIDTH-1:0] sum
);

  localparam LEVELS = $clog2(WIDTH);

  // Generate and propagate of each level, bit 0 of the carry-in side first
  wire [WIDTH-1:0] generate_bits [0:LEVELS];
  wire [WIDTH-1:0] propagate_bits [0:LEVELS];

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // Combine spans of 1, 2, 4 and so on (Kogge-Stone)
  genvar level;
  genvar position;

  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      for (position = 0; position < WIDTH; position = position + 1) begin : g_position
        if (position >= (1 << level)) begin : g_combine
          assign generate_bits[level+1][position] = generate_bits[level][position] | (propagate_bits[level][position] & generate_bits[level][position-(1<<level)]);
          assign propagate_bits[level+1][position] = propagate_bits[level][position] & propagate_bits[level][position-(1<<level)];
        end else begin : g_pass
          assign generate_bits[level+1][position] = generate_bits[level][position];
          assign propagate_bits[level+1][position] = propagate_bits[level][position];
        end
      end
    end
  endgenerate

  // Form each sum bit from its own propagate and the carry into it
  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
