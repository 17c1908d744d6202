PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LANE := $(BUILD)/bvh_lane
TOP := $(BUILD)/flaxen_bvh

.PHONY: all flow lane top lane-views bench ci ci-flow floorplan-check early early-lane early-top signoff flat-timing clean-flow FORCE
.DELETE_ON_ERROR:

all: flow

# flow

flow: lane top
lane: $(LANE)/6_final.gds $(LANE)/6_final.png lane-views
top: $(TOP)/6_final.gds $(TOP)/6_final.png

# A stage's stamp holds the hash of its inputs and is rewritten only when the
# hash changes, so stages are redone when content changes and not dates.
define stamp
@mkdir -p $(@D)
@{ for file in $(1); do sha1sum < $$file; done; echo '$(2)'; } | sha1sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis in ORFS, netlist only
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile PROJECT=$(PROJECT) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)'

COMMON_RTL := $(wildcard rtl/common/*.sv)
LANE_RTL := $(COMMON_RTL) $(wildcard rtl/lane/*.sv)
TOP_RTL := $(LANE_RTL) $(wildcard rtl/top/*.sv)

# $(1) level, $(2) RTL
define synthesis
$(BUILD)/$(1)/1_synth.stamp: FORCE
	$$(call stamp,$(2) flow/$(1)/config.mk,$$(DONT_USE))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@echo "$(1): synthesis"
	@rm -rf $(BUILD)/$(1)/orfs && mkdir -p $(BUILD)/$(1)/logs
	@start=$$$$(date +%s); \
	$$(ORFS) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
	  $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/runtimes
	@cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/1_synth.stat
	@cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
endef

$(eval $(call synthesis,bvh_lane,$(LANE_RTL)))
$(eval $(call synthesis,flaxen_bvh,$(TOP_RTL)))

# own stages in OpenROAD, one database each
# $(1) level, $(2) stage, $(3) script, $(4) input, $(5) other inputs
SCRIPTS := flow/scripts/open.tcl flow/scripts/report.tcl
LANE_VIEWS := $(LANE)/bvh_lane.lef $(LANE)/bvh_lane_slow.lib $(LANE)/bvh_lane_fast.lib

# $(6) constraints in place of the functional ones
define stage
$(BUILD)/$(1)/$(2).stamp: $(4) $(5) FORCE
	$$(call stamp,$(4) $(5) $(3) $$(SCRIPTS) flow/$(1)/settings.tcl constraints/$(1).func.sdc $(6),$$(THREADS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@echo "$(1): $(2)"
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(or $(6),constraints/$(1).func.sdc) THREADS=$$(THREADS) \
	  openroad -exit -no_init -threads $$(THREADS) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/runtimes
endef

# $(1) level, $(2) level's own inputs, $(3) its own inputs from the clock
# tree on, $(4) constraints of its placement stages
define stages
$(eval $(call stage,$(1),2_1_floorplan,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/1_synth.v,$(2)))
$(eval $(call stage,$(1),2_2_pdn,flow/$(1)/pdn.tcl,$(BUILD)/$(1)/2_1_floorplan.odb,$(2)))
$(eval $(call stage,$(1),2_3_scan,flow/scripts/scan_swap.tcl,$(BUILD)/$(1)/2_2_pdn.odb,$(2)))
$(eval $(call stage,$(1),3_1_pins,flow/scripts/pins.tcl,$(BUILD)/$(1)/2_3_scan.odb,flow/$(1)/pins.tcl $(2)))
$(eval $(call stage,$(1),3_2_global,flow/scripts/global_place.tcl,$(BUILD)/$(1)/3_1_pins.odb,$(2),$(4)))
$(eval $(call stage,$(1),3_3_stitch,flow/scripts/scan_stitch.tcl,$(BUILD)/$(1)/3_2_global.odb,flow/$(1)/scan.tcl $(2)))
$(eval $(call stage,$(1),3_place,flow/scripts/detail_place.tcl,$(BUILD)/$(1)/3_3_stitch.odb,$(2),$(4)))
$(eval $(call stage,$(1),4_cts,flow/scripts/clock_tree.tcl,$(BUILD)/$(1)/3_place.odb,$(2) $(3)))
$(eval $(call stage,$(1),5_1_grt,flow/scripts/global_route.tcl,$(BUILD)/$(1)/4_cts.odb,$(2) $(3)))
$(eval $(call stage,$(1),5_2_route,flow/scripts/detail_route.tcl,$(BUILD)/$(1)/5_1_grt.odb,$(2) $(3)))
$(eval $(call stage,$(1),5_3_eco,flow/scripts/timing_eco.tcl,$(BUILD)/$(1)/5_2_route.odb,flow/scripts/extract.tcl $(2) $(3)))
$(eval $(call stage,$(1),6_final,flow/scripts/final.tcl,$(BUILD)/$(1)/5_3_eco.odb,flow/scripts/extract.tcl $(2) $(3)))
endef

$(eval $(call stages,bvh_lane,,,))
# The top's own clock stage scripts are inputs from the clock tree on, so
# that a change to them does not place the top again; its placement stages
# read the functional constraints with the clock gates' lead.
TOP_CLOCK_SCRIPTS := flow/flaxen_bvh/block_clock.tcl flow/flaxen_bvh/scan_order.tcl flow/flaxen_bvh/scan.tcl \
  flow/flaxen_bvh/gate_push.tcl flow/flaxen_bvh/tree_balance.tcl
$(eval $(call stages,flaxen_bvh,$(LANE_VIEWS),$(TOP_CLOCK_SCRIPTS),flow/flaxen_bvh/place.sdc))

# lane views for the top from the routed lane: LEF, and a timing model per
# corner, each corner in a session of its own since a session with several
# corners gives every view the slow clock-to-output
# $(1) corner, $(2) the lane's build folder
define view
$(2)/bvh_lane_$(1).stamp: $(2)/6_final.odb FORCE
	$$(call stamp,$(2)/6_final.odb flow/scripts/abstract.tcl $$(SCRIPTS) constraints/bvh_lane.func.sdc,$(1))

$(2)/bvh_lane_$(1).lib: $(2)/bvh_lane_$(1).stamp
	@echo "bvh_lane: $(1) view in $(2)"
	@LEVEL=bvh_lane BUILD_DIR=$(2) SDC=constraints/bvh_lane.func.sdc THREADS=$$(THREADS) CORNER=$(1) \
	  openroad -exit -no_init -threads $$(THREADS) flow/scripts/abstract.tcl > $(2)/logs/view_$(1).log 2>&1 \
	  || { tail -30 $(2)/logs/view_$(1).log; exit 1; }
endef

$(eval $(call view,slow,$(LANE)))
$(eval $(call view,typical,$(LANE)))
$(eval $(call view,fast,$(LANE)))
$(LANE)/bvh_lane.lef: $(LANE)/bvh_lane_slow.lib
lane-views: $(LANE_VIEWS) $(LANE)/bvh_lane_typical.lib

# GDS: the routed DEF with the cells' layouts merged in by KLayout. The
# fakeram macros ship no layout and stay empty.
CELL_GDS := $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
CELL_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef

$(LANE)/6_final.gds: GDS_INPUTS := $(CELL_GDS)
$(LANE)/6_final.gds: LEF_INPUTS := $(CELL_LEF)
$(TOP)/6_final.gds: GDS_INPUTS := $(CELL_GDS) $(LANE)/6_final.gds
$(TOP)/6_final.gds: LEF_INPUTS := $(CELL_LEF) $(LANE)/bvh_lane.lef
$(TOP)/6_final.gds: $(LANE)/6_final.gds

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb
	@echo "$*: GDS"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(LEF_INPUTS) --reference-dir $(@D) > $(@D)/logs/gds.log 2>&1
	@# only the listed LEFs: the lane's own abstract lies beside its DEF
	@sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $(@D)/klayout.lyt
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=$(@D)/6_final.def \
	  -rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$(@D)/6_final.part.gds -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(@D)/logs/gds.log 2>&1 \
	  || { tail -30 $(@D)/logs/gds.log; exit 1; }
	@mv $(@D)/6_final.part.gds $@

# layout pictures, drawn by KLayout from the placed and the routed DEF
$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/scripts/picture.py
	@echo "$*: placed picture"
	@echo "read_db $<; write_def $(@D)/3_place.def" | openroad -exit -no_init > $(@D)/logs/picture.log 2>&1
	@klayout -zz -r flow/scripts/picture.py -rd design=$(@D)/3_place.def -rd picture=$@ -rd width=1200 -rd height=1200 \
	  -rd extra="$(if $(filter flaxen_bvh,$*),$(LANE)/bvh_lane.lef)" >> $(@D)/logs/picture.log 2>&1

$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.odb flow/scripts/picture.py
	@echo "$*: routed picture"
	@klayout -zz -r flow/scripts/picture.py -rd design=$(@D)/6_final.def -rd picture=$@ -rd width=1200 -rd height=1200 \
	  -rd extra="$(if $(filter flaxen_bvh,$*),$(LANE)/bvh_lane.lef)" > $(@D)/logs/picture_final.log 2>&1

# small floorplan pictures for the README: the placement coloured by unit,
# with macros outlined and pins marked
$(BUILD)/%/3_place_units.png: $(BUILD)/%/3_place.odb flow/scripts/unit_picture.tcl flow/scripts/unit_picture.py
	@echo "$*: unit picture"
	@mkdir -p $(@D)/logs
	@DATABASE=$< OUT=$(@D)/3_place_units.txt openroad -exit -no_init -threads 1 flow/scripts/unit_picture.tcl \
	  > $(@D)/logs/unit_picture.log 2>&1 || { tail -20 $(@D)/logs/unit_picture.log; exit 1; }
	@klayout -zz -r flow/scripts/unit_picture.py -rd boxes=$(@D)/3_place_units.txt -rd picture=$@ \
	  -rd width=800 -rd height=800 >> $(@D)/logs/unit_picture.log 2>&1 || { tail -20 $(@D)/logs/unit_picture.log; exit 1; }

# checks

# the lane through global placement, as CI runs it
CHECK = LEVEL=bvh_lane BUILD_DIR=$(LANE) THREADS=$(THREADS) STAGE=3_3_stitch openroad -exit -no_init -threads $(THREADS)

ci-flow: $(LANE)/3_3_stitch.odb
	@SDC=constraints/bvh_lane.func.sdc MODE=func $(CHECK) flow/scripts/check.tcl
	@SDC=constraints/bvh_lane.shift.sdc MODE=shift $(CHECK) flow/scripts/check.tcl

# FLOORPLAN_STAGE=6_final holds the final lane to the same targets
FLOORPLAN_STAGE ?= 3_3_stitch
FLOORPLAN_CHECK = LEVEL=bvh_lane BUILD_DIR=$(LANE) THREADS=$(THREADS) STAGE=$(FLOORPLAN_STAGE) \
  openroad -exit -no_init -threads $(THREADS)

floorplan-check: $(LANE)/$(FLOORPLAN_STAGE).odb
	@$(FLOORPLAN_CHECK) tests/floorplan_check.tcl
	@echo "expected to fail: tests/cases/floorplan_bad.tcl"
	@! CASE=tests/cases/floorplan_bad.tcl $(FLOORPLAN_CHECK) tests/floorplan_check.tcl > $(LANE)/logs/floorplan_bad.log 2>&1
	@grep -q "FAIL macros" $(LANE)/logs/floorplan_bad.log && grep -q "FAIL pins" $(LANE)/logs/floorplan_bad.log \
	  && grep -q "FAIL scan" $(LANE)/logs/floorplan_bad.log && echo "failed as expected"

# signoff's constraint and tap checks on the placed lane and the synthesised top
early: early-lane early-top

early-lane: $(LANE)/3_3_stitch.odb
	signoff run signoff/bvh_lane.toml --early $(LANE)/3_3_stitch.odb

early-top: $(TOP)/1_synth.v
	signoff run signoff/flaxen_bvh.toml --early $(TOP)/1_synth.v

ci:
	bash tests/ci.sh

# testbench runs through sign-off at both levels
bench:
	signoff run signoff/bvh_lane.toml --only lock,design,bench -j 4 --out build/signoff/bench_bvh_lane
	signoff run signoff/flaxen_bvh.toml --only lock,design,bench -j 4 --out build/signoff/bench_flaxen_bvh

# flat timing across both levels, in both modes at both corners
flat-timing: $(LANE)/6_final.odb $(TOP)/6_final.odb
	@tests/flat_timing/run.sh $(BUILD)/flat_timing $(BUILD)

# the whole sign-off from a clean checkout: both levels to GDS and the parity
# ECO, the command at each level and on the ECO, lane first, and the
# project's own scripts; every step runs
# and any failure fails the target
SIGNOFF_STEPS := flat-timing flat-timing-eco floorplan-check top-check clock-report four-state scan-shift scan-shift-top scan-shift-eco parity

signoff: flow eco eco-views eco-top signoff/flaxen_bvh_eco.toml
	@status=0; \
	signoff run signoff/bvh_lane.toml -j $(THREADS) || status=1; \
	signoff run signoff/bvh_lane_eco.toml -j $(THREADS) || status=1; \
	signoff run signoff/flaxen_bvh.toml -j $(THREADS) || status=1; \
	signoff run signoff/flaxen_bvh_eco.toml -j $(THREADS) || status=1; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "$$step failed"; status=1; }; \
	done; \
	exit $$status

include tests/checks.mk

# global-route probe on the top's clock stage database, outside the flow
# and CI (flow/scripts/grt_probe.tcl); PROBE_* settings pass through the
# environment, and the probe writes only into PROBE_DIR
PROBE_DIR ?= $(BUILD)/grt_probe
.PHONY: grt-probe
grt-probe: $(TOP)/4_cts.odb
	@mkdir -p $(PROBE_DIR)
	@LEVEL=flaxen_bvh BUILD_DIR=$(TOP) PROBE_DIR=$(PROBE_DIR) SDC=constraints/flaxen_bvh.func.sdc THREADS=4 \
	  openroad -exit -no_init -threads 4 flow/scripts/grt_probe.tcl > $(PROBE_DIR)/probe.log 2>&1 \
	  || { tail -30 $(PROBE_DIR)/probe.log; exit 1; }
	@grep '^probe:' $(PROBE_DIR)/probe.log

clean-flow:
	rm -rf $(LANE) $(TOP)

# parity ECO on the frozen lane, built in a folder of its own: the patch is
# applied to a copy of rtl/, which itself stays as frozen
ECO := $(BUILD)/eco
ECO_LANE := $(ECO)/bvh_lane

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO)/rtl.patched
eco-synth: $(ECO_LANE)/1_synth.v

$(ECO)/rtl.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*/*)) eco/parity.patch,)

