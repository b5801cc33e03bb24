# ============================================================================
# Makefile : HLB build, from RTL to GDS and hand-off views
# ============================================================================

# Each stage reruns only when the content of its inputs changed: scripts,
# settings, constraints and the previous stage's database. Its key, a hash of
# those inputs, is kept beside its outputs. File dates are not used.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

include tools/tools.mk

TOP     := hlb
THREADS ?= 8
SEED    ?= 1

export THREADS

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
MACROS       := fakeram_256x128 fakeregfile_128x64

# Slow corner, RVT, LVT and SLVT. The restricted list removes what may not be used.
LIB_FILES       := $(sort $(wildcard $(foreach vt,RVT LVT SLVT, \
                     $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib \
                     $(foreach group,INVBUF SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))
MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

design_list = $(shell python3 -c 'import json; print(" ".join($(1)))' 2>/dev/null)

RTL_FILES   := $(call design_list,json.load(open("design.json"))["files"])
BENCH_FILES := $(call design_list,json.load(open("design.json"))["bench"]["files"])
BENCH_TOP   := $(call design_list,[json.load(open("design.json"))["bench"]["top"]])
SIM_MODELS  := $(wildcard sim/*.v sim/*.sv)

# The flow constraints and the files that they source.
SDC_FLOW  := constraints/flow.sdc
SDC_FILES := $(addprefix constraints/,flow.sdc speed.sdc clocks.sdc ports.sdc budgets.sdc crossings.sdc) \
             /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Build folders
# ----------------------------------------------------------------------------

CELLS_DIR  := build/cells
SYNTH_DIR  := build/synth
FLOW_DIR   := build/flow
BENCH_DIR  := build/bench
EQUIV_DIR  := build/equiv
ECO_DIR    := build/eco
VIEWS_DIR  := build/handoff
SIGNOFF    := signoff run signoff/hlb.toml

DONT_USE  := $(CELLS_DIR)/dont_use.txt
NETLIST   := $(SYNTH_DIR)/$(TOP).v
CELL_LIST := $(firstword $(wildcard scripts/cell_list.*))
PLAN_CHECK := $(firstword $(wildcard scripts/check_plan.*))

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# run_keyed NAME, KEY_FILE, INPUTS, OUTPUTS, COMMAND: runs COMMAND unless
# KEY_FILE holds the hash of INPUTS and every output is there. The key is
# removed before the run, so a failed run is repeated next time.
define run_keyed
	@missing=$$(for input in $(3); do [ -f $$input ] || echo $$input; done); \
	if [ -n "$$missing" ]; then echo "$(1): missing input:" $$missing; exit 1; fi; \
	key=$$(sha256sum $(3) | sha256sum | cut -d' ' -f1); \
	outputs_there=1; for output in $(4); do [ -e $$output ] || outputs_there=0; done; \
	if [ $$outputs_there = 1 ] && [ -f $(2) ] && [ "$$(cat $(2))" = "$$key" ]; then \
	  echo "$(1): up to date"; \
	else \
	  mkdir -p $(dir $(2)); rm -f $(2); echo "$(1): running"; \
	  ( $(5) ) && echo $$key > $(2); \
	fi
endef

# run_script FILE ARGS: a project script, by its file name's suffix.
run_script = case $(1) in *.py) python3 $(1) $(2) ;; *.tcl) tclsh $(1) $(2) ;; *) bash $(1) $(2) ;; esac

.PHONY: cells synth floorplan place cts route finish picture eco handoff model bench bench-wrap \
        equiv early plan ci ci-function ci-place ci-equiv ci-early ci-plan \
        ci-grade-place ci-grade-equiv ci-grade-early ci-grade-plan \
        ci-lp-place ci-lp-equiv ci-lp-early ci-lp-plan ci-cp-place ci-cp-equiv ci-cp-early ci-cp-plan \
        checks signoff clean versions

# ----------------------------------------------------------------------------
# Restricted cell list
# ----------------------------------------------------------------------------

cells:
	@[ -n "$(CELL_LIST)" ] || { echo "cells: no scripts/cell_list.* script"; exit 1; }
	$(call run_keyed,cells,$(CELLS_DIR)/cells.key, \
	  $(CELL_LIST) $(LIB_FILES) $(wildcard $(LIB_DIR)/*.lib $(LIB_DIR)/*.lib.gz), \
	  $(DONT_USE), \
	  $(call run_script,$(CELL_LIST),--out $(CELLS_DIR)) > $(CELLS_DIR)/cell_list.log 2>&1 \
	    || { tail -5 $(CELLS_DIR)/cell_list.log; exit 1; }; [ -s $(DONT_USE) ])

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: cells
	$(call run_keyed,synth,$(SYNTH_DIR)/synth.key, \
	  tools/synth.tcl tools/tools.mk $(RTL_FILES) $(SDC_FILES) $(DONT_USE) $(LIB_FILES) $(MACRO_LIB_FILES), \
	  $(NETLIST) $(SYNTH_DIR)/stages, \
	  export TOP="$(TOP)" SYNTH_DIR="$(SYNTH_DIR)" RTL_FILES="$(RTL_FILES)" \
	         LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	         DONT_USE_FILE="$(DONT_USE)" SDC_FLOW="$(SDC_FLOW)"; \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	  $(call synth_summary,$(SYNTH_DIR)))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Scripts that no stage sources are left out of the helpers, so that an edit
# of them reruns no stage.
STAGE_SCRIPTS := $(addprefix flow/,floorplan.tcl place.tcl cts.tcl route.tcl finish.tcl eco.tcl eco_logic.tcl eco_metal.tcl)
# The low-power release's own steps join only its stages' keys.
LP_SCRIPTS     := $(addprefix flow/,recover.tcl scan_reorder.tcl)
# The derivative's own scripts join only its stages' keys.
CP_SCRIPTS     := $(addprefix flow/,compact_floorplan.tcl track_profile.tcl)
FLOW_HELPERS   = $(filter-out $(STAGE_SCRIPTS) $(LP_SCRIPTS) $(CP_SCRIPTS) flow/handoff.tcl flow/picture.tcl,$(wildcard flow/*.tcl))

export FLOW_HOME
export BUILD_DIR     := $(FLOW_DIR)
export NETLIST
export SDC_FLOW
export DONT_USE_FILE := $(DONT_USE)
export PLATFORM_DIR

# flow_stage NAME, PREVIOUS_DATABASE, OUTPUTS
flow_stage = $(call run_keyed,$(1),$(FLOW_DIR)/$(1).key, \
  flow/$(1).tcl $(FLOW_HELPERS) tools/tools.mk $(PNR_OPTIONS) $(SDC_FILES) $(DONT_USE) $(2), \
  $(3), \
  $(call pnr_script,flow/$(1).tcl,$(FLOW_DIR)/$(1).log) > /dev/null 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; })

floorplan: synth
	$(call flow_stage,floorplan,$(NETLIST),$(FLOW_DIR)/2_floorplan.odb)

place: floorplan
	$(call flow_stage,place,$(FLOW_DIR)/2_floorplan.odb, \
	  $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v)

cts: place
	$(call flow_stage,cts,$(FLOW_DIR)/3_place.odb,$(FLOW_DIR)/4_cts.odb)

route: cts
	$(call flow_stage,route,$(FLOW_DIR)/4_cts.odb,$(FLOW_DIR)/5_route.odb)

GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# gds_stage NAME, DIR: the GDS of database NAME in DIR (the release's
# folder when DIR is empty), merged from its DEF and the kit's cell layouts,
# with its port pins as drawn metal and a picture. The memories are
# abstracts without layout, so their empty cells are allowed.
gds_key = $(if $(filter 6_final,$(1)),gds,gds_$(1))
gds_dir = $(if $(2),$(2),$(FLOW_DIR))
define gds_stage
$(call run_keyed,$(call gds_key,$(1)),$(call gds_dir,$(1),$(2))/$(call gds_key,$(1)).key, \
	  $(call gds_dir,$(1),$(2))/$(1).def flow/gds_finish.py $(GDS_FILES) $(CELL_LEFS), \
	  $(call gds_dir,$(1),$(2))/$(1).gds $(call gds_dir,$(1),$(2))/$(1).png, \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(call gds_dir,$(1),$(2))/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(call gds_dir,$(1),$(2)) \
	    > $(call gds_dir,$(1),$(2))/$(call gds_key,$(1)).log 2>&1 && \
	  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(call gds_dir,$(1),$(2))/$(1).def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(call gds_dir,$(1),$(2))/$(1).gds \
	    -rd tech_file=$(call gds_dir,$(1),$(2))/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(call gds_dir,$(1),$(2))/$(call gds_key,$(1)).log 2>&1 && \
	  klayout -zz -rd gds=$(call gds_dir,$(1),$(2))/$(1).gds -rd png=$(call gds_dir,$(1),$(2))/$(1).png \
	    -r flow/gds_finish.py >> $(call gds_dir,$(1),$(2))/$(call gds_key,$(1)).log 2>&1 \
	    || { tail -20 $(call gds_dir,$(1),$(2))/$(call gds_key,$(1)).log; exit 1; })
endef

finish: route
	$(call flow_stage,finish,$(FLOW_DIR)/5_route.odb, \
	  $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v)
	$(call gds_stage,6_final)
	$(call run_keyed,pictures,$(FLOW_DIR)/pictures.key, \
	  flow/picture.tcl flow/settings.tcl $(FLOW_DIR)/3_place.def $(FLOW_DIR)/5_route.def, \
	  $(FLOW_DIR)/3_place.png $(FLOW_DIR)/3_place_congestion.png $(LAYOUT_PICTURE), \
	  rm -f $(FLOW_DIR)/picture.log && \
	  PICTURE_DEF=$(FLOW_DIR)/3_place.def $(PICTURE) && \
	  PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_IMAGE=$(FLOW_DIR)/3_place_congestion.png \
	    PICTURE_HEAT="Estimated Congestion (RUDY)" $(PICTURE) && \
	  PICTURE_DEF=$(FLOW_DIR)/5_route.def PICTURE_IMAGE=$(LAYOUT_PICTURE) PICTURE_WIDTH=600 \
	    PICTURE_WIRES=false PICTURE_HEAT="Placement Density" $(PICTURE) \
	    || { tail -20 $(FLOW_DIR)/picture.log; exit 1; })

# Pictures from the DEFs: the placement, its estimated congestion, and the
# small layout picture of the README, which shows the macros and the cell
# density without wires. make picture copies that one, or the ECO's, to
# doc/hlb_layout.png, the committed picture.
PICTURE        = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl >> $(FLOW_DIR)/picture.log 2>&1
LAYOUT_PICTURE = $(FLOW_DIR)/$(TOP)_layout.png

ECO_PICTURE = $(FLOW_DIR)/$(TOP)_eco_layout.png

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# An ECO runs on the routed release database and leaves the release's
# sources and stages as they are. RTL and bench changes stand as patches in
# eco/, applied to a copy of the sources. The patched RTL is synthesized
# again, which gives the netlist that the ECO's layout is proved equal to.
# The layout change itself is the delta netlist, synthesized from
# eco/*_delta.sv and bound to the release database's nets by
# eco/*_binding.tcl.
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_DELTA     := $(firstword $(wildcard eco/*_delta.sv))
ECO_BINDING   := $(firstword $(wildcard eco/*_binding.tcl))
ECO_DELTA_SDC := $(firstword $(wildcard eco/*_delta.sdc))
ECO_SRC       := $(ECO_DIR)/src
ECO_NETLIST   := $(ECO_DIR)/synth/$(TOP).v
ECO_DESIGN    := eco/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_DELTA_TOP  = $(basename $(notdir $(ECO_DELTA)))
ECO_DELTA_NETLIST = $(ECO_DIR)/delta/$(ECO_DELTA_TOP).v

# ECO_HOLD_TARGET, a hold slack in ps, makes every end under it a miss that
# the stage repairs. Left empty, only ends under 0 are repaired. The value is
# written to a file that joins the stage's key, so a new target reruns it.
ECO_HOLD_TARGET ?=
ECO_SETTINGS    := $(FLOW_DIR)/eco_settings.txt
export ECO_HOLD_TARGET

.PHONY: eco-src eco-synth eco-delta eco-logic eco-equiv

eco-src:
	$(call run_keyed,eco-src,$(ECO_DIR)/src.key, \
	  $(ECO_PATCHES) $(RTL_FILES) $(BENCH_FILES) $(WRAP_FILES) $(BENCH_BINDS) $(SIM_MODELS) design.json, \
	  $(ECO_RTL_FILES), \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	  tar cf - rtl tb sim design.json | tar xf - -C $(ECO_SRC) && \
	  for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done)

eco-synth: eco-src cells
	$(call run_keyed,eco-synth,$(ECO_DIR)/synth.key, \
	  tools/synth.tcl tools/tools.mk $(ECO_RTL_FILES) $(SDC_FILES) $(DONT_USE) $(LIB_FILES) $(MACRO_LIB_FILES), \
	  $(ECO_NETLIST) $(ECO_DIR)/synth/stages, \
	  mkdir -p $(ECO_DIR)/synth && \
	  export TOP="$(TOP)" SYNTH_DIR="$(ECO_DIR)/synth" RTL_FILES="$(ECO_RTL_FILES)" \
	         LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	         DONT_USE_FILE="$(DONT_USE)" SDC_FLOW="$(SDC_FLOW)"; \
	  $(SYNTH_RUN) > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }; \
	  $(call synth_summary,$(ECO_DIR)/synth))

eco-delta: cells
	@[ -n "$(ECO_DELTA)" ] && [ -n "$(ECO_BINDING)" ] && [ -n "$(ECO_DELTA_SDC)" ] \
	  || { echo "eco-delta: eco/ needs a *_delta.sv, its *_delta.sdc and a *_binding.tcl"; exit 1; }
	$(call run_keyed,eco-delta,$(ECO_DIR)/delta.key, \
	  tools/synth.tcl tools/tools.mk rtl/hlb_clock_gate.sv $(ECO_DELTA) $(ECO_DELTA_SDC) $(DONT_USE) $(LIB_FILES) $(MACRO_LIB_FILES), \
	  $(ECO_DELTA_NETLIST), \
	  mkdir -p $(ECO_DIR)/delta && \
	  export TOP="$(ECO_DELTA_TOP)" SYNTH_DIR="$(ECO_DIR)/delta" RTL_FILES="rtl/hlb_clock_gate.sv $(ECO_DELTA)" \
	         LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	         DONT_USE_FILE="$(DONT_USE)" SDC_FLOW="$(ECO_DELTA_SDC)"; \
	  $(SYNTH_RUN) > $(ECO_DIR)/delta/synth.log 2>&1 || { tail -20 $(ECO_DIR)/delta/synth.log; exit 1; }; \
	  $(call synth_summary,$(ECO_DIR)/delta))

# The delta's cells are placed in free sites near their fan-in and fan-out,
# its flops stitched into the chains and clocked from the tree, and the
# touched nets routed again.
eco-logic: finish eco-delta
	$(call run_keyed,eco-logic,$(FLOW_DIR)/eco_logic.key, \
	  flow/eco_logic.tcl flow/scan_swap.tcl $(FLOW_HELPERS) tools/tools.mk $(PNR_OPTIONS) $(SDC_FILES) $(DONT_USE) \
	  $(FLOW_DIR)/6_final.odb $(ECO_DELTA_NETLIST) $(ECO_BINDING), \
	  $(FLOW_DIR)/7_1_logic.odb $(FLOW_DIR)/7_1_logic.def $(FLOW_DIR)/7_1_logic_added.txt, \
	  ECO_DELTA_NETLIST=$(ECO_DELTA_NETLIST) ECO_DELTA_BINDING=$(ECO_BINDING) \
	    $(call pnr_script,flow/eco_logic.tcl,$(FLOW_DIR)/eco_logic.log) > /dev/null 2>&1 \
	    || { tail -30 $(FLOW_DIR)/eco_logic.log; exit 1; })

# The timing and limit repair runs on the logic change where there is one,
# else on the release's final database, and writes 7_eco with its GDS.
ECO_START := $(if $(ECO_PATCHES),7_1_logic,6_final)
ECO_START_DEPS := $(if $(ECO_PATCHES),eco-logic eco-synth,finish)

eco: $(ECO_START_DEPS)
	@mkdir -p $(FLOW_DIR) && echo "ECO_HOLD_TARGET=$(ECO_HOLD_TARGET)" > $(ECO_SETTINGS)
	$(call run_keyed,eco,$(FLOW_DIR)/eco.key, \
	  flow/eco.tcl $(FLOW_HELPERS) tools/tools.mk $(PNR_OPTIONS) $(SDC_FILES) $(DONT_USE) \
	  $(FLOW_DIR)/$(ECO_START).odb $(FLOW_DIR)/$(ECO_START).def $(ECO_SETTINGS), \
	  $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/7_eco.v, \
	  ECO_START=$(ECO_START) $(call pnr_script,flow/eco.tcl,$(FLOW_DIR)/eco.log) > /dev/null 2>&1 \
	    || { tail -30 $(FLOW_DIR)/eco.log; exit 1; })
	$(call gds_stage,7_eco)
	$(call run_keyed,eco-picture,$(FLOW_DIR)/eco_picture.key, \
	  flow/picture.tcl flow/settings.tcl $(FLOW_DIR)/7_eco.def, \
	  $(ECO_PICTURE), \
	  rm -f $(FLOW_DIR)/picture.log && \
	  PICTURE_DEF=$(FLOW_DIR)/7_eco.def PICTURE_IMAGE=$(ECO_PICTURE) PICTURE_WIDTH=600 \
	    PICTURE_WIRES=false PICTURE_HEAT="Placement Density" $(PICTURE) \
	    || { tail -20 $(FLOW_DIR)/picture.log; exit 1; })

# Equivalence of the ECO's netlist with the patched RTL
eco-equiv: eco
	$(call run_keyed,eco-equiv,$(EQUIV_DIR)/eco.key, \
	  tools/equiv.sh tools/tools.mk $(ECO_RTL_FILES) $(FLOW_DIR)/7_eco.v $(ECO_DIR)/synth.key, \
	  $(EQUIV_DIR)/eco/report.json, \
	  export TOP="$(TOP)" RTL_FILES="$(ECO_RTL_FILES)" LIB_FILES="$(LIB_FILES)" \
	         MACRO_LIB_FILES="$(MACRO_LIB_FILES)" STAGES_DIR="$(ECO_DIR)/synth/stages"; \
	  $(EQUIV_RUN) $(FLOW_DIR)/7_eco.v $(EQUIV_DIR)/eco > $(EQUIV_DIR)/eco.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/eco.log; exit 1; })

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------

# A metal-only change runs on the routed database of the logic ECO and uses
# only the spare cells that release 1.0 placed. Its RTL and bench patches in
# eco/metal/ apply on top of those of eco/ to a copy of their own, and the
# patched RTL is synthesized again for the equivalence check. The mapping of
# the change onto spare cells is the stage's script, eco/metal/*_spares.tcl,
# sourced by flow/eco_metal.tcl.
METAL_PATCHES  := $(sort $(wildcard eco/metal/*.patch))
METAL_SPARES   := $(firstword $(wildcard eco/metal/*_spares.tcl))
METAL_DIR      := build/metal
METAL_SRC      := $(METAL_DIR)/src
METAL_NETLIST  := $(METAL_DIR)/synth/$(TOP).v
METAL_DESIGN   := eco/metal/design.json
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_PICTURE  := $(FLOW_DIR)/$(TOP)_metal_layout.png
METAL_CHANGE_PICTURE := $(FLOW_DIR)/$(TOP)_metal_change.png

.PHONY: metal-src metal-synth eco-metal metal-equiv

metal-src:
	$(call run_keyed,metal-src,$(METAL_DIR)/src.key, \
	  $(ECO_PATCHES) $(METAL_PATCHES) $(RTL_FILES) $(BENCH_FILES) $(WRAP_FILES) $(BENCH_BINDS) $(SIM_MODELS) design.json, \
	  $(METAL_RTL_FILES), \
	  rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC) && \
	  tar cf - rtl tb sim design.json | tar xf - -C $(METAL_SRC) && \
	  for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -s -d $(METAL_SRC) -p1 < $$patch || exit 1; done)

metal-synth: metal-src cells
	$(call run_keyed,metal-synth,$(METAL_DIR)/synth.key, \
	  tools/synth.tcl tools/tools.mk $(METAL_RTL_FILES) $(SDC_FILES) $(DONT_USE) $(LIB_FILES) $(MACRO_LIB_FILES), \
	  $(METAL_NETLIST) $(METAL_DIR)/synth/stages, \
	  mkdir -p $(METAL_DIR)/synth && \
	  export TOP="$(TOP)" SYNTH_DIR="$(METAL_DIR)/synth" RTL_FILES="$(METAL_RTL_FILES)" \
	         LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	         DONT_USE_FILE="$(DONT_USE)" SDC_FLOW="$(SDC_FLOW)"; \
	  $(SYNTH_RUN) > $(METAL_DIR)/synth/synth.log 2>&1 || { tail -20 $(METAL_DIR)/synth/synth.log; exit 1; }; \
	  $(call synth_summary,$(METAL_DIR)/synth))

# The stage rewires spare cells on the logic ECO's routed database, routes the
# touched nets, and writes 8_metal with its GDS and picture.
eco-metal: eco metal-synth
	@[ -n "$(METAL_SPARES)" ] || { echo "eco-metal: eco/metal/ needs a *_spares.tcl"; exit 1; }
	$(call run_keyed,eco-metal,$(FLOW_DIR)/eco_metal.key, \
	  flow/eco_metal.tcl $(METAL_SPARES) $(FLOW_HELPERS) tools/tools.mk $(PNR_OPTIONS) $(SDC_FILES) $(DONT_USE) \
	  $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.def, \
	  $(FLOW_DIR)/8_metal.odb $(FLOW_DIR)/8_metal.def $(FLOW_DIR)/8_metal.v $(FLOW_DIR)/8_metal_spares.txt \
	    $(FLOW_DIR)/8_metal_registers.txt, \
	  METAL_SPARES=$(METAL_SPARES) $(call pnr_script,flow/eco_metal.tcl,$(FLOW_DIR)/eco_metal.log) > /dev/null 2>&1 \
	    || { tail -30 $(FLOW_DIR)/eco_metal.log; exit 1; })
	$(call gds_stage,8_metal)
	$(call run_keyed,metal-picture,$(FLOW_DIR)/metal_picture.key, \
	  flow/picture.tcl flow/settings.tcl $(FLOW_DIR)/8_metal.def $(FLOW_DIR)/8_metal_spares.txt, \
	  $(METAL_PICTURE), \
	  rm -f $(FLOW_DIR)/picture.log && \
	  PICTURE_DEF=$(FLOW_DIR)/8_metal.def PICTURE_IMAGE=$(METAL_PICTURE) PICTURE_WIDTH=600 \
	    PICTURE_WIRES=false PICTURE_HEAT="Placement Density" $(PICTURE) \
	    || { tail -20 $(FLOW_DIR)/picture.log; exit 1; })
	$(call run_keyed,metal-change-picture,$(FLOW_DIR)/metal_change_picture.key, \
	  flow/metal_picture.py $(FLOW_DIR)/8_metal.gds $(FLOW_DIR)/8_metal.def $(FLOW_DIR)/8_metal_spares.txt, \
	  $(METAL_CHANGE_PICTURE), \
	  klayout -zz -rd gds=$(FLOW_DIR)/8_metal.gds -rd def_path=$(FLOW_DIR)/8_metal.def \
	    -rd spares=$(FLOW_DIR)/8_metal_spares.txt -rd png=$(METAL_CHANGE_PICTURE) \
	    -r flow/metal_picture.py > $(FLOW_DIR)/metal_change_picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/metal_change_picture.log; exit 1; })

# Equivalence of the metal ECO's netlist with the patched RTL. The spare flops
# that the change uses take their registers' names in the checker's copy.
metal-equiv: eco-metal
	$(call run_keyed,metal-equiv,$(EQUIV_DIR)/metal.key, \
	  tools/equiv.sh tools/tools.mk $(METAL_RTL_FILES) $(FLOW_DIR)/8_metal.v $(FLOW_DIR)/8_metal_registers.txt \
	    $(METAL_DIR)/synth.key, \
	  $(EQUIV_DIR)/metal/report.json, \
	  export TOP="$(TOP)" RTL_FILES="$(METAL_RTL_FILES)" LIB_FILES="$(LIB_FILES)" \
	         MACRO_LIB_FILES="$(MACRO_LIB_FILES)" STAGES_DIR="$(METAL_DIR)/synth/stages" \
	         EQUIV_RENAMES="$(FLOW_DIR)/8_metal_registers.txt"; \
	  $(EQUIV_RUN) $(FLOW_DIR)/8_metal.v $(EQUIV_DIR)/metal > $(EQUIV_DIR)/metal.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/metal.log; exit 1; })

# The README's picture is that of the newest database. The metal ECO adds
# the picture of its spares and nets.
NEWEST_PICTURE = $(if $(METAL_PATCHES),$(METAL_PICTURE),$(if $(ECO_PATCHES),$(ECO_PICTURE),$(LAYOUT_PICTURE)))
picture: $(if $(METAL_PATCHES),eco-metal,$(if $(ECO_PATCHES),eco,finish))
	cp $(NEWEST_PICTURE) doc/$(TOP)_layout.png
	$(if $(METAL_PATCHES),cp $(METAL_CHANGE_PICTURE) doc/$(TOP)_metal_change.png)

# ----------------------------------------------------------------------------
# 1 GHz grade
# ----------------------------------------------------------------------------

# The grade is a new layout of release 1.2's function at 1 GHz, in the same
# outline and pins. Its RTL patches in grade/ apply on top of those of eco/
# and eco/metal/ to a copy of their own. Its stages are the release's
# scripts, run in a folder of their own with the grade's constraints and
# with grade/settings.tcl after flow/settings.tcl.
GRADE_PATCHES   := $(sort $(wildcard grade/*.patch))
GRADE_DIR       := build/grade
GRADE_SRC       := $(GRADE_DIR)/src
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_FLOW_DIR  := $(GRADE_DIR)/flow
GRADE_NETLIST   := $(GRADE_SYNTH_DIR)/$(TOP).v
GRADE_DESIGN    := grade/design.json
GRADE_SETTINGS  := grade/settings.tcl
GRADE_SDC_FLOW  := constraints/flow_1g.sdc
GRADE_SDC_FILES := $(SDC_FILES) constraints/grade_1g.sdc $(GRADE_SDC_FLOW)
GRADE_RTL_FILES := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
SIGNOFF_GRADE   := signoff run signoff/hlb_1g.toml

.PHONY: grade-src grade-synth grade-floorplan grade-place grade-cts grade-route grade-finish \
        grade-eco grade-equiv grade-placed-equiv grade-early grade-plan grade-picture checks-grade handoff-grade

grade-src:
	$(call run_keyed,grade-src,$(GRADE_DIR)/src.key, \
	  $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) $(RTL_FILES) $(BENCH_FILES) $(WRAP_FILES) $(BENCH_BINDS) \
	    $(SIM_MODELS) design.json, \
	  $(GRADE_RTL_FILES), \
	  rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC) && \
	  tar cf - rtl tb sim design.json | tar xf - -C $(GRADE_SRC) && \
	  for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES); do \
	    patch -s -d $(GRADE_SRC) -p1 < $$patch || exit 1; \
	  done)

grade-synth: grade-src cells
	$(call run_keyed,grade-synth,$(GRADE_SYNTH_DIR)/synth.key, \
	  tools/synth.tcl tools/tools.mk $(GRADE_RTL_FILES) $(GRADE_SDC_FILES) $(DONT_USE) $(LIB_FILES) $(MACRO_LIB_FILES), \
	  $(GRADE_NETLIST) $(GRADE_SYNTH_DIR)/stages, \
	  mkdir -p $(GRADE_SYNTH_DIR) && \
	  export TOP="$(TOP)" SYNTH_DIR="$(GRADE_SYNTH_DIR)" RTL_FILES="$(GRADE_RTL_FILES)" \
	         LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	         DONT_USE_FILE="$(DONT_USE)" SDC_FLOW="$(GRADE_SDC_FLOW)"; \
	  $(SYNTH_RUN) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }; \
	  $(call synth_summary,$(GRADE_SYNTH_DIR)))

# grade_stage NAME, PREVIOUS_DATABASE, OUTPUTS: a stage of the release's
# flow, run in the grade's folder
grade_stage = $(call run_keyed,grade-$(1),$(GRADE_FLOW_DIR)/$(1).key, \
  flow/$(1).tcl $(FLOW_HELPERS) $(GRADE_SETTINGS) tools/tools.mk $(PNR_OPTIONS) $(GRADE_SDC_FILES) $(DONT_USE) $(2), \
  $(3), \
  BUILD_DIR=$(GRADE_FLOW_DIR) NETLIST=$(GRADE_NETLIST) SDC_FLOW=$(GRADE_SDC_FLOW) GRADE_SETTINGS=$(GRADE_SETTINGS) \
    $(call pnr_script,flow/$(1).tcl,$(GRADE_FLOW_DIR)/$(1).log) > /dev/null 2>&1 \
    || { tail -30 $(GRADE_FLOW_DIR)/$(1).log; exit 1; })

grade-floorplan: grade-synth
	$(call grade_stage,floorplan,$(GRADE_NETLIST),$(GRADE_FLOW_DIR)/2_floorplan.odb)

grade-place: grade-floorplan
	$(call grade_stage,place,$(GRADE_FLOW_DIR)/2_floorplan.odb, \
	  $(GRADE_FLOW_DIR)/3_place.odb $(GRADE_FLOW_DIR)/3_place.def $(GRADE_FLOW_DIR)/3_place.v)

grade-cts: grade-place
	$(call grade_stage,cts,$(GRADE_FLOW_DIR)/3_place.odb,$(GRADE_FLOW_DIR)/4_cts.odb)

grade-route: grade-cts
	$(call grade_stage,route,$(GRADE_FLOW_DIR)/4_cts.odb,$(GRADE_FLOW_DIR)/5_route.odb)

grade-finish: grade-route
	$(call grade_stage,finish,$(GRADE_FLOW_DIR)/5_route.odb, \
	  $(GRADE_FLOW_DIR)/6_final.odb $(GRADE_FLOW_DIR)/6_final.def $(GRADE_FLOW_DIR)/6_final.v)

# The last violations are repaired by the release's ECO stage on the
# grade's routed database, which writes 7_eco with its GDS.
GRADE_ECO_SETTINGS := $(GRADE_FLOW_DIR)/eco_settings.txt
GRADE_PICTURE      := $(GRADE_FLOW_DIR)/$(TOP)_1g_layout.png

grade-eco: grade-finish
	@mkdir -p $(GRADE_FLOW_DIR) && echo "ECO_HOLD_TARGET=$(ECO_HOLD_TARGET)" > $(GRADE_ECO_SETTINGS)
	$(call run_keyed,grade-eco,$(GRADE_FLOW_DIR)/eco.key, \
	  flow/eco.tcl $(FLOW_HELPERS) $(GRADE_SETTINGS) tools/tools.mk $(PNR_OPTIONS) $(GRADE_SDC_FILES) $(DONT_USE) \
	    $(GRADE_FLOW_DIR)/6_final.odb $(GRADE_FLOW_DIR)/6_final.def $(GRADE_ECO_SETTINGS), \
	  $(GRADE_FLOW_DIR)/7_eco.odb $(GRADE_FLOW_DIR)/7_eco.def $(GRADE_FLOW_DIR)/7_eco.v, \
	  ECO_START=6_final BUILD_DIR=$(GRADE_FLOW_DIR) NETLIST=$(GRADE_NETLIST) SDC_FLOW=$(GRADE_SDC_FLOW) \
	    GRADE_SETTINGS=$(GRADE_SETTINGS) $(call pnr_script,flow/eco.tcl,$(GRADE_FLOW_DIR)/eco.log) > /dev/null 2>&1 \
	    || { tail -30 $(GRADE_FLOW_DIR)/eco.log; exit 1; })
	$(call gds_stage,7_eco,$(GRADE_FLOW_DIR))

# Equivalence of the grade's final netlist, and in CI of its placed one,
# with the grade's RTL
grade-equiv: grade-eco
	$(call run_keyed,grade-equiv,$(EQUIV_DIR)/grade.key, \
	  tools/equiv.sh tools/tools.mk $(GRADE_RTL_FILES) $(GRADE_FLOW_DIR)/7_eco.v $(GRADE_SYNTH_DIR)/synth.key, \
	  $(EQUIV_DIR)/grade/report.json, \
	  export TOP="$(TOP)" RTL_FILES="$(GRADE_RTL_FILES)" LIB_FILES="$(LIB_FILES)" \
	         MACRO_LIB_FILES="$(MACRO_LIB_FILES)" STAGES_DIR="$(GRADE_SYNTH_DIR)/stages"; \
	  $(EQUIV_RUN) $(GRADE_FLOW_DIR)/7_eco.v $(EQUIV_DIR)/grade > $(EQUIV_DIR)/grade.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/grade.log; exit 1; })

grade-placed-equiv: grade-place
	$(call run_keyed,grade-placed-equiv,$(EQUIV_DIR)/grade_placed.key, \
	  tools/equiv.sh tools/tools.mk $(GRADE_RTL_FILES) $(GRADE_FLOW_DIR)/3_place.v $(GRADE_SYNTH_DIR)/synth.key, \
	  $(EQUIV_DIR)/grade_placed/report.json, \
	  export TOP="$(TOP)" RTL_FILES="$(GRADE_RTL_FILES)" LIB_FILES="$(LIB_FILES)" \
	         MACRO_LIB_FILES="$(MACRO_LIB_FILES)" STAGES_DIR="$(GRADE_SYNTH_DIR)/stages"; \
	  $(EQUIV_RUN) $(GRADE_FLOW_DIR)/3_place.v $(EQUIV_DIR)/grade_placed > $(EQUIV_DIR)/grade_placed.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/grade_placed.log; exit 1; })

# Constraints and taps, and the floorplan and scan targets, of the grade's
# placed design
grade-early: grade-place
	$(SIGNOFF_GRADE) --early $(GRADE_FLOW_DIR)/3_place.def --out build/signoff/ci_grade_early

GRADE_CHECK_ENV := export NETLIST=$(GRADE_NETLIST) GRADE_SETTINGS=$(GRADE_SETTINGS);

grade-plan: grade-place
	@[ -n "$(PLAN_CHECK)" ] || { echo "grade-plan: no scripts/check_plan.* script"; exit 1; }
	$(GRADE_CHECK_ENV) $(call run_script,$(PLAN_CHECK),$(GRADE_FLOW_DIR)/3_place.def)

# The grade's picture names the macros and units.
grade-picture: grade-eco
	$(call run_keyed,grade-picture,$(GRADE_FLOW_DIR)/picture.key, \
	  flow/grade_picture.py $(GRADE_FLOW_DIR)/7_eco.def, \
	  $(GRADE_PICTURE), \
	  klayout -zz -rd def_path=$(GRADE_FLOW_DIR)/7_eco.def -rd lef_dir=$(PLATFORM_DIR)/lef \
	    -rd png=$(GRADE_PICTURE) -r flow/grade_picture.py > $(GRADE_FLOW_DIR)/picture.log 2>&1 \
	    || { tail -20 $(GRADE_FLOW_DIR)/picture.log; exit 1; })
	cp $(GRADE_PICTURE) doc/$(TOP)_1g_layout.png

checks-grade: grade-eco
	$(call own_checks,7_eco,$(GRADE_DESIGN),signoff/hlb_1g.toml,$(CHECKS_DIR)/grade,$(GRADE_FLOW_DIR),$(GRADE_CHECK_ENV))

# The grade's hand-off views, in a folder of their own. The abstract and pin
# order must equal release 1.2's committed ones, which the grade's sign-off
# compares.
GRADE_VIEWS_DIR     := $(GRADE_DIR)/handoff
GRADE_VIEWS_OUTPUTS = $(subst $(VIEWS_DIR)/,$(GRADE_VIEWS_DIR)/,$(VIEWS_OUTPUTS))

handoff-grade: grade-eco
	$(call run_keyed,handoff-grade,$(GRADE_VIEWS_DIR)/handoff.key, \
	  $(VIEWS_SCRIPTS) $(FLOW_HELPERS) $(GRADE_SETTINGS) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl \
	  $(GRADE_FLOW_DIR)/7_eco.odb $(GRADE_FLOW_DIR)/7_eco.def $(GRADE_FLOW_DIR)/7_eco.gds, \
	  $(GRADE_VIEWS_OUTPUTS), \
	  rm -rf $(GRADE_VIEWS_DIR) && mkdir -p $(GRADE_VIEWS_DIR) && \
	  cp $(GRADE_FLOW_DIR)/7_eco.gds $(GRADE_VIEWS_DIR)/$(TOP).gds && \
	  export VIEWS_STAGE=7_eco VIEWS_DIR=$(GRADE_VIEWS_DIR) BUILD_DIR=$(GRADE_FLOW_DIR) NETLIST=$(GRADE_NETLIST) \
	         SDC_FLOW=$(GRADE_SDC_FLOW) GRADE_SETTINGS=$(GRADE_SETTINGS); \
	  openroad -no_splash -no_init -threads $(THREADS) -exit views/parasitics.tcl \
	    > $(GRADE_VIEWS_DIR)/parasitics.log 2>&1 || { tail -30 $(GRADE_VIEWS_DIR)/parasitics.log; exit 1; }; \
	  $(call grade_view_step,views/abstract.tcl,abstract); \
	  for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    MODE=$$mode CORNER=$$corner $(call grade_view_step,views/constraints.tcl,constraints_$${mode}_$$corner); \
	  done; done; \
	  for corner in $(VIEWS_CORNERS); do \
	    CORNER=$$corner $(call grade_view_step,flow/handoff.tcl,handoff_$$corner); \
	  done)
	@for file in $(VIEWS_COMMITTED); do \
	  cmp -s $$file $(GRADE_VIEWS_DIR)/$$(basename $$file) \
	    || echo "handoff-grade: $(GRADE_VIEWS_DIR)/$$(basename $$file) differs from release 1.2's $$file"; \
	done

grade_view_step = $(call pnr_script,$(1),$(GRADE_VIEWS_DIR)/$(2).log) > /dev/null 2>&1 \
  || { tail -30 $(GRADE_VIEWS_DIR)/$(2).log; exit 1; }

# The grade's bench is release 1.2's with the grade's bench patch, on its
# own copy of the sources, with clk at the grade's period as in sign-off.
GRADE_BENCH_FILES = $(GRADE_RTL_FILES) $(addprefix $(GRADE_SRC)/,$(SIM_MODELS) $(BENCH_FILES) $(BENCH_BINDS))
GRADE_PERIOD      := +period_ns=1.0
GRADE_EXTRA_RUNS = $(METAL_EXTRA_RUNS) +test=hold \
                   $(addprefix +test=,status_window hold_any dropped_counts unlock_turns reset_in_flight \
                     claim_return forged_ticket reset_slots)

.PHONY: bench-grade bench-seeds-grade bench-wrap-grade

bench-grade: grade-src
	$(call bench_runs,$(GRADE_DESIGN),$(GRADE_BENCH_FILES),$(BENCH_DIR)/grade,$(GRADE_EXTRA_RUNS),$(GRADE_PERIOD))

bench-seeds-grade: grade-src
	@mkdir -p $(BENCH_DIR)/grade
	@printf '%s\n' $(GRADE_BENCH_FILES) "-v $(CELL_MODELS)" > $(BENCH_DIR)/grade/seeds.f
	@$(call sim_test,$(BENCH_DIR)/grade/seeds.f,$(BENCH_TOP),+test=seeds +first_seed=33 +last_seed=96 $(GRADE_PERIOD)) \
	  > $(BENCH_DIR)/grade/seeds_33_96.log 2>&1; status=$$?; \
	grep -E '^(seed|FIGURE)' $(BENCH_DIR)/grade/seeds_33_96.log; exit $$status

bench-wrap-grade: grade-src
	$(call bench_wrap,$(GRADE_RTL_FILES) $(addprefix $(GRADE_SRC)/,$(SIM_MODELS) $(WRAP_FILES) $(BENCH_BINDS)),$(BENCH_DIR)/grade,$(GRADE_PERIOD))

# ----------------------------------------------------------------------------
# 1 GHz low-power release
# ----------------------------------------------------------------------------

# Release 2.1 is the grade with its power recovered: the same function,
# ports and cycle counts in the same outline and pins. Its RTL and bench
# patches in lowpower/ apply on top of those of eco/, eco/metal/ and grade/
# to a copy of their own. Its stages are the release's scripts with
# lowpower/settings.tcl, which sources the grade's settings first, and a
# recovery stage between the final database and the ECO.
LP_PATCHES   := $(sort $(wildcard lowpower/*.patch))
LP_DIR       := build/lowpower
LP_SRC       := $(LP_DIR)/src
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_FLOW_DIR  := $(LP_DIR)/flow
LP_NETLIST   := $(LP_SYNTH_DIR)/$(TOP).v
LP_DESIGN    := lowpower/design.json
LP_SETTINGS  := lowpower/settings.tcl
LP_SETTINGS_FILES := $(GRADE_SETTINGS) $(LP_SETTINGS)
LP_RTL_FILES := $(addprefix $(LP_SRC)/,$(RTL_FILES))
SIGNOFF_LP   := signoff run signoff/hlb_1g_lp.toml

.PHONY: lp-src lp-synth lp-floorplan lp-place lp-cts lp-route lp-finish lp-recover lp-eco \
        lp-equiv lp-placed-equiv lp-early lp-plan lp-picture checks-lp handoff-lp \
        bench-lp bench-seeds-lp bench-wrap-lp

lp-src:
	$(call run_keyed,lp-src,$(LP_DIR)/src.key, \
	  $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) $(LP_PATCHES) $(RTL_FILES) $(BENCH_FILES) $(WRAP_FILES) \
	    $(BENCH_BINDS) $(SIM_MODELS) design.json, \
	  $(LP_RTL_FILES), \
	  rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) && \
	  tar cf - rtl tb sim design.json | tar xf - -C $(LP_SRC) && \
	  for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) $(LP_PATCHES); do \
	    patch -s -d $(LP_SRC) -p1 < $$patch || exit 1; \
	  done)

lp-synth: lp-src cells
	$(call run_keyed,lp-synth,$(LP_SYNTH_DIR)/synth.key, \
	  tools/synth.tcl tools/tools.mk $(LP_RTL_FILES) $(GRADE_SDC_FILES) $(DONT_USE) $(LIB_FILES) $(MACRO_LIB_FILES), \
	  $(LP_NETLIST) $(LP_SYNTH_DIR)/stages, \
	  mkdir -p $(LP_SYNTH_DIR) && \
	  export TOP="$(TOP)" SYNTH_DIR="$(LP_SYNTH_DIR)" RTL_FILES="$(LP_RTL_FILES)" \
	         LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	         DONT_USE_FILE="$(DONT_USE)" SDC_FLOW="$(GRADE_SDC_FLOW)"; \
	  $(SYNTH_RUN) > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1; }; \
	  $(call synth_summary,$(LP_SYNTH_DIR)))

# lp_stage NAME, PREVIOUS_DATABASE, OUTPUTS, ENVIRONMENT: a stage of the
# release's flow, run in the low-power folder
LP_STAGE_INPUTS = $(FLOW_HELPERS) $(LP_SCRIPTS) $(LP_SETTINGS_FILES) tools/tools.mk $(PNR_OPTIONS) \
                  $(GRADE_SDC_FILES) $(DONT_USE)
LP_STAGE_ENV    = BUILD_DIR=$(LP_FLOW_DIR) NETLIST=$(LP_NETLIST) SDC_FLOW=$(GRADE_SDC_FLOW) GRADE_SETTINGS=$(LP_SETTINGS)
lp_stage = $(call run_keyed,lp-$(1),$(LP_FLOW_DIR)/$(1).key, \
  flow/$(1).tcl $(LP_STAGE_INPUTS) $(2), \
  $(3), \
  $(4) $(LP_STAGE_ENV) $(call pnr_script,flow/$(1).tcl,$(LP_FLOW_DIR)/$(1).log) > /dev/null 2>&1 \
    || { tail -30 $(LP_FLOW_DIR)/$(1).log; exit 1; })

lp-floorplan: lp-synth
	$(call lp_stage,floorplan,$(LP_NETLIST),$(LP_FLOW_DIR)/2_floorplan.odb)

lp-place: lp-floorplan
	$(call lp_stage,place,$(LP_FLOW_DIR)/2_floorplan.odb, \
	  $(LP_FLOW_DIR)/3_place.odb $(LP_FLOW_DIR)/3_place.def $(LP_FLOW_DIR)/3_place.v)

lp-cts: lp-place
	$(call lp_stage,cts,$(LP_FLOW_DIR)/3_place.odb,$(LP_FLOW_DIR)/4_cts.odb)

lp-route: lp-cts
	$(call lp_stage,route,$(LP_FLOW_DIR)/4_cts.odb,$(LP_FLOW_DIR)/5_route.odb)

lp-finish: lp-route
	$(call lp_stage,finish,$(LP_FLOW_DIR)/5_route.odb, \
	  $(LP_FLOW_DIR)/6_final.odb $(LP_FLOW_DIR)/6_final.def $(LP_FLOW_DIR)/6_final.v)

# Downsizing and threshold recovery on the routed database, then the
# release's ECO stage repairs what remains and writes 7_eco with its GDS.
lp-recover: lp-finish
	$(call lp_stage,recover,$(LP_FLOW_DIR)/6_final.odb, \
	  $(LP_FLOW_DIR)/6_recover.odb $(LP_FLOW_DIR)/6_recover.def $(LP_FLOW_DIR)/6_recover.v)

LP_ECO_SETTINGS := $(LP_FLOW_DIR)/eco_settings.txt
LP_PICTURE      := $(LP_FLOW_DIR)/$(TOP)_1g_lp_layout.png

# At six port inputs the ECO stage read 4 to 6 ps more hold than the
# sign-off on the same layout (+1.0 against -0.9 ps, and +3.3 against
# -0.9 ps with a target of 3 ps), so the release's ECO repairs hold to 8 ps.
LP_ECO_HOLD_TARGET ?= 8

lp-eco: lp-recover
	@mkdir -p $(LP_FLOW_DIR) && echo "ECO_HOLD_TARGET=$(LP_ECO_HOLD_TARGET)" > $(LP_ECO_SETTINGS)
	$(call run_keyed,lp-eco,$(LP_FLOW_DIR)/eco.key, \
	  flow/eco.tcl $(LP_STAGE_INPUTS) $(LP_FLOW_DIR)/6_recover.odb $(LP_FLOW_DIR)/6_recover.def $(LP_ECO_SETTINGS), \
	  $(LP_FLOW_DIR)/7_eco.odb $(LP_FLOW_DIR)/7_eco.def $(LP_FLOW_DIR)/7_eco.v, \
	  ECO_START=6_recover ECO_HOLD_TARGET=$(LP_ECO_HOLD_TARGET) $(LP_STAGE_ENV) \
	    $(call pnr_script,flow/eco.tcl,$(LP_FLOW_DIR)/eco.log) > /dev/null 2>&1 \
	    || { tail -30 $(LP_FLOW_DIR)/eco.log; exit 1; })
	$(call gds_stage,7_eco,$(LP_FLOW_DIR))

# Equivalence of the final netlist, and in CI of the placed one, with the
# release's RTL
lp_equiv = $(call run_keyed,$(1),$(EQUIV_DIR)/$(2).key, \
  tools/equiv.sh tools/tools.mk $(LP_RTL_FILES) $(3) $(LP_SYNTH_DIR)/synth.key, \
  $(EQUIV_DIR)/$(2)/report.json, \
  export TOP="$(TOP)" RTL_FILES="$(LP_RTL_FILES)" LIB_FILES="$(LIB_FILES)" \
         MACRO_LIB_FILES="$(MACRO_LIB_FILES)" STAGES_DIR="$(LP_SYNTH_DIR)/stages"; \
  $(EQUIV_RUN) $(3) $(EQUIV_DIR)/$(2) > $(EQUIV_DIR)/$(2).log 2>&1 \
    || { tail -20 $(EQUIV_DIR)/$(2).log; exit 1; })

lp-equiv: lp-eco
	$(call lp_equiv,lp-equiv,lowpower,$(LP_FLOW_DIR)/7_eco.v)

lp-placed-equiv: lp-place
	$(call lp_equiv,lp-placed-equiv,lowpower_placed,$(LP_FLOW_DIR)/3_place.v)

# Constraints and taps, and the floorplan and scan targets, of the placed
# design
lp-early: lp-place
	$(SIGNOFF_LP) --early $(LP_FLOW_DIR)/3_place.def --out build/signoff/ci_lp_early

LP_CHECK_ENV := export NETLIST=$(LP_NETLIST) GRADE_SETTINGS=$(LP_SETTINGS);

lp-plan: lp-place
	@[ -n "$(PLAN_CHECK)" ] || { echo "lp-plan: no scripts/check_plan.* script"; exit 1; }
	$(LP_CHECK_ENV) $(call run_script,$(PLAN_CHECK),$(LP_FLOW_DIR)/3_place.def)

# The picture names the macros and units, and marks the gated macros.
lp-picture: lp-eco
	$(call run_keyed,lp-picture,$(LP_FLOW_DIR)/picture.key, \
	  flow/grade_picture.py $(LP_FLOW_DIR)/7_eco.def, \
	  $(LP_PICTURE), \
	  klayout -zz -rd def_path=$(LP_FLOW_DIR)/7_eco.def -rd lef_dir=$(PLATFORM_DIR)/lef \
	    -rd png=$(LP_PICTURE) -rd gated=1 -r flow/grade_picture.py > $(LP_FLOW_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LP_FLOW_DIR)/picture.log; exit 1; })
	cp $(LP_PICTURE) doc/$(TOP)_1g_lp_layout.png

checks-lp: lp-eco
	$(call own_checks,7_eco,$(LP_DESIGN),signoff/hlb_1g_lp.toml,$(CHECKS_DIR)/lowpower,$(LP_FLOW_DIR),$(LP_CHECK_ENV))

# The hand-off views, in a folder of their own. The abstract and pin order
# must equal release 1.2's committed ones, which the sign-off compares.
LP_VIEWS_DIR     := $(LP_DIR)/handoff
LP_VIEWS_OUTPUTS = $(subst $(VIEWS_DIR)/,$(LP_VIEWS_DIR)/,$(VIEWS_OUTPUTS))

handoff-lp: lp-eco
	$(call run_keyed,handoff-lp,$(LP_VIEWS_DIR)/handoff.key, \
	  $(VIEWS_SCRIPTS) $(FLOW_HELPERS) $(LP_SETTINGS_FILES) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl \
	  $(LP_FLOW_DIR)/7_eco.odb $(LP_FLOW_DIR)/7_eco.def $(LP_FLOW_DIR)/7_eco.gds, \
	  $(LP_VIEWS_OUTPUTS), \
	  rm -rf $(LP_VIEWS_DIR) && mkdir -p $(LP_VIEWS_DIR) && \
	  cp $(LP_FLOW_DIR)/7_eco.gds $(LP_VIEWS_DIR)/$(TOP).gds && \
	  export VIEWS_STAGE=7_eco VIEWS_DIR=$(LP_VIEWS_DIR) $(LP_STAGE_ENV); \
	  openroad -no_splash -no_init -threads $(THREADS) -exit views/parasitics.tcl \
	    > $(LP_VIEWS_DIR)/parasitics.log 2>&1 || { tail -30 $(LP_VIEWS_DIR)/parasitics.log; exit 1; }; \
	  $(call lp_view_step,views/abstract.tcl,abstract); \
	  for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    MODE=$$mode CORNER=$$corner $(call lp_view_step,views/constraints.tcl,constraints_$${mode}_$$corner); \
	  done; done; \
	  for corner in $(VIEWS_CORNERS); do \
	    CORNER=$$corner $(call lp_view_step,flow/handoff.tcl,handoff_$$corner); \
	  done)
	@for file in $(VIEWS_COMMITTED); do \
	  cmp -s $$file $(LP_VIEWS_DIR)/$$(basename $$file) \
	    || echo "handoff-lp: $(LP_VIEWS_DIR)/$$(basename $$file) differs from release 1.2's $$file"; \
	done

lp_view_step = $(call pnr_script,$(1),$(LP_VIEWS_DIR)/$(2).log) > /dev/null 2>&1 \
  || { tail -30 $(LP_VIEWS_DIR)/$(2).log; exit 1; }

# The bench is the grade's with the release's bench patch, on its own copy
# of the sources, with clk at 1 ns as in sign-off. The design file takes
# twelve runs, and the rest run here.
LP_BENCH_FILES = $(LP_RTL_FILES) $(addprefix $(LP_SRC)/,$(SIM_MODELS) $(BENCH_FILES) $(BENCH_BINDS))
LP_EXTRA_RUNS  = $(GRADE_EXTRA_RUNS) $(LP_OWN_RUNS)
LP_OWN_RUNS   := $(addprefix +test=,lp_resets lp_sweep_end lp_rows lp_closed lp_bursts)

bench-lp: lp-src
	$(call bench_runs,$(LP_DESIGN),$(LP_BENCH_FILES),$(BENCH_DIR)/lowpower,$(LP_EXTRA_RUNS),$(GRADE_PERIOD))

bench-seeds-lp: lp-src
	@mkdir -p $(BENCH_DIR)/lowpower
	@printf '%s\n' $(LP_BENCH_FILES) "-v $(CELL_MODELS)" > $(BENCH_DIR)/lowpower/seeds.f
	@$(call sim_test,$(BENCH_DIR)/lowpower/seeds.f,$(BENCH_TOP),+test=seeds +first_seed=33 +last_seed=96 $(GRADE_PERIOD)) \
	  > $(BENCH_DIR)/lowpower/seeds_33_96.log 2>&1; status=$$?; \
	grep -E '^(seed|FIGURE)' $(BENCH_DIR)/lowpower/seeds_33_96.log; exit $$status

bench-wrap-lp: lp-src
	$(call bench_wrap,$(LP_RTL_FILES) $(addprefix $(LP_SRC)/,$(SIM_MODELS) $(WRAP_FILES) $(BENCH_BINDS)),$(BENCH_DIR)/lowpower,$(GRADE_PERIOD))

# ----------------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------------

# Release 3.0 is release 2.1 in a smaller outline, with the same function,
# ports and cycle counts. It lays out release 2.1's netlist, synthesized from
# the same patched sources, with a floorplan script of its own and
# compact/settings.tcl after release 2.1's settings. A trial floorplan runs
# to placement in a folder of its own, with compact/trials/NAME.tcl.
CP_DIR       := build/compact
CP_FLOW_DIR  := $(CP_DIR)/flow
CP_DESIGN    := $(LP_DESIGN)
CP_SETTINGS  := compact/settings.tcl
CP_SETTINGS_FILES := $(LP_SETTINGS_FILES) $(CP_SETTINGS)
CP_TRIAL_DIR  = $(CP_DIR)/trials/$(TRIAL)
SIGNOFF_CP   := signoff run signoff/hlb_compact.toml

.PHONY: cp-floorplan cp-place cp-tracks cp-cts cp-route cp-finish cp-recover cp-eco \
        cp-equiv cp-placed-equiv cp-early cp-plan cp-picture cp-views cp-trial checks-cp handoff-cp \
        bench-cp bench-seeds-cp bench-wrap-cp

# cp_stage NAME, SCRIPT, PREVIOUS_DATABASE, OUTPUTS, DIR, SETTINGS, ENVIRONMENT:
# a stage of the derivative's flow
CP_STAGE_INPUTS = $(FLOW_HELPERS) $(LP_SCRIPTS) $(CP_SCRIPTS) $(CP_SETTINGS_FILES) tools/tools.mk \
                  $(PNR_OPTIONS) $(GRADE_SDC_FILES) $(DONT_USE)
cp_stage = $(call run_keyed,cp-$(1),$(strip $(5))/$(1).key, \
  $(2) $(CP_STAGE_INPUTS) $(6) $(3), \
  $(4), \
  $(7) BUILD_DIR=$(strip $(5)) NETLIST=$(LP_NETLIST) SDC_FLOW=$(GRADE_SDC_FLOW) GRADE_SETTINGS=$(strip $(6)) \
    $(call pnr_script,$(2),$(strip $(5))/$(1).log) > /dev/null 2>&1 || { tail -30 $(strip $(5))/$(1).log; exit 1; })

# cp_tracks DIR, SETTINGS: track use per region, layer and gcell column on a
# global route of the placed database, with its congestion map, and the
# worst setup path of each path class at SS
cp_tracks = $(call run_keyed,cp-tracks,$(1)/tracks.key, \
  scripts/route_measure.tcl scripts/congestion_map.py scripts/path_classes.tcl $(CP_STAGE_INPUTS) $(2) $(1)/3_place.odb, \
  $(1)/3_place_tracks_summary.txt $(1)/3_place_congestion_map.png $(1)/3_place_classes.txt, \
  BUILD_DIR=$(1) NETLIST=$(LP_NETLIST) SDC_FLOW=$(GRADE_SDC_FLOW) GRADE_SETTINGS=$(2) \
    TRACK_DB=$(1)/3_place.odb TRACK_PREFIX=$(1)/3_place_tracks \
    $(call pnr_script,scripts/route_measure.tcl,$(1)/tracks.log) > /dev/null 2>&1 \
    || { tail -30 $(1)/tracks.log; exit 1; }; \
  python3 scripts/congestion_map.py $(1)/3_place_tracks_gcells.csv --def $(1)/3_place.def \
    --output $(1)/3_place_congestion_map.png >> $(1)/tracks.log 2>&1 || { tail -10 $(1)/tracks.log; exit 1; }; \
  TRACK_DB=$(1)/3_place.odb MEASURE_DB=$(1)/3_place.odb MEASURE_PREFIX=$(1)/3_place \
    BUILD_DIR=$(1) NETLIST=$(LP_NETLIST) SDC_FLOW=$(GRADE_SDC_FLOW) GRADE_SETTINGS=$(2) \
    $(call pnr_script,scripts/path_classes.tcl,$(1)/classes.log) > /dev/null 2>&1 \
    || { tail -30 $(1)/classes.log; exit 1; })

cp-trial: lp-synth
	@[ -f compact/trials/$(TRIAL).tcl ] || { echo "cp-trial: no compact/trials/$(TRIAL).tcl (TRIAL=$(TRIAL))"; exit 1; }
	$(call cp_stage,floorplan,flow/compact_floorplan.tcl,$(LP_NETLIST),$(CP_TRIAL_DIR)/2_floorplan.odb, \
	  $(CP_TRIAL_DIR),compact/trials/$(TRIAL).tcl)
	$(call cp_stage,place,flow/place.tcl,$(CP_TRIAL_DIR)/2_floorplan.odb, \
	  $(CP_TRIAL_DIR)/3_place.odb $(CP_TRIAL_DIR)/3_place.def $(CP_TRIAL_DIR)/3_place.v, \
	  $(CP_TRIAL_DIR),compact/trials/$(TRIAL).tcl)
	$(call cp_tracks,$(CP_TRIAL_DIR),compact/trials/$(TRIAL).tcl)

cp-floorplan: lp-synth
	$(call cp_stage,floorplan,flow/compact_floorplan.tcl,$(LP_NETLIST),$(CP_FLOW_DIR)/2_floorplan.odb, \
	  $(CP_FLOW_DIR),$(CP_SETTINGS))

cp-place: cp-floorplan
	$(call cp_stage,place,flow/place.tcl,$(CP_FLOW_DIR)/2_floorplan.odb, \
	  $(CP_FLOW_DIR)/3_place.odb $(CP_FLOW_DIR)/3_place.def $(CP_FLOW_DIR)/3_place.v,$(CP_FLOW_DIR),$(CP_SETTINGS))

cp-tracks: cp-place
	$(call cp_tracks,$(CP_FLOW_DIR),$(CP_SETTINGS))

cp-cts: cp-place
	$(call cp_stage,cts,flow/cts.tcl,$(CP_FLOW_DIR)/3_place.odb,$(CP_FLOW_DIR)/4_cts.odb,$(CP_FLOW_DIR),$(CP_SETTINGS))

cp-route: cp-cts
	$(call cp_stage,route,flow/route.tcl,$(CP_FLOW_DIR)/4_cts.odb,$(CP_FLOW_DIR)/5_route.odb,$(CP_FLOW_DIR),$(CP_SETTINGS))

cp-finish: cp-route
	$(call cp_stage,finish,flow/finish.tcl,$(CP_FLOW_DIR)/5_route.odb, \
	  $(CP_FLOW_DIR)/6_final.odb $(CP_FLOW_DIR)/6_final.def $(CP_FLOW_DIR)/6_final.v,$(CP_FLOW_DIR),$(CP_SETTINGS))

cp-recover: cp-finish
	$(call cp_stage,recover,flow/recover.tcl,$(CP_FLOW_DIR)/6_final.odb, \
	  $(CP_FLOW_DIR)/6_recover.odb $(CP_FLOW_DIR)/6_recover.def $(CP_FLOW_DIR)/6_recover.v,$(CP_FLOW_DIR),$(CP_SETTINGS))

# The derivative's stages time the port budgets as the sign-off does, so its
# ECO repairs hold to a small target without a pad for a difference.
CP_ECO_SETTINGS    := $(CP_FLOW_DIR)/eco_settings.txt
CP_ECO_HOLD_TARGET ?= 2
CP_PICTURE         := $(CP_FLOW_DIR)/$(TOP)_compact_layout.png

cp-eco: cp-recover
	@mkdir -p $(CP_FLOW_DIR) && echo "ECO_HOLD_TARGET=$(CP_ECO_HOLD_TARGET)" > $(CP_ECO_SETTINGS)
	$(call cp_stage,eco,flow/eco.tcl,$(CP_FLOW_DIR)/6_recover.odb $(CP_FLOW_DIR)/6_recover.def $(CP_ECO_SETTINGS), \
	  $(CP_FLOW_DIR)/7_eco.odb $(CP_FLOW_DIR)/7_eco.def $(CP_FLOW_DIR)/7_eco.v,$(CP_FLOW_DIR),$(CP_SETTINGS), \
	  ECO_START=6_recover ECO_HOLD_TARGET=$(CP_ECO_HOLD_TARGET))
	$(call gds_stage,7_eco,$(CP_FLOW_DIR))

# Equivalence with release 2.1's RTL, of the final netlist and in CI of the
# placed one
cp-equiv: cp-eco
	$(call lp_equiv,cp-equiv,compact,$(CP_FLOW_DIR)/7_eco.v)

cp-placed-equiv: cp-place
	$(call lp_equiv,cp-placed-equiv,compact_placed,$(CP_FLOW_DIR)/3_place.v)

cp-early: cp-place
	$(SIGNOFF_CP) --early $(CP_FLOW_DIR)/3_place.def --out build/signoff/ci_compact_early

CP_CHECK_ENV := export NETLIST=$(LP_NETLIST) GRADE_SETTINGS=$(CP_SETTINGS);

cp-plan: cp-place
	@[ -n "$(PLAN_CHECK)" ] || { echo "cp-plan: no scripts/check_plan.* script"; exit 1; }
	$(CP_CHECK_ENV) $(call run_script,$(PLAN_CHECK),$(CP_FLOW_DIR)/3_place.def)

# The picture is drawn at the scale of release 2.1's, so that the two stand
# side by side in the README.
cp-picture: cp-eco lp-eco
	$(call run_keyed,cp-picture,$(CP_FLOW_DIR)/picture.key, \
	  flow/grade_picture.py $(CP_FLOW_DIR)/7_eco.def $(LP_FLOW_DIR)/7_eco.def, \
	  $(CP_PICTURE), \
	  klayout -zz -rd def_path=$(CP_FLOW_DIR)/7_eco.def -rd lef_dir=$(PLATFORM_DIR)/lef \
	    -rd png=$(CP_PICTURE) -rd gated=1 -rd scale_def=$(LP_FLOW_DIR)/7_eco.def \
	    -r flow/grade_picture.py > $(CP_FLOW_DIR)/picture.log 2>&1 \
	    || { tail -20 $(CP_FLOW_DIR)/picture.log; exit 1; })
	cp $(CP_PICTURE) doc/$(TOP)_compact_layout.png

checks-cp: cp-eco
	$(call own_checks,7_eco,$(CP_DESIGN),signoff/hlb_compact.toml,$(CHECKS_DIR)/compact,$(CP_FLOW_DIR),$(CP_CHECK_ENV))

# The derivative's hand-off views, in a folder of their own. Its abstract and
# pin order are its own, committed in views/compact/ by make cp-views, and
# the sign-off holds the built ones equal to them.
CP_VIEWS_DIR      := $(CP_DIR)/handoff
CP_VIEWS_OUTPUTS   = $(subst $(VIEWS_DIR)/,$(CP_VIEWS_DIR)/,$(VIEWS_OUTPUTS))
CP_VIEWS_COMMITTED := views/compact/$(TOP).lef views/compact/$(TOP)_pin_order.txt

handoff-cp: cp-eco
	$(call run_keyed,handoff-cp,$(CP_VIEWS_DIR)/handoff.key, \
	  $(VIEWS_SCRIPTS) $(FLOW_HELPERS) $(CP_SETTINGS_FILES) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl \
	  $(CP_FLOW_DIR)/7_eco.odb $(CP_FLOW_DIR)/7_eco.def $(CP_FLOW_DIR)/7_eco.gds, \
	  $(CP_VIEWS_OUTPUTS), \
	  rm -rf $(CP_VIEWS_DIR) && mkdir -p $(CP_VIEWS_DIR) && \
	  cp $(CP_FLOW_DIR)/7_eco.gds $(CP_VIEWS_DIR)/$(TOP).gds && \
	  export VIEWS_STAGE=7_eco VIEWS_DIR=$(CP_VIEWS_DIR) BUILD_DIR=$(CP_FLOW_DIR) NETLIST=$(LP_NETLIST) \
	         SDC_FLOW=$(GRADE_SDC_FLOW) GRADE_SETTINGS=$(CP_SETTINGS); \
	  openroad -no_splash -no_init -threads $(THREADS) -exit views/parasitics.tcl \
	    > $(CP_VIEWS_DIR)/parasitics.log 2>&1 || { tail -30 $(CP_VIEWS_DIR)/parasitics.log; exit 1; }; \
	  $(call cp_view_step,views/abstract.tcl,abstract); \
	  for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    MODE=$$mode CORNER=$$corner $(call cp_view_step,views/constraints.tcl,constraints_$${mode}_$$corner); \
	  done; done; \
	  for corner in $(VIEWS_CORNERS); do \
	    CORNER=$$corner $(call cp_view_step,flow/handoff.tcl,handoff_$$corner); \
	  done)
	@for file in $(CP_VIEWS_COMMITTED); do \
	  cmp -s $$file $(CP_VIEWS_DIR)/$$(basename $$file) \
	    || echo "handoff-cp: $(CP_VIEWS_DIR)/$$(basename $$file) differs from the committed $$file"; \
	done

cp_view_step = $(call pnr_script,$(1),$(CP_VIEWS_DIR)/$(2).log) > /dev/null 2>&1 \
  || { tail -30 $(CP_VIEWS_DIR)/$(2).log; exit 1; }

# Copies the built abstract and pin order into views/compact/, to commit
# with a new layout
cp-views: handoff-cp
	@mkdir -p views/compact
	cp $(CP_VIEWS_DIR)/$(TOP).lef $(CP_VIEWS_DIR)/$(TOP)_pin_order.txt views/compact/

# The bench is release 2.1's, on its sources, with the derivative's own runs
# added.
CP_EXTRA_RUNS = $(LP_EXTRA_RUNS)

bench-cp: lp-src
	$(call bench_runs,$(CP_DESIGN),$(LP_BENCH_FILES),$(BENCH_DIR)/compact,$(CP_EXTRA_RUNS),$(GRADE_PERIOD))

bench-seeds-cp: lp-src
	@mkdir -p $(BENCH_DIR)/compact
	@printf '%s\n' $(LP_BENCH_FILES) "-v $(CELL_MODELS)" > $(BENCH_DIR)/compact/seeds.f
	@$(call sim_test,$(BENCH_DIR)/compact/seeds.f,$(BENCH_TOP),+test=seeds +first_seed=33 +last_seed=96 $(GRADE_PERIOD)) \
	  > $(BENCH_DIR)/compact/seeds_33_96.log 2>&1; status=$$?; \
	grep -E '^(seed|FIGURE)' $(BENCH_DIR)/compact/seeds_33_96.log; exit $$status

bench-wrap-cp: lp-src
	$(call bench_wrap,$(LP_RTL_FILES) $(addprefix $(LP_SRC)/,$(SIM_MODELS) $(WRAP_FILES) $(BENCH_BINDS)),$(BENCH_DIR)/compact,$(GRADE_PERIOD))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every view comes from the final layout. The parasitics come first, since
# the constraints and timing views read them. Each Liberty view is written
# in a session of its own, because a session with several corners mixes
# their clock-to-output times. The constraints of each mode are resolved
# for each corner.
VIEWS_SCRIPTS  := views/abstract.tcl views/constraints.tcl views/parasitics.tcl flow/handoff.tcl
VIEWS_MODES    := func shift
VIEWS_CORNERS  := ss ff
VIEWS_OUTPUTS  := $(addprefix $(VIEWS_DIR)/$(TOP), .gds .spef .lef _pin_order.txt _sim.v _lvs.v \
                    $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) \
                    $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),_$(mode)_$(corner).sdc)))
VIEWS_COMMITTED := views/$(TOP).lef views/$(TOP)_pin_order.txt

# view_step SCRIPT, LOG: one router session of the hand-off
view_step = $(call pnr_script,$(1),$(VIEWS_DIR)/$(2).log) > /dev/null 2>&1 \
  || { tail -30 $(VIEWS_DIR)/$(2).log; exit 1; }

# The views are those of the newest database: the metal ECO's where
# eco/metal/ holds a change, else the logic ECO's where eco/ holds one, else
# the release's final one.
VIEWS_STAGE := $(if $(METAL_PATCHES),8_metal,$(if $(ECO_PATCHES),7_eco,6_final))
VIEWS_DEPS  := $(if $(METAL_PATCHES),eco-metal,$(if $(ECO_PATCHES),eco,finish))
export VIEWS_STAGE

handoff: $(VIEWS_DEPS)
	$(call run_keyed,handoff,$(VIEWS_DIR)/handoff.key, \
	  $(VIEWS_SCRIPTS) $(FLOW_HELPERS) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl \
	  $(FLOW_DIR)/$(VIEWS_STAGE).odb $(FLOW_DIR)/$(VIEWS_STAGE).def $(FLOW_DIR)/$(VIEWS_STAGE).gds, \
	  $(VIEWS_OUTPUTS), \
	  rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR) && \
	  cp $(FLOW_DIR)/$(VIEWS_STAGE).gds $(VIEWS_DIR)/$(TOP).gds && \
	  VIEWS_DIR=$(VIEWS_DIR) openroad -no_splash -no_init -threads $(THREADS) -exit views/parasitics.tcl \
	    > $(VIEWS_DIR)/parasitics.log 2>&1 || { tail -30 $(VIEWS_DIR)/parasitics.log; exit 1; }; \
	  VIEWS_DIR=$(VIEWS_DIR) $(call view_step,views/abstract.tcl,abstract); \
	  for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
	      $(call view_step,views/constraints.tcl,constraints_$${mode}_$$corner); \
	  done; done; \
	  for corner in $(VIEWS_CORNERS); do \
	    CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(call view_step,flow/handoff.tcl,handoff_$$corner); \
	  done)
	@for file in $(VIEWS_COMMITTED); do \
	  cmp -s $$file $(VIEWS_DIR)/$$(basename $$file) \
	    || echo "handoff: $$file differs from the build; make handoff-views renews it"; \
	done

# Renews the committed abstract and pin order from the build.
.PHONY: handoff-views
handoff-views: handoff
	cp $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEWS_COMMITTED))) views/

# ----------------------------------------------------------------------------
# Model, testbench and checks
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model

# One simulator run for each test that design.json lists, on the seed that
# it gives, or on SEED where make is given one. The kit's cell models give
# the clock gate cell, as a library that only fills what the sources leave
# out.
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Round-robin checks bound into every bank. The sign-off bench may not look
# inside the design, so they run only in the simulator runs here.
BENCH_BINDS := tb/hlb_bank_checks.sv

# bench_runs DESIGN, FILES, DIR, EXTRA, PLUSARGS: one simulator run for each
# test of DESIGN and each of EXTRA, whose words are joined by ~, with
# PLUSARGS added to every run
define bench_runs
@mkdir -p $(3)
@printf '%s\n' $(2) "-v $(CELL_MODELS)" > $(3)/files.f
@passed=0; failed=0; \
while read -r arguments; do \
  if [ "$(origin SEED)" != file ]; then arguments="$$(echo "$$arguments" | sed 's/ *+seed=[0-9]*//') +seed=$(SEED)"; fi; \
  name=$$(echo "$$arguments" | tr -c 'a-zA-Z0-9_\n' '_'); \
  arguments="$$arguments $(5)"; \
  if $(call sim_test,$(3)/files.f,$(BENCH_TOP),$$arguments) > $(3)/$$name.log 2>&1; then \
    echo "PASS bench $$arguments"; passed=$$((passed + 1)); \
  else \
    echo "FAIL bench $$arguments (log $(3)/$$name.log)"; failed=$$((failed + 1)); \
  fi; \
done < <(python3 -c 'import json; print("\n".join(json.load(open("$(1)"))["bench"]["plusargs"]))'; \
         for extra in $(4); do echo "$$extra" | tr '~' ' '; done); \
echo "bench: $$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

bench:
	$(call bench_runs,design.json,$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(BENCH_BINDS),$(BENCH_DIR))

# The ECO's bench runs on the patched copy of the sources.
ECO_BENCH_FILES = $(ECO_RTL_FILES) $(addprefix $(ECO_SRC)/,$(SIM_MODELS) $(BENCH_FILES) $(BENCH_BINDS))

# The sign-off bench takes twelve runs. The ring-full run of seed 1 is part of
# test=seeds there, and the runs below are made here too.
ECO_EXTRA_RUNS := +test=ring_full +test=random~+seed=2 \
                  $(addprefix +test=,hold_end hold_bound hold_pause hold_full hold_resets hold_register)

bench-eco: eco-src
	$(call bench_runs,$(ECO_DESIGN),$(ECO_BENCH_FILES),$(BENCH_DIR)/eco,$(ECO_EXTRA_RUNS))

# Seeds 33 to 96 of the workload and ring-full runs, which took no part in
# choosing the hold depth, for the record
bench-seeds-eco: eco-src
	@mkdir -p $(BENCH_DIR)/eco
	@printf '%s\n' $(ECO_BENCH_FILES) "-v $(CELL_MODELS)" > $(BENCH_DIR)/eco/seeds.f
	@$(call sim_test,$(BENCH_DIR)/eco/seeds.f,$(BENCH_TOP),+test=seeds +first_seed=33 +last_seed=96) \
	  > $(BENCH_DIR)/eco/seeds_33_96.log 2>&1; status=$$?; \
	grep -E '^(seed|FIGURE)' $(BENCH_DIR)/eco/seeds_33_96.log; exit $$status

# Counters preset near 2^32 by a deposit into the design, which the sign-off
# bench may not make. A run passes on exit 0 with a BENCH PASS line.
WRAP_TOP   := hlb_wrap_tb
WRAP_FILES := tb/hlb_wrap_tb.sv

# bench_wrap FILES, DIR, PLUSARGS
define bench_wrap
@mkdir -p $(2)
@printf '%s\n' $(1) "-v $(CELL_MODELS)" > $(2)/wrap.f
@if $(call sim_test,$(2)/wrap.f,$(WRAP_TOP),$(3)) > $(2)/wrap.log 2>&1 && \
    grep -qx 'BENCH PASS' $(2)/wrap.log; then \
  echo "PASS bench-wrap"; \
else \
  echo "FAIL bench-wrap (log $(2)/wrap.log)"; exit 1; \
fi
endef

bench-wrap:
	$(call bench_wrap,$(RTL_FILES) $(SIM_MODELS) $(WRAP_FILES) $(BENCH_BINDS),$(BENCH_DIR))

bench-wrap-eco: eco-src
	$(call bench_wrap,$(ECO_RTL_FILES) $(addprefix $(ECO_SRC)/,$(SIM_MODELS) $(WRAP_FILES) $(BENCH_BINDS)),$(BENCH_DIR)/eco)

# The metal ECO's bench runs on its own patched copy, with the runs of the
# logic ECO and its own directed runs.
METAL_BENCH_FILES = $(METAL_RTL_FILES) $(addprefix $(METAL_SRC)/,$(SIM_MODELS) $(BENCH_FILES) $(BENCH_BINDS))
METAL_EXTRA_RUNS := $(ECO_EXTRA_RUNS) $(addprefix +test=,hold_status hold_status_resets)

bench-metal: metal-src
	$(call bench_runs,$(METAL_DESIGN),$(METAL_BENCH_FILES),$(BENCH_DIR)/metal,$(METAL_EXTRA_RUNS))

bench-seeds-metal: metal-src
	@mkdir -p $(BENCH_DIR)/metal
	@printf '%s\n' $(METAL_BENCH_FILES) "-v $(CELL_MODELS)" > $(BENCH_DIR)/metal/seeds.f
	@$(call sim_test,$(BENCH_DIR)/metal/seeds.f,$(BENCH_TOP),+test=seeds +first_seed=33 +last_seed=96) \
	  > $(BENCH_DIR)/metal/seeds_33_96.log 2>&1; status=$$?; \
	grep -E '^(seed|FIGURE)' $(BENCH_DIR)/metal/seeds_33_96.log; exit $$status

bench-wrap-metal: metal-src
	$(call bench_wrap,$(METAL_RTL_FILES) $(addprefix $(METAL_SRC)/,$(SIM_MODELS) $(WRAP_FILES) $(BENCH_BINDS)),$(BENCH_DIR)/metal)

# Equivalence of the placed netlist with the RTL.
equiv:
	$(call run_keyed,equiv,$(EQUIV_DIR)/placed.key, \
	  tools/equiv.sh tools/tools.mk $(RTL_FILES) $(FLOW_DIR)/3_place.v $(SYNTH_DIR)/synth.key, \
	  $(EQUIV_DIR)/placed/report.json, \
	  export TOP="$(TOP)" RTL_FILES="$(RTL_FILES)" LIB_FILES="$(LIB_FILES)" \
	         MACRO_LIB_FILES="$(MACRO_LIB_FILES)" STAGES_DIR="$(SYNTH_DIR)/stages"; \
	  $(EQUIV_RUN) $(FLOW_DIR)/3_place.v $(EQUIV_DIR)/placed > $(EQUIV_DIR)/placed.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/placed.log; exit 1; })

# Constraints and taps of the placed design, before routing.
early:
	$(SIGNOFF) --early $(FLOW_DIR)/3_place.def --out build/signoff/ci_early

# Floorplan and scan targets of the placed design.
plan:
	@[ -n "$(PLAN_CHECK)" ] || { echo "plan: no scripts/check_plan.* script"; exit 1; }
	$(call run_script,$(PLAN_CHECK),$(FLOW_DIR)/3_place.def)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each check runs on its own, in this order. Those after place need the
# placed design and fail without it, and those after lp-place and cp-place
# need that level's placed design. The grade's flow (release 2.0) left CI
# when the compact derivative joined it, to keep CI near 20 minutes: release
# 2.1 takes the grade's settings and stages and adds its own, so its flow
# covers the grade's, and make signoff still builds and judges the grade.
CI_CHECKS := function place equiv early plan lp-place lp-equiv lp-early lp-plan \
             cp-place cp-equiv cp-early cp-plan

# Mutants and coverage run on release 1.0's RTL and on the RTL that release
# 3.0 ships, release 2.1's patched sources. The run on the shipped RTL is
# the longest and goes beside the others, so that CI stays near 20 minutes.
# Every configuration sets patience = 3, which leaves each bench run three
# times its time before a mutant counts as hung.
CI_SHIPPED_LOG := build/signoff/ci_compact_function.log

ci-function:
	@status=0; \
	$(MAKE) --no-print-directory lp-src || status=1; \
	mkdir -p $(dir $(CI_SHIPPED_LOG)); \
	$(SIGNOFF_CP) -v --only lock,design,bench,mutants,coverage --out build/signoff/ci_compact_function \
	  > $(CI_SHIPPED_LOG) 2>&1 & shipped=$$!; \
	$(MAKE) --no-print-directory bench || status=1; \
	$(MAKE) --no-print-directory bench-wrap || status=1; \
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function || status=1; \
	if [ -n "$(ECO_PATCHES)" ]; then \
	  $(MAKE) --no-print-directory bench-eco || status=1; \
	  $(MAKE) --no-print-directory bench-wrap-eco || status=1; \
	  $(SIGNOFF_ECO) --only lock,design,bench --out build/signoff/ci_eco_function || status=1; \
	fi; \
	if [ -n "$(METAL_PATCHES)" ]; then \
	  $(MAKE) --no-print-directory bench-metal || status=1; \
	  $(MAKE) --no-print-directory bench-wrap-metal || status=1; \
	  $(SIGNOFF_METAL) --only lock,design,bench --out build/signoff/ci_metal_function || status=1; \
	fi; \
	$(MAKE) --no-print-directory bench-grade || status=1; \
	$(MAKE) --no-print-directory bench-wrap-grade || status=1; \
	$(SIGNOFF_GRADE) --only lock,design,bench --out build/signoff/ci_grade_function || status=1; \
	$(MAKE) --no-print-directory bench-lp || status=1; \
	$(MAKE) --no-print-directory bench-wrap-lp || status=1; \
	$(SIGNOFF_LP) --only lock,design,bench --out build/signoff/ci_lp_function || status=1; \
	wait $$shipped || status=1; \
	cat $(CI_SHIPPED_LOG); \
	exit $$status

ci-place: place
ci-equiv: equiv
ci-early: early
ci-plan: plan
ci-grade-place: grade-place
ci-grade-equiv: grade-placed-equiv
ci-grade-early: grade-early
ci-grade-plan: grade-plan
ci-lp-place: lp-place
ci-lp-equiv: lp-placed-equiv
ci-lp-early: lp-early
ci-lp-plan: lp-plan
ci-cp-place: cp-place
ci-cp-equiv: cp-placed-equiv
ci-cp-early: cp-early
ci-cp-plan: cp-plan

ci:
	@passed=0; failed=0; placed=1; grade_placed=1; lp_placed=1; cp_placed=1; \
	for check in $(CI_CHECKS); do \
	  case $$check in \
	    function|place|grade-place|lp-place|cp-place) ready=1 ;; \
	    grade-*) ready=$$grade_placed ;; \
	    lp-*) ready=$$lp_placed ;; \
	    cp-*) ready=$$cp_placed ;; \
	    *) ready=$$placed ;; \
	  esac; \
	  if [ $$ready = 0 ]; then \
	    echo "FAIL $$check (no placed design)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "---- $$check"; \
	  if $(MAKE) --no-print-directory ci-$$check; then \
	    echo "PASS $$check"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$check"; failed=$$((failed + 1)); \
	    [ $$check = place ] && placed=0; \
	    [ $$check = grade-place ] && grade_placed=0; \
	    [ $$check = lp-place ] && lp_placed=0; \
	    [ $$check = cp-place ] && cp_placed=0; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

