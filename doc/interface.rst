Aracari-LZC interface
=====================

The block takes tiles of pixels on an AXI4-Stream slave port and sends each
coded tile on an AXI4-Stream master port, both on the core clock ``clk``.
Software controls it through an AHB-Lite slave on the fabric clock ``hclk``.
The coding algorithm and the stream format are in the specification.

Ports
-----

=====================  ====  =====  ======  ====================================================
port                   dir   width  clock   function
=====================  ====  =====  ======  ====================================================
``clk``                in    1      --      core clock, 140 MHz
``hclk``               in    1      --      fabric clock, 50 MHz, asynchronous to ``clk``
``rst_n``              in    1      --      core reset, active low
``hresetn``            in    1      hclk    fabric reset, active low, released on an ``hclk`` edge
``pix_tdata``          in    48     clk     four 12-bit pixels, pixel 0 in bits 11:0
``pix_tvalid``         in    1      clk     beat valid
``pix_tready``         out   1      clk     beat taken when high with ``pix_tvalid``
``pix_tlast``          in    1      clk     last beat of a tile (checked, not used for framing)
``bs_tdata``           out   32     clk     four stream bytes, byte 0 in bits 7:0
``bs_tkeep``           out   4      clk     bytes present in the beat
``bs_tvalid``          out   1      clk     beat valid
``bs_tready``          in    1      clk     beat taken when high with ``bs_tvalid``
``bs_tlast``           out   1      clk     last beat of a tile
``ahb_hsel``           in    1      hclk    slave select
``ahb_haddr``          in    32     hclk    address, bits 11:2 decoded, 31:12 ignored
``ahb_htrans``         in    2      hclk    transfer type
``ahb_hwrite``         in    1      hclk    write
``ahb_hsize``          in    3      hclk    transfer size
``ahb_hburst``         in    3      hclk    burst type, ignored
``ahb_hprot``          in    4      hclk    protection, ignored
``ahb_hwdata``         in    32     hclk    write data
``ahb_hready``         in    1      hclk    previous transfer complete
``ahb_hreadyout``      out   1      hclk    this slave's transfer complete
``ahb_hrdata``         out   32     hclk    read data
``ahb_hresp``          out   1      hclk    1 for an ERROR response
``irq``                out   1      hclk    interrupt, active high, level
``scan_en``            in    1      --      scan shift enable, 0 in function
``scan_mode``          in    1      --      scan test mode, 0 in function
``scan_in``            in    8      --      scan chain inputs
``scan_out``           out   8      --      scan chain outputs
=====================  ====  =====  ======  ====================================================

Every stream input goes into a register and every stream output comes from
one. ``pix_tready`` is registered, and ``bs_tready`` only loads a register.

Pixel stream
------------

A tile is 1,024 beats in raster order, as the specification gives. The block
takes beats only while ``RUN`` is set and a bank is free, and once it has
taken the first beat of a tile it takes the other 1,023 whatever ``RUN``
does. After a ``CTRL`` write that clears ``RUN``, a tile's first beat can
still be taken up to the fifth ``clk`` edge after the ``hclk`` edge that
follows the end of the write's data phase.

The block counts beats to find the tile's end. ``pix_tlast`` is compared
with that count: if it is high on any beat but the 1,024th, or low on the
1,024th, the block sets ``IRQ_STATUS.FRAMING``. The tile is still taken as
1,024 beats and coded.

Between tiles, ``pix_tready`` waits for ``pix_tvalid``: it rises in the
cycle after ``pix_tvalid`` is first seen high with ``RUN`` set and a bank
free, so that the loader's clocks stay stopped while no tile is offered.
After a tile's last beat ``pix_tready`` is low for at least five cycles,
so the next tile's first beat is taken on the sixth ``clk`` edge after it
at the earliest, even with ``pix_tvalid`` high and a bank free.
``pix_tready`` may also fall after any other beat, for example while both
banks are busy. Beats are never lost or repeated.

In the b1024 derivative both banks share two macros, and the loader's
writes come after the coding side's reads and the lifting engine's
accesses. ``pix_tready`` therefore also falls for a few cycles while the
other bank is lifted or coded, once the loader's two-beat buffer is full.
A loader write waits at most 2 cycles while the other bank is coded, and
at most 11 while it is lifted (12 at the most, when the store moves the
waiting write ahead of the lifting engine). At the imager's rate of a beat
every 32.86 cycles the buffer never fills and ``pix_tready`` stays high
whenever a tile is offered, as in the other products. Offered a beat every
cycle, the derivative takes a tile in about 4,000 cycles while the other
bank is coded and in about 6,800 while it is lifted, instead of 2,560. The
order of beats, the framing check and the bitstreams are the same.

