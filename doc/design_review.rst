=============================
ishizuchi-ct design review
=============================

1 Findings
==========

The plan was reviewed before design work against the requirements, by
working concrete cases through it. The table keeps each finding with its
failing case, its severity, the fix that the plan and the specification now
carry, and the test or run that covers it. A cover that has not run yet says
so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - State RAMs power up random. The first beat of a slot reads X, writes
       X back, and the slot never recovers. A core reset also leaves old
       state behind.
     - blocking
     - A valid flag per slot and lane, cleared by core_rst_n and set by the
       port B write, forwarded with the state; the initial state is used
       while it is clear.
     - bench run ``test=workload`` from random memory contents; bench run
       ``test=core_reset`` (state restart); gate simulation from random
       starts
   * - DR-2
     - A reset of one FIFO side clears its Gray pointer alone, so the other
       side sees a false count and sends stale beats.
     - major
     - Pointers clear only under both resets. A reset of one side alone
       empties the FIFO by moving the read pointer to the write pointer, and
       the running side stops first.
     - bench runs ``test=core_reset`` and ``test=link_reset`` at several
       FIFO occupancies
   * - DR-3
     - One active configuration set serves both the lanes and the reader,
       so frame n is labelled with frame n+1's fields.
     - major
     - Two processing sets named by a set index carried with each beat, and
       a label record per buffer.
     - bench run ``test=config_changes``
   * - DR-4
     - Each lane is walled in by its RAMs with a 17 um corridor, and the
       core trunk detours.
     - major
     - RAMs flush with the west edge, a vertical channel of about 95 um,
       bank columns 20 um apart. Each pol Y RAM faces the band, so that no
       lane's logic lies on both sides of a RAM (run 005). The core tree is
       the flow's own, with buffers at the mean place of their loads, so it
       needs no corridor of its own.
     - floorplan check in CI (macro orientation passes from run 005);
       global route overflow and congestion map at placement. After the
       first routing (run 007) nets between a lane's two sides ran round
       the RAM's end (setup -2.55 ns). The core tree now parts its groups at
       the RAMs (run 011), and the ECO buffers the slow routed nets. Run
       021: no global route overflow, 0 router violations, every lane path
       meets setup (worst lane endpoint u_lane_1.u_state_update_y
       power_high_3[5], +0.275 ns at the slow corner), and the floorplan check
       passes on the final layout
   * - DR-5
     - A pulse limit of 4.69 ns fails every clk_800 phase.
     - major
     - The limit is 4.6875 ns exactly, on both phases, at 100 fs
       resolution.
     - rate-switch simulation, seen to fail on a shortened pulse
   * - DR-6
     - The FIFO storage paths between core_clk and link_clk have no bound.
     - major
     - No clock groups between the two clocks; set_max_delay
       -ignore_clock_latency of one destination period with set_false_path
       -hold, with the written reason.
     - sign-off timing, constrained and exceptions checks in mode_a and
       mode_b; crossings
   * - DR-7
     - A core reset in mode_b restarts the core on clk_800.
     - major
     - clock_select resets with both legs off and starts the selected leg.
     - bench run ``test=mode_b``; rate-switch simulation resets once in
       each mode
   * - DR-8
     - Reset synchronizers in the scan chains clear the chains during shift.
     - major
     - Reset synchronizers out of scan, and a test_mode bypass of each
       domain's reset.
     - scan shift simulation through every chain, which passes on runs 008
       and 009 with patterns of zeros and ones; sign-off crossings passes with the
       synchronizers out of the chains
   * - DR-9
     - An odd bf_channel overwrites another pair's word.
     - minor
     - Such beats are dropped and counted, and the count is in the header.
     - bench run ``test=tags``
   * - DR-10
     - The link side cannot take a beat every link_clk cycle.
     - minor
     - link_valid can drop within a packet, as the interface states.
     - link-side checker in every bench run accepts gaps
   * - DR-11
     - In shift mode, FIFO paths from the short link tree to the long core
       tree miss hold.
     - minor
     - Delay cells on those paths.
     - hold in mode shift at every corner (sign-off). Run 021: shift hold
       +0.043 ns slow, +0.114 ns typical, +0.035 ns fast, with the paths
       between the trees and the bf_data inputs met and nothing pending
   * - DR-12
     - sg13g2_slgcp_1 is a cell not to use on the platform.
     - minor
     - The flow lifts it for that cell alone.
     - synthesis log and cell report
   * - DR-13
     - A single last-write register is overwritten before the returning
       beat reads it.
     - minor
     - Two hold registers behind the write data register.
     - lane state-loop model; bench run ``test=smallest_map``

