R13: the solver's commit order laid out, and make signoff
=========================================================

R13 is the one layout of this round. It carries the solver's new commit
order (edb57f5), the tile views written by the flow (flow/views.tcl), the
ECO stage in two sessions with its route run once, and the capture clock
stages of the ECO (5ef0f3e). It ran in a clone under /var/cache with a build
folder of its own, at the pinned thread counts (tile flow 8, top flow 12,
sign-off runs 4).

- The tile flow and its views ran first, at c85fe59, while the solver was
  mended. No tile input changed after that commit, so ``make signoff`` found
  the tile up to date (it merged the tile's GDS again, to the same views).
- ``make signoff`` started at 1e378eb. The clone was brought forward to
  26166e1 during the tile's sign-off (the flat timing script only), and to
  d152a44 during the top's detailed route (the ECO scripts and the list of
  them in flow/xte_top/top.mk). No stage read a file before it changed.

The solver's commit order
-------------------------

A COMMIT write that arrived while a commit ran set ``commit_pending`` again,
and ``solve_ready`` held a waiting solve back while any commit was pending,
so COMMIT writes faster than a commit (about 350 cycles) starved the solver.
The new bench run ``commits`` sends one every 150 cycles while eight
1,024-word sectors end back to back. On the RTL before the mend:

::

    ERROR 4 estimate records for 8 sector ends
    ERROR estimate latency 8991 cycles exceeds 4000
    BENCH FAIL commits: 4 errors

and the status read at the end counted 4 dropped sectors. On edb57f5 the
run passes with 696 cycles at worst. The mutant run of that commit met its
bars at both levels and left one new survivor, listed in runs/mutants.rst.

Tile
----

The tile repeated R08 to the last digit:

::

    figures: ... cell_area_um2=3504.5 ... power_mw=15.878 period_ns=0.8888 setup_slack_ns=0.004984 hold_slack_ns=0.01076 ...
    SIGNOFF PASS xte_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Top to the route
----------------

The top was built on the tile views of the flow's writer for the first time.
After the tree, the repair left setup at -37.8 ps (R09: +18.4 ps), and after
global route -43.3 ps on 30 endpoints (R09: +9.3 ps). Global routing ended
without overflow (11.4% usage).

::

    [INFO FLW-0994] Tile pins at 265.4 ps, registers at 602.1 ps, target 457.4 ps.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    final | ... | -43.257 | -181.3 | -403.4 | 30 | u_average.update_low\[31\]$_DFF_P_/D

The misses are the averaging unit's update and step registers and the
divider's remainder. Each captures a long path from a control register
(``u_average.add_high``, ``u_solver.u_divider.first_step``) on a clock that
arrives earlier than the launch clock: 21 ps for ``update_low[31]``
(launch 648.0 ps, capture 627.1 ps at SS on global-route parasitics) and
95 ps for ``remainder[50]`` after the tree. The registers themselves launch
into the banks and the divider with slack.

The ECO stage therefore gives the leaf buffers of such registers delay
stages ahead of their input (flow/xte_top/capture_skew.tcl), as many 20 ps
stages as the worst miss on the leaf needs plus 5 ps, and no more than the
worst path launched from the leaf's registers into another clock net allows
less 5 ps. On the global-route database with placement parasitics, as a
rehearsal, two rounds added 10 stages on 7 leaves and took setup from
-35.0 ps to +0.1 ps, with hold at -17.5 ps left to the hold repair.

Detailed routing at 12 threads took 135 minutes and ended clean after seven
passes (14,155, 2,119, 1,427, 52, 1, 1 and 0 violations), with no antenna
violation. The flow's final report on the route:

::

    worst slack max -33.26
    tns max -168.73
    setup violation count 12
    hold violation count 32
    max slew violation count 14
    max cap violation count 0

.. image:: pictures/xte_top_r13_route.png

The top after detailed routing, before its ECO stage: the tile row along the
south edge, the SRAM strip along the north edge and the supply straps.

ECO stage
---------

The edit session started from the route's database and its extraction:

