module kdbf_interp_cmac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_sample,
  input  logic [31:0] in_weight,

  output logic        out_valid,
  output logic [31:0] out_beam
);

  // the rounding constant of the final shift is the accumulator's start value
  localparam logic signed [33:0] ROUNDING = 34'sd8192;

  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic               operand_clk;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;

  logic signed [16:0] sample_sum;
  logic signed [16:0] weight_sum;
  logic signed [16:0] weight_difference;
  logic signed [32:0] common;
  logic signed [32:0] real_term;
  logic signed [32:0] imag_term;

  logic               sum_valid;
  logic               sum_clk;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    logic signed [19:0] shifted;

    shifted = 20'(value >>> 14);
    if (shifted > 20'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -20'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // operands
  kdbf_clock_gate u_operand_gate (
    .clk    (clk),
    .enable (in_valid),
    .scan_en(scan_en),
    .gclk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_first <= in_first;
    operand_last <= in_last;
    sample_re <= in_sample[15:0];
    sample_im <= in_sample[31:16];
    weight_re <= in_weight[15:0];
    weight_im <= in_weight[31:16];
  end

  // complex product from three real products (Gauss): the real part is
  // common - real_term and the imaginary part common + imag_term
  assign sample_sum = 17'(sample_re) + 17'(sample_im);
  assign weight_sum = 17'(weight_re) + 17'(weight_im);
  assign weight_difference = 17'(weight_im) - 17'(weight_re);
  assign common = 33'(weight_re) * 33'(sample_sum);
  assign real_term = 33'(sample_im) * 33'(weight_sum);
  assign imag_term = 33'(sample_re) * 33'(weight_difference);

  // accumulate the three weighted beams
  kdbf_clock_gate u_sum_gate (
    .clk    (clk),
    .enable (operand_valid),
    .scan_en(scan_en),
    .gclk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= (operand_first ? ROUNDING : sum_re) + 34'(common) - 34'(real_term);
    sum_im <= (operand_first ? ROUNDING : sum_im) + 34'(common) + 34'(imag_term);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      sum_valid <= operand_valid && operand_last;
    end
  end

  assign out_valid = sum_valid;
  assign out_beam = {saturate(sum_im), saturate(sum_re)};

endmodule
