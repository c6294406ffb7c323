==================================================
Runs 006 and 007: make signoff from clean clones
==================================================

Both runs started ``make signoff NUM_CORES=8`` in a fresh clone of main
with an empty build folder. Figures below name the tool that gave them:
the flow's own stage summaries (slow and fast corners loaded in one
session), and OpenSTA sessions with one corner alone, the committed mode
SDC and the flow's extraction, as sign-off times them.

Run 006: the setup margin is cleared at placement
=================================================

Commit 71e1dab. The run stopped in the placement stage, in the setup repair
that runs before legalization:

.. code-block:: text

   source flow/place_repair.tcl
   Error: resize.tcl, 39 can't read "::env(SETUP_SLACK_MARGIN)": no such variable

The flow clears every variable that its variable list gives to other stages
only; SETUP_SLACK_MARGIN belongs to the floorplan, clock tree and global
route stages. Run 005 had placed with the hook of an earlier commit, so the
miss showed only now. Fix (fd740c2): the hook reads PLACE_SETUP_MARGIN, which
flow/backend.mk sets to the same 0.4 ns.

Run 007: routed, and the wall of a state RAM
============================================

Commit fd740c2. The run reached a routed and extracted database with GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow setup WNS, slow (ns)
     - Slow corner alone, mode_a (ns)
     - Other
   * - placement, after setup repair
     - +0.322 (ideal clocks, 2 endpoints under the 0.4 margin)
     - -
     - repair started from -4.459 ns
   * - clock tree
     - +0.403
     - setup +0.064, hold +0.036; mode_b setup +0.400
     - shift, fast corner: hold -0.045 ns on link_data outputs
   * - global route
     - -0.414
     - -
     - no overflow on any layer; utilization 58.2%
   * - detailed route
     - -
     - setup -2.552 (TNS -48.2), mode_b -0.279; hold -0.226 slow, -0.209 fast
     - 0 router violations

Own clock tree check on the routed database (flow extraction), mode_a:

.. code-block:: text

   core mode_a slow core_clk from clk_800  sinks 6653 (macro pins 12)  insertion 2.926 ns (max 2.700)  skew 1.051 ns (max 0.600)  FAIL
       latest   2.926  u_lane_0.u_state_update_y.ram_state[13]$_DFF_PN0_/CLK
       earliest 1.875  u_config_regs.shadow_first_channel[294]$_DFFE_PN0P_/CLK
   link mode_a slow link_clk from link_clk sinks  158 (macro pins  0)  insertion 1.119 ns (max 2.700)  skew 0.083 ns (max 0.600)  PASS
   core mode_a fast core_clk from clk_800  sinks 6653 (macro pins 12)  insertion 1.598 ns (max 2.700)  skew 0.674 ns (max 0.600)  FAIL

After the tree, with placement parasitics and clock wires estimated on
Metal4 as the flow estimates them, the same check read 2.459 ns and 0.443
ns; with the platform's clock wire estimate it read 3.187 ns and 0.696 ns.

Shift mode's link outputs
-------------------------

In shift mode the link outputs count from scan_clk's mean arrival, which
the 6,653 core-tree registers set, while the 158 link-tree registers that
drive the outputs are clocked about 1 ns earlier. The flow timed the link
outputs against link_clk only, so hold repair never saw them:

.. code-block:: text

   min_delay/hold group scan_clk (shift, fast corner, after the tree)
   link_data[9] (output)                   0.97    0.92   -0.05 (VIOLATED)

Fix (7a686c7): the flow SDC gives the link outputs shift mode's budget
against scan_clk as well, and the same session on the flow SDC then shows
the miss.

Setup after routing
-------------------

The worst mode_a paths end in the pol Y power registers of lane 1:

.. code-block:: text

   Startpoint: u_lane_1.u_state_update_y.select_ram[0]   Endpoint: u_lane_1.u_state_update_y.power_high_3[6]
   Fanout  Cap     Slew    Delay    Time
                                    2.484  clock network delay (propagated)
      1    0.186   3.283   2.593    5.989 v _141150_/Y (sg13g2_nand4_1)
      4    0.167   0.246   0.819    6.808 v wire9899/X (sg13g2_buf_8)
      ...
      1    0.283   3.617   2.702   12.925 ^ _142741_/X (sg13g2_xor2_1)
                                   13.091  data arrival time
                                   10.539  data required time
                                   -2.552  slack (VIOLATED)

Two nets of that path carry 0.19 and 0.28 pF. The nand4 sits at (185, 548)
um, in the band above the lane 1 pol Y RAM, and its loads at (152-180,
313-340) um in the lane 1 gap below it; the repair buffer wire9899 was put
at (723, 442) um, past the RAM's east end, where the global route goes
round. The RAM spans x = 10 to 713 um, blocks Metal1 to Metal4, and Metal5
runs east-west, so a net between the band and the gap runs round the RAM's
end: up to 1.1 mm for two cells 200 um apart. The flow's final report draws
the path (runs/007_worst_path.png, written by the flow's final report and scaled to
1000 px with ImageMagick).

The placer times wires by their bounding box and does not see the detour.
Flops of each polarization on the side of their RAM away from its pins:

.. list-table::
   :header-rows: 1

   * - Update
     - Pin side
     - Flops on the far side
   * - lane 0 pol X
     - lane 0 gap
     - 127 (real_cross, real_diagonal, imaginary_*, sample_*, target_3, shift_2)
   * - lane 0 pol Y
     - band
     - 0
   * - lane 1 pol X
     - lane 1 gap
     - 18
   * - lane 1 pol Y
     - band
     - 44 (sample_fraction, sample_shifted, power_3, two others)

The floorplan check's macro orientation item passes, since it judges where
each RAM's logic lies on the whole. The next step is a placement that keeps
each polarization's registers on its RAM's pin side (an inclusive region
per polarization, judged at placement first).

ECO round on run 007
--------------------

The ECO (flow/eco.tcl) read the flow's extraction at both corners. Its
setup repair only resized: with extracted parasitics the resizer builds no
buffer tree (``RSZ-0075 makeBufferedNet failed``, on the detour nets among
others). Slow or fast corner alone, the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Routed
     - After the ECO
   * - setup mode_a, slow
     - -2.552 ns (TNS -48.2)
     - -2.257 ns (TNS -17.5)
   * - setup mode_b, slow
     - -0.279 ns
     - +0.017 ns
   * - hold mode_a, slow / fast
     - -0.226 / -0.209 ns (state RAM B_DIN pins)
     - +0.028 / -0.147 ns (u_input_stage.beat_data from bf_data)
   * - hold shift, slow / fast
     - -0.226 / -0.209 ns
     - -0.112 / -0.166 ns (link_data outputs, fixed in the flow SDC of
       7a686c7, and beat_data)

The round then ran a second time: ``make signoff`` calls make again for the
sign-off run and for the own checks, each with the phony eco target as a
prerequisite, and each repeated the 45-minute round. Run 007 was stopped
there. Fix (5c0dd94): the round runs only when the content of its source
database, its script or its margins changes.

Placement experiment: one region per polarization
-------------------------------------------------

On run 008's floorplan, a hook after the scan stitch (kept out of the
repository, since it failed) put each lane's pol X update registers (326
each) in an inclusive region over its lane gap, and all pol Y update
registers (612) in one over the band. The global placer refused it:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       3536969.587 um^2
   [INFO GPL-0019] Utilization:                   135.923 %
   [ERROR GPL-0301] Utilization 135.923 % exceeds 100%.

The placer takes every region's area away from the cells outside it,
whatever the region's type, so a region must hold all the cells that belong
there: each polarization's logic cone as well as its registers, found from
the netlist since synthesis flattens the logic's names. That is the next
step; it was not tried in this session.
