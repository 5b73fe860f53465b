Habu-XTE interface
==================

This is what is seen at the ports and registers of ``xte_top`` and
``xte_tile``. Behaviour behind it is in *Habu-XTE specification*. Times are in
cycles of the clock named for each port.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``smp_in_a``, ``smp_in_b``
     - in
     - 24
     - core_clk
     - west
     - four signed 6-bit samples of reader A, B (sample 0 oldest, bits [5:0])
   * - ``smp_in_sos``, ``smp_in_eos``
     - in
     - 1
     - core_clk
     - west
     - sector start, sector end
   * - ``smp_in_ctx``
     - in
     - 5
     - core_clk
     - west
     - head/zone context
   * - ``smp_out_a``, ``smp_out_b``, ``smp_out_sos``, ``smp_out_eos``, ``smp_out_ctx``
     - out
     - as inputs
     - core_clk
     - east
     - the input word of 11 cycles before, unchanged
   * - ``pkt_in_data``, ``pkt_in_last``, ``pkt_in_valid``
     - in
     - 32, 1, 1
     - fab_clk
     - north
     - request packets
   * - ``pkt_in_ready``
     - out
     - 1
     - fab_clk
     - north
     - a word is taken when valid and ready are both 1 at a rising edge
   * - ``pkt_out_data``, ``pkt_out_last``, ``pkt_out_valid``
     - out
     - 32, 1, 1
     - fab_clk
     - north
     - responses and records
   * - ``pkt_out_ready``
     - in
     - 1
     - fab_clk
     - north
     - receiver takes the word
   * - ``core_clk``, ``fab_clk``
     - in
     - 1
     -
     - north
     - 1.125 GHz and 400 MHz, asynchronous to each other
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - resets, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - both
     - north
     - chains 0 to 3 on core_clk, chain 4 on fab_clk

Every output comes from a register, and ``pkt_in_ready`` and ``pkt_out_valid``
are also gated by the fabric's own reset, so no transfer completes while the
fabric logic is in reset (from 4 ``fab_clk`` cycles after ``fab_rst_n`` falls,
see Resets). ``pkt_out_valid`` stays 1 and the word stays
unchanged until it is taken, and a packet's words leave back to back whenever
``pkt_out_ready`` is 1. ``pkt_in_valid`` may fall between words of a packet.
Once ``pkt_in_valid`` is 1, it stays 1 with the word unchanged until the word
is taken.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``thru_in_a``, ``thru_in_b``, ``thru_in_sos``, ``thru_in_eos``, ``thru_in_ctx``
     - in
     - 24, 24, 1, 1, 5
     - west
     - raw words, passed on unchanged
   * - ``cur_in_a``, ``cur_in_b``, ``cur_in_sos``, ``cur_in_eos``
     - in
     - 24, 24, 1, 1
     - west
     - aligned samples with accepted markers
   * - ``del_in_a``, ``del_in_b``
     - in
     - 24, 24
     - west
     - aligned samples, TILE_LAGS x k samples behind ``cur`` at tile k
   * - ``thru_out_*``, ``cur_out_*``, ``del_out_*``
     - out
     - as inputs
     - east
     - ``thru`` and ``cur`` one cycle later, ``del`` one word and TILE_LAGS samples later
   * - ``drain_shift``
     - in
     - 1
     - north
     - advance the drain chain one word at the end of the cycle
   * - ``drain_data``
     - out
     - 32
     - north
     - drain word 0
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - north
     - clock, synchronous reset (active low)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - north
     - four scan chains

East pins sit at the heights of their west twins, in the same bit order.

``cur`` carries a sector's start and end on different words. A capture replaces
the whole drain chain at the end of cycle c + 3, so every word of the previous
sector must have been read from ``drain_data`` by then, and ``drain_shift`` in
that cycle is ignored.

Packets
-------

A packet is one to sixteen 32-bit words, the last marked by ``last``. The first
word is the header.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - type or opcode
   * - 27:24
     - LEN, the number of words that follow the header (read requests: the number of words to read)
   * - 23:0
     - word address (requests), echoed address (read responses), or record fields

