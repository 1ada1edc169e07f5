SHELL = /bin/bash

include tools/tools.mk
include tools/equiv.mk
include flow/kdbf/config.mk

BUILD = build/$(DESIGN)
REPORTS_DIR = $(BUILD)/reports
SIGNATURE = python3 flow/common/signature.py
CORNERS = slow fast
DB_IN =
CLOCK_TREE_BUILT = 0

export DESIGN RTL_FILES SDC_FILE PLATFORM_DIR TECH_LEF SC_LEF MACROS MACRO_LEFS SITE THREADS
export SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS SYNTH_PARAMETERS
export PART PHY SPINE_WIDTH CHANNEL_HEIGHT STRIP_HEIGHT STRIP_LENGTH FAR_STAGE_WIDTH FAR_STAGE_MARGIN CORE_MARGIN PART_HALO PHY_KEEPOUT
export PIN_LAYER_SIDE PIN_LAYER_NORTH_SOUTH SIGNAL_LAYERS
export RAIL_WIDTH STRAP_TM1_WIDTH STRAP_TM1_PITCH
export STRAP_TM2_WIDTH STRAP_TM2_PITCH STRAP_TM2_START ANALOG_STRAP_WIDTH
export SCAN_TWINS SCAN_FIRST_CHAIN SCAN_CHAINS SCAN_MAX_LENGTH SCAN_ENABLE SCAN_IN SCAN_OUT
export PLACE_DENSITY PLACE_OVERFLOW TIE_LOW TIE_HIGH SETUP_MARGIN RESET_BRANCH_BUFFER PARTITION_ENABLE_BUFFER SCAN_PAD_REACH SCAN_PAD_CELL
export CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_TOOL_ARGS CLOCK_TARGET TRUNK_CELLS TAP_BUFFER CLOCK_LEAF_BUFFER CLOCK_LEAF_SLEW \
  TRUNK_TRIM_CELLS
export CAPTURE_BUFFER CAPTURE_LEAF_FANOUT HOLD_MARGIN ROUTED_HOLD_MARGIN ROUTE_SETUP_MARGIN LOADED_FANOUT LOADED_STRENGTH ROUTE_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS
export CAP_SCALE_SLOW CAP_SCALE_FAST
export CORNERS DB_IN REPORTS_DIR CLOCK_TREE_BUILT PERIOD CLOCK_LATE_MARGIN CLOCK_LATE_BUFFER PART_CLOCK_OFFSET PART_CLOCK_CELLS PART_CLOCK_TRIMS PART_VIEWS PHY_CLOCK_PIN PHY_CLOCK_ADVANCE
export SPARE_PREFIX SPARE_CELLS SPARE_ANCHORS SPARE_REACH SPARE_WINDOW SPARE_PLAN_REACH SPARE_MAX_CLUSTERS SPARE_TIE_FANOUT SPARE_HIGH_PINS
export SPARE_CLOCK_PINS SPARE_CLOCK_PORT SPARE_CLOCK_LEAVES SPARE_STRIPS SPARE_COVER REGISTER_PADDING

KIT_FILES = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
COMMON_TCL = flow/common/open.tcl flow/common/save.tcl

.PHONY: views synth floorplan spares place congestion cts global_route route final gds abstract early picture FORCE
views: $(PART_LEF)
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.png
spares: $(BUILD)/3_2_spares.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place.png
congestion: $(BUILD)/3_congestion.txt
cts: $(BUILD)/4_cts.odb $(BUILD)/4_cts.png
global_route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# one layout stage a session, its log beside its database
define layout
	DB_OUT=$@ STAGE=$(basename $(notdir $@)) $(2) $(PNR_RUN) $(1) 2>&1 | tee $(basename $@).log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

# each stage reruns when the content of its inputs or settings changes
.SECONDEXPANSION:
$(BUILD)/%.sig: $$(INPUTS_$$*) FORCE
	@$(SIGNATURE) $@ $(INPUTS_$*) -- $(foreach name,$(SETTINGS_$*),$(name)=$($(name)))
FORCE:

# the partition's abstract and layout, taken whole from its flow whenever they change there
PART_FILES = $(PART).lef $(PART)_slow.lib $(PART)_typ.lib $(PART)_fast.lib reports/6_final/clock_mean.txt
INPUTS_part_views = $(addprefix $(PART_SOURCE)/,$(PART_FILES)) $(PART_SOURCE)/6_final.gds
$(PART_VIEWS)/part_views.sig: $(INPUTS_part_views) FORCE
	@$(SIGNATURE) $@ $(INPUTS_part_views)
$(PART_LEF): $(PART_VIEWS)/part_views.sig
	mkdir -p $(PART_VIEWS)
	cp $(addprefix $(PART_SOURCE)/,$(PART_FILES)) $(PART_VIEWS)/
	cp $(PART_SOURCE)/6_final.gds $(PART_GDS)
	grep -m1 SIZE $@
$(addprefix $(PART_VIEWS)/,$(filter %.lib,$(PART_FILES))) $(PART_VIEWS)/clock_mean.txt $(PART_GDS): $(PART_LEF) ;

# synthesis, on the slow corner's cell Liberty unless the level names another revision
SYNTH_LIB_FILES ?= $(SLOW_LIB_FILES)
export SYNTH_LIB_FILES
INPUTS_1_synth = $(RTL_FILES) $(SDC_INPUTS) tools/synth.tcl flow/kdbf/cell_count.py $(KIT_FILES) $(SYNTH_LIB_FILES)
SETTINGS_1_synth = PERIOD DONT_USE_CELLS SYNTH_PARAMETERS SYNTH_LIB_FILES
$(BUILD)/1_synth.v: $(BUILD)/1_synth.sig
	@mkdir -p $(REPORTS_DIR)
	NETLIST=$@ SYNTH_STAGES_DIR=$(BUILD)/synth_stages \
	  $(SYNTH_RUN) 2>&1 | tee $(BUILD)/1_synth.log; test $${PIPESTATUS[0]} -eq 0
	python3 flow/kdbf/cell_count.py $@ > $(REPORTS_DIR)/synth_count.txt

# floorplan, port strips, scan swap and power grids
INPUTS_2_floorplan = $(BUILD)/1_synth.v $(SDC_INPUTS) $(COMMON_TCL) flow/common/tracks.tcl \
  flow/common/scan_swap.tcl flow/common/netlist.py flow/kdbf/floorplan.py flow/kdbf/floorplan.tcl \
  flow/kdbf/strips.tcl flow/kdbf/pdn.tcl flow/kdbf/analog.tcl $(KIT_FILES)
SETTINGS_2_floorplan = PERIOD SPINE_WIDTH CHANNEL_HEIGHT STRIP_HEIGHT STRIP_LENGTH FAR_STAGE_WIDTH FAR_STAGE_MARGIN CORE_MARGIN PART_HALO PHY_KEEPOUT \
  PIN_LAYER_SIDE PIN_LAYER_NORTH_SOUTH SIGNAL_LAYERS RAIL_WIDTH \
  STRAP_TM1_WIDTH STRAP_TM1_PITCH STRAP_TM2_WIDTH STRAP_TM2_PITCH STRAP_TM2_START ANALOG_STRAP_WIDTH \
  SCAN_TWINS SCAN_ENABLE
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sig
	python3 flow/kdbf/floorplan.py $(BUILD)/1_synth.v $(BUILD)/floorplan_plan.tcl
	$(call layout,flow/kdbf/floorplan.tcl,NETLIST=$(BUILD)/1_synth.v FLOORPLAN_PLAN=$(BUILD)/floorplan_plan.tcl)

# a first placement and the top's chains in its order
INPUTS_3_1_scan = $(BUILD)/2_floorplan.odb $(SDC_INPUTS) $(COMMON_TCL) flow/kdbf/strips.tcl \
  flow/kdbf/scan_place.tcl flow/kdbf/scan_chains.py flow/common/scan_chains.py
