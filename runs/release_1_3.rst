Release 1.3: a respin of both levels for power, hold buffers and clock balance
==============================================================================

Release 1.3 is commit 266999e. It rebuilds both levels from the RTL on the
locked outlines, carries revision 2 of the APB slave in the RTL (interface,
Revisions) and recovers what releases 1.1 and 1.2 had given away: the tile's
power, the top's hold buffers and the balance of the tiles' clocks. Its first
build, baa30cc, was signed off and built in a clean clone, and missed the
top's own power, the cluster's abstract and the top's spare distance; the
second build (`Second build`_) rebuilt the cluster for them, with the tile
unchanged. Unless a section says otherwise, the figures come from the whole
sign-off runs with ``--record`` on the files of 266999e (tile and cluster
each built by ``make`` with the default thread counts) and from the own
checks on that build; the tile's figures are the same as baa30cc's. Figures
of the first build are marked so. The clean-clone ``make signoff`` is under
`Release build`_.

Revision 2 and the testbench
----------------------------

``rtl/pec_apb.sv`` is release 1.2's patched copy. Both comparisons gave no
output: ``diff rtl/pec_apb.sv build/eco/src/rtl/pec_apb.sv`` against the copy
that 1.2's stages made, and a ``diff`` against ``rtl/pec_apb.sv`` of dc4c96c
with ``eco/pec_apb_rev2.patch`` of dc4c96c applied. The reference model has
no APB registers and did not change. ``tb/`` is the locked testbench, equal
to 1.1's with 1.2's bench patch applied, and the project has no
``tb/pending``. ``signoff run --only lock,design,bench`` passed at both levels
(16 bench runs at the cluster, 15 at the tile), and ``signoff lock`` passes in
the working checkout. The cluster's planted fault ``apb_revision1`` puts
revision 1 back and must fail the bench's APB run; it does in the cluster's
sign-off (faults 3 of 3).

The revision-2 patches, release 1.1's checksums, the avoided-spare list and
the ECO's configuration left ``eco/``, ``make signoff`` and CI (design review,
row P5). The ECO scripts stay, and ``make eco-base-record`` writes the next
change's base checksums (specification, Metal-only changes).

Diagnosis on release 1.2
------------------------

*Power.* ``scripts/power_split.py`` splits each level's sign-off power
(``power/instances.tsv`` of the sign-off run) into cell classes, with the
tiles and SRAMs as rows of the cluster. The tile rose by 0.107 mW from 1.0
to 1.1, of which 0.070 mW is the clock tree and 0.040 mW the spare
flip-flops' clock pins: the forty spare flip-flops were sinks of the tree,
which reached out to them. The cluster's rise of 0.88 mW is the tiles' in the
main (8 x 0.107 mW), since the cluster counts each tile at its own sign-off
figure. The top's own cells rose by only 0.080 mW, and its 5,345 hold buffers
draw 0.155 mW. The 0.9 mW that the 1.1 record charged to them is corrected
there.

*Hold buffers.* ``scripts/hold_census.py`` classes every hold buffer by the
endpoint it serves. At the top of 1.2, 2,498 serve scan inputs (1.0: 1,426),
1,560 register-to-register paths (1.0: 1,072) and 564 the SRAMs' inputs
(1.0: 288). The routed log shows why: after the router's clock repair the
top's tree had 65 ps of skew and hold repair found 1,550 endpoints up to
-40.8 ps, which took 5,324 buffers. Scan links between flip-flops on
different clock gates carry a buffer each in the tile: 2,710 of its 3,584.

*Clock.* The clock arrival check, with its new items (specification, Clocks),
fails release 1.2 at both corners:

================================== ========== ========== ========
Item                               1.2 at SS  1.2 at FF  Limit
================================== ========== ========== ========
skew over every register           57.9 ps    61.6 ps    100 ps
latest register                    421.7 ps   261.9 ps   570 ps
link output registers, latest      399.0 ps   243.7 ps   490 ps
neighbouring tiles' clock pins     16.0 ps    34.9 ps    30 ps
``stall_q`` against its endpoints  54.7 ps    59.5 ps    50 ps
================================== ========== ========== ========

