// Scan flush through every chain
`timescale 1ns/1ps

module scan_flush_tb;

  // Chain lengths, written by the run script from the stitch order
  `include "scan_chains.vh"

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;
  wire         tone_ready;
  wire         report_valid;
  wire [63:0]  report_data;
  wire         fh_out_valid;
  wire [255:0] fh_out_data;
  wire [31:0]  apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

  reg  [4095:0] sent [0:15];
  reg  [15:0]   lfsr [0:15];
  integer chain;
  integer cycle;
  integer errors;
  integer checked [0:15];

  nprach dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .tone_valid   (1'b0),
    .tone_ready   (tone_ready),
    .tone_data    (64'd0),
    .report_valid (report_valid),
    .report_ready (1'b0),
    .report_data  (report_data),
    .fh_in_valid  (1'b0),
    .fh_in_data   (256'd0),
    .fh_out_valid (fh_out_valid),
    .fh_out_data  (fh_out_data),
    .pclk         (pclk),
    .presetn      (1'b1),
    .apb_addr     (12'd0),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_wdata    (32'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    errors = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      lfsr[chain] = 16'hace1 + chain * 16'h1357;
      sent[chain] = 4096'd0;
      checked[chain] = 0;
    end
    $display("scan: shifting %0d cycles at 10 ns on both clocks", SHIFT_CYCLES);
    for (cycle = 0; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin
      // Apply the next bit of each chain's pattern
      for (chain = 0; chain < 16; chain = chain + 1) begin
        scan_in[chain] = lfsr[chain][0];
        sent[chain] = {sent[chain][4094:0], lfsr[chain][0]};
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      #4;
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
      #1;

      // Compare each output with the bit applied a chain length earlier, inverted once for each flop
      for (chain = 0; chain < 16; chain = chain + 1) begin
        if (cycle >= chain_length(chain) - 1) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== (sent[chain][chain_length(chain) - 1] ^ chain_length(chain) % 2)) begin
            errors = errors + 1;
            if (errors < 20)
              $display("scan: chain %0d of %0d flops gave %b at cycle %0d, expected %b", chain, chain_length(chain), scan_out[chain], cycle, sent[chain][chain_length(chain) - 1] ^ chain_length(chain) % 2);
          end
        end
      end
    end
    for (chain = 0; chain < 16; chain = chain + 1)
      $display("scan: chain %0d, %0d flops, %0d bits compared", chain, chain_length(chain), checked[chain]);
    if (errors == 0) begin
      $display("scan: every chain flushed its pattern");
      $display("1 passed, 0 failed");
    end else begin
      $display("scan: %0d mismatches", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
