// Sample-rate converter slice: 16 groups of eight channels onto common output instants
//
// A strobe starts an instant. The sequencer walks the 16 groups in order, 32 taps
// each, the coefficient generator evaluates one coefficient per cycle and the lanes
// multiply it with their own channel's history. The pass-through bus of the
// neighbouring capture block crosses the slice in two register stages.
module asrc_slice
  import asrc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_kind,
  input  logic [3:0]   in_group,
  input  logic [15:0]  in_timestamp,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_kind,
  output logic [3:0]   out_group,
  output logic [15:0]  out_timestamp,
  output logic [127:0] out_data,

  input  logic         pass_in_valid,
  input  logic [255:0] pass_in_data,
  output logic         pass_out_valid,
  output logic [255:0] pass_out_data,

  input  logic         instant_strobe,
  input  logic [15:0]  instant_time,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reset
  logic reset;
  logic reset_delayed;
  logic port_quiet;

  asrc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .reset(reset)
  );

  always_ff @(posedge clk) begin
    reset_delayed <= reset;
  end

  // Ports stay closed while the reset acts and for one cycle after it
  assign port_quiet = reset | reset_delayed;

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // Framer to history write: one sample queue per bank
  logic [1:0]         bank_beat_valid;
  logic [1:0][3:0]    bank_beat_group;
  logic [1:0][5:0]    bank_beat_slot;
  logic [1:0][127:0]  bank_beat_data;
  logic [1:0]         bank_beat_pop;

  // Framer to configuration
  logic               cfg_valid;
  logic               cfg_write;
  logic [15:0]        cfg_address;
  logic [3:0]         cfg_group;
  logic [127:0]       cfg_data;
  logic               cfg_ready;
  logic               reserved_event;

  // Per-group sample state kept by the framer
  logic [GROUPS-1:0][5:0]  group_write_count;
  logic [GROUPS-1:0][6:0]  group_fill;
  logic [GROUPS-1:0][15:0] group_newest_time;
  logic [GROUPS-1:0]       group_seen;
  logic                    snapshot_take;

  // Configuration outputs
  logic [GROUPS-1:0]              group_enable;
  logic [GROUPS-1:0][PHASE_W-1:0] ratio_seed;
  logic [GROUPS-1:0][7:0]         loop_bandwidth;
  logic [GROUPS-1:0]              seed_written;
  logic                           kernel_requested;
  logic                           kernel_active;
  logic                           kernel_pending;
  logic                           coef_load_valid;
  logic [7:0]                     coef_load_address;
  logic [127:0]                   coef_load_data;
  logic [3:0]                     status_group;
  logic                           status_valid;
  logic [3:0]                     status_response_group;
  logic [15:0]                    status_response_address;
  logic [127:0]                   status_response_data;
  logic                           status_ready;

  // Tracker and sequencer
  logic                    instant_start;
  logic                    update_valid;
  logic [3:0]              update_group;
  logic [2:0]              update_skips;
  logic [15:0]             update_time;
  logic [3:0]              issue_group;
  logic [PHASE_W-1:0]      issue_phase;
  logic                    issue_locked;
  logic [5:0]              issue_write_count;
  logic [6:0]              issue_fill;
  logic [GROUPS-1:0]       lock_state;
  logic [PHASE_W-1:0]      status_phase;
  logic [PHASE_W-1:0]      status_increment;
  logic [15:0]             window_error_count;
  logic [15:0]             overrun_count;
  logic [15:0]             instant_count;
  logic                    sequencer_idle;
  logic                    group0_issue;
  logic                    credit_return;

  // Tap issue, one tap per cycle
  logic                    tap_valid;
  logic [3:0]              tap_group;
  logic                    tap_slice;
  logic [4:0]              tap_index;
  logic                    tap_first;
  logic                    tap_last;
  logic [5:0]              tap_sample_index;
  logic                    tap_sample_valid;
  logic [2:0]              tap_segment;
  logic [11:0]             tap_x;
  logic                    tap_kernel_sel;
  logic                    tap_locked;
  logic [15:0]             tap_time;

  // Coefficient broadcast
  logic [COEF_W-1:0]       coef;

  // History bank ports, shared by every lane
  logic [1:0]              bank_chip_enable;
  logic [1:0]              bank_write_enable;
  logic [1:0][7:0]         bank_address;
  logic [1:0]              bank_write_half;
  logic [1:0][127:0]       bank_write_samples;
  logic                    lane_read_slice;
  logic                    lane_read_bank;
  logic                    lane_read_half;
  logic                    lane_sample_valid;
  logic                    lane_first;
  logic                    lane_last;
  logic                    lane_clock_enable;
  logic                    result_meta_valid;
  logic [3:0]              result_meta_group;
  logic                    result_meta_slice;
  logic                    result_meta_locked;
  logic [15:0]             result_meta_time;

  logic [LANES-1:0][SLICES-1:0][SAMPLE_W-1:0] lane_result;

  // Units
  asrc_framer u_framer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .port_quiet(port_quiet),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_kind(in_kind),
    .in_group(in_group),
    .in_timestamp(in_timestamp),
    .in_data(in_data),
    .group_enable(group_enable),
    .bank_beat_valid(bank_beat_valid),
    .bank_beat_group(bank_beat_group),
    .bank_beat_slot(bank_beat_slot),
    .bank_beat_data(bank_beat_data),
    .bank_beat_pop(bank_beat_pop),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_group(cfg_group),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .reserved_event(reserved_event),
    .group_write_count(group_write_count),
    .group_fill(group_fill),
    .group_newest_time(group_newest_time),
    .group_seen(group_seen),
    .snapshot_take(snapshot_take)
  );

  asrc_config u_config (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_group(cfg_group),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .reserved_event(reserved_event),
    .group_enable(group_enable),
    .ratio_seed(ratio_seed),
    .loop_bandwidth(loop_bandwidth),
    .seed_written(seed_written),
    .kernel_requested(kernel_requested),
    .kernel_active(kernel_active),
    .kernel_pending(kernel_pending),
    .sequencer_idle(sequencer_idle),
    .group0_issue(group0_issue),
    .coef_load_valid(coef_load_valid),
    .coef_load_address(coef_load_address),
    .coef_load_data(coef_load_data),
    .status_group(status_group),
    .lock_state(lock_state),
    .status_phase(status_phase),
    .status_increment(status_increment),
    .window_error_count(window_error_count),
    .overrun_count(overrun_count),
    .instant_count(instant_count),
    .status_valid(status_valid),
    .status_response_group(status_response_group),
    .status_response_address(status_response_address),
    .status_response_data(status_response_data),
    .status_ready(status_ready)
  );

  asrc_tracker u_tracker (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .group_enable(group_enable),
    .ratio_seed(ratio_seed),
    .loop_bandwidth(loop_bandwidth),
    .seed_written(seed_written),
    .group_write_count(group_write_count),
    .group_fill(group_fill),
    .group_newest_time(group_newest_time),
    .group_seen(group_seen),
    .snapshot_take(snapshot_take),
    .instant_start(instant_start),
    .update_valid(update_valid),
    .update_group(update_group),
    .update_skips(update_skips),
    .update_time(update_time),
    .issue_group(issue_group),
    .issue_phase(issue_phase),
    .issue_locked(issue_locked),
    .issue_write_count(issue_write_count),
    .issue_fill(issue_fill),
    .status_group(status_group),
    .status_phase(status_phase),
    .status_increment(status_increment),
    .lock_state(lock_state),
    .window_error_count(window_error_count)
  );

  asrc_sequencer u_sequencer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .instant_strobe(instant_strobe),
    .instant_time(instant_time),
    .group_enable(group_enable),
    .kernel_requested(kernel_requested),
    .kernel_active(kernel_active),
    .snapshot_take(snapshot_take),
    .instant_start(instant_start),
    .update_valid(update_valid),
    .update_group(update_group),
    .update_skips(update_skips),
    .update_time(update_time),
    .issue_group(issue_group),
    .issue_phase(issue_phase),
    .issue_locked(issue_locked),
    .issue_write_count(issue_write_count),
    .issue_fill(issue_fill),
    .credit_return(credit_return),
    .sequencer_idle(sequencer_idle),
    .group0_issue(group0_issue),
    .overrun_count(overrun_count),
    .instant_count(instant_count),
    .tap_valid(tap_valid),
    .tap_group(tap_group),
    .tap_slice(tap_slice),
    .tap_index(tap_index),
    .tap_first(tap_first),
    .tap_last(tap_last),
    .tap_sample_index(tap_sample_index),
    .tap_sample_valid(tap_sample_valid),
    .tap_segment(tap_segment),
    .tap_x(tap_x),
    .tap_kernel_sel(tap_kernel_sel),
    .tap_locked(tap_locked),
    .tap_time(tap_time)
  );

  asrc_coef_gen u_coef_gen (
    .clk(clk),
    .reset(reset),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .tap_valid(tap_valid),
    .tap_index(tap_index),
    .tap_segment(tap_segment),
    .tap_x(tap_x),
    .tap_kernel_sel(tap_kernel_sel),
    .kernel_active(kernel_active),
    .coef_load_valid(coef_load_valid),
    .coef_load_address(coef_load_address),
    .coef_load_data(coef_load_data),
    .coef(coef)
  );

  asrc_history_write u_history_write (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bank_beat_valid(bank_beat_valid),
    .bank_beat_group(bank_beat_group),
    .bank_beat_slot(bank_beat_slot),
    .bank_beat_data(bank_beat_data),
    .bank_beat_pop(bank_beat_pop),
    .tap_valid(tap_valid),
    .tap_group(tap_group),
    .tap_slice(tap_slice),
    .tap_first(tap_first),
    .tap_last(tap_last),
    .tap_sample_index(tap_sample_index),
    .tap_sample_valid(tap_sample_valid),
    .tap_locked(tap_locked),
    .tap_time(tap_time),
    .bank_chip_enable(bank_chip_enable),
    .bank_write_enable(bank_write_enable),
    .bank_address(bank_address),
    .bank_write_half(bank_write_half),
    .bank_write_samples(bank_write_samples),
    .lane_read_slice(lane_read_slice),
    .lane_read_bank(lane_read_bank),
    .lane_read_half(lane_read_half),
    .lane_sample_valid(lane_sample_valid),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_clock_enable(lane_clock_enable),
    .result_meta_valid(result_meta_valid),
    .result_meta_group(result_meta_group),
    .result_meta_slice(result_meta_slice),
    .result_meta_locked(result_meta_locked),
    .result_meta_time(result_meta_time)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    asrc_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .lane_clock_enable(lane_clock_enable),
      .bank_chip_enable(bank_chip_enable),
      .bank_write_enable(bank_write_enable),
      .bank_address(bank_address),
      .bank_write_half(bank_write_half),
      .bank_write_samples(bank_write_samples),
      .lane_read_slice(lane_read_slice),
      .lane_read_bank(lane_read_bank),
      .lane_read_half(lane_read_half),
      .lane_sample_valid(lane_sample_valid),
      .lane_first(lane_first),
      .lane_last(lane_last),
      .coef(coef),
      .result(lane_result[lane])
    );
  end

  asrc_packer u_packer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .port_quiet(port_quiet),
    .result_meta_valid(result_meta_valid),
    .result_meta_group(result_meta_group),
    .result_meta_slice(result_meta_slice),
    .result_meta_locked(result_meta_locked),
    .result_meta_time(result_meta_time),
    .lane_result(lane_result),
    .status_valid(status_valid),
    .status_response_group(status_response_group),
    .status_response_address(status_response_address),
    .status_response_data(status_response_data),
    .status_ready(status_ready),
    .credit_return(credit_return),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_kind(out_kind),
    .out_group(out_group),
    .out_timestamp(out_timestamp),
    .out_data(out_data)
  );

  asrc_pass_through u_pass_through (
    .clk(clk),
    .port_quiet(port_quiet),
    .pass_in_valid(pass_in_valid),
    .pass_in_data(pass_in_data),
    .pass_out_valid(pass_out_valid),
    .pass_out_data(pass_out_data)
  );

endmodule
