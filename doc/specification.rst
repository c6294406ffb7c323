================================
ishizuchi-ct block specification
================================

1 Design
========

ishizuchi_ct is the beam output stage of the station beamformer chip. It
takes the beamformer's stream of dual-polarization beam sums, steers the
power of every channel toward a set level, requantizes the components to 8
bits, stores the stream channel-major and reads it back time-major, and sends
packets of 8 channels by 16 time samples to the link block. The chip carries
two instances, one per station beam.

The block is one flat level in IHP SG13G2 with eight SRAM macros, closed at
106.67 MHz in mode_a, 85.33 MHz in mode_b and in scan shift, on one layout.
Its ports, registers, packets and reset behaviour are given in the interface
specification, which is the reference for verification. This document gives
the implementation: units, pipeline, clocks, floorplan, power and budgets.

2 Units
=======

The units are listed below in data-flow order. Each module is one file, and
library cells appear only inside the wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Clock select
     - ``clock_select``
     - clk_800, clk_640
     - glitch-free mux, one gated leg per source with its own
       synchronizers, both legs off in reset
   * - Test clock muxes (2)
     - ``clock_test_mux``
     -
     - scan_clk onto the core and link trees when test_mode is 1
   * - Input stage
     - ``input_stage``
     - core_clk
     - port register for all 142 inputs, accept rule, configuration decode
   * - Configuration
     - ``config_regs``
     - core_clk
     - shadow registers, COMMIT tracking, store of two processing sets,
       dropped beat counter
   * - Lane (2)
     - ``lane``
     - core_clk
     - state loop with forwarding, valid flags, requantizer
   * - State memory (2 per lane)
     - ``state_ram``
     - core_clk
     - RM_IHPSG13_2P_256x32_c2_bm_bist, port A reads, port B writes
   * - Corner turn
     - ``corner_turn``
     - core_clk
     - tag delay line, writer, buffer ownership, label record per buffer,
       bank skew, reader with read data registers
   * - Bank (4)
     - ``bank_ram``
     - core_clk
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
   * - Packetizer
     - ``packetizer``
     - core_clk
     - header beat and 32 payload beats per packet, FIFO writes
   * - Link FIFO
     - ``async_fifo``
     - core_clk, link_clk
     - 8 entries of 129 bits, Gray pointers, reset protocol
   * - Link output
     - ``link_out``
     - link_clk
     - output registers, packet end on a core reset
   * - Wrappers
     - ``clock_gate``, ``clock_or``, ``sync_bits``, ``reset_sync``
     -
     - sg13g2_slgcp_1, sg13g2_or2_2, synchronizer flops, reset
       synchronizers with a test_mode bypass

The SRAM BIST ports are tied inactive, and A_DLY and B_DLY are tied to 1 as
the macro datasheets require. The macros are not in scan.

3 Pipeline
==========

3.1 Lane
--------

Edges are counted from the edge that captures a beat in the port register
(edge 0). The state loop is five edges long, which the table shows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - port register captures the beat
   * - 1
     - both state RAMs sample the read address on port A, valid flag read,
       squares started
   * - 2
     - read data register at the macro pins, squares complete
   * - 3
     - forwarding mux, power update, square of the gain
   * - 4
     - power estimate, gain step, write data register
   * - 5
     - port B writes, first hold register; requantizer multiply
   * - 6
     - second hold register; rounding
   * - 7
     - saturation, lane output register

A slot returns to its lane every 4 cycles at the smallest channel map, so its
next read is sampled on the edge of the previous beat's write. The
forwarding mux at edge 3 takes the newest state of the same slot from the
write data register or one of the two hold registers, which covers returns
after 2, 3 and 4 cycles. Later returns read the RAM.

3.2 Corner turn and packetizer
------------------------------

The tags of a beat (slot pair, time index, set index, first beat) travel in a
delay line beside the lanes and meet the lane words at edge 7. The writer
writes one word per cycle at edge 8. The reader addresses both banks of the
buffer it drains on one edge, and the read data registers capture the words
at the next edge. The packetizer adds the header beat and writes the FIFO,
and a full FIFO stalls the reader.

4 Clocks and modes
==================

The clocks are listed below. Setup uncertainty is 3% of each period, and hold
uncertainty is 50 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
   * - clk_800
     - port
     - 9.375
     - 0.281
   * - clk_640
     - port
     - 11.71875
     - 0.352
   * - core_clk
     - clock_select output; master clk_800 in mode_a, clk_640 in mode_b
     - as master
     - as master
   * - link_clk
     - port
     - 8.0
     - 0.240
   * - scan_clk
     - port
     - 40.0
     - 1.200

The three sign-off modes share one layout. Each functional mode times one
leg of clock_select, and holds the other leg's gate enable at 0 by case
analysis on its inner pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - rate_sel
     - test_mode, scan_en
     - Core tree
     - Link tree
   * - mode_a
     - 0
     - 0, 0
     - core_clk from clk_800
     - link_clk
   * - mode_b
     - 1
     - 0, 0
     - core_clk from clk_640
     - link_clk
   * - shift
     - free
     - 1, 1
     - scan_clk
     - scan_clk

