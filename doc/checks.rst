Own checks
==========

The sign-off command judges each level of the cluster alone. The checks here
cover the targets of the specification that it does not measure: timing and
clock arrival across the hierarchy, the threshold-voltage mix, the cluster
floorplan, the reset state from all-X and the scan chains. They read what the
sign-off runs of both levels leave behind, so they run after them, and
``make checks`` runs all of them.

Checks
------

======================= ===================================== ====================================================
Target                  Inputs                                Rule
======================= ===================================== ====================================================
``flat-timing``         final netlists and parasitics of      no negative setup or hold slack at SS and FF, on
                        both levels, functional constraints   the named paths below and at every endpoint of the
                                                              cluster
``flat-shift``          the same, shift constraints           no negative setup or hold slack at SS and FF, on
                                                              the scan paths below and at every endpoint of the
                                                              cluster
``clock-arrival``       the same                              the items of the clock plan (specification, Clocks)
                                                              at SS and FF: skew at most 100 ps and insertion at
                                                              most 570 ps over every register of ``clk``, the
                                                              link output registers within 5% of the period of
                                                              the registers' mean arrival,
                                                              neighbouring tiles' clock pins within 30 ps, and
                                                              ``stall_q`` within 50 ps of the endpoints of the
                                                              stall's second cycle
``vt-mix``              final netlists of both levels         SLVT at most 25% of the cells of the tile, of the
                                                              top's own cells and of the cluster
``cluster-floorplan``   the cluster's final DEF, the tile's   aspect 1.8 to 2.2, channels between tiles at most
                        abstract, the router's script         8 um, and the placement, pin and layer rules below
``spare-cells``         the routed DEFs of both levels, the   complete groups, tied inputs, open outputs, the
                        kit's LEFs and the tile's abstract    planned count, area share and register distance
                                                              below
``xcheck``              cluster RTL                           no output unknown from the third edge of each
                                                              reset on, and every response known
``scan-shift``          final netlists of both levels         every bit shifted into each of the 124 chains
                                                              arrives, no chain over 400 flops, and the chains
                                                              hold every scan flop
``power-split``         the power reports of both levels'     the rows add up to sign-off's power within 0.5%,
                        sign-off runs                         each tile counts at its own figure, and release
                                                              1.3's bars: the tile at most 3.0888 mW, the top's
                                                              own cells at most 5.4529 mW, the cluster at most
                                                              60.3567 mW
``hold-census``         final netlists of both levels, the    every hold buffer classed by the endpoint it
                        LEFs                                  serves, and the top's at most 3,214 in count and
                                                              259.349 um2 in area
``reset-paths``         cluster RTL, the tile taken as a      no path through logic alone from the output of a
                        black box                             reset synchronizer to the data or enable of a
                                                              register that the same reset does not clear, or
                                                              to the enable of a clock gate whose registers it
                                                              does not clear; the ports reached are listed
======================= ===================================== ====================================================

Flat timing
~~~~~~~~~~~

Both netlists are linked flat in the timer, one corner a session. The
cluster's parasitics are read first and each tile's then with its instance
path, so that every net that crosses a tile edge gets both halves. The run
fails on a warning of the parasitics reader and on any loaded driver without
parasitics, or with them in part. The one exception is a net named like the
tie cell that feeds it, as the cluster's tied-off mailbox inputs are: the
reader takes its inner nodes for pins of the cell and drops its parasitics,
which a constant net does not need, and the run notes how many there are.

