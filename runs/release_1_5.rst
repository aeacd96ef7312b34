Release 1.5: the APB crossing under either reset, and the hand-off constraints at each corner
=============================================================================================

Release 1.5 is commit 1523215. It mends two faults of the top's APB slave and
its handshake, which release 1.4 (7e49c10) carried in both grades, and one
eased view of the hand-off. The tile's RTL did not change. Both grades' tops
were laid out again from the mended RTL by the unchanged flow, and all four
levels were signed off again. The tiles rebuild to release 1.4's figures.
Unless a section says otherwise, the figures come from the whole sign-off
runs in the working checkout on the files of 1523215 (with ``--record`` at
the clusters), the own checks and views on that build, and the clean-clone build under
`Release build`_.

A request from before a reset was served after it
--------------------------------------------------

The locked testbench's ``resets`` runs now cut an APB write to an index
entry with ``rst_n`` pulses of a quarter ``clk`` period, at 16 moments across
the two ``clk`` cycles after the request rises, with ``pclk`` at eight ``clk``
periods, and read the entry back. On release 1.4's RTL each of the three runs
fails with 12 errors, since the entry reads the written word instead of 0::

    fail run/test=resets,cases=isa_mimd,simd_stall,mailbox_mimd,seed=4: BENCH FAIL (12 errors)
    fail run/test=resets,cases=simd_group,mailbox_mimd,seed=5: BENCH FAIL (12 errors)
    fail run/test=resets,cases=smoke_simd,smoke_mimd,seed=8: BENCH FAIL (12 errors)
    ERROR at 9590.928 ns: after an rst_n pulse 0.030 ns after the request of an index write: apb read of IDX1_15: expected 00000000 got 00499593

The ``clk`` half of the handshake armed on the first edge after its reset,
because its request synchronizer started at 0, while the ``pclk`` half
cleared its request only on its next ``pclk`` edge, up to 5 ns later. The
same reasoning held in the ``pclk`` half, whose acknowledge synchronizer
also started at 0: with ``pclk`` faster than ``clk``, a low acknowledge read
before the ``clk`` half had taken its reset could start a new request that
the reset then seemed to acknowledge. A synchronizer's reset value is now
the level that its line holds during the reset:

* The ``clk`` half leaves reset as if it had just acknowledged, and its
  request synchronizer starts high, so it serves a request only after it has
  seen the request low. ``armed_q`` is gone.
* The acknowledge that crosses (``u_apb.u_response.ack_q``) is set at once
  by either reset, and the ``pclk`` half's synchronizer starts high, so that
  half starts a request only after the ``clk`` half has left its reset and
  seen the old request low. A copy with a synchronous reset
  (``acked_q``) feeds ``fire``, so ``fire`` still changes only on ``clk``
  edges.

With the mend the bench passes 16 of 16 runs at RTL in both levels, and
on the synthesized and final netlists of both grades (``gatesim``). The
planted fault ``apb_reset_replay`` (``tests/cases/apb_reset_replay.patch``,
the request synchronizer starting at 0 again) fails the seed-4 ``resets``
run with 12 errors in the cluster sign-off of both grades.

A reset that asserts at any phase steered registers that it does not clear
--------------------------------------------------------------------------

``fire`` held the crossing's reset (``rst_clk_n && presetn_clk_n``) in its
logic. Under ``presetn`` alone, which clears neither the index tables nor
``err_q``, it changed the enables of the 32 index-table clock gates and the
next state of ``err_q`` at any phase of ``clk``, so a gate could pass a runt
clock that some of an entry's 24 registers take. The ``pclk`` half cleared
the request fields on its first edge under either reset, while the ``clk``
half could still read them. In the ``pclk`` domain, ``rst_pclk_n`` steered
``pending_q``, ``pready_q``, ``pslverr_q`` and ``prdata_q``, which only
``presetn`` clears. Now:

* ``fire`` is ``req_sync && !acked_q``, all registers.
* The compute reset reaches the response registers and ``STATUS[0]``
  through ``compute_live_q``, a copy taken on a ``pclk`` edge.
* The request fields load from the bus as the request rises, and they and
  the read data have no reset. The APB half starts a request only once it
  has seen the acknowledge low, and the ``clk`` half reads the fields and
  writes the read data only while ``fire`` is high, so neither reset changes
  them while the other half can read them.

