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
# each level's final layout
LAYOUT_kdbf_part = build/kdbf_part
LAYOUT_kdbf = build/kdbf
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

# constraints and taps of each level's placed DEF. The partition's spare flip-flops take their clock from a leaf of
# the tree, so its check reads the tree stage's DEF, where every register is clocked as in the routed layout
EARLY_DEF_kdbf_part = build/kdbf_part/4_cts.def
EARLY_DEF_kdbf = build/kdbf/3_place.def
early: early-kdbf_part early-kdbf
early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_DEF_$*) -j $(SIGNOFF_JOBS) --out build/signoff/$*.early

# the gate on a level's last stage, and the proof of its last netlist against the RTL
LEVEL_STAGES_kdbf_part = STAGES=flow/common/stages.mk CONFIG=flow/kdbf_part/config.mk
LEVEL_STAGES_kdbf = STAGES=flow/kdbf/stages.mk
CI_LEVEL = $(MAKE) --no-print-directory -f flow/common/ci.mk $(LEVEL_STAGES_$*)
gate-%:
	$(CI_LEVEL) gate
equiv-%:
	$(CI_LEVEL) equivalence

# hand-off: both levels' and the PHY's views, each file named after its level, the partition's budgets, the clock
# sinks and a manifest; the reports are built in HANDOFF_WORK and copied in with the views
HANDOFF_WORK = build/handoff_work
PART_INSTANCES = u_part0 u_part1 u_part2 u_part3
# each partition port's budget is half the core clock's period: 4.0 ns at grade 125 and 3.75 ns at grade 133; the
# shares do not depend on the period, so one measurement is held to both
PART_BUDGETS = 125:4.0 133:3.75
HANDOFF_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_CORNERS = slow fast

.PHONY: handoff-layouts handoff-lef handoff-views handoff-budgets check-budgets handoff-sinks handoff-sdc handoff-spares \
  handoff-chains
handoff-layouts: kdbf_part-abstract kdbf-gds kdbf-abstract views

# the layouts' own short names in every report: the first digits of each final database's sha256
handoff_layouts = top 6_final.odb $$(sha256sum $(LAYOUT_kdbf)/6_final.odb | cut -c1-12), partition 6_final.odb \
  $$(sha256sum $(LAYOUT_kdbf_part)/6_final.odb | cut -c1-12)

# the top's LEF read with the kit's technology LEF: outline, pin edges and layers, the four supply pins
handoff-lef: handoff-layouts
	@mkdir -p $(HANDOFF_WORK)
	TECH_LEF=$(HANDOFF_TECH_LEF) ABSTRACT_LEF=$(LAYOUT_kdbf)/kdbf.lef ABSTRACT_MACRO=kdbf \
	  ABSTRACT_PIN_LAYERS="west Metal3 east Metal3 north Metal2 south Metal2" ABSTRACT_SUPPLY_LAYER=TopMetal2 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit checks/abstract_lef.tcl > $(HANDOFF_WORK)/kdbf_lef.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(HANDOFF_WORK)/kdbf_lef.log || tail -5 $(HANDOFF_WORK)/kdbf_lef.log; exit $$status

# each level's spare map, from its final DEF, with the settings that the floorplan check reads
handoff-spares: handoff-layouts
	@mkdir -p $(HANDOFF_WORK)
	@$(foreach level,$(LEVELS),$(MAKE) --no-print-directory -s -f checks/config_values.mk CONFIG=flow/$(level)/config.mk \
	  NAMES="SC_LEF MACRO_LEFS TIE_LOW TIE_HIGH SPARE_PREFIX SPARE_CELLS SPARE_REACH SPARE_HIGH_PINS SPARE_CLOCK_PINS \
	  SPARE_CLOCK_PORT SPARE_TIE_FANOUT SPARE_USED" values > $(HANDOFF_WORK)/$(level)_spare_settings.txt && \
	  python3 checks/spares.py --def $(LAYOUT_$(level))/6_final.def --settings $(HANDOFF_WORK)/$(level)_spare_settings.txt \
	    --title "6_final.odb $$(sha256sum $(LAYOUT_$(level))/6_final.odb | cut -c1-12)" \
	    --out $(HANDOFF_WORK)/$(level)_spares.txt || exit 1;)

