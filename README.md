# Aracari-LZC

Aracari-LZC is the listless zerotree wavelet image compressor of a spacecraft
camera SoC, built as one flat hard macro, `aracari_lzc`, in IHP SG13G2. It
takes 64 x 64 tiles of 12-bit pixels on a 48-bit AXI4-Stream port, applies
three levels of reversible 5/3 lifting in place, codes the coefficients bit
plane by bit plane without lists, and sends each tile on a 32-bit AXI4-Stream
port, truncated at a programmed byte budget. An AHB-Lite slave on the 50 MHz
fabric clock holds the budget, start, status and interrupt. The core clock
runs at 115 MHz. The block has six SRAM macros and, at four lanes, 13,509
synthesized standard cells. Release 1.0 is signed off; the hand-off views
are built by `make`.

![Routed layout](runs/route.png)

The routed layout: the six SRAMs in one column on the east edge, the logic
strip to their west, the signal pins on the west edge, clocks, resets and
scan on the south edge.

## Targets and results

Figures are from release 1.0 (commit f166edd) and its release run,
release-2, which is `make signoff` from a clean checkout: the sign-off
command at the release bars, then the project's own checks
(`runs/release_1_0.rst`). Sign-off extracts its own parasitics, with maximum
RC at the slow corner and minimum RC at the fast one, and 5% OCV. The run
record also gives the margin of every judged class.

| Target | Limit | Result |
|---|---|---|
| Core clock 115 MHz, setup, slow_1p08V_125C | slack >= 0 | +1.253 ns |
| Setup, fast_1p32V_m40C | slack >= 0 | +3.381 ns |
| Hold, fast_1p32V_m40C (50 ps uncertainty) | slack >= 0 | +0.049 ns |
| Hold, slow_1p08V_125C | slack >= 0 | +0.287 ns |
| Scan shift mode, 25 MHz, worst setup | slack >= 0 | +7.713 ns |
| Fabric clock 50 MHz, crossings bounded | at most 8.695 ns | all bounded, none missed |
| I/O budgets (3.5, 3.9 and 10 ns), port register skew | at most 0.5 ns | met, skew 0.106 ns |
| Throughput, 4 lanes | at most 16,384 cycles a tile | 15,428 cycles (bench `workload`) |
| Imager rate, 14 Mpixel/s offered evenly | no stall of the hub | 1 beat queued at most, 33,646 cycles a tile (bench `sustained`) |
| Lanes | 2 to 4 | 4 |
| Cells | planned 31,000, corrected to the synthesized count | 13,509 synthesized |
| Outline | 3:2, long edge west, 54%, at most 2,160,000 um2 | 1,200 x 1,800 um, 53.5% at placement |
| Flops behind clock gates | at least 90% | 97.1% |
| Idle power, standard cells | at most 15% of full load | 14.4% (2.12 of 14.68 mW) |
| Half-load power, standard cells | at most 60% of full load | 58.1% (8.52 of 14.68 mW) |
| Static IR drop | 3% a rail | 0.088% VDD, 0.114% VSS (pins as ideal supplies) |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | as limited |
| DRC, LVS, antennas, router rules | clean | 0, clean, 0, 0 |
| Equivalence, netlist to RTL | proved | proved |
| Coverage | 90% of lines and branches | 99.6% and 98.1% |
| Mutants caught, own bench alone | 85% of 30, 70% of 20 in control | 90%, 80% |
| Scan chains | 8, no clock mixed | 8 (7 on clk, 1 on hclk), all shift |

## Status

Release 1.0 is commit f166edd. Its release run, release-2, rebuilt
the layout and every hand-off view from a clean checkout in 26 min 24 s and
ended with SIGNOFF PASS at the release bars: 30 checks passed,
nothing was open, and frozen, rebuilt, levels and faults had nothing to
judge. Its figures lie within 2% of the record in `runs/signoff.csv`. The
project's own checks passed on the same final netlist: the floorplan and
scan targets, the gating share, the four-state reset check, the scan shift
through all eight chains, the reset-order testbench and the power ratios.
`signoff/pending` is empty. The commits after release 1.0 hold its record
and make a flow stage stop when one of its inputs is missing. They change
no built view.

The hand-off views are built by `make` into `build/flow/handoff/`: GDS,
abstract LEF, Liberty for the slow and fast corners, netlist, SPEF,
stand-alone SDC for the `func` and `shift` modes, and the power report.
`doc/integration.rst` describes them, and the run record gives the SHA-256
of each.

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
- The idle ratio has 0.6 points of margin. The clock trunks ahead of the 57
  clock gates and the 104 ungated flops run at full rate at idle, and draw
  1.69 of the 2.12 mW (1.54 mW on `clk`). The run record gives the reading.
- Hold at the fast corner has 49 ps of margin, on the path from `scan_in[2]`
  through one input buffer to the first flop of chain 2. The flow repairs
  hold at global route only. The run record gives what sets it.
- Sign-off's DRC ran without the deck's extra rules, and does not check
  metal density.
- Seven mutants survive; `runs/mutants.rst` gives for each why no output
  differs. Two of them sit on the packer's pending path, which the sequencer
  never reaches.

## Building

You need the tools of `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with
pytest, and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs: model and script tests, sign-off's source checks (lock, design, bench, coverage, mutants), synthesis and placement, equivalence, sign-off's early checks, the floorplan, gating, reset, scan and reset-order checks |
| `make` | The layout to GDS, and the hand-off views in `build/flow/handoff/`: GDS, abstract LEF, Liberty for the slow and fast corners, netlist, SPEF, stand-alone SDC for each mode (read back in the timer), and the power report |
| `make signoff` | The above, the sign-off command at the release bars on the finished layout, the project's own checks and the power ratios, then the margin table in `build/signoff/margins.rst` |
| `make signoff-record` | The sign-off command without the release bars, renewing `runs/signoff.csv` |
| `make unit-sizes` | Registers, cells and area of each unit at `LANES` = 4 |
| `make bench` | The bench runs in the simulator |
| `make cases` | Regenerates the bench vectors in `tests/cases/` from the model |

`.ci/run` installs what CI needs and calls `make test`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (with floorplan, clocking and RTL freeze), interface, integration notes, design review table |
| `model/` | reference model and decoder |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, reset, scan shift and power benches |
| `tests/` | model and script tests, bench vectors (`tests/cases/`) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, scan, placement, clock tree, routing, finish and hand-off scripts, settings, pin order |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | floorplan, gating and power checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, records and sign-off figures |
