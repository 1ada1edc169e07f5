module kdbf_pc_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load,
  input  logic               zero,
  input  logic [31:0]        sample,
  input  logic signed [15:0] tap_re,
  input  logic signed [16:0] tap_sum,
  input  logic signed [16:0] tap_difference,
  input  logic               product_enable,
  input  logic               combine_enable,
  input  logic               accumulate_enable,
  input  logic               first_tap,
  input  logic [4:0]         shift,
  output logic [31:0]        result
);

  logic               input_clk;
  logic               accumulate_clk;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [16:0] sample_sum;
  logic signed [15:0] sample_re_q;
  logic signed [15:0] sample_im_q;
  logic signed [16:0] sample_sum_q;
  logic signed [15:0] tap_re_q;
  logic signed [16:0] tap_sum_q;
  logic signed [16:0] tap_difference_q;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [39:0] round_constant;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] accumulator_re;
  logic signed [39:0] accumulator_im;
  logic signed [39:0] scaled_re;
  logic signed [39:0] scaled_im;

  function automatic logic [15:0] saturate(input logic signed [39:0] value);
    if (value[39:15] == {25{value[15]}})
      return value[15:0];
    return value[39] ? 16'h8000 : 16'h7fff;
  endfunction

  assign sample_re = sample[15:0];
  assign sample_im = sample[31:16];
  assign sample_sum = sample_re + sample_im;

  // lane input registers
  kdbf_clock_gate u_input_gate (
    .clk,
    .enable  (load),
    .scan_en,
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sample_re_q <= zero ? 16'sd0 : sample_re;
    sample_im_q <= zero ? 16'sd0 : sample_im;
    sample_sum_q <= zero ? 17'sd0 : sample_sum;
    tap_re_q <= tap_re;
    tap_sum_q <= tap_sum;
    tap_difference_q <= tap_difference;
  end

  kdbf_pc_mult u_mult (
    .clk,
    .scan_en,
    .product_enable,
    .combine_enable,
    .sample_re      (sample_re_q),
    .sample_im      (sample_im_q),
    .sample_sum     (sample_sum_q),
    .tap_re         (tap_re_q),
    .tap_sum        (tap_sum_q),
    .tap_difference (tap_difference_q),
    .product_re,
    .product_im
  );

  // the rounding half is loaded with the first tap, so the result only shifts and clips
  assign round_constant = (40'sd1 <<< shift) >>> 1;
  assign base_re = first_tap ? round_constant : accumulator_re;
  assign base_im = first_tap ? round_constant : accumulator_im;

  kdbf_clock_gate u_accumulate_gate (
    .clk,
    .enable  (accumulate_enable),
    .scan_en,
    .gclk    (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator_re <= base_re + 40'(product_re);
    accumulator_im <= base_im + 40'(product_im);
  end

  // shift and saturate, taken by the fifo after the last tap
  assign scaled_re = accumulator_re >>> shift;
  assign scaled_im = accumulator_im >>> shift;
  assign result = {saturate(scaled_im), saturate(scaled_re)};

endmodule
