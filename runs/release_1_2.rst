Release 1.2: revision 2 of the APB slave as a metal-only change (not released)
===============================================================================

Release 1.2 is to carry revision 2 of the APB slave (interface, Revisions),
made in metal alone on release 1.1's routed cluster. It is not released: the
patch's nets do not yet route without a violation, so no ECO layout, no ECO
sign-off and no clean-clone ``make signoff`` of the three levels exist. This
record holds what was run, on the files of 1a6dc97 (the layer sets below were
given on the command line as ``ECO_LAYERS``).

Base (design review, row E4)
----------------------------

``eco/release_1_1.sha256`` holds the sha256 of the tile's and the cluster's
final DEFs and of the cluster LEF, built from fdec6cf in a clean clone.
``make eco-base`` compares them. The base rebuilt from the files of 1a6dc97
on a fresh machine (``make gds-tile gds-cluster``) gave::

    build/pec_tile/results/asap7/pec_tile/base/6_final.def: OK
    build/pec_cluster/6_final.def: OK

The cluster LEF was not rebuilt in this run (``make views`` was not run), so
its line was not compared.

Revision 2 at RTL
-----------------

``make eco-function``: the ECO configuration's ``design`` and ``bench``
checks on the patched copy under ``build/eco/src``::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 59 s
    SIGNOFF PARTIAL pec_cluster_eco (not signed off): 2 passed

``make eco-bench-rev1-fails``: the revision-2 bench on the revision-1 RTL::

    eco-bench-rev1-fails: PASS, the revision-2 bench failed on revision 1 with
    10 errors, each on the ID value or a read-only write, and every other run passed

``make eco-bench-netlist-rev1-fails`` (the same on release 1.1's routed
netlists) was not run in this build.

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

The 11 gates: ``spare_g24_xor`` and ``spare_g03_xor`` for the two ``prdata``
bits, and nine gates of groups 3, 4, 5, 6 and 29 for ``pslverr``
(``spare_g04_oa21``, ``spare_g05_oa21``, ``spare_g06_ao21``,
``spare_g29_ao21``, ``spare_g06_inv0``, ``spare_g06_oa21``,
``spare_g29_oa21``, ``spare_g03_oa21``, ``spare_g03_ao21``). Each OA21 serves
as a two-input AND with A1 and A2 joined. The script checks each new cone
exactly over all values of its leaves. For 760 registers, only random values
were compared. This part of the compare is not a proof: the ECO's ``equiv``
check would prove the whole layout, but it was not run.

Edits and routing
-----------------

``flow/pec_cluster/eco_edit.tcl`` on ``build/pec_cluster/6_final.odb`` freed
the 11 spares and their groups' tie nets, made the edits, and checked that
no cell changed::

    edited 11 spare gates; 31 nets to route

``flow/pec_cluster/eco_route.tcl`` holds the other 26,698 routed nets as
special wiring (495,407 shapes) and 507 unrouted nets as special. It then
routes the 31 nets of the patch (6 of them tie nets) and calls the detailed
router up to four times. Every call after the first kept the same count:

=================  ===================================================================
layers             violations left (``7_2_route_drc.rpt``)
=================  ===================================================================
M2-M3              4: end-of-line on M2 between ``_09588_`` and ``eco_rev2_n7`` at the
                   pins of ``spare_g29_oa21``, a short on M2 between ``eco_rev2_n3`` and
                   ``eco_rev2_n4`` at the pins of ``spare_g29_ao21``
M1-M3              1: the short between ``eco_rev2_n3`` and ``eco_rev2_n4`` on M2 at
                   (45.967, 45.270) um, at the A2 and B pins of ``spare_g29_ao21``
M1-M4              3: end-of-line on M2 between ``_08929_`` and ``eco_rev2_n3`` at the same
                   cell
=================  ===================================================================

Every violation lies at the input pins of the two group-29 spares, where
three of the patch's nets must reach neighbouring pins of one cell. More
layers did not help, so the cause is pin access at those cells, not room. Two
fixes follow from this reading, and neither has been tried. The first maps
the gate onto another group's AO21. The second leaves an OA21's A2 on its
low tie, so that the cell computes A1 AND B and one fewer pin must be reached.
The stage stops on the violation, so the splice, the final database, the GDS
and every later step did not run.

Not run
-------

The ECO's sign-off (``signoff/pec_cluster_eco.toml``), its planted wrong
patches (``[[fault]]``), the spare report on the ECO build, the own checks on
it, the DRC windows of the patch (design review, row E5), the before-and-after
figures, ``make views`` from the ECO build, and the clean-clone
``make signoff`` of the three levels.
