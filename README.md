# Aracari-LZC

Aracari-LZC is the listless zerotree wavelet image compressor of a spacecraft
camera SoC, built as one flat hard macro, `aracari_lzc`, in IHP SG13G2.
It takes 64 x 64 tiles of 12-bit pixels on a 48-bit AXI4-Stream port,
applies three levels of reversible 5/3 lifting in place, codes the
coefficients bit plane by bit plane without lists, and sends each tile on a
32-bit AXI4-Stream port, truncated at a programmed byte budget. An AHB-Lite
slave on the 50 MHz fabric clock holds the budget, start, status and
interrupt. A root clock gate stops the core clock while the core is idle.
In the standard and compact products the block has six SRAM macros and,
at four lanes, 13,701 synthesized standard cells, with 264 spare cells for
metal-only changes, and its core clock runs at 140 MHz (7.142 ns).

Release 1.7 has three products. The first two are release 1.6's, each
release 1.5's layout changed in metal alone, so that a `BUDGET` write held
behind another completes within 6 fabric cycles when a core reset begins:

- **The standard product** in the requirements' outline of 1,200 x 1,800 um
  (2,160,000 um2) at 54% utilization. It drops into release 1.3's chip
  floorplan.
- **The compact derivative**, for die cost: 1,090 x 1,635 um
  (1,782,150 um2), 82.5% of the standard's die. Its outline is derived in
  the specification, and its floorplan has a 200 um coder channel that
  holds the lifting engine's overflow beside the narrower logic strip.
- **The b1024 derivative**, new in release 1.7, at the requirements' core
  clock of 115 MHz (8.695 ns): both coefficient banks share two
  `RM_IHPSG13_1P_1024x64_c2_bm_bist` macros instead of four 512 x 64 ones,
  so the block carries four SRAMs, in 1,020 x 1,530 um (1,560,600 um2),
  72.3% of the standard's die. Its function, ports, pin order, register map
  and bitstreams are release 1.6's. A bank store arbitrates the two macros
  with the coding side first, so the tile interval stays 15,428 cycles.
  Its changed modules live in `b1024/rtl/`, and `make VARIANT=b1024`
  builds it.

Both ECOs wire the same four spare cells of the cluster beside the control
unit on Metal1 to Metal3, with no cell added, moved or resized, and keep
every mask from Via3 up. The RTL, constraints and scripts of release 1.5
stay as they are, and `make` still rebuilds release 1.5's layouts; the
change is a patch in `eco/` and a scripted stage on each routed database.

![Routed layouts of the three products](runs/route_products_1_7.png)

The routed layouts of the standard product (left), the compact derivative
(middle) and the b1024 derivative (right), at the same scale: the SRAMs in
one column on the east edge, the logic strip to their west, the signal pins
on the west edge, clocks, resets and scan on the south edge.

## Targets and results

The standard's and compact's figures are from the release run of release
1.6, release-9, and the release run of release 1.7, release-11, gave them
again: `make signoff` from a clean checkout, which builds both layouts of
release 1.5 from the RTL, makes each product's ECO on its routed database,
runs the sign-off command at the release bars on every configuration, then
each product's and each ECO's own checks (`runs/release_1_6.rst`,
`runs/release_1_7.rst`). The figures are those of the ECO products, which
equal release 1.5's where the table gives one figure. Sign-off extracts its
own parasitics, with maximum RC at the slow corner and minimum RC at the
fast one, and 5% OCV. Power figures come from `make power` at the typical
corner with the bench's activity. Where the two products' limits differ,
the cell gives both. The b1024 derivative's table follows.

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

The b1024 derivative's figures are from release-11, at the release bars of
`signoff/aracari_lzc_b1024.toml`, and equal those of run b1024-3 in a
working build folder (`runs/release_1_7.rst`):

