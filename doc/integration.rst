Cluster integration
===================

``pec_cluster`` is the eight-PE processing cluster of the image and graphics
processor, on ASAP7 at 800 MHz. One hardened tile, ``pec_tile``
(79.704 x 72.090 um), is placed eight times in R0, in two rows of four. The top
holds the two row controllers with their 256x128 kernel SRAMs in a west strip,
four column controllers with their 256x64 column memories in a south strip,
the broadcast repeaters, the group stall, a front end on two 128-bit network
links and a 32-bit APB slave. ``clk`` (800 MHz) clocks everything but the APB
slave, which runs on ``pclk`` (200 MHz), asynchronous to ``clk``. The cluster
has one supply pair, VDD and VSS, reached on M9. The chip places eight copies
of the cluster on a die, each as a hard macro.

From release 1.4 the cluster comes in two speed grades, 800 MHz and 900 MHz
(``clk`` at 1,250 and 1,111 ps), on the same outline, pins and abstract, so
that a chip can take either in one floorplan (specification, Speed grades).
Figures are those of the 800 MHz grade unless a table gives both.

Every figure below names the run that gave it. The short names of the runs
are listed under `Records`_.

Outline and orientation
-----------------------

=================================== ========================= ==================
Item                                Value                     Run
=================================== ========================= ==================
Outline (width x height)            371.520 x 204.120 um      cluster sign-off
Area                                75,834.7 um2              cluster sign-off
Core                                1.08 um inside each edge  floorplan script
Cells, top's own and in all         21,890 and 196,498        cluster and tile sign-off
Power (workload, TT)                60.1 mW; 67.2 mW at       cluster sign-off
                                    900 MHz
Setup at SS, worst                  +81.5 ps; +74.3 ps at     cluster sign-off
                                    900 MHz
Hold at FF, worst                   +10.1 ps; +1.9 ps at      cluster sign-off
                                    900 MHz
=================================== ========================= ==================

The outline is the one stated at RTL freeze (specification, Floorplan), and
the sign-off configuration holds it as a goal.

Every copy must be placed in R0 (``N`` in DEF). The cluster was built,
extracted and signed off in R0 only, and no other orientation fits its pins
and grid:

* MX and R180 move ``clk``, ``rst_n`` and both links to the north edge,
  against the specification's pin plan, which puts them on the south edge.
* MY keeps the links on the south edge, in reverse order, and moves the APB
  pins to the east edge. The pins then leave the kit's tracks. The south pins
  lie on the M5 grid (0.048 um from 0.012 um) and the north pins on the M7
  grid (0.064 um from 0.016 um), and mirroring about the 371.520 um width
  shifts them by half a track on each layer, 0.024 um and 0.032 um. No origin
  puts both edges back on their tracks.
* R90, R270 and their mirrors turn the M9 straps horizontal and the M8 straps
  vertical, against the chip's grid, and leave the M5 and M7 pins on edges
  that those vertical layers reach only against their direction.

An origin on a 0.192 um grid in x and a 0.048 um grid in y keeps the M4, M5
and M7 pins on the kit's tracks, as the cluster does for its own tiles. Each
copy must also be centred on a VDD bump (see `Power`_).

Pins
----

Signals and protocols are in the interface description (Cluster ports). The
table gives the pins as the routed cluster's DEF places them, measured from
the lower left corner of the outline in R0. The LEF of the release is the
reference for positions. From release 1.3 every signal pin stands where
release 1.2's abstract put it: the floorplan places each one from a map of
that abstract, and ``make views`` compares the new abstract with release
1.2's checksum. Release 1.3's first build (baa30cc) had moved 305 of the 596
pins along their edges; it was rebuilt before release, and no pin of the
released 1.3 differs from 1.2.

============================= ====== ====== ===== ============== ====================
Pins                          Edge   Layer  Count Pitch (um)     Span (um)
============================= ====== ====== ===== ============== ====================
``net_in_*``                  south  M5     130   0.192 or more  x 134.508 to 183.660
``rst_n``                     south  M5     1                    x 183.852
``clk``                       south  M5     1                    x 185.772
``net_out_*``                 south  M5     130   0.192          x 187.884 to 212.652
``pclk``, ``presetn``,        west   M4     83    0.192 or more  y 15.660 to 31.404
``apb_*``
``scan_in``, ``scan_out``     north  M7     248   0.128 or more  x 29.072 to 369.296
``scan_en``                   north  M7     1                    x 183.824
VDD, VSS                      top    M9     19    20 a net       see `Power`_
                                            each
