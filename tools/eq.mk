# Equivalence of each level's last scan-stitched netlist with its RTL

EQ := $(BUILD)/eq
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 540

# Last database of each level's flow
SLICE_EQ_DB ?= $(BUILD)/opc_slice/6_final.odb
TOP_EQ_DB ?= $(BUILD)/opc_top/6_final.odb

# eqcheck refuses a path through a symbolic link, and build/ may be one, so
# each run goes into the real folder with its inputs in in/ below it.
# $(call eq_run,FOLDER): pass on exit 0 alone, since 2 is no answer.
define eq_run
	cd "$$(readlink -f $(1))" && { $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; \
		grep -v 'search is at work' run.log | tail -n 4; \
		echo "equivalence of $(notdir $(1)): exit $$status"; test $$status -eq 0; }
endef

.PHONY: eq slice-eq top-eq slice-eq-bad

eq: slice-eq top-eq

# Slice: its nine macros are compared at their pins
slice-eq: $(SLICE_EQ_DB)
	rm -rf $(EQ)/opc_slice
	mkdir -p $(EQ)/opc_slice/in
	EQ_DB=$(SLICE_EQ_DB) EQ_NETLIST=$(EQ)/opc_slice/in/net.v \
		$(call layout,tools/eq_netlist.tcl,$(EQ)/opc_slice/netlist.log)
	gatesyn ref --top opc_slice $(addprefix --lib ,$(LIBS_SS) $(MACRO_LIBS)) --remove-port scan_out \
		--findings $(EQ)/opc_slice/in/ref.findings -o $(EQ)/opc_slice/in/ref.v $(SLICE_RTL) \
		> $(EQ)/opc_slice/ref.log 2>&1 || { cat $(EQ)/opc_slice/ref.log; exit 1; }
	$(PYTHON) tools/eq_job.py --folder $(EQ)/opc_slice --top opc_slice --clocks clk \
		--libs $(LIBS_SS) $(MACRO_LIBS) --stages $(SLICE)/synth/stages \
		--threads $(EQ_THREADS) --budget $(EQ_BUDGET_S)
	$(call eq_run,$(EQ)/opc_slice)

# Top: the eight slices are black boxes, compared at their pins
top-eq: $(TOP_EQ_DB)
	rm -rf $(EQ)/opc_top
	mkdir -p $(EQ)/opc_top/in
	EQ_DB=$(TOP_EQ_DB) EQ_NETLIST=$(EQ)/opc_top/in/net.v \
		$(call layout,tools/eq_netlist.tcl,$(EQ)/opc_top/netlist.log)
	gatesyn ref --top opc_top $(addprefix --lib ,$(LIBS_SS)) --blackbox opc_slice --remove-port scan_out \
		--findings $(EQ)/opc_top/in/ref.findings -o $(EQ)/opc_top/in/ref.v $(TOP_RTL) \
		> $(EQ)/opc_top/ref.log 2>&1 || { cat $(EQ)/opc_top/ref.log; exit 1; }
	$(PYTHON) tools/eq_job.py --folder $(EQ)/opc_top --top opc_top --clocks clk hclk tck \
		--libs $(LIBS_SS) --stages $(TOP)/synth/stages \
		--threads $(EQ_THREADS) --budget $(EQ_BUDGET_S)
	$(call eq_run,$(EQ)/opc_top)

# The check must refuse a slice netlist whose opd_valid and sfu_valid
# drivers are swapped, with exit 1 (a difference), not 2 (no answer).
slice-eq-bad: slice-eq
	rm -rf $(EQ)/opc_slice_bad
	cp -r $(EQ)/opc_slice $(EQ)/opc_slice_bad
	rm -f $(EQ)/opc_slice_bad/run.log $(EQ)/opc_slice_bad/report.json $(EQ)/opc_slice_bad/eq.log
	sed -e 's/\.Y(opd_valid)/.Y(swapped_valid)/' -e 's/\.Y(sfu_valid)/.Y(opd_valid)/' \
		-e 's/\.Y(swapped_valid)/.Y(sfu_valid)/' $(EQ)/opc_slice/in/net.v > $(EQ)/opc_slice_bad/in/net.v
	! cmp -s $(EQ)/opc_slice/in/net.v $(EQ)/opc_slice_bad/in/net.v
	cd "$$(readlink -f $(EQ)/opc_slice_bad)" && { $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; \
		grep Verdict run.log; test $$status -eq 1; }
	@echo "equivalence check refused the swapped netlist"
