Release 1.2: revision 2 of the APB slave as a metal-only change
===============================================================

Release 1.2 carries revision 2 of the APB slave (interface, Revisions), made
in metal alone on release 1.1's routed cluster (specification, Metal-only
changes). The tile does not change. This record holds the runs that built
and signed it off. Unless a section says otherwise, the figures come from the
working checkout on the files of ce2ce95, whose ECO layout the later commits
leave unchanged, and from the whole ECO sign-off run with ``--record`` that
31c727d records. The clean-clone ``make signoff`` of the three levels is under
`Release build`_.

Base (design review, row E4)
----------------------------

``eco/release_1_1.sha256`` holds the sha256 of the tile's and the cluster's
final DEFs and of the cluster's abstract, built from fdec6cf in a clean clone.
The base rebuilt on this machine from the committed files
(``make gds-tile gds-cluster``) gave, from ``make eco-base``::

    build/pec_tile/results/asap7/pec_tile/base/6_final.def: OK
    build/pec_cluster/6_final.def: OK

The abstract is compared under `Views`_.

Revision 2 at RTL
-----------------

The ECO configuration's ``design`` and ``bench`` checks pass on the patched
copy under ``build/eco/src`` (16 bench runs). ``make eco-bench-rev1-fails``
and ``make eco-bench-netlist-rev1-fails`` run the revision-2 bench on
revision 1, at RTL and on release 1.1's routed netlists::

    eco-bench-netlist-rev1-fails: PASS, the revision-2 bench failed on revision 1
    with 10 errors, each on the ID value or a read-only write, and every other run passed

Patch
-----

``scripts/eco_patch.py`` compares the next state of every register of the
revision-2 netlist (``make synth-eco``, the unchanged synthesis script) with
release 1.1's routed netlist. From ``build/eco/patch/patch.log``::

    registers compared: 4130, 760 of them over random values for want of a small support
    registers whose next state differs: 3
      u_apb.prdata_q[0]$_SDFFE_PP0P_
      u_apb.prdata_q[1]$_SDFFE_PP0P_
      u_apb.pslverr_q$_SDFFE_PP0P_
    PASS 11 spare gates for 3 registers

Each gate's cone was checked over every value of its leaves. For 760
registers with larger supports the compare used random values only, so it is
not a proof that no other register differs; the ECO sign-off's ``equiv``
proves the patched layout against the revision-2 netlist whole.

================== ===== =========================================== =================
Spare              Group Function                                    Feeds
================== ===== =========================================== =================
``spare_g24_xor``  24    ``n0 = _08942_ ^ _09007_``                  ``prdata_q[0]``
``spare_g03_xor``  3     ``n1 = _08947_ ^ _09007_``                  ``prdata_q[1]``
``spare_g33_oa21`` 33    ``n2 = _06339_ & net8776``                  ``pslverr_q``
``spare_g35_oa21`` 35    ``n3 = n2 & _08922_``
``spare_g35_ao21`` 35    ``n4 = (_08933_ & n3) | _15089_``
``spare_g24_ao21`` 24    ``n5 = (_08929_ & n3) | n4``
``spare_g03_inv0`` 3     ``n6 = ~_08918_``
``spare_g29_oa21`` 29    ``n7 = n6 & _14986_``
``spare_g24_oa21`` 24    ``n8 = n7 & _09588_``
``spare_g03_oa21`` 3     ``n9 = n8 & _00098_``
``spare_g03_ao21`` 3     ``n10 = (_14988_ & n9) | n5``               ``pslverr_q`` D
================== ===== =========================================== =================

Each OA21 serves as a two-input AND with A2 left on its group's low tie. Each
gate went to the free spare of its kind nearest the register that it feeds
(9.7 to 51.6 um from it). The gates ``_17823_``, ``_17828_`` and ``_23951_``
that drove the three D pins keep their places, and the first two still feed
the new XOR gates.

Two earlier patches did not route, and the rules above come from them:

* The first joined A1 and A2 of each OA21 and put each inner gate beside the
  gate that it drives. On M1 to M3 its route ended with one short on M2
  between ``eco_rev2_n3`` and ``eco_rev2_n4`` at the A2 and B pins of
  ``spare_g29_ao21``. With A2 left on the tie the short stayed, and with the
  AO21's A inputs swapped it moved to the nets then on A2 and B, at the same
  place (45.967, 45.270 um). The router cannot reach both pins of that cell
  with every other wire held, so ``eco/spares_avoided.txt`` names it and the
  patch is computed without it. That patch then routed clean.
* Placed by the gate that it drives, the chain of the ``pslverr`` patch
  climbed the west channel to 131 um, 100 um from its register. Placed by the
  register, as the plan asks, it stays within 52 um of it.

