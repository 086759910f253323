// Tone ingress

module tone_ingress (
  input  wire        clk,
  input  wire        reset,
  input  wire        tone_valid,
  output wire        tone_ready,
  input  wire [63:0] tone_data,
  input  wire [5:0]  cell_enable,
  input  wire        config_pending,
  input  wire        flush,
  input  wire [5:0]  pattern_valid,
  input  wire        pattern_initializing,
  output wire [5:0]  pattern_restart,
  input  wire [5:0]  hop_ready,
  input  wire [5:0]  hop_busy,
  input  wire [5:0]  hop_sweeping,
  output wire [5:0]  beat_valid,
  output wire [56:0] beat_data,
  output wire        transform_start,
  output wire        transform_flushed,
  input  wire        transform_done,
  output wire        pool_idle,
  output wire [15:0] discard_count
);

  localparam IDLE = 2'd0;
  localparam OPEN = 2'd1;
  localparam CLOSING = 2'd2;
  localparam TRANSFORM = 2'd3;

  // Skid buffer without the reserved bit 63
  reg [62:0] entry0_q;
  reg [62:0] entry1_q;
  reg        write_pointer_q;
  reg        read_pointer_q;
  reg [1:0]  count_q;
  reg        tone_ready_q;

  wire        push;
  wire        take;
  wire [1:0]  count_next;
  wire [62:0] head;

  assign push = tone_valid & tone_ready;
  assign count_next = count_q + {1'b0, push} - {1'b0, take};
  assign head = read_pointer_q ? entry1_q : entry0_q;

  always @(posedge clk) begin
    if (push & ~write_pointer_q) begin
      entry0_q <= tone_data[62:0];
    end
    if (push & write_pointer_q) begin
      entry1_q <= tone_data[62:0];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q <= read_pointer_q ^ take;
      count_q <= count_next;
    end
  end

  // Head fields
  wire [2:0] cell_number;
  wire [4:0] pair;
  wire       window_end;
  wire       start;
  wire       parity;
  wire [7:0] cell_decoded;
  wire [5:0] cell_hot;

  assign pair = head[52:48];
  assign cell_number = head[59:57];
  assign window_end = head[60];
  assign start = head[61];
  assign parity = head[62];
  assign cell_decoded = 8'd1 << cell_number;
  assign cell_hot = cell_decoded[5:0];

  // Pool window state
  reg [1:0] state_q;
  reg       known_q;
  reg       last_parity_q;
  reg       pool_parity_q;
  reg [5:0] closed_q;
  reg [5:0] seen_q;
  reg       flushed_q;
  reg [5:0] beat_valid_q;
  reg [5:0] restart_q;

  wire idle;
  wire window_open;
  wire accepting;
  wire enabled;
  wire set_parity;
  wire stale;
  wire opening;
  wire current;
  wire late;
  wire member;
  wire first;
  wire usable;
  wire hop_free;
  wire steer;
  wire member_taken;
  wire discard;
  wire [5:0] closed_next;
  wire close;

  assign idle = state_q == IDLE;
  assign window_open = state_q == OPEN;
  assign accepting = (count_q != 2'd0) & (idle | window_open);
  assign enabled = accepting & (|(cell_hot & cell_enable)) & (pair < 5'd24);

  // Classify the head beat of an enabled cell
  assign set_parity = enabled & idle & ~known_q;
  assign stale = enabled & idle & known_q & (parity == last_parity_q);
  assign opening = enabled & idle & known_q & (parity != last_parity_q) & ~config_pending & ~pattern_initializing;
  assign current = enabled & window_open & (parity == pool_parity_q);
  assign late = current & (|(cell_hot & closed_q));
  assign member = opening | (current & ~(|(cell_hot & closed_q)));
  assign first = opening | ~(|(cell_hot & seen_q));

  // Count a restart still in flight as a valid pattern, because the generator
  // sets the bit one cycle after the beat leaves
  assign usable = (first & start) | (|(cell_hot & (pattern_valid | restart_q)));
  assign hop_free = |(cell_hot & hop_ready);
  assign steer = member & usable & hop_free;
  assign member_taken = member & (hop_free | ~usable);
  assign discard = (accepting & ~enabled) | set_parity | stale | late | (member & ~usable);
  assign take = steer | discard;

  // Close on the last window end or on a flush
  assign closed_next = (opening ? 6'd0 : closed_q) | (cell_hot & {6{member_taken & window_end}});
  assign close = (window_open & flush) | (member_taken & window_end & (&(closed_next | ~cell_enable)));

  always @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
    end else if (close) begin
      state_q <= CLOSING;
    end else if (opening) begin
      state_q <= OPEN;
    end else if ((state_q == CLOSING) & ~(|hop_busy)) begin
      state_q <= TRANSFORM;
    end else if ((state_q == TRANSFORM) & transform_done) begin
      state_q <= IDLE;
    end
  end

  // Window parities
  always @(posedge clk) begin
    if (reset) begin
      known_q <= 1'b0;
    end else if (set_parity) begin
      known_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (set_parity) begin
      last_parity_q <= parity;
    end else if ((state_q == TRANSFORM) & transform_done) begin
      last_parity_q <= pool_parity_q;
    end
    if (opening) begin
      pool_parity_q <= parity;
    end
  end

  // Cells closed and cells seen in the pool window
  always @(posedge clk) begin
    if (opening | member_taken) begin
      closed_q <= closed_next;
      seen_q <= (opening ? 6'd0 : seen_q) | cell_hot;
    end
    if (close) begin
      flushed_q <= window_open & flush;
    end
  end

  // Steering to the hop buffers
  reg [56:0] beat_data_q;
  reg        transform_start_q;
  reg [15:0] discard_count_q;

  always @(posedge clk) begin
    beat_data_q <= head[56:0];
  end

  always @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 6'd0;
      restart_q <= 6'd0;
      transform_start_q <= 1'b0;
      discard_count_q <= 16'd0;
      tone_ready_q <= 1'b0;
    end else begin
      beat_valid_q <= cell_hot & {6{steer}};
      restart_q <= cell_hot & {6{steer & first & start}};
      transform_start_q <= (state_q == CLOSING) & ~(|hop_busy);
      discard_count_q <= discard_count_q + {15'd0, discard};
      tone_ready_q <= ~(|hop_sweeping) & (idle | window_open) & ~close & (count_next != 2'd2);
    end
  end

  // Drop ready in the first cycle of the reset, before the register clears
  assign tone_ready = tone_ready_q & ~reset;
  assign beat_valid = beat_valid_q;
  assign beat_data = beat_data_q;
  assign pattern_restart = restart_q;
  assign transform_start = transform_start_q;
  assign transform_flushed = flushed_q;
  assign pool_idle = idle;
  assign discard_count = discard_count_q;

endmodule
