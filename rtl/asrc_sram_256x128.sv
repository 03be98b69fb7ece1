// Kernel store: one 256x128 single-port macro of the kit, with its test collar
//
// The collar is the history bank's (asrc_sram_256x32): a shadow register of the write
// data with the address, chip enable and write enable folded into its low bits, read
// instead of the macro with scan_mode at 1, and clocked only in test mode.
module asrc_sram_256x128 (
  input  logic         clk,
  input  logic         shadow_clk,
  input  logic         scan_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_read_data;

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_read_data)
  );

  // Shadow register: write data bits 7:0 carry the address, bit 8 the chip enable and
  // bit 9 the write enable
  logic [127:0] folded;
  logic [127:0] shadow;

  assign folded = {write_data[127:10], write_data[9] ^ write_enable, write_data[8] ^ chip_enable, write_data[7:0] ^ address};

  always_ff @(posedge shadow_clk) begin
    shadow <= folded;
  end

  // Read data
  assign read_data = scan_mode ? shadow : macro_read_data;

endmodule
