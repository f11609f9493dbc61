13-tap grade: tile ring
=======================

At 13 taps, frames narrower than 192 pixels whose last level-0 tile is partial lost one 5-cycle
period at each frame change after the drain's third skid entry (``taps13_rate.rst``). Four of
the long regression's 84 rates read over 2,500 cycles per kilopixel, 144 x 12 worst at 2,502.9.
The cause was the place credit. Each tile buffer was two fixed halves of 128 places, and a
frame's last reservation at a level charged the unused places of its partial last tile. With a
full level-0 tile still draining and the partial tile charged as whole, the level-0 count held
256 places, and the next frame's first pair waited for the drain to return one.

Fix
---

The tile buffers of the 13-tap grade are rings (plan, section Tile ring). A tile starts where
the previous tile of its level ended, modulo 256, so a partial tile takes only its pairs' places
and nothing is charged. Each level counts its open tile's pairs, which marks the 128th pair and
gives idle. The drain keeps a read place for each level, returns one place on every read and
holds sixteen queued tiles. The 9-tap grade keeps the halves, and its synthesized netlist and
final DEF are byte-identical to release 1.2's.

The schedule model first gained the tile places, the queue, the drain's read rule and the
output (``model/tiles.py``), so that a model check of the ring could fail. At the halves rule
it gives release 1.2's extra cycles on every rate of the long regression at both tap counts,
and with a 2-entry drain at 13 taps it gives the "before" column of ``taps13_rate.rst``. Its
latencies were read from the RTL and, at 13 taps, seen on ``partial/112x20_3`` with a monitor
in a copy of the RTL: level-0 writes 73 and 74 cycles after the issue, level-1 writes 80,
level-2 writes 43 after the entry, and a read's place free for an issue three cycles later.
``make model`` fails when the halves are held to 2,500.

Rates
-----

Cycles per kilopixel at 13 taps, output always ready, from the runs of one and three frames of
each format (``make regression``). The other 16 formats of the 20-format scan read 2,500.0 at
every rule.

============ =================== =============== ============== ===================
Format       release 1.2 RTL     model, halves   model, ring    ring RTL
============ =================== =============== ============== ===================
112 x 20     2,502.2             2,502.2         2,500.0        2,500.0
144 x 12     2,502.9             2,502.9         2,500.0        2,500.0
144 x 44     2,500.8             2,500.8         2,500.0        2,500.0
176 x 36     2,500.8             2,500.8         2,500.0        2,500.0
============ =================== =============== ============== ===================

The long regression of the ring RTL (run ``ring_regression``, commit ``2e406ed``) passed every
run at 13 taps, and every one of its 84 rates equals the ring model's extra cycles. The worst read
2,500.0 (29 formats), so the item ``rate_partial_tiles`` left ``signoff/pending``::

    13 taps: 168 runs, 84 rates, 0 failed
    RATES PASS

Run by run against release 1.2's long regression (``FIGURE cycles`` of the 168 sweep, long and
partial runs), all 168 are equal at 9 taps. At 13 taps 164 are equal and four are 10 cycles
lower, the three-frame runs of 112 x 20, 144 x 12, 144 x 44 and 176 x 36, one period at each of
their two frame changes. None is higher. The same regression also ran the eleven ring cases at
both tap counts, and all passed (179 runs a level).

Function
--------

Every bench run and ring case passed at both tap counts, and the pairs of each level, their
tile boundaries and ``m_axis_tlast`` equal release 1.2's, since the bench checks each against
the same model output. The ring cases (``make -f mk/tb.mk sim-ring``) end frames on partial
tiles at every level, wrap a level-0 tile from place 255 to 0, send configuration packets
right behind partial tiles and reset each domain in mid-frame, each with and without output
stalls. Cycles against release 1.2 (``FIGURE cycles``):

==================== ============ ============ ============ ============
Run                  9 taps 1.2   9 taps ring  13 taps 1.2  13 taps ring
==================== ============ ============ ============ ============
workload             156,132      156,132      129,662      129,662
backpressure         62,118       62,118       54,684       54,604
ring/wrap            28,344       28,344       23,767       23,752
ring/resets          59,628       59,628       50,179       50,151
==================== ============ ============ ============ ============

Every other run reads the same cycles as release 1.2 at both tap counts: the nine further bench
runs, whose frames end on whole tiles or wait on the input, and the other ring cases, where
the stalls or the packets hold the issue. ``wrap`` and ``resets`` gain about five cycles at
each 112 x 20 frame change, and ``backpressure`` is a stalled run, where only the output is
compared.

Each ring assertion was seen failing on a planted fault (``make -f mk/tb.mk ring-probes``)::

    caught  charge_kept: backpressure: ... dnp_tiles.sv:348: Assertion failed ... (free count of a ring below zero)
    caught  release_on_refused_read: backpressure: ... dnp_tiles.sv:410: Assertion failed ... (a place written again before the drain has read it)
    caught  tile_queued_early: backpressure: ... dnp_tiles.sv:413: Assertion failed ... (a read of a tile that is not complete)
    caught  no_same_level_bypass: backpressure: ... dnp_tiles.sv:407: Assertion failed ... (a ring read out of order)
    caught  empty_queue_loaded: backpressure: ... dnp_drain.sv:272: Assertion failed ... (tile queue beyond its entries)
    RING PROBES PASS

Layout
------

The 13-tap grade was rebuilt in its outline with the flow unchanged (run ``ring_flow_13``). The
ring's paths are far from the worst at SS (``make ring-paths``, global-route estimates)::

    group                       slack ps  worst path
    tile macro address pins        226.6  u_normals.pair_level[1]$_DFF_P_/QN -> u_tiles.u_tile2.u_macro/addr_in[5]
    drain read places              108.4  u_normals.pair_level[1]$_DFF_P_/QN -> u_drain.current_place[7]$_DFFE_PP_/D
    drain tile queue               169.2  u_normals.pair_level[1]$_DFF_P_/QN -> u_drain.tile_queue[13][1]$_DFFE_PP_/D
    free counts                     65.1  u_down.u_mean1.valid_q[5]$_DFF_P_/QN -> u_tiles.free_places[2][9]$_DFF_P_/D
    credits                         50.3  u_down.u_mean1.valid_q[5]$_DFF_P_/QN -> u_tiles.credit_ok[2]$_DFF_P_/D

The address pins are driven from the current read place, a register, as the half and index
were. The worst credit path starts at the downsampler's valid bit and is release 1.2's level-2
entry path. The flow's last report read +19.8 ps setup at SS and +9.5 ps hold at FF, with no
router markers.

================================ ============== ==============
13 taps                          release 1.2    ring
================================ ============== ==============
cells, synthesized               77,431         78,407
of them ``u_drain``              2,275          2,780
of them ``u_tiles``              1,538          1,283
registers, synthesized           21,181         21,253
================================ ============== ==============

The drain grows by its eight further queue entries and the read places, and the tile buffers
shrink by the charge and the frame-end counters that the ring no longer needs. The other
units moved by about 700 cells in timing-driven synthesis.

Not checked
-----------

* The model covers always-ready output only, and its queue has no size limit. The queue's
  sixteen entries are held by an assertion in every run, not by a proof.
* The ring cases ran in the two-state bench only, not in the four-state simulator or from
  random start states, beyond what sign-off's gate-level simulation runs.
* The stall placements of the ring cases were checked at 13 taps on release 1.2 only.
