# ------------------------------------------------------------------
# handoff.mk        Hand-off views of both levels for chip integration
# ------------------------------------------------------------------

.PHONY: handoff handoff-reports handoff-readback handoff-fault handoff-margins

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_SCRIPTS := flow/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

# One SDC a mode and corner, because a port budget's reference register
# is the one nearest the mean arrival at that corner
HANDOFF_SDC_CASES := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
case_mode   = $(word 1,$(subst _, ,$(1)))
case_corner = $(word 2,$(subst _, ,$(1)))

# A session that runs longer than this fails.
HANDOFF_TIMEOUT ?= 900

# Final layout of each level
HANDOFF_FINAL_qcab_port := $(PORT_FINAL)
HANDOFF_FINAL_qcab_top  := $(TOP_FINAL)

# Blocks below each level, as the integrator receives them
HANDOFF_MACRO_LEFS_qcab_port :=
HANDOFF_MACRO_LEFS_qcab_top  := $(SRAM_LEFS) $(HANDOFF_DIR)/qcab_port/qcab_port.lef
handoff_macro_libs = $(if $(filter qcab_top,$(1)),$(SRAM_LIBS) $(HANDOFF_DIR)/qcab_port/qcab_port_$(2).lib)

# Views of one level
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .spef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach case,$(HANDOFF_SDC_CASES),_$(case).sdc))

HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(call handoff_views,$(level)))

# ------------------------------------------------------------------
# Layouts and netlists
# ------------------------------------------------------------------

# One extraction serves SS, TT and FF, because the platform has one set
# of extraction rules, so each level hands over one SPEF.
define handoff_copy_rules
$(addprefix $(HANDOFF_DIR)/$(1)/$(1).,gds v spef): $(HANDOFF_DIR)/$(1)/$(1).%: $(HANDOFF_FINAL_$(1)).%
	@mkdir -p $$(@D)
	@cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_copy_rules,$(level))))

# The partition's abstract and models are the ones the top was built with.
$(HANDOFF_DIR)/qcab_port/qcab_port.lef: $(PORT_VIEWS)/qcab_port.lef
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/qcab_port/qcab_port_%.lib: $(PORT_VIEWS)/qcab_port_%.lib
	@mkdir -p $(@D)
	@cp $< $@

# ------------------------------------------------------------------
# Top abstract and timing models
# ------------------------------------------------------------------

# The models come from copies of the flow's SDC files without driving
# cells, as the partition's do.
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/constraints/$(notdir $(qcab_top_SDC))

$(HANDOFF_VIEW_SDC): $(call sdc_files,qcab_top)
	@mkdir -p $(@D)
	@for sdc in $^; do \
	    grep -v '^[[:space:]]*set_driving_cell' $$sdc > $(@D)/$$(basename $$sdc); \
	done

# The die is blocked up to the top's highest signal layer. Above it only
# the supply grid lies: the M9 straps are the supply pins, and the M8
# straps stand as obstructions shape by shape.
HANDOFF_ABSTRACT := $(HANDOFF_WORK)/qcab_top/abstract

