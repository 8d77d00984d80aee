Release 1.5
===========

Release 1.5 adds a second product to release 1.4: the compact derivative,
release 1.4's RTL, constraints and 140 MHz grade in a 1,090 x 1,635 um
outline (1,782,150 um2, 82.5% of the standard's die) for die cost. The
standard product stays as released. Both are built from one commit, the
standard with ``make`` and the derivative with ``make VARIANT=compact``, and
``make signoff`` builds and signs off both.

Release 1.5 is commit 14c972e. Its release run, release-8, is ``make
signoff`` from a clean checkout of that commit with an empty build folder.
It built both layouts from the RTL side by side, then signed off each
product at ``--release`` with its own configuration, its own checks and its
margin table. It took 44 min 18 s. Both ended with SIGNOFF PASS at
``--release``, 30 checks each (the record within 2% of ``runs/signoff.csv``
among them) and nothing open, and every own check of both passed. The
standard's eleven hand-off views are release 1.4's byte for byte.

Rows in ``runs.rst``: compact-before, compact-gr-1 to compact-gr-7,
compact-1, compact-1-record, drc-extra-standard, drc-extra-compact,
ir-standard, ir-compact, ci-1.5, release-8 and ci-1.5-head.

The outline
-----------

The specification derives the outline from three figures. With the
standard's floorplan the lifting engine's 150,135 um2 fill the strip west of
the macro column at a die of 1,102.6 x 1,653.9 um (84.4%). With the coder
channel at 200 um the engine's area no longer binds, and the tracks along
the strip do: the 594 nets that cross the busiest horizontal cut of the
strip on release 1.4's global routes need 253.4 um of strip at three
quarters of the adjusted Metal2 and Metal4 tracks, a die at least
1,084.6 um wide. The regions beside the 1,522.92 um column need a die at
least 1,081.1 um wide to hold a spare cluster south and north. The outline
is the round width above, 1,090 um. The goal on ``die_area_um2`` was set at
1,782,150 um2 in ``signoff/aracari_lzc_compact.toml`` (commit d67238c)
before the derivative's first detailed route, and was not moved.

Global-route trials, each through the tree stage and a global route of the
tree stage's database (``make slack-classes-early`` does the same):

============  =============================================  ========  ===============  ==============  ===========
run           floorplan                                      overflow  lifting engine   worst, all      spares
                                                                       on the global    classes
                                                                       routes
============  =============================================  ========  ===============  ==============  ===========
before        1,104 um, the standard's floorplan             3         +0.400 ns        +0.400 ns       22 clusters
gr-1          1,104 um, density 0.65                         1         +0.222 ns        +0.222 ns       22
gr-2          1,104 um, density 0.70                         1         +0.168 ns        +0.168 ns       22
gr-3          1,104 um, density 0.65, coder channel 200 um   0         +0.506 ns        +0.493 ns       22
gr-4          as gr-3, bank channels 120 um                  0         +0.354 ns        +0.354 ns       22
gr-5          as gr-3, bank channels at 30% density          --        --               --              --
gr-6          as gr-3 at 1,090 um                            0         +0.483 ns        +0.483 ns       22
gr-7          as gr-3 at 1,080 um                            0         +0.468 ns        +0.468 ns       21
============  =============================================  ========  ===============  ==============  ===========

Gr-5 stopped at the tree stage, whose lead check found the read registers
of ``u_bank0.u_sram0`` 0.095 ns short of their least lead after 8 buffers:
with the channel held at 30% the read registers moved away from the macro.
At 1,080 um the south region is 22.68 um high, under a cluster's 23.34 um,
and the spare stage dropped a cluster, as the third figure says.

The before run
--------------

Run compact-before is the standard's settings with only the die changed to
1,104 x 1,656 um. The new floorplan check stopped it first: the south pins,
placed from x = 240 um as in the standard, ran to 340.8 um, past the
column's edge at 293.4 um. With that check taken out of a scratch copy,
placement and the tree ran, and global routing overflowed at the mouth of
the bank 1 channel (two gcell edges in the routing stage, which stopped
there, and three in the global route of the class table) at x = 345.6 to 352.8 um,
y = 1,224 to 1,260 um (horizontal, on the lifting engine's nets such as
``u_lifting.g_path[1].g_entry[7].high_q[9]``). 584 of the engine's 1,707
registers were placed east of the column's edge, in the bank 1 and coder
channels and the north region, against 96 in the standard.

Slack at the slow corner by class, worst slack in ns with the endpoints
under 0 and under 0.3 ns. Placement times the clocks as ideal, so the SRAM
read paths there have no lead yet. The global routes are those of the tree
stage's database, and the routed column is the flow's extraction after
hold repair:

============================  =================  =====================  =================  ========================  =================
class                         placed, before     global routes, before  placed, compact-1  global routes, compact-1  routed, compact-1
============================  =================  =====================  =================  ========================  =================
crossings                     +5.831 (0, 0)      +5.785 (0, 0)          +5.767 (0, 0)      +5.802 (0, 0)             +5.840 (0, 0)
asynchronous resets           +1.484 (0, 0)      +1.339 (0, 0)          +2.013 (0, 0)      +1.852 (0, 0)             +1.701 (0, 0)
bank read data                -0.230 (256, 256)  +0.539 (0, 0)          -0.325 (256, 256)  +0.540 (0, 0)             +0.555 (0, 0)
marker read data              +0.602 (0, 0)      +1.341 (0, 0)          +0.686 (0, 0)      +1.340 (0, 0)             +1.260 (0, 0)
maxima read data              +0.849 (0, 0)      +1.427 (0, 0)          +0.918 (0, 0)      +1.478 (0, 0)             +1.444 (0, 0)
SRAM inputs                   +5.409 (0, 0)      +4.547 (0, 0)          +5.375 (0, 0)      +4.847 (0, 0)             +4.671 (0, 0)
clock-gate enables            +2.506 (0, 0)      +0.799 (0, 0)          +2.920 (0, 0)      +1.456 (0, 0)             +1.556 (0, 0)
port paths                    +0.840 (0, 0)      +0.634 (0, 0)          +0.685 (0, 0)      +0.937 (0, 0)             +0.992 (0, 0)
bank address select crossing  +0.517 (0, 0)      +0.981 (0, 0)          +0.744 (0, 0)      +0.985 (0, 0)             +0.888 (0, 0)
lifting engine                -0.273 (5, 13)     +0.400 (0, 0)          -0.498 (4, 6)      +0.483 (0, 0)             +0.171 (0, 2)
coder                         +0.799 (0, 0)      +1.040 (0, 0)          +0.676 (0, 0)      +1.719 (0, 0)             +1.337 (0, 0)
maxima pass                   +0.762 (0, 0)      +1.506 (0, 0)          +0.779 (0, 0)      +1.343 (0, 0)             +0.801 (0, 0)
other core logic              +1.103 (0, 0)      +1.059 (0, 0)          +0.867 (0, 0)      +1.177 (0, 0)             +1.132 (0, 0)
============================  =================  =====================  =================  ========================  =================

The engine's worst placed path in the before run ran from
``u_lifting.arrived[15]`` through eight buffers of its fan-out (2.5 ns) to
``u_lifting.g_path[1].half24_q[14]``: the engine's selects reached cells
spread over 420 um east-west. Sign-off reads compact-1's worst path at
+0.300 ns, from ``u_lifting.pick4[9]`` to the same register, through the
16-bit adder's carry.

Fixes
-----

**Coder channel of 200 um.** The overflow sat where the engine's nets
entered the bank 1 channel, and the engine had spilled there because the
strip was full at its height. The coder channel is 80 um higher, between
the markers and maxima macros, so the engine's overflow lies beside the
strip at mid-height, west of the coder and maxima pass, and the south and
north regions shrink to 30.24 and 34.44 um. Overflow went from 3 (before)
to 0 (gr-3, and compact-1 at 1,090 um), and the engine's class on the
global routes from +0.400 to +0.506 ns at 1,104 um. The macro order and
orientations did not change.

**Placement density 0.65.** At the standard's 0.58 the placer spread the
engine over both channels. At 0.65 (gr-1) 445 of its registers lay east of
the column's edge, not 584, and the overflow fell from 3 edges to 1; at
0.70 (gr-2) 386 did, with the same overflow. 0.65 was kept with the coder
channel. The derivative's utilization at placement is 65.8%, so its target
is 66% within 3 points.

**Pins and spares from the product's core.** The south pins are centred in
the strip between its bands (from x = 73.92 um), the west pins keep the
hub's 6.3 um pitch, centred on the column, and a region or channel holds a
spare cluster if it is at least 23.34 um high. The standard's floorplan and
placement DEFs were compared with release 1.4's after the change and are
equal.

Not kept: bank channels of 120 um (gr-4), which cost 0.15 ns on the
engine's global routes, and bank channels held at 30% density (gr-5).

Checks of each product
----------------------

CI (``.ci/run`` on a clean clone with an empty HOME) passed in 8 min 56 s on
8f9bcef and in 8 min 3 s on 729f124, each with the derivative's placement,
sign-off's early checks, the floorplan check and the spare check after the
standard's steps.

Each product's floorplan check takes its own settings, and fails on the
other product's layout (run on the placed DEFs of compact-1 and of the
standard)::

    standard settings, compact layout:
    check_floorplan: FAIL die width 1090.00 um, the settings give 1200.00 um
    check_floorplan: FAIL utilization 65.8% is not within 6 points of 54%
    compact settings, standard layout:
    check_floorplan: FAIL die width 1200.00 um, the settings give 1090.00 um
    check_floorplan: FAIL utilization 53.9% is not within 3 points of 66%

