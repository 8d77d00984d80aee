Second review cases
===================

A second review of the plan gave five cases, found by reading alone. Each
was turned into a test or a check and run on the design at commit 1921b6c,
the signed-off layout of ``signoff_3.rst``. Four of the five failed there,
and the RTL was changed at the cause. The design review table in the
documentation (findings 10 to 14) gives each case briefly. Rows in
``runs.rst``: route-6 to route-9 and signoff-5.

Cases
-----

=====  ==============================================  ==============================  ========================================
case   check                                           at 1921b6c                      now
=====  ==============================================  ==============================  ========================================
10     model tests ``test_two_pixel_tile_by_hand``     fail: HH1(0, 0) = 1, HL1 0      pass, and 12 tiles equal the reference
       and ``test_lifting_matches_reference``          11 of 12 tiles differ in 5 to   transform coefficient for coefficient
                                                       1,681 coefficients
11     ``make reset-order``, checks a to d             b fired 167 times, c 19, d 7    pass, 66 resets
12     the same, and bench ``core_reset``              c: a beat taken while the       pass
                                                       loader was in reset
13     bench ``ahb``, pipelined part                   not written then; the RTL's     pass
                                                       read path was unchanged since
14     bench ``sustained``                             fail: up to 172 beats queued    pass: 1 beat queued, 33,646 cycles
                                                       at the hub                      between tiles
=====  ==============================================  ==============================  ========================================

Case 10. With floor rounding, lifting rows before columns gives other
coefficients than the JPEG 2000 order. The model, its decoder and the RTL
agreed with each other, so no earlier test could see it. The model now
lifts columns first, and the lifting engine's pass order follows. The new
test transform is written from the standard's equations in plain loops and
uses nothing of the model's lifting. The largest coefficient stays 15,484.

The first bench run of the new pass order failed on every tile, and a dump
of the bank after lifting matched neither order. The pass flag's reset value
was now 1, but its flops sit behind a clock gate that is off in reset, and
the core reset net started at 0 in the two-state simulator and never fell,
so the flag kept 0. The reset sequencer now holds 1 in its stages while the
reset is asserted, so every asynchronous reset sees a falling edge.

Cases 11 and 12. On the old RTL, ``reset_order_tb`` saw the unit resets,
``run`` and ``budget`` change 8.6 ns after a ``clk`` edge and
``core_in_reset`` 13.5 ns after an ``hclk`` edge, a pixel beat taken while the
loader was in reset, and a tile that was sent but never counted. The core
reset is now sampled as data and sequenced on ``clk`` edges (ports closed,
then logic reset, then the crossing told), and each domain's reset reaches
the other only through a synchronizer that the receiving reset does not
clear. The same testbench then found that a core reset of two or three
cycles let the core take a tile before software set ``RUN`` again: the run
synchronizer's own reset value looked like ``RUN`` seen low. The core reset
now leaves that synchronizer alone, and the core's reset state is held
towards the fabric until the fabric has echoed it.

Case 13. The read data of the AHB-Lite slave already came from each
register's next value, so a read right after a write returned the value just
written. The new transfers back to back pass, and the ``ahb`` run was seen
to fail on a copy of the RTL whose ``BUDGET`` read took the register instead
of its next value: the read in the cycle after the write returned the old
value.

Case 14. ``LANES`` was already 4. The sustained run found another fault: the
loader and the lifting engine shared one bank select, so the hub waited
through each tile's 5,659 cycles of lifting. Each bank now has its own state,
and the units take the banks in turn. A build with 2 lanes queues 144 beats
in the same run, with the tile interval kept.

Layout
------

The changed design no longer routed globally. The cause was the new bank
turns: the loader and the lifting engine now write to both banks, and the
select gates that merge their buses were placed beside the bank registers
inside the channels, so two write buses entered each channel mouth. Every
attempt below stopped at global route, so none reached detailed routing
until the last.

==========================================================  ==========================
change, in order                                            gcell edges over capacity
==========================================================  ==========================
reset and lifting changes, flow as in signoff-3             39, bank 0 channel mouth
low-density strip 40 um into each channel                   1
strip 60 um, then placement density 0.58                    0 (route-6)
bank turns                                                  2, coder channel
strip 120 um                                                2, just past the strip
Metal3 adjustment 0.35, then 0.3                            0, then 0 (route-7)
route-7's sign-off: slew 2.616 ns against 2.507 at the      --
slow corner with maximum RC on one long net
slew margin 20% at placement, Metal3 0.25 or 0.3            7, 11
45% density over the whole channels                         722
select gates in a fence (exclusive, then inclusive)         detailed placement failed
select gates fixed west of the strip, Metal3 0.3            0, then 1 after hold repair
route every net again after repair, Metal2 0.4              1, under a TopMetal1 stripe
rail via stacks held to two cuts across                     0, and 0 after repair (route-9)
==========================================================  ==========================

The last overflows all sat in gcells with a vertical capacity of 5 tracks,
under the TopMetal1 stripes, where each rail's stack of vias was as wide as
the stripe and took most of the Metal2 to Metal4 tracks. The 45% strip, the
placement density of 0.58, the Metal3 and Metal2 adjustments of 0.3 and 0.4
and the 20% slew margin stay in the flow.

Sign-off
--------

Run signoff-5 took commit a1c2d1e through the whole flow and the whole
sign-off, with ``--record``::

    PASS  slack        36 of 36 items passed, 140 s
    PASS  gatesim      24 of 24 items passed, 333 s
    FAIL  mutants      6 of 7 items passed, 725 s
          fail pending/*: nothing fails under the pending row aracari_lzc:mutants: remove the row
    PASS  lvs          12 of 12 items passed, 949 s
    PASS  drc          3 of 3 items passed, 975 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL aracari_lzc (not signed off): 28 passed; failed: mutants

Every check passed. The one failure is the pending row itself: the mutant
score now meets its bars, 27 of 30 (90%) and 16 of 20 in control logic
(80%), so the row was removed (``mutants.rst``).

=========================================  ================  ================
figure                                     signoff-3         signoff-5
=========================================  ================  ================
synthesized cells                          13,251            13,509
setup slack, func, slow (ns)               +1.422            +1.253
hold slack, func, fast (ns)                +0.089            +0.049
cell area (um2)                            358,712           373,150
cell power, workload (mW)                  15.31             16.32
mutants caught, all and control            25, 15            27, 16
=========================================  ================  ================

The project's own checks on the final netlist (``make final-checks``):
floorplan and scan targets met (53.5% at placement), gating share 97.1%,
the four-state reset check on the RTL and the netlist, the scan shift through
all eight chains, and the power ratios, idle
14.6% (2.12 of 14.51 mW) and half load 58.1% (8.44 mW). The idle ratio now
has 0.4 points of margin. The reset-order testbench passed on the same RTL
(``make reset-order``).

Release run
-----------

Run signoff-6 was ``make signoff`` in a clean checkout of commit 75fe700,
with ``signoff/pending`` empty. It rebuilt everything in 24 min 56 s::

    PASS  mutants      6 of 6 items passed, 762 s
    PASS  lvs          12 of 12 items passed, 994 s
    PASS  drc          3 of 3 items passed, 1018 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS aracari_lzc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check_floorplan: all targets met
    gating_share: share 97.1% (at least 90%)
    reset-check: netlist PASS
    scan-shift: PASS
    reset-order: PASS
    power: idle / full load 14.6% against 15%: PASS
    power: half load / full load 58.1% against 60%: PASS

The clean-checkout CI command (``.ci/run``, ``make test``) passed on the
same commit in 300 s.
