Sign-off after RTL freeze
=========================

Run signoff-3 took the frozen RTL (52f9f76, with the loader that waits for
``pix_tvalid``) through the whole flow and the whole sign-off, at commit
2fb01d6, with ``--record``. It ran 20 min 53 s on 8 cores. The project's
own checks ran on the same final netlist. Rows in ``runs.rst``: power-1,
power-2 and signoff-3.

Sign-off
--------

The command ends open, with the mutant score as the one item on the pending
list::

    PASS  slack        36 of 36 items passed, 173 s
    PASS  lvs          12 of 12 items passed, 1181 s
    PASS  drc          3 of 3 items passed, 1247 s
    OPEN  mutants      5 of 6 items passed, 1167 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN aracari_lzc (not signed off): 28 passed; open: mutants

==========================================  ============
figure                                      signoff-3
==========================================  ============
setup slack, func, slow / fast (ns)         +1.422 / +3.398
hold slack, func, fast / slow (ns)          +0.089 / +0.332
worst setup slack, shift (ns)               +7.773
clock skew, latency of clk at slow (ns)     0.170, 2.009
port register skew (ns)                     0.068
clock pin slew at typical (ps)              62.8
static IR drop                              0.037%
cell power, workload (mW)                   15.31
utilization                                 54.2%
DRC markers, router violations              0, 0
lines and branches covered                  99.6%, 98.6%
==========================================  ============

The IR drop is taken with the TopMetal1 pins as ideal supplies, since the
chip's TopMetal2 straps are not known here.

Own checks
----------

The checks that the command does not make all pass on the final netlist
(``make final-checks``):

==============================  ==================================================
check                           result
==============================  ==================================================
floorplan and scan targets      utilization 53.2% placed, 6 macros, 226 pins, 8 chains
gating share                    3,462 of 3,549 flops behind a clock gate, 97.5%
four-state reset check          no output unknown, RTL and final netlist
scan shift                      all 8 chains, 493, 493, 493, 493, 493, 493, 490, 101
power ratios                    idle 14.8%, half load 57.9%
==============================  ==================================================

Each was seen to fail once on a bad input: the reset check on an interrupt
register without its reset, the scan shift on a wrong stitched length, the
gating and power checks in their tests under ``tests/flow``, and the
floorplan check on broken copies of a placed layout.

Power
-----

power-1 ran on the placed netlist of commit 36bb83e, with wires estimated
from placement, and gave an idle ratio of 15.1%. Of the 1.57 mW of cell
power at idle, 1.23 mW was the loader, whose entry and state flops were
clocked every cycle while ``pix_tready`` waited high for a tile. The loader
now waits for ``pix_tvalid``.

The bench's half-load run also offered tiles every 2 x 16,384 cycles, half
the limit's rate but only 47% of the measured full-load rate. It now
measures the full-load interval itself (15,428 cycles) and offers a tile
every 30,856.

power-2, on the routed netlist of signoff-3 with its SPEF, at the typical
corner, windows of 30,856 cycles for full and half load and 19,999 for
idle::

    Window        Cycles  Internal Switching   Leakage     Cells    Macros  (mW)
    full load      30856    8.9592    4.4955    0.0045   13.4593    4.5664
    half load      30856    5.2593    2.5303    0.0045    7.7941    1.8381
    idle           19999    1.3737    0.6146    0.0045    1.9928    0.0019

    idle / full load           14.8%   15.0%  PASS
    half load / full load      57.9%   60.0%  PASS

At idle the clock tree draws 1.63 of the 1.99 mW, most of it in the clk
trunk that always runs to the 56 clock gates. The idle margin is 0.2
points. Glitch power is left out, because the activity comes from a run
without cell delays.

make signoff from a clean checkout
----------------------------------

Run signoff-4 cloned the repository at commit bc4c5b4 into an empty folder
and ran ``make signoff`` there, with the machine's environment and an empty
home folder. It rebuilt synthesis, the layout, the GDS and the hand-off
views, ran the sign-off command and then the own checks, in 24 min 52 s, and
exited 0::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN aracari_lzc (not signed off): 29 passed; open: mutants
    gating_share: share 97.5% (at least 90%)
    reset-check: netlist PASS
    scan-shift: PASS
    power: idle / full load 14.8% against 15%: PASS
    power: half load / full load 57.9% against 60%: PASS

Every recorded figure lay within 2% of ``runs/signoff.csv``, so the layout
rebuilds as recorded.