``tests/flow`` holds the same case for both products on a synthetic layout,
with the settings reader's override and a missing name. The pin order
check fails on a copy of the derivative's LEF with ``pix_tdata[0]`` and
``pix_tdata[1]`` swapped::

    DIFF edge west: position 1 holds pix_tdata[1], the order gives pix_tdata[0]
    DIFF edge west: position 2 holds pix_tdata[0], the order gives pix_tdata[1]
    pin-order: FAIL, 2 differences from flow/pin_order.txt

On the derivative's own LEF, in release-8::

    compare-abstract: PASS, 228 pins with their directions, uses, layers, edges and order as in the reference; listed, not judged: size 1090 BY 1635, was 1200 BY 1800, 226 signal pins moved, antenna data changed on 176 pins
    pin-order: PASS, 226 signal pins along each edge in the order of flow/pin_order.txt

Margins against the standard
----------------------------

The derivative's floors beside the standard's figures, from release-8:

============================================  ==========================  ====================  ====================
class                                         floor of the derivative     standard              compact
============================================  ==========================  ====================  ====================
setup, slow, func, 7.142 ns                   slack >= 0                  +0.578 ns             +0.300 ns
hold, fast, func and shift                    >= +0.100 ns                +0.132 ns             +0.124 ns
removal, fast                                 >= +0.100 ns                +0.198 ns             +0.212 ns
SRAM read leads, slow, 512 x 64 macros        0.32 to 4.0 ns, tree stage  0.836 to 0.926 ns     0.827 to 0.915 ns
port register skew, clk                       <= 0.5 ns                   0.110 ns              0.289 ns
full-load standard-cell power, 140 MHz        <= 16.21 mW                 16.21 mW, 115.7 pJ    16.09 mW, 114.9 pJ
idle / half load                              <= 4% / <= 56%              3.5% / 54.3%          3.0% / 54.3%
flops behind clock gates                      >= 98%                      98.5%                 98.5%
spares                                        1 to 2%, one cluster        1.93%, 14.4 um        1.93%, 26.4 um
                                              beside the root gate        from the root gate    from the root gate
