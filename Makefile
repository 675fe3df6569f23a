include tools/tools.mk

THREADS ?= 8
KIT := build/kit
FLOW := build/flow
CHECKS := build/checks
HANDOFF := build/handoff
CI := build/ci
SIGNOFF_CONFIG ?= signoff/sic.toml
PYTHON_EXE ?= python3
# Extra options of the scan shift simulation and the Vt report; the derivative
# gives its spare list.
SCAN_SHIFT_FLAGS ?=
VT_REPORT_FLAGS ?=
DESIGN ?= design.json
# The functional constraints and the clock stage's script; the 1.15 GHz grade
# gives its own, and the released builds take these defaults.
FUNC_SDC ?= constraints/func.sdc
CTS_SCRIPT ?= flow/cts.tcl
# The floorplan, macro, pin and placement scripts; the derivative of release
# 1.3 gives its own, and the released builds take these defaults.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
MACROS_SCRIPT ?= flow/macros.tcl
PINS_SCRIPT ?= flow/pins.tcl
PLACE_SCRIPT ?= flow/place.tcl
PLACE_INPUTS ?= scripts/scan_stitch.tcl
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

.PHONY: tap-report all kit synth floorplan place cts route eco gds early picture check-floorplan route-check \
	checks scan-shift four-state vt-report equivalence clock-report handoff view-check signoff ci clean-flow FORCE
all: place

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so stages rerun on content, not on dates. The new hashes go to a file
# of the shell's own, since CI's jobs test the same stamps at the same time.
$(FLOW)/stamps/%: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(STAMP_$*) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

define timed
	@mkdir -p $(FLOW)/logs
	@start=$$(date +%s); $(1) > $(FLOW)/logs/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(FLOW)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW)/logs/$(2).log; exit $$status; fi
endef

# KIT
STAMP_kit = kit/make_kit.py
kit: $(KIT)/kit.mk
$(KIT)/kit.mk: $(FLOW)/stamps/kit
	python3 kit/make_kit.py --out $(KIT)

# SYNTHESIS
STAMP_synth = tools/synth.tcl $(FUNC_SDC) $(KIT)/kit.mk $(RTL)
synth: $(FLOW)/synth/sic.v
$(FLOW)/stamps/synth: $(KIT)/kit.mk
$(FLOW)/synth/sic.v: $(KIT)/kit.mk $(FLOW)/stamps/synth
	@mkdir -p $(@D)
	$(call timed,$(SYNTHESIZE) $(KIT)/kit.tcl $(FUNC_SDC) $@ $(FLOW)/synth $(THREADS) $(RTL),synth)

# LAYOUT STAGES
LAYOUT_ENV = KIT_TCL=$(KIT)/kit.tcl FLOW_THREADS=$(THREADS) \
	FLOW_NETLIST=$(FLOW)/synth/sic.v FLOW_REPORTS=$(FLOW)/reports

# Hold is repaired from the clock tree on, at the fast corner too. Once the
# tree stands, the constraints count port budgets from its mean arrival.
BOTH_CORNERS = FLOW_CORNERS="SS FF"
TREE_BUILT = FLOW_CORNERS="SS FF" FLOW_TREE_BUILT=1

define layout_stage
STAMP_$(1) = $(3) flow/setup.tcl $(4) $(KIT)/kit.mk $(2)
$(FLOW)/stamps/$(1): $(2)
$(FLOW)/$(1).odb: $(2) $(FLOW)/stamps/$(1)
	$$(call timed,$(LAYOUT_ENV) $(if $(6),$(6),FLOW_CORNERS=SS) FLOW_SDC=$(5) FLOW_INPUT=$(2) FLOW_OUTPUT=$$@ $$(PLACE_AND_ROUTE) $(3),$(1))
endef

