=====================================
ishizuchi-ct interface specification
=====================================

1 Overview
==========

ishizuchi_ct receives the station beamformer's stream of dual-polarization
beam sums, steers the power of every channel toward a set level, requantizes
each component to 8 bits, stores the stream channel-major in a double buffer
and reads it back time-major as packets of 8 channels by 16 time samples. The
packets leave through an asynchronous FIFO on a 128-bit valid/ready port.

The block is built with two lanes (``LANES`` = 2), which serve 192 channel
slots. Lane 0 serves the even slots and lane 1 the odd slots. Everything in
this document that depends on the lane count is given for two lanes.

2 Ports
=======

The ports are listed below by interface. All inputs on the beamformer
interface are sampled on the rising edge of ``core_clk``, and all signals on
the link interface change and are sampled on the rising edge of ``link_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``bf_data``
     - in
     - 128
     - core_clk
     - lane samples, or a configuration write when ``bf_cfg`` is high
   * - ``bf_channel``
     - in
     - 8
     - core_clk
     - channel slot of lane 0 (lane 1 carries the next slot)
   * - ``bf_sample``
     - in
     - 4
     - core_clk
     - time index within a frame of 16 samples
   * - ``bf_cfg``
     - in
     - 1
     - core_clk
     - the beat is a configuration write
   * - ``bf_valid``
     - in
     - 1
     - core_clk
     - a beat is present
   * - ``link_data``
     - out
     - 128
     - link_clk
     - header or payload beat
   * - ``link_valid``
     - out
     - 1
     - link_clk
     - ``link_data`` and ``link_last`` hold a beat
   * - ``link_last``
     - out
     - 1
     - link_clk
     - the beat is the last of its packet
   * - ``link_ready``
     - in
     - 1
     - link_clk
     - the link block accepts the beat
   * - ``clk_800``
     - in
     - 1
     -
     - core clock source for 800 MS/s, 106.67 MHz
   * - ``clk_640``
     - in
     - 1
     -
     - core clock source for 640 MS/s, 85.33 MHz
   * - ``link_clk``
     - in
     - 1
     -
     - link clock, 125 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - ``rate_sel``
     - in
     - 1
     - asynchronous
     - 0 selects ``clk_800``, 1 selects ``clk_640``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - asynchronous
     - link domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test; both clock trees take ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - scan chain outputs

``test_mode`` and ``scan_en`` are 0 in functional operation. ``scan_out`` is
0 in the RTL, and the chains are stitched during implementation. While
``scan_en`` is 1 every register shifts on each ``scan_clk`` edge, those
behind clock gates included. In a capture cycle (``test_mode`` 1,
``scan_en`` 0) a register behind a clock gate loads only when its gate's
functional enable is 1, as in operation.

3 Clocks
========

``core_clk`` is the output of the glitch-free clock mux. It follows
``clk_800`` while ``rate_sel`` is 0 and ``clk_640`` while ``rate_sel`` is 1.
A change of ``rate_sel`` stops the running leg at a falling edge and then
starts the other leg at a rising edge, so ``core_clk`` never has a high or
low phase shorter than half the ``clk_800`` period (4.6875 ns). The switch is
complete, with the new leg running, within 8 cycles of ``clk_640`` after the
change of ``rate_sel``. The core logic keeps its state across a switch.

The beamformer is clocked from the same source as ``core_clk``. It must hold
``bf_valid`` low from the change of ``rate_sel`` until the switch is complete.
A change within 8 cycles of ``clk_640`` before ``core_rst_n`` rises follows
section 9.2 instead.
A frame that is cut short by a switch is never sent (section 7.2).

With ``test_mode`` high, ``scan_clk`` clocks both the core tree and the link
tree.

4 Beamformer input
==================

4.1 Data beats
--------------

A beat with ``bf_valid`` high and ``bf_cfg`` low is a data beat. It carries
one sample for each lane, for slots ``bf_channel`` (lane 0) and
``bf_channel + 1`` (lane 1), at time index ``bf_sample``. The lane samples
are packed as follows.

