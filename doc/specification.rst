Aracari-LZC specification
=========================

Aracari-LZC codes 64 x 64 tiles of 12-bit pixels with three levels of
reversible 5/3 lifting and a listless zerotree bit-plane coder. Each tile
leaves as a byte stream on a 32-bit AXI4-Stream port, truncated at a
programmed byte budget. The block is one hard macro, ``aracari_lzc``, in IHP
SG13G2, closed at 140 MHz on the core clock (release 1.4; up to release 1.3
it was closed at 115 MHz), with six single-port SRAMs and 13,701 standard
cells at ``LANES`` = 4 (synthesis of commit 12ed180). What is
seen at the ports and registers is given in the interface specification.
This document gives the coding algorithm, the units, the memories, the
schedules and the physical plan, with the derivation of the main sizes and
margins.

The reference model (``model/``) implements this document bit for bit. Where
the two disagree, the disagreement is a fault of one of them.

Coding algorithm
----------------

Tile and pixel order
~~~~~~~~~~~~~~~~~~~~

A tile is 64 rows of 64 pixels, sent in raster order, four pixels a beat.
Beat *j* (0 to 1023) holds row ``j / 16`` and columns ``4 (j mod 16)`` to
``4 (j mod 16) + 3``. Pixel *k* of a beat is in ``pix_tdata[12k+11:12k]``.
Each pixel *p* is level-shifted to the signed value ``x = p - 2048``.

Lifting
~~~~~~~

Three levels of the reversible 5/3 transform of the JPEG 2000 lossless path
are applied. Level 1 works on the whole tile, level 2 on the 32 x 32 low band
of level 1 and level 3 on the 16 x 16 low band of level 2. At each level every
column of the current band is transformed first, then every row, in the order
of the JPEG 2000 forward transform (ITU-T T.800, Annex F). The inverse
transforms the rows first. With floor rounding the order matters: a tile
that is zero after the level shift but for 1 at row 0, columns 0 and 2, gives
HH1(0, 0) = 0 in this order and 1 in the other.

The one-dimensional step on a line ``x[0..N-1]`` (N = 64, 32 or 16) is::

    d[i] = x[2i+1] - floor((x[2i] + x[2i+2]) / 2)      i = 0 .. N/2-1, x[N] = x[N-2]
    s[i] = x[2i]   + floor((d[i-1] + d[i] + 2) / 4)    i = 0 .. N/2-1, d[-1] = d[0]

The low half ``s`` takes line positions 0 to N/2-1 and the high half ``d``
positions N/2 to N-1. After three levels the tile is in the usual pyramid
layout: LL3 in rows and columns 0 to 7, the level-3 bands HL3, LH3 and HH3 in
the 16 x 16 corner around it, then level 2 up to 32 and level 1 up to 64.
Floor is rounding toward minus infinity for negative values too.

Magnitude bound
~~~~~~~~~~~~~~~

Every coefficient magnitude is below 2^14, so 14 bit-planes (13 down to 0)
code a tile completely. Before rounding, each coefficient is a weighted sum
of pixels whose weights are the product of a row filter and a column filter
of its level. The gain of a filter, the sum of the absolute values of its
weights, is 2.0 for the level-1 high band, 2.5 for level 2 and 2.75 for
level 3, and 1.5, 1.625 and 1.6875 for the low bands. The largest product is
that of HH3, 2.75 x 2.75 = 7.5625, which on the level-shifted range of 2,048
gives 15,488. The floor steps add at most 11.25 to that, so no coefficient
exceeds 15,500, below 16,384. Level-1 coefficients stay below 8,192, so they
never reach plane 13.

The model's tests hold the coefficients of every test tile to the bound. The
worst pattern found puts 4095 where an HH3 coefficient's weight is positive
and 0 elsewhere, and gives 15,484.

Tree order
~~~~~~~~~~

A coefficient at pyramid row ``r`` and column ``c`` (0 to 63) is stored at
the Morton index of ``(r, c)``::

    A = sum over b = 0..5 of  c[b] << 2b  |  r[b] << (2b + 1)

The LL3 band takes addresses 0 to 63, the level-3 bands 64 to 255, level 2
256 to 1023 and level 1 1024 to 4095. The children of address *a* are ``4a``
to ``4a + 3``. For *a* = 0 they are 1, 2 and 3. Address *a* therefore has
parent ``a / 4`` (integer division) for every ``a >= 1``.

A *group* is a sibling set, the four addresses ``4g`` to ``4g + 3``. It is
one bank word. Group *g* holds the children of address *g*, and the coder and
the maxima pass meet each parent before its children when groups are taken in
increasing order.

Each original pixel position has one final address. The loader writes each
pixel at that address, and the lifting engine reads and writes through the
same map, so the transform is done in place.

Coefficient format
~~~~~~~~~~~~~~~~~~

A coefficient is 16-bit sign-magnitude: bit 15 is the sign (1 is negative)
and bits 14:0 the magnitude. Zero is stored with sign 0. Coefficient ``4g+k``
of group *g* is in bits ``16k+15:16k`` of bank word *g*.

Descendant maxima
~~~~~~~~~~~~~~~~~

For a magnitude *m*, ``bitlen(m)`` is the number of bits needed to write it
(0 for 0, 14 for 8192 to 16383). A magnitude is *significant at plane n* when
``bitlen(m) > n``.

For each parent *p* from 16 to 1023 the maxima pass records

* ``D(p)``: the largest ``bitlen`` over all descendants of *p*, and
* ``G(p)``: the largest ``bitlen`` over the grand-descendants of *p*
  (descendants that are not children). It is 0 for ``p >= 256``.

Both are 4-bit values (0 to 14). They are computed bottom-up::

    D(p) = max over children c of  max(bitlen(|c|), D(c) if c < 1024 else 0)
    G(p) = max over children c of  D(c) if c < 1024 else 0

Markers
~~~~~~~

Each coefficient has a 4-bit marker, cleared before plane 13 of each tile.

=====  =====  ===============================================================
bit    name   set when
=====  =====  ===============================================================
0      SIG    the coefficient has been coded significant
1      DS     the descendant set of this address has been coded significant
2      GS     the grand-descendant set of this address has been coded significant
3      --     reserved, always written 0
=====  =====  ===============================================================

Plane pass
~~~~~~~~~~

The coder codes planes *n* = 13 down to 0. In each plane it takes the groups
*g* = 0 to 1023 in order. Group *g* is *active* when ``g < 16`` (the LL3
band) or ``DS(g)`` is set. An inactive group emits nothing and changes
nothing. In an active group the coder takes the four addresses
``a = 4g + k``, k = 0 to 3, in order, and for each one:

1. Coefficient bit. If ``SIG(a)`` is set, it emits the refinement bit, bit
   *n* of the magnitude. Otherwise it emits the significance bit, bit *n* of
   the magnitude, and if that bit is 1 it also emits the sign and sets
   ``SIG(a)``.
2. Descendant test. The address is *tested* when ``16 <= a < 64``, or when
   ``64 <= a < 1024`` and ``GS(g)`` is set. If it is tested and ``DS(a)`` is
   clear, the coder emits ``D(a) > n`` and sets ``DS(a)`` if that bit is 1.
3. Grand-descendant test. If the address is tested, ``a < 256``, ``DS(a)``
   is now set and ``GS(a)`` is clear, the coder emits ``G(a) > n`` and sets
   ``GS(a)`` if that bit is 1.

Every flag used is the value at that moment, including the changes made
earlier in the same plane. ``DS(g)`` and ``GS(g)`` belong to address *g*, in
group ``g / 4``, which is always coded earlier in the same plane. Once a set
is significant it stays so, and its members are coded individually from then
on, which is how a whole insignificant tree is skipped with one bit.

A tile's bits are packed most significant bit first into bytes, and the
bytes into beats with byte *i* of the tile in lane ``i mod 4``
(``bs_tdata[8(i mod 4)+7 : 8(i mod 4)]``) of beat ``i / 4``. The last byte is
padded with zeros. A tile's stream is ``ceil(bits / 8)`` bytes long, or the
byte budget if that is smaller and not zero. A cut tile ends on exactly the
budget's last byte, which is the same byte as in the uncut stream. The last
beat of a tile carries ``bs_tlast``, and ``bs_tkeep`` marks its bytes, from
lane 0 up. Every other beat has all four bytes.

A decoder follows the same steps, reading each bit where the coder wrote it.
The model's decoder restores every tile exactly from a full stream, and an
approximation from a cut one.

Units
-----

=================  ===========================================================
module             function
=================  ===========================================================
``lzc_loader``     input skid buffer, level shift, sign-magnitude, masked
                   writes of four pixels a beat to the loading bank at their
                   tree addresses, tile framing check
``lzc_lifting``    three levels of 5/3 lifting in place, columns then rows,
                   ``LANES`` samples a cycle
``lzc_dmax``       one pass over a lifted bank from group 1023 down to 16,
                   writing ``D`` and ``G`` of every parent to the maxima
                   memory, with the marker clear alongside
``lzc_coder``      the plane pass, ``LANES`` coefficients a cycle, with the
                   marker read-modify-write and the one-cycle group decision
``lzc_packer``     bit packing into 32-bit beats, byte budget, output skid
                   buffer, coder stop
``lzc_sequencer``  the state of each bank (free, loading, loaded, lifting,
                   ready, maxima, coding), each unit's turn of the banks,
                   and the start and done handshakes of the units
``lzc_bank``       one per bank: address, data and mask registers, tie-offs
                   and read-data registers of its two SRAMs
``lzc_control``    AHB-Lite slave on ``hclk`` with the registers
``lzc_crossing``   run, budget and core reset state between the clocks, and
                   the tile and framing events back
wrappers           ``lzc_sram_512x64``, ``lzc_sram_256x64``,
                   ``lzc_sram_256x32``, ``lzc_clock_gate``, ``lzc_sync`` and
                   ``lzc_reset_sync``, the only modules that name kit cells
                   or macros
=================  ===========================================================

The lane count ``LANES`` is a parameter of ``aracari_lzc`` and takes 2 or 4.
Only 4 sustains the imager's rate (see the throughput section), and it is the
value built.
Lifting, the maxima pass and coding handle ``LANES`` coefficients a cycle.

Memories
--------

======================  ========================================  ==========================================
memory                  macros                                    contents
======================  ========================================  ==========================================
bank 0, bank 1          two ``RM_IHPSG13_1P_512x64_c2_bm_bist``   1,024 words, word *g* is group *g*
                        each
markers                 ``RM_IHPSG13_1P_256x64_c2_bm_bist``       word *k* holds the markers of addresses
                                                                  ``16k`` to ``16k+15``, address ``16k+j``
                                                                  in bits ``4j+3:4j``
descendant maxima       ``RM_IHPSG13_1P_256x32_c2_bm_bist``       word *k* holds parents ``4k`` to ``4k+3``,
                                                                  parent ``4k+j`` with ``D`` in bits
                                                                  ``8j+3:8j`` and ``G`` in ``8j+7:8j+4``
======================  ========================================  ==========================================

Maxima words 0 to 3 are never written or read. A bank's two macros each hold
512 of its words. Every SRAM has ``A_DLY`` tied to 1 and its BIST pins tied
off.

Tile pipeline and throughput
----------------------------

Each bank steps through its own states: free, loading, loaded, lifting,
ready, maxima and coding. The loader, the lifting engine and the coding side
each take the two banks in turn, so one bank can load while the other is
lifted or coded. A loaded bank waits until the lifting engine is free, and a
lifted bank waits as ready until the coding side is free, which then runs the
maxima pass and the marker clear, followed by 14 plane passes, while the
packer sends the bits. The bank is free again once the tile's last beat has
been taken and the coder has stopped. Tiles leave in the order in which they
arrived.

The coder visits every group of every plane at a fixed cadence of one group
in ``4 / LANES`` cycles, whatever the data. Skipped groups cost their cycle
but emit nothing, so the interval between tiles does not depend on the image.
A tile cut at its budget stops the coder at the cut, and its bank is free
once its last beat is taken, so tiles cut to a few bytes follow each other
at the lifting engine's pace.

=======================================  ==========  ==========
step, cycles a tile                      4 lanes     2 lanes
=======================================  ==========  ==========
maxima pass, marker clear alongside      1,100       2,100
14 planes of 1,024 groups                14,336      28,672
plane changes and tile handover          288         288
coding side, budget                      15,724      31,060
limit, 65,536 / ``LANES``                16,384      32,768
loading and lifting, the other bank      12,000      24,000
=======================================  ==========  ==========

