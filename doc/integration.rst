Integration notes
=================

Habu-XTE is delivered as one hard macro, ``xte_top``, with eight copies of the
hardened tile ``xte_tile`` inside. This note is for the team that places it in
the SoC. Ports, registers and packets are in *Habu-XTE interface*.

Placement and pins
------------------

The sample input is on the west edge and the sample output on the east edge, so
the block sits between the analog front end (west) and the two-dimensional
equalizer (east). The packet port, clocks, resets and scan pins are on the north
edge. The SoC carries two copies, one per actuator. Signals use M1 to M7 inside
the block, and the block's power mesh is on M8 and M9.

Clocks
------

``core_clk`` (1.125 GHz) and ``fab_clk`` (400 MHz) are asynchronous to each other
and need no phase relation. Both run at 100 MHz in scan shift. The core clock
enters at the north center and is balanced inside the block, the tiles
included. No clock is generated or divided inside.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and synchronized
inside. ``core_rst_n`` must be held for at least 16 ``core_clk`` cycles and
``fab_rst_n`` for at least 8 ``fab_clk`` cycles, with the respective clock
running. Either can be asserted alone at any time, in mid-packet too, and the
packet port closes and reopens by itself. After a core reset the east port shows
zeros and no markers for 11 cycles, so the equalizer should ignore the first
words after reset, as it would after any front-end restart.

I/O timing
----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``smp_in_*``
     - core_clk
     - 355 ps input delay (the front end is adjacent)
   * - ``smp_out_*``
     - core_clk
     - 400 ps output delay, 4 fF load
   * - ``pkt_in_*``, ``pkt_out_*``
     - fab_clk
     - 1.25 ns each way, 4 fF load

All delays count from the mean clock arrival at the block's port registers.

Power
-----

The block draws 178.4 mW at the typical corner on the activity of the
testbench's workload run (sign-off power of run R11, the signed-off top). Its SRAM part, 22.5 mW,
is an estimate, because the kit's SRAM views are typical only. Bumps must sit over the block's M9 straps at a pitch of 50 um or less
over the tile row. The static drop inside the block is held to 2.25% at the top
level and 0.75% inside each tile, which leaves the SoC's own share of the 3%
budget untouched only if the bumps are placed as stated.

Scan
----

Five chains: four on ``core_clk`` (``scan_in[3:0]`` to ``scan_out[3:0]``), each
through tiles 0 to 7 in order and then the top's core registers, and one on
``fab_clk`` (``scan_in[4]`` to ``scan_out[4]``). ``scan_en`` is 1 in shift and 0 in
functional mode. The ASAP7 scan flop has an inverting output, so a chain may
invert its data. The parity of each chain is given with the netlist. Within
the top, each chain takes the registers behind one clock gate together, so
that few shift paths cross from one gated branch of the tree to another.

Hand-off views
--------------

