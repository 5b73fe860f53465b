Habu-XTE specification
======================

Habu-XTE estimates how far each reader of a two-reader TDMR head sits off its
track. It sits inline between the analog front end and the two-dimensional
equalizer, passes every sample east unchanged after a fixed 11 cycles, and forms
second-order statistics of both readers over each sector. At sector end it
averages them per head/zone context, fits main-track and neighbor-track weights
against signature templates, and sends one offset estimate per reader per sector
over a 32-bit packet port. No detector decisions are used.

The design is hardened on ASAP7 at 1.125 GHz. It consists of eight correlator
tiles (``xte_tile``, hardened once and placed eight times) and a top
(``xte_top``) with six SRAMs. Ports, registers and packet formats are in
*Habu-XTE interface* (``interface.rst``). This document is the plan behind them.

Parameters and sizes
--------------------

``TILE_LAGS`` is the number of lags per tile. It is 5 in this design. The first
synthesis in the flow gave 19,963 tile cells at 4 and 24,680 at 5, so 5 comes nearest
the planned 25,000 (see the run records). The RTL and the reference model also
build at 3 and 4.

.. list-table::
   :header-rows: 1

   * - quantity
     - formula
     - at TILE_LAGS = 5
   * - lags
     - 8 x TILE_LAGS
     - 40 (lag 0 to 39)
   * - lags of tile k
     - TILE_LAGS x k + i, i = 0 .. TILE_LAGS - 1
     - 5k to 5k + 4
   * - accumulators per tile
     - 4 x TILE_LAGS
     - 20
   * - sector result
     - 8 x 4 x TILE_LAGS x 32 bits
     - 5,120 bits
   * - snapshot words per sector (256 bits)
     - 4 x TILE_LAGS
     - 20
   * - snapshot slots
     - floor(64 / (4 x TILE_LAGS))
     - 3
   * - bank words per context (128 bits)
     - 2 x TILE_LAGS
     - 10
   * - contexts
     - min(32, floor(256 / (2 x TILE_LAGS)))
     - 25 (0 to 24)
   * - template words
     - 12 x TILE_LAGS
     - 60

At TILE_LAGS = 5 the snapshot holds three sectors, not four, and contexts 25 to
31 are not supported, because 32 contexts of 10 words would overrun the 256-word
banks. A sector on such a context is measured and drained, its slot is released
without a bank write, no estimate record is sent, and the status counter
``unsupported`` counts it. At 3 and 4 every context is supported.

Top logic by unit
~~~~~~~~~~~~~~~~~

The top's own logic was planned at about 17,000 cells. The flow's synthesis of
the frozen RTL gives 31,341 cells without the macros (the synthesized netlist
as sign-off recorded it in R06), for the same function, and that count
replaces the plan's. Sign-off's size check, which leaves buffers and ties
aside, counts 29,140 on the routed top (R06).

Synthesis of the top is flat, so its netlist cannot be split by unit. We
measured each unit by synthesizing its module alone with the top's flow
settings: the same ORFS synthesis script and configuration, the SS Liberty of
the LVT, RVT and SLVT cells, the flow's dont-use list, ABC at 888.8 ps and
TILE_LAGS 5 (``sh scripts/unit_cells.sh``, 3 minutes on one thread, the same
figures from an empty build folder). A module that has a row of its own is a
black box in the unit that holds it, and the top's own logic is the top with
every unit a black box. Macros are not counted, as in the flat count.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - cells
     - registers
   * - feeder
     - ``xte_feeder``
     - 2,930
     - 615
   * - drain
     - ``xte_drain``, without the snapshot's wrapper
     - 1,971
     - 658
   * - averaging with banks
     - ``xte_average`` (3,524) and ``xte_banks`` (1,125), without the SRAM wrappers
     - 4,649
     - 796
   * - solver
     - ``xte_solver`` with both multiply-accumulate units and the divider
     - 11,544
     - 1,385
   * - packet port with FIFOs
     - ``xte_packet`` with both 32-word FIFOs, the core side and the fabric side
     - 8,190
     - 2,711
   * - output
     - ``xte_output``
     - 112
     - 55
   * - resets and wrappers
     - two ``xte_reset`` (16), the read registers of the six SRAM wrappers
       (4 x 544, 138 and 1,084) and the top's own tile reset copies and scan
       ties (22)
     - 3,436
     - 822
   * - sum
     -
     - 32,832
     - 7,042

The sum is 1,491 cells (4.8%) above the flat count. The registers agree within
one (7,041 in the flat netlist, as in R03), so the difference lies in the logic. Flat
synthesis sees across the unit boundaries, for example constant and unused
ports, and maps the whole design at once. We have not split the 1,491 cells
further, so a unit's figure is its size when built alone, not its exact share
of the flat netlist. The solver and the packet port make up 60% of the sum,
and the two alone exceed the plan's 17,000.

Samples and sectors
-------------------

Each core cycle carries one word per reader of four signed 6-bit samples. Sample
0, the oldest, is in bits [5:0] and sample p in bits [6p+5:6p]. A sample at
stream position n belongs to word floor(n / 4) at phase n mod 4. Each word also
carries a sector start (``sos``), a sector end (``eos``) and a 5-bit context.

Pass-through
~~~~~~~~~~~~

Every word entering the west port leaves the east port 11 cycles later with its
samples, markers and context unchanged. The path is the input register, one
feeder register, one register in each of eight tiles and the output register.
Nothing else is on it, so the latency is the same after every reset. While the
core is in reset the input register takes zeros, so the east port shows zero
samples and no markers until the first word taken after reset arrives.

