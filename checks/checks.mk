# ------------------------------------------------------------------
# checks.mk         Own layout checks and their bad cases
# ------------------------------------------------------------------

.PHONY: flat-timing flat-timing-fault clock-skew clock-skew-fault \
        hold-share hold-share-fault slvt-share slvt-share-fault

CHECKS_DIR ?= $(BUILD)/checks

# Final layouts of both levels
CHECK_PORT_NETLIST ?= $(BUILD)/qcab_port/layout/final.v
CHECK_PORT_SPEF    ?= $(BUILD)/qcab_port/layout/final.spef
CHECK_PORT_ODB     ?= $(BUILD)/qcab_port/layout/final.odb
CHECK_TOP_NETLIST  ?= $(BUILD)/qcab_top/layout/final.v
CHECK_TOP_SPEF     ?= $(BUILD)/qcab_top/layout/final.spef
CHECK_TOP_ODB      ?= $(BUILD)/qcab_top/layout/final.odb
CHECK_PORT_VIEW    ?= $(PORT_VIEWS)/qcab_port_ss.lib

# A session that runs longer than this fails.
CHECK_TIMEOUT ?= 900

CHECK_MODES   := func shift
CHECK_CORNERS := ss tt ff

# ------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------

# $(call flat_session,FOLDER,MODE,CORNER,PORT_NETLIST,CLOCK_SCRIPT)
# A session that stops leaves no closing line, which the judge fails.
flat_session = rm -f $(1)/$(2)_$(3).*; \
    CHECK_CORNER=$(3) CHECK_MODE=$(2) CHECK_OUTPUT=$(1)/$(2)_$(3) \
    CHECK_LIBS='$(LIBS_$(call upper,$(3))) $(SRAM_LIBS)' \
    TECH_LEF=$(TECH_LEF) SC_LEFS='$(SC_LEFS)' SRAM_LEFS='$(SRAM_LEFS)' \
    PORT_NETLIST=$(4) PORT_SPEF=$(CHECK_PORT_SPEF) \
    TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) \
    TOP_SDC=$(basename $(qcab_top_SDC))_$(2).sdc FLAT_SDC=checks/flat_$(2).sdc CHECK_CLOCKS=$(5) \
    timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit checks/flat_timing.tcl > $(1)/$(2)_$(3).log 2>&1; \
    echo "flat timing $(2) $(3): exit $$? after $$SECONDS s"

# $(call flat_run,FOLDER,PORT_NETLIST)
flat_run = mkdir -p $(1); SECONDS=0; \
    $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_session,$(1),$(mode),$(corner),$(2),);))

# $(call judge,CHECK,FOLDER,REPORT)
judge = $(PYTHON_EXE) checks/judge.py $(1) $(2) --report $(3)

# $(call expect_fail,NAME,LOG,PATTERN...): the bad case passes only if the
# check failed and printed each FAIL line that the patterns name.
expect_fail = status=$$?; \
    if [ $$status -eq 0 ]; then echo "FAIL $(1): the check passed on the bad input"; exit 1; fi; \
    for pattern in $(3); do \
        grep -q "^FAIL $$pattern" $(2) || { echo "FAIL $(1): no 'FAIL $$pattern' (log $(2))"; exit 1; }; \
    done; \
    echo "PASS $(1): failed as expected"; grep '^FAIL' $(2) | sed 's/^/    /'

flat-timing:
	@$(call flat_run,$(CHECKS_DIR)/flat,$(CHECK_PORT_NETLIST))
	@$(call judge,flat,$(CHECKS_DIR)/flat,$(CHECKS_DIR)/flat_timing.rpt)

# The hold cells behind the partition's link inputs become plain buffers,
# as if the repair had mapped its delay cells wrongly.
FLAT_FAULT_DIR    := $(CHECKS_DIR)/faults/flat
FLAT_FAULT_EXPECT := 'flat_timing .* (hold, func, FF)' 'hold_tt .* (hold, func, TT)'

flat-timing-fault:
	@mkdir -p $(FLAT_FAULT_DIR)
	@$(PYTHON_EXE) checks/netlist_fault.py --netlist $(CHECK_PORT_NETLIST) --hold-to-buffer 'link_*' \
	    --out $(FLAT_FAULT_DIR)/qcab_port.v > $(FLAT_FAULT_DIR)/netlist_fault.log
	@tail -1 $(FLAT_FAULT_DIR)/netlist_fault.log
	@$(call flat_run,$(FLAT_FAULT_DIR)/sessions,$(FLAT_FAULT_DIR)/qcab_port.v)
	@$(call judge,flat,$(FLAT_FAULT_DIR)/sessions,$(FLAT_FAULT_DIR)/flat_timing.rpt) \
	    > $(FLAT_FAULT_DIR)/judge.log; \
	$(call expect_fail,flat-timing-fault,$(FLAT_FAULT_DIR)/judge.log,$(FLAT_FAULT_EXPECT))

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

