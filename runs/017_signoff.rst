=====================================================
Run 017: make signoff of 27f08c8, the release 1.1 run
=====================================================

``make signoff NUM_CORES=8`` of commit 27f08c8 in a clean clone beside the
lock, nothing changed in the clone while it ran (15:59 to 19:52).
``signoff run --release`` ran on the same build from a second clone of
27f08c8 with its own --out (17:19 to 18:04), as soon as the ECO's GDS was
written.

The commit changes only the ECO since b5476f4 (run 016): flow/eco.tcl,
flow/eco_common.tcl, flow/eco_mend.tcl, flow/eco.mk and
flow/scripts/extract_corners.tcl (which reads EXTRACT_ODB when it is set),
besides documents and run records. The stages up to the routed base read
the same files as in run 016 (``git diff b5476f4 27f08c8`` lists none that
they read), so the build folder started as a copy of run 016's base stages,
and the clone's files were dated 09:00, before those stages' outputs, so
that make took them as current. A dry run of the flow's final stage then
had only the base GDS merge to redo; the first of the starts below redid
it, from the base database, which it does not change. Everything from the ECO on ran
anew: the ECO, the views, sign-off, the hand-off and view checks and the
own checks. Two earlier starts of the change were stopped, at 15:46
and 15:57, once a mend trial on run 016's layout had shown a fault in each
(section 4).

1 Flow
======

The ECO's main round gave the same figures as run 016's (the same
database, steps and thread count):