# $(call handoff_top_view_rules,CORNER)
define handoff_top_view_rules
$(if $(filter ss,$(1)),$(HANDOFF_ABSTRACT)_blocked.lef $(HANDOFF_ABSTRACT)_shapes.lef) \
$(HANDOFF_DIR)/qcab_top/qcab_top_$(1).lib &: $(TOP_FINAL).odb $(TOP_FINAL).spef $(HANDOFF_VIEW_SDC) \
        $(HANDOFF_SCRIPTS)/views.tcl flow/common/setup.tcl $(PORT_VIEWS)/qcab_port_$(1).lib
	@mkdir -p $(HANDOFF_DIR)/qcab_top $(HANDOFF_WORK)/qcab_top
	@echo "qcab_top hand-off views, $(1)"
	@SECONDS=0; $(call layout_env,qcab_top) CORNERS=$(1) \
	    LIBS_$(call upper,$(1))='$(LIBS_$(call upper,$(1)))' \
	    MACRO_LIBS_$(call upper,$(1))='$(SRAM_LIBS) $(PORT_VIEWS)/qcab_port_$(1).lib' \
	    SDC_FILE=$(HANDOFF_VIEW_SDC) LAYOUT_INPUT=$(TOP_FINAL).odb HANDOFF_SPEF=$(TOP_FINAL).spef \
	    VIEW_ABSTRACT=$(if $(filter ss,$(1)),$(HANDOFF_ABSTRACT)) VIEW_LIB=$(HANDOFF_DIR)/qcab_top/qcab_top_$(1).lib \
	    timeout $(HANDOFF_TIMEOUT) $(LAYOUT) -exit $(HANDOFF_SCRIPTS)/views.tcl \
	    > $(HANDOFF_WORK)/qcab_top/views_$(1).log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/qcab_top/views_$(1).log; exit 1; }; \
	    echo "qcab_top hand-off views, $(1): $$$$SECONDS s"
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view_rules,$(corner))))

$(HANDOFF_DIR)/qcab_top/qcab_top.lef: $(HANDOFF_ABSTRACT)_blocked.lef $(HANDOFF_ABSTRACT)_shapes.lef \
        $(HANDOFF_SCRIPTS)/abstract_layers.py
	@$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/abstract_layers.py $(HANDOFF_ABSTRACT)_blocked.lef \
	    $(HANDOFF_ABSTRACT)_shapes.lef $(qcab_top_MAX_LAYER) $@

# ------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------

# Each mode's SDC as signed off, read on the final database with the
# corner's libraries and the parasitics behind the built tree, so that
# every port budget names its reference pin and the written file needs no
# helper.
# $(call handoff_sdc_rules,LEVEL,MODE_CORNER)
define handoff_sdc_rules
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_FINAL_$(1)).odb $(HANDOFF_FINAL_$(1)).spef \
        $(call sdc_files,$(1)) $(HANDOFF_SCRIPTS)/mode_sdc.tcl $(call handoff_macro_libs,$(1),$(call case_corner,$(2)))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	@echo "$(1) hand-off SDC, $(2)"
	@SECONDS=0; HANDOFF_LIBS='$(LIBS_$(call upper,$(call case_corner,$(2)))) $(call handoff_macro_libs,$(1),$(call case_corner,$(2)))' \
	    HANDOFF_ODB=$(HANDOFF_FINAL_$(1)).odb HANDOFF_SPEF=$(HANDOFF_FINAL_$(1)).spef \
	    HANDOFF_MODE_SDC=$(basename $($(1)_SDC))_$(call case_mode,$(2)).sdc HANDOFF_OUTPUT=$$@ \
	    timeout $(HANDOFF_TIMEOUT) $(LAYOUT) -exit $(HANDOFF_SCRIPTS)/mode_sdc.tcl \
	    > $(HANDOFF_WORK)/$(1)/sdc_$(2).log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/$(1)/sdc_$(2).log; rm -f $$@; exit 1; }; \
	    echo "$(1) hand-off SDC, $(2): $$$$SECONDS s"
endef

$(foreach level,$(LEVELS),$(foreach case,$(HANDOFF_SDC_CASES),$(eval $(call handoff_sdc_rules,$(level),$(case)))))

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Reports of the own checks, each with the target that writes it. A
# missing report, or one older than either final database, is written
# again first.
HANDOFF_REPORTS := flat_timing hold_report

REPORT_SOURCE_flat_timing := $(CHECKS_DIR)/flat_timing.rpt
REPORT_SOURCE_hold_report := $(CHECKS_DIR)/hold_share.rpt

REPORT_TARGET_flat_timing := judge-flat-timing
REPORT_TARGET_hold_report := judge-hold-share

