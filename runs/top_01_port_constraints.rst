top-01: scan outputs and resets against the built tree
======================================================

The macro's first clock tree was built on the committed constraints. Once
the tree is built, every port delay counts from the mean clock arrival at
the registers, about 420 ps at SS, and two groups of ports cannot meet
their bounds from there.

Symptom
-------

After the tree and repair, setup failed at 18 endpoints in func at SS and
at 16 in shift::

  Timing 6_cts func_SS    setup  -442.7 ps (TNS -5268.0), hold    19.9 ps (TNS 0.0)
  Timing 6_cts func_FF    setup  -290.5 ps (TNS -3322.4), hold     5.9 ps (TNS 0.0)

Sixteen are the scan outputs. Each chain now ends in a tile, whose lockup
latch opens at the falling edge, and the path from ``u_tile_3`` to
``scan_out[6]`` starts at 444.5 ps, spends 279 ps in the tile and 250 ps
on the way to the south edge, against an output delay of half the period.
No layout meets that in either mode, since the latch already takes half of
every period. The other two are the reset pins: their input delay is 0
from the mean arrival, so the arrival at ``u_core_reset_sync.stage_1``
holds the tree's 461 ps, while ``set_max_delay -ignore_clock_latency``
allows 444.5 ps from the pin.

Fix
---

The constraints were changed in a copy, and the change is proposed for
``constraints/vsma_ports.sdc`` and ``constraints/vsma_func.sdc``:

* ``scan_out`` keeps a quarter of the period outside in both modes, as the
  tile's own ``scan_out`` does.
* In functional mode ``scan_out`` carries no data, and its setup is
  declared false there with a written reason. Its hold stays timed.
* The reset pins take their input delay from the clock's edge at the pin
  (``-clock`` alone), so that the bound covers the wire from the pin only.

Every later run of the macro, and its sign-off runs, read that copy.

.. list-table::
   :header-rows: 1

   * - Figure, after the clock tree
     - top-01
     - top-02
   * - Setup WNS, func SS (ps)
     - -442.7
     - 78.1
   * - Setup TNS, func SS (ps)
     - -5268.0
     - 0
   * - Setup WNS, func FF (ps)
     - -290.5
     - 200.9
   * - Hold WNS, FF (ps)
     - 5.9
     - 5.6

Until the committed constraints carry the change, a build from them
repeats top-01.
