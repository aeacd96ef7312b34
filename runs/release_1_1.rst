Release 1.1
===========

Release 1.1 is built from the files of commit fdec6cf. It keeps the RTL of
release 1.0 (frozen at 5115b6d), its outlines, pins, channels and power grids,
and adds spare cells to the base layers of both levels (specification, Spare
cells): 40 groups in the tile, in every copy, and 36 at the top. The cluster's
hold repair moved to the routed and extracted wires, after the clock tree is
evened out on them. The commits after fdec6cf hold only documents, run records
and the layout pictures of this build.

Runs
----

A clean clone of fdec6cf, with ``build/`` an empty folder, was taken through
``make signoff SIGNOFF_FLAGS=--release``. That builds both levels from the
netlist to GDS, runs ``signoff run signoff/NAME.toml --release`` on each, so
that each level's whole sign-off is judged with the release bars, and then
runs every own check. ``make views`` followed in the same clone.

======================================== ============ ==================================================
Step                                     Time         Result
======================================== ============ ==================================================
whole runs with ``--record`` in the      25 and 41    SIGNOFF PASS, 27 and 30 passed; runs/signoff.csv
working checkout, tile then cluster      min          written and committed in fdec6cf
make signoff with the release bars,      69 min       exit 0; SIGNOFF PASS at both levels with the
clean clone of fdec6cf                                release bars; every own check passed
make views, same clone                   2 min 16 s   exit 0; every view written and read back
make views-fails, same clone             under 5 s    exit 0; the damaged abstract and the cut Liberty
                                                      file each stopped their read-back
CI (.ci/run), clean clone of 30425e3,    29 min       12 passed, 0 failed
empty HOME
======================================== ============ ==================================================

Verdict lines of ``make signoff`` in the clean clone::

    SIGNOFF PASS pec_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    flat timing at SS: PASS
    flat timing at FF: PASS
    flat timing in shift at SS: PASS
    flat timing in shift at FF: PASS
    clock arrival at SS: PASS
    clock arrival at FF: PASS
    vt mix: PASS
    cluster floorplan check: PASS
    spare cells of pec_tile: PASS
    spare cells of pec_cluster: PASS
    xcheck: no unknown output in 443 samples, PASS
    scan shift: 124 chains, 43682 flops, every bit arrived, PASS

The ``record`` check compared the tile's 15 and the cluster's 16 main figures
with ``runs/signoff.csv`` and each matched, and ``faults`` planted both bench
faults in the cluster and saw each caught. Both levels' final DEFs in the
clean clone are byte for byte those of the working checkout, where the SRAM
path report and the insertion report were run, and the own checks' reports
of flat timing and clock arrival in the clean clone equal those of the same
checks run there, from which the tables below are taken. The ``lock`` check needs the
specification's lock beside the checkout, which the clean clone does not
have, so it was not applicable there. In the working checkout ``signoff lock``
passed at fdec6cf. CI ran on 30425e3, whose tested files equal those of
fdec6cf but for the record, the pictures and the parallel own checks of
``make signoff``.

Figures before and after
------------------------

Release 1.0 figures are those of its release build (Release 1.0). Release 1.1
figures are those of the whole runs in the working checkout, which the clean
clone's runs compared through ``record`` and the own checks of the clean
clone.

