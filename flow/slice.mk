# Lane slice: synthesis, floorplan, power grid, scan, placement, clock tree,
# routing, GDS and views

SLICE := $(BUILD)/opc_slice
SLICE_CONFIG := flow/slice/config.tcl
SLICE_READ := flow/slice/read_cells.tcl

SLICE_RTL ?= \
	rtl/opc_pkg.sv \
	rtl/opc_icg.sv \
	rtl/opc_bist_collar.sv \
	rtl/opc_rf_wrap.sv \
	rtl/opc_tbl_wrap.sv \
	rtl/opc_slice_wb.sv \
	rtl/opc_xbar.sv \
	rtl/opc_collector.sv \
	rtl/opc_dispatch.sv \
	rtl/opc_sfu_reduce.sv \
	rtl/opc_sfu_poly.sv \
	rtl/opc_sfu_round.sv \
	rtl/opc_sfu.sv \
	rtl/opc_slice.sv
SLICE_SDC ?= constraints/opc_slice_func.sdc
SLICE_MODES := func shift capture bist
SLICE_SDC_FILES := $(SLICE_SDC) constraints/opc_slice_common.sdc constraints/opc_slice_ports.sdc \
	constraints/opc_derate.sdc

export SLICE_OUT := $(SLICE)
export SLICE_CONFIG
export SLICE_SDC

.PHONY: slice slice-synth slice-floorplan slice-power slice-scan slice-place slice-spares slice-cts \
	slice-global-route slice-route slice-route-repair slice-final slice-gds slice-views slice-timing slice-route-timing \
	slice-check opc_slice-check slice-check-bad

slice: slice-views slice-timing slice-route-timing slice-check
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-power: $(SLICE)/3_power.odb
slice-scan: $(SLICE)/4_scan.odb
slice-place: $(SLICE)/5_place.odb
slice-spares: $(SLICE)/5_spares.odb
slice-cts: $(SLICE)/6_1_cts.odb
slice-global-route: $(SLICE)/6_2_global_route.odb
slice-route: $(SLICE)/6_3_route.odb
slice-route-repair: $(SLICE)/6_5_recover.odb
slice-final: $(SLICE)/6_final.odb
slice-gds: $(SLICE)/final.gds

SLICE_CORNERS := ss tt ff
SLICE_VIEWS := $(SLICE)/final.gds $(SLICE)/opc_slice.lef $(SLICE)/opc_slice.v \
	$(foreach corner,$(SLICE_CORNERS),$(SLICE)/opc_slice_$(corner).lib $(SLICE)/opc_slice_$(corner).spef) \
	$(foreach mode,$(SLICE_MODES),$(SLICE)/opc_slice_$(mode).sdc)
slice-views: $(SLICE_VIEWS)

# Synthesis
$(SLICE)/synth.sum: $(SLICE_RTL) $(SLICE_SDC_FILES) tools/synth.tcl Makefile FORCE
	$(content_sum)

$(SLICE)/1_synth.v: export SYNTH_TOP := opc_slice
$(SLICE)/1_synth.v: export SYNTH_RTL = $(SLICE_RTL)
$(SLICE)/1_synth.v: export SYNTH_INCLUDE := rtl
$(SLICE)/1_synth.v: export SYNTH_BLACKBOX :=
$(SLICE)/1_synth.v: export SYNTH_SDC = $(SLICE_SDC)
$(SLICE)/1_synth.v: export SYNTH_LIBS = $(LIBS_SS)
$(SLICE)/1_synth.v: export SYNTH_MACRO_LIBS = $(MACRO_LIBS)
$(SLICE)/1_synth.v: export SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
$(SLICE)/1_synth.v: export SYNTH_RC = $(KIT_RC)
$(SLICE)/1_synth.v: export SYNTH_DONT_USE = $(DONT_USE)
$(SLICE)/1_synth.v: export SYNTH_THREADS = $(THREADS)
$(SLICE)/1_synth.v: export SYNTH_OUT := $(SLICE)/synth
$(SLICE)/1_synth.v: $(SLICE)/synth.sum
	$(call synthesize,$(SLICE)/synth.log)
	cp $(SLICE)/synth/synth.v $@

# Floorplan: outline, macros, pins, rows and taps
SLICE_FLOORPLAN_INPUTS := $(SLICE)/1_synth.v $(SLICE_SDC_FILES) $(SLICE_CONFIG) $(SLICE_READ) flow/slice/floorplan.tcl \
	flow/floorplan.py flow/pins.py flow/settings.py

$(SLICE)/floorplan.sum: $(SLICE_FLOORPLAN_INPUTS) FORCE
	$(content_sum)

$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.sum
	$(call layout,flow/slice/floorplan.tcl,$(SLICE)/2_floorplan.log)

