# Aracari-LZC

Aracari-LZC is the listless zerotree wavelet image compressor of a spacecraft
camera SoC, built as one flat hard macro, `aracari_lzc`, in IHP SG13G2.
It takes 64 x 64 tiles of 12-bit pixels on a 48-bit AXI4-Stream port,
applies three levels of reversible 5/3 lifting in place, codes the
coefficients bit plane by bit plane without lists, and sends each tile on a
32-bit AXI4-Stream port, truncated at a programmed byte budget. An AHB-Lite
slave on the 50 MHz fabric clock holds the budget, start, status and
interrupt. A root clock gate stops the core clock while the core is idle.
The block has six SRAM macros and, at four lanes, 13,701 synthesized
standard cells, with 264 spare cells for metal-only changes. Its core clock
runs at 140 MHz (7.142 ns).

Release 1.5 has two products, both built from the same commit with the same
RTL, constraints, clocks and pins:

- **The standard product**, release 1.4's layout in the requirements'
  outline of 1,200 x 1,800 um (2,160,000 um2) at 54% utilization. It drops
  into release 1.3's chip floorplan, and rebuilt from this commit it is
  release 1.4's GDS byte for byte.
- **The compact derivative**, for die cost: 1,090 x 1,635 um
  (1,782,150 um2), 82.5% of the standard's die, saving 377,850 um2 (17.5%).
  Its outline is derived in the specification, and its floorplan has a
  200 um coder channel that holds the lifting engine's overflow beside the
  narrower logic strip.

![Routed layouts of both products](runs/route_products.png)

The routed layouts of the standard product (left) and the compact
derivative (right), at the same scale: the six SRAMs in one column on the
east edge, the logic strip to their west, the signal pins on the west edge,
clocks, resets and scan on the south edge.

## Targets and results

Both products' figures are from the release run of release 1.5, release-8:
`make signoff` from a clean checkout, which builds both layouts from the RTL,
runs the sign-off command at the release bars on each product's
configuration, then each product's own checks (`runs/release_1_5.rst`).
Sign-off extracts its own parasitics, with maximum RC at the slow corner and
minimum RC at the fast one, and 5% OCV. Power figures come from `make power`
at the typical corner with the bench's activity. Where the two products'
limits differ, the cell gives both.

| Target | Limit | Standard, 1,200 x 1,800 um | Compact, 1,090 x 1,635 um |
|---|---|---|---|
| Die area | standard: the requirements' outline; compact: at most 1,782,150 um2 (goal) | 2,160,000 um2 | 1,782,150 um2 (82.5%, 377,850 um2 saved) |
| Core clock, setup, slow_1p08V_125C | slack >= 0 at 7.142 ns | +0.578 ns | +0.300 ns |
| Setup, fast_1p32V_m40C | slack >= 0 | +2.255 ns | +2.171 ns |
| Hold, fast_1p32V_m40C (50 ps uncertainty), func and shift | at least +0.100 ns | +0.132 ns | +0.124 ns |
| Hold, slow_1p08V_125C | slack >= 0 | +0.375 ns | +0.360 ns |
| Removal, fast_1p32V_m40C | at least +0.100 ns | +0.198 ns | +0.212 ns |
| Scan shift mode, 25 MHz, worst setup | slack >= 0 | +5.884 ns | +5.844 ns |
| Fabric clock 50 MHz, crossings bounded | at most one core period | all bounded at 7.142 ns | all bounded at 7.142 ns |
| I/O budgets (3.5, 3.9 and 10 ns), port register skew | at most 0.5 ns | met, skew 0.110 ns | met, skew 0.289 ns |
| Throughput, 4 lanes | at most 16,384 cycles a tile | 15,428 cycles | 15,428 cycles |
| Imager rate, offered evenly in core cycles | no stall of the hub | 1 beat queued at most (17.05 Mpixel/s offered) | the same RTL and bench |
| Outline and pins | standard: release 1.3's abstract; compact: the standard's pins, edges and order | equal (`make compare-abstract`) | same names, layers, edges and order (`make compare-standard`, `make pin-order`), every pin moved |
| Utilization at placement | standard: 48% to 60%; compact: 63% to 69% | 53.9% | 65.8% |
| Flops behind clock gates | at least 98% | 98.5% (3,590 of 3,643) | 98.5% (3,590 of 3,643) |
| Full-load standard-cell power at 140 MHz | standard: at most 17.40 mW; compact: at most 16.21 mW | 16.21 mW, 115.7 pJ a cycle | 16.09 mW, 114.9 pJ a cycle |
| Idle power, standard cells | at most 4% of full load | 3.5% | 3.0% |
| Half-load power, standard cells | at most 56% of full load | 54.3% | 54.3% |
| Static IR drop, fed at the chip's TopMetal2 strap crossings | 3% a rail | 0.095% VDD, 0.110% VSS (0.093% and 0.110% over ideal pins) | 0.106% VDD, 0.124% VSS (0.105% and 0.123% over ideal pins) |
| DRC, LVS, antennas, router rules | clean | 0, clean, 0, 0 | 0, clean, 0, 0 |
| DRC with the kit's extra rules (`make drc-extra`, outside the release bars) | clean | 0 markers (run drc-extra-standard) | 0 markers (run drc-extra-compact) |
| Equivalence, netlist to RTL | proved | proved | proved |
| Coverage | 90% of lines and branches | 99.6% and 98.2% | the same RTL and bench |
| Mutants caught, sign-off's bench alone | 85% of 30, 70% of 20 in control | 86.7%, 90% (each survivor analysed) | the same draw |
| Spare cells | 1 to 2% of the logic cells, one cluster beside the root gate | 264 in 22 clusters (1.93%), 14.4 um from the root gate | 264 in 22 clusters (1.93%), 26.4 um from the root gate |
| Scan chains | 8, no clock mixed | 8 (7 on clk, 1 on hclk), all shift | 8, all shift |
| Four-state reset, short reset, framing hold-off, reset order | each passes on the final netlist or RTL | pass | pass |
| CI | at most 20 minutes | 8 min 56 s for both products (run ci-1.5) | placed, floorplan and early checks in the same run |