core_clk and link_clk meet only in async_fifo and in the reset
synchronizers between the domains. The Gray pointers cross through two-flop
synchronizers, and the storage reaches the link-side output register
directly, because the read side selects an entry only after its write
pointer has passed both link_clk synchronizer stages. These paths are bounded
by set_max_delay -ignore_clock_latency with set_false_path -hold. The bits
of a Gray pointer must arrive within one step of each other, and a step can
follow the last after one launching period. Each pointer is therefore
bounded by the shorter of the two periods less the skew that the bound
leaves out, 0.6 ns on each tree: 8.0 - 1.2 = 6.8 ns in both modes. The
storage and the reset crossings are bounded by one destination period. No clock groups are
declared between the two clocks, since a group would remove the bounds.

The pointer clear, asserted only while both resets are, has no removal
check against the other domain's clock. The first reset to release leaves
the other side in reset, and no register that the clear releases changes on
the next edges. Released by the link reset, the core side may already be
clocked while its reset synchronizer holds it, but the core reset keeps
link_held set, so the write pointer holds, and the read pointer synchronizer
samples a read pointer of zero. Released by the core reset, the link reset
holds the read pointer on a write pointer of zero.

In shift mode both trees carry scan_clk, so paths between the trees are timed
for hold, and FIFO paths from the short link tree into the long core tree
need delay cells.

5 Floorplan
===========

5.1 Outline
-----------

The outline follows from a starting utilization of 53%, counted as standard
cells plus macros over the core area. The macros take 1.441 mm2.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 4
     - 0.385
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - 4
     - 1.056

The floorplan script computes the core from the synthesized cell area and
these macro areas, at an aspect ratio of 1.5. The first synthesis gave 54,149
logic cells with 0.785 mm2 of cell area (run 001), against a planned 33,000
cells and 0.6 mm2. The twelve multipliers of each lane account for most of
the difference. The planned size of the block is therefore about 54,000
cells, and the outline follows from it as shown below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Core area
     - (0.785 + 1.441) mm2 / 0.53
     - 4.20 mm2
   * - Core width
     - square root of 1.5 x core area
     - about 2510 um
   * - Core height
     - core area / width
     - about 1675 um
   * - West column
     - 702.83 um RAM + 95 um vertical channel
     - about 800 um
   * - Bank block
     - 2 x 784.48 um + 20 um gap
     - 1589 um

The west column and the bank block need 2387 um, so the aspect ratio and not
the macros sets the width, and the remaining width widens the vertical
channel and the east margin.

5.2 Placement by data flow
--------------------------

The core is laid out from west to east in the order of the data flow.

- The west column holds the state RAMs flush with the west edge. Lane 0's
  pol X RAM lies at the north edge in R0, with its pins toward a lane gap of
  240 um that holds the pol X state update. Its pol Y RAM lies below the gap,
  also in R0, with its pins toward the band between the lanes, where the pol
  Y state update lies beside the input registers, the configuration and the
  requantizers that it shares nets with. Lane 1 mirrors lane 0 at the
  south-west in MX. With pol Y facing the lane gap, as first planned, the
  placer split the pol Y logic on both sides of its RAM and the routes
  between the parts went round it, which cost 2.4 ns of setup slack in the
  first routed layout.
- A vertical channel of about 95 um runs east of the state RAMs. Metal5 is
  horizontal, so no net crosses a RAM north to south, and every net between
  the band and a lane uses this channel.
- The four banks form a 2 x 2 array east of the channel, 20 um apart in x,
  with a channel of about 550 um between the rows. The north row is in R0
  and the south row in MX, so all bank pins face the channel. Each buffer is
  one column of the array.
- The corner turn's writer and reader lie along the bank pin edges, with the
  read data registers at the pins. The packetizer, the FIFO and link_out sit
  at the channel's east end beside the link pins.
- The process and temperature monitor takes a 150 um square keep-out at the
  north-east corner, with a hard placement blockage and routing blockages on
  Metal1 to Metal5, and no rows, rails or vias.

Pins are placed by interface: the beamformer bus on the west edge, the link
port on the east edge, and clocks, resets, mode inputs and scan on the south
edge. Signals route on Metal1 to Metal5, and Metal5 is the only signal layer
over the macros.

6 Power grid
============

The grid is TopMetal1 and TopMetal2 straps over Metal1 rails, with Metal5
straps across each macro's Metal4 supply stripes (VDDARRAY! joins VDD). The
block's supply pins are its TopMetal2 straps. A TopMetal2 line wider than
5 um keeps 5 um from any line that runs beside it for over 50 um (rule
TM2.bR). Static IR drop must stay within 3% on each rail.

7 Clock tree and scan
=====================

clk_800, clk_640 and scan_clk enter on the south edge below the vertical
channel, with clock_select and the core test mux beside them. link_clk enters
at the east end of the south edge beside the link test mux. The core tree
drives every core flop and the eight macro clock pins. Insertion delay is at
most 2.7 ns from the block's clock port and skew at most 0.6 ns, macro clock
pins included, on each tree in every mode.