The RTL runs the planes back to back with no cycle lost at a plane change.
The bench's ``workload`` run measures 15,428 cycles between tiles at 4
lanes, so loading and lifting stay hidden behind coding.

The imager sends 14 Mpixel/s, a beat every 32.86 ``clk`` cycles, so a tile
arrives over 33,646 cycles. A bank is then lifted and coded while the other
bank loads the next tile, which must also fit in 33,646 cycles. At 4 lanes
lifting takes 5,659 cycles and coding 15,428, about 21,100 together, and
because the loader can fill one bank while the other is lifted, the hub
never waits for a bank. At 2 lanes they take 7,677 and about 30,700, or
38,400, so every second tile the hub waits about 4,700 cycles for a free
bank. The tile interval still keeps up, but only with a queue of about 150
beats in the hub. ``LANES`` is therefore 4. The bench's ``sustained`` run
offers beats evenly at 14 Mpixel/s and measures the hub's queue: 1 beat at
4 lanes, and 144 beats in a run built with 2 lanes.

At 4 lanes the coder emits at most 16 bits a cycle, and the packer sends up
to 32, so the coder waits only while ``bs_tready`` is low.

Bank interleave and lifting schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word *w* of a bank lies in macro ``^w``, the parity of its ten address bits,
at address ``w[9:1]``. Two words whose addresses differ in one bit are then
always in different macros, so a read and a write of neighbouring words can
go in the same cycle.

A sample of band level *L* (1 if its row or column is odd, 2 if both are even
and one of them halved is odd, 3 otherwise) shares its word with the samples
2^L away in row and column. A line of *N* samples of the current band
therefore lies in *N*/2 words, two samples in each: *N*/4 D words hold its
odd positions ``4k+1`` and ``4k+3``, and *N*/4 S words hold two even
positions. The lifting engine reads a line as S0, S1, S2, D0, S3, D1 and so
on, so that each D word finds ``x[4k]``, ``x[4k+2]`` and ``x[4k+4]`` in a
buffer of eight S words. It writes the two high-pass samples of the D word,
and then, one a cycle, the S words that they complete, masked to the line's
lanes. At 4 lanes the lines ``u`` and ``u+2`` of the odd rows and columns
(every line at level 3) share all their words and go through two datapaths
at once. A read waits while the write of its cycle needs the same macro, and
an S word behind a waiting D word can then go first.

A tile then takes 3,968 word reads and as many masked writes at 4 lanes,
and 5,376 of each at 2, which the engine does in 5,659 and 7,677 cycles
whatever the data. The loader writes two words for a beat of an odd row
and three for a beat of an even row, since ``(r, c)`` and ``(r, c ^ 2)``
share a word when ``r`` or ``c`` is odd: 2,560 writes a tile, done in 2,561
cycles. Loading and lifting one bank therefore take 8,220 cycles at 4 lanes
and 10,238 at 2. Even with no read and write ever in the same cycle, they
would take at most 2,560 + 7,936 = 10,496 cycles at 4 lanes and
2,560 + 10,752 = 13,312 at 2, inside the budgets of 12,000 and 24,000.

Because lifting is hidden behind coding, the bench times it on the first
tile of a run, which finds the lifting engine and the coding side free. The
first bitstream beat of that tile must come at most 5,659 + 1,100 + 40 =
6,799 cycles after its last pixel beat is taken at 4 lanes, and
7,677 + 2,100 + 40 = 9,817 at 2. The 40 cycles cover the loader's last
writes, the hand-overs between the units and the first beat's 33 bits. Plane
13 gives these within seven groups, because each LL3 group emits at least
four bits and the groups from 4 on, whose addresses 16 to 63 are tested,
at least eight. Run mutants-4 measured 6,760 cycles at 4 lanes.

Marker port schedule
~~~~~~~~~~~~~~~~~~~~

The marker memory has one port and serves two streams: the word of the
groups being coded (read once before its first group, updated group by group,
written once after its last group) and the words of their parents, read
ahead. A marker word spans four groups, so at 4 lanes it is current for four
cycles, and a parent word serves 16 groups. In 16 cycles the port therefore
serves four reads, four writes and one parent read, nine accesses, in fixed
slots that never meet. Each group's update starts from the value left by the
one before, forwarded while its write is in flight, and is complete within
five cycles. The parent word of group *g* is word ``g / 16``. For ``g >= 16``
its last group, ``4 (g / 16) + 3``, comes at least nine groups before *g*,
and groups below 16 need no parent flags. The read-ahead is placed in the
schedule after that write, or takes the word from the write in flight.

Maxima pass schedule
~~~~~~~~~~~~~~~~~~~~

The pass walks groups 1023 down to 16. Group *g* gives ``D(g)`` and
``G(g)`` from the four magnitudes of bank word *g* and, for ``g < 256``, the
maxima word *g* of its children, read back. The results of four groups fill
maxima word ``g / 4``, written once. Below group 256 that is five accesses in
four groups, so the pass loses one cycle in four there (60 cycles, from
group 255 down to 16). The
marker clear writes the 256 marker words in the same time.

Timing structures
-----------------

* Each SRAM's ``A_DOUT`` goes straight into a register in its channel. The
  512 x 64 macros give read data 6.42 ns after the clock at the slow corner,
  6.8 ns with the 5% derate. With the uncertainty, the register's setup and
  the derate on the clock paths, the read path needs 0.31 ns more than the
  7.142 ns period. The macro is therefore clocked ahead of its read
  registers, by a lead that the clock tree section derives (at least
  0.32 ns, aimed at 0.82 ns).
* SRAM inputs need up to 1.1 ns of hold at the slow corner (``A_DIN``,
  ``A_BM``) and 0.85 ns (``A_ADDR``), about 0.45 ns at the fast one. The same
  lead, about 0.6 ns over the input registers, covers most of it. The rest
  is repaired with delay cells at both corners, and the channels have room
  for up to 1,500 of them.
* Each bank port's request select has its own registered copy of the load,
  lift and code turns (``load_select``, ``lift_select`` and
  ``code_select`` of the sequencer), so that the select in front of each
  bank has a driver beside it and not one register 600 um away. The copies
  take the same value as the turns at the same edge, so no cycle is added.
* The lifting engine decodes the buffer entries of its stage 1 with the
  read tag, one cycle ahead, into one-hot selects (``pick2`` and
  ``pick4``), which the entry muxes take straight from registers. The entry
  read and the sums then start at the register outputs, with no decode in
  front, and no cycle is added.
* The coder's group decision is a one-cycle loop whose inputs are registers
  only: the current group, the plane, the prefetched parent flags and the
  prefetched maxima. No SRAM output, operand isolation or clock-gate enable
  sits inside it.
* Clock-gate enables come from registers computed a cycle ahead, because a
  gate's clock pin arrives earlier than its registers' clock. The AHB-Lite
  response gate is the one exception, described under power and clock
  gating.
* Paths that cross the macro column or run over about 600 um get a register
  at each end.

Clocks, resets and crossings
----------------------------

=============  ============  =====================================================
port           period        use
=============  ============  =====================================================
``clk``        7.142 ns      core: every datapath and SRAM
``hclk``       20 ns         fabric: AHB-Lite slave, asynchronous to ``clk``
``rst_n``      --            core reset, sampled on ``clk`` by a two-flop
                             synchronizer, so that it asserts and releases on
                             ``clk`` edges
``hresetn``    --            fabric reset, asserted asynchronously and released
                             synchronously to ``hclk`` as AHB-Lite defines it,
                             so it is timed against ``hclk``
=============  ============  =====================================================

A core reset alone clears every core register, empties both banks and stops
the coder. ``lzc_reset_sync`` orders it in ``clk`` cycles: the stream ports
close first, the logic behind them is reset one edge later, and the reset
state reaches the crossing one edge after that. On release the order is
reversed. Because every step is a register on ``clk``, a port handshake never
changes between edges, and a beat is never taken at an edge at which the
logic behind the port is in reset. The interface specification gives the
edges. A tile cut by the reset is not finished: ``bs_tvalid`` falls without
``bs_tlast``, and the hub discards the partial tile.

The sequence needs ``clk`` running while ``rst_n`` is low. The reset port is
sampled as data, so a pulse shorter than two ``clk`` cycles may be missed.

In scan mode (``scan_mode`` high) the synchronizers are bypassed and each
reset port clears its registers directly, with no order. The stream port
registers are then cleared only on the ``clk`` edges that follow, so the
core clock must run through the reset and after it. From release 1.3 the
root gate is held open throughout scan mode, and a core reset pulse that
covers no ``clk`` edge leaves the bitstream port as a free-running clock
would. In release 1.2 such a pulse, while a beat waited with ``bs_tready``
low, left that beat on the port after the hub took it (see the root gate).

A fabric reset alone clears the registers of the control unit. The core goes
on with the tiles that it holds, but takes no new tile until software sets
``RUN`` again, because the crossing's copy of ``RUN`` is cleared.

The release of ``hresetn`` is timed as an AHB-Lite input, with a minimum
input delay of 0 ns that counts from the mean ``hclk`` arrival over every
``hclk`` register at each corner. The AHB-Lite port registers alone would
move that mean by less than 2 ps. A fabric that releases ``hresetn`` from a
register on ``hclk`` adds at least that register's clock-to-output delay,
about 0.1 ns at the fast corner, so the 0 ns bound is conservative. The
removal margin at the fast corner is set by the reset's buffer tree, which
the timing repair of the placement and tree stages builds and which no step
aims at. In release 1.1 that repair rebuilt the branch to
``u_crossing.tile_event`` with two strong buffers where release 1.0 had six
cells, and the branch's delay fell from 0.585 to 0.135 ns. Sign-off's
removal slack there fell from 0.643 to 0.145 ns. The mean ``hclk`` arrival
and the clock terms moved by 19 ps only. The margin therefore moves from
layout to layout, and sign-off judges it at every release.

Each domain's reset reaches the other domain only as data, through a
two-flop synchronizer that the receiving domain's own reset does not clear,
so a reset never clears a register of the other, running domain between its
edges. A fabric reset clears the core's copy of the budget on a ``clk`` edge,
and the budget is taken from a fabric register that no reset clears, so the
core never samples a budget while it changes. In the functional mode the
tile-done and framing toggles in the core are cleared only while both
domains are in reset. A reset of one domain alone therefore leaves them as
they are, so it neither creates an event nor loses one already sent. After
a fabric reset, the fabric raises no event until it has seen both sides out
of reset for several ``hclk`` cycles, and until then its copy of each toggle
follows the toggle. Events that happen while the fabric is in reset are
lost, which the interface specification states. The arming delay of seven ``hclk`` cycles covers a
toggle cleared in the overlap of both resets, with the margin given below.

The toggles are cleared through their asynchronous reset, from the register
``u_crossing.toggle_hold_n`` on ``clk``, or from ``rst_n`` in scan mode. In
scan mode a core reset therefore clears a toggle that is 1, which the fabric
takes as an event, so it can set ``TILE_DONE`` or ``FRAMING`` and count a
tile. Sign-off times the release of that clear in the functional mode, as
recovery and removal checks at the toggles' ``RESET_B`` pins from that
register, so no constraint is added for it. Release 1.5's sign-off reports
give recovery at +6.04 ns (slow corner) and removal at +0.217 ns (fast
corner) on the standard product, and +6.06 and +0.212 ns on the compact
derivative. In the shift mode ``rst_n`` is held at 1 and the clear does not
switch, and in scan capture it comes from the ``rst_n`` port, as every
other reset does.

Crossing signals:

=====================  ==========  ==========================================
signal                 direction   scheme
=====================  ==========  ==========================================
run                    to core     level, two-flop synchronizer
budget                 to core     16-bit value held in an unreset register,
                                   qualified by a request toggle through a
                                   synchronizer and acknowledged by a toggle
                                   back
core reset state       to fabric   level from a ``clk`` register, two-flop
                                   synchronizer without reset
fabric reset state     to core     level from an ``hclk`` register held low
                                   for two cycles, two-flop synchronizer
                                   without reset
busy                   to fabric   level, two-flop synchronizer
tile done              to fabric   toggle, synchronizer, edge detect
framing error          to fabric   toggle, synchronizer, edge detect
=====================  ==========  ==========================================

