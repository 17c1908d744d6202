BUILD ?= build
LANE_SCAN_DATABASE ?= $(BUILD)/bvh_lane/6_final.odb
TOP_SCAN_DATABASE ?= $(BUILD)/flaxen_bvh/6_final.odb

.PHONY: four-state random-start reset-watch-proof rtl-proofs scan-shift scan-shift-top top-check clock-report

four-state:
	@tests/four_state/run.sh $(BUILD)/four_state
	@echo "expected to fail: tests/cases/reset_one_cycle.svh"
	@! tests/four_state/run.sh $(BUILD)/four_state tests/cases/reset_one_cycle.svh
	@grep -q "^FOUR-STATE FAIL: [0-9]* unknown samples" $(BUILD)/four_state/reset_one_cycle.log
	@echo "failed as expected"

# the top's bench on the RTL from random starts with the checks on from the
# first edge; the bad input opens the checks before the reset has come
random-start:
	@tests/random_start/run.sh $(BUILD)/random_start
	@echo "expected to fail: tests/cases/reset_watch_open.sv"
	@! tests/random_start/run.sh $(BUILD)/random_start tests/cases/reset_watch_open.sv \
	  > $(BUILD)/random_start/reset_watch_open.log 2>&1
	@grep -q "^RANDOM-START FAIL: [1-9][0-9]* of 60 runs" $(BUILD)/random_start/reset_watch_open.log
	@grep -q "Assertion failed" $(BUILD)/random_start/reset_watch_open.log
	@echo "failed as expected"

# the units of commit 251e023 equal to those before it once assertions are
# removed; its break must fail, both side by side
reset-watch-proof:
	@mkdir -p $(BUILD)/checks
	@{ tests/rtl_change/reset_watch/run.sh $(BUILD)/checks/reset_watch > $(BUILD)/checks/reset_watch.log 2>&1; \
	   echo $$? > $(BUILD)/checks/reset_watch.status; } & \
	{ BAD=1 tests/rtl_change/reset_watch/run.sh $(BUILD)/checks/reset_watch_bad > $(BUILD)/checks/reset_watch_bad.log 2>&1; \
	   echo $$? > $(BUILD)/checks/reset_watch_bad.status; } & \
	wait
	@cat $(BUILD)/checks/reset_watch.log
	@test "$$(cat $(BUILD)/checks/reset_watch.status)" = 0
	@echo "expected to fail: BAD=1"
	@test "$$(cat $(BUILD)/checks/reset_watch_bad.status)" != 0
	@grep -q "^RESET WATCH FAIL: bvh_refit$$" $(BUILD)/checks/reset_watch_bad.log
	@echo "failed as expected"

# proofs of the RTL changes after the freeze, each seen to fail on its break
RTL_PROOFS := list_top load_room phase_flags clock_gates gate_enables

# Every proof and its break run side by side, each on one core; the
# clock_gates pair alone takes about 16 minutes.
rtl-proofs:
	@mkdir -p $(BUILD)/checks
	@for proof in $(RTL_PROOFS); do \
	  { tests/rtl_change/$$proof/run.sh $(BUILD)/checks/$$proof > $(BUILD)/checks/$$proof.log 2>&1; \
	    echo $$? > $(BUILD)/checks/$$proof.status; } & \
	  { BAD=1 tests/rtl_change/$$proof/run.sh $(BUILD)/checks/$${proof}_bad > $(BUILD)/checks/$${proof}_bad.log 2>&1; \
	    echo $$? > $(BUILD)/checks/$${proof}_bad.status; } & \
	done; \
	wait; \
	status=0; \
	for proof in $(RTL_PROOFS); do \
	  if [ "$$(cat $(BUILD)/checks/$$proof.status)" = 0 ]; then \
	    echo "$$proof: $$(tail -1 $(BUILD)/checks/$$proof.log)"; \
	  else \
	    echo "$$proof failed"; tail -20 $(BUILD)/checks/$$proof.log; status=1; \
	  fi; \
	  if [ "$$(cat $(BUILD)/checks/$${proof}_bad.status)" != 0 ] \
	      && grep -q "failed assertion" $(BUILD)/checks/$${proof}_bad.log; then \
	    echo "$$proof with BAD=1: failed as expected"; \
	  else \
	    echo "$$proof with BAD=1 did not fail as expected"; tail -20 $(BUILD)/checks/$${proof}_bad.log; status=1; \
	  fi; \
	done; \
	exit $$status

