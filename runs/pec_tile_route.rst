Tile from placement to GDS
==========================

These runs took the placed tile of the placement record at five threads
(16,334 synthesized cells, 4,945 flops, core 77.544 x 69.930 um) through the
clock tree, repair, routing, fill and the GDS merge, and each was judged by
the sign-off command. The netlist is the one that ``make synth-tile`` made
from the RTL of commit c9c0d1d. The flow is the one that the tile layout
document describes, with the changes that this record introduces.

First routed tile
-----------------

The tree came out at 186 to 200 ps of insertion at the slow corner with
14 ps of skew, global routing cleared its overflow in four extra rounds, and
detailed routing ended with no violation. Sign-off's timing groups
(``--only slack,electrical``) passed setup at +32.8 ps and hold at +6.7 ps
and failed on slew::

    FAIL  electrical   11 of 13 items passed, 197 s
            fail slew/func/SS: 11 pins over; worst rebuffer758/A 0.362 ns (at most 0.32), rebuffer754/A 0.362 ns (at most 0.32)

All eleven pins hang on one net of the ``scan_en`` tree, an ``INVx1`` left by
timing repair that drives ten inverters. ``scan_en`` is held at 0 in the
functional constraints and at 1 in the shift ones, so the router's repair does
not look at the slew of its tree, while sign-off holds every pin to the
library's limit. The flow's own report on the extracted tile found the same
pins once the case analysis was taken off. A hook after global routing now
repairs the tree with the enable free, after the last timing repair, and the
eleven pins passed.

First whole sign-off
--------------------

The whole run on the first build of the canonical flow passed every layout,
deck, timing and logic check but one::

    FAIL  electrical   12 of 13 items passed, 357 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: col_in_thread[0]
    PASS  slack        30 of 30 items passed, 362 s
    PASS  routing      6 of 6 items passed, 992 s
    PASS  drc          3 of 3 items passed, 1731 s
    PASS  clocks       10 of 10 items passed, 2110 s
    SIGNOFF FAIL pec_tile (not signed off): 23 passed; failed: coverage, mutants, electrical, record

The placed tile had a buffer on ``col_in_thread[0]`` (``input171``), and
timing repair after the tree took it out to gain time. The clock-tree hook
now sets ``dont_touch`` on every port buffer before the repair (562 of the 566
ports have one, the others being ``clk`` and constant inputs).

That build also showed that the later stages had not received their margins.
Their settings were passed to the flow as extra makefiles, and the flow
unsets, for each stage, every variable that it gives a default. Repair after
the tree therefore ran inside the tree stage with a hold margin of 0 and
before the constraints were read again, against port delays that still
counted from an ideal clock, and missed setup by 127.5 ps before the hook
repaired it again. The later stages now read a design configuration of their
own, which takes the placement's settings and then ``cts.mk`` and
``route.mk``.

Coverage and mutants belong to the testbench and are listed as pending. The
record check asks for a first row in ``runs/signoff.csv``.

Results
-------

=============================== ============= ============== =============
Figure                          First routed  First whole    Fixed
=============================== ============= ============== =============
Setup at SS, sign-off (ps)      +32.8         +33.1          +31.3
Hold at FF, sign-off (ps)       +6.7          +4.5           +9.0
Slew pins over the limit        11            0              0
Ports without a buffer          not run       1              0
Hold buffers                    3,286         5,688          3,358
Cells                           not kept      23,583         21,496
Cell area (um2)                 not kept      3,775          3,583
Global-route overflow at end    0             0              0
Router violations               0             0              0
=============================== ============= ============== =============

Setup and hold are those of sign-off at its own corners. The fixed build is
the one that the sign-off record judges, and its hold is that of the record
on the scan inputs.

Not run
-------

The first routed build was judged only by the timing groups. Flat timing
across the cluster, which reads hold 4 to 6 ps worse inside a tile, was not
run. The picture ``pec_tile_route.png`` was drawn by ``make
picture-route-tile`` from the final DEF, with the supply nets, fill and M1
hidden.
