# LAYOUT
# Each stage reads the one before from build/LEVEL and saves its own
# database there. The top reads the slice's abstract and timing views.
LAYOUT_BUILD := build
LAYOUT_COMMON := flow/setup.tcl flow/$$*.tcl tools/tools.mk

layout = DESIGN=$(1) $(LAYOUT_RUN) $(2) > $(3) 2>&1 \
  || { tail -n 30 $(3); exit 1; }

# STAGE STAMPS
# Each result depends only on TARGET.hash, a hash of the content of what
# the stage reads, which is remade on every call and rewritten only when
# that content changes (the stamp in the Makefile). What the stage reads is
# listed as order-only prerequisites of the hash, so it is made first. A
# stage thus reruns when its inputs change, whatever their dates. A stage
# that reads an SDC lists it with every file that it sources, in turn
# (sdc_sources).
stage_stamp = $(call stamp,$|,)

.PHONY: layout layout-slice layout-top abstract-slice abstract-top final final-slice final-top pictures check-floorplan readme-picture ir-picture \
  route route-slice route-top
.PRECIOUS: $(LAYOUT_BUILD)/%/1_floorplan.odb $(LAYOUT_BUILD)/%/2_scan.odb $(LAYOUT_BUILD)/%/3_pdn.odb $(LAYOUT_BUILD)/%/4_place.odb \
  $(LAYOUT_BUILD)/%/5_cts.odb $(LAYOUT_BUILD)/%/6_route.odb $(LAYOUT_BUILD)/%/6_eco.odb $(LAYOUT_BUILD)/%/6_final.odb \
  $(LAYOUT_BUILD)/%/6_final.def $(LAYOUT_BUILD)/%/6_final.v $(LAYOUT_BUILD)/%/6_final.spef $(LAYOUT_BUILD)/%/6_final.gds \
  $(LAYOUT_BUILD)/%/6_route.def $(LAYOUT_BUILD)/%/6_route.v \
  $(LAYOUT_BUILD)/%/6_eco.def $(LAYOUT_BUILD)/%/6_eco.gds $(LAYOUT_BUILD)/%/6_v0.odb $(LAYOUT_BUILD)/%_v0.txt
# The stamps are kept between calls: a missing one reruns its stage.
.PRECIOUS: $(LAYOUT_BUILD)/%/1_floorplan.odb.hash \
  $(LAYOUT_BUILD)/%/2_scan.odb.hash \
  $(LAYOUT_BUILD)/%/3_pdn.odb.hash \
  $(LAYOUT_BUILD)/%/4_place.odb.hash \
  $(LAYOUT_BUILD)/%/5_cts.odb.hash \
  $(LAYOUT_BUILD)/%/6_route.odb.hash \
  $(LAYOUT_BUILD)/%/6_eco.odb.hash \
  $(LAYOUT_BUILD)/%/6_eco.gds.hash \
  $(LAYOUT_BUILD)/%_v0.txt.hash \
  $(LAYOUT_BUILD)/%/6_v0.odb.hash \
  $(LAYOUT_BUILD)/%/6_final.odb.hash \
  $(LAYOUT_BUILD)/%/6_final.gds.hash \
  $(LAYOUT_BUILD)/mau_slice/mau_slice.lef.hash \
  $(LAYOUT_BUILD)/mau/mau.lef.hash \
  $(LAYOUT_BUILD)/mau_slice/mau_slice_%.lib.hash \
  $(LAYOUT_BUILD)/mau/mau_%.lib.hash \
  $(LAYOUT_BUILD)/mau_slice_placed.png.hash \
  $(LAYOUT_BUILD)/mau_placed.png.hash
.SECONDEXPANSION:

layout: layout-slice layout-top
layout-slice: $(LAYOUT_BUILD)/mau_slice/4_place.odb
layout-top: $(LAYOUT_BUILD)/mau/4_place.odb

