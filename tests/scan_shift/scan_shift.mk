# ------------------------------------------------------------------
# scan_shift.mk     Scan shift simulation of the routed partition
# ------------------------------------------------------------------

.PHONY: scan-shift scan-shift-cut

SCAN_SHIFT_DIR     ?= $(BUILD)/scan_shift
SCAN_SHIFT_REPORT  ?= $(BUILD)/qcab_port/reports/6_cts_chains.rpt
SCAN_SHIFT_NETLIST ?= $(BUILD)/qcab_port/layout/final.v

# Lockup latch between the two trees of chain 0, whose input the
# expected-to-fail run ties low
SCAN_SHIFT_CUT ?= scan_lockup_0_0

# Inputs held high in shift mode, besides the clocks that the chain
# report names
SCAN_SHIFT_HIGH := test_mode scan_en cclk_rst_n lclk_rst_n

SCAN_SHIFT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_MODELS     = $(wildcard $(SCAN_SHIFT_MODEL_DIR)/asap7sc7p5t_*.v) $(SCAN_SHIFT_MODEL_DIR)/empty.v

# $(call scan_shift_run,NAME,NETLIST,CUT): the log ends with the verdict
define scan_shift_run
	@test -f $(SCAN_SHIFT_REPORT) || { echo "scan-shift: no chain report $(SCAN_SHIFT_REPORT)" >&2; exit 1; }
	@test -f $(SCAN_SHIFT_NETLIST) || { echo "scan-shift: no netlist $(SCAN_SHIFT_NETLIST)" >&2; exit 1; }
	@rm -rf $(SCAN_SHIFT_DIR)/$(1)
	@mkdir -p $(SCAN_SHIFT_DIR)/$(1)
	@$(PYTHON_EXE) tests/scan_shift/scan_shift_gen.py --report $(SCAN_SHIFT_REPORT) \
	    --netlist $(SCAN_SHIFT_NETLIST) --top qcab_port --models $(SCAN_SHIFT_MODELS) \
	    --high $(SCAN_SHIFT_HIGH) $(if $(3),--cut $(3)) --out $(SCAN_SHIFT_DIR)/$(1)
	@{ echo +incdir+$(SCAN_SHIFT_DIR)/$(1); \
	   echo tests/scan_shift/scan_shift_tb.sv; \
	   echo $(SCAN_SHIFT_DIR)/$(1)/scan_shift_cells.v; \
	   echo $(2); \
	   for model in $(SCAN_SHIFT_MODELS); do echo "-v $$model"; done; } > $(SCAN_SHIFT_DIR)/$(1)/files.f
	@SECONDS=0; \
	$(SIM) -f $(SCAN_SHIFT_DIR)/$(1)/files.f \
	    > $(SCAN_SHIFT_DIR)/$(1)/sim.log 2>&1; \
	echo "exit $$? after $$SECONDS s" >> $(SCAN_SHIFT_DIR)/$(1)/sim.log; \
	sed -n '/^chain [0-9]*:/p; / chain  *flops/,$$p' $(SCAN_SHIFT_DIR)/$(1)/sim.log
endef

# Every chain of the routed partition
scan-shift:
	$(call scan_shift_run,final,$(SCAN_SHIFT_NETLIST),)
	@log=$(SCAN_SHIFT_DIR)/final/sim.log; \
	if grep -qx 'exit 0 after [0-9]* s' $$log && grep -qx 'SCAN SHIFT PASS' $$log \
	   && ! grep -q 'SCAN SHIFT FAIL' $$log; then \
	    echo "PASS scan-shift"; \
	else \
	    echo "FAIL scan-shift (log $$log)"; exit 1; \
	fi

# A copy of the netlist with one link cut must fail on that chain alone,
# after a complete run.
SCAN_SHIFT_CUT_CHAIN = $(word 3,$(subst _, ,$(SCAN_SHIFT_CUT)))

scan-shift-cut:
	$(call scan_shift_run,cut,$(SCAN_SHIFT_DIR)/cut/netlist_cut.v,$(SCAN_SHIFT_CUT))
	@log=$(SCAN_SHIFT_DIR)/cut/sim.log; \
	if grep -q 'SCAN SHIFT FAIL: chains $(SCAN_SHIFT_CUT_CHAIN)$$' $$log && ! grep -qx 'exit 0 after [0-9]* s' $$log; then \
	    echo "PASS scan-shift-cut: chain $(SCAN_SHIFT_CUT_CHAIN) failed as expected"; \
	else \
	    echo "FAIL scan-shift-cut: chain $(SCAN_SHIFT_CUT_CHAIN) did not fail alone (log $$log)"; exit 1; \
	fi