The ``stall_q`` figure is the one defined in the specification (Clocks):
registers and SRAM inputs of the stall's second cycle, each against its own
clock pin. In 1.2 the tiles hung on leaves of the register tree at different
depths. The routed clock repair evened the tile clock pins to 14.8 ps at SS
with smaller buffers on the middle columns' branch, whose delay shrinks
faster from SS to FF than that of the wires on the other branches.

Changes
-------

Every change below went into the first build and was judged on it.

* The spare flip-flops' clock pins are tied low with their group's other
  inputs. A fix that uses one moves its pin to the nearest leaf net of the
  clock it needs (specification, Spare cells).
* The tiles get a clock tree of their own with the same cells and wire on
  every branch: a trunk in the row channel, a buffer in each outer column
  channel halfway between the rows, and one per row and column pair on the
  row's line. The register tree is held back at its root by buffers until the
  tiles' registers, behind the insertion from the tile's timing model
  (167.2 ps at SS), meet the top's (specification, Clocks).
* The router's clock repair, which evened the tree at one corner, is left out.
  The routed hold repair's margin is 5 ps on top of the constraints' 10 ps
  uncertainty, from 10 ps. On release 1.1 the router's extraction read the
  worst hold within 0.1 ps of sign-off's, and flat timing reads paths across
  a tile's edge a few ps worse than the tile's model. The tile keeps its
  10 ps margin, which covers the 4 to 6 ps by which flat timing inside the
  cluster can read a tile's hold worse.
* Each SRAM clock is tapped from the register tree where its pin comes
  nearest the registers' mean, tried on the placement's estimate for the ten
  best guesses. The first build tapped the kernel SRAMs 56.7 and 85.1 um away
  and clocked them 60 ps after the top's mean, so ``stall_q`` stood 72.0 ps
  from a kernel SRAM's address.
* The tied edge inputs of the tiles are held by ``BUFx8`` buffers in place of
  ``BUFx4``. A build with ``BUFx4`` failed sign-off's slew at
  ``u_tile_r1c3/mb_e_in_data[16]`` (0.3071 ns, at most 0.3026), since the
  respun tile's model reads up to 11.7 fF at each mailbox input.
* The register tree's leaf clusters are bounded at 24 sinks within 60 um. Two
  builds of nearly the same placement gave 245 and 303 leaf buffers, and the
  top's clock tree 0.18 mW apart.

Second build
------------

The first build of the release, baa30cc, was signed off and built in a clean
clone, and missed three targets: the top's own power (5.558 mW), the
cluster's abstract (305 pins moved) and the top's spare distance (22.21 um).
Each was diagnosed on that build before the second one.

*Power.* Split by the clock tree's own levels (``power/instances.tsv`` of
the sign-off runs, cells named by the tree builder), the top's clock tree
drew 1.656 mW with its clock gates against 1.0's 1.524 mW. Its leaves drew
1.100 mW against 1.089, and the SRAM clock taps 0.070 mW in both releases, so
the first build's record was wrong to count the taps in the excess. The
excess was the tile tree (0.090 mW, which 1.0 did not have) and the buffers
that hold the register tree back at its root (0.024 mW). The registers drew
2.505 of the top's 5.558 mW, 2.343 of it internal power, and 4,117 of the
4,119 scan flops had more setup slack than an RVT flop's slower clock to
output costs.

*Abstract.* The pin placer orders an edge's pins by the placement, and the
placement had changed with revision 2.

*Spares.* The worst register, in the APB slave's fence, could get no group
nearer than 21.4 um at placement: farthest-point placing kept groups out of
fences, and the APB slave's fence, 5% full, covered the room nearest to its
registers.

Every change below went into the second build, and each was judged on it at
the stage named.

* Every signal pin is placed from a map of release 1.2's abstract
  (``flow/pec_cluster/pins.tsv``, generated by ``scripts/pin_map.py``), and
  the floorplan stops on a pin that differs from the map. Seen to fail once:
  with ``net_in_data[5]`` left out of the map, the floorplan stopped with
  ``FLW-0042``. The power grid's stage left all 594 signal pins as the map has
  them (compared on its database).
