// Tuolumne-NPRACH top

module nprach #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         tone_valid,
  output wire         tone_ready,
  input  wire [63:0]  tone_data,
  output wire         report_valid,
  input  wire         report_ready,
  output wire [63:0]  report_data,
  input  wire         fh_in_valid,
  input  wire [255:0] fh_in_data,
  output wire         fh_out_valid,
  output wire [255:0] fh_out_data,
  input  wire         pclk,
  input  wire         presetn,
  input  wire [11:0]  apb_addr,
  input  wire         apb_sel,
  input  wire         apb_enable,
  input  wire         apb_write,
  input  wire [31:0]  apb_wdata,
  output wire [31:0]  apb_rdata,
  output wire         apb_ready,
  output wire         apb_slverr,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  localparam PORTS = 2 * LANES + 2;

  // Resets
  wire core_reset_n;
  wire apb_reset_n;
  wire reset;
  wire preset;

  // Configuration and status
  wire [5:0]  cfg_cell_enable;
  wire [14:0] cfg_adjacency;
  wire [4:0]  cfg_ta_tolerance;
  wire [11:0] cfg_threshold;
  wire [53:0] cfg_cell_identity;
  wire        config_pending;
  wire [5:0]  identity_changed;
  wire [5:0]  enable_rose;
  wire        flush;
  wire [15:0] window_count;
  wire [15:0] report_count;
  wire [15:0] discard_count;
  wire [15:0] drop_count;
  wire [15:0] transform_span;
  wire [8:0]  transform_candidates;

  // Ingress and hop buffers
  wire         pool_idle;
  wire [5:0]   pattern_valid;
  wire         pattern_initializing;
  wire [5:0]   pattern_restart;
  wire [95:0]  offsets;
  wire [5:0]   hop_ready;
  wire [5:0]   hop_busy;
  wire [5:0]   hop_sweeping;
  wire [5:0]   beat_valid;
  wire [56:0]  beat_data;
  wire         transform_start;
  wire         transform_flushed;
  wire         transform_done;
  wire [5:0]   load_select;
  wire         load_write;
  wire [7:0]   load_address;
  wire [767:0] cell_load_data;
  wire [127:0] load_data;

  // Register file ports: lane l uses 2l and 2l+1, the detector reads and the loader writes the last two
  wire [PORTS*5-1:0]  read_address;
  wire [PORTS*32-1:0] read_data;
  wire [PORTS-1:0]    write_enable;
  wire [PORTS*5-1:0]  write_address;
  wire [PORTS*32-1:0] write_data;

  // Sequencer
  wire [LANES-1:0]   issue_valid;
  wire [LANES*5-1:0] issue_upper_address;
  wire [LANES*5-1:0] issue_lower_address;
  wire [LANES*4-1:0] issue_twiddle;
  wire               pair_read;
  wire               pair_write;
  wire [3:0]         pair_index;
  wire [2:0]         candidate_cell;
  wire [5:0]         candidate_preamble;
  wire               candidate_last;
  wire               prefetch_start;
  wire [2:0]         prefetch_cell;
  wire [5:0]         prefetch_preamble;
  wire [4:0]         report_free;
  wire               flush_done;
  wire               window_done;

  // Detector, arbiter and reports
  wire        detection_valid;
  wire [2:0]  detection_cell;
  wire [4:0]  detection_ta;
  wire [11:0] detection_metric;
  wire        profile_done;
  wire        profile_last;
  wire [5:0]  profile_preamble;
  wire        push;
  wire [63:0] push_data;

  // Fronthaul
  wire         fh_middle_valid;
  wire [255:0] fh_middle_data;

  // Synchronize resets
  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  sync_2ff u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_reset_n)
  );

  assign reset = ~core_reset_n;
  assign preset = ~apb_reset_n;

  // Tie scan outputs until the flow stitches the chains
  assign scan_out = 16'b0;

  // APB registers and crossings
  apb_regs u_apb_regs (
    .pclk                 (pclk),
    .preset               (preset),
    .apb_addr             (apb_addr),
    .apb_sel              (apb_sel),
    .apb_enable           (apb_enable),
    .apb_write            (apb_write),
    .apb_wdata            (apb_wdata),
    .apb_rdata            (apb_rdata),
    .apb_ready            (apb_ready),
    .apb_slverr           (apb_slverr),
    .clk                  (clk),
    .reset                (reset),
    .pool_idle            (pool_idle),
    .window_count         (window_count),
    .report_count         (report_count),
    .discard_count        (discard_count),
    .drop_count           (drop_count),
    .transform_span       (transform_span),
    .transform_candidates (transform_candidates),
    .cfg_cell_enable      (cfg_cell_enable),
    .cfg_adjacency        (cfg_adjacency),
    .cfg_ta_tolerance     (cfg_ta_tolerance),
    .cfg_threshold        (cfg_threshold),
    .cfg_cell_identity    (cfg_cell_identity),
    .config_pending       (config_pending),
    .identity_changed     (identity_changed),
    .enable_rose          (enable_rose),
    .flush                (flush)
  );

  // Tone ingress and window control
  tone_ingress u_tone_ingress (
    .clk                  (clk),
    .reset                (reset),
    .tone_valid           (tone_valid),
    .tone_ready           (tone_ready),
    .tone_data            (tone_data),
    .cell_enable          (cfg_cell_enable),
    .config_pending       (config_pending),
    .flush                (flush),
    .pattern_valid        (pattern_valid),
    .pattern_initializing (pattern_initializing),
    .pattern_restart      (pattern_restart),
    .hop_ready            (hop_ready),
    .hop_busy             (hop_busy),
    .hop_sweeping         (hop_sweeping),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .transform_start      (transform_start),
    .transform_flushed    (transform_flushed),
    .transform_done       (transform_done),
    .pool_idle            (pool_idle),
    .discard_count        (discard_count)
  );

  // Hopping patterns, advanced at every pool close
  hop_pattern u_hop_pattern (
    .clk              (clk),
    .reset            (reset),
    .cell_identity    (cfg_cell_identity),
    .identity_changed (identity_changed),
    .enable_rose      (enable_rose),
    .restart          (pattern_restart),
    .advance          (transform_start),
    .pattern_valid    (pattern_valid),
    .initializing     (pattern_initializing),
    .offsets          (offsets)
  );

  // Hop buffers, one for each cell
  genvar index;

  generate
    for (index = 0; index < 6; index = index + 1) begin : g_cell
      hop_buffer u_hop_buffer (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .beat_valid   (beat_valid[index]),
        .beat_data    (beat_data),
        .offsets      (offsets[16*index +: 16]),
        .beat_ready   (hop_ready[index]),
        .busy         (hop_busy[index]),
        .sweeping     (hop_sweeping[index]),
        .load_select  (load_select[index]),
        .load_write   (load_write),
        .load_address (load_address),
        .load_data    (cell_load_data[128*index +: 128])
      );
    end
  endgenerate

  // Gather the loader's read word
  assign load_data = cell_load_data[127:0] | cell_load_data[255:128] | cell_load_data[383:256] | cell_load_data[511:384] | cell_load_data[639:512] | cell_load_data[767:640];

  // Register file. Lane 0's upper write address is always even, because the
  // schedule gives lane 0 only even upper entries, so its bit 0 is tied low here to
  // keep synthesis from carrying the constant into the register file's decode.
  regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address ({write_address[PORTS*5-1:1], 1'b0}),
    .write_data    (write_data)
  );

  // Butterfly lanes
  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      assign read_address[10*lane +: 5] = issue_upper_address[5*lane +: 5];
      assign read_address[10*lane+5 +: 5] = issue_lower_address[5*lane +: 5];
      assign write_enable[2*lane+1] = write_enable[2*lane];

      butterfly_lane u_lane (
        .clk                 (clk),
        .scan_en             (scan_en),
        .issue_valid         (issue_valid[lane]),
        .upper_address       (issue_upper_address[5*lane +: 5]),
        .lower_address       (issue_lower_address[5*lane +: 5]),
        .twiddle_index       (issue_twiddle[4*lane +: 4]),
        .upper_data          (read_data[64*lane +: 32]),
        .lower_data          (read_data[64*lane+32 +: 32]),
        .write_enable        (write_enable[2*lane]),
        .write_upper_address (write_address[10*lane +: 5]),
        .write_lower_address (write_address[10*lane+5 +: 5]),
        .write_upper_data    (write_data[64*lane +: 32]),
        .write_lower_data    (write_data[64*lane+32 +: 32])
      );
    end
  endgenerate

  // Sequencer
  fft_sequencer #(
    .LANES (LANES)
  ) u_fft_sequencer (
    .clk                  (clk),
    .reset                (reset),
    .cfg_cell_enable      (cfg_cell_enable),
    .transform_start      (transform_start),
    .transform_done       (transform_done),
    .issue_valid          (issue_valid),
    .issue_upper_address  (issue_upper_address),
    .issue_lower_address  (issue_lower_address),
    .issue_twiddle        (issue_twiddle),
    .pair_read            (pair_read),
    .pair_write           (pair_write),
    .pair_index           (pair_index),
    .candidate_cell       (candidate_cell),
    .candidate_preamble   (candidate_preamble),
    .candidate_last       (candidate_last),
    .prefetch_start       (prefetch_start),
    .prefetch_cell        (prefetch_cell),
    .prefetch_preamble    (prefetch_preamble),
    .report_free          (report_free),
    .flush_done           (flush_done),
    .window_done          (window_done),
    .transform_span       (transform_span),
    .transform_candidates (transform_candidates)
  );

  // Loader
  loader u_loader (
    .clk               (clk),
    .reset             (reset),
    .prefetch_start    (prefetch_start),
    .prefetch_cell     (prefetch_cell),
    .prefetch_preamble (prefetch_preamble),
    .load_select       (load_select),
    .load_write        (load_write),
    .load_address      (load_address),
    .load_data         (load_data),
    .pair_write        (pair_write),
    .pair_index        (pair_index),
    .write_enable      (write_enable[PORTS-1:PORTS-2]),
    .write_address     (write_address[PORTS*5-1:PORTS*5-10]),
    .write_data        (write_data[PORTS*32-1:PORTS*32-64])
  );

  // Detector
  detector u_detector (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cfg_threshold      (cfg_threshold),
    .pair_read          (pair_read),
    .pair_index         (pair_index),
    .candidate_cell     (candidate_cell),
    .candidate_preamble (candidate_preamble),
    .candidate_last     (candidate_last),
    .read_address       (read_address[PORTS*5-1:PORTS*5-10]),
    .read_even          (read_data[PORTS*32-64 +: 32]),
    .read_odd           (read_data[PORTS*32-32 +: 32]),
    .detection_valid    (detection_valid),
    .detection_cell     (detection_cell),
    .detection_ta       (detection_ta),
    .detection_metric   (detection_metric),
    .profile_done       (profile_done),
    .profile_last       (profile_last),
    .profile_preamble   (profile_preamble)
  );

  // Arbiter
  arbiter u_arbiter (
    .clk               (clk),
    .reset             (reset),
    .cfg_adjacency     (cfg_adjacency),
    .cfg_ta_tolerance  (cfg_ta_tolerance),
    .transform_start   (transform_start),
    .transform_flushed (transform_flushed),
    .detection_valid   (detection_valid),
    .detection_cell    (detection_cell),
    .detection_ta      (detection_ta),
    .detection_metric  (detection_metric),
    .profile_done      (profile_done),
    .profile_last      (profile_last),
    .profile_preamble  (profile_preamble),
    .push              (push),
    .push_data         (push_data),
    .flush_done        (flush_done),
    .window_done       (window_done),
    .window_count      (window_count),
    .report_count      (report_count),
    .drop_count        (drop_count)
  );

  // Report FIFO
  report_egress u_report_egress (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (push),
    .push_data    (push_data),
    .report_ready (report_ready),
    .report_valid (report_valid),
    .report_data  (report_data),
    .free_entries (report_free)
  );

  // Fronthaul stages
  fh_stage u_fh_stage_0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (fh_in_valid),
    .in_data   (fh_in_data),
    .out_valid (fh_middle_valid),
    .out_data  (fh_middle_data)
  );

  fh_stage u_fh_stage_1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (fh_middle_valid),
    .in_data   (fh_middle_data),
    .out_valid (fh_out_valid),
    .out_data  (fh_out_data)
  );

endmodule
