BUILD := ../build/model
MODELS := pwo_messages pwo_tracker pwo_tracker_grant

# Four threads at most, because the machine is shared.
RUMUR_FLAGS := --threads 4 --pack-state off --deadlock-detection stuttering
CFLAGS := -std=c11 -O2 -mcx16

.PHONY: all run clean
.SECONDARY:

all: run

run: $(addprefix $(BUILD)/,$(MODELS))
	@for model in $(MODELS); do \
	  echo "== $$model"; \
	  $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1 || { tail -60 $(BUILD)/$$model.log; exit 1; }; \
	  grep '^	cover' $(BUILD)/$$model.log; \
	  tail -1 $(BUILD)/$$model.log; \
	done

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS)) $(addprefix $(BUILD)/,$(addsuffix .c,$(MODELS))) \
	  $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))
