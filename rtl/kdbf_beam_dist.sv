module kdbf_beam_dist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            beam_valid,
  input  logic [511:0]    beam_data,
  // the copy flag has been used by the interpolator
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [44:0]     beam_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            line_abort,

  input  logic            coef_we,
  input  logic [5:0]      coef_addr,
  input  logic [63:0]     coef_data,

  output logic [3:0]      bw_valid,
  output logic [3:0]      bw_pair,
  output logic [3:0][8:0] bw_gate,
  output logic [3:0][63:0] bw_data,
  output logic [3:0]      cfg_start,
  output logic [3:0][9:0] cfg_gates,
  output logic [3:0][9:0] cfg_short,
  output logic [3:0][4:0] cfg_shift,
  output logic [3:0][1:0] cfg_seq,
  output logic [3:0]      cfg_abort,
  output logic [3:0]      cfg_coef_we,
  output logic [3:0][5:0] cfg_coef_addr,
  output logic [3:0][63:0] cfg_coef_data,

  output logic            ev_done,
  output logic [7:0]      ev_done_seq,
  output logic [15:0]     ev_done_stamp,
  output logic [15:0]     stamp,
  output logic            busy
);

  logic        first_pair;
  logic        second_pair;
  logic        write;
  logic [2:0]  done_delay;
  logic [15:0] stamp_next;
  logic [3:0]  stage_busy;

  // pair 0 follows the token by one cycle so that cfg_start can lead it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pair <= 1'b0;
      second_pair <= 1'b0;
    end else begin
      first_pair <= beam_valid;
      second_pair <= first_pair;
    end
  end

  assign write = first_pair || second_pair;

  // two register stages toward every partition
  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic        near_write;
    logic        near_start;
    logic        near_abort;
    logic        near_coef_we;
    logic        near_pair;
    logic [8:0]  near_gate;
    logic [63:0] near_data;
    logic [9:0]  near_gates;
    logic [9:0]  near_short;
    logic [4:0]  near_shift;
    logic [1:0]  near_seq;
    logic [5:0]  near_coef_addr;
    logic [63:0] near_coef_data;
    logic        far_pair;
    logic [8:0]  far_gate;
    logic [63:0] far_data;
    logic [9:0]  far_gates;
    logic [9:0]  far_short;
    logic [4:0]  far_shift;
    logic [1:0]  far_seq;
    logic [5:0]  far_coef_addr;
    logic [63:0] far_coef_data;

    logic        near_write_clk;
    logic        near_start_clk;
    logic        near_coef_clk;
    logic        far_write_clk;
    logic        far_start_clk;
    logic        far_coef_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        near_write <= 1'b0;
        near_start <= 1'b0;
        near_abort <= 1'b0;
        near_coef_we <= 1'b0;
        bw_valid[p] <= 1'b0;
        cfg_start[p] <= 1'b0;
        cfg_abort[p] <= 1'b0;
        cfg_coef_we[p] <= 1'b0;
      end else begin
        near_write <= write;
        near_start <= beam_valid && beam_tag[0];
        near_abort <= line_abort;
        near_coef_we <= coef_we;
        bw_valid[p] <= near_write;
        cfg_start[p] <= near_start;
        cfg_abort[p] <= near_abort;
        cfg_coef_we[p] <= near_coef_we;
      end
    end

    // beam pairs
    kdbf_clock_gate u_near_write_gate (
      .clk    (clk),
      .enable (write),
      .scan_en(scan_en),
      .gclk   (near_write_clk)
    );

    always_ff @(posedge near_write_clk) begin
      near_pair <= second_pair;
      near_gate <= beam_tag[11:3];
      near_data <= second_pair ? beam_data[128*p+64 +: 64] : beam_data[128*p +: 64];
    end

    kdbf_clock_gate u_far_write_gate (
      .clk    (clk),
      .enable (near_write),
      .scan_en(scan_en),
      .gclk   (far_write_clk)
    );

    always_ff @(posedge far_write_clk) begin
      far_pair <= near_pair;
      far_gate <= near_gate;
      far_data <= near_data;
    end

    assign bw_pair[p] = far_pair;
    assign bw_gate[p] = far_gate;
    assign bw_data[p] = far_data;

    // line parameters
    kdbf_clock_gate u_near_start_gate (
      .clk    (clk),
      .enable (beam_valid && beam_tag[0]),
      .scan_en(scan_en),
      .gclk   (near_start_clk)
    );

    always_ff @(posedge near_start_clk) begin
      near_gates <= beam_tag[21:12];
      near_short <= beam_tag[31:22];
      near_shift <= beam_tag[36:32];
      near_seq <= beam_tag[38:37];
    end

    kdbf_clock_gate u_far_start_gate (
      .clk    (clk),
      .enable (near_start),
      .scan_en(scan_en),
      .gclk   (far_start_clk)
    );

    always_ff @(posedge far_start_clk) begin
      far_gates <= near_gates;
      far_short <= near_short;
      far_shift <= near_shift;
      far_seq <= near_seq;
    end

    assign cfg_gates[p] = far_gates;
    assign cfg_short[p] = far_short;
    assign cfg_shift[p] = far_shift;
    assign cfg_seq[p] = far_seq;

    // coefficient words
    kdbf_clock_gate u_near_coef_gate (
      .clk    (clk),
      .enable (coef_we),
      .scan_en(scan_en),
      .gclk   (near_coef_clk)
    );

    always_ff @(posedge near_coef_clk) begin
      near_coef_addr <= coef_addr;
      near_coef_data <= coef_data;
    end

    kdbf_clock_gate u_far_coef_gate (
      .clk    (clk),
      .enable (near_coef_we),
      .scan_en(scan_en),
      .gclk   (far_coef_clk)
    );

    always_ff @(posedge far_coef_clk) begin
      far_coef_addr <= near_coef_addr;
      far_coef_data <= near_coef_data;
    end

    assign cfg_coef_addr[p] = far_coef_addr;
    assign cfg_coef_data[p] = far_coef_data;

    assign stage_busy[p] = near_write || near_start || near_abort || bw_valid[p] || cfg_start[p] || cfg_abort[p];
  end

  // time stamp
  assign stamp_next = stamp + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= 16'd0;
    end else begin
      stamp <= stamp_next;
    end
  end

  // line done
  // pair 1 of the last gate sits in the partitions' input registers three
  // cycles after it is selected, and the edge that ends that cycle writes
  // the SRAMs. The stamp reported is the one of the cycle that edge starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= 3'd0;
      ev_done <= 1'b0;
      ev_done_seq <= 8'd0;
      ev_done_stamp <= 16'd0;
    end else begin
      done_delay <= {done_delay[1:0], second_pair && beam_tag[1]};
      ev_done <= done_delay[2];
      if (second_pair && beam_tag[1]) begin
        ev_done_seq <= beam_tag[44:37];
      end
      if (done_delay[2]) begin
        ev_done_stamp <= stamp_next;
      end
    end
  end

  assign busy = first_pair || second_pair || |stage_busy || |done_delay || ev_done;

  assert property (@(posedge clk) beam_valid |-> !busy);

endmodule
