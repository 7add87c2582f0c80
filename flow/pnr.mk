# ============================================================================
# pnr.mk : layout stages of the partition and the top
# ============================================================================

include tools/pnr.mk

.PHONY: layout layout-port layout-top check-floorplan test-check-floorplan \
        port-floorplan port-pdn port-scan port-place port-abstract \
        top-floorplan top-pdn top-scan top-place \
        route gds views port-views top-views port-cts port-groute port-route port-eco port-final port-gds \
        top-cts top-groute top-route top-eco top-final top-gds power-sources check-power-sources \
        check-withdrawn check-routed test-check-routed clock-report flat-timing test-flat-timing pictures

layout: layout-port layout-top
layout-port: port-abstract
layout-top: top-place

PORT_NETLIST ?= $(PORT_DIR)/1_synth.v
TOP_NETLIST  ?= $(TOP_DIR)/1_synth.v
PORT_LAYOUT_SDC := constraints/acs_port.func.sdc
TOP_LAYOUT_SDC  := constraints/acs_top.func.sdc

LAYOUT_COMMON := flow/load.tcl flow/outline.cfg.tcl tools/pnr.mk tools/tools.mk $(PLATFORM_DIR)/.stamp
STAGE_COMMON  := flow/corners.tcl flow/summary.tcl

PORT_ENV = LEVEL=acs_port PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) BUILD_DIR=$(abspath $(PORT_DIR)) \
           SDC=$(abspath $(PORT_LAYOUT_SDC))
TOP_ENV  = LEVEL=acs_top PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) BUILD_DIR=$(abspath $(TOP_DIR)) \
           SDC=$(abspath $(TOP_LAYOUT_SDC)) PARTITION_DIR=$(abspath $(PORT_DIR))

# ---------------------------------------------------------------- stage rule
# $(call layout_stage,DIR,ENVIRONMENT,STAGE,DATABASE,SCRIPT,INPUTS,BEFORE)
# A stage's stamp sums its own inputs and the stamp of the stage before, so
# a change anywhere upstream reaches every later stage, and nothing else
# does. The database before it is only needed to exist.
define layout_stage
$(1)/$(3).md5: FORCE | $(7)
	$$(call content_stamp,$(LAYOUT_COMMON) $(5) $(6),$(2))

$(1)/$(4).odb: $(1)/$(3).md5 | $(7)
	$$(call layout_run,$(2),$(5),$(1)/$(3).log)
endef

# ---------------------------------------------------------------- ECO rule
# $(call eco_stage,DIR,ENVIRONMENT,PASSES,INPUTS,BEFORE)
# The last repairs on the routed design, one session a pass, each pass at
# its own corner and reading the database of the pass before. The partition
# repairs with both corners loaded. At the top the port budgets' reference
# differs between that session and the one-corner sessions of sign-off, so
# setup is repaired at SS alone and hold at FF alone. Before the last setup
# pass the top gives spare slack back, since its repairs took SLVT cells to
# 31% of the top's cells (top-35) against the specification's 28%. The
# last setup pass reads long wires as sign-off's extraction does (wires, in
# eco.tcl). Both
# levels first repair the scan-enable tree, which the other passes do not
# see, since the modes hold scan_en constant.
PORT_ECO_PASSES := scan both
TOP_ECO_PASSES  := scan setup hold recover wires

define eco_stage
$(1)/eco.md5: FORCE | $(5)
	$$(call content_stamp,$(LAYOUT_COMMON) flow/eco.tcl flow/detail_route.tcl $(STAGE_COMMON) $(ECO_HOOK) $(4),$(2) passes $(3))

$(1)/9_eco.odb: $(1)/eco.md5 | $(5)
	@index=0; for pass in $(3); do \
	  index=$$$$((index + 1)); corner=SS; [ $$$$pass = hold ] && corner=FF; \
	  last=0; [ $$$$index = $(words $(3)) ] && last=1; \
	  echo "eco pass $$$$index: $$$$pass at $$$$corner"; \
	  $$(call layout_run,$(2) ECO_HOOK=$(abspath $(ECO_HOOK)) ECO_PASS=$$$$pass ECO_INDEX=$$$$index \
	    ECO_LAST=$$$$last CORNER=$$$$corner,flow/eco.tcl,$(1)/eco_$$$$index.log); \
	done
endef