::

    worst slack max -33.26
    worst slack min -12.74
    [INFO FLW-0945] Clock net clknet_2_0__leaf_u_solver.u_divider.remainder_clk (16 registers): setup miss 33.3 ps, launch slack 59.4 ps, 2 capture stages added.
    [INFO FLW-0945] Clock net clknet_2_0__leaf_u_packet.u_core.read_word_clk (6 registers): setup miss 13.0 ps, launch slack 475.7 ps, 1 capture stages added.
    [INFO FLW-0945] Clock net clknet_2_1__leaf_u_packet.u_core.read_word_clk (7 registers): setup miss 10.8 ps, launch slack 463.7 ps, 1 capture stages added.
    [INFO FLW-0945] Clock net clknet_3_0_0_u_average.high_clk_local_net (12 registers): setup miss 8.9 ps, launch slack 592.2 ps, 1 capture stages added.
    [INFO FLW-0945] Clock net clknet_3_0_0_u_average.low_clk_local_net (12 registers): setup miss 8.3 ps, launch slack 520.3 ps, 1 capture stages added.
    [WARNING FLW-0944] Clock net clknet_2_0__leaf_u_solver.u_divider.remainder_clk misses setup by 1.0 ps, and its registers launch paths with 21.3 ps only: no stage added.
    worst slack max -15.35
    worst slack min -19.53

Six stages on five leaves took setup from -33.3 to -15.4 ps, and repair then
reached +5.0 ps with 74 buffers for slew (68 nets), 6 resized cells and 110
hold buffers, on the global router's estimate for the changed nets. The
edits touched 403 nets, and 11,930 more reach a pin with an M2 shape, so
12,333 nets were routed again.

