// Radix-2 butterfly lane

module butterfly_lane (
  input         clk,
  input         scan_en,
  input         issue_valid,
  input  [4:0]  upper_address,
  input  [4:0]  lower_address,
  input  [3:0]  twiddle_index,
  input  [31:0] upper_data,
  input  [31:0] lower_data,
  output        write_enable,
  output [4:0]  write_upper_address,
  output [4:0]  write_lower_address,
  output [31:0] write_upper_data,
  output [31:0] write_lower_data
);

  // Recode 16 bits into eight radix-4 digits, each {negative, two, one}
  function [23:0] booth;
    input [15:0] value;
    reg [16:0] bits;
    integer digit;
    begin
      bits = {value, 1'b0};
      for (digit = 0; digit < 8; digit = digit + 1) begin
        booth[3*digit+2] = bits[2*digit+2];
        booth[3*digit+1] = bits[2*digit+2] ? !bits[2*digit+1] && !bits[2*digit] : bits[2*digit+1] && bits[2*digit];
        booth[3*digit] = bits[2*digit+1] ^ bits[2*digit];
      end
    end
  endfunction

  // Select one partial-product row, with its sign bit inverted
  function [17:0] row;
    input [15:0] value;
    input [2:0]  digit;
    reg [17:0] magnitude;
    begin
      if (digit[1]) begin
        magnitude = {value[15], value, 1'b0};
      end else if (digit[0]) begin
        magnitude = {{2{value[15]}}, value};
      end else begin
        magnitude = 18'd0;
      end
      row = magnitude ^ {!digit[2], {17{digit[2]}}};
    end
  endfunction

  // Add three rows into a sum row and a carry row
  function [65:0] compress;
    input [32:0] first;
    input [32:0] second;
    input [32:0] third;
    reg [32:0] carry;
    begin
      carry = (first & second) | (first & third) | (second & third);
      compress = {carry[31:0], 1'b0, first ^ second ^ third};
    end
  endfunction

  // Clamp a halved sum to 16 bits
  function [15:0] saturate;
    input [18:0] sum;
    begin
      if (sum[18:16] == 3'b000 || sum[18:16] == 3'b111) begin
        saturate = sum[16:1];
      end else if (sum[18]) begin
        saturate = 16'h8000;
      end else begin
        saturate = 16'h7fff;
      end
    end
  endfunction

  // Look up twiddle factor
  reg [31:0] twiddle;

  always @(*) begin
    case (twiddle_index)
      4'd0:    twiddle = {16'h0000, 16'h7fff};
      4'd1:    twiddle = {16'he707, 16'h7d8a};
      4'd2:    twiddle = {16'hcf04, 16'h7642};
      4'd3:    twiddle = {16'hb8e3, 16'h6a6e};
      4'd4:    twiddle = {16'ha57e, 16'h5a82};
      4'd5:    twiddle = {16'h9592, 16'h471d};
      4'd6:    twiddle = {16'h89be, 16'h30fc};
      4'd7:    twiddle = {16'h8276, 16'h18f9};
      4'd8:    twiddle = {16'h8000, 16'h0000};
      4'd9:    twiddle = {16'h8276, 16'he707};
      4'd10:   twiddle = {16'h89be, 16'hcf04};
      4'd11:   twiddle = {16'h9592, 16'hb8e3};
      4'd12:   twiddle = {16'ha57e, 16'ha57e};
      4'd13:   twiddle = {16'hb8e3, 16'h9592};
      4'd14:   twiddle = {16'hcf04, 16'h89be};
      default: twiddle = {16'he707, 16'h8276};
    endcase
  end

  // Track stage valids
  reg [3:0] valid_q;

  always @(posedge clk) begin
    valid_q <= {valid_q[2:0], issue_valid};
  end

  // Capture operands and recoded twiddle
  wire operand_clk;
  reg [31:0] operand_upper_q;
  reg [31:0] operand_lower_q;
  reg [23:0] twiddle_real_q;
  reg [23:0] twiddle_imag_q;
  reg [9:0]  operand_address_q;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always @(posedge operand_clk) begin
    operand_upper_q <= upper_data;
    operand_lower_q <= lower_data;
    twiddle_real_q <= booth(twiddle[15:0]);
    twiddle_imag_q <= booth(twiddle[31:16]);
    operand_address_q <= {upper_address, lower_address};
  end

  // Multiply in carry-save form: sixteen rows for lower times twiddle, with
  // the imaginary twiddle negated for the real part by flipping digit signs
  wire [15:0] lower_real = operand_lower_q[15:0];
  wire [15:0] lower_imag = operand_lower_q[31:16];
  wire [23:0] twiddle_negated = twiddle_imag_q ^ 24'b100100100100100100100100;
  wire [4*33-1:0] carry_save;

  genvar part;
  genvar digit;
  genvar group;

  generate
    for (part = 0; part < 2; part = part + 1) begin : g_part
      wire [23:0] real_digits = part == 0 ? twiddle_real_q : twiddle_imag_q;
      wire [23:0] imag_digits = part == 0 ? twiddle_negated : twiddle_real_q;
      wire [33*18-1:0] rows;
      wire [33*12-1:0] level1;
      wire [33*8-1:0]  level2;
      wire [33*6-1:0]  level3;
      wire [33*4-1:0]  level4;
      wire [33*3-1:0]  level5;
      wire [33*2-1:0]  level6;

      // Place rows. The digit signs complete the negated rows, and the
      // constant replaces the sign extension of all sixteen.
      for (digit = 0; digit < 8; digit = digit + 1) begin : g_row
        assign rows[33*digit +: 33] = {15'd0, row(lower_real, real_digits[3*digit +: 3])} << (2 * digit);
        assign rows[33*(digit+8) +: 33] = {15'd0, row(lower_imag, imag_digits[3*digit +: 3])} << (2 * digit);
      end

      assign rows[33*16 +: 33] = {18'h15558, 15'd0} | {17'd0, 1'b0, real_digits[23], 1'b0, real_digits[20], 1'b0, real_digits[17], 1'b0, real_digits[14],
                                                       1'b0, real_digits[11], 1'b0, real_digits[8], 1'b0, real_digits[5], 1'b0, real_digits[2]};
      assign rows[33*17 +: 33] = {17'd0, 1'b0, imag_digits[23], 1'b0, imag_digits[20], 1'b0, imag_digits[17], 1'b0, imag_digits[14],
                                  1'b0, imag_digits[11], 1'b0, imag_digits[8], 1'b0, imag_digits[5], 1'b0, imag_digits[2]};

      // Compress eighteen rows to two
      for (group = 0; group < 6; group = group + 1) begin : g_level1
        assign level1[66*group +: 66] = compress(rows[99*group +: 33], rows[99*group+33 +: 33], rows[99*group+66 +: 33]);
      end

      for (group = 0; group < 4; group = group + 1) begin : g_level2
        assign level2[66*group +: 66] = compress(level1[99*group +: 33], level1[99*group+33 +: 33], level1[99*group+66 +: 33]);
      end

      for (group = 0; group < 2; group = group + 1) begin : g_level3
        assign level3[66*group +: 66] = compress(level2[99*group +: 33], level2[99*group+33 +: 33], level2[99*group+66 +: 33]);
      end

      assign level3[33*4 +: 66] = level2[33*6 +: 66];

      for (group = 0; group < 2; group = group + 1) begin : g_level4
        assign level4[66*group +: 66] = compress(level3[99*group +: 33], level3[99*group+33 +: 33], level3[99*group+66 +: 33]);
      end

      assign level5[0 +: 66] = compress(level4[0 +: 33], level4[33 +: 33], level4[66 +: 33]);
      assign level5[66 +: 33] = level4[99 +: 33];
      assign level6 = compress(level5[0 +: 33], level5[33 +: 33], level5[66 +: 33]);
      assign carry_save[66*part +: 66] = level6;
    end
  endgenerate

  wire product_clk;
  reg [32:0] real_sum_q;
  reg [32:0] real_carry_q;
  reg [32:0] imag_sum_q;
  reg [32:0] imag_carry_q;
  reg [31:0] product_upper_q;
  reg [9:0]  product_address_q;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_q[0]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always @(posedge product_clk) begin
    real_sum_q <= carry_save[32:0];
    real_carry_q <= carry_save[65:33];
    imag_sum_q <= carry_save[98:66];
    imag_carry_q <= carry_save[131:99];
    product_upper_q <= operand_upper_q;
    product_address_q <= operand_address_q;
  end

  // Resolve the carries. The low 15 bits only matter through whether they
  // are all zero, which the carry-save form shows without an adder.
  wire real_exact = (real_sum_q[14:0] ^ real_carry_q[14:0]) == {real_sum_q[13:0] | real_carry_q[13:0], 1'b0};
  wire imag_exact = (imag_sum_q[14:0] ^ imag_carry_q[14:0]) == {imag_sum_q[13:0] | imag_carry_q[13:0], 1'b0};

  wire [32:0] rotated_real = real_sum_q + real_carry_q;
  wire [32:0] rotated_imag = imag_sum_q + imag_carry_q;

  wire rotate_clk;
  reg [17:0] rotated_real_q;
  reg [17:0] rotated_imag_q;
  reg        real_exact_q;
  reg        imag_exact_q;
  reg [31:0] rotate_upper_q;
  reg [9:0]  rotate_address_q;

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (valid_q[1]),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always @(posedge rotate_clk) begin
    rotated_real_q <= rotated_real[32:15];
    rotated_imag_q <= rotated_imag[32:15];
    real_exact_q <= real_exact;
    imag_exact_q <= imag_exact;
    rotate_upper_q <= product_upper_q;
    rotate_address_q <= product_address_q;
  end

  // Add, halve with rounding and saturate, on bits 32:15 of the rotated value
  wire [18:0] upper_real = {{3{rotate_upper_q[15]}}, rotate_upper_q[15:0]};
  wire [18:0] upper_imag = {{3{rotate_upper_q[31]}}, rotate_upper_q[31:16]};
  wire [18:0] rotated_real_high = {rotated_real_q[17], rotated_real_q};
  wire [18:0] rotated_imag_high = {rotated_imag_q[17], rotated_imag_q};

  wire [18:0] sum_upper_real = upper_real + rotated_real_high + 19'd1;
  wire [18:0] sum_upper_imag = upper_imag + rotated_imag_high + 19'd1;
  wire [18:0] sum_lower_real = upper_real + ~rotated_real_high + {17'd0, real_exact_q, !real_exact_q};
  wire [18:0] sum_lower_imag = upper_imag + ~rotated_imag_high + {17'd0, imag_exact_q, !imag_exact_q};

  wire result_clk;
  reg [31:0] result_upper_q;
  reg [31:0] result_lower_q;
  reg [9:0]  result_address_q;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_q[2]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    result_upper_q <= {saturate(sum_upper_imag), saturate(sum_upper_real)};
    result_lower_q <= {saturate(sum_lower_imag), saturate(sum_lower_real)};
    result_address_q <= rotate_address_q;
  end

  // Write back
  assign write_enable = valid_q[3];
  assign write_upper_address = result_address_q[9:5];
  assign write_lower_address = result_address_q[4:0];
  assign write_upper_data = result_upper_q;
  assign write_lower_data = result_lower_q;

endmodule
