Release 1.6
===========

Release 1.6 is release 1.5 changed in metal alone, on both products: a
``BUDGET`` write that is held behind another now completes once the slave
sees the core in reset, so a core reset can no longer hold the AHB-Lite bus
for its whole length (design review, findings 26 to 29). Release 1.5's RTL,
constraints and scripts stay as they are. The change is the patch
``eco/held_budget_write.patch``, with the test patch
``eco/held_budget_bench.patch`` for the ECO's copy of the bench, and the ECO
is the scripted stage ``make eco`` on each product's routed database.

Release 1.6 is commit b399f2f. Its release run, release-9, is ``make
signoff`` from a clean checkout of that commit with an empty build folder.
It built both products' release 1.5 layouts from the RTL side by side,
made each product's ECO on its routed database, signed off all four
configurations at ``--release``, ran each product's and each ECO's own
checks and margin table, then the ECO's proofs, directed bench and
lockstep. It took 63 min 17 s and ended ``signoff: both products and their
ECOs passed``. All four configurations gave SIGNOFF PASS at ``--release``
with nothing open (30 checks for each product, 31 for each ECO, which adds
the frozen check), and every own check passed. Both products' rebuilt views
are release 1.5's byte for byte (``make frozen-views``). A first release
run on dae5a77 (release-9-stop) built both products and stopped at ``make
eco``, whose synthesis stage hashed the patched copy before it existed in
an empty build folder; b399f2f orders those stages.

Rows in ``runs.rst``: eco-function-0, eco-route-1, eco-route-2,
eco-signoff-1, held-budget-1, proofs-eco-1, lockstep-eco-1,
eco-function-1, eco-record, release-9 and ci-1.6.

The fault on release 1.5
------------------------

``make held-budget`` runs the directed bench (``tests/eco/held_budget_tb.sv``)
on the patched copy and on release 1.5's RTL, taken from commit 14c972e. A
first ``BUDGET`` write is followed by a second, which is held while the
first crosses, and the core reset reaches the core registers (edge 5 of the
reset order) in each cycle of the hold. The 252 variants take resets of 2,
200 and 10,000 ``clk`` cycles, four ``clk`` phases, both levels of the
budget request, fabric resets alone and inside a core reset, and single
writes that meet the rise of ``STATUS.CORE_RESET``. On release 1.5 (run
held-budget-1)::

    [4652352.9 ns] ERROR wait: BUDGET write of 530 held for more than 6 hclk cycles
    [4746113.1 ns] variant 42: held write waited 76 hclk cycles, held when the core reset began; no write in the first cycle after the fall, which came while the held write waited: FAIL
    held budget: 24 of 252 variants failed, 24 wait errors, 0 other errors, largest wait of a held write 3577 hclk cycles

The 24 failures are the variants at request level 1 with the reset
reaching the core in the first two held cycles: the write waits 5 or 6
cycles after a reset of 2 ``clk`` cycles, 76 or 77 after 200 and 3,576 or
3,577 after 10,000, and the bus with it. At request level 0 the core has
taken the first value before the reset clears its acknowledgement, and the
write completes. On the patched copy all 252 variants pass, the longest
held write waits 5 cycles, a ``BUDGET`` write in the first cycle after
``STATUS.CORE_RESET`` falls waits 3, and every first tile after the reset
is cut at the last budget written.

The change
----------

The patch adds ``&& !core_reset_q`` to the send strobe and ``||
core_reset_q`` to the held cycle's next ``ahb_hreadyout``, with no new
branch. In gates, on release 1.5's netlist, the strobe is a NAND2
(``_10558_``) of the complements of ``budget_done`` and of the resend, and
the ready register keeps the complement of ``ahb_hreadyout`` (it resets to
0 where ``ahb_hreadyout`` resets to 1), with an A221OI (``_20113_``) on its
``D``. ``eco/eco.tcl`` finds both by the hold gate's enable and the
register's pins, checks their cells and connections, and wires:

==========================  ================================================  ==========================
spare                       inputs                                            output
==========================  ================================================  ==========================
``spare_17_or2_1_0``        ``!budget_done`` (``_00544_``; ``net1279`` in     the strobe NAND2's ``B``
                            the compact), ``core_reset_q``                    (``eco_budget_send_term``)
