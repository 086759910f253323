// APB registers and clock crossings

module apb_regs (
  input  wire        pclk,
  input  wire        preset,
  input  wire [11:0] apb_addr,
  input  wire        apb_sel,
  input  wire        apb_enable,
  input  wire        apb_write,
  input  wire [31:0] apb_wdata,
  output wire [31:0] apb_rdata,
  output wire        apb_ready,
  output wire        apb_slverr,
  input  wire        clk,
  input  wire        reset,
  input  wire        pool_idle,
  input  wire [15:0] window_count,
  input  wire [15:0] report_count,
  input  wire [15:0] discard_count,
  input  wire [15:0] drop_count,
  input  wire [15:0] transform_span,
  input  wire [8:0]  transform_candidates,
  output wire [5:0]  cfg_cell_enable,
  output wire [14:0] cfg_adjacency,
  output wire [4:0]  cfg_ta_tolerance,
  output wire [11:0] cfg_threshold,
  output wire [53:0] cfg_cell_identity,
  output wire        config_pending,
  output wire [5:0]  identity_changed,
  output wire [5:0]  enable_rose,
  output wire        flush
);

  // Register map, in words
  localparam CTRL = 10'd0;
  localparam STATUS = 10'd1;
  localparam CELL_ENABLE = 10'd2;
  localparam ADJACENCY = 10'd3;
  localparam TA_TOLERANCE = 10'd4;
  localparam THRESHOLD = 10'd5;
  localparam CELL_ID0 = 10'd8;
  localparam CELL_ID5 = 10'd13;
  localparam WINDOW_COUNT = 10'd16;
  localparam REPORT_COUNT = 10'd17;
  localparam DISCARD_COUNT = 10'd18;
  localparam DROP_COUNT = 10'd19;
  localparam TRANSFORM_SPAN = 10'd20;

  // Synchronized handshake signals
  wire commit_request_sync;
  wire commit_ack_sync;
  wire flush_request_sync;
  wire flush_ack_sync;
  wire snapshot_request_sync;
  wire snapshot_ack_sync;
  wire configured_sync;
  reg  commit_ack_q;
  reg  flush_ack_q;
  reg  snapshot_ack_q;
  reg  configured_q;

  // APB access
  reg         ready_q;
  reg         slverr_q;
  reg  [31:0] rdata_q;
  reg  [31:0] read_value;
  reg         commit_request_q;
  reg         flush_request_q;
  reg         snapshot_request_q;

  wire [9:0] word;
  wire       access;
  wire       config_register;
  wire       counter_register;
  wire       error;
  wire       commit_busy;
  wire       flush_busy;
  wire       snapshot_busy;
  wire       hold;
  wire       complete;
  wire       write_now;
  wire       commit_start;
  wire       flush_start;
  wire       snapshot_start;

  assign word = apb_addr[11:2];
  assign access = apb_sel & apb_enable & ~ready_q;
  assign config_register = ((word >= CELL_ENABLE) & (word <= THRESHOLD)) | ((word >= CELL_ID0) & (word <= CELL_ID5));
  assign counter_register = (word >= WINDOW_COUNT) & (word <= TRANSFORM_SPAN);
  assign error = apb_write ? ~((word == CTRL) | config_register) : ~((word <= STATUS) | config_register | counter_register);

  // Hold a write while the handshake that it starts or changes is busy
  assign commit_busy = commit_request_q | commit_ack_sync;
  assign flush_busy = flush_request_q | flush_ack_sync;
  assign snapshot_busy = snapshot_request_q | snapshot_ack_sync;
  assign hold = apb_write & ((config_register & commit_busy) | ((word == CTRL) & ((apb_wdata[0] & commit_busy) | (apb_wdata[1] & flush_busy) | (apb_wdata[2] & snapshot_busy))));
  assign complete = access & ~hold;
  assign write_now = complete & apb_write & ~error;
  assign commit_start = write_now & (word == CTRL) & apb_wdata[0];
  assign flush_start = write_now & (word == CTRL) & apb_wdata[1];
  assign snapshot_start = write_now & (word == CTRL) & apb_wdata[2];

  always @(posedge pclk) begin
    if (preset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= complete;
    end
  end

  always @(posedge pclk) begin
    slverr_q <= complete & error;
    rdata_q <= (complete & ~apb_write) ? read_value : 32'd0;
  end

  // Drop ready in the first cycle of the reset, before the register clears
  assign apb_ready = ready_q & ~preset;
  assign apb_slverr = slverr_q;
  assign apb_rdata = rdata_q;

  // Configuration registers
  reg [5:0]  enable_q;
  reg [14:0] adjacency_q;
  reg [4:0]  tolerance_q;
  reg [11:0] threshold_q;
  reg [53:0] identity_q;
  integer    index;

  always @(posedge pclk) begin
    if (preset) begin
      enable_q <= 6'd0;
      adjacency_q <= 15'd0;
      tolerance_q <= 5'd0;
      threshold_q <= 12'd0;
      identity_q <= 54'd0;
    end else if (write_now) begin
      if (word == CELL_ENABLE) begin
        enable_q <= apb_wdata[5:0];
      end
      if (word == ADJACENCY) begin
        adjacency_q <= apb_wdata[14:0];
      end
      if (word == TA_TOLERANCE) begin
        tolerance_q <= apb_wdata[4:0];
      end
      if (word == THRESHOLD) begin
        threshold_q <= apb_wdata[11:0];
      end
      for (index = 0; index < 6; index = index + 1) begin
        if (word == CELL_ID0 + index[9:0]) begin
          identity_q[9*index +: 9] <= apb_wdata[8:0];
        end
      end
    end
  end

  // Copy the registers into the transfer's own held data. An APB reset then
  // clears the registers without changing what the core may still capture.
  reg [91:0] held_q;

  always @(posedge pclk) begin
    if (commit_start) begin
      held_q <= {identity_q, threshold_q, tolerance_q, adjacency_q, enable_q};
    end
  end

  // Handshake requests
  always @(posedge pclk) begin
    if (preset) begin
      commit_request_q <= 1'b0;
      flush_request_q <= 1'b0;
      snapshot_request_q <= 1'b0;
    end else begin
      commit_request_q <= commit_start | (commit_request_q & ~commit_ack_sync);
      flush_request_q <= flush_start | (flush_request_q & ~flush_ack_sync);
      snapshot_request_q <= snapshot_start | (snapshot_request_q & ~snapshot_ack_sync);
    end
  end

  // Counter snapshot, copied when the core acknowledges
  reg [15:0] window_count_q;
  reg [15:0] report_count_q;
  reg [15:0] discard_count_q;
  reg [15:0] drop_count_q;
  reg [24:0] transform_q;
  reg [88:0] counters_held_q;

  always @(posedge pclk) begin
    if (preset) begin
      window_count_q <= 16'd0;
      report_count_q <= 16'd0;
      discard_count_q <= 16'd0;
      drop_count_q <= 16'd0;
      transform_q <= 25'd0;
    end else if (snapshot_request_q & snapshot_ack_sync) begin
      window_count_q <= counters_held_q[15:0];
      report_count_q <= counters_held_q[31:16];
      discard_count_q <= counters_held_q[47:32];
      drop_count_q <= counters_held_q[63:48];
      transform_q <= counters_held_q[88:64];
    end
  end

  // Read data
  always @(*) begin
    read_value = 32'd0;
    case (word)
      STATUS: read_value = {28'd0, configured_sync, snapshot_busy, flush_busy, commit_busy};
      CELL_ENABLE: read_value = {26'd0, enable_q};
      ADJACENCY: read_value = {17'd0, adjacency_q};
      TA_TOLERANCE: read_value = {27'd0, tolerance_q};
      THRESHOLD: read_value = {20'd0, threshold_q};
      CELL_ID0: read_value = {23'd0, identity_q[8:0]};
      CELL_ID0 + 10'd1: read_value = {23'd0, identity_q[17:9]};
      CELL_ID0 + 10'd2: read_value = {23'd0, identity_q[26:18]};
      CELL_ID0 + 10'd3: read_value = {23'd0, identity_q[35:27]};
      CELL_ID0 + 10'd4: read_value = {23'd0, identity_q[44:36]};
      CELL_ID5: read_value = {23'd0, identity_q[53:45]};
      WINDOW_COUNT: read_value = {16'd0, window_count_q};
      REPORT_COUNT: read_value = {16'd0, report_count_q};
      DISCARD_COUNT: read_value = {16'd0, discard_count_q};
      DROP_COUNT: read_value = {16'd0, drop_count_q};
      TRANSFORM_SPAN: read_value = {7'd0, transform_q};
      default: read_value = 32'd0;
    endcase
  end

  // Acknowledges seen in the pclk domain
  sync_2ff u_commit_ack_sync (
    .clk(pclk),
    .d(commit_ack_q),
    .q(commit_ack_sync)
  );

  sync_2ff u_flush_ack_sync (
    .clk(pclk),
    .d(flush_ack_q),
    .q(flush_ack_sync)
  );

  sync_2ff u_snapshot_ack_sync (
    .clk(pclk),
    .d(snapshot_ack_q),
    .q(snapshot_ack_sync)
  );

  sync_2ff u_configured_sync (
    .clk(pclk),
    .d(configured_q),
    .q(configured_sync)
  );

  // Requests seen in the clk domain
  sync_2ff u_commit_request_sync (
    .clk(clk),
    .d(commit_request_q),
    .q(commit_request_sync)
  );

  sync_2ff u_flush_request_sync (
    .clk(clk),
    .d(flush_request_q),
    .q(flush_request_sync)
  );

  sync_2ff u_snapshot_request_sync (
    .clk(clk),
    .d(snapshot_request_q),
    .q(snapshot_request_sync)
  );

  // Capture the configuration into the pending copy and acknowledge at once.
  // The acknowledge follows the request during a core reset too, so a request
  // that is high when the reset ends, from a transfer or from the random state
  // of the pclk side before its own reset, is never captured.
  reg        pending_q;
  reg [91:0] pending_copy_q;
  reg [91:0] applied_q;

  wire capture;
  wire apply;

  assign capture = commit_request_sync & ~commit_ack_q;
  assign apply = pending_q & pool_idle;

  always @(posedge clk) begin
    commit_ack_q <= commit_request_sync;
  end

  always @(posedge clk) begin
    if (reset) begin
      configured_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      configured_q <= configured_q | capture;
      pending_q <= capture | (pending_q & ~apply);
    end
  end

  always @(posedge clk) begin
    if (capture) begin
      pending_copy_q <= held_q;
    end
  end

  // Apply the pending copy between pool windows
  always @(posedge clk) begin
    if (reset) begin
      applied_q <= 92'd0;
    end else if (apply) begin
      applied_q <= pending_copy_q;
    end
  end

  genvar changed_cell;
  generate
    for (changed_cell = 0; changed_cell < 6; changed_cell = changed_cell + 1) begin : g_changed
      assign identity_changed[changed_cell] = apply & (pending_copy_q[38 + 9*changed_cell +: 9] != applied_q[38 + 9*changed_cell +: 9]);
    end
  endgenerate

  assign enable_rose = {6{apply}} & pending_copy_q[5:0] & ~applied_q[5:0];
  assign config_pending = pending_q;
  assign cfg_cell_enable = applied_q[5:0];
  assign cfg_adjacency = applied_q[20:6];
  assign cfg_ta_tolerance = applied_q[25:21];
  assign cfg_threshold = applied_q[37:26];
  assign cfg_cell_identity = applied_q[91:38];

  // Flush pulse and counter capture. Neither acknowledge is reset, so a core
  // reset alone never repeats a flush or recaptures held counters.
  always @(posedge clk) begin
    flush_ack_q <= flush_request_sync;
    snapshot_ack_q <= snapshot_request_sync;
  end

  assign flush = flush_request_sync & ~flush_ack_q;

  always @(posedge clk) begin
    if (snapshot_request_sync & ~snapshot_ack_q) begin
      counters_held_q <= {transform_candidates, transform_span, drop_count, discard_count, report_count, window_count};
    end
  end

endmodule
