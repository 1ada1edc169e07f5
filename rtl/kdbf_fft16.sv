module kdbf_fft16 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         snap_valid,
  input  logic [511:0] snap_data,
  input  logic [44:0]  snap_tag,
  output logic         snap_ready,

  output logic         fft_valid,
  output logic [511:0] fft_data,
  output logic [44:0]  fft_tag,
  input  logic         hold,
  output logic         busy
);

  localparam logic [4:0] LAST_WRITE = 5'd16;

  typedef struct packed {
    logic [1:0] stage;
    logic [1:0] slot;
  } slot_t;

  logic [4:0]  count;
  logic        issue;
  slot_t       issue_slot;
  slot_t       write_slot;

  logic [31:0] element_by_parity [2][8];

  logic [3:0]  read_p [2];
  logic [3:0]  read_q [2];
  logic [2:0]  twiddle [2];
  logic [3:0]  write_p [2];
  logic [3:0]  write_q [2];
  logic        result_valid [2];
  logic [31:0] result_p [2];
  logic [31:0] result_q [2];

  // in a stage of span 2^(stage+1), butterfly j has p = j with a zero
  // inserted at bit stage, q the same with a one, and twiddle k * 16 / span
  function automatic logic [3:0] index_p(input logic [1:0] stage, input logic [2:0] j);
    case (stage)
      2'd0: return {j, 1'b0};
      2'd1: return {j[2:1], 1'b0, j[0]};
      2'd2: return {j[2], 1'b0, j[1:0]};
      default: return {1'b0, j};
    endcase
  endfunction

  function automatic logic [3:0] index_q(input logic [1:0] stage, input logic [2:0] j);
    case (stage)
      2'd0: return {j, 1'b1};
      2'd1: return {j[2:1], 1'b1, j[0]};
      2'd2: return {j[2], 1'b1, j[1:0]};
      default: return {1'b1, j};
    endcase
  endfunction

  function automatic logic [2:0] twiddle_index(input logic [1:0] stage, input logic [2:0] j);
    case (stage)
      2'd0: return 3'd0;
      2'd1: return {j[0], 2'b00};
      2'd2: return {j[1:0], 1'b0};
      default: return j;
    endcase
  endfunction

  function automatic logic [3:0] bit_reverse(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 5'd0;
      fft_valid <= 1'b0;
    end else begin
      fft_valid <= busy && count == LAST_WRITE;
      if (snap_valid) begin
        busy <= 1'b1;
        count <= 5'd0;
      end else if (fft_valid) begin
        busy <= 1'b0;
      end else if (busy) begin
        count <= count + 5'd1;
      end
    end
  end

  // the result stays in the working array until the interpolator has read it
  assign snap_ready = !busy && !hold;

  // the four stages issue back to back. A result is written in the cycle after
  // its issue, which is in time for the next stage's reads.
  assign issue = busy && count < 5'd16;
  assign issue_slot = count[3:0];
  assign write_slot = 4'(count - 5'd1);

  // butterfly units. Of the two butterflies of a slot, unit u takes the one
  // whose index j has parity u, so its p element always has parity u and its q
  // element the other parity. Each unit then reads from half of the array, and
  // each element is written by one result of each unit at most.
  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    logic [2:0] issue_j;
    logic [2:0] write_j;

    assign issue_j = {issue_slot.slot, 1'(unit) ^ ^issue_slot.slot};
    assign write_j = {write_slot.slot, 1'(unit) ^ ^write_slot.slot};
    assign read_p[unit] = index_p(issue_slot.stage, issue_j);
    assign read_q[unit] = index_q(issue_slot.stage, issue_j);
    assign twiddle[unit] = twiddle_index(issue_slot.stage, issue_j);
    assign write_p[unit] = index_p(write_slot.stage, write_j);
    assign write_q[unit] = index_q(write_slot.stage, write_j);

    kdbf_fft_butterfly u_butterfly (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (issue),
      .in_twiddle(twiddle[unit]),
      .in_p      (element_by_parity[unit][read_p[unit][3:1]]),
      .in_q      (element_by_parity[1 - unit][read_q[unit][3:1]]),
      .out_valid (result_valid[unit]),
      .out_p     (result_p[unit]),
      .out_q     (result_q[unit])
    );
  end

  // working array, loaded in bit-reversed order and updated in place
  for (genvar i = 0; i < 16; i++) begin : g_element
    localparam int PARITY = (i ^ (i >> 1) ^ (i >> 2) ^ (i >> 3)) & 1;

    logic        hit_p;
    logic        hit_q;
    logic        element_clk;
    logic [31:0] value;

    assign hit_p = result_valid[PARITY] && write_p[PARITY][3:1] == 3'(i >> 1);
    assign hit_q = result_valid[1 - PARITY] && write_q[1 - PARITY][3:1] == 3'(i >> 1);

    kdbf_clock_gate u_element_gate (
      .clk    (clk),
      .enable (snap_valid || hit_p || hit_q),
      .scan_en(scan_en),
      .gclk   (element_clk)
    );

    always_ff @(posedge element_clk) begin
      if (snap_valid) begin
        value <= snap_data[32*bit_reverse(4'(i)) +: 32];
      end else if (hit_p) begin
        value <= result_p[PARITY];
      end else begin
        value <= result_q[1 - PARITY];
      end
    end

    assign element_by_parity[PARITY][i >> 1] = value;
    assign fft_data[32*i +: 32] = value;
  end

  // the deskew holds the tag until it issues the next snapshot, which waits for the fft
  assign fft_tag = snap_tag;

  assert property (@(posedge clk) disable iff (!rst_n) snap_valid |-> !busy && !hold);
  assert property (@(posedge clk) disable iff (!rst_n) busy |-> $stable(snap_tag));

endmodule
