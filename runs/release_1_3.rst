Release 1.3
===========

Release 1.3 is commit 7b906d8, a metal-only ECO on the routed layout of
release 1.2 (commit e183a11). Its release run, release-6, is
``make signoff`` from a clean checkout of that commit, with an empty build
folder: the flow rebuilt release 1.2's layout from its RTL, the ECO stage
rewired a spare cell on it, both layouts were signed off with
``--release``, the project's own checks ran on both netlists, and both
margin tables were written. It took 53 min 5 s and ended with SIGNOFF PASS on
both configurations and every own check passing. Rows in ``runs.rst``:
release-5-trace, eco-trials, eco-record-1 and release-6.

The fault
---------

Release 1.2 carries one fault of the function (design review, finding
15). In scan mode the reset ports act directly. A core reset pulse that
covers no ``clk`` edge, while a bitstream beat waits with ``bs_tready``
low, resets the sequencer and the packer's tile state but clears no port
register. The root gate's enable then falls, the core clock stops with
``bs_tvalid`` high, and the hub takes the same beat again and again. The
directed bench shows it on release 1.2's routed netlist::

    [108234.8 ns] beat 12 waits: 0f24499224, last 0
    [108852.2 ns] after the pulse: 63 beats taken in 64 cycles with bs_tready high, 63 of them the waiting beat
    [108852.2 ns] ERROR port: waiting beat taken 63 times
    [108852.2 ns] ERROR port: bs_tvalid still high at the end of the watch

Release-5's 0.973 ns
--------------------

The fix tried in release 1.2, ``bs_tvalid`` in the root enable (bed1e06),
was taken out because its layout, release-5, read setup at 0.973 ns, under
the floor of 1.10 ns. That figure was traced on the sign-off layouts and
parasitics of release-4 and release-5 at slow_1p08V_125C
(release-5-trace):

============================================================  ==========  ==========
path                                                          release-4   release-5
============================================================  ==========  ==========
``u_sequencer.load_bank`` to ``u_bank1.addr_q[0][7]``         +2.277 ns   +0.973 ns
``u_packer.bs_tvalid`` to the root gate's enable              --          +3.95 ns
worst path to the root gate's enable                          +2.509 ns   +3.869 ns
endpoints under 1.10 ns (bank 0, bank 1, lifting)             0           22 (5, 6, 11)
============================================================  ==========  ==========

The term's own path had almost 4 ns to spare, so the term cost nothing
by itself. The binding path is the bank address select, which runs from
the sequencer at about (270, 730) um to bank 1's address registers at
about (640, 1315) um in both layouts. In release-5 a ``sg13g2_buf_1``
drives the 600 um crossing (187 fF, 1.18 ns slew, 0.97 ns) and four more
stages follow the XNOR chain; in release-4 an ``sg13g2_inv_1`` drives it in
0.63 ns::

    release-5   _19336_/X (sg13g2_buf_1)   fanout 6  186.98 fF  slew 1.1805  delay 0.9697
                _13194_/Y (sg13g2_a22oi_1) fanout 3  100.17 fF  slew 1.3770  delay 1.1228
    release-4   _10547_/Y (sg13g2_inv_1)   fanout 4  120.19 fF  slew 0.7548  delay 0.6259
                _10476_/Y (sg13g2_a22oi_1) fanout 3   74.23 fF  slew 0.9994  delay 0.9290

Any change of the RTL synthesizes and places the whole block anew, and the
flow repairs setup only to 0.1 ns of margin at the tree stage. The flow's
own reading after the routed hold stage was 1.146 ns for release-4 and
0.918 ns for release-5, so whether a rebuild lands above the 1.10 ns floor
is a matter of the draw. The fix is therefore made on release 1.2's layout,
in metal, where that draw is kept.

The change and its reason
-------------------------

