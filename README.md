# Beaufort-PEC

Beaufort-PEC is the eight-PE SIMD/MIMD processing cluster of an image and
graphics processor, on ASAP7 at 800 MHz, with a 900 MHz speed grade on the
same outlines, pins and abstract from release 1.4. Each processing element is a
four-stage, dual-issue pipeline (a 32-bit ALU slot and a pipelined 16x16
multiply-accumulate slot) that interleaves five threads and talks to its four
neighbours through blocking mailboxes. One PE tile, `pec_tile`, is hardened and
placed eight times, in two rows of four, under the cluster top `pec_cluster`,
which holds the row controllers with their 256x128 kernel SRAMs, four column
controllers with their 256x64 column memories, the broadcast repeaters, the
group stall, a front end on two 128-bit network links and an APB slave. In SIMD
mode a row plays kernels broadcast from its kernel SRAM, and the cluster
sustains eight multiply-accumulates per cycle.

![Routed cluster](runs/pec_cluster_route.png)

## Releases

| Release | Commit | What it holds | `pec_tile` | `pec_cluster` |
| --- | --- | --- | --- | --- |
| 1.0 | dd333c1 | RTL frozen at 5115b6d, SRAM views scaled for SS and FF, the locked outlines | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 30 passed |
| 1.1 | fdec6cf | the RTL and outlines of 1.0, spare cells in the base layers of both levels, the cluster's hold repaired on routed wires | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 30 passed |
| 1.2 | dc4c96c | 1.1's tile and base, with revision 2 of the APB slave made in metal alone on 1.1's routed cluster: 11 spare gates, 30 nets rerouted, no cell added, moved or resized (interface, Revisions) | SIGNOFF PASS, 27 passed (tile unchanged) | base SIGNOFF PASS, 30 passed; ECO SIGNOFF PASS, 31 passed |
| 1.3 | 266999e | revision 2 in the RTL with the locked testbench; both levels respun on the locked outlines: spare flip-flops' clocks tied, the tiles on a clock tree of their own, hold repaired on a 5 ps margin, the top's scan flops RVT where setup allows, 1.2's pin places kept | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 30 passed |
| 1.4 | a281a25 | the 800 MHz grade as 1.3 (the same layouts), and a 900 MHz grade (`pec_tile_900`, `pec_cluster_900`) from the same RTL and testbench on the same outlines and abstract: its own constraints and build, the tile mapped for 1,250 ps and closed at 1,111 ps, its output port registers hooked ahead of the mean | 800 MHz and 900 MHz: SIGNOFF PASS, 27 passed each | 800 MHz and 900 MHz: SIGNOFF PASS, 30 passed each |
| 1.5 | 1523215 | the APB crossing mended under either reset (no request from before a reset is served, no asynchronously asserting reset steers a register that it does not clear), the top of both grades laid out again, the hand-off constraints written at SS and at FF; the tiles as 1.4 | 800 MHz and 900 MHz: SIGNOFF PASS, 28 passed each | 800 MHz and 900 MHz: SIGNOFF PASS, 30 passed each |

