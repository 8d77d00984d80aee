Runs
====

One line a run that decided something. Slack is setup at slow_1p08V_125C
and hold at fast_1p32V_m40C, with 5% OCV and the specification's
uncertainty: with ideal clocks up to placement, from the flow's extraction
for the route runs and from sign-off's own extraction for the sign-off
runs. Area is cells and macros as placed, or as the column says. The record of each run
is in the file that the last column names.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - before 1bfc849
     - synthesis
     - -1.78 (estimate)
     - --
     - --
     - --
     - --
     - 1,003,592
     - ``trial_netlist.rst``
   * - place-1
     - before 99d4a19
     - placement, 1,280 x 1,920 die
     - +1.09
     - 0
     - not run
     - 13 edges over adjusted capacity, none over total
     - not run
     - 1,082,662 (46.7%)
     - ``trial_netlist.rst``
   * - place-2
     - before 99d4a19
     - placement, 1,200 x 1,800 die
     - -1.24
     - -4.40
     - not run
     - 173 edges over adjusted capacity, none over total
     - not run
     - 1,083,415 (53.3%)
     - ``trial_netlist.rst``
   * - place-3
     - 2d1ad55
     - placement, setup repair
     - +1.12
     - 0
     - not run
     - 13 edges over adjusted capacity, none over total
     - not run
     - 1,081,029 (53.1%)
     - ``trial_netlist.rst``
   * - mutants-1
     - 84de37f
     - sign-off mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - ``mutants.rst``
   * - mutants-2
     - 84de37f + bench
     - sign-off mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - ``mutants.rst``
   * - route-1
     - before 9693cd1
     - detailed route
     - +0.907
     - 0
     - +0.028
     - 34 edges over adjusted capacity
     - 0
     - --
     - ``first_pass.rst``
   * - route-4
     - 9693cd1
     - GDS
     - +1.026
     - 0
     - +0.080
     - 0
     - 0
     - 364,514 cells
     - ``first_pass.rst``
   * - signoff-1
     - 36bb83e
     - whole sign-off
     - +1.552 (shift -14.887)
     - 0 (func)
     - +0.081
     - 0
     - 0
     - 2,160,000 die, 54.45%
     - ``first_pass.rst``
   * - route-5
     - 6efc6dc
     - GDS
     - see signoff-2
     - 0
     - see signoff-2
     - 0
     - 0
     - 358,712 cells
     - ``first_pass.rst``
   * - signoff-2
     - 6efc6dc
     - timing and layout groups
     - +1.422
     - 0
     - +0.089
     - 0
     - 0
     - 54.17%
     - ``first_pass.rst``
   * - power-1
     - 36bb83e
     - power ratios, placed
     - --
     - --
     - --
     - --
     - --
     - idle 15.1%, half load 57.9% (47% rate)
     - ``signoff_3.rst``
   * - signoff-3
     - 2fb01d6
     - whole sign-off, GDS
     - +1.422
     - 0
     - +0.089
     - 0
     - 0
     - 54.2%, 358,712 cells
     - ``signoff_3.rst``
   * - power-2
     - 2fb01d6
     - power ratios, routed
     - --
     - --
     - --
     - --
     - --
     - idle 14.8%, half load 57.9%
     - ``signoff_3.rst``
   * - signoff-4
     - bc4c5b4
     - make signoff, clean checkout
     - +1.422
     - 0
     - +0.089
     - 0
     - 0
     - 54.2%, record within 2%
     - ``signoff_3.rst``
   * - route-6
     - 22ecfd7
     - GDS, sign-off logic, layout and timing groups
     - +1.019
     - 0
     - +0.084
     - 0
     - 0
     - 363,620 cells
     - ``second_review.rst``
   * - route-7
     - 2b3f4bc, Metal3 0.3
     - GDS, same groups
     - +1.433
     - 0
     - +0.082
     - 0
     - slew 4 pins over
     - 365,150 cells
     - ``second_review.rst``
   * - route-8
     - 2b3f4bc to a1c2d1e
     - global route, nine attempts
     - --
     - --
     - --
     - 1 to 722 edges
     - not run
     - --
     - ``second_review.rst``
   * - signoff-5
     - a1c2d1e
     - whole sign-off, GDS
     - +1.253
     - 0
     - +0.049
     - 0
     - 0
     - 53.5% placed, 373,150 cells
     - ``second_review.rst``
   * - power-3
     - a1c2d1e
     - power ratios, routed
     - --
     - --
     - --
     - --
     - --
     - idle 14.6%, half load 58.1%
     - ``second_review.rst``
   * - mutants-3
     - a1c2d1e
     - mutants in signoff-5
     - --
     - --
     - --
     - --
     - --
     - 27 of 30, 16 of 20
     - ``mutants.rst``
   * - signoff-6
     - 75fe700
     - make signoff, clean checkout
     - +1.253
     - 0
     - +0.049
     - 0
     - 0
     - SIGNOFF PASS, record within 2%
     - ``second_review.rst``
   * - unit-sizes-1
     - 62c2419
     - synthesis, every module kept
     - --
     - --
     - --
     - --
     - --
     - 13,707 cells by unit, 268,782 of cells
     - specification, Cells by unit
   * - signoff-7
     - 05a4195, working tree
     - whole sign-off, ``--release``
     - +1.253
     - 0
     - +0.049
     - 0
     - 0
     - SIGNOFF PASS, figures equal to the record
     - ``release_1_0.rst``
   * - power-4
     - de304db
     - power ratios, routed, SRAM read data simulated
     - --
     - --
     - --
     - --
     - --
     - idle 14.4%, half load 58.1%
     - ``release_1_0.rst``
   * - release-1
     - 914361c
     - make signoff, clean checkout, ``--release``
     - +1.253
     - 0
     - +0.049
     - 0
     - 0
     - SIGNOFF PASS, own checks pass; GDS bytes differ between builds
     - ``release_1_0.rst``
   * - release-2
     - f166edd
     - make signoff, clean checkout, ``--release``
     - +1.253
     - 0
     - +0.049
     - 0
     - 0
     - SIGNOFF PASS at the release bars, own checks pass; release 1.0
     - ``release_1_0.rst``
   * - signoff-slack
     - e85a5c9, working tree
     - slack, clocks, electrical, structure: spares and routed hold repair
     - +1.249
     - 0
     - +0.118
     - 0
     - --
     - structure failed: a tie net named as its cell
     - ``release_1_1.rst``
   * - signoff-try2
     - e85a5c9, working tree
     - whole sign-off
     - +1.249
     - 0
     - +0.118
     - 0
     - 2 (M1.e)
     - record failed on power only, 15.38 mW
     - ``release_1_1.rst``
   * - signoff-drc
     - fd23e9e, working tree
     - drc, routing, antenna, slack: Metal1 band at the macros
     - +1.173
     - 0
     - +0.114
     - 0
     - 0
     - passed
     - ``release_1_1.rst``
   * - mutants-4
     - 4c096c4
     - bench, coverage and mutants
     - --
     - --
     - --
     - --
     - --
     - 27 of 30, 18 of 20
     - ``mutants.rst``
   * - signoff-record
     - c407e27, working tree
     - whole sign-off, ``--record``
     - +1.173
     - 0
     - +0.114
     - 0
     - 0
     - SIGNOFF PASS, record renewed
     - ``release_1_1.rst``
   * - signoff-record-2
     - 7db89be
     - whole sign-off, ``--record``, hold padded with delay cells alone
     - +1.179
     - 0
     - +0.114
     - 0
     - 0
     - SIGNOFF PASS, record renewed
     - ``release_1_1.rst``
   * - release-3
     - a3dfa5a
     - make signoff, clean checkout, ``--release``
     - +1.179
     - 0
     - +0.114
     - 0
     - 0
     - SIGNOFF PASS at the release bars, own checks pass; release 1.1
     - ``release_1_1.rst``
   * - mutants-5
     - db56206
     - bench, coverage and mutants, with the root gate
     - --
     - --
     - --
     - --
     - --
     - 27 of 30, 18 of 20
     - ``mutants.rst``
   * - signoff-timing-1
     - db56206
     - sign-off timing alone: root gate, release 1.1 tree settings
     - +1.091
     - 0
     - +0.110
     - 0
     - --
     - setup under the release floor of 1.10 ns
     - ``release_1_2.rst``
   * - cts-trials
     - db56206 placement
     - clock tree stage, nine trials of cells, distance and cluster size
     - +0.311 to +0.904 (flow)
     - 0
     - +0.100 (flow)
     - --
     - --
     - 378 um with both cell families chosen
     - ``release_1_2.rst``
   * - signoff-timing-2
     - 137c5a5
     - sign-off timing alone: both cell families, 378 um
     - +1.676
     - 0
     - +0.110
     - 0
     - --
     - passed
     - ``release_1_2.rst``
   * - signoff-timing-3
     - 152bf07
     - sign-off timing alone: routed hold with sign-off's extraction
     - +1.675
     - 0
     - +0.118
     - 0
     - --
     - passed
     - ``release_1_2.rst``
   * - signoff-record-3
     - 152bf07
     - whole sign-off, ``--record``
     - +1.675
     - 0
     - +0.118
     - 0
     - 0
     - SIGNOFF PASS, record renewed
     - ``release_1_2.rst``
   * - release-4
     - e183a11
     - make signoff, clean checkout, ``--release``
     - +1.675
     - 0
     - +0.118
     - 0
     - 0
     - SIGNOFF PASS at the release bars, own checks pass; release 1.2
     - ``release_1_2.rst``
   * - release-5
     - bed1e06
     - make signoff, clean checkout, ``--release``, with ``bs_tvalid`` in
       the root enable
     - +0.973
     - 0
     - +0.116
     - 0
     - 0
     - SIGNOFF FAIL: record (setup 0.973 against 1.675 recorded); under the
       release floor, change taken out again
     - ``release_1_2.rst``
   * - release-5-trace
     - bed1e06 against e183a11
     - sign-off layouts and parasitics of release-5 and release-4, read
       again in the timer at slow_1p08V_125C
     - +0.973 (release-5), +2.277 on the same path (release-4)
     - 0
     - --
     - --
     - --
     - 22 endpoints under 1.10 ns in release-5, none in release-4; the
       ``bs_tvalid`` term's own path +3.95
     - ``release_1_3.rst``
   * - eco-trials
     - 92e531c and its drafts
     - ECO stage on release 1.2's routed layout, seven trials
     - --
     - --
     - --
     - 0
     - 0
     - other wires free: 8 neighbours moved; layers to Metal3: ``scan_mode``
       laid anew; held as special wires with Metal4 and Metal5 blocked: only
       the 5 touched nets changed
     - ``release_1_3.rst``
   * - eco-record-1
     - 1a1db99
     - whole sign-off of the ECO, ``--record``
     - +1.675
     - 0
     - +0.118
     - 0
     - 0
     - SIGNOFF PASS, frozen: 0 cells added, removed, resized or moved, 5 nets
       rerouted; record of ``aracari_lzc_eco1`` written
     - ``release_1_3.rst``
   * - release-6
     - 7b906d8
     - make signoff, clean checkout, ``--release`` on release 1.2 and on
       the ECO
     - +1.675
     - 0
     - +0.118
     - 0
     - 0
     - SIGNOFF PASS at the release bars on both, own checks pass on both;
       release 1.3
     - ``release_1_3.rst``
   * - before-1
     - 8392d78
     - routed and finished at 7.142 ns with release 1.3's flow; sign-off
       ``--only slack,electrical,clocks``
     - +0.152
     - 0
     - +0.126
     - 0
     - 0
     - passes; lifting +0.152 ns and bank read data +0.173 ns bind, read
       leads 0.46 to 0.57 ns; the class table of the grade
     - ``release_1_4.rst``
   * - lead-1
     - (working tree after 8392d78)
     - routed, flow only: read-register clock delay, margins 0.3, 0.3 and
       0.1 ns, root gate fixed
     - +0.187
     - 0
     - +0.130
     - 0
     - 0
     - bank read +0.637 ns; lifting +0.187 ns binds, 1.08 ns of slot decode
       in its path
     - ``release_1_4.rst``
   * - lifting-1
     - 4ad2c88
     - routed, flow only: one-hot entry selects
     - +0.433
     - 0
     - +0.130
     - 0
     - 0
     - lifting +0.623 ns, bank read +0.598 ns
     - ``release_1_4.rst``
   * - grade-1
     - 62ea079
     - whole sign-off, no ``--record``
     - +0.521
     - 0
     - +0.105
     - 0
     - 0
     - SIGNOFF FAIL on record alone (figures of release 1.3); routed hold read
       25 ps over sign-off; own spare check 2.08% over 2%
     - ``release_1_4.rst``
   * - grade-2
     - 2c9ee6f
     - whole sign-off, ``--record``
     - +0.504
     - 0
     - +0.119
     - 0
     - 0
     - SIGNOFF PASS; built over when lockstep seed 21 failed at 7.142 ns
     - ``release_1_4.rst``
   * - grade-3
     - 1604098
     - whole sign-off, ``--record``
     - +0.539
     - 0
     - +0.127
     - 0
     - 0
     - SIGNOFF FAIL, crossings: ``rst_n`` reached the toggle hold's data pin
       through synthesis's merge of the scan bypass
     - ``release_1_4.rst``
   * - grade-4
     - 8e0ad64
     - whole sign-off, ``--record``
     - +0.578
     - 0
     - +0.132
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; ``runs/signoff.csv`` renewed; mutant 9 new
     - ``release_1_4.rst``
   * - release-7
     - 335cbe4
     - make signoff, clean checkout, ``--release``
     - +0.578
     - 0
     - +0.132
     - 0
     - 0
     - SIGNOFF PASS at the release bars, 30 checks, own checks pass, views as
       in grade-4 byte for byte; release 1.4
     - ``release_1_4.rst``
   * - compact-before
     - d57a3ad, outline alone
     - global route (compact, 1,104 x 1,656 um)
     - -0.273 (placed, lifting)
     - -53.0 (placed)
     - --
     - 3
     - --
     - 1,095,693 (64.0%); the standard's floorplan at the
       derived outline: the south pins fell under the column and
       global routing overflowed at the bank 1 mouth
     - ``release_1_5.rst``
   * - compact-gr-1
     - d57a3ad + density 0.65
     - global route (1,104 um)
     - +0.222 (lifting)
     - 0
     - --
     - 1
     - --
     - 1,094,873 (63.9%); overflow left at the bank 1 mouth
     - ``release_1_5.rst``
   * - compact-gr-2
     - d57a3ad + density 0.70
     - global route (1,104 um)
     - +0.168 (lifting)
     - 0
     - --
     - 1
     - --
     - 1,094,737 (63.9%); as gr-1
     - ``release_1_5.rst``
   * - compact-gr-3
     - d57a3ad + coder channel 200 um
     - global route (1,104 um)
     - +0.493
     - 0
     - --
     - 0
     - --
     - 1,095,880 (64.0%); the lifting engine's overflow in the
       coder channel, kept
     - ``release_1_5.rst``
   * - compact-gr-4
     - gr-3 + bank channels 120 um
     - global route (1,104 um)
     - +0.354 (lifting)
     - 0
     - --
     - 0
     - --
     - 1,094,672 (63.9%); 0.15 ns worse than gr-3, not kept
     - ``release_1_5.rst``
   * - compact-gr-5
     - gr-3 + bank channels at 30% density
     - tree stage, stopped
     - --
     - --
     - --
     - --
     - --
     - bank 0's read lead 0.095 ns short after 8 buffers,
       not kept
     - ``release_1_5.rst``
   * - compact-gr-6
     - gr-3 at 1,090 x 1,635 um
     - global route
     - +0.483 (lifting)
     - 0
     - --
     - 0
     - --
     - 1,095,319 (65.8%); 22 spare clusters; chosen
     - ``release_1_5.rst``
   * - compact-gr-7
     - gr-3 at 1,080 x 1,620 um
     - global route
     - +0.468 (lifting)
     - 0
     - --
     - 0
     - --
     - 1,094,808 (67.0%); the south region of 22.68 um
       dropped a spare cluster (21)
     - ``release_1_5.rst``
   * - compact-1
     - d57a3ad (compact)
     - routed, hold repair, views, sign-off --only slack, electrical, clocks
     - +0.300
     - 0
     - +0.124
     - 0
     - 0
     - 1,095,319 (65.8%); the derivative's first detailed
       route, after its goal was set
     - ``release_1_5.rst``
   * - compact-1-record
     - 8f9bcef's configuration
     - sign-off ``--record``, compact
     - +0.300
     - 0
     - +0.124
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; ``runs/signoff.csv`` gains
       the derivative's rows
     - ``release_1_5.rst``
   * - drc-extra-standard
     - 2bc613a
     - ``make drc-extra``, standard's final GDS
     - --
     - --
     - --
     - --
     - 0
     - 862 rules with the kit's extra rules, 2 h 30 min
     - ``release_1_5.rst``
   * - drc-extra-compact
     - 2bc613a
     - ``make drc-extra``, derivative's final GDS
     - --
     - --
     - --
     - --
     - 0
     - 862 rules with the kit's extra rules, 1 h 29 min
     - ``release_1_5.rst``
   * - ir-standard
     - 6d6827b
     - ``make ir-ideal``, ``make ir-straps``
     - --
     - --
     - --
     - --
     - --
     - IR 0.093% / 0.110% over ideal pins, 0.095% / 0.110%
       at the strap crossings
     - ``release_1_5.rst``
   * - ir-compact
     - 103cb67
     - ``make ir-ideal``, ``make ir-straps``
     - --
     - --
     - --
     - --
     - --
     - IR 0.105% / 0.123% over ideal pins, 0.106% / 0.124%
       at the strap crossings
     - ``release_1_5.rst``
   * - ci-1.5
     - 8f9bcef
     - ``.ci/run``, clean clone, empty HOME
     - --
     - --
     - --
     - --
     - --
     - passed in 8 min 56 s, with the derivative's placement,
       early and floorplan checks
     - ``release_1_5.rst``
   * - release-8
     - 14c972e
     - make signoff, clean checkout, ``--release``, both products
     - +0.578 / +0.300
     - 0
     - +0.132 / +0.124
     - 0
     - 0
     - SIGNOFF PASS at the release bars for both, 30 checks
       each, own checks pass, 44 min 18 s; the standard's views
       are release 1.4's byte for byte; release 1.5
     - ``release_1_5.rst``
   * - ci-1.5-head
     - 729f124
     - ``.ci/run``, clean clone, empty HOME
     - --
     - --
     - --
     - --
     - --
     - passed in 8 min 3 s, with the derivative's placement,
       early and floorplan checks
     - ``release_1_5.rst``
   * - eco-function-0
     - 785f9f3
     - sign-off's lock, design, bench, coverage and mutants on the
       standard's ECO configuration, locked bench on the patched RTL
     - --
     - --
     - --
     - --
     - --
     - coverage 99.6% and 98.2%, mutants 86.7% and 90% as at release
       1.5, the new term's mutant caught
     - ``release_1_6.rst``
   * - eco-route-1
     - before 785f9f3
     - ECO route and finish check, spare MUX2 as the AND
     - --
     - --
     - --
     - 0
     - 1 (standard), 0 (compact)
     - a Metal1 spacing fault at the MUX2's output beside
       ``rebuffer445``; NAND2 and inverter taken instead
     - ``release_1_6.rst``
   * - eco-route-2
     - 785f9f3
     - ECO route, finish check, equivalence with the patched RTL, views,
       both products
     - --
     - --
     - --
     - 0
     - 0 / 0
     - 10 nets changed on each, masks Metal1 to Metal3 and Via1 to Via2,
       Via3 and up kept; both ECO netlists equal to the patched RTL
     - ``release_1_6.rst``
   * - eco-signoff-1
     - 785f9f3
     - sign-off, both ECO configurations, locked bench
     - +0.578 / +0.300
     - 0
     - +0.132 / +0.124
     - 0
     - 0 / 0
     - 30 checks passed on each, frozen 15 of 15; record failed, since
       no row existed yet
     - ``release_1_6.rst``
   * - held-budget-1
     - 4297271
     - ``make held-budget``, 252 variants on the patched RTL and on
       release 1.5's
     - --
     - --
     - --
     - --
     - --
     - patched: pass, longest held wait 5 cycles; release 1.5: 24
       variants fail on the wait alone, up to 3,577 cycles
     - ``release_1_6.rst``
   * - proofs-eco-1
     - ce21411
     - ``make proofs-eco``
     - --
     - --
     - --
     - --
     - --
     - 6 wait states proved, 5 refuted, release 1.5 refuted, response
       gate proved on the patched copy; 1 min 9 s
     - ``release_1_6.rst``
   * - lockstep-eco-1
     - 4297271
     - ``make lockstep-eco``, seeds 13, 14, 21 and 31 to 33
     - --
     - --
     - --
     - --
     - --
     - pass with the waits near a core reset held to 6 (longest 5);
       seeds 21 and 31 to 33 fail with that exception off
     - ``release_1_6.rst``
   * - eco-function-1
     - 4297271
     - sign-off's lock, design, bench, coverage and mutants on the
       standard's ECO configuration, patched bench
     - --
     - --
     - --
     - --
     - --
     - 16 bench items, figure ``bench_budget_wait_cycles`` 5; coverage
       and mutants as at release 1.5
     - ``release_1_6.rst``
   * - eco-record
     - 8763709
     - sign-off with ``--record``, both ECO configurations
     - +0.578 / +0.300
     - 0
     - +0.132 / +0.124
     - 0
     - 0 / 0
     - SIGNOFF PASS, 30 checks each; rows added to ``signoff.csv``
     - ``release_1_6.rst``
   * - ci-1.6-pre
     - dae5a77
     - ``.ci/run``, clean clone, empty HOME
     - --
     - --
     - --
     - --
     - --
     - passed in 10 min 52 s, beside a release run
     - ``release_1_6.rst``
   * - release-9-stop
     - dae5a77
     - make signoff, clean checkout, stopped at ``make eco``
     - --
     - --
     - --
     - --
     - --
     - both products built; the ECO's synthesis hashed the patched copy
       before it was made, fixed in b399f2f
     - ``release_1_6.rst``
   * - release-9
     - b399f2f
     - make signoff, clean checkout, ``--release``, both products and
       both ECOs
     - +0.578 / +0.300
     - 0
     - +0.132 / +0.124
     - 0
     - 0
     - SIGNOFF PASS at the release bars for all four configurations
       (30 checks for each product, 31 for each ECO), own checks, proofs,
       directed bench and lockstep pass, 63 min 17 s; release 1.5's views
       rebuilt byte for byte; release 1.6
     - ``release_1_6.rst``
   * - ci-1.6
     - b26246a
     - ``.ci/run``, clean clone, empty HOME
     - --
     - --
     - --
     - --
     - --
     - passed in 10 min 49 s, with sign-off's lock, design and bench on
       the ECO configuration, the held-write bench with release 1.5's RTL
       as its listed miss, and the lockstep against release 1.5
     - ``release_1_6.rst``
   * - b1024-gr-1
     - 295d7c2
     - global route, 1,084 x 1,626 um, bank channel 140 um, read selects free
     - +0.490 (lifting)
     - 0
     - --
     - 282
     - --
     - 1,030,179 (62.5%); read data along the east edge
     - ``b1024_layout.rst``
   * - b1024-gr-2
     - before 305cdbf
     - global route, as gr-1 with the store fenced in the bank channel
     - -1.894 (store read)
     - --
     - --
     - 498
     - --
     - not kept: the fence lost the scan flops
     - ``b1024_layout.rst``
   * - b1024-gr-3
     - before 305cdbf
     - global route, as gr-1 with the read selects fixed
     - +0.884 (store read)
     - 0
     - --
     - 1
     - --
     - 1,030,244 (62.5%); busiest cut 438 nets
     - ``b1024_layout.rst``
   * - b1024-gr-4
     - before 305cdbf
     - global route, as gr-3 at 1,020 x 1,530 um
     - -0.362 (lifting)
     - --
     - --
     - 2
     - --
     - 1,036,711 (71.4%); engine in the coder region, 551 nets
     - ``b1024_layout.rst``
   * - b1024-gr-5
     - before 305cdbf
     - tree stage, as gr-3 at 1,050 x 1,575 um
     - --
     - --
     - --
     - --
     - --
     - stopped: markers' read lead 0.019 ns short
     - ``b1024_layout.rst``
   * - b1024-gr-6
     - before 305cdbf
     - global route, 1,050 x 1,575 um, bank channel 200 um, coder channel 140 um
     - +0.922 (store read)
     - 0
     - --
     - 0
     - --
     - 1,029,770 (66.8%); 477 nets
     - ``b1024_layout.rst``
   * - b1024-gr-7
     - before 305cdbf
     - global route, as gr-6 at 1,020 x 1,530 um
     - +0.330 (loader write data)
     - 0
     - --
     - 0
     - --
     - 1,031,376 (71.0%); 454 nets; chosen
     - ``b1024_layout.rst``
   * - b1024-gr-8
     - before 305cdbf
     - global route, as gr-6 at 1,084 x 1,626 um
     - +0.817 (lifting)
     - 0
     - --
     - 0
     - --
     - 1,029,475 (62.4%); 442 nets, the derivation's count
     - ``b1024_layout.rst``
   * - b1024-route-1
     - 4cb3ea2
     - routed, hold repair stopped on its incremental global route
     - +0.795 (flow's extraction)
     - 0
     - +0.099
     - 3 after hold repair
     - 0
     - placement density 0.65; 423 hold cells
     - ``b1024_layout.rst``
   * - b1024-route-2
     - before 8afd394
     - global route repaired with hold to 0.15 ns
     - --
     - --
     - --
     - 1 after repair
     - --
     - 297 hold cells at the route stage
     - ``b1024_layout.rst``
   * - b1024-route-3
     - before 8afd394
     - as route-2 with a 100 um low-density mouth
     - --
     - --
     - --
     - 1 after repair
     - --
     - overflow moved below W0
     - ``b1024_layout.rst``
   * - b1024-1
     - 8afd394
     - routed, hold repair, finish, views, hand-off, power
     - +0.089 (hold stage's extraction)
     - 0
     - +0.148
     - 0
     - 0
     - 1,031,708 (71.1%) placed; 13.93 mW, power bars fail
     - ``b1024_layout.rst``
   * - b1024-slack
     - c7593f4
     - sign-off --only slack, electrical
     - +0.190
     - 0
     - +0.125
     - 0
     - --
     - slack and electrical pass
     - ``b1024_layout.rst``
   * - b1024-signoff
     - c7593f4
     - whole sign-off, -j 4
     - +0.190
     - 0
     - +0.125
     - 0
     - 0
     - SIGNOFF FAIL on record alone (no row in signoff.csv), 29 checks pass
     - ``b1024_layout.rst``
   * - b1024-2
     - 0137eed
     - whole flow of the b1024 derivative, the store's write data on a
       gate of each macro
     - +0.895
     - 0
     - +0.118
     - 0
     - --
     - full-load standard-cell power 13.46 mW (bar 13.61), half load
       55.1%, idle 3.7%
     - ``release_1_7.rst``
   * - b1024-signoff-2
     - 954418b
     - whole sign-off of b1024-2, ``--record`` then ``--release`` with the
       derivative's own checks
     - +0.895
     - 0
     - +0.118
     - 0
     - 0
     - SIGNOFF PASS, 30 checks at the release bars; own checks and margin
       table pass
     - ``release_1_7.rst``
   * - eco-drc-extra-standard
     - 37e6e90
     - ``make eco-drc-extra``, the standard's release 1.6 ECO GDS
     - --
     - --
     - --
     - --
     - 0
     - 862 rules with the kit's extra rules, 0 markers, 2,546 s on
       ``-j 4``
     - ``release_1_7.rst``
   * - eco-drc-extra-compact
     - 37e6e90
     - ``make VARIANT=compact eco-drc-extra``, the compact's release 1.6
       ECO GDS
     - --
     - --
     - --
     - --
     - 0
     - 862 rules, 0 markers, 1,098 s on ``-j 4``
     - ``release_1_7.rst``
   * - drc-extra-b1024
     - 37e6e90
     - ``make VARIANT=b1024 drc-extra``, b1024-2's final GDS
     - --
     - --
     - --
     - --
     - 0
     - 862 rules, 0 markers, 1,095 s on ``-j 4``
     - ``release_1_7.rst``
   * - ci-1.7-trial
     - 16ef31a
     - ``.ci/run``, clean clone, empty HOME
     - --
     - --
     - --
     - --
     - --
     - passed in 11 min 18 s beside other runs, with the b1024
       derivative's steps
     - ``release_1_7.rst``
   * - release-10
     - dbd0842
     - make signoff, clean checkout, ``--release``, three products and
       two ECOs
     - +0.578 / +0.300 / +0.895
     - 0
     - +0.132 / +0.124 / +0.118
     - 0
     - 0
     - SIGNOFF PASS at the release bars for all five configurations (30
       checks for each product, 31 for each ECO), own checks, proofs,
       benches and locksteps pass, 44 min 29 s; release 1.5's and 1.6's
       views rebuilt byte for byte; release 1.7
     - ``release_1_7.rst``
   * - ci-1.7
     - d757724
     - ``.ci/run``, clean clone, empty HOME
     - --
     - --
     - --
     - --
     - --
     - passed in 10 min 34 s, with the b1024 derivative's source checks,
       placement, equivalence, early and own checks, benches, lockstep and
       mutation survivors
     - ``release_1_7.rst``
   * - w01-trial
     - 0676861 and a change
     - the b1024 derivative with its bank macro wrappers at the top level
       as ``W0`` and ``W1``, to the routed hold repair
     - --
     - --
     - --
     - 4
     - --
     - benches and the store proof's first runs pass; the hold repair's
       incremental global route overflows 4 gcell edges at the bank
       channel's west mouth, and at a placement density of 0.58 the route
       stage overflows 3; not taken
     - ``release_1_7.rst``
   * - b1024-3
     - 10a2b65
     - whole flow of the b1024 derivative with its bank macro instances
       named W0 and W1 in the store
     - +0.645
     - 0
     - +0.115
     - 0
     - --
     - 378 hold cells and no overflow; full-load standard-cell power
       13.18 mW, half load 54.5%, idle 3.5%
     - ``release_1_7.rst``
   * - b1024-signoff-3
     - 85d7f37
     - whole sign-off of b1024-3, ``--record`` then ``--release`` with the
       derivative's own checks
     - +0.645
     - 0
     - +0.115
     - 0
     - 0
     - SIGNOFF PASS, 30 checks at the release bars; own checks and margin
       table pass, the same 7 mutation survivors
     - ``release_1_7.rst``
   * - drc-extra-b1024-3
     - 10a2b65
     - ``make VARIANT=b1024 drc-extra``, b1024-3's final GDS
     - --
     - --
     - --
     - --
     - 0
     - 862 rules, 0 markers, 1,182 s on ``-j 4``
     - ``release_1_7.rst``
   * - release-11
     - 85d7f37
     - make signoff, clean checkout, ``--release``, three products and
       two ECOs
     - +0.578 / +0.300 / +0.645
     - 0
     - +0.132 / +0.124 / +0.115
     - 0
     - 0
     - SIGNOFF PASS at the release bars for all five configurations (30
       checks for each product, 31 for each ECO), own checks, proofs,
       benches and locksteps pass, 45 min 57 s; release 1.5's and 1.6's
       views rebuilt byte for byte, the derivative's equal to b1024-3's;
       release 1.7
     - ``release_1_7.rst``
   * - ci-1.7-2
     - af3942a
     - ``.ci/run``, clean clone, empty HOME
     - --
     - --
     - --
     - --
     - --
     - passed in 10 min 45 s, with the b1024 derivative's steps on its
       renamed bank macros
     - ``release_1_7.rst``
