// Pass-through bus of the neighbouring block: two register stages
module asrc_pass_through (
  input  logic         clk,
  input  logic         port_quiet,

  input  logic         pass_in_valid,
  input  logic [255:0] pass_in_data,
  output logic         pass_out_valid,
  output logic [255:0] pass_out_data
);

  logic         first_valid;
  logic         second_valid;
  logic [255:0] first_data;
  logic [255:0] second_data;

  // Valid stages clear while the ports are closed, which covers the reset
  always_ff @(posedge clk) begin
    if (port_quiet) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= pass_in_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_data <= pass_in_data;
    second_data <= first_data;
  end

  // The last stage still holds a beat in the first closed cycle
  assign pass_out_valid = second_valid & ~port_quiet;
  assign pass_out_data = second_data;

endmodule
