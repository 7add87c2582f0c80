# ============================================================================
# checks.mk : scan shift and reset checks of both levels
# ============================================================================

.PHONY: scan-shift test-scan-shift xcheck test-xcheck test-bench-faults

CHECK_DIR    := $(BUILD_DIR)/checks
CELL_MODELS  := $(CHECK_DIR)/cells_L.v $(CHECK_DIR)/cells_SL.v
MACRO_MODELS := $(sort $(wildcard models/*.v))
KIT_MODELS    = $(PLATFORM_DIR)/verilog/stdcell

CHECK_ENV = SIM_GATES='$(SIM_GATES)'

# ---------------------------------------------------------------- cell models
# The kit models its RVT cells only. The LVT and SLVT cells have the same
# function, so each takes the RVT model under its own name.
$(CHECK_DIR)/cells_%.v: $(PLATFORM_DIR)/.stamp
	@mkdir -p $(@D)
	for model in $(KIT_MODELS)/asap7sc7p5t_*.v $(KIT_MODELS)/empty.v; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$model; \
	done > $@

# ---------------------------------------------------------------- placed netlists
$(PORT_DIR)/5_place.v: $(PORT_DIR)/5_place.odb tests/scan_netlist.tcl
	$(call layout_run,$(PORT_ENV),tests/scan_netlist.tcl,$(PORT_DIR)/scan_netlist.log)

$(TOP_DIR)/5_place.v: $(TOP_DIR)/5_place.odb tests/scan_netlist.tcl
	$(call layout_run,$(TOP_ENV),tests/scan_netlist.tcl,$(TOP_DIR)/scan_netlist.log)

# ---------------------------------------------------------------- scan shift
# The top runs with the placed partition netlist in each of its six
# instances, so the partitions' chains are shifted through the top's ports.
# The order of each chain comes from the stitch's report. The top's run
# checks the order of its own chains and leaves the partitions' to their
# own run on the same netlist, since reading all 190,000 partition flops
# from the top took seven minutes against seconds.
SHIFT_PORT = tests/scan_shift.py --level acs_port --netlist $(PORT_DIR)/5_place.v \
  --chains $(PORT_DIR)/reports/scan_chains.txt --order $(PORT_DIR)/reports/scan_order.txt \
  --models $(CELL_MODELS) $(MACRO_MODELS)
SHIFT_TOP  = tests/scan_shift.py --level acs_top --netlist $(TOP_DIR)/5_place.v \
  --chains $(TOP_DIR)/reports/scan_chains.txt --order $(TOP_DIR)/reports/scan_order.txt \
  --partition-netlist $(PORT_DIR)/5_place.v --partition-chains $(PORT_DIR)/reports/scan_chains.txt \
  --partitions 6 \
  --models $(CELL_MODELS) $(MACRO_MODELS)
SHIFT_INPUTS = $(CELL_MODELS) $(PORT_DIR)/5_place.v $(TOP_DIR)/5_place.v

scan-shift: $(SHIFT_INPUTS)
	@status=0; \
	$(CHECK_ENV) $(SHIFT_PORT) --dir $(CHECK_DIR)/shift_port || status=1; \
	$(CHECK_ENV) $(SHIFT_TOP) --dir $(CHECK_DIR)/shift_top || status=1; \
	exit $$status

test-scan-shift: $(SHIFT_INPUTS)
	@status=0; \
	$(CHECK_ENV) $(SHIFT_PORT) --dir $(CHECK_DIR)/shift_port_swap --swap || status=1; \
	$(CHECK_ENV) $(SHIFT_TOP) --dir $(CHECK_DIR)/shift_top_swap --swap || status=1; \
	$(CHECK_ENV) $(SHIFT_PORT) --dir $(CHECK_DIR)/shift_port_exchange --exchange || status=1; \
	$(CHECK_ENV) $(SHIFT_TOP) --dir $(CHECK_DIR)/shift_top_exchange --exchange || status=1; \
	exit $$status

# ---------------------------------------------------------------- unknowns after reset
XCHECK_PORT = tests/xcheck.py --level acs_port --netlist $(PORT_DIR)/1_synth.v \
  --models $(CELL_MODELS) $(MACRO_MODELS)
XCHECK_TOP  = tests/xcheck.py --level acs_top --netlist $(TOP_DIR)/1_synth.v \
  --partition-netlist $(PORT_DIR)/1_synth.v --models $(CELL_MODELS) $(MACRO_MODELS)
XCHECK_INPUTS = $(CELL_MODELS) $(PORT_DIR)/1_synth.v $(TOP_DIR)/1_synth.v

# Besides power-up, the top takes its core reset alone from an unknown start
# and then its ring reset alone. The partition never sees its core reset
# without its ring reset, which the top asserts with either, so it takes its
# ring reset alone after power-up.
xcheck: $(XCHECK_INPUTS)
	@status=0; \
	$(CHECK_ENV) $(XCHECK_PORT) --dir $(CHECK_DIR)/xcheck_port || status=1; \
	$(CHECK_ENV) $(XCHECK_PORT) --dir $(CHECK_DIR)/xcheck_port_alone --phases both,ring || status=1; \
	$(CHECK_ENV) $(XCHECK_TOP) --dir $(CHECK_DIR)/xcheck_top || status=1; \
	$(CHECK_ENV) $(XCHECK_TOP) --dir $(CHECK_DIR)/xcheck_top_alone --phases core,ring || status=1; \
	exit $$status

# The tied synchronizer keeps the core reset from the ring side: power-up
# still passes, and only the core reset alone shows it.
XCHECK_TIED := u_reset_ctl.u_core_pin_at_ring.stage1$$_DFF_P_

test-xcheck: $(XCHECK_INPUTS)
	@status=0; \
	$(CHECK_ENV) $(XCHECK_PORT) --dir $(CHECK_DIR)/xcheck_port_unreset --unreset rp_rx_ready || status=1; \
	$(CHECK_ENV) $(XCHECK_TOP) --dir $(CHECK_DIR)/xcheck_top_unreset --unreset hb_ready || status=1; \
	$(CHECK_ENV) $(XCHECK_TOP) --dir $(CHECK_DIR)/xcheck_top_tied --phases core,ring --tie '$(XCHECK_TIED)' || status=1; \
	exit $$status

# ---------------------------------------------------------------- bench checks on faulty inputs
# The bench's own checks, run in the simulator on bad inputs: a host bridge
# that pauses inside an item or sends a fence ahead of a write, a root port
# that takes nine beats in ten, a pass-through output seen a cycle late and a
# ring frame offered late after a reset.
test-bench-faults:
	$(CHECK_ENV) tests/bench_faults_test.bash
