// Detection arbiter

module arbiter (
  input             clk,
  input             reset,
  input      [14:0] cfg_adjacency,
  input      [4:0]  cfg_ta_tolerance,
  input             transform_start,
  input             transform_flushed,
  input             detection_valid,
  input      [2:0]  detection_cell,
  input      [4:0]  detection_ta,
  input      [11:0] detection_metric,
  input             profile_done,
  input             profile_last,
  input      [5:0]  profile_preamble,
  output reg        push,
  output reg [63:0] push_data,
  output reg        flush_done,
  output reg        window_done,
  output reg [15:0] window_count,
  output reg [15:0] report_count,
  output reg [15:0] drop_count
);

  localparam [5:0] LAST_PREAMBLE = 6'd47;

  // Expand adjacency into a matrix, each cell adjacent to itself
  wire [35:0] adjacent;

  genvar row;
  genvar column;

  generate
    for (row = 0; row < 6; row = row + 1) begin : g_row
      for (column = 0; column < 6; column = column + 1) begin : g_column
        if (row == column) begin : g_self
          assign adjacent[6*row + column] = 1'b1;
        end else if (row < column) begin : g_upper
          assign adjacent[6*row + column] = cfg_adjacency[row*(11-row)/2 + column - row - 1];
        end else begin : g_lower
          assign adjacent[6*row + column] = cfg_adjacency[column*(11-column)/2 + row - column - 1];
        end
      end
    end
  endgenerate

  // Mark the timing advances within tolerance of advance 0
  wire [31:0] window_base;

  genvar advance;

  generate
    for (advance = 0; advance < 32; advance = advance + 1) begin : g_window
      assign window_base[advance] = (advance < 16 ? advance : 32 - advance) <= cfg_ta_tolerance;
    end
  endgenerate

  // Register the detection with its neighbour cells and its advance window,
  // so that the update loop below only selects precomputed bits
  reg        offer_valid_q;
  reg        offer_end_q;
  reg [2:0]  offer_cell_q;
  reg [4:0]  offer_ta_q;
  reg [11:0] offer_metric_q;
  reg [5:0]  offer_neighbours_q;
  reg [31:0] offer_window_q;
  reg [5:0]  offer_preamble_q;

  wire [63:0] window_doubled = {window_base, window_base} << detection_ta;

  always @(posedge clk) begin
    if (reset) begin
      offer_valid_q <= 1'b0;
      offer_end_q <= 1'b0;
    end else begin
      offer_valid_q <= detection_valid;
      offer_end_q <= profile_done && profile_last;
    end
  end

  always @(posedge clk) begin
    offer_cell_q <= detection_cell;
    offer_ta_q <= detection_ta;
    offer_metric_q <= detection_metric;
    offer_neighbours_q <= adjacent[6*detection_cell +: 6];
    offer_window_q <= window_doubled[63:32];
    offer_preamble_q <= profile_preamble;
  end

  // Compare the detection with every entry
  reg [7:0]  valid_q;
  reg [23:0] cell_q;
  reg [39:0] ta_q;
  reg [95:0] metric_q;

  wire [7:0] match;
  wire [7:0] stronger;

  genvar slot;

  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_compare
      assign match[slot] = valid_q[slot] && offer_neighbours_q[cell_q[3*slot +: 3]] && offer_window_q[ta_q[5*slot +: 5]];
      assign stronger[slot] = $signed(offer_metric_q) > $signed(metric_q[12*slot +: 12]);
    end
  endgenerate

  // Pick the lowest matching, free and valid slots
  reg [7:0] lowest_match;
  reg [7:0] lowest_free;
  reg [7:0] lowest_valid;
  reg       match_seen;
  reg       free_seen;
  reg       valid_seen;
  integer   index;

  always @(*) begin
    match_seen = 1'b0;
    free_seen = 1'b0;
    valid_seen = 1'b0;
    for (index = 0; index < 8; index = index + 1) begin
      lowest_match[index] = match[index] && !match_seen;
      lowest_free[index] = !valid_q[index] && !free_seen;
      lowest_valid[index] = valid_q[index] && !valid_seen;
      match_seen = match_seen || match[index];
      free_seen = free_seen || !valid_q[index];
      valid_seen = valid_seen || valid_q[index];
    end
  end

  wire any_match = match != 8'd0;
  wire beats_all = (~match | stronger) == 8'hff;
  wire replace = offer_valid_q && any_match && beats_all;
  wire insert = offer_valid_q && !any_match;
  wire [7:0] take = replace ? lowest_match : (insert ? lowest_free : 8'd0);
  wire [7:0] vacate = replace ? match & ~lowest_match : 8'd0;
  wire dropped = insert && valid_q == 8'hff;

  // Update entries, or empty them in slot order during a flush
  reg       flush_q;
  reg [5:0] flush_preamble_q;

  wire [7:0] flushed = flush_q ? lowest_valid : 8'd0;

  always @(posedge clk) begin
    if (reset) begin
      valid_q <= 8'd0;
    end else begin
      valid_q <= (valid_q | take) & ~vacate & ~flushed;
    end
  end

  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
      always @(posedge clk) begin
        if (take[slot]) begin
          cell_q[3*slot +: 3] <= offer_cell_q;
          ta_q[5*slot +: 5] <= offer_ta_q;
          metric_q[12*slot +: 12] <= offer_metric_q;
        end
      end
    end
  endgenerate

  // Select the entry to report
  reg [2:0]  report_cell;
  reg [4:0]  report_ta;
  reg [11:0] report_metric;
  integer    entry;

  always @(*) begin
    report_cell = 3'd0;
    report_ta = 5'd0;
    report_metric = 12'd0;
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (lowest_valid[entry]) begin
        report_cell = cell_q[3*entry +: 3];
        report_ta = ta_q[5*entry +: 5];
        report_metric = metric_q[12*entry +: 12];
      end
    end
  end

  // Run the flush and the window-end report
  reg [15:0] window_reports_q;
  reg [15:0] window_drops_q;
  reg        dropped_q;

  wire flush_entry = flush_q && valid_q != 8'd0;
  wire flush_end = flush_q && valid_q == 8'd0;
  wire window_end = flush_end && flush_preamble_q == LAST_PREAMBLE;

  always @(posedge clk) begin
    if (reset) begin
      flush_q <= 1'b0;
      push <= 1'b0;
      flush_done <= 1'b0;
      window_done <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      if (offer_end_q) begin
        flush_q <= 1'b1;
      end else if (flush_end) begin
        flush_q <= 1'b0;
      end
      push <= flush_entry || window_end;
      flush_done <= flush_end;
      window_done <= window_end;
      dropped_q <= dropped;
    end
  end

  always @(posedge clk) begin
    if (offer_end_q) begin
      flush_preamble_q <= offer_preamble_q;
    end
  end

  always @(posedge clk) begin
    if (window_end) begin
      push_data <= {1'b1, 14'd0, transform_flushed, window_count, window_drops_q, window_reports_q};
    end else begin
      push_data <= {1'b0, 15'd0, window_count, 6'd0, report_cell, flush_preamble_q, report_ta, report_metric};
    end
  end

  // Count windows, reports and drops. A drop is counted a cycle late, which
  // is still before the flush reaches the window-end report.
  always @(posedge clk) begin
    if (reset) begin
      window_count <= 16'd0;
      report_count <= 16'd0;
      drop_count <= 16'd0;
    end else begin
      if (window_end) begin
        window_count <= window_count + 16'd1;
      end
      if (flush_entry) begin
        report_count <= report_count + 16'd1;
      end
      if (dropped_q) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (transform_start) begin
      window_reports_q <= 16'd0;
      window_drops_q <= 16'd0;
    end else begin
      if (flush_entry) begin
        window_reports_q <= window_reports_q + 16'd1;
      end
      if (dropped_q) begin
        window_drops_q <= window_drops_q + 16'd1;
      end
    end
  end

endmodule
