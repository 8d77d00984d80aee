Layout of the b1024 derivative
==============================

The b1024 derivative was laid out from its RTL at commit 0469e7f with
``make VARIANT=b1024``, in ``build/b1024``. Its outline, 1,020 x 1,530 um,
is derived in the specification ("Outline and floorplan of the b1024
derivative") and was set as the goal on ``die_area_um2`` in commit 4cb3ea2,
before the first detailed route. The layout of the record is run b1024-1,
with the settings of commit 8afd394 and the strap feed points of c7593f4.

Rows in ``runs.rst``: b1024-gr-1 to b1024-gr-8, b1024-route-1 to
b1024-route-3, b1024-1, b1024-slack and b1024-signoff.

Global-route trials
-------------------

Each trial ran the floorplan, placement, the tree stage and a global route
of its database (``make VARIANT=b1024 slack-classes-early``), at a
placement density of 0.65. The busiest cut counts the nets whose global
routes cross a horizontal cut through the strip on Metal2 and Metal4, every
43.2 um beside the column, from the route guides of the tree stage's
database. Slack is the worst setup slack at the slow corner on the global
routes. Trials gr-1 to gr-3 ran on the RTL as it stood before 0469e7f
(3,775 registers), the others on that commit's (3,777).

=====  ========  ======================================  ========  ==============  ===========  ===============
run    die (um)  floorplan                               overflow  lifting engine  worst class  busiest cut
=====  ========  ======================================  ========  ==============  ===========  ===============
gr-1   1,084     bank channel 140 um, coder channel      282       +0.490 ns       +0.490 ns    --
                 200 um
gr-2   1,084     as gr-1, the store's registers fenced   498       -0.035 ns       -1.894 ns    --
                 in the bank channel
gr-3   1,084     as gr-1, read selects fixed             1         +1.117 ns       +0.884 ns    438 (205 + 233)
gr-4   1,020     as gr-3                                 2         -0.362 ns       -0.362 ns    551 (265 + 286)
gr-5   1,050     as gr-3                                 --        --              --           --
gr-6   1,050     bank channel 200 um, coder channel      0         +0.967 ns       +0.922 ns    477 (238 + 239)
                 140 um
gr-7   1,020     as gr-6                                 0         +0.533 ns       +0.330 ns    454 (224 + 230)
gr-8   1,084     as gr-6                                 0         +0.817 ns       +0.817 ns    442 (220 + 222)
=====  ========  ======================================  ========  ==============  ===========  ===============

In gr-1 the overflow lay along the core's east edge beside W1 and the
markers (133 vertical gcell edges) and at the bank channel's mouth (81
horizontal ones). The nets over the east edge were both macros' read data,
``u_store.rdata1_q[*]`` and buffered copies of ``rdata0_q`` (the ``net*``
names), on their way to the coding side's select, which the placer had put
beside its loads in the coder channel. The most crowded edge there read::

    violation type: Vertical congestion
        srcs: net:net4608 net:net686 net:net689 net:net692 net:net704 ...
        comment: capacity:38 usage:47 congestion:9
        bbox = (1072.8000, 648.0000) - (1084.0000, 655.2000) on Layer -

Fencing the store's cells into the channel (gr-2) caught only its named
cells, the scan swap then made new flops outside the fence, and the placer
kept every other cell out of the channel, so the store's registers landed
in the strip. Fixing the 128 read selects under their ``A_DOUT`` pins
(gr-3) left one gcell edge over, at the corner below W0.

At 1,020 um with the 140 um bank channel (gr-4) the lifting engine spilled
into the coder region, the busiest cut rose to 551 nets and the engine
missed on the global routes. At 1,050 um the tree stage stopped (gr-5)::

    cts: 8 buffers ahead of u_coder.u_gate_parent.u_cell, for the read registers of u_markers.u_macro
    Error: cts.tcl, 262 cts: the read registers of u_markers.u_macro still lead by 0.019 ns too little after 8 buffers

With a 200 um bank channel and a 140 um coder channel the engine found room
beside the store at every outline (gr-6 to gr-8). The count at the
ceiling's outline, gr-8, is the one that the derivation uses, and gr-7 is
the chosen outline.

Routed runs
-----------

The first route at 1,020 um and density 0.65 (route-1) routed clean, but
the routed hold repair added 423 cells for 499 ends under 0.15 ns, 436 of
them scan-shift ends in the store and the lifting engine, and its
incremental global route overflowed::

    [INFO RSZ-0046] Found 499 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 423 hold buffers.
    hold: 423 cells added, 3 gcell edges over capacity

