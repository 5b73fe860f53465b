# Habu-XTE

Habu-XTE is the cross-track offset estimator of a two-reader TDMR disk SoC. It
sits inline between the analog front end and the two-dimensional equalizer,
passes four 6-bit samples per reader and cycle east unchanged after 11 cycles,
correlates both readers over 40 lags in eight hardened correlator tiles, averages
the sector statistics per head/zone context in four SRAM banks, and sends one
offset estimate per reader per sector over a 32-bit packet port. It is built for
ASAP7 at 1.125 GHz.

![top after its ECO stage (R11): tiles along the south edge, SRAMs along the north, the router's remaining reports as white crosses](runs/pictures/xte_top_r11_eco_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packets in [doc/interface.rst](doc/interface.rst), the
hand-off views and how to use them in
[doc/integration.rst](doc/integration.rst), and the review findings with
their tests in [doc/design_review.rst](doc/design_review.rst). The run
records are in [runs/](runs/).

## Status

The top of the mended RTL (edb57f5) is not signed off. The last layout of
the top that finished and signed off is release 1.0 (R11, b2bd96d), whose
RTL still holds the solver's commit-order bug. The tile of the mended RTL is
signed off: it gives `SIGNOFF PASS` on `signoff/xte_tile.toml` with R08's
figures to the last digit (R13, and again R16 on a clean machine), and
`signoff run --release` passes it too (28 checks).

The best routed top of this RTL is R14 (runs/r14_second_eco_round.rst), the
second of three ECO rounds on R13's route. Its sign-off passes every check
but slack: hold misses by 17.1 ps at FF on 144 endpoints, from the snapshot
buffer into the averaging unit and into `running[1]`, and setup by 1.15 ps
at SS on two clock gate enables. Flat timing reads the same slack, and the
SRAM clock of `running[1]` leads its input registers by -11.0 ps at SS
(window 37.8 to 82.2 ps) and -35.2 ps at FF (window 0 to 88.9 ps). The third
round (R15) stalled in its route. Each ECO round's route took two to three
and a half hours, so `make signoff` through those rounds could not finish in
a working day. Their scripts (flow/xte_top/eco*.tcl) stay in the tree and
run at 5e76aa7 with `make top-eco`; the build no longer runs them.

R16 (runs/r16_tree_step.rst) moves their clock measures into the top's tree
step, ahead of the one route: SRAM clocks on BUFx12f tap buffers of their
own, placed by measured climbs and pad counts, and capture clock stages
chosen on a global route of the tree. Six trees were built on one placement.
Tree 5 routed clean in 86.7 minutes at 12 threads, and the flow's final
report reads setup at -26.46 ps (3 endpoints), 31 hold violations (-8.11 ps
at FF) and 14 clock slew violations, all on the drain's clock net, where
the global route stage had read -3.93 ps and no hold violation.
Its sign-off fails on electrical (14 clock pins over the 320 ps slew
limit, 416.6 ps worst) and on slack (setup -26.46 ps at SS on 3 endpoints,
hold -11.06 ps at FF on 35 endpoints), and its other 26 checks pass, DRC,
LVS, equivalence, IR drop and levels among them. Flat timing of tree 5 reads the same slack and puts three
of the six SRAM leads outside their window at SS (36.4, 82.7 and 92.8 ps),
where the tree step had set all six at 55.2 to 68.1 ps on placement
parasitics. Tree 6 is the flow as it now stands: it also splits slow
clock nets on the tree step's global route, and its global route stage
reads no slew, hold or capacitance miss and setup at -18.33 ps on 5
endpoints. It routed clean in 88.6 minutes, and the flow's final report
reads setup at -28.97 ps (6 endpoints, the divider's remainder), 42 hold
violations (-7.45 ps at FF, inside the drain) and one slew violation on a
data pin (323.7 ps), with none left on the clock. Its sign-off was not run.

**RTL freeze** was declared at d9a8a68. The one RTL change since, edb57f5,
has its reason from a failing bench run (`commits`) in its commit message.
The dies as built, 54.162 x 107.19 um for the tile and 492.588 x 206.01 um
for the top, are the outline targets, held by goals in the locked limits.

Closed:

- The solver's commit order: a stream of COMMIT writes delays a solve by at
  most one commit (bench `commits`: every record within 696 cycles at
  edb57f5; the RTL before fails it with 4 of 8 records and 8,991 cycles).
- Tile: GDS, hand-off views and a full sign-off run that passes every
  check, including equivalence, DRC, IR drop and power (R13, with R08's
  figures to the last digit), and the release bars. The slice check passes
  after detailed placement and after routing (R13).
- Flat timing of the tile alone on R13's sign-off outputs passes (setup
  +5.0 ps at SS, hold +10.8 ps at FF, clock spread 22.3 ps), run from this
  repository with scripts/flat_timing.sh at 26166e1.
- The bench passes all twelve runs at both levels through `signoff run --only
  lock,design,bench,coverage,mutants`, which CI runs; coverage and the mutant
  bars are met.
- All sixteen unit tests pass, and the model's self-checks pass.
- The placed tile meets every floorplan and scan target of `make tile-check`.
- Own checks, each seen to fail on its bad inputs in tests/cases/checks/
  (`make check-cases`): the floorplan checks (14 cases), flat timing (11),
  views agreement (1), the tile's view writer (1), the top's views (1), scan
  shift (12) and four-state (3). The ECO route's stops (2 cases for each of
  its two route sessions) left `make check-cases` with the ECO rounds and
  run at 5e76aa7. They were run on R11's and R12's builds, and all of
  them on R13 and on R14 (the top's flat timing fails on both, see Open;
  on R14 the views agreement, the top's views, scan shift and the
  four-state runs pass). The two cases
  of the second round's route session ran in R14, and both failed as they
  must. The route session's new stops when a retry fails (FLW-0925 to
  FLW-0927) have no bad input.