``spare_17_nand2_1_0``      ``core_reset_q``, the ready register's output     ``eco_ready_term``
                            (``_00008_``)
``spare_17_nand2_1_1``      the A221OI's output (``_10101_``),                ``eco_ready_next_n``
                            ``eco_ready_term``
``spare_17_inv_1_0``        ``eco_ready_next_n``                              the ready register's ``D``
                                                                              (``eco_ready_next``)
==========================  ================================================  ==========================

The plan's note that only the hold gate's enable needs the gated strobe
holds, but gating the strobe at its source instead makes every user of it
the RTL's, so equivalence holds register by register and one OR2 does it.
``make eco-equivalence`` proves each ECO netlist equal to the patched RTL
(about a minute each in the equivalence checker).

Spare choice and routing
------------------------

Cluster 17 stands beside the control unit in both products, at the
control register nearest the unit's centre. Its OR2, two NAND2 and
inverter do the change, and the cluster keeps its MUX2, A21OI, O21AI, two
NOR2, two buffers and the flop. The ECO stage holds every other net's wires
as special wires, blocks Metal4 and Metal5 outside the touched nets' own
wires there, routes the ten touched nets, and splices their wires into the
patched DEF. The finish stage then checks the spliced layout with no
blockage: 0 antenna and 0 router rule violations on both products.

``build/eco/finish/wires.txt`` of the standard::

    compare-wires: 195397 cells in both, 0 differ
    compare-wires: net _00544_ changed, 21 pieces before, 47 after, masks Metal1 Metal2 Metal3 Via1 Via2
    compare-wires: net u_control.core_reset_q changed, 21 pieces before, 44 after, masks Metal1 Metal2 Metal3 Via1 Via2
    compare-wires: 10 of 19317 nets changed
    compare-wires: masks changed: Metal1 (10 nets) Metal2 (10 nets) Metal3 (10 nets) Via1 (10 nets) Via2 (10 nets)
    compare-wires: PASS

==============================  ==============  ==============
wire, um                        standard        compact
==============================  ==============  ==============
``eco_budget_send_term``        153.7           200.1
``eco_ready_term``              4.4             1.9
``eco_ready_next_n``            26.5            4.4
``eco_ready_next``              101.0           109.1
``!budget_done``, before        32.8            26.3
``!budget_done``, after         184.6           223.6
``_10101_``, before and after   25.2, 105.1     20.8, 119.3
``core_reset_q``, before        83.2            97.1 (85 on Metal4)
``core_reset_q``, after         204.9           245.3 (Metal4 kept)
==============================  ==============  ==============

The compact's ``core_reset_q`` and ready register output keep their
Metal4 wires, and gain branches on Metal2 and Metal3. On both products the
masks that change are Metal1, Via1, Metal2, Via2 and Metal3, and every base
layer and every mask from Via3 up is release 1.5's.

The first ECO route (eco-route-1) used the spare MUX2 as the AND on the
register's ``D``, with ``A0`` tied low. Its output pin abuts
``rebuffer445`` in the standard, and the finish stage's check stopped on a
Metal1 spacing fault between the new net and that cell's pin::

    violation type: Metal Spacing
        srcs: net:eco_ready_next inst:rebuffer445
        bbox = (66.0250, 1316.9050) - (66.0950, 1317.0150) on Layer Metal1

Routing the touched nets on Metal2 and up left three pins with no access
point. The NAND2 and inverter, with open sides, routed clean on both
products (eco-route-2). The router's own count in the ECO stage lists the
held wires under the blockages as shorts (16,395 on Metal4 and 3,247 on
Metal5 in the standard), which the finish stage's check of the spliced
layout does not see.

Sign-off before and after
-------------------------

From release-9's reports, release 1.5 as rebuilt (``signoff/aracari_lzc.toml``,
``signoff/aracari_lzc_compact.toml``) against its ECO
(``signoff/aracari_lzc_eco.toml``, ``signoff/aracari_lzc_compact_eco.toml``):

