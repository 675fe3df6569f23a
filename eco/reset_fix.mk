# RELEASE 1.4: SHORT RESETS
# Release 1.1's function with the reset fix, laid out anew at 909 ps on the
# released outline, pins and floorplan. The fix is an RTL patch on top of
# release 1.1's, and its tests are a patch on a copy of the released bench.
# Every stage is the released one, run by the released rules in this build
# folder, with the grade's clock stage, which keeps each macro on its clock
# gate. The grade of release 1.2.2 applies the same patches to its own copy,
# and the derivative of release 1.3.1 takes this build's synthesis; releases
# 1.0 and 1.1 take none of these files.
FIX := build/reset_fix
FIX_CTS := flow/cts_gated.tcl
FIX_CONFIG := signoff/sic_reset_fix.toml
FIX_PATCHES := eco/macro_gating.patch eco/reset_fix.patch
FIX_BENCH_PATCHES := eco/reset_fix_tb.patch

.PHONY: reset-fix reset-fix-copy reset-fix-synth reset-fix-place reset-fix-layout reset-fix-reports reset-fix-checks \
	reset-fix-signoff reset-fix-route-check reset-fix-ci reset-fix-handoff reset-fix-view-check

ifneq ($(FLOW),$(FIX))
$(FIX)/stamps/%: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(STAMP_$*) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# PATCHED COPY
# Every source of the design file with both patches applied, the bench with
# its own patch, and a design file that lists them.
FIX_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAMP_fix_copy = eco/reset_fix.mk design.json tb/sic_tb.sv $(FIX_PATCHES) $(FIX_BENCH_PATCHES) $(FIX_SOURCES)
$(FIX)/design.json: $(FIX)/stamps/fix_copy
	rm -rf $(FIX)/rtl $(FIX)/tb
	mkdir -p $(FIX)/rtl $(FIX)/tb
	cp $(FIX_SOURCES) $(FIX)/rtl/
	cp tb/sic_tb.sv $(FIX)/tb/
	for patch in $(FIX_PATCHES) $(FIX_BENCH_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(FIX) < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
		design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
		json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(FIX)

reset-fix-copy: $(FIX)/design.json

# BUILD
# A second make runs the released rules with this build folder, design file
# and clock stage. The kit is the released build's.
FIX_MAKE = $(MAKE) --no-print-directory -o $(KIT)/kit.mk FLOW=$(FIX) LAST=$(FIX)/11_drc CHECKS=$(FIX)/checks \
	DESIGN=$(FIX)/design.json CTS_SCRIPT=$(FIX_CTS) SIGNOFF_CONFIG=$(FIX_CONFIG) ROUTE_CHECK_STAGE=drc \
	HANDOFF=$(FIX)/handoff VIEW_CHECK=$(FIX)/checks/view_check

reset-fix-synth: $(FIX)/design.json $(KIT)/kit.mk
	$(FIX_MAKE) synth

# The synthesized netlist, which the derivative of release 1.3.1 takes as its
# own; the released rules remake it only when its inputs change.
$(FIX)/synth/sic.v: $(FIX)/design.json $(KIT)/kit.mk FORCE
	$(FIX_MAKE) synth

reset-fix-place: $(FIX)/design.json $(KIT)/kit.mk
	$(FIX_MAKE) $(FIX)/7_place.def $(FIX)/place.png

reset-fix-layout: $(FIX)/design.json $(KIT)/kit.mk
	$(FIX_MAKE) gds $(FIX)/place.png $(FIX)/checks/netlist.v

# MACRO CLOCK REPORTS
# Release 1.1's report on this layout: the driver of each macro's clock, the
# gate's enable checks, macro input hold and read data, at SS and FF.
FIX_REPORTS := $(foreach corner,SS FF,$(FIX)/reports/gating_$(corner).txt)
$(FIX)/reports/gating_%.txt: reset-fix-layout scripts/macro_gating_report.tcl
	@mkdir -p $(FIX)/reports $(FIX)/logs
	KIT_TCL=$(KIT)/kit.tcl REPORT_LAYOUT=$(FIX)/11_drc REPORT_CORNER=$* REPORT_OUT=$@ \
		$(PLACE_AND_ROUTE) -threads 4 scripts/macro_gating_report.tcl > $(FIX)/logs/gating_$*.log 2>&1 \
		|| { tail -20 $(FIX)/logs/gating_$*.log; exit 1; }
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		drivers = re.findall(r"^\d+\s+(\S+)", text, re.M); \
		sys.exit(0 if len(drivers) == 32 and set(drivers) == {"ICGx4_ASAP7_75t_R"} else \
		"reset-fix: macro clock drivers are " + " ".join(sorted(set(drivers))) + f" on {len(drivers)} banks, ICGx4 on 32 expected")' $@

reset-fix-reports: $(FIX_REPORTS)

reset-fix: reset-fix-layout reset-fix-reports

# CHECKS
# The project's checks on this build; the proofs take its own synthesis, of
# which the routed netlist is the layout.
reset-fix-checks: reset-fix
	$(FIX_MAKE) scan-shift four-state vt-report equivalence clock-report tap-report check-floorplan route-check

reset-fix-signoff: reset-fix
	signoff run $(FIX_CONFIG) $(SIGNOFF_FLAGS)

reset-fix-route-check: $(FIX)/design.json $(KIT)/kit.mk
	$(FIX_MAKE) route-check

# CI runs the synthesis and layout through the route repair stage, the route
# check and both proofs.
reset-fix-ci: reset-fix-route-check
	$(FIX_MAKE) equivalence

# HAND-OFF
reset-fix-handoff: reset-fix
	$(FIX_MAKE) handoff

reset-fix-view-check:
	$(FIX_MAKE) view-check
endif

# ROUTE REPAIR
# The router left shorts after the ECO stage of this layout, so a stage of its
# own routes their nets again. It is the last stage of this build only.
ifeq ($(FLOW),$(FIX))
$(eval $(call layout_stage,11_drc,$(FLOW)/10_eco.odb,flow/drc_repair.tcl,$(FUNC_SDC),$(FUNC_SDC),$(TREE_BUILT)))
endif