| Figure | 1.0 | 1.1 | 1.2 | 1.3 | 1.4, 800 MHz | 1.4, 900 MHz | 1.5, 800 MHz | 1.5, 900 MHz |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| tile setup at SS, hold at FF | +31.3 ps, +9.0 ps | +26.0 ps, +9.3 ps | as 1.1 | +30.0 ps, +7.5 ps | as 1.3 | +28.8 ps, +9.0 ps | as 1.4 | as 1.4 |
| cluster setup at SS, hold at FF | +81.6 ps, +8.5 ps | +123.5 ps, +9.9 ps | +121.9 ps, +9.9 ps | +81.5 ps, +10.1 ps | as 1.3 | +74.3 ps, +1.9 ps | +156.4 ps, +9.8 ps | +89.9 ps, +9.8 ps |
| flat over every endpoint: setup at SS, hold at FF | +71.3 ps, +8.1 ps | +39.7 ps, +6.6 ps | +39.7 ps, +6.8 ps | +67.3 ps, +9.2 ps | as 1.3 | +44.7 ps, +1.9 ps | +67.3 ps, +9.2 ps | +44.7 ps, +9.0 ps |
| power (TT, workload), tile and cluster | 3.09 mW, 60.4 mW | 3.20 mW, 61.3 mW | 3.20 mW, 61.3 mW | 3.07 mW, 60.1 mW | as 1.3 | 3.39 mW, 67.2 mW | 3.07 mW, 60.0 mW | 3.39 mW, 67.0 mW |
| top's own power (cluster less tiles and SRAMs) | 5.45 mW | 5.53 mW | 5.53 mW | 5.35 mW | as 1.3 | 5.97 mW | 5.31 mW | 5.83 mW |
| top's hold buffers, count and area | 3,214, 259.3 um2 | 5,345, 427.6 um2 | as 1.1 | 2,020, 159.8 um2 | as 1.3 | 1,586, 126.4 um2 | 1,971, 155.5 um2 | 1,688, 134.1 um2 |
| flat register skew at SS and FF | 41.6 ps, 27.3 ps | 57.9 ps, 61.6 ps | as 1.1 | 35.4 ps, 29.2 ps | as 1.3 | 49.0 ps, 34.3 ps | 44.8 ps, 26.3 ps | 61.3 ps, 53.2 ps |
| neighbouring tiles' clock pins at SS and FF | | 16.0 ps, 34.9 ps | as 1.1 | 3.5 ps, 2.4 ps | as 1.3 | 1.8 ps, 1.1 ps | 1.0 ps, 0.7 ps | 3.4 ps, 2.7 ps |
| placed cells, tile and top | 21,496 and 23,022 | 22,416 and 25,111 | as 1.1 | 21,826 and 21,890 | as 1.3 | 20,689 and 21,926 | 21,826 and 21,924 | 20,689 and 21,153 |
| spare groups, tile and top | none | 40 and 36 | 40 and 36, 11 gates of 5 top groups used | 40 and 36, flip-flops' clocks tied; worst register 10.9 and 19.1 um away | as 1.3 | 40 and 36, flip-flops' clocks tied; worst register 10.6 and 19.5 um away | 40 and 36, flip-flops' clocks tied; worst register 10.9 and 20.8 um away | 40 and 36, flip-flops' clocks tied; worst register 10.6 and 19.2 um away |
| APB slave | revision 1 | revision 1 | revision 2 | revision 2 | revision 2 | revision 2 | revision 2, crossing mended under either reset | revision 2, crossing mended under either reset |

A release is built from its commit alone. In a clean clone with an empty
`build/`, check out the commit and run `make signoff` (with
`SIGNOFF_FLAGS=--release` for the release bars), then `make views`. Release
1.0 is built that way from dd333c1, as its record (`runs/release_1_0.rst`)
shows, release 1.1 from fdec6cf, release 1.2 from dc4c96c, release 1.3
from 266999e, release 1.4 from a281a25 and release 1.5 from 1523215, whose
`make signoff` and `make views` build both speed grades. The commits of 1.0 and 1.1 build revision 1 and their own
views. The commit of 1.2 also builds the metal-only change on 1.1's routed
cluster, signs it off, and writes the cluster's views from it.

## Release 1.5

Release 1.5 is commit 1523215. It mends the top's APB slave and its
handshake under either reset, in both grades, and writes the hand-off
constraints at each corner. The tiles' RTL and layouts are release 1.4's.
The top of each grade was laid out again from the mended RTL by the
unchanged flow. The release record is `runs/release_1_5.rst`, with the
faults, the reset paths before and after, and the figures of both grades.

- A short `rst_n` pulse during an APB index write let the compute half of
  the handshake serve the request again after its reset, into the cleared
  table. After a reset, each half now starts from the level that the other
  half's line holds in reset: the compute half serves a request only after
  seeing it low, and the acknowledge that crosses is set at once by the
  reset. The locked testbench's new case fails on release 1.4's RTL (three
  `resets` runs, 12 errors each) and passes at RTL and on the netlists of
  both grades. The planted fault `apb_reset_replay` must fail it.
- An asynchronously asserting reset reached, through logic, the index
  tables' clock-gate enables and `err_q` (through `fire`) and the APB
  response registers, none of which it clears. `fire` is now made of
  registers, the compute reset reaches the `pclk` side through a register,
  and the request fields and read data have no reset. `make reset-paths`
  finds 41 such endpoints in release 1.4's RTL and none now, and runs in CI.
- `make views` writes `pec_cluster_{func,shift}_{SS,FF}.sdc`, each resolved
  from its own corner's clock arrivals and read back at that corner. The
  single SS file of 1.4 overstated input hold at FF by 149.1 ps on the
  links and 24.4 ps on the APB ports.
- The specification and interface description state the programming rules
  that the stall and stream mechanisms need (rules 4, 6 and 8 widened, rules
  9 to 11 new), which rules the reference model checks, when the first APB
  access after `presetn` may start, and behaviour they left open (unnamed
  response bits, ignored payload bits, register bits, wait states). The RTL
  already did what they now state.

