R16: the clock measures of the ECO rounds moved into the tree step
=================================================================

R16 is a new layout of the top of the mended RTL (edb57f5) on a clean
machine, with one route and no ECO round. R13 needed three ECO rounds after
its route for the same misses, and each round's route took two to three and
a half hours, so ``make signoff`` from a clean checkout could not reach a
signed-off top in a working day. The measures of those rounds now run in the
tree step, before the route, and are judged on global routes.

The tile and the first two trees of the top ran in a clone at ec52c7f and
3c34398 (build folder of its own, tile flow at 8 threads, top at 12). The
later trees ran from the first tree's placed database in further clones
with the tree step's files as each row below names them. Tree 5 ran at 12
threads with the files of ca90cf0 and 75bb268, and wrote one extra database
for study after its first global route (a ``write_db`` line that is not
committed). Tree 6 ran with the files of 40cd170 at 3 threads for its tree
step and global route, beside tree 5's route.

Tile
----

The tile flow took 27.8 minutes to GDS and 1.5 minutes to its views, and its
sign-off 12.7 minutes at 4 jobs. It repeats R13 and R08 to the last digit:

::

    figures: ... cell_area_um2=3504.5 ... power_mw=15.878 period_ns=0.8888 setup_slack_ns=0.004984 hold_slack_ns=0.01076 ...
    SIGNOFF PASS xte_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    FLOORPLAN CHECK PASS: 17 items

Trees
-----

Each tree starts from the same placed top (3_place.odb). The SRAM leads
are on placement parasitics at the end of the tree step, and setup on
global routes.

.. list-table::
   :header-rows: 1

   * - tree
     - tree step
     - SRAM leads at SS, placement (window 37.8 to 82.2 ps)
     - setup after the tree step's repair, global routes
     - what went wrong
   * - 1 (ec52c7f)
     - long tree nets split; 32 capture stages on placement parasitics; BUFx4f beside each SRAM
     - 31.5 to 61.9 ps, two below the window
     - -49.6 ps on 12 endpoints after the global route stage's setup repair, the divider's remainder worst
     - the tree step's repair had left -5.9 ps on placement parasitics; hold repair at global route, with a 30 ps margin, stayed at -39.1 ps on ``u_average.sector_low[54]`` for over 2,000 iterations; stopped
   * - 2 (3c34398)
     - as 1 with a BUFx12f beside each SRAM
     - 19.2 to 63.5 ps, four below
     - -106.3 ps during the global route stage's repair
     - three SRAMs hung on one delay net of the tree (``delaynet_12_core_clk``); stopped
   * - 3 (4 threads)
     - tap buffers beyond 150 um, SRAMs climb the tree while late; capture stages on global routes
     - 21.2 to 63.5 ps, two below
     - -164.3 ps before the stages
     - the incremental global route was started after the capture stages, and detailed placement then crashed in the router's callback (SIGSEGV in ``grt::GlobalRouter::addDirtyNet``)
   * - 4 (8 threads)
     - tap buffers beyond 20 um; incremental global route started ahead of the stages
     - 56.2 to 63.9 ps
     - -109.5 ps before the stages
     - the split of a long operand clock net put the divider's operand registers 151 ps late (below); stopped
   * - 5 (ca90cf0)
     - no split; pad counts corrected a stage at a time; SRAMs climb past pad stages
     - 55.2 to 68.1 ps
     - -94.0 ps before the stages, -19.2 ps after two rounds (22 and 2 stages) and repair
     - went on to the global route stage
   * - 6 (40cd170, 3 threads)
     - as 5, with slow clock nets split on the first global route
     - 55.2 to 68.1 ps (before the split, as tree 5)
     - -55.8 ps after the split, -18.7 ps after two rounds and repair
     - went on to the global route stage

On tree 4's study database, a global route of its own in a separate
session put the worst paths from the divider's operand registers into its
remainder (launch clock, then the capture clock one period later):