# Power grid
$(SLICE)/power.sum: $(SLICE)/2_floorplan.odb $(SLICE_CONFIG) $(SLICE_READ) flow/slice/power.tcl FORCE
	$(content_sum)

$(SLICE)/3_power.odb: $(SLICE)/power.sum
	$(call layout,flow/slice/power.tcl,$(SLICE)/3_power.log)

# Scan flop swap
$(SLICE)/scan.sum: $(SLICE)/3_power.odb $(SLICE_CONFIG) $(SLICE_READ) flow/slice/scan_swap.tcl FORCE
	$(content_sum)

$(SLICE)/4_scan.odb: $(SLICE)/scan.sum
	$(call layout,flow/slice/scan_swap.tcl,$(SLICE)/4_scan.log)

# Placement with scan stitching
$(SLICE)/place.sum: $(SLICE)/4_scan.odb $(SLICE_SDC_FILES) $(SLICE_CONFIG) $(SLICE_READ) flow/slice/place.tcl \
	flow/scan_stitch.py flow/scan_order.py flow/settings.py FORCE
	$(content_sum)

$(SLICE)/5_place.odb: $(SLICE)/place.sum
	$(call layout,flow/slice/place.tcl,$(SLICE)/5_place.log)

$(SLICE)/place.def: $(SLICE)/5_place.odb

# Each sign-off mode timed on the placed slice
slice-timing: $(foreach mode,$(SLICE_MODES),$(SLICE)/5_place_$(mode).rpt)

$(SLICE)/5_place_%.rpt: $(SLICE)/5_place.odb constraints/opc_slice_%.sdc $(SLICE_SDC_FILES) \
	flow/slice/timing.tcl $(SLICE_READ)
	SLICE_MODE=$* $(call layout,flow/slice/timing.tcl,$(SLICE)/timing_$*.log)

# ECO spare modules among the placed cells
$(SLICE)/spares.sum: $(SLICE)/5_place.odb $(SLICE_CONFIG) $(SLICE_READ) flow/slice/spares.tcl flow/eco_spares.tcl \
	flow/spare_sites.py FORCE
	$(content_sum)

$(SLICE)/5_spares.odb: $(SLICE)/spares.sum
	$(call layout,flow/slice/spares.tcl,$(SLICE)/5_spares.log)

# Clock tree with setup and hold repair at both corners
$(SLICE)/cts.sum: $(SLICE)/5_spares.odb $(SLICE_SDC_FILES) $(SLICE_CONFIG) $(SLICE_READ) flow/slice/cts.tcl flow/hold_recovery.tcl \
	$(ROUTER_STEPS) FORCE
	$(content_sum)

$(SLICE)/6_1_cts.odb: $(SLICE)/cts.sum
	$(call layout,flow/slice/cts.tcl,$(SLICE)/6_1_cts.log)

# Global route with repair on its estimates. Overflow and slack are judged
# here: the router stops on a route that overflows, so detailed routing
# starts only from one without.
$(SLICE)/global_route.sum: $(SLICE)/6_1_cts.odb $(SLICE_SDC_FILES) $(SLICE_CONFIG) $(SLICE_READ) flow/slice/global_route.tcl \
	$(ROUTER_STEPS) FORCE
	$(content_sum)

$(SLICE)/6_2_global_route.odb: $(SLICE)/global_route.sum
	$(call layout,flow/slice/global_route.tcl,$(SLICE)/6_2_global_route.log)

# Detailed route, which must end without violations
$(SLICE)/route.sum: $(SLICE)/6_2_global_route.odb $(SLICE_CONFIG) $(SLICE_READ) flow/slice/route.tcl $(ROUTER_STEPS) FORCE
	$(content_sum)

$(SLICE)/6_3_route.odb: $(SLICE)/route.sum
	$(call layout,flow/slice/route.tcl,$(SLICE)/6_3_route.log)

# Hold on the routed slice: buffers that the extracted routes do not need
# go, the fast corner alone repairs the ends under the margin, and any
# buffer that its repair left with surplus slack goes again
$(SLICE)/route_repair.sum: $(SLICE)/6_3_route.odb $(SLICE_SDC_FILES) $(SLICE_CONFIG) $(SLICE_READ) flow/slice/route_recover.tcl \
	flow/slice/route_removable_slow.tcl flow/hold_recovery.tcl flow/slice/route_repair.tcl $(ROUTER_STEPS) FORCE
	$(content_sum)

