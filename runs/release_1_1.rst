Release 1.1
===========

Release 1.1 is commit a3dfa5a. Its release run, release-3, is
``make signoff`` from a clean checkout of that commit, with an empty build
folder: the flow rebuilt the layout and the hand-off views from the RTL, the
sign-off command ran with ``--release``, the project's own checks ran on
the final netlist, and the margin table was written. It took 25 min 2 s
and ended SIGNOFF PASS with every own check passing. Rows in ``runs.rst``:
signoff-slack, signoff-try2, signoff-drc, mutants-4, signoff-record,
signoff-record-2 and release-3.

The RTL is unchanged since release 1.0. The layout carries spare cells for
metal-only changes, hold is repaired once more after detailed routing, and
the hand-off constraints come one file a mode and corner.

===========================================  ==============  ==============
figure (sign-off, release run)               release 1.0     release 1.1
===========================================  ==============  ==============
setup, func, slow_1p08V_125C                 +1.253 ns       +1.179 ns
hold, func and shift, fast_1p32V_m40C        +0.049 ns       +0.114 ns
hold, func and shift, typ_1p20V_25C          +0.136 ns       +0.216 ns
hold, func and shift, slow_1p08V_125C        +0.287 ns       +0.326 ns
removal, func, fast_1p32V_m40C               +0.265 ns       +0.145 ns
port register skew, clk, slow                0.106 ns        0.147 ns
mean clk arrival, slow / fast                2.765 / 1.134   2.828 / 1.105
placed cells (sign-off's count)              not recorded    18,944
cell area                                    373,155 um2     373,044 um2
spare cells and their tie cells              none            252 and 84
wire length                                  1,434,450 um    1,445,140 um
power, workload run (sign-off)               16.32 mW        15.42 mW
clock power, workload run (sign-off)         4.40 mW         3.45 mW
idle / full load, standard cells             14.4%           14.5%
half load / full load, standard cells        58.1%           58.3%
static IR drop, VDD / VSS                    0.088 / 0.114%  0.099 / 0.106%
mutants caught, all / control                27 / 16         27 / 18
===========================================  ==============  ==============

Spare cells
-----------

The placement stage adds 21 clusters of 12 spare cells after global
placement (``flow/spares.tcl``), 252 cells with 84 tie cells, as the
specification's floorplan section plans them. From the placement log::

    spares: cluster 00 at 788 100 um, column
    spares: cluster 02 at 788 899 um, column
    spares: cluster 05 at 114 169 um, strip
    spares: cluster 17 at 43 1244 um, u_control
    spares: cluster 18 at 91 581 um, u_packer
    spares: cluster 19 at 304 846 um, u_sequencer
    spares: cluster 20 at 576 851 um, u_coder
    spares: 252 spare cells in 21 clusters

A probe on the placed database with a spare flop's clock tied low showed
the timer listing it as an unclocked register, which sign-off's
``constrained`` check does not allow, so each spare flop joins the nearest
gated clock net and is clocked only while that unit runs. In signoff-slack
the netlist reader of sign-off's structure check refused a tie net that had
the same name as its tie cell, so the nets now end in ``_net``.

``make spares`` checks a netlist against the settings: every cluster holds
the planned mix, every input sits on a tie cell of its own cluster with at
most eight pins on one tie, every output is open and the flop's clock is not
tied, and the spares are 1 to 2% of the synthesized cells. Its tests feed it
an open input, an input on logic, a used output, a missing cell, too few
clusters and a share out of range, and each fails. It runs in ``make test``
on the placed netlist and in ``make signoff`` on the final one::

    check_spares: 252 spare cells in 21 clusters, 1.87% of 13509 synthesized cells, 84 tie cells
    check_spares: PASS

Sign-off's structure, equivalence, rtl, LVS and gate-level checks passed
with the spares in place, and the gating share counts the 21 spare flops as
gated.

Hold repair after detailed routing
----------------------------------

Release 1.0 repaired hold at global route only, to 0.1 ns on estimated
wires. After detailed routing the flow's own extraction read 0.062 ns and
sign-off 0.049 ns, on ``scan_in[2]`` to the scan data pin of
``u_packer.bs_tdata[24]``. The new stage, ``flow/hold.tcl``, reads the
routed database, extracts it, and repairs hold at the fast corner with setup
read at the slow corner in the same session. It routes the new cells
incrementally, stops on any antenna or router rule violation, saves its
database and reruns only when an input's content changes. Sign-off read
hold 13 ps below the flow in release-2, so the stage aims at 0.13 ns.

Four repairs were tried on the routed database of release 1.0, which had
114 ends under 0.13 ns at the fast corner:

=====================================================  ============  ============
repair                                                 cells added   flow hold
=====================================================  ============  ============
plain repair to 0.13 ns                                1,002 buf_1   0.137 ns
buf_1 and buf_2 kept out                               525           0.137 ns
ends under the margin alone                            101           0.130 ns
ends under the margin alone, buf_1 and buf_2 kept out  79            0.130 ns
=====================================================  ============  ============

The plain repair strings chains of the smallest buffer, up to nine on one
end, and pads ends that already meet the margin. The stage therefore pads
only the ends under the margin, and keeps every plain buffer out: with only
buf_1 and buf_2 kept out it took 93 buf_4 on the final layout, and with all
of them out it takes delay cells. On the final layout (hold log of
release-3)::

    worst slack min 0.088
    [INFO RSZ-0046] Found 158 endpoints with hold violations.
    [INFO RSZ-0132] Resized 60 instances.
    [INFO RSZ-0032] Inserted 93 hold buffers.
    hold: 93 cells added, 0 gcell edges over capacity
    hold: 0 antenna violations, 0 routing rule violations
    worst slack min 0.130

The 93 cells are ``sg13g2_dlygate4sd1_1``, and the 60 resized cells became
delay cells too. The flow's setup at the slow corner stayed at 0.515 ns.

Sign-off now reads +0.114 ns at fast_1p32V_m40C in both modes, 14 ps above
the target of 0.100 ns, and +1.179 ns of setup at slow_1p08V_125C, above
the 1.10 ns floor. The binding path is a scan shift path between two
registers of the lifting engine on different gated branches::

    u_lifting.g_path[0].even0_q2[6]/CLK   (behind u_gate_s2)     1.0370
    u_lifting.g_path[0].even0_q2[6]/Q                  0.1495    1.1865
    u_lifting.g_path[0].even0_q[6]/SCD                 0.0005    1.1870
    u_lifting.g_path[0].even0_q[6]/CLK  (behind u_gate_s1)      1.1784
    clock uncertainty                                  0.0500    1.2284
    clock reconvergence pessimism                     -0.0583    1.1701
    library hold time                                 -0.0976    1.0726
    slack                                                        0.1144

The capture flop's clock comes 0.14 ns after the launch flop's, and the
flow's extraction read this path at or above 0.130 ns, so the stage did not
pad it. Sign-off's minimum RC reads it 16 ps lower.

Removal at the fast corner is now 0.145 ns, on ``hresetn`` to
``u_crossing.tile_event``, a port path that counts from the mean clock
arrival of ``hclk`` (0.511 ns at the fast corner, 0.441 ns in release 1.0).
In release 1.0 removal bound at 0.265 ns on an internal reset path. Removal
is not in the hold target, and this change was not analysed further.

Metal1 beside the macros
------------------------

signoff-try2, the first whole run with spares and the hold stage, failed
DRC with two M1.e errors under the maxima macro::

    fail rule/M1.e: 2 of '5.16. M1.e Min. space of Metal1 lines if, at least one line
    is wider than 0.15 um and the parallel run is more than 1.0 um is 0.22 um'
    at (869.66, 959.03) in aracari_lzc, (950.50, 959.03) in aracari_lzc

The router had run 185 um of a net on Metal1 0.18 um below the macro's
outline, where the macro's Metal1 is wide metal. The router's own check
passed it, since it spaces a wire by the narrow rule. The floorplan now puts
a Metal1 obstruction over each macro and a 1 um band around it. signoff-drc
then passed DRC, routing and antennas. The change moved setup from 1.249
to 1.173 ns, and the record run of the final settings reads 1.179 ns.

Hand-off constraints a corner
-----------------------------

With the new tree the check of the hand-off constraints failed::

    handoff sdc check: FAIL: func at slow: min clk slack 0.2929 ns with the hand-off
    constraints, 0.3375 ns with the project's

The port budgets count from the register nearest the mean clock arrival.
Sign-off and the check choose it with one corner loaded, and the hand-off
file chose it with both loaded, which gave another register. The clock
path that the chosen register shares with the port registers moved the
hold of an output by 45 ps. With the register that the slow corner
chooses, the fast corner was 11 ps off, so no single file matched both.
The hand-off constraints are now written one file a mode and corner, each
in a session with that corner alone, and the timing views read their
corner's file. Every path group now matches the project's constraints
within 0.0 ps.

Clock tree
----------

The clock tree builder now makes the trunks and leaves mostly of
inverters (628 ``sg13g2_inv_4``, 198 ``sg13g2_inv_2``, 107
``sg13g2_inv_8`` and 62 ``sg13g2_buf_8`` among the tree's cells), where
release 1.0 had mostly ``sg13g2_buf_8`` and ``sg13g2_buf_2``. The clock
settings did not change, and the cause was not traced. The clock power of
the workload fell from 4.40 to 3.45 mW, the slew at the clock pins is
70 ps at typical, and the port registers lie within 0.147 ns of the mean.

Mutants
-------

``mutants.rst`` (mutants-4) gives the new checks: the bench now bounds the
first tile's latency from its last pixel beat and writes ``BUDGET`` between
core resets, which catches mutants 97 and 90; ``make gate-activity`` checks
every clock gate idle and with ``scan_en`` high, which catches 0 and 4
outside sign-off; ``make reset-order`` catches 104; 27 and 105 change no
reachable behaviour. ``make mutant-tests`` applies each survivor as a patch
to a copy of the RTL and runs in ``make test``. Sign-off catches 27 of 30
(90%) and 18 of 20 (90%).

Release run
-----------

From the run's log (sign-off, then the own checks)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  placement    3 of 3 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  antenna      1 of 1 items passed, 109 s
    PASS  crossings    7 of 7 items passed, 120 s
    PASS  bench        16 of 16 items passed, 125 s
    PASS  parasitics   3 of 3 items passed, 135 s
    PASS  electrical   19 of 19 items passed, 136 s
    PASS  slack        36 of 36 items passed, 137 s
    PASS  corners      12 of 12 items passed, 138 s
    PASS  exceptions   3 of 3 items passed, 240 s
    PASS  constrained  19 of 19 items passed, 240 s
    PASS  clocks       16 of 16 items passed, 240 s
    PASS  sdc          23 of 23 items passed, 242 s
    PASS  macros       15 of 15 items passed, 362 s
    PASS  gatesim      24 of 24 items passed, 366 s
    PASS  power        4 of 4 items passed, 495 s
    PASS  rtl          6 of 6 items passed, 500 s
    PASS  coverage     3 of 3 items passed, 601 s
    PASS  mutants      6 of 6 items passed, 732 s
    PASS  routing      6 of 6 items passed, 743 s
    PASS  ir           2 of 2 items passed, 812 s
    PASS  lvs          12 of 12 items passed, 1006 s
    PASS  drc          3 of 3 items passed, 1046 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS aracari_lzc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    
    check_floorplan: utilization 53.7% (cells 349103 um2, macros 743079 um2, core 2033986 um2)
    check_floorplan: all targets met
    gating_share: share 97.1% (at least 90%)
    gating_share: PASS
    check_spares: 252 spare cells in 21 clusters, 1.87% of 13509 synthesized cells, 84 tie cells
    check_spares: PASS
    reset-check: rtl PASS
    reset-check: netlist PASS
    scan shift: chain 0 passes 495 flops
    scan shift: chain 1 passes 495 flops
    scan shift: chain 2 passes 495 flops
    scan shift: chain 3 passes 495 flops
    scan shift: chain 4 passes 495 flops
    scan shift: chain 5 passes 495 flops
    scan shift: chain 6 passes 492 flops
    scan shift: chain 7 passes 124 flops
    scan-shift: PASS
    reset-order: PASS
    power: idle / full load 14.5% against 15%: PASS
    power: half load / full load 58.3% against 60%: PASS

Margins
-------

Generated by ``scripts/margin_table.py`` from the run's ``report.json``, the
own checks' log and the power report, and copied here unchanged.

===============================  ========================  ================  =================  ===========================================================================================
class                            limit                     figure            margin             binds at
===============================  ========================  ================  =================  ===========================================================================================
setup, func, slow                slack >= 0                1.179 ns          1.179 ns           u_lifting.arrived[4]$_DFFE_PP0P_/Q to u_lifting.g_path[0].half02_q[14]$_DFF_PP0_/D
hold, func, slow                 slack >= 0                0.326 ns          0.326 ns           u_coder.merge_code[1][3]$_DFF_PP0_/Q to u_bank0.rdata1_q[26]$_DFF_PP0_/SCD
setup, func, typ                 slack >= 0                2.844 ns          2.844 ns           bs_tready to u_packer.skid_data[4]$_DFFE_PP_/D
hold, func, typ                  slack >= 0                0.216 ns          0.216 ns           u_coder.merge_code[1][3]$_DFF_PP0_/Q to u_bank0.rdata1_q[26]$_DFF_PP0_/SCD
setup, func, fast                slack >= 0                3.353 ns          3.353 ns           u_lifting.g_path[0].even2_q2[6]$_DFF_PP0_/Q to scan_out[6]
hold, func, fast                 slack >= 0                0.114 ns          0.114 ns           u_lifting.g_path[0].even0_q2[6]$_DFF_PP0_/Q to u_lifting.g_path[0].even0_q[6]$_DFF_PP0_/SCD
setup, shift, slow               slack >= 0                7.726 ns          7.726 ns           u_crossing.budget_hold[14]$_DFF_P_/Q to u_crossing.budget[14]$_DFF_PP0_/D
hold, shift, slow                slack >= 0                0.326 ns          0.326 ns           u_coder.merge_code[1][3]$_DFF_PP0_/Q to u_bank0.rdata1_q[26]$_DFF_PP0_/SCD
setup, shift, typ                slack >= 0                8.110 ns          8.110 ns           u_crossing.budget_hold[14]$_DFF_P_/Q to u_crossing.budget[14]$_DFF_PP0_/D
hold, shift, typ                 slack >= 0                0.216 ns          0.216 ns           u_coder.merge_code[1][3]$_DFF_PP0_/Q to u_bank0.rdata1_q[26]$_DFF_PP0_/SCD
setup, shift, fast               slack >= 0                8.312 ns          8.312 ns           u_crossing.budget_hold[14]$_DFF_P_/Q to u_crossing.budget[14]$_DFF_PP0_/D
hold, shift, fast                slack >= 0                0.114 ns          0.114 ns           u_lifting.g_path[0].even0_q2[6]$_DFF_PP0_/Q to u_lifting.g_path[0].even0_q[6]$_DFF_PP0_/SCD
recovery, func, slow             slack >= 0                3.844 ns          3.844 ns           u_core_reset_sync.held[3]$_DFF_P_/Q to u_coder.entry_bits[2][7]$_DFF_PP0_/RESET_B
removal, func, slow              slack >= 0                0.475 ns          0.475 ns           hresetn to u_crossing.tile_event$_DFF_PN0_/RESET_B
recovery, func, typ              slack >= 0                5.587 ns          5.587 ns           u_core_reset_sync.held[3]$_DFF_P_/Q to u_coder.entry_bits[3][10]$_DFF_PP0_/RESET_B
removal, func, typ               slack >= 0                0.257 ns          0.257 ns           hresetn to u_crossing.tile_event$_DFF_PN0_/RESET_B
recovery, func, fast             slack >= 0                6.579 ns          6.579 ns           u_core_reset_sync.held[3]$_DFF_P_/Q to u_coder.entry_bits[3][10]$_DFF_PP0_/RESET_B
removal, func, fast              slack >= 0                0.145 ns          0.145 ns           hresetn to u_crossing.tile_event$_DFF_PN0_/RESET_B
pulse width, func, slow          slack >= 0                3.835 ns          3.835 ns           u_bank0.u_sram1.u_macro/A_CLK
slew, slow                       at most 0.595 ns          0.271 ns          0.324 ns           u_bank1.u_sram0.u_macro/A_BM[47]
slew, typ                        at most 0.476 ns          0.176 ns          0.300 ns           u_bank1.u_sram0.u_macro/A_BM[47]
slew, fast                       at most 0.380 ns          0.115 ns          0.265 ns           u_bank1.u_sram0.u_macro/A_BM[47]
capacitance, slow                at most 64.0 fF           38.0 fF           26.0 fF            u_markers.u_macro/A_DOUT[0]
capacitance, typ                 at most 64.0 fF           34.4 fF           29.6 fF            u_markers.u_macro/A_DOUT[0]
capacitance, fast                at most 64.0 fF           30.8 fF           33.2 fF            u_markers.u_macro/A_DOUT[0]
fanout, slow                     at most 8                 8                 0                  _10337_/X
fanout, typ                      at most 8                 8                 0                  _10337_/X
fanout, fast                     at most 8                 8                 0                  _10337_/X
port register skew, clk, slow    at most 0.500 ns          0.147 ns          0.353 ns           u_packer.bs_tdata[27]$_DFFE_PP_/CLK
port register skew, hclk, slow   at most 0.600 ns          0.029 ns          0.571 ns           u_control.ahb_hrdata[31]$_DFFE_PN0P_/CLK
static IR drop, VDD              at most 3%                0.099% (1.19 mV)  2.901 points       rebuffer1389 at (623.55, 1304.27) um
static IR drop, VSS              at most 3%                0.106% (1.28 mV)  2.893 points       rebuffer1364 at (619.165, 1308.09) um
utilization at placement         48% to 60% (54% planned)  53.7%             5.7 points         cells and macros over the core
flops behind clock gates         at least 90%              97.1%             7.1 points         final netlist
idle power, standard cells       at most 15% of full load  14.5%             0.5 points         typical corner, bench activity
half load power, standard cells  at most 60% of full load  58.3%             1.7 points         typical corner, bench activity
tile interval, 4 lanes           at most 16,384 cycles     15,428 cycles     956 cycles (5.8%)  bench run workload
===============================  ========================  ================  =================  ===========================================================================================

The two thinnest margins
------------------------

**Hold at fast_1p32V_m40C, +0.114 ns against the target of 0.100 ns.** The
path above sets it. The stage's margin of 0.13 ns covers the 13 ps by which
sign-off read the scan input path below the flow, but this path reads
16 ps below, so the margin to the target is 14 ps and not 30.

**Idle power ratio, 14.5% against 15%.** At idle the standard cells draw
2.00 mW of 13.77 mW at full load, and the clock tree 1.57 mW of it. As in
release 1.0, that is the trunks ahead of the 57 clock gates and the flops
that no gate serves. The spare flops sit behind gates and add nothing at
idle.

Hand-off views
--------------

What release-3 built into ``build/flow/handoff/``.

==========================  ==========  ================================================================
file                        bytes       SHA-256
==========================  ==========  ================================================================
aracari_lzc.func.fast.sdc   6,241       4dd0bd71dc4499cfb0201d8a64d8dcb42658334dae4785c398dca422193a59f8
aracari_lzc.func.slow.sdc   6,186       11322ffc87a569e655f96089eaeda5225b51ad1b0ea741789fd6d7b06737c98d
aracari_lzc.gds             37,678,458  57502df4a6c45c0b5b371147e7a2387ccd47edfe6413a0cd4ff192310f7cc4a3
aracari_lzc.lef             91,184      3dfdc389aac3e0df92172a51ac0b1095a8f79cf3aff3101e3f23ac9d72778922
aracari_lzc.power.rpt       5,240       9641e38a81f26f21bf2025bce8782f75a62f69d34f457fd912f8d4e36ed1bfc2
aracari_lzc.shift.fast.sdc  6,368       840cdca6b2593a64b94e4d215c699c2fe5e5d8c0032047c7080191098c856754
aracari_lzc.shift.slow.sdc  6,313       118208e87c39f2da833844c05f6a123e38bbc23506a348dcff6f263d4fb428a6
aracari_lzc.spef            31,552,843  011fb0a849ac2b3bb4bc5e52f86c4bc27e577e6c0cc09224a1f7b06c3fef9049
aracari_lzc.v               8,632,230   f234ebff013372b444fe74cd188c34dd19ffeeb17850c4b150c1866d5ef22695
aracari_lzc_fast.lib        606,654     c43a10d9c861d4769a7a3e1c2e63b528cdd7d37a46752c997e1303cb7661fc8d
aracari_lzc_slow.lib        603,465     61a501da3d5a27f05609607aaad5f7fb4475899ede8d3fcdfcf894a5773e6207
sdc_check.txt               2,332       6beaaf1c0d9aed0d972eb7476011203a32257721b09ca81554e007908104f7f6
==========================  ==========  ================================================================

A build of the same content in another folder, the working build of
signoff-record-2, gave the same SHA-256 for every view. The stand-alone
constraints read clean in each mode at their corner, and every path group's
slack equalled the project's constraints within 0.1 ps on the same netlist
and SPEF. The flow's timer with the hand-off SPEF, which has nominal RC,
reads the thinnest hold at the fast corner on the output ``bs_tdata[6]``,
0.095 ns, where sign-off reads every output at 0.159 ns or more. From
``sdc_check.txt``::

    mode   corner check  clock  slack (ns)  gap (ps)  endpoint
    func   slow   setup  clk        1.3214       0.0  u_lifting.g_path[0].half02_q[14]$_DFF_PP0_/D
    func   fast   hold   clk        0.0949       0.0  bs_tdata[6]
    shift  slow   setup  clk        7.7419       0.0  u_crossing.budget[12]$_DFF_PP0_/D
    A copy with pix_tvalid renamed stops the read, as it must.

Not checked here
----------------

* Static IR drop is computed with the TopMetal1 pins as ideal supplies,
  because the chip's TopMetal2 strap pitch is not known here.
* Sign-off's DRC ran without the deck's extra rules, which run on one core
  and are left out at a release of over 10,000 cells, and it notes that
  metal density was not checked.
* The hand-off constraints were read in the flow's timer only.
* The power ratios rest on one workload of four noise tiles, on activity
  without cell delays (no glitch power), and on SRAM read-data nets that
  start at zero slew.
* No ECO has used the spare cells yet, so their reach by metal alone has
  not been tried.
* Mutants 0, 4 and 104 are caught only by the project's white-box benches,
  and 27 and 105 by nothing; sign-off counts 27 of 30 and 18 of 20.
* The first-tile latency bound was run at 4 lanes only.
* The Liberty models leave out the shift mode and the ``-to`` exceptions,
  as the integration notes say.
