Integration notes
=================

Aracari-LZC is delivered as one hard macro, ``aracari_lzc``, for the camera
SoC's top level in IHP SG13G2. This page tells you what the macro needs
from the chip and what its views contain. The port behaviour is in the
interface specification, and the floorplan and clocking in the
specification. Deliver one of release 1.7's three products. The standard
and compact products are release 1.6's, at 140 MHz on the core clock
(7.142 ns), each release 1.5's layout changed in metal alone (section
"Release 1.6" below). The standard product keeps release 1.3's
outline, pins and supply pins, so it drops into the same chip floorplan.
The compact derivative is the same block in a smaller outline, for a chip
floorplan that can take it, and the section on it below gives what
differs. Release 1.7 adds the b1024 derivative, at 115 MHz with four SRAMs
instead of six, in a section of its own. The figures on this page come from
release 1.5's release run, release-8, and equal release 1.6's where the
section on release 1.6 gives none of its own. That section's figures come
from release 1.6's release run, release-9, and the b1024 derivative's from
its run b1024-3, whose views release 1.7's release run, release-11, made
again byte for byte. Each run record gives the commit, the reports and the
SHA-256 of each view.

Views
-----

``make`` builds every view of the standard product's release 1.5 layout
into ``build/flow/handoff/``, and ``make VARIANT=compact`` those of the
derivative into ``build/compact/flow/handoff/``. ``make eco`` and ``make
VARIANT=compact eco`` then build release 1.6's views, with the same names,
into ``build/eco/handoff/`` and ``build/compact/eco/handoff/``.

===============================  ==================================================
file                             contents
===============================  ==================================================
``aracari_lzc.gds``              layout, with the kit's cell and SRAM layouts merged
``aracari_lzc.lef``              abstract: outline, pins, obstructions on Metal1
                                 to TopMetal1, antenna data of the signal pins
``aracari_lzc_slow.lib``         timing model at slow_1p08V_125C
``aracari_lzc_fast.lib``         timing model at fast_1p32V_m40C
``aracari_lzc.v``                final netlist, with scan, clock trees, spares and fill
``aracari_lzc.spef``             parasitics of the final wires, nominal RC
``aracari_lzc.func.slow.sdc``    stand-alone constraints, functional mode, at
                                 slow_1p08V_125C
``aracari_lzc.func.fast.sdc``    the same at fast_1p32V_m40C
``aracari_lzc.shift.slow.sdc``   stand-alone constraints, scan shift mode, at
                                 slow_1p08V_125C
``aracari_lzc.shift.fast.sdc``   the same at fast_1p32V_m40C
``aracari_lzc.power.rpt``        power at full load, half load and idle, and both
                                 ratios
``sdc_check.txt``                the constraints read with the netlist and SPEF
===============================  ==================================================

Timing models
~~~~~~~~~~~~~

Each model is written from the routed block with one corner loaded, and
from that corner's functional constraints without their input drivers, so
your own drivers apply. A model holds setup and hold checks of the inputs against
their clock, clock-to-output arcs, the clock tree's insertion delay, and
the clocks' minimum period and pulse width. What a model leaves out:

* The scan shift mode. Time shift with the netlist, the SPEF and the shift
  constraints.
* Exceptions with ``-to`` or ``-through``. In this block those are the four
  bounds between ``clk`` and ``hclk``, which lie inside the block and have
  no port arc, so no arc of the model changes. The ``rst_n`` input appears
  as a plain setup check against ``clk`` instead of its 7.142 ns bound.
* Power. Use the power report.
* The 44 inputs that the block does not read (``ahb_haddr[31:12]``,
  ``ahb_hwdata[31:16]``, ``ahb_hburst``, ``ahb_hprot`` and
  ``ahb_htrans[0]``). They have pins and no arc.

Constraints
~~~~~~~~~~~