| Level | Run | Verdict |
| --- | --- | --- |
| `pec_tile`, `pec_tile_900` | `signoff run signoff/NAME.toml` on the files of 1523215 | SIGNOFF PASS, 28 passed each, record compared: release 1.4's figures |
| `pec_cluster` | `signoff run signoff/pec_cluster.toml --record` | SIGNOFF PASS, 30 passed: 59.963 mW, setup +156.4 ps, hold +9.8 ps, faults 4 of 4 |
| `pec_cluster_900` | `signoff run signoff/pec_cluster_900.toml --record` | SIGNOFF PASS, 30 passed: 67.032 mW, setup +89.9 ps, hold +9.8 ps, faults 4 of 4 |
| both grades | own checks (`make checks`, `make checks GRADE=900`) | every check passed in both grades |
| views | `make views`, `make views-fails` | every view of both grades written and read back at its corner; both cluster abstracts are release 1.2's file; each damaged view stopped its read-back |

In a clean clone of 1523215 with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--release` and `make views` (87 min 51 s together) gave
SIGNOFF PASS at all four levels (27, 30, 27 and 30 passed, the record
compared at each), every own check of both grades passed, and both cluster
abstracts equal release 1.2's. The four routed DEFs equal the working
checkout's. CI on the same commit passed (18 of 18, 13 min 14 s). `signoff
lock` passes, and `signoff/pending` is empty. The commits after 1523215 add
only documents, run records and the pictures.

The top's mean insertion is now 391.6, 288.1 and 228.9 ps at SS, TT and FF
at 800 MHz and 404.3, 297.5 and 236.5 ps at 900 MHz, within 15 ps of release
1.2's in both grades, which release 1.4's 900 MHz grade was not at SS. The
scripts of release 1.2's metal-only change stay in the tree, outside `make
signoff` and CI, and run at dc4c96c, whose `eco/` holds that change's
patches and checksums.

## Release 1.4

Release 1.4 is commit a281a25. It adds a 900 MHz speed grade of the cluster
(`clk` at 1,111 ps) beside the 800 MHz grade, from the same RTL and locked
testbench, on the same outlines and with the same cluster abstract, so that a
chip can take either grade in one floorplan (specification, Speed grades).
The 800 MHz grade is the default build and is release 1.3's layouts, byte for
byte. Each grade has its own constraints (written from shared templates by
`scripts/grades.py`), flow settings, sign-off configurations and build folder
(`build`, `build/900`). The release record is `runs/release_1_4.rst`, with the
diagnosis of 1.3 at 1,111 ps, the changes and their causes, and the power,
hold-buffer, clock and SRAM tables of both grades.

| Level | Run on the files of a281a25 | Verdict |
| --- | --- | --- |
| `pec_tile_900` | `signoff run signoff/pec_tile_900.toml --record` | SIGNOFF PASS, 27 passed: 3.394 mW, setup +28.8 ps, hold +9.0 ps |
| `pec_cluster_900` | `signoff run signoff/pec_cluster_900.toml --record` | SIGNOFF PASS, 30 passed: 67.188 mW, setup +74.3 ps, hold +1.9 ps, faults 3 of 3 |
| `pec_tile`, `pec_cluster` | release 1.3's layouts and record | as release 1.3 |
| both grades | own checks (`make checks`, `make checks GRADE=900`) | every check passed in both grades |
| views | `make views` | every view of both grades written and read back; both cluster abstracts are release 1.2's file |

In a clean clone of a281a25 with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--release` (88 min 43 s) gave SIGNOFF PASS for `pec_tile` and
`pec_tile_900` (27 passed each, record 15 of 15) and for `pec_cluster` and
`pec_cluster_900` (30 passed each, record 16 of 16), every own check of both
grades passed, and `make views` wrote and read back every view of both
grades and found both cluster abstracts equal to 1.2's. CI on the same commit
passed (17 of 17, 17 min 52 s, run beside the release build). `signoff lock`
passes, and `signoff/pending` is empty. The commits after a281a25 add only
documents, run records and the picture.

What changed, each at its cause:

