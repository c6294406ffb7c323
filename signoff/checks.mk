# ==============================================================================
# checks.mk    Own simulations, models and the full sign-off run
# ==============================================================================

.PHONY: model switch-sim switch-sim-netlist fourstate-sim scan-sim signoff signoff-run own-checks

# Murphi models, outside CI
model:
	model/murphi/run_models.sh

# Rate switch at 100 fs resolution
switch-sim:
	tests/switch/run.sh

# Rate switch on the final netlist with the routed layout's delays, at the
# slow and the fast corner. The SPEFs are those of the sign-off run.
switch-sim-netlist: $(SIGNED_STAGE)
	status=0; \
	for corner in slow fast; do \
	  tests/switch/run_netlist.sh $$corner $(SIGNED) || status=1; \
	done; \
	exit $$status

# Power of the final layout on the workload in one rate mode (POWER_MODE),
# from a simulation of its netlist and sign-off's typical extraction. This is
# how mode_b's power is measured, since sign-off's power check runs mode_a.
POWER_MODE ?= mode_b
.PHONY: power
power: $(SIGNED_STAGE)
	tests/power/run.sh $(POWER_MODE) $(SIGNED)/6_final.odb build/signoff/parasitics/typ_1p20V_25C.spef

# Four-state simulation of the reset
fourstate-sim:
	tests/fourstate/run.sh

# Scan shift through every chain of the final netlist
scan-sim: $(SIGNED_STAGE)
	tests/scan/run.sh $(SIGNED)/6_final.odb

# Every check the signoff command makes
signoff-run: $(SIGNED_STAGE)
	signoff run signoff/ishizuchi_ct.toml -D variant=$(SIGNOFF_VARIANT) --record --out build/signoff

# The project's own checks: those that read the layout alone, and those that
# read sign-off's parasitics and so follow its run
.PHONY: own-checks-layout own-checks-parasitics
own-checks-layout: $(SIGNED_STAGE)
	status=0; \
	$(MAKE) --no-print-directory switch-sim || status=1; \
	$(MAKE) --no-print-directory fourstate-sim || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory check-tm2 || status=1; \
	$(MAKE) --no-print-directory check-antenna-gds || status=1; \
	$(MAKE) --no-print-directory ci-floorplan-final || status=1; \
	exit $$status

own-checks-parasitics: $(SIGNED_STAGE)
	status=0; \
	$(MAKE) --no-print-directory switch-sim-netlist || status=1; \
	$(MAKE) --no-print-directory check-clock-tree || status=1; \
	exit $$status

own-checks: $(SIGNED_STAGE)
	status=0; \
	$(MAKE) --no-print-directory own-checks-layout || status=1; \
	$(MAKE) --no-print-directory own-checks-parasitics || status=1; \
	exit $$status

# From a clean checkout: the flow to GDS, the views, signoff and own checks.
# The layout's own checks run beside the sign-off run, as they are single
# threaded and share no file with it. The layout is built by then, so the two
# makes are given no stage to check, which keeps them from rebuilding one
# file at the same time. The SDC views, the clock tree check and the netlist
# rate switch take sign-off's parasitics, so they follow its run.
signoff: $(SIGNED_STAGE) gds lef liberty netlist spef
	status=0; \
	$(MAKE) --no-print-directory -j 2 -k SIGNED_STAGE= signoff-run own-checks-layout || status=1; \
	$(MAKE) --no-print-directory sdc check-handoff-sdc || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory own-checks-parasitics || status=1; \
	exit $$status
