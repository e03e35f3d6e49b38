SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 4

SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION = $(shell $(PNR) --version 2>/dev/null | head -1)

# synthesis of one level
# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES,BLACKBOX_MODULES)
synthesize = mkdir -p $(2) && \
  SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" SYNTH_BLACKBOX="$(5)" \
  SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_THREADS=$(THREADS) \
  SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
  $(SYNTH) tools/synth.tcl 2>&1 | tee $(2)/synth.log

# one layout step, with the layout tool's own options in its hooks
# $(call layout,SCRIPT,LOG)
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl $(PNR) -threads $(THREADS) -no_splash -exit $(1) 2>&1 | tee $(2)

# equivalence of a layout netlist with the RTL, guided by the synthesis stages
# $(call prove,TOP,RTL_FILES,NETLIST,HINTS_DIR,WORK_DIR,REMOVED_PORTS,HELD_PORTS)
prove = tools/prove.sh $(1) "$(2)" $(3) $(4) $(5) "$(6)" "$(7)" "$(SLOW_LIBS) $(MACRO_LIBS)" $(THREADS)

# simulation of a file list in four states
# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)

# a layout log must show no constraint that matched nothing
# $(call check_layout_log,LOG)
check_layout_log = tools/check_log.sh $(1)

# simulation of routed netlists with the kit's cell models, timing blocks off
# $(call simulate_gates,FILE_LIST,TOPS,SEED,PLUSARGS)
simulate_gates = $(SIM) sim -f $(1) $(addprefix --top ,$(2)) --seed $(3) -nospecify --threads $(THREADS) $(4)

# elaboration alone of netlists with the kit's cell models, no run
# $(call elaborate_gates,FILE_LIST,TOPS)
elaborate_gates = $(SIM) sim -f $(1) $(addprefix --top ,$(2)) -nospecify --lint-only