## Status

Release 1.5 is commit 14c972e. Its release run, release-8, built both
layouts from the RTL in a clean checkout and signed off each product in
44 min 18 s. Both ended with SIGNOFF PASS at `--release`: 30 checks passed
for each configuration (`signoff/aracari_lzc.toml` and
`signoff/aracari_lzc_compact.toml`), nothing was open, and the goals on the
core clock's period and on the derivative's die area were met. Every own
check of both products passed: the floorplan and scan targets against each
product's own settings, the gating share, the spare cells, the abstract
against release 1.3's (standard) or the standard's (compact) and the pin
order, the strap feed points, the four-state reset check, the scan shift
through all eight chains, the reset-order testbench, the short-reset bench
on the final netlist, the framing hold-off bench, and the power bars. The
standard's eleven hand-off views are release 1.4's byte for byte.
`signoff/pending` is empty. The head of `main` adds to 14c972e the run
record, these documents and a comment in the extra checks' make include;
`runs/release_1_5.rst` gives the figures.

What the derivative took, each with its report in the run record:

- The outline was derived before it was chosen. With the standard's
  floorplan the lifting engine fills the strip west of the macro column at
  about 84% of the standard's area, and the first layout at 1,104 um
  overflowed at the bank 1 channel's mouth. A coder channel of 200 um, 80 um
  more than the standard's, gives the engine room beside the strip, and the
  tracks along the strip then bind: 1,090 x 1,635 um. Global-route trials at
  1,104, 1,090 and 1,080 um, and with other channel heights, are recorded.
- One setting selects the product (`make VARIANT=compact`), and one reader
  gives every script and check the selected product's settings. Every
  floorplan figure that depends on the core is derived from that product's
  core, and the standard keeps release 1.3's pin positions.
- The kit's extra DRC rules were run once on each product's final GDS
  (`make drc-extra`) and found no marker, and static IR is fed at the points where the chip's
  TopMetal2 straps, derived in the specification, cross the TopMetal1
  stripes.

Releases are named by their commits: release 1.4 is 335cbe4, release 1.3
7b906d8, release 1.2 e183a11, release 1.1 a3dfa5a and release 1.0 f166edd.
An older release is rebuilt from its commit in a worktree of its own, with
a build folder of its own:

    git worktree add --detach ../aracari-1.3 7b906d8
    cd ../aracari-1.3 && make BUILD=/path/to/build-1.3 && make eco BUILD=/path/to/build-1.3

At 7b906d8, `make` builds release 1.2's layout and views into
`build/flow/handoff/`, and `make eco` then makes release 1.3 on it, in
`build/eco/handoff/` (`make eco` alone cannot start from an empty build
folder).

Left open or unchecked, as plain statements:

- The straps' own drop on the chip's TopMetal2 (up to 3.90 mV fed from one
  end) lies outside the block, and sign-off's IR figure leaves it out.
- The Liberty models leave out the through- and to-exceptions of the
  constraints and the shift mode. In this block that touches no port arc,
  but `rst_n` appears with a plain setup check.
- The power figures rest on one workload of four noise tiles and on activity
  without cell delays, so glitch power is left out.
- Sign-off's DRC does not check metal density, which the flow's fill does
  not target.
- Six mutants survive sign-off's bench (26 of 30 and 18 of 20 caught).
  Four of them are caught by the project's own benches, and two change no
  reachable behaviour; `runs/mutants.rst` gives the reasons.
- A `BUDGET` write held behind another waits out a core reset that begins
  before the core takes the first value, so the AHB-Lite bus stalls for the
  reset (the interface specification says so).
- In scan capture the root gate is always open, so its enable logic is not
  observed through the gate in capture.
