// Delay-profile peak detector

module detector (
  input             clk,
  input             reset,
  input             scan_en,
  input      [11:0] cfg_threshold,
  input             pair_read,
  input      [3:0]  pair_index,
  input      [2:0]  candidate_cell,
  input      [5:0]  candidate_preamble,
  input             candidate_last,
  output     [9:0]  read_address,
  input      [31:0] read_even,
  input      [31:0] read_odd,
  output reg        detection_valid,
  output     [2:0]  detection_cell,
  output reg [4:0]  detection_ta,
  output reg [11:0] detection_metric,
  output reg        profile_done,
  output            profile_last,
  output     [5:0]  profile_preamble
);

  // Find the leading one of a power and the eight bits below it, as 5.8
  function [12:0] log_power;
    input [31:0] value;
    reg [31:0] shifted;
    begin
      shifted = value;
      log_power[12] = shifted[31:16] != 16'd0;
      if (!log_power[12]) begin
        shifted = {shifted[15:0], 16'd0};
      end
      log_power[11] = shifted[31:24] != 8'd0;
      if (!log_power[11]) begin
        shifted = {shifted[23:0], 8'd0};
      end
      log_power[10] = shifted[31:28] != 4'd0;
      if (!log_power[10]) begin
        shifted = {shifted[27:0], 4'd0};
      end
      log_power[9] = shifted[31:30] != 2'd0;
      if (!log_power[9]) begin
        shifted = {shifted[29:0], 2'd0};
      end
      log_power[8] = shifted[31];
      if (!log_power[8]) begin
        shifted = {shifted[30:0], 1'b0};
      end
      log_power[7:0] = shifted[30:23];
    end
  endfunction

  // Do the same for the 37-bit profile total, as 6.8
  function [13:0] log_total;
    input [36:0] value;
    reg [63:0] shifted;
    begin
      shifted = {27'd0, value};
      log_total[13] = shifted[63:32] != 32'd0;
      if (!log_total[13]) begin
        shifted = {shifted[31:0], 32'd0};
      end
      log_total[12] = shifted[63:48] != 16'd0;
      if (!log_total[12]) begin
        shifted = {shifted[47:0], 16'd0};
      end
      log_total[11] = shifted[63:56] != 8'd0;
      if (!log_total[11]) begin
        shifted = {shifted[55:0], 8'd0};
      end
      log_total[10] = shifted[63:60] != 4'd0;
      if (!log_total[10]) begin
        shifted = {shifted[59:0], 4'd0};
      end
      log_total[9] = shifted[63:62] != 2'd0;
      if (!log_total[9]) begin
        shifted = {shifted[61:0], 2'd0};
      end
      log_total[8] = shifted[63];
      if (!log_total[8]) begin
        shifted = {shifted[62:0], 1'b0};
      end
      log_total[7:0] = shifted[62:55];
    end
  endfunction

  assign read_address = {pair_index, 1'b1, pair_index, 1'b0};

  // Hold the candidate tag from its first read
  reg [2:0] cell_q;
  reg [5:0] preamble_q;
  reg       last_q;

  always @(posedge clk) begin
    if (pair_read && pair_index == 4'd0) begin
      cell_q <= candidate_cell;
      preamble_q <= candidate_preamble;
      last_q <= candidate_last;
    end
  end

  assign detection_cell = cell_q;
  assign profile_last = last_q;
  assign profile_preamble = preamble_q;

  // Track stage valids and pair numbers
  reg       valid_a_q;
  reg       valid_b_q;
  reg       valid_c_q;
  reg       valid_d_q;
  reg       valid_e_q;
  reg [3:0] pair_a_q;
  reg [3:0] pair_b_q;
  reg [3:0] pair_c_q;
  reg [3:0] pair_d_q;
  reg [3:0] pair_e_q;

  always @(posedge clk) begin
    if (reset) begin
      valid_a_q <= 1'b0;
      valid_b_q <= 1'b0;
      valid_c_q <= 1'b0;
      valid_d_q <= 1'b0;
      valid_e_q <= 1'b0;
    end else begin
      valid_a_q <= pair_read;
      valid_b_q <= valid_a_q;
      valid_c_q <= valid_b_q;
      valid_d_q <= valid_c_q;
      valid_e_q <= valid_d_q;
    end
  end

  always @(posedge clk) begin
    pair_a_q <= pair_index;
    pair_b_q <= pair_a_q;
    pair_c_q <= pair_b_q;
    pair_d_q <= pair_c_q;
    pair_e_q <= pair_d_q;
  end

  // Capture bins
  wire a_clk;
  reg [31:0] even_q;
  reg [31:0] odd_q;

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (pair_read),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always @(posedge a_clk) begin
    even_q <= read_even;
    odd_q <= read_odd;
  end

  // Multiply byte halves of the four values (signed high byte h, unsigned low byte l)
  wire [63:0] values = {odd_q, even_q};
  wire [16*4-1:0] high_high;
  wire [16*4-1:0] high_low;
  wire [16*4-1:0] low_low;

  genvar value;

  generate
    for (value = 0; value < 4; value = value + 1) begin : g_bytes
      wire signed [7:0] high = values[16*value+8 +: 8];
      wire signed [8:0] low = {1'b0, values[16*value +: 8]};
      wire signed [15:0] square_high = high * high;
      wire signed [16:0] mixed = high * low;

      assign high_high[16*value +: 16] = square_high;
      assign high_low[16*value +: 16] = mixed[15:0];
      assign low_low[16*value +: 16] = values[16*value +: 8] * values[16*value +: 8];
    end
  endgenerate

  wire b_clk;
  reg [63:0] high_high_q;
  reg [63:0] high_low_q;
  reg [63:0] low_low_q;

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (valid_a_q),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always @(posedge b_clk) begin
    high_high_q <= high_high;
    high_low_q <= high_low;
    low_low_q <= low_low;
  end

  // Square each value as h*h*2^16 + h*l*2^9 + l*l. The sign bit of h*l is
  // inverted, and the constant replaces its sign extension.
  wire [32*4-1:0] squares;

  generate
    for (value = 0; value < 4; value = value + 1) begin : g_square
      wire [15:0] mixed = high_low_q[16*value +: 16];

      assign squares[32*value +: 32] = {high_high_q[16*value +: 16], 16'd0} + {7'd0, !mixed[15], mixed[14:0], 9'd0}
                                     + {16'd0, low_low_q[16*value +: 16]} + 32'hff000000;
    end
  endgenerate

  wire c_clk;
  reg [30:0] square_even_real_q;
  reg [30:0] square_even_imag_q;
  reg [30:0] square_odd_real_q;
  reg [30:0] square_odd_imag_q;

  clock_gate u_c_gate (
    .clk         (clk),
    .enable      (valid_b_q),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always @(posedge c_clk) begin
    square_even_real_q <= squares[30:0];
    square_even_imag_q <= squares[62:32];
    square_odd_real_q <= squares[94:64];
    square_odd_imag_q <= squares[126:96];
  end

  // Sum bin powers and their pair
  wire d_clk;
  reg [31:0] power_even_q;
  reg [31:0] power_odd_q;
  reg [32:0] power_pair_q;

  clock_gate u_d_gate (
    .clk         (clk),
    .enable      (valid_c_q),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always @(posedge d_clk) begin
    power_even_q <= square_even_real_q + square_even_imag_q;
    power_odd_q <= square_odd_real_q + square_odd_imag_q;
    power_pair_q <= {2'd0, square_even_real_q} + {2'd0, square_even_imag_q} + {2'd0, square_odd_real_q} + {2'd0, square_odd_imag_q};
  end

  // Compare neighbours, take logs and accumulate the total
  wire e_clk;
  reg [31:0] power_before_q;
  reg [31:0] power_first_q;
  reg [36:0] total_q;
  reg [12:0] log_even_q;
  reg [12:0] log_odd_q;
  reg        rise_even_q;
  reg        rise_odd_q;
  reg        rise_wrap_q;

  clock_gate u_e_gate (
    .clk         (clk),
    .enable      (valid_d_q),
    .test_enable (scan_en),
    .gated_clk   (e_clk)
  );

  wire [36:0] total_base = pair_d_q == 4'd0 ? 37'd0 : total_q;

  always @(posedge e_clk) begin
    power_before_q <= power_odd_q;
    if (pair_d_q == 4'd0) begin
      power_first_q <= power_even_q;
    end
    total_q <= total_base + {4'd0, power_pair_q};
    log_even_q <= log_power(power_even_q);
    log_odd_q <= log_power(power_odd_q);
    rise_even_q <= power_even_q > power_before_q;
    rise_odd_q <= power_odd_q > power_even_q;
    rise_wrap_q <= power_first_q > power_odd_q;
  end

  // Decide peaks. Slot j holds bin 2j-1 or 2j, and slot 0 holds bin 0 or 31.
  reg        rise_before_q;
  reg        rise_second_q;
  reg [12:0] log_before_q;
  reg [12:0] log_first_q;

  wire peak_before = rise_before_q && !rise_even_q;
  wire peak_even = rise_even_q && !rise_odd_q;
  wire peak_last = rise_odd_q && !rise_wrap_q;
  wire peak_first = rise_wrap_q && !rise_second_q;

  always @(posedge clk) begin
    if (valid_e_q) begin
      rise_before_q <= rise_odd_q;
      log_before_q <= log_odd_q;
    end
    if (valid_e_q && pair_e_q == 4'd0) begin
      rise_second_q <= rise_odd_q;
      log_first_q <= log_even_q;
    end
  end

  reg [16:0] pending_q;
  reg [15:1] slot_odd_q;
  wire [13*16-1:0] slot_logs;

  genvar slot;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
      wire slot_clk;
      reg [12:0] log_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (valid_e_q && pair_e_q == (slot == 0 ? 15 : slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      if (slot == 0) begin : g_wrap
        always @(posedge slot_clk) begin
          log_q <= peak_last ? log_odd_q : log_first_q;
        end
      end else begin : g_inner
        always @(posedge slot_clk) begin
          log_q <= peak_before ? log_before_q : log_even_q;
        end
      end

      assign slot_logs[13*slot +: 13] = log_q;
    end
  endgenerate

  // Pick the lowest pending peak
  reg [4:0] pick;
  integer index;

  always @(*) begin
    pick = 5'd0;
    for (index = 16; index >= 0; index = index - 1) begin
      if (pending_q[index]) begin
        pick = index[4:0];
      end
    end
  end

  wire pending_any = pending_q != 17'd0;

  reg        emit_q;
  reg [13:0] log_total_q;
  wire       total_ready = valid_e_q && pair_e_q == 4'd15;

  always @(posedge clk) begin
    if (reset) begin
      emit_q <= 1'b0;
    end else if (total_ready) begin
      emit_q <= 1'b1;
    end else if (!pending_any) begin
      emit_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (total_ready) begin
      log_total_q <= log_total(total_q);
    end
  end

  // Record peaks and retire picked ones
  always @(posedge clk) begin
    if (emit_q) begin
      pending_q[pick] <= 1'b0;
    end
    if (valid_e_q && pair_e_q != 4'd0) begin
      pending_q[{1'b0, pair_e_q}] <= peak_before || peak_even;
      slot_odd_q[pair_e_q] <= peak_before;
    end
    if (total_ready) begin
      pending_q[0] <= peak_first;
      pending_q[16] <= peak_last;
    end
  end

  // Carry the picked peak to the metric stage
  reg        pick_valid_q;
  reg [4:0]  pick_bin_q;
  reg [12:0] pick_log_q;

  reg [4:0] pick_bin;

  always @(*) begin
    if (pick == 5'd0) begin
      pick_bin = 5'd0;
    end else if (pick == 5'd16) begin
      pick_bin = 5'd31;
    end else begin
      pick_bin = {pick[3:0], 1'b0} - slot_odd_q[pick[3:0]];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= emit_q && pending_any;
    end
  end

  always @(posedge clk) begin
    pick_bin_q <= pick_bin;
    pick_log_q <= slot_logs[13*pick[3:0] +: 13];
  end

  // Form the metric, clamp at -8.0 and apply the threshold
  wire signed [14:0] difference = {2'b00, pick_log_q} - {1'b0, log_total_q};
  wire signed [11:0] metric = difference < -15'sd2048 ? -12'sd2048 : difference[11:0];
  wire pass = metric >= $signed(cfg_threshold);

  always @(posedge clk) begin
    if (reset) begin
      detection_valid <= 1'b0;
      profile_done <= 1'b0;
    end else begin
      detection_valid <= pick_valid_q && pass;
      profile_done <= emit_q && !pending_any;
    end
  end

  always @(posedge clk) begin
    detection_ta <= 5'd0 - pick_bin_q;
    detection_metric <= metric;
  end

endmodule
