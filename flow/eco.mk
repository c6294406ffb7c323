# ==============================================================================
# eco.mk    ECO on the routed database, as its own variant
# ==============================================================================

# A later round starts from an earlier one: ECO_SOURCE_VARIANT=eco ECO_VARIANT=eco2
ECO_SOURCE_VARIANT ?= base
ECO_VARIANT        ?= eco

ECO_SOURCE  = $(WORK)/results/$(PLATFORM)/$(DESIGN)/$(ECO_SOURCE_VARIANT)
ECO_RESULTS = $(WORK)/results/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)

# Parasitics per corner, extracted from the source as sign-off extracts them
# (flow/scripts/extract_corners.tcl). The flow's own 6_final.spef has the
# estimates' via resistance and nominal capacitance, against which a bank
# output read 58.6 fF where sign-off read 65.5 fF (run 013).
ECO_SPEF_DIR  = $(ECO_RESULTS)/corners
ECO_SPEF_SLOW ?= $(ECO_SPEF_DIR)/$(DESIGN)_slow_1p08V_125C.spef
ECO_SPEF_FAST ?= $(ECO_SPEF_DIR)/$(DESIGN)_fast_1p32V_m40C.spef

# Repair margins on Liberty's slew and capacitance limits, in percent
ECO_SLEW_MARGIN ?= 40
ECO_CAP_MARGIN  ?= 20

# A net whose driver's slew at the slow corner is over ECO_DRIVE_SLEW (ns)
# gets an ECO_DRIVE_CELL beside its driver. Run 008's routed layout had 424
# such nets over 0.8 ns, 265 over 1.0 and 42 over Liberty's 2.5.
ECO_DRIVE_CELL ?= sg13g2_buf_8
ECO_DRIVE_SLEW ?= 0.8

# The same buffer goes on each SRAM net whose SRAM input slew is over
# ECO_MACRO_SLEW (ns) or whose SRAM output load is over ECO_MACRO_CAP (pF) at
# the slow corner: the macros' own limits, 0.595 ns and 64 fF, less 25%
ECO_MACRO_SLEW ?= 0.45
ECO_MACRO_CAP  ?= 0.048

# At most this many rounds of antenna repair and detailed routing
ECO_ANTENNA_ROUNDS ?= 4

# Mend rounds after the last routing (flow/eco_mend.tcl): at most
# ECO_MEND_ROUNDS rounds of a delay cell on each hold endpoint under
# ECO_MEND_HOLD (ns) at the slow or fast corner, and a strong buffer on each
# SRAM net over ECO_MACRO_SLEW or ECO_MACRO_CAP, and resized cells on each
# setup path under ECO_MEND_SETUP (ns), each timed on an extraction of the
# routing before it. A last check reports what is left. The hold margin is
# half the flow's: the extraction is sign-off's, and the typical corner,
# which the round does not time, read hold 0.03 ns better than the fast one
# in run 016.
ECO_MEND_ROUNDS ?= 3
ECO_MEND_HOLD   ?= 0.03
ECO_MEND_SETUP  ?= 0.02

# Core tree balance: a ECO_TREE_CELL at the input of each highest branch whose
# sinks all arrive over ECO_TREE_TARGET (ns) before the latest, for at most
# ECO_TREE_ROUNDS rounds, below the tree's root buffer ECO_TREE_ROOT
ECO_TREE_ROOT   ?= clock_tree_root_1
ECO_TREE_CELL   ?= sg13g2_buf_4
ECO_TREE_TARGET ?= 0.45
ECO_TREE_ROUNDS ?= 4

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) \
           FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: eco eco-round eco-main

# The ECO's source is the routed base; a later round names its own source
ECO_PREREQUISITE = $(if $(filter base,$(ECO_SOURCE_VARIANT)),final,)

# The round's inputs by content: the source database, the ECO script, the
# margins and the slow-net buffer. Sign-off, views and own checks each name
# eco as a prerequisite, in makes of their own, so the round runs again only
# when these change.
ECO_STAMP = $(ECO_RESULTS)/eco_inputs.txt

# The last mend round's verdict
ECO_MEND_DONE = $(ECO_RESULTS)/eco_mend.txt

eco: $(ECO_PREREQUISITE)
	@mkdir -p $(ECO_RESULTS)
	@inputs="$$(cat $(ECO_SOURCE)/6_final.odb flow/eco.tcl flow/eco_common.tcl flow/eco_mend.tcl flow/diodes.tcl flow/scripts/extract_corners.tcl flow/eco.mk | sha1sum | cut -c1-40) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_DRIVE_CELL) $(ECO_DRIVE_SLEW) $(ECO_MACRO_SLEW) $(ECO_MACRO_CAP) $(ECO_ANTENNA_ROUNDS) $(ECO_TREE_ROOT) $(ECO_TREE_CELL) $(ECO_TREE_TARGET) $(ECO_TREE_ROUNDS) $(ECO_MEND_ROUNDS) $(ECO_MEND_HOLD) $(ECO_MEND_SETUP)"; \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_STAMP) 2>/dev/null)" = "$$inputs" ]; then \
	  echo "eco: $(ECO_RESULTS) is up to date with its inputs"; \
	else \
	  rm -f $(ECO_STAMP); \
	  $(MAKE) --no-print-directory eco-round || exit 1; \
	  echo "$$inputs" > $(ECO_STAMP); \
	fi

