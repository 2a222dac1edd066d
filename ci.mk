# ------------------------------------------------------------------
# ci.mk             Checks run on every landing
# ------------------------------------------------------------------

# Own layout checks, each with a twin on a bad input
OWN_CHECKS := flat-timing clock-skew hold-share slvt-share

.PHONY: ci ci-flow ci-floorplan ci-bench ci-four-state ci-sram-gates ci-scan-shift ci-shift-paths ci-handoff ci-summary \
        $(foreach level,$(LEVELS),ci-function-$(level) ci-early-$(level) ci-gate-$(level) ci-equiv-$(level)) \
        ci-gate-cases ci-equiv-fault $(foreach check,$(OWN_CHECKS),ci-$(check) ci-$(check)-fault)

CI_DIR     := $(BUILD)/ci
CI_SUMMARY := $(CI_DIR)/summary.txt
CI_JOBS    ?= 4

# $(call ci_record,NAME,COMMAND): runs COMMAND, logs it and records the verdict
define ci_record
	@mkdir -p $(CI_DIR)
	@echo "ci: $(1)"
	@if $(2) > $(CI_DIR)/$(1).log 2>&1; then \
	    echo "PASS $(1)" >> $(CI_SUMMARY); \
	else \
	    echo "FAIL $(1) (log $(CI_DIR)/$(1).log)" >> $(CI_SUMMARY); \
	    tail -25 $(CI_DIR)/$(1).log; \
	fi
	@sed -n 's/^LISTED .*/& ($(1))/p' $(CI_DIR)/$(1).log >> $(CI_SUMMARY)
endef

# The function checks need only the sources, so they run beside the flow.
# Every other check reads the layouts.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j3 ci-function-qcab_top ci-function-qcab_port ci-flow
	@$(MAKE) --no-print-directory -j3 ci-early-qcab_port ci-early-qcab_top ci-floorplan \
	    ci-gate-qcab_port ci-gate-qcab_top ci-gate-cases
	@$(MAKE) --no-print-directory -j3 ci-equiv-qcab_port ci-equiv-qcab_top ci-equiv-fault \
	    $(foreach check,$(OWN_CHECKS),ci-$(check) ci-$(check)-fault)
	@$(MAKE) --no-print-directory ci-bench ci-four-state ci-sram-gates ci-scan-shift ci-shift-paths ci-handoff
	@$(MAKE) --no-print-directory ci-summary

# Sign-off's function group, and its early checks on each placed layout.
# Both levels are judged with their chains stitched.
EARLY_STAGE_qcab_top := 5_scan_stitch
EARLY_DEF_qcab_port  := $(BUILD)/qcab_port/layout/5_scan_stitch.def
EARLY_DEF_qcab_top   := $(BUILD)/qcab_top/layout/$(EARLY_STAGE_qcab_top).def
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

define ci_level_rules
ci-function-$(1):
	$$(call ci_record,function-$(1),signoff run signoff/$(1).toml --only $$(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/function-$(1))

ci-early-$(1):
	$$(call ci_record,early-$(1),signoff run signoff/$(1).toml --early $$(EARLY_DEF_$(1)) --out $(CI_DIR)/early-$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call ci_level_rules,$(level))))

# The flow at full size through detailed routing at both levels, with
# the partition's GDS and views and the top's merged GDS.
CI_FLOW_TARGETS := port views top pictures

ci-flow:
	$(call ci_record,flow,$(MAKE) --no-print-directory $(CI_FLOW_TARGETS))

# Floorplan and scan targets of the placed layouts
ci-floorplan:
	$(call ci_record,floorplan,$(MAKE) --no-print-directory check-floorplan)

# The bench in the project's simulator
ci-bench:
	$(call ci_record,bench,$(MAKE) --no-print-directory bench BUILD=$(CI_DIR)/sim)

# A check that left no verdict counts as failed.
CI_CHECKS := $(foreach level,$(LEVELS),function-$(level) early-$(level) gate-$(level) equiv-$(level)) \
             flow floorplan gate-cases equiv-fault bench four-state sram-gates scan-shift shift-paths handoff \
             $(foreach check,$(OWN_CHECKS),$(check) $(check)-fault)

