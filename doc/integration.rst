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

The block draws 178.6 mW at the typical corner on the activity of the
testbench's workload run (sign-off power of run R18, the signed-off top). Its SRAM part, 22.5 mW,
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
the database that sign-off reads: the routed tile, and the top after the
slew and flavor ECO rounds on its route. The
views are not kept in the repository. They are collected in
``build/views/xte_tile/`` and ``build/views/xte_top/``, and every file below
is looked for once copied.
The views of the mended RTL were written in run R18 from its signed-off
databases. The views of release 1.0 come from run R11, one ``make signoff`` from a clean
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
     - timing model (the top's: functional mode)
     - SS, TT, FF
   * - ``xte_top_shift_slow.lib``, ``xte_top_shift_typical.lib``,
       ``xte_top_shift_fast.lib`` (top only)
     - timing model of scan shift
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
from constraints that hold the clocks alone, with no driving cell or
uncertainty. The tile's input checks are then measured again with the
sign-off derates, and its outputs get early arcs (see the tile's model
below). The model carries the level's clock insertion in its arcs and
has no source latency. The tile's model covers both modes. The top has one
model per mode and corner (see the top's timing views below). The SRAM views
are typical only, and the 10% derate that sign-off puts on their arcs is not
in the top's models, whose constraints carry no derate.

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

The top's timing views
~~~~~~~~~~~~~~~~~~~~~~

The top has two timing models at each corner, one for each sign-off mode.
Both are written by ``make top-views`` from the database that sign-off reads,
one session per corner and mode.

.. list-table::
   :header-rows: 1

   * - files
     - mode
     - written from
   * - ``xte_top_slow.lib``, ``xte_top_typical.lib``, ``xte_top_fast.lib``
     - functional, ``scan_en`` at 0
     - ``flow/xte_top/xte_top_views.sdc``
   * - ``xte_top_shift_slow.lib``, ``xte_top_shift_typical.lib``,
       ``xte_top_shift_fast.lib``
     - scan shift, ``scan_en`` at 1, both clocks at 100 MHz
     - ``flow/xte_top/xte_top_shift_views.sdc``

We write one model per mode because write_timing_model puts no condition on
an arc. A single model for both modes would have to leave ``scan_en`` free,
and could then be checked against neither sign-off mode on its own. The SoC
loads the model of the mode that it times. ``scan_en`` has no arc in either
model, since each holds it constant.

No step of the block's flow or of sign-off bounds the delay from ``scan_en``
to the scan flops and clock gates. The top's flow holds it to 600 ps from the
port only up to the clock tree, and both sign-off modes hold ``scan_en`` by
case analysis. The SoC must therefore time its scan enable, the turnaround
between shift and capture included, against the delay that flat timing
measures (``scripts/flat_timing.sh``, functional session of each corner, with
the port at time 0 and the 5% late derate):

.. list-table::
   :header-rows: 1

   * - from ``scan_en`` to
     - SS
     - FF
     - measured on
   * - the farthest scan flop, tile alone (from its ``scan_en`` pin)
     - 1,091.7 ps
     - 623.6 ps
     - signed-off tile of R18 (equal to R13)
   * - the farthest clock gate, tile alone
     - 322.1 ps
     - 182.4 ps
     - signed-off tile of R18 (equal to R13)
   * - the farthest scan flop, from the top's ``scan_en`` port
     - 1,457.4 ps
     - 876.7 ps
     - signed-off top of R18, whose database the views come from
   * - the farthest clock gate, from the top's ``scan_en`` port
     - 1,174.1 ps
     - 738.6 ps
     - signed-off top of R18, whose database the views come from

From the top's port, the farthest scan flop is
``u_tile_6/lag[0].product[0].pair_sum[0]$_DFF_P_`` (its SE pin) at both
corners, and the farthest clock gate is ``u_average.u_stored_gate.u_cell``.
All 22,218 scan flops and 226 clock gates are reached.

OpenSTA passes no rising edge through the ICG while its SE pin is held at 1,
which leaves the gated registers without a clock. The shift sessions
therefore read copies of the SEQ libraries without the condition on the
ICG's clock arc, as flat timing does. Without them, the shift model lost the
checks at ``scan_in[4]`` and the arcs of ``scan_out[0]`` to ``scan_out[3]``
on both of our trials below.

With the copies, the two modes give the same port arcs on our trials, and
their clock tree arcs differ by less than 0.001 ps. The scan flop keeps its
D and SI checks in both modes, and the clock gates pass the clock in both.

The models carry the late arrival of each output and no early one, and the
SoC reads that arc for hold as well. An input check is a scalar, measured
with an ideal edge at the port. The tile's writer (below) mends both, but it
is not yet used for the top.

Views against the top's own timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/top_views.sh`` times the routed top in both modes at SS, TT and FF
twice, once as the block and once as its view in a shell with the same
ports. The block is sign-off's netlist and extracted parasitics, with the
tiles on their Liberty views and the SRAMs on the kit's. Each side is read
under the constraints that the view is written from, with an ideal edge at
every input and no load beyond the port's own. The check compares three
figures at every port and clock edge:

* setup at each input: latest arrival, less the capture clock's delay, plus
  the register's setup time, worst over the registers it reaches;
* hold at each input: capture clock's delay, less the earliest arrival, plus
  the hold time, worst over the registers;
* arrival at each output: latest arrival from the launching clock edge.

A port and clock edge timed on one side only fails. The early arrival at
each output is reported but not judged. The check writes a summary and a
table per port (``build/checks_views/top/``), and exits with 0 on a pass,
1 on a failure and 2 when it cannot run. Every input path can be given in
the environment (``TOP_VIEWS_NETLIST``, ``TOP_VIEWS_SPEF``, ``TOP_VIEWS_DIR``,
``TOP_VIEWS_TILE_VIEWS``), as can the output folder (``TOP_VIEWS_OUT``).

The margin is 0.1 ps for each kind. The view is written from the same
database, holds every figure to 0.00001 ps, and is read at the port
capacitance that its output tables are built at, so only rounding may
separate the two sides. On the tile's own routed views, read the same way,
the worst difference was 0.001 ps.

Some of the top's nets carry the name of the buffer that drives them (clock
trunk, delay stages, local clock buffers). OpenSTA then reads their SPEF
nodes as pins of that buffer and drops their RC, so the check renames them
in run-time copies of the netlist and parasitics. Names are compared without
their escapes, since the extraction escapes the dots in a name and the
netlist does not.

On R18's signed-off top, with sign-off's netlist and parasitics and the
tile's views of the same build, every port was timed on both sides (97
inputs with ``scan_en`` left out, 95 outputs), and the check passed. The two
modes gave the same figures to the last digit.

