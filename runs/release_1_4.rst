Release 1.4
===========

Release 1.4 is the 140 MHz speed grade of the block, on release 1.3's
outline, pins and supply pins. It is commit 335cbe4. Its release run,
release-7, is ``make signoff`` from a clean checkout of that commit with an
empty build folder: the layout built from the RTL, the sign-off command at
``--release``, the project's own checks on the final netlist, and the margin
table. It took 27 min 51 s and ended with SIGNOFF PASS at ``--release``, 30
checks passed (the record within 2% of ``runs/signoff.csv`` among them) and
nothing open, and with every own check passing. Rows in ``runs.rst``:
before-1, lead-1, lifting-1, grade-1 to grade-4 and release-7.

The before run
--------------

Run before-1 is release 1.3's flow and RTL (with the ECO's change folded in
and a 10-cycle framing hold-off) at 7.142 ns, nothing else changed (commit
8392d78). ``make slack-classes`` sorts every endpoint's worst path at the
slow corner into classes. Each cell gives the worst slack in ns, then the
endpoints under 0 and under 0.3 ns. Placement times the clocks as ideal,
so the SRAM read paths there have no lead. The routed columns use the
flow's extraction of the routed layout after hold repair.

============================  =================  ===============  =================  ===============
class                         placed, before     routed, before   placed, grade-4    routed, grade-4
============================  =================  ===============  =================  ===============
crossings                     +5.980 (0, 0)      +6.093 (0, 0)    +5.900 (0, 0)      +5.890 (0, 0)
asynchronous resets           +1.191 (0, 0)      +1.684 (0, 0)    +0.653 (0, 0)      +1.498 (0, 0)
bank read data                -0.230 (256, 256)  +0.155 (0, 133)  -0.231 (256, 256)  +0.585 (0, 0)
marker read data              +0.777 (0, 0)      +1.094 (0, 0)    +0.763 (0, 0)      +1.126 (0, 0)
maxima read data              +0.800 (0, 0)      +1.003 (0, 0)    +0.847 (0, 0)      +1.313 (0, 0)
SRAM inputs                   +5.445 (0, 0)      +4.282 (0, 0)    +5.363 (0, 0)      +4.890 (0, 0)
clock-gate enables            +2.949 (0, 0)      +1.131 (0, 0)    +2.671 (0, 0)      +1.818 (0, 0)
port paths                    +0.910 (0, 0)      +0.979 (0, 0)    +0.892 (0, 0)      +1.125 (0, 0)
bank address select crossing  +1.118 (0, 0)      +0.779 (0, 0)    +0.906 (0, 0)      +0.825 (0, 0)
lifting engine                +0.318 (0, 0)      +0.127 (0, 7)    +0.558 (0, 0)      +0.554 (0, 0)
coder                         +0.972 (0, 0)      +1.101 (0, 0)    +0.889 (0, 0)      +0.845 (0, 0)
maxima pass                   +1.075 (0, 0)      +0.712 (0, 0)    +0.902 (0, 0)      +1.021 (0, 0)
other core logic              +1.232 (0, 0)      +0.994 (0, 0)    +1.043 (0, 0)      +1.290 (0, 0)
============================  =================  ===============  =================  ===============

Sign-off read before-1 at +0.152 ns of setup (``u_lifting.arrived[5]`` to
``u_lifting.g_path[0].half24_q[14]``), +0.173 ns on the worst read path
(``u_bank1.u_sram1`` to ``u_bank1.rdata1_q[1]``) and +0.126 ns of hold
(``--only slack,electrical,clocks``, all passing). The grade was therefore
within reach, but by the draw: the read leads were 0.46 to 0.57 ns, the
repair margin 0.1 ns, and two classes had under 0.2 ns.

The coder class holds the group decision loop; it kept over 0.8 ns
throughout. The crossings are bounded at one core period and kept over
5.8 ns.

Fixes
-----

Each fix was judged at the tree stage and on the routed layout, and then in
sign-off.