$(ECO)/rtl.patched: $(ECO)/rtl.stamp
	@echo "eco: patched RTL"
	@rm -rf $(ECO)/rtl && cp -r rtl $(ECO)/rtl
	@patch -p1 -d $(ECO) -F 0 -N -r - --no-backup-if-mismatch -s < eco/parity.patch \
	  || { echo "eco: eco/parity.patch does not apply to rtl/"; exit 1; }
	@touch $@

# the frozen lane's ORFS settings; the patched RTL is known by its stamp
$(ECO_LANE)/1_synth.stamp: $(ECO)/rtl.patched FORCE
	$(call stamp,$(ECO)/rtl.stamp eco/bvh_lane.config.mk flow/bvh_lane/config.mk,$(DONT_USE))

$(ECO_LANE)/1_synth.v: $(ECO_LANE)/1_synth.stamp
	@echo "bvh_lane eco: synthesis"
	@rm -rf $(ECO_LANE)/orfs && mkdir -p $(ECO_LANE)/logs
	@start=$$(date +%s); \
	$(ORFS) DESIGN_CONFIG=eco/bvh_lane.config.mk WORK_HOME=$(ECO_LANE)/orfs ECO_RTL=$(ECO)/rtl \
	  $(ECO_LANE)/orfs/results/asap7/bvh_lane/base/1_2_yosys.v > $(ECO_LANE)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(ECO_LANE)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(ECO_LANE)/runtimes
	@cp $(ECO_LANE)/orfs/reports/asap7/bvh_lane/base/synth_stat.txt $(ECO_LANE)/1_synth.stat
	@cp $(ECO_LANE)/orfs/results/asap7/bvh_lane/base/1_2_yosys.v $@

