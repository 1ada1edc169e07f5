`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LENGTH[CHAINS] = `SCAN_LENGTHS;
  localparam bit INVERTED[CHAINS] = `SCAN_INVERTED;
  localparam int PATTERN_BITS = 128;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs are left open, since the scan enable selects every flop's scan input
  `SCAN_DESIGN dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 25 MHz shift clock
  always #20.0 clk = !clk;

  bit sent[CHAINS][$];
  int checked[CHAINS];
  int wrong[CHAINS];
  int first_wrong[CHAINS];

  initial begin
    int longest;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // a bit goes in before each rising edge, and after edge k the chain shows the bit sent before edge k - length + 1
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][shift];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = shift - LENGTH[chain] + 1;
        if (index >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][index] ^ INVERTED[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = shift;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] > 0 || checked[chain] < PATTERN_BITS) begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong at scan_out, the first after shift %0d", chain,
                 LENGTH[chain], wrong[chain], checked[chain], first_wrong[chain]);
      end else begin
        $display("PASS chain %0d: %0d flops, %0d bits intact at scan_out", chain, LENGTH[chain], checked[chain]);
      end
    end

    if (failed > 0)
      $fatal(1, "FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    $display("PASS scan shift: %0d chains, %0d shifts", CHAINS, longest + PATTERN_BITS);
    $finish;
  end

endmodule