============================= ====== ====== ===== ============== ====================

Pin shapes are 0.024 x 0.084 um on M5, 0.084 x 0.024 um on M4 and
0.032 x 0.070 um on M7. The south and west pins stand at least four tracks
apart and the north pins at least two. The north pins were moved up to M7
after the grid was built, each to a free track 0.1 um clear of the M7
straps, because row 1 ends 1.08 um under the north edge and the stacks from
M5 up to M7 over the tiles overflowed there (cluster layout, Pins).

Compute clock
-------------

``clk`` enters on M5 at the centre of the south edge. Inside, a ``BUFx16f``
root drives two trees of LVT buffers. The register tree clocks the top's
registers and clock gates, and the six SRAMs, which hang on it through a
buffer each. The tile tree clocks the eight tiles' clock pins with the same
cells and wire on every branch (specification, Clocks). From release 1.3 on,
buffers at the root of the register tree hold it back to the tiles, the
top's scan flops with setup to spare are RVT, and the spare flip-flops' clock
pins are tied low until a fix uses them. The constraints take ``clk`` as driven by a
``BUFx4_ASAP7_75t_L``, so the chip's driver at the pin must be at least as
strong.

Insertion from the ``clk`` pin. The mean and the link output registers'
range take each register's arrival midway between early and late. The
latest is the late arrival, which carries the 5% derate.

===================== ================ ================ ================= ==================
Corner                Top's registers, Top's registers, Link output       Run
                      mean             latest           registers
===================== ================ ================ ================= ==================
SS (0.63 V, 100 C)    391.6 ps         438.6 ps         379.1 to 394.4    insertion report
                                                        ps, latest 422.8
TT                    288.1 ps         321.4 ps         278.9 to 290.3    insertion report
                                                        ps, latest 309.3
FF                    228.9 ps         260.1 ps         221.0 to 231.5    insertion report
                                                        ps, latest 246.4
===================== ================ ================ ================= ==================

These are release 1.5's figures. They lie within 15 ps of releases 1.1 and
1.2 (396.3, 294.6 and 236.5 ps at SS, TT and FF), 4.7, 6.5 and 7.6 ps
earlier. A chip balanced to release 1.2's insertion keeps its balance within
those figures; its links to the cluster lose that much hold on the inbound
side and gain it on setup, and the other way round on the outbound side.

Over all 43,564 clocked registers of ``clk``, both levels timed flat, the
skew is 44.8 ps at SS and 26.3 ps at FF, and the latest register is reached
at 411.7 ps and 245.2 ps, without the derate (own checks). Neighbouring
tiles' clock pins lie within 1.0 ps of each other at SS and 0.7 ps at FF. A tile's own
insertion is 177.5 ps at SS, 130.0 ps at TT and 102.9 ps at FF (tile
sign-off), which the cluster's figures include. The 356 spare flip-flops of
both levels have their clock pins tied and are not counted.

The 900 MHz grade clocks the top's registers later: its tile's tree
differs, and the register tree is held back to meet the tiles' registers.
Its figures come from the same report on the 900 MHz cluster's sign-off.

===================== ================ ================ ================= ==================
Corner                Top's registers, Top's registers, Link output       Run
(900 MHz)             mean             latest           registers
===================== ================ ================ ================= ==================
SS (0.63 V, 100 C)    404.3 ps         461.5 ps         398.8 to 412.4    insertion report,
                                                        ps, latest 440.4  900 MHz
TT                    297.5 ps         353.7 ps         293.3 to 302.2    insertion report,
                                                        ps, latest 322.2  900 MHz
FF                    236.5 ps         291.8 ps         232.6 to 238.3    insertion report,
                                                        ps, latest 253.8  900 MHz
===================== ================ ================ ================= ==================