**SRAM clock leads.** The tree stage hung each ``A_CLK`` on the tree net
nearest the wanted time within 250 um. Near the macro column the tree nets
reach 1.1 ns at the slow corner, so with the clock gate in front ``A_CLK``
came at 1.3 to 1.5 ns against 1.9 ns at the read registers. The tree stage
now adds ``sg13g2_buf_2`` cells one at a time ahead of each bank macro's
read-register clock gate (``u_gate_data0`` and ``u_gate_data1``) until the
read lead reaches its least lead plus 0.5 ns, and stops if a lead falls
outside its range. The specification derives the range from before-1's
sign-off paths: a least read lead of 0.32 ns for the 512 x 64 macros (the
read path's 0.311 ns) and a most input lead of 4.0 ns (the input paths'
4.78 ns less 0.5 ns). In grade-4, 13 buffers gave::

    cts: lead of u_bank0.u_sram0.u_macro    read 0.926 ns (at least 0.320), input 0.538 ns (at most 4.000) from 67 registers: ok
    cts: lead of u_bank0.u_sram1.u_macro    read 0.836 ns (at least 0.320), input 0.564 ns (at most 4.000) from 66 registers: ok
    cts: lead of u_bank1.u_sram0.u_macro    read 0.894 ns (at least 0.320), input 0.559 ns (at most 4.000) from 73 registers: ok
    cts: lead of u_bank1.u_sram1.u_macro    read 0.869 ns (at least 0.320), input 0.556 ns (at most 4.000) from 72 registers: ok
    cts: lead of u_markers.u_macro          read 0.507 ns (at least 0.000), input 0.469 ns (at most 4.000) from 39 registers: ok
    cts: lead of u_maxima.u_macro           read 0.612 ns (at least 0.000), input 0.588 ns (at most 4.000) from 47 registers: ok

The bank read paths went from +0.155 to +0.585 ns on the routed layout,
and to +0.578 ns in sign-off. The paths that leave the read registers had
2.5 ns to spare in before-1.

**Lifting engine entry selects.** In lead-1 (the leads and margins above,
nothing else) the worst routed path was ``u_lifting.arrived[5]`` to
``half02_q[14]`` at +0.187 ns. Of its 6.26 ns, 1.08 ns were the decode of
the tag's 3-bit slot and its buffers (``and2``, ``nand2``, ``inv`` and two
``buf_2`` at fan-out 5 and 6) ahead of the 8-entry mux, and 3.7 ns the
adder. The stage-1 entries are now picked by one-hot selects (``pick2``,
``pick4``) registered with the tag a cycle ahead, so the muxes start at
register outputs. No cycle is added. Run lifting-1 read the lifting class at
+0.623 ns, and grade-4 at +0.554 ns; sign-off's worst lifting path is
``u_lifting.pick2[2]`` to ``half02_q[14]``.

**Bank turn copies.** Release-5's trace showed one ``load_bank`` register
driving both banks' request selects 600 um across the logic strip through a
``sg13g2_buf_1`` (0.973 ns at 8.695 ns, which at 7.142 ns would be 0.58 ns
short). The sequencer now keeps a registered copy of the load, lift and
code turns for each bank, taking the same value at the same edge. The class
read +0.779 ns in before-1 and +0.825 ns in grade-4, now bound by a bank's
own copy (``u_sequencer.lift_select[0]`` to ``u_bank0.wdata_q[0][13]``),
so the class is no longer held by one driver's place.

**Root gate and spares.** The tree builder moved the root gate about
800 um after the spares were placed in release 1.2. Placement now puts it
at the centre of its 3,455 clock pins, steps west clear of the column's
keep-out, and fixes it, at (301.0, 929.9) um. The tree stage stops if it
moves, and it did not move in any run. Cluster 21 stands 12 um east of it
(its centre 14.4 um from the gate on the final layout). An OR2 joins each
cluster and one of the two inverters leaves it: 264 spare cells in 22
clusters, 1.93% of 13,701 synthesized cells, 110 tie cells (``make
spares``).

**Repair plan.** Setup is repaired to 0.4 ns at placement, 0.3 ns after
the tree and 0.1 ns on the global routes. Before-1's 268 endpoints under
0.5 ns were timed at each stage against sign-off: placement read the
lifting paths up to 0.355 ns too well and the tree up to 0.178 ns, and the
routed extraction was within 7 ps. Hold is repaired to 0.15 ns on the
routed layout, because grade-1's routed reading was 25 ps above sign-off's
(0.130 against 0.105 ns, on a scan input whose clocks part at the tree's
first leaf). The specification's repair plan gives the table.

**Crossing and root gate terms.** ``make lockstep`` at 7.142 ns failed seed
21 on the RTL with the scan-mode term alone: a beat that a short reset in
scan mode left at the port outlasted the scan spell, and the root gate
then stopped with ``bs_tvalid`` high (22,951 mismatches from ``clk`` cycle
663,040). ``bs_tvalid`` joined the root enable, as in bed1e06, and all
three seeds pass. Grade-3's sign-off then failed ``crossings``::

    fail synchroniser/rst_n: rst_n to u_crossing.toggle_hold_n: stage 1 of 2 (u_crossing.toggle_hold_n) must feed one flip-flop of its own clock and nothing else, and feeds u_crossing.framing_toggle, u_crossing.tile_toggle

