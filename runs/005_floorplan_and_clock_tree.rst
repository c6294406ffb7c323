=========================================================
Run 005: pol Y orientation, own core tree, setup margin
=========================================================

Run 005 took the RTL of commit 9b67495 (one-hot FIFO read select) through
placement with the floorplan of fa71f24, and through the clock tree stage
with that commit's tree and margins. It was stopped before routing, when the
RTL changes of 1b88eec, which its timing called for, landed. Figures below
are from the flow's reports and from OpenSTA sessions with the slow corner
alone, placement parasitics, and constraints/mode_a.sdc.

Placement
=========

With each pol Y RAM turned so that its pins face the band (R0 in lane 0, MX
in lane 1) and the lane gap cut from 400 to 240 um, the pol Y state updates
lie in the band, beside the input stage and the requantizers, and the pol X
updates fill the lane gaps. The floorplan check passes every item, macro
orientation included:

.. code-block:: text

   PASS  macro orientation  8 macros, R0 or MX with the pin edge toward their logic; misses: 0
   PASS  scan chains        8 of 8 stitched (flow setting 8), 6756 of 6756 scan registers on them; misses: 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002 (plan orientation)
     - Run 005
   * - utilization
     - 57.1%
     - 57.1%
   * - WNS after placement repair, ideal clocks (flow)
     - -0.163 ns
     - -0.002 ns
   * - RUDY bins over 100%
     - -
     - 144 of 54,712 (worst 117.4%)

Core clock tree
===============

The tree builder's results were measured on the placement of run 002 with
the committed pre-tree hook, and the own tree (flow/clock_tree.tcl) on both
placements. Clock arrival at the core registers and macro clock pins, slow
corner, mode_a, placement parasitics with clock wires estimated on Metal4:

.. list-table::
   :header-rows: 1

   * - Tree
     - Placement
     - Earliest to latest arrival (ns)
   * - tree builder, 250 um buffer distance
     - run 002
     - 3.0 to 3.74
   * - tree builder, two clustering levels, balanced levels
     - run 002
     - 3.0 to 3.69
   * - tree builder, 500 um, three clustering levels
     - run 002
     - 2.9 to 3.40
   * - own tree, eight loads on the tree net
     - run 002
     - 2.0 to 2.66
   * - own tree, eight loads on the tree net
     - run 005
     - 1.9 to 2.56
   * - own tree, three top buffers (committed)
     - run 005
     - 2.0 to 2.44

With the platform's clock wire estimate (2.5 ohm/um) the own tree read 3.35 ns
on run 002's placement; the clock nets now route on Metal4 and Metal5
(0.63 to 0.68 ohm/um), and the flow estimates them so.

Setup in the flow and at sign-off
=================================

After the tree, the flow's own summary read a setup WNS of +0.022 ns at the
slow corner, while a session with the slow corner alone read -0.322 ns on
the same database. The flow loads the slow and fast corners into one
session. On one path the difference is:

.. code-block:: text

   u_lane_0.u_state_update_x.power_3[13] -> write_data[20]
                                  flow session    slow corner alone
   data arrival                      10.902 ns         11.303 ns
   clock reconvergence pessimism      0.386 ns          0.233 ns
   slack                             +0.115 ns         -0.272 ns

Sign-off times one corner at a time, so the flow's setup margin was raised
from 0.05 to 0.4 ns (flow/backend.mk). At the clock tree stage of run 005
the flow then read +0.408 ns, and the slow corner alone -0.019 ns. Hold was
clean at both corners alone (worst +0.023 ns slow, +0.034 ns fast).

Paths that set the period
=========================

The slow-corner session after the tree (margin 0.05) listed these misses,
each fixed in the RTL of 1b88eec:

.. code-block:: text

   -0.322  u_input_stage.port_channel -> u_config_regs.following_sample_count
   -0.275  u_lane_N.u_state_update_x.target_3 -> u_lane_N.u_state_update_y.write_data
   -0.272  u_lane_N.u_state_update_x.power_3 -> u_lane_N.u_state_update_x.write_data
   -0.266  u_lane_N.u_state_update_x.select_hold_1 -> u_lane_N.u_state_update_y.gain_square_3
   -0.100  u_corner_turn.issue_address -> u_corner_turn.label_first_channel

Synthesis had merged the pol X and pol Y select registers, which have the
same inputs, so one register drove both updates' state muxes and the logic
after them (2.9 ns of buffers at placement). The first-beat decode, after
the port register, enabled about 900 set store registers and selected the
sample count ahead of a 32-bit adder. The label's first channel came through
a chain of 24 muxes.
