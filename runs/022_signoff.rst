=============================================
Run 022: make signoff of cfedd82, release 1.3
=============================================

``make signoff NUM_CORES=8`` of commit cfedd82 in a clean clone beside the
lock, with an empty build folder and nothing changed in the clone while it
ran (00:40 to 04:09). ``signoff run --release`` ran on the same build from a
second clone of cfedd82 with its own --out (03:27 to 03:42), once make
signoff's own sign-off run had ended, and again from a clone of 66b1eba,
which adds this run's runs/signoff.csv, with an --out of its own (03:27
to 03:42).

The commit holds release 1.2's design with antenna diodes at the SRAM pins
and the gates that SRAM outputs drive, and the own GDS antenna check.
Every stage ran anew from synthesis.

1 Change and trial
==================

A measurement of the merged GDS of 4f300e8 (release 1.2's design; that
layout was not rebuilt here, so the figure was not repeated) gave
u_lane_1.u_state_ram_x.u_macro/A_ADDR[6] (net net6576) a cumulative
antenna ratio of 259 on Metal4 against 200, counting the metal and gates
inside the macro and a driver only from the metal that joins it. The
router's check_antennas, and sign-off's antenna group with it, read an
SRAM pin by its LEF figures alone and passed it, and the kit's own deck
counts a driver that only a higher metal joins.

flow/diodes.tcl places an sg13g2_antennanp beside every SRAM input, outside
the halo on the pin's side, and beside every cell input on a net that an
SRAM output drives, on the cell. Each diode names its pin in a database
property. The global routing stage places them before its first route and
legalizes them, and again after its own repairs for pins that a delay cell
or buffer moved to a new net; the ECO round and each mend round do the
same before they route.

A trial build of cfedd82 in the working copy, at the same thread count,
gave a routed base and an ECO database identical to this run's (the same
SHA-1 for base/6_final.odb and eco/6_final.odb). The GDS antenna check ran
on the trial:

.. code-block:: text

   base/6_final.gds                        no antenna marker         (15 min, 2 threads)
   base/6_final.gds, every diode cell      74 gates over 200, first over on Metal2 (2),
   taken out (2,988, antenna_gds.py strip) Metal3 (6), Metal4 (56), Metal5 (10); 2 inside SRAMs
   eco/6_final.gds                         no antenna marker

2 Flow
======

.. code-block:: text

   5_1_grt      pin diodes (grt): 2760 placed; 2376 SRAM inputs, 384 cell inputs driven by an
                SRAM, 58 diodes over 30 um (SRAM) or 15 um (cell) from their pin, farthest 40.1 um
                pin diodes (grt_repair): 144 placed, for pins moved by the stage's repairs;
                126 over 30 or 15 um, farthest 55.6 um
                setup -0.019 ns slow, hold -0.005 ns fast (global route estimate)
   5_2_route    0 antenna nets after the router's repair
   6_eco        before the repairs, per-corner parasitics: worst slack max -3.78 / min -0.12
                core tree: 20 buffers on early branches, sinks from 2.468 to 2.915 ns
                strong buffers on slow nets and SRAM nets: 542
                worst slack max 0.32 / min 0.06 after the repairs
                pin diodes (eco): 34 placed; touched nets: 1765; antenna repair: 2 rounds
   mend check 0 worst slack max -0.13 / min -0.00; 5 SRAM and electrical nets, 22 hold
                endpoints, 2 setup endpoints, 0 pins without a diode
   mend round 0 5 strong buffers, 22 delay cells, 2 endpoints resized, 17 diodes;
                antenna repair: 2 rounds
   mend check 1 1 hold endpoint; mend round 1: 1 delay cell
   mend check 2 worst slack max 0.02 / min 0.03: nothing to mend

The final layout holds 2,955 pin diodes (2,760 + 144 + 34 + 17) and 220
diodes from the router's antenna repair. Every guarded pin has its own
diode; 130 of them lie over 30 um (SRAM) or 15 um (cell) from the pin,
the farthest 55.6 um, where the legalizer found room.

3 Sign-off
==========

