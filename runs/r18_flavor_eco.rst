R18: a flavor ECO round closes the top
======================================

R18 is ``make signoff`` at 53e9dbd in R17's clone. Its stages up to the slew
ECO round are R17's, built from a clean clone at 9e3e882 and 9806c47, and the
commits since change none of their inputs, so make reused them. The top then
gets one more ECO round, which only swaps threshold flavors.

After R17's slew round the top missed setup, hold and two SRAM clock leads:

::

    fail setup/func/SS: -0.028045 ns (at least 0), u_solver.u_divider.operand_held[1]$_DFF_P_/QN to u_solver.u_divider.remainder[50]$_DFF_P_/D; 5 of 16360 endpoints miss
    fail hold/func/FF: -0.006485 ns (at least 0), u_drain.tile_column[3].collect[23]$_DFF_P_/QN to u_drain.sram_write_data[119]$_DFF_P_/D; 37 of 16331 endpoints miss
    clock lead u_banks.running[0].u_sram.u_macro   100.5 ps  (37.8 to 82.2)  fail
    clock lead u_banks.running[2].u_sram.u_macro    32.8 ps  (37.8 to 82.2)  fail
    clock lead u_banks.running[2].u_sram.u_macro    -3.3 ps  (0.0 to 88.9)  fail

Cause
-----

Every miss came from clock arrival, not from logic depth. The divider's
remainder registers were clocked 77 ps before their operand registers at SS,
and the combinational path between them was already SLVT. The drain's
``collect`` registers were clocked 73 ps before the ``sram_write_data``
registers that they feed through one hold buffer and an inverter, all RVT.
The SRAM leads had been set on placement parasitics, and the route moved
them by up to 40 ps. Hold buffers or new clock stages would need another
route, and each ECO route of this top has stopped on DRT-1231 at least once
(R14, R15, R17).

Fix
---

``flow/xte_top/eco_timing.tcl`` runs as flow variant ``eco_timing`` on the
slew round's database and extraction, with the slow, typical and fast
corners loaded. Every threshold flavor of an ASAP7 cell has the same layout
apart from its implant layer (the LEFs differ only in the VT obstruction
layer), so a flavor swap needs no placement or routing. The round lists the
setup and hold endpoints under 3 and 2 ps and the SRAM leads outside their
windows, worst first. For each it times one-step swaps of the data path, the
launching and capturing registers and the clock stages with at most 400
sinks below them, and keeps the swap that helps the item most while the
worst setup, the worst hold and every lead stay no worse.

::

    [INFO FLW-1017] max u_solver.u_divider.remainder[50]$_DFF_P_/D: u_solver.u_divider.operand_held[1]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, +15.03 ps.
    [INFO FLW-1017] lead u_banks.running[0].u_sram.u_macro max: sram_clock_buffer_5 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, +17.69 ps.
    [INFO FLW-1017] min u_drain.sram_write_data[119]$_DFF_P_/D: u_drain.tile_column[3].collect[23]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, +7.38 ps.
    [INFO FLW-1015] After 72 flavor swaps: setup 5.05 ps, hold 2.06 ps, 2 SRAM leads outside their windows.

The 72 swaps: 57 launching registers to RVT for hold (the drain's
``collect`` registers, the core side of the output FIFO, and a few shift
paths), two launching registers and one AO221 to SLVT and one AO221 from
RVT to LVT for setup, four clock stages later and one earlier for setup and
hold, and six SRAM clock stages for the leads. The two leads that the round
leaves "outside" are outside its own windows, which are 8 ps narrower than
the check's on each side because it takes late and early arrivals where the
check takes their midpoint. The round took about 7 minutes and the final
report and GDS merge 5 more. A first version that timed every stage of the
clock path took 25 s an item, and was stopped.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R17, after the slew round
     - R18, after the flavor round
   * - setup at SS, sign-off
     - -28.05 ps, 5 endpoints
     - +5.05 ps
   * - hold, sign-off
     - -6.49 ps at FF (37 endpoints), -1.48 ps at TT (2)
     - +2.06 ps
   * - SRAM leads at SS, flat timing (window 37.8 to 82.2)
     - running[0] 100.5 ps, running[2] 32.8 ps
     - 45.1 to 76.6 ps, running[0] 76.6 ps, running[2] 45.1 ps
   * - SRAM leads at FF, flat timing (window 0 to 88.9)
     - running[2] -3.3 ps
     - 1.1 to 39.9 ps, running[2] 1.1 ps
   * - top sign-off
     - FAIL (slack open, levels)
     - PASS, 28 checks

The whole sign-off of each level in ``make signoff``:

::

    SIGNOFF PASS xte_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  slack        36 of 36 items passed, 698 s
    PASS  drc          3 of 3 items passed, 4536 s
    PASS  levels       1 of 1 items passed, 0 s

Sign-off reads hold +2.06 ps at FF, +4.35 ps at TT and +2.29 ps at SS, and
the same in the shift mode. The tile's figures equal R13's to the last digit.
Static IR drop is 1.17% on VDD and 1.19% on VSS, the top's power 178.6 mW
with its tiles, and the SLVT share of the top's logic cells 18.2% after
routing (15.0% after placement), against 35%. The floorplan checks pass at
both levels after placement and after routing.

``make signoff`` took 137 minutes and ended with exit 0. The own checks ran
on the sign-off outputs and pass:

::

    FLAT TIMING PASS
    VIEWS AGREEMENT PASS
    TOP VIEWS PASS
    SCAN SHIFT tile: PASS (73 s)
    SCAN SHIFT top: PASS (375 s)
    FOUR STATE BENCH PASS   (four runs: tile and top, RTL and sign-off netlists)

Flat timing reads setup +5.1 ps at SS and hold +2.1 ps at FF at the top's
registers, +11.0 ps and +10.8 ps at the tiles' registers, skew between tiles
13.9 ps and the top's offset from the tiles -2.2 ps at SS and +5.7 ps at FF.
From the top's ``scan_en`` port the farthest scan flop is reached in 1,457.4
ps at SS and 876.7 ps at FF, and the farthest clock gate in 1,174.1 ps and
738.6 ps, which no step bounds. The views agreement reads views minus flat at
most +5.6 ps setup and +3.3 ps hold at SS and +1.4 ps hold at FF. The top's
views agree with its timing within 0.001 ps in both modes.

What was not done
-----------------

- The SRAM lead of running[2] at FF is 1.1 ps, inside its window of 0 to
  88.9 ps by little. Its own clock stages are at SLVT, and the next stage up
  (``delaybuf_11_core_clk``, 194 sinks) raises the lead by 0.9 ps at the
  round's view only by taking setup to +2.0 ps, under the round's 3 ps
  margin.
- R18 reused R17's stages up to the slew round. A build from a clean clone
  at 5c3f52e (R19) was started beside it. The logs of every stage repeat
  R17's line for line, times and database checksums aside, through both
  levels' routes and final reports, the slew round's three route attempts
  and the flavor round, whose 72 swaps are R18's. Its ``make signoff`` at
  be95664 (134 minutes) gave SIGNOFF PASS on both levels, top setup +5.05 ps
  and hold +2.06 ps, and every own check passed.
- The round has no bad-input case of its own. It is a flow stage, and
  sign-off and flat timing judge what it leaves.
