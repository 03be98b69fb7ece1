// Small full-scan block with an SRAM test collar and a two-bit accumulator whose bits share
// a scan-enable buffer, for the pattern generator's self-test. acc[1] reads t0, the cell
// behind it on its chain, so its SE stuck-at-0 is a loop fault.
module collar (clk, rst_n, scan_mode, scan_en, a, b, y, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input a;
  input b;
  output y;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire clk_buf, shadow_clk, se_buf, se_acc;
  wire p0_qn, p1_qn, acc0_qn, acc1_qn, t0_qn, t1_qn, t2_qn, t3_qn, sum0, half1, carry1, sum1, next1, t0_next;
  wire shadow_qn, shadow_q, select_n, read_data, macro_data, write_data, folded, d0_qn, d1_qn, d1_next;

  // clock and scan enable
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_buf));
  BUFx2_ASAP7_75t_R sebuf_0 (.A(scan_en), .Y(se_buf));
  BUFx2_ASAP7_75t_R sebuf_1 (.A(se_buf), .Y(se_acc));
  ICGx1_ASAP7_75t_R \u_wrap.u_collar_gate  (.ENA(scan_mode), .SE(se_buf), .CLK(clk_buf), .GCLK(shadow_clk));

  // chain 0: two operand bits, the accumulator with acc[0] and acc[1] on one SE buffer, and t0 to t3
  SDFHx1_ASAP7_75t_R \u_mac.p0  (.CLK(clk_buf), .D(a), .SE(se_buf), .SI(scan_in[0]), .QN(p0_qn));
  SDFHx1_ASAP7_75t_R \u_mac.p1  (.CLK(clk_buf), .D(b), .SE(se_buf), .SI(p0_qn), .QN(p1_qn));
  SDFHx1_ASAP7_75t_R \u_mac.acc0  (.CLK(clk_buf), .D(sum0), .SE(se_acc), .SI(p1_qn), .QN(acc0_qn));
  SDFHx1_ASAP7_75t_R \u_mac.acc1  (.CLK(clk_buf), .D(next1), .SE(se_acc), .SI(acc0_qn), .QN(acc1_qn));
  SDFHx1_ASAP7_75t_R \u_mac.t0  (.CLK(clk_buf), .D(t0_next), .SE(se_buf), .SI(acc1_qn), .QN(t0_qn));
  SDFHx1_ASAP7_75t_R \u_mac.t1  (.CLK(clk_buf), .D(a), .SE(se_buf), .SI(t0_qn), .QN(t1_qn));
  SDFHx1_ASAP7_75t_R \u_mac.t2  (.CLK(clk_buf), .D(b), .SE(se_buf), .SI(t1_qn), .QN(t2_qn));
  SDFHx1_ASAP7_75t_R \u_mac.t3  (.CLK(clk_buf), .D(t2_qn), .SE(se_buf), .SI(t2_qn), .QN(t3_qn));
  BUFx2_ASAP7_75t_R \u_mac.out_buf  (.A(t3_qn), .Y(scan_out[0]));

  // accumulate on the outputs' complements: acc + p, two bits
  XOR2xp5_ASAP7_75t_R \u_mac.g1  (.A(acc0_qn), .B(p0_qn), .Y(sum0));
  XOR2xp5_ASAP7_75t_R \u_mac.g2  (.A(acc1_qn), .B(p1_qn), .Y(half1));
  NOR2xp33_ASAP7_75t_R \u_mac.g3  (.A(acc0_qn), .B(p0_qn), .Y(carry1));
  XOR2xp5_ASAP7_75t_R \u_mac.g4  (.A(half1), .B(carry1), .Y(sum1));
  XOR2xp5_ASAP7_75t_R \u_mac.g7  (.A(sum1), .B(t0_qn), .Y(next1));
  XOR2xp5_ASAP7_75t_R \u_mac.g8  (.A(acc1_qn), .B(b), .Y(t0_next));

  // chain 1: the collar's shadow bit, then the read data register and one after it
  SDFHx1_ASAP7_75t_R \u_wrap.shadow  (.CLK(shadow_clk), .D(folded), .SE(se_buf), .SI(scan_in[1]), .QN(shadow_qn));
  SDFHx1_ASAP7_75t_R \u_mac.d0  (.CLK(clk_buf), .D(read_data), .SE(se_buf), .SI(shadow_qn), .QN(d0_qn));
  SDFHx1_ASAP7_75t_R \u_mac.d1  (.CLK(clk_buf), .D(d1_next), .SE(se_buf), .SI(d0_qn), .QN(d1_qn));
  BUFx2_ASAP7_75t_R \u_mac.out_buf1  (.A(d1_qn), .Y(scan_out[1]));

  // collar: read data from the shadow bit with scan_mode at 1, from the macro at 0
  INVx1_ASAP7_75t_R \u_wrap.select_inv  (.A(scan_mode), .Y(select_n));
  INVx1_ASAP7_75t_R \u_wrap.shadow_inv  (.A(shadow_qn), .Y(shadow_q));
  AO22x1_ASAP7_75t_R \u_wrap.read_mux  (.A1(macro_data), .A2(select_n), .B1(shadow_q), .B2(scan_mode), .Y(read_data));

  // merged write word, which follows the read data, and its fold with the address
  XOR2xp5_ASAP7_75t_R \u_wrap.merge  (.A(read_data), .B(b), .Y(write_data));
  XOR2xp5_ASAP7_75t_R \u_wrap.fold  (.A(write_data), .B(a), .Y(folded));
  fakeram7_256x32 \u_wrap.u_macro  (.clk(clk_buf), .rd_out({macro_data}), .wd_in({write_data}), .addr_in({a}),
    .we_in(b), .ce_in(rst_n));

  XOR2xp5_ASAP7_75t_R \u_mac.g5  (.A(d0_qn), .B(a), .Y(d1_next));
  XOR2xp5_ASAP7_75t_R \u_mac.g6  (.A(acc1_qn), .B(d1_qn), .Y(y));
endmodule
