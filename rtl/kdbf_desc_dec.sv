module kdbf_desc_dec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,

  input  logic        win_req,
  output logic        win_grant,
  output logic        win_accept,
  output logic        win_copy,
  output logic [9:0]  win_gates,
  output logic [9:0]  win_short,
  output logic [4:0]  win_shift,
  output logic [7:0]  win_seq,

  input  logic        window_running,
  input  logic        line_running,
  input  logic        pipe_busy,
  input  logic [3:0]  part_free,
  input  logic [3:0]  part_idle,

  output logic        wt_we,
  output logic [5:0]  wt_addr,
  output logic [31:0] wt_data,
  output logic        copy_req,
  input  logic        copy_done,

  output logic        coef_we,
  output logic [5:0]  coef_addr,
  output logic [63:0] coef_data,

  output logic        phy_we,
  output logic [31:0] phy_data,
  input  logic        lock_sync,
  input  logic        link_in_reset,

  output logic [7:0]  line_seq,
  output logic        window_status,
  output logic        window_overrun,
  output logic        decoder_status,
  output logic [3:0]  decoder_code,
  output logic [1:0]  decoder_seq,
  output logic [31:0] decoder_data,
  input  logic        decoder_hold
);

  localparam logic [7:0] SYNC = 8'ha5;
  localparam logic [3:0] TYPE_PULSE = 4'd1;
  localparam logic [3:0] TYPE_WEIGHTS = 4'd2;
  localparam logic [3:0] TYPE_COEFS = 4'd3;
  localparam logic [3:0] TYPE_PHY = 4'd4;
  localparam logic [3:0] TYPE_STATUS = 4'd5;

  localparam logic [3:0] CODE_REPORT = 4'd0;
  localparam logic [3:0] CODE_HEADER_ERROR = 4'd6;
  localparam logic [3:0] CODE_REPLACED = 4'd8;
  localparam logic [3:0] CODE_DISARMED = 4'd9;
  localparam logic [3:0] CODE_BAD_PARAM = 4'd10;

  localparam logic [6:0] LAST_WEIGHT = 7'd47;
  localparam logic [6:0] LAST_TAP = 7'd127;

  // a granted line's cfg_start leaves the distribution about 51 cycles after the grant, and st_free follows
  // within 8 cycles. partitions count as busy for 90 cycles after a grant, still short of the 100 cycles
  // between two window starts
  localparam logic [6:0] FREE_HOLD = 7'd90;
  localparam logic [3:0] IDLE_TAIL = 4'd8;

  // port register with skid
  logic        head_valid;
  logic [31:0] head_word;
  logic        skid_valid;
  logic [31:0] skid_word;
  logic        push;
  logic        head_pop;
  logic        head_load;
  logic        skid_load;
  logic        skid_next;
  logic        head_clk;
  logic        skid_clk;

  // decode register
  logic        word_valid;
  logic [31:0] word;
  logic        word_header;
  logic        word_pulse;
  logic        word_weights;
  logic        word_coefs;
  logic        word_phy;
  logic        word_status;
  logic        word_gates_ok;
  logic        word_clk;
  logic        take;

  // packet state
  logic        in_pulse;
  logic        in_weights;
  logic        in_coefs;
  logic        in_phy;
  logic        in_header;
  logic [6:0]  index;
  logic        error_run;
  logic        header_dwell;
  logic [4:0]  header_shift;
  logic [7:0]  header_seq;
  logic [31:0] long_tap;
  logic        header_load;
  logic        long_load;
  logic        header_clk;
  logic        long_clk;

  // armed pulse
  logic        armed;
  logic        armed_dwell;
  logic [9:0]  armed_gates;
  logic [9:0]  armed_short;
  logic [4:0]  armed_shift;
  logic [7:0]  armed_seq;
  logic        arm;
  logic        armed_clk;

  // holds
  logic        copy_inflight;
  logic        copy_pending;
  logic [6:0]  free_hold;
  logic        activity;
  logic [3:0]  idle_tail;
  logic        coefs_busy;
  logic        held;
  logic        stall;
  logic [16:0] timer;
  logic        timer_run;
  logic        expire;

  logic        header_error;
  logic        report;
  logic        rejected;
  logic        param_run;
  logic        bad_param;
  logic        replace;
  logic        decide;
  logic        accept;

  // descriptor port
  assign push = desc_valid & desc_ready;
  assign head_pop = head_valid & (!word_valid | take);
  assign head_load = (!head_valid | head_pop) & (skid_valid | push);
  assign skid_load = head_valid & !head_pop & push;
  assign skid_next = !(!head_valid | head_pop) & (skid_valid | push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      desc_ready <= !skid_next;
      skid_valid <= skid_next;
      if (!head_valid | head_pop) begin
        head_valid <= skid_valid | push;
      end
    end
  end

  kdbf_clock_gate u_head_gate (
    .clk    (clk),
    .enable (head_load),
    .scan_en(scan_en),
    .gclk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= skid_valid ? skid_word : desc_data;
  end

  kdbf_clock_gate u_skid_gate (
    .clk    (clk),
    .enable (skid_load),
    .scan_en(scan_en),
    .gclk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= desc_data;
  end

  // header checks ahead of the decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (!word_valid | take) begin
      word_valid <= head_valid;
    end
  end

  kdbf_clock_gate u_word_gate (
    .clk    (clk),
    .enable (head_pop),
    .scan_en(scan_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= head_word;
    word_header <= (head_word[31:24] == SYNC) & !(^head_word) & (head_word[23:20] >= TYPE_PULSE)
                   & (head_word[23:20] <= TYPE_STATUS);
    word_pulse <= (head_word[23:20] == TYPE_PULSE);
    word_weights <= (head_word[23:20] == TYPE_WEIGHTS);
    word_coefs <= (head_word[23:20] == TYPE_COEFS);
    word_phy <= (head_word[23:20] == TYPE_PHY);
    word_status <= (head_word[23:20] == TYPE_STATUS);
    word_gates_ok <= (head_word[25:16] != 10'd0) & (head_word[25:16] <= 10'd512) & (head_word[9:0] <= 10'd512);
  end

  // holds at the header
  assign in_header = !in_pulse & !in_weights & !in_coefs & !in_phy;
  assign copy_pending = (armed & armed_dwell) | copy_inflight;
  assign coefs_busy = armed | (free_hold != 7'd0) | activity | (idle_tail != 4'd0);
  assign held = word_valid & in_header & word_header
                & ((word_weights & copy_pending) | (word_coefs & coefs_busy));

  // the armed pulse must stay put under a window decision, and a status word is
  // sent only while the queue can take it at once
  assign stall = win_req | (decoder_hold & (in_header | in_pulse));
  assign take = word_valid & !held & !stall;

  // disarm after a long hold
  assign timer_run = held & armed & !window_running;
  assign expire = timer_run & (&timer) & !win_req & !decoder_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= 17'd0;
    end else if (!timer_run | expire) begin
      timer <= 17'd0;
    end else if (!(&timer)) begin
      timer <= timer + 17'd1;
    end
  end

  // status words of the decoder
  assign header_error = take & in_header & !word_header & !error_run;
  assign report = take & in_header & word_header & word_status;
  assign rejected = take & in_pulse & !word_gates_ok;
  assign bad_param = rejected & !param_run;
  assign replace = take & in_pulse & word_gates_ok & armed;

  always_comb begin
    decoder_status = header_error | report | bad_param | replace | expire;
    decoder_code = CODE_REPORT;
    decoder_seq = 2'd0;
    decoder_data = {lock_sync, link_in_reset, armed, window_running, &part_idle, 3'd0,
                    armed ? armed_seq : 8'd0, 16'd0};
    if (header_error) begin
      decoder_code = CODE_HEADER_ERROR;
      decoder_data = word;
    end else if (bad_param) begin
      decoder_code = CODE_BAD_PARAM;
      decoder_seq = header_seq[1:0];
      decoder_data = {header_seq, 24'd0};
    end else if (replace) begin
      decoder_code = CODE_REPLACED;
      decoder_seq = header_seq[1:0];
      decoder_data = {header_seq, armed_seq, 16'd0};
    end else if (expire) begin
      decoder_code = CODE_DISARMED;
      decoder_seq = armed_seq[1:0];
      decoder_data = {armed_seq, 24'd0};
    end
  end

  // a run of rejected PULSEs sends one BAD_PARAM. Any other packet, a header error or the core reset ends it,
  // but the word-clock reset does not
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_run <= 1'b0;
    end else if (take & in_pulse) begin
      param_run <= !word_gates_ok;
    end else if (take & in_header & !(word_header & word_pulse)) begin
      param_run <= 1'b0;
    end
  end

  // packet sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pulse <= 1'b0;
      in_weights <= 1'b0;
      in_coefs <= 1'b0;
      in_phy <= 1'b0;
      index <= 7'd0;
      error_run <= 1'b0;
    end else if (take) begin
      if (in_header) begin
        error_run <= !word_header;
        in_pulse <= word_header & word_pulse;
        in_weights <= word_header & word_weights;
        in_coefs <= word_header & word_coefs;
        in_phy <= word_header & word_phy;
        index <= 7'd0;
      end else begin
        index <= index + 7'd1;
        if (in_pulse | in_phy) begin
          in_pulse <= 1'b0;
          in_phy <= 1'b0;
        end
        if (in_weights & (index == LAST_WEIGHT)) begin
          in_weights <= 1'b0;
        end
        if (in_coefs & (index == LAST_TAP)) begin
          in_coefs <= 1'b0;
        end
      end
    end
  end

  assign header_load = take & in_header & word_pulse;
  assign long_load = take & in_coefs & !index[0];

  kdbf_clock_gate u_header_gate (
    .clk    (clk),
    .enable (header_load),
    .scan_en(scan_en),
    .gclk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_dwell <= word[19];
    header_shift <= word[18:14];
    header_seq <= word[13:6];
  end

  kdbf_clock_gate u_long_gate (
    .clk    (clk),
    .enable (long_load),
    .scan_en(scan_en),
    .gclk   (long_clk)
  );

  always_ff @(posedge long_clk) begin
    long_tap <= word;
  end

  // payload writes, in the cycle that takes the word
  assign wt_we = take & in_weights;
  assign wt_addr = index[5:0];
  assign wt_data = word;
  assign coef_we = take & in_coefs & index[0];
  assign coef_addr = index[6:1];
  assign coef_data = {word, long_tap};
  assign phy_we = take & in_phy;
  assign phy_data = word;

  // armed pulse
  assign decide = win_req;
  assign accept = armed & (&part_free) & (free_hold == 7'd0);
  assign arm = take & in_pulse & word_gates_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      armed_dwell <= 1'b0;
    end else if (decide | expire) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
      armed_dwell <= header_dwell | (armed & armed_dwell);
    end
  end

  kdbf_clock_gate u_armed_gate (
    .clk    (clk),
    .enable (arm),
    .scan_en(scan_en),
    .gclk   (armed_clk)
  );

  always_ff @(posedge armed_clk) begin
    armed_gates <= word[25:16];
    armed_short <= word[9:0];
    armed_shift <= header_shift;
    armed_seq <= header_seq;
  end

  // window decision for all partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_grant <= 1'b0;
      win_accept <= 1'b0;
      window_status <= 1'b0;
      window_overrun <= 1'b0;
      line_seq <= 8'd0;
    end else begin
      win_grant <= decide;
      win_accept <= decide & accept;
      window_status <= decide & !accept;
      window_overrun <= decide & armed & !accept;
      if (decide & accept) begin
        line_seq <= armed_seq;
      end
    end
  end

  assign win_copy = armed_dwell;
  assign win_gates = armed_gates;
  assign win_short = armed_short;
  assign win_shift = armed_shift;
  assign win_seq = armed_seq;

  // dwell copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_req <= 1'b0;
      copy_inflight <= 1'b0;
    end else begin
      copy_req <= (decide & armed & armed_dwell & !accept) | (expire & armed_dwell);
      if ((decide | expire) & armed & armed_dwell) begin
        copy_inflight <= 1'b1;
      end else if (copy_done) begin
        copy_inflight <= 1'b0;
      end
    end
  end

  // partition state lags a grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_hold <= 7'd0;
      activity <= 1'b0;
      idle_tail <= 4'd0;
    end else begin
      if (decide & accept) begin
        free_hold <= FREE_HOLD;
      end else if (free_hold != 7'd0) begin
        free_hold <= free_hold - 7'd1;
      end
      activity <= line_running | pipe_busy | !(&part_idle);
      if (activity) begin
        idle_tail <= IDLE_TAIL;
      end else if (idle_tail != 4'd0) begin
        idle_tail <= idle_tail - 4'd1;
      end
    end
  end

endmodule
