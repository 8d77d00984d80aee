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

Release 1.6 has two products, each release 1.5's layout changed in metal
alone, so that a `BUDGET` write held behind another completes within 6
fabric cycles when a core reset begins, instead of holding the AHB-Lite bus
for the whole reset:

- **The standard product** in the requirements' outline of 1,200 x 1,800 um
  (2,160,000 um2) at 54% utilization. It drops into release 1.3's chip
  floorplan.
- **The compact derivative**, for die cost: 1,090 x 1,635 um
  (1,782,150 um2), 82.5% of the standard's die, saving 377,850 um2 (17.5%).
  Its outline is derived in the specification, and its floorplan has a
  200 um coder channel that holds the lifting engine's overflow beside the
  narrower logic strip.

Both ECOs wire the same four spare cells of the cluster beside the control
unit on Metal1 to Metal3, with no cell added, moved or resized, and keep
every mask from Via3 up. The RTL, constraints and scripts of release 1.5
stay as they are, and `make` still rebuilds release 1.5's layouts; the
change is a patch in `eco/` and a scripted stage on each routed database.

![Routed layouts of both products](runs/route_products.png)

The routed layouts of the standard product (left) and the compact
derivative (right), at the same scale: the six SRAMs in one column on the
east edge, the logic strip to their west, the signal pins on the west edge,
clocks, resets and scan on the south edge.

## Targets and results

Both products' figures are from the release run of release 1.6, release-9:
`make signoff` from a clean checkout, which builds both layouts of release
1.5 from the RTL, makes each product's ECO on its routed database, runs the
sign-off command at the release bars on all four configurations, then each
product's and each ECO's own checks (`runs/release_1_6.rst`). The figures
are those of the ECO products, which equal release 1.5's where the table
gives one figure. Sign-off extracts its own parasitics, with maximum RC at
the slow corner and minimum RC at the fast one, and 5% OCV. Power figures
come from `make power` at the typical corner with the bench's activity.
Where the two products' limits differ, the cell gives both.