Edits and routing
-----------------

From the ECO stages' logs::

    edited 11 spare gates; 30 nets to route
    held 26699 nets as special wiring, 495443 shapes, and 507 nets without wiring
    detailed route call 1: 0 violations
    the wiring of 30 patch nets taken from 7_3_spliced.def
    [INFO DRT-9905] check_wiring: 0 faults.

The 30 nets are the 11 new outputs, the 5 tie nets of the groups used, and
14 nets that gain a spare's input, three of which also lost the D pin that
they drove. The
final stage's router check on every wire (``reports/eco_drc.rpt``) is empty.
The final DEF written from the database equals the spliced DEF byte for byte.

Layers (design review, row E1)
------------------------------

``make eco-layers`` compares the wiring of every net with the base's::

    M1   changed   shapes removed    90, added   144, nets 30
    V1   changed   shapes removed    90, added   109, nets 30
    M2   changed   shapes removed   317, added   762, nets 30
    V2   changed   shapes removed    86, added   364, nets 30
    M3   changed   shapes removed   174, added   570, nets 30
    V3   changed   shapes removed    15, added     0, nets 7
    M4   changed   shapes removed    33, added     0, nets 7
    V4   changed   shapes removed     6, added     0, nets 3
    M5   changed   shapes removed     9, added     0, nets 3
    layers changed: M1, V1, M2, V2, M3, V3, M4, V4, M5
    layers unchanged: V5, M6, V6, M7, V7, M8, V8, M9

The new wiring lies on M1 to M3 alone. V3 to M5 change only because seven
rerouted nets (``_08922_``, ``_08942_``, ``_08947_``, ``_09588_``,
``_14988_``, ``_15089_``, ``net8776``) lose their old wiring there. The
change therefore needs nine masks. ``[frozen]`` ``layers`` names the other
eight, and ``frozen`` finds no change on them.

A route that keeps those nets' old wiring and adds only a branch was tried
and did not land. Its nets lost their old wiring above M3 when the router
took them as ordinary nets. With the old wiring held as the net's own fixed
shapes and only the nearest old pin kept, it ended with 8 violations: an
end-of-line and a corner spacing where a cut-back wire now ends beside
another net, and a short where a branch reached its anchor pin. Keeping M4
and M5 needs that route, which is open.

ECO sign-off
------------

``signoff run signoff/pec_cluster_eco.toml --record`` on the working checkout
(39 min, 9 cores)::

    PASS  frozen       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 160 of the die's 798 windows; --seed draws others
            note: 149446 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  faults       4 of 4 items passed
    PASS  goals        10 of 10 items passed
            note: nets_rerouted = 30, with no bound
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pec_cluster_eco: 31 passed; not applicable: antenna, rebuilt, record

Every other check (timing in both modes at SS, TT and FF, ``rtl``, ``bench``,
``gatesim``, crossings, structure, routing, lvs, IR drop, power, levels)
passed. The planted wrong patches (design review, row E3), each run through
the ECO's stages again from release 1.1's database::

    eco_id_bit1_left_equiv       caught by equiv: 1 of 4130 registers' next states differ: u_apb.prdata_q[1]
    eco_id_bit1_left_gatesim     caught by gatesim: fails from seed1, seed2, seed3, ones (12 errors)
    eco_ao21_input_moved_equiv   caught by equiv: 1 of 4130 registers' next states differ: u_apb.pslverr_q
    eco_ao21_input_moved_gatesim caught by gatesim: fails from seed1, seed2, seed3, ones

The two mutants that survive (12 and 20) are those of the base cluster
(README, open items).

DRC windows (design review, row E5)
-----------------------------------

The deck draws 160 of the die's 38 x 21 windows of 9.777 x 9.720 um.
``scripts/drc_windows.py`` lists the windows that the 30 nets cross, in the
base or in the change: 17. The sign-off run's own draw held 12 of them. The
draws of seeds 1 to 14 were read from their clipped windows. Seed 9 alone
draws (2, 0), seed 2 alone draws (3, 0), and seeds 1 and 12 draw (4, 0), so
``make eco-drc-seeds`` runs the drc check with seeds 2, 9 and 12, and
``make eco-drc-windows`` lists each window with the runs that drew it and
their markers.

