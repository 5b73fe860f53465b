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

Both levels are signed off. Run R11, one `make signoff` from a clean checkout
with an empty build folder, gave `SIGNOFF PASS` on `signoff/xte_tile.toml`
and on `signoff/xte_top.toml` (runs/r11_make_signoff.rst). It started at
b942fc2 and ran the ECO script of 527eaf2; from b2bd96d on, the repository
holds exactly the files that R11's stages read. R11's tile and route
repeated R08 and R09 to the last digit at the pinned thread counts; a second
`make signoff` at b2bd96d, which would show the same for the ECO stage, has
not been run. `signoff run --release` on R11's build, in this repository where the
locked limits and the recorded figures are compared, gave `SIGNOFF PASS` at
both levels (tile 28 checks passed, top 30, nothing open).

Every own check of R11 passes except one: the tile's timing views did not
agree with flat timing within the stated margins (scripts/views_agreement.sh).
They read up to 35.2 ps more hold slack than flat timing at SS and 21.5 ps at
FF, and 64.0 ps more setup slack at SS, against margins of 15 and 22.2 ps.
Timing across the tile edges is met in flat timing, which passes on R11
(hold +2.4 ps at FF). The miss stays in signoff/pending until a new
`make signoff` shows the mended views (below).

### Since release 1.0

Work toward release 1.1 has landed, but no `make signoff` has run on it, so
the signed-off databases and figures are still R11's. Run R12
(runs/r12_views_and_eco.rst) rebuilt the tile and the top's route at
6b7db9c, to R08's and R09's figures, and tried the changes on that route:

- The tile's views are written by the flow with input checks measured again
  under the sign-off derates, as tables over the data and the clock
  transition, and with a late and an early arc at each output
  (flow/views.tcl). The views agreement now takes a tile input's flat slack
  at the loads on the port's own net, and judges only slack that the views
  read above flat timing. On R12's route, a top still built on R11's views,
  the new views pass: setup at SS +5.7 ps, hold at SS +3.2 ps and at FF
  +1.4 ps at most, against 22.2 and 15 ps. R11's views fail the same run
  (+48.7, +35.2, +21.5).
- The top has a shift-mode timing model at each corner beside the functional
  one (`make top-views`), and scripts/top_views.sh compares both modes'
  models with the top's own timing at SS, TT and FF within 0.1 ps. It passed
  on R12's route database (worst 0.001 ps) and fails on swapped corners; it
  has not run on sign-off's outputs.