The four SDC files stand alone, one for each mode and corner. They hold
the clocks, uncertainty, derates, case analysis, drivers, loads, port
budgets and exceptions, each exception with its reason, and read in any
timer with the netlist, the SPEF and the kit's Liberty. ``make`` reads each
in a fresh session of the flow's timer at its corner. The slack of every
path group equals that of the project's own constraints within 0.1 ps, and
a copy with one port renamed stops the read (``sdc_check.txt``).

The port budgets count from the mean clock arrival at the block's
registers. Each file names the register whose clock pin lies nearest that
mean at its corner (``-reference_pin``), as sign-off chooses it. The choice
differs between the corners, and the clock path that the chosen register
shares with a port register moves that port's hold by up to 45 ps, so use
each file with its own corner's libraries only. The means are:

=======  ===============  =============  ===============
clock    slow_1p08V_125C  typ_1p20V_25C  fast_1p32V_m40C
=======  ===============  =============  ===============
clk      1.887 ns         1.189 ns       0.797 ns
hclk     1.133 ns         0.710 ns       0.478 ns
=======  ===============  =============  ===============

These are the insertion delays from the clock pin, with sign-off's
extraction (maximum RC at the slow corner, minimum at the fast one). The
SDC files quote the same means with the hand-off SPEF, which has nominal
RC. The block's port registers lie within 0.110 ns of the mean of ``clk``
and 0.029 ns of the mean of ``hclk`` at every corner. Your clock tree
must therefore treat the block's ``clk`` pin as a sink with 1.887 ns
(slow) and 0.797 ns (fast) of insertion delay, and balance the image
hub's stream registers against that arrival, not against the pin. The
budgets leave nothing for skew between the hub and the block. Any
difference comes out of the hub's share of the period (7.142 ns less
3.5 ns on the pixel stream, less 3.9 ns on the bitstream, less 0.261 ns of
uncertainty) for setup, and out of the hold margin for hold. The same holds
for ``hclk`` and the AHB-Lite fabric, with 10 ns budgets in a 20 ns period.

Outline and pins
----------------

The die is 1,200 x 1,800 um (2,160,000 um2), with the long edge west. The
204 signal pins sit on Metal3 along the west edge, 6.3 um apart, in the
image hub's port order from south to north: the pixel stream, the
bitstream, the AHB-Lite slave and the interrupt, each bus from bit 0 up
(``flow/pin_order.txt``). The hub abuts this edge. The 22 clock, reset and
scan pins sit on the south edge, 4.8 um apart.

The abstract carries antenna data for every signal pin that joins a net:
the gate area behind each of the 100 read inputs (``ANTENNAGATEAREA``), the
diffusion area of each of the 82 outputs and of the input diodes
(``ANTENNADIFFAREA``), and the metal and cut areas of the block's wires up
to the pin (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``). The 44
unread inputs join nothing and have none. Your router can check the wire
that you add to each pin against the kit's ratios with these figures.

The compact derivative keeps the 226 signal pins, their layers, edges and
order in its smaller outline. The outline, the pin positions along each
edge, the supply stripes and the antenna data change, so its abstract is
held to the standard product's LEF rather than to release 1.3's. Two
checks run in the derivative's build (``make VARIANT=compact``):

* ``make compare-standard`` compares the derivative's LEF with the
  standard's. It fails on a missing or extra pin, a changed direction, use
  or layer, a pin on another edge or a changed order along an edge. It
  lists the outline before and after, how many pins moved on each edge and
  by how much, and the count and pitch of the supply stripes, in
  ``build/compact/flow/handoff/standard_compare.txt``.
* ``make pin-order`` checks that the west-edge pins, read south to north,
  and the south-edge pins, read west to east, follow the hub's pin order.

The comparison reads the standard's LEF from ``build/flow/handoff/`` and
does not build it, so run ``make`` for the standard first.

Moving from release 1.3
-----------------------

