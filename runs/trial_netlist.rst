Trial netlist: first synthesis and placement
============================================

These runs took the whole design, at full size, through synthesis and
placement on the planned floorplan, with the core clock at 115 MHz from the
start. Rows in ``runs.rst``: synth-1, place-1, place-2 and place-3.

Lane count
----------

The first synthesis gave 13,289 cells (3,549 registers) with ``LANES`` = 4,
and 10,724 cells (2,955 registers) with ``LANES`` = 2, from the same RTL with
only the default of the top's parameter changed. Both are below the planned
31,000, and 4 lanes is the nearer, so ``LANES`` stays at 4. The bench
measures 15,428 cycles between tiles at 4 lanes against the limit of 16,384.

synth-1: the fabric reset path
------------------------------

Synthesis missed the clock by 1.78 ns on a path from ``hresetn`` to the
reset pins of the core side of the crossing::

    Startpoint hresetn, rising edge of hclk
       10.0000    10.0000   input delay and latency
        0.4442    10.4442 ^     88  hresetn (port)
        0.1996    10.6438 ^      1  _11200_/A0 -> X (sg13g2_mux2_1)
        0.3640    11.1244 ^     29  _11202_/A -> Y (sg13g2_inv_4)
              11.1244   arrival at u_crossing.budget[0]$_DFF_PN0_/RESET_B
               8.3467   required
              -2.7777   slack (violated)

Two causes. The scan-test reset bypass was not held off, so the raw port was
timed through the bypass multiplexer. And the clk-side reset synchronizer of
the crossing took ``hresetn`` straight from the port, so its 10 ns input
budget counted against the 8.695 ns crossing bound. The constraints now hold
``scan_mode`` at 0 outside the shift mode, and the fabric reset enters the
core from an ``hclk`` register, so the bound starts at a register. Synthesis
then reported the lifting engine's adder as the latest path, -0.29 ns before
any repair.

place-1 and place-2: the outline
--------------------------------

At the planned 1,280 x 1,920 um die the placed cells and macros filled only
46.7% of the core (check_floorplan failed it against 54%). The design is
smaller than the 31,000 cells of the plan, so the die was cut to
1,200 x 1,800 um, still 3:2 with the long edge west. That gives 53.3%. The
macro column keeps its 1,443 um, with 155 um regions south and north of it.
This is a trial outline: the outline is fixed at RTL freeze.

place-2 missed setup by 1.24 ns on the loader's write address into bank 0,
with a 1.26 ns slew on a 0.24 pF net from the south region to channel 0::

    u_loader.bank_wr_addr[6]/Q   1.10  1.10 v   (slew 1.26)
    _11886_/Y (sg13g2_nor2_2)    1.54  2.65 ^   (slew 1.25)
    ...
    u_bank0.addr_q[0][8]/D             9.31 ^
    slack                             -1.23

The placement stage repaired only electrical limits. It now also repairs
setup on the placed wires before legalization, so that the tree starts from
met paths.

place-3: result
---------------

From ``report.log`` of the placement report::

    max_delay/setup group clk
    u_bank1.rdata1_q[1]$_DFF_PP0_/SCE (sg13g2_sdfrbpq_1)    8.05    6.92    1.12 (MET)
    max_delay/setup group hclk
    u_control.ahb_hrdata[16]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   19.02   14.65    4.38 (MET)
    worst slack max 1.123
    tns max 0.000
    [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.

==============================  ==========  ==========
figure                          place-2     place-3
==============================  ==========  ==========
WNS, slow corner (ns)           -1.24       +1.12
TNS (ns)                        -4.40       0
utilization                     53.3%       53.1%
global route estimate           173 edges   13 edges
==============================  ==========  ==========

The equivalence check proves the placed netlist equal to the RTL, with
``scan_en`` held at 0 and the SRAMs compared at their pins. Sign-off's early
run passes ``lock``, ``sdc``, ``constrained`` and ``exceptions`` on the
placed DEF.

Not run here: the clock tree, hold at either corner, routing and DRC. The
core reset network is buffered by the electrical repair into long chains
(5.6 ns to the furthest lifting register). It meets recovery, but the tree
stage should build it as a tree. The power grid has Metal5 stripes only over
the macros, because the core grid with Metal5 failed channel repair in the
grid generator; the plan wants them over the whole core.

.. image:: place-trial.png
