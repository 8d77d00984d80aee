Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and needs 85% and 70% of them caught. Rows in ``runs.rst``: mutants-1 and
mutants-2.

mutants-1: the design as the mutation run reads it
---------------------------------------------------

The first run failed before any mutant was placed::

    error run: with no mutant on, run test=workload of aracari_lzc_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL, after: [90329.7 ns] ERROR
    tile workload[0] beat 3 of 1664: got ... data 00000000, expected ... data 00480400

Two causes. First, the draw put mutant gates on the clock pins of a clock
gate and of the maxima SRAM. In the cycle-based simulator such a gate delays
the clock by one evaluation step, so the SRAM model or the registers behind
the gate see their inputs after they change. The wrappers of the kit's clock
gate and SRAMs hold no logic of their own, so they are listed under
``[[mutants.keep]]`` with that reason. Second, with those kept the run still
failed. Replacing one unit at a time by its Yosys reading found the coder
and the maxima pass: Yosys read a part-select with a variable base in their
word buffers (``write_buffer[8*stage_group[4][1:0] +: 8] <= ...``) as clearing
the other fields, so every maxima word kept only its last lane::

    RTL:    MX 72016000 en w=1 a=ff d=0c0c0c0c
    Yosys:  MX 72016000 en w=1 a=ff d=0000000c

Both units now write each field under its own constant select, which means
the same in both readings, and every run passes on both.

mutants-2: survivors and better tests
-------------------------------------

==============  ======  =======  =========================================
draw            caught  needed   after
==============  ======  =======  =========================================
all (30)        24      26       25 after the bench changes below
control (20)    14      14       15
==============  ======  =======  =========================================

Two survivors got better tests. The workload run now fails a tile interval
above the specification's coding-side budget of 15,724 cycles: a half-rate
maxima pass (mutant 3) gave 16,376, under the 16,384 limit but over the
budget. The core reset run now writes ``BUDGET`` just before the reset and
checks that the tiles after it are cut at that budget, which catches a
control unit that no longer sends the budget again after a core reset
(mutant 90).

The others change nothing that the ports show, for these reasons, each
worked through the RTL:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no output differs
   * - 0
     - loader entry clock-gate enable stuck at 1
     - the entry registers load only on conditions that imply the original enable
   * - 8
     - sequencer clock-gate enable asserted more often
     - where the original gate is closed every register keeps its value, so the extra edges cost only power
   * - 11
     - budget request synchronizer output never reset
     - the crossing's reset holds over a clock edge, at which it takes the cleared first stage, and its loads are held in reset until then
   * - 26
     - pending budget of the packer
     - the branch is unreachable, since the sequencer starts a tile only after the last beat has left
   * - 29
     - coder issue while not busy
     - only idle reads of bank word 0 that nothing uses
   * - 96
     - lifting read-ahead disabled
     - slower only, and loading and lifting still stay hidden behind coding
   * - 99
     - tile done ignoring the port clear
     - the clear is high outside reset only on the edge after release, when no beat is valid
   * - 102
     - loader framing flag never reset
     - cleared at the first edge in reset, with its load held in reset
   * - 103
     - packer ready condition inverted
     - differs only after a cut or the last bits, when the coder is already finishing
   * - 106
     - core reset synchronizer first stage never reset
     - the core leaves reset one edge early, before RUN can be set, within what the synchronizer's timing allows

The all draw stays at 83%, below its bar, and is listed in
``signoff/pending``. The design and the draw were not changed to remove a
survivor.

mutants-3: the RTL after the second review
------------------------------------------