Every path between the clocks is bounded at 7.142 ns, one ``clk`` period,
from the launching register to the synchronizer's first stage, with setup
included and clock latency left out. The first stage takes a change at the
first or second receiving edge after it, the second when the change falls in
the setup window of the first, and always by the first edge that comes at
least 7.142 ns after the change. The synchronizer's output follows one edge
later. Worked with that uncertainty at 7.142 ns and 20 ns, the rules that
depend on the two periods are:

==========================  ==============================================  ==============================
rule                        condition                                       at 7.142 ns and 20 ns
==========================  ==============================================  ==============================
path bound                  at most one ``clk`` period, so that the core    7.142 ns
                            takes a fabric change by the second ``clk``
                            edge after it
framing hold-off            a framing error toggles at once, and the        71.4 ns a level, 64.3 ns after
                            errors of the next 10 ``clk`` cycles give one   the bound
                            toggle at their end, so every level lasts over
                            three ``hclk`` cycles (60 ns), even when
                            shortened by the bound
tile-done toggle            every level over three ``hclk`` cycles, with    tiles end over 1,000 ``clk``
                            no hold-off                                     cycles (7.1 us) apart
fabric reset state          held low for two ``hclk`` cycles, longer than   at least 40 ns, against 14.3 ns
                            one ``clk`` period and the bound
budget value                taken three ``clk`` edges after its request     taken at least 21.4 ns after
                            reaches the first stage, once the held value    it is sent, against 7.142 ns
                            has settled within the bound
held ``BUDGET`` write       at most six wait states, with the request and   42.9 ns, so the acknowledge is
                            the acknowledge (two bounds and four ``clk``    taken by the third ``hclk``
                            periods) within six ``hclk`` periods, and a     edge and the write waits at
                            core reset that hides the acknowledge seen      most five cycles, or six
                            within four more ``hclk`` edges                 across a core reset (interface
                                                                            specification, "Wait bound")
event arming                events armed seven ``hclk`` cycles after        28.6 ns of 40 ns
                            ``hresetn`` rises, and the last toggle clear
                            of overlapping resets, within two bounds and
                            two ``clk`` periods after ``hclk`` edge 2,
                            taken by edge 4 and in the seen copy by edge 6
``STATUS.CORE_RESET`` fall  on the third or fourth ``hclk`` edge after      ``rst_n`` low for at least 13
                            edge 7 of the release, if the fabric's view of  ``clk`` cycles, otherwise by
                            the reset is back in the core by ``clk`` edge   the eighth ``hclk`` edge
                            5 of the release, two bounds, two ``clk`` and
                            three ``hclk`` periods (88.6 ns) after the
                            reset reaches the crossing
==========================  ==============================================  ==============================

The framing hold-off was 8 ``clk`` cycles at 115 MHz (69.6 ns), which would
give only 57.1 ns at 140 MHz.

Power and clock gating
----------------------

The core clock passes two levels of ``lzc_clock_gate`` (``sg13g2_slgcp_1``,
its test enable from ``scan_en``, and at the root gate in release 1.3 from
``scan_en | scan_mode``). The root gate ``u_core_gate`` stops the core's
whole tree while the core is idle. Placement puts it beside the ``clk``
pin, and the clock tree stage moves it to the centre of its fan-out, at
(449.8, 850.5) um, so the tree ahead of it runs up the logic strip. Behind it, gates per unit and per pipeline stage stop each unit
between its own tiles, while the other units work. The fabric clock runs
whenever the fabric does, so its registers sit behind gates of their own,
which pass an edge only for a transfer or an event. Operand isolation holds
the inputs of the lifting adders and the maxima comparators steady while
they are idle, outside the coder's one-cycle loop.

Root gate
~~~~~~~~~

The root gate's enable is the OR of four terms, each made of registers:

=================  ==========================================  ================================================
term               registers                                   high while
=================  ==========================================  ================================================
port clear         ``u_core_reset_sync.port_open``             a core reset clears the stream ports
loader active      ``u_loader``: ``ready_q``, ``count``,       a beat is due, held or being written, or the
                   ``bank_wr_en``, ``hold``, ``done_q``,       tile end or a framing error is being reported
                   ``error_q``
sequencer active   ``u_sequencer``: ``busy``, ``wake``         a bank holds a tile, and for one cycle after
                                                               every change of the bank states
beat waiting       ``u_packer``: the ``bs_tvalid`` register    a beat waits at the bitstream port
=================  ==========================================  ================================================

Every register behind the root gate changes only in a cycle in which one
of these terms is high. The loader's registers follow its own term. The
sequencer's bank states change on the loader's first write and its tile
end, which the loader term covers, and on the done pulses of the lifting
engine, the maxima pass, the coder and the packer. These units start only
on a start pulse of the sequencer, which comes while a bank holds a tile,
and each finishes before the sequencer frees its bank. The coder and the
maxima pass clear their pipelines on the edge after their done pulse, and
the packer drops ``tile_sent`` on the edge after the last beat. The
sequencer's ``wake`` term holds the clock for exactly that edge. The budget
and RUN reach the core through registers on the free clock, so software can
write them at any time.

In the functional mode the reset sequencer clears the stream port
registers on an edge before it resets the logic behind them, so the
sequencer holds a tile whenever a beat waits at the bitstream port. In scan
mode the reset ports act directly, and a core reset pulse shorter than a
``clk`` cycle resets the sequencer and the packer's tile state but clears
no port register. A beat can then wait at the bitstream port with the
sequencer idle. If the root gate then stopped, the beat would stay on the
port after the hub takes it, where a free-running clock drops
``bs_tvalid``. Release 1.2 had this fault, in scan mode alone.

The root gate's test enable is therefore ``scan_en | scan_mode``, so the
core clock runs throughout scan mode and the port registers behave as with
a free-running clock: the hub takes the waiting beat, at most the beat
staged behind it follows, and ``bs_tvalid`` falls. The term is on the test
enable and not on the enable, because the test enable is held constant in
both timed modes (0 in ``func``, 1 in ``shift``), so no timed path gains a
cell. Release 1.3 made this change in metal alone on release 1.2's layout,
and from release 1.4 it is in the RTL. A beat can also outlast the scan
spell, when scan mode ends before the hub takes it, and the test enable
then no longer holds the clock. The beat-waiting term holds it until the
beat leaves, as a free-running clock would. In the functional mode that
term adds nothing, because the sequencer holds a tile whenever a beat
waits.

A wake-up costs no cycle. Between tiles ``pix_tready`` waits for
``pix_tvalid`` while the loader holds a bank grant. Its register,
``ready_q``, runs on the free clock. It rises at edge n, and the loader term
rises with it, so the root gate's latch is open in the low phase before edge
n + 1, at which the first beat is taken. That is the same edge as with a
free-running clock, and the same one-cycle wait for ``pix_tvalid`` that
release 1.1 already had. Neither the sustained-rate run nor the first-tile
latency bound of the testbench changed.

The enable is timed at the root gate's clock pin, which the clock reaches
about 1.5 ns before the registers that drive the enable. Its paths are
short against the 7.142 ns period, and sign-off reads them in the gating
checks. In scan shift ``scan_en`` opens the root gate and every gate behind
it. ``scan_mode`` also holds the root gate open, in shift and in capture,
while the unit gates behind it still follow their enables in capture.

