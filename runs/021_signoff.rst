=============================================
Run 021: make signoff of 2f6e693, release 1.2
=============================================

``make signoff NUM_CORES=8`` of commit 2f6e693 in a clean clone beside the
lock, with an empty build folder and nothing changed in the clone while it
ran (15:26 to 18:06). ``signoff run --release`` ran on the same build
from a second clone of 2f6e693 with its own --out (16:53 to 17:10), as soon
as make signoff had written the views.

The commit holds release 1.1's design with the clock gates for power
(run 018), the link output's count of a cut packet's beats (run 019), the
ECO mend rounds' setup and electrical bars (runs 018 and 019), and the
clock tree's new cut. Every stage ran anew from synthesis.

1 Change and trial
==================

Run 019's core tree missed the 2.7 ns insertion limit at the slow corner
(2.742 ns in mode_a, 2.709 ns in mode_b). Its latest sink,
u_lane_1.u_requantizer_x_real.scaled[19], hung on a leaf whose other six
registers lay 360 um away, behind a level buffer beside it, so the path
carried two long wires:

.. code-block:: text

   clock_tree_top_1127/X (sg13g2_buf_16)      0.204 pF   0.469   1.255
   u_lane_1.u_clock_gate.u_cell/GCLK                     0.309   1.564
   clock_gate_buffer_185/X (sg13g2_buf_16)    0.374 pF   0.208   1.772
   clock_tree_gated_258/X (sg13g2_buf_16)     0.252 pF   0.308   2.080
   clock_tree_gated_266/X (sg13g2_buf_16)     0.234 pF   0.285   2.365
   clock_tree_gated_272/X (sg13g2_buf_8)      0.193 pF   0.328   2.693
   u_lane_1.u_requantizer_x_real.scaled[19]$_DFF_PN0_/CLK       2.742

The tree script cut every set of loads into groups of equal size along the
longer side of its box, so a few loads of one cluster could join the branch
of another. Each cut now falls in the widest gap between neighbouring loads
within half a group of the even cut, as far as the groups on each side can
hold their loads (flow/clock_tree.tcl). On run 019's placement, with the
base flow run again from the tree and measured on the flow's own extraction
of the routed base (signoff/scripts/check_clock_tree.tcl), the insertion
went from 2.679 ns to 2.461 ns and the skew before the ECO's balance from
0.795 ns to 0.659 ns. Leaves with a register over 100 um away fell from 95
to 52, and the tree grew from 1,128 to 1,151 buffers.

2 Flow
======

.. code-block:: text

   4_1_cts      core clock tree: 1151 buffers, tree net fanout 3
   5_1_grt      setup +0.280 ns slow, hold -0.000 ns fast, no overflow (run 019: -0.246 ns)
   6_eco        before the repairs, per-corner parasitics: worst slack max -3.35 / min -0.15
                core tree: 23 buffers on early branches, sinks from 2.487 to 2.934 ns
                (run 019: 127 buffers, 2.691 to 3.152 ns)
                strong buffers on slow nets and SRAM nets: 544
                worst slack max 0.36 / min 0.06 after the repairs
                touched nets: 1776; antenna repair: 2 rounds
   mend check 0 worst slack max -0.01 / min -0.03; 4 SRAM nets, 1 net over its capacitance
                limit (load_slew9926/X), 5 hold endpoints, 1 setup endpoint
                (read_register[84], -0.007 ns)
   mend round 0 5 strong buffers, 5 delay cells, 1 endpoint resized; antenna repair: 1 round
   mend check 1 worst slack max 0.04 / min 0.03: nothing to mend

3 Sign-off
==========

The release run (``signoff run signoff/ishizuchi_ct.toml -D variant=eco
--release``) passed every group:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed   (590 KLayout rules; density not checked)
   PASS  lvs          11 of 11 items passed
   PASS  record       17 of 17 items passed
   figures: bench_sustained_beats_per_kcycle=833.3 bench_cycles=12075 synth_cells=1.0219e+05
            die_area_um2=4.2515e+06 core_area_um2=4.1608e+06 cell_area_um2=9.999e+05
            wire_length_um=3.0592e+06 power_mw=67.528 period_ns=9.375 setup_slack_ns=0.042273
            hold_slack_ns=0.035132 timed_endpoints=60156 exceptions=36 excepted_endpoints=12466
            max_delays_ns=75.894
   SIGNOFF PASS ishizuchi_ct: 30 passed; not applicable: frozen, rebuilt, levels, faults