The RTL changes of ``second_review.rst`` gave a new draw. Run signoff-5
caught 27 of 30 over all modules (90%, 1 more proved equivalent) and 16 of
20 in control logic (80%), so the pending row for mutants was removed. The
survivors, each worked through the RTL:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no output differs
   * - 0 (all)
     - loader entry clock enable stuck at 1
     - The entry registers load only on an accepted beat or a port clear,
       so a clock that always runs changes only power.
   * - 4 (all)
     - ``scan_en`` stuck at 0 at the test enable of the budget hold gate
     - The test enable matters in scan shift only, and every bench run has
       ``scan_en`` at 0. The scan shift check runs on the netlist.
   * - 27 (all)
     - bit 14 of the packer's pending budget stuck at 0
     - The pending path, a tile start while the last tile is still
       leaving, cannot be reached: the sequencer frees the coding bank only
       after the tile's last beat is taken, and the next tile starts coding
       after its maxima pass. Coverage lists the same two lines as never
       run.
   * - 90 (control)
     - the budget resend may fire while the core is in reset
     - The core's request synchronizer is held in reset, so the core sees
       the request only after it leaves reset and then takes the same
       ``BUDGET``, as the resend would.
   * - 97 (control)
     - the lifting engine's second read candidate issues only with the
       first
     - Where the first issues, the second's issue changes nothing, since
       both candidates are refilled anyway. Where it does not, an S word no
       longer passes a waiting D word, which makes lifting slower but not
       different, and lifting stays hidden behind coding.
   * - 104 (control)
     - the loader's framing error register without reset
     - It loads on every ``clk`` edge, and ``clk`` runs through reset.
   * - 105 (control)
     - the packer's ready update taken on a full beat instead of the last
       beat
     - In every reachable state both branches give the same value, because
       after a full beat the buffer holds at most 48 bits.

mutants-4: tests for the survivors of mutants-3
-----------------------------------------------

Each of the seven survivors was written by hand as a patch in
``tests/mutants`` and applied to a copy of the RTL under
``build/tb-mutants``. ``make mutant-tests`` runs every listed check on the
design first and then on each patched copy, and fails unless each gives its
listed result. Run signoff-mutants (``--only bench,coverage,mutants``) drew
the same 50 mutants as mutants-3 and now catches 90 and 97.

=============  ===========================================  ============================  ======================
survivor       check                                        on the mutant                 on the design
=============  ===========================================  ============================  ======================
0 (all)        ``make gate-activity``                       fail: 2,001 edges while idle  pass
4 (all)        ``make gate-activity``                       fail: 0 of 11 edges passed    pass
                                                            with ``scan_en`` high
27 (all)       none, see below                              pass                          pass
90 (control)   bench ``core_reset``                         fail: tile not cut            pass
97 (control)   bench, first tile's latency, every run       fail: 7,250 cycles            pass: 6,760 cycles
104 (control)  ``make reset-order``, check f                fail at edge 3 of a reset     pass
105 (control)  none, see below                              pass                          pass
=============  ===========================================  ============================  ======================

Mutant 97 takes the read-ahead away, so an S word no longer passes a waiting
D word. Probed on the patched copy, lifting then takes 6,148 cycles from its
start pulse to its done pulse instead of 5,658, which coding still hides.
The bench now times the first tile of every run, which finds the lifting
engine and the coding side free, from the edge that takes its last pixel
beat to the first edge that sees ``bs_tvalid``. The limit of 6,799 cycles
is derived in the specification (section "Bank interleave and lifting
schedule"). All twelve runs measure 6,760 cycles (6,759 in ``sustained``,
whose beats arrive paced), and all twelve fail on the mutant::

    [85712.1 ns] ERROR first tile: 7250 cycles from the last pixel beat to the
    first bitstream beat, above 6799

Mutant 90 is read the wrong way round in mutants-3. The term
``!core_reset_q`` is stuck at 0, so the control unit never sends ``BUDGET``
again after a core reset. The core still takes the budget after a reset
whenever the request toggle stands at 1, because its synchronizer and its
seen copy restart at 0 and the level then reads as a new request. In the
``core_reset`` run the only ``BUDGET`` write left the toggle at 1 through
every reset. The run now writes ``BUDGET`` once more, with the same value,
ahead of the four boundary resets, so that the core must get its budget back
at both levels of the toggle. A boundary reset also stops at once when the
beat that should end a cut tile has no ``bs_tlast``, where it used to wait
three tile intervals::

    [643695.3 ns] ERROR boundary reset: beat 37 of tile mixed[1] has no
    bs_tlast, so the tile was not cut at 150 bytes

