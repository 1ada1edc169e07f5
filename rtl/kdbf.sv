module kdbf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [27:0] scan_in,
  output logic [27:0] scan_out,

  input  logic [31:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,

  output logic [31:0] out_data,
  output logic [7:0]  out_tag,
  output logic        out_valid,
  input  logic        out_ready,

  input  logic [3:0]  phy_rx_p,
  input  logic [3:0]  phy_rx_n
);

  // resets and word clock
  logic             core_rst_n;
  logic             wclk;
  logic             wrst_n;
  logic             wclk_rst_in_n;
  logic             wclk_reset_request;

  // phy
  logic             phy_wclk;
  logic             phy_lock;
  logic [3:0][15:0] phy_lane_data;
  logic [3:0]       phy_lane_valid;
  logic [3:0]       phy_lane_frame;
  logic             cfg_link_rst;
  logic [3:0]       cfg_lane_en;
  logic [3:0]       cfg_polarity;
  logic [15:0]      cfg_eq;
  logic             rd_rst;
  logic             lock_sync;
  logic             link_in_reset;

  // lanes
  logic [3:0]       lane_pop;
  logic [3:0]       lane_empty;
  logic [3:0][16:0] lane_word;
  logic [3:0]       wptr_sync_zero;

  // window decision
  logic             win_req;
  logic             win_grant;
  logic             win_accept;
  logic             win_copy;
  logic [9:0]       win_gates;
  logic [9:0]       win_short;
  logic [4:0]       win_shift;
  logic [7:0]       win_seq;
  logic             window_running;
  logic             line_running;
  logic             line_abort;

  // datapath
  logic             snap_valid;
  logic [511:0]     snap_data;
  logic [44:0]      snap_tag;
  logic             snap_ready;
  logic             fft_valid;
  logic [511:0]     fft_data;
  logic [44:0]      fft_tag;
  logic             fft_hold;
  logic             fft_busy;
  logic             beam_valid;
  logic [511:0]     beam_data;
  logic [44:0]      beam_tag;
  logic             interp_busy;
  logic             dist_busy;
  logic             pipe_busy;

  // datapath events
  logic             ev_cut;
  logic [9:0]       ev_cut_gates;
  logic             ev_excess;
  logic [15:0]      ev_excess_count;
  logic             ev_framing;
  logic [3:0]       ev_framing_lanes;
  logic             ev_done;
  logic [7:0]       ev_done_seq;
  logic [15:0]      ev_done_stamp;

  // settings from descriptors
  logic             wt_we;
  logic [5:0]       wt_addr;
  logic [31:0]      wt_data;
  logic             copy_req;
  logic             copy_done;
  logic             coef_we;
  logic [5:0]       coef_addr;
  logic [63:0]      coef_data;
  logic             phy_we;
  logic [31:0]      phy_data;

  // status
  logic [7:0]       line_seq;
  logic             window_status;
  logic             window_overrun;
  logic             decoder_status;
  logic [3:0]       decoder_code;
  logic [1:0]       decoder_seq;
  logic [31:0]      decoder_data;
  logic             decoder_hold;
  logic             st_valid;
  logic             st_ready;
  logic [3:0]       st_code;
  logic [1:0]       st_seq;
  logic [31:0]      st_data;

  // partitions
  logic [3:0]       bw_valid;
  logic [3:0]       bw_pair;
  logic [3:0][8:0]  bw_gate;
  logic [3:0][63:0] bw_data;
  logic [3:0]       cfg_start;
  logic [3:0]       cfg_abort;
  logic [3:0]       cfg_coef_we;
  logic [3:0]       cq_valid;
  logic [3:0]       cq_ready;
  logic [3:0][31:0] cq_data;
  logic [3:0][1:0]  cq_beam;
  logic [3:0]       cq_last;
  logic [3:0][1:0]  cq_seq;
  logic [3:0]       st_free;
  logic [3:0]       st_idle;
  logic [3:0]       part_free;
  logic [3:0]       part_idle;

  // resets
  kdbf_reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  // the link reset request is a scan flop, so test mode leaves the word-clock reset to the rst_n port alone
  assign wclk_rst_in_n = rst_n & (scan_mode | !wclk_reset_request);

  kdbf_reset_sync u_wclk_reset (
    .clk      (wclk),
    .rst_in_n (wclk_rst_in_n),
    .scan_mode(scan_mode),
    .rst_out_n(wrst_n)
  );

  kdbf_clock_mux u_wclk_mux (
    .func_clk (phy_wclk),
    .test_clk (clk),
    .scan_mode(scan_mode),
    .out_clk  (wclk)
  );

  // sample link
  slink_phy u_phy (
    .RX_P        (phy_rx_p),
    .RX_N        (phy_rx_n),
    .WCLK        (phy_wclk),
    .LOCK        (phy_lock),
    .LANE0_DATA  (phy_lane_data[0]),
    .LANE0_VALID (phy_lane_valid[0]),
    .LANE0_FRAME (phy_lane_frame[0]),
    .LANE1_DATA  (phy_lane_data[1]),
    .LANE1_VALID (phy_lane_valid[1]),
    .LANE1_FRAME (phy_lane_frame[1]),
    .LANE2_DATA  (phy_lane_data[2]),
    .LANE2_VALID (phy_lane_valid[2]),
    .LANE2_FRAME (phy_lane_frame[2]),
    .LANE3_DATA  (phy_lane_data[3]),
    .LANE3_VALID (phy_lane_valid[3]),
    .LANE3_FRAME (phy_lane_frame[3]),
    .CCLK        (clk),
    .CFG_LINK_RST(cfg_link_rst),
    .CFG_LANE_EN (cfg_lane_en),
    .CFG_POLARITY(cfg_polarity),
    .CFG_EQ      (cfg_eq)
  );

  kdbf_phy_ctrl u_phy_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .phy_we            (phy_we),
    .phy_data          (phy_data),
    .lock              (phy_lock),
    .wptr_sync_zero    (wptr_sync_zero),
    .cfg_link_rst      (cfg_link_rst),
    .cfg_lane_en       (cfg_lane_en),
    .cfg_polarity      (cfg_polarity),
    .cfg_eq            (cfg_eq),
    .rd_rst            (rd_rst),
    .wclk_reset_request(wclk_reset_request),
    .lock_sync         (lock_sync),
    .link_in_reset     (link_in_reset)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    kdbf_lane_rx u_lane_rx (
      .wclk          (wclk),
      .wrst_n        (wrst_n),
      .phy_data      (phy_lane_data[lane]),
      .phy_valid     (phy_lane_valid[lane]),
      .phy_frame     (phy_lane_frame[lane]),
      .clk           (clk),
      .rst_n         (core_rst_n),
      .rd_rst        (rd_rst),
      .scan_en       (scan_en),
      .pop           (lane_pop[lane]),
      .empty         (lane_empty[lane]),
      .word          (lane_word[lane]),
      .wptr_sync_zero(wptr_sync_zero[lane])
    );
  end

  // beamforming pipeline
  kdbf_deskew u_deskew (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rd_rst          (rd_rst),
    .scan_en         (scan_en),
    .lane_empty      (lane_empty),
    .lane_word0      (lane_word[0]),
    .lane_word1      (lane_word[1]),
    .lane_word2      (lane_word[2]),
    .lane_word3      (lane_word[3]),
    .lane_pop        (lane_pop),
    .win_req         (win_req),
    .win_grant       (win_grant),
    .win_accept      (win_accept),
    .win_copy        (win_copy),
    .win_gates       (win_gates),
    .win_short       (win_short),
    .win_shift       (win_shift),
    .win_seq         (win_seq),
    .snap_valid      (snap_valid),
    .snap_data       (snap_data),
    .snap_tag        (snap_tag),
    .snap_ready      (snap_ready),
    .pipe_busy       (pipe_busy),
    .line_abort      (line_abort),
    .window_running  (window_running),
    .line_running    (line_running),
    .ev_cut          (ev_cut),
    .ev_cut_gates    (ev_cut_gates),
    .ev_excess       (ev_excess),
    .ev_excess_count (ev_excess_count),
    .ev_framing      (ev_framing),
    .ev_framing_lanes(ev_framing_lanes)
  );

  kdbf_fft16 u_fft (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .snap_valid(snap_valid),
    .snap_data (snap_data),
    .snap_tag  (snap_tag),
    .snap_ready(snap_ready),
    .fft_valid (fft_valid),
    .fft_data  (fft_data),
    .fft_tag   (fft_tag),
    .hold      (fft_hold),
    .busy      (fft_busy)
  );

  kdbf_interp u_interp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .fft_valid (fft_valid),
    .fft_data  (fft_data),
    .fft_tag   (fft_tag),
    .fft_hold  (fft_hold),
    .beam_valid(beam_valid),
    .beam_data (beam_data),
    .beam_tag  (beam_tag),
    .busy      (interp_busy),
    .wt_we     (wt_we),
    .wt_addr   (wt_addr),
    .wt_data   (wt_data),
    .copy_req  (copy_req),
    .copy_done (copy_done)
  );

  assign pipe_busy = fft_busy | interp_busy | dist_busy;

  kdbf_beam_dist u_dist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beam_valid   (beam_valid),
    .beam_data    (beam_data),
    .beam_tag     (beam_tag),
    .line_abort   (line_abort),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .bw_valid     (bw_valid),
    .bw_pair      (bw_pair),
    .bw_gate      (bw_gate),
    .bw_data      (bw_data),
    .cfg_start    (cfg_start),
    .cfg_abort    (cfg_abort),
    .cfg_coef_we  (cfg_coef_we),
    .ev_done      (ev_done),
    .ev_done_seq  (ev_done_seq),
    .ev_done_stamp(ev_done_stamp),
    .stamp        (),
    .busy         (dist_busy)
  );

  // control
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_free <= 4'd0;
      part_idle <= 4'd0;
    end else begin
      part_free <= st_free;
      part_idle <= st_idle;
    end
  end

  kdbf_desc_dec u_dec (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .win_req       (win_req),
    .win_grant     (win_grant),
    .win_accept    (win_accept),
    .win_copy      (win_copy),
    .win_gates     (win_gates),
    .win_short     (win_short),
    .win_shift     (win_shift),
    .win_seq       (win_seq),
    .window_running(window_running),
    .line_running  (line_running),
    .pipe_busy     (pipe_busy),
    .part_free     (part_free),
    .part_idle     (part_idle),
    .wt_we         (wt_we),
    .wt_addr       (wt_addr),
    .wt_data       (wt_data),
    .copy_req      (copy_req),
    .copy_done     (copy_done),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .phy_we        (phy_we),
    .phy_data      (phy_data),
    .lock_sync     (lock_sync),
    .link_in_reset (link_in_reset),
    .line_seq      (line_seq),
    .window_status (window_status),
    .window_overrun(window_overrun),
    .decoder_status(decoder_status),
    .decoder_code  (decoder_code),
    .decoder_seq   (decoder_seq),
    .decoder_data  (decoder_data),
    .decoder_hold  (decoder_hold)
  );

  kdbf_status_queue u_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ev_done         (ev_done),
    .ev_done_seq     (ev_done_seq),
    .ev_done_stamp   (ev_done_stamp),
    .ev_cut          (ev_cut),
    .ev_cut_gates    (ev_cut_gates),
    .ev_excess       (ev_excess),
    .ev_excess_count (ev_excess_count),
    .ev_framing      (ev_framing),
    .ev_framing_lanes(ev_framing_lanes),
    .line_seq        (line_seq),
    .window_status   (window_status),
    .window_overrun  (window_overrun),
    .window_seq      (win_seq),
    .decoder_status  (decoder_status),
    .decoder_code    (decoder_code),
    .decoder_seq     (decoder_seq),
    .decoder_data    (decoder_data),
    .decoder_hold    (decoder_hold),
    .st_valid        (st_valid),
    .st_ready        (st_ready),
    .st_code         (st_code),
    .st_seq          (st_seq),
    .st_data         (st_data)
  );

  kdbf_out_merge u_merge (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .cq_valid (cq_valid),
    .cq_ready (cq_ready),
    .cq_data  (cq_data),
    .cq_beam  (cq_beam),
    .cq_last  (cq_last),
    .cq_seq   (cq_seq),
    .st_valid (st_valid),
    .st_ready (st_ready),
    .st_code  (st_code),
    .st_seq   (st_seq),
    .st_data  (st_data),
    .out_data (out_data),
    .out_tag  (out_tag),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

  // partitions, each with four of the steered beams
  kdbf_part u_part0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .bw_valid     (bw_valid[0]),
    .bw_pair      (bw_pair[0]),
    .bw_gate      (bw_gate[0]),
    .bw_data      (bw_data[0]),
    .cfg_start    (cfg_start[0]),
    .cfg_abort    (cfg_abort[0]),
    .cfg_coef_we  (cfg_coef_we[0]),
    .cq_valid     (cq_valid[0]),
    .cq_ready     (cq_ready[0]),
    .cq_data      (cq_data[0]),
    .cq_beam      (cq_beam[0]),
    .cq_last      (cq_last[0]),
    .cq_seq       (cq_seq[0]),
    .st_free      (st_free[0]),
    .st_idle      (st_idle[0])
  );

  kdbf_part u_part1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .bw_valid     (bw_valid[1]),
    .bw_pair      (bw_pair[1]),
    .bw_gate      (bw_gate[1]),
    .bw_data      (bw_data[1]),
    .cfg_start    (cfg_start[1]),
    .cfg_abort    (cfg_abort[1]),
    .cfg_coef_we  (cfg_coef_we[1]),
    .cq_valid     (cq_valid[1]),
    .cq_ready     (cq_ready[1]),
    .cq_data      (cq_data[1]),
    .cq_beam      (cq_beam[1]),
    .cq_last      (cq_last[1]),
    .cq_seq       (cq_seq[1]),
    .st_free      (st_free[1]),
    .st_idle      (st_idle[1])
  );

  kdbf_part u_part2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .bw_valid     (bw_valid[2]),
    .bw_pair      (bw_pair[2]),
    .bw_gate      (bw_gate[2]),
    .bw_data      (bw_data[2]),
    .cfg_start    (cfg_start[2]),
    .cfg_abort    (cfg_abort[2]),
    .cfg_coef_we  (cfg_coef_we[2]),
    .cq_valid     (cq_valid[2]),
    .cq_ready     (cq_ready[2]),
    .cq_data      (cq_data[2]),
    .cq_beam      (cq_beam[2]),
    .cq_last      (cq_last[2]),
    .cq_seq       (cq_seq[2]),
    .st_free      (st_free[2]),
    .st_idle      (st_idle[2])
  );

  kdbf_part u_part3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .bw_valid     (bw_valid[3]),
    .bw_pair      (bw_pair[3]),
    .bw_gate      (bw_gate[3]),
    .bw_data      (bw_data[3]),
    .cfg_start    (cfg_start[3]),
    .cfg_abort    (cfg_abort[3]),
    .cfg_coef_we  (cfg_coef_we[3]),
    .cq_valid     (cq_valid[3]),
    .cq_ready     (cq_ready[3]),
    .cq_data      (cq_data[3]),
    .cq_beam      (cq_beam[3]),
    .cq_last      (cq_last[3]),
    .cq_seq       (cq_seq[3]),
    .st_free      (st_free[3]),
    .st_idle      (st_idle[3])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[27:16] = 12'd0;

endmodule