$(SLICE)/6_5_recover.odb: $(SLICE)/route_repair.sum
	RECOVER_FROM=6_3_route RECOVER_TO=6_4_recover $(call layout,flow/slice/route_removable_slow.tcl,$(SLICE)/6_4_removable_slow.log)
	RECOVER_FROM=6_3_route RECOVER_TO=6_4_recover $(call layout,flow/slice/route_recover.tcl,$(SLICE)/6_4_recover.log)
	$(call layout,flow/slice/route_repair.tcl,$(SLICE)/6_4_repair.log)
	RECOVER_FROM=6_4_repair RECOVER_TO=6_5_recover $(call layout,flow/slice/route_removable_slow.tcl,$(SLICE)/6_5_removable_slow.log)
	RECOVER_FROM=6_4_repair RECOVER_TO=6_5_recover $(call layout,flow/slice/route_recover.tcl,$(SLICE)/6_5_recover.log)

# Fill, the final database and its netlist
$(SLICE)/final.sum: $(SLICE)/6_5_recover.odb $(SLICE_CONFIG) $(SLICE_READ) flow/slice/finish.tcl FORCE
	$(content_sum)

$(SLICE)/6_final.odb: $(SLICE)/final.sum
	$(call layout,flow/slice/finish.tcl,$(SLICE)/6_final.log)

$(SLICE)/6_final.def $(SLICE)/6_final.v: $(SLICE)/6_final.odb
	@test -f $@

# GDS: the routed DEF streamed with the platform's layer map, merged with the
# cells' GDS. The macros have no layout and stay empty cells.
SLICE_GDS_LIBS := $(foreach vt,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/final.gds: $(SLICE)/6_final.def flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $< --tech $(KIT)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(SLICE_GDS_LIBS) --allow-empty 'fake.*' \
		--out $@ > $(SLICE)/gds.log 2>&1 || { tail -n 20 $(SLICE)/gds.log; exit 1; }

# Views for the top, one corner a session. The views' constraints leave out
# the input drivers, because a timing model would count them into every arc.
$(SLICE)/views.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(SLICE)/opc_slice.lef: $(SLICE)/6_final.odb flow/slice/abstract.tcl $(SLICE_CONFIG) $(SLICE_READ)
	$(call layout,flow/slice/abstract.tcl,$(SLICE)/abstract.log)

$(SLICE)/opc_slice.v: $(SLICE)/6_final.v
	cp $< $@

$(SLICE)/opc_slice_%.spef: $(SLICE)/opc_slice_%.lib
	@test -f $@

$(SLICE)/opc_slice_%.lib: $(SLICE)/6_final.odb $(SLICE)/views.sdc $(SLICE_SDC_FILES) flow/slice/timing_view.tcl flow/clock_tree_path.py \
	$(SLICE_CONFIG) $(SLICE_READ)
	VIEW_CORNER=$* $(call layout,flow/slice/timing_view.tcl,$(SLICE)/view_$*.log)

# Each sign-off mode timed on the routed slice with extracted parasitics, at
# the slow and fast corners, a session each. The slow session also writes the
# mode's constraints as the integrator reads them, with the tree's arrivals.
slice-route-timing: $(foreach mode,$(SLICE_MODES),$(foreach corner,ss ff,$(SLICE)/6_final_$(mode)_$(corner).rpt))

$(SLICE)/opc_slice_%.sdc: $(SLICE)/6_final_%_ss.rpt
	@test -f $@

$(SLICE)/6_final_%.rpt: $(SLICE)/6_final.odb $(SLICE_SDC_FILES) constraints/opc_slice_func.sdc \
	constraints/opc_slice_shift.sdc constraints/opc_slice_capture.sdc constraints/opc_slice_bist.sdc \
	flow/slice/route_timing.tcl $(SLICE_READ)
	SLICE_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
		$(call layout,flow/slice/route_timing.tcl,$(SLICE)/route_timing_$*.log)

# Floorplan and scan targets on the placed slice
slice-check opc_slice-check: $(SLICE)/place.def flow/check_floorplan.py
	$(PYTHON) flow/check_floorplan.py --config $(SLICE_CONFIG) --def $(SLICE)/place.def \
		--lef $(CELL_LEFS) $(MACRO_LEFS)

# The checker must refuse a floorplan that misses its targets: each kind of
# miss in the bad case has to be reported, and the exit code must be 1.
SLICE_BAD := tests/cases/floorplan_bad
SLICE_BAD_MISSES := utilization orientation keep-out channel "pin side" layers chains balance

slice-check-bad: flow/check_floorplan.py
	@mkdir -p $(SLICE)
	$(PYTHON) flow/check_floorplan.py --config $(SLICE_BAD)/config.tcl --def $(SLICE_BAD)/bad.def \
		--lef $(SLICE_BAD)/cells.lef > $(SLICE)/check_bad.log; test $$? -eq 1
	@for miss in $(SLICE_BAD_MISSES); do \
		grep -q "^FAIL $$miss:" $(SLICE)/check_bad.log || { echo "no '$$miss' miss reported"; exit 1; }; \
	done
	@echo "floorplan check refused the bad case for: $(SLICE_BAD_MISSES)"