- Before any change, release 1.3's layouts were timed at 1,111 ps (`make
  grade-diagnosis`, `runs/diagnosis_1_3_at_1111.txt`): 25 tile endpoints
  and 301 flat fail setup at SS, none by over 100 ps, led by the MAC
  write-back (-71.6 ps), the reset spread into the eastern tiles (-53.3 ps
  flat) and `net_out_ready` into a link clock gate (-22.7 ps).
- The tile is mapped for 1,250 ps in both grades and closed at 1,111 ps by
  placement and repair; mapped for 1,111 ps it drew 3.4956 mW, over the
  3.49 mW goal.
- In the 900 MHz tile the output port registers, or the clock gates above
  them, are hooked up the tree where they would be clocked after the mean
  that their budgets count from. At 800 MHz this lost 2.5 ps, so that grade
  keeps its tree.
- Repaired against 1,111 ps, the top builds the reset's spread of SLVT
  buffers and inverters, 324 ps from the synchronizer to the farthest tile
  against 500 ps in 1.3, with no exception.
- The tile's die comes from the locked outline in both grades, and the link
  output registers are held within 5% of the period of the registers' mean
  (design review, rows G1 and G2). No RTL changed.

Against the targets of the 900 MHz grade:

| Target | Result |
| --- | --- |
| setup at SS and hold at SS and FF, both modes, both levels | tile +28.8 and +9.0 ps, cluster +74.3 and +1.9 ps (sign-off); flat +44.7 ps setup, +1.9 ps hold; shift mode flat +971.7 ps setup, +1.9 ps hold |
| stall in two cycles, issue loop in one, flat, SS and FF | stall +258.2 ps setup, +25.7 ps hold; issue loop +312.4 ps setup, +98.3 ps hold |
| skew within 100 ps, insertion within 595 ps, the plan's clock items | 49.0 and 34.3 ps; 447.4 and 266.8 ps; neighbouring tiles 1.8 and 1.1 ps, `stall_q` 27.5 and 25.9 ps, link output registers 31.3 and 20.4 ps off the mean (window 55.6 ps), at SS and FF |
| power at TT: tile at most 3.49 mW, top's own at most 6.05 mW, cluster at most 68.1 mW | 3.3940, 5.9695 and 67.1884 mW; leakage 0.0378, 0.0146 and 1.0906 mW |
| SLVT at most 25% | tile 8.2%, top 2.0%, cluster 7.4% |
| SRAM paths on the scaled views | every path met, thinnest +18.8 ps FF hold into a column memory's write data |
| IR drop, chains, 8 MACs a cycle, network and APB budgets | passed in the 900 MHz sign-off runs and own checks |
| outlines, abstract, spares kept | outline goals pass; the abstract is release 1.2's file; register distance 10.55 um (tile) and 19.54 um (top) |
| top's mean insertion within 15 ps of 1.2's | **not met at SS**: 417.2, 306.2 and 243.2 ps at SS, TT and FF, 20.9, 11.6 and 6.7 ps later; the integration notes state it |

## Release 1.3

Release 1.3 is commit 266999e. It rebuilds both levels on the locked outlines
and carries revision 2 of the APB slave in the RTL (`rtl/pec_apb.sv` equals
1.2's patched copy) with the locked testbench, which passes on revision 2 at
both levels and fails on revision 1 (the cluster's planted fault
`apb_revision1`). The revision-2 patches, 1.1's checksums and the ECO's
configuration left `eco/`, `make signoff` and CI, and the ECO scripts stay for
the next change (specification, Metal-only changes). The release record is
`runs/release_1_3.rst`, with the power splits, the hold-buffer census and the
clock tables of 1.0, 1.2 and 1.3.

The release's first build, baa30cc, was signed off and built in a clean
clone, and missed three of its targets: the top's own power (5.558 mW), the
cluster's abstract (305 pins moved) and the top's spare distance (22.2 um).
The cluster was built again for them, with the tile unchanged, and 266999e
is that second build's record.

| Level | Run on the files of 266999e | Verdict |
| --- | --- | --- |
| `pec_tile` | `signoff run signoff/pec_tile.toml --record` | SIGNOFF PASS, 27 passed: 3.066 mW, setup +30.0 ps, hold +7.5 ps |
| `pec_cluster` | `signoff run signoff/pec_cluster.toml --record` | SIGNOFF PASS, 30 passed: 60.078 mW, setup +81.5 ps, hold +10.1 ps, faults 3 of 3 |
| both | own checks (`make checks`) | flat timing in both modes, clock arrival with the plan's items at SS and FF, Vt mix, floorplan, spares, power split, hold census, reset from all-X and scan shift all passed |
| views | `make views` | every view written and read back; the cluster's abstract is release 1.2's file (checksum compared) |

In a clean clone of 266999e with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--release` (49 min 32 s) gave SIGNOFF PASS for the tile (27
passed, record 15 of 15) and the cluster (30 passed, record 16 of 16), every
own check passed, and `make views` then wrote and read back every view and
found the cluster's abstract equal to 1.2's. Both levels' layouts in the
clone are the same files as in the working checkout (`6_final.def`). CI on
the same commit passed (12 of 12, 20 min 7 s, run beside the release build).
`signoff lock` passes in the working checkout, and `signoff/pending` is empty.
The commits after 266999e add only documents, run records and the picture.

What changed, each at its cause (`runs/release_1_3.rst`, Changes and Second
build):

