// Tuolumne-NPRACH testbench

`timescale 1ns/1ps

module nprach_tb;
  import nprach_bench::*;

  // Ports
  logic clk;
  logic rst_n;
  logic tone_valid;
  logic tone_ready;
  logic [63:0] tone_data;
  logic report_valid;
  logic report_ready;
  logic [63:0] report_data;
  logic fh_in_valid;
  logic [255:0] fh_in_data;
  logic fh_out_valid;
  logic [255:0] fh_out_data;
  logic pclk;
  logic presetn;
  logic [11:0] apb_addr;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  nprach dut (
    .clk(clk),
    .rst_n(rst_n),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_data(tone_data),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data(report_data),
    .fh_in_valid(fh_in_valid),
    .fh_in_data(fh_in_data),
    .fh_out_valid(fh_out_valid),
    .fh_out_data(fh_out_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic void drive_core();
    rst_n = Bench::rst_n;
    tone_valid = Bench::tone_valid;
    tone_data = Bench::tone_data;
    report_ready = Bench::report_ready;
    fh_in_valid = Bench::fh_in_valid;
    fh_in_data = Bench::fh_in_data;
  endfunction

  function automatic void drive_apb();
    presetn = Bench::presetn;
    apb_addr = Bench::apb_addr;
    apb_sel = Bench::apb_sel;
    apb_enable = Bench::apb_enable;
    apb_write = Bench::apb_write;
    apb_wdata = Bench::apb_wdata;
  endfunction

  // Set up the run before the first edge, then start the clocks
  initial begin
    clk = 0;
    pclk = 0;
    scan_en = 0;
    scan_in = 0;
    Bench::start();
    drive_core();
    drive_apb();
    fork
      forever begin
        #((Bench::clk_period_ps - Bench::clk_period_ps / 2) / 1000.0);
        clk = 1;
        #((Bench::clk_period_ps / 2) / 1000.0);
        clk = 0;
      end
      begin
        #(Bench::pclk_phase_ns);
        forever begin
          pclk = 1;
          #((Bench::pclk_period_ps / 2) / 1000.0);
          pclk = 0;
          #((Bench::pclk_period_ps - Bench::pclk_period_ps / 2) / 1000.0);
        end
      end
      Bench::apb_server();
      Bench::run();
    join
  end

  // Sample outputs after each edge, drive inputs later in the cycle, and check that nothing moved before the next edge
  initial begin
    forever begin
      @(posedge clk);
      #(Bench::clk_period_ps * 0.2 / 1000.0);
      Bench::tone_ready = tone_ready;
      Bench::report_valid = report_valid;
      Bench::report_data = report_data;
      Bench::fh_out_valid = fh_out_valid;
      Bench::fh_out_data = fh_out_data;
      Bench::clk_sample();
      #(Bench::clk_period_ps * 0.2 / 1000.0);
      ->Bench::clk_tick;
      #(Bench::clk_period_ps * 0.05 / 1000.0);
      Bench::clk_drive();
      drive_core();
      #(Bench::clk_period_ps * 0.45 / 1000.0);
      Bench::tone_ready_late = tone_ready;
      Bench::report_valid_late = report_valid;
      Bench::report_data_late = report_data;
      Bench::fh_out_valid_late = fh_out_valid;
      Bench::fh_out_data_late = fh_out_data;
      Bench::clk_late();
    end
  end

  initial begin
    forever begin
      @(posedge pclk);
      #(Bench::pclk_period_ps * 0.2 / 1000.0);
      Bench::apb_ready = apb_ready;
      Bench::apb_rdata = apb_rdata;
      Bench::apb_slverr = apb_slverr;
      Bench::pclk_sample();
      #(Bench::pclk_period_ps * 0.2 / 1000.0);
      ->Bench::pclk_tick;
      #(Bench::pclk_period_ps * 0.05 / 1000.0);
      drive_apb();
      #(Bench::pclk_period_ps * 0.45 / 1000.0);
      Bench::apb_ready_late = apb_ready;
      Bench::apb_rdata_late = apb_rdata;
      Bench::apb_slverr_late = apb_slverr;
      Bench::pclk_late();
    end
  end

endmodule
