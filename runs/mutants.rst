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