.. list-table::
   :header-rows: 1

   * - Bits of ``bf_data``
     - Field
   * - 15:0
     - lane 0, polarization X, real part
   * - 31:16
     - lane 0, polarization X, imaginary part
   * - 47:32
     - lane 0, polarization Y, real part
   * - 63:48
     - lane 0, polarization Y, imaginary part
   * - 127:64
     - lane 1, packed as lane 0

Every component is a 16-bit two's complement number. The slot pair of a beat
is ``p = bf_channel / 2``, and it is also the state address of the beat in
both lanes.

A beat is accepted when ``bf_channel`` is even and the slot pair lies within
the mapped groups, ``p < 4 * G``, where ``G`` is the group count of the
processing set in use (section 5.2). Any other data beat is dropped. A dropped
beat changes no state, writes nothing to a buffer and increments the dropped
beat counter (section 7.4).

The first beat of a frame is the data beat with ``bf_channel`` = 0 and
``bf_sample`` = 0. It is always accepted.

4.2 Sequence
------------

In normal operation the beamformer sends, for each time index ``t`` from 0
to 15, one beat for every slot pair ``p`` from 0 to ``4G - 1``, and then
idles. At 192 channels it sends 96 beats and idles for 19.2 cycles on
average, so the input is busy 96 of every 115.2 cycles. A frame of 16 time
samples then takes 1843.2 cycles. Frames follow each other without a gap in
the sequence.

The order of beats within a frame is free, since every beat names its own
slot pair and time index. Each slot pair and time index must appear exactly
once in a frame. The beats of one slot pair must be at least two cycles
apart (the smallest map brings them 4 cycles apart). Section 6.3 gives the
outcome when they are closer.

4.3 Configuration writes
------------------------

A beat with ``bf_valid`` and ``bf_cfg`` high writes one configuration
register. ``bf_data[39:32]`` holds the register address and ``bf_data[31:0]``
the value. The other bits of ``bf_data`` and ``bf_channel`` and
``bf_sample`` are ignored. A configuration write takes the place of one data
beat.

5 Configuration
===============

5.1 Registers
-------------

Writes go to shadow registers. The table lists every register. A write to an
address not listed has no effect at all, and does not count as a write
below. There is no read access. ``core_rst_n`` returns every register to its
reset value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``GAIN_TARGET``
     - 15:0
     - 2048
     - output power level ``T``, in squared 8-bit output units per
       polarization
   * - 0x01
     - ``INTEGRATION``
     - 3:0
     - 4
     - shift ``k`` of the power estimate
   * - 0x02
     - ``GROUP_COUNT``
     - 4:0
     - 24
     - number of 8-slot groups in use, ``G``. A write takes bits 4:0 of
       the value, and of these stores 0 as 1 and 25 to 31 as 24.
   * - 0x03
     - ``STATION``
     - 15:0
     - 0
     - header station number
   * - 0x04
     - ``BEAM``
     - 7:0
     - 0
     - header beam number
   * - 0x05
     - ``SAMPLE_COUNT``
     - 31:0
     - 0
     - header sample count of the next frame
   * - 0x06
     - ``COMMIT``
     - none
     -
     - marks the preceding writes as one complete update
   * - 0x20 + g
     - ``FIRST_CHANNEL[g]``
     - 15:0
     - 8g
     - sky channel number of slot 8g, for g = 0 to 23

5.2 Processing sets
-------------------

The block holds two frames at once, one in the lanes and one in the reader,
so the configuration in use is a store of two sets. A set holds ``T``,
``k``, ``G``, ``STATION``, ``BEAM``, all 24 ``FIRST_CHANNEL`` values, the
frame's sample count and the dropped beat counter.

When the port register captures the first beat of a frame, the block toggles
the set index and loads the set that the index now names. Each beat carries
the set index of the latest first beat down the pipeline, and every stage uses
the set that its beat names. The writer copies the label fields of the set
into the buffer that the frame fills, and the reader uses only that copy.

A set is loaded as follows.