Release 1.4 replaces release 1.3 in place. ``make compare-abstract`` holds
its LEF to release 1.3's (rebuilt from commit 7b906d8 and matched to its
recorded SHA-256): the outline, the 228 pin names, layers, rectangles and
order along each edge, the supply stripes and the obstruction layers are
equal. What you must change:

* Time the block's ``clk`` at 7.142 ns in your constraints, with the new
  Liberty models and SDC files, and take the insertion delays above. The
  image hub's share of the period shrinks with it, since the port budgets
  (3.5, 3.9 and 10 ns) stay.
* Read the antenna data again. It changed on 174 of the 228 pins,
  because the block's wires to its pins were routed anew. Check your wires
  to those pins against the new figures.
* Take the new power figures, which are higher because the clock is
  faster (the energy a cycle is within 10% of release 1.3's).
* Read the interface specification's corrected figures: after a core reset
  shorter than 13 ``clk`` cycles ``STATUS.CORE_RESET`` falls within eight
  ``hclk`` cycles of the release, not four (the figure was wrong at 115 MHz
  too), and a ``BUDGET`` write held behind another waits out a core reset
  that begins before the core takes the first value. A framing error gives
  an event at once, and the errors of the next 10 ``clk`` cycles (8 in
  release 1.3) give one more event at their end.
* Nothing changes in scan: the same eight chains and ports, with the core
  clock held running in scan mode as in release 1.3.

Power
-----

VDD and VSS are vertical TopMetal1 stripes, 5 um wide, that run the full
height of the die in pairs at a 75.6 um pitch. VSS has 16 stripes, the
first at x = 36.56 um, and VDD 15, each 10 um east of a VSS stripe. Join
them from your TopMetal2 straps. The macro uses no TopMetal2, so your
straps may cross it anywhere.

Inside the block, Metal1 rails under the rows and horizontal Metal5 stripes
(2 um wide, 37.8 um pitch) are tied to the TopMetal1 stripes. The six SRAMs
have their supply pins on Metal4: ``VDD!`` and ``VDDARRAY!`` are joined to
VDD and ``VSS!`` to VSS, by the Metal5 stripes that cross them. The SRAMs
therefore take their supply from the same TopMetal1 stripes, and need
nothing of their own from the chip.

The specification allows 3% of static drop a rail in all. Sign-off
measured 0.093% (1.12 mV) on VDD and 0.110% (1.32 mV) on VSS inside the block, with the
TopMetal1 pins as ideal supplies. Nearly the whole budget is yours, but
your strap pitch sets the real figure.

Power at the typical corner and 140 MHz, from the routed netlist with its
parasitics and the testbench's activity (``aracari_lzc.power.rpt``):

==========  ==================  ===========
window      standard cells      SRAMs
==========  ==================  ===========
full load   16.21 mW            5.58 mW
half load   8.80 mW (54.3%)     2.10 mW
idle        0.57 mW (3.5%)      0.002 mW
==========  ==================  ===========

The idle and half-load ratios count standard cells alone, against the
specification's limits of 15% and 60% of full load and the grade's bars of
4% and 56%. While the core is idle a root gate inside the
block stops its clock, and the first pixel beat starts it again at the edge
that takes the beat, so nothing of this shows at the ports. The report
also splits the power of each window by clock domain and group. The activity comes from simulation without cell
delays, so glitch power is left out. The report lists the bench runs, their
windows and what else the method leaves out.

Supply straps
-------------

Feed VDD and VSS from TopMetal2 straps that run east-west across the whole
block, in pairs. The specification's floorplan section derives their width
and pitch from the kit's TopMetal2 rules and the block's full-load current.

======================  ======================================================
item                    value
======================  ======================================================
layer and direction     TopMetal2, east-west
width                   5 um
pitch                   200 um for each net
VDD strap centres       100 um above the block's origin, then every 200 um
VSS strap centres       10 um above each VDD strap (5 um space)
straps on the block     9 pairs on the standard block, 8 on the compact one
length                  from the block's west edge to its east edge at least
via                     TopVia2, at least 2 x 2 cuts at each crossing
======================  ======================================================

Each VDD strap must cross and join every VDD stripe of TopMetal1, and each
VSS strap every VSS stripe. The stripe centres are at x = 49.06 + 75.6 *k*
um for VDD and x = 39.06 + 75.6 *k* um for VSS, with *k* from 0 to 14 for
VDD and 0 to 15 for VSS on the standard block, and 0 to 13 for both on the
compact one. A strap fed from one end drops up to 3.90 mV (0.36%
of 1.08 V) along the block at full load, and one fed from both ends 0.98 mV,
so feed the straps from both ends where your grid allows it.

Sign-off's static IR check holds each crossing at the supply and measures
the drop inside the block from there. The figures below leave out the
straps' own drop, given above. The ideal-pin figure holds the whole
TopMetal1 stripes at the supply instead:

==========  ========================================  ================  ================
product     supply held at                            VDD               VSS
==========  ========================================  ================  ================
standard    TopMetal1 pins (``make ir-ideal``)        0.093%, 1.12 mV   0.110%, 1.32 mV
standard    strap crossings (``make ir-straps``)      0.095%, 1.14 mV   0.110%, 1.32 mV
compact     TopMetal1 pins                            0.105%, 1.26 mV   0.123%, 1.47 mV
compact     strap crossings                           0.106%, 1.28 mV   0.124%, 1.49 mV
==========  ========================================  ================  ================

Each row is sign-off's power and IR checks at the typical corner (1.20 V),
against the specification's limit of 3% a rail: the standard's on release
1.4's final layout (18.22 mW), the compact's on its routed layout at
1,090 x 1,635 um (18.13 mW). With straps the drop is within 0.002 points of
the ideal one, because a TopMetal1 stripe between two straps 200 um apart
drops about 0.02 mV.

Compact derivative
------------------

The compact derivative is the same block, ``aracari_lzc``, with the same
RTL, constraints, clocks and pins, in a smaller outline for die cost.
``make VARIANT=compact`` builds its views into
``build/compact/flow/handoff/``, with the same file names as the
standard's.

==========================  ============================  ============================
item                        standard                      compact
==========================  ============================  ============================
die                         1,200 x 1,800 um,             1,090 x 1,635 um,
                            2,160,000 um2                 1,782,150 um2 (82.5%)
west pins, Metal3           204, 6.3 um apart, centres    204, 6.3 um apart, centres
                            from y = 237.3 um             from y = 174.72 um
south pins, Metal2          22, 4.8 um apart, centres     22, 4.8 um apart, centres
                            from x = 240.0 um             from x = 73.92 um
TopMetal1 stripes, 5 um     15 VDD and 16 VSS, 75.6 um    14 VDD and 14 VSS, 75.6 um
                            pitch                         pitch
TopMetal2 straps needed     9 pairs                       8 pairs
``clk`` insertion delay     1.887 / 1.189 / 0.797 ns      1.947 / 1.231 / 0.826 ns
(slow / typ / fast)
``hclk`` insertion delay    1.133 / 0.710 / 0.478 ns      0.969 / 0.599 / 0.389 ns
port register skew, clk     0.110 ns                      0.289 ns
==========================  ============================  ============================

The pin order, layers and edges are the standard's, and ``make
compare-standard`` holds the derivative's LEF to the standard's LEF. Every
pin moves: the west pins by -62.58 um and the south pins by -166.08 um, each
edge as a whole, so the image hub's pin pattern is the same, shifted. The
antenna data changed on 176 of the 228 pins, because the block's wires to
its pins were routed anew. Read it from the derivative's LEF and check your
wires to those pins against it.

Take the insertion delays of the derivative's own SDC files and timing
models, as for the standard. Its ``clk`` tree is 60 ps later at the slow
corner, and its port registers spread 0.289 ns about the mean, within the
0.5 ns that the specification allows. The hub's share of each budget is
the same as in the standard. The supply straps are the standard's, in
fewer pairs, as the supply straps section above gives. The derivative
draws the same power within 1%, as its own power report gives.

Release 1.6
-----------

Release 1.6 is release 1.5 changed in metal alone, in both products, so
that a ``BUDGET`` write held behind another completes within 6
``hclk`` cycles when a core reset begins, instead of waiting out the whole
reset with your bus (interface specification, "Transfers"). Take it if a
processor on the same bus releases the core reset, or if your bus has a
time-out monitor. ``make eco`` builds the standard's views into
``build/eco/handoff/`` and ``make VARIANT=compact eco`` the derivative's into
``build/compact/eco/handoff/``, with the file names above.

Every cell, its place and orientation, the clock trees, the pins, the
outline and the supply grid are release 1.5's. Four spare cells of cluster
17, beside the control unit, are wired on Metal1 to Metal3:

==============================  ======================================================
item                            both products
==============================  ======================================================
spares used                     ``spare_17_or2_1_0``, ``spare_17_nand2_1_0``,
                                ``spare_17_nand2_1_1``, ``spare_17_inv_1_0``
spares left                     260 of 264
masks that change               Metal1, Via1, Metal2, Via2, Metal3
masks kept                      every base layer, Via3, Metal4, Via4, Metal5, TopVia1,
                                TopMetal1, TopVia2, TopMetal2
nets changed                    10 of 19,317 (standard), 10 of 19,255 (compact)
pin antenna data                unchanged on all 228 pins
==============================  ======================================================

The LEF lists the supply pins ahead of the signal pins, because the ECO
writes it from its own DEF, but every pin, rectangle and antenna figure is
release 1.5's (``scripts/compare_abstract.py`` on the two). The SDC files
are release 1.5's byte for byte, and so are the clock trees and insertion
delays. The Liberty models are written anew from the ECO's layout, with
table indices of their own, and sign-off reads the same worst setup and
hold slacks as on release 1.5 to the picosecond. Standard-cell power at
full load is release 1.5's within 0.01%. If your chip already holds
release 1.5, the new masks are the five above, and the rest of the mask set
stands.

b1024 derivative
----------------

The b1024 derivative is release 1.7's third product: the same block,
``aracari_lzc``, with the same ports, pin order, register map and
bitstreams as release 1.6, at the requirements' core clock of 115 MHz
(8.695 ns). Its two coefficient banks share two 1024 x 64 macros instead
of four 512 x 64 ones, so the block carries four SRAMs, and its outline is
72.3% of the standard's. Take it where the chip runs the core clock at
115 MHz and has no use for 140 MHz. ``make VARIANT=b1024`` builds its views
into ``build/b1024/flow/handoff/``, with the file names above.

=======================  ==========================================  ==========================================
macro                    instance                                    master
=======================  ==========================================  ==========================================
W0, even-parity words    ``u_store.W0.u_macro``                      ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
W1, odd-parity words     ``u_store.W1.u_macro``                      ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
markers                  ``u_markers.u_macro``                       ``RM_IHPSG13_1P_256x64_c2_bm_bist``
descendant maxima        ``u_maxima.u_macro``                        ``RM_IHPSG13_1P_256x32_c2_bm_bist``
=======================  ==========================================  ==========================================

The SRAMs' BIST ports are tied off inside the block, as in the other
products, so the chip's memory test reaches none of them.

==========================  ============================  ============================
item                        compact                       b1024
==========================  ============================  ============================
core clock                  140 MHz (7.142 ns)            115 MHz (8.695 ns)
die                         1,090 x 1,635 um,             1,020 x 1,530 um,
                            1,782,150 um2                 1,560,600 um2 (72.3% of the
                                                          standard's)
west pins, Metal3           204, 6.3 um apart, centres    204, 6.3 um apart, centres
                            from y = 174.72 um            from y = 120.12 um
south pins, Metal2          22, 4.8 um apart, centres     22, 4.8 um apart, centres
                            from x = 73.92 um             from x = 39.36 um
TopMetal1 stripes, 5 um     14 VDD and 14 VSS, 75.6 um    13 VDD and 13 VSS, 75.6 um
                            pitch                         pitch
TopMetal2 straps needed     8 pairs                       8 pairs
``clk`` insertion delay     1.947 / 1.231 / 0.826 ns      2.408 / 1.499 / 0.989 ns
(slow / typ / fast)
``hclk`` insertion delay    0.969 / 0.599 / 0.389 ns      0.929 / 0.586 / 0.397 ns
port register skew, clk     0.289 ns                      0.111 ns
==========================  ============================  ============================

The pin names, layers, edges and order are the standard's (``make
VARIANT=b1024 compare-standard`` and ``make VARIANT=b1024 pin-order``), and
every pin moves with its edge, so the image hub's pin pattern is the same,
shifted. Read the antenna data from the derivative's own LEF. The supply
stripes start at the same x as in the other products (x = 49.06 + 75.6 *k*
um for VDD and 39.06 + 75.6 *k* um for VSS, *k* from 0 to 12), and the
straps are those of the supply straps section above, 8 pairs on this
outline.

The ``clk`` tree is about 0.46 ns later than the compact's at the slow
corner, because the 1024 x 64 macros' clocks must reach them later than
the registers that their read data go to. Take the insertion delays and
budgets from the derivative's own SDC files and timing models, and
balance the image hub's stream registers against that arrival. The I/O
budgets are the other products' (3.5 ns on the pixel stream, 3.9 ns on the
bitstream, 10 ns on the AHB-Lite ports), so the hub's share of the longer
period grows by 1.553 ns on each stream.

