Release 1.2
===========

Release 1.2 is commit e183a11. Its release run, release-4, is
``make signoff`` from a clean checkout of that commit, with an empty build
folder: the flow rebuilt the layout and the hand-off views from the RTL, the
sign-off command ran with ``--release``, the project's own checks ran on
the final netlist, and the margin table was written. It took 27 min 19 s
and ended SIGNOFF PASS with every own check passing. Rows in ``runs.rst``:
mutants-5, signoff-timing-1, cts-trials, signoff-timing-2,
signoff-timing-3, signoff-record-3 and release-4.

Release 1.2 is a power release. The RTL stops the core clock at a root
gate while the core is idle and gates three groups of registers that ran
on free clocks. The tree builder is given its cells and a buffer distance
that it keeps, and the routed hold stage extracts the wires as sign-off
does. The outline, the floorplan and the ports are as in release 1.1.

=============================================  ===================  ===================
figure (sign-off and ``make power``)           release 1.1          release 1.2
=============================================  ===================  ===================
standard cells, full load                      13.77 mW             13.00 mW
standard cells, half load                      8.02 mW (58.3%)      7.07 mW (54.4%)
standard cells, idle                           2.00 mW (14.5%)      0.43 mW (3.3%)
clock network at idle, gates included          1.67 mW              0.24 mW
power, workload run (sign-off)                 15.42 mW             14.69 mW
clock power, workload run (sign-off)           3.45 mW              2.85 mW
flops behind clock gates                       3,503 of 3,607       3,555 of 3,608
                                               (97.1%)              (98.5%)
clock gates                                    57                   60
clock-tree buffers and inverters               130 and 1,023        79 and 813
mean clk arrival, slow / fast                  2.828 / 1.105 ns     1.926 / 0.810 ns
mean hclk arrival, slow / fast                 1.168 / 0.511 ns     0.948 / 0.408 ns
port register skew, clk, slow                  0.147 ns             0.080 ns
setup, func, slow_1p08V_125C                   +1.179 ns            +1.675 ns
hold, func and shift, fast_1p32V_m40C          +0.114 ns            +0.118 ns
hold, func and shift, typ_1p20V_25C            +0.216 ns            +0.220 ns
removal, func, fast_1p32V_m40C                 +0.145 ns            +0.258 ns
removal of ``hresetn``, fast_1p32V_m40C        +0.145 ns            +0.290 ns
delay cells                                    604                  534
placed cells (sign-off's count)                18,944               18,476
cell area                                      373,044 um2          368,610 um2
wire length                                    1,445,140 um         1,437,899 um
static IR drop, VDD / VSS                      0.099 / 0.106%       0.082 / 0.109%
coverage, lines / branches                     99.6 / 98.1%         99.6 / 98.2%
mutants caught, all / control                  27 of 30 / 18 of 20  27 of 30 / 18 of 20
tile interval, workload run                    15,428 cycles        15,428 cycles
=============================================  ===================  ===================

The standard-cell figures come from ``make power`` on the routed netlist
and its SPEF at the typical corner, with the bench's workload, half-load and
idle windows, by the same method in both releases. Release 1.1's split was
run on its stored analysis of commit a3dfa5a.

Root gate
---------

The split of release 1.1's power by group (``power_ratios.py split``)
placed 1.57 mW of the 2.00 mW at idle in the clock trees ahead of the 57
gates, which run at full rate whatever the gates do, and 0.33 mW in the
registers that no gate served::

    clk   tree levels 1 to 26, 186 cells        1.394   1.394   1.394  (full, half, idle, mW)
    clk   clock gates, 53                       0.169   0.133   0.093
    clk   ungated registers, 34                 0.172   0.171   0.172
    hclk  tree levels 1 to 17, 48 cells         0.180   0.180   0.180
    hclk  ungated registers, 70                 0.152   0.151   0.153

The root gate ``u_core_gate`` now stands 10 um inside the core above the
``clk`` pin, with the core's whole tree behind it. Its enable is the core
reset's port clear, the loader's activity, and the sequencer's busy and
wake registers. The specification's power section argues that no register
behind it needs an edge while the enable is low, and that a wake-up costs
no cycle. The bench (every run, model compared beat by beat), the
gate-activity, reset-order, four-state reset and scan shift benches, and
equivalence of the netlist with the RTL all pass, and the bench's tile
interval and sustained-rate figures are unchanged (15,428 and 33,646
cycles). The new ``make unit-clocks`` bench also holds each unit's gates
stopped while that unit has no tile and another unit works.

The AHB-Lite response registers (40 with the new ``data_held``), the
crossing's tile and framing event registers (6) and the budget request (1)
moved behind gates, and five registers of the loader, the lifting engine
and the sequencer that had run on ``clk`` now run behind the root gate. 53
registers stay on free clocks, each listed with its reason in the
specification. From release-4's power run::

    power: clk: 15 tree levels ahead of the gates, 55 clock gates, 3459 of 3482 registers behind a gate
    power: hclk: 9 tree levels ahead of the gates, 5 clock gates, 96 of 126 registers behind a gate
    power: idle: cells 0.4296 mW (internal 0.2904, switching 0.1346, leakage 0.0046), SRAMs 0.0019 mW

At idle, what remains is the ``clk`` tree ahead of the gates (0.136 mW,
mostly a chain that brings the 23 free-running ``clk`` registers to the
latency of the gated ones), the ``hclk`` tree (0.097 mW) and the
free-running registers (0.183 mW).

Clock tree
----------

Release 1.0 had a tree of buffers alone and release 1.1 one of mostly
inverters, with the same settings. Builds of f166edd, 81dc166, e85a5c9
and a3dfa5a to the tree stage put the change at e85a5c9, which added the
spare cells. The builder's log shows its choice:

    release 1.0   [INFO CTS-0934] ... the tree keeps to the families of sg13g2_buf_1. -buf_list names other cells.
    release 1.1   [WARNING CTS-0935] The ways from the clock to two registers differ in 18 cells. ...

The choice is made for the whole design from the placement. With the flop
taken out of the spare mix, a3dfa5a went back to buffers. The release 1.0
netlist at placement seeds 2 and 3 gave inverters. With the spares'
dont_touch cleared, or every spare removed from the placed database before
the tree, release 1.1 still gave inverters, so it is the placement that the
spares changed, and not the sinks that the builder sees. Neither the tool
version nor a kit file changed between the builds.

The tree stage was then run nine times on the placement of db56206
(cts-trials), with the clock power read at the typical corner with the
timer's default activity. The specification's power section gives the
table. Naming both families pins down the builder's choice. The old
distance of 151.2 um was not kept (``CTS-0945 ... Cells stand up to 356 um
apart``), and 378 um gave the smallest spread at both corners, the best
setup and a clock power within 4% of the lowest. In release-4::

    [INFO CTS-0102]  Path depth 15 - 18
    [INFO CTS-0901]  Latency 1853.8 - 1939.5 ps, skew 85.7 ps, largest slew at a register 99.4 ps, wire 100182 um

Sign-off's setup at slow rose from 1.091 ns (signoff-timing-1, release 1.1
settings on the root gate) to 1.676 ns (signoff-timing-2).