# the top's port paths through its Liberty views against flat timing of both levels, at every corner of the views,
# each arc class held to the limits; VIEW_LIB_DIR and VIEW_WORK let a changed copy of the views be compared
FLAT_SDC_view = checks/view_ports.sdc
VIEW_OPTIMISTIC = 0.010
VIEW_PESSIMISTIC = 0.025
VIEW_CORNERS = slow typ fast
VIEW_LIB_DIR = $(LAYOUT_kdbf)
VIEW_WORK = $(HANDOFF_WORK)/view
VIEW_REPORT = $(HANDOFF_WORK)/kdbf_views_against_flat.txt
view_session = $(call flat_env,view,$(2)) VIEW_FIGURES=$(VIEW_WORK)/$(1)_$(2).txt $(3) \
  $(PNR_RUN) checks/view_timing.tcl > $(VIEW_WORK)/$(1)_$(2).log 2>&1 \
  || { grep -E '^FAIL' $(VIEW_WORK)/$(1)_$(2).log; tail -3 $(VIEW_WORK)/$(1)_$(2).log; exit 1; };
handoff-views: THREADS = 4
handoff-views: handoff-layouts
	@mkdir -p $(VIEW_WORK)
	@python3 checks/view_wrapper.py $(LAYOUT_kdbf)/6_final.v kdbf $(VIEW_WORK)/kdbf_view.v
	@$(foreach corner,$(VIEW_CORNERS),$(call view_session,flat,$(corner)) \
	  $(call view_session,view,$(corner),VIEW_LIB=$(VIEW_LIB_DIR)/kdbf_$(corner).lib VIEW_NETLIST=$(VIEW_WORK)/kdbf_view.v))
	python3 checks/view_compare.py --flat $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/flat_$(corner).txt) \
	  --view $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/view_$(corner).txt) --corners $(VIEW_CORNERS) \
	  --optimistic $(VIEW_OPTIMISTIC) --pessimistic $(VIEW_PESSIMISTIC) --out $(VIEW_REPORT)

# the top's share of each partition port, at each placement, from flat timing; the scan ports are timed in mode shift
SHARE_GROUPS_func = bw_cfg {in {bw_* cfg_*}} cq_ready {in cq_ready} \
  cq_out {out {cq_valid cq_data[*] cq_beam[*] cq_last cq_seq[*]}} st_out {out st_*} rst_n {in rst_n}
SHARE_GROUPS_shift = scan_in {in scan_in[*]} scan_en {in {scan_en scan_mode}} scan_out {out scan_out[*]}
share_session = $(call flat_env,$(1),$(2)) FLAT_REPORTS=$(HANDOFF_WORK)/shares SHARE_BUDGET=$(lastword $(subst :, ,$(lastword $(PART_BUDGETS)))) \
  SHARE_CLOCK=clk SHARE_SETUP_UNCERTAINTY=0.24 SHARE_HOLD_UNCERTAINTY=0.05 SHARE_GROUPS="$(SHARE_GROUPS_$(1))" \
  SHARE_FIGURES=$(HANDOFF_WORK)/shares/$(1)_$(2).txt \
  $(PNR_RUN) checks/port_shares.tcl > $(HANDOFF_WORK)/shares/$(1)_$(2).log 2>&1 \
  || { grep -E '^FAIL' $(HANDOFF_WORK)/shares/$(1)_$(2).log; tail -3 $(HANDOFF_WORK)/shares/$(1)_$(2).log; exit 1; };
SHARE_FIGURES = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/shares/$(mode)_$(corner).txt))
share_table = $(foreach entry,$(PART_BUDGETS),python3 checks/share_table.py $(SHARE_FIGURES) \
  --budget $(lastword $(subst :, ,$(entry))) --partitions $(PART_INSTANCES) \
  --text $(HANDOFF_WORK)/kdbf_part_budgets_$(firstword $(subst :, ,$(entry))).txt \
  --rst $(HANDOFF_WORK)/kdbf_part_budgets_$(firstword $(subst :, ,$(entry))).rst --layouts "$(handoff_layouts)" \
  --check budgets_$(firstword $(subst :, ,$(entry))) $(1) || exit 1;)
handoff-budgets check-budgets: THREADS = 4
handoff-budgets: handoff-layouts
	@mkdir -p $(HANDOFF_WORK)/shares
	@$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(call share_session,$(mode),$(corner))))
	@$(call share_table)

# the same, failing on a share over its budget
check-budgets: handoff-budgets
	@$(call share_table,--strict)

