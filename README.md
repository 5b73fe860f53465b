# Habu-XTE

Habu-XTE is the cross-track offset estimator of a two-reader TDMR disk SoC. It
sits inline between the analog front end and the two-dimensional equalizer,
passes four 6-bit samples per reader and cycle east unchanged after 11 cycles,
correlates both readers over 40 lags in eight hardened correlator tiles, averages
the sector statistics per head/zone context in four SRAM banks, and sends one
offset estimate per reader per sector over a 32-bit packet port. It is built for
ASAP7 at 1.125 GHz.

![top after routing (R09), tiles along the south edge, SRAM strip along the north](runs/pictures/xte_top_r09_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packets in [doc/interface.rst](doc/interface.rst), and the
review findings with their tests in [doc/design_review.rst](doc/design_review.rst).
The run records are in [runs/](runs/).

## Status

The tile is signed off: `signoff run signoff/xte_tile.toml` gave `SIGNOFF PASS`
on the tile rebuilt from an empty build folder with its inputs timed for hold
from 25 ps (run R08, RTL d9a8a68, flow 27f45a6, recorded at 24a7f6c). Run R11,
one `make signoff` from a clean checkout of b942fc2, built the tile again with
the same figures to the picosecond and gave `SIGNOFF PASS` on it, and built
the top through its route to R09's database exactly. Its ECO stage was still
routing when these figures were written, so R11 has no top sign-off yet
(runs/r11_make_signoff.rst). The top was routed a third time (R09) and its ECO stage ran
on that route (R10). On the ECO's database, `signoff run signoff/xte_top.toml`
passes every check but one: setup and hold at every corner in both modes,
slew and capacitance, DRC on the whole die, LVS, IR drop, equivalence,
crossings, the bench and gate-level simulation. The clock slew limit is missed
on one register clock pin (67.5 ps against 60 ps at TT), which the ECO stage
now gives a local clock buffer; the miss stays listed in signoff/pending until
a sign-off run shows it gone. Flat timing of R10 passes, once each net that
crosses a tile edge is timed as one network. The tile's views do not agree
with flat timing within the stated margins, which is listed too, so the design as a whole is **not signed off**. Only a
`SIGNOFF PASS` from `signoff run` on both levels, with every own check
passing, signs it off.

**RTL freeze** is declared at commit d9a8a68, whose RTL is that of 113ad52.
From here on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit message. The dies as built, 54.162 x 107.19 um for
the tile and 492.588 x 206.01 um for the top, are the outline targets, held by
goals in the locked limits.

Closed:

- Tile: GDS, hand-off views (`make views-tile`) and a full sign-off run that
  passes every check (R08, and R04 before it), including equivalence, DRC, IR
  drop and power. The slice check passes after detailed placement and after
  routing (R08).
- Top: GDS, ECO stage and a full sign-off run on the ECO's database (R10)
  in which every check but clocks passes, including setup and hold, DRC on
  the whole die, LVS by connectivity, IR drop, power, crossings, equivalence
  with the synthesized netlist and with the RTL, the bench and gate-level
  simulation.
- Hand-off views of both levels (`make views`): GDS, LEF with supply pins,
  Liberty at SS, TT and FF each in a session of its own, routed and LVS
  netlists, SPEF per corner and one resolved SDC per mode (R08 tile, R10 top).
- The bench passes all runs at both levels through `signoff run --only
  lock,design,bench,coverage,mutants`, which CI runs; coverage and the mutant
  bars are met.
- All sixteen unit tests pass, and the model's self-checks pass.
- The placed tile meets every floorplan and scan target of `make tile-check`,
  and the top every target of the top floorplan check at placement, routed
  and after its ECO (R09, R10).
- The scan shift simulation through every chain and the four-state
  simulation pass on the routed netlists of both levels (R08 tile, R10 top).
- Own checks, each seen to fail on its bad inputs in tests/cases/checks/
  (`make check-cases`): the floorplan checks (14 cases), flat timing (11),
  scan shift (12) and four-state (3).
- `signoff run --early` passes on the placed tile and on the top's netlist.

Open:

- Clock slew at TT on the R10 database: one register clock pin,
  `u_average.pair_select[7].copy`, at 67.5 ps against 60 ps. It hangs 73 um
  from its driver on a branch net of the tree. The ECO stage (527eaf2) gives
  such a register a clock buffer of its own, and R11 carries that change.
- The tile's views against flat timing (scripts/views_agreement.sh) fail on
  R10: they read hold up to 35.2 ps better at SS and 21.5 ps at FF, and setup
  up to 63.7 ps better at SS, against margins of 15 and 22.2 ps. The causes
  are in the integration notes. Timing across a tile edge is signed off by
  flat timing, which passes on R10 (hold +1.0 ps at FF, +10.1 ps from the
  tiles into the top's registers).
- The routed registers' clock arrivals spread over 169.8 ps at SS, against
  76.7 ps on the tree step's estimate, because the tree is balanced on clock
  wires estimated on M5 (R09).
- The ECO's detailed route of R10 stopped on a pin without access point and
  then routed every signal net again, which took 100 minutes and left 1,095
  router reports, mostly the clock nets' double-spacing rule (sign-off's DRC
  passes). In R11, clearing only the nets around the stopped pin stopped
  again on the next register of the same multiplier, so the stage goes
  straight to the full route again. Why the router loses these access
  points was not found.
- The top has 40,731 cells after routing (R09), 4,061 of them hold buffers.
  Its own synthesized logic, 31,341 cells, stands as its size, measured by
  unit in the specification. The sign-off size check, which leaves buffers
  and ties aside, passes. Of the 5,238 repair buffers after placement, 145
  stand in the feeder and output fences, so the fences are not their cause
  (R08).
- The bench check takes 20 to 30 s on this machine under load. Its eleven
  runs take about 1 s of it, and the rest is Verilator's build of the design,
  which the bench cannot shorten.
- Release 1.0 is not made. The design is not signed off, and the third
  closure attempt on the clock slew pin, the ECO of R11, has not reached its
  sign-off.
- Surviving mutants, each with the reason no test reaches it, are listed in
  [runs/mutants.rst](runs/mutants.rst).

## Targets and results

Each figure names the run and commit that made it. Sign-off figures come from
`signoff run`; the others are the flow's own timer at SS for setup and FF for
hold.

| target | specification | measured | source |
|---|---|---|---|
| core clock, tile | 888.8 ps at SS, 5% OCV, 27 ps uncertainty | +5.0 ps setup at SS, +10.8 ps hold at FF (sign-off) | R08 (RTL d9a8a68) |
| core clock, top | the same | +8.5 ps setup at SS, +1.0 ps hold at FF (sign-off, after the ECO); flat timing on joined nets +8.5 ps setup at SS, +1.0 ps hold at FF | R10 (RTL d9a8a68, flow 27f45a6, ECO margins 24a7f6c; flat timing of b942fc2) |
| sample latency | fixed, at most 20 cycles | 11 cycles, the same after every reset | bench `workload` and reset runs, d9a8a68 |
| estimate latency | at most 4,000 cycles | 457 cycles (worst of 10 back-to-back 1,024-word sectors) | bench `workload`, d9a8a68 |
| tile cells | about 25,000 | 24,680 synthesized, 25,992 routed | R04 |
| top cells | 31,341 synthesized, the corrected size (sign-off allows 51,000, buffers and ties aside) | 34,046 placed and 40,731 routed, all cells; sign-off size check passes | R09 |
| tile utilization and shape | 58%, 1:2 | 58.0% at the floorplan, 62.1% routed; core 53.082 x 106.11 um, die 54.162 x 107.19 um | R04 |
| channels | at most 10 um | 5.02 um, no cells in them | R09 |
| SLVT share | at most 35% per level | tile 27.8% routed (R04), top 16.0% routed | R04, R09 |
| static IR drop | 0.75% tile, 2.25% top | tile VDD 0.41%, VSS 0.46%; top VDD 1.33%, VSS 1.27% (sign-off) | R08, R10 |
| power | | tile 15.88 mW on the workload at TT; top with its tiles 178.4 mW (sign-off, SRAM part an estimate) | R08 and R10, recorded with the bench of 24a7f6c |
| clock tree, tile | | skew 22.3 ps (sign-off) | R08 |
| clock tree, top | registers with the tiles' flops (within 22.2 ps), SRAM clocks about 60 ps early | flat timing: registers 1.4 ps before (SS) and 17.0 ps after (FF) the tiles' flops; SRAM clocks 47.2 to 69.5 ps early at SS (window 37.8 to 82.2); register clock spread 169.8 ps at SS (R09 route) | R10 |
| routing layers | tile M1 to M6, top to M7 | tile routed on M2 to M6, top on M2 to M7 | R08, R09 |
| slice displacement | at most two rows after detailed placement | 0 of 1,893 registers off their slice after detailed placement and after routing | `make tile-check-final`, 091de09 |
| coverage | 90% lines and branches | top 99.8% and 99.7%, tile 100% and 100% | d9a8a68 |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 18 of 20; tile 29 of 30 and 18 of 20 | d9a8a68 |
| DRC, LVS | clean | tile: 0 judged violations, LVS by connectivity (sign-off); top: no DRC violation on the whole die, LVS by connectivity (sign-off) | R08, R10 |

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

At 0a2ff14 the whole command took 27 minutes on a clean clone with an empty
HOME, on 15 cores shared with other runs.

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
tile's sign-off beside the top's build. It takes about four hours. Each own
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
| scripts/ | own checks: floorplan, flat timing, scan shift, four-state |
| flow/ | ORFS settings and Tcl hooks by level, constraints by level and mode |
| signoff/ | locked limits, sign-off configurations, open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table, run records and pictures |