The constraints are read with the clock tree built, so clocks are propagated
and the port delays count from the mean clock arrival. ``flat-timing`` reads
the functional constraints and ``flat-shift`` the shift constraints
(``constraints/pec_cluster_shift.sdc``), the two modes of the cluster's
sign-off configuration. They learn the corner and mode as they do in
sign-off's sessions, from ``SIGNOFF_CORNER`` (``SS`` or ``FF``),
``SIGNOFF_ROLE`` (``slow`` or ``fast``) and ``SIGNOFF_MODE`` (``func`` or
``shift``), set both as Tcl globals and in the environment. The mode is set
again just as the constraints are read, because the shared design loader
names the functional mode. Once they are read, every cell on the ``scan_en``
net inside each tile must see the mode's constant (0 in ``func``, 1 in
``shift``), or the run fails, so constraints of the wrong mode cannot pass. The SRAMs are read
from the same views as in sign-off, the scaled slow view at SS and the fast
view at FF, or the kit's typical view where ``FLAT_SRAM_VIEWS`` is empty.
Recovery, removal and clock-gating checks are on, as in sign-off. The run
fails if any edge-triggered register is reached by no clock, or if the rising
edge of its clock does not arrive at its clock pin, because its checks would
then drop out of every figure below. With the kit's library the timer passes
no rising edge through a clock gate whose enable or ``SE`` is held at 1, where
sign-off's copy of the library does. In the shift mode ``scan_en`` holds the
``SE`` pin of every clock gate at 1, so the shift runs read the sequential
libraries from sign-off's copy (``FLAT_SHIFT_LIBERTY``) and the rest from the
kit. The functional runs read the kit's libraries alone.

In the functional mode ``stall_q`` is found as the registers that drive the
tiles' ``stall`` pins, and the repeaters as the registers that drive a tile's
``bc_*`` pins. Each path group is reported by name, with its worst setup and
hold slack:

================================================== ===========================================
Group                                              Paths
================================================== ===========================================
stall cycle 1, ``u_tile_r<r>c<c>``                 through the tile's ``stall_req`` to
                                                   ``stall_q``
stall cycle 2, through ``u_tile_r<r>c<c>``         from ``stall_q`` through the tile's ``stall``
                                                   pin, to its intake registers and clock gates
stall cycle 2, to a kernel SRAM's address          from ``stall_q`` to the ``addr_in`` pins of
                                                   each ``fakeram_256x128``
stall cycle 2, to the repeater gates of a tile     from ``stall_q`` to the enables of the clock
                                                   gates of that tile's repeaters
stall cycle 2, to every endpoint                   from ``stall_q``
issue loop, a neighbour's flags into a tile        through the tile's ``mb_<d>_in_full`` pins,
                                                   for each side that has a neighbour
================================================== ===========================================

The stall and issue-loop groups exist only in the functional mode. In the
shift mode the named groups are the scan paths, which cross between the top
and the tiles:

================================================== ===========================================
Group                                              Paths
================================================== ===========================================
scan chains from the ``scan_in`` ports             from every ``scan_in`` port of the cluster
scan chains to the ``scan_out`` ports              to every ``scan_out`` port of the cluster
scan chains into ``u_tile_r<r>c<c>``               through the tile's ``scan_in`` pins
scan chains out of ``u_tile_r<r>c<c>``             through the tile's ``scan_out`` pins
================================================== ===========================================

In both modes every endpoint of the cluster is then judged for setup and hold
at both corners. The checks that bind are setup at SS and hold at SS and FF. The endpoints are those of the timer: the data and scan inputs of
every register of the top and the tiles, the SRAMs' input pins, the enables of the
clock gates, the asynchronous pins of the reset synchronizers and the output
ports. Each is placed by its name, in the top or in one of the eight tiles,
and the worst slack and the number of checks are reported for each part and
for the whole cluster. The worst slack found this way must equal the timer's
own worst slack to within 0.05 ps, or the run fails. An endpoint without a
check (an unconnected output, a pin held by case analysis, an SRAM's read
data) is not counted.

The summary gives, for each part, the worst setup and hold path (start and
end), and the worst eight paths of the cluster for each check. The full
reports of these paths, with the clock expanded and each net, slew and load,
are written beside it. Any negative slack, in a named group or in a part,
fails the run with a ``FAIL`` line that names both ends of the path.

Clock arrival
~~~~~~~~~~~~~