``make reset-paths`` (``scripts/reset_paths.py``) follows each reset
synchronizer's output through combinational logic in the RTL. On release
1.4's RTL, a worktree of 7e49c10::

    presetn_clk_n  flop inputs reached    69  cleared    68  clock gates reached  32  cleared   0
    rst_pclk_n     flop inputs reached   158  cleared    88  clock gates reached   0  cleared   0
    CLASS presetn_clk_n > u_apb.crossing_clk_rst_n > u_apb.u_response.fire > ... > u_apb.write_err > ... : u_apb.err_q  flop data
    CLASS presetn_clk_n > ... u_apb.u_response.fire > ... > u_apb.index_write[0] > ... > u_rowctl0.table_enable[15:0] : u_rowctl0.g_table[15:0].u_gate  clock-gate enable
    CLASS presetn_clk_n > ... u_apb.u_response.fire > ... > u_apb.index_write[1] > ... > u_rowctl1.table_enable[15:0] : u_rowctl1.g_table[15:0].u_gate  clock-gate enable
    CLASS rst_pclk_n > [pec_apb.sv:164,153,145,138] : u_apb.pending_q, u_apb.pready_q, u_apb.pslverr_q, u_apb.prdata_q[31:0]  flop data and enable
    reset paths: FAIL, 41 in the class, 3 output ports reached, 0 undecided

On this release's RTL::

    presetn_clk_n  flop inputs reached     3  cleared     3  clock gates reached   0  cleared   0
    rst_pclk_n     flop inputs reached    25  cleared    25  clock gates reached   0  cleared   0
    reset paths: PASS, 0 in the class, 3 output ports reached, 0 undecided

``err_q`` was found by the search. The timer agrees on the synthesized
netlists at SS (OpenSTA's ``find_timing_paths`` from the clock pin of each
synchronizer's second stage to the ``D`` pins of ``err_q``, ``pending_q``,
``pready_q``, ``pslverr_q`` and ``prdata_q`` and the ``ENA`` pins of the 32
index-table gates, 68 endpoints):

========================= ========================================= ======= =======
From                      Endpoints that this reset does not clear  1.4     1.5
========================= ========================================= ======= =======
``u_preset_clk.stage2``   ``err_q`` and the 32 table gates          33      0
``u_reset_pclk.stage2``   the four response registers (35 bits)     35      0
========================= ========================================= ======= =======

``u_reset_clk.stage2`` and ``u_preset_pclk.stage2`` reach the same 33 and 35
endpoints in both releases, and clear them. The three ports that a reset
reaches through logic, ``apb_pready``, ``net_in_ready`` and
``net_out_valid``, are held low by the specification while their reset is
asserted. They lead out of the cluster and were not changed.

Zero-delay simulation cannot show this fault, and no test claims to. The
crossing reasons in ``signoff/pec_cluster_common.toml`` now state the reset
condition:

    request and acknowledge of the four-phase handshake between the APB slave
    and the compute-domain registers; either reset sets the acknowledge at
    once, and each synchronizer starts from the level that its line holds in
    reset, so a request from before a reset is never served and an
    acknowledge from before it never completes an access

    request fields, loaded from the bus only as the request rises and never
    reset, so they hold while the request or its acknowledge is up and
    through either reset; the compute side reads them only when the
    synchronized request fires

    read data, loaded only when the synchronized request fires and never
    reset, so it holds while the acknowledge is up and through either reset;
    the APB side takes it only when the synchronized acknowledge completes
    the access

The crossing check passed with 1,264 crossings in both grades, as in 1.4.
The recovery and removal checks now include the acknowledge's set pin
(+631.0 ps recovery at SS and +41.1 ps removal at FF at 800 MHz,
+680.9 ps and +41.4 ps at 900 MHz).

The hand-off constraints held at SS only
----------------------------------------

``make views`` wrote one file per mode with every port delay resolved from
the reference registers' clock arrival at SS. Read at FF, the input ``-min``
delays carried the SS early arrival, so an integrator's input hold check at
FF had more slack than the project's own constraints give. Each mode is now
written at SS and at FF, each in a session with only that corner loaded,
and read back against the project's constraints at that corner. From the
files of each grade's ``make views`` on the build of 1523215, in ps:

==================================== ========== ========== ========== ==========
Resolved delay                       800 MHz SS 800 MHz FF 900 MHz SS 900 MHz FF
==================================== ========== ========== ========== ==========
``net_in_valid``, input ``-min``     363.3      214.2      376.4      221.0
``apb_psel``, input ``-min``         60.0       35.6       59.5       35.6
``net_out_data[0]``, output ``-max`` 130.8      306.6      118.5      298.4
==================================== ========== ========== ========== ==========

