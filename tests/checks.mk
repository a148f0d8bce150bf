# The project's own checks of what sign-off does not measure, on the latest
# layout of each level: routed where it exists, else placed

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_SECONDS ?= 1800
CHECK_LEVELS := opc_slice opc_top

include tools/sim.mk

latest_def = $(firstword $(wildcard $(BUILD)/$(1)/6_final.def) $(BUILD)/$(1)/place.def)
SLICE_DEF := $(call latest_def,opc_slice)
TOP_DEF := $(call latest_def,opc_top)

# Every flavour's cells, so that a layout with SLVT still reads
CHECK_CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SLICE_LEF := $(SLICE)/opc_slice.lef
CHECK_CELL_LIBS := $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))

# Checks on each level, run one by one by own-checks
OWN_CHECKS := scan-flush-opc_slice scan-flush-opc_top xprop-rtl xprop-netlist flat-timing \
	slvt-opc_slice slvt-opc_top chains-opc_slice chains-opc_top utilization-opc_slice \
	shift-power-opc_slice shift-power-opc_top
OWN_CHECKS_BAD := scan-flush-bad xprop-bad flat-timing-bad slvt-bad chains-bad utilization-bad \
	shift-power-bad

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS_BAD) \
	scan-flush xprop slvt chains utilization shift-power

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "failed: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-checks-bad:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS_BAD); do \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "failed: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Netlists written from the layouts, and cell models from Liberty
$(CHECKS)/opc_slice/netlist.v $(CHECKS)/opc_top/netlist.v: THREADS = $(CHECK_THREADS)

$(CHECKS)/opc_slice/netlist.v: $(SLICE_DEF) tests/checks/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@ NETLIST_LEFS="$(TECH_LEF) $(CHECK_CELL_LEFS) $(MACRO_LEFS)" \
		$(call layout,tests/checks/write_netlist.tcl,$(@D)/netlist.log)

$(CHECKS)/opc_top/netlist.v: $(TOP_DEF) $(CHECK_SLICE_LEF) tests/checks/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@ NETLIST_LEFS="$(TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF)" \
		$(call layout,tests/checks/write_netlist.tcl,$(@D)/netlist.log)

$(CHECKS)/cells/cells.v: tests/checks/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) tests/checks/cell_models.py --libs $(CHECK_CELL_LIBS) --out $@

# 2. Four-state run from reset: no control output of the top may be unknown
XPROP_FILES := tb/opc_fault_pkg.sv models/fakeregfile_128x64.sv models/fakeram_256x64.sv

xprop: xprop-rtl xprop-netlist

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

# 4. SLVT share of each level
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

# 5. Scan chains as wired: balance, lockup latches, stitching length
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

# 6. Utilization and plain channels of the slice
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