$(LAYOUT_BUILD)/%/1_floorplan.odb.hash: FORCE | $(LAYOUT_BUILD)/%/1_synth.v $$(call sdc_sources,constraints/$$*.sdc) $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl
	$(stage_stamp)

$(LAYOUT_BUILD)/%/1_floorplan.odb: $(LAYOUT_BUILD)/%/1_floorplan.odb.hash
	$(call layout,$*,flow/floorplan.tcl,$(LAYOUT_BUILD)/$*/1_floorplan.log)

$(LAYOUT_BUILD)/%/2_scan.odb.hash: FORCE | $(LAYOUT_BUILD)/%/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(stage_stamp)

$(LAYOUT_BUILD)/%/2_scan.odb: $(LAYOUT_BUILD)/%/2_scan.odb.hash
	$(call layout,$*,flow/scan_swap.tcl,$(LAYOUT_BUILD)/$*/2_scan.log)

$(LAYOUT_BUILD)/%/3_pdn.odb.hash: FORCE | $(LAYOUT_BUILD)/%/2_scan.odb flow/pdn.tcl $(LAYOUT_COMMON)
	$(stage_stamp)

$(LAYOUT_BUILD)/%/3_pdn.odb: $(LAYOUT_BUILD)/%/3_pdn.odb.hash
	$(call layout,$*,flow/pdn.tcl,$(LAYOUT_BUILD)/$*/3_pdn.log)

$(LAYOUT_BUILD)/%/4_place.odb.hash: FORCE | $(LAYOUT_BUILD)/%/3_pdn.odb flow/place.tcl $$(call sdc_sources,constraints/$$*.sdc) $(LAYOUT_COMMON)
	$(stage_stamp)

$(LAYOUT_BUILD)/%/4_place.odb: $(LAYOUT_BUILD)/%/4_place.odb.hash
	$(call layout,$*,flow/place.tcl,$(LAYOUT_BUILD)/$*/4_place.log)

$(LAYOUT_BUILD)/%/4_place.def: $(LAYOUT_BUILD)/%/4_place.odb ;

# CLOCK TREE AND ROUTING
# Both stages repair with the flow SDC, which leaves scan_en free, so shift
# paths get hold repair.
route: route-slice route-top
route-slice: $(LAYOUT_BUILD)/mau_slice/6_route.odb
route-top: $(LAYOUT_BUILD)/mau/6_route.odb

$(LAYOUT_BUILD)/%/5_cts.odb.hash: FORCE | $(LAYOUT_BUILD)/%/4_place.odb flow/cts.tcl $$(call sdc_sources,constraints/$$*_flow.sdc) $(LAYOUT_COMMON) $(LAYOUT_HOOKS)
	$(stage_stamp)

$(LAYOUT_BUILD)/%/5_cts.odb: $(LAYOUT_BUILD)/%/5_cts.odb.hash
	$(call layout,$*,flow/cts.tcl,$(LAYOUT_BUILD)/$*/5_cts.log)

$(LAYOUT_BUILD)/%/6_route.odb.hash: FORCE | $(LAYOUT_BUILD)/%/5_cts.odb flow/route.tcl $$(call sdc_sources,constraints/$$*_flow.sdc) $(LAYOUT_COMMON)
	$(stage_stamp)

$(LAYOUT_BUILD)/%/6_route.odb: $(LAYOUT_BUILD)/%/6_route.odb.hash
	$(call layout,$*,flow/route.tcl,$(LAYOUT_BUILD)/$*/6_route.log)

$(LAYOUT_BUILD)/%/6_route.def $(LAYOUT_BUILD)/%/6_route.v: $(LAYOUT_BUILD)/%/6_route.odb ;

# ROUTED REPAIR
# The last misses are repaired on the routed database with extracted wires.
$(LAYOUT_BUILD)/%/6_eco.odb.hash: FORCE | $(LAYOUT_BUILD)/%/6_route.odb flow/eco.tcl $$(call sdc_sources,constraints/$$*_flow.sdc) $(LAYOUT_COMMON) $(LAYOUT_HOOKS)
	$(stage_stamp)