``scan_mode`` joins the root gate's test enable, which becomes ``scan_en |
scan_mode`` (``eco/scan_mode_root_gate.patch``). The core clock then runs
throughout scan mode, as in release 1.1, and a waiting beat is taken once,
followed at most by the beat staged behind it. The term goes on the test
enable rather than on the enable, because the test enable is constant in
both timed modes (0 in ``func``, 1 in ``shift``). On the enable, the OR
would add a cell to the root enable path of the functional mode. It is the
same gate function, since the cell ORs both pins ahead of its latch.
``scan_en`` stays in the OR, so a shift opens the gate with or without
``scan_mode``.

Spare cells
-----------

=======================  ====================================================
item                     value
=======================  ====================================================
cells used               ``spare_19_mux2_1_0`` as the OR (S = ``scan_mode``,
                         A1 = tie-high, A0 = ``scan_en``) and
                         ``spare_19_tiehi_0``
cluster                  19, beside the sequencer, at (275.0, 858.1) um
to the root gate         182 um, on the gate's row
to ``scan_mode``         about 420 um, to the port's wires at the reset
                         synchronizer
tie pins freed           A0, A1 and S of the mux, from ``spare_19_tielo_2``,
                         which keeps five spare pins; no tie cell is freed
cells added, removed,    0, 0, 0, 0
resized, moved
=======================  ====================================================

No cluster lies near both ``scan_mode`` and the root gate. ``scan_mode``
feeds only the reset synchronizer, in the south-west of the logic strip,
and the spare plan placed no cluster at the root gate, which the clock
tree stage moved from beside the ``clk`` pin to the centre of its fan-out,
(449.8, 850.5) um, after the spares were placed. The specification's
spare cells section compares clusters 18, 19 and 20. The mix has no OR2,
and the mux makes one from one cell.

Nets and masks
--------------

From ``build/eco/finish/wires.txt`` of release-6, written by
``scripts/compare_wires.py`` against release 1.2's DEF::

    compare-wires: 198150 cells in both, 0 differ
    compare-wires: net eco_root_test_enable new, 0 pieces before, 13 after, masks Metal1 Metal2 Metal3 Via1 Via2
    compare-wires: net net4603 changed, 14 pieces before, 7 after, masks Metal1 Metal2 Metal3 Via1 Via2
    compare-wires: net scan_mode changed, 26 pieces before, 111 after, masks Metal1 Metal2 Metal3 Via1 Via2
    compare-wires: net spare_19_tiehi_0_net changed, 7 pieces before, 11 after, masks Metal1 Metal2 Metal3 Via1 Via2
    compare-wires: net spare_19_tielo_2_net changed, 25 pieces before, 17 after, masks Metal1 Metal2 Metal3 Via1 Via2
    compare-wires: 5 of 18718 nets changed
    compare-wires: masks changed: Metal1 (5 nets) Metal2 (5 nets) Metal3 (5 nets) Via1 (5 nets) Via2 (5 nets)
    compare-wires: PASS

==========================  =========  =========  ==========================================
net                         before     after      change
==========================  =========  =========  ==========================================
``scan_mode``               667 um     1,122 um   branch of 306 um on Metal2 and 149 um on
                                                  Metal3 added, the port's wires kept
``eco_root_test_enable``    --         183 um     new, mux to the gate, mostly Metal1
``net4603``                 193 um     25 um      ``scan_en`` branch, now ending at the mux
``spare_19_tiehi_0_net``    9 um       18 um      gains the mux's A1
``spare_19_tielo_2_net``    18 um      12 um      loses the mux's three inputs
==========================  =========  =========  ==========================================

The masks that changed are Metal1, Via1, Metal2, Via2 and Metal3. Via3,
Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are the
same as in release 1.2, and so are all base layers. In total 688 um of
wire was drawn and 214 um taken away.