Synthesis had merged the core reset's scan bypass mux into the toggle
hold's logic as ``o21ai(!held[3], rst_n, mux)``, in which ``scan_mode`` =
0 masks ``rst_n`` only by absorption, so the structural check saw the port
reach a data pin. The hold now samples a copy of the core reset without the
bypass (``sync_reset_n``), and grade-4's crossings passed. The function and
the timing are unchanged. Earlier synthesis runs of the same RTL had passed
by the draw of that merge, so release 1.3 carried the same exposure.

Runs
----

=========  ========  ==============================================  ==========  ==========  ==================
run        commit    change                                          setup       hold        sign-off
=========  ========  ==============================================  ==========  ==========  ==================
before-1   8392d78   release 1.3's flow at 7.142 ns                  +0.152 ns   +0.126 ns   slack, electrical,
                                                                                             clocks pass
lead-1     --        leads, margins 0.3/0.3/0.1, root gate fixed     +0.187 ns   +0.130 ns   not run (flow)
lifting-1  4ad2c88   one-hot entry selects                           +0.433 ns   +0.130 ns   not run (flow)
grade-1    62ea079   bank turn copies, lead limits, placement 0.4    +0.521 ns   +0.105 ns   all but record
                                                                                             pass; own spare
                                                                                             check 2.08%
grade-2    2c9ee6f   12-cell spare mix, routed hold margin 0.15 ns   +0.504 ns   +0.119 ns   PASS (record)
grade-3    1604098   ``bs_tvalid`` in the root enable                +0.539 ns   +0.127 ns   FAIL crossings
grade-4    8e0ad64   toggle hold on ``sync_reset_n``                 +0.578 ns   +0.132 ns   PASS (record)
release-7  335cbe4   clean checkout, ``make signoff``                +0.578 ns   +0.132 ns   PASS at
                                                                                             ``--release``
=========  ========  ==============================================  ==========  ==========  ==================

Setup and hold of lead-1 and lifting-1 are the flow's routed readings. The
goal on the core clock's period passed in grade-4 and release-7::

    period_clk_ns pass 7.142 (at most 7.142)

Margins
-------

Release-7's margin table (``scripts/margin_table.py``) beside release 1.3's
(release-6), with the grade's floors where they are tighter than the
specification's limits:

===============================  ========================  ===========================  =================  ===================
class                            limit                     release 1.4                  margin, 1.4        release 1.3
===============================  ========================  ===========================  =================  ===================
setup, func, slow                slack >= 0 at 7.142 ns    0.578 ns                     0.578 ns           1.675 ns
hold, func, slow                 slack >= 0                0.375 ns                     0.375 ns           0.326 ns
setup, func, typ                 slack >= 0                1.875 ns                     1.875 ns           3.031 ns
hold, func, typ                  slack >= 0                0.237 ns                     0.237 ns           0.220 ns
setup, func, fast                slack >= 0                2.255 ns                     2.255 ns           3.432 ns
hold, func, fast                 at least 0.100 ns         0.132 ns                     0.032 ns           0.118 ns
setup, shift, slow               slack >= 0                5.884 ns                     5.884 ns           7.639 ns
hold, shift, slow                slack >= 0                0.375 ns                     0.375 ns           0.326 ns
setup, shift, typ                slack >= 0                6.397 ns                     6.397 ns           8.075 ns
hold, shift, typ                 slack >= 0                0.237 ns                     0.237 ns           0.220 ns
setup, shift, fast               slack >= 0                6.671 ns                     6.671 ns           8.297 ns
hold, shift, fast                at least 0.100 ns         0.132 ns                     0.032 ns           0.118 ns
recovery, func, slow             slack >= 0                1.581 ns                     1.581 ns           2.839 ns
removal, func, slow              slack >= 0                0.602 ns                     0.602 ns           0.748 ns
recovery, func, typ              slack >= 0                3.679 ns                     3.679 ns           5.065 ns
removal, func, typ               slack >= 0                0.340 ns                     0.340 ns           0.428 ns
recovery, func, fast             slack >= 0                4.883 ns                     4.883 ns           6.340 ns
removal, func, fast              at least 0.100 ns         0.198 ns                     0.098 ns           0.258 ns
pulse width, func, slow          slack >= 0                3.099 ns                     3.099 ns           3.885 ns
slew, slow                       at most 0.595 ns          0.272 ns                     0.323 ns           0.274 ns
slew, typ                        at most 0.476 ns          0.174 ns                     0.302 ns           0.176 ns
slew, fast                       at most 0.380 ns          0.113 ns                     0.267 ns           0.114 ns
capacitance, slow                at most 64.0 fF           48.4 fF                      15.6 fF            46.9 fF
capacitance, typ                 at most 64.0 fF           44.1 fF                      19.9 fF            42.3 fF
capacitance, fast                at most 64.0 fF           39.9 fF                      24.1 fF            37.7 fF
fanout, slow                     at most 8                 8                            0                  8
fanout, typ                      at most 8                 8                            0                  8
fanout, fast                     at most 8                 8                            0                  8
port register skew, clk, slow    at most 0.500 ns          0.110 ns                     0.390 ns           0.080 ns
port register skew, hclk, slow   at most 0.600 ns          0.029 ns                     0.571 ns           0.021 ns
static IR drop, VDD              at most 3%                0.093% (1.12 mV)             2.907 points       0.082% (0.988 mV)
static IR drop, VSS              at most 3%                0.110% (1.32 mV)             2.890 points       0.109% (1.31 mV)
utilization at placement         48% to 60% (54% planned)  53.9%                        5.9 points         53.7%
flops behind clock gates         at least 98%              98.5%                        0.5 points         98.5%
idle power, standard cells       at most 4% of full load   3.5%                         0.5 points         3.3%
half load power, standard cells  at most 56% of full load  54.3%                        1.7 points         54.4%
tile interval, 4 lanes           at most 16,384 cycles     15,428 cycles                956 cycles (5.8%)  15,428 cycles
full-load power, standard cells  at most 17.40 mW          16.21 mW (115.7 pJ a cycle)  1.19 mW            13.00 mW (113.0 pJ)
line coverage                    at least 99.5%            99.58%                       0.08 points        99.6%
branch coverage                  at least 98.0%            98.17%                       0.17 points        98.2%
===============================  ========================  ===========================  =================  ===================

