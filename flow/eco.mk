# Revision 2 of the top: a functional change made in metal alone on the
# routed top of release 1.3. The base build is not touched: the patches in
# eco/ apply to copies of the RTL and the testbench, and each stage below
# reads the base top's routed database and writes into $(ECO).

ECO_CHANGE := ahb_error
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO)/opc_top
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_CHANGE)/*.patch))

ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_BENCH := $(ECO_SRC)/tb/opc_fault_pkg.sv $(ECO_SRC)/tb/opc_tb.sv

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_TOP)/1_synth.v

# Patched copies of the RTL and the testbench
$(ECO_SRC)/patch.sum: $(ECO_PATCHES) $(TOP_RTL) tb/opc_tb.sv tb/opc_fault_pkg.sv FORCE
	$(content_sum)

$(ECO_SRC)/applied: $(ECO_SRC)/patch.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO_RTL) $(ECO_BENCH): $(ECO_SRC)/applied
	@test -f $@

# Synthesis of the patched RTL, as for the base top. Its netlist is the
# revision's reference for the equivalence check.
$(ECO_TOP)/synth.sum: $(ECO_RTL) $(TOP_SDC_FILES) $(TOP_SLICE_LIB) tools/synth.tcl FORCE
	$(content_sum)

$(ECO_TOP)/1_synth.v: export SYNTH_TOP := opc_top
$(ECO_TOP)/1_synth.v: export SYNTH_RTL = $(ECO_RTL)
$(ECO_TOP)/1_synth.v: export SYNTH_INCLUDE := $(ECO_SRC)/rtl
$(ECO_TOP)/1_synth.v: export SYNTH_BLACKBOX := opc_slice
$(ECO_TOP)/1_synth.v: export SYNTH_SDC = $(TOP_SDC)
$(ECO_TOP)/1_synth.v: export SYNTH_LIBS = $(LIBS_SS)
$(ECO_TOP)/1_synth.v: export SYNTH_MACRO_LIBS = $(TOP_SLICE_LIB)
$(ECO_TOP)/1_synth.v: export SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF)
$(ECO_TOP)/1_synth.v: export SYNTH_RC = $(KIT_RC)
$(ECO_TOP)/1_synth.v: export SYNTH_DONT_USE = $(TOP_DONT_USE)
$(ECO_TOP)/1_synth.v: export SYNTH_THREADS = $(THREADS)
$(ECO_TOP)/1_synth.v: export SYNTH_OUT := $(ECO_TOP)/synth
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/synth.sum
	$(call synthesize,$(ECO_TOP)/synth.log)
	cp $(ECO_TOP)/synth/synth.v $@

# Changed endpoints and their cones, against release 1.3's routed netlist
ECO_BASE := $(TOP)
ECO_WORK := $(ECO_TOP)/eco
ECO_SCRIPTS := flow/eco/netlist.py flow/eco/cones.py flow/eco/spare_lib.py flow/eco/bind.py
ECO_SPARE_TYPES := INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO21x1_ASAP7_75t_R \
	AO22x1_ASAP7_75t_R AO32x1_ASAP7_75t_R
# Synthesis will not map without a buffer; bind.py refuses one in the result.
ECO_MAP_TYPES := $(ECO_SPARE_TYPES) BUFx2_ASAP7_75t_R

export ECO_OUT := $(ECO_TOP)
export ECO_BASE

.PHONY: eco eco-cones eco-map eco-bind eco-route

eco-cones: $(ECO_WORK)/cone.v
eco-map: $(ECO_WORK)/mapped.v
eco-bind: $(ECO_WORK)/patch.tcl
eco-route: $(ECO_TOP)/6_2_route.odb

$(ECO_WORK)/cone.v: $(ECO_TOP)/1_synth.v $(ECO_BASE)/6_final.v $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/cones.py --base $(ECO_BASE)/6_final.v --patched $(ECO_TOP)/1_synth.v \
		--libs $(LIBS_SS) --macro-lef opc_slice $(TOP_SLICE_LEF) --inserted 'scan_out*' \
		--out $(ECO_WORK) > $(ECO_WORK)/cones.log 2>&1 || { cat $(ECO_WORK)/cones.log; exit 1; }
	cat $(ECO_WORK)/cones.log

# The cones mapped afresh with the spare types alone
$(ECO_WORK)/spare_libs.done: $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	rm -rf $(ECO_WORK)/spare_libs
	$(PYTHON) flow/eco/spare_lib.py --libs $(LIBS_SS) --cells $(ECO_MAP_TYPES) --out $(ECO_WORK)/spare_libs
	touch $@

$(ECO_WORK)/mapped.v: $(ECO_WORK)/cone.v $(ECO_WORK)/spare_libs.done
	$(call map_cone,$(ECO_WORK),$(ECO_WORK)/map.log)

# Each mapped cell onto the nearest free spare of its type
$(ECO_WORK)/patch.tcl: $(ECO_WORK)/mapped.v $(ECO_BASE)/6_final.def $(ECO_SCRIPTS)
	$(PYTHON) flow/eco/bind.py --folder $(ECO_WORK) --routed $(ECO_BASE)/6_final.v --def $(ECO_BASE)/6_final.def \
		--libs $(LIBS_SS) --macro-lef opc_slice $(TOP_SLICE_LEF) > $(ECO_WORK)/bind.log 2>&1 \
		|| { cat $(ECO_WORK)/bind.log; exit 1; }
	cat $(ECO_WORK)/bind.log

# The patch wired into a copy of the routed top, dead gates cut and tied,
# and the changed nets' wires taken off
$(ECO_TOP)/6_1_rewire.odb: $(ECO_WORK)/patch.tcl $(ECO_BASE)/6_final.odb flow/eco/rewire.tcl flow/eco/patch.tcl \
	$(TOP_CONFIG) $(TOP_READ)
	$(call layout,flow/eco/patch.tcl,$(ECO_TOP)/6_1_rewire.log)

$(ECO_TOP)/6_1_rewire.def: $(ECO_TOP)/6_1_rewire.odb
	@test -f $@

# The changed nets routed alone in a scratch session, every other wire
# near them held as special wiring, then their wires laid into the patched
# database. A routing session on the whole database would reroute every net
# with wires above the patch's top layer.
$(ECO_WORK)/held.def: $(ECO_TOP)/6_1_rewire.def flow/eco/hold_wires.py
	$(PYTHON) flow/eco/hold_wires.py --def $< --changed $(ECO_WORK)/changed_nets.txt --tech-lef $(TECH_LEF) \
		--out $@ | tee $(ECO_WORK)/held.log

$(ECO_WORK)/held_routed.def: $(ECO_WORK)/held.def flow/eco/route_held.tcl flow/eco/config.tcl $(TOP_CONFIG) $(TOP_READ)
	$(call layout,flow/eco/route_held.tcl,$(ECO_WORK)/route_held.log)

$(ECO_WORK)/wires.tcl: $(ECO_WORK)/held_routed.def flow/eco/wire_tcl.py
	$(PYTHON) flow/eco/wire_tcl.py --def $< --changed $(ECO_WORK)/changed_nets.txt --out $@

$(ECO_TOP)/6_2_route.odb: $(ECO_WORK)/wires.tcl $(ECO_TOP)/6_1_rewire.odb flow/eco/lay_wires.tcl $(TOP_CONFIG) $(TOP_READ)
	$(call layout,flow/eco/lay_wires.tcl,$(ECO_TOP)/6_2_route.log)

# Nets rerouted and layers changed against the base
$(ECO_WORK)/rerouted.tsv: $(ECO_TOP)/6_2_route.odb flow/eco/wire_diff.py
	$(PYTHON) flow/eco/wire_diff.py --before $(ECO_BASE)/6_final.def --after $(ECO_TOP)/6_2_route.def \
		--tech-lef $(TECH_LEF) --out $@ | tee $(ECO_WORK)/rerouted.log

# Final database, netlist and the table of used spares. No cell is added,
# so the base's fill stands as it is.
$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_2_route.odb $(ECO_WORK)/rerouted.tsv flow/eco/finish.tcl $(TOP_CONFIG) $(TOP_READ) \
	$(ROUTER_STEPS)
	$(call layout,flow/eco/finish.tcl,$(ECO_TOP)/6_final.log)
	cp $(ECO_WORK)/eco_spares.tsv $(ECO_TOP)/eco_spares.tsv

$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/eco_spares.tsv: $(ECO_TOP)/6_final.odb
	@test -f $@

# GDS and hand-off views, by the base top's scripts on the ECO's database
$(ECO_TOP)/final.gds: $(ECO_TOP)/6_final.def $(TOP_SLICE_GDS) flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $< --tech $(KIT)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) $(TOP_SLICE_LEF) --gds $(TOP_GDS_LIBS) --allow-empty 'fake.*' \
		--out $@ > $(ECO_TOP)/gds.log 2>&1 || { tail -n 20 $(ECO_TOP)/gds.log; exit 1; }

$(ECO_TOP)/views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(ECO_TOP)/opc_top.lef: $(ECO_TOP)/6_final.odb flow/top/abstract.tcl $(TOP_CONFIG) $(TOP_READ)
	TOP_OUT=$(ECO_TOP) $(call layout,flow/top/abstract.tcl,$(ECO_TOP)/abstract.log)

$(ECO_TOP)/opc_top.v: $(ECO_TOP)/6_final.v
	cp $< $@

$(ECO_TOP)/opc_top_%.spef: $(ECO_TOP)/opc_top_%.lib
	@test -f $@

$(ECO_TOP)/opc_top_%.lib: $(ECO_TOP)/6_final.odb $(ECO_TOP)/views.sdc $(TOP_SDC_FILES) flow/top/timing_view.tcl \
	flow/clock_tree_path.py $(TOP_CONFIG) $(TOP_READ) | $(TOP_SLICE_CLOCKS)
	TOP_OUT=$(ECO_TOP) VIEW_CORNER=$* $(call layout,flow/top/timing_view.tcl,$(ECO_TOP)/view_$*.log)

$(ECO_TOP)/opc_top_%.sdc: $(ECO_TOP)/6_final_%_ss.rpt
	@test -f $@

$(ECO_TOP)/6_final_%.rpt: $(ECO_TOP)/6_final.odb $(TOP_SDC_FILES) flow/top/route_timing.tcl $(TOP_READ)
	TOP_OUT=$(ECO_TOP) TOP_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
		$(call layout,flow/top/route_timing.tcl,$(ECO_TOP)/route_timing_$*.log)

ECO_VIEWS := $(ECO_TOP)/final.gds $(ECO_TOP)/opc_top.lef $(ECO_TOP)/opc_top.v \
	$(foreach corner,$(TOP_CORNERS),$(ECO_TOP)/opc_top_$(corner).lib $(ECO_TOP)/opc_top_$(corner).spef) \
	$(foreach mode,$(TOP_MODES),$(ECO_TOP)/opc_top_$(mode).sdc)
ECO_TIMING := $(foreach mode,$(TOP_MODES),$(foreach corner,ss ff,$(ECO_TOP)/6_final_$(mode)_$(corner).rpt))

.PHONY: eco-final eco-views eco-timing
eco-final: $(ECO_TOP)/6_final.odb
eco-views: $(ECO_VIEWS)
eco-timing: $(ECO_TIMING)

# The revision's top: synthesis, patch, route, views and its own timing
eco: eco-src eco-synth eco-final eco-views eco-timing eco-paths $(ECO_WORK)/spares_left.tsv

# Slack of the new and changed paths and of the touched leaves' registers,
# on the ECO's top and, for comparison, on the base, a session a corner
ECO_PATH_TABLES := $(foreach level,eco base,$(foreach corner,ss ff,$(ECO_WORK)/paths_$(level)_$(corner).tsv))

.PHONY: eco-paths
eco-paths: $(ECO_WORK)/paths.tsv

$(ECO_WORK)/paths_%.tsv: $(ECO_TOP)/6_final.odb flow/eco/paths.tcl $(TOP_SDC_FILES) $(TOP_READ)
	ECO_PATHS_DB=$(if $(filter eco_%,$*),$(ECO_TOP),$(ECO_BASE)) ECO_PATHS_TABLE=$@ TOP_MODE=func \
	VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	ECO_PATHS_PINS="$$(if [ $(firstword $(subst _, ,$*)) = eco ]; then cat $(ECO_WORK)/paths.txt; \
		else grep -v eco_spare_ $(ECO_WORK)/paths.txt; fi)" \
	ECO_PATHS_LEAVES="$$(awk -F'\t' 'NR > 1 {print $$3}' $(ECO_WORK)/clock_leaves.tsv)" \
		$(call layout,flow/eco/paths.tcl,$(ECO_WORK)/paths_$*.log)

$(ECO_WORK)/paths.tsv: $(ECO_PATH_TABLES) flow/eco/path_table.py
	$(PYTHON) flow/eco/path_table.py --folder $(ECO_WORK) > $@
	cat $@

# Picture of the ECO's west end, its rerouted nets and used spares marked
ECO_PICTURE_AREA ?= 0 50 60 149.31
ECO_PICTURE_WIDTH ?= 1200

.PHONY: eco-picture
eco-picture: $(ECO_TOP)/6_final.def $(ECO_WORK)/rerouted.tsv flow/picture.tcl flow/eco/picture_eco.py
	@mkdir -p doc/img
	rm -f doc/img/opc_top_eco.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_TOP)/6_final.def PICTURE_PNG=doc/img/opc_top_eco.png \
		PICTURE_WIDTH=$(ECO_PICTURE_WIDTH) PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_CELLS_ONLY=1 \
		PICTURE_LEFS="$(TOP_SLICE_LEF)" $(OPENROAD) -no_splash -threads 1 -exit flow/picture.tcl \
		> $(ECO_TOP)/picture.log 2>&1
	test -s doc/img/opc_top_eco.png || { tail -n 20 $(ECO_TOP)/picture.log; exit 1; }
	$(PYTHON) flow/eco/picture_eco.py --def $(ECO_TOP)/6_final.def --png doc/img/opc_top_eco.png \
		--nets $(ECO_WORK)/rerouted.tsv --spares $(ECO_TOP)/eco_spares.tsv --area $(ECO_PICTURE_AREA)

# The rebuilt base against release 1.3's hand-off manifest. The GDS writer
# stamps the time of writing, so a GDS is compared again without its stamps.
BASE_MANIFEST := runs/excerpts/release_1.3/handoff_MANIFEST.tsv
BASE_UNSTAMPED := runs/excerpts/release_1.3/gds_unstamped.tsv

.PHONY: base-identity base-identity-bad
base-identity: $(SLICE)/final.gds $(HANDOFF_SLICE) $(TOP)/final.gds $(HANDOFF_TOP) flow/base_identity.py
	$(PYTHON) flow/base_identity.py --manifest $(BASE_MANIFEST) --unstamped $(BASE_UNSTAMPED) --build $(BUILD) \
		--out $(BUILD)/base_identity.tsv

# The check must refuse a file whose digest differs, and pass a GDS that
# differs from the release's only in its time stamps.
base-identity-bad: $(SLICE)/final.gds flow/base_identity.py
	rm -rf $(BUILD)/base_identity_bad && mkdir -p $(BUILD)/base_identity_bad/opc_slice
	head -n 1 $(BASE_MANIFEST) > $(BUILD)/base_identity_bad/manifest.tsv
	grep '^opc_slice/opc_slice.lef' $(BASE_MANIFEST) | sed 's/\t[0-9a-f]\{64\}\t/\t0000000000000000000000000000000000000000000000000000000000000000\t/' \
		>> $(BUILD)/base_identity_bad/manifest.tsv
	cp $(SLICE)/opc_slice.lef $(BUILD)/base_identity_bad/opc_slice/
	! $(PYTHON) flow/base_identity.py --manifest $(BUILD)/base_identity_bad/manifest.tsv --build $(BUILD)/base_identity_bad \
		--out $(BUILD)/base_identity_bad/digest.tsv > $(BUILD)/base_identity_bad/digest.log
	grep -q 'opc_slice/opc_slice.lef	differs' $(BUILD)/base_identity_bad/digest.tsv
	head -n 1 $(BASE_MANIFEST) > $(BUILD)/base_identity_bad/manifest.tsv
	grep '^opc_slice/opc_slice.gds' $(BASE_MANIFEST) >> $(BUILD)/base_identity_bad/manifest.tsv
	$(PYTHON) -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[10:12] = b'\x07\xd0'; \
		open(sys.argv[2], 'wb').write(data)" $(SLICE)/final.gds $(BUILD)/base_identity_bad/opc_slice/final.gds
	$(PYTHON) flow/base_identity.py --manifest $(BUILD)/base_identity_bad/manifest.tsv --build $(BUILD)/base_identity_bad \
		--unstamped $(BASE_UNSTAMPED) --out $(BUILD)/base_identity_bad/stamp.tsv > $(BUILD)/base_identity_bad/stamp.log
	grep -q 'equal but for the GDS time stamps' $(BUILD)/base_identity_bad/stamp.tsv
	@echo "base identity refuses a changed file and passes a GDS restamped"

# Long-axis test paths and the grant path at SS, on each routed top
.PHONY: long-axis
long-axis: $(TOP)/long_axis.log $(ECO_TOP)/long_axis.log
	grep -h '^ANPATH\|^ANCLK top' $^

$(TOP)/long_axis.log $(ECO_TOP)/long_axis.log: %/long_axis.log: %/6_final.odb %/opc_top_ss.spef flow/long_axis.tcl $(TOP_READ)
	AN_CORNER=ss AN_DB=$*/6_final.odb AN_SPEF=$*/opc_top_ss.spef $(call layout,flow/long_axis.tcl,$@.tmp)
	grep -q '^ANPATH all slack' $@.tmp || { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

# Spares left free after the ECO, and each register's distance to them
$(ECO_WORK)/spares_left.tsv: $(ECO_TOP)/6_final.def $(ECO_TOP)/eco_spares.tsv flow/eco/spares_left.py
	$(PYTHON) flow/eco/spares_left.py --def $< --used $(ECO_TOP)/eco_spares.tsv --out $@