Mutants 0 and 4 change no output, so they get a white-box testbench of their
own, ``make gate-activity``, which takes about two seconds and is part of
``make test``. A probe bound to every ``lzc_clock_gate`` (57 instances)
counts the edges at the gate's input and output in three windows: 2,000
``clk`` cycles with RUN set before the first tile, 2,000 after a tile, both
with no traffic, and 24 ``clk`` cycles with ``scan_en`` high. While idle no
gate may pass an edge, and with ``scan_en`` high every gate must pass every
edge. The check cannot be a sign-off run, because it reaches inside the
design and because ``scan_en`` high shifts the scan chains of the netlist::

    ERROR gate_activity_tb.dut.u_loader.u_gate_entry: 2001 edges in 2001 clock
    cycles while idle before the first tile
    ERROR gate_activity_tb.dut.u_crossing.u_hold_gate: 0 of 11 clock edges
    passed with scan_en high

Mutant 104 leaves the loader's framing flag set in reset only when the
loader compares a tlast at the edge that its reset arrives. That happens
when a tile's last pixel beat is taken at edge 3 of a core reset: the ports
close at edge 4 and clear the beat's tlast, and at edge 5, the edge that
resets the loader, the cleared tlast does not match beat 1023. The design
clears the flag at once, and the mutant holds it for a cycle. The crossing's
framing register is in reset for that cycle too, so no output changes. The
reset-order testbench now has check f, which requires ``load_done`` and
``framing_error`` low while the loader is in reset, and three core resets
with a tile's last pixel beat held back for edge 2, 3 or 4::

    [2931427.953 ns] ERROR f: loader in reset with load_done 0 and
    framing_error 1

Mutants 27 and 105 were run through all twelve bench runs in the simulator,
the reset-order testbench and the gate-activity testbench, and pass all of
them. Mutant 27 stays unreachable for the reason given in mutants-3. Mutant
105 changes ``bits_ready`` in two cases only: after a cut, when the coder
is aborting and then idle, and at a full beat that meets the coder's last
transfer, after which the coder is finishing. An idle or finishing coder
does not read ``bits_ready``, and the next ``code_start`` sets it to 1 in
both. ``tests/mutants/checks.txt`` lists both as passing every check, so
that a test which comes to catch one of them shows up as a change.

==============  ===========  ===========  ======
draw            mutants-3    mutants-4    needed
==============  ===========  ===========  ======
all (30)        27 (90%)     27 (90%)     26
control (20)    16 (80%)     18 (90%)     14
==============  ===========  ===========  ======

From the signoff-mutants report::

    all      pass  90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control  pass  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are now 0, 4 and 27 in the all draw and 104 and 105 in control
logic. Every sign-off bench run still passes in Verilator (``make
bench-verilator`` and run signoff-bench, ``--only design,bench``), and the
twelve runs take 14.3 s together, the longest being ``sustained`` at 2.7 s.
The gate-level runs of sign-off (gatesim) were not run with the new bench.
The limit at 2 lanes, 9,817 cycles, was not run either, because the bench is
built with 4.

mutants-5: the draw on the root clock gate
------------------------------------------

Commit db56206 stops the core clock at a root gate while the core is idle,
and gates the AHB response, the budget request and the crossing's event
registers. Run signoff-ci (``--only lock,design,bench,coverage,mutants``) on
that commit drew a new set of 50 mutants::

    all      pass  90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control  pass  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are 0, 4 and 28 in the all draw and 94 and 105 in control