The thinnest margins are the read path (0.578 ns of setup, the routed
setup margin's 0.5 ns kept), hold at the fast corner (32 ps over the floor
of 0.1 ns) and removal at the fast corner (98 ps over 0.1 ns, on
``hresetn``, an input port path).

Cells and utilization
---------------------

=====================================  =========
cells, without fill                    count
=====================================  =========
synthesized standard cells             13,701
after placement and its repair         17,430
after routing and its repair           18,896
after routed hold repair (+189)        19,085
synthesized cells resized by repair    3,949
synthesized cells removed by repair    616
=====================================  =========

Of the 6,000 cells that repair and the flow added: 2,732 setup buffers, 838
clock tree and read-delay buffers, 759 hold cells (at the tree stage, on the
global routes and on the routed layout), 888 tie cells for the SRAMs'
constant pins, 374 spare cells and their ties, 179 port buffers, 226 cells
of fan-out, slew, capacitance and logic repair, and 4 antenna diodes.
Utilization at placement is 53.9% (cells and macros over the core), 55.2%
in sign-off's count of the routed layout.

Power
-----

``make power`` on the hand-off netlist and SPEF, at the typical corner
with the bench's activity, at 140 MHz:

===================================  ================  =================
figure                               release 1.4       release 1.3
===================================  ================  =================
standard cells, full load            16.2064 mW        12.9968 mW
energy a core cycle, full load       115.7 pJ          113.0 pJ
standard cells, half load            8.7969 mW         7.0674 mW
half load / full load                54.3% (bar 56%)   54.4%
standard cells, idle                 0.5698 mW         0.4296 mW
idle / full load                     3.5% (bar 4%)     3.3%
SRAMs, full load                     5.5835 mW         4.59 mW
power, workload run (sign-off)       18.224 mW         14.6936 mW
===================================  ================  =================

The energy a cycle is 2.4% over release 1.3's, under the bar of 10%
(17.40 mW at 140 MHz).

Abstract
--------

Release 1.3's LEF was rebuilt once from commit 7b906d8 (``make`` then
``make eco`` in a worktree, 13 min 43 s on four threads). Its SHA-256,
f5e0811a78f251dec088c33dfeafb294a68f023d72859f2ff9fda366b93a939a, is the one
in release 1.3's record, and so are those of its other views but the power
report, which names its build folder. ``flow/abstract_release_1_3.txt`` is
generated from it. ``make compare-abstract`` on release 1.4's LEF::

    compare-abstract: PASS, outline, 228 pins, their shapes, edge order, supply shapes and obstruction layers as in the reference; antenna data changed on 174 pins

The comparison fails on an altered LEF (a pin moved by one grid step,
renamed, on another layer, two pins swapped, a supply stripe removed, the
size changed, a new obstruction layer), which its tests show.

