==============================
ishizuchi-ct integration notes
==============================

1 Instances
===========

The chip carries two instances of ishizuchi_ct, one per station beam. Both
are the same hardened block, with the same views. Each instance takes its own
beamformer stream and drives its own link port, and the two share only the
clock and reset sources at the chip top.

The block is flat, with one level (ishizuchi_ct). Its outline is
2516.16 um by 1689.66 um, and it holds eight SRAM macros. Figures in this
document come from run 022, the make signoff of commit cfedd82, which is
release 1.3 and signed off, unless a figure names another run. Releases 1.2
(commit 2f6e693, run 021, the same outline) and 1.1 (commit 27f08c8, run
017, 2529.6 um by 1697.2 um) are also signed off. One own check is open in
all three, the rate switch on the routed netlist (section 4).

2 Views
=======

The Makefile builds the hand-off views from the signed-off layout under
build/views. File names give the mode and the corner. The table lists them
and how each is made.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - View
     - Make target
     - Contents and method
   * - GDS
     - ``make gds``
     - the routed layout with the cells' and macros' layouts merged, no
       metal fill
   * - Netlist
     - ``make netlist``
     - the final Verilog netlist, without physical-only cells (antenna
       diodes, fill, taps)
   * - LEF
     - ``make lef``
     - the abstract, with signal pins on Metal2 and Metal3 at the edges,
       supply pins on TopMetal2, and the monitor keep-out as its own
       obstruction on Metal1 to Metal5
   * - SPEF
     - ``make spef``
     - parasitics at each extraction corner (slow_1p08V_125C, typ_1p20V_25C,
       fast_1p32V_m40C), extracted with the kit's OpenRCX rules as sign-off
       extracts them
   * - Liberty
     - ``make liberty``
     - one timing view per mode (mode_a, mode_b, shift) and corner (slow,
       typ, fast), ishizuchi_ct_MODE_CORNER.lib, each written in a session of
       its own with that corner's SPEF and the mode's SDC without port
       budgets and loads. The arcs count from the input drivers that the
       SDC names, less each driver's delay into the view's pin.
   * - SDC
     - ``make sdc``
     - one stand-alone file per mode, ishizuchi_ct_MODE.sdc, with the port
       budgets written as numbers and the reason beside every exception; it
       is built after the sign-off run, whose parasitics it reads

Each view has a check of its own. The table gives the results on run 022.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - Method
     - Result (run 022)
   * - ``make check-handoff-sdc``
     - each SDC read fresh with the layout, the corner's Liberty and
       sign-off's SPEF; worst setup and hold slack against sign-off's,
       per mode and corner, within 10 ps
     - pass, 54 figures, largest difference 4.1 ps
   * - ``make check-views`` (timing)
     - each Liberty view in a small top with the same numeric port budgets,
       against the flat layout with SPEF, per port group, within 20 ps
     - pass in every mode at both corners, largest difference 3.5 ps
       (scan_out setup)
   * - ``make check-views`` (LEF)
     - the LEF read back: the side of every pin and the keep-out on Metal1
       to Metal5
     - pass (west 142 pins, east 131, south 25)

The views hold for the driver that the SDC gives every input
(sg13g2_buf_4). The top adds its own driver into the pin's capacitance as a
lumped load, where the block's routed port net shields part of it, so
another driver changes the arcs of a long port net by the difference.
scan_clk has the longest port net (157 fF at the slow corner in run 011).
There, sg13g2_buf_4 reads 188.2 ps into the lumped pin against 174.6 ps into
the routed net.

The netlist leaves out the antenna diodes that the SPEF names, so a timer
that reads the netlist with the SPEF leaves 54 loaded nets without
parasitics (run 011). Worst hold then reads 3.6 ps better at the fast corner
than sign-off's. The layout (LEF/DEF or the database) carries the diodes.

3 Clocks
========

Four clocks enter the block. clk_800, clk_640 and scan_clk enter on the
south edge below the vertical channel, and link_clk at the east end of the
south edge. The table gives their periods.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Port
     - Period (ns)
     - Use
   * - ``clk_800``
     - 9.375
     - core clock in rate mode A (106.67 MHz)
   * - ``clk_640``
     - 11.71875
     - core clock in rate mode B (85.33 MHz)
   * - ``link_clk``
     - 8.0
     - link port and the FIFO's read side
   * - ``scan_clk``
     - 40.0
     - scan shift, on both trees while ``test_mode`` is high

The clock mux (clock_select) passes one rate clock to the core tree, so the
core tree's clock is a generated clock, core_clk, on the mux output. The top
must bring both rate clocks to the block at all times, including during
core_rst_n, because the mux's synchronizers run on them. link_clk must also
run at all times. A stop of link_clk outside a reset is outside the interface
specification.

The insertion delay from each clock port to the registers and macro clock
pins is given below, at the slow and fast corners, with sign-off's
extraction.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Tree
     - Insertion slow (ns)
     - Skew slow (ns)
     - Insertion fast (ns)
     - Skew fast (ns)
   * - core (core_clk, mode_a)
     - 2.587
     - 0.536
     - 1.222
     - 0.293
   * - core (core_clk, mode_b)
     - 2.554
     - 0.536
     - 1.212
     - 0.293
   * - link (link_clk)
     - 1.139
     - 0.085
     - 0.487
     - 0.051

Insertion counts from the rate clock's port, and skew includes the SRAMs'
clock pins (``make check-clock-tree``, run 022). Both trees are within the
specification's 2.7 ns and 0.6 ns. The Liberty views carry the insertion in
their arcs, so the top balances its own registers against them.

4 Rate switch
=============

