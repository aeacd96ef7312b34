Beaufort-PEC interface
======================

This is what is seen at the ports of ``pec_cluster`` and ``pec_tile`` and in
the registers that software reaches. The behaviour behind it is in the
specification (``doc/plan.rst``).

Cluster ports
-------------

========================= ====== ===== ======= ==========================================
Port                      Dir    Width Clock   Use
========================= ====== ===== ======= ==========================================
``clk``                   in     1             compute clock, 800 MHz
``rst_n``                 in     1     async   compute reset, active low
``net_in_valid``          in     1     clk     inbound link, beat valid
``net_in_ready``          out    1     clk     inbound link, beat taken
``net_in_data``           in     128   clk     inbound link data
``net_out_valid``         out    1     clk     outbound link, beat valid
``net_out_ready``         in     1     clk     outbound link, beat taken
``net_out_data``          out    128   clk     outbound link data
``pclk``                  in     1             APB clock, 200 MHz
``presetn``               in     1     async   APB reset, active low
``apb_psel``              in     1     pclk    APB select
``apb_penable``           in     1     pclk    APB enable
``apb_pwrite``            in     1     pclk    APB write
``apb_paddr``             in     12    pclk    APB byte address
``apb_pwdata``            in     32    pclk    APB write data
``apb_prdata``            out    32    pclk    APB read data
``apb_pready``            out    1     pclk    APB ready
``apb_pslverr``           out    1     pclk    APB error
``scan_en``               in     1             scan shift enable, 0 in functional mode
``scan_in``               in     124           scan chain inputs
``scan_out``              out    124           scan chain outputs
========================= ====== ===== ======= ==========================================

Both links move a beat on a ``clk`` edge at which valid and ready are both
high. A sender keeps valid and data steady until the beat is taken, and
raises valid without waiting for ready. The cluster drives ``net_out_data`` from a register, and ``net_in_ready``
and ``net_out_valid`` from registers gated by the synchronized compute
reset, so both fall as soon as ``rst_n`` asserts.

Scan chains 0 to 111 are the tiles' (chain ``14 * (4 * r + c) + k`` is chain
``k`` of ``u_tile_r<r>c<c>``), and chains 112 to 123 are the top's own.
``scan_out`` is zero until the chains are stitched after synthesis.

Command packets
---------------

A packet is a header beat followed by ``count`` payload beats. Fields that a
command does not use must be zero. Bits 123:122 of a header carry no field in
any command, and the front end does not read them. Payload bits above a
payload's listed range are ignored.

=========== =========== =====================================================
Bits        Field       Use
=========== =========== =====================================================
127:124     ``cmd``     command code
119:112     ``tag``     returned in the command's response
111:96      ``count``   payload beats, or beats asked for
95:88       ``addr``    first SRAM or memory row
87:84       ``index0``  index table entry or kernel-buffer entry or thread PC;
                        for a kernel run, row 0's entry
83:80       ``index1``  for a kernel run, row 1's entry
79:76       ``tiles``   tile or column mask, bit ``c`` for column ``c``
75:74       ``lanes``   lane mask, bit 0 for the row 0 PE, bit 1 for the row 1 PE
73:72       ``column``  one column
71:69       ``thread``  thread
68          ``row``     one row
67:66       ``rows``    row mask, bit ``r`` for row ``r``
23:0        ``entry``   index table entry: start [7:0], length - 1 [15:8],
                        repeat - 1 [23:16]
=========== =========== =====================================================

====== ================ ============================= ========================================================
Code   Command          Payload                       Action
====== ================ ============================= ========================================================
0x1    ``KSRAM_WRITE``  ``count`` words, [121:0]      writes rows ``addr``, ``addr + 1``, ... of ``row``'s kernel
                                                      SRAM; waits until the row is not playing
0x2    ``INDEX_WRITE``  none                          writes ``entry`` to entry ``index0`` of ``row``'s table;
                                                      waits until the row is not playing
0x3    ``KERNEL_RUN``   none                          waits until no row in ``rows`` is playing, then starts
                                                      entry ``index0`` on row 0 and ``index1`` on row 1, as
                                                      ``rows`` names them, on one edge; responds when all
                                                      named rows have stopped playing
