Tile hold at the scan inputs behind port registers
==================================================

The routed tile must keep hold slack at the fast corner beyond what it needs
alone, because a tile timed flat inside the cluster reads hold 4 to 6 ps
worse. With the flow's hold margin at 10 ps, sign-off read only +6.7 ps, on a
scan input::

    hold/func/FF  0.006672 ns (at least 0), g_mailbox[1].u_mailbox.vacant[1]$_SDFFE_PP1P_/QN to g_fill_out[1].data_n[21]$_SDFF_PP1_/SI

The runs used the netlist and flow of the routing record.

Diagnosis
---------

Raising the margin to 15 ps added about 1,200 hold buffers and did not lift
the worst ends. Repair stopped with RSZ-0064 (not every hold check within the
margin), and the flow's report on the extracted tile still had three scan
inputs at 4 to 6 ps, each behind a fill register::

    Startpoint: g_fill_out[2].data_n[19]$_SDFF_PP1_
    Endpoint: g_fill_out[2].data_n[25]$_SDFF_PP1_
         2    1.4    9.6   22.5  118.9 v g_fill_out[2].data_n[19]$_SDFF_PP1_/QN (SDFHx4_ASAP7_75t_SL)
                     9.6    0.1  119.0 v g_fill_out[2].data_n[25]$_SDFF_PP1_/SI (SDFHx4_ASAP7_75t_SL)
                            4.2  115.0   library hold time
                                   4.0   slack (MET)

The fill and flag registers drive output ports with a 100 ps budget, and the
flow's estimate puts those ports at +0.6 ps, where sign-off reads +31 ps. A
hold buffer on the scan input loads the register's output, so the repair
leaves these inputs as they are. The chains are stitched by location, and the
port registers along an edge follow each other in their chain, so such links
are common. The other scan links, where one flop's output drives the next
flop's scan input with no logic between, take one hold buffer each at either
margin, which is most of the hold buffers.

Fix
---

The margin stays at 10 ps. After the repair on the global routes, a hook puts
a buffer of its own before every scan input whose hold slack is still under
the margin, and routes the changed nets again. It found 13 such inputs, and
none were left after one round.

=============================== ============= ============= =============
Figure                          Margin 10     Margin 15     Margin 10
                                                            and patch
=============================== ============= ============= =============
Scan inputs patched             0             0             13
Hold buffers                    3,286         4,537         3,358
Worst scan input at FF, flow    not kept      +4.0          +9.1
(ps)
Worst hold at FF, sign-off (ps) +6.7          not run       +9.0
Setup at SS, sign-off (ps)      +32.8         not run       +31.3
Cell area (um2)                 not kept      3,690         3,583
Cells over the core             not kept      68.0%         66.1%
=============================== ============= ============= =============

The flow's worst hold after the patch is on output ports (+6.7 ps), which
sign-off reads at +20 ps. The worst hold at sign-off is now an ordinary scan
link inside the register file (``u_regfile.g_word[8].value[31]`` to
``u_regfile.g_word[9].value[30]``).

Not checked
-----------

The margin run at 15 ps was judged only by the flow's own report. Whether
+9.0 ps holds in flat timing across the cluster was not run.
