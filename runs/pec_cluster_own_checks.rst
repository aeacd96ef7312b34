Own checks on the routed cluster
================================

The project's own checks (``make checks``) were first run on two routed
clusters, each with the tile that it was built around: a trial route of the
cluster with the tile routed at 07:43, and the cluster's ``6_final`` of 09:28
with the tile's ``6_final`` of 08:40. The final netlists and parasitics came
from ``signoff run ... --only parasitics`` of each level, written to
``build/checks/so_tile`` and ``build/checks/so_cluster``, since no whole
sign-off run of either level had been kept. Every check passed on both.

Final layout
------------

``make checks`` was run again on the outputs of the whole sign-off runs that
passed: the tile's of the files of commit f693752 and the cluster's of
commit 984a68f (their ``build/signoff`` folders). It took 11 minutes with
four sessions of three threads side by side, and every check passed.

========================================= ============= =============
Path group, worst slack (ps)              SS setup /    FF hold
                                          hold
========================================= ============= =============
stall cycle 1, ``stall_req`` to           357.9 / 206.0 91.9
``stall_q``
stall cycle 2, through the tiles'         455.9 / 227.8 115.0
``stall`` pins
stall cycle 2, to the kernel SRAMs'       793.7 / 143.8 64.0
addresses
stall cycle 2, to the repeaters' gates    697.2 / 243.4 121.5
stall cycle 2, to every endpoint          455.9 / 64.4  25.1
issue loop                                348.6 / 160.8 85.1
========================================= ============= =============

========================================= ============= =============
Clock ``clk`` (ps)                        SS            FF
========================================= ============= =============
skew, every register (43,570)             58.7          28.7
skew, tile port registers (13,371)        58.7          27.8
insertion, latest register                457.9         266.4
neighbouring tiles apart (plan 30)        15.2          7.6
``stall_q`` from a tile's mean (plan 50)  15.4          6.7
========================================= ============= =============

============================ ==================================================
Check                        Result
============================ ==================================================
Threshold voltages           SLVT 5.4% of the tile's 21,496 cells, 1.3% of the
                             top's 25,819 and 4.8% of the cluster's 197,787
Cluster floorplan            aspect 1.820, channels 7.782 to 7.848 um, signal
                             wires on M1 to M7, every rule met
Reset from all-X             no unknown output in 443 samples of the RTL
Scan shift                   124 chains, 43,682 flops, every bit arrived
============================ ==================================================

The sections below are the first runs of these checks.

Joining the parasitics
----------------------

The first flat runs, on the placed cluster with the placer's estimate of its
parasitics, read each tile's parasitics and then the cluster's. The timer
keeps one network for a net that crosses a tile edge, and the cluster's file
replaced the tiles' halves of those nets: 3,223 drivers stayed partly
annotated, the wire from a tile pin to its port buffer was lost, and a flag
net between two tiles loaded its driver with 0.52 fF where both halves give
9.86 fF. Read the other
way round, each tile's file joins its half at the pin, and no driver is left
partly annotated. The flat checks now read the cluster's file first, and fail
on any driver with parasitics in part.

The trial cluster's parasitics drew 5,252 warnings from the reader, all on the
inner nodes of 82 nets that tie off the mailbox inputs at the cluster's edge.
Each such net has the name of the tie cell that feeds it, and the reader takes
its nodes for pins of that cell and drops the net. A constant net needs no
parasitics, so the checks accept this one case with a note and fail on every
other warning. The cluster of 09:28 no longer has it.

Results
-------

Slack is the worst of each group, in ps. Setup is judged at SS only.

========================================= ============= ============= =============
Path group                                Trial, SS     09:28, SS     09:28, FF
                                          setup / hold  setup / hold  hold
========================================= ============= ============= =============
stall cycle 1, ``stall_req`` to           488.6 / 173.7 437.5 / 181.8 80.0
``stall_q``
stall cycle 2, through the tiles'         384.9 / 257.7 524.7 / 212.1 112.1
``stall`` pins
stall cycle 2, to the kernel SRAMs'       828.6 / 96.0  841.9 / 93.1  28.0
addresses
stall cycle 2, to the repeaters' gates    749.8 / 255.9 764.0 / 225.4 127.2
issue loop                                354.8 / 141.1 371.6 / 159.1 85.6
========================================= ============= ============= =============

========================================= ============= ============= =============
Clock ``clk`` (ps)                        Trial, SS     09:28, SS     09:28, FF
========================================= ============= ============= =============
skew, every register                      96.4          63.6          46.0
skew, tile port registers                 65.2          53.5          22.6
insertion, latest register                451.0         415.9         256.4
neighbouring tiles apart (plan 30)        26.1          9.3           3.4
``stall_q`` from a tile's mean (plan 50)  28.4          7.9           5.8
========================================= ============= ============= =============

The other checks, on the cluster of 09:28:

============================ ==================================================
Check                        Result
============================ ==================================================
Threshold voltages           SLVT 5.4% of the tile's 21,496 cells, 0.6% of the
                             top's 24,929 and 4.8% of the cluster's 196,897
Cluster floorplan            aspect 1.820, channels 7.782 to 7.848 um, signal
                             wires on M1 to M7, every rule met
Reset from all-X             no unknown output in 443 samples of the RTL
Scan shift                   124 chains, 43,682 flops, every bit arrived
============================ ==================================================

``make checks-fail`` passed too: each check failed on its bad input for the
planted reason. The slack to the kernel SRAMs' addresses rests on their
typical-only view and is an estimate. Each timer session took about 15
minutes on the shared machine, most of it in reading the constraints.