logic. Mutants 0, 4 and 105 are the changes of mutants-3 under the same
numbers. Mutant 28 is the change that mutants-3 drew as 27, the same line
and bit, so ``28.patch`` is the same patch as ``27.patch``.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - check that fails
   * - 0 (all)
     - loader entry clock enable stuck at 1
     - ``make unit-clocks``, new
   * - 4 (all)
     - ``scan_en`` stuck at 0 at the test enable of the budget hold gate
     - ``make gate-activity``, as before
   * - 28 (all)
     - bit 14 of the budget stuck at 0 where the packer keeps a pending
       budget
     - none, the branch cannot be reached
   * - 94 (control)
     - enable of the AHB response gate stuck at 1
     - ``make gate-activity``
   * - 105 (control)
     - the packer's ready update taken on a full beat instead of the last
       beat
     - none, as in mutants-4

Mutant 0 no longer fails ``make gate-activity``. Its idle windows now find
the core clock stopped at the root gate, so the loader's entry gate has no
edge to pass whatever its enable. The mutant still clocks the entry
registers on every core clock edge while the other units work, which the
specification's power section rules out: a unit with no tile stops all of
its clocks. ``make unit-clocks`` checks that rule with the probes of the
gate activity testbench, bound to all 60 clock gates. It sends one workload
tile and counts edges in three windows, each opened 64 cycles after the
port event that starts it:

==========================  ============================  ======  ==============================
window                      from, to                      cycles  units that must pass no edge
==========================  ============================  ======  ==============================
the tile loads              first pixel beat, beat 1,008  2,459   lifting, maxima pass, coder,
                                                                  packer, bank 1
the tile is lifted          last pixel beat, 4,800 later  4,801   loader, maxima pass, coder,
                                                                  packer, bank 1
the tile is coded           first bitstream beat, last    14,267  loader, lifting, maxima pass,
                                                                  bank 1
==========================  ============================  ======  ==============================

Lifting takes 5,659 cycles whatever the data, so the second window ends
inside it. In every window the root gate must pass every ``clk`` edge, each
silent gate must see edges at its input, and the gates of the working units
must pass some, so that a window in the wrong place fails instead of passing
with nothing to count. The run takes about 2 s. On mutant 0::

    [65756.804 ns] ERROR unit_clocks_tb.dut.u_loader.u_gate_entry: 4801 edges
    in 4801 clock cycles while the tile is lifted
    [206858.100 ns] ERROR unit_clocks_tb.dut.u_loader.u_gate_entry: 14267 edges
    in 14267 clock cycles while the tile is coded

The enable of every other unit's main gate, forced to 1 one at a time in a
copy of the RTL (loader core, lifting control, maxima pass, coder, packer
port and bank request gates), fails the windows in which that unit has no
tile in the same way.

Mutant 94 fails the idle windows of ``make gate-activity``, since the
response gate then passes every ``hclk`` edge::

    [18702.748 ns] ERROR gate_activity_tb.dut.u_control.u_response_gate: 870
    edges in 870 clock cycles while idle before the first tile

Mutant 28 cannot change an output. The packer keeps a pending budget only
when a tile starts while the last one is still leaving (``tile_start &&
active && ended``), and that never happens: the sequencer releases the
coding bank only after the tile's last beat has been taken, which is after
the packer has cleared ``active``, and the next tile starts coding only after
its maxima pass. A probe bound to the packer for this record (not kept)
counted 51 tile starts over the twelve sign-off runs, none of them with
``active`` high, and at least 1,080 cycles from ``active`` falling to the
next start, with the committed vectors and with those of ``bench-budget``
below. The coverage of signoff-ci lists ``lzc_packer.sv`` line 162 (elsif)
and the pending operands of lines 170 and 171 as never taken.