- The tile's views agree with flat timing on R13, the first top built on
  them (views minus flat at most +5.9 ps setup and +3.4 ps hold at SS,
  +1.5 ps hold at FF, margins 22.2 and 15 ps), and the top's own views
  agree with its timing in both modes within 0.001 ps, on R13's sign-off
  outputs. Scan shift through every chain and the four-state runs pass on
  R13's routed netlists.
- `signoff run --early` passes on the placed tile and on the top's netlist.

Open:

- No step of the flow or of sign-off bounds the delay from `scan_en` to the
  scan flops and clock gates, which the integration notes used to give as
  600 ps. The top's flow holds that bound only up to the clock tree, and both
  sign-off modes hold `scan_en` by case analysis. Flat timing measures it
  instead. On R13's signed-off tile alone it reads 1,091.7 ps at SS and
  623.6 ps at FF from the tile's pin to its farthest scan flop, which already
  exceeds the 600 ps that the notes gave. From the top's port it reads
  1,421.6 ps at SS and 841.7 ps at FF on R14's top after its second ECO
  round, which does not sign off. This is a miss. The notes give the measured delays.
- The top on this RTL does not sign off. Its best routed figures are R14's
  (see Status), listed in signoff/pending. R16's routed tree 5 misses setup
  by 26.46 ps, hold by 8.11 ps and the clock slew limit in the flow's own
  report, and the flow as it now stands (tree 6) misses setup by 28.97 ps and
  hold by 7.45 ps after its route in the same report.
- The route of an ECO round on the top stalled once (R15): after a stop on a
  pin without an access point and a second start, each pass of the router
  took no time and left the same 1,727 violations. Why was not found. The
  rounds are no longer part of the build.
- The tree step splits slow clock nets on its first global route (tree 6).
  That cures the drain clock's slew, which read 416.6 ps after tree 5's route
  against the 320 ps limit, and costs setup at global route: -18.33 ps
  against -3.93 ps on tree 5.
- The tree step sets the SRAM leads on placement parasitics, and they moved
  by -32 to +25 ps after tree 5's route.
- The tree step pads the register tree on placement parasitics, where R16's
  registers spread over 40 ps (1% to 99%), while global routes spread them
  over 123 ps. The capture stages, chosen on global routes, take up what
  that spread costs setup, and hold repair on global routes what it costs
  hold.
- The top's own models give each output only its late arrival and each input
  one check value. The early arrival was up to 79.4 ps sooner at SS
  (`pkt_in_ready`, R13), which the integration notes give for the
  SoC's hold checks. The tile's writer handles both, but is not yet used for
  the top.
- DRC by sample: sign-off's deck draws a sample of the windows (R11: 210 of
  the top's 1,050 and 36 of the tile's 66). Windows that no draw took were
  not checked.
- The top's own synthesized logic, 31,495 cells at R13 (31,341 before the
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
with the tree step below and one route. Against release 1.0 the repository
changes the following.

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
- The ECO rounds below ran on R13's route. They are no longer part of the
  build and run at 5e76aa7 (`make top-eco`).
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

Each figure names the run that made it. R11 is `make signoff` from a clean
checkout of b942fc2 with the ECO script of 527eaf2 (RTL d9a8a68), which
b2bd96d rebuilds; its top figures are those of release 1.0, on the RTL before
the solver's mend, and stand until R13's top is signed off. R13's tile
repeats R11's tile figures to the last digit. Sign-off figures come from
`signoff run`; the others are the flow's own timer at SS for setup and FF for
hold.

