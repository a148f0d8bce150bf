# The project's own checks of what sign-off does not measure, on the latest
# layout of each level: routed where it exists, else placed

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_SECONDS ?= 1800

include tools/sim.mk

latest_def = $(firstword $(wildcard $(BUILD)/$(1)/6_final.def) $(BUILD)/$(1)/place.def)
SLICE_DEF := $(call latest_def,opc_slice)
TOP_DEF := $(call latest_def,opc_top)

# A routed level brings its own netlist and extracted parasitics, one file a
# corner (ss, ff, tt); a placed one gets a netlist written here and
# parasitics estimated from its placement.
routed = $(wildcard $(BUILD)/$(1)/6_final.def)
level_spef = $(strip $(if $(call routed,$(1)),$(firstword $(wildcard $(BUILD)/$(1)/$(1)_$(2).spef \
	$(BUILD)/$(1)/6_final_$(2).spef $(BUILD)/$(1)/6_final.spef) $(BUILD)/$(1)/$(1)_$(2).spef), \
	$(CHECKS)/$(1)/estimated.spef))

# Every flavour's cells, so that a layout with SLVT still reads
CHECK_CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SLICE_LEF := $(SLICE)/opc_slice.lef
CHECK_CELL_LIBS := $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))

# Each check on each level, run one by one by own-checks, and the bad cases
OWN_CHECKS := scan-flush-opc_slice scan-flush-opc_top xprop-rtl xprop-synth xprop-netlist flat-timing \
	clock-reference slvt-opc_slice slvt-opc_top chains-opc_slice chains-opc_top utilization-opc_slice \
	shift-power-opc_slice shift-power-opc_top openroad-commands port-hold-buffers slice-hold-buffers \
	eco-spares-opc_slice eco-spares-opc_top
OWN_CHECKS_BAD := scan-flush-bad xprop-bad flat-timing-bad clock-reference-bad slvt-bad chains-bad utilization-bad \
	shift-power-bad own-check-bad openroad-commands-bad port-hold-buffers-bad slice-hold-buffers-bad eco-spares-bad

.PHONY: openroad-commands openroad-commands-bad port-hold-buffers port-hold-buffers-bad slice-hold-buffers \
	slice-hold-buffers-bad own-checks own-checks-bad own-check-names own-check-bad-names slvt-case-miss slvt-case-missing $(OWN_CHECKS) $(OWN_CHECKS_BAD) \
	scan-flush xprop slvt chains utilization shift-power eco-spares

# A miss of a check whose key signoff/pending lists leaves it open, not
# failed. A check that can't run fails either way.
OWN_CHECK_SECONDS ?= 3600

own-checks:
	@status=0; $(PYTHON) tests/checks/own_check.py --make "$(MAKE_COMMAND)" --seconds $(OWN_CHECK_SECONDS) \
		--logs $(CHECKS)/logs $(OWN_CHECKS) || status=$$?; \
	test $$status -eq 0 -o $$status -eq 3

own-checks-bad:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS_BAD); do \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "failed: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The lists, for CI to run each as a step of its own
own-check-names:
	@echo $(OWN_CHECKS)

own-check-bad-names:
	@echo $(OWN_CHECKS_BAD)

# The runner must keep a listed miss open, and fail a miss that is not
# listed and a listed check that can't run.
slvt-case-miss:
	@$(PYTHON) tests/checks/slvt_share.py --level slvt_case --def tests/cases/slvt_bad/bad.def

slvt-case-missing:
	@$(PYTHON) tests/checks/slvt_share.py --level slvt_case --def tests/cases/own_check_bad/missing.def

own_check_case = $(PYTHON) tests/checks/own_check.py --make "$(MAKE_COMMAND)" --logs $(CHECKS)/own_check_bad \
	--pending tests/cases/own_check_bad/$(1) $(2) > $(CHECKS)/own_check_bad/$(2)_$(1).log; test $$? -eq $(3)

own-check-bad:
	@mkdir -p $(CHECKS)/own_check_bad
	@$(call own_check_case,pending,slvt-case-miss,3)
	@$(call own_check_case,empty,slvt-case-miss,1)
	@$(call own_check_case,pending,slvt-case-missing,2)
	@grep -q 'CANNOT RUN' $(CHECKS)/own_check_bad/slvt-case-missing_pending.log
	@echo "own check runner keeps the listed miss open and fails the unlisted miss and the listed check that can't run"

# The layout scripts and constraints outside tools/ hold OpenROAD's commands
# and options only, as OpenROAD's help lists them; the bad case holds the
# routed repair, extraction and check as release 1.0 wrote them.
OPENROAD_COMMANDS_BAD := tests/cases/openroad_commands_bad

openroad-commands:
	@$(PYTHON) tests/checks/openroad_commands.py --exclude $(OPENROAD_COMMANDS_BAD)

openroad-commands-bad:
	@mkdir -p $(CHECKS)
	@! $(PYTHON) tests/checks/openroad_commands.py --root $(OPENROAD_COMMANDS_BAD) > $(CHECKS)/openroad_commands_bad.log
	@grep -q 'repair_routed_timing: not an OpenROAD command' $(CHECKS)/openroad_commands_bad.log
	@grep -q 'extract_parasitics -for_timing' $(CHECKS)/openroad_commands_bad.log
	@echo "OpenROAD command check fails on the router's own command and options"

# Hold buffers behind the top's input ports: none may be one that hold could
# do without, with the flow's hold margin kept in every mode at the slow and
# fast corners. Top-level timing with the slices' views, one session each.
PORT_HOLD := $(CHECKS)/port_hold
PORT_HOLD_MARGIN := $(shell sed -n 's/^set hold_margin //p' $(TOP_CONFIG))
PORT_HOLD_MODES := func shift capture bist tap