Placement puts the root gate at the centre of the clock pins behind it
(3,455 of them, at (301.0, 929.9) um after a step west clear of the macro
column's keep-out) and fixes it there before the spare cells are placed.
The tree builder would otherwise move it to about that place after the
spares stand, as it did in release 1.2, and the tree stage stops if the
gate has moved.

Free-running registers
~~~~~~~~~~~~~~~~~~~~~~

Of 3,608 flops, 3,555 (98.5%) sit behind a gate. These 53 run on a free
clock:

================================================  =====  =====  ==============================================
registers                                         clock  count  reason
================================================  =====  =====  ==============================================
``u_core_reset_sync``: ``sampled``, ``held``,      clk    7      reset synchronizer, which must see the reset
``port_open``                                                    assert while the core clock is stopped
``u_loader.ready_q``                              clk    1      ``pix_tready``, which wakes the core
``u_sequencer.load_enable``                       clk    1      bank grant, which follows RUN at any time
``u_crossing``: synchronizers of RUN, the budget  clk    8      two-flop synchronizers
request, the fabric's reset state and its echo
``u_crossing``: ``request_seen``,                 clk    2      edge detector of the budget request, which
``budget_take``                                                  must see a request while the core is idle
``u_crossing``: ``reset_seen``,                   clk    4      reset state of the crossing, sampled every
``core_announce``, ``toggle_hold_n``,                            cycle
``run_armed``
``u_crossing``: synchronizers of the core's       hclk   10     two-flop synchronizers
reset state, busy, the acknowledge and the two
event toggles
``u_crossing``: ``fabric_starting``,              hclk   8      reset state and event arming of the fabric
``fabric_alive``, ``core_up_q``,                                 side, sampled every cycle
``arm_delay``, ``events_armed``
``u_crossing``: ``event_seen``, ``tile_event``,   hclk   4      edge detectors of the event toggles
``framing_event``
``u_crossing.run_hold``                           hclk   1      source register of the RUN synchronizer
``u_control``: ``core_reset_q``,                  hclk   5      samples of the core's reset state and the
``core_reset_seen``, ``core_reset_prev``,                        budget resend, taken every cycle
``core_reset_event``, ``resend``
``u_control``: ``ctrl_run``, ``irq``              hclk   2      RUN and the interrupt output, recomputed every
                                                                 cycle from the reset state and the events
================================================  =====  =====  ==============================================

Three gates on the free clocks were added in release 1.2, each exactly
equivalent to the registers it replaced. ``u_crossing.u_event_gate`` on
``clk`` passes an edge to the tile and framing toggles while an event is due
or the framing hold-off counts, because the hold-off can outlast the core
clock. ``budget_request`` moved behind the existing budget hold gate on
``hclk``. ``u_control.u_response_gate`` on ``hclk`` clocks the AHB-Lite
response registers for a transfer and until each is back at its idle value,
with a new flag, ``data_held``, for read data on ``ahb_hrdata``. Its enable
contains the address-phase decode from the ports, which is an exception to
the rule that gate enables come from registers. The slave must answer in the
data phase, and the decode has more than 9 ns of the 20 ns period.

Clock gate proofs
~~~~~~~~~~~~~~~~~

The root gate and the AHB-Lite response gate are proved with SymbiYosys by
``make proofs``, which is not part of ``make test``. Each model is made from
the RTL when the target runs, each solver runs on one core, and three runs
go side by side. Every run prints its result, the result expected and its
wall time, and the target fails unless every run gives the result expected.
A time-out, an error or an undecided induction never counts as a pass or as
an expected failure.

For the root gate, the RTL is read with the gate's enable tied high, so that
``core_clk`` follows ``clk``, and with the gate's enable and test enable
brought out as ports. An edge of ``clk`` counts as stopped when the gate's
effective enable (enable or test enable) was low in the low phase before it,
and the core is in reset neither at that edge nor in the step before it. At
every stopped edge, none of the 383 registers (3,522 bits) clocked from
``core_clk`` or from a gate behind it may change, and no macro may see
``A_CLK`` rise while ``A_MEN`` is high. Because the property reads the
effective enable, it means the same on the RTL of release 1.2, whose test
enable is ``scan_en`` alone, and on the RTL, whose test enable is ``scan_en |
scan_mode``. 48
helper invariants on the bank states, the start and done handshakes, the
lifting engine, the maxima pass, the coder, the packer and the loader are
checked with the property in the functional mode.

===================  ================================================================
item                 assumption in the root gate model
===================  ================================================================
clocks               ``clk`` toggles at every step, ``hclk`` is free
inputs               free at every step, with ``scan_en`` held at 0
``scan_mode``        0, or either value held for the whole run
resets               ``rst_n`` and ``hresetn`` free, no check at an edge in or just
                     after a core reset
macros               boxes whose read data is free at every step, and an edge with
                     ``A_MEN`` low does nothing
clock gate cell      a latch on enable or test enable, open while its clock is low,
                     ANDed with the clock
start state          every register at 0 in the base case
===================  ================================================================

For the response gate, ``lzc_control`` is compared with a copy of itself
whose response gate enable is tied high. Both copies share every input and
start in the fabric reset. ``scan_en`` is 0, ``hclk`` and every other input
are free at every step, and the gate cells use the same latch model. After
the reset the outputs and every register on ``hclk`` must be equal in both
copies, and ``ahb_hrdata`` must be 0 unless ``data_held`` is set.

==========================  ============  ============  ============================  ========
run                         RTL           scan_mode     engine                        expected
==========================  ============  ============  ============================  ========
``root_functional``         RTL           0             k-induction, depth 8, Yices   pass
``root_no_port_clear``      RTL without   0             k-induction, depth 8, Yices   fail
                            port clear
``root_scan``               RTL           held, free    k-induction, depth 8, Yices   pass
``root_scan_release_1_2``   release 1.2   held, free    bounded, 16 steps, Yices      fail
``response``                RTL           --            PDR (ABC)                     pass
``response_no_data_held``   RTL           --            PDR (ABC)                     fail
==========================  ============  ============  ============================  ========

Release 1.2's RTL is taken from its commit (e183a11) when the target runs,
with the helper invariants of release 1.3's commit, which name only its
registers.

The scan-mode fault needs a tile in the coder, thousands of cycles after
reset, which a bounded run from reset cannot reach.
``root_scan_release_1_2`` therefore starts from any state in which every check, the helper invariants included,
held for the 8 steps of the induction. In the functional mode such a run
cannot fail, because ``root_functional`` covers it. In scan mode it fails at
step 11. A core reset pulse just after a ``clk`` edge clears the sequencer
and the packer's tile state while a beat waits at the bitstream port and
another in the skid buffer. The root enable falls, the hub raises
``bs_tready``, and the skid register would move at the stopped edge. The
target accepts only a counterexample that breaks a check on the packer's
port or skid registers. The same check passes on the RTL.

In scan mode a short core reset leaves the port registers set, which breaks
helper invariants without breaking the property, so the invariants are
checked in the functional mode only. On the RTL the root gate never stops
in scan mode, so ``root_scan`` proves the functional mode and finds the
property met trivially in scan mode. ``root_no_port_clear`` takes the port
clear out of the root enable: a core reset with the core idle then clears
the port registers at an edge that the gate stops, and the proof must fail.
``response_no_data_held`` is the response proof with ``data_held`` taken out
of the enable, and it must fail (at step 5). The run record of release 1.4
gives the wall time of each run.

Clock tree
~~~~~~~~~~

The tree builder is given both families of cells, the five buffers and the
five inverters from drive 1 to 16, with clusters of 8 sinks (the library's
fan-out limit) and 378 um (100 rows) between buffers. Release 1.0 had a
tree of buffers alone and release 1.1 one of mostly inverters, with the same
settings. The builder chooses between its buffer families alone and both
families for the whole design, from the placement. The 21 spare flops of
release 1.1, on gated clock nets, changed the placement enough to flip that
choice. With only the spare flop taken out of the spare mix, or with the
release 1.0 netlist at placement seeds 2 and 3, the choice flipped again.
The buffers-only tree of release 1.0 drew a third more clock power. Naming
both families makes the choice the design's and not the placement's.

The buffer distance was 151.2 um, which the builder did not keep: it
reported cells up to 356 um apart. At 378 um the tree keeps the distance
and is shallower. On the release 1.2 placement, at the clock-tree stage:

============================  =============  =============  ===========  ===========
tree                          clk slow (ns)  clk fast (ns)  clock power  setup slack
============================  =============  =============  ===========  ===========
151.2 um, builder's choice    2.33 to 2.93   0.97 to 1.29   2.68 mW      0.31 ns
151.2 um, buffers only        2.80 to 3.59   1.18 to 1.60   3.53 mW      -0.01 ns
378 um, both families         1.78 to 2.11   0.76 to 0.96   2.15 mW      0.90 ns
453.6 um, both families       1.67 to 2.13   0.70 to 0.96   2.06 mW      0.80 ns
378 um, clusters of 6         1.75 to 2.08   0.74 to 1.03   2.19 mW      0.76 ns
============================  =============  =============  ===========  ===========

Clock arrival is given from the first to the last register, and the clock
power at the typical corner with the timer's default activity, on the
stage's placed wires. 378 um with clusters of 8 gives the smallest spread at
both corners and the best setup, within 4% of the lowest clock power.

SRAM clock leads
~~~~~~~~~~~~~~~~

Each macro is clocked ahead of the registers around it. Its lead is the mean
clock arrival of a group of registers less the arrival at its ``A_CLK``, at
the slow corner. The read lead counts from the registers that take
``A_DOUT``, and the input lead from the registers that drive its inputs. The
read lead must be large enough for the read path, and the input lead small
enough for the input paths and the bank gates' enables.

For a read path to meet setup at the core period T, the read lead must be
at least

  1.05 t_access + t_wire + t_setup + t_uncertainty + t_ocv - T

where t_access is the macro's clock-to-output delay at its real ``A_CLK``
slew and ``A_DOUT`` load, and t_ocv is the 5% derate on both clock paths
less the common path's reconvergence credit. The worst read path of the
layout before the tree changes, at 7.142 ns, gives these figures with
sign-off's parasitics:

=====================  ===================  ==========================================
term                   512 x 64 (bank 1)    reading
=====================  ===================  ==========================================
t_access               6.49 ns              ``A_CLK`` slew 0.146 ns, ``A_DOUT`` load 11 fF
1.05 t_access          6.814 ns
t_wire                 0.001 ns             register beside the macro's pin
t_setup                0.324 ns             ``sg13g2_sdfrbpq_1``, rising data
t_uncertainty          0.261 ns
t_ocv                  0.053 ns             0.066 + 0.090 derate, less 0.103 credit
least read lead        0.311 ns
=====================  ===================  ==========================================

The 256 x 64 and 256 x 32 macros are 1.3 ns faster. Their read paths met
setup with 1.14 and 1.01 ns to spare at leads of 0.57 and 0.38 ns, so they
would meet it with a lead below zero. They must still be clocked no later
than their registers, because the input hold of up to 1.1 ns at the slow
corner rests on the lead.

An input path loses what the lead gains, so the input lead can grow until
the input path or the bank gate's enable runs out of slack. On the same
layout the input paths had 4.28 to 5.11 ns to spare and the bank gates'
enables 5.04 to 5.49 ns, at input leads of 0.30 to 0.71 ns. The smallest
sum, 4.78 ns at bank 1's second macro, bounds every input lead.

==========  =================  ========================  ===============  ====================
macro       least read lead    read path at least lead   most input lead  input path at most
==========  =================  ========================  ===============  ====================
512 x 64    0.32 ns            0.311 ns gives 0 slack    4.0 ns           4.78 ns gives 0 slack
256 x 64    0.0 ns             -0.58 ns gives 0 slack    4.0 ns           5.82 ns gives 0 slack
256 x 32    0.0 ns             -0.63 ns gives 0 slack    4.0 ns           5.07 ns gives 0 slack
==========  =================  ========================  ===============  ====================

The tree stage aims each read lead 0.5 ns above its least, the routed setup
margin of the repair plan. It hangs each ``A_CLK`` on the tree net nearest
the wanted time within 250 um, as before. The nets near the macro column are
as late as 1.1 ns, so that alone gives leads of only 0.35 to 0.65 ns. The
rest comes from ``sg13g2_buf_2`` cells, added one at a time ahead of the
clock gate of the macro's read registers (``u_gate_data0`` and
``u_gate_data1`` in each bank), until the read lead reaches its aim. The
paths that leave those registers have over 2 ns to spare, so the later clock
costs nothing there. The stage then checks every macro against the table
above and stops if a read lead is under its least or an input lead over its
most.

Repair plan
~~~~~~~~~~~

Synthesis targets the 7.142 ns period. Each later stage repairs setup to a
margin above zero, because the stage's own timer reads some paths better
than sign-off will. The margins come from the layout before the tree changes
(run before-1), in which every endpoint under 0.5 ns at sign-off (268 of
them) was timed at each stage and compared with sign-off's reading:

=================================  =====================  ===================  ======
stage and its wires                worst optimism         mean difference      margin
=================================  =====================  ===================  ======
placement, estimated wires         +0.355 ns (lifting)    -0.450 ns            0.4 ns
after the tree, estimated wires    +0.178 ns (lifting)    -0.029 ns            0.3 ns
global routes                      about 0.27 ns worse    not compared         0.1 ns
                                   than after the tree
routed, the flow's extraction      +0.007 ns              -0.005 ns            0.5 ns
=================================  =====================  ===================  ======

A positive difference means that the stage reads a path better than
sign-off. Placement reads the lifting paths up to 0.355 ns too well, since
their clock skew is not yet known, and the SRAM read paths 0.40 ns too
badly, since it has no lead yet. Its margin of 0.4 ns covers the first. The
tree's margin of 0.3 ns covers its 0.178 ns and the further loss of the
global routes. On the global routes the timer reads every path about
0.27 ns worse than after the tree, and better again once the wires are
extracted, so repair there aims only 0.1 ns above zero and does not spend
cells on a reading that passes. The routed layout's own extraction is within
7 ps of sign-off. There the margin of 0.5 ns only bounds hold repair, which
may add no delay to a path with less setup slack than that.