SETTINGS_3_1_scan = PERIOD PLACE_DENSITY SCAN_TWINS SCAN_FIRST_CHAIN SCAN_CHAINS SCAN_MAX_LENGTH
$(BUILD)/3_1_scan.odb: $(BUILD)/3_1_scan.sig
	$(call layout,flow/kdbf/scan_place.tcl,DB_IN=$(BUILD)/2_floorplan.odb WORD_CLOCK_FLOPS=$(BUILD)/word_clock_flops.txt)
	python3 flow/kdbf/scan_chains.py $(BUILD)/3_1_scan.def $(BUILD)/word_clock_flops.txt $(BUILD)/scan_chains.txt
$(BUILD)/scan_chains.txt: $(BUILD)/3_1_scan.odb ;

# spare cells for metal-only fixes, placed after the first global placement and held there
INPUTS_3_2_spares = $(BUILD)/3_1_scan.odb $(SDC_INPUTS) $(COMMON_TCL) flow/kdbf/strips.tcl flow/common/spares.tcl
SETTINGS_3_2_spares = PERIOD SPARE_PREFIX SPARE_CELLS SPARE_ANCHORS SPARE_REACH SPARE_WINDOW SPARE_PLAN_REACH SPARE_MAX_CLUSTERS SPARE_TIE_FANOUT \
  SPARE_HIGH_PINS SPARE_CLOCK_PINS SPARE_CLOCK_PORT SPARE_CLOCK_LEAVES SPARE_STRIPS SPARE_COVER TIE_LOW TIE_HIGH REGISTER_PADDING
$(BUILD)/3_2_spares.odb: $(BUILD)/3_2_spares.sig
	$(call layout,flow/common/spares.tcl,DB_IN=$(BUILD)/3_1_scan.odb SPARE_PLAN=$(BUILD)/spare_plan.txt)
$(BUILD)/spare_plan.txt: $(BUILD)/3_2_spares.odb ;

# placement with timing repair
INPUTS_3_place = $(BUILD)/3_2_spares.odb $(BUILD)/scan_chains.txt $(SDC_INPUTS) $(COMMON_TCL) \
  flow/common/scan_stitch.tcl flow/kdbf/strips.tcl flow/kdbf/report.tcl flow/kdbf/port_repeaters.tcl \
  flow/kdbf/place.tcl
SETTINGS_3_place = PERIOD PLACE_DENSITY PLACE_OVERFLOW SETUP_MARGIN RESET_BRANCH_BUFFER PARTITION_ENABLE_BUFFER SCAN_IN SCAN_OUT TIE_LOW TIE_HIGH
$(BUILD)/3_place.odb: $(BUILD)/3_place.sig
	$(call layout,flow/kdbf/place.tcl,DB_IN=$(BUILD)/3_2_spares.odb SCAN_PLAN=$(BUILD)/scan_chains.txt)

# global route of the placement, for the corridors beside the PHY
$(BUILD)/3_congestion.txt: $(BUILD)/3_place.odb flow/kdbf/congestion.tcl
	DB_IN=$(BUILD)/3_place.odb REPORT=$@ $(PNR_RUN) flow/kdbf/congestion.tcl 2>&1 \
	  | tee $(BUILD)/3_congestion.log; test $${PIPESTATUS[0]} -eq 0

# clock tree, trunk and timing repair
INPUTS_4_cts = $(BUILD)/3_place.odb $(SDC_INPUTS) $(COMMON_TCL) flow/kdbf/strips.tcl flow/kdbf/clock.tcl \
  flow/kdbf/report.tcl flow/kdbf/clock_report.tcl flow/common/spare_clocks.tcl flow/common/clock_leaves.tcl \
  flow/kdbf/cts.tcl $(PART_VIEWS)/clock_mean.txt
