// Small full-scan block for the pattern generator's self-test: two chains of three
// and four flops, a clock gate, a tie cell, a scan_mode term and one SRAM.
module small (clk, rst_n, scan_mode, scan_en, a, b, y, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input a;
  input b;
  output y;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire q5, q6, n7, clk_buf, gclk, se_buf, low, q0, q1, q2, q3, q4, n1, n2, n3, n4, n5, n6, na, dead, rd0, rd0_buf, addr0;

  // clock and scan enable
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_buf));
  BUFx2_ASAP7_75t_R sebuf_0 (.A(scan_en), .Y(se_buf));
  ICGx1_ASAP7_75t_R \u_core.u_gate  (.ENA(a), .SE(se_buf), .CLK(clk_buf), .GCLK(gclk));
  TIELOx1_ASAP7_75t_R \u_core.tie_low  (.L(low));

  // chain 0
  SDFHx1_ASAP7_75t_R \u_core.f0  (.CLK(clk_buf), .D(n2), .SE(se_buf), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R \u_core.f1  (.CLK(clk_buf), .D(n1), .SE(se_buf), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R \u_core.f2  (.CLK(clk_buf), .D(n3), .SE(se_buf), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_R \u_core.out_buf  (.A(q2), .Y(scan_out[0]));

  // chain 1, behind the clock gate
  SDFHx1_ASAP7_75t_R \u_mem.f3  (.CLK(gclk), .D(dead), .SE(se_buf), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_R \u_mem.f5  (.CLK(gclk), .D(n7), .SE(se_buf), .SI(q3), .QN(q5));
  SDFHx1_ASAP7_75t_R \u_mem.f6  (.CLK(gclk), .D(q5), .SE(se_buf), .SI(q5), .QN(q6));
  SDFHx1_ASAP7_75t_R \u_mem.f4  (.CLK(gclk), .D(rd0_buf), .SE(se_buf), .SI(q6), .QN(scan_out[1]));

  // logic
  NAND2xp33_ASAP7_75t_R \u_core.g1  (.A(a), .B(q0), .Y(n1));
  NOR2xp33_ASAP7_75t_R \u_core.g2  (.A(b), .B(q1), .Y(n4));
  AND2x2_ASAP7_75t_R \u_core.g3  (.A(rst_n), .B(n4), .Y(n2));
  XOR2xp5_ASAP7_75t_R \u_core.g4  (.A(q2), .B(n1), .Y(y));
  NOR2xp33_ASAP7_75t_R \u_core.g5  (.A(scan_mode), .B(q3), .Y(n5));
  INVx1_ASAP7_75t_R \u_core.g6  (.A(a), .Y(na));
  AND2x2_ASAP7_75t_R \u_core.g7  (.A(a), .B(na), .Y(n6));
  NOR2xp33_ASAP7_75t_R \u_core.g8  (.A(n5), .B(n6), .Y(n3));
  AND2x2_ASAP7_75t_R \u_mem.g9  (.A(low), .B(b), .Y(dead));
  BUFx2_ASAP7_75t_R \u_mem.rd_buf  (.A(rd0), .Y(rd0_buf));
  AND2x2_ASAP7_75t_R \u_mem.g10  (.A(a), .B(b), .Y(addr0));
  XOR2xp5_ASAP7_75t_R \u_mem.g11  (.A(q6), .B(b), .Y(n7));

  fakeram7_256x32 \u_mem.u_macro  (.clk(clk_buf), .rd_out({rd0}), .addr_in({addr0}), .we_in(low), .ce_in(low));
endmodule