* Spare groups may stand inside fences and join the fence's region, and the
  top's farthest-point groups are refined while a move to the room at or
  around the worst register lowers the worst distance (specification,
  Spread): 21.6 um at placement before the refinement, 18.7 um after eight
  moves. The tile has no fence and keeps no refinement; its layout came out
  byte for byte the same (``6_final.def``).
* After the tree is built, every scan flop of the top whose output paths keep
  60 ps and input paths 30 ps takes the RVT cell (4,117 of 4,119), since its
  clock pin draws 4 to 7% less energy an edge at 20 to 40 ps of slew, by the
  kit's TT tables (specification, Threshold voltages).
* The tile tree's buffers are sized to their loads: ``BUFx12``, ``BUFx8`` and
  ``BUFx4`` from ``BUFx16f``, ``BUFx12`` and ``BUFx12``. The slower tree takes
  a third buffer at the register tree's root.
* The register tree is evened on the routed wires by the router's clock
  repair before the last setup and hold repair. The tile tree is
  ``dont_touch``, so the repair no longer reaches the tiles' clock pins, which
  was the reason it was left out of the first build.

Runs
----

================================ ========== ========== ========= ===========
Build                            Tile setup Top hold   Top power Note
                                 at SS      buffers    (own)
================================ ========== ========== ========= ===========
spares tied, tile only           +30.0 ps                        3.066 mW tile
port leaf buffers sized up       +28.1 ps                        tile, dropped
tile output buffers x4           +28.1 ps                        tile, dropped
first tile tree, six root delays            2,172      5.472 mW  stall_q 72.0
                                                                 ps (SRAM)
SRAM taps tried on the estimate             1,814                slew fail
tie buffers x8                              2,511      5.663 mW  303 leaves
leaf clusters bounded (baa30cc)  +30.0 ps   2,669      5.558 mW  269 leaves
pins, spares, RVT flops                     2,016      5.453 mW  power-only
                                                                 run
tile tree sized to its loads                2,060      5.416 mW  skew 61.8 ps
                                                                 at SS
routed register tree (266999e)   +30.0 ps   2,020      5.348 mW  skew 35.4 ps
                                                                 at SS
================================ ========== ========== ========= ===========

The two tile attempts after the first aimed at the output ports. The tile's
worst path runs from a mailbox fill register to its output pin, and its
budget counts from the mean register's clock. Sizing up the leaves over the
port registers on the placement's estimate and sizing up the output buffers
both left +28.1 ps at sign-off, so neither was kept.

Sign-off
--------

From the whole runs with ``--record`` on the files of 266999e, in the
working checkout::

    SIGNOFF PASS pec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3621.9 ... power_mw=3.0659 period_ns=1.25 setup_slack_ns=0.03 hold_slack_ns=0.007468
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record
    figures: ... synth_cells=12877 ... cell_area_um2=3080.9 ... power_mw=60.078 period_ns=1.25 setup_slack_ns=0.081533 hold_slack_ns=0.010127

The tile's run repeats the first build's figures, its layout being the same.
The power goals (tile at most 3.0888 mW, cluster at most 60.3567 mW) are
among the goals that passed. The first build's runs gave the cluster
60.288 mW, setup +173.4 ps and hold +8.9 ps.

Power
-----

In mW at TT with the workload, from sign-off's power reports.

===================== ======= ======= ======= ======== ======== ========
Row                   Tile    Tile    Tile    Top      Top      Top
                      1.0     1.2     1.3     1.0      1.2      1.3
===================== ======= ======= ======= ======== ======== ========
clock tree            0.5565  0.6269  0.5339  1.4801   1.5370   1.5390
clock gates           0.0400  0.0404  0.0422  0.0439   0.0376   0.0370
registers             1.1972  1.1988  1.1989  2.5124   2.5084   2.3989
logic                 1.2517  1.2362  1.2523  1.3137   1.2607   1.3152
hold buffers          0.0433  0.0538  0.0381  0.1028   0.1546   0.0574
spares                0       0.0395  0.0005  0        0.0349   0.0005
own cells             3.0888  3.1956  3.0659  5.4529   5.5332   5.3479
of which leakage      0.0440  0.0411  0.0456  0.0177   0.0162   0.0060
two 256x128 SRAMs                             13.9997  13.9996  14.0010
four 256x64 SRAMs                             16.1940  16.1834  16.2022
eight tiles                                   24.7104  25.5645  24.5269
cluster                                       60.3567  61.2807  60.0781
===================== ======= ======= ======= ======== ======== ========