$(LAYOUT_BUILD)/%/6_eco.odb: $(LAYOUT_BUILD)/%/6_eco.odb.hash
	$(call layout,$*,flow/eco.tcl,$(LAYOUT_BUILD)/$*/6_eco.log)

# V0 ENCLOSURE REPAIR
# The routed repair's layout is streamed with the cells' layouts, the cuts
# that the router's M1 closes in are listed (flow/v0_spots.py), and their
# nets are routed again. The final layout's cuts are listed the same way,
# as a record of the stage (6_final_v0.txt).
$(LAYOUT_BUILD)/%/6_eco.def: $(LAYOUT_BUILD)/%/6_eco.odb ;

$(LAYOUT_BUILD)/%/6_eco.gds.hash: FORCE | $(LAYOUT_BUILD)/%/6_eco.def flow/gds.py
	$(stage_stamp)

$(LAYOUT_BUILD)/%/6_eco.gds: $(LAYOUT_BUILD)/%/6_eco.gds.hash
	GDS_LEFS='$(call gds_lefs,$*)' GDS_LAYOUTS='$(call gds_layouts,$*)' GDS_EMPTY_ALLOWED='$(GDS_EMPTY_ALLOWED)' \
	  $(PYTHON_EXE) flow/gds.py $* $(LAYOUT_BUILD)/$*/6_eco.def $@ > $(LAYOUT_BUILD)/$*/6_eco_gds.log 2>&1 || { cat $(LAYOUT_BUILD)/$*/6_eco_gds.log; rm -f $@; exit 1; }

$(LAYOUT_BUILD)/mau/6_eco.gds.hash: | $(LAYOUT_BUILD)/mau_slice/6_final.gds

$(LAYOUT_BUILD)/%_v0.txt.hash: FORCE | $(LAYOUT_BUILD)/%.gds flow/v0_spots.py
	$(stage_stamp)

$(LAYOUT_BUILD)/%_v0.txt: $(LAYOUT_BUILD)/%_v0.txt.hash
	$(PYTHON_EXE) flow/v0_spots.py $(LAYOUT_BUILD)/$*.gds $@

$(LAYOUT_BUILD)/%/6_v0.odb.hash: FORCE | $(LAYOUT_BUILD)/%/6_eco.odb $(LAYOUT_BUILD)/%/6_eco_v0.txt flow/v0_repair.tcl $(LAYOUT_COMMON)
	$(stage_stamp)

$(LAYOUT_BUILD)/%/6_v0.odb: $(LAYOUT_BUILD)/%/6_v0.odb.hash
	$(call layout,$*,flow/v0_repair.tcl,$(LAYOUT_BUILD)/$*/6_v0.log)

# FILL AND GDS
# The final stage fills the rows and writes the database, DEF, netlists and
# parasitics. The GDS merges the cells' and the slices' layouts into it.
final: final-slice final-top
final-slice: $(LAYOUT_BUILD)/mau_slice/6_final.gds $(LAYOUT_BUILD)/mau_slice/6_final_v0.txt
final-top: $(LAYOUT_BUILD)/mau/6_final.gds $(LAYOUT_BUILD)/mau/6_final_v0.txt

$(LAYOUT_BUILD)/%/6_final.odb.hash: FORCE | $(LAYOUT_BUILD)/%/6_v0.odb flow/final.tcl $$(call sdc_sources,constraints/$$*_flow.sdc) $(LAYOUT_COMMON)
	$(stage_stamp)

$(LAYOUT_BUILD)/%/6_final.odb: $(LAYOUT_BUILD)/%/6_final.odb.hash
	$(call layout,$*,flow/final.tcl,$(LAYOUT_BUILD)/$*/6_final.log)

