# ============================================================================
# tools.mk : command lines of the four flow tools
# ============================================================================

THREADS ?= 4

# ---------------------------------------------------------------- synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# $(call synth_run,DESIGN,RTL,SDC,OUT,BLACKBOX,ABSTRACT)
synth_run = $(SYNTH) $(SYNTH_SCRIPT) \
  design   $(1) \
  rtl      "$(2)" \
  sdc      $(3) \
  platform $(PLATFORM_DIR) \
  out      $(4) \
  blackbox "$(5)" \
  abstract "$(6)" \
  threads  $(THREADS) \
  > $(4)/synth.log 2>&1 || { tail -n 30 $(4)/synth.log; exit 1; }

# ---------------------------------------------------------------- place and route
# The router takes OpenROAD's command line and Tcl, so the stock flow runs
# on it through OPENROAD_EXE.
PNR      := laypnr
PNR_EXE  := $(shell command -v $(PNR))
PNR_RUN   = $(PNR) -no_splash -exit -threads $(THREADS)

# ---------------------------------------------------------------- simulation
SIM          := poppy
SIM_RUN       = $(SIM) sim
SIM_VERILATE  = $(SIM) verilate

# Gate netlists in four states, without the cells' timing paths and checks;
# the bench's top module and then its files follow the last word.
SIM_GATES     = $(SIM_RUN) -nospecify --threads $(THREADS) --top

# ---------------------------------------------------------------- equivalence
EQUIV := eqcheck

# $(call equiv_reference,DESIGN,RTL,BLACKBOX,OUT)
equiv_reference = $(SYNTH) ref --top $(1) $(addprefix --blackbox ,$(3)) -o $(4) $(2)

EQUIV_RUN = $(EQUIV) --config

# ---------------------------------------------------------------- versions
tool_versions = $(foreach tool,$(SYNTH) $(PNR) $(SIM) $(EQUIV),$(shell $(tool) --version 2>&1 | head -n 1);)