throughput, coverage, mutants                 as release 1.4              15,428 cycles,        the same, from the
                                                                          99.58% and 98.17%,    derivative's own
                                                                          26 of 30, 18 of 20    configuration
scan, four-state, short reset, framing,       pass on the final netlist   pass                  pass
reset order
DRC, LVS, antennas                            clean                       clean                 clean
IR, strap-fed                                 <= 3% a rail                0.095% and 0.110%     0.106% and 0.124%
sign-off                                      SIGNOFF PASS at --release   PASS, 30 checks       PASS, 30 checks
============================================  ==========================  ====================  ====================

The standard's bar on full-load power is 17.40 mW, and its figures hold
release 1.4's floors, since its views are release 1.4's. The derivative's
hold keeps 24 ps over its floor, against the standard's 32 ps, and its
worst setup path is the lifting engine's adder, not the SRAM read.

Every class of the margin tables (``build/signoff/margins.rst`` and
``build/compact/signoff/margins.rst``) side by side, the margin in
parentheses where it is not the figure itself:

===============================  ==========================================================  =================================  =================================
class                            limit                                                       standard                           compact
===============================  ==========================================================  =================================  =================================
setup, func, slow                slack >= 0                                                  0.578 ns                           0.300 ns
hold, func, slow                 slack >= 0                                                  0.375 ns                           0.360 ns
setup, func, typ                 slack >= 0                                                  1.875 ns                           1.721 ns
hold, func, typ                  slack >= 0                                                  0.237 ns                           0.234 ns
setup, func, fast                slack >= 0                                                  2.255 ns                           2.171 ns
hold, func, fast                 slack >= 0                                                  0.132 ns                           0.124 ns
setup, shift, slow               slack >= 0                                                  5.884 ns                           5.844 ns
hold, shift, slow                slack >= 0                                                  0.375 ns                           0.360 ns
setup, shift, typ                slack >= 0                                                  6.397 ns                           6.375 ns
hold, shift, typ                 slack >= 0                                                  0.237 ns                           0.234 ns
setup, shift, fast               slack >= 0                                                  6.671 ns                           6.659 ns
hold, shift, fast                slack >= 0                                                  0.132 ns                           0.124 ns
recovery, func, slow             slack >= 0                                                  1.581 ns                           1.742 ns
removal, func, slow              slack >= 0                                                  0.602 ns                           0.613 ns
recovery, func, typ              slack >= 0                                                  3.679 ns                           3.755 ns
removal, func, typ               slack >= 0                                                  0.340 ns                           0.348 ns
recovery, func, fast             slack >= 0                                                  4.883 ns                           4.940 ns
removal, func, fast              slack >= 0                                                  0.198 ns                           0.212 ns
pulse width, func, slow          slack >= 0                                                  3.099 ns                           3.080 ns
slew, slow                       at most 0.595 ns                                            0.272 ns (0.323 ns)                0.266 ns (0.329 ns)
slew, typ                        at most 0.476 ns                                            0.174 ns (0.302 ns)                0.173 ns (0.303 ns)
slew, fast                       at most 0.380 ns                                            0.113 ns (0.267 ns)                0.113 ns (0.267 ns)
capacitance, slow                at most 64.0 fF                                             48.4 fF (15.6 fF)                  42.9 fF (21.1 fF)
capacitance, typ                 at most 64.0 fF                                             44.1 fF (19.9 fF)                  38.7 fF (25.3 fF)
capacitance, fast                at most 64.0 fF                                             39.9 fF (24.1 fF)                  34.5 fF (29.5 fF)
fanout, slow                     at most 8                                                   8 (0)                              8 (0)
fanout, typ                      at most 8                                                   8 (0)                              8 (0)
fanout, fast                     at most 8                                                   8 (0)                              8 (0)
port register skew, clk, slow    at most 0.500 ns                                            0.110 ns (0.390 ns)                0.289 ns (0.211 ns)
port register skew, hclk, slow   at most 0.600 ns                                            0.029 ns (0.571 ns)                0.027 ns (0.573 ns)
static IR drop, VDD              at most 3%                                                  0.095% (1.14 mV) (2.905 points)    0.106% (1.28 mV) (2.894 points)
static IR drop, VSS              at most 3%                                                  0.110% (1.32 mV) (2.890 points)    0.124% (1.49 mV) (2.876 points)
utilization at placement         48% to 60% (54% planned); compact 63% to 69% (66% planned)  53.9% (5.9 points)                 65.8% (2.8 points)
flops behind clock gates         at least 90%                                                98.5% (8.5 points)                 98.5% (8.5 points)
idle power, standard cells       at most 15% of full load                                    3.5% (11.5 points)                 3.0% (12.0 points)
half load power, standard cells  at most 60% of full load                                    54.3% (5.7 points)                 54.3% (5.7 points)
tile interval, 4 lanes           at most 16,384 cycles                                       15,428 cycles (956 cycles (5.8%))  15,428 cycles (956 cycles (5.8%))
===============================  ==========================================================  =================================  =================================

