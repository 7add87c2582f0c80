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

# $(call equiv_reference,DESIGN,RTL,BLACKBOX,OUT,REMOVED_PORTS,LIBRARIES)
# The reference leaves out the ports that the netlist copy lacks, and takes
# the macros from their libraries, so they are compared at their pins.
equiv_reference = $(SYNTH) ref --top $(1) $(addprefix --blackbox ,$(3)) $(addprefix --remove-port ,$(5)) \
  $(addprefix --lib ,$(6)) --findings $(4).findings -o $(4) $(2) > $(4).log 2>&1 || { tail -n 30 $(4).log; exit 1; }

EQUIV_RUN = $(EQUIV) --config

# Job libraries: the cells of synthesis at the slow corner, then the macros
EQUIV_LIBRARIES = $(foreach flavour,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
EQUIV_MACROS    = $(foreach macro,fakeregfile_64x64 fakeram_32x46 fakeram7_64x28 fakeram7_128x64 fakeram_256x64,\
  $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

EQUIV_BUDGET_S := 1200

# $(call equiv_job,DESIGN,REFERENCE,NETLIST,CLOCKS,CONSTANTS,HINTS,REPORT,LOG,LIBRARIES)
# Paths are taken from the working folder, which must be a real one with the
# inputs one folder below. golden_x dont_care lets the netlist take any value
# where the reference holds x. With more than one clock the control rule is turned off, so
# glitches and clock crossings go unchecked. Clock gates stand for enables, as
# the hints of synthesis ask.
define equiv_job
input_paths:
  - ['$(2)', '$(2).boxes']
  - ['$(3)', '$(2).boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(call equiv_list,$(9))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$(call equiv_list,$(4))]
$(if $(word 2,$(4)),control_rule: off)
constants: {$(5)}
clock_gates: as_enables
hints: ['$(6)']
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: $(7)
log_file: $(8)
endef

empty :=
comma := ,
space := $(empty) $(empty)
equiv_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# ---------------------------------------------------------------- versions
tool_versions = $(foreach tool,$(SYNTH) $(PNR) $(SIM) $(EQUIV),$(shell $(tool) --version 2>&1 | head -n 1);)
