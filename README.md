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

This is the trial netlist: full RTL, reference model, testbench, unit tests and
the flows, with the tile routed once and the top placed once. The design is
**not signed off**. Only a `SIGNOFF PASS` from `signoff run` on both levels signs
it off, and no full run has been made yet. RTL freeze has not been declared.

Closed:

- The bench passes all 11 runs at both levels through `signoff run --only
  lock,design,bench,mutants`, and the mutant bars are met.
- All sixteen unit tests pass, and the model's eleven self-checks pass.
- The tile closes setup after route in the flow's own timer (R02), and the
  placed tile meets every floorplan and scan target of `make tile-check`.
- `signoff run --early` passes on the placed tile and on the top's netlist.

Open:

- No full `signoff run` at either level, so timing with extracted parasitics,
  clocks, electrical limits, crossings, equivalence, power, IR drop, DRC and LVS
  are not judged.
- The top has not been placed again since the bank select fix of cee866a, and
  its clock tree, routing and GDS are not built (R03).
- The top's own logic is 33,387 cells against the 17,000 planned.
- Open items with their figures are in signoff/pending.
- Tile hold slack is 3.9 ps, below the 6 ps kept for flat timing (R02).
- Surviving mutants, each with the reason no test reaches it, are listed in
  [runs/mutants.rst](runs/mutants.rst).
- The own scripts for flat timing, the scan shift simulation through every
  chain and the four-state simulation are not written yet.

## Targets and results

Each figure names the run and commit that made it. Slacks are the flow's own
timer at SS for setup and FF for hold; `signoff` has not timed any layout yet.

| target | specification | measured | source |
|---|---|---|---|
| core clock, tile | 888.8 ps at SS, 5% OCV, 27 ps uncertainty | +10.4 ps setup, +3.9 ps hold after route | R02 (RTL b336208) |
| core clock, top | the same | -125.7 ps at placement with ideal clocks (the first placement gave -139.9 on another path); the limiting path is fixed in RTL, not placed again | R03 (RTL 2e13a1f), fix cee866a |
| sample latency | fixed, at most 20 cycles | 11 cycles, the same after every reset | bench `workload` and reset runs, 2e13a1f |
| estimate latency | at most 4,000 cycles | 464 cycles (worst of 10 back-to-back 1,024-word sectors) | bench `workload`, 2e13a1f |
| tile cells | about 25,000 | 24,680 synthesized, 26,703 after route | R01, R02 |
| top cells | about 17,000 (limit 34,000) | 33,387 placed | R03 |
| tile utilization and shape | 58%, 1:2 | 58.3% placed, 61.4% routed; core 53.1 x 106.1 um | R02 |
| channels | at most 10 um | 5 um | R03 |
| SLVT share | at most 35% per level | tile 29% placed, top 22.4% placed | R02, R03 |
| static IR drop | 0.75% tile, 2.25% top | not run | |
| routing layers | tile M1 to M6, top to M7 | tile routed on M2 to M6 | R02 |
| slice displacement | at most two rows | 0 of 1,893 registers off their slice after global placement, where they are fixed; not yet measured after detailed placement | `make tile-check`, e2a628d |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30 and 18 of 20; tile bars met | `make check` at 85771fb |
| DRC, LVS, antennas | clean | tile router: 0 violations; decks not run | R02 |

## Tools and test command

Required tools: `signoff` (the project's sign-off, 1.6 or later), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator 5, KLayout, Python 3 with
NumPy. The ASAP7 platform of the flow is the only kit used.

The test command, which CI runs through `.ci/run`, is

    make check

It runs the model's self-checks, confirms that the committed vectors equal the
generator's output, runs the unit tests, runs `signoff run --only
lock,design,bench,mutants` on both levels, takes the tile through global
placement with the flow's own placement check, runs `signoff run --early` on the
placed tile and on the top's netlist, and holds the placed tile to the floorplan
and scan targets.

At cee866a the whole command took 29 minutes on a clean clone with an empty
HOME, on 15 cores shared with other runs.

`build/` should be a link to a folder outside the checkout (for example under
/var/cache), so that a clean checkout starts empty.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file |
| models/ | behavioural model of the snapshot SRAM, whose kit view is an empty stub |
| tb/ | top-level testbench; unit tests in tb/unit/ |
| model/ | reference model, vector generator and the model's self-checks |
| tests/cases/ | generated vectors of the bench runs |
| flow/ | ORFS settings and Tcl hooks by level, constraints by level and mode |
| signoff/ | locked limits, sign-off configurations, open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table, run records and pictures |