The 1.0 cluster's tile row is eight times the tile's own 3.0888 mW, since its
power-only run left the tiles out. The tile is 0.023 mW under 1.0 and the
cluster 0.279 mW under. The top's own cells are 0.105 mW under 1.0's
5.4529 mW: the RVT scan flops took 0.106 mW off the registers, and the
routed repair of the register tree and the smaller tile tree took the clock
tree from the first build's 1.612 to 1.539 mW, still 0.059 mW over 1.0's,
for the tile tree and the buffers that hold the register tree back. The first
build's top came to 5.558 mW, over the bar; its record charged 0.070 mW of
that to the SRAM clock taps, which draw as much in 1.0 (`Second build`_).

Hold buffers and area
---------------------

Counts and area (um2) by the endpoint served.

============================ =========== =========== =========== ========== ========== ==========
Class                        Tile 1.0    Tile 1.2    Tile 1.3    Top 1.0    Top 1.2    Top 1.3
============================ =========== =========== =========== ========== ========== ==========
network input ports                                              271        11         330
other input ports                                                                       1
scan inputs                  2,854       3,017       2,786       1,426      2,498      747
SRAM write data and address                                      288        564        458
tile boundary                217         267         167         11         86         3
output ports                                                     86         224        0
inside the level             253         300         192         1,072      1,560      439
mixed                        34          0           0           60         400        42
total                        3,358       3,584       3,145       3,214      5,345      2,020
area                         254.9       276.4       239.4       259.3      427.6      159.8
============================ =========== =========== =========== ========== ========== ==========

============================ =========== =========== =========== ========== ========== ==========
Cell area (um2)              Tile 1.0    Tile 1.2    Tile 1.3    Top 1.0    Top 1.2    Top 1.3
============================ =========== =========== =========== ========== ========== ==========
clock tree                   60.6        60.2        61.6        56.0       49.9       47.8
clock gates                  26.2        26.2        26.2        16.5       16.5       16.5
spares                       0           52.5        52.5        0          47.2       47.2
hold buffers                 254.9       276.4       239.4       259.3      427.6      159.8
all standard cells           3,582.9     3,663.8     3,621.9     3,143.9    3,303.4    3,080.9
============================ =========== =========== =========== ========== ========== ==========

The top synthesizes to 12,877 cells with revision 2 against 13,103 with
revision 1, a difference that synthesis drift alone can make (design review,
row P4). The top's hold buffers are 1,194 fewer than 1.0's and 99.5 um2
smaller; the first build had 2,669 (205.7 um2). The first build with the RVT
flops already came to 2,016 (`Runs`_): their slower clock to output leaves
the top's paths more hold.

Clock
-----

From the clock arrival check, both levels flat with sign-off's parasitics.

================================== ========== ========== ========== ==========
Item                               1.3 at SS  1.3 at FF  Limit      First
                                                                    build, SS
================================== ========== ========== ========== ==========
skew over every register           35.4 ps    29.2 ps    100 ps     39.3 ps
latest register                    424.0 ps   256.2 ps   570 ps     402.8 ps
link output registers, latest      402.9 ps   234.6 ps   490 ps     378.8 ps
neighbouring tiles' clock pins     3.5 ps     2.4 ps     30 ps      2.6 ps
``stall_q`` against its endpoints  27.8 ps    27.8 ps    50 ps      29.4 ps
================================== ========== ========== ========== ==========

