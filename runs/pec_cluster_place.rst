Cluster placement with the stall budget
=======================================

The cluster was placed from the project's synthesized netlist
(``make synth-cluster``) with the views of the tile as then placed, written
one corner a session. The first runs below took a netlist of 12,960 cells with
the tile at 73.764 x 65.340 um. Setup was met with 152 ps to spare, but
``stall_q`` reached the farthest tile's ``stall`` pin 608 ps after its clock,
against the 350 ps that the specification's budget gives the top. These runs
decided how the top keeps that budget. The run that stands took the netlist of
12,869 cells and 4,114 flops, with the tile grown to 79.704 x 72.090 um, and its
floorplan came to 371.520 x 204.120 um (aspect 1.820) with channels of 7.848
and 7.782 um.

Diagnosis
---------

Sign-off times the stall's second cycle against the tile's view, whose setup on
``stall`` was 344 ps, well under the tile's own 450 ps budget, so the top's
share had slack and no repair shortened it. The path to ``u_tile_r1c3/stall``
ran through twelve small buffers::

    u_stall.stall_q[1]$_SDFF_PP0_/QN     57.6   57.6
    rebuffer960/Y (BUFx2_ASAP7_75t_R)    36.1   93.8
    ...
    rebuffer2952/Y (BUFx3_ASAP7_75t_R)   49.8  595.0
    u_tile_r1c3/stall (pec_tile)         12.9  607.9

The kernel SRAMs' address pins, which ``stall_q`` holds on the last read, were
reached at 704 to 843 ps, and the repeaters' clock-gate enables at 412 to
639 ps.

Fix
---

Placement and repair now bound the arrival at each of those 32 pins to 350 ps
(``flow/pec_cluster/budgets.tcl``). Each bound adds the pin's own check to the
budget, so the tile's view cannot lend the top its spare time. The bounds steer
the layout only; the sign-off constraints are unchanged. With both ``stall_q``
copies at the centre, row 0's tiles, whose ``stall`` pin is on their south
edge, still missed by up to 97 ps. Row 0's copy is now fenced where the middle
column channel meets the band under row 0, beside row 0's repeaters, and row
1's copy stays at the centre of the central channel.

=============================== ============ ============ ============ ============
Arrival after ``stall_q`` (ps)  Tile         Repeater     Kernel SRAM  Worst slack
                                ``stall``    enables      addresses    with bounds
=============================== ============ ============ ============ ============
no bound                        317 to 608   412 to 639   704 to 843   n/a
bound, both copies at centre    up to 444    up to 256    333 to 374   -97.3
bound, row 0's copy in its band 167 to 332   195 to 210   313 to 336   +12.9
the same, with the larger tile  236 to 339   188 to 208   325 to 350   +0.1
=============================== ============ ============ ============ ============

Every arrival of the run that stands (the last row) is within 350 ps, the
last of them by 0.1 ps at K0's address pins. In an earlier run of the larger
tile the bound at ``u_tile_r1c2/stall``, which is set from the pin's setup
before repair, read -3.3 ps after repair had raised that setup by its slew,
although the arrival, 345 ps, was within 350 ps.

======================================= ========================================
Figure (run that stands)                Value
======================================= ========================================
Setup WNS, TNS (sign-off constraints)   +113.3 ps, 0
Hold WNS (slow corner, ideal clocks)    +3.9 ps, ``scan_in[113]`` to the first
                                        flop of its chain
``stall_req`` to ``stall_q``            770.4 ps, 417 ps to spare (budget 300)
Neighbour flag at the neighbour's pin   81.5 ps (budget 160)
Top's cells, area                       21,994 cells, 3,214 um2, plus 6,835 taps
Flops, buffers                          4,114 flops, 8,538 buffers
Vt mix of the top's cells               76.4% RVT, 22.5% LVT, 1.1% SLVT
Slew, capacitance and fan-out           no violation
Global placement overflow               0.088
Supply nets                             VDD and VSS connected throughout
======================================= ========================================

Long paths
----------

The worst paths of the run that stands, by the sign-off constraints:

========================= =================================== ====== ==================================================
Start                     End                                 Slack  Between
========================= =================================== ====== ==================================================
``u_reset_clk.stage2``    ``u_tile_r1c1/rst_n``               +113.3 the synchronized reset's buffer tree to the eight
                                                                     tiles (481 ps), against the tile's 615 ps of setup
                                                                     on ``rst_n``
``u_tile_r0c1``           ``scan_out[22]``                    +167.6 a tile chain's end up to the north edge, against
                                                                     the 550 ps output delay that the functional mode
                                                                     puts on scan ports
link output registers     ``net_out_valid``, ``net_in_ready`` +185.0 the fenced registers to the south edge, against
                                                                     the 550 ps output delay
front end decoder         ``u_frontend.command_done_q``       +189.7 the command decoder's completion logic
``u_frontend.u_link_out`` ``g_entry[0].value[11]``            +201.1 the outbound buffer's data multiplexer
========================= =================================== ====== ==================================================

The reset tree is a wire path across the die. In an earlier run of the larger
tile the worst path (+86 ps) ran from the reset into the repeaters' data gate,
which synthesis shares among a row's four repeaters and which stood at the
start of row 1's broadcast bus, so the reset tree (564 ps) and the bus
(506 ps) added up on the farthest repeater. A gate kept for each repeater in
synthesis would take some 400 ps off that path.

Scan and sign-off
-----------------

4,106 flops were swapped for scan flops and stitched into the top's chains
112 to 123: 122 ``pclk`` flops in chain 112 and 354 to 363 ``clk`` flops in each
of the others. The eight flops of the four reset synchronizers stay out of
scan. No chain ends on a synchronizer's first stage; the first run of the
stitch ended the ``pclk`` chain on ``u_apb.g_playing_sync[1].u_sync.stage1`` because two
first stages stood last, and the stitch now moves the last flop that is none to
the end.

``signoff run signoff/pec_cluster.toml --early`` on the synthesized netlist
gave SIGNOFF PARTIAL with lock, constrained (19 of 19 items), exceptions and
sdc passed, with the tile's paths judged by its placed views (14,362 timed
endpoints). The same run on the placed DEF of the run that stands passed those
and the tap rule, for all 21,994 cells (22,630 timed endpoints). One early run
on a DEF failed while the tile's views were being rewritten under it, with a
tile pin (``mb_w_in_full[4]``) that the older view lacked; it was run again on
settled views.

A floorplan run with a tile abstract stretched to 95 um in height stopped
with FLW-0003 (aspect ratio 1.396), as the floorplan's own check must.

Not run
-------

No clock tree, routing, extraction or fast corner. Every figure rests on ideal
clocks, placement parasitics, the tile's placement-stage view and the SRAMs'
typical-only Liberty, so all are estimates. The budgets at the tile's own pins
(100 ps to ``stall_req`` and the flags, 450 ps inside) are the tile's to show.
