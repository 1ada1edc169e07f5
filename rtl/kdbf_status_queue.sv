module kdbf_status_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ev_done,
  input  logic [7:0]  ev_done_seq,
  input  logic [15:0] ev_done_stamp,
  input  logic        ev_cut,
  input  logic [9:0]  ev_cut_gates,
  input  logic        ev_excess,
  input  logic [15:0] ev_excess_count,
  input  logic        ev_framing,
  input  logic [3:0]  ev_framing_lanes,
  input  logic [7:0]  line_seq,

  input  logic        window_status,
  input  logic        window_overrun,
  input  logic [7:0]  window_seq,

  input  logic        decoder_status,
  input  logic [3:0]  decoder_code,
  input  logic [1:0]  decoder_seq,
  input  logic [31:0] decoder_data,
  output logic        decoder_hold,

  output logic        st_valid,
  input  logic        st_ready,
  output logic [3:0]  st_code,
  output logic [1:0]  st_seq,
  output logic [31:0] st_data
);

  localparam logic [3:0] CODE_REPORT = 4'd0;
  localparam logic [3:0] CODE_LINE_DONE = 4'd1;
  localparam logic [3:0] CODE_OVERRUN = 4'd2;
  localparam logic [3:0] CODE_CUT = 4'd3;
  localparam logic [3:0] CODE_UNARMED = 4'd4;
  localparam logic [3:0] CODE_EXCESS = 4'd5;
  localparam logic [3:0] CODE_FRAMING = 4'd7;
  localparam logic [3:0] CODE_REPLACED = 4'd8;
  localparam logic [3:0] CODE_DISARMED = 4'd9;
  localparam logic [3:0] CODE_BAD_PARAM = 4'd10;

  // words of these codes carry their pulse's sequence number in bits 31:24,
  // so the tag's two bits are taken from there rather than stored
  function automatic logic carries_seq(input logic [3:0] code);
    case (code)
      CODE_LINE_DONE, CODE_OVERRUN, CODE_CUT, CODE_EXCESS, CODE_REPLACED, CODE_DISARMED, CODE_BAD_PARAM: begin
        return 1'b1;
      end
      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  // pending events
  logic        done_pending;
  logic        cut_pending;
  logic        excess_pending;
  logic        framing_pending;
  logic        window_pending;
  logic        window_dropped;
  logic [7:0]  window_line;

  logic        window_clk;

  logic        take_done;
  logic        take_cut;
  logic        take_excess;
  logic        take_framing;
  logic        take_window;

  logic        select_valid;
  logic [3:0]  select_code;
  logic [31:0] select_data;

  // queue
  logic [35:0] entry [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        full;
  logic        push;
  logic        pop;
  logic [15:0] lost;

  // fixed priority. The decoder, which can wait, sends a word only in a cycle
  // in which nothing else is pending, so its word goes straight into the queue.
  assign decoder_hold = done_pending | cut_pending | excess_pending | framing_pending | window_pending;

  assign take_done = done_pending;
  assign take_cut = cut_pending & !done_pending;
  assign take_excess = excess_pending & !done_pending & !cut_pending;
  assign take_framing = framing_pending & !done_pending & !cut_pending & !excess_pending;
  assign take_window = window_pending & !done_pending & !cut_pending & !excess_pending & !framing_pending;

  always_comb begin
    select_valid = 1'b1;
    select_code = decoder_code;
    select_data = decoder_data;
    if (decoder_code == CODE_REPORT) begin
      select_data[15:0] = lost;
    end
    if (take_done) begin
      select_code = CODE_LINE_DONE;
      select_data = {ev_done_seq, 8'd0, ev_done_stamp};
    end else if (take_cut) begin
      select_code = CODE_CUT;
      select_data = {line_seq, 14'd0, ev_cut_gates};
    end else if (take_excess) begin
      select_code = CODE_EXCESS;
      select_data = {line_seq, 8'd0, ev_excess_count};
    end else if (take_framing) begin
      select_code = CODE_FRAMING;
      select_data = {28'd0, ev_framing_lanes};
    end else if (take_window) begin
      select_code = window_dropped ? CODE_OVERRUN : CODE_UNARMED;
      select_data = window_dropped ? {window_line, 24'd0} : 32'd0;
    end else if (!decoder_status) begin
      select_valid = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      cut_pending <= 1'b0;
      excess_pending <= 1'b0;
      framing_pending <= 1'b0;
      window_pending <= 1'b0;
    end else begin
      done_pending <= ev_done | (done_pending & !take_done);
      cut_pending <= ev_cut | (cut_pending & !take_cut);
      excess_pending <= ev_excess | (excess_pending & !take_excess);
      framing_pending <= ev_framing | (framing_pending & !take_framing);
      window_pending <= window_status | (window_pending & !take_window);
    end
  end

  // line-done, cut, excess and framing words are read in place, since their
  // sources hold them until their next event. The window word is registered
  // here because the armed pulse may change before the word is taken.
  kdbf_clock_gate u_window_gate (
    .clk    (clk),
    .enable (window_status),
    .scan_en(scan_en),
    .gclk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_dropped <= window_overrun;
    window_line <= window_seq;
  end

  // words that find the queue full are counted and dropped
  assign full = count[3];
  assign push = select_valid & !full;
  assign pop = st_valid & st_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      lost <= 16'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push & !pop) begin
        count <= count + 4'd1;
      end else if (pop & !push) begin
        count <= count - 4'd1;
      end
      if (select_valid & full & (lost != 16'hffff)) begin
        lost <= lost + 16'd1;
      end
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_entry
    logic        entry_clk;
    logic [35:0] value;

    kdbf_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (push & (write_pointer == 3'(slot))),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {select_code, select_data};
    end

    assign entry[slot] = value;
  end

  assign st_valid = (count != 4'd0);
  assign {st_code, st_data} = entry[read_pointer];
  assign st_seq = carries_seq(st_code) ? st_data[25:24] : 2'd0;

  // a channel must be drained before its next event
  assert property (@(posedge clk) disable iff (!rst_n) !ev_done | !done_pending);
  assert property (@(posedge clk) disable iff (!rst_n) !ev_cut | !cut_pending);
  assert property (@(posedge clk) disable iff (!rst_n) !ev_excess | !excess_pending);
  assert property (@(posedge clk) disable iff (!rst_n) !ev_framing | !framing_pending);
  assert property (@(posedge clk) disable iff (!rst_n) !window_status | !window_pending | take_window);
  assert property (@(posedge clk) disable iff (!rst_n) decoder_status |-> !decoder_hold);
  assert property (@(posedge clk) disable iff (!rst_n)
    decoder_status |-> decoder_seq == (carries_seq(decoder_code) ? decoder_data[25:24] : 2'd0));

  // words read in place stay put until they are taken
  assert property (@(posedge clk) disable iff (!rst_n) ev_done | (done_pending & !take_done) |=> $stable({ev_done_seq, ev_done_stamp}));
  assert property (@(posedge clk) disable iff (!rst_n) ev_cut | (cut_pending & !take_cut) |=> $stable({line_seq, ev_cut_gates}));
  assert property (@(posedge clk) disable iff (!rst_n) ev_excess | (excess_pending & !take_excess) |=> $stable({line_seq, ev_excess_count}));
  assert property (@(posedge clk) disable iff (!rst_n) ev_framing | (framing_pending & !take_framing) |=> $stable(ev_framing_lanes));

endmodule
