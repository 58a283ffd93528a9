# ============================================================================
# tools.mk : tools of the flow and their options
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# The inner stages of synthesis go beside the netlist, as hints for eqcheck.
# $(call synthesize,TOP,RTL,SDC,LEFS,LIBS,BLACKBOXES,NETLIST)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) top $(1) rtl "$(2)" sdc $(3) lef "$(4)" lib "$(5)" \
	blackbox "$(6)" dont_use "$(SYNTH_DONT_USE)" threads $(THREADS) out $(7) report $(basename $(7)) \
	stages $(basename $(7)).stages

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# the router and placer read OpenROAD's Tcl
PNR = laypnr -threads $(THREADS) -exit

# Routing runs on a fixed eight threads, whatever THREADS says, so that one
# setting routes every run.
ROUTE_THREADS := 8
ROUTE          = laypnr -threads $(ROUTE_THREADS) -exit

# The layout scripts keep to OpenROAD's commands and options and take
# laypnr's own from here: its options of OpenROAD's commands as these
# variables, its commands of its own as the procedures of the hooks.
# extract_parasitics: the result goes to the timer at once; with the
# couplings kept by pairs of nets for the coupling table.
export FLOW_EXTRACT_TIMING    := -for_timing
export FLOW_EXTRACT_COUPLINGS := -pairs -for_timing
# clock_tree_synthesis: the limit on the tree's skew, whose value the clock
# scripts give
export FLOW_CTS_SKEW_LIMIT    := -max_skew
# repair_design: the nets of ports under case analysis are buffered too
export FLOW_REPAIR_CASE_PORTS := -case_ports
export FLOW_LAYOUT_HOOKS      := tools/layout_hooks.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout's Python module merges the routed DEF with the cells' layouts
PYTHON_EXE ?= /opt/eda/bin/python3
STREAM      = $(PYTHON_EXE) flow/common/gds.py
FILL        = $(PYTHON_EXE) flow/common/fill.py

# $(call stream_gds,TOP,DEF,LEFS,GDS_FILES,TECH,ALLOW_EMPTY,GDS)
stream_gds = $(STREAM) --top $(1) --def $(2) --lef "$(3)" --cells "$(4)" --tech $(5) \
	--allow-empty '$(6)' --out $(7)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# gatesyn writes the reference and eqcheck proves the netlist against it; the
# wall budget is some fifteen times the partition's proof.
EQUIV_SCRIPT := tools/eqcheck_job.py
EQUIV_WALL_S := 900

# $(call prove_equal,TOP,RTL,LIBS,BLACKBOXES,CLOCKS,NETLIST,STAGES,FOLDER,RESULT)
prove_equal = $(PYTHON) $(EQUIV_SCRIPT) --top $(1) --rtl "$(2)" --lib "$(3)" --blackbox "$(4)" --clock "$(5)" \
	--hold "$(SCAN_HOLD)" --remove-port "$(SCAN_OUTPUTS)" --netlist $(6) --stages $(7) --folder $(8) \
	--wall $(EQUIV_WALL_S) --threads $(THREADS) --result $(9)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# the four-state reset check (tests/xcheck/run.sh) runs in Poppy, through
# tools/simulate.sh
SIM := tools/simulate.sh

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF := signoff
