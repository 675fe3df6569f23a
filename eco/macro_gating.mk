# RELEASE 1.1: MACRO CLOCK GATING
# The released database stays as make builds it from the frozen RTL and
# scripts. The patch goes into a copy of the RTL, whose synthesized netlist is
# the golden of this ECO, and the ECO stages start from the released ECO stage.
ECO := build/eco/macro_gating
RELEASED := build/flow/10_eco
ECO_LAYOUT_ENV = KIT_TCL=$(KIT)/kit.tcl FLOW_THREADS=$(THREADS) FLOW_NETLIST= FLOW_REPORTS=$(ECO)/reports \
	FLOW_SDC=constraints/func.sdc FLOW_CORNERS="SS FF" FLOW_TREE_BUILT=1
ECO_CONFIG := signoff/sic_macro_gating.toml

.PHONY: macro-gating macro-gating-layout macro-gating-checks macro-gating-signoff macro-gating-route-check macro-gating-ci \
	macro-gating-handoff macro-gating-view-check

$(ECO)/stamps/%: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(STAMP_$*) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

define eco_timed
	@mkdir -p $(ECO)/logs
	@start=$$(date +%s); $(1) > $(ECO)/logs/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(ECO)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO)/logs/$(2).log; exit $$status; fi
endef

# PATCHED COPY
# The copy holds every source of the design file, with the patch applied, and
# a design file of its own that lists the copy. The bench and the RTL check
# read it.
STAMP_patch = design.json eco/macro_gating.patch $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
$(ECO)/design.json: $(ECO)/stamps/patch
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)/rtl
	cp $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(ECO)/rtl/
	patch --no-backup-if-mismatch -s -p1 -d $(ECO) < eco/macro_gating.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
		json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO)

# SYNTHESIS OF THE COPY
# The copy is synthesized by the released rules in a build folder of its own,
# by a second make that must not recurse. The RTL proof runs on this netlist.
COPY := $(ECO)/copy
ifneq ($(FLOW),$(COPY))
$(COPY)/synth/sic.v: $(ECO)/design.json $(KIT)/kit.mk FORCE
	$(MAKE) --no-print-directory -o $(KIT)/kit.mk FLOW=$(COPY) DESIGN=$(ECO)/design.json synth
endif

# GOLDEN NETLIST
# The released netlist with the patch's one new cell in each wrapper, a clock
# gate of the wrapper's kind, is the golden of the gated layout. The copy's
# own synthesis built the taps' multipliers anew, and sign-off's proof
# against the layout, whose logic is the released netlist's, left 330
# registers undecided.
ifeq ($(filter $(ECO) $(COPY),$(FLOW)),)
$(ECO)/synth/sic.v: $(FLOW)/synth/sic.v scripts/macro_gating_netlist.py $(ECO)/design.json
	$(PYTHON_EXE) scripts/macro_gating_netlist.py --released $(FLOW)/synth/sic.v --out $@

macro-gating: $(ECO)/synth/sic.v $(COPY)/synth/sic.v
endif

# GATES
# Each macro clock buffer becomes a clock gate, and only the nets whose pins
# changed are routed again.
STAMP_gates = flow/macro_gating.tcl flow/setup.tcl constraints/func.sdc $(KIT)/kit.mk $(RELEASED).odb
$(ECO)/stamps/gates: $(RELEASED).odb $(KIT)/kit.mk
$(ECO)/1_gates.odb: $(RELEASED).odb $(KIT)/kit.mk $(ECO)/stamps/gates
	@mkdir -p $(ECO)/reports
	$(call eco_timed,$(ECO_LAYOUT_ENV) FLOW_INPUT=$(RELEASED).odb FLOW_OUTPUT=$@ $(PLACE_AND_ROUTE) flow/macro_gating.tcl,1_gates)
$(ECO)/1_gates.def: $(ECO)/1_gates.odb

# REPAIR
# The released ECO stage, on sign-off's extraction of the gated layout.
STAMP_repair = flow/eco.tcl flow/eco_repair.tcl flow/setup.tcl constraints/func.sdc $(KIT)/kit.mk $(ECO)/1_gates.odb
$(ECO)/stamps/repair: $(ECO)/1_gates.odb
$(ECO)/2_repair.odb: $(ECO)/1_gates.odb $(ECO)/stamps/repair
	$(call eco_timed,$(ECO_LAYOUT_ENV) FLOW_INPUT=$(ECO)/1_gates.odb FLOW_OUTPUT=$@ $(PLACE_AND_ROUTE) flow/eco.tcl,2_repair)
