Runs
====

Each row is a run that decided something. Its record is the ``.rst`` file
named in the last column. WNS and TNS are setup at SS with 40 ps of
uncertainty and 5% derates. Hold is the worst hold slack at FF before hold
repair unless the record says otherwise. Overflow is that of global
placement or, where the record says so, global routing. Area is the cell
area of the level's own cells. Figures from placement have ideal clocks, so
they are estimates. Runs before the SRAM views were scaled (SRAM views at SS
and FF) timed the SRAMs on the kit's typical view with a 10% derate.

``signoff.csv`` is written by the sign-off command's ``--record`` option
from a whole run of each level (the tile's on the files of baa30cc and again
on those of 266999e with the same figures, the cluster's on the files of
266999e, release 1.3; ``pec_tile_900`` and ``pec_cluster_900`` on the files
of a281a25, release 1.4, and the clusters of both grades again on the files
of 1523215, release 1.5), and later runs compare their main figures with
it.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - pec_tile
     - 2 threads, RTL 07bc87c
     - synthesis
     - -17
     - -128
     - n/a
     - n/a
     - n/a
     - 1,916
     - pec_tile_trial_synthesis
   * - pec_tile
     - 3 threads, RTL 07bc87c
     - synthesis
     - -13
     - -135
     - n/a
     - n/a
     - n/a
     - 2,194
     - pec_tile_trial_synthesis
   * - pec_tile
     - 4 threads, RTL 07bc87c
     - synthesis
     - -14
     - -141
     - n/a
     - n/a
     - n/a
     - 2,468
     - pec_tile_trial_synthesis
   * - pec_tile
     - 5 threads, RTL 07bc87c
     - synthesis
     - -14
     - -89
     - n/a
     - n/a
     - n/a
     - 2,750
     - pec_tile_trial_synthesis
   * - pec_tile
     - 5 threads, RTL ced177e
     - synthesis
     - -21
     - -191
     - n/a
     - n/a
     - n/a
     - 2,775
     - pec_tile_trial_synthesis
   * - pec_cluster
     - own logic, RTL ced177e
     - synthesis
     - +3
     - -95
     - n/a
     - n/a
     - n/a
     - 2,016
     - pec_tile_trial_synthesis
   * - pec_tile
     - first placement, 4 threads
     - detailed placement
     - -55.9
     - -449.0
     - -0.1
     - 1
     - not run
     - 2,916.7
     - pec_tile_port_registers
   * - pec_tile
     - output registers at their pins, chains stitched before the move
     - detailed placement
     - -70.7
     - -1,834.4
     - -0.3
     - 0
     - not run
     - 2,917.0
     - pec_tile_port_registers
   * - pec_tile
     - chains stitched after the move
     - detailed placement
     - -7.9
     - -17.2
     - -2.2
     - 0
     - not run
     - 2,911.6
     - pec_tile_port_registers
   * - pec_tile
     - port registers as SLVT scan flops
     - detailed placement
     - +26.1
     - 0
     - -2.2
     - 1
     - not run
     - 2,929.1
     - pec_tile_port_registers
   * - pec_tile
     - register-file fence (rejected)
     - detailed placement
     - +27.4
     - 0
     - -2.0
     - 73
     - not run
     - 2,937.4
     - pec_tile_regfile_fence
   * - pec_tile
     - grid straps 5.4 and 10.8 um
     - detailed placement
     - +33.0
     - 0
     - -1.3
     - 0
     - not run
     - 2,940.5
     - pec_tile_power_grid
   * - pec_tile
     - grid straps 2.7 and 5.4 um
     - detailed placement
     - +27.1
     - 0
     - -1.5
     - 1
     - not run
     - 2,940.5
     - pec_tile_power_grid
   * - pec_tile
     - 5 threads, 14 chains, 78 x 70 um core
     - detailed placement
     - +28.0
     - 0
     - -2.0
     - 0
     - not run
     - 3,267.1
     - pec_tile_place
   * - pec_cluster
     - row controllers fenced, 10.2 um band
     - placement
     - -96.1
     - -1,284.8
     - not compared
     - 0.088
     - not run
     - 3,858
     - pec_cluster_rowctl_fence
   * - pec_cluster
     - row controllers fenced, 12.9 um band
     - placement
     - +55.9
     - 0
     - not compared
     - 0.088
     - not run
     - 4,046
     - pec_cluster_rowctl_fence
   * - pec_cluster
     - row controllers not fenced
     - placement
     - +120.4
     - 0
     - not compared
     - 0.089
     - not run
     - 3,106
     - pec_cluster_rowctl_fence
   * - pec_cluster
     - stall bound, both stall_q copies at the centre
     - placement
     - -97.3 (bounds)
     - -375.7 (bounds)
     - n/a
     - n/a
     - not run
     - n/a
     - pec_cluster_place
   * - pec_cluster
     - stall bound, row 0's copy in its band
     - placement
     - +86.3
     - 0
     - +24.1
     - 0.081
     - not run
     - 3,200
     - pec_cluster_place
   * - pec_cluster
     - tile 79.7 x 72.1 um, 14 chains per tile
     - placement
     - +113.3
     - 0
     - +3.9
     - 0.088
     - not run
     - 3,214
     - pec_cluster_place
   * - pec_tile
     - first routed, repair margins 10 ps
     - detailed route
     - +32.8
     - 0
     - +6.7 (after repair)
     - 0 (global route)
     - 0 (router)
     - not kept
     - pec_tile_route
   * - pec_tile
     - first whole sign-off, margins lost and a port buffer removed
     - GDS, sign-off
     - +33.1
     - 0
     - +4.5 (after repair)
     - 0 (global route)
     - 0
     - 3,775
     - pec_tile_route
   * - pec_tile
     - hold margin 15 ps, no scan-input patch
     - GDS
     - +0.5 (flow)
     - 0
     - +4.0 (flow)
     - 0 (global route)
     - not run
     - 3,690
     - pec_tile_scan_hold
   * - pec_tile
     - margin 10 ps and scan-input hold buffers
     - GDS, whole sign-off
     - +31.3
     - 0
     - +9.0 (after repair)
     - 0 (global route)
     - 0
     - 3,583
     - pec_tile_signoff
   * - pec_cluster
     - routed on the tiles' routed views, first whole sign-off
     - GDS, whole sign-off
     - not run (constraints stopped)
     - not run
     - not run
     - 4 tracks over the adjusted capacity, none short (global route)
     - 0
     - 3,368
     - pec_cluster_signoff
   * - pec_cluster
     - chain 112 left out of the compute clock's scan delays
     - GDS, whole sign-off
     - +134.8
     - 0
     - +8.8 (after repair)
     - 4 tracks over the adjusted capacity, none short (global route)
     - 0
     - 3,368
     - pec_cluster_signoff
   * - pec_cluster
     - 984a68f layout timed with the scaled SRAM views
     - sign-off slack only
     - +72.5
     - 0
     - +8.8 (after repair)
     - n/a
     - not run
     - 3,368
     - pec_cluster_sram_corners
   * - pec_cluster
     - rebuilt from synthesis with the scaled SRAM views
     - GDS, sign-off slack and electrical
     - +159.9
     - 0
     - +8.9 (after repair)
     - not read
     - not run
     - not read
     - pec_cluster_sram_corners
   * - pec_cluster
     - port nets left untouched by repair (4a8f2b2)
     - GDS, sign-off slack, electrical, clocks, sdc
     - +81.6
     - 0
     - +8.5 (after repair)
     - not read
     - not run
     - not read
     - pec_cluster_sram_corners
   * - pec_cluster
     - flat timing of every endpoint across the hierarchy, 984a68f layout
     - own checks at SS and FF
     - +71.3 (tiles), +141.5 (top)
     - 0
     - +8.8 (top), +9.0 (tiles)
     - n/a
     - n/a
     - n/a
     - pec_cluster_flat_timing
   * - pec_cluster
     - played cycles in the model, two planted bench faults, survivors
     - bench and mutants at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - pec_bench_faults
   * - pec_tile
     - release 1.0, clean clone of dd333c1
     - GDS, whole sign-off, release bars
     - +31.3
     - 0
     - +9.0 (after repair)
     - 0 (global route)
     - 0
     - 3,583
     - release_1_0
   * - pec_cluster
     - release 1.0, clean clone of dd333c1
     - GDS, whole sign-off, release bars, own checks, views
     - +81.6
     - 0
     - +8.5 (after repair)
     - not read
     - 0
     - 3,144
     - release_1_0
   * - pec_cluster
     - release 1.0, flat across the hierarchy
     - own checks at SS and FF
     - +71.3
     - 0
     - +8.1
     - n/a
     - n/a
     - n/a
     - pec_cluster_analyses
   * - pec_cluster
     - spare groups on the register nearest each centre, hold repaired on global routes
     - GDS, sign-off slack, electrical, clocks, sdc
     - +37.9
     - 0
     - +8.7 (after repair)
     - 0 (global route)
     - 0
     - 3,304
     - release_1_1
   * - pec_cluster
     - the same global placement without spares
     - GDS, flow's final report
     - +10.0 (flow)
     - 0
     - +5.3 (flow)
     - 0 (global route)
     - 0
     - 3,329
     - release_1_1
   * - pec_cluster
     - spare groups in the emptiest room, hold repaired on routed wires after the tree is evened out
     - GDS, sign-off slack, electrical, clocks, sdc
     - +123.5
     - 0
     - +9.9 (after repair)
     - 0 (global route)
     - 0
     - 3,303
     - release_1_1
   * - pec_tile
     - release 1.1, 40 spare groups, clean clone of fdec6cf
     - GDS, whole sign-off, release bars
     - +26.0
     - 0
     - +9.3 (after repair)
     - 0 (global route)
     - 0
     - 3,664
     - release_1_1
   * - pec_cluster
     - release 1.1, 36 spare groups, clean clone of fdec6cf
     - GDS, whole sign-off, release bars, own checks, views
     - +123.5
     - 0
     - +9.9 (after repair)
     - 0 (global route)
     - 0
     - 3,303
     - release_1_1
   * - pec_cluster
     - release 1.1, flat across the hierarchy, functional and shift modes
     - own checks at SS and FF
     - +39.7
     - 0
     - +6.6
     - n/a
     - n/a
     - n/a
     - release_1_1
   * - pec_cluster_eco
     - release 1.2, revision 2 in metal on 1.1's routed cluster: 11 spares, 30 nets rerouted on M1 to M3
     - whole ECO sign-off with --record
     - +121.9
     - 0
     - +9.9 (FF)
     - n/a
     - 0
     - 3,303
     - release_1_2
   * - pec_cluster_eco
     - release 1.2, flat across the hierarchy, functional and shift modes
     - own checks at SS and FF
     - +39.7
     - 0
     - +6.8
     - n/a
     - n/a
     - n/a
     - release_1_2
   * - pec_tile
     - release 1.3 trial, spare flip-flops' clocks tied
     - whole sign-off, --record
     - +30.0
     - 0
     - +7.5 (FF)
     - n/a
     - 0
     - 3,622
     - release_1_3
   * - pec_tile
     - release 1.3 trial, leaf buffers over the port registers sized up
     - slack and power at sign-off
     - +28.1
     - 0
     - +6.9 (FF)
     - n/a
     - n/a
     - n/a
     - release_1_3
   * - pec_tile
     - release 1.3 trial, output port buffers x4
     - slack and power at sign-off
     - +28.1
     - 0
     - +8.4 (FF)
     - n/a
     - n/a
     - n/a
     - release_1_3
   * - pec_cluster
     - release 1.3 trial, first tile clock tree, six root delay buffers
     - slack and power at sign-off, own clock arrival
     - +87.8
     - 0
     - +8.1 (FF)
     - n/a
     - n/a
     - n/a
     - release_1_3
   * - pec_cluster
     - release 1.3 trial, SRAM taps tried on the estimate
     - whole sign-off, failed slew at a tied tile input
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - release_1_3
   * - pec_cluster
     - release 1.3 trial, tied edge buffers x8
     - whole sign-off, failed the power goal (60.396 mW)
     - +117.0
     - 0
     - +8.9 (FF)
     - n/a
     - 0
     - 3,106
     - release_1_3
   * - pec_cluster
     - release 1.3 first build (baa30cc), leaf clusters bounded
     - whole sign-off, --record, own checks
     - +173.4
     - 0
     - +8.9 (FF)
     - 0 (global route)
     - 0
     - 3,147
     - release_1_3
   * - pec_cluster
     - release 1.3 first build, flat across the hierarchy, functional and shift modes
     - own checks at SS and FF
     - +67.4
     - 0
     - +8.9
     - n/a
     - n/a
     - n/a
     - release_1_3
   * - pec_cluster
     - release 1.3 second build, pins from 1.2's map, spares refined, RVT flops, tile tree as before
     - flow's final report; power-only sign-off run (top's own 5.453 mW)
     - +99.4
     - 0
     - +10.3 (FF, after repair)
     - n/a
     - 0
     - n/a
     - release_1_3
   * - pec_cluster
     - release 1.3 second build, tile tree sized to its loads
     - whole sign-off, --record, own checks (top's own 5.416 mW; skew 61.8 ps at SS)
     - +99.4
     - 0
     - +10.2 (FF)
     - n/a
     - 0
     - 3,093.6
     - release_1_3
   * - pec_cluster
     - release 1.3 (266999e), register tree evened on the routed wires
     - whole sign-off, --record, own checks (top's own 5.348 mW; skew 35.4 ps at SS)
     - +81.5
     - 0
     - +10.1 (FF)
     - n/a
     - 0
     - 3,080.9
     - release_1_3
   * - pec_cluster
     - release 1.3 (266999e), flat across the hierarchy, functional and shift modes
     - own checks at SS and FF
     - +67.3
     - 0
     - +9.2
     - n/a
     - n/a
     - n/a
     - release_1_3
   * - pec_tile
     - release 1.3 (266999e) timed at 1,111 ps
     - diagnosis at SS
     - -71.6
     - n/a
     - +7.5
     - n/a
     - n/a
     - 3,621.9
     - release_1_4
   * - pec_cluster
     - release 1.3 (266999e) timed at 1,111 ps, flat
     - diagnosis at SS
     - -71.7
     - n/a
     - +9.2
     - n/a
     - n/a
     - n/a
     - release_1_4
   * - pec_tile_900
     - 1,111 ps map, gated port hooks
     - sign-off
     - +27.1
     - 0
     - +8.7
     - n/a
     - 0
     - 3,702.5
     - release_1_4
   * - pec_tile_900
     - 1,250 ps map, port hooks (a281a25)
     - sign-off
     - +28.8
     - 0
     - +9.0
     - n/a
     - 0
     - 3,528.2
     - release_1_4
   * - pec_cluster_900
     - release 1.4 (a281a25)
     - sign-off
     - +74.3
     - 0
     - +1.9 (FF)
     - n/a
     - 0
     - 3,145.5
     - release_1_4
   * - pec_cluster_900
     - release 1.4 (a281a25), flat across the hierarchy, functional and shift modes
     - own checks at SS and FF
     - +44.7
     - 0
     - +1.9
     - n/a
     - n/a
     - n/a
     - release_1_4
   * - pec_cluster
     - release 1.5 (1523215), the top respun with the mended APB crossing
     - sign-off
     - +156.4
     - 0
     - +9.8 (FF)
     - n/a
     - 0
     - 3,059.7
     - release_1_5
   * - pec_cluster
     - release 1.5 (1523215), flat across the hierarchy, functional and shift modes
     - own checks at SS and FF
     - +67.3
     - 0
     - +9.2
     - n/a
     - n/a
     - n/a
     - release_1_5
   * - pec_cluster_900
     - release 1.5 (1523215), the top respun with the mended APB crossing
     - sign-off
     - +89.9
     - 0
     - +9.8 (FF)
     - n/a
     - 0
     - 3,023.7
     - release_1_5
   * - pec_cluster_900
     - release 1.5 (1523215), flat across the hierarchy, functional and shift modes
     - own checks at SS and FF
     - +44.7
     - 0
     - +9.0
     - n/a
     - n/a
     - n/a
     - release_1_5
