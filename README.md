# Habu-XTE

Habu-XTE is the cross-track offset estimator of a two-reader TDMR disk SoC. It
sits inline between the analog front end and the two-dimensional equalizer,
passes four 6-bit samples per reader and cycle east unchanged after 11 cycles,
correlates both readers over 40 lags in eight hardened correlator tiles, averages
the sector statistics per head/zone context in four SRAM banks, and sends one
offset estimate per reader per sector over a 32-bit packet port. It is built for
ASAP7 at 1.125 GHz.

![top after routing (R06), tiles along the south edge, SRAM strip along the north](runs/pictures/xte_top_r06_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packets in [doc/interface.rst](doc/interface.rst), and the
review findings with their tests in [doc/design_review.rst](doc/design_review.rst).
The run records are in [runs/](runs/).

## Status

The tile is signed off: `signoff run signoff/xte_tile.toml` gave `SIGNOFF PASS`
on the tile rebuilt from an empty build folder with its inputs timed for hold
from 25 ps (run R08, RTL d9a8a68). The best routed top is still that of run R06
(RTL d9a8a68, flow 0a2ff14), whose full sign-off run passes 26 checks, DRC,
LVS, IR drop, equivalence, crossings and the bench among them. It misses setup
at SS by 27.6 ps on 31 endpoints, hold at FF by 7.1 ps on 16 endpoints, and
the clock slew limit on 37 register clock pins, all listed in signoff/pending,
so the design as a whole is **not signed off**. Only a `SIGNOFF PASS` from
`signoff run` on both levels signs it off. The top's next run (R09, with the
changes of the R08 record) was being routed when this was written.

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
- Top: GDS and a full sign-off run (R06) in which every check but slack and
  clocks passes, including DRC on the whole die, LVS by connectivity, IR
  drop, power, slew and capacitance, crossings, equivalence with the
  synthesized netlist and with the RTL, the bench and gate-level simulation.
- Top hand-off views from the routed database (`make top-views`): LEF,
  Liberty at SS, TT and FF, each written in a session of its own, netlist,
  SPEF, GDS and one resolved SDC per mode (R06).
- The bench passes all runs at both levels through `signoff run --only
  lock,design,bench,coverage,mutants`, which CI runs; coverage and the mutant
  bars are met.
- All sixteen unit tests pass, and the model's self-checks pass.
- The placed tile meets every floorplan and scan target of `make tile-check`,
  and the top every target of `make top-check` at placement and routed (R06).
- The scan shift simulation through every chain and the four-state
  simulation pass on the routed netlists of both levels (R06 for the top).
- Own checks, each seen to fail on its bad inputs in tests/cases/checks/
  (`make check-cases`): the floorplan checks (14 cases), flat timing (10),
  scan shift (12) and four-state (3).
- `signoff run --early` passes on the placed tile and on the top's netlist.

Open:

- The top's sign-off misses (R06): setup -27.6 ps at SS on 31 endpoints in
  the solver and averaging, hold -7.1 ps at FF on 16 endpoints, and clock
  slew up to 97.7 ps against 60 ps on 37 register clock pins, where
  legalization left leaf buffers of gated solver branches up to 30 um from
  their registers. The first run of the ECO stage for these (`make top-eco`,
  which also moves such leaf buffers) made the top far worse (-277.7 ps),
  because the stage did not bar the platform's weak cells, which it now does
  (R07). It has not been run again, so R06 is the best routed top.
- Flat timing of the routed top (R06) fails on the same setup miss, on hold
  (-7.7 ps at the top, -5.2 ps on paths into tile 0 at FF), and on the
  clocks of banks 2 and 3, 97 ps ahead of their input registers at SS
  against at most 82.2 ps. The top's registers now lie 3.6 ps (SS) and
  18.5 ps (FF) after the tiles' flops, inside the 22.2 ps limit.
- The top has 39,323 cells after routing (R06). Its own synthesized logic,
  31,341 cells, stands as its size, measured by unit in the specification.
  The sign-off size check, which leaves buffers and ties aside, counts 29,140
  and passes. Of the 5,238 repair buffers after placement, 145 stand in the
  feeder and output fences, so the fences are not their cause (R08).
- The tile's Liberty views read hold 22 to 69 ps better than flat timing on
  a chain of tiles, because the timing model keeps the late analysis only.
  The comparison on the routed top (scripts/views_agreement.sh, part of `make
  own-checks`) has not yet run.
- Surviving mutants, each with the reason no test reaches it, are listed in
  [runs/mutants.rst](runs/mutants.rst).

## Targets and results

Each figure names the run and commit that made it. Sign-off figures come from
`signoff run`; the others are the flow's own timer at SS for setup and FF for
hold.

| target | specification | measured | source |
|---|---|---|---|
| core clock, tile | 888.8 ps at SS, 5% OCV, 27 ps uncertainty | +5.0 ps setup at SS, +10.8 ps hold at FF (sign-off) | R08 (RTL d9a8a68) |
| core clock, top | the same | +28.7 ps after detailed placement with ideal clocks; routed -27.6 ps setup at SS, -7.1 ps hold at FF (sign-off) | R03d, R06 (RTL d9a8a68, flow 0a2ff14) |
| sample latency | fixed, at most 20 cycles | 11 cycles, the same after every reset | bench `workload` and reset runs, d9a8a68 |
| estimate latency | at most 4,000 cycles | 457 cycles (worst of 10 back-to-back 1,024-word sectors) | bench `workload`, d9a8a68 |
| tile cells | about 25,000 | 24,680 synthesized, 25,992 routed | R04 |
| top cells | about 17,000 (sign-off allows 51,000, buffers and ties aside) | 29,140 in the sign-off count; 34,568 placed and 39,323 routed, all cells | R06 |
| tile utilization and shape | 58%, 1:2 | 58.0% at the floorplan, 62.1% routed; core 53.082 x 106.11 um, die 54.162 x 107.19 um | R04 |
| channels | at most 10 um | 5.02 um, no cells in them | R06 |
| SLVT share | at most 35% per level | tile 27.8% routed, top 17.3% placed | R04, R06 |
| static IR drop | 0.75% tile, 2.25% top | tile VDD 0.41%, VSS 0.46%; top VDD 1.29%, VSS 1.14% (sign-off) | R08, R06 |
| power | | tile 15.39 mW on the workload at TT; top with its tiles 173.2 mW (sign-off) | R08, R06 |
| clock tree, tile | | insertion 242 ps SS, skew 21.6 ps (sign-off) | R04 |
| clock tree, top | registers with the tiles' flops (within 22.2 ps), SRAM clocks about 60 ps early | flat timing: registers 3.6 ps (SS) and 18.5 ps (FF) after the tiles' flops; SRAM clocks 47 to 97 ps early at SS; register clock spread 128 ps at SS (flow) | R06 |
| routing layers | tile M1 to M6, top to M7 | tile routed on M2 to M6, top on M2 to M7 | R04, R06 |
| slice displacement | at most two rows after detailed placement | 0 of 1,893 registers off their slice after detailed placement and after routing | `make tile-check-final`, 091de09 |
| coverage | 90% lines and branches | top 99.8% and 99.7%, tile 100% and 100% | d9a8a68 |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 18 of 20; tile 29 of 30 and 18 of 20 | d9a8a68 |
| DRC, LVS | clean | tile: 0 judged violations, LVS by connectivity (sign-off); top: no DRC violation on the whole die, LVS by connectivity (sign-off) | R04, R06 |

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
reset (scripts/four_state.py). It takes several hours on 8 threads. Each own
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
