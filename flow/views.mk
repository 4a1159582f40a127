# Hand-off views of every level from its closed database, in build/views

VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
view_corners := ss tt ff
comma := ,
space := $(subst x,,x x)
view_modes := func shift

# A view level is a level or a variant of one (cma_lane_eco is a cma_lane).
view_design = $(firstword $(foreach l,$(LEVELS),$(if $(filter $(l) $(l)_%,$(1)),$(l))))
view_files = $(addprefix $(VIEWS)/$(1)/$(1),.odb .gds .lef .v $(foreach c,$(view_corners),_$(c).lib) \
    $(foreach c,$(view_corners),_$(c).spef) $(foreach m,$(view_modes),_$(m).sdc))

# One view: $(1) view level, $(2) its file, $(3) inputs and $(4) the
# command. Like a stage of the flow, it reruns when the content of its
# inputs changes. Its stamp and log go to build/views_work.
define view_step
$(VIEW_WORK)/$(1)/$(2).stamp: $(filter $(BUILD)/%,$(3)) FORCE
	@STAMP_SETTINGS='$(THREADS)' flow/lib/stamp.sh $$@ $(3)

$(VIEWS)/$(1)/$(2): $(VIEW_WORK)/$(1)/$(2).stamp
	@mkdir -p $(VIEWS)/$(1) $(VIEW_WORK)/$(1)/logs
	@rm -f $$@
	@echo "views: $(1)/$(2)"
	@$(TIME) -o $(VIEW_WORK)/$(1)/logs/$(2).time $(4) > $(VIEW_WORK)/$(1)/logs/$(2).log 2>&1 && test -s $$@ \
	    || { tail -20 $(VIEW_WORK)/$(1)/logs/$(2).log; rm -f $$@; exit 1; }
	@cat $(VIEW_WORK)/$(1)/logs/$(2).time
endef

# Views of one level: $(1) its name under build/views, $(2) the folder of
# its closed database and netlist, for a top $(3) the view levels of its
# partitions (by default the flow's own), and $(4) the folder of its GDS
# where that is another.
define level_views
$(eval view_source_$(1) := $(2))
$(eval view_layout_$(1) := $(or $(4),$(2)))
$(eval view_partitions_$(1) := $(or $(3),$(partitions_$(call view_design,$(1)))))
$(eval view_env_$(1) := DESIGN=$(call view_design,$(1)) BUILD_DIR=$(VIEW_WORK)/$(1) VIEW_ODB=$(2)/6_final.odb \
    VIEW_SPEF=$(VIEWS)/$(1)/$(1) VIEW_PARTITIONS='$(foreach p,$(view_partitions_$(1)),$(VIEWS)/$(p)/$(p))')
$(eval view_inputs_$(1) := $(2)/6_final.odb $(common) flow/lib/abstract.tcl flow/$(call view_design,$(1))/setup.tcl)

$(call view_step,$(1),$(1).odb,$(2)/6_final.odb,cp $(2)/6_final.odb $(VIEWS)/$(1)/$(1).odb)
$(call view_step,$(1),$(1).gds,$(view_layout_$(1))/6_final.gds,cp $(view_layout_$(1))/6_final.gds $(VIEWS)/$(1)/$(1).gds)
$(call view_step,$(1),$(1).v,$(2)/6_final.v,cp $(2)/6_final.v $(VIEWS)/$(1)/$(1).v)

# ASAP7 has one extraction rule set for every corner, so the three
# corners' parasitics are one extraction.
$(call view_step,$(1),$(1)_ss.spef,$(2)/6_final.odb flow/lib/extract.tcl,\
    env EXTRACT_ODB=$(2)/6_final.odb EXTRACT_SPEF=$(VIEWS)/$(1)/$(1)_ss.spef $(OPENROAD) flow/lib/extract.tcl)
$(call view_step,$(1),$(1)_tt.spef,$(VIEWS)/$(1)/$(1)_ss.spef,cp $(VIEWS)/$(1)/$(1)_ss.spef $(VIEWS)/$(1)/$(1)_tt.spef)
$(call view_step,$(1),$(1)_ff.spef,$(VIEWS)/$(1)/$(1)_ss.spef,cp $(VIEWS)/$(1)/$(1)_ss.spef $(VIEWS)/$(1)/$(1)_ff.spef)

$(call view_step,$(1),$(1).lef,$(view_inputs_$(1)),env $(view_env_$(1)) VIEW_OUT=$(VIEWS)/$(1)/$(1).lef $(OPENROAD) flow/lib/abstract.tcl)
$(foreach c,$(view_corners),$(eval $(call view_step,$(1),$(1)_$(c).lib,$(view_inputs_$(1)) flow/$(call view_design,$(1))/func.sdc \
    $(VIEWS)/$(1)/$(1)_$(c).spef $(foreach p,$(view_partitions_$(1)),$(VIEWS)/$(p)/$(p)_$(c).lib),\
    env $(view_env_$(1)) CORNER=$(c) VIEW_OUT=$(VIEWS)/$(1)/$(1)_$(c).lib $(OPENROAD) flow/lib/abstract.tcl)))

