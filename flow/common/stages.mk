SHELL = /bin/bash

include tools/tools.mk
include $(CONFIG)

BUILD = build/$(DESIGN)
REPORTS_DIR = $(BUILD)/reports
SIGNATURE = python3 flow/common/signature.py
CORNERS = slow fast
DB_IN =
CLOCK_TREE_BUILT = 0

export DESIGN RTL_FILES SDC_FILE PLATFORM_DIR TECH_LEF SC_LEF MACROS MACRO_LEFS
export SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES SITE DONT_USE_CELLS SYNTH_PARAMETERS THREADS
export DIE_AREA CORE_AREA MACRO_HALO PIN_LAYER SIGNAL_LAYERS LANE_COLUMN_DENSITY CHANNEL_DENSITY CAPTURE_ROWS
export CHANNEL_DRIVER PORT_FENCE_WIDTH PORT_FENCE_MARGIN MOUTH_WIDTH MOUTH_DENSITY
export RAIL_WIDTH STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_TM1_WIDTH STRAP_TM1_PITCH
export SCAN_CHAINS SCAN_ENABLE SCAN_TREE_BUFFER PLACE_DENSITY PLACE_OVERFLOW REGISTER_PADDING CLUMP_PADDING SETUP_MARGIN
export CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW HOLD_MARGIN ROUTED_HOLD_MARGIN FILL_CELLS
export COLUMN_SPREAD_LIMIT COLUMN_SPREAD_PADDING COLUMN_SPREAD_ROUNDS SPARE_CLOCK_BUFFER
export CLOCK_LEAF_BUFFER CLOCK_LEAF_SLEW CAPTURE_CLOCK_MARGINS CAPTURE_CLOCK_BUFFER CAPTURE_CLOCK_TRIMS
export SCAN_TWINS SCAN_MAX_LENGTH SCAN_IN SCAN_OUT TIE_LOW TIE_HIGH CTS_TOOL_ARGS
export ROUTE_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN PORT_BUFFER SLEW_MARGIN CAP_MARGIN
export CAP_SCALE_SLOW CAP_SCALE_TYP CAP_SCALE_FAST
export CORNERS DB_IN REPORTS_DIR CLOCK_TREE_BUILT PERIOD CLOCK_LATE_MARGIN CLOCK_LATE_BUFFER
export KIT_SLOW_LIB_FILES KIT_FAST_LIB_FILES CAP_SCALE_KIT_SLOW CAP_SCALE_KIT_FAST ECO_SETUP_MARGIN
export SPARE_PREFIX SPARE_CELLS SPARE_ANCHORS SPARE_REACH SPARE_WINDOW SPARE_PLAN_REACH SPARE_MAX_CLUSTERS SPARE_TIE_FANOUT SPARE_HIGH_PINS
export SPARE_CLOCK_PINS SPARE_CLOCK_PORT SPARE_CLOCK_LEAVES SPARE_STRIPS SPARE_COVER TIE_SHARE_FANOUT TIE_SHARE_RADIUS

KIT_FILES = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
COMMON_TCL = flow/common/open.tcl flow/common/save.tcl

CORNER_NAMES = slow typ fast

.PHONY: synth floorplan spares place cts global_route route eco final gds abstract picture equiv FORCE
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.png
spares: $(BUILD)/3_2_spares.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place.png
cts: $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_2_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.png
gds: $(BUILD)/6_final.gds
abstract: $(BUILD)/$(DESIGN).lef $(foreach corner,$(CORNER_NAMES),$(BUILD)/$(DESIGN)_$(corner).lib)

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

# synthesis, on the slow corner's cell Liberty unless the level names another revision
SYNTH_LIB_FILES ?= $(SLOW_LIB_FILES)
export SYNTH_LIB_FILES
INPUTS_1_synth = $(RTL_FILES) $(SDC_INPUTS) tools/synth.tcl $(KIT_FILES) $(SYNTH_LIB_FILES)
SETTINGS_1_synth = PERIOD DONT_USE_CELLS SYNTH_PARAMETERS SYNTH_LIB_FILES
$(BUILD)/1_synth.v: $(BUILD)/1_synth.sig
	@mkdir -p $(REPORTS_DIR)
	NETLIST=$@ $(SYNTH_RUN) 2>&1 | tee $(BUILD)/1_synth.log; test $${PIPESTATUS[0]} -eq 0
	python3 flow/common/cell_count.py $@ > $(REPORTS_DIR)/synth_count.txt

