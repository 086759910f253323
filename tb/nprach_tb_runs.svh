// Testbench runs

    static configuration_t shadow;
    static bit traffic_stop;
    static bit commit_writing;
    static bit commit_at_reset;
    static int window_index;
    static int origin[6];
    static int case_generation;

    static function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
      case (address & 12'hffc)
        CELL_ENABLE: shadow.enable = data[5:0];
        ADJACENCY: shadow.adjacency = data[14:0];
        TA_TOLERANCE: shadow.tolerance = data[4:0];
        THRESHOLD: shadow.threshold = data[11:0];
        default:
          if ((address & 12'hffc) >= CELL_ID0 && (address & 12'hffc) <= CELL_ID0 + 12'h14)
            shadow.cell_id[((address & 12'hffc) - CELL_ID0) / 4] = data[8:0];
      endcase
    endfunction

    static function automatic void all_positions(output int position[6], input int value);
      foreach (position[c]) position[c] = value;
    endfunction

    static function automatic void all_starts(output bit start[6], input bit value);
      foreach (start[c]) start[c] = value;
    endfunction

    // True position of each cell's transmission in the next pool window
    static function automatic void window_plan(input bit [5:0] restart, output int position[6], output bit start[6]);
      for (int c = 0; c < CELLS; c++) begin
        if (restart[c]) origin[c] = window_index;
        position[c] = window_index - origin[c];
        start[c] = restart[c];
      end
      window_index++;
    endfunction

    // Stop offering beats that were never presented, as a front end does when its reset arrives
    static task automatic trim_tone_queue();
      bit [63:0] front;
      if (tone_valid && tone_queue.size() > 0) begin
        front = tone_queue[0];
        tone_queue.delete();
        tone_queue.push_back(front);
      end else begin
        tone_queue.delete();
      end
    endtask

    // Set the last closed parity after a core reset with one discarded beat of an enabled cell
    static task automatic set_parity(input bit [5:0] cells, input bit parity);
      bit [63:0] beats[$];
      int first;
      first = 0;
      while (first < CELLS - 1 && !cells[first]) first++;
      beats.push_back(Stimulus::make_beat(first, 0, 0, parity, 0, 0, 1, 1, 1, 1));
      send(beats);
    endtask

    static task automatic start_checking();
      predicting = 1;
      checking_reports = 1;
      case_reports = 0;
      reference.reset();
      expected_reports.delete();
    endtask

    // Detection reports of one window, as received
    static function automatic int count_detections(int window, int cell_number, int preamble, output int advance);
      int found;
      found = 0;
      advance = -1;
      foreach (received_log[n])
        if (!received_log[n][63] && int'(received_log[n][47:32]) == window && int'(received_log[n][25:23]) == cell_number &&
            int'(received_log[n][22:17]) == preamble) begin
          found++;
          advance = int'(received_log[n][16:12]);
        end
      return found;
    endfunction

    // Each device must give exactly one report, at its delay, and nothing else may be detected
    static task automatic check_devices(input int window, input device_t devices[$], input string what);
      int advance, total;
      total = 0;
      foreach (devices[d]) begin
        if (count_detections(window, devices[d].cell_number, devices[d].preamble, advance) != 1)
          fail($sformatf("%s: cell %0d preamble %0d gave %0d reports, expected one", what, devices[d].cell_number,
                         devices[d].preamble, count_detections(window, devices[d].cell_number, devices[d].preamble, advance)));
        else if (advance != int'(devices[d].delay))
          fail($sformatf("%s: cell %0d preamble %0d reported timing advance %0d, expected %0d", what, devices[d].cell_number,
                         devices[d].preamble, advance, devices[d].delay));
      end
      foreach (received_log[n])
        if (!received_log[n][63] && int'(received_log[n][47:32]) == window) total++;
      if (total != devices.size()) fail($sformatf("%s: %0d detection reports, expected %0d", what, total, devices.size()));
    endtask


    static task automatic run_selected();
      case (test_name)
        "workload": run_workload();
        "cases": run_cases();
        "registers": run_registers();
        "windows": run_windows();
        "backpressure": run_backpressure();
        "core_reset": run_core_reset();
        "apb_reset": run_apb_reset();
        "crossings": run_crossings();
        "resets": run_resets();
        default: fail($sformatf("unknown run '+test=%s'", test_name));
      endcase
    endtask

    // Sustained six-cell windows, back to back
    static task automatic run_workload();
      configuration_t value;
      device_t devices[$];
      device_t neighbour;
      bit [63:0] beats[$];
      int position[6];
      bit start[6];
      int windows;
      logic [31:0] counters[5];
      int spans[$];
      real worst, interval, whole;
      longint first_end;

      watchdog_cycles = 90000;
      windows = 3;
      start_checking();
      value = Stimulus::random_settings(6'h3f);
      value.adjacency = 15'h5221;
      value.tolerance = 1;
      value.threshold = 12'hd00;
      configure(value);
      set_parity(value.enable, 1);

      for (int w = 0; w < windows; w++) begin
        Stimulus::random_devices(6'h3f, 6, 150, 900, devices);
        // Some devices are seen by two adjacent cells, so that the arbiter merges them
        for (int n = 0; n < 4; n++) begin
          neighbour = devices[$urandom_range(devices.size() - 1)];
          if (neighbour.cell_number < 5) begin
            neighbour.cell_number++;
            neighbour.delay = neighbour.delay + 5'($urandom_range(1));
            devices.push_back(neighbour);
          end
        end
        all_positions(position, w);
        all_starts(start, w == 0);
        Stimulus::pool_window(settings, 6'h3f, position, start, w % 2, devices, 24, 100, 1, 0, beats);
        offer(beats);
        note($sformatf("window %0d offered, %0d beats", w, beats.size()));
      end

      // Read the span after each transform, while the next window accumulates
      for (int w = 0; w < windows; w++) begin
        while (window_end_cycles.size() <= w) @(clk_tick);
        snapshot(counters);
        note($sformatf("window %0d transformed at cycle %0d, TRANSFORM_SPAN %0d cycles over %0d candidates",
                       w, window_end_cycles[w], counters[4][15:0], counters[4][31:16]));
        if (counters[4][31:16] != 288) fail($sformatf("TRANSFORM_SPAN gives %0d candidates, expected 288", counters[4][31:16]));
        else spans.push_back(int'(counters[4][15:0]));
      end

      settle("workload");
      check_counters("workload", 1);

      worst = 0;
      foreach (spans[n]) begin
        interval = real'(spans[n]) / 287.0;
        if (interval > worst) worst = interval;
      end
      if (spans.size() == 0) fail("no TRANSFORM_SPAN was read");
      if (worst == $floor(worst)) $display("FIGURE cycles_per_candidate %0d", int'(worst));
      else $display("FIGURE cycles_per_candidate %0.3f", worst);
      if (worst > 56.0) fail($sformatf("candidate interval %0.3f cycles, the limit is 56", worst));

      first_end = window_end_cycles[0];
      whole = real'(window_end_cycles[windows - 1] - first_end) / real'((windows - 1) * 288);
      $display("FIGURE window_cycles_per_candidate %0.2f", whole);
    endtask

    // Cases written by the reference model
    static task automatic run_cases();
      string list, name;
      int count;
      watchdog_cycles = 1000000;
      if (!$value$plusargs("cases=%s", list)) begin
        fail("+cases=NAME,NAME... is missing");
        return;
      end
      count = 0;
      name = "";
      for (int n = 0; n <= list.len(); n++) begin
        if (n == list.len() || list[n] == ",") begin
          if (name.len() > 0) begin
            run_case(name);
            count++;
          end
          name = "";
        end else begin
          name = {name, string'(list[n])};
        end
      end
      note($sformatf("%0d cases run", count));
    endtask

    static task automatic run_case(string name);
      logic [95:0] word;
      logic [7:0] command;
      logic [23:0] argument;
      logic [63:0] data;
      logic [31:0] value;
      longint expected_count, start;
      int commands;
      int generation;
      note($sformatf("case %s", name));
      for (int n = 0; n < CASE_WORDS; n++) begin
        case_stim[n] = '1;
        case_expect[n] = '1;
      end
      $readmemh({"tests/cases/", name, ".stim"}, case_stim);
      $readmemh({"tests/cases/", name, ".expect"}, case_expect);
      if (case_stim[0] === '1 || case_expect[0] === '1 || case_expect[0] >= CASE_WORDS) begin
        fail($sformatf("case %s: tests/cases/%s.stim or .expect is missing or unreadable", name, name));
        return;
      end
      expected_count = longint'(case_expect[0]);
      for (longint n = 1; n <= expected_count; n++)
        if (case_expect[n] === '1 || $isunknown(case_expect[n])) begin
          fail($sformatf("case %s: .expect holds fewer than %0d reports", name, expected_count));
          return;
        end

      reset_all();
      predicting = 1;
      reference.reset();
      expected_reports.delete();
      shadow = '0;
      checking_reports = 1;
      case_reports = 1;
      case_report_base = reports_received;

      // Hold report_ready low for long stretches, so that the report FIFO fills behind full arbiters
      case_generation++;
      generation = case_generation;
      fork
        while (generation == case_generation) begin
          ready_mode = 2;
          clk_cycles($urandom_range(2500, 200));
          if (generation != case_generation) break;
          ready_mode = 1;
          ready_percent = 60;
          clk_cycles($urandom_range(3000, 500));
        end
      join_none

      commands = 0;
      for (int n = 0; n < CASE_WORDS; n++) begin
        word = case_stim[n];
        if (word === '1 || $isunknown(word)) begin
          fail($sformatf("case %s: stimulus ends at word %0d without command 0x00", name, n));
          return;
        end
        command = word[95:88];
        argument = word[87:64];
        data = word[63:0];
        if (command == 8'h00) break;
        commands++;
        case (command)
          8'h01: begin
            bit [63:0] one[$];
            one.push_back(data);
            send(one);
          end
          8'h02: begin
            bit slverr;
            int waits;
            register_write_raw(argument[11:0], data[31:0], slverr, waits);
            if (!slverr) shadow_write(argument[11:0], data[31:0]);
          end
          8'h03: begin
            commit();
            reference.commit(shadow);
            collect();
          end
          8'h04: clk_cycles(argument);
          8'h05: begin
            automatic longint delay = longint'(argument);
            fork
              begin
                clk_cycles(delay);
                reference.flush();
                collect();
                register_write(CTRL, FLUSH, 0, 1);
              end
            join_none
          end
          8'h06: begin
            @(clk_tick);
            rst_n = 0;
            clk_cycles(argument);
            rst_n = 1;
          end
          8'h07: begin
            start = cycle;
            while (reports_received - case_report_base < longint'(argument)) begin
              @(clk_tick);
              if (cycle - start > 200000) begin
                fail($sformatf("case %s: %0d of %0d reports after %0d cycles", name, reports_received - case_report_base,
                               argument, cycle - start));
                return;
              end
            end
          end
          8'h08: begin
            register_write(CTRL, SNAPSHOT, 0, 1);
            wait_status_clear(SNAPSHOT, "snapshot");
            register_read(argument[11:0], value);
            if (value !== data[31:0])
              fail($sformatf("case %s, command %0d: register %h reads %h, expected %h", name, n, argument[11:0], value, data[31:0]));
          end
          default: begin
            fail($sformatf("case %s: unknown command %h at word %0d", name, command, n));
            return;
          end
        endcase
      end

      // Every expected report, then nothing more
      start = cycle;
      while (reports_received - case_report_base < expected_count) begin
        @(clk_tick);
        if (cycle - start > 200000) begin
          fail($sformatf("case %s: %0d of %0d reports received", name, reports_received - case_report_base, expected_count));
          return;
        end
      end
      clk_cycles(500);
      if (reports_received - case_report_base != expected_count)
        fail($sformatf("case %s: %0d reports received, expected %0d", name, reports_received - case_report_base, expected_count));
      while (apb_owned) @(pclk_tick);

      // The bench reference must agree with the model's expectation
      begin
        if (expected_reports.size() != expected_count)
          fail($sformatf("case %s: the bench reference gives %0d reports, the case %0d", name, expected_reports.size(), expected_count));
        foreach (expected_reports[n])
          if (n < expected_count && expected_reports[n] !== case_expect[n + 1])
            fail($sformatf("case %s: bench reference report %0d is %h, the case %h", name, n + 1, expected_reports[n], case_expect[n + 1]));
      end
      case_generation++;
      ready_mode = 0;
      note($sformatf("case %s: %0d commands, %0d reports", name, commands, expected_count));
      checking_reports = 0;
      case_reports = 0;
      predicting = 0;
    endtask

    // Registers and APB protocol
    static task automatic run_registers();
      logic [11:0] unmapped[$];
      logic [31:0] data, status;
      configuration_t value;
      bit [63:0] beats[$];

      watchdog_cycles = 200000;
      note("reset values");
      check_reset_values("after reset");

      note("read and write masks");
      register_write(CELL_ENABLE, 32'hffffffff);
      register_write(ADJACENCY, 32'hffffffff);
      register_write(TA_TOLERANCE, 32'hffffffff);
      register_write(THRESHOLD, 32'hffffffff);
      for (int c = 0; c < CELLS; c++) register_write(CELL_ID0 + 12'(4 * c), 32'hffffffff);
      register_expect(CELL_ENABLE, 32'h3f, "mask");
      register_expect(ADJACENCY, 32'h7fff, "mask");
      register_expect(TA_TOLERANCE, 32'h1f, "mask");
      register_expect(THRESHOLD, 32'hfff, "mask");
      for (int c = 0; c < CELLS; c++) register_expect(CELL_ID0 + 12'(4 * c), 32'h1ff, "mask");

      value = Stimulus::random_settings(6'($urandom));
      write_settings(value);
      register_expect(CELL_ENABLE, 32'(value.enable), "value");
      register_expect(ADJACENCY, 32'(value.adjacency), "value");
      register_expect(TA_TOLERANCE, 32'(value.tolerance), "value");
      register_expect(THRESHOLD, 32'(value.threshold), "value");
      for (int c = 0; c < CELLS; c++) register_expect(CELL_ID0 + 12'(4 * c), 32'(value.cell_id[c]), "value");

      // Address bits 1:0 are ignored
      register_write(CELL_ENABLE | 12'h3, 32'h15);
      register_expect(CELL_ENABLE | 12'h1, 32'h15, "low address bits");
      register_write(THRESHOLD | 12'h2, 32'h0000_0a5c);
      register_expect(THRESHOLD | 12'h3, 32'h0000_0a5c, "low address bits");
      value.enable = 6'h15;
      value.threshold = 12'ha5c;

      note("unmapped addresses and read-only registers");
      unmapped = '{12'h018, 12'h01c, 12'h038, 12'h03c, 12'h054, 12'h058, 12'h07c, 12'h080, 12'h100, 12'h400, 12'h800, 12'hffc};
      foreach (unmapped[n]) begin
        register_read(unmapped[n], data, 1);
        register_write(unmapped[n], 32'hffffffff, 1);
      end
      register_write(STATUS, 32'hffffffff, 1);
      for (int n = 0; n < 5; n++) register_write(WINDOW_COUNT + 12'(4 * n), 32'hffffffff, 1);
      register_expect(STATUS, 0, "after read-only writes");
      for (int n = 0; n < 5; n++) register_expect(WINDOW_COUNT + 12'(4 * n), 0, "after read-only writes");
      register_expect(CELL_ENABLE, 32'(value.enable), "after unmapped writes");
      register_expect(ADJACENCY, 32'(value.adjacency), "after unmapped writes");
      register_expect(TA_TOLERANCE, 32'(value.tolerance), "after unmapped writes");
      register_expect(THRESHOLD, 32'(value.threshold), "after unmapped writes");
      for (int c = 0; c < CELLS; c++) register_expect(CELL_ID0 + 12'(4 * c), 32'(value.cell_id[c]), "after unmapped writes");

      // CTRL reads zero and ignores unlisted bits
      register_write(CTRL, 0);
      register_write(CTRL, 32'hfffffff8);
      register_expect(CTRL, 0, "CTRL");
      register_expect(STATUS, 0, "CTRL with unlisted bits only");

      note("commit and CORE_CONFIGURED");
      value = Stimulus::plain_settings(6'h01, 0, 0);
      configure(value);
      pclk_cycles(6);
      register_expect(STATUS, CORE_CONFIGURED, "after a commit");

      note("core reset at its minimum length loses the configuration");
      core_reset(4);
      wait_sweep();
      pclk_cycles(6);
      register_expect(STATUS, 0, "after a core reset");
      register_expect(CELL_ENABLE, 32'h01, "APB registers through a core reset");

      note("writes held while their handshake is busy, each acknowledged in a core reset");
      register_write(CELL_ENABLE, 32'h02);
      acknowledged_in_reset_check(COMMIT, CELL_ENABLE, 32'h03, "configuration write");
      acknowledged_in_reset_check(COMMIT, CTRL, COMMIT, "second commit");
      acknowledged_in_reset_check(FLUSH, CTRL, FLUSH, "second flush");
      acknowledged_in_reset_check(FLUSH, THRESHOLD, 32'h0000_0800, "configuration write during a flush");
      acknowledged_in_reset_check(SNAPSHOT, CTRL, SNAPSHOT, "second snapshot");
      acknowledged_in_reset_check(COMMIT, CTRL, COMMIT | SNAPSHOT, "commit and snapshot in one write");

      note("commit written in a core reset completes without effect");
      start_checking();
      write_settings(Stimulus::plain_settings(6'h01, 0, 12'h800));
      @(clk_tick);
      rst_n = 0;
      pclk_cycles(2);
      register_write(CTRL, COMMIT);
      pclk_cycles(12);
      register_expect(STATUS, 0, "commit written in a core reset, before the reset ends");
      @(clk_tick);
      rst_n = 1;
      wait_sweep();
      pclk_cycles(6);
      register_expect(STATUS, 0, "commit written in a core reset, after the reset");
      beats.delete();
      beats.push_back(Stimulus::make_beat(0, 0, 0, 0, 0, 0));
      beats.push_back(Stimulus::make_beat(1, 0, 0, 1, 1, 1));
      beats.push_back(Stimulus::make_beat(0, 0, 0, 1, 1, 1));
      send(beats);
      settle("commit written in a core reset");
      check_counters("commit written in a core reset", 1);

      // The held configuration write was not part of the transfer in flight
      note("held write stays out of the transfer in flight");
      register_write(CTRL, COMMIT);
      register_write(CELL_ENABLE, 32'h02, 0, 1);
      wait_status_clear(COMMIT, "commit with a held write");
      reference.commit(Stimulus::plain_settings(6'h01, 0, 12'h800));
      collect();
      send(beats);
      settle("held write");
      check_counters("held write", 1);
      register_expect(CELL_ENABLE, 32'h02, "held write");
      pclk_cycles(6);
      register_expect(STATUS, CORE_CONFIGURED, "commit with a held write");

      note("APB reset holds apb_ready low with an access pending");
      @(pclk_tick);
      presetn = 0;
      pclk_cycles(3);
      apb_owned = 1;
      apb_sel = 1;
      apb_addr = CELL_ENABLE;
      apb_write = 0;
      @(pclk_tick);
      apb_enable = 1;
      pclk_cycles(8);
      apb_sel = 0;
      apb_enable = 0;
      presetn = 1;
      pclk_cycles(4);
      apb_owned = 0;

      note("APB reset at its minimum length, then a transfer in the first cycle after it");
      register_write(CELL_ENABLE, 32'h2a);
      first_transfer_after_apb_reset(32'h15);
      check_reset_values("after an APB reset", 1);

      note("APB reset alone keeps the core configured");
      pclk_cycles(4);
      register_expect(STATUS, CORE_CONFIGURED, "after an APB reset alone");

      note("DISCARD_COUNT wraps at 16 bits");
      beats.delete();
      for (int n = 0; n < 65600; n++) beats.push_back(Stimulus::make_beat(6 + n % 2, n % 16, n % 24, n % 2, 0, 0));
      send(beats);
      clk_cycles(64);
      check_counters("after 65,600 discarded beats");
    endtask

    // Start a handshake with the core held in reset, then write again at once
    static task automatic acknowledged_in_reset_check(input logic [31:0] request, input logic [11:0] address,
                                                      input logic [31:0] data, input string what);
      logic [31:0] status;
      longint released, completed;
      bit slverr, held;
      int waits, discards;
      held = address == CTRL ? (request & data) != 0 : request == COMMIT;
      @(clk_tick);
      rst_n = 0;
      pclk_cycles(2);
      register_write(CTRL, request);
      fork
        begin
          register_write_raw(address, data, slverr, waits);
          completed = pcycle;
        end
        begin
          pclk_cycles(20);
          @(clk_tick);
          rst_n = 1;
          released = pcycle;
        end
      join

      // The core acknowledges in its reset, so the write waits for the handshake alone
      if (slverr) fail($sformatf("%s gave slverr", what));
      if (held && waits < 2) fail($sformatf("%s was not held while its handshake was busy", what));
      if (!held && waits != 1) fail($sformatf("%s took %0d wait states with no handshake of its own busy, expected 1", what, waits));
      if (completed > released)
        fail($sformatf("%s waited for the end of the core reset, %0d pclk cycles after its setup", what, completed - apb_setup_pcycle));
      else note($sformatf("%s completed in the core reset, %0d pclk cycles after its setup", what, completed - apb_setup_pcycle));
      wait_status_clear(COMMIT | FLUSH | SNAPSHOT, what);
      if ((request | (address == CTRL ? data : 0)) & SNAPSHOT) begin
        register_read(WINDOW_COUNT, status);
        if (status != 0) fail($sformatf("%s taken in the core reset read WINDOW_COUNT %h, expected zero", what, status));
      end
      wait_sweep();

      // A commit acknowledged in the reset leaves the core unconfigured, with cell 1 disabled
      if (request == COMMIT) begin
        pclk_cycles(6);
        register_expect(STATUS, 0, $sformatf("%s after a commit in a core reset", what));
        probe_beats(discards);
        if (discards != 2) fail($sformatf("%s: a commit in a core reset applied a configuration, %0d of two beats discarded", what, discards));
      end
    endtask

    // A transfer set up in the first pclk cycle after presetn's synchronized release
    static task automatic first_transfer_after_apb_reset(input logic [31:0] data);
      logic [31:0] rdata;
      bit slverr, aborted;
      int waits;
      while (apb_owned) @(pclk_tick);
      @(pclk_tick);
      presetn = 0;
      pclk_cycles(4);
      presetn = 1;
      pclk_cycles(2);
      apb_access(1, CELL_ENABLE, data, rdata, slverr, waits, aborted, 1);
      if (aborted || slverr || waits != 1)
        fail($sformatf("first write after the APB reset: aborted %b, slverr %b, %0d wait states", aborted, slverr, waits));
      register_expect(CELL_ENABLE, data & 32'h3f, "first write after the APB reset");
      register_write(CELL_ENABLE, 0);
    endtask

    // Window control, transform and detector
    static task automatic run_windows();
      configuration_t value;
      device_t devices[$];
      bit [63:0] beats[$];
      bit [63:0] half[$];
      bit [63:0] rest[$];
      bit [63:0] mixed[$];
      bit [63:0] closing[$];
      bit [63:0] waiting[$];
      logic [31:0] counters[5];
      int position[6];
      bit start[6];
      int window, metric_floor_reports, discards_before, windows_before;

      watchdog_cycles = 220000;
      start_checking();
      ready_mode = 1;
      ready_percent = 70;
      tone_idle_percent = 30;
      window_index = 0;

      note("delays 0 to 8 bins");
      value = Stimulus::random_settings(6'h07);
      value.adjacency = 0;
      value.tolerance = 16;
      value.threshold = 12'h800;
      configure(value);
      set_parity(value.enable, 1);
      Stimulus::spread_devices(6'h07, 6, 0, devices);
      window_plan(6'h07, position, start);
      Stimulus::pool_window(settings, 6'h07, position, start, 0, devices, 0, 0, 0, 1, beats);
      received_log.delete();
      send(beats);
      settle("delays");
      check_devices(0, devices, "delays");
      note($sformatf("%0d peaks fell below a metric of -8", reference.clamped_metrics));
      if (reference.clamped_metrics == 0) fail("no peak fell below a metric of -8 in the delay window");

      note("repeated deliveries to saturation");
      window_plan(6'h00, position, start);
      beats.delete();
      for (int repeat_count = 0; repeat_count < 17; repeat_count++)
        for (int m = 0; m < 24; m++)
          for (int c = 0; c < 2; c++)
            beats.push_back(Stimulus::make_beat(c, 5, m, 1, 0, 0, m % 2 ? -2048 : 2047, m % 3 ? 2047 : -2048,
                                      m % 2 ? 2047 : -2048, m % 3 ? -2048 : 2047));
      beats.push_back(Stimulus::make_beat(0, 6, 3, 1, 0, 1, 100, -100, 5, 5));
      beats.push_back(Stimulus::make_beat(1, 6, 3, 1, 0, 1));
      beats.push_back(Stimulus::make_beat(2, 6, 3, 1, 0, 1));
      send(beats);
      settle("saturation");
      note($sformatf("accumulators saturated %0d times high and %0d times low", reference.saturated_high, reference.saturated_low));
      if (reference.saturated_high == 0 || reference.saturated_low == 0) fail("saturation was not reached in both directions");
      check_counters("saturation");

      note("metric clamped at -8 and reported");
      value.tolerance = 0;
      configure(value);
      Stimulus::random_devices(6'h07, 3, 1500, 2000, devices);
      window_plan(6'h00, position, start);
      Stimulus::pool_window(settings, 6'h07, position, start, 0, devices, 0, 0, 0, 1, beats);
      received_log.delete();
      send(beats);
      settle("clamped metric");
      metric_floor_reports = 0;
      foreach (received_log[n]) if (!received_log[n][63] && received_log[n][11:0] == 12'h800) metric_floor_reports++;
      note($sformatf("%0d reports at a metric of exactly -8", metric_floor_reports));
      if (metric_floor_reports == 0) fail("no report carried the clamped metric -8");

      note("flush with a stalled cell while the next window waits at the input");
      value.tolerance = 2;
      value.threshold = 12'he00;
      configure(value);
      Stimulus::random_devices(6'h07, 4, 300, 900, devices);
      window_plan(6'h00, position, start);
      Stimulus::pool_window(settings, 6'h03, position, start, 1, devices, 8, 30, 0, 1, beats);
      Stimulus::cell_window(2, int'(value.cell_id[2]), position[2], 0, 1, devices, 8, 30, 0, 1, rest);
      half.delete();
      for (int n = 0; n < rest.size() / 2; n++) half.push_back(rest[n]);
      send(beats);
      send(half);
      clk_cycles(64);
      window_plan(6'h00, position, start);
      Stimulus::pool_window(settings, 6'h01, position, start, 0, devices, 8, 30, 0, 1, beats);
      offer(beats);
      clk_cycles(400);
      if (tone_queue.size() == 0) fail("every beat of the next window was taken while the window was open");
      predicted_flush();
      wait_beats_taken(40000, "beats waiting for the flush");
      Stimulus::pool_window(settings, 6'h06, position, start, 0, devices, 8, 30, 0, 1, beats);
      send(beats);
      settle("flush with a stalled cell");
      check_counters("flush with a stalled cell");

      note("beats of a flushed window arrive late");
      window_plan(6'h00, position, start);
      Stimulus::pool_window(settings, 6'h03, position, start, 1, devices, 8, 30, 0, 1, beats);
      Stimulus::cell_window(2, int'(value.cell_id[2]), position[2], 0, 1, devices, 8, 30, 0, 1, rest);
      half.delete();
      for (int n = 0; n < rest.size() / 2; n++) half.push_back(rest.pop_front());
      send(beats);
      send(half);
      clk_cycles(64);
      predicted_flush();
      settle("second flush");
      send(rest);
      settle("late beats of the flushed window");
      check_counters("late beats of the flushed window");
      if (reference.windows_flushed != 2) fail($sformatf("%0d windows closed by a flush, expected 2", reference.windows_flushed));

      note("flush with no window open and during a transform");
      predicted_flush();
      settle("flush with no window");
      window_plan(6'h00, position, start);
      Stimulus::pool_window(settings, 6'h07, position, start, 0, devices, 8, 30, 0, 1, beats);
      send(beats);
      clk_cycles(64);
      predicted_flush();
      settle("flush during a transform");
      if (reference.windows_flushed != 2) fail("a flush with no window open, or during a transform, closed a window");

      note("closed, invalid and disabled cells");
      value.enable = 6'h0b;
      configure(value);
      window_plan(6'h08, position, start);
      Stimulus::pool_window(settings, 6'h0b, position, start, 1, devices, 8, 30, 0, 1, beats);
      mixed.delete();
      mixed.push_back(beats[0]);
      mixed.push_back(Stimulus::make_beat(6, 1, 2, 1, 0, 0, 7, 7, 7, 7));
      mixed.push_back(Stimulus::make_beat(7, 1, 2, 1, 1, 1, 7, 7, 7, 7));
      mixed.push_back(Stimulus::make_beat(2, 1, 2, 1, 1, 1, 7, 7, 7, 7));
      mixed.push_back(Stimulus::make_beat(4, 1, 2, 0, 1, 1, 7, 7, 7, 7));
      for (int n = 1; n < beats.size() - 1; n++) begin
        mixed.push_back(beats[n]);
        if (n == 5) begin
          mixed.push_back(Stimulus::make_beat(0, 1, 24 + $urandom_range(7), 1, 0, 0, 9, 9, 9, 9));
          mixed.push_back(Stimulus::make_beat(1, 2, 31, 1, 0, 0, 9, 9, 9, 9));
        end
      end
      // A closed cell sends one more beat before the last cell closes
      for (int n = 0; n < beats.size() - 1; n++)
        if (beats[n][60]) begin
          mixed.push_back(beats[n]);
          break;
        end
      send(mixed);

      // Offer the closing beat with two discarded beats right behind it. The first enters the input buffer as the
      // window closes and must wait there, uncounted, until the transform has ended.
      note("beats of a disabled cell and a bad cell number wait through the transform");
      tone_idle_percent = 0;
      closing.delete();
      closing.push_back(beats[beats.size() - 1]);
      send(closing);
      discards_before = reference.discards;
      windows_before = reference.windows - 1;
      waiting.delete();
      waiting.push_back(Stimulus::make_beat(2, 4, 6, 1, 0, 1, 7, 7, 7, 7));
      waiting.push_back(Stimulus::make_beat(7, 4, 6, 0, 1, 1, 7, 7, 7, 7));
      offer(waiting);
      clk_cycles(16);
      if (tone_queue.size() == waiting.size()) fail("no beat entered the input buffer behind the closing beat");

      // Read the counters while the transform runs
      snapshot(counters, 3);
      note($sformatf("%0d of %0d beats taken behind the closing beat, DISCARD_COUNT %0d during the transform",
                     waiting.size() - tone_queue.size(), waiting.size(), counters[2]));
      if (counters[0] !== 32'(windows_before))
        fail($sformatf("WINDOW_COUNT %0d, expected %0d: the snapshot was not taken during the transform", counters[0], windows_before));
      else if (counters[2] !== 32'(discards_before))
        fail($sformatf("DISCARD_COUNT %0d during the transform, expected %0d: a beat that waits in the input was discarded before the transform ended",
                       counters[2], discards_before));
      tone_idle_percent = 30;
      settle("closed, invalid and disabled cells");
      check_counters("closed, invalid and disabled cells");

      note("commit while a window is open, applied after its transform");
      window_plan(6'h00, position, start);
      Stimulus::pool_window(settings, 6'h0b, position, start, 0, devices, 8, 30, 0, 1, beats);
      rest.delete();
      half.delete();
      for (int n = 0; n < beats.size(); n++)
        if (n < beats.size() / 2) half.push_back(beats[n]);
        else rest.push_back(beats[n]);
      send(half);
      clk_cycles(64);
      value.enable = 6'h1f;
      value.cell_id[1] = 9'(value.cell_id[1] + 1);
      configure(value);
      send(rest);
      settle("commit in an open window");
      check_counters("commit in an open window");
      window_plan(6'h16, position, start);
      Stimulus::random_devices(6'h1f, 3, 300, 900, devices);
      Stimulus::pool_window(settings, 6'h1f, position, start, 1, devices, 8, 30, 0, 1, beats);
      send(beats);
      settle("window after the applied commit");
      check_counters("window after the applied commit");

      note("every cell disabled");
      value.enable = 0;
      configure(value);
      for (int parity = 0; parity < 2; parity++) begin
        all_positions(position, 0);
        all_starts(start, 1);
        Stimulus::pool_window(settings, 6'h3f, position, start, parity, devices, 8, 30, 0, 1, beats);
        send(beats);
      end
      clk_cycles(3000);
      predicted_flush();
      settle("every cell disabled");
      check_counters("every cell disabled");
    endtask

    // Report flow control
    static task automatic run_backpressure();
      configuration_t value;
      device_t devices[$];
      bit [63:0] beats[$];
      int position[6];
      bit start[6];

      watchdog_cycles = 150000;
      start_checking();

      note("report_ready held low through full arbiters, one cell");
      value = Stimulus::random_settings(6'h08);
      value.adjacency = 0;
      value.tolerance = 0;
      value.threshold = 12'h800;
      configure(value);
      set_parity(value.enable, 1);
      Stimulus::random_devices(6'h08, 4, 400, 900, devices);
      all_positions(position, 0);
      all_starts(start, 1);
      Stimulus::pool_window(settings, 6'h08, position, start, 0, devices, 200, 100, 1, 1, beats);
      ready_mode = 2;
      send(beats);
      clk_cycles(3000);
      if (!report_valid) fail("no report waiting while report_ready is held low");

      // Drain the full FIFO with ready held high, one report a cycle
      ready_mode = 0;
      for (int n = 0; n < 9; n++) begin
        clk_cycles(1);
        if (!report_valid) fail($sformatf("report_valid fell %0d cycles into draining a full FIFO", n + 1));
      end
      ready_mode = 1;
      ready_percent = 50;
      settle("one cell held");
      if (reference.busiest_preamble != 8)
        fail($sformatf("the arbiter reached %0d entries, expected all eight", reference.busiest_preamble));
      check_counters("one cell held");

      note("report_ready held low through full arbiters, six cells");
      value = Stimulus::random_settings(6'h3f);
      value.tolerance = 0;
      value.threshold = 12'h800;
      configure(value);
      Stimulus::random_devices(6'h3f, 3, 400, 900, devices);
      all_positions(position, 0);
      Stimulus::pool_window(settings, 6'h3f, position, start, 1, devices, 200, 100, 1, 0, beats);
      ready_mode = 2;
      offer(beats);
      for (int n = 0; n < 8; n++) begin
        clk_cycles($urandom_range(4000, 500));
        ready_mode = 1;
        ready_percent = 90;
        clk_cycles($urandom_range(300, 20));
        ready_mode = 2;
      end
      ready_mode = 1;
      ready_percent = 30;
      settle("six cells held", 80000);
      check_counters("six cells held");
      if (reference.drops == 0) fail("no detection was dropped by a full arbiter");
    endtask

    // Core reset alone
    static task automatic run_core_reset();
      configuration_t value;
      device_t devices[$];
      device_t more[$];
      bit [63:0] beats[$];
      int position[6];
      bit start[6];
      logic [31:0] counters[5];
      longint reset_seen;

      watchdog_cycles = 120000;
      start_checking();
      ready_mode = 1;
      ready_percent = 80;

      note("core reset in mid-transmission");
      value = Stimulus::random_settings(6'h03);
      value.adjacency = 0;
      value.tolerance = 16;
      value.threshold = 12'h800;
      configure(value);
      set_parity(value.enable, 1);
      Stimulus::spread_devices(6'h03, 3, 2, devices);
      for (int w = 0; w < 7; w++) begin
        all_positions(position, w >= 5 ? w - 5 : w);
        all_starts(start, w == 0 || w == 5);
        Stimulus::pool_window(settings, 6'h03, position, start, w % 2, devices, 0, 0, 0, 1, beats);
        if (w == 2) begin
          for (int n = beats.size() / 2; n < beats.size(); n++) void'(beats.pop_back());
          send(beats);
          note("core reset at its minimum length in window 2");
          trim_tone_queue();
          core_reset(4);
          wait_sweep();
          clk_cycles(8);
          configure(value);
          continue;
        end
        received_log.delete();
        send(beats);
        settle($sformatf("transmission window %0d", w));
        if (w == 4) check_counters("window 4, before the next transmission start");
        if (w >= 5) check_devices(w - 5 + 1, devices, $sformatf("window %0d after the core reset", w));
        if (w == 3 || w == 4)
          foreach (received_log[n]) if (!received_log[n][63]) fail($sformatf("window %0d reported %h without a valid pattern", w, received_log[n]));
      end
      check_counters("after the transmission");

      note("core reset during a transform with reports and beats in flight");
      for (int trial = 0; trial < 3; trial++) begin
        Stimulus::random_devices(6'h03, 8, 200, 900, devices);
        all_positions(position, 0);
        all_starts(start, 1);
        Stimulus::pool_window(settings, 6'h03, position, start, trial % 2, devices, 16, 50, 0, 1, beats);
        send(beats);
        Stimulus::pool_window(settings, 6'h03, position, start, 1 - trial % 2, devices, 16, 50, 0, 1, beats);

        // The last trial leaves the input idle and raises tone_valid only once tone_ready is seen high
        if (trial < 2) offer(beats);
        clk_cycles($urandom_range(4500, 300));
        trim_tone_queue();
        reset_seen = core_low_cycle;
        fork
          core_reset(trial == 0 ? 4 : $urandom_range(40, 4));
          begin
            // Offer the first beat only once the internal reset has acted
            while (core_low_cycle == reset_seen || cycle < core_low_cycle + 4) @(clk_tick);
            trim_tone_queue();
            if (trial == 2) tone_offer_on_ready = 1;
            if (tone_queue.size() == 0) tone_queue.push_back(Stimulus::make_beat(0, 3, 3, 1, 1, 0));
          end
        join
        wait_sweep();
        wait_beats_taken(400, "first beat after the core reset");
        tone_offer_on_ready = 0;
        note($sformatf("tone_ready rose %0d cycles after rst_n, the beat was taken %0d cycles after that",
                       ready_rise_cycle - core_high_cycle, last_beat_cycle - ready_rise_cycle));
        if (last_beat_cycle != ready_rise_cycle + 1) fail("the first beat was not taken in the first cycle of tone_ready");
        if (ready_rise_cycle - core_high_cycle > SWEEP_CYCLES + 8)
          fail($sformatf("tone_ready rose %0d cycles after rst_n", ready_rise_cycle - core_high_cycle));
        check_counters("first beat after the core reset");
        configure(value);
      end

      note("core reset while report_ready is held low");
      ready_mode = 2;
      Stimulus::random_devices(6'h03, 8, 200, 900, devices);
      all_positions(position, 0);
      all_starts(start, 1);
      for (int parity = 0; parity < 2; parity++) begin
        Stimulus::pool_window(settings, 6'h03, position, start, parity, devices, 200, 100, 0, 1, beats);
        send(beats);
      end
      clk_cycles(1500);
      if (!report_valid) fail("no report waiting while report_ready is held low");
      core_reset(4);
      wait_sweep();
      ready_mode = 0;
      configure(value);
      Stimulus::pool_window(settings, 6'h03, position, start, 0, devices, 16, 50, 0, 1, beats);
      send(beats);
      Stimulus::pool_window(settings, 6'h03, position, start, 1, devices, 16, 50, 0, 1, beats);
      send(beats);
      settle("after the stalled reset");
      check_counters("after the stalled reset", 1);
    endtask

    // APB reset alone
    static task automatic run_apb_reset();
      configuration_t value;
      device_t devices[$];
      bit [63:0] beats[$];
      int position[6];
      bit start[6];
      logic [31:0] data;

      watchdog_cycles = 250000;
      start_checking();
      ready_mode = 1;
      ready_percent = 60;

      note("APB reset in mid-traffic");
      value = Stimulus::random_settings(6'h07);
      configure(value);
      set_parity(value.enable, 1);
      for (int w = 0; w < 3; w++) begin
        Stimulus::random_devices(6'h07, 5, 200, 900, devices);
        all_positions(position, w);
        all_starts(start, w == 0);
        Stimulus::pool_window(settings, 6'h07, position, start, w % 2, devices, 16, 40, 0, 1, beats);
        offer(beats);
      end
      traffic_stop = 0;
      fork
        begin
          while (!traffic_stop) begin
            bit slverr, aborted;
            int waits;
            apb_access(0, 12'(4 * $urandom_range(21)), 0, data, slverr, waits, aborted);
          end
        end
        begin
          while (window_end_cycles.size() == 0) @(clk_tick);
          clk_cycles($urandom_range(3000, 200));
          traffic_stop = 1;
          first_transfer_after_apb_reset(32'h3f);
        end
      join
      check_reset_values("after the APB reset in mid-traffic", 1);
      write_settings(value);
      commit();
      reference.commit(value);
      collect();
      settle("APB reset in mid-traffic", 80000);
      check_counters("APB reset in mid-traffic");

      apb_sweep_commit();
      apb_sweep_flush();
      apb_sweep_snapshot();
    endtask

    // Find how long a handshake lasts, in cycles of each clock
    static task automatic handshake_length(input logic [31:0] bit_value, output longint core_cycles, output longint apb_cycles);
      longint start, pstart;
      fork
        begin
          @(apb_setup_event);
          start = cycle;
          pstart = pcycle;
        end
        begin
          register_write(CTRL, bit_value);
          wait_status_clear(bit_value, "handshake length");
        end
      join
      core_cycles = cycle - start + 4;
      apb_cycles = pcycle - pstart + 2;
    endtask

    static task automatic probe_beats(output int discards);
      bit [63:0] beats[$];
      logic [31:0] counters[5];
      beats.push_back(Stimulus::make_beat(1, 0, 0, 0, 0, 0));
      beats.push_back(Stimulus::make_beat(1, 0, 1, 1, 1, 0));
      send(beats);
      clk_cycles(64);
      snapshot(counters, 3);
      discards = int'(counters[2]);
    endtask

    // APB reset in each pclk cycle of a commit
    static task automatic apb_sweep_commit();
      longint core_cycles, apb_cycles;
      logic [31:0] status;
      int discards, configured_count;
      string outcomes;

      note("APB reset swept over a commit");
      ctrl_may_wait = 1;
      predicting = 0;
      checking_reports = 0;
      register_write(CELL_ENABLE, 32'h02);
      handshake_length(COMMIT, core_cycles, apb_cycles);
      outcomes = "";
      configured_count = 0;
      for (longint offset = 0; offset <= apb_cycles; offset++) begin
        core_reset(4);
        wait_sweep();
        register_write(CELL_ENABLE, 32'h02);
        fork
          begin
            logic [31:0] rdata;
            bit slverr, aborted;
            int waits;
            apb_access(1, CTRL, COMMIT, rdata, slverr, waits, aborted);
          end
          begin
            @(apb_setup_event);
            pclk_cycles(offset);
            apb_reset(4);
          end
        join
        pclk_cycles(2);
        wait_status_clear(COMMIT | FLUSH | SNAPSHOT, "after the APB reset in a commit");
        pclk_cycles(6);
        register_read(STATUS, status);
        probe_beats(discards);
        if (discards != (status[3] ? 1 : 2))
          fail($sformatf("APB reset %0d cycles into a commit: CORE_CONFIGURED %b with %0d discards", offset, status[3], discards));
        if (offset == apb_cycles && !status[3]) fail("APB reset after a complete commit lost the configuration");
        outcomes = {outcomes, status[3] ? "C" : "-"};
        configured_count += status[3];
        register_expect(CELL_ENABLE, 0, "APB reset in a commit");

        // The next transfer still completes
        register_write(CELL_ENABLE, 32'h02);
        commit();
        pclk_cycles(6);
        register_expect(STATUS, CORE_CONFIGURED, "commit after the APB reset");
      end
      note($sformatf("commit outcomes by offset (C configured): %s", outcomes));
      ctrl_may_wait = 0;
    endtask

    // APB reset in each pclk cycle of a flush
    static task automatic apb_sweep_flush();
      longint core_cycles, apb_cycles, start;
      bit [63:0] beats[$];
      bit flushed;
      string outcomes;

      note("APB reset swept over a flush");
      ctrl_may_wait = 1;
      outcomes = "";
      start_checking();
      configure(Stimulus::plain_settings(6'h01, 0, 0));
      handshake_length(FLUSH, core_cycles, apb_cycles);
      for (longint offset = 0; offset <= apb_cycles; offset++) begin
        core_reset(4);
        wait_sweep();
        configure(Stimulus::plain_settings(6'h01, 0, 0));
        beats.delete();
        beats.push_back(Stimulus::make_beat(0, 0, 0, 0, 0, 0));
        beats.push_back(Stimulus::make_beat(0, 0, 1, 1, 1, 0));
        send(beats);
        clk_cycles(64);
        reference.flush();
        collect();
        start = reports_received;
        fork
          begin
            logic [31:0] rdata;
            bit slverr, aborted;
            int waits;
            apb_access(1, CTRL, FLUSH, rdata, slverr, waits, aborted);
          end
          begin
            @(apb_setup_event);
            pclk_cycles(offset);
            apb_reset(4);
          end
        join
        pclk_cycles(2);
        wait_status_clear(COMMIT | FLUSH | SNAPSHOT, "after the APB reset in a flush");
        clk_cycles(48 * CANDIDATE_CYCLES + 400);
        flushed = reports_received != start;
        if (!flushed) flush();
        settle("APB reset in a flush");
        if (offset == apb_cycles && !flushed) fail("APB reset after a complete flush lost it");
        outcomes = {outcomes, flushed ? "F" : "-"};
      end
      note($sformatf("flush outcomes by offset (F flushed): %s", outcomes));
      ctrl_may_wait = 0;
    endtask

    // APB reset in each pclk cycle of a snapshot
    static task automatic apb_sweep_snapshot();
      longint core_cycles, apb_cycles;
      logic [31:0] counters[5];
      bit [63:0] beats[$];
      int discards;

      note("APB reset swept over a snapshot");
      ctrl_may_wait = 1;
      predicting = 0;
      checking_reports = 0;
      core_reset(4);
      wait_sweep();
      discards = 0;
      handshake_length(SNAPSHOT, core_cycles, apb_cycles);
      for (longint offset = 0; offset <= apb_cycles; offset++) begin
        beats.delete();
        for (int n = 0; n < 3; n++) beats.push_back(Stimulus::make_beat(0, n, n, n % 2, 0, 0));
        send(beats);
        discards += 3;
        clk_cycles(64);
        fork
          begin
            logic [31:0] rdata;
            bit slverr, aborted;
            int waits;
            apb_access(1, CTRL, SNAPSHOT, rdata, slverr, waits, aborted);
          end
          begin
            @(apb_setup_event);
            pclk_cycles(offset);
            apb_reset(4);
          end
        join
        pclk_cycles(2);
        wait_status_clear(COMMIT | FLUSH | SNAPSHOT, "after the APB reset in a snapshot");
        pclk_cycles(8);
        for (int n = 0; n < 5; n++) register_expect(WINDOW_COUNT + 12'(4 * n), 0, $sformatf("snapshot cleared by the APB reset at offset %0d", offset));
        snapshot(counters);
        if (counters[2] != 32'(discards) || counters[0] != 0 || counters[1] != 0 || counters[3] != 0)
          fail($sformatf("snapshot after the APB reset at offset %0d: DISCARD_COUNT %0d, expected %0d", offset, counters[2], discards));
      end
      ctrl_may_wait = 0;
    endtask

    // Core reset in each clk cycle of the handshakes
    static task automatic run_crossings();
      watchdog_cycles = 500000;
      core_sweep_commit();
      core_sweep_flush();
      core_sweep_snapshot();
    endtask

    static task automatic core_sweep_commit();
      longint core_cycles, apb_cycles;
      logic [31:0] status;
      int discards;
      real request_time;
      bit in_flight, reset_before;
      string outcomes;

      note("core reset swept over a commit");
      predicting = 0;
      checking_reports = 0;
      register_write(CELL_ENABLE, 32'h02);
      handshake_length(COMMIT, core_cycles, apb_cycles);
      outcomes = "";
      for (longint offset = 0; offset <= core_cycles; offset++) begin
        fork
          begin
            register_write(CTRL, COMMIT);
            request_time = apb_ready_time;
            wait_status_clear(COMMIT, "commit across a core reset");
          end
          begin
            @(apb_setup_event);
            clk_cycles(offset);
            core_reset(4);
          end
        join
        wait_sweep();
        pclk_cycles(6);
        register_read(STATUS, status);
        probe_beats(discards);

        // The request rises with apb_ready. Allow four clk cycles for both synchronizers between the two cases.
        in_flight = request_time < core_fall_time;
        reset_before = core_rise_time + 4.0 * period_ns < request_time;
        if (status[2:0] != 0) fail($sformatf("core reset %0d cycles into a commit: STATUS %h, a handshake is still busy", offset, status));
        if (discards != (status[3] ? 1 : 2))
          fail($sformatf("core reset %0d cycles into a commit: CORE_CONFIGURED %b with %0d discards", offset, status[3], discards));
        if (in_flight && status[3])
          fail($sformatf("core reset %0d cycles into a commit, after its request rose: the core captured it after the reset", offset));
        if (reset_before && !status[3]) fail($sformatf("commit after a core reset at offset %0d was lost", offset));
        outcomes = {outcomes, status[3] ? "C" : in_flight ? "-" : "r"};

        // The next commit works
        if (!status[3]) begin
          commit();
          pclk_cycles(6);
          register_expect(STATUS, CORE_CONFIGURED, $sformatf("commit after a core reset %0d cycles into a commit", offset));
          probe_beats(discards);
          if (discards != 3)
            fail($sformatf("commit after a core reset %0d cycles into a commit: %0d discards, expected 3", offset, discards));
        end
      end
      note($sformatf("commit outcomes by offset (C configured, r lost in the reset, - lost in flight): %s", outcomes));
    endtask

    static task automatic core_sweep_flush();
      longint core_cycles, apb_cycles, received;
      bit [63:0] beats[$];
      logic [31:0] counters[5];
      logic [31:0] status;

      note("core reset swept over a flush");
      predicting = 0;
      checking_reports = 0;
      configure(Stimulus::plain_settings(6'h02, 0, 0));
      handshake_length(FLUSH, core_cycles, apb_cycles);
      beats.push_back(Stimulus::make_beat(1, 0, 0, 0, 0, 0));
      beats.push_back(Stimulus::make_beat(1, 0, 1, 1, 1, 0));
      send(beats);
      clk_cycles(64);
      for (longint offset = 0; offset <= core_cycles; offset++) begin
        received = reports_received;
        fork
          begin
            register_write(CTRL, FLUSH);
            wait_status_clear(FLUSH, "flush across a core reset");
          end
          begin
            @(apb_setup_event);
            clk_cycles(offset);
            core_reset(4);
          end
        join
        wait_sweep();
        pclk_cycles(6);
        register_read(STATUS, status);
        if (status[3]) fail($sformatf("core reset %0d cycles into a flush kept the configuration", offset));
        if (reports_received != received) fail($sformatf("core reset %0d cycles into a flush: a report left the block", offset));

        // A window opened after the reset stays open, so no flush is left over, and it serves the next offset
        commit();
        beats.delete();
        beats.push_back(Stimulus::make_beat(1, 0, 0, 0, 0, 0));
        beats.push_back(Stimulus::make_beat(1, 0, 1, 1, 1, 0));
        send(beats);
        clk_cycles(100);
        beats.delete();
        beats.push_back(Stimulus::make_beat(1, 0, 2, 1, 1, 0));
        offer(beats);
        wait_beats_taken(20, "beat in the window opened after the core reset");
        snapshot(counters, 3);
        if (counters[0] != 0 || counters[2] != 1)
          fail($sformatf("core reset %0d cycles into a flush: %0d windows and %0d discards afterwards, expected 0 and 1",
                         offset, counters[0], counters[2]));
      end
    endtask

    static task automatic core_sweep_snapshot();
      longint core_cycles, apb_cycles;
      logic [31:0] counters[5];
      bit [63:0] beats[$];

      note("core reset swept over a snapshot");
      predicting = 0;
      checking_reports = 0;
      core_reset(4);
      wait_sweep();
      handshake_length(SNAPSHOT, core_cycles, apb_cycles);
      for (longint offset = 0; offset <= core_cycles; offset++) begin
        beats.delete();
        for (int n = 0; n < 3; n++) beats.push_back(Stimulus::make_beat(0, n, n, n % 2, 0, 0));
        send(beats);
        clk_cycles(64);
        fork
          begin
            register_write(CTRL, SNAPSHOT);
            wait_status_clear(SNAPSHOT, "snapshot across a core reset");
          end
          begin
            @(apb_setup_event);
            clk_cycles(offset);
            core_reset(4);
          end
        join
        wait_sweep();
        for (int n = 0; n < 5; n++) register_read(WINDOW_COUNT + 12'(4 * n), counters[n]);
        if (counters[0] != 0 || counters[1] != 0 || counters[3] != 0 || counters[4] != 0 || !(counters[2] == 0 || counters[2] == 3))
          fail($sformatf("core reset %0d cycles into a snapshot: counters %0d %0d %0d %0d %h", offset,
                         counters[0], counters[1], counters[2], counters[3], counters[4]));
        snapshot(counters, 3);
        if (counters[2] != 0) fail($sformatf("core reset %0d cycles into a snapshot: DISCARD_COUNT %0d after it", offset, counters[2]));
      end
    endtask

    // Both resets from a random state
    static task automatic run_resets();
      configuration_t value;
      device_t devices[$];
      bit [63:0] beats[$];
      int position[6];
      bit start[6];
      int core_delay, apb_delay, core_length, apb_length;
      logic [31:0] status;
      longint beats_before;

      watchdog_cycles = 220000;
      for (int iteration = 0; iteration < 3; iteration++) begin
        note($sformatf("random traffic %0d", iteration));
        predicting = 0;
        checking_reports = 0;
        ready_mode = 1;
        ready_percent = $urandom_range(100, 10);
        tone_idle_percent = $urandom_range(50);
        value = Stimulus::random_settings(6'($urandom_range(63, 1)));
        configure(value);
        traffic_stop = 0;
        commit_writing = 0;
        commit_at_reset = 0;
        fork
          begin
            int window;
            window = 0;
            while (!traffic_stop) begin
              Stimulus::random_devices(value.enable, 3, 100, 900, devices);
              all_positions(position, window);
              all_starts(start, window == 0 || $urandom_range(3) == 0);
              Stimulus::pool_window(settings, value.enable, position, start, window % 2, devices, 16, 40, $urandom_range(1), 1, beats);
              if ($urandom_range(3) == 0) for (int n = 0; n < beats.size() / 3; n++) void'(beats.pop_back());
              offer(beats);
              while (tone_queue.size() > 0 && !traffic_stop) @(clk_tick);
              window++;
            end
          end
          begin
            while (!traffic_stop) begin
              logic [31:0] rdata;
              bit slverr, aborted;
              int waits;
              case ($urandom_range(9))
                0: apb_access(1, CTRL, SNAPSHOT, rdata, slverr, waits, aborted);
                1: apb_access(1, CTRL, FLUSH, rdata, slverr, waits, aborted);
                2: begin
                  commit_writing = 1;
                  apb_access(1, CTRL, COMMIT, rdata, slverr, waits, aborted);
                  commit_writing = 0;
                  rdata = COMMIT;
                  while (!aborted && (rdata & COMMIT) != 0) apb_access(0, STATUS, 0, rdata, slverr, waits, aborted);
                end
                3: apb_access(1, THRESHOLD, $urandom, rdata, slverr, waits, aborted);
                default: apb_access(0, 12'(4 * $urandom_range(21)), 0, rdata, slverr, waits, aborted);
              endcase
              pclk_cycles($urandom_range(20));
            end
          end
          begin
            clk_cycles($urandom_range(20000, 2000));
            core_delay = $urandom_range(300);
            apb_delay = $urandom_range(30);
            core_length = $urandom_range(1) ? 4 : $urandom_range(200, 4);
            apb_length = $urandom_range(1) ? 4 : $urandom_range(20, 4);
            note($sformatf("both resets: rst_n after %0d cycles for %0d, presetn after %0d pclk cycles for %0d",
                           core_delay, core_length, apb_delay, apb_length));
            fork
              begin
                clk_cycles(core_delay);
                traffic_stop = 1;
                commit_at_reset = commit_writing;
                trim_tone_queue();
                core_reset(core_length);
                beats_before = beats_taken;
              end
              begin
                pclk_cycles(apb_delay);
                traffic_stop = 1;
                apb_reset(apb_length);
              end
            join
            traffic_stop = 1;
          end
        join

        // The beat still offered at the reset is taken and discarded
        wait_sweep();
        wait_beats_taken(400, "beat offered through both resets");
        pclk_cycles(8);
        register_read(STATUS, status);
        if (!commit_at_reset && status != 0) fail($sformatf("STATUS reads %h after both resets", status));
        if (status[2:0] != 0) fail($sformatf("STATUS reads %h after both resets, a handshake is still busy", status));
        register_expect(CTRL, 0, "after both resets");
        register_expect(CELL_ENABLE, 0, "after both resets");
        register_expect(ADJACENCY, 0, "after both resets");
        register_expect(TA_TOLERANCE, 0, "after both resets");
        register_expect(THRESHOLD, 0, "after both resets");
        for (int c = 0; c < CELLS; c++) register_expect(CELL_ID0 + 12'(4 * c), 0, "after both resets");
        for (int n = 0; n < 5; n++) register_expect(WINDOW_COUNT + 12'(4 * n), 0, "after both resets");

        // A commit written across the core reset may reach the core after it, so start the check from a core reset alone
        if (status[3]) begin
          core_reset(4);
          wait_sweep();
        end

        note($sformatf("checked window after both resets %0d", iteration));
        start_checking();
        if (!status[3]) reference.discards = int'(beats_taken - beats_before);
        value = Stimulus::random_settings(6'($urandom_range(63, 1)));
        configure(value);
        Stimulus::random_devices(value.enable, 4, 200, 900, devices);
        all_positions(position, 0);
        all_starts(start, 1);
        Stimulus::pool_window(settings, value.enable, position, start, 0, devices, 16, 40, 0, 1, beats);
        send(beats);
        Stimulus::pool_window(settings, value.enable, position, start, 1, devices, 16, 40, 0, 1, beats);
        send(beats);
        settle("after both resets", 80000);
        check_counters("after both resets", ready_percent == 100);
      end
    endtask