Hold
----

In signoff-timing-2 sign-off read hold at fast_1p32V_m40C at +0.110 ns on
a scan shift path between lifting registers behind two different gates, as
in release 1.1. The flow's timer read the same path at 0.150 ns with its
nominal extraction and at 0.135 ns with the capacitance scaled to 0.88.
Term by term, the capture branch behind ``u_lifting.u_gate_control``, which
has nets of up to 145 fF, was 57 ps later in sign-off's reading and the
launch branch 31 ps later, with the same capacitance: sign-off takes the
wires' resistance from the kit's LEF, and the flow took it from the
extraction rules. With ``-lef_res`` and the capacitance scaled to 0.88 the
flow read 0.119 ns, 9 ps from sign-off.

The routed hold stage now extracts that way, writes a SPEF for each corner
with the capacitance scaled by 1.12 at slow and 0.88 at fast, and repairs
against those (``flow/reports.tcl``). The margin stays at 0.13 ns. In
release-4 the repair added 92 delay cells and resized 40 cells::

    worst slack min 0.082
    [INFO RSZ-0046] Found 149 endpoints with hold violations.
    [INFO RSZ-0132] Resized 40 instances.
    [INFO RSZ-0032] Inserted 92 hold buffers.

Sign-off now reads +0.118 ns, on another scan shift path of the lifting
engine, where the flow reads 0.131 ns::

    u_lifting.g_path[0].g_entry[3].high_q[4]/CLK  (behind u_gate_slot[3])    0.7630
    u_lifting.g_path[0].g_entry[3].high_q[4]/Q               0.1552    0.9182
    u_lifting.g_path[0].g_entry[0].high_q[0]/SCD             0.0008    0.9190
    u_lifting.g_path[0].g_entry[0].high_q[0]/CLK  (behind u_gate_slot[0])    0.8871
    clock uncertainty                                        0.0500    0.9371
    clock reconvergence pessimism                           -0.0378    0.8993
    library hold time                                       -0.0986    0.8006
    slack                                                              0.1184

