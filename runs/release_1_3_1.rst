Release 1.3.1: tile-12 and eco-01
=================================

The release run is ``make signoff`` from a clean checkout of commit
``0a5254e``. It rebuilt both levels of release 1.3 from the frozen
sources, checked the base macro's GDS against release 1.3's hand-off
digest, patched a copy of the sources, made the metal change on the base
(``eco_01_stalled.rst``), signed off the tile and the changed macro, built
the hand-off views of the changed macro and ran the own checks on its
layout and the patched RTL, in 84 minutes on four threads.
``signoff run --release`` then ran on each level on that run's layouts.
The tile signs off with ``signoff/vsma_tile.toml`` and the macro with
``signoff/vsma_eco.toml``.

The base check of the run::

  base_check: PASS: build/vsma/final.gds gives the digest of vsma.gds in the base release dd39a4c4c0f6

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - vsma_tile
     - vsma (``vsma-eco``)
   * - ``make signoff`` (whole run)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 31 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 31 checks
   * - Own checks
     - 35 of 35 pass
     -

The macro's whole run holds the frozen comparison with the base and its
goals::

  PASS  frozen       5 of 5 items passed
    base_layers 0 changes, pins 0 changes, outline 0 changes, ports 0 changes, clock_tree 0 changes
  PASS  goals        6 of 6 items passed
    cells_added 0 (at most 0), cells_removed 0, cells_resized 0, cells_moved 0
  figures: nets_rerouted 16

The bench holds 12 runs, the eleven of release 1.3 and
``+test=stalled +seed=12``, each with BENCH PASS on the patched RTL
(bench, 16 of 16 items), and gatesim passed 24 of 24 items on the changed
netlist. Mutants: 30 of 30 and 20 of 20
caught, two of each set aside by the command's rule.

Figures
-------

The tile is release 1.3's layout, rebuilt, and its figures are those of
``release_1_3.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - Macro setup func SS, TT, FF (ps)
     - +122.7, +213.9, +238.9
     - +122.9, +213.9, +238.9
   * - Macro hold func SS, TT, FF (ps)
     - +20.1, +11.5, +5.3
     - +20.1, +11.5, +5.3
   * - Macro setup shift and capture SS, TT, FF (ps)
     - +614.3, +658.3, +683.3
     - +614.3, +658.3, +683.3
   * - Macro hold shift and capture SS, TT, FF (ps)
     - +20.1, +11.5, +5.3
     - +20.1, +11.5, +5.3
   * - Flat over both levels, func (ps)
     - setup +37.6 at SS, hold +5.3 at FF
     - setup +37.6 at SS, hold +5.3 at FF
   * - Tile registers from the band registers (ps)
     - -11.8 to +19.6 at SS, -12.4 to +18.6 at FF
     - the same
   * - core_clk insertion and skew at SS, TT, FF (ps)
     - 378.7 and 74.9, 279.9 and 60.4, 224.1 and 52.7
     - the same
   * - axi_clk insertion and skew at SS (ps)
     - 357.7 and 12.7
     - the same
   * - Liberty models against the layout, worst (ps)
     - -0.6 at SS, +1.3 at TT, +2.9 at FF
     - the same
   * - Stuck-at coverage of the macro
     - 98.58% of 445,517 faults, 7,940 spare-cell faults apart
     - 98.58% of 445,528 faults, 7,921 spare-cell faults apart
   * - Static IR drop, macro and together
     - 1.61%, 1.94%
     - the same
   * - Power, TT workload (mW)
     - 121.06
     - 121.06
   * - Row of four, across each abutment
     - setup +442.7 ps at SS, hold +68.0 ps at FF
     - the same
   * - Four RTL copies in a row
     - ROW PASS
     - ROW PASS on the patched RTL

The fault grade counts 11 more faults and 19 fewer spare-cell faults,
since the four spares of the change now drive logic and are graded with
it.

Hand-off
--------

The hand-off views of the run (``make handoff``, from the clean
checkout)::

  # vsma hand-off views
  commit 0a5254e38b08b05d8b6851bddc9e5a34cc3c8549
  run signoff-0a5254e
  time 2026-12-26T18:30:02Z in the SPEF headers, 0 in the GDS
  vsma.gds - 6950dda2be637c4b4e3596a2ee5605760e6b2ebaa62c2b63c046fb0815bc43c6
  vsma.lef - 000894074da00ad1fb97073330897308ef452623347a672c8eecafb1c51bba70
  vsma.v - 89fc68397ac6c54f31d8936e222e075fdba93a97582f01f342e434a0bdc639a8
  (15 files)

``make handoff-compare HANDOFF_REFERENCE=`` release 1.3's hand-off, by
file:

.. list-table::
   :header-rows: 1

   * - File
     - Against release 1.3
   * - ``vsma.gds``
     - differs (``799c1d03...`` against ``6950dda2...``)
   * - ``vsma.lef``
     - the same
   * - ``vsma.v``
     - differs
   * - ``vsma_SS.lib``, ``vsma_TT.lib``, ``vsma_FF.lib``
     - differ
   * - ``vsma_SS.spef``, ``vsma_TT.spef``, ``vsma_FF.spef``
     - differ
   * - ``vsma_tile_SS.spef``, ``vsma_tile_TT.spef``, ``vsma_tile_FF.spef``
     - differ in the ``*DATE`` line alone, which carries the commit's time
   * - ``vsma_func.sdc``, ``vsma_shift.sdc``, ``vsma_capture.sdc``
     - the same

The command ends with ``FAIL: 11 of 15 files differ``, as it must between
two layouts. The tile's SPEF copies were compared again without their
``*DATE`` lines and are equal.

Open
----

- Sign-off's draw of mutants put none in the STALLED term or its read
  (``eco_01_stalled.rst``).
- Every metal and via mask can differ from release 1.3's, since the
  router routes the changed nets on any layer.