From ``make eco-drc-windows`` on the working checkout's runs (each drc check
passed; every marker lies in the 17 rules that stock blocks break too, which
sign-off does not judge, and a window's count is the same in every run that
drew it)::

    run build/signoff/pec_cluster_eco: 160 windows drawn, 12 of the change's
    run build/signoff/pec_cluster_eco_drc_seed2: 160 windows drawn, 7 of the change's
    run build/signoff/pec_cluster_eco_drc_seed9: 160 windows drawn, 12 of the change's
    run build/signoff/pec_cluster_eco_drc_seed12: 160 windows drawn, 11 of the change's
    17 windows crossed by the change's nets, 17 drawn, 0 not drawn

====== =========== =========== ==== ================================= =======
Window x (um)      y (um)      Nets Drawn by                          Markers
====== =========== =========== ==== ================================= =======
(1, 3) 9.78-19.55  29.16-38.88 3    sign-off, seed 12                 1004   
(2, 0) 19.55-29.33 0.00-9.72   2    seed 9                            663    
(2, 1) 19.55-29.33 9.72-19.44  2    sign-off, seed 9                  981    
(2, 2) 19.55-29.33 19.44-29.16 3    sign-off, seed 2, seed 12         1125   
(2, 3) 19.55-29.33 29.16-38.88 22   sign-off, seed 2, seed 9, seed 12 1424   
(2, 4) 19.55-29.33 38.88-48.60 13   sign-off, seed 9, seed 12         1265   
(2, 5) 19.55-29.33 48.60-58.32 10   sign-off, seed 2, seed 12         1143   
(2, 6) 19.55-29.33 58.32-68.04 11   sign-off, seed 2, seed 9, seed 12 934    
(3, 0) 29.33-39.11 0.00-9.72   2    seed 2                            700    
(3, 4) 29.33-39.11 38.88-48.60 5    sign-off, seed 2, seed 9, seed 12 1258   
(3, 5) 29.33-39.11 48.60-58.32 3    seed 9                            1435   
(4, 0) 39.11-48.88 0.00-9.72   4    seed 12                           729    
(4, 1) 39.11-48.88 9.72-19.44  7    seed 9, seed 12                   983    
(4, 2) 39.11-48.88 19.44-29.16 5    sign-off, seed 9                  1054   
(4, 3) 39.11-48.88 29.16-38.88 5    sign-off, seed 9, seed 12         1101   
(4, 4) 39.11-48.88 38.88-48.60 9    sign-off, seed 2, seed 9, seed 12 1349   
(4, 5) 39.11-48.88 48.60-58.32 3    sign-off, seed 9                  1452   
====== =========== =========== ==== ================================= =======

Seed 2's run took 42 minutes, seed 9's 40 and seed 12's 41, on four cores
each beside other runs.

Before and after
----------------

========================================== ===================== =====================
Figure                                     1.1 (base)            1.2 (ECO)
========================================== ===================== =====================
cells added, removed, moved, resized       n/a                   0, 0, 0, 0
nets rerouted                              n/a                   30
wire length                                388,279 um            389,144 um
layers changed                             n/a                   M1 to M5, V1 to V4
setup at SS into ``prdata_q[0]``,          +1,027.8, +1,008.1,   +927.2, +952.4,
``prdata_q[1]``, ``pslverr_q``             +2,199.9 ps           +1,947.3 ps
hold at FF into the same registers         +47.5, +45.0, +57.4   +81.5, +62.3, +47.8
                                           ps                    ps
cluster setup at SS (worst, output)        +123.5 ps             +121.9 ps
cluster hold at FF                         +9.9 ps               +9.9 ps
power (TT, workload)                       61.28 mW              61.28 mW
IR drop, VDD and VSS                       0.81% and 1.51%       0.81% and 1.51%
========================================== ===================== =====================

The paths into the patched registers come from ``make eco-paths``, one
session each on the base's and the ECO's database, extracted with the kit's
rules; the ``prdata`` paths cross from ``clk`` under a 1,250 ps bound and
``pslverr_q`` is timed in the ``pclk`` domain. The cluster's figures are the
sign-off's, the base's from the 1.1 record. The worst setup is the output
path to ``net_in_ready``, which the patch does not touch: it lost 1.6 ps,
from the changed wiring near its route, read by extraction. That was not
traced further.

Views
-----

``make views`` wrote the cluster's views from the ECO build and read each one
back (every pin reached, the GDS's top cell the abstract's size with eight
tiles). The abstract then equals release 1.1's::

    build/views/pec_cluster.lef: OK

Before the final stage encoded the patch's wiring into the edited database,
it read the DEF, and the abstract then listed the supply pins first; that
order is why the stage works on the database.

Own checks on the ECO build
---------------------------

