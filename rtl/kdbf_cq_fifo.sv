module kdbf_cq_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [36:0] push_word,
  input  logic        ready,
  output logic        valid,
  output logic [36:0] word
);

  // seven stored words and the output register make eight
  localparam int ENTRIES = 7;

  logic        entry_clk [ENTRIES];
  logic [36:0] entry [ENTRIES];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  stored;
  logic        refill;
  logic        head_clk;
  logic [36:0] head_word;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(ENTRIES - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // storage
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [36:0] stored_word;

    kdbf_clock_gate u_entry_gate (
      .clk,
      .enable  (push && write_pointer == index),
      .scan_en,
      .gclk    (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index])
      stored_word <= push_word;

    assign entry[index] = stored_word;
  end

  // output register, loaded when empty or taken
  assign refill = stored != 3'd0 && (!valid || ready);

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 3'd0;
      valid <= 1'b0;
    end else begin
      if (push)
        write_pointer <= advance(write_pointer);
      if (refill)
        read_pointer <= advance(read_pointer);
      stored <= stored + 3'(push) - 3'(refill);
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

  // pointer value 7 never occurs, and the loop keeps the read defined for it
  always_comb begin
    head_word = '0;
    for (int index = 0; index < ENTRIES; index++)
      if (read_pointer == 3'(index))
        head_word = entry[index];
  end

  always_ff @(posedge head_clk)
    if (!rst_n)
      word <= '0;
    else
      word <= head_word;

  // reserved words never exceed the fifo
  always_ff @(posedge clk)
    if (rst_n && push)
      assert (stored != 3'(ENTRIES) || refill);

endmodule
