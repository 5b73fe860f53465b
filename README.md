# Habu-XTE

Habu-XTE is the cross-track offset estimator of a two-reader TDMR disk SoC. It
sits inline between the analog front end and the two-dimensional equalizer,
passes four 6-bit samples per reader and cycle east unchanged after 11 cycles,
correlates both readers over 40 lags in eight hardened correlator tiles, averages
the sector statistics per head/zone context in four SRAM banks, and sends one
offset estimate per reader per sector over a 32-bit packet port. It is built for
ASAP7 at 1.125 GHz.

![signed-off top of R18: eight tiles along the south edge, six SRAMs along the north, the top's cells between them](runs/pictures/xte_top_r18_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packets in [doc/interface.rst](doc/interface.rst), the
hand-off views and how to use them in
[doc/integration.rst](doc/integration.rst), and the review findings with
their tests in [doc/design_review.rst](doc/design_review.rst). The run
records are in [runs/](runs/).

## Status

Both levels of the mended RTL (edb57f5) are signed off. `make signoff` at
53e9dbd (R18, runs/r18_flavor_eco.rst) gives `SIGNOFF PASS` on the tile (26
checks, R13's figures to the last digit) and on the top (28 checks, setup
+5.05 ps at SS and hold +2.06 ps at FF), and every own check passes. Flat
timing across both levels passes with every SRAM clock lead inside its
window, and the floorplan checks, the views agreement, the top's views, scan
shift through every chain and the four-state runs pass too. The hand-off
views of both levels are written from these databases. R18 ran in R17's
clone, so the tile and the top up to its slew ECO round are R17's stages,
built from a clean clone at 9e3e882 and 9806c47. No later commit changes
their inputs, so make reused them. A build from a clean clone at 5c3f52e
(R19, `make tile-final tile-views tile-sdc top-eco` there, then `make
signoff` at be95664) repeats the logs of every stage of R17 and R18 line for
line, times aside, and gives the same result: `SIGNOFF PASS` on both levels
(top setup +5.05 ps, hold +2.06 ps) and every own check passing.

The top is routed once. Its tree step hangs the SRAM clocks on tap buffers of
their own and chooses capture clock stages on a global route of the tree.
After the route, one ECO round on the route's own extraction gives a stronger
driver to every net whose load comes within 5% of the slew limit, and routes
those nets again. A second round on the same extraction swaps threshold
flavors only, which needs no new route. It mends the last setup and hold
misses and the SRAM clock leads that the route had moved.

**RTL freeze** was declared at d9a8a68. The one RTL change since, edb57f5,
has its reason from a failing bench run (`commits`) in its commit message.
The dies as built, 54.162 x 107.19 um for the tile and 492.588 x 206.01 um
for the top, are the outline targets, held by goals in the locked limits.

Closed:

- The solver's commit order: a stream of COMMIT writes delays a solve by at
  most one commit (bench `commits`: every record within 696 cycles at
  edb57f5; the RTL before fails it with 4 of 8 records and 8,991 cycles).
  The top of this RTL signs off (R18).
- Tile: GDS, hand-off views and a full sign-off run that passes every
  check, including equivalence, DRC, IR drop and power (R18, with R08's
  figures to the last digit), and the release bars. The slice check passes
  after detailed placement and after routing (R18).
- Top: GDS, hand-off views and a full sign-off run that passes every check,
  including equivalence, levels, DRC, LVS, IR drop and power (R18). Its
  floorplan checks pass after placement and after routing.
- Flat timing of both levels on R18's sign-off outputs passes: setup +5.1 ps
  at SS and hold +2.1 ps at FF at the top's registers, SRAM clock leads 45.1
  to 76.6 ps at SS (window 37.8 to 82.2) and 1.1 to 39.9 ps at FF (window 0
  to 88.9), tile spread at most 22.9 ps, skew between tiles 13.9 ps.
- The bench passes all twelve runs at both levels through `signoff run --only
  lock,design,bench,coverage,mutants`, which CI runs; coverage and the mutant
  bars are met.
- All sixteen unit tests pass, and the model's self-checks pass.
- The placed tile meets every floorplan and scan target of `make tile-check`.
- Own checks, each seen to fail on its bad inputs in tests/cases/checks/
  (`make check-cases`): the floorplan checks (14 cases), flat timing (11),
  views agreement (1), the tile's view writer (1), the top's views (1), the
  ECO route session (2), scan shift (12) and four-state (3). The ECO route
  session's two cases failed as they must on its present script at 0b87b18,
  on R17's tile. Its stop on a pin without an access point (FLW-0924) was
  met in R17's route. Its other stops (FLW-0925 to FLW-0927) have no bad
  input. The flavor round is a flow stage and has no check of its own.
- The tile's views agree with flat timing on R18 (views minus flat at most
  +5.6 ps setup and +3.3 ps hold at SS, +1.4 ps hold at FF, margins 22.2 and
  15 ps), and the top's own views agree with its timing in both modes within
  0.001 ps, on R18's sign-off outputs.
