R03: first placement of the top
===============================

The top was synthesized with the tile as a black box and placed with the tile's
abstract written from the R02 database (``make top-place``, 6 threads). The
tiles stand in one row along the south edge with 5 um channels under placement
blockages, and the six SRAMs form the strip on the north edge.

.. image:: pictures/xte_top_placed.png

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells (no macros, taps)
     - 32,168 (6,666 flops, 6,703 buffers)
   * - SLVT share
     - 27.4%
   * - utilization (cells and macros)
     - 58.9%
   * - setup WNS / TNS (ideal clocks)
     - -139.9 ps / -9.06 ns
   * - hold WNS (ideal clocks)
     - -40.9 ps

The worst setup path ran from ``u_solver.profile_reader`` through the trim
multiplexer, a 13-bit ripple add (ten MAJ stages) and the estimate saturation
into ``u_solver.estimate_a[9]``, 972.7 ps against 832.8 ps required::

    u_solver.profile_reader$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   104.8  104.8 v
    _48908_/Y (MAJx2_ASAP7_75t_SL)                               40.3  373.4 v
    _48917_/Y (MAJx2_ASAP7_75t_SL)                               85.9  742.3 v
    u_solver.estimate_a[9]$_DFFE_PP_/D                                  972.7 ^
                                                                     -139.9 slack (VIOLATED)

The fix (commit 2e13a1f) selects the trim when the division ends and registers
the sum before saturation, one cycle more per reader. All 11 bench runs pass
with it and the estimate latency went from 463 to 464 cycles. The top has not
been placed again with it.

The hold misses of -40.9 ps are the drain collection registers above the tiles
(``u_drain.tile_column[k].collect``), timed here with ideal top clocks against
the tile's clock-to-output, which includes the tile's own tree. The plan
balances the top's registers to the tiles' mean leaf arrival at the clock tree
step, which has not been run.

The top's own logic is 32,168 cells against the 17,000 of the plan (the
limit is 34,000 and synthesis may hold 1.5 times that). The largest parts are
the solver with its two 24 x 24 multiply-accumulate units (about 9,400 cells),
the packet port with two 32-word flop FIFOs (about 7,500) and the averaging unit
(about 2,700).
