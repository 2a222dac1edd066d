# ------------------------------------------------------------------
# signoff.mk        The whole sign-off of both levels
# ------------------------------------------------------------------

# make signoff, from an empty build folder: the partition to its final
# GDS and views, the top with the partition in its four places, the whole
# sign-off command on both levels (the top after the partition, whose pass
# its levels check reads), the own scripts on the final layouts beside the
# partition's run, and the hand-off views with the scripts' reports. Each
# ends in one verdict line:
#
#   PASS NAME         passed
#   OPEN NAME (...)   failed only on items of signoff/pending; a level
#                     whose sign-off command ended SIGNOFF OPEN
#   FAIL NAME (...)   failed, could not run, or left no verdict
#
# The target fails unless every line is PASS. It stops at once when the
# build folder's disk has less than SIGNOFF_FREE_GB free. SIGNOFF_RECORD=1 lets the
# sign-off command refresh runs/signoff.csv from this run. SIGNOFF_RELEASE=1
# applies the release bars to both levels, which compare the figures with
# the committed record, so the two never go together.

.PHONY: signoff signoff-build signoff-levels signoff-scripts signoff-summary \
        $(foreach level,$(LEVELS),signoff-$(level)) hold-report-judged

SIGNOFF_OUT      := $(BUILD)/signoff_run
SIGNOFF_VERDICTS := $(SIGNOFF_OUT)/verdicts.txt
# The partition's run goes beside the own scripts, the top's alone.
SIGNOFF_JOBS_qcab_port ?= 4
SIGNOFF_JOBS_qcab_top  ?= 8
SIGNOFF_RECORD   ?= 0
SIGNOFF_RELEASE  ?= 0

ifeq ($(SIGNOFF_RECORD)$(SIGNOFF_RELEASE),11)
$(error SIGNOFF_RECORD=1 and SIGNOFF_RELEASE=1 go in runs of their own)
endif

# Own scripts on the final layouts, and the keys that each judges
SIGNOFF_SCRIPTS := flat-timing clock-skew hold-report slvt-share buffer-census scan-shift four-state \
                   sram-gates shift-paths equiv-qcab_port equiv-qcab_top
SIGNOFF_KEYS_flat-timing := flat_timing hold_tt
SIGNOFF_KEYS_clock-skew  := clock_skew_flat clock_offset
SIGNOFF_KEYS_hold-report := hold_repair_share
SIGNOFF_KEYS_slvt-share  := slvt_share
SIGNOFF_KEYS_buffer-census := repeaters

SIGNOFF_LINES := build $(addprefix signoff-,$(LEVELS)) handoff $(SIGNOFF_SCRIPTS)

# $(call signoff_verdict,NAME,COMMAND,KEYS): runs COMMAND into NAME.log and
# writes the verdict line. With KEYS, the check's PASS and FAIL lines are
# judged against the pending list.
define signoff_verdict
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff: $(1) started $$(date -u +%H:%M:%S)"
	@SECONDS=0; { $(2); } > $(SIGNOFF_OUT)/$(1).log 2>&1; status=$$?; \
	if [ -n "$(3)" ]; then \
	    $(VERDICT) --status $$status $(SIGNOFF_OUT)/$(1).log $(3) > $(SIGNOFF_OUT)/$(1).judged 2>&1; \
	    status=$$?; \
	fi; \
	listed=$$(cat $(SIGNOFF_OUT)/$(1).judged 2>/dev/null | grep -c '^LISTED' || true); \
	if [ $$status -ne 0 ]; then \
	    echo "FAIL $(1) (exit $$status after $$SECONDS s, log $(SIGNOFF_OUT)/$(1).log)" >> $(SIGNOFF_VERDICTS); \
	elif [ "$$listed" -gt 0 ]; then \
	    echo "OPEN $(1) ($$listed items of signoff/pending, $$SECONDS s)" >> $(SIGNOFF_VERDICTS); \
	else \
	    echo "PASS $(1) ($$SECONDS s)" >> $(SIGNOFF_VERDICTS); \
	fi; \
	tail -1 $(SIGNOFF_VERDICTS)
endef

# A whole run writes about 20 GB under the build folder. It stops before
# the build when less is free, rather than dying part-way on a full disk.
SIGNOFF_FREE_GB ?= 40

