module kdbf_fft_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [2:0]  in_twiddle,
  input  logic [31:0] in_p,
  input  logic [31:0] in_q,

  output logic        out_valid,
  output logic [31:0] out_p,
  output logic [31:0] out_q
);

  logic               twiddled_clk;
  logic               cosine_negative;
  logic signed [18:0] cosine_re;
  logic signed [18:0] cosine_im;
  logic signed [18:0] sine_re;
  logic signed [18:0] sine_im;
  logic [31:0]        twiddled_p;
  logic signed [19:0] twiddled_re;
  logic signed [19:0] twiddled_im;

  // x times 0, 3, 6, 7 or 8 with at most one adder
  function automatic logic signed [18:0] times(input logic signed [15:0] x, input logic [3:0] factor);
    logic signed [18:0] wide;
    logic signed [18:0] first;
    logic signed [18:0] second;
    logic               subtract;

    wide = 19'(x);
    subtract = 1'b0;
    case (factor)
      4'd8: begin
        first = wide <<< 3;
        second = '0;
      end
      4'd7: begin
        first = wide <<< 3;
        second = wide;
        subtract = 1'b1;
      end
      4'd6: begin
        first = wide <<< 2;
        second = wide <<< 1;
      end
      4'd3: begin
        first = wide <<< 1;
        second = wide;
      end
      default: begin
        first = '0;
        second = '0;
      end
    endcase
    return subtract ? first - second : first + second;
  endfunction

  // magnitudes of round(8 cos) and round(8 sin) of 2 pi m / 16
  function automatic logic [3:0] cosine_factor(input logic [2:0] m);
    case (m)
      3'd0: return 4'd8;
      3'd1: return 4'd7;
      3'd2: return 4'd6;
      3'd3: return 4'd3;
      3'd4: return 4'd0;
      3'd5: return 4'd3;
      3'd6: return 4'd6;
      default: return 4'd7;
    endcase
  endfunction

  function automatic logic [3:0] sine_factor(input logic [2:0] m);
    case (m)
      3'd0: return 4'd0;
      3'd1: return 4'd3;
      3'd2: return 4'd6;
      3'd3: return 4'd7;
      3'd4: return 4'd8;
      3'd5: return 4'd7;
      3'd6: return 4'd6;
      default: return 4'd3;
    endcase
  endfunction

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] combine(input logic signed [15:0] p, input logic signed [19:0] twiddled, input logic negate);
    logic signed [20:0] sum;

    sum = (21'(p) <<< 3) + 21'sd8 + (negate ? -21'(twiddled) : 21'(twiddled));
    return saturate(17'(sum >>> 4));
  endfunction

  // twiddled q, tr8 = c8 re + s8 im and ti8 = c8 im - s8 re
  assign cosine_negative = in_twiddle > 3'd4;
  assign cosine_re = times(in_q[15:0], cosine_factor(in_twiddle));
  assign cosine_im = times(in_q[31:16], cosine_factor(in_twiddle));
  assign sine_re = times(in_q[15:0], sine_factor(in_twiddle));
  assign sine_im = times(in_q[31:16], sine_factor(in_twiddle));

  kdbf_clock_gate u_twiddled_gate (
    .clk    (clk),
    .enable (in_valid),
    .scan_en(scan_en),
    .gclk   (twiddled_clk)
  );

  always_ff @(posedge twiddled_clk) begin
    twiddled_p <= in_p;
    if (cosine_negative) begin
      twiddled_re <= 20'(sine_im) - 20'(cosine_re);
      twiddled_im <= -20'(cosine_im) - 20'(sine_re);
    end else begin
      twiddled_re <= 20'(cosine_re) + 20'(sine_im);
      twiddled_im <= 20'(cosine_im) - 20'(sine_re);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // sum and difference, halved with rounding
  assign out_p = {combine(twiddled_p[31:16], twiddled_im, 1'b0), combine(twiddled_p[15:0], twiddled_re, 1'b0)};
  assign out_q = {combine(twiddled_p[31:16], twiddled_im, 1'b1), combine(twiddled_p[15:0], twiddled_re, 1'b1)};

endmodule