The ECO stage holds every other net's wires as special wires while it
routes, because the router otherwise moves neighbours. The trials
(eco-trials) showed both ways of failing: with the other wires left as
they were, eight neighbouring nets changed (``_03317_``, ``_05490_``,
``_07022_``, ``net4441``, ``net499``, ``u_lifting.cand[10]``,
``u_lifting.cand[19]``, ``u_lifting.tag[1][10]``); with the routing layers
limited to Metal3, the router laid ``scan_mode`` anew on 157 pieces of
Metal2 and Metal3 and removed its 546 um Metal4 trunk. Blocking Metal4 and
Metal5 outside ``scan_mode``'s own Metal4 wires kept the trunk and the
upper masks.

Sign-off's frozen check::

    PASS  frozen       15 of 15 items passed, 183 s
            pass base_layers: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass ports, pins, pin_order, outline: 0 changes each
            pass layer/Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes each
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5

Release run
-----------

From release-6's log, the sign-off of release 1.3 (release 1.2's run,
before it, ended ``SIGNOFF PASS aracari_lzc: 30 passed; not applicable: frozen, rebuilt, levels, faults``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  crossings    7 of 7 items passed, 45 s
    PASS  placement    3 of 3 items passed, 95 s
    PASS  antenna      1 of 1 items passed, 96 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  parasitics   3 of 3 items passed, 117 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  electrical   19 of 19 items passed, 119 s
    PASS  slack        36 of 36 items passed, 122 s
    PASS  corners      12 of 12 items passed, 125 s
    PASS  macros       15 of 15 items passed, 180 s
    PASS  frozen       15 of 15 items passed, 183 s
    PASS  constrained  19 of 19 items passed, 189 s
    PASS  clocks       16 of 16 items passed, 190 s
    PASS  exceptions   3 of 3 items passed, 190 s
    PASS  sdc          23 of 23 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  gatesim      24 of 24 items passed, 332 s
    PASS  rtl          6 of 6 items passed, 673 s
    PASS  power        4 of 4 items passed, 683 s
    PASS  mutants      6 of 6 items passed, 756 s
    PASS  routing      6 of 6 items passed, 807 s
    PASS  ir           2 of 2 items passed, 922 s
    PASS  lvs          12 of 12 items passed, 1062 s
    PASS  drc          3 of 3 items passed, 1112 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS aracari_lzc_eco1: 31 passed; not applicable: rebuilt, levels, faults

Margins
-------

Both sign-off runs of release-6. The root enable path is the path to the
root gate's ``GATE`` pin at slow_1p08V_125C in sign-off's parasitics, read
with the sign-off layout of each release. Its 9 ps come from
``u_loader.bank_wr_en``, whose Metal2 wire runs 20 um beside the new
``scan_mode`` branch on the next track (1 fF more). The test enable pin
has no timed path in either mode.