# A report is handed over as its check wrote it, but a check that failed
# fails the hand-off.
$(addprefix handoff-report-,$(HANDOFF_REPORTS)): handoff-report-%:
	@mkdir -p $(HANDOFF_DIR)/reports $(HANDOFF_WORK)
	@rm -f $(HANDOFF_DIR)/reports/$*.rpt
	@status=0; source=$(REPORT_SOURCE_$*); log=$(HANDOFF_WORK)/$(REPORT_TARGET_$*).log; \
	if [ ! -f $$source ] || [ $$source -ot $(PORT_FINAL).odb ] || [ $$source -ot $(TOP_FINAL).odb ]; then \
	    echo "report $*: make $(REPORT_TARGET_$*)"; \
	    $(MAKE) --no-print-directory $(REPORT_TARGET_$*) > $$log 2>&1 \
	        || { status=1; echo "report $*: make $(REPORT_TARGET_$*) failed (log $$log)"; tail -3 $$log; }; \
	fi; \
	if [ -f $$source ]; then \
	    cp $$source $(HANDOFF_DIR)/reports/$*.rpt; echo "report $*: $$source"; \
	else \
	    status=1; echo "report $*: missing, $$source"; \
	fi; \
	exit $$status

handoff-reports:
	@$(foreach report,$(HANDOFF_REPORTS),$(MAKE) --no-print-directory handoff-report-$(report) || status=1;) \
	    exit $${status:-0}

# ------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------

# The abstract and the three models link in the layout tool through a
# wrapper that instantiates the block, and their pin sets must agree.
# Any warning while they are read fails, but for pins without an arc,
# which the script judges itself.
# $(call handoff_readback_rules,LEVEL)
define handoff_readback_rules
$(HANDOFF_WORK)/$(1)/$(1)_wrapper.v: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_SCRIPTS)/wrapper.py
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/wrapper.py $$< $(1) $$@

handoff-readback-views-$(1): $(HANDOFF_WORK)/$(1)/$(1)_wrapper.v $(call handoff_views,$(1))
	@log=$(HANDOFF_WORK)/$(1)/check_views.log; \
	HANDOFF_DESIGN=$(1) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' \
	    HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef HANDOFF_WRAPPER=$$< \
	    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIB_$(call upper,$(corner))=$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
	    timeout $(HANDOFF_TIMEOUT) $(LAYOUT) -exit $(HANDOFF_SCRIPTS)/check_views.tcl > $$$$log 2>&1; \
	status=$$$$?; \
	grep '^read-back' $$$$log; \
	grep -E '^\[(WARNING|ERROR)|^Error' $$$$log | grep -v '$(LAYOUT_ARCLESS_PIN)' > $$$$log.faults; \
	if [ $$$$status -ne 0 ] || [ -s $$$$log.faults ]; then \
	    head -5 $$$$log.faults; \
	    echo "read-back FAIL views $(1): exit $$$$status (log $$$$log)"; exit 1; \
	fi

handoff-readback-gds-$(1): $(HANDOFF_DIR)/$(1)/$(1).gds
	@$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py $$< $(1)
endef

