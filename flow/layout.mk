# LAYOUT
# Each stage reads the one before from build/LEVEL and saves its own
# database there. The top reads the slice's abstract and timing views.
LAYOUT_BUILD := build
LAYOUT_COMMON := flow/setup.tcl flow/$$*.tcl tools/tools.mk

layout = DESIGN=$(1) $(LAYOUT_RUN) $(2) > $(3) 2>&1 \
  || { tail -n 30 $(3); exit 1; }

.PHONY: layout layout-slice layout-top abstract-slice pictures check-floorplan readme-picture \
  route route-slice route-top
.PRECIOUS: $(LAYOUT_BUILD)/%/1_floorplan.odb $(LAYOUT_BUILD)/%/2_scan.odb $(LAYOUT_BUILD)/%/3_pdn.odb $(LAYOUT_BUILD)/%/4_place.odb \
  $(LAYOUT_BUILD)/%/5_cts.odb $(LAYOUT_BUILD)/%/6_route.odb
.SECONDEXPANSION:

layout: layout-slice layout-top
layout-slice: $(LAYOUT_BUILD)/mau_slice/4_place.odb
layout-top: $(LAYOUT_BUILD)/mau/4_place.odb

$(LAYOUT_BUILD)/%/1_floorplan.odb: $(LAYOUT_BUILD)/%/1_synth.v constraints/$$*.sdc $(LAYOUT_COMMON) \
    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl
	$(call layout,$*,flow/floorplan.tcl,$(LAYOUT_BUILD)/$*/1_floorplan.log)

$(LAYOUT_BUILD)/%/2_scan.odb: $(LAYOUT_BUILD)/%/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(call layout,$*,flow/scan_swap.tcl,$(LAYOUT_BUILD)/$*/2_scan.log)

$(LAYOUT_BUILD)/%/3_pdn.odb: $(LAYOUT_BUILD)/%/2_scan.odb flow/pdn.tcl $(LAYOUT_COMMON)
	$(call layout,$*,flow/pdn.tcl,$(LAYOUT_BUILD)/$*/3_pdn.log)

$(LAYOUT_BUILD)/%/4_place.odb: $(LAYOUT_BUILD)/%/3_pdn.odb flow/place.tcl $(LAYOUT_COMMON)
	$(call layout,$*,flow/place.tcl,$(LAYOUT_BUILD)/$*/4_place.log)

$(LAYOUT_BUILD)/%/4_place.def: $(LAYOUT_BUILD)/%/4_place.odb ;

# CLOCK TREE AND ROUTING
# Both stages repair with the flow SDC, which leaves scan_en free, so shift
# paths get hold repair.
route: route-slice route-top
route-slice: $(LAYOUT_BUILD)/mau_slice/6_route.odb
route-top: $(LAYOUT_BUILD)/mau/6_route.odb

$(LAYOUT_BUILD)/%/5_cts.odb: $(LAYOUT_BUILD)/%/4_place.odb flow/cts.tcl constraints/$$*_flow.sdc $(LAYOUT_COMMON)
	$(call layout,$*,flow/cts.tcl,$(LAYOUT_BUILD)/$*/5_cts.log)

$(LAYOUT_BUILD)/%/6_route.odb: $(LAYOUT_BUILD)/%/5_cts.odb flow/route.tcl constraints/$$*_flow.sdc $(LAYOUT_COMMON)
	$(call layout,$*,flow/route.tcl,$(LAYOUT_BUILD)/$*/6_route.log)

$(LAYOUT_BUILD)/%/6_route.def $(LAYOUT_BUILD)/%/6_route.v: $(LAYOUT_BUILD)/%/6_route.odb ;

# SLICE VIEWS
# The top places the slice as a block, from its placed abstract.
abstract-slice: $(LAYOUT_BUILD)/mau_slice/mau_slice.lef $(LAYOUT_BUILD)/mau_slice/mau_slice_ss.lib \
  $(LAYOUT_BUILD)/mau_slice/mau_slice_ff.lib $(LAYOUT_BUILD)/mau_slice/mau_slice_tt.lib

$(LAYOUT_BUILD)/mau_slice/mau_slice.lef $(LAYOUT_BUILD)/mau_slice/mau_slice_ss.lib &: $(LAYOUT_BUILD)/mau_slice/4_place.odb flow/abstract.tcl \
    constraints/mau_slice_view.sdc constraints/mau_slice_budgets.sdc
	$(call layout,mau_slice,flow/abstract.tcl,$(LAYOUT_BUILD)/mau_slice/abstract_ss.log)

$(LAYOUT_BUILD)/mau_slice/mau_slice_%.lib: $(LAYOUT_BUILD)/mau_slice/4_place.odb flow/abstract.tcl \
    constraints/mau_slice_view.sdc constraints/mau_slice_budgets.sdc
	CORNER=$* $(call layout,mau_slice,flow/abstract.tcl,$(LAYOUT_BUILD)/mau_slice/abstract_$*.log)

$(LAYOUT_BUILD)/mau/1_floorplan.odb: $(LAYOUT_BUILD)/mau_slice/mau_slice.lef $(LAYOUT_BUILD)/mau_slice/mau_slice_ss.lib

# PICTURES
# The router draws nothing, so OpenROAD's viewer draws from the DEF.
pictures: $(LAYOUT_BUILD)/mau_slice_placed.png $(LAYOUT_BUILD)/mau_placed.png

$(LAYOUT_BUILD)/mau_slice_placed.png: $(LAYOUT_BUILD)/mau_slice/4_place.def flow/picture.tcl
	DESIGN=mau_slice QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(LAYOUT_BUILD)/mau_slice/picture.log 2>&1

$(LAYOUT_BUILD)/mau_placed.png: $(LAYOUT_BUILD)/mau/4_place.def $(LAYOUT_BUILD)/mau_slice/mau_slice.lef flow/picture.tcl
	DESIGN=mau QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(LAYOUT_BUILD)/mau/picture.log 2>&1

# FLOORPLAN CHECK
check-floorplan: $(LAYOUT_BUILD)/mau_slice/4_place.odb $(LAYOUT_BUILD)/mau/4_place.odb
	DESIGN=mau_slice $(LAYOUT_RUN) tests/check_floorplan.tcl
	DESIGN=mau $(LAYOUT_RUN) tests/check_floorplan.tcl

# The README's picture: the top and the slice, placed, side by side.
readme-picture: pictures
	convert \( $(LAYOUT_BUILD)/mau_placed.png -resize x420 \) \( $(LAYOUT_BUILD)/mau_slice_placed.png -resize x420 \) +append -strip doc/images/placed.png
