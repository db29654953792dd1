# Pasni-DET

Pasni-DET is one of the six M-algorithm joint offset-and-data detectors of a two-reader (TDMR) hard-disk read channel.
Every bit time it takes one 8-bit equalized sample from each reader, tracks the data bits and the reader offset jointly with M = 6 survivors, gives a tentative decision 6 core cycles after the sample, and streams final decisions with a 4-bit reliability 196 bit times later while it adapts its two response tables.
It is built flat in ASAP7 at 850 MHz, with ten SRAMs, and signed off at SS, 0.63 V, 100 C.

<img src="doc/figures/floorplan.png" width="640" alt="Placement of the routed block, wires left out">

The routed block that commit 246b71d builds, before fill and with its wires left out, drawn by `make picture` (`flow/picture.tcl`): delay buffers at the north-west with their pin channels, response tables in the north middle with the sparse ECO room between and below them, history banks and reversal buffers in the east, and the band of west port registers along the west edge.
The same block with its wiring is in [doc/figures/routed.png](doc/figures/routed.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the notes for the channel top in [doc/integration.rst](doc/integration.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the whole sign-off run recorded in `runs/signoff.csv`, on the layout that commit 246b71d builds (M = 6), unless the last column names another run.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock, setup at SS | 1176 ps (850 MHz), 35 ps uncertainty, 5% OCV | +52.4 ps | sign-off, `func` |
| hold at FF | 8 ps uncertainty | +13.7 ps | sign-off, `func` |
| AXI clock | 2352 ps, generated from `clk` | timed with `clk` | sign-off, `func` |
| scan shift | 10 ns | met | sign-off, `shift` |
| west, east, north port budgets | 765, 530, 940 ps | met (inside the setup and hold figures), port skew 18 ps | sign-off |
| sample to tentative decision | at most 7 core cycles | 6 | bench, every run |
| throughput | one bit every two core cycles | 2.000 cycles per bit | bench, `test=workload` |
| outline | rectangle 1.5:1, 52% utilization | core 167.2 x 111.5 um (1.499:1), 53.3% | sign-off placement |
| signal layers | M1 to M7, M8 and M9 power only | no signal wire on M8 or M9 | sign-off routing |
| SLVT share | at most 32% of cells | 1.8% | `make targets` |
| static IR drop at SS | at most 3% per rail | 2.49% (15.7 mV) at 55.3 mW | sign-off ir |
| size | about 50,000 cells | 52,421 synthesized, 57,411 placed | sign-off size and placement |
| table write-enable setup slack at SS | at least 250 ps kept for the ECO | 664 ps | `make targets` |
| DRC, LVS, router | no marker beyond a stock block's | 0 router violations, DRC and LVS pass | sign-off |
| coverage | 90% of lines and branches | 100% and 100% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off |

The SRAM timing rests on the kit's typical-only views with a 10% derate, so every figure that includes an SRAM is an estimate.

## Status

The base revision gives SIGNOFF PASS in the whole sign-off run above, and `make signoff` from a clean checkout of commit 246b71d repeated it with the same figures (`runs/first_full_pass.rst`), and the project's own checks pass on it: scan shift through all five chains (`make scan_shift`), the four-state run (`make fourstate`) and the targets that the sign-off does not measure (`make targets`).
The RTL is frozen at commit d1a3375 (M = 6, 52,431 cells, die 171.3 x 114.2 um), as `doc/plan.rst` records.
The reliability-threshold ECO (CTRL.THRESHOLD suppresses the table writes of a decision whose reliability is below it) is a script on the routed base database, with its RTL, bench and document changes as patches in `eco/` that make applies to copies (`runs/eco.rst`).
Its own sign-off (`signoff/pasni_det_eco.toml`, with the same limits and a frozen table against the base) also gives SIGNOFF PASS, recorded in `runs/signoff.csv` as `pasni_det-eco`:

| ECO figure | limit | measured |
| --- | --- | --- |
| cells added and moved | at most 150 | 29 added, 0 moved (10 dead cells of the old cones removed) |
| frozen ports, pins, outline, placement, clock tree | unchanged | unchanged, apart from the listed new and removed cells |
| setup at SS, hold at FF | not negative | +52.4 ps, +13.7 ps |
| table write-enable setup slack at SS | | 595 ps |
| IR drop | at most 3% | 2.49% |
| equivalence of the routed ECO netlist with the patched RTL | proved | proved (`make eco_equivalence`) |

`make signoff` rebuilds and signs off both revisions.

## Use

The test command is

    make ci

It runs the flow through placement with its floorplan, scan and constraint checks, the sign-off command's early run on the placed layout, an equivalence proof of the placed netlist against the RTL, and the sign-off command's function checks (lock, design, bench, coverage, mutants).
`make signoff` rebuilds everything from the RTL to GDS and runs the whole sign-off with the project's own checks, and `make handoff` writes the views for the channel top.

The build needs the machine's tools: the `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 kit of OpenROAD-flow-scripts.
Results go to `build/`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the SRAMs and the clock gate cell |
| `tb/` | reference model, testbench, scan shift testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks of the layout |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
| `doc/` | specification, interface, integration notes, design review |
| `tests/cases/` | bad inputs that the project's checks must reject |