The arrival of ``clk`` at a register is taken midway between its early and
late arrival, at the rising edge, with the SRAMs' clock pins left out. The
SRAMs' views carry no macro attribute, so they are also known by their
masters (``fakeram_*``). The
registers on tile port paths are those on both sides of every tile port but
the clock, reset, straps and scan ports. For each corner and for each of the
two sets of registers, the report gives the number of registers, the earliest
arrival, the skew (latest less earliest) and the insertion (latest), with the
limits beneath. Each tile's registers are reported with their earliest and
latest arrival, skew and mean. The spread between the mean arrivals of
neighbouring tiles and the distance of ``stall_q`` from each tile's mean are
reported with the plan's 30 ps and 50 ps, and are not judged.

To show which branch of the tree sets the skew, the report then splits the
registers into the top's own registers, the link output registers among them
(``u_frontend.u_link_out``) and every tile register, each with its earliest
and latest arrival, skew and mean. The SRAMs' clock pins follow on a line of
their own, outside the skew, and then the spread of the eight tiles' mean
arrivals. Last, the earliest and the latest register are named with their
arrival and clock branch: the cells from the ``clk`` port to the register's
clock pin, each with its master and arrival, found by walking the timer's
graph back from the pin. The branch is named as the top's register tree, the
SRAM branch (through a ``clkbuf_sram_*`` buffer), the link output registers
or the tile that holds the register. These figures are for information and
are not judged.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Cells are counted by the flavour that their name ends in. Taps, fillers,
decaps, the SRAMs and the tiles are not counted. The cluster's figure counts
each tile's cells eight times with the top's own.

Cluster floorplan
~~~~~~~~~~~~~~~~~

The check reuses the DEF and LEF reader of the tile's floorplan check. Beyond
aspect and channels it holds the DEF to these rules:

* the eight tiles in R0, two rows of four, named by row and column
* the kernel SRAMs in MY west of the tiles, pins facing east, row 0's south of
  row 1's
* each column memory within its column's width and south of row 0, pins facing
  the middle of the south strip
* ``clk`` within 1 um of the centre of the south edge, ``rst_n`` and ``net_*``
  south, ``pclk``, ``presetn`` and ``apb_*`` west, ``scan_*`` north
* signal pins and wires on M1 to M7, supply pins on M8 or M9, and the router's
  signal and clock layers within M1 to M7

Spare cells
~~~~~~~~~~~

The check reads a level's routed DEF (components, their masters and
placements, and the connections of every net) and the LEF files for cell
sizes, classes and pin directions. A group is known by the index in the names
of its cells, ``spare_gNN_<kind>``, and must hold exactly the cells of the
specification's group (Spare cells), each of its planned master.

Every input of a group, the flip-flop's ``CLK`` among them, is on its tie
net ``spare_gNN_tie``, which the hold cell's ``L`` drives and which reaches no
cell outside the group. An output drives nothing, so it is on no net or on a
net without another pin. The flat timing checks leave the spare flip-flops
out of their count of clocked registers, since their clock pins are tied,
and say how many they left out.

============ ======== ====================== ===========================
Level        Groups   Spare area             Register to nearest group
============ ======== ====================== ===========================
``pec_tile`` 40       1% to 2%               at most 15 um
top          36       1% to 2%               at most 30 um
============ ======== ====================== ===========================

The spare area is a share of the level's standard-cell area, which counts
every standard cell but fill, decap and tap cells, the spares included. The
top counts its own cells only, never the tiles or the SRAMs. A register is
every flip-flop (master ``DFF*`` or ``SDF*``) that is not a spare, and the
centre of a group is the mean of its cells' centres. ``make spare-cells``
writes the figures of both levels to ``build/checks/spares``, with the centre,
the cells, the registers served and the reach of every group, and each level
ends in one verdict line (``spare cells of pec_tile: PASS``). A missing file,
an unparsed line in ``COMPONENTS`` or ``NETS``, a section count that differs
from its entries or a DEF without spares is a failure. ``make picture-spares``
draws both levels with their groups marked (``runs/pec_tile_spares.png``,
``runs/pec_cluster_spares.png``).