==================================== ==================== ====================
Figure                               Release 1.0          Release 1.1
==================================== ==================== ====================
Tile setup at SS                     +31.3 ps             +26.0 ps
Tile hold at SS                      +28.8 ps             +29.2 ps
Tile hold at FF                      +9.0 ps              +9.3 ps
Tile placed cells                    21,496               22,416
Tile cell area                       3,582.9 um2          3,663.8 um2
Tile utilization                     66.6%                68.1%
Tile power (TT, workload)            3.09 mW              3.20 mW
Tile IR drop, VDD and VSS            0.084% and 0.090%    0.076% and 0.083%
Tile global route, full gcells       0 (34.3% used)       0 (34.3% used)
Cluster setup at SS                  +81.6 ps             +123.5 ps
Cluster register setup at SS         +81.6 ps             +148.3 ps
Cluster output setup at SS           +187.5 ps            +123.5 ps
Cluster hold at SS                   +26.8 ps             +32.1 ps
Cluster hold at FF                   +8.5 ps              +9.9 ps
Top's placed cells                   23,022               25,111
Top's cell area                      3,143.9 um2          3,303.4 um2
Top's utilization                    73.6%                73.8%
Top's hold buffers                   3,214                5,345
Cluster power (TT, workload)         60.4 mW              61.3 mW
Cluster IR drop, VDD and VSS         0.81% and 1.51%      0.81% and 1.51%
Top's global route, full gcells      3 (1 H, 1 V)         6 (2 H, 0 V)
Flat setup at SS, every endpoint     +71.3 ps             +39.7 ps
Flat hold at SS, every endpoint      +26.8 ps             +29.2 ps
Flat hold at FF, every endpoint      +8.1 ps              +6.6 ps
Flat skew, every register, SS        41.6 ps              57.9 ps
Flat skew, every register, FF        27.3 ps              61.6 ps
Flat insertion, latest, SS           408.4 ps             421.7 ps
Link output registers, latest, SS    419.3 ps             424.6 ps
Mutants, tile and cluster            90% and 93.3%        90% and 93.3%
==================================== ==================== ====================

Full gcells are those at full use in the global router's congestion
report. Neither level has an overflow. The flat skew of 1.0 is
the corrected figure. The check had counted the six SRAM clock pins as
registers, and the 79.0 ps that the 1.0 record gives was set by the clock pin
of ``u_rowctl1.u_ksram.u_macro``. Without them, over the registers alone, the
1.0 build has 41.6 ps at SS and 27.3 ps at FF.

Spares
~~~~~~

The spare report (``make spare-cells``) on the routed DEFs of this build:

=========== ====== ===== ============================ ==================================================
Level       Groups Cells Spare area                   Worst register distance
=========== ====== ===== ============================ ==================================================
pec_tile    40     560   52.49 of 3,663.81 um2, 1.43% 11.00 um (limit 15), a north mailbox register
pec_cluster 36     504   47.24 of 3,303.41 um2, 1.43% 21.56 um (limit 30), an APB write-data register
=========== ====== ===== ============================ ==================================================

The groups are drawn in ``runs/pec_tile_spares.png`` and
``runs/pec_cluster_spares.png``. The first spare build placed each group on
the register nearest its centre. Legalizing the group there moved that
register and its neighbours, and the cluster's worst path into the outbound
link queue lost 25 ps against a build without spares. The groups now go to
the emptiest room within 8 um of their centre, so that legalizing them moves
no other cell. In that build the same paths had 175 ps to spare.

Two faults showed in the first spare builds and are fixed. Every spare
flip-flop's clock pin was left on no net, because the stage skipped pins of
the clock kind, and ``constrained`` failed with 40 (tile) and 36 (cluster)
register clock pins without a clock. At the top the flip-flops, not yet
dont_touch, were also swapped from LVT to RVT by repair. They are now held
from insertion on and released only while the tree is built.

Causes of the changes
~~~~~~~~~~~~~~~~~~~~~

