R02: tile at TILE_LAGS 5 from synthesis to a routed database
============================================================

The tile went through the whole flow with our own floorplan, pins, slices,
grid, scan swap and stitching, clock tree settings and repair after the tree
(``make tile-final``, 8 threads, about 31 minutes). The floorplan script sized
the core from the synthesized cells with scan flops at 58%: 53.1 x 106.1 um
(die 54.2 x 107.2 um), 393 rows.

.. image:: pictures/xte_tile_placed.png

The five lag columns are visible as the bit-sliced accumulator and drain
registers, with the delay line at the west edge. The upper third of each column
is sparse, because the upper accumulator bits hold only increment logic.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
   * - global placement (ideal clocks)
     - -87.9
     - -0.4
     - 25,637
     - 58.3%
   * - after the tree, before repair
     - -152.5
     - -208.9
     - 26,050
     - 60.5%
   * - global route (after repair)
     - +0.1
     - +6.0
     - 26,703
     -
   * - finish
     - +10.4
     - +3.9
     - 26,703
     - 61.4%

Global route had no overflow (M3 at 55% of its capacity, M6 almost unused), and
detailed route ended with 0 violations after six iterations (5,085 at the
first). The worst setup path after the tree runs from the delay-line register
``cur_b[21]`` through two placement buffers (17 and 8 loads) into the counter
tree of ``lag[0].product[1]``; the sample fanout across all lag columns is the
cost that the plan foresaw.

Open after this run, none of it judged by ``signoff`` yet:

- The flow reports a clock skew of 190 ps (setup view) and 98 ps (hold view),
  and two slew limit misses.
- Hold slack of 3.9 ps is below the 6 ps the plan keeps for flat timing.
- The flow's own IR figure (26.6 mV worst on VDD) uses the flow's sources, not
  the tile's pins, and is not the sign-off figure.
- Full ``signoff run`` on this database was not made.
