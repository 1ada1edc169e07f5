module kdbf_out_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      cq_valid,
  output logic [3:0]      cq_ready,
  input  logic [3:0][31:0] cq_data,
  input  logic [3:0][1:0] cq_beam,
  input  logic [3:0]      cq_last,
  input  logic [3:0][1:0] cq_seq,

  input  logic            st_valid,
  output logic            st_ready,
  input  logic [3:0]      st_code,
  input  logic [1:0]      st_seq,
  input  logic [31:0]     st_data,

  output logic [31:0]     out_data,
  output logic [7:0]      out_tag,
  output logic            out_valid,
  input  logic            out_ready
);

  localparam int SOURCES = 5;
  localparam int STATUS = 4;

  logic [SOURCES-1:0] source_valid;
  logic [2:0]         grant;
  logic [2:0]         grant_next;
  logic               granted_valid;
  logic               transfer;
  logic [39:0]        source_word;

  logic               merge_valid;
  logic [39:0]        merge_word;
  logic               merge_skid_valid;
  logic [39:0]        merge_skid_word;
  logic               merge_pop;
  logic               merge_load;
  logic               merge_skid_load;
  logic               merge_clk;
  logic               merge_skid_clk;

  logic               port_skid_valid;
  logic [39:0]        port_skid_word;
  logic               port_pop;
  logic               port_load;
  logic               port_skid_load;
  logic               port_skid_clk;

  // round robin over four partitions and the status queue
  assign source_valid = {st_valid, cq_valid};
  assign granted_valid = source_valid[grant];
  assign transfer = granted_valid & !merge_skid_valid;

  always_comb begin
    grant_next = grant;
    for (int offset = SOURCES; offset >= 1; offset--) begin
      if (source_valid[(32'(grant) + offset) % SOURCES]) begin
        grant_next = 3'((32'(grant) + offset) % SOURCES);
      end
    end
  end

  // a grant is kept until its word moves, so the ready lines come from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 3'd0;
    end else if (transfer | !granted_valid) begin
      grant <= grant_next;
    end
  end

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      cq_ready[partition] = (grant == 3'(partition)) & !merge_skid_valid;
    end
  end
  assign st_ready = (grant == 3'(STATUS)) & !merge_skid_valid;

  always_comb begin
    source_word = {2'b10, st_code, st_seq, st_data};
    for (int partition = 0; partition < 4; partition++) begin
      if (grant == 3'(partition)) begin
        source_word = {1'b0, cq_last[partition], 2'(partition), cq_beam[partition], cq_seq[partition],
                       cq_data[partition]};
      end
    end
  end

  // merge register with skid, placed in the spine
  assign merge_pop = merge_valid & !port_skid_valid;
  assign merge_load = (!merge_valid | merge_pop) & (merge_skid_valid | transfer);
  assign merge_skid_load = merge_valid & !merge_pop & transfer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_skid_valid <= 1'b0;
    end else if (!merge_valid | merge_pop) begin
      merge_valid <= merge_skid_valid | transfer;
      merge_skid_valid <= 1'b0;
    end else if (transfer) begin
      merge_skid_valid <= 1'b1;
    end
  end

  kdbf_clock_gate u_merge_gate (
    .clk    (clk),
    .enable (merge_load),
    .scan_en(scan_en),
    .gclk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_word <= merge_skid_valid ? merge_skid_word : source_word;
  end

  kdbf_clock_gate u_merge_skid_gate (
    .clk    (clk),
    .enable (merge_skid_load),
    .scan_en(scan_en),
    .gclk   (merge_skid_clk)
  );

  always_ff @(posedge merge_skid_clk) begin
    merge_skid_word <= source_word;
  end

  // port register with skid at the east edge
  assign port_pop = out_valid & out_ready;
  assign port_load = (!out_valid | port_pop) & (port_skid_valid | merge_pop);
  assign port_skid_load = out_valid & !port_pop & merge_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      port_skid_valid <= 1'b0;
    end else if (!out_valid | port_pop) begin
      out_valid <= port_skid_valid | merge_pop;
      port_skid_valid <= 1'b0;
    end else if (merge_pop) begin
      port_skid_valid <= 1'b1;
    end
  end

  // reset so that the port never shows an unknown word, and clocked plainly because a two-state simulation
  // that starts with the reset already low resets a gated flop only at its first enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= 8'd0;
      out_data <= 32'd0;
    end else if (port_load) begin
      {out_tag, out_data} <= port_skid_valid ? port_skid_word : merge_word;
    end
  end

  kdbf_clock_gate u_port_skid_gate (
    .clk    (clk),
    .enable (port_skid_load),
    .scan_en(scan_en),
    .gclk   (port_skid_clk)
  );

  always_ff @(posedge port_skid_clk) begin
    port_skid_word <= merge_word;
  end

endmodule
