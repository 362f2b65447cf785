top-07 and top-08: tiles clocked with their column registers
============================================================

top-07 gave the macro's first SIGNOFF PASS, on the constraints of top-01.
The project's own flat timing of it at SS still failed, and top-08 is the
same layout with the tiles' clock pins tuned more finely.

Symptom
-------

Flat timing joins the top's netlist and parasitics with the tile's, and
holds every tile register to within 25 ps of the band register that
launches into it. On top-07 it read, with sign-off's parasitics::

  flat_timing func SS: FAIL: 1 register pairs clocked over 25 ps apart,
  worst -26.9 ps from scan_lockup_9 to u_tile_4/weights_e3[381]$_DFF_P_

The tree builder allows for the tile's own tree from its Liberty view, and
left each tile between 4 and 19 ps early against its column registers.
The lockup latch that enters each tile was clocked with the last flop of
its chain, wherever the tree put that flop. Two trial layouts showed how
narrow the margin is: the column registers of one tile spread over 36 ps
once routed, and a whole extra buffer in front of a tile moved it by 20 to
25 ps, past the target.

Fix
---

After the tree, each tile's pin keeps the buffer that the builder gave it,
and that buffer is sized for the arrival at which the tile's input
registers, the tile's clock tree path behind the pin, clock on average
with their column registers. Where no size comes within 5 ps, one more
buffer goes in front and both are sized together. The mean of the tile's
clock tree paths is read from its Liberty view at the pin's slew, with
the constraints' late derate, less 3 ps, by which the tile's input
registers came early over the trial layouts. Each entry latch now takes
its clock from the column register near it whose arrival is nearest their
mean. Every output is also driven from its own BUFx8 at its pin, or at the
band's edge under a north or south pin, so that the timing model sees no
long wire behind its last buffer.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off parasitics
     - top-07
     - top-08
   * - Tile register offsets at SS (ps)
     - -26.9 (latch)
     - -19.2 to +22.8
   * - Tile register offsets at FF (ps)
     - within 25
     - -13.3 to +14.6
   * - Setup slack func SS, FF (ps)
     - 75.3, 233.6
     - 76.7, 237.1
   * - Hold slack func SS, FF (ps)
     - 19.5, 6.3
     - 15.8, 4.0
   * - core_clk insertion SS, FF (ps)
     - 432.9, 254.8
     - 429.0, 251.2
   * - core_clk skew SS, FF, all levels (ps)
     - 76.8, 49.3
     - 77.0, 49.4
   * - Static drop, VSS (%)
     - 1.09
     - 1.09
   * - Model against layout, worst (ps)
     - 7.0
     - 6.4

At CTS the tuned pins read within 4 ps of their target. The model check
compared 1,462 figures a corner, at SS, TT and FF, and failed as it must
on a copy of the SS model with one setup arc moved by 15 ps. The scan
shift simulation passed all 16 chains with ``axi_clk`` held at 0 and at 1
only with a corrected testbench: the committed one sizes the first
chain's arrays before it knows the longest chain, so a chain shorter than
the longest reads two unknown bits at the end. The constraints of top-01
are still a copy, so a build from the committed files does not give this
layout's verdict.
