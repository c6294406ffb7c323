# ==============================================================================
# ci.mk    Checks run at every landing
# ==============================================================================

SIGNOFF_CONFIG = signoff/ishizuchi_ct.toml
SIGNOFF_CORES ?= 8
PLACED_ODB     = $(RESULTS)/3_3_place_gp.odb

.PHONY: ci ci-model ci-signoff ci-early ci-floorplan

ci: ci-model ci-signoff ci-place ci-early ci-floorplan check-antenna-selftest check-docs

# Reference model
ci-model:
	python3 -m pytest -q tests/model

# Sources, bench and mutants
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_CORES) --out build/signoff-ci

# Constraints in every mode and corner, on the placed database
ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) \
	    -j $(SIGNOFF_CORES) --out build/signoff-ci-early

# Floorplan and scan targets
ci-floorplan: ci-place
	$(call orfs_run,flow/scripts/check_floorplan.tcl,check_floorplan)

# Floorplan and scan targets on the final layout
.PHONY: ci-floorplan-final
ci-floorplan-final: $(SIGNED_STAGE)
	$(call orfs_run,flow/scripts/check_floorplan.tcl,check_floorplan_final) CHECK_ODB=$(abspath $(SIGNED))/6_final.odb