Bitstream
---------

Each tile gives one packet of ``bs_tdata`` beats ending with ``bs_tlast``.
``bs_tkeep`` is ``4'b1111`` on every beat except the last, where it is
``4'b0001``, ``4'b0011``, ``4'b0111`` or ``4'b1111``. Bytes that ``bs_tkeep``
leaves out are zero. The packet is cut at the byte budget that the core
holds when the tile's coding starts, at least 11 ``clk`` cycles before
``bs_tvalid`` rises with the tile's first beat. A ``BUDGET`` write that is
not held reaches the core on the fourth or fifth ``clk`` edge after the
``hclk`` edge that ends its data phase.

While ``bs_tvalid`` is high and ``bs_tready`` low, the beat is held
unchanged. Tiles leave in the order in which they came in.

Registers
---------

The slave decodes ``ahb_haddr[11:2]``. Every register is 32 bits and takes
only word transfers (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0).

==========  ==============  ======  ==========  ==========================================================
offset      name            access  reset       fields
==========  ==============  ======  ==========  ==========================================================
0x00        ``CTRL``        RW      0           bit 0 ``RUN``: 1 lets the block take new tiles
0x04        ``BUDGET``      RW      0           bits 15:0 byte budget a tile, 0 for no limit
0x08        ``STATUS``      RO      --          bit 0 ``CORE_RESET``, bit 1 ``BUSY``, bits 31:16 ``TILES``
0x0C        ``IRQ_STATUS``  W1C     0           bit 0 ``TILE_DONE``, bit 1 ``FRAMING``, bit 2 ``CORE_RESET``
0x10        ``IRQ_ENABLE``  RW      0           bits 2:0, one for each ``IRQ_STATUS`` bit
0x14        ``ID``          RO      see below   bits 31:8 0x4C5A43, bits 7:0 ``LANES``
==========  ==============  ======  ==========  ==========================================================

Bits not listed read 0 and ignore writes.

``STATUS.CORE_RESET``
  1 while the core is in reset, as seen through the crossing.
``STATUS.BUSY``
  1 while the core holds any part of a tile, in a bank or on the bitstream.
  BUSY can fall up to two ``hclk`` cycles before ``STATUS.TILES`` and
  ``IRQ_STATUS.TILE_DONE`` count the tile that ended, so read ``STATUS``
  again after BUSY falls.
``STATUS.TILES``
  Number of tiles whose last beat has been taken since the fabric reset,
  modulo 65,536 (see the resets below for tiles that end close to a
  fabric reset).
``IRQ_STATUS``
  ``TILE_DONE`` is set when a tile's last beat has been taken, ``FRAMING``
  by a framing error on the pixel stream, ``CORE_RESET`` when the core enters
  reset. A write of 1 clears a bit. If an event and a clearing write meet in
  one cycle, the bit stays set.
``ID``
  Identifies the block and gives its lane count: 0x4C5A4304 at 4 lanes.
``irq``
  High while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. It comes from a
  register.

The table gives the ``hclk`` edge on which each event sets its bit in
``IRQ_STATUS``. ``irq`` rises on that edge if the bit is enabled, and a read
whose data phase starts on it returns the bit set and, for ``TILE_DONE``,
the tile counted in ``STATUS.TILES``.

==============  =====================================================  =======================
bit             counted from                                           set on
==============  =====================================================  =======================
``TILE_DONE``   the ``clk`` edge at which the hub takes the tile's     the 4th or 5th ``hclk``
                last beat                                              edge after it
``FRAMING``     the 4th to 7th ``clk`` edge after the beat with the    the 4th or 5th ``hclk``
                error is taken (4th to 67th in the b1024 derivative,   edge after it
                whose loader writes wait for the store)
``CORE_RESET``  ``clk`` edge 5 of the core reset (see the resets       the 5th or 6th ``hclk``
                below)                                                 edge after it
==============  =====================================================  =======================

Framing events reach the fabric at least ten ``clk`` cycles apart. An error
whose event would follow the one before by fewer than ten ``clk`` edges is
sent on the tenth edge, and every error in that time gives that one event.

Transfers
~~~~~~~~~

