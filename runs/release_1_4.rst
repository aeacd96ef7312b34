Release 1.4: a 900 MHz speed grade beside the 800 MHz grade
============================================================

Release 1.4 is commit a281a25. It adds a 900 MHz speed grade of the cluster
(``clk`` at 1,111 ps) to the 800 MHz grade of release 1.3, from the same RTL
and locked testbench, on the same outlines and with the same cluster
abstract (specification, Speed grades). The 800 MHz grade stays the default
build, and its tile and cluster are release 1.3's layouts, byte for byte
(``6_final.def`` of both levels compared with the clean-clone build of
266999e). Unless a section says otherwise, the 900 MHz figures come from the
whole sign-off runs with ``--record`` on the files of a281a25 and from the own
checks on that build, and the 800 MHz figures from release 1.3's runs on the
same layouts. The clean-clone ``make signoff`` is under `Release build`_.

Start and the lock
------------------

The lock adds ``signoff/pec_tile_900.limits.toml`` and
``signoff/pec_cluster_900.limits.toml``, copied unchanged. The 900 MHz
configurations ``signoff/pec_tile_900.toml`` and
``signoff/pec_cluster_900.toml`` include them, and what the grades share
(macros, the inserted scan ports, shift and network budgets, crossings,
outline goals and the bench's faults) stands once in
``signoff/pec_tile_common.toml`` and ``signoff/pec_cluster_common.toml``. The
900 MHz cluster reads the 900 MHz tile's views and names its sign-off report.
The testbench is the locked one; each grade's power run takes the bench at
its own period from its design description. ``signoff lock`` passes.

Each grade's constraints are written from one set of templates
(``constraints/templates``) and ``constraints/grades.toml`` by
``scripts/grades.py``, which also writes the 900 MHz design descriptions from
the 800 MHz ones. The 800 MHz constraints gained only the generator's notice.
``make grade-constraints-check`` holds the files to their sources, and
``grade-constraints-fails`` shows it catching a stale file. The 900 MHz grade
builds in ``build/900``, and ``make signoff`` and ``make views`` run both
grades.

Diagnosis at 1,111 ps
---------------------

Before any change, release 1.3's routed layouts were timed with the 900 MHz
constraints, the tile alone and the cluster flat, at SS and FF (``make
grade-diagnosis``; tables in ``runs/diagnosis_1_3_at_1111.txt`` and the worst
paths in ``runs/diagnosis_1_3_at_1111_paths.txt``). Only setup at SS fails,
and no endpoint by more than 100 ps::

    level    corner check    worst  failing   0-50 50-100   >100
    tile     SS     setup    -71.6       25     23      2      0
    tile     FF     hold       7.5        0      0      0      0
    cluster  SS     setup    -71.7      301    284     17      0
    cluster  FF     hold       9.2        0      0      0      0

==================================== ============ ===== ======= ===== ====== ========= ====== =====
Class (cluster flat, SS)             Path type    Ends  0-50    50-   Worst  L/R/SL %  Depth  Skew
                                                        ps      100   (ps)
==================================== ============ ===== ======= ===== ====== ========= ====== =====
tiles' MAC write-back                reg-to-reg   104   88      16    -71.7  47/21/32  27     23.0
tiles' fill registers                reg-to-reg   134   133     1     -53.3  28/25/48  24.5   31.8
tiles' result registers              reg-to-reg   34    34      0     -45.3  21/29/49  24.2   34.2
tiles' ALU write-back                reg-to-reg   13    13      0     -38.5  17/45/38  20.9   32.2
tiles' mailbox clock gates           gate enable  3     3       0     -33.7  12/59/29  16     109.3
link output clock gates              gate enable  1     1       0     -22.7  11/89/0   9      n/a
link output registers                input-to-reg 12    12      0     -6.9   10/90/0   10     n/a
==================================== ============ ===== ======= ===== ====== ========= ====== =====

Wire is 1 to 7% of the delay on every class, so none is a wire problem. The
classes and their causes:

* The MAC write-back (the tile's 13 worst endpoints, and their copies): the
  operand-select flop ``e_mac_source[0][6]`` is an ``SDFHx2`` with 19 loads
  and 118 ps of clock to output, 12 stages of operand select and some 20 of
  multiplier follow, a third of the cells RVT, and the launch clock is 23 ps
  later than the capture clock.
* The tiles' fill, result and ALU registers fail flat from the reset:
  ``u_reset_clk.stage2`` to ``u_tile_r1c3/rst_n`` is -53.3 ps flat, and 106
  of the 301 ends start there. The top spends 500 ps between the
  synchronizer's output and the eastern tiles' pins in a chain of six RVT
  ``BUFx2`` and ``BUFx3``, and the synchronizer is clocked at 416 ps on the
  register tree. Timed by the tile's view, as the cluster's sign-off does,
  the same path is +81.5 ps at 1,250 ps and about -57 ps at 1,111 ps.
* ``net_out_ready`` into a link output clock gate, -22.7 ps: the gate is
  clocked 138 ps before the registers' mean, to which the input budget
  counts, behind nine RVT cells.

The tile's port paths all pass, since their budgets are fixed in ps: outputs
from +30.0 ps (``mb_?_out_data``) to +36.6 ps (``stall_req``), inputs from
+92.2 ps (``col_out_full``). The worst output path is a fill register clocked
3.3 ps after the register that its budget counts from.

Changes
-------

Each change names the class it closes.

* The tile is synthesized for 1,250 ps in both grades, and closed at
  1,111 ps by placement and repair against the grade's own constraints
  (MAC and ALU write-back, fill and result registers). Synthesized for
  1,111 ps it took 139 more cells (16,473) and drew 3.4956 mW, over the
  3.49 mW goal, while the 800 MHz map leaves the 25 tile endpoints of the
  diagnosis, which repair closed: the 900 MHz tile signs off at +28.8 ps.
* In the 900 MHz tile, the output port registers, or the clock gates above
  them, are hooked one buffer higher on the tree where they would be
  clocked after the registers' mean (the worst tile path's cause). On the
  build that decided it, with the 1,111 ps map, three gates moved, the port
  registers lay up to 37 ps ahead of the register that their budget counts
  from, and the worst output path gained 4.5 ps. The hooks judge the
  placement's estimate, though. On the final build two of 42 gates and
  registers moved, and on the routed tile the worst output path's register
  (``g_fill_out[3].data_n[4]``) is clocked 3.4 ps after its reference
  register, which the estimate had put 15 ps or more ahead. So the cause is
  removed on the estimate only, and the tile's worst path is again a fill
  register to its pin, at +28.8 ps.
* The reset is closed by its spread: placed and repaired against 1,111 ps,
  the top builds the reset's fan-out of SLVT buffers and inverters (x8 to
  x12 at its root), 324 ps from the synchronizer's output to
  ``u_tile_r1c3/rst_n`` against 500 ps in 1.3. The path signs off at
  +74.3 ps, the cluster's worst, with no exception. The synchronizer still
  sits on the register tree (444 ps at SS).