Repair margins
--------------

The derivative keeps the standard's repair margins (0.4, 0.3 and 0.1 ns
of setup, 0.15 ns of routed hold). On compact-1, over the 269 endpoints
within 0.8 ns of zero at sign-off, placement read them at most 0.277 ns
too well (mean 0.809 ns too badly), the tree stage's global routes at most
0.478 ns too well on one lifting path (mean 0.027 ns too badly), and the
routed extraction at most 7 ps too well. The worst hold at the fast corner
read 0.147 ns in the flow and 0.124 ns at sign-off. The specification gives
the reasons.

Cells and utilization
---------------------

Cells of the final layouts, without fill, by what added them (instance
names of the flow's stages). The synthesized and unit cells include the
888 tie cells of the SRAMs' constant pins, less the synthesized cells that
repair removed (616 in the standard, 713 in the derivative):

=============================================  ========  ========
cells                                          standard  compact
=============================================  ========  ========
synthesized and unit cells                     13,973    13,876
setup buffers                                  2,732     2,743
clock tree buffers                             823       845
hold cells                                     759       726
spare cells and their ties                     374       374
fan-out, slew, capacitance and logic repair    226       265
port buffers                                   179       179
read-delay buffers ahead of the read gates     15        11
antenna diodes                                 4         3
all, without fill                              19,085    19,022
=============================================  ========  ========

Utilization at placement (cells and macros over the core) is 53.9% in the
standard and 65.8% in the derivative; sign-off counts 55.2% and 67.1% on
the routed layouts. Fill takes 176,306 cells in the standard and 74,584 in
the derivative.

Power
-----

``make power`` on each product's hand-off netlist and SPEF, at the typical
corner with the bench's activity, at 140 MHz:

===================================  ================  ================
figure                               standard          compact
===================================  ================  ================
standard cells, full load            16.2064 mW        16.0949 mW
energy a core cycle, full load       115.7 pJ          114.9 pJ
standard cells, half load            8.7969 mW         8.7370 mW
half load / full load                54.3% (bar 56%)   54.3% (bar 56%)
standard cells, idle                 0.5698 mW         0.4769 mW
idle / full load                     3.5% (bar 4%)     3.0% (bar 4%)
SRAMs, full load                     5.5832 mW         5.5832 mW
power, workload run (sign-off)       18.224 mW         18.125 mW
bar on full load                     17.40 mW          16.21 mW
===================================  ================  ================

The derivative's full load is 0.7% under the standard's release 1.4 figure,
which is its bar. Its idle power is 0.093 mW lower: the free-running parts of its
clock trees, the ``clk`` tree ahead of the root gate (0.063 mW less) and the
``hclk`` tree (0.030 mW less), are shorter in the smaller die.

Extra DRC rules and strap-fed IR
--------------------------------

Static IR fed from the chip's straps, sign-off's power and IR checks at the
typical corner (1.20 V) on the final layouts. The strap-fed figures are
release-8's; the ideal-pin ones are ``make ir-ideal`` on the same layouts:

==========  ========================================  ================  ================
product     supply held at                            VDD               VSS
==========  ========================================  ================  ================
standard    TopMetal1 pins (ideal)                    0.093%, 1.12 mV   0.110%, 1.32 mV
standard    strap crossings (135 VDD, 144 VSS)        0.095%, 1.14 mV   0.110%, 1.32 mV
compact     TopMetal1 pins (ideal)                    0.105%, 1.26 mV   0.123%, 1.47 mV
compact     strap crossings (112 VDD, 112 VSS)        0.106%, 1.28 mV   0.124%, 1.49 mV
==========  ========================================  ================  ================

The straps are 5 um of TopMetal2 at a 200 um pitch for each net, as the
specification derives them; the feed points are generated from each
product's final DEF by ``make straps``, which the final checks run and
which fails on a stale file.

The kit's extra DRC rules ran once on each product's final GDS, whose
bytes are release-8's (``make drc-extra``: ``signoff/aracari_lzc_extra.toml``,
which includes the locked limits alone and sets ``extra_rules = true``, run
with ``--only drc``). The release bars leave these rules out at this size.
Both runs found no marker, so no fix was needed:

