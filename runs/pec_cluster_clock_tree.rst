Cluster clock tree: tile views and SRAM clocks
==============================================

These runs built the cluster's first clock trees and decided which tile views
the tree is balanced against and how the six SRAM clocks join it. All took the
placed cluster of the placement record (12,869 cells, 4,114 flops) and the
tile's abstract of 79.704 x 72.090 um. Arrivals are late ones at the slow
corner with the 5% derate, under placement parasitics unless a row says
otherwise.

Placed tile views
-----------------

On the views of the placed tile the tree could not be balanced. Inside a
placed tile the clock port drives every register, so its view gives the clock
pin 251.7 fF of load, no insertion delay and a minimum pulse width of
1,043 ps at a 1,250 ps period::

    capacitance : 251.6964;
    timing_type : min_pulse_width;  values("1042.62,1042.57, ...")
    timing_type : max_clock_tree_path;  values("0.00000")
    [INFO CTS-0901]  Latency 373.7 - 573.3 ps, skew 199.6 ps, largest slew at a register 922.9 ps

The tile pins were reached at 213 to 621 ps behind slews of up to 634 ps, and
hold into the tiles missed by up to 288 ps. The tree is therefore designed on
views written from a routed tile, one corner a session. Their clock pin has
7.5 fF and an insertion of 177 to 221 ps at the slow corner, and the builder
balances each tile pin against the registers by that insertion.

SRAM clocks
-----------

The SRAM clock pins are taken off the clock net before the tree is built,
because the builder otherwise gives the SRAMs a macro tree of their own. Three
ways of hanging them on the register tree were tried:

====================================== ===================== ================
SRAM clock on                          SRAM arrivals (ps)    Registers' mean
====================================== ===================== ================
the nearest leaf net                   357 to 544            446
the leaf of most address registers     483 to 1,042          446
a buffer of its own, fed from a nearby 460 to 507            446
tree net that arrives about 70 ps
before the registers' mean
====================================== ===================== ================

The nearest leaf of the kernel SRAMs lies 90 um away at their far corner, and
a leaf chosen by the registers behind the address pins counts ``stall_q``,
which drives every address pin, so both kernel SRAMs went to one leaf at the
centre. A buffer of its own at each SRAM's pin stands.

Results
-------

================================== ============ =================== ===========
Group (routed, extracted)          Arrival (ps) Plan                Met
================================== ============ =================== ===========
tile clock pins                    195 to 203   about 320           yes, earlier
tile registers (pin + view)        about 370    570 in all, 595     yes
                                   to 425       limit
top's registers                    367 to 408   with the tiles'     yes
skew across the cluster            about 60     100                 yes
neighbouring tiles' pins           within 7.6   30                  yes
``stall_q`` against the tiles      378 and 379  within 50           yes
link output registers              377 to 381   at most about 490   yes
SRAM clock pins                    401 to 427   on the register     yes
                                                tree
``pclk`` registers                 71 to 73     none                n/a
================================== ============ =================== ===========

The tile's registers are the view's insertion (177 to 221 ps, by the slew at
its pin) added to the pin's arrival. The tree is about 150 ps shorter in all
than the plan's 570 ps, because the routed tile's insertion is about 180 ps
where 250 ps was planned and the top reaches the tile pins in about 200 ps. The link output
registers need no short branch: their port budgets count from the registers'
mean arrival, so a branch 80 ps early would only have broken sign-off's rule
that registers on port paths lie near that mean.

Not checked here
----------------

Skew inside a tile is the tile's own figure. Flat timing across the levels was
not run.
