# ============================================================================
# equiv.mk : last netlists of both levels against the RTL
# ============================================================================

.PHONY: equiv test-equiv

EQUIV_RECORD  := $(BUILD_DIR)/equiv_runs.txt
EQUIV_TIMEOUT  = $(shell expr $(EQUIV_BUDGET_S) + 300)
EQUIV_ENV      = EQUIV_RUN='$(EQUIV_RUN)'
EQUIV_INPUTS  := $(RTL_FILES) tools/tools.mk tests/equiv.py $(PLATFORM_DIR)/.stamp

# A missing library would drop out of the list unseen, so count them.
EQUIV_JOB_LIBRARIES = $(if $(filter 10,$(words $(EQUIV_LIBRARIES))),,$(error $(words $(EQUIV_LIBRARIES)) of 10 cell libraries found))$(realpath $(EQUIV_LIBRARIES) $(EQUIV_MACROS))

# ---------------------------------------------------------------- references
# The partition alone, and the top with the partition as a black box, since
# the partition is proved on its own. Scan outputs go from both sides.
$(PORT_DIR)/equiv/reference.v: $(EQUIV_INPUTS) $(EQUIV_MACROS)
	@mkdir -p $(@D)
	$(call equiv_reference,acs_port,$(RTL_FILES),,$@,scan_out,$(EQUIV_MACROS))

$(TOP_DIR)/equiv/reference.v: $(EQUIV_INPUTS) $(EQUIV_MACROS)
	@mkdir -p $(@D)
	$(call equiv_reference,acs_top,$(RTL_FILES),acs_port,$@,scan_out,$(EQUIV_MACROS))

# ---------------------------------------------------------------- last netlists
# Each level is proved on the netlist of the last stage that its flow has
# reached, placement at least. The final stage writes its own netlist, and
# the stages between are written from their databases.
last_stage = $(notdir $(basename $(firstword $(wildcard $(addprefix $(1)/,final.odb 8_route.odb 7_groute.odb 6_cts.odb)) 5_place)))
PORT_LAST := $(PORT_DIR)/$(call last_stage,$(PORT_DIR)).v
TOP_LAST  := $(TOP_DIR)/$(call last_stage,$(TOP_DIR)).v

$(PORT_DIR)/6_cts.v $(PORT_DIR)/7_groute.v $(PORT_DIR)/8_route.v: $(PORT_DIR)/%.v: $(PORT_DIR)/%.odb flow/stage_netlist.tcl
	$(call layout_run,$(PORT_ENV) STAGE=$*,flow/stage_netlist.tcl,$(PORT_DIR)/$*_netlist.log)

$(TOP_DIR)/6_cts.v $(TOP_DIR)/7_groute.v $(TOP_DIR)/8_route.v: $(TOP_DIR)/%.v: $(TOP_DIR)/%.odb flow/stage_netlist.tcl
	$(call layout_run,$(TOP_ROUTE_ENV) STAGE=$*,flow/stage_netlist.tcl,$(TOP_DIR)/$*_netlist.log)

# ---------------------------------------------------------------- netlist copies
# A copy is made again when its source netlist changes, in name or content.
$(PORT_DIR)/equiv/source.md5: FORCE | $(PORT_LAST)
	$(call content_stamp,$(PORT_LAST),$(PORT_LAST))

$(TOP_DIR)/equiv/source.md5: FORCE | $(TOP_LAST)
	$(call content_stamp,$(TOP_LAST),$(TOP_LAST))

$(PORT_DIR)/equiv/netlist.v: $(PORT_DIR)/equiv/source.md5 tests/equiv.py
	tests/equiv.py strip --netlist $(PORT_LAST) --module acs_port --ports scan_out --out $@

$(TOP_DIR)/equiv/netlist.v: $(TOP_DIR)/equiv/source.md5 tests/equiv.py
	tests/equiv.py strip --netlist $(TOP_LAST) --module acs_top --ports scan_out --out $@

$(PORT_DIR)/equiv_fault/netlist.v: $(PORT_DIR)/equiv/source.md5 tests/equiv.py
	tests/equiv.py strip --netlist $(PORT_LAST) --module acs_port --ports scan_out --fault --out $@

# ---------------------------------------------------------------- stages of synthesis
# The top's stages name the partition without defining it, and the checker
# drops stages it can't read, so the top gets a copy with the box defined.
$(TOP_DIR)/equiv/stages.done: $(TOP_DIR)/1_synth.v $(TOP_DIR)/equiv/reference.v tests/equiv.py
	rm -rf $(TOP_DIR)/equiv/stages
	tests/equiv.py stages --stages $(TOP_DIR)/1_synth_hints --boxes $(TOP_DIR)/equiv/reference.v.boxes \
	  --out $(TOP_DIR)/equiv/stages
	touch $@

# ---------------------------------------------------------------- jobs
# $(call equiv_check,LEVEL DIR,DESIGN,NETLIST FOLDER,CLOCKS,STAGES,WANTED EXIT,FAULT POINT)
# The checker runs in the real level folder, with its inputs one folder below.
equiv_write = $(shell mkdir -p $(1)/$(3))$(file >$(1)/$(3)/job.yaml,$(call equiv_job,$(2),equiv/reference.v,$(3)/netlist.v,$(4),scan_en: 0,$(5),$(3)/report.json,$(3)/check.log,$(EQUIV_JOB_LIBRARIES)))
equiv_check = $(equiv_write)$(EQUIV_ENV) tests/equiv.py run --name $(2)/$(3) --dir $(realpath $(1)) \
  --job $(3)/job.yaml --report $(3)/report.json --log $(1)/$(3)/run.log --record $(EQUIV_RECORD) \
  --expect $(6) --timeout $(EQUIV_TIMEOUT) $(if $(7),--point-file $(7))

# Both levels run before the verdict, so one report shows both.
equiv: $(PORT_DIR)/equiv/reference.v $(PORT_DIR)/equiv/netlist.v \
       $(TOP_DIR)/equiv/reference.v $(TOP_DIR)/equiv/netlist.v $(TOP_DIR)/equiv/stages.done
	@echo "netlists: $(PORT_LAST) $(TOP_LAST)"; \
	status=0; \
	$(call equiv_check,$(PORT_DIR),acs_port,equiv,clk,1_synth_hints,0) || status=1; \
	$(call equiv_check,$(TOP_DIR),acs_top,equiv,clk ring_clk,equiv/stages,0) || status=1; \
	exit $$status

# One gate of the partition changed: passes only when a difference is found.
test-equiv: $(PORT_DIR)/equiv/reference.v $(PORT_DIR)/equiv_fault/netlist.v
	@$(call equiv_check,$(PORT_DIR),acs_port,equiv_fault,clk,1_synth_hints,1,$(PORT_DIR)/equiv_fault/netlist.point)