# ---------------------------------------------------------------- GDS rule
# $(call gds_stage,DIR,MACRO_LEFS,MACRO_GDS)
# The kit has no layout for the SRAMs, so their cells stay empty; any other
# cell without layout stops the merge.
PYTHON_EXE ?= python3
GDS_MERGE   = $(PYTHON_EXE) flow/gds.py
CELL_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS   := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
              $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PORT_MACRO_LEFS := $(foreach macro,fakeregfile_64x64 fakeram_32x46 fakeram7_64x28 fakeram7_128x64 fakeram_256x64,\
                     $(PLATFORM_DIR)/lef/$(macro).lef)

define gds_stage
$(1)/gds.md5: FORCE | $(1)/final.odb $(3)
	$$(call content_stamp,flow/gds.py $(PLATFORM_DIR)/.stamp $(1)/final.md5 $(3),$$(call gds_command,$(1),$(2),$(3)))

$(1)/final.gds: $(1)/gds.md5 | $(1)/final.odb $(3)
	$$(call gds_command,$(1),$(2),$(3)) > $(1)/gds.log 2>&1 || { tail -n 30 $(1)/gds.log; exit 1; }
endef

gds_command = $(GDS_MERGE) --def $(abspath $(1)/final.def) --tech $(abspath $(PLATFORM_DIR)/KLayout/asap7.lyt) \
  $(addprefix --lef ,$(abspath $(CELL_LEFS) $(2))) $(addprefix --gds ,$(abspath $(CELL_GDS) $(3))) \
  --allow-empty 'fake*' --out $(1)/final.gds

# ---------------------------------------------------------------- views rule
# $(call views_stage,DIR,LEVEL,ENVIRONMENT,INPUTS)
# Hand-off views of a routed level: a timing view a corner, each corner in a
# session of its own, the abstract, netlist and functional constraints in the
# slow session, the shift constraints in a session of their own, and copies
# of the parasitics and the GDS. The folder is written afresh, so that no
# view of an older rule stays in the hand-off.
define views_stage
$(1)/views.md5: FORCE | $(1)/final.odb $(1)/final.gds $(4)
	$$(call content_stamp,$(LAYOUT_COMMON) flow/views.tcl constraints/$(2).func.sdc constraints/$(2).shift.sdc \
	  $(4) $(1)/final.md5 $(1)/gds.md5,$(3))

$(1)/views/$(2).lef: $(1)/views.md5 | $(1)/final.odb $(1)/final.gds
	rm -rf $(1)/views
	$$(call layout_run,$(3) CORNER=FF,flow/views.tcl,$(1)/views_fast.log)
	$$(call layout_run,$(3) CORNER=TT,flow/views.tcl,$(1)/views_typical.log)
	$$(call layout_run,$(3) CORNER=SS,flow/views.tcl,$(1)/views_slow.log)
	$$(call layout_run,$(3) SDC=$(abspath constraints/$(2).shift.sdc) MODE=shift,flow/views.tcl,$(1)/views_shift.log)
	cp $(1)/final.spef $(1)/views/$(2).spef
	cp $(1)/final.gds $(1)/views/$(2).gds
endef

# ---------------------------------------------------------------- partition
PORT_CFG := flow/acs_port.cfg.tcl

$(eval $(call layout_stage,$(PORT_DIR),$(PORT_ENV) NETLIST=$(abspath $(PORT_NETLIST)),floorplan,2_floorplan,flow/floorplan.tcl,\
  $(PORT_CFG) flow/acs_port.macros.tcl flow/acs_port.pins.tcl flow/pins.tcl $(PORT_NETLIST),$(PORT_NETLIST) platform))