The capture clock comes 124 ps after the launch clock. Of the 12 ps
between the two readings, sign-off puts 15 ps more on the launch clock and
27 ps more on the capture clock, spread over the stages after the common
trunk at 1 to 4 ps a stage. Their cause inside the two extractions was not
traced further.

Removal
-------

Sign-off's removal at fast_1p32V_m40C is now +0.258 ns on the internal
path from ``u_crossing.toggle_hold_n`` to the framing toggle, and
+0.290 ns on ``hresetn`` (to ``u_crossing.arm_delay[0]``). The fall in
release 1.1 was traced on rebuilt copies of both releases, whose hand-off
views matched their records byte for byte. On ``hresetn`` to
``u_crossing.tile_event``, sign-off read +0.643 ns in release 1.0 and
+0.145 ns in release 1.1, and the reset's buffer tree to that flop was
0.585 ns in release 1.0 (six cells, three of them ``sg13g2_buf_1``) and
0.135 ns in release 1.1 (``sg13g2_buf_4`` and ``sg13g2_buf_8``). The clock
terms and the mean ``hclk`` arrival moved the slack by 19 ps only. The
0.265 ns quoted for release 1.0 was the internal ``toggle_hold_n`` path,
which bound removal then. The specification's crossing section gives the
judgement on the ``hresetn`` budget and the mean arrival.

Review and release-5
--------------------

The review of the clock gating (design review, last section) found one
fault: in scan mode a core reset pulse shorter than a ``clk`` cycle, while
a beat waits at the bitstream port, leaves the beat on the port after the
hub takes it, because the sequencer is reset and the root gate stops. The
lockstep bench, which runs the RTL beside release 1.1's and compares every
output in every cycle, shows it at seed 21::

    [25869713.0 ns, clk cycle 2974898, clk] MISMATCH

Commit bed1e06 added ``bs_tvalid`` to the root enable, and seed 21 passed.
Its release run, release-5, failed the record check and the release floor::

    FAIL  record       24 of 25 items passed, 0 s
    setup_slack_ns: 0.97293, recorded as 1.6753 (within 0.174)

On that layout the clock tree's insertion delay at the slow corner was
0.14 to 0.17 ns longer (1.911 to 2.285 ns against 1.776 to 2.111 ns), and
the worst paths, from ``u_sequencer.load_bank`` to bank 1's address
registers and inside the lifting engine, read 0.97 to 0.99 ns. The cause
was not traced. There was no time left in this release to close that
layout, so commit bd4d132 took the term out again,
and the RTL is again that of e183a11, whose release run is release-4. The
fault stays open in scan mode, and ``make lockstep`` lists seed 21 as a
miss. Idle power on the release-5 layout was 0.447 mW and half load 54.5%.

Mutants
-------

``mutants.rst`` (mutants-5) gives the draw on db56206, which the release
run repeats: 27 of 30 (90%) and 18 of 20 (90%) caught. Survivor 0 is now
caught by ``make unit-clocks``, 4 and 94 by ``make gate-activity``, and
28 and 105 change no reachable behaviour. ``make mutant-tests`` checks all
nine kept patches.

Release run
-----------