Hold is repaired to 0.1 ns after the tree and on the global routes, and to
0.15 ns on the routed layout. The routed reading at the fast corner was
5 ps above sign-off's on the layout before the tree changes (0.131 against
0.126 ns) and 25 ps above it on the first layout with them (run grade-1,
0.130 against 0.105 ns, a scan input whose launch and capture clocks part
at the tree's first leaf). A margin of 0.15 ns keeps the floor of 0.1 ns
with 25 ps in hand after the larger of the two. The SRAM inputs get 0.08 ns more hold margin on placed
and global-routed wires, which read their hold better than extraction does.

Power by group
~~~~~~~~~~~~~~

Standard-cell power at the typical corner, from the routed netlist with its
SPEF and the testbench's activity, split by clock domain and group
(``make power``). Each figure is internal plus switching power, in mW,
and leakage has its own row.
Release 1.1 is the routed layout of commit a3dfa5a with the bench
activity of its release run, and release 1.2 that of run release-4.

==========================================  ======  ======  ======  ======  ======  ======
group                                       1.1                     1.2
------------------------------------------  ----------------------  ----------------------
mW                                          full    half    idle    full    half    idle
==========================================  ======  ======  ======  ======  ======  ======
``clk`` tree ahead of every gate            1.394   1.394   1.394   0.136   0.136   0.136
``clk`` gates on the free clock             0.169   0.133   0.093   0.009   0.008   0.005
``clk`` tree from the root gate to the      --      --      --      0.781   0.598   0.000
unit gates
``clk`` unit and stage gates                --      --      --      0.166   0.107   0.000
``clk`` branches behind the unit gates      2.186   1.128   0.000   2.106   1.058   0.000
``clk`` registers behind a gate             7.446   3.807   0.000   7.482   3.833   0.000
``clk`` registers on the free clock         0.172   0.171   0.172   0.120   0.118   0.117
``clk`` combinational logic                 2.061   1.054   0.000   2.026   1.039   0.000
``hclk`` tree ahead of every gate           0.180   0.180   0.180   0.097   0.097   0.097
``hclk`` gates, branches and gated          0.003   0.003   0.003   0.004   0.004   0.004
registers
``hclk`` registers on the free clock        0.152   0.151   0.153   0.065   0.064   0.066
``hclk`` combinational logic                0.000   0.000   0.000   0.000   0.000   0.000
leakage, every cell                         0.005   0.005   0.005   0.005   0.005   0.005
total                                       13.77   8.02    2.00    13.00   7.07    0.43
==========================================  ======  ======  ======  ======  ======  ======

In release 1.1 every ``clk`` gate stood on the free clock, so its row holds
all 53 of them. The trees ahead of the gates run at the constraints' clock
rates in every window, since no gate stops them.

The ``clk`` tree ahead of every gate had 186 cells in 26 levels in release
1.1. Levels 1 to 8 (9 cells) drew 0.068 mW, levels 9 to 17 (70 cells)
0.397 mW and levels 18 to 26 (107 cells) 0.929 mW, in every window. In
release 1.2 it has 20 cells in 15 levels, mostly a chain that brings the
free-running registers to the latency of the gated ones: levels 1 to 5
draw 0.047 mW, 6 to 10 0.015 mW and 11 to 15 0.074 mW. The ``hclk`` tree
went from 48 cells in 17 levels to 25 in 9.

At idle the whole clock network, gates included, drew 1.67 mW of the 2.00
mW in release 1.1 and draws 0.24 mW of 0.43 mW in release 1.2. Every gate is
closed then, so none of that is behind a gate. At full load 95.5% of the
``clk`` network's power lies behind a gate in release 1.2, against 58.3% in
release 1.1.

Release 1.1 left the idle ratio 0.5 points under its limit. The split
placed 1.57 mW of its 2.00 mW idle power in the trees ahead of the gates
and 0.33 mW in the free-running registers, so the root gate stops the tree
at its root, and the registers that had an enable moved behind gates. The
figures of both releases are standard-cell power alone, by the method of
release 1.1, with the same testbench runs and windows.

Scan
----

Every flop is a scan flop. There are eight chains from ``scan_in[i]`` to
``scan_out[i]``, and no chain mixes ``clk`` and ``hclk``, so no lockup latch
is needed. ``scan_mode`` bypasses the reset synchronizer, so that resets come
from the ports during test, and (from release 1.3) holds the root clock gate
open. Flops are swapped after the floorplan, and the
chains are stitched by placement after global placement. No chain ends on a
synchronizer's first stage. The RTL declares the scan ports and ties
``scan_out`` low.

Floorplan
---------

The die is a 3:2 rectangle with the long edge west. All six macros stand in
one column against the east edge, in R0 or MX. Their signal pins, all on one
long edge on Metal2, face a channel, and backs that face each other are 20 um
apart. From south to north:

==========  ==========================================================
region      contents
==========  ==========================================================
south       loader, south-edge pins and the clock entry
bank 0      ``B0_0`` (MX), channel 0 with bank port 0, ``B0_1`` (R0)
coder       markers (MX), coder channel, maxima (R0, at the east edge)
bank 1      ``B1_0`` (MX), channel 1 with bank port 1, ``B1_1`` (R0)
north       control and crossing
==========  ==========================================================

Column height: four 512 x 64 macros (191.34 um), two 256-word macros (118.78
um), two bank channels of 140 um, a coder channel of 120 um and two 20 um back
gaps, 1,443 um in all. A bank channel holds about 200 registers, the BIST
tie-offs and the hold cells of two macros, and the buses that leave through
its west mouth on Metal3 and Metal5. A logic strip about 440 um wide runs the
full height west of the macros. Metal1 to Metal4 are blocked over the macros,
so the column is crossed east-west only on Metal5.

The plan estimated the die at 54% utilization from a size of about 31,000
cells, which was given for the whole block and not a unit. The macros cover
743,000 um2. With 31,000 cells of 18 um2 on average (560,000 um2), cells and
macros need 1.30 mm2, and a core of 1.30 / 0.54 = 2.41 mm2, which is
1,268 x 1,902 um as a 2:3 rectangle. The plan took a 1,280 x 1,920 um die, to
be fixed at RTL freeze from the real cell area. Synthesis gave fewer than
half as many cells, so the outline of the RTL freeze below replaced this
estimate.

Cells by unit
~~~~~~~~~~~~~

Run unit-sizes-1 synthesized commit 62c2419 at ``LANES`` = 4 with the
settings of the layout's netlist, but with every module kept as a block of
its own, so that you can see where the cells are (``make unit-sizes``).
Logic is still optimised across the module borders. Each unit includes its
clock gates, synchronizers and SRAM wrappers, and the cell area leaves out
the six macros.

====================================  =========  ======  ===============  ===================
unit (module)                         registers  cells   cell area (um2)  planned
====================================  =========  ======  ===============  ===================
loader (``lzc_loader``)               207        1,001   17,132
lifting (``lzc_lifting``)             1,663      6,380   125,996
maxima pass (``lzc_dmax``)            199        594     13,360
coder (``lzc_coder``)                 567        1,750   38,704
packer (``lzc_packer``)               187        1,149   17,709
sequencer (``lzc_sequencer``)         17         98      1,591
two bank ports (``lzc_bank``)         578        1,764   38,770           about 200 registers
                                                                          a channel
control (``lzc_control``)             84         316     6,255
crossing (``lzc_crossing``)           77         128     4,304
reset (``lzc_reset_sync``)            7          9       359
marker and maxima wrappers            0          70      546
top, bank request and read select     0          448     4,057
total                                 3,586      13,707  268,782          31,000 cells,
                                                                          560,000 um2
flat netlist, commit b173758          3,586      13,509  267,345
====================================  =========  ======  ===============  ===================

The units add up to 198 cells (1.5%) and 1,437 um2 more than the flat
netlist. All of them are ``sg13g2_buf_1`` at the kept borders, and every
other cell type has the same count in both.

The block needs few cells because the bulk of its data lives in the SRAMs,
and every unit works on a few bank words at a time:

* The lifting engine holds about half the logic, but no line or tile. The
  transform runs in place in the bank, and the engine keeps only eight S
  words for each datapath (512 registers for the two), the captured read
  word, the tags of the reads in flight and three pipeline stages. At
  4 lanes it has two datapaths, not four, because each D word carries two
  samples of one line, so each datapath makes two high-pass and two
  low-pass samples with six adders and subtractors of 16 to 18 bits.
* The coder keeps the markers of the 4,096 coefficients and the maxima in
  their SRAMs. It holds one marker word, one parent word and one maxima
  word, and takes one sibling group, a single bank word, at a time. Of each
  coefficient it reads only the plane's bit and the sign, so a lane needs
  only two 4-bit comparisons and the packing of its bits. Its largest
  register groups are the 64-bit marker write buffer and an eight-entry
  queue of coded bits.
* The maxima pass also works on one group a cycle. It reduces the four
  15-bit magnitudes to 4-bit lengths and writes them to the maxima memory,
  which it reads back for parents below 256, so no tree of maxima is kept
  in registers.
* The loader writes each beat straight to its tree addresses, so it needs
  only a skid buffer of two 48-bit beats and one 64-bit masked write word,
  and no reorder buffer.
* The packer holds a 64-bit bit buffer, the 32-bit port and skid registers
  and two 16-bit budget registers.

A bank port came out at 289 registers against the plan's 200 a channel.
Each of its two macros has its own request registers (enable, write enable,
9-bit address, 64-bit data and 4-bit mask) and a 64-bit read data register,
and the two bank channels still met timing and routing in sign-off run
signoff-5.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 52f9f76 (the loader change that keeps its
clocks stopped between tiles), with ``LANES`` = 4. Synthesis gives 13,251
cells, far fewer than the 31,000 of the plan, and placement with scan flops,
repair and the clock tree takes the cell area to about 360,000 um2. The
outline that this fixes:

==========================  ============================
item                        value
==========================  ============================
die                         1,200 x 1,800 um, 2,160,000 um2
core                        1,159.68 x 1,753.92 um, 2,033,986 um2
cells and macros            1,101,791 um2 (sign-off run signoff-2)
utilization                 54.2%
==========================  ============================

The die is still a 3:2 rectangle with the long edge west, and the macro
column of 1,443 um leaves regions of 155 um south and north of it. A later
RTL change needs a reason from a report, a review or a failing test.

Four changes followed the freeze, each for a case of the second review
that the design review records: the lifting order (columns first), the core
reset sequencer, the crossing's reset handling, and bank turns that let one
bank load while the other is lifted. The outline is unchanged. Placement
density was lowered from 0.62 to 0.58, and the low-density strip along the
macro column was extended 60 um into each channel, because the first global
route of the changed design overflowed at the bank 0 channel's mouth and in
the lifting engine's buffer.

Release 1.2 changed the RTL once more, for the idle power that the power
report of release 1.1 showed: the root gate of the core clock and three
gates on the free clocks, with the power section's reasons. Synthesis then
gives 13,551 cells, and the outline is unchanged.

Pins on the west edge are on Metal3, in the hub's port order from south to
north: the pixel stream, the bitstream, the AHB-Lite slave and the
interrupt, each bus from bit 0 up. That is 204 pins. Clocks, resets and scan
(22 pins) are on the south edge. Placement density near the west edge is
held down to leave room for the pin connections.

The grid has Metal1 follow-pins, horizontal Metal5 stripes that also cross
the SRAMs' Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to
VSS), and vertical TopMetal1 stripes, which are the block's supply pins.
``VDDARRAY!`` is a band about 73 um high on the 256-word macros, so the Metal5
pitch over them is below that. TopMetal2 is left to the chip. Signals use
Metal1 to Metal5. Static IR drop is at most 3% a rail.

Supply straps
~~~~~~~~~~~~~

The chip feeds the block through its own TopMetal2 straps. They run east-west
across the whole block, VDD and VSS in pairs, and each strap is joined by
TopVia2 to every TopMetal1 stripe of its net that it crosses. The straps are
the chip's, but their width and pitch set the drop that the block sees, so
they are derived here for both products.

