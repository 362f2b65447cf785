tile-02 to tile-04: hold padding after the clock tree
=====================================================

The tile pads its own inputs for the band's skew. Its port constraints let
an input change 1 ps before the tile's mean clock arrival, and the input
registers sit behind the ``u_gate_input`` clock gate, about 12 ps later
than the mean at FF. Each input path therefore needs some 15 ps of delay
beyond its port buffer, and the scan chains' direct QN to SI hops need a
little where neighbouring flops hang on different branches. These three
runs built the same tree and differ only in the hold repair.

Runs
----

tile-02 repaired hold to a margin of 10 ps with the small buffers that
repair may use. Most of its 1,258 hold cells sat at input registers, and
300 on scan hops that met hold already but not the margin.

tile-03 lowered the margin to 5 ps, which is what the top's flat timing may
read worse inside a block than the block alone. The scan hops then needed
fewer than half as many cells.

tile-04 let hold repair use the kit's delay cells (HB2xp67 to HB4xp67),
which the kit's own list of barred cells otherwise keeps out of every step.
The repair chose HB2xp67, and 432 of them padded the inputs where 736
small buffers had been needed. The delay cells are freed only for the hold repair
and barred again after it, so that setup repair never buffers with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-02
     - tile-03
     - tile-04
   * - Hold margin (ps)
     - 10
     - 5
     - 5
   * - Hold cells
     - small buffers
     - small buffers
     - delay cells
   * - Hold cells added
     - 1,258
     - 905
     - 569
   * - of which at input registers
     - 913
     - 736
     - 432
   * - of which on scan hops
     - 300
     - 139
     - 133
   * - Hold WNS, FF (ps)
     - 10.0
     - 5.3
     - 5.9
   * - Setup WNS, func SS (ps)
     - 36.9
     - 36.9
     - 42.0
   * - Cell area with taps (um2)
     - 1783
     - 1751
     - 1719

The flow keeps the 5 ps margin and the delay cells. The input padding is
the plan's own choice, since the tile, not the band, carries the hold
margin for the skew between them, and it costs about 1.2 points of
utilization. Fewer cells would need the input registers clocked ahead of
the mean, which the port-register skew limit and the top's balancing to the
tile's mean arrival leave no room for.
