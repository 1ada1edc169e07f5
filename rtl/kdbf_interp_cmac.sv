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

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_clk;
  logic signed [23:0] high_rr;
  logic signed [23:0] high_ii;
  logic signed [23:0] high_ri;
  logic signed [23:0] high_ir;
  logic signed [24:0] low_rr;
  logic signed [24:0] low_ii;
  logic signed [24:0] low_ri;
  logic signed [24:0] low_ir;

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

  // partial products
  // the sample splits into a signed high byte and an unsigned low byte, so
  // each multiplier stays well inside one cycle
  kdbf_clock_gate u_product_gate (
    .clk    (clk),
    .enable (operand_valid),
    .scan_en(scan_en),
    .gclk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_first <= operand_first;
    product_last <= operand_last;
    high_rr <= weight_re * signed'(sample_re[15:8]);
    high_ii <= weight_im * signed'(sample_im[15:8]);
    high_ri <= weight_re * signed'(sample_im[15:8]);
    high_ir <= weight_im * signed'(sample_re[15:8]);
    low_rr <= weight_re * signed'({1'b0, sample_re[7:0]});
    low_ii <= weight_im * signed'({1'b0, sample_im[7:0]});
    low_ri <= weight_re * signed'({1'b0, sample_im[7:0]});
    low_ir <= weight_im * signed'({1'b0, sample_re[7:0]});
  end

  // accumulate the three weighted beams
  kdbf_clock_gate u_sum_gate (
    .clk    (clk),
    .enable (product_valid),
    .scan_en(scan_en),
    .gclk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= (product_first ? ROUNDING : sum_re) + (34'(high_rr) <<< 8) + 34'(low_rr) - (34'(high_ii) <<< 8) - 34'(low_ii);
    sum_im <= (product_first ? ROUNDING : sum_im) + (34'(high_ri) <<< 8) + 34'(low_ri) + (34'(high_ir) <<< 8) + 34'(low_ir);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid && product_last;
    end
  end

  assign out_valid = sum_valid;
  assign out_beam = {saturate(sum_im), saturate(sum_re)};

endmodule
