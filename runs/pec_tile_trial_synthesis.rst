Trial synthesis of the tile
===========================

The tile was synthesized flat at the slow corner (SS, 0.63 V, 100 C) against
the functional constraints, at 1,250 ps, for ``NUM_THREADS`` of 2 to 5. Each
run took a copy of the package with the one parameter changed, so
``rtl/pec_pkg.sv`` stayed as committed. The RTL was that of commit 07bc87c. The
cluster was then synthesized with ``pec_tile`` as a black box. Flops come from
the LVT set and logic from LVT and RVT, so no run holds an SLVT cell.

The runs were made from a checkout of that commit with the synthesis targets
of ``tools/tools.mk``, and the equivalence check with the tile's target there::

    make synth-tile PACKAGE=<copy with NUM_THREADS = N> TILE_SYNTH=<folder>
    make synth-cluster

Results
-------

Counts are of the synthesized netlist, before scan, clock tree, hold and
repair buffers. The slack is the worst of the synthesis estimate, which counts
wires and a buffer at each port.

=========== ======== ======= ============ ============= ======== ======== ===========
Threads     Cells    Flops   Clock gates  Area (um2)    LVT      RVT      Slack (ps)
=========== ======== ======= ============ ============= ======== ======== ===========
2           11,350   3,544   58           1,916         4,801    6,549    -17
3           13,009   4,005   72           2,194         5,442    7,567    -13
4           14,512   4,466   86           2,468         6,122    8,390    -14
5           16,068   4,927   100          2,750         6,812    9,256    -14
=========== ======== ======= ============ ============= ======== ======== ===========

Each thread adds about 1,570 cells, 461 flops and 280 um2. The kernel buffer
(1,600 flops), the intake (376) and the pipeline registers (about 410) do not
depend on the thread count.

================== ===== ===== ===== =====
Flops by unit      2     3     4     5
================== ===== ===== ===== =====
kernel buffer      1,600 1,600 1,600 1,600
register file      512   768   1,024 1,280
mailboxes          264   396   528   660
intake             376   376   376   376
column mailbox     168   201   234   267
MAC accumulators   64    96    128   160
fill registers     140   140   140   140
pipeline and rest  420   428   436   444
================== ===== ===== ===== =====

The cluster's own logic came to 12,946 cells (12,960 with the six SRAMs and
the eight tiles), 4,106 flops, 63 clock gates and 2,016 um2 of cells, against
the planned 14,000 cells. Its estimate met 1,250 ps with 2 ps to spare.

The equivalence check proved the four-thread netlist equal to the RTL (exit
0). The same job on a copy of the netlist with one AND2 changed into an OR2
found the difference (exit 1).

Worst paths
-----------

Line numbers below are those of commit 07bc87c. At every thread count the latest paths in the estimate are the registered
outputs with the 100 ps budget, the mailbox flags and fills, which miss by 13
to 17 ps. OpenSTA on the four-thread netlist, with ideal clocks and no wires::

    59.37   59.37 v g_mailbox[2].u_mailbox.full[3]$_SDFFE_PP0P_/QN (DFFHQNx1_ASAP7_75t_L)
    18.13   77.50 ^ _14604_/Y (INVx3_ASAP7_75t_L)
    0.00    77.50 ^ mb_s_full[3] (out)
  -1105.00 105.00   output external delay
            27.50   slack (MET)

The flag register is ``full`` in ``pec_tile_mailbox.sv`` (lines 43 to 49),
brought out at ``pec_tile.sv`` lines 252 to 255, and the fill valid is
``fill_out_valid`` at ``pec_tile.sv`` line 595, brought out at lines 616 to
625. The ASAP7 flops (and their scan twins) have only an inverted output, so
each such pin costs a flop and an inverter. With the wire and the port
buffer that the estimate adds, that comes to 92 ps against 78 ps left, and
without them to 77.5 ps against 105 ps. The margin so depends on whether
layout buffers the tile's outputs, and on sizing these flops up.

