=======================================================
Run 020: make signoff of 84ac716, signed off, tree open
=======================================================

``make signoff NUM_CORES=8`` of commit 84ac716 in a clean clone beside the
lock, with an empty build folder and nothing changed in the clone while it
ran (14:35 to 17:16). ``signoff run --release`` ran on the same build from
a second clone of 84ac716 with its own --out (15:56 to 16:12).

The commit adds the mend rounds' electrical bar and the scan fault copy's
escaped names to run 019's design (the run 019 record, section 2). Its
base flow is run 019's, stage for stage, and its ECO repeats the run 019
mend trial: mend check 0 lists the same 11 nets (load_slew9981/X among
them) and 22 hold endpoints, check 2 finds nothing to mend, and every
sign-off figure equals the trial's.

.. code-block:: text

   release run:       SIGNOFF PASS ishizuchi_ct: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff run:  SIGNOFF PASS ishizuchi_ct: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.12867 hold_slack_ns=0.03077 power_mw=67.899 synth_cells=1.0219e+05
            cell_area_um2=1.0033e+06 excepted_endpoints=12466
   scan: 11 passed, 0 failed                 (broken chain caught by the trace and the simulation)
   switch: 19 passed; fourstate: 2 passed; check_tm2_spacing PASS; check_floorplan PASS
   check-handoff-sdc: 0 of 9 runs failed; check-timing-views: 0 of 6 runs failed; LEF CHECK PASSED
   switch-netlist slow and fast: 4 passed, 16 failed each (the pending phase)
   check-clock-tree: 2 of 6 runs failed
     core mode_a slow  insertion 2.739 ns (max 2.700)  skew 0.461 ns  FAIL
     core mode_b slow  insertion 2.707 ns (max 2.700)  skew 0.461 ns  FAIL

Sign-off passes, but the core tree keeps run 019's latest sink and misses
the specification's insertion limit at the slow corner, so this run is not
the release. Run 021 (2f6e693) adds the tree's new cut and is release 1.2.
