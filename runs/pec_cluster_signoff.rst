Cluster sign-off on the routed layout
=====================================

This is the whole sign-off run of the cluster, built by ``make gds-cluster``
on the tile views of ``make views-tile``, after the tile's own whole run had
passed on the same GDS and RTL. It ran on the files of commit 984a68f, with
``--record``, and took 44 minutes::

    signoff run signoff/pec_cluster.toml --record --out build/signoff/pec_cluster

The run before it, on commit a0d1be9's constraints, stopped in every timing
check, the crossings and the power and IR checks with the same message::

    error run: openroad exited with 1: Error: constraints/pec_cluster_func.sdc:62:
      scan_in[112] already has an input delay with a reference pin, which
      OpenSTA can't replace or unset

Chain 112 holds the APB slave's flops, and its ports had been given the
``pclk`` delays after the compute clock's delays on all scan ports. The
functional constraints now leave chain 112 out of the compute clock's list
(commit b7c8f56), and the cluster was rebuilt on them. Every layout check of
that earlier run (routing, LVS, DRC, macros and grid) had passed already.

Verdict
-------

::

    PASS  slack        42 of 42 items passed, 354 s
    PASS  crossings    8 of 8 items passed, 362 s
    PASS  clocks       16 of 16 items passed, 714 s
    PASS  power        4 of 4 items passed, 727 s
    PASS  ir           2 of 2 items passed, 981 s
    PASS  lvs          7 of 7 items passed, 1154 s
    PASS  drc          3 of 3 items passed, 2639 s
    PASS  mutants      2 of 2 items passed, 2641 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pec_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Rebuild from a clean checkout
-----------------------------

``make signoff`` was then run in a fresh clone of commit b2f2f0d. It rebuilt
both levels to GDS, ran the sign-off command whole on each and then the
project's own checks, in 96 minutes::

    SIGNOFF PASS pec_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    flat timing at SS: PASS
    clock arrival at SS: PASS
    scan shift: 124 chains, 43682 flops, every bit arrived, PASS

Both runs gave the figures below to the last digit, and the cluster's record
check passed against ``runs/signoff.csv``. The clone has no copy of the
locked limits beside it, so its lock check had nothing to compare; the run
above, in the working tree, compared them and passed.

Results
-------

================================== ================================ ==================
Figure                             Result                           Limit or plan
================================== ================================ ==================
Setup at SS, worst                 +134.8 ps, ``net_out_ready`` to  0
                                   the link output buffer
Setup at SS to an output port      +184.1 ps, to ``net_out_valid``  0
Hold at FF                         +8.8 ps, a scan link in column   0
                                   controller 3
Hold at SS and TT                  +27.2 ps, +15.0 ps               0
Clock arrival, SS                  426 ps mean, 463 ps latest       595 ps
Skew between the top's registers   29.7 ps                          100 ps
Port registers off the mean, SS    13.3 ps                          62.5 ps
Clock slew at the registers, TT    32.7 ps                          60 ps
Static drop, VSS and VDD           1.51% and 0.80%                  2%
Power (workload, TT)               61.0 mW, of which 54.8 mW in
                                   the SRAMs and the tiles
Cells of the top, synthesized      12,896                           14,000 (plan)
Cells of the top, placed           25,819
Utilization, cells, taps, macros   73.9%
Die                                371.52 x 204.12 um               outline at freeze
Wire length, M2 to M7              388,825 um
Router, deck and LVS violations    0, 0 and 0                       0
Mutants caught                     86.7% (control 100%)             85% (70%)
Lines and branches covered         99.6% and 98.9%                  90%
================================== ================================ ==================

The top's own setup is set by the link's input path and has over 130 ps to
spare. The paths into the kernel SRAMs' address pins, which the flow holds to
a budget of its own, are timed here on the SRAMs' typical view and are
estimates. The tiles are timed by their Liberty views, so this run leaves out
paths inside them and flat timing is for the project's own checks. The
latest arrival is that of the flow's clock report of the same layout.

Mutants
-------

Four mutants of the 30 survived. The sign-off's equivalence proof of the
survivors was stopped by the system (``yosys exited with -9``), so none of
them was proved equivalent, and they count as survivors. Each was then
traced through the mutated logic, and each fault was planted by hand in a
copy of the RTL and run on the bench:

================================== ==========================================
Survivor                           Outcome
================================== ==========================================
10, ``CMDCNT`` carry when one      caught by a new bench case (commit
command completes                  5e3cc43): 65,540 commands, then ``CMDCNT``
                                   must read 0x10005; the fault reads 0x5
12, accumulator clock gate of      no output changes: a thread-2 bundle with
thread 2 in tile r1c0 open         an idle MAC slot adds a zero product, so
without an active MAC slot         the accumulator reloads its own value
20, one compare of the MAC opcode  no output changes: the compare only
in tile r1c0's decoder             selects the MAC code, and the one code it
                                   alters is ``NOP``, which stays ``NOP``
23, outbound link count takes      ``COL_READ`` rows leave three in every
entry 2 as valid                   four cycles in place of one a cycle; the
                                   interface now states the rate and the
                                   bench checks it (commits 6fa1327 and
                                   e125c0a), and the fault planted by hand
                                   fails 8 of the 12 runs on that check
================================== ==========================================

The bench with the case of survivor 10 was run on the mutants alone
(``--only bench,mutants``): 90% were caught (27 of 30) and 100% of the
control mutants, with survivors 12, 20 and 23 left. The bench's twelve runs
then take 20 s of simulation, up from 10 s. With the rate check too, the
CI run of commit bbd36a4 (``make ci`` in a clean clone, 28 minutes) caught
93.3% of the mutants (28 of 30) and 100% of the control mutants, with
survivors 12 and 20 left, and covered 99.8% of the lines and 99.2% of the
branches. The long-kernel case and the row commands sent behind a playing
kernel (commit aa2910d) closed the last coverage gaps: the CI run of that
commit (24 minutes) covered every line and branch of both levels, with the
same mutants figures.

The picture ``pec_cluster_route.png`` was drawn from this layout by ``make
picture-route-cluster``.

Not checked here
----------------

The DRC deck ran on 160 of the die's 798 windows, and its 147,931 markers
lie in the 16 rules that stock ASAP7 blocks break too. LVS traced the metal
to the cells' pins; ASAP7 has no device-level deck, and the tiles and SRAMs
were taken as their LEF pins. The SRAMs' power is the Liberty power plus the
locked figures, so power and IR drop are estimates.