*Cluster hold buffers and area.* The rebuilt tile changed the tile's timing
views, and with them the top's global placement and tree. On that placement
the routed tree put the branch to the middle columns (``clkbuf_2_1__f_clk``)
22 to 36 ps ahead of the others, while the placement estimate had all eight
tile clock pins within 4.4 ps. Hold repair on the global routes, whose
estimate showed that branch even further ahead, added 3,252 buffers, and the
top ended with 5,833, against 3,214 in 1.0, with tile clock pins 35.8 ps
apart. A build with the same global placement and no spares had 5,803, so
the spares were not the cause. Hold is now repaired only on the routed and
extracted wires, after the router's clock repair has evened out the routed
tree, which brought the tile clock pins to 14.8 ps apart and the top's
registers to 33.9 ps. That build has 5,345 hold buffers. The rest of the
rise over 1.0 is hold at the top's scan inputs and the column memories'
write data, on a tree that the new placement gives. It is not fixed, and it
costs 112 um2 (3.4% of the top's cell area).

*Correction, from release 1.3's power split.* An earlier text of this record
charged about 0.9 mW to these hold buffers. They draw 0.155 mW at the top,
0.052 mW more than 1.0's 3,214 (0.103 mW). The cluster's 0.88 mW rise over
1.0 is the tiles' in the main: the cluster counts each tile at the tile's own
sign-off power, which rose from 3.089 to 3.196 mW (8 x 0.107 mW = 0.85 mW),
while the top's own cells went from 5.453 to 5.533 mW. The tile's rise is the
clock tree over its spare flip-flops (release 1.3 record, Power).

*Cluster setup.* The worst register path is the same in both releases,
``net_out_ready`` into an entry of the outbound link queue. Its data input
carries hold buffers for the shift from the entry behind it, whose clock
gate sits on an earlier branch. With hold repaired on routed wires it
carries fewer of them, and the path went from +81.6 to +148.3 ps. The output
path from the reset synchronizer to ``net_in_ready`` went from +187.5 to
+123.5 ps, and is now the worst setup figure. Its cause was not traced.

*Tile setup.* The worst path is in both releases a mailbox output register
(``g_fill_out``) to its pin. Its clock arrives 6.8 ps after that of the
register nearest the mean, against 0.9 ps in 1.0, with the tree rebuilt over
the 40 added spare flip-flops. The 5.3 ps loss was not fixed.

Clock insertion
---------------

``scripts/report_insertion.tcl`` was run on the cluster's sign-off outputs of
this build, one corner a session, with the functional constraints and the
role's SRAM views. Arrivals are taken midway between early and late, and the
latest is the late arrival with the 5% derate::

    SS top registers           4039  first  379.2  mean  396.3  last  421.7  latest late  447.0
    SS tile clock pins            8  first  200.3  mean  208.0  last  216.4  latest late  229.2
    SS link output registers     95  first  387.8  mean  396.7  last  397.5  latest late  424.6
    TT top registers           4039  first  279.1  mean  294.6  last  320.6  latest late  339.7
    TT tile clock pins            8  first  140.4  mean  154.7  last  169.3  latest late  179.4
    TT link output registers     95  first  282.7  mean  283.9  last  298.7  latest late  318.2
    FF top registers           4039  first  215.9  mean  236.5  last  261.9  latest late  277.6
    FF tile clock pins            8  first  106.8  mean  124.0  last  141.8  latest late  150.3
    FF link output registers     95  first  218.4  mean  219.9  last  243.7  latest late  259.3

The link output registers are reached at 424.6 ps at the latest at SS,
within their 490 ps cap (specification, Clocks). The 4,039 top registers
include the 35 spare flip-flops on ``clk``.

Flat timing and the clock spread
--------------------------------

The own checks timed the whole cluster flat on this build's netlists and
extracted wires, in the functional and the shift mode, at SS and FF, over
every endpoint. Every group and part passed.

======================= ============ ============ ============ ============
Part, worst             func setup   func hold    shift setup  shift hold
                        SS           SS / FF      SS           SS / FF
======================= ============ ============ ============ ============
top                     +122.1 ps    +32.1 / +6.6 +1,089.5 ps  +32.1 / +6.6
each tile               +39.7 ps     +29.2 / +9.3 +6,416.0 ps  +29.2 / +9.3
scan from ``scan_in``   n/a          n/a          +6,285.2 ps  +43.1 / +17.4
======================= ============ ============ ============ ============

The stall in two cycles and the issue loop in one are met at both corners.
The worst stall path has +442.4 ps of setup at SS and +31.4 ps of hold at FF,
and the issue loop +380.3 ps and +46.1 ps. The thinnest hold of all is +6.6 ps at FF, from
``net_in_data[108]`` into the inbound link queue, in both modes.

Over every register of ``clk`` the skew is 57.9 ps at SS and 61.6 ps at FF
(limit 100), and the latest arrival 421.7 ps and 261.9 ps (limit 595):

* The earliest register at both corners is ``u_tile_r1c1/spare_g30_dff``
  (363.9 ps at SS, 200.3 ps at FF), inside ``u_tile_r1c1``, whose clock pin
  hangs on ``clkbuf_2_1__f_clk``, the top's branch to the middle columns.
* The latest register at both corners is ``u_stall.stall_q[1]`` (421.7 ps,
  261.9 ps), at the end of the deepest branch of the top's own tree, eight
  buffers from the root with the last four ``BUFx4``, in the central channel.

================================= =========== ===========
Skew of each part                 SS          FF
================================= =========== ===========
top's own registers               42.5 ps     46.1 ps
link output registers             8.5 ps      27.7 ps
every tile register               50.5 ps     58.3 ps
a tile's own registers            34.1 ps     22.9 ps
tiles' means, earliest to latest  16.4 ps     35.3 ps
neighbouring tiles (plan 30 ps)   16.4 ps     35.3 ps
================================= =========== ===========

The spread comes from two branches, the early branch to the middle columns
(``u_tile_r0c1``, ``u_tile_r0c2`` and ``u_tile_r1c1``) and the deep branch
to the central channel. The first stood apart by 36 ps among the tile clock
pins at SS on the routed wires, and the router's clock repair evened it to
14.8 ps there. It did so with smaller buffers on that branch, whose delay
shrinks from SS to FF faster than that of the wires on the other branches,
so at FF the middle columns still lie 35.3 ps ahead of ``u_tile_r1c0``,
over the 30 ps that the plan gives neighbouring tiles. Every hold between
tiles is met at FF (issue loop +46.1 ps, every tile endpoint +9.3 ps). This
is not fixed: the tree is evened out at one corner only. In 1.0 the tiles'
means lay 11.6 ps apart at SS and 6.0 ps at FF. The second branch is a top
register 25 ps after the top's mean at SS, where the stall budget placed it,
and was left.

SRAM paths
----------

``make sram-paths`` (``scripts/sram_paths.tcl``) timed the SRAM paths alone on
the cluster's sign-off layout and extracted wires of this build, one corner a
session, with the functional constraints and the role's SRAM views and
derates. The script gives the release 1.0 figures of the SRAM record again
when run on the 1.0 build.

======================================== ======== ============ ============
Group                                    Check    Release 1.0  Release 1.1
======================================== ======== ============ ============
Kernel SRAM read into the row controller SS setup +569.4 ps    +607.1 ps
Column memory read                       SS setup +213.8 ps    +358.3 ps
Into the kernel SRAMs, stall_q included  SS setup +308.5 ps    +284.4 ps
Into the column memories                 SS setup +224.9 ps    +165.7 ps
Into the kernel SRAMs                    SS hold  +50.9 ps     +57.0 ps
Into the column memories                 SS hold  +36.2 ps     +48.3 ps
Into the kernel SRAMs                    FF hold  +29.1 ps     +25.6 ps
Into the column memories                 FF hold  +13.5 ps     +14.9 ps
SRAM reads                               FF hold  +136.8 ps    +137.9 ps
======================================== ======== ============ ============

Every SRAM path closes at SS setup and at SS and FF hold. The thinnest is
again the write data of a column memory at FF, +14.9 ps.

Not checked or open
-------------------

* The tile's setup loss of 5.3 ps, the top's 2,131 hold buffers more than in
  1.0 and the output path to ``net_in_ready`` were traced as far as stated
  above and not fixed.
* At FF the middle columns' tiles are clocked 35.3 ps ahead of
  ``u_tile_r1c0``, over the plan's 30 ps between neighbouring tiles; the tree
  was evened out at SS only.
* The six surviving mutants of 1.0 survive (tile 16, 19, 26 and 109, cluster
  12 and 20).
* The DRC deck ran on 160 of the cluster's 798 windows and 36 of the tile's
  64. ASAP7 has no device-level LVS deck.
* The SRAM views are scaled, not characterized.
* Flat timing was not run at TT.
* No metal-only fix has yet been tried on the spares.