============================  ==========================  ===========  ===================  =======
run                           GDS                         wall time    rules                markers
============================  ==========================  ===========  ===================  =======
drc-extra-standard            ``build/flow/finish``       2 h 30 min   862, maximum set     0
drc-extra-compact             ``build/compact/flow/       1 h 29 min   862, maximum set     0
                              finish``
============================  ==========================  ===========  ===================  =======

The maximum rule set took 8,328 s on the standard and 3,946 s on the
derivative, on one core each. Both runs also found the GDS equal to the
database (no shape missing, no cell differing). The SRAMs are checked at
their edges only, as black boxes, and density was not checked.

Views
-----

The standard's eleven hand-off views from release-8 (``build/flow/handoff/``) are
release 1.4's byte for byte, with the SHA-256 that release 1.4's record gives
(the GDS is baa60cf26b8f6c898353854ab3a41a09e14e0c275996b5aa4a4d07c07dd599d2).
The derivative's, from release-8 (``build/compact/flow/handoff/``), equal those of
run compact-1 byte for byte:

================================  ==========  ================================================================
file                                   bytes  SHA-256
================================  ==========  ================================================================
``aracari_lzc.gds``               30,598,990  8ced2d80474f493cb0707826f15f449af3e7688d508784cd72e77f0752a5b0ee
``aracari_lzc.lef``                   93,380  94bb0ee5cf10eee039b0b7db92554194b47108bdfd1addfc29be71553fdf1907
``aracari_lzc_slow.lib``             609,059  65c849904c2b1e94fe6fb9ea6d498675e178d7135ea168d3bb51691507dc8c08
``aracari_lzc_fast.lib``             606,193  d91eb73a8a3221314eec8df4c932488b3bf4d33260f2a17e3d7dd289f2590711
``aracari_lzc.v``                  5,094,585  66d20654e5062372bbac9499e558cbc3c36bd0850a72d6c43ea316fac1e9bc7b
``aracari_lzc.spef``              32,505,741  c2f651236de9f6acf85283ff48270b3c99f1abef5931d03bf5e25b9f8f66bd28
``aracari_lzc.func.slow.sdc``          6,178  2d2fcdcfd8705a53ba35ba65ccf99675fe65b4f18631ab92d6b741a640120bc5
``aracari_lzc.func.fast.sdc``          6,130  010734ce98d9e938211181bdf23a5b53256ef9f8bca51ac4a977850c3f3a024b
``aracari_lzc.shift.slow.sdc``         6,307  286a257ea8fef533691d7c99787755f52313edfd1184cea68cb711ca514e0b6c
``aracari_lzc.shift.fast.sdc``         6,259  97aa6c7e78527a1bb49ac255cbc789aff85ddffeca8641434f34092d485b358d
``aracari_lzc.power.rpt``              9,627  80995fb26ba44f6b34954bbcca8b131de834a8a01fd9e5ab153f1f307060c76d
================================  ==========  ================================================================

Not checked
-----------

* The straps' own drop on the chip's TopMetal2 lies outside the block.
  Sign-off holds each strap crossing at the supply, and the specification
  gives the strap's drop by hand (up to 3.90 mV fed from one end).
* Metal density, which sign-off's DRC does not check and the flow's fill
  does not target, and the insides of the SRAMs, which DRC takes as black
  boxes.
* ``make drc-extra`` at its default of four cores, where sign-off splits
  the extra rules into parallel runs. The two recorded runs used two cores
  and one, which run them whole, and a split run was stopped before its end.
* Glitch power, since the activity comes from simulation without cell
  delays.
* Whether sign-off times the crossing's toggle clear through the toggles'
  asynchronous reset.
* Three locked benches run their clock at 8.695 ns (function only).
* The derivative's timing at the tree stage on estimated wires was not
  compared with sign-off; its repair margins were judged at placement, on
  the global routes and on the routed layout.
* The global-route trials other than gr-6 were not routed in detail, and
  the before run not past global routing.
* The area figure of the outline counts the lifting engine alone; the
  strip's other units (loader, packer, control, crossing) were left to the
  trials.

.. image:: route_products.png

The routed layouts of the standard product (left) and the compact
derivative (right), at the same scale.