``make views`` builds both levels to GDS and writes each level's views from
the database that sign-off reads: the routed tile, and the routed top after
its ECO stage (the route's own database where no ECO has run). The views are
not kept in the repository. They are collected in ``build/views/xte_tile/``
and ``build/views/xte_top/``, and every file below is looked for once copied.
The views of release 1.0 come from run R11, one ``make signoff`` from a clean
checkout: the tile's equal R08's, and the top's come from the ECO stage on a
route that repeats R09's.

.. list-table::
   :header-rows: 1

   * - file (``xte_tile`` or ``xte_top``)
     - contents
     - corner or mode
   * - ``NAME.gds``
     - layout, with the tiles merged into the top's
     -
   * - ``NAME.lef``
     - abstract with signal pins, obstructions, and the supply pins on their
       own layers (tile: VDD and VSS on M6; top: on M8 and M9)
     -
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing model
     - SS, TT, FF
   * - ``NAME.v``
     - routed netlist, without taps, fillers and decaps
     -
   * - ``NAME_lvs.v``
     - netlist for LVS, with every cell and supply pin
     -
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - parasitics of the final extraction
     - slow (max RC), typical, fast (min RC)
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints with the port budgets resolved
     - func, shift
   * - ``slices.tcl``, ``check_floorplan.sh``, ``check_floorplan.tcl`` (tile only)
     - slice placement script and its check
     -

Each Liberty file is written in a session that loads only its own corner,
from constraints that hold the clocks alone, with no driving cell, derate or
uncertainty. The model carries the level's clock insertion in its arcs and
has no source latency. The tile's model covers both modes. The top's model
holds ``scan_en`` at 0, so it describes functional mode only. The SRAM timing
in the top's model rests on the kit's typical-only views derated by 10%, so
the arcs through the SRAMs are estimates.

Sign-off extracts each layout for three corners, slow with max RC, fast with
min RC and typical. ASAP7 has one set of extraction rules, so the three are
the same extraction, and the three SPEF files are copies of the flow's final
extraction under each corner's name. For R08 tile, sign-off's three files
were identical, and equal to the flow's except for the date line.

The SDCs are written from the routed database after the mode's constraints
are read, so their port delays are plain numbers against the register
nearest the mean clock arrival (``-reference_pin``). They no longer need the
sign-off helper that the source constraints call. The abstract is kept only
if every supply pin of the database is in it, with its use and the same
shapes on the same layers, and ``make views`` fails otherwise.

The slice placement script runs inside the tile's flow before global
placement. Its check reads the flow's configuration and the tile's
sign-off limits, so it runs from the repository
(``sh scripts/check_floorplan.sh DATABASE``).

How the top uses the tile's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow and sign-off read the tile's views in
``build/flow_tile/views/``, the same files that are handed off.

* The abstract places and routes the tiles, and sign-off compares it with the
  tile's layout.
* The slow and fast models time the top's two flow corners and sign-off's SS
  and FF. The typical model serves the typical corner and the power figure.
* The GDS is merged into the top's GDS at the end of the flow, where DRC and
  LVS read it.
* The tile's netlist and SPEF are not read by the top. Flat timing reads
  sign-off's own netlist and extraction of the tile instead.

The top's flow synthesizes again whenever the tile's abstract or a tile model
is newer than the top's synthesized database, so ``make tile-views`` replaces
a view only when its contents have changed.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/views_agreement.sh`` times the routed top in each mode at SS and
FF twice, once flat and once with the tile as its Liberty view, on the
netlists and parasitics of the flat timing run (``scripts/flat_timing.sh``),
which must come first. For every signal pin of every tile it compares the
worst slack of the register-to-register paths across that pin. Paths from
and to the top's ports are left out, because their budgets count from a mean
clock arrival that takes in the tiles' flops only when the design is flat.
Setup is judged at SS and hold at SS and FF.

The views must read each pin's slack within 15 ps of flat timing for hold and
22.2 ps for setup. The hold margin is the gap that the tile's port budgets
keep for what its views do not show, between the earliest output change
(40 ps) and the input hold budget (25 ps). The setup margin is the quarter of
the 89 ps crossing gap that is left for wire and derates.

Flat timing joins each net that crosses a tile edge into one parasitic
network, from the top's wires and the tile's wires on either side of the
pin. OpenSTA keeps one network for each net of the flat design, so reading the
two files apart loses one part. Before the nets were joined, flat timing of R10
read a tile's drain outputs 17 ps early at FF and failed hold by 10.4 ps on 8
paths into the top's collection registers. With the nets joined, those paths
hold with 10.1 ps to spare and flat timing of R10 passes.

Both designs are timed without clock reconvergence credit. A pin inside a
flat tile keeps only part of the credit that a path through it gets (at SS,
141.6 ps at the loads of ``u_tile_3/thru_in_eos`` against 178.7 ps on its one
path), while a view's pin is an endpoint and keeps all of it. On the routed
top of R11 (and of R10, which differed only in the worst setup figure, +63.7
ps) the agreement still fails, with flat timing on joined nets as the
reference:

.. list-table::
   :header-rows: 1

   * - views minus flat (ps)
     - SS mean
     - SS worst
     - FF mean
     - FF worst
   * - hold
     - +20.4
     - +35.2
     - +12.7
     - +21.5
   * - setup
     - +22.8
     - +64.0
     - +12.2
     - +26.5

The views read optimistic for three reasons:

* write_timing_model sets the derates aside while it measures, so an
  input's setup and hold values leave out the 5% derates on the clock tree
  and the logic inside the tile.
* It gives each output the late arrival of its registers, and the top reads
  that arc for hold too.
* An input's setup and hold values are scalars, measured with an ideal edge
  at the pin. At the top, ``u_tile_0/del_in_b[14]`` is driven by an INVx1
  through the pin's wire, and flat timing finds the tile's first buffer 59 ps
  slow at SS.

A fourth cause showed in the probes below: the tile's views are written with
an ideal edge on the clock port, while the top's tree reaches each tile's
clock pin with a slew that delays the tile's own insertion.

Probes with other writers, on the routed top of R11 unless named (worst and
mean of views minus flat, in ps; margins 22.2 setup and 15 hold). None of
these writers is part of the flow, since a change of the tile's views
rebuilds the top; the last one is kept in scripts/probes/view_model.tcl.

.. list-table::
   :header-rows: 1

   * - writer
     - setup SS
     - hold SS
     - hold FF
   * - write_timing_model (R11's views)
     - +64.0 / +22.8
     - +35.2 / +20.4
     - +21.5 / +12.7
   * - input checks measured again with the derates on, outputs at their
       early arrival at FF (R10)
     - +51.5 / +12.0
     - +22.4 / +9.4
     - -12.3 / -2.1
   * - the same, with each input check as a table over six input transitions
     - +19.9 / +4.5
     - +40.9 / +15.6
     - +19.0 / +0.8
   * - the same, with a clock port transition of 25 ps at SS and 15 ps at FF
     - +22.3 / +3.2
     - +33.2 / +15.6
     - +15.6 / +0.8
   * - the same, with outputs at their early arrival at SS too
     - +33.3 / +18.5
     - +33.2 / +2.1
     - +15.6 / +0.8
   * - transition tables, clock port at 50 ps (SS) and 30 ps (FF), outputs
       early at FF only
     - +28.0 / +2.4
     - +27.1 / +15.6
     - +12.8 / +0.8

What the probes show: input transition tables take most of the setup
difference (``u_tile_0/del_in_b[14]``, driven by an INVx1 in the top); the
clock port's transition moves every input's hold value (``u_tile_0/cur_in_b[14]``
from +40.9 to +27.1 ps as it goes from 0 to 50 ps at SS); and one Liberty
view per corner cannot give the outputs both their late arrival for setup
and their early arrival for hold, so at SS either the mean hold or the setup
difference stays near 15 to 18 ps. A writer that meets both margins needs
check tables indexed by the clock pin's transition as well, the top's own
clock transition at each tile pin, and separate early and late views of the
outputs. That is open.

Before the top was routed, on a
test chain of eight R08 tiles with registers at both ends, no wire between
them and an ideal clock, ``scripts/views_agreement.sh`` failed, because the
views read hold up to 69 ps better than flat timing did (func mode, shift
alike; 1,272 input and 413 output pins):

.. list-table::
   :header-rows: 1

   * - views minus flat (ps)
     - SS mean
     - SS worst
     - FF mean
     - FF worst
   * - hold, tile inputs
     - +22.4
     - +37.2
     - +13.7
     - +23.2
   * - hold, tile outputs
     - +30.0
     - +69.3
     - +21.3
     - +53.8
   * - setup, tile inputs
     - +16.8
     - +27.8
     - +9.2
     - +16.1
   * - setup, tile outputs
     - -16.5
     - -68.7
     - -13.7
     - -41.4

The worst pins on the outputs are the drain port's. A model has one table an
arc, taken from the late analysis, and the top reads it for early paths too.
For ``thru_out_a[0]`` of the R08 tile alone at SS without derates, the early
analysis reaches the pin 14 ps before the late one (341.5 against 355.5 ps,
9 ps of it in the clock tree), and the model holds 355.2 ps. At the top the
5% derates then apply to the model's arc as a whole, not to the tile's tree.

Until the views agree, timing across a tile's edge is signed off by flat
timing alone. The top's model is written the same way, so hold at the block's own
ports will read better on it than inside the block. By how much has not been
measured.
