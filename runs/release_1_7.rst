Release 1.7
===========

Release 1.7 adds the b1024 derivative to release 1.6's two products: the
block ``aracari_lzc`` at 115 MHz with both coefficient banks on two
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, so that it carries four SRAMs
instead of six (design review, findings 30 to 33). Release 1.6's standard
and compact products stay as released, built from release 1.5's RTL and
layouts with release 1.6's ECO. The derivative's changed modules are in
``b1024/rtl/``, and ``make VARIANT=b1024`` builds it into ``build/b1024/``.

Release 1.7 is commit 85d7f37. Its release run, release-11, is
``make signoff`` from a clean checkout of that commit with an empty build
folder. It built the standard's and compact's release 1.5 layouts and the
b1024 derivative's layout from the RTL side by side, made each of the first
two products' ECO on its routed database, signed off all five
configurations at ``--release``, ran each product's and each ECO's own
checks and margin table, then the ECO's proofs, directed bench and
lockstep, and the derivative's proofs, held-write bench and lockstep. It
took 45 min 57 s and ended ``signoff: three products and two ECOs passed``.
All five configurations gave SIGNOFF PASS with nothing open (30 checks for
each product, 31 for each ECO), and every own check passed. Both
products' rebuilt views are release 1.5's byte for byte (``make
frozen-views``), both ECOs' are release 1.6's (``make eco-views``), and the
derivative's equal those of run b1024-3 in a working build folder.

A first release run, release-10 on dbd0842, passed the same way in 44 min
29 s, with the bank macro instances still named ``u_sram0`` and ``u_sram1``
(run b1024-2's layout). Commit 10a2b65 then named them ``W0`` and ``W1``,
which gave a new layout, b1024-3, and release-11 was run on it.

Rows in ``runs.rst``: b1024-2, b1024-signoff-2, eco-drc-extra-standard,
eco-drc-extra-compact, drc-extra-b1024, ci-1.7-trial, release-10, ci-1.7,
w01-trial, b1024-3, b1024-signoff-3, drc-extra-b1024-3, release-11 and
ci-1.7-2. CI (``.ci/run`` on a clean clone with an empty HOME) passed in
10 min 45 s on af3942a. The derivative's outline trials and its first
layout, b1024-1, are in ``b1024_layout.rst``.

The derivative's layouts
------------------------

Run b1024-1 signed off but for the record check, and missed two power bars
(``b1024_layout.rst``). The store's 128 write data and 8 mask registers
hung on the store's request gate, which opens for every request, the
coding side's reads in nearly every cycle included. Commit 0137eed gives
each macro's write data and mask registers a clock gate of their own,
opened by a write that asks for that macro. The lifting engine's read
data FIFO, which takes every arriving word, and the clock tree were left
as they were, since the gate alone brought both bars within reach. Run
b1024-2 is the whole flow on that commit, and release-10 signed it off.

The bank macros' instances were ``u_sram0`` and ``u_sram1`` in the store,
while the floorplan and the documents called them ``W0`` and ``W1``. A
first trial (w01-trial) moved both macro wrappers out of the store to the
top level as ``W0`` and ``W1``, beside ``u_markers`` and ``u_maxima``. The
twelve bench runs, the store bench and the unit clock bench passed on it,
and the store proof passed its first runs, but its layout, placed anew
from the renamed netlist, overflowed at the routed hold repair::

    hold: 366 cells added, 4 gcell edges over capacity
    Error: hold.tcl, 33 hold: the incremental global route overflows

The four edges lie at the bank channel's west mouth along W1's south edge
(x = 266 to 274 um, y = 605 to 662 um), on the lifting engine's write data
and the store's write data registers, where the first layouts' hold repairs
had overflowed too. A placement density of 0.58 on the same netlist moved
the overflow into the route stage (3 edges, two of them at the same mouth),
so that change was not taken either. Commit 10a2b65 renames the two
instances inside the store instead, which leaves the netlist's structure
as it was, and run b1024-3 routed clean. Every figure of the derivative in
this record is from b1024-3 and from release-11, which gave the same views
byte for byte:

===================================  ===================  ===================  ===================  ===================
figure                               limit                b1024-1              b1024-2              b1024-3
===================================  ===================  ===================  ===================  ===================
full-load standard-cell power        at most 13.61 mW     13.93 mW, FAIL       13.46 mW             13.18 mW
energy a cycle                       --                   121.1 pJ             117.1 pJ             114.6 pJ
half load against full load          at most 56%          56.8%, FAIL          55.1%                54.5%
idle against full load               at most 4%           3.4%                 3.7%                 3.5%
setup, func, slow_1p08V_125C         slack >= 0           +0.190 ns            +0.895 ns            +0.645 ns
hold, fast_1p32V_m40C                at least +0.100 ns   +0.125 ns            +0.118 ns            +0.115 ns
routed hold repair, cells            --                   432                  382                  378
===================================  ===================  ===================  ===================  ===================

The worst setup path of b1024-3 is the loader's (``u_loader.read_slot`` to
``bank_wr_data[42]``), where b1024-2's was the lifting engine's; neither
change touched that logic, and the slack moved with a new placement of the
whole design. The power report of b1024-3::

    power: full load: cells 13.1776 mW (internal 8.6079, switching 4.5649, leakage 0.0048), SRAMs 13.5559 mW, 70354 pins annotated
    power: half load: cells 7.1758 mW (internal 4.7412, switching 2.4298, leakage 0.0048), SRAMs 2.1183 mW, 70354 pins annotated
    power: idle: cells 0.4634 mW (internal 0.3111, switching 0.1475, leakage 0.0048), SRAMs 0.0019 mW, 70354 pins annotated
    power: clk: 19 tree levels ahead of the gates, 60 clock gates, 3648 of 3671 registers behind a gate
    power: idle 3.5% and half load 54.5% of full load, report build/b1024/power/report.txt: PASS

