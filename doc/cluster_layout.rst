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

================= ============================================= ================================
Fence             Cells                                         Box
================= ============================================= ================================
``repeater_r0c*`` registers that drive the tile's ``bc_*`` pins under the tile, between the column
                                                                memories and row 0
``repeater_r1c*`` the same for row 1                            under the tile, in the central
                                                                channel
``stall_r1``      the register that drives row 1's ``stall``    crossing of the central channel
                  pins (row 1's copy of ``stall_q``)            and the middle column channel
``stall_r0``      the same for row 0                            crossing of the band under row 0
                                                                and the middle column channel
``link``          registers that drive ``net_out_*`` and        4.32 um band along the south
                  ``net_in_ready``                              edge, between M1 and M2
``apb``           registers clocked by ``pclk``                 south-west corner, under K0
================= ============================================= ================================

The row controllers are not fenced. Held in the row band, their index tables,
which the front end and the APB slave write, were pulled 100 um north of their
writers and the band blocked the buses that pass it, and setup missed by
96 ps. Left free, the source and address registers still settle beside their
SRAM's pins and the index tables go to the south strip, near their writers.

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

Pins on the south and north edges are on M5, those on the west edge on M4, at
least four tracks apart.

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
M8     horizontal 1.6          21.6      everywhere
M9     vertical   1.6          21.6      everywhere, the grid's pins
====== ========== ============ ========= ========================================

The M5 pitch is the column step divided into 16, so that every column channel gets
a strap pair, because its short rows reach the grid only through it. Vias
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of
0.114 um, as the rule deck's via spacing needs. The SRAMs take supply on their M4
pins from the M5 straps that cross them.

Scan
----

Every DFFHQN of the top is replaced by the SDFH of the same drive and flavour
after the floorplan, with ``SE`` on ``scan_en``. Both have only an inverted
output, so every stage of a chain inverts. The reset synchronizers' flops have
an asynchronous clear and no scan twin, and stay out of the chains.

After global placement the chains are stitched by place. The number of chains
in a tile, ``T``, is read from the tile's abstract (fourteen at five threads).
Tile chain ``k`` of ``u_tile_r<r>c<c>`` runs from ``scan_in[T (4 r + c) + k]``
to ``scan_out[T (4 r + c) + k]``, and the top's own chains follow, 112 to 123
at fourteen a tile. The top's flops are split by clock: ``pclk`` takes one
chain for each 400 flops (chain 112) and ``clk`` the rest. Each chain takes a slab of flops ordered west to east, runs down the west
half of the slab and back up the east half, and never ends on a
synchronizer's first stage. ``build/pec_cluster/reports/scan_chains.txt``
lists each chain's clock, length, head and tail.

Placement and timing
--------------------

Placement is timing driven at a target density of 0.6, with the clock wires
estimated on M5, where the tree will be built. The design is then repaired for
slew, load and fan-out, and for setup, and legalized. Timing at this stage is
the functional mode at the slow corner, with ideal clocks, the constraints'
5% derates (10% on the SRAMs) and 40 ps of setup uncertainty. The tile and the
SRAMs are timed by their views, so every figure at this stage is an estimate.

The stall's second cycle is shared between the top and the tiles. Placement
and repair hold the arrival of ``stall_q`` at every tile's ``stall`` pin, every
repeater's clock-gate enable and every kernel SRAM address pin to the top's
350 ps, measured at the pin. Row 0's copy of ``stall_q`` stands under row 0,
because row 0's tiles take ``stall`` on their south edge, a row's height from
the centre. These bounds are the layout's own; sign-off times the cluster's
constraints as written.

Each stage saves a database in ``build/pec_cluster``: ``2_1_floorplan``,
``2_2_scan_swap``, ``2_3_pdn``, ``3_1_global_place`` and ``3_2_detail_place``,
with the placed DEF ``3_place.def``. The tools and targets that run them are
listed in ``tools/``.