Framing
~~~~~~~

The feeder judges framing on the raw stream, one word at a time, handling
``sos`` before ``eos`` when a word has both. The length of a sector is the number
of words from its start word to its end word, both included, and its context is
the one on its start word.

.. list-table::
   :header-rows: 1

   * - event
     - action on the correlator stream (``cur``)
     - counter
   * - ``sos`` outside a sector
     - start passed, sector opens
     - none
   * - ``sos`` inside a sector
     - start passed, the open sector is cut and gives no estimate
     - ``restart``
   * - ``eos`` outside a sector
     - end not passed
     - ``orphan_end``
   * - ``eos`` with length below 1,024
     - end withheld, sector closed, no estimate
     - ``short``
   * - ``eos`` with length 1,024 or more
     - end passed, sector accepted
     - none
   * - no ``eos`` and length reaches ``MAX_LEN``
     - end inserted on that word, sector accepted and flagged over-long
     - ``overlong``

``MAX_LEN`` resets to 262,144 words and holds values from 1,024 to 262,144
(writes outside are clamped). At the ceiling a product sum of at most 4,096 a
word cannot wrap a 32-bit accumulator (2^30 at most), and an averaging difference
cannot wrap 33 bits. The raw end marker that follows an inserted end counts as
``orphan_end``. Because accepted ends are at least 1,024 words apart, a capture
never meets a drain and the drain, averaging and solve of a sector end before
the next sector ends. Counters saturate at 65,535 and clear on core reset.

Alignment
~~~~~~~~~

The feeder delays one reader against the other by a per-context skew, read from
a 32-entry table at every sector start and held until the next start. An entry
holds the delayed reader (bit 4, 0 for reader A) and the skew d from 0 to 15
samples (bits 3:0). On ``cur`` the delayed reader's sample at position n is the
raw sample at position n - d, and the other reader is passed as it came. The
start word itself already uses the new skew. After reset the skew in use is 0.
Samples before reset ended are zeros. The entry is read while the start word is
in the input register. Framing and alignment work on the pass-through register
in the next cycle, so the shifter selects come straight from a register, and a
word leaves the feeder on ``cur`` one cycle after it leaves on ``thru``.

Correlation
-----------

Let ``a[n]`` and ``b[n]`` be the aligned samples. For lag L the sector's
statistics are, with n over every sample position of the sector's words,

* ``Raa[L] = sum a[n] a[n-L]``, ``Rbb[L] = sum b[n] b[n-L]``,
* ``Rab[L] = sum a[n] b[n-L]``, ``Rba[L] = sum b[n] a[n-L]``.

Delayed samples may come from before the sector start. Sums are exact in 32-bit
two's complement. Type index t is 0 for aa, 1 for bb, 2 for ab and 3 for ba.

Tile chain
~~~~~~~~~~

The feeder launches three streams into tile 0: ``thru`` (raw words, 55 bits),
``cur`` (aligned samples with the accepted markers, 50 bits) and ``del`` (the
aligned samples again, 48 bits). Each tile registers ``thru`` and ``cur`` once and
delays ``del`` by one word plus TILE_LAGS samples. Its ``del`` register holds the
TILE_LAGS + 4 samples of each reader that the tile reads, shifted one word a
cycle with fixed rewiring, and ``del_out`` is taken from its oldest 4 samples. At the
input of tile k, ``del`` therefore lags ``cur`` by TILE_LAGS x k samples, and the
tile forms lags TILE_LAGS x k to TILE_LAGS x k + TILE_LAGS - 1 from its registered
``cur`` word and a window over its ``del`` registers.

Inside the tile, each of the 4 x TILE_LAGS (type, lag) pairs takes three stages:

#. Product sum. The partial products of the four 6 x 6 phase products are reduced
   by rows of 3:2 counters to a 14-bit carry-save pair, which is registered. There
   is no carry-propagate adder here. Seven counter levels and a 14-bit adder after
   the delay-line fanout would take about 963 ps at SS against 888.8 ps. The
   reduction treats the sum of products as one multi-operand addition built from
   full adders used as three-input parallel counters, as in *Arithmetic for
   Digital Neural Networks* (Sections 2 and 5.1), and leaves the final add to the
   next stage, as the pipelined multiplier of *Recent Work in VLSI Elements for
   Digital Implementations of Artificial Neural Networks* (Section 4.2) does.
#. Accumulate. One 3:2 row folds the pair into the 32-bit accumulator, followed by
   one carry-propagate adder. The accumulator is loaded at sector start, added to
   inside the sector and clock-gated outside it.
#. Capture and drain. At sector end the accumulators are copied into 4 x
   TILE_LAGS drain registers that form a shift chain. Word w = t x TILE_LAGS + i
   holds type t, local lag i. ``drain_shift`` moves the chain one word a cycle onto
   ``drain_data``.

If the end word is on ``cur_in`` of a tile in cycle c, that tile's ``drain_data``
shows word 0 from cycle c + 4.

Drain and snapshot
------------------

The drain controller learns of an accepted end when it leaves the feeder, 11
cycles before tile 7 captures. After tile 7 has captured, it pulses
``drain_shift`` to all tiles together through a registered fanout of equal depth,
and writes snapshot word w as tile 7's word w down to tile 0's word w (tile k in
bits [32k+31:32k]). Each tile's ``drain_data`` is registered once above the tile
and once at the snapshot pins.