The SRAM lead step found three SRAMs clocked only 0.9 to 14.4 ps ahead of
their input registers (``running[1]`` 11.2, ``running[3]`` 0.9, the template
bank 14.4), against the 60 ps that the tree step aims at. The tree step had
already placed them so (FLW-0992 after the tree: ``running[3]`` 575.7 ps
against its registers' 590.1 ps). The stage could only delay an SRAM clock,
so it left them.

The ECO's route session was stopped 30 minutes in by a script of ours that
was to hand the top's sign-off to a wider run: it matched the command line of
make's own recipe, which names the sign-off command, and ended make signoff
with its route. The route session was started again by hand from
5_eco_placed.odb with the same command. It gave the same counts as the
stopped one as far as that one went, the first 60% of the first pass (9,299
violations at 50%, 9,576 at 60%), ended the first pass with 16,606
violations, and was stopped in its second pass (4,890 at 70%) when the
session ended. A third start was stopped 20 minutes in, for the SRAM clocks
below. No result of these routes is recorded.

Early SRAM taps
---------------

Timed on the route's extraction at SS, the three SRAM clocks lose their lead
in two places:

::

    sram_clock_buffer_2 (BUFx4f_ASAP7_75t_L) A 546.7 Y 612.7 sram pin 616.2  in-net clknet_leaf_26_core_clk
    sram_clock_buffer_2 L0 net clknet_leaf_26_core_clk driver clkbuf_leaf_26_core_clk (BUFx12_ASAP7_75t_L) out 514.1 in 473.9 dist-to-child 144.3 um
    base sram_clock_buffer_2 (BUFx4f_ASAP7_75t_L) A 546.7 slewA 112.7 Y 612.7 sram 616.2 slew 63.0

The tree step found no tap early enough within its reach, and took the
nearest one, 144 um away. That wire takes 33 ps and leaves 95 to 113 ps of
slew at the SRAM's clock buffer, and the BUFx4f then takes 60 to 66 ps. A
BUFx12f takes 43 to 45 ps there (sized in place on the extraction), which
gains 17 to 19 ps at the SRAM and is not enough alone.

So the ECO stage (ab4ac6f) gives such an SRAM a BUFx12f and moves it up the
register tree to the first net of a tree buffer (BUFx12) that brings the
lead to 50 ps, past any pad stage of the tree. A moved net has no extracted
wires, so the lead is predicted from the arrivals along the branch that it
leaves, and the stage's delay stages are counted from that:

::

    [INFO FLW-0948] u_banks.running\[1\].u_sram.u_macro led by 29.6 ps with a BUFx12f clock buffer on delaynet_11_core_clk; moved to clknet_leaf_25_core_clk for a predicted lead of 57.7 ps.
    [INFO FLW-0948] u_banks.running\[3\].u_sram.u_macro led by 18.9 ps with a BUFx12f clock buffer on clknet_leaf_26_core_clk; moved to delaynet_21_core_clk for a predicted lead of 85.0 ps.
    [INFO FLW-0948] u_banks.u_template_sram.u_macro led by 33.5 ps with a BUFx12f clock buffer on clknet_leaf_26_core_clk; moved to delaynet_21_core_clk for a predicted lead of 99.8 ps.
    [INFO FLW-0977] u_banks.running\[3\].u_sram.u_macro clocked 85.0 ps ahead of its input registers, 1 delay stages added.
    [INFO FLW-0977] u_banks.u_template_sram.u_macro clocked 99.8 ps ahead of its input registers, 2 delay stages added.

The rest of the edit session repeated the first one (setup -15.4 ps after the
capture stages, the same repair), and it changed 413 nets against 403.
Placement parasitics, read against the extraction of the old edits, put the
three leads at about 47, 96 and 79 ps after the new edits. That is a
forecast and not a measurement.

The route of these edits ended clean after five passes (16,548, 1,984,
1,461, 74 and 0 violations, 119 minutes at 12 threads), and the session
then stopped on its own check:

::

    [INFO FLW-0987] The ECO route ends with no violation.
    [ERROR FLW-0988] The ECO left unrouted nets.

Three nets of the capture clock stages had neither wires nor guides:

::

    NOGUIDE capture_clock_eco_pad_1 2 capture_clock_eco_pad_1/Y(BUFx2_ASAP7_75t_L) clkbuf_2_0__f_u_solver.u_divider.remainder_clk/A(BUFx12_ASAP7_75t_L)
    NOGUIDE capture_clock_eco_pad_4 2 ...
    NOGUIDE capture_clock_eco_pad_6 2 ...
    nets without wire: 12347, without guides: 3

The edit session made the clock stages before it started the incremental
global route, and the global router gives guides only to nets that change
after it starts. The other three stage nets had guides because repair
touched them later. The same would have met the first edits' route, had it
run to its end. The session wrote no database, so the route was lost.

The edit session now starts the incremental global route ahead of every
edit (f1d192b). With it, every one of the 12,347 nets without wires has
guides, and the edits are otherwise the same (FLW-0948 and FLW-0977 as
above, 413 and 11,930 nets routed again, setup +5.0 ps and hold +5.0 ps on
the repair's estimate). The route session also stops at once, with
FLW-0949, on a net that has neither wires nor guides, and a bad input in
tests/cases/checks/eco/unguided_net.sh is seen to stop it.

The route of these edits ended clean after seven passes (16,574, 1,903,
1,459, 47, 8, 8 and 0 violations, 123 minutes at 12 threads), with every net
routed, and the flow's final report and GDS followed.

.. image:: pictures/xte_top_r13_eco_final.png

The top after its ECO stage.

The top's sign-off
------------------

``signoff run signoff/xte_top.toml -j 12`` on the ECO's database, in the
clone (where there is no lock to compare), failed on two checks:

::

    FAIL  electrical   7 of 13 items passed, 175 s
            fail slew/func/SS: 14 pins over; worst clkbuf_leaf_6_u_drain.data_clk/A 0.41 ns (at most 0.32), clkbuf_leaf_7_u_drain.data_clk/A 0.4042 ns (at most 0.32)
    FAIL  slack        29 of 36 items passed, 180 s
            fail setup/func/SS: -0.00189 ns (at least 0), u_solver.u_divider.load_held$_SDFF_PN0_/QN to u_solver.u_divider.remainder[39]$_DFF_P_/D; 2 of 16360 endpoints miss, by 0.003324 ns in all
            fail hold/func/SS: -0.004683 ns (at least 0), u_average.stored_high[31]$_DFF_P_/QN to u_average.stored_low[50]$_DFF_P_/SI; 1 of 16331 endpoints miss, by 0.004683 ns in all
            fail hold/func/FF: -0.019153 ns (at least 0), u_drain.u_snapshot.read_register[42]$_DFFE_PP_/QN to u_average.sector_low[42]$_DFF_P_/D; 176 of 16331 endpoints miss, by 1.848 ns in all

A third check failed at the end of the run, which took 45 minutes at 12
jobs:

::

    PASS  drc          3 of 3 items passed, 2706 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail xte_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL xte_top (not signed off): 25 passed; failed: slack, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The other 25 checks passed, DRC, LVS, IR drop, power, the bench, coverage
and mutants among them. The top's floorplan check passed on the ECO's
database (21 items), and ``make top-views`` wrote every view.

The check of levels compares the tile GDS that the top names
(build/flow_tile/views/xte_tile.gds) with the one that the tile's run
judged (its 6_final.gds). ``make signoff`` merged the tile's GDS again two
minutes after the tile's views had been copied, and the views stamp does
not depend on the GDS, so the copy stayed. The two files differ in 700
bytes, all of them structure dates. The stamp now depends on the routed GDS
(156ffaf).

All 14 slew misses are loads of one net of the drain's data clock,
``clknet_1_1_0_u_drain.data_clk``: a BUFx12 with 20 loads over 218 um. The
route before the ECO had the same 14 misses, and the ECO stage repairs no
clock net. Sized in place on the extraction, a BUFx16f gives 399 ps and a
BUFx24 391 ps, against 410 ps, so the wire is the cause and the net must be
split.

The hold misses at FF are paths into the averaging unit's capture registers,
whose clock runs through ``delaybuf_21_core_clk`` and
``clkbuf_leaf_25_core_clk``. Those are the nets that the early SRAM taps
moved three SRAM clock buffers onto, and they now take 75.1 and 50.0 ps at
FF. The ECO's repair timed the moved nets without wires, so it did not see
the later capture clock. The setup misses are of the same size as the
estimate's 5 ps margin.

Flat timing on the ECO's database, from this commit's scripts, gives the
same slack (setup -1.9 ps at SS, hold -4.7 ps at SS and -19.2 ps at FF) and
these SRAM clock leads:

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead at SS (37.8 to 82.2)
     - lead at FF (0 to 88.9)
   * - ``running[0]``
     - 61.4 ps
     - 39.1 ps
   * - ``running[1]``
     - 20.6 ps (fails)
     - -20.0 ps (fails)
   * - ``running[2]``
     - 51.4 ps
     - 29.2 ps
   * - ``running[3]``
     - 75.0 ps
     - 24.8 ps
   * - template bank
     - 62.9 ps
     - 17.2 ps
   * - snapshot buffer
     - 57.0 ps
     - 52.8 ps

The early taps brought ``running[3]`` from 0.9 to 75.0 ps and the template
bank from 14.4 to 62.9 ps at SS. ``running[1]``, predicted at 57.7 ps,
reached 20.6 ps only, since its new tap net, ``clknet_leaf_25_core_clk``,
also clocks the registers that drive its inputs. The tile skew (9.4 ps at
SS) and the top's offset from the tiles (18.1 ps at SS, 18.9 ps at FF)
pass. From the top's ``scan_en`` port, flat timing reads 1,428.6 ps (SS)
and 848.1 ps (FF) to the farthest scan flop and 1,226.2 and 798.0 ps to
the farthest clock gate.

What R13 shows
--------------

- The tile repeats R08 exactly and passes the release bars in this
  repository.
- On the tile views of the flow's writer, the top's tree puts some capture
  clocks earlier than their launch clocks, and repair leaves setup at -43 ps
  at global route. Capture clock stages on the leaves of the misses take the
  routed top from -33.3 to -15.4 ps before repair.
- The same tree leaves three SRAM clocks 0.9 to 14.4 ps ahead of their
  input registers and one clock net of the drain with 410 ps of slew.
- The ECO's clock edits are timed without wires. Repair then misses what
  they do to the registers behind them (hold -19.2 ps at FF), and a lead
  predicted from the arrivals misses by 37 ps where the new tap also clocks
  the SRAM's own input registers.
- The top of R13 does not sign off. Its misses are listed in
  signoff/pending.

Next
----

- Split the drain clock net, and time every net that an ECO edit changes on
  its own global route before repair, or repair again on the ECO route's
  extraction in a second round. On the ECO's database with placement
  parasitics for every net, that net's worst load slew reads 444.9 ps (the
  extraction: 410 ps). Split by x into three groups of 6 to 7 loads, each
  behind a BUFx12 at its centre, it reads 72.5 ps, and the drain's leaf
  clock arrivals move from 632.4 to 777.2 ps to 644.4 to 767.2 ps. This was
  a scratch session, not a flow stage.
- Choose an early SRAM tap by the arrival at the SRAM's input registers
  after the move, not before it.

Own checks on the top
---------------------

``make own-checks`` ran beside the sign-off. The views agreement and the
top's views check could not run at first, since the hand-off folder
(build/views) is filled by ``make views``, which the hand-run steps left
out. They ran once ``make views-tile views-top`` had copied the views.

.. list-table::
   :header-rows: 1

   * - check
     - result on R13
   * - flat timing, tile
     - pass (setup +5.0 ps at SS, hold +10.8 ps at FF)
   * - flat timing, top
     - fail (hold -19.2 ps at FF, -4.7 ps at SS; setup -1.9 ps; lead of ``running[1]``)
   * - views agreement
     - pass (views minus flat at most +5.9 ps setup and +3.4 ps hold at SS, +1.5 ps hold at FF)
   * - top views against the top's own timing
     - pass (0.001 ps at most in both modes; early arrival not judged, +79.4 ps at ``pkt_in_ready`` at SS)
   * - scan shift, tile and top
     - pass (top: five chains of 1,196 to 5,262 flops, no mismatch)
   * - four-state, RTL and routed netlists, tile and top
     - pass

Not done in R13
---------------

- A sign-off that passes on the top, and the top's record in
  runs/signoff.csv, which still holds R11's top figures.
- ``signoff run --release`` on the top.
