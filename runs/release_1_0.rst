Release 1.0
===========

Release 1.0 is commit f166edd. Its release run, release-2, is
``make signoff`` from a clean checkout of that commit, with an empty build
folder: the flow rebuilt the layout and the hand-off views from the RTL, the
sign-off command ran with ``--release``, so every check ran and nothing could
stand open, the project's own checks ran on the final netlist, and the
margin table was written. It took 26 min 24 s and ended SIGNOFF PASS with
every own check passing. Rows in ``runs.rst``: signoff-7, power-4,
release-1 and release-2.

Changes since signoff-6
-----------------------

No RTL change reached the netlist. The lifting engine's schedule comment
moved into the specification, and synthesis gives the same netlist byte for
byte. The layout is the same: every figure of the record in
``signoff.csv`` (slack, cells, areas, wire length, power, bench figures)
came out within 0.0004% of signoff-5's, so the record was not renewed. What
changed is around it:

* The locked outline goal (die area at most 2,160,000 um2) is in the
  limits.
* ``make signoff`` runs at the release bars, keeps the own checks' log and
  writes the margin table below.
* The hand-off folder holds stand-alone SDC files for ``func`` and
  ``shift``, written from the project's constraints and the final layout,
  and read back in fresh sessions of the flow's timer at both corners.
  They replace the copies of the project's constraints, which sourced the
  sign-off installation's Tcl. The timing views now read the functional one.
* The hand-off folder holds the power report, which reruns only when an
  input changes.
* ``make unit-sizes`` gives the cells of each unit, and the specification
  states the synthesized size.

signoff-7, the first run at the release bars, ran on the working tree of
commit 05a4195 and ended SIGNOFF PASS in 20 min 10 s, with the same figures
as signoff-5. release-1, the same ``make signoff`` from a clean checkout of
914361c, also passed in 26 min 36 s. Its hand-off views had the same
SHA-256 as a build in another folder, but for the GDS, whose library and
cell records carry the time of writing (1,312 bytes differed). The GDS is
now written without time stamps (f166edd), and two builds give the same
bytes. release-2 repeats the run on that commit.

power-4: SRAM read data in the power analysis
---------------------------------------------

The power report now gives each window's cell power by group and kind, the
SRAM power of each macro, the corner, the netlist and SPEF with their
SHA-256, the bench runs and windows, and what the method leaves out.
Writing it showed that the timer gave no activity to the SRAMs' read-data
pins, although the VCD holds them. The timer carries activity forward from
the ports and from flops that its Liberty models as flops, and it does not
cross the clock-to-output arc of an SRAM, which the kit models as a memory.
So the 352 read-data pins, the 384 scan-flop data pins and 28 buffers that
they drive were counted at zero activity in every window, and the check of
the annotation, which counted VCD matches, did not see it. The analysis now
reads run-time copies of the SRAM views without the read-data arcs, so
those pins take the VCD, and it fails when any pin that the VCD records
takes its activity from elsewhere. A toggle count taken from the VCD by a
separate script equalled the timer's activity on two of the pins.

==========================  ===========  ===========
figure                      power-3      power-4
==========================  ===========  ===========
cells, full load            14.51 mW     14.68 mW
cells, half load            8.44 mW      8.52 mW
cells, idle                 2.12 mW      2.12 mW
SRAMs, full load            4.57 mW      4.59 mW
idle / full load            14.6%        14.4%
half load / full load       58.1%        58.1%
==========================  ===========  ===========

Most of the rise is the flops' internal power on the read data. Idle does
not change, because no SRAM reads then.

Release run
-----------

From the run's log (sign-off, then the own checks)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  crossings    7 of 7 items passed, 58 s
    PASS  placement    3 of 3 items passed, 105 s
    PASS  grid         7 of 7 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  antenna      1 of 1 items passed, 112 s
    PASS  bench        16 of 16 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  parasitics   3 of 3 items passed, 142 s
    PASS  electrical   19 of 19 items passed, 143 s
    PASS  slack        36 of 36 items passed, 146 s
    PASS  corners      12 of 12 items passed, 148 s
    PASS  macros       15 of 15 items passed, 299 s
    PASS  gatesim      24 of 24 items passed, 447 s
    PASS  exceptions   3 of 3 items passed, 471 s
    PASS  clocks       16 of 16 items passed, 472 s
    PASS  constrained  19 of 19 items passed, 472 s
    PASS  sdc          23 of 23 items passed, 475 s
    PASS  rtl          6 of 6 items passed, 560 s
    PASS  routing      6 of 6 items passed, 584 s
    PASS  power        4 of 4 items passed, 682 s
    PASS  mutants      6 of 6 items passed, 816 s
    PASS  ir           2 of 2 items passed, 898 s
    PASS  lvs          12 of 12 items passed, 1086 s
    PASS  drc          3 of 3 items passed, 1132 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS aracari_lzc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    
    check_floorplan: utilization 53.5% (cells 344874 um2, macros 743079 um2, core 2033986 um2)
    check_floorplan: all targets met
    gating_share: share 97.1% (at least 90%)
    gating_share: PASS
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
    power: idle / full load 14.4% against 15%: PASS
    power: half load / full load 58.1% against 60%: PASS

