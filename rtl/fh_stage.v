// Fronthaul register stage

module fh_stage (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [255:0] in_data,
  output wire         out_valid,
  output wire [255:0] out_data
);

  wire data_clk;
  reg  valid_q;
  reg  [255:0] data_q;

  // Load data only with valid
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always @(posedge data_clk) begin
    data_q <= in_data;
  end

  always @(posedge clk) begin
    valid_q <= in_valid;
  end

  assign out_valid = valid_q;
  assign out_data = data_q;

endmodule
