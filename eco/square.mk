# RELEASE 1.3.1: THE DERIVATIVE ON THE 235.44 X 237.60 UM SLOT
# Release 1.4's function (release 1.1's with the reset fix) on a new outline,
# floorplan and pins, with spare cells (Silverweed-SIC specification, sections
# Release 1.3, and Releases 1.2.2 and 1.3.1). Its netlist is release 1.4's
# synthesis of its patched copy, which is also its golden; its clock stage is
# the grade's, which keeps each macro on its ICGx4 gate. The derivative's
# floorplan, macro, pin, placement and spare scripts lie in flow/square and
# reach the released rules through variables whose defaults are the released
# scripts, so releases 1.0, 1.1, 1.2.2 and 1.4 take none of them (design
# review DR-16).
SQUARE := build/square
SQUARE_CONFIG := signoff/sic_square.toml
SQUARE_SPARES := $(SQUARE)/7_place.spares

.PHONY: square square-synth square-place square-route square-layout square-reports square-checks square-signoff \
	square-ci square-handoff square-view-check square-early square-check-floorplan square-route-proof square-spare-check \
	square-route-check

ifeq ($(filter $(SQUARE),$(FLOW)),)
# THE DERIVATIVE'S NETLIST
# Release 1.4's synthesis of its patched copy, taken as it is.
$(SQUARE)/synth/sic.v: $(FIX)/synth/sic.v
	@mkdir -p $(@D)
	cp $< $@

square-synth: $(SQUARE)/synth/sic.v

# THE DERIVATIVE'S BUILD
# A second make runs the released rules with the derivative's build folder,
# scripts, clock stage and design file (release 1.4's patched copy).
SQUARE_MAKE = CHECK_SPARES=$(SQUARE_SPARES) $(MAKE) --no-print-directory -o $(KIT)/kit.mk -o $(SQUARE)/synth/sic.v FLOW=$(SQUARE) LAST=$(SQUARE)/10_eco \
	CHECKS=$(SQUARE)/checks DESIGN=$(FIX)/design.json CTS_SCRIPT=flow/cts_gated.tcl \
	FLOORPLAN_SCRIPT=flow/square/floorplan.tcl MACROS_SCRIPT=flow/square/macros.tcl PINS_SCRIPT=flow/square/pins.tcl \
	PLACE_SCRIPT=flow/square/place.tcl PLACE_INPUTS="scripts/scan_stitch.tcl flow/square/spares.tcl" \
	SIGNOFF_CONFIG=$(SQUARE_CONFIG) HANDOFF=$(SQUARE)/handoff VIEW_CHECK=$(SQUARE)/checks/view_check \
	SCAN_SHIFT_FLAGS="--spares $(SQUARE_SPARES)" VT_REPORT_FLAGS="--spares $(SQUARE_SPARES)" \
	FLOW_LIBRARY_EXTRA="$(wildcard flow/square/*.tcl)"

square-place: $(SQUARE)/synth/sic.v $(KIT)/kit.mk
	$(SQUARE_MAKE) $(SQUARE)/7_place.def $(SQUARE)/place.png

square-route: $(SQUARE)/synth/sic.v $(KIT)/kit.mk
	$(SQUARE_MAKE) $(SQUARE)/9_route.def

square-layout: $(SQUARE)/synth/sic.v $(KIT)/kit.mk
	$(SQUARE_MAKE) gds $(SQUARE)/place.png $(SQUARE)/checks/netlist.v

# MACRO CLOCK REPORTS
# Release 1.1's report on the derivative's layout: the driver of each macro's
# clock, the gate's enable checks, macro input hold and read data, at SS and FF.
SQUARE_REPORTS := $(foreach corner,SS FF,$(SQUARE)/reports/gating_$(corner).txt)
$(SQUARE)/reports/gating_%.txt: square-layout scripts/macro_gating_report.tcl
	KIT_TCL=$(KIT)/kit.tcl REPORT_LAYOUT=$(SQUARE)/10_eco REPORT_CORNER=$* REPORT_OUT=$@ CHECK_SDC=constraints/func.sdc \
		$(PLACE_AND_ROUTE) -threads 4 scripts/macro_gating_report.tcl > $(SQUARE)/logs/gating_$*.log 2>&1 \
		|| { tail -20 $(SQUARE)/logs/gating_$*.log; exit 1; }
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		drivers = re.findall(r"^\d+\s+(\S+)", text, re.M); \
		sys.exit(0 if len(drivers) == 32 and set(drivers) == {"ICGx4_ASAP7_75t_R"} else \
		"square: macro clock drivers are " + " ".join(sorted(set(drivers))) + f" on {len(drivers)} banks, ICGx4 on 32 expected")' $@