A metal-only change rewires some spares of the top and names them in its
record (``build/eco/patch/patch.json``), as a list of instance names under the
key ``used``. Given the record with ``--used``, the check holds every spare
that is not listed to the rules above, unchanged, and each listed spare to its
use. ``make spare-cells`` gives the record to the top's run when ``SPARES_USED``
names it. Every listed spare must have:

* no input on a tie net, and every input on a net with another pin
* the output on a net with at least one load
* the flip-flop's ``CLK`` on a net of the clock tree, that is, not a tie net and with at
  least one more pin
* the group's tie net and hold cell still in place, while a cell of the group
  with inputs is free

A listed name that is not a spare of the DEF, a name listed twice and a
listed hold cell are failures, and so is a spare in use (an input off its tie
net or an output with a load) that the record does not list. A missing or
unreadable record, or one without the list, fails the check.

The report then lists each used spare with its master, placement and the net
on every pin, and gives the count and names of the spares used. A free cell
is a spare that is neither listed nor in use. The spares left are given as
the free cells of each role and in total, with the hold cells left out, since
they hold the tie nets, and as the number of free groups. A free group still
has a free cell of each logic function: an inverter (``inv0`` or ``inv1``), a
NAND (``nand0`` or ``nand1``), a NOR (``nor0`` or ``nor1``), the AO21, the
OA21, the buffer, the XOR and the flip-flop. The tie-high and tie-low cells
do not count towards it. Last comes the worst distance from a register to the
nearest free group, which is not judged. Registers are those counted above,
so a used spare flip-flop is not among them. The limit on the distance to the
nearest group, used or not, still holds.

Reset and scan simulation
~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/xcheck_tb.sv`` starts the cluster RTL from all-X with both resets
asserted and every input known, and releases both resets. It checks every
output of ``pec_cluster`` at each edge of its clock from the third edge of
reset on, and drives a short sequence whose responses depend on the tiles'
``stall_req``, ``busy_*`` and mailbox flags: APB reads of both domains,
``STATUS`` and ``FENCE``, a blocking word passed from ``u_tile_r0c0`` to
``u_tile_r0c1`` in MIMD mode, and one kernel word played on both rows.

``tests/scan_shift_tb.sv`` holds ``scan_en`` high with both clocks at 10 ns,
shifts a different pseudo-random sequence into every chain for 600 cycles and
finds each chain's length and polarity from what arrives at its
``scan_out``. Every stage of a chain inverts, so the polarity is the length's
parity, unless a port buffer inverts too.

Reset paths
~~~~~~~~~~~

A synchronized reset asserts at any phase of its clock, so where it reaches a
register through logic, the register's input can change inside its setup
window. A register that the same reset clears is cleared again on the next
edge. Any other register, or the clock gate of one, can be left with a mixed
value or a runt clock. ``scripts/reset_paths.py`` elaborates the cluster's
RTL, with the tile as a black box, and follows each reset synchronizer's
output through combinational cells to the data and enable inputs of
registers, the enables of clock gates and the output ports. It decides
whether the reset clears a register by forcing the reset low and folding the
register's next-state logic to a constant, with every clock gate on its clock
open. Each path to a register or clock gate that the reset does not clear
fails the check, and a cell that it cannot fold on such a path fails it too.
The ports reached (``apb_pready``, ``net_in_ready`` and ``net_out_valid``,
which the specification holds low while their reset is asserted) and the
tiles' ``rst_n`` pins are listed, not judged.

Inputs
------

Each input is a make variable, so the checks can run on any build.

============================ =============================================
Variable                     Default
============================ =============================================
``TILE_SIGNOFF``             ``build/signoff/pec_tile``
``CLUSTER_SIGNOFF``          ``build/signoff/pec_cluster``
``TILE_FINAL_NETLIST``       ``$(TILE_SIGNOFF)/layout/final.v``
``CLUSTER_FINAL_NETLIST``    ``$(CLUSTER_SIGNOFF)/layout/final.v``
``TILE_PARASITICS``          ``$(TILE_SIGNOFF)/parasitics``, holding
                             ``SS.spef`` and ``FF.spef``
