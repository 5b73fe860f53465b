Runs
====

One row a run that decided something. Slacks are the flow's own at SS (setup)
and FF (hold), with 5% derates and the mode's uncertainty; ``signoff`` has not
timed any of these databases yet. Area is standard-cell area without fill. Overflow and DRC are empty where global or detailed routing was not run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - R01
     - tile
     - b336208
     - synthesis at TILE_LAGS 4 and 5
     -
     -
     -
     -
     -
     - 2,530 / 3,127
     - r01_tile_lags.rst
   * - R02
     - tile
     - b336208 (RTL), flow as in 85771fb
     - detailed route and finish
     - +10.4
     - 0
     - +3.9
     - 0
     - 0
     - 3,457
     - r02_tile_first_route.rst
   * - R03
     - top
     - 850d7c4 (RTL), flow as in 85771fb
     - global placement, ideal clocks
     - -139.9
     - -9,060
     - -40.9
     -
     -
     - 5,051 (own cells)
     - r03_top_first_placement.rst
   * - R03b
     - top
     - 2e13a1f (RTL), flow as in e2a628d
     - global placement, ideal clocks
     - -125.7
     - -15,920
     - -39.5
     -
     -
     - 5,187 (own cells)
     - r03_top_first_placement.rst