The loader waits for the lifting engine and the coding side on the shared
macros, so ``pix_tready`` also falls for a few cycles while the other bank
is lifted or coded (interface specification, "Pixel stream"). At the
imager's rate it stays high, as in the other products.

Power at the typical corner and 115 MHz, from the routed netlist with its
parasitics and the testbench's activity, beside the compact's at 140 MHz:

==========  =======================  =======================  =======================
window      b1024, standard cells    b1024, SRAMs             compact, SRAMs
==========  =======================  =======================  =======================
full load   13.18 mW (114.6 pJ a     13.56 mW                 5.58 mW
            cycle)
half load   7.18 mW (54.5%)          2.12 mW                  2.10 mW
idle        0.46 mW (3.5%)           0.002 mW                 0.002 mW
==========  =======================  =======================  =======================

The standard cells draw 0.3% less energy a cycle than the compact's
114.9 pJ, against the derivative's bar of 13.61 mW, the compact's energy
a cycle plus 3%.
Release 1.3, the standard product at 115 MHz, reported 4.59 mW for its
SRAMs at full load.

Do not plan the supply from the SRAM column alone. A tile makes the same
bank accesses in every product: 19,312 reads (15,344 by the coding side
and 3,968 by the lifting engine) and 6,528 writes (3,968 by the lifting
engine and 2,560 by the loader). Taken at the kit's energy an access
(91.8 pJ a read and 110.9 pJ a write for the 1024 x 64 macro, 68.9 and
80.0 pJ for the 512 x 64), they give the bank macros these powers at full
load:

=========================  ==================  =========================
product                    power analysis      access count, kit energy
=========================  ==================  =========================
b1024, 115 MHz             11.61 mW            18.62 mW
compact, 140 MHz           3.21 mW             16.82 mW
release 1.3, 115 MHz       --                  13.81 mW
=========================  ==================  =========================

The power analysis weights each of the macro's access conditions by the
activity of its pins in the bench and gives the bank macros far less than
the counts do, the four 512 x 64 macros a fifth of it. Its cause was not
traced, and the markers and maxima macros were not counted. By the counts,
the derivative's banks draw 1.35 times what release 1.3's drew at the same
clock, the ratio of the two macros' energy an access. Sign-off measured a
static drop of 0.094% (1.13 mV) on VDD and 0.089% (1.07 mV) on VSS, fed at
the strap crossings, with the power analysis's figures.

Clocks and resets
-----------------

========  ===========  ===================================================
port      period       notes
========  ===========  ===================================================
clk       7.142 ns     core; insertion delay 1.887 ns at the slow corner
                       and 0.797 ns at the fast one
hclk      20 ns        fabric, asynchronous to clk; insertion delay
                       1.133 ns slow and 0.478 ns fast
rst_n     --           asserted at any time and sampled by the block's own
                       synchronizer, so it takes effect on clk edges; hold
                       it low for at least two clk cycles with clk running
