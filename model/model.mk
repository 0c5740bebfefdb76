# protocol models, run outside CI
MODEL_BUILD := build/model
MODEL_THREADS := 8
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16
MODELS := rre_messages rre_pipeline

.PHONY: model model-negative $(MODELS:%=model-%)
.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c)

model: $(MODELS:%=model-%)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier that is killed by the time-out, or ends without its summary
# line, fails like one that reports an error.
define model_run
model-$(1): $(MODEL_BUILD)/$(1).verifier
	@echo "model $(1)"
	@status=0; timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
		tail -n 3 $(MODEL_BUILD)/$(1).log; \
		if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
			echo "model $(1) failed (exit $$$$status), see $(MODEL_BUILD)/$(1).log"; exit 1; fi
endef
$(foreach m,$(MODELS),$(eval $(call model_run,$(m))))

# switched-off variants: model, constant edit, message the verifier must stop on
NEGATIVES := hold order ownership deadlock reset credit mask data pipe-ownership pipe-order pipe-deadlock
NEGATIVE_hold := rre_messages|s/^  HOLD_WINNER: true;/  HOLD_WINNER: false;/|write lane passed over beyond its bound
NEGATIVE_order := rre_messages|s/^  MUTATION: 0;/  MUTATION: 2;/|completion out of request order
NEGATIVE_ownership := rre_messages|s/^  MUTATION: 0;/  MUTATION: 3;/|header entry allocated twice
NEGATIVE_deadlock := rre_messages|s/^  MUTATION: 0;/  MUTATION: 4;/|deadlock
NEGATIVE_reset := rre_messages|s/^  MUTATION: 0;/  MUTATION: 5;/|reorder entry allocated twice
NEGATIVE_credit := rre_pipeline|s/^  LANE_CREDIT: true;/  LANE_CREDIT: false;/|lane completion queue overflow
NEGATIVE_mask := rre_pipeline|s/^  GRANT_MASK: 2;/  GRANT_MASK: 1;/|grant without a pending packet
NEGATIVE_data := rre_pipeline|s/^  MUTATION: 0;/  MUTATION: 1;/|beat released before it was written
NEGATIVE_pipe-ownership := rre_pipeline|s/^  MUTATION: 0;/  MUTATION: 2;/|header entry allocated twice
NEGATIVE_pipe-order := rre_pipeline|s/^  MUTATION: 0;/  MUTATION: 3;/|completion out of request order
NEGATIVE_pipe-deadlock := rre_pipeline|s/^  MUTATION: 0;/  MUTATION: 4;/|deadlock

.PHONY: $(NEGATIVES:%=model-negative-%)

model-negative: $(NEGATIVES:%=model-negative-%)

empty :=
space := $(empty) $(empty)
field = $(subst @, ,$(word $(2),$(subst |, ,$(subst $(space),@,$(NEGATIVE_$(1))))))

# Each variant must stop with exit status 1 on its own message. The constant
# edit must change the source, so that a renamed constant cannot pass unseen.
define model_negative
model-negative-$(1): model/$(call field,$(1),1).m
	@mkdir -p $(MODEL_BUILD)/negative
	@echo "model variant $(1)"
	@sed '$(call field,$(1),2)' $$< > $(MODEL_BUILD)/negative/$(1).m
	@! cmp -s $$< $(MODEL_BUILD)/negative/$(1).m || { echo "variant $(1) left the model unchanged"; exit 1; }
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/negative/$(1).c $(MODEL_BUILD)/negative/$(1).m
	@cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/negative/$(1).verifier $(MODEL_BUILD)/negative/$(1).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/negative/$(1).verifier > $(MODEL_BUILD)/negative/$(1).log 2>&1 || status=$$$$?; \
		if [ $$$$status -eq 1 ] && grep -q '$(call field,$(1),3)' $(MODEL_BUILD)/negative/$(1).log; then \
			echo "  fails as expected: $(call field,$(1),3)"; \
		else \
			echo "variant $(1) did not fail on '$(call field,$(1),3)' (exit $$$$status), see $(MODEL_BUILD)/negative/$(1).log"; exit 1; fi
endef
$(foreach n,$(NEGATIVES),$(eval $(call model_negative,$(n))))
