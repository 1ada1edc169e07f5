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
  output logic [3:0]      cfg_abort,
  output logic [3:0]      cfg_coef_we,

  output logic            ev_done,
  output logic [7:0]      ev_done_seq,
  output logic [15:0]     ev_done_stamp,
  output logic [15:0]     stamp,
  output logic            busy
);

  logic        first_pair;
  logic        second_pair;
  logic        write;
  logic        start;
  logic        load;
  logic [63:0] setting_word;
  logic [8:0]  gate;
  logic        near_write;
  logic        near_start;
  logic        near_abort;
  logic        near_coef_we;
  logic        near_load;
  logic        near_clk;
  logic        near_pair;
  logic [8:0]  near_gate;
  logic [2:0]  done_delay;
  logic [15:0] stamp_next;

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
  assign start = beam_valid && beam_tag[0];
  assign load = write || start || coef_we;

  // line parameters and coefficient words take the write bus while it is idle
  assign setting_word = coef_we ? coef_data : 64'(beam_tag[38:12]);
  assign gate = coef_we ? 9'(coef_addr) : beam_tag[11:3];

  // near stage, its control shared by the four partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_write <= 1'b0;
      near_start <= 1'b0;
      near_abort <= 1'b0;
      near_coef_we <= 1'b0;
    end else begin
      near_write <= write;
      near_start <= start;
      near_abort <= line_abort;
      near_coef_we <= coef_we;
    end
  end

  assign near_load = near_write || near_start || near_coef_we;

  kdbf_clock_gate u_near_gate (
    .clk    (clk),
    .enable (load),
    .scan_en(scan_en),
    .gclk   (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_pair <= second_pair;
    near_gate <= gate;
  end

  // per partition data and the far stage
  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic [63:0] payload;
    logic        near_data_clk;
    logic [63:0] near_data;
    logic        far_clk;
    logic        far_pair;
    logic [8:0]  far_gate;
    logic [63:0] far_data;

    always_comb begin
      if (second_pair)
        payload = beam_data[128*p+64 +: 64];
      else if (first_pair)
        payload = beam_data[128*p +: 64];
      else
        payload = setting_word;
    end

    kdbf_clock_gate u_near_data_gate (
      .clk    (clk),
      .enable (load),
      .scan_en(scan_en),
      .gclk   (near_data_clk)
    );

    always_ff @(posedge near_data_clk)
      near_data <= payload;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bw_valid[p] <= 1'b0;
        cfg_start[p] <= 1'b0;
        cfg_abort[p] <= 1'b0;
        cfg_coef_we[p] <= 1'b0;
      end else begin
        bw_valid[p] <= near_write;
        cfg_start[p] <= near_start;
        cfg_abort[p] <= near_abort;
        cfg_coef_we[p] <= near_coef_we;
      end
    end

    kdbf_clock_gate u_far_gate (
      .clk    (clk),
      .enable (near_load),
      .scan_en(scan_en),
      .gclk   (far_clk)
    );

    always_ff @(posedge far_clk) begin
      far_pair <= near_pair;
      far_gate <= near_gate;
      far_data <= near_data;
    end

    assign bw_pair[p] = far_pair;
    assign bw_gate[p] = far_gate;
    assign bw_data[p] = far_data;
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

  assign busy = write || near_write || near_start || near_abort || |bw_valid || |cfg_start || |cfg_abort
              || |done_delay || ev_done;

  assert property (@(posedge clk) disable iff (!rst_n) beam_valid |-> !busy);

  // coefficients are written only while no line is in the pipeline, so they never meet a beam pair
  assert property (@(posedge clk) disable iff (!rst_n) coef_we |-> !beam_valid && !write);

endmodule