The twelve runs never write a budget with bit 14 set, so a budget that lost
that bit on the path that is reached would pass them too. ``make
bench-budget`` writes the vectors again under the build folder with every
case at ``BUDGET`` 16,484 (``scripts/make_cases.py --budget``) and runs the
workload run on them. Every workload tile is below 6,700 bytes and is sent
whole. Bit 14 of the budget forced to 0 where a starting tile takes it
(``lzc_packer.sv`` line 171, in a copy of the RTL) passes all twelve runs and
fails this one, because every tile is then cut at 100 bytes::

    [99477.9 ns] ERROR tile workload[0] beat 24 of 1664: got last 1 keep 1111
    data d836601b, expected last 0 keep 1111 data d836601b

On mutant 28 all twelve runs also pass with these vectors, as does the
probe count above. The default output of the generator is unchanged, and
``make cases`` leaves ``tests/cases`` as committed.

``tests/mutants/checks.txt`` now lists 0 under ``unit-clocks`` and 94 under
``gate-activity``, and 28 beside 27 and 105 as passing every check, which
now includes ``bench-budget`` and ``unit-clocks``. The patches of 4 and 90
applied only at an offset after db56206, and patch then left a backup file
in the copy, on which ``make mutant-tests`` stopped. Both were written again
at their new lines, and the script now refuses a patch that applies only at
an offset or with fuzz.

=============  ==========================  ==============================  ======================
survivor       check                       on the mutant                   on the design
=============  ==========================  ==============================  ======================
0 (all)        ``make unit-clocks``        fail: 4,801 and 14,267 edges    pass
4 (all)        ``make gate-activity``      fail: 0 of 11 edges passed      pass
                                           with ``scan_en`` high
28 (all)       none, see above             pass                            pass
94 (control)   ``make gate-activity``      fail: 870 edges while idle      pass
105 (control)  none, see mutants-4         pass                            pass
=============  ==========================  ==============================  ======================

``make mutant-tests`` passes with nine patches and 16 checks in about two
minutes. The sign-off figures stay at 27 of 30 and 18 of 20, because the
draw runs only the bench, and 0, 4 and 94 are caught by testbenches that
reach inside the design. Sign-off was not run again for this record.

mutants-6: release 1.4
----------------------

Release 1.4 changes the lifting engine (one-hot entry selects), the
sequencer (a copy of each bank turn for each bank), the crossing (a
10-cycle framing hold-off) and the root gate's test enable. Sign-off's full
run on its first layout (run grade-1) drew a new set of 50 mutants::

    all      pass  90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control  pass  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are 0, 4 and 29 in the all draw and 94 and 106 in control
logic. Sign-off's notes name each:

=============  =========================================================  ============================
survivor       change, as sign-off gives it                               same as
=============  =========================================================  ============================
0 (all)        ``ready_q | port_clear`` stuck at 1 in the loader's        mutant 0 of mutants-5
               entry clock (``rtl/lzc_loader.sv`` line 92)
4 (all)        ``scan_en`` stuck at 0 at the test enable of               mutant 4 of mutants-5
               ``u_crossing.u_hold_gate`` (line 139)
29 (all)       ``u_crossing.budget[14]`` stuck at 0 where the packer      mutant 28 of mutants-5, the
               keeps a pending budget (``rtl/lzc_packer.sv`` line 162)    same line and bit
94 (control)   the AHB response gate's enable stuck at 1                  mutant 94 of mutants-5
               (``rtl/lzc_control.sv`` line 106)
106 (control)  ``budget_last || end_last`` inverted in the packer's       mutant 105 of mutants-5
               ready update (line 150)
=============  =========================================================  ============================

The five are the survivors of mutants-5, two of them one number higher in
this draw. ``tests/mutants/28.patch`` and ``105.patch`` are exactly the
changes of 29 and 106, so ``make mutant-tests`` covers all five with the
checks listed there: 0, 4 and 94 fail ``make unit-clocks`` or ``make
gate-activity``, and 29 and 106 stay without a failing check for the reasons
given in mutants-5 (the pending budget's branch cannot be reached with bit
14 apart from the rest, and the ready update differs only after a cut). No
new mutant survived the new lines. Mutant 97's patch moved two lines down
with the lifting engine's new registers and was written again at its new
line, since the script refuses a patch that applies at an offset.