* ``net_out_ready`` into the link clock gates closes in the same repair:
  +91.2 ps at sign-off.
* The tile's die and core come from the locked outline in both grades
  (design review, row G2), and the floorplan check judges the netlist
  against its window. Release 1.3's tile comes out the same file.
* No RTL changed (design review, row G4).

Two changes were tried and not kept:

* Port-clock hooks in the 800 MHz tile: +27.5 ps against +30.0 ps, since the
  worst port path moved to a register with a long output wire.
* Power recovery on the 900 MHz tile after the tree: 3.3912 mW at +27.7 ps,
  against 3.3940 mW at +28.8 ps without it.

Runs
----

Trial builds of the 900 MHz tile, each timed by sign-off (``--only
timing,power`` unless marked):

================================== ========== ========== ========== ============
Build                              Setup      Hold       Power      Note
================================== ========== ========== ========== ============
1,111 ps map                       +22.6 ps   +8.7 ps               timing only
1,111 ps map, gated port hooks     +27.1 ps   +8.7 ps    3.4956 mW  whole run,
                                                                    goal failed
1,111 ps map, all port hooks,      +19.8 ps   +9.0 ps    3.4916 mW
power recovery
1,250 ps map, port hooks, power    +27.7 ps   +7.8 ps    3.3912 mW
recovery
1,250 ps map, port hooks (a281a25) +28.8 ps   +9.0 ps    3.3940 mW  kept
================================== ========== ========== ========== ============

Trial builds of the 800 MHz tile with the hooks: gated registers only
+25.4 ps, every port register +27.5 ps, against +30.0 ps without (timing
only); not kept.

The first 900 MHz cluster, on the first tile, timed +110.5 ps setup and
+10.3 ps hold (timing only).

Sign-off
--------

From the whole runs with ``--record`` on the files of a281a25, in the
working checkout::

    SIGNOFF PASS pec_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=16334 ... cell_area_um2=3528.2 ... power_mw=3.394 period_ns=1.111 setup_slack_ns=0.028845 hold_slack_ns=0.008981
    SIGNOFF PASS pec_cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, record
    figures: ... synth_cells=12847 ... cell_area_um2=3145.5 ... power_mw=67.188 period_ns=1.111 setup_slack_ns=0.074268 hold_slack_ns=0.001861

