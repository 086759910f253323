// Testbench procedures

package nprach_bench;
  import nprach_reference::*;

  // Register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CELL_ENABLE = 12'h008;
  localparam logic [11:0] ADJACENCY = 12'h00c;
  localparam logic [11:0] TA_TOLERANCE = 12'h010;
  localparam logic [11:0] THRESHOLD = 12'h014;
  localparam logic [11:0] CELL_ID0 = 12'h020;
  localparam logic [11:0] WINDOW_COUNT = 12'h040;
  localparam logic [11:0] REPORT_COUNT = 12'h044;
  localparam logic [11:0] DISCARD_COUNT = 12'h048;
  localparam logic [11:0] DROP_COUNT = 12'h04c;
  localparam logic [11:0] TRANSFORM_SPAN = 12'h050;

  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] FLUSH = 32'h2;
  localparam logic [31:0] SNAPSHOT = 32'h4;
  localparam logic [31:0] CORE_CONFIGURED = 32'h8;

  localparam int CANDIDATE_CYCLES = 56;
  localparam int SWEEP_CYCLES = 144;
  localparam int CASE_WORDS = 262144;

  class Bench;
    // Port copies, sampled and driven by the testbench module
    static logic rst_n;
    static logic tone_valid;
    static logic tone_ready;
    static logic [63:0] tone_data;
    static logic report_valid;
    static logic report_ready;
    static logic [63:0] report_data;
    static logic fh_in_valid;
    static logic [255:0] fh_in_data;
    static logic fh_out_valid;
    static logic [255:0] fh_out_data;
    static logic presetn;
    static logic [11:0] apb_addr;
    static logic apb_sel;
    static logic apb_enable;
    static logic apb_write;
    static logic [31:0] apb_wdata;
    static logic [31:0] apb_rdata;
    static logic apb_ready;
    static logic apb_slverr;
    static bit tone_ready_late;
    static bit report_valid_late;
    static bit [63:0] report_data_late;
    static bit fh_out_valid_late;
    static bit [255:0] fh_out_data_late;
    static bit apb_ready_late;
    static bit apb_slverr_late;
    static bit [31:0] apb_rdata_late;

    // Run settings
    static string test_name;
    static int seed;
    static real period_ns;
    static real pclk_ns;
    static real pclk_phase_ns;
    static int clk_period_ps;
    static int pclk_period_ps;
    static longint watchdog_cycles;
    static int errors;
    static bit finished;

    // Clock domain state
    static event clk_tick;
    static event pclk_tick;
    static longint cycle;
    static longint pcycle;

    // Tone driver
    static bit [63:0] tone_queue[$];
    static int tone_idle_percent;
    static bit tone_offer_on_ready;
    static bit tone_ready_seen;
    static bit tone_taken_now;
    static longint beats_taken;
    static longint last_beat_cycle;

    // Report sink
    static int ready_mode;
    static int ready_percent;
    static bit report_valid_seen;
    static bit [63:0] report_data_seen;
    static longint reports_received;
    static bit [63:0] expected_reports[$];
    static bit checking_reports;
    static bit case_reports;
    static longint case_report_base;
    static longint window_end_cycles[$];
    static bit [63:0] received_log[$];

    // Fronthaul history, indexed by cycle modulo four
    static bit fh_valid_history[4];
    static bit [255:0] fh_data_history[4];
    static int fh_valid_percent;
    static longint fh_checked;

    // Samples for the stability checks
    static bit tone_ready_early;
    static bit report_valid_early;
    static bit [63:0] report_data_early;
    static bit fh_out_valid_early;
    static bit [255:0] fh_out_data_early;
    static bit apb_ready_early;
    static bit apb_slverr_early;
    static bit [31:0] apb_rdata_early;

    // Core reset tracking
    static longint core_low_cycle;
    static longint core_high_cycle;
    static bit core_was_low;
    static longint ready_rise_cycle;
    static bit watch_ready_rise;
    static real core_fall_time;
    static real core_rise_time;

    // APB reset tracking and master
    static longint apb_low_pcycle;
    static longint apb_high_pcycle;
    static bit apb_was_low;
    static bit apb_ready_seen;
    static bit apb_ready_before;
    static real apb_ready_time;
    static bit apb_slverr_seen;
    static bit [31:0] apb_rdata_seen;
    static bit apb_owned;
    static bit ctrl_may_wait;
    static longint apb_setup_pcycle;
    static event apb_setup_event;

    // Reference and APB register shadow
    static Reference reference;
    static bit predicting;
    static configuration_t settings;

    // Case files
    static logic [95:0] case_stim [0:CASE_WORDS-1];
    static logic [63:0] case_expect [0:CASE_WORDS-1];

    // Reporting
    static function automatic string stamp();
      return $sformatf("%0.3f ns, cycle %0d", $realtime, cycle);
    endfunction

    static function automatic void fail(string what);
      errors++;
      $display("BENCH FAIL %s at %s: %s", test_name, stamp(), what);
      if (errors >= 20) finish_run();
    endfunction

    static function automatic void note(string what);
      $display("%s: %s", test_name, what);
    endfunction

    static function automatic bit [255:0] random256();
      bit [255:0] value;
      for (int n = 0; n < 8; n++) value[32 * n +: 32] = $urandom;
      return value;
    endfunction

    static function automatic bit [63:0] random64();
      return {$urandom, $urandom};
    endfunction

    static function automatic void collect();
      while (reference.expected.size() > 0) expected_reports.push_back(reference.expected.pop_front());
    endfunction

    // Report format, with or without an expectation
    static function automatic void check_report_format(bit [63:0] report);
      if (report[63]) begin
        if (report[62:49] != 0) fail($sformatf("window-end report %h has nonzero bits 62:49", report));
      end else begin
        if (report[62:48] != 0 || report[31:26] != 0)
          fail($sformatf("detection report %h has nonzero reserved bits", report));
        if (report[22:17] > 47) fail($sformatf("detection report %h has preamble above 47", report));
        if (report[25:23] > 5) fail($sformatf("detection report %h has cell above 5", report));
        if ($signed(report[11:0]) > 0) fail($sformatf("detection report %h has a positive metric", report));
      end
    endfunction

    static function automatic void report_accepted(bit [63:0] report);
      reports_received++;
      check_report_format(report);
      if (report[63]) window_end_cycles.push_back(cycle);
      received_log.push_back(report);
      if (!checking_reports) return;
      if (case_reports) begin
        longint index;
        index = reports_received - case_report_base;
        if (index > case_expect[0]) fail($sformatf("report %0d (%h) beyond the %0d expected", index, report, case_expect[0]));
        else if (report !== case_expect[index])
          fail($sformatf("report %0d is %h, expected %h", index, report, case_expect[index]));
        return;
      end
      if (expected_reports.size() == 0) begin
        fail($sformatf("unexpected report %h", report));
        return;
      end
      if (report !== expected_reports[0])
        fail($sformatf("report %h, expected %h (%0d still expected)", report, expected_reports[0], expected_reports.size()));
      void'(expected_reports.pop_front());
    endfunction

    static function automatic void tone_accepted(bit [63:0] data);
      beats_taken++;
      last_beat_cycle = cycle;
      if (predicting) begin
        reference.beat(data);
        collect();
      end
    endfunction

    static function automatic void clk_sample();
      longint index;
      cycle++;
      if (cycle > watchdog_cycles && !finished) begin
        fail($sformatf("watchdog: run still busy after %0d cycles, %0d beats waiting, last beat taken at cycle %0d, %0d reports expected, tone_ready %b",
                       watchdog_cycles, tone_queue.size(), last_beat_cycle, expected_reports.size(), tone_ready));
        finish_run();
      end

      // Transfers at the last edge
      tone_taken_now = tone_valid && tone_ready_seen;
      if (tone_taken_now) tone_accepted(tone_data);
      if (report_valid_seen && report_ready && cycle > 3) report_accepted(report_data_seen);

      // Reset edges as the design saw them
      if (!rst_n && !core_was_low) core_low_cycle = cycle;
      if (rst_n && core_was_low) begin
        core_high_cycle = cycle;
        watch_ready_rise = 1;
      end
      core_was_low = !rst_n;

      // Reports in flight are lost three cycles into a core reset
      if (!rst_n && cycle == core_low_cycle + 3) begin
        if (!case_reports) expected_reports.delete();
        if (predicting) reference.reset();
      end

      // Quiet outputs during the core reset and the clear sweep
      if ((!rst_n && cycle >= core_low_cycle + 3) || (rst_n && cycle <= core_high_cycle + SWEEP_CYCLES)) begin
        if (tone_ready) fail("tone_ready high during the core reset or the clear sweep");
        if (report_valid) fail("report_valid high during the core reset or the clear sweep");
      end
      if (rst_n && watch_ready_rise && tone_ready) begin
        ready_rise_cycle = cycle;
        watch_ready_rise = 0;
      end

      // Stalled report holds
      if (report_valid_seen && !report_ready && rst_n) begin
        if (!report_valid) fail("report_valid fell while report_ready was low");
        else if (report_data !== report_data_seen)
          fail($sformatf("report_data changed from %h to %h while stalled", report_data_seen, report_data));
      end

      tone_ready_seen = tone_ready;
      report_valid_seen = report_valid;
      report_data_seen = report_data;

      // Fronthaul two cycles behind its input
      if (cycle >= 2) begin
        index = (cycle - 2) % 4;
        if (fh_out_valid !== fh_valid_history[index])
          fail($sformatf("fh_out_valid is %b, fh_in_valid two cycles earlier was %b", fh_out_valid, fh_valid_history[index]));
        else if (fh_out_valid && fh_out_data !== fh_data_history[index])
          fail($sformatf("fh_out_data is %h, expected %h", fh_out_data, fh_data_history[index]));
        fh_checked++;
      end

      tone_ready_early = tone_ready;
      report_valid_early = report_valid;
      report_data_early = report_data;
      fh_out_valid_early = fh_out_valid;
      fh_out_data_early = fh_out_data;
    endfunction

    static function automatic void clk_drive();
      if (tone_taken_now) begin
        void'(tone_queue.pop_front());
        tone_valid = 0;
      end
      if (!tone_valid) begin
        if (tone_queue.size() > 0 && (tone_offer_on_ready ? tone_ready_seen : $urandom_range(99) >= tone_idle_percent)) begin
          tone_valid = 1;
          tone_data = tone_queue[0];
        end else begin
          tone_data = random64();
        end
      end

      case (ready_mode)
        0: report_ready = 1;
        1: report_ready = $urandom_range(99) < ready_percent;
        default: report_ready = 0;
      endcase

      fh_in_valid = $urandom_range(99) < fh_valid_percent;
      fh_in_data = random256();
      fh_valid_history[cycle % 4] = fh_in_valid;
      fh_data_history[cycle % 4] = fh_in_data;
    endfunction

    // Every output comes from a register, so nothing moves between edges
    static function automatic void clk_late();
      if (tone_ready_late !== tone_ready_early) fail("tone_ready changed between clock edges");
      if (report_valid_late !== report_valid_early) fail("report_valid changed between clock edges");
      if (report_data_late !== report_data_early) fail("report_data changed between clock edges");
      if (fh_out_valid_late !== fh_out_valid_early) fail("fh_out_valid changed between clock edges");
      if (fh_out_valid_late && fh_out_data_late !== fh_out_data_early) fail("fh_out_data changed between clock edges");
    endfunction

    static function automatic void pclk_sample();
      pcycle++;
      if (!presetn && !apb_was_low) apb_low_pcycle = pcycle;
      if (presetn && apb_was_low) apb_high_pcycle = pcycle;
      apb_was_low = !presetn;

      if (pcycle > 3 && ((!presetn && pcycle >= apb_low_pcycle + 3) || (presetn && pcycle <= apb_high_pcycle + 1)) && apb_ready)
        fail("apb_ready high during the APB reset");
      if (pcycle > 3 && apb_ready && !(apb_sel && apb_enable)) fail("apb_ready high outside an access phase");
      if (pcycle > 3 && apb_ready && apb_ready_before) fail("apb_ready high for two pclk cycles");

      // Time of the pclk edge that raised apb_ready
      if (apb_ready && !apb_ready_before) apb_ready_time = $realtime - pclk_period_ps * 0.2 / 1000.0;

      apb_ready_before = apb_ready;
      apb_ready_seen = apb_ready;
      apb_slverr_seen = apb_slverr;
      apb_rdata_seen = apb_rdata;
      apb_ready_early = apb_ready;
      apb_slverr_early = apb_slverr;
      apb_rdata_early = apb_rdata;
    endfunction

    static function automatic void pclk_late();
      if (apb_ready_late !== apb_ready_early) fail("apb_ready changed between pclk edges");
      if (apb_ready_late && (apb_slverr_late !== apb_slverr_early || apb_rdata_late !== apb_rdata_early))
        fail("apb_rdata or apb_slverr changed between pclk edges");
    endfunction

    // Waiting
    static task automatic clk_cycles(longint count);
      repeat (count) @(clk_tick);
    endtask

    static task automatic pclk_cycles(longint count);
      repeat (count) @(pclk_tick);
    endtask

    static function automatic void finish_run();
      if (finished) return;
      finished = 1;
      if (errors == 0) begin
        note($sformatf("%0d cycles, %0d beats, %0d reports, %0d fronthaul cycles checked", cycle, beats_taken, reports_received, fh_checked));
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      end
      $finish;
    endfunction

    // APB master
    // One process drives the port and callers post requests to it, because Verilator inlines every task at each call.
    static bit request_pending;
    static bit request_write;
    static logic [11:0] request_address;
    static logic [31:0] request_wdata;
    static bit request_immediate;
    static logic [31:0] response_rdata;
    static bit response_slverr;
    static int response_waits;
    static bit response_aborted;
    static event response_event;

    static task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                     output logic [31:0] rdata, output bit slverr, output int waits, output bit aborted,
                                     input bit immediate = 0);
      while (apb_owned) @(pclk_tick);
      apb_owned = 1;
      request_write = write;
      request_address = address;
      request_wdata = wdata;
      request_immediate = immediate;
      request_pending = 1;
      @(response_event);
      rdata = response_rdata;
      slverr = response_slverr;
      waits = response_waits;
      aborted = response_aborted;
      apb_owned = 0;
    endtask

    static task automatic register_write_raw(input logic [11:0] address, input logic [31:0] data, output bit slverr,
                                             output int waits);
      logic [31:0] rdata;
      bit aborted;
      apb_access(1, address, data, rdata, slverr, waits, aborted);
      if (aborted) fail($sformatf("APB write to %h aborted by the APB reset", address));
    endtask

    // Write that must complete in one wait state unless a handshake holds it
    static task automatic register_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0,
                                         input bit may_wait = 0);
      bit slverr;
      int waits;
      register_write_raw(address, data, slverr, waits);
      if (slverr !== expect_error)
        fail($sformatf("write of %h to %h gave slverr %b, expected %b", data, address, slverr, expect_error));
      if (!may_wait && waits != 1) fail($sformatf("write to %h took %0d wait states, expected 1", address, waits));
    endtask

    static task automatic register_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
      bit slverr;
      int waits;
      bit aborted;
      apb_access(0, address, 0, data, slverr, waits, aborted);
      if (aborted) fail($sformatf("APB read of %h aborted by the APB reset", address));
      if (slverr !== expect_error)
        fail($sformatf("read of %h gave slverr %b, expected %b", address, slverr, expect_error));
      if (waits != 1) fail($sformatf("read of %h took %0d wait states, expected 1", address, waits));
      if (expect_error && data !== 0) fail($sformatf("read of unmapped %h returned %h, expected 0", address, data));
    endtask

    static task automatic register_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      register_read(address, data);
      if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    static task automatic wait_status_clear(input logic [31:0] bits, input string what);
      logic [31:0] status;
      int reads;
      reads = 0;
      forever begin
        register_read(STATUS, status);
        if ((status & bits) == 0) break;
        reads++;
        if (reads > 2000) begin
          fail($sformatf("%s: STATUS stays %h", what, status));
          finish_run();
        end
      end
    endtask

    // Configuration
    static task automatic write_settings(configuration_t value);
      register_write(CELL_ENABLE, 32'(value.enable));
      register_write(ADJACENCY, 32'(value.adjacency));
      register_write(TA_TOLERANCE, 32'(value.tolerance));
      register_write(THRESHOLD, 32'(value.threshold));
      for (int c = 0; c < CELLS; c++) register_write(CELL_ID0 + 12'(4 * c), 32'(value.cell_id[c]));
    endtask

    static task automatic commit();
      register_write(CTRL, COMMIT, 0, ctrl_may_wait);
      wait_status_clear(COMMIT, "commit");
    endtask

    static task automatic configure(configuration_t value);
      settings = value;
      write_settings(value);
      commit();
      if (predicting) begin
        reference.commit(value);
        collect();
      end
    endtask

    static task automatic flush();
      register_write(CTRL, FLUSH, 0, ctrl_may_wait);
      wait_status_clear(FLUSH, "flush");
    endtask

    static task automatic predicted_flush();
      if (predicting) begin
        reference.flush();
        collect();
      end
      flush();
    endtask

    static task automatic snapshot(output logic [31:0] counters[5], input int reads = 5);
      register_write(CTRL, SNAPSHOT, 0, ctrl_may_wait);
      wait_status_clear(SNAPSHOT, "snapshot");
      foreach (counters[n]) counters[n] = 0;
      for (int n = 0; n < reads; n++) register_read(WINDOW_COUNT + 12'(4 * n), counters[n]);
    endtask

    // Compare the counters with the reference at a quiet point
    static task automatic check_counters(input string what, input bit span_exact = 0);
      logic [31:0] counters[5];
      int candidates;
      snapshot(counters);
      candidates = reference.span_candidates;
      if (counters[0] !== 32'(reference.windows & 16'hffff))
        fail($sformatf("%s: WINDOW_COUNT %0d, expected %0d", what, counters[0], reference.windows & 16'hffff));
      if (counters[1] !== 32'(reference.reports & 16'hffff))
        fail($sformatf("%s: REPORT_COUNT %0d, expected %0d", what, counters[1], reference.reports & 16'hffff));
      if (counters[2] !== 32'(reference.discards & 16'hffff))
        fail($sformatf("%s: DISCARD_COUNT %0d, expected %0d", what, counters[2], reference.discards & 16'hffff));
      if (counters[3] !== 32'(reference.drops & 16'hffff))
        fail($sformatf("%s: DROP_COUNT %0d, expected %0d", what, counters[3], reference.drops & 16'hffff));
      if (counters[4][31:16] !== 16'(candidates))
        fail($sformatf("%s: TRANSFORM_SPAN gives %0d candidates, expected %0d", what, counters[4][31:16], candidates));
      if (candidates > 1 && counters[4][15:0] < 16'((candidates - 1) * CANDIDATE_CYCLES))
        fail($sformatf("%s: TRANSFORM_SPAN is %0d cycles for %0d candidates, below %0d cycles for each", what,
                       counters[4][15:0], candidates, CANDIDATE_CYCLES));
      if (span_exact && candidates == 288 && counters[4][15:0] !== 16'((candidates - 1) * CANDIDATE_CYCLES))
        fail($sformatf("%s: TRANSFORM_SPAN is %0d cycles for %0d candidates, expected %0d", what,
                       counters[4][15:0], candidates, (candidates - 1) * CANDIDATE_CYCLES));
      note($sformatf("%s: counters %0d windows, %0d reports, %0d discards, %0d drops, span %0d over %0d candidates",
                     what, counters[0], counters[1], counters[2], counters[3], counters[4][15:0], counters[4][31:16]));
    endtask

    // Tones
    static task automatic send(bit [63:0] beats[$]);
      longint target;
      target = beats_taken + beats.size();
      foreach (beats[n]) tone_queue.push_back(beats[n]);
      while (beats_taken < target) @(clk_tick);
    endtask

    static task automatic offer(bit [63:0] beats[$]);
      foreach (beats[n]) tone_queue.push_back(beats[n]);
    endtask

    static task automatic wait_beats_taken(input longint limit, input string what);
      longint start;
      start = cycle;
      while (tone_queue.size() > 0) begin
        @(clk_tick);
        if (cycle - start > limit) begin
          fail($sformatf("%s: %0d beats still not taken after %0d cycles", what, tone_queue.size(), limit));
          finish_run();
        end
      end
    endtask

    static task automatic wait_reports(input longint limit, input string what);
      longint start;
      start = cycle;
      while (expected_reports.size() > 0) begin
        @(clk_tick);
        if (cycle - start > limit) begin
          fail($sformatf("%s: %0d reports still expected after %0d cycles, next %h", what,
                         expected_reports.size(), limit, expected_reports[0]));
          finish_run();
        end
      end
    endtask

    // Drain the input and every expected report, then check that nothing else arrives
    static task automatic settle(input string what, input longint limit = 40000);
      longint received;
      wait_beats_taken(limit, what);
      clk_cycles(64);
      wait_reports(limit, what);
      received = reports_received;
      clk_cycles(64);
      if (reports_received != received) fail($sformatf("%s: reports arrived after the expected ones", what));
    endtask

    // Resets driven at the drive point of their own clock
    static task automatic core_reset(input int length);
      @(clk_tick);
      rst_n = 0;
      core_fall_time = $realtime;
      clk_cycles(length);
      rst_n = 1;
      core_rise_time = $realtime;
    endtask

    static task automatic apb_reset(input int length);
      @(pclk_tick);
      presetn = 0;
      pclk_cycles(length);
      presetn = 1;
    endtask

    static task automatic wait_sweep();
      while (cycle <= core_high_cycle + SWEEP_CYCLES + 1 || !rst_n) @(clk_tick);
    endtask

    // Both resets at the start of a run or a case
    static task automatic reset_all();
      fork
        core_reset(8);
        apb_reset(8);
      join
      pclk_cycles(3);
      wait_sweep();
    endtask

    static task automatic check_reset_values(input string what, input bit core_configured = 0);
      register_expect(CTRL, 0, what);
      register_expect(STATUS, core_configured ? CORE_CONFIGURED : 0, what);
      register_expect(CELL_ENABLE, 0, what);
      register_expect(ADJACENCY, 0, what);
      register_expect(TA_TOLERANCE, 0, what);
      register_expect(THRESHOLD, 0, what);
      for (int c = 0; c < CELLS; c++) register_expect(CELL_ID0 + 12'(4 * c), 0, what);
      for (int n = 0; n < 5; n++) register_expect(WINDOW_COUNT + 12'(4 * n), 0, what);
    endtask

    `include "nprach_tb_runs.svh"

    static task automatic apb_server();
      request_pending = 0;
      forever begin
        wait (request_pending);
        response_rdata = 0;
        response_slverr = 0;
        response_waits = 0;
        response_aborted = 0;

        // Setup phase
        if (!request_immediate) @(pclk_tick);
        apb_sel = 1;
        apb_enable = 0;
        apb_write = request_write;
        apb_addr = request_address;
        apb_wdata = request_wdata;
        apb_setup_pcycle = pcycle;
        ->apb_setup_event;
        @(pclk_tick);

        // Access phase
        if (!presetn) begin
          response_aborted = 1;
        end else begin
          if (apb_ready_seen) fail($sformatf("APB access to %h completed with no wait state", request_address));
          apb_enable = 1;
          response_waits = 1;
          forever begin
            @(pclk_tick);
            if (!presetn) begin
              response_aborted = 1;
              break;
            end
            if (apb_ready_seen) begin
              response_rdata = apb_rdata_seen;
              response_slverr = apb_slverr_seen;
              if (request_write && response_rdata !== 0)
                fail($sformatf("write to %h returned apb_rdata %h, expected 0", request_address, response_rdata));
              break;
            end
            response_waits++;
            if (response_waits > 20000) begin
              fail($sformatf("APB access to %h never completed", request_address));
              finish_run();
            end
          end
          if (!response_aborted) @(pclk_tick);
        end

        apb_sel = 0;
        apb_enable = 0;
        apb_write = 0;
        apb_addr = 12'($urandom);
        apb_wdata = $urandom;
        request_pending = 0;
        ->response_event;
      end
    endtask

    static function automatic void start();
      clk_period_ps = 0;
      pclk_period_ps = 0;
      errors = 0;
      finished = 0;
      cycle = 0;
      pcycle = 0;
      tone_valid = 0;
      tone_data = 0;
      report_ready = 0;
      fh_in_valid = 0;
      fh_in_data = 0;
      rst_n = 0;
      presetn = 0;
      apb_sel = 0;
      apb_enable = 0;
      apb_write = 0;
      apb_addr = 0;
      apb_wdata = 0;
      tone_queue.delete();
      tone_idle_percent = 0;
      tone_offer_on_ready = 0;
      tone_ready_seen = 0;
      tone_taken_now = 0;
      beats_taken = 0;
      last_beat_cycle = 0;
      ready_mode = 0;
      ready_percent = 100;
      report_valid_seen = 0;
      report_data_seen = 0;
      reports_received = 0;
      expected_reports.delete();
      checking_reports = 0;
      case_reports = 0;
      case_report_base = 0;
      window_end_cycles.delete();
      foreach (fh_valid_history[n]) begin
        fh_valid_history[n] = 0;
        fh_data_history[n] = 0;
      end
      fh_valid_percent = 60;
      fh_checked = 0;
      core_low_cycle = 0;
      core_high_cycle = 0;
      core_was_low = 1;
      ready_rise_cycle = 0;
      watch_ready_rise = 0;
      core_fall_time = 0;
      core_rise_time = 0;
      apb_low_pcycle = 0;
      apb_high_pcycle = 0;
      apb_was_low = 1;
      apb_ready_seen = 0;
      apb_ready_before = 0;
      apb_ready_time = 0;
      apb_slverr_seen = 0;
      apb_rdata_seen = 0;
      apb_owned = 0;
      ctrl_may_wait = 0;
      apb_setup_pcycle = 0;
      predicting = 0;
      settings = '0;
      reference = new();

      if (!$value$plusargs("test=%s", test_name)) test_name = "";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        $display("BENCH FAIL: +period_ns is missing");
        $finish;
      end
      if (!$value$plusargs("pclk_ns=%f", pclk_ns)) pclk_ns = 10.0;
      if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) pclk_phase_ns = 3.317;
      void'($urandom(seed));
      watchdog_cycles = 400000;

      $display("%s: seed %0d, clk %0.3f ns, pclk %0.3f ns from %0.3f ns", test_name, seed, period_ns, pclk_ns, pclk_phase_ns);
      clk_period_ps = int'($floor(period_ns * 1000.0 + 0.5));
      pclk_period_ps = int'($floor(pclk_ns * 1000.0 + 0.5));
    endfunction

    static task automatic run();
      reset_all();
      run_selected();
      finish_run();
    endtask
  endclass

endpackage