# Control outputs in four states, and a shift through every chain
ci-four-state:
	$(call ci_record,four-state,$(MAKE) --no-print-directory four-state four-state-fault)

ci-scan-shift:
	$(call ci_record,scan-shift,$(MAKE) --no-print-directory scan-shift scan-shift-cut)

# The SRAM macro clock gates against their enables and scan_en, and the
# planted faults
ci-sram-gates:
	$(call ci_record,sram-gates,$(MAKE) --no-print-directory sram-gates sram-gates-fault)

# The hand-off views with their read-backs, and the misspelled SDC
ci-handoff:
	$(call ci_record,handoff,$(MAKE) --no-print-directory handoff handoff-fault)

# The proof behind the shift mode's hold exceptions, and its bad case
ci-shift-paths:
	$(call ci_record,shift-paths,$(MAKE) --no-print-directory shift-paths shift-paths-fault)

ci-summary:
	@for check in $(CI_CHECKS); do \
	    grep -Eq "^(PASS|FAIL) $$check( |$$)" $(CI_SUMMARY) || echo "FAIL $$check (no verdict)" >> $(CI_SUMMARY); \
	done
	@cat $(CI_SUMMARY)
	@passed=$$(grep -c '^PASS' $(CI_SUMMARY) || true); \
	failed=$$(grep -c '^FAIL' $(CI_SUMMARY) || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

# Flow gates on the routed layouts, and their bad cases
$(foreach level,$(LEVELS),ci-gate-$(level)): ci-gate-%:
	$(call ci_record,gate-$*,$(MAKE) --no-print-directory gate-$*)

ci-gate-cases:
	$(call ci_record,gate-cases,$(MAKE) --no-print-directory gate-cases)

# Equivalence of the final netlists with the RTL, and a changed gate
$(foreach level,$(LEVELS),ci-equiv-$(level)): ci-equiv-%:
	$(call ci_record,equiv-$*,$(MAKE) --no-print-directory equiv-$*)

ci-equiv-fault:
	$(call ci_record,equiv-fault,$(MAKE) --no-print-directory equiv-fault)

# Own layout checks, judged with the pending list, and their bad inputs
CHECK_KEYS_flat-timing := flat_timing hold_tt
CHECK_KEYS_clock-skew  := clock_skew_flat clock_offset
CHECK_KEYS_hold-share  := hold_repair_share
CHECK_KEYS_slvt-share  := slvt_share

$(addprefix ci-,$(OWN_CHECKS)): ci-%:
	$(call ci_record,$*,$(MAKE) --no-print-directory judge-$*)

$(addsuffix -fault,$(addprefix ci-,$(OWN_CHECKS))): ci-%:
	$(call ci_record,$*,$(MAKE) --no-print-directory $*)

# An own check exits 1 on any failed item, so its lines decide: a failed
# item that stands in the pending list is listed, and a check that
# stopped without one has crashed.
judge-%:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory $* > $(CI_DIR)/$*.lines 2>&1; \
	    $(VERDICT) --status $$? $(CI_DIR)/$*.lines $(CHECK_KEYS_$*) \
	    || { tail -25 $(CI_DIR)/$*.lines; exit 1; }

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

# Each level is checked, and each bad case must fail on the rule that its
# '# expect:' line names.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.def))
FLOORPLAN_CHECK  = openroad -no_init -no_splash -exit flow/check_floorplan.tcl

define floorplan_check_rule
check-floorplan-$(1): $(BUILD)/$(1)/layout/4_place.odb
	@$(call layout_env,$(1)) CHECK_DEF=$(BUILD)/$(1)/layout/4_place.def \
	    $(FLOORPLAN_CHECK) > $(BUILD)/$(1)/reports/floorplan_check.rpt 2>&1 \
	    || { cat $(BUILD)/$(1)/reports/floorplan_check.rpt; exit 1; }
	@grep -E '^(PASS|FAIL|floorplan check)' $(BUILD)/$(1)/reports/floorplan_check.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_check_rule,$(level))))