2 Second review
===============

A second reading of the plan raised four cases. Each is kept below with the
same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - SR-1
     - An observation stops after sample 7 of frame N. The next first beat
       swaps the buffers and the reader sends frame N with samples 8 to 15
       of frame N-2. A frame that ends cleanly waits for the next
       observation and is lost on a core reset.
     - major
     - The writer counts the words of a frame and hands the buffer over when
       the count is complete. A new first beat restarts an incomplete
       buffer.
     - buffer ownership model; bench run ``test=tags``
   * - SR-2
     - The label record is copied at the writer, seven edges after the
       processing set, so a group count written just after a first beat
       labels the frame with the new count.
     - major
     - The label fields are captured in the processing set at the first
       beat, and the writer copies them by the beat's set index.
     - bench run ``test=config_changes``
   * - SR-3
     - A reset of one side clears FIFO pointers asynchronously while the
       other side reads them, so a mixed beat, a false link_last or a
       metastable control flop can reach the link.
     - major
     - Assertion of the other side's reset is synchronized, the running side
       stops first, and only both resets together clear the pointers.
     - bench runs ``test=core_reset`` and ``test=link_reset``
   * - SR-4
     - A channel map written over two idle gaps straddles a first beat, and
       the frame gets half old and half new channel numbers.
     - major
     - A COMMIT write. A first beat applies the shadows only if the latest
       write was a COMMIT.
     - bench run ``test=config_changes``

3 Closure review
================

