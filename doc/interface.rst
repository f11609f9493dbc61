keila-dnp interface specification
=================================

keila-dnp takes time-of-flight depth frames and configuration packets on one
64-bit AXI4-Stream in the ``clk_in`` domain and returns a three-level pyramid of
vertices and surface normals on a 128-bit AXI4-Stream in the ``clk_core``
domain. This document gives everything that is visible at the ports: the
packet formats, the configuration registers, the arithmetic of every output
field, the order of the output, the resets, and the outcome wherever two
requests meet on one resource. The reference model in ``model/`` follows it
bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     -
     - core clock, 1.06 GHz (943 ps)
   * - ``clk_in``
     - in
     -
     - input stream clock, 600 MHz (1,666 ps), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_in_n``
     - in
     - async
     - input-side reset, active low
   * - ``s_axis_tdata[63:0]``
     - in
     - clk_in
     - four 16-bit depth pixels (pixel 0 in bits 15:0), or a configuration word
   * - ``s_axis_tuser[1:0]``
     - in
     - clk_in
     - beat kind, see `Input beats`_
   * - ``s_axis_tlast``
     - in
     - clk_in
     - last beat of a row, or of a configuration packet
   * - ``s_axis_tvalid``
     - in
     - clk_in
     -
   * - ``s_axis_tready``
     - out
     - clk_in
     - registered; low while either reset is in effect
   * - ``m_axis_tdata[127:0]``
     - out
     - clk_core
     - one vertex-normal pair, see `Output word`_
   * - ``m_axis_tdest[1:0]``
     - out
     - clk_core
     - pyramid level (0, 1 or 2)
   * - ``m_axis_tlast``
     - out
     - clk_core
     - last pair of a tile
   * - ``m_axis_tvalid``
     - out
     - clk_core
     - registered; low while ``rst_core_n`` is in effect
   * - ``m_axis_tready``
     - in
     - clk_core
     -
   * - ``scan_en``
     - in
     -
     - scan shift enable; held at 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs (chain 7 is the ``clk_in`` chain)
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs; tied low in the RTL, driven after chain stitching

Each clock may run at any frequency up to its nominal one, in any ratio to the
other.

Both streams follow AXI4-Stream: a beat is transferred on a rising edge of
its clock where TVALID and TREADY are both high, and TVALID, once high, keeps
its beat until it is taken. The block never lowers ``m_axis_tvalid`` or changes
``m_axis_tdata``, ``m_axis_tdest`` or ``m_axis_tlast`` while a beat waits.

Input beats
-----------

.. list-table::
   :header-rows: 1

   * - ``s_axis_tuser``
     - beat
   * - ``2'b00``
     - pixel beat
   * - ``2'b01``
     - pixel beat that starts a frame (start of frame, SOF)
   * - ``2'b11``
     - configuration header
   * - ``2'b10``
     - configuration payload

A pixel beat carries four consecutive pixels of one row, the leftmost in bits
15:0. A depth is an unsigned number of millimetres, and zero marks an invalid
pixel. ``s_axis_tlast`` marks the last beat of each row.

A configuration packet is one header beat followed by its payload beats. The
packet ends at the beat with ``s_axis_tlast`` set, which is the last payload
beat, or the header itself for an empty packet. A payload beat while no packet
is open is discarded, whatever its ``s_axis_tlast``.

A pixel beat, with or without SOF, that arrives while a packet is open ends
the packet. The words that the packet has written are kept. The pixel beat is
then taken as usual, so an SOF starts a frame and a plain pixel beat is
discarded, because no frame is open. The payload beats that follow are
discarded up to the next header.

A header while a packet is open ends that packet, which keeps its words, and
starts a new one.

Configuration
-------------

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - target (table below)
   * - 23:16
     - payload length in beats; informative, not checked
   * - others
     - ignored

Payload beat *i* (counting from 0) writes word *i* of the target. Words beyond
the target's size are ignored, and words that the packet does not carry keep
their values. A packet with an unknown target is taken and discarded.

