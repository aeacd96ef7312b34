Release 1.3: a respin of both levels for power, hold buffers and clock balance
==============================================================================

Release 1.3 rebuilds both levels from the RTL on the locked outlines. It
carries revision 2 of the APB slave in the RTL (interface, Revisions) and
recovers what releases 1.1 and 1.2 had given away: the tile's power, the
top's hold buffers and the balance of the tiles' clocks. Unless a section
says otherwise, the figures come from the whole sign-off runs with
``--record`` on the files of baa30cc (tile and cluster each built by ``make``
with the default thread counts) and from the own checks on that build. The
clean-clone ``make signoff`` is under `Release build`_.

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

Every change below went into one build and was judged on it.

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
leaf clusters bounded (release)  +30.0 ps   2,669      5.558 mW  269 leaves
================================ ========== ========== ========= ===========

The two tile attempts after the first aimed at the output ports. The tile's
worst path runs from a mailbox fill register to its output pin, and its
budget counts from the mean register's clock. Sizing up the leaves over the
port registers on the placement's estimate and sizing up the output buffers
both left +28.1 ps at sign-off, so neither was kept.

Sign-off
--------

From the whole runs with ``--record``::

    SIGNOFF PASS pec_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3621.9 ... power_mw=3.0659 period_ns=1.25 setup_slack_ns=0.03 hold_slack_ns=0.007468
    SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    figures: ... synth_cells=12877 ... cell_area_um2=3147 ... power_mw=60.288 period_ns=1.25 setup_slack_ns=0.17344 hold_slack_ns=0.0089

The lock is not applicable outside the working checkout. The power goals
(tile at most 3.0888 mW, cluster at most 60.3567 mW) are among the goals that
passed.

Power
-----

In mW at TT with the workload, from sign-off's power reports.

===================== ======= ======= ======= ======== ======== ========
Row                   Tile    Tile    Tile    Top      Top      Top
                      1.0     1.2     1.3     1.0      1.2      1.3
===================== ======= ======= ======= ======== ======== ========
clock tree            0.5565  0.6269  0.5339  1.4801   1.5370   1.6121
clock gates           0.0400  0.0404  0.0422  0.0439   0.0376   0.0442
registers             1.1972  1.1988  1.1989  2.5124   2.5084   2.5045
logic                 1.2517  1.2362  1.2523  1.3137   1.2607   1.3291
hold buffers          0.0433  0.0538  0.0381  0.1028   0.1546   0.0680
spares                0       0.0395  0.0005  0        0.0349   0.0005
own cells             3.0888  3.1956  3.0659  5.4529   5.5332   5.5582
of which leakage      0.0440  0.0411  0.0456  0.0177   0.0162   0.0200
two 256x128 SRAMs                             13.9997  13.9996  14.0005
four 256x64 SRAMs                             16.1940  16.1834  16.2021
eight tiles                                   24.7104  25.5645  24.5269
cluster                                       60.3567  61.2807  60.2877
===================== ======= ======= ======= ======== ======== ========

The 1.0 cluster's tile row is eight times the tile's own 3.0888 mW, since its
power-only run left the tiles out. The tile is 0.023 mW under 1.0 and the
cluster 0.069 mW under. The top's own cells miss 1.0's 5.4529 mW by
0.105 mW, all of it in the clock tree: the tile tree (0.090 mW), the SRAM
taps (0.070 mW) and a register tree whose leaf count moved by a fifth between
builds of nearly the same placement. The best build came to 5.472 mW. The
item stands in ``signoff/pending``.

Hold buffers and area
---------------------

Counts and area (um2) by the endpoint served.

============================ =========== =========== =========== ========== ========== ==========
Class                        Tile 1.0    Tile 1.2    Tile 1.3    Top 1.0    Top 1.2    Top 1.3
============================ =========== =========== =========== ========== ========== ==========
network input ports                                              271        11         216
scan inputs                  2,854       3,017       2,786       1,426      2,498      1,352
SRAM write data and address                                      288        564        416
tile boundary                217         267         167         11         86         17
output ports                                                     86         224        60
inside the level             253         300         192         1,072      1,560      590
mixed                        34          0           0           60         400        18
total                        3,358       3,584       3,145       3,214      5,345      2,669
area                         254.9       276.4       239.4       259.3      427.6      205.7
============================ =========== =========== =========== ========== ========== ==========

