BUILD ?= $(CURDIR)/../build/model
THREADS ?= 2
MODELS = ordering_protocol ordering_pipeline

# each variant removes one bypass or wait, or shrinks one size, and must fail
VARIANTS = \
  ordering_pipeline:ISSUE_BYPASS:false \
  ordering_pipeline:RELEASE_LAST_BYPASS:false \
  ordering_pipeline:RELEASE_THIS_BYPASS:false \
  ordering_pipeline:STAGE_BROADCAST:false \
  ordering_pipeline:SEQ_SPACE:3 \
  ordering_pipeline:COMMIT_WAIT:false \
  ordering_protocol:COMMIT_WAIT:false \
  ordering_protocol:SLOTS:1

RUMUR = rumur --threads $(THREADS) --deadlock-detection stuck --colour off
CC_FLAGS = -O2 -mcx16

.PHONY: model variants clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.verifier

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc $(CC_FLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.verifier
	timeout 300 $< > $@ 2>&1 || { tail -n 60 $@; exit 1; }
	grep -q "No error found" $@
	@echo "$*: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $@)"

variants: | $(BUILD)
	@for variant in $(VARIANTS); do \
	  model=$${variant%%:*}; rest=$${variant#*:}; name=$${rest%%:*}; value=$${rest#*:}; \
	  base=$(BUILD)/variant_$${model}_$${name}; \
	  sed "s/^  $$name: .*;/  $$name: $$value;/" $$model.m > $$base.m; \
	  $(RUMUR) --output $$base.c $$base.m || exit 1; \
	  cc $(CC_FLAGS) -o $$base.verifier $$base.c -lpthread || exit 1; \
	  if timeout 300 $$base.verifier > $$base.log 2>&1; then \
	    echo "$$model with $$name = $$value: no error found"; exit 1; \
	  fi; \
	  echo "$$model with $$name = $$value: $$(grep -m1 -o 'Assertion failed.*\|invariant .* failed\|liveness property .* violated' $$base.log)"; \
	done

clean:
	rm -rf $(BUILD)
