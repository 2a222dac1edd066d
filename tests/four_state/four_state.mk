# ------------------------------------------------------------------
# four_state.mk     Four-state simulation of the control outputs
# ------------------------------------------------------------------

.PHONY: four-state four-state-fault

FOUR_STATE_DIR      = $(BUILD)/four_state
FOUR_STATE_TB       = tests/four_state/four_state_tb.sv
FOUR_STATE_SOURCES  = $(qcab_top_RTL) $(sort $(wildcard model/sram/*.v)) $(KIT_MODELS) $(FOUR_STATE_TB)

# $(call four_state_run,NAME,SOURCES) passes only on the bench's own
# verdict, so a compile error or a time-out fails.
define four_state_run
mkdir -p $(FOUR_STATE_DIR); \
printf '%s\n' $(2) > $(FOUR_STATE_DIR)/$(1).f; \
timeout 60 $(call sim_run,$(FOUR_STATE_DIR)/$(1).f,four_state_tb,1) \
    > $(FOUR_STATE_DIR)/$(1).log 2>&1 \
    && grep -qx 'FOUR-STATE PASS' $(FOUR_STATE_DIR)/$(1).log \
    && ! grep -q 'FOUR-STATE FAIL' $(FOUR_STATE_DIR)/$(1).log
endef

four-state:
	@if $(call four_state_run,four_state,$(FOUR_STATE_SOURCES)); then \
	    echo "PASS four-state"; \
	else \
	    grep -E '^(FAIL|NOT JUDGED|UNKNOWN|ERROR)|error:' $(FOUR_STATE_DIR)/four_state.log | head -30; \
	    echo "FAIL four-state (log $(FOUR_STATE_DIR)/four_state.log)"; exit 1; \
	fi

# ------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------

# Each case runs the bench on a copy of one RTL file, made in the build
# folder, in which one output register has lost its reset. The case must
# fail, and on the output named.
# $(call four_state_no_reset,NAME,FILE,REGISTER,OUTPUT)
define four_state_no_reset
	@mkdir -p $(FOUR_STATE_DIR)/$(1)
	@sed '/^ *$(3) *<= *1.b0;/d' $(2) > $(FOUR_STATE_DIR)/$(1)/$(notdir $(2))
	@test "$$(diff $(2) $(FOUR_STATE_DIR)/$(1)/$(notdir $(2)) | grep -c '^<')" -eq 1 \
	    || { echo "case $(1): the reset of $(3) is not one line in $(2)"; exit 1; }
	@if $(call four_state_run,$(1),$(filter-out $(2),$(FOUR_STATE_SOURCES)) $(FOUR_STATE_DIR)/$(1)/$(notdir $(2))); then \
	    echo "case $(1): passed, but $(4) should be unknown"; exit 1; \
	elif grep -q '^FAIL $(4) unknown' $(FOUR_STATE_DIR)/$(1).log; then \
	    echo "case $(1): $$(grep '^FAIL $(4) unknown' $(FOUR_STATE_DIR)/$(1).log), as expected"; \
	else \
	    echo "case $(1): did not fail on $(4) (log $(FOUR_STATE_DIR)/$(1).log)"; exit 1; \
	fi
endef

four-state-fault:
	$(call four_state_no_reset,no_reset_link_ready,rtl/port/port_link_rx.v,link_ready,link0_ready)
	$(call four_state_no_reset,no_reset_bvalid,rtl/top/top_csr.v,axi_bvalid,axi_bvalid)
