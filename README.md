# Habu-XTE

Habu-XTE is the cross-track offset estimator of a two-reader TDMR disk SoC. It
sits inline between the analog front end and the two-dimensional equalizer,
passes four 6-bit samples per reader and cycle east unchanged after 11 cycles,
correlates both readers over 40 lags in eight hardened correlator tiles, averages
the sector statistics per head/zone context in four SRAM banks, and sends one
offset estimate per reader per sector over a 32-bit packet port. It is built for
ASAP7 at 1.125 GHz.

![placed tile](runs/pictures/xte_tile_placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packets in [doc/interface.rst](doc/interface.rst), and the
review findings with their tests in [doc/design_review.rst](doc/design_review.rst).
The run records are in [runs/](runs/).

## Status

This is the trial netlist: full RTL, reference model, testbench and the flows
through placement. The design is **not signed off**. Only a `SIGNOFF PASS` from
`signoff run` on both levels signs it off, and no full run has been made yet.

## Targets and results

FIGURES_TABLE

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
