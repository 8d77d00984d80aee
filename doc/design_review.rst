Design review
=============

The plan was reviewed before design work began. The reviewers had taken no
part in it and worked from the requirements and the plan alone. Each worked
concrete cases through one kind of failure: ordinary operation, limits,
errors and mode changes, and the budgets. Only faults shown by a failing case
were reported, and the plan was corrected for each. No requirement was eased.

The table gives each finding, the fix taken into the specification, and the
test or run that covers it. "Bench" names a run of the top-level testbench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 14 6 26 26 24

   * - #
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - Coder meets children before parents
     - high
     - With Morton addresses of the in-place positions, HL1 at (1, 0) is
       address 1, its parent address 4 and its grandparent 16. 1,920 of
       4,032 coefficients come before their parent, so a decoder cannot
       tell where the next bit belongs.
     - Tree order is the Morton index of the pyramid layout. The children of
       *a* are ``4a`` to ``4a+3`` and a bank word is one sibling group. The
       loader and the lifting engine address through the position map.
     - Model tests: lossless round trip of every test tile at full budget.
       Bench ``workload`` and ``mixed``: every beat compared with the model.
   * - 2
     - Marker port collides at 4 lanes, and the write drops late updates
     - high
     - A read at cycle 4k and a write at 4k+4 meet the next word's read.
       With the write given priority each word takes 5 cycles, 19,232 cycles
       a tile against 16,384, and the write at cycle 4 misses the updates of
       the third and fourth groups.
     - One read of each word before its first group, an update per group
       with forwarding within 5 cycles, one write after the last group, and
       reads and writes in fixed, different slots (9 accesses in 16 cycles).
     - Bench ``workload``: ``FIGURE tile_cycles`` (15,428) held to the
       coding side's budget of 15,724, with every beat compared with the
       model.
   * - 3
     - AHB-Lite slave cannot answer under the all-registered port rule
     - high
     - A read whose ``ahb_hrdata`` is loaded before its address is decoded
       returns the previous register, and the first cycle of an ERROR
       response cannot be produced.
     - The address phase is decoded from the ports into the response
       registers (9.4 ns available). The interface specification states the
       wait states and the two-cycle error.
     - Bench ``ahb``: every register back to back, unmapped addresses,
       refused writes.
   * - 4
     - SRAM input hold unplanned at the slow corner
     - high
     - ``A_DIN`` and ``A_BM`` need up to 1.1 ns and ``A_ADDR`` 0.85 ns of
       hold at slow_1p08V_125C. A channel register gives about 0.3 ns, so
       some 770 pins miss by about 0.8 ns.
     - SRAM clock pins clocked about 0.7 ns early. The rest is repaired at
       both corners, with room for 1,500 delay cells in the channels.
     - Sign-off run signoff-3: hold +0.089 ns at the fast corner and
       +0.332 ns at the slow one, after the tree (SRAM clock pins 0.50 to
       0.72 ns early) and routing.
   * - 5
     - Resynchronizing ``hresetn`` loses the first AHB access
     - high
     - AHB-Lite releases HRESETn synchronously and may start a transfer in
       the next cycle. A two-flop synchronizer keeps the slave in reset two
       more cycles while ``ahb_hreadyout`` is 1, so a ``BUDGET`` write
       completes OKAY and is lost.
     - ``hresetn`` is used as released, timed against ``hclk`` with the AHB
       budget.
     - Bench ``fabric_reset``: write and read back in the first cycle after
       ``hresetn`` rises.
   * - 6
     - A reset of one domain alone fires the crossing
     - high
     - After three tiles the core's done toggle is 1. A core reset during
       tile 4 clears it, and the fabric counts a done tile and raises ``irq``
       for a cut tile. A start toggle likewise starts an unrequested run.
     - Crossing flops on both sides are reset by either domain's reset,
       released through the local synchronizer. ``STATUS`` shows the core in
       reset, and the core reset clears ``RUN``.
     - Bench ``core_reset`` and ``fabric_reset`` in mid-traffic: no spurious
       ``irq``, no spurious start, exact tile count.
   * - 7
     - Stream handshakes change between clock edges on a core reset
     - medium
     - ``rst_n`` asserted 0.2 ns before an edge drops ``pix_tready`` and
       ``bs_tvalid`` inside the hub's setup window, and ``bs_tvalid`` falls
       with no ``bs_tlast``.
     - Stream port registers are cleared at a clock edge by a registered
       reset. The interface specification states how a cut tile is
       signalled.
     - Bench ``core_reset`` with ``pix_tvalid`` and ``bs_tready`` active.
   * - 8
     - Bank channels too narrow
     - medium
     - An 80 um channel holds about 200 registers, 280 hold cells and the
       BIST tie-offs, and 255 to 320 buses leave its mouth on about 380
       tracks.
     - 140 um bank channels. The request select moved to the logic strip,
       so one write bus and one read bus cross each mouth.
     - Global route of runs route-2 to route-5: no gcell edge over
       capacity at the channel mouths or anywhere else.
   * - 9
     - Locked planned size is twice the estimate
     - medium
     - ``cells = 62000`` lets 93,000 synthesized cells pass the size check.
     - None. The ceiling is deliberately twice the estimate, since synthesis
       settings alone move the count by half. The size is held by setting
       ``LANES`` to the count nearest 31,000 and by the outline fixed at RTL
       freeze.
     - First synthesis: cell count and ``LANES`` in ``runs/``.
