# Denpasar-OPC build: synthesis, layout and views of the lane slice and the top

SHELL := bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD := build
PYTHON ?= python3

# ASAP7 platform, used in place
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM

# Threshold flavours. RVT is the base and LVT serves the late paths. SLVT,
# which may be at most a quarter of the cells, has not been needed.
VT_TAGS ?= R L

# Standard cells of one corner: $(call kit_libs,SS|TT|FF)
kit_libs = $(foreach vt,$(VT_TAGS), \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

LIBS_SS := $(call kit_libs,SS)
LIBS_TT := $(call kit_libs,TT)
LIBS_FF := $(call kit_libs,FF)

# The macros have a typical view only, which serves every corner.
MACRO_LIBS := $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram_256x64.lib

TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeram_256x64.lef
KIT_RC := $(KIT)/setRC.tcl

# Cells that no stage may use: the platform's smallest drives, which crowd
# the pins; scan flops, which only the scan swap places; and flops without a
# scan twin, which it could not replace (the Q-output flop, asynchronous
# set and reset, falling edge). Clock gates come only from the RTL wrapper.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN* DFFL*

# Content stamp of a stage's inputs. The stamp is rewritten only when the
# inputs' content changes, so a touched but unchanged file reruns nothing.
define content_sum
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all FORCE clean
FORCE:

include tools/tools.mk
include tools/eq.mk

export PYTHON KIT LIBS_SS LIBS_TT LIBS_FF MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS KIT_RC DONT_USE THREADS

include flow/slice.mk
include flow/top.mk
include flow/picture.mk
include flow/handoff.mk
include check.mk
include tests/checks.mk
include tests/reset_edge.mk
include doc/tools/doc.mk

all: slice top

clean:
	rm -rf $(BUILD)/opc_slice $(BUILD)/opc_top

# Sign-off: both levels built to GDS, a whole sign-off run of the slice and
# then of the top, and the project's own checks. Every part runs, and the
# target fails on any FAIL (an open item listed in signoff/pending is not
# one). The runs take the lock file, because a whole run needs most of the
# machine and only one stage of them may go at a time.
SIGNOFF_THREADS ?= 8
SIGNOFF_LOCK ?= /tmp/opc-signoff.lock
SIGNOFF_OPTIONS ?=
SIGNOFF_LOGS := $(BUILD)/signoff
SIGNOFF_LEVELS := opc_slice opc_top

# $(call signoff_run,CONFIG,LOG,THREADS,OPTIONS): the run's exit status goes into LOG.status
signoff_run = { signoff run $(1) -j $(3) $(4) > $(2) 2>&1; echo $$? > $(2).status; }

# The lines that run sign-off must not name the make variable of recursion,
# which would have make -n start whole runs instead of printing them.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory THREADS=$(THREADS) slice
	$(MAKE) --no-print-directory THREADS=$(THREADS) top
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.log.status
	@for level in $(SIGNOFF_LEVELS); do \
		echo "sign-off of $$level, log in $(SIGNOFF_LOGS)/$$level.log"; \
		flock $(SIGNOFF_LOCK) bash -c '$(call signoff_run,signoff/'$$level'.toml,$(SIGNOFF_LOGS)/'$$level'.log,$(SIGNOFF_THREADS),$(SIGNOFF_OPTIONS))'; \
	done
	@echo "own checks, logs in $(CHECKS)/logs"
	@CHECK_THREADS=$(SIGNOFF_THREADS) $(PYTHON) tests/checks/own_check.py --make "$(MAKE_COMMAND)" \
		--seconds $(OWN_CHECK_SECONDS) --logs $(CHECKS)/logs $(OWN_CHECKS) > $(SIGNOFF_LOGS)/own_checks.log 2>&1; \
		echo $$? > $(SIGNOFF_LOGS)/own_checks.log.status
	@failed=0; \
	echo "== verdicts"; \
	for level in $(SIGNOFF_LEVELS); do \
		status=$$(cat $(SIGNOFF_LOGS)/$$level.log.status 2>/dev/null || echo none); \
		echo "$$level: $$(tail -n 1 $(SIGNOFF_LOGS)/$$level.log 2>/dev/null || echo 'no log') (exit $$status)"; \
		[ "$$status" = 0 ] || failed=1; \
	done; \
	status=$$(cat $(SIGNOFF_LOGS)/own_checks.log.status 2>/dev/null || echo none); \
	echo "own checks: $$(tail -n 1 $(SIGNOFF_LOGS)/own_checks.log 2>/dev/null || echo 'no log') (exit $$status)"; \
	[ "$$status" = 0 ] || [ "$$status" = 3 ] || failed=1; \
	test $$failed -eq 0