.. list-table::
   :header-rows: 1

   * - target
     - name
     - words
     - contents
   * - 1
     - intrinsics
     - 2
     - word 0: ``inv_fx`` in bits 23:0, ``inv_fy`` in bits 55:32 (unsigned,
       24 fractional bits, the reciprocal focal lengths in pixels).
       Word 1: ``cx`` in bits 15:0, ``cy`` in bits 31:16 (unsigned, 4
       fractional bits, the principal point in pixels)
   * - 2
     - frame format
     - 1
     - ``width`` in bits 15:0, ``height`` in bits 31:16
   * - 3
     - weights
     - 1
     - spatial weights ``ws[0]`` to ``ws[5]`` in bytes 0 to 5 (bits 7:0 to
       47:40), ``range_shift`` in bits 51:48
   * - 4
     - range kernel
     - 4
     - 32 unsigned bytes ``rk[0..31]``, entry *k* in word *k*/8, byte *k* mod 8
   * - 5
     - seed table
     - 128
     - 256 entries of 32 bits, entry 2\ *i* in bits 31:0 and entry 2\ *i*\ +1
       in bits 63:32 of word *i*

Bits of a payload word that no field uses are ignored.

A frame-format word is legal when ``width`` is a multiple of 16 from 64 to
1,024 and ``height`` is a multiple of 4 from 8 to 1,024. A frame-format packet
whose word is illegal changes nothing. A legal one sets the format-valid flag.
While the flag is clear, every pixel beat is discarded.

The configuration registers are cleared by ``rst_core_n`` (all fields zero,
format-valid flag clear). The seed table is a memory: its contents are
undefined at power-up and after scan shift, are not changed by either reset,
and must be loaded before the first frame. The values in `Seed table`_ are
the ones that the reference model and the testbench load.

A configuration header is held at the head of the input FIFO until the
datapath is idle (no frame open, no row or normal of the last frame still in
the pipeline). While it waits, ``s_axis_tready`` falls once the FIFO is full.
No table therefore changes under a frame.

Frames
------

A frame starts with an SOF beat and has ``height`` rows of ``width`` pixels,
``width``/4 beats per row. The block corrects the framing as follows.

* A row whose ``s_axis_tlast`` comes early is completed with invalid pixels.
  A row that runs past ``width`` pixels is cut there, and its extra beats are
  discarded up to and including its ``s_axis_tlast``.
* After ``height`` rows the frame is closed. Pixel beats without SOF are then
  discarded until the next SOF.
* A pixel beat without SOF while no frame is open is discarded.
* A payload beat while a frame is open is discarded with its
  ``s_axis_tlast``. It is not a beat of the row, and the frame goes on as if
  it had not been sent.
* An SOF beat or a configuration header that arrives while a frame is open
  ends that frame. The row in progress keeps the pixels it has received and
  is completed with invalid pixels (zero), every later row is invalid, and the
  frame then completes normally, with all of its output. The SOF or header is
  then taken as usual.

Every pixel of a frame therefore produces exactly one output pair at level 0,
and every level produces its full count of pairs, whatever the framing.

Processing
----------

All arithmetic is on integers. ``>>`` is a shift to the right that rounds
toward minus infinity, ``clamp(x, lo, hi)`` limits *x* to the range, and
*d(u, v)* is the input depth at column *u* and row *v*, taken as 0 outside
the frame.

Bilateral filter
~~~~~~~~~~~~~~~~

For the pixel at (*u*, *v*) with centre depth *c* = *d(u, v)*, each of the 25
taps at offset (*i*, *j*), -2 ≤ *i*, *j* ≤ 2, takes the depth *t* = *d(u+j, v+i)*
and the weight

* *w* = ``ws[class(|i|, |j|)]`` × ``rk[min(|t - c| >> range_shift, 31)]``
  when *t* ≠ 0, else *w* = 0,