$(ECO)/2_repair.def: $(ECO)/2_repair.odb
$(ECO)/2_repair.spef: $(ECO)/2_repair.odb

# The second make, whose last stage is this one, takes its GDS rule from the
# released rules.
ifneq ($(FLOW),$(ECO))
$(ECO)/2_repair.gds: $(ECO)/2_repair.def scripts/write_gds.py
	$(call eco_timed,$(PYTHON_EXE) scripts/write_gds.py --def $(ECO)/2_repair.def --technology $(KIT)/asap7.lyt \
		--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef \
		--gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds \
		--abstract fakeram_256x64 --out $@,gds)
endif

# REPORTS
# Macro clock arrival, the new gating checks, macro input hold and the read
# data paths, on the released layout and on the gated one, at each corner.
GATING_REPORTS := $(foreach layout,released gated,$(foreach corner,SS FF,$(ECO)/reports/gating_$(layout)_$(corner).txt))
report_layout = $(if $(filter released,$(1)),$(RELEASED),$(ECO)/2_repair)

$(ECO)/reports/gating_%.txt: $(ECO)/2_repair.odb $(RELEASED).odb scripts/macro_gating_report.tcl
	@mkdir -p $(ECO)/logs
	KIT_TCL=$(KIT)/kit.tcl REPORT_LAYOUT=$(call report_layout,$(word 1,$(subst _, ,$*))) \
		REPORT_CORNER=$(word 2,$(subst _, ,$*)) REPORT_OUT=$@ \
		$(PLACE_AND_ROUTE) -threads 4 scripts/macro_gating_report.tcl > $(ECO)/logs/gating_$*.log 2>&1 \
		|| { tail -20 $(ECO)/logs/gating_$*.log; exit 1; }

macro-gating-layout: $(ECO)/2_repair.gds $(GATING_REPORTS) macro-gating

# CHECKS
# The project's checks on the gated build, through the released rules with the
# build folder, the last stage and the design file of the ECO. The tap update
# report reads the released placement, which the ECO leaves as it is.
ECO_MAKE = $(MAKE) --no-print-directory -o $(KIT)/kit.mk -o $(ECO)/synth/sic.v FLOW=$(ECO) LAST=$(ECO)/2_repair CHECKS=$(ECO)/checks \
	DESIGN=$(ECO)/design.json SIGNOFF_CONFIG=$(ECO_CONFIG)

# The equivalence proofs take the copy's synthesis: the RTL against it, under
# its own stages, and it against the routed netlist, register by register.
# The second took 762 to 839 s alone and ran out of its 1,200 s on a loaded
# machine, so it gets 2,400 s.
# Sign-off proves the golden against the routed netlist.
ECO_PROOF_MAKE = $(MAKE) --no-print-directory -o $(KIT)/kit.mk -o $(COPY)/synth/sic.v FLOW=$(COPY) LAST=$(ECO)/2_repair \
	CHECKS=$(ECO)/checks DESIGN=$(ECO)/design.json SIGNOFF_CONFIG=$(ECO_CONFIG)

macro-gating-route-check: macro-gating-layout
	$(ECO_MAKE) route-check

# CI checks the routed ECO and proves its netlist.
macro-gating-ci: $(ECO)/2_repair.def
	$(ECO_MAKE) route-check
	EQUIVALENCE_BUDGET_S=2400 $(ECO_PROOF_MAKE) equivalence

macro-gating-checks: macro-gating-layout
	$(ECO_MAKE) scan-shift four-state vt-report clock-report
	EQUIVALENCE_BUDGET_S=2400 $(ECO_PROOF_MAKE) equivalence

macro-gating-signoff: macro-gating-layout
	$(ECO_MAKE) $(ECO)/checks/netlist.v
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

# HAND-OFF
# Release 1.1's set beside release 1.0's, which make handoff still writes.
macro-gating-handoff: macro-gating-layout
	$(ECO_MAKE) HANDOFF=$(ECO)/handoff handoff

macro-gating-view-check:
	$(ECO_MAKE) HANDOFF=$(ECO)/handoff VIEW_CHECK=$(ECO)/checks/view_check view-check
