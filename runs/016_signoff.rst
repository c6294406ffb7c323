=====================================================
Run 016: make signoff of b5476f4, the release 1.0 run
=====================================================

``make signoff NUM_CORES=8`` of commit b5476f4 in a clean clone beside the
lock, nothing changed in the clone while it ran (09:07 to 15:21). The commit
carries, since run 015, the leaf parting of 19ea9d2: the core tree's last
level parts by side of a lane wall, and a macro's clock pin counts at the
pin. The pending list has no electrical or clock row, so that a group that
closes cannot fail on a row that matches nothing; a first start of the
parting commit with those rows (19ea9d2) was stopped after four minutes for
that reason. ``signoff run --release`` ran on the same build beside make
signoff's own sign-off run, from a second clone of b5476f4 with its own
--out (12:26 to 13:10). The synthesized netlist is the same file as run
013's.

At 13:33, while make signoff's sign-off run was in DRC, ``make own-checks``
started from the second clone against the same build rewrote the build's
clock_period.txt (the same 9375) and began synthesis before it was stopped,
as the clone's newer file dates made the flow's stages look stale. The
synthesis output was not written; the file's date was set back before the
first synthesis output's, and a dry run of the flow from make signoff's clone
then had nothing to build. The own checks of section 5 were then run from
the second clone target by target, without the flow as prerequisite
(``SIGNED_STAGE=``), into a build folder of their own that reads this run's
layout and sign-off extraction.

1 Flow
======

.. code-block:: text

   4_cts        FLW-0918 core clock tree: 3 leaf groups parted by side of a wall
                delay cells at SRAM inputs: 253; RSZ-0032 Inserted 423 hold buffers
                setup_wns_slow +0.403 ns (placement parasitics; run 015: +0.423)
   5_1_grt      delay cells at SRAM inputs: 138; RSZ-0032 Inserted 73 hold buffers
                setup_wns_slow +0.034 ns, hold_wns_fast +0.030 ns (run 015: +0.324, -0.046)
   5_2_route    3612 s (beside run 015 for most of it), 0 violations
   6_eco        before the repairs, per-corner parasitics: worst slack max -2.44 / min -0.04
                core tree: 101 buffers on early branches, sinks from 2.538 to 2.994 ns
                (round 1: 2.372 to 2.994 ns; run 015: 2.555 to 3.193 ns)
                strong buffers on slow nets and SRAM nets: 485
                worst slack max 0.32 / min 0.06 after the repairs
                antenna: 57 nets, round 1 -> 3, round 2 -> 1, round 3 -> 0

2 Sign-off
==========

The release run's own lines (``signoff run signoff/ishizuchi_ct.toml -D
variant=eco --release``):

.. code-block:: text

   FAIL  electrical   22 of 28 items passed
         fail capacitance/mode_a/slow_1p08V_125C: 1 pins over; worst
              u_corner_turn.u_bank_0.u_macro/A_DOUT[36] 76.09 fF (at most 64)
         (the same pin at typical, 68.56 fF, and in mode_b and shift)
   FAIL  slack        54 of 63 items passed
         fail hold/mode_a/slow_1p08V_125C: -0.009555 ns (at least 0),
              u_lane_0.u_requantizer_y_real.result[7]$_DFF_PN0_/Q to
              u_corner_turn.u_bank_3.u_macro/A_DIN[23]; 2 of 14096 endpoints miss
         fail hold/mode_a/typ_1p20V_25C: -0.024188 ns, the same path; 2 endpoints
         fail hold/mode_a/fast_1p32V_m40C: -0.056328 ns (at least 0),
              u_lane_0.u_state_update_x.write_data[30]$_DFF_PN0_/Q to
              u_lane_0.u_state_ram_x.u_macro/B_DIN[30]; 4 of 14096 endpoints miss
         (the same in mode_b and shift)
   PASS  clocks       21 of 21 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed (ran 590 KLayout rules; the kit's extra
                      rules are not run for a release of over 10,000 cells)
   PASS  lvs          11 of 11 items passed (compared 211287 instances, 67347 nets, 300 ports)
   SIGNOFF FAIL ishizuchi_ct (not signed off): 28 passed; failed: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults

make signoff's own sign-off run (``--record``):

.. code-block:: text

   FAIL  electrical   22 of 28 items passed   (the same pin and figures as the release run)
   FAIL  slack        54 of 63 items passed   (the same endpoints and figures)
   PASS  drc          3 of 3 items passed, 4932 s (ran 862 KLayout rules; density not checked)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ishizuchi_ct (not signed off): 27 passed; failed: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Figures (release run): setup mode_a slow +0.2888 ns, mode_b +0.9152 ns,
shift +8.2154 ns; hold -0.0563 ns fast, -0.0242 ns typical, -0.0096 ns slow;
clock pin slew 131.47 ps at typical (0 of 6815 pins over 150); core_clk port
skew 0.1426 ns at the slow corner; power 84.63 mW; IR 0.097% VDD, 0.080%
VSS; die area 4,293,288 um2; utilization 58.8%.

The hold misses are four SRAM data inputs: lane 0's pol X state RAM B_DIN[30]
and three bank inputs (bank_3 A_DIN[23], bank_2 from
u_lane_1.u_requantizer_x_real.result[6], bank_3 from
u_lane_1.u_requantizer_x_imaginary.result[5]). In the two worst, the ECO's
tree balance put buf_4 cells on the SRAM's clock path (eco_tree_delay10687
and 10652 ahead of clock_tree_169, which now clocks only the pol X RAM's two
pins; eco_tree_delay10619 and 10717 on bank_3's), which clock the SRAM later
than its launch registers. The round's hold repair ended at +0.06 ns on its
own timing. New cells' nets are timed from their pins' box until the router
has run, and the difference to sign-off (0.116 ns on B_DIN[30]) lies on
those paths; it was not traced net by net. The bank output A_DOUT[36] read 40.6 fF on the ECO's own
extraction of the routed base, under the 48 fF at which the round buffers an
SRAM net, and 76.1 fF after the round, 72.5 fF of it wire over 261 um to
one buf_4 (flow/scripts/macro_pin_nets.py on sign-off's slow extraction);
the net's extracted capacitance grew from 40.6 to 64.7 fF with the round's
routing, which was not traced further. The round
checks neither after its last routing.

3 Classes, before and after
===========================

Run 013 (the previous reference) against this run, as sign-off and the
project's reports read them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Run 013
     - Run 016
   * - Clock pin slew, typical
     - 216.4 ps on 7 pins
     - 131.5 ps, 0 pins over 150
   * - core_clk port skew, slow
     - 0.521 ns
     - 0.143 ns
   * - Core tree, slow, sign-off's extraction (own check)
     - insertion 2.667 ns, skew 0.731 ns
     - insertion 2.597 ns, skew 0.465 ns (mode_a)
   * - Core tree, fast, sign-off's extraction (own check)
     - insertion 1.283 ns, skew 0.400 ns
     - insertion 1.206 ns, skew 0.238 ns (mode_a)
   * - SRAM input slew over the macro's limit
     - 1 pin, 0.603 ns (B_ADDR[2])
     - none; worst 0.4015 ns (lane 1 pol Y B_WEN)
   * - SRAM output load over 64 fF
     - 1 pin, 65.5 fF (bank_0 A_DOUT[30])
     - 1 pin, 76.1 fF (bank_0 A_DOUT[36])
   * - Antenna nets after the ECO
     - 0 (two rounds)
     - 0 (three rounds)
   * - Setup, mode_a slow
     - +0.309 ns
     - +0.289 ns
   * - Hold, worst
     - +0.025 ns fast
     - -0.056 ns fast, -0.010 ns slow (4 SRAM inputs)
   * - Hold delay cells on the 100 worst mode_a setup paths
     - 13 cells on 7 paths
     - none (flow/scripts/hold_cells_on_setup_paths.tcl, sign-off's slow
       extraction)

4 Trial: a second ECO round on this layout
==========================================

A second round (``make eco-round ECO_SOURCE_VARIANT=eco ECO_VARIANT=eco2
ECO_TREE_ROUNDS=0``, its own build, 6 threads) read worst slack max 0.29 /
min -0.06 on its extraction, placed 47 strong buffers, and ended at 0.37 /
0.06 with one antenna round. Sign-off on it, groups slack, electrical,
clocks and antenna only (its own --out):

.. code-block:: text

   PASS  slack        63 of 63 items passed
   FAIL  electrical   19 of 28 items passed
         fail slew/mode_a/slow_1p08V_125C: 2 pins over; worst
              u_lane_1.u_state_ram_y.u_macro/B_WEN 1.375 ns (at most 0.5952),
              B_MEN 1.375 ns
   PASS  antenna      1 of 1 items passed

The round closed hold, but its fanout repair split the 906 um net into
B_WEN and B_MEN and put a buf_1 (fanout10955) on the routed wire, timed from
its pins' box: 163 fF at 1.375 ns. A second round as it stands trades one
electrical miss for another; what both rounds lack is a check of hold and of
the SRAM pins' limits on the extraction of their own last routing, with a
mend of only those pins.

5 Own checks
============

From the second clone, target by target, on this run's layout and sign-off
extraction (the opening of this record says why). make signoff ran the
same targets after its hand-off and view checks (ending 15:21) and gave the
same figures: switch 19 passed; switch-netlist 4 passed and 16 failed at
each corner, with the same phases; fourstate 2 passed; scan 11 passed;
check-clock-tree 0 of 6 runs failed; TopMetal2 spacing pass; and its
floorplan check on the final layout, which the second clone did not run,
passed (utilization start 52.9%, target 53% +/- 1, placed 58.8%). The
hand-off and view checks' lines are the last three below.

.. code-block:: text

   check-clock-tree: 0 of 6 runs failed (sign-off's extraction per corner, every mode)
     core mode_a slow  insertion 2.597 ns (max 2.700)  skew 0.465 ns (max 0.600)  PASS
     core mode_a fast  insertion 1.206 ns              skew 0.238 ns              PASS
     core mode_b slow  insertion 2.577 ns              skew 0.465 ns              PASS
     core shift  slow  insertion 2.381 ns              skew 0.465 ns              PASS
     link mode_a slow  insertion 1.160 ns              skew 0.100 ns              PASS
   switch: 19 passed, 0 failed            (RTL; longest switch 84.04 ns, shortest phase 4.6875 ns)
   switch-netlist slow: 4 passed, 16 failed   (every seed: core_clk low phase 4.5861 ns at the
                                              tree root, 4.6207 ns at a register clock pin;
                                              longest switch 84.06 ns; packets correct)
   switch-netlist fast: 4 passed, 16 failed   (4.6472 ns and 4.6605 ns; longest 82.71 ns)
   fourstate: 2 passed, 0 failed
   scan: 11 passed, 0 failed             (8 chains of 152, 947 and 6 x 948 registers; a broken
                                          chain is caught)
   check_tm2_spacing: 0 gaps under 5.0 um beside a line wider than 5.0 um  PASS
   check_handoff_sdc: 54 figures PASS, largest difference 1.9 ps (setup/mode_b/slow_1p08V_125C)
   check_timing_view: every mode at slow and fast passed, largest difference 2.1 ps
                      (shift slow scan_out setup)
   LEF CHECK PASSED   (west 142, east 131, south 25, north 0; keep-out on Metal1 to Metal5)

6 Verdict and what is open
==========================

Not signed off: SIGNOFF FAIL in both the release run and make signoff's own
run. Closed in this run: clock pin slew, core_clk port skew, the SRAM input
slews, antenna, setup in every mode and corner, DRC, LVS, IR, power, the
lock and the outline goal. Open: hold at four SRAM data inputs (-0.056 ns at
the fast corner) and one bank output's load (76.1 fF against 64), both made
by the ECO round after its own timing. runs/016_worst_paths.txt holds the
worst paths per mode (flow/scripts/worst_paths.py on make signoff's
sign-off reports), and runs/floorplan.png and runs/layout.png show this
run's layout.