# The written constraints depend on the reference register that
# at_mean_arrival picks, so its source is an input too.
$(foreach m,$(view_modes),$(eval $(call view_step,$(1),$(1)_$(m).sdc,$(view_inputs_$(1)) flow/$(call view_design,$(1))/$(m).sdc \
    /opt/signoff/sdc.tcl $(foreach c,$(view_corners),$(VIEWS)/$(1)/$(1)_$(c).spef) \
    $(foreach c,$(view_corners),$(foreach p,$(view_partitions_$(1)),$(VIEWS)/$(p)/$(p)_$(c).lib)),\
    env $(view_env_$(1)) MODE=$(m) VIEW_OUT=$(VIEWS)/$(1)/$(1)_$(m).sdc $(OPENROAD) flow/lib/abstract.tcl)))

# A top's timing sessions take about 3 GB each, so they run one at a time.
$(if $(view_partitions_$(1)),$(VIEWS)/$(1)/$(1)_tt.lib: | $(VIEWS)/$(1)/$(1)_ss.lib)
$(if $(view_partitions_$(1)),$(VIEWS)/$(1)/$(1)_ff.lib: | $(VIEWS)/$(1)/$(1)_tt.lib)
$(if $(view_partitions_$(1)),$(VIEWS)/$(1)/$(1)_func.sdc: | $(VIEWS)/$(1)/$(1)_ff.lib)
$(if $(view_partitions_$(1)),$(VIEWS)/$(1)/$(1)_shift.sdc: | $(VIEWS)/$(1)/$(1)_func.sdc)

$(VIEWS)/$(1)/MANIFEST.txt: $(call view_files,$(1)) flow/views.mk
$(VIEW_WORK)/$(1)/check.log: $(VIEWS)/$(1)/MANIFEST.txt $(call view_files,$(1)) \
    $(foreach p,$(view_partitions_$(1)),$(VIEW_WORK)/$(p)/check.log)
views: $(VIEW_WORK)/$(1)/check.log
endef

# Each file with its size, what it was made from and what it is for
$(VIEWS)/%/MANIFEST.txt:
	@echo "views: $*/MANIFEST.txt"
	@cd $(VIEWS)/$* && { \
	    echo "Hand-off views of $*, made from the closed database and netlist in $(view_source_$*)$(if $(filter-out $(view_source_$*),$(view_layout_$*)),$(comma) and the layout in $(view_layout_$*))."; \
	    $(if $(view_partitions_$*),echo "Its timing views and constraints take the partitions from the views of $(subst $(space), and ,$(view_partitions_$*)).";) \
	    echo "The SS, TT and FF parasitics are one extraction, because the ASAP7 kit has one extraction rule set for every corner."; \
	    echo "The Liberty views and the constraints give times in ps and capacitances in fF."; \
	    echo; \
	    printf '%-22s %12s  %-12s %s\n' file bytes "made from" "used for"; \
	    for file in $(notdir $(call view_files,$*)); do \
	        case $$file in \
	        *.odb) from=6_final.odb; use="closed routed database (OpenROAD)";; \
	        *.gds) from=6_final.gds; use="layout, in which the SRAM macros are empty cells";; \
	        *.lef) from=6_final.odb; use="abstract for placing and routing the level in its parent";; \
	        *_ss.lib) from=6_final.odb; use="timing model at SS (0.63 V, 100 C), for setup and hold";; \
	        *_tt.lib) from=6_final.odb; use="timing model at TT";; \
	        *_ff.lib) from=6_final.odb; use="timing model at FF, for hold";; \
	        *.v) from=6_final.v; use="$(if $(view_partitions_$*),final netlist in which each partition is one instance of its own view,final netlist with scan and filler cells)";; \
	        *.spef) from=6_final.odb; use="parasitics for flat timing, one extraction for every corner";; \
	        *_func.sdc) from=6_final.odb; use="functional constraints, port budgets on the resolved reference register";; \
	        *_shift.sdc) from=6_final.odb; use="scan shift constraints at 100 MHz, port budgets on the resolved reference register";; \
	        esac; \
	        printf '%-22s %12s  %-12s %s\n' $$file $$(stat -c %s $$file) $$from "$$use"; \
	    done; \
	} > MANIFEST.txt

# Every view present and sound: see scripts/check_views.sh
$(VIEW_WORK)/%/check.log: scripts/check_views.sh scripts/check_views.tcl
	@echo "views: check $*"
	@bash scripts/check_views.sh $(VIEWS)/$* $(foreach p,$(view_partitions_$*),$(VIEWS)/$(p)) > $@.run 2>&1 \
	    || { cat $@.run; rm -f $@.run; exit 1; }
	@mv $@.run $@
	@tail -1 $@

$(foreach l,$(LEVELS),$(eval $(call level_views,$(l),$(BUILD)/$(l))))
# and of the ECO'd design: the lane from its ECO, and the closed top's
# database with the GDS streamed with that lane
$(eval $(call level_views,cma_lane_eco,$(BUILD)/cma_lane_eco))
$(eval $(call level_views,cma_top_eco,$(BUILD)/cma_top,cma_lane_eco cma_update,$(BUILD)/cma_top_eco))

# The check on faulty copies of the update partition's views
.PHONY: views-negatives
views-negatives: $(VIEW_WORK)/cma_update/check.log
	bash tests/cases/views/run.sh $(VIEWS)