Margins
-------

Generated by ``scripts/margin_table.py`` from the run's ``report.json``, the
own checks' log and the power report (``make margins``, which ``make
signoff`` runs), and copied here unchanged. Slack rows take the worse of the
register and the output check. Electrical rows take the worse of the two
modes.

===============================  ========================  ================  =================  ==================================================================================
class                            limit                     figure            margin             binds at
===============================  ========================  ================  =================  ==================================================================================
setup, func, slow                slack >= 0                1.253 ns          1.253 ns           u_lifting.arrived[0]$_DFFE_PP0P_/Q to u_lifting.g_path[1].half24_q[15]$_DFF_PP0_/D
hold, func, slow                 slack >= 0                0.287 ns          0.287 ns           scan_in[3] to u_coder.write_buffer[59]$_DFFE_PP0P_/SCD
setup, func, typ                 slack >= 0                2.947 ns          2.947 ns           u_lifting.g_path[0].even2_q2[6]$_DFF_PP0_/Q to scan_out[6]
hold, func, typ                  slack >= 0                0.136 ns          0.136 ns           scan_in[2] to u_packer.bs_tdata[24]$_DFFE_PP_/SCD
setup, func, fast                slack >= 0                3.381 ns          3.381 ns           u_lifting.g_path[0].even2_q2[6]$_DFF_PP0_/Q to scan_out[6]
hold, func, fast                 slack >= 0                0.049 ns          0.049 ns           scan_in[2] to u_packer.bs_tdata[24]$_DFFE_PP_/SCD
setup, shift, slow               slack >= 0                7.713 ns          7.713 ns           u_crossing.budget_hold[14]$_DFF_P_/Q to u_crossing.budget[14]$_DFF_PP0_/D
hold, shift, slow                slack >= 0                0.287 ns          0.287 ns           scan_in[3] to u_coder.write_buffer[59]$_DFFE_PP0P_/SCD
setup, shift, typ                slack >= 0                8.101 ns          8.101 ns           u_crossing.budget_hold[14]$_DFF_P_/Q to u_crossing.budget[14]$_DFF_PP0_/D
hold, shift, typ                 slack >= 0                0.136 ns          0.136 ns           scan_in[2] to u_packer.bs_tdata[24]$_DFFE_PP_/SCD
setup, shift, fast               slack >= 0                8.309 ns          8.309 ns           u_crossing.budget_hold[14]$_DFF_P_/Q to u_crossing.budget[14]$_DFF_PP0_/D
hold, shift, fast                slack >= 0                0.049 ns          0.049 ns           scan_in[2] to u_packer.bs_tdata[24]$_DFFE_PP_/SCD
recovery, func, slow             slack >= 0                2.535 ns          2.535 ns           u_core_reset_sync.held[3]$_DFF_P_/Q to u_dmax.stage_group[1][3]$_DFF_PP0_/RESET_B
removal, func, slow              slack >= 0                0.772 ns          0.772 ns           u_crossing.toggle_hold_n$_DFF_P_/Q to u_crossing.framing_toggle$_DFF_PP0_/RESET_B
recovery, func, typ              slack >= 0                4.835 ns          4.835 ns           u_core_reset_sync.held[3]$_DFF_P_/Q to u_dmax.stage_group[1][3]$_DFF_PP0_/RESET_B
removal, func, typ               slack >= 0                0.442 ns          0.442 ns           u_crossing.toggle_hold_n$_DFF_P_/Q to u_crossing.framing_toggle$_DFF_PP0_/RESET_B
recovery, func, fast             slack >= 0                6.151 ns          6.151 ns           u_core_reset_sync.held[3]$_DFF_P_/Q to u_dmax.stage_group[1][3]$_DFF_PP0_/RESET_B
removal, func, fast              slack >= 0                0.265 ns          0.265 ns           u_crossing.toggle_hold_n$_DFF_P_/Q to u_crossing.framing_toggle$_DFF_PP0_/RESET_B
pulse width, func, slow          slack >= 0                3.786 ns          3.786 ns           u_bank1.u_sram1.u_macro/A_CLK
slew, slow                       at most 0.595 ns          0.308 ns          0.287 ns           u_bank1.u_sram0.u_macro/A_BM[47]
slew, typ                        at most 0.476 ns          0.198 ns          0.278 ns           u_bank1.u_sram0.u_macro/A_BM[47]
slew, fast                       at most 0.380 ns          0.128 ns          0.253 ns           u_bank1.u_sram0.u_macro/A_BM[47]
capacitance, slow                at most 64.0 fF           32.3 fF           31.7 fF            u_markers.u_macro/A_DOUT[0]
capacitance, typ                 at most 64.0 fF           29.3 fF           34.7 fF            u_markers.u_macro/A_DOUT[0]
capacitance, fast                at most 64.0 fF           26.3 fF           37.7 fF            u_markers.u_macro/A_DOUT[0]
fanout, slow                     at most 8                 8                 0                  _10337_/X
fanout, typ                      at most 8                 8                 0                  _10337_/X
fanout, fast                     at most 8                 8                 0                  _10337_/X
port register skew, clk, slow    at most 0.500 ns          0.106 ns          0.394 ns           u_lifting.g_path[1].g_entry[5].low_q[2]$_DFF_PP0_/CLK
port register skew, hclk, slow   at most 0.600 ns          0.019 ns          0.581 ns           u_crossing.framing_event$_DFF_PN0_/CLK
static IR drop, VDD              at most 3%                0.088% (1.06 mV)  2.912 points       clkbuf_leaf_3_clk at (795.12, 427.647) um
static IR drop, VSS              at most 3%                0.114% (1.37 mV)  2.886 points       clkbuf_6_1_0_clk at (769.68, 854.669) um
utilization at placement         48% to 60% (54% planned)  53.5%             5.5 points         cells and macros over the core
flops behind clock gates         at least 90%              97.1%             7.1 points         final netlist
idle power, standard cells       at most 15% of full load  14.4%             0.6 points         typical corner, bench activity
half load power, standard cells  at most 60% of full load  58.1%             1.9 points         typical corner, bench activity
tile interval, 4 lanes           at most 16,384 cycles     15,428 cycles     956 cycles (5.8%)  bench run workload
===============================  ========================  ================  =================  ==================================================================================

