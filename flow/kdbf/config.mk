DESIGN = kdbf

# sources: the top's own logic, with the partition and the PHY as black boxes
RTL_FILES = \
  rtl/kdbf.sv \
  rtl/kdbf_lane_rx.sv \
  rtl/kdbf_deskew.sv \
  rtl/kdbf_fft16.sv \
  rtl/kdbf_fft_butterfly.sv \
  rtl/kdbf_interp.sv \
  rtl/kdbf_interp_cmac.sv \
  rtl/kdbf_beam_dist.sv \
  rtl/kdbf_desc_dec.sv \
  rtl/kdbf_status_queue.sv \
  rtl/kdbf_out_merge.sv \
  rtl/kdbf_phy_ctrl.sv \
  rtl/kdbf_sync.sv \
  rtl/kdbf_reset_sync.sv \
  rtl/kdbf_clock_mux.sv \
  rtl/kdbf_clock_gate.sv
SDC_FILE = constraints/kdbf.sdc
SDC_INPUTS = $(SDC_FILE) constraints/kdbf.ports.sdc constraints/kdbf.crossings.sdc
# the core clock's period for layout: the faster grade's 7.5 ns, so that one layout signs off at 7.5 ns and at the
# specification's 8.0 ns (doc/plan.rst, Speed grade)
PERIOD = 7.5

# kit
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
SC_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell
SITE = CoreSite

# the partition's abstract from its own flow, copied so that a rerun there cannot change the
# views under a layout midway; the die follows its LEF
PART = kdbf_part
PART_SOURCE = build/kdbf_part
PART_VIEWS = build/kdbf/part
PART_LEF = $(PART_VIEWS)/$(PART).lef

# the PHY's committed views
PHY = slink_phy
PHY_VIEWS = views/slink_phy
PHY_LEF = $(PHY_VIEWS)/$(PHY).lef

MACROS = $(PART) $(PHY)
MACRO_LEFS = $(PART_LEF) $(PHY_LEF)
SLOW_LIB_FILES = $(CELL_LIB)_slow_1p08V_125C.lib $(PHY_VIEWS)/$(PHY)_slow.lib $(PART_VIEWS)/$(PART)_slow.lib
TYP_LIB_FILES = $(CELL_LIB)_typ_1p20V_25C.lib $(PHY_VIEWS)/$(PHY)_typ.lib $(PART_VIEWS)/$(PART)_typ.lib
FAST_LIB_FILES = $(CELL_LIB)_fast_1p32V_m40C.lib $(PHY_VIEWS)/$(PHY)_fast.lib $(PART_VIEWS)/$(PART)_fast.lib

# synthesis
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_PARAMETERS =

# floorplan: the die follows the partition's outline
# 2 x partition + spine wide, 2 x partition + channel + south strip high
SPINE_WIDTH = 502
CHANNEL_HEIGHT = 25
STRIP_HEIGHT = 60
STRIP_LENGTH = 300
FAR_STAGE_WIDTH = 50
FAR_STAGE_MARGIN = 20
CORE_MARGIN = 0 0
PART_HALO = 1
PHY_KEEPOUT = 20
PIN_LAYER_SIDE = Metal3
PIN_LAYER_NORTH_SOUTH = Metal2
SIGNAL_LAYERS = Metal2-TopMetal1

# power grid: rails and straps of the top's rows, and die-wide TopMetal2 straps above
# the PHY's analog band
RAIL_WIDTH = 0.44
STRAP_TM1_WIDTH = 2.2
STRAP_TM1_PITCH = 75.6
STRAP_TM2_WIDTH = 10
STRAP_TM2_PITCH = 80
STRAP_TM2_START = 40
ANALOG_STRAP_WIDTH = 10

# scan: the partitions' chains go straight to scan_in/scan_out[15:0], the top's own
# flops make chains 16 to 27
SCAN_TWINS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
SCAN_FIRST_CHAIN = 16
SCAN_CHAINS = 12
SCAN_MAX_LENGTH = 1000
SCAN_ENABLE = scan_en
SCAN_IN = scan_in
SCAN_OUT = scan_out

# placement
PLACE_DENSITY = 0.60
# the legalizer found no room for a register that the placer left in a far-stage fence at the spine's
# north-west, where the spine is densest, so the placer ends at half its default overflow
PLACE_OVERFLOW = 0.05
TIE_LOW = sg13g2_tielo/L_LO
TIE_HIGH = sg13g2_tiehi/L_HI
SETUP_MARGIN = 0.0
RESET_BRANCH_BUFFER = sg13g2_buf_8
# the partitions' scan enable branch drives four pins up to 2,200 um apart
PARTITION_ENABLE_BUFFER = sg13g2_buf_16
# scan inputs of the partitions that lie nearer their ports than this take a delay cell at the pin
SCAN_PAD_REACH = 1500
SCAN_PAD_CELL = sg13g2_dlygate4sd1_1

# spare cells for metal-only fixes (doc/plan.rst, Spare cells): a cluster of eleven cells with its tie cells beside
# the descriptor decoder, the status queue, the output merger, the PHY control and the deskew, and then wherever a
# cell lies farther than the plan's reach from every cluster; the plan's reach leaves 15 um of the target's 150 um to
# the later placement. The flip-flop is the scan twin with its scan pins tied low, so that a fix can stitch it into a
# chain. Its clock pin joins the clk port's root net, and a cluster that falls into a fenced strip joins its fence.
# SPARE_USED lists the spares that a fix has taken, which the floorplan check no longer holds to their ties
SPARE_PREFIX = spare_
SPARE_USED =
SPARE_CELLS = sg13g2_sdfrbp_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_and2_2 sg13g2_or2_2 sg13g2_xor2_1 \
  sg13g2_mux2_2 sg13g2_a21oi_2 sg13g2_buf_4
