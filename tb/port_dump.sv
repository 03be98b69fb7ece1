// Port activity of the workload for the layout stages. Bound into the testbench, it
// writes the ports of asrc_slice (and its top-level nets) to a VCD file when
// +port_vcd=FILE is given: from +port_vcd_from_ns (the workload's second instant,
// 1,527 ns, where sign-off's power window starts) for +port_vcd_ns (2,048 cycles at
// 0.98 ns, the most that the layout stages' power test plays). Without the plusarg it does
// nothing, so the sign-off bench is unchanged.
module port_dump;
  string file;
  real from_ns;
  real length_ns;

  initial begin
    if ($value$plusargs("port_vcd=%s", file)) begin
      if (!$value$plusargs("port_vcd_from_ns=%f", from_ns)) from_ns = 1527.0;
      if (!$value$plusargs("port_vcd_ns=%f", length_ns)) length_ns = 2007.04;
      #(from_ns);
      $dumpfile(file);
      $dumpvars(1, asrc_slice_tb.dut);
      #(length_ns);
      $dumpoff;
    end
  end
endmodule

bind asrc_slice_tb port_dump u_port_dump();