These are 8.0, 2.9 and 0.0 ps later than release 1.2 at SS, TT and FF, and
12.7, 9.4 and 7.6 ps later than the 800 MHz grade. A chip balanced to release
1.2's insertion takes the 900 MHz grade with its links that much off: the
inbound links gain it on hold and lose it on setup, the outbound links the
other way round. The 900 MHz grade's neighbouring tiles' clock pins lie
within 3.4 ps of each other at SS and 2.7 ps at FF, and the skew over every
register is 61.3 ps at SS and 53.2 ps at FF (own checks, 900 MHz).

The port budgets of the cluster count from the mean clock arrival at its
registers, not from the ``clk`` pin. The constraints refer every port delay
to the register whose arrival lies nearest that mean.

================================= ======================= ===================================
Ports                             Budget outside          Assumed inside
================================= ======================= ===================================
``net_in_*`` (inputs)             500 ps, hold from 0     capture at the registers' mean
``net_out_*``, ``net_in_ready``   550 ps, hold from 0     launch within 5% of the period of
                                                          the registers' mean arrival
                                                          (specification, Clocks)
``scan_*`` in functional mode     500 ps in, 550 ps out   as the links
================================= ======================= ===================================

The chip's tree must therefore balance each copy's ``clk`` pin against the
blocks at the other end of its links with the cluster's insertion counted,
so that those blocks are clocked with the cluster's registers (392 ps after
the pin at SS, 288 ps at TT and 229 ps at FF, insertion report). A tree that balances the pin itself
against those blocks makes the inbound link lose that insertion on hold and
the outbound link lose it on setup. The timing models give the insertion on
the clock pin for the chip's tree builder, as the tile's views do for the
cluster's. The port registers lie 23.5 ps off the mean at SS (cluster
sign-off), against the 62.5 ps that sign-off allows. Any skew between the
cluster's mean and a link partner is the chip's, because the cluster's
checks take the partner as clocked exactly at the mean.

APB clock
---------

``pclk`` enters on M4 on the west edge, under K0, and clocks only the APB
slave, which is fenced in the south-west corner. Its tree reached the
registers at 71 to 73 ps (clock-tree record). The APB ports have 2.25 ns
each way, counted from the mean arrival of ``pclk`` at the slave's registers,
so the chip must balance ``pclk`` against its APB master in the same way as
``clk`` against the link partners.

``clk`` and ``pclk`` need no frequency or phase relation. Registers that the
compute side uses are kept in the ``clk`` domain and reached through a
four-phase request and acknowledge handshake, so an access to them answers
in four to eight ``pclk`` cycles from the setup phase to the cycle in which
``apb_pready`` is high, at the stated clocks (interface, APB registers).

========================================= ====================================
Crossing                                  Scheme
========================================= ====================================
``rst_n`` and ``presetn``                 two-flop synchronizer in each domain
Request and acknowledge                   two-flop synchronizers, each reset to
                                          the level that its line holds in
                                          reset; the acknowledge is set at once
Request fields and read data              held steady while their request or
                                          acknowledge is up, then taken; not
                                          reset
``STATUS`` bits                           each synchronized alone
========================================= ====================================

The constraints bound every path between the two clocks to one ``clk``
period (1,250 ps, clock latency ignored) and check no hold on them. Sign-off
listed 1,264 crossings, each with its scheme, and passed its crossing check
(cluster sign-off).

Resets
------

``rst_n`` resets the compute domain and ``presetn`` the APB domain, both
active low. Each asserts asynchronously and releases through a two-flop
synchronizer in both domains, so the chip can drive either from any source
without synchronizing it, as long as the APB master starts its first access
after ``presetn`` no earlier than stated below. Every other flop has a
synchronous reset, so the domain's clock must run while its reset is
asserted. The exceptions are in the APB crossing: its acknowledge is set at
once by either reset, and its request fields and read data are not reset. The constraints bound each reset's spread inside the cluster to
1,250 ps and leave removal to the synchronizers. SRAM contents and the tiles'
kernel buffers are not reset.

Either reset can be asserted alone at any time, and the releases need no
order. No minimum width is specified. The bench holds ``rst_n`` for 12 or
more ``clk`` cycles and ``presetn`` for 3 or more ``pclk`` cycles, and it
cuts an APB index write with ``rst_n`` pulses of a quarter ``clk`` period at
16 moments across the two ``clk`` cycles after the request rises, with
``pclk`` at eight ``clk`` periods. Other short resets were not simulated. From all-X with both resets asserted, every output
is known from the third edge of each clock on (own checks, reset from all-X).