# every core-clock sink at the slow corner, with and without derates, and at the fast corner
handoff-sinks: handoff-layouts
	@mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory check-clock
	python3 checks/sink_report.py --slow $(SINK_DIR_slow)/sinks.txt --fast $(SINK_DIR_fast)/sinks.txt \
	  --slow-report $(SINK_DIR_slow)/clock_report.txt --fast-report $(SINK_DIR_fast)/clock_report.txt \
	  --latest $(SINK_LATEST) --skew $(SINK_SPREAD) --phy "$(SINK_PHY)" --layouts "$(handoff_layouts)" \
	  --out $(HANDOFF_WORK)/kdbf_clock_sinks.txt

# SDC of each level and mode that reads on its own: sourced files inlined and the mean-arrival helper replaced by
# the register it picks on the routed layout, at both corners; the written file must time the layout as the original
HANDOFF_LIBS_kdbf_slow = $(FLAT_CELL_LIB)_slow_1p08V_125C.lib views/slink_phy/slink_phy_slow.lib \
  build/kdbf/part/kdbf_part_slow.lib
HANDOFF_LIBS_kdbf_fast = $(FLAT_CELL_LIB)_fast_1p32V_m40C.lib views/slink_phy/slink_phy_fast.lib \
  build/kdbf/part/kdbf_part_fast.lib
HANDOFF_LIBS_kdbf_part_slow = $(FLAT_LIBS_slow)
HANDOFF_LIBS_kdbf_part_fast = $(FLAT_LIBS_fast)
# each level's SDC by mode for each grade of the core clock, and the partition's budget file for each
HANDOFF_GRADES = 125 133
HANDOFF_SDC = $(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(LEVELS),$(foreach mode,func shift,$(level).$(mode).$(grade))) \
  kdbf_part.ports.$(grade))
sdc_env = HANDOFF_DB=$(LAYOUT_$(1))/6_final.odb HANDOFF_CLOCK=clk \
  HANDOFF_LIBS_slow="$(HANDOFF_LIBS_$(1)_slow)" HANDOFF_LIBS_fast="$(HANDOFF_LIBS_$(1)_fast)" \
  HANDOFF_SPEF_slow=$(LAYOUT_$(1))/6_final_slow.spef HANDOFF_SPEF_fast=$(LAYOUT_$(1))/6_final_fast.spef
sdc_session = $(call sdc_env,$(1)) HANDOFF_SDC=$(2) $(3) $(PNR_RUN) scripts/reference_pin.tcl > $(4) 2>&1 \
  || { grep -E '^FAIL' $(4); tail -3 $(4); exit 1; }
sdc_level = $(firstword $(subst ., ,$(1)))
sdc_grade = $(subst .,,$(suffix $(1)))
sdc_period = PERIOD=$(GRADE_PERIOD_$(call sdc_grade,$(1)))
sdc_layout = $(1) 6_final.odb $$(sha256sum $(LAYOUT_$(1))/6_final.odb | cut -c1-12)
handoff-sdc: $(foreach name,$(HANDOFF_SDC),$(HANDOFF_WORK)/sdc/$(name).sdc)
.PRECIOUS: $(HANDOFF_WORK)/sdc/%.pin

$(HANDOFF_WORK)/sdc/%.pin: handoff-layouts
	@mkdir -p $(@D)
	@$(call sdc_session,$(call sdc_level,$*),constraints/$(basename $*).sdc,HANDOFF_OUT=$@ $(call sdc_period,$*),$(@D)/$*.original.log)

$(HANDOFF_WORK)/sdc/%.sdc: $(HANDOFF_WORK)/sdc/%.pin
	@python3 scripts/handoff_sdc.py constraints/$(basename $*).sdc $< $@ --layout "$(call sdc_layout,$(call sdc_level,$*))" \
	  --period $(GRADE_PERIOD_$(call sdc_grade,$*))
	@$(call sdc_session,$(call sdc_level,$*),$@,,$(@D)/$*.written.log)
	@test "$$(grep '^SLACK' $(@D)/$*.original.log)" = "$$(grep '^SLACK' $(@D)/$*.written.log)" \
	  || { echo "FAIL $*: the written SDC times the layout differently"; exit 1; }
	@echo "$*: $$(grep '^SLACK' $(@D)/$*.written.log) with the original and the written SDC"

# the partition's budget file, against the register that its mode func picks
$(HANDOFF_WORK)/sdc/kdbf_part.ports.%.sdc: $(HANDOFF_WORK)/sdc/kdbf_part.func.%.pin
	@python3 scripts/handoff_sdc.py constraints/kdbf_part.ports.sdc $< $@ --layout "$(call sdc_layout,kdbf_part)" \
	  --period $(GRADE_PERIOD_$*)

