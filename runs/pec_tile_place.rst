Tile placement at five threads
==============================

This run took the tile from its netlist through detailed placement with the
flow as it now stands: the core sized for the cells expected at sign-off,
pins by edge with mirrored mailbox pins, the M5 and M6 grid of the power-grid
record, scan flops swapped after the floorplan, output registers at their
pins, fourteen chains stitched by location after global placement, and a
target density of 0.70. The netlist was made by the project's synthesis
script from the RTL of commit ced177e, with the working tree's changes to
``pec_tile.sv`` and ``pec_tile_kbuf.sv`` then pending, at five threads. It was
run with ``make place-tile report-tile check-floorplan`` and
``TILE_SYNTH=build/tile_pd/synth``.

Five threads and fourteen chains replaced four threads and twelve chains
during this work. With twelve chains the four-thread netlist (4,474 flops)
left 7.3% spare, and the floorplan check failed on it. The five-thread
netlist (4,945 flops) stopped the stitch on twelve chains, since it does not
fit 4,800, and fits fourteen with 13.2% to spare.

Floorplan
---------

================================ =========================================
Quantity                         Value
================================ =========================================
Synthesized cells and area       16,334 cells, 4,945 flops, 2,771.9 um2
Expected at sign-off             3,354.2 um2 (scan +360.5, allowance +221.8)
Core                             77.544 x 69.930 um, 5,422.7 um2 (61.9%)
Die                              79.704 x 72.090 um
Signal pins                      564: 318 south, 82 north, 82 east, 82 west
Grid                             M5 at 2.7 um, M6 at 5.4 um, pins on M6
================================ =========================================

Results
-------

======================= =========================================================
Figure                  Value
======================= =========================================================
Setup WNS at SS         +28.0 ps (ideal clocks, 40 ps uncertainty, 5% derates)
Setup TNS               0
Hold WNS                -2.0 ps, TNS -11.8 ps, fast corner, before hold repair
Cells                   17,761, of them 4,945 scan flops; 3,267 um2 without taps
Utilization             60.7% with taps
Threshold voltages      LVT 38.9%, RVT 56.9%, SLVT 4.3% of the cells
Global route            no overflow left; its first pass was 716 tracks over
Static drop             0.48% on VDD, 0.50% on VSS (estimate, 13.2 mW at SS)
Scan                    14 chains of 353 to 354 flops, one clock, 13.2% spare
======================= =========================================================

``make check-floorplan`` passed on the placed DEF::

    note: core 77.54 x 69.93 um, 5423 um2; cells 3294 um2, utilization 60.7% (target 62, -3 to +2)
    note: aspect 0.90 (height over width)
    note: clk 0.00 um from the centre of the south edge
    note: 14 chains of 353 to 354 flops, 4945 scan flops
    floorplan check: PASS

``make check-floorplan-fails`` failed the small tile of ``tests/cases`` for
its pin on the wrong edge, as it should. ``make gpl-tile`` was run once with
a copy of the constraints to which ``set_false_path -to [get_ports
no_such_port]`` was added, and stopped on it.

The sign-off command's early run on the placed DEF
(``signoff run signoff/pec_tile.toml --early build/pec_tile/pec_tile_placed.def``)
gave SIGNOFF PARTIAL, with lock, placement (taps), exceptions, constrained and
sdc passed.

Longest paths
-------------

The longest paths at the slow corner, for the RTL:

===================================== ================================ ======== ==================================================
Startpoint                            Endpoint                         Slack    Logic between
===================================== ================================ ======== ==================================================
``e_thread_select[2]``                ``g_fill_out[1].data_n[0]``      +28.0 ps thread-selected operand, ALU adder, then the
                                                                                result to the fill registers of all four edges
                                                                                and ``col_out_data`` (two stages into 12 and
                                                                                18 fF, 181 ps)
``e_mac_source[0][10]``               ``w_product[21]``                +30.7 ps MAC operand select (fan-out 16) into the 16x16
                                                                                multiplier, about 600 ps of full adders
``e_thread_select[3]``                ``g_fill_out[1].data_n[9]``      +31.2 ps as the first
``rst_n`` (527.5 ps input delay)      ``g_fill_out[1].data_n[13]``     +70.2 ps reset fan-out (buffers into 19, 17 and 14 loads)
                                                                                into the result select, then the same wire to
                                                                                the east edge
===================================== ================================ ======== ==================================================

The first path grew when the fill registers moved to their pins: the ALU
result now crosses the tile to the east and west edges in E. A copy of the
result register per edge, or the fill data taken from ``w_alu_result`` one
cycle later, would shorten it, if the mailbox timing allows.

Not run
-------

The clock tree, timing repair after it, hold repair, routing and extraction
are not part of this pass, so the port budgets, skew and insertion at the
port registers are unchecked. The shift mode was not timed in the flow, whose
constraints hold ``scan_en`` at 0. The drop is an estimate at the slow corner
with an assumed activity.

The picture ``pec_tile_place.png`` was drawn by ``make picture-tile`` from
the placed DEF, with the register file highlighted.