================================ ========================================= ====================================
Port                             While ``rst_n`` is asserted               While ``presetn`` is asserted
================================ ========================================= ====================================
``net_in_ready``                 low from the assertion                    unaffected
``net_out_valid``                low from the assertion                    unaffected
``net_out_data``                 zero from the first ``clk`` edge          unaffected
``net_in_valid``,                no beat is taken                          unaffected
``net_in_data``
``apb_pready``                   answers as usual                          low from the assertion
``apb_pslverr``, ``apb_prdata``  an access to a compute-domain register,   zero from the first ``pclk`` edge
                                 pending or new, ends with an error and
                                 reads 0, and ``pclk``-domain registers
                                 answer as usual
================================ ========================================= ====================================

After ``rst_n`` is released, ``net_in_ready`` rises on the ``clk`` edge after
the synchronized release. The first APB access after ``presetn`` may start its
setup phase on the third ``pclk`` edge after ``presetn`` rises, the first edge
after the synchronized release (``apb_psel`` high and ``apb_penable`` low at
that edge). An access that starts earlier is not answered, so a master that
leaves reset with the same ``presetn`` and starts at once hangs the bus.
A compute-domain write that was not acknowledged when ``presetn`` asserted is
applied whole or not at all. The full effect of each reset is in the
specification (Resets).

Power
-----

The cluster's grid is a mesh from M1 to M9. M1 to M7 stay inside the cluster,
the tiles take supply on their M6 pins from the M7 straps, and M8 and M9 carry
supply only. The chip's grid joins the cluster on M9.

====== ========== ========== ============= ==========================================
Layer  Direction  Width (um) Pitch (um)    Centres (um)
====== ========== ========== ============= ==========================================
M7     vertical   0.544      10.8 a pair   over the whole core
M8     horizontal 2.0        7.2 a net     VDD y = 8.68 + 7.2 k (27), VSS
                                           y = 5.08 + 7.2 k (28)
M9     vertical   1.6        20 a net      VDD x = 7.36 + 20 k, VSS x = 4.16 + 20 k,
                                           19 each, from y = 1.071 to 203.049
====== ========== ========== ============= ==========================================

The M9 straps are the grid's pins. The M9 pitch of 20 um is half the bump
pitch, so a VDD and VSS pair is centred on every bump column. M8 is at its
widest and three times as dense as M9, because the kernel SRAMs in the west
strip reach the nearest VSS bump column, 56 um east, through M8 alone
(supply feed).

The drop analysis assumed the chip's bumps on a 40 um grid centred on the
cluster, VDD and VSS in alternate columns with VDD in the centre column, each
on a 16 um pad landing on the M9 strap of its own net. Its sources were the
points below, five along each pad every 4 um, from the sign-off
configuration's feed-point file (``signoff/pec_cluster_bumps.toml``):

====== ================================ ===================================== ======
Net    Strap fed, x (um)                Along the strap, y (um)               Points
====== ================================ ===================================== ======
VDD    27.36, 107.36, 187.36, 267.36,   14.06 to 30.06 every 4, and the same  125
       347.36                           plus 40, 80, 120 and 160
VSS    64.16, 144.16, 224.16, 304.16    the same                              100
====== ================================ ===================================== ======

The chip must feed every one of these points, so each copy must stand with
its centre (185.76, 102.06 um from its lower left corner) on a VDD bump of
that pattern. The other M9 straps are reached only through M8.

The static drop limit of 3% a rail at TT (0.7 V) is shared between the
levels, 1% inside a tile and 2% in the top's grid. The analysis takes the
feed points as ideal sources, so the chip's own drop, from its supply to
those points, lies outside this 3% and must be budgeted by the chip.

========== ====== ================= ================= ==========================
Level      Share  VDD               VSS               Run
========== ====== ================= ================= ==========================
tile       1%     0.076%            0.083%            tile sign-off
top        2%     0.81% (5.6 mV)    1.51% (10.5 mV)   cluster sign-off, supply
                                                      feed
both       3%     0.88% at most     1.59% at most     sum of the two rows
========== ====== ================= ================= ==========================