From the run's log (sign-off, then the own checks)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  crossings    7 of 7 items passed, 62 s
    PASS  placement    3 of 3 items passed, 125 s
    PASS  grid         7 of 7 items passed, 151 s
    PASS  antenna      1 of 1 items passed, 168 s
    PASS  bench        16 of 16 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 200 s
    PASS  electrical   19 of 19 items passed, 204 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  corners      12 of 12 items passed, 215 s
    PASS  rtl          6 of 6 items passed, 296 s
    PASS  clocks       16 of 16 items passed, 510 s
    PASS  constrained  19 of 19 items passed, 510 s
    PASS  exceptions   3 of 3 items passed, 511 s
    PASS  sdc          23 of 23 items passed, 511 s
    PASS  gatesim      24 of 24 items passed, 574 s
    PASS  routing      6 of 6 items passed, 598 s
    PASS  macros       15 of 15 items passed, 619 s
    PASS  coverage     3 of 3 items passed, 619 s
    PASS  power        4 of 4 items passed, 728 s
    PASS  mutants      6 of 6 items passed, 890 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  lvs          12 of 12 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS aracari_lzc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    check_floorplan: utilization 53.7% (cells 349945 um2, macros 743079 um2, core 2033986 um2)
    check_floorplan: all targets met
    gating_share: share 98.5% (at least 90%)
    check_spares: 252 spare cells in 21 clusters, 1.86% of 13551 synthesized cells, 84 tie cells
    reset-check: rtl PASS
    reset-check: netlist PASS
    scan shift: chain 6 passes 492 flops
    scan shift: chain 7 passes 125 flops
    scan-shift: PASS
    reset-order: PASS
    power: idle / full load 3.3% against 15%: PASS
    power: half load / full load 54.4% against 60%: PASS
    power: full load standard cells 12.9965 mW against the bar of 13.77 mW: PASS
    power: idle standard cells 0.4296 mW against the bar of 1 mW: PASS
    power: half load / full load 54.4% against the bar of 56%: PASS

Chains 0 to 5 pass 495 flops each.

Margins
-------

Generated by ``scripts/margin_table.py`` from the run's ``report.json``, the
own checks' log and the power report. The binding-point column is
shortened here to the registers' names.

===============================  ========================  =================  =================
class                            limit                     figure             margin
===============================  ========================  =================  =================
setup, func, slow                slack >= 0                1.675 ns           1.675 ns
hold, func, slow                 slack >= 0                0.326 ns           0.326 ns
setup, func, typ                 slack >= 0                3.031 ns           3.031 ns
hold, func, typ                  slack >= 0                0.220 ns           0.220 ns
setup, func, fast                slack >= 0                3.432 ns           3.432 ns
hold, func, fast                 slack >= 0                0.118 ns           0.118 ns
setup, shift, slow               slack >= 0                7.639 ns           7.639 ns
hold, shift, slow                slack >= 0                0.326 ns           0.326 ns
setup, shift, typ                slack >= 0                8.075 ns           8.075 ns
hold, shift, typ                 slack >= 0                0.220 ns           0.220 ns
setup, shift, fast               slack >= 0                8.297 ns           8.297 ns
hold, shift, fast                slack >= 0                0.118 ns           0.118 ns
recovery, func, slow             slack >= 0                2.840 ns           2.840 ns
removal, func, slow              slack >= 0                0.748 ns           0.748 ns
recovery, func, typ              slack >= 0                5.065 ns           5.065 ns
removal, func, typ               slack >= 0                0.428 ns           0.428 ns
recovery, func, fast             slack >= 0                6.340 ns           6.340 ns
removal, func, fast              slack >= 0                0.258 ns           0.258 ns
pulse width, func, slow          slack >= 0                3.885 ns           3.885 ns
slew, slow                       at most 0.595 ns          0.274 ns           0.321 ns
slew, typ                        at most 0.476 ns          0.176 ns           0.300 ns
slew, fast                       at most 0.380 ns          0.114 ns           0.267 ns
capacitance, slow                at most 64.0 fF           46.9 fF            17.1 fF
capacitance, typ                 at most 64.0 fF           42.3 fF            21.7 fF
capacitance, fast                at most 64.0 fF           37.7 fF            26.3 fF
fanout, slow                     at most 8                 8                  0
fanout, typ                      at most 8                 8                  0
fanout, fast                     at most 8                 8                  0
port register skew, clk, slow    at most 0.500 ns          0.080 ns           0.420 ns
port register skew, hclk, slow   at most 0.600 ns          0.021 ns           0.579 ns
static IR drop, VDD              at most 3%                0.082% (0.988 mV)  2.918 points
static IR drop, VSS              at most 3%                0.109% (1.31 mV)   2.891 points
utilization at placement         48% to 60% (54% planned)  53.7%              5.7 points
flops behind clock gates         at least 90%              98.5%              8.5 points
idle power, standard cells       at most 15% of full load  3.3%               11.7 points
half load power, standard cells  at most 60% of full load  54.4%              5.6 points
tile interval, 4 lanes           at most 16,384 cycles     15,428 cycles      956 cycles (5.8%)
===============================  ========================  =================  =================

