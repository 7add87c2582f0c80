# ============================================================================
# pnr.mk : layout stages of the partition and the top
# ============================================================================

include tools/pnr.mk

.PHONY: layout layout-port layout-top check-floorplan test-check-floorplan \
        port-floorplan port-pdn port-scan port-place port-abstract \
        top-floorplan top-pdn top-scan top-place

layout: layout-port layout-top
layout-port: port-abstract
layout-top: top-place

PORT_NETLIST ?= $(PORT_DIR)/1_synth.v
TOP_NETLIST  ?= $(TOP_DIR)/1_synth.v
PORT_LAYOUT_SDC := constraints/acs_port.func.sdc
TOP_LAYOUT_SDC  := constraints/acs_top.func.sdc

LAYOUT_COMMON := flow/load.tcl flow/outline.cfg.tcl tools/pnr.mk tools/tools.mk $(PLATFORM_DIR)/.stamp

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

# ---------------------------------------------------------------- pictures
%/reports/place.png: %/5_place.odb flow/picture.tcl
	$(call picture_run,LEVEL=$(notdir $*) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) PARTITION_DIR=$(abspath $(PORT_DIR)) \
	  DEF=$(abspath $*/5_place.def) IMAGE=$(abspath $@),$*/picture.log)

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
