`timescale 1ns / 1ps

module kdbf_reset_tb;

  localparam int PARTITIONS = 4;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  // every input held at a known value
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [27:0] scan_in = '0;
  wire  [27:0] scan_out;
  logic [31:0] desc_data = '0;
  logic        desc_valid = 1'b0;
  wire         desc_ready;
  wire  [31:0] out_data;
  wire  [7:0]  out_tag;
  wire         out_valid;
  logic        out_ready = 1'b1;
  logic [3:0]  phy_rx_p = 4'h0;
  logic [3:0]  phy_rx_n = 4'hf;

  kdbf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .desc_data (desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .out_data  (out_data),
    .out_tag   (out_tag),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .phy_rx_p  (phy_rx_p),
    .phy_rx_n  (phy_rx_n)
  );

  always #4.0 clk = !clk;

  // partition ports
  wire [PARTITIONS-1:0] part_free = {dut.u_part3.st_free, dut.u_part2.st_free, dut.u_part1.st_free, dut.u_part0.st_free};
  wire [PARTITIONS-1:0] part_idle = {dut.u_part3.st_idle, dut.u_part2.st_idle, dut.u_part1.st_idle, dut.u_part0.st_idle};
  wire [PARTITIONS-1:0] part_valid = {dut.u_part3.cq_valid, dut.u_part2.cq_valid, dut.u_part1.cq_valid, dut.u_part0.cq_valid};

  string       names[$];
  longint      first_unknown[string];
  logic [63:0] unknown_bits[string];
  longint      cycle = 0;
  longint      samples = 0;

  function automatic void sample(string name, logic [63:0] value, int width);
    if (!first_unknown.exists(name)) begin
      names.push_back(name);
      first_unknown[name] = -1;
      unknown_bits[name] = '0;
    end
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown_bits[name][bit_index] = 1'b1;
        if (first_unknown[name] < 0)
          first_unknown[name] = cycle;
      end
    end
  endfunction

  // rst_n is asserted away from the clock edges, and released at a falling edge
  initial begin
    #2.0 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle > SETTLE_CYCLES) begin
      samples++;
      sample("desc_ready", desc_ready, 1);
      sample("out_valid", out_valid, 1);
      sample("out_tag", out_tag, 8);
      sample("scan_out", scan_out, 28);
      for (int part = 0; part < PARTITIONS; part++) begin
        sample($sformatf("u_part%0d.st_free", part), part_free[part], 1);
        sample($sformatf("u_part%0d.st_idle", part), part_idle[part], 1);
        sample($sformatf("u_part%0d.cq_valid", part), part_valid[part], 1);
      end
    end
  end

  initial begin
    int unknown;
    repeat (RESET_CYCLES + RUN_CYCLES) @(negedge clk);
    #1.0;

    unknown = 0;
    foreach (names[index]) begin
      string name;
      name = names[index];
      if (first_unknown[name] >= 0) begin
        unknown++;
        $display("FAIL %s unknown from cycle %0d (reset released at cycle %0d), bits %0h", name,
                 first_unknown[name], RESET_CYCLES, unknown_bits[name]);
      end else begin
        $display("PASS %s known over %0d cycles", name, samples);
      end
    end

    if (samples == 0 || names.size() == 0)
      $fatal(1, "FAIL reset check sampled nothing");
    if (unknown > 0)
      $fatal(1, "FAIL reset check: %0d of %0d control outputs unknown", unknown, names.size());
    $display("PASS reset check: %0d control outputs known from cycle %0d to %0d", names.size(), SETTLE_CYCLES + 1,
             cycle);
    $finish;
  end

endmodule