The flat register skew is under 1.0's 41.6 ps at SS and 1.9 ps over its
27.3 ps at FF (the first build: 39.3 and 24.5 ps). The build before the
routed repair of the register tree gave 61.8 and 40.1 ps, and ``stall_q``
46.2 and 34.6 ps (`Runs`_). The tiles' clock pins lie between 219.8 and
223.8 ps at SS and 134.5 and 137.2 ps at FF. The mean insertion at the top's
registers is 405.5, 299.0 and 238.6 ps at SS, TT and FF (insertion report on
sign-off's outputs), against 1.2's 396.3, 294.6 and 236.5 ps: 9.2, 4.4 and
2.1 ps later, within the release's 15 ps. The integration notes give the
figures.

Timing
------

================================== ============ ============ ============
Figure                             1.0          1.2          1.3
================================== ============ ============ ============
tile setup at SS                   +31.3 ps     +26.0 ps     +30.0 ps
tile hold at FF                    +9.0 ps      +9.3 ps      +7.5 ps
cluster setup at SS                +81.6 ps     +121.9 ps    +81.5 ps
cluster hold at FF                 +8.5 ps      +9.9 ps      +10.1 ps
flat setup at SS, every endpoint   +71.3 ps     +39.7 ps     +67.3 ps
flat hold at FF, every endpoint    +8.1 ps      +6.8 ps      +9.2 ps
``net_in_ready`` setup at SS       +187.5 ps    +123.5 ps    +448.8 ps
================================== ============ ============ ============

The cluster's worst setup is the reset from ``u_reset_clk.stage2`` to
``u_tile_r1c3/rst_n``, +81.5 ps in its 1,250 ps budget, 40.4 ps under 1.2's
worst and 0.1 ps under 1.0's (the first build: +173.4 ps on the same path to
``u_tile_r1c2``). The synchronizer sits on the register tree, which is held
back to the tiles' registers, while the check at the tile's ``rst_n`` counts
from the tile's clock pin, some 200 ps earlier; the routed repair of the
register tree made the synchronizer's branch 18 ps later, and repair kept
RVT buffers on the reset's spread while it met with margin. The path is
the whole reset tree of the cluster and carries no functional data. The worst
path to ``net_in_ready`` starts at ``u_frontend.u_link_in.ready_q``, and the
worst output is ``net_out_valid`` at +339.1 ps (timer session on the
cluster's sign-off outputs at SS, with the insertion report). The stall's two
cycles and the issue loop close flat at both corners: the stall's second
cycle +547.0 ps setup at SS and +21.1 ps hold at FF at its worst endpoint,
the issue loop +414.2 ps setup at SS and +88.9 ps hold at FF (first build:
+490.3, +24.5, +418.4 and +90.9 ps). Flat timing in the shift mode passed at
SS and FF (setup +1,066.3 ps at SS, hold +9.2 ps at FF).

The tile's setup of +30.0 ps misses 1.0's +31.3 ps. The worst path is a
mailbox fill register to its output pin. Its clock arrives 3.3 ps after the
register that the output budget counts from, against 0.9 ps in 1.0. The
tree without the spare flip-flops brought that register 4 ps earlier while
the fill registers' gated branch kept its arrival. Two attempts on the port
path did not help (`Runs`_). The tile's hold at FF fell from +9.3 to +7.5 ps,
within its 10 ps repair margin. Flat, inside the cluster, the tiles read
+9.2 ps.

Kept
----

The outlines pass their goals (5,745.9 and 75,834.7 um2). The spares keep
their 40 and 36 groups, 1.53% of the top's cell area. The worst register
distance is 10.93 um in the tile (1.1: 11.0 um) and 19.12 um at the top
(1.1: 21.6 um, limit 30 um; the first build: 22.21 um), from
``u_frontend.u_link_in.g_entry[1].value[30]`` to group 29. Twelve of the
top's groups stand in fences. The cluster's abstract is the same file as
1.2's: ``make views`` compared its checksum on the build of 266999e and
passed (``build/views/pec_cluster.lef: OK``).

SRAM paths
----------

``make sram-paths`` on the cluster's sign-off outputs of 266999e, worst
slack of each group::

    kernel SRAM reads                          SS setup  +267.0 ps
    column memory reads                        SS setup  +354.0 ps
    into the kernel SRAMs                      SS setup  +258.3 ps
    into the column memories                   SS setup  +269.2 ps
    into the kernel SRAMs                      SS hold   +53.4 ps
    into the column memories                   SS hold   +62.3 ps
    SRAM reads                                 SS hold  +226.2 ps
    into the kernel SRAMs                      FF hold   +20.1 ps
    into the column memories                   FF hold   +10.1 ps
    SRAM reads                                 FF hold  +117.7 ps

The thinnest is FF hold into ``u_colctl1.u_colmem.u_macro/wd_in[47]``,
+10.1 ps, against +14.9 ps in release 1.1, the last release that ran the
report. Release 1.3's routed hold repair works to 5 ps over the constraints'
10 ps uncertainty where 1.1's worked to 10 ps (Changes), so its hold
endpoints end nearer to the uncertainty. Every SRAM path rests on the scaled
SRAM views.

Release build
-------------

In a clean clone of 266999e with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--release`` built both levels to GDS in 49 min 32 s and gave::

    SIGNOFF PASS pec_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: lock, frozen, antenna, rebuilt

with the record compared (15 of 15 figures at the tile, 16 of 16 at the
cluster) and the same figures as the runs with ``--record``. Both levels'
``6_final.def`` in the clone are the same files as in the working checkout.
Every own check passed: flat timing in both modes at SS and FF, clock arrival
at SS and FF, Vt mix, cluster floorplan, spares, power split (the top's own
power 5.3479 mW), hold census, reset from all-X (443 samples) and scan shift
(124 chains, 43,682 flops). ``make views`` then wrote every view, read each
one back and compared the abstract with release 1.2's::

    build/views/pec_cluster.lef: OK

``signoff lock`` passes in the working checkout, and ``signoff/pending`` is
empty. CI (``.ci/run``) on a clean clone of 266999e, with an empty ``HOME``,
run while the release build ran beside it: 12 passed, 0 failed, in 20 min
7 s.

First build
~~~~~~~~~~~

In a clean clone of baa30cc with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--release`` built both levels to GDS and gave::

    SIGNOFF PASS pec_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: lock, frozen, antenna, rebuilt

with the record compared (15 of 15 figures at the tile) and the same figures
as the runs with ``--record``. Of the own checks, flat timing in both modes
at SS and FF, clock arrival at SS and FF, Vt mix, cluster floorplan, spares,
hold census, reset from all-X (443 samples) and scan shift (124 chains,
43,682 flops) passed. The power split failed on the top's own power only::

    FAIL top's own power 5.5582 mW, limit 5.4529 mW

so ``make signoff`` ended with an error after every check had run. ``make
views`` then wrote every view and read each one back, and stopped at the
abstract's comparison with release 1.2's::

    build/views/pec_cluster.lef: FAILED

The outline, the obstructions and every pin's edge and layer are equal. 305
of the 596 signal pins moved along their edges, by up to 34.4 um: 118
``net_in_data``, 97 ``net_out_data``, 76 APB pins, three ``scan_out`` and the
links' valid and ready pins. The pin placer orders the pins of an edge by the
placement, which revision 2 in the RTL changed. Both misses stood in ``signoff/pending``
until the second build. ``signoff lock``
passes in the working checkout.

CI (``.ci/run``) on a clean clone of baa30cc, run while the release build
ran beside it: 12 passed, 0 failed, in 18 min 14 s.

Not checked or open
-------------------

* The tile's setup is +30.0 ps against 1.0's +31.3 ps, after three attempts.
* The cluster's setup is +81.5 ps, 40.4 ps under 1.2's and 0.1 ps under
  1.0's, on the reset to a tile's ``rst_n`` (`Timing`_). No attempt was made
  on it.
* The flat register skew at FF is 29.2 ps against the aim of 1.0's 27.3 ps.
* The thinnest SRAM path has 10.1 ps of FF hold against 1.1's 14.9 ps.
* The tile's hold at FF fell from +9.3 to +7.5 ps; it was not traced further.
* Every figure that rests on the SRAM views is an estimate, as before.
* The refinement of the spare groups runs at the top only; the tile keeps
  its farthest-point groups, which meet their bar.
* The pin map is checked to equal the placed pins, not against the routing
  tracks: a map entry moved off its track by 0.05 um was placed as written.
