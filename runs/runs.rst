Runs
====

One row a run that decided something. Slacks are at SS (setup) and FF (hold),
with 5% derates and the mode's uncertainty. They are the flow's own, except
where the row says sign-off. Area is standard-cell area without fill. Overflow and DRC are empty where global or detailed routing was not run.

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
   * - R03c
     - top
     - cee866a (RTL), flow 9c29f5e
     - detailed placement, ideal clocks
     - -141.3
     - -17,518
     - -39.2
     -
     -
     - 5,139 (own cells)
     - r03_top_first_placement.rst
   * - R03d
     - top
     - 113ad52 (RTL), flow 9c29f5e
     - detailed placement, ideal clocks
     - +28.7
     - 0
     - -13.9
     -
     -
     - 5,107 (own cells)
     - r03_top_first_placement.rst
   * - R04
     - tile
     - b336208 (RTL), flow 9c29f5e, signed off at 6f84aca
     - GDS, ``SIGNOFF PASS``
     - +19.0 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 3,464
     - r04_tile_signoff.rst
   * - R05
     - top
     - d9a8a68 (RTL), flow c40a3ee
     - GDS (detailed route at 14 threads)
     - -27.5
     - -277
     - -4.0
     - 0
     - 0
     - 44,416 own cells
     - r05_top_first_route.rst
   * - R06
     - top
     - d9a8a68 (RTL), flow 0a2ff14
     - GDS, sign-off (detailed route at 12 threads)
     - -27.6 (sign-off)
     - -330 (sign-off)
     - -7.1 (sign-off)
     - 0
     - 0 (sign-off)
     - 39,323 own cells, 5,938 um2
     - r06_top_second_route.rst
   * - R07
     - top
     - d9a8a68 (RTL), flow 07bb53f, ECO on R06
     - ECO, GDS (detailed route at 8 threads)
     - -277.7
     - -9,750
     - 36 endpoints miss (WNS not read)
     - not read
     - 0 (router)
     - not read
     - r07_top_eco.rst
   * - R08
     - tile
     - d9a8a68 (RTL), flow of the R08 record
     - GDS, sign-off (8 threads)
     - +5.0 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,504.5
     - r08_rebuild.rst
   * - R08
     - top
     - d9a8a68 (RTL), flow of the R08 record
     - global route, stopped in detailed route
     - +3.6 (global route)
     - 0
     - -24.2 (global route)
     - 0
     -
     - 37,413 cells after the tree
     - r08_rebuild.rst
   * - R09
     - top
     - d9a8a68 (RTL), flow 27f45a6
     - GDS, sign-off (detailed route at 11 threads)
     - met (sign-off)
     - 0 (sign-off)
     - -6.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 40,731 own cells
     - r09_top_third_route.rst
   * - R10
     - top
     - d9a8a68 (RTL), flow 27f45a6, ECO margins 24a7f6c, ECO on R09
     - ECO, GDS, sign-off (detailed route of every net at 10 threads)
     - +8.5 (sign-off)
     - 0 (sign-off)
     - +1.0 (sign-off)
     - 0
     - 0 (sign-off); 1,095 router reports
     - 6,072.3
     - r10_top_eco.rst
   * - R11
     - tile
     - b942fc2, ``make signoff`` from a clean checkout
     - GDS, sign-off (8 threads)
     - +5.0 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,504.5
     - r11_make_signoff.rst
   * - R11
     - top
     - b942fc2, ECO script of 527eaf2 (the repository's again from b2bd96d), ``make signoff`` from a clean checkout
     - ECO, GDS, ``SIGNOFF PASS`` (route as R09 at 12 threads, ECO's full route at 12)
     - +6.6 (sign-off)
     - 0 (sign-off)
     - +2.4 (sign-off)
     - 0
     - 0 (sign-off, 210 of 1,050 windows); 2,192 router reports
     - 6,072.5
     - r11_make_signoff.rst
   * - R11
     - both
     - b2bd96d, ``signoff run --release`` on R11's build
     - release bars, ``SIGNOFF PASS`` at both levels
     - +5.0 tile, +6.6 top (sign-off)
     - 0
     - +10.8 tile, +2.4 top (sign-off)
     - 0
     - 0 (sign-off, windows drawn)
     - 3,504.5 tile, 6,072.5 top
     - r11_make_signoff.rst
   * - R12
     - tile
     - 6b7db9c, new machine, empty build folder
     - GDS, sign-off (8 threads); new view writer tried on its database
     - +5.0 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,504.5
     - r12_views_and_eco.rst
   * - R12
     - top
     - 6b7db9c (route), then the ECO sessions of 976f74f by hand
     - route as R09 (12 threads); views agreement and top views tried on it; ECO (edits and route on M2-pin nets) ended with 0 violations; no sign-off on it
     - +3.3 (flow, route)
     - 0
     - 31 hold misses (flow, route), as R09
     - 0
     - 0 (route); 0 after the ECO route (router)
     - as R09
     - r12_views_and_eco.rst
   * - R13
     - tile
     - c85fe59 (tile inputs as at d152a44)
     - GDS, sign-off (8 threads), ``signoff run --release`` in this repository
     - +5.0 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,504.5
     - r13_make_signoff.rst
   * - R13
     - top
     - edb57f5 (RTL), 1e378eb (flow to the route), d152a44, ab4ac6f and f1d192b (ECO)
     - route (12 threads), clean after seven passes; ECO edits with capture clock stages (d152a44), route stopped twice; with early SRAM taps (ab4ac6f), route clean but three nets without guides left unrouted; with the incremental global route ahead of the edits (f1d192b), route clean, GDS, sign-off FAIL (slack, electrical)
     - -33.3 (flow, route); +5.0 (ECO edits, estimate); -1.9 (sign-off, after the ECO)
     - -168.7 (flow, route); -3.3 (sign-off, after the ECO)
     - 32 hold misses (flow, route); -19.2 at FF on 176 endpoints (sign-off, after the ECO)
     - 0
     - 0 (route, ECO route)
     -
     - r13_make_signoff.rst
   * - R14
     - top
     - edb57f5 (RTL), R13's first ECO round, 0c1aeb0 and 94d32aa (second round)
     - second ECO round: edit session on the first round's extraction (drain clock net split, taps of ``running[1]`` and the snapshot buffer moved, six capture stages, 187 hold buffers); its route ended clean after seven passes in 3 h 27 min, then final report and GDS; sign-off FAIL (slack only; electrical and levels pass but for their stale pending rows); flat timing fails on hold, setup and the lead of ``running[1]``
     - -1.9 (sign-off, R13, before the round); +5.4 (edit session, changed nets on placement parasitics); -1.15 (sign-off)
     - -1.36 (sign-off)
     - -19.2 at FF (sign-off, R13, before the round); +10.0 (edit session); -17.1 at FF on 144 endpoints (sign-off)
     -
     - 0 (route, sign-off)
     -
     - r14_second_eco_round.rst
   * - R15
     - top
     - edb57f5 (RTL), R14's two ECO rounds, f2e9f0c (third round)
     - third ECO round: edit session on R14's extraction (no tap move, 11 cells resized, 12 slew buffers, hold buffers for 2,126 endpoints under 15 ps); route stopped once on DRT-1231 in its third pass, started again and stalled at 1,727 violations; no final report, GDS or sign-off
     - -1.15 (sign-off, R14, before the round); +8.29 (edit session)
     - 0 (edit session)
     - -17.1 at FF (sign-off, R14, before the round); +15.00 (edit session)
     -
     - 1,727 (route)
     -
     - r15_third_eco_round.rst
   * - R16
     - tile
     - ec52c7f (clean machine)
     - GDS, views, sign-off PASS
     - +4.98 (sign-off)
     -
     - +10.76 at FF (sign-off)
     -
     - 0 (sign-off)
     - 3,504.5
     - r16_tree_step.rst
   * - R16
     - top
     - edb57f5 (RTL), ca90cf0 and 75bb268 (tree 5), 40cd170 (tree 6)
     - six trees from one placement; tree 5 to global route, detailed route clean in nine passes (86.7 min), final report and GDS; sign-off FAIL on electrical (clock slew) and slack; tree 6 (40cd170, 3 threads to global route, route at 12): setup -18.33 at global route with no slew or hold miss, routed clean in eight passes (88.6 min), final report setup -28.97, hold -7.45 at FF on 42 endpoints, one data slew miss; tree 6 sign-off not run
     - -3.93 (global route); -26.46 (final report)
     - -5.45 (global route); -59.99 (final report)
     - +9.80 at FF (global route); -8.11 at FF, 31 endpoints (final report)
     - 0 (11.44% usage)
     - 0 (route)
     - 6,152.3 (global route)
     - r16_tree_step.rst
   * - R17
     - tile
     - 9e3e882 (stages), make signoff at 9806c47
     - GDS, views, sign-off PASS
     - +4.98 (sign-off)
     -
     - +10.76 at FF (sign-off)
     -
     - 0 (sign-off)
     - 3,504.5
     - r17_slew_eco.rst
   * - R17
     - top
     - 9e3e882 (to the route), 9806c47 (slew ECO round)
     - route clean (48.4 min) with one slew miss (323.69 ps); slew ECO round: five drivers resized on the extraction, 14 nets routed again in three attempts (96 min), final report with no slew miss; sign-off FAIL on levels (tile run on an earlier GDS merge) with slack open, electrical and 25 other checks pass; levels alone passes after a tile run on the final GDS
     - -18.33 (global route); -28.04 (final report after the round); -28.05 (sign-off)
     - -73.23 (sign-off)
     - -6.49 at FF, 37 endpoints (sign-off)
     - 0
     - 0 (ECO route)
     -
     - r17_slew_eco.rst
   * - R18
     - tile
     - R17's stages, make signoff at 53e9dbd
     - GDS, views, sign-off PASS
     - +4.98 (sign-off)
     -
     - +10.76 at FF (sign-off)
     -
     - 0 (sign-off)
     - 3,504.5
     - r18_flavor_eco.rst
   * - R18
     - top
     - R17's stages to the slew round, make signoff at 53e9dbd (flavor ECO round)
     - flavor ECO round: 72 threshold swaps, no new route; sign-off PASS (28 checks); flat timing, views agreement, top's views, scan shift and four-state pass
     - +5.05 (sign-off)
     - 0 (sign-off)
     - +2.06 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 6,079.5
     - r18_flavor_eco.rst