# floorplan, scan swap and power grid
INPUTS_2_floorplan = $(BUILD)/1_synth.v $(SDC_INPUTS) $(COMMON_TCL) flow/common/tracks.tcl \
  flow/common/scan_swap.tcl flow/common/capture_flops.tcl flow/common/channel_drivers.tcl \
  flow/common/netlist.py flow/$(DESIGN)/floorplan.py \
  flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl $(KIT_FILES)
SETTINGS_2_floorplan = PERIOD DIE_AREA CORE_AREA MACRO_HALO PIN_LAYER SIGNAL_LAYERS LANE_COLUMN_DENSITY CHANNEL_DENSITY CAPTURE_ROWS \
  CHANNEL_DRIVER PORT_FENCE_WIDTH PORT_FENCE_MARGIN MOUTH_WIDTH MOUTH_DENSITY \
  RAIL_WIDTH STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_TM1_WIDTH STRAP_TM1_PITCH \
  SCAN_TWINS SCAN_CHAINS SCAN_ENABLE
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sig
	python3 flow/$(DESIGN)/floorplan.py $(BUILD)/1_synth.v $(BUILD)/floorplan_plan.tcl
	$(call layout,flow/$(DESIGN)/floorplan.tcl,NETLIST=$(BUILD)/1_synth.v FLOORPLAN_PLAN=$(BUILD)/floorplan_plan.tcl)

# a first placement and the scan chains in its order
INPUTS_3_1_scan = $(BUILD)/2_floorplan.odb $(SDC_INPUTS) $(COMMON_TCL) \
  flow/$(DESIGN)/scan_place.tcl flow/common/scan_chains.py
SETTINGS_3_1_scan = PERIOD PLACE_DENSITY SCAN_TWINS SCAN_CHAINS SCAN_MAX_LENGTH
$(BUILD)/3_1_scan.odb: $(BUILD)/3_1_scan.sig
	$(call layout,flow/$(DESIGN)/scan_place.tcl,DB_IN=$(BUILD)/2_floorplan.odb)
	python3 flow/common/scan_chains.py $(BUILD)/3_1_scan.def $(BUILD)/scan_chains.txt
$(BUILD)/scan_chains.txt: $(BUILD)/3_1_scan.odb ;

# spare cells for metal-only fixes, placed after the first global placement and held there
INPUTS_3_2_spares = $(BUILD)/3_1_scan.odb $(SDC_INPUTS) $(COMMON_TCL) flow/common/spares.tcl
SETTINGS_3_2_spares = PERIOD SPARE_PREFIX SPARE_CELLS SPARE_ANCHORS SPARE_REACH SPARE_WINDOW SPARE_PLAN_REACH SPARE_MAX_CLUSTERS SPARE_TIE_FANOUT \
  SPARE_HIGH_PINS SPARE_CLOCK_PINS SPARE_CLOCK_PORT SPARE_CLOCK_LEAVES SPARE_STRIPS SPARE_COVER TIE_LOW TIE_HIGH REGISTER_PADDING SCAN_TWINS
$(BUILD)/3_2_spares.odb: $(BUILD)/3_2_spares.sig
	$(call layout,flow/common/spares.tcl,DB_IN=$(BUILD)/3_1_scan.odb SPARE_PLAN=$(BUILD)/spare_plan.txt)
$(BUILD)/spare_plan.txt: $(BUILD)/3_2_spares.odb ;

# placement with timing repair
INPUTS_3_place = $(BUILD)/3_2_spares.odb $(BUILD)/scan_chains.txt $(SDC_INPUTS) $(COMMON_TCL) \
  flow/common/scan_stitch.tcl flow/common/fanout_tree.tcl flow/common/report.tcl flow/common/share_ties.tcl \
  flow/$(DESIGN)/place.tcl