hresetn   --           must be released on an hclk edge, as AHB-Lite
                       defines it; it is timed with the AHB-Lite input
                       budget of 0 ns minimum and 10 ns maximum, from
                       the mean hclk arrival, and its removal margin at
                       the fast corner is 0.198 ns
========  ===========  ===================================================

A core reset discards a pixel tile that the block had partly taken. The
image hub must drop the rest of that tile and resume at a tile's first beat,
because the block finds each tile's end by counting beats, not from
``pix_tlast`` (interface specification, "Resets").

Scan
----

Every flop is a scan flop on one of eight chains, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 5 are on clk with 500 flops each, chain 6 on
clk with 496, and chain 7 on hclk with 125. A full load or unload therefore
takes 500 shift cycles. For shift, hold ``scan_en`` and ``scan_mode`` at 1
and both resets at 1, and give both clock ports a clock of at most 25 MHz.
``scan_mode`` makes each reset synchronizer pass its reset port straight
through, so the resets come from the pins during test, and holds the root
gate open, so the core clock runs throughout scan mode. The SRAMs' BIST
ports are tied off inside the block. Clock gates open in shift through
their test enable, which ``scan_en`` drives. The 22 spare flops are scan
flops too, but stand on no chain.

The scan inputs reach their first flop through one input buffer, and their
budgets count from the mean clock arrival, so your scan driver should not
launch its data earlier than that arrival. The thinnest hold margin of the
block, 0.132 ns at the fast corner, lies inside it.

