First full pass: clock tree, routing, GDS and sign-off
======================================================

These runs took the placed design of the trial netlist through the clock
tree, routing, fill and the GDS merge, and ran the whole sign-off on it.
Rows in ``runs.rst``: route-1 to route-4, signoff-1, route-5 and signoff-2.
Slack from the flow is from its own extraction with nominal RC at both
corners. Sign-off extracts afresh with maximum RC at the slow corner and
minimum RC at the fast one.

Power grid
----------

The trial grid had Metal5 only over the macros, because a core grid with
Metal5 stopped the grid generator (PDN-0179, "Unable to repair all
channels"). Metal1 rails and Metal5 stripes both run east-west, so a
Metal1-to-Metal5 connection has no crossings and every strip between the
macros counted as unrepaired. The core grid now joins the rails and the
Metal5 stripes (37.8 um pitch, below the 73 um band of ``VDDARRAY!``) each
to the TopMetal1 straps, and a macro grid ties the SRAMs' Metal4 pins to
Metal5 and TopMetal1. ``check_power_grid`` is clean on both nets.

Clock tree
----------

The six SRAM clock pins (the four bank macros through their clock gates,
the marker and maxima macros directly) are taken off ``clk`` before the
tree is built, and each is then hung on the ungated tree net that clocks it
about 0.7 ns (slow corner) ahead of its channel registers. From the tree
stage of the final flow::

    cts: u_bank0.u_sram0.u_macro    A_CLK at slow from 1.415 to 1.564 ns, 0.542 ns ahead of its channel registers
    cts: u_markers.u_macro          A_CLK at slow from 1.216 to 1.345 ns, 0.724 ns ahead of its channel registers
    cts: clk at slow, 3448 register clock pins from 1.855 to 2.260 ns, spread 0.404 ns

The leads are 0.50 to 0.72 ns, the lower end because the tree offers few
nets near the target time. Hold into the SRAM inputs is repaired at both
corners with 0.08 ns of extra margin on their clock pins, since the
global-route estimate read hold into the marker macro 0.07 ns better than
extraction.

Routing
-------

=======  ==================================================  ========  ==========  ======
run      change                                              overflow  setup slow  hold
=======  ==================================================  ========  ==========  ======
route-1  layer adjustments 0.65, 0.5, 0.15, 0.15             34 edges  +0.907      +0.028
route-2  40 um strip at 30%, adjustments 0.5 to 0.15            0         +0.907      +0.028
route-3  hold repair on the global routes                    0         +0.935      +0.034
route-4  0.08 ns more hold margin on SRAM inputs             0         +1.026      +0.080
=======  ==================================================  ========  ==========  ======

route-1's overflow was against the adjusted capacity only. It sat at the
west edge of the macro column near the macro corners (worst at the
south-west corner of bank 1's first macro) and in the north-west logic,
where the vertical traffic between the regions has only the logic strip to
pass, since Metal1 to Metal4 are blocked over the macros. A low-density
strip along the column and lighter adjustments on Metal2 to Metal4 cleared
it. Detailed routing, antenna repair and the router's own check then gave 0
violations of each kind.

signoff-1: the first whole run
------------------------------

Commit 36bb83e, 18 min 43 s on 8 cores. Every check passed but three::

    FAIL  slack        39 of 42 items passed, 153 s
          fail recovery/shift/slow_1p08V_125C: -14.887 ns (at least 0), hresetn to u_crossing.budget[0]$_DFF_PN0_/RESET_B
    OPEN  mutants      5 of 6 items passed, 1061 s
    PASS  drc          3 of 3 items passed, 1118 s
    PASS  lvs          12 of 12 items passed, 1040 s
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for aracari_lzc: run once with --record, and commit it

In the shift mode the scan-mode reset bypass hands ``hresetn`` straight to
the core side of the crossing, and the 8.695 ns crossing bound then counted
the port's 20 ns shift budget. The resets are held inactive while the
chains shift, so the shift constraints now hold both at 1 by case analysis;
their release stays timed in the functional mode. ``record`` needs a run
with ``--record``. The mutant score is in ``mutants.rst``.

The power ratios, run on the placed netlist of this commit by the project's
own script, missed the idle limit (15.1% against 15%). The loader kept
``pix_tready`` high while waiting for a tile with ``RUN`` set, so its 207
entry and state flops were clocked every cycle: 1.23 of the 1.57 mW of cell
power at idle. The loader now waits for ``pix_tvalid`` before raising
``pix_tready`` between tiles.

route-5 and signoff-2
---------------------

With the loader change the placement moved, and global routing left 3
gcell edges over the adjusted capacity on Metal2 and Metal4, all just west
of the 40 um strip. The strip is now 80 um wide at 45%, which spreads the
north-south traffic: 0 overflow, 0 antenna and 0 router rule violations.

Sign-off's timing and layout groups on that layout (commit 6efc6dc, 4 min
14 s) all pass:

==================================  ==========  ==========
figure                              signoff-1   signoff-2
==================================  ==========  ==========
setup slack, func, slow (ns)        +1.552      +1.422
hold slack, func, fast (ns)         +0.081      +0.089
worst slack, shift (ns)             -14.887     +7.773
clock skew (ns)                     0.217       0.170
clock latency, clk, slow (ns)       2.110       2.009
utilization                         54.45%      54.17%
wire length (um)                    1,287,165   1,341,595
==================================  ==========  ==========

.. image:: route.png
