module kdbf_interp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fft_valid,
  input  logic [511:0] fft_data,
  input  logic [44:0]  fft_tag,
  output logic         fft_hold,

  output logic         beam_valid,
  output logic [511:0] beam_data,
  output logic [44:0]  beam_tag,
  output logic         busy,

  input  logic         wt_we,
  input  logic [5:0]   wt_addr,
  input  logic [31:0]  wt_data,
  input  logic         copy_req,
  output logic         copy_done
);

  localparam logic [31:0] UNIT_WEIGHT = 32'h0000_4000;

  logic [31:0] shadow [48];
  logic [31:0] active_w0 [16];
  logic [31:0] active_w1 [16];
  logic [31:0] active_w2 [16];

  logic [2:0]  beam;
  logic [1:0]  term;
  logic        issuing;
  logic        copy_pending;
  logic        copy_now;
  logic        weight_reset;
  logic        tag_clk;

  logic        result_valid [2];
  logic [31:0] result [2];
  logic [2:0]  result_beam;

  kdbf_clock_gate u_tag_gate (
    .clk    (clk),
    .enable (fft_valid),
    .scan_en(scan_en),
    .gclk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    beam_tag <= fft_tag;
  end

  // weights, shadow written by the decoder and copied whole into the active set
  // the weight gates are held open during reset, so that a simulator that
  // sees no edge on rst_n still clocks the reset values in
  assign weight_reset = !rst_n;
  assign copy_now = !busy && (copy_pending || copy_req || (fft_valid && fft_tag[2]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      copy_pending <= (copy_pending || copy_req) && !copy_now;
      copy_done <= copy_now;
    end
  end

  for (genvar w = 0; w < 48; w++) begin : g_shadow
    logic        shadow_clk;
    logic [31:0] value;

    kdbf_clock_gate u_shadow_gate (
      .clk    (clk),
      .enable (weight_reset || (wt_we && wt_addr == 6'(w))),
      .scan_en(scan_en),
      .gclk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= w % 3 == 1 ? UNIT_WEIGHT : 32'd0;
      end else begin
        value <= wt_data;
      end
    end

    assign shadow[w] = value;
  end

  for (genvar b = 0; b < 16; b++) begin : g_active
    logic        active_clk;
    logic [95:0] value;

    kdbf_clock_gate u_active_gate (
      .clk    (clk),
      .enable (weight_reset || copy_now),
      .scan_en(scan_en),
      .gclk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= {32'd0, UNIT_WEIGHT, 32'd0};
      end else begin
        value <= {shadow[3*b+2], shadow[3*b+1], shadow[3*b]};
      end
    end

    assign active_w0[b] = value[31:0];
    assign active_w1[b] = value[63:32];
    assign active_w2[b] = value[95:64];
  end

  // beam b takes w0, w1 and w2 with X[b-1], X[b] and X[b+1]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      beam <= 3'd0;
      term <= 2'd0;
    end else if (fft_valid) begin
      issuing <= 1'b1;
      beam <= 3'd0;
      term <= 2'd0;
    end else if (issuing) begin
      if (term == 2'd2) begin
        term <= 2'd0;
        beam <= beam + 3'd1;
        if (beam == 3'd7) begin
          issuing <= 1'b0;
        end
      end else begin
        term <= term + 2'd1;
      end
    end
  end

  // the orthogonal beams are read in place from the fft's working array. The fft
  // loads its next snapshot one cycle after it is let go, at the edge that takes
  // the last operands, so the hold ends one cycle before the last issue.
  assign fft_hold = issuing && !(beam == 3'd7 && term != 2'd0);

  // a unit reads only the ten orthogonal beams from X[8u-1] to X[8u+8]
  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    logic [3:0]  steered;
    logic [3:0]  offset;
    logic [31:0] window [16];
    logic [31:0] weight;

    for (genvar k = 0; k < 16; k++) begin : g_window
      if (k < 10) begin : g_beam
        assign window[k] = fft_data[32*((8*unit + k + 15) % 16) +: 32];
      end else begin : g_unused
        // beam plus term never exceeds 9
        assign window[k] = 32'd0;
      end
    end

    assign steered = {1'(unit), beam};
    assign offset = {1'b0, beam} + {2'd0, term};
    assign weight = term == 2'd0 ? active_w0[steered] : term == 2'd1 ? active_w1[steered] : active_w2[steered];

    kdbf_interp_cmac u_cmac (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid (issuing),
      .in_first (term == 2'd0),
      .in_last  (term == 2'd2),
      .in_sample(window[offset]),
      .in_weight(weight),
      .out_valid(result_valid[unit]),
      .out_beam (result[unit])
    );
  end

  // steered beams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_beam <= 3'd0;
      beam_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      beam_valid <= result_valid[0] && result_beam == 3'd7;
      if (fft_valid) begin
        result_beam <= 3'd0;
        busy <= 1'b1;
      end else begin
        if (result_valid[0]) begin
          result_beam <= result_beam + 3'd1;
        end
        if (beam_valid) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // the last beam of each unit stays in its accumulator until the next snapshot
  // is issued, so it needs no register of its own
  for (genvar b = 0; b < 16; b++) begin : g_beam
    if (b % 8 == 7) begin : g_last
      assign beam_data[32*b +: 32] = result[b / 8];
    end else begin : g_held
      logic        beam_clk;
      logic [31:0] value;

      kdbf_clock_gate u_beam_gate (
        .clk    (clk),
        .enable (result_valid[b / 8] && result_beam == 3'(b % 8)),
        .scan_en(scan_en),
        .gclk   (beam_clk)
      );

      always_ff @(posedge beam_clk) begin
        value <= result[b / 8];
      end

      assign beam_data[32*b +: 32] = value;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) fft_valid |-> !busy);
  assert property (@(posedge clk) disable iff (!rst_n) beam_valid |-> !issuing);

endmodule
