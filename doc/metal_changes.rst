Smolyan-VSMA metal-only changes
===============================

Both levels carry spare cells in their base layers, so that a late fix
can be made in metal alone and the base masks stay as released. This
guide gives the procedure for such a change at either level, from the
logic to sign-off. Release 1.3.1, which adds STATUS.STALLED and sets
REV to 1 on release 1.3, was made this way, and its scripts are the
worked example.

Spare cells
-----------

Each level has clusters of spare cells on a grid over its placeable
area. A cluster sits in one row and holds one cell of each kind below.
The clusters are fixed before global placement, so the logic is placed
around them.

==========  ======================  ========================================
Kind        Cell                    Use
==========  ======================  ========================================
inv_0/1     INVx2_ASAP7_75t_L       inversion, a weak repeater
buf_0/1     BUFx2_ASAP7_75t_L       a repeater or a hold delay
nand2       NAND2x1_ASAP7_75t_L     any two-input function with inverters
nor2        NOR2x1_ASAP7_75t_L      any two-input function with inverters
ao21        AO21x1_ASAP7_75t_L      an enable into an existing OR
oa21        OA21x2_ASAP7_75t_L      a mask on an existing AND
xor2        XOR2x2_ASAP7_75t_L      a parity, a compare or a conditional
                                    inversion
dff         DFFHQNx1_ASAP7_75t_L    a register on core_clk (QN only)
dff_region  DFFHQNx1_ASAP7_75t_L    a register on the AXI clock, only in
                                    the clusters by the control registers
tie_lo      TIELOx1_ASAP7_75t_L     the cluster's constant 0
tie_hi      TIEHIx1_ASAP7_75t_L     a constant 1, open until it is used
==========  ======================  ========================================

Every cell is named ``spare_<cluster>_<kind>``. Every input of the
combinational spares and the D pin of each spare flop are on the
cluster's tie-low net ``spare_<cluster>_low``, and every output is
open. The spare flops hang on their region's clock tree and are on no
scan chain. Their clock pins are loads of the tree in the base layout,
so using a spare flop changes no clock net.

The revision field REV (INFO bits 19:16) is driven by four pairs of
tie cells, ``u_axi_regs.u_revision.g_bit[N].u_tie_hi`` and ``u_tie_lo``,
placed side by side beside the control registers. Each bit reads its
tie-low cell in the base, and the tie-high cell beside it drives a net
of its own with no load. A revision swaps the two nets of a bit, so that
the bit reads the tie-high cell and the tie-low cell holds the open net.
Every tie then keeps a net, and the change adds or removes none.

``flow/common/spares.tcl`` places the clusters and the revision ties,
and writes ``reports/spares.rpt`` with the position of each cluster and
the largest distance from a register of the level to a cluster.

Procedure
---------

1. Write the change as patches in ``eco/`` against the frozen RTL, the
   testbench and the model. The frozen files stay as released, so that
   ``make`` still rebuilds the base layout. ``make eco-sources`` applies
   the patches to a copy, and ``make eco-bench`` runs the changed bench
   on the changed RTL. The changed bench must fail on the frozen RTL.
2. Keep the new logic within what the spares can build: gates on
   existing nets and registers, no new register unless a spare flop on
   the right clock is near. Each gate costs one spare cell.
3. Find the base nets that the change reads. Registers keep their
   names, so their outputs are found by name (an SDFH gives its state
   inverted on QN). Gates and nets get new names in each synthesis, so
   a net that only the logic holds, such as an address decode, is found
   by its function: ``scripts/eco_decode.py`` evaluates every net that
   an input bus alone decides and names the one that decodes a value.
4. Write the change's layout script, after ``flow/vsma/eco_stalled.tcl``.
   It reads the base's final database, starts an incremental global
   route, takes the spares nearest to the logic with ``take_spare``,
   moves pins with ``join_pin`` and ``open_pin`` (from
   ``flow/common/metal_eco.tcl``), takes the wires off every changed
   net, and routes them in detail. It fails if a cell was added or
   removed, or if the router leaves a violation.
5. Give the change a configuration of its own beside the level's
   (``flow/vsma/eco.mk``), with the base's build as ``METAL_BASE``, its
   own build folder and the patched sources as its synthesis sources.
   The patched RTL is synthesized as the base was, and is the reference
   netlist of the changed layout.