$(eval $(call layout_stage,1_floorplan,$(FLOW)/synth/sic.v,$(FLOORPLAN_SCRIPT),$(FUNC_SDC),$(FUNC_SDC)))
$(eval $(call layout_stage,2_macros,$(FLOW)/1_floorplan.odb,$(MACROS_SCRIPT),$(FUNC_SDC),$(FUNC_SDC)))
$(eval $(call layout_stage,3_pins,$(FLOW)/2_macros.odb,$(PINS_SCRIPT),$(FUNC_SDC),$(FUNC_SDC)))
$(eval $(call layout_stage,4_taps,$(FLOW)/3_pins.odb,flow/taps.tcl,$(FUNC_SDC),$(FUNC_SDC)))
$(eval $(call layout_stage,5_grid,$(FLOW)/4_taps.odb,flow/grid.tcl,$(FUNC_SDC),$(FUNC_SDC)))
$(eval $(call layout_stage,6_scan,$(FLOW)/5_grid.odb,scripts/scan_swap.tcl,,))
$(eval $(call layout_stage,7_place,$(FLOW)/6_scan.odb,$(PLACE_SCRIPT),$(FUNC_SDC) $(PLACE_INPUTS),$(FUNC_SDC)))
$(eval $(call layout_stage,8_cts,$(FLOW)/7_place.odb,$(CTS_SCRIPT),$(FUNC_SDC),$(FUNC_SDC),$(BOTH_CORNERS)))
$(eval $(call layout_stage,9_route,$(FLOW)/8_cts.odb,flow/route.tcl,$(FUNC_SDC),$(FUNC_SDC),$(TREE_BUILT)))
$(eval $(call layout_stage,10_eco,$(FLOW)/9_route.odb,flow/eco.tcl,$(FUNC_SDC) flow/eco_repair.tcl,$(FUNC_SDC),$(TREE_BUILT)))

floorplan: $(FLOW)/6_scan.odb
place: $(FLOW)/7_place.odb
cts: $(FLOW)/8_cts.odb
route: $(FLOW)/9_route.odb
eco: $(FLOW)/10_eco.odb

# The ECO stage is the last: every check, view and sign-off reads its files.
# Release 1.4 adds a route repair stage after it.
LAST := $(FLOW)/10_eco
ROUTE_CHECK_STAGE ?= eco

# The placed DEF comes with the placed database.
$(FLOW)/7_place.def: $(FLOW)/7_place.odb

# GDS
# The last stage's layout with each cell's drawn layout from the kit; the
# macros stay abstracts, since the kit ships no layout for them.
gds: $(LAST).gds
$(LAST).gds: $(LAST).def scripts/write_gds.py
	$(call timed,$(PYTHON_EXE) scripts/write_gds.py --def $(LAST).def --technology $(KIT)/asap7.lyt \
		--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef \
		--gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds \
		--abstract fakeram_256x64 --out $@,gds)

# Each stage's DEF comes with its database.
$(FLOW)/9_route.def: $(FLOW)/9_route.odb
$(LAST).def: $(LAST).odb
$(LAST).spef: $(LAST).odb

# PICTURE
picture: $(FLOW)/place.png
$(FLOW)/place.png: $(FLOW)/7_place.def flow/picture.tcl
	$(call timed,KIT_TCL=$(KIT)/kit.tcl FLOW_DEF=$< FLOW_PICTURE=$@ $(DRAW) flow/picture.tcl,picture)

# CHECKS
early: $(FLOW)/7_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(FLOW)/early

