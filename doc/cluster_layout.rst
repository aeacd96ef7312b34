Cluster layout
==============

The cluster top, ``pec_cluster``, places the eight hardened tiles in two rows of
four, the two kernel SRAMs in a west strip and the four column memories in a
south strip. The top's own logic fills the strips and the channels around the
tiles. Every size below is computed by ``flow/pec_cluster/floorplan.tcl`` from the
tile's abstract and the SRAMs' LEF, so the floorplan follows the tile when its
size changes. The figures given here are those of the tile placed at
79.704 x 72.090 um, which is larger than the planned 75 x 66 um, so the die
exceeds the planned 357 x 185 um.

Floorplan
---------

The die is built outward from the tile array. Tile origins lie on a 0.192 um
grid, which is a whole number of M4, M5, M6 and M7 tracks, so the tiles' pins
and supply straps stand on the top's tracks.

======================================== ============================ ==========
Quantity                                 Derivation                   Value (um)
======================================== ============================ ==========
Die edge to core                         four rows                    1.08
Halo kept free of rows around each macro                              1.08
Kernel SRAM width                        ``fakeram_256x128``          16.72
Row band beside the kernel SRAMs         8 + 2 halos, on the grid     10.176
West strip                               edge + SRAM + row band       27.976
Column step                              tile + 7.68, on the grid     87.552
Channel between columns                  step - tile width            7.848
Column memory height                     ``fakeram_256x64``           42.00
Gap under row 0                          for row 0's repeaters        7.68
Row 0 origin                             edge + memory + gap          50.880
Row step                                 tile + 7.68, on the grid     79.872
Central channel                          step - tile height           7.782
Die width                                to column 3's east edge +    371.520
                                         edge, on the site grid
Die height                               row 1 top + edge, in whole   204.120
                                         rows
======================================== ============================ ==========

The aspect ratio is 1.820, within 1.8 to 2.2, and both channels stay under the
8 um limit. The script stops if either rule is broken.

============================ ======================= ============== ===========
Block                        Place (lower left, um)  Orientation    Pins face
============================ ======================= ============== ===========
``u_tile_r<r>c<c>``          28.032 + 87.552 c,        R0
                             50.880 + 79.872 r
K0 (row controller 0 SRAM)   1.152, 33.792           MY             east
K1 (row controller 1 SRAM)   1.152, 119.040          MY             east
M0, M1 (column memories)     under the west end of   MY             east
                             their column
M2, M3                       under the east end of   R0             west
                             their column
============================ ======================= ============== ===========

The column memories face the middle of the south strip, where the front end
sits under columns 1 and 2 with the link pins below it. The kernel SRAMs' read
data leaves from the lower part of each SRAM, which lies next to the south strip
for K0 and next to the central channel for K1, so each row's broadcast bus starts
where its repeaters are.

Fences
------

Fences hold the registers whose place the data flow fixes. Each is found by its
connections, not by its name, and placement keeps other cells out of it.

================= ================================================ ================================
Fence             Cells                                            Box
================= ================================================ ================================
``repeater_r0c*`` registers that drive the tile's ``bc_*`` pins,   under the tile, the upper half of
                  and the inverters between them and the pins      the band between the column
                                                                   memories and row 0
``repeater_r1c*`` the same for row 1                               under the tile, the upper half of
                                                                   the central channel
``stall_r1``      the register that drives row 1's ``stall``       crossing of the central channel
                  pins (row 1's copy of ``stall_q``)               and the middle column channel
``stall_r0``      the same for row 0                               crossing of the band under row 0
                                                                   and the middle column channel
``link``          registers that drive ``net_out_*`` and           4.32 um band along the south
                  ``net_in_ready``                                 edge, between M1 and M2
``apb``           registers clocked by ``pclk``                    south-west corner, under K0
================= ================================================ ================================

The repeater fences take only the half of their band next to the tile. The
``bc_scalar`` pins span the whole south edge of a tile, so a fence over the
full band would close the central channel to every other cell, and the drivers
of row 1's column, scan and mailbox pins would stand in the column channels
and run their wires along the central channel.

The row controllers are not fenced. Held in the row band, their index tables,
which the front end and the APB slave write, were pulled 100 um north of their
writers and the band blocked the buses that pass it, and setup missed by
96 ps. Left free, the source and address registers still settle beside their
SRAM's pins and the index tables go to the south strip, near their writers.

Tie cells
---------

The mailbox inputs of a tile on the cluster's edge are tied low. Row 1's
north edge and column 3's east edge face a margin of 1.08 um without rows, so
the nearest place for a tie cell is a channel up to 75 um away. The tied pins
of each tile edge are taken in runs of eight along the edge, and each run gets
a tie cell and a ``BUFx8`` of its own, which keeps the slew at the farthest
pin within the tile's limit (one buffer for all 41 pins of an edge gave
0.45 ns). Release 1.3's tile reads up to 11.7 fF at a mailbox input and a
0.303 ns limit, and a ``BUFx4``, as in releases 1.0 to 1.2, left 0.307 ns at
the farthest pin of column 3's east edge. These cells and nets are ``dont_touch``, so that later repairs do not
give each pin a tie cell again.