The slave answers in the data phase of every transfer. Reads and writes of
mapped registers complete with no wait state and an OKAY response, except a
``BUDGET`` write that meets a budget still crossing into the core (below).
A read in the cycle after a write to the same register returns the value
just written.

The slave gives the two-cycle ERROR response (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high) and changes nothing for:

* an address from 0x18 to 0xFFC,
* a transfer that is not a word, or not aligned,
* a write to ``STATUS`` or ``ID``,
* a write to ``CTRL`` or ``BUDGET`` while ``STATUS.CORE_RESET`` is 1.

IDLE and BUSY transfers get a zero-wait OKAY response.

A ``BUDGET`` write sends the value into the core with a request toggle, and
the core acknowledges it. A second ``BUDGET`` write that arrives before that
acknowledgement is held with wait states (``ahb_hreadyout`` low, ``ahb_hresp``
low) until the acknowledgement arrives or the slave sees the core in reset,
and then completes with OKAY. Writes to other registers are never held. A
held write waits at most 6 ``hclk`` cycles, however long a core reset
lasts (see the wait bound below).

A ``BUDGET`` write that completes while the slave sees the core in reset is
written to ``BUDGET`` but not sent, because the core cannot take it. Once
the core has left reset and has taken any value that was already crossing,
the slave sends ``BUDGET`` again, so the first tile after the reset is cut
at the last budget written. The slave sees the core in reset exactly when
``STATUS.CORE_RESET`` reads 1, and a write whose address phase meets it
still gets the ERROR response above.

Wait bound
~~~~~~~~~~

A held ``BUDGET`` write waits longest when the core reset hides the
acknowledgement of the value ahead of it at the last moment and the fabric's
synchronizer of the core's reset state resolves one edge late. Counting
``hclk`` edges from H0, at which the first value's request toggles and the
second write's address phase is taken, at 20 and 7.142 ns:

=====  ========  ================================================================
edge   time      event
=====  ========  ================================================================
H0     0         ``ahb_hreadyout`` falls: the write is held
--     3.6 ns    the request passes the core's synchronizer, and the core takes
       to 25 ns  the first value and toggles its acknowledgement
--     39.3 ns   the core reset reaches the core registers (edge 5 of the reset
                 order above), clears the acknowledgement before the fabric
                 samples it, and drops the core's reset state
H2     40 ns     the acknowledgement is lost, and the first stage of the
                 core-state synchronizer resolves late
H3     60 ns     that stage takes the core's reset state
H4     80 ns     the synchronizer's output shows the core in reset
H5     100 ns    ``STATUS.CORE_RESET`` rises and the slave sees the core in reset
H6     120 ns    ``ahb_hreadyout`` rises: the write completes after 6 wait states
=====  ========  ================================================================

A held write therefore waits at most 6 ``hclk`` cycles, and 5 if every
synchronizer resolves at the first edge. A reset that starts earlier
releases the write sooner, and one that starts later comes after the
acknowledgement, which releases it. Without a core reset the write waits
at most 5 cycles. ``make proofs-eco`` proves the bound of 6 over the
control unit, the crossing and the core reset sequencer, with both clocks
from a free phase and every synchronizer free to resolve one edge late, and
finds the sequence above as the counterexample to 5.

Release 1.5
~~~~~~~~~~~

Release 1.5 is the frozen design that release 1.6 changes in metal alone.
At its ports it differs from release 1.6 in two cases only:

=============================================  ==================================  ==================================
case                                           release 1.5                         release 1.6
=============================================  ==================================  ==================================
a ``BUDGET`` write held while the core enters  the write waits for the whole       the write completes within 6
reset, behind a value still crossing or        core reset, and the bus with it     ``hclk`` cycles, and its value is
behind a request that an earlier core reset    (76 or 77 ``hclk`` cycles after a   sent after the reset
left pending                                   reset of 200 ``clk`` cycles)
a ``BUDGET`` write that is not held, whose     sent into the core in reset, and    sent after the reset only
data phase meets the slave's first cycle of    sent again by the resend after it
seeing the core in reset
=============================================  ==================================  ==================================

In the second case release 1.5 toggles the budget request twice and release
1.6 once. A core reset clears the core's acknowledge toggle but not the
fabric's request toggle, so whether a budget is pending after a later core
reset depends on that count until a fabric reset clears both. The waits of
``BUDGET`` writes near a later core reset can therefore differ from release
1.5's in either direction, each within the bound.