# The ECO's stages start from a copy of the frozen routed lane and end in the
# frozen flow's final stage, in the ECO's folder.
ECO_INPUTS := $(SCRIPTS) flow/bvh_lane/settings.tcl constraints/bvh_lane.func.sdc

.PHONY: eco

eco: $(ECO_LANE)/1_synth.v $(ECO_LANE)/6_final.gds

$(ECO_LANE)/frozen_final.odb: $(LANE)/6_final.odb
	@mkdir -p $(@D)
	@cp $< $@

# $(1) stage, $(2) script, $(3) inputs
define eco_stage
$(ECO_LANE)/$(1).stamp: $(3) FORCE
	$$(call stamp,$(3) $(2) $$(ECO_INPUTS),$$(THREADS))

$(ECO_LANE)/$(1).odb: $(ECO_LANE)/$(1).stamp
	@echo "bvh_lane eco: $(1)"
	@mkdir -p $(ECO_LANE)/logs
	@start=$$$$(date +%s); \
	LEVEL=bvh_lane BUILD_DIR=$(ECO_LANE) SDC=constraints/bvh_lane.func.sdc THREADS=$$(THREADS) \
	  openroad -exit -no_init -threads $$(THREADS) $(2) > $(ECO_LANE)/logs/$(1).log 2>&1 \
	  || { tail -30 $(ECO_LANE)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(ECO_LANE)/runtimes
endef

$(eval $(call eco_stage,5_2_parity,eco/parity_eco.tcl,$(ECO_LANE)/frozen_final.odb))
$(eval $(call eco_stage,5_3_eco,eco/parity_timing.tcl,$(ECO_LANE)/5_2_parity.odb flow/scripts/extract.tcl))
$(eval $(call eco_stage,6_final,flow/scripts/final.tcl,$(ECO_LANE)/5_3_eco.odb flow/scripts/extract.tcl))

# the ECO lane's views, and the top's GDS and flat timing with that lane in
# its four places: the top's own database stands, since the ECO keeps the
# lane's outline, pins and pin order
ECO_TOP := $(ECO)/flaxen_bvh

$(eval $(call view,slow,$(ECO_LANE)))
$(eval $(call view,typical,$(ECO_LANE)))
$(eval $(call view,fast,$(ECO_LANE)))
$(ECO_LANE)/bvh_lane.lef: $(ECO_LANE)/bvh_lane_slow.lib

.PHONY: eco-views eco-top flat-timing-eco

eco-views: $(ECO_LANE)/bvh_lane.lef $(ECO_LANE)/bvh_lane_slow.lib $(ECO_LANE)/bvh_lane_typical.lib $(ECO_LANE)/bvh_lane_fast.lib
eco-top: $(ECO_TOP)/6_final.gds

$(ECO_TOP)/6_final.gds: $(TOP)/6_final.odb $(ECO_LANE)/6_final.gds $(ECO_LANE)/bvh_lane.lef
	@echo "flaxen_bvh on the eco lane: GDS"
	@mkdir -p $(@D)/logs
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(CELL_LEF) $(ECO_LANE)/bvh_lane.lef --reference-dir $(TOP) > $(@D)/logs/gds.log 2>&1
	@sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $(@D)/klayout.lyt
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=flaxen_bvh -rd in_def=$(TOP)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(ECO_LANE)/6_final.gds" -rd seal_file="" -rd out_file=$(@D)/6_final.part.gds \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(@D)/logs/gds.log 2>&1 \
	  || { tail -30 $(@D)/logs/gds.log; exit 1; }
	@mv $(@D)/6_final.part.gds $@

# scan shift through every chain of the ECO lane, whose parity flop joins a
# chain of the frozen lane
.PHONY: scan-shift-eco
scan-shift-eco: $(ECO_LANE)/6_final.odb
	@tests/scan_shift/run.sh $(BUILD)/scan_shift_eco $(ECO_LANE)/6_final.odb

# the top's configuration on the ECO lane, written from the top's own
signoff/flaxen_bvh_eco.toml: signoff/flaxen_bvh.toml flow/scripts/eco_config.py runs/signoff.csv
	python3 flow/scripts/eco_config.py signoff/flaxen_bvh.toml $@

flat-timing-eco: $(ECO_LANE)/6_final.odb $(TOP)/6_final.odb
	@tests/flat_timing/run.sh $(BUILD)/flat_timing_eco $(BUILD) $(ECO_LANE)

# parity cases on the patched RTL, and on the frozen RTL, which must fail them
.PHONY: parity parity-rtl

parity-rtl: $(ECO)/rtl.patched
	@tests/parity/run.sh $(BUILD)/parity/rtl $(ECO)/rtl
	@echo "expected to fail: the frozen RTL"
	@! tests/parity/run.sh $(BUILD)/parity/frozen rtl > $(BUILD)/parity/frozen.log 2>&1
	@grep -q "^FAIL pack_field0: cycle [0-9]*: no error" $(BUILD)/parity/frozen.log
	@echo "failed as expected"

# the cases again with the routed ECO lane's netlist in all four lanes
parity: parity-rtl $(ECO_LANE)/6_final.odb
	@tests/parity/run.sh $(BUILD)/parity/netlist $(ECO)/rtl $(ECO_LANE)/6_final.v

# The level's GDS rule takes the top cell's name from the folder, which here
# is not the design's, so the ECO has a rule of its own.
$(ECO_LANE)/6_final.gds: $(ECO_LANE)/6_final.odb
	@echo "bvh_lane eco: GDS"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(CELL_LEF) --reference-dir $(@D) > $(@D)/logs/gds.log 2>&1
	@sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $(@D)/klayout.lyt
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=bvh_lane -rd in_def=$(@D)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(@D)/6_final.part.gds -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(@D)/logs/gds.log 2>&1 \
	  || { tail -30 $(@D)/logs/gds.log; exit 1; }
	@mv $(@D)/6_final.part.gds $@

# hand-off views of the frozen lane, the ECO lane and the top
include flow/handoff.mk
