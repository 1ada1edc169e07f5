module kdbf_cq_fifo #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  // the partition's reset port, ahead of its register: it qualifies the assertion only
  input  logic                   port_rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [LANES-1:0][31:0] push_data,
  input  logic                   push_pass,
  input  logic                   push_last,
  input  logic [1:0]             push_seq,
  input  logic                   ready,
  output logic                   valid,
  output logic [36:0]            word
);

  // eight words in slots of one gate each, a word a lane; a word leaves through the output register
  localparam int WORDS = 8;
  localparam int SLOTS = WORDS / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LANE_BITS = $clog2(LANES);

  logic                   slot_clk [SLOTS];
  logic [LANES-1:0][31:0] slot_data [SLOTS];
  logic                   slot_pass [SLOTS];
  logic                   slot_last [SLOTS];
  logic [1:0]             slot_seq [SLOTS];
  logic [SLOT_BITS-1:0]   write_slot;
  logic [SLOT_BITS-1:0]   read_slot;
  logic [LANE_BITS-1:0]   read_lane;
  logic [3:0]             stored;
  logic                   refill;
  logic                   head_clk;
  logic [1:0]             head_beam;

  // storage
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [LANES-1:0][31:0] stored_data;
    logic                   stored_last;
    logic [1:0]             stored_seq;

    kdbf_clock_gate u_slot_gate (
      .clk,
      .enable  (push && write_slot == slot),
      .scan_en,
      .gclk    (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      stored_data <= push_data;
      stored_last <= push_last;
      stored_seq <= push_seq;
    end

    // two lanes take beams 2 and 3 in a second pass
    if (LANES == 2) begin : g_pass
      logic stored_pass;

      always_ff @(posedge slot_clk[slot])
        stored_pass <= push_pass;

      assign slot_pass[slot] = stored_pass;
    end else begin : g_no_pass
      assign slot_pass[slot] = 1'b0;
    end

    assign slot_data[slot] = stored_data;
    assign slot_last[slot] = stored_last;
    assign slot_seq[slot] = stored_seq;
  end

  // output register, loaded when empty or taken
  assign refill = stored != 4'd0 && (!valid || ready);

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      read_lane <= '0;
      stored <= 4'd0;
      valid <= 1'b0;
    end else begin
      if (push)
        write_slot <= write_slot + 1'b1;
      if (refill)
        read_lane <= read_lane + 1'b1;
      if (refill && read_lane == LANE_BITS'(LANES - 1))
        read_slot <= read_slot + 1'b1;
      stored <= stored + (push ? 4'(LANES) : 4'd0) - 4'(refill);
      if (refill)
        valid <= 1'b1;
      else if (ready)
        valid <= 1'b0;
    end

  kdbf_clock_gate u_head_gate (
    .clk,
    .enable  (refill || !rst_n),
    .scan_en,
    .gclk    (head_clk)
  );

  assign head_beam = 2'({slot_pass[read_slot], read_lane});

  always_ff @(posedge head_clk)
    if (!rst_n)
      word <= '0;
    else
      word <= {slot_data[read_slot][read_lane], head_beam, slot_last[read_slot], slot_seq[read_slot]};

  // the sequencer's credit keeps a slot empty for every gate it pushes
  always_ff @(posedge clk)
    if (port_rst_n && rst_n && push)
      assert (stored <= 4'(WORDS - LANES));

endmodule
