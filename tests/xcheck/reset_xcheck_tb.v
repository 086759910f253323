// Four-state reset check
`timescale 1ns/1ps

module reset_xcheck_tb;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg          tone_valid = 1'b0;
  reg  [63:0]  tone_data = 64'd0;
  reg          report_ready = 1'b1;
  reg          fh_in_valid = 1'b0;
  reg  [255:0] fh_in_data = 256'd0;
  reg  [11:0]  apb_addr = 12'd0;
  reg          apb_sel = 1'b0;
  reg          apb_enable = 1'b0;
  reg          apb_write = 1'b0;
  reg  [31:0]  apb_wdata = 32'd0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire         tone_ready;
  wire         report_valid;
  wire [63:0]  report_data;
  wire         fh_out_valid;
  wire [255:0] fh_out_data;
  wire [31:0]  apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire [15:0]  scan_out;

  integer cycle;
  integer errors;

  nprach dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tone_valid   (tone_valid),
    .tone_ready   (tone_ready),
    .tone_data    (tone_data),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_data  (report_data),
    .fh_in_valid  (fh_in_valid),
    .fh_in_data   (fh_in_data),
    .fh_out_valid (fh_out_valid),
    .fh_out_data  (fh_out_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run the core clock at 889 ps and the APB clock at 10 ns
  always #0.4445 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // Check the control outputs on every core clock edge
  task check_outputs;
    begin
      // Leave out scan_out, which carries the last flop of each chain in the netlist
      if (^{tone_ready, report_valid, fh_out_valid} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("xcheck: unknown control output at cycle %0d: tone_ready=%b report_valid=%b fh_out_valid=%b", cycle, tone_ready, report_valid, fh_out_valid);
      end
    end
  endtask

  task check_apb;
    begin
      if (^{apb_ready, apb_slverr} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("xcheck: unknown APB control output: apb_ready=%b apb_slverr=%b", apb_ready, apb_slverr);
      end
    end
  endtask

  // Read one register over APB and require known data
  task apb_read(input [11:0] address);
    integer wait_cycles;
    begin
      @(posedge pclk);
      apb_addr <= address;
      apb_sel <= 1'b1;
      apb_write <= 1'b0;
      @(posedge pclk);
      apb_enable <= 1'b1;
      wait_cycles = 0;
      @(posedge pclk);
      while (apb_ready !== 1'b1 && wait_cycles < 64) begin
        check_apb;
        wait_cycles = wait_cycles + 1;
        @(posedge pclk);
      end
      if (apb_ready !== 1'b1 || ^apb_rdata === 1'bx || apb_slverr !== 1'b0) begin
        errors = errors + 1;
        $display("xcheck: read of 0x%03x gave ready=%b slverr=%b data=%h", address, apb_ready, apb_slverr, apb_rdata);
      end
      apb_sel <= 1'b0;
      apb_enable <= 1'b0;
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    $display("xcheck: both resets low from an unknown start, checking from the fourth core cycle");
    repeat (4) @(posedge clk);
    while (presetn === 1'b0) begin
      @(posedge clk);
      cycle = cycle + 1;
      check_outputs;
      if (cycle == 90) begin
        rst_n <= 1'b1;
        presetn <= 1'b1;
        $display("xcheck: resets released after 90 core cycles");
      end
    end
    repeat (2000) begin
      @(posedge clk);
      cycle = cycle + 1;
      check_outputs;
    end
    $display("xcheck: reading STATUS and the counters");
    apb_read(12'h004);
    apb_read(12'h040);
    apb_read(12'h048);
    check_apb;
    if (errors == 0) begin
      $display("xcheck: no unknown control output after reset");
      $display("1 passed, 0 failed");
    end else begin
      $display("xcheck: %0d unknown values after reset", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