check-floorplan-cases:
	@mkdir -p $(BUILD)/cases
	@for case in $(FLOORPLAN_CASES); do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    $(call layout_env,qcab_top) MACRO_LEFS='$(SRAM_LEFS) tests/cases/floorplan_qcab_port.lef' \
	        CHECK_DEF=$$case $(FLOORPLAN_CHECK) > $(BUILD)/cases/$$(basename $$case .def).log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^$$expect " $(BUILD)/cases/$$(basename $$case .def).log; then \
	        echo "case $$case: $$expect, as expected"; \
	    else \
	        echo "case $$case: did not fail with '$$expect' (exit $$status)"; exit 1; \
	    fi; \
	done

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level)) check-floorplan-cases

# ------------------------------------------------------------------
# Flow gate
# ------------------------------------------------------------------

# Each level is judged on its final database with the flow's SDC.
GATE_STAGE_qcab_port := final
GATE_STAGE_qcab_top  := final
GATE_ITEMS := macros supplies routing drc sdc unconstrained setup hold_ss hold_ff
GATE_CASES := $(sort $(filter-out %/gate_helpers.tcl,$(wildcard tests/cases/gate_*.tcl)))
VERDICT    := python3 .ci/verdict.py --pending signoff/pending

# $(call gate_run,LEVEL,FOLDER,CASE): runs the gate into FOLDER/gate.log
gate_run = mkdir -p $(2) && $(call layout_env,$(1)) $(7_route_ENV) $($(1)_7_route_ENV) \
    LAYOUT_INPUT=$(BUILD)/$(1)/layout/$(GATE_STAGE_$(1)).odb \
    GATE_DRC=$(BUILD)/$(1)/reports/$(GATE_STAGE_$(1))_drc.rpt GATE_DIR=$(2) GATE_CASE=$(3) \
    $(LAYOUT) -exit flow/common/gate.tcl > $(2)/gate.log 2>&1

define gate_rule
gate-$(1): $(BUILD)/$(1)/layout/$(GATE_STAGE_$(1)).odb
	@$(call gate_run,$(1),$(BUILD)/$(1)/gate,) || { tail -30 $(BUILD)/$(1)/gate/gate.log; exit 1; }
	@$(VERDICT) $(BUILD)/$(1)/gate/gate.log $(addprefix $(1)_,$(GATE_ITEMS))
endef

$(foreach level,$(LEVELS),$(eval $(call gate_rule,$(level))))

gate: $(foreach level,$(LEVELS),gate-$(level))

# Each bad case must fail on every item that its '# expect:' lines name.
# A case runs on the partition unless its '# level:' line names another.
GATE_CASE_NAMES := $(notdir $(basename $(GATE_CASES)))
GATE_DATABASES  := $(foreach level,$(LEVELS),$(BUILD)/$(level)/layout/$(GATE_STAGE_$(level)).odb)

gate_case_level = $(or $(shell sed -n 's/^# level: //p' tests/cases/$(1).tcl),qcab_port)
$(foreach name,$(GATE_CASE_NAMES),$(eval gate-case-$(name): CASE_LEVEL := $(call gate_case_level,$(name))))

.PHONY: gate gate-cases $(foreach level,$(LEVELS),gate-$(level)) $(addprefix gate-case-,$(GATE_CASE_NAMES))

gate-cases: $(addprefix gate-case-,$(GATE_CASE_NAMES))

$(addprefix gate-case-,$(GATE_CASE_NAMES)): gate-case-%: tests/cases/%.tcl $(GATE_DATABASES)
	@$(call gate_run,$(CASE_LEVEL),$(BUILD)/cases/$*,$<) || { tail -30 $(BUILD)/cases/$*/gate.log; exit 1; }
	@expected=$$(sed -n 's/^# expect: FAIL //p' $<); \
	test -n "$$expected" || { echo "case $<: no '# expect:' line"; exit 1; }; \
	for item in $$expected; do \
	    grep -q "^FAIL $(CASE_LEVEL)_$$item " $(BUILD)/cases/$*/gate.log \
	        || { echo "case $<: did not fail on $$item (log $(BUILD)/cases/$*/gate.log)"; exit 1; }; \
	done; \
	echo "case $<: $$(echo $$expected) failed, as expected"
