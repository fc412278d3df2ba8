MODEL_DIR := build/model
MODEL_NAMES := protocol bank_pipeline
MODEL_CHECKERS := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
MODEL_THREADS := 2

.PHONY: model

model: $(MODEL_CHECKERS)
	@for name in $(MODEL_NAMES); do \
	  echo "model: $$name"; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  tail -4 $(MODEL_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name failed (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_DIR)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_CHECKERS): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread
