# Own checks of revision 2 made as a metal-only ECO on release 1.3's top.
# Not included by the Makefile: it runs at the commit that the README names.

# Revision 2 of the top, the ECO on release 1.3's routed top. These rules
# name the revision's folder through variables of their own and never
# list its layout files as prerequisites, so no flow rule, of the base
# top or of the ECO, runs from here. The scan chains are the base's.
ECO_LEVEL := $(BUILD)/eco/opc_top
ECO_LEVEL_SRC := $(BUILD)/eco/src
ECO_CHECKS := $(CHECKS)/eco
ECO_CHAINS := $(TOP)/scan_chains.tsv
ECO_NETLIST := $(ECO_CHECKS)/opc_top/netlist.v

OWN_CHECKS_ECO := flat-timing-eco clock-reference-eco chains-opc_top-eco scan-flush-opc_top-eco xprop-netlist-eco \
	port-hold-buffers-eco eco-spares-opc_top-eco
# The revision's own bad cases, and the base's where the same script
# judges the revision
OWN_CHECKS_ECO_BAD := eco-spares-eco-bad flat-timing-eco-bad clock-reference-eco-bad eco-spares-bad chains-bad \
	scan-flush-bad xprop-bad port-hold-buffers-bad

.PHONY: own-checks-eco own-checks-eco-bad own-check-eco-names own-check-eco-bad-names $(OWN_CHECKS_ECO) \
	$(OWN_CHECKS_ECO_BAD)

own-checks-eco:
	@status=0; $(PYTHON) tests/checks/own_check.py --make "$(MAKE_COMMAND)" --seconds $(OWN_CHECK_SECONDS) \
		--logs $(ECO_CHECKS)/logs $(OWN_CHECKS_ECO) || status=$$?; \
	test $$status -eq 0 -o $$status -eq 3

own-checks-eco-bad:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS_ECO_BAD); do \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "failed: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-check-eco-names:
	@echo $(OWN_CHECKS_ECO)

own-check-eco-bad-names:
	@echo $(OWN_CHECKS_ECO_BAD)

eco_routed = test -f $(ECO_LEVEL)/6_final.def || { echo "CANNOT RUN: $(ECO_LEVEL) holds no routed top"; exit 2; }

# The revision's routed netlist without its physical cells
$(ECO_NETLIST): FORCE
	@$(eco_routed)
	@mkdir -p $(@D)
	@$(call logic_only,$(ECO_LEVEL)/6_final.v,$@)

# Flat timing with the eight slices, every mode at both corners
ECO_FLAT := $(ECO_CHECKS)/flat_timing
ECO_FLAT_PARASITICS := top extracted (revision 2), slices extracted, clocks propagated

flat-timing-eco flat-timing-eco-bad: THREADS = $(CHECK_THREADS)

