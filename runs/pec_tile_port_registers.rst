Tile placement: output registers at their pins
===============================================

The first placement of the tile on its synthesized netlist missed setup at the
slow corner by 56 ps, and every failing endpoint was an output port. The
netlist was made by the project's synthesis script from the RTL then in the
working tree (14,512 cells, 4,466 flops, 2,468 um2, four threads), and the
floorplan, pins, grid and scan were as described in the tile layout document,
but for the steps that this record introduces. Timing is with ideal clocks,
the functional constraints and estimated wires after detailed placement.

Diagnosis
---------

The ten worst endpoints were mailbox fills and flags, whose budget from the
clock to the pin is 100 ps (an output delay of 1,105 ps)::

    Startpoint: g_fill_out[3].data[22]$_SDFF_PP0_
    Endpoint: mb_w_out_data[22] (output port clocked by clk)
         2    9.1   98.9   99.0   99.0 v g_fill_out[3].data[22]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         1    0.6   32.4   18.8  117.8 ^ _24391_/Y (INVx1_ASAP7_75t_SL)
         1    8.6   50.6   36.8  154.6 ^ output529/Y (BUFx2_ASAP7_75t_SL)
                                 -55.9   slack (VIOLATED)

The fill registers of the west mailbox were spread from x = 1.2 to 55.7 um,
because each also feeds logic in the middle of the tile (a sender counts its
own pending fill), and the placer weighed the pin no more than those loads.
The register then drove 9 fF of wire.

Fix
---

After global placement, the register behind each output port, and any
inverter or buffer between it and the pin, is moved to the pin, and detailed
placement legalizes it there. Its other loads have a whole cycle.

The first try made things worse (-70.7 ps). The chains had been stitched by
location after the first global placement, before the move, so a moved
register's output now also drove the scan input of a flop across the tile::

         2   15.7  203.1  135.7  135.7 ^ g_fill_out[2].data[9]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    - _04092_ ( _24331_ A ) ( g_fill_out\[2\].data\[9\]$_SDFF_PP0_ QN ) ( g_fill_out\[1\].data\[9\]$_SDFF_PP0_ SI )

The stitch was moved after the register move, at the end of the final global
placement, with the scan pins placed at the feet of their stripes since they
connect to nothing before it. That left 8 ps, all of it in cells: 72 ps from
the clock to the output of an SDFHx1 in LVT at 3 fF, 18 ps in the inverter
and 23 ps in the port buffer, against 105 ps.

The port registers then take the fastest scan flop. From the slow Liberty, at
10 ps of clock slew and 2.88 fF, the falling output delay is 69.6 ps for
SDFHx1 in LVT, 52.8 ps for SDFHx4 in LVT, 54.7 ps for SDFHx1 in SLVT and
41.5 ps for SDFHx4 in SLVT. ``PORT_REGISTER_CELL`` is set to SDFHx4 in SLVT.
The 160 or so registers concerned raise the SLVT share from 4.3% to 5.8% of
the cells, within the 25% allowed.

Results
-------

================================== ========= ========== ========= ============ ==========
Run                                WNS (ps)  TNS (ps)   Hold (ps) GR overflow  Cells (um2)
================================== ========= ========== ========= ============ ==========
first placement                    -55.9     -449.0     -0.1      1            2,916.7
registers at pins, stitch before   -70.7     -1,834.4   -0.3      0            2,917.0
registers at pins, stitch after    -7.9      -17.2      -2.2      0            2,911.6
and SDFHx4 in SLVT at the ports    +26.1     0.0        -2.2      1            2,929.1
================================== ========= ========== ========= ============ ==========

Hold is the worst at the fast corner before the clock tree and hold repair.
The global-route overflow is what remained on gcell edges at the end of a
global route of the placed tile, whose first pass had 500 to 750 tracks over
and which is not part of this pass of the flow. The cell area excludes taps.

The worst paths of the last run are still the mailbox outputs (+26.1 ps from
``g_mailbox[1].u_mailbox.full[0]`` to ``mb_e_full[0]``), then the
multiplier in E (+35.6 ps from ``e_thread_select[1]`` to ``w_product[26]``).

Not checked: the clock tree, which moves the port registers' clock arrival
and so their budget, and routed parasitics.