$(eval $(call layout_stage,$(PORT_DIR),$(PORT_ENV),pdn,3_pdn,flow/pdn.tcl,\
  $(PORT_CFG) $(PORT_DIR)/floorplan.md5,$(PORT_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,$(PORT_DIR),$(PORT_ENV),scan,4_scan,flow/scan.tcl,\
  $(PORT_CFG) $(PORT_DIR)/pdn.md5,$(PORT_DIR)/3_pdn.odb))
$(eval $(call layout_stage,$(PORT_DIR),$(PORT_ENV),place,5_place,flow/place.tcl,\
  $(PORT_CFG) flow/stitch.tcl $(PORT_LAYOUT_SDC) $(PORT_DIR)/scan.md5,$(PORT_DIR)/4_scan.odb))

port-floorplan: $(PORT_DIR)/2_floorplan.odb
port-pdn:       $(PORT_DIR)/3_pdn.odb
port-scan:      $(PORT_DIR)/4_scan.odb
port-place:     $(PORT_DIR)/5_place.odb $(PORT_DIR)/reports/place.png

# Views for the top: the layout abstract and one timing view a corner,
# each corner in a session of its own.
$(PORT_DIR)/abstract.md5: FORCE | $(PORT_DIR)/5_place.odb
	$(call content_stamp,$(LAYOUT_COMMON) flow/abstract.tcl $(PORT_CFG) $(PORT_LAYOUT_SDC) $(PORT_DIR)/place.md5,$(PORT_ENV))

$(PORT_DIR)/acs_port.lef: $(PORT_DIR)/abstract.md5 | $(PORT_DIR)/5_place.odb
	$(call layout_run,$(PORT_ENV) CORNER=FF,flow/abstract.tcl,$(PORT_DIR)/abstract_fast.log)
	$(call layout_run,$(PORT_ENV) CORNER=TT,flow/abstract.tcl,$(PORT_DIR)/abstract_typical.log)
	$(call layout_run,$(PORT_ENV) CORNER=SS,flow/abstract.tcl,$(PORT_DIR)/abstract_slow.log)

port-abstract: $(PORT_DIR)/acs_port.lef

# Clock tree, routing, the last repairs and the final database
$(eval $(call layout_stage,$(PORT_DIR),$(PORT_ENV),cts,6_cts,flow/cts.tcl,\
  $(PORT_CFG) $(STAGE_COMMON) $(PORT_LAYOUT_SDC) $(PORT_DIR)/place.md5,$(PORT_DIR)/5_place.odb))
$(eval $(call layout_stage,$(PORT_DIR),$(PORT_ENV),groute,7_groute,flow/groute.tcl,\
  $(PORT_CFG) $(STAGE_COMMON) $(PORT_LAYOUT_SDC) $(PORT_DIR)/cts.md5,$(PORT_DIR)/6_cts.odb))
$(eval $(call layout_stage,$(PORT_DIR),$(PORT_ENV),route,8_route,flow/route.tcl,\
  $(PORT_CFG) $(STAGE_COMMON) flow/detail_route.tcl $(PORT_LAYOUT_SDC) $(PORT_DIR)/groute.md5,$(PORT_DIR)/7_groute.odb))
$(eval $(call eco_stage,$(PORT_DIR),$(PORT_ENV),$(PORT_ECO_PASSES),\
  $(PORT_CFG) $(PORT_LAYOUT_SDC) $(PORT_DIR)/route.md5,$(PORT_DIR)/8_route.odb))
$(eval $(call layout_stage,$(PORT_DIR),$(PORT_ENV),final,final,flow/final.tcl,\
  $(PORT_CFG) $(STAGE_COMMON) $(PORT_LAYOUT_SDC) $(PORT_DIR)/eco.md5,$(PORT_DIR)/9_eco.odb))

port-cts:    $(PORT_DIR)/6_cts.odb
port-groute: $(PORT_DIR)/7_groute.odb
port-route:  $(PORT_DIR)/8_route.odb
port-eco:    $(PORT_DIR)/9_eco.odb
port-final:  $(PORT_DIR)/final.odb

# GDS
$(eval $(call gds_stage,$(PORT_DIR),$(PORT_MACRO_LEFS),))

port-gds: $(PORT_DIR)/final.gds

# Hand-off views of the partition, written by the views rule below
PORT_VIEWS := $(PORT_DIR)/views

$(eval $(call views_stage,$(PORT_DIR),acs_port,$(PORT_ENV),$(PORT_CFG)))

port-views: $(PORT_VIEWS)/acs_port.lef

# ---------------------------------------------------------------- top
TOP_CFG   := flow/acs_top.cfg.tcl
TOP_VIEWS := $(PORT_DIR)/acs_port.lef $(PORT_DIR)/acs_port.slow.lib

$(eval $(call layout_stage,$(TOP_DIR),$(TOP_ENV) NETLIST=$(abspath $(TOP_NETLIST)),floorplan,2_floorplan,flow/floorplan.tcl,\
  $(TOP_CFG) flow/acs_top.macros.tcl flow/acs_top.pins.tcl flow/pins.tcl $(TOP_NETLIST) $(TOP_VIEWS),$(TOP_NETLIST) $(PORT_DIR)/acs_port.lef platform))
$(eval $(call layout_stage,$(TOP_DIR),$(TOP_ENV),pdn,3_pdn,flow/pdn.tcl,\
  $(TOP_CFG) $(TOP_DIR)/floorplan.md5,$(TOP_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,$(TOP_DIR),$(TOP_ENV),scan,4_scan,flow/scan.tcl,\
  $(TOP_CFG) $(TOP_DIR)/pdn.md5,$(TOP_DIR)/3_pdn.odb))
$(eval $(call layout_stage,$(TOP_DIR),$(TOP_ENV),place,5_place,flow/place.tcl,\
  $(TOP_CFG) flow/stitch.tcl $(TOP_LAYOUT_SDC) $(TOP_DIR)/scan.md5,$(TOP_DIR)/4_scan.odb))

top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn:       $(TOP_DIR)/3_pdn.odb
top-scan:      $(TOP_DIR)/4_scan.odb
top-place:     $(TOP_DIR)/5_place.odb $(TOP_DIR)/reports/place.png

# From the clock tree on, the top reads the routed partition's views, whose
# timing holds the partition's own insertion delay. Its layout abstract
# matches the placed one in size, pins and obstructions.
TOP_ROUTE_ENV   = LEVEL=acs_top PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) BUILD_DIR=$(abspath $(TOP_DIR)) \
                  SDC=$(abspath $(TOP_LAYOUT_SDC)) PARTITION_DIR=$(abspath $(PORT_VIEWS))
TOP_ROUTE_VIEWS = $(addprefix $(PORT_VIEWS)/acs_port.,lef slow.lib typical.lib fast.lib)

$(eval $(call layout_stage,$(TOP_DIR),$(TOP_ROUTE_ENV),cts,6_cts,flow/cts.tcl,\
  $(TOP_CFG) flow/clock_trunk.tcl $(STAGE_COMMON) $(TOP_LAYOUT_SDC) $(TOP_ROUTE_VIEWS) $(TOP_DIR)/place.md5,$(TOP_DIR)/5_place.odb $(PORT_VIEWS)/acs_port.lef))
$(eval $(call layout_stage,$(TOP_DIR),$(TOP_ROUTE_ENV),groute,7_groute,flow/groute.tcl,\
  $(TOP_CFG) $(STAGE_COMMON) $(TOP_LAYOUT_SDC) $(TOP_DIR)/cts.md5,$(TOP_DIR)/6_cts.odb))
$(eval $(call layout_stage,$(TOP_DIR),$(TOP_ROUTE_ENV),route,8_route,flow/route.tcl,\
  $(TOP_CFG) $(STAGE_COMMON) flow/detail_route.tcl $(TOP_LAYOUT_SDC) $(TOP_DIR)/groute.md5,$(TOP_DIR)/7_groute.odb))
$(eval $(call eco_stage,$(TOP_DIR),$(TOP_ROUTE_ENV),$(TOP_ECO_PASSES),\
  $(TOP_CFG) $(TOP_LAYOUT_SDC) $(TOP_DIR)/route.md5,$(TOP_DIR)/8_route.odb))
$(eval $(call layout_stage,$(TOP_DIR),$(TOP_ROUTE_ENV),final,final,flow/final.tcl,\
  $(TOP_CFG) $(STAGE_COMMON) $(TOP_LAYOUT_SDC) $(TOP_DIR)/eco.md5,$(TOP_DIR)/9_eco.odb))
$(eval $(call gds_stage,$(TOP_DIR),$(PORT_VIEWS)/acs_port.lef,$(PORT_VIEWS)/acs_port.gds))

# The views' rule writes the partition's GDS copy, parasitics and timing
# views with its abstract, so a clean build reaches them through it.
$(PORT_VIEWS)/acs_port.gds $(PORT_VIEWS)/acs_port.spef $(filter %.lib,$(TOP_ROUTE_VIEWS)): $(PORT_VIEWS)/acs_port.lef ;

# Hand-off views of the top. The top's own layout never reads them.
TOP_HANDOFF := $(TOP_DIR)/views

$(eval $(call views_stage,$(TOP_DIR),acs_top,$(TOP_ROUTE_ENV),$(TOP_CFG) $(TOP_ROUTE_VIEWS)))

top-views: $(TOP_HANDOFF)/acs_top.lef

top-cts:    $(TOP_DIR)/6_cts.odb
top-groute: $(TOP_DIR)/7_groute.odb
top-route:  $(TOP_DIR)/8_route.odb
top-eco:    $(TOP_DIR)/9_eco.odb
top-final:  $(TOP_DIR)/final.odb
top-gds:    $(TOP_DIR)/final.gds

# ---------------------------------------------------------------- routed levels
route: port-route top-route
gds:   port-gds top-gds
views: port-views top-views

# ---------------------------------------------------------------- pictures
%/reports/place.png: %/5_place.odb flow/picture.tcl
	$(call picture_run,LEVEL=$(notdir $*) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) PARTITION_DIR=$(abspath $(PORT_DIR)) \
	  DEF=$(abspath $*/5_place.def) IMAGE=$(abspath $@),$*/picture.log)

