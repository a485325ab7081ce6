# protocol models of the boundary queues, checked with rumur

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/boundary/model
MODEL_NAMES := boundary_protocol boundary_pipeline
MODEL_THREADS := 2

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  timeout 600 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A 2 "^State Space Explored" $(MODEL_BUILD)/$$name.log | tail -n 1; \
	  echo "  $$(( $$(date +%s) - start )) s, exit status $$status"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -A 1 "error trace for the error" $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name FAILED, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

# the verifier runs on two threads with unpacked states, because the state
# sets fit easily in memory and packing costs a third of the run time
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --set-capacity 268435456 --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
