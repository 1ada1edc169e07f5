module kdbf_pc_mult (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               partial_enable,
  input  logic               combine_enable,
  input  logic [31:0]        sample,
  input  logic [31:0]        coefficient,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  logic               partial_clk;
  logic               combine_clk;
  logic signed [15:0] coefficient_re;
  logic signed [15:0] coefficient_im;
  logic signed [7:0]  sample_re_high;
  logic signed [7:0]  sample_im_high;
  logic signed [8:0]  sample_re_low;
  logic signed [8:0]  sample_im_low;
  logic signed [23:0] re_re_high;
  logic signed [23:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [23:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [23:0] re_im_low;
  logic signed [23:0] im_re_high;
  logic signed [23:0] im_re_low;

  assign coefficient_re = coefficient[15:0];
  assign coefficient_im = coefficient[31:16];

  // the low byte of a sample is unsigned, so it gets a zero sign bit
  assign sample_re_high = sample[15:8];
  assign sample_re_low = {1'b0, sample[7:0]};
  assign sample_im_high = sample[31:24];
  assign sample_im_low = {1'b0, sample[23:16]};

  // 16x8 partial products
  kdbf_clock_gate u_partial_gate (
    .clk,
    .enable  (partial_enable),
    .scan_en,
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    re_re_high <= coefficient_re * sample_re_high;
    re_re_low <= coefficient_re * sample_re_low;
    im_im_high <= coefficient_im * sample_im_high;
    im_im_low <= coefficient_im * sample_im_low;
    re_im_high <= coefficient_re * sample_im_high;
    re_im_low <= coefficient_re * sample_im_low;
    im_re_high <= coefficient_im * sample_re_high;
    im_re_low <= coefficient_im * sample_re_low;
  end

  // byte halves and complex combine
  kdbf_clock_gate u_combine_gate (
    .clk,
    .enable  (combine_enable),
    .scan_en,
    .gclk    (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    product_re <= (33'(re_re_high) <<< 8) + 33'(re_re_low) - (33'(im_im_high) <<< 8) - 33'(im_im_low);
    product_im <= (33'(re_im_high) <<< 8) + 33'(re_im_low) + (33'(im_re_high) <<< 8) + 33'(im_re_low);
  end

endmodule