square-reports: $(SQUARE_REPORTS)

square: square-layout square-reports

# FLOORPLAN AND SPARES
# The derivative's floorplan rules on the placed layout, passing over exactly
# the listed spares (design review DR-23).
square-check-floorplan: $(SQUARE)/7_place.def
	$(PYTHON_EXE) scripts/check_floorplan.py --floorplan square --flow flow/square --spares $(SQUARE_SPARES) \
		--def $(SQUARE)/7_place.def --lef $(KIT)/lef/*.lef --lib $(KIT)/lib/*_SS_*.lib* $(KIT)/lib/fakeram_256x64.lib

# ROUTE PROOF
# Release 1.4's synthesis of its patched copy against the routed netlist,
# register by register, after the listed spares are checked and taken off a
# copy. The RTL proof is release 1.4's, on the same netlist.
square-route-proof: $(SQUARE)/checks/netlist.v
	SPARES_FILE=$(SQUARE_SPARES) tools/equivalence.sh route $(FIX)/synth/sic.v $(SQUARE)/checks/netlist.v \
		$(SQUARE)/checks/equivalence/route

$(SQUARE)/checks/netlist.v: $(SQUARE)/synth/sic.v $(KIT)/kit.mk
	$(SQUARE_MAKE) $@

# The spares on the placed and on the routed layout: count, kinds, the grid
# rule, ties and clocks.
square-spare-check: $(SQUARE)/7_place.def $(SQUARE)/10_eco.def
	$(PYTHON_EXE) scripts/spare_check.py --def $(SQUARE)/7_place.def --spares $(SQUARE_SPARES) \
		--lef $(KIT)/lef/*.lef --lib $(KIT)/lib/*_SS_*.lib*
	$(PYTHON_EXE) scripts/spare_check.py --def $(SQUARE)/10_eco.def --spares $(SQUARE_SPARES) \
		--lef $(KIT)/lef/*.lef --lib $(KIT)/lib/*_SS_*.lib*

square-route-check: $(SQUARE)/10_eco.def
	$(SQUARE_MAKE) route-check

# CHECKS
# The project's checks on the derivative's build. Its function checks and the
# RTL proof are release 1.4's, on the same design file and netlist.
square-checks: square
	$(SQUARE_MAKE) scan-shift four-state vt-report clock-report tap-report
	$(MAKE) --no-print-directory square-check-floorplan square-spare-check square-route-check square-route-proof

square-signoff: square
	signoff run $(SQUARE_CONFIG) $(SIGNOFF_FLAGS)

# The early sign-off run on the placed layout with the spares in.
square-early: $(SQUARE)/7_place.def
	signoff run $(SQUARE_CONFIG) --early $(SQUARE)/7_place.def

# HAND-OFF
# The derivative's set in the form of the earlier releases', with its own flow
# scripts in the flow library.
square-handoff: square
	$(SQUARE_MAKE) handoff

square-view-check:
	$(SQUARE_MAKE) view-check

# CI
# The derivative's layout through the ECO stage with its early sign-off run on
# the placed layout beside it, then its route, floorplan and spare checks and
# its route proof. The layout takes SQUARE_CI_THREADS, the early run
# SQUARE_CI_EARLY_JOBS.
SQUARE_CI_THREADS ?= 3
SQUARE_CI_EARLY_JOBS ?= 1
.PHONY: square-ci-layout square-ci-early
square-ci: $(SQUARE)/synth/sic.v $(KIT)/kit.mk
	$(SQUARE_MAKE) THREADS=$(SQUARE_CI_THREADS) $(SQUARE)/7_place.def
	$(MAKE) --no-print-directory -j 2 --output-sync=target square-ci-layout square-ci-early

square-ci-layout:
	$(SQUARE_MAKE) THREADS=$(SQUARE_CI_THREADS) $(SQUARE)/10_eco.def $(SQUARE)/checks/netlist.v
	$(MAKE) --no-print-directory square-route-check square-check-floorplan square-spare-check square-route-proof

square-ci-early:
	signoff run $(SQUARE_CONFIG) -j $(SQUARE_CI_EARLY_JOBS) --early $(SQUARE)/7_place.def --out $(CI)/early_square
endif