- `signoff run --early` passes on the placed tile and on the top's netlist.

Open:

- No step of the flow or of sign-off bounds the delay from `scan_en` to the
  scan flops and clock gates, which the integration notes used to give as
  600 ps. The top's flow holds that bound only up to the clock tree, and both
  sign-off modes hold `scan_en` by case analysis. Flat timing measures it
  instead, on R18's signed-off top, whose database the hand-off views come
  from. From the top's port it reads 1,457.4 ps at SS and 876.7 ps at FF to
  the farthest scan flop (`u_tile_6/lag[0].product[0].pair_sum[0]`), and
  1,174.1 ps and 738.6 ps to the farthest clock gate
  (`u_average.u_stored_gate`). On the tile alone it reads 1,091.7 ps at SS
  and 623.6 ps at FF from the tile's pin. This is a miss. The integration
  notes give these delays.
- The SRAM clock lead of `u_banks.running[2]` at FF is 1.1 ps, inside its
  window of 0 to 88.9 ps by little. The flavor round found no swap that
  raised it further without costing setup below its 3 ps margin.
- An ECO route can stop with DRT-1231 on a pin of a net that the round did
  not touch. The next attempt, in a session of its own, routes that net
  anew. Why the router stops there was not found.
- The top's own models give each output only its late arrival and each input
  one check value. The early arrival was up to 79.2 ps sooner at SS
  (`pkt_in_ready`, R18), which the integration notes give for the
  SoC's hold checks. The tile's writer handles both, but is not yet used for
  the top.
- DRC by sample: sign-off's deck draws a sample of the windows (R18: 210 of
  the top's 1,050 and 36 of the tile's 66). Windows that no draw took were
  not checked.
- The top's own synthesized logic, 31,481 cells at R18 (31,341 before the
  solver's mend), stands as its size, measured by unit in the
  specification.
- The bench check takes 20 to 40 s on this machine under load. Its twelve
  runs take about 1 s of it, and the rest is Verilator's build of the design,
  which the bench cannot shorten.
- Surviving mutants, each with the reason no test reaches it, are listed in
  [runs/mutants.rst](runs/mutants.rst).

## Since release 1.0

R13 to R15 (runs/r13_make_signoff.rst to runs/r15_third_eco_round.rst) laid
the mended RTL out with three ECO rounds, and R16 (runs/r16_tree_step.rst)
with the tree step below and one route. R17 (runs/r17_slew_eco.rst) added the
slew round and R18 (runs/r18_flavor_eco.rst) the flavor round, with which the
top signs off. Against release 1.0 the repository changes the following.

- Solver: a solve that waits when a commit ends goes ahead of a commit
  requested while that commit ran (edb57f5). Before, COMMIT writes faster
  than a commit kept a waiting solve from starting, so records came late and
  sectors were dropped. The bench run `commits` sends one every 150 cycles
  while eight sectors end back to back, and holds each record to 4,000
  cycles. It fails on the RTL before the mend (4 of 8 records, 8,991
  cycles) and reads 696 cycles on the mended RTL.
