==================================================
Run 015: make signoff of bd8a2db, stopped at views
==================================================

``make signoff NUM_CORES=8`` of commit bd8a2db in a clean clone beside the
lock, nothing changed while it ran (08:14 to 11:25). The commit carries,
since run 014, the SRAM inputs' hold step at global routing as well
(dd0a963), the ECO's core tree balance (0fb508e) with the flow's clock
routing layers (91a9923), and the ECO's per-corner parasitics with strong
buffers on SRAM nets (90d2044). The run was stopped while it wrote the
Liberty views, after its ECO, to give the machine to run 016, whose tree
stage had changed; it has no sign-off run and no own checks.

1 Flow
======

.. code-block:: text

   4_cts        delay cells at SRAM inputs: 277; RSZ-0032 Inserted 412 hold buffers
   5_1_grt      delay cells at SRAM inputs: 194; RSZ-0032 Inserted 75 hold buffers
                setup_wns_slow +0.324 ns, hold_wns_fast -0.046 ns
   5_2_route    3564 s (beside run 016), 0 violations
   6_eco        before the repairs, per-corner parasitics: worst slack max -3.13 / min -0.18
                core tree: 138 buffers on early branches, sinks from 2.555 to 3.193 ns
                (round 1: 2.328 to 3.255 ns)
                strong buffers on slow nets and SRAM nets: 483
                worst slack max 0.35 / min 0.06 after the repairs
                antenna: 66 nets, round 1 -> 3, round 2 -> 1, round 3 -> 0 ("antenna repair: 3 rounds")

2 Result
========

The ECO's own reading of the core tree's sinks at the slow corner ends at
3.193 ns, 0.124 ns later than in the ECO trial of 90d2044 on run 013's
layout (3.069 ns, which the clock tree check read as 2.686 ns of insertion).
Its tree stage has the same three leaves with sinks on both sides of a lane
wall as run 013's (clock_tree_9, 24 and 167, counted on its tree stage
database). Run 016 carries the leaf parting of 19ea9d2, has none, and reads
2.994 ns at the same point.