A rate change is made between observations by changing ``rate_sel`` (0 for
clk_800, 1 for clk_640). The running leg stops at a falling edge, and the
new leg starts after it, so no high or low phase on core_clk is shorter than
4.6875 ns. The switch is complete within 8 cycles of clk_640 after the change
of rate_sel. The beamformer holds bf_valid low from the change until then,
and resumes on the new clock. No reset is needed.

The rate-switch simulation (``make switch-sim``, run 022) gives these
figures on the RTL over 16 random phases.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Limit
   * - shortest core_clk phase
     - 4.6875 ns
     - at least 4.6875 ns
   * - slowest switch
     - 84.04 ns
     - 93.75 ns (8 clk_640 cycles)
   * - packets after the switch
     - correct
     - correct

The same simulation on the routed netlist (``make switch-sim-netlist``, run
021, the delays of sign-off's extraction written into the netlist) switches
within 83.85 ns at the slow corner and 82.61 ns at the fast corner, with
correct packets. Every clk_800 low phase at the core tree is short of
4.6875 ns: 4.5896 ns at the tree root and 4.5752 ns at a register clock pin
at the slow corner, 4.6476 ns and 4.6353 ns at the fast corner. No phase
near a switch is shorter than the rest. The clock OR, the test mux and the
clock gate at the tree root rise and fall with different delays, so a board
clock at exactly 50% duty reaches the registers with a high phase 0.13 ns
(slow) to 0.05 ns (fast) longer than its low phase. The top should
allow for this in any clock it drives close to the block's period, and this
miss is listed as open.

5 Resets
========

Each domain has its own active-low reset, asserted asynchronously and
released through a synchronizer. At power-up both are asserted together. A
simulation must assert each reset after time zero (start it high, then take
it low). Held low from time zero, the core reset synchronizer, whose clock is
stopped during the reset, gets no edge, and a two-state simulation can leave
the core side at its start values. The table gives the minimum lengths.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum low
     - Condition
   * - ``core_rst_n``
     - 200 ns
     - clk_800, clk_640 and link_clk running; a beat is accepted from the
       8th rising edge of the selected clock after release, or from the
       11th where rate_sel changed within 8 clk_640 cycles before release
   * - ``link_rst_n``
     - 200 ns
     - clk_800, clk_640 and link_clk running; link_valid is low at the
       first three rising edges of link_clk after release

Each reset may be asserted alone afterwards, in mid-traffic, as the interface
specification describes in section 9.

A link reset drops link_valid at once, so the packet that the link block is
receiving ends without link_last. link_rst_n must therefore also reset the
link block's receive side, which discards that packet. The first beat after
release is a header.

6 Port budgets
==============

Budgets count from the mean clock arrival at the block's port registers.
The stand-alone SDC names, for each clock, the one register whose arrival is
nearest that mean at every corner as the reference pin. The top must
balance its own launch and capture registers to the block's insertion. The
table gives the budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - Max (ns)
     - Min (ns)
     - Mode
   * - ``bf_*`` inputs
     - core_clk
     - 4.2
     - 0.0
     - mode_a
   * - ``bf_*`` inputs
     - core_clk
     - 5.3
     - 0.0
     - mode_b
   * - ``link_data``, ``link_valid``, ``link_last`` outputs
     - link_clk
     - 3.2
     - 0.0
     - mode_a, mode_b
   * - ``link_ready`` input
     - link_clk
     - 3.2
     - 0.0
     - mode_a, mode_b
   * - ``scan_in``, ``scan_out``, and in shift every functional port
     - scan_clk
     - 20.0
     - 0.0
     - shift

Every input is driven by a sg13g2_buf_4 and every output sees 10 fF in the
block's sign-off. rate_sel, core_rst_n and link_rst_n are asynchronous.

7 Power and keep-out
====================

The supply pins VDD and VSS are horizontal TopMetal2 straps across the full
width of the block. The static IR drop limit of 3% per rail is shared
between the block and the chip grid, since their drops add. The table gives
the block's share in run 022, with every strap fed at the block edge.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Rail
     - Block drop
     - Limit, block and grid
     - Left for the chip grid
   * - VDD
     - 0.097%
     - 3%
     - 2.9%
   * - VSS
     - 0.083%
     - 3%
     - 2.9%

Power at the typical corner with the bench's sustained workload is
67.51 mW in mode_a (sign-off, run 022; release 1.1: 84.64 mW), and 54.17 mW
in mode_b by the project's own measurement (``make power``, the same
workload with rate_sel held at 1, on sign-off's typical extraction).

The process and temperature monitor's keep-out at the north-east corner,
from (2366.16, 1539.66) to (2516.16, 1689.66) um, has no cells and no routing
on Metal1 to Metal5. TopMetal1 and TopMetal2 cross it.

8 Scan and test mode
====================

Scan uses 8 chains from scan_in[7:0] to scan_out[7:0], enabled by scan_en
with test_mode high. In test_mode both clock trees take scan_clk, and each
domain's reset comes straight from its port, so the resets must stay
inactive during shift. The table gives the chains (run 022, ``make scan-sim``).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Tree
     - Registers
   * - 0
     - link
     - 158
   * - 1
     - core
     - 947
   * - 2 to 7
     - core
     - 948 each

9 What the chip provides
========================

The top must provide the following.

- clk_800 and clk_640 running at all times, link_clk and scan_clk as in
  section 3, and both resets as in section 5.
- Metal fill on every layer, and a density check with the kit's rules over
  the block. The block's GDS has no fill, and its DRC run checks no density
  rule.
- Supply straps over the block's TopMetal2 pins, within the IR budget of
  section 7.
- The process and temperature monitor inside the keep-out, if the chip
  places one there.