The core tree is built by the flow's own script rather than the tree
builder, whose binary H-tree took nine or ten buffer levels and balancing
delay buffers, 4.3 ns of insertion in the first routed layout. The script
puts one buffer beside the test mux and three top buffers under it, then
the same number of buffer levels on every path to a register, a clock gate
counting as one level: five levels to the free registers and macros,
gate, gate buffer and three levels to each lane's registers, and one buffer,
gate, gate buffer and two levels to the registers behind every other gate.
A lane gate can therefore drive up to 4,096 registers and any other gate up
to 512. Every net has
at most eight loads, and each net's loads are split into groups by halving
along the longer side of their box, with the next buffer at the group's
mean place. Each cut falls in the widest gap between neighbouring loads
within half a group of the even cut, as far as the groups on each side can
hold their loads, so that a few loads of one cluster do not hang on the
branch of another. Below each lane gate, loads that lie both
inside the lane gap and beyond it are first parted by side, so that no group
buffer sits over a state RAM with wires round its end to the far side. Each clock gate moves
to the mean place of its registers, and a lane gate with registers on both
sides of its pol Y RAM to that RAM's east end, where the routes to the gap
and to the band part. Each clock port that meets logic (clk_800, clk_640,
scan_clk) drives one buffer beside it; the buffers of clk_800 and clk_640
drive their clock gate in clock_select and, through one more buffer, the
leg's registers. Clock nets
route on Metal4 and Metal5. The tree builder makes the link tree, which has
150 sinks.

Scan uses sg13g2_sdfrbp flops in 8 chains, each within one tree and ordered
by placement. No chain ends on a synchronizer's first stage. The clock_select
leg flops and the reset synchronizers stay out of scan, and in test_mode each
domain's reset comes straight from its port, so a shifted 0 never clears the
chains. Clock gates are sg13g2_slgcp_1 with scan_en on the test enable, so
every gated register shifts with its chain. The platform lists
sg13g2_slgcp_1 as a cell not to use, so the flow lifts that for this cell
alone. The gates are listed below with the registers behind each.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
   * - lane pipeline (1 per lane)
     - a beat at any pipeline stage
     - 1,118 and 1,119
   * - corner turn read side (1 per buffer)
     - capture of a read of that buffer
     - 128
   * - FIFO entry (8)
     - write of that entry
     - 129
   * - configuration scalars
     - any configuration write
     - 81 (each shadow keeps its own address select)
   * - configuration first channels
     - write of a first channel entry
     - 384 (each entry keeps its own select)
   * - processing set (2)
     - first beat with the update complete, into the set not in use
     - 433
   * - frame sample count
     - first beat
     - 80 (the frame's sample count, the next frame's count and the dropped
       beat snapshot)
   * - label record (1 per buffer)
     - frame start into that buffer, a restart of the buffer being filled
       included
     - 469

The gates in the configuration and label records hold 2,349 registers that
load a few times a frame at most. The running dropped beat counter, the
COMMIT tracking and the set index stay on the free clock.

The interface toggles the set index at every first beat and, while an
update is in progress, loads the new set with the previous set's fields. The
block instead keeps the set in use and its index at such a first beat. Every
stage then reads the same fields as the interface gives, and the set gates
open only when a committed update is taken from the shadows.

Every register has an asynchronous reset from the synchronized core reset,
so the gated registers take their reset values while the core clock is
stopped. Each gate in the configuration and label records also opens while
that reset is asserted. Where a simulation starts with the synchronized
reset low and gives it no falling edge, the gated registers take their reset
values on the core clock edges between the rise of core_rst_n and the
synchronizer's release, as the free registers do. A synchronizer that starts
released gets no edge, since the core clock is stopped during the reset, and
the core side then never resets. A simulation must therefore assert
core_rst_n after time zero.

A gate's clock pin lies ahead of its registers' clock pins by the gate, its
buffer and the levels below it: four cells for the gates in the table other
than the lane's, five for a lane gate. Its enable has that much less of the
period than a register's data, and sign-off's gating check times it.

8 Budgets
=========

The tightest paths at the slow corner (1.08 V, 125 C) with 5% OCV are
estimated below from the kit's Liberty. The SRAM access times are the
Liberty's clock-to-output at the smallest load.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget (ns)
     - Use (ns)
   * - Bank read to read data register, mode_a
     - 9.375 - 0.281 = 9.094
     - 7.27 access, 5% derate, setup: about 7.9
   * - State RAM read to read data register
     - 9.094
     - 5.25 access, 5% derate, setup: about 5.8
   * - Input port to port register, mode_a
     - 9.375 - 4.2 - 0.281 = 4.894
     - input buffer and wire from the west edge
   * - FIFO output register to link port
     - 8.0 - 3.2 - 0.24 = 4.56
     - clock-to-output and wire to the east edge
   * - Macro address and data hold
     - 0.85 at the slow corner, 0.34 at the fast one, plus 0.05
     - delay cells where needed
   * - Core tree insertion
     - 2.7
     - about 0.5 before the tree, 1.4 trunk, 0.5 leaves