SETTINGS_4_cts = PERIOD PART_CLOCK_OFFSET PART_CLOCK_CELLS PART_CLOCK_TRIMS PHY_CLOCK_PIN PHY_CLOCK_ADVANCE CLOCK_LATE_MARGIN CLOCK_LATE_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_TOOL_ARGS CLOCK_TARGET TRUNK_CELLS TAP_BUFFER \
  CLOCK_LEAF_BUFFER CLOCK_LEAF_SLEW TRUNK_TRIM_CELLS SCAN_PAD_REACH SCAN_PAD_CELL \
  CAPTURE_BUFFER CAPTURE_LEAF_FANOUT SETUP_MARGIN HOLD_MARGIN SPARE_PREFIX SPARE_CLOCK_PORT SPARE_CLOCK_PINS SPARE_CLOCK_LEAVES
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.sig
	$(call layout,flow/kdbf/cts.tcl,DB_IN=$(BUILD)/3_place.odb)

# global route with repairs, antenna diodes and fill
INPUTS_5_1_global_route = $(BUILD)/4_cts.odb $(SDC_INPUTS) $(COMMON_TCL) flow/kdbf/strips.tcl \
  flow/kdbf/report.tcl flow/kdbf/port_repeaters.tcl flow/kdbf/port_loads.tcl flow/kdbf/global_route.tcl
SETTINGS_5_1_global_route = PERIOD SIGNAL_LAYERS ROUTE_ADJUSTMENTS ROUTE_SETUP_MARGIN LOADED_FANOUT LOADED_STRENGTH HOLD_MARGIN ANTENNA_DIODE \
  ANTENNA_MARGIN FILL_CELLS
$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.sig
	$(call layout,flow/kdbf/global_route.tcl,DB_IN=$(BUILD)/4_cts.odb CLOCK_TREE_BUILT=1)

# detailed route, with a last repair on extracted parasitics
INPUTS_5_route = $(BUILD)/5_1_global_route.odb $(SDC_INPUTS) $(COMMON_TCL) flow/common/extract.tcl \
  flow/common/scale_spef.py flow/kdbf/strips.tcl flow/kdbf/port_repeaters.tcl flow/kdbf/port_loads.tcl flow/kdbf/detail_route.tcl
SETTINGS_5_route = PERIOD SIGNAL_LAYERS ROUTE_ADJUSTMENTS ROUTE_SETUP_MARGIN LOADED_FANOUT LOADED_STRENGTH ROUTED_HOLD_MARGIN CAP_SCALE_SLOW CAP_SCALE_FAST
$(BUILD)/5_route.odb: $(BUILD)/5_route.sig
	$(call layout,flow/kdbf/detail_route.tcl,DB_IN=$(BUILD)/5_1_global_route.odb CLOCK_TREE_BUILT=1)

# extracted timing and the final netlist
INPUTS_6_final = $(BUILD)/5_route.odb $(SDC_INPUTS) $(COMMON_TCL) flow/common/extract.tcl \
  flow/common/scale_spef.py flow/kdbf/clock_report.tcl flow/kdbf/final.tcl
SETTINGS_6_final = PERIOD CAP_SCALE_SLOW CAP_SCALE_FAST
$(BUILD)/6_final.odb: $(BUILD)/6_final.sig
	$(call layout,flow/kdbf/final.tcl,DB_IN=$(BUILD)/5_route.odb CLOCK_TREE_BUILT=1)
$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb ;

# the PHY's pin-only layout, written by its view script
$(PHY_GDS): scripts/phy_views.py
	python3 scripts/phy_views.py $(dir $@)