.. list-table:: Requests
   :header-rows: 1

   * - opcode
     - name
     - words
     - action
   * - 1
     - WRITE
     - header + LEN data words, LEN 1 to 15
     - writes address, address + 1, and so on, no response
   * - 2
     - READ
     - header only, LEN 1 to 15
     - response of type A with LEN words from address, address + 1, and so on
   * - 3
     - STATUS
     - header only
     - status record of type B

.. list-table:: Responses and records
   :header-rows: 1

   * - type
     - name
     - words
     - contents
   * - A
     - read response
     - header + LEN
     - header echoes LEN and address, then the data
   * - B
     - status record
     - header + 4
     - LEN = 4, address field 0, then registers STATUS0 to STATUS3
   * - C
     - estimate record
     - header + 2
     - see below
   * - E
     - error response
     - header only
     - LEN = 0, bits 23:0 copy the offending header's bits 23:0

An error response is sent, and ``packet_error`` counts it, for an unknown opcode,
a READ or WRITE with LEN = 0, a READ or STATUS with words after the header, and a
WRITE whose data words differ in number from LEN. The whole packet up to
``last`` is consumed. A short WRITE writes the words it has, and a long one writes
LEN words and drops the rest, and in both cases the error response follows the
writes. A READ with LEN = 0 and words after its header gives one error response.
STATUS ignores its LEN and address fields. Accesses run word by word, in order,
and a request is finished before the next is started. A burst belongs to the
region of its header's address, each running bank being a region of its own, and
beyond that region it reads zero and writes nothing. Addresses in no region read zero and ignore
writes. Writes to read-only addresses are ignored.

.. list-table:: Estimate record
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:28, 27:24
     - type C, LEN = 2
   * - 0
     - 20:16
     - context
   * - 0
     - 15:0
     - sector sequence number
   * - 1
     - 31:16
     - reader A estimate, signed, 1/1024 track pitch, sign-extended from 12 bits
   * - 1
     - 15:0
     - reader B estimate, the same
   * - 2
     - 0
     - ``overlong``: the sector was closed at MAX_LEN
   * - 2
     - 1
     - ``uncommitted``: templates written since the last commit, or never committed
   * - 2
     - 2
     - ``first``: the context had no valid average, so the sector was loaded
   * - 2
     - 3, 4
     - ``zero_den`` for reader A, B
   * - 2
     - 5, 6
     - ``ratio_sat`` for reader A, B
   * - 2
     - 7, 8
     - ``est_sat`` for reader A, B
   * - 2
     - 31:9
     - zero

Address map
-----------

.. list-table:: Regions (word addresses)
   :header-rows: 1

   * - base
     - region
     - size
     - access
   * - 0x000000
     - registers
     - 256
     - see below
   * - 0x010000
     - template bank
     - 256 words
     - read, write
   * - 0x020000 + t x 0x400
     - running bank t (0 aa, 1 bb, 2 ab, 3 ba), word a lane l at + a x 4 + l
     - 1,024 words each
     - read, write (read-modify-write of the 128-bit word)
   * - 0x030000
     - snapshot buffer, word a lane l at + a x 8 + l
     - 512 words
     - read only

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x58544501
     - identification
   * - 0x01
     - PARAM
     - RO
     - 0x00319285 at 5
     - 3:0 TILE_LAGS, 11:4 lags, 19:12 contexts, 23:20 snapshot slots (others zero)
   * - 0x02
     - CTRL
     - RW
     - 0x2
     - 2:0 averaging shift k
   * - 0x03
     - MAX_LEN
     - RW
     - 262144
     - 18:0 maximum sector length in words, clamped to 1,024 .. 262,144
   * - 0x04
     - TRIM
     - RW
     - 0
     - 11:0 reader A trim, 27:16 reader B trim, signed, 1/1024 track pitch
   * - 0x05
     - COMMIT
     - WO
     -
     - any write starts a template commit
   * - 0x06
     - VALID_CLEAR
     - WO
     -
     - each bit set clears that context's valid bit
   * - 0x07
     - VALID
     - RO
     - 0
     - valid bit of each context
   * - 0x08
     - STATE
     - RO
     - 0x1
     - 0 uncommitted, 1 commit in progress (set from a COMMIT write until every commit that it asked for has ended), 2 solve in progress (clear while a finished record waits for room in the output FIFO), 3 averaging in progress
   * - 0x10
     - STATUS0
     - RO
     - 0
     - 15:0 ``orphan_end``, 31:16 ``restart``
   * - 0x11
     - STATUS1
     - RO
     - 0
     - 15:0 ``short``, 31:16 ``overlong``
   * - 0x12
     - STATUS2
     - RO
     - 0
     - 15:0 ``dropped``, 31:16 ``packet_error``
   * - 0x13
     - STATUS3
     - RO
     - 0
     - 15:0 ``unsupported``, 31:16 next sequence number
   * - 0x20 + s
     - SLOT s
     - RO
     - 0
     - 4:0 context, 7:5 shift, 8 over-long, 9 full, 31:16 sequence number
   * - 0x40 + c
     - SKEW c
     - RW
     - 0
     - 3:0 skew in samples, 4 delayed reader (0 A, 1 B)

