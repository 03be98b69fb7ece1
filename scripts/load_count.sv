// Load conditions of the register groups that are to get clock gates
//
// Bound into asrc_slice of release 1.0. At every clock edge inside the window given by
// +load_count_from_ns and +load_count_to_ns it counts, per group, the edges at which the
// planned gate enable is true. From the start of the run to the window's end it also
// checks that no group changes at an edge where its enable was false, so that the enable
// covers the register's own load condition. The synchronous reset is part of every enable.

`define LOAD_GROUP(INDEX, LABEL, ENABLE, VALUE) \
  assign enable[INDEX] = reset || (ENABLE); \
  assign value[INDEX] = VALUE_W'(VALUE); \
  initial begin \
    name[INDEX] = LABEL; \
    flops[INDEX] = $bits(VALUE); \
  end

module asrc_load_count
  import asrc_pkg::*;
(
  input logic clk,
  input logic reset
);

  localparam int COUNT = 52;
  localparam int VALUE_W = 160;

  logic [COUNT-1:0]   enable;
  logic [VALUE_W-1:0] value [COUNT];
  string              name [COUNT];
  int                 flops [COUNT];

  // Framer
  `LOAD_GROUP(0, "framer.skid", u_framer.transfer,
              ({u_framer.skid_kind, u_framer.skid_group, u_framer.skid_timestamp, u_framer.skid_data}))

  for (genvar bank = 0; bank < 2; bank++) begin : g_queue
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      `LOAD_GROUP(1 + 4 * bank + entry, $sformatf("framer.queue%0d.entry%0d", bank, entry),
                  u_framer.g_queue[bank].push && u_framer.g_queue[bank].write_pointer == 2'(entry),
                  ({u_framer.g_queue[bank].entry_group_high[entry], u_framer.g_queue[bank].entry_slot[entry],
                    u_framer.g_queue[bank].entry_data[entry]}))
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_state
    `LOAD_GROUP(9 + g, $sformatf("framer.group%0d", g),
                u_framer.g_group_state[g].accept_here || u_framer.snapshot_take
                  || (!u_framer.group_enable[g] && u_framer.fill[g] != 7'd0),
                ({u_framer.group_write_count[g], u_framer.fill[g], u_framer.group_newest_time[g],
                  u_framer.group_seen[g]}))
  end

  // Configuration
  for (genvar g = 0; g < GROUPS; g++) begin : g_config_group
    `LOAD_GROUP(25 + g, $sformatf("config.group%0d", g),
                u_config.write_take && u_config.cfg_group == 4'(g) && (u_config.is_seed || u_config.is_bandwidth),
                ({u_config.ratio_seed[g], u_config.loop_bandwidth[g]}))
  end

  `LOAD_GROUP(41, "config.control",
              u_config.write_take || u_config.read_take || u_config.read_stage || u_config.reserved_event,
              ({u_config.group_enable, u_config.reserved_count, u_config.address_error_count,
                u_config.dropped_load_count, u_config.status_response_group, u_config.status_response_address,
                u_config.response_value}))

  // Packer
  // Entries 0 to 2 also load on a pop, when the entry above shifts down.
  for (genvar entry = 0; entry < 3; entry++) begin : g_packer_entry
    `LOAD_GROUP(42 + entry, $sformatf("packer.entry%0d", entry),
                u_packer.entry_write[entry] || u_packer.sample_pop,
                ({u_packer.entry_group[entry], u_packer.entry_time[entry], u_packer.entry_data[entry]}))
  end

  `LOAD_GROUP(45, "packer.entry3", u_packer.entry_write[3],
              ({u_packer.entry_group[3], u_packer.entry_time[3], u_packer.entry_data[3]}))

  `LOAD_GROUP(46, "packer.status", u_packer.status_load,
              ({u_packer.status_group_held, u_packer.status_address_held, u_packer.status_data_held}))

  // History write
  for (genvar bank = 0; bank < 2; bank++) begin : g_history_bank
    `LOAD_GROUP(47 + bank, $sformatf("history_write.bank%0d", bank), u_history_write.write_start[bank],
                ({u_history_write.bank_write_half[bank], u_history_write.bank_write_samples[bank]}))
  end

  `LOAD_GROUP(49, "history_write.result_meta", u_history_write.tap_valid && u_history_write.tap_last,
              ({u_history_write.result_meta_group, u_history_write.result_meta_slice,
                u_history_write.result_meta_locked, u_history_write.result_meta_time}))

  // Sequencer
  `LOAD_GROUP(50, "sequencer.instant", u_sequencer.strobe || u_sequencer.instant_start,
              ({u_sequencer.pending_time, u_sequencer.pending_skips, u_sequencer.running_time,
                u_sequencer.running_skips, u_sequencer.enable_latched, u_sequencer.overrun_count,
                u_sequencer.instant_count}))

  `LOAD_GROUP(51, "sequencer.operands", u_sequencer.group_begin,
              ({u_sequencer.group_first_index, u_sequencer.group_distance_base, u_sequencer.group_fill,
                u_sequencer.group_segment, u_sequencer.group_x, u_sequencer.group_locked}))

  // Enables of the existing gates, for the cost of a gate
  logic [LANES:0] existing_enable;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    assign existing_enable[lane] = g_lane[lane].u_lane.lane_clock_enable;
  end
  assign existing_enable[LANES] = u_tracker.loop_clock_enable;

  // Window
  real from_ns;
  real to_ns;

  bit counting;

  // Without a window the bench runs as it would alone, which is how the window is found.
  initial begin
    counting = $value$plusargs("load_count_from_ns=%f", from_ns) != 0;
    if (counting != ($value$plusargs("load_count_to_ns=%f", to_ns) != 0)) begin
      $fatal(1, "load_count: +load_count_from_ns and +load_count_to_ns must be given together");
    end
  end

  // Counting and the hold check
  // The report is made at the first edge past the window and not in a final block,
  // because a $fatal there no longer sets the simulator's exit status.
  longint window_cycles;
  longint enable_cycles [COUNT];
  longint closed_changes [COUNT];
  longint existing_cycles [LANES+1];
  logic [COUNT-1:0]   enable_before;
  logic [VALUE_W-1:0] value_before [COUNT];
  bit started;
  bit reported;

  always @(posedge clk) begin
    if (counting && !reported) begin
      for (int i = 0; i < COUNT; i++) begin
        if (started && !enable_before[i] && value[i] != value_before[i]) begin
          closed_changes[i]++;
        end
        value_before[i] = value[i];
      end
      enable_before = enable;
      started = 1'b1;

      if ($realtime >= from_ns && $realtime < to_ns) begin
        window_cycles++;
        for (int i = 0; i < COUNT; i++) begin
          if (enable[i]) enable_cycles[i]++;
        end
        for (int i = 0; i <= LANES; i++) begin
          if (existing_enable[i]) existing_cycles[i]++;
        end
      end

      if ($realtime >= to_ns) begin
        report();
        reported = 1'b1;
      end
    end
  end

  final begin
    if (counting && !reported) begin
      $display("LOAD_COUNT_ERROR the run ended at %0.3f ns, before the window's end at %0.3f ns", $realtime, to_ns);
    end
  end

  function automatic void report();
    int faults;

    faults = 0;
    $display("LOAD_COUNT window %0.3f %0.3f ns", from_ns, to_ns);
    for (int i = 0; i < COUNT; i++) begin
      $display("LOAD_COUNT %s %0d %0d %0d", name[i], flops[i], enable_cycles[i], window_cycles);
    end
    for (int i = 0; i <= LANES; i++) begin
      $display("LOAD_COUNT_GATE %s %0d %0d", i < LANES ? $sformatf("lane%0d", i) : "tracker",
               existing_cycles[i], window_cycles);
    end
    for (int i = 0; i < COUNT; i++) begin
      if (closed_changes[i] != 0) begin
        $display("LOAD_COUNT_ERROR %s changed at %0d edges where its enable was false", name[i],
                 closed_changes[i]);
        faults++;
      end
    end
    if (window_cycles == 0) begin
      $display("LOAD_COUNT_ERROR no clock edge between %0.3f and %0.3f ns", from_ns, to_ns);
      faults++;
    end
    if (faults != 0) begin
      $fatal(1, "load_count: %0d faults", faults);
    end
  endfunction

endmodule

`undef LOAD_GROUP

bind asrc_slice asrc_load_count u_load_count (
  .clk(clk),
  .reset(reset)
);