The snapshot buffer (64 x 256 bits) is a ring of slots of 4 x TILE_LAGS words.
Slot s holds word w at address s x 4 x TILE_LAGS + w. Each slot has a descriptor
with the context, averaging shift, over-long flag and sequence number of its
sector. The sequence number counts every accepted end, from 0 after core reset,
so a dropped or unsupported sector still uses one up. A slot's descriptor
takes its sector's fields when the end leaves the feeder, and the slot is full
from the drain's last write until the averaging unit has written its last bank
word, even while the estimate of that sector still waits for the solver. After
a core reset the first sector takes slot 0. A sector on an unsupported
context takes a slot, which the averaging unit releases when it reaches it.
When every slot is full, the new sector is dropped, counted in ``dropped``, and
its sequence number is skipped. A sector on an unsupported context that finds
every slot full is dropped the same way and counted in ``dropped`` only, not in
``unsupported``. The drain has absolute priority on the snapshot
port, and averaging and packet reads of the snapshot wait from the cycle the end
leaves the feeder until the last drain write.

Averaging
---------

The averaging unit takes full slots in ring order. Snapshot word (t, i) holds
lag i + TILE_LAGS x k of every tile k. Its lower half (tiles 0 to 3) and upper
half (tiles 4 to 7) are words of bank t at addresses

    ``ctx x 2 x TILE_LAGS + 2i + h``, h = 0 for the lower half,

with tile 4h + l in lane l (bits [32l+31:32l]). For each lane,

    ``R_new = R + ((Rs - R) >>> k)``

where Rs is the sector value, R the stored value, the difference is 33 bits, the
shift is arithmetic (it truncates toward minus infinity) and k is the shift
latched at sector start. R_new lies between R and Rs, so it fits 32 bits. The
estimate's ``first`` flag is set when the averaging unit finds the context's
valid bit clear. A
per-context valid bit makes the first sector after reset or after a clear
command load Rs directly, because SRAM contents are undefined at power-up. Each
bank access reads the word, registers the read data at the SRAM pins and again
after the bank select, computes the difference and then the sum, and writes the
result back seven cycles after the read. The unit holds the banks from its first
read to its last write.
It starts a slot only when its own previous solve request has been taken and the
solver has finished reading the banks for it, so a solve always reads the banks
before the next sector's update. It may update while the solver still holds a
finished record. An update takes about 100 cycles at TILE_LAGS 5, because each
snapshot word is read once for each half.

Solver
------

For each reader the solver fits main-track, left and right weights to the
context's running statistics by least squares, forms a weight ratio, and maps the ratio to an offset
through a profile table. All arithmetic is integer. ``>>>`` is an arithmetic right
shift (truncation toward minus infinity). Division truncates toward zero.

Observations
~~~~~~~~~~~~

Reader A observes ``r[p][L]`` with p = 0 for Raa and p = 1 for Rab, reader B with
p = 0 for Rbb and p = 1 for Rba, for L = 0 .. 8 x TILE_LAGS - 1. Every value is
the 32-bit running statistic of the context, truncated to 24 bits as
``rt = r >>> 8``.

Templates
~~~~~~~~~

Template values ``T[j][p][L]`` are signed 8-bit, for track j = 0 (main), 1 (left)
and 2 (right). They are stored four to a word in the same order as the banks, so
that one template word matches one bank word:

    template word ``j x 4 x TILE_LAGS + p x 2 x TILE_LAGS + 2i + h``, byte l,
    holds ``T[j][p][TILE_LAGS x (4h + l) + i]``.

Both readers use the same templates. The profile table ``P[0..63]`` is signed
12-bit, in 1/1024 of track pitch, in bits [11:0] of template words 192 to 255.

Commit
~~~~~~

A commit command computes, from the templates in the bank,

#. ``G[i][j] = sum over p, L of T[i][p][L] x T[j][p][L]`` (exact, 22 bits).
#. The adjugate of the symmetric G, exactly (43 bits):
   ``A00 = G11 G22 - G12 G12``, ``A01 = G02 G12 - G01 G22``,
   ``A02 = G01 G12 - G02 G11``, ``A11 = G00 G22 - G02 G02``,
   ``A12 = G01 G02 - G00 G12``, ``A22 = G00 G11 - G01 G01``, with A symmetric.
#. The smallest shift sa >= 0 for which every ``A >>> sa`` lies in
   [-2^23, 2^23 - 1], and holds ``At = A >>> sa`` (24 bits) in registers.

The determinant is not needed, because it cancels in the ratio below. The
template state is "uncommitted" after reset and after any template write until
the next commit ends. While it is, the held adjugate may not match the
templates, and every estimate is flagged. A record takes the state at the cycle
its solve has taken both the banks and the template bank, and the trim at the
cycle the solve is accepted. The held adjugate resets to zero.

Per-sector solve
~~~~~~~~~~~~~~~~

For each reader:

#. ``b[j] = sum over p, L of T[j][p][L] x rt[p][L]`` (exact, 38 bits).
#. The smallest shift sb >= 0 for which every ``b[j] >>> sb`` lies in
   [-2^23, 2^23 - 1], and ``bt[j] = b[j] >>> sb``.
#. ``u[j] = sum over i of At[j][i] x bt[i]`` (exact, 49 bits). u is the weight
   vector times the determinant and a power of two, both common to the three
   weights.
#. ``num = u[1] - u[2]`` and ``den = u[0] + u[1] + u[2]``.
#. The ratio q, a signed 12-bit fraction of 2^11:

   * den = 0: q = 0, flag ``zero_den``. Before the first commit after reset the
     held adjugate is zero, so both readers report ``zero_den`` and P[32] + trim.
   * num = 0 and den not 0: q = 0, no flag.
   * abs(num) >= abs(den): q = 2047 if num and den have the same sign, else
     -2048, flag ``ratio_sat``.
   * otherwise q = floor(abs(num) x 2048 / abs(den)), negated when num and den
     have opposite signs.