OWN_CHECKS := $(sort $(wildcard scripts/check_*.py scripts/check_*.tcl scripts/check_*.sh))
CHECKS_DIR := build/checks
MACRO_MODELS := $(foreach macro,$(MACROS),--model sim/$(macro).v)

# own_checks STAGE, DESIGN, CONFIG, OUT, DIR, ENVIRONMENT: the project's own
# checks of what sign-off does not measure, on the layout STAGE in DIR (the
# release's folder when empty): restricted cells, SLVT share, plan, scan
# flush of every chain, and unknown control outputs after reset in a
# four-state run of its netlist. ENVIRONMENT prefixes the check scripts.
define own_checks
@passed=0; failed=0; \
for check in $(OWN_CHECKS); do \
  echo "---- $$check"; \
  if $(6) $(call run_script,$$check,$(if $(5),$(5),$(FLOW_DIR))/$(1).def); then \
    passed=$$((passed + 1)); \
  else \
    echo "FAIL $$check"; failed=$$((failed + 1)); \
  fi; \
done; \
echo "---- scripts/scan_flush.py"; \
if SIM="$(SIM_COMMAND)" python3 scripts/scan_flush.py --netlist $(if $(5),$(5),$(FLOW_DIR))/$(1).v \
     $(MACRO_MODELS) --out $(4)/scan_flush; then \
  passed=$$((passed + 1)); else echo "FAIL scan_flush"; failed=$$((failed + 1)); fi; \
