DESIGN = kdbf_part

# sources
RTL_FILES = \
  rtl/kdbf_part.sv \
  rtl/kdbf_ct_buffer.sv \
  rtl/kdbf_coef_store.sv \
  rtl/kdbf_pc_lane.sv \
  rtl/kdbf_pc_mult.sv \
  rtl/kdbf_pc_seq.sv \
  rtl/kdbf_cq_fifo.sv \
  rtl/kdbf_sram_512x64.sv \
  rtl/kdbf_sram_64x64.sv \
  rtl/kdbf_clock_gate.sv
SDC_FILE = constraints/kdbf_part.sdc
SDC_INPUTS = $(SDC_FILE) constraints/kdbf_part.ports.sdc
# the core clock's period for layout: the faster grade's 7.5 ns, so that one layout signs off at 7.5 ns and at the
# specification's 8.0 ns (doc/plan.rst, Speed grade)
PERIOD = 7.5

# kit: the flow platform's copies of the kit's views, which the sign-off reads too; closing every
# stage on the kit's own later cell Liberty took 0.005 mm2 more cells, which pushed the lane column's
# densest window from 64.6% to 67.2%, so only the routed ECO times the later files
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SC_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_GDS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
SLOW_LIB_FILES = $(CELL_LIB)_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TYP_LIB_FILES = $(CELL_LIB)_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
# the SRAMs are characterized at -55 C only, against -40 C for the cells
FAST_LIB_FILES = $(CELL_LIB)_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
SITE = CoreSite

# synthesis
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_PARAMETERS =
# the later cell Liberty reads the lane's multiplier paths up to 0.3 ns slower than the platform's copy, so
# the logic is mapped on it
SYNTH_LIB_FILES = $(KIT_SLOW_LIB_FILES)

# floorplan
# 1,255 x 1,090 um: the routed cells take 0.40 mm2, which fills the 0.64 mm2 of rows beside the
# SRAMs to 62% or more, and the die of 3,012 x 2,265 um keeps to an aspect of 1.33; the column's
# spare height goes to the pin channels, whose mouths carry every wire of their macros
DIE_AREA = 0 0 1255 1090
CORE_AREA = 2.88 3.78 1252.12 1086.22
MACRO_HALO = 10
PIN_LAYER = Metal3
SIGNAL_LAYERS = Metal2-Metal5
# the spare clusters take about 2 points of each lane-column window that holds one
LANE_COLUMN_DENSITY = 59
MOUTH_WIDTH = 50
MOUTH_DENSITY = 55
CHANNEL_DENSITY = 63
CAPTURE_ROWS = 3
CHANNEL_DRIVER = sg13g2_buf_4
PORT_FENCE_WIDTH = 120
PORT_FENCE_MARGIN = 10

# power grid
RAIL_WIDTH = 0.44
STRAP_M5_WIDTH = 2.2
STRAP_M5_PITCH = 30.24
STRAP_TM1_WIDTH = 2.2
STRAP_TM1_PITCH = 75.6

# scan
SCAN_TWINS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
SCAN_CHAINS = 4
SCAN_MAX_LENGTH = 1000
SCAN_ENABLE = scan_en
SCAN_TREE_BUFFER = sg13g2_buf_8
SCAN_IN = scan_in
SCAN_OUT = scan_out

# spare cells for metal-only fixes (doc/plan.rst, Spare cells): a cluster of eleven cells with its tie cells beside the
# lane sequencer, the corner-turn control and the coefficient control, and then wherever a cell lies farther than
# the plan's reach from every cluster; the plan's reach leaves 10 um of the target's 100 um to the later placement.
# The lane column's density limit takes the gates at their smallest drive here (22 um2 less a cluster than the
# top's); the cluster's buf_4 drives a long new net. The flip-flop is the scan twin with its scan pins tied low, so
# that a fix can stitch it into a chain. SPARE_USED lists the spares that a fix has taken, which the floorplan check
# no longer holds to their ties
SPARE_PREFIX = spare_
SPARE_USED =
SPARE_CELLS = sg13g2_sdfrbp_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 \
  sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_buf_4
SPARE_ANCHORS = u_seq u_ct u_coef
SPARE_REACH = 100
# repair puts buffers up to 10 um past the plan's reach and legalizing moves a cluster by up to 4 um, so the plan
# keeps 12 um inside the check's reach
SPARE_PLAN_REACH = 88
# a reach cluster that shares a density window with another is dropped where the rest still reach
SPARE_WINDOW = 100
SPARE_MAX_CLUSTERS = 100
SPARE_TIE_FANOUT = 8
SPARE_HIGH_PINS = RESET_B
SPARE_CLOCK_PINS = CLK
SPARE_CLOCK_PORT = clk
# a leaf of its own for each spare flip-flop would crowd the lane column, so each joins the nearest ungated leaf
SPARE_CLOCK_LEAVES = 1
SPARE_CLOCK_BUFFER = sg13g2_buf_4
SPARE_COVER = 
SPARE_STRIPS = 0