# The main round: the routed database, its constraints and parasitics seed
# the variant, and the source variant stays as routed
eco-main:
	mkdir -p $(ECO_RESULTS)
	for file in 6_final.odb 6_final.sdc 6_final.spef; do \
	  cp $(ECO_SOURCE)/$$file $(ECO_RESULTS)/$$file || exit 1; \
	done
	mkdir -p $(ECO_SPEF_DIR)
	$(ECO_ORFS) run RUN_SCRIPT=flow/scripts/extract_corners.tcl RUN_LOG_NAME_STEM=6_eco_extract \
	  SPEF_RULES=$(SPEF_RULES) SPEF_DIR=$(abspath $(ECO_SPEF_DIR))
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_DRIVE_CELL=$(ECO_DRIVE_CELL) ECO_DRIVE_SLEW=$(ECO_DRIVE_SLEW) \
	  ECO_MACRO_SLEW=$(ECO_MACRO_SLEW) ECO_MACRO_CAP=$(ECO_MACRO_CAP) \
	  ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  ECO_TREE_ROOT=$(ECO_TREE_ROOT) ECO_TREE_CELL=$(ECO_TREE_CELL) \
	  ECO_TREE_TARGET=$(ECO_TREE_TARGET) ECO_TREE_ROUNDS=$(ECO_TREE_ROUNDS)
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_eco_main.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_eco_main.sdc

# The main round's inputs by content, so that a change to the mend rounds
# alone starts from the main round's result
ECO_MAIN_STAMP  = $(ECO_RESULTS)/eco_main_inputs.txt
ECO_MAIN_INPUTS = $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_DRIVE_CELL) $(ECO_DRIVE_SLEW) \
                  $(ECO_MACRO_SLEW) $(ECO_MACRO_CAP) $(ECO_ANTENNA_ROUNDS) \
                  $(ECO_TREE_ROOT) $(ECO_TREE_CELL) $(ECO_TREE_TARGET) $(ECO_TREE_ROUNDS)

# The main round, then the mend rounds on its result. The final report and
# the GDS then run as for the base.
eco-round:
	mkdir -p $(ECO_RESULTS)
	@main="$$(cat $(ECO_SOURCE)/6_final.odb flow/eco.tcl flow/eco_common.tcl flow/diodes.tcl flow/scripts/extract_corners.tcl | sha1sum | cut -c1-40) $(ECO_MAIN_INPUTS)"; \
	if [ -f $(ECO_RESULTS)/6_eco_main.odb ] && [ "$$(cat $(ECO_MAIN_STAMP) 2>/dev/null)" = "$$main" ]; then \
	  echo "eco-round: the main round's result is up to date with its inputs"; \
	else \
	  rm -f $(ECO_MAIN_STAMP); \
	  $(MAKE) --no-print-directory eco-main || exit 1; \
	  echo "$$main" > $(ECO_MAIN_STAMP); \
	fi
	cp $(ECO_RESULTS)/6_eco_main.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_eco_main.sdc $(ECO_RESULTS)/6_1_fill.sdc
	rm -f $(ECO_MEND_DONE)
	for round in $$(seq 0 $(ECO_MEND_ROUNDS)); do \
	  mkdir -p $(ECO_SPEF_DIR)/mend_$$round; \
	  $(ECO_ORFS) run RUN_SCRIPT=flow/scripts/extract_corners.tcl RUN_LOG_NAME_STEM=6_eco_mend_extract_$$round \
	    SPEF_RULES=$(SPEF_RULES) SPEF_DIR=$(abspath $(ECO_SPEF_DIR))/mend_$$round \
	    EXTRACT_ODB=$(abspath $(ECO_RESULTS))/6_1_fill.odb || exit 1; \
	  $(ECO_ORFS) run RUN_SCRIPT=flow/eco_mend.tcl RUN_LOG_NAME_STEM=6_eco_mend_$$round \
	    ECO_MEND_ROUND=$$round ECO_MEND_ROUNDS=$(ECO_MEND_ROUNDS) ECO_MEND_HOLD=$(ECO_MEND_HOLD) ECO_MEND_SETUP=$(ECO_MEND_SETUP) \
	    ECO_MEND_SPEF_SLOW=$(abspath $(ECO_SPEF_DIR))/mend_$$round/$(DESIGN)_slow_1p08V_125C.spef \
	    ECO_MEND_SPEF_FAST=$(abspath $(ECO_SPEF_DIR))/mend_$$round/$(DESIGN)_fast_1p32V_m40C.spef \
	    ECO_MEND_DONE=$(abspath $(ECO_MEND_DONE)) \
	    ECO_DRIVE_CELL=$(ECO_DRIVE_CELL) ECO_DRIVE_SLEW=$(ECO_DRIVE_SLEW) \
	    ECO_MACRO_SLEW=$(ECO_MACRO_SLEW) ECO_MACRO_CAP=$(ECO_MACRO_CAP) \
	    ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) || exit 1; \
	  if [ -f $(ECO_MEND_DONE) ]; then cat $(ECO_MEND_DONE); break; fi; \
	done
	test -f $(ECO_MEND_DONE)
	$(ECO_ORFS) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-gds
