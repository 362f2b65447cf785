power-02: SRAM clock gates
==========================

The power report of release 1.1 (``power_01_parts.rst``) found that the
SRAM models charge 2.69 pJ at the clock pin on every cycle, enabled or not,
which was 27.2 mW of the SRAMs' 51.5 mW, while the workload enables the
activation SRAMs in 68.7% of its cycles and the weight SRAMs in 73.3%.

Fix
---

Each SRAM wrapper (``vsma_sram_256x128``, ``vsma_sram_256x32``) clocks its
macro through a ``vsma_clock_gate`` whose enable is the SRAM's own enable
and whose test enable is ``scan_en``. The gate opens in the cycles in
which the SRAM is enabled, which are exactly the edges at which the macro
does anything, so the function, the latency at the ports and the bench are
unchanged. The macro bench, its coverage and mutants, the equivalence
check and the gate-level simulations passed on the new RTL in the release
run.

The layout sizes the nine gates up to ``ICGx5`` before the clock tree
(``SRAM_CLOCK_GATE``), since the single-drive gate took 150 ps and slewed
at 235 ps into the SRAM's clock pin, and hangs each gate's clock pin where
the SRAM's own pin was hung before (``top_10_repair_recovery.rst``).

Result
------

Power at the TT workload, by ``make power-parts`` on sign-off's power check
of each level. Release 1.1 is its rebuilt layout (power-01). Release 1.2 is
top-32, whose power check ran with ``--record`` before the release run and
whose tile is release 1.1's.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - Tiles (8 x 6.428)
     - 51.42
     - 51.42
   * - SRAMs (models and stated power)
     - 51.50
     - 43.61
   * - of which SRAM clock pins
     - 27.23
     - 19.26
   * - Top clock tree
     - 3.74
     - 3.79
   * - Top logic
     - 22.34
     - 21.96
   * - Macro
     - 129.01
     - 120.78

The macro meets its 125 mW target with 4.2 mW to spare. The SRAM clock
pins now draw power only in enabled cycles, 7.97 mW less, and the nine
gates cost about 0.006 mW. The top's logic fell by 0.4 mW with about 4,600
fewer repair cells. The figures rest on the SRAMs' typical-only models and
stated power, and leave out glitching, because sign-off's activity comes
from a run without cell delays.

The other candidates of power-01 were not built: the load-bus pass-through
registers (at most 0.65 mW, which needs the interface document to allow
held data on idle cycles), seldom-changing ungated control registers (at
most 0.19 mW) and buffers on the tiles' scan chains (0.36 mW).
