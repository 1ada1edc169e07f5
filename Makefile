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

.PHONY: handoff views model-test views-check function early ci signoff FORCE

# PHY views: LEF and Liberty are committed, GDS and SPICE are built
views: build/slink_phy/slink_phy.gds
build/slink_phy/slink_phy.gds: scripts/phy_views.py
	$(PYTHON) scripts/phy_views.py build/slink_phy

views-check:
	$(PYTHON) scripts/phy_views.py --check build/slink_phy/check

# reference model and its cases
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# bench, design description and mutants on the RTL, both levels
function:
	$(SIGNOFF) run signoff/kdbf.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/kdbf.function
	$(SIGNOFF) run signoff/kdbf_part.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/kdbf_part.function

# constraints and taps of each placed level
early: kdbf_part-place kdbf-place
	$(SIGNOFF) run signoff/kdbf_part.toml --early build/kdbf_part/3_place.def --out build/signoff/kdbf_part.early
	$(SIGNOFF) run signoff/kdbf.toml --early build/kdbf/3_place.def --out build/signoff/kdbf.early

# hand-off views of both levels
HANDOFF_FILES = \
  build/kdbf_part/6_final.gds build/kdbf_part/kdbf_part.lef \
  build/kdbf_part/kdbf_part_slow.lib build/kdbf_part/kdbf_part_typ.lib build/kdbf_part/kdbf_part_fast.lib \
  build/kdbf_part/6_final.v build/kdbf/6_final.gds build/kdbf/6_final.v \
  views/slink_phy/slink_phy.lef views/slink_phy/slink_phy_slow.lib views/slink_phy/slink_phy_typ.lib \
  views/slink_phy/slink_phy_fast.lib
handoff: kdbf_part-abstract kdbf-gds views
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_FILES) $(HANDOFF)/
	cp constraints/*.sdc $(HANDOFF)/
	cp build/kdbf_part/6_final.spef build/kdbf/6_final.spef $(HANDOFF)/

# the checks of every landing
ci: model-test views-check function kdbf_part-route kdbf-route early checks

# every level from a clean checkout to GDS, then the whole sign-off of each and the project's own checks
signoff: views kdbf_part-gds kdbf_part-abstract kdbf-gds checks
	$(SIGNOFF) run signoff/kdbf_part.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/kdbf.toml -j $(SIGNOFF_JOBS)
