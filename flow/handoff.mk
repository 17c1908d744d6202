# hand-off views, a folder a design
VIEWS := $(BUILD)/views
VIEW_SCRIPT := flow/scripts/abstract.tcl
VIEW_CORNERS := slow typical fast
# THREADS on the command line changes every stage's stamp and so rebuilds
# the levels, so the views take a count of their own
VIEW_THREADS ?= $(THREADS)

.PHONY: views views-lane views-eco views-top

views: views-lane views-eco views-top
views-lane: $(VIEWS)/bvh_lane/manifest.txt
views-eco: $(VIEWS)/bvh_lane_eco/manifest.txt
views-top: $(VIEWS)/flaxen_bvh/manifest.txt

# a copy, redone when its source's content changes
# $(1) design, $(2) view, $(3) source, $(4) target that makes the source
define handoff_copy
$(VIEWS)/stamps/$(1)/$(2).stamp: $(4) FORCE
	$$(call stamp,$(3),)

$(VIEWS)/$(1)/$(2): $(VIEWS)/stamps/$(1)/$(2).stamp
	@test -f $(3) || { echo "$(1): $(3) is missing"; exit 1; }
	@mkdir -p $$(@D)
	@cp $(3) $$@.part
	@mv $$@.part $$@
endef

# A timing model of one corner, in a session of its own, since a session
# with several corners gives every model the slow clock-to-output and so
# hides hold misses in the fast one. The slow session also writes the LEF.
# $(1) design, $(2) level, $(3) source folder, $(4) corner, $(5) other inputs
define handoff_timing
$(VIEWS)/stamps/$(1)/$(2)_$(4).lib.stamp: $(3)/6_final.odb $(5) FORCE
	$$(call stamp,$(3)/6_final.odb $(3)/6_final.spef $(5) $$(VIEW_SCRIPT) $$(SCRIPTS) constraints/$(2).func.sdc,$(4))

$(VIEWS)/$(1)/$(2)_$(4).lib: $(VIEWS)/stamps/$(1)/$(2)_$(4).lib.stamp
	@echo "$(1): $(4) timing model"
	@test -f $(3)/6_final.spef || { echo "$(1): $(3)/6_final.spef is missing"; exit 1; }
	@mkdir -p $(VIEWS)/work/$(1) $(VIEWS)/logs/$(1) $$(@D)
	@LEVEL=$(2) BUILD_DIR=$(3) VIEW_DIR=$(VIEWS)/work/$(1) SDC=constraints/$(2).func.sdc THREADS=$$(VIEW_THREADS) CORNER=$(4) \
	  openroad -exit -no_init -threads $$(VIEW_THREADS) $$(VIEW_SCRIPT) > $(VIEWS)/logs/$(1)/$(4).log 2>&1 \
	  || { tail -30 $(VIEWS)/logs/$(1)/$(4).log; exit 1; }
	@cp $(VIEWS)/work/$(1)/$(2)_$(4).lib $$@
endef

# $(1) design, $(2) level, $(3) source folder, $(4) other inputs of the
# timing models
define handoff
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_timing,$(1),$(2),$(3),$(corner),$(4))))

$(VIEWS)/$(1)/$(2).lef: $(VIEWS)/$(1)/$(2)_slow.lib
	@cp $(VIEWS)/work/$(1)/$(2).lef $$@

$(eval $(call handoff_copy,$(1),$(2).gds,$(3)/6_final.gds,$(3)/6_final.gds))
$(eval $(call handoff_copy,$(1),$(2).v,$(3)/6_final.v,$(3)/6_final.odb))
$(eval $(call handoff_copy,$(1),$(2).spef,$(3)/6_final.spef,$(3)/6_final.odb))
$(eval $(call handoff_copy,$(1),$(2).func.sdc,constraints/$(2).func.sdc,constraints/$(2).func.sdc))
$(eval $(call handoff_copy,$(1),$(2).shift.sdc,constraints/$(2).shift.sdc,constraints/$(2).shift.sdc))

$(VIEWS)/$(1)/manifest.txt: $(addprefix $(VIEWS)/$(1)/,$(2).gds $(2).lef $(VIEW_CORNERS:%=$(2)_%.lib) $(2).v \
  $(2).spef $(2).func.sdc $(2).shift.sdc) flow/scripts/handoff_manifest.sh
	@echo "$(1): manifest"
	@flow/scripts/handoff_manifest.sh $(1) $(3)/6_final.odb $$@ $$(filter-out %.sh,$$^)
endef

LANE_MODELS := $(VIEW_CORNERS:%=$(LANE)/bvh_lane_%.lib)

$(eval $(call handoff,bvh_lane,bvh_lane,$(LANE),))
$(eval $(call handoff,bvh_lane_eco,bvh_lane,$(ECO_LANE),))
# the top's models read the frozen lane's own
$(eval $(call handoff,flaxen_bvh,flaxen_bvh,$(TOP),$(LANE_MODELS)))