Pins
----

================================ ====== ===============================================
Ports                            Edge   Place
================================ ====== ===============================================
``clk``                          south  centre of the edge, on M5
``rst_n``                        south  within 2 um of ``clk``
``net_in_*``                     south  between M1 and ``clk``
``net_out_*``                    south  between ``clk`` and M2
``pclk``, ``presetn``, ``apb_*`` west   under K0
``scan_in[n]``, ``scan_out[n]``  north  above the column of the tile that owns chain n;
                                        the top's own chains three above each column
``scan_en``                      north  centre of the edge
================================ ====== ===============================================

Pins on the south edge are on M5 and those on the west edge on M4, at least
four tracks apart. The north pins are on M7, each on a free M7 track that
keeps 0.1 um from the straps. Row 1 ends 1.08 um under the north edge, and the
stacks from M5 to M7 that the scan nets need to cross the tiles overflowed
the global route there.

Up to release 1.2 the pin placer chose each pin's place within the table's
span, and it orders an edge's pins by the placement, so the first build of
release 1.3, whose placement had changed, moved 305 of the 596 pins along
their edges. Since then the floorplan places every signal pin from a map of
release 1.2's abstract (``flow/pec_cluster/pins.tsv``, written by
``scripts/pin_map.py`` through ``make pin-map-cluster``, which takes only the
LEF whose checksum ``flow/views/release_1_2_lef.sha256`` holds), and it stops
on a pin that the map lacks, a pin of the map that the netlist lacks, or a
pin that comes out apart from the map. The power grid's stage still moves
each north pin to its nearest free M7 track, which is where the map already
has it. The table above is how the places were first chosen.

Power grid
----------

The top routes signals up to M7 and carries supply on every layer of the grid
below. Tiles and SRAMs are joined by macro grids.

====== ========== ============ ========= ========================================
Layer  Direction  Width (um)   Pitch     Where
====== ========== ============ ========= ========================================
M1, M2 rails      0.018        0.54      rows of the top's cells
M5     vertical   0.12         5.472     outside the tiles, a pair centred in each
                                         column channel
M6     horizontal 0.288        5.4       outside the tiles, a pair centred in the
                                         central channel
M7     vertical   0.544        10.8      everywhere, landing on the tiles' M6 pins
M8     horizontal 2.0          7.2       everywhere
M9     vertical   1.6          20        everywhere, the grid's pins, a pair
                                         centred on each bump column
====== ========== ============ ========= ========================================

The M5 pitch is the column step divided into 16, so that every column channel gets
a strap pair, because its short rows reach the grid only through it. Vias
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of
0.114 um, as the rule deck's via spacing needs. The SRAMs take supply on their M4
pins from the M5 straps that cross them. M8 is at its widest (2.0 um) and
three times as dense as M9, because the kernel SRAMs in the west strip reach
the nearest VSS bump column, 56 um east, through M8 alone.

Supply feed
-----------

The grid is fed at the chip's bumps, which stand on a 40 um grid centred on
the cluster, VDD and VSS in alternate columns (VDD in the centre column), each
on a 16 um pad. On a 371.520 x 204.120 um die that makes nine columns and five
rows, 25 VDD and 20 VSS bumps. The M9 pitch of 20 um, half the bump pitch,
centres a VDD and VSS pair on every bump column, so each pad covers one strap
of its own net. ``scripts/bump_sources.py`` reads the routed DEF and writes
the points where each pad lands on its strap, every 4 um along the pad, into
``signoff/pec_cluster_bumps.toml`` (``make bumps-cluster``), which the sign-off
configuration includes as the grid's sources. The script fails if a pad
covers no strap of its net, as it did on the earlier 21.6 um pitch.