clock-skew:
	@mkdir -p $(CHECKS_DIR)/clocks
	@SECONDS=0; $(call flat_session,$(CHECKS_DIR)/clocks,func,ss,$(CHECK_PORT_NETLIST),checks/clock_figures.tcl)
	@$(call judge,clocks,$(CHECKS_DIR)/clocks,$(CHECKS_DIR)/clock_skew.rpt)

# One leaf buffer of the partition's core tree becomes a delay cell.
CLOCK_FAULT_DIR    := $(CHECKS_DIR)/faults/clocks
CLOCK_FAULT_CELL   ?= clkbuf_leaf_10_cclk
CLOCK_FAULT_MASTER ?= HB1xp67_ASAP7_75t_L
CLOCK_FAULT_EXPECT := 'clock_skew_flat .* (CCLK skew in u_port0,'

# One SRAM pair's branch buffer at the top becomes a delay cell, which
# clocks the pair's pins late.
OFFSET_FAULT_DIR    := $(CHECKS_DIR)/faults/offsets
OFFSET_FAULT_CELL   ?= sram_clock_mbb_pair0
OFFSET_FAULT_MASTER ?= HB4xp67_ASAP7_75t_L
OFFSET_FAULT_EXPECT := 'clock_offset .* (SRAM clock pin u_mbb.u_mbb_sram0'

clock-skew-fault:
	@mkdir -p $(CLOCK_FAULT_DIR) $(OFFSET_FAULT_DIR)
	@$(PYTHON_EXE) checks/netlist_fault.py --netlist $(CHECK_PORT_NETLIST) --slow-cell $(CLOCK_FAULT_CELL) \
	    --master $(CLOCK_FAULT_MASTER) --out $(CLOCK_FAULT_DIR)/qcab_port.v > $(CLOCK_FAULT_DIR)/netlist_fault.log
	@tail -1 $(CLOCK_FAULT_DIR)/netlist_fault.log
	@SECONDS=0; $(call flat_session,$(CLOCK_FAULT_DIR),func,ss,$(CLOCK_FAULT_DIR)/qcab_port.v,checks/clock_figures.tcl)
	@$(call judge,clocks,$(CLOCK_FAULT_DIR),$(CLOCK_FAULT_DIR)/clock_skew.rpt) > $(CLOCK_FAULT_DIR)/judge.log; \
	$(call expect_fail,clock-skew-fault,$(CLOCK_FAULT_DIR)/judge.log,$(CLOCK_FAULT_EXPECT))
	@$(PYTHON_EXE) checks/netlist_fault.py --netlist $(CHECK_TOP_NETLIST) --slow-cell $(OFFSET_FAULT_CELL) \
	    --master $(OFFSET_FAULT_MASTER) --out $(OFFSET_FAULT_DIR)/qcab_top.v > $(OFFSET_FAULT_DIR)/netlist_fault.log
	@tail -1 $(OFFSET_FAULT_DIR)/netlist_fault.log
	@SECONDS=0; $(MAKE) --no-print-directory clock-skew CHECKS_DIR=$(OFFSET_FAULT_DIR) \
	    CHECK_TOP_NETLIST=$(OFFSET_FAULT_DIR)/qcab_top.v > $(OFFSET_FAULT_DIR)/judge.log 2>&1; \
	$(call expect_fail,clock-offset-fault,$(OFFSET_FAULT_DIR)/judge.log,$(OFFSET_FAULT_EXPECT))

# ------------------------------------------------------------------
# Hold-repair and SLVT shares
# ------------------------------------------------------------------

# $(call level_session,FOLDER,NAME,SCRIPT,ODB,SDC,LIBRARIES)
level_session = rm -f $(1)/$(2).* $(1)/$(2)_sinks.txt; \
    CHECK_ODB=$(4) CHECK_SDC=$(5) CHECK_LIBS='$(6)' FLOW_COMMON=flow/common CHECK_SINKS=$(1)/$(2)_sinks.txt \
    CHECK_OUTPUT=$(1)/$(2).$(if $(findstring hold,$(2)),rpt,txt) \
    timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit $(3) > $(1)/$(2).log 2>&1; \
    echo "$(2): exit $$?"