.. code-block:: text

   6_eco        before the repairs, per-corner parasitics: worst slack max -2.44 / min -0.04
                core tree: 101 buffers on early branches, sinks from 2.538 to 2.994 ns
                strong buffers on slow nets and SRAM nets: 485
                worst slack max 0.32 / min 0.06 after the repairs
                touched nets: 1732; antenna repair: 3 rounds
   mend check 0 (extraction of the main round's routing)
                worst slack max 0.29 / min -0.06
                6 SRAM nets over the bars (bank_0 A_DOUT[30], [36], [9];
                bank_1 A_DOUT[35], [27]; bank_3 A_DOUT[36], each over 48 fF)
                8 hold endpoints under 0.03 ns, worst lane 0 pol X RAM
                B_DIN[30] -0.056 ns, bank_3 A_DIN[23] -0.046 ns
   mend round 0 6 strong buffers at the bank outputs, 8 delay cells
                (dlygate4sd3, each endpoint with 8.0 to 8.5 ns of setup slack)
                touched nets: 28; detailed route 0 violations; antenna repair: 0 rounds
   mend check 1 worst slack max 0.29 / min 0.03
                0 SRAM nets over the bars, 0 hold endpoints under 0.03 ns: nothing to mend

2 Sign-off
==========

The release run's own lines (``signoff run signoff/ishizuchi_ct.toml -D
variant=eco --release``, notes left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  placement    3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      15 of 15 items passed
   PASS  macros       11 of 11 items passed
   PASS  crossings    13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       21 of 21 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          32 of 32 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed (compared 211284 instances, 67361 nets, 300 ports)
   PASS  drc          3 of 3 items passed (ran 590 KLayout rules; the kit's extra
                      rules are not run for a release of over 10,000 cells; density
                      not checked)
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ishizuchi_ct: 30 passed; not applicable: frozen, rebuilt, levels, faults

make signoff's own sign-off run (``--record``):

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       21 of 21 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 4118 s (ran 862 KLayout rules; density not checked)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ishizuchi_ct: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(the other 23 groups pass as in the release run; the figures are the same)

Figures (release run): setup mode_a slow +0.2887 ns (bank_0 A_DOUT[24] to
read_register[24]), mode_b +0.9131 ns, shift +8.2154 ns; hold +0.0310 ns
fast, +0.0785 ns typical, +0.1538 ns slow (the worst now bank_0 A_DIN[25]
from u_lane_0.u_requantizer_y_imaginary.result[1]); SRAM input slew 0.4015
ns (lane 1 pol Y B_WEN, at most 0.595); SRAM output load 47.86 fF (bank_3
A_DOUT[59], at most 64); clock pin slew 131.42 ps at typical (0 of 6815
pins over 150); core_clk port skew 0.1425 ns at the slow corner; power
84.64 mW; IR 0.097% VDD, 0.080% VSS; die area 4,293,288 um2.

At the SRAM pins (flow/scripts/macro_pin_nets.py on the release run's slow
extraction), the ten highest bank output loads are 43.3 to 47.5 fF, each
on 193 to 257 um of route to one load; the six outputs that the mend round
buffered are not among them, as each now drives the buf_8 beside its pin.
The slowest SRAM inputs are as in run 016: lane 1 pol Y B_WEN and B_MEN at
0.4015 ns (one sg13g2_buf_4 over 952 um), then state RAM addresses at 0.26
to 0.40 ns, each from a buf_8 over 1036 to 1268 um.

3 Classes, before and after
===========================

Run 016 (the previous reference) against this run, as sign-off and the
project's reports read them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Run 016
     - Run 017
   * - Hold, worst
     - -0.056 ns fast, -0.024 ns typical, -0.010 ns slow (4 SRAM data
       inputs)
     - +0.031 ns fast, +0.079 ns typical, +0.154 ns slow
   * - SRAM output load over 64 fF
     - 1 pin, 76.1 fF (bank_0 A_DOUT[36])
     - none; worst 47.86 fF (bank_3 A_DOUT[59])
   * - SRAM input slew over the macro's limit
     - none; worst 0.4015 ns
     - none; worst 0.4015 ns
   * - Setup, mode_a slow
     - +0.289 ns
     - +0.289 ns
   * - Hold delay cells on the 100 worst mode_a setup paths
     - none
     - none (flow/scripts/hold_cells_on_setup_paths.tcl on the release
       run's slow extraction; worst 0.289 ns)
   * - Clock pin slew, typical; core_clk port skew, slow
     - 131.5 ps; 0.143 ns
     - 131.4 ps; 0.143 ns
   * - Antenna nets
     - 0
     - 0

4 Two faults found by the mend trial
====================================

The mend step was first written inside the ECO's own session (d70cbbc). A
trial of that step alone on run 016's ECO result, in a work folder of its
own with 4 threads, found two faults, and the make signoff started with
each was stopped:

- the hold search gave each SRAM data input under the margin twice, with
  the same slack, and each got two delay cells (fixed in 7a00493: each
  endpoint once, with its worst slack);
- the router, run in the session after an extraction, stopped at once
  with DRT-1010 ("unsupported non-orthogonal wire") on nets that no step
  had touched, after the extraction had reordered their wires (fixed in
  27f08c8: each mend round runs in a session of its own, after an
  extraction in a session of its own).

The trial of 27f08c8's mend round on run 016's ECO result then gave the
same mend as section 1, and sign-off's slack, electrical and clocks groups
passed on it (runs/016_mend_trial.txt).

5 Own checks
============

make signoff ran its hand-off and view checks and the own checks after its
sign-off run, and ended with make's error status from the one failing
target, the rate switch on the routed netlist (the pending row in
signoff/pending; its figures are the same as run 016's but for 0.1 ps at
the register pin).

.. code-block:: text

   check_handoff_sdc: 54 figures PASS, largest difference 3.1 ps (setup/mode_b/slow_1p08V_125C)
   check_timing_view: every mode at slow and fast passed, largest difference 2.1 ps
                      (shift slow scan_out setup)
   LEF CHECK PASSED   (west 142, east 131, south 25, north 0; keep-out on Metal1 to Metal5)
   switch: 19 passed, 0 failed            (RTL; longest switch 84.04 ns, shortest phase 4.6875 ns)
   switch-netlist slow: 4 passed, 16 failed   (every seed: core_clk low phase 4.5861 ns at the
                                              tree root, 4.6208 ns at a register clock pin;
                                              longest switch 84.06 ns; packets correct)
   switch-netlist fast: 4 passed, 16 failed   (4.6472 ns and 4.6605 ns; longest 82.71 ns)
   fourstate: 2 passed, 0 failed
   scan: 11 passed, 0 failed             (8 chains of 152, 947 and 6 x 948 registers; a broken
                                          chain is caught)
   check-clock-tree: 0 of 6 runs failed (sign-off's extraction per corner, every mode)
     core mode_a slow  insertion 2.597 ns (max 2.700)  skew 0.465 ns (max 0.600)  PASS
     core mode_a fast  insertion 1.206 ns              skew 0.238 ns              PASS
     core mode_b slow  insertion 2.577 ns              skew 0.465 ns              PASS
     core shift  slow  insertion 2.381 ns              skew 0.465 ns              PASS
     link mode_a slow  insertion 1.160 ns              skew 0.105 ns              PASS
   check_tm2_spacing: 0 gaps under 5.0 um beside a line wider than 5.0 um  PASS
   check_floorplan (final): utilization start 52.9% (target 53% +/- 1), placed 58.8%  PASS

6 Verdict and what is open
==========================

Signed off: SIGNOFF PASS in the release run (30 groups pass) and in make
signoff's own run (29 pass, the record group not applicable). Closed in
this run, beside what run 016 closed: hold in every mode and corner and the
SRAM output loads, by the ECO's mend round. Open: the rate switch on the
routed netlist (own check, pending), whose every clk_800 low phase is
0.10 ns short at the slow corner from the clock root path's unequal rise and
fall delays. runs/017_worst_paths.txt holds the worst paths per mode
(flow/scripts/worst_paths.py on the release run's reports), and
runs/floorplan.png and runs/layout.png show this run's layout
(``make picture`` and ``make floorplan-picture`` in the run's clone after
make signoff).