SETTINGS_3_place = PERIOD TIE_SHARE_FANOUT TIE_SHARE_RADIUS SCAN_TREE_BUFFER PLACE_DENSITY PLACE_OVERFLOW REGISTER_PADDING CLUMP_PADDING PORT_BUFFER SLEW_MARGIN CAP_MARGIN SETUP_MARGIN SCAN_IN SCAN_OUT TIE_LOW TIE_HIGH
$(BUILD)/3_place.odb: $(BUILD)/3_place.sig
	$(call layout,flow/$(DESIGN)/place.tcl,DB_IN=$(BUILD)/3_2_spares.odb SCAN_PLAN=$(BUILD)/scan_chains.txt)

# clock tree with hold repair
INPUTS_4_cts = $(BUILD)/3_place.odb $(SDC_INPUTS) $(COMMON_TCL) flow/common/report.tcl \
  flow/common/clock_report.tcl flow/common/spare_clocks.tcl flow/common/clock_leaves.tcl flow/common/capture_clocks.tcl \
  flow/$(DESIGN)/column_spread.tcl flow/$(DESIGN)/cts.tcl
SETTINGS_4_cts = PERIOD MACRO_HALO COLUMN_SPREAD_LIMIT COLUMN_SPREAD_PADDING COLUMN_SPREAD_ROUNDS CLOCK_LATE_MARGIN CLOCK_LATE_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_TOOL_ARGS SETUP_MARGIN HOLD_MARGIN SPARE_PREFIX \
  CLOCK_LEAF_BUFFER CLOCK_LEAF_SLEW CAPTURE_CLOCK_MARGINS CAPTURE_CLOCK_BUFFER CAPTURE_CLOCK_TRIMS \
  SPARE_CLOCK_PORT SPARE_CLOCK_PINS SPARE_CLOCK_LEAVES SPARE_CLOCK_BUFFER
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.sig
	$(call layout,flow/$(DESIGN)/cts.tcl,DB_IN=$(BUILD)/3_place.odb)

# global route, repair, antennas and fill
INPUTS_5_1_global_route = $(BUILD)/4_cts.odb $(SDC_INPUTS) $(COMMON_TCL) flow/common/report.tcl \
  flow/$(DESIGN)/global_route.tcl
SETTINGS_5_1_global_route = PERIOD SIGNAL_LAYERS ROUTE_ADJUSTMENTS SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN \
  ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS
$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.sig
	$(call layout,flow/$(DESIGN)/global_route.tcl,DB_IN=$(BUILD)/4_cts.odb CLOCK_TREE_BUILT=1)

# detailed route
INPUTS_5_route = $(BUILD)/5_1_global_route.odb $(SDC_INPUTS) $(COMMON_TCL) \
  flow/common/extract.tcl flow/common/scale_spef.py flow/$(DESIGN)/detail_route.tcl
SETTINGS_5_route = PERIOD SIGNAL_LAYERS ROUTE_ADJUSTMENTS SLEW_MARGIN CAP_MARGIN SETUP_MARGIN ROUTED_HOLD_MARGIN \
  CAP_SCALE_SLOW CAP_SCALE_FAST
$(BUILD)/5_route.odb: $(BUILD)/5_route.sig
	$(call layout,flow/$(DESIGN)/detail_route.tcl,DB_IN=$(BUILD)/5_1_global_route.odb CLOCK_TREE_BUILT=1)

# sizing on the routed wires against both cell Liberty revisions, and the changed nets rerouted
INPUTS_5_2_eco = $(BUILD)/5_route.odb $(SDC_INPUTS) $(COMMON_TCL) flow/common/extract.tcl \
  flow/common/scale_spef.py flow/$(DESIGN)/eco.tcl $(KIT_SLOW_LIB_FILES) $(KIT_FAST_LIB_FILES)
SETTINGS_5_2_eco = PERIOD ECO_CORNERS ECO_SETUP_MARGIN FILL_CELLS CAP_SCALE_SLOW CAP_SCALE_FAST
$(BUILD)/5_2_eco.odb: $(BUILD)/5_2_eco.sig
	$(call layout,flow/$(DESIGN)/eco.tcl,DB_IN=$(BUILD)/5_route.odb CLOCK_TREE_BUILT=1 CORNERS="$(ECO_CORNERS)")

# extracted timing and the final netlist
INPUTS_6_final = $(BUILD)/5_2_eco.odb $(SDC_INPUTS) $(COMMON_TCL) flow/common/report.tcl \
  flow/common/clock_report.tcl flow/common/extract.tcl flow/common/scale_spef.py flow/$(DESIGN)/final.tcl