- If the latest configuration write before the first beat was a ``COMMIT``,
  or no write has been made since reset, every field is taken from the
  shadow registers.
- Otherwise (an update is still in progress), every field keeps the value of
  the previous set, so a half-written update is never applied.
- The sample count is the ``SAMPLE_COUNT`` shadow if the set is taken from
  the shadows and ``SAMPLE_COUNT`` was written since the last set that was
  taken from the shadows. Otherwise it is the previous frame's sample count
  plus 16. Before the first frame after reset the previous count is taken as
  -16 (modulo 2^32), so that frame gets the reset value 0 unless a committed
  write sets another.
- The dropped beat counter is the counter's value when the first beat is
  captured.

A frame's set is therefore fixed by the configuration writes made before its
first beat, and a write made during the frame applies from the next first
beat that follows a ``COMMIT``.

After a core reset both sets hold the registers' reset values, and beats
before the first frame use them. A first frame that meets an update in
progress therefore keeps these values too.

Two first beats less than 8 cycles apart are outside this specification. The
beats of the frame two back may then still be in the lanes and read the
newer set.

6 Lanes
=======

6.1 State
---------

Each lane keeps, for each of its 96 slots and each polarization, a power
estimate ``p`` (20 bits, unsigned) and a gain ``g`` (12 bits, unsigned), as
one 32-bit word of a state RAM at the slot pair address (``p`` in bits 19:0,
``g`` in bits 31:20). Each lane also keeps a valid flag per slot. A core
reset clears the flags and leaves the RAMs as they are. A slot whose flag is
clear starts from the initial state, ``p`` = 0 and ``g`` = 256. The flag is
set when the slot's state is written.

6.2 Update
----------

