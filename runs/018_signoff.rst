==============================================================
Run 018: make signoff of 087673f, the release 1.2 candidate
==============================================================

``make signoff NUM_CORES=8`` of commit 087673f in a clean clone beside the
lock, with an empty build folder and nothing changed in the clone while it
ran (00:17 to 05:46). ``signoff run --release`` ran on the same build from
a second clone of 087673f with its own --out (03:17 to 03:45), as soon as
the ECO's GDS was written.

The commit adds seven clock gates (sections 1 and 4), bounds each Gray
pointer of the FIFO by 6.8 ns, keeps the ECO's legalize, route and antenna
sequence in one procedure, and runs the layout's own checks beside the
sign-off run. Every stage ran anew from synthesis.

1 Change and trial
==================

Release 1.1's power check put 29.31 mW in registers and 17.20 mW in the
clock tree, and its configuration registers (1,430, 6.60 mW) and label
records (938 of the corner turn's 1,451, 5.83 mW) ran on the free clock
although they load a few times a frame at most. Seven gates now clock them
(the specification's gate table): the configuration scalars and first
channels on the write strobes, each processing set on its load, the frame
sample count on the first beat and each label record on its frame start.
Each of these gates also opens while the core reset is asserted. Without
that term, 10 of 18 bench runs failed on the RTL: a simulation that holds
the reset from time zero may see no falling edge of the synchronized reset,
and the gated registers then kept random values.

A trial of the gates (51430f0) through global routing measured 66.97 mW
against 83.69 mW for release 1.1 at the same stage and by the same method,
with no overflow and setup +0.297 ns (runs/018_power_trial.txt). The
changed plan was reviewed as the design review's section 5 records (PR-1
to PR-6), and each finding was fixed in the specification, the interface
or the constraints before this run.

2 Flow
======

.. code-block:: text

   5_1_grt      setup +0.297 ns slow, hold -0.006 ns fast (as the trial), no overflow
   6_eco        before the repairs, per-corner parasitics: worst slack max -2.30 / min -0.13
                core tree: 80 buffers on early branches, sinks from 2.623 to 3.077 ns
                strong buffers on slow nets and SRAM nets: 575
                worst slack max 0.36 / min 0.06 after the repairs
                touched nets: 2180; antenna repair: 2 rounds
   mend check 0 worst slack max -0.06 / min -0.13
                3 SRAM nets over the bars (bank_0 A_DOUT[13], bank_1 A_DOUT[27], [8])
                153 hold endpoints under 0.03 ns (input stage scan data and data
                pins, lane 1 pol X RAM B_DIN, bank_0 A_DIN)
   mend round 0 3 strong buffers, 153 delay cells; touched nets: 312; antenna repair: 1 round
   mend check 1 worst slack max -0.06 / min 0.01; 1 hold endpoint under 0.03 ns
   mend round 1 1 delay cell
   mend check 2 worst slack max -0.06 / min 0.03: nothing to mend

The mend rounds mended hold and the SRAM nets, and the setup path at -0.06
ns stayed, as they had no bar for setup (section 5).

3 Sign-off
==========

The release run's lines (``signoff run signoff/ishizuchi_ct.toml -D
variant=eco --release``, notes left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  placement    3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  grid         7 of 7 items passed
   FAIL  slack        62 of 63 items passed
           fail setup/mode_a/slow_1p08V_125C: -0.055629 ns (at least 0), u_corner_turn.u_bank_1.u_macro/A_DOUT[32] to u_corner_turn.read_register[96]$_DFF_PN0_/D; 1 of 14118 endpoints miss, by 0.05563 ns in all
   PASS  corners      15 of 15 items passed
   PASS  macros       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       21 of 21 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          32 of 32 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       11 of 17 items passed
           fail cell_area_um2: 1.0063e+06, recorded as 1.0299e+06 (within 2.06e+04)
           fail excepted_endpoints: 12430, recorded as 12416 (within 0.02)
           fail max_delays_ns: 75.894, recorded as 69.094 (within 1.38)
           fail power_mw: 68.222, recorded as 84.639 (within 1.69)
           fail setup_slack_ns: -0.055629, recorded as 0.28868 (within 0.188)
           fail synth_cells: 1.0179e+05, recorded as 1.1109e+05 (within 2.22e+03)
   SIGNOFF FAIL ishizuchi_ct (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

make signoff's own sign-off run (``--record``, whose record group writes
the figures and compares none):

.. code-block:: text

   FAIL  slack        62 of 63 items passed
           fail setup/mode_a/slow_1p08V_125C: -0.055629 ns (at least 0), u_corner_turn.u_bank_1.u_macro/A_DOUT[32] to u_corner_turn.read_register[96]$_DFF_PN0_/D; 1 of 14118 endpoints miss, by 0.05563 ns in all
   PASS  drc          3 of 3 items passed (ran 862 KLayout rules; density not checked)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ishizuchi_ct (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

(the other groups pass as in the release run, with the same figures)

Figures (release run): setup mode_a slow -0.0556 ns at one endpoint,
mode_b +0.804 ns, shift +8.212 ns; hold +0.030 ns fast, +0.077 ns typical,
+0.119 ns slow in every mode; SRAM input slew 0.4236 ns (lane 0 pol Y
B_ADDR[5], at most 0.595); SRAM output load 47.94 fF (bank_0 A_DOUT[10],
at most 64); clock pin slew 140.4 ps at typical (0 of 6815 pins over 150);
core_clk port skew 0.348 ns at the slow corner (run 017: 0.143); power
68.22 mW; IR 0.082% VDD, 0.068% VSS; die 2516.64 um by 1689.66 um
(4,252,266 um2; run 017: 4,293,288 um2, as the core is sized from the
synthesized area at 53%); bench 833.3 beats per kcycle; mutants 28 of 30
and 19 of 20. No hold delay cell lies on the 100 worst mode_a setup paths
(flow/scripts/hold_cells_on_setup_paths.tcl on the release run's slow
extraction).

4 Power
=======

The power check's per-instance tables of run 017 (release 1.1) and this
run, grouped by flow/scripts/power_groups.py, are given below (typical
corner, mode_a, the sign-off workload). Clock tree buffers are the core
tree's own buffers, the port and leg buffers, the link tree and the ECO's
balance buffers.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Group
     - Cells, run 017
     - mW, run 017
     - Cells, run 018
     - mW, run 018
     - Change (mW)
   * - registers
     - 6,815
     - 29.31
     - 6,815
     - 18.55
     - -10.76
   * - clock tree buffers
     - 1,329
     - 17.20
     - 1,256
     - 10.62
     - -6.58
   * - state RAMs
     - 4
     - 15.03
     - 4
     - 15.02
     - -0.01
   * - combinational
     - 50,087
     - 9.29
     - 45,864
     - 9.63
     - +0.34
   * - banks
     - 4
     - 7.46
     - 4
     - 7.46
     - +0.00
   * - data buffers
     - 7,358
     - 5.58
     - 6,797
     - 5.98
     - +0.40
   * - hold delay cells
     - 1,084
     - 0.73
     - 1,247
     - 0.91
     - +0.18
   * - clock gates
     - 14
     - 0.04
     - 21
     - 0.05
     - +0.01
   * - total
     - 211,284
     - 84.64
     - 203,595
     - 68.22
     - -16.42

The registers by unit are given below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Unit
     - Registers
     - mW, run 017
     - mW, run 018
     - Change (mW)
     - Share of change
   * - u_lane
     - 2,435
     - 13.34
     - 13.23
     - -0.11
     - 1%
   * - u_config_regs
     - 1,430
     - 6.60
     - 0.17
     - -6.43
     - 39%
   * - u_corner_turn
     - 1,451
     - 5.83
     - 1.56
     - -4.27
     - 26%
   * - u_async_fifo
     - 1,072
     - 1.11
     - 1.11
     - +0.00
     - -0%
   * - u_input_stage
     - 143
     - 1.01
     - 1.05
     - +0.04
     - -0%
   * - u_link_out
     - 132
     - 0.71
     - 0.71
     - +0.00
     - -0%
   * - u_packetizer
     - 132
     - 0.58
     - 0.58
     - +0.00
     - -0%
   * - u_clock_select
     - 16
     - 0.09
     - 0.09
     - +0.00
     - -0%
   * - other
     - 4
     - 0.03
     - 0.03
     - +0.00
     - -0%

The total fell by 16.42 mW (19.4%), to 68.22 mW against the target of
72.0 mW. Registers gave 10.76 mW of it, almost all in the configuration
registers (6.60 to 0.17 mW) and the corner turn's label records, and the
clock tree 6.58 mW, as the leaves and levels below the new gates now
toggle only when a gate opens. The combinational logic, data buffers and
hold cells rose by 0.92 mW together, since the ECO put in more buffers and
delay cells than release 1.1's. The lanes, the state RAMs and the banks
are as before, and are now 61% of the total.

mode_b, by the project's own measurement (``make power``: the locked
bench's workload on the final netlist in Verilator with rate_sel held at
1, its SAIF turned into pin activity, OpenSTA at the typical corner on
sign-off's typical extraction):

.. code-block:: text

                          release 1.1 (run 017)   run 018
   mode_b, own method     67.89 mW                54.73 mW
   mode_a, own method     84.35 mW                67.92 mW
   mode_a, sign-off       84.64 mW                68.22 mW

The method reads 0.3 mW under sign-off's figure in mode_a on both
layouts. It leaves out glitches, as the simulation has no cell delays but
0.1 ns on each flop output, and it does not run the rate switch.

5 Setup miss and its fix
========================

The one setup miss is a bank output path in mode_a at the slow corner:

.. code-block:: text

   u_corner_turn.u_bank_1.u_macro/A_DOUT[32] (RM_IHPSG13_1P_1024x64)   7.704  10.085
   eco_drive_eco_506/X (sg13g2_buf_8)                                   0.117  10.203
   wire10017/X (sg13g2_buf_1, 63 fF, slew 0.404 ns)                     0.369  10.572
   wire7192/X (sg13g2_buf_4, 61 fF)                                     0.378  10.950
   u_corner_turn.read_register[96]$_DFF_PN0_/D                                 10.958
   required 10.903 (capture clock 0.297 ns ahead of the bank's)         slack  -0.056

The ECO's main round put a buf_8 at the bank pin and timed the rerouted
nets on estimates (+0.36 ns). Its routing then gave the weak wire buffer
behind it 63 fF of route, and the mend rounds, which then had bars for
hold and the SRAM nets only, left the path. Commit f967adc gives each mend
round a setup bar (0.02 ns): the setup endpoints under it are mended by
resizing alone on the extraction of the round's routing. On run 018's ECO
result it sized wire10017 up, the next round buffered one bank output
(A_DOUT[29]) over the 48 fF bar, and the last found nothing to mend.
``signoff run`` on that layout ends with ``SIGNOFF PASS ishizuchi_ct: 29
passed`` (setup +0.164 ns, hold +0.030 ns, power 68.22 mW;
runs/018_mend_trial.txt). runs/signoff.csv holds its --record figures.

6 Clock trees
=============

``make check-clock-tree`` (signoff/scripts/check_clock_tree.tcl with
sign-off's extraction per corner) gives the insertion from the clock port
and the skew over every sink, macro clock pins included. The worst slew is
that at any pin of the tree. The SDC sets no clock-path slew limit, and
sign-off's clock pin slew at the typical corner is 140.4 ps (limit 150).

.. code-block:: text

   tree  mode    corner  insertion (max 2.700)  skew (max 0.600)  worst slew on the tree   verdict
   core  mode_a  slow    2.672 ns               0.459 ns          0.432 ns (clock_tree_29/A)  PASS
   core  mode_a  fast    1.281 ns               0.269 ns          0.317 ns                 PASS
   core  mode_b  slow    2.684 ns               0.459 ns          0.432 ns                 PASS
   core  mode_b  fast    1.283 ns               0.269 ns          0.317 ns                 PASS
   core  shift   slow    2.472 ns               0.459 ns          0.432 ns                 PASS
   core  shift   fast    1.194 ns               0.269 ns          0.317 ns                 PASS
   link  mode_a  slow    1.191 ns               0.106 ns          0.321 ns                 PASS
   link  mode_a  fast    0.510 ns               0.061 ns          0.125 ns                 PASS
   link  mode_b  slow    1.191 ns               0.106 ns          0.321 ns                 PASS
   link  shift   slow    1.457 ns               0.106 ns          0.321 ns                 PASS

Run 017 read 2.597 ns and 0.465 ns for the core tree at the slow corner in
mode_a. The new gates sit at the level of the existing east gates, so no
branch gained a level. In the ECO's own timing the latest sink moved from
2.994 ns to 3.077 ns, and the balance lifted the early branches to within
0.45 ns of it. The insertion is 16 ps inside the limit in mode_b, so the
tree has no room for another level.

7 Own checks
============

make signoff ran the layout's own checks beside its sign-off run, and the
hand-off, view, netlist rate-switch and clock tree checks after it.

.. code-block:: text

   check_handoff_sdc: 54 figures PASS, largest difference 2.2 ps
   check_timing_view: every mode at slow and fast passed, largest difference 0.4 ps
   LEF CHECK PASSED   (2516.64 x 1689.66 um; west 142, east 131, south 25; keep-out
                       (2366.64 1539.66 2516.64 1689.66) on Metal1 to Metal5)
   switch: 19 passed, 0 failed            (RTL; longest switch 84.04 ns, shortest phase 4.6875 ns)
   switch-netlist slow: 4 passed, 16 failed   (every seed: core_clk low phase 4.5857 ns at the
                                              tree root, 4.6203 ns at a register clock pin;
                                              longest switch 84.30 ns; packets correct)
   switch-netlist fast: 4 passed, 16 failed   (4.6477 ns and 4.6604 ns; longest 82.84 ns)
   fourstate: 2 passed, 0 failed
   scan: 11 passed, 0 failed             (8 chains of 152, 947 and 6 x 948 registers; a broken
                                          chain is caught by the trace and the simulation)
   check-clock-tree: 0 of 6 runs failed (section 6)
   check_tm2_spacing: 0 gaps under 5.0 um beside a line wider than 5.0 um  PASS
   check_floorplan (final): utilization start 52.9% (target 53% +/- 1), placed 58.8%,
                            8 of 8 chains, 6787 scan registers  PASS

8 Verdict and what is open
==========================

Not signed off: the release run ends with SIGNOFF FAIL on slack (one
endpoint, -0.0556 ns) and on the record, and make signoff's own run on
slack alone. Power is 68.22 mW against the target of 72.0 mW, and every
other group and own check passes but the netlist rate switch (pending, as
in release 1.1). Open: a make signoff of a commit with the mend rounds'
setup bar, from an empty build folder, and its release run. Not checked:
the density rules (neither DRC run checks them), and the rate switch's
power. runs/018_worst_paths.txt holds the worst paths per mode
(flow/scripts/worst_paths.py on the release run's reports), and
runs/018_floorplan.png and runs/018_layout.png show this run's layout
(``make floorplan-picture`` and ``make picture`` in the run's clone after
make signoff).