The full-load figure moved by 0.28 mW (2%) between two layouts of the
same logic, against a margin of 0.43 mW (3%) to the bar, so much of that
margin rests on placement and the clock tree.

Outline trials
--------------

The outline comes from the derivative's own traffic across the strip on
its first global routes (specification, "Outline and floorplan of the
b1024 derivative"). The trials, each a floorplan, placement, tree stage
and global route at a placement density of 0.65, with the nets across the
strip's busiest cut on Metal2 and Metal4:

=====  ========  ======================================  ========  ==============  ===============
run    die (um)  floorplan                               overflow  lifting engine  busiest cut
=====  ========  ======================================  ========  ==============  ===============
gr-1   1,084     bank channel 140 um, coder channel      282       +0.490 ns       --
                 200 um
gr-2   1,084     as gr-1, the store's registers fenced   498       -0.035 ns       --
                 in the bank channel
gr-3   1,084     as gr-1, read selects fixed             1         +1.117 ns       438 (205 + 233)
gr-4   1,020     as gr-3                                 2         -0.362 ns       551 (265 + 286)
gr-6   1,050     bank channel 200 um, coder channel      0         +0.967 ns       477 (238 + 239)
                 140 um
gr-7   1,020     as gr-6                                 0         +0.533 ns       454 (224 + 230)
gr-8   1,084     as gr-6                                 0         +0.817 ns       442 (220 + 222)
=====  ========  ======================================  ========  ==============  ===============

With the read selects left to the placer both macros' read data ran to the
coding side's select along the east edge (gr-1). Fixed under their
``A_DOUT`` pins, the overflow fell to one gcell edge (gr-3). The 200 um
bank channel gave the lifting engine room beside the store at every
outline (gr-6 to gr-8). The ceiling's outline, gr-8, gives the count of
442 nets that sets the strip at 188.6 um and the die at 1,019.8 um, and
gr-7 is the outline taken. Gr-5 stopped at the tree stage. The routed
runs that followed moved the placement density to 0.60, where the routed
hold repair found room for its cells.

Tile interval and first tile
----------------------------

The locked bench on the derivative's RTL (``make VARIANT=b1024 bench`` and
sign-off's bench) and on its synthesized and final netlists (sign-off's
gate-level runs), beside the cycle model (``model/store_cycles.py``):

=====================================  =============  ==================  ==================  ===============
figure                                 limit          cycle model         bench, RTL          bench, final
                                                                                              netlist
