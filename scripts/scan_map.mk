# CHAIN MAP CHECK
# The committed map must equal one traced again from the final netlists.
SCAN_MAP_DIR = $(BUILD)/scan_map

.PHONY: scan-map-check scan-map-check-bad
scan-map-check:
	@mkdir -p $(SCAN_MAP_DIR)
	@BUILD=$(BUILD) python3 scripts/scan_chains.py map $(SCAN_MAP_DIR)/chain_map.txt > $(SCAN_MAP_DIR)/map.log
	python3 scripts/scan_chains.py compare scan/chain_map.txt $(SCAN_MAP_DIR)/chain_map.txt

# On a partition netlist whose chains 0 and 1 trade scan inputs at one
# register, the check must fail, and at exactly that register of each chain.
scan-map-check-bad:
	@mkdir -p $(SCAN_MAP_DIR)/swapped
	python3 tests/cases/swapped_scan_inputs.py $(BUILD)/tsn_port/final.v $(SCAN_MAP_DIR)/swapped/tsn_port.v \
	  > $(SCAN_MAP_DIR)/swapped/expected.txt
	@BUILD=$(BUILD) python3 scripts/scan_chains.py map $(SCAN_MAP_DIR)/swapped/chain_map.txt \
	  --partition $(SCAN_MAP_DIR)/swapped/tsn_port.v > $(SCAN_MAP_DIR)/swapped/map.log
	@if python3 scripts/scan_chains.py compare scan/chain_map.txt $(SCAN_MAP_DIR)/swapped/chain_map.txt \
	    > $(SCAN_MAP_DIR)/swapped/compare.log; then \
	  echo "the check passed a netlist with swapped scan inputs"; exit 1; fi
	@while IFS='|' read -r where register; do \
	  if grep -F "$$where" $(SCAN_MAP_DIR)/swapped/compare.log | grep -qF " $$register generated"; then \
	    echo "found: $$where has $$register"; \
	  else echo "the check failed, but not at $$where with $$register"; cat $(SCAN_MAP_DIR)/swapped/compare.log; exit 1; fi; \
	done < $(SCAN_MAP_DIR)/swapped/expected.txt
	@echo "the swapped scan inputs failed the check, as they must"
