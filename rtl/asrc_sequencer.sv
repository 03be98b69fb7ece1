// Instant sequencer: strobes, instant start and the tap issue
//
// A strobe is held in a one-deep pending register, and a strobe that finds one pending only
// counts as an overrun and raises the pending instant's skip count. The pending instant starts
// as soon as none runs, which latches the group enables and applies the kernel select. The
// sequencer then issues one registered tap per cycle, 32 per slice for each of the 16 groups,
// and an enabled group waits at its first tap for an output credit and requests its update.
module asrc_sequencer
  import asrc_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                instant_strobe,
  input  logic [15:0]         instant_time,

  input  logic [GROUPS-1:0]   group_enable,
  input  logic                kernel_requested,
  input  logic                kernel_active,

  output logic                snapshot_take,
  output logic                instant_start,
  output logic                update_valid,
  output logic [3:0]          update_group,
  output logic [2:0]          update_skips,
  output logic [15:0]         update_time,

  output logic [3:0]          issue_group,
  input  logic [PHASE_W-1:0]  issue_phase,
  input  logic                issue_locked,
  input  logic [5:0]          issue_write_count,
  input  logic [6:0]          issue_fill,

  input  logic                credit_return,
  output logic                sequencer_idle,
  output logic                group0_issue,
  output logic [15:0]         overrun_count,
  output logic [15:0]         instant_count,

  output logic                tap_valid,
  output logic [3:0]          tap_group,
  output logic                tap_slice,
  output logic [4:0]          tap_index,
  output logic                tap_first,
  output logic                tap_last,
  output logic [5:0]          tap_sample_index,
  output logic                tap_sample_valid,
  output logic [2:0]          tap_segment,
  output logic [11:0]         tap_x,
  output logic                tap_kernel_sel,
  output logic                tap_locked,
  output logic [15:0]         tap_time
);

  localparam logic [2:0] CREDITS = 3'd4;
  localparam logic [5:0] WINDOW_OFFSET = 6'd15;

  // Strobe port register
  logic        strobe;
  logic [15:0] strobe_time;

  // Pending and running instants
  logic        pending_valid;
  logic [15:0] pending_time;
  logic [2:0]  pending_skips;
  logic        running;
  logic [15:0] running_time;
  logic [2:0]  running_skips;
  logic [GROUPS-1:0] enable_latched;
  logic        overrun;

  // Issue position
  logic [3:0]  group_count;
  logic [4:0]  tap_count;
  logic        slice_count;
  logic        slice_last;
  logic        group_enabled;
  logic        boundary;
  logic        stall;
  logic        advance;
  logic        group_begin;
  logic        last_slot;
  logic [2:0]  credits;

  // Group operands, taken at the group's first tap
  logic [5:0]  group_first_index;
  logic [5:0]  group_distance_base;
  logic [6:0]  group_fill;
  logic [2:0]  group_segment;
  logic [11:0] group_x;
  logic        group_locked;

  // Read window at the group's first tap, straight from the tracker
  logic [5:0]  first_index;
  logic [5:0]  distance_base;

  // Read window of the current tap
  logic [5:0]  sample_index;
  logic [5:0]  sample_distance;
  logic [6:0]  fill;
  logic [2:0]  segment;
  logic [11:0] x;
  logic        locked;

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe <= 1'b0;
    end else begin
      strobe <= instant_strobe;
    end
    strobe_time <= instant_time;
  end

  // Instant start and strobe handling
  // A strobe in the start cycle finds the pending register being emptied, so it becomes
  // the next pending instant and is no overrun.
  assign instant_start = pending_valid && !running;
  assign group0_issue = instant_start;
  assign snapshot_take = strobe && (!pending_valid || instant_start);
  assign overrun = strobe && pending_valid && !instant_start;

  // Instant state changes only at a strobe, an instant's start or its last issue
  logic instant_clk;

  asrc_clock_gate u_instant_gate (
    .clk(clk),
    .enable(reset || strobe || instant_start || (advance && last_slot)),
    .test_enable(scan_en),
    .gated_clk(instant_clk)
  );

  always_ff @(posedge instant_clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_time <= 16'd0;
      pending_skips <= 3'd0;
    end else if (snapshot_take) begin
      pending_valid <= 1'b1;
      pending_time <= strobe_time;
      pending_skips <= 3'd0;
    end else if (instant_start) begin
      pending_valid <= 1'b0;
    end else if (overrun && pending_skips != 3'd7) begin
      pending_skips <= pending_skips + 3'd1;
    end
  end

  always_ff @(posedge instant_clk) begin
    if (reset) begin
      running <= 1'b0;
      running_time <= 16'd0;
      running_skips <= 3'd0;
      enable_latched <= '0;
    end else if (instant_start) begin
      running <= 1'b1;
      running_time <= pending_time;
      running_skips <= pending_skips;
      enable_latched <= group_enable;
    end else if (advance && last_slot) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge instant_clk) begin
    if (reset) begin
      overrun_count <= 16'd0;
      instant_count <= 16'd0;
    end else begin
      if (overrun) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (instant_start) begin
        instant_count <= instant_count + 16'd1;
      end
    end
  end

  // Issue position and credits
  assign group_enabled = running ? enable_latched[group_count] : group_enable[group_count];
  assign boundary = tap_count == 5'd0 && slice_count == 1'b0;
  assign stall = boundary && group_enabled && credits == 3'd0;
  assign advance = (running || instant_start) && !stall;
  assign group_begin = advance && boundary && group_enabled;
  assign last_slot = group_count == 4'(GROUPS - 1) && tap_count == 5'(TAPS - 1) && slice_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_count <= 4'd0;
      tap_count <= 5'd0;
    end else if (advance) begin
      tap_count <= tap_count + 5'd1;
      if (tap_count == 5'(TAPS - 1) && slice_last) begin
        group_count <= group_count + 4'd1;
      end
    end
  end

  if (SLICES > 1) begin : g_slices
    always_ff @(posedge clk) begin
      if (reset) begin
        slice_count <= 1'b0;
      end else if (advance && tap_count == 5'(TAPS - 1)) begin
        slice_count <= !slice_count;
      end
    end
    assign slice_last = slice_count;
  end else begin : g_one_slice
    assign slice_count = 1'b0;
    assign slice_last = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDITS;
    end else begin
      credits <= credits - 3'(group_begin) + 3'(credit_return);
    end
  end

  // Group operands
  // Tap k reads ring index first_index + k, which lies n - 1 - first_index - k samples
  // behind the newest. Both terms are kept per group, so that later taps need no adder
  // after the tracker's lookup.
  assign issue_group = group_count;
  assign first_index = issue_phase[PHASE_W-1:FRAC_W] - WINDOW_OFFSET;
  assign distance_base = issue_write_count + WINDOW_OFFSET - 6'd1 - issue_phase[PHASE_W-1:FRAC_W];

  logic group_clk;

  asrc_clock_gate u_group_gate (
    .clk(clk),
    .enable(reset || group_begin),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (reset) begin
      group_first_index <= 6'd0;
      group_distance_base <= 6'd0;
      group_fill <= 7'd0;
      group_segment <= 3'd0;
      group_x <= 12'd0;
      group_locked <= 1'b0;
    end else begin
      // The gate opens for these registers only at a group's begin
      group_first_index <= first_index;
      group_distance_base <= distance_base;
      group_fill <= issue_fill;
      group_segment <= issue_phase[FRAC_W-1:FRAC_W-3];
      group_x <= issue_phase[FRAC_W-4:FRAC_W-15];
      group_locked <= issue_locked;
    end
  end

  // Read window and fill rule
  always_comb begin
    if (boundary) begin
      sample_index = first_index;
      sample_distance = distance_base;
      fill = issue_fill;
      segment = issue_phase[FRAC_W-1:FRAC_W-3];
      x = issue_phase[FRAC_W-4:FRAC_W-15];
      locked = issue_locked;
    end else begin
      sample_index = group_first_index + 6'(tap_count);
      sample_distance = group_distance_base - 6'(tap_count);
      fill = group_fill;
      segment = group_segment;
      x = group_x;
      locked = group_locked;
    end
  end

  // Tap issue bundle
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_valid <= 1'b0;
      tap_group <= 4'd0;
      tap_slice <= 1'b0;
      tap_index <= 5'd0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
      tap_sample_index <= 6'd0;
      tap_sample_valid <= 1'b0;
      tap_segment <= 3'd0;
      tap_x <= 12'd0;
      tap_kernel_sel <= 1'b0;
      tap_locked <= 1'b0;
    end else begin
      tap_valid <= advance && group_enabled;
      if (advance) begin
        tap_group <= group_count;
        tap_slice <= slice_count;
        tap_index <= tap_count;
        tap_first <= tap_count == 5'd0;
        tap_last <= tap_count == 5'(TAPS - 1);
        tap_sample_index <= sample_index;
        tap_sample_valid <= {1'b0, sample_distance} < fill;
        tap_segment <= segment;
        tap_x <= x;
        tap_kernel_sel <= running ? kernel_active : kernel_requested;
        tap_locked <= locked;
      end
    end
  end

  // The running time changes only in a start cycle, while the bundle still holds the
  // previous instant's last tap, so it serves as the bundle's time.
  assign tap_time = running_time;

  // The tracker reads the loop state in the issue cycle, ahead of any write in that cycle
  assign update_valid = group_begin;
  assign update_group = group_count;
  assign update_skips = running ? running_skips : pending_skips;
  assign update_time = running ? running_time : pending_time;

  assign sequencer_idle = !running && !pending_valid;

  // Credits
  assert property (@(posedge clk) disable iff (reset !== 1'b0) credits <= CREDITS);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(credit_return && credits == CREDITS));

endmodule
