Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it. They worked concrete cases through it and reported only faults that
they could show. The table keeps each fault, its fix and the test or run that
covers it. Rows S1 to S5 come from a second reading of the plan and the
requirements. Rows M1 and M2 are faults that the Murphi models found in the
specification's text. Rows E1 to E6 are faults found in the plan of release 1.2, the
metal-only change that carries revision 2 of the APB slave (specification,
Metal-only changes). Rows P1 to P5 are faults found in the plan of release
1.3, the respin of both levels that recovers power, area and clock balance.
Rows G1 to G5 are faults found in the plan of release 1.4, which adds the
900 MHz speed grade (specification, Speed grades).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The whole group froze two edges after a tile's request, with the blocked
       bundle held in E. With a stream of blocking reads from one mailbox, a
       younger bundle that waited for an older one's empty kept the group
       frozen and the cluster hung. Two consecutive blocked reads read one word
       twice or hung.
     - Each tile moves its own bundles when the bundle in E can complete. The
       group stall stops only the broadcast stream, and a three-bundle intake
       FIFO absorbs the two edges of latency.
     - Pipeline model, row configuration (covers for consecutive blocked
       bundles, a release into a new stall, a stream of reads); bench case
       ``simd_stall`` (16 back-to-back blocking column reads on late data)
   * - R2
     - high
     - A row passing words east in lockstep deadlocked: each write found the
       east mailbox full with the word that the east tile's read of the same
       bundle was about to take, and the freeze stopped that read.
     - As R1. Fills and empties commit when the bundle leaves E, and an empty
       and a fill on one edge leave the new word.
     - Pipeline model, row configuration (lockstep east); bench case
       ``simd_stall`` (chain east in lockstep)
   * - R3
     - high
     - The stall's second cycle used 1,230 to 1,263 ps of 1,250 with derate,
       uncertainty, OCV and the clock gate's early clock counted.
     - Budgets of 350 ps to the tile pin and 450 ps inside the tile, ``stall_q``
       copies per row allowed, ``stall_q`` clocked within 50 ps of the tiles:
       1,030 ps.
     - Flat timing at SS and FF with extracted parasitics, naming the stall
       path's two cycles
   * - R4
     - high
     - The issue loop (neighbour flag at 200 ps, 900 ps of thread select) used
       1,237 ps before setup and failed by up to 120 ps with the allowed skew
       between tiles.
     - Readiness precomputed so that the neighbour flag enters last, flag at
       the pin by 160 ps, 800 ps to the D register, neighbouring tiles clocked
       within 30 ps: 1,120 ps.
     - Flat timing at SS and FF naming the issue loop; skew at the tile port
       registers
   * - R5
     - medium
     - A SIMD kernel fed from the column memory got one word per PE every four
       cycles, two MACs per cycle for the cluster.
     - Thread 0's column mailbox is a four-word FIFO refilled on credit, and a
       column memory row holds a word for each of the column's two PEs.
     - Bench run ``workload`` (``FIGURE simd_macs_per_cycle`` 8.0); bench case
       ``simd_group``
   * - R6
     - medium
     - The stall also disabled the mailboxes' clock gates, so a word that
       arrived during a stall was lost and the stall never ended.
     - Fills are always taken. The stall reaches only the broadcast stream and
       the tile's intake.
     - Bench case ``simd_stall`` (mailbox fills from row 1 while row 0 is
       stalled)
   * - R7
     - medium
     - ``stall_q`` held both rows whatever they did, so a MIMD row's load took
       the same beat again on every stalled cycle, and a kernel SRAM write
       during a stall went to the last read address.
     - ``stall_q`` holds a row only while it plays, and loads and writes for a
       row wait until its kernel ends. A programming rule bounds waits between
       the rows of a group.
     - Bench case ``simd_stall`` (row 1 loaded and started in MIMD while row
       0 plays with stalls)
   * - R8
     - medium
     - Ten chains of 400 flops hold 4,000 flops, and the tile needs over 4,000
       at five threads.
     - Chain count derived from the flop count with 10% spare, twelve per tile.
     - Scan shift simulation through every chain; floorplan check on chain
       lengths
   * - R9
     - medium
     - A reset of one domain alone broke the APB crossing: a pending request
       was replayed into reset state, or a toggle handshake saw a false
       request.
     - Each reset is synchronized into both domains, both halves of every
       crossing are reset by either reset, the crossing is a four-phase
       handshake, and compute-side configuration lives in ``clk``-domain
       registers.
     - Bench runs ``test=resets`` (each reset alone in mid-traffic, a link
       beat and an APB access in the first cycle after each release)
   * - R10
     - medium
     - With synchronous reset only, flops behind a closed clock gate kept their
       power-up value, so thread select and ``stall_req`` were unknown after
       reset.
     - The synchronized reset is ORed into the enable of every clock gate
       whose registers reset.
     - Four-state reset simulation in which no control output is unknown
   * - R11
     - medium
     - Sign-off adds ``macro_mw`` to each SRAM's own power, so 4 and 7 mW
       counted each SRAM 2.3 mW high.
     - ``macro_mw`` of 1.7 and 4.7 mW, SRAM clocks not gated.
     - Sign-off power and IR runs of the cluster
   * - R12
     - medium
     - The locked cell counts of 48,000 and 28,000 are twice the estimates.
     - Not changed. The figure only catches a gross error; the tile's size is
       set by trial synthesis and ``NUM_THREADS``.
     - Trial synthesis cell counts in the run records
   * - S1
     - high
     - A tile blocks on bundle L-5 just as the sequencer reads the last bundle
       L. ``stall_q`` rises when the row controller has finished reading, so a
       row that stops playing at its last read lets the repeater move on while
       the intakes are stopped, and L is lost.
     - A row plays until every tile of the row has retired the kernel's last
       bundle, and ``stall_q`` holds it until then. Loads, writes and the next
       kernel wait for that.
     - Pipeline model (cover for a block on the last bundles); bench case
       ``simd_stall`` (block on the last bundle)
   * - S2
     - high
     - Both rows play. Bundle k of each row writes to the other row and reads
       from it, both blocking. Neither fill commits before its bundle leaves
       E, so both rows wait for ever, although the first plan's rule allowed
       the case.
     - Programming rule 3 allows a same-bundle wait only one way. The reference
       model rejects the two-way case.
     - Pipeline model, exchange configuration (deadlocks, as expected);
       reference model unit test of the two-way exchange
   * - S3
     - high
     - A row's next kernel write sits at the head of the inbound link behind
       part of the column data that the running kernel needs. The write waits
       for the kernel, the kernel waits for the data, and the link backs up.
     - Programming rule 4: data that a running kernel needs precede the row's
       next command on the link. The reference model rejects the other order.
     - Bench case ``simd_stall`` (loads and column data sent while a kernel
       plays); reference model unit test of the other order
   * - S4
     - medium
     - PE0 passes words to PE1 with non-blocking writes while PE1 blocks on its
       column mailbox. PE0 drains its backlog and overwrites the first word
       before PE1 reads it, so the result depends on timing.
     - The specification states that the PEs of a group slip during a stall,
       and programming rule 2 asks for blocking accesses at both ends of a
       transfer inside a group. The reference model rejects the other case.
     - Reference model unit test of a non-blocking transfer inside a group
   * - S5
     - medium
     - With the top's registers balanced to the tiles at 570 ps, a link output
       launched at 570 x 1.05 = 599 ps has 61 ps left for the flop and the
       pin against the 550 ps output delay, and misses by about 44 ps.
     - The link output registers are fenced in a band along the south edge,
       and their insertion is held to at most 490 ps, within the 100 ps
       cluster skew. The routed tiles' insertion of about 180 ps keeps the
       whole tree below that, so no branch of their own is needed.
     - Clock plan in the specification; routed cluster, link output
       registers at 437 to 452 ps at SS; sign-off timing of the cluster's
       outputs
   * - M1
     - medium
     - Two threads of one PE write result words. The first is in E when the
       second is selected, and the second's readiness saw an empty boundary
       register and ``col_out_full`` low, so the issued bundle blocked in E,
       against the rule that an issued MIMD bundle never blocks.
     - A result write is ready only when no bundle of any thread that writes
       ``COL`` is in D or E, the boundary register is empty and
       ``col_out_full`` is low.
     - Mailbox model (the ``result_guard`` switch shows the fault); bench case
       ``model_cases`` (two threads writing result words back to back)
   * - M2
     - low
     - The specification put the slip between tiles of a group at three
       bundles. An unblocked tile drains E, D and its three intake entries
       while the stream is held, five in all.
     - The bound is stated as five bundles, and the reference model's
       schedules allow it.
     - Pipeline model (trace in its notes); bench case ``model_cases``
       (column 0 running ahead of its row)
   * - E1
     - high
     - The plan listed under ``[frozen]`` ``layers`` the layers that the patch
       touches. The sign-off command holds the listed layers unchanged, so each
       would fail on the first wire moved from a spare's tie net. The router
       also moves neighbouring wires and clock trunks whatever their wire
       type, so "only the touched nets rerouted" would not hold.
     - ``layers`` names the layers that the patch leaves unchanged: V5 and
       every layer above it, M8, M9, V7 and V8 among them. The patch's nets
       route in a session of their own on M1 to M3, with every other net's
       wiring held as special wiring, and their wiring is spliced into the
       edited layout. ``make eco-layers`` lists the layers whose shapes the
       change removed or added: M1 to M3 and their vias, and V3, M4, V4 and
       M5, which lose the old wiring of the nets routed again.
     - ``frozen`` of the ECO configuration with its ``layer/`` items, and the
       changed layers, in the Release 1.2 record (Patch, Layers)
   * - E2
     - medium
     - The spares and their tie nets carry dont_touch from insertion into the
       routed database, so the first disconnect or connect of the ECO script
       is refused.
     - The edit stage releases dont_touch on the spares it uses and on their
       groups' tie nets, makes the edits, holds the spares and tie nets again,
       and stops if any cell was added, removed, moved or resized.
     - ECO edit stage log; ``frozen`` and ``equiv`` of the ECO configuration
   * - E3
     - medium
     - The ``bench`` check simulates the RTL only, so a planted wrong patch
       leaves it passing and a ``[[fault]]`` naming it fails the
       configuration. A swap of like pins (A and B of a NAND2) is the same
       function and cannot be caught.
     - Planted faults name ``equiv`` and ``gatesim``, and change the function:
       the gate of ``ID`` bit 1 left out, and the A2 and B signals of the AO21
       that drives ``apb_pslverr``'s register swapped. Each is run through the
       ECO's stages again from release 1.1's database.
     - ``faults`` of the ECO configuration
   * - E4
     - medium
     - No checksum of release 1.1's routed DEFs or cluster LEF was recorded,
       so the claim that the ECO starts on 1.1's base cannot be checked.
     - The checksums of both levels' final DEFs and of the cluster's
       abstract, built from fdec6cf in a clean clone, are committed.
       ``make eco-base`` compares the rebuilt base before the patch is made,
       and ``make views`` compares the abstract written from the ECO build.
     - ``eco/release_1_1.sha256`` at dc4c96c; Release 1.2 record (Base, Views)
   * - E5
     - medium
     - The DRC deck draws 160 of the cluster's 798 windows, weighted by wire
       density, so a patch that crosses four windows near the APB slave is
       checked whole with a chance under 1%. The router's own count does not
       apply the deck's rules.
     - ``scripts/drc_windows.py`` lists the windows that the patch's nets
       cross, in the base and in the change, and which sign-off DRC runs drew
       each. ``drc`` ran with further seeds until every one had been drawn.
     - Release 1.2 record (DRC windows), with the seeds and markers
   * - E6
     - medium
     - The spare report fails every used spare's input and output on the ECO
       layout, so it cannot give the spares used and left.
     - The report reads which spares the patch used from the patch record,
       checks the free ones as before and reports the used ones, and still
       fails on a bad input.
     - Spare report on the ECO build (``make checks-eco``) and its failure
       test (``spare-cells-eco-fails``)
   * - P1
     - high
     - The plan capped the cluster at 1.0's 60.4 mW and the tile at 1.1's
       3.20 mW. The cluster counts each tile at the tile's own sign-off
       power, so the tiles' rise from 3.09 to 3.20 mW is 0.85 of the
       cluster's 0.88 mW rise, and the top's own power moved only from
       5.45 to 5.53 mW. The 0.9 mW that release 1.1's record charged to the
       top's hold buffers was the tiles' rise.
     - Targets per part: the tile at most 1.0's 3.0888 mW with its spares
       kept, the top's own power at most 1.0's 5.4529 mW, and the cluster as
       their sum with the SRAMs, at most 1.0's 60.3567 mW. A power split of
       each level, the tiles and SRAMs as rows of the cluster's. Release
       1.1's attribution is corrected in its record.
     - Sign-off power of both levels (goals); ``make power-split`` with the
       release bars; Release 1.3 record (Power)
   * - P2
     - medium
     - The neighbouring tiles' 30 ps and the ``stall_q`` 50 ps were printed
       by the clock arrival check for information only, so release 1.1
       passed with the middle columns 35.3 ps ahead of ``u_tile_r1c0`` at
       FF. The ``stall_q`` figure was taken against tile means.
     - Both are failing items of the clock arrival check at SS and FF, each
       with a failure test in CI. The ``stall_q`` figure is defined once
       (specification, Clocks), and release 1.2's value is recorded under
       that definition.
     - ``make clock-arrival``; ``clock-neighbours-fails``,
       ``clock-stall-fails``
   * - P3
     - medium
     - Insertion was bounded only at 595 ps, while the specification gives
       570 ps in all and 490 ps at the link output registers. A rebuilt tree
       also moves the mean insertion that the chip's tree is balanced to.
     - The 570 ps and the 490 ps (at SS) are failing items of the clock
       arrival check, which ``make signoff`` runs. The integration notes give
       release 1.3's mean insertion against 1.2's.
     - ``make clock-arrival``; ``clock-insertion-fails``,
       ``clock-link-fails``; integration notes (Clock)
   * - P4
     - medium
     - A cap on the top's total cell area at 1.1's less 112 um2 leaves
       0.27 um2 once the spares are kept, and synthesis drift alone is
       larger than the effect being measured.
     - The bar is set on the hold buffers: their count and area at the top
       at most 1.0's 3,214 and 259.3 um2. Every hold buffer of both levels
       is counted by the class of its endpoint, and total area is reported
       with the tree, gating, spares and hold buffers apart.
     - ``make hold-census`` with the release bars; Release 1.3 record
       (Hold buffers)
   * - P5
     - medium
     - With revision 2 in the RTL the revision-2 patch would fail to apply,
       and the ECO targets would break the build.
     - The revision-2 patches and 1.1's checksums left ``eco/``, and the
       ECO's stages and configuration left ``make signoff`` and CI. The ECO
       scripts stay, and the next change records its base's checksums with
       ``make eco-base-record``. Release 1.2 builds from dc4c96c.
     - ``make signoff`` and CI on the release 1.3 commit
   * - G1
     - medium
     - The link output registers were bounded at 490 ps of insertion from
       the ``clk`` port, while the constraints refer the network ports'
       550 ps to the registers' mean arrival, and the 490 ps rested on a
       146 ps allowance where its derivation named 105 ps. The bound was
       checked at SS only.
     - Every link output register must lie within 5% of the period of the
       mean arrival (62.5 ps at 800 MHz, 55.6 ps at 900 MHz), at SS and FF,
       in both grades, as a failing item of the clock arrival check. The
       specification derives the window and corrects the 490 ps.
     - ``make clock-arrival`` in each grade; ``clock-link-fails``,
       ``clock-link-early-fails``
   * - G2
     - medium
     - The tile's die and core were sized from the netlist's cell area, so a
       grade whose netlist grows would leave the locked outline.
     - Both grades take the die from the locked outline (79.704 x 72.090 um,
       1.08 um margin). The floorplan check's utilization window (62%, -3 to
       +2 points) judges the placed netlist.
     - ``make check-floorplan`` in both grades; ``check-floorplan-grown-fails``;
       the outline goals of both sign-off configurations
   * - G3
     - medium
     - Power at 900 MHz was bounded only as a whole, so growth at the top
       could hide under the tiles' share, and leakage was not recorded.
     - Each part has its bound at 900 MHz: 3.49 mW a tile, 6.05 mW for the
       top's own cells, 68.1 mW in all (release 1.3's dynamic power times
       900/800, its leakage, and 0.05 and 0.03 mW for SLVT). The power split
       records each part's leakage in both grades.
     - ``make power-split`` with the grade's bars; the power goals of
       ``pec_tile_900`` and ``pec_cluster_900``
   * - G4
     - medium
     - A faster grade invites RTL changes that differ between grades or
       change a cycle of behaviour under the locked testbench.
     - One RTL serves both grades. A change needs a reason from a report,
       keeps every cycle, adds at most 60 flops to the tile and no scan
       port, and is run again in the 800 MHz grade. Release 1.4 needed
       none: both grades are closed by placement, clock hooks and sizing.
     - ``bench`` and ``equiv`` in all four sign-off runs on one commit
   * - G5
     - medium
     - The issue loop's split, (160 + 800) x 1.05 + 40 + 42 + 30 = 1,120 ps,
       is 9 ps over a 1,111 ps period.
     - At 900 MHz the flag pin's path through the thread select has 790 ps,
       so the loop takes 1,109.5 ps (specification, Timing budgets).
     - The 900 MHz tile's constraints and its sign-off port budgets;
       flat timing of the issue loop at 900 MHz
