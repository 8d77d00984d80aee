# Aracari-LZC

Aracari-LZC is the listless zerotree wavelet image compressor of a spacecraft
camera SoC, built as one flat hard macro, `aracari_lzc`, in IHP SG13G2. It
takes 64 x 64 tiles of 12-bit pixels on a 48-bit AXI4-Stream port, applies
three levels of reversible 5/3 lifting in place, codes the coefficients bit
plane by bit plane without lists, and sends each tile on a 32-bit AXI4-Stream
port, truncated at a programmed byte budget. An AHB-Lite slave on the 50 MHz
fabric clock holds the budget, start, status and interrupt. The core clock
runs at 115 MHz. The block has six SRAM macros and, at four lanes, 13,509
synthesized standard cells, with 252 spare cells for metal-only changes.
Release 1.1 is signed off; the hand-off views are built by `make`.

![Routed layout](runs/route.png)

The routed layout: the six SRAMs in one column on the east edge, the logic
strip to their west, the signal pins on the west edge, clocks, resets and
scan on the south edge.

## Targets and results

Figures are from release 1.1 (commit a3dfa5a) and its release run,
release-3, which is `make signoff` from a clean checkout: the sign-off
command at the release bars, then the project's own checks
(`runs/release_1_1.rst`). Sign-off extracts its own parasitics, with maximum
RC at the slow corner and minimum RC at the fast one, and 5% OCV. The run
record also gives the margin of every judged class.

| Target | Limit | Result |
|---|---|---|
| Core clock 115 MHz, setup, slow_1p08V_125C | slack >= 0 (at least +1.10 ns for release 1.1) | +1.179 ns |
| Setup, fast_1p32V_m40C | slack >= 0 | +3.353 ns |
| Hold, fast_1p32V_m40C (50 ps uncertainty), func and shift | slack >= 0 (at least +0.100 ns for release 1.1) | +0.114 ns |
| Hold, slow_1p08V_125C | slack >= 0 | +0.326 ns |
| Scan shift mode, 25 MHz, worst setup | slack >= 0 | +7.726 ns |
| Fabric clock 50 MHz, crossings bounded | at most 8.695 ns | all bounded, none missed |
| I/O budgets (3.5, 3.9 and 10 ns), port register skew | at most 0.5 ns | met, skew 0.147 ns |
| Throughput, 4 lanes | at most 16,384 cycles a tile | 15,428 cycles (bench `workload`) |
| Imager rate, 14 Mpixel/s offered evenly | no stall of the hub | 1 beat queued at most, 33,646 cycles a tile (bench `sustained`) |
| Lanes | 2 to 4 | 4 |
| Cells | planned 31,000, corrected to the synthesized count | 13,509 synthesized |
| Outline | 3:2, long edge west, 54%, at most 2,160,000 um2 | 1,200 x 1,800 um, 53.7% at placement |
| Flops behind clock gates | at least 90% | 97.1% |
| Idle power, standard cells | at most 15% of full load | 14.5% (2.00 of 13.77 mW) |
| Half-load power, standard cells | at most 60% of full load | 58.3% (8.02 of 13.77 mW) |
| Static IR drop | 3% a rail | 0.099% VDD, 0.106% VSS (pins as ideal supplies) |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | as limited |
| DRC, LVS, antennas, router rules | clean | 0, clean, 0, 0 |
| Equivalence, netlist to RTL | proved | proved |
| Coverage | 90% of lines and branches | 99.6% and 98.1% |
| Mutants caught, own bench alone | 85% of 30, 70% of 20 in control | 90%, 90% |
| Spare cells | 1 to 2% of the logic cells, for metal-only changes | 252 in 21 clusters (1.87%), 84 tie cells |
| Scan chains | 8, no clock mixed | 8 (7 on clk, 1 on hclk), all shift |

## Status

Release 1.1 is commit a3dfa5a (tag v1.1). Its release run, release-3,
rebuilt the layout and every hand-off view from a clean checkout in
25 min 2 s and ended with SIGNOFF PASS at the release bars: 30 checks
passed, nothing was open, and frozen, rebuilt, levels and faults had
nothing to judge. Its figures lie within 2% of the record in
`runs/signoff.csv`, which was renewed for this release. The project's own
checks passed on the same final netlist: the floorplan and scan targets,
the gating share, the spare cells, the four-state reset check, the scan
shift through all eight chains, the reset-order testbench and the power
ratios. `signoff/pending` is empty.

Release 1.1 changes the layout, not the RTL:

- 252 spare cells in 21 clusters, inputs on tie cells and outputs open,
  placed after global placement over the logic strip, in the macro
  column's gaps and beside the control unit, packer, sequencer and coder.
  The specification's floorplan section gives the plan and the integration
  notes the count of each kind.
- A hold repair on the routed layout, with extracted wires, as a stage of
  its own (`flow/hold.tcl`). Hold at the fast corner went from 0.049 to
  0.114 ns.
- A Metal1 keep-out around each macro, because the router ran a wire too
  close to the maxima macro's wide Metal1 edge, which only the kit's DRC
  deck saw.
- The hand-off constraints come one file a mode and corner, each with the
  register that sign-off chooses for the mean clock arrival at that corner.
- Better tests for the mutants that survived release 1.0: sign-off now
  catches 18 of 20 in control logic, and the project's white-box benches
  catch three more (`runs/mutants.rst`).

Release 1.0 was commit f166edd; `runs/release_1_0.rst` keeps its record.
The hand-off views are built by `make` into `build/flow/handoff/`: GDS,
abstract LEF, Liberty for the slow and fast corners, netlist, SPEF,
stand-alone SDC for the `func` and `shift` modes at each corner, and the
power report. `doc/integration.rst` describes them, and the run record gives
the SHA-256 of each.

The RTL was frozen at 52f9f76. Four changes followed, each for a case of the
second review in the design review, and the outline stayed as it was:
lifting columns before rows as JPEG 2000 does, a core reset sequenced on
`clk` edges, a crossing in which no reset clears the other domain's
registers, and banks that load while the other bank is lifted.

Left open or unchecked, as plain statements:

- Static IR drop is computed with the block's TopMetal1 pins as ideal
  supplies, because the chip's TopMetal2 strap pitch is not known here, so
  the figure is far below what the chip will see.
- The Liberty models leave out the through- and to-exceptions of the
  constraints and the shift mode. In this block that touches no port arc,
  but `rst_n` appears with a plain setup check.
- The power ratios rest on one workload of four noise tiles and on activity
  without cell delays, so glitch power is left out. The SRAM views are read
  without their read-data arcs, so that the read-data nets take the
  simulated activity, and those nets start with zero slew.
- The idle ratio has 0.5 points of margin. The clock trunks ahead of the 57
  clock gates and the flops that no gate serves run at full rate at idle.
- Hold at the fast corner has 14 ps above the release target of 0.1 ns, on
  a scan shift path between two lifting registers on different gated
  branches, which sign-off reads 16 ps below the flow.
- Sign-off's DRC ran without the deck's extra rules, and does not check
  metal density.
- No ECO has used the spare cells yet.
- Five mutants survive sign-off's bench. Three of them (0, 4, 104) are
  caught by the project's white-box benches, and two (27, 105) change no
  reachable behaviour; `runs/mutants.rst` gives the reasons.
- The clock tree builder now builds the trees mostly of inverters, which cut
  the workload's clock power from 4.40 to 3.45 mW. The clock settings did
  not change, and the cause was not traced.

## Building

You need the tools of `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with
pytest, and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs: model and script tests, sign-off's source checks (lock, design, bench, coverage, mutants), synthesis and placement, equivalence, sign-off's early checks, the floorplan, gating, spare-cell, reset, scan, reset-order and clock-gate checks, and each surviving mutant against its check |
| `make` | The layout to GDS, with the hold repair on the routed layout, and the hand-off views in `build/flow/handoff/`: GDS, abstract LEF, Liberty for the slow and fast corners, netlist, SPEF, stand-alone SDC for each mode and corner (read back in the timer), and the power report |
| `make signoff` | The above, the sign-off command at the release bars on the finished layout, the project's own checks and the power ratios, then the margin table in `build/signoff/margins.rst` |
| `make signoff-record` | The sign-off command without the release bars, renewing `runs/signoff.csv` |
| `make unit-sizes` | Registers, cells and area of each unit at `LANES` = 4 |
| `make bench` | The bench runs in the simulator |
| `make spares` | The spare cells of a netlist against their plan |
| `make gate-activity` | Every clock gate of the RTL stopped at idle and open with `scan_en` high |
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
| `tests/` | model and script tests, bench vectors (`tests/cases/`), survivor patches (`tests/mutants/`) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, scan, placement, spare cells, clock tree, routing, routed hold repair, finish and hand-off scripts, settings, pin order |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | floorplan, gating, spare-cell, hand-off and power checks, margin table |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, records and sign-off figures |