- Three locked benches (`reset_check_tb.sv`, `gate_activity_tb.sv`,
  `reset_order_tb.sv`) still run their clock at 8.695 ns, which tests
  function, not timing.
- The crossing's toggle clear is released through the toggles' asynchronous
  reset, and whether sign-off times that path was not checked.
- The derivative's hold margin is 24 ps over the floor of 0.1 ns, and its
  worst setup path, in the lifting engine, keeps 0.300 ns against the
  standard's 0.578 ns.

## Building

You need the tools of `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with
pytest, and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs: model and script tests, sign-off's source checks (lock, design, bench, coverage, mutants), synthesis and placement, equivalence, sign-off's early checks, the floorplan, gating, spare-cell, reset, scan, reset-order, clock-gate, unit-clock, budget, lockstep, short-reset, framing hold-off and toggle hold checks, and each surviving mutant against its check, then the compact derivative's placement, early checks, floorplan and spare checks |
| `make` | The standard product's layout to GDS, with the hold repair on the routed layout, and the hand-off views in `build/flow/handoff/`: GDS, abstract LEF, Liberty for the slow and fast corners, netlist, SPEF, stand-alone SDC for each mode and corner (read back in the timer), and the power report |
| `make VARIANT=compact` | The same for the compact derivative, in `build/compact/`; any target takes the setting |
| `make signoff` | Both products' layouts built, then for each the sign-off command at the release bars with its own configuration, the project's own checks on the final netlist (`final-checks`) and the margin table in `build/signoff/margins.rst` or `build/compact/signoff/margins.rst`; it fails if either product fails |
| `make signoff-record` | The sign-off command without the release bars, renewing `runs/signoff.csv` |
| `make slack-classes` | Setup slack at the slow corner by path class, placed, on the tree stage's global routes with their overflow, and routed; `make slack-classes-early` stops before detailed routing |
| `make compare-abstract` | The standard's hand-off LEF against release 1.3's abstract: outline, pins, edge order, supply shapes |
| `make VARIANT=compact compare-standard` | The derivative's LEF against the standard's: the same pin names, layers, edges and order, with the outline and position changes listed |
| `make pin-order` | The hand-off LEF's pins along each edge in the hub's order |
| `make drc-extra` | The kit's DRC with its extra rules on the final GDS, which the release bars leave out at this size |
| `make ir-straps`, `make ir-ideal` | Static IR fed at the chip's strap crossings, and over the TopMetal1 pins as ideal supplies |
| `make straps` | The strap feed points regenerated from the final DEF, failing if the committed file differs |
| `make short-reset` | The directed bench of a short core reset in scan mode on the RTL and on release 1.2's RTL (a listed miss); `make short-reset-netlist` runs it on a netlist |
| `make framing-holdoff` | Framing errors at every spacing up to the hold-off on the crossing, on the RTL and on release 1.3's crossing (a listed miss) |
| `make toggle-hold` | The crossing's event toggles through resets of either domain alone and of both |
| `make lockstep` | The RTL and release 1.1's RTL side by side on the same random traffic, every output compared in every cycle |
| `make proofs` | The root gate and AHB-Lite response gate proofs (not in CI, about 5 minutes on three cores) |
| `make unit-sizes` | Registers, cells and area of each unit at `LANES` = 4 |
| `make bench` | The bench runs in the simulator |
| `make spares` | The spare cells of a netlist against their plan, and the cluster beside the root gate |
| `make gate-activity` | Every clock gate of the RTL stopped at idle and open with `scan_en` high |
| `make unit-clocks` | Each unit's clock gates stopped while that unit has no tile and the others work |
| `make bench-budget` | The workload run with a budget that has bit 14 set |
| `make power` | Standard-cell power of the three bench windows by clock domain and group, judged against the ratios and the bars |
| `make mutant-tests` | Each survivor of the mutation draw, patched into a copy of the RTL, against its check |
| `make cases` | Regenerates the bench vectors in `tests/cases/` from the model |

`.ci/run` installs what CI needs and calls `make test`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (with floorplan, clocking, SRAM clock leads, repair plan, RTL freeze, supply straps and the compact derivative), interface, integration notes, design review table |
| `model/` | reference model and decoder |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, reset, reset-order, clock-gate, scan shift and power benches |
| `tests/` | model and script tests, bench vectors (`tests/cases/`), the unit clock and lockstep benches (`tests/gating/`), the short-reset bench (`tests/eco/`), the framing hold-off bench (`tests/crossing/`), the clock gate proofs (`tests/proofs/`), survivor patches (`tests/mutants/`) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, scan, placement, spare cells, clock tree, routing, routed hold repair, finish and hand-off scripts, slack classes, settings of each product, pin order, extra checks, release 1.3's abstract as a reference |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | floorplan, gating, spare-cell, hand-off, abstract and power checks, slack classes, margin table |
| `signoff/` | sign-off configuration of each product, the extra-rules and ideal-pin configuration, strap feed points, locked limits, pending items |
| `runs/` | run table, records, sign-off figures and layout pictures |