SETTINGS_6_final = PERIOD CAP_SCALE_SLOW CAP_SCALE_FAST
$(BUILD)/6_final.odb: $(BUILD)/6_final.sig
	$(call layout,flow/$(DESIGN)/final.tcl,DB_IN=$(BUILD)/5_2_eco.odb CLOCK_TREE_BUILT=1)
$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb ;

# GDS merged by KLayout
INPUTS_6_final_gds = $(BUILD)/6_final.def flow/common/def2gds.py $(KIT_FILES) $(SC_GDS) $(MACRO_GDS)
$(BUILD)/6_final.gds: $(BUILD)/6_final_gds.sig
	klayout -zz -r flow/common/def2gds.py -rd layout=$(BUILD)/6_final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	  -rd gds="$(SC_GDS) $(MACRO_GDS)" > $(BUILD)/6_final_gds.log 2>&1

# abstract: one Liberty a corner, each in a session with that corner alone, and without the
# ports' driving cells, which name the slow library
INPUTS_abstract = $(BUILD)/6_final.odb $(SDC_INPUTS) flow/common/open.tcl flow/common/extract.tcl \
  flow/common/scale_spef.py flow/$(DESIGN)/abstract.tcl
SETTINGS_abstract = PERIOD CAP_SCALE_SLOW CAP_SCALE_TYP CAP_SCALE_FAST
$(BUILD)/$(DESIGN)_%.lib: $(BUILD)/abstract.sig
	$(call layout,flow/$(DESIGN)/abstract.tcl,DB_IN=$(BUILD)/6_final.odb CORNERS=$* CLOCK_TREE_BUILT=1 \
	  PORT_DRIVERS=0 ABSTRACT_LIB=$@ ABSTRACT_LEF=$(if $(filter slow,$*),$(BUILD)/$(DESIGN).lef))
$(BUILD)/$(DESIGN).lef: $(BUILD)/$(DESIGN)_slow.lib ;

# the final netlist against the RTL, with the scan chains held off
SYNTH_STAGES_DIR = $(BUILD)/synth_stages
export SYNTH_STAGES_DIR
equiv: $(BUILD)/equiv/layout.json
$(BUILD)/equiv/layout.json: $(BUILD)/6_final.v $(BUILD)/1_synth.v $(RTL_FILES) flow/common/remove_port.py $(EQUIV_RUN)
	$(EQUIV_RUN) $(BUILD)/6_final.v $(BUILD)/equiv > $(BUILD)/equiv.log 2>&1 || (tail -5 $(BUILD)/equiv.log; exit 1)

# pictures, drawn by OpenROAD from the DEF
IMAGE_RESOLUTION = 1.2
export IMAGE_RESOLUTION
# the document's picture, coarser than the stages' own
picture: doc/images/$(DESIGN).png
doc/images/$(DESIGN).png: $(BUILD)/6_final.odb flow/common/picture.tcl
	mkdir -p doc/images
	DEF_IN=$(BUILD)/6_final.def IMAGE_OUT=$@ IMAGE_RESOLUTION=2.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl > $(BUILD)/picture.log 2>&1

$(BUILD)/%.png: $(BUILD)/%.odb flow/common/picture.tcl
	DEF_IN=$(BUILD)/$*.def IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/picture.tcl > $(BUILD)/$*.png.log 2>&1

# the clock report on the final layout with one capture flop moved ahead of its SRAM's leaf, which it must fail
.PHONY: capture-fault
capture-fault: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/capture_fault
	@if DB_IN=$(BUILD)/6_final.odb CLOCK_TREE_BUILT=1 REPORTS=$(BUILD)/capture_fault $(PNR_RUN) \
	    tests/cases/early_capture.tcl > $(BUILD)/capture_fault/run.log 2>&1; then \
	  echo "FAIL capture fault: the clock report passed a capture flop clocked before its SRAM"; exit 1; \
	elif grep -q 'capture flops clocked before their SRAM' $(BUILD)/capture_fault/run.log; then \
	  grep -E '^early capture|clock report:' $(BUILD)/capture_fault/run.log; \
	  echo "PASS capture fault: the clock report fails the moved flop"; \
	else \
	  tail -3 $(BUILD)/capture_fault/run.log; echo "FAIL capture fault: the run stopped for another reason"; exit 1; \
	fi