The tiles were taken at 3.3 mW each in the top's analysis, from the tile's
own 3.09 to 3.24 mW (supply feed), and 3.20 mW in release 1.1. The worst VSS point is at kernel SRAM K0
and the worst VDD point at column memory M3. The sum is a bound, since the
tile's worst point and the top's lie apart. The SRAMs' power is their
Liberty power with the stated 4 mW and 7 mW, so every drop figure is an
estimate.

Scan
----

The cluster has 124 chains on ``scan_in[123:0]`` and ``scan_out[123:0]``,
with ``scan_en`` at the centre of the north edge. ``scan_en`` is also the
test enable of every clock gate. Every stage of a chain inverts, because
ASAP7's scan flops have only an inverted output, so a chain's polarity at
``scan_out`` is its length's parity. The eight flops of the reset
synchronizers and the APB crossing's acknowledge, which have an asynchronous
clear or set, are on no chain, and no chain ends on a synchronizer's first
stage.

============ ============================== ======== ========================= =====================
Chains       Flops                          Clock    Length                    Run
============ ============================== ======== ========================= =====================
0 to 111     chain ``k`` of                 ``clk``  353 or 354                tile layout (Scan)
             ``u_tile_r<r>c<c>`` is chain
             ``14 (4 r + c) + k``
112          the APB slave's                ``pclk`` 123                       Release 1.5 (Layout)
113 to 123   the top's other flops          ``clk``  359 to 364                Release 1.5 (Layout)
all          43,682 flops                                                      own checks
============ ============================== ======== ========================= =====================

The chain lengths of the signed-off top were not recorded. The netlist holds
the chains, and no scan description file is delivered. The own checks'
shift simulation on the final netlists found every bit shifted into each of
the 124 chains at its ``scan_out``.

The shift mode has its own constraints:

=============================== ================================================
Item                            Shift mode
=============================== ================================================
``clk`` and ``pclk``            10 ns (100 MHz) each, 40 ps setup and 10 ps hold
                                uncertainty, chain 112 shifting on ``pclk``
``scan_en``                     1
``scan_in``, ``scan_out``       3.0 ns in and 3.0 ns out, hold from 0, against
                                the mean arrival of each chain's clock
Links and APB                   their functional delays
Between ``clk`` and ``pclk``    at most 10 ns, no hold check
Result                          setup +1.12 ns at the reset synchronizers
                                (own checks), hold +9.8 ps (cluster sign-off)
=============================== ================================================

No separate capture mode is constrained. Capture with ``scan_en`` low is
timed by the functional mode, in which ``scan_en`` is 0 and the scan ports
have the links' 500 ps and 550 ps, chain 112's on ``pclk``.

Keep-outs and routing
---------------------

The chip places nothing inside the outline. The cluster's core starts
1.08 um inside each edge and that margin holds no rows, so the cluster sets
no halo of its own. The chip reaches the south pins on M5, the west pins on
M4 and the north pins on M7 from outside the outline, and must keep those
layers open along each pin span.

The chip routes no signal over the cluster. Signals and clocks inside use M1
to M7 (no net above M7, cluster sign-off), M8 and M9 carry only the
cluster's supply, and no crosstalk analysis covers a chip wire above the
cluster. Over the cluster the chip adds only its bump pads and their
landings on the M9 straps of their own net.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a logic fix can
be made in metal alone (specification, Spare cells). Each group holds two
``INVx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AO21x1``, an ``OA21x2``, a
``BUFx2``, an ``XOR2x2``, a ``DFFHQNx1``, a ``TIEHIx1`` and two ``TIELOx1``,
all LVT. Its cells are named ``spare_gNN_<kind>`` and their inputs are on the
group's tie net ``spare_gNN_tie``.

=========== ====== ===== ========================= ==========================
Level       Groups Cells Share of the cell area    Register to nearest group
=========== ====== ===== ========================= ==========================
pec_tile    40     560   1.45%                     10.9 um at most
pec_cluster 36     504   1.53%                     20.8 um at most
=========== ====== ===== ========================= ==========================

The figures are those of the spare report on the routed 800 MHz build of
release 1.5 (Release 1.5 record). The 900 MHz grade's registers lie within
10.6 um of a group in the tile and 19.2 um at the top. Twelve of the top's groups stand inside fences (the APB slave's,
the repeaters' and the stall registers'), as members of the fence's region. The tile's groups sit in every copy, so the cluster carries 356
groups. ``build/checks/spares`` lists each group's centre and the registers it
serves.

