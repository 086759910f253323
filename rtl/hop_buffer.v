// Hop buffer

module hop_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         beat_valid,
  input  wire [56:0]  beat_data,
  input  wire [15:0]  offsets,
  output wire         beat_ready,
  output wire         busy,
  output wire         sweeping,
  input  wire         load_select,
  input  wire         load_write,
  input  wire [7:0]   load_address,
  output wire [127:0] load_data
);

  localparam LAST_WORD = 8'd143;

  // Beat fields
  wire [4:0] pair;
  wire [3:0] group;
  wire [1:0] repetition;
  wire [1:0] step;
  wire [1:0] band;
  wire [2:0] pair_in_band;
  wire [3:0] low_offset;
  wire [3:0] hop_offset;
  wire [3:0] unhopped;
  wire [3:0] shifted;
  wire [3:0] first_low;
  wire [3:0] first_high;
  wire [3:0] initial_low;
  wire [3:0] initial_high;
  wire [7:0] word_base;

  assign pair = beat_data[52:48];
  assign group = beat_data[56:53];
  assign repetition = group[3:2];
  assign step = group[1:0];

  // Split the pair into band and the even hop offset of tone 0. Modulo 8,
  // taking 6 per band away is adding 2.
  assign band = (pair >= 5'd18) ? 2'd3 : (pair >= 5'd12) ? 2'd2 : (pair >= 5'd6) ? 2'd1 : 2'd0;
  assign pair_in_band = pair[2:0] + {band, 1'b0};
  assign low_offset = {pair_in_band, 1'b0};
  assign hop_offset = offsets[4*repetition +: 4];

  // Undo the steps of symbol groups 1 to 3 of the repetition. Tone 1 always
  // lands beside tone 0, so its offset in the first group is tone 0's with
  // bit 0 flipped.
  assign shifted = (low_offset >= 4'd6) ? low_offset - 4'd6 : low_offset + 4'd6;
  assign unhopped = step[1] ? shifted : low_offset;
  assign first_low = unhopped ^ {3'b000, step[1] ^ step[0]};
  assign first_high = first_low ^ 4'd1;

  // Subtract the repetition's offset modulo 12
  assign initial_low = (first_low >= hop_offset) ? first_low - hop_offset : first_low + 4'd12 - hop_offset;
  assign initial_high = (first_high >= hop_offset) ? first_high - hop_offset : first_high + 4'd12 - hop_offset;
  assign word_base = {1'b0, band, 5'd0} + {4'd0, band, 2'd0} + {6'd0, low_offset[3:2]};

  // Beat registers
  wire        beat_clk;
  reg  [47:0] tones_q;
  reg  [3:0]  initial_low_q;
  reg  [3:0]  initial_high_q;
  reg  [7:0]  word_base_q;
  reg         slot_high_q;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always @(posedge beat_clk) begin
    tones_q <= beat_data[47:0];
    initial_low_q <= initial_low;
    initial_high_q <= initial_high;
    word_base_q <= word_base;
    slot_high_q <= low_offset[1];
  end

  // Access sequence of a beat: read tone 0, read tone 1, a cycle in which the
  // sum of tone 0 is formed, write tone 0, write tone 1
  reg read_low_q;
  reg read_high_q;
  reg hold_q;
  reg write_low_q;
  reg write_high_q;

  always @(posedge clk) begin
    if (reset) begin
      read_low_q <= 1'b0;
      read_high_q <= 1'b0;
      hold_q <= 1'b0;
      write_low_q <= 1'b0;
      write_high_q <= 1'b0;
    end else begin
      read_low_q <= beat_valid;
      read_high_q <= read_low_q;
      hold_q <= read_high_q;
      write_low_q <= hold_q;
      write_high_q <= write_low_q;
    end
  end

  assign beat_ready = ~(beat_valid | read_low_q | read_high_q | hold_q);
  assign busy = beat_valid | read_low_q | read_high_q | hold_q | write_low_q | write_high_q;

  // Clear sweep after reset
  reg       sweeping_q;
  reg [7:0] sweep_word_q;

  always @(posedge clk) begin
    if (reset) begin
      sweeping_q <= 1'b1;
      sweep_word_q <= 8'd0;
    end else if (sweeping_q) begin
      sweeping_q <= sweep_word_q != LAST_WORD;
      sweep_word_q <= sweep_word_q + 8'd1;
    end
  end

  assign sweeping = sweeping_q;

  // Read word, captured in the cycle after each read
  wire         read_clk;
  wire [127:0] read_data;
  reg          read_issued_q;
  reg  [127:0] word_q;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_issued_q),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    word_q <= read_data;
  end

  // Accumulate one tone into its slot with saturation. The sum is formed from the
  // registered read word and registered again, so that neither the SRAM's output
  // delay nor its setup meets the adder in one cycle.
  wire         tone_high;
  wire         beat_write;
  wire         merge_cycle;
  wire [1:0]   slot;
  wire [31:0]  bin;
  wire [23:0]  tone;
  wire [16:0]  sum_in_phase;
  wire [16:0]  sum_quadrature;
  wire [15:0]  in_phase;
  wire [15:0]  quadrature;
  reg  [127:0] merged;
  integer      index;

  assign tone_high = read_high_q | write_high_q;
  assign beat_write = write_low_q | write_high_q;
  assign merge_cycle = hold_q | write_low_q;
  assign slot = {slot_high_q, write_low_q};
  assign bin = word_q[32*slot +: 32];
  assign tone = write_low_q ? tones_q[47:24] : tones_q[23:0];
  // Add with prefix adders, because the SRAM's output delay leaves little of the cycle
  prefix_adder #(
    .WIDTH (17)
  ) u_in_phase_adder (
    .a   ({bin[15], bin[15:0]}),
    .b   ({{5{tone[11]}}, tone[11:0]}),
    .sum (sum_in_phase)
  );

  prefix_adder #(
    .WIDTH (17)
  ) u_quadrature_adder (
    .a   ({bin[31], bin[31:16]}),
    .b   ({{5{tone[23]}}, tone[23:12]}),
    .sum (sum_quadrature)
  );
  assign in_phase = (sum_in_phase[16] != sum_in_phase[15]) ? {sum_in_phase[16], {15{sum_in_phase[15]}}} : sum_in_phase[15:0];
  assign quadrature = (sum_quadrature[16] != sum_quadrature[15]) ? {sum_quadrature[16], {15{sum_quadrature[15]}}} : sum_quadrature[15:0];

  always @(*) begin
    merged = word_q;
    for (index = 0; index < 4; index = index + 1) begin
      if (slot == index[1:0]) begin
        merged[32*index +: 32] = {quadrature, in_phase};
      end
    end
  end

  // Hold the merged word for its write in the next cycle
  wire         merge_clk;
  reg  [127:0] merged_q;

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_cycle),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always @(posedge merge_clk) begin
    merged_q <= merged;
  end

  // SRAM port, shared with the loader and the sweep
  wire         sram_enable;
  wire         sram_write;
  wire [3:0]   initial_offset;
  wire [7:0]   beat_word;
  wire [7:0]   sram_address;
  wire [127:0] sram_write_data;

  // Address word 3p + k/4 of the tone, with 36b + k/4 already in the base
  assign initial_offset = tone_high ? initial_high_q : initial_low_q;
  assign beat_word = word_base_q + {4'd0, initial_offset} + {3'd0, initial_offset, 1'b0};

  assign sram_enable = load_select | sweeping_q | read_low_q | read_high_q | beat_write;
  assign sram_write = (load_select & load_write) | sweeping_q | beat_write;
  assign sram_address = load_select ? load_address : sweeping_q ? sweep_word_q : beat_word;
  assign sram_write_data = merged_q & {128{beat_write}};

  sram_256x128 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(read_data)
  );

  always @(posedge clk) begin
    read_issued_q <= sram_enable & ~sram_write;
  end

  // Loader read word for the gather, two cycles after its command
  reg load_read_q;
  reg load_result_q;

  always @(posedge clk) begin
    load_read_q <= load_select & ~load_write;
    load_result_q <= load_read_q;
  end

  assign load_data = word_q & {128{load_result_q}};

endmodule
