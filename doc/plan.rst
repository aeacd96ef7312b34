Beaufort-PEC cluster specification
==================================

Beaufort-PEC is the eight-PE processing cluster of the image and graphics
processor. Eight processing elements (PEs) stand in two rows of four. Each PE is
one hardened tile, ``pec_tile``, placed eight times under the cluster top,
``pec_cluster``. The top holds two row controllers with their 256x128 kernel
SRAMs, four column controllers with their 256x64 column memories, the broadcast
repeaters, the group stall register, a front end on two 128-bit network links
and a 32-bit APB configuration slave. The chip carries eight clusters. The kit
is ASAP7, the compute clock ``clk`` runs at 800 MHz and the APB clock ``pclk``
at 200 MHz, asynchronous to it.

The PE follows sections 2 and 3 of "Design and implementation of processing
element of polymorphous array architecture for graphics and image processing"
(instruction format, blocking and non-blocking neighbor access, four-stage
pipeline). The front end, row and column controllers follow section 2 of
"Design and implementation of SIMD controller for a shared-clock multithreading
processor" (command packets, kernel index table, column memories). Ports,
registers and packet formats are in the interface description
(``doc/interface.rst``).

Row 0 is the south row and row 1 the north row. Column 0 is the west column.
The tile in row ``r`` and column ``c`` is ``u_tile_r<r>c<c>``.

Instruction set
---------------

A bundle has 90 bits: the ALU slot in [89:45] and the MAC slot in [44:0]. Both
slots have the 45-bit format of the PE reference, section 3.1.

========== ====== ===================================================
Field      Bits   Use
========== ====== ===================================================
``blk``    44     blocking flag for the slot's mailbox accesses
``op``     43:38  opcode
``dst``    37:27  destination address, or branch target for branches
``srca``   26:16  source A address
``srcb``   15:0   source B address, or a 16-bit immediate
========== ====== ===================================================

Operand addresses
~~~~~~~~~~~~~~~~~

Addresses are 11 bits. Source B uses its low 11 bits as an address unless the
opcode takes an immediate, in which case all 16 bits are the immediate, sign
extended to 32 bits.