=====================================  =============  ==================  ==================  ===============
tile interval, workload                15,724         15,428              15,428              15,428
first tile, last pixel beat to first   6,799          6,761               6,761               6,761
bitstream beat
sustained run, beats waiting at most   1              1                   1                   --
sustained run, tile interval           --             33,646              33,646              --
=====================================  =============  ==================  ==================  ===============

Sign-off's gate-level runs print the bench's figures only to their logs,
so the sustained figures of the netlist were not read. Every one of the
twelve bench runs passes on both netlists from four start states.

Sign-off of the three products
------------------------------

From release-11's reports at ``--release``: the standard's and compact's
ECOs (release 1.6, ``signoff/aracari_lzc_eco.toml`` and
``signoff/aracari_lzc_compact_eco.toml``) and the b1024 derivative
(``signoff/aracari_lzc_b1024.toml``):

=====================================  ======================  ======================  ======================
figure                                 standard, release 1.6   compact, release 1.6    b1024, release 1.7
=====================================  ======================  ======================  ======================
core clock                             7.142 ns                7.142 ns                8.695 ns
die                                    1,200 x 1,800 um        1,090 x 1,635 um        1,020 x 1,530 um
SRAMs                                  6                       6                       4
setup, func, slow / typ / fast         +0.578 / +1.875 /       +0.300 / +1.721 /       +0.645 / +2.879 /
                                       +2.255 ns               +2.171 ns               +3.338 ns
hold, fast (func and shift) / slow     +0.132 / +0.375 ns      +0.124 / +0.360 ns      +0.115 / +0.372 ns
removal, fast                          +0.198 ns               +0.212 ns               +0.217 ns
setup, shift, slow                     +5.884 ns               +5.844 ns               +7.675 ns
port register skew, clk                0.110 ns                0.289 ns                0.111 ns
static IR drop, VDD / VSS              0.095% / 0.110%         0.106% / 0.124%         0.094% / 0.089%
utilization at placement               55.2%                   67.1%                   71.0%
flops behind clock gates               98.5%                   98.5%                   98.6%
standard cells, full load              16.21 mW, 115.7 pJ      16.09 mW, 114.9 pJ      13.18 mW, 114.6 pJ
idle / half load against full load     3.5% / 54.3%            3.0% / 54.3%            3.5% / 54.5%
sign-off's power, workload             18.22 mW                18.12 mW                21.22 mW
tile interval, workload                15,428 cycles           15,428 cycles           15,428 cycles
DRC, LVS, antennas, router rules       clean                   clean                   clean
sign-off at ``--release``              SIGNOFF PASS, 31        SIGNOFF PASS, 31        SIGNOFF PASS, 30
                                       checks                  checks                  checks
=====================================  ======================  ======================  ======================

The ECOs add the frozen check, and each ECO's frozen check passed every
item, as at release 1.6. The utilization figures are the margin tables'
(cells and macros over the core at placement). The standard's and compact's
figures are release-9's to the last digit.

Sign-off of the derivative at ``--release``::

    PASS  slack        36 of 36 items passed, 144 s
    PASS  gatesim      24 of 24 items passed, 538 s
    PASS  power        4 of 4 items passed, 597 s
    PASS  mutants      6 of 6 items passed, 800 s
    PASS  lvs          12 of 12 items passed, 878 s
    PASS  drc          3 of 3 items passed, 917 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS aracari_lzc_b1024: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goal on ``die_area_um2`` (at most 1,560,600 um2) passed at
1,560,600 um2, and the record check found each of the 23 figures that the
``--record`` run of b1024-3 wrote to ``signoff.csv`` again, within its
tolerance.

The derivative's own checks (``final-checks``) passed on its final
netlist and DEF: the floorplan and scan targets, the gating share (3,745 of
3,798 flops behind a gate), the spares (252 in 21 clusters, 1.80% of 14,025
synthesized cells, a cluster 19.1 um from the root gate), the LEF against
the standard's (228 pins with their directions, layers, edges and order,
antenna data changed on 179) and the hub's pin order, the strap feed
points, the four-state reset check on the RTL and the netlist, the scan
shift through all eight chains (522, 522, 522, 522, 522, 522, 520 and 125
flops), the reset order, the short-reset bench on the netlist (0 of 5
variants wrong), the framing hold-off (its RTL at 8.695 ns, release 1.3's
crossing as the listed miss at 7.142 ns, where its fault shows) and the
power bars.