In both releases the core ends with the last budget written, and no tile
can start before it arrives, because ``CTRL`` writes are refused until
``STATUS.CORE_RESET`` falls and coding starts at least 1,024 ``clk`` cycles
after ``RUN`` is set.

Resets
------

Both clocks must run while their reset is low. ``rst_n`` must stay low for
at least two ``clk`` cycles and ``hresetn`` for at least one ``hclk`` cycle.

``rst_n`` is sampled on ``clk`` by a two-flop synchronizer, so its assertion
and its release both take effect on ``clk`` edges. Counting the first ``clk``
edge after ``rst_n`` falls as edge 1, the core resets in this order:

=====  ===================================================================
edge   effect
=====  ===================================================================
3      the stream ports are told to close
4      ``pix_tready``, ``bs_tvalid`` and ``bs_tlast`` fall, on the edge;
       a beat offered with ``pix_tready`` high at this edge is still taken,
       as is a bitstream beat taken by the hub at it
5      every other core register is reset, and ``STATUS.CORE_RESET``
       starts to rise through the crossing
=====  ===================================================================

A synchronizer that resolves late moves every step one edge later. No
transfer is accepted at an edge at which the logic behind the port is in
reset, and the port handshake signals never change between edges. On
release, counting the first ``clk`` edge after ``rst_n`` rises as edge 1, the
core leaves reset at edge 5 and ``pix_tready`` may rise from edge 7.
``STATUS.CORE_RESET`` stays 1 until the fabric has seen it and the core has
left reset, so even the shortest core reset clears ``CTRL.RUN`` and sets
``IRQ_STATUS.CORE_RESET``. It falls within four ``hclk`` cycles after edge 7
of the release if ``rst_n`` was low for at least 13 ``clk`` cycles. After a
shorter reset the core waits until the fabric has seen the reset, and
``STATUS.CORE_RESET`` falls within eight ``hclk`` cycles after edge 7. The
fabric takes the event only once it has seen the core out of reset after
its own reset, so a core reset that the fabric first sees as it leaves its
own reset sets no ``IRQ_STATUS.CORE_RESET``, and one that ends while the
fabric is still in reset may not show in ``STATUS.CORE_RESET`` at all.

The core then takes no tile until ``RUN`` is set again, because the core
reset clears ``CTRL.RUN`` (the fabric sees ``STATUS.CORE_RESET`` rise and sets
``IRQ_STATUS.CORE_RESET``), and the core counts ``RUN`` only after it has
seen it low. A tile cut by the reset is not finished:
``bs_tvalid`` falls without ``bs_tlast``, and the hub discards it. A tile
whose last beat the hub takes, up to and including edge 4, is counted in
``STATUS.TILES`` and sets ``IRQ_STATUS.TILE_DONE``, since the tile-done
event survives a core reset alone.

A core reset also discards a pixel tile that the block had partly taken.
The hub must drop the rest of that tile and resume at a tile's first beat,
because the block finds each tile's end by counting beats. A hub that went
on with the cut tile would shift every later tile, and each would be coded
from beats of two tiles and set ``FRAMING``. A framing error on a beat
taken fewer than seven ``clk`` edges before edge 5 of a core reset (67 in
the b1024 derivative, and nine more while an earlier error's ten cycles
run) may go unreported, because the reset discards the check.

While ``hresetn`` is low, the slave answers nothing and holds
``ahb_hreadyout`` high and ``ahb_hresp`` low, and ``irq`` is low. The first
transfer may start in the cycle after ``hresetn`` rises, and is served. A
fabric reset alone leaves tiles in the core running to their end, and
``STATUS.TILES`` restarts from 0. The fabric loses every ``TILE_DONE`` and
``FRAMING`` event that the core sends up to the fourth ``hclk`` edge after
``hresetn`` rises, and keeps those sent from the fifth edge on. A tile whose
last beat the hub takes up to that fourth edge is therefore not counted,
and one taken from the fifth edge on is. The core takes no new tile until
``RUN`` is set again, although a tile may still start in the first five
``clk`` cycles after ``hresetn`` falls.

When both resets are released, ``BUDGET`` is 0 (no limit) in the core too. A
fabric reset alone clears the core's copy of the budget on the third or
fourth ``clk`` edge after ``hresetn`` falls, while the tile being coded keeps
the budget it started with. After a core reset alone, ``BUDGET`` keeps its
value, and the slave sends it into the core again as the core leaves reset,
so the first tile after the reset is cut at the budget that the register
holds.
