module kdbf_pc_seq #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  // the partition's reset port, ahead of its register: it qualifies the assertions only
  input  logic       port_rst_n,
  input  logic       scan_en,

  input  logic       start,
  input  logic [9:0] gates,
  input  logic [9:0] short_gates,
  input  logic [4:0] shift_in,
  input  logic [1:0] seq_in,
  input  logic       abort,
  input  logic       write_valid,
  input  logic       write_pair,
  input  logic [8:0] write_gate,
  input  logic       pop,

  output logic       writing,
  output logic       write_half,
  output logic       read_half,
  output logic       coefficient_read,
  output logic [5:0] coefficient_address,
  output logic       coefficient_capture,
  output logic       read_a,
  output logic       read_b,
  output logic [8:0] read_address,
  output logic       capture_a,
  output logic       capture_b,
  output logic       coefficient_select,
  output logic       odd_tap,
  output logic       lane_load,
  output logic       zero,
  output logic       lane_pass,
  output logic       product_enable,
  output logic       combine_enable,
  output logic       accumulate_enable,
  output logic       first_tap,
  output logic [4:0] shift,

  output logic       push,
  output logic       push_pass,
  output logic       push_last,
  output logic [1:0] push_seq,

  output logic       st_free,
  output logic       st_idle
);

  localparam int PASSES = 4 / LANES;

  // output fifo capacity, its output register included
  localparam logic [3:0] FIFO_WORDS = 4'd8;

  typedef enum logic [1:0] {
    FREE,
    WRITING,
    WAITING,
    COMPRESSING
  } half_state_t;

  half_state_t state [2];
  half_state_t state_next [2];
  logic        parameter_clk [2];
  logic        line_clk;
  logic [8:0]  last_gate [2];
  logic [9:0]  short_count [2];
  logic [4:0]  half_shift [2];
  logic [1:0]  half_seq [2];
  logic        free0;
  logic        free1;
  logic        take_half;
  logic        accept;
  logic        last_written;
  logic        line_written;
  logic        compressing;
  logic        waiting_half;
  logic        begin_line;
  logic        end_line;
  logic [8:0]  line_last_gate;
  logic [9:0]  line_short;
  logic [5:0]  tap;
  logic [8:0]  gate;
  logic        pass;
  logic        issuing;
  logic        issue_done;
  logic        gate_end;
  logic        final_gate;
  logic        launch;
  logic        no_sample;
  logic        pipe_empty;
  logic [3:0]  credit;
  logic [7:1]  valid_pipe;
  logic [7:1]  last_pipe;
  logic [3:1]  zero_pipe;
  logic [2:1]  odd_pipe;
  logic        short_gate;
  logic        read_a_next;
  logic        read_b_next;

  // half states
  assign free0 = state[0] == FREE;
  assign free1 = state[1] == FREE;
  assign writing = state[0] == WRITING || state[1] == WRITING;
  assign write_half = state[1] == WRITING;
  assign compressing = state[0] == COMPRESSING || state[1] == COMPRESSING;
  assign read_half = state[1] == COMPRESSING;
  assign waiting_half = state[1] == WAITING;

  assign take_half = (free0 && free1) ? !last_written : free1;
  assign accept = start && (free0 || free1);
  assign line_written = write_valid && write_pair && writing && write_gate == last_gate[write_half];
  assign begin_line = !compressing && (state[0] == WAITING || state[1] == WAITING);
  assign end_line = compressing && issue_done && pipe_empty;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      state_next[half] = state[half];
      case (state[half])
        FREE:
          if (accept && take_half == half[0])
            state_next[half] = WRITING;
        WRITING:
          if (abort)
            state_next[half] = FREE;
          else if (line_written)
            state_next[half] = WAITING;
        WAITING:
          if (begin_line)
            state_next[half] = COMPRESSING;
        default:
          if (end_line)
            state_next[half] = FREE;
      endcase
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      last_written <= 1'b1;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];
      if (accept)
        last_written <= take_half;
    end

  // line parameters kept with each half
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [8:0] stored_last_gate;
    logic [9:0] stored_short;
    logic [4:0] stored_shift;
    logic [1:0] stored_seq;

    kdbf_clock_gate u_parameter_gate (
      .clk,
      .enable  (accept && take_half == half),
      .scan_en,
      .gclk    (parameter_clk[half])
    );

    always_ff @(posedge parameter_clk[half]) begin
      stored_last_gate <= 9'(gates - 10'd1);
      stored_short <= short_gates;
      stored_shift <= shift_in;
      stored_seq <= seq_in;
    end

    assign last_gate[half] = stored_last_gate;
    assign short_count[half] = stored_short;
    assign half_shift[half] = stored_shift;
    assign half_seq[half] = stored_seq;
  end

  // the shift is copied at line start, so the lanes never see the half select
  kdbf_clock_gate u_line_gate (
    .clk,
    .enable  (begin_line),
    .scan_en,
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk)
    shift <= half_shift[waiting_half];

  assign line_last_gate = last_gate[read_half];
  assign line_short = short_count[read_half];
  assign push_seq = half_seq[read_half];

  // gate and tap counters
  assign gate_end = issuing && tap == 6'd63;
  assign final_gate = gate == line_last_gate && pass == 1'(PASSES - 1);
  assign launch = compressing && !issue_done && credit >= 4'(LANES) && (!issuing || (gate_end && !final_gate));

  always_ff @(posedge clk)
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_done <= 1'b0;
    end else begin
      issuing <= launch || (issuing && !gate_end);
      if (begin_line)
        issue_done <= 1'b0;
      else if (gate_end && final_gate)
        issue_done <= 1'b1;
    end

  always_ff @(posedge clk)
    if (launch)
      tap <= 6'd0;
    else if (issuing)
      tap <= tap + 6'd1;

  if (PASSES == 2) begin : g_two_passes
    logic [3:1] pass_pipe;

    always_ff @(posedge clk)
      if (begin_line) begin
        gate <= 9'd0;
        pass <= 1'b0;
      end else if (gate_end && gate == line_last_gate) begin
        gate <= 9'd0;
        pass <= 1'b1;
      end else if (gate_end) begin
        gate <= gate + 9'd1;
      end

    always_ff @(posedge clk)
      pass_pipe <= {pass_pipe[2:1], pass};

    // a gate's result leaves 7 cycles after its last tap, long before the next gate ends
    always_ff @(posedge clk)
      if (gate_end)
        push_pass <= pass;

    assign lane_pass = pass_pipe[3];
  end else begin : g_one_pass
    assign pass = 1'b0;
    assign lane_pass = 1'b0;
    assign push_pass = 1'b0;

    always_ff @(posedge clk)
      if (begin_line)
        gate <= 9'd0;
      else if (gate_end)
        gate <= gate + 9'd1;
  end

  // output words reserved at gate start, returned as they leave
  always_ff @(posedge clk)
    if (!rst_n)
      credit <= FIFO_WORDS;
    else
      credit <= credit - (launch ? 4'(LANES) : 4'd0) + (pop ? 4'd1 : 4'd0);

  // read issue
  assign no_sample = 9'(tap) > gate;
  assign read_a_next = issuing && !no_sample && (PASSES == 1 || !pass);
  assign read_b_next = issuing && !no_sample && (PASSES == 1 || pass);
  assign short_gate = 10'(gate) < line_short;
  assign coefficient_read = issuing && !tap[0];
  assign coefficient_address = {short_gate, tap[5:1]};

  always_ff @(posedge clk)
    if (!rst_n) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
      capture_a <= 1'b0;
      capture_b <= 1'b0;
      coefficient_capture <= 1'b0;
      valid_pipe <= '0;
    end else begin
      read_a <= read_a_next;
      read_b <= read_b_next;
      capture_a <= read_a;
      capture_b <= read_b;
      coefficient_capture <= coefficient_read;
      valid_pipe <= {valid_pipe[6:1], issuing};
    end

  always_ff @(posedge clk) begin
    read_address <= gate - 9'(tap);
    last_pipe <= {last_pipe[6:1], tap == 6'd63};
    zero_pipe <= {zero_pipe[2:1], no_sample};
    odd_pipe <= {odd_pipe[1], tap[0]};
  end

  // held from a gate's last tap until its result is pushed
  always_ff @(posedge clk)
    if (gate_end)
      push_last <= gate == line_last_gate;

  // taps reach the accumulator in order, so tap 0 follows tap 63
  always_ff @(posedge clk)
    if (!rst_n)
      first_tap <= 1'b1;
    else if (accumulate_enable)
      first_tap <= last_pipe[6];

  // stage enables
  assign coefficient_select = valid_pipe[2];
  assign odd_tap = odd_pipe[2];
  assign lane_load = valid_pipe[3];
  assign zero = zero_pipe[3];
  assign product_enable = valid_pipe[4];
  assign combine_enable = valid_pipe[5];
  assign accumulate_enable = valid_pipe[6];

  // all lane results of a gate enter the fifo together
  assign push = valid_pipe[7] && last_pipe[7];
  assign pipe_empty = !issuing && valid_pipe == '0;

  // status
  always_ff @(posedge clk)
    if (!rst_n) begin
      st_free <= 1'b0;
      st_idle <= 1'b0;
    end else begin
      st_free <= free0 || free1;
      st_idle <= free0 && free1 && credit == FIFO_WORDS && !start;
    end

  // a line opens only in a free half, after the previous one was completed or aborted
  always_ff @(posedge clk)
    if (port_rst_n && rst_n && start)
      assert (!writing && (free0 || free1) && gates != 10'd0 && gates <= 10'd512);

  always_ff @(posedge clk)
    if (port_rst_n && rst_n && write_valid)
      assert (writing);

endmodule