# The hold cells of each level are sorted by cause against the flow's
# constraints at SS, and the worst hold slack at the endpoints of each
# cause is then taken in every sign-off mode and corner.
# $(call hold_slack_session,FOLDER,LEVEL,MODE,CORNER,ODB,SPEF,MACRO_LIBS)
hold_slack_session = rm -f $(1)/hold_$(2)_$(3)_$(4).*; \
    CHECK_ODB=$(5) CHECK_SPEF=$(6) CHECK_SDC=$(basename $($(2)_SDC))_$(3).sdc \
    CHECK_LIBS='$(LIBS_$(call upper,$(4))) $(7)' CHECK_SINKS=$(1)/hold_$(2)_sinks.txt \
    CHECK_OUTPUT=$(1)/hold_$(2)_$(3)_$(4).txt \
    timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit checks/hold_slack.tcl > $(1)/hold_$(2)_$(3)_$(4).log 2>&1; \
    echo "hold slack $(2) $(3) $(4): exit $$?"

# $(call hold_run,FOLDER,PORT_ODB,PORT_SPEF)
hold_run = mkdir -p $(1); \
    $(call level_session,$(1),hold_qcab_port,checks/hold_share.tcl,$(2),$(qcab_port_SDC),$(LIBS_SS)); \
    $(call level_session,$(1),hold_qcab_top,checks/hold_share.tcl,$(CHECK_TOP_ODB),$(qcab_top_SDC), \
        $(LIBS_SS) $(SRAM_LIBS) $(CHECK_PORT_VIEW)); \
    $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
        $(call hold_slack_session,$(1),qcab_port,$(mode),$(corner),$(2),$(3),); \
        $(call hold_slack_session,$(1),qcab_top,$(mode),$(corner),$(CHECK_TOP_ODB),$(CHECK_TOP_SPEF), \
            $(SRAM_LIBS) $(PORT_VIEWS)/qcab_port_$(corner).lib);))

# $(call slvt_run,FOLDER,PORT_ODB)
slvt_run = mkdir -p $(1); \
    $(call level_session,$(1),slvt_qcab_port,checks/slvt_share.tcl,$(2),,); \
    $(call level_session,$(1),slvt_qcab_top,checks/slvt_share.tcl,$(CHECK_TOP_ODB),,)

hold-share:
	@$(call hold_run,$(CHECKS_DIR)/hold,$(CHECK_PORT_ODB),$(CHECK_PORT_SPEF))
	@$(call judge,hold,$(CHECKS_DIR)/hold,$(CHECKS_DIR)/hold_share.rpt)

slvt-share:
	@$(call slvt_run,$(CHECKS_DIR)/slvt,$(CHECK_PORT_ODB))
	@$(call judge,slvt,$(CHECKS_DIR)/slvt,$(CHECKS_DIR)/slvt_share.rpt)

# Bad databases of the partition: a second round of hold padding on every
# data input, and the logic of the largest units moved to SLVT.
HOLD_FAULT_DIR    := $(CHECKS_DIR)/faults/hold
HOLD_FAULT_EXPECT := 'hold_repair_share .* (qcab_port,'
SLVT_FAULT_DIR    := $(CHECKS_DIR)/faults/slvt
SLVT_FAULT_EXPECT := 'slvt_share .* (qcab_port,'
SLVT_FAULT_UNITS  := u_merge u_request u_complete u_rx_fifo u_unpack u_pack u_tx_fifo u_link_tx

# $(call fault_database,FOLDER,SETTINGS)
fault_database = mkdir -p $(1); \
    CHECK_ODB=$(CHECK_PORT_ODB) CHECK_OUTPUT=$(1)/qcab_port.odb $(2) \
    timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit checks/database_fault.tcl > $(1)/database_fault.log 2>&1 \
    || { tail -20 $(1)/database_fault.log; exit 1; }; \
    grep '^database fault' $(1)/database_fault.log

hold-share-fault:
	@$(call fault_database,$(HOLD_FAULT_DIR),FAULT=hold FAULT_DEPTH=16)
	@$(call hold_run,$(HOLD_FAULT_DIR),$(HOLD_FAULT_DIR)/qcab_port.odb,-)
	@$(call judge,hold,$(HOLD_FAULT_DIR),$(HOLD_FAULT_DIR)/hold_share.rpt) > $(HOLD_FAULT_DIR)/judge.log; \
	$(call expect_fail,hold-share-fault,$(HOLD_FAULT_DIR)/judge.log,$(HOLD_FAULT_EXPECT))

slvt-share-fault:
	@$(call fault_database,$(SLVT_FAULT_DIR),FAULT=slvt FAULT_UNITS='$(SLVT_FAULT_UNITS)')
	@$(call slvt_run,$(SLVT_FAULT_DIR),$(SLVT_FAULT_DIR)/qcab_port.odb)
	@$(call judge,slvt,$(SLVT_FAULT_DIR),$(SLVT_FAULT_DIR)/slvt_share.rpt) > $(SLVT_FAULT_DIR)/judge.log; \
	$(call expect_fail,slvt-share-fault,$(SLVT_FAULT_DIR)/judge.log,$(SLVT_FAULT_EXPECT))
