# RELEASE 1.2.2: THE 1.15 GHZ GRADE
# Release 1.4's function (release 1.1's with the reset fix) laid out with
# clk_smp at 870 ps, on the released outline, pins and floorplan. The grade has
# its own copy of the RTL and the bench, its own functional constraints, its
# own clock stage script and its own restart cases; every other stage is the
# released one, run by the released rules in the grade's build folder.
# Releases 1.0 and 1.1 take none of these files (design review DR-16).
GRADE := build/grade_1150
GRADE_SDC := constraints/func_1150.sdc
GRADE_CTS := flow/cts_gated.tcl
GRADE_CONFIG := signoff/sic_1150.toml
GRADE_PERIOD_NS := 0.870
GRADE_PERIOD_PS := 870
# The grade's restart cases, generated at 870 ps (design review DR-18). The
# bench runs CASE and CASE_far under test=restart.
GRADE_CASES := restart_1150 restart_1150_far
GRADE_RESTART_RUN := +test=restart +case=restart_1150
# Patches on the released RTL, in order: release 1.1's and release 1.4's. The
# bench takes release 1.4's bench patch.
GRADE_PATCHES := eco/macro_gating.patch eco/reset_fix.patch
GRADE_BENCH_PATCHES := eco/reset_fix_tb.patch

.PHONY: grade-1150 grade-1150-copy grade-1150-synth grade-1150-place grade-1150-route grade-1150-layout \
	grade-1150-reports grade-1150-crossings grade-1150-cases grade-1150-sdc-check grade-1150-checks grade-1150-signoff grade-1150-ci grade-1150-handoff grade-1150-view-check

ifneq ($(FLOW),$(GRADE))
$(GRADE)/stamps/%: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(STAMP_$*) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# THE GRADE'S COPY
# Every source of the design file with the patches applied, the bench with its
# patch, and a design file that lists the copy with clk_smp at 870 ps, the
# grade's constraints and the grade's restart run in place of the released one;
# every other bench run is as released. The grade's constraints must be the released ones with exactly the
# clk_smp period and the five crossing bounds at 870 ps, which is checked here
# (design review DR-19). This file is part of the copy's stamp (DR-21).
RELEASED_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAMP_grade_copy = eco/grade_1150.mk scripts/grade_sdc_check.py design.json constraints/func.sdc $(GRADE_SDC) \
	tb/sic_tb.sv $(GRADE_PATCHES) $(GRADE_BENCH_PATCHES) $(RELEASED_SOURCES)