================================  =====================  =====================
figure                            standard, 1.5 / 1.6    compact, 1.5 / 1.6
================================  =====================  =====================
setup, slow, func                 +0.578 / +0.578 ns     +0.300 / +0.300 ns
hold, fast, func and shift        +0.132 / +0.132 ns     +0.124 / +0.124 ns
hold, slow                        +0.375 / +0.375 ns     +0.360 / +0.360 ns
setup, shift, slow                +5.884 / +5.884 ns     +5.844 / +5.844 ns
port register skew                0.110 / 0.110 ns       0.289 / 0.289 ns
power, sign-off's workload        18.2243 / 18.2243 mW   18.1245 / 18.1245 mW
standard cells, sign-off          14.063 / 14.063 mW     13.964 / 13.964 mW
full load, ``make power``         16.2064 / 16.2065 mW   16.0949 / 16.0949 mW
IR drop, strap-fed                0.110% / 0.110%        0.124% / 0.124%
wire, Metal2                      374,259 / 374,845 um   338,800 / 339,536 um
wire, Metal3                      513,143 / 513,241 um   511,589 / 511,691 um
wire, Metal4 and Metal5           unchanged              unchanged
vias                              148,810 / 148,847      151,104 / 151,153
placed cells                      19,085 / 19,085        19,022 / 19,022
DRC, LVS, antennas, router        clean / clean          clean / clean
held write's wait (bench figure)  -- / 5 (goal 6)        -- / 5 (goal 6)
================================  =====================  =====================

