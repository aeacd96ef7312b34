Tile layout
===========

``pec_tile`` is hardened once and placed eight times in the cluster, so its
outline, pins and grid are fixed by the cluster floorplan and its own data
flow. The flow runs OpenROAD-flow-scripts from the synthesized netlist through
detailed placement, with the settings in ``flow/pec_tile/config.mk`` and the
floorplan, pin, grid, scan and placement steps as Tcl hooks beside it. Timing
is at the slow corner (SS, 0.63 V, 100 C) with the functional constraints,
their 40 ps setup uncertainty and 5% derates, and the fast corner is loaded
for hold. The tools that run each step are listed in ``tools/README.rst``.

Floorplan
---------

The core is sized for the cells expected at sign-off, at 62% utilization:
the synthesized cell area, the growth of the scan swap, and an allowance of
8% of the synthesized area for taps, port buffers, repair buffers, the clock
tree and hold buffers. Taps and buffers came to 5.5% at placement, and the
rest is left for the tree and hold repair. The aspect ratio of 0.90 (height
over width) follows the cluster plan, which takes the tile at about 78 x 70
um, and gives the south edge, which carries 318 of the 564 signal pins, the
longer side. Width is rounded up to whole sites (0.054 um) and height to whole
rows (0.27 um). A margin of four rows (1.08 um) on every side keeps the pins
clear of the rails.

The figures below are those of the netlist synthesized at five threads.

============================== ===================================
Quantity                       Value
============================== ===================================
Synthesized cells              16,334, of which 4,945 flops
Synthesized cell area          2,771.9 um2
Growth of the scan swap        360.5 um2 (0.0729 um2 a flop)
Allowance                      221.8 um2
Cell area expected             3,354.2 um2
Core at 62%                    5,410.0 um2
Core as rounded                77.544 x 69.930 um (1,436 sites, 259 rows), 5,422.7 um2, 61.9%
Die                            79.704 x 72.090 um
Placed cells                   17,761, 3,294 um2 with taps, 60.7% of the core
============================== ===================================

Pins
----

Every pin is on the edge that faces the block it connects to:

========== ========================================================================
Edge       Pins
========== ========================================================================
south      ``clk`` at the centre, ``rst_n``, ``scan_*``, ``tile_row``, ``tile_col``,
           ``bc_*``, ``stall``, ``stall_req``, ``busy_*``, ``col_*``, ``mb_s_*``
north      ``mb_n_*``
east       ``mb_e_*``
west       ``mb_w_*``
========== ========================================================================

A fill leaves one tile and enters its neighbour across a channel, so each
mailbox output is mirrored onto the opposite edge by the input that it drives
in the neighbour (``mb_e_out_data[i]`` and ``mb_w_in_data[i]`` at the same
height, ``mb_n_out_data[i]`` and ``mb_s_in_data[i]`` at the same abscissa, and
the full flags alike). The wires between tiles then run straight. Pins are on
M5 on the north and south edges and on M4 on the east and west edges. Scan
pins are placed by the scan plan below, and the other pins by the pin placer
within their edges, after a first global placement.

Power grid
----------

The grid uses M1 and M2 rails on the cell rows, M5 straps 0.12 um wide at a
2.7 um pitch, and M6 straps 0.288 um wide at a 5.4 um pitch. The M6 straps are
the tile's power pins, on which the cluster's M7 straps land. Signals route on
M2 to M6, and nothing in the tile uses M7 or above.

The static drop inside the tile must stay under 1% of the supply. Most of it
is in the via stacks from the M2 rails up to the M5 straps, so the M5 pitch
sets it. With all M6 straps as sources, 11.8 mW of cell power on the
four-thread tile (activity 0.2 at the slow corner, before the clock tree) gave
these worst drops:

=============== =============== ===========
M5 pitch (um)   M6 pitch (um)   Worst drop
=============== =============== ===========
5.4             10.8            2.47%
5.4             5.4             1.81%
3.6             5.4             1.08%
2.7             10.8            1.09%
2.7             5.4             0.78%
=============== =============== ===========

On the five-thread tile, with its larger core, 13.2 mW gave 0.48% on VDD and
0.50% on VSS with the chosen grid. These are estimates. The limit is judged at
the typical corner with the workload's activity and the clock tree in place.

Scan
----

Synthesis maps every register to ``DFFHQN``, and after the floorplan each one
is replaced by the ``SDFH`` of the same drive and threshold voltage, with
``SE`` on ``scan_en``. Both cells have only an inverted output, so the scan
path inverts at every flop and a chain's length decides the polarity that
``scan_out`` shows. No register of the tile has an asynchronous reset, and all
are clocked by ``clk`` through the clock gates, so every chain has one clock.

After global placement the flops are split by abscissa into fourteen stripes
of equal count. Each chain runs up the west half of its stripe and down the
east half, so it enters and leaves at the foot of its stripe, where its
``scan_in`` and ``scan_out`` pins sit at a quarter and three quarters of the
stripe's width. A buffer sits at each scan pin. The chain order is written to
``scan_chains.txt`` beside the placed database.

Fourteen chains of at most 400 flops hold 5,600 flops. The netlist has 4,945,
so each chain holds 353 or 354 and the spare is 13.2%, over the 10% that the
plan asks for. The stitch stops if the tile's scan ports and the planned
chain count differ, or if the flops do not fit.

Placement
---------

Global placement is timing and routability driven at a target density of
0.70. Every output of the tile comes from a register, and the budget from the
clock to the pin is as short as 100 ps, while the register's other loads have
a whole cycle. After global placement each output register, with any cells
between it and the pin, is moved to its pin and given the fastest scan flop
(``SDFHx4`` in SLVT). Chains are stitched after that move, so that the scan
input that a port register drives is a near neighbour.

The register file is left to the placer. Its 1,280 flops and their clock
gates gather against the operand registers that its read ports feed, with the
read multiplexers among them. A fence that holds the flops apart from that
logic made routing far worse (see the run record on the register file).

Checks
------

The global placement step stops on an endpoint without constraints, a missing
port delay, a macro outside the core or over another, a supply pin without its
net or a grid in pieces, and the make target stops on a constraint that names
an object the netlist lacks. ``flow/check_floorplan.py`` holds the placed DEF
and the flow's settings to the targets above:

================= ======================================================================
Check             Rule
================= ======================================================================
Utilization       placed cells and taps over the core, from 3 points below to 2 above 62%
Aspect            height over width from 0.8 to 1.25
Keep-outs         every cell inside the core and outside placement blockages; members of
                  a region inside it
Pins              each on its planned edge, ``clk`` within 1 um of the south centre
Layers            M1 to M6 only, power pins on M6, routing layers within M1 to M6
Scan              every chain traced from ``scan_in`` to ``scan_out``, at most 400 flops,
                  one clock root, every scan flop on a chain, 10% spare in the count
================= ======================================================================

It fails on a missing input and on a line of the DEF or the settings that it
cannot read. ``make check-floorplan-fails`` runs it on a small tile with one
pin on the wrong edge and passes only if the check fails for that pin.

Running
-------

============================ ==============================================================
Target                       Result
============================ ==============================================================
``make gpl-tile``            through global placement, with scan stitched and the checks
``make place-tile``          through detailed placement; ``build/pec_tile/pec_tile_placed.def``
``make report-tile``         setup and hold, long paths, cells by threshold voltage,
                             utilization and global-route congestion of the placed tile
``make picture-tile``        ``build/pec_tile/pec_tile_placed.png``
``make check-floorplan``     the floorplan and scan check on the placed DEF
============================ ==============================================================

Each stage keeps its database under ``build/pec_tile/results``. A stage whose
own scripts are newer than its database is run again, and the stages after it
follow.