%/reports/route.png: %/final.odb flow/picture.tcl
	$(call picture_run,LEVEL=$(notdir $*) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) PARTITION_DIR=$(abspath $(PORT_DIR)) \
	  DEF=$(abspath $*/final.def) IMAGE=$(abspath $@),$*/picture_route.log)

pictures: $(PORT_DIR)/reports/route.png $(TOP_DIR)/reports/route.png

# ---------------------------------------------------------------- checks
# Both levels are checked before the verdict, so one report shows every miss.
check-floorplan: $(PORT_DIR)/5_place.odb $(TOP_DIR)/5_place.odb
	@status=0; \
	env $(PORT_ENV) $(PNR_RUN) flow/check_floorplan.tcl > $(PORT_DIR)/check_floorplan.log 2>&1 || status=1; \
	env $(TOP_ENV) $(PNR_RUN) flow/check_floorplan.tcl > $(TOP_DIR)/check_floorplan.log 2>&1 || status=1; \
	for level in $(PORT_DIR) $(TOP_DIR); do \
	  echo "== $$level"; cat $$level/reports/check_floorplan.txt || { tail -n 20 $$level/check_floorplan.log; status=1; }; \
	done; \
	exit $$status

test-check-floorplan: $(PORT_DIR)/5_place.odb
	PNR_RUN='$(PNR_RUN)' PORT_DIR=$(abspath $(PORT_DIR)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) tests/check_floorplan_test.bash