The top's share of the static drop is 2%, at the typical corner. With each
tile taken at its own run's power, the drop reads about 1.5% on VSS, at the
kernel SRAMs, and 0.8% on VDD (``runs/pec_cluster_power_feed.rst``).

Scan
----

Every DFFHQN of the top is replaced by the SDFH of the same drive and flavour
after the floorplan, with ``SE`` on ``scan_en``. Both have only an inverted
output, so every stage of a chain inverts. The reset synchronizers' flops and
the APB crossing's acknowledge have an asynchronous clear or set and no scan
twin, and stay out of the chains.

After global placement the chains are stitched by place. The number of chains
in a tile, ``T``, is read from the tile's abstract (fourteen at five threads).
Tile chain ``k`` of ``u_tile_r<r>c<c>`` runs from ``scan_in[T (4 r + c) + k]``
to ``scan_out[T (4 r + c) + k]``, and the top's own chains follow, 112 to 123
at fourteen a tile. The top's flops are split by clock: ``pclk`` takes one
chain for each 400 flops (chain 112) and ``clk`` the rest. Each chain takes a slab of flops ordered west to east, runs down the west
half of the slab and back up the east half, and never ends on a
synchronizer's first stage. ``build/pec_cluster/reports/scan_chains.txt``
lists each chain's clock, length, head and tail.

Spare cells
-----------

After the chains are stitched, a stage of its own places the top's 36 spare
groups (specification, Spare cells). The first eleven sit at the front end,
the two link queues, the APB slave, the row and column controllers and the
stall register, and the others go where the top's registers lie farthest from
a group; those are then refined, one move a round, while a move of one of
them to the room at or around the worst register lowers the worst distance
(specification, Spread). A group whose room lies in a fence joins the fence's
region. Detailed placement legalizes the spares with the other cells, and they
stay dont_touch from then on. Their flip-flops hang on the ``clk`` tree, and
the one at the APB slave on the ``pclk`` tree. The tiles carry their own
spares.

Placement and timing
--------------------

Placement is timing driven at a target density of 0.6, with the clock wires
estimated on M5, where the tree will be built. Every port but the clocks then
gets a buffer of its own, the design is repaired for slew, load and fan-out,
and for setup, and legalized. Timing at this stage is
the functional mode at the slow corner, with ideal clocks, the constraints'
5% derates (10% on the SRAMs) and 40 ps of setup uncertainty. The tile and the
SRAMs are timed by their views, so every figure at this stage is an estimate.

The stall's second cycle is shared between the top and the tiles. Placement
and repair hold the arrival of ``stall_q`` at every tile's ``stall`` pin, every
repeater's clock-gate enable and every kernel SRAM address pin to the top's
350 ps, measured at the pin. Row 0's copy of ``stall_q`` stands under row 0,
because row 0's tiles take ``stall`` on their south edge, a row's height from
the centre. These bounds are the layout's own; sign-off times the cluster's
constraints as written. Each bound is worked out from the pin's own check
with ideal clocks. Once the tree is built it is applied from the launching
register's clock pin (``-ignore_clock_latency``), so it still limits the time
after the clock edge.

Clock tree
----------

``clk`` enters at the centre of the south edge and drives a ``BUFx16f`` root,
below which the top has two trees (specification, Clocks). The tree builder
makes the register tree for the top's registers and clock gates, of LVT
buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``), with a skew limit of 20 ps, a
slew aim of 50 ps at the slow corner and leaf clusters of at most 24 sinks
within 60 um. The tile tree is placed by the flow: a ``BUFx12`` trunk in the
row channel at the centre, a ``BUFx8`` halfway between the rows in each outer
column channel and a ``BUFx4`` for each row and column pair, each sized to its
load (two tile clock pins of 4.5 fF over some 80 um for the last). Buffers at
the root of the register tree (a ``BUFx16f`` that drives it, ``BUFx4`` ahead
of it) hold it back until the tiles' registers, behind the insertion that the
tile's slow view gives, and the top's come within 20 ps on the placement's
estimate. ``pclk`` gets a tree of its own for the APB slave. Releases 1.0 to
1.2 hung the tiles' clock pins on the one tree that the builder made.

Once the tree is built, each of the top's ``SDFHx1`` scan flops whose output
paths keep 60 ps of setup and whose input paths keep 30 ps on the estimate
takes the RVT cell (4,117 of 4,119 in release 1.3), for the power of its clock
pin (specification, Threshold voltages). Repair after the tree then sees the
new delays.