| Target | Limit | b1024, 1,020 x 1,530 um |
|---|---|---|
| Die area | at most 1,764,536 um2, goal at the derived outline of 1,560,600 um2 | 1,560,600 um2 (72.3% of the standard's) |
| Core clock, setup, slow_1p08V_125C, 5% OCV | slack >= 0 at 8.695 ns (0.261 ns uncertainty) | +0.645 ns |
| Setup, typical and fast | slack >= 0 | +2.879 ns and +3.338 ns |
| Hold, fast_1p32V_m40C, func and shift | at least +0.100 ns | +0.115 ns |
| Hold, slow_1p08V_125C | slack >= 0 | +0.372 ns |
| Removal, fast_1p32V_m40C | at least +0.100 ns | +0.217 ns |
| Scan shift mode, 25 MHz, worst setup | slack >= 0 | +7.675 ns |
| I/O budgets, crossings, port register skew | as released; skew at most 0.5 ns | met, all crossings bounded, skew 0.111 ns |
| Throughput, 4 lanes | at most 15,724 cycles a tile in the workload run | 15,428 cycles on the RTL and the final netlist, as the cycle model gives |
| First tile, every unit free | first bitstream beat at most 6,799 cycles after the last pixel beat | 6,761 cycles (cycle model 6,761) |
| Imager rate | 1 beat queued at most in the sustained run | 1 beat |
| Full-load standard-cell power at 115 MHz | at most 13.61 mW | 13.18 mW, 114.6 pJ a cycle |
| Idle and half-load power, standard cells | at most 4% and 56% of full load | 3.5% and 54.5% |
| SRAM power at full load, reported | beside the compact's and release 1.3's | 13.56 mW by the power analysis (compact 5.58 mW, release 1.3 4.59 mW); the bank macros 18.62 mW by access counts (compact 16.82 mW, release 1.3 13.81 mW) |
| Flops behind clock gates | at least 98% | 98.6% (3,745 of 3,798) |
| Static IR drop, fed at the strap crossings | at most 3% a rail | 0.094% VDD, 0.089% VSS |
| DRC, LVS, antennas, router rules | clean | 0, clean, 0, 0 |
| DRC with the kit's extra rules (`make VARIANT=b1024 drc-extra`) | no marker | 0 markers, 862 rules (run drc-extra-b1024-3) |
| Pins | the standard's names, layers, edges and order | `compare-standard` and `pin-order` pass, every pin moved |
| Equivalence, netlist to RTL | proved | proved (3,780 registers, 1,008 macro inputs) |
| Coverage | 90% of lines and branches | 99.6% and 98.0% |
| Mutants caught, sign-off's bench alone | 85% of 30, 70% of 20 in control | 90% and 80%; each of the 7 survivors fails a project check or is argued (`runs/mutants.rst`) |
| Spare cells | 1 to 2% of the logic cells, clusters beside the root gate and the control unit | 252 in 21 clusters (1.80%), 19.1 um from the root gate |
| Bank store, formal | never two accesses to a macro in a cycle, each requester within its bound; fails with the priority reversed | proved (`make VARIANT=b1024 proofs-b1024`): one access a macro a cycle, coding side never refused, waits of at most 7 (lifting read), 8 (lifting write), 12 (loader), at most 3 FIFO words; fails with the loader or the lifting write ahead of the coding side |
| Held `BUDGET` write, formal at 10:23 and bench | wait bound on the derivative's RTL | proved at most 6 `hclk` cycles, 5 refuted, release 1.5's control unit refuted; bench 252 variants pass, longest wait 5 `hclk` cycles |
| Bitstreams against release 1.6 | equal tile for tile on seeds without core resets, whole tiles equal to the model's with them | 6 seeds pass (`make lockstep-b1024`) |
| Sign-off | `signoff run --release`: SIGNOFF PASS, nothing pending | SIGNOFF PASS, 30 checks |

CI (`.ci/run` on a clean clone with an empty HOME, at most 20 minutes)
took 10 min 45 s for the three products' checks in run ci-1.7-2, on
af3942a, where release 1.6's took 10 min 49 s (run ci-1.6).

## Status

Release 1.7 is commit 85d7f37. Its release run, release-11, is
`make signoff` from a clean checkout of that commit with an empty build
folder, 45 min 57 s: it built the standard's and compact's release 1.5
layouts and the b1024 derivative's layout from the RTL side by side, made
each of the first two products' ECO on its routed database, and signed off
all five configurations at `--release` (`signoff/aracari_lzc.toml`,
`signoff/aracari_lzc_compact.toml`, `signoff/aracari_lzc_eco.toml`,
`signoff/aracari_lzc_compact_eco.toml` and
`signoff/aracari_lzc_b1024.toml`). All five ended with SIGNOFF PASS and
nothing open (30 checks for each product, 31 for each ECO with its frozen
check), and every own check passed on the three products and both ECO
netlists, as did the ECO's proofs, directed bench and lockstep and the
derivative's proofs, held-write bench and lockstep. The rebuilt release 1.5
and release 1.6 views equal their recorded SHA-256, and the derivative's
views equal run b1024-3's. `signoff/pending` is empty. A first release
run, release-10 on dbd0842, passed in 44 min 29 s before the bank macro
instances were named `W0` and `W1`. The head of `main` adds to 85d7f37
the run record, these
documents and the run table; `runs/release_1_7.rst` gives the figures and
the derivative's view sums.

Release 1.7's additions, each with its report in the run record:

- The derivative's memory. Word *w* of bank *b* lies in macro `W0` or `W1`
  by the parity of *w*, at address `{b, w[9:1]}`. Each macro serves one
  access a cycle: the coding side's read first, then the lifting engine's
  write, its read, and the loader's write, which moves ahead of the engine
  after 12 lost cycles. The lifting engine is release 1.5's, paused by a
  clock gate while it waits, with a 2-entry write queue and a 4-word read
  data FIFO. The specification derives the 115 MHz clock from the
  1024 x 64 macro's read arc, and checks the arbitration with a cycle
  model (`model/store_cycles.py`): tile interval 15,428 cycles with 965 to
  spare at the worst phase, first tile 6,761 cycles.
- The outline. The specification derives 1,020 x 1,530 um from the
  derivative's own traffic across the strip on its first global routes
  (442 nets at the busiest cut), and the goal on `die_area_um2` was set
  before the first detailed route (`runs/b1024_layout.rst`).
- The power. The first layout, run b1024-1, missed the full-load bar
  (13.93 mW against 13.61) because the store's write data registers took
  every request's clock. Each macro's write data now has its own gate, and
  run b1024-2 drew 13.46 mW. Run b1024-3, the layout of the release, with
  the bank macro instances named `W0` and `W1`, draws 13.18 mW.
- The checks. The locked bench on the derivative's RTL and final netlist,
  the formal property of the bank store (`make VARIANT=b1024 proofs-b1024`),
  the held-write bench and wait-bound proof on its control unit, the
  lockstep against release 1.6 (`make lockstep-b1024`), a directed bench of
  the store (`make VARIANT=b1024 store-b1024`), the unit clock bench on its
  instance names, and the mutation survivors against their checks (`make
  VARIANT=b1024 mutant-tests-b1024`).
- The released products. `make eco-views` holds both ECOs' rebuilt views to
  release 1.6's recorded SHA-256, and the kit's extra DRC rules ran on both
  ECO GDS with no marker (`make eco-drc-extra`).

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
release 1.0 f166edd, and release 1.6 b399f2f. `make` and `make
VARIANT=compact` build release 1.5's layouts, whose views `make
frozen-views` holds to their recorded SHA-256, `make eco` and `make
VARIANT=compact eco` make release 1.6 on them, whose views `make eco-views`
holds to theirs, and `make VARIANT=b1024` builds release 1.7's derivative. An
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
  run outside the release bars, by hand: on release 1.5's GDS of each
  product, on both ECO GDS and on the b1024 derivative's.
- Six mutants survive sign-off's bench (26 of 30 and 18 of 20 caught), the
  same ones as at release 1.5. Four of them are caught by the project's own
  benches, and two change no reachable behaviour; `runs/mutants.rst` gives
  the reasons.
- In scan capture the root gate is always open, so its enable logic is not
  observed through the gate in capture.
- Three locked benches (`reset_check_tb.sv`, `gate_activity_tb.sv`,
  `reset_order_tb.sv`) still run their clock at 8.695 ns, which tests
  function, not timing.
- The compact derivative's hold margin is 24 ps over the floor of 0.1 ns,
  and its worst setup path, in the lifting engine, keeps 0.300 ns against
  the standard's 0.578 ns. The b1024 derivative's hold margin is 15 ps over
  the floor, on a scan input between two of the coder's registers.
- The power analysis gives the SRAMs far less than the banks' access counts
  at the kit's energy an access: 3.21 mW against 16.82 mW for the compact's
  bank macros at full load, 11.61 mW against 18.62 mW for the b1024
  derivative's. It weights each access condition of a macro by the activity
  of its pins, and the cause of the gap was not traced. The
  integration notes give both figures.
- `make bench` judges each run by its last line, so an assertion of the RTL
  that fails while the bench prints BENCH PASS goes unseen there; `make
  bench-run`, the mutant tests and sign-off's own bench check the exit
  status.
- In the b1024 derivative, `make lockstep-b1024` bounds neither a tile's
  latency nor the lifting engine's pause, so a hang that a later core reset
  ends passes it (mutation survivor 104, which `make VARIANT=b1024
  store-b1024` catches). Survivor 108, a term of the write queue's hazard
  check, is argued to change no grant and passes every check.
- The derivative's bank macro instances `W0` and `W1` stand in the store,
  so the netlist names them `u_store.W0.u_macro` and `u_store.W1.u_macro`.
  A trial that moved them to the top level gave a layout whose routed hold
  repair overflowed 4 gcell edges at the bank channel's mouth (run
  w01-trial), and was not taken.
- The formal property of the bank store leaves the lifting engine's and the
  loader's requests free, and models the sequencer and the coding side's
  passes abstractly, so its bounds of 7 and 8 cycles on the lifting
  engine's read and write exceed the cycle model's measured 5 and 5. The
  lower figures, and that the engine never reads a word whose write still
  waits in the queue, rest on the cycle model of release 1.5's schedules.
  The proof does not model the macros' contents.

## Building

You need the tools of `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with
pytest, and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs: model and script tests, sign-off's source checks (lock, design, bench, coverage, mutants), synthesis and placement, equivalence, sign-off's early checks, the floorplan, gating, spare-cell, reset, scan, reset-order, clock-gate, unit-clock, budget, lockstep, short-reset, framing hold-off and toggle hold checks, each surviving mutant against its check, sign-off's lock, design and bench checks on the ECO's configuration, the held-write bench and the lockstep against release 1.5, the compact derivative's placement, early checks, floorplan and spare checks, then the b1024 derivative's lock, design and bench checks, synthesis, placement, equivalence, early, floorplan, gating and spare checks, reset order, clock-gate and unit-clock benches, the store bench, the held-write bench, the lockstep against release 1.6 and its mutants against their checks |
| `make` | The standard product's layout to GDS, with the hold repair on the routed layout, and the hand-off views in `build/flow/handoff/`: GDS, abstract LEF, Liberty for the slow and fast corners, netlist, SPEF, stand-alone SDC for each mode and corner (read back in the timer), and the power report |
| `make VARIANT=compact` | The same for the compact derivative, in `build/compact/`; any target takes the setting |
| `make VARIANT=b1024` | The same for the b1024 derivative, in `build/b1024/`, from `b1024/rtl/` and the unchanged modules of `rtl/` |
| `make eco` | Release 1.6's metal-only ECO on the routed database: the patched copy of the RTL and bench, its synthesis, the spares rewired and routed, the layout and wire checks, equivalence with the patched RTL, the views in `build/eco/handoff/` (`build/compact/eco/handoff/` with `VARIANT=compact`), power and a picture of the new nets |
| `make signoff` | The three products' layouts built, then the standard's and compact's ECOs, then for each product and each ECO the sign-off command at the release bars with its own configuration, the project's own checks on the final or ECO netlist (`final-checks`, `eco-final-checks`) and a margin table, then the ECO's proofs, directed bench and lockstep, and the b1024 derivative's proofs, held-write bench and lockstep; it fails if any of them fails |
| `make frozen-views` | The product's rebuilt hand-off views of release 1.5 against their recorded SHA-256 |
| `make eco-views` | The product's ECO hand-off views against release 1.6's recorded SHA-256 (`ECO_VIEWS_FOLDER` names another folder, such as a release run's) |
| `make VARIANT=b1024 proofs-b1024` | The bank store's formal property (one access a macro a cycle, each requester's wait bound), which must fail with the priority reversed, and the held write's wait bound at the clocks' ratio of 10:23 |
| `make VARIANT=b1024 lockstep-b1024` | The derivative against release 1.6 at transaction level: bitstreams, responses and interrupts in order on seeds without core resets, and every whole tile against the model's with them |
| `make VARIANT=b1024 held-budget-b1024`, `store-b1024`, `unit-clocks-b1024`, `mutant-tests-b1024` | The held-write bench at the derivative's period, the store's directed bench against a model of both banks, the unit clock bench on its instance names, and each survivor of its mutation draw against its check |
| `python3 model/store_cycles.py` | The cycle model of the store's arbitration, which prints every figure of the specification's derivative section and fails if a bound is missed (`model/record_store_schedules.py` records the schedules first) |
| `make held-budget` | The directed bench of a held `BUDGET` write across a core reset, on the patched RTL and on release 1.5's (a listed miss); `make held-budget-netlist` runs it on a netlist |
| `make lockstep-eco` | The patched RTL against release 1.5's on paired buses, every output compared in every cycle but the waits of `BUDGET` writes near a core reset, held to the bound |
| `make proofs-eco` | The held write's wait bound on the patched RTL and on release 1.5's, and the response gate on the patched RTL (not in CI, about 2 minutes) |
| `make signoff-record`, `make signoff-record-eco` | The sign-off command without the release bars on the product's or its ECO's configuration, renewing `runs/signoff.csv` |
| `make slack-classes` | Setup slack at the slow corner by path class, placed, on the tree stage's global routes with their overflow, and routed; `make slack-classes-early` stops before detailed routing |
| `make compare-abstract` | The standard's hand-off LEF against release 1.3's abstract: outline, pins, edge order, supply shapes |
| `make VARIANT=compact compare-standard` | The derivative's LEF against the standard's: the same pin names, layers, edges and order, with the outline and position changes listed |
| `make pin-order` | The hand-off LEF's pins along each edge in the hub's order |
| `make drc-extra` | The kit's DRC with its extra rules on the final GDS, which the release bars leave out at this size |
| `make eco-drc-extra` | The same rules on the GDS and DEF in `ECO_DRC_FOLDER`, for the ECOs' layouts |
| `make products-picture` | The three products' routed layouts side by side at one scale, from their build folders |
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
| `doc/` | specification (with floorplan, clocking, SRAM clock leads, repair plan, RTL freeze, supply straps, release 1.6's ECO, the compact derivative and the b1024 derivative), interface, integration notes, design review table |
| `model/` | reference model and decoder, the b1024 store's cycle model and its schedule recorder |
| `rtl/` | SystemVerilog, one module a file |
| `b1024/` | the b1024 derivative's changed modules (`b1024/rtl/`), file list, design description, constraints and README |
| `tb/` | top-level testbench, reset, reset-order, clock-gate, scan shift and power benches |
| `tests/` | model and script tests, bench vectors (`tests/cases/`), the unit clock and lockstep benches (`tests/gating/`), the short-reset and held-write benches (`tests/eco/`), the framing hold-off bench (`tests/crossing/`), the clock gate and wait-bound proofs (`tests/proofs/`), survivor patches (`tests/mutants/`), the b1024 derivative's lockstep, store and unit clock benches and survivor patches (`tests/b1024/`) |
| `constraints/` | SDC by mode |
| `eco/` | release 1.6's RTL and bench patches, the ECO's layout scripts, settings and make include, and the recorded view sums of release 1.5 and of each ECO |
| `flow/` | floorplan, scan, placement, spare cells, clock tree, routing, routed hold repair, finish and hand-off scripts, slack classes, settings of each product, pin order, extra checks, release 1.3's abstract as a reference |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | floorplan, gating, spare-cell, hand-off, abstract and power checks, slack classes, margin table, the ECO's net splice, wire comparison and picture, the products' picture |
| `signoff/` | sign-off configuration of each product and of the standard's and compact's ECOs, the extra-rules and ideal-pin configurations, strap feed points, locked limits, pending items |
| `runs/` | run table, records, sign-off figures and layout pictures |