Timed at FF, the SS file gave the ``net_in_valid`` input hold 149.1 ps more
slack than the project's constraints at 800 MHz, and the ``apb_*`` inputs
24.4 ps more. Each corner's functional file now reads back with every one
of the 1,110 port slacks and 23,567 endpoint slacks equal to those of the
project's constraints at that corner, in both grades::

    pec_cluster_func_FF: port slacks: 1110 of 1110 within 0.00 ps of the constraints as read
    pec_cluster_func_FF: endpoint slacks: 23567 of 23567 as under the constraints as read

``views-fails`` shows each corner's functional file stopping the read-back
of the other corner. The shift files' read-back tolerates, on the scan ports
that two clocks time, a difference up to that clock's arrival, so a wrong
corner on those ports alone would pass it.

Layout
------

The tiles were built again by the unchanged flow, and their sign-off gave
release 1.4's figures in both grades. The top was synthesized from the mended
RTL and laid out by the unchanged flow in both grades, with no setting
changed. Synthesis gave 12,893 cells, 4,131 of them registers, against 12,891
and 4,130 for release 1.4's RTL with the same script. Nine registers stay
out of scan, the eight synchronizer flops and the acknowledge (both async
``DFFASRHQNx1``), and the chains hold 4,122 of the top's flops as before:
chain 112 (``pclk``) 123 and chains 113 to 123 (``clk``) 359 to 364. The
cluster's abstract is release 1.2's file in both grades (``make views``).

Sign-off
--------

Whole runs with ``--record`` in the working checkout, on the design,
constraint and sign-off files of 1523215::

    SIGNOFF PASS pec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... power_mw=3.0659 period_ns=1.25 setup_slack_ns=0.03 hold_slack_ns=0.007468
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record
    figures: ... synth_cells=12879 ... cell_area_um2=3059.7 ... power_mw=59.963 period_ns=1.25 setup_slack_ns=0.15642 hold_slack_ns=0.009794
    SIGNOFF PASS pec_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... power_mw=3.394 period_ns=1.111 setup_slack_ns=0.028845 hold_slack_ns=0.008981
    SIGNOFF PASS pec_cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, record
    figures: ... synth_cells=12876 ... cell_area_um2=3023.7 ... power_mw=67.032 period_ns=1.111 setup_slack_ns=0.089875 hold_slack_ns=0.009795

The tiles compared their record (the tiles' rows of ``runs/signoff.csv`` are
unchanged), and the clusters wrote theirs. The cluster's faults check caught
all four planted faults in both grades, ``apb_reset_replay`` among them.

==================================== ========== ========== ========== ==========
Figure                               1.4,       1.5,       1.4,       1.5,
                                     800 MHz    800 MHz    900 MHz    900 MHz
==================================== ========== ========== ========== ==========
cluster setup at SS                  +81.5 ps   +156.4 ps  +74.3 ps   +89.9 ps
cluster hold at FF                   +10.1 ps   +9.8 ps    +1.9 ps    +9.8 ps
flat setup over every endpoint, SS   +67.3 ps   +67.3 ps   +44.7 ps   +44.7 ps
flat hold over every endpoint, FF    +9.2 ps    +9.2 ps    +1.9 ps    +9.0 ps
stall, flat, setup and hold, worst   +547.0,    +459.8,    +258.2,    +283.1,
of SS and FF                         +21.1 ps   +20.5 ps   +25.7 ps   +24.2 ps
issue loop, flat, setup and hold     +414.2,    +417.1,    +312.4,    +312.2,
                                     +88.9 ps   +90.7 ps   +98.3 ps   +99.1 ps
cluster power (TT, workload)         60.078 mW  59.963 mW  67.188 mW  67.032 mW
top's own power                      5.3479 mW  5.3065 mW  5.9695 mW  5.8308 mW
top's hold buffers, count and area   2,020,     1,971,     1,586,     1,688,
                                     159.8 um2  155.5 um2  126.4 um2  134.1 um2
SLVT, top's own cells                0.3%       0.1%       2.0%       1.5%
flat register skew, SS and FF        35.4,      44.8,      49.0,      61.3,
                                     29.2 ps    26.3 ps    34.3 ps    53.2 ps
top's mean insertion, SS             405.5 ps   391.6 ps   417.2 ps   404.3 ps
register to nearest spare, top       19.1 um    20.8 um    19.5 um    19.2 um
placed cells of the top              21,890     21,924     21,926     21,153
==================================== ========== ========== ========== ==========

