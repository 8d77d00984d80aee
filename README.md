# Aracari-LZC

Aracari-LZC is the listless zerotree wavelet image compressor of a spacecraft
camera SoC, built as one flat hard macro, `aracari_lzc`, in IHP SG13G2. It
takes 64 x 64 tiles of 12-bit pixels on a 48-bit AXI4-Stream port, applies
three levels of reversible 5/3 lifting in place, codes the coefficients bit
plane by bit plane without lists, and sends each tile on a 32-bit AXI4-Stream
port, truncated at a programmed byte budget. An AHB-Lite slave on the fabric
clock holds the budget, start, status and interrupt. The core clock runs at
115 MHz. The block has six SRAM macros and, at four lanes, about 13,300
standard cells.

![Placed layout, run place-3](runs/place-trial.png)

The placed layout of run place-3: the six SRAMs in one column on the east
edge, the logic strip to their west, the signal pins on the west edge.

## Targets and results

Figures are from commit 2d1ad55 (RTL, constraints and flow) and the runs in
`runs/runs.rst`. The layout has been taken through placement only, so timing
is with ideal clocks and estimated wires.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow_1p08V_125C, 5% OCV | slack >= 0 at sign-off | +1.12 ns placed, ideal clocks | place-3 |
| Fabric clock setup | slack >= 0 at sign-off | +4.38 ns placed | place-3 |
| Hold, fast_1p32V_m40C and slow | slack >= 0 | not run (no clock tree yet) | -- |
| Throughput, 4 lanes | at most 16,384 cycles a tile | 15,428 cycles | bench `workload` |
| Lanes | 2 to 4 | 4 | bench `workload` |
| Cells | about 31,000 planned | 13,267 (LANES = 4), 10,724 at 2 lanes | synth-1, place-3 |
| Utilization | 54% | 53.1% (trial 1,200 x 1,800 um die) | place-3 |
| Flops behind clock gates | at least 90% | 97.5% (placed netlist) | place-3 |
| Equivalence, placed netlist to RTL | proved | proved | place-3 |
| Bench runs | all pass | 12 of 12 | sign-off `bench` |
| Coverage | 90% of lines and branches | passes | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 80%, 70% | sign-off `mutants` |
| Static IR drop | 3% a rail | not run | -- |
| Idle power | at most 15% of full load | not run | -- |
| Half-load power | at most 60% of full load | not run | -- |
| DRC, LVS, antennas | clean | not run | -- |

## Status

Closed: the specification and interface (`doc/`), the bit-exact Python model
with its decoder (`model/`), the RTL of every unit at full size (`rtl/`), the
self-checking top-level testbench (`tb/`), constraints for the `func` and
`shift` modes (`constraints/`), and the flow through placement with scan
insertion (`flow/`). Sign-off's `lock`, `design`, `bench` and `coverage`
pass, as do its early checks (`sdc`, `constrained`, `exceptions`) on the
placed layout.

Open, each listed in `signoff/pending` where sign-off measures it:

- Mutants: 80% caught against 85%. The bench is being extended for the six
  survivors.
- Clock tree, hold repair at both corners, routing, fill, GDS and the full
  sign-off run have not been run. The design is not signed off.
- The power grid has Metal5 stripes only over the macros, not over the whole
  core as the specification's floorplan plans.
- The die outline (1,200 x 1,800 um) is a trial one until RTL freeze.
- Power ratios, IR drop and the four-state reset check have no run yet.

## Building

You need the tools of `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, Verilator, Python 3 with pytest,
and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs: model tests, sign-off's source checks (lock, design, bench, coverage, mutants), synthesis and placement, equivalence, sign-off's early checks, the floorplan and gating checks |
| `make place` | Synthesis, floorplan, scan and placement into `build/flow/` |
| `make bench` | The bench runs in the simulator |
| `make cases` | Regenerates the bench vectors in `tests/cases/` from the model |

`.ci/run` installs what CI needs and calls `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table |
| `model/` | reference model and decoder |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench |
| `tests/` | model and script tests, bench vectors (`tests/cases/`) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, scan and placement scripts, settings, pin order |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the floorplan and gating checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