$(GRADE)/design.json: $(GRADE)/stamps/grade_copy
	python3 scripts/grade_sdc_check.py constraints/func.sdc $(GRADE_SDC) $(GRADE_PERIOD_PS)
	rm -rf $(GRADE)/rtl $(GRADE)/tb
	mkdir -p $(GRADE)/rtl $(GRADE)/tb
	cp $(RELEASED_SOURCES) $(GRADE)/rtl/
	cp tb/sic_tb.sv $(GRADE)/tb/
	for patch in $(GRADE_PATCHES) $(GRADE_BENCH_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(GRADE) < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
		design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
		clock = [c for c in design["clocks"] if c["port"] == "clk_smp"][0]; \
		clock["period_ns"] = clock["target_ns"] = float(sys.argv[2]); \
		design["flow"]["sdc"] = [sys.argv[3], "constraints/shift.sdc"]; \
		runs = design["bench"]["plusargs"]; \
		assert runs.count("+test=restart") == 1, "design.json: one +test=restart run expected"; \
		runs[runs.index("+test=restart")] = sys.argv[4]; \
		json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' \
		$(GRADE) $(GRADE_PERIOD_NS) $(GRADE_SDC) "$(GRADE_RESTART_RUN)"

# The constraint check on its own, as CI runs it.
grade-1150-sdc-check:
	python3 scripts/grade_sdc_check.py constraints/func.sdc $(GRADE_SDC) $(GRADE_PERIOD_PS)

grade-1150-copy: $(GRADE)/design.json

# THE GRADE'S BUILD
# A second make runs the released rules with the grade's build folder, design
# file, constraints and clock stage. The kit is the released build's.
GRADE_MAKE = $(MAKE) --no-print-directory -o $(KIT)/kit.mk FLOW=$(GRADE) LAST=$(GRADE)/10_eco CHECKS=$(GRADE)/checks \
	DESIGN=$(GRADE)/design.json FUNC_SDC=$(GRADE_SDC) CTS_SCRIPT=$(GRADE_CTS) SIGNOFF_CONFIG=$(GRADE_CONFIG) \
	HANDOFF=$(GRADE)/handoff VIEW_CHECK=$(GRADE)/checks/view_check

grade-1150-synth: $(GRADE)/design.json $(KIT)/kit.mk
	$(GRADE_MAKE) synth

grade-1150-place: $(GRADE)/design.json $(KIT)/kit.mk
	$(GRADE_MAKE) $(GRADE)/7_place.def $(GRADE)/place.png

grade-1150-route: $(GRADE)/design.json $(KIT)/kit.mk
	$(GRADE_MAKE) $(GRADE)/9_route.def

grade-1150-layout: $(GRADE)/design.json $(KIT)/kit.mk
	$(GRADE_MAKE) gds $(GRADE)/place.png $(GRADE)/checks/netlist.v

# MACRO CLOCK REPORTS
# Release 1.1's report on the grade's layout: the driver of each macro's clock,
# the gate's enable checks, macro input hold and read data, at SS and FF.
GRADE_REPORTS := $(foreach corner,SS FF,$(GRADE)/reports/gating_$(corner).txt)
$(GRADE)/reports/gating_%.txt: grade-1150-layout scripts/macro_gating_report.tcl
	KIT_TCL=$(KIT)/kit.tcl REPORT_LAYOUT=$(GRADE)/10_eco REPORT_CORNER=$* REPORT_OUT=$@ CHECK_SDC=$(GRADE_SDC) \
		$(PLACE_AND_ROUTE) -threads 4 scripts/macro_gating_report.tcl > $(GRADE)/logs/gating_$*.log 2>&1 \
		|| { tail -20 $(GRADE)/logs/gating_$*.log; exit 1; }
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		drivers = re.findall(r"^\d+\s+(\S+)", text, re.M); \
		sys.exit(0 if len(drivers) == 32 and set(drivers) == {"ICGx4_ASAP7_75t_R"} else \
		"grade-1150: macro clock drivers are " + " ".join(sorted(set(drivers))) + f" on {len(drivers)} banks, ICGx4 on 32 expected")' $@

grade-1150-reports: $(GRADE_REPORTS)

# The worst slack under each crossing bound at SS on the routed layout.
grade-1150-crossings: grade-1150-layout scripts/crossing_slacks.tcl
	KIT_TCL=$(KIT)/kit.tcl REPORT_LAYOUT=$(GRADE)/10_eco CHECK_SDC=$(GRADE_SDC) \
		$(PLACE_AND_ROUTE) -threads 4 scripts/crossing_slacks.tcl > $(GRADE)/logs/crossings.log 2>&1 \
		|| { tail -20 $(GRADE)/logs/crossings.log; exit 1; }
	@grep "^crossing" $(GRADE)/logs/crossings.log

# THE GRADE'S RESTART CASES
# tests/cases/restart_1150 and restart_1150_far are generated by the case
# generator at 870 ps from the scenario, seeds, restart count and window rule of
# restart and restart_far, with the restart train's spacing derived from the
# period (70 clk_cfg cycles; the generator checks that each run of 40 restarts
# puts the window's first word in all 32 banks at every latency). This check
# generates them again and fails unless they equal the committed files
# (design review DR-20).
grade-1150-cases:
	rm -rf $(GRADE)/cases
	mkdir -p $(GRADE)/cases
	SIC_CASES=$(GRADE)/cases python3 model/make_cases.py $(GRADE_CASES) > $(GRADE)/cases.log 2>&1 \
		|| { cat $(GRADE)/cases.log; echo "grade-1150-cases: the generator's checks failed"; exit 1; }
	@cat $(GRADE)/cases.log
	@for name in $(GRADE_CASES); do \
		diff -r tests/cases/$$name $(GRADE)/cases/$$name > $(GRADE)/cases_$$name.diff 2>&1 \
			|| { head -20 $(GRADE)/cases_$$name.diff; echo "grade-1150-cases: FAIL, tests/cases/$$name differs from its regeneration"; exit 1; }; \
	done
	@echo "grade-1150-cases: PASS, $(GRADE_CASES) regenerate byte for byte"

grade-1150: grade-1150-layout grade-1150-reports

# CHECKS
# The project's checks on the grade's build; the proofs take the grade's own
# synthesis, of which the routed netlist is the layout.
grade-1150-checks: grade-1150 grade-1150-cases grade-1150-sdc-check
	$(GRADE_MAKE) scan-shift four-state vt-report equivalence clock-report tap-report check-floorplan route-check

grade-1150-signoff: grade-1150
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS)

# CI runs the grade's synthesis and layout through the ECO stage, its route
# check and both proofs, and the checks of its cases and constraints.
grade-1150-ci: $(GRADE)/design.json $(KIT)/kit.mk grade-1150-cases grade-1150-sdc-check
	$(GRADE_MAKE) route-check
	$(GRADE_MAKE) equivalence

# HAND-OFF
# The grade's set in the form of releases 1.0 and 1.1.
grade-1150-handoff: grade-1150
	$(GRADE_MAKE) handoff

grade-1150-view-check:
	$(GRADE_MAKE) view-check
endif