signoff:
	@rm -rf $(SIGNOFF_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	@free=$$(df -P -k $(BUILD)/ | awk 'NR == 2 {print int($$4 / 1048576)}'); \
	if [ -z "$$free" ] || [ "$$free" -lt $(SIGNOFF_FREE_GB) ]; then \
	    echo "FAIL build (only $${free:-unknown} GB free under $(BUILD), $(SIGNOFF_FREE_GB) GB needed)" | tee $(SIGNOFF_VERDICTS); \
	    exit 1; \
	fi
	@$(MAKE) --no-print-directory signoff-build
	@$(MAKE) --no-print-directory -j2 signoff-qcab_port signoff-scripts
	@$(MAKE) --no-print-directory signoff-qcab_top
	@$(MAKE) --no-print-directory signoff-summary

# Both levels, every ECO stage among them, at the pinned thread counts
signoff-build:
	$(call signoff_verdict,build,$(MAKE) --no-print-directory port views top pictures,)

# The whole sign-off command. Its own verdict line gives the level's line:
# SIGNOFF PASS with exit 0 gives PASS, SIGNOFF OPEN (every failure listed
# as pending) gives OPEN, and anything else FAIL. Only PASS counts as
# passed.
SIGNOFF_RECORD_FLAG  := $(if $(filter 1,$(SIGNOFF_RECORD)),--record)
SIGNOFF_RELEASE_FLAG := $(if $(filter 1,$(SIGNOFF_RELEASE)),--release)

$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff: signoff-$* started $$(date -u +%H:%M:%S)"
	@SECONDS=0; log=$(SIGNOFF_OUT)/signoff-$*.log; \
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_RECORD_FLAG) $(SIGNOFF_RELEASE_FLAG) > $$log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)' $$log | tail -1); \
	case "$$status:$$verdict" in \
	    "0:SIGNOFF PASS"*) echo "PASS signoff-$* ($$SECONDS s)" ;; \
	    *":SIGNOFF OPEN"*) echo "OPEN signoff-$* ($$verdict, exit $$status after $$SECONDS s, log $$log)" ;; \
	    *) echo "FAIL signoff-$* ($${verdict:-no verdict line}, exit $$status after $$SECONDS s, log $$log)" ;; \
	esac >> $(SIGNOFF_VERDICTS); \
	tail -1 $(SIGNOFF_VERDICTS); \
	echo "    $${verdict:-no SIGNOFF line in $$log}"

# Own scripts one after another, beside the partition's sign-off
signoff-scripts:
	$(call signoff_verdict,flat-timing,$(MAKE) --no-print-directory flat-timing,$(SIGNOFF_KEYS_flat-timing))
	$(call signoff_verdict,clock-skew,$(MAKE) --no-print-directory clock-skew,$(SIGNOFF_KEYS_clock-skew))
	$(call signoff_verdict,hold-report,$(MAKE) --no-print-directory hold-share,$(SIGNOFF_KEYS_hold-report))
	$(call signoff_verdict,slvt-share,$(MAKE) --no-print-directory slvt-share,$(SIGNOFF_KEYS_slvt-share))
	$(call signoff_verdict,buffer-census,$(MAKE) --no-print-directory buffer-census,$(SIGNOFF_KEYS_buffer-census))
	$(call signoff_verdict,scan-shift,$(MAKE) --no-print-directory scan-shift,)
	$(call signoff_verdict,four-state,$(MAKE) --no-print-directory four-state,)
	$(call signoff_verdict,sram-gates,$(MAKE) --no-print-directory sram-gates,)
	$(call signoff_verdict,shift-paths,$(MAKE) --no-print-directory shift-paths,)
	$(call signoff_verdict,equiv-qcab_port,$(MAKE) --no-print-directory equiv-qcab_port,)
	$(call signoff_verdict,equiv-qcab_top,$(MAKE) --no-print-directory equiv-qcab_top,)
	$(call signoff_verdict,handoff,$(MAKE) --no-print-directory handoff,)

# One line a level and a script; a line that is missing fails.
signoff-summary:
	@for name in $(SIGNOFF_LINES); do \
	    grep -Eq "^(PASS|OPEN|FAIL) $$name( |$$)" $(SIGNOFF_VERDICTS) \
	        || echo "FAIL $$name (no verdict)" >> $(SIGNOFF_VERDICTS); \
	done
	@echo "make signoff verdicts:"
	@for name in $(SIGNOFF_LINES); do grep -E "^(PASS|OPEN|FAIL) $$name( |$$)" $(SIGNOFF_VERDICTS) | tail -1; done \
	    | tee $(SIGNOFF_OUT)/summary.txt
	@passed=$$(grep -c '^PASS' $(SIGNOFF_OUT)/summary.txt || true); \
	total=$$(wc -l < $(SIGNOFF_OUT)/summary.txt); \
	echo "make signoff: $$passed of $$total passed"; \
	test "$$passed" -eq "$$total"
