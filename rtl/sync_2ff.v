// Two-flop synchronizer

module sync_2ff (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg meta_q;
  reg sync_q;

  always @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