0x4    ``KBUF_LOAD``    ``count`` bundles, [89:0]     loads kernel-buffer entries ``index0``, ``index0 + 1``, ...
                                                      (modulo 16) of the tiles ``tiles`` of ``row``; waits
                                                      until the row is not playing
0x5    ``THREAD_START`` none                          sets thread ``thread``'s PC to ``index0`` and starts it,
                                                      in the tiles ``tiles`` of ``row``; waits until the row is
                                                      not playing; a thread number beyond the PE's threads is
                                                      ignored
0x6    ``COL_WRITE``    ``count`` rows, [63:0]        writes rows ``addr``, ``addr + 1``, ... (modulo 256) of
                                                      every column memory in ``tiles``
0x7    ``COL_READ``     none                          responds with ``count`` rows of column ``column`` from
                                                      ``addr`` on
0x8    ``COL_STREAM``   none                          in every column of ``tiles``, streams ``count`` rows from
                                                      ``addr`` on to the column mailboxes of thread ``thread``
                                                      of the PEs in ``lanes``; waits while a stream of a named
                                                      column is still active
0x9    ``COL_RESULT``   none                          sets the result area of the PEs in ``lanes`` of column
                                                      ``column`` to start at row ``addr``
0xA    ``STATUS``       none                          responds with the status word
0xB    ``FENCE``        none                          waits until no row plays, no stream is active, no thread
                                                      runs and no result word is pending, then responds
====== ================ ============================= ========================================================

Addresses wrap modulo 256. A ``count`` of zero moves no payload and has no
effect, but ``COL_READ`` still responds. A ``KERNEL_RUN`` also waits until the
completion of an earlier run on its rows has been queued. ``FENCE`` waits as
well for every pending kernel completion to be queued and for load and
thread-start beats in flight to reach the tiles. ``STATUS`` waits for load
and thread-start beats ahead of it to reach the tiles, but not for a playing
kernel. ``COL_RESULT`` applies at once, so a result word still waiting in the
column controller goes to the new area. ``COL_WRITE`` and ``COL_READ`` never
wait for streams. Any other command code sets bit 0 of
``ERR``, and its header is dropped with no response.

Responses
---------

Only ``KERNEL_RUN``, ``COL_READ``, ``STATUS`` and ``FENCE`` send a
response. A response is a header beat with the command's ``cmd`` and ``tag``,
followed by ``count`` beats for ``COL_READ``. A ``KERNEL_RUN`` that names no
row responds at once with zero counts. The completion of a kernel run may come
before or after the responses of later commands, so a ``FENCE`` orders them.

================ ===========================================================
Response         Contents
================ ===========================================================
``KERNEL_RUN``   [31:0] cycles that row 0 played, [63:32] cycles that row 1
                 played, 0 for a row not named; a row's played cycles count
                 every cycle in which its kernel SRAM output holds a bundle of
                 the kernel, stalled cycles included, so without stalls they
                 equal length x repeat
``COL_READ``     ``count`` in [111:96]; each following beat holds a row in
                 [63:0] and zero in [127:64]
``STATUS``       [7:0] a bit for each tile (bit ``4 * r + c``) that is not
                 in SIMD mode and has a thread whose running flag is set or a
                 MIMD bundle in its pipeline, [9:8] rows playing, [13:10]
                 columns with an active stream
``FENCE``        header only
================ ===========================================================

Every bit that no response field names is zero.

A row's played cycles are length x repeat plus every cycle in which
``stall_q`` held the row while its kernel SRAM output held a bundle of the
kernel. ``stall_q`` rises only while a tile of a playing row holds a bundle
whose blocking access cannot complete, or while a thread start waits for its
thread's bundle to leave E. A run therefore reports exactly length x repeat
for each row when no bundle of it, or of a kernel that plays on the other row
at the same time, makes a blocking access toward a present neighbour or the
column, and no thread start for a running thread precedes it on its row. For
other runs the count depends on when the awaited words arrive, and the
command stream does not fix it.

Responses go out in the order in which they become ready. The completion of a
kernel run can fall between other responses, and the header of one response
never breaks into the beats of another. When the completion of a kernel run
and another response become ready on one edge, the kernel run's goes first.
Back pressure on the outbound link holds the command that is producing a
response, and so the commands behind it, but never a playing kernel.
``COL_READ`` streams its rows at the link's rate. Once its first row beat
has left, the next row beat leaves on every following edge at which
``net_out_ready`` is high, until the last.

