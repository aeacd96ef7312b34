Tile placement: register file fenced at the centre
==================================================

The register file is the expected congestion hot spot of the tile at 62%
utilization. Left to the placer, its 1,024 flops and 32 clock gates gathered
in a band along the north edge, against the operand registers that its four
read ports feed, and the tightest place of the global route lay inside that
band. The idea tried here was to hold the register file in a region of its
own at the centre of the tile, sized so that its flops and gates fill half of
it, to give its read multiplexers room and to bring it nearer the fills of
all four edges.

The run used the netlist of the port-register record (14,512 cells, 4,466
flops) and its last flow, with one hook added before global placement: a
region of 36 x 22 um (x 19 to 55, y 30 to 52) holding every cell named
``u_regfile.*``.

Diagnosis
---------

The placer took the region as a placement region of its own. Its report
listed two regions, the top level at 66.3% and the register file's at 48.3%
with 381.6 um2 of cells, so no other cell was placed inside. After flat
synthesis only the register file's flops and clock gates keep its name, and
its read multiplexers, about as many cells, are unnamed. The fence so parted
every flop from the four read trees that it feeds, and each of those wires
crossed its edge.

=============================== ================ ===============
Figure                          Free placement   Fenced
=============================== ================ ===============
WNS at SS (ps)                  +26.1            +27.4
Hold, fast corner (ps)          -2.2             -2.0
First global route, over        555 tracks       4,103 tracks
Edges left over                 1                73
Die above capacity              0.0%             5.4%
Routing usage, M2 to M6         33.0%            41.6%
Cells (um2)                     2,929.1          2,937.4
=============================== ================ ===============

The final congestion report of the fenced run::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2               97077         30154           31.06%             1 /  0 / 28
    M4              124866         56108           44.93%             2 /  0 / 23
    M6               81460         38839           47.68%             1 /  0 / 22
    Total           588223        244603           41.58%             4 /  0 / 73

Decision
--------

The register file is not fenced. The placer already keeps it against its read
ports, and its read logic among its flops, and a fence can hold only the
named half of it. Timing did not depend on where it stood (+26.1 against
+27.4 ps).

Not tried: a region that other cells may enter, which the placer did not offer
here.