check-floorplan: $(FLOW)/7_place.def
	$(PYTHON_EXE) scripts/check_floorplan.py --def $< --lef $(KIT)/lef/*.lef \
		--lib $(KIT)/lib/*_SS_*.lib* $(KIT)/lib/fakeram_256x64.lib

route-check: $(LAST).def
	$(PYTHON_EXE) scripts/route_check.py --def $< --reports $(FLOW)/reports --stage $(ROUTE_CHECK_STAGE) --pending signoff/pending

$(CHECKS)/netlist.v: $(LAST).def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	KIT_TCL=$(KIT)/kit.tcl CHECK_DEF=$< CHECK_NETLIST=$@ openroad -no_init -exit -threads 4 scripts/write_netlist.tcl \
		> $(CHECKS)/write_netlist.log 2>&1 || { tail -20 $(CHECKS)/write_netlist.log; exit 1; }

scan-shift: $(CHECKS)/netlist.v
	$(PYTHON_EXE) scripts/scan_shift_sim --netlist $< --out $(CHECKS)/scan_shift --threads 4 $(SCAN_SHIFT_FLAGS)

four-state: $(CHECKS)/netlist.v $(FLOW)/synth/sic.v
	tools/four_state.sh $(CHECKS)/four_state rtl $(RTL)
	tools/four_state.sh $(CHECKS)/four_state synth $(FLOW)/synth/sic.v
	tools/four_state.sh $(CHECKS)/four_state route $(CHECKS)/netlist.v

vt-report: $(LAST).def $(LAST).gds $(CHECKS)/netlist.v
	$(PYTHON_EXE) scripts/vt_report.py --def $(LAST).def --gds $(LAST).gds --netlist $(CHECKS)/netlist.v \
		--lef $(KIT)/lef/*.lef --out $(CHECKS)/vt_report $(VT_REPORT_FLAGS)

# The RTL is proved against the synthesized netlist, guided by the stages of
# synthesis, and that netlist against the routed one, register by register.
equivalence: $(FLOW)/synth/sic.v $(CHECKS)/netlist.v
	DESIGN_FILE=$(DESIGN) tools/equivalence.sh synth $(FLOW)/synth/sic.v $(FLOW)/synth/stages $(CHECKS)/equivalence/synth
	tools/equivalence.sh route $(FLOW)/synth/sic.v $(CHECKS)/netlist.v $(CHECKS)/equivalence/route

clock-report: $(LAST).def
	@mkdir -p $(CHECKS)/clock_report
	KIT_TCL=$(KIT)/kit.tcl CHECK_SDC=$(FUNC_SDC) CHECK_DEF=$< CHECK_REPORT=$(CHECKS)/clock_report/clock.csv \
		openroad -no_init -exit -threads 4 scripts/clock_report.tcl

# The accumulate cycle of the taps (design review DR-6), at placement and on
# the routed layout with its extracted parasitics.
TAP_REPORT_ENV = KIT_TCL=$(KIT)/kit.tcl FLOW_THREADS=4 FLOW_CORNERS=SS FLOW_SDC=$(FUNC_SDC) \
	FLOW_NETLIST= FLOW_OUTPUT=
tap-report: $(FLOW)/7_place.odb $(LAST).odb
	@mkdir -p $(CHECKS)/tap_update
	$(TAP_REPORT_ENV) FLOW_TREE_BUILT=0 FLOW_INPUT=$(FLOW)/7_place.odb CHECK_SPEF= \
		CHECK_REPORT=$(CHECKS)/tap_update/place_paths.txt $(PLACE_AND_ROUTE) scripts/tap_update_paths.tcl
	$(TAP_REPORT_ENV) FLOW_TREE_BUILT=1 FLOW_INPUT=$(LAST).odb CHECK_SPEF=$(LAST).spef \
		CHECK_REPORT=$(CHECKS)/tap_update/paths.txt $(PLACE_AND_ROUTE) scripts/tap_update_paths.tcl

checks: scan-shift four-state vt-report equivalence clock-report tap-report

# HAND-OFF VIEWS
# Timing views and SPEF are written one corner a session, from constraints
# without set_driving_cell. HANDOFF_RUN names the run in the manifest.
VIEW_CORNERS := SS TT FF
HANDOFF_RUN ?= unnamed
FLOW_LIBRARY = Makefile design.json kit/make_kit.py tools/tools.mk tools/synth.tcl scripts/write_gds.py \
	$(wildcard flow/*.tcl) $(wildcard scripts/*.tcl) $(wildcard constraints/*.sdc) $(wildcard eco/*) $(FLOW_LIBRARY_EXTRA)
FLOW_LIBRARY_EXTRA ?=
handoff: $(LAST).gds $(LAST).odb $(LAST).spef $(CHECKS)/netlist.v
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sdc $(HANDOFF)/logs
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(HANDOFF)/sdc/func_views.sdc
	for corner in $(VIEW_CORNERS); do \
		KIT_TCL=$(KIT)/kit.tcl VIEW_CORNER=$$corner VIEW_DB=$(LAST).odb VIEW_SPEF=$(LAST).spef \
		VIEW_SDC=$(HANDOFF)/sdc/func_views.sdc VIEW_OUT=$(HANDOFF) $(PLACE_AND_ROUTE) -threads 4 flow/views.tcl > $(HANDOFF)/logs/views_$$corner.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(LAST).gds $(HANDOFF)/sic.gds
	cp $(CHECKS)/netlist.v $(HANDOFF)/sic.v
	cp $(FUNC_SDC) constraints/shift.sdc $(HANDOFF)/sdc/
	$(PYTHON_EXE) scripts/vt_report.py --def $(LAST).def --gds $(HANDOFF)/sic.gds --netlist $(HANDOFF)/sic.v \
		--lef $(KIT)/lef/*.lef --out $(HANDOFF)/vt $(VT_REPORT_FLAGS) > $(HANDOFF)/logs/vt_report.log 2>&1 \
		|| { cat $(HANDOFF)/logs/vt_report.log; exit 1; }
	tar --sort=name --mtime=@0 --owner=0 --group=0 --numeric-owner -cf - $(FLOW_LIBRARY) | gzip -n > $(HANDOFF)/sic_flow.tar.gz
	@for view in sic.gds sic.lef sic.v vt/vt.txt sic_flow.tar.gz sdc/$(notdir $(FUNC_SDC)) sdc/shift.sdc sdc/func_views.sdc \
		$(foreach c,$(VIEW_CORNERS),sic_$(c).lib sic_$(c).spef); do \
		[ -s $(HANDOFF)/$$view ] || { echo "handoff: $$view is missing"; exit 1; }; done
	@{ echo "run: $(HANDOFF_RUN)"; \
	  echo "commit: $$(git rev-parse HEAD)"; \
	  if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then echo "tree: dirty"; \
	    git status --porcelain --untracked-files=no | sed 's/^/  /'; else echo "tree: clean"; fi; \
	  echo "layout: $$(sha256sum $(LAST).odb)"; \
	  echo "written: $$(date -u +%Y-%m-%dT%H:%M:%SZ) by make handoff"; \
	  echo; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum; \
	} > $(HANDOFF)/MANIFEST
	cat $(HANDOFF)/MANIFEST

# The views timed in a wrapper against the routed block, and the LEF against
# the layout, after make handoff.
VIEW_CHECK ?= $(CHECKS)/view_check
view-check: $(LAST).def
	$(PYTHON_EXE) scripts/view_check.py --views $(HANDOFF) --def $(LAST).def --kit $(KIT)/kit.tcl \
		--corners SS FF --threads 4 --sdc $(FUNC_SDC) --out $(VIEW_CHECK)

# SIGN-OFF
# From a clean build: the layouts of all five configurations, each with the
# routed netlist that the planted faults of the scan shift, four-state and Vt
# checks read. make signoff then signs off whole the configurations of the
# release being made, SIGNOFF_RELEASE_CONFIGS, and shows each earlier release
# in SIGNOFF_EARLIER_CONFIGS unchanged (design review DR-25): its configuration,
# constraints, design file and RTL sources against its release commit, the
# sums of the built files that its sign-off reads against the recorded ones
# (scripts/release_unchanged.py), its lock and faults run again under the
# current rules and scripts, and the project's checks on its build. signoff-all
# signs off every configuration whole, for a change of the sign-off command or
# of a locked file that an earlier configuration reads. The project's checks
# run even where a sign-off run failed, and either failure fails the target.
# SIGNOFF_FLAGS takes --record or --release, and reaches the whole runs alone.
# The command refuses --release with --only, so release 1.0's two release-only
# scan shift faults do not run in make signoff; the scan shift check itself
# runs among the project's checks.
SIGNOFF_FLAGS ?=
SIGNOFF_RELEASE_CONFIGS ?= sic_reset_fix sic_1150 sic_square
SIGNOFF_EARLIER_CONFIGS ?= sic_macro_gating sic
SIGNOFF_ALL_CONFIGS ?= sic_macro_gating sic_1150 sic_square sic sic_reset_fix
SIGNOFF_EARLIER_OUT ?= build/signoff/earlier
SIGNOFF_CHECKS ?= checks macro-gating-checks grade-1150-checks $(SIGNOFF_SQUARE_CHECKS) reset-fix-checks

# The derivative's layout with its routed netlist, and its checks. Its global
# placement differs with the thread count (an input buffer landed on another
# port at 4 threads than at 8), so it is built at 8, as its record was.
SQUARE_THREADS ?= 8
SIGNOFF_SQUARE_LAYOUT ?= square
SIGNOFF_SQUARE_CHECKS ?= square-checks

# The short-reset fix's layout, at the thread count of its first build, since
# the derivative's showed that a layout can change with it.
FIX_THREADS ?= 8

# The machine has 47 GB. Three whole runs filled it and one was killed
# (r17_release), and two whole runs side by side at 7 jobs each took the
# machine to 47.5 GB in their first five minutes, each tree at 21.9 to 25.2 GB
# (r24_fix_grade_square); the earlier releases' lock and faults runs took 5.3
# to 9.1 GB (r22_release). So make signoff runs the whole runs of the release
# configurations one after another, in the order listed, beside the earlier
# releases' lock and faults runs, also one after another: no two whole runs
# meet, and the two trees should stay under about 25.2 + 9.1 = 34.3 GB.
# signoff-all runs its whole runs one after another. Each run takes
# SIGNOFF_JOBS jobs.
SIGNOFF_JOBS ?= 7
SIGNOFF_CONFIGS := $(sort $(SIGNOFF_ALL_CONFIGS) $(SIGNOFF_RELEASE_CONFIGS) $(SIGNOFF_EARLIER_CONFIGS))
SIGNOFF_WHOLE := $(addprefix signoff-whole-,$(SIGNOFF_CONFIGS))
SIGNOFF_FAULTS := $(addprefix signoff-faults-,$(SIGNOFF_CONFIGS))
.PHONY: signoff-all signoff-steps signoff-all-steps signoff-layouts signoff-released-layout signoff-grade-layout \
	signoff-square-layout signoff-reset-fix-layout $(SIGNOFF_WHOLE) $(SIGNOFF_FAULTS)

# Both targets run under scripts/memory_log.py, which logs the machine's
# memory in use, the target's process tree and each sign-off run's within it
# every 10 s to SIGNOFF_MEMORY, with the peaks and the target's length and exit
# status at the end.
SIGNOFF_MEMORY ?= build/signoff_memory.log
signoff:
	@mkdir -p $(dir $(SIGNOFF_MEMORY))
	python3 scripts/memory_log.py $(SIGNOFF_MEMORY) --every 10 -- $(MAKE) --no-print-directory signoff-steps

signoff-all:
	@mkdir -p $(dir $(SIGNOFF_MEMORY))
	python3 scripts/memory_log.py $(SIGNOFF_MEMORY) --every 10 -- $(MAKE) --no-print-directory signoff-all-steps

signoff-steps:
	$(MAKE) released-sources
	$(MAKE) signoff-layouts
	$(MAKE) -k -j 2 signoff-release-runs signoff-earlier-runs; runs=$$?; \
	$(MAKE) -k -j $(words $(SIGNOFF_CHECKS)) $(SIGNOFF_CHECKS); checks=$$?; \
	echo "signoff: sign-off runs exit $$runs, project checks exit $$checks"; \
	[ $$runs -eq 0 ] && [ $$checks -eq 0 ]

signoff-all-steps:
	$(MAKE) signoff-layouts
	$(MAKE) -j 1 -k $(addprefix signoff-whole-,$(SIGNOFF_ALL_CONFIGS)); runs=$$?; \
	$(MAKE) -k -j $(words $(SIGNOFF_CHECKS)) $(SIGNOFF_CHECKS); checks=$$?; \
	echo "signoff: sign-off runs exit $$runs, project checks exit $$checks"; \
	[ $$runs -eq 0 ] && [ $$checks -eq 0 ]

# The patched copies of releases 1.1 and 1.4 are synthesized first, since
# release 1.1 reads the first, and release 1.4 and the derivative the second.
signoff-layouts:
	rm -rf $(FLOW) $(KIT) $(CHECKS) $(ECO) $(GRADE) $(SQUARE) $(FIX)
	$(MAKE) kit
	$(MAKE) -o $(KIT)/kit.mk $(COPY)/synth/sic.v $(FIX)/synth/sic.v
	$(MAKE) -j 4 signoff-released-layout signoff-grade-layout signoff-square-layout signoff-reset-fix-layout
	$(MAKE) released-check released-sums

signoff-released-layout:
	$(MAKE) gds $(CHECKS)/netlist.v
	$(MAKE) macro-gating-layout
	$(ECO_MAKE) $(ECO)/checks/netlist.v

signoff-grade-layout:
	$(MAKE) -o $(KIT)/kit.mk THREADS=7 grade-1150

signoff-square-layout:
	$(MAKE) -o $(KIT)/kit.mk -o $(FIX)/synth/sic.v -o $(FIX)/design.json THREADS=$(SQUARE_THREADS) $(SIGNOFF_SQUARE_LAYOUT)

signoff-reset-fix-layout:
	$(MAKE) -o $(KIT)/kit.mk THREADS=$(FIX_THREADS) reset-fix

# The two chains of make signoff, each one run at a time (-j 1, so that a
# chain takes no job slot that the other frees).
.PHONY: signoff-release-runs signoff-earlier-runs
signoff-release-runs:
	$(MAKE) -j 1 -k $(addprefix signoff-whole-,$(SIGNOFF_RELEASE_CONFIGS))
signoff-earlier-runs:
	$(MAKE) -j 1 -k $(addprefix signoff-faults-,$(SIGNOFF_EARLIER_CONFIGS))

# A whole run, and an earlier release's lock and faults in a folder of their
# own, since a run empties its folder first.
$(SIGNOFF_WHOLE): signoff-whole-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
$(SIGNOFF_FAULTS): signoff-faults-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,faults --out $(SIGNOFF_EARLIER_OUT)/$*

# CI
# The function checks, the early sign-off run on the placed design, the rest
# of the layout with its checks, the 1.15 GHz grade's layout with its checks,
# the derivative's layout with its early run and checks, and the short-reset
# fix's layout with its checks run side by side, each on its own share of the
# 15 cores: four for the function checks, one for the early run, four for the
# released layout, two for the grade, one for the derivative's layout with one
# more for its early run (design review DR-26), and two for the fix. Every job
# runs to its end, and a failure of any fails CI.
CI_EARLY_CORES ?= 1
CI_LAYOUT_THREADS ?= 4
CI_GRADE_THREADS ?= 2
CI_SQUARE_THREADS ?= 1
CI_FIX_THREADS ?= 2
.PHONY: ci-function ci-early ci-layout ci-grade ci-square ci-reset-fix

# The patched copy of the macro gating ECO is synthesized first, since the
# function job and the layout job read it, and so is the fix's copy, since the
# fix's job and the derivative read it; the grade's copy is written first,
# since the function job reads its design file.
ci:
	@mkdir -p $(CI)
	$(MAKE) --no-print-directory THREADS=$(CI_LAYOUT_THREADS) macro-gating grade-1150-copy $(FIX)/synth/sic.v
	$(MAKE) --no-print-directory -j 6 -k --output-sync=target THREADS=$(CI_LAYOUT_THREADS) \
		ci-function ci-early ci-layout ci-grade ci-square ci-reset-fix

# The function checks of the four configurations run side by side, each on
# CI_FUNCTION_JOBS cores: lock, design, bench, coverage and mutants. The grade
# runs its own coverage and mutants at 870 ps on its own bench, which carries
# the fix's tests. The fix runs its own on its own bench, which the derivative
# shares. On one core each they should still end before the layout jobs, which
# keep their cores.
CI_FUNCTION_JOBS ?= 1
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
.PHONY: ci-function-sic ci-function-macro-gating ci-function-grade ci-function-reset-fix
ci-function:
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target ci-function-sic ci-function-macro-gating ci-function-grade \
		ci-function-reset-fix
ci-function-sic:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI)/function
ci-function-macro-gating:
	signoff run $(ECO_CONFIG) -j $(CI_FUNCTION_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI)/function_macro_gating
ci-function-grade:
	signoff run $(GRADE_CONFIG) -j $(CI_FUNCTION_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI)/function_grade_1150
ci-function-reset-fix:
	signoff run $(FIX_CONFIG) -j $(CI_FUNCTION_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI)/function_reset_fix

ci-early: $(FLOW)/7_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(CI_EARLY_CORES) --early $< --out $(CI)/early

# The macro gating ECO, whose netlist is the last of the flow, and the scan
# shift simulation, which spends most of its time compiling the routed
# netlist, take longest, so they start first.
ci-layout: $(FLOW)/7_place.def
	$(MAKE) eco
	$(MAKE) route-check
	$(MAKE) -j 5 macro-gating-ci scan-shift four-state equivalence vt-report check-floorplan

# The grade's synthesis and layout, its route check and its two proofs.
ci-grade:
	$(MAKE) -o $(KIT)/kit.mk THREADS=$(CI_GRADE_THREADS) grade-1150-ci

# The derivative's layout, early run and checks. Its function checks and RTL
# proof are release 1.4's, whose design file and netlist it takes; the fix's
# copy and synthesis, built before the jobs, are not remade here, since the
# fix's job reads them at the same time.
ci-square:
	$(MAKE) -o $(KIT)/kit.mk -o $(FIX)/synth/sic.v -o $(FIX)/design.json SQUARE_CI_THREADS=$(CI_SQUARE_THREADS) square-ci

# The fix's synthesis and layout, its route check and its two proofs.
ci-reset-fix:
	$(MAKE) -o $(KIT)/kit.mk THREADS=$(CI_FIX_THREADS) reset-fix-ci

clean-flow:
	rm -rf $(FLOW) $(KIT)

include eco/macro_gating.mk
include eco/grade_1150.mk
include eco/reset_fix.mk
include eco/square.mk

# RELEASED BUILDS
# Release 1.0's ECO-stage database and release 1.1's repaired database must be
# byte for byte those of the release run r14_release, whose hand-off manifests
# are kept in runs/r14_release (design review DR-16).
.PHONY: released-check
released-check: $(LAST).odb $(ECO)/2_repair.odb
	@status=0; for pair in "$(LAST).odb runs/r14_release/handoff_1_0.MANIFEST" \
		"$(ECO)/2_repair.odb runs/r14_release/handoff_1_1.MANIFEST"; do \
		set -- $$pair; expected=$$(sed -n "s|^layout: \([0-9a-f]*\)  $$1\$$|\1|p" $$2); \
		actual=$$(sha256sum $$1 | cut -d' ' -f1); \
		if [ -n "$$expected" ] && [ "$$actual" = "$$expected" ]; then echo "released-check: PASS: $$1 $$actual"; \
		else echo "released-check: FAIL: $$1 is $$actual, $$2 gives '$$expected'"; status=1; fi; \
	done; exit $$status

# Each earlier release's configuration, constraints, design file and RTL
# sources against its release commit, and the built files that its sign-off
# reads against the sums in runs/released (design review DR-25). A sum that no
# release run recorded is shown as first recorded, with the commit that
# recorded it. With the earlier layouts built on a clean, committed tree,
# python3 scripts/release_unchanged.py write records such sums; it writes
# nothing unless the release runs' sums hold, and never changes a sum.
.PHONY: released-unchanged released-sources released-sums
released-unchanged: released-sources released-sums
released-sources:
	$(PYTHON_EXE) scripts/release_unchanged.py sources $(SIGNOFF_EARLIER_CONFIGS)
released-sums:
	$(PYTHON_EXE) scripts/release_unchanged.py sums $(SIGNOFF_EARLIER_CONFIGS)
