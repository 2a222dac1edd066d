# ------------------------------------------------------------------
# Makefile          Build of both levels, bench, model and views
# ------------------------------------------------------------------

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth port top views model bench signoff clean pictures FORCE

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
qcab_top_SCAN_EXCLUDE := $(qcab_port_SCAN_EXCLUDE)
qcab_top_PICTURE_UNITS := u_port0 u_port1 u_port2 u_port3 u_rob u_mbb u_order u_req_arb

LEVELS := qcab_port qcab_top
STAGES := 1_floorplan 2_pdn 3_scan 4_place

# A level's SDC and the files beside it that share its name
sdc_files = $(sort $($(1)_SDC) $(wildcard $(basename $($(1)_SDC))*.sdc))

# Common scripts that the stages source
LAYOUT_COMMON := flow/common/setup.tcl flow/common/scan_swap.tcl flow/common/scan.tcl \
                 flow/common/ports.tcl \
                 flow/common/reports.tcl

# Script of each stage: the level's own, or the common one
1_floorplan_SCRIPT = flow/$(1)/floorplan.tcl
2_pdn_SCRIPT       = flow/$(1)/pdn.tcl
3_scan_SCRIPT      = flow/common/scan.tcl
4_place_SCRIPT     = flow/$(1)/place.tcl

# Input of each stage
1_floorplan_INPUT = $(BUILD)/$(1)/synth/synth.v
2_pdn_INPUT       = $(BUILD)/$(1)/layout/1_floorplan.odb
3_scan_INPUT      = $(BUILD)/$(1)/layout/2_pdn.odb
4_place_INPUT     = $(BUILD)/$(1)/layout/3_scan.odb

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stamp holds the tool versions, the settings and the hash of every
# input, and is rewritten only when that text changes. Targets depend on
# stamps, so a stage is redone when its inputs' content changes, not
# when a file is merely touched.
TOOL_STAMP := $(TOOL_VERSIONS)

# $(call stamp_rule,STAMP,INPUTS,SETTINGS)
define stamp_rule
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ echo '$(TOOL_STAMP)'; echo '$(subst ',,$(3))'; sha256sum $(2) /dev/null; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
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
    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
    SCAN_EXCLUDE='$($(1)_SCAN_EXCLUDE)' \
    REPORT_DIR=$(BUILD)/$(1)/reports

# $(call stage_rules,LEVEL,STAGE)
define stage_rules
$(eval $(call stamp_rule,$(BUILD)/$(1)/stamps/$(2).sha, \
    $(call $(2)_INPUT,$(1)) $(call $(2)_SCRIPT,$(1)) $(LAYOUT_COMMON) \
    $(call sdc_files,$(1)) $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS), \
    $(call layout_env,$(1))))

$(BUILD)/$(1)/layout/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sha
	@mkdir -p $$(@D) $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@echo "$(1) $(2)"
	@$(call layout_env,$(1)) LAYOUT_STAGE=$(2) \
	    LAYOUT_INPUT=$(call $(2)_INPUT,$(1)) LAYOUT_OUTPUT=$$(basename $$@) \
	    $(LAYOUT) -exit $(call $(2)_SCRIPT,$(1)) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

port: $(BUILD)/qcab_port/layout/4_place.odb
top:  $(BUILD)/qcab_top/layout/4_place.odb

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
    $(BUILD)/qcab_port/layout/4_place.odb flow/common/views.tcl flow/common/setup.tcl \
    $(call sdc_files,qcab_port), \
    $(call layout_env,qcab_port) CORNERS=$(1)))

$(if $(filter ss,$(1)),$(PORT_VIEWS)/qcab_port.lef) $(PORT_VIEWS)/qcab_port_$(1).lib &: \
        $(BUILD)/qcab_port/stamps/views_$(1).sha $(VIEW_SDC)
	@mkdir -p $(BUILD)/qcab_port/logs
	@echo "qcab_port views, $(1)"
	@$(call layout_env,qcab_port) CORNERS=$(1) \
	    LIBS_$(call upper,$(1))='$(LIBS_$(call upper,$(1)))' MACRO_LIBS_$(call upper,$(1))= \
	    VIEW_DIR=$(PORT_VIEWS) VIEW_ABSTRACT=$(if $(filter ss,$(1)),1,0) SDC_FILE=$(VIEW_SDC) \
	    LAYOUT_INPUT=$(BUILD)/qcab_port/layout/4_place.odb \
	    $(LAYOUT) -exit flow/common/views.tcl > $(BUILD)/qcab_port/logs/views_$(1).log 2>&1 \
	    || { tail -30 $(BUILD)/qcab_port/logs/views_$(1).log; exit 1; }
endef

upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(corner))))

# The abstract's GDS comes only from a routed partition.
views: $(PORT_VIEWS)/qcab_port.lef $(foreach corner,$(VIEW_CORNERS),$(PORT_VIEWS)/qcab_port_$(corner).lib)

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

pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/4_place.png)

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

bench:
	@mkdir -p $(BUILD)/bench
	@printf '%s\n' $(BENCH_SOURCES) > $(BUILD)/bench/files.f
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	    case $$test in \
	        random*) arguments="+test=random +seed=$${test#random}" ;; \
	        *)       arguments="+test=$$test" ;; \
	    esac; \
	    if $(SIM) -f $(BUILD)/bench/files.f --top qcab_tb --seed 1 $$arguments \
	           > $(BUILD)/bench/$$test.log 2>&1 \
	       && grep -qx 'BENCH PASS' $(BUILD)/bench/$$test.log \
	       && ! grep -q 'BENCH FAIL' $(BUILD)/bench/$$test.log; then \
	        echo "PASS $$test"; \
	    else \
	        echo "FAIL $$test (log $(BUILD)/bench/$$test.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

signoff:
	@echo "signoff: the flow does not reach a routed database yet" >&2; exit 1

# ------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/bench $(BUILD)/model

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

include ci.mk
