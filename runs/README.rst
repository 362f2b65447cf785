Runs
====

Each row is a layout run that decided something, and its record says what.
A run that only measured a layout names that layout in its stage.
Slack is the worst over every mode at SS and FF, in ps. Up to the clock
tree it is the flow's own timing on placement estimates, at routing it is
timed on global routes, after detailed routing and the ECO on the flow's own
extraction, and on a final layout it is sign-off's. Area is the
cell area in um2 with taps and without fill. Overflow is that of global
routing, and DRC counts the router's markers, or sign-off's DRC items on a
final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-01
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 1439, 12902
     - ``synth_01_lanes.rst``
   * - tile-01
     - vsma_tile
     - clock tree
     - -546.2
     - -1076.5
     - 10.0
     -
     -
     - 1782
     - ``tile_01_scan_out_budget.rst``
   * - tile-02
     - vsma_tile
     - clock tree
     - 36.9
     - 0
     - 10.0
     -
     -
     - 1783
     - ``tile_02_hold_padding.rst``
   * - tile-03
     - vsma_tile
     - clock tree
     - 36.9
     - 0
     - 5.3
     -
     -
     - 1751
     - ``tile_02_hold_padding.rst``
   * - tile-04
     - vsma_tile
     - clock tree
     - 42.0
     - 0
     - 5.9
     -
     -
     - 1719
     - ``tile_02_hold_padding.rst``
   * - tile-05
     - vsma_tile
     - detailed routing
     - 25.2
     - 0
     - 5.3
     - 0
     - 24
     - 1746
     - ``tile_03_pin_edge.rst``
   * - tile-06
     - vsma_tile
     - sign-off
     - 49.3
     - 0
     - 7.8
     - 0
     - 0
     - 1741
     - ``tile_04_final.rst``
   * - tile-07
     - vsma_tile
     - sign-off
     - 53.9
     - 0
     - 5.7
     - 0
     - 0
     - 1707
     - ``tile_05_outline.rst``
   * - tile-08
     - vsma_tile
     - sign-off, PASS
     - 53.9
     - 0
     - 5.7
     - 0
     - 0
     - 1707
     - ``tile_05_outline.rst``
   * - tile-09
     - vsma_tile
     - sign-off, PASS
     - 32.5
     - 0
     - 6.8
     - 0
     - 0
     - 1735
     - ``top_05_band_columns.rst``
   * - tile-10
     - vsma_tile
     - detailed routing
     -
     -
     -
     - 0
     - 0
     -
     - ``top_07_tile_clocks.rst``
   * - tile-11
     - vsma_tile
     - sign-off, PASS (releases 1.0 and 1.1)
     - 38.2
     - 0
     - 6.7
     - 0
     - 0
     - 1750
     - ``release_1_0.rst``, ``release_1_1.rst``
   * - top-01
     - vsma
     - clock tree
     - -442.7
     - -5268.0
     - 5.9
     -
     -
     -
     - ``top_01_port_constraints.rst``
   * - top-02
     - vsma
     - global routing
     - 85.5
     - 0
     - 8.5
     - 0
     -
     -
     - ``top_02_tile_pin_access.rst``
   * - top-03
     - vsma
     - detailed routing
     -
     -
     -
     - 0
     - 25
     -
     - ``top_02_tile_pin_access.rst``
   * - top-04
     - vsma
     - detailed routing
     - 89.5
     - 0
     - 8.7
     - 0
     - 0
     -
     - ``top_02_tile_pin_access.rst``
   * - top-05
     - vsma
     - sign-off
     - 78.6
     - 0
     - 6.3
     - 0
     - 2
     - 6350
     - ``top_03_grid.rst``
   * - top-06
     - vsma
     - sign-off
     - 70.1
     - 0
     - 7.5
     - 0
     - 0
     - 6413
     - ``top_03_grid.rst``
   * - top-07
     - vsma
     - sign-off, PASS
     - 75.3
     - 0
     - 6.3
     - 0
     - 0
     - 6468
     - ``top_04_final.rst``
   * - top-08
     - vsma
     - sign-off, PASS
     - 76.7
     - 0
     - 4.0
     - 0
     - 0
     - 6478
     - ``top_04_final.rst``
   * - top-09
     - vsma
     - detailed routing
     - 104.6
     - 0
     - 7.3
     - 0
     - 0
     - 4365
     - ``top_05_band_columns.rst``
   * - top-10
     - vsma
     - sign-off, FAIL (crossings)
     - 113.1
     - 0
     - 7.9
     - 0
     - 0
     - 4284
     - ``top_05_band_columns.rst``, ``top_06_repair_buffers.rst``
   * - top-11
     - vsma
     - detailed routing
     - 102.9
     - 0
     - 5.8
     - 0
     - 0
     - 4512
     - ``top_07_tile_clocks.rst``
   * - top-12
     - vsma
     - ECO
     - 103.7
     - 0
     - 6.6
     - 0
     - 2
     -
     - ``top_07_tile_clocks.rst``
   * - top-13
     - vsma
     - ECO
     - 105.1
     - 0
     - 6.7
     - 0
     - 0
     -
     - ``top_07_tile_clocks.rst``
   * - top-14
     - vsma
     - ECO
     - 92.4
     - 0
     - 8.0
     - 0
     - 0
     -
     - ``top_07_tile_clocks.rst``
   * - top-15
     - vsma
     - ECO
     - 103.4
     - 0
     - 5.8
     - 0
     - 0
     - 4449
     - ``top_07_tile_clocks.rst``
   * - top-16
     - vsma
     - sign-off, PASS (release)
     - 114.5
     - 0
     - 6.5
     - 0
     - 0
     - 4372
     - ``release_1_0.rst``
   * - top-17
     - vsma
     - ECO
     -
     -
     -
     -
     - 0
     -
     - ``top_08_gate_clocks.rst``
   * - top-18
     - vsma
     - ECO
     -
     -
     -
     -
     - 0
     -
     - ``top_08_gate_clocks.rst``
   * - top-19
     - vsma
     - ECO
     -
     -
     -
     -
     - 0
     -
     - ``top_08_gate_clocks.rst``
   * - top-20
     - vsma
     - ECO
     -
     -
     -
     -
     - 0
     -
     - ``top_08_gate_clocks.rst``
   * - top-21
     - vsma
     - ECO
     -
     -
     -
     -
     - 0
     -
     - ``top_08_gate_clocks.rst``
   * - top-22
     - vsma
     - ECO
     -
     -
     -
     -
     - 0
     -
     - ``top_08_gate_clocks.rst``
   * - top-23
     - vsma
     - ECO
     -
     -
     -
     -
     - 0
     -
     - ``top_08_gate_clocks.rst``
   * - top-24
     - vsma
     - sign-off, PASS (release 1.1)
     - 139.1
     - 0
     - 6.8
     - 0
     - 0
     - 4376
     - ``top_08_gate_clocks.rst``, ``release_1_1.rst``
   * - top-25
     - vsma
     - final, release 1.1 rebuilt at ``7864068``
     -
     -
     -
     -
     - 0
     - 4376
     - ``top_09_buffer_classes.rst``
   * - power-01
     - both
     - sign-off power check on tile-11 and top-24, rebuilt
     -
     -
     -
     -
     -
     -
     - ``power_01_parts.rst``
   * - handoff-01
     - both
     - hand-off, twice
     -
     -
     -
     -
     -
     -
     - ``handoff_01_digests.rst``
   * - top-26
     - vsma
     - final (flow)
     -
     -
     -
     -
     -
     -
     - ``top_10_repair_recovery.rst``
   * - top-27
     - vsma
     - final (flow)
     - 110.3
     - 0
     - 5.6
     -
     - 0
     -
     - ``top_10_repair_recovery.rst``
   * - top-28
     - vsma
     - final (flow)
     - 120.1
     - 0
     - 5.1
     -
     - 0
     -
     - ``top_10_repair_recovery.rst``
   * - top-29
     - vsma
     - final (flow)
     - 119.6
     - 0
     - 5.5
     -
     - 0
     -
     - ``top_10_repair_recovery.rst``
   * - top-30
     - vsma
     - final (flow)
     - 119.6
     - 0
     - 5.5
     -
     - 0
     -
     - ``top_10_repair_recovery.rst``
   * - top-31
     - vsma
     - final (flow)
     - 119.7
     - 0
     - 10.9
     -
     - 0
     -
     - ``top_10_repair_recovery.rst``
   * - top-32
     - vsma
     - sign-off, PASS (release 1.2)
     - 129.6
     - 0
     - 8.2
     -
     - 0
     - 4075
     - ``top_10_repair_recovery.rst``, ``power_02_sram_gates.rst``, ``release_1_2.rst``
   * - top-33
     - vsma
     - final (flow)
     - 97.3
     - 0
     - 3.4
     -
     - 0
     -
     - ``top_10_repair_recovery.rst``
   * - top-34
     - vsma
     - final (flow)
     - 115.6
     - 0
     - -0.3
     -
     - 0
     -
     - ``top_10_repair_recovery.rst``
   * - power-02
     - both
     - sign-off power check on top-32
     -
     -
     -
     -
     -
     -
     - ``power_02_sram_gates.rst``
   * - tile-12
     - vsma_tile
     - final (release 1.3)
     - 37.7
     - 0
     - 5.5
     -
     - 0
     - 1737
     - ``spares_01_clusters.rst``, ``release_1_3.rst``
   * - top-35
     - vsma
     - final (release 1.3)
     - 122.7
     - 0
     - 5.3
     -
     - 0
     - 4096
     - ``spares_01_clusters.rst``, ``release_1_3.rst``
   * - eco-01
     - vsma
     - final (release 1.3.1, metal change on top-35)
     - 122.9
     - 0
     - 5.3
     -
     - 0
     - 4096
     - ``eco_01_stalled.rst``, ``release_1_3_1.rst``
   * - eco-02
     - vsma
     - GDS layers of eco-01 against top-35, from the release hand-offs
     -
     -
     -
     -
     -
     -
     - ``eco_02_layers.rst``
   * - grade-01
     - vsma_tile
     - final (release 1.3's tile at 800 ps)
     - -55.3
     -
     -
     -
     -
     - 1733
     - ``grade_01_trial.rst``
   * - grade-01
     - vsma_tile_1250
     - final (sign-off at 800 ps, its own outline)
     - 40.4
     - 0
     - 7.3
     -
     - 0
     - 1735
     - ``grade_01_trial.rst``
   * - grade-02
     - vsma_tile_1250
     - final (sign-off at 800 ps, release 1.3's outline and pins)
     - 37.1
     - 0
     - 6.4
     -
     - 0
     - 1737
     - ``grade_02_outline.rst``
   * - grade-02
     - vsma_1250
     - final (release 1.4, on the grade-02 tile)
     - 71.8
     - 0
     - 10.4
     -
     - 0
     - 4154
     - ``grade_02_outline.rst``, ``release_1_4.rst``
   * - test-01
     - vsma, vsma_1250
     - final (release 1.4's layouts, timing and crossings in atspeed)
     - 15.3, 14.6
     - 0
     - 5.3, 10.4
     -
     -
     -
     - ``test_01_atspeed.rst``
   * - test-02
     - vsma_tile, vsma
     - final netlists of release 1.4, fault grades
     -
     -
     -
     -
     -
     -
     - ``test_02_fault_grades.rst``
   * - test-03
     - vsma_tile, vsma
     - final netlists of release 1.4, parallel pattern simulation
     -
     -
     -
     -
     -
     -
     - ``test_03_pattern_load.rst``
   * - release-1.5
     - vsma-eco, vsma_1250
     - final (release 1.4's layouts rebuilt, with the atspeed mode)
     - 15.3, 14.6
     - 0
     - 5.3, 10.4
     -
     - 0
     - 4096, 4154
     - ``release_1_5.rst``
   * - release-2.0
     - vsma, vsma_1250
     - final (revision 2: the top laid out again with the memory self-test)
     - 33.3, 63.6
     - 0
     - 3.3, 1.4
     -
     - 0
     - 4610, 4627
     - ``release_2_0.rst``
   * - release-2.1
     - vsma, vsma_1250
     - final (both tops laid out again with the self-test's mended load
       port)
     - 61.3, 23.5
     - 0
     - 5.1, 8.0
     -
     - 0
     - 4588, 4642
     - ``release_2_1.rst``
   * - test-04
     - vsma, vsma_1250
     - final netlists of releases 2.0 and 2.1, fault grades
     -
     -
     -
     -
     -
     -
     - ``test_04_capture_fill.rst``
   * - release-2.2
     - vsma, vsma_1250
     - final (both tops laid out again with the ECO's clock tuning and the
       grade's hold-buffer recovery mended)
     - 60.2, 23.6
     - 0
     - 5.1, 8.5
     -
     - 0
     - 4588, 4638
     - ``release_2_2.rst``
   * - release-2.3
     - vsma, vsma_1250
     - final (both tops laid out again on the tile abstract that blocks the
       grid metal beyond the tile's outline; the grade's ECO times its
       atspeed setup)
     - 62.4, 25.0
     - 0
     - 5.3, 7.7
     -
     - 0
     - 4581, 4637
     - ``release_2_3.rst``
   * - release-2.4
     - vsma, vsma_1250
     - final layouts of release 2.3, built again with the same GDS; the
       abstracts written again to show the metal beyond the outline
     - 62.4, 25.0
     - 0
     - 5.3, 7.7
     -
     - 0
     - 4581, 4637
     - ``release_2_4.rst``

Release runs
------------

A release is ``make signoff`` from a clean checkout of the release commit,
followed by sign-off's release bars on that run's layouts. From revision 2,
``make signoff`` builds and signs off four levels from the sources in
place, ``vsma_tile`` and ``vsma`` of the 1.125 GHz product and
``vsma_tile_1250`` and ``vsma_1250`` of the 1.25 GHz grade. Run the release
bars on each of the four, into a folder of its own::

  signoff run signoff/vsma_tile.toml -j 4 --release --out build/release/vsma_tile
  signoff run signoff/vsma.toml -j 4 --release --out build/release/vsma
  signoff run signoff/vsma_tile_1250.toml -j 4 --release --out build/release/vsma_tile_1250
  signoff run signoff/vsma_1250.toml -j 4 --release --out build/release/vsma_1250

Releases 1.3.1 to 1.5 signed off the 1.125 GHz macro with the metal
change's configuration, ``signoff/vsma_eco.toml``, which their commits
keep. Releases before 1.4 had no grade.

The own checks also write each product's test views (``build/test_views``,
``build/test_views_1250``), which a release keeps beside its hand-off.

End the run with ``make integration-figures RUN=release-X.Y``, and commit
its output, ``doc/integration_figures.rst``, on its own. For the grade,
``make grade-integration-figures RUN=release-X.Y`` writes
``doc/integration_figures_1250.rst`` in the same way. The target writes
the integration notes' figures from the records that the run left in
``build/`` (``RECORDS`` and ``RELEASE_RECORDS`` name other folders). It
fails and leaves the file as it was when a record, a figure or one of its
lines is missing or cannot be read, or when a report judged another layout
than the hand-off holds, so that the notes cannot give an earlier run's
figures.

A release that lays out a macro again commits its two hand-off manifests
on their own, ``build/handoff/MANIFEST.txt`` as
``releases/release_X_Y_manifest.txt`` and ``build/handoff_1250/MANIFEST.txt``
as ``releases/release_X_Y_grade_manifest.txt``, and names them in
``PRODUCT_MANIFEST`` and ``GRADE_MANIFEST``. Every file of a later build
must then equal them. Release 2.4's are the current ones.
