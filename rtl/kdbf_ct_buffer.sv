module kdbf_ct_buffer (
  input  logic        clk,
  input  logic        write_valid,
  input  logic        write_pair,
  input  logic [8:0]  write_gate,
  input  logic [63:0] write_data,
  input  logic        writing,
  input  logic        write_half,
  input  logic        read_half,
  input  logic        read_a,
  input  logic        read_b,
  input  logic [8:0]  read_address,
  input  logic        capture_a,
  input  logic        capture_b,
  input  logic        scan_en,
  output logic [63:0] data_a,
  output logic [63:0] data_b
);

  logic        select_half0;
  logic        select_half1;
  logic        write_a0;
  logic        write_a1;
  logic        write_b0;
  logic        write_b1;
  logic [63:0] read_data_a0;
  logic [63:0] read_data_a1;
  logic [63:0] read_data_b0;
  logic [63:0] read_data_b1;
  logic [63:0] captured_a0;
  logic [63:0] captured_a1;
  logic [63:0] captured_b0;
  logic [63:0] captured_b1;
  logic        capture_clk_a0;
  logic        capture_clk_a1;
  logic        capture_clk_b0;
  logic        capture_clk_b1;

  // the half being written takes the write address
  assign select_half0 = writing && !write_half;
  assign select_half1 = writing && write_half;
  assign write_a0 = write_valid && select_half0 && !write_pair;
  assign write_a1 = write_valid && select_half1 && !write_pair;
  assign write_b0 = write_valid && select_half0 && write_pair;
  assign write_b1 = write_valid && select_half1 && write_pair;

  kdbf_sram_512x64 u_a0 (
    .clk,
    .write      (write_a0),
    .read       (read_a && !read_half),
    .address    (select_half0 ? write_gate : read_address),
    .write_data,
    .read_data  (read_data_a0)
  );

  kdbf_sram_512x64 u_a1 (
    .clk,
    .write      (write_a1),
    .read       (read_a && read_half),
    .address    (select_half1 ? write_gate : read_address),
    .write_data,
    .read_data  (read_data_a1)
  );

  kdbf_sram_512x64 u_b0 (
    .clk,
    .write      (write_b0),
    .read       (read_b && !read_half),
    .address    (select_half0 ? write_gate : read_address),
    .write_data,
    .read_data  (read_data_b0)
  );

  kdbf_sram_512x64 u_b1 (
    .clk,
    .write      (write_b1),
    .read       (read_b && read_half),
    .address    (select_half1 ? write_gate : read_address),
    .write_data,
    .read_data  (read_data_b1)
  );

  // Each SRAM's capture register is clocked only in the cycle after that SRAM's read, because the lanes use no other
  // word. The clock gate also delays the capture edge, so it is never earlier than the read edge.
  kdbf_clock_gate u_capture_gate_a0 (
    .clk,
    .enable  (capture_a && !read_half),
    .scan_en,
    .gclk    (capture_clk_a0)
  );

  kdbf_clock_gate u_capture_gate_a1 (
    .clk,
    .enable  (capture_a && read_half),
    .scan_en,
    .gclk    (capture_clk_a1)
  );

  kdbf_clock_gate u_capture_gate_b0 (
    .clk,
    .enable  (capture_b && !read_half),
    .scan_en,
    .gclk    (capture_clk_b0)
  );

  kdbf_clock_gate u_capture_gate_b1 (
    .clk,
    .enable  (capture_b && read_half),
    .scan_en,
    .gclk    (capture_clk_b1)
  );

  always_ff @(posedge capture_clk_a0)
    captured_a0 <= read_data_a0;

  always_ff @(posedge capture_clk_a1)
    captured_a1 <= read_data_a1;

  always_ff @(posedge capture_clk_b0)
    captured_b0 <= read_data_b0;

  always_ff @(posedge capture_clk_b1)
    captured_b1 <= read_data_b1;

  assign data_a = read_half ? captured_a1 : captured_a0;
  assign data_b = read_half ? captured_b1 : captured_b0;

endmodule
