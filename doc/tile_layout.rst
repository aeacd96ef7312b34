Tile layout
===========

``pec_tile`` is hardened once and placed eight times in the cluster, so its
outline, pins and grid are fixed by the cluster floorplan and its own data
flow. The flow runs OpenROAD-flow-scripts from the synthesized netlist to the
GDS and the tile's views, with the settings in ``flow/pec_tile/config.mk``
through placement, those of the later stages in ``cts.mk`` and ``route.mk``,
and the floorplan, pin, grid, scan, placement, clock tree and routing steps as
Tcl hooks beside them. Timing
is at the slow corner (SS, 0.63 V, 100 C) with the functional constraints,
their 40 ps setup uncertainty and 5% derates, and the fast corner is loaded
for hold. The tools that run each step are listed in ``tools/README.rst``.

Floorplan
---------

The die is the outline frozen with the RTL, 79.704 x 72.090 um, in both speed
grades, and the core lies 1.08 um inside it. The floorplan reports the cells
expected at sign-off against that core: the synthesized cell area, the growth
of the scan swap, and an allowance of 8% of the synthesized area for taps,
port buffers, repair buffers, the clock tree and hold buffers. The outline was
sized from these at RTL freeze, at 62% utilization, and the floorplan check
holds every later netlist to that figure within -3 and +2 points. Taps and buffers came to 5.5% at placement, and the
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

The tile's 40 spare groups (specification, Spare cells) are placed at the end
of global placement, after the chains are stitched, so that none joins one.
The first eight sit at the decode registers, the execute-stage control and
MAC registers, the operand registers, the writeback registers and the four
mailboxes, and the others go where the registers lie farthest from a group.
Detailed placement legalizes them with the other cells. The spare flip-flops
are released for the clock tree builder, which stops on a dont_touch sink,
and held again right after it.

The register file is left to the placer. Its 1,280 flops and their clock
gates gather against the operand registers that its read ports feed, with the
read multiplexers among them. A fence that holds the flops apart from that
logic made routing far worse (see the run record on the register file).

Clock tree
----------

The tree is built on the placed tile from ``clk`` at the centre of the south
edge, with LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``) and the clock
gates of ``pec_clkgate`` as its inner nodes. Clock wires are estimated on M5,
whose resistance is 19 ohm/um against the 51 ohm/um that the platform assumes
for clock wires, so that the tree is balanced for the layer it is routed on.
The tree has 346 buffers, four to six levels deep.

================================== =========== ==============
Figure                             Target      Routed tile
================================== =========== ==============
Mean insertion at the registers    250 ps      182 ps
Skew between registers             40 ps       17 ps
Port registers off the mean        62.5 ps     9 ps
Clock slew at the registers (TT)   60 ps       30 ps
================================== =========== ==============

Figures are at the slow corner unless marked. The mean insertion is 133 ps at
the typical corner and 105 ps at the fast one.

A clock gate sits ahead of its registers in the tree, so its clock pin sees
the edge 75 to 90 ps before them. The enable paths lose that much, and the
skew that the timer reports between registers and clock gates is of that
size. It is not skew between registers.

The port budgets count from the mean clock arrival at the registers, which
exists only once the tree is built. The constraints are therefore read again
right after the tree, with ``clock_tree_built`` set, so that every port delay
refers to the register whose arrival is nearest the mean. Setup is then
repaired at the slow corner and hold at the slow and fast corners, each with a
margin of 10 ps. The hold margin covers the difference between the tile timed
alone and the tile timed flat inside the cluster (4 to 6 ps). The port buffers
are kept out of the repair, which would otherwise take out those that cost
time, since sign-off asks for a buffer at every port.

In the 900 MHz grade the output port registers are moved ahead of the mean
before that repair (``flow/pec_tile/port_clocks.tcl``). For each output, the
register that drives it is found through its port buffer, and the clock gate
above that register, or the register itself where it has none, is hooked to
the net ahead of the buffer that drives it, one level at a time, until the
register is clocked at least 15 ps before the mean on the placement's
estimate, and never more than 30 ps. The gate's other registers move with it;
their paths have a whole cycle, and hold repair follows. The 800 MHz grade
keeps the tree as built (specification, Speed grades).

Hold repair adds about 3,350 buffers (255 um2), nearly all of them on the scan
links, where one flop's output drives the next flop's scan input with no
logic between. The finished tile so fills 66.1% of its core with cells
(66.6% with taps), against the 62% that the floorplan allowance was sized
for.

Routing
-------

Signals route on M2 to M6 and nothing goes above M6. Global routing must end
without overflow. Its first pass is about 1,000 tracks over, which two to
four more rounds clear. Setup and hold are then repaired again on the global
routes. Two repairs follow before detailed routing:

* Hold repair leaves alone a scan input behind a port register, because a
  buffer there loads the register's output, whose 100 ps budget the estimate
  holds more tightly than sign-off. Each scan input under the hold margin
  gets a buffer of its own (13 in the last run).
* ``scan_en`` is held constant in both modes, so repair does not look at the
  slew of its tree, while sign-off holds those pins to the slew limit too. The
  tree is repaired with the enable left free, after the last timing repair.

Detailed routing ends with no violation. Filler and decap cells fill every
row, and the final report extracts the wires, times the tile at both corners
with the constraints read again, and lists slew and load violations with
``scan_en`` free, insertion and skew, and the cells by threshold voltage.

Views and GDS
-------------

The GDS is streamed from the final DEF with the platform's layer map, pins on
datatype 251 and their labels on datatype 2. The cluster takes the tile as an
abstract LEF, whose layers up to M6 are blocked apart from the pins, and as
Liberty timing models at SS, TT and FF, written from the routed tile and its
extracted wires. Each model is written in a session that holds only its own
corner, since with several corners loaded every model takes the slow
clock-to-output. The constraints are read without their ``set_driving_cell``
lines, because a driver on the clock port would count into every arc of the
model. The views are written to ``build/pec_cluster/tile_views``, where the
cluster's layout and sign-off read them.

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
                  one clock root, every scan flop on a chain, 10% spare in the count,
                  no other flop but the spare groups' ``DFFHQN``
================= ======================================================================

It fails on a missing input and on a line of the DEF or the settings that it
cannot read. ``make check-floorplan-fails`` runs it on a small tile with one
pin on the wrong edge and passes only if the check fails for that pin, and
``make check-floorplan-grown-fails`` on a small tile whose cells fill 65.6% of
its core, which must fail the utilization window.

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
``make cts-tile``            clock tree and the repair after it
``make route-tile``          global and detailed routing, fill
``make gds-tile``            final report, ``6_final.def`` and ``6_final.gds`` in the results
``make views-tile``          the abstract LEF and the SS, TT and FF Liberty models
``make picture-route-tile``  ``build/pec_tile/pec_tile_routed.png``
``make signoff-tile``        the sign-off run of the tile, in ``build/signoff/pec_tile``
============================ ==============================================================

Each stage keeps its database under ``build/pec_tile/results``. Through
placement, a stage whose own scripts are newer than its database is run again,
and the stages after it follow. From the clock tree on, a stage is run again
when the content of its own settings or scripts differs from that it was built
with, and the views when the final database or the constraints differ.