mutants-7: the final RTL of release 1.4
---------------------------------------

The crossing's toggle hold now samples the core reset without its scan
bypass (``sync_reset_n`` of the reset sequencer), and ``bs_tvalid`` joined
the root enable. Sign-off's run on that RTL (run grade-4) drew again::

    all      pass  86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control  pass  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are 0, 4, 9, 29 in the all draw and 94 and 106 in control
logic. 0, 4, 29, 94 and 106 are those of mutants-6, under the same numbers,
and their patches and checks stand. Mutant 9 is new:

=============  ========================================================  =====================
survivor       change, as sign-off gives it                              check that fails
=============  ========================================================  =====================
9 (all)        ``u_core_reset_sync.held[3]`` stuck at 1 in ``!held[3]``   ``make toggle-hold``
               (``rtl/lzc_reset_sync.sv`` line 40), so ``sync_reset_n``
               is 0 and the toggle hold clears the event toggles
               whenever the fabric is in reset
=============  ========================================================  =====================

The mutant changes nothing at the block's ports. A fabric reset resets the
fabric's event registers at once, and the toggles clear only about three
``clk`` edges later, so any event that the clear could lose is lost with
the RTL too. After the release, the hold lets go by ``hclk`` edge 4 and the
fabric's seen copy follows the toggles until edge 7, so the clear raises no
event either. A sweep of a tile and a framing error in one-cycle steps
from 12 cycles before a fabric reset to 40 after it, at five ``hclk``
phases and two reset lengths, gave the same events at the ports with the
RTL and the mutant, and the mutant passes every bench run of sign-off.

The specification's rule is that the toggles clear only while both sides
are in reset, and the new bench ``tests/crossing/toggle_hold_tb.sv`` checks
it on the reset sequencer and the crossing together: both toggles against a
model between every two ``clk`` edges, through fabric resets alone, core
resets alone and both together, with no event from any reset and one event
for each later tile and framing error. On the RTL it passes (11 cases, 0
errors, 0.9 s). On the mutant it fails::

    [1735.5 ns] ERROR fabric reset alone, 1 hclk cycle at 2.5 ns: tile_toggle 0, expected 1

``tests/mutants/9.patch`` makes the change, and ``checks.txt`` lists it
under ``toggle-hold``. ``make mutant-tests`` passes with 10 patches and 17
checks in 1 min 55 s. The sign-off figure stays at 26 of 30, because the
draw runs only the locked bench.

mutants-8: the b1024 derivative
-------------------------------

Sign-off's mutation check on the b1024 derivative's configuration drew 30
mutants over all modules and 20 in control logic, from the derivative's own
RTL in ``b1024/rtl`` and the unchanged modules of ``rtl``::

    all      pass  90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control  pass  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The survivors are 0, 5 and 11 in the all draw and 94, 95, 104 and 108 in
control logic, in the draw of run b1024-2 and again, the same mutants, in
that of b1024-3, after the bank macro instances were renamed. Each is kept as a patch in ``tests/b1024/mutants`` against
``rtl`` or ``b1024/rtl``, and ``tests/b1024/mutants/checks.txt`` names the
check that must fail on it. You run them with::

    make mutant-tests-b1024

which copies ``rtl`` and ``b1024/rtl`` for each mutant, points the
derivative's bench list and design description at the copy, and runs every
listed check with ``VARIANT=b1024``, first on the derivative and then on
each patched copy. The run takes 43 s, and the standard product's ``make
mutant-tests`` is unchanged (the same command and rows under ``make -n``,
and a pass with 10 patches and 17 checks in 1 min 22 s).

=============  ==========================================  ============================  ==============================  ==========
survivor       change                                      check                         on the mutant                   derivative
=============  ==========================================  ============================  ==============================  ==========
0 (all)        loader entry clock enable stuck at 1        ``make unit-clocks-b1024``    fail: 4,801 and 14,267 edges    pass
5 (all)        ``scan_en`` stuck at 0 at the test enable   ``make gate-activity``        fail: 0 of 11 edges passed      pass
               of the budget hold gate                                                   with ``scan_en`` high