The release run (``signoff run signoff/ishizuchi_ct.toml -D variant=eco
--release``, from the clone of cfedd82) passed every group:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   PASS  power        5 of 5 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed   (590 KLayout rules; density not checked)
   PASS  record       17 of 17 items passed (against run 021's figures)
   figures: bench_sustained_beats_per_kcycle=833.3 bench_cycles=12075 synth_cells=1.0219e+05
            die_area_um2=4.2515e+06 core_area_um2=4.1608e+06 cell_area_um2=1.0161e+06
            wire_length_um=3.0806e+06 power_mw=67.508 period_ns=9.375 setup_slack_ns=0.024032
            hold_slack_ns=0.031103 timed_endpoints=60156 exceptions=36 excepted_endpoints=12466
            max_delays_ns=75.894
   SIGNOFF PASS ishizuchi_ct: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run from the clone of 66b1eba, whose runs/signoff.csv holds
this run's figures, ends the same. make signoff's own sign-off run
(``--record``) ends with ``SIGNOFF PASS ishizuchi_ct: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``, with 862 KLayout
rules clean.

Setup is +0.024 ns in mode_a at the slow corner (u_corner_turn.u_bank_1
A_DOUT[20] to read_register[84]; run 021: +0.042 ns on A_DOUT[21] to
read_register[85]), +0.887 ns in mode_b and +8.204 ns in shift; hold
+0.031 ns fast, +0.113 ns typical, +0.033 ns slow. The bank output on the
worst path drives its ECO buffer and the diode beside it (15.6 fF).
Worst SRAM input slew 0.4374 ns (at most 0.595), worst SRAM output load
47.97 fF (at most 64), clock pin slew 102.5 ps at typical (0 of 6821 pins
over 150), core_clk port skew 0.220 ns at the slow corner, IR 0.097% VDD
and 0.083% VSS, power 67.51 mW, cell area 1,016,140 um2 (run 021:
999,896), wire length 3,080,620 um (run 021: 3,059,170).
runs/022_worst_paths.txt holds the worst path per mode and check.

4 Clock trees
=============

``make check-clock-tree`` (signoff/scripts/check_clock_tree.tcl with
sign-off's extraction per corner, in make signoff) gives the insertion from
the clock port and the skew over every sink, macro clock pins included. The
SDC sets no clock-path slew limit; sign-off's clock pin slew at the typical
corner is 102.5 ps (limit 150).

.. code-block:: text

   tree  mode    corner  insertion (max 2.700)  skew (max 0.600)  worst slew on the tree                  verdict
   core  mode_a  slow    2.587 ns               0.536 ns          0.419 ns (clock_tree_gated_195/A)       PASS
   core  mode_a  fast    1.222 ns               0.293 ns          0.297 ns                                PASS
   core  mode_b  slow    2.554 ns               0.536 ns          0.419 ns                                PASS
   core  mode_b  fast    1.212 ns               0.293 ns          0.297 ns                                PASS
   core  shift   slow    2.359 ns               0.536 ns          0.419 ns                                PASS
   core  shift   fast    1.124 ns               0.293 ns          0.297 ns                                PASS
   link  mode_a  slow    1.139 ns               0.085 ns          0.290 ns                                PASS
   link  mode_a  fast    0.487 ns               0.051 ns          0.114 ns                                PASS
   link  shift   slow    1.391 ns               0.085 ns          0.290 ns                                PASS

Against run 021 (2.517 ns and 0.465 ns in mode_a at the slow corner) the
core tree's insertion grew by 0.070 ns and its skew by 0.071 ns; both stay
inside the limits.

5 Own checks
============

make signoff ran the layout's own checks beside its sign-off run:

.. code-block:: text

   switch: 19 passed, 0 failed             (RTL; longest switch 84.04 ns, shortest phase 4.6875 ns)
   fourstate: 2 passed, 0 failed
   scan: 11 passed, 0 failed               (8 chains of 158, 947 and 6 x 948 registers)
   check_tm2_spacing: 0 gaps under 5.0 um beside a line wider than 5.0 um  PASS
   check_antenna_gds: self-test 3 of 3 layouts as expected; no antenna marker on
                      eco/6_final.gds (8 macros)
   check_floorplan (final): utilization start 52.9% (target 53% +/- 1), placed 58.6%,
                            8 of 8 chains, 6793 scan registers  PASS

The hand-off SDC and view checks followed its sign-off run:

.. code-block:: text

   check_handoff_sdc: 54 figures PASS, largest difference 4.1 ps
   check_timing_view: every mode at slow and fast passed, largest difference 3.5 ps
   LEF CHECK PASSED   (keep-out (2366.16 1539.66 2516.16 1689.66) on Metal1 to Metal5)

The clock tree check passed 6 of 6 runs. The rate switch on the netlist
with the routed delays fails only on the pending phase, as in releases 1.1
and 1.2:

.. code-block:: text

   switch-netlist slow: 4 passed, 16 failed   (every seed: core_clk low phase 4.5896 ns at the
                                              tree root, 4.6157 ns at a register clock pin;
                                              longest switch 83.85 ns; packets 7 of 7)
   switch-netlist fast: 4 passed, 16 failed   (4.6475 ns and 4.6357 ns; longest 82.61 ns)

make signoff therefore ends with an error from own-checks-parasitics, on
switch-sim-netlist alone.

After make signoff, ``make power`` ran on the same build from its clone
(POWER_OUT outside it): 54.17 mW in mode_b and 67.21 mW in mode_a, against
sign-off's 67.51 mW in mode_a (run 021: 54.19 and 67.24 mW). Ahead of it,
the flow's make merged the base GDS again by file dates; the base and ECO
databases and the ECO GDS kept their SHA-1.

6 Verdict and what is open
==========================

Release 1.3 is signed off: the release run ends with SIGNOFF PASS, and the
GDS antenna check finds no gate over the ratio. Open, as in release 1.2:
the rate switch on the routed netlist (signoff/pending). Not checked: the
density rules (neither DRC run checks them), the rate switch's power, and
the antenna margin of the passing layout (the check reports only gates
over the ratio). runs/floorplan.png and runs/layout.png show this run's
layout.
