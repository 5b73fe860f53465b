R08: tile hold budget, top placement buffers, leaf buffers moved
===============================================================

R08 rebuilt both levels from an empty build folder on a new machine, with
the frozen RTL (d9a8a68) and three changes: the tile's inputs timed for hold
from 25 ps instead of 40 ps, the tile's hold repaired to 14 ps instead of
9 ps, and the top's tree step moving leaf clock buffers to their registers.
The tile was signed off. The top was stopped in detailed routing once
global routing had shown what the leaf move did to the tree.

Tile
----

Flat timing of R06 missed hold into tile 0 by 5.2 ps at FF where the tile's
views met it with 10 ps to spare. The tile's outputs change no earlier than
40 ps after the clock and its inputs were timed for hold from 40 ps too, so
nothing was left between tiles for the derated clock path inside a tile and
the skew between neighbours. Inputs are now timed from 25 ps
(constraints/xte_tile_ports.sdc, and ``input_ns`` of the tile's sign-off
configuration), which keeps 15 ps between tiles, and hold repair aims at
14 ps. The tile took 27 minutes from synthesis to its views at 8 threads.

::

    SIGNOFF PASS xte_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... power_mw=15.394 ... setup_slack_ns=0.004984 hold_slack_ns=0.01076 ...

.. list-table::
   :header-rows: 1

   * - figure
     - R04
     - R08
   * - input hold budget, hold repair margin
     - 40 ps, 9 ps
     - 25 ps, 14 ps
   * - setup at SS (sign-off)
     - +19.0 ps
     - +5.0 ps
   * - hold at FF (sign-off)
     - +6.3 ps
     - +10.8 ps
   * - hold buffers
     - not recorded
     - 1,412
   * - static IR drop, VDD / VSS
     - 0.42% / 0.46%
     - 0.41% / 0.46%
   * - power on the workload at TT
     - 15.26 mW
     - 15.39 mW

The slice check (``make tile-check-final``) passes after detailed placement
and after routing. The setup margin fell by 14 ps. The worst path now runs
from the sector start register to an accumulator, inside the tile.

Top placement buffers
---------------------

The R06 record put about 3,000 of the top's placement buffers down to the
feeder and output fences, from the rise in the count when the fences came
in. A new report (flow/xte_top/report_buffers.tcl, run by ``make top-cts``
on the placed database) follows each repair buffer through its chain to the
cell that drives it and the cells that it feeds, and notes where it stands:

::

    REPAIR BUFFERS: 5238
    place            kind         driver         loads                                     count
    above tile row   place        logic          logic                                      2250
    above tile row   place        u_solver       logic                                       473
    above tile row   place        u_banks        sram                                        412
    above tile row   place        u_drain        sram                                        250
    above tile row   place        u_drain        u_drain                                     190
    above tile row   place        u_average      logic                                       190

.. list-table::
   :header-rows: 1

   * - place
     - repair buffers
   * - above the tile row (band and SRAM strip)
     - 5,092
   * - feeder fence
     - 90 (55 input port buffers)
   * - output fence
     - 55 (output port buffers)
   * - tile row outside the fences
     - 1

The fences hold 145 of the 5,238 buffers, and those are the port buffers and
a few load-slew buffers of the feeder's own nets. The buffers sit among the
solver, banks, averaging and drain logic, and the largest groups drive the
SRAM inputs (662) and the solver's operand fan-out. The fences therefore
place no logic away from its ports or loads, and they are kept as they are.

Leaf buffers moved to their registers
-------------------------------------

The tree step now moved every leaf buffer that stood more than 10 um from the
center of its registers to that center, and legalized again::

    [INFO FLW-0979] Moved 62 clock leaf buffers to their registers, the farthest from 54.5 um.
    [INFO FLW-0979] Moved 1 clock leaf buffers to their registers, the farthest from 10.2 um.
    worst slack max 19.66
    worst slack min -10.98

Global routing then found 1,290 hold misses, the worst -81.6 ps, and repair
stopped at -24.2 ps. The worst path, timed on the global routes at FF:

::

      Slew  Delay   Time   Description
                     419.8 ^ clkbuf_2_2_0_u_average.capture_clk/Y (BUFx12_ASAP7_75t_L)
     118.5   39.3    459.1 ^ clkbuf_4_10_0_u_average.capture_clk/A (BUFx12_ASAP7_75t_L)
      17.0   31.1    490.2 ^ clkbuf_4_10_0_u_average.capture_clk/Y (BUFx12_ASAP7_75t_L)
                      494.7 ^ u_average.sector_low[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -23.9   slack (VIOLATED)

The moved buffer's eight registers lie within 19 x 14 um, but its parent,
which feeds four such buffers, now reaches 45 um to it, and the input slew of
118.5 ps makes the branch 40 ps later than the tree step had measured on its
M5 estimate. Such buffers are the branch points of a gated branch's H-tree,
not victims of legalization. The move only shifted the long wire from the
leaf's net onto the parent's. The run was stopped in the first passes of
detailed routing.

The tree step now leaves such a buffer in place and gives it a BUFx12 beside
its registers (flow/xte_top/clock_trunk.tcl, before the padding, which then
balances the added stage). The ECO stage no longer moves leaf buffers, and
both only count those that stand far from their registers. R09 follows.

Not checked
-----------

- The top of R08 was not routed, so its sign-off and own checks were not run.
- The tile's views were compared with flat timing only on a chain of eight
  tiles without wires, where the views read hold 22 to 37 ps better than flat
  timing at the tile inputs and 30 to 69 ps better at the outputs
  (``write_timing_model`` keeps one table an arc, from the late analysis).
  The comparison on the routed top waits for R09.
