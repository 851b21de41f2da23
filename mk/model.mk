.PHONY: model model-tools

MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
MODEL_THREADS := 4

# run name, model file, expected outcome, constants changed for the run, expected error (_ for space, - for none)
MODEL_RUNS := \
  messages:messages:pass:-:- \
  messages_three_slots:messages:pass:SLOTS=3,KEYS_PER_TRANSACTION=1,REPEATED_COMPLETIONS=0:- \
  messages_shared_credits:messages:fail:SHARED_CREDITS=1:deadlock \
  messages_generation_only_check:messages:fail:GENERATION_ONLY_CHECK=1:repeated_completion_accepted \
  messages_read_past_waiter:messages:fail:READ_PAST_WAITER=1:grant_overtakes_an_older_transaction \
  messages_late_repeat:messages:fail:LATE_REPEAT=1:repeated_completion_accepted \
  bank_pipeline:bank_pipeline:pass:-:- \
  bank_pipeline_row_key_forwarding:bank_pipeline:fail:KEY_FORWARD_PER_WAY=0:compare_with_an_unknown_key \
  bank_pipeline_no_update_forwarding:bank_pipeline:fail:FORWARD_UPDATE=0:forwarded_row_differs \
  bank_pipeline_no_squash:bank_pipeline:fail:SQUASH=0:forwarded_row_differs \
  bank_pipeline_no_walk_hold:bank_pipeline:fail:WALK_HOLD=0:forwarded_row_differs

# the pipeline idles once its transactions are done, so its deadlock check is the liveness property
MODEL_FLAGS_messages :=
MODEL_FLAGS_bank_pipeline := --deadlock-detection off

model_name = $(word 1,$(subst :, ,$(1)))

model: $(foreach run,$(MODEL_RUNS),model-$(call model_name,$(run)))
	@echo "model: all $(words $(MODEL_RUNS)) runs as expected"

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur), the models cannot run"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler (cc), the models cannot run"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout (coreutils) is missing"; exit 1; }

# each run: copy the model with its constants set, generate, compile, check, compare with the expected outcome
define model_rule
model-$(1): model-tools
	@mkdir -p $(MODEL_BUILD)
	@cp murphi/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(filter-out -,$(subst $(comma), ,$(4))); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name : " $(MODEL_BUILD)/$(1).m || { echo "model: $(1): no constant $$$$name in murphi/$(2).m"; exit 1; }; \
	  sed -i "s/^  $$$$name : .*;/  $$$$name : $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS_$(2)) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$$$status -eq 124 ]; then echo "model: $(1): FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then outcome=pass; \
	elif [ $$$$status -eq 1 ] && grep -q 'error(s) found' $(MODEL_BUILD)/$(1).log; then outcome=fail; \
	else echo "model: $(1): FAIL, verifier ended with status $$$$status (see $(MODEL_BUILD)/$(1).log)"; exit 1; fi; \
	reason=$$$$(grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	if [ $$$$outcome = fail ] && ! echo "$$$$reason" | grep -q "$(subst _, ,$(5))"; then \
	  echo "model: $(1): FAIL, failed for another reason than expected ($$$$reason)"; exit 1; \
	fi; \
	if [ $$$$outcome = $(3) ]; then \
	  echo "model: $(1): $$$$outcome as expected, $$$$states, $$$$seconds s $$$${reason:+($$$$reason)}"; \
	else \
	  echo "model: $(1): FAIL, expected $(3) but got $$$$outcome $$$${reason:+($$$$reason)}, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
endef

comma := ,
$(foreach run,$(MODEL_RUNS),$(eval $(call model_rule,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))),$(word 4,$(subst :, ,$(run))),$(word 5,$(subst :, ,$(run))))))
