# Testbench of revision 2, patched as make eco-src leaves it

ECO_BENCH_DIR := $(ECO)/bench
ECO_BENCH_SECONDS ?= 600

# Every run of the sign-off list, and the ERROR record. A name TEST-N runs
# +test=TEST +seed=N.
ECO_BENCH_RUNS := workload random-1 random-2 random-3 sfu bist bist_fault bist_traffic bus reset rules ahb_error

.PHONY: eco-bench eco-bench-base

# File list of the patched bench on one RTL: $(call eco_bench_list,RTL_DIR,RTL_FILES,LIST,PLUSARGS)
eco_bench_list = printf '%s\n' -I$(1) $(2) $(ECO_SRC)/tb/opc_fault_pkg.sv $(wildcard models/*.sv) \
	$(ECO_SRC)/tb/opc_tb.sv $(4) > $(3)

eco_plusargs = plusargs="+test=$${run%%-*}"; [ "$$run" = "$${run%%-*}" ] || plusargs="$$plusargs +seed=$${run\#*-}"

# Revision 2: every run must pass
eco-bench: $(ECO_SRC)/applied
	@rm -rf $(ECO_BENCH_DIR)/rev2 && mkdir -p $(ECO_BENCH_DIR)/rev2
	@failed=0; for run in $(ECO_BENCH_RUNS); do \
		$(eco_plusargs); \
		$(call eco_bench_list,$(ECO_SRC)/rtl,$(ECO_RTL),$(ECO_BENCH_DIR)/rev2/$$run.f,$$plusargs); \
		start=$$(date +%s); \
		$(call four_state_run,$(ECO_BENCH_DIR)/rev2/$$run.f,opc_tb,$(ECO_BENCH_DIR)/rev2/$$run.log,$(ECO_BENCH_SECONDS)); \
		status=$$?; \
		$(PYTHON) tests/checks/sim_verdict.py --log $(ECO_BENCH_DIR)/rev2/$$run.log --status $$status --prefix BENCH \
			--name "$$plusargs, $$(( $$(date +%s) - start )) s" || failed=$$((failed + 1)); \
	done; \
	echo "revision 2 testbench on revision 2 RTL: $$failed of $(words $(ECO_BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

# Release 1.3's RTL: the ERROR record and bus runs must fail on the ID and on
# STATUS bit 5. A run that can't run, or fails for another reason, fails here.
eco_base_run = $(call eco_bench_list,rtl,$(TOP_RTL),$(ECO_BENCH_DIR)/rev1/$(1).f,+test=$(1)) \
	&& { $(call four_state_run,$(ECO_BENCH_DIR)/rev1/$(1).f,opc_tb,$(ECO_BENCH_DIR)/rev1/$(1).log,$(ECO_BENCH_SECONDS)); \
	$(PYTHON) tests/checks/sim_verdict.py --log $(ECO_BENCH_DIR)/rev1/$(1).log --status $$? --prefix BENCH \
		--name "+test=$(1) on release 1.3"; test $$? -eq 1; }
eco_base_expect = grep -q '$(2)' $(ECO_BENCH_DIR)/rev1/$(1).log \
	|| { echo "+test=$(1) on release 1.3 did not fail with '$(2)'"; exit 1; }

eco-bench-base: $(ECO_SRC)/applied
	@rm -rf $(ECO_BENCH_DIR)/rev1 && mkdir -p $(ECO_BENCH_DIR)/rev1
	@$(call eco_base_run,ahb_error)
	@$(call eco_base_expect,ahb_error,ID reads 4f504301)
	@$(call eco_base_expect,ahb_error,ahb_error should be 1)
	@$(call eco_base_run,bus)
	@$(call eco_base_expect,bus,ID reads 4f504301)
	@$(call eco_base_expect,bus,but the responses so far give ahb_error 1)
	@echo "revision 2 testbench fails on release 1.3's RTL as it should:"
	@grep -h -m 3 -E '^ERROR' $(ECO_BENCH_DIR)/rev1/ahb_error.log $(ECO_BENCH_DIR)/rev1/bus.log
