module kdbf_pc_mult (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               product_enable,
  input  logic               combine_enable,
  input  logic signed [15:0] sample_re,
  input  logic signed [15:0] sample_im,
  input  logic signed [16:0] sample_sum,
  input  logic signed [15:0] tap_re,
  input  logic signed [16:0] tap_sum,
  input  logic signed [16:0] tap_difference,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  logic               product_clk;
  logic               combine_clk;
  logic signed [32:0] common;
  // a(d-c) stays below 2^31 in magnitude, so it is held in 32 bits
  logic signed [31:0] im_term;
  logic signed [32:0] re_term;

  // three real products c(a+b), a(d-c) and b(c+d)
  kdbf_clock_gate u_product_gate (
    .clk,
    .enable  (product_enable),
    .scan_en,
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    common <= tap_re * sample_sum;
    im_term <= sample_re * tap_difference;
    re_term <= sample_im * tap_sum;
  end

  // complex combine: re = ac - bd, im = ad + bc
  kdbf_clock_gate u_combine_gate (
    .clk,
    .enable  (combine_enable),
    .scan_en,
    .gclk    (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    product_re <= common - re_term;
    product_im <= common + im_term;
  end

endmodule
