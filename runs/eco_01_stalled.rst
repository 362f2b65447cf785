eco-01: STATUS.STALLED and REV 1 in metal only
==============================================

Release 1.3.1 changes release 1.3's macro in metal alone. STATUS bit 3,
reserved in release 1.3, becomes STALLED, and REV becomes 1 (interface
document, Control registers). The tile is release 1.3's, unchanged. The
change was written first as patches in ``eco/`` against the frozen RTL,
bench and model, then made on the routed base by
``flow/vsma/eco_stalled.tcl`` (procedure in Smolyan-VSMA metal-only
changes).

Cause and logic
---------------

A pass's last entry waits while fewer than LANES result beats are free.
The collector's buffer never fills, because each pass reserves its beats
before it issues, so a flag on the buffer's fill would never read 1.
STALLED is therefore ``active & issue_last & !credit_ok`` of the
sequencer's and the collector's registers, read into ``read_data[3]``
when STATUS is addressed, as the other STATUS fields are. It reads 1 also
in a cycle in which a register write, the pass spacing or a missing set
holds the same entry, since the entry waits for the credits either way.

The base netlist gives the registers by name (each SDFH has QN only), and
``scripts/eco_decode.py`` found the base's own decode of ``s_axi_araddr ==
0x004`` by its function (net ``_12506_``, true polarity). The logic takes
four spares of clusters 4 and 5, beside the read register:

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
   * - ``spare_5_nor2``
     - ``active`` QN, ``issue_last`` QN
     - last entry held
   * - ``spare_5_nand2``
     - last entry held, ``credit_ok`` QN
     - STALLED, inverted
   * - ``spare_4_nor2``
     - STALLED inverted, ``axi_rst_q_n`` QN
     - STALLED outside the AXI reset
   * - ``spare_5_ao21``
     - STALLED, STATUS decode, the base's D of ``read_data[3]``
     - new D of ``read_data[3]``

REV bit 0 moves from ``g_bit[0].u_tie_lo`` to ``u_tie_hi`` beside it. The
two ties swap nets, so that the tie-low keeps the tie-high's open net. A
first trial opened the tie-low's pin instead, and sign-off's frozen check
counted that tie, left with no net, as a removed cell (cells_removed 1).

Result
------

The stage takes 36 s on four threads: 14 nets changed (the four spares'
tie-low nets among them), 0 router and 0 antenna violations. Sign-off of
the changed macro (``signoff/vsma_eco.toml``) compares it with the base
that make rebuilt from the frozen sources, whose GDS gave release 1.3's
digest (``make base-check``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (top-35)
     - Release 1.3.1 (eco-01)
   * - Frozen: base layers, pins, outline, ports, clock tree
     -
     - 0 changes each
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     -
     - 16
   * - Setup func SS, TT, FF (ps)
     - +122.7, +213.9, +238.9
     - +122.9, +213.9, +238.9
   * - Hold func SS, TT, FF (ps)
     - +20.1, +11.5, +5.3
     - +20.1, +11.5, +5.3
   * - Setup shift and capture SS, TT, FF (ps)
     - +614.3, +658.3, +683.3
     - +614.3, +658.3, +683.3
   * - Power at the TT workload (mW)
     - 121.06
     - 121.06
   * - Wire length (um)
     - 638,666
     - 638,772
   * - Bench runs, mutants caught
     - 11 runs; 30 of 30 and 20 of 20
     - 12 runs (``+test=stalled +seed=12``); 30 of 30 and 20 of 20

The changed logic sits on paths from core-domain registers into an AXI
register, as the other STATUS bits do, and adds about 106 um of wire.
Sign-off times the read register's D pin at +381.6 ps of setup at SS, and
the worst paths of every mode lie elsewhere (``res_ready`` into the
collector's output clock gate for setup, a scan path for hold).

Open
----

- Sign-off's default draw of mutants put none in the new term or its
  read, nor did four further draws (``--seed`` 2 to 5). Six wrong forms of
  the term, tried by hand on the patched RTL, each failed the stalled run.
- The router may move wires of neighbouring nets (16 nets rerouted against
  14 changed), so every metal and via mask can differ from the base.
