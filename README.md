# Aracari-LZC

Aracari-LZC is the listless zerotree wavelet image compressor of a spacecraft
camera SoC, built as one flat hard macro, `aracari_lzc`, in IHP SG13G2. It
takes 64 x 64 tiles of 12-bit pixels on a 48-bit AXI4-Stream port, applies
three levels of reversible 5/3 lifting in place, codes the coefficients bit
plane by bit plane without lists, and sends each tile on a 32-bit AXI4-Stream
port, truncated at a programmed byte budget. An AHB-Lite slave on the 50 MHz
fabric clock holds the budget, start, status and interrupt. The core clock
runs at 115 MHz. The block has six SRAM macros and, at four lanes, 13,251
synthesized standard cells.

![Routed layout](runs/route.png)

The routed layout: the six SRAMs in one column on the east edge, the logic
strip to their west, the signal pins on the west edge, clocks, resets and
scan on the south edge.

## Targets and results

Figures are from commit 2fb01d6 (RTL frozen at 52f9f76) and sign-off run
signoff-3 in `runs/runs.rst`, unless the last column names another run.
Sign-off extracts its own parasitics, with maximum RC at the slow corner and
minimum RC at the fast one, and 5% OCV.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock 115 MHz, setup, slow_1p08V_125C | slack >= 0 | +1.422 ns | signoff-3 |
| Setup, fast_1p32V_m40C | slack >= 0 | +3.398 ns | signoff-3 |
| Hold, fast_1p32V_m40C (50 ps uncertainty) | slack >= 0 | +0.089 ns | signoff-3 |
| Hold, slow_1p08V_125C | slack >= 0 | +0.332 ns | signoff-3 |
| Scan shift mode, 25 MHz, worst setup | slack >= 0 | +7.773 ns | signoff-3 |
| Fabric clock 50 MHz, crossings bounded | at most 8.695 ns | all bounded, none missed | signoff-3 |
| I/O budgets (3.5, 3.9 and 10 ns), port register skew | met | met, skew 0.068 ns | signoff-3 |
| Throughput, 4 lanes | at most 16,384 cycles a tile | 15,428 cycles | bench `workload` |
| Lanes | 2 to 4 | 4 | bench `workload` |
| Cells | about 31,000 planned | 13,251 synthesized (10,724 at 2 lanes) | signoff-3, synth-1 |
| Outline | 3:2, long edge west, 54% | 1,200 x 1,800 um, 54.2% | signoff-3 |
| Flops behind clock gates | at least 90% | 97.5% | signoff-3, own check |
| Idle power, standard cells | at most 15% of full load | 14.8% (1.99 of 13.46 mW) | power-2 |
| Half-load power, standard cells | at most 60% of full load | 57.9% (7.79 of 13.46 mW) | power-2 |
| Static IR drop | 3% a rail | 0.037% (pins as ideal supplies) | signoff-3 |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | as limited | signoff-3 |
| DRC, LVS, antennas, router rules | clean | 0, clean, 0, 0 | signoff-3 |
| Equivalence, netlist to RTL | proved | proved | signoff-3 |
| Coverage | 90% of lines and branches | 99.6% and 98.6% | signoff-3 |
| Mutants caught | 85% of 30, 70% of 20 in control | 83%, 75% | signoff-3 |
| Scan chains | 8, no clock mixed | 8 (7 on clk, 1 on hclk), all shift | signoff-3, own check |

## Status

The design is not signed off: the sign-off command ends with SIGNOFF OPEN,
because one item stays on the pending list.

- Mutants: the bench catches 25 of the 30 mutants drawn over all modules
  (83%, against 85%) and 15 of the 20 drawn in control logic (75%, against
  70%). The five survivors change nothing at the ports; `runs/mutants.rst`
  gives each one's reason. The design and the draw were not changed to
  remove them. This row stands in `signoff/pending`.

`make signoff` from a clean checkout (run signoff-4) rebuilds the layout
and the hand-off views, gives the same figures as the recorded run, and
exits 0 with SIGNOFF OPEN. Everything else that the command checks passes: function, logic,
equivalence, crossings, timing in both modes at all three corners, layout,
power grid, IR drop, DRC and LVS. The project's own checks pass too: the
floorplan and scan targets, the gating share, the four-state reset check,
the scan shift through all eight chains, and the power ratios.

Left open or unchecked, as plain statements:

- Static IR drop is computed with the block's TopMetal1 pins as ideal
  supplies, because the chip's TopMetal2 strap pitch is not known here, so
  the figure is far below what the chip will see.
- The Liberty models are written by the router's timing-model writer, which
  leaves out the through- and to-exceptions of the constraints, so they may
  be tighter than the block.
- The power ratios rest on one workload of four noise tiles and on activity
  without cell delays, so glitch power is left out. The idle ratio has 0.2
  points of margin.

## Building

You need the tools of `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with
pytest, and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs: model and script tests, sign-off's source checks (lock, design, bench, coverage, mutants), synthesis and placement, equivalence, sign-off's early checks, the floorplan, gating, reset and scan checks |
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
