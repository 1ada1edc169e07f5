# the CI's gate and equivalence proof of one level, on top of that level's own stages
include $(STAGES)
include tools/gate.mk
include tools/equiv.mk

CI_STAGE ?= 6_final
CI_DIR = build/ci/$(DESIGN)
EQUIV_DIR = build/equiv/$(DESIGN)
ROUTED = $(if $(filter 5_route 6_final,$(CI_STAGE)),1,0)
TREE_BUILT = $(if $(filter 2_floorplan 3_1_scan 3_place,$(CI_STAGE)),0,1)
SYNTH_NETLIST = $(BUILD)/1_synth.v
CI_NETLIST = $(if $(filter 6_final,$(CI_STAGE)),$(BUILD)/6_final.v,$(CI_DIR)/netlist.v)

.PHONY: gate equivalence

# the flow's own reports, and a session on its last database for what they leave out
gate:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	DB_IN=$(BUILD)/$(CI_STAGE).odb CLOCK_TREE_BUILT=$(TREE_BUILT) STAGE=gate GATE_DIR=$(CI_DIR) ROUTED=$(ROUTED) \
	  $(PNR_RUN) flow/common/gate.tcl > $(CI_DIR)/gate.log 2>&1 || { tail -20 $(CI_DIR)/gate.log; exit 1; }
	python3 flow/common/gate.py --level $(DESIGN) --stage $(CI_STAGE) --reports $(REPORTS_DIR) --gate $(CI_DIR) \
	  --logs $(BUILD)/$(CI_STAGE).log $(CI_DIR)/gate.log --unmatched '$(UNMATCHED_CONSTRAINT)'

# the last netlist against the RTL through the synthesized netlist, with the level's own settings of the proof
equivalence:
	mkdir -p $(dir $(EQUIV_DIR))
	SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_STAGES_DIR=$(BUILD)/synth_stages EQUIV_KEYS="$(EQUIV_KEYS_$(DESIGN))" \
	  EQUIV_LAYOUT_KEYS="$(EQUIV_LAYOUT_KEYS_$(DESIGN))" EQUIV_BUDGET=$(EQUIV_BUDGET_$(DESIGN)) \
	  $(EQUIV_RUN) $(CI_NETLIST) $(EQUIV_DIR) > $(EQUIV_DIR).log 2>&1; \
	  python3 checks/pending.py $(DESIGN)/equivalence/proof --status $$? \
	    --figure "$(CI_NETLIST) against the RTL, log in $(EQUIV_DIR).log"