The tree builder would put the six SRAMs on a macro tree of their own, clocked
well ahead of the registers around them, so their clock pins are taken off the
net before the tree is built. Afterwards each SRAM gets a ``BUFx4`` at its clock
pin, fed from a net of the register tree, with no clock gate above it, that
lies near the pin and whose arrival plus 70 ps comes nearest the mean arrival
at the registers.

After the tree the constraints are read again with ``clock_tree_built`` set, so
that the port budgets count from the registers' mean arrival. Setup is then
repaired at the slow corner to 10 ps. Hold waits for the routed wires (see
Routing), because the tree's arrivals on estimated wires were off by up to
40 ps, and the buffers that hold repair puts in for such an error stay.

Planned and measured clock arrivals of release 1.2's routed cluster, late at
the slow corner with the 5% derate, under the flow's own extraction (release
1.3's are in the integration notes):

================================ ============= ============================
Group                            Arrival (ps)  Plan
================================ ============= ============================
tile clock pins                  195 to 203    about 320
tile registers (pin and view)    about 370     570, limit 595
                                 to 425
top's registers                  367 to 408    with the tiles' registers
``stall_q`` registers            378, 379      within 50 of the tiles'
link output registers            377 to 381    within 62.5 of the mean
SRAM clock pins                  401 to 427    on the register tree
================================ ============= ============================

A tile's registers arrive at its pin's arrival plus the insertion that its
view gives (177 to 221 ps by the slew at the pin). Neighbouring tiles' pins lie
within 7.6 ps of each other, and the cluster's registers within about 60 ps.
The link output registers need no branch of their own, because their port
budgets count from the registers' mean arrival.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Over the tiles only M7 is
free, and M7 runs north and south, so every wire that runs east or west in the
tile rows takes the central channel, the band under row 0 or a column channel.
Global routing derates every layer's capacity by 10%, and it stops the stage
on any overflow of the real tracks. It is followed by repair of slew and setup
on the global routes, legalization and an incremental global route, and then
detailed routing. The global routes' estimate of the clock wires put the
branch to the middle columns 40 ps ahead of the others, and hold repair on it
had added 3,250 buffers that the routed tree does not need, so hold is not
repaired there. After detailed routing the router's clock repair evens out
the routed register tree on extracted wires, at the slow corner. In releases
1.1 and 1.2 the tiles' clock pins hung on that tree, and the repair left the
middle columns' tiles 35 ps ahead of ``u_tile_r1c0`` at FF. From release 1.3
the tile tree is ``dont_touch`` and the repair leaves it as built; on 1.3's
layout it took the register tree from 61.8 to 35.4 ps at SS and from 40.1 to
29.2 ps at FF (own clock arrival check). A last repair then works on extracted
parasitics, to 5 ps of setup and 5 ps of hold, with both corners loaded and
``scan_en`` left free, so that the shift paths get their hold repair in the
same pass, and routes each round again. Sign-off holds ``scan_en`` by case
analysis in each mode.

The router's own cures for crosstalk are off (``tools/cluster_pnr.tcl``). No
sign-off check times crosstalk, and the cures buffered some 6,000 nets into
and over the tiles at global route.

Final layout
------------

Every row is filled with filler cells of the three flavours, the taps are
kept, and the supply pins of the new cells are joined to the grid. The taps,
placed with the floorplan every 25 um, are the LVT master that the tiles use
too, because sign-off's well check counts as taps only the masters that the
top itself places. The stage
writes the database, the DEF that sign-off reads (``6_final.def``) and the
netlist (``6_final.v``) before extraction, then reports timing at both corners
on extracted parasitics. The GDS (``6_final.gds``) is the DEF streamed with
the kit's cell layouts and the routed tile's own GDS. The SRAMs have no layout
and stay empty cells, which sign-off reads as black boxes.

Each stage saves a database in ``build/pec_cluster``: ``2_1_floorplan``,
``2_2_scan_swap``, ``2_3_pdn``, ``3_1_global_place``, ``3_1_spares``,
``3_2_detail_place``,
``4_cts``, ``5_1_route`` (before the last repair), ``5_route`` and
``6_final``, with the placed DEF ``3_place.def`` and the final DEF, netlist
and GDS. Each stage starts from the database of the stage before. The tools
and targets that run them are listed in ``tools/``.
