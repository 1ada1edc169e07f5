include tools/sim.mk

CHECK_DIR = build/checks
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELL_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach model,core_behavioral_bm_bist 512x64_c2_bm_bist 64x64_c2_bm_bist, \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(model).v)
CHECK_PHY_MODEL = tb/slink_pkg.sv tb/slink_phy_model.sv

.PHONY: checks check-xprop
checks: check-xprop

# a run passes on the simulator's exit status and the bench's own closing line
define check_simulate
	$(SIM_GATES) $(SIM_FILE_LIST) $(1)/files.f $(SIM_TOP) $(2) > $(1)/sim.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|FATAL|[Ee]rror' $(1)/sim.log | tail -40; \
	  test $$status -eq 0 && grep -q '^PASS $(3)' $(1)/sim.log
endef

# four-state reset check on the RTL; XPROP_NETLISTS puts netlists in place of their modules
XPROP_NETLISTS =
check-xprop:
	@mkdir -p $(CHECK_DIR)/xprop
	python3 checks/sim_files.py $(CHECK_DIR)/xprop/files.f --design designs/kdbf.json --model $(CHECK_PHY_MODEL) \
	  --netlist $(XPROP_NETLISTS) --library $(CHECK_CELL_MODELS) --bench checks/kdbf_reset_tb.sv
	$(call check_simulate,$(CHECK_DIR)/xprop,kdbf_reset_tb,reset check)