# placement
# the density caps of the lane column and the channels leave the placer less free area than this
# asks for, so it takes a uniform density of about 0.85 of that area in its place
PLACE_DENSITY = 0.63
# the placer's default end at 10% overflow left windows of the lane column 5 to 7 points over the column's mean
PLACE_OVERFLOW = 0.05
REGISTER_PADDING = 1
CLUMP_PADDING = 6
PORT_BUFFER = sg13g2_buf_2
# routed wires came out up to 40% heavier than the estimates on the long write-data nets
SLEW_MARGIN = 20
CAP_MARGIN = 30
TIE_LOW = sg13g2_tielo/L_LO
TIE_HIGH = sg13g2_tiehi/L_HI
# a tie cell holds up to eight constant inputs within 40 um of it, Liberty's fanout limit
TIE_SHARE_FANOUT = 8
TIE_SHARE_RADIUS = 40
# repair keeps this much in hand at 7.5 ns on the platform's cell Liberty; the later Liberty reads the lanes'
# multiplier paths up to 0.3 ns slower, and its margin is held by the routed ECO. At 0.3 ns the repair put the lane
# column's densest window at 65.1%
SETUP_MARGIN = 0.15

# clock tree
CTS_BUFFERS = sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE = 8
# fuller leaves of 100 um left no leaf with room near some spare clusters, whose flip-flops then took a leaf
# 350 um away and broke the clock slew limit
CTS_CLUSTER_DIAMETER = 60
CTS_MAX_SKEW = 0.08
# leaves of 3 to 8 clock pins, resized after the tree is built
CLOCK_LEAF_BUFFER = sg13g2_buf_4
# slow-corner slew, placement wires, above which a leaf keeps its size
CLOCK_LEAF_SLEW = 0.2
# leaves whose latest clock pin comes more than this after the mean are made faster, so that the die's latest
# sink stays under its cap with the mean inside the neighbours' offset (doc/plan.rst, Speed grade)
CLOCK_LATE_MARGIN = 0.08
CLOCK_LATE_BUFFER = sg13g2_buf_16
# each SRAM's capture gate clocked at least this much after the SRAM. The 512x64's read needs 0.13 ns at 7.5 ns in
# its worst case, and a later capture edge becomes the partition's latest sink, so the steps are small; the 64x64's
# read keeps 1.4 ns and its capture only follows the SRAM (doc/plan.rst, Speed grade)
CAPTURE_CLOCK_MARGINS = RM_IHPSG13_1P_512x64_c2_bm_bist 0.12 RM_IHPSG13_1P_64x64_c2_bm_bist 0.0
CAPTURE_CLOCK_BUFFER = sg13g2_buf_1
# a delay buffer then takes the strongest of these that keeps the margin, since one sg13g2_buf_1 can put its capture
# flops 0.2 ns after the SRAM and make them the partition's latest sinks
CAPTURE_CLOCK_TRIMS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
HOLD_MARGIN = 0.15
# after the tree and its repairs the lane column's densest 100 um windows stand up to 7 points over the column's
# mean. Each window over 63.5% has its cells padded by two sites for one more legalization, which moved 3,500 cells
# by 0.7 um on average and took the densest window from 65.2% to 63.9%; one site moved too little, three moved
# cells up to 220 um into windows that then crowded, and later rounds can undo the first, so the best is kept
COLUMN_SPREAD_LIMIT = 63.5
COLUMN_SPREAD_PADDING = 2
COLUMN_SPREAD_ROUNDS = 6
ROUTED_HOLD_MARGIN = 0.05

# routing and extraction. The extraction corners are the sign-off's: the nominal extraction with
# its capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and resistance
# nominal at every corner. Repair, the written SPEF, the timing views and flat timing all use them.
CAP_SCALE_SLOW = 1.12
CAP_SCALE_TYP = 1.0
CAP_SCALE_FAST = 0.88
ROUTE_ADJUSTMENTS = Metal2 0.2 Metal3 0.05 Metal4 0.1 Metal5 0.05
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 10
# no decap cells, which break Metal1 spacing beside some cells
FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# routed sizing ECO; the later cell Liberty gives input pins a capacitance range, whose upper end
# slows late paths, and is timed beside the platform's copy with the same SRAM views and extraction corners.
# The layout is timed at 7.5 ns, and the margin asks the later Liberty for -0.2 ns there, which is +0.3 ns at the
# specification's 8.0 ns (doc/plan.rst, Speed grade)
KIT_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
KIT_SLOW_LIB_FILES = $(KIT_CELL_LIB)_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
KIT_FAST_LIB_FILES = $(KIT_CELL_LIB)_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
CAP_SCALE_KIT_SLOW = $(CAP_SCALE_SLOW)
CAP_SCALE_KIT_FAST = $(CAP_SCALE_FAST)
ECO_CORNERS = slow fast kit_slow kit_fast
ECO_SETUP_MARGIN = -0.2