$(LAYOUT_BUILD)/%/6_final.def $(LAYOUT_BUILD)/%/6_final.v $(LAYOUT_BUILD)/%/6_final.spef: $(LAYOUT_BUILD)/%/6_final.odb ;

CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_EMPTY_ALLOWED := fakeram fakeregfile

gds_lefs = $(TECH_LEF) $(CELL_LEFS) $(if $(filter mau_slice,$(1)),$(SLICE_MACRO_LEFS),$(TOP_MACRO_LEFS) $(LAYOUT_BUILD)/mau_slice/mau_slice.lef)
gds_layouts = $(CELL_GDS) $(if $(filter mau,$(1)),$(LAYOUT_BUILD)/mau_slice/6_final.gds)

$(LAYOUT_BUILD)/%/6_final.gds.hash: FORCE | $(LAYOUT_BUILD)/%/6_final.def flow/gds.py
	$(stage_stamp)

$(LAYOUT_BUILD)/%/6_final.gds: $(LAYOUT_BUILD)/%/6_final.gds.hash
	GDS_LEFS='$(call gds_lefs,$*)' GDS_LAYOUTS='$(call gds_layouts,$*)' GDS_EMPTY_ALLOWED='$(GDS_EMPTY_ALLOWED)' \
	  $(PYTHON_EXE) flow/gds.py $* $(LAYOUT_BUILD)/$*/6_final.def $@ > $(LAYOUT_BUILD)/$*/6_final_gds.log 2>&1 || { cat $(LAYOUT_BUILD)/$*/6_final_gds.log; rm -f $@; exit 1; }

$(LAYOUT_BUILD)/mau/6_final.gds.hash: | $(LAYOUT_BUILD)/mau_slice/6_final.gds

# VIEWS
# Each level's LEF and Liberty come from its final database and
# parasitics, one corner a session. The top places and times the slice by
# them.
views = $(LAYOUT_BUILD)/$(1)/$(1).lef $(foreach corner,ss ff tt,$(LAYOUT_BUILD)/$(1)/$(1)_$(corner).lib)

abstract-slice: $(call views,mau_slice)
abstract-top: $(call views,mau)

$(LAYOUT_BUILD)/mau_slice/mau_slice.lef.hash: FORCE | $(LAYOUT_BUILD)/mau_slice/6_final.odb flow/abstract.tcl
	$(stage_stamp)

$(LAYOUT_BUILD)/mau_slice/mau_slice.lef: $(LAYOUT_BUILD)/mau_slice/mau_slice.lef.hash
	VIEW=lef $(call layout,mau_slice,flow/abstract.tcl,$(LAYOUT_BUILD)/mau_slice/abstract_lef.log)

$(LAYOUT_BUILD)/mau/mau.lef.hash: FORCE | $(LAYOUT_BUILD)/mau/6_final.odb flow/abstract.tcl
	$(stage_stamp)

$(LAYOUT_BUILD)/mau/mau.lef: $(LAYOUT_BUILD)/mau/mau.lef.hash
	VIEW=lef $(call layout,mau,flow/abstract.tcl,$(LAYOUT_BUILD)/mau/abstract_lef.log)

$(LAYOUT_BUILD)/mau_slice/mau_slice_%.lib.hash: FORCE | $(LAYOUT_BUILD)/mau_slice/6_final.odb $(LAYOUT_BUILD)/mau_slice/6_final.spef flow/abstract.tcl $(call sdc_sources,constraints/mau_slice_view.sdc)
	$(stage_stamp)

$(LAYOUT_BUILD)/mau_slice/mau_slice_%.lib: $(LAYOUT_BUILD)/mau_slice/mau_slice_%.lib.hash
	VIEW=lib CORNER=$* $(call layout,mau_slice,flow/abstract.tcl,$(LAYOUT_BUILD)/mau_slice/abstract_$*.log)