with class(0,0) = 0, class(0,1) = class(1,0) = 1, class(1,1) = 2,
class(0,2) = class(2,0) = 3, class(1,2) = class(2,1) = 4, class(2,2) = 5.
The sums are *N* = Σ *w*·*t* and *D* = Σ *w*. When *c* = 0 or *D* = 0 the
filtered depth *f(u, v)* is 0. Otherwise, with (*y*, *e*) = recip(*D*)
from `Reciprocal and reciprocal square root`_,

* *n4* = *N* >> (*e* - 4) when *e* ≥ 4, else *N* << (4 - *e*)
* *f(u, v)* = clamp((*n4* · *y*) >> 20, 1, 65535)

Reciprocal and reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For an unsigned 64-bit *x* > 0, let *e* be the index of its highest set bit
and *m* the 16 bits below and including it (*m* = (*x* << (63 - *e*)) >> 48,
so 32,768 ≤ *m* < 65,536). A seed entry *S* gives *y0* = *S*\ [15:0] and
*p* = *S*\ [31:16].

* recip(*x*) = (*y*, *e*): entry index *m*\ [14:8];
  *y* = clamp(2·*y0* - ((*m*·*p*) >> 15), 0, 65535).
* rsqrt(*x*) = (*y*, *e*): entry index 128 + 64·(*e* mod 2) + *m*\ [14:9];
  *y* = clamp(*y0* + (*y0* >> 1) - ((*m*·*p*) >> 14), 0, 65535) when *e* is
  odd, and the same with ``>> 15`` when *e* is even.

