# ------------------------------------------------------------------
# sram_gates.mk     Macro clock gate properties in simulation
# ------------------------------------------------------------------

.PHONY: sram-gates sram-gates-fault

SRAM_GATES_DIR        = $(BUILD)/sram_gates
SRAM_GATES_PROPS     := tests/sram_gates/sram_gate_props.sv
SRAM_GATES_TOP_PROPS := tests/sram_gates/sram_gate_top_props.sv
SRAM_GATES_MODELS     = $(sort $(wildcard model/sram/*.v)) $(KIT_MODELS)

# Sources of each run
SRAM_GATES_TESTS           := workload random1
SRAM_GATES_SOURCES_bench    = $(BENCH_SOURCES) $(SRAM_GATES_PROPS) $(SRAM_GATES_TOP_PROPS)
SRAM_GATES_SOURCES_wrappers = $(sort $(wildcard rtl/sram/*.v)) $(SRAM_GATES_MODELS) $(SRAM_GATES_PROPS) \
                              tests/sram_gates/sram_gates_tb.sv
SRAM_GATES_SOURCES_top      = $(qcab_top_RTL) $(SRAM_GATES_MODELS) $(SRAM_GATES_PROPS) $(SRAM_GATES_TOP_PROPS) \
                              tests/sram_gates/sram_gates_top_tb.sv

# Count lines that each run must print: one a gate, and one for the top's
# test enables
SRAM_GATES_LINES_bench    := 25
SRAM_GATES_LINES_wrappers := 3
SRAM_GATES_LINES_top      := 25

# Counts that must be above 0 in every line that carries them. The bench
# holds scan_en at 0, and the top run has no traffic.
SRAM_GATES_NEED_bench    := enabled disabled low
SRAM_GATES_NEED_wrappers := enabled disabled test
SRAM_GATES_NEED_top      := disabled test low high

# $(call sram_gates_sim,NAME,SOURCES,TOP,ARGUMENTS) exits as the simulator
# does, so a compile error, a failed property or a time-out fails.
define sram_gates_sim
mkdir -p $(dir $(SRAM_GATES_DIR)/$(1)); \
printf '%s\n' $(2) > $(SRAM_GATES_DIR)/$(1).f; \
timeout 60 $(call sim_run,$(SRAM_GATES_DIR)/$(1).f,$(3),1) $(4) > $(SRAM_GATES_DIR)/$(1).log 2>&1
endef

# $(call sram_gates_RUN,NAME,SOURCES,ARGUMENTS)
sram_gates_bench    = $(call sram_gates_sim,$(1),$(2),qcab_tb,$(3)) \
                      && grep -qx 'BENCH PASS' $(SRAM_GATES_DIR)/$(1).log \
                      && ! grep -q 'BENCH FAIL' $(SRAM_GATES_DIR)/$(1).log
sram_gates_wrappers = $(call sram_gates_sim,$(1),$(2),sram_gates_tb,$(3))
sram_gates_top      = $(call sram_gates_sim,$(1),$(2),sram_gates_top_tb,$(3))

# $(call sram_gates_judge,NAME,LINES,NEED) passes when the log holds LINES
# count lines, none with a failure, and each of them shows every count
# named in NEED that it carries above 0. It prints the fewest edges seen
# in each case.
define sram_gates_judge
awk -v lines=$(2) -v need=' $(3) ' ' \
    /^SRAM GATE / { \
        count++; \
        for (i = 4; i < NF; i += 2) { \
            if (!($$i in fewest) || $$(i + 1) < fewest[$$i]) fewest[$$i] = $$(i + 1); \
            if (($$i == "failed" && $$(i + 1) != 0) || (index(need, " " $$i " ") && $$(i + 1) == 0)) { \
                print "FAIL " $$3 ": " $$i " " $$(i + 1); bad = 1; \
            } \
        } \
    } \
    END { \
        if (count != lines) { print "FAIL " count " count lines, not " lines; bad = 1 } \
        split("enabled disabled test low high", order, " "); \
        split("enabled disabled test_enable scan_en_low scan_en_high", label, " "); \
        summary = count " lines, fewest edges"; \
        for (k = 1; k <= 5; k++) if (order[k] in fewest) summary = summary " " label[k] " " fewest[order[k]]; \
        if (!bad) print summary; \
        exit bad \
    }' $(SRAM_GATES_DIR)/$(1).log
endef

# $(call sram_gates_step,NAME,RUN,ARGUMENTS): a shell step that adds NAME
# to failed unless the run passes
define sram_gates_step
summary=; \
if $(call sram_gates_$(2),$(1),$(SRAM_GATES_SOURCES_$(2)),$(3)) \
   && summary=$$($(call sram_gates_judge,$(1),$(SRAM_GATES_LINES_$(2)),$(SRAM_GATES_NEED_$(2)))); then \
    echo "PASS $(1): $$summary"; \
else \
    test -z "$$summary" || echo "$$summary"; \
    echo "FAIL $(1) (log $(SRAM_GATES_DIR)/$(1).log)"; failed="$$failed $(1)"; \
fi
endef

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# The locked bench with the properties bound in, a harness of the two
# wrappers with random enables and test enable, and the idle top with
# scan_en stretches
sram-gates:
	@mkdir -p $(SRAM_GATES_DIR)
	@rm -f $(SRAM_GATES_DIR)/*.f $(SRAM_GATES_DIR)/*.log
	@failed=; \
	for test in $(SRAM_GATES_TESTS); do \
	    case $$test in \
	        random*) arguments="+test=random +seed=$${test#random}" ;; \
	        *)       arguments="+test=$$test" ;; \
	    esac; \
	    $(call sram_gates_step,bench_$$test,bench,$$arguments); \
	done; \
	$(call sram_gates_step,wrappers,wrappers,); \
	$(call sram_gates_step,top,top,); \
	grep -h 'SRAM GATE FAIL' $(SRAM_GATES_DIR)/*.log | head -10; \
	if [ -z "$$failed" ]; then \
	    echo "PASS sram-gates"; \
	else \
	    echo "FAIL sram-gates (failed:$$failed; logs in $(SRAM_GATES_DIR))"; exit 1; \
	fi

# ------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------

# Each fault is planted in a copy of one RTL file, made in the build
# folder, and every run listed for it must fail on the property named.
# The bench holds scan_en at 0, so a test enable tied low is left to the
# harness and the top run.
SRAM_GATES_FAULTS    := enable_high test_enable_low wrapper_tie_low
SRAM_GATES_FAULT_DIR  = $(SRAM_GATES_DIR)/faults

enable_high_FILE   := rtl/sram/qcab_sram_sp256x128.v
enable_high_EDIT   := /u_clock_gate (/,/);/s/(enable)/(1'b1)/
enable_high_RUNS   := wrappers bench
enable_high_EXPECT := u_clock_gate_check: enable low, but the macro clock rose

test_enable_low_FILE   := rtl/sram/qcab_sram_tp128x64.v
test_enable_low_EDIT   := /u_read_gate (/,/);/s/(test_enable)/(1'b0)/
test_enable_low_RUNS   := wrappers top
test_enable_low_EXPECT := u_read_gate_check: test_enable high, but no single macro clock rise

wrapper_tie_low_FILE   := rtl/top/top_mbb.v
wrapper_tie_low_EDIT   := /u_mbb_sram3 (/,/);/s/(scan_en)/(1'b0)/
wrapper_tie_low_RUNS   := top
wrapper_tie_low_EXPECT := u_sram_gate_tie_check: test enables

SRAM_GATES_FAULT_ARGUMENTS_bench := +test=workload

# $(call sram_gates_fault,FAULT,RUN): a shell step that adds the case to
# failed when the run passes, or fails without the expected message
define sram_gates_fault
log=$(SRAM_GATES_FAULT_DIR)/$(1)_$(2).log; \
if $(call sram_gates_$(2),faults/$(1)_$(2), \
        $(filter-out $($(1)_FILE),$(SRAM_GATES_SOURCES_$(2))) $(SRAM_GATES_FAULT_DIR)/$(1)/$(notdir $($(1)_FILE)), \
        $(SRAM_GATES_FAULT_ARGUMENTS_$(2))); then \
    echo "FAIL sram-gates-fault $(1) $(2): the test passed on the planted fault"; failed="$$failed $(1)_$(2)"; \
elif ! grep -q 'SRAM GATE FAIL .*$($(1)_EXPECT)' $$log; then \
    echo "FAIL sram-gates-fault $(1) $(2): no '$($(1)_EXPECT)' (log $$log)"; failed="$$failed $(1)_$(2)"; \
else \
    echo "PASS sram-gates-fault $(1) $(2): failed as expected"; \
    grep -m 1 'SRAM GATE FAIL' $$log | sed 's/^/    /'; \
fi
endef

# $(call sram_gates_plant,FAULT): the copy must differ from its file in
# exactly one line
define sram_gates_plant
mkdir -p $(SRAM_GATES_FAULT_DIR)/$(1); \
sed "$($(1)_EDIT)" $($(1)_FILE) > $(SRAM_GATES_FAULT_DIR)/$(1)/$(notdir $($(1)_FILE)); \
if [ "$$(diff $($(1)_FILE) $(SRAM_GATES_FAULT_DIR)/$(1)/$(notdir $($(1)_FILE)) | grep -c '^<')" -ne 1 ]; then \
    echo "FAIL sram-gates-fault $(1): the fault is not one line of $($(1)_FILE)"; failed="$$failed $(1)"; \
else \
    $(foreach run,$($(1)_RUNS),$(call sram_gates_fault,$(1),$(run));) \
fi
endef

sram-gates-fault:
	@rm -rf $(SRAM_GATES_FAULT_DIR)
	@failed=; \
	$(foreach fault,$(SRAM_GATES_FAULTS),$(call sram_gates_plant,$(fault));) \
	if [ -z "$$failed" ]; then \
	    echo "PASS sram-gates-fault"; \
	else \
	    echo "FAIL sram-gates-fault (missed:$$failed; logs in $(SRAM_GATES_FAULT_DIR))"; exit 1; \
	fi
