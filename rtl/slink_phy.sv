// empty on purpose, the PHY is a black box that its LEF and Liberty views describe
module slink_phy (
  // receiver pads, analog
  input  logic [3:0]  RX_P,
  input  logic [3:0]  RX_N,

  // word clock and lanes
  output logic        WCLK,
  output logic        LOCK,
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

  // settings on the core clock
  input  logic        CCLK,
  input  logic        CFG_LINK_RST,
  input  logic [3:0]  CFG_LANE_EN,
  input  logic [3:0]  CFG_POLARITY,
  input  logic [15:0] CFG_EQ
);

endmodule
