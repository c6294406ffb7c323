=====================================================
Run 008: make signoff from a clean clone, all modes
=====================================================

Commit 7a686c7, ``make signoff NUM_CORES=8`` in a fresh clone with an empty
build folder: synthesis, floorplan, placement, the two clock trees, global
and detailed routing, fill, GDS, one ECO round, the hand-off views, the
whole ``signoff run`` (every group, mode_a, mode_b and shift at the slow,
typical and fast corners) and the own checks.

While the run was in its ECO round, commit 5c0dd94 (the round runs again
only when its inputs change, see the record of runs 006 and 007) was
brought into the clone, and the stamp of the round's inputs was written
once the round had written its GDS, so that the sign-off and own-check
steps did not repeat the round. The flow's inputs are the same in both
commits; the views of this run were written by the Makefile of 7a686c7, so
they hold no typical-corner Liberty.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow setup WNS, slow (ns)
     - Flow hold WNS, slow / fast (ns)
     - Cells, utilization
   * - clock tree
     - +0.403
     - +0.068 / +0.060
     - 65,243, 58.1%
   * - global route
     - -0.414 (TNS -2.769)
     - +0.132 / +0.050
     - 65,820, 58.3%, no overflow
   * - detailed route
     - -
     - -
     - 0 router violations
   * - ECO (both corners in one session)
     - -2.31 before, -1.96 after
     - -0.19 before, +0.06 after
     - 62 buffers, 153 cells resized

Sign-off
========

``signoff run`` (build/signoff, --record, 83 minutes, 69 of them DRC)
passed design, bench, coverage, mutants, size, structure, placement, grid,
parasitics, macros, corners, equiv, crossings, gatesim, constrained,
exceptions, sdc, power (83.9 mW), routing, rtl, ir (0.11% VDD, 0.09% VSS),
lvs, drc (density not checked by the run) and goals:

.. code-block:: text

   SIGNOFF FAIL ishizuchi_ct (not signed off): 24 passed; failed: antenna, record; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The record group failed only on the commit's stale pending row for
runs/signoff.csv (``nothing fails under the pending row ishizuchi_ct:record:
remove the row``); the figures were written, and are committed as
runs/signoff.csv. The lock group was not applicable in that clone: signoff
found no lock to compare with. Its misses, each now listed in signoff/pending:

.. code-block:: text

   FAIL  antenna   clock_tree_gated_620_clock on Metal3 at u_lane_1.u_state_update_y.ram_state[7]/CLK (ratio 532.16, at most 200.00)
   OPEN  slack     setup/mode_a/slow  -2.392 ns, write_data[3] to power_high_3[6] of lane 1 pol Y; 23 of 14111 endpoints
                   setup/mode_b/slow  -0.118 ns, the same path; 3 endpoints
                   hold/mode_a/fast   -0.097 ns, bf_data[79] to u_input_stage.beat_data[79]; 3 endpoints (typical -0.054)
                   hold/shift/fast    -0.112 ns, the same; 3 endpoints (slow -0.002, typical -0.078)
   OPEN  electrical slew/mode_a/slow  89 pins over; worst _167216_/B 4.421 ns (at most 2.507)
                   capacitance        16 pins over; worst _140961_/Y 360.8 fF (at most 300)
                   fanout             clk_640 9, clk_800 9 (at most 8)
   OPEN  clocks    tree: clk_640, clk_800 drive 8 registers with no tree between
                   port_skew/mode_a/slow/core_clk 0.715 ns (at most 0.5), u_input_stage.beat_data[74] at 2.756, mean 2.041
                   slew/mode_a/typ 333.27 ps (at most 150), u_lane_1.u_state_update_y.ram_state[7]/CLK; 18 of 6815 pins

The worst path of each mode and check is in runs/008_worst_paths.txt
(flow/scripts/worst_paths.py on the run's sign-off reports).

Own checks
==========

``make own-checks`` in the same run (the make ended at 18:21, 4 h 20 min
after it started, with 8 threads and another run beside it for the first
hour):

.. code-block:: text

   switch: 19 passed, 0 failed                  (rate switch, 16 seeds and 3 faults)
   fourstate: 2 passed, 0 failed
   scan: 11 passed, 0 failed, 260 s             (8 chains: 152 on the link tree, 947 or 948 on the core tree; broken chain caught)
   check_tm2_spacing: 0 gaps under 5.0 um beside a line wider than 5.0 um over more than 50.0 um  PASS
   PASS  utilization        start 52.9% (target 53% +/- 1, flow setting 53.0%), placed 58.4%
   PASS  keep-out routing   unblocked layers: none; Metal1 to Metal5 shapes inside: 0
   PASS  macro orientation  8 macros, R0 or MX with the pin edge toward their logic; misses: 0
   PASS  scan chains        8 of 8 stitched (flow setting 8), 6787 of 6787 scan registers on them; misses: 0
   FLOORPLAN CHECK PASSED
   check-clock-tree: 6 of 6 runs failed

Clock tree check
----------------

.. code-block:: text

   core mode_a slow core_clk from clk_800  sinks 6653 (macro pins 12)  insertion 2.929 ns (max 2.700)  skew 1.057 ns (max 0.600)  FAIL
       latest   2.929  u_lane_0.u_state_update_y.ram_state[13]$_DFF_PN0_/CLK
       earliest 1.872  u_config_regs.shadow_first_channel[294]$_DFFE_PN0P_/CLK
   core mode_a fast core_clk from clk_800  sinks 6653 (macro pins 12)  insertion 1.599 ns (max 2.700)  skew 0.676 ns (max 0.600)  FAIL
   core mode_b slow core_clk from clk_640  insertion 2.897 ns  skew 1.057 ns  FAIL
   core shift  slow scan_clk from scan_clk insertion 2.815 ns  skew 1.057 ns  FAIL
   link mode_a slow link_clk  insertion 1.120 ns  skew 0.085 ns  PASS  (shift: 1.435 ns, 0.085 ns)

Diagnosis
=========

The setup, clock slew and antenna misses trace back to the state RAMs'
walls. The RAMs block Metal1 to Metal4 and Metal5 runs east-west, so a net
between a lane's band side and its gap side runs round the RAM's east end,
and the placer, which counts a net's bounding box, does not see it:

- setup: the lane 1 pol Y power path (select or write_data in the band,
  the power logic in the gap, power_high_3 in the band) has two such nets,
  of 0.30 and 0.21 pF, at 2.9 and 1.0 ns;
- clock: the leaf net clock_tree_gated_620_clock drives six lane 1 pol Y
  sample_shifted registers in the gap (y = 344 to 367 um) and ram_state[7]
  in the band (y = 541 um), so it is routed round the RAM; it carries the
  clock slew and antenna misses. The core tree's spread grew from 0.44 ns
  estimated after the tree to 1.06 ns routed (latest lane 0 pol Y
  ram_state[13]); which branches detour was not measured branch by branch;
- the input registers u_input_stage.beat_data sit late in that tree (0.7 ns
  after the mean that the bf_data budget counts from), hence their hold and
  port skew misses. The flow and the ECO time both corners in one session,
  where the generated core_clk takes the slow latency up to its mux, so
  their hold repair did not see these paths.

The source clocks clk_800 and clk_640 drive the clock_select leg registers
and gates (8 each) directly from the port: the flow builds trees only for
core_clk and link_clk.

Next steps, in order: a region per polarization that holds its registers
and their logic cone (the placer treats a region as a fence, see the
record of runs 006 and 007); the core tree's gated branches kept to one
side of a RAM; a buffer on each source clock before its leg registers; hold
repair on one corner at a time in the ECO.
