# Aracari-LZC

Aracari-LZC is the listless zerotree wavelet image compressor of a spacecraft
camera SoC, built as one flat hard macro, `aracari_lzc`, in IHP SG13G2.
Release 1.4 is its 140 MHz speed grade: the core clock runs at 7.142 ns,
on release 1.3's outline, pins and supply pins, so it drops into the same
chip floorplan. The block takes 64 x 64 tiles of 12-bit pixels on a 48-bit
AXI4-Stream port, applies three levels of reversible 5/3 lifting in place,
codes the coefficients bit plane by bit plane without lists, and sends each
tile on a 32-bit AXI4-Stream port, truncated at a programmed byte budget. An
AHB-Lite slave on the 50 MHz fabric clock holds the budget, start, status
and interrupt. A root clock gate stops the core clock while the core is
idle. The block has six SRAM macros and, at four lanes, 13,701 synthesized
standard cells, with 264 spare cells for metal-only changes.

![Routed layout](runs/route.png)

The routed layout of release 1.4: the six SRAMs in one column on the east
edge, the logic strip to their west, the signal pins on the west edge,
clocks, resets and scan on the south edge.

## Targets and results

Figures of release 1.4 are from commit 335cbe4 and its release run,
release-7, which is `make signoff` from a clean checkout: the layout built
from the RTL, the sign-off command at the release bars, then the project's
own checks (`runs/release_1_4.rst`). Release 1.3 (commit 7b906d8,
`runs/release_1_3.rst`) is listed beside it at its own 115 MHz. Sign-off
extracts its own parasitics, with maximum RC at the slow corner and minimum
RC at the fast one, and 5% OCV. Power figures come from `make power` at the
typical corner with the bench's activity.

| Target | Limit | Release 1.4, 140 MHz | Release 1.3, 115 MHz |
|---|---|---|---|
| Core clock, setup, slow_1p08V_125C | slack >= 0 at 7.142 ns (1.4), 8.695 ns (1.3) | +0.578 ns | +1.675 ns |
| Setup, fast_1p32V_m40C | slack >= 0 | +2.255 ns | +3.432 ns |
| Hold, fast_1p32V_m40C (50 ps uncertainty), func and shift | at least +0.100 ns | +0.132 ns | +0.118 ns |
| Hold, slow_1p08V_125C | slack >= 0 | +0.375 ns | +0.326 ns |
| Removal, fast_1p32V_m40C | at least +0.100 ns | +0.198 ns | +0.258 ns |
| Scan shift mode, 25 MHz, worst setup | slack >= 0 | +5.884 ns | +7.639 ns |
| Fabric clock 50 MHz, crossings bounded | at most one core period | all bounded at 7.142 ns | all bounded at 8.695 ns |
| I/O budgets (3.5, 3.9 and 10 ns), port register skew | at most 0.5 ns | met, skew 0.110 ns | met, skew 0.080 ns |
| Throughput, 4 lanes | at most 16,384 cycles a tile | 15,428 cycles | 15,428 cycles |
| Imager rate, offered evenly in core cycles | no stall of the hub | 1 beat queued at most, 33,646 cycles a tile (17.05 Mpixel/s offered) | 1 beat queued at most (14 Mpixel/s) |
| Outline and pins | 1,200 x 1,800 um, release 1.3's abstract | equal (`make compare-abstract`), antenna data changed on 174 pins | 1,200 x 1,800 um |
| Utilization at placement | 48% to 60% | 53.9% | 53.7% |
| Flops behind clock gates | at least 98% | 98.5% (3,590 of 3,643) | 98.5% |
| Full-load standard-cell power | at most 17.40 mW at 140 MHz | 16.21 mW, 115.7 pJ a cycle | 13.00 mW, 113.0 pJ a cycle |
| Idle power, standard cells | at most 4% of full load | 3.5% (0.57 mW) | 3.3% |
| Half-load power, standard cells | at most 56% of full load | 54.3% (8.80 mW) | 54.4% |
| Static IR drop | 3% a rail | 0.093% VDD, 0.110% VSS (pins as ideal supplies) | 0.082% VDD, 0.109% VSS |
| DRC, LVS, antennas, router rules | clean | 0, clean, 0, 0 | 0, clean, 0, 0 |
| Equivalence, netlist to RTL | proved | proved | proved |
| Coverage | 99.5% of lines, 98.0% of branches | 99.6% and 98.2% | 99.6% and 98.2% |
| Mutants caught, sign-off's bench alone | 85% of 30, 70% of 20 in control | 86.7%, 90% (each survivor analysed) | 90%, 90% |
| Spare cells | 1 to 2% of the logic cells | 264 in 22 clusters (1.93%), one beside the root gate | 252 in 21 clusters |
| Scan chains | 8, no clock mixed | 8 (7 on clk, 1 on hclk), all shift | as 1.4 |
| Four-state reset | no unknown control output | met, RTL and netlist | met |
| Lockstep against release 1.1 | every output in every cycle | seeds 13, 14, 21 pass, no listed miss | seed 21 failed on release 1.2's RTL |
| CI | at most 20 minutes | 7 min 51 s | 6 min 52 s |

## Status

Release 1.4 is commit 335cbe4. Its release run, release-7, built the
layout from the RTL in a clean checkout in 27 min 51 s and ended with
SIGNOFF PASS at `--release`: 30 checks passed, nothing was open, and the
goal on the core clock's period (at most 7.142 ns) was met. The hand-off
views came out byte for byte as in the earlier build of the same commit's
RTL and flow (run grade-4). Every own check passed:
the floorplan and scan targets, the gating share, the spare cells with the
cluster beside the root gate, the abstract against release 1.3's, the
four-state reset check, the scan shift through all eight chains, the
reset-order testbench, the short-reset bench on the final netlist, the
framing hold-off bench, and the power bars. `signoff/pending` is empty.
The head of `main` adds the run record and these documents to 335cbe4.

