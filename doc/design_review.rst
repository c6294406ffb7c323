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
       global route overflow and congestion map at placement. Open: after
       routing (run 007), 44 lane 1 pol Y and 127 lane 0 pol X registers
       lie on the far side of their RAM, and nets between the two sides run
       round the RAM's end (setup -2.55 ns); see the run's record. Fences
       that keep each lane's pol X update in its gap did not cut the nets
       across the RAMs (run 010); the core tree now parts its groups at the
       RAMs (clock nets across them 8 and 19 down to 3 and 6, run 011), and
       the ECO buffers the slow routed nets (run 011)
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
     - hold in mode shift at every corner (sign-off): in runs 008 and 009
       the paths between the trees meet hold; shift mode's only hold misses are three
       bf_data inputs (-0.112 ns fast), listed as pending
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
