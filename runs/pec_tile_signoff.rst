Tile sign-off on the routed layout
==================================

These are the whole sign-off runs on the tile as the flow builds it, with the
fixes of the routing and scan-hold records. The netlist is the one that
``make synth-tile`` makes from the RTL of commit c9c0d1d (the tile's RTL has
not changed since), and the layout is built by ``make views-tile``.

The first run, with ``--record``, took 32 minutes on a shared machine::

    signoff run signoff/pec_tile.toml --record --out build/tile_be/signoff

    FAIL  mutants      1 of 2 items passed, 1691 s
            fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF FAIL pec_tile (not signed off): 25 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every layout, deck, timing and equivalence check passed then; the
testbench's mutants survived in the operand select, the kernel-buffer load,
the thread grant and the register-file read select. The bench cases of
commits 01b585f, cf18131 and 65b90fe were written against them. The record check wrote the
first row of the tile to ``runs/signoff.csv``.

The second run was made on a rebuilt machine from commit a0d1be9, with the
layout rebuilt by ``make views-tile`` from committed files, and took 12
minutes::

    signoff run signoff/pec_tile.toml --out build/signoff/pec_tile

    PASS  slack        30 of 30 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 373 s
    PASS  bench        15 of 15 items passed, 374 s
    PASS  drc          3 of 3 items passed, 436 s
    PASS  gatesim      24 of 24 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 648 s
    PASS  ir           2 of 2 items passed, 712 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

A third run, on the files of commit f693752 with the outline goals of RTL
freeze, took 22 minutes beside other work and passed with all four goals::

    PASS  mutants      2 of 2 items passed, 1132 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its mutants check left four survivors, and each was traced through the
mutated logic:

================================== ==========================================
Survivor                           Why no bench case at the cluster sees it
================================== ==========================================
16, ``grant_index`` of thread 4    the pointer holds 6 in place of 4, and the
set to 6                           round-robin order computed from 6 equals
                                   the order from 4, so the mutant is
                                   equivalent
19, thread 4's compare for writes  a south write of thread 4 also waits on
north takes a south write          the north flags; only row 1 writes south,
                                   and its north flags are tied low at the
                                   cluster's edge
26, reset of the thread field of   the field is read only while its valid
the south fill register            flag is set, which still resets, and every
                                   fill that sets the flag loads the field
109 (control), MAC write enable    ``w_mac_register`` is loaded only together
without ``w_valid``                with ``w_valid``, so the mutant is
                                   equivalent
================================== ==========================================

The bench gained a check of the round-robin issue order and a case that
leaves words in the north mailboxes across ``rst_n`` (commit 984a68f).
Faults of the same kind planted by hand in a copy of the RTL (every grant's
thread number with bit 1 inverted, the north mailbox without its reset) were
caught by them, but the four survivors above remain, and the mutants figure
stays at 90%. The sign-off's equivalence proof did not settle
them, so they count as survivors.

The figures below are those of the first run. The second rebuilt the same
layout, and its record check found its figures within 2% of them. In the
second run 90% of the mutants were caught (95% of the control mutants), and
the bench covered 100% of the lines and branches.

Results
-------

=================================== ==================== ==================
Figure                              Result               Limit or plan
=================================== ==================== ==================
Setup at SS (worst, output port)    +31.3 ps             0
Setup at SS, inside the tile        +64.7 ps             0
Hold at FF (scan link)              +9.0 ps              0
Hold at SS and TT                   +28.8 ps, +16.5 ps   0
Mean clock insertion, SS            182 ps               250 ps (plan)
Mean clock insertion, TT and FF     133 ps, 105 ps
Skew between registers              17 ps                40 ps (plan)
Port registers off the mean         8.8 ps               62.5 ps
Clock slew at the registers, TT     29.6 ps              60 ps
Cells, without fill and taps        21,496               24,000 (plan)
Cell area                           3,583 um2            3,000 um2 (plan)
Utilization, cells and taps         66.6%                62% (plan)
Wire length, M2 to M6               132,076 um
Router and deck violations          0 and 0
Power (workload, TT)                3.09 mW
Static drop, VDD and VSS            0.084% and 0.090%    1%
=================================== ==================== ==================

The worst setup is a mailbox fill register to its west or north pin (100 ps
budget from the mean clock arrival), the worst setup inside the tile is
``col_out_full`` to the D-stage bundle register, and the worst hold at FF is
the scan link ``u_regfile.g_word[8].value[31]`` to
``u_regfile.g_word[9].value[30]``. SLVT cells are 5.4% of the cells. The
deck's 24,913 markers lie in the eleven rules that stock ASAP7 blocks break
too, which sign-off does not judge.

Not run
-------

Flat timing across the cluster, where hold inside a tile reads 4 to 6 ps
worse, and the issue loop and stall paths across tiles were not run. The
pin shapes stay on datatype 251 of the GDS. The tile's own ``lvs`` found
every port label on its pin, but whether the cluster's wires reach those
shapes is for the cluster's run. The deck ran on 36 of the die's 64
windows.