# every file with the file or report it is copied from, the flow stage and the log that made it
HANDOFF_ENTRIES = \
  $(foreach level,$(LEVELS), \
    $(level).gds:$(LAYOUT_$(level))/6_final.gds:6_final_gds:$(LAYOUT_$(level))/6_final_gds.log \
    $(level).v:$(LAYOUT_$(level))/6_final.v:6_final:$(LAYOUT_$(level))/6_final.log \
    $(level).spef:$(LAYOUT_$(level))/6_final.spef:6_final:$(LAYOUT_$(level))/6_final.log \
    $(level)_slow.spef:$(LAYOUT_$(level))/6_final_slow.spef:6_final:$(LAYOUT_$(level))/6_final.log \
    $(level)_fast.spef:$(LAYOUT_$(level))/6_final_fast.spef:6_final:$(LAYOUT_$(level))/6_final.log \
    $(level).lef:$(LAYOUT_$(level))/$(level).lef:abstract:$(LAYOUT_$(level))/$(level)_slow.log \
    $(foreach corner,slow typ fast,$(level)_$(corner).lib:$(LAYOUT_$(level))/$(level)_$(corner).lib:abstract:$(LAYOUT_$(level))/$(level)_$(corner).log) \
    $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,func shift,$(level).$(mode).$(grade).sdc:$(HANDOFF_WORK)/sdc/$(level).$(mode).$(grade).sdc:handoff-sdc:$(HANDOFF_WORK)/sdc/$(level).$(mode).$(grade).written.log))) \
  $(foreach grade,$(HANDOFF_GRADES),kdbf_part.ports.$(grade).sdc:$(HANDOFF_WORK)/sdc/kdbf_part.ports.$(grade).sdc:handoff-sdc:$(HANDOFF_WORK)/sdc/kdbf_part.func.$(grade).original.log) \
  slink_phy.gds:build/slink_phy/slink_phy.gds:views:scripts/phy_views.py \
  slink_phy.spice:build/slink_phy/slink_phy.spice:views:scripts/phy_views.py \
  slink_phy.lef:views/slink_phy/slink_phy.lef:committed:scripts/phy_views.py \
  $(foreach corner,slow typ fast,slink_phy_$(corner).lib:views/slink_phy/slink_phy_$(corner).lib:committed:scripts/phy_views.py) \
  $(foreach grade,$(HANDOFF_GRADES),kdbf_part_budgets_$(grade).txt:$(HANDOFF_WORK)/kdbf_part_budgets_$(grade).txt:handoff-budgets:$(HANDOFF_WORK)/shares) \
  kdbf_clock_sinks.txt:$(HANDOFF_WORK)/kdbf_clock_sinks.txt:handoff-sinks:$(SINK_DIR_slow)/clock_report.log \
  kdbf_views_against_flat.txt:$(HANDOFF_WORK)/kdbf_views_against_flat.txt:handoff-views:$(HANDOFF_WORK)/view \
  $(foreach level,$(LEVELS),$(level)_spares.txt:$(HANDOFF_WORK)/$(level)_spares.txt:handoff-spares:checks/spares.py) \
  $(foreach level,$(LEVELS),$(level)_scan_chains.txt:build/checks/$(level)/scan_chains.txt:check-scan-$(level):build/checks/$(level)/sim.log)

# each level's scan chains as traced in its stitched netlist, written by the scan check
handoff-chains: handoff-layouts
	$(MAKE) --no-print-directory check-scan-kdbf_part check-scan-kdbf

handoff: handoff-layouts handoff-lef handoff-views handoff-budgets handoff-sinks handoff-sdc handoff-spares handoff-chains
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	@$(foreach entry,$(HANDOFF_ENTRIES),cp $(word 2,$(subst :, ,$(entry))) $(HANDOFF)/$(word 1,$(subst :, ,$(entry))) || exit 1;)
	@printf '%s\n' $(HANDOFF_ENTRIES) > $(HANDOFF_WORK)/entries.txt
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_WORK)/entries.txt --out $(HANDOFF)/manifest.txt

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
	$(KDBF) views $(CI_TARGET_kdbf)
ci-level-%: ci-flow-%
	status=0; \
	  $(MAKE) --no-print-directory gate-$* CI_STAGE=$(CI_STAGE_$*) || status=1; \
	  $(MAKE) --no-print-directory -k equiv-$* early-$* CI_STAGE=$(CI_STAGE_$*) || status=1; \
	  exit $$status