===============================  ========================  =================  =================  =================
class                            limit                     release 1.2        release 1.3        margin, 1.3
===============================  ========================  =================  =================  =================
setup, func, slow                slack >= 0                1.675 ns           1.675 ns           1.675 ns
hold, func, slow                 slack >= 0                0.326 ns           0.326 ns           0.326 ns
setup, func, typ                 slack >= 0                3.031 ns           3.031 ns           3.031 ns
hold, func, typ                  slack >= 0                0.220 ns           0.220 ns           0.220 ns
setup, func, fast                slack >= 0                3.432 ns           3.432 ns           3.432 ns
hold, func, fast                 slack >= 0                0.118 ns           0.118 ns           0.118 ns
setup, shift, slow               slack >= 0                7.639 ns           7.639 ns           7.639 ns
hold, shift, slow                slack >= 0                0.326 ns           0.326 ns           0.326 ns
setup, shift, typ                slack >= 0                8.075 ns           8.075 ns           8.075 ns
hold, shift, typ                 slack >= 0                0.220 ns           0.220 ns           0.220 ns
setup, shift, fast               slack >= 0                8.297 ns           8.297 ns           8.297 ns
hold, shift, fast                slack >= 0                0.118 ns           0.118 ns           0.118 ns
recovery, func, slow             slack >= 0                2.840 ns           2.839 ns           2.839 ns
removal, func, slow              slack >= 0                0.748 ns           0.748 ns           0.748 ns
recovery, func, typ              slack >= 0                5.065 ns           5.065 ns           5.065 ns
removal, func, typ               slack >= 0                0.428 ns           0.428 ns           0.428 ns
recovery, func, fast             slack >= 0                6.340 ns           6.340 ns           6.340 ns
removal, func, fast              slack >= 0                0.258 ns           0.258 ns           0.258 ns
pulse width, func, slow          slack >= 0                3.885 ns           3.885 ns           3.885 ns
slew, slow                       at most 0.595 ns          0.274 ns           0.274 ns           0.321 ns
slew, typ                        at most 0.476 ns          0.176 ns           0.176 ns           0.300 ns
slew, fast                       at most 0.380 ns          0.114 ns           0.114 ns           0.267 ns
capacitance, slow                at most 64.0 fF           46.9 fF            46.9 fF            17.1 fF
capacitance, typ                 at most 64.0 fF           42.3 fF            42.3 fF            21.7 fF
capacitance, fast                at most 64.0 fF           37.7 fF            37.7 fF            26.3 fF
fanout, slow                     at most 8                 8                  8                  0
fanout, typ                      at most 8                 8                  8                  0
fanout, fast                     at most 8                 8                  8                  0
port register skew, clk, slow    at most 0.500 ns          0.080 ns           0.080 ns           0.420 ns
port register skew, hclk, slow   at most 0.600 ns          0.021 ns           0.021 ns           0.579 ns
static IR drop, VDD              at most 3%                0.082% (0.988 mV)  0.082% (0.988 mV)  2.918 points
static IR drop, VSS              at most 3%                0.109% (1.31 mV)   0.109% (1.31 mV)   2.891 points
utilization at placement         48% to 60% (54% planned)  53.7%              53.7%              5.7 points
flops behind clock gates         at least 90%              98.5%              98.5%              8.5 points
idle power, standard cells       at most 15% of full load  3.3%               3.3%               11.7 points
half load power, standard cells  at most 60% of full load  54.4%              54.4%              5.6 points
tile interval, 4 lanes           at most 16,384 cycles     15,428 cycles      15,428 cycles      956 cycles (5.8%)
root enable path, func, slow     slack >= 0                2.509 ns           2.500 ns           2.500 ns
===============================  ========================  =================  =================  =================

Generated by ``scripts/margin_table.py`` from each run's ``report.json``,
own checks' log and power report, and put side by side here; the root
enable row was read separately, as above. The only changes are the
recovery slack at slow (1 ps) and the root enable path (9 ps). The binding
points are those of release 1.2 (its run record). Against the release
bars: setup +1.675 ns (floor 1.10 ns), hold +0.118 ns (floor 0.100 ns),
idle standard-cell power 0.43 mW (bar 1.00 mW), full load 13.00 mW (bar
13.77 mW), half load 54.4% (bar 56%). The thinnest is hold, 18 ps above its
floor, as in release 1.2.

Power
-----

``make power`` on each release's hand-off netlist and SPEF, at the typical
corner with the bench's activity:

===================================  ===========  ===========
figure                               release 1.2  release 1.3
===================================  ===========  ===========
standard cells, full load            12.9965 mW   12.9968 mW
standard cells, half load            7.0672 mW    7.0674 mW
half load / full load                54.4%        54.4%
standard cells, idle                 0.4296 mW    0.4296 mW
idle / full load                     3.3%         3.3%
power, workload run (sign-off)       14.6933 mW   14.6936 mW
===================================  ===========  ===========

The ECO adds 0.3 uW at full load, on the new wires' capacitance to their
neighbours, and nothing at idle.

Tests and proofs
----------------