- The spare flip-flops' clock pins are tied low with their groups' other
  inputs. As sinks of the tree they had cost the tile 0.11 mW, which is the
  tile's whole rise since 1.0. A fix that uses one moves its clock pin to a
  leaf net.
- The tiles' clock pins get a tree of their own, built alike on every branch
  and sized to its loads, and the register tree is held back at its root to
  meet them. The register tree alone is evened on the routed wires; the
  tile tree is `dont_touch`.
- The routed hold repair's margin is 5 ps, from 10 ps, the SRAM clocks are
  tapped where their pins come nearest the registers' mean, and the register
  tree's leaf clusters are bounded.
- The top's scan flops take the RVT cell where their paths keep 60 ps out
  and 30 ps in (4,117 of 4,119), for 0.106 mW of the registers' clock power.
- Every cluster pin is placed from a map of release 1.2's abstract.
- Spare groups may stand in fences, and the top's farthest-point groups are
  refined against the worst register.

Against the targets of the release:

| Target | Result |
| --- | --- |
| tile power at most 1.0's 3.0888 mW, spares kept | 3.0659 mW (sign-off goal) |
| cluster power at most 1.0's 60.3567 mW | 60.0781 mW (sign-off goal) |
| top's own power at most 1.0's 5.4529 mW | 5.3479 mW (own power split); the clock tree draws 1.539 mW against 1.0's 1.480, the registers 2.399 against 2.512 |
| top's hold buffers at most 1.0's 3,214 and 259.3 um2 | 2,020 and 159.8 um2 (own hold census) |
| neighbouring tiles within 30 ps, `stall_q` within 50 ps, SS and FF | 3.5 and 2.4 ps, 27.8 and 27.8 ps (own clock arrival) |
| link output registers at most 490 ps at SS, insertion at most 570 ps, skew within 100 ps | 402.9 ps; 424.0 and 256.2 ps; 35.4 and 29.2 ps |
| flat register skew aimed at 1.0's 41.6 ps (SS) and 27.3 ps (FF) | 35.4 ps at SS; 29.2 ps at FF, 1.9 ps over the aim (the first build: 39.3 and 24.5 ps) |
| top's mean insertion within 15 ps of 1.2's | 405.5, 299.0 and 238.6 ps at SS, TT and FF: 9.2, 4.4 and 2.1 ps later, given in the integration notes |
| tile setup at least 1.0's +31.3 ps | **missed**: +30.0 ps after three attempts |
| `net_in_ready` back to 1.0's +187.5 ps | +448.8 ps |
| other timing of 1.2 held | flat setup +67.3 ps (was +39.7), flat hold +9.2 ps (was +6.8), cluster hold +10.1 ps (was +9.9), issue loop and stall met flat; **lost**: cluster setup +81.5 ps (was +121.9), on the reset to a tile's `rst_n`, whose synchronizer the routed repair made 18 ps later; tile hold +7.5 ps (was +9.3), within its repair margin; thinnest SRAM path +10.1 ps FF hold (1.1: +14.9), since the routed hold repair now works to a 5 ps margin |
| outlines, abstract and spares kept | outline goals pass; the abstract is 1.2's file; register distance to a spare group 10.9 um in the tile (1.1: 11.0) and 19.1 um at the top (1.1: 21.6) |

## Release 1.2

Release 1.2 is commit dc4c96c. It carries revision 2 of the APB slave (`ID`
reads 0x5045_4302, and a write to a read-only register completes with
`apb_pslverr`), made in metal alone on release 1.1's routed cluster. The RTL,
bench, constraints and flow of 1.1 are unchanged; the revision-2 sources are
patches in `eco/` that make applies to a copy under `build/eco/src`. The patch
is computed from the revision-2 synthesis: 11 spare gates in top groups 3, 24,
29, 33 and 35 replace the next-state logic of `prdata_q[0]`, `prdata_q[1]` and
`pslverr_q`. The ECO stages edit the routed database, route the 30 changed
nets on M1 to M3 with every other wire held, and write the final database,
DEF and GDS (specification, Metal-only changes). The release record is
`runs/release_1_2.rst`.

| Level | Run | Verdict |
| --- | --- | --- |
| `pec_tile` | unchanged since 1.1, `signoff run signoff/pec_tile.toml --release` in the clean clone | SIGNOFF PASS, 27 passed |
| `pec_cluster` ECO | `signoff run signoff/pec_cluster_eco.toml --record`, files of ce2ce95 | SIGNOFF PASS, 31 passed: `frozen` holds base layers, ports, pins, outline, clock tree and V5 to M9, with 0 cells added, removed, moved or resized and 30 nets rerouted; the four planted wrong patches caught by `equiv` and `gatesim` |
| ECO own checks | `make checks-eco`, files of dc4c96c | flat timing, clock arrival, Vt mix, floorplan, spare report, reset from all-X and scan shift all passed |
| DRC windows | sign-off draw and seeds 2, 9 and 12 | all 17 windows that the patch's nets cross drawn, drc passed in each |
| views | `make views` | the cluster's abstract equals 1.1's byte for byte |

