// Hopping-pattern generator

module hop_pattern (
  input  wire        clk,
  input  wire        reset,
  input  wire [53:0] cell_identity,
  input  wire [5:0]  identity_changed,
  input  wire [5:0]  enable_rose,
  input  wire [5:0]  restart,
  input  wire        advance,
  output wire [5:0]  pattern_valid,
  output wire        initializing,
  output wire [95:0] offsets
);

  // Engine steps. Step 0 loads c_init, steps 1 to 160 move 1,600 positions of
  // c(n), steps 161 to 164 take the four groups of a window and 162 to 165 add
  // them into f(t). Step 166 keeps window 0 of a new identity. A window advance
  // enters at step 161.
  localparam LOAD_STEP = 8'd0;
  localparam GROUP_STEP = 8'd161;
  localparam LAST_SHIFT_STEP = 8'd164;
  localparam STORE_STEP = 8'd166;
  localparam IDLE_STEP = 8'd167;

  reg [5:0] init_cells_q;
  reg [7:0] step_q;
  reg [5:0] valid_q;

  wire loading;
  wire shifting;
  wire accumulating;
  wire storing;

  assign initializing = |init_cells_q;
  assign loading = step_q == LOAD_STEP;
  assign shifting = (step_q != LOAD_STEP) & (step_q <= LAST_SHIFT_STEP);
  assign accumulating = (step_q > GROUP_STEP) & (step_q < STORE_STEP);
  assign storing = step_q == STORE_STEP;

  // Step control
  always @(posedge clk) begin
    if (reset) begin
      init_cells_q <= 6'b111111;
      step_q <= LOAD_STEP;
    end else if (|identity_changed) begin
      init_cells_q <= init_cells_q | identity_changed;
      step_q <= LOAD_STEP;
    end else if (advance) begin
      step_q <= GROUP_STEP;
    end else if (step_q != IDLE_STEP) begin
      step_q <= step_q + 8'd1;
      if (storing) begin
        init_cells_q <= 6'b000000;
      end
    end
  end

  // Pattern-valid bits
  always @(posedge clk) begin
    if (reset) begin
      valid_q <= 6'b000000;
    end else begin
      valid_q <= (valid_q | restart) & ~identity_changed & ~enable_rose;
    end
  end

  assign pattern_valid = valid_q;

  // Pseudo-random sequence c(n) and hop offsets f(t) after 3GPP TS 36.211,
  // Physical channels and modulation, sections 7.2 and 10.1.6.1
  genvar index;
  generate
    for (index = 0; index < 6; index = index + 1) begin : g_cell
      wire        engine;
      wire [30:0] x1_next;
      wire [30:0] x2_next;
      wire [9:0]  sequence_bits;
      wire [8:0]  group_value;
      wire [5:0]  residue_sum;
      wire [5:0]  residue;
      wire [4:0]  f_sum;
      wire [3:0]  f_next;
      reg  [30:0] x1_q;
      reg  [30:0] x2_q;
      reg  [3:0]  a_q;
      reg  [15:0] g_q;
      reg  [30:0] start_x1_q;
      reg  [30:0] start_x2_q;
      reg  [11:0] start_g_q;

      // Run a cell under initialization, or a valid cell on a window advance
      assign engine = init_cells_q[index] | (~initializing & valid_q[index]);

      // Step both LFSRs by ten positions
      assign x1_next = {x1_q[12:3] ^ x1_q[9:0], x1_q[30:10]};
      assign x2_next = {x2_q[12:3] ^ x2_q[11:2] ^ x2_q[10:1] ^ x2_q[9:0], x2_q[30:10]};

      // Reduce c(10t+1) to c(10t+9) modulo 11 by the residues of 2^4 to 2^8
      assign sequence_bits = x1_q[9:0] ^ x2_q[9:0];
      assign group_value = sequence_bits[9:1];
      assign residue_sum = {2'b00, group_value[3:0]} + (group_value[4] ? 6'd5 : 6'd0) + (group_value[5] ? 6'd10 : 6'd0) + (group_value[6] ? 6'd9 : 6'd0) + (group_value[7] ? 6'd7 : 6'd0) + (group_value[8] ? 6'd3 : 6'd0);
      assign residue = (residue_sum >= 6'd44) ? residue_sum - 6'd44 : (residue_sum >= 6'd33) ? residue_sum - 6'd33 : (residue_sum >= 6'd22) ? residue_sum - 6'd22 : (residue_sum >= 6'd11) ? residue_sum - 6'd11 : residue_sum;

      // Add the group into f(t) modulo 12
      assign f_sum = {1'b0, g_q[15:12]} + {1'b0, a_q};
      assign f_next = (f_sum >= 5'd12) ? f_sum[3:0] - 4'd12 : f_sum[3:0];

      always @(posedge clk) begin
        a_q <= residue[3:0] + 4'd1;
      end

      // Sequence position. Restart returns to the state after window 0.
      always @(posedge clk) begin
        if (restart[index]) begin
          x1_q <= start_x1_q;
          x2_q <= start_x2_q;
        end else if (loading & init_cells_q[index]) begin
          x1_q <= 31'd1;
          x2_q <= {22'd0, cell_identity[9*index +: 9]};
        end else if (shifting & engine) begin
          x1_q <= x1_next;
          x2_q <= x2_next;
        end
      end

      // Offsets of the current window, newest f(t) on top
      always @(posedge clk) begin
        if (restart[index]) begin
          g_q <= {start_g_q, 4'd0};
        end else if (loading & init_cells_q[index]) begin
          g_q <= 16'd0;
        end else if (accumulating & engine) begin
          g_q <= {f_next, g_q[15:4]};
        end
      end

      // Window 0 of the identity, with g(0) = 0 left out
      always @(posedge clk) begin
        if (storing & init_cells_q[index]) begin
          start_x1_q <= x1_q;
          start_x2_q <= x2_q;
          start_g_q <= g_q[15:4];
        end
      end

      // Give window 0 to the beat that restarts the cell
      assign offsets[16*index +: 16] = restart[index] ? {start_g_q, 4'd0} : g_q;
    end
  endgenerate

endmodule
