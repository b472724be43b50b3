# protocol models, run outside CI: make model, and make model-variants to see each counterexample

BUILD ?= build
MODEL_DIR = $(BUILD)/murphi
MODEL_THREADS ?= 4
MODELS = protocol bank_pipeline

.PHONY: model model-variants

$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

model: $(MODELS:%=$(MODEL_DIR)/%)
	@for m in $(MODELS); do \
	  echo "model $$m"; \
	  ./$(MODEL_DIR)/$$m > $(MODEL_DIR)/$$m.log 2>&1 || { tail -60 $(MODEL_DIR)/$$m.log; exit 1; }; \
	  grep -E "No error found|states, " $(MODEL_DIR)/$$m.log; \
	done

# model:constant:value:message, with + for a space in the message; each one must fail with its message
MODEL_VARIANTS = \
	protocol:JOIN_CLOSES_AT_TAKE:false:stale+translation+after+inv_done \
	protocol:UNTAKEN_RESULTS_MARKED:false:stale+translation+after+inv_done \
	protocol:RESTART_AFTER_RESPONSE:false:taken+by+a+later+read \
	protocol:PTC_CLEAR_AT_ACCEPT:false:stale+translation+after+inv_done \
	protocol:COVERED_WALK_CACHE_MISS:false:stale+translation+after+inv_done \
	protocol:DRAIN_BEFORE_DONE:false:stale+translation+after+inv_done \
	protocol:HOLD_READY_FOR_RESTART:false:walk+restarted+at+most+once \
	bank_pipeline:DONE_DELAY:2:stale+translation+after+inv_done \
	bank_pipeline:FILL1_WAITS_FOR_WAY:false:before+its+read+has+chosen+the+way \
	bank_pipeline:WAIT_LIMIT:6:waits+too+long

model-variants:
	@mkdir -p $(MODEL_DIR)/variants
	@for v in $(MODEL_VARIANTS); do \
	  model=$${v%%:*}; rest=$${v#*:}; name=$${rest%%:*}; rest=$${rest#*:}; \
	  value=$${rest%%:*}; message=$$(echo "$${rest#*:}" | tr '+' ' '); \
	  out=$(MODEL_DIR)/variants/$$model-$$name; \
	  sed "s/^  $$name: .*;/  $$name: $$value;/" model/murphi/$$model.m > $$out.m; \
	  grep -q "^  $$name: $$value;" $$out.m || { echo "$$model has no constant $$name"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --output $$out.c $$out.m > /dev/null || exit 1; \
	  cc -O2 -mcx16 -o $$out $$out.c -lpthread || exit 1; \
	  if ./$$out > $$out.log 2>&1; then echo "$$model $$name=$$value found no error"; exit 1; fi; \
	  grep -q "$$message" $$out.log || { echo "$$model $$name=$$value failed otherwise:"; grep -A2 "error trace for the error" $$out.log | head -4; exit 1; }; \
	  echo "$$model $$name=$$value: $$message"; \
	done
