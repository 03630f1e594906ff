# BUMP CURRENTS
# Current of every supply bump from the top's static IR solution of each
# workload, with a bump map of the die.
BUMP_DIR = $(BUILD)/signoff/bumps

.PHONY: bump-current
bump-current:
	@mkdir -p $(BUMP_DIR)
	python3 scripts/bump_current.py --build $(BUILD) --picture $(BUMP_DIR)/bump_map.png $(BUMP_DIR)
