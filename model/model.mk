MODEL_BUILD := build/model
MODEL_TIMEOUT := 300

# configurations, edited from the constants of the model source
model_mailbox := mailbox mailbox-room
model_pipeline := pipeline-row pipeline-group pipeline-exchange

model_edits_mailbox-room := result_guard=false
model_edits_pipeline-group := rows=2 columns=1
model_edits_pipeline-exchange := rows=2 columns=1 exchange=true

# these must fail, with this message
model_expect_mailbox-room := issued bundle of PE A blocked in E
model_expect_pipeline-exchange := deadlock

model_runs := $(model_mailbox) $(model_pipeline)

.PHONY: model
.NOTPARALLEL: model
model: $(model_runs:%=$(MODEL_BUILD)/%.pass)
	@cat $^

model_sed = sed -e '' $(foreach e,$(model_edits_$*),-e 's/^  $(word 1,$(subst =, ,$e)): .*;/  $(subst =,: ,$e);/')

$(model_mailbox:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: model/mailbox.m model/model.mk
	@mkdir -p $(@D)
	$(model_sed) $< > $@
	$(foreach e,$(model_edits_$*),grep -q '^  $(subst =,: ,$e);' $@ &&) true

$(model_pipeline:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: model/pipeline.m model/model.mk
	@mkdir -p $(@D)
	$(model_sed) $< > $@
	$(foreach e,$(model_edits_$*),grep -q '^  $(subst =,: ,$e);' $@ &&) true

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads 4 --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run that is expected to fail passes only when it fails with its message
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	status=0; start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.out 2>&1 || status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $(MODEL_BUILD)/$*.time; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z "$(model_expect_$*)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.out; then \
	    echo "$*: failed, see $(MODEL_BUILD)/$*.out"; exit 1; fi; \
	else \
	  if [ $$status -eq 0 ] || ! grep -q "$(model_expect_$*)" $(MODEL_BUILD)/$*.out; then \
	    echo "$*: expected to fail with \"$(model_expect_$*)\""; exit 1; fi; \
	fi
	@echo "$*: $$(grep -h 'states, ' $(MODEL_BUILD)/$*.out | tail -1 | sed 's/^\s*//'), $$(cat $(MODEL_BUILD)/$*.time)" > $@
