Runs
====

One line a run that decided something. Slack is setup at slow_1p08V_125C
with 5% OCV and the specification's uncertainty, with ideal clocks before
the clock tree. Area is cells and macros as placed. The record of each run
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