- The ECO stage is two sessions, and its route runs once, with no retry and
  no full reroute, and fails on any violation that the router leaves. The
  R11 edits on R12's route stopped there as in R11 (DRT-1231 at the third
  pass on the same pin); the record gives the cause we found and the trial of
  the fix. The cause is the earlier route's M2 wires that end inside a pin's
  M2 shape (the scan flop's D and SI) away from its access point. The ECO
  now routes every net on such a pin again, and on R12's route the route then
  went past the third pass and ended with no violation after seven passes (16,774, 2,111, 1,621, 58, 8, 8 and 0), and no antenna violation. The route session took 76 minutes beside other runs, the edits 4 (R11's stage: 106 minutes with its stops and full reroute). The stop on violations fails as it
  should on tests/cases/checks/eco/ (629 violations).

**RTL freeze** is declared at commit d9a8a68, whose RTL is that of 113ad52.
From here on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit message. The dies as built, 54.162 x 107.19 um for
the tile and 492.588 x 206.01 um for the top, are the outline targets, held by
goals in the locked limits.

Closed:

- Tile: GDS, hand-off views and a full sign-off run that passes every
  check, including equivalence, DRC, IR drop and power (R11, with R08's
  figures to the last digit; R04 before). The slice check passes after
  detailed placement and after routing (R11).
- Top: GDS, ECO stage and a full sign-off run on the ECO's database that
  passes every check (R11): setup and hold at every corner in both modes,
  clock slew and skew, slew and capacitance, DRC on the windows that the deck
  draws (210 of 1,050), LVS by connectivity, IR drop, power, crossings,
  equivalence with the synthesized netlist and with the RTL, the bench, the
  mutants and gate-level simulation.
- The clock slew miss of R10 (67.5 ps at TT on one register 73 um from its
  clock driver) is gone: the ECO stage gives such a register a local clock
  buffer, and R11's worst register clock pin reads 27.4 ps against 60 ps.
- Flat timing of both levels on R11, with each net across a tile edge timed
  as one network: setup +6.6 ps at SS, hold +2.4 ps at FF, every SRAM clock
  lead inside its window.
- Hand-off views of both levels (`make views`): GDS, LEF with supply pins,
  Liberty at SS, TT and FF each in a session of its own, routed and LVS
  netlists, SPEF per corner and one resolved SDC per mode (R11).
- The bench passes all runs at both levels through `signoff run --only
  lock,design,bench,coverage,mutants`, which CI runs; coverage and the mutant
  bars are met.
- All sixteen unit tests pass, and the model's self-checks pass.
- The placed tile meets every floorplan and scan target of `make tile-check`,
  and the top every target of the top floorplan check at placement and after
  its ECO (R11).
- The scan shift simulation through every chain and the four-state
  simulation pass on the RTL and on the routed netlists of both levels (R11).
- Own checks, each seen to fail on its bad inputs in tests/cases/checks/
  (`make check-cases`): the floorplan checks (14 cases), flat timing (11),
  views agreement (1), the tile's view writer (1), the top's views (1), scan
  shift (12) and four-state (3). The cases of the view writer and of the
  top's views were run on R12's build, the others on R11's.
- `signoff run --early` passes on the placed tile and on the top's netlist.

Open:

- The tile's views against flat timing: mended on a trial (above), open until
  a `make signoff` builds the top on the new views and the check passes on
  its sign-off outputs.
- The top's own models give each output only its late arrival and each input
  one check value. The early arrival is up to 46.7 ps sooner at SS
  (`pkt_in_ready`, R12 trial), which the integration notes give for the
  SoC's hold checks. The tile's writer handles both, but is not yet used for
  the top.
- DRC by sample: sign-off's deck ran on 210 of the top's 1,050 windows and 36
  of the tile's 66. Four more draws at each level (`--seed 1` to `4`) passed
  on R11's build as well (runs/r11_make_signoff.rst). Windows that no draw
  took were not checked.
- The ECO's detailed route of R11 stopped twice on register pins of the
  solver's multiplier without access point, and then routed every signal net
  again (106 minutes for the stage), leaving 2,192 router reports (2,067 of
  them spacing on clock nets, 53 shorts) that sign-off's routing, LVS and
  DRC do not see. That full reroute is no longer in the flow; the reports it
  left were not traced further.
- The mended ECO route (every net on an M2 pin routed again, 12,227 nets in
  all) went past the pass where R11 stopped, on R12's route. It ended with no violation (R12), but its timing and sign-off are not yet recorded.
- Release 1.1 needs one `make signoff` from a clean checkout of the release
  commit: the top built on the new tile views, the ECO stage, both levels'
  sign-off and every own check, then `signoff run --release`.
- The routed registers' clock arrivals spread over 166.8 ps at SS (flat
  timing, R11), against 76.7 ps on the tree step's estimate, because the tree
  is balanced on clock wires estimated on M5.
- The top has 40,871 logic cells after its ECO (R11), 4,061 of them hold
  buffers from the route (R09, repeated by R11). Its own synthesized logic,
  31,341 cells, stands as its size, measured by unit in the specification.
  The sign-off size check, which leaves buffers and ties aside, passes
  (29,140 cells).
- The bench check takes 20 to 30 s on this machine under load. Its eleven
  runs take about 1 s of it, and the rest is Verilator's build of the design,
  which the bench cannot shorten.
- Surviving mutants, each with the reason no test reaches it, are listed in
  [runs/mutants.rst](runs/mutants.rst).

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
b2bd96d rebuilds. Sign-off figures come from `signoff run`; the others are
the flow's own timer at SS for setup and FF for hold.

| target | specification | measured | source |
|---|---|---|---|
| core clock, tile | 888.8 ps at SS, 5% OCV, 27 ps uncertainty | +5.0 ps setup at SS, +10.8 ps hold at FF (sign-off) | R11 (equal to R08) |
| core clock, top | the same | +6.6 ps setup at SS, +2.4 ps hold at FF (sign-off, after the ECO); flat timing on joined nets the same, +9.8 ps hold from the tiles into the top at FF | R11 |
| clock slew | at most 60 ps at TT | tile 21.3 ps, top 27.4 ps (sign-off) | R11 |
| sample latency | fixed, at most 20 cycles | 11 cycles, the same after every reset | bench `workload` and reset runs, R11 sign-off |
| estimate latency | at most 4,000 cycles | 457 cycles (worst of 10 back-to-back 1,024-word sectors) | bench `workload`, R11 sign-off |
| tile cells | about 25,000 | 24,680 synthesized (R11), 25,992 routed (R04) | R11, R04 |
| top cells | 31,341 synthesized, the corrected size (sign-off allows 51,000, buffers and ties aside) | 29,140 in sign-off's count; 40,871 logic cells after the ECO, all cells | R11 |
| tile utilization and shape | 58%, 1:2 | 58.0% at the floorplan, 62.2% routed; core 53.082 x 106.11 um, die 54.162 x 107.19 um | R11 |
| channels | at most 10 um | 5.02 um, no cells in them | R11 |
| SLVT share | at most 35% per level | tile 27.1% routed, top 16.0% after the ECO | R11 |
| static IR drop | 0.75% tile, 2.25% top | tile VDD 0.42%, VSS 0.46%; top VDD 1.32%, VSS 1.27% (sign-off) | R11 |
| power | | tile 15.88 mW on the workload at TT; top with its tiles 178.4 mW (sign-off, SRAM part an estimate) | R11 |
| clock tree, tile | | skew 22.3 ps (flat timing of the tile) | R11 |
| clock tree, top | registers with the tiles' flops (within 22.2 ps), SRAM clocks about 60 ps early | flat timing: registers 2.0 ps before (SS) and 16.7 ps after (FF) the tiles' flops; SRAM clocks 46.0 to 69.4 ps early at SS (window 37.8 to 82.2); register clock spread 166.8 ps at SS | R11 |
| views against flat timing | within 15 ps hold, 22.2 ps setup | hold +35.2 ps at SS, +21.5 ps at FF; setup +64.0 ps at SS (**missed**); with the new writer on R12's route, a trial: hold +3.2 and +1.4 ps, setup +5.7 ps | R11, R12 |
| top's views against its own timing, both modes | within 0.1 ps | 0.001 ps at most, a trial on R12's route database | R12 |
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

At dcf51d3 the whole command, through `.ci/run`, took 18 minutes on a clean
clone with an empty HOME, on 15 cores shared with sign-off runs.

The full build is

    make signoff

which builds the tile and the top from a clean checkout to GDS, runs the
top's ECO stage on its routed database (`make top-eco`, flow/xte_top/eco.tcl,
whose database is the one signed off; `make views`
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
tile's sign-off beside the top's build. It took 358 minutes on 15 cores (R11). Each own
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
