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

Second review
-------------

A second review of the plan and the requirements, made while the first
layout was being signed off, reported five cases found by reading alone.
Each was turned into a test or a check and run on the design as it stood.
Where it failed, the design was changed at the cause and the check run
again. The RTL changes came after the RTL freeze and keep the outline.

.. list-table::
   :header-rows: 1
   :widths: 4 14 6 26 26 24

   * - #
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 10
     - Lifting rows before columns differs from the JPEG 2000 lossless path
     - high
     - A tile that is zero after the level shift but for 1 at row 0,
       columns 0 and 2, gives HH1(0, 0) = 1 with rows first and 0 with
       columns first, as ITU-T T.800 filters. The model, its decoder and the
       RTL agreed with each other, so every lossless test passed, but a
       JPEG 2000 decoder on the ground restores other pixels.
     - Columns first, then rows, at each level, and the inverse in the
       opposite order, in the specification, the model and the lifting
       engine's pass order.
     - Model tests ``test_two_pixel_tile_by_hand`` (hand-computed
       coefficients) and ``test_lifting_matches_reference`` (a separate
       transform written from T.800's equations, 12 tiles), both seen to
       fail with rows first. Bench runs compare every beat with the
       regenerated vectors.
   * - 11
     - A reset of one domain clears crossing flops that the other, running
       domain samples
     - high
     - ``hresetn`` falls just before a ``clk`` edge while a tile is coded.
       The core-side crossing flops that carry the budget and ``RUN`` clear
       at once, because either reset cleared them asynchronously, and the
       packer and sequencer sample them as they change. ``rst_n`` alone did
       the same to the status flops that the running fabric reads.
     - Each domain's reset reaches the other only as data through a
       synchronizer that the receiving domain's reset does not clear. A
       fabric reset clears the core's budget on an edge, and the budget is
       taken from a fabric register that no reset clears. The event toggles
       are cleared only while both domains are in reset, and the fabric
       raises no event for seven cycles after its reset. The core's reset
       state is held until the fabric has echoed it back, so a short core
       reset always clears ``RUN``.
     - ``make reset-order``: resets at varied phases, with assertions that
       the crossing's outputs change only on their own clock's edges, seen
       to fail on the earlier RTL.
   * - 12
     - The pixel port takes beats after the core reset is asserted
     - high
     - ``rst_n`` falls between two edges while ``pix_tready`` and
       ``pix_tvalid`` are high. The loader's flops clear at once, but
       ``pix_tready`` falls only one or two edges later, so the hub hands
       over beats that no running logic takes. A reset close to an edge
       also let the stream output registers sample a changing clear.
     - ``rst_n`` is sampled as data by a two-flop synchronizer. The stream
       ports close one edge before the logic behind them is reset, and open
       one edge after it is released.
     - ``make reset-order``: no beat at an edge at which the loader or the
       packer is in reset, and no handshake change between edges, seen to
       fail on the earlier RTL. Bench ``core_reset`` checks the edges that
       the interface specification gives.
   * - 13
     - An AHB-Lite read right after a write returns the old value
     - medium
     - ``BUDGET`` holds 1000. A write of 2000 is followed, with no idle
       cycle, by a read of ``BUDGET``, whose address phase ends at the edge
       that stores the write data. A read decoded into ``ahb_hrdata`` from
       the registers at that edge returns 1000.
     - None needed. The read data is chosen from each register's next
       value, which includes the write in its data phase.
     - Bench ``ahb_pipelined``: each register written and read back in the
       next transfer with no idle cycle, including a ``BUDGET`` write held
       by wait states and a W1C clear of ``IRQ_STATUS``.
   * - 14
     - Two lanes cannot keep up with the imager's 14 Mpixel/s
     - medium
     - At 14 Mpixel/s a tile arrives over 33,646 cycles, and the other
       bank must be lifted and coded in that time. At 2 lanes coding alone
       takes 31,060 cycles and lifting at least 5,376 more.
     - ``LANES`` stays 4, and the specification states that 2 lanes cannot
       sustain the imager's rate. The sustained run then showed a second
       fault at 4 lanes: the loader and the lifting engine shared one bank
       select, so the hub waited through each tile's lifting and queued up
       to 172 beats. Each bank now has its own state, and the loader, the
       lifting engine and the coding side take the banks in turn.
     - Bench ``sustained``: beats offered evenly at 14 Mpixel/s over six
       tiles, at most 2 beats queued at the hub (1 measured, 33,646
       cycles between tiles).

Review of the clock gating
--------------------------

The clock gating of release 1.2 changes the clocking plan, so it was
reviewed before the release by a reviewer who had no part in the change and
worked from the requirements, the plan and the changed RTL. The review ran
the changed RTL and release 1.1's side by side on the same random traffic,
with every output compared in every cycle: tiles cut at the budget,
bitstream stalls, framing errors, resets of either domain in mid-traffic,
budget and RUN writes while the core clock is stopped, and scan phases. It
also put each new gate to the equivalence checker against a copy with that
gate's enable tied high.

.. list-table::
   :header-rows: 1
   :widths: 4 14 6 26 26 24

   * - #
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 15
     - A beat left at the bitstream port after a short reset in scan mode
       is never taken off
     - low
     - With ``scan_mode`` high the reset ports act directly. A core reset
       pulse that covers no ``clk`` edge, while a beat waits with
       ``bs_tready`` low, resets the sequencer and the packer's tile state
       but clears no port register, because they are cleared only on an
       edge. The root gate then stops with ``bs_tvalid`` high, and when the
       hub raises ``bs_tready`` the beat stays on the port, where release
       1.1 dropped ``bs_tvalid`` on the next edge. The lockstep run at seed
       21 differs at ``clk`` cycle 2,974,898.
     - Open in release 1.2. With ``bs_tvalid`` in the root gate's enable a
       waiting beat keeps the core clock until the hub takes it, and seed
       21 passed (commit bed1e06). The layout of that RTL read setup at the
       slow corner at 0.973 ns in sign-off (run release-5), under the
       release floor of 1.10 ns, so the term was taken out again. The
       functional mode is not affected, since its reset sequencer clears
       the port on an edge.
     - ``make lockstep``: seeds 13, 14 and 21, 3,000,000 ``clk`` cycles
       each, against the RTL of release 1.1. Seed 21 gives core reset
       pulses shorter than a ``clk`` cycle in scan mode. It failed on
       release 1.2's RTL and passes from release 1.4's.
   * - 16
     - Finding 15 is mended by a metal-only ECO on release 1.2's layout,
       not by a new layout
     - low
     - As finding 15. The fix of bed1e06 cost no timing of its own: on
       release-5's layout the ``bs_tvalid`` term's path to the root gate's
       enable had 3.95 ns of setup slack. Its worst path, 0.973 ns, ran
       from ``u_sequencer.load_bank`` to ``u_bank1.addr_q[0][7]``, the bank
       address select, across about 600 um, with a weak buffer
       (``sg13g2_buf_1``, 0.97 ns) on the crossing. Release 1.2's layout
       reads the same path at 2.277 ns. Release-5 had 22 endpoints under
       1.10 ns (both banks' address registers and the lifting datapath),
       release 1.2 none. Any RTL change resynthesizes and places the block
       anew, and the flow repairs setup only to 0.1 ns of margin, so the
       1.10 ns floor holds or not by the draw of that rebuild.
     - Release 1.3: ``scan_mode`` joins the root gate's test enable, which
       becomes ``scan_en | scan_mode``, so the core clock runs throughout
       scan mode as in release 1.1. The spare mux ``spare_19_mux2_1_0``,
       with ``scan_mode`` on its select and the tie-high on the selected
       input, makes the OR, wired in Metal1 to Metal3 on release 1.2's
       routed layout. The test enable is held constant in both timed
       modes, so the term adds no cell to a timed path, where the same term
       on the enable pin would add the mux to the root enable path of the
       functional mode. ``scan_en`` stays in the OR, so a shift opens the
       gate with or without ``scan_mode``.
     - ``make short-reset``: five short pulses in scan mode at a waiting
       mid-tile and last beat, on the RTL (passes) and on release 1.2's RTL
       from its commit (fails, listed), and ``make short-reset-netlist`` on
       the routed netlist. ``make lockstep``: seeds 13, 14 and 21, all
       passing. ``make proofs``: the root gate on the RTL with
       ``scan_mode`` free, and on release 1.2's RTL as the expected
       counterexample. Release 1.4 carries the term in its RTL, and also
       ``bs_tvalid`` in the root gate's enable: at 7.142 ns lockstep seed
       21 ended a scan spell with such a beat still waiting, and with the
       test enable alone the gate then stopped with ``bs_tvalid`` high
       (22,951 mismatches from ``clk`` cycle 663,040).

In the same review the equivalence checker proved the crossing's event gate
and the budget request gate equal to the ungated registers. For the root
gate and the AHB-Lite response gate it found no relation between the
registers within budgets of 39 to 51 minutes. The response gate was then
proved with SymbiYosys (PDR on a miter of the gated and ungated registers;
a copy without ``data_held`` in the enable fails at step 5). For the root
gate a k-induction of depth 8 with SymbiYosys proved, in the functional
mode (``scan_en`` and ``scan_mode`` at 0) and outside a core reset, that no
register behind the gate changes and no macro sees a clock edge at an edge
that follows a low enable. It assumes the macros do nothing on an edge with
``A_MEN`` low and a behavioural latch for the clock gate. With
``scan_mode`` free the property is false, by finding 15. These proofs ran
in the review's own folder. Since release 1.3 they are made from the RTL by
``make proofs``, outside CI, with the root gate also proved on the patched
RTL with ``scan_mode`` free (the specification's clock gate proofs).

Eight lockstep runs of 8,000,000 ``clk`` cycles on the changed RTL passed.
With the root enable's ``busy`` term, its ``ready_q`` term or its port clear
term removed, the ports differed in at least one run. Without ``wake`` the
ports agreed, but the induction failed: ``wake`` covers the bank read tail
after a cut tile whose ``tile_sent`` follows the coder's abort at once.
Without the loader's ``done_q`` and ``error_q`` nothing differed and the
terms are redundant. They are kept, since they cost one OR input each.

Review of the 140 MHz grade
---------------------------

The plan of release 1.4, a 140 MHz core clock on release 1.3's outline and
pins, was reviewed before the work by a reviewer who had no part in it and
worked from the requirements, the locked limits and the project as it stood
at release 1.3. The plan was corrected for each finding below. No
requirement was eased. The fixes of structure that the work then made (the
read registers' later clock, the bank turn copies and the lifting engine's
one-hot entry selects) add no cycle inside a unit and change no port's
behaviour, so they did not change the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 14 6 26 26 24

   * - #
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 17
     - The grade is decided by the SRAM clock lead, which nothing holds
     - high
     - Release 1.2's worst setup endpoint is ``u_bank1.rdata1_q[47]``,
       loaded straight from a 512 x 64 macro (6.42 ns access at slow). At
       7.142 ns it keeps about 0.12 ns, and the tree stage gave leads of
       only 0.50 to 0.72 ns, so the read path can go negative at a rebuild
       whatever the repair does. The layout before the tree changes read
       it at 0.173 ns in sign-off, with leads of 0.46 to 0.57 ns.
     - Each macro has a least read lead (0.32 ns for the 512 x 64 macros,
       from the read path) and a most input lead (4.0 ns, from the input
       paths and the bank gates' enables), derived in the specification.
       The tree stage aims 0.5 ns over the least, with buffers ahead of
       the read registers' clock gate, and stops if a lead at the slow
       corner falls outside its range.
     - The tree stage's lead lines in every build (``cts.log``); sign-off
       setup at the slow corner on the read registers (run grade-4:
       0.578 ns at ``u_bank1.rdata1_q[0]``, the block's worst path).
   * - 18
     - The framing hold-off is sized for 115 MHz
     - high
     - The crossing merges framing errors closer than 8 core cycles so
       that each toggle level lasts over three fabric cycles: 8 x 8.695 =
       69.6 ns, but 8 x 7.142 = 57.1 ns, under 60 ns.
     - The hold-off is 10 core cycles, 71.4 ns, and every crossing rule
       that depends on the clock ratio is given again at 140 MHz in the
       specification.
     - ``make framing-holdoff``: framing errors at every spacing up to one
       past the hold-off, each toggle level measured, on the RTL (shortest
       level 71.4 ns) and on release 1.3's crossing (57.1 ns, fails as it
       must).
   * - 19
     - The fallback cannot pass sign-off
     - medium
     - After three missed attempts, an SDC at 7.5 ns fails the 7.142 ns
       goal, which then needs a pending row, and ``--release`` allows
       nothing open.
     - A grade that ships below 140 MHz sets both its SDC and its goal to
       the shortest period that passes, and the record and README give the
       best figure at 7.142 ns and what limits it.
     - Not needed: release 1.4 passes at 7.142 ns (release run release-7).
   * - 20
     - A spare cluster at the root gate's final site can't be placed
     - medium
     - Placement put the root gate beside the clk pin and then the spares;
       the tree stage moved the gate about 800 um north to (449.8, 850.5)
       um. An added cluster also changes the count of 252.
     - The root gate is placed at the centre of its clock pins and fixed
       before the spares, with a cluster 12 um east of it, and the tree
       stage stops if the gate moves. The mix gains an OR2 and gives up one
       inverter: 264 cells in 22 clusters.
     - ``make spares``: the cluster nearest the root gate and its distance,
       failing over 30 um.
   * - 21
     - The abstract comparison has no reference and fails as a plain diff
     - medium
     - Release 1.3's LEF is built only by the ECO, which leaves HEAD; it
       lists supply pins first, and pin antenna data changes with any new
       layout.
     - Release 1.3's LEF was rebuilt once from its commit and matched its
       recorded SHA-256. ``scripts/compare_abstract.py`` compares outline,
       pin names, layers, rectangles, edge order and supply shapes against
       a reference generated from it, lists antenna changes without judging
       them, and fails on an altered LEF.
     - ``make compare-abstract`` in the final checks; its tests in
       ``tests/flow``.

Smaller points taken into the plan: the sustained bench is paced in core
cycles, so it offers 17.05 Mpixel/s at 140 MHz; design.json's clock period
feeds the bench's ``+period_ns`` and the power runs; the routed setup margin
of 0.5 ns exceeds the slack expected at 140 MHz and keeps hold repair off
paths near the setup limit; the mutant floor is the specification's bars,
since the locked bench can't gain tests; and ``make short-reset`` no longer
depends on the ECO's copy of the RTL.

Review of the compact derivative
--------------------------------

The plan of release 1.5, release 1.4's RTL, constraints and 140 MHz grade
in a smaller 3:2 outline with the standard product kept, was reviewed before
the work by a reviewer who had no part in it and worked from the
requirements, the locked limits and the project at release 1.4. Its first
target was 80% of the standard's die area. The plan was corrected for each
finding below, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 14 6 26 26 24

   * - #
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 22
     - The strip west of the column cannot hold the lifting engine in a
       die of 80% of the standard's area, and loses a third of its
       north-south tracks
     - high
     - At 1,073 x 1,609.5 um the strip is 242 um wide in rows. After the
       30 um pin-edge band (40%), the 80 um column-edge band (45%) and the
       select-gate grid, about 56 um stays free at bank-channel height,
       against the lifting engine's 150,135 um2 after the scan swap, and
       the vertical tracks on Metal2 and Metal4 fall from 1,154 to 756 for
       the same traffic. With the standard's bands the die must be at least
       about 1,102 x 1,653 um.
     - The outline is derived in the specification from the binding one of
       three figures: the engine's area against the strip, the nets that
       cross horizontal cuts of the strip on release 1.4's global routes
       against the derivative's tracks, and the regions and channels
       beside the column. The cap is 85% of the standard's area, and the
       goal is set at the derived outline before the first detailed route.
       The coder channel grows to 200 um to give the engine room beside
       the strip, and the tracks then bind: 1,090 x 1,635 um, 82.5%.
     - Runs compact-before (the standard's floorplan at 1,104 um:
       overflow at the bank 1 mouth, the engine 0.273 ns short at
       placement) and compact-gr-1 to compact-gr-7 (the global-route
       trials); the release run of both products.
   * - 23
     - The derivative's utilization fails the project's own checks
     - medium
     - The floorplan check read the first unindented ``set
       target_utilization`` of the settings, and the Makefile's reader
       printed every ``set`` line, so a product's own value was never seen
       or was read as two numbers.
     - Each product has its own target and tolerance (the standard 54%
       within 6 points, the derivative 66% within 3), and one reader takes
       the selected product's file after the flow's own, for the Makefile
       and every check. The floorplan check also holds the die to the
       product's width and a 3:2 shape.
     - ``tests/flow``: the reader's override and a missing name, and the
       floorplan check failing on a layout of another outline against each
       product's settings; ``make check-floorplan`` on each product in CI
       and in the release run.
   * - 24
     - Fixed floorplan figures break in a smaller core
     - medium
     - The core's bottom edge snaps to a row, so at the 80% die the
       regions beside the column total 118 um (56.7 um south), under the
       spares stage's 60 um gap minimum, which drops a cluster (252 cells,
       not 264). The south pins started from the fixed 440 um strip width,
       so 16 of 22 fell under the macro column.
     - The spare gap is derived from a cluster's rows and halos (23.34 um),
       the west pin span from the column, the south pins from the strip
       between its bands, and the floorplan stops if the south pins leave
       the strip. The standard keeps release 1.3's pin positions. The spare
       plan is 22 clusters and 264 cells in both products, and the spare
       check holds each to that count.
     - ``make spares`` and ``make pin-order`` on each product; the
       floorplan's stop on the compact-before layout's south pins
       (240 to 340.8 um against a column edge at 293.4 um); the trial at
       1,080 um, whose 22.68 um south region dropped a cluster.
   * - 25
     - The fallback relaxed the target
     - medium
     - After three missed attempts the plan set the goal at whatever area
       passed, so sign-off would pass and the README call the product
       signed off at a target it missed.
     - The goal stays at the derived area. A miss after three
       well-founded attempts stays in ``signoff/pending`` with its best
       figure and cause, hand-off goes on from the best routed database,
       and the README says that the derivative is not signed off at its
       target.
     - Not needed: the derivative meets its goal at the first detailed
       route (run compact-1) and in the release run.

The review also found these sound: the outline arithmetic, the macro area
(743,079 um2) and the column's fit, the west pin pitch kept with the
pattern moved by whole grid steps, the supply stripes at the smaller width,
the strap-fed IR margin, the lock passing for a configuration that includes
the locked limits, the extra DRC rules run from a configuration that sets
them on without including one that sets them off, the SRAM read lead, and
the spares within 2%.

Review of the held write's ECO
------------------------------

The plan of release 1.6, a held ``BUDGET`` write completed once the slave
sees the core in reset, its value kept and sent by the resend, made as a
metal-only change of both products' release 1.5 layouts with a patch in
``eco/``, was reviewed before the work by a reviewer who had no part in it
and worked from the requirements, the locked limits and the project at
release 1.5. The plan was corrected for each finding below, and no
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 14 6 26 26 24

   * - #
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 26
     - A wait-bound proof on the control unit alone cannot pass
     - medium
     - In the response gate proof's miter, ``budget_pending`` and
       ``core_in_reset`` are free inputs. A held write with
       ``budget_pending`` at 1 and ``core_in_reset`` at 0 forever keeps
       ``ahb_hreadyout`` low on the patched RTL as on release 1.5's, so
       the property fails on both. The bound rests on the crossing, where
       a core reset clears the acknowledge and raises ``core_in_reset``
       within a fixed count.
     - The bounded wait is proved over the control unit, the crossing and
       the core reset sequencer together, with both clocks and their
       period ratio stated. It must pass on the patched RTL and fail on
       release 1.5's.
     - ``make proofs-eco``: 6 wait states proved on the patched copy,
       5 refuted by a core reset that hides the acknowledgement behind a
       late synchronizer, release 1.5's RTL refuted by a write held
       through the reset, the response gate proved on the patched copy
       (interface specification, "Wait bound").
   * - 27
     - A constraint for the toggle clear would rebuild the frozen design
     - medium
     - Every flow stage depends on the constraint files, so a new
       constraint there reruns synthesis to routing for both products:
       ``make`` no longer rebuilds release 1.5, and each ECO's frozen
       start moves.
     - The question is answered from release 1.5's sign-off reports. A
       constraint it needs goes into a file that only the ECO
       configurations list, and a path that metal alone cannot repair
       becomes a pending row.
     - Release 1.5's sign-off reports time the clear's release as recovery
       and removal at the toggles (+6.04 and +0.217 ns on the standard,
       +6.06 and +0.212 ns on the derivative), so no constraint was added
       (specification, "Clocks, resets and crossings"); ``make
       frozen-views`` on both products in the release run.
   * - 28
     - Sign-off's bench never reaches the changed logic
     - medium
     - The locked bench fails any ``BUDGET`` write held over 8 cycles, so
       it never holds one across a core reset. A mutant that drops the new
       term behaves as release 1.5 and survives; the draw stands at 26 of
       30 against 85%, and coverage has 0.08 and 0.17 points to spare.
     - The ECO's test patch adds the directed case to the copy of the bench
       that the ECO configurations run, adding checks and removing none,
       and the change is written as plain expressions with no new branch.
       Bench, coverage and mutants run on an ECO configuration before the
       layout is signed off.
     - The ECO configurations' bench, coverage and mutants (the new term's
       mutant caught, the draw as at release 1.5, 86.7% and 90%), their
       goal on the bench's longest held wait; ``make held-budget`` (252
       variants, release 1.5's RTL a listed miss) and ``make
       held-budget-netlist`` on each ECO netlist.
   * - 29
     - "Every other transfer behaves as in release 1.5" is false, and a
       lockstep without core resets cannot see it
     - medium
     - An unheld ``BUDGET`` write whose data phase meets the rising
       ``core_reset_q`` is sent in release 1.5 and not in the plan, so a
       write just after ``STATUS.CORE_RESET`` falls waits 1 or 2 cycles
       instead of about 5. Both are within the bound, and the core ends
       with the right value.
     - The interface specification states every difference at the ports
       from release 1.5. The lockstep runs against release 1.5's RTL on the
       seeds with core resets (13, 14 and 21) too, every output compared
       except the wait counts of ``BUDGET`` writes near a core reset, which
       are held to the bound.
     - ``make lockstep-eco``: seeds 13, 14 and 21 and three seeds with a
       core reset every 20,000 cycles, against release 1.5's RTL; the
       same runs fail with the exception off. The interface specification
       lists both differences.

The review also found these sound: the value path for core resets of 2,
200 and 10,000 cycles, a wait bound of about 7 ``hclk`` cycles in the worst
case (the proof later gave 6), ``core_reset_q`` high for at least 4 cycles after the shortest reset, the
ERROR response keeping its priority while the new term acts only on a
held cycle, a fabric reset during the held write clearing it as before,
the first cycle after ``hresetn`` rises, the response gate's enable
covering the held cycles, the spares of the cluster beside the control
unit sufficing, the locked bench accepting the new behaviour unchanged, and
CI's time.

Review of the b1024 derivative
------------------------------

The plan of release 1.7, a derivative at 115 MHz whose two coefficient
banks share two ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, interleaved by
word parity as each bank was across its two, with the coding side given
priority, was reviewed before the work by a reviewer who had no part in it
and worked from the requirements, the locked limits and testbench, and the
project at release 1.6. The plan was corrected for each finding below, and
no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 14 6 26 26 24

   * - #
     - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 30
     - The die-area ceiling ignored the bound that set the compact's
       outline
     - high
     - The compact's width was set by the tracks along the strip, not by
       its area: 594 nets at its worst cut need a strip of at least
       253.4 um. The 1024 x 64 is as wide as the 512 x 64, so a 3:2 die of
       the compact's area less the macro saving (1,709,633 um2) gives a
       strip of 236.4 um with 739 tracks, under the 792 needed, and at the
       strip-track width the cells fill 62%, below the compact's band.
     - The ceiling is 1,764,536 um2, the strip-track floor at the
       compact's traffic. The outline is derived from the derivative's own
       column, channels and traffic along the strip, counted on its first
       global routes, with the utilization band, and the goal is set
       before the first detailed route.
     - The specification's derivation of the b1024 outline, the
       global-route trials with their cut counts, overflow and slack by
       class, and the goal on ``die_area_um2`` in the derivative's sign-off
       configuration.
   * - 31
     - The power bar left no room for the arbitration
     - medium
     - A bar of release 1.3's 113.0 pJ a cycle plus 3% (13.39 mW at
       115 MHz) sits below what release 1.5's RTL already draws at that
       rate (115.7 and 114.9 pJ a cycle, 13.31 and 13.21 mW) before the
       store adds anything.
     - The bar is 13.61 mW at 115 MHz, the compact's 114.9 pJ a cycle of
       release 1.6 plus 3%.
     - ``make VARIANT=b1024 power`` on the final netlist, with the bar in
       the Makefile.
   * - 32
     - Bitstreams equal to release 1.6's fail by design on seeds with core
       resets
     - medium
     - While a tile is coded, the derivative's lifting gets at most one
       macro a cycle, so the next tile can end about 1,000 cycles later
       than in release 1.6. A core reset in that window finds the tile
       complete in release 1.6 and cut in the derivative, the bench offers
       it again, and the two tile sequences part although both designs
       are right.
     - On seeds with core resets every complete tile of the derivative is
       compared with the model. Equality with release 1.6, tile for tile,
       is required on the seeds without core resets.
     - ``make lockstep-b1024``: seeds 13, 14 and 21 without core resets
       against release 1.6 in order (bitstreams, responses and interrupt
       events), seeds 31 to 33 with a core reset every 20,000 cycles on
       average against the model; a one-bit change in the packer fails
       seeds 13 and 31.
   * - 33
     - Changing modules in ``rtl/`` would break the rebuild of release 1.6
     - medium
     - Both products build from the one ``rtl/`` tree. A grant port added
       to a unit there changes both products' synthesized netlists, whose
       sums the ECO's frozen-views check holds, so release 1.6's ECOs would
       no longer start from release 1.5's database.
     - ``rtl/`` stays release 1.5's. The derivative's changed modules, with
       release 1.6's held-write change in its control unit, live in
       ``b1024/rtl/``, which ``VARIANT=b1024`` selects through its own file
       list.
     - ``make frozen-views`` on both products and ``make eco-views`` on
       both ECOs in the release run, which rebuilds both from the RTL.

The review also found these sound: the first tile's bound of 6,799 cycles,
because the lifting engine keeps both macros while the coding side is idle
and the loader is served last (one macro a bank would give about 9,076);
the macro areas and the 72,517 um2 saved; a column of about 1,270 um; the
1024 x 64 read path at 8.695 ns, about +0.30 ns before any clock lead; the
held write's bound of six cycles at 115 MHz, whose proof must take the
clocks' ratio of 10:23; a steady-state interval of about 14,331 cycles of
loading and lifting against the coding side's 15,428 in an idealized
model, which left the real engine's stalls to a cycle model; a loader
write waiting at most two cycles for the coding side, because the parity
of consecutive groups never repeats more than twice; one access a macro a
cycle with the select after the read register; and CI within 20 minutes.
