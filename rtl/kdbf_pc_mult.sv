module kdbf_pc_mult (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               partial_enable,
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

  logic               partial_clk;
  logic               combine_clk;
  logic signed [8:0]  sum_high;
  logic signed [8:0]  sum_low;
  logic signed [7:0]  re_high;
  logic signed [8:0]  re_low;
  logic signed [7:0]  im_high;
  logic signed [8:0]  im_low;
  logic signed [24:0] common_high;
  logic signed [24:0] common_low;
  logic signed [24:0] im_term_high;
  logic signed [24:0] im_term_low;
  logic signed [24:0] re_term_high;
  logic signed [24:0] re_term_low;

  // the low byte of a sample term is unsigned, so it gets a zero sign bit
  assign sum_high = sample_sum[16:8];
  assign sum_low = {1'b0, sample_sum[7:0]};
  assign re_high = sample_re[15:8];
  assign re_low = {1'b0, sample_re[7:0]};
  assign im_high = sample_im[15:8];
  assign im_low = {1'b0, sample_im[7:0]};

  // byte partial products of c(a+b), a(d-c) and b(c+d)
  kdbf_clock_gate u_partial_gate (
    .clk,
    .enable  (partial_enable),
    .scan_en,
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    common_high <= tap_re * sum_high;
    common_low <= tap_re * sum_low;
    im_term_high <= tap_difference * re_high;
    im_term_low <= tap_difference * re_low;
    re_term_high <= tap_sum * im_high;
    re_term_low <= tap_sum * im_low;
  end

  // byte halves and complex combine: re = ac - bd, im = ad + bc
  kdbf_clock_gate u_combine_gate (
    .clk,
    .enable  (combine_enable),
    .scan_en,
    .gclk    (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    product_re <= (33'(common_high) <<< 8) + 33'(common_low) - (33'(re_term_high) <<< 8) - 33'(re_term_low);
    product_im <= (33'(common_high) <<< 8) + 33'(common_low) + (33'(im_term_high) <<< 8) + 33'(im_term_low);
  end

endmodule