Sign-off of the standard's ECO at ``--release``::

    PASS  frozen       15 of 15 items passed, 268 s
    PASS  slack        36 of 36 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  lvs          12 of 12 items passed, 1208 s
    PASS  drc          3 of 3 items passed, 1237 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS aracari_lzc_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECOs' goal on sign-off's standard-cell power (its power less the
SRAMs') is release 1.5's figure plus 0.5%: 14.134 and 14.034 mW.

The frozen check passed every item on both ECOs (base layers, placement,
clock tree, ports, pins, pin order, outline, and each layer from Via3 to
TopMetal2, 0 changes each), with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0 and ``nets_rerouted`` at 10.
The ECO's own checks on each ECO netlist passed: the floorplan and scan
targets, the gating share, the spares with the four named as used, the pin
order and the LEF against release 1.5's (antenna data changed on 0 pins),
the strap feed points, the four-state reset check, the scan shift through
all eight chains, the reset order on the patched RTL, the short-reset
bench, the held-write bench on the netlist (199 s and 218 s, 0 of 252
variants failing, longest wait 5), the power bars, the frozen views and the
wire comparison.

Hand-off views of release 1.6, from release-9 (``build/eco/handoff/`` and
``build/compact/eco/handoff/``). The SDC files are release 1.5's:

==============================  ==========  ================================================================
standard                             bytes  SHA-256
==============================  ==========  ================================================================
``aracari_lzc.gds``             37,436,328  5f22bd53e2d782c287d1a2b7f2e6d3606f63832155655751f0c844fa06173772
``aracari_lzc.lef``                 91,866  6529bd7305669dde0352450a40cc3a5d806484b06895757188c94de704e3fb37
``aracari_lzc_slow.lib``           599,627  501ef33a799ed483d5cfda26d62441a7c3ccc8d8264a541f238466d44261411d
``aracari_lzc_fast.lib``           606,293  3285c2042a2e9e760008640a45a767567680f7b0be6673cf81c1d8f45f99bec4
``aracari_lzc.v``                8,569,815  0187809b1e9b75efa3902cf9dfc4c03b3ae2a303930d4830a13e3931648b5d0c
``aracari_lzc.spef``            32,092,135  9472acbed93d55921c382809a204e3889a820ef38fb7e746d8a9a1ea5b4998b8
``aracari_lzc.func.slow.sdc``        6,434  797df6abd6c2057aff282c081f692f3cd99d19a76d605e25b2fa8270dca2e74e
``aracari_lzc.func.fast.sdc``        6,456  d64f14f0eb8a590a679ce445177d992f23ca6b213f7a5215d18f29e4894198fa
``aracari_lzc.shift.slow.sdc``       6,563  2110133359f979b7dd74cbd46ee21d2ae6964da287648f1d156929364b1f6972
``aracari_lzc.shift.fast.sdc``       6,585  e048c67eb4df66b744e4599ccf7e679524884708d39873784a7d5ec450fe2ecb
``aracari_lzc.power.rpt``            9,688  a58383e6d6492633a94bc13a1e5ba80c1f6dd4b2829ebd5d4a0be9b64e3dc25e
==============================  ==========  ================================================================

==============================  ==========  ================================================================
compact                              bytes  SHA-256
==============================  ==========  ================================================================
``aracari_lzc.gds``             30,608,432  846b8a4e8a33e053ba44580d29c0e5675f969b07a6e0884e8575caa6905f4c08
``aracari_lzc.lef``                 93,380  a6d7e61fa7d402b443ee022c7ff7f9b538adeef243ee7428cf1b68dd8ac6f742
``aracari_lzc_slow.lib``           609,318  3e385dfd28eaf0471be7dfe34a43a61e27a2b4adb528250bcf0804345ab9dcab
``aracari_lzc_fast.lib``           606,166  e2da0758e5d591bcacb2aa3b8595d0851122b270fc7b01a24f37f85c542afeaa
``aracari_lzc.v``                5,094,764  3186e77354c87314e9c70ab5a9b7bedf6f3027b617a064910b8c8da1e21f64ba
``aracari_lzc.spef``            33,030,925  e82ab6b83495692d444e85f4aa5dcfba41dd70e1c0f310f7515debefe26234fc
``aracari_lzc.func.slow.sdc``        6,178  2d2fcdcfd8705a53ba35ba65ccf99675fe65b4f18631ab92d6b741a640120bc5
``aracari_lzc.func.fast.sdc``        6,130  010734ce98d9e938211181bdf23a5b53256ef9f8bca51ac4a977850c3f3a024b
``aracari_lzc.shift.slow.sdc``       6,307  286a257ea8fef533691d7c99787755f52313edfd1184cea68cb711ca514e0b6c
``aracari_lzc.shift.fast.sdc``       6,259  97aa6c7e78527a1bb49ac255cbc789aff85ddffeca8641434f34092d485b358d
``aracari_lzc.power.rpt``            9,625  55c56070ead3b5932dff70c3ca6135553cfd39512294661819031f6950a311c0
==============================  ==========  ================================================================

The GDS of both came out of the working build folder byte for byte too.

.. image:: release_1_6_eco_standard.png

The standard's ECO nets beside the control unit (``make eco-picture``):
the four spares framed, each touched net in its own colour, the other
wires grey. ``release_1_6_eco_compact.png`` shows the derivative's.

Tests, proofs and lockstep
--------------------------

* Bench, coverage and mutants on the ECO configuration, whose bench is the
  patched copy (eco-function-1): 16 items pass, coverage 99.6% of lines
  and 98.2% of branches as at release 1.5, mutants 86.7% and 90% with the
  same survivors as release 1.5 and the new term's mutant (``'!core_reset_q'
  stuck at 0`` in the strobe) caught by ``test=ahb``. The copy's
  ``core_reset`` run prints ``FIGURE budget_wait_cycles 5``, which each ECO
  configuration bounds at 6. The twelve runs take about 12 s in Verilator.
  The first such run (eco-function-0), with the locked bench, came after
  the first ECO route, not before it as the plan asked, and gave the same
  figures.
* The test patch adds 178 lines to the bench and removes none
  (``eco/held_budget_bench.patch``): four cases at the end of the
  ``core_reset`` run, a held write across resets of 200 and 2 ``clk``
  cycles at both request levels, each checking the wait against 6 cycles,
  ``BUDGET`` read back, a write in the first cycle after
  ``STATUS.CORE_RESET`` falls and the first tile after the reset cut at the
  last budget written. On release 1.5's RTL the run fails on the locked
  monitor's own 8-cycle check inside the added case.
