# ------------------------------------------------------------------
# model.mk      Protocol model checking runs
# ------------------------------------------------------------------

MODEL_DIR   := model
MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck --colour off
MODEL_CC    := cc -O2 -mcx16
MODEL_LIMIT := 300
MODELS      := qcab_messages qcab_pipeline qcab_pipeline_3tags

.PHONY: model model-faults
.SECONDARY: $(MODEL_BUILD)/qcab_pipeline_3tags.m

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

# A run passes only when the verifier ends within the limit and reports no error.
define model_run
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.out 2>&1; \
	  status=$$?; \
	  grep -v '^[[:space:]]*thread ' $(MODEL_BUILD)/$*.out | tail -30; \
	  if [ $$status -eq 124 ]; then echo "$*: out of time after $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$*: verifier failed with status $$status"; exit 1; fi
	grep -q 'No error found' $(MODEL_BUILD)/$*.out
	grep -q 'states, .* rules fired' $(MODEL_BUILD)/$*.out
	mv $(MODEL_BUILD)/$*.out $@
endef

$(MODEL_BUILD)/%.log: $(MODEL_DIR)/%.m
	$(model_run)

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.m
	$(model_run)

# ------------------------------------------------------------------
# Pipeline model at three tags
# ------------------------------------------------------------------

# Three tags fit the limit only with one chunk per line, no partial writes
# and one request per header slot. Every edit is checked, so a size that
# did not change cannot pass as the larger run.
THREE_TAGS := s/^  TAGS         : 2;/  TAGS         : 3;/; \
              s/^  CHUNKS       : 2;/  CHUNKS       : 1;/; \
              s/^  KINDS        : 6;/  KINDS        : 4;/; \
              s/^  PAIRS        : KINDS \* KINDS;/  PAIRS        : 0;/

$(MODEL_BUILD)/qcab_pipeline_3tags.m: $(MODEL_DIR)/qcab_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e '$(THREE_TAGS)' $< > $@
	grep -q '^  TAGS         : 3;' $@
	grep -q '^  CHUNKS       : 1;' $@
	grep -q '^  KINDS        : 4;' $@
	grep -q '^  PAIRS        : 0;' $@

# ------------------------------------------------------------------
# Seeded faults
# ------------------------------------------------------------------

# Each fault edits a copy of one model and must be caught with the message given.
# model-faults passes only when every faulty copy fails in the expected way.

MODEL_FAULTS := credit-return mesh-order stream-order early-ready cpl-one-line \
                context-match one-line-bank credit-hold bank-bit cpl-one-line-cycle

FAULT_MODEL_credit-return       := qcab_messages
FAULT_EDIT_credit-return        := /wd_return := parts\[p\].wd_return + lines_of(r.two);/d
FAULT_EXPECT_credit-return      := write-data credits conserved

FAULT_MODEL_mesh-order          := qcab_messages
FAULT_EDIT_mesh-order           := s/j < i \& mesh\[j\].port = mesh\[i\].port/false \& mesh[j].port = mesh[i].port/
FAULT_EXPECT_mesh-order         := read returned stale data

FAULT_MODEL_stream-order        := qcab_messages
FAULT_EDIT_stream-order         := s/^    s.stream\[s.stream_count\] := r.tag;/    if s.stream_count > 0 then s.stream[1] := s.stream[0]; end; s.stream[0] := r.tag;/
FAULT_EXPECT_stream-order       := response out of stream order

FAULT_MODEL_early-ready         := qcab_messages
FAULT_EDIT_early-ready          := s/\& !cclk_reset \& parts\[p\].outstanding = 0$$/\& !cclk_reset/
FAULT_EXPECT_early-ready        := tag held by one request

FAULT_MODEL_cpl-one-line        := qcab_messages
FAULT_EDIT_cpl-one-line         := s/^  CPL_LINES       : 2;/  CPL_LINES       : 1;/
FAULT_EXPECT_cpl-one-line       := deadlock

FAULT_MODEL_context-match       := qcab_messages
FAULT_EDIT_context-match        := s/if !found \& q.contexts\[x\].valid \& q.contexts\[x\].tag = t/if false \& q.contexts[x].tag = t/
FAULT_EXPECT_context-match      := merge context held once

FAULT_MODEL_one-line-bank       := qcab_pipeline
FAULT_EDIT_one-line-bank        := $(THREE_TAGS); s/if !read_response.valid \& q.half != read_bank then/if q.half != read_bank then/
FAULT_EXPECT_one-line-bank      := one-line response found no bank

FAULT_MODEL_credit-hold         := qcab_pipeline
FAULT_EDIT_credit-hold          := $(THREE_TAGS); s/^  if queue_was_empty then$$/  if true then/
FAULT_EXPECT_credit-hold        := queued response starved

FAULT_MODEL_bank-bit            := qcab_pipeline
FAULT_EDIT_bank-bit             := s/table\[t\].bank := new_bank;/table[t].bank := 0;/
FAULT_EXPECT_bank-bit           := reorder buffer line

FAULT_MODEL_cpl-one-line-cycle  := qcab_pipeline
FAULT_EDIT_cpl-one-line-cycle   := s/^  CPL_LINES    : 2;/  CPL_LINES    : 1;/
FAULT_EXPECT_cpl-one-line-cycle := pipeline does not drain

model-faults: $(MODEL_FAULTS:%=model-fault-%)

model-fault-%:
	mkdir -p $(MODEL_BUILD)/faults
	sed -e '$(FAULT_EDIT_$*)' $(MODEL_DIR)/$(FAULT_MODEL_$*).m > $(MODEL_BUILD)/faults/$*.m
	! cmp -s $(MODEL_DIR)/$(FAULT_MODEL_$*).m $(MODEL_BUILD)/faults/$*.m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/faults/$*.c $(MODEL_BUILD)/faults/$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/faults/$* $(MODEL_BUILD)/faults/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/faults/$* > $(MODEL_BUILD)/faults/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$*: fault not caught"; exit 1; fi; \
	  if [ $$status -eq 124 ]; then echo "$*: out of time"; exit 1; fi
	grep -q '$(FAULT_EXPECT_$*)' $(MODEL_BUILD)/faults/$*.log
	grep -m1 '$(FAULT_EXPECT_$*)' $(MODEL_BUILD)/faults/$*.log