# GDS merged with the partitions', the SRAMs' (inside the partition's) and the PHY's layouts; the
# reader takes a relative LEF path from the DEF's folder, and a macro it misses is mirrored about
# a dummy outline, so every LEF is given by its full path
INPUTS_6_final_gds = $(BUILD)/6_final.def flow/common/def2gds.py $(KIT_FILES) $(PART_GDS) $(PHY_GDS)
$(BUILD)/6_final.gds: $(BUILD)/6_final_gds.sig
	klayout -zz -r flow/common/def2gds.py -rd layout=$(BUILD)/6_final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))" \
	  -rd gds="$(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(PART_GDS) $(PHY_GDS)" \
	  > $(BUILD)/6_final_gds.log 2>&1

# abstract: one Liberty a corner, each in a session with that corner alone, on the final stage's extraction. The
# constraints are read from a copy without the ports' driving cells, which name the slow library and would count the
# clock driver into every arc. The cells are timed on the flow platform's copy of their Liberty, which the sign-off
# and the partition read, not on the kit's later revision that the top's flow repairs on
ABSTRACT_SDC = $(BUILD)/abstract_sdc
ABSTRACT_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell
ABSTRACT_LIBS_slow = $(ABSTRACT_CELL_LIB)_slow_1p08V_125C.lib $(filter-out $(CELL_LIB)%,$(SLOW_LIB_FILES))
ABSTRACT_LIBS_typ = $(ABSTRACT_CELL_LIB)_typ_1p20V_25C.lib $(filter-out $(CELL_LIB)%,$(TYP_LIB_FILES))
ABSTRACT_LIBS_fast = $(ABSTRACT_CELL_LIB)_fast_1p32V_m40C.lib $(filter-out $(CELL_LIB)%,$(FAST_LIB_FILES))
ABSTRACT_SPEF_slow = $(BUILD)/6_final_slow.spef
ABSTRACT_SPEF_typ = $(BUILD)/6_final.spef
ABSTRACT_SPEF_fast = $(BUILD)/6_final_fast.spef
CORNER_NAMES = slow typ fast
INPUTS_abstract = $(BUILD)/6_final.odb $(foreach corner,$(CORNER_NAMES),$(ABSTRACT_SPEF_$(corner)) $(ABSTRACT_LIBS_$(corner))) \
  $(SDC_INPUTS) flow/common/open.tcl flow/kdbf/abstract.tcl
abstract: $(BUILD)/$(DESIGN).lef $(foreach corner,$(CORNER_NAMES),$(BUILD)/$(DESIGN)_$(corner).lib)
$(BUILD)/$(DESIGN)_%.lib: $(BUILD)/abstract.sig
	mkdir -p $(ABSTRACT_SDC)
	$(foreach file,$(SDC_INPUTS),grep -v '^set_driving_cell' $(file) > $(ABSTRACT_SDC)/$(notdir $(file));)
	! grep set_driving_cell $(ABSTRACT_SDC)/*.sdc
	$(call layout,flow/kdbf/abstract.tcl,DB_IN=$(BUILD)/6_final.odb CORNERS=$* CLOCK_TREE_BUILT=1 \
	  $(LIB_VARIABLE_$*)="$(ABSTRACT_LIBS_$*)" SDC_FILE=$(ABSTRACT_SDC)/$(notdir $(SDC_FILE)) \
	  ABSTRACT_SPEF=$(ABSTRACT_SPEF_$*) ABSTRACT_LIB=$@ ABSTRACT_LEF=$(if $(filter slow,$*),$(BUILD)/$(DESIGN).lef))
$(BUILD)/$(DESIGN).lef: $(BUILD)/$(DESIGN)_slow.lib ;
$(foreach corner,$(CORNER_NAMES),$(ABSTRACT_SPEF_$(corner))): $(BUILD)/6_final.odb ;
LIB_VARIABLE_slow = SLOW_LIB_FILES
LIB_VARIABLE_typ = TYP_LIB_FILES
LIB_VARIABLE_fast = FAST_LIB_FILES

# the sign-off's constraint and tap checks on the placed DEF
early: $(BUILD)/3_place.odb
	signoff run signoff/kdbf.toml -j $(THREADS) --early $(BUILD)/3_place.def --out $(BUILD)/early

# pictures, drawn by OpenROAD from the DEF
IMAGE_RESOLUTION = 2.0
export IMAGE_RESOLUTION
$(BUILD)/%.png: $(BUILD)/%.odb flow/common/picture.tcl
	DEF_IN=$(BUILD)/$*.def IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl > $(BUILD)/$*.png.log 2>&1

# the document's picture, of the routed top
picture: $(BUILD)/6_final.odb flow/common/picture.tcl
	DEF_IN=$(BUILD)/6_final.def IMAGE_OUT=doc/images/kdbf.png IMAGE_RESOLUTION=3.5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl > $(BUILD)/picture.log 2>&1
