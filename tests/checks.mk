BUILD ?= build
SCAN_DATABASE ?= $(BUILD)/bvh_lane/3_3_stitch.odb

.PHONY: four-state scan-shift

four-state:
	@tests/four_state/run.sh $(BUILD)/four_state
	@echo "expected to fail: tests/cases/reset_one_cycle.svh"
	@! tests/four_state/run.sh $(BUILD)/four_state tests/cases/reset_one_cycle.svh
	@grep -q "^FOUR-STATE FAIL: [0-9]* unknown samples" $(BUILD)/four_state/reset_one_cycle.log
	@echo "failed as expected"

scan-shift: $(SCAN_DATABASE)
	@tests/scan_shift/run.sh $(BUILD)/scan_shift $(SCAN_DATABASE)
	@echo "expected to fail: tests/cases/scan_break.sh"
	@! tests/scan_shift/run.sh $(BUILD)/scan_shift $(SCAN_DATABASE) tests/cases/scan_break.sh
	@grep -q "^SCAN-SHIFT FAIL: chain [0-9]*: [1-9]" $(BUILD)/scan_shift/scan_break.log
	@echo "failed as expected"
