# Murphi models of the write-back ordering

BUILD  ?= ../../build/murphi
MODELS := wb_axi copy_pipe
RUMUR  ?= rumur
CC     ?= cc

.PHONY: model clean

# check every model, stopping at the first that fails
model: $(addprefix $(BUILD)/,$(MODELS))
	@for m in $(MODELS); do \
	  echo "checking $$m"; \
	  $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1; status=$$?; \
	  grep -A 6 "^Status" $(BUILD)/$$m.log | grep -v "^[[:space:]]*$$"; \
	  if [ $$status -ne 0 ]; then \
	    echo "$$m failed, trace in $(BUILD)/$$m.log"; \
	    exit 1; \
	  fi; \
	done
	@echo "all models passed"

# generate the verifiers
$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads 2 --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
