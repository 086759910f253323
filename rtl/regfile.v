// Transform register file

module regfile #(
  parameter LANES = 2
) (
  input                          clk,
  input                          scan_en,
  input  [(2*LANES+2)*5-1:0]     read_address,
  output [(2*LANES+2)*32-1:0]    read_data,
  input  [2*LANES+1:0]           write_enable,
  input  [(2*LANES+2)*5-1:0]     write_address,
  input  [(2*LANES+2)*32-1:0]    write_data
);

  localparam PORTS = 2 * LANES + 2;

  wire [32*32-1:0] entries;

  genvar entry;
  genvar port;

  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : g_entry
      wire [PORTS-1:0] hit;
      wire [32*PORTS-1:0] masked;
      reg [31:0] value;
      integer index;
      wire gated_clk;
      reg [31:0] value_q;

      // Decode write ports
      for (port = 0; port < PORTS; port = port + 1) begin : g_hit
        assign hit[port] = write_enable[port] & (write_address[5*port +: 5] == entry);
        assign masked[32*port +: 32] = {32{hit[port]}} & write_data[32*port +: 32];
      end

      // Merge write ports. The schedule never lets two of them hit one
      // entry, so an OR is enough.
      always @(*) begin
        value = 32'd0;
        for (index = 0; index < PORTS; index = index + 1) begin
          value = value | masked[32*index +: 32];
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (|hit),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        value_q <= value;
      end

      assign entries[32*entry +: 32] = value_q;
    end

    // Select read ports
    for (port = 0; port < PORTS; port = port + 1) begin : g_read
      assign read_data[32*port +: 32] = entries[32*read_address[5*port +: 5] +: 32];
    end
  endgenerate

endmodule