Then *y* · 2\ :sup:`-16-e` approximates 1/*x*, and for rsqrt
*y* · 2\ :sup:`-16-k` approximates 1/√\ *x*, with *k* = *e* >> 1. Neither is called with *x* = 0.

Seed table
~~~~~~~~~~

The table that ``model/seed_table.py`` generates, and that the testbench
loads, holds for entry *i* < 128, with *mm* = 1 + (*i* + 0.5)/128:
*y0* = min(round(65536/*mm*), 65535) and *p* = (*y0*·*y0*) >> 16. Entry
128 + 64·*b* + *j* holds, with *mm* = (1 + (*j* + 0.5)/64)·(1 + *b*):
*y0* = min(round(65536/√\ *mm*), 65535) and *p* = (*y0*\ :sup:`3`) >> 33.
Rounding is half away from zero. Any other table is accepted and used as
loaded.

Pyramid levels
~~~~~~~~~~~~~~

Level 0 has the filtered depth *z0(u, v)* = *f(u, v)* for 0 ≤ *u* < W,
0 ≤ *v* < H. Level *l* + 1 has W/2\ :sup:`l+1` × H/2\ :sup:`l+1` pixels, and
*z(l+1)(u, v)* is the mean of the nonzero depths among the four pixels
*zl(2u+a, 2v+b)*, *a*, *b* ∈ {0, 1}: with *s* their sum and *n* their count,
it is *s* / *n* rounded down, and 0 when *n* = 0.

Vertices
~~~~~~~~

At level *l*, the pixel (*u*, *v*) with depth *z* has the vertex

* *cu* = (*u* << (4 + *l*)) + 8·(2\ :sup:`l` - 1) - ``cx``, and *cv* likewise
  with *v* and ``cy``
* *au* = clamp((*cu* · ``inv_fx``) >> 12, -8388608, 8388607), and *av*
  likewise with *cv* and ``inv_fy``
* *X* = clamp((*au* · *z*) >> 16, -131072, 131071), *Y* likewise with *av*,
  *Z* = *z*

when *z* ≠ 0. When *z* = 0 the vertex is invalid and *X* = *Y* = *Z* = 0.

Normals
~~~~~~~

The normal at (*u*, *v*) of level *l* uses the vertices *P* = (*u*, *v*),
*L* = (*u* - 1, *v*) and *U* = (*u*, *v* - 1) of the same level. It is valid
only when *u* ≥ 1, *v* ≥ 1, all three vertices are valid, and *n* below is not
zero. Then

* *a* = *P* - *L* and *b* = *P* - *U*, each component clamped to
  [-32768, 32767]
* *n* = *a* × *b* (*nx* = *ay·bz* - *az·by*, *ny* = *az·bx* - *ax·bz*,
  *nz* = *ax·by* - *ay·bx*), each fitting 32 signed bits
* *h* is the index of the highest set bit of max(\|\ *nx*\|, \|\ *ny*\|, \|\ *nz*\|),
  and *r* = *n* >> max(*h* - 14, 0) per component, which fits 16 signed bits
* *s* = *rx*\ ² + *ry*\ ² + *rz*\ ², which fits 32 unsigned bits
* (*y*, *e*) = rsqrt(*s*), *k* = *e* >> 1
* *t* = *r* << (15 - *k*) per component
* the output component is clamp((*t* · *y*) >> 17, -32768, 32767)

which is the unit normal with 14 fractional bits. An invalid normal is zero.

Output word
-----------

Each output beat is one pair: a vertex and its normal at one pixel of one
level, with the level in ``m_axis_tdest``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - *X*, signed, mm
   * - 35:18
     - *Y*, signed, mm
   * - 51:36
     - *Z*, unsigned, mm
   * - 67:52
     - *nx*, signed, 14 fractional bits
   * - 83:68
     - *ny*
   * - 99:84
     - *nz*
   * - 109:100
     - column *u* at this level
   * - 119:110
     - row *v* at this level
   * - 120
     - vertex valid
   * - 121
     - normal valid
   * - 127:122
     - zero

Output order
------------

Each level's pairs leave in raster order of their pixels (row by row, left to
right), and every pair of every frame leaves exactly once. They are grouped in
tiles: a tile is 128 consecutive pairs of one level and one frame, sent as
consecutive beats with ``m_axis_tlast`` on the last. The last tile of a level
in a frame holds the remaining 1 to 128 pairs. Level 0 of a W × H frame has
W·H pairs, level 1 W·H/4 and level 2 W·H/16.

Tiles of different levels may leave in any order relative to each other; the
block sends a tile once it is complete, the earliest completed first. Tiles of
one level leave in order, also across frames. A consumer must therefore sort
by ``m_axis_tdest`` and must not assume an order between levels.

``m_axis_tready`` may stay low for any time. The block stops issuing new
pixels while any tile buffer that they would reach lacks room, so no pair is
lost and nothing deadlocks once ``m_axis_tready`` rises.

Each level has a tile buffer of 256 places, one pair a place, and a place is
free again once its pair has been sent. In the 9-tap block a frame's partial
last tile holds the room of a whole tile, 128 places, until it is sent. In the
13-tap grade the tiles of a level follow each other round its buffer, so a
partial last tile holds only the places of its pairs.

Rate
----

With ``FILTER_TAPS`` = 13 (the 13-tap grade, ``keila_dnp_13taps``), the block
issues a pixel pair every five cycles. In frames at least 192 pixels wide it
issues one every four cycles on level-0 rows 4*k* + 2 when no level-2 normal
is pending. With ``FILTER_TAPS`` from 9 to 12 (the released block,
``keila_dnp``, has 9) a pair takes six cycles.

The sustained rate is defined on the workload run of the testbench: three
back-to-back 256 × 64 frames, input always offered, output always ready.
``cycles_per_kilopixel`` is 1000 times the ``clk_core`` cycles from the last
level-0 pair of the first frame to the last level-0 pair of the third frame,
divided by the pixels of two frames. The specification's limit is 3,000 for
the 9-tap block and 2,500 for the 13-tap grade, which is one base pixel every
2.5 cycles.

Other formats are measured the same way, from the cycles that two more
back-to-back frames of that format add to a run. At 13 taps the schedule gives
2,500 to a frame narrower than 192 pixels and less to a wider one. A frame
change adds nothing unless the next frame's first pair finds the level-0 tile
buffer full. With the output always ready no such wait occurs in the
partial-tile formats or the workload in either grade, and every format of the
long regression reads at most 3,000 at 9 taps and 2,500 at 13 taps.

The workload run also names two windows for power: full load, from the last
level-0 pair of the first frame to the last level-0 pair of the third, and
idle, a 5 µs window that starts 2 µs after the last output pair with both
clocks running and no input. The run prints them as ``FIGURE load_start_ns``,
``load_end_ns``, ``idle_start_ns`` and ``idle_end_ns``.

Resets
------

Each reset is asserted asynchronously and must be held low for its minimum
length (derived in the plan): 16 cycles of ``clk_core`` and 8 cycles of
``clk_in``, whichever is longer (15.1 ns at the nominal clocks). The length
covers both levels of clock gating, the root gates and the register bank
gates below them. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - Clears the whole core: configuration registers and format-valid flag,
       frame state, every pipeline, the tile buffers' state (pairs not yet
       sent are lost) and the output stream (``m_axis_tvalid`` falls at
       once). Empties the FIFO. ``s_axis_tready`` falls at once and stays
       low until the core is out of reset and the FIFO has been emptied.
       Beats offered meanwhile are not taken.
   * - ``rst_in_n`` alone
     - Clears the write side of the FIFO (``s_axis_tready`` falls at once) and,
       within four ``clk_core`` cycles, the read side and the decoder's packet
       state. Beats in the FIFO, at most the last nine taken, are discarded.
       An open frame is ended as by an SOF (see `Frames`_). Configuration,
       format, tile contents and the output stream are kept.
   * - both
     - As ``rst_core_n``.

At power-up, ``rst_core_n`` alone is a complete reset.

After either reset, the decoder discards configuration payload beats up to
the next configuration header, and pixel beats up to the next SOF. A packet
that was cut by a reset keeps the words it had already written, and its
remaining beats are discarded. A seed word being written may keep one of its
two entries alone.

``s_axis_tready`` rises again no earlier than the first ``clk_in`` edge after
both resets have ended and the FIFO has been cleared on both sides, and it
rises within 10 ``clk_in`` cycles plus 4 ``clk_core`` cycles of the later
release. The beat offered at the next ``clk_in`` edge is the first that can
be taken. ``m_axis_tvalid`` can rise from the first ``clk_core`` edge after
``rst_core_n`` ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - filter row memory, read and write of the same word
     - The word of row *r* - 4 is read before row *r* is written into it;
       the write follows in a later cycle. Never both in one cycle.
   * - level-row memories, read and write
     - The previous row's word is read before the current row's word is
       written at that address; never both in one cycle.
   * - tile memory, writer and drain
     - One access a cycle. A write takes the cycle and the drain waits; a
       pair is written only into a place that has been drained.
   * - seed table, configuration write and reads
     - A seed packet is applied only while the datapath is idle, so no read
       occurs during it.
   * - shared reciprocal unit, five requesters
     - Requests enter in fixed slots of the issue schedule (see the plan).
       Two requests never meet in one cycle. An assertion in the RTL fails if
       they do.
   * - configuration header or SOF inside an open frame
     - The frame is ended with invalid rows and produces all of its output,
       then the header waits for idle, or the new frame starts.
   * - payload beat inside an open frame
     - Discarded, and its TLAST with it. The frame is not changed.
   * - pixel beat or SOF inside an open configuration packet
     - The packet ends and keeps the words that it has written. The beat is
       taken as usual, and the packet's remaining payload beats are
       discarded.
   * - configuration header after a frame
     - Waits at the FIFO head until the datapath is idle, then applies.
   * - SOF while the previous frame's last rows are in the pipeline
     - The new frame's rows enter the window after the old frame's last row.
       Both frames' output is complete and in order per level.
