# ------------------------------------------------------------------
# Makefile          Build of both levels, bench, model and views
# ------------------------------------------------------------------

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth port top views model bench clean pictures FORCE

BUILD ?= build

all: port top

# ------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Registers take the first threshold voltage, the others serve logic.
VTS := LVT RVT SLVT

# Cell libraries of one corner: $(call cell_libs,SS)
cell_libs = $(foreach vt,$(VTS), \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

LIBS_SS := $(strip $(call cell_libs,SS))
LIBS_TT := $(strip $(call cell_libs,TT))
LIBS_FF := $(strip $(call cell_libs,FF))

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells kept out of synthesis and repair
#   *x1p* *xp*          the platform's list against pin congestion
#   DFFHQx4 DFFL*       no scan twin
#   RVT and SLVT flops  registers stay on the first threshold voltage
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* \
                   DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
# Scan flops come only from the swap after the floorplan.
SYNTH_DONT_USE  := $(DONT_USE_COMMON) SDF*
LAYOUT_DONT_USE := $(DONT_USE_COMMON) SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------

COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
PORT_RTL   := $(sort $(wildcard rtl/port/*.v))

qcab_port_RTL         := $(COMMON_RTL) $(PORT_RTL)
qcab_port_SDC         ?= constraints/qcab_port.sdc
qcab_port_PARAMETERS  ?=
qcab_port_BLACKBOXES  :=
qcab_port_MACRO_LEFS  :=
qcab_port_MACRO_LIBS  :=
qcab_port_SYNTH_LIBS  :=
qcab_port_MAX_LAYER   := M6
# The last two stages of each reset synchronizer stay out of the chains.
qcab_port_SCAN_EXCLUDE := [.]release_(hold|out)\y

# The largest units, in colour in the pictures
qcab_port_PICTURE_UNITS := u_merge u_request u_complete u_rx_fifo u_tx_fifo u_unpack u_pack u_link_tx

# The partition is a hardened block at the top, given by its views.
PORT_VIEWS := $(BUILD)/qcab_port/views

qcab_top_RTL          := $(COMMON_RTL) $(sort $(wildcard rtl/sram/*.v)) $(PORT_RTL) \
                         $(sort $(wildcard rtl/top/*.v))
qcab_top_SDC          ?= constraints/qcab_top.sdc
qcab_top_PARAMETERS   ?=
qcab_top_BLACKBOXES   := qcab_port
qcab_top_MACRO_LEFS   := $(SRAM_LEFS) $(PORT_VIEWS)/qcab_port.lef
qcab_top_MACRO_LIBS   := $(SRAM_LIBS) $(PORT_VIEWS)/qcab_port_ss.lib
qcab_top_SYNTH_LIBS   := $(SRAM_LIBS)
qcab_top_MAX_LAYER    := M7
# The band's long buses route on M4 to M7, so placement and repair
# estimate signal wires from M4 and M5.
qcab_top_WIRE_LAYERS  := M4 M5
qcab_top_SCAN_EXCLUDE := $(qcab_port_SCAN_EXCLUDE)
qcab_top_PICTURE_UNITS := u_port0 u_port1 u_port2 u_port3 u_rob u_mbb u_order u_req_arb

LEVELS := qcab_port qcab_top
STAGES := 1_floorplan 2_pdn 3_scan 4_place

# The partition goes on to a routed layout.
PORT_STAGES := 5_scan_stitch 6_cts 7_route 8_eco

# The top goes on to scan stitching, global routing, its clock trees and
# routing.
TOP_STAGES := 5_scan_stitch 5_grt 6_cts 7_route 8_eco

# A level's SDC and the files beside it that share its name
sdc_files = $(sort $($(1)_SDC) $(wildcard $(basename $($(1)_SDC))*.sdc))

# Common scripts that the stages source
LAYOUT_COMMON := flow/common/setup.tcl flow/common/scan_swap.tcl flow/common/scan.tcl \
                 flow/common/ports.tcl \
                 flow/common/reports.tcl flow/common/scan_stitch.tcl flow/common/stitch.tcl \
                 flow/common/clock_reports.tcl flow/common/hold_causes.tcl $(LAYOUT_HOOKS)

# Script of each stage: the level's own, or the common one
1_floorplan_SCRIPT = flow/$(1)/floorplan.tcl
2_pdn_SCRIPT       = flow/$(1)/pdn.tcl
3_scan_SCRIPT      = flow/common/scan.tcl
4_place_SCRIPT     = flow/$(1)/place.tcl
5_scan_stitch_SCRIPT = flow/common/stitch.tcl
5_grt_SCRIPT       = flow/$(1)/global_route.tcl
6_cts_SCRIPT       = flow/$(1)/cts.tcl
7_route_SCRIPT     = flow/$(1)/route.tcl
8_eco_SCRIPT       = flow/common/eco.tcl

# Input of each stage
1_floorplan_INPUT = $(BUILD)/$(1)/synth/synth.v
2_pdn_INPUT       = $(BUILD)/$(1)/layout/1_floorplan.odb
3_scan_INPUT      = $(BUILD)/$(1)/layout/2_pdn.odb
4_place_INPUT     = $(BUILD)/$(1)/layout/3_scan.odb
5_scan_stitch_INPUT = $(BUILD)/$(1)/layout/4_place.odb
5_grt_INPUT       = $(BUILD)/$(1)/layout/5_scan_stitch.odb
6_cts_INPUT       = $(BUILD)/$(1)/layout/$(if $(filter qcab_top,$(1)),5_grt,5_scan_stitch).odb
7_route_INPUT     = $(BUILD)/$(1)/layout/6_cts.odb
8_eco_INPUT       = $(BUILD)/$(1)/layout/7_route.odb

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stamp holds the tool versions, the settings and the hash of every
# input, and is rewritten only when that text changes. Targets depend on
# stamps, so a stage is redone when its inputs' content changes, not
# when a file is merely touched. Each writer takes a file of its own
# first, because parallel makes may refresh the same stamp.
TOOL_STAMP := $(TOOL_VERSIONS)

# $(call stamp_rule,STAMP,INPUTS,SETTINGS)
define stamp_rule
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ echo '$(TOOL_STAMP)'; echo '$(subst ',,$(3))'; sha256sum $(2) /dev/null; } > $$@.$$$$$$$$.new; \
	    if cmp -s $$@.$$$$$$$$.new $$@; then rm -f $$@.$$$$$$$$.new; else mv -f $$@.$$$$$$$$.new $$@; fi
endef

FORCE:

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Settings of a level's synthesis, as the script's environment
synth_env = SYNTH_TOP=$(1) \
    SYNTH_DIR=$(BUILD)/$(1)/synth \
    SYNTH_FILES=$(BUILD)/$(1)/synth/rtl.f \
    SYNTH_SDC=$($(1)_SDC) \
    SYNTH_SDC_DIR=/opt/signoff \
    SYNTH_PARAMETERS='$($(1)_PARAMETERS)' \
    SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' \
    SYNTH_THREADS=$(SYNTH_THREADS) \
    SYNTH_LIBS='$(LIBS_SS) $($(1)_SYNTH_LIBS)' \
    DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
    TECH_LEF=$(TECH_LEF) \
    SC_LEFS='$(SC_LEFS)' \
    SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl

define synth_rules
$(eval $(call stamp_rule,$(BUILD)/$(1)/stamps/synth.sha,$($(1)_RTL) $(call sdc_files,$(1)) $(SYNTH_SCRIPT),$(call synth_env,$(1))))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $$(@D)
	@printf '%s\n' $($(1)_RTL) > $$(@D)/rtl.f
	@echo "synthesis of $(1)"
	@$(call synth_env,$(1)) $(SYNTH) > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/cells_by_unit.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/synth.v)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# Settings of a level's layout stages, as the scripts' environment
layout_env = DESIGN=$(1) \
    FLOW_COMMON=flow/common \
    LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
    PLATFORM_DIR=$(PLATFORM_DIR) \
    CORNERS=ss \
    LIBS_SS='$(LIBS_SS)' \
    MACRO_LIBS_SS='$($(1)_MACRO_LIBS)' \
    TECH_LEF=$(TECH_LEF) \
    SC_LEFS='$(SC_LEFS)' \
    MACRO_LEFS='$($(1)_MACRO_LEFS)' \
    SDC_FILE=$($(1)_SDC) \
    MIN_ROUTING_LAYER=M2 \
    MIN_CLOCK_LAYER=M4 \
    MAX_ROUTING_LAYER=$($(1)_MAX_LAYER) \
    $(if $($(1)_WIRE_LAYERS),SIGNAL_WIRE_LAYERS='$($(1)_WIRE_LAYERS)') \
    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
    SCAN_EXCLUDE='$($(1)_SCAN_EXCLUDE)' \
    REPORT_DIR=$(BUILD)/$(1)/reports

# Settings of the stages behind the clock tree, which repair hold at the
# fast corner too. The hold margin covers the change from placement
# estimates to extracted wires and the few picoseconds by which flat
# timing at the top reads hold inside a block worse than the block alone.
# The skew bound leaves half of the 60 ps allowed in a domain to routing.
HOLD_MARGIN  := 8
CTS_MAX_SKEW := 30
6_cts_ENV   = CORNERS='ss ff' LIBS_FF='$(LIBS_FF)' MACRO_LIBS_FF= HOLD_MARGIN=$(HOLD_MARGIN) \
    CTS_MAX_SKEW=$(CTS_MAX_SKEW)
7_route_ENV = CORNERS='ss ff' LIBS_FF='$(LIBS_FF)' MACRO_LIBS_FF= HOLD_MARGIN=$(HOLD_MARGIN) \
    ROUTE_THREADS=$(ROUTE_THREADS)

# The router takes 8 threads, fixed so that its runs repeat exactly.
ROUTE_THREADS := 8

# The ECO moves the logic of paths within this setup margin at SS to
# SLVT. The flow's timer takes the early arrival at an output budget's
# reference register where sign-off takes the late one, so the margin is
# held in the flow's reading, which is the stricter.
ECO_SETUP_MARGIN := 5
8_eco_ENV   = CORNERS='ss ff' LIBS_FF='$(LIBS_FF)' MACRO_LIBS_FF= HOLD_MARGIN=$(HOLD_MARGIN) \
    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

# The top's fast corner takes the macros' views too, and its router runs
# on 4 threads. A level's own settings of a stage come last.
qcab_top_6_cts_ENV   = MACRO_LIBS_FF='$(SRAM_LIBS) $(PORT_VIEWS)/qcab_port_ff.lib' \
    BRANCH_AIMS=flow/qcab_top/branch_aims.tcl
qcab_top_7_route_ENV = MACRO_LIBS_FF='$(SRAM_LIBS) $(PORT_VIEWS)/qcab_port_ff.lib' ROUTE_THREADS=4
qcab_top_8_eco_ENV   = MACRO_LIBS_FF='$(SRAM_LIBS) $(PORT_VIEWS)/qcab_port_ff.lib'

# The stages that repair hold read the partition's fast view too.
qcab_top_6_cts_INPUTS   := $(PORT_VIEWS)/qcab_port_ff.lib flow/qcab_top/branch_aims.tcl
qcab_top_7_route_INPUTS := $(PORT_VIEWS)/qcab_port_ff.lib
qcab_top_8_eco_INPUTS   := $(PORT_VIEWS)/qcab_port_ff.lib

# $(call stage_rules,LEVEL,STAGE)
define stage_rules
$(eval $(call stamp_rule,$(BUILD)/$(1)/stamps/$(2).sha, \
    $(call $(2)_INPUT,$(1)) $(call $(2)_SCRIPT,$(1)) $(LAYOUT_COMMON) \
    $(call sdc_files,$(1)) $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS) $($(1)_$(2)_INPUTS), \
    $(call layout_env,$(1)) $($(2)_ENV) $($(1)_$(2)_ENV)))

$(BUILD)/$(1)/layout/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sha
	@mkdir -p $$(@D) $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@echo "$(1) $(2)"
	@SECONDS=0; $(call layout_env,$(1)) $($(2)_ENV) $($(1)_$(2)_ENV) LAYOUT_STAGE=$(2) \
	    LAYOUT_INPUT=$(call $(2)_INPUT,$(1)) LAYOUT_OUTPUT=$$(basename $$@) \
	    $(LAYOUT) -exit $(call $(2)_SCRIPT,$(1)) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	    echo "$(1) $(2) $$$$SECONDS s" >> $(BUILD)/$(1)/logs/runtimes.log
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach stage,$(PORT_STAGES),$(eval $(call stage_rules,qcab_port,$(stage))))
$(foreach stage,$(TOP_STAGES),$(eval $(call stage_rules,qcab_top,$(stage))))

port: $(BUILD)/qcab_port/layout/final.gds
top:  $(BUILD)/qcab_top/layout/final.gds

# ------------------------------------------------------------------
# Routed partition
# ------------------------------------------------------------------

PORT_LAYOUT := $(BUILD)/qcab_port/layout
PORT_FINAL  := $(PORT_LAYOUT)/final

$(eval $(call stamp_rule,$(BUILD)/qcab_port/stamps/final.sha, \
    $(PORT_LAYOUT)/8_eco.odb flow/common/final.tcl $(LAYOUT_COMMON) $(call sdc_files,qcab_port), \
    $(call layout_env,qcab_port) $(7_route_ENV)))

$(PORT_FINAL).odb $(PORT_FINAL).def $(PORT_FINAL).v $(PORT_FINAL).spef &: $(BUILD)/qcab_port/stamps/final.sha
	@echo "qcab_port final"
	@$(call layout_env,qcab_port) $(7_route_ENV) LAYOUT_STAGE=final \
	    LAYOUT_INPUT=$(PORT_LAYOUT)/8_eco.odb LAYOUT_OUTPUT=$(PORT_FINAL) \
	    $(LAYOUT) -exit flow/common/final.tcl > $(BUILD)/qcab_port/logs/final.log 2>&1 \
	    || { tail -30 $(BUILD)/qcab_port/logs/final.log; exit 1; }

# The GDS is streamed by KLayout with the platform's layer map and the
# kit's cell layouts. KLayout finds the LEF files from the DEF's folder,
# so a run-time copy of the platform's technology file names them from
# there; from elsewhere the vias would be lost with only a warning.
CELL_GDS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# KLayout only warns when the technology file's LEF paths miss, for example
# in a build folder copied to another depth, and the GDS then lacks cells
# and vias. Those warnings fail the stream.
GDS_LOST := Macro not found in LEF|Cannot determine routing layers
PYTHON_EXE ?= python3

$(PORT_LAYOUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --lef-files $(TECH_LEF) $(SC_LEFS) --reference-dir $(@D)

$(PORT_FINAL).gds: $(PORT_FINAL).def $(PORT_LAYOUT)/klayout.lyt
	@echo "qcab_port GDS"
	@klayout -zz -rd design_name=qcab_port -rd in_def=$(PORT_FINAL).def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$@ -rd tech_file=$(PORT_LAYOUT)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/qcab_port/logs/gds.log 2>&1 \
	    || { tail -30 $(BUILD)/qcab_port/logs/gds.log; exit 1; }
	@! grep -Eq '^\[ERROR\]|$(GDS_LOST)' $(BUILD)/qcab_port/logs/gds.log \
	    || { grep -E '^\[ERROR\]|$(GDS_LOST)' $(BUILD)/qcab_port/logs/gds.log | head; rm -f $@; exit 1; }

# ------------------------------------------------------------------
# Routed top
# ------------------------------------------------------------------

TOP_LAYOUT := $(BUILD)/qcab_top/layout
TOP_FINAL  := $(TOP_LAYOUT)/final

# Output window ECO, after 8_eco: four sessions of one corner each, with
# the sign-off mode's constraints, so that the port budgets count from
# the reference register that sign-off and flat timing take at that
# corner. The setup target and hold floor leave a few picoseconds for the
# final extraction and the flat netlist.
WINDOW_SETUP_TARGET := 3
WINDOW_HOLD_FLOOR   := 3
WINDOW_WORK         := $(TOP_LAYOUT)/9_window_work

# Partition branch buffers that go to SLVT in the same stage, which
# brings that partition's registers earlier against the south-strip
# registers that face them (runs/qcab_top_branches_2.rst).
WINDOW_FAST_BRANCHES := partition_clock_3

WINDOW_SS_ENV = $(call layout_env,qcab_top) SDC_FILE=$(basename $(qcab_top_SDC))_func.sdc \
    WINDOW_SPEF=$(TOP_LAYOUT)/8_eco.spef WINDOW_WORK=$(WINDOW_WORK) \
    WINDOW_SETUP_TARGET=$(WINDOW_SETUP_TARGET) WINDOW_HOLD_FLOOR=$(WINDOW_HOLD_FLOOR) \
    WINDOW_FAST_BRANCHES='$(WINDOW_FAST_BRANCHES)' \
    LAYOUT_STAGE=9_window LAYOUT_OUTPUT=$(TOP_LAYOUT)/9_window
WINDOW_FF_ENV = $(WINDOW_SS_ENV) CORNERS=ff LIBS_FF='$(LIBS_FF)' \
    MACRO_LIBS_FF='$(SRAM_LIBS) $(PORT_VIEWS)/qcab_port_ff.lib'

$(eval $(call stamp_rule,$(BUILD)/qcab_top/stamps/9_window.sha, \
    $(TOP_LAYOUT)/8_eco.odb flow/common/window.tcl $(LAYOUT_COMMON) $(call sdc_files,qcab_top) \
    $(qcab_top_MACRO_LEFS) $(qcab_top_MACRO_LIBS) $(PORT_VIEWS)/qcab_port_ff.lib, \
    $(WINDOW_FF_ENV)))

# $(call window_step,STEP,ENV,INPUT)
window_step = $(2) WINDOW_STEP=$(1) LAYOUT_INPUT=$(3) \
    $(LAYOUT) -exit flow/common/window.tcl > $(BUILD)/qcab_top/logs/9_window_$(1).log 2>&1 \
    || { tail -30 $(BUILD)/qcab_top/logs/9_window_$(1).log; exit 1; }

$(TOP_LAYOUT)/9_window.odb: $(BUILD)/qcab_top/stamps/9_window.sha
	@echo "qcab_top 9_window"
	@rm -rf $(WINDOW_WORK) && mkdir -p $(WINDOW_WORK)
	@SECONDS=0; \
	$(call window_step,select,$(WINDOW_SS_ENV),$(TOP_LAYOUT)/8_eco.odb) && \
	$(call window_step,hold,$(WINDOW_FF_ENV),$(TOP_LAYOUT)/8_eco.odb) && \
	$(call window_step,apply,$(WINDOW_SS_ENV),$(TOP_LAYOUT)/8_eco.odb) && \
	$(call window_step,check,$(WINDOW_FF_ENV),$(WINDOW_WORK)/apply.odb) && \
	echo "qcab_top 9_window $$SECONDS s" >> $(BUILD)/qcab_top/logs/runtimes.log

$(eval $(call stamp_rule,$(BUILD)/qcab_top/stamps/final.sha, \
    $(TOP_LAYOUT)/9_window.odb flow/common/final.tcl $(LAYOUT_COMMON) $(call sdc_files,qcab_top) \
    $(qcab_top_MACRO_LEFS) $(qcab_top_MACRO_LIBS) $(qcab_top_7_route_INPUTS), \
    $(call layout_env,qcab_top) $(7_route_ENV) $(qcab_top_7_route_ENV)))

$(TOP_FINAL).odb $(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef &: $(BUILD)/qcab_top/stamps/final.sha
	@echo "qcab_top final"
	@SECONDS=0; $(call layout_env,qcab_top) $(7_route_ENV) $(qcab_top_7_route_ENV) LAYOUT_STAGE=final \
	    LAYOUT_INPUT=$(TOP_LAYOUT)/9_window.odb LAYOUT_OUTPUT=$(TOP_FINAL) \
	    $(LAYOUT) -exit flow/common/final.tcl > $(BUILD)/qcab_top/logs/final.log 2>&1 \
	    || { tail -30 $(BUILD)/qcab_top/logs/final.log; exit 1; }; \
	    echo "qcab_top final $$SECONDS s" >> $(BUILD)/qcab_top/logs/runtimes.log

# The top's GDS takes the partition's GDS and the cell layouts. The kit
# has no layout of the SRAMs, so their cells stay empty, as the pattern
# allows for both macros.
$(TOP_LAYOUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --lef-files $(TECH_LEF) $(SC_LEFS) $(qcab_top_MACRO_LEFS) --reference-dir $(@D)

$(TOP_FINAL).gds: $(TOP_FINAL).def $(TOP_LAYOUT)/klayout.lyt $(PORT_VIEWS)/qcab_port.gds
	@echo "qcab_top GDS"
	@GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=qcab_top -rd in_def=$(TOP_FINAL).def \
	    -rd in_files="$(CELL_GDS) $(PORT_VIEWS)/qcab_port.gds" -rd seal_file= -rd layer_map= \
	    -rd out_file=$@ -rd tech_file=$(TOP_LAYOUT)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/qcab_top/logs/gds.log 2>&1 \
	    || { tail -30 $(BUILD)/qcab_top/logs/gds.log; exit 1; }
	@! grep -Eq '^\[ERROR\]|$(GDS_LOST)' $(BUILD)/qcab_top/logs/gds.log \
	    || { grep -E '^\[ERROR\]|$(GDS_LOST)' $(BUILD)/qcab_top/logs/gds.log | head; rm -f $@; exit 1; }

# ------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------

# The timing models are written from copies of the constraints without
# driving cells, which would otherwise count into every arc. The files
# that the SDC sources from beside it are copied alike.
VIEW_SDC_DIR  := $(PORT_VIEWS)/constraints
VIEW_SDC      := $(VIEW_SDC_DIR)/$(notdir $(qcab_port_SDC))
VIEW_CORNERS  := ss tt ff

$(eval $(call stamp_rule,$(BUILD)/qcab_port/stamps/view_constraints.sha,$(call sdc_files,qcab_port),))

$(VIEW_SDC): $(BUILD)/qcab_port/stamps/view_constraints.sha
	@mkdir -p $(VIEW_SDC_DIR)
	@for sdc in $(call sdc_files,qcab_port); do \
	    grep -v '^[[:space:]]*set_driving_cell' $$sdc > $(VIEW_SDC_DIR)/$$(basename $$sdc); \
	done

# One corner a session, because with several loaded the fast model takes
# the slow clock to output. The abstract comes with the slow model.
# $(call view_rules,CORNER)
define view_rules
$(eval $(call stamp_rule,$(BUILD)/qcab_port/stamps/views_$(1).sha, \
    $(PORT_FINAL).odb flow/common/views.tcl flow/common/setup.tcl $(LAYOUT_HOOKS) \
    $(call sdc_files,qcab_port), \
    $(call layout_env,qcab_port) CORNERS=$(1)))

$(if $(filter ss,$(1)),$(PORT_VIEWS)/qcab_port.lef) $(PORT_VIEWS)/qcab_port_$(1).lib &: \
        $(BUILD)/qcab_port/stamps/views_$(1).sha $(VIEW_SDC)
	@mkdir -p $(BUILD)/qcab_port/logs
	@echo "qcab_port views, $(1)"
	@$(call layout_env,qcab_port) CORNERS=$(1) \
	    LIBS_$(call upper,$(1))='$(LIBS_$(call upper,$(1)))' MACRO_LIBS_$(call upper,$(1))= \
	    VIEW_DIR=$(PORT_VIEWS) VIEW_ABSTRACT=$(if $(filter ss,$(1)),1,0) SDC_FILE=$(VIEW_SDC) \
	    LAYOUT_INPUT=$(PORT_FINAL).odb \
	    $(LAYOUT) -exit flow/common/views.tcl > $(BUILD)/qcab_port/logs/views_$(1).log 2>&1 \
	    || { tail -30 $(BUILD)/qcab_port/logs/views_$(1).log; exit 1; }
endef

upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(corner))))

$(PORT_VIEWS)/qcab_port.gds: $(PORT_FINAL).gds
	@mkdir -p $(@D)
	@cp $< $@

views: $(PORT_VIEWS)/qcab_port.lef $(foreach corner,$(VIEW_CORNERS),$(PORT_VIEWS)/qcab_port_$(corner).lib) \
       $(PORT_VIEWS)/qcab_port.gds

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

# A palette of 32 colours keeps a picture near 100 KB.

$(BUILD)/%/reports/4_place.png: $(BUILD)/%/layout/4_place.odb flow/common/picture.tcl
	@echo "picture of $*"
	@QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' \
	    MACRO_LEFS='$($*_MACRO_LEFS)' PICTURE_UNITS='$($*_PICTURE_UNITS)' \
	    PICTURE_DEF=$(BUILD)/$*/layout/4_place.def PICTURE=$@ \
	    timeout 600 openroad -gui -no_init -no_splash flow/common/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	    || { tail -30 $(BUILD)/$*/logs/picture.log; exit 1; }
	@magick $@ -colors 32 PNG8:$@

$(BUILD)/qcab_port/reports/final.png: $(PORT_FINAL).def flow/common/picture.tcl
	@echo "picture of the routed qcab_port"
	@QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' \
	    MACRO_LEFS= PICTURE_UNITS='$(qcab_port_PICTURE_UNITS)' \
	    PICTURE_DEF=$(PORT_FINAL).def PICTURE=$@ \
	    timeout 900 openroad -gui -no_init -no_splash flow/common/picture.tcl > $(BUILD)/qcab_port/logs/picture_final.log 2>&1 \
	    || { tail -30 $(BUILD)/qcab_port/logs/picture_final.log; exit 1; }
	@magick $@ -colors 32 PNG8:$@

$(BUILD)/qcab_top/reports/final.png: $(TOP_FINAL).def flow/common/picture.tcl
	@echo "picture of the routed qcab_top"
	@QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' \
	    MACRO_LEFS='$(qcab_top_MACRO_LEFS)' PICTURE_UNITS='$(qcab_top_PICTURE_UNITS)' \
	    PICTURE_DEF=$(TOP_FINAL).def PICTURE=$@ \
	    timeout 900 openroad -gui -no_init -no_splash flow/common/picture.tcl > $(BUILD)/qcab_top/logs/picture_final.log 2>&1 \
	    || { tail -30 $(BUILD)/qcab_top/logs/picture_final.log; exit 1; }
	@magick $@ -colors 32 PNG8:$@

# Congestion of the top's global routes over its cells, drawn from the
# router's report
$(BUILD)/qcab_top/reports/5_grt_congestion.png: $(BUILD)/qcab_top/layout/5_grt.odb flow/common/congestion_map.py
	@echo "congestion map of qcab_top"
	@$(PYTHON_EXE) flow/common/congestion_map.py $(BUILD)/qcab_top/layout/5_grt.def \
	    $(BUILD)/qcab_top/reports/5_grt_congestion.rpt $@ $(TECH_LEF) $(SC_LEFS) $(qcab_top_MACRO_LEFS) \
	    --units '$(qcab_top_PICTURE_UNITS)'

pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/4_place.png) $(BUILD)/qcab_port/reports/final.png \
          $(BUILD)/qcab_top/reports/final.png $(BUILD)/qcab_top/reports/5_grt_congestion.png

# ------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing" >&2; exit 1
endif

# ------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------

KIT_MODELS := $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020, \
                $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)

# Packages come ahead of the modules that import them.
BENCH_SOURCES := model/qcab_ref_pkg.sv $(sort $(wildcard tb/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard tb/*.sv))) \
                 $(COMMON_RTL) $(sort $(wildcard rtl/sram/*.v)) $(PORT_RTL) \
                 $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard model/sram/*.v)) $(KIT_MODELS)

# One run a test; random runs take their seed from the name.
BENCH_TESTS := workload latency reset_cclk reset_lclk reset_pclk order even_tags \
               contexts unexpected csr random1 random2

# Runs of the tag-reuse bench, qcab_tb_reuse
REUSE_TESTS := reuse_one_port reuse_all_ports1 reuse_all_ports6

bench:
	@mkdir -p $(BUILD)/bench
	@printf '%s\n' $(BENCH_SOURCES) > $(BUILD)/bench/files.f
	@failed=0; \
	for test in $(BENCH_TESTS) $(REUSE_TESTS); do \
	    case $$test in \
	        random*)          arguments="+test=random +seed=$${test#random}" ;; \
	        reuse_all_ports*) arguments="+test=reuse_all_ports +seed=$${test#reuse_all_ports}" ;; \
	        *)                arguments="+test=$$test" ;; \
	    esac; \
	    case $$test in \
	        reuse*) top=qcab_tb_reuse ;; \
	        *)      top=qcab_tb ;; \
	    esac; \
	    if $(call sim_run,$(BUILD)/bench/files.f,$$top,1) $$arguments \
	           > $(BUILD)/bench/$$test.log 2>&1 \
	       && grep -qx 'BENCH PASS' $(BUILD)/bench/$$test.log \
	       && ! grep -q 'BENCH FAIL' $(BUILD)/bench/$$test.log; then \
	        echo "PASS $$test"; \
	    else \
	        echo "FAIL $$test (log $(BUILD)/bench/$$test.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Control outputs in four states after each reset
include tests/four_state/four_state.mk

# Shift through every chain of the routed partition
include tests/scan_shift/scan_shift.mk

# Proof behind the shift mode's hold exceptions
include tests/shift_paths/shift_paths.mk

# Clock gates of the SRAM macros against their enables and scan_en
include tests/sram_gates/sram_gates.mk

# Own layout checks: flat timing, clock trees, hold-repair and SLVT shares
include checks/checks.mk

# Hand-off views of both levels for chip integration
include handoff.mk

# Buffers and inverters of the routed top by class and stage
include flow/census/census.mk

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

include signoff.mk

# ------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/bench $(BUILD)/model

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

include ci.mk