ci-checks: ci-flow-kdbf_part ci-flow-kdbf
	$(MAKE) --no-print-directory -k checks

# every level from a clean checkout to GDS, and release 1.5's layouts from its commit for the frozen checks, then the
# project's own checks and the whole sign-off of each level at each grade, the partition's ahead of the top's
SIGNOFF_GRADES = 125 133
signoff: views kdbf_part-gds kdbf_part-abstract kdbf-gds kdbf-abstract release-1.5 checks
	$(foreach grade,$(SIGNOFF_GRADES),$(SIGNOFF) run signoff/kdbf_part.toml -D grade=$(grade) -j $(SIGNOFF_JOBS) && \
	  $(SIGNOFF) run signoff/kdbf.toml -D grade=$(grade) -j $(SIGNOFF_JOBS) &&) true
	$(MAKE) --no-print-directory check-supplies

# the analog supplies reach only the PHY, as the top's sign-off of grade 125 extracted them for LVS
check-supplies:
	$(PYTHON) checks/supply_nets.py build/signoff/kdbf-125/lvs/kdbf.ext $(LAYOUT_kdbf)/6_final.def --isolated AVDD AVSS

# earlier releases, each rebuilt from its commit by its own make files at the thread count of its layouts, and held
# to the digests of its record. A release is checked out by git worktree, not git archive, so that its make files
# find the history they read
RELEASE_COMMIT_1.4 = 9b9e7c3
RELEASE_THREADS_1.4 = 8
RELEASE_TARGETS_1.4_kdbf_part = kdbf_part-abstract kdbf_part-gds
RELEASE_TARGETS_1.4_kdbf = views kdbf-gds kdbf-abstract
RELEASE_ABSTRACT_1.4 = kdbf-abstract
RELEASE_LAYOUT_1.4_kdbf_part = kdbf_part
RELEASE_LAYOUT_1.4_kdbf = kdbf
# runs/release-1.4.rst (Clean build)
RELEASE_DIGESTS_1.4 = kdbf_part/6_final.odb:f1f184b7a038 kdbf/6_final.odb:c314a0954786
RELEASE_COMMIT_1.5 = dc77002
RELEASE_THREADS_1.5 = 8
RELEASE_TARGETS_1.5_kdbf_part = kdbf_part-abstract kdbf_part-gds
RELEASE_TARGETS_1.5_kdbf = views kdbf-gds kdbf-abstract
RELEASE_ABSTRACT_1.5 = kdbf-abstract
RELEASE_LAYOUT_1.5_kdbf_part = kdbf_part
RELEASE_LAYOUT_1.5_kdbf = kdbf
# runs/release-1.5.rst (Clean build)
RELEASE_DIGESTS_1.5 = kdbf_part/6_final.odb:8a245a38371f kdbf/6_final.odb:9f7df6209094

release_dir = build/release-$(1)
release_source = $(call release_dir,$(1))/src
release_layout = $(call release_source,$(1))/build/$(RELEASE_LAYOUT_$(1)_$(2))
release_make = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(call release_source,$(1)) \
  THREADS=$(RELEASE_THREADS_$(1))

release-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "FAIL release-$*: no commit named for release $*"; exit 1; }
	@git cat-file -e '$(RELEASE_COMMIT_$*)^{commit}' 2>/dev/null \
	  || { echo "FAIL release-$*: this clone lacks commit $(RELEASE_COMMIT_$*); clone the repository with its history"; exit 1; }
	@test -f $(call release_source,$*)/.git \
	  && test "$$(git -C $(call release_source,$*) rev-parse HEAD)" = "$$(git rev-parse '$(RELEASE_COMMIT_$*)^{commit}')" \
	  || git worktree add --force --detach $(call release_source,$*) '$(RELEASE_COMMIT_$*)'
	@$(foreach level,$(LEVELS),$(call release_make,$*) $(RELEASE_TARGETS_$*_$(level)) \
	  > $(call release_dir,$*)/$(level).log 2>&1 || { tail -20 $(call release_dir,$*)/$(level).log; exit 1; };)
	@status=0; for entry in $(RELEASE_DIGESTS_$*); do \
	  file=$(call release_source,$*)/build/$${entry%%:*}; want=$${entry##*:}; \
	  got=$$(sha256sum $$file 2>/dev/null | cut -c1-12); \
	  if [ "$$got" = "$$want" ]; then echo "PASS release-$* $${entry%%:*}: $$got"; \
	  else echo "FAIL release-$* $${entry%%:*}: $${got:-missing}, $$want recorded"; status=1; fi; \
	done; exit $$status

# the faster grade's breakdown of release 1.4's layouts: each level's setup paths at 7.5 ns by class, on its own
# views and flat on both cell Liberty revisions (runs/speed-1.4.rst); speed-1.5 does the same for this release's
# layouts at both grades (runs/release-1.5.rst)
SPEED_WINDOW = 1.5
SPEED_PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SPEED_SRAM_LIBS = $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
  $(SPEED_PLATFORM_LIB)/$(sram)_slow_1p08V_125C.lib)