echo "---- scripts/xcheck.py"; \
if SIM="$(SIM_COMMAND)" python3 scripts/xcheck.py --design $(2) --config $(3) --out $(4)/xcheck && \
   SIM="$(SIM_COMMAND)" python3 scripts/xcheck.py --design $(2) --config $(3) --netlist $(if $(5),$(5),$(FLOW_DIR))/$(1).v \
     --out $(4)/xcheck_netlist; then \
  passed=$$((passed + 1)); else echo "FAIL xcheck"; failed=$$((failed + 1)); fi; \
echo "checks: $$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

.PHONY: checks-eco bench-eco bench-wrap-eco bench-seeds-eco checks-metal bench-metal bench-wrap-metal bench-seeds-metal

checks: finish
	$(call own_checks,6_final,design.json,signoff/hlb.toml,$(CHECKS_DIR))

checks-eco: eco
	$(call own_checks,7_eco,$(ECO_DESIGN),signoff/hlb_eco.toml,$(CHECKS_DIR)/eco)

checks-metal: eco-metal
	$(call own_checks,8_metal,$(METAL_DESIGN),signoff/hlb_metal.toml,$(CHECKS_DIR)/metal)

# The whole sign-off run, then the own checks and the simulator runs that
# look inside the design. All always run. The hand-off views come first,
# because the sign-off holds the committed abstract and pin order equal to
# them.
# With a change in eco/, the ECO's database, configuration, checks and
# benches follow those of the release, and with one in eco/metal/, those of
# the metal ECO follow. Those of the 1 GHz grade, of its low-power release
# and of the compact derivative come last. Any of them failing fails the
# run.
SIGNOFF_ECO   := signoff run signoff/hlb_eco.toml
SIGNOFF_METAL := signoff run signoff/hlb_metal.toml

