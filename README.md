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
cells, with 252 spare cells for metal-only changes. Release 1.3, a
metal-only ECO on release 1.2's layout, is signed off, and so is release
1.2; `make` builds release 1.2's views and `make eco` release 1.3's.

![Routed layout](runs/route.png)

The routed layout: the six SRAMs in one column on the east edge, the logic
strip to their west, the signal pins on the west edge, clocks, resets and
scan on the south edge.

## Targets and results

Figures are from release 1.3 (commit 7b906d8) and its release run,
release-6, which is `make signoff` from a clean checkout: release 1.2's
layout rebuilt, the ECO made on it, the sign-off command at the release
bars on both, then the project's own checks (`runs/release_1_3.rst`).
Release 1.2 (commit e183a11, `runs/release_1_2.rst`) has the same figures
but where the table says otherwise. Sign-off extracts its own parasitics,
with maximum RC at the slow corner and minimum RC at the fast one, and 5%
OCV. Power figures come from `make power` at the typical corner with the
bench's activity. The run records also give the margin of every judged
class.

| Target | Limit | Result |
|---|---|---|
| Core clock 115 MHz, setup, slow_1p08V_125C | slack >= 0 (at least +1.10 ns for releases 1.2 and 1.3) | +1.675 ns |
| Setup, fast_1p32V_m40C | slack >= 0 | +3.432 ns |
| Hold, fast_1p32V_m40C (50 ps uncertainty), func and shift | slack >= 0 (at least +0.100 ns for releases 1.2 and 1.3) | +0.118 ns |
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
| Idle power, standard cells | at most 15% of full load (at most 1.00 mW for releases 1.2 and 1.3) | 3.3% (0.43 of 13.00 mW) |
| Half-load power, standard cells | at most 60% of full load (at most 56% for releases 1.2 and 1.3) | 54.4% (7.07 of 13.00 mW) |
| Full-load power, standard cells | at most 13.77 mW for releases 1.2 and 1.3 | 13.00 mW (12.9968 mW, 0.3 uW over release 1.2) |
| Static IR drop | 3% a rail | 0.082% VDD, 0.109% VSS (pins as ideal supplies) |
| Signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | as limited |
| DRC, LVS, antennas, router rules | clean | 0, clean, 0, 0 |
| Equivalence, netlist to RTL | proved | proved (release 1.3: the ECO's netlist against the patched RTL and its synthesis) |
| Metal-only ECO on release 1.2 | no cell added, moved or resized; masks from Via3 up kept | 0, 0 and 0; 5 nets rerouted on Metal1 to Metal3, Via1 and Via2 |
| Short core reset in scan mode with a waiting beat | the port as with a free-running clock: the beat taken once | release 1.3: met; release 1.2: the beat stays on the port |
| Coverage | 90% of lines and branches | 99.6% and 98.2% |
| Mutants caught, own bench alone | 85% of 30, 70% of 20 in control | 90%, 90% |
| Spare cells | 1 to 2% of the logic cells, for metal-only changes | 252 in 21 clusters (1.86%), 84 tie cells; release 1.3 uses one mux and one tie-high |
| Scan chains | 8, no clock mixed | 8 (7 on clk, 1 on hclk), all shift |

## Status

Release 1.3 is commit 7b906d8. It is release 1.2's routed layout with one
metal-only change, which mends the fault that release 1.2 carries: in scan
mode, a core reset pulse that covers no `clk` edge while a bitstream beat
waits with `bs_tready` low leaves that beat on the port after the hub takes
it, because the root gate stops. In release 1.3 `scan_mode` joins the root
gate's test enable (`scan_en | scan_mode`), so the core clock runs
throughout scan mode as in release 1.1. The spare mux `spare_19_mux2_1_0`
makes the OR, wired in Metal1 to Metal3 on release 1.2's layout: no cell
was added, moved or resized, the clock tree is unchanged, and every mask
from Via3 up is release 1.2's. The functional mode is not affected.

Its release run, release-6, rebuilt release 1.2's layout from a clean
checkout, made the ECO on it and built both releases' hand-off views in
53 min 5 s. Sign-off ended with SIGNOFF PASS at the release bars on both
configurations, `signoff/aracari_lzc.toml` (release 1.2) and
`signoff/aracari_lzc_eco1.toml` (release 1.3, with a frozen table whose
start is release 1.2's routed layout): 30 checks passed on release 1.2
and 31 on release 1.3, frozen included, and nothing was open. Both lie within 2% of the record in `runs/signoff.csv`.
The project's own checks passed on both netlists: the floorplan and scan
targets, the gating share, the spare cells (one used), the four-state reset
check, the scan shift through all eight chains, the reset-order testbench,
the directed short-reset bench (failing on release 1.2's RTL and netlist
as listed, passing on release 1.3's), lockstep against release 1.1 on the
patched RTL with every seed passing, and the power ratios with the release
bars. `signoff/pending` is empty.

Releases are named by their commits: release 1.3 is 7b906d8, release 1.2
e183a11, release 1.1 a3dfa5a and release 1.0 f166edd. Release 1.2 stays
buildable: its RTL, constraints and flow are unchanged, `make` builds its
layout and views into `build/flow/handoff/`, and `make eco` applies the
patch in `eco/` to a copy of the RTL and builds release 1.3 into
`build/eco/handoff/`: GDS, abstract LEF, Liberty for the slow and fast
corners, netlist, SPEF, stand-alone SDC for the `func` and `shift` modes at
each corner, and the power report. `doc/integration.rst` describes them,
and the run records give the SHA-256 of each.

Release 1.3 also holds:

- The trace of release-5's 0.973 ns, which kept the first fix out of
  release 1.2. The binding path was the bank address select, 600 um from
  the sequencer to bank 1, which release 1.2's layout reads at +2.277 ns;
  the `bs_tvalid` term's own path had 3.95 ns to spare. Any RTL change
  rebuilds the whole layout, and the flow repairs setup only to 0.1 ns, so
  the floor of 1.10 ns holds or not by the draw of the rebuild. The design
  review's row 16 gives the trace and the choice.
- `make proofs`, outside CI: the root gate by k-induction in the functional
  mode and on the patched RTL with `scan_mode` free, its scan-mode fault on
  release 1.2's RTL as an expected counterexample, and the AHB-Lite response
  gate by PDR (the specification's clock gate proofs).
- A correction: the root gate does not stand beside the `clk` pin, as
  release 1.2's documents said. Placement puts it there, and the clock tree
  stage moves it to the centre of its fan-out, at (449.8, 850.5) um.

Release 1.2 lowered the idle power from 2.00 to 0.43 mW with the root gate
and gates on the free clocks, named the tree builder's cells and distance,
and extracted the routed hold stage's wires as sign-off does;
`runs/release_1_2.rst` keeps its record, and `runs/release_1_1.rst` and
`runs/release_1_0.rst` those of the earlier releases.

The RTL was frozen at 52f9f76. Four changes followed, each for a case of the
second review in the design review, then the clock gating of release 1.2,
and the ECO's patch of release 1.3. The outline stayed as it was.

Left open or unchecked, as plain statements:

- Release 1.2 carries the scan-mode fault above. `make lockstep` on its RTL
  lists seed 21 as a miss, and `make short-reset` lists its RTL as a miss.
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
- The flow repairs setup to 0.1 ns at the tree stage, below the release
  floor of 1.10 ns, so a new layout from changed RTL can land under the
  floor, as release-5 did.
- Sign-off's DRC ran without the deck's extra rules, and does not check
  metal density.
- Five mutants survive sign-off's bench. Three of them (0, 4, 94) are
  caught by the project's own benches, and two (28, 105) change no
  reachable behaviour; `runs/mutants.rst` gives the reasons.
- The ECO's new `scan_mode` branch is 455 um of Metal2 and Metal3 with 33
  vias, jogging between tracks, because the router could use neither Metal4
  nor the other nets' tracks. It carries a constant in both timed modes.
- In scan capture the root gate is now always open, so its enable logic is
  not observed through the gate in capture; the unit gates behind it still
  follow their enables.
- The four-state reset check runs its RTL view on release 1.2's RTL (the
  locked file list names `rtl/`); its netlist view runs on each release's
  netlist.
- The proof of the fault on release 1.2's RTL is a bounded run from states
  in which the induction's checks held, not from reset, because the fault
  needs a tile in the coder thousands of cycles in.

## Building

You need the tools of `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with
pytest, and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs: model and script tests, sign-off's source checks (lock, design, bench, coverage, mutants), synthesis and placement, equivalence, sign-off's early checks, the floorplan, gating, spare-cell, reset, scan, reset-order, clock-gate, unit-clock, budget and lockstep checks, each surviving mutant against its check, and the ECO's patch applied, with the short-reset bench and lockstep seed 21 on the patched copy |
| `make` | The layout to GDS, with the hold repair on the routed layout, and the hand-off views in `build/flow/handoff/`: GDS, abstract LEF, Liberty for the slow and fast corners, netlist, SPEF, stand-alone SDC for each mode and corner (read back in the timer), and the power report |
| `make eco` | Release 1.3: the patch of `eco/` applied to a copy of the RTL and synthesized, the ECO stage on release 1.2's routed layout, its wires compared with release 1.2's, and the hand-off views, power report and picture in `build/eco/` |
| `make signoff` | Both releases built, the sign-off command at the release bars on both configurations, the project's own checks on both netlists (`final-checks`, `eco-final-checks`), then the margin tables in `build/signoff/margins.rst` and `margins_eco1.rst` |
| `make signoff-record`, `make signoff-record-eco` | The sign-off command without the release bars on release 1.2 or release 1.3, renewing its rows of `runs/signoff.csv` |
| `make short-reset` | The directed bench of a short core reset in scan mode on release 1.2's RTL (a listed miss) and on the patched copy; `make short-reset-netlist` runs it on a netlist |
| `make eco-lockstep` | Lockstep against release 1.1's RTL on the patched copy, every seed expected to pass |
| `make proofs` | The root gate and AHB-Lite response gate proofs (not in CI, about 5 minutes on three cores) |
| `make unit-sizes` | Registers, cells and area of each unit at `LANES` = 4 |
| `make bench` | The bench runs in the simulator |
| `make spares` | The spare cells of a netlist against their plan |
| `make gate-activity` | Every clock gate of the RTL stopped at idle and open with `scan_en` high |
| `make unit-clocks` | Each unit's clock gates stopped while that unit has no tile and the others work |
| `make bench-budget` | The workload run with a budget that has bit 14 set |
| `make lockstep` | The RTL and release 1.1's RTL side by side on the same random traffic, every output compared in every cycle; on release 1.2's RTL seed 21 is a listed miss |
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
| `tests/` | model and script tests, bench vectors (`tests/cases/`), the unit clock and lockstep benches (`tests/gating/`), the short-reset bench (`tests/eco/`), the clock gate proofs (`tests/proofs/`), survivor patches (`tests/mutants/`) |
| `eco/` | release 1.3: the RTL patch, the ECO stage and its settings, its checks and views |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, scan, placement, spare cells, clock tree, routing, routed hold repair, finish and hand-off scripts, settings, pin order |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | floorplan, gating, spare-cell, hand-off and power checks, margin table, the ECO's splice, wire comparison and picture |
| `signoff/` | sign-off configurations of both releases, locked limits, pending items |
| `runs/` | run table, records and sign-off figures |