::

    Startpoint: u_solver.u_divider.operand_held[1]$_DFF_P_
    Endpoint: u_solver.u_divider.remainder[48]$_DFF_P_
         4   54.0   42.6   39.5  625.1 ^ clkbuf_2_3__f_u_solver.u_divider.operand_clk/Y (BUFx12_ASAP7_75t_L)
         2    1.4   23.4  151.3  776.3 ^ clock_tree_split_1_split/Y (BUFx12_ASAP7_75t_L)
                    23.4    0.1  776.5 ^ u_solver.u_divider.operand_held[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
                    24.4    1.8 1465.5 ^ u_solver.u_divider.remainder[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -159.3   slack (VIOLATED)

The remainder's registers are clocked at 576.7 ps and the operand registers
at 776.5 ps, 200 ps later, of which 151.3 ps is the split buffer and its
input wire.

The split buffer stood at the center of its group of loads, which still
spanned 164.7 um, and the leaf step split its net again. So the split of long tree
nets was dropped. It is still needed for the drain's clock net
``clknet_1_1_0_u_drain.data_clk``, which the tree step reports with 20 loads
over 217.6 um and 233 ps of slew on placement parasitics, and which read
410 ps after R13's route against the 320 ps limit.

On tree 5 the register clocks spread much wider on global routes than on
placement parasitics (arrivals at SS from the study database, before the
capture stages):

.. list-table::
   :header-rows: 1

   * - parasitics
     - 1%
     - 50%
     - 90%
     - 99%
     - latest
   * - placement
     - 576.7
     - 588.4
     - 597.8
     - 616.7
     - 622.4
   * - global routes
     - 594.2
     - 613.4
     - 637.2
     - 717.0
     - 753.2

The latest 2% sit on 17 leaf nets, 16 of them the drain's
(``clknet_leaf_*_u_drain.data_clk``).
The padding of the register tree balances on placement parasitics, so the
capture stages make up what the global routes add.

Global route stage
------------------

Tree 5 went on to the global route stage twice. With a hold margin of 30 ps
at global route (ec52c7f), set from R13's loss of 22.7 ps between global
route and the extraction, repair found 7,898 endpoints under the margin and
fixed about one a second, so the stage was stopped two minutes into its
hold repair and the margin
went back to the flow's 10 ps (the tree step now repairs hold on global
routes itself). The second start routed without overflow (11.44% usage,
580,511 um), and its repair read:

::

    [INFO RSZ-0094] Found 63 endpoints with setup violations.
        final |       0 |     110 |       14 |      1 |    15 |    +0.0% |   -2.095 |       -5.0 |       -3.6 |      5 | u_banks.u_bank_request_gate.u_cell/ENA
    [INFO RSZ-0046] Found 345 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 402 hold buffers.

The stage's report after repair and legalization (5_global_route.rpt):

.. list-table::
   :header-rows: 1

   * - at global route
     - R13
     - R16
   * - setup WNS at SS
     - -43.3 ps, 30 endpoints
     - -3.93 ps, 2 endpoints (TNS -5.45 ps)
   * - hold violations
     -
     - 0
   * - max slew violations
     -
     - 15, all on the drain's clock (514 ps at ``clkbuf_leaf_6_u_drain.data_clk/A``, limit 320 ps)
   * - overflow
     - 0 (11.4% usage)
     - 0 (11.44% usage)

The fifteen slew misses lie on the loads of ``clknet_1_1_0_u_drain.data_clk``
and the pad stages behind it, which tree 5 no longer split.

Tree 6 splits slow clock nets on the tree step's first global route, where
the drain's net reads 521.7 ps at its slowest load (416.6 ps after tree 5's
route):

::

    [INFO FLW-1004] clknet_4_1_0_core_clk_regs: 16 loads, 168.5 ps at the slowest, split into 3 groups.
    [INFO FLW-1004] clknet_1_1_0_u_drain.data_clk: 20 loads, 521.7 ps at the slowest, split into 3 groups.
    [INFO FLW-1004] net12049: 11 loads, 189.5 ps at the slowest, split into 2 groups.