=========== ======== ================================================== ==========================================
Address     Name     Read                                               Write (ALU slot only)
=========== ======== ================================================== ==========================================
0           ``MBN``  mailbox from the north neighbor                    fills the north neighbor's mailbox from S
1           ``MBE``  mailbox from the east neighbor                     fills the east neighbor's mailbox from W
2           ``MBS``  mailbox from the south neighbor                    fills the south neighbor's mailbox from N
3           ``MBW``  mailbox from the west neighbor                     fills the west neighbor's mailbox from E
4           ``COL``  column mailbox (words from the column memory)      sends a result word to the column memory
5           ``SCL``  the bundle's scalar operand in SIMD mode, else 0   discarded
6           ``ACC``  the thread's accumulator, before this bundle       discarded
7           ``ID``   {26'b0, tile_row, tile_col[1:0], thread[2:0]}      discarded
8 to 15     r0-r7    the thread's registers                             the thread's registers
16 to 2047           0                                                  discarded
=========== ======== ================================================== ==========================================

Every thread has its own registers, accumulator and mailboxes. Thread ``t`` of
a PE fills the mailboxes of thread ``t`` of its neighbors.

ALU slot opcodes
~~~~~~~~~~~~~~~~

Opcode bit 5 selects the immediate form of source B for every ALU opcode. In
the table, ``b`` is the operand or the sign-extended immediate. Shift amounts
are ``b[4:0]``.

====== ========== ==========================================================
Code   Name       Result
====== ========== ==========================================================
0x00   ``NOP``    none
0x01   ``ADD``    a + b
0x02   ``SUB``    a - b
0x03   ``AND``    a & b
0x04   ``OR``     a | b
0x05   ``XOR``    a ^ b
0x06   ``SLL``    a << n
0x07   ``SRL``    logical right shift of a by n, rounded half up
0x08   ``SRA``    arithmetic right shift of a by n, rounded half up
0x09   ``SLT``    1 if a < b as signed numbers, else 0
0x0A   ``SLTU``   1 if a < b as unsigned numbers, else 0
0x0B   ``MIN``    the smaller of a and b, signed
0x0C   ``MAX``    the larger of a and b, signed
0x0D   ``PACKB``  {16'b0, sat8(a), sat8(b)}
0x0E   ``PACKH``  {sat16(a), sat16(b)}
0x0F   ``LUI``    {b[15:0], 16'b0}
0x10   ``BEQ``    branch to ``dst[3:0]`` if a == b
0x11   ``BNE``    branch if a != b
0x12   ``BLT``    branch if a < b, signed
0x13   ``BGE``    branch if a >= b, signed
0x14   ``JMP``    branch to ``dst[3:0]``
0x15   ``HALT``   the thread stops
====== ========== ==========================================================

The rounded shifts give floor(a / 2^n + 1/2), computed without overflow, and
return ``a`` for n = 0. ``sat8`` and ``sat16`` clamp a signed 32-bit value to
the signed 8-bit or 16-bit range. All other arithmetic is two's complement and
wraps. Any other opcode is a ``NOP``. Branches, ``JMP`` and ``HALT`` write no
destination. In SIMD mode they act as ``NOP`` and read no operand, since the
row controller owns the program counter.

An opcode reads only the operands that its result uses. ``LUI`` reads source
B alone, and ``JMP``, ``HALT``, ``NOP`` and the unlisted opcodes read none, so
their fields never touch a mailbox.

MAC slot opcodes
~~~~~~~~~~~~~~~~

The MAC slot multiplies ``a[15:0]`` and ``b[15:0]`` as signed 16-bit numbers.
Opcode bit 5 again selects the immediate form of source B.

====== ========= ===========================================================
Code   Name      Effect
====== ========= ===========================================================
0x00   ``NOP``   none
0x01   ``MUL``   acc = a16 * b16, and ``dst`` = acc
0x02   ``MAC``   acc = acc + a16 * b16 (wrapping), and ``dst`` = acc
0x03   ``MSU``   acc = acc - a16 * b16 (wrapping), and ``dst`` = acc
====== ========= ===========================================================

Any other opcode is a ``NOP``. The MAC slot writes only registers. A MAC slot
destination outside 8 to 15 is discarded and never waits.

Bundle semantics
~~~~~~~~~~~~~~~~

Both slots of a bundle read their sources before either writes. When both
slots, or both sources of one slot, read one mailbox, the word is taken once
and both get it. When both slots write one register, the MAC slot's value is
kept. A bundle that makes a blocking access waits, whole, until every blocking
access of the bundle can complete. A blocking read waits for its mailbox to be
full, takes the word and empties it. A blocking write waits for the receiving mailbox to be empty and
fills it. A non-blocking read of an empty mailbox (or of an empty thread-0
column FIFO) returns the newest word it held, which is zero after reset, and
leaves the mailbox empty. A non-blocking read of a full mailbox
takes the word and empties it. A non-blocking write fills the mailbox and
overwrites a word that is still there. The blocking flag of a slot applies to
every mailbox address among that slot's sources, and in the ALU slot to its
destination as well.

A PE at the cluster edge has no neighbor on that side. An access toward a
missing neighbor never blocks, its reads return 0 and its writes are
discarded.

PE pipeline and threads
-----------------------

The pipeline has four stages.

===== ==========================================================================
Stage Work
===== ==========================================================================
F     thread select and bundle fetch from the kernel buffer (MIMD), or intake of
      the broadcast stream (SIMD)
D     decode, register file read with bypass of the results being written
E     ALU operation, branch resolution, mailbox reads and blocking decision,
      MAC multiply
W     register writes of both slots, MAC accumulate
===== ==========================================================================

Register writes and the accumulator update happen on the edge at which the
bundle leaves W. Mailbox fills and empties happen on the edge at which the
bundle leaves E. A fill toward a neighbor is held for one cycle in the
sender's boundary register and lands in the neighbor's mailbox on the next
edge. The sender counts a fill that is still in its boundary register as
filling that mailbox, so a following blocking write of the same thread waits.
Every access commits exactly once. When a fill and an empty of one mailbox
fall on the same edge, the mailbox holds the new word and is full. A fill from
a neighbor or from the column controller is always taken, whatever the
receiving PE is doing.

The register file holds ``NUM_THREADS`` x 8 registers of 32 bits in flops,
with four read ports and two write ports. Results are bypassed from W to E and
written through to D, so ALU results are visible to the next bundle. The MAC
result is produced in W, so it is not bypassed to E (see the programming
rules).

MIMD mode
~~~~~~~~~

The PE has ``NUM_THREADS`` threads, five in this design, the count that the
trial synthesis set within the accepted 2 to 5. Each thread has a 4-bit
program counter into the 16-bundle kernel buffer and a
running flag. A thread starts on a thread-start command and stops on ``HALT``.
Its program counter advances by one, modulo 16, after every bundle, or takes
the branch target when a branch is taken.

In every cycle, F picks the next ready thread after the last one issued, in
round-robin order, and fetches its bundle. A thread is ready when it is
running, it has no bundle in D or E, and every blocking access of its next
bundle can complete now. For a read that means a full mailbox; for a write to a
neighbor, an empty mailbox there and no fill of this thread in the sender's
boundary register; for a result word, ``col_out_full`` low, no result word in the PE's own
boundary register, and no bundle of any thread that writes ``COL`` in D or
E. Because a
thread has at most one bundle in D or E and only that thread changes the flags
that it waits on, an issued bundle never blocks. A thread that is not ready is
skipped, and a PE in MIMD mode never stalls. With three or more threads ready,
the PE can issue one bundle every cycle. A thread issues at most once every three
cycles.

SIMD mode
~~~~~~~~~

A row plays a kernel from its kernel SRAM. Every PE of the row executes the
broadcast bundles in thread 0's context, one bundle every cycle, and the other
threads wait. The kernel starts with a control beat that puts the PE in SIMD
mode and ends with one that returns it to MIMD mode. MIMD issue stops when the
enter beat leaves the intake, and resumes when the leave beat leaves E.
Thread 0's program counter and running flag are kept across a kernel.

A thread start for a thread that has a bundle in D or E waits in the intake
until that bundle leaves E. The bundle completes as issued, and then the PC
and the running flag are set. A bundle beat that arrives outside SIMD mode
runs in thread 0's context, and a control beat of an unknown kind is
dropped.

Each kernel SRAM word holds a bundle in [89:0] and its scalar operand in
[121:90]. Bits [127:122] are not used.

Column mailbox
~~~~~~~~~~~~~~

Thread 0's column mailbox is a four-word FIFO, in both modes. Every other
thread's column mailbox holds one word. The column controller refills them on
credit, so it never sends a word that has no room. A read of ``COL`` takes the
oldest word of the FIFO, and it is full while the FIFO holds a word.

SIMD timing and the group stall
-------------------------------

The cycle of the kernel SRAM read is N. Every stage below is a register, and
every tile sees the same latency.

===== ============================ ==========================================
Edge  Register                     Place
===== ============================ ==========================================
N     SRAM address captured        row controller
N+1   broadcast source register    row controller
N+2   broadcast repeater           top, beside the tile's pins
N+3   port register P              tile, at its pins
N+4   D stage                      tile decode
===== ============================ ==========================================

A bundle and its scalar operand so reach every tile's decode four cycles after
the SRAM read, which is the figure that the compiler schedules against.

Each tile moves its bundles through D, E and W whenever the bundle in E can
complete, so a blocked access holds only the bundle that makes it and those
behind it. Ahead of D the tile keeps an intake FIFO of three bundles, the port
register P and two more. In normal flow it holds one bundle, in P. The tile
raises ``stall_req``, a register at its boundary, whenever its intake holds
two or more beats after an edge. The top ORs the requests of the tiles of
the rows that are playing into one register, ``stall_q``. During the cycle
after ``stall_q`` rises, it reaches the enables of every broadcast stage of
the playing rows (the row controller's address and source registers, the
repeaters and each tile's intake), so that the stream stops on the second
edge after ``stall_req``. The intake takes the one or two bundles that arrive
in the meantime, and never more than three are held. The SRAM's own output
cannot be held, so while ``stall_q`` is high the SRAM address pins take the
address of the last read, and the SRAM reads the same word again.

A tile whose intake has drained to one bundle drops ``stall_req``, and the
stream resumes on the second edge after that. A tile that is not blocked
drains its own backlog while the stream is stopped, so the tiles of a group
can slip against each other by up to five bundles during a stall (the two
in D and E and the three in the intake).

``stall_q`` holds a row only while it plays. A row plays from the edge at
which its kernel starts until every tile of the row has retired the kernel's
last bundle, so a block on the last bundles of a kernel still stops the
stream. Kernel-buffer loads, thread starts, kernel SRAM and index table writes
and the next kernel of a row wait until it has stopped playing. A kernel run
command that names both rows starts them on the same edge, and they form one
group.

The issue loop and the stall close within one and two cycles respectively.
Their budgets are derived under `Timing budgets`_.

Loading scheme
--------------

The front end receives command packets on the inbound link, one command at a
time in arrival order, and sends response packets on the outbound link. The
packet formats are in the interface description. A command that has to wait
(a write to a playing row, say) holds the commands behind it, while the
link's buffer takes beats until it is full and ``net_in_ready`` falls.

Kernel SRAM writes, kernel-buffer loads and thread starts go to the row
controller of their row. Kernel-buffer loads and thread starts travel as
beats on the row's broadcast bus, in order with the row's other beats, and
name the tiles of the row that take them.

A kernel is an entry of the row's 16-entry kernel index table: a start
address, a length of 1 to 256 words and a repeat count of 1 to 256. The row
controller plays words ``start`` to ``start + length - 1`` (modulo 256), as
many times as the repeat count, without a bubble between repeats. When the
kernel has stopped playing on every row that the command named, the front end
sends a completion response with the number of cycles that each row played,
from its first SRAM read to its last, stalled cycles included.

Column memories
~~~~~~~~~~~~~~~

Each column controller owns a 256x64 column memory. A row of it holds one
32-bit word for each of the column's two PEs: [31:0] for the PE of row 0
(lane 0) and [63:32] for the PE of row 1 (lane 1). The front end writes and
reads whole rows. A stream command reads rows in turn and delivers each
enabled lane's word to that PE's column mailbox of the named thread, as
credit allows, so that one SRAM read serves both PEs of a column in the same
cycle. A stream delivers a row to both enabled lanes together, once both have
room, and stays active until its last row has been delivered. A stream with a
zero count, no lane, or a thread beyond the PE's threads has no effect and
does not wait. A result word that a PE writes to ``COL`` goes to the next
row of that PE's result area: the word stands in its own lane and the other lane of that
row is written with zero.

The SRAM has one port. In a cycle it serves, in this order of priority, a
front-end access, a result write, a stream read. In SIMD mode a row of the
column memory feeds both PEs of the column every cycle, so each PE can take a
fresh word every cycle and the cluster sustains eight multiply-accumulates per
cycle.

APB slave
~~~~~~~~~

The APB slave runs on ``pclk``. Its own registers are in the ``pclk`` domain.
Registers that the compute side uses are kept in ``clk``-domain registers
and reached through a four-phase request and acknowledge handshake, so an
access to them takes wait states. The register map is in the interface
description.

The slave exists in two revisions, and ``ID[7:0]`` holds the revision number.
A write to a read-only register (``ID``, ``STATUS`` or ``CMDCNT``) leaves it
unchanged. Revision 1 completes such a write without error. Revision 2
completes it with ``apb_pslverr`` in the same cycle, which is the access phase
for ``ID`` and ``STATUS`` and the end of the handshake for ``CMDCNT``. Nothing
else differs between the two (interface description, APB registers).

Resets
------

``rst_n`` resets the compute domain and ``presetn`` the APB domain. Both
assert asynchronously and release through two-flop synchronizers. Each reset
is also synchronized into the other domain, and both halves of every crossing
are reset by either reset. Every other flop has a synchronous reset, and the
synchronized reset is ORed into the enable of every clock gate whose
registers have a reset value. Because a synchronized reset asserts at any
phase of its clock, it reaches the data or enable input of a register, or the
enable of a clock gate, only where it clears that register. The APB slave
takes the compute reset into its response logic through a register clocked by
``pclk``. Three groups of flops in the APB crossing differ. The acknowledge
that crosses into the ``pclk`` domain is set at once by either reset. The
request fields and the read data have no reset, so that neither reset changes
them while the other half can still read them. After either reset the ``clk``
half serves a request only once it has seen the request low, and the ``pclk``
half starts one only once it has seen the acknowledge low, so a request from
before the reset is never served. SRAM contents are not reset.

========================= ======================================================
Reset                     Effect
========================= ======================================================
``rst_n`` alone           Clears every tile (threads stopped, mailboxes empty
                          with zero words, registers and accumulators zero;
                          the kernel buffer is not defined until loaded), the row and column
                          controllers, the front end and its link buffers, the
                          index tables and the compute-domain APB registers.
                          Every result area starts at row 0.
                          ``net_in_ready`` and ``net_out_valid`` are low while it
                          is asserted. An APB access to a compute-domain register
                          that is pending or arrives while ``rst_n`` is asserted,
                          as seen in the ``pclk`` domain, completes with
                          ``apb_pslverr``; ``pclk``-domain registers still work.
``presetn`` alone         Clears the APB slave's registers and both halves of the
                          APB crossing. A compute-domain register write that had
                          not been acknowledged is either applied whole or not at
                          all. Compute-domain state and traffic on the links go
                          on. ``apb_pready`` is low while it is asserted.
Both                      Everything above.
========================= ======================================================

After ``rst_n`` ends, ``net_in_ready`` rises on the ``clk`` edge after the
synchronized release, so the inbound link takes a beat in the first cycle.
The first APB access after ``presetn`` may start its setup phase on the third
``pclk`` edge after ``presetn`` rises, the first edge after the synchronized
release (``apb_psel`` high and ``apb_penable`` low at that edge). An access
that starts earlier is not answered.

Programming rules
-----------------

Software must keep these rules. The reference model rejects a program that
breaks rule 1, 2, 5 or 6. It does not check the other rules, but it also
rejects any program that deadlocks, or whose results differ, under the
schedules that it runs, such as one with a two-way exchange (rule 3) or with
a row command ahead of the data that its own row's kernel needs (rule 4).

1. In SIMD mode, the bundle right after one whose MAC slot executes
   ``MUL``, ``MAC`` or ``MSU`` must not read ``ACC``, nor the register that
   the MAC slot writes. The value that it would read is not defined.
2. The PEs of a SIMD group can slip against each other by up to five bundles
   during a stall. A word passed between PEs of a group needs blocking
   accesses at both ends; the result of a non-blocking transfer inside a
   group depends on timing.
3. When both rows play as one group, a blocking access of bundle ``k`` in one
   row may wait for a word written by bundle ``k`` of the other row only if
   bundle ``k`` of that row does not itself wait for a word from this row.
   Otherwise the word must come from an earlier bundle or from outside the
   group. A two-way exchange within one bundle deadlocks, since a fill
   commits only when its bundle leaves E.
4. All column data, and all words from outside, on which a running kernel
   depends must precede the next command for that row, or for the other row
   while both play, on the inbound link (a kernel SRAM write, index table
   write, kernel-buffer load, thread start or kernel run). That command waits
   for its row's kernel to end and holds the link behind it, and rows that
   play at the same time stall together on ``stall_q``.
5. A kernel-buffer entry must not be loaded while a thread of that PE can
   fetch it.
6. A blocking access of bundle ``k`` in a group must never wait for a word
   written, or a mailbox emptied, by a later bundle of the group. Rows started
   by different ``KERNEL_RUN`` commands must not pass words to each other
   while both play.
7. Result words need blocking writes, unless the PE is known to have no
   result word pending, because a non-blocking result write that finds no
   room is dropped.
8. A thread's program must not read its column mailbox without a stream that
   fills it, and a stream must not carry more rows than its threads read. A
   blocking read of an empty mailbox that nothing fills waits forever, as does
   a blocking write to a mailbox that nothing empties. Rows that no thread
   reads stay in the column mailboxes, and once those are full the stream
   stays active and a ``FENCE`` waits for it.
9. Two rows may read one column while both play only as one group (one
   ``KERNEL_RUN`` naming both rows) whose kernels read it in the same bundles,
   through one stream with both lanes. A second stream on that column waits
   for the first, and a stream with both lanes delivers a row only when both
   lanes have room, so rows that read it at different points stop each other.
10. A stream to a MIMD thread must have ended before a kernel that reads the
    same column starts on its row, since the kernel pauses the thread.
11. The readers of a stream with both lanes must not wait for each other
    between its words, for the reason in rule 9.

Floorplan
---------

The tile is near-square at 62% utilization and routes on M1 to M6. The
trial synthesis gave 16,068 cells and 2,750 um2 at five threads, the count
nearest the planned 24,000 cells (the kit's cells are larger than the
estimate assumed, so the plan's area was reached with fewer of them). Scan,
the clock tree and repair add about 20% to the area, so the cells take about
3,300 um2 and the core about 5,400 um2 at 62%, near 78 x 70 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 5115b6d, the last commit that changed ``rtl/``.
The outlines that the 62% tile floorplan and the cluster floorplan give, as
the flow builds them from that RTL, are:

=========== ======================= =========== ==========================
Level       Die (width x height)    Die area    Core (width x height)
=========== ======================= =========== ==========================
pec_tile    79.704 x 72.090 um      5,745.9 um2 77.544 x 69.930 um
pec_cluster 371.520 x 204.120 um    75,835 um2  aspect ratio 1.82 to 1
=========== ======================= =========== ==========================

Both outlines are goals of the sign-off configurations. After freeze, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message.

============================= ================================================
Tile edge                     Pins
============================= ================================================
South                         ``clk`` at the centre, ``rst_n``, ``bc_*``,
                              ``stall``, ``stall_req``, ``busy_*``, ``col_*``,
                              ``mb_s_*``, straps, ``scan_*``
North                         ``mb_n_*``
East                          ``mb_e_*``
West                          ``mb_w_*``
============================= ================================================

The register file is the congestion hot spot at 62%. Its read multiplexers
are placed between the register bits and the D-stage operand registers, and
the kernel buffer sits beside the thread select so that the issue loop stays
short.

The cluster places the eight tiles in R0 as a 2 x 4 array with 8 um
channels. The other units stand in three strips around the array.

=============== =============================================================
Region          Contents
=============== =============================================================
Tile array      2 x 4 tiles in R0, channels of 8 um between tiles
West strip      kernel SRAMs K0 (south) and K1 (north) stacked in MY, pins
                facing east, the row controllers beside them, the APB slave in
                the south-west corner
South strip     column memories M0 to M3 under their columns, the column
                controllers, the front end under the middle columns, row 0's
                repeaters under the row 0 tiles' south pins
Central channel row 1's repeaters under the row 1 tiles' south pins,
                ``stall_q`` at the centre
=============== =============================================================

With a tile of 78 x 70 um, the array is 4 x 78 + 3 x 8 = 336 um wide and
2 x 70 + 8 = 148 um tall. The west strip takes the 16.7 um SRAMs and about
16 um of controller logic, and the south strip the 42 um column memories and
a few microns of logic. The cluster so comes to about 369 x 193 um, 1.91 to
1, within the allowed 1.8 to 2.2. The two kernel SRAMs, 84 um tall each, fit
the west strip's height. Row 0's north pins face row 1's south pins across
the central channel, so the N and S mailboxes between the rows are short.

=========================== ================================================ ======
Cluster interface           Ports                                            Edge
=========================== ================================================ ======
Compute clock and reset     ``clk``, ``rst_n``                               south
Inbound and outbound links  ``net_in_*``, ``net_out_*``                      south
APB                         ``pclk``, ``presetn``, ``apb_*``                 west
Scan                        ``scan_en``, ``scan_in``, ``scan_out``           north
=========================== ================================================ ======

Each pin's place along its edge is part of the interface from release 1.2 on,
since the chip's floorplan connects to it. From release 1.3 the floorplan
places every signal pin from a map generated from release 1.2's abstract, and
a rebuild of the cluster keeps its abstract equal to that one.

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a small
logic fix can be made in metal alone. Every group holds the same cells, all
LVT and all of kinds that the flow already places:

=============================== ===== ==========
Cell                            Count Width (um)
=============================== ===== ==========
``INVx2_ASAP7_75t_L``           2     0.216
``NAND2x1_ASAP7_75t_L``         2     0.324
``NOR2x1_ASAP7_75t_L``          2     0.324
``AO21x1_ASAP7_75t_L``          1     0.324
``OA21x2_ASAP7_75t_L``          1     0.378
``BUFx2_ASAP7_75t_L``           1     0.270
``XOR2x2_ASAP7_75t_L``          1     0.594
``DFFHQNx1_ASAP7_75t_L``        1     1.080
``TIEHIx1_ASAP7_75t_L``         1     0.162
``TIELOx1_ASAP7_75t_L``         2     0.162
=============================== ===== ==========

A group is 14 cells in 4.86 um of row, 1.312 um2. The cell library has no
two-input multiplexer, so the XOR gate stands for it, and the AND-OR and
OR-AND gates build one with an inverter. One of the two tie-low cells holds
the group's inputs, and the other, like the tie-high cell, is free for a fix
that needs a constant.

=========== ====== ===== ========== ======================= ==============
Level       Groups Cells Area       Share of the cell area  Worst distance
=========== ====== ===== ========== ======================= ==============
pec_tile    40     560   52.5 um2   about 1.4%              15 um
pec_cluster 36     504   47.2 um2   about 1.5%              30 um
=========== ====== ===== ========== ======================= ==============

The share counts every standard cell but fill, decap and tap cells, at the
routed level. The worst distance is from any register to the centre of its
nearest group. Counted with its eight tiles, the cluster carries 356 groups.

Spread
~~~~~~

The groups are placed by the registers that a fix is likely to touch. The
first groups of the tile sit at the centre of the decode registers, the
execute-stage control and MAC registers, the operand registers (the register
file's read side), the writeback registers (its write side) and each of the
four mailboxes. The first groups of the top sit at the centre of the front
end, the inbound and the outbound link queue, the APB slave, each row and
column controller and the stall register. Every further group goes to the
register that lies farthest from all groups so far, so that the worst
distance shrinks with each one and the groups thin out where the registers
do. A group may stand inside a fence and then joins it, so that legalizing
keeps it there. At the top, where farthest-point placing left the worst
register 22.2 um from a group in release 1.3's first build, the groups so
placed are then refined: in each round one of them moves to the room at or
around the worst register where that lowers the worst distance most, until
no move does or twenty rounds have passed. The seeded groups stay on their
units.

Holding
~~~~~~~

Every input of a group is tied low by its holding tie cell and every output
is open, so the spares do not switch. The gates, the tie cells and the tie
nets are marked dont_touch, so that repair neither removes nor resizes them.
The spare flip-flop is a plain ``DFFHQN`` and never joins a scan chain: the
spares are inserted after the chains are stitched. Its data input and its
clock pin are tied low like every other spare input. A clock pin on the tree
would cost a sink per group, with the branch that reaches it, and in releases
1.1 and 1.2 that was 0.11 mW of the tile's 3.20 mW.

A fix that needs a register moves the spare's clock pin from the tie net to
the nearest leaf net of the clock it needs (``clk``, a clock gate's output or
``pclk``), a change in metal whose arrival differs from that leaf's registers
by the wire alone. A fix frees a spare input by cutting its wire to the tie
net, and routes on the signal layers (M2 to M6 in the tile, M2 to M7 at the
top).

Insertion
~~~~~~~~~

The spares are a stage of each level's flow, after global placement and scan
stitching: at the end of the tile's global placement, and as a stage of its
own between the cluster's global and detailed placement. Detailed placement
then legalizes them with the other cells. The outlines, pins, channels and
power grids do not change.

Metal-only changes
------------------

A logic fix after a release is made in metal alone on that release's routed
cluster, and signed off as a release of its own. Release 1.2 (revision 2 of
the APB slave on release 1.1) was the first, and its steps stay in the
project for the next change. Release 1.3 then took revision 2 into the RTL and
rebuilt both levels, so release 1.2 builds only from its own commit
(dc4c96c). The next change starts from release 1.3's routed cluster.

Start
~~~~~

The released commit's RTL, constraints and flow stay as they are, so that
``make`` rebuilds its routed layouts. In a clean clone of the released commit,
``make signoff`` and ``make views`` build the base, and ``make
eco-base-record`` writes the sha256 of both levels' final DEFs and of the
cluster's abstract to ``eco/base.sha256``, which the change commits.
``make eco-base`` compares the rebuilt base with them before any patch is
made, and ``make eco-lef-same`` compares the new abstract.

Sources
~~~~~~~

Every change to the RTL, the bench or the reference model is a patch in
``eco/``. Make applies the patches to a copy of the sources under
``build/eco/src`` and leaves the frozen files alone. The copy is synthesized
with the unchanged synthesis script. Its bench must pass at RTL and fail on
the released RTL, and both runs go into CI.

Patch
~~~~~

The patch is computed, never drawn. ``scripts/eco_patch.py`` pairs the
registers of the new netlist with those of the released routed netlist by
name and compares their next-state functions with scan held off: exactly over
every value of the leaves where they are at most 20, over random values where
they are more. For each register that differs, it finds the fewest gates of
the spare mix that give the new next state from nets that the routed layout
already carries, and checks each answer over every value of its leaves. An
OA21 with A2 left on its low tie serves as a two-input AND. Each gate goes to
the free spare of its kind nearest the register that it feeds. A spare whose
pins the router cannot reach is named in ``eco/spares_avoided.txt`` with its
reason, and the patch is computed again without it.

Edits and routing
~~~~~~~~~~~~~~~~~

The edits are a Tcl stage on the routed database. It releases dont_touch on
the spares it uses and on their groups' tie nets, cuts each used input from
its tie net and joins it to its signal, joins each new output to its load,
and holds the spares again. An old gate whose function is replaced keeps its
place with its output open. The stage stops if any cell was added, removed,
moved or resized.

Every net whose pins changed loses its wiring and is routed again, alone, on
M1 to M3. The router moves the neighbours of the nets it routes whatever
their wire type, so the routing runs in a session of its own, read from the
edited DEF, in which every other net's wiring is held as special wiring. The
new wiring is then spliced into the edited DEF. The stage stops if the router
leaves a violation. The final stage writes the database, the netlist and the
GDS, runs the router's check on every wire, and times the paths through the
patch at both corners.

A rerouted net loses all its old wiring, including any on M4 and above, so the
layers that a change needs are those whose shapes it removes or adds.
``make eco-layers`` lists them against the base. Every other layer is named
under ``[frozen]`` ``layers`` of the change's sign-off configuration, and
each changed layer costs a mask.

Sign-off
~~~~~~~~

The change has its own configuration (``signoff/pec_cluster_eco.toml``, as
release 1.2 wrote it at dc4c96c). It includes the cluster's locked limits and bump sources unchanged, reads the
patched copy as the design and the new netlist as ``files.synth``, so that
``equiv`` proves the patched layout against the new RTL's synthesis, and
holds under ``[frozen]`` the base layers, the ports, pins, pin order, outline,
clock tree and unchanged layers of the base. Its goals hold added, removed,
moved and resized cells at zero. Planted wrong patches, run through the
change's stages again, must fail ``equiv`` and ``gatesim``. The project's own
checks run on the change's build as on the base's (``make checks-eco``), the
spare report among them with the used spares read from the patch record.

The DRC deck draws a sample of windows, so the windows that the rerouted
nets cross are listed, and ``drc`` runs with further seeds until each of them
has been drawn. The abstract written from the change's build must equal the
released one.

Speed grades
------------

The cluster is built in two speed grades from one RTL and one testbench, on
the same outlines and with the same cluster abstract, so that a chip can take
either in one floorplan. The 800 MHz grade is the default build. Each grade
has its own constraints, sign-off configurations and build folder, and the
900 MHz cluster holds the 900 MHz tile. ``pclk`` stays at 5 ns and the shift
mode at 10 ns in both grades.

================================== ========================= =========================
Item                               800 MHz                   900 MHz
================================== ========================= =========================
``clk`` period                     1,250 ps                  1,111 ps
Sign-off configurations            ``pec_tile``,             ``pec_tile_900``,
                                   ``pec_cluster``           ``pec_cluster_900``
Build folder                       ``build``                 ``build/900``
Tile mapped for                    1,250 ps                  1,250 ps
Output port registers of the tile  on the tree's clock       15 ps ahead of the mean
SRAM power, 256x64 and 256x128     4 and 7 mW                4.5 and 7.875 mW
================================== ========================= =========================

Both grades map the tile for 1,250 ps. Mapped for 1,111 ps the tile took 139
more cells and drew 0.10 mW more at 900 MHz, while the 800 MHz map left 25
endpoints short at 1,111 ps by at most 72 ps, which placement and repair
against the grade's own constraints close. The grades' constraints are
written from one set of templates with the period and the budgets of each
(``make grade-constraints``), and ``make grade-constraints-check`` holds the
written files to them.

In the 900 MHz tile the output port registers, or the clock gates above
them, hang one buffer higher on the tree where they would otherwise be
clocked after the registers' mean arrival, which their 100 ps budgets count
from. At 800 MHz this moved the worst port path to a register with a long
output wire and lost 2.5 ps, so that grade keeps the tree's own clock.

Clocks
------

``clk`` enters at the centre of the south edge and drives one root buffer.
Below it the top has two trees. The register tree, which the tree builder
makes, clocks the top's own registers and clock gates, and the six SRAM clock
pins hang on it, ungated, each through a buffer of its own. The tile tree
clocks the eight tile clock pins and is built alike on every branch, so that
the tiles stay matched at every corner: a trunk buffer in the channel between
the rows at the centre, one buffer in each outer column channel halfway
between the rows, and one per row and column pair on the row's line, which
drives its two tiles' pins. Each tile pin so sees three buffers of the same
cells and the same lengths of wire. The tiles block M1 to M6, so the tree's
horizontal runs lie in the channel between the rows and below the lower row.

A tile's registers sit behind the tile's own insertion, taken from its timing
model as the mean of the shortest and the longest clock path (167 ps at SS in
release 1.3). The tile tree is shorter than the register tree that the
builder makes, so buffers at the root of the register tree hold it back until
the tiles' registers and the top's come within 20 ps of each other on the
placement's estimate. ``pclk`` enters on the west edge and clocks only the
APB slave.

================================================= ============ ============
Item                                              800 MHz      900 MHz
================================================= ============ ============
Insertion inside a tile                           250 ps       250 ps
Insertion in the top, to a tile's clock pin       320 ps       320 ps
Insertion in all                                  570 ps       570 ps
Link output registers from the registers' mean    62.5 ps      55.6 ps
Skew inside a tile                                40 ps        40 ps
Skew across the cluster                           100 ps       100 ps
Arrival between neighbouring tiles                30 ps        30 ps
Arrival of ``stall_q`` against the tiles          50 ps        50 ps
================================================= ============ ============

The plan is stated at SS. The limits on skew (100 ps) and insertion (595 ps)
are the same in both grades.

The link output registers are placed at the south edge. The constraints
refer the network ports' 550 ps to the registers' mean clock arrival, so a
link register gains or loses its own offset from that mean on the path to the
pin. Each must lie within 5% of the period of the mean, the window that
holds for every register on a port path. At the edge of the window the flop
and the output path keep 1,250 - 550 - 40 - 1.05 x 62.5 = 594 ps at 800 MHz
and 1,111 - 550 - 40 - 1.05 x 55.6 = 463 ps at 900 MHz, well above the 105 ps
that a flop-to-pin path needs with its derate. Earlier releases bounded the
link registers' insertion at 490 ps from the ``clk`` port instead. That bound
left 146 ps for the path where its derivation named 105 ps, which would have
allowed (1,250 - 550 - 40 - 105) / 1.05 = 529 ps, and it referred to the port
while the constraints refer to the mean. A routed tile's own insertion is near
180 ps rather than 250 ps, so the whole tree stays well below 570 ps and the
link registers need no branch of their own.

The arrival of ``stall_q`` is taken against the clock arrival at the
endpoints of the stall's second cycle: the register data pins and SRAM inputs
in the fan-out of ``stall_q``, in the tiles and the row controllers, each
against its own cell's clock pin. A clock gate's enable is left out, because
its check refers to the gate's own clock high in the tree, which the budget of
that cycle already counts. The clock arrival check (``make clock-arrival``)
fails on each item of the table at SS and FF.

Pipeline groups, the register file's write groups, the kernel buffer, the
mailboxes and the repeaters are clock gated with the kit's ICG cell, whose
test enable is ``scan_en``.

Timing budgets
--------------

Setup is met at SS, 0.63 V, 100 C, and hold at SS and FF, with 40 ps setup
and 10 ps hold uncertainty and 5% OCV. Times below are from the mean clock
arrival at the registers, at the slow corner.

The kit gives the SRAMs a typical view only. Their slow and fast views are
scaled from it at build time by the ratios between corners that the kit's own
cells show, over every entry of the delay and transition tables of
``DFFHQNx1_ASAP7_75t_L`` (clock to ``QN``), ``BUFx2_ASAP7_75t_L`` and
``BUFx4_ASAP7_75t_L``. Each view takes the bound that is pessimistic for the
check that binds at its corner, setup at SS and hold at FF, and a derate on
the SRAM cells adds the other bound for hold at SS and setup at FF. The 5% OCV
applies on top. The flip-flop's own setup and hold tables lie near zero at TT,
so their ratios do not carry over, and the SRAMs' setup and hold scale with
the delay ratio. Every figure that rests on these views is an estimate.

=========================================== =================== ===================
SRAM views                                  SS                  FF
=========================================== =================== ===================
Delay ratio to TT, over the tables          1.195 to 1.525      0.697 to 0.832
Transition ratio to TT, over the tables     1.376 to 1.566      0.709 to 0.849
Delays in the view                          x 1.525             x 0.697
Transitions in the view                     x 1.566             x 0.709
Setup and hold in the view                  x 1.525             x 0.832
Derate on the SRAM cells                    early 0.744         late 1.252
Read, clock to ``rd_out`` (218 ps at TT)    332 ps              152 ps
Setup and hold of the inputs (50 ps at TT)  76 ps               42 ps
=========================================== =================== ===================

The derates are 0.95 x 1.195 / 1.525 and 1.05 x 0.832 / 0.697.

Path budgets are the same in both grades but for the flag pin's path into
the thread select, which is 10 ps shorter at 900 MHz so that the issue loop
fits its period.

========================================================= =========== ===========
Path                                                      800 MHz     900 MHz
========================================================= =========== ===========
Tile flop to ``stall_req`` or a mailbox flag pin          100 ps      100 ps
``stall_req`` pins through the OR to ``stall_q``          one cycle   one cycle
``stall_q`` to each tile's ``stall`` pin, the repeaters   350 ps      350 ps
and the SRAM address pins
Tile ``stall`` pin to every intake enable, clock-gate     450 ps      450 ps
setup and early clock included
Neighbour flag at this tile's pin                         160 ps      160 ps
Flag pin through thread select to the D register, setup   800 ps      790 ps
included
Network links, on the south edge                          500 ps in,  500 ps in,
                                                          550 ps out  550 ps out
Link output register within 5% of the period of the       62.5 ps     55.6 ps
registers' mean arrival
APB, on the west edge                                     2.25 ns     2.25 ns
                                                          each way    each way
Resets and clock crossings, each bounded to one period    1,250 ps    1,111 ps
========================================================= =========== ===========

Every input of both levels is driven by a ``BUFx4_ASAP7_75t_L``, clocks
included, and every output drives 5 fF at the cluster and 3 fF at the tile.
The tile's constraints turn its budgets into port delays of
T - 40 - 1.05 x budget, for a period T of 1,250 or 1,111 ps.

======================================================== ========== ========= =========
Tile ports                                               Budget     800 MHz   900 MHz
======================================================== ========== ========= =========
``stall_req``, ``mb_*_full``, ``mb_*_out_*`` (outputs)   100 ps     1,105 ps  966 ps
``busy_*``, ``col_credit_*``, ``col_out_*`` (outputs)    250 ps     947.5 ps  808.5 ps
``mb_*_in_*`` (inputs)                                   800 ps,    370 ps    241.5 ps
                                                         790 ps
``stall`` (input)                                        450 ps     737.5 ps  598.5 ps
Other inputs                                             650 ps     527.5 ps  388.5 ps
======================================================== ========== ========= =========

The two cross-tile paths are checked with derate, uncertainty, OCV and the
spread of clock arrivals counted. The issue loop takes
(160 + 800) x 1.05 + 40 + 42 + 30 = 1,120 ps against 1,250 ps, and
(160 + 790) x 1.05 + 40 + 42 + 30 = 1,109.5 ps against 1,111 ps. The stall's
second cycle takes (350 + 450) x 1.05 + 40 + 40 + 50 + 60 = 1,030 ps against
either period. The neighbouring tiles' 30 ps and ``stall_q``'s 50 ps enter
these sums, so they stay as they are at 900 MHz, where the issue loop keeps
1.5 ps and the stall 81 ps. Every cross-tile path is registered at the tile
boundary on at least one side.

Hold repair aims at 10 ps in the tile and 5 ps at the top on routed wires in
both grades, because hold does not depend on the period.

Power
-----

The tile uses M1 to M6 for signals and its grid, with power pins on M6. The
top routes signals up to M7 and carries power on M8 and M9, reaching the
tiles' M6 pins through M7. The static IR-drop limit of 3% per rail is shared
out between the levels, because their drops add: 1% inside a tile and 2% in
the top grid, at the typical corner. Each 256x64 SRAM is taken at 4 mW and
each 256x128 SRAM at 7 mW at 800 MHz, and at 4.5 and 7.875 mW at 900 MHz.

Power is taken at TT on the workload at the grade's period. The 900 MHz
grade's bounds are release 1.3's dynamic power of each part times 900/800,
plus its leakage and an allowance for SLVT of 0.05 mW a tile and 0.03 mW at
the top: 3.49 mW a tile, 6.05 mW for the top's own cells and 68.1 mW for the
cluster.

The top's grid is fed at the chip's bump sites, not over every strap. The
bumps stand on a 40 um grid over the cluster, VDD and VSS in alternate
columns, and each lands on the M9 straps under a 16 um pad. The sign-off
configuration of the cluster names these points as the grid's sources.

Threshold voltages
------------------

Clock buffers and the tile's flops are LVT. From release 1.3 the top's scan
flops are RVT wherever the paths from them keep 60 ps of setup and those into
them 30 ps once the clock tree is built, since the RVT flop's clock pin draws
4 to 7% less energy an edge. Logic is mapped to LVT and RVT, with SLVT cells
only where a path needs them, at most 25% of the cells at each level and over
the cluster.

Scan
----

Scan chains hold at most 400 flops and never mix clocks. At five threads a
tile holds 4,927 flops (trial synthesis record), so with 10% spare it needs
4,927 x 1.1 / 400 = 13.5 chains, set at fourteen on ``scan_in[13:0]`` and
``scan_out[13:0]``, 352 flops each. Every tile chain is brought out to the
cluster's own scan ports. The top's own 4,106 flops need
4,106 x 1.1 / 400 = 11.3 chains, set at twelve, one of them for the ``pclk``
domain, so the cluster has 124 scan ports each way. No chain ends on a synchronizer's first stage. ASAP7's scan
flops have only an inverted output, so the chains invert between cells.