# ---------------------------------------------------------------- withdrawn macro
# The set-up, every netlist, the placed and routed designs and every
# hand-off view of both levels. Each is checked alone, so that the report
# lists every one and an empty views folder fails by itself.
WITHDRAWN_PATHS = $(PLATFORM_DIR) \
  $(foreach dir,$(PORT_DIR) $(TOP_DIR),$(addprefix $(dir)/,1_synth.v 5_place.v 5_place.def final.v final.def final.gds views))

check-withdrawn: platform $(PORT_DIR)/5_place.v $(TOP_DIR)/5_place.v $(PORT_VIEWS)/acs_port.lef $(TOP_HANDOFF)/acs_top.lef
	@status=0; \
	for path in $(WITHDRAWN_PATHS); do \
	  echo "== $$path"; flow/check_withdrawn.sh $$path || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------- feed points
# Sign-off takes the top's supply feed points from a committed file. It is
# written from the power grid stage's bump list, and make signoff fails
# where the committed copy differs from the one just built.
POWER_SOURCES := signoff/acs_top.power.toml

$(TOP_DIR)/power.toml: $(TOP_DIR)/3_pdn.odb
	{ printf '%s\n' '# ============================================================================' \
	    '# acs_top.power.toml : supply feed points of the top at its bumps' \
	    '# ============================================================================' '' \
	    '# Generated by flow/pdn.tcl and copied by make power-sources. Do not edit.' '' '[power]'; \
	  cat $(TOP_DIR)/reports/bumps.toml; } > $@

power-sources: $(TOP_DIR)/power.toml
	cp $< $(POWER_SOURCES)

check-power-sources: $(TOP_DIR)/power.toml
	@cmp -s $< $(POWER_SOURCES) || { echo "$(POWER_SOURCES) differs from the power grid's bumps: make power-sources"; exit 1; }
	@echo "power sources: $(POWER_SOURCES) matches the power grid"

# ---------------------------------------------------------------- routed checks
# One session a mode and corner, since the top's partition view differs by
# corner. The report gathers every session's lines, failing ones too, and
# routed_class.sh gives the verdict of the whole or of one class. A session
# that stops before its verdict leaves a report with too few verdicts.
ROUTED_RUNS    := func:SS func:FF shift:SS shift:FF
ROUTED_INPUTS  := flow/check_routed.tcl flow/load.tcl $(LAYOUT_COMMON)
ROUTED_REPORTS := $(PORT_DIR)/reports/check_routed.txt $(TOP_DIR)/reports/check_routed.txt