In a clean clone of dc4c96c, the steps of `make signoff SIGNOFF_FLAGS=--release`
gave SIGNOFF PASS for the tile (27 passed), the cluster's base (30 passed)
and the ECO (31 passed) with the release bars, every own check passed on both
cluster builds, and `make views` then passed with the abstract equal to 1.1's.
The cluster's step was started again by hand after a stale output folder
stopped it (`runs/release_1_2.rst`, Release build). The commits after dc4c96c
add only documents and run records.

## Release 1.1

Release 1.1 is commit fdec6cf. In a clean clone of it with an empty `build/`,
`make signoff SIGNOFF_FLAGS=--release` built both levels to GDS, passed each
level's whole sign-off with the release bars, and passed every own check, and
`make views` then passed. The commits after fdec6cf add only documents, run
records and the pictures of this build. The release record is
`runs/release_1_1.rst`.

| Level | Run on the files of fdec6cf | Verdict |
| --- | --- | --- |
| `pec_tile` | `signoff run signoff/pec_tile.toml --release`, inside `make signoff` | SIGNOFF PASS, 27 checks passed |
| `pec_cluster` | `signoff run signoff/pec_cluster.toml --release`, inside `make signoff` | SIGNOFF PASS, 30 checks passed |
| both | own checks (`make checks`, part of `make signoff`) | flat timing in the functional and the shift mode, clock arrival, Vt mix, cluster floorplan, spare cells, reset from all-X and scan shift all passed |

The lock check needs the specification's lock beside the checkout, which a
clean clone does not have, so it was not applicable there. In the working
checkout `signoff lock` passed at fdec6cf. `signoff/pending` is empty: no
check is open at either level.

Both levels carry spare cells for a fix in metal alone (specification, Spare
cells): 40 groups of 14 cells in the tile, in all eight copies, and 36 at the
top, 1.43% of each level's cell area, with every register within 11.0 um of
a group in the tile and 21.6 um at the top (`runs/pec_tile_spares.png`,
`runs/pec_cluster_spares.png`). The integration notes say what a metal-only
fix may use.

## Targets and open items

Targets of the requirements against the measured results of the 800 MHz
grade. Every figure comes from the build of release 1.5 (1523215), whose
tile is release 1.3's, unless its row says otherwise; the 900 MHz grade's
figures are in the release table above and in `runs/release_1_5.rst`. The
release records (`runs/release_1_3.rst`, `runs/release_1_5.rst`) give the
report lines.

| Target | Measured | Run |
| --- | --- | --- |
| 800 MHz, setup at SS with 40 ps uncertainty and 5% OCV | tile +30.0 ps, cluster +156.4 ps; flat over every endpoint +67.3 ps | sign-off of each level; own flat timing |
| hold at SS and FF with 10 ps uncertainty | tile +28.2 and +7.5 ps, cluster +36.9 and +9.8 ps; flat +28.2 and +9.2 ps | sign-off of each level; own flat timing |
| SRAM paths at SS setup and SS and FF hold, with SRAM views scaled from the kit's cells | every SRAM path met; thinnest +12.4 ps, FF hold into a column memory's write data (1.1: +14.9 ps) | cluster sign-off; SRAM path report |
| the stall in two cycles and the issue loop in one, flat, SS and FF | stall +459.8 ps setup and +20.5 ps hold, issue loop +417.1 ps setup and +90.7 ps hold, worst of both corners | own flat timing |
| scan shift at 100 MHz | flat over every endpoint in the shift mode: setup +1,117.4 ps at SS, hold +28.2 ps at SS and +9.2 ps at FF | own flat timing |
| APB at 200 MHz, asynchronous | every crossing listed with its scheme | cluster sign-off |
| network links 500 ps in, 550 ps out, south edge | output setup +215.6 ps over every output; link output registers within 16.9 ps of the registers' mean at SS and 10.9 ps at FF (window 62.5 ps) | cluster sign-off; own clock arrival |
| tile near-square, 62% utilization, M1 to M6 | 79.704 x 72.090 um (1.11 to 1), 62% at floorplan, 67.3% with the tree, repair and spares | tile sign-off |
| top about 2 to 1, channels at most 8 um, signals to M7, power on M8 and M9 | 371.52 x 204.12 um (1.82 to 1), channels 7.782 to 7.848 um, no net above M7, M8 and M9 power only | cluster sign-off; own floorplan check |
| outline frozen with the RTL | tile 5,745.9 um2 (limit 5,746.0), cluster 75,834.7 um2 (limit 75,835.0) | sign-off goals |
| compute-clock skew within 100 ps, insertion at most 595 ps | flat over every register: 44.8 ps skew and 411.7 ps latest at SS, 26.3 ps and 245.2 ps at FF | own clock arrival |
| static IR drop within 3% per rail (1% tile, 2% top) | tile 0.13%, cluster 1.50% on its worst rail | sign-off of each level |
| SLVT at most 25% of cells | tile 5.6%, top 0.1%, whole cluster 5.0% | own Vt check |
| chains of at most 400 flops | 124 chains, 354 flops at most in a tile and 364 at the top | own scan-shift check |
| 8 MACs per cycle in SIMD | 8 | bench `workload` |
| tile about 24,000 cells, `NUM_THREADS` 2 to 5 | 5 threads: 16,334 cells synthesized, 21,826 placed | tile sign-off |
| top about 14,000 cells of its own | 12,879 synthesized, 21,924 placed with scan, spares, tree and repair buffers | cluster sign-off |
| mutants at least 85%, coverage 90% | tile 90% and 100% of lines and branches; cluster 93.3% and 100% of lines and branches | sign-off of each level |
| power | tile 3.07 mW, cluster 60.0 mW (TT, workload) | sign-off of each level |