Release 1.2 uses 11 spare gates at the top, in groups 3, 24, 29, 33 and
35, and no spare of the tile (Release 1.2 record, Patch). The spare report on
that build lists the spares left and the worst distance from a register to a
group with a free spare.

A metal-only fix may use any spare gate, flip-flop or tie cell. It frees an
input by cutting its wire to the tie net, and it may route on M2 to M6 in the
tile and on M2 to M7 at the top. It must not move or add a cell, nor change
the supply rails and straps, the pins or the outline. From release 1.3 on,
the spare flip-flop's data input and clock pin are both tied low, so that it
draws no clock power. A fix that uses it moves the clock pin to the nearest
leaf net of the clock it needs, a wire in metal alone. A fix inside the tile changes all eight copies, since one
layout is placed eight times, and the tile's views must then be written again
and the cluster timed with them.

Timing models
-------------

The Liberty models are written from the routed cluster and its extracted
parasitics by the timer's ``write_timing_model``, one corner a session,
because with several corners loaded every model takes the slow
clock-to-output (tile layout, Views and GDS). The constraints are read with
the clock tree built and without a driver on ``clk`` or ``pclk``, since a
driver there would count into every arc.

The models carry the arcs and checks between the ports and the first and last
registers behind them, at SS or FF, and the insertion at the clock pins. They
do not contain:

* crosstalk, since no signal-integrity analysis was run,
* any path inside the cluster or the tiles beyond what the arcs carry, so
  timing between registers inside rests on the cluster's own sign-off,
* path exceptions that name a ``-through`` or ``-to`` point, so arcs across
  the clock crossings are tighter than the constraints ask,
* the shift mode, since the models are written in the functional mode,
* power.

The setup and hold checks, the minimum period and the pulse widths inside the
models include the 5% derate of the paths behind them. The clock-to-output
arcs and the clock's insertion into the block do not. This was read from the
tile's SS model written with and without the derates. A model must be read
with one corner loaded in a session. With several, the timer applied the slow
corner's clock insertion at every corner, and a fast clock-to-output read
-26 ps.

The SRAMs' slow and fast views are scaled from the kit's typical view by the
ratios of the kit's flip-flop and buffers (specification, Timing budgets), so
any figure that rests on them is an estimate. No port arc of the cluster
passes through an SRAM, and the SRAMs enter the models only through the
minimum period of ``clk`` at FF.

No arc of a model was compared with the flat timing. The chip should compare
a link arc of each model with the cluster's own timing before relying on the
margin.

Views
-----

``make views`` writes every view of the 800 MHz grade to ``build/views/``
and of the 900 MHz grade to ``build/900/views/``, under the same file names.
The two grades' cluster abstracts are the same file, release 1.2's. Their
timing models, constraints and the tile's views differ: each grade's
constraints carry its own ``clk`` period and port references, and its models
are written at that period. Release 1.2's views
were written from its metal-only change, and release 1.3's from its own
routed cluster. Both carry revision 2 of the APB slave: ``ID`` reads
0x5045_4302, and a write to ``ID``, ``STATUS`` or ``CMDCNT`` completes with
``apb_pslverr`` (interface, Revisions). Views built from release 1.0 or 1.1
carry revision 1. The cluster's abstract is the same file in 1.1 and 1.2.
The abstracts of releases 1.3 to 1.5 are again the same file as 1.2's
(``make views`` compares its checksum), so a chip floorplanned to 1.2 keeps
its pins. Release 1.5's views carry the APB crossing as the Resets section
describes it. Its tiles' views are release 1.4's, and the cluster's netlist,
parasitics, models and constraints are those of its own routed top.