#. Profile: x = q + 2048, idx = x >> 6, f = x & 63, P0 = P[idx],
   P1 = P[min(idx + 1, 63)], ``off = P0 + (((P1 - P0) x f) >>> 6)``.
#. ``est = off + trim``, with the reader's trim register, saturated to
   [-2048, 2047], flag ``est_sat`` when it saturates.

Scaling every r by a factor scales the three weights alike and leaves the ratio
unchanged up to truncation, so a sector twice as long gives nearly the same
estimate. The truncations to rt and bt can move it by several steps, most where
the statistics are small.

Engine and budget
~~~~~~~~~~~~~~~~~

The solver has two signed 24 x 24 multiply-accumulate units (one per reader,
used together at commit) and one radix-2 divider shared by both readers. Each
unit has three pipeline stages: the operand register, the carry-save product and
the accumulator. The divider registers its operand at load and at start. A solve
reads 6 x TILE_LAGS x 2 bank words and 12 x TILE_LAGS template words, 48 x
TILE_LAGS products per reader (240 at 5), then 9 products, two divisions and
four profile reads. It takes about 320 cycles at 5 against a budget of 600. It
releases the banks after the last bank read and the template bank after the last
profile read. The finished
record waits in registers for room in the output FIFO, and no new solve starts
until it has been written. A commit takes about 350 cycles. A commit requested
during a solve starts when the solve's arithmetic ends, a few cycles after its
last profile read, and goes ahead of the next solve and of any template write
that is waiting. A solve does not start while a commit or a packet access to the
template bank is in progress. A commit requested while another runs is done
again afterwards, but a solve that is waiting when the running commit ends goes
first. A solve therefore waits for at most one commit, whatever the COMMIT
traffic.

Estimate latency
----------------

From the cycle the end word is on the west port: 12 cycles to tile 7's capture,
about 30 for the drain and snapshot writes, about 100 for averaging, about 320 for
the solve and a few to write the record and cross to the fabric clock. The total
is about 460 cycles against the required 4,000. A solve can also wait for one
commit of about 350 cycles, whatever the COMMIT traffic, so the latency stays
below about 810 cycles. Because an accepted sector is at least 1,024 words long,
every sector is finished before the next ends and no queue builds while the
output is not back-pressured. The workload run measures the latency to the first
record word on ``pkt_out`` and prints ``FIGURE estimate_latency_cycles``. It
reads 457 cycles, the worst of ten back-to-back 1,024-word sectors (bench
``workload`` at d9a8a68, recorded by the sign-off run of R06). The ``commits``
run, with a COMMIT write every 150 cycles, reads 696 (bench ``commits`` at
edb57f5).

Packet port
-----------

The port carries request, response and record packets of at most 16 words on
``fab_clk``. Each direction crosses clocks through its own asynchronous FIFO of 32
words (flop storage, Gray pointers, two-stage synchronizers). On the core side
one parser executes requests in order, and one arbiter writes each outgoing
packet whole, so responses and records never interleave. Each FIFO passes its
Gray-coded write pointer to the reading side one word at a time, so a
synchronizer never sees more than one bit change. The reading side starts a
packet only when the words the pointer shows include its last word, or its 16th
word for a longer, malformed request, and then reads the words as they arrive.
Outgoing packets therefore leave back to back, and a request runs only once it
is stored whole, so it never holds a bank or the template bank while the peer
stalls. Requests run one word at a time, about six core
cycles a word for reads and bank writes. Packet accesses to the SRAMs take
cycles in which the averaging unit, the solver and the drain do not use them.
Formats and outcomes are in *Habu-XTE interface*.

Resets and the port handshake
-----------------------------

Each reset input is synchronized in its own domain by two flops and distributed
through two more register stages (a fixed depth of four), and each tile takes
one more register. Control state is reset, datapath registers are not.

The two domains learn of a reset at different times, so the port is closed by a
handshake before anything behind it is reset. Three signals cross, each through
a two-stage synchronizer: ``close_req`` (core to fabric), ``closed`` (fabric to
core) and ``parked`` (core to fabric).

#. A core reset sets ``close_req`` and stops the parser and record writer at once.
   ``close_req`` stays set after ``core_rst_n`` is released, until the fabric has
   answered.
#. The fabric side closes. On its own reset it closes at once. On ``close_req`` it
   first takes the rest of an incoming packet up to ``last`` and discards it, and
   finishes an outgoing packet that has started from FIFO storage. Closed, it
   holds ``pkt_in_ready`` and ``pkt_out_valid`` low and raises ``closed``.
#. On ``closed`` the core abandons any request or packet in progress, sets its
   pointers of both FIFOs to zero and raises ``parked``. Only then does the fabric
   set its own pointers to zero, so old words in FIFO storage can never be read
   as new ones.
#. Once ``core_rst_n`` is released the core clears ``close_req``. The fabric reopens
   when its reset has ended, ``close_req`` is clear, ``parked`` is set and both
   FIFOs read empty on its side, after clearing its own pointers. It then clears
   ``closed``, the core leaves the parked state when it sees that and both FIFOs
   read empty on its side, and the fabric resumes traffic when ``parked`` has
   fallen.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - core_clk cycles
     - fab_clk cycles
     - what it covers
   * - ``core_rst_n``
     - 16
     - none
     - synchronizer and tree (4), tile register (1), 11-cycle pass-through
   * - ``fab_rst_n``
     - none
     - 8
     - synchronizer and tree (4) and the closing of the port