What the grade took, each with its report in the run record:

- The SRAM read path decided it. Each macro now has a least read lead
  (0.32 ns for the 512 x 64 macros) and a most input lead (4.0 ns), derived
  in the specification, and the tree stage aims 0.5 ns over the least with
  buffers ahead of each bank macro's read-register clock gate, and stops
  outside the range.
- A repair plan: setup margins of 0.4, 0.3 and 0.1 ns at placement, after
  the tree and on the global routes, and hold to 0.15 ns on the routed
  layout, each from the measured difference between the flow's reading and
  sign-off's.
- Fixes of structure: one-hot entry selects in the lifting engine, a copy
  of each bank turn at each bank, and the root gate placed and fixed at the
  centre of its clock pins before the spares.
- The scan-mode fix of release 1.3 is in the RTL, and `bs_tvalid` joins the
  root enable, since at 7.142 ns a beat left by a short reset in scan mode
  could outlast the scan spell. The framing hold-off is 10 core cycles
  (71.4 ns) for the new clock ratio.

Releases are named by their commits: release 1.4 is 335cbe4, release 1.3
7b906d8, release 1.2 e183a11, release 1.1 a3dfa5a and release 1.0 f166edd.
An older release is rebuilt from its commit in a worktree of its own, with
a build folder of its own:

    git worktree add --detach ../aracari-1.3 7b906d8
    cd ../aracari-1.3 && make BUILD=/path/to/build-1.3 && make eco BUILD=/path/to/build-1.3

At 7b906d8, `make` builds release 1.2's layout and views into
`build/flow/handoff/`, and `make eco` then makes release 1.3 on it, in
`build/eco/handoff/` (`make eco` alone cannot start from an empty build
folder). Its abstract was rebuilt so once, and its SHA-256 matched the run
record of release 1.3.

Left open or unchecked, as plain statements:

- Static IR drop is computed with the block's TopMetal1 pins as ideal
  supplies, because the chip's TopMetal2 strap pitch is not known here, so
  the figure is far below what the chip will see.
- The Liberty models leave out the through- and to-exceptions of the
  constraints and the shift mode. In this block that touches no port arc,
  but `rst_n` appears with a plain setup check.
- The power figures rest on one workload of four noise tiles and on activity
  without cell delays, so glitch power is left out.
- Sign-off's DRC ran without the deck's extra rules, and does not check
  metal density.
- Six mutants survive sign-off's bench (26 of 30 and 18 of 20 caught).
  Four of them are caught by the project's own benches, and two change no
  reachable behaviour; `runs/mutants.rst` gives the reasons.
- A `BUDGET` write held behind another waits out a core reset that begins
  before the core takes the first value, so the AHB-Lite bus stalls for the
  reset (the interface specification says so). It is not a function of the
  clock ratio and was left as it is.
- In scan capture the root gate is always open, so its enable logic is not
  observed through the gate in capture.
- The four-state reset check runs on the RTL and the netlist. Three locked
  benches (`reset_check_tb.sv`, `gate_activity_tb.sv`, `reset_order_tb.sv`)
  still run their clock at 8.695 ns, which tests function, not timing.
- The crossing's toggle clear is released through the toggles' asynchronous
  reset, and whether sign-off times that path was not checked.
- The proof of the scan-mode fault on release 1.2's RTL is a bounded run
  from states in which the induction's checks held, not from reset.

## Building

You need the tools of `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with
pytest, and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs: model and script tests, sign-off's source checks (lock, design, bench, coverage, mutants), synthesis and placement, equivalence, sign-off's early checks, the floorplan, gating, spare-cell, reset, scan, reset-order, clock-gate, unit-clock, budget, lockstep, short-reset, framing hold-off and toggle hold checks, and each surviving mutant against its check |
| `make` | The layout to GDS, with the hold repair on the routed layout, and the hand-off views in `build/flow/handoff/`: GDS, abstract LEF, Liberty for the slow and fast corners, netlist, SPEF, stand-alone SDC for each mode and corner (read back in the timer), and the power report |
| `make signoff` | The layout built, the sign-off command at the release bars, the project's own checks on the final netlist (`final-checks`), then the margin table in `build/signoff/margins.rst` |
| `make signoff-record` | The sign-off command without the release bars, renewing `runs/signoff.csv` |
| `make slack-classes` | Setup slack at the slow corner by path class, placed and routed |
| `make compare-abstract` | The hand-off LEF against release 1.3's abstract: outline, pins, edge order, supply shapes |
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
| `doc/` | specification (with floorplan, clocking, SRAM clock leads, repair plan and RTL freeze), interface, integration notes, design review table |
| `model/` | reference model and decoder |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, reset, reset-order, clock-gate, scan shift and power benches |
| `tests/` | model and script tests, bench vectors (`tests/cases/`), the unit clock and lockstep benches (`tests/gating/`), the short-reset bench (`tests/eco/`), the framing hold-off bench (`tests/crossing/`), the clock gate proofs (`tests/proofs/`), survivor patches (`tests/mutants/`) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, scan, placement, spare cells, clock tree, routing, routed hold repair, finish and hand-off scripts, slack classes, settings, pin order, release 1.3's abstract as a reference |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | floorplan, gating, spare-cell, hand-off, abstract and power checks, slack classes, margin table |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, records and sign-off figures |
