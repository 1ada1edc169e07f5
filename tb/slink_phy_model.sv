`timescale 1ns / 1ps

module slink_phy (
  output logic        WCLK,
  output logic [15:0] LANE0_DATA,
  output logic        LANE0_VALID,
  output logic        LANE0_FRAME,
  output logic [15:0] LANE1_DATA,
  output logic        LANE1_VALID,
  output logic        LANE1_FRAME,
  output logic [15:0] LANE2_DATA,
  output logic        LANE2_VALID,
  output logic        LANE2_FRAME,
  output logic [15:0] LANE3_DATA,
  output logic        LANE3_VALID,
  output logic        LANE3_FRAME,
  output logic        LOCK,
  input  logic        CCLK,
  input  logic        CFG_LINK_RST,
  input  logic [3:0]  CFG_LANE_EN,
  input  logic [3:0]  CFG_POLARITY,
  input  logic [15:0] CFG_EQ,
  input  logic [3:0]  RX_P,
  input  logic [3:0]  RX_N
);

  import slink_pkg::*;

  logic [15:0] data[LANES] = '{16'h0000, 16'h0000, 16'h0000, 16'h0000};
  logic [3:0]  valid = 4'h0;
  logic [3:0]  frame = 4'h0;

  lane_word_t  delay_line[LANES][MAX_SKEW + 1];
  bit          counted[LANES][MAX_SKEW + 1];

  // word clock
  // The half periods differ by 1 ps so that the clock drifts 50 ppm against clk and every phase between the two is seen.
  initial begin
    WCLK = 1'b0;
    #3.3;
    forever begin
      #10.000 WCLK = 1'b1;
      #10.001 WCLK = 1'b0;
    end
  end

  // settings
  always @(posedge CCLK) begin
    link_reset <= CFG_LINK_RST === 1'b1;
    lane_enable <= CFG_LANE_EN;
    polarity <= CFG_POLARITY;
    equalizer <= CFG_EQ;
  end

  always_comb LOCK = lock && !link_reset;

  // lane words
  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stage = 0; stage <= MAX_SKEW; stage++) begin
        delay_line[lane][stage] = '{valid: 1'b0, frame: 1'b0, data: 16'h0000, snapshot: -1};
        counted[lane][stage] = 1'b0;
      end
    end
  end

  always @(posedge WCLK) begin
    lane_word_t word[LANES];
    bit         sent[LANES];
    int         launch_ps;

    word_clock_cycle++;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stage = MAX_SKEW; stage > 0; stage--) begin
        delay_line[lane][stage] = delay_line[lane][stage - 1];
        counted[lane][stage] = counted[lane][stage - 1];
      end
      counted[lane][0] = lane_queue[lane].size() > 0;
      if (counted[lane][0])
        delay_line[lane][0] = lane_queue[lane].pop_front();
      else
        delay_line[lane][0] = '{valid: 1'b0, frame: 1'b0, data: 16'h0000, snapshot: -1};
      word[lane] = delay_line[lane][skew[lane]];
      sent[lane] = counted[lane][skew[lane]];
    end

    launch_ps = $urandom_range(1600, 400);
    #(launch_ps / 1000.0);

    // while it is unlocked or in link reset the link runs on, and its words are lost
    for (int lane = 0; lane < LANES; lane++) begin
      if (sent[lane])
        launched[lane]++;
      if (word[lane].snapshot >= 0) begin
        if (!snapshot_launch.exists(word[lane].snapshot) || snapshot_launch[word[lane].snapshot] < core_cycle)
          snapshot_launch[word[lane].snapshot] = core_cycle;
      end
      valid[lane] = word[lane].valid && LOCK && lane_enable[lane];
      frame[lane] = word[lane].frame && valid[lane];
      data[lane] = word[lane].data;
    end
  end

  assign LANE0_DATA = data[0];
  assign LANE0_VALID = valid[0];
  assign LANE0_FRAME = frame[0];
  assign LANE1_DATA = data[1];
  assign LANE1_VALID = valid[1];
  assign LANE1_FRAME = frame[1];
  assign LANE2_DATA = data[2];
  assign LANE2_VALID = valid[2];
  assign LANE2_FRAME = frame[2];
  assign LANE3_DATA = data[3];
  assign LANE3_VALID = valid[3];
  assign LANE3_FRAME = frame[3];

endmodule
