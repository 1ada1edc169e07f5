module kdbf_coef_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic [5:0]         write_address,
  input  logic [63:0]        write_data,
  input  logic               read,
  input  logic [5:0]         read_address,
  input  logic               capture,
  input  logic               select_enable,
  input  logic               odd_tap,
  output logic               write_pending,
  output logic signed [15:0] tap_re,
  output logic signed [16:0] tap_sum,
  output logic signed [16:0] tap_difference
);

  logic               capture_clk;
  logic               select_clk;
  logic               short_write;
  logic [4:0]         short_address;
  logic               short_half;
  logic [31:0]        short_word;
  logic               sram_write;
  logic [5:0]         sram_address;
  logic [63:0]        sram_data;
  logic [63:0]        sram_mask;
  logic [63:0]        read_data;
  logic [63:0]        captured;
  logic [31:0]        selected;
  logic signed [15:0] selected_re;
  logic signed [15:0] selected_im;

  // Each SRAM word holds two taps of one set, the long set in words 0 to 31 and the short set in 32 to 63, so a
  // gate reads the SRAM on even taps only. A written tap pair goes in as two half-word writes, the long tap at once
  // and the short tap in the next cycle, which is free because coefficient words come at most every other cycle.
  always_ff @(posedge clk)
    if (!rst_n)
      short_write <= 1'b0;
    else
      short_write <= write;

  always_ff @(posedge clk)
    if (write) begin
      short_address <= write_address[5:1];
      short_half <= write_address[0];
      short_word <= write_data[63:32];
    end

  assign write_pending = short_write;
  assign sram_write = write || short_write;
  assign sram_address = write ? {1'b0, write_address[5:1]} : (short_write ? {1'b1, short_address} : read_address);
  assign sram_data = write ? {2{write_data[31:0]}} : {2{short_word}};
  assign sram_mask = (write ? write_address[0] : short_half) ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  kdbf_sram_64x64 u_c (
    .clk,
    .write      (sram_write),
    .read       (read && !sram_write),
    .address    (sram_address),
    .write_data (sram_data),
    .write_mask (sram_mask),
    .read_data
  );

  // capture on the cycle after each read, the word then serves the odd tap as well
  kdbf_clock_gate u_capture_gate (
    .clk,
    .enable  (capture),
    .scan_en,
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk)
    captured <= read_data;

  assign selected = odd_tap ? captured[63:32] : captured[31:0];
  assign selected_re = selected[15:0];
  assign selected_im = selected[31:16];

  // tap terms that every lane shares, the stage that carries taps to the lanes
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
