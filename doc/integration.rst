Integration notes
=================

Aracari-LZC is delivered as one hard macro, ``aracari_lzc``, for the camera
SoC's top level in IHP SG13G2. This page tells you what the macro needs
from the chip and what its views contain. The port behaviour is in the
interface specification, and the floorplan and clocking in the
specification.

Views
-----

``make`` builds every view into ``build/flow/handoff/``.

==========================  ==================================================
file                        contents
==========================  ==================================================
``aracari_lzc.gds``         layout, with the kit's cell and SRAM layouts merged
``aracari_lzc.lef``         abstract: outline, pins, obstructions on Metal1
                            to TopMetal1, antenna data of every signal pin
``aracari_lzc_slow.lib``    timing model at slow_1p08V_125C
``aracari_lzc_fast.lib``    timing model at fast_1p32V_m40C
``aracari_lzc.v``           final netlist, with fill and scan
``aracari_lzc.spef``        parasitics of the final wires, nominal RC
``aracari_lzc*.sdc``        the block's constraints, shared body and one
                            file for each mode
==========================  ==================================================

The timing models are written from the routed block, one corner in a
session of its own. The model writer leaves out the constraints'
``-through`` and ``-to`` exceptions, so paths that the block bounds with a
maximum delay (the clock crossings and the core reset) appear in them with
their plain timing. Treat the models as tighter than the block.

Outline and pins
----------------

The die is 1,200 x 1,800 um, with the long edge west. The 204 signal pins
sit on Metal3 along the west edge, 6.3 um apart, in the image hub's port
order from south to north: the pixel stream, the bitstream, the AHB-Lite
slave and the interrupt, each bus from bit 0 up (``flow/pin_order.txt``).
The hub abuts this edge. The 22 clock, reset and scan pins sit on the south
edge, 4.8 um apart.

Power
-----

VDD and VSS are vertical TopMetal1 stripes, 5 um wide at a 75.6 um pitch,
across the core. Join them from your TopMetal2 straps. The macro uses no
TopMetal2, so your straps may cross it anywhere. The specification allows
3% of static drop a rail in all. Sign-off measured 0.037% inside the block
with its TopMetal1 pins as ideal supplies, so nearly the whole budget is
yours, but your strap pitch sets the real figure.

Cell power at the typical corner, from the routed netlist and the bench's
activity: 13.46 mW at full load, 7.79 mW at half load and 1.99 mW at idle,
plus 4.57 mW in the SRAMs at full load.

Clocks and resets
-----------------

========  ===========  ===================================================
port      period       notes
========  ===========  ===================================================
clk       8.695 ns     core; insertion delay about 2.8 ns at the slow
                       corner and 1.1 ns at the fast one
hclk      20 ns        fabric, asynchronous to clk; insertion delay about
                       1.0 ns slow and 0.44 ns fast
rst_n     --           asserted at any time and sampled by the block's own
                       synchronizer, so it takes effect on clk edges; hold
                       it low for at least two clk cycles with clk running
hresetn   --           must be released on an hclk edge, as AHB-Lite
                       defines it; it is timed with a 10 ns input budget
========  ===========  ===================================================

The port budgets count from the mean clock arrival at the port registers,
so a chip-level clock tree that balances to the block's pins keeps them.

Scan
----

Every flop is a scan flop on one of eight chains, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 are on clk, 493 or 490 flops each, and chain
7 is on hclk, 101 flops. For shift, hold ``scan_en`` and ``scan_mode`` at 1
and both resets at 1, and give both clock ports a clock of at most 25 MHz.
``scan_mode`` makes each reset synchronizer pass its reset port straight
through, so the resets come from the pins during test. The SRAMs' BIST
ports are tied off inside the block. Clock gates open in shift through
their test enable, which ``scan_en`` drives.
