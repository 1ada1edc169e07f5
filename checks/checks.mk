include tools/sim.mk
include checks/timing.mk

CHECK_DIR = build/checks
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELL_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach model,core_behavioral_bm_bist 512x64_c2_bm_bist 64x64_c2_bm_bist, \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(model).v)
CHECK_PHY_MODEL = tb/slink_pkg.sv tb/slink_phy_model.sv

# the newest stitched layout of each level
CHECK_STAGES = 3_place 4_cts 5_1_global_route 5_route 6_final
check_newest = $(lastword $(wildcard $(foreach stage,$(CHECK_STAGES),$(LAYOUT_$(1))/$(stage).def)))
CHECK_DEF_kdbf_part = $(call check_newest,kdbf_part)
CHECK_DEF_kdbf = $(call check_newest,kdbf)
CHECK_LEVEL_kdbf_part = partition
CHECK_LEVEL_kdbf = top
CHECK_CHAINS_kdbf_part = 4
CHECK_CHAINS_kdbf = 28
CHECK_NETLISTS_kdbf_part = $(CHECK_DIR)/kdbf_part/scan.v
CHECK_NETLISTS_kdbf = $(CHECK_DIR)/kdbf/scan.v $(CHECK_DIR)/kdbf_part/scan.v
CHECK_SETTINGS = TECH_LEF SC_LEF MACRO_LEFS DIE_AREA MACRO_HALO SIGNAL_LAYERS TIE_LOW TIE_HIGH SPARE_PREFIX SPARE_CELLS \
  SPARE_REACH SPARE_HIGH_PINS SPARE_CLOCK_PINS SPARE_CLOCK_PORT SPARE_TIE_FANOUT SPARE_USED PHY_GDS

.PHONY: checks check-xprop check-part-idle check-scan-sample check-scan-kdbf_part check-scan-kdbf \
  check-floorplan-kdbf_part check-floorplan-kdbf
# check-budgets holds the top's share of every partition port at each placement to its budget (Makefile)
# flat timing and the interface report run at both grades of the core clock; the sinks' arrivals and the port
# shares do not depend on the period, and check-budgets holds the shares to each grade's budget
checks: check-xprop check-part-idle check-scan-kdbf_part check-floorplan-kdbf_part check-scan-kdbf check-floorplan-kdbf \
  check-flat check-clock report-interface check-budgets check-flat-133 report-interface-133

.PHONY: check-flat-133 report-interface-133
check-flat-133 report-interface-133:
	$(MAKE) --no-print-directory $(@:-133=) GRADE=133

# a run passes on the simulator's exit status and the bench's own closing line
define check_simulate
	$(SIM_GATES) $(SIM_FILE_LIST) $(1)/files.f $(SIM_TOP) $(2) > $(1)/sim.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|FATAL|[Ee]rror' $(1)/sim.log | tail -40; \
	  test $$status -eq 0 && grep -q '^PASS $(3)' $(1)/sim.log
endef

define check_def
	@test -n "$(CHECK_DEF_$(1))" || { echo "FAIL input: no stitched DEF of $(1) in $(LAYOUT_$(1))"; exit 1; }
endef

# the flow's settings as NAME=VALUE, from its own make file
define check_settings
	@mkdir -p $(CHECK_DIR)/$(1)
	$(MAKE) --no-print-directory -s -f checks/config_values.mk CONFIG=flow/$(1)/config.mk \
	  NAMES="$(CHECK_SETTINGS)" values > $(CHECK_DIR)/$(1)/settings.txt
endef

# the netlist of a stitched DEF, written by the router
define check_netlist
	$(call check_def,$(1))
	$(call check_settings,$(1))
	LEF_FILES="$$(sed -n 's/^\(TECH_LEF\|SC_LEF\|MACRO_LEFS\)=//p' $(CHECK_DIR)/$(1)/settings.txt)" \
	  DEF_IN=$(CHECK_DEF_$(1)) NETLIST_OUT=$(CHECK_DIR)/$(1)/scan.v \
	  $(PNR_RUN) checks/def_netlist.tcl > $(CHECK_DIR)/$(1)/netlist.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/$(1)/netlist.log; exit 1; }
endef