11 (all)       ``sync_reset_n`` of the reset sequencer     ``make toggle-hold``          fail: fabric reset alone        pass
               stuck at 0                                                                clears the toggles
94 (control)   the lifting engine's write look-ahead       bench run ``workload`` in     fail: the lifting port's        pass
               without the first S word                    the simulator                 assertion, 747 times
95 (control)   AHB response gate enable stuck at 1         ``make gate-activity``        fail: 870 edges while idle      pass
104 (control)  the lifting port's read mirror ``d1``       ``make store-b1024``, new     fail: engine paused for good    pass
               without reset                                                             after a short reset
108 (control)  the write queue's hazard check loses its    none, see below               pass                            pass
               term for entry 1 alone
=============  ==========================================  ============================  ==============================  ==========

Mutants 0, 5, 11 and 95 are the standard product's 0, 4, 9 and 94 on the
derivative's lines. ``make gate-activity`` binds its probe to every clock
gate (65 in the derivative) and ``make toggle-hold`` runs the crossing of
``rtl`` at the derivative's period, so both run on the derivative
unchanged. ``make unit-clocks`` does not, because it names ``u_bank1``,
which the derivative replaces by the store::

    [23156.100 ns] ERROR no clock gate found in u_bank1

``tests/b1024/unit_clocks_tb.sv`` is a copy of that bench in which a unit
is an instance path below the top. It holds the store's lifting port
(``u_store.u_lift_port``) silent while the tile loads and while it is
coded, and the store's read data gates silent while it loads. On the
derivative the first bitstream beat comes 6,761 cycles after the last
pixel beat, as the specification gives, and on mutant 0::

    [65756.804 ns] ERROR unit_clocks_b1024_tb.dut.u_loader.u_gate_entry: 4801
    edges in 4801 clock cycles while the tile is lifted

Mutant 94 stops the lifting engine from noting, a cycle ahead, a write of
the S word that a D word completes, so the engine may issue a read on the
macro of that write. Release 1.6's bank does not serve a read on the macro
of the same cycle's write, and the look-ahead keeps the engine from issuing
one. In the derivative the store grants the write first and the read a
cycle later, so no data changes: all twelve bench runs pass, the workload's
tile interval stays 15,428 cycles and the sustained run's 33,646, and the
first tile comes 4 cycles sooner (6,757 cycles in the workload run). The
lifting port's assertion that the engine never presents a read and a write
on one macro fails in every run, 747 times in the workload run, and the
simulator then ends the run with an error::

    ERROR: .../b1024/rtl/lzc_lift_port.sv:240: lift port: engine read and write
    on macro 1 in one cycle

``make bench-run`` judges that exit, so the workload run is the check. The
mutant test script takes such a run as failed when the listed failure is
the text of the assertion (``--assertions``), since the bench itself prints
BENCH PASS. Sign-off's draw reads the RTL without assertions, so mutant 94
stays a survivor in sign-off's figures.

Mutant 104 leaves ``d1``, which follows the engine's read one cycle behind,
out of the lifting port's reset. In the functional mode the core reset
covers several ``clk`` edges with the core clock running, and ``d1`` takes
the engine's cleared read enable at the first of them. In scan mode a core
reset pulse that covers no ``clk`` edge, which the specification describes
(section "Clocks, resets and crossings"), resets ``d2`` and ``d3`` but
leaves ``d1`` set when the engine had a read in flight. ``d3`` then waits
for read data that no read will bring, and the engine stays paused until
the next reset that covers an edge. A probe on the whole derivative (not kept) sent two tiles, then
pulsed the core reset for 0.4 of a cycle in scan mode 1,000 cycles into
the next lifting, with a read in flight. The derivative went on and sent 7
tiles in the next 120,000 cycles, and the mutant sent none, with
``lift_advance`` still low after scan mode ended.