Fan-out stands at its limit of 8 on some nets with no margin, because
repair splits a net exactly at the limit. That is a bound met, not a miss.

The two thinnest margins
------------------------

**Hold at fast_1p32V_m40C, +0.049 ns.** The path runs from ``scan_in[2]``
through the input buffer ``input92`` (``sg13g2_buf_1``) to the scan data pin
of ``u_packer.bs_tdata[24]``, the first flop of chain 2, in both modes::

    clock clk, reference register u_lifting.meta_addr[4][5]/CLK   1.0775
    scan_in[2] (in)                                      0.0174    1.0949 v
    input92/X (sg13g2_buf_1)                             0.0915    1.1864 v
    u_packer.bs_tdata[24]$_DFFE_PP_/SCD                  0.0052    1.1916 v
    u_packer.bs_tdata[24]$_DFFE_PP_/CLK                            1.1960 ^
    clock uncertainty                                    0.0500    1.2460
    library hold time                                   -0.1038    1.1422
    slack                                                          0.0494

Three things set it. The scan inputs' minimum input delay is 0 against the
mean clock arrival, which the reference register stands for, so the data
leaves at that arrival and crosses only the port buffer (0.11 ns). The
capture flop is a bitstream port register behind the packer's port clock
gate, three buffers below the gate, and its clock comes 0.119 ns after the
reference register and 0.062 ns after the mean. And the flow repairs hold
at global route, with wire estimates, to its margin of 0.1 ns: after
detailed routing its own extraction reads 0.062 ns on this path, and
sign-off's minimum RC 0.049 ns. The same path is timed alike in the shift
mode, where it is real. Nothing here is a fault of the design. The chip's
scan driver adds its own delay in front of the port, so the margin can only
grow at the top. A post-route hold repair to 0.1 ns in the flow would widen
it, and was not done in this release.