signoff: finish handoff $(if $(ECO_PATCHES),eco eco-equiv) $(if $(METAL_PATCHES),eco-metal metal-equiv) \
         grade-eco grade-equiv handoff-grade lp-eco lp-equiv handoff-lp cp-eco cp-equiv handoff-cp
	@status=0; \
	$(SIGNOFF) --out build/signoff/hlb || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory bench || status=1; \
	$(MAKE) --no-print-directory bench-wrap || status=1; \
	if [ -n "$(ECO_PATCHES)" ]; then \
	  $(SIGNOFF_ECO) --out build/signoff/hlb_eco || status=1; \
	  $(MAKE) --no-print-directory checks-eco || status=1; \
	  $(MAKE) --no-print-directory bench-eco || status=1; \
	  $(MAKE) --no-print-directory bench-wrap-eco || status=1; \
	fi; \
	if [ -n "$(METAL_PATCHES)" ]; then \
	  $(SIGNOFF_METAL) --out build/signoff/hlb_metal || status=1; \
	  $(MAKE) --no-print-directory checks-metal || status=1; \
	  $(MAKE) --no-print-directory bench-metal || status=1; \
	  $(MAKE) --no-print-directory bench-wrap-metal || status=1; \
	fi; \
	$(SIGNOFF_GRADE) --out build/signoff/hlb_1g || status=1; \
	$(MAKE) --no-print-directory checks-grade || status=1; \
	$(MAKE) --no-print-directory bench-grade || status=1; \
	$(MAKE) --no-print-directory bench-wrap-grade || status=1; \
	$(SIGNOFF_LP) --out build/signoff/hlb_1g_lp || status=1; \
	$(MAKE) --no-print-directory checks-lp || status=1; \
	$(MAKE) --no-print-directory bench-lp || status=1; \
	$(MAKE) --no-print-directory bench-wrap-lp || status=1; \
	$(SIGNOFF_CP) --out build/signoff/hlb_compact || status=1; \
	$(MAKE) --no-print-directory checks-cp || status=1; \
	$(MAKE) --no-print-directory bench-cp || status=1; \
	$(MAKE) --no-print-directory bench-wrap-cp || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

versions:
	@$(tool_versions)

clean:
	rm -rf $(CELLS_DIR) $(SYNTH_DIR) $(FLOW_DIR) $(BENCH_DIR) $(EQUIV_DIR) $(ECO_DIR) $(VIEWS_DIR) $(METAL_DIR) $(GRADE_DIR) $(LP_DIR)