6. Sign the change off with its own configuration
   (``signoff/vsma_eco.toml``), a variant of the level's with the same
   limits, whose design description names the patched RTL and bench.
   Its ``[frozen]`` table starts from the base's final layout and keeps
   the base layers, the pins, the outline, the ports and the clock tree.
   Its goals are zero cells added, removed, resized and moved. The
   sign-off run also records the nets that were routed again. A change
   that holds masks lists them there too (see Holding masks).
7. Check that the base that the change starts from is the released
   one: ``make signoff`` fails unless the rebuilt base's GDS has the
   digest in the base release's hand-off manifest.

A change at the tile follows the same steps with the tile's
configuration. All eight copies of the tile share one layout, so the
change reaches every copy.

Masks that a change touches
---------------------------

The change stage takes the wires off every changed net and routes it
again from end to end on any signal layer, and the router also moves
wires of neighbouring nets. Release 1.3.1 changed twelve masks of release
1.3's macro: the metal layers M2 to M7 and the vias V1 to V6. The base
layers, M1, V7, M8, V8 and M9, and the pin and label shapes of every
layer are the same, and so is the tile's GDS (run record eco-02, mask
layers of release 1.3.1 against release 1.3). Of the 16 nets that were
routed again, 13 are changed nets and three are neighbours on M2 to M5.
M7 changed only because an existing net that gained a pin (the
``credit_ok`` register's output) was routed again below it.

Measure a change in the same way with ``make gds-layers``. It compares
two GDS files by the XOR of each layer's merged shapes over the
flattened top cell, names each layer from the kit's layer properties and
writes its table to ``build/gds_layers/``. By default it compares the
base and the changed macro of the build (``build/vsma/final.gds`` and
``build/eco/vsma/final.gds``). Set ``GDS_LAYERS_BEFORE``,
``GDS_LAYERS_AFTER`` and ``GDS_LAYERS_TOP`` for other files, such as two
hand-offs or the tile. The macro's comparison took 190 s in run eco-02.
The target reports and does not judge, so it fails only when a file is
missing, cannot be read or has no top cell of that name.

Holding masks
-------------

A change that must leave some masks as released is routed on a stated
range of layers, and sign-off holds the rest.

1. Choose the range. Every standard-cell pin is on M1 and is reached through a V1
   via, which carries its own M1 landing, so a change that connects a
   cell pin always uses M1, V1 and M2. A range of M2 to M4, for example,
   leaves V4 and every layer above it as released.
2. Route the changed nets within the range. Setting the router's bottom
   and top routing layers on the routed database does not work. The
   router there also moves neighbouring wires and the clock trunks, and
   setting the wires to FIXED or the nets to dont_touch does not stop
   it. Lowering the top routing layer stops the detailed router at the
   old route guides, which still reach the higher layers (DRT-0155).
3. Route in a scratch session instead. Read the patched DEF there, since
   reading the routed database in that session crashes the tool. Make
   each net whose wires must stay a special net, with its shapes as
   special wires, so that the router routes around them as it does
   around the power grid. Route the changed nets on the chosen range, and splice
   their wiring into the patched DEF, which keeps every other net's
   wiring as it was.
4. List the held layers by their LEF names in the ``layers`` entry of
   the change's ``[frozen]`` table, so that sign-off fails on any wire,
   via or fill that changed on them. Sign-off counts a via on both metal
   layers that it joins, so M1 cannot be held by a change that reaches a
   cell pin, and the lowest held layer is the via above the range. Run
   eco-02 tried the entry on release 1.3.1, where V7, M8, V8 and M9 held
   and M1 and M7 failed. For a change on M2 to M4::

     [frozen]
     start = "build/vsma/final.def"
     keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
     layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

5. Run ``make gds-layers`` on the result. Every held layer must read
   ``same``.

Release 1.3.1 was not made this way. Its configuration lists no layers,
and its change used M2 to M7.

Limits of the method
--------------------

A spare cell is far weaker than a cell sized for its load: a long net
from a spare needs a spare buffer part way, and the change's timing is
judged by sign-off on the routed result like any other layout. A held
range also leaves the router fewer tracks near the change, so a change
that reaches far across the level may not route within it.