The directed bench, ``tests/eco/short_reset_tb.sv``, runs a tile in scan
mode until a bitstream beat waits with ``bs_tready`` low, pulses ``rst_n``
between two ``clk`` edges, lets the hub take the beat, and checks the port
alone: the waiting beat once, at most the beat staged behind it (release
1.1 sends it too, from the port's skid register), then ``bs_tvalid`` low
until a new tile. Five variants cover a mid-tile beat (pulses in the high
phase, in the low phase and across the falling edge) and a tile's last
beat, and each ends with a functional reset and a whole tile. A run counts
as the listed miss only if every error is a port error, so a crash, a
time-out or a wrong bitstream never passes as the expected failure. From
release-6's own checks:

    short-reset: rtl fail, expected fail: PASS, 1.4 s, 5 of 5 variants left the bitstream port wrong, 15 port errors, 0 other errors
    short-reset: eco pass, expected pass: PASS, 1.0 s, 0 of 5 variants left the bitstream port wrong, 0 port errors, 0 other errors
    short-reset-netlist: build/eco/finish/aracari_lzc.v
    short-reset-netlist: netlist pass, expected pass: PASS, 4.9 s, 0 of 5 variants left the bitstream port wrong, 0 port errors, 0 other errors
    short-reset-netlist: build/flow/finish/aracari_lzc.v
    short-reset-netlist: netlist fail, expected fail: PASS, 7.5 s, 5 of 5 variants left the bitstream port wrong, 15 port errors, 0 other errors

``make eco-lockstep`` runs the patched RTL beside release 1.1's on seeds
13, 14 and 21 (3,000,000 ``clk`` cycles each), and every seed passes, 21
included; on release 1.2's RTL ``make lockstep`` still lists seed 21 as its
miss. CI runs the patch, the short-reset bench on both RTLs and seed 21 on
the patched copy.

``make proofs`` (the specification's clock gate proofs), three runs side
by side on one core each, on the commit of eco-record-1::

    proofs: root_scan_patched      PASS     expected PASS     4 min 16 s  ok
    proofs: response               PASS     expected PASS     0 min 21 s  ok
    proofs: root_functional        PASS     expected PASS     4 min 39 s  ok
    proofs: response_no_data_held  FAIL     expected FAIL     0 min 07 s  ok  1 broken, first at step 5
    proofs: root_scan              FAIL     expected FAIL     4 min 47 s  ok  1 broken, first at step 11, u_packer.skid_valid

The whole target took 4 min 50 s. The root gate holds by k-induction of
depth 8 on release 1.2's RTL in the functional mode and on the patched RTL
with ``scan_mode`` free. With ``scan_mode`` free, release 1.2's RTL fails
on the packer's skid register, which is finding 15.

Sign-off's equivalence on the ECO's layout proved 3,592 registers, 74
outputs and 1,572 macro inputs equal to the patched RTL's synthesis
(equiv) and 3,571 registers equal to the patched RTL (rtl), in the
functional mode. Its coverage (99.6% of lines, 98.2% of branches) and
mutants (27 of 30 and 18 of 20) ran on the patched RTL and match release
1.2's.

Hand-off views
--------------

What release-6 built into ``build/eco/handoff/``, against release 1.2's
views of the same run in ``build/flow/handoff/``:

==========================  ==========  ================================================================  ==========
file                        bytes       SHA-256, release 1.3                                              against 1.2
==========================  ==========  ================================================================  ==========
aracari_lzc.func.fast.sdc   6,222       05fb4ab735fe4267014b3266a5cb521fd3259912c02d8f94cfab4312703e1660  changed
aracari_lzc.func.slow.sdc   6,019       6b7f8531d4fce58162393e72e9cc57b7ec37d6f0292cfcc9aa93ebce83845304  identical
aracari_lzc.gds             37,375,462  4c229e859d1faf0a75a1b2b0993ac2d331b0d2d98c04427ed8c05994a9090c3e  changed
aracari_lzc.lef             90,688      f5e0811a78f251dec088c33dfeafb294a68f023d72859f2ff9fda366b93a939a  changed
aracari_lzc.power.rpt       9,925       5ba121a7701a14c3adb639412bc2338a981a68520ee0e181266633a423398ab6  changed
aracari_lzc.shift.fast.sdc  6,349       f0cfe23ef2bb489bd588d37ef9c8e4e49e5cd7689cf7a0b5d84b531194f468e0  changed
aracari_lzc.shift.slow.sdc  6,146       3fb0726776f247990f637035630e6f67c69f1710ae3b121d580e59b0071bf54a  identical
aracari_lzc.spef            31,610,635  f40ce020f7aa81b6cc147399412b358cb088a857335082ad6f0bd49121e58395  changed
aracari_lzc.v               8,632,363   0b1af6a36f5777ede7e8190e59a87a05b41f1e53bda7c5c427bd14a5e9a90d91  changed
aracari_lzc_fast.lib        605,444     9fd2a7d3131056bbd4afbc69b4022dc873bf5e7d9ee33a245a4bef42e0d36eaa  changed
aracari_lzc_slow.lib        603,100     20c90c3bb0df1e6e564712478935b0101cac68c50bfd121de7bb7d8892614651  changed
==========================  ==========  ================================================================  ==========

Release 1.2's views of release-6 in ``build/flow/handoff/`` are byte for
byte those of release-4 (the SHA-256 in release 1.2's record), and release
1.3's views of release-6 are byte for byte those of the working build of
eco-record-1, so both are reproducible from ``make``.

What changed, and why:

* The netlist has the mux wired and one new net; the GDS has the new wires.
* The abstract's ``scan_mode`` pin gains the mux's gate area
  (``ANTENNAGATEAREA`` on Metal4 1.1695 to 1.5764 um2, ``ANTENNAMAXAREACAR``
  96.0 to 102.1). The supply pins are listed first now, because the ECO's
  layout was read back from its DEF. Pins, shapes and obstructions are
  otherwise the same.
* The SPEF lists the nets in another order, for the same reason. 447 nets
  differ in total capacitance, each with a wire within 1.7 um of a new
  wire (``_00545_`` by 0.6 fF, for one).
* The fast-corner constraints name another reference register for the mean
  clock arrival (``u_bank0.wdata_q[1][30]`` for
  ``u_lifting.g_path[0].g_entry[7].high_q[0]``), whose arrival lies as near
  that mean after the neighbours' capacitance moved by a fraction of a
  femtofarad. The budgets are the same.
* The Liberty models and the power report follow from the netlist and the
  SPEF.

Picture
-------

.. image:: release_1_3_eco.png

The ECO's nets over the cells (light grey) and the other wires (grey),
from (90, 530) to (470, 880) um: ``scan_mode``'s new branch in orange,
rising from the port's wires at the reset synchronizer to the mux, the
new net from the mux to the root gate in purple, the ``scan_en`` branch in
green and the two tie nets in red and blue. The mux (left) and the root
gate (right) are framed in black.

Not checked here
----------------

* The ECO's wires were judged by the router's rules, sign-off's DRC (590
  rules, without the extra rules), LVS and antenna checks. Metal density
  was not checked.
* ``scan_mode``'s new branch is 455 um of Metal2 and Metal3 with 33 vias,
  jogging between free tracks. It carries a constant in both timed modes,
  and its only neighbour with a timed path moved by 9 ps.
* Hold is unchanged at 18 ps above its floor.
* The four-state reset check's RTL view runs on release 1.2's RTL, since
  its file list is locked; its netlist view ran on the ECO's netlist.
* In scan capture the root gate is now open throughout, so the root
  enable's logic is not observed through the gate then.
* The proof of the fault on release 1.2's RTL starts from states in which
  the induction's checks held, not from reset.
* IR drop (ideal TopMetal1 pins), glitch power and the Liberty models'
  omissions are as in release 1.2.
