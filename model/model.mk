# Murphi models of the ring, allocator and credit protocol (make model)

MODEL_BUILD ?= build/model
MODEL_CPUS ?= 0,1
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODELS := protocol pipeline

# Generate, compile and run one model
# $(1) source, $(2) name in the build folder, $(3) verifier threads
define model_run
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(3) --deadlock-detection stuttering --output $(MODEL_BUILD)/$(2).c $(1)
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	@status=0; \
	timeout $(MODEL_SECONDS) taskset -c $(MODEL_CPUS) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1 || status=$$?; \
	echo $$status > $(MODEL_BUILD)/$(2).status
endef

.PHONY: model model-negative $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%: model/%.m
	$(call model_run,$<,$*,2)
	@status=$$(cat $(MODEL_BUILD)/$*.status); \
	if [ "$$status" = 124 ]; then echo "model $*: FAIL, ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ "$$status" != 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -v 'liveness constraints proved\|states explored in' $(MODEL_BUILD)/$*.log | head -40; \
	  echo "model $*: FAIL (exit $$status), log in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.log)"

# Negative checks
# Each sets one constant of a model false and must give the named error.
NEGATIVE_CHECKS := \
  protocol.SETUP_WAITS_FOR_READY \
  protocol.STALL_ON_FULL_QUEUE \
  protocol.SETUP_FREES_ANY_ROW \
  pipeline.SETUP_WAITS_FOR_READY \
  pipeline.FREE_COUNT_MERGES \
  pipeline.QUEUE_COUNT_MERGES \
  pipeline.GRANT_WAITS_FOR_BUS \
  pipeline.GRANT_WAITS_FOR_PHASE

expect.protocol.SETUP_WAITS_FOR_READY := invariant "no credit lost or invented" failed
expect.protocol.STALL_ON_FULL_QUEUE := descriptor pushed onto a full queue
expect.protocol.SETUP_FREES_ANY_ROW := deadlock
expect.pipeline.SETUP_WAITS_FOR_READY := invariant "no credit lost or invented" failed
expect.pipeline.FREE_COUNT_MERGES := invariant "ring rows accounted for" failed
expect.pipeline.QUEUE_COUNT_MERGES := invariant "descriptors cover the rows reserved" failed
expect.pipeline.GRANT_WAITS_FOR_BUS := two slots drive the drain bus in one cycle
expect.pipeline.GRANT_WAITS_FOR_PHASE := ring write outside the write phase of its half

.PHONY: $(addprefix model-negative-,$(NEGATIVE_CHECKS))

model-negative: $(addprefix model-negative-,$(NEGATIVE_CHECKS))

# One thread, so that the counterexample is a shortest one and repeats
$(addprefix model-negative-,$(NEGATIVE_CHECKS)): model-negative-%:
	@mkdir -p $(MODEL_BUILD)
	@model_file=model/$(basename $*).m; constant=$(subst .,,$(suffix $*)); \
	sed "s/^  $$constant : true;/  $$constant : false;/" $$model_file > $(MODEL_BUILD)/$*.m; \
	if cmp -s $$model_file $(MODEL_BUILD)/$*.m; then echo "model-negative $*: FAIL, $$constant not found in $$model_file"; exit 1; fi
	$(call model_run,$(MODEL_BUILD)/$*.m,$*,1)
	@status=$$(cat $(MODEL_BUILD)/$*.status); \
	if [ "$$status" = 0 ] || [ "$$status" = 124 ]; then echo "model-negative $*: FAIL, no counterexample (exit $$status)"; exit 1; fi; \
	if ! grep -qF '$(expect.$*)' $(MODEL_BUILD)/$*.log; then \
	  echo "model-negative $*: FAIL, expected '$(expect.$*)', log in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model-negative $*: PASS, $$(grep -c '^Rule ' $(MODEL_BUILD)/$*.log) steps to:" '$(expect.$*)'