==================================== ============= ============= ============= =============
Figure                               1.3, 800 MHz  1.3 timed at  1.4, 800 MHz  1.4, 900 MHz
                                                   1,111 ps
==================================== ============= ============= ============= =============
tile setup at SS                     +30.0 ps      -71.6 ps      +30.0 ps      +28.8 ps
tile hold at FF                      +7.5 ps       +7.5 ps       +7.5 ps       +9.0 ps
cluster setup at SS (tile views)     +81.5 ps      about -57 ps  +81.5 ps      +74.3 ps
cluster hold at FF                   +10.1 ps                    +10.1 ps      +1.9 ps
flat setup over every endpoint, SS   +67.3 ps      -71.7 ps      +67.3 ps      +44.7 ps
flat hold over every endpoint, FF    +9.2 ps       +9.2 ps       +9.2 ps       +1.9 ps
stall, flat, setup and hold, worst   +547.0,                     +547.0,       +258.2,
of SS and FF                         +21.1 ps                    +21.1 ps      +25.7 ps
issue loop, flat, setup and hold     +414.2,                     +414.2,       +312.4,
                                     +88.9 ps                    +88.9 ps      +98.3 ps
power, tile and cluster (TT)         3.0659,                     3.0659,       3.3940,
                                     60.078 mW                   60.078 mW     67.188 mW
top's own power                      5.3479 mW                   5.3479 mW     5.9695 mW
SLVT, tile, top, whole cluster       5.6, 0.3,                   5.6, 0.3,     8.2, 2.0,
                                     5.0%                        5.0%          7.4%
==================================== ============= ============= ============= =============

The cluster's hold at FF is +1.9 ps at 900 MHz, on a scan input between two
top registers with no logic between (``u_rep_r0c1.bc_bundle[80]`` to
``u_colctl1.col_in_data[4]/SI``). The routed hold repair works to 5 ps over
the 10 ps uncertainty on the router's extraction, and sign-off's extraction
read this one 3 ps shorter. The 800 MHz grade has +10.1 ps.

Power
-----

From the power split of each grade's sign-off (TT, workload at the grade's
period), in mW:

=========================== ========== ========== ========== ==========
Part                        800 MHz    800 MHz    900 MHz    900 MHz
                            total      leakage    total      leakage
=========================== ========== ========== ========== ==========
tile: clock tree            0.5339     0.0015     0.5794     0.0016
tile: registers             1.1989     0.0269     1.2613     0.0152
tile: logic                 1.2523     0.0159     1.4459     0.0200
tile: hold buffers          0.0381     0.0005     0.0602     0.0002
tile                        3.0659     0.0456     3.3940     0.0378
top's own cells             5.3479     0.0060     5.9695     0.0146
SRAMs, as counted           30.2033               34.0671
cluster                     60.078     1.1444     67.188     1.0906
=========================== ========== ========== ========== ==========

The 900 MHz bounds are 3.49 mW a tile, 6.05 mW for the top's own cells and
68.1 mW for the cluster: each is met, the tile by 0.096 mW. The tile's
dynamic power is 3.3561 mW against 1.3's 3.0203 mW times 900/800,
3.3978 mW.

Hold buffers
------------

========================== ============== ==============
Hold buffers (count, um2)  800 MHz        900 MHz
========================== ============== ==============
tile                       3,145, 239.4   1,702, 130.1
top                        2,020, 159.8   1,586, 126.4
top: network inputs        330            248
top: scan inputs           747            501
top: SRAM write data and   458            376
address
top: inside the level      439            435
========================== ============== ==============

Hold margins are the same in both grades: 10 ps in the tile's repair, 5 ps
in the top's routed repair, since hold does not depend on the period.

Clock
-----

From the clock arrival check of each grade, both levels flat with
sign-off's parasitics:

================================== ========= ========= ========= ========= =========
Item                               800, SS   800, FF   900, SS   900, FF   Limit
================================== ========= ========= ========= ========= =========
skew over every register           35.4 ps   29.2 ps   49.0 ps   34.3 ps   100 ps
latest register                    424.0 ps  256.2 ps  447.4 ps  266.8 ps  570 ps
link output registers off the mean 14.3 ps   10.9 ps   31.3 ps   20.4 ps   5% of the
                                                                           period