``make lockstep-b1024`` passes the mutant on all six seeds, although seed
33 reaches the fault. A copy of its bench with a monitor added (not kept)
found 17 of the mutant's 1,573 short pulses at a lifting read in flight,
and the engine paused for 12,201, 12,686 and 9,886 cycles, each time until
the next core reset. The lockstep judges only the tiles that no reset cuts,
and its stall limit is 200,000 cycles, so these hangs pass. On the
derivative the same seed puts 20 pulses at a read in flight, and the
engine's longest pause is 5 cycles.

``make store-b1024`` is a new bench of the store alone
(``tests/b1024/store_tb.sv``), which also covers 108 below. It runs six
rounds: the loader fills the engine's bank, a lifting engine of the bench
works on it for 6,000 of its cycles while the coding side reads and the
loader writes the other bank, and the coding side reads the engine's bank
back. A model of both banks checks every read. The engine reads words that
it has just written, at random, so that reads meet their word in the write
queue, and in round 3 the core reset falls for 0.4 of a cycle between two
edges while a lifting read is in flight. On the derivative, in 2 s::

    store: 34235 coding reads, 13083 lifting reads, 19136 lifting writes
    (9620 queued), 15012 loader writes (101 cycles urgent)
    store: 1609 reads held by a queued write of their word (927 with the
    queue holding that write alone, 682 behind another), FIFO at most 3,
    longest pause 10 cycles
    store: 6 rounds, 5120 words read back, 1 short reset, 0 errors

On mutant 104 it fails 66 cycles after the short reset::

    [314164.740 ns] ERROR lifting engine paused for 64 cycles in a row

Mutant 108 cannot change what the store does. The term that it removes,
``queue_count[0] & queue_head``, marks entry 1 as waiting when the queue
holds one write. That write is then the queue's head, and the store
presents it as the lifting write on its own macro, where rank 2 goes ahead
of rank 3 and both lose to the same coding read or urgent loader write. A
read of the same word is on the same macro, so it is never granted before
the write, with or without the term. Only with two writes queued can a
read be granted while a write of its word waits, when that write is behind
a head on the other macro, and there the check uses ``queue_count[1]``,
which the mutant keeps. ``make store-b1024`` checks on the grants
themselves that no read of a waiting write's word is granted. A copy of it
with a counter added (not kept) found 464 cycles in which a read waited for
a write alone in entry 1: the hazard term was high in all of them on the
derivative and in none on the mutant, and no read was granted in either.
The bench passes on the mutant, as do the twelve bench runs, reset-order,
gate-activity, unit-clocks-b1024, toggle-hold and all six seeds of
``make lockstep-b1024``. With the hazard check removed altogether, in a
copy made for this record and not from the draw, it fails::

    [31422.996 ns] ERROR lifting read of word 934 granted while a queued write
    of that word waits
    [31449.084 ns] ERROR lifting read of bank 0 word 934: got 53c67a7a0da7f3fe,
    expected 53c67a7a0da7738e

In the block the hazard check never acts, because the engine reads a word
at the earliest 17 of its cycles after writing it (the specification,
section "The b1024 derivative").

These weaknesses remain:

* ``make bench`` judges each run by its last line only, so it passes
  mutant 94 with 747 assertion failures in the workload run. ``make
  bench-run`` and ``make mutant-tests-b1024`` judge the exit too.
* Sign-off's draw cannot catch 94 (assertions are left out), nor 0, 5, 11,
  95 and 104, whose checks reach inside the design or run a unit alone, so
  its figures stay at 27 of 30 and 16 of 20.
* ``make lockstep-b1024`` bounds neither a tile's latency nor the lifting
  engine's pause, so a hang that a later core reset ends passes it.
* ``make mutant-tests-b1024`` is not part of ``make test``.

The new benches were run in the simulator alone, not in Verilator, and
sign-off was not run again for this record.
