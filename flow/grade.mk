# Speed grades, included at the end of the Makefile
#
# The 1.2 GHz grade builds and is signed off in build/1200/root, which
# flow/grade_tree.sh lays out: there rtl, tb, model, tests and sim are the
# released sources with the late change's patches, flow/LEVEL holds the
# grade's own files (flow/1200/LEVEL) over the released ones, and build is
# the grade's own build folder. This Makefile runs in that tree with
# GRADE=1200, so every stage and check is the released one, on the grade's
# sources and settings, and nothing of release 1.0.1's build is touched.
#
#   make grade-1200            every level to GDS, sign-off and own checks
#   make grade-1200-TARGET     any target of this Makefile in the grade's tree,
#                              grade-1200-build/FILE for a file of its build

ifeq ($(GRADE),)
grade_1200 := $(BUILD)/1200
.PHONY: grade-1200-tree grade-1200
grade-1200-tree:
	@bash flow/grade_tree.sh 1200 $(grade_1200)

grade-1200: grade-1200-tree
	@$(MAKE) --no-print-directory -C $(grade_1200)/root GRADE=1200 signoff

grade-1200-%: grade-1200-tree FORCE
	@$(MAKE) --no-print-directory -C $(grade_1200)/root GRADE=1200 $*

# a file of the grade's build (a pattern without a slash matches only the
# file's own name)
grade-1200-build/%: grade-1200-tree FORCE
	@$(MAKE) --no-print-directory -C $(grade_1200)/root GRADE=1200 build/$*
else
# the floorplan check's fixed-die mode, on a wrong outline
grade_negative_steps := $(so)/floorplan_negatives.status
$(so)/floorplan_negatives.status: $(BUILD)/cma_update/3_1_place_gp.odb FORCE
	@$(call so_step,floorplan_negatives)
endif