``CLUSTER_PARASITICS``       ``$(CLUSTER_SIGNOFF)/parasitics``
``FLAT_SDC``                 ``constraints/pec_cluster_func.sdc``
``FLAT_SHIFT_SDC``           ``constraints/pec_cluster_shift.sdc``
``FLAT_SHIFT_LIBERTY``       ``$(CLUSTER_SIGNOFF)/liberty`` followed by the
                             kit's library folder, holding sign-off's copy
                             of the sequential libraries
``FLAT_SRAM_VIEWS``          ``$(SRAM_VIEWS)``, the SRAMs' scaled views;
                             empty for the kit's typical view
``CLUSTER_CHECKED_DEF``      ``build/pec_cluster/6_final.def``
``CLUSTER_CHECKED_TILE_LEF`` ``build/pec_cluster/tile_views/pec_tile.lef``
``CLUSTER_ROUTER``           ``flow/pec_cluster/route.tcl``
``CHECKS_THREADS``           4
============================ =============================================

Each timer session loads about 200,000 cells and takes several minutes, most
of it in reading the constraints, whose port delays need the mean clock
arrival. The six sessions of ``flat-timing``, ``flat-shift`` and
``clock-arrival`` are separate targets (``flat-timing-SS``, ``flat-shift-SS``
and so on), so ``make -j2`` runs two at a time. Reports and logs go to ``$(CHECKS_WORK)``, by default ``build/checks``,
one set a corner (``<c>`` is ``SS`` or ``FF``):

========================================= ==================================================
Report                                    Contents
========================================= ==================================================
``flat_timing/flat_timing_<c>.txt``       the named groups, the parts and the worst paths
``flat_timing/flat_paths_<c>.txt``        full reports of each group's and each part's
                                          worst paths
``flat_timing/flat_timing_<c>.log``       the timer's output, ``FAIL`` lines and the verdict
``flat_shift/flat_timing_<c>.txt``        the same three for the shift mode, with the scan
``flat_shift/flat_paths_<c>.txt``         groups in place of the named groups
``flat_shift/flat_timing_<c>.log``
``clock_arrival/clock_arrival_<c>.txt``   skew and insertion, each tile's arrivals, the
                                          split by branch, and the earliest and latest
                                          register with its clock branch
========================================= ==================================================

Checks of the metal-only change
-------------------------------

``make checks-eco`` runs the checks of ``make checks`` on the build of the
metal-only change of the cluster and writes its reports and logs to
``build/checks_eco``, apart from the base's reports in ``build/checks``. It
sets the inputs of the checks from the variables below and runs the checks in
a make of its own. Because the tile does not change, its netlist, parasitics
and DEF, the tile's abstract and the router's script are still those of the
base. The four-state reset check reads the RTL named in the
change's design description, and the spare report reads the change's record
for the top. The tile's spares are checked as in the base.

====================== ===================================== ==========================================
Variable               Default                               Sets
====================== ===================================== ==========================================
``CHECKS_ECO_SIGNOFF`` ``build/signoff/pec_cluster_eco``     ``CLUSTER_SIGNOFF``, and with it the
                                                             cluster's netlist, parasitics and shift
                                                             libraries
``CHECKS_ECO_DEF``     ``build/pec_cluster_eco/6_final.def`` ``CLUSTER_CHECKED_DEF`` and
                                                             ``SPARES_CLUSTER_DEF``
``CHECKS_ECO_USED``    ``build/eco/patch/patch.json``        ``SPARES_USED``, the record given to the
                                                             spare report with ``--used``
