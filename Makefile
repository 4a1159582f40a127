# graciosa-cma implementation: every level from RTL to GDS, its views and
# its sign-off

# Thread counts are part of every stage's stamp, since the router's result
# depends on them. The top, which runs alone after its partitions, takes 8.
THREADS ?= 4
THREADS_cma_top ?= 8
# A grade's lane routes at 8 threads beside its update partition at 4, so
# that the partitions' views are there sooner for its top.
THREADS_cma_lane ?= $(if $(GRADE),8)
# Threads of each top sign-off run
SIGNOFF_THREADS_TOP ?= 8
DEFINES ?=
export FLOW_HOME ?= /opt/orfs/flow
# A speed grade other than release 1.0.1's builds in a tree of its own,
# laid out by make grade-1200 (flow/grade.mk), where this Makefile runs
# with GRADE set. Empty for release 1.0.1.
export GRADE ?=
# A grade's pictures and pin tables, which are committed beside release
# 1.0.1's, carry its name
grade_tag := $(if $(GRADE),_$(GRADE))
# A grade's partitions take the timing ECO too, which passes a database
# with no miss through.
grade_eco_levels := $(if $(GRADE),cma_lane cma_update)
# The released flow files that a grade's own files read
grade_sources := $(if $(GRADE),$(sort flow/grade.tcl $(wildcard flow/release/lib/*.tcl flow/release/*/setup.tcl flow/release/*/floorplan.tcl flow/release/*/clock_spine.tcl)))

BUILD := build
RTL := rtl
LEVELS := cma_lane cma_update cma_top
PARTITIONS := cma_lane cma_update

OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
YOSYS := yosys -c
TIME := /usr/bin/time -f '%e s %M kB'