Tests and proofs
----------------

``make test`` (CI) passes with no listed miss but release 1.2's RTL in the
short-reset bench and release 1.3's crossing in the framing bench, both
failing as they must. On the final netlist: scan shift through all eight
chains, the four-state reset check on RTL and netlist, the short-reset
bench, reset order, gating share (98.5%, 3,590 of 3,643 flops) and the
spare check all pass. The framing bench's shortest toggle level is
71.420 ns (3.57 fabric cycles) on the RTL and 57.136 ns on release 1.3's
crossing. The toggle hold bench passes its 11 cases. Lockstep against
release 1.1: seeds 13, 14 and 21 pass. CI (``.ci/run`` on a clean clone of
335cbe4 with an empty HOME) passed in 7 min 51 s.

``make proofs`` on commit 12ed180 (5 min 36 s, three runs side by side):

==========================  ========  ========  ===========  ===============================================
run                         result    expected  wall time    first break
==========================  ========  ========  ===========  ===============================================
``root_functional``         PASS      PASS      4 min 32 s
``root_no_port_clear``      FAIL      FAIL      0 min 49 s   step 9, ``u_loader.entry_data[0]``
``root_scan``               PASS      PASS      4 min 56 s
``root_scan_release_1_2``   FAIL      FAIL      4 min 44 s   step 11, ``u_packer.skid_valid``
``response``                PASS      PASS      0 min 24 s
``response_no_data_held``   FAIL      FAIL      0 min 14 s   step 5, ``gated == ungated``
==========================  ========  ========  ===========  ===============================================

Sign-off's mutation run on grade-4 caught 26 of 30 (86.7%, bar 85%) and 18
of 20 in control (90%, bar 70%). The survivors are 0, 4, 9, 29, 94 and 106;
``runs/mutants.rst`` gives each, with 9 new in this draw.

Views
-----

SHA-256 of the hand-off views of release-7 (``build/flow/handoff/``):

================================  ==========  ================================================================
file                              bytes       SHA-256
================================  ==========  ================================================================
``aracari_lzc.gds``               37,429,256  baa60cf26b8f6c898353854ab3a41a09e14e0c275996b5aa4a4d07c07dd599d2
``aracari_lzc.lef``                   91,866  ab412f247434451a60bc78fa1924c0cc2cbc542959eb24861a08000505e43d8f
``aracari_lzc_slow.lib``             599,564  75437a9cd6f7cc74e08c8b46d4c7dcf8d220b646d1d40fcd0e28b4c3389ee0ca
``aracari_lzc_fast.lib``             606,152  54795919e8cbd3de414520cd9e7174d44c4e46ff1425fd5b9ffacdd1f0857693
``aracari_lzc.v``                  8,569,636  bf5076b3b31315e8a897cacb1a162e15b02599d56991e6c8bfc668bb0a485198
``aracari_lzc.spef``              31,359,670  e2864041f6dcb200eec64ca381bae01aafa466a6a4e38431a52f1adfde918649
``aracari_lzc.func.slow.sdc``          6,434  797df6abd6c2057aff282c081f692f3cd99d19a76d605e25b2fa8270dca2e74e
``aracari_lzc.func.fast.sdc``          6,456  d64f14f0eb8a590a679ce445177d992f23ca6b213f7a5215d18f29e4894198fa
``aracari_lzc.shift.slow.sdc``         6,563  2110133359f979b7dd74cbd46ee21d2ae6964da287648f1d156929364b1f6972
``aracari_lzc.shift.fast.sdc``         6,585  e048c67eb4df66b744e4599ccf7e679524884708d39873784a7d5ec450fe2ecb
``aracari_lzc.power.rpt``              9,690  1774892529f5f3afef2ad2821e76ea46b64f257fda38fead5c1eee187661b8b8
================================  ==========  ================================================================

The same eleven files came out of grade-4's build byte for byte.

Not checked
-----------

* Static IR drop with the chip's real straps; sign-off fed the TopMetal1
  pins as ideal supplies.
* DRC with the deck's extra rules, and metal density.
* Glitch power, since the activity comes from simulation without cell
  delays.
* Whether sign-off times the crossing's toggle clear through the toggles'
  asynchronous reset.
* A held ``BUDGET`` write across a core reset stalls the bus for the reset;
  this is documented in the interface specification and was not changed.
* Three locked benches run their clock at 8.695 ns (function only).
* The flow's setup and hold of lead-1 and lifting-1 were not read in
  sign-off; those runs decided fixes and were built over.

.. image:: route.png

The routed layout of release-7.
