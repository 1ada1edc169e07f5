// kdbf_part with st_free on a register that the reset misses, for the reset check to fail on
module kdbf_part #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        bw_valid,
  input  logic        bw_pair,
  input  logic [8:0]  bw_gate,
  input  logic [63:0] bw_data,
  input  logic        cfg_start,
  input  logic        cfg_abort,
  input  logic        cfg_coef_we,
  output logic        cq_valid,
  input  logic        cq_ready,
  output logic [31:0] cq_data,
  output logic [1:0]  cq_beam,
  output logic        cq_last,
  output logic [1:0]  cq_seq,
  output logic        st_free,
  output logic        st_idle
);

  logic half_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_valid <= 1'b0;
      st_idle <= 1'b1;
    end else begin
      cq_valid <= 1'b0;
      st_idle <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    half_free <= half_free | cfg_abort;
    st_free <= half_free;
  end

  assign scan_out = 4'b0;
  assign cq_data = '0;
  assign cq_beam = '0;
  assign cq_last = 1'b0;
  assign cq_seq = '0;

endmodule
