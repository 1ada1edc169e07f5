module kdbf_deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_rst,
  input  logic         scan_en,

  input  logic [3:0]   lane_empty,
  input  logic [16:0]  lane_word0,
  input  logic [16:0]  lane_word1,
  input  logic [16:0]  lane_word2,
  input  logic [16:0]  lane_word3,
  output logic [3:0]   lane_pop,

  output logic         win_req,
  input  logic         win_grant,
  input  logic         win_accept,
  input  logic         win_copy,
  input  logic [9:0]   win_gates,
  input  logic [9:0]   win_short,
  input  logic [4:0]   win_shift,
  input  logic [7:0]   win_seq,

  output logic         snap_valid,
  output logic [511:0] snap_data,
  output logic [44:0]  snap_tag,
  input  logic         snap_ready,

  input  logic         pipe_busy,
  output logic         line_abort,
  output logic         window_running,
  output logic         line_running,

  output logic         ev_cut,
  output logic [9:0]   ev_cut_gates,
  output logic         ev_excess,
  output logic [15:0]  ev_excess_count,
  output logic         ev_framing,
  output logic [3:0]   ev_framing_lanes
);

  localparam logic [5:0] QUIET_LIMIT = 6'd40;
  localparam logic [4:0] SKEW_LIMIT = 5'd24;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    LINE,
    OVER,
    DROP
  } window_state_t;

  window_state_t state;
  window_state_t state_next;

  logic [16:0]  head [4];
  logic [3:0]   count [4];
  logic [3:0]   hunt;
  logic [3:0]   done;
  logic [3:0]   take;
  logic [3:0]   lane_error;
  logic         all_done;
  logic         skew_error;
  logic         framing_error;
  logic         any_pop;

  logic [5:0]   quiet;
  logic [4:0]   skew;
  logic         window_end;
  logic         pending;
  logic         discard;

  logic [9:0]   issued;
  logic [9:0]   gates;
  logic [9:0]   short_gates;
  logic [4:0]   shift;
  logic [7:0]   seq;
  logic [15:0]  excess;
  logic         abort_pending;

  logic         issue;
  logic         hold_request;
  logic         grant_taken;
  logic         cut;
  logic         excess_report;
  logic         keep_snapshot;
  logic         clear_lanes;
  logic         reset_hold;

  logic [8:0]   tag_gate;
  logic         tag_first;
  logic         tag_last;
  logic         tag_copy;

  assign head[0] = lane_word0;
  assign head[1] = lane_word1;
  assign head[2] = lane_word2;
  assign head[3] = lane_word3;

  // lane assembly
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         frame;
    logic         lane_clk;
    logic [127:0] words;

    assign frame = head[lane][16];
    assign done[lane] = count[lane] == 4'd8;

    // word 0 must carry the strobe and words 1 to 7 must not. A lane that
    // hunts drops words until a strobe is at its head.
    assign take[lane] = !lane_empty[lane] & !done[lane] & (count[lane] == 4'd0 ? frame | hunt[lane] : !frame);
    assign lane_error[lane] = !lane_empty[lane] & !done[lane] & (count[lane] == 4'd0 ? !frame & !hunt[lane] : frame);
    assign lane_pop[lane] = take[lane] & !framing_error & !rd_rst;

    kdbf_clock_gate u_lane_gate (
      .clk    (clk),
      .enable (lane_pop[lane]),
      .scan_en(scan_en),
      .gclk   (lane_clk)
    );

    // word 7 ends in the top 16 bits, so the lane holds its four elements
    // packed with I below Q
    always_ff @(posedge lane_clk) begin
      words <= {head[lane][15:0], words[127:16]};
    end

    assign snap_data[128*lane +: 128] = words;
  end

  assign all_done = &done;
  assign any_pop = |lane_pop;
  assign skew_error = skew == SKEW_LIMIT && |done && !all_done;
  assign framing_error = !rd_rst && (|lane_error || skew_error);
  assign window_end = !rd_rst && !any_pop && !all_done && quiet == QUIET_LIMIT - 6'd1;

  // a held snapshot survives rd_rst until its grant has been answered
  assign reset_hold = rd_rst && state != HOLD;

  // window decision
  // the fft stays ready from the request to the grant, since only this unit loads it
  assign hold_request = all_done && state == IDLE && pending && !discard && !abort_pending && !reset_hold
                        && snap_ready;
  assign grant_taken = state == HOLD && win_grant && win_accept;
  assign issue = grant_taken || (all_done && state == LINE && !reset_hold && snap_ready);
  assign cut = state == LINE && (reset_hold || framing_error || window_end);
  assign excess_report = state == OVER && (reset_hold || window_end) && excess != 16'd0;

  // a window-start snapshot stays in the lanes while it waits for a pending
  // abort or for the grant, and any snapshot of a line while the fft is held
  assign keep_snapshot = state == HOLD ? !win_grant
                       : state == IDLE ? pending && !discard
                       : state == LINE && !snap_ready;
  assign clear_lanes = reset_hold || framing_error || window_end || (all_done && !keep_snapshot);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (hold_request) begin
          state_next = HOLD;
        end else if (framing_error && pending) begin
          state_next = DROP;
        end
      end
      HOLD: begin
        if (win_grant) begin
          if (!win_accept) begin
            state_next = DROP;
          end else if (win_gates == 10'd1) begin
            state_next = OVER;
          end else begin
            state_next = LINE;
          end
        end
      end
      LINE: begin
        if (framing_error) begin
          state_next = DROP;
        end else if (issue && issued == gates - 10'd1) begin
          state_next = OVER;
        end
      end
      default: begin
      end
    endcase

    if (reset_hold || window_end) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // lane counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        count[lane] <= 4'd0;
      end
      hunt <= 4'hf;
    end else if (clear_lanes) begin
      for (int lane = 0; lane < 4; lane++) begin
        count[lane] <= 4'd0;
      end
      if (reset_hold || framing_error) begin
        hunt <= 4'hf;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_pop[lane] && (count[lane] != 4'd0 || head[lane][16])) begin
          count[lane] <= count[lane] + 4'd1;
          hunt[lane] <= 1'b0;
        end
      end
    end
  end

  // quiet and skew timers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 6'd0;
      skew <= 5'd0;
      pending <= 1'b0;
      discard <= 1'b1;
    end else begin
      if (rd_rst || any_pop) begin
        quiet <= 6'd0;
      end else if (!all_done && quiet != QUIET_LIMIT) begin
        quiet <= quiet + 6'd1;
      end

      if (|done && !all_done && !clear_lanes) begin
        skew <= skew + 5'd1;
      end else begin
        skew <= 5'd0;
      end

      if (reset_hold) begin
        pending <= 1'b0;
        discard <= 1'b1;
      end else if (window_end) begin
        pending <= 1'b1;
        discard <= 1'b0;
      end else if (hold_request || framing_error) begin
        pending <= 1'b0;
      end
    end
  end

  // line parameters, taken with the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gates <= 10'd0;
      short_gates <= 10'd0;
      shift <= 5'd0;
      seq <= 8'd0;
    end else if (state == HOLD && win_grant) begin
      gates <= win_gates;
      short_gates <= win_short;
      shift <= win_shift;
      seq <= win_seq;
    end
  end

  // gates issued and snapshots in excess
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 10'd0;
      excess <= 16'd0;
    end else if (state == HOLD && win_grant) begin
      issued <= {9'd0, win_accept};
      excess <= 16'd0;
    end else begin
      if (issue) begin
        issued <= issued + 10'd1;
      end
      if (all_done && state == OVER && !reset_hold && excess != 16'hffff) begin
        excess <= excess + 16'd1;
      end
    end
  end

  // snapshot out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
      tag_gate <= 9'd0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      tag_copy <= 1'b0;
    end else begin
      snap_valid <= issue;
      if (grant_taken) begin
        tag_gate <= 9'd0;
        tag_first <= 1'b1;
        tag_last <= win_gates == 10'd1;
        tag_copy <= win_copy;
      end else if (issue) begin
        tag_gate <= issued[8:0];
        tag_first <= 1'b0;
        tag_last <= issued == gates - 10'd1;
        tag_copy <= 1'b0;
      end
    end
  end

  assign snap_tag = {seq, shift, short_gates, gates, tag_gate, tag_copy, tag_last, tag_first};

  // handshake with the decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_req <= 1'b0;
    end else begin
      win_req <= hold_request;
    end
  end

  // a cut line is aborted once its last gate has left the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
      line_abort <= 1'b0;
    end else begin
      line_abort <= 1'b0;
      if (cut) begin
        abort_pending <= 1'b1;
      end else if (abort_pending && !pipe_busy) begin
        abort_pending <= 1'b0;
        line_abort <= 1'b1;
      end
    end
  end

  assign line_running = state == LINE || abort_pending;

  // a window runs from the decoder's decision on its start until it ends, whatever its outcome, so a
  // pulse armed while it runs belongs to the next window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_running <= 1'b0;
    end else if (reset_hold || window_end) begin
      window_running <= 1'b0;
    end else if (hold_request) begin
      window_running <= 1'b1;
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_cut <= 1'b0;
      ev_excess <= 1'b0;
      ev_framing <= 1'b0;
      ev_framing_lanes <= 4'd0;
    end else begin
      ev_cut <= cut;
      ev_excess <= excess_report;
      ev_framing <= framing_error;
      if (framing_error) begin
        ev_framing_lanes <= done;
      end
    end
  end

  // a cut or an excess report leaves the line, and both counts stay put until the next grant
  assign ev_cut_gates = issued;
  assign ev_excess_count = excess;

  assert property (@(posedge clk) disable iff (!rst_n) win_grant |-> state == HOLD);

  // the fft and the interpolator let a snapshot go 42 cycles after taking it, inside the 50-cycle
  // snapshot period, so a snapshot of a line never waits and the lane fifos never fill
  assert property (@(posedge clk) disable iff (!rst_n) all_done && state == LINE |-> snap_ready);

  assert property (@(posedge clk) disable iff (!rst_n) line_abort |-> !pipe_busy);

endmodule
