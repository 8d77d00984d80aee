# Aracari-LZC

Aracari-LZC is the listless zerotree wavelet image compressor of a spacecraft
camera SoC, built as one flat hard macro, `aracari_lzc`, in IHP SG13G2. It
takes 64 x 64 tiles of 12-bit pixels on a 48-bit AXI4-Stream port, applies
three levels of reversible 5/3 lifting in place, codes the coefficients bit
plane by bit plane without lists, and sends each tile on a 32-bit AXI4-Stream
port, truncated at a programmed byte budget. An AHB-Lite slave on the 50 MHz
fabric clock holds the budget, start, status and interrupt. The core clock
runs at 115 MHz, and a root clock gate stops it while the core is idle. The
block has six SRAM macros and, at four lanes, 13,551 synthesized standard
cells, with 252 spare cells for metal-only changes. Release 1.2 is signed
off; the hand-off views are built by `make`.

![Routed layout](runs/route.png)

The routed layout: the six SRAMs in one column on the east edge, the logic
strip to their west, the signal pins on the west edge, clocks, resets and
scan on the south edge.

## Targets and results

Figures are from release 1.2 (commit e183a11) and its release run,
release-4, which is `make signoff` from a clean checkout: the sign-off
command at the release bars, then the project's own checks
(`runs/release_1_2.rst`). Sign-off extracts its own parasitics, with maximum
RC at the slow corner and minimum RC at the fast one, and 5% OCV. Power
figures come from `make power` at the typical corner with the bench's
activity. The run record also gives the margin of every judged class.

| Target | Limit | Result |
|---|---|---|
| Core clock 115 MHz, setup, slow_1p08V_125C | slack >= 0 (at least +1.10 ns for release 1.2) | +1.675 ns |
| Setup, fast_1p32V_m40C | slack >= 0 | +3.432 ns |
| Hold, fast_1p32V_m40C (50 ps uncertainty), func and shift | slack >= 0 (at least +0.100 ns for release 1.2) | +0.118 ns |
| Hold, slow_1p08V_125C | slack >= 0 | +0.326 ns |
| Scan shift mode, 25 MHz, worst setup | slack >= 0 | +7.639 ns |
| Fabric clock 50 MHz, crossings bounded | at most 8.695 ns | all bounded, none missed |
| I/O budgets (3.5, 3.9 and 10 ns), port register skew | at most 0.5 ns | met, skew 0.080 ns |
| Throughput, 4 lanes | at most 16,384 cycles a tile | 15,428 cycles (bench `workload`) |
| Imager rate, 14 Mpixel/s offered evenly | no stall of the hub | 1 beat queued at most, 33,646 cycles a tile (bench `sustained`) |
| Lanes | 2 to 4 | 4 |
| Cells | planned 31,000, corrected to the synthesized count | 13,551 synthesized |
| Outline | 3:2, long edge west, 54%, at most 2,160,000 um2 | 1,200 x 1,800 um, 53.7% at placement |
| Flops behind clock gates | at least 90% | 98.5% (3,555 of 3,608) |
| Idle power, standard cells | at most 15% of full load (at most 1.00 mW for release 1.2) | 3.3% (0.43 of 13.00 mW) |
| Half-load power, standard cells | at most 60% of full load (at most 56% for release 1.2) | 54.4% (7.07 of 13.00 mW) |
| Full-load power, standard cells | at most 13.77 mW for release 1.2 | 13.00 mW |
| Static IR drop | 3% a rail | 0.082% VDD, 0.109% VSS (pins as ideal supplies) |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | as limited |
| DRC, LVS, antennas, router rules | clean | 0, clean, 0, 0 |
| Equivalence, netlist to RTL | proved | proved |
| Coverage | 90% of lines and branches | 99.6% and 98.2% |
| Mutants caught, own bench alone | 85% of 30, 70% of 20 in control | 90%, 90% |
| Spare cells | 1 to 2% of the logic cells, for metal-only changes | 252 in 21 clusters (1.86%), 84 tie cells |
| Scan chains | 8, no clock mixed | 8 (7 on clk, 1 on hclk), all shift |

## Status

Release 1.2 is commit e183a11. Its release run, release-4, rebuilt the
layout and every hand-off view from a clean checkout in 27 min 19 s and
ended with SIGNOFF PASS at the release bars: 30 checks passed, nothing was
open, and frozen, rebuilt, levels and faults had nothing to judge. Its
figures lie within 2% of the record in `runs/signoff.csv`, which was
renewed for this release. The project's own checks passed on the same final
netlist: the floorplan and scan targets, the gating share, the spare cells,
the four-state reset check, the scan shift through all eight chains, the
reset-order testbench and the power ratios with the release bars.
`signoff/pending` is empty. Releases are named by their commits: release
1.2 is e183a11, release 1.1 a3dfa5a and release 1.0 f166edd.

Release 1.2 lowers the idle power:

- A root gate beside the `clk` pin stops the core's whole clock tree while
  the core is idle, and wakes it with no lost cycle on the first pixel beat.
  The AHB-Lite response registers, the crossing's event registers and the
  budget request moved behind gates too. Idle standard-cell power fell from
  2.00 to 0.43 mW. The specification's power section gives the argument,
  the registers that stay on free clocks and the power of each group before
  and after.