define check_scan
	python3 checks/chain_trace.py --netlist $(CHECK_NETLISTS_$(1)) --top $(1) --design designs/$(1).json \
	  --report $(LAYOUT_$(1))/scan_chains.txt --chains $(CHECK_CHAINS_$(1)) --header $(CHECK_DIR)/$(1)/design.svh \
	  --description $(CHECK_DIR)/$(1)/scan_chains.txt
	printf '%s\n' $(CHECK_CELL_MODELS) $(CHECK_PHY_MODEL) $(CHECK_NETLISTS_$(1)) $(CHECK_DIR)/$(1)/design.svh \
	  checks/scan_shift_tb.sv > $(CHECK_DIR)/$(1)/files.f
	$(call check_simulate,$(CHECK_DIR)/$(1),scan_shift_tb,scan shift)
endef

define check_floorplan
	$(call check_def,$(1))
	$(call check_settings,$(1))
	python3 checks/floorplan_check.py $(CHECK_LEVEL_$(1)) --def $(CHECK_DEF_$(1)) \
	  --settings $(CHECK_DIR)/$(1)/settings.txt --design designs/$(1).json --report $(LAYOUT_$(1))/scan_chains.txt \
	  --spare-start $(LAYOUT_$(1))/3_2_spares.def --spare-plan $(LAYOUT_$(1))/spare_plan.txt
endef

# four-state reset check on the RTL; XPROP_NETLISTS puts netlists in place of their modules
XPROP_NETLISTS =
check-xprop:
	@mkdir -p $(CHECK_DIR)/xprop
	python3 checks/sim_files.py $(CHECK_DIR)/xprop/files.f --design designs/kdbf.json --model $(CHECK_PHY_MODEL) \
	  --netlist $(XPROP_NETLISTS) --library $(CHECK_CELL_MODELS) --bench checks/kdbf_reset_tb.sv
	$(call check_simulate,$(CHECK_DIR)/xprop,kdbf_reset_tb,reset check)

# the testbench's partition step alone, on a stand-alone partition of two lanes; a header ahead of the testbench
# sets the size, which the sign-off's runs leave at its default
check-part-idle:
	@mkdir -p $(CHECK_DIR)/part_idle
	printf '`define PART_LANES 2\n' > $(CHECK_DIR)/part_idle/lanes.svh
	python3 checks/sim_files.py $(CHECK_DIR)/part_idle/files.f --design designs/kdbf.json --model $(CHECK_PHY_MODEL) \
	  --library $(CHECK_CELL_MODELS) --bench $(CHECK_DIR)/part_idle/lanes.svh tb/kdbf_tb.sv
	$(SIM_GATES) $(SIM_FILE_LIST) $(CHECK_DIR)/part_idle/files.f $(SIM_TOP) kdbf_tb > $(CHECK_DIR)/part_idle/sim.log 2>&1; \
	  status=$$?; grep -E 'BENCH|^stand-alone' $(CHECK_DIR)/part_idle/sim.log | tail -20; \
	  if test $$status -eq 0 && test "$$(grep -E '^BENCH ' $(CHECK_DIR)/part_idle/sim.log | tail -1)" = "BENCH PASS"; then \
	    echo "PASS partition idle check at two lanes"; \
	  else echo "FAIL partition idle check at two lanes: see $(CHECK_DIR)/part_idle/sim.log"; exit 1; fi

# scan shift through every chain of a level's stitched netlist
check-scan-kdbf_part check-scan-kdbf: THREADS = 2
check-scan-kdbf_part:
	$(call check_netlist,kdbf_part)
	$(call check_scan,kdbf_part)

check-scan-kdbf:
	$(call check_netlist,kdbf_part)
	$(call check_netlist,kdbf)
	$(call check_scan,kdbf)

# the same on a small netlist of its own; SCAN_SAMPLE takes one of the faulty ones
SCAN_SAMPLE = tests/cases/scan_sample.v
check-scan-sample:
	@mkdir -p $(CHECK_DIR)/scan_sample
	python3 checks/chain_trace.py --netlist $(SCAN_SAMPLE) --top scan_sample --design designs/kdbf.json \
	  --chains 2 --header $(CHECK_DIR)/scan_sample/design.svh
	printf '%s\n' $(CHECK_CELL_MODELS) $(SCAN_SAMPLE) $(CHECK_DIR)/scan_sample/design.svh checks/scan_shift_tb.sv \
	  > $(CHECK_DIR)/scan_sample/files.f
	$(call check_simulate,$(CHECK_DIR)/scan_sample,scan_shift_tb,scan shift)

# floorplan and scan targets of a level's placed DEF and the flow's settings
check-floorplan-kdbf_part:
	$(call check_floorplan,kdbf_part)

# the top's check also reads the PHY's GDS
check-floorplan-kdbf: views
	$(call check_floorplan,kdbf)
