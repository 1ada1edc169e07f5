SHELL = /bin/bash
.DEFAULT_GOAL = handoff

include tools/tools.mk
include flow/kdbf_part.mk
include flow/kdbf.mk
include checks/checks.mk

PYTHON ?= python3
SIGNOFF = signoff
SIGNOFF_JOBS ?= 8
LEVELS = kdbf_part kdbf
HANDOFF = build/handoff

.PHONY: handoff views views-update model-test views-check function early signoff check-supplies FORCE

# PHY views: every view is built, and the LEF and Liberty are also committed, which the sign-off compares
views: build/slink_phy/slink_phy.gds
build/slink_phy/slink_phy.gds: scripts/phy_views.py
	$(PYTHON) scripts/phy_views.py build/slink_phy

views-update:
	$(PYTHON) scripts/phy_views.py --update build/slink_phy

views-check:
	$(PYTHON) scripts/phy_views.py --check build/slink_phy/check

# reference model and its cases
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# bench, design description, coverage and mutants on the RTL, each level
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
function: function-kdbf_part function-kdbf
function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$*.function

# constraints and taps of each level's placed DEF
early: early-kdbf_part early-kdbf
early-%:
	$(SIGNOFF) run signoff/$*.toml --early build/$*/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/$*.early

# the gate on a level's last stage, and the proof of its last netlist against the RTL
LEVEL_STAGES_kdbf_part = STAGES=flow/common/stages.mk CONFIG=flow/kdbf_part/config.mk
LEVEL_STAGES_kdbf = STAGES=flow/kdbf/stages.mk
CI_LEVEL = $(MAKE) --no-print-directory -f flow/common/ci.mk $(LEVEL_STAGES_$*)
gate-%:
	$(CI_LEVEL) gate
equiv-%:
	$(CI_LEVEL) equivalence

# hand-off views of both levels, each file named after its level
HANDOFF_VIEWS = \
  build/kdbf_part/kdbf_part.lef build/kdbf_part/kdbf_part_slow.lib build/kdbf_part/kdbf_part_typ.lib \
  build/kdbf_part/kdbf_part_fast.lib views/slink_phy/slink_phy.lef views/slink_phy/slink_phy_slow.lib \
  views/slink_phy/slink_phy_typ.lib views/slink_phy/slink_phy_fast.lib
handoff: kdbf_part-abstract kdbf-gds views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_VIEWS) $(HANDOFF)/
	$(foreach level,$(LEVELS),$(foreach kind,.gds .v .spef _slow.spef _fast.spef, \
	  cp build/$(level)/6_final$(kind) $(HANDOFF)/$(level)$(kind);))
	cp build/slink_phy/slink_phy.gds $(HANDOFF)/
	cp constraints/*.sdc $(HANDOFF)/

# the checks of every landing: the function runs go beside the flow, which takes the partition
# through its final stage and abstract before the top; each level's gate, proof and early
# constraint check follow its own flow, the project's checks both
CI_TARGET_kdbf_part = final
CI_STAGE_kdbf_part = 6_final
CI_TARGET_kdbf = final
CI_STAGE_kdbf = 6_final
.PHONY: ci ci-flow-kdbf_part ci-flow-kdbf ci-checks
ci: model-test views-check function ci-level-kdbf_part ci-level-kdbf ci-checks
ci-flow-kdbf_part:
	$(KDBF_PART) $(CI_TARGET_kdbf_part)
ci-flow-kdbf: ci-flow-kdbf_part
	$(KDBF_PART) abstract gds
	$(KDBF) $(CI_TARGET_kdbf)
ci-level-%: ci-flow-%
	status=0; \
	  $(MAKE) --no-print-directory gate-$* CI_STAGE=$(CI_STAGE_$*) || status=1; \
	  $(MAKE) --no-print-directory -k equiv-$* early-$* CI_STAGE=$(CI_STAGE_$*) || status=1; \
	  exit $$status
ci-checks: ci-flow-kdbf_part ci-flow-kdbf
	$(MAKE) --no-print-directory -k checks

# every level from a clean checkout to GDS, then the whole sign-off of each and the project's own checks
signoff: views kdbf_part-gds kdbf_part-abstract kdbf-gds checks
	$(SIGNOFF) run signoff/kdbf_part.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/kdbf.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory check-supplies

# the analog supplies reach only the PHY, as the top's sign-off extracted them for LVS
check-supplies:
	$(PYTHON) checks/supply_nets.py build/signoff/kdbf/lvs/kdbf.ext build/kdbf/6_final.def --isolated AVDD AVSS