SPARE_ANCHORS = u_dec u_status u_merge u_phy_ctrl u_deskew
SPARE_REACH = 150
SPARE_PLAN_REACH = 135
# the top has no density window to hold, so no reach cluster is dropped
SPARE_WINDOW = 0
SPARE_MAX_CLUSTERS = 100
SPARE_TIE_FANOUT = 8
SPARE_HIGH_PINS = RESET_B
SPARE_CLOCK_PINS = CLK
SPARE_CLOCK_PORT = clk
# ungated leaves of clk stand up to 1.3 mm apart at the top, so the spare flip-flops join the root and get leaves
SPARE_CLOCK_LEAVES = 0
# the south strips carry the port nets from the die's ends to the spine, and repair strings repeaters along them;
# the corridors beside the PHY's keep-out carry the nets that pass the PHY, which blocks every layer up to Metal5
SPARE_COVER = 0 0 1256 60 1756 0 3012 60 1255 60 1297 380 1717 60 1757 380
SPARE_STRIPS = 1
# the top's placement pads no register
REGISTER_PADDING = 0

# clock tree: the core clock's sinks in the window of 4.45 to 4.85 ns, reached through a trunk
# of delay cells from the north port; the word-clock capture flops on a two-level branch of
# their own
CTS_BUFFERS = sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_MAX_SKEW = 0.1
# the top's leaves keep the tree builder's size: resized to sg13g2_buf_4 they moved the routed mean 0.19 ns later
# than the trunk's target and put the latest sink at 5.296 ns, past the cap (runs/release-1.4.rst)
CLOCK_LEAF_BUFFER =
# slow-corner slew, placement wires, above which a leaf keeps its size
CLOCK_LEAF_SLEW = 0.2
# leaves whose latest clock pin comes more than this after the mean are made faster, so that the die's latest
# sink stays under its cap with the mean inside the neighbours' offset (doc/plan.rst, Speed grade)
CLOCK_LATE_MARGIN = 0.05
CLOCK_LATE_BUFFER = sg13g2_buf_16
# the placement's estimate prices the tree 0.07 to 0.19 ns slower than the extracted layout. A
# mean of 4.82 ns there put the routed mean at 4.63 to 4.75 ns, and the latest sink at 5.13 ns
# with derates on the kit's later cell Liberty, so the trunk aims 0.1 ns lower. Release 1.2's layouts came
# out at a mean of 4.563 ns for a target of 4.72 ns and 4.595 ns for 4.78 ns, outside the neighbours' offset,
# with the latest sink 0.35 ns after the mean. Release 1.4's partitions spread their sinks over 0.3 ns, and the
# flat mean that the neighbours' offset counts from came out 0.19 to 0.22 ns under the trunk's estimate, while the
# latest sink on the later Liberty stood 0.42 ns after it; the trunk aims at 4.82 ns and trims its last cell,
# whose size alone moves the mean by up to 0.2 ns
CLOCK_TARGET = 4.78
# the partitions' mean sink this far from the top's own flops' mean, without derates; the partitions' latest sinks
# come 0.11 ns after their mean and the top's 0.05 to 0.13 ns after its own, and the die's latest sink must stay
# within 0.106 ns of the die's mean (doc/plan.rst, Speed grade)
PART_CLOCK_OFFSET = -0.03
PART_CLOCK_CELLS = sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
PART_CLOCK_TRIMS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
# the PHY's clock pin this many buffers higher in the tree than the tree builder put it: with its fixed 1.1 ns
# insertion it was the latest sink at the fast corner, 0.808 ns after the earliest SRAM on the later Liberty
PHY_CLOCK_PIN = u_phy/CCLK
PHY_CLOCK_ADVANCE = 1
TRUNK_CELLS = sg13g2_dlygate4sd1_1 sg13g2_buf_1
TRUNK_TRIM_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
TAP_BUFFER = sg13g2_buf_8
CAPTURE_BUFFER = sg13g2_buf_4
CAPTURE_LEAF_FANOUT = 6
HOLD_MARGIN = 0.1

# routing and extraction. The extraction corners are the sign-off's: the nominal extraction with
# its capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and resistance
# nominal at every corner. Repair, the written SPEF, the timing views and flat timing all use them.
CAP_SCALE_SLOW = 1.12
CAP_SCALE_FAST = 0.88
ROUTED_HOLD_MARGIN = 0.05
# repair at global route stopped at zero slack on the FFT's butterfly paths (+0.021 ns), and the routed
# layout kept what it was given, so repair on the routes aims for a margin
ROUTE_SETUP_MARGIN = 0.2
# repeaters on the test-port routes into the partitions that drive this many loads or more get this strength
LOADED_FANOUT = 4
LOADED_STRENGTH = 8
# the corridors beside the PHY carry the strips' and the lower partitions' streams upright, so
# no vertical Metal4 track is held back
ROUTE_ADJUSTMENTS = Metal2 0.25 Metal3 0.15 Metal4 0 Metal5 0.1 TopMetal1 0.1
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 10
# no decap cells, which break Metal1 spacing beside some cells
FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# layouts merged into the GDS
PART_GDS = $(PART_VIEWS)/$(PART).gds
PHY_GDS = build/slink_phy/$(PHY).gds