flat-timing-eco: $(ECO_NETLIST) $(CHECKS)/opc_slice/netlist.v
	@mkdir -p $(ECO_FLAT)
	@rm -f $(ECO_FLAT)/*.log
	@for mode in $(FLAT_MODES); do \
		( $(call flat_session,$${mode},ss,constraints/opc_top_$${mode}.sdc,$(ECO_FLAT),$(ECO_LEVEL),$(ECO_NETLIST),propagated) ) \
			> /dev/null; \
		( $(call flat_session,$${mode},ff,constraints/opc_top_$${mode}.sdc,$(ECO_FLAT),$(ECO_LEVEL),$(ECO_NETLIST),propagated) ) \
			> /dev/null; \
	done; \
	$(PYTHON) tests/checks/flat_verdict.py --parasitics "$(ECO_FLAT_PARASITICS)" --spread-limit $(FLAT_SPREAD_LIMIT) \
		$(foreach mode,$(FLAT_MODES),$(ECO_FLAT)/$(mode)_ss.log $(ECO_FLAT)/$(mode)_ff.log)

# The bad case times the revision with a core clock of 200 ps.
flat-timing-eco-bad: $(ECO_NETLIST) $(CHECKS)/opc_slice/netlist.v
	@rm -rf $(ECO_CHECKS)/flat-timing_bad && mkdir -p $(ECO_CHECKS)/flat-timing_bad
	@( $(call flat_session,bad,ss,tests/cases/flat-timing_bad/opc_top_fast_clock.sdc,$(ECO_CHECKS)/flat-timing_bad,$(ECO_LEVEL),$(ECO_NETLIST),propagated) ) \
		> /dev/null; \
	$(PYTHON) tests/checks/flat_verdict.py --parasitics "$(ECO_FLAT_PARASITICS)" \
		$(ECO_CHECKS)/flat-timing_bad/bad_ss.log > $(ECO_CHECKS)/flat-timing_bad/verdict.log; test $$? -eq 1
	@grep -Eq 'flat timing bad ss: setup -[0-9.]+ ps.*MISS' $(ECO_CHECKS)/flat-timing_bad/verdict.log
	@echo "flat timing check refuses the revision at 200 ps: $$(cat $(ECO_CHECKS)/flat-timing_bad/verdict.log)"

# The revision's Liberty clock reference against its own flat logs
clock-reference-eco:
	@$(eco_routed)
	@$(call clock_reference,$(ECO_LEVEL),$(ECO_FLAT))

# The bad case moves the slow corner's common mean of the revision's flat
# log 20 ps earlier.
CLOCK_REFERENCE_ECO_BAD := $(ECO_CHECKS)/clock-reference_bad

clock-reference-eco-bad:
	@rm -rf $(CLOCK_REFERENCE_ECO_BAD) && mkdir -p $(CLOCK_REFERENCE_ECO_BAD)
	@test -f $(ECO_FLAT)/func_ss.log -a -f $(ECO_FLAT)/func_ff.log || { echo "run flat-timing-eco first"; exit 1; }
	@awk '/^FLATCLOCK ss common / { $$NF = sprintf("%.1f", $$NF - 20) } { print }' $(ECO_FLAT)/func_ss.log \
		> $(CLOCK_REFERENCE_ECO_BAD)/func_ss.log
	@cp $(ECO_FLAT)/func_ff.log $(CLOCK_REFERENCE_ECO_BAD)/func_ff.log
	@$(call clock_reference,$(ECO_LEVEL),$(CLOCK_REFERENCE_ECO_BAD)) > $(CLOCK_REFERENCE_ECO_BAD)/verdict.log; \
		test $$? -eq 1
	@grep -q 'ss: max clock tree path of clk .*offset +2[0-9]\.[0-9]* ps .*: MISS' $(CLOCK_REFERENCE_ECO_BAD)/verdict.log
	@echo "clock reference check refuses the revision's flat log moved 20 ps:"; \
		grep MISS $(CLOCK_REFERENCE_ECO_BAD)/verdict.log

# Chains as wired in the revision's DEF
chains-opc_top-eco:
	@$(eco_routed)
	@$(PYTHON) tests/checks/scan_chains.py --level opc_top-eco --def $(ECO_LEVEL)/6_final.def \
		--lef $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF) --chains 8 --block-chains 4 \
		--blocks $(foreach slice,0 1 2 3 4 5 6 7,u_slice_$(slice))

# Scan flush of the revision's netlist through release 1.3's chains. The
# ECO's flip-flop is a spare off the chains, so a chain that took it in
# would come out one bit longer than the table.
ECO_SCAN_FLUSH := $(ECO_CHECKS)/scan_flush
ECO_SIM_MODELS := $(ECO_LEVEL_SRC)/tb/opc_fault_pkg.sv $(CHECKS)/cells/cells.v models/fakeregfile_128x64.sv \
	models/fakeram_256x64.sv

scan-flush-opc_top-eco: $(ECO_NETLIST) $(CHECKS)/opc_slice/netlist.v $(CHECKS)/cells/cells.v
	@mkdir -p $(ECO_SCAN_FLUSH)
	@test -f $(ECO_LEVEL_SRC)/applied || { echo "CANNOT RUN: no patched sources in $(ECO_LEVEL_SRC)"; exit 2; }
	@$(PYTHON) tests/checks/scan_flush_bench.py --module opc_top --chains $(ECO_CHAINS) \
		--block-chains $(SLICE)/scan_chains.tsv --blocks 8 --clocks clk hclk \
		--vcd $(ECO_SCAN_FLUSH)/opc_top.vcd --out $(ECO_SCAN_FLUSH)/opc_top_tb.sv
	@printf '%s\n' $(ECO_SIM_MODELS) $(CHECKS)/opc_slice/netlist.v $(ECO_NETLIST) \
		$(ECO_SCAN_FLUSH)/opc_top_tb.sv > $(ECO_SCAN_FLUSH)/opc_top.f
	@$(call four_state_run,$(ECO_SCAN_FLUSH)/opc_top.f,scan_flush_tb,$(ECO_SCAN_FLUSH)/opc_top.log,$(CHECK_SECONDS)); \
	$(PYTHON) tests/checks/sim_verdict.py --log $(ECO_SCAN_FLUSH)/opc_top.log --status $$? --prefix SCAN \
		--name "scan flush opc_top revision 2 (its 6_final.def, the slices' $(notdir $(SLICE_DEF)), release 1.3's chains)"

# Four-state run from reset on the revision's netlist
xprop-netlist-eco: $(ECO_NETLIST) $(CHECKS)/opc_slice/netlist.v $(CHECKS)/cells/cells.v
	@mkdir -p $(ECO_CHECKS)/xprop
	@test -f $(ECO_LEVEL_SRC)/applied || { echo "CANNOT RUN: no patched sources in $(ECO_LEVEL_SRC)"; exit 2; }
	@printf '%s\n' $(ECO_LEVEL_SRC)/tb/opc_fault_pkg.sv models/fakeregfile_128x64.sv models/fakeram_256x64.sv \
		$(ECO_LEVEL_SRC)/rtl/opc_pkg.sv $(CHECKS)/cells/cells.v $(CHECKS)/opc_slice/netlist.v $(ECO_NETLIST) \
		tests/checks/opc_xprop_tb.sv > $(ECO_CHECKS)/xprop/netlist.f
	@$(call four_state_run,$(ECO_CHECKS)/xprop/netlist.f,opc_xprop_tb,$(ECO_CHECKS)/xprop/netlist.log,$(CHECK_SECONDS)); \
	$(PYTHON) tests/checks/sim_verdict.py --log $(ECO_CHECKS)/xprop/netlist.log --status $$? --prefix XPROP \
		--name "xprop opc_top revision 2 netlist (6_final.def)"

# Hold buffers behind the revision's input ports
ECO_PORT_HOLD := $(ECO_CHECKS)/port_hold

port-hold-buffers-eco: THREADS = $(CHECK_THREADS)
port-hold-buffers-eco:
	@$(eco_routed)
	@test -n "$(PORT_HOLD_MARGIN)" || { echo "CANNOT RUN: no hold margin in $(TOP_CONFIG)"; exit 2; }
	@rm -rf $(ECO_PORT_HOLD) && mkdir -p $(ECO_PORT_HOLD)
	@$(foreach mode,$(PORT_HOLD_MODES),$(foreach corner,ss ff, \
		$(call port_hold_session,$(mode),$(corner),$(ECO_LEVEL),$(ECO_PORT_HOLD)) || exit 2;))
	@$(PYTHON) tests/checks/port_hold_buffers.py --margin $(PORT_HOLD_MARGIN) $(ECO_PORT_HOLD)/*.tsv

# ECO spares of the revision: the used ones wired as the ECO's table says,
# the others as release 1.3 left them, dont_touch and locked in the database
ECO_SPARES_USED := $(ECO_LEVEL)/eco_spares.tsv
ECO_SPARES_HOLD := $(ECO_CHECKS)/eco_spares/hold.tsv

eco-spares-opc_top-eco: THREADS = $(CHECK_THREADS)
eco-spares-opc_top-eco:
	@$(eco_routed)
	@rm -rf $(dir $(ECO_SPARES_HOLD)) && mkdir -p $(dir $(ECO_SPARES_HOLD))
	@SPARE_DB=$(ECO_LEVEL)/6_final.odb SPARE_OUT=$(ECO_SPARES_HOLD) \
		$(call layout,tests/checks/spare_hold.tcl,$(dir $(ECO_SPARES_HOLD))hold.log)
	@$(call eco_spares,opc_top-eco,$(ECO_LEVEL)/6_final,2,50,5000) --used $(ECO_SPARES_USED) --hold $(ECO_SPARES_HOLD)

# A spare used on another net than the table says, a table that names a
# spare missing from the DEF, no table at all, and unused spares that are
# not dont_touch or not locked, against a good case
ECO_SPARES_ECO_CASES := $(ECO_SPARES_CASES)/eco
ECO_SPARES_ECO_BAD := $(ECO_CHECKS)/eco_spares_bad

eco-spares-eco-bad:
	@rm -rf $(ECO_SPARES_ECO_BAD) && mkdir -p $(ECO_SPARES_ECO_BAD)
	@for table in used wrong_net not_in_def missing; do \
		$(call eco_spares,$$table,$(ECO_SPARES_ECO_CASES)/used,50,20,4400) --used $(ECO_SPARES_ECO_CASES)/$$table.tsv \
			> $(ECO_SPARES_ECO_BAD)/$$table.log; echo $$? > $(ECO_SPARES_ECO_BAD)/$$table.status; \
	done
	@grep -qx 0 $(ECO_SPARES_ECO_BAD)/used.status
	@grep -qx 1 $(ECO_SPARES_ECO_BAD)/wrong_net.status
	@grep -q 'eco_spare_m00_nand2_0 (gate u_fix) pin B on q0 in the DEF, on q1 in the table: MISS' \
		$(ECO_SPARES_ECO_BAD)/wrong_net.log
	@grep -qx 1 $(ECO_SPARES_ECO_BAD)/not_in_def.status
	@grep -q 'eco_spare_m00_nor2_0, which the table of used spares names, is not in the DEF: MISS' \
		$(ECO_SPARES_ECO_BAD)/not_in_def.log
	@grep -qx 2 $(ECO_SPARES_ECO_BAD)/missing.status
	@grep -q 'CANNOT RUN: missing table of used spares' $(ECO_SPARES_ECO_BAD)/missing.log
	@for hold in hold hold_loose; do \
		$(call eco_spares,$$hold,$(ECO_SPARES_ECO_CASES)/used,50,20,4400) --used $(ECO_SPARES_ECO_CASES)/used.tsv \
			--hold $(ECO_SPARES_ECO_CASES)/$$hold.tsv > $(ECO_SPARES_ECO_BAD)/$$hold.log; \
		echo $$? > $(ECO_SPARES_ECO_BAD)/$$hold.status; \
	done
	@grep -qx 0 $(ECO_SPARES_ECO_BAD)/hold.status
	@grep -qx 1 $(ECO_SPARES_ECO_BAD)/hold_loose.status
	@grep -q 'unused eco_spare_m00_inv_0 is not dont_touch in the database: MISS' $(ECO_SPARES_ECO_BAD)/hold_loose.log
	@grep -q 'unused eco_spare_m00_sdfh_0 is PLACED in the database, not locked: MISS' $(ECO_SPARES_ECO_BAD)/hold_loose.log
	@echo "eco spare check refuses the bad tables and passes the good one:"; \
		grep -h -e MISS -e 'CANNOT RUN' $(ECO_SPARES_ECO_BAD)/wrong_net.log $(ECO_SPARES_ECO_BAD)/not_in_def.log \
		$(ECO_SPARES_ECO_BAD)/missing.log $(ECO_SPARES_ECO_BAD)/hold_loose.log; \
	tail -n 1 $(ECO_SPARES_ECO_BAD)/used.log; tail -n 1 $(ECO_SPARES_ECO_BAD)/hold.log
