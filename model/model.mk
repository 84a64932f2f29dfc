MODEL_BUILD := build/model
MODEL_NAMES := protocol pipeline
MODEL_THREADS := 2

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep "states," $(MODEL_BUILD)/$$name.log; \
	  echo "$$(( $$(date +%s) - start )) s wall"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -v "states explored\|liveness constraints" $(MODEL_BUILD)/$$name.log | tail -80; \
	    exit 1; \
	  fi; \
	done