The handshake is latched, so neither reset needs to last until it ends, and the
port stays closed until it has. A reset of one domain alone leaves the other
domain's logic running. A core reset alone keeps the fabric side open until it
reaches a packet boundary. A fabric reset alone keeps samples, correlation and
averaging running, and a finished estimate waits in the solver until the port
reopens.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``core_clk``
     - 888.8 ps (1.1251 GHz)
     - 10 ns
     - feeder, tiles, drain, averaging, solver, SRAMs, core side of the FIFOs
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - packet port, fabric side of the FIFOs

The clocks are asynchronous. Every register is a scan flop, and ``scan_en`` is
held at 1 in shift mode and at 0 in func. Scan chains stay within one clock
domain: four core chains, each through tiles 0 to 7 in order and then the top's
core registers, and one fabric chain. Clock gates (``xte_clock_gate``, the ICG cell
with its test enable on ``scan_en``) stop the tile accumulators and drain
registers, the feeder's skew table, the FIFO storage and the averaging and solver
pipelines when idle.

Timing budgets
--------------

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, with 5% OCV on
cells and nets, 10% on the SRAMs, 27 ps setup and 8 ps hold uncertainty on
``core_clk`` and 75 ps and 8 ps on ``fab_clk``. The kit's SRAM views are typical
only and serve every corner, so a figure that rests on SRAM timing is an
estimate. So is a top-level figure timed with the tiles' Liberty views in place
of their netlists. Both are marked where they appear.

Tile ports
~~~~~~~~~~

Because the pass-through latency is fixed, a tile crossing gets exactly one
period, channel wire included. A tile output comes straight from a register and
an input goes straight to a register. Port delays count from the mean clock
arrival at the tile's port registers. We split the 888.8 ps period as follows.

* Tile outputs are valid by 35% of the period (311 ps after the clock), giving an
  output delay of 578 ps.
* Tile inputs are assumed at 45% (400 ps), giving an input delay of 400 ps.
* The 10% between them (88.9 ps) is the crossing gap. Half of it (44.4 ps)
  covers the skew between the tiles' mean clock arrivals, a quarter (22.2 ps)
  the offset of the top's registers from the tiles' flops, and the last
  quarter (22.2 ps) the 5 um channel wire and derates.

The stream registers stand in the delay-line column at the west edge, so an
input register sits by its pin and an output crosses the tile to the east edge
within its 311 ps. The signed-off tile meets both budgets at SS (R04). The
north drain port and ``drain_shift`` take the same split.

For hold, a tile output changes no earlier than 40 ps after the clock (a minimum
output delay of -40 ps), and a tile input is timed as if it changed 25 ps after
the clock. The 15 ps between the two cover what the tile's views do not show
the top: the derated clock path inside the tile and the skew between
neighbouring tiles. Flat timing of the routed top measured that difference. It
missed hold into tile 0 by 5.2 ps at FF where the tile's views met it with 10 ps
to spare, about 15 ps in all (R06). Before that finding the inputs were timed
from 40 ps, and the tile of R04 was signed off that way. The tile of R08,
built against 25 ps with hold repaired to 14 ps, signs off with +10.8 ps of
hold at FF and +5.0 ps of setup at SS.

At the top, the sample input has 355 ps of input delay and the sample output
400 ps of output delay, both against ``core_clk``, and the packet port 1.25 ns
each way against ``fab_clk``. Every SRAM read is registered at the pins before
any logic, because the access alone is 218 ps (240 ps derated, an estimate from
the typical-only views).

Clock balance at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The top's registers exchange data with the tiles' flops at the feeder, the
output register, the drain collection registers and the tile reset copies, so
the top's tree is balanced to the tiles' flops rather than to the tile pins.
A trunk along the band drives the eight tile clock pins, and delay stages on
the early side, trunk or register tree, set the registers' mean arrival to the
tile pins' arrival plus a target insertion at SS.

The tile's own sign-off puts its flops 242 ps after its clock pin at SS (R04),
but that figure includes the port driver of the tile's constraints. Behind a
trunk buffer, flat timing of R05 put the tiles' flops 202 ps after their pins at
SS and 129 ps at FF. With 242 ps as the target, R05's registers came 42.5 ps
after the tiles' flops at SS and 36.4 ps at FF, beyond the 22.2 ps that the
crossing gap allows. The register tree slows less than a tile from FF to SS,
so no target matches both corners. We use 192 ps
(``XTE_TILE_CLOCK_INSERTION``), 10 ps short of the tiles' 202 ps at SS, which
was to leave the registers about 8 ps early at SS and 7 ps late at FF. Flat
timing of R06 puts them 3.6 ps after the tiles' flops at SS and 18.5 ps at FF.
Both are inside 22.2 ps, but both are later than the target implied, which we
have not explained.

SRAM clocks
~~~~~~~~~~~

The SRAMs hold their inputs for 50 ps after the clock, and every SRAM input
comes straight from a register on the same tree. With 8 ps of hold
uncertainty, an input needs 58 ps of clock-to-output and wire, and a scan flop
gives 23 to 35 ps at FF. With balanced clocks, all 858 SRAM inputs would need
hold buffers, 2,600 to 4,300 cells (review finding R10). We therefore hang each
SRAM clock 60 ps ahead of the registers that drive its inputs, at SS where the
tree is balanced. The input paths lose those 60 ps from their period and keep
888.8 - 60 - 50 - 27 = 752 ps for a register straight to the pins, which is far
more than they need. The read gains them, and its own hold stays covered by the
access time. At FF the lead shrinks with the tree. After the tree step of R06
the SRAM clock pins came on average 37 ps ahead of the registers at FF, which
with the fastest flop just covers the 58 ps.