The kit's extra DRC rules
-------------------------

The extra rules run outside the release bars (``make drc-extra``). They
had run on release 1.5's GDS of each product, and now ran on both release
1.6 ECO GDS as rebuilt in the working build folder (``make
eco-drc-extra``, whose views ``make eco-views`` holds to release 1.6's
SHA-256) and on the derivative's final GDS:

=====================  =====================================  ================  ==========  =======
layout                 GDS, SHA-256 (first 16 digits)         rules             time        markers
=====================  =====================================  ================  ==========  =======
standard, release 1.6  5f22bd53e2d782c2 (release 1.6's)       862, ``-j 4``     2,546 s     0
compact, release 1.6   846b8a4e8a33e053 (release 1.6's)       862, ``-j 4``     1,098 s     0
b1024, release 1.7     07fc7eb16255e5ae (b1024-3's)           862, ``-j 4``     1,182 s     0
b1024, b1024-2         61b9e3214b262254 (release-10's)        862, ``-j 4``     1,095 s     0
=====================  =====================================  ================  ==========  =======

Each ended with the same three items::

    PASS  drc          3 of 3 items passed, 2546 s
      gds/wires  0 shapes of the database are missing from the GDS
      gds/cells  0 cells differ between the GDS and the database
      deck       ran 862 KLayout rules

The SRAMs are black boxes to the deck, and metal density was not checked,
as in every other DRC run of the project. The three runs shared the
machine with other work, so their times are long against a quiet run.

Checks of the findings
----------------------

One check stands for each finding of the design review's section on
release 1.7, run on the derivative's RTL at commit 85d7f37 unless
the line says otherwise:

======================================  ============================================================
check                                   result
======================================  ============================================================
locked bench                            12 runs pass on the RTL in the simulator and in sign-off's
                                        bench, and 12 runs from four start states on each of the
                                        synthesized and final netlists
bank store, formal                      ``make VARIANT=b1024 proofs-b1024``: one access a macro a cycle
                                        with each macro's pins those of its grant, the coding
                                        side's read never refused with its data in the third
                                        cycle, the engine's data through the FIFO, no queue
                                        overflow, at most 3 FIFO words, waits of at most 7
                                        (lifting read), 8 (lifting write to its macro), 2 (granted
                                        or queued) and 12 (loader), each bound less one refuted;
                                        refuted with the loader's or the lifting write ahead of the
                                        coding side's read
held write, formal at 10:23             at most 6 ``hclk`` cycles on the derivative's control unit,
                                        5 refuted, release 1.5's control unit refuted at 6
held write, bench                       ``make VARIANT=b1024 held-budget-b1024``: 252 variants pass
                                        at 8.695 ns, longest wait 5 ``hclk`` cycles, one core reset
                                        moved to the next ``clk`` edge
lockstep against release 1.6            ``make VARIANT=b1024 lockstep-b1024``: seeds 13, 14 and 21
                                        without core resets, every tile's bitstream, every response
                                        and the interrupt equal in order (76, 52 and 76 tiles);
                                        seeds 31 to 33 with core resets, 109, 45 and 29 whole tiles
                                        equal to the model's
store bench                             ``make VARIANT=b1024 store-b1024``: random traffic of the
                                        three requesters against a model of both banks, 1,609 reads
                                        held by a queued write of their word, passes in 2 s
mutation survivors                      ``make VARIANT=b1024 mutant-tests-b1024``: six of seven fail
                                        their listed check, and 108 is argued to change no grant
                                        (``mutants.rst``, mutants-8)
equivalence                             the final netlist proved equal to the RTL by sign-off (74
                                        outputs, 3,780 registers, 1,008 macro inputs) and by the
                                        flow's own check
own checks                              ``final-checks`` pass, as above
release 1.6's views                     ``make eco-views``: both ECOs' rebuilt views equal release
                                        1.6's SHA-256
extra DRC on both ECO GDS               0 markers each, as above
======================================  ============================================================

Hand-off views of the b1024 derivative
--------------------------------------

From release-11 (``build/b1024/flow/handoff/``), equal to run b1024-3's:

==============================  ==========  ================================================================
file                                 bytes  SHA-256
==============================  ==========  ================================================================
``aracari_lzc.gds``             29,751,880  07fc7eb16255e5aef966351a0d825329bed572513602b116800f80abff320f97
``aracari_lzc.lef``                104,878  fe6fab0c18264555015cb9d31e42072a0a6b9ac59e8e598f73587bb1d954623e
``aracari_lzc_slow.lib``           604,017  4bae869205fe4a9e733f95c77ca4956f15e7224a329d146cb37df5db4bd286ed
``aracari_lzc_fast.lib``           609,233  23ba845fd5e3315579e65a1885b7185f6a2cdee153809f58c894a283bca4fa34
``aracari_lzc.v``                4,283,140  5f6af194dd08f306a711914d03328b7badd2f622aa257051536a265a9b20f06f
``aracari_lzc.spef``            34,089,736  17ff3496990b8a683e2f9883fba71b4dcd7076d7f299090299777636632cd27d
``aracari_lzc.func.slow.sdc``        6,286  076166089fc011bd876ae50b1894fb1df2a74037ee0fa2e84f2da748d5386e24
``aracari_lzc.func.fast.sdc``        6,255  f78aeef43d562f565949a3dfef551eae0e2992de8fe26ab26cae68287799e678
``aracari_lzc.shift.slow.sdc``       6,413  1404bfee80f085ab3bf98676288612e509f01afac5c7a52d6a728f9689936a72
``aracari_lzc.shift.fast.sdc``       6,382  0510463c85d39766c3ad925495873f89bb1d14679d583f295a090b96747be97a
``aracari_lzc.power.rpt``            9,890  bdb7be17256dc12d360d3066bdedf6a6212ce152cfe07f2f91e1e4ed8672fffe
==============================  ==========  ================================================================

.. image:: route_products_1_7.png

The routed layouts of the standard product, the compact derivative and
the b1024 derivative at the same scale (``make products-picture``).

Not checked
-----------

* The store's read data FIFO still takes every arriving word, and the
  derivative's clock tree was not compared with the compact's after the
  power change. The full-load figure moved by 0.28 mW (2%) between
  b1024-2 and b1024-3, two layouts of the same logic, against a margin of
  0.43 mW (3%) to the bar.
* The power analysis gives the SRAMs far less than the bank accesses
  counted at the kit's energy an access (11.61 against 18.62 mW for the
  derivative's bank macros, 3.21 against 16.82 mW for the compact's). The
  cause was not traced, the markers and maxima macros were not counted,
  and the standard's and compact's SRAM figures in the integration notes
  are still the power analysis's.
* The formal property of the store models the sequencer, the loader, the
  lifting engine and the coding side abstractly, leaves the macros'
  contents free, and runs in functional mode with the clock gates as
  enables. Its lifting bounds (7 and 8 cycles) exceed the cycle model's
  worst waits (5 and 5), and the engine's read-after-write spacing, which
  keeps a queued write from holding a read, rests on the cycle model.
* ``make lockstep-b1024`` bounds neither tile latency nor the lifting
  engine's pause, so mutation survivor 104 passes it; ``make VARIANT=b1024
  store-b1024`` catches it. Survivor 108 is argued to change no grant and
  passes every check. Sign-off's draw cannot run the white-box benches, so
  its figures stay at 27 of 30 and 16 of 20.
* ``make bench`` judges each run by its last line and misses an assertion
  that fails while the bench passes; ``make bench-run`` and sign-off's
  bench check the exit status.
* The store bench, the unit clock bench of the derivative and the proofs
  ran in the simulator and the solvers only, not in Verilator.
* The kit's extra DRC rules ran by hand on the working build folders'
  GDS, outside the release run, whose GDS have the same SHA-256.
* The derivative's hold margin is 15 ps over the floor of 0.1 ns, on a
  scan input between two of the coder's registers.
* The bank macro instances ``W0`` and ``W1`` stand in the store, not at the
  top level beside ``u_markers`` and ``u_maxima``, because the top-level
  trial did not route (above).
* Metal density was not checked, and the SRAMs are black boxes to every
  DRC deck.