# Each SDC is read on the hand-off netlist with its corner's models. A
# warning or an unfound object while it is read fails. HANDOFF_READ_SDC
# reads another file in its place, with its log in HANDOFF_READ_LOGS.
# $(call handoff_sdc_readback_rules,LEVEL,MODE_CORNER)
define handoff_sdc_readback_rules
handoff-readback-sdc-$(1)-$(2): $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
        $(HANDOFF_MACRO_LEFS_$(1)) $(call handoff_macro_libs,$(1),$(call case_corner,$(2)))
	@sdc=$(or $(HANDOFF_READ_SDC),$$<); log=$(or $(HANDOFF_READ_LOGS),$(HANDOFF_WORK)/$(1))/check_sdc_$(2).log; \
	HANDOFF_DESIGN=$(1) HANDOFF_SDC=$$$$sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	    HANDOFF_LIBS='$(LIBS_$(call upper,$(call case_corner,$(2)))) $(call handoff_macro_libs,$(1),$(call case_corner,$(2)))' \
	    TECH_LEF=$(TECH_LEF) HANDOFF_LEFS='$(SC_LEFS) $(HANDOFF_MACRO_LEFS_$(1))' \
	    timeout $(HANDOFF_TIMEOUT) $(LAYOUT) -exit $(HANDOFF_SCRIPTS)/check_sdc.tcl > $$$$log 2>&1; \
	status=$$$$?; \
	sed -n '/^read-back sdc start/,/^read-back sdc end/p' $$$$log | grep -Ei 'not found|warning|error' > $$$$log.faults; \
	grep '^read-back sdc $(1)' $$$$log; \
	if [ $$$$status -ne 0 ] || [ -s $$$$log.faults ]; then \
	    sort -u $$$$log.faults | head -5; \
	    echo "read-back FAIL sdc $(1) $(2): exit $$$$status, $$$$(wc -l < $$$$log.faults) warning lines (log $$$$log)"; exit 1; \
	fi
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_readback_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach case,$(HANDOFF_SDC_CASES),$(eval $(call handoff_sdc_readback_rules,$(level),$(case)))))

HANDOFF_READBACKS := $(foreach level,$(LEVELS),handoff-readback-views-$(level) handoff-readback-gds-$(level) \
                       $(foreach case,$(HANDOFF_SDC_CASES),handoff-readback-sdc-$(level)-$(case)))

handoff-readback:
	@$(foreach target,$(HANDOFF_READBACKS),$(MAKE) --no-print-directory $(target) || status=1;) \
	    exit $${status:-0}

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------

# Notes of the manifest, as options of its script
HANDOFF_SPEF_NOTE := one extraction serves SS, TT and FF, because the platform has one set of extraction rules
HANDOFF_NOTES := \
    $(foreach level,$(LEVELS),--note '$(level)/$(level).spef=$(HANDOFF_SPEF_NOTE)') \
    $(foreach corner,$(HANDOFF_CORNERS), \
        --note 'qcab_top/qcab_top_$(corner).lib=written with this corner alone loaded, from the flow SDC without driving cells' \
        --note 'qcab_port/qcab_port_$(corner).lib=the partition model that the top was built with') \
    --note 'qcab_port/qcab_port.lef=the partition abstract that the top was built with' \
    --note 'qcab_top/qcab_top.lef=die blocked on M1 to M7, M8 supply straps as obstructions, M9 supply pins' \
    $(foreach level,$(LEVELS),$(foreach case,$(HANDOFF_SDC_CASES), \
        --note '$(level)/$(level)_$(case).sdc=mode $(call case_mode,$(case)) as signed off, port budgets resolved to reference pins at $(call upper,$(call case_corner,$(case)))')) \
    --note 'reports/hold_report.rpt=hold-repair cells by cause and their worst hold slack, written by make hold-share'

HANDOFF_FILES := $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) $(addprefix reports/,$(addsuffix .rpt,$(HANDOFF_REPORTS)))

# The commit, marked when the tree holds changes
handoff_commit = $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo +changes)

# Reports and read-backs all run, and the manifest is written, before a
# failure among them fails the hand-off.
handoff: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_WORK)/failed
	@$(MAKE) --no-print-directory handoff-reports || touch $(HANDOFF_WORK)/failed
	@$(MAKE) --no-print-directory handoff-readback || touch $(HANDOFF_WORK)/failed
	@$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF_DIR) --commit "$(handoff_commit)" \
	    --expect $(HANDOFF_FILES) $(HANDOFF_NOTES) || touch $(HANDOFF_WORK)/failed
	@if [ -e $(HANDOFF_WORK)/failed ]; then \
	    echo "handoff: FAIL (manifest $(HANDOFF_DIR)/manifest.csv)"; exit 1; \
	fi
	@echo "handoff: PASS, $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR) (manifest.csv)"