| Target | Limit | Standard, 1,200 x 1,800 um | Compact, 1,090 x 1,635 um |
|---|---|---|---|
| Die area | standard: the requirements' outline; compact: at most 1,782,150 um2 (goal) | 2,160,000 um2 | 1,782,150 um2 (82.5%, 377,850 um2 saved) |
| Wait of a held `BUDGET` write, whatever the core reset | at most 6 `hclk` cycles (the specification's bound, goal of each ECO configuration) | proved 6 (`make proofs-eco`), 5 at most in the benches and the lockstep | the same RTL and proof, 5 on the ECO netlist |
| Metal-only change | no cell added, moved or resized; Via3 and up kept | 4 spares wired, masks Metal1 to Metal3 and Via1 to Via2 changed, sign-off's frozen check passes | the same 4 spares and masks, frozen check passes |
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
| Full-load standard-cell power at 140 MHz | standard: at most 17.40 mW; compact: at most 16.21 mW; each ECO within 0.5% of its release 1.5 figure | 16.21 mW, 115.7 pJ a cycle (release 1.5's within 0.01%) | 16.09 mW, 114.9 pJ a cycle (release 1.5's within 0.01%) |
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
| CI | at most 20 minutes | 10 min 49 s for both products and the ECO's checks (run ci-1.6) | placed, floorplan and early checks in the same run |

## Status

Release 1.6 is commit b399f2f. Its release run, release-9, is `make signoff`
from a clean checkout of that commit with an empty build folder, 63 min
17 s: it built both products' release 1.5 layouts from the RTL, made each
product's ECO on its routed database, and signed off all four
configurations at `--release` (`signoff/aracari_lzc.toml`,
`signoff/aracari_lzc_compact.toml`, `signoff/aracari_lzc_eco.toml` and
`signoff/aracari_lzc_compact_eco.toml`). All four ended with SIGNOFF PASS
and nothing open, with the frozen check of each ECO passing every item (no
cell added, moved or resized, every mask from Via3 up kept), and every own
check passed on both products and both ECO netlists, as did the ECO's
proofs, directed bench and lockstep. The rebuilt release 1.5 views equal
their recorded SHA-256. `signoff/pending` is empty. The head of `main` adds
to b399f2f the run record, these documents and the run table;
`runs/release_1_6.rst` gives the figures and each ECO's view sums.

Release 1.6's change, each with its report in the run record:

- The fault. In release 1.5 a `BUDGET` write held behind another waits for
  the core to acknowledge the first value, and when a core reset begins
  before the core has taken it, the write and the bus wait for the whole
  reset: 76 or 77 fabric cycles after a reset of 200 core cycles, and 3,577
  after 10,000, in the directed bench (`make held-budget`, release 1.5's RTL
  as its listed miss).
- The change. A held write completes with OKAY once the slave sees the core
  in reset, its value is kept in `BUDGET`, and the resend carries it into
  the core after the reset. It is two plain terms in the control unit,
  a patch in `eco/`, and four spare cells of cluster 17 in each product.
- The bound. `make proofs-eco` proves that `ahb_hreadyout` is never low for
  more than 6 fabric cycles, over the control unit, the crossing and the
  core reset sequencer with both clocks, and finds 5 refuted by a late
  synchronizer. The interface specification derives the 6 edge by edge.
- The checks. The ECO's copy of the sign-off bench adds the case to its
  core reset run, so sign-off's bench, coverage and mutants reach the new
  terms. `make lockstep-eco` runs the patched RTL against release 1.5's on
  six seeds with every output compared in every cycle, but the waits of
  `BUDGET` writes near a core reset, which are held to the bound.
- The toggle clear. Release 1.5's sign-off reports time its release as
  recovery and removal at the toggles, so no constraint was needed.

Releases are named by their commits: release 1.5 is 14c972e, release 1.4
335cbe4, release 1.3 7b906d8, release 1.2 e183a11, release 1.1 a3dfa5a and
release 1.0 f166edd. `make` and `make VARIANT=compact` build release 1.5's
layouts, whose views `make frozen-views` holds to their recorded SHA-256,
and `make eco` and `make VARIANT=compact eco` make release 1.6 on them. An
older release is rebuilt from its commit in a worktree of its own, with a
build folder of its own:

    git worktree add --detach ../aracari-1.3 7b906d8
    cd ../aracari-1.3 && make BUILD=/path/to/build-1.3 && make eco BUILD=/path/to/build-1.3

At 7b906d8, `make` builds release 1.2's layout and views into
`build/flow/handoff/`, and `make eco` then makes release 1.3 on it, in
`build/eco/handoff/` (`make eco` alone cannot start from an empty build
folder).

Left open or unchecked, as plain statements:

- The waits of `BUDGET` writes near a core reset differ from release 1.5's
  in either direction after a write that meets the rise of
  `STATUS.CORE_RESET`, because release 1.5 sends that value twice and
  release 1.6 once; each stays within the bound. The plan expected a write
  just after `STATUS.CORE_RESET` falls to wait 1 or 2 cycles instead of
  about 5, but the directed bench measured 3 on both releases.
- The proof models both clocks at a fixed 5:14 ratio from a free phase, with
  one late edge at each synchronizer, and leaves out the core beyond the
  crossing. That no tile starts between the core taking an older budget
  after a reset and the resend rests on the benches.
- The ECO's sign-off bench, coverage and mutants ran first after the first
  ECO route, not before any layout work as planned; they gave the same
  figures as later runs.
- The straps' own drop on the chip's TopMetal2 (up to 3.90 mV fed from one
  end) lies outside the block, and sign-off's IR figure leaves it out.
- The Liberty models leave out the through- and to-exceptions of the
  constraints and the shift mode. In this block that touches no port arc,
  but `rst_n` appears with a plain setup check.
- The power figures rest on one workload of four noise tiles and on activity
  without cell delays, so glitch power is left out.
- Sign-off's DRC does not check metal density, which the flow's fill does
  not target, and takes the SRAMs as black boxes. The kit's extra DRC rules
  were run on release 1.5's GDS of each product, not on the ECOs'.
- Six mutants survive sign-off's bench (26 of 30 and 18 of 20 caught), the
  same ones as at release 1.5. Four of them are caught by the project's own
  benches, and two change no reachable behaviour; `runs/mutants.rst` gives
  the reasons.
- In scan capture the root gate is always open, so its enable logic is not
  observed through the gate in capture.
- Three locked benches (`reset_check_tb.sv`, `gate_activity_tb.sv`,
  `reset_order_tb.sv`) still run their clock at 8.695 ns, which tests
  function, not timing.
- The derivative's hold margin is 24 ps over the floor of 0.1 ns, and its
  worst setup path, in the lifting engine, keeps 0.300 ns against the
  standard's 0.578 ns.

## Building

You need the tools of `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with
pytest, and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs: model and script tests, sign-off's source checks (lock, design, bench, coverage, mutants), synthesis and placement, equivalence, sign-off's early checks, the floorplan, gating, spare-cell, reset, scan, reset-order, clock-gate, unit-clock, budget, lockstep, short-reset, framing hold-off and toggle hold checks, each surviving mutant against its check, sign-off's lock, design and bench checks on the ECO's configuration, the held-write bench and the lockstep against release 1.5, then the compact derivative's placement, early checks, floorplan and spare checks |
| `make` | The standard product's layout to GDS, with the hold repair on the routed layout, and the hand-off views in `build/flow/handoff/`: GDS, abstract LEF, Liberty for the slow and fast corners, netlist, SPEF, stand-alone SDC for each mode and corner (read back in the timer), and the power report |
| `make VARIANT=compact` | The same for the compact derivative, in `build/compact/`; any target takes the setting |
| `make eco` | Release 1.6's metal-only ECO on the routed database: the patched copy of the RTL and bench, its synthesis, the spares rewired and routed, the layout and wire checks, equivalence with the patched RTL, the views in `build/eco/handoff/` (`build/compact/eco/handoff/` with `VARIANT=compact`), power and a picture of the new nets |
| `make signoff` | Both products' layouts built, then both ECOs, then for each product and each ECO the sign-off command at the release bars with its own configuration, the project's own checks on the final or ECO netlist (`final-checks`, `eco-final-checks`) and a margin table, then the ECO's proofs, directed bench and lockstep; it fails if any of them fails |
| `make frozen-views` | The product's rebuilt hand-off views of release 1.5 against their recorded SHA-256 |
| `make held-budget` | The directed bench of a held `BUDGET` write across a core reset, on the patched RTL and on release 1.5's (a listed miss); `make held-budget-netlist` runs it on a netlist |
| `make lockstep-eco` | The patched RTL against release 1.5's on paired buses, every output compared in every cycle but the waits of `BUDGET` writes near a core reset, held to the bound |
| `make proofs-eco` | The held write's wait bound on the patched RTL and on release 1.5's, and the response gate on the patched RTL (not in CI, about 2 minutes) |
| `make signoff-record`, `make signoff-record-eco` | The sign-off command without the release bars on the product's or its ECO's configuration, renewing `runs/signoff.csv` |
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
| `doc/` | specification (with floorplan, clocking, SRAM clock leads, repair plan, RTL freeze, supply straps, release 1.6's ECO and the compact derivative), interface, integration notes, design review table |
| `model/` | reference model and decoder |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, reset, reset-order, clock-gate, scan shift and power benches |
| `tests/` | model and script tests, bench vectors (`tests/cases/`), the unit clock and lockstep benches (`tests/gating/`), the short-reset and held-write benches (`tests/eco/`), the framing hold-off bench (`tests/crossing/`), the clock gate and wait-bound proofs (`tests/proofs/`), survivor patches (`tests/mutants/`) |
| `constraints/` | SDC by mode |
| `eco/` | release 1.6's RTL and bench patches, the ECO's layout scripts, settings and make include, and release 1.5's recorded view sums |
| `flow/` | floorplan, scan, placement, spare cells, clock tree, routing, routed hold repair, finish and hand-off scripts, slack classes, settings of each product, pin order, extra checks, release 1.3's abstract as a reference |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | floorplan, gating, spare-cell, hand-off, abstract and power checks, slack classes, margin table, the ECO's net splice, wire comparison and picture |
| `signoff/` | sign-off configuration of each product and of each product's ECO, the extra-rules and ideal-pin configuration, strap feed points, locked limits, pending items |
| `runs/` | run table, records, sign-off figures and layout pictures |
