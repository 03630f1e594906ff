# BUMP CURRENTS
# Current of every supply bump from the top's static IR solution of each
# workload, with a bump map of the die.
BUMP_DIR = $(BUILD)/signoff/bumps

.PHONY: bump-current bump-current-bad
bump-current:
	@mkdir -p $(BUMP_DIR)
	python3 scripts/bump_current.py --build $(BUILD) --picture $(BUMP_DIR)/bump_map.png $(BUMP_DIR)

# Held to a supply of 0.8 V, the bumps' totals must miss the workload power.
bump-current-bad:
	@mkdir -p $(BUMP_DIR)/bad
	@if python3 scripts/bump_current.py --build $(BUILD) --volts 0.8 $(BUMP_DIR)/bad > $(BUMP_DIR)/bad/run.log 2>&1; then \
	  echo "the bump currents passed against a 0.8 V supply"; exit 1; fi
	@grep -q 'mA expected' $(BUMP_DIR)/bad/run.log || { cat $(BUMP_DIR)/bad/run.log; exit 1; }
	@grep 'mA expected' $(BUMP_DIR)/bad/run.log | head -2
	@echo "the totals missed against a 0.8 V supply, as they must"
