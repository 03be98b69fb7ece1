// Input framer: input register, kind decode and the two sample queues
//
// Beats enter a head register with one skid entry behind it, so in_ready is a register
// output. A sample beat is handled in its first cycle in the framer, unless it waits behind
// a write or read: a beat of an enabled group then takes the next ring slot of its group,
// and one of a disabled group is dropped. Beats leave the head in order, a kept sample into
// the queue of its bank (group bit 0) once it has room, and a write or read into the
// configuration unit when it is ready. The framer keeps each group's write count, fill,
// newest timestamp and seen flag, which the tracker takes as a snapshot at each strobe.
module asrc_framer
  import asrc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          port_quiet,

  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [1:0]                    in_kind,
  input  logic [3:0]                    in_group,
  input  logic [15:0]                   in_timestamp,
  input  logic [127:0]                  in_data,

  input  logic [GROUPS-1:0]             group_enable,

  output logic [1:0]                    bank_beat_valid,
  output logic [1:0][3:0]               bank_beat_group,
  output logic [1:0][5:0]               bank_beat_slot,
  output logic [1:0][127:0]             bank_beat_data,
  input  logic [1:0]                    bank_beat_pop,

  output logic                          cfg_valid,
  output logic                          cfg_write,
  output logic [15:0]                   cfg_address,
  output logic [3:0]                    cfg_group,
  output logic [127:0]                  cfg_data,
  input  logic                          cfg_ready,
  output logic                          reserved_event,

  output logic [GROUPS-1:0][5:0]        group_write_count,
  output logic [GROUPS-1:0][6:0]        group_fill,
  output logic [GROUPS-1:0][15:0]       group_newest_time,
  output logic [GROUPS-1:0]             group_seen,
  input  logic                          snapshot_take
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [6:0] FILL_MAX = 7'(RING);

  logic [GROUPS-1:0][6:0] fill;

  // Head and skid registers
  logic         head_valid;
  logic [1:0]   head_kind;
  logic [3:0]   head_group;
  logic [15:0]  head_timestamp;
  logic [127:0] head_data;
  logic         skid_valid;
  logic [1:0]   skid_kind;
  logic [3:0]   skid_group;
  logic [15:0]  skid_timestamp;
  logic [127:0] skid_data;
  logic         transfer;
  logic         head_take;
  logic         head_free;

  // Samples already handled, with their outcome
  logic         head_handled;
  logic         head_keep;
  logic [5:0]   head_slot;
  logic         skid_handled;
  logic         skid_keep;
  logic [5:0]   skid_slot;

  // Decode of the head beat
  logic         head_sample;
  logic         head_keep_now;
  logic [5:0]   head_slot_now;
  logic         head_bank;
  logic         head_push;
  logic [1:0]   queue_full;

  // The sample handled in this cycle
  logic         head_new;
  logic         skid_new;
  logic [3:0]   handle_group;
  logic [15:0]  handle_timestamp;
  logic         sample_accept;

  assign in_ready = !skid_valid && !port_quiet;
  assign transfer = in_valid && in_ready;

  always_comb begin
    case (head_kind)
      KIND_SAMPLE: head_take = !head_keep_now || !queue_full[head_bank];
      KIND_WRITE, KIND_READ: head_take = cfg_ready;
      default: head_take = 1'b1;
    endcase
  end

  assign head_free = !head_valid || head_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid || transfer;
      skid_valid <= 1'b0;
    end else if (transfer) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head_kind <= skid_kind;
        head_group <= skid_group;
        head_timestamp <= skid_timestamp;
        head_data <= skid_data;
      end else begin
        head_kind <= in_kind;
        head_group <= in_group;
        head_timestamp <= in_timestamp;
        head_data <= in_data;
      end
    end
  end

  // The skid entry loads only on a transfer; its gate enable starts at in_valid
  logic skid_clk;

  asrc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(reset || transfer),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (transfer) begin
      skid_kind <= in_kind;
      skid_group <= in_group;
      skid_timestamp <= in_timestamp;
      skid_data <= in_data;
    end
  end

  // Sample handling. A sample that reaches the head is handled at once. One that lands in
  // the skid entry behind a held sample is handled there, so that a full queue never keeps
  // a sample out of the next snapshot; behind a write or read it waits for the head. At
  // most one beat arrives per cycle, so at most one is handled.
  assign head_sample = head_valid && head_kind == KIND_SAMPLE;
  assign head_new = head_sample && !head_handled;
  assign skid_new = skid_valid && !skid_handled && skid_kind == KIND_SAMPLE && head_sample;
  assign handle_group = skid_new ? skid_group : head_group;
  assign handle_timestamp = skid_new ? skid_timestamp : head_timestamp;
  assign sample_accept = (head_new || skid_new) && group_enable[handle_group];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_handled <= 1'b0;
      skid_handled <= 1'b0;
    end else begin
      if (head_free) begin
        head_handled <= skid_valid && (skid_handled || skid_new);
        head_keep <= skid_new ? sample_accept : skid_keep;
        head_slot <= skid_new ? group_write_count[skid_group] : skid_slot;
      end else if (head_new) begin
        head_handled <= 1'b1;
        head_keep <= sample_accept;
        head_slot <= group_write_count[head_group];
      end

      if (transfer) begin
        skid_handled <= 1'b0;
      end else if (skid_new) begin
        skid_handled <= 1'b1;
        skid_keep <= sample_accept;
        skid_slot <= group_write_count[skid_group];
      end
    end
  end

  assign head_keep_now = head_handled ? head_keep : group_enable[head_group];
  assign head_slot_now = head_handled ? head_slot : group_write_count[head_group];
  assign head_bank = head_group[0];
  assign head_push = head_sample && head_keep_now && !queue_full[head_bank];

  assign cfg_valid = head_valid && (head_kind == KIND_WRITE || head_kind == KIND_READ);
  assign cfg_write = head_kind == KIND_WRITE;
  assign cfg_address = head_timestamp;
  assign cfg_group = head_group;
  assign cfg_data = head_data;

  assign reserved_event = head_valid && head_kind == KIND_RESERVED;

  // Sample queues, one per bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_queue
    logic [QUEUE_DEPTH-1:0][2:0]   entry_group_high;
    logic [QUEUE_DEPTH-1:0][5:0]   entry_slot;
    logic [QUEUE_DEPTH-1:0][127:0] entry_data;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;
    logic       push;
    logic       pop;

    assign push = head_push && head_bank == 1'(bank);
    assign pop = bank_beat_pop[bank];

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        count <= 3'd0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 2'd1;
        end
        count <= count + 3'(push) - 3'(pop);
      end
    end

    // One gate per entry, open in the cycle that writes it
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic entry_write;
      logic entry_clk;

      assign entry_write = push && write_pointer == 2'(entry);

      asrc_clock_gate u_entry_gate (
        .clk(clk),
        .enable(reset || entry_write),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (entry_write) begin
          entry_group_high[entry] <= head_group[3:1];
          entry_slot[entry] <= head_slot_now;
          entry_data[entry] <= head_data;
        end
      end
    end

    assign queue_full[bank] = count == 3'(QUEUE_DEPTH);
    assign bank_beat_valid[bank] = count != 3'd0;
    // The queue's bank is the group's low bit, so only the upper bits are stored
    assign bank_beat_group[bank] = {entry_group_high[read_pointer], 1'(bank)};
    assign bank_beat_slot[bank] = entry_slot[read_pointer];
    assign bank_beat_data[bank] = entry_data[read_pointer];

    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pop && count == 3'd0));
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(head_new && skid_valid && !skid_handled));

  // Sample state per group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group_state
    logic accept_here;
    logic state_change;
    logic state_clk;

    assign accept_here = sample_accept && handle_group == 4'(g);

    // The state changes only on an acceptance, a snapshot or the clear of a disabled group
    assign state_change = accept_here || snapshot_take || (!group_enable[g] && fill[g] != 7'd0);

    asrc_clock_gate u_state_gate (
      .clk(clk),
      .enable(reset || state_change),
      .test_enable(scan_en),
      .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (reset) begin
        group_write_count[g] <= 6'd0;
        fill[g] <= 7'd0;
        group_newest_time[g] <= 16'd0;
        group_seen[g] <= 1'b0;
      end else begin
        if (accept_here) begin
          group_write_count[g] <= group_write_count[g] + 6'd1;
          group_newest_time[g] <= handle_timestamp;
          if (fill[g] != FILL_MAX) begin
            fill[g] <= fill[g] + 7'd1;
          end
        end
        if (!group_enable[g]) begin
          fill[g] <= 7'd0;
        end

        // An acceptance in the snapshot cycle is left for the next snapshot
        group_seen[g] <= accept_here || (group_seen[g] && !snapshot_take);
      end
    end

    // The fill register clears one cycle after the enable does, so a snapshot in that
    // cycle gets the masked value.
    assign group_fill[g] = group_enable[g] ? fill[g] : 7'd0;
  end

endmodule
