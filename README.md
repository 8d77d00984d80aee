# Aracari-LZC

Aracari-LZC is the listless zerotree wavelet image compressor of a spacecraft
camera SoC, built as one flat hard macro, `aracari_lzc`, in IHP SG13G2. It
takes 64 x 64 tiles of 12-bit pixels on a 48-bit AXI4-Stream port, applies
three levels of reversible 5/3 lifting in place, codes the coefficients bit
plane by bit plane without lists, and sends each tile on a 32-bit AXI4-Stream
port, truncated at a programmed byte budget. An AHB-Lite slave on the 50 MHz
fabric clock holds the budget, start, status and interrupt. The core clock
runs at 115 MHz. The block has six SRAM macros and, at four lanes, 13,509
synthesized standard cells.

![Routed layout](runs/route.png)

The routed layout: the six SRAMs in one column on the east edge, the logic
strip to their west, the signal pins on the west edge, clocks, resets and
scan on the south edge.

## Targets and results

Figures are from commit a1c2d1e and sign-off run signoff-5 in `runs/runs.rst`
(record `runs/second_review.rst`), unless the last column names another
run. Sign-off extracts its own parasitics, with maximum RC at the slow
corner and minimum RC at the fast one, and 5% OCV.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock 115 MHz, setup, slow_1p08V_125C | slack >= 0 | +1.253 ns | signoff-5 |
| Setup, fast_1p32V_m40C | slack >= 0 | +3.496 ns | signoff-5 |
| Hold, fast_1p32V_m40C (50 ps uncertainty) | slack >= 0 | +0.049 ns | signoff-5 |
| Hold, slow_1p08V_125C | slack >= 0 | +0.287 ns | signoff-5 |
| Scan shift mode, 25 MHz, worst setup | slack >= 0 | +7.713 ns | signoff-5 |
| Fabric clock 50 MHz, crossings bounded | at most 8.695 ns | all bounded, none missed | signoff-5 |
| I/O budgets (3.5, 3.9 and 10 ns), port register skew | met | met, skew 0.106 ns | signoff-5 |
| Throughput, 4 lanes | at most 16,384 cycles a tile | 15,428 cycles | bench `workload` |
| Imager rate, 14 Mpixel/s offered evenly | no stall of the hub | 1 beat queued at most, 33,646 cycles a tile | bench `sustained` |
| Lanes | 2 to 4 | 4 | bench `workload` |
| Cells | about 31,000 planned | 13,509 synthesized | signoff-5 |
| Outline | 3:2, long edge west, 54% | 1,200 x 1,800 um, 53.5% at placement | signoff-5, own check |
| Flops behind clock gates | at least 90% | 97.1% | signoff-5, own check |
| Idle power, standard cells | at most 15% of full load | 14.6% (2.12 of 14.51 mW) | power-3 |
| Half-load power, standard cells | at most 60% of full load | 58.1% (8.44 of 14.51 mW) | power-3 |
| Static IR drop | 3% a rail | 0.088% VDD, 0.114% VSS (pins as ideal supplies) | signoff-5 |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | as limited | signoff-5 |
| DRC, LVS, antennas, router rules | clean | 0, clean, 0, 0 | signoff-5 |
| Equivalence, netlist to RTL | proved | proved | signoff-5 |
| Coverage | 90% of lines and branches | 99.6% and 98.1% | signoff-5 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 80% | signoff-5 |
| Scan chains | 8, no clock mixed | 8 (7 on clk, 1 on hclk), all shift | signoff-5, own check |

## Status

The design is signed off. `make signoff` from a clean checkout of commit
75fe700 (run signoff-6) rebuilt the layout and the hand-off views in 24 min
56 s and ended with SIGNOFF PASS: 30 checks passed, and frozen, rebuilt,
levels and faults had nothing to judge. The run's figures lie within 2% of
the recorded run signoff-5. The project's own checks passed on the same
final netlist: the floorplan and scan targets, the gating share, the
four-state reset check, the scan shift through all eight chains, the
reset-order testbench and the power ratios. `signoff/pending` is empty.

The RTL was frozen at 52f9f76. Four changes followed, each for a case of the
second review in the design review, and the outline stayed as it was:
lifting columns before rows as JPEG 2000 does, a core reset sequenced on
`clk` edges, a crossing in which no reset clears the other domain's
registers, and banks that load while the other bank is lifted.

Left open or unchecked, as plain statements:

- Static IR drop is computed with the block's TopMetal1 pins as ideal
  supplies, because the chip's TopMetal2 strap pitch is not known here, so
  the figure is far below what the chip will see.
- The Liberty models are written by the router's timing-model writer, which
  leaves out the through- and to-exceptions of the constraints, so they may
  be tighter than the block.
- The power ratios rest on one workload of four noise tiles and on activity
  without cell delays, so glitch power is left out. The idle ratio has 0.4
  points of margin.
- Seven mutants survive; `runs/mutants.rst` gives for each why no output
  differs. Two of them sit on the packer's pending path, which the sequencer
  never reaches.
- Hold at the fast corner has 49 ps of margin, on a scan input path.

## Building

You need the tools of `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with
pytest, and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs: model and script tests, sign-off's source checks (lock, design, bench, coverage, mutants), synthesis and placement, equivalence, sign-off's early checks, the floorplan, gating, reset, scan and reset-order checks |
| `make` | The layout to GDS, and the hand-off views in `build/flow/handoff/`: GDS, abstract LEF, Liberty for the slow and fast corners, netlist, SPEF and SDC |
| `make signoff` | The above, the sign-off command on the finished layout, then the project's own checks and the power ratios |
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