``CHECKS_ECO_DESIGN``  ``designs/pec_cluster_eco.json``      ``CLUSTER_RTL``, from its ``files``
``CHECKS_ECO_WORK``    ``build/checks_eco``                  ``CHECKS_WORK``, ``SIM_WORK`` and
                                                             ``SPARES_WORK`` (its ``spares`` folder)
``CHECKS_ECO_TARGETS`` the eight checks of ``make checks``   the checks that are run
====================== ===================================== ==========================================

Before any check runs, ``checks-eco-inputs`` prints every input as the checks
themselves will read it, with the report folders, and fails if an input
cannot be read, if the design description names no RTL or if a report folder
lies inside ``build/checks``. Reports keep the names and layout of the
base's, under ``build/checks_eco``. Give ``-k`` to run the remaining checks
after one has failed.

Failure tests
-------------

``make checks-fail`` runs every check on a small bad input and passes only if
the check fails for the planted reason.

============================== ============================================ ==========================================
Target                         Bad input                                    Expected failure
============================== ============================================ ==========================================
``flat-timing-fails``          ``tests/cases/flat_case.py --fault           setup of stall cycle 2 through each tile
                               slow_stall``, 60 buffers after the tile's
                               ``stall`` pin
``flat-endpoint-setup-fails``  the same with ``--fault late_operand``, 60   setup at SS of the endpoints in
                               buffers between ``u_tile_r1c3``'s repeater   ``u_tile_r1c3``, and of no named group
                               and its ``bc_op`` pin                        or other part
``flat-endpoint-hold-fails``   the same with ``--fault late_flag_clock``,   hold at FF of the endpoints in each of
                               12 buffers in the clock of the tile's flag   the eight tiles, and of no named group
                               register                                     or the top
``flat-shift-hold-fails``      the same with ``--fault late_scan_clock``,   hold at FF in the shift mode, of the scan
                               12 buffers in the clock of the top's scan    chains out of ``u_tile_r1c3`` and of the
                               register after ``u_tile_r1c3``               top's endpoints, and of no other group or
                                                                            part
``clock-arrival-fails``        the same with ``--fault late_clock``, 12     skew over every register
                               buffers in the clock of one tile
``clock-link-fails``           the same with ``--fault late_link_clock``,   link output registers, 76.9 ps after the
                               a buffer in a link register's clock          mean against 62.5 ps
``clock-link-early-fails``     the same with ``--fault                      link output registers, 65.9 ps before the
                               early_link_clock``, a link register on the   mean against 62.5 ps
                               ``clk`` port ahead of the root buffer
``vt-mix-fails``               ``tests/cases/vt_tile_slvt.v``, three SLVT   SLVT share of the tile
                               cells in five
``cluster-floorplan-fails``    ``tests/cases/cluster_wide_channel.def``     channel between columns 1 and 2
``spare-cells-fails``          ``tests/cases/spare_case.py --fault          worst register distance in the empty
                               bare_northeast``, a block of 16 groups       quarter, and no other failure
                               with the four north-east ones deleted
``spare-cells-eco-fails``      ``tests/cases/spare_case.py --change``, two  with ``used`` and its record, a pass with
                               NANDs and an inverter of group g05 wired     3 spares used and 15 of 16 free groups;
                               before a register's ``D`` (``used``), one    with ``still_tied``, the NAND's ``B``
                               NAND input left on the tie net               still on the tie net and nothing else;
                               (``still_tied``), the inverter left out of   with ``unlisted``, the inverter in use
                               the record (``unlisted``), and a record      but not listed; a record without its
                               without its list                             list
``xcheck-fails``               ``tests/cases/xcheck_link_out_reset.patch``  ``net_out_valid`` unknown after reset
                               on a copy of the RTL
``scan-shift-fails``           ``tests/cases/scan_broken_chain.sed`` on a   the cut chain in each of the eight tiles
                               copy of the tile netlist
``reset-paths-fails``          ``tests/cases/reset_paths``, a register      the register, and not the counter beside
                               loaded through an AND with a reset that      it that the same reset clears
                               does not clear it
============================== ============================================ ==========================================