What is open:

- The flat register skew grew with release 1.5's tops, to 44.8 ps at SS at
  800 MHz (35.4 ps before) and 61.3 and 53.2 ps at SS and FF at 900 MHz
  (49.0 and 34.3 ps), within the 100 ps limit. It was not worked on.
- The APB slave takes the asynchronously asserting compute reset into the
  `pclk` domain through one register (`compute_live_q`), which has a `pclk`
  period less its logic to settle after a reset that asserts near its edge.
- `apb_pready`, `net_in_ready` and `net_out_valid` fall at any phase when
  their reset asserts, as the specification asks, so a partner that is not
  reset with the cluster sees an edge at any phase (`make reset-paths`
  lists them).
- The read-back of the shift-mode constraint files would pass a wrong
  corner on the scan ports that two clocks time, if only those were wrong.
- The 900 MHz tile's port-clock hooks judge the placement's estimate. On the
  routed tile the worst output path's register is clocked 3.4 ps after the
  register that its budget counts from, as in release 1.3 (3.3 ps), so that
  cause is removed on the estimate only; the tile meets +28.8 ps.
- The reset synchronizer stays on the register tree; the reset's spread
  closes by its sizing and Vt and is no longer the cluster's worst path.
- The tile's setup is +30.0 ps against 1.0's +31.3 ps after three attempts.
  The worst path is a mailbox fill register to its output pin, whose clock
  arrives 3.3 ps after the register that the output budget counts from.
- The thinnest SRAM path is +12.4 ps of FF hold at 800 MHz, against 1.1's
  +14.9 ps, since the routed hold repair works to a 5 ps margin.
- The top's registers are clocked 4.7 ps (SS), 6.5 ps (TT) and 7.6 ps (FF)
  earlier than in 1.2 at 800 MHz and 8.0, 2.9 and 0.0 ps later at 900 MHz;
  the integration notes give the figures.
- Six surviving mutants stay, four in the tile and two in the top. Each was
  traced, and none can reach a port or a response (`runs/pec_bench_faults.rst`).
  The sign-off's equivalence proof of the cluster's survivors did not finish,
  so they count as survivors.
- The reference model checks the played cycles of a kernel run only where no
  playing row can stall. The bench checks a 65,536-cycle kernel in its
  long-kernel case.
- The SRAMs have a typical view only in the kit. Their SS and FF views are
  scaled from the kit's flip-flop and buffers (specification, Timing
  budgets), so every SRAM path and all SRAM power are estimates.
- The DRC deck runs on a sample of the die's windows, and ASAP7 has no
  device-level LVS deck.
- Flat timing covers the functional and the shift mode at SS and FF, not TT.
- Release 1.2's change needs nine masks (M1 to M5 and V1 to V4). The patch's
  new wiring lies on M1 to M3, but seven rerouted nets lose their old wiring
  on M4 and M5. A route that keeps that wiring and adds only branches was
  tried and left 8 violations (`runs/release_1_2.rst`, Layers).
- `spare_g29_ao21` is kept out of 1.2's patch, because the router could not
  reach its A2 and B pins with every other wire held; the cause inside the
  router was not traced (`eco/spares_avoided.txt` at dc4c96c).
