# ------------------------------------------------------------------
# ci.mk             Checks run on every landing
# ------------------------------------------------------------------

.PHONY: ci ci-flow ci-floorplan ci-bench ci-four-state ci-scan-shift ci-summary \
        $(foreach level,$(LEVELS),ci-function-$(level) ci-early-$(level))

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
endef

# The function checks need only the sources, so they run beside the flow.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j3 ci-function-qcab_top ci-function-qcab_port ci-flow
	@$(MAKE) --no-print-directory -j3 ci-early-qcab_port ci-early-qcab_top ci-floorplan
	@$(MAKE) --no-print-directory ci-bench ci-four-state ci-scan-shift
	@$(MAKE) --no-print-directory ci-summary

# Sign-off's function group, and its early checks on each placed layout.
# The partition is judged with its chains stitched; the top has no chains
# of its own yet.
EARLY_DEF_qcab_port := $(BUILD)/qcab_port/layout/5_scan_stitch.def
EARLY_DEF_qcab_top  := $(BUILD)/qcab_top/layout/4_place.def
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
CI_CHECKS := $(foreach level,$(LEVELS),function-$(level) early-$(level)) flow floorplan bench \
             four-state scan-shift

# Control outputs in four states, and a shift through every chain
ci-four-state:
	$(call ci_record,four-state,$(MAKE) --no-print-directory four-state four-state-fault)

ci-scan-shift:
	$(call ci_record,scan-shift,$(MAKE) --no-print-directory scan-shift scan-shift-cut)

ci-summary:
	@for check in $(CI_CHECKS); do \
	    grep -q "^[A-Z]* $$check\b" $(CI_SUMMARY) || echo "FAIL $$check (no verdict)" >> $(CI_SUMMARY); \
	done
	@cat $(CI_SUMMARY)
	@passed=$$(grep -c '^PASS' $(CI_SUMMARY) || true); \
	failed=$$(grep -c '^FAIL' $(CI_SUMMARY) || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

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
