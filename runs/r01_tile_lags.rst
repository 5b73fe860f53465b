R01: first synthesis and the choice of TILE_LAGS
================================================

The tile was synthesized in the ORFS flow (``make tile-synth`` settings: WC
corner, LVT, RVT and SLVT allowed, empty adder map, DFFHQx4 not used) at
TILE_LAGS 4 and 5, with the clock gates and the hand-written counter trees in.

.. list-table::
   :header-rows: 1

   * - TILE_LAGS
     - cells
     - cell area (um2)
     - source
   * - 4
     - 19,963
     - 2,530
     - ``synth_stat.txt`` of the flow's synthesis
   * - 5
     - 24,680
     - 3,127
     - the same, with ``VERILOG_TOP_PARAMS = TILE_LAGS 5``

A standalone Yosys synthesis with ABC at 888 ps gave 14,420 cells at 3, 19,302
at 4 and 23,939 at 5, the same trend. The plan sets TILE_LAGS to the value
whose tile comes nearest 25,000 cells, so the design uses 5. That gives 40 lags,
three snapshot slots of 20 words, ten bank words per context and 25 supported
contexts. Contexts 25 to 31 are measured but give no estimate, as the
specification states.

At 58% utilization the tile needs about 3,130 / 0.58 = 5,400 um2 before scan,
repair and the clock tree add their share, so the outline grows from the planned
46 x 92 um to about 52 x 104 um. The top's die grows with it.

Not run: the 3-lag tile in the flow (its count is far from the target).
