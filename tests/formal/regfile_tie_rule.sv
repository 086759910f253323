// Lane 0 write address rule of the register file

module regfile_tie_rule (
  input wire        clk,
  input wire        reset,
  input wire        scan_en,
  input wire [5:0]  cell_enable,
  input wire        transform_start,
  input wire [4:0]  report_free,
  input wire        flush_done,
  input wire        window_done,
  input wire [31:0] upper_data,
  input wire [31:0] lower_data
);

`ifdef LANE
  localparam LANE = `LANE;
`else
  localparam LANE = 0;
`endif

  // Sequencer and one butterfly lane, connected as in the block
  wire [1:0]  issue_valid;
  wire [9:0]  issue_upper_address;
  wire [9:0]  issue_lower_address;
  wire [7:0]  issue_twiddle;
  wire        write_enable;
  wire [4:0]  write_upper_address;

  fft_sequencer #(
    .LANES (2)
  ) u_fft_sequencer (
    .clk                  (clk),
    .reset                (reset),
    .cfg_cell_enable      (cell_enable),
    .transform_start      (transform_start),
    .transform_done       (),
    .issue_valid          (issue_valid),
    .issue_upper_address  (issue_upper_address),
    .issue_lower_address  (issue_lower_address),
    .issue_twiddle        (issue_twiddle),
    .pair_read            (),
    .pair_write           (),
    .pair_index           (),
    .candidate_cell       (),
    .candidate_preamble   (),
    .candidate_last       (),
    .prefetch_start       (),
    .prefetch_cell        (),
    .prefetch_preamble    (),
    .report_free          (report_free),
    .flush_done           (flush_done),
    .window_done          (window_done),
    .transform_span       (),
    .transform_candidates ()
  );

  butterfly_lane u_lane (
    .clk                 (clk),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid[LANE]),
    .upper_address       (issue_upper_address[5*LANE +: 5]),
    .lower_address       (issue_lower_address[5*LANE +: 5]),
    .twiddle_index       (issue_twiddle[4*LANE +: 4]),
    .upper_data          (upper_data),
    .lower_data          (lower_data),
    .write_enable        (write_enable),
    .write_upper_address (write_upper_address),
    .write_lower_address (),
    .write_upper_data    (),
    .write_lower_data    ()
  );

  // Count clk edges from a free state
  reg [3:0] cycle_q = 4'd0;

  always @(posedge clk) begin
    if (cycle_q != 4'd15) begin
      cycle_q <= cycle_q + 4'd1;
    end
  end

`ifdef HOLD_RESET
  // Hold reset for its shortest length, four cycles, then release it
  always @* begin
    assume (reset == (cycle_q < 4'd4));
  end
`endif

`ifndef COVER
  // Check the rule from the fifth edge on. The issue made in cycle 0 comes
  // from the free start state and is written back in cycle 4.
  always @* begin
    if (cycle_q >= `FIRST_CYCLE) begin
      assert (!write_enable || !write_upper_address[0]);
    end
  end
`else
  // Reach a write issued after the reset
  reg write_enable_before;

  always @(posedge clk) begin
    write_enable_before <= write_enable;
  end

  always @* begin
    cover (cycle_q >= 4'd9 && write_enable && !write_enable_before);
  end
`endif

endmodule