The latest internal path runs through E: the thread select and operand
choice (``pec_tile.sv`` lines 328 to 340, mailbox word, W bypass or D value)
into the 16 x 16 multiply (``pec_tile_mac.sv`` line 24) and ``w_product``
(``pec_tile.sv`` line 573). The estimate gives 8 ps to spare and OpenSTA
without wires 147 ps, while the synthesis timing report, which counts wires
by fan-out, is 30 ps short. The thread select's inverter there drives 57
pins. In the cluster the latest paths are the 32-bit played-cycles counter
(``pec_rowctl.sv`` line 278), the command counter (``pec_apb.sv`` line 232)
and the front end's column access register, which drives 50 pins
(``pec_frontend.sv`` lines 211 and 483 to 486).

The budget paths of the specification were timed in OpenSTA at four threads
with the constraints' derate and uncertainty, ideal clocks and no wires. The
time taken includes the 5% derate, which the constraints also add to each
budget.

============================================ ========= ============ =========
Path                                         Budget    Taken        Slack
============================================ ========= ============ =========
Neighbour flag pin to the D-stage register   800 ps    594 ps       228 ps
``stall`` pin to the intake                  450 ps    271 ps       185 ps
Flop to ``stall_req`` or a flag pin          100 ps    77.5 ps      27.5 ps
============================================ ========= ============ =========

``net_in_ready`` and ``net_out_valid`` are a register ANDed with the
synchronized compute reset (``pec_link_in.sv`` line 35, ``pec_link_out.sv``
line 45), so the reset synchronizer ``u_reset_clk.stage2`` launches into the
550 ps output budget too and needs the short clock branch of the link output
registers.

Choice of thread count
----------------------

Five threads come nearest the planned 24,000 cells, at 16,068, and four give
14,512. Every count falls well short because the netlist's cells are large on
average (the flops are a third of the cells and half of the area). By area,
four threads match the plan: 2,468 um2 here, and about 3,000 um2 with scan and
buffers, which is the 75 x 66 um core at 62%.

Five threads hold 4,927 flops, more than twelve chains of 400 (4,800), so
they need 14 chains with the 10% spare of the scan plan, and the cluster's
scan ports would grow to 124. Four threads fit twelve chains at 373 flops
each, with 7.5% spare, short of the 10% that the plan asks for.

The recommendation by the cell count is ``NUM_THREADS = 5``, with
``TILE_SCAN_CHAINS`` raised to 14 and a tile core of about 5,500 um2. If the
twelve-chain interface and the planned outline are to stay, four threads is
the largest count that fits them.

After the pin registers were inverted
-------------------------------------

Commit bdafb42 stored the mailbox flags inverted, so that a flop's inverted
output drives each flag pin with no inverter, and shortened the multiplier and
issue paths. The runs were repeated on it (from commit dfe6d65).

=============================================== ========== ==========
Four threads                                    07bc87c    bdafb42
=============================================== ========== ==========
Cells                                           14,512     14,497
Flops                                           4,466      4,474
Area (um2)                                      2,468      2,491
Estimate, worst slack (ps)                      -14        -22
Estimate, latest internal path (ps)             +8         +0.3
OpenSTA, flop to flag pin (of 105 ps)           77.5       73.7
OpenSTA, neighbour flag to D (of 840 ps)        594        600
OpenSTA, ``stall`` to the intake (of 473 ps)    271        266
=============================================== ========== ==========

At two, three and five threads the tile now has 11,328, 12,889 and 16,374
cells with 3,532, 4,003 and 4,945 flops, so the choice above stands. The
latest estimated paths are still the flag pins, now a DFFHQNx2 alone at
87 ps, against 65 ps that the estimate leaves after its port buffer. The
latest path to the intake now ends at a clock gate's enable
(``u_intake.u_skid0_gate``), with 165 ps to spare. The four-thread netlist
was proved equal to its RTL again, and the cluster's counts did not change.

Five threads and fourteen chains were then adopted (commit ac2d49e). The
netlists that layout takes come from commit ced177e: the tile has 16,355
cells, 4,945 flops (353 a chain) and 2,775 um2, its estimate misses by 21 ps
at the flag pins, and it was proved equal to its RTL. The cluster's own logic
has 12,855 cells and 4,114 flops, and its estimate meets the clock with 3 ps
to spare.

Not checked
-----------

Timing here rests on the synthesis estimate and on OpenSTA without wires.
Neither has a clock tree, scan or parasitics. The SLVT share is zero only
until layout repair, which may add SLVT cells. The equivalence proof covers
the four-thread netlists alone.
