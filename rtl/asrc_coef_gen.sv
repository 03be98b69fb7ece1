// Coefficient generator
//
// Each tap reads one segment word of its kernel and evaluates the segment's cubic at
// the tap's abscissa by Horner's rule, one coefficient per cycle. Each of the three
// multiply-adds takes two stages. The first forms the products of y with the upper and
// the lower six bits of x, adding the next coefficient to the upper one, and the second
// adds the two. Coefficient loads go into the shadow kernel, which no tap reads.
module asrc_coef_gen
  import asrc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_mode,
  input  logic              scan_en,

  input  logic              tap_valid,
  input  logic [4:0]        tap_index,
  input  logic [2:0]        tap_segment,
  input  logic [11:0]       tap_x,
  input  logic              tap_kernel_sel,

  input  logic              kernel_active,
  input  logic              coef_load_valid,
  input  logic [7:0]        coef_load_address,
  input  logic [127:0]      coef_load_data,

  output logic [COEF_W-1:0] coef
);

  // Upper partial sum y * x[11:6] + 64 c, modulo 2^38
  function automatic logic [37:0] upper_sum(input logic [31:0] y, input logic [5:0] x_upper, input logic [31:0] c);
    logic [37:0] product;
    product = {{6{y[31]}}, y} * 38'(x_upper);
    return product + {c, 6'b0};
  endfunction

  // Lower partial product floor(y * x[5:0] / 64), which fits 32 bits
  function automatic logic [31:0] lower_part(input logic [31:0] y, input logic [5:0] x_lower);
    logic [37:0] product;
    product = {{6{y[31]}}, y} * 38'(x_lower);
    return 32'(product >> 6);
  endfunction

  // Horner step floor(y * x / 4096) + c, modulo 2^32
  function automatic logic [31:0] step_sum(input logic [37:0] upper, input logic [31:0] lower);
    logic [37:0] sum;
    sum = upper + {{6{lower[31]}}, lower};
    return 32'(sum >> 6);
  endfunction

  // Last Horner step, bits 31 to 11 only, which the rounding needs
  function automatic logic [20:0] last_sum(input logic [37:0] upper, input logic [31:0] lower);
    logic [37:0] sum;
    sum = upper + {{6{lower[31]}}, lower};
    return 21'(sum >> 17);
  endfunction

  // Test collars of both kernel stores, clocked only in test mode
  logic shadow_clk;

  asrc_clock_gate u_collar_gate (
    .clk(clk),
    .enable(scan_mode),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  // Kernel stores
  logic [7:0]       tap_address;
  logic [1:0]       kernel_read;
  logic [1:0]       kernel_load;
  logic [1:0][7:0]  kernel_address;
  logic [1:0][127:0] kernel_word;

  assign tap_address = {tap_index, tap_segment};

  assign kernel_read[0] = tap_valid & ~tap_kernel_sel;
  assign kernel_read[1] = tap_valid & tap_kernel_sel;
  assign kernel_load[0] = coef_load_valid & kernel_active;
  assign kernel_load[1] = coef_load_valid & ~kernel_active;

  assign kernel_address[0] = kernel_load[0] ? coef_load_address : tap_address;
  assign kernel_address[1] = kernel_load[1] ? coef_load_address : tap_address;

  asrc_sram_256x128 u_kernel_a (
    .clk(clk),
    .shadow_clk(shadow_clk),
    .scan_mode(scan_mode),
    .chip_enable(kernel_read[0] | kernel_load[0]),
    .write_enable(kernel_load[0]),
    .address(kernel_address[0]),
    .write_data(coef_load_data),
    .read_data(kernel_word[0])
  );

  asrc_sram_256x128 u_kernel_b (
    .clk(clk),
    .shadow_clk(shadow_clk),
    .scan_mode(scan_mode),
    .chip_enable(kernel_read[1] | kernel_load[1]),
    .write_enable(kernel_load[1]),
    .address(kernel_address[1]),
    .write_data(coef_load_data),
    .read_data(kernel_word[1])
  );

  // Segment word and abscissa
  logic             read_kernel;
  logic [127:0]     word;
  logic [6:1][11:0] x_delayed;

  always_ff @(posedge clk) begin
    read_kernel <= tap_kernel_sel;
    word <= read_kernel ? kernel_word[1] : kernel_word[0];
    x_delayed <= {x_delayed[5:1], tap_x};
  end

  // Cubic term, y2 = (c3 x >>> 12) + c2
  logic [37:0] cubic_upper;
  logic [31:0] cubic_lower;
  logic [31:0] cubic_c1;
  logic [31:0] cubic_c0;
  logic [31:0] y2;
  logic [31:0] y2_c1;
  logic [31:0] y2_c0;

  always_ff @(posedge clk) begin
    cubic_upper <= upper_sum(word[127:96], x_delayed[2][11:6], word[95:64]);
    cubic_lower <= lower_part(word[127:96], x_delayed[2][5:0]);
    cubic_c1 <= word[63:32];
    cubic_c0 <= word[31:0];
    y2 <= step_sum(cubic_upper, cubic_lower);
    y2_c1 <= cubic_c1;
    y2_c0 <= cubic_c0;
  end

  // Quadratic term, y1 = (y2 x >>> 12) + c1
  logic [37:0] square_upper;
  logic [31:0] square_lower;
  logic [31:0] square_c0;
  logic [31:0] y1;
  logic [31:0] y1_c0;

  always_ff @(posedge clk) begin
    square_upper <= upper_sum(y2, x_delayed[4][11:6], y2_c1);
    square_lower <= lower_part(y2, x_delayed[4][5:0]);
    square_c0 <= y2_c0;
    y1 <= step_sum(square_upper, square_lower);
    y1_c0 <= square_c0;
  end

  // Linear term, y0 = (y1 x >>> 12) + c0, kept from bit 11 up
  logic [37:0] linear_upper;
  logic [31:0] linear_lower;
  logic [31:11] y0;

  always_ff @(posedge clk) begin
    linear_upper <= upper_sum(y1, x_delayed[6][11:6], y1_c0);
    linear_lower <= lower_part(y1, x_delayed[6][5:0]);
    y0 <= last_sum(linear_upper, linear_lower);
  end

  // Round half up to 20 bits. Only the positive end can overflow.
  logic [20:0] rounded;

  assign rounded = {y0[31], y0[31:12]} + {20'd0, y0[11]};

  always_ff @(posedge clk) begin
    if (rounded[20:19] == 2'b01) begin
      coef <= {1'b0, {(COEF_W - 1){1'b1}}};
    end else begin
      coef <= rounded[19:0];
    end
  end

  // Loads and tap reads never meet in one kernel
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(coef_load_valid && tap_valid && (tap_kernel_sel != kernel_active)))
        else $error("coefficient load into the kernel that a tap reads");
    end
  end

endmodule