.. list-table::
   :header-rows: 1

   * - view minus block, worst (ps)
     - SS
     - TT
     - FF
   * - setup
     - +0.001
     - -0.001
     - 0.000
   * - hold
     - -0.001
     - -0.001
     - 0.000
   * - arrival
     - +0.001
     - -0.001
     - -0.001
   * - early arrival (not judged)
     - +79.2
     - +57.8
     - +44.1

The early arrival is worst at ``pkt_in_ready`` (``fab_clk``) at every
corner. A receiving register in the SoC sees that output up to 79.2 ps
earlier at SS (44.1 ps at FF) than the model says, so its hold must be
checked with that much to spare or against the block's netlist and SPEF.

On the bad input in ``tests/cases/checks/top_views/`` (slow and fast views
swapped, SS and FF) the check failed with exit 1 in every mode and corner,
setup by 145.6 ps and output arrival by 302.1 ps. An earlier trial on the
database after clock tree synthesis, with placement parasitics written to
SPEF for the block, failed setup and hold at ``scan_in[0]`` to ``scan_in[3]``
by 2.5 to 3.5 ps. The writer's own placement estimate and its SPEF differ
on the trunk net to the tiles' clock pins, so such a run is a rehearsal of
the method and cannot pass the views.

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
worst slack of the register-to-register paths across that pin: at the pin
itself on the view, and in the flat design at the loads on the pin's own net
inside the tile (inputs) or at the top's loads (outputs). Paths from and to
the top's ports are left out, because their budgets count from a mean clock
arrival that takes in the tiles' flops only when the design is flat. Setup
is judged at SS and hold at SS and FF.

A view may read less slack than flat timing, which the top's sign-off then
pays for, but it must not read more than 15 ps above flat timing for hold
or 22.2 ps for setup. The hold margin is the gap that the tile's port
budgets keep for what its views do not show, between the earliest output
change (40 ps) and the input hold budget (25 ps). The setup margin is the
quarter of the 89 ps crossing gap that is left for wire and derates.

