# Top level: synthesis with the slice as a black box, floorplan, power grid,
# scan swap and placement with stitching

TOP := $(BUILD)/opc_top
TOP_CONFIG := flow/top/config.tcl
TOP_READ := flow/top/read_cells.tcl flow/top/long_axis_margin.tcl

TOP_RTL ?= rtl/opc_pkg.sv $(filter-out rtl/opc_pkg.sv,$(wildcard rtl/*.sv))
TOP_SDC ?= constraints/opc_top_func.sdc
TOP_SDC_FILES := $(wildcard constraints/opc_top_*.sdc) constraints/opc_derate.sdc
TOP_MODES := func shift capture bist tap

# The slice as the top sees it: its abstract and timing views
TOP_SLICE_LEF ?= $(BUILD)/opc_slice/opc_slice.lef
TOP_SLICE_LIB ?= $(BUILD)/opc_slice/opc_slice_ss.lib
TOP_SLICE_LIB_TT ?= $(BUILD)/opc_slice/opc_slice_tt.lib
TOP_SLICE_LIB_FF ?= $(BUILD)/opc_slice/opc_slice_ff.lib
TOP_SLICE_GDS ?= $(BUILD)/opc_slice/final.gds

# The top keeps the TAP's asynchronously cleared flops, the reset
# synchronizers and the falling-edge TDO flop, which stay out of the chains.
TOP_DONT_USE := $(filter-out DFFASRHQN* DFFL*,$(DONT_USE))

export TOP_OUT := $(TOP)
export TOP_CONFIG TOP_SDC TOP_SLICE_LEF TOP_SLICE_LIB TOP_SLICE_LIB_TT TOP_SLICE_LIB_FF TOP_DONT_USE PYTHON

.PHONY: top top-synth top-floorplan top-power top-scan top-place top-spares top-cts top-grt top-route top-eco top-final \
	top-gds top-views top-route-timing

top: top-final top-gds top-views top-route-timing
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-power: $(TOP)/3_power.odb
top-scan: $(TOP)/4_scan.odb
top-place: $(TOP)/5_place.odb
top-spares: $(TOP)/5_spares.odb
top-cts: $(TOP)/5_1_cts.odb
top-grt: $(TOP)/5_2_grt.odb
top-route: $(TOP)/5_3_route.odb
top-eco: $(TOP)/5_4_eco.odb
top-final: $(TOP)/6_final.odb

# Synthesis
$(TOP)/synth.sum: $(TOP_RTL) $(TOP_SDC_FILES) $(TOP_SLICE_LIB) tools/synth.tcl FORCE
	$(content_sum)

$(TOP)/1_synth.v: export SYNTH_TOP := opc_top
$(TOP)/1_synth.v: export SYNTH_RTL = $(TOP_RTL)
$(TOP)/1_synth.v: export SYNTH_INCLUDE := rtl
$(TOP)/1_synth.v: export SYNTH_BLACKBOX := opc_slice
$(TOP)/1_synth.v: export SYNTH_SDC = $(TOP_SDC)
$(TOP)/1_synth.v: export SYNTH_LIBS = $(LIBS_SS)
$(TOP)/1_synth.v: export SYNTH_MACRO_LIBS = $(TOP_SLICE_LIB)
$(TOP)/1_synth.v: export SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)
$(TOP)/1_synth.v: export SYNTH_RC = $(KIT_RC)
$(TOP)/1_synth.v: export SYNTH_DONT_USE = $(TOP_DONT_USE)
$(TOP)/1_synth.v: export SYNTH_THREADS = $(THREADS)
$(TOP)/1_synth.v: export SYNTH_OUT := $(TOP)/synth
$(TOP)/1_synth.v: $(TOP)/synth.sum
	$(call synthesize,$(TOP)/synth.log)
	cp $(TOP)/synth/synth.v $@

# Floorplan: outline, slices, pins, rows and taps
$(TOP)/floorplan.sum: $(TOP)/1_synth.v $(TOP_SLICE_LEF) $(TOP_SDC_FILES) $(TOP_CONFIG) $(TOP_READ) \
	flow/top/floorplan.tcl flow/top_pins.py FORCE
	$(content_sum)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sum
	$(call layout,flow/top/floorplan.tcl,$(TOP)/2_floorplan.log)

# Power grid
$(TOP)/power.sum: $(TOP)/2_floorplan.odb $(TOP_CONFIG) $(TOP_READ) flow/top/power.tcl FORCE
	$(content_sum)

$(TOP)/3_power.odb: $(TOP)/power.sum
	$(call layout,flow/top/power.tcl,$(TOP)/3_power.log)

# Bump feed points in the sign-off configuration, from the grid's M9 straps
.PHONY: top-bumps
top-bumps: $(TOP)/3_power.def flow/top_bumps.py
	$(PYTHON) flow/top_bumps.py --def $< --config signoff/opc_top.toml

# Scan flop swap
$(TOP)/scan.sum: $(TOP)/3_power.odb $(TOP_CONFIG) $(TOP_READ) flow/top/scan_swap.tcl FORCE
	$(content_sum)

$(TOP)/4_scan.odb: $(TOP)/scan.sum
	$(call layout,flow/top/scan_swap.tcl,$(TOP)/4_scan.log)

# Placement with scan stitching, timed with the slice's placed views
$(TOP)/place.sum: $(TOP)/4_scan.odb $(TOP_SLICE_LIB) $(TOP_SDC_FILES) $(TOP_CONFIG) $(TOP_READ) \
	flow/top/place.tcl flow/top/test_tree.tcl flow/top/fence.tcl flow/top/scan_inputs.tcl flow/top_scan.py \
	flow/scan_order.py FORCE
	$(content_sum)

$(TOP)/5_place.odb: $(TOP)/place.sum
	$(call layout,flow/top/place.tcl,$(TOP)/5_place.log)

$(TOP)/place.def: $(TOP)/5_place.odb

# ECO spare modules among the top's placed cells
$(TOP)/spares.sum: $(TOP)/5_place.odb $(TOP_CONFIG) $(TOP_READ) flow/top/spares.tcl flow/eco_spares.tcl \
	flow/spare_sites.py FORCE
	$(content_sum)

$(TOP)/5_spares.odb: $(TOP)/spares.sum
	$(call layout,flow/top/spares.tcl,$(TOP)/5_spares.log)

# Clock tree, then setup and hold repair at both corners and in each mode
TOP_REPAIR := flow/top/corners.tcl flow/top/repair.tcl flow/top/report.tcl flow/top/fence.tcl

$(TOP)/cts.sum: $(TOP)/5_spares.odb $(TOP_SLICE_LIB) $(TOP_SLICE_LIB:.lib=.clock) $(TOP_SLICE_LIB_FF) $(TOP_SDC_FILES) $(TOP_CONFIG) $(TOP_READ) \
	flow/top/cts.tcl flow/top/clock_trim.tcl flow/hold_recovery.tcl $(TOP_REPAIR) $(ROUTER_STEPS) FORCE
	$(content_sum)

$(TOP)/5_1_cts.odb: $(TOP)/cts.sum
	$(call layout,flow/top/cts.tcl,$(TOP)/5_1_cts.log)

# Global route, repaired on its wires
$(TOP)/grt.sum: $(TOP)/5_1_cts.odb $(TOP_CONFIG) $(TOP_READ) flow/top/global_route.tcl $(TOP_REPAIR) $(ROUTER_STEPS) FORCE
	$(content_sum)

$(TOP)/5_2_grt.odb: $(TOP)/grt.sum
	$(call layout,flow/top/global_route.tcl,$(TOP)/5_2_grt.log)

# Fill and detailed route
$(TOP)/route.sum: $(TOP)/5_2_grt.odb $(TOP_CONFIG) $(TOP_READ) flow/top/route.tcl FORCE
	$(content_sum)

$(TOP)/5_3_route.odb: $(TOP)/route.sum
	$(call layout,flow/top/route.tcl,$(TOP)/5_3_route.log)

# Routed ECO, each step in a session of one corner: the top's clock leaves
# brought to the slices' mean by flavour swaps at the slow corner, hold
# repair at the fast corner, the late endpoints at the slow corner, their
# surplus hold buffers taken out at the fast corner, hold repaired again on
# exact extraction for the ends that the removals left under the margin,
# then setup repair at the slow corner. The slow corner's list and the
# fast corner's removals run twice: each takes buffers greedily, so the
# first pass can leave a buffer that the slow corner refused only because
# of another that the fast corner then kept (hold22030 on wb_data[1266]
# in this run's second top build).
TOP_ECO := flow/top/eco_clock.tcl flow/top/clock_trim.tcl flow/hold_recovery.tcl flow/top/route_repair.tcl flow/top/eco_paths.tcl flow/top/eco.tcl flow/top/eco_setup.tcl

$(TOP)/eco.sum: $(TOP)/5_3_route.odb $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FF) $(TOP_SDC_FILES) $(TOP_CONFIG) $(TOP_READ) \
	$(TOP_ECO) $(ROUTER_STEPS) FORCE
	$(content_sum)

$(TOP)/5_4_eco.odb: $(TOP)/eco.sum
	$(call layout,flow/top/eco_clock.tcl,$(TOP)/5_4_eco_clock.log)
	REPAIR_FROM=5_4_eco_clock REPAIR_TO=5_4_repair REPAIR_EXACT=0 \
		$(call layout,flow/top/route_repair.tcl,$(TOP)/5_4_repair.log)
	ECO_FROM=5_4_repair $(call layout,flow/top/eco_paths.tcl,$(TOP)/5_4_eco_paths.log)
	ECO_FROM=5_4_repair ECO_TO=5_4_eco_hold $(call layout,flow/top/eco.tcl,$(TOP)/5_4_eco_hold.log)
	ECO_FROM=5_4_eco_hold $(call layout,flow/top/eco_paths.tcl,$(TOP)/5_4_eco_paths2.log)
	ECO_FROM=5_4_eco_hold ECO_TO=5_4_eco_hold2 $(call layout,flow/top/eco.tcl,$(TOP)/5_4_eco_hold2.log)
	REPAIR_FROM=5_4_eco_hold2 REPAIR_TO=5_4_eco_repair REPAIR_EXACT=1 \
		$(call layout,flow/top/route_repair.tcl,$(TOP)/5_4_eco_repair.log)
	$(call layout,flow/top/eco_setup.tcl,$(TOP)/5_4_eco.log)

# Final database, netlist and timing on extracted wires
$(TOP)/final.sum: $(TOP)/5_4_eco.odb $(TOP_CONFIG) $(TOP_READ) flow/top/finish.tcl flow/top/report.tcl $(ROUTER_STEPS) FORCE
	$(content_sum)

$(TOP)/6_final.odb: $(TOP)/final.sum
	$(call layout,flow/top/finish.tcl,$(TOP)/6_final.log)

$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb
	@test -f $@

# GDS: the final DEF streamed with the platform's layer map and merged with
# the slice's GDS and the cells' GDS. The slice's macros have no layout.
TOP_GDS_LIBS := $(TOP_SLICE_GDS) $(foreach vt,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

top-gds: $(TOP)/final.gds

$(TOP)/final.gds: $(TOP)/6_final.def $(TOP_SLICE_GDS) flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $< --tech $(KIT)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF) --gds $(TOP_GDS_LIBS) --allow-empty 'fake.*' \
		--out $@ > $(TOP)/gds.log 2>&1 || { tail -n 20 $(TOP)/gds.log; exit 1; }

# Hand-off views: abstract, netlist, and Liberty and parasitics for each
# corner, a session each. The views' constraints leave out the input
# drivers, which a timing model would count into every arc.
TOP_CORNERS := ss tt ff

top-views: $(TOP)/final.gds $(TOP)/opc_top.lef $(TOP)/opc_top.v \
	$(foreach corner,$(TOP_CORNERS),$(TOP)/opc_top_$(corner).lib $(TOP)/opc_top_$(corner).spef) \
	$(foreach mode,$(TOP_MODES),$(TOP)/opc_top_$(mode).sdc)

$(TOP)/views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP)/opc_top.lef: $(TOP)/6_final.odb flow/top/abstract.tcl $(TOP_CONFIG) $(TOP_READ)
	$(call layout,flow/top/abstract.tcl,$(TOP)/abstract.log)

$(TOP)/opc_top.v: $(TOP)/6_final.v
	cp $< $@

$(TOP)/opc_top_%.spef: $(TOP)/opc_top_%.lib
	@test -f $@

$(TOP)/opc_top_%.lib: $(TOP)/6_final.odb $(TOP)/views.sdc $(TOP_SDC_FILES) flow/top/timing_view.tcl \
	flow/clock_tree_path.py $(TOP_CONFIG) $(TOP_READ)
	VIEW_CORNER=$* $(call layout,flow/top/timing_view.tcl,$(TOP)/view_$*.log)

# The clock pin's reference counts every slice register at the slice's mean
# arrival of the same corner, which the slice's view session writes just
# before it finishes the Liberty. The Liberty is therefore order-only, or it
# would always look newer.
$(TOP)/opc_top_ss.lib: $(TOP_SLICE_LIB:.lib=.clock)
$(TOP)/opc_top_tt.lib: $(TOP_SLICE_LIB_TT:.lib=.clock)
$(TOP)/opc_top_ff.lib: $(TOP_SLICE_LIB_FF:.lib=.clock)

TOP_SLICE_CLOCKS := $(TOP_SLICE_LIB:.lib=.clock) $(TOP_SLICE_LIB_TT:.lib=.clock) $(TOP_SLICE_LIB_FF:.lib=.clock)

$(TOP_SLICE_CLOCKS): %.clock: | %.lib
	@test -f $@ || { echo "$@ is missing: remove $*.lib so that its session writes both"; exit 1; }

# Each sign-off mode timed on the final top at the slow and fast corners, a
# session each. The slow session also writes the mode's constraints with
# the port budgets resolved against the tree.
top-route-timing: $(foreach mode,$(TOP_MODES),$(foreach corner,ss ff,$(TOP)/6_final_$(mode)_$(corner).rpt))

$(TOP)/opc_top_%.sdc: $(TOP)/6_final_%_ss.rpt
	@test -f $@

$(TOP)/6_final_%.rpt: $(TOP)/6_final.odb $(TOP_SDC_FILES) flow/top/route_timing.tcl $(TOP_READ)
	TOP_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
		$(call layout,flow/top/route_timing.tcl,$(TOP)/route_timing_$*.log)

# Each sign-off mode timed on the placed top
.PHONY: top-timing
top-timing: $(foreach mode,$(TOP_MODES),$(TOP)/5_place_$(mode).rpt)

$(TOP)/5_place_%.rpt: $(TOP)/5_place.odb constraints/opc_top_%.sdc flow/top/timing.tcl $(TOP_READ)
	TOP_MODE=$* $(call layout,flow/top/timing.tcl,$(TOP)/timing_$*.log)

# Floorplan and scan targets on the placed top
.PHONY: top-check top-check-bad opc_top-check
top-check opc_top-check: $(TOP)/place.def
	$(PYTHON) flow/top_check.py --config $(TOP_CONFIG) --def $< --slice-lef $(TOP_SLICE_LEF)

# The check must refuse the placed top with a slice turned over, an operand
# pin moved to the west edge and a flop moved to the fabric clock in mid-chain.
# Synthesis names the core_ready flop by its kind, so the name is read first.
top-check-bad: $(TOP)/place.def
	flop=$$(grep -o 'core_ready\$$_[A-Z0-9_]*' $< | head -n 1); test -n "$$flop"; \
	pattern=$$(printf '%s' "$$flop" | sed 's/\$$/\\$$/'); \
	sed -e 's/^\(    - u_slice_3 opc_slice .*\) N ;/\1 FN ;/' \
	    -e '/^    - opd_a\[0\] /,/FIXED/s/FIXED ( [0-9]* \([0-9]*\) )/FIXED ( 96 \1 )/' \
	    -e "s/ ( $$pattern CLK )//" \
	    -e "s/^\(    - hclk ( PIN hclk )\)/\1 ( $$pattern CLK )/" $< > $(TOP)/check_bad.def
	! $(PYTHON) flow/top_check.py --config $(TOP_CONFIG) --def $(TOP)/check_bad.def \
		--slice-lef $(TOP_SLICE_LEF) > $(TOP)/check_bad.log
	grep -q 'u_slice_3 is FN' $(TOP)/check_bad.log
	grep -q 'opd_a\[0\] is on the west side' $(TOP)/check_bad.log
	grep -q 'changes clock at core_ready' $(TOP)/check_bad.log
	@echo "top check refuses the bad floorplan"

# Long-axis test paths and the grant path at SS, on the routed top
.PHONY: long-axis
long-axis: $(TOP)/long_axis.log
	grep -h '^ANPATH\|^ANCLK top' $^

$(TOP)/long_axis.log: $(TOP)/6_final.odb $(TOP)/opc_top_ss.spef flow/long_axis.tcl $(TOP_READ)
	AN_CORNER=ss AN_DB=$(TOP)/6_final.odb AN_SPEF=$(TOP)/opc_top_ss.spef $(call layout,flow/long_axis.tcl,$@.tmp)
	grep -q '^ANPATH all slack' $@.tmp || { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@