Flat timing holds the lead at SS to 60 ps within the same 22.2 ps as the top's
registers, so from 37.8 to 82.2 ps. At FF it must be positive and at most the
88.9 ps crossing gap, which bounds what the input paths lose.

The tree step sets the leads on placement parasitics, and routing moves them
by tens of picoseconds either way. The ECO stage therefore measures each lead
again on the routed extraction, in both of its rounds. In the first, an SRAM
that leads by more than 70 ps gets one 20 ps delay stage ahead of its clock
buffer for each 20 ps over 60. One that leads by less than 37.8 ps gets a
BUFx12f clock buffer, which moves up the register tree to the first tree
buffer's net that brings the lead to 50 ps, and its delay stages are then
counted from the predicted lead.

The second round measures the leads on the first round's extraction, after
it has split any slow clock net, since a split moves the registers behind
it. An SRAM over 70 ps at SS gets delay stages in the same way. One under
its window at SS or FF gets a BUFx12f tap buffer beside the driver of a tree
net, the nearest one up the tree that clocks it at least 50 ps ahead at SS,
with delay stages ahead of that buffer while the lead exceeds 70 ps. The
branch wire then loads the tap buffer alone and no tree net that clocks
registers. The wires of an SRAM branch are long in ASAP7 terms (143 um for
``running[1]``, about 100 ps at SS), so a branch hung straight on a tree net
slows every register below that net. The 50 ps hold, the 218 ps access and
every lead figure here rest on the typical-only SRAM views and are
estimates.

Floorplans
----------

Tile
~~~~

The tile is logic only, at 58% utilization with a width to height of about 1:2.
The tall shape gives the west and east edges room for their 153 stream pins
each (55 ``thru``, 50 ``cur`` and 48 ``del``), about 0.7 um apart on M4, and keeps
the row of eight tiles short.

The floorplan script sizes the tile from the synthesized cells, counting every
flop at the area of its scan twin because the scan swap comes after the
floorplan. At TILE_LAGS 5 that is 3,266 um2 (3,127 um2 as synthesized, R01). At
58% the core needs 3,266 / 0.58 = 5,631 um2. A 1:2 core of that area is
sqrt(2 x 5,631) = 106.1 um high, which rounds to 393 rows of 0.27 um (106.11 um),
and 5,631 / 106.11 = 53.07 um wide, which rounds to 983 sites of 0.054 um
(53.082 um). A margin of 0.54 um on every side gives the die of 54.162 x
107.19 um (5,805.6 um2). Repair and the clock tree took the routed tile from
58% to 62.1% (R04). That die, as built at RTL freeze, is the tile's outline
target, and the tile's sign-off configuration holds its area to it.

Data runs west to east, and clock and control run north to south across it, as in the
datapath cells of *Recent Work in VLSI Elements for Digital Implementations of
Artificial Neural Networks* (Section 3.2). The stream pins fill the
west and east edges at matched heights in the same bit order. The drain, clock,
reset and scan pins are on the north edge, with the clock at its center.

The delay-line registers stand in a column at the west edge, each in the row of
its pin. TILE_LAGS lag columns follow west to east. In each, the four
accumulators and their drain registers are bit-sliced, bit 0 at the south and bit
31 at the north, about ten rows a bit. The product-sum logic sits beside the low
bits it feeds, and the upper bits hold only the increment logic. The
slice-placement script places these registers before global placement, and its
check holds every one within two rows of its slice after detailed placement.
Slice rows stay below about 30% register density so that the logic around them
fits. Signals route on M1 to M6, and the grid ends on M6 or M7.

Top
~~~

The floorplan script draws the die from the macro views, so it follows the tile
as built. Tile origins sit on a 0.432 um grid across and a 2.16 um grid up,
common multiples of the site, row and M4/M5 track pitches, so that a tile's
sites, rows and pin tracks line up with the top's.

Across, the die holds the 0.54 um margin, the feeder, eight tiles of
54.162 um with seven channels, 8 um of output register and the margin again.
The feeder is planned at 15 um, and tile 0 starts at the next grid point,
15.552 um, which leaves the feeder 15.012 um. The tile pitch of 54.162 + 5 um
rounds up to 59.184 um, so each channel is 5.022 um wide. The core's east edge
rounds up to a site, 0.046 um more:

    0.54 + 15.012 + 8 x 54.162 + 7 x 5.022 + 8 + 0.046 + 0.54 = 492.588 um

Up, the die holds the margin rounded up to the 2.16 um grid, the 107.19 um tile
row, a 12 um band, the 84 um SRAM strip, 0.12 um that rounds the core up to a
row, and the margin:

    2.16 + 107.19 + 12 + 84 + 0.12 + 0.54 = 206.01 um

The strip is as high as the bank SRAMs (16.72 x 84.0 um), its tallest macros.
The snapshot buffer (33.25 x 46.8 um) and the template bank (8.36 x 42.0 um)
stand at its north edge with top logic below them. The feeder's 15 um take its
2,930 cells (389 um2 as synthesized, see the unit table) in about a quarter of
the 1,600 um2 of rows beside tile 0, which leaves room for the port, clock and
repair buffers that join its fence (R05).

