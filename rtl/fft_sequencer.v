// Transform sequencer

module fft_sequencer #(
  parameter LANES = 2
) (
  input                  clk,
  input                  reset,
  input      [5:0]       cfg_cell_enable,
  input                  transform_start,
  output reg             transform_done,
  output     [LANES-1:0] issue_valid,
  output     [LANES*5-1:0] issue_upper_address,
  output     [LANES*5-1:0] issue_lower_address,
  output     [LANES*4-1:0] issue_twiddle,
  output reg             pair_read,
  output reg             pair_write,
  output reg [3:0]       pair_index,
  output     [2:0]       candidate_cell,
  output     [5:0]       candidate_preamble,
  output                 candidate_last,
  output reg             prefetch_start,
  output     [2:0]       prefetch_cell,
  output     [5:0]       prefetch_preamble,
  input      [4:0]       report_free,
  input                  flush_done,
  input                  window_done,
  output reg [15:0]      transform_span,
  output reg [8:0]       transform_candidates
);

  `include "fft_schedule.vh"

  localparam [6:0] ISSUE = fft_issue_cycles(LANES);
  localparam [6:0] CADENCE = fft_cadence(LANES);
  localparam [6:0] PREFETCH = ISSUE - 7'd8;
  localparam [5:0] LAST_PREAMBLE = 6'd47;

  // Pick the lowest cell of a mask
  function [2:0] lowest;
    input [5:0] mask;
    integer position;
    begin
      lowest = 3'd0;
      for (position = 5; position >= 0; position = position - 1) begin
        if (mask[position]) begin
          lowest = position[2:0];
        end
      end
    end
  endfunction

  // Pick the highest cell of a mask
  function [2:0] highest;
    input [5:0] mask;
    integer position;
    begin
      highest = 3'd0;
      for (position = 0; position < 6; position = position + 1) begin
        if (mask[position]) begin
          highest = position[2:0];
        end
      end
    end
  endfunction

  reg        running_q;
  reg        waiting_q;
  reg [6:0]  cycle_q;
  reg        flush_owed_q;
  reg        lane_valid_q;
  reg [2:0]  lane_cell_q;
  reg [5:0]  lane_preamble_q;
  reg        lane_last_q;
  reg        next_valid_q;
  reg [2:0]  next_cell_q;
  reg [5:0]  next_preamble_q;
  reg        next_last_q;

  // Find the candidate after the next one
  wire [2:0] first_cell = lowest(cfg_cell_enable);
  wire [2:0] last_cell = highest(cfg_cell_enable);

  reg [5:0] cells_above;
  integer position;

  always @(*) begin
    for (position = 0; position < 6; position = position + 1) begin
      cells_above[position] = cfg_cell_enable[position] && position > next_cell_q;
    end
  end

  wire [2:0] successor_cell = next_last_q ? first_cell : lowest(cells_above);
  wire [5:0] successor_preamble = next_last_q ? next_preamble_q + 6'd1 : next_preamble_q;
  wire successor_valid = !(next_last_q && next_preamble_q == LAST_PREAMBLE);

  // Start slots. The last candidate of a preamble waits for room for its flush.
  wire slot_last_cycle = running_q && cycle_q == CADENCE - 7'd1;
  wire slot_end = slot_last_cycle || waiting_q;
  wire flush_room = !flush_owed_q && report_free >= 5'd9;
  wire slot_start = slot_end && next_valid_q && (!next_last_q || flush_room);

  wire running_next = transform_start || slot_start || (running_q && !slot_last_cycle);
  wire lane_valid_next = slot_start || (lane_valid_q && !transform_start);
  wire next_valid_next = transform_start || (slot_start ? successor_valid : next_valid_q);

  reg [6:0] cycle_next;

  always @(*) begin
    if (transform_start) begin
      cycle_next = PREFETCH;
    end else if (slot_start) begin
      cycle_next = 7'd0;
    end else begin
      cycle_next = cycle_q + 7'd1;
    end
  end

  // Advance slot control
  always @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b0;
      waiting_q <= 1'b0;
      flush_owed_q <= 1'b0;
    end else begin
      running_q <= running_next;
      waiting_q <= slot_end && next_valid_q && !slot_start;
      if (slot_start && next_last_q) begin
        flush_owed_q <= 1'b1;
      end else if (flush_done) begin
        flush_owed_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    lane_valid_q <= lane_valid_next;
    next_valid_q <= next_valid_next;
  end

  // Hold the cycle and the addresses between transforms to save read power
  always @(posedge clk) begin
    if (running_next) begin
      cycle_q <= cycle_next;
    end
  end

  // Move candidates along
  always @(posedge clk) begin
    if (transform_start) begin
      next_cell_q <= first_cell;
      next_preamble_q <= 6'd0;
      next_last_q <= first_cell == last_cell;
    end else if (slot_start) begin
      lane_cell_q <= next_cell_q;
      lane_preamble_q <= next_preamble_q;
      lane_last_q <= next_last_q;
      next_cell_q <= successor_cell;
      next_preamble_q <= successor_preamble;
      next_last_q <= successor_cell == last_cell;
    end
  end

  assign candidate_cell = lane_cell_q;
  assign candidate_preamble = lane_preamble_q;
  assign candidate_last = lane_last_q;
  assign prefetch_cell = next_cell_q;
  assign prefetch_preamble = next_preamble_q;

  // Issue butterflies from the schedule table
  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_issue
      wire [17:0] entry = fft_schedule(LANES, cycle_next, lane);
      reg       valid_q;
      reg [4:0] upper_q;
      reg [4:0] lower_q;
      reg [3:0] twiddle_q;

      always @(posedge clk) begin
        valid_q <= running_next && lane_valid_next && entry[17];
      end

      always @(posedge clk) begin
        if (running_next) begin
          upper_q <= entry[13:9];
          lower_q <= entry[8:4];
          twiddle_q <= entry[3:0];
        end
      end

      assign issue_valid[lane] = valid_q;
      assign issue_upper_address[5*lane +: 5] = upper_q;
      assign issue_lower_address[5*lane +: 5] = lower_q;
      assign issue_twiddle[4*lane +: 4] = twiddle_q;
    end
  endgenerate

  // Share detector reads and loader writes
  wire pair_window = running_next && cycle_next >= ISSUE;
  wire [6:0] pair_offset = cycle_next - ISSUE;

  always @(posedge clk) begin
    if (reset) begin
      pair_read <= 1'b0;
      prefetch_start <= 1'b0;
    end else begin
      pair_read <= pair_window && lane_valid_next;
      prefetch_start <= running_next && next_valid_next && cycle_next == PREFETCH;
    end
  end

  always @(posedge clk) begin
    pair_write <= pair_window && next_valid_next;
    pair_index <= pair_offset[3:0];
  end

  // Measure candidate span
  reg        span_run_q;
  reg [15:0] span_count_q;
  reg [8:0]  candidate_count_q;

  always @(posedge clk) begin
    if (slot_start && !lane_valid_q) begin
      span_run_q <= 1'b1;
      span_count_q <= 16'd0;
      candidate_count_q <= 9'd1;
    end else begin
      if (span_run_q) begin
        span_count_q <= span_count_q + 16'd1;
      end
      if (slot_start) begin
        candidate_count_q <= candidate_count_q + 9'd1;
        span_run_q <= successor_valid;
      end
    end
  end

  // End the transform
  always @(posedge clk) begin
    if (reset) begin
      transform_done <= 1'b0;
      transform_span <= 16'd0;
      transform_candidates <= 9'd0;
    end else begin
      transform_done <= window_done;
      if (window_done) begin
        transform_span <= span_count_q;
        transform_candidates <= candidate_count_q;
      end
    end
  end

endmodule