speed_level = PERIOD=$(5) BD_SLACK=$(SPEED_WINDOW) BD_OUT=$(6)/$(1).tsv BD_LIBS="$(2)" \
  BD_ODB=$(3)/6_final.odb BD_SPEF=$(3)/6_final_slow.spef BD_SDC=$(4) $(PNR_RUN) scripts/timing_breakdown.tcl \
  > $(6)/$(1).log 2>&1 || { tail -5 $(6)/$(1).log; exit 1; }
speed_flat = $(MAKE) --no-print-directory speed-flat-run CELL_LIB_REVISION=$(1) FLAT_TOP_DIR=$(2) \
  FLAT_PART_DIR=$(3) SPEED_NAME=flat_$(1) SPEED_PERIOD=$(4) SPEED_DIR=$(5)
# part, top, flat on the platform's and on the later Liberty, and the summary: layouts, period, folder
speed_all = mkdir -p $(4) && \
  BD_FROM="u_ct.captured_* u_coef.captured*" $(call speed_level,part,$(SPEED_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SPEED_SRAM_LIBS),$(1),constraints/kdbf_part.func.sdc,$(3),$(4)) && \
  $(call speed_level,top,$(SPEED_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib views/slink_phy/slink_phy_slow.lib $(2)/part/kdbf_part_slow.lib,$(2),constraints/kdbf.func.sdc,$(3),$(4)) && \
  $(call speed_flat,platform,$(2),$(1),$(3),$(4)) && \
  $(call speed_flat,kit,$(2),$(1),$(3),$(4)) && \
  for entry in part:part top:top flat:flat_platform flat:flat_kit; do \
    $(PYTHON) scripts/timing_breakdown.py $${entry%%:*} $(4)/$$(echo $$entry | cut -d: -f2).tsv || exit 1; echo; \
  done | tee $(4)/summary.txt; test $${PIPESTATUS[0]} -eq 0

.PHONY: speed-1.4 speed-1.5 speed-flat-run
speed-1.4: release-1.4
	$(call speed_all,$(call release_layout,1.4,kdbf_part),$(call release_layout,1.4,kdbf),7.5,build/speed-1.4)

speed-1.5: kdbf_part-abstract kdbf-final
	$(foreach period,7.5 8.0,$(call speed_all,$(LAYOUT_kdbf_part),$(LAYOUT_kdbf),$(period),build/speed-1.5/$(period)) &&) true

speed-flat-run:
	$(call flat_env,func,slow) PERIOD=$(SPEED_PERIOD) BD_SLACK=$(SPEED_WINDOW) BD_OUT=$(SPEED_DIR)/$(SPEED_NAME).tsv \
	  $(PNR_RUN) scripts/timing_breakdown.tcl > $(SPEED_DIR)/$(SPEED_NAME).log 2>&1 \
	  || { tail -5 $(SPEED_DIR)/$(SPEED_NAME).log; exit 1; }

# both levels' abstracts and timing views against a release's: size, class, pins with their order, directions, uses
# and shapes (supply pins among them), antenna values and obstructions, then each view's arcs class by class
compare-%: release-% kdbf_part-abstract kdbf-abstract
	$(call release_make,$*) $(RELEASE_ABSTRACT_$*) > $(call release_dir,$*)/abstract.log 2>&1 \
	  || { tail -20 $(call release_dir,$*)/abstract.log; exit 1; }
	@$(foreach level,$(LEVELS),$(PYTHON) scripts/lef_compare.py $(call release_layout,$*,$(level))/$(level).lef \
	  $(LAYOUT_$(level))/$(level).lef --macro $(level) || exit 1;)
	@$(foreach level,$(LEVELS),$(foreach corner,slow typ fast,echo "$(level) $(corner)" && $(PYTHON) \
	  scripts/lib_compare.py $(call release_layout,$*,$(level))/$(level)_$(corner).lib \
	  $(LAYOUT_$(level))/$(level)_$(corner).lib || exit 1;))
