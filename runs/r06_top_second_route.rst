R06: second route of the top
============================

R06 takes the top from the placed netlist of R05 to GDS again with four
changes to the flow, each from a finding on the routed R05 database. The RTL
(d9a8a68), the synthesized netlist, the floorplan and global placement are
those of R05. Placement, with the new scan stitching, the clock tree and
global routing ran at 8 threads, detailed routing at 12.

Where the hold buffers went
---------------------------

R05 had 8,261 ``hold*`` buffers in its final netlist (the repair logs count
7,556). Following each chain of them to the pin it feeds showed that most
were not at the SRAM or tile pins, where they had been expected, but on
scan inputs:

.. list-table::
   :header-rows: 1

   * - scan link (previous flop's QN to SI)
     - links
     - links with hold buffers
     - hold buffers
   * - both flops behind the same clock gate
     - 2,856
     - 222
     - 310
   * - the flops behind different clock gates (or one ungated)
     - 4,133
     - 3,532
     - 5,751

The chains were stitched by location alone, so four links in five went from
one gated branch of the tree into another. The tree builder balances gated
branches only coarsely, and a shift path has nothing but the flop's own
clock-to-output to cover the skew. The chains are now stitched one clock gate's
group after another, each group in columns as before
(flow/xte_top/scan_stitch.tcl). The chains keep their lengths (1,461 to 1,462
top flops in each core chain, 1,196 in the fabric chain) and cross 29 to 61
group boundaries each.

Tile insertion
--------------

Flat timing of R05 put the top's registers 42.5 ps after the tiles' flops at
SS and 36.4 ps at FF. The top's tree was balanced to the tile pins plus the
242 ps insertion that the tile's own sign-off reports, but that figure includes
the tile's port driver. Behind a trunk buffer the tiles' flops see the clock
202 ps after the pin at SS and 129 ps at FF (flat timing, R05). The target
is now 192 ps, which splits the difference between the corners, since the
register tree slows less than the tile from FF to SS
(``XTE_TILE_CLOCK_INSERTION`` in flow/xte_top/config.mk).

Slews
-----

Of the 240 pins over the slew limit in R05's sign-off, the worst (0.604 ns)
was the SE pin of a clock gate that setup repair had cloned. From the tree on,
the flow held ``scan_en`` at 0 by case analysis, so that setup repair would not
chase the enable into the tiles' own enable trees. A constant net has no slew
in OpenSTA, so repair never saw the enable tree again after placement. The
flow now sets a false path from ``scan_en`` instead, which leaves its slews
visible, and runs repair_design after the tree. The other misses (up to 0.50
ns) were data nets that repair at global route had passed on estimated wires,
so repair now aims 20% below the limit (``SLEW_MARGIN``).

Clock slew
----------

The 19 clock pins over the 60 ps clock slew limit were all on
``u_solver.operand_a_clk``. The path report of the routed database shows a
BUFx12 leaf of that gated branch driving seven registers spread over 58 um,
routed on M2 and M3, with 28.6 ps of wire delay and 87.9 ps of slew at the far
register. The tree step now cuts every leaf net whose registers span more
than 40 um at its widest gap, and gives the far part a BUFx12 of its own
(flow/xte_top/clock_trunk.tcl). It split 30 leaf nets in R06.

Clock tree step
---------------

::

    [INFO FLW-0989] Split 30 clock leaf nets whose sinks spanned more than 40 um.
    [INFO FLW-0994] Tile pins at 270.6 ps, registers at 640.0 ps, target 462.6 ps.
    [INFO FLW-0995] 8 delay stages on the trunk side: tile pins at 428.3 ps, registers at 628.8 ps.
    [INFO RSZ-0032] Inserted 1340 hold buffers.

The first attempt of the step stopped with "too many nested evaluations": a
split had put one of the tree builder's dummy loads alone on a new buffer,
whose net then had no register to time, and the padding step gave it a stage
for every 25 ps up to its default of 1,000. Dummy loads now stay on their
buffer.

Arrivals after the tree, with placement parasitics, midway between early and
late (build/flow_top/xte_top_cts_clocks.rpt):

.. list-table::
   :header-rows: 1

   * - pins
     - SS mean (min to max)
     - FF mean (min to max)
   * - tile clock pins (8)
     - 430.7 ps (430.1 to 431.4)
     - 243.9 ps (243.3 to 244.4)
   * - core_clk registers (5,845)
     - 632.0 ps (602.8 to 664.9)
     - 384.9 ps (369.0 to 418.1)
   * - SRAM clock pins (6)
     - 572.9 ps (565.9 to 583.6)
     - 347.8 ps (338.6 to 358.6)

Every SRAM is now clocked 49 to 67 ps before its input registers at SS
(FLW-0992), bank 3 among them.

Global and detailed route
-------------------------

Global routing ended without overflow (10.6% usage), and its repair left
-5.9 ps of setup and inserted 1,006 hold buffers. Detailed routing at 12
threads ran seven passes, from 13,797 violations after the first to none,
about as R05 did. The flow's final report then gave -27.6 ps of setup, 31
setup and 31 hold endpoints, and no slew, capacitance or fanout violation.

.. image:: pictures/xte_top_r06_routed.png

Sign-off
--------

``signoff run signoff/xte_top.toml --record`` on the R06 layout (28
minutes, most of them in DRC over the whole die) gave ``SIGNOFF FAIL xte_top (not
signed off): 26 passed; failed: electrical; open: slack, clocks``.
Electrical failed only because its pending row no longer had a miss under
it, and the row is gone. The two open checks:

::

    fail setup/func/SS: -0.027579 ns (at least 0), u_solver.u_mac_a.x_held[10]$_DFF_P_/QN to u_solver.u_mac_a.pair_sum[11]$_DFF_P_/D; 31 of 16355 endpoints miss, by 0.3299 ns in all
    fail hold/func/FF: -0.007088 ns (at least 0), u_drain.tile_column[1].collect[25]$_DFF_P_/QN to u_drain.sram_write_data[57]$_DFF_P_/D; 16 of 16326 endpoints miss, by 0.04301 ns in all
    fail slew/func/TT: 97.654 ps (at most 60), u_solver.operand_b[88]$_SDFF_PN0_/CLK; 37 of 7041 pins over

The clock slew miss has a cause other than R05's. The seven registers of the
leaf that drives ``u_solver.operand_b[88]`` lie within 9 um of each other, but
the leaf's BUFx12 stands 30 um east of them after legalization, so the split
of long leaves did not catch it. The ECO stage now moves such leaf buffers to
their registers (flow/xte_top/eco.tcl), and the tree step should do the same.

.. list-table::
   :header-rows: 1

   * - figure
     - R05
     - R06
   * - setup WNS / TNS at SS (sign-off)
     - -27.5 ps / -277 ps, 31 endpoints
     - -27.6 ps / -330 ps, 31 endpoints
   * - hold WNS at FF (sign-off)
     - -4.2 ps, 6 endpoints
     - -7.1 ps, 16 endpoints
   * - pins over the slew limit (sign-off, SS)
     - 240
     - 0
   * - register clock pins over 60 ps of slew (TT)
     - 19, worst 87.9 ps
     - 37, worst 97.7 ps
   * - top cells in the routed netlist (hold buffers)
     - 44,416 (8,261)
     - 39,323 (2,753)
   * - cells in sign-off's size check, buffers and ties aside (at most 51,000)
     - not recorded
     - 29,140
   * - static IR drop, VDD / VSS
     - pass, figures not recorded
     - 1.29% / 1.14% (limit 2.25%)
   * - DRC
     - none in the 210 of 1,050 windows checked
     - none on the whole die
   * - power at TT on the workload
     - 173.1 mW
     - 173.2 mW

Own checks on R06
-----------------

- Floorplan check on the placed and on the routed database: 21 of 21 items
  pass, with 34,568 top logic cells after placement and SLVT at 17.3%.
- Scan shift through every chain of the routed netlist passes.
- The four-state simulation of the routed netlist passes.
- Flat timing (scripts/flat_timing.sh, on sign-off's netlists and SPEF)
  fails. The top's registers now sit 3.6 ps after the tiles' flops at SS and
  18.5 ps at FF, inside the 22.2 ps limit (R05: 42.5 and 36.4 ps). Its misses
  are the sign-off setup miss (-27.6 ps), hold of -7.7 ps at the top and -5.2
  ps on paths from the top into tile 0 at FF, and banks 2 and 3, which are
  clocked 97 ps ahead of their input registers at SS against at most 82.2.
  The tile's views met hold into tile 0 with the flow's 10 ps margin, so the
  views and flat timing differ there by about 15 ps, which was not looked
  into further.

Open
----

- Setup at SS and hold at FF miss by small amounts on 31 and 16 endpoints.
  The ECO stage (``make top-eco``) is meant for them: on R05 its repair
  cleared setup by resizing alone (-27.5 to +0.4 ps) and hold with 255
  buffers, but its detailed route was stopped at 45 minutes to free memory
  for R06, so it has not yet produced a database.
- Clock slew on 37 register clock pins, and the SRAM leads of banks 2 and 3.
- Of the 39,323 top cells, 4,906 are buffers from repair at placement, about
  3,000 of which came with the feeder and output fences (R05). A fence of the
  feeder's registers alone has not been tried.
