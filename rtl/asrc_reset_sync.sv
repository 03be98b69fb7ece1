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

  // Scan bypass as one kit cell. Written as a mux, synthesis adds the
  // consensus term ~rst_n & ~stage2_n, which case analysis on scan_mode
  // cannot cut, and the raw pin then reaches every reset in functional mode.
  AO22x1_ASAP7_75t_L u_bypass (
    .A1(scan_mode),
    .A2(~rst_n),
    .B1(~scan_mode),
    .B2(~stage2_n),
    .Y(reset)
  );

endmodule