- Tile views: the flow writes them with input checks measured again under
  the sign-off derates, as tables over the data and the clock transition,
  and with a late and an early arc at each output (flow/views.tcl). The top
  is built on them, and the views agreement takes a tile input's flat slack
  at the loads on the port's own net and judges only slack that the views
  read above flat timing.
- Top views: a scan-shift model at each corner beside the functional one,
  and scripts/top_views.sh, which compares both modes' models with the
  top's own timing at SS, TT and FF within 0.1 ps.
- Top tree step: each SRAM clock buffer is a BUFx12f and hangs on a BUFx12f
  tap buffer of its own beside its tap's driver where the tap lies over
  20 um away, climbs the register tree while it arrives more than 5 ps after
  its target, and gets pad stages corrected one at a time. The capture clock
  stages are chosen on a global route of the tree, with the incremental
  global route started ahead of them, and hold is repaired there on global
  routes.
- Slew ECO round: after the route, the top gets one round on the route's
  own extraction (flow/xte_top/eco_slew.tcl). The driver of every load over
  95% of the slew limit steps up to the next stronger cell of its function
  and Vt until the load reads under that figure, and only the changed nets
  are routed again. Each route attempt runs in a session of its own, and one
  that stops on a pin without an access point (DRT-1231) hands the pin's net
  to the next attempt to route anew. Views and sign-off read this round's
  database.
- Flavor ECO round: after the slew round, the top gets a second round on
  the same extraction, with the typical corner loaded beside the slow and
  fast ones (flow/xte_top/eco_timing.tcl). It only swaps threshold flavors
  (RVT, LVT, SLVT), which keep every footprint and pin, so no net is routed
  again. It takes the setup and hold endpoints under 3 and 2 ps and the SRAM
  clock leads outside their windows, worst first, tries one-step swaps of the
  data path, the launching and capturing registers and the clock stages with
  at most 400 sinks below them, and keeps the swap that helps most while the
  worst setup, the worst hold and every lead stay no worse. Views and
  sign-off read this round's database.
- The three ECO rounds below ran on R13's route. They are not part of the
  build, and their make rules are those of 5e76aa7.
- ECO stage, first round: two sessions. The edits give the leaf buffers of
  the last setup misses capture clock stages (flow/xte_top/capture_skew.tcl),
  give an SRAM that leads its input registers by less than 37.8 ps a BUFx12f
  clock buffer on an earlier tree net, and route again every net on a pin
  with an M2 shape. The incremental global route starts ahead of every edit.
  The route session stops at once on a net without wires or guides, routes
  once, with no retry and no full reroute, and fails on any violation left.
- ECO stage, second round (R14): on the first round's extraction it splits
  clock nets of more than seven loads whose slowest load sees over 160 ps,
  gives SRAMs that lead by over 70 ps delay stages, and moves a late SRAM's
  branch to a BUFx12f tap buffer beside a tree net's driver, so that no tree
  net carries a branch wire. It then repairs with the changed nets on
  placement parasitics and every other net on the extraction. Its route
  session starts again, at most six times, where the router stops on a pin
  without an access point (DRT-1231).
- ECO stage, third round (R15): on the second round's extraction it moves an
  SRAM tap whose lead lies outside its window, without its delay stages or
  onto the tree buffer's input net, where a forecast from the extraction's
  arrivals puts the lead inside the window with 5 ps to spare, and repairs
  with 8 ps setup and 15 ps hold margins, sizing only for setup.
- Flat timing reports the delay from `scan_en` to the farthest scan flop and
  clock gate, which no step bounds (see Open).
- Specification and interface: the commit and solve order, and twelve
  statements corrected or completed.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, the one that adds this section. Its