APB registers
-------------

``pclk``-domain registers answer in the access phase with no wait state.
Compute-domain registers answer after the handshake, in four to eight
``pclk`` cycles from the setup phase to the cycle in which ``apb_pready`` is
high (four to eight wait states). An address that no register decodes is
unmapped, and an access to it completes with ``apb_pslverr`` and reads 0. An
address that is not word-aligned is unmapped.

====== =========== ====== ======= ==========================================================
Addr   Name        Access Domain  Contents
====== =========== ====== ======= ==========================================================
0x000  ``ID``      RO     pclk    0x5045_43 in [31:8], the slave's revision in [7:0]
0x004  ``SCRATCH`` RW     pclk    32 bits, reset 0
0x008  ``STATUS``  RO     pclk    [0] compute domain in reset, [9:2] the tiles that the
                                  ``STATUS`` response's [7:0] shows (tile 4r + c at bit
                                  2 + 4r + c), [11:10] rows playing (row r at bit 10 + r),
                                  other bits read 0; each bit synchronized alone
0x100  ``IDX0_0``  RW     clk     row 0 index table entry 0, [23:0] laid out as ``entry``,
                                  [31:24] read 0 and ignore writes
 ...                              entries 1 to 15 of row 0 at 0x104 to 0x13C, laid out alike
0x140  ``IDX1_0``  RW     clk     row 1 index table entries 0 to 15 at 0x140 to 0x17C, laid
                                  out alike
0x180  ``CMDCNT``  RO     clk     commands completed since reset, modulo 2^32
0x184  ``ERR``     RW1C   clk     [0] unknown command seen, other bits read 0
====== =========== ====== ======= ==========================================================

A write to a read-only register leaves it unchanged, and whether the write
completes with ``apb_pslverr`` depends on the revision of the slave (see
below).
``CMDCNT`` counts each known command once: a ``KERNEL_RUN`` when its
completion is queued, a ``COL_READ``, ``STATUS`` or ``FENCE`` when its last
beat is queued, any other command when its last action is issued. Unknown
codes are not counted. When an unknown command and a write of 1 to ``ERR[0]``
fall on one edge, the bit stays set.

Revisions
~~~~~~~~~

The APB slave exists in two revisions, and software tells them apart by
``ID[7:0]``. Releases 1.0 and 1.1 carry revision 1. Release 1.2 carries
revision 2 as a change in metal, and release 1.3 and later carry it in the
RTL.

==================================== ========================= ==========================
Behaviour                            Revision 1                Revision 2
==================================== ========================= ==========================
``ID`` reads                         0x5045_4301               0x5045_4302
write to ``ID``, ``STATUS`` or       completes without error   completes with
``CMDCNT``                                                     ``apb_pslverr``
==================================== ========================= ==========================

In both revisions a write to a read-only register completes in the same
cycle, for ``ID`` and ``STATUS`` in the access phase with no wait state and
for ``CMDCNT`` after the handshake. Reads, writes to the other registers,
unmapped addresses, both resets and the crossing behave alike in both
revisions. A ``CMDCNT`` write that ``rst_n`` cuts before its handshake ends
completes with ``apb_pslverr`` in both, as every compute-domain access that
``rst_n`` cuts does.

Requests that meet
------------------

================================================ ==========================================================
Requests                                         Outcome
================================================ ==========================================================
Front end and a PE's result word on one column   the front end's access goes first; the result word waits
memory in one cycle                              in the column controller's buffer
Front end and a stream read on one column memory the front end's access goes first; the stream reads on the
                                                 next free cycle
Both PEs of a column writing result words        lane 0 first, lane 1 on the next free cycle
A neighbor's fill and the PE's own empty of one  the mailbox holds the new word and is full
mailbox on one edge
A column-controller fill and a read of one       the same; a thread-0 FIFO takes the fill and gives up
column mailbox on one edge                       its oldest word
An APB write and an ``INDEX_WRITE`` to one entry the command's value is kept; an APB write on an earlier
on one ``clk`` edge                              edge is overwritten by the command, a later one wins
An APB write to an index entry while its row     applied at once; the playing kernel took its entry when
plays                                            it started
A kernel load or run and a playing kernel on one the command waits until the kernel stops playing
row
``KERNEL_RUN`` naming a row while the other row  starts at once; both rows then share ``stall_q``
plays
Back pressure on the inbound link                beats wait in the sender; nothing is dropped
Back pressure on the outbound link               see Responses
================================================ ==========================================================