scan-shift: $(LANE_SCAN_DATABASE)
	@tests/scan_shift/run.sh $(BUILD)/scan_shift $(LANE_SCAN_DATABASE)
	@echo "expected to fail: tests/cases/scan_break.sh"
	@! tests/scan_shift/run.sh $(BUILD)/scan_shift $(LANE_SCAN_DATABASE) tests/cases/scan_break.sh
	@grep -q "^SCAN-SHIFT FAIL: chain [0-9]*: [1-9]" $(BUILD)/scan_shift/scan_break.log
	@echo "failed as expected"

# the top's chains through the lanes' netlists, some 25 minutes a run
scan-shift-top: $(LANE_SCAN_DATABASE) $(TOP_SCAN_DATABASE)
	@LANE_DATABASE=$(LANE_SCAN_DATABASE) tests/scan_shift/run.sh $(BUILD)/scan_shift_top $(TOP_SCAN_DATABASE)
	@echo "expected to fail: tests/cases/scan_lane_break.sh"
	@! LANE_DATABASE=$(LANE_SCAN_DATABASE) tests/scan_shift/run.sh $(BUILD)/scan_shift_top $(TOP_SCAN_DATABASE) \
	  tests/cases/scan_lane_break.sh
	@grep -q "^SCAN-SHIFT FAIL: chain [0-9]*: [1-9]" $(BUILD)/scan_shift_top/scan_lane_break.log
	@echo "failed as expected"

# the top's floorplan targets and the clock at both levels
TOP_STAGE ?= 3_place
CLOCK_STAGE ?= 6_final
TOP_CHECK = LEVEL=flaxen_bvh BUILD_DIR=$(TOP) THREADS=$(THREADS) STAGE=$(TOP_STAGE) openroad -exit -no_init -threads $(THREADS)
CLOCK_REPORT = THREADS=$(THREADS) STAGE=$(CLOCK_STAGE) openroad -exit -no_init -threads $(THREADS) tests/clock_report.tcl

top-check: $(TOP)/$(TOP_STAGE).odb $(LANE)/$(TOP_STAGE).odb
	@mkdir -p $(TOP)/logs
	@$(TOP_CHECK) tests/top_check.tcl
	@echo "expected to fail: tests/cases/top_bad.tcl"
	@! CASE=tests/cases/top_bad.tcl $(TOP_CHECK) tests/top_check.tcl > $(TOP)/logs/top_bad.log 2>&1
	@grep -q "FAIL lanes: u_lane3" $(TOP)/logs/top_bad.log && grep -q "FAIL channels" $(TOP)/logs/top_bad.log \
	  && grep -q "FAIL pins: l2_" $(TOP)/logs/top_bad.log && grep -q "FAIL layers: signal layers" $(TOP)/logs/top_bad.log \
	  && grep -q "FAIL slvt: flaxen_bvh" $(TOP)/logs/top_bad.log && echo "failed as expected"

clock-report: $(LANE)/$(CLOCK_STAGE).odb $(TOP)/$(CLOCK_STAGE).odb $(LANE)/6_final.summary
	@mkdir -p $(LANE)/logs $(TOP)/logs
	@LEVEL=bvh_lane BUILD_DIR=$(LANE) SDC=constraints/bvh_lane.func.sdc $(CLOCK_REPORT) > $(LANE)/logs/clock_report.log 2>&1 \
	  || { tail -30 $(LANE)/logs/clock_report.log; exit 1; }
	@cat $(LANE)/clock_report.txt
	@LEVEL=flaxen_bvh BUILD_DIR=$(TOP) SDC=constraints/flaxen_bvh.func.sdc $(CLOCK_REPORT) > $(TOP)/logs/clock_report.log 2>&1 \
	  || { tail -30 $(TOP)/logs/clock_report.log; exit 1; }
	@cat $(TOP)/clock_report.txt