build files are those of b2bd96d, which R11 ran, and whose databases sign
off at both levels and pass the release bars of `signoff run --release`. It contains the frozen RTL (d9a8a68), the testbench
and unit tests, the constraints by level and mode, the flow with its own
floorplan, power grid, clock, scan, repair and ECO scripts, the sign-off
configurations with the locked limits and recorded figures
(runs/signoff.csv), the own checks with their bad inputs, the run records
R01 to R11, and the specification, interface and integration notes. The
hand-off views are not in the repository; `make views` (or `make signoff`)
builds them from the signed-off databases.

The release carries one known miss of its own checks, listed in
signoff/pending: the tile's Liberty views read the paths across a tile edge
up to 35.2 ps more hold slack than flat timing (margin 15 ps) and 64.0 ps
more setup slack (margin 22.2 ps). Time the top flat, or on the tile's
netlist and SPEF, for paths across a tile edge; flat timing of R11 passes.
The other open items are listed above.

## Targets and results

Each figure names the run that made it. R18 is `make signoff` at 53e9dbd on
R17's clean-clone stages (RTL edb57f5), and both levels sign off there. R18's
tile repeats R13's and R11's tile figures to the last digit. Release 1.0's
figures are those of R11, on the RTL before the solver's mend. Sign-off
figures come from `signoff run`; the others are the flow's own timer at SS
for setup and FF for hold.

| target | specification | measured | source |
|---|---|---|---|
| core clock, tile | 888.8 ps at SS, 5% OCV, 27 ps uncertainty | +5.0 ps setup at SS, +10.8 ps hold at FF (sign-off) | R18 (equal to R13, R11 and R08) |
| core clock, top | the same | +5.05 ps setup at SS; hold +2.06 ps at FF, +4.35 ps at TT, +2.29 ps at SS (sign-off, both modes); flat timing +5.1 ps and +2.1 ps | R18 |
| clock slew | at most 60 ps at TT | tile 21.3 ps, top 46.9 ps (sign-off) | R18 |
| sample latency | fixed, at most 20 cycles | 11 cycles, the same after every reset | bench `workload` and reset runs, R18 sign-off |
| estimate latency | at most 4,000 cycles | 457 cycles (worst of 10 back-to-back 1,024-word sectors); 696 cycles with a COMMIT write every 150 cycles | bench `workload`, R18 sign-off; bench `commits` at edb57f5 |
| tile cells | about 25,000 | 24,680 synthesized, 26,543 logic cells routed | R18 |
| top cells | 31,341 synthesized, the corrected size (sign-off allows 51,000, buffers and ties aside) | 31,481 synthesized; 29,305 in sign-off's count; 40,574 logic cells routed | R18 |
| tile utilization and shape | 58%, 1:2 | 58.0% at the floorplan; core 53.082 x 106.11 um, die 54.162 x 107.19 um | R18 |
| channels | at most 10 um | 5.02 um, no cells in them | R18 |
| SLVT share | at most 35% per level | tile 27.1% routed, top 18.2% routed | R18 |
| static IR drop | 0.75% tile, 2.25% top | tile 0.46% at most; top VDD 1.17%, VSS 1.19% (sign-off) | R18 |
| power | | tile 15.88 mW on the workload at TT; top with its tiles 178.6 mW (sign-off, SRAM part an estimate) | R18 |
| clock tree, tile | | spread 19.5 to 22.9 ps in each copy (flat timing) | R18 |
| clock tree, top | registers with the tiles' flops (within 22.2 ps), SRAM clocks about 60 ps early | flat timing: top registers 2.2 ps before (SS) and 5.7 ps after (FF) the tiles' flops; SRAM clocks 45.1 to 76.6 ps early at SS (window 37.8 to 82.2) and 1.1 to 39.9 ps at FF (window 0 to 88.9); skew between tiles 13.9 ps | R18 |
| views against flat timing | within 15 ps hold, 22.2 ps setup | hold +3.3 ps at SS, +1.4 ps at FF, setup +5.6 ps at SS; R11's views, written by `write_timing_model`, read hold +35.2 ps (**missed** in release 1.0) | R18, R11 |
| top's views against its own timing, both modes | within 0.1 ps | 0.001 ps at most | R18 |
| `scan_en` to the farthest scan flop | no bound held (the notes gave 600 ps) | tile alone 1,091.7 ps at SS, 623.6 ps at FF; from the top's port 1,457.4 ps at SS, 876.7 ps at FF (**missed**) | R18, signed-off tile and top, flat timing |
| routing layers | tile M1 to M6, top to M7 | tile routed on M2 to M6, top on M2 to M7 | R18 floorplan checks |
| slice displacement | at most two rows after detailed placement | 0 of 1,893 registers off their slice after detailed placement and after routing | R18 |
| coverage | 90% lines and branches | top 99.8% and 99.7%, tile 100% and 100% | R18 sign-off |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 17 of 20; tile 29 of 30 and 18 of 20 | R18 sign-off |
| DRC, LVS | clean | no judged DRC violation on the windows drawn (tile 36 of 66, top 210 of 1,050), LVS by connectivity at both levels (sign-off) | R18 |

