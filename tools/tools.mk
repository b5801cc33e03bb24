# ============================================================================
# tools.mk : tool commands and their common options
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# The project's own check scripts start the tools by these names.
export SYNTH PNR SIM EQUIV

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Writes $(SYNTH_DIR)/$(TOP).v and the stages folder that guides the
# equivalence check. Inputs come by the environment of the recipe.
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Cell count, register count and area from the synthesis report.
synth_summary = grep -E '^(cells|registers|area) ' $(1)/results.rpt

# The RTL as a flat reference, for the equivalence check.
SYNTH_REF = $(SYNTH) ref

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# pnr_script SCRIPT, LOG: one stage script per call, which reads the
# previous stage's database.
pnr_script = $(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# Options that only laypnr takes, which the layout scripts read from here.
PNR_OPTIONS := tools/pnr_options.tcl
export PNR_OPTIONS

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# sim_test FILE_LIST, TOP, PLUSARGS: compiles and runs one test in four
# states, and exits 1 on $$error or a failed assertion.
sim_test = $(SIM) sim -f $(1) --top $(2) --seed $(SEED) $(3)

# The command that compiles and runs a file list at once, for the own checks.
SIM_COMMAND = $(SIM) sim

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# EQUIV_RUN NETLIST WORK_DIR: proves the netlist equal to the RTL, with
# scan_en held at 0 and the scan outputs left out.
EQUIV_RUN = tools/equiv.sh

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

tool_versions = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version