Repairing hold to 0.15 ns already on the global routes (route-2) moved the
cells into the route stage, whose global route then overflowed by one edge
at the channel's mouth, and a deeper low-density mouth of 100 um (route-3)
moved that edge to the corner below W0. The repair itself named the cause::

    [INFO RSZ-9481] The rows are packed where 345 fixes of hold want their cells: ...
    A lower density, or less skew between these ends and their sources, helps.

Both changes were taken out, and run b1024-1 placed at 0.60 instead::

    route: 0 gcell edges over capacity after global routing
    route: 0 gcell edges over capacity after repair
    route: 0 antenna violations
    route: 0 routing rule violations
    hold: 432 cells added, 0 gcell edges over capacity
    hold: 0 antenna violations, 0 routing rule violations

==============================  ===============  ===============  ===============
figure                          route-1 (0.65)   route-2 (0.65,   b1024-1 (0.60)
                                                 hold 0.15 ns
                                                 early)
==============================  ===============  ===============  ===============
route stage overflow            0                1                0
hold cells, route stage         186              297              146
hold cells, hold stage          423              --               432
hold stage overflow             3                --               0
==============================  ===============  ===============  ===============

Figures of b1024-1
------------------

From the flow's checks, ``make VARIANT=b1024 straps``, the power report and
sign-off (``signoff run signoff/aracari_lzc_b1024.toml --only
slack,electrical`` as run b1024-slack, then the whole configuration as run
b1024-signoff, with ``-j 4``):

=======================================  ===================  ==========================================
figure                                   limit                b1024-1
=======================================  ===================  ==========================================
die                                      goal 1,560,600 um2   1,020 x 1,530 um, 1,560,600 um2
utilization at placement                 71% within 3 points  71.1%
setup, func, slow_1p08V_125C             slack >= 0           +0.190 ns, TNS 0 (``u_lifting.pick2[14]``
                                                              to ``g_path[1].half02_q[14]``)
setup, func, typical and fast            slack >= 0           +2.432 and +3.303 ns
hold, func, fast_1p32V_m40C              at least +0.100 ns   +0.125 ns
hold, func, typical and slow             slack >= 0           +0.238 and +0.387 ns
shift mode, setup slow and hold fast     slack >= 0           +7.649 and +0.125 ns
clock skew, latency, slew                --                   0.221 ns, 2.306 ns, 104 ps
port register skew                       at most 0.5 ns       0.084 ns
static IR drop, fed at the straps        3% a rail            0.108% (1.30 mV)
DRC, LVS, antennas, router rules         clean                0, clean, 0, 0
full-load standard-cell power            at most 13.61 mW     13.93 mW, FAIL
half load against full load              at most 56%          56.8%, FAIL
idle against full load                   at most 4%           3.4%
flops behind clock gates                 at least 98%         98.6% (3,745 of 3,798)
spare cells                              1 to 2%              252 in 21 clusters (1.79%), 11.0 um from
                                                              the root gate
pins                                     the standard's       ``compare-standard`` and ``pin-order``
                                                              pass
=======================================  ===================  ==========================================

Sign-off ended with 29 checks passed and one error, ``record``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for aracari_lzc_b1024: run once with --record, and commit it
    SIGNOFF FAIL aracari_lzc_b1024 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The early checks, the floorplan, gating and spare checks, the flow's
equivalence, and the scan-shift and reset checks on the final netlist
passed.

The power bars fail on the RTL. The store's 128 write data registers
(``u_store.wdata_q``) take their clock from the store's request gate,
which opens for every request, the coding side's reads included, so they
draw 0.658 mW at full load and 0.513 mW at half load, 78% of it, where the
compact derivative's bank ports draw in proportion to their bank's work.
Against the compact derivative at the same period, the store and lifting
port draw 0.34 mW more and the clock tree 0.33 mW more, about 0.1 mW of it
for the 134 added registers:

==================================  ===============  ===============  ==============
group, mW at 8.696 ns               compact, scaled  b1024-1 full     b1024-1 half
==================================  ===============  ===============  ==============
clock tree cells                    3.119            3.447            2.270
lifting engine                      2.542            2.429            1.321
bank ports, or store and lift port  1.969            2.307            1.370
coder                               1.808            1.795            0.933
all standard cells                  13.219           13.928           7.912
==================================  ===============  ===============  ==============

A clock gate for each macro's write data and mask registers, opened by a
write to that macro, would cut about 0.38 mW at full load, to about
13.55 mW and 55.6% at half load, both within their bars.

Not run or left open: the ``--record`` run and its row in
``runs/signoff.csv``, a run at the release bars, the kit's extra DRC rules,
the project's final checks other than those above (reset order, short reset
on the netlist, framing hold-off), and the derivative's steps in ``make
test``. The layout's worst setup path is the lifting engine's, as in the
other products, and its 0.190 ns rest on the flow's readings, which were
0.089 ns at the hold stage.
