include tools/tools.mk

THREADS ?= 8
KIT := build/kit
FLOW := build/flow
SIGNOFF_CONFIG ?= signoff/sic.toml
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all kit synth floorplan place cts route gds early picture check-floorplan clean-flow FORCE
all: place

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so stages rerun on content, not on dates.
$(FLOW)/stamps/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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
STAMP_synth = tools/synth.tcl constraints/func.sdc $(KIT)/kit.mk $(RTL)
synth: $(FLOW)/synth/sic.v
$(FLOW)/stamps/synth: $(KIT)/kit.mk
$(FLOW)/synth/sic.v: $(KIT)/kit.mk $(FLOW)/stamps/synth
	@mkdir -p $(@D)
	$(call timed,$(SYNTHESIZE) $(KIT)/kit.tcl constraints/func.sdc $@ $(FLOW)/synth $(THREADS) $(RTL),synth)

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

$(eval $(call layout_stage,1_floorplan,$(FLOW)/synth/sic.v,flow/floorplan.tcl,constraints/func.sdc,constraints/func.sdc))
$(eval $(call layout_stage,2_macros,$(FLOW)/1_floorplan.odb,flow/macros.tcl,constraints/func.sdc,constraints/func.sdc))
$(eval $(call layout_stage,3_pins,$(FLOW)/2_macros.odb,flow/pins.tcl,constraints/func.sdc,constraints/func.sdc))
$(eval $(call layout_stage,4_taps,$(FLOW)/3_pins.odb,flow/taps.tcl,constraints/func.sdc,constraints/func.sdc))
$(eval $(call layout_stage,5_grid,$(FLOW)/4_taps.odb,flow/grid.tcl,constraints/func.sdc,constraints/func.sdc))
$(eval $(call layout_stage,6_scan,$(FLOW)/5_grid.odb,scripts/scan_swap.tcl,,))
$(eval $(call layout_stage,7_place,$(FLOW)/6_scan.odb,flow/place.tcl,constraints/func.sdc scripts/scan_stitch.tcl,constraints/func.sdc))
$(eval $(call layout_stage,8_cts,$(FLOW)/7_place.odb,flow/cts.tcl,constraints/func.sdc,constraints/func.sdc,$(BOTH_CORNERS)))
$(eval $(call layout_stage,9_route,$(FLOW)/8_cts.odb,flow/route.tcl,constraints/func.sdc,constraints/func.sdc,$(TREE_BUILT)))

floorplan: $(FLOW)/6_scan.odb
place: $(FLOW)/7_place.odb
cts: $(FLOW)/8_cts.odb
route: $(FLOW)/9_route.odb

# The placed DEF comes with the placed database.
$(FLOW)/7_place.def: $(FLOW)/7_place.odb

# GDS
# The routed layout with each cell's drawn layout from the kit; the macros
# stay abstracts, since the kit ships no layout for them.
gds: $(FLOW)/9_route.gds
$(FLOW)/9_route.gds: $(FLOW)/9_route.odb scripts/write_gds.py
	$(call timed,python3 scripts/write_gds.py --def $(FLOW)/9_route.def --technology $(KIT)/asap7.lyt \
		--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef \
		--gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds \
		--abstract fakeram_256x64 --out $@,gds)

# The routed DEF comes with the routed database.
$(FLOW)/9_route.def: $(FLOW)/9_route.odb

# PICTURE
picture: $(FLOW)/place.png
$(FLOW)/place.png: $(FLOW)/7_place.def flow/picture.tcl
	$(call timed,KIT_TCL=$(KIT)/kit.tcl FLOW_DEF=$< FLOW_PICTURE=$@ $(DRAW) flow/picture.tcl,picture)

# CHECKS
early: $(FLOW)/7_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(FLOW)/early

check-floorplan: $(FLOW)/7_place.def
	python3 scripts/check_floorplan.py --def $< --lef $(KIT)/lef/*.lef

clean-flow:
	rm -rf $(FLOW) $(KIT)