# $(call routed_check,DIR,ENVIRONMENT,LEVEL)
define routed_check
	@rm -f $(1)/reports/check_routed_*_??.txt
	@for run in $(ROUTED_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; echo "routed check $(3) $$mode $$corner"; \
	  env $(2) SDC=$(abspath constraints/$(3).$$mode.sdc) MODE=$$mode CORNER=$$corner \
	    $(PNR_RUN) flow/check_routed.tcl > $(1)/check_routed_$${mode}_$$corner.log 2>&1 || true; \
	done
	@for run in $(ROUTED_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  cat $(1)/reports/check_routed_$${mode}_$$corner.txt 2>/dev/null \
	    || echo "no report of $$mode $$corner: see $(1)/check_routed_$${mode}_$$corner.log"; \
	done > $@
endef

$(PORT_DIR)/reports/check_routed.txt: $(PORT_DIR)/final.odb $(ROUTED_INPUTS) $(PORT_CFG) constraints/acs_port.func.sdc constraints/acs_port.shift.sdc
	$(call routed_check,$(PORT_DIR),$(PORT_ENV),acs_port)

# The top's balance check reads the partition's own insertion delay.
$(TOP_DIR)/reports/check_routed.txt: $(TOP_DIR)/final.odb $(PORT_DIR)/reports/check_routed.txt $(ROUTED_INPUTS) $(TOP_CFG) \
                                     constraints/acs_top.func.sdc constraints/acs_top.shift.sdc
	$(call routed_check,$(TOP_DIR),$(TOP_ROUTE_ENV) PARTITION_BUILD=$(abspath $(PORT_DIR)),acs_top)

# The top's clock latencies at each corner, with the unshared parts of the
# paths between a partition and the spine, for the run records.
$(TOP_DIR)/reports/clock_latency_SS.txt: $(TOP_DIR)/final.odb flow/clock_report.tcl $(TOP_CFG) constraints/acs_top.func.sdc
	@for corner in SS FF; do \
	  env $(TOP_ROUTE_ENV) SDC=$(abspath constraints/acs_top.func.sdc) CORNER=$$corner \
	    $(PNR_RUN) flow/clock_report.tcl > $(TOP_DIR)/clock_report_$$corner.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/clock_report_$$corner.log; exit 1; }; \
	done

clock-report: $(TOP_DIR)/reports/clock_latency_SS.txt
	@cat $(TOP_DIR)/reports/clock_latency_SS.txt $(TOP_DIR)/reports/clock_latency_FF.txt

check-routed: $(ROUTED_REPORTS)
	@status=0; \
	for report in $^; do echo "== $$report"; flow/routed_class.sh $$report || status=1; done; \
	exit $$status

test-check-routed: $(PORT_DIR)/final.odb
	PNR_RUN='$(PNR_RUN)' PORT_DIR=$(abspath $(PORT_DIR)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  TOP_DIR=$(abspath $(TOP_DIR)) PORT_VIEWS=$(abspath $(PORT_VIEWS)) tests/check_routed_test.bash

# ---------------------------------------------------------------- flat timing
# The top's routed netlist with each partition's routed netlist in its six
# instances, one session a mode and corner.
FLAT_DIR   := $(BUILD_DIR)/flat
FLAT_FILES  = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
              TOP_NETLIST=$(abspath $(TOP_DIR)/final.v) TOP_SPEF=$(abspath $(TOP_DIR)/final.spef) \
              PARTITION_NETLIST=$(abspath $(PORT_DIR)/final.v) PARTITION_SPEF=$(abspath $(PORT_DIR)/final.spef)

flat-timing: $(TOP_DIR)/final.odb $(PORT_DIR)/final.odb
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for run in $(ROUTED_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	  rm -f $(FLAT_DIR)/$${mode}_$$corner/summary.txt; \
	  env $(FLAT_FILES) SDC=$(abspath constraints/acs_top.$$mode.sdc) MODE=$$mode CORNER=$$corner \
	    OUT_DIR=$(abspath $(FLAT_DIR))/$${mode}_$$corner $(PNR_RUN) flow/flat_timing.tcl > $$log 2>&1 || status=1; \
	  cat $(FLAT_DIR)/$${mode}_$$corner/summary.txt 2>/dev/null || { tail -n 20 $$log; status=1; }; \
	done; \
	exit $$status

test-flat-timing: $(TOP_DIR)/final.odb $(PORT_DIR)/final.odb
	env $(FLAT_FILES) PNR_RUN='$(PNR_RUN)' tests/flat_timing_test.bash