**Idle power ratio, 14.4% against 15%.** At idle every unit has closed its
clock gates, and the standard cells draw 2.12 mW, of which 1.69 mW is the
clock tree. The power report of each instance in the idle window shows 149
of the 957 clock buffers switching: 133 on ``clk`` (1.54 mW) and 16 on
``hclk`` (0.15 mW). They are the trunks ahead of the gates. Their sinks are
the 57 clock gates, the 104 flops that no gate serves (46 in the control
and 44 in the crossing, mostly on ``hclk``, 7 in the core reset sequencer,
3 in the loader, 2 in the sequencer and 2 in the lifting engine) and the
clock pins of the marker and maxima SRAMs. The bank SRAMs' clocks are gated.
The trunk of ``clk`` is large because it reaches gates in every unit
across the logic strip and the channels, and the tree builder balances it
to the insertion delay of the gated branches (2.77 ns at the slow corner),
with buffers of size 8 and 16 on most of its levels. The rest of the idle
power is the gates' own clock pins and leakage. This is what the plan
expects of a gated design whose trunk must run to let the loader see
``pix_tvalid`` and the fabric reach its registers, so it is not a fault. A
gate at the root of the core trunk would need an enable that is valid with
every unit stopped, and the register that holds it would still need a
running clock.

Hand-off views
--------------

What release-2 built into ``build/flow/handoff/``. The netlist, SPEF, Liberty,
SDC and power report had the same sums in release-1 and in the working
build, and the GDS has the same sum in two builds since f166edd.

=====================  ==========  ================================================================
file                   bytes       SHA-256
=====================  ==========  ================================================================
aracari_lzc.func.sdc   6,122       d880a0b32b7611dccd13f4cf57c71b06e15488a63718bb77ab6686e12f6a1bd7
aracari_lzc.gds        37,213,202  fbd98de3e3aa165e45c3efc2c7048fa4a73d663241c5b4d344152a3fa1bb4112
aracari_lzc.lef        92,691      d4f0a1a9a549d41d71e7c452b4ce12c6e842a4acd923dce0826dc088bd60ffb8
aracari_lzc.power.rpt  5,240       e38caf57fd8b98140c18033f5f05bcbe9073d19ac59b138c2e194be1df3c71d0
aracari_lzc.shift.sdc  6,249       7699aea70898902d4e86739de6765be3d68b42efb0b367d2af58f1b3be090ddd
aracari_lzc.spef       31,029,408  0df60d8b514298ca087ef8bad1cbe7ed0f0dd8686c5819c81c559b92c032651e
aracari_lzc.v          8,568,528   1c122b292783ac0c98d8f842e345b2adeeddf23c3cec68b60cd9e441889ae4cb
aracari_lzc_fast.lib   608,390     af496811b2af1e06bfb19dabde9476169765e4b875e1cf77adf5739e295957f0
aracari_lzc_slow.lib   611,553     c6849ea5787fdb11d4106658b199642bc0dec0a80ebc2ca7da3dc9070b6a4a5c
sdc_check.txt          2,514       5b69b4badd66d7fe4c7777f39ca9cf1b6b30f504f879f37e9308ba0e65c4e755
=====================  ==========  ================================================================

The stand-alone constraints read clean in each mode at both corners, and
every path group's slack came within 1.0 ps of the project's constraints
on the same netlist and SPEF. The flow's timer uses the hand-off SPEF, with
nominal RC, so these slacks are not sign-off's. From ``sdc_check.txt``::

    mode   corner check  clock  slack (ns)  gap (ps)  endpoint
    func   slow   setup  clk        1.4112       0.3  u_lifting.g_path[1].half24_q[15]$_DFF_PP0_/D
    func   fast   hold   clk        0.0622       1.0  u_packer.bs_tdata[24]$_DFFE_PP_/SCD
    shift  slow   setup  clk        7.7369       0.3  u_crossing.budget[14]$_DFF_PP0_/D
    A copy with pix_tvalid renamed stops the read, as it must.

Not checked here
----------------

* Static IR drop is computed with the TopMetal1 pins as ideal supplies,
  because the chip's TopMetal2 strap pitch is not known here.
* Sign-off's DRC ran without the deck's extra rules, which run on one core
  and are left out at a release of over 10,000 cells, and it notes that
  metal density was not checked.
* The hand-off constraints were read in the flow's timer only. No other
  timer was available to try them.
* The power ratios rest on one workload of four noise tiles, on activity
  without cell delays (no glitch power), and on SRAM read-data nets that
  start at zero slew. The power report lists what else it leaves out.
* Hold was repaired at global route only. There is no post-route hold
  repair, which is what leaves the 49 ps above.
* Seven mutants survive, as ``mutants.rst`` gives them.
* The Liberty models leave out the shift mode and the ``-to`` exceptions,
  as the integration notes say.