The binding points: setup from ``u_lifting.arrived[0]`` to
``u_lifting.g_path[1].half24_q[14]``; hold at fast and typ on the lifting
scan path above, at slow from ``u_lifting.tag[2][8]`` to the scan input of
``u_crossing.toggle_hold_n``; removal and recovery on the crossing's toggle
reset and the core reset's ``held[3]``; the fan-out of 8 on a net
``_10347_``, the library's limit.

Against the release bars of this release: idle standard-cell power 0.43 mW
(bar 1.00 mW), full load 13.00 mW (bar 13.77 mW), half load 54.4% (bar
56%), setup +1.675 ns (floor 1.10 ns), hold +0.118 ns (floor 0.100 ns).
The thinnest of these is hold, 18 ps above its floor.

Hand-off views
--------------

What release-4 built into ``build/flow/handoff/``. The working build of
signoff-record-3, at the same content in another folder, gave the same
SHA-256 for every view.

==========================  ==========  ================================================================
file                        bytes       SHA-256
==========================  ==========  ================================================================
aracari_lzc.func.fast.sdc   6,454       0891e225d8805af81855778da737b074302194dce834672c5d5b7394af493f63
aracari_lzc.func.slow.sdc   6,019       6b7f8531d4fce58162393e72e9cc57b7ec37d6f0292cfcc9aa93ebce83845304
aracari_lzc.gds             37,370,452  643ff4bef3d46b5cc46ef9dc512010ac71c0cf18644613f140bef8860d5df44b
aracari_lzc.lef             90,687      292bac6d6f8da71c3f0031be98ce38e25c1d6b8ff743517c885cf74fbf3e5290
aracari_lzc.power.rpt       9,927       72c516d46d74096e3592ac53a40bf0b18a0dca171ba8f9917cb9f26ff137f023
aracari_lzc.shift.fast.sdc  6,581       3f662e17468aeecf88ec3e090ee71f2bc4cb331283ee5f7420f9c0902e6b7dd7
aracari_lzc.shift.slow.sdc  6,146       3fb0726776f247990f637035630e6f67c69f1710ae3b121d580e59b0071bf54a
aracari_lzc.spef            30,897,624  dae3c95ceee8d353b32dd0c581c893e92767bd281b52f5252a771b95a0caf92e
aracari_lzc.v               8,632,316   be5d8c8c7166cd8e0628a89ab10dbd003bf85e4ff7cc9364cb788ac3261de891
aracari_lzc_fast.lib        605,468     57f8d26abf90f5a3abded3089eb486342eaacc7fe4983d6750659a64813d3ab3
aracari_lzc_slow.lib        602,991     cf69d0f1108fc9177a8471637b453313aee2ff5fc84bd752a83f8ee5b10a7d5e
sdc_check.txt               2,398       dcc735c7b1db5ce4bc2007953ff5caf94cbf4ffb3d910bb68bfdc46abd4b660e
==========================  ==========  ================================================================

The stand-alone constraints read clean in each mode at their corner, and
every path group's slack equals the project's constraints within 0.0 ps.
From ``sdc_check.txt``::

    mode   corner check  clock  slack (ns)  gap (ps)  endpoint
    func   slow   setup  clk        1.7652       0.0  u_bank1.rdata1_q[47]$_DFF_PP0_/D
    func   fast   hold   clk        0.1197       0.0  u_crossing.toggle_hold_n$_DFF_P_/SCD
    func   fast   hold   hclk       0.1534       0.0  ahb_hrdata[17]

With the nominal hand-off SPEF the flow's timer reads output hold at the
fast corner at 0.153 ns on ``ahb_hrdata[17]``, where sign-off reads
0.179 ns.

Not checked here
----------------

* Static IR drop is computed with the TopMetal1 pins as ideal supplies,
  because the chip's TopMetal2 strap pitch is not known here.
* Sign-off's DRC ran without the deck's extra rules, and metal density was
  not checked.
* The power figures rest on one workload of four noise tiles, on activity
  without cell delays (no glitch power), and on SRAM read-data nets that
  start at zero slew. The tree trials' clock power used the timer's
  default activity, not the bench's.
* The review's proofs of the root gate (functional mode, k-induction) and
  of the response gate ran outside the repository and are not part of the
  release run.
* No ECO has used the spare cells yet.
* The Liberty models leave out the shift mode and the ``-to`` exceptions,
  as the integration notes say.
* The 12 ps between the flow's and sign-off's hold readings were traced to
  the clock stages, not to a cause in the extractions.
* The scan-mode fault of a short core reset with a waiting bitstream beat
  is open, as above.