The first full pass left misses in four classes, and its constraints had
drifted from the sign-off modes. Each case is kept below with the same
columns. The covers name the runs that measure them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - CR-1
     - Free registers in a lane gap (input stage beat_data) get a light
       group of their own, driven over a long wire. Their clock arrives
       0.3 ns early, so the core tree's skew is 0.927 ns at the slow corner
       and 9 clock pins see 271.9 ps of slew at the typical corner (run 011).
     - major
     - The tree parts its groups by side of the state RAMs only below the
       lane gates, and every clock port drives a buffer beside it.
     - sign-off clocks group; ``make check-clock-tree`` (insertion, skew
       and worst slew per tree, mode and corner). Run 013: skew 0.731 ns at
       the slow corner, clock pin slew 216 ps on 7 pins, port skew 0.521 ns.
       With the tree's last level parted by side of a lane wall (19ea9d2)
       and the ECO's tree balance, run 016: clock pin slew 131.5 ps, port
       skew 0.143 ns, clocks group pass; the clock tree check passes
       in every mode and corner (core 2.597 ns and 0.465 ns at the slow
       corner in mode_a). Run 017: the same figures, clocks group pass.
       Run 021, with the seven new gates at the east gates' level and the
       tree's cuts in the widest gap near the even cut: clocks group pass
       (clock pin slew 121.2 ps, core_clk port skew 0.182 ns), clock tree
       check pass (core 2.517 ns and 0.465 ns at the slow corner in mode_a,
       2.484 ns in mode_b; run 019 missed 2.7 ns with 2.742 ns)
   * - CR-2
     - The routed wire round the state RAMs is longer than the placement
       estimate, so 3 state RAM address pins see 0.631 ns against the
       macro's 0.595 ns and 2 bank outputs drive 68.9 fF against 64 fF
       (run 011). The ECO can only resize on extracted parasitics.
     - major
     - The design repairs after placement and global routing keep 20%
       slew and capacitance margins, so these nets get their buffers before
       routing.
     - sign-off electrical group; flow/scripts/macro_pin_nets.py (driver,
       load and routed length at every SRAM pin). Run 013: one address pin
       at 0.603 ns and one bank output at 65.5 fF. Run 016, with the ECO's
       per-corner extraction and buffers at SRAM pins: every SRAM input
       slew passes (worst 0.4015 ns), one bank output at 76.1 fF (bank_0
       A_DOUT[36], 40.6 fF before the ECO's own rerouting). Run 017, with
       the ECO's mend rounds on the extraction of its own routing (6 bank
       outputs over 48 fF get a buffer at the pin): electrical group pass,
       worst SRAM input slew 0.4015 ns, worst SRAM output load 47.86 fF.
       Run 021: electrical group pass, 0.3746 ns and 46.66 fF, with the
       mend rounds also buffering nets over their Liberty capacitance or
       slew limit (run 019: one net at 318.4 fF against 300)
   * - CR-3
     - One round of antenna repair in the ECO leaves 7 nets over the ratio
       (worst 372 against 200, run 011), since its reroute makes new ones.
     - minor
     - The ECO repeats antenna repair and detailed routing until no net is
       over the ratio, within 4 rounds.
     - sign-off antenna group: run 013, 0 nets after two rounds; run 016,
       0 nets after three; run 017, 0 nets after three, and none after its
       mend round; run 021, 0 nets after two, and one round in its first
       mend round; run 022, 0 nets after two, and two rounds in its first
       mend round. The router's check does not see the macros' metal and
       gates: CR-6
   * - CR-4
     - An SRAM input's hold time is about 1.0 ns at the slow corner. The
       general hold repair puts its delay cells on the first driver that the
       path shares, so 1.24 ns of delay sits on a requantizer setup path
       (u_lane_0.u_state_update_x.write_data[30], +0.314 ns, run 011).
     - major
     - SRAM inputs short of hold get delay cells of their own at the pin,
       at the tree stage and again at global routing, before each stage's
       general repair.
     - flow/scripts/hold_cells_on_setup_paths.tcl. Run 014 had the tree stage
       step only: 36 delay cells on 20 of the 100 worst paths and setup
       -0.131 ns, from the global-route repair. Run 016, with the step at
       global routing too: no delay cell on the 100 worst mode_a setup
       paths, setup +0.289 ns; hold misses by 0.056 ns at four SRAM data
       inputs after the ECO's tree balance. Run 017, whose ECO mend round
       puts a delay cell at each SRAM data input under 0.03 ns on the
       extraction of its own routing (8 pins, each with over 8 ns of setup
       slack): hold +0.031 ns fast, +0.079 ns typical, +0.154 ns slow, no
       delay cell on the 100 worst mode_a setup paths, setup +0.289 ns.
       Run 021: delay cells at 5 endpoints in its mend rounds (SRAM data
       inputs and the input stage's data pins), hold +0.035 ns fast,
       +0.114 ns typical, +0.043 ns slow, setup +0.042 ns. 8 of the 100
       worst mode_a setup paths pass one delay cell, the one that the flow
       put on u_lane_1.u_state_update_y.write_data[12] (0.765 ns) for its
       state RAM data input, and keep +0.275 ns or more
       (flow/scripts/hold_cells_on_setup_paths.tcl on the release run's
       slow extraction)
   * - CR-5
     - The flow's SDC retyped the clocks, resets and FIFO exceptions of the
       mode files, so the layout and sign-off could time different
       constraints.
     - minor
     - The flow's SDC sources the mode files' pieces and adds only the
       scan_clk bounds and budgets for the free test pins.
     - written constraints of the old and new file on run 011's layout are
       the same set, with the same slack; sign-off sdc, constrained and
       exceptions groups pass in runs 013, 016, 017, 018 and 021
   * - CR-6
     - The router's antenna check knows an SRAM pin by its LEF figures
       alone. In the merged GDS, with the metal and gates inside the macro
       and a driver counted only from the metal that joins it, a
       measurement of 4f300e8's final GDS (not repeated here, as that
       layout was not rebuilt) gave u_lane_1.u_state_ram_x.u_macro/A_ADDR[6]
       (net net6576) a ratio of 259 on Metal4 against 200, while sign-off's
       antenna group passed. An SRAM input's own wire inside the macro
       counts towards the ratio, and any new route moves such faults to
       other nets.
     - major
     - An sg13g2_antennanp beside every SRAM input and every cell input
       that an SRAM output drives, placed before global routing and again
       after each stage or ECO round that moves such a pin to a new net
       (flow/diodes.tcl); the own check ``make check-antenna-gds`` runs the
       kit's antenna deck in a copy that counts a diffusion only from the
       metal that joins it.
     - ``make check-antenna-gds``: run 022 (the first layout with the
       diodes, 2,955 of them), no gate over the ratio on the final GDS. The
       routed base of a trial build equal to run 022's has none with its
       diodes, and 74 gates over the ratio with every diode taken out (pin
       diodes and the router's repair diodes), 2 inside the SRAM macros

4 Hand-off review
=================

The views for the chip top were read against the way a chip team uses
them. Each case is kept below with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - HO-1
     - The hand-off SDC was the flow's written file: mode A only, with
       test_mode and scan_en free, and port budgets that need a sign-off
       helper to evaluate.
     - major
     - One stand-alone SDC per mode, with the port budgets as numbers, the
       reference pin named in full, and the reason beside every exception.
     - ``make check-handoff-sdc``: worst setup and hold slack within 2.0 ps
       of sign-off's in every mode and corner (run 011); within 3.3 ps (run 021);
       within 4.1 ps (run 022)
   * - HO-2
     - The Liberty views were written for mode A only, so they had no clk_640
       arcs and no shift timing, and no beamformer arcs at all, because
       core_clk is generated inside the block. At the slow corner the output
       load was counted twice and the input edges were ideal.
     - major
     - A view per mode and corner. The generated clock is removed in the
       view's session, the ports keep the SDC's drivers, and each input's
       driver delay is taken off in a second session.
     - ``make check-views``: every port group within 2.2 ps of the flat
       layout in every mode at the slow and fast corners (run 011); within
       3.5 ps (runs 021 and 022)
   * - HO-3
     - The rate switch was simulated on the RTL only, so a glitch that the
       clock path's cells make could not show.
     - major
     - The same simulation on the routed netlist, with the delays written
       from SDF at the slow and fast corners.
     - ``make switch-sim-netlist`` (run 011): switch time, restart and
       packets pass; every clk_800 low phase at the core tree is 4.598 ns
       (slow) against 4.6875 ns, a miss listed in signoff/pending. Run 016: the
       same, 4.5861 ns at the tree root and 4.6207 ns at a register clock
       pin at the slow corner, switches within 84.06 ns, packets correct.
       Run 017: the same, 4.6208 ns at the register clock pin. Run 021:
       4.5896 ns and 4.5752 ns, switches within 83.85 ns, packets correct

5 Clock gating review
=====================

The clock gates added for power recovery change the clocking, so the
changed plan was reviewed again, from the requirements and the plan alone,
by working concrete cases through it. Each case is kept below with the same
columns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - PR-1
     - The interface loads a set at every first beat, with the previous
       set's fields while an update is in progress, but the set gate opens
       only on a first beat after COMMIT. After a committed T of 3000 and
       an uncommitted T of 500, frame 3 would keep the T of frame 1.
     - major
     - The block keeps the set in use and its index at a first beat with
       the update in progress, which gives every stage the fields that the
       interface gives. The specification now says so. COMMIT tracking is a
       level, so every first beat after a COMMIT loads a set until the next
       counted write.
     - bench run ``test=config_changes``; bench vectors
       ``commit_and_drops``; gate simulation of the bench on the final
       netlist in sign-off. Run 021: bench 18 of 18, gate simulation 24 of
       24
   * - PR-2
     - The plan said that gated registers clear on clock edges during
       reset, but the core clock is stopped in reset and the flops reset
       asynchronously. Read as a synchronous reset, the lane gate has no
       reset term and a slot's valid flag would survive a core reset.
     - major
     - Every register has the asynchronous reset. The reset term of the
       configuration and label gates serves a simulation that holds the
       reset from time zero, which sees no reset edge (the first version of
       the change failed 10 of 18 bench runs on the RTL for this reason).
       The lane's slot flags and valid chain are on the free clock. The
       specification now says so.
     - bench runs ``test=core_reset`` and ``test=reset_sweep``; sign-off
       gate simulation from random starts and from all ones; four-state
       simulation. Run 021: all pass
   * - PR-3
     - A first beat that restarts the buffer being filled must copy the new
       frame's label fields, and the interface said so only for a free
       buffer.
     - minor
     - The record's enable is the writer's frame start, which includes a
       restart, as before the change. The interface's restart row now says
       that the record is copied.
     - bench run ``test=tags`` (259 restarts), ``test=core_reset`` (5),
       ``test=mode_b`` (1), with the headers checked
   * - PR-4
     - The frame sample count gate's 80 registers could include the running
       dropped beat counter, which must count on any cycle.
     - minor
     - The running counter stays on the free clock. The specification lists
       the registers behind the gate.
     - bench run ``test=tags`` (dropped beats counted in the header)
   * - PR-5
     - Each Gray pointer was bounded by 8.0 ns with the clock latency left
       out. A bit launched 0.5 ns late over a 7.8 ns path and the next step
       over 0.2 ns could be captured together as a pointer two steps on.
     - major
     - Each pointer is bounded by the shorter period less the skew allowed
       on both trees, 8.0 - 1.2 = 6.8 ns, in the mode files and the hand-off
       SDCs.
     - sign-off slack, constrained and exceptions groups in mode_a and
       mode_b. On run 017's layout the read pointer path is 1.28 ns at the
       slow corner, 5.16 ns inside the new bound. Run 021: all three groups
       pass
   * - PR-6
     - The plan's limit of 512 registers a gate and its lead of four cells
       hold for the gates other than the lane's only. A lane gate has three
       levels below its buffer and leads by five cells.
     - minor
     - The specification gives both limits and both leads.
     - the tree script stops (FLW 912) on a gate whose registers do not fit
       its levels; sign-off's gating check in every mode and corner. Run
       021: the new gates drive 80 to 469 registers and the lane gates
       1,118 and 1,119; every gate enable meets its check (slack group)
