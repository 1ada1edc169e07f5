# core clock grade: 125, the specification's 8.0 ns, or 133, 7.5 ns; the constraints take the period as PERIOD
GRADE = 125
GRADE_PERIOD_125 = 8.0
GRADE_PERIOD_133 = 7.5
GRADE_PERIOD = $(GRADE_PERIOD_$(GRADE))

# cell Liberty revision: platform, the flow platform's copy that the sign-off reads, or kit, the kit's own later files
CELL_LIB_REVISION = platform
FLAT_CELL_LIB_platform = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
FLAT_CELL_LIB_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
FLAT_CELL_LIB = $(FLAT_CELL_LIB_$(CELL_LIB_REVISION))
FLAT_DIR_platform = build/flat/$(GRADE)
FLAT_DIR_kit = build/flat/$(GRADE)/kit
FLAT_DIR = $(FLAT_DIR_$(CELL_LIB_REVISION))
FLAT_TOP = kdbf
FLAT_TOP_DIR = $(LAYOUT_kdbf)
FLAT_PART_DIR = $(LAYOUT_kdbf_part)
FLAT_TOP_NETLIST = $(FLAT_TOP_DIR)/6_final.v
FLAT_PART_NETLIST = $(FLAT_PART_DIR)/6_final.v
FLAT_SDC_func = constraints/kdbf.func.sdc
FLAT_SDC_shift = constraints/kdbf.shift.sdc
FLAT_MODES = func shift
FLAT_CORNERS = slow fast

# kit views; the SRAMs, LEFs and PHY are the same for either cell revision
FLAT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLAT_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
FLAT_SRAM_LIB = $(foreach sram,$(FLAT_SRAMS),$(FLAT_KIT)/sg13g2_sram/lib/$(sram)_$(1).lib)
FLAT_LIBS_slow = $(FLAT_CELL_LIB)_slow_1p08V_125C.lib $(call FLAT_SRAM_LIB,slow_1p08V_125C) \
  views/slink_phy/slink_phy_slow.lib
FLAT_LIBS_fast = $(FLAT_CELL_LIB)_fast_1p32V_m40C.lib $(call FLAT_SRAM_LIB,fast_1p32V_m55C) \
  views/slink_phy/slink_phy_fast.lib
FLAT_LIBS_typ = $(FLAT_CELL_LIB)_typ_1p20V_25C.lib $(call FLAT_SRAM_LIB,typ_1p20V_25C) \
  views/slink_phy/slink_phy_typ.lib
# each corner's parasitics, as the final stage writes them: the nominal extraction at typical
FLAT_SPEF_slow = 6_final_slow.spef
FLAT_SPEF_typ = 6_final.spef
FLAT_SPEF_fast = 6_final_fast.spef
FLAT_LEFS = $(FLAT_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(FLAT_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(FLAT_SRAMS),$(FLAT_KIT)/sg13g2_sram/lef/$(sram).lef) views/slink_phy/slink_phy.lef

# targets of the core clock's sinks
SINK_DIR = $(FLAT_DIR)/clock
SINK_CLOCK = clk
SINK_LATEST = 5.1
SINK_SPREAD = 0.8
SINK_WINDOW = 4.45 4.85
SINK_PHY = slink_phy CCLK 1.1
SINK_NEIGHBOURS = 5.1
SINK_PORTS = desc_ out_

# both levels' files for one mode and corner
flat_env = PERIOD=$(GRADE_PERIOD) FLAT_TOP=$(FLAT_TOP) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
  FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_MODE=$(1) FLAT_SDC=$(FLAT_SDC_$(1)) \
  FLAT_CORNER=$(2) FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/$(FLAT_SPEF_$(2)) FLAT_PART_SPEF=$(FLAT_PART_DIR)/$(FLAT_SPEF_$(2))

# one session for each mode and corner; all of them run, and a session fails unless it reaches its last rule
flat_session = $(call flat_env,$(1),$(2)) FLAT_REPORTS=$(FLAT_DIR)/$(1)_$(2) \
  $(PNR_RUN) checks/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL)' $(FLAT_DIR)/$(1)_$(2).log || tail -5 $(FLAT_DIR)/$(1)_$(2).log; \
  grep -q '^PASS $(1) $(2) hold' $(FLAT_DIR)/$(1)_$(2).log || status=1;

.PHONY: check-flat check-clock report-interface
check-flat check-clock report-interface: THREADS = 4

check-flat check-clock: flat-revision

.PHONY: flat-revision
flat-revision:
	@test -n "$(GRADE_PERIOD)" || { echo "FAIL input: no grade '$(GRADE)', only 125 or 133"; exit 1; }
	@echo "grade $(GRADE), core clock $(GRADE_PERIOD) ns"
	@test -n "$(FLAT_CELL_LIB)" || { echo "FAIL input: no cell Liberty revision '$(CELL_LIB_REVISION)', only platform or kit"; exit 1; }
	@echo "cell Liberty $(CELL_LIB_REVISION): $$(grep -m1 -o 'Revision: [0-9.]*' $(FLAT_CELL_LIB)_slow_1p08V_125C.lib)"

check-flat:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	exit $$status

# the limits bind at the slow corner; the fast corner's arrivals go into the hand-off's sink report
SINK_DIR_slow = $(SINK_DIR)
SINK_DIR_fast = $(SINK_DIR)/fast
sink_session = mkdir -p $(SINK_DIR_$(1)); \
  $(call flat_env,func,$(1)) FLAT_REPORTS=$(SINK_DIR_$(1)) SINK_CLOCK=$(SINK_CLOCK) SINK_LATEST=$(SINK_LATEST) \
  SINK_SPREAD=$(SINK_SPREAD) SINK_WINDOW="$(SINK_WINDOW)" SINK_PHY="$(SINK_PHY)" \
  SINK_NEIGHBOURS=$(SINK_NEIGHBOURS) SINK_PORTS="$(SINK_PORTS)" \
  $(PNR_RUN) checks/clock_report.tcl > $(SINK_DIR_$(1))/clock_report.log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|window)' $(SINK_DIR_$(1))/clock_report.log || tail -5 $(SINK_DIR_$(1))/clock_report.log; \
  grep -q '^window' $(SINK_DIR_$(1))/clock_report.log || status=1;

check-clock:
	@status=0; \
	$(call sink_session,slow) \
	$(call sink_session,fast) \
	exit $$status

# worst slack of the PHY and port interfaces in every mode and corner, with the PHY settings' hold and lock paths
report-interface:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  mkdir -p $(FLAT_DIR)/interface_$(mode)_$(corner); \
	  $(call flat_env,$(mode),$(corner)) FLAT_REPORTS=$(FLAT_DIR)/interface_$(mode)_$(corner) \
	  SINK_NEIGHBOURS=$(SINK_NEIGHBOURS) \
	  $(PNR_RUN) checks/interface_report.tcl > $(FLAT_DIR)/interface_$(mode)_$(corner).log 2>&1 || status=1; \
	  sed -n '/^interface paths/,/^interface report/p' $(FLAT_DIR)/interface_$(mode)_$(corner).log;)) \
	exit $$status
