# ------------------------------------------------------------------
# census.mk         Buffer census of the routed top
# ------------------------------------------------------------------

.PHONY: buffer-census

CENSUS_DIR    := $(BUILD)/census
CENSUS_LAYOUT := $(BUILD)/qcab_top/layout
CENSUS_STAGES := 1_floorplan 2_pdn 3_scan 4_place 5_scan_stitch 5_grt 6_cts 7_route 8_eco 9_window final

# Most buffers, inverters and delay cells in the final top, a target of
# release 1.1
CENSUS_LIMIT := 50000

# Commands of the placement stage after which the replay writes names
CENSUS_COMMANDS := buffer_ports global_placement repair_design repair_timing

# Names of every stage, classes and power of the final layout, and the
# placement stage run again with the names after each repair command
buffer-census: $(CENSUS_LAYOUT)/final.odb
	@mkdir -p $(CENSUS_DIR)/replay/reports
	@for stage in $(CENSUS_STAGES); do \
	    CENSUS_MODE=names CENSUS_INPUT=$(CENSUS_LAYOUT)/$$stage.odb CENSUS_OUTPUT=$(CENSUS_DIR)/$$stage.names \
	        timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit flow/census/census.tcl > $(CENSUS_DIR)/$$stage.log 2>&1 \
	        || { tail -20 $(CENSUS_DIR)/$$stage.log; exit 1; }; \
	done
	@$(call layout_env,qcab_top) LAYOUT_INPUT=$(CENSUS_LAYOUT)/final.odb CENSUS_MODE=classes \
	    CENSUS_OUTPUT=$(CENSUS_DIR)/final.classes CENSUS_SPEF=$(CENSUS_LAYOUT)/final.spef \
	    timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit flow/census/census.tcl > $(CENSUS_DIR)/classes.log 2>&1 \
	    || { tail -20 $(CENSUS_DIR)/classes.log; exit 1; }
	@$(call layout_env,qcab_top) REPORT_DIR=$(CENSUS_DIR)/replay/reports LAYOUT_STAGE=4_place \
	    LAYOUT_INPUT=$(CENSUS_LAYOUT)/3_scan.odb LAYOUT_OUTPUT=$(CENSUS_DIR)/replay/4_place \
	    CENSUS_OUTPUT=$(CENSUS_DIR)/replay/steps CENSUS_SCRIPT=flow/qcab_top/place.tcl \
	    CENSUS_COMMANDS='$(CENSUS_COMMANDS)' \
	    timeout $(CHECK_TIMEOUT) $(LAYOUT) -exit flow/census/census_steps.tcl > $(CENSUS_DIR)/replay.log 2>&1 \
	    || { tail -20 $(CENSUS_DIR)/replay.log; exit 1; }
	@$(PYTHON_EXE) flow/census/census.py --synth $(BUILD)/qcab_top/synth/synth.v --folder $(CENSUS_DIR) \
	    --stages '$(CENSUS_STAGES)' --limit $(CENSUS_LIMIT) > $(CENSUS_DIR)/census.rpt
	@cat $(CENSUS_DIR)/census.rpt