- The clock tree builder is given both families of cells and a buffer
  distance that it keeps. Release 1.1's change from buffers to inverters
  came from the placement that the spare cells changed, not from a setting.
  Setup at the slow corner rose from 1.179 to 1.675 ns.
- The routed hold stage extracts the wires as sign-off does, with the kit
  LEF's resistance and each corner's capacitance, so that it pads the scan
  paths between gated branches that it used to read 25 ps high.
- The testbench is unchanged. Two benches outside it hold each unit's
  gates stopped while the unit has no tile (`make unit-clocks`) and run the
  workload with a budget of bit 14 (`make bench-budget`).

Release 1.1 is commit a3dfa5a and release 1.0 commit f166edd;
`runs/release_1_1.rst` and `runs/release_1_0.rst` keep their records.
The hand-off views are built by `make` into `build/flow/handoff/`: GDS,
abstract LEF, Liberty for the slow and fast corners, netlist, SPEF,
stand-alone SDC for the `func` and `shift` modes at each corner, and the
power report. `doc/integration.rst` describes them, and the run record gives
the SHA-256 of each.

The RTL was frozen at 52f9f76. Four changes followed, each for a case of the
second review in the design review, and the clock gating of release 1.2,
reviewed as the design review's last section says. The outline stayed as it
was.

Left open or unchecked, as plain statements:

- Static IR drop is computed with the block's TopMetal1 pins as ideal
  supplies, because the chip's TopMetal2 strap pitch is not known here, so
  the figure is far below what the chip will see.
- The Liberty models leave out the through- and to-exceptions of the
  constraints and the shift mode. In this block that touches no port arc,
  but `rst_n` appears with a plain setup check.
- The power figures rest on one workload of four noise tiles and on activity
  without cell delays, so glitch power is left out. The SRAM views are read
  without their read-data arcs, so that the read-data nets take the
  simulated activity, and those nets start with zero slew.
- Hold at the fast corner has 18 ps above the release floor of 0.1 ns, on
  a scan shift path between two lifting registers behind different gates,
  which sign-off reads 12 ps below the flow. The gap lies in the clock
  stages after the common trunk, and its cause in the two extractions was
  not traced.
- Sign-off's DRC ran without the deck's extra rules, and does not check
  metal density.
- No ECO has used the spare cells yet.
- Five mutants survive sign-off's bench. Three of them (0, 4, 94) are
  caught by the project's own benches, and two (28, 105) change no
  reachable behaviour; `runs/mutants.rst` gives the reasons.
- A k-induction of the review proved the root gate invisible in the
  functional mode, and a SymbiYosys proof covers the response gate, but
  neither proof is in the repository or the release run; the design
  review's last section gives their assumptions.
- In scan mode a core reset pulse shorter than a `clk` cycle, while a beat
  waits at the bitstream port, leaves that beat on the port after the hub
  takes it, because the root gate stops. The functional mode is not
  affected. Adding `bs_tvalid` to the root enable mends it, but that layout
  read setup at 0.973 ns (run release-5), under the release floor, so it is
  not in release 1.2. `make lockstep` lists the case (seed 21) as a miss;
  the design review's last section gives the details.

## Building

You need the tools of `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with
pytest, and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs: model and script tests, sign-off's source checks (lock, design, bench, coverage, mutants), synthesis and placement, equivalence, sign-off's early checks, the floorplan, gating, spare-cell, reset, scan, reset-order, clock-gate, unit-clock, budget and lockstep checks, and each surviving mutant against its check |
| `make` | The layout to GDS, with the hold repair on the routed layout, and the hand-off views in `build/flow/handoff/`: GDS, abstract LEF, Liberty for the slow and fast corners, netlist, SPEF, stand-alone SDC for each mode and corner (read back in the timer), and the power report |
| `make signoff` | The above, the sign-off command at the release bars on the finished layout, the project's own checks and the power ratios, then the margin table in `build/signoff/margins.rst` |
| `make signoff-record` | The sign-off command without the release bars, renewing `runs/signoff.csv` |
| `make unit-sizes` | Registers, cells and area of each unit at `LANES` = 4 |
| `make bench` | The bench runs in the simulator |
| `make spares` | The spare cells of a netlist against their plan |
| `make gate-activity` | Every clock gate of the RTL stopped at idle and open with `scan_en` high |
| `make unit-clocks` | Each unit's clock gates stopped while that unit has no tile and the others work |
| `make bench-budget` | The workload run with a budget that has bit 14 set |
| `make lockstep` | The RTL and release 1.1's RTL side by side on the same random traffic, every output compared in every cycle; seed 21 is a listed miss |
| `make power` | Standard-cell power of the three bench windows by clock domain and group, judged against the ratios and the release bars |
| `make mutant-tests` | Each survivor of the mutation draw, patched into a copy of the RTL, against its check |
| `make cases` | Regenerates the bench vectors in `tests/cases/` from the model |

`.ci/run` installs what CI needs and calls `make test`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (with floorplan, clocking and RTL freeze), interface, integration notes, design review table |
| `model/` | reference model and decoder |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, reset, reset-order, clock-gate, scan shift and power benches |
| `tests/` | model and script tests, bench vectors (`tests/cases/`), the unit clock and lockstep benches (`tests/gating/`), survivor patches (`tests/mutants/`) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, scan, placement, spare cells, clock tree, routing, routed hold repair, finish and hand-off scripts, settings, pin order |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | floorplan, gating, spare-cell, hand-off and power checks, margin table |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, records and sign-off figures |