* ``make proofs-eco`` (proofs-eco-1, 1 min 9 s): 6 wait states proved on
  the patched copy over the control unit, the crossing and the reset
  sequencer, 5 refuted (the sequence in the interface specification's
  "Wait bound"), release 1.5 refuted by a write held through the reset, and
  the response gate proved on the patched copy. The proof is seen to fail
  with its bound lowered to 5 and with the patch left out.
* ``make lockstep-eco`` (lockstep-eco-1, 38.6 s): the patched copy against
  release 1.5's RTL on seeds 13, 14 and 21 and on seeds 31 to 33 with a core
  reset every 20,000 cycles and ``BUDGET`` writes around each, 3,000,000
  ``clk`` cycles a seed, every output compared in every cycle but the waits
  of ``BUDGET`` writes near a core reset. The patched side's longest such
  wait is 5 cycles, release 1.5's up to 19. With that exception off, seeds
  21, 31, 32 and 33 fail with 137 to 1,908 mismatches, all traced to those
  writes.

==========  ====================  ==================  =====================  =====================  ================
seed        writes near a reset   held across it      completed early        unheld, meeting the    longest wait,
                                  (release 1.5)       (release 1.6)          rise                   1.6 / 1.5
==========  ====================  ==================  =====================  =====================  ================
13          7                     0                   0                      1                      2 / 2
14          2                     0                   0                      0                      3 / 3
21          190                   4                   3                      5                      5 / 10
31          612                   16                  15                     10                     4 / 15
32          546                   16                  15                     10                     5 / 17
33          2,145                 31                  40                     51                     5 / 19
==========  ====================  ==================  =====================  =====================  ================

CI (``.ci/run`` on a clean clone with an empty HOME) passed in 10 min 49 s
on b26246a (run ci-1.6), with sign-off's lock, design and bench checks on
the ECO configuration, ``make held-budget`` with release 1.5's RTL failing
as its listed miss, and ``make lockstep-eco``.

The toggle clear
----------------

Release 1.5's sign-off reports time the release of the crossing's toggle
clear, from ``u_crossing.toggle_hold_n`` to the toggles' ``RESET_B``, in the
functional mode (``timing/func/*/sta.tsv`` of release-8)::

    slack  max  recovery  6.042056  u_crossing.tile_toggle$_DFF_PP0_/RESET_B  u_crossing.toggle_hold_n$_DFF_P_/Q
    slack  min  removal   0.217401  u_crossing.tile_toggle$_DFF_PP0_/RESET_B  u_crossing.toggle_hold_n$_DFF_P_/Q

So no constraint was added and nothing is pending. The specification's
crossing section gives the figures of both products.

Not checked
-----------

* The kit's extra DRC rules (``make drc-extra``) ran on release 1.5's GDS
  of each product, not on the ECOs'. The ECO changes 10 nets on Metal1 to
  Metal3, which sign-off's DRC and router rule checks passed.
* Metal density, which sign-off's DRC does not check, and the SRAMs'
  insides, which it takes as black boxes.
* The proof leaves out the core beyond the crossing, and models both
  clocks at a fixed 5:14 ratio from a free phase, with one late edge at
  each synchronizer. That no tile starts while the core holds an older
  budget taken again after a reset, before the resend brings the last one,
  rests on the benches (the first tile after every reset is cut at the last
  budget written).
* The mutation draw on the ECO configuration reached one of the new terms
  (the strobe's ``!core_reset_q`` stuck at 0). The held cycle's term and
  the strobe's term stuck at 1 were not drawn, so no mutant of them was
  run.
* The plan expected a ``BUDGET`` write in the first cycle after
  ``STATUS.CORE_RESET`` falls to wait 1 or 2 cycles in release 1.6 against
  about 5 in release 1.5. The directed bench measured 3 on both releases,
  and the lockstep found the waits near a core reset differing in either
  direction, all within the bound. The interface specification states what
  was measured.
* Sign-off's bench, coverage and mutants ran first on an ECO configuration
  after the first ECO route (eco-route-1), not before any layout work as
  the plan asked. They gave the same figures as the later runs.
* Glitch power, the locked benches at 8.695 ns and the derivative's hold
  margin of 24 ps over the floor stand as at release 1.5.
