// Two-stage synchronizer for the asynchronous reset pin
//
// The kit has no scan flop with an asynchronous clear, so the pin is sampled
// like data and the block resets synchronously. In scan mode the pin drives
// the internal reset directly, so the tester controls it.
module asrc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  assign reset = scan_mode ? ~rst_n : ~stage2_n;

endmodule