make signoff's own sign-off run (``--record``, whose record group writes
runs/signoff.csv and compares nothing) ends with ``SIGNOFF PASS
ishizuchi_ct: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``, with 862 KLayout rules clean.

Setup is +0.042 ns in mode_a at the slow corner (u_corner_turn.u_bank_1
A_DOUT[21] to read_register[85]), +0.773 ns in mode_b and +8.204 ns in
shift; hold +0.035 ns fast, +0.114 ns typical, +0.043 ns slow in every mode.
Worst SRAM input slew 0.3746 ns (at most 0.595), worst SRAM output load
46.66 fF (at most 64), clock pin slew 121.2 ps at typical (0 of 6821 pins
over 150), core_clk port skew 0.182 ns at the slow corner, IR 0.117% VDD
and 0.082% VSS, die 2516.16 um by 1689.66 um (4,251,455 um2), 49,990 logic
cells, mutants 28 of 30 and 19 of 20, lines 100% and branches 99.4%.
8 of the 100 worst mode_a setup paths pass one hold delay cell (on
u_lane_1.u_state_update_y.write_data[12], 0.765 ns) and keep +0.275 ns or
more (flow/scripts/hold_cells_on_setup_paths.tcl on the release run's slow
extraction). runs/021_worst_paths.txt holds the worst path per mode and
check.

4 Power
=======

The power check's per-instance tables of run 017 (release 1.1) and this
run, grouped by flow/scripts/power_groups.py, are given below (typical
corner, mode_a, the sign-off workload).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Group
     - Cells, run 017
     - mW, run 017
     - Cells, run 021
     - mW, run 021
     - Change (mW)
   * - registers
     - 6,815
     - 29.31
     - 6,821
     - 18.68
     - -10.63
   * - clock tree buffers
     - 1,329
     - 17.20
     - 1,222
     - 10.30
     - -6.90
   * - state RAMs
     - 4
     - 15.03
     - 4
     - 15.03
     - +0.00
   * - combinational
     - 50,087
     - 9.29
     - 46,062
     - 9.61
     - +0.32
   * - banks
     - 4
     - 7.46
     - 4
     - 7.47
     - +0.01
   * - data buffers
     - 7,358
     - 5.58
     - 6,701
     - 5.68
     - +0.10
   * - hold delay cells
     - 1,084
     - 0.73
     - 1,068
     - 0.71
     - -0.02
   * - clock gates
     - 14
     - 0.04
     - 21
     - 0.05
     - +0.01
   * - total
     - 211,284
     - 84.64
     - 203,882
     - 67.53
     - -17.11

The registers by unit are given below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12

   * - Unit
     - Registers, run 021
     - mW, run 017
     - mW, run 021
     - Change (mW)
   * - u_lane
     - 2,435
     - 13.34
     - 13.36
     - +0.02
   * - u_config_regs
     - 1,430
     - 6.60
     - 0.18
     - -6.42
   * - u_corner_turn
     - 1,451
     - 5.83
     - 1.56
     - -4.27
   * - u_async_fifo
     - 1,072
     - 1.11
     - 1.11
     - +0.00
   * - u_input_stage
     - 143
     - 1.01
     - 1.02
     - +0.01
   * - u_link_out
     - 138
     - 0.71
     - 0.74
     - +0.03
   * - u_packetizer
     - 132
     - 0.58
     - 0.59
     - +0.01
   * - u_clock_select
     - 16
     - 0.09
     - 0.09
     - +0.00
   * - other
     - 4
     - 0.03
     - 0.03
     - +0.00

The total fell by 17.11 mW (20.2%), to 67.53 mW against the target of
72.0 mW. The gated configuration registers and label records give
10.7 mW of it and the clock tree 6.9 mW. Run 018 read 68.22 mW and run 020
67.90 mW. This run's tree has fewer balance buffers (23 against 127 in
run 020), as its branches arrive closer together.