Flat timing joins each net that crosses a tile edge into one parasitic
network, from the top's wires and the tile's wires on either side of the
pin. OpenSTA keeps one network for each net of the flat design, so reading
the two files apart loses one part. Both designs are timed without clock
reconvergence credit. A pin inside a flat tile keeps only part of the credit
that a path through it gets (at SS, 141.6 ps at the loads of
``u_tile_3/thru_in_eos`` against 178.7 ps on its one path), while a view's
pin is an endpoint and keeps all of it.

The tile's model
~~~~~~~~~~~~~~~~

``write_timing_model`` alone gave views that read up to 35.2 ps more hold
slack than flat timing at SS, 21.5 ps at FF and 64.0 ps more setup slack at
SS (R11). It sets the derates aside, measures each input check with an ideal
edge at the clock pin, and gives each output only its late arrival. The top
derates delays but never check values, its tree reaches each tile with a
clock slew of its own (54 ps at tile 0 at SS on R12's route), and OpenSTA reaches a tile output up to
23 ps sooner in its early analysis than in its late one, with no derate.

``flow/views.tcl`` therefore writes the model in two steps. It first writes
it with ``write_timing_model``, and then measures each input's setup and
hold again on the routed tile with the sign-off derates on (0.95 early and
1.05 late), at data transitions of 0 to 160 ps and clock transitions of 0
to 120 ps, and writes them as tables over both. Each output gets two clocked
arcs, one at its late and one at its early arrival, both as tables over the
clock transition and the load. Liberty has no early and late value for one
arc, so the two arcs carry the conditions ``core_clk`` and ``!core_clk``.
A timer enables both, since the clock is never constant, and takes the later
for setup and the earlier for hold. OpenSTA and OpenROAD both read them so,
and Yosys ignores them. The writer measures the checks once more without
derates at the grid's first point and stops when they differ from
``write_timing_model``'s own values by more than 0.5 ps. On the bad input in
``tests/cases/checks/views/input_transition.sh`` (view constraints that give
every input a 40 ps transition) it stops, with a difference of 8.6 ps.

The SoC reads these arcs with its own derates, which apply to the arcs as
they do to the tile's cells. The check tables already hold the tile's 5%
derates, since a timer does not derate a check value.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The tops of R13 and R18 are built on these views. On R18's sign-off
outputs, the views agreement passes in both modes. Before that, we compared
the views with flat timing on the route database of R12 (``6_final.odb``
before the ECO stage, with its own extraction), a top that was built on
R11's views. R11's writer is given for comparison (highest views minus flat,
in ps, func mode; shift mode gave the same figures):

.. list-table::
   :header-rows: 1

   * - writer
     - setup SS
     - hold SS
     - hold FF
   * - ``write_timing_model`` (R11's views)
     - +48.7
     - +35.2
     - +21.5
   * - the flow's writer, R12's route
     - +5.7
     - +3.2
     - +1.4
   * - the flow's writer, R13's top after its ECO, built on them
     - +5.9
     - +3.4
     - +1.5
   * - the flow's writer, R18's signed-off top
     - +5.6
     - +3.3
     - +1.4
   * - margin
     - 22.2
     - 15.0
     - 15.0

On R12's route the highest figures were at the drain outputs of tile 5 and
the east outputs of tile 7. On R13 they are at ``drain_data[2]`` of tiles 4
and 2 and ``thru_out_b[18]`` of tile 7, the means are +1.7 ps (setup) and
+1.8 ps (hold) at SS, and the views never read more than 6.9 ps below flat
timing. With the corners of the
flow's views swapped, the same run fails (hold at SS +152.4 ps).

An earlier form of the check took the flat slack of a tile input at every
load inside the tile on the top's net. The feeder drives ``cur_in`` and
``del_in`` of tile 0 from one net, so each of those pins took the other's
paths too. Those pins read up to 26.7 ps more hold slack and 29.5 ps more
setup slack on the views than flat timing, a difference of the check alone. The check
now takes only the loads on the pin's own net inside the tile.

Flat timing still times every path across a tile's edge on the netlists and
parasitics of both levels, and a top signs off only when it passes. The
top's own models are still written by ``write_timing_model``
alone, so hold at the block's outputs reads better on them than inside the
block. The early arrivals that they leave out are given with the top's
timing views above.
