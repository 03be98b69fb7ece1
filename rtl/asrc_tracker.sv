// Ratio tracker: second-order loop per group on the arrival timestamps
//
// The tracker holds every group's phase, integrator and lock state, and the framer's
// sample state as seen by the pending and by the running instant. When the sequencer
// issues a group it requests that group's update, and one shared datapath computes the
// phase for the next instant from operands fetched in the request cycle and held until
// the write-back 18 cycles later (19 at 4 lanes), one add per register stage. All of this
// state is clocked through one clock gate that opens only in cycles where a snapshot, an
// update, a seed write or a lock clear is due.
module asrc_tracker
  import asrc_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic [GROUPS-1:0]               group_enable,
  input  logic [GROUPS-1:0][PHASE_W-1:0]  ratio_seed,
  input  logic [GROUPS-1:0][7:0]          loop_bandwidth,
  input  logic [GROUPS-1:0]               seed_written,

  input  logic [GROUPS-1:0][5:0]          group_write_count,
  input  logic [GROUPS-1:0][6:0]          group_fill,
  input  logic [GROUPS-1:0][15:0]         group_newest_time,
  input  logic [GROUPS-1:0]               group_seen,
  input  logic                            snapshot_take,
  input  logic                            instant_start,

  input  logic                            update_valid,
  input  logic [3:0]                      update_group,
  input  logic [2:0]                      update_skips,
  input  logic [15:0]                     update_time,

  input  logic [3:0]                      issue_group,
  output logic [PHASE_W-1:0]              issue_phase,
  output logic                            issue_locked,
  output logic [5:0]                      issue_write_count,
  output logic [6:0]                      issue_fill,

  input  logic [3:0]                      status_group,
  output logic [PHASE_W-1:0]              status_phase,
  output logic [PHASE_W-1:0]              status_increment,
  output logic [GROUPS-1:0]               lock_state,
  output logic [15:0]                     window_error_count
);

  // Elapsed cycles are converted to samples over an instant of 2^INSTANT_BITS cycles, and
  // clamped at two instants
  localparam int INSTANT_BITS = $clog2(GROUPS * TAPS * SLICES);
  localparam int MULTIPLIER_W = INSTANT_BITS + 1;
  localparam int PRODUCT_W = PHASE_W + INSTANT_BITS;
  localparam logic [4:0] PRODUCT_FIRST_STEP = 5'd2;
  localparam logic [4:0] PRODUCT_LAST_STEP = PRODUCT_FIRST_STEP + 5'(MULTIPLIER_W - 1);
  localparam logic [4:0] WRITE_BACK_STEP = PRODUCT_LAST_STEP + 5'd7;
  localparam logic [15:0] ELAPSED_MAX = 16'((1 << MULTIPLIER_W) - 1);
  localparam logic [5:0] READ_DELAY = 6'd19;

  // Loop state per group
  logic [GROUPS-1:0][PHASE_W-1:0] phase;
  logic [GROUPS-1:0][PHASE_W-1:0] integ;
  logic [GROUPS-1:0]              locked;
  logic [GROUPS-1:0][3:0]         idle;

  // Snapshots of the sample state
  logic [GROUPS-1:0][5:0]  pending_write_count;
  logic [GROUPS-1:0][6:0]  pending_fill;
  logic [GROUPS-1:0][15:0] pending_newest_time;
  logic [GROUPS-1:0]       pending_seen;
  logic [GROUPS-1:0][5:0]  running_write_count;
  logic [GROUPS-1:0][6:0]  running_fill;
  logic [GROUPS-1:0][15:0] running_newest_time;
  logic [GROUPS-1:0]       running_seen;

  // Update control
  logic [4:0] update_step;
  logic       update_busy;
  logic       write_back;
  logic       seed_cleared;
  logic       enable_cleared;

  // Operands, fixed from the request to the write-back
  logic [3:0]         op_group;
  logic [3:0]         op_multiple;
  logic [15:0]        op_time;
  logic [PHASE_W-1:0] op_phase;
  logic [PHASE_W-1:0] op_integ;
  logic [PHASE_W-1:0] op_seed;
  logic [3:0]         op_kp;
  logic [3:0]         op_ki;
  logic               op_locked;
  logic [3:0]         op_idle;
  logic [5:0]         op_write_count;
  logic [15:0]        op_newest_time;
  logic               op_seen;

  // Datapath
  logic [15:0]               age;
  logic [PHASE_W-1:0]        increment;
  logic [PHASE_W-1:0]        step_partial;
  logic [PHASE_W-1:0]        step;
  logic [PHASE_W-1:0]        free_run_phase;
  logic [MULTIPLIER_W-1:0]   multiplier;
  logic [PRODUCT_W-1:0]      product;
  logic [PRODUCT_W-1:0]      product_base;
  logic [PHASE_W-1:0]        frac;
  logic [PHASE_W-1:0]        anchor;
  logic signed [PHASE_W-1:0] error;
  logic [PHASE_W-1:0]        recentre_phase;
  logic signed [PHASE_W-1:0] integral;
  logic signed [PHASE_W-1:0] proportional;
  logic                      window_error;
  logic [PHASE_W-1:0]        integ_next;
  logic [PHASE_W-1:0]        corrected_phase;
  logic [PHASE_W-1:0]        increment_next;
  logic [PHASE_W-1:0]        step_next_partial;
  logic [PHASE_W-1:0]        step_next;
  logic [PHASE_W-1:0]        locked_phase;
  logic [3:0]                idle_count;
  logic [PHASE_W-1:0]        phase_next;
  logic                      locked_next;
  logic [3:0]                idle_next;

  // First half of (1 + skips) x value: the terms of multiple bits 0 and 1
  function automatic logic [PHASE_W-1:0] multiple_low(input logic [PHASE_W-1:0] value, input logic [1:0] bits);
    return (bits[0] ? value : '0) + (bits[1] ? value << 1 : '0);
  endfunction

  // Second half, the terms of bits 2 and 3: the multiple is at most 8, so they are never both set
  function automatic logic [PHASE_W-1:0] multiple_high(input logic [PHASE_W-1:0] low, input logic [PHASE_W-1:0] value, input logic [1:0] bits);
    logic [PHASE_W-1:0] term;
    if (bits[1]) begin
      term = value << 3;
    end else if (bits[0]) begin
      term = value << 2;
    end else begin
      term = '0;
    end
    return low + term;
  endfunction

  // Clock gate
  logic loop_clk;
  logic loop_clock_enable;
  logic [GROUPS-1:0] lock_clear_due;

  for (genvar g = 0; g < GROUPS; g++) begin : g_lock_clear
    assign lock_clear_due[g] = !group_enable[g] && (locked[g] || idle[g] != 4'd0);
  end

  assign loop_clock_enable = reset
                          || snapshot_take
                          || instant_start
                          || update_valid
                          || update_busy
                          || seed_written != '0
                          || lock_clear_due != '0;

  asrc_clock_gate u_loop_gate (
    .clk(clk),
    .enable(loop_clock_enable),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  // Snapshots
  always_ff @(posedge loop_clk) begin
    if (snapshot_take) begin
      pending_write_count <= group_write_count;
      pending_fill <= group_fill;
      pending_newest_time <= group_newest_time;
      pending_seen <= group_seen;
    end
    if (instant_start) begin
      running_write_count <= pending_write_count;
      running_fill <= pending_fill;
      running_newest_time <= pending_newest_time;
      running_seen <= pending_seen;
    end
  end

  // Update sequence
  assign update_busy = update_step != 5'd0;
  assign write_back = update_step == WRITE_BACK_STEP;

  always_ff @(posedge loop_clk) begin
    if (reset) begin
      update_step <= 5'd0;
    end else if (update_valid) begin
      update_step <= 5'd1;
    end else if (write_back) begin
      update_step <= 5'd0;
    end else if (update_busy) begin
      update_step <= update_step + 5'd1;
    end
  end

  // A seed write or a cleared enable during the update acts after the update has read
  // the loop state, so the write-back must leave the cleared integrator or lock alone.
  always_ff @(posedge loop_clk) begin
    if (reset) begin
      seed_cleared <= 1'b0;
      enable_cleared <= 1'b0;
    end else if (update_valid) begin
      seed_cleared <= seed_written[update_group];
      enable_cleared <= !group_enable[update_group];
    end else begin
      if (seed_written[op_group]) begin
        seed_cleared <= 1'b1;
      end
      if (!group_enable[op_group]) begin
        enable_cleared <= 1'b1;
      end
    end
  end

  // Operand fetch
  // The operands follow update_group until an update is under way, which keeps the late
  // request off their enables. Group 0 issues in the start cycle, before the running
  // snapshot is loaded. A group disabled in the cycles before its issue counts as
  // unlocked at once, although its lock register clears one cycle after the enable.
  always_ff @(posedge loop_clk) begin
    if (!update_busy) begin
      op_group <= update_group;
      op_multiple <= {1'b0, update_skips} + 4'd1;
      op_time <= update_time;
      op_phase <= phase[update_group];
      op_integ <= integ[update_group];
      op_seed <= ratio_seed[update_group];
      op_kp <= loop_bandwidth[update_group][3:0];
      op_ki <= loop_bandwidth[update_group][7:4];
      op_locked <= locked[update_group] && group_enable[update_group];
      op_idle <= group_enable[update_group] ? idle[update_group] : 4'd0;
      if (instant_start) begin
        op_write_count <= pending_write_count[update_group];
        op_newest_time <= pending_newest_time[update_group];
        op_seen <= pending_seen[update_group];
      end else begin
        op_write_count <= running_write_count[update_group];
        op_newest_time <= running_newest_time[update_group];
        op_seen <= running_seen[update_group];
      end
    end
  end

  // The stages below recompute every cycle from the fixed operands, so each result
  // holds once its inputs have settled. Only the product is built step by step.

  // Increment and step
  always_ff @(posedge loop_clk) begin
    increment <= op_seed + op_integ;
    step_partial <= multiple_low(increment, op_multiple[1:0]);
    step <= multiple_high(step_partial, increment, op_multiple[3:2]);
    free_run_phase <= op_phase + step;
  end

  // Elapsed time x increment, most significant multiplier bit first
  assign age = op_time - op_newest_time;
  assign product_base = update_step == PRODUCT_FIRST_STEP ? '0 : {product[PRODUCT_W-2:0], 1'b0};

  always_ff @(posedge loop_clk) begin
    if (update_step == 5'd1) begin
      multiplier <= age > ELAPSED_MAX ? ELAPSED_MAX[MULTIPLIER_W-1:0] : age[MULTIPLIER_W-1:0];
    end else begin
      multiplier <= {multiplier[MULTIPLIER_W-2:0], 1'b0};
    end
    if (update_step >= PRODUCT_FIRST_STEP && update_step <= PRODUCT_LAST_STEP) begin
      product <= product_base + (multiplier[MULTIPLIER_W-1] ? PRODUCT_W'(increment) : '0);
    end
  end

  // Phase error against the read position 18 samples behind the write position
  assign frac = product[PRODUCT_W-1:INSTANT_BITS];
  assign anchor = {frac[PHASE_W-1:FRAC_W] + op_write_count - READ_DELAY, frac[FRAC_W-1:0]};

  always_ff @(posedge loop_clk) begin
    error <= anchor - op_phase;
    recentre_phase <= anchor + step;
  end

  // Loop filter
  always_ff @(posedge loop_clk) begin
    integral <= error >>> op_ki;
    proportional <= error >>> op_kp;
    window_error <= error[PHASE_W-1]
                  ? !(error[PHASE_W-2:PHASE_W-3] == 2'b11 && error[PHASE_W-4:0] != '0)
                  : error[PHASE_W-2:PHASE_W-3] != 2'b00;
  end

  always_ff @(posedge loop_clk) begin
    integ_next <= op_integ + integral;
    corrected_phase <= op_phase + proportional;
    increment_next <= op_seed + integ_next;
    step_next_partial <= multiple_low(increment_next, op_multiple[1:0]);
    step_next <= multiple_high(step_next_partial, increment_next, op_multiple[3:2]);
  end

  // Next loop state
  assign locked_phase = corrected_phase + step_next;
  assign idle_count = op_idle + 4'd1;

  always_comb begin
    case ({op_locked, op_seen})
      2'b11: begin
        phase_next = locked_phase;
        locked_next = 1'b1;
        idle_next = 4'd0;
      end
      2'b10: begin
        phase_next = free_run_phase;
        locked_next = idle_count != 4'd8;
        idle_next = idle_count;
      end
      2'b01: begin
        phase_next = recentre_phase;
        locked_next = 1'b1;
        idle_next = 4'd0;
      end
      default: begin
        phase_next = free_run_phase;
        locked_next = 1'b0;
        idle_next = op_idle;
      end
    endcase
  end

  // Write-back, seed clear and lock clear
  for (genvar g = 0; g < GROUPS; g++) begin : g_loop_state
    logic update_here;

    assign update_here = write_back && op_group == 4'(g);

    always_ff @(posedge loop_clk) begin
      if (reset) begin
        phase[g] <= '0;
        integ[g] <= '0;
        locked[g] <= 1'b0;
        idle[g] <= 4'd0;
      end else begin
        if (update_here) begin
          phase[g] <= phase_next;
          if (op_locked && op_seen && !seed_cleared) begin
            integ[g] <= integ_next;
          end
          if (!enable_cleared) begin
            locked[g] <= locked_next;
            idle[g] <= idle_next;
          end
        end

        if (seed_written[g]) begin
          integ[g] <= '0;
        end

        if (!group_enable[g]) begin
          locked[g] <= 1'b0;
          idle[g] <= 4'd0;
        end
      end
    end
  end

  // Window error count
  always_ff @(posedge loop_clk) begin
    if (reset) begin
      window_error_count <= 16'd0;
    end else if (write_back && op_locked && op_seen && window_error) begin
      window_error_count <= window_error_count + 16'd1;
    end
  end

  // Issue lookup; the running snapshot is loaded only at the end of the start cycle
  assign issue_phase = phase[issue_group];
  assign issue_locked = locked[issue_group] && group_enable[issue_group];
  assign issue_write_count = instant_start ? pending_write_count[issue_group] : running_write_count[issue_group];
  assign issue_fill = instant_start ? pending_fill[issue_group] : running_fill[issue_group];

  // Status lookup
  always_ff @(posedge clk) begin
    status_phase <= phase[status_group];
    status_increment <= ratio_seed[status_group] + integ[status_group];
  end

  assign lock_state = locked & group_enable;

  // Requests are at least one group apart
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(update_valid && update_busy));

endmodule