mode_b, by the project's own measurement (``make power``: the bench's
workload on the final netlist in Verilator with rate_sel held at 1, its
SAIF turned into pin activity, OpenSTA at the typical corner on the
release run's typical extraction), reads 54.19 mW (release 1.1's layout:
67.89 mW; run 018: 54.73 mW). The method leaves out glitches, as the
simulation has no cell delays but 0.1 ns on each flop output, and it does
not run the rate switch. The same method reads 67.24 mW in mode_a against
sign-off's 67.53 mW.

5 Clock trees
=============

``make check-clock-tree`` (signoff/scripts/check_clock_tree.tcl with
sign-off's extraction per corner, in make signoff) gives the insertion from the clock port and the skew over every
sink, macro clock pins included, below. The worst slew is that at any pin
of the tree. The SDC sets no clock-path slew limit, and sign-off's clock
pin slew at the typical corner is 121.2 ps (limit 150).

.. code-block:: text

   tree  mode    corner  insertion (max 2.700)  skew (max 0.600)  worst slew on the tree       verdict
   core  mode_a  slow    2.517 ns               0.465 ns          0.425 ns (clock_tree_5/A)    PASS
   core  mode_a  fast    1.191 ns               0.258 ns          0.305 ns                     PASS
   core  mode_b  slow    2.484 ns               0.465 ns          0.425 ns                     PASS
   core  mode_b  fast    1.180 ns               0.258 ns          0.305 ns                     PASS
   core  shift   slow    2.288 ns               0.465 ns          0.425 ns                     PASS
   core  shift   fast    1.092 ns               0.258 ns          0.305 ns                     PASS
   link  mode_a  slow    1.162 ns               0.089 ns          0.308 ns                     PASS
   link  mode_a  fast    0.499 ns               0.058 ns          0.120 ns                     PASS
   link  shift   slow    1.414 ns               0.089 ns          0.308 ns                     PASS

Run 020, with the old cut, read 2.739 ns in mode_a and 2.707 ns in mode_b
at the slow corner, over the limit. The insertion is now 0.18 ns inside
it.

6 Own checks
============

make signoff ran the layout's own checks beside its sign-off run:

.. code-block:: text

   switch: 19 passed, 0 failed             (RTL; longest switch 84.04 ns, shortest phase 4.6875 ns)
   fourstate: 2 passed, 0 failed
   scan: 11 passed, 0 failed               (8 chains of 158, 947 and 6 x 948 registers; a broken
                                            chain is caught by the trace and the simulation)
   check_tm2_spacing: 0 gaps under 5.0 um beside a line wider than 5.0 um  PASS
   check_floorplan (final): utilization start 52.9% (target 53% +/- 1), placed 58.6%,
                            8 of 8 chains, 6793 scan registers  PASS

The hand-off SDC and view checks followed its sign-off run:

.. code-block:: text

   check_handoff_sdc: 54 figures PASS, largest difference 3.3 ps
   check_timing_view: every mode at slow and fast passed, largest difference 3.5 ps
                      (shift slow, scan_out setup)
   LEF CHECK PASSED   (2516.16 x 1689.66 um; west 142, east 131, south 25; keep-out
                       (2366.16 1539.66 2516.16 1689.66) on Metal1 to Metal5)

The clock tree check (section 5) passed 6 of 6 runs. The rate switch on
the netlist with the routed delays fails only on the pending phase, as in
releases 1.0 and 1.1:

.. code-block:: text

   switch-netlist slow: 4 passed, 16 failed   (every seed: core_clk low phase 4.5896 ns at the
                                              tree root, 4.5752 ns at a register clock pin;
                                              longest switch 83.85 ns; packets 7 of 7)
   switch-netlist fast: 4 passed, 16 failed   (4.6476 ns and 4.6353 ns; longest 82.61 ns)

make signoff therefore ends with an error from own-checks-parasitics, on
switch-sim-netlist alone. The phase at the register clock pin is 0.045 ns
shorter than run 018's (4.6203 ns), as the new tree puts different cells
between the root and that pin.

7 Verdict and what is open
==========================

Release 1.2 is signed off: the release run ends with SIGNOFF PASS, and
power is 67.53 mW against the target of 72.0 mW. Open, as in release 1.1:
the rate switch on the routed netlist (signoff/pending). Not checked: the
density rules (neither DRC run checks them) and the rate switch's power.
runs/floorplan.png and runs/layout.png show this run's layout.