The tiles' figures are release 1.4's. The 1.4 figures of the 800 MHz grade
are release 1.3's, whose layouts 1.4 kept. The cluster's worst setup path is
no longer the reset's spread but ``net_out_ready`` into a link clock gate at
800 MHz and a scan input into a tile at 900 MHz. The 900 MHz cluster's hold
at FF rose from +1.9 ps to +9.8 ps, on ``apb_pwdata[27]`` into
``scratch_q[27]``.

Own checks and views
--------------------

``make checks`` and ``make checks GRADE=900`` on the build of 1523215
passed every check: flat timing in both modes at SS and FF, clock arrival
at SS and FF, Vt mix, cluster floorplan, spares, reset from all-X (443
samples), scan shift (124 chains, 43,682 flops), power split and hold census.
The clock plan's items::

    800 MHz SS: skew 44.8, latest 411.7, link output registers 16.9 off the mean (window 62.5), tiles 1.0, stall_q 25.2 ps
    800 MHz FF: skew 26.3, latest 245.2, link output registers 10.9, tiles 0.7, stall_q 11.3 ps
    900 MHz SS: skew 61.3, latest 433.5, link output registers 9.1 (window 55.6), tiles 3.4, stall_q 30.1 ps
    900 MHz FF: skew 53.2, latest 274.3, link output registers 10.3, tiles 2.7, stall_q 26.6 ps
    top's own registers, mean insertion: 800 MHz 391.6 ps at SS (release 1.2 396.3 ps, -4.7 ps), 228.9 ps at FF (-7.6 ps)
                                         900 MHz 404.3 ps at SS (+8.0 ps), 236.5 ps at FF (+0.0 ps)

``make insertion-report`` in both grades gave the integration notes'
insertion tables, and ``make sram-paths`` met every SRAM path, the thinnest
+12.4 ps of FF hold into a column memory's write data at 800 MHz and
+16.7 ps into a column memory's address at 900 MHz. ``make views`` wrote and
read back every view of both grades, and both cluster abstracts equal
release 1.2's::

    build/views/pec_cluster.lef: OK
    build/900/views/pec_cluster.lef: OK

``make views-fails`` passed, each damaged view stopping its read-back::

    Error: read_timing.tcl, 105 apb_penable hold slack 72.89, was 97.27 with a reference spread of 10.84
    Error: read_timing.tcl, 105 apb_penable hold slack 66.13, was 41.76 with a reference spread of 6.13

Release build
-------------

In a clean clone of 1523215 with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make views`` built both grades to GDS,
signed them off and wrote their views in 87 min 51 s together::

    SIGNOFF PASS pec_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_cluster: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF PASS pec_tile_900: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_cluster_900: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    build/views/pec_cluster.lef: OK
    build/900/views/pec_cluster.lef: OK

with the record compared at every level (15 of 15 at each tile, 16 of 16 at
each cluster) and the faults check 4 of 4 at each cluster. The routed DEFs of
all four levels in the clone are the same files as the working checkout's.
Every own check passed in both grades. CI (``.ci/run``) on a clean clone of
1523215 with an empty ``HOME``, run beside the release build: 18 passed, 0
failed, in 13 min 14 s. ``signoff lock`` passes in the working checkout, and
``signoff/pending`` is empty.

Earlier changes
---------------

The scripts of release 1.2's metal-only change (``eco/eco.mk``,
``tools/eco.mk``, ``checks/eco.mk``) stay in the tree, outside ``make
signoff`` and CI. They run at dc4c96c, whose ``eco/`` holds that change's
patches and base checksums. This release is a new run of the top and needs
none of them.

Not checked or open
-------------------

* The flat register skew grew with the new tops, to 44.8 ps at SS at
  800 MHz (35.4 ps in 1.4) and 61.3 and 53.2 ps at 900 MHz (49.0 and
  34.3 ps), within the 100 ps limit. It was not worked on.
* ``compute_live_q`` takes the asynchronously asserting compute reset into
  the ``pclk`` domain through one flop, which has a ``pclk`` period less its
  logic to settle after a reset that asserts near its edge.
* The ports that a reset reaches through logic (``apb_pready``,
  ``net_in_ready``, ``net_out_valid``) fall at any phase when it asserts, as
  the specification asks. A partner that is not reset with the cluster sees
  that.
* The shift files' read-back would pass a wrong corner on the two-clock scan
  ports alone.
* The bench's six surviving mutants stay, and the sign-off's proof of the
  cluster's two survivors was killed (yosys exit -9) in both grades, so they
  count as survivors.
* From earlier releases: the SRAMs' views are scaled, the DRC deck runs on
  sampled windows, and flat timing covers SS and FF, not TT.