$(LAYOUT_BUILD)/mau/mau_%.lib.hash: FORCE | $(LAYOUT_BUILD)/mau/6_final.odb $(LAYOUT_BUILD)/mau/6_final.spef flow/abstract.tcl $(call sdc_sources,constraints/mau_view.sdc)
	$(stage_stamp)

$(LAYOUT_BUILD)/mau/mau_%.lib: $(LAYOUT_BUILD)/mau/mau_%.lib.hash
	VIEW=lib CORNER=$* $(call layout,mau,flow/abstract.tcl,$(LAYOUT_BUILD)/mau/abstract_$*.log)

$(LAYOUT_BUILD)/mau/1_floorplan.odb.hash: | $(call views,mau_slice)

# PICTURES
# The router draws nothing, so OpenROAD's viewer draws from the DEF.
pictures: $(LAYOUT_BUILD)/mau_slice_placed.png $(LAYOUT_BUILD)/mau_placed.png

$(LAYOUT_BUILD)/mau_slice_placed.png.hash: FORCE | $(LAYOUT_BUILD)/mau_slice/4_place.def flow/picture.tcl
	$(stage_stamp)

$(LAYOUT_BUILD)/mau_slice_placed.png: $(LAYOUT_BUILD)/mau_slice_placed.png.hash
	DESIGN=mau_slice QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(LAYOUT_BUILD)/mau_slice/picture.log 2>&1

$(LAYOUT_BUILD)/mau_placed.png.hash: FORCE | $(LAYOUT_BUILD)/mau/4_place.def $(LAYOUT_BUILD)/mau_slice/mau_slice.lef flow/picture.tcl
	$(stage_stamp)

$(LAYOUT_BUILD)/mau_placed.png: $(LAYOUT_BUILD)/mau_placed.png.hash
	DESIGN=mau QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(LAYOUT_BUILD)/mau/picture.log 2>&1

# IR MAP
# The static drop of each supply net over the die, drawn from the ir folder
# of a sign-off run of the top (IR_RUN is its --out folder) for doc/images.
IR_RUN ?= $(LAYOUT_BUILD)/signoff/mau

ir-picture:
	$(PYTHON_EXE) flow/ir_picture.py $(IR_RUN)/ir $(LAYOUT_BUILD)/mau/6_final.def signoff/mau.limits.toml doc/images/ir_map.png \
	  $(TOP_MACRO_LEFS) $(LAYOUT_BUILD)/mau_slice/mau_slice.lef

# FLOORPLAN CHECK
check-floorplan: $(LAYOUT_BUILD)/mau_slice/4_place.odb $(LAYOUT_BUILD)/mau/4_place.odb
	DESIGN=mau_slice $(LAYOUT_RUN) tests/check_floorplan.tcl
	DESIGN=mau $(LAYOUT_RUN) tests/check_floorplan.tcl

# The scan items again on the final databases, which go into the GDS.
.PHONY: check-scan
check-scan: $(LAYOUT_BUILD)/mau_slice/6_final.odb $(LAYOUT_BUILD)/mau/6_final.odb
	DESIGN=mau_slice STAGE=final $(LAYOUT_RUN) tests/check_floorplan.tcl
	DESIGN=mau STAGE=final $(LAYOUT_RUN) tests/check_floorplan.tcl

# The README's picture: the top and the slice, placed, side by side.
readme-picture: pictures
	convert \( $(LAYOUT_BUILD)/mau_placed.png -resize x420 \) \( $(LAYOUT_BUILD)/mau_slice_placed.png -resize x420 \) +append -strip doc/images/placed.png

# SLICE PIN TABLE
# The Interface note includes the slice's pins as its LEF view gives them.
.PHONY: pin-table
pin-table: $(LAYOUT_BUILD)/mau_slice/mau_slice.lef flow/pin_table.py
	python3 flow/pin_table.py $< doc/slice_pins.rst