rtl_cma_lane := $(wildcard $(RTL)/cma_lane*.v) $(RTL)/cma_sram_256x64.v $(RTL)/cma_clock_gate.v
rtl_cma_update := $(wildcard $(RTL)/cma_update*.v) $(RTL)/cma_sram_64x28.v $(RTL)/cma_clock_gate.v
rtl_cma_top := $(wildcard $(RTL)/*.v)
headers := $(RTL)/cma_defs.vh

kit := flow/lib/kit.tcl $(grade_sources)
common := $(kit) flow/lib/load.tcl
views_cma_top := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p)_ss.lib $(BUILD)/$(p)/$(p)_ff.lib \
    $(BUILD)/$(p)/scan_chains.txt)
views_typical := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_tt.lib)
grid_cma_lane := flow/lib/partition_pdn.tcl
grid_cma_update := flow/lib/partition_pdn.tcl
grid_cma_top := flow/cma_top/pdn.tcl
spine_cma_top := flow/cma_top/clock_spine.tcl $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/reports/6_final_clock.txt)

.PHONY: all synth floorplan place views lane-sizes ci ci-place check-floorplan signoff $(LEVELS) FORCE
all: gds views
synth: $(foreach l,$(LEVELS),$(BUILD)/$(l)/1_synth.v)
floorplan: $(foreach l,$(LEVELS),$(BUILD)/$(l)/2_floorplan.odb)
place: $(foreach l,$(LEVELS),$(BUILD)/$(l)/3_place.odb)
views: $(views_cma_top) $(views_typical)
$(foreach l,$(LEVELS),$(eval $(l): $(BUILD)/$(l)/3_place.odb))

# One stage: $(1) level (or a folder under it), $(2) the file it leaves,
# $(3) its inputs and $(4) the command. The stamp holds a hash of the inputs
# and changes only with them. A stage is named after its file, and a GDS
# after its file and format, beside the database of the same name.
step = $(if $(filter %.gds,$(1)),$(basename $(1))_gds,$(basename $(1)))
level_threads = $(or $(THREADS_$(firstword $(subst /, ,$(1)))),$(THREADS))
define stage
$(BUILD)/$(1)/$(call step,$(2)).stamp: $(filter $(BUILD)/%,$(3)) FORCE
	@STAMP_SETTINGS='$(call level_threads,$(1)) $$(DEFINES)' flow/lib/stamp.sh $$@ $(3)

$(BUILD)/$(1)/$(2): $(BUILD)/$(1)/$(call step,$(2)).stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@rm -f $$@
	@echo "$(1): $(call step,$(2))"
	@DESIGN=$(firstword $(subst /, ,$(1))) BUILD_DIR=$(BUILD)/$(1) RTL_DIR=$(RTL) \
	    RTL_FILES='$(filter %.v,$(rtl_$(firstword $(subst /, ,$(1)))))' DEFINES='$$(DEFINES)' \
	    $(TIME) -o $(BUILD)/$(1)/logs/$(call step,$(2)).time $(subst -threads $(THREADS) ,-threads $(call level_threads,$(1)) ,$(4)) > $(BUILD)/$(1)/logs/$(call step,$(2)).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/$(call step,$(2)).log; exit 1; }
	@cat $(BUILD)/$(1)/logs/$(call step,$(2)).time
	@# A stage that passes its input through copies it with its old date.
	@touch $$@
endef

define level
$(call stage,$(1),1_synth.v,$(rtl_$(1)) $(headers) $(kit) flow/lib/synth.tcl flow/$(1)/setup.tcl,$(YOSYS) flow/lib/synth.tcl)
$(call stage,$(1),2_floorplan.odb,$(BUILD)/$(1)/1_synth.v $(common) flow/lib/floorplan.tcl flow/lib/layout.tcl flow/lib/scan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(grid_$(1)) flow/$(1)/func.sdc $(views_$(1)),$(OPENROAD) flow/lib/floorplan.tcl)
$(call stage,$(1),3_1_place_gp.odb,$(BUILD)/$(1)/2_floorplan.odb $(common) flow/lib/global_place.tcl flow/lib/scan.tcl flow/lib/report.tcl \
    flow/$(1)/setup.tcl flow/$(1)/func.sdc $(views_$(1)),$(OPENROAD) flow/lib/global_place.tcl)
$(call stage,$(1),3_place.odb,$(BUILD)/$(1)/3_1_place_gp.odb $(common) flow/lib/detail_place.tcl flow/lib/layout.tcl flow/lib/report.tcl \
    flow/$(1)/setup.tcl flow/$(1)/func.sdc $(views_$(1)),$(OPENROAD) flow/lib/detail_place.tcl)
endef
$(foreach l,$(LEVELS),$(eval $(call level,$(l))))

# Abstract views of a routed partition for the top. Each timing view is
# written in a session of its own corner. The top's flow reads SS and FF,
# and sign-off also wants TT.
view_inputs = $(BUILD)/$(1)/6_final.odb $(common) flow/lib/abstract.tcl flow/$(1)/setup.tcl flow/$(1)/func.sdc
define partition_views
$(call stage,$(1),$(1).lef,$(view_inputs),$(OPENROAD) flow/lib/abstract.tcl)
$(call stage,$(1),$(1)_ss.lib,$(view_inputs),env CORNER=ss $(OPENROAD) flow/lib/abstract.tcl)
$(call stage,$(1),$(1)_ff.lib,$(view_inputs),env CORNER=ff $(OPENROAD) flow/lib/abstract.tcl)
$(call stage,$(1),$(1)_tt.lib,$(view_inputs),env CORNER=tt $(OPENROAD) flow/lib/abstract.tcl)
endef
$(foreach p,$(PARTITIONS),$(eval $(call partition_views,$(p))))

# The lane at 2, 4 and 8 MACs, for its cell count
lane_sizes := 2 4 8
define lane_size
$(call stage,cma_lane/macs_$(1),1_synth.v,$(rtl_cma_lane) $(headers) $(kit) flow/lib/synth.tcl flow/cma_lane/setup.tcl,$(YOSYS) flow/lib/synth.tcl)
endef
$(foreach m,$(lane_sizes),$(eval $(call lane_size,$(m))))
$(foreach m,$(lane_sizes),$(eval $(BUILD)/cma_lane/macs_$(m)/1_synth.v: DEFINES = CMA_MACS_PER_LANE=$(m)))
lane-sizes: $(foreach m,$(lane_sizes),$(BUILD)/cma_lane/macs_$(m)/1_synth.v)
	@for m in $(lane_sizes); do printf 'CMA_MACS_PER_LANE=%s  ' $$m; grep -E '^ +[0-9]+ .* cells$$' $(BUILD)/cma_lane/macs_$$m/reports/synth_stat.txt; done

# CI: the lane through global placement, then its floorplan, macro, pin,
# scan and layer targets and its SLVT share
ci-place: $(BUILD)/cma_lane/3_1_place_gp.odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_ODB=$< $(OPENROAD) scripts/check_slvt.tcl

# The same checks on every level's placed or final database, and on the
# faulty copies that each of them must fail
CHECK_STAGE ?= 6_final
.PHONY: check-layout check-negatives
check-floorplan: $(foreach l,$(LEVELS),$(BUILD)/$(l)/3_place.odb)
	@$(MAKE) --no-print-directory check-layout CHECK_STAGE=3_place

check-layout:
	@failed=0; for level in $(LEVELS); do for check in floorplan slvt; do \
	    CHECK_ODB=$(BUILD)/$$level/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_$$check.tcl || failed=1; \
	done; done; exit $$failed

check-negatives: $(foreach l,$(LEVELS),$(BUILD)/$(l)/3_place.odb)
	tests/cases/checks/run.sh $(BUILD)

# The test command: sign-off of the sources at every level, the lane
# through global placement with its floorplan check, and the early runs
ci:
	THREADS=$(THREADS) bash .ci/steps.sh

# Layout pictures of the placed levels, committed in runs/
kit_lef := $(FLOW_HOME)/platforms/asap7/lef
picture_lefs := $(kit_lef)/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(kit_lef)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(kit_lef)/fakeram_256x64.lef $(kit_lef)/fakeram7_64x28.lef
picture_lefs_cma_top := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)
PYTHON_EXE ?= python3

.PHONY: pictures
pictures: $(foreach l,$(LEVELS),runs/$(l)$(grade_tag)_place.png)

runs/%$(grade_tag)_place.png: $(BUILD)/%/3_place.odb scripts/write_def.tcl scripts/layout_png.py
	ODB=$< DEF=$(BUILD)/$*/3_place.def $(OPENROAD) scripts/write_def.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_png.py $(BUILD)/$*/3_place.def $@ --width 1200 \
	    $(foreach f,$(picture_lefs) $(picture_lefs_$*),--lef $(f)) >> $(BUILD)/$*/logs/picture.log 2>&1

# Scan shift through every chain of each level
SCAN_STAGE ?= 6_final
.PHONY: scan-shift
scan-shift:
	@status=0; for level in $(LEVELS); do THREADS=$(THREADS) scripts/scan_shift.sh $$level $(SCAN_STAGE) || status=1; done; exit $$status

# Tap latency from the bank read to the lane operand, and the broken
# copies that must fail
.PHONY: tap-latency
tap-latency:
	bash scripts/tap_latency.sh

# Four-state reset simulation of the top's RTL through one acquisition
.PHONY: four-state
four-state:
	bash scripts/four_state.sh

# Layout pictures of the routed levels, from the final DEF
.PHONY: route-pictures
route-pictures: $(foreach l,$(LEVELS),runs/$(l)$(grade_tag)_route.png)

runs/%$(grade_tag)_route.png: $(BUILD)/%/6_final.odb scripts/layout_png.py
	$(PYTHON_EXE) scripts/layout_png.py $(BUILD)/$*/6_final.def $@ --width 1200 \
	    $(foreach f,$(picture_lefs) $(picture_lefs_$*),--lef $(f)) > $(BUILD)/$*/logs/route_picture.log 2>&1

# Floorplan maps of the closed top and of the top with the ECO'd lane:
# partitions, the top's own logic, and its fill in the channels
.PHONY: map-pictures
map-pictures: runs/cma_top$(grade_tag)_map.png $(if $(GRADE),,runs/cma_top_eco_map.png)
map_lefs := $(kit_lef)/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(kit_lef)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
runs/cma_top$(grade_tag)_map.png: $(BUILD)/cma_top/6_final.def $(BUILD)/cma_lane/cma_lane.lef $(BUILD)/cma_update/cma_update.lef scripts/level_map_png.py
	$(PYTHON_EXE) scripts/level_map_png.py $< $@ $(foreach f,$(map_lefs) $(filter %.lef,$^),--lef $(f))
$(BUILD)/cma_top_eco/6_final.def: $(BUILD)/cma_top_eco/6_final.gds ;
runs/cma_top_eco_map.png: $(BUILD)/cma_top_eco/6_final.def $(BUILD)/cma_lane_eco/cma_lane.lef $(BUILD)/cma_update/cma_update.lef scripts/level_map_png.py
	$(PYTHON_EXE) scripts/level_map_png.py $< $@ $(foreach f,$(map_lefs) $(filter %.lef,$^),--lef $(f))

# The workload at 2, 4 and 8 MACs per lane, with the pass cycles of each
.PHONY: macs-sweep
macs-sweep:
	bash scripts/macs_sweep.sh

# Runtime and peak memory of every stage that the build ran
.PHONY: stage-times
stage-times:
	python3 scripts/stage_times.py $(BUILD)

# Clock tree and routing of every level. The top's spine reads the
# partitions' final clock reports.
$(BUILD)/%/reports/6_final_clock.txt: $(BUILD)/%/6_final.odb ;
# The finish stage writes the netlist beside its database.
$(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb ;
$(BUILD)/%/scan_chains.txt: $(BUILD)/%/3_1_place_gp.odb ;

clock_stage = $(common) $(spine_$(1)) $(wildcard flow/$(1)/clock_*.tcl) flow/lib/layout.tcl flow/lib/report.tcl flow/lib/clock_report.tcl flow/lib/clock_slew.tcl \
    flow/$(1)/setup.tcl flow/$(1)/func.sdc $(views_$(1))
define partition_route
$(call stage,$(1),4_cts.odb,$(BUILD)/$(1)/3_place.odb $(call clock_stage,$(1)) flow/lib/clock.tcl,$(OPENROAD) flow/lib/clock.tcl)
$(call stage,$(1),5_1_grt.odb,$(BUILD)/$(1)/4_cts.odb $(call clock_stage,$(1)) flow/lib/global_route.tcl $(wildcard flow/$(1)/global_route.tcl),$(OPENROAD) flow/lib/global_route.tcl)
endef
$(foreach l,$(LEVELS),$(eval $(call partition_route,$(l))))

.PHONY: cts global-route
cts: $(foreach l,$(LEVELS),$(BUILD)/$(l)/4_cts.odb)
global-route: $(foreach l,$(LEVELS),$(BUILD)/$(l)/5_1_grt.odb)

# Detailed route, fill and the final database of every level
route_stage = $(common) flow/lib/report.tcl flow/$(1)/setup.tcl flow/$(1)/func.sdc $(views_$(1))
# A level listed in ECO_LEVELS gets two rounds of timing ECO on its routed
# database, on extracted parasitics, ahead of the fill. The second round
# repairs what the first one's routing left, or passes its input through.
ECO_LEVELS := cma_top $(grade_eco_levels)
eco_inputs = $(call route_stage,$(1)) $(wildcard flow/$(1)/eco.tcl) flow/lib/layout.tcl flow/lib/names.tcl flow/lib/eco.tcl flow/lib/eco_timing.tcl \
    flow/lib/eco_route.tcl flow/lib/extract.tcl
routed = $(if $(filter $(1),$(ECO_LEVELS)),5_4_eco.odb,5_2_route.odb)
define partition_finish
$(call stage,$(1),5_2_route.odb,$(BUILD)/$(1)/5_1_grt.odb $(call route_stage,$(1)) flow/lib/detail_route.tcl,$(OPENROAD) flow/lib/detail_route.tcl)
$(call stage,$(1),5_3_eco.odb,$(BUILD)/$(1)/5_2_route.odb $(call eco_inputs,$(1)),env ECO_INPUT=5_2_route.odb ECO_OUTPUT=5_3_eco.odb $(OPENROAD) flow/lib/eco.tcl)
$(call stage,$(1),5_4_eco.odb,$(BUILD)/$(1)/5_3_eco.odb $(call eco_inputs,$(1)),env ECO_INPUT=5_3_eco.odb ECO_OUTPUT=5_4_eco.odb $(OPENROAD) flow/lib/eco.tcl)
$(call stage,$(1),6_final.odb,$(BUILD)/$(1)/$(call routed,$(1)) $(call route_stage,$(1)) flow/lib/clock_report.tcl flow/lib/clock_slew.tcl flow/lib/names.tcl flow/lib/finish.tcl,\
    env ROUTED_ODB=$(call routed,$(1)) $(OPENROAD) flow/lib/finish.tcl)
endef
$(foreach l,$(LEVELS),$(eval $(call partition_finish,$(l))))

.PHONY: detail-route finish
detail-route: $(foreach l,$(LEVELS),$(BUILD)/$(l)/5_2_route.odb)
finish: $(foreach l,$(LEVELS),$(BUILD)/$(l)/6_final.odb)

# GDS of every level. The top's takes the partitions' GDS.
macros_cma_lane := fakeram_256x64
macros_cma_update := fakeram7_64x28
partitions_cma_top := $(PARTITIONS)
define level_gds
$(call stage,$(1),6_final.gds,$(BUILD)/$(1)/6_final.odb flow/lib/stream.sh $(foreach p,$(partitions_$(1)),$(BUILD)/$(p)/6_final.gds $(BUILD)/$(p)/$(p).lef),\
    env MACROS='$(macros_$(1))' PARTITIONS='$(partitions_$(1))' PYTHON_EXE=$(PYTHON_EXE) flow/lib/stream.sh)
endef
$(foreach l,$(LEVELS),$(eval $(call level_gds,$(l))))

.PHONY: gds
gds: $(foreach l,$(LEVELS),$(BUILD)/$(l)/6_final.gds)

# Bump feed points of the top for sign-off's drop analysis, from its grid
ifeq ($(GRADE),)
signoff/cma_top.bumps.toml: $(BUILD)/cma_top/2_floorplan.odb scripts/bump_sources.tcl
	BUMP_ODB=$< BUMP_TOML=$@ $(OPENROAD) scripts/bump_sources.tcl
endif

# Every level to GDS from a clean checkout, then the sign-off command at
# every level and the project's own checks. Each check starts as soon as
# its inputs are built (make -j), so the partitions are signed off while
# the top is built; scripts/make_signoff.sh counts the results.
so := $(BUILD)/make_signoff
so_step = THREADS=$(THREADS) bash scripts/make_signoff.sh $(1)
partition_build = $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/$(1).lef $(foreach c,ss tt ff,$(BUILD)/$(1)/$(1)_$(c).lib)
signoff_runs := $(foreach l,$(LEVELS),$(so)/signoff_$(l).status)
flat_steps := $(foreach m,func shift,$(foreach c,SS FF,$(so)/flat_$(m)_$(c).status))
slew_steps := $(foreach l,$(LEVELS),$(foreach c,SS TT FF,$(foreach m,func shift,$(so)/clock_slew_$(l)_$(m)_$(c).status)))
layout_steps := $(foreach l,$(LEVELS),$(so)/scan_$(l).status $(so)/floorplan_$(l).status $(so)/slvt_$(l).status)
rtl_steps := $(so)/four_state.status $(so)/tap_latency.status

$(so)/signoff_cma_lane.status: $(call partition_build,cma_lane) FORCE
	@$(call so_step,signoff_cma_lane)
$(so)/signoff_cma_update.status: $(call partition_build,cma_update) FORCE
	@$(call so_step,signoff_cma_update)
$(so)/signoff_cma_top.status: $(BUILD)/cma_top/6_final.gds signoff/cma_top.bumps.toml \
    $(so)/signoff_cma_lane.status $(so)/signoff_cma_update.status FORCE
	@SIGNOFF_THREADS=$(SIGNOFF_THREADS_TOP) $(call so_step,signoff_cma_top)
$(flat_steps): $(signoff_runs) FORCE
	@$(call so_step,$(basename $(notdir $@)))
$(foreach l,$(LEVELS),$(eval $(filter $(so)/clock_slew_$(l)_%,$(slew_steps)): $(so)/signoff_$(l).status FORCE ; @$$(call so_step,$$(basename $$(notdir $$@)))))
$(foreach l,$(LEVELS),$(eval $(filter %_$(l).status,$(layout_steps)): $(BUILD)/$(l)/6_final.gds FORCE ; @$$(call so_step,$$(basename $$(notdir $$@)))))
$(so)/scan_cma_top.status: $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/6_final.gds)
$(rtl_steps): FORCE
	@$(call so_step,$(basename $(notdir $@)))
# The faulty inputs that the project's checks must fail are run on
# release 1.0.1's layouts; a grade runs only its own.
negative_steps := $(if $(GRADE),$(grade_negative_steps),$(so)/check_negatives.status $(so)/clock_slew_negatives.status $(so)/flat_negatives.status)
$(so)/check_negatives.status: $(foreach l,$(LEVELS),$(BUILD)/$(l)/6_final.gds) FORCE
	@$(call so_step,check_negatives)

$(so)/clock_slew_negatives.status: $(so)/signoff_cma_update.status FORCE
	@$(call so_step,clock_slew_negatives)
$(so)/flat_negatives.status: $(signoff_runs) FORCE
	@$(call so_step,flat_negatives)

# Only the partitions' sign-off runs go beside the top's build: the other
# checks wait for the top's GDS, so that they never hold make's job slots
# while the top waits.
$(flat_steps) $(slew_steps) $(layout_steps) $(rtl_steps) $(negative_steps): | $(BUILD)/cma_top/6_final.gds

signoff: gds views $(signoff_runs) $(flat_steps) $(slew_steps) $(layout_steps) $(rtl_steps) $(negative_steps)
	@bash scripts/make_signoff.sh

# Pin order and port budgets of each partition, from its final database
# and the constraints of both modes, and the faulty inputs that must fail
.PHONY: pin-budgets pin-budgets-negative
pin-budgets: $(foreach p,$(PARTITIONS),doc/pins/$(p)$(grade_tag).csv)

doc/pins/%$(grade_tag).csv: $(BUILD)/%/6_final.odb flow/%/func.sdc flow/%/shift.sdc flow/%/setup.tcl $(common) scripts/pin_budgets.tcl
	PIN_LEVEL=$* PIN_CSV=$@ $(OPENROAD) scripts/pin_budgets.tcl

pin-budgets-negative: $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/6_final.odb)
	tests/cases/pin_budgets/run.sh $(BUILD)

# The late change: the frozen sources with both patches in build/eco/src,
# and the model and bench run there
.PHONY: eco
eco:
	bash eco/apply.sh $(BUILD)/eco/src
	THREADS=$(THREADS) bash eco/bench.sh $(BUILD)/eco/src $(BUILD)/eco/bench

include flow/views.mk

# Proofs that the surviving mutants of the sign-off draw are equivalent,
# each with a control that must fail
.PHONY: mutant-proofs
mutant-proofs:
	python3 tests/mutants/mutant_proof.py

ifeq ($(GRADE),)
include flow/eco.mk
endif
include flow/grade.mk
