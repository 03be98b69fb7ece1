// History bank: one 256x32 single-port macro of the kit, with its test collar
//
// The collar makes the macro's pins testable with the macro as a black box. The
// shadow register captures the write data, with the address, chip enable and write
// enable folded into its low bits, so that a stuck-at on any input pin of the macro
// changes a captured bit. With scan_mode at 1 the read data is the shadow register;
// with scan_mode at 0 it is the macro's, and the shadow register's clock, gated by
// scan_mode, never runs. The register stands between the wrapper's inputs and its
// read data, so no mode has a combinational path from one to the other.
module asrc_sram_256x32 (
  input  logic        clk,
  input  logic        shadow_clk,
  input  logic        scan_mode,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_read_data)
  );

  // Shadow register: write data bits 7:0 carry the address, bit 8 the chip enable and
  // bit 9 the write enable
  logic [31:0] folded;
  logic [31:0] shadow;

  assign folded = {write_data[31:10], write_data[9] ^ write_enable, write_data[8] ^ chip_enable, write_data[7:0] ^ address};

  always_ff @(posedge shadow_clk) begin
    shadow <= folded;
  end

  // Read data
  assign read_data = scan_mode ? shadow : macro_read_data;

endmodule