For each accepted beat, each lane and each polarization computes the
following, with ``re`` and ``im`` the components, ``k`` and ``T`` from the
beat's set, and ``p`` and ``g`` the slot's state. Shifts of signed values are
arithmetic (toward minus infinity).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - square
     - ``s = (re*re + im*im) >> 12``, 20 bits
   * - power update
     - ``p' = p + ((s - p) >> k)``
   * - power estimate
     - ``e = ((p' >> 8) * ((g*g) >> 8)) >> 4``
   * - gain step
     - ``g' = g - 1`` if ``e > T`` and ``g > 1``; ``g' = g + 1`` if
       ``e < T`` and ``g < 4095``; otherwise ``g' = g``
   * - write back
     - ``p'`` and ``g'`` become the slot's state
   * - scale
     - ``q = c * g'`` for each component ``c``, 28 bits signed
   * - round
     - ``r = (q + 0x7FFF + ((q >> 16) & 1)) >> 16``, round half to even
   * - saturate
     - ``r`` limited to -128 to 127

Because ``(g*g) >> 8`` is 0 for ``g`` below 16, ``e`` is then 0 and the
gain never steps below 15. The limit ``g > 1`` matters only for a gain that
is already lower, which the initial state never gives.

The requantized lane sample is 32 bits: X real in bits 7:0, X imaginary in
15:8, Y real in 23:16 and Y imaginary in 31:24.

6.3 State RAM read and write on one address
-------------------------------------------

The state loop is five cycles long. Port A of the state RAM reads a slot's
state one cycle after the port register captures the beat, and port B writes
the new state five cycles after it. When a slot returns after 4 cycles, its
read falls on the same edge as the earlier beat's write, and the RAM gives no
defined data. A forwarding mux therefore supplies the newest state of the
slot from the pipeline when an earlier beat of the same slot is 2, 3 or 4
cycles ahead. The outcome is defined for every spacing:

- Each beat uses the state left by the latest accepted beat of its slot that
  arrived at least two cycles earlier, or the initial state if there is none
  since the last core reset.
- A beat that follows the previous beat of its slot after one cycle (outside
  the sequence of section 4.2) reads the same state as that beat, and its
  write overwrites that beat's update.

7 Corner turn and packets
=========================

7.1 Buffers
-----------

The corner turn has two buffers of two 1024 x 64 banks each. Buffer 0 uses
banks 0 and 1, and buffer 1 banks 2 and 3. A word ``w(p, t)`` holds the
requantized samples of slot pair ``p`` at time ``t``, lane 0 in bits 31:0 and
lane 1 in bits 63:32. The writer stores ``w(p, t)`` in bank ``(p + t) mod 2``
of its buffer at address ``8p + floor(t / 2)``. A frame fills ``64 * G``
words.

7.2 Buffer ownership
--------------------

A buffer is free, filling, full or draining. The writer fills at most one
buffer and the reader drains at most one.

.. list-table::
   :header-rows: 1

   * - Event at the writer
     - Outcome
   * - first beat of a frame, writer filling a buffer
     - that buffer restarts with the new frame and copies the new frame's
       label fields into its record; the incomplete frame is discarded and
       counted as dropped
   * - first beat of a frame, writer idle, a buffer free
     - the writer fills the free buffer (buffer 0 if both are free) and
       copies the frame's label fields into that buffer's record
   * - first beat of a frame, writer idle, no buffer free
     - the frame is dropped whole and counted; its beats are ignored
   * - first beat of a frame at the writer on the edge at which the reader
       frees a buffer, writer idle
     - that buffer is still busy for this beat, so the frame takes the other
       buffer if it is free and is dropped otherwise
   * - other accepted beat, writer filling
     - the word is written and counted
   * - other accepted beat, writer idle
     - the beat is ignored
   * - word count reaches ``64 * G``
     - the buffer is full and the writer idle

A full buffer is handed to the reader when the reader is idle, and full
buffers are drained in the order in which they were completed. A drained
buffer is free. After a core reset both buffers are free and the writer waits
for the first beat of a frame, so only complete frames are ever sent, and a
complete frame is sent without waiting for the next one. The sample count of
a dropped frame is used up, so the gap shows in the headers.

With ``link_ready`` high the FIFO never fills, and the reader takes one beat
per core cycle. A packet then takes 33 cycles and a frame ``33 * G`` cycles,
with no gap between its packets. The table gives the timing of a frame with
the reader idle and ``link_ready`` high, in ``core_clk`` edges counted from
the edge at which the port register captures the frame's last beat (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 8
     - the writer writes the last word, and the buffer is full
   * - 9
     - the reader takes the buffer
   * - 13
     - the header of packet 0 is written to the FIFO
   * - ``10 + 33 * G``
     - the last word is in the read data register, and the buffer is free
   * - ``12 + 33 * G``
     - the frame's last beat is written to the FIFO

A beat written to an empty FIFO is presented at the link port
(``link_valid`` high) from the third rising edge of ``link_clk`` after the
``core_clk`` edge that writes it, which is 2 to 3 ``link_clk`` cycles later
by the phase of the clocks. The header of a frame is therefore presented 13
``core_clk`` cycles plus 2 to 3 ``link_clk`` cycles after edge 0, which is
137.9 to 145.9 ns on ``clk_800`` and 168.3 to 176.3 ns on ``clk_640``. A
buffer is free 2 ``core_clk`` cycles before its frame's last beat is written
to the FIFO. A frame that completes while the reader drains the other buffer
waits until that buffer is free.

The writer uses one bank of its buffer per cycle and the reader both banks
of the other buffer, so the banks never see two requests in one cycle.

7.3 Packets
-----------

The reader sends the ``G`` packets of a frame in order of group ``g``. A
packet is one header beat and 32 payload beats. Payload beat ``8i + j``
(``i`` from 0 to 3, ``j`` from 0 to 7) of packet ``g`` carries ``w(p, 2j)``
in bits 63:0 and ``w(p, 2j + 1)`` in bits 127:64, for ``p = 4g + i``.
``link_last`` marks the 33rd beat. The header is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:96
     - sample count of the frame
   * - 95:80
     - station
   * - 79:72
     - beam
   * - 71:56
     - ``FIRST_CHANNEL[g]``, the sky channel of the packet's first slot
   * - 55:48
     - packet index ``g``
   * - 47:40
     - group count ``G`` of the frame
   * - 39:32
     - dropped frame counter when the frame was started
   * - 31:16
     - dropped beat counter when the frame's first beat was captured
   * - 15:0
     - zero

7.4 Counters
------------

The dropped beat counter (16 bits) counts data beats dropped under section
4.1. The dropped frame counter (8 bits) counts frames dropped or restarted
under section 7.2. The value in a header already includes a restart caused
by that frame's own first beat. Both counters saturate at their largest
value and are cleared by ``core_rst_n``.

8 Link output
=============

A beat is transferred on a rising edge of ``link_clk`` at which
``link_valid`` and ``link_ready`` are both high. While ``link_valid`` is high
and ``link_ready`` low, ``link_data`` and ``link_last`` hold their values.
Once raised, ``link_valid`` stays high until the beat is transferred, except
at a link reset.
``link_valid`` can drop between the beats of a packet, since the link clock
is faster than the core clock. The link block may hold ``link_ready`` low for
any time, and it may raise it without waiting for ``link_valid``.

The FIFO holds 8 beats. While it is full the reader stalls, and the buffer it
drains stays in use, so a long stall leads to dropped frames at the writer
(section 7.2) and never to a partial packet.

9 Resets
========

9.1 Effect
----------

Each domain has its own reset, asserted asynchronously and released through a
synchronizer. Both resets must be asserted together at power-up. A
simulation must assert each reset after time zero (start it high, then take
it low). Held low from time zero, the core reset synchronizer, whose clock
is stopped during the reset, gets no edge, and a two-state simulation can
leave the core side at its start values. The table gives the effect of each
reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect alone
   * - ``core_rst_n``
     - The core domain returns to its reset state: configuration, sets,
       counters, lane valid flags, buffers and packetizer. ``core_clk``
       stops, and after release it starts on the clock that ``rate_sel``
       selects. Beats are ignored until release. The link side sees the
       reset through a synchronizer and stops taking beats from the FIFO by
       the third ``link_clk`` edge after ``core_rst_n`` falls, so up to two
       beats taken before then still go out in order. It then empties the
       FIFO. If a packet is in progress at that point, the link side ends it
       with one beat of zero data and ``link_last`` high, after the beat it
       presents, if any, has been transferred. Where the packet has already
       had 32 beats, one beat of zero data with ``link_last`` low goes ahead
       of the end beat. A cut packet therefore has ``link_last`` on a beat
       other than the 33rd, which is how the link block tells it from a
       whole packet.
   * - ``link_rst_n``
     - ``link_valid`` goes low at once and stays low until release. The FIFO
       is emptied. The packet in progress in the packetizer is dropped, and
       so is every packet that the reader starts while the core side still
       sees the link side in reset, which lasts until at most 4 ``core_clk``
       cycles after release. The reader takes one beat per core cycle while
       it drops, as in operation. Packets are dropped whole. The lanes and
       the corner turn run on.

A reset of one side never clears a FIFO pointer while the other side uses
it. The side that is not in reset first stops using the FIFO. The link side
then empties the FIFO by moving its read pointer to the write pointer, so the
pointers never leave step. Only both resets together clear the pointers.

9.2 Minimum length and first access
-----------------------------------

Each reset must stay low for at least 200 ns, with ``clk_800``, ``clk_640``
and ``link_clk`` running. This covers the synchronizers of both domains, the
stop of the clock mux and the emptying of the FIFO.

After ``core_rst_n`` rises, a beat on any of the first five rising edges of
the selected clock is ignored, a beat on the 6th or 7th edge may be accepted
or ignored, and every beat from the 8th edge on is accepted. If ``rate_sel``
changes within 8 cycles of ``clk_640`` before ``core_rst_n`` rises,
``core_clk`` starts on the newly selected clock. A beat on any of the first
five rising edges of that clock after the rise is then ignored, a beat on
the 6th to 10th edge may be accepted or ignored, and every beat from the
11th edge on is accepted.

After ``link_rst_n`` rises, ``link_valid`` is low at the first three rising
edges of ``link_clk``, and ``link_ready`` is observed from the first edge.