| target | specification | measured | source |
|---|---|---|---|
| core clock, tile | 888.8 ps at SS, 5% OCV, 27 ps uncertainty | +5.0 ps setup at SS, +10.8 ps hold at FF (sign-off) | R13 (equal to R11 and R08) |
| core clock, top | the same | +6.6 ps setup at SS, +2.4 ps hold at FF (sign-off, after the ECO); flat timing on joined nets the same, +9.8 ps hold from the tiles into the top at FF | R11 |
| clock slew | at most 60 ps at TT | tile 21.3 ps, top 27.4 ps (sign-off) | R11 |
| sample latency | fixed, at most 20 cycles | 11 cycles, the same after every reset | bench `workload` and reset runs, R11 sign-off |
| estimate latency | at most 4,000 cycles | 457 cycles (worst of 10 back-to-back 1,024-word sectors); 696 cycles with a COMMIT write every 150 cycles | bench `workload`, R11 and R13 sign-off; bench `commits` at edb57f5 |
| tile cells | about 25,000 | 24,680 synthesized (R11), 25,992 routed (R04) | R11, R04 |
| top cells | 31,341 synthesized, the corrected size (sign-off allows 51,000, buffers and ties aside) | 29,140 in sign-off's count; 40,871 logic cells after the ECO, all cells | R11 |
| tile utilization and shape | 58%, 1:2 | 58.0% at the floorplan, 62.2% routed; core 53.082 x 106.11 um, die 54.162 x 107.19 um | R11 |
| channels | at most 10 um | 5.02 um, no cells in them | R11 |
| SLVT share | at most 35% per level | tile 27.1% routed, top 16.0% after the ECO | R11 |
| static IR drop | 0.75% tile, 2.25% top | tile VDD 0.42%, VSS 0.46%; top VDD 1.32%, VSS 1.27% (sign-off) | R11 |
| power | | tile 15.88 mW on the workload at TT; top with its tiles 178.4 mW (sign-off, SRAM part an estimate) | R11 |
| clock tree, tile | | skew 22.3 ps (flat timing of the tile) | R11 |
| clock tree, top | registers with the tiles' flops (within 22.2 ps), SRAM clocks about 60 ps early | flat timing: registers 2.0 ps before (SS) and 16.7 ps after (FF) the tiles' flops; SRAM clocks 46.0 to 69.4 ps early at SS (window 37.8 to 82.2); register clock spread 166.8 ps at SS | R11 |
| views against flat timing | within 15 ps hold, 22.2 ps setup | R11: hold +35.2 ps at SS, +21.5 ps at FF, setup +64.0 ps at SS (**missed**); R13, the top built on the flow's writer: hold +3.4 ps at SS, +1.5 ps at FF, setup +5.9 ps at SS | R11, R13 (top not signed off) |
| top's views against its own timing, both modes | within 0.1 ps | 0.001 ps at most | R13 sign-off outputs (top not signed off) |
| `scan_en` to the farthest scan flop | no bound held (the notes gave 600 ps) | tile alone 1,091.7 ps at SS, 623.6 ps at FF; from the top's port 1,421.6 ps at SS, 841.7 ps at FF (**missed**) | R13 tile (signed off) and R14 top after its second ECO round (not signed off), flat timing |
| routing layers | tile M1 to M6, top to M7 | tile routed on M2 to M6, top on M2 to M7 | R11 floorplan checks |
| slice displacement | at most two rows after detailed placement | 0 of 1,893 registers off their slice after detailed placement and after routing | R11 |
| coverage | 90% lines and branches | top 99.8% and 99.7%, tile 100% and 100% | d9a8a68 |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 18 of 20; tile 29 of 30 and 18 of 20 | d9a8a68 |
| DRC, LVS | clean | no judged DRC violation on the windows drawn (tile 36 of 66, top 210 of 1,050), LVS by connectivity at both levels (sign-off) | R11 |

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

At 75bb268 the whole command, through `.ci/run`, took 21.1 minutes on a
clean clone with an empty HOME, at low priority beside a 12-thread route on
15 cores.

The full build is

    make signoff

which builds the tile and the top from a clean checkout to GDS in one route
each (`make views`
alone stops there and collects GDS, LEF, Liberty per corner, netlist, SPEF and
a resolved SDC per mode of both levels in build/views/), then runs `signoff
run` on both levels, the floorplan checks after detailed placement and
routing, and the own checks of `make own-checks`: flat timing across both
levels with the clock figures (scripts/flat_timing.sh), the agreement of the
tile's views with flat timing (scripts/views_agreement.sh), a scan shift simulation
through every chain (scripts/scan_shift.py) and a four-state simulation after
reset (scripts/four_state.py). The thread counts are fixed, since a run repeats
exactly only at the same count: 8 for the tile's flow (FLOW_THREADS), 12 for
the top's (TOP_THREADS) and 4 for each sign-off run (SIGNOFF_JOBS), with the
tile's sign-off beside the top's build. With the ECO stage of release 1.0 it
took 358 minutes on 15 cores (R11). Each own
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
