Smolyan-VSMA metal-only changes
===============================

Both levels carry spare cells and revision ties in their base layers, so
that a late fix can be made in metal alone and the base masks stay as
released. Such a change is made on the final layout of a released
revision, and sign-off holds the result to that layout. Release 1.3.1,
which added STATUS.STALLED and set REV to 1 on release 1.3, was made this
way. Revision 2 took that change into the sources in place, so a later
change starts from revision 2's released layout.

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

The revision field REV (INFO bits 19:16) is driven by four pairs of tie
cells, ``u_axi_regs.u_revision.g_bit[N].u_tie_hi`` and ``u_tie_lo``,
placed side by side beside the control registers. In the base, each bit
reads the tie that ``REVISION`` in ``rtl/vsma_revision.sv`` selects (2 in
revision 2, so bit 1 reads its tie-high cell), and the other tie drives a
net of its own with no load. A revision swaps the two nets of a bit, so
that the bit reads the other tie and the tie it left holds the open net.
Every tie then keeps a net, and the change adds or removes none.

``flow/common/spares.tcl`` places the clusters and the revision ties,
and writes ``reports/spares.rpt`` with the position of each cluster and
the largest distance from a register of the level to a cluster.

Making a change
---------------

The change is made on the routed base, which make rebuilds from the
released sources. Those sources therefore stay as released, and
everything that the change adds is kept beside them.

1. Write the change to the RTL, the testbench and the model as patches in
   ``eco/`` against the released sources. Add a make include that copies
   ``rtl/``, ``tb/``, ``model/``, ``design.json`` and the case files to a
   folder under ``build/``, applies the patches, refuses a patch that needs
   an offset or fuzz, and writes the copy's design description and bench
   runs with ``scripts/design_copy.py``, as ``make grade-sources`` does.
   Run every run of the changed bench on the changed RTL, and see the
   changed bench fail on the released RTL.
2. Keep the new logic within what the spares can build: gates on
   existing nets and registers, and no new register unless a spare flop on
   the right clock is near. Each gate costs one spare cell.
3. Find the base nets that the change reads. Registers keep their
   names, so their outputs are found by name (an SDFH gives its state
   inverted on QN). Gates and nets get new names in each synthesis, so
   a net that only the logic holds, such as an address decode, is found
   by its function. ``scripts/eco_decode.py`` evaluates every net that
   an input bus alone decides, names the one that decodes a value, and
   writes it and its polarity as a Tcl variable.
4. Write the change's layout script. It sources ``flow/common/scenes.tcl``,
   ``flow/common/metal_eco.tcl`` and the decode (``ECO_DECODE_TCL``), and
   starts an incremental global route on the base's final database. It
   takes the spares nearest to the logic with ``take_spare``, moves pins
   with ``join_pin`` and ``open_pin``, and takes the wires off every
   changed net with ``unroute_changed``. Then it ends the global route,
   routes in detail, and fails if the cell count changed or the router
   leaves a violation or an antenna. It writes the final database, DEF,
   netlist and each mode's SDC, as ``flow/common/finish.tcl`` does.
5. Give the change a configuration of its own beside the level's. It
   includes the level's ``config.mk`` and sets the variables below.

   ====================  =================================================
   Variable              Value
   ====================  =================================================
   ``DESIGN_BUILD``      the change's own build folder
   ``METAL_BASE``        the base's build folder, ``build/vsma``
   ``METAL_ECO_TCL``     the change's layout script
   ``METAL_ECO_DECODE``  the decode's arguments (``--bus``, ``--width``,
                         ``--value``, ``--variable``)
   ``SYNTH_SOURCES``     the RTL of the patched copy
   ====================  =================================================

   With ``METAL_BASE`` set, the finish stage of ``flow/common/flow.mk``
   starts from the base's final layout instead of the level's own ECO
   stage. It runs the decode on the base's ``final.v`` and then the
   change's script on the base's ``final.odb``. Build the change with the
   targets ``synth finish gds abstract``. The patched RTL is synthesized as
   the base was, and its netlist is the reference of the changed layout.
   Repeat the level's lines that set ``MACRO_LEFS`` and ``MACRO_LIBS``
   for synthesis alone, with the change's build folder. They name the
   level's own folder, and synthesis of the change would otherwise read
   the tile's views as well. Note that the decode always runs, so
   ``METAL_ECO_DECODE`` must name a bus and value even for a change that
   reads no decode.
6. Sign the change off with a configuration of its own, a variant of
   ``signoff/vsma.toml`` that includes the same limits and names the
   copy's design description, the change's netlist, DEF and GDS, and the
   copy's SRAM and cell models. A variant that names the released RTL and
   bench would judge the old logic, so coverage and mutants would miss the
   new. Its ``[frozen]`` table starts from the base's
   ``build/vsma/final.def`` and keeps ``base_layers``, ``pins``,
   ``outline``, ``ports`` and ``clock_tree``, and its goals are zero cells
   added, removed, resized and moved. The sign-off run also records the
   nets that were routed again. A change that holds masks lists them there
   too (see Holding masks).
