Cluster global route: channels and the north margin
===================================================

The first global route of the cluster, after its clock tree, stopped with
overflow on every horizontal layer. These runs found the causes and decided
the fences, tie cells, pin layers and routing settings that the flow now has.
All of them took the placed-run netlist (12,869 cells), the tile's abstract of
79.704 x 72.090 um and trial views written from a routed tile, and routed
signals on M2 to M7.

Diagnosis
---------

The router stopped at its first global route (GRT-0116) with 8,704 tracks
over capacity, on M2, M4 and M6 alone::

    M2              640782        139789           21.82%             5 /  0 / 3037
    M4              625599        206551           33.02%             5 /  0 / 2649
    M6              475813        149731           31.47%             4 /  0 / 2765
    [WARNING GRT-1285] 1328 nets must cross the edge of the area from (282.1, 51.3)
    to (290.7, 204.1) um, but at these settings the router counts 1001 tracks across it

Over the tiles only M7 is free, and it runs north and south, so every wire
that runs east or west in the tile rows takes the central channel or a
column channel. The overflow sat in the central channel where it meets the
column channels, and along the north edge.

In the central channel the cause was the repeater fences. The ``bc_scalar``
pins span the whole south edge of a tile, so each repeater fence covered the
channel under its whole tile, and the global placer keeps every cell outside
a fence out of it, inclusive fences too. The inverters behind the repeater
registers and the drivers of row 1's column and scan pins went to the column
channels. ``u_tile_r1c3/bc_bundle[1]``, at x = 365.0 um, was driven by an
inverter at x = 284.5 um, and 349 nets ran east and west under the west half
of ``u_tile_r1c3`` alone. The router's cures for crosstalk then put 6,256
buffers into 5,982 nets into and over the tiles.

Along the north edge the causes were the pins and the tie cells. Row 1 ends
1.08 um under the north edge, and the 62 scan ports above each column sat on
M5, so each needed a stack to M7 in that margin. The mailbox inputs of the
tiles on the cluster's edge are tied low, and repair had given each of their
541 pins a tie cell of its own. With no rows in the margin, those for row 1's
north pins and column 3's east pins stood at the top of the column channels
and ran their wires along the margin.

Fixes
-----

Each repeater fence now takes the upper half of its band and holds the
inverters between the registers and the pins. The crosstalk cures are off.
The north pins move to M7 after the grid is built, clear of the straps. The
tied pins of each tile edge share a tie cell and a buffer in runs of eight,
with ``dont_touch`` on them. One tie cell for a whole edge was tried first, and
its net reached 0.45 ns of slew at the far pins of ``u_tile_r1c3``'s east
edge, against the tile's 0.32 ns, because the 41 pins add 230 fF at the end
of a 75 um wire. Global routing derates the layers by 10% in place of 25%.

=================================== ================== =========== ===========
Run                                 Over the derated   Setup after Slew and
                                    capacity (tracks)  routing     load misses
=================================== ================== =========== ===========
first tree, 25% derating            8,704, stopped     n/a         n/a
repeater fences on half their band  162                -107.7 ps   15
crosstalk cures off, north pins M7  135                +69.6 ps    0
one tie cell for each tile edge     51                 +101.1 ps   41
the same, 10% derating, buffer      3                  +111.2 ps   50
runs of eight pins, 10% derating    3                  +42.0 ps    0
=================================== ================== =========== ===========

Setup is the worst slack after detailed routing on extracted wires, at the
slow corner, before the last repair. The misses of slew and load in the last
column are all on the tie nets of the edges of ``u_tile_r1c3`` and
``u_tile_r0c0``. In every run from the second on, no gcell edge was over its
real tracks (the router reports the few over the derated capacity as having
free tracks, GRT-9010), and detailed routing ended with no violation.

Not checked here
----------------

These runs used trial views of the tile and were timed only by the flow's own
extraction. Sign-off timing of the run that stands is in the sign-off record.