- The DRC sample of 1.2 reaches every window that the patch's nets cross only
  with the drc check's seeds 2, 9 and 12 beside the sign-off's own draw.

## Hand-off views

`make views` builds every view of both levels from the routed results of
each grade, into `build/views/` (800 MHz) and `build/900/views/` (900 MHz)
under the same names, and reads each one back with an open tool; `make views-fails`
shows the read-back stopping on a damaged abstract, a cut Liberty file and
each corner's constraints read at the other corner.
The integration notes (`doc/integration.rst`) describe them.

| View | Cluster | Tile |
| --- | --- | --- |
| GDS | `pec_cluster.gds`, tiles merged in | `pec_tile.gds` |
| LEF abstract | `pec_cluster.lef` | `pec_tile.lef` |
| Netlist | `pec_cluster.v`, the tile as a module | `pec_tile.v` |
| SPEF, slow and fast extraction | `pec_cluster_SS.spef`, `pec_cluster_FF.spef` | `pec_tile_SS.spef`, `pec_tile_FF.spef` |
| SDC, resolved by the timer at each corner | `pec_cluster_func_SS.sdc`, `pec_cluster_func_FF.sdc`, `pec_cluster_shift_SS.sdc`, `pec_cluster_shift_FF.sdc` | |
| Liberty | `pec_cluster_slow.lib`, `_typical.lib`, `_fast.lib` | `pec_tile_slow.lib`, `_typical.lib`, `_fast.lib` |

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | the specification: ISA, pipeline, mailboxes, SIMD stream and group stall, loading scheme, resets, programming rules, floorplan, clocks, budgets and SRAM views, power, Vt and scan plans |
| `doc/interface.rst` | ports of both levels, command packets, responses, APB registers, and the outcome wherever requests meet |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/tile_layout.rst`, `doc/cluster_layout.rst` | the layout of each level, derived from the data flow |
| `doc/checks.rst` | the project's own sign-off scripts |
| `doc/integration.rst` | integration notes for the chip: outline and orientation, pins, clocks, resets, power feed, scan, keep-outs, timing models, views and what was not checked |
| `model/README.rst` | the Murphi models of the mailbox handshake and the group stall |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools that run each step, with their versions |

## Building and testing

The tools are those of the machine image: synthesis, place and route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, KLayout and the ASAP7
kit. The sign-off command `signoff` is required: it is the project's sign-off,
and only its `SIGNOFF PASS` signs a level off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: reference model and cases, bench and mutants at both levels, the reset-path check and its failure test, the own checks' failure tests, the grades' constraints, the tile of each grade through placement with its floorplan check, equivalence of the placed tile, early sign-off of all four levels |
| `make model` | the Murphi models (outside CI, needs the `rumur` package) |
| `make signoff` | both levels of both grades from a clean checkout to GDS, the sign-off command on each, and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars (`--record` is for a single level's run) |
| `make signoff-grade GRADE=900`, `make checks GRADE=900` | one grade alone; any target takes `GRADE=800` (the default) or `GRADE=900`, whose outputs go to `build/900` |
| `make grade-constraints`, `make grade-constraints-check` | each grade's constraints and the 900 MHz design descriptions written from `constraints/templates` and `constraints/grades.toml`, or compared with them |
| `make grade-diagnosis` | release 1.3's routed layouts timed at 1,111 ps, with the failing endpoints by class (`runs/diagnosis_1_3_at_1111.txt`) |
| `make reset-paths` | every path through logic from a reset synchronizer's output to a register or clock gate that the reset does not clear, in the cluster's RTL (`build/reset_paths/report.txt`); it fails on any |
| `make insertion-report`, `make sram-paths` | the clock insertion at SS, TT and FF and the SRAM path groups, on the grade's cluster sign-off |
| `make gds-eco`, `make eco-stages` | a metal-only change alone, once `eco/` holds its patches and its base's checksums: patch, edits, route, splice, final database and GDS (`eco-stages` again without looking at file dates) |
| `signoff run signoff/NAME.toml --release --out build/release/NAME` | the release bars of one level, after `make signoff` |
| `make spare-cells`, `make picture-spares` | the spare report of both levels from their routed DEFs, and their pictures |
| `make views` | the hand-off views of the tile and of the cluster in both grades, each read back, and each cluster abstract compared with release 1.2's checksum |
| `make pin-map-cluster PIN_MAP_LEF=...` | the cluster's pin map (`flow/pec_cluster/pins.tsv`) written again from release 1.2's abstract, which it checks by its checksum |

`build/` holds every output. Netlists, databases, GDS, views and logs are
never committed; the run records under `runs/` keep short excerpts.