7. Add the change to ``make signoff``. After the base is built, check
   that its macro GDS gives the digest in the base release's hand-off
   manifest in ``releases/`` with ``scripts/base_check.py``, as ``make
   tile-check`` does for the tile (``--file
   vsma.gds=build/vsma/final.gds``). Then build the change, write its
   sign-off run to ``build/signoff/vsma``, and point the hand-off
   (``HANDOFF_GDS``, ``HANDOFF_ABSTRACT``) and the own checks
   (``OWN_SOURCE``, ``OWN_MODEL_CONFIG``, ``OWN_TOP_SIGNOFF``) at the
   change's build, copy and configuration. Compare the hand-off with the
   base release's manifest with ``HANDOFF_EQUAL`` naming the files that
   must not change, such as ``vsma.lef`` and the tile's SPEF.

A change at the tile follows the same steps with the tile's
configuration. All eight copies of the tile share one layout, so the
change reaches every copy. The 1.25 GHz grade has layouts of its own, so
a change that must reach it is made again on the grade's base
(``build/vsma_1250``), with a configuration beside
``flow/vsma_1250/config.mk`` and the grade's copy of the patched sources.

Release 1.3.1
-------------

Release 1.3.1 was made by these steps on release 1.3's macro. Its files
are kept in its release commit ``0a5254e``, and still in release 1.5's
commit ``79d2422``. Revision 2 removed them, and you can read each one
with ``git show 0a5254e:PATH``.

.. list-table::
   :header-rows: 1

   * - File
     - Use in release 1.3.1
   * - ``eco/rtl.patch``, ``eco/bench.patch``, ``eco/model.patch``
     - The change to the frozen RTL, testbench and model
   * - ``flow/eco.mk``
     - ``make eco-sources`` patched a copy of the sources in
       ``build/eco/src``, ``make eco-bench`` ran the twelve runs of the
       patched bench on it, and ``make eco-bench-case`` saw the patched
       bench fail on the frozen RTL
   * - ``flow/vsma/eco.mk``
     - The change's configuration, with ``METAL_BASE = build/vsma`` and
       its build in ``build/eco/vsma``
   * - ``flow/vsma/eco_stalled.tcl``
     - The layout script, which built STALLED from four spares beside the
       STATUS read register and moved REV bit 0 to its tie-high cell
   * - ``signoff/vsma_eco.toml``
     - The changed macro's sign-off configuration (``vsma-eco``), with
       the ``[frozen]`` table and the four goals
   * - ``eco/base_manifest.txt``
     - Release 1.3's hand-off manifest, to which ``make base-check`` held
       the rebuilt base

At that commit, ``make signoff`` rebuilt release 1.3's base from the
frozen sources, checked its GDS, made the change, and signed off the tile
with ``signoff/vsma_tile.toml`` and the changed macro with
``signoff/vsma_eco.toml``. The change took ``spare_5_nor2``,
``spare_5_nand2``, ``spare_4_nor2`` and ``spare_5_ao21``, added, removed,
resized and moved no cell, and left 16 nets routed again
(runs/eco_01_stalled.rst).

Masks that a change touches
---------------------------

The change stage takes the wires off every changed net and routes it
again from end to end on any signal layer, and the router also moves
wires of neighbouring nets. Release 1.3.1 changed twelve masks of release
1.3's macro: the metal layers M2 to M7 and the vias V1 to V6. The base
layers, M1, V7, M8, V8 and M9, and the pin and label shapes of every
layer were the same, and so was the tile's GDS (run record eco-02, mask
layers of release 1.3.1 against release 1.3). Of the 16 nets that were
routed again, 13 were changed nets and three were neighbours on M2 to M5.
M7 changed only because an existing net that gained a pin (the
``credit_ok`` register's output) was routed again below it.

Measure a change in the same way with ``make gds-layers``. It compares
two GDS files by the XOR of each layer's merged shapes over the
flattened top cell, names each layer from the kit's layer properties and
writes its table to ``build/gds_layers/``. Name the two files with
``GDS_LAYERS_BEFORE`` and ``GDS_LAYERS_AFTER``, such as the base's
``build/vsma/final.gds`` and the change's ``final.gds``, or two
hand-offs, and set ``GDS_LAYERS_TOP`` for the tile. The macro's
comparison took 190 s in run eco-02. The target reports and does not
judge, so it fails only when a file is missing, cannot be read or has no
top cell of that name.

Holding masks
-------------

A change that must leave some masks as released is routed on a stated
range of layers, and sign-off holds the rest.

1. Choose the range. Every standard-cell pin is on M1 and is reached
   through a V1 via, which carries its own M1 landing, so a change that
   connects a cell pin always uses M1, V1 and M2. A range of M2 to M4,
   for example, leaves V4 and every layer above it as released.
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
   around the power grid. Route the changed nets on the chosen range, and
   splice their wiring into the patched DEF, which keeps every other
   net's wiring as it was.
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

Release 1.3.1 was not made this way. Its configuration listed no layers,
and its change used M2 to M7.

Limits of the method
--------------------

A spare cell is far weaker than a cell sized for its load, so a long net
from a spare needs a spare buffer part way. The change's timing is judged
by sign-off on the routed result like any other layout. A held range also
leaves the router fewer tracks near the change, so a change that reaches
far across the level may not route within it.