neighbouring tiles' clock pins     3.5 ps    2.4 ps    1.8 ps    1.1 ps    30 ps
``stall_q`` against its endpoints  27.8 ps   27.8 ps   27.5 ps   25.9 ps   50 ps
================================== ========= ========= ========= ========= =========

The top's mean insertion (insertion report on sign-off's outputs) is 405.5,
299.0 and 238.6 ps at SS, TT and FF in the 800 MHz grade, and 417.2, 306.2
and 243.2 ps in the 900 MHz grade: 20.9, 11.6 and 6.7 ps later than release
1.2's 396.3, 294.6 and 236.5 ps, over the 15 ps at SS. The 900 MHz tile's
tree differs, and the register tree is held back to meet its registers. The
integration notes state the change.

SRAM paths
----------

``make sram-paths`` on each grade's cluster sign-off, worst slack of each
group:

=============================== ========== ========== ==========
Group                           Check      800 MHz    900 MHz
=============================== ========== ========== ==========
kernel SRAM reads               SS setup   +267.0 ps  +289.6 ps
column memory reads             SS setup   +354.0 ps  +228.5 ps
into the kernel SRAMs           SS setup   +258.3 ps  +208.8 ps
into the column memories        SS setup   +269.2 ps  +180.5 ps
into the kernel SRAMs           SS hold    +53.4 ps   +61.1 ps
into the column memories        SS hold    +62.3 ps   +50.8 ps
SRAM reads                      SS hold    +226.2 ps  +227.8 ps
into the kernel SRAMs           FF hold    +20.1 ps   +23.7 ps
into the column memories        FF hold    +10.1 ps   +18.8 ps
SRAM reads                      FF hold    +117.7 ps  +123.1 ps
=============================== ========== ========== ==========

Every SRAM path rests on the scaled SRAM views.

Kept
----

* Outlines: both grades' outline goals pass (tile 5,745.9 um2, cluster
  75,834.7 um2). The 900 MHz tile fills 62.0% of its core at placement.
* Abstract: ``make views`` finds both grades' cluster abstracts equal to
  release 1.2's file.
* Spares: 40 and 36 groups; the worst register lies 10.55 um (tile) and
  19.54 um (top) from a group at 900 MHz, against 11.0 and 21.6 um.
* Architecture: the RTL is the same, so the four-stage pipeline, the issue
  loop in one cycle, the stall in its second cycle and the broadcast
  latency stand; the locked bench passes at both periods, with 8 MACs a
  cycle.

Release build
-------------

In a clean clone of a281a25 with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--release`` built both grades to GDS in 88 min 43 s and gave::

    SIGNOFF PASS pec_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF PASS pec_tile_900: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_cluster_900: 30 passed; not applicable: lock, frozen, antenna, rebuilt

with the record compared at every level (15 of 15 at each tile, 16 of 16 at
each cluster). The 800 MHz layouts in the clone are the same files as
release 1.3's clean-clone build, and the 900 MHz layouts the same files as
the working checkout's (``6_final.def`` of both levels). Every own check
passed in both grades: flat timing in both modes at SS and FF, clock arrival
at SS and FF, Vt mix, cluster floorplan, spares, power split, hold census,
reset from all-X (443 samples) and scan shift (124 chains, 43,682 flops).
``make views`` then wrote and read back every view of both grades and
compared both abstracts with release 1.2's::

    build/views/pec_cluster.lef: OK
    build/900/views/pec_cluster.lef: OK

The 800 MHz levels' runs with ``--record`` in the working checkout wrote the
same figures as release 1.3's. CI (``.ci/run``) on a clean clone of a281a25,
with an empty ``HOME``, run beside the release build: 17 passed, 0 failed,
in 17 min 52 s. ``signoff lock`` passes in the working checkout, and
``signoff/pending`` is empty.

Not checked or open
-------------------

* The 900 MHz grade's mean insertion is 20.9 ps later than release 1.2's at
  SS, over the 15 ps that a chip balanced to 1.2 can take; the integration
  notes give it.
* The 900 MHz cluster's hold at FF is +1.9 ps on a scan input, against
  +10.1 ps at 800 MHz.
* The 800 MHz tile's setup stays at +30.0 ps against 1.0's +31.3 ps. The
  port-clock hooks, tried on it, lost 2.5 ps.
* The port-clock hooks judge the placement's estimate: on the final 900 MHz
  tile the worst output path's register is 3.4 ps after its reference
  register on the routed wires. Hooking on routed wires, or a larger lead
  checked against the 55.6 ps window, was not tried.
* The reset synchronizer still sits on the register tree; the path closes by
  the spread's sizing and Vt, with 74.3 ps to spare.
* Every figure that rests on the SRAM views is an estimate.
