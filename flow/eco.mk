# The rounding change as a layout ECO, included at the end of the Makefile

eco_src := $(BUILD)/eco/src
eco_sources := $(sort $(wildcard rtl/* tb/* sim/* designs/*) \
    $(shell find model tests -type f -not -path '*/__pycache__/*' 2> /dev/null))

# patched copy of the sources
$(BUILD)/eco/src.stamp: FORCE
	@flow/lib/stamp.sh $@ eco/apply.sh eco/rtl.patch eco/tests.patch $(eco_sources)

$(BUILD)/eco/src.applied: $(BUILD)/eco/src.stamp
	@rm -f $@
	@echo "eco: patched sources"
	@bash eco/apply.sh $(eco_src) > $(BUILD)/eco/apply.log 2>&1 || { cat $(BUILD)/eco/apply.log; exit 1; }
	@touch $@

# synthesis of the patched lane
rtl_cma_lane_eco := $(patsubst $(RTL)/%,$(eco_src)/rtl/%,$(rtl_cma_lane))
$(rtl_cma_lane_eco) $(eco_src)/rtl/cma_defs.vh: $(BUILD)/eco/src.applied ;
$(eval $(call stage,cma_lane_eco,1_synth.v,$(rtl_cma_lane_eco) $(eco_src)/rtl/cma_defs.vh $(kit) flow/lib/synth.tcl flow/cma_lane/setup.tcl,\
    env DESIGN=cma_lane RTL_DIR=$(eco_src)/rtl $(YOSYS) flow/lib/synth.tcl))

# the ECO on the closed database
$(BUILD)/cma_lane/6_final.spef: $(BUILD)/cma_lane/6_final.odb ;
eco_layout_inputs := $(BUILD)/cma_lane/6_final.odb $(BUILD)/cma_lane/6_final.spef $(BUILD)/cma_lane/1_synth.v \
    $(BUILD)/cma_lane_eco/1_synth.v $(common) flow/lib/report.tcl flow/lib/layout.tcl flow/lib/names.tcl flow/lib/eco_timing.tcl flow/lib/extract.tcl \
    flow/lib/eco_rounding_cones.tcl flow/cma_lane/eco_rounding.tcl flow/cma_lane/eco_netlist.tcl flow/cma_lane/setup.tcl flow/cma_lane/func.sdc
$(eval $(call stage,cma_lane_eco,6_final.odb,$(eco_layout_inputs),env DESIGN=cma_lane $(OPENROAD) flow/cma_lane/eco_rounding.tcl))
$(foreach file,6_final.def 6_final.v 6_final.spef,$(eval $(BUILD)/cma_lane_eco/$(file): $(BUILD)/cma_lane_eco/6_final.odb ;))

# views and GDS of the ECO'd lane, one corner a session
eco_view_inputs := $(BUILD)/cma_lane_eco/6_final.odb $(common) flow/lib/abstract.tcl flow/cma_lane/setup.tcl flow/cma_lane/func.sdc
$(eval $(call stage,cma_lane_eco,cma_lane.lef,$(eco_view_inputs),env DESIGN=cma_lane $(OPENROAD) flow/lib/abstract.tcl))
$(foreach corner,ss ff tt,$(eval $(call stage,cma_lane_eco,cma_lane_$(corner).lib,$(eco_view_inputs),\
    env DESIGN=cma_lane CORNER=$(corner) $(OPENROAD) flow/lib/abstract.tcl)))
$(eval $(call stage,cma_lane_eco,6_final.gds,$(BUILD)/cma_lane_eco/6_final.odb flow/lib/stream.sh,\
    env DESIGN=cma_lane MACROS='$(macros_cma_lane)' PARTITIONS= PYTHON_EXE=$(PYTHON_EXE) flow/lib/stream.sh))

# The top's own database stays as it is closed. Its DEF is streamed with
# the ECO'd lane and the closed update partition.
$(BUILD)/cma_top/6_final.def: $(BUILD)/cma_top/6_final.odb ;
$(eval $(call stage,cma_top_eco,6_final.gds,$(BUILD)/cma_top/6_final.def flow/lib/stream.sh flow/lib/eco_rounding_stream.sh \
    $(BUILD)/cma_lane_eco/6_final.gds $(BUILD)/cma_lane_eco/cma_lane.lef $(BUILD)/cma_update/6_final.gds $(BUILD)/cma_update/cma_update.lef,\
    env PYTHON_EXE=$(PYTHON_EXE) flow/lib/eco_rounding_stream.sh $(BUILD)/cma_top $(BUILD)/cma_lane_eco))

eco_lane := $(addprefix $(BUILD)/cma_lane_eco/,6_final.odb 6_final.gds cma_lane.lef cma_lane_ss.lib cma_lane_ff.lib cma_lane_tt.lib)

.PHONY: eco-layout eco-lane eco-signoff-lane eco-signoff-top
eco-lane: $(eco_lane)
eco-layout: $(eco_lane) $(BUILD)/cma_top_eco/6_final.gds
	@cat $(BUILD)/cma_lane_eco/reports/eco_rounding.txt

# Sign-off of the ECO runs in a tree where the patched sources stand in
# for rtl, tb, model, tests, sim and designs, because the bench reads its
# cases from tests/cases below the folder that it runs in. The rest of the
# tree and the build folders that the configurations name are links to
# the project's own.
eco_root := $(BUILD)/eco/root
$(eco_root)/.tree: $(BUILD)/eco/src.applied
	@rm -rf $(eco_root)
	@mkdir -p $(eco_root)/build $(BUILD)/signoff
	@for folder in rtl tb model tests sim designs; do ln -s ../src/$$folder $(eco_root)/$$folder; done
	@for folder in doc flow signoff runs scripts; do ln -s $(CURDIR)/$$folder $(eco_root)/$$folder; done
	@for folder in cma_lane cma_lane_eco cma_update cma_top cma_top_eco signoff; do \
	    ln -s "$$(cd $(BUILD) && pwd -P)/$$folder" $(eco_root)/build/$$folder; done
	@touch $@

eco-signoff-lane: $(eco_lane) $(BUILD)/cma_lane_eco/1_synth.v $(eco_root)/.tree
	cd $(eco_root) && signoff run signoff/cma_lane_eco.toml --out build/signoff/cma_lane_eco -j $(THREADS) --record

# The top's levels check reads the ECO'd lane's own run, so
# eco-signoff-lane comes first.
eco-signoff-top: $(eco_lane) $(BUILD)/cma_top_eco/6_final.gds $(eco_root)/.tree
	cd $(eco_root) && signoff run signoff/cma_top_eco.toml --out build/signoff/cma_top_eco -j $(THREADS) --record

# make signoff signs off the ECO'd lane and the top with it, and runs every
# own check on the ECO'd design (scripts/make_signoff.sh names the steps).
# The two top sign-off runs go one after the other, since each peaks at
# about 31 GB.
eco_so_runs := $(so)/signoff_cma_lane_eco.status $(so)/signoff_cma_update_eco.status $(so)/signoff_cma_top_eco.status
eco_so_flat := $(foreach m,func shift,$(foreach c,SS FF,$(so)/flat_eco_$(m)_$(c).status))
eco_so_slew := $(foreach l,cma_lane_eco cma_top_eco,$(foreach c,SS TT FF,$(foreach m,func shift,$(so)/clock_slew_$(l)_$(m)_$(c).status)))
eco_so_layout := $(foreach s,scan floorplan slvt,$(so)/$(s)_cma_lane_eco.status) $(so)/scan_cma_top_eco.status
eco_so_rtl := $(so)/four_state_eco.status $(so)/tap_latency_eco.status

$(so)/signoff_cma_lane_eco.status: $(eco_lane) $(BUILD)/cma_lane_eco/1_synth.v $(eco_root)/.tree $(so)/signoff_cma_lane.status FORCE
	@$(call so_step,signoff_cma_lane_eco)
$(so)/signoff_cma_update_eco.status: $(call partition_build,cma_update) $(eco_root)/.tree $(so)/signoff_cma_update.status FORCE
	@$(call so_step,signoff_cma_update_eco)
$(so)/signoff_cma_top_eco.status: $(BUILD)/cma_top_eco/6_final.gds $(eco_root)/.tree signoff/cma_top.bumps.toml \
    $(so)/signoff_cma_lane_eco.status $(so)/signoff_cma_update_eco.status $(so)/signoff_cma_top.status FORCE
	@SIGNOFF_THREADS=$(SIGNOFF_THREADS_TOP) $(call so_step,signoff_cma_top_eco)
$(eco_so_flat): $(eco_so_runs) FORCE
	@$(call so_step,$(basename $(notdir $@)))
$(foreach l,cma_lane_eco cma_top_eco,$(eval $(filter $(so)/clock_slew_$(l)_%,$(eco_so_slew)): $(so)/signoff_$(l).status FORCE ; @$$(call so_step,$$(basename $$(notdir $$@)))))
$(eco_so_layout): $(eco_lane) FORCE
	@$(call so_step,$(basename $(notdir $@)))
$(so)/scan_cma_top_eco.status: $(BUILD)/cma_top/6_final.gds $(BUILD)/cma_update/6_final.gds
$(eco_so_rtl): $(eco_root)/.tree FORCE
	@$(call so_step,$(basename $(notdir $@)))
$(eco_so_flat) $(eco_so_slew) $(eco_so_layout) $(eco_so_rtl): | $(BUILD)/cma_top/6_final.gds

signoff: $(eco_so_runs) $(eco_so_flat) $(eco_so_slew) $(eco_so_layout) $(eco_so_rtl)