# $(call port_hold_session,MODE,ss|ff[,LEVEL_FOLDER,OUT_FOLDER])
port_hold_session = HOLD_LEFS="$(TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF)" \
	HOLD_LIBS="$(if $(filter ss,$(2)),$(LIBS_SS),$(LIBS_FF)) $(if $(filter ss,$(2)),$(TOP_SLICE_LIB),$(TOP_SLICE_LIB_FF))" \
	HOLD_DEF=$(or $(3),$(TOP))/6_final.def HOLD_SDC=constraints/opc_top_$(1).sdc HOLD_SPEF=$(or $(3),$(TOP))/opc_top_$(2).spef \
	HOLD_OUT=$(or $(4),$(PORT_HOLD))/$(1)_$(2).tsv \
	timeout $(CHECK_SECONDS) $(call layout,tests/checks/port_hold_buffers.tcl,$(or $(4),$(PORT_HOLD))/$(1)_$(2).log)

port-hold-buffers: THREADS = $(CHECK_THREADS)
port-hold-buffers:
	@test -f $(TOP)/6_final.def || { echo "CANNOT RUN: the top is not routed"; exit 2; }
	@test -n "$(PORT_HOLD_MARGIN)" || { echo "CANNOT RUN: no hold margin in $(TOP_CONFIG)"; exit 2; }
	@rm -rf $(PORT_HOLD) && mkdir -p $(PORT_HOLD)
	@$(foreach mode,$(PORT_HOLD_MODES),$(foreach corner,ss ff,$(call port_hold_session,$(mode),$(corner)) || exit 2;))
	@$(PYTHON) tests/checks/port_hold_buffers.py --margin $(PORT_HOLD_MARGIN) $(PORT_HOLD)/*.tsv

# Release 1.0's tables for three ports that could each lose a buffer
port-hold-buffers-bad:
	@mkdir -p $(CHECKS)
	@$(PYTHON) tests/checks/port_hold_buffers.py --margin $(PORT_HOLD_MARGIN) tests/cases/port_hold_bad/*.tsv \
		> $(CHECKS)/port_hold_bad.log; test $$? -eq 1
	@grep -q '3 input ports could lose a hold buffer' $(CHECKS)/port_hold_bad.log
	@echo "port hold-buffer check fails on release 1.0's tables: $$(grep 'could lose' $(CHECKS)/port_hold_bad.log)"

# Hold buffers of the routed slice: none may be one that hold could do
# without, with the slice's hold margin kept in every mode at the slow and
# fast corners, one session each
SLICE_HOLD := $(CHECKS)/slice_hold
SLICE_HOLD_MARGIN := $(shell sed -n 's/^set hold_margin //p' $(SLICE_CONFIG))
SLICE_HOLD_MODES := func shift capture bist
# SLICE_HOLD_PATHS=1 also writes each buffer's worst hold path, which
# flow/buffer_accounting.py reads

slice_hold_session = HOLD_LEFS="$(TECH_LEF) $(CHECK_CELL_LEFS) $(MACRO_LEFS)" \
	HOLD_LIBS="$(if $(filter ss,$(2)),$(LIBS_SS),$(LIBS_FF)) $(MACRO_LIBS)" \
	HOLD_DEF=$(SLICE)/6_final.def HOLD_SDC=constraints/opc_slice_$(1).sdc HOLD_SPEF=$(SLICE)/opc_slice_$(2).spef \
	HOLD_OUT=$(SLICE_HOLD)/$(1)_$(2).tsv HOLD_PATHS=$(if $(SLICE_HOLD_PATHS),$(SLICE_HOLD)/$(1)_$(2).paths) \
	timeout $(CHECK_SECONDS) $(call layout,tests/checks/slice_hold_buffers.tcl,$(SLICE_HOLD)/$(1)_$(2).log)

slice-hold-buffers: THREADS = $(CHECK_THREADS)
slice-hold-buffers:
	@test -f $(SLICE)/6_final.def || { echo "CANNOT RUN: the slice is not routed"; exit 2; }
	@test -n "$(SLICE_HOLD_MARGIN)" || { echo "CANNOT RUN: no hold margin in $(SLICE_CONFIG)"; exit 2; }
	@rm -rf $(SLICE_HOLD) && mkdir -p $(SLICE_HOLD)
	@$(foreach mode,$(SLICE_HOLD_MODES),$(foreach corner,ss ff,start=$$(date +%s%N); \
		( $(call slice_hold_session,$(mode),$(corner)) ) || { echo "CANNOT RUN: session $(mode)_$(corner) failed"; exit 2; }; \
		echo "slice hold buffers: session $(mode)_$(corner) $$(( ($$(date +%s%N) - start) / 1000000 )) ms";))
	@$(PYTHON) tests/checks/slice_hold_buffers.py --margin $(SLICE_HOLD_MARGIN) --modes $(SLICE_HOLD_MODES) \
		--corners ss ff -- $(SLICE_HOLD)/*.tsv

# Five buffers of release 1.1's slice, three of which could each go, and a
# table with a line cut short, which must not be judged
SLICE_HOLD_BAD := $(CHECKS)/slice_hold_bad

slice-hold-buffers-bad:
	@rm -rf $(SLICE_HOLD_BAD) && mkdir -p $(SLICE_HOLD_BAD)/cut
	@$(PYTHON) tests/checks/slice_hold_buffers.py --margin $(SLICE_HOLD_MARGIN) --modes $(SLICE_HOLD_MODES) \
		--corners ss ff -- tests/cases/slice_hold_bad/*.tsv > $(SLICE_HOLD_BAD)/verdict.log; test $$? -eq 1
	@grep -q '3 of 5 hold buffers could each go' $(SLICE_HOLD_BAD)/verdict.log
	@cp tests/cases/slice_hold_bad/*.tsv $(SLICE_HOLD_BAD)/cut
	@sed -i '3s/\t[^\t]*$$//' $(SLICE_HOLD_BAD)/cut/shift_ff.tsv
	@$(PYTHON) tests/checks/slice_hold_buffers.py --margin $(SLICE_HOLD_MARGIN) --modes $(SLICE_HOLD_MODES) \
		--corners ss ff -- $(SLICE_HOLD_BAD)/cut/*.tsv > $(SLICE_HOLD_BAD)/cut.log; test $$? -eq 2
	@grep -q 'CANNOT RUN .*shift_ff.tsv:3: unparsed line' $(SLICE_HOLD_BAD)/cut.log
	@echo "slice hold-buffer check fails on release 1.1's buffers: $$(grep 'could each go' $(SLICE_HOLD_BAD)/verdict.log)"

# Netlists of the layouts, and cell models from Liberty. The layouts are
# read as they stand and never rebuilt from here, so a placed level's
# netlist is written again only when its layout is newer.
$(CHECKS)/opc_slice/netlist.v $(CHECKS)/opc_top/netlist.v: THREADS = $(CHECK_THREADS)

# A routed level's netlist without its taps, fill and decaps, which have no
# simulation model. It is replaced only when its content changes.
PHYSICAL_ONLY := (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*
logic_only = sed -E '/^ *$(PHYSICAL_ONLY) [^ ]+ \(\);$$/d' $(1) > $(2).new \
	&& { ! grep -qE '^ *$(PHYSICAL_ONLY) ' $(2).new || { echo "CANNOT RUN: $(1) has a connected physical cell"; exit 1; }; } \
	&& { cmp -s $(2).new $(2) && rm $(2).new || mv $(2).new $(2); }

$(CHECKS)/opc_slice/netlist.v: tests/checks/write_netlist.tcl FORCE
	@mkdir -p $(@D)
	@if [ -n "$(call routed,opc_slice)" ]; then $(call logic_only,$(SLICE)/6_final.v,$@); \
	elif [ ! -f $@ ] || [ ! $(SLICE_DEF) -ot $@ ] || [ $< -nt $@ ]; then \
		NETLIST_DEF=$(SLICE_DEF) NETLIST_OUT=$@ NETLIST_LEFS="$(TECH_LEF) $(CHECK_CELL_LEFS) $(MACRO_LEFS)" \
		NETLIST_LIBS="$(LIBS_SS) $(MACRO_LIBS)" NETLIST_SPEF=$(@D)/estimated.spef \
		timeout $(CHECK_SECONDS) $(call layout,$<,$(@D)/netlist.log); fi

$(CHECKS)/opc_top/netlist.v: tests/checks/write_netlist.tcl FORCE
	@mkdir -p $(@D)
	@if [ -n "$(call routed,opc_top)" ]; then $(call logic_only,$(TOP)/6_final.v,$@); \
	elif [ ! -f $@ ] || [ ! $(TOP_DEF) -ot $@ ] || [ $< -nt $@ ]; then \
		NETLIST_DEF=$(TOP_DEF) NETLIST_OUT=$@ NETLIST_LEFS="$(TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF)" \
		NETLIST_LIBS="$(LIBS_SS) $(TOP_SLICE_LIB)" NETLIST_SPEF=$(@D)/estimated.spef \
		timeout $(CHECK_SECONDS) $(call layout,$<,$(@D)/netlist.log); fi

$(CHECKS)/cells/cells.v: tests/checks/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) tests/checks/cell_models.py --libs $(CHECK_CELL_LIBS) --out $@

# Four-state run from reset: no control output of the top may be unknown
XPROP_FILES := tb/opc_fault_pkg.sv models/fakeregfile_128x64.sv models/fakeram_256x64.sv

xprop: xprop-rtl xprop-synth xprop-netlist

xprop-rtl:
	@mkdir -p $(CHECKS)/xprop
	@printf '%s\n' $(XPROP_FILES) models/ICGx1_ASAP7_75t_R.sv $(TOP_RTL) tests/checks/opc_xprop_tb.sv \
		> $(CHECKS)/xprop/rtl.f
	@$(call four_state_run,$(CHECKS)/xprop/rtl.f,opc_xprop_tb,$(CHECKS)/xprop/rtl.log,$(CHECK_SECONDS)); \
	$(PYTHON) tests/checks/sim_verdict.py --log $(CHECKS)/xprop/rtl.log --status $$? --prefix XPROP \
		--name "xprop opc_top rtl"

xprop-netlist: $(CHECKS)/opc_top/netlist.v $(CHECKS)/opc_slice/netlist.v $(CHECKS)/cells/cells.v
	@mkdir -p $(CHECKS)/xprop
	@printf '%s\n' $(XPROP_FILES) rtl/opc_pkg.sv $(CHECKS)/cells/cells.v $(CHECKS)/opc_slice/netlist.v \
		$(CHECKS)/opc_top/netlist.v tests/checks/opc_xprop_tb.sv > $(CHECKS)/xprop/netlist.f
	@$(call four_state_run,$(CHECKS)/xprop/netlist.f,opc_xprop_tb,$(CHECKS)/xprop/netlist.log,$(CHECK_SECONDS)); \
	$(PYTHON) tests/checks/sim_verdict.py --log $(CHECKS)/xprop/netlist.log --status $$? --prefix XPROP \
		--name "xprop opc_top netlist ($(notdir $(TOP_DEF)))"

xprop-synth: $(CHECKS)/cells/cells.v
	@mkdir -p $(CHECKS)/xprop
	@printf '%s\n' $(XPROP_FILES) rtl/opc_pkg.sv $(CHECKS)/cells/cells.v $(SLICE)/1_synth.v $(TOP)/1_synth.v \
		tests/checks/opc_xprop_tb.sv > $(CHECKS)/xprop/synth.f
	@$(call four_state_run,$(CHECKS)/xprop/synth.f,opc_xprop_tb,$(CHECKS)/xprop/synth.log,$(CHECK_SECONDS)); \
	$(PYTHON) tests/checks/sim_verdict.py --log $(CHECKS)/xprop/synth.log --status $$? --prefix XPROP \
		--name "xprop opc_top synthesized netlist"

# The bad case takes the reset off the AHB-Lite response flag in a copy of the RTL.
xprop-bad:
	@rm -rf $(CHECKS)/xprop_bad
	@mkdir -p $(CHECKS)/xprop_bad
	@cp -r rtl $(CHECKS)/xprop_bad/rtl
	@patch -s -d $(CHECKS)/xprop_bad -p1 < tests/cases/xprop_bad/response_without_reset.patch
	@printf '%s\n' $(XPROP_FILES) models/ICGx1_ASAP7_75t_R.sv $(addprefix $(CHECKS)/xprop_bad/,$(TOP_RTL)) \
		tests/checks/opc_xprop_tb.sv > $(CHECKS)/xprop_bad/rtl.f
	@$(call four_state_run,$(CHECKS)/xprop_bad/rtl.f,opc_xprop_tb,$(CHECKS)/xprop_bad/rtl.log,$(CHECK_SECONDS)); \
	$(PYTHON) tests/checks/sim_verdict.py --log $(CHECKS)/xprop_bad/rtl.log --status $$? --prefix XPROP \
		--name "xprop bad case" > $(CHECKS)/xprop_bad/verdict.log; test $$? -eq 1
	@grep -q 'ahb_hresp unknown' $(CHECKS)/xprop_bad/verdict.log
	@echo "xprop check refuses the bad case: $$(grep 'ahb_hresp unknown' $(CHECKS)/xprop_bad/verdict.log)"

# SLVT share of each level
slvt: slvt-opc_slice slvt-opc_top

slvt-opc_slice:
	@$(PYTHON) tests/checks/slvt_share.py --level opc_slice --def $(SLICE_DEF)

slvt-opc_top:
	@$(PYTHON) tests/checks/slvt_share.py --level opc_top --def $(TOP_DEF)

slvt-bad:
	@mkdir -p $(CHECKS)
	@$(PYTHON) tests/checks/slvt_share.py --level slvt_bad --def tests/cases/slvt_bad/bad.def \
		> $(CHECKS)/slvt_bad.log; test $$? -eq 1
	@grep -q 'slvt_share 40.00% .*: MISS' $(CHECKS)/slvt_bad.log
	@echo "slvt check refuses the bad case: $$(cat $(CHECKS)/slvt_bad.log)"

# Scan chains as wired: balance, lockup latches, stitching length
chains: chains-opc_slice chains-opc_top

chains-opc_slice:
	@$(PYTHON) tests/checks/scan_chains.py --level opc_slice --def $(SLICE_DEF) \
		--lef $(CHECK_CELL_LEFS) $(MACRO_LEFS) --chains 4

chains-opc_top:
	@$(PYTHON) tests/checks/scan_chains.py --level opc_top --def $(TOP_DEF) \
		--lef $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF) --chains 8 --block-chains 4 \
		--blocks $(foreach slice,0 1 2 3 4 5 6 7,u_slice_$(slice))

# The bad case has a short chain, a clock change without a lockup latch and
# nothing but stitching.
chains-bad:
	@mkdir -p $(CHECKS)
	@$(PYTHON) tests/checks/scan_chains.py --level chains_bad --def tests/cases/chains_bad/bad.def \
		--lef $(CHECK_CELL_LEFS) --chains 2 > $(CHECKS)/chains_bad.log; test $$? -eq 1
	@grep -q 'chain 1 2 flops, 33.33% under the longest .*: MISS' $(CHECKS)/chains_bad.log
	@grep -q 'without a lockup latch: MISS' $(CHECKS)/chains_bad.log
	@grep -q 'stitching .*: MISS' $(CHECKS)/chains_bad.log
	@echo "chains check refuses the bad case:"; grep MISS $(CHECKS)/chains_bad.log

# Utilization and plain channels of the slice
utilization: utilization-opc_slice

utilization-opc_slice:
	@$(PYTHON) tests/checks/slice_utilization.py --level opc_slice --config $(SLICE_CONFIG) \
		--def $(SLICE_DEF) --lef $(CHECK_CELL_LEFS) $(MACRO_LEFS)

utilization-bad:
	@mkdir -p $(CHECKS)
	@$(PYTHON) tests/checks/slice_utilization.py --level utilization_bad \
		--config tests/cases/utilization_bad/config.tcl --def tests/cases/utilization_bad/bad.def \
		--lef $(CHECK_CELL_LEFS) $(MACRO_LEFS) > $(CHECKS)/utilization_bad.log; test $$? -eq 1
	@grep -q 'utilization 27.92% .*: MISS' $(CHECKS)/utilization_bad.log
	@grep -q 'channel 19.72 um plain between east_macro and west_macro .*: MISS' $(CHECKS)/utilization_bad.log
	@echo "utilization check refuses the bad case:"; grep MISS $(CHECKS)/utilization_bad.log

# Scan flush through every chain of each level's netlist. At the top the
# slices' netlists sit inside, so their chains run through the top's ports.
SCAN_FLUSH := $(CHECKS)/scan_flush
SCAN_FLUSH_MODELS := tb/opc_fault_pkg.sv $(CHECKS)/cells/cells.v models/fakeregfile_128x64.sv \
	models/fakeram_256x64.sv

scan-flush: scan-flush-opc_slice scan-flush-opc_top

scan-flush-opc_slice: $(CHECKS)/opc_slice/netlist.v $(CHECKS)/cells/cells.v
	@mkdir -p $(SCAN_FLUSH)
	@$(PYTHON) tests/checks/scan_flush_bench.py --module opc_slice --chains $(SLICE)/scan_chains.tsv \
		--clocks clk --vcd $(SCAN_FLUSH)/opc_slice.vcd --out $(SCAN_FLUSH)/opc_slice_tb.sv
	@printf '%s\n' $(SCAN_FLUSH_MODELS) $(CHECKS)/opc_slice/netlist.v $(SCAN_FLUSH)/opc_slice_tb.sv \
		> $(SCAN_FLUSH)/opc_slice.f
	@$(call four_state_run,$(SCAN_FLUSH)/opc_slice.f,scan_flush_tb,$(SCAN_FLUSH)/opc_slice.log,$(CHECK_SECONDS)); \
	$(PYTHON) tests/checks/sim_verdict.py --log $(SCAN_FLUSH)/opc_slice.log --status $$? --prefix SCAN \
		--name "scan flush opc_slice ($(notdir $(SLICE_DEF)))"

scan-flush-opc_top: $(CHECKS)/opc_top/netlist.v $(CHECKS)/opc_slice/netlist.v $(CHECKS)/cells/cells.v
	@mkdir -p $(SCAN_FLUSH)
	@$(PYTHON) tests/checks/scan_flush_bench.py --module opc_top --chains $(TOP)/scan_chains.tsv \
		--block-chains $(SLICE)/scan_chains.tsv --blocks 8 --clocks clk hclk \
		--vcd $(SCAN_FLUSH)/opc_top.vcd --out $(SCAN_FLUSH)/opc_top_tb.sv
	@printf '%s\n' $(SCAN_FLUSH_MODELS) $(CHECKS)/opc_slice/netlist.v $(CHECKS)/opc_top/netlist.v \
		$(SCAN_FLUSH)/opc_top_tb.sv > $(SCAN_FLUSH)/opc_top.f
	@$(call four_state_run,$(SCAN_FLUSH)/opc_top.f,scan_flush_tb,$(SCAN_FLUSH)/opc_top.log,$(CHECK_SECONDS)); \
	$(PYTHON) tests/checks/sim_verdict.py --log $(SCAN_FLUSH)/opc_top.log --status $$? --prefix SCAN \
		--name "scan flush opc_top ($(notdir $(TOP_DEF)) with $(notdir $(SLICE_DEF)))"

# The bad case's stitching skips a flop that its chain table lists.
scan-flush-bad: $(CHECKS)/cells/cells.v
	@mkdir -p $(CHECKS)/scan-flush_bad
	@$(PYTHON) tests/checks/scan_flush_bench.py --module scan_bad --chains tests/cases/scan-flush_bad/scan_chains.tsv \
		--clocks clk --vcd $(CHECKS)/scan-flush_bad/bad.vcd --out $(CHECKS)/scan-flush_bad/tb.sv
	@printf '%s\n' $(CHECKS)/cells/cells.v tests/cases/scan-flush_bad/scan_bad.v $(CHECKS)/scan-flush_bad/tb.sv \
		> $(CHECKS)/scan-flush_bad/bad.f
	@$(call four_state_run,$(CHECKS)/scan-flush_bad/bad.f,scan_flush_tb,$(CHECKS)/scan-flush_bad/bad.log,600); \
	$(PYTHON) tests/checks/sim_verdict.py --log $(CHECKS)/scan-flush_bad/bad.log --status $$? --prefix SCAN \
		--name "scan flush bad case" > $(CHECKS)/scan-flush_bad/verdict.log; test $$? -eq 1
	@grep -Eq 'chain 0 length 3: [0-9]+ bits compared, [1-9][0-9]* wrong' $(CHECKS)/scan-flush_bad/verdict.log
	@echo "scan flush check refuses the bad case: $$(grep 'chain 0' $(CHECKS)/scan-flush_bad/verdict.log)"

# Flat timing of the top with every slice's netlist inside, each mode at
# the slow and fast corners, one session each
FLAT := $(CHECKS)/flat_timing
FLAT_MODES := func shift capture bist tap
# Clocks are propagated once the top is routed. Before that, with routed
# slices, each slice register takes its own tree's arrival and the top's
# registers the slices' mean (see the session script).
FLAT_CLOCKS := $(if $(call routed,opc_top),propagated,$(if $(call routed,opc_slice),slices,ideal))
FLAT_CLOCKS_NOTE := $(if $(filter slices,$(FLAT_CLOCKS)),of the slices' trees with the top's at their mean,$(FLAT_CLOCKS))
FLAT_PARASITICS := top $(if $(call routed,opc_top),extracted,estimated), \
	slices $(if $(call routed,opc_slice),extracted,estimated), clocks $(FLAT_CLOCKS_NOTE)

# $(call flat_env,ss|ff[,TOP_FOLDER,TOP_NETLIST,CLOCKS])
flat_env = FLAT_LIBS="$(if $(filter ss,$(1)),$(LIBS_SS),$(LIBS_FF)) $(MACRO_LIBS)" \
	FLAT_LEFS="$(TECH_LEF) $(CHECK_CELL_LEFS) $(MACRO_LEFS)" FLAT_SLICES="$(foreach slice,0 1 2 3 4 5 6 7,u_slice_$(slice))" \
	FLAT_TOP_NETLIST=$(or $(3),$(CHECKS)/opc_top/netlist.v) FLAT_SLICE_NETLIST=$(CHECKS)/opc_slice/netlist.v \
	FLAT_TOP_SPEF=$(if $(2),$(2)/opc_top_$(1).spef,$(call level_spef,opc_top,$(1))) \
	FLAT_SLICE_SPEF=$(call level_spef,opc_slice,$(1)) \
	FLAT_CLOCKS=$(or $(4),$(FLAT_CLOCKS)) FLAT_LATENCY=$(FLAT)/slice_arrival_$(1).tcl

# $(call flat_session,MODE,ss|ff,SDC[,LOG_FOLDER,TOP_FOLDER,TOP_NETLIST,CLOCKS])
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) $(call flat_env,$(2),$(5),$(6),$(7)) \
	timeout $(CHECK_SECONDS) $(call layout,tests/checks/flat_timing.tcl,$(or $(4),$(FLAT))/$(1)_$(2).log)

flat_arrivals = $(if $(filter slices,$(FLAT_CLOCKS)),$(foreach corner,ss ff,( $(call flat_env,$(corner)) \
	timeout $(CHECK_SECONDS) $(call layout,tests/checks/slice_latency.tcl,$(FLAT)/slice_arrival_$(corner).log) ) > /dev/null;))

# Port registers of both levels stay within 5% of the core period of the
# common mean clock arrival, once the top's tree exists
FLAT_SPREAD_LIMIT := 41.7
FLAT_SPREAD := $(if $(filter propagated,$(FLAT_CLOCKS)),--spread-limit $(FLAT_SPREAD_LIMIT))

flat-timing flat-timing-bad: THREADS = $(CHECK_THREADS)

flat-timing: $(CHECKS)/opc_top/netlist.v $(CHECKS)/opc_slice/netlist.v
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/*.log $(FLAT)/*.tcl
	@$(flat_arrivals) \
	for mode in $(FLAT_MODES); do \
		( $(call flat_session,$${mode},ss,constraints/opc_top_$${mode}.sdc) ) > /dev/null; \
		( $(call flat_session,$${mode},ff,constraints/opc_top_$${mode}.sdc) ) > /dev/null; \
	done; \
	$(PYTHON) tests/checks/flat_verdict.py --parasitics "$(FLAT_PARASITICS)" $(FLAT_SPREAD) \
		$(foreach mode,$(FLAT_MODES),$(FLAT)/$(mode)_ss.log $(FLAT)/$(mode)_ff.log)

# The bad case times the design with a core clock of 200 ps.
flat-timing-bad: $(CHECKS)/opc_top/netlist.v $(CHECKS)/opc_slice/netlist.v
	@mkdir -p $(FLAT) $(CHECKS)/flat-timing_bad
	@$(flat_arrivals) \
	( $(call flat_session,bad,ss,tests/cases/flat-timing_bad/opc_top_fast_clock.sdc) ) > /dev/null; \
	mv $(FLAT)/bad_ss.log $(CHECKS)/flat-timing_bad/bad_ss.log; \
	$(PYTHON) tests/checks/flat_verdict.py --parasitics "$(FLAT_PARASITICS)" \
		$(CHECKS)/flat-timing_bad/bad_ss.log > $(CHECKS)/flat-timing_bad/verdict.log; test $$? -eq 1
	@grep -Eq 'flat timing bad ss: setup -[0-9.]+ ps.*MISS' $(CHECKS)/flat-timing_bad/verdict.log
	@echo "flat timing check refuses the bad case: $$(cat $(CHECKS)/flat-timing_bad/verdict.log)"
	@$(PYTHON) tests/checks/flat_verdict.py --parasitics "a written log" --spread-limit $(FLAT_SPREAD_LIMIT) \
		tests/cases/flat-timing_bad/func_spread.log > $(CHECKS)/flat-timing_bad/spread.log; test $$? -eq 1
	@grep -Eq 'port registers within 96.0 ps .*MISS' $(CHECKS)/flat-timing_bad/spread.log
	@echo "flat clock check refuses the bad case: $$(tail -n 1 $(CHECKS)/flat-timing_bad/spread.log)"

# The top Liberty's clock reference against the flat check's common mean,
# read from the functional logs of the last flat-timing run. The two count
# the same registers on the same parasitics, and part only where the
# reference reaches a slice's registers through the slice's mean and its
# Liberty's slew table rather than through its tree. 3 ps is under a tenth
# of the 41.7 ps that the port registers may spread.
CLOCK_REFERENCE_LIMIT := 3.0
CLOCK_REFERENCE_CORNERS := ss ff

clock_reference = $(PYTHON) tests/checks/clock_reference.py --pin clk --limit $(CLOCK_REFERENCE_LIMIT) \
	$(foreach corner,$(CLOCK_REFERENCE_CORNERS),--corner $(corner) $(1)/opc_top_$(corner).lib \
		$(1)/opc_top_$(corner).clock $(2)/func_$(corner).log)

clock-reference:
	@$(call clock_reference,$(TOP),$(FLAT))

# The bad case's reference is 20 ps late at the slow corner against a
# written flat log, and a check without its flat logs must not run.
CLOCK_REFERENCE_BAD := $(CHECKS)/clock-reference_bad

clock-reference-bad:
	@rm -rf $(CLOCK_REFERENCE_BAD)
	@mkdir -p $(CLOCK_REFERENCE_BAD)/flat
	@cp tests/cases/clock-reference_bad/opc_top_* $(CLOCK_REFERENCE_BAD)
	@cp tests/cases/clock-reference_bad/func_* $(CLOCK_REFERENCE_BAD)/flat
	@$(call clock_reference,$(CLOCK_REFERENCE_BAD),$(CLOCK_REFERENCE_BAD)/flat) > $(CLOCK_REFERENCE_BAD)/verdict.log; \
		test $$? -eq 1
	@grep -q 'ss: max clock tree path of clk 500.00 ps, 509.70 ps .*flat common mean 489.70 ps, offset +20.00 ps .*: MISS' \
		$(CLOCK_REFERENCE_BAD)/verdict.log
	@grep -q 'ff: max clock tree path of clk 301.20 ps, .*offset +1.00 ps .*: pass' $(CLOCK_REFERENCE_BAD)/verdict.log
	@$(call clock_reference,$(CLOCK_REFERENCE_BAD),$(CLOCK_REFERENCE_BAD)/none) > $(CLOCK_REFERENCE_BAD)/missing.log; \
		test $$? -eq 2
	@grep -q 'CANNOT RUN' $(CLOCK_REFERENCE_BAD)/missing.log
	@echo "clock reference check refuses the bad case:"; grep MISS $(CLOCK_REFERENCE_BAD)/verdict.log

# Scan shift power against the FP64 and special-function phases of the
# workload, both from netlist runs, at the typical corner as sign-off takes
# power. The workload is the main bench's own run, with a bound module that
# only dumps its phases.
SHIFT_POWER := $(CHECKS)/shift_power
# Bumps of the top: 50 um pitch, 25 um pads, VDD and VSS alternating
TOP_BUMPS := 50 25 2

$(SHIFT_POWER)/workload.vcd: $(CHECKS)/opc_top/netlist.v $(CHECKS)/opc_slice/netlist.v $(CHECKS)/cells/cells.v FORCE
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ $(CHECKS)/opc_top/netlist.v -nt $@ ] || [ $(CHECKS)/opc_slice/netlist.v -nt $@ ] \
		|| [ tests/checks/workload_window.sv -nt $@ ]; then \
		printf '%s\n' $(SCAN_FLUSH_MODELS) rtl/opc_pkg.sv $(CHECKS)/opc_slice/netlist.v \
			$(CHECKS)/opc_top/netlist.v tb/opc_tb.sv tests/checks/workload_window.sv +test=workload \
			+dump=$@ > $(@D)/workload.f; \
		$(call four_state_run,$(@D)/workload.f,opc_tb,$(@D)/workload.log,$(CHECK_SECONDS)) \
			|| { tail -n 20 $(@D)/workload.log; rm -f $@; exit 1; }; \
	fi

$(SCAN_FLUSH)/%.vcd: $(CHECKS)/%/netlist.v FORCE
	@if [ ! -f $@ ] || [ $(CHECKS)/$*/netlist.v -nt $@ ]; then $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-flush-$*; fi

