=======================================================
Run 009: make signoff of one unmodified commit, ac2ff79
=======================================================

Commit ac2ff79, ``make signoff NUM_CORES=8`` in a fresh clone with an empty
build folder, nothing changed in the clone while it ran: synthesis to GDS,
one ECO round, the hand-off views (slow, typical and fast Liberty), the
whole ``signoff run`` and the own checks. It started at 18:49 and ended at
22:53 (4 h 4 min), beside the experiments of run 010 and, from 20:18, run
011.

Its flow inputs are those of run 008, and every figure below equals run
008's: the flow repeats exactly at a fixed thread count. Run 008 had two
fixes brought in while it ran; this run is the make signoff of one commit
from start to end.

.. code-block:: text

   SIGNOFF OPEN ishizuchi_ct (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every miss is covered by a pending row of that commit (run 008's rows),
hence OPEN rather than FAIL; the record group was not applicable in the
clone. Open items, all at run 008's figures:

.. code-block:: text

   slack       setup/mode_a/slow  -2.3919 ns, lane 1 pol Y write_data[3] to power_high_3[6]; 23 of 14111 endpoints
               setup/mode_b/slow  -0.11849 ns, the same path; 3 endpoints
               hold mode_a/mode_b fast -0.097288, typical -0.054281 ns; shift slow -0.001773, typical -0.077501, fast -0.11196 ns
                                  (bf_data[79] to u_input_stage.beat_data[79]; 3 endpoints)
   electrical  slew 89 pins over at the slow corner (worst _167216_/B 4.421 ns, at most 2.507), 3 at typical
               capacitance 16 pins over at the slow corner (worst _140961_/Y 360.8 fF, at most 300), 2 at typical
               fanout clk_640 9, clk_800 9 (at most 8)
               port_buffers: clk_640, clk_800, scan_clk meet logic with no buffer or pad between
   clocks      tree: clk_640, clk_800 drive 8 registers with no tree between
               port_skew slow 0.71493 ns, typical 0.52471 ns (at most 0.5), u_input_stage.beat_data[74]
               clock pin slew at typical 333.27 ps (at most 150), u_lane_1.u_state_update_y.ram_state[7]; 18 of 6815 pins
   antenna     clock_tree_gated_620_clock on Metal3, ratio 532.16 (at most 200)

The port_buffers item was open in run 008 too, under the same pending row;
run 008's record did not name it. It is now listed in signoff/pending.

Own checks (``make own-checks`` in the run):

.. code-block:: text

   switch: 19 passed, 0 failed
   fourstate: 2 passed, 0 failed
   scan: 11 passed, 0 failed, 289 s        (8 chains: 152 on the link tree, 947 or 948 on the core tree)
   check_tm2_spacing: 0 gaps under 5.0 um beside a line wider than 5.0 um over more than 50.0 um  PASS
   FLOORPLAN CHECK PASSED                   (start 52.9%, placed 58.4%)
   core mode_a slow  insertion 2.929 ns (max 2.700)  skew 1.057 ns (max 0.600)  FAIL
   core mode_a fast  insertion 1.599 ns              skew 0.676 ns              FAIL
   link mode_a slow  insertion 1.120 ns              skew 0.085 ns              PASS
   check-clock-tree: 6 of 6 runs failed

The fixes for these misses are the subject of runs 010 and 011.
