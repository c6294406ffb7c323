# ==============================================================================
# own_checks.mk    Clock tree, TopMetal2 spacing and GDS antenna checks
# ==============================================================================

OWN_CHECK_DIR ?= build/owncheck

# ------------------------------------------------------------------------------
# Clock trees: one openroad session per mode and corner
# ------------------------------------------------------------------------------

# Parasitics per corner as sign-off extracted them, so that make signoff runs
# these after signoff-run
CLOCK_TREE_ODB       ?= $(SIGNED)/6_final.odb
CLOCK_TREE_SPEF_DIR  ?= build/signoff/parasitics
CLOCK_TREE_SPEF_slow ?= $(CLOCK_TREE_SPEF_DIR)/slow_1p08V_125C.spef
CLOCK_TREE_SPEF_fast ?= $(CLOCK_TREE_SPEF_DIR)/fast_1p32V_m40C.spef
CLOCK_TREE_SDC_DIR ?= constraints
CLOCK_TREE_MODES   ?= mode_a mode_b shift
CLOCK_TREE_CORNERS ?= slow fast

CLOCK_TREE_RUNS = $(foreach mode,$(CLOCK_TREE_MODES),$(foreach corner,$(CLOCK_TREE_CORNERS),$(mode).$(corner)))

.PHONY: check-clock-tree check-tm2

# Each run keeps its exit status, so that every run is done and listed
clock-tree-%:
	@mkdir -p $(OWN_CHECK_DIR)
	@CLOCK_TREE_MODE=$(word 1,$(subst ., ,$*)) \
	 CLOCK_TREE_CORNER=$(word 2,$(subst ., ,$*)) \
	 CLOCK_TREE_ODB=$(CLOCK_TREE_ODB) \
	 CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF_$(word 2,$(subst ., ,$*))) \
	 CLOCK_TREE_SDC=$(CLOCK_TREE_SDC_DIR)/$(word 1,$(subst ., ,$*)).sdc \
	 openroad -exit -no_init -threads 1 signoff/scripts/check_clock_tree.tcl \
	   > $(OWN_CHECK_DIR)/clock_tree_$*.log 2>&1; \
	 echo $$? > $(OWN_CHECK_DIR)/clock_tree_$*.status

check-clock-tree: $(addprefix clock-tree-,$(CLOCK_TREE_RUNS))
	@failed=0; \
	for run in $(CLOCK_TREE_RUNS); do \
	  log=$(OWN_CHECK_DIR)/clock_tree_$$run.log; \
	  grep '^check_clock_tree: ' $$log | grep -v 'parasitics from' || tail -n 3 $$log; \
	  test "$$(cat $(OWN_CHECK_DIR)/clock_tree_$$run.status)" = 0 || failed=$$((failed + 1)); \
	done; \
	echo "check-clock-tree: $$failed of $(words $(CLOCK_TREE_RUNS)) runs failed, logs in $(OWN_CHECK_DIR)"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# TopMetal2 spacing beside wide lines
# ------------------------------------------------------------------------------

TM2_GDS    ?= $(SIGNED)/6_final.gds
TM2_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-tm2:
	@mkdir -p $(OWN_CHECK_DIR)
	$(TM2_PYTHON) signoff/scripts/check_tm2_spacing.py $(TM2_GDS) $(OWN_CHECK_DIR)/tm2_spacing.txt

# ------------------------------------------------------------------------------
# Antenna ratios on the GDS
# ------------------------------------------------------------------------------

# The router's check_antennas knows an SRAM pin by its LEF figures alone.
# This check reads the merged GDS, with the metal, gates and drivers inside
# the macros, through a copy of the kit's antenna deck that counts a diode
# or driver only from the metal that joins it (signoff/scripts/antenna_gds.py).
# The copy is written in the build folder, and its three self-test layouts
# run first; CI runs the self-test alone.
ANTENNA_GDS     ?= $(SIGNED)/6_final.gds
ANTENNA_DIR     ?= $(OWN_CHECK_DIR)/antenna
ANTENNA_THREADS ?= 4

.PHONY: check-antenna-gds check-antenna-selftest

check-antenna-selftest:
	@mkdir -p $(ANTENNA_DIR)
	$(TM2_PYTHON) signoff/scripts/antenna_gds.py selftest $(ANTENNA_DIR)/antenna_strict.drc $(ANTENNA_DIR)/selftest

check-antenna-gds: check-antenna-selftest
	$(TM2_PYTHON) signoff/scripts/antenna_gds.py run $(ANTENNA_DIR)/antenna_strict.drc $(ANTENNA_GDS) \
	  $(DESIGN) $(ANTENNA_DIR) $(ANTENNA_THREADS)
