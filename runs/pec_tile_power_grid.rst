Tile power grid: strap pitch from the drop
==========================================

The tile's grid started with M5 straps at a 5.4 um pitch and M6 straps at
10.8 um. The static drop inside the tile is allowed 1% of the supply, and an
estimate on the placed tile gave 2.5%.

The estimate loaded the placed tile (the netlist of the RTL with the pin
registers inverted, 14,396 cells, 4,474 flops), gave every input an activity
of 0.2, and solved the grid at the slow corner with every M6 strap as a
source, as the cluster feeds the tile over its M6 pins. Cell power came to
11.8 mW, with no clock tree yet::

    Total                  6.58e-03   4.92e-03   2.56e-04   1.18e-02 100.0%
    Worstcase IR drop: 1.55e-02 V
    Percentage drop  : 2.47 %

Diagnosis
---------

Most cells lost under 2 mV. The worst, 15.5 mV, lay in a few rows at
y = 31 to 36 um on the east side, midway between two M6 straps and beside
the multiplier, and east of the last M5 strap. The drop is mostly in the via
stacks from the M2 rails up to M5, and in the rails between them, so the M5
pitch sets it more than the M6 pitch.

Fix
---

The grid was solved again on the same placement for four pitches:

=============== =============== ===========
M5 pitch (um)   M6 pitch (um)   Worst VDD
=============== =============== ===========
5.4             10.8            2.47%
5.4             5.4             1.81%
3.6             5.4             1.08%
2.7             10.8            1.09%
2.7             5.4             0.78%
=============== =============== ===========

The grid now has M5 at 2.7 um and M6 at 5.4 um, with 0.78% on VDD and 0.79%
on VSS. The denser straps cost routing and a few picoseconds:

=============================== ============== ==============
Figure                          5.4 / 10.8     2.7 / 5.4
=============================== ============== ==============
WNS at SS (ps)                  +33.0          +27.1
First global route, over        523 tracks     942 tracks
Edges left over                 0              1 (M3)
Routing usage, M2 to M6         33.6%          35.7%
=============================== ============== ==============

The five-thread tile that followed has a core 20% larger for 12% more power
(13.2 mW), and the same grid gave 0.48% on VDD and 0.50% on VSS there.

These drops are estimates: the activity is assumed, the corner is the slow
one, and the clock tree is missing. Sign-off judges the drop at the typical
corner with the workload's activity, where the margin to 1% may be smaller.