============================================ ==================================================
File                                         Contents
============================================ ==================================================
``pec_cluster.gds``                          layout, with the tile's GDS merged in
``pec_cluster.lef``                          abstract
``pec_cluster.v``                            netlist, each tile an instance of ``pec_tile``
``pec_cluster_SS.spef``,                     parasitics at the slow and fast extraction
``pec_cluster_FF.spef``                      corners
``pec_cluster_func_SS.sdc``,                 functional and shift constraints at SS and at
``pec_cluster_func_FF.sdc``,                 FF, written by the timer with every port
``pec_cluster_shift_SS.sdc``,                reference resolved at that corner
``pec_cluster_shift_FF.sdc``
``pec_cluster_slow.lib``,                    timing models at SS, TT and FF
``pec_cluster_typical.lib``,
``pec_cluster_fast.lib``
``pec_tile.gds``, ``pec_tile.lef``,          the tile's layout, abstract and netlist
``pec_tile.v``
``pec_tile_SS.spef``, ``pec_tile_FF.spef``   the tile's parasitics
``pec_tile_slow.lib``,                       the tile's timing models at SS, TT and FF
``pec_tile_typical.lib``,
``pec_tile_fast.lib``
============================================ ==================================================

The project's own constraints take the mean clock arrival from a helper of
the sign-off tool. The delivered ones are written by the timer after that
helper has run, one file for each mode at SS and at FF, with every port delay
resolved to an absolute time from the clock arrivals at that corner, in a
session with only that corner's libraries loaded. The files stand alone and
read in any timer. Each holds at its own corner only and must be timed with
that corner's libraries. The clock arrives earlier at FF, so the SS file
timed at FF would overstate the input hold and output setup slack of the
``net_*``, ``apb_*`` and scan ports by the difference in arrival. Each file's
header names its reference registers with their early and late clock
arrival, and each file carries its own corner's SRAM derate (specification,
Timing budgets). ``make views`` reads every file back at its corner and
compares the slack at every port and endpoint with the project's constraints
timed at that corner. In the shift mode, the bounds between clocks on the
scan ports, which count from one clock's arrival, read up to that arrival
apart from the project's constraints, so the read-back of the shift files
would not notice a wrong corner on those ports alone. The parasitics come from one
extraction, since the kit's rules hold one RC corner, which sign-off uses at
both SS and FF. The cluster's SPEF covers the top's nets, and the tile's its
own. The commit and the run that made these views are named in the release
record among the run records.

Not checked
-----------

* The DRC deck ran on a sample of windows, 160 of the cluster's 798 and 36 of
  the tile's 64. Its markers (147,931 and 24,913) lie in the rules that stock
  ASAP7 blocks break too, which sign-off does not judge (cluster sign-off,
  tile sign-off).
* ASAP7 has no device-level LVS deck. LVS traced the metal to the cells'
  pins, with the tiles and SRAMs taken as their LEF pins.
* No signal-integrity analysis was run, and the router's own crosstalk cures
  were off, so no figure counts crosstalk.
* The kit has typical SRAM views only. Their slow and fast views are scaled
  from it, so every path and power figure that touches the SRAMs is an
  estimate. The SRAMs have no layout and stay empty cells in the GDS.
* Current density and antenna ratios were not judged.
* No arc of a timing model was compared with the flat timing.
* No mirrored or rotated copy was analysed.

Records
-------

==================== ============================================= ==============================
Name                 Record                                        Run
==================== ============================================= ==============================
cluster sign-off     Release 1.5 (Sign-off)                        whole runs of pec_cluster and
                                                                   pec_cluster_900 with --record
                                                                   on the files of 1523215, and
                                                                   with the release bars by make
                                                                   signoff in a clean clone of it
tile sign-off        Release 1.3 (Sign-off)                        whole run with --record on the
                                                                   files of 266999e; releases 1.4
                                                                   and 1.5 rebuild the same figures
own checks           Release 1.5 (Own checks and views)            make checks and make checks
                                                                   GRADE=900 on the build of
                                                                   1523215
insertion report     Release 1.5 (Own checks and views)            make insertion-report in both
                                                                   grades on the cluster's
                                                                   sign-off outputs of 1523215
spare record         Release 1.5 (Own checks and views)            the spare report of make checks
                                                                   on the routed DEFs of 1523215
supply feed          Cluster supply feed and static IR drop        recorded in 45b8ac6
clock-tree record    Cluster clock tree: tile views and SRAM       an earlier routed cluster,
                     clocks                                        recorded in 45b8ac6
placement record     Cluster placement with the stall budget       recorded in 3c4bf76
==================== ============================================= ==============================
