// History write and lane control
//
// Taps are delayed so that each history read lands in the lanes together with its
// coefficient, and the delayed bundle drives the bank ports and the controls of every
// lane. A queued sample beat is written as a read of the word and a merged write in the
// next cycle. The taps are known some cycles ahead, so a write starts only where neither
// of its two cycles meets a tap read of its bank.
module asrc_history_write
  import asrc_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic [1:0]          bank_beat_valid,
  input  logic [1:0][3:0]     bank_beat_group,
  input  logic [1:0][5:0]     bank_beat_slot,
  input  logic [1:0][127:0]   bank_beat_data,
  output logic [1:0]          bank_beat_pop,

  input  logic                tap_valid,
  input  logic [3:0]          tap_group,
  input  logic                tap_slice,
  input  logic                tap_first,
  input  logic                tap_last,
  input  logic [5:0]          tap_sample_index,
  input  logic                tap_sample_valid,
  input  logic                tap_locked,
  input  logic [15:0]         tap_time,

  output logic [1:0]          bank_chip_enable,
  output logic [1:0]          bank_write_enable,
  output logic [1:0][7:0]     bank_address,
  output logic [1:0]          bank_write_half,
  output logic [1:0][127:0]   bank_write_samples,

  output logic                lane_read_slice,
  output logic                lane_read_bank,
  output logic                lane_read_half,
  output logic                lane_sample_valid,
  output logic                lane_first,
  output logic                lane_last,
  output logic                lane_clock_enable,

  output logic                result_meta_valid,
  output logic [3:0]          result_meta_group,
  output logic                result_meta_slice,
  output logic                result_meta_locked,
  output logic [15:0]         result_meta_time
);

  // Stages after the tap issue
  localparam int READ_STAGE = HISTORY_READ_DELAY;
  localparam int OPERAND_STAGE = READ_STAGE + 1;
  localparam int FIRST_STAGE = OPERAND_STAGE + 2;
  localparam int LAST_STAGE = OPERAND_STAGE + 4;
  localparam int RESULT_STAGE = RESULT_LATENCY;

  // Tap delay line, where bit k belongs to the tap issued k cycles ago
  logic [LAST_STAGE-1:1]                valid_delayed;
  logic [FIRST_STAGE:1]                 first_delayed;
  logic [RESULT_STAGE:1]                last_delayed;
  logic [OPERAND_STAGE:1]               read_delayed;
  logic [OPERAND_STAGE:1]               bank_delayed;
  logic [OPERAND_STAGE:1]               half_delayed;
  logic [OPERAND_STAGE:1]               slice_delayed;
  logic [READ_STAGE-1:1][7:0]           address_delayed;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delayed <= '0;
      first_delayed <= '0;
      last_delayed <= '0;
      read_delayed <= '0;
    end else begin
      valid_delayed <= {valid_delayed[LAST_STAGE-2:1], tap_valid};
      first_delayed <= {first_delayed[FIRST_STAGE-1:1], tap_valid & tap_first};
      last_delayed <= {last_delayed[RESULT_STAGE-1:1], tap_valid & tap_last};
      read_delayed <= {read_delayed[OPERAND_STAGE-1:1], tap_valid & tap_sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    bank_delayed <= {bank_delayed[OPERAND_STAGE-1:1], tap_group[0]};
    half_delayed <= {half_delayed[OPERAND_STAGE-1:1], tap_sample_index[0]};
    slice_delayed <= {slice_delayed[OPERAND_STAGE-1:1], tap_slice};
    address_delayed <= {address_delayed[READ_STAGE-2:1], {tap_group[3:1], tap_sample_index[5:1]}};
  end

  // Lane controls
  assign lane_read_slice = slice_delayed[OPERAND_STAGE];
  assign lane_read_bank = bank_delayed[OPERAND_STAGE];
  assign lane_read_half = half_delayed[OPERAND_STAGE];
  assign lane_sample_valid = read_delayed[OPERAND_STAGE];
  assign lane_first = first_delayed[FIRST_STAGE];
  assign lane_last = last_delayed[LAST_STAGE];

  // The lanes capture a tap from its operand stage to its result
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_clock_enable <= 1'b0;
    end else begin
      lane_clock_enable <= |valid_delayed[LAST_STAGE-1:OPERAND_STAGE-1];
    end
  end

  // Bank arbitration between tap reads and sample writes
  logic [1:0] tap_read_next;
  logic [1:0] tap_read_after;
  logic [1:0] write_start;
  logic [1:0] write_reading;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign tap_read_next[bank] = read_delayed[READ_STAGE-1] & (bank_delayed[READ_STAGE-1] == 1'(bank));
    assign tap_read_after[bank] = read_delayed[READ_STAGE-2] & (bank_delayed[READ_STAGE-2] == 1'(bank));
    assign write_start[bank] = bank_beat_valid[bank] & ~tap_read_next[bank] & ~tap_read_after[bank] & ~write_reading[bank];
  end

  assign bank_beat_pop = write_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_reading <= '0;
      bank_chip_enable <= '0;
      bank_write_enable <= '0;
    end else begin
      write_reading <= write_start;
      bank_chip_enable <= tap_read_next | write_start | write_reading;
      bank_write_enable <= write_reading;
    end
  end

  // The address holds through the write cycle
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (tap_read_next[bank]) begin
        bank_address[bank] <= address_delayed[READ_STAGE-1];
      end else if (write_start[bank]) begin
        bank_address[bank] <= {bank_beat_group[bank][3:1], bank_beat_slot[bank][5:1]};
      end
    end
  end

  // Write data of a bank, gated by its write start
  for (genvar bank = 0; bank < 2; bank++) begin : g_write_data
    logic write_clk;

    asrc_clock_gate u_write_gate (
      .clk(clk),
      .enable(reset | write_start[bank]),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (write_start[bank]) begin
        bank_write_half[bank] <= bank_beat_slot[bank][0];
        bank_write_samples[bank] <= bank_beat_data[bank];
      end
    end
  end

  // Result metadata, held from the last tap of a group to its result
  logic meta_clk;

  asrc_clock_gate u_meta_gate (
    .clk(clk),
    .enable(reset | (tap_valid & tap_last)),
    .test_enable(scan_en),
    .gated_clk(meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    if (tap_valid & tap_last) begin
      result_meta_group <= tap_group;
      result_meta_slice <= tap_slice;
      result_meta_locked <= tap_locked;
      result_meta_time <= tap_time;
    end
  end

  assign result_meta_valid = last_delayed[RESULT_STAGE];

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int bank = 0; bank < 2; bank++) begin
        assert (!bank_beat_valid[bank] || (bank_beat_group[bank][0] == 1'(bank)))
          else $error("sample beat queued for the wrong bank");
        assert (!(write_reading[bank] && tap_read_next[bank]))
          else $error("history read during a sample write");
      end
      assert (!(tap_valid && tap_last && (|last_delayed[RESULT_STAGE-1:1])))
        else $error("group result metadata overwritten before use");
    end
  end

endmodule