Tile ports
----------

``NT`` is ``NUM_THREADS``. Every output is driven from a register.

============================ ====== ======== ===================================================
Port                         Dir    Width    Use
============================ ====== ======== ===================================================
``clk``                      in     1        compute clock
``rst_n``                    in     1        synchronized compute reset, active low
``scan_en``                  in     1        scan shift enable
``scan_in``                  in     14       scan chain inputs
``scan_out``                 out    14       scan chain outputs
``tile_row``                 in     1        position strap
``tile_col``                 in     2        position strap
``bc_op``                    in     2        broadcast beat: 0 none, 1 bundle, 2 kernel-buffer
                                             load, 3 control
``bc_bundle``                in     90       bundle, or kernel-buffer data
``bc_scalar``                in     32       scalar operand, or load and control fields
``stall``                    in     1        group stall, ``stall_q``
``stall_req``                out    1        this tile's intake holds two or more beats
``busy_simd``                out    1        in SIMD mode, or holding a broadcast beat
``busy_threads``             out    1        a thread runs or a bundle is in the pipeline
``mb_<d>_out_valid``         out    1        fill toward neighbor ``d`` (n, e, s, w)
``mb_<d>_out_thread``        out    3        the fill's thread
``mb_<d>_out_data``          out    32       the fill's word
``mb_<d>_full``              out    NT       full flags of this tile's mailboxes from ``d``
``mb_<d>_in_valid``          in     1        fill from neighbor ``d``
``mb_<d>_in_thread``         in     3        its thread
``mb_<d>_in_data``           in     32       its word
``mb_<d>_in_full``           in     NT       full flags of neighbor ``d``'s mailboxes from this tile
``col_in_valid``             in     1        word from the column controller
``col_in_thread``            in     3        its thread
``col_in_data``              in     32       the word
``col_credit_valid``         out    1        a column-mailbox word was taken
``col_credit_thread``        out    3        by this thread
``col_out_valid``            out    1        result word toward the column memory
``col_out_data``             out    32       the result word
``col_out_full``             in     1        the column controller can take no result word on
                                             the next edge
============================ ====== ======== ===================================================

Broadcast beats
~~~~~~~~~~~~~~~

A tile takes a beat on an edge at which ``bc_op`` is not zero and ``stall``
is low. The repeater holds the beat while ``stall`` is high, so the tile
takes it once, on the edge after ``stall`` falls. Beats reach the tile in the
order in which the row controller sends them.

======= ========================================================================
Beat    Fields
======= ========================================================================
bundle  ``bc_bundle`` is the bundle and ``bc_scalar`` its scalar operand
load    ``bc_bundle`` is the kernel-buffer entry; ``bc_scalar[27:24]`` is the tile
        mask by column and ``bc_scalar[3:0]`` the entry
control ``bc_scalar[31:28]`` is the kind: 0 enter SIMD mode, 1 leave SIMD mode,
        2 thread start; ``bc_scalar[27:24]`` is the tile mask by column,
        ``bc_scalar[22:20]`` the thread and ``bc_scalar[3:0]`` the PC
======= ========================================================================

Enter and leave beats go to every tile of the row whatever the mask.

Mailbox and column ports
~~~~~~~~~~~~~~~~~~~~~~~~

A fill is taken on the edge after the sender's ``mb_<d>_out_valid`` is high.
``mb_<d>_full`` shows the flags after the last edge. A sender that sees a
flag clear, and has no fill of that thread in its own boundary register, can
fill that mailbox on the next edge without overwriting. At the cluster edge
the top ties a missing neighbor's inputs to zero.

The column controller sends a word to a thread's column mailbox only against
a credit. It starts with four credits for thread 0 and one for each other
thread, and gets one back on each edge after ``col_credit_valid``. A result
word is taken on the edge after ``col_out_valid``. ``col_out_full`` is high
while the column controller's result buffer for the tile holds a word. The
tile sends a word only while ``col_out_full`` is low and no word of its own is
in its boundary register. A non-blocking write of a result word that finds no
room is dropped.