The die is 492.588 x 206.01 um (101,478 um2), larger than the 430 x 190 um
planned for the 4-lag tile. That die, as built at RTL freeze, is the top's
outline target, and the top's sign-off configuration holds its area to it.

The tile row runs along the south edge with tile 0 at the west, all in R0. Each
tile's stream outputs leave its east edge on M4 at the heights and in the bit
order of the next tile's inputs, so every net in a channel is a straight wire
across it, with no turn, no crossing and no cell. A channel of 5 um is
therefore enough, against the 10 um that the requirements allow. Rows stop
2.6 um short of every macro, half a channel, so the channels have no rows,
and the wire's delay is part of the 22.2 ps of the crossing gap kept for wire
and derates. The routed top has channels of 5.02 um with no cells in them
(R06).

The feeder sits west of tile 0 and the output register east of tile 7. The
12 um band above the row holds the drain collection registers and the clock
trunk. The SRAM strip runs along the north edge. The snapshot buffer sits at its center above the channel between tiles 3 and 4,
two banks on each side, and the template bank by the solver. Each macro is in R0
or MY, pins toward the logic that uses it. Top logic fills the strip between
macros, and the packet pins and FIFOs sit on the north edge where no macro is.
Signals route to M7, and M8 and M9 carry the power mesh from pad-shaped bump
sources.

Power
-----

The plan expects 8 to 12 mW a tile, 22.5 mW in SRAMs (4 mW per 256x128, 5 mW
for the 64x256, 1.5 mW for the 256x32) and about 10 mW of top logic, about
110 mW in all. Sign-off measures 178.4 mW at TT for the top with its tiles, on
the activity of the bench's workload run (run R11, the signed-off top; R10
gave the same figure). That is the design's power figure. The breakdown below is that of
R06 (173.2 mW), with the bench before it. Its SRAM share is an estimate, because sign-off adds the plan's 4, 5
and 1.5 mW to each SRAM, as the top's limits set them, on top of the
typical-only views.

.. list-table::
   :header-rows: 1

   * - part
     - plan
     - R06 sign-off, TT
   * - tiles
     - 8 x 8 to 12 mW
     - 8 x 15.26 mW = 122.1 mW, each tile at its own sign-off figure (R04)
   * - SRAMs
     - 22.5 mW
     - 22.5 mW as planned (estimate)
   * - top logic and clock tree
     - about 10 mW
     - 28.7 mW, the remainder
   * - total
     - about 110 mW
     - 173.2 mW

The tiles account for 42 mW of the 63 mW difference. The records do not show
why a tile draws 15.26 mW on the workload against the 8 to 12 mW planned, so
that part is not yet explained. The remainder also holds whatever the SRAM
views add beyond the planned 22.5 mW, and the records do not split it. The
top's own logic has 39,323 cells after routing (R06) against about 17,000
planned, which is in line with the higher figure but does not explain it by
itself. SLVT cells stay at most 35% of the cells of each level.

Static drop
~~~~~~~~~~~

The 3% static drop per rail, 21 mV of the 0.7 V typical supply, is shared as
0.75% (5.25 mV) inside a tile and 2.25% (15.75 mV) from the top's bumps to the
tile pins, because the drops add at a tile's cells. The top takes the larger
share because it carries the current of the whole block across the die, while
a tile carries only its own 15 mW to its M6 straps. With point sources
the top's drop over the tile row read 3.6 to 4.4% against a 2% share (review
finding R9). The split and pad-shaped bump sources on a 25 um grid, each rail
every 50 um, brought it inside.

Sign-off measures 0.42% on VDD and 0.46% on VSS inside the tile (R04), and
1.29% on VDD and 1.14% on VSS at the top (R06). Added, the worst figures give
1.71% on VDD against the 3%. The top's figures are taken at the power above,
so they share its estimated SRAM part.

Test plan
---------

The top-level testbench plays twelve runs of vectors that the reference model
generates together with every expected response and estimate record. In every
run it compares each word on the east port with the west word of 11 cycles
before, and each packet on ``pkt_out`` with the model. The runs ``normal``,
``readback``, ``backpressure``, ``framing``, ``templates``, ``context`` and
``contention`` cover the datapath, the registers and memories, back-pressure and
the accesses that meet. The table shows where the resets, the port closing and
the workload are tested.

In the three reset runs a cut group is placed next to most resets: a short READ
followed by a WRITE, which the reset may cut. The testbench lines each reset up
with the transfer it cuts, checks the cut packets' responses for form only, and
compares everything else. A header that belongs to a reset is offered as soon
as that reset is released.