The current is that of full load. In the full-load window of release 1.4's
power report the standard cells draw 16.21 mW and the SRAMs 5.58 mW, 21.79 mW
in all, at the typical corner (sign-off's own power check gives 18.22 mW).
Divided by the slow corner's 1.08 V, the lowest supply, that is
*I* = 20.2 mA on each rail, which overstates the real current.

The kit's rules that bear on a strap (layout rules and technology LEF):

=========================================================  ==================
rule                                                       value
=========================================================  ==================
TopMetal2 width, least (TM2.a)                             2 um
TopMetal2 space (TM2.b)                                    2 um
space beside a line wider than 5 um over a parallel run    5 um
of more than 50 um (TM2.bR)
widest TopMetal2 without slits (Slt.c.TM2)                 30 um
TopMetal2 density, global (TM2.c, TM2.d)                   25% to 70%
TopMetal2 sheet resistance                                 0.0145 ohm/sq
TopMetal2 average DC current density                       16 mA/um of width
TopVia2 size, space, enclosure by either metal             0.9, 1.06, 0.5 um
(TV2.a to TV2.d)
TopVia2 resistance                                         2.2 ohm a cut
TopVia2 average DC current density                         10 mA/um2
=========================================================  ==================

The straps are 5 um wide, as wide as the TopMetal1 stripes. Each crossing is
then a 5 x 5 um square that holds 2 x 2 TopVia2 cuts (4 um inside the
enclosure, of which two cuts and their space take 2.86 um), 0.55 ohm in all.
A strap of the least width holds one cut a crossing and has 2.5 times the
resistance, and a strap wider than 5 um would need 5 um of space to every
neighbour that runs beside it (TM2.bR). The two straps of a pair are 5 um
apart, which meets TM2.bR even if the chip widens them.

A strap that is fed from one end alone and takes its share of the current
evenly along the block's width *L* drops at its far end by::

    dV = I (P / H) R L / (2 W)

where *P* is the pitch of one net's straps, *H* the block's height, *W* the
strap's width and *R* the sheet resistance. Out of the specification's 3% a
rail for the chip's grid and the block together, the straps over the block
are given 0.5% of 1.08 V (5.4 mV). That bounds the pitch at
2 W H dV / (I R L) = 277 um on the standard outline (*L* = 1,200 um,
*H* = 1,800 um). The compact derivative has the same 3:2 shape and the same
current, so the same bound holds for it. The pitch is 200 um, 50 tracks of
TopMetal2, with these figures:

==========================================================  ==================
figure at a 200 um pitch                                    value
==========================================================  ==================
drop along a strap fed from one end                         3.90 mV (0.36%)
drop along a strap fed from both ends                       0.98 mV (0.09%)
current of one strap, *I P / H*                             2.24 mA
its limit in 5 um of TopMetal2                              80 mA
current of a crossing, on average over 15 VDD stripes       0.15 mA
its limit in four TopVia2 cuts                              32 mA
drop in the middle of the most loaded TopMetal1 stripe      0.02 mV
between two straps
TopMetal2 over the block taken by the straps                5%
==========================================================  ==================

The most loaded TopMetal1 stripe is the VDD stripe at x = 275.86 um in the
logic strip, which carries 1.34 mA in sign-off's ideal-pin run of release 1.4,
and 1.78 mA when scaled to *I*. Over the core's height of 1,754 um that is
1.0 uA/um, and its drop between straps is that load times 0.0042 ohm/um
(0.021 ohm/sq over 5 um) times *P*\ :sup:`2` / 8. Current density and the
drop inside the block are therefore far from limiting, and the pitch is set
by the straps' own drop.

The VDD straps are centred 100 um above the block's south edge and every
200 um after that, and each VSS strap 10 um above its VDD strap, so that
every strap lies inside the outline: nine pairs on the standard block and
eight on the compact derivative. ``scripts/strap_sources.py`` reads the final
DEF and lists every point where a strap crosses a stripe of its own net.
Sign-off's static IR check holds those points at the supply, so its figure
leaves out the straps' and the cuts' own resistance, which the table above
gives.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a later change of function can be
made in metal alone. A usual budget is 1 to 2% of the logic cells. At 12
cells a cluster, 22 clusters give 264 cells, 1.93% of the 13,701 synthesized
cells. The clusters are placed after global placement:

* one in each gap of the macro column that holds logic: the south and north
  regions and the three channels (bank 0, coder and bank 1);
* a grid over the logic strip, two columns and six rows 290 um apart,
  which covers the lifting engine, the loader and the bank ports;
* one beside each of the control unit, the packer, the sequencer and the
  coder, at the register nearest the centre of the unit's registers. These
  units hold the register map, the budget and framing rules, the tile
  schedule and the plane passes, which a later fix is most likely to touch;
* one 12 um east of the root gate, whose enable and test enable a later fix
  may extend. The gate is fixed before the spares are placed, so the cluster
  stays beside it, and ``make spares`` fails if no cluster centre lies within
  30 um of the gate.

==========================  ===========  =======
cell                        per cluster  total
==========================  ===========  =======
``sg13g2_inv_1``            1            22
``sg13g2_nand2_1``          2            44
``sg13g2_nor2_1``           2            44
``sg13g2_a21oi_1``          1            22
``sg13g2_o21ai_1``          1            22
``sg13g2_mux2_1``           1            22
``sg13g2_or2_1``            1            22
``sg13g2_buf_2``            1            22
``sg13g2_buf_8``            1            22
``sg13g2_sdfrbpq_1``        1            22
==========================  ===========  =======

The OR2 joined the mix in release 1.4, because release 1.3's fix needed an
OR and had to make it from a mux. One of the two inverters made room for
it, to keep the share under 2%, since a NAND2 or NOR2 with a tied input
serves as an inverter.

Every input is tied low through a tie cell of its own cluster, with at most
eight pins on one tie cell because of the kit's fan-out limit, and the
flop's ``RESET_B`` is tied high. That takes four ``sg13g2_tielo`` and one
``sg13g2_tiehi`` a cluster, 110 in all. Outputs are left open. The flop's
clock is joined to the nearest gated clock net, because a flop with a tied
clock would stand in timing as an unclocked register, and a gated branch
keeps the idle power as it was. The gates, the tie cells and their nets are
marked dont_touch, so that repair leaves them. The flops are left free,
because the clock tree builder reconnects their clock pins.

A spare is named ``spare_CC_CELL_N``, with ``CC`` its cluster and ``CELL``
the kit cell without its prefix (``spare_07_nand2_1_0``). Its tie cells are
``spare_CC_tielo_N`` and ``spare_CC_tiehi_N``, driving the nets of the same
name with ``_net`` added. An ECO script finds every spare NAND2 by the
pattern ``spare_*_nand2_1_*``. ``make spares`` checks the mix of every
cluster, the ties and the open outputs on a netlist, and sign-off's
structure, equivalence and LVS checks take the spares as they are.
``SPARES_USED`` names the spares that an ECO has wired, which must then
drive a pin of the design.

Releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~

Release 1.3 (commit 7b906d8) was a metal-only change of release 1.2's routed
layout (commit e183a11). The spare mux ``spare_19_mux2_1_0`` became the OR
of ``scan_en`` and ``scan_mode`` on the root gate's test enable, wired on
Metal1 to Metal3, with no cell added, moved or resized and every mask from
Via3 up kept. Its patch, scripts and sign-off configuration stay in that
commit, and its run record gives the method and the figures. From release
1.4 the change is in the RTL, so ``make`` builds it and the ECO's files are
no longer part of the project. The spare plan takes up the two gaps that
the change found: no cluster stood beside the root gate, which the tree
builder had moved after the spares were placed, and the mix had no OR2.

Release 1.6
~~~~~~~~~~~

Release 1.6 changes the AHB-Lite slave of release 1.5 in metal alone, on
both products, so that a held ``BUDGET`` write completes once the slave sees
the core in reset (interface specification, "Transfers"). Release 1.5's
RTL, constraints and scripts stay as they are, and ``make`` and ``make
VARIANT=compact`` still rebuild its layouts, whose hand-off views ``make
frozen-views`` holds to the SHA-256 recorded at release 1.5. The change is
a patch in ``eco/``, which ``make eco-rtl`` applies to a copy of the RTL and
the bench, and ``make eco`` rewires the spares on each product's routed
database of release 1.5.

The patch adds two terms to ``lzc_control``, each as a plain expression,
because a new branch would move coverage:

=====================  ==================================================  ==========================================
term                   RTL                                                 gates
=====================  ==================================================  ==========================================
send strobe            ``budget_send = (budget_done && !core_reset_q)      the NAND2 that forms the strobe from the
                       || resend_fire``                                    complements of ``budget_done`` and the
                                                                           resend takes ``!budget_done |
                                                                           core_reset_q`` from ``spare_17_or2_1_0``
held cycle             ``ahb_hreadyout <= !budget_wait || core_reset_q``   the ready register holds the complement of
                       while ``ahb_hreadyout`` is low                      ``ahb_hreadyout``, so its next state is
                                                                           ANDed with NAND(``core_reset_q``, register
                                                                           output) by ``spare_17_nand2_1_0``,
                                                                           ``spare_17_nand2_1_1`` and
                                                                           ``spare_17_inv_1_0``
=====================  ==================================================  ==========================================

The strobe is gated at its source, so the hold gate, the request toggle,
the wait and the resend all see the RTL's strobe, and equivalence holds
register by register. While ``core_reset_q`` is 1 the strobe's other users
do not depend on it: a ``BUDGET`` write is refused in its address phase,
the resend keeps its flag, and the held cycle completes anyway. The ready
register's term only acts while the register holds a low ``ahb_hreadyout``,
so the two-cycle ERROR response keeps its first cycle.

Every spare comes from cluster 17, beside the control unit, and all four
cells are the same in both products. No cell is added, moved or resized,
the nets are routed on Metal1 to Metal3 with Via1 and Via2, and every mask
from Via3 up is kept. The run record of release 1.6 gives the routes, and
the integration notes give the masks that change.

==============================  ==========================  ==========================
item                            standard                    compact
==============================  ==========================  ==========================
cluster 17                      (54, 1,310) um              (54, 1,233) um
strobe NAND2 (``_10558_``)      (56.6, 1,183.1) um          (63.8, 1,066.0) um
ready register                  (57.6, 1,232.3) um          (56.2, 1,149.1) um
``core_reset_q``                (65.8, 1,186.9) um          (52.3, 1,024.4) um
new wire, four nets             286 um                      315 um
==============================  ==========================  ==========================

A first layout of the standard's ECO used the spare MUX2 as the AND of the
next state (select on the next state, A0 tied low). Its output pin abuts
``rebuffer445``, and the router left a Metal1 spacing fault there that the
finish stage's check stopped. The NAND2 and inverter have open sides and
routed clean on both products.

Compact derivative
------------------

The compact derivative is release 1.4's RTL, constraints and 140 MHz grade
in a smaller 3:2 outline, for die cost. The standard product keeps the
requirements' outline of 1,200 x 1,800 um and its 54% utilization. Both are
the same level, ``aracari_lzc``, with the same pins in the same order, and
both are built from the same commit. ``make VARIANT=compact`` reads the
derivative's own settings after the flow's, builds in ``build/compact`` and
signs off with its own configuration, which sets a goal on the die area.

Outline
~~~~~~~

Three figures bound the outline. Each is given for a die width *D*, with
the strip west of the macro column *W* = *D* - 831.2 um wide in rows (the
core margin of 20.16 um on each side, the column of 784.48 um and its
6 um halo, to the site grid).

**The lifting engine against the strip.** The lifting engine reads and
writes both banks, so it is placed in the strip between the two bank
channels, a window from the top of bank 0's south macro to the bottom of
bank 1's north macro. With the standard's column that window is 1,060.2 um
high. The strip loses a 30 um band at 40% along the pins and an 80 um band
at 45% along the column, and the rest is filled to the placement density
*d*. The engine covers 150,135 um2 after the scan swap, before repair, so
the strip must be at least::

    W >= 110 + (150,135 / 1,060.2 - 0.40 x 30 - 0.45 x 80) / d

which is 271.4 um at the standard's *d* of 0.58, a die of 1,102.6 x
1,653.9 um, 84.4% of the standard's. The cap on the derivative's area is
85% (1,836,000 um2), so with the standard's column the engine alone fills
the strip, and the first layout at 1,104 um (run compact-before) showed it:
584 of the engine's 1,707 registers were placed east of the column's edge,
in the bank and coder channels, global routing overflowed at the bank 1
channel's mouth, and the engine's paths were 0.273 ns short at placement.

The derivative's coder channel is therefore 200 um high, 80 um more than
the standard's. The added 62,758 um2 lie beside the strip at the engine's
height, and at the derivative's density of 0.65 they hold 40,793 um2 of
its cells. The window grows to 1,140.2 um, and the strip needs only::

    W >= 110 + ((150,135 - 40,793) / 1,140.2 - 48) / 0.65 = 183.7 um

so the engine's area no longer bounds the outline.

**Tracks along the strip.** On release 1.4's global routes, counted at
horizontal cuts through the strip every 43.2 um, at most 594 nets cross one
cut on Metal2 and Metal4 (249 and 345, at y = 1,108.8 um, beside bank 1's
south macro). The strip has *W* / 0.48 tracks on each of the two layers,
of which the flow's adjustments leave 60% on Metal2 and 90% on Metal4,
3.125 *W* in all: 1,154 in the standard's strip of 369.2 um, 51% used.
The traffic along the strip stays the same in a smaller die. Allowing it
three quarters of the adjusted tracks, so that a quarter is left for the
nets that turn inside a gcell and cross no cut::

    W >= 594 / (0.75 x 3.125) = 253.4 um, a die at least 1,084.6 um wide

**The regions beside the column.** The derivative's column is 1,522.92 um
high. The regions south and north of it must each hold a spare cluster,
three rows of cells and the 6 um halos (23.34 um). The core's bottom edge
snaps to a row (a margin of 22.68 um) and the column to a row above it, so
a region is a whole number of rows, and 6 rows (22.68 um) are too few. Seven
rows each need a core of 417 rows, a die at least 1,621.6 um high and
1,081.1 um wide. The channels themselves do not bound the outline. On
release 1.4's global routes 203, 112 and 163 nets cross the mouths of the
bank 0, coder and bank 1 channels, against about 516 horizontal tracks on
Metal3 and Metal5 in a 140 um channel after the adjustments.

The tracks bind. The outline is 1,090 x 1,635 um (1,782,150 um2, 82.5% of
the standard's, 377,850 um2 less), the round width above 1,084.6 um. The
global-route trials of the floorplan below support it:

==============  ==============  ========  ==============  ============
die (um)        share of the    overflow  lifting engine  spares
                standard's die            on the global
                                          routes
==============  ==============  ========  ==============  ============
1,104 x 1,656   84.6%           0         +0.506 ns       22 clusters
1,090 x 1,635   82.5%           0         +0.483 ns       22 clusters
1,080 x 1,620   81.0%           0         +0.468 ns       21 clusters
==============  ==============  ========  ==============  ============

At 1,080 um the south region is 22.68 um high and its spare cluster is
dropped, as the third figure says.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is designed for the outline, not scaled from the standard.
The macro order and orientations are the standard's, since the bank
channels must face the strip and the maxima macro at the east edge leaves
the strip a pocket at the coder's height. From south to north:

==========  ========  ==========================================================
region      height    contents
==========  ========  ==========================================================
south       30.24 um  the clock entry, the south pins and a spare cluster
bank 0      140 um    channel 0 with bank port 0, and part of the coder
coder       200 um    the coder and maxima pass in its east part, the lifting
                      engine's overflow in its west part and the pocket
bank 1      140 um    channel 1 with bank port 1
north       34.44 um  a spare cluster and the north end of the lifting engine
==========  ========  ==========================================================

The strip (258.8 um) holds, from south to north, the loader beside the
pixel pins, the packer beside the bitstream pins, and the lifting engine
from the bank 0 channel's mouth to the north edge, with the control and
crossing along the west edge beside the AHB-Lite pins. The bank buses leave
each channel through its west mouth on Metal3 and Metal5 and turn north and
south in the 80 um band along the column, as in the standard.

Every figure that depends on the core is taken from the derivative's own
snapped core:

==============================  ==============================================
figure                          derivative
==============================  ==============================================
core                            1,049.28 x 1,587.60 um at (20.16, 22.68)
column                          1,522.92 um high from y = 52.92 um
strip                           258.8 um in rows
pin-edge band                   30 um at 40%, as the standard: it serves the
                                204 pin connections, whose number is the same
column-edge band                80 um at 45% and 60 um into each channel, as
                                the standard: it carries the channel buses
                                as they turn
bank select grid                8 columns at 9.6 um west of the column-edge
                                band, a gate every third row
west pins                       the hub's pitch of 6.30 um, centred on the
                                column: 174.72 to 1,453.62 um
south pins                      4.80 um pitch, centred in the strip between
                                the two bands: from x = 73.92 um
spare gap                       a region or channel at least 23.34 um high
                                holds a cluster
placement density               0.65
utilization target              66%, within 3 points
==============================  ==============================================

The standard keeps its own figures. Its south pins stay at release 1.3's
positions (from x = 240 um), and its west pins span its column less 60 um
at each end, so that its abstract still matches release 1.3's. The
floorplan stops if the south pins of either product leave the strip west of
the column.

The derivative's utilization at placement is (352,240 um2 of cells and
743,079 um2 of macros) over 1,665,837 um2 of core, 65.8%, so its target is
66% within 3 points, where the standard's is the requirements' 54% within
6. Each product's floorplan check holds its layout to its own die width and
target, and fails on the other product's outline.

Both products have the same spare plan, 22 clusters of 12 cells, 264 spare
cells and 110 tie cells: one in each region and channel of the column (five),
a grid of 2 x 6 over the strip, one at each of four units and one beside
the root gate.

Repair plan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the standard's repair margins, because its own
flow-to-sign-off differences fall inside them. They were measured on its
first routed layout (run compact-1) over the 269 endpoints within 0.8 ns
of zero at sign-off (only five lie within 0.5 ns):

=================================  ======================  =================  ======
stage and its wires                worst optimism          mean difference    margin
=================================  ======================  =================  ======
placement, estimated wires         +0.277 ns (lifting)     -0.809 ns          0.4 ns
tree stage, global routes          +0.478 ns (lifting)     -0.027 ns          0.1 ns
routed, the flow's extraction      +0.007 ns               -0.004 ns          0.5 ns
=================================  ======================  =================  ======

Placement's worst optimism is below its margin of 0.4 ns. On the global
routes the timer reads the engine's ``half24_q[14]`` 0.478 ns better than
sign-off, and it is the only endpoint read more than 0.1 ns too well. That
path is repaired at placement and after the tree, and keeps 0.300 ns at
sign-off, so a larger margin on the global routes would only spend cells on
paths that pass. The routed extraction is within 7 ps of sign-off, as in
the standard. The worst hold at the fast corner read 0.147 ns on the routed
layout and 0.124 ns at sign-off, 23 ps of optimism, which the routed hold
margin of 0.15 ns covers with the floor of 0.1 ns kept.

The b1024 derivative
--------------------

The b1024 derivative is the block ``aracari_lzc`` with its two coefficient
banks in two ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, ``W0`` and ``W1``,
in place of four 512 x 64 macros, at 115 MHz (8.695 ns). Function, ports,
registers and bitstreams are release 1.6's. Word *w* of bank *b* lies in
macro ``^w`` at macro address ``{b, w[9:1]}``, so ``W0`` holds the
even-parity words of both banks and ``W1`` the odd ones. The loader, the
lifting engine and the coding side keep release 1.5's schedules, but the
two banks now share both macros, and each macro takes one access a cycle.
The sequencer still lets at most two of the three sides work at once.

Clock and read path
~~~~~~~~~~~~~~~~~~~

The 1024 x 64 macro gives its read data 0.86 ns later than the 512 x 64.
The kit's slow-corner Liberty models (``slow_1p08V_125C``) give the arc from
``A_CLK`` to ``A_DOUT`` (``rising_edge``) in the same tables of input
transition and output load:

=====================================  ==========  ===========
``A_CLK`` to ``A_DOUT``, slow corner   512 x 64    1024 x 64
=====================================  ==========  ===========
``cell_rise``, 0.008 ns and 0.8 fF     6.4165 ns   7.2744 ns
``cell_fall``, 0.008 ns and 0.8 fF     6.3067 ns   7.1646 ns
``cell_rise``, 0.146 ns and 11 fF      6.490 ns    7.357 ns
=====================================  ==========  ===========

The last row is interpolated at the ``A_CLK`` slew and ``A_DOUT`` load of
the standard's worst read path (see "SRAM clock leads"). The setup and hold
tables of the inputs are the same in both models, so the input side keeps
the standard's constraints and hold repair.

With the terms of the standard's worst read path, the least read lead
(1.05 t_access + t_wire + t_setup + t_uncertainty + t_ocv - T) is:

=====================  ===================  ====================  ====================
term                   512 x 64, 7.142 ns   1024 x 64, 7.142 ns   1024 x 64, 8.695 ns
=====================  ===================  ====================  ====================
t_access               6.490 ns             7.357 ns              7.357 ns
1.05 t_access          6.814 ns             7.724 ns              7.724 ns
t_wire                 0.001 ns             0.001 ns              0.001 ns
t_setup                0.324 ns             0.324 ns              0.324 ns
t_uncertainty          0.261 ns             0.261 ns              0.261 ns
t_ocv                  0.053 ns             0.053 ns              0.053 ns
least read lead        0.311 ns             1.221 ns              -0.332 ns
=====================  ===================  ====================  ====================

At 7.142 ns the 1024 x 64 needs a read lead of at least 1.22 ns, and the
tree stage would aim it at 1.72 ns. The core's registers get their clock
1.78 to 2.11 ns after the ``clk`` port at the slow corner (see "Clock
tree"), and every ``A_CLK`` passes the root gate and its own macro gate
before it, so no tap of the tree comes early enough. A tap that near the
root would also lose most of the common path's credit in t_ocv, which
raises the least lead further. The macro therefore cannot run at the
standard's grade, and the derivative is closed at 8.695 ns, the grade of
releases 1.0 to 1.3.

At 8.695 ns the read path meets setup with 0.332 ns to spare at no lead.
The macro must still be clocked no later than its input registers, because
its input hold of up to 1.1 ns rests on the lead, as for the 256 x 64
macros. The tree stage's table takes the 1024 x 64 as follows:

==========  ===============  ======================  ===============
macro       least read lead  read path at least      most input lead
                             lead
==========  ===============  ======================  ===============
1024 x 64   0.0 ns           -0.33 ns gives 0 slack  4.0 ns
==========  ===============  ======================  ===============

The tree stage aims the read lead 0.5 ns above its least, at 0.5 ns, where
the read path keeps 0.83 ns. The tree nets near the macro column alone give
leads of 0.35 to 0.65 ns, so few buffers, if any, are added ahead of the
read registers' gates. The input lead keeps its limit of 4.0 ns, since the
longer period adds 1.553 ns to every input path.

Store arbitration
~~~~~~~~~~~~~~~~~

Each macro decides every cycle, from registers only, which request it
serves:

====  ======================  ==================================================
rank  request                 granted when
====  ======================  ==================================================
1     coding side's read      always, so the maxima pass and the coder never
                              wait and keep their read latency of three cycles
2     lifting write           its macro is free, the head of the write queue
                              first and else the engine's own write register
3     lifting read            its macro is free and no queued write has the
                              same word
4     loader's write          its macro is free, and after ``LOADER_AGE`` lost
                              cycles in a row it moves ahead of ranks 2 and 3
====  ======================  ==================================================

The lifting engine is release 1.5's, clocked through a gate that stops it
for a cycle while its read is not granted, while its write is neither
granted nor queued (the queue holds 2 writes), or while the read data that
it captures has not come back. Read data that comes back before the engine
takes it waits in a FIFO of 4 words. The engine's ``lift_done`` reaches the
sequencer only once the write queue is empty, and the loader's
``load_done`` is registered from the grant of the tile's last write.

Cycle model
~~~~~~~~~~~

The schedules of release 1.5's units do not depend on the data, so a cycle
model can replay them. A monitor bound into release 1.5's top level records
them in the bench's ``workload`` and ``sustained`` runs:

====================  ==================================================  =======================================
unit                  recorded                                            per tile
====================  ==================================================  =======================================
lifting engine        read and write of each of its cycles, from          5,659 cycles, 3,968 reads, 3,968 writes
                      ``lift_start`` to ``lift_done``
coding side           read of each cycle from the maxima pass start to    15,344 reads, last beat at cycle 15,425
                      the tile's end
loader                every write, checked against its ``place``          2,560 writes
                      function
====================  ==================================================  =======================================

The model replays these through the arbitration above, with the loader,
the sequencer and the bench's source taken cycle by cycle from their RTL.
A paused engine resumes its schedule where it stopped, which is exact
because the schedule counts the engine's own clock edges. Run with release
1.5's four macros, the model gives the bench's own cycles in both runs:
every pixel beat taken, every hand-over of the sequencer, every tile's last
beat, the interval of 15,428 cycles, the first tile's 6,760 cycles and the
backlog of 1 beat.

You rerun the recording and the model with::

    python3 model/record_store_schedules.py
    python3 model/store_cycles.py

The first runs both bench tests through ``make bench-run`` into the folder
that ``STORE_MODEL_BUILD`` names (``build/store-model`` if unset), in about
10 s, and the second prints every figure of this section in about 40 s and
fails if a bound is missed. ``tests/model/test_store_cycles.py`` holds the
same bounds and records the schedules first when they are missing or older
than the RTL.

Tile interval
~~~~~~~~~~~~~

In the workload, the coding side reads one macro almost every cycle of a
tile, and the other bank is loaded and lifted on what it leaves. The tile
interval stays the coding side's 15,428 cycles as long as the other bank is
ready within the 15,430 cycles from its release to the coding side's next
start. The idealized column gives one access a cycle to every request
on the free macro, and the model gives the arbitration's own cycles:

=========================================  ==========  ==========================
step, cycles a tile                        idealized   model
=========================================  ==========  ==========================
bank free to the loader's first write      5           5
loading, 2,560 writes                      2,560       4,022 (3,931 to 4,052)
``load_done`` to ``lift_start``            2           2
lifting, 3,968 reads and 3,968 writes      7,936       10,428 (10,358 to 10,452)
``lift_done`` to the bank ready            2           2
bank ready after its release               10,505      14,459
slack before the coding side's next start  4,925       971, and 965 at the worst
                                                       phase
tile interval                              15,428      15,428
=========================================  ==========  ==========================

The ranges and the worst phase come from 47 runs in which the third tile's
first beat is held back 0 to 886 cycles after its bank is free, which moves
its loading and lifting against the coding side's reads. A 12-tile run
gives 15,428 cycles for every interval. The interval therefore keeps the
coding side's figure, 296 cycles inside the budget of 15,724, and no change
to the arrangement is needed.

The loader loses 1,462 cycles a tile, at most 2 in a row, where its fixed
write order meets the coding side's macro. The lifting engine pauses for
4,768 cycles of the tile, and its ``lift_done`` then waits 2 more for the
write queue to empty:

===================================================  ======
cause of a lifting pause, one tile under coding      cycles
===================================================  ======
read's macro taken by the coding side                3,171
read's macro taken by the engine's queued write      1,517
write queue full                                     80
read held by a queued write of the same word         0
read data not yet back                               0
===================================================  ======

A queued write never holds a read of its word, because the engine reads a
word at the earliest 17 of its cycles after writing it, and a queued write
leaves within 5. The depth of the write queue changes little:

===================  ===============  ======
write queue entries  lifting (model)  slack
===================  ===============  ======
1                    10,437           962
2                    10,428           971
3                    10,416           983
===================  ===============  ======

Requester waits
~~~~~~~~~~~~~~~

A wait is counted in cycles from the first cycle in which a request is
presented to the cycle of its grant, so a request granted at once waits 0.
The table gives the worst waits of the model over the workload, a 12-tile
run, the sustained run and the phase sweep, and the bounds that the store's
formal property proves:

==================================  ==========  =====  ==========================================
requester                           worst wait  bound  note
==================================  ==========  =====  ==========================================
coding side's read                  0           0      never refused, data in the third cycle
lifting read                        5           7      6 with the engine's read spacing below
lifting write, to its macro         5           8      time in the write queue included
lifting write, granted or queued    2           2
loader's write                      9           12     ``LOADER_AGE``
==================================  ==========  =====  ==========================================

The write queue reaches both of its entries and never overflows, and the
data FIFO holds at most 3 of its 4 words, in the runs and in the proof.

The proof runs with ``make VARIANT=b1024 proofs-b1024`` on the store and its
lifting port from the RTL. It leaves the lifting engine's and the loader's
requests free, and assumes only what the other units guarantee:

=======================================  ==============================================
assumption                               kept by
=======================================  ==============================================
at most two of the loader, the lifting   the sequencer, since each side works on one
engine and the coding side work at once  bank and there are two
the coding side reads consecutive        the maxima pass (groups 1023 down to 16) and
groups, one a read, and starts a pass    the coder (groups 0 upward, plane after plane),
only after an idle cycle                 one after the other
the lifting engine never reads and       its issue logic, which keeps a read off the
writes one macro in one of its cycles    macro of the coming write
the lifting engine gives its done only   its finish condition
with no request and no read in flight
the loader holds its write until it is   the loader
granted
=======================================  ==============================================

Because group *g* lies in macro ``^g``, the coding side never takes one macro
for more than two cycles in a row. Each bound is the least that holds, and
one cycle less gives a counterexample. The proof must also fail on copies
of the store in which the loader's or the lifting engine's write goes ahead
of the coding side's read, and it does.

The bounds exceed the measured waits because free requests allow patterns
that the engine's fixed schedule never makes. The engine can fill the write
queue with writes to the macro that the coding side reads next, or read a
word whose write still waits in the queue. Its schedule reads a word at the
earliest 17 of its own cycles after writing it, while a write reaches its
macro within 9 cycles, so a queued write never holds a read. With that
spacing assumed, the lifting read's bound is 6. The proof models no more of
the engine's schedule, so the last cycle of the read's bound and 3 of the
write's are left to the cycle model.

A loader write loses at most 2 cycles in a row while the coding side works.
Against the lifting engine alone it loses until the age rule puts it ahead,
so its bound is ``LOADER_AGE``. The lifting engine's longest run of
consecutive cycles with a request on one macro is 11 cycles, which bounds
what a loader write can lose to the engine's schedule alone, whatever the
phase. ``LOADER_AGE`` is therefore 12, and the engine's schedule never
triggers the age rule. At 8 the rule would act against the engine alone,
for 26 cycles of the workload run, and delay the first tile by 7 cycles.

First tile
~~~~~~~~~~

The first tile of a run finds the lifting engine and the coding side free,
while the next tile loads at full speed. Served last, the loader never
takes a macro from the lifting engine, which keeps its 5,658 cycles:

=============================================  ===================  ==================
step, cycles                                   release 1.6 (bench)  derivative (model)
=============================================  ===================  ==================
last pixel beat to ``load_done``               4                    5
``load_done`` to ``lift_start``                2                    2
``lift_start`` to ``lift_done``                5,658                5,658
``lift_done`` to the maxima pass start         2                    2
maxima pass start to the first bitstream beat  1,094                1,094
last pixel beat to the first bitstream beat    6,760                6,761
=============================================  ===================  ==================

The registered ``load_done`` adds the one cycle, and the bound of
5,659 + 1,100 + 40 = 6,799 cycles holds with 38 to spare. The next tile's
loading takes 6,776 cycles instead of 2,560, since its writes wait for the
engine, but that tile is then lifted under the first tile's coding and is
ready 3,911 cycles before the coding side is free. The bench's figure on
the derivative's RTL follows in the release record.

Sustained rate
~~~~~~~~~~~~~~

In the ``sustained`` run a beat arrives every 230/7 cycles, and the next
tile's loading overlaps each tile's lifting and coding. The loader's writes
lose at most 9 cycles to the lifting engine and 2 to the coding side, far
less than the 32 cycles between beats, so its skid buffer never fills:

======================================  ===================  ==================
figure                                  release 1.6 (bench)  derivative (model)
======================================  ===================  ==================
beats waiting at the source, at most    1                    1
loader's worst wait                     0 cycles             9 cycles
tile interval                           33,646 cycles        33,646 cycles
``lift_start`` to ``lift_done``         5,658 cycles         5,658 cycles
======================================  ===================  ==================

The backlog stays at 1 beat, the bound that the derivative must keep. The
bench's figures on the derivative's RTL follow in the release record.

Outline and floorplan of the b1024 derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is a 3:2 die with the long edge west, as the other products,
and its four macros stand in one column against the east edge. Its outline
is derived from its own column, channels and regions and from its own
traffic along the logic strip, not scaled from the compact derivative. The
ceiling is 1,764,536 um2 (1,084.6 x 1,626.9 um), the outline at which the
strip would carry the compact derivative's traffic. ``make VARIANT=b1024``
reads the derivative's settings (``flow/b1024.tcl``) after the flow's, runs
its own floorplan script, builds in ``build/b1024`` and signs off with its
own configuration, whose goal holds the die area to the outline below.

The column, from south to north:

==============  =========  ========  ========================================================
item            macro      height    faces or holds
==============  =========  ========  ========================================================
W0              MX         336.46    the bank channel
bank channel    --         200       the store: port registers, read registers, read selects,
                                     arbitration and lifting port, and the lifting engine's
                                     overflow from the strip
W1              R0         336.46    the bank channel
back gap        --         20        a soft blockage, as in the other products
markers         MX         118.78    the coder channel
coder channel   --         140       the coder and the maxima pass
maxima          R0         118.78    the coder channel, at the east edge
total                      1,270.48
==============  =========  ========  ========================================================

Both 1024-word macros face the one bank channel, so the store is one block
of logic, and the order keeps the store at the south end, beside the
loader's pixel pins, with the coder region north of it. The other order,
with the coder region south, would carry the loader's write bus of 78 wires
past the coder region to the store, and the coding side's read bus crosses
the same distance either way. The bank channel is 200 um high and the coder
channel 140 um, because the lifting engine reads and writes only the store
and its overflow from the narrow strip belongs beside the store. With a 140
um bank channel the engine spilled into the coder region at 1,020 um (trial
gr-4 below).

Three figures bound the outline. Each is given for a die width *D*, with
the strip west of the column *W* = *D* - 831.2 um wide in rows, as for the
compact derivative, since the macros are as wide.

**Tracks along the strip.** On the global routes of the derivative's
floorplan at the ceiling's outline (trial gr-8), counted at horizontal cuts
through the strip every 43.2 um, at most 442 nets cross one cut on Metal2
and Metal4 (220 and 222, at y = 475.2 um, beside the top of W0). Allowing
them three quarters of the adjusted tracks, as for the compact derivative::

    W >= 442 / (0.75 x 3.125) = 188.6 um, a die at least 1,019.8 um wide

**The lifting engine beside the store.** The engine covers 155,024 um2 after
the scan swap, before repair. It must fit in the strip from the bottom of
W0 to the top of the markers (1,011.7 um, with the 30 um band at 40% along
the pins and the 80 um band at 45% along the column), the part of the bank
channel that the store's 55,503 um2 leave, and the south region less the
loader's 21,152 um2, all at the placement density of 0.60. At 1,020 um these
hold 96,638, 31,971 and 34,396 um2, 163,005 um2 in all, and the engine fills
them at a die about 1,012 um wide.

**The regions beside the column.** The south and north regions must each
hold a spare cluster, three rows of cells and the 6 um halos (23.34 um), so
each is at least seven rows. The 1,270.48 um column takes 337 rows, so the
core needs 351 rows and the die is at least 914.8 um wide.

The tracks bind. The outline is 1,020 x 1,530 um (1,560,600 um2), the round
width above 1,019.8 um: 72.3% of the standard's die, 87.6% of the compact
derivative's and 88.4% of the ceiling. The global-route trials, each
through the tree stage and a global route of its database (``make
VARIANT=b1024 slack-classes-early``), support it. Slack is the worst setup
slack at the slow corner on the global routes, and all trials placed at a
density of 0.65:

=====  ========  ==============================  ========  ==============  ===========  ===============
trial  die (um)  floorplan                       overflow  lifting engine  worst class  busiest cut
=====  ========  ==============================  ========  ==============  ===========  ===============
gr-1   1,084     bank channel 140 um, coder      282       +0.490 ns       +0.490 ns    not counted
                 channel 200 um, read selects
                 left to the placer
gr-3   1,084     as gr-1, read selects fixed     1         +1.117 ns       +0.884 ns    438 (205 + 233)
gr-4   1,020     as gr-3                         2         -0.362 ns       -0.362 ns    551 (265 + 286)
gr-6   1,050     bank channel 200 um, coder      0         +0.967 ns       +0.922 ns    477 (238 + 239)
                 channel 140 um
gr-7   1,020     as gr-6                         0         +0.533 ns       +0.330 ns    454 (224 + 230)
gr-8   1,084     as gr-6                         0         +0.817 ns       +0.817 ns    442 (220 + 222)
=====  ========  ==============================  ========  ==============  ===========  ===============

In gr-1 both macros' read data, 128 nets, ran from the bank channel to the
coder channel along the east edge of the core, past W1 and the markers,
because the placer stood the coding side's read select beside its loads in
the coder channel. The floorplan therefore fixes the read selects in the
bank channel (below). At 1,020 um the busiest cut carries 454 nets, 77% of
the adjusted tracks against the 75% allowed, and the global routes have no
overflow. A trial at 1,050 um with the 140 um bank channel (gr-5) stopped at
the tree stage, whose lead check found the markers' read registers 0.019 ns
short of their aim after 8 buffers.

The floorplan is designed for this outline. The store stays in the bank
channel, and the lifting engine fills the south region, the strip (189.2 um
in rows) beside W0 and W1 and the west part of the bank channel that the
store leaves. The loader stands along the west edge beside the pixel pins.
The coder and the maxima pass fill the coder channel and the east part of
the north region, and the packer, the control unit and the crossing the
strip beside them, the last two beside the AHB-Lite pins.

Each bit of both macros' read data is selected twice after its registers,
once for the coding side and once for the lifting port. Both macros face
the channel with their pins in the same order, so the floorplan fixes the
two selects of bit *i* in the middle rows of the channel under the
``A_DOUT[i]`` pins, and only the selected words leave the channel. Selects
whose pin lies in the low-density part of the channel's mouth stand in a
row just east of it. The request selects stay with the placer: the coding
side, the lifting engine and the loader each feed both macros' selects, so
selects fixed at the mouth would not narrow the bus that enters the
channel, as they do in the other products.

==============================  ==============================================
figure                          b1024 derivative
==============================  ==============================================
core                            979.68 x 1,481.76 um at (20.16, 22.68)
column                          1,270.48 um high from y = 124.74 um
south and north regions         102.06 and 109.22 um
strip                           189.2 um in rows
pin-edge band                   30 um at 40%, as the standard
column-edge band                80 um at 45% and 60 um into each channel, as
                                the standard
read selects                    128, in the rows at y = 555.66 and 559.44 um,
                                from x = 269.76 um
west pins                       the hub's pitch of 6.30 um, centred on the
                                column: 120.12 to 1,399.02 um
south pins                      4.80 um pitch, centred in the strip between
                                the two bands: from x = 39.36 um
placement density               0.60
utilization target              71%, within 3 points
spare clusters                  21: the south and north regions and the two
                                channels, the grid of 2 x 6 over the strip,
                                four units and the root gate
==============================  ==============================================

The placement density is 0.60, where the trials ran at 0.65, because the
routed hold repair of the first layout at 0.65 found the rows packed where
its 499 ends (436 of them scan-shift paths) wanted their delay cells, and
its incremental global route overflowed at the bank channel's mouth. At
0.60 its 432 cells went in without overflow.

The derivative's utilization at placement is (361,147 um2 of cells and
670,561 um2 of macros) over 1,451,651 um2 of core, 71.1%, so its target is
71% within 3 points. The spare plan has 21 clusters of 12 cells, 252 spare
cells (1.79% of the 14,058 synthesized cells) and 105 tie cells, since the
back gap between W1 and the markers holds no cluster. One cluster stands
11 um from the root gate and one beside the control unit.
