# PROTOCOL MODELS

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_LIMIT := 300
RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_RUNS := fq_messages fq_messages_2ways fq_pipeline fq_pipeline_tag fq_pipeline_4slots \
              fq_pipeline_3x2
MODEL_FAULTS := fq_pipeline_no_close fq_pipeline_early_bypass fq_pipeline_one_release \
                fq_pipeline_release_at_notice \
                fq_messages_no_cancel fq_messages_no_idle_wait fq_messages_idle_at_last_beat \
                fq_messages_release_at_notice fq_messages_write_before_grant \
                fq_messages_replay_without_lookup

.PHONY: model model-faults $(addprefix model-run-,$(MODEL_RUNS)) $(addprefix model-fault-,$(MODEL_FAULTS))
.PRECIOUS: $(MODEL_BUILD)/fq_pipeline_%.m $(MODEL_BUILD)/fq_messages_%.m $(MODEL_BUILD)/%.c \
           $(MODEL_BUILD)/%.verifier

# One thread for the fault cases, so that each gives the same shortest trace.
$(patsubst %,$(MODEL_BUILD)/%.c,$(MODEL_FAULTS)): MODEL_THREADS := 1

# Short form of a trace step of the cycle model
MODEL_STEP := sed -e 's/^Rule //' -e 's/ fired\.$$//' -e 's/^"cycle", //' \
  -e 's/demand_valid: false, demand_line: [^,]*, //' \
  -e 's/demand_valid: true, demand_line: \([^,]*\)/demand \1/' \
  -e 's/prefetch_valid: false, prefetch_line: [^,]*, //' \
  -e 's/prefetch_valid: true, prefetch_line: \([^,]*\)/prefetch \1/' \
  -e 's/beat_entry: 0, //' -e 's/beat_entry: \([0-9]*\)/beat of entry \1/' \
  -e 's/,\{0,1\} *tag_input: 0$$//' \
  -e 's/request_ready: true/ms_req_ready/' -e 's/bank_ready: true/db_wr_ready/' \
  -e 's/fill_ready: true/tp_fill_ready/' -e 's/wake_ready: true/tp_wake_ready/' \
  -e 's/[a-z]*_ready: false\(, \)\{0,1\}//g' -e 's/, $$//' -e 's/^$$/idle/'

model: $(addprefix model-run-,$(MODEL_RUNS)) model-faults

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))

$(MODEL_BUILD):
	mkdir -p $@

# SOURCES
$(MODEL_BUILD)/fq_messages.m: murphi/fq_messages.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/fq_pipeline.m: murphi/fq_pipeline.m | $(MODEL_BUILD)
	cp $< $@

# Two ways without core reset. The covers of the reset are dropped.
$(MODEL_BUILD)/fq_messages_2ways.m: murphi/fq_messages.m | $(MODEL_BUILD)
	sed -e 's/^  WAYS: 1;/  WAYS: 2;/' \
	    -e 's/^  CORE_RESET: true;/  CORE_RESET: false;/' \
	    -e '/cover "core reset with reads outstanding"/d' \
	    -e '/cover "beat dropped before the queue opens"/d' $< > $@.tmp
	grep -q '^  WAYS: 2;' $@.tmp && grep -q '^  CORE_RESET: false;' $@.tmp
	mv $@.tmp $@

# Free timing of tp_way_ready, grants and install dones. The queue cannot fill
# with two lines, so the two covers that need a full queue are dropped.
$(MODEL_BUILD)/fq_pipeline_tag.m: murphi/fq_pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  LINES: 3;/  LINES: 2;/' \
	    -e 's/^  TAG_INPUTS: 1;/  TAG_INPUTS: 8;/' \
	    -e '/cover "demand retried with no free entry"/d' \
	    -e '/cover "prefetch retried by the demand reserve"/d' $< > $@.tmp
	grep -q '^  LINES: 2;' $@.tmp && grep -q '^  TAG_INPUTS: 8;' $@.tmp
	mv $@.tmp $@

# The design's four waiter slots, without the liveness pass.
$(MODEL_BUILD)/fq_pipeline_4slots.m: murphi/fq_pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  SLOTS: 2;/  SLOTS: 4;/' \
	    -e 's/^  PROVE_LIVENESS: true;/  PROVE_LIVENESS: false;/' $< > $@.tmp
	grep -q '^  SLOTS: 4;' $@.tmp && grep -q '^  PROVE_LIVENESS: false;' $@.tmp
	mv $@.tmp $@

# Three entries, without the liveness pass. The queue cannot fill with three
# entries and two lines, so the two covers that need a full queue are dropped.
$(MODEL_BUILD)/fq_pipeline_3x2.m: murphi/fq_pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  ENTRIES: 2;/  ENTRIES: 3;/' \
	    -e 's/^  LINES: 3;/  LINES: 2;/' \
	    -e 's/^  RESERVE: 0;/  RESERVE: 1;/' \
	    -e 's/^  PROVE_LIVENESS: true;/  PROVE_LIVENESS: false;/' \
	    -e '/cover "demand retried with no free entry"/d' \
	    -e '/cover "prefetch retried by the demand reserve"/d' $< > $@.tmp
	grep -q '^  ENTRIES: 3;' $@.tmp && grep -q '^  LINES: 2;' $@.tmp \
	  && grep -q '^  RESERVE: 1;' $@.tmp && grep -q '^  PROVE_LIVENESS: false;' $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/fq_pipeline_%.m: murphi/fq_pipeline.m tests/cases/fq_pipeline_%.patch | $(MODEL_BUILD)
	patch --batch --quiet --reject-file=- --output=- $< $(word 2,$^) > $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/fq_messages_%.m: murphi/fq_messages.m tests/cases/fq_messages_%.patch | $(MODEL_BUILD)
	patch --batch --quiet --reject-file=- --output=- $< $(word 2,$^) > $@.tmp
	mv $@.tmp $@

# VERIFIERS
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# RUNS
# A run passes only on a zero exit with "No error found"; every cover must be
# hit and the liveness property proved for that.
$(addprefix model-run-,$(MODEL_RUNS)): model-run-%: $(MODEL_BUILD)/%.verifier
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -h 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model $*: /'; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -h 'not hit\|violated\|error trace' -A 2 $(MODEL_BUILD)/$*.log | head -20; \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass"

# FAULT CASES
# Each case must fail with the message named on the first line of its patch.
$(addprefix model-fault-,$(MODEL_FAULTS)): model-fault-%: $(MODEL_BUILD)/%.verifier tests/cases/%.patch
	@expect=$$(sed -n '1s/^expect: //p' tests/cases/$*.patch); \
	if [ -z "$$expect" ]; then echo "fault $*: no expect line"; exit 1; fi; \
	status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	  echo "fault $*: FAIL, the model found no error (status $$status)"; exit 1; \
	fi; \
	found=$$(awk '/error trace for the error/ { seen = 1; next } seen && NF { sub(/^[ \t]+/, ""); print; exit }' \
	  $(MODEL_BUILD)/$*.log); \
	if [ "$$found" != "$$expect" ]; then \
	  echo "fault $*: FAIL, expected \"$$expect\", found \"$$found\""; exit 1; \
	fi; \
	echo "fault $*: $$found"; \
	sed -n '/error trace for the error/,/End of the error trace/p' $(MODEL_BUILD)/$*.log \
	  | grep '^Rule' | $(MODEL_STEP) | nl -w3 -s'  '; \
	echo "fault $*: full trace in $(MODEL_BUILD)/$*.log"