SLICE_POWER := "$(TECH_LEF) $(CHECK_CELL_LEFS) $(MACRO_LEFS)" "$(LIBS_TT) $(MACRO_LIBS)" $(SLICE_DEF) \
	"$(if $(call routed,opc_slice),$(call level_spef,opc_slice,tt))"
TOP_POWER := "$(TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF)" "$(LIBS_TT) $(SLICE)/opc_slice_tt.lib" $(TOP_DEF) \
	"$(if $(call routed,opc_top),$(call level_spef,opc_top,tt))"

# $(call power_session,LEVEL,SDC,WINDOW,LOG,VCD,SCOPE,OUT,DROP_OPTIONS,BUMPS)
power_session = set -- $($(1)_POWER); POWER_LEFS="$$1" POWER_LIBS="$$2" POWER_DEF=$$3 POWER_SPEF="$$4" \
	POWER_SDC=$(strip $(2)) POWER_WINDOW=$(strip $(3)) POWER_LOG=$(strip $(4)) POWER_VCD=$(strip $(5)) \
	POWER_SCOPE=$(strip $(6)) POWER_JSON=$(strip $(7)).json POWER_MEMORY_JSON=$(strip $(7))_memories.json \
	POWER_IR="$(strip $(8))" POWER_BUMPS="$(strip $(9))" POWER_VOLTS=0.7 \
	timeout $(CHECK_SECONDS) $(call layout,tests/checks/power.tcl,$(strip $(7)).log)