# ------------------------------------------------------------------
# Bad case
# ------------------------------------------------------------------

# One port of the partition's func SDC is misspelled. The read-back must
# fail on it.
HANDOFF_FAULT_DIR  := $(HANDOFF_WORK)/fault
HANDOFF_FAULT_PORT := cclk_rst_n
HANDOFF_FAULT_NAME := cclk_rts_n

handoff-fault: $(HANDOFF_DIR)/qcab_port/qcab_port_func_ss.sdc
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@sed '0,/get_ports {$(HANDOFF_FAULT_PORT)}/s//get_ports {$(HANDOFF_FAULT_NAME)}/' $< \
	    > $(HANDOFF_FAULT_DIR)/qcab_port_func_ss.sdc
	@! cmp -s $< $(HANDOFF_FAULT_DIR)/qcab_port_func_ss.sdc \
	    || { echo "FAIL handoff-fault: $(HANDOFF_FAULT_PORT) is not in $<"; exit 1; }
	@$(MAKE) --no-print-directory handoff-readback-sdc-qcab_port-func_ss \
	    HANDOFF_READ_SDC=$(HANDOFF_FAULT_DIR)/qcab_port_func_ss.sdc HANDOFF_READ_LOGS=$(HANDOFF_FAULT_DIR) \
	    > $(HANDOFF_FAULT_DIR)/readback.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL handoff-fault: the read-back passed on the bad SDC"; exit 1; fi; \
	grep -q "port '$(HANDOFF_FAULT_NAME)' not found" $(HANDOFF_FAULT_DIR)/readback.log \
	    || { echo "FAIL handoff-fault: no unfound $(HANDOFF_FAULT_NAME) (log $(HANDOFF_FAULT_DIR)/readback.log)"; exit 1; }; \
	echo "PASS handoff-fault: failed as expected"; grep -E 'not found|FAIL' $(HANDOFF_FAULT_DIR)/readback.log | sed 's/^/    /'

# ------------------------------------------------------------------
# Port margins of the top
# ------------------------------------------------------------------

# Worst setup and hold slack of each port group of the top, with the
# hand-off SDC of each mode at SS and FF, for the integration notes
HANDOFF_MARGIN_CASES := func_ss func_ff shift_ss shift_ff

handoff-margins: $(foreach case,$(HANDOFF_MARGIN_CASES),$(HANDOFF_DIR)/qcab_top/qcab_top_$(case).sdc)
	@for case in $(HANDOFF_MARGIN_CASES); do \
	    corner=$${case#*_}; \
	    case $$corner in ss) libs='$(LIBS_SS) $(call handoff_macro_libs,qcab_top,ss)';; \
	                      ff) libs='$(LIBS_FF) $(call handoff_macro_libs,qcab_top,ff)';; esac; \
	    HANDOFF_LIBS="$$libs" HANDOFF_ODB=$(TOP_FINAL).odb HANDOFF_SPEF=$(TOP_FINAL).spef \
	        HANDOFF_SDC=$(HANDOFF_DIR)/qcab_top/qcab_top_$$case.sdc \
	        HANDOFF_OUTPUT=$(HANDOFF_WORK)/qcab_top/margins_$$case.txt \
	        timeout $(HANDOFF_TIMEOUT) $(LAYOUT) -exit $(HANDOFF_SCRIPTS)/port_margins.tcl \
	        > $(HANDOFF_WORK)/qcab_top/margins_$$case.log 2>&1 \
	        || { tail -20 $(HANDOFF_WORK)/qcab_top/margins_$$case.log; exit 1; }; \
	    echo "== $$case (ps)"; cat $(HANDOFF_WORK)/qcab_top/margins_$$case.txt; \
	done | tee $(HANDOFF_DIR)/qcab_top/qcab_top_port_margins.rpt
