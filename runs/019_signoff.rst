=====================================================
Run 019: make signoff of 1acdd91, the link output fix
=====================================================

``make signoff NUM_CORES=8`` of commit 1acdd91 in a clean clone beside the
lock, with an empty build folder and nothing changed in the clone while it
ran (12:20 to 15:07). ``signoff run --release`` ran on the same build from a
second clone of 1acdd91 with its own --out (13:50 to 14:05).

The commit counts the beats of the open packet in the link output register,
so that a packet cut by a core reset never ends on beat 33 (interface 9.1),
and states the true reason for the removal exception on the link reset's
release. The layout otherwise takes the flow of run 018 with the mend
rounds' setup bar (f967adc).

1 Flow
======

.. code-block:: text

   5_1_grt      setup -0.246 ns slow (u_lane_1.u_state_update_y), hold +0.008 ns fast, no overflow
   6_eco        before the repairs, per-corner parasitics: worst slack max -3.57 / min -0.15
                core tree: 127 buffers on early branches, sinks from 2.691 to 3.152 ns
                strong buffers on slow nets and SRAM nets: 542
                worst slack max 0.33 / min 0.06 after the repairs
                touched nets: 2268; antenna repair: 2 rounds
   mend check 0 worst slack max 0.13 / min -0.08; 10 SRAM nets, 22 hold endpoints
   mend round 0 10 strong buffers, 22 delay cells
   mend check 1 1 SRAM net (bank_0 A_DOUT[27]); mend round 1: 1 strong buffer
   mend check 2 nothing to mend

2 Sign-off
==========

The release run ends with two failed groups (notes left out):

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail capacitance/mode_a/slow_1p08V_125C: 1 pins over; worst load_slew9981/X 318.4 fF (at most 300)
           fail capacitance/mode_b/slow_1p08V_125C: 1 pins over; worst load_slew9981/X 318.4 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst load_slew9981/X 318.4 fF (at most 300)
   PASS  slack        63 of 63 items passed
   FAIL  record       16 of 17 items passed
           fail excepted_endpoints: 12466, recorded as 12430 (within 0.02)
   SIGNOFF FAIL ishizuchi_ct (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

Every other group passed, with setup +0.1288 ns (mode_a, slow), hold
+0.030 ns and power 67.90 mW. make signoff's own run (``--record``) failed
on electrical alone.

load_slew9981 is a buf_1 that the base flow's repair put in lane 1. Its net
runs to a flop and a buf_8 about 200 um away, but the ECO's main round
rerouted it over more than 400 um to the east and back, and it timed the
rerouted nets from their pins' box. The mend rounds read their own
extraction, but looked only at SRAM nets, hold and setup. Commit 84ac716
has each mend round also read the capacitance and slew violators on its
extraction and buffer their nets as it does the SRAM nets. The mend check
of that commit lists load_slew9981/X on run 019's ECO result, and a trial
on a copy of the build (the mend rounds again from the main round's
result) put the buffer in round 0 and ended with nothing to mend.
``signoff run`` on the trial layout, every group but drc and lvs, passed
27 groups (electrical 28 of 28, setup +0.1287 ns, hold +0.0308 ns, power
67.90 mW), and its ``--record`` figures are in runs/signoff.csv.

The record failed because runs/signoff.csv still held the figures of the
run 018 mend trial, and the link output change added 36 excepted
endpoints, a count that the record compares exactly.

3 Own checks
============

.. code-block:: text

   switch: 19 passed, 0 failed                  (RTL)
   fourstate: 2 passed, 0 failed
   scan: 10 passed, 1 failed                    (fault broken_chain not caught by the simulation)
   check_tm2_spacing: PASS
   check_floorplan (final): PASS                (8 of 8 chains, 6793 scan registers)
   check-handoff-sdc: 0 of 9 runs failed
   check-timing-views: 0 of 6 runs failed; LEF CHECK PASSED
   switch-netlist slow: 4 passed, 16 failed     (the pending phase, as in run 018)
   switch-netlist fast: 4 passed, 16 failed
   check-clock-tree: 2 of 6 runs failed
     core mode_a slow  insertion 2.742 ns (max 2.700)  skew 0.464 ns  FAIL
     core mode_b slow  insertion 2.709 ns (max 2.700)  skew 0.464 ns  FAIL
     core shift  slow  insertion 2.513 ns, fast 1.220 to 1.318 ns in every mode  PASS
     link              insertion 1.173 ns slow (1.424 ns shift), skew 0.086 ns  PASS

The scan simulation's fault case never ran. The chain breaker moved a scan
data input onto the net ``\first_channel[523]``, an escaped name with
brackets, and wrote it without its escape, so Icarus read a bit of a vector
that does not exist and the broken copy did not build. Commit 84ac716
copies the earlier flop's connection as the netlist writes it. On run
019's netlist the broken copy then builds and its simulation fails chain 3
with 567 mismatches.

The core tree's latest sink is u_lane_1.u_requantizer_x_real.scaled[19],
2.742 ns from clk_800 at the slow corner (run 018: 2.672 ns). Its leaf
buffer drives six registers and this seventh one 360 um away, behind a
level buffer placed beside it, so the path carries two long wires (the
leaf 193 fF, its parent 234 fF). Every other gated branch arrives by
2.544 ns. The tree builder cut each set of loads into groups of equal size
along the longer side of its box, so a few registers of one cluster could
hang on the branch of another. The same check of run 019's base layout,
on the flow's own extraction, reads 2.679 ns at that sink, and the ECO
adds the rest.

The sign-off mutation run on this commit's bench left a survivor at
``u_link_out.packet_beats[5]``. The bench of 1acdd91 has no core reset
placed after a packet's 32nd beat, and test=cut_packets (6711773) catches
it.

4 Verdict
=========

Not signed off: electrical (one net over its capacitance limit) and the
record in the release run, and the own checks miss the core tree's
insertion limit in mode_a and mode_b at the slow corner and the scan fault
case. The electrical and scan fixes are in 84ac716 (run 020), and the tree
builder's cut is the next change. Not checked: the density rules.