shift-power: shift-power-opc_slice shift-power-opc_top
shift-power-opc_slice shift-power-opc_top: THREADS = $(CHECK_THREADS)

shift-power-opc_slice: $(SCAN_FLUSH)/opc_slice.vcd $(SHIFT_POWER)/workload.vcd
	@mkdir -p $(SHIFT_POWER)/opc_slice
	@rm -f $(SHIFT_POWER)/opc_slice/*.json
	@( $(call power_session,SLICE,constraints/opc_slice_shift.sdc,shift,$(SCAN_FLUSH)/opc_slice.log, \
		$(SCAN_FLUSH)/opc_slice.vcd,scan_flush_tb/dut,$(SHIFT_POWER)/opc_slice/shift,-source_type STRAPS,) ) > /dev/null; \
	for window in fp64 sfu; do \
		( $(call power_session,SLICE,constraints/opc_slice_func.sdc,$${window},$(SHIFT_POWER)/workload.log, \
			$(SHIFT_POWER)/workload.vcd,opc_tb/dut/u_slice_0,$(SHIFT_POWER)/opc_slice/$${window},,) ) > /dev/null; \
	done; \
	$(PYTHON) tests/checks/shift_power.py --level opc_slice --def $(SLICE_DEF) \
		--limits signoff/opc_slice.limits.toml --work $(SHIFT_POWER)/opc_slice \
		--signoff-report $(BUILD)/signoff/opc_slice/report.json

shift-power-opc_top: $(SCAN_FLUSH)/opc_top.vcd $(SHIFT_POWER)/workload.vcd
	@mkdir -p $(SHIFT_POWER)/opc_top
	@rm -f $(SHIFT_POWER)/opc_top/*.json
	@( $(call power_session,TOP,constraints/opc_top_shift.sdc,shift,$(SCAN_FLUSH)/opc_top.log, \
		$(SCAN_FLUSH)/opc_top.vcd,scan_flush_tb/dut,$(SHIFT_POWER)/opc_top/shift,-source_type BUMPS,$(TOP_BUMPS)) ) \
		> /dev/null; \
	for window in fp64 sfu; do \
		( $(call power_session,TOP,constraints/opc_top_func.sdc,$${window},$(SHIFT_POWER)/workload.log, \
			$(SHIFT_POWER)/workload.vcd,opc_tb/dut,$(SHIFT_POWER)/opc_top/$${window},,) ) > /dev/null; \
	done; \
	$(PYTHON) tests/checks/shift_power.py --level opc_top --def $(TOP_DEF) \
		--limits signoff/opc_top.limits.toml --work $(SHIFT_POWER)/opc_top \
		--signoff-report $(BUILD)/signoff/opc_top/report.json --note "the slices count at their own level"

# The bad case's saved results have shift as the heavier, with a drop over
# the slice's limit.
shift-power-bad:
	@mkdir -p $(CHECKS)/shift-power_bad
	@$(PYTHON) tests/checks/shift_power.py --level shift_power_bad --def tests/cases/shift-power_bad/bad.def \
		--limits signoff/opc_slice.limits.toml --work tests/cases/shift-power_bad \
		--signoff-report $(CHECKS)/shift-power_bad/none.json > $(CHECKS)/shift-power_bad/verdict.log; \
		test $$? -eq 1
	@grep -q 'heavier shift by 20.00 mW: static drop at shift activity VDD 0.60%.*: MISS' \
		$(CHECKS)/shift-power_bad/verdict.log
	@echo "shift power check refuses the bad case:"; cat $(CHECKS)/shift-power_bad/verdict.log

# ECO spare cells of the routed levels: their area, tie wiring and reach from
# the registers, and the netlist against the DEF. The spares come after
# placement, so a level that is only placed can't be judged.
eco_spares = $(PYTHON) tests/checks/eco_spares.py --level $(1) --def $(2).def --netlist $(2).v --lef $(CHECK_CELL_LEFS) \
	--spare-share $(3) --module-reach $(4) --function-area $(5)

eco-spares: eco-spares-opc_slice eco-spares-opc_top

# The slice's function cap is release 1.3's 4,400 um2 and 10 for the
# special-function unit's signed, wider normalization, which took 3.1 um2 in
# synthesis and 15.5 um2 once routed, where the tree stage's setup repair
# restructured more gates than at release 1.3.
eco-spares-opc_slice:
	@$(call eco_spares,opc_slice,$(BUILD)/opc_slice/6_final,2,20,4410)

eco-spares-opc_top:
	@$(call eco_spares,opc_top,$(BUILD)/opc_top/6_final,2,50,5000)

# Hand-written cases: a level with no spares, one with a floating spare input
# and a spare output driving a function cell, a DEF cut short, and a good
# one. They hold a few cells, so the spares' share limit is raised for them.
ECO_SPARES_CASES := tests/cases/eco_spares_bad
ECO_SPARES_BAD := $(CHECKS)/eco_spares_bad

eco-spares-bad:
	@rm -rf $(ECO_SPARES_BAD) && mkdir -p $(ECO_SPARES_BAD)
	@$(call eco_spares,none,$(ECO_SPARES_CASES)/none,50,20,4400) > $(ECO_SPARES_BAD)/none.log; test $$? -eq 1
	@grep -q 'none spares: no component named eco_spare_\* .*: MISS' $(ECO_SPARES_BAD)/none.log
	@$(call eco_spares,wired,$(ECO_SPARES_CASES)/wired,50,20,4400) > $(ECO_SPARES_BAD)/wired.log; test $$? -eq 1
	@grep -q 'eco_spare_m00_nand2_0 pin B floating (no net), not on a spare tie net: MISS' $(ECO_SPARES_BAD)/wired.log
	@grep -q 'eco_spare_m00_inv_0 pin Y drives net n_spare (u_fix pin A): MISS' $(ECO_SPARES_BAD)/wired.log
	@head -n 30 $(ECO_SPARES_CASES)/good.def > $(ECO_SPARES_BAD)/cut.def
	@cp $(ECO_SPARES_CASES)/good.v $(ECO_SPARES_BAD)/cut.v
	@$(call eco_spares,cut,$(ECO_SPARES_BAD)/cut,50,20,4400) > $(ECO_SPARES_BAD)/cut.log; test $$? -eq 2
	@grep -q 'CANNOT RUN: .*cut.def:.*: no END NETS' $(ECO_SPARES_BAD)/cut.log
	@$(call eco_spares,good,$(ECO_SPARES_CASES)/good,50,20,4400) > $(ECO_SPARES_BAD)/good.log
	@echo "eco spare check refuses the bad cases and passes the good one:"; \
		grep -h MISS $(ECO_SPARES_BAD)/none.log $(ECO_SPARES_BAD)/wired.log; tail -n 1 $(ECO_SPARES_BAD)/good.log
