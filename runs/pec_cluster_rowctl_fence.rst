Cluster placement: row controllers fenced beside their SRAMs
============================================================

The first placement of the cluster held each row controller, all of its cells,
in the band between its kernel SRAM and tile column 0 (8 um plus halos, 84 um
tall). It missed setup at the slow corner by 96 ps, all of it inside row
controller 1. The netlist was a synthesis of the RTL then in the working tree,
made outside the project's synthesis script (12,982 cells, 4,073 flops), and
the tile was the view of the tile then placed (73.818 x 65.340 um). All three
runs below used that netlist and view, and the same scripts but for the fence.

Diagnosis
---------

The worst paths ran from the row controller's phase register to its source
register, through long, heavily buffered nets::

    u_rowctl1.bc_bundle[9]$_SDFF_PP0_/D    1156.73  1252.84  -96.11 (VIOLATED)
    u_rowctl1.bc_bundle[25]$_SDFF_PP0_/D   1137.85  1232.89  -95.04 (VIOLATED)
    u_rowctl1.left_q[4]$_SDFFE_PP0P_/D     1150.46  1172.04  -21.58 (VIOLATED)
         1   21.4  339.2  181.8 1031.2 ^ _22287_/Y (AO32x1_ASAP7_75t_R)

The fence kept the index table (400 of the controller's 616 cells) beside the
SRAM, 100 um and more from the front end and the APB slave that write it. Being
exclusive, the two bands also closed the west strip to every other cell, so the
buses from the south strip to row controller 1 were buffered up the channel
between columns 0 and 1, where 3,009 repair buffers stood. Of them, 963 lay on
nets of ``u_rowctl1``.

Fix
---

The row controllers are not fenced. Left free, their source registers
(``bc_bundle``) settle beside their SRAM's read pins (row 0 at 28.9, 43.0 um,
row 1 at 21.9, 119.7 um) and the index tables move to the south strip
(69.5, 11.5 and 69.6, 24.0 um), next to their writers. The band stays in the
floorplan, sized for the address and source registers. A fence twice as wide
was also tried.

========================== =========== ========== ========== ==========
Run                        Setup WNS   Setup TNS  Buffers    Cell area
                           (ps)        (ps)                  (um2)
========================== =========== ========== ========== ==========
fenced, 10.2 um band       -96.1       -1,284.8   14,050     3,858
fenced, 12.9 um band       +55.9       0          14,042     4,046
not fenced                 +120.4      0          7,616      3,106
========================== =========== ========== ========== ==========

Figures are after detailed placement, at the slow corner, with ideal clocks,
placement parasitics, the constraints' derates and 40 ps of uncertainty. Cell
area counts the top's own cells without taps. Hold was not compared, because
the hold report of these runs was not yet sorted by slack, and the tile view
that they used has since been replaced. No clock tree, routing or extraction
was run.
