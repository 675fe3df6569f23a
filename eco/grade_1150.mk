# RELEASE 1.2: THE 1.15 GHZ GRADE
# Release 1.1's function laid out again with clk_smp at 870 ps, on the released
# outline, pins and floorplan. The grade has its own copy of the RTL, its own
# functional constraints and its own clock stage script; every other stage is
# the released one, run by the released rules in the grade's build folder.
# Releases 1.0 and 1.1 take none of these files (design review DR-16).
GRADE := build/grade_1150
GRADE_SDC := constraints/func_1150.sdc
GRADE_CTS := flow/cts_gated.tcl
GRADE_CONFIG := signoff/sic_1150.toml
GRADE_PERIOD_NS := 0.870
# Patches on the released RTL, in order. The grade's own patches, if any, come
# after release 1.1's.
GRADE_PATCHES := eco/macro_gating.patch

.PHONY: grade-1150 grade-1150-copy grade-1150-synth grade-1150-place grade-1150-route grade-1150-layout \
	grade-1150-reports grade-1150-restart grade-1150-checks grade-1150-signoff grade-1150-ci grade-1150-handoff grade-1150-view-check

ifneq ($(FLOW),$(GRADE))
$(GRADE)/stamps/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# THE GRADE'S COPY
# Every source of the design file with the patches applied, and a design file
# that lists the copy with clk_smp at 870 ps and the grade's constraints. The grade's constraints must be
# the released ones but for the clk_smp period, which is checked here.
RELEASED_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAMP_grade_copy = design.json constraints/func.sdc $(GRADE_SDC) $(GRADE_PATCHES) $(RELEASED_SOURCES)
$(GRADE)/design.json: $(GRADE)/stamps/grade_copy
	python3 -c 'import sys; lines = lambda path: [l for l in open(path) if not l.startswith("#")]; \
		grade = [l.replace("-name clk_smp -period 870 ", "-name clk_smp -period 909 ") for l in lines(sys.argv[1])]; \
		sys.exit(0 if grade == lines(sys.argv[2]) else sys.argv[1] + " differs from " + sys.argv[2] + " in more than the clk_smp period")' \
		$(GRADE_SDC) constraints/func.sdc
	rm -rf $(GRADE)/rtl
	mkdir -p $(GRADE)/rtl
	cp $(RELEASED_SOURCES) $(GRADE)/rtl/
	for patch in $(GRADE_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(GRADE) < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
		clock = [c for c in design["clocks"] if c["port"] == "clk_smp"][0]; \
		clock["period_ns"] = clock["target_ns"] = float(sys.argv[2]); \
		design["flow"]["sdc"] = [sys.argv[3], "constraints/shift.sdc"]; \
		json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(GRADE) $(GRADE_PERIOD_NS) $(GRADE_SDC)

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

# RESTART AT THE GRADE'S CLOCK RATIO
# The committed case restart_far places each restart's window of candidate
# origins by the released clock ratio, 44 clk_cfg cycles to 387.2 clk_smp
# cycles, so at 870 ps the locked bench's third restart leaves its window
# and test=restart fails on any RTL. This check generates restart_far at
# 870 ps and runs the locked bench's test=restart on the grade with it.
$(GRADE)/restart/cases/restart_far/expect.hex: model/make_cases.py $(wildcard model/*.py)
	rm -rf $(GRADE)/restart/cases
	mkdir -p $(GRADE)/restart
	SIC_CASES=$(GRADE)/restart/cases SIC_SMP_PERIOD_NS=$(GRADE_PERIOD_NS) python3 model/make_cases.py restart_far \
		> $(GRADE)/restart/cases.log 2>&1 || { cat $(GRADE)/restart/cases.log; exit 1; }

# It runs on the RTL, the synthesized netlist and the routed one, as sign-off's
# bench and gate-level runs do.
grade-1150-restart: $(GRADE)/design.json $(GRADE)/restart/cases/restart_far/expect.hex $(KIT)/kit.mk
	$(GRADE_MAKE) $(GRADE)/checks/netlist.v
	tools/bench_case.sh $(GRADE)/restart/rtl $(GRADE)/design.json restart $(GRADE_PERIOD_NS) $(GRADE)/restart/cases/restart_far
	tools/bench_case.sh $(GRADE)/restart/synth $(GRADE)/synth/sic.v restart $(GRADE_PERIOD_NS) $(GRADE)/restart/cases/restart_far
	tools/bench_case.sh $(GRADE)/restart/route $(GRADE)/checks/netlist.v restart $(GRADE_PERIOD_NS) $(GRADE)/restart/cases/restart_far

grade-1150: grade-1150-layout grade-1150-reports

# CHECKS
# The project's checks on the grade's build; the proofs take the grade's own
# synthesis, of which the routed netlist is the layout.
grade-1150-checks: grade-1150 grade-1150-restart
	$(GRADE_MAKE) scan-shift four-state vt-report equivalence clock-report tap-report check-floorplan route-check

grade-1150-signoff: grade-1150
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS)

# CI runs the grade's synthesis and layout through the ECO stage, its route
# check and both proofs.
grade-1150-ci: $(GRADE)/design.json $(KIT)/kit.mk grade-1150-restart
	$(GRADE_MAKE) route-check
	$(GRADE_MAKE) equivalence

# HAND-OFF
# The grade's set in the form of releases 1.0 and 1.1.
grade-1150-handoff: grade-1150
	$(GRADE_MAKE) handoff

grade-1150-view-check:
	$(GRADE_MAKE) view-check
endif
