module kdbf_lane_rx (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic [15:0] phy_data,
  input  logic        phy_valid,
  input  logic        phy_frame,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_rst,
  input  logic        scan_en,
  input  logic        pop,
  output logic        empty,
  output logic [16:0] word,
  output logic        wptr_sync_zero
);

  logic [15:0] capture_data;
  logic        capture_frame;
  logic        capture_valid;

  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_binary_next;
  logic [3:0]  read_gray_sync;
  logic        full;
  logic        write;

  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_binary_next;
  logic [3:0]  write_gray_sync;

  logic [16:0] entry [8];

  // capture at the PHY pins
  always_ff @(posedge wclk) begin
    capture_data <= phy_data;
    capture_frame <= phy_frame;
  end

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= phy_valid;
    end
  end

  // write side
  kdbf_sync #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk  (wclk),
    .rst_n(wrst_n),
    .d    (read_gray),
    .q    (read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write = capture_valid & !full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [16:0] value;

    kdbf_clock_gate u_entry_gate (
      .clk    (wclk),
      .enable (write && write_binary[2:0] == 3'(i)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {capture_frame, capture_data};
    end

    assign entry[i] = value;
  end

  // read side
  kdbf_sync #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  assign empty = rd_rst | (read_gray == write_gray_sync);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (rd_rst) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (pop && !empty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign word = entry[read_binary[2:0]];

  // the write-pointer synchronizer keeps running under rd_rst, so the link
  // sequence can watch the write side return to zero before the read side
  // is released
  assign wptr_sync_zero = write_gray_sync == 4'd0;

  // the read side is held before the write side enters reset and released
  // only after the write side has left it, so the write side is never in
  // reset under a running reader. Edges are checked, not levels, because
  // both sides start from unknown states before the first reset.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) $fell(wrst_n) |-> rd_rst);
  assert property (@(posedge clk) disable iff (!rst_n) $fell(rd_rst) |-> wrst_n);
  /* verilator lint_on SYNCASYNCNET */

endmodule
