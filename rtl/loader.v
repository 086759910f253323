// Candidate loader

module loader (
  input          clk,
  input          reset,
  input          prefetch_start,
  input  [2:0]   prefetch_cell,
  input  [5:0]   prefetch_preamble,
  output [5:0]   load_select,
  output         load_write,
  output [7:0]   load_address,
  input  [127:0] load_data,
  input          pair_write,
  input  [3:0]   pair_index,
  output [1:0]   write_enable,
  output [9:0]   write_address,
  output [63:0]  write_data
);

  // Read and clear three words
  reg [5:0] select_q;
  reg       write_q;
  reg [7:0] address_q;
  reg [1:0] remaining_q;

  always @(posedge clk) begin
    if (reset) begin
      select_q <= 6'd0;
    end else if (prefetch_start) begin
      select_q <= 6'd1 << prefetch_cell;
    end else if (write_q && remaining_q == 2'd0) begin
      select_q <= 6'd0;
    end
  end

  always @(posedge clk) begin
    if (prefetch_start) begin
      write_q <= 1'b0;
      address_q <= {1'b0, prefetch_preamble, 1'b0} + {2'b00, prefetch_preamble};
      remaining_q <= 2'd2;
    end else if (!write_q) begin
      write_q <= 1'b1;
    end else if (remaining_q != 2'd0) begin
      write_q <= 1'b0;
      address_q <= address_q + 8'd1;
      remaining_q <= remaining_q - 2'd1;
    end
  end

  assign load_select = select_q;
  assign load_write = write_q;
  assign load_address = address_q;

  // Capture read words two cycles after each read
  reg [1:0]   read_delay_q;
  reg [383:0] words_q;

  always @(posedge clk) begin
    read_delay_q <= {read_delay_q[0], select_q != 6'd0 && !write_q};
    if (read_delay_q[1]) begin
      words_q <= {load_data, words_q[383:128]};
    end
  end

  // Write bins in bit-reversed order. Odd entries only take zeros.
  wire [3:0] bin_number = {pair_index[0], pair_index[1], pair_index[2], pair_index[3]};
  wire [31:0] bin_value = bin_number < 4'd12 ? words_q[32*bin_number +: 32] : 32'd0;

  assign write_enable = {2{pair_write}};
  assign write_address = {pair_index, 1'b1, pair_index, 1'b0};
  assign write_data = {32'd0, bin_value};

endmodule