Spare cells
-----------

The block carries 264 spare cells for metal-only changes, in 22 clusters of
12, with 110 tie cells. The specification's floorplan section gives their
places and reasons. Cluster 21 stands beside the root gate.

==========================  =====  ===========================
cell                        count  instance names
==========================  =====  ===========================
``sg13g2_inv_1``            22     ``spare_*_inv_1_*``
``sg13g2_nand2_1``          44     ``spare_*_nand2_1_*``
``sg13g2_nor2_1``           44     ``spare_*_nor2_1_*``
``sg13g2_a21oi_1``          22     ``spare_*_a21oi_1_*``
``sg13g2_o21ai_1``          22     ``spare_*_o21ai_1_*``
``sg13g2_mux2_1``           22     ``spare_*_mux2_1_*``
``sg13g2_or2_1``            22     ``spare_*_or2_1_*``
``sg13g2_buf_2``            22     ``spare_*_buf_2_*``
``sg13g2_buf_8``            22     ``spare_*_buf_8_*``
``sg13g2_sdfrbpq_1``        22     ``spare_*_sdfrbpq_1_*``
``sg13g2_tielo``            88     ``spare_*_tielo_*``
``sg13g2_tiehi``            22     ``spare_*_tiehi_*``
==========================  =====  ===========================

Every spare input is tied low to a tie cell of its cluster, each flop's
``RESET_B`` is tied high, and every output is open. Release 1.5 uses no
spare, and release 1.6 uses four of cluster 17 in each product (section
"Release 1.6" above). Each spare flop is clocked from the nearest gated clock of the logic, so it toggles only while
that unit runs. To use a spare, disconnect its input from the tie net and
join it to the new net, in metal alone.