============================ =========== =========== =========== ========== ========== ==========
Cell area (um2)              Tile 1.0    Tile 1.2    Tile 1.3    Top 1.0    Top 1.2    Top 1.3
============================ =========== =========== =========== ========== ========== ==========
clock tree                   60.6        60.2        61.6        56.0       49.9       60.8
clock gates                  26.2        26.2        26.2        16.5       16.5       16.5
spares                       0           52.5        52.5        0          47.2       47.2
hold buffers                 254.9       276.4       239.4       259.3      427.6      205.7
all standard cells           3,582.9     3,663.8     3,621.9     3,143.9    3,303.4    3,147.0
============================ =========== =========== =========== ========== ========== ==========

The top synthesizes to 12,877 cells with revision 2 against 13,103 with
revision 1, a difference that synthesis drift alone can make (design review,
row P4). The top's hold buffers are 545 fewer than 1.0's and 48 um2 smaller.

Clock
-----

From the clock arrival check, both levels flat with sign-off's parasitics.

================================== ========== ========== ========
Item                               1.3 at SS  1.3 at FF  Limit
================================== ========== ========== ========
skew over every register           39.3 ps    24.5 ps    100 ps
latest register                    402.8 ps   240.3 ps   570 ps
link output registers, latest      378.8 ps   226.7 ps   490 ps
neighbouring tiles' clock pins     2.6 ps     1.4 ps     30 ps
``stall_q`` against its endpoints  29.4 ps    19.8 ps    50 ps
================================== ========== ========== ========

The flat register skew is under 1.0's 41.6 ps at SS and 27.3 ps at FF. The
tiles' clock pins lie between 200.1 and 203.0 ps at SS and 131.2 and 132.9 ps
at FF. The mean insertion at the top's registers is 380.5, 282.1 and
226.5 ps at SS, TT and FF (sign-off's clock arrival), against 1.2's 396.3,
294.6 and 236.5 ps: 15.8, 12.5 and 10.0 ps earlier, so the integration notes
state the change.

Timing
------

================================== ============ ============ ============
Figure                             1.0          1.2          1.3
================================== ============ ============ ============
tile setup at SS                   +31.3 ps     +26.0 ps     +30.0 ps
tile hold at FF                    +9.0 ps      +9.3 ps      +7.5 ps
cluster setup at SS                +81.6 ps     +121.9 ps    +173.4 ps
cluster hold at FF                 +8.5 ps      +9.9 ps      +8.9 ps
flat setup at SS, every endpoint   +71.3 ps     +39.7 ps     +67.4 ps
flat hold at FF, every endpoint    +8.1 ps      +6.8 ps      +8.9 ps
``net_in_ready`` setup at SS       +187.5 ps    +123.5 ps    +483.7 ps
================================== ============ ============ ============

The cluster's worst setup is now the reset to ``u_tile_r1c2/rst_n`` in its
1,250 ps budget. The worst path to ``net_in_ready`` starts at
``u_frontend.u_link_in.ready_q`` (timer session on the cluster's sign-off
outputs at SS). The stall's two cycles and the issue loop close flat at both
corners: the stall's second cycle +490.3 ps setup at SS and +24.5 ps hold at
FF at its worst endpoint, the issue loop +418.4 ps setup at SS and +90.9 ps
hold at FF. Flat timing
in the shift mode passed at SS and FF (hold +8.9 ps at FF).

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
their 40 and 36 groups. The worst register distance is 10.93 um in the tile
(1.1: 11.0 um) and 22.21 um at the top (1.1: 21.6 um, limit 30 um), so the
top's is 0.6 um over 1.1's and was not worked on. The cluster's abstract
differs from 1.2's in 305 pin places (`Release build`_).

Release build
-------------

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
placement, which revision 2 in the RTL changed. Placing every pin at its 1.2
place from a map of 1.2's abstract would keep the file; it was not done in
this release. Both misses stand in ``signoff/pending``. ``signoff lock``
passes in the working checkout.

CI (``.ci/run``) on a clean clone of baa30cc, run while the release build
ran beside it: 12 passed, 0 failed, in 18 min 14 s.

Not checked or open
-------------------

* The top's own power is 5.558 mW against 1.0's 5.4529 mW
  (``signoff/pending``).
* The tile's setup is +30.0 ps against 1.0's +31.3 ps, after three attempts.
* The top's worst register distance to a spare group is 22.21 um against
  1.1's 21.6 um.
* The cluster's abstract differs from 1.2's: 305 pins moved along their edges
  (``signoff/pending``).
* The SRAM path report was not run on release 1.3; sign-off's timing of the
  cluster covers the SRAM paths.
* Every figure that rests on the SRAM views is an estimate, as before.
