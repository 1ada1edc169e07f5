module kdbf_coef_store (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               write,
  input  logic [5:0]         write_address,
  input  logic [63:0]        write_data,
  input  logic               read,
  input  logic [5:0]         read_address,
  input  logic               select_enable,
  input  logic               short_taps,
  output logic signed [15:0] tap_re,
  output logic signed [16:0] tap_sum,
  output logic signed [16:0] tap_difference
);

  logic               select_clk;
  logic [63:0]        read_data;
  logic [63:0]        captured;
  logic [31:0]        selected;
  logic signed [15:0] selected_re;
  logic signed [15:0] selected_im;

  kdbf_sram_64x64 u_c (
    .clk,
    .write,
    .read       (read && !write),
    .address    (write ? write_address : read_address),
    .write_data,
    .read_data
  );

  // ungated capture on the macro's clock
  always_ff @(posedge clk)
    captured <= read_data;

  assign selected = short_taps ? captured[63:32] : captured[31:0];
  assign selected_re = selected[15:0];
  assign selected_im = selected[31:16];

  // tap set select and the tap terms that every lane shares, the stage that carries taps to the lanes
  kdbf_clock_gate u_select_gate (
    .clk,
    .enable  (select_enable),
    .scan_en,
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    tap_re <= selected_re;
    tap_sum <= selected_re + selected_im;
    tap_difference <= selected_im - selected_re;
  end

endmodule
