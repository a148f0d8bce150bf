# Checks that CI runs on the placed levels, and the full CI sequence

CHECK_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
check_placed = CHECK_DEF=$(1) CHECK_LEFS="$(CHECK_LEFS) $(2)" openroad -no_init -exit flow/check_placed.tcl > $(3) 2>&1 \
	|| { grep MISS $(3) | head -n 20; exit 1; }

.PHONY: slice-legal top-legal legal legal-bad ci

slice-legal: $(SLICE)/place.def flow/check_placed.tcl
	$(call check_placed,$(SLICE)/place.def,,$(SLICE)/legal.log)

top-legal: $(TOP)/place.def $(SLICE)/opc_slice.lef flow/check_placed.tcl
	$(call check_placed,$(TOP)/place.def,$(SLICE)/opc_slice.lef,$(TOP)/legal.log)

legal: slice-legal top-legal

# The check must refuse a slice with one macro on another, one outside the
# die and the cells' supply pins left off the supply nets.
legal-bad: $(SLICE)/place.def flow/check_placed.tcl
	sed -e 's/^\(    - rf\\\[1\\\]\.u_wrap\.u_macro fakeregfile_128x64 + FIXED\) ( [0-9]* /\1 ( 1080 /' \
	    -e 's/^\(    - rf\\\[2\\\]\.u_wrap\.u_macro fakeregfile_128x64 + FIXED\) ( [0-9]* /\1 ( -5000 /' \
	    -e 's/^\(    - VDD ( PIN VDD )\) ( \* VDD )/\1/' $< > $(SLICE)/legal_bad.def
	! CHECK_DEF=$(SLICE)/legal_bad.def CHECK_LEFS="$(CHECK_LEFS)" openroad -no_init -exit flow/check_placed.tcl \
		> $(SLICE)/legal_bad.log 2>&1
	grep -q 'rf\[0\].u_wrap.u_macro and rf\[1\].u_wrap.u_macro overlap' $(SLICE)/legal_bad.log
	grep -q 'rf\[2\].u_wrap.u_macro lies outside the die' $(SLICE)/legal_bad.log
	grep -q 'is not on a POWER net' $(SLICE)/legal_bad.log
	@echo "placed-design check refuses the bad slice"

ci:
	tests/ci.sh

# The testbench at two lanes a slice, from a copy of the RTL
.PHONY: bench-lanes2
bench-lanes2:
	tests/run_lanes2.sh

# Routed levels: router violations, unrouted nets and slack in every mode and
# corner, each either clean or listed in signoff/pending
.PHONY: routed routed-bad
routed:
	$(PYTHON) tests/routed_check.py --level opc_slice --folder $(SLICE) --route-log $(SLICE)/6_3_route.log \
		--modes func shift capture bist
	$(PYTHON) tests/routed_check.py --level opc_top --folder $(TOP) --route-log $(TOP)/5_3_route.log \
		--modes func shift capture bist tap

routed-bad:
	! $(PYTHON) tests/routed_check.py --level opc_slice --folder tests/cases/routed_bad \
		--route-log tests/cases/routed_bad/route.log --modes func \
		--pending tests/cases/routed_bad/pending > $(BUILD)/routed_bad.log
	grep -q 'MISS: router violations 12' $(BUILD)/routed_bad.log
	grep -q 'MISS: func ss setup -31.0 ps' $(BUILD)/routed_bad.log
	@echo "routed-level check refuses the bad level"