.. list-table::
   :header-rows: 1

   * - requirement
     - run or script
     - what is checked
   * - ``core_rst_n`` alone, in mid-traffic
     - ``reset_core``
     - 26 core resets, each during a cut group, with samples running. Every
       response outside the cut groups and the closing estimate must match.
   * - ``fab_rst_n`` alone, in mid-traffic
     - ``reset_fabric``
     - 26 fab resets in the same way, while one sector runs across all of them.
       Its estimate at the end shows that samples, correlation and averaging
       ran on.
   * - a finished estimate waits in the solver while the port is shut
     - ``reset_fabric``
     - A fab reset 395 cycles after a sector's end parks the core before the
       record is ready and releases it afterwards. The record must arrive whole
       once the port has reopened.
   * - both resets together
     - ``reset_both``
     - 26 resets of both inputs at once, on random register settings and cut
       groups of random length, and one that cuts a sector, whose end then
       counts as ``orphan_end``.
   * - minimum reset lengths, from a random start state
     - every run
     - Every reset in the vectors lasts exactly 16 core or 8 fab cycles, and
       the testbench fails a shorter one. The power-on reset of every run also
       has both inputs at their minimum, from whatever state the registers start
       in (random in the gate-level runs).
   * - a reset in each cycle of a transfer between the clocks
     - ``reset_core``, ``reset_fabric``, ``reset_both``
     - For each kind of reset, one in each of the 14 fab cycles from the cut
       READ's header (the request's crossing, its execution and the crossing of
       its response's pointer) and in each of the 12 from the response's header.
       Each run prints the cycles it hit.
   * - a reset in each cycle of the port handshake
     - ``reset_core``, ``reset_fabric``, ``reset_both``
     - 12 pairs of each kind, the second reset 0 to 11 fab cycles after the
       release of the first. The port opens again 9 to 10 cycles after the
       release, so every cycle of the reopening is hit. A read follows each
       pair.
   * - an access in the first cycle after each reset
     - every run
     - The first sample word taken after the core's logic leaves reset must
       come out unchanged, once for every release. After each release, a waiting
       header must be taken in the first cycle with ``pkt_in_ready`` at 1.
   * - no transfer while the fabric's logic is in reset
     - every run
     - The fabric's logic is in reset from the fifth fab edge after
       ``fab_rst_n`` falls (four for its synchronizer and tree) to the fourth
       after it rises. At those edges ``pkt_in_ready`` and ``pkt_out_valid``
       must be 0.
   * - no packet started while the core's logic is in reset
     - every run with a core reset
     - ``close_req`` is set at the fifth core edge after ``core_rst_n`` falls,
       and the fabric acts on it at the third fab edge after that, so a header
       may still be taken at that edge and appear on ``pkt_out`` at the next.
       With one edge spare, no header may be taken from the fifth fab edge and
       none may appear from the sixth, until three fab edges after the core's
       logic leaves reset. Before the first header after a core reset,
       ``pkt_in_ready`` must have been 0 for at least four fab cycles.
   * - the sample port in reset
     - every run
     - A word taken while the core's logic is in reset must come out as zeros.
       The samples and context of every other word must come out exactly, and
       its markers too unless a reset reached a register on its way.
   * - four-state outputs after reset
     - four-state simulation of the routed netlists (``four_state.py``, run by
       ``make own-checks``)
     - Both resets at their minimum length from an all-X start. From each
       release on, the outputs (``pkt_out_data`` while it is valid),
       ``drain_shift`` and the tile resets show no X or Z, and the east port
       shows zeros until the first word after reset, which arrives 11 cycles
       after it was driven.
   * - scan shift through every chain
     - scan shift simulation of the routed netlists (``scan_shift.py``, run by
       ``make own-checks``)
     - The five chains are traced from ``scan_in`` to ``scan_out``, four on
       ``core_clk`` through tiles 0 to 7 and one on ``fab_clk``. A walking one
       and a pseudo-random stream are shifted through each in shift mode and
       compared bit by bit, which also measures each chain's length and
       inversion.
   * - sustained workload: one estimate per reader per sector, its latency,
       the activity for power
     - ``workload``
     - Ten back-to-back 1,024-word sectors on one context. Each record is
       compared with both readers' estimates, and there must be exactly one
       record for each sector end. The worst time from the end word on the
       west port to the record's header on ``pkt_out`` is printed as
       ``FIGURE estimate_latency_cycles`` and must stay within 4,000 cycles.
       Sign-off takes the power activity from this run.
   * - one estimate per sector within 4,000 cycles under any request traffic
     - ``commits``
     - Eight back-to-back 1,024-word sectors while a COMMIT write arrives every
       150 cycles, faster than a commit takes. Every record is compared, there
       must be one for each sector end, and each must leave within 4,000 cycles
       of its end word.

All runs pass on the RTL in ``signoff run signoff/xte_top.toml --only
lock,design,bench``, with the workload at 457 cycles. The cycles hit by the
sweeps and the reopening after 9 to 10 fab cycles are from the runs' own
reports in that check. No design fault was found, so there is no known miss.

The sweeps leave some gaps. A cut template read takes 18 to 19 fab cycles to
show its response, so its last cycles before the response are not swept. A
second reset of the other kind inside the handshake (a fab reset while the
core's reset reopens the port, and the reverse) is not tested. The design
drops ``pkt_in_ready`` and ``pkt_out_valid`` when its synchronized fabric reset
arrives, four fab cycles after ``fab_rst_n`` falls, as *Habu-XTE interface*
states, and the bench holds it to that.

Margin of the reset vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the zero-delay simulation every two-stage synchronizer passes a change at the
first destination edge after it, the earliest a crossing can land. In silicon
the same crossing may land one destination cycle later. After a core reset the
fabric still starts a packet waiting in its output FIFO until ``close_req``
arrives, and discards it after that. The earlier ``reset_core`` vectors let a
core reset meet compared responses still queued behind a stalled packet, and
in one case the queued response started on the very edge at which ``close_req``
landed. That response had been in storage for 30 fab cycles, so only a later
``close_req`` could move, and a later one lets it start all the same. A
response whose own pointer crosses within a cycle of ``close_req`` can start a
cycle late in silicon and be lost, though, so one fab cycle is no margin the
vectors can rely on.

The testbench therefore holds every reset until all compared responses
requested before it have left the port. Only cut packets, which are checked
for form, ever meet a reset, and no expected packet depends on the cycle in
which a crossing lands. The fab reset that shuts the port around a finished
record has room as well. The core parks about 11 core cycles before the record
is ready and leaves the parked state about 14 after, four fab cycles or more
either way.