It ran at 3 threads beside the route of tree 5, so its figures are not
those of the pinned 12. Its global route stage reported no slew, hold or
capacitance miss and no overflow (11.44% usage), and setup at -18.33 ps on 5
endpoints (TNS -36.80 ps), with ``u_average.update_low[60]`` worst
(-16.9 ps after the stage's repair).

The top's own report on the global route stage's database
(report_placed.tcl, placement parasitics):

::

    top cells (no macros, taps)     41618
      flop                           7042
      clock_gate                      146
      buffer                        15377
      logic                         19053
      SLVT share                    17.5%
    top cells                        6152.3 um2
    utilization (cells, macros)       59.7%

.. image:: pictures/xte_top_r16_grt.png

Tree 5 at global route, drawn by flow/xte_top/layout_picture.py: the tiles
along the south edge, the SRAMs along the north edge, and the top's cells
between them (flops blue, other cells grey, tile channels pink, SRAM
keep-outs green).

Route of tree 5
---------------

Tree 5 was routed at 12 threads in 86.7 minutes. The router's passes left
14,282, 2,236, 1,333, 85, 17, 6, 5, 5 and 0 violations (R13: 14,155 after its
first of seven passes, in 135 minutes). The flow's final report on the
extraction (6_finish.rpt):

::

    tns max -59.99
    worst slack max -26.46
    max slew violation count 14
    setup violation count 3
    hold violation count 31

.. list-table::
   :header-rows: 1

   * - tree 5
     - global route
     - after the route
   * - setup WNS at SS
     - -3.93 ps
     - -26.46 ps (``u_banks.read_lane[3].pick[3]`` to ``u_packet.u_core.read_word[16]``)
   * - hold
     - no violation
     - 31 violations, -8.11 ps at FF (``u_drain.tile_column[3].collect[14]`` to ``u_drain.sram_write_data[110]``)
   * - max slew
     - 15 violations, 514 ps
     - 14 violations, 416.6 ps, all on the drain's clock

The worst setup path launches at 604.4 ps and is captured on the packet
core's gated read clock at 518.0 ps, 86 ps earlier. The worst hold path
runs between two leaves of the drain, whose leaves are the latest of the
tree. Setup came out 22.5 ps worse after the route than at global route,
where R13 had found it 10 ps better. How far each branch moved between the
global routes and the extraction was not measured.

.. image:: pictures/xte_top_r16_route.png

Tree 5 after the route, from the flow's final report (final_all.webp.png,
scaled with ImageMagick to 1000 pixels wide and 64 colors).

Tree 6 was routed at 12 threads after tree 5, in 88.6 minutes, through
14,245, 1,957, 1,206, 49, 5, 2, 2 and 0 violations. The flow's final report:

::

    tns max -101.92
    worst slack max -28.97
    max slew violation count 1
    setup violation count 6
    hold violation count 42

The worst setup path runs from ``u_solver.u_divider.operand_held[1]`` to
``remainder[50]``, the worst hold path (-7.45 ps at FF) from
``u_drain.tile_column[3].collect[23]`` to ``u_drain.sram_write_data[119]``,
and the one slew miss is a data pin (``_48124_/B``, 323.7 ps). The split took
the drain clock's slew misses away, and setup after the route is 10.6 ps
worse than at global route.

Flat timing of tree 5 (scripts/flat_timing.sh on its sign-off outputs and
the tile's, 9.9 minutes) fails on the same slack and on three SRAM leads:

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead at SS, tree step (placement)
     - lead at SS, routed (window 37.8 to 82.2 ps)
     - lead at FF, routed (window 0 to 88.9 ps)
   * - ``running[0]``
     - 67.6
     - 92.8 (fail)
     - 44.8
   * - ``running[1]``
     - 66.5
     - 73.6
     - 38.9
   * - ``running[2]``
     - 68.1
     - 36.4 (fail)
     - 2.5
   * - ``running[3]``
     - 64.3
     - 40.3
     - 4.7
   * - template bank
     - 55.2
     - 58.3
     - 22.7
   * - snapshot buffer
     - 65.7
     - 82.7 (fail)
     - 63.7

The tiles' clock spread (22.9 ps), the skew between tiles (16.8 ps) and the
top's offset from the tiles (10.4 ps) pass. The leads moved by -32 to +25 ps
between the tree step's estimate and the extraction. From ``scan_en`` the
farthest scan flop is 1,414.3 ps away at SS and 838.5 ps at FF, and the
farthest clock gate 1,196.1 and 770.3 ps, on a top that does not sign off.

What is open
------------

- Tree 5's route misses setup, hold and the clock slew limit in the
  flow's own report. Its sign-off (``signoff run`` at 4 jobs) fails on
  electrical (14 clock pins over 320 ps, 416.6 ps worst) and on slack
  (setup -26.46 ps at SS on 3 endpoints, hold -11.06 ps at FF on 35
  endpoints), and its other 26 checks pass, DRC, LVS, equivalence, IR drop
  and levels among them (71 minutes beside tree 6's route):

  ::

      SIGNOFF FAIL xte_top (not signed off): 26 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
- Tree 6, the flow as it now stands, misses setup by 28.97 ps and hold by
  7.45 ps after its route. Its sign-off was not run.
- The SRAM leads are set on placement parasitics and moved by up to 32 ps
  after the route, three of six out of the window at SS (tree 5).
- The tree's padding balances on placement parasitics, where the spread is
  40 ps, while global routes spread the same registers over 123 ps.
- The tree step's hold repair on global routes took 20 minutes (2,958
  buffers), and the global route stage's, with its 30 ps margin, found
  7,898 endpoints under the margin.
