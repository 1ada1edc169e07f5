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

  // three lanes take as long as two with this buffer organization, so they are built as two
  localparam int LANE_COUNT = (LANES >= 4) ? 4 : 2;

  logic        reset_n;
  logic        bw_valid_q;
  logic        bw_pair_q;
  logic [8:0]  bw_gate_q;
  logic [63:0] bw_data_q;
  logic        cfg_start_q;
  logic        cfg_abort_q;
  logic        cfg_coef_we_q;

  logic        writing;
  logic        write_half;
  logic        read_half;
  logic        coefficient_read;
  logic [5:0]  coefficient_address;
  logic        coefficient_capture;
  logic        coefficient_pending;
  logic        read_a;
  logic        read_b;
  logic [8:0]  read_address;
  logic        capture_a;
  logic        capture_b;
  logic        coefficient_select;
  logic        odd_tap;
  logic        lane_load;
  logic        zero;
  logic        lane_pass;
  logic        product_enable;
  logic        combine_enable;
  logic        accumulate_enable;
  logic        first_tap;
  logic [4:0]  shift;
  logic        push;
  logic        push_pass;
  logic        push_last;
  logic [1:0]  push_seq;
  logic        pop;
  logic [63:0] data_a;
  logic [63:0] data_b;
  logic [15:0] tap_re;
  logic [16:0] tap_sum;
  logic [16:0] tap_difference;
  logic [31:0] lane_sample [LANE_COUNT];
  logic [LANE_COUNT-1:0][31:0] lane_result;
  logic [36:0] fifo_word;

  // port registers
  always_ff @(posedge clk)
    reset_n <= rst_n;

  always_ff @(posedge clk)
    if (!reset_n) begin
      bw_valid_q <= 1'b0;
      cfg_start_q <= 1'b0;
      cfg_abort_q <= 1'b0;
      cfg_coef_we_q <= 1'b0;
    end else begin
      bw_valid_q <= bw_valid;
      cfg_start_q <= cfg_start;
      cfg_abort_q <= cfg_abort;
      cfg_coef_we_q <= cfg_coef_we;
    end

  always_ff @(posedge clk) begin
    bw_pair_q <= bw_pair;
    bw_gate_q <= bw_gate;
    bw_data_q <= bw_data;
  end

  // the write bus carries one kind of word a cycle
  always_ff @(posedge clk)
    if (rst_n && reset_n)
      assert ($onehot0({bw_valid_q, cfg_start_q, cfg_coef_we_q}));

  // coefficient writes come only while the partition is idle, and never in consecutive cycles
  always_ff @(posedge clk)
    if (rst_n && reset_n && cfg_coef_we_q)
      assert (!coefficient_read && !coefficient_pending);

  always_ff @(posedge clk)
    if (rst_n && reset_n && coefficient_pending)
      assert (!coefficient_read);

  // chains are stitched in the layout
  assign scan_out = 4'b0;

  kdbf_pc_seq #(
    .LANES (LANE_COUNT)
  ) u_seq (
    .clk,
    .rst_n        (reset_n),
    .port_rst_n   (rst_n),
    .scan_en,
    .start        (cfg_start_q),
    .gates        (bw_data_q[9:0]),
    .short_gates  (bw_data_q[19:10]),
    .shift_in     (bw_data_q[24:20]),
    .seq_in       (bw_data_q[26:25]),
    .abort        (cfg_abort_q),
    .write_valid  (bw_valid_q),
    .write_pair   (bw_pair_q),
    .write_gate   (bw_gate_q),
    .pop,
    .writing,
    .write_half,
    .read_half,
    .coefficient_read,
    .coefficient_address,
    .coefficient_capture,
    .read_a,
    .read_b,
    .read_address,
    .capture_a,
    .capture_b,
    .coefficient_select,
    .odd_tap,
    .lane_load,
    .zero,
    .lane_pass,
    .product_enable,
    .combine_enable,
    .accumulate_enable,
    .first_tap,
    .shift,
    .push,
    .push_pass,
    .push_last,
    .push_seq,
    .st_free,
    .st_idle
  );

  kdbf_ct_buffer u_ct (
    .clk,
    .write_valid  (bw_valid_q),
    .write_pair   (bw_pair_q),
    .write_gate   (bw_gate_q),
    .write_data   (bw_data_q),
    .writing,
    .write_half,
    .read_half,
    .read_a,
    .read_b,
    .read_address,
    .capture_a,
    .capture_b,
    .scan_en,
    .data_a,
    .data_b
  );

  kdbf_coef_store u_coef (
    .clk,
    .rst_n          (reset_n),
    .scan_en,
    .write          (cfg_coef_we_q),
    .write_address  (bw_gate_q[5:0]),
    .write_data     (bw_data_q),
    .read           (coefficient_read),
    .read_address   (coefficient_address),
    .capture        (coefficient_capture),
    .select_enable  (coefficient_select),
    .odd_tap,
    .write_pending  (coefficient_pending),
    .tap_re,
    .tap_sum,
    .tap_difference
  );

  // lane inputs: A feeds beams 0 and 1, B beams 2 and 3
  if (LANE_COUNT == 4) begin : g_four_lanes
    assign lane_sample[0] = data_a[31:0];
    assign lane_sample[1] = data_a[63:32];
    assign lane_sample[2] = data_b[31:0];
    assign lane_sample[3] = data_b[63:32];
  end else begin : g_two_lanes
    assign lane_sample[0] = lane_pass ? data_b[31:0] : data_a[31:0];
    assign lane_sample[1] = lane_pass ? data_b[63:32] : data_a[63:32];
  end

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    kdbf_pc_lane u_lane (
      .clk,
      .scan_en,
      .load               (lane_load),
      .zero,
      .sample             (lane_sample[lane]),
      .tap_re,
      .tap_sum,
      .tap_difference,
      .product_enable,
      .combine_enable,
      .accumulate_enable,
      .first_tap,
      .shift,
      .result             (lane_result[lane])
    );
  end

  // output fifo
  assign pop = cq_valid && cq_ready;

  kdbf_cq_fifo #(
    .LANES (LANE_COUNT)
  ) u_fifo (
    .clk,
    .rst_n      (reset_n),
    .port_rst_n (rst_n),
    .scan_en,
    .push,
    .push_data  (lane_result),
    .push_pass,
    .push_last,
    .push_seq,
    .ready      (cq_ready),
    .valid      (cq_valid),
    .word       (fifo_word)
  );

  assign cq_data = fifo_word[36:5];
  assign cq_beam = fifo_word[4:3];
  assign cq_last = fifo_word[2];
  assign cq_seq = fifo_word[1:0];

endmodule
