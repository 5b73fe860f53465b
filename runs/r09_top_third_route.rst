R09: third route of the top
===========================

R09 takes the top of R08 from its placed database (RTL d9a8a68, flow 27f45a6)
through the tree, global and detailed routing to GDS, with the tiles of R08.
Against R06, the tile's inputs are timed for hold from 25 ps, distant leaf
clock buffers get a buffer beside their registers, and setup is repaired to
20 ps above zero after the tree and at global route. The tree step and global
routing ran at 4 threads, detailed routing at 11.

Tree step
---------

::

    [INFO FLW-0989] Split 22 clock leaf nets whose sinks spanned more than 40 um.
    [INFO FLW-0988] Gave 59 distant clock leaf buffers a buffer beside their registers.
    [INFO FLW-0994] Tile pins at 271.1 ps, registers at 635.0 ps, target 463.1 ps.
    [INFO FLW-0995] 8 delay stages on the trunk side: tile pins at 428.7 ps, registers at 623.8 ps.
    [INFO RSZ-0032] Inserted 1317 hold buffers.
    [INFO FLW-0979] 3 clock leaf buffers stand farther than 10 um from their registers, the farthest 27.7 um.
    worst slack max 18.35
    worst slack min 9.92

The SRAM clocks came 40 to 62 ps ahead of their input registers at SS
(FLW-0992). After the tree, on placement parasitics, the registers spread
from 594.6 to 671.3 ps at SS.

Global and detailed route
-------------------------

Global routing ended without overflow (10.6% usage). Repair at global route
found 149 setup and 1,015 hold misses, the worst hold -68 ps on the solver's
operand registers, and left +9.3 ps of setup and +10.0 ps of hold after 706
more hold buffers. A second global route with the clock nets held to M5 and
above, where the tree step estimates their wires, found the same 149 and
1,015 misses and was stopped. Detailed routing at 11 threads took about 90 minutes
and ended clean after nine passes (14,761, 2,487, 1,508, 188, 57, 24, 7, 7
and 0 violations). The flow's final report:

::

    worst slack max 3.26
    tns max 0.00
    setup violation count 0
    hold violation count 31
    max slew violation count 1
    max cap violation count 1

The routed netlist has 40,731 cells, 4,061 of them hold buffers (R06: 39,323
and 2,753).

Sign-off of the routed database
-------------------------------

``signoff run`` on the route's own database (a configuration that differs
from signoff/xte_top.toml only in reading base/ in place of eco/):

::

    fail slew/func/SS: 1 pins over; worst place7543/A 0.3203 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst _35194_/Y 24.57 fF (at most 23.04)
    fail hold/func/FF: -0.006332 ns (at least 0), u_drain.tile_column[1].collect[27]$_DFF_P_/QN to u_drain.sram_write_data[59]$_DFF_P_/D; 29 of 16326 endpoints miss, by 0.07862 ns in all
    fail slew/func/TT: 67.982 ps (at most 60), u_average.pair_select[7].copy$_DFF_P_/CLK; 1 of 7041 pins over

Setup at SS passes in both modes, which no routed top had done before. Clock
slew misses on one register pin instead of 37.

Hold on the drain
-----------------

The 29 hold misses run from the collection registers above the tiles to the
snapshot's write data register. On the worst, at FF, the collection register
of tile column 1 is clocked at 329.2 ps and the write data register at
410.8 ps, so the capture clock comes 81.6 ps after the launch:

::

     0.0440    0.2684 ^ clkbuf_leaf_6_core_clk/Y (BUFx12_ASAP7_75t_L)
     0.0202    0.2886 ^ core_clock_pad_50/Y (BUFx2_ASAP7_75t_L)
     0.0115    0.3001 ^ u_drain.tile_column[1].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
     ...
     0.0222    0.3444 ^ clkbuf_1_0_0_u_drain.data_clk/Y (BUFx12_ASAP7_75t_L)
     0.0465    0.3909 ^ core_clock_pad_163/Y (BUFx2_ASAP7_75t_L)
     0.0176    0.4085 ^ clkbuf_leaf_0_u_drain.data_clk/Y (BUFx12_ASAP7_75t_L)

The tree step padded the write data branch (``core_clock_pad_163``) to the
arrival of the other registers on placement parasitics, with its clock nets
estimated on M5. On the routed wires the pad and the 12-load net ahead of it
take 46.5 ps at FF, and the routed registers spread from 532.9 to 702.7 ps at
SS (169.8 ps, against 76.7 ps on the estimate). The tree is balanced on an
estimate that the routed clock nets do not follow, and that, rather than the
data paths, makes these paths short.

Own checks on the routed database
---------------------------------

- The top's floorplan check passes 21 of 21 items on the placed and on the
  routed database, with SLVT on 16.0% of the top's cells.
- Flat timing (scripts/flat_timing.sh on sign-off's netlists and SPEF of the
  route and of the R08 tile) fails. At SS, setup is +3.3 ps and hold +8.8 ps,
  the top's registers sit 1.5 ps before the tiles' flops, and five of six
  SRAMs lead their input registers by 45.6 to 66.8 ps. The template SRAM
  leads by 123.0 ps at SS and 93.7 ps at FF, outside both windows. At FF,
  hold misses by 11.0 ps on 37 endpoints, on paths from the tiles into the
  top's registers. Hold from the top into the tiles passes at +12.4 ps (R06:
  -5.2 ps), so the tile's 25 ps input budget did what it was meant to.
- The agreement of the tile views with flat timing (scripts/views_agreement.sh)
  fails on the routed top as on the chain of R08:

  ::

      func   SS  hold  FAIL 1583 pins, views minus flat worst +65.1 ps at u_tile_3/thru_in_eos, mean +21.9
      func   FF  hold  FAIL 1583 pins, views minus flat worst +37.1 ps at u_tile_1/thru_in_eos, mean +13.5; worst slack flat -11.0, views 14.7

  The top's flow and sign-off therefore see the tile pins 14 to 22 ps better
  on average than they are, and the hold misses into the top's registers at
  FF stay hidden from them.
- The scan shift simulation through every chain and the four-state
  simulation after reset both pass on the routed netlist.

.. image:: pictures/xte_top_r09_routed.png

.. list-table::
   :header-rows: 1

   * - figure
     - R06
     - R09, before its ECO
   * - setup WNS at SS (sign-off)
     - -27.6 ps, 31 endpoints
     - met
   * - hold WNS at FF (sign-off)
     - -7.1 ps, 16 endpoints
     - -6.3 ps, 29 endpoints
   * - register clock pins over 60 ps of slew (TT)
     - 37, worst 97.7 ps
     - 1, 68.0 ps
   * - pins over the slew / capacitance limit
     - 0 / 0
     - 1 / 1
   * - flat timing hold at FF, top into tiles / tiles into top
     - -5.2 ps / -7.7 ps at the top
     - +12.4 ps / -11.0 ps
   * - top cells routed (hold buffers)
     - 39,323 (2,753)
     - 40,731 (4,061)
   * - DRC, LVS, static IR drop VDD / VSS
     - pass, pass, 1.29% / 1.14%
     - pass, pass, 1.32% / 1.27%
   * - power at TT on the workload (sign-off)
     - 173.2 mW
     - 174.6 mW

Not checked
-----------

- The top's hand-off views were not written from the R09 route, since the
  views are to come from the database after its ECO.
