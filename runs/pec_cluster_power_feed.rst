Cluster supply feed and static IR drop
======================================

The cluster's grid is fed at the chip's bumps: a 40 um grid centred on the
cluster, VDD and VSS in alternate columns, each bump on a 16 um pad that
lands on the M9 straps under it. These runs set the M9 and M8 straps to those
bumps. Each took a routed cluster of the clock-tree and routing flow with the
tile's routed views, and sign-off's ``power`` and ``ir`` checks alone, at the
typical corner (0.7 V). The limit at the top is 2% (14 mV).

M9 under the bumps
------------------

With the placement grid's M9 pairs every 21.6 um, the feed-point script found
no strap of the pad's own net under 15 of the 45 pads::

    FAIL VDD bump at (105.76, 22.06) has no VDD strap under its pad
    FAIL VSS bump at (145.76, 22.06) has no VSS strap under its pad
    FAIL VDD bump at (345.76, 22.06) has no VDD strap under its pad

M9 pairs every 20 um, half the bump pitch and centred on the bump columns,
put a strap of each net under every pad. The script then writes five points
along each pad's strap, 125 for VDD and 100 for VSS.

M8 across the west strip
------------------------

The first run on that grid failed on VSS::

    fail drop/VSS: 3.6561 % (at most 2), 25.6 mV at u_rowctl0.u_ksram.u_macro (9.512, 75.696)

The nine bump columns put VDD at both ends, so the nearest VSS column to the
west strip is at x = 65.76 um, 56 um from the kernel SRAMs (7 mW each), and
the current crosses that distance on M8 alone. Every point of the west strip
read 20 to 26 mV on VSS, and the east end of the south strip 12 to 15 mV. M8
was then made 2.0 um wide (the layer's widest) every 7.2 um, in place of
1.6 um every 21.6 um.

The first run also counted no power for the tiles, since their own sign-off
run was not yet found. The second gave each tile 3.3 mW, as the tile's own
run measured 3.09 to 3.24 mW.

=================================== ========= ============ ==================
Run                                 Power     VSS drop     VDD drop
=================================== ========= ============ ==================
M8 1.6 um every 21.6 um, tiles at 0 36.1 mW   3.66%,       1.43%, 10.0 mV
                                              25.6 mV
M8 2.0 um every 7.2 um, tiles at    62.8 mW   1.51%,       0.80%, 5.6 mV
3.3 mW each                                   10.6 mV
=================================== ========= ============ ==================

The worst VSS point stays at the kernel SRAM K0 and the worst VDD point is the
column memory M3 in the south-east corner. The tile's own drop of up to 1%
comes on top, within the 3% that the two levels share.

Not checked here
----------------

The SRAMs' power is their Liberty power and the locked figures added to it, so
every figure is an estimate. Current density is not judged by sign-off on this
kit and was not checked.
