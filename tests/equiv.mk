# ============================================================================
# equiv.mk : placed netlists of both levels against the RTL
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

# ---------------------------------------------------------------- netlist copies
$(PORT_DIR)/equiv/netlist.v: $(PORT_DIR)/5_place.v tests/equiv.py
	tests/equiv.py strip --netlist $< --module acs_port --ports scan_out --out $@

$(TOP_DIR)/equiv/netlist.v: $(TOP_DIR)/5_place.v tests/equiv.py
	tests/equiv.py strip --netlist $< --module acs_top --ports scan_out --out $@

$(PORT_DIR)/equiv_fault/netlist.v: $(PORT_DIR)/5_place.v tests/equiv.py
	tests/equiv.py strip --netlist $< --module acs_port --ports scan_out --fault --out $@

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
	@status=0; \
	$(call equiv_check,$(PORT_DIR),acs_port,equiv,clk,1_synth_hints,0) || status=1; \
	$(call equiv_check,$(TOP_DIR),acs_top,equiv,clk ring_clk,equiv/stages,0) || status=1; \
	exit $$status

# One gate of the partition changed: passes only when a difference is found.
test-equiv: $(PORT_DIR)/equiv/reference.v $(PORT_DIR)/equiv_fault/netlist.v
	@$(call equiv_check,$(PORT_DIR),acs_port,equiv_fault,clk,1_synth_hints,1,$(PORT_DIR)/equiv_fault/netlist.point)