``make -j3 checks-eco`` on the ECO's sign-off outputs, in the working
checkout on the files of dc4c96c (the tile's outputs are its unchanged
sign-off's). Every check passed::

    flat timing at SS: PASS          setup +39.7 ps (tiles), top +123.4 ps; hold +29.2 ps
    flat timing at FF: PASS          hold +6.8 ps (top, net_in_data[108]), +9.3 ps in the tiles
    flat timing in shift at SS: PASS
    flat timing in shift at FF: PASS
    clock arrival at SS: PASS        43,919 registers, skew 57.9 ps, latest 421.7 ps
    clock arrival at FF: PASS        skew 61.6 ps, latest 261.9 ps
    vt mix: PASS                     SLVT 0.2% of the top's cells, 3.6% of the cluster's
    cluster floorplan check: PASS
    spare cells of pec_tile: PASS
    spare cells of pec_cluster: PASS
    xcheck: no unknown output in 443 samples, PASS
    scan shift: 124 chains, 43682 flops, every bit arrived, PASS

The spare report on the ECO build (design review, row E6) reads the used
spares from the patch record::

    spares used: 11 (spare_g03_ao21, spare_g03_inv0, spare_g03_oa21, spare_g03_xor,
      spare_g24_ao21, spare_g24_oa21, spare_g24_xor, spare_g29_oa21, spare_g33_oa21,
      spare_g35_ao21, spare_g35_oa21)
    spares left: 457 free cells of 468, the hold cells not counted
    free groups: 31 of 36, each with a free inverter, NAND, NOR, AO21, OA21, buffer,
      XOR and flip-flop (not free: g03, g24, g29, g33, g35)
    worst register distance to a free group: 47.17 um, u_rowctl0.bc_scalar[15] to group g17 (not judged)

Its first run on this build failed: it held every input of a used spare off
the tie net, and the five OA21 keep A2 on it. The report now reads the inputs
that the record leaves at "0" and requires those on the group's tie, and its
failure test (``spare-cells-eco-fails``) shows a record whose tied input is
wired to a signal failing and one whose tied input is on the tie passing.

Release build
-------------

A clean clone of dc4c96c with an empty ``build/`` ran
``make signoff SIGNOFF_FLAGS=--release``. Its tile step passed; the cluster's
sign-off then refused its output folder, which an earlier run in a removed
clone of the same path had written into while being stopped. The folder was
emptied, and the rest of ``make signoff``'s recipe was run in the same clone
as the same commands, in order (``signoff-cluster``, ``checks``,
``signoff-eco``, ``eco-layers``, ``eco-paths``, ``eco-drc-seeds``,
``eco-drc-windows``, ``checks-eco``, ``eco-bench-netlist-rev1-fails``, 94 min,
exit 0), and ``make views`` after it::

    SIGNOFF PASS pec_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    build/pec_tile/results/asap7/pec_tile/base/6_final.def: OK
    build/pec_cluster/6_final.def: OK
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF PASS pec_cluster_eco: 31 passed; not applicable: lock, antenna, rebuilt
    layers changed: M1, V1, M2, V2, M3, V3, M4, V4, M5
    17 windows crossed by the change's nets, 17 drawn, 0 not drawn
    eco-bench-netlist-rev1-fails: PASS, the revision-2 bench failed on revision 1 with 10 errors, ...
    build/views/pec_cluster.lef: OK

The record check compared each level's figures with ``runs/signoff.csv``
(``record`` passed, 16 of 16 items, at the cluster and the ECO). Every own
check passed on both the base and the ECO build, with the same lines as in
the working checkout. The drc checks of seeds 2, 9 and 12 passed (29 to 30
min each, side by side). The ECO's final DEF has the sha256 of the working
checkout's. The lock check needs the specification's lock beside the
checkout, which a clean clone does not have; in the working checkout
``signoff lock`` passed. ``signoff/pending`` is empty.

CI
--

``.ci/run`` in a clean clone of dc4c96c with an empty ``HOME``: 14 passed,
0 failed, 19 min 27 s, beside the release build. Its steps include the
revision-2 design and bench (``eco-function``, 72 s), the revision-2 bench's
failure on revision 1 (``eco-bench-rev1-fails``, 6 s), and the failure tests of
the spare report, the layer listing and the window listing
(``own-checks-fail``).

Open
----

* The change needs nine masks, four of them (V3, M4, V4, M5) only to remove
  the old wiring of seven rerouted nets. A route that keeps that wiring is
  open (`Layers (design review, row E1)`_).
* ``spare_g29_ao21`` is avoided, not repaired: the router's pin access at
  that cell with its neighbours held is the cause, and was not traced into
  the router.
* The patch search compares 760 registers over random values only; the
  ECO's ``equiv`` is the proof.
* The output path to ``net_in_ready`` lost 1.6 ps, not traced.
