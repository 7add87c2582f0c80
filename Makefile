# ============================================================================
# Makefile : build of the Loftus-ACS unit
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR    := build
PLATFORM_DIR := $(BUILD_DIR)/platform/asap7
PORT_DIR     := $(BUILD_DIR)/acs_port
TOP_DIR      := $(BUILD_DIR)/acs_top

include tools/tools.mk

.DEFAULT_GOAL := all

.PHONY: all platform synth synth-port synth-top test unit-tests model tool-versions signoff FORCE

all: synth

# ---------------------------------------------------------------- content stamps
# A stamp holds the md5 of its inputs and of the command that uses them. It
# is rewritten only when that sum changes, so a stage runs again only when the
# content of an input changes, never for a new file time alone. The
# checkout's own path is taken out of the command, so a build folder serves a
# checkout laid anew in another place.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(subst $(CURDIR)/,,$(2))'; } | md5sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# ---------------------------------------------------------------- sources
RTL_FILES := rtl/acs_pkg.sv $(filter-out rtl/acs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# ---------------------------------------------------------------- platform
platform: $(PLATFORM_DIR)/.stamp

$(PLATFORM_DIR)/.stamp: FORCE
	flow/setup_platform.sh $(PLATFORM_DIR)
	flow/check_withdrawn.sh $(PLATFORM_DIR)

# ---------------------------------------------------------------- synthesis
synth: synth-port synth-top

synth-port: $(PORT_DIR)/1_synth.v
synth-top:  $(TOP_DIR)/1_synth.v

# Partition
PORT_SDC    := constraints/acs_port.func.sdc
PORT_INPUTS := $(RTL_FILES) $(PORT_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(PLATFORM_DIR)/.stamp
PORT_SYNTH   = $(call synth_run,acs_port,$(RTL_FILES),$(PORT_SDC),$(PORT_DIR),,)

$(PORT_DIR)/synth.md5: FORCE | platform
	$(call content_stamp,$(PORT_INPUTS),$(PORT_SYNTH))

$(PORT_DIR)/1_synth.v: $(PORT_DIR)/synth.md5
	$(PORT_SYNTH)
	cat $(PORT_DIR)/synth_summary.txt

# Top, against the partition's slow timing view from its placed abstract, so
# the partition's layout comes first
PORT_ABSTRACT := $(PORT_DIR)/acs_port.slow.lib

TOP_SDC    := constraints/acs_top.func.sdc
TOP_INPUTS := $(RTL_FILES) $(TOP_SDC) $(PORT_ABSTRACT) $(SYNTH_SCRIPT) tools/tools.mk $(PLATFORM_DIR)/.stamp
TOP_SYNTH   = $(call synth_run,acs_top,$(RTL_FILES),$(TOP_SDC),$(TOP_DIR),,$(PORT_ABSTRACT))

$(TOP_DIR)/synth.md5: FORCE | platform $(PORT_DIR)/acs_port.lef
	$(call content_stamp,$(TOP_INPUTS),$(TOP_SYNTH))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.md5
	$(TOP_SYNTH)
	cat $(TOP_DIR)/synth_summary.txt

# ---------------------------------------------------------------- tests
TESTS := $(sort $(wildcard tests/*_test.sh))

test:
	scripts/ci_test.sh

unit-tests:
	@for test in $(TESTS); do echo "== $$test"; $$test || exit 1; done

# ---------------------------------------------------------------- sign-off
# Every level to GDS, the sign-off runs of the partition and then the top,
# the sum of both levels' static drop on each rail, each SRAM's power
# against its floor, and the project's own checks. Only SIGNOFF PASS at both
# levels passes, since an OPEN verdict still leaves misses. Outside CI.
SIGNOFF_DIR    := $(BUILD_DIR)/signoff
SIGNOFF_CHECKS := check-floorplan scan-shift xcheck equiv check-routed flat-timing

signoff: platform gds views
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	for level in port:acs_port top:acs_top; do \
	  out=$(SIGNOFF_DIR)/$${level%:*}; \
	  signoff run signoff/$${level#*:}.toml -j $(THREADS) --out $$out 2>&1 | tee $$out.log || status=1; \
	  tail -n 1 $$out.log | grep -q "SIGNOFF PASS" || status=1; \
	done; \
	echo "== rail budget"; \
	scripts/ir_budget.py $(SIGNOFF_DIR)/port $(SIGNOFF_DIR)/top || status=1; \
	echo "== SRAM power"; \
	scripts/sram_power.py $(SIGNOFF_DIR)/port $(SIGNOFF_DIR)/top || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------- tools
tool-versions:
	@echo "$(tool_versions)" | tr ';' '\n' | sed 's/^ *//;/^$$/d'

FORCE:

# ---------------------------------------------------------------- layout
-include flow/pnr.mk
include model/model.mk
include tests/checks.mk
include tests/equiv.mk
