grade-01: grade trial at 800 ps
===============================

The 1.25 GHz grade closes ``core_clk`` at 800 ps. Sign-off gives the
released tile +37.7 ps of setup at SS at 889 ps, so the plan expected every
tile path under 89 ps of slack to fail at the grade's clock, and asked for
the failing paths, their count and their classes from the grade's own tile
report before any fix.

Two layouts were timed at 800 ps. The first is release 1.3's tile, routed
and extracted by the flow, timed in the grade's constraints
(``make grade-trial``). The second is the grade's own tile, synthesized and
laid out at 800 ps from the grade's sources with the released settings
(``make grade-tile-place``, then the flow to GDS). Both carry the scan
flops, the clock gates, 5% OCV and the uncertainty.

Release 1.3's tile at 800 ps
----------------------------

129 endpoints fail at SS, in five register groups::

  Trial: 129 failing endpoints at SS
  Trial:    31 endpoints, worst   -55.3 ps, func_SS g_lane[*].u_lane.scale_product_e5[*] -> g_lane[*].u_lane.scaled_e6[*]
  Trial:    64 endpoints, worst   -51.7 ps, func_SS activations_e3[*] -> g_lane[*].u_lane.group_sums_e4[*][*]
  Trial:    18 endpoints, worst   -47.8 ps, func_SS drain_select[*]$_SDFF_PP0_ -> u_requant.product_multiply[*]
  Trial:     9 endpoints, worst   -32.2 ps, func_SS first_e6 -> g_lane[*].u_lane.acc[*]
  Trial:     7 endpoints, worst   -31.3 ps, func_SS first_e6 -> g_lane[*].u_lane.hold[*]

The classes are the lanes' scale multiply (12 x 8 bits), the products and
first adder levels, the requantizer's multiply, and the clear of the
accumulate and the swap into the hold register. No port path and no path
at FF fails.

The grade's own tile
--------------------

Synthesis builds each multiply and adder tree against the clock that it is
given. At 800 ps it kept the same radix-4 sum-of-products structures and
the same registers, and mapped them faster: the scale multiply's outputs
settle at 669 ps in its estimate against 748 ps at 889 ps, with 901 of the
1,955 full adders in SLVT against 591 of 1,950, and 1,447.9 um2 of cells
against 1,457.4 um2 (``tools/``, log excerpt of the grade's synthesis).
Every failing class above is then a path that synthesis sized and swapped
at its cause, with no RTL change and no added register.

The grade's own tile report at placement shows no failing path at 800 ps::

  worst slack max 65.1
  worst slack min 26.4
  tns max 0.0

The failing count from that report is therefore 0. The same trial script
on the grade's routed tile also finds 0 failing endpoints at SS.

The worst path after routing is still the scale multiply. Its launching
register clocks 27.7 ps after its capturing one, through the E5 stage's
clock gate and buffer, as in the released tile::

  0.1915 ^ g_lane[5].u_lane.scale_product_e5[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  0.9638 ^ g_lane[5].u_lane.scaled_e6[19]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
  0.0404   slack (MET)

The path meets 800 ps with 40.4 ps to spare, so the lanes' gated branches
were left as the tree builder balanced them. Balancing them would give the
path back about 28 ps, and stays the first step if a later change needs
the margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure at 800 ps
     - Release 1.3's tile
     - Grade tile
     - Grade macro
   * - Failing endpoints at SS, flow's extraction
     - 129
     - 0
     -
   * - Setup WNS at placement, SS (ps)
     -
     - +65.1
     - +44.9
   * - Setup WNS, flow's final report, SS (ps)
     - -55.3
     - +35.9
     - +71.4
   * - Hold WNS, flow's final report, FF (ps)
     -
     - +6.1
     - +5.4
   * - Sign-off setup, func SS (ps)
     -
     - +40.4
     - see release 1.4
   * - Sign-off hold, FF (ps)
     -
     - +7.3
     - see release 1.4
   * - Cells, after synthesis
     - 9,634
     - 9,762
     - 15,193
   * - Utilization, own check (%)
     - 63.09
     - 63.55
     -

The grade's placed timing at SS is within 5% of the period at both levels
with margin to spare, so both went on to routing unchanged. The grade adds
no RTL patch: the failing classes were closed by synthesis at the grade's
clock, within the tile's released outline and 61 to 64% utilization.

The grade's tile in this run took its outline from its own synthesized
area, 43.200 x 63.180 um, and its pins from the pin placer. Run grade-02
gives it release 1.3's outline and pins, which changes its figures by a
few ps. Not checked in this run: the grade's macro in sign-off and the own
checks on the final layouts, which the release run of release 1.4 gives.
