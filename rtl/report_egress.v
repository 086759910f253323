// Report FIFO and output register

module report_egress (
  input             clk,
  input             reset,
  input             scan_en,
  input             push,
  input      [63:0] push_data,
  input             report_ready,
  output reg        report_valid,
  output reg [63:0] report_data,
  output     [4:0]  free_entries
);

  reg [3:0] write_pointer_q;
  reg [3:0] read_pointer_q;
  reg [4:0] count_q;

  // Store pushed reports
  wire [64*16-1:0] entries;

  genvar entry;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      wire entry_clk;
      reg [63:0] value_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer_q == entry),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        value_q <= push_data;
      end

      assign entries[64*entry +: 64] = value_q;
    end
  endgenerate

  // Refill the output register when it is empty or taken
  wire pop = count_q != 5'd0 && (!report_valid || report_ready);

  always @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
      count_q <= 5'd0;
      report_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      count_q <= count_q + push - pop;
      if (pop) begin
        report_valid <= 1'b1;
      end else if (report_ready) begin
        report_valid <= 1'b0;
      end
    end
  end

  wire output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    report_data <= entries[64*read_pointer_q +: 64];
  end

  assign free_entries = 5'd16 - count_q;

endmodule