## Tools and test command

Required tools: `signoff` (the project's sign-off, 1.6 or later), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Yosys, Verilator 5,
Icarus Verilog, KLayout, Python 3.11 with NumPy. The ASAP7 platform of the flow
is the only kit used.

The test command, which CI runs through `.ci/run`, is

    make check

It runs the model's self-checks, confirms that the committed vectors equal the
generator's output, runs the unit tests, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes the tile through global
placement with the flow's own placement check, runs `signoff run --early` on the
placed tile and on the top's netlist, and holds the placed tile to the floorplan
and scan targets.

At 5e3f3b6 the whole command, through `.ci/run`, took 20.6 minutes on a
clean clone with an empty HOME, at low priority beside a 12-thread route on
15 cores.

The full build is

    make signoff

which builds the tile and the top from a clean checkout to GDS in one route
each, with a slew ECO round and a flavor ECO round on the top (`make views`
alone stops there and collects GDS, LEF, Liberty per corner, netlist, SPEF and
a resolved SDC per mode of both levels in build/views/), then runs `signoff
run` on both levels, the floorplan checks after detailed placement and
routing, and the own checks of `make own-checks`: flat timing across both
levels with the clock figures (scripts/flat_timing.sh), the agreement of the
tile's views with flat timing (scripts/views_agreement.sh), a scan shift simulation
through every chain (scripts/scan_shift.py) and a four-state simulation after
reset (scripts/four_state.py). The thread counts are fixed, since a run repeats
exactly only at the same count: 8 for the tile's flow (FLOW_THREADS), 12 for
the top's (TOP_THREADS) and 4 for each sign-off run (SIGNOFF_JOBS). The
tile's sign-off runs after the views are written, since every finish of the
flow merges the tile's GDS again with new dates, and the top's levels check
needs a tile run on the GDS that the top reads. With the ECO stage of release
1.0 the build took 358 minutes on 15 cores (R11). Each own
check has bad inputs in tests/cases/checks/ on which it was seen to fail.

`build/` should be a link to a folder outside the checkout (for example under
/var/cache), so that a clean checkout starts empty.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file |
| models/ | behavioural model of the snapshot SRAM, whose kit view is an empty stub |
| tb/ | top-level testbench; unit tests in tb/unit/; benches of the own checks in tb/checks/ |
| model/ | reference model, vector generator and the model's self-checks |
| tests/cases/ | generated vectors of the bench runs; bad inputs of the own checks in tests/cases/checks/ |
| scripts/ | own checks: floorplan, flat timing, views agreement, the top's views, scan shift, four-state |
| flow/ | ORFS settings and Tcl hooks by level, constraints by level and mode |
| signoff/ | locked limits, sign-off configurations, open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table, run records and pictures |
