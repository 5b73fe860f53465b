# Habu-XTE

Habu-XTE is the cross-track offset estimator of a two-reader TDMR disk SoC. It
sits inline between the analog front end and the two-dimensional equalizer,
passes four 6-bit samples per reader and cycle east unchanged after 11 cycles,
correlates both readers over 40 lags in eight hardened correlator tiles, averages
the sector statistics per head/zone context in four SRAM banks, and sends one
offset estimate per reader per sector over a 32-bit packet port. It is built for
ASAP7 at 1.125 GHz.

![top after placement, tiles along the south edge, SRAM strip along the north](runs/pictures/xte_top_placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packets in [doc/interface.rst](doc/interface.rst), and the
review findings with their tests in [doc/design_review.rst](doc/design_review.rst).
The run records are in [runs/](runs/).

## Status

The tile is signed off: `signoff run signoff/xte_tile.toml` gave `SIGNOFF PASS`
on the tile built with the flow of 9c29f5e (run R04, repeated from an empty
build at 091de09 with the same figures, and again on the same build with the
frozen RTL in the checkout, after the top's configuration gained its crossing
and scan entries). The top is routed with its GDS (run
R05, RTL d9a8a68, flow c40a3ee with the final-stage net renaming of 4315b3e),
and its first full sign-off run gave `SIGNOFF FAIL` on slack, electrical,
clocks, crossings, equiv, rtl and levels, with 22 checks passed, DRC among
them. With the packet port's synchronizers and FIFOs listed as crossings,
the inserted scan declared, and the tile's sign-off run again, crossings,
equiv, rtl and levels pass on the same layout (`signoff run --only
crossings,equiv,rtl,levels`). Slack, electrical and clocks stay open
(signoff/pending), so the design as a whole is **not signed off**. Only a
`SIGNOFF PASS` from `signoff run` on both levels signs it off.

**RTL freeze** is declared at commit d9a8a68, whose RTL is that of 113ad52.
From here on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit message. The dies as built, 54.162 x 107.19 um for
the tile and 492.588 x 206.01 um for the top, are the outline targets, held by
goals in the sign-off configurations.

Closed:

- Tile: GDS, hand-off views (`make tile-views tile-sdc`) and a full sign-off
  run that passes every check (R04), including equivalence, DRC, IR drop and
  power. The slice check passes after detailed placement and after routing.
- The top meets setup at SS after detailed placement with ideal clocks
  (+28.7 ps, R03d), which the RTL was frozen on.
- The bench passes all runs at both levels through `signoff run --only
  lock,design,bench,coverage,mutants`, which CI runs; coverage and the mutant
  bars are met.
- All sixteen unit tests pass, and the model's self-checks pass.
- The placed tile meets every floorplan and scan target of `make tile-check`,
  and the top every target of `make top-check` at placement and routed (R05).
- Top: GDS with no router DRC violation, IR drop, power, LVS by connectivity,
  bench and gate-level simulation pass in sign-off (R05), and so do
  crossings, equivalence with the synthesized netlist and with the RTL, and
  the levels check, on the same layout.
- Top hand-off views from the routed R05 database (`make top-views`): LEF,
  Liberty at SS, TT and FF, each written in a session of its own, netlist,
  SPEF, GDS and one resolved SDC per mode.
- Own checks, each seen to fail on its bad inputs in tests/cases/checks/
  (`make check-cases`): the floorplan checks (14 cases), flat timing (10),
  scan shift (12) and four-state (3).
- `signoff run --early` passes on the placed tile and on the top's netlist.

Open:

- The top's sign-off misses (R05): setup -27.5 ps at SS on 31 endpoints, hold
  -4.2 ps at FF, 240 slew violations and 19 clock pins over the clock slew
  limit.
- The top's own cells: 44,416 routed (7,556 of them hold buffers) against the
  34,000 of the limit and the 17,000 planned.
- Flat timing of the routed top (development run on the flow's SPEF) finds
  the top's registers 42.5 ps later than the tiles' flops at SS against a
  limit of 22.2 ps, and -4.2 ps of hold at FF. The scan shift and four-state
  simulations pass on the routed top.
- Surviving mutants, each with the reason no test reaches it, are listed in
  [runs/mutants.rst](runs/mutants.rst).

## Targets and results

Each figure names the run and commit that made it. Sign-off figures come from
`signoff run`; the others are the flow's own timer at SS for setup and FF for
hold.

| target | specification | measured | source |
|---|---|---|---|
| core clock, tile | 888.8 ps at SS, 5% OCV, 27 ps uncertainty | +19.0 ps setup at SS, +6.3 ps hold at FF (sign-off) | R04 (RTL b336208, flow 9c29f5e) |
| core clock, top | the same | +28.7 ps after detailed placement with ideal clocks; routed -27.5 ps setup at SS, -4.2 ps hold at FF (sign-off) | R03d, R05 (RTL d9a8a68, flow c40a3ee) |
| sample latency | fixed, at most 20 cycles | 11 cycles, the same after every reset | bench `workload` and reset runs, d9a8a68 |
| estimate latency | at most 4,000 cycles | 457 cycles (worst of 10 back-to-back 1,024-word sectors) | bench `workload`, d9a8a68 |
| tile cells | about 25,000 | 24,680 synthesized, 25,992 routed | R04 |
| top cells | about 17,000 (limit 34,000) | 31,319 placed with ideal clocks; 44,416 routed | R03d, R05 |
| tile utilization and shape | 58%, 1:2 | 58.0% at the floorplan, 62.1% routed; core 53.082 x 106.11 um, die 54.162 x 107.19 um | R04 |
| channels | at most 10 um | 5.02 um, no cells in them | R05 |
| SLVT share | at most 35% per level | tile 27.8% routed, top 14.1% after global route | R04, R05 |
| static IR drop | 0.75% tile, 2.25% top | tile VDD 0.42%, VSS 0.46% (sign-off) | R04 |
| power | | tile 15.26 mW on the workload at TT; top with its tiles 173.1 mW (sign-off) | R04, R05 |
| clock tree, tile | | insertion 242 ps SS, skew 21.6 ps (sign-off) | R04 |
| clock tree, top | registers at the tile pins + 242 ps at SS, SRAM clocks about 60 ps early | routed: tile pins 316.7 ps, registers 561.4 ps (spread 107 ps), SRAMs 60 ps early on average at SS (flow); flat timing: registers 42.5 ps after the tiles' flops | R05 |
| routing layers | tile M1 to M6, top to M7 | tile routed on M2 to M6, top on M2 to M7 | R04, R05 |
| slice displacement | at most two rows after detailed placement | 0 of 1,893 registers off their slice after detailed placement and after routing | `make tile-check-final`, 091de09 |
| coverage | 90% lines and branches | top 99.8% and 99.7%, tile 100% and 100% | d9a8a68 |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 18 of 20; tile 29 of 30 and 18 of 20 | d9a8a68 |
| DRC, LVS | clean | tile: 0 judged violations, LVS by connectivity (sign-off); top: DRC passes on 210 of 1,050 windows, LVS by connectivity (sign-off) | R04, R05 |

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

At 15e2cef the whole command took 26 minutes on a clean clone with an empty
HOME, on 15 cores shared with other runs.

The full build is

    make signoff

which builds the tile and the top from a clean checkout to GDS (`make views`
alone stops there and collects GDS, LEF, Liberty per corner, netlist, SPEF and
a resolved SDC per mode of both levels in build/views/), then runs `signoff
run` on both levels, the floorplan checks after detailed placement and
routing, and the own checks of `make own-checks`: flat timing across both
levels with the clock figures (scripts/flat_timing.sh), a scan shift simulation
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