Registers, counters and the skew table are reset by the core reset. Unused bits
read zero, and so do COMMIT, VALID_CLEAR and the SLOT registers beyond the number
of slots. A MAX_LEN write takes bits 18:0 and then clamps them (0x80000 gives
1,024). A SLOT register keeps its fields when the slot is released, and only the
full bit clears. Any write into the template region, profile table and unused
words included, makes the templates uncommitted.

When accesses meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - CTRL, MAX_LEN or SKEW written during a sector
     - the sector keeps the values latched at its start, the next start takes the new ones
   * - TRIM written during a solve
     - the solve keeps the value taken at its start
   * - template write during a solve or commit
     - held until the solve's last profile read or the commit's end, then done
   * - COMMIT during a solve
     - starts when the solve's arithmetic ends, ahead of waiting template writes; the next solve waits for it
   * - COMMIT during a commit
     - done again after the running commit ends; a solve that is waiting at that end goes first
   * - solve starting while a template request runs
     - waits for the request to end
   * - WRITE or READ of a running bank during an averaging update or a solve's bank reads
     - held until the banks are released, so a write is never lost between a read and its write-back; an averaging or solve does not start while such a request runs
   * - VALID_CLEAR during an averaging update
     - applied after the update ends; a READ of VALID before then still shows the bit
   * - READ of the snapshot during a drain
     - each word is held until the drain's last write, so a burst that meets a drain can return the old words and then the new ones; the drain is never delayed
   * - READ of a snapshot slot being averaged
     - either order; the data is the sector's, since averaging only reads
   * - estimate record and read response ready in the same cycle
     - the record goes first; packets never interleave
   * - record ready while the output FIFO has fewer than 3 free words
     - the record waits in the solver, no new solve starts, and template writes still proceed; the output register holds one word beyond the FIFO
   * - end of sector while every slot is full
     - the sector is dropped and counted, its sequence number is skipped

Resets
------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``core_rst_n`` asserted
     - core logic, registers, counters and valid bits reset after 4 cycles; words already taken still leave with their samples and context, their markers possibly cleared, and the words taken in reset leave as zeros with no markers until the first word after reset passes; running banks and templates keep their contents but are not valid
   * - core reset, request in progress at the core
     - the request stops; a WRITE burst may have written a prefix of its words; no response is sent
   * - core reset, incoming packet on ``pkt_in``
     - the fabric side takes the rest up to ``last`` and discards it, then closes
   * - core reset, outgoing packet started on ``pkt_out``
     - finished from FIFO storage; packets not yet started are discarded
   * - ``fab_rst_n`` asserted
     - ``pkt_in_ready`` and ``pkt_out_valid`` fall when the synchronized reset reaches the fabric logic, 4 ``fab_clk`` cycles after ``fab_rst_n`` falls; a packet on ``pkt_out`` is cut; the core abandons a request in progress and discards both FIFOs' contents; the core's other logic runs on
   * - estimate ready while the port is closed
     - waits in the solver until the port reopens, unless the core is reset
   * - port reopens
     - after both resets have ended and the handshake has finished; the first word offered then is taken as a header

``pkt_in_ready`` is 0 while the port is closed, and no word is taken while the
logic behind the port is in reset. After reset ends the first cycle with
``pkt_in_ready`` at 1 may carry a header.
