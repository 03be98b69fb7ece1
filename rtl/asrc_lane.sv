// MAC lane
//
// Each channel slice of the lane keeps the last 64 samples of its channel in every group,
// two samples to a word, in an even and an odd bank. A sample write reads the word and
// writes it back in the next cycle with the new half merged in, because the macros have no
// write mask. A tap selects one half of the word it read, multiplies it with the broadcast
// coefficient in two stages and accumulates the product. After the last tap the sum is
// rounded into the slice's result register.
module asrc_lane
  import asrc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                             clk,
  input  logic                             scan_mode,
  input  logic                             scan_en,
  input  logic                             lane_clock_enable,

  input  logic [1:0]                       bank_chip_enable,
  input  logic [1:0]                       bank_write_enable,
  input  logic [1:0][7:0]                  bank_address,
  input  logic [1:0]                       bank_write_half,
  input  logic [1:0][127:0]                bank_write_samples,

  input  logic                             lane_read_slice,
  input  logic                             lane_read_bank,
  input  logic                             lane_read_half,
  input  logic                             lane_sample_valid,
  input  logic                             lane_first,
  input  logic                             lane_last,

  input  logic [COEF_W-1:0]                coef,
  output logic [SLICES-1:0][SAMPLE_W-1:0]  result
);

  // Test collars of the banks: their shadow registers clock only in test mode, shifting
  // with scan_en and capturing with scan_mode
  logic shadow_clk;

  asrc_clock_gate u_collar_gate (
    .clk(clk),
    .enable(scan_mode),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  // History banks
  logic [SLICES-1:0][1:0][31:0] read_word;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int CHANNEL = LANE + slice * LANES;

    logic [1:0][15:0] new_sample;
    logic [1:0][31:0] merged_word;

    for (genvar bank = 0; bank < 2; bank++) begin : g_merge
      assign new_sample[bank] = bank_write_samples[bank][SAMPLE_W * CHANNEL +: SAMPLE_W];
      assign merged_word[bank] = bank_write_half[bank] ? {new_sample[bank], read_word[slice][bank][15:0]} : {read_word[slice][bank][31:16], new_sample[bank]};
    end

    asrc_sram_256x32 u_even (
      .clk(clk),
      .shadow_clk(shadow_clk),
      .scan_mode(scan_mode),
      .chip_enable(bank_chip_enable[0]),
      .write_enable(bank_write_enable[0]),
      .address(bank_address[0]),
      .write_data(merged_word[0]),
      .read_data(read_word[slice][0])
    );

    asrc_sram_256x32 u_odd (
      .clk(clk),
      .shadow_clk(shadow_clk),
      .scan_mode(scan_mode),
      .chip_enable(bank_chip_enable[1]),
      .write_enable(bank_write_enable[1]),
      .address(bank_address[1]),
      .write_data(merged_word[1]),
      .read_data(read_word[slice][1])
    );
  end

  // Read word of the tap
  logic [31:0] tap_word;

  if (SLICES == 1) begin : g_single_slice
    logic unused_slice;

    assign unused_slice = lane_read_slice;
    assign tap_word = read_word[0][lane_read_bank];
  end else begin : g_two_slices
    assign tap_word = read_word[lane_read_slice][lane_read_bank];
  end

  // Half select and zeroing
  logic [SAMPLE_W-1:0] tap_sample;

  assign tap_sample = !lane_sample_valid ? '0 : lane_read_half ? tap_word[31:16] : tap_word[15:0];

  // MAC registers run only while a tap is in the lane
  logic gated_clk;

  asrc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(lane_clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Operands
  logic signed [SAMPLE_W-1:0] sample_operand;
  logic signed [COEF_W-1:0]   coef_operand;

  always_ff @(posedge gated_clk) begin
    sample_operand <= tap_sample;
    coef_operand <= coef;
  end

  // Multiply, first stage, by upper and lower byte of the sample
  logic signed [27:0] upper_product;
  logic signed [27:0] lower_product;

  always_ff @(posedge gated_clk) begin
    upper_product <= $signed(sample_operand[15:8]) * coef_operand;
    lower_product <= {{8{coef_operand[COEF_W-1]}}, coef_operand} * 28'(sample_operand[7:0]);
  end

  // Multiply, second stage. The clear of the first tap is registered here, so the
  // accumulator loop does not wait for the control broadcast.
  logic signed [35:0] product;
  logic               clear_feedback;

  always_ff @(posedge gated_clk) begin
    product <= {upper_product, 8'd0} + 36'(lower_product);
    clear_feedback <= lane_first;
  end

  // Accumulate, with zero as the feedback operand at the first tap
  logic signed [ACC_W-1:0] accumulator;
  logic signed [ACC_W-1:0] feedback;

  assign feedback = clear_feedback ? '0 : accumulator;

  always_ff @(posedge gated_clk) begin
    accumulator <= feedback + ACC_W'(product);
  end

  // Round half up and saturate to 16 bits. Only the full-scale sum 2^39 (every product
  // 2^34) overflows the 40 bits, and it wraps to -2^39, which no true sum reaches, so that
  // value saturates high.
  logic signed [22:0] rounded;
  logic [SAMPLE_W-1:0] saturated;
  logic               wrapped;

  assign rounded = {accumulator[39], accumulator[39:18]} + 23'(accumulator[17]);
  assign wrapped = accumulator == {1'b1, {(ACC_W - 1){1'b0}}};

  always_comb begin
    if (wrapped) begin
      saturated = 16'h7FFF;
    end else if (rounded > 23'sd32767) begin
      saturated = 16'h7FFF;
    end else if (rounded < -23'sd32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  // Results
  if (SLICES == 1) begin : g_single_result
    always_ff @(posedge gated_clk) begin
      if (lane_last) begin
        result[0] <= saturated;
      end
    end
  end else begin : g_slice_results
    logic [3:0] slice_delayed;

    always_ff @(posedge gated_clk) begin
      slice_delayed <= {slice_delayed[2:0], lane_read_slice};
    end

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_result
      always_ff @(posedge gated_clk) begin
        if (lane_last && (slice_delayed[3] == 1'(slice))) begin
          result[slice] <= saturated;
        end
      end
    end
  end

endmodule
