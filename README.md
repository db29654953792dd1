# Pasni-DET

Pasni-DET is one of the six M-algorithm joint offset-and-data detectors of a two-reader (TDMR) hard-disk read channel.
Every bit time it takes one 8-bit equalized sample from each reader, tracks the data bits and the reader offset jointly with M = 6 survivors, gives a tentative decision 6 core cycles after the sample, and streams final decisions with a 4-bit reliability 196 bit times later while it adapts its two response tables.
It is built flat in ASAP7 at 850 MHz, with ten SRAMs, and signed off at SS, 0.63 V, 100 C.
A 950 MHz grade of the same RTL fits the same slot, for a channel that runs six instances at 475 Mb/s.
An eight-survivor derivative (M = 8) at 850 MHz, release 1.4, keeps more paths through a noisy sector in an outline of its own, release 1.5 adds its threshold ECO revision, and release 1.6 lays both out again with a balanced clock tree and targeted repair.

<img src="doc/figures/floorplan.png" width="640" alt="Placement of the routed block, wires left out">

The routed base block of release 1.2 (commit 99739e2), before fill and with its wires left out, drawn by `make picture` (`flow/picture.tcl`): delay buffers at the north-west with their pin channels, response tables in the north middle with the sparse ECO room between and below them, history banks and reversal buffers in the east, and the band of west port registers along the west edge.
The 32 spare clusters are too small to tell apart at this scale; their places are in `views/base/spares.csv`.
The same block with its wiring is in [doc/figures/routed.png](doc/figures/routed.png), and the 950 MHz grade of the same release in [doc/figures/floorplan_950.png](doc/figures/floorplan_950.png).
The eight-survivor derivative's second revision, drawn the same way at the same width, is in [doc/figures/floorplan_m8.png](doc/figures/floorplan_m8.png) (commit 5e4fe57, layout 2i of `runs/m8.rst`, Second revision); its die is 27% larger.

## Skip-count mend (after release 1.6)

Every revision up to release 1.6 broke one rule of the specification: when the core takes an AXI table access at a padding slot's go cycle, the first AXI edge of an AXI reset ends that cycle, and a start sample replaces the padding slot, the access is dropped, and the adaptation due at the new slot's go must be done and not counted.
The RTL skipped that adaptation and counted it in SKIP_COUNT.
The mend (`doc/plan.rst`, Skip-count mend; `runs/skip_mend.rst`) changes three lines of `adaptation.sv` in every revision, as one more patch on each revision's patched copy, with the frozen RTL and the released patches kept, so make still rebuilds every released layout as the start of its mended one.

* twelve bench cases place reads, low-half reads and staged writes on both tables against a replaced padding slot, with and without the AXI reset, and check each case's alignment cycle by cycle; they are the run `test=replaced_reset` in the frozen bench and open `test=axi_reset` in the four others (the sign-off allows twelve runs), fail on the RTL of every released revision and pass on the mended RTL of all five, beside every other run
* the 850 MHz block with ID 0x50440001 (`fix`), its 950 MHz grade (`950_fix`) and the derivative (`m8_fix`) take the mend in metal alone on their release 1.2 and release 1.6 layouts (34, 36 and 36 spare gates), the LOWREL_LEVEL revisions of both grades (`metal`, `950_metal`) are release 1.3's change made again on the mended layout of their grade (52 and 55 more spares: 50 and 53 spare gates and 2 spare flops), and the two threshold ECO revisions are made again by their script with both patches (64 and 61 cells added)
* the cone patch can give a base net a new driver in place of copying every end's cone, which keeps the table address multiplexers next to their memories (setup -600.7 ps at SS without it, +47.7 ps with it, our timing), and the threshold ECOs take its biased runs, without which the derivative's ECO failed the sign-off's register proof on SKIP_COUNT bit 0
* in the grade the router's new wiring stays at M6 and below (V6 blocked over the changed nets' reach but for a hole round each standing cut), since left free it took V6 and M7 for one branch, which `make metal_xor` rejected
* in the grade the mend holds the NAND2 and NOR2 spares near the AXI registers, so LOWREL_LEVEL's spares there are chosen by a refinement that may take an AOI22, OAI22, NOR2 or XOR2 spare for a simpler gate and weighs each changed end's estimated slack from the start's timing; its new nets take names of their own (`metal2_`), since with the mend's names the layout script had joined them to the mend's nets, which every earlier layout of that revision had suffered; and each changed layout now fails on any pin over its slew or load limits
* the sign-off judges each changed layout, and the 850 MHz threshold ECO, against the start's synthesized netlist with the changed cones copied in (`eco/netlist_patch.py`), since against a fresh synthesis its register proof left 78 to 91 survivor-select registers undecided; against it the proof passes in 4 minutes, the rtl check and gate-level bench tie the layouts to the mended RTL as before, and the project's own proof shows the sign-off netlist equal to the mended RTL (`make metal_signoff_equivalence`, `make eco_signoff_equivalence`, with the start's netlist without the mend failing it)

| configuration | layout | sign-off (`--record`, working build) | setup at SS, hold at FF (sign-off) | open |
| --- | --- | --- | --- | --- |
| `pasni_det_fix` | mend on release 1.2's layout, 34 spare gates | SIGNOFF OPEN, 29 passed, at 70c3c9d | +51.4 ps, +14.2 ps | frozen: the M1 tool row alone; the sign-off netlist is proved equal to the mended RTL, while the project's direct proof of the routed netlist was inconclusive (first pass) |
| `pasni_det_950_fix` | mend on release 1.2's layout, 36 spare gates, new wiring below V6 | SIGNOFF OPEN, 29 passed, at 70c3c9d with the views committed in 39f9dfa | +49.8 ps, +14.6 ps | frozen: the M1 tool row alone; every own check passes, with the sign-off netlist proved equal to the mended RTL, but the direct proof of the routed netlist, which was not run |
| `pasni_det_metal` | LOWREL_LEVEL on the mended layout, 50 spare gates and 2 spare flops more | SIGNOFF OPEN, 29 passed, at 70c3c9d | +50.9 ps, +14.2 ps | frozen: the M1 tool row alone; the sign-off netlist is proved equal to the mended RTL; the direct proof of the routed netlist and the other own checks were not run in this pass |
| `pasni_det_eco` | threshold ECO made again, 64 cells added, 41 removed | SIGNOFF PASS, 30 passed, at 70c3c9d | +50.8 ps, +14.2 ps | none in the sign-off; of `make signoff_eco` the targets, floorplan, four-state and scan-shift checks pass, the sign-off netlist is proved equal to the mended RTL, and the project's direct proof of the routed netlist against the mended RTL ends inconclusive (no relation found between the registers, 1,800 s), as the first pass's proof of `fix` did; not traced |
| `pasni_det_m8_eco` | derivative's threshold ECO made again, 61 cells added, 38 removed | SIGNOFF PASS, 30 passed, at bd374eb (first pass), with every own check of `make SURVIVORS=8 signoff_eco` passing and the routed netlist proved equal to the mended RTL | +45.0 ps, +14.0 ps | none |
| `pasni_det_m8_fix` | mend on release 1.6's layout, 36 spare gates | SIGNOFF OPEN, 29 passed, at 0759871, alone on the machine | +44.7 ps, +14.2 ps | frozen: the M1 tool row alone; every own check of `make SURVIVORS=8 METAL_CHANGE=fix signoff_metal` passes, with the sign-off netlist proved equal to the mended RTL, but the direct proof of the routed netlist, which was not run |
| `pasni_det_950_metal` | LOWREL_LEVEL on the grade's mended layout, 53 spare gates and 2 spare flops more, each changed end's cone copied, new wiring below V6 | SIGNOFF OPEN, 29 passed, at c9e4080 | +48.5 ps, +14.6 ps | frozen: the M1 tool row alone (173 enclosures counted); every own check of `make GRADE=950 METAL_CHANGE=lowrel_fix signoff_metal` passes, with the sign-off netlist proved equal to the mended RTL, but the project's direct proof of the routed netlist, which ends inconclusive (no relation found between the registers, 1,800 s), as on `fix` and the threshold ECO |

The layouts of `fix`, `950_fix`, `metal` and `m8_fix` rebuild byte for byte with the scripts of this pass, so their sign-offs above stand for them (`runs/skip_mend.rst`, Third pass).
The proof of the go_next reset mutant passes on the mended RTL of the 850 MHz block, its LOWREL_LEVEL revision (whose patched RTL the grade's LOWREL_LEVEL revision shares) and the threshold ECO (`make mutant_proof_metal`, also with `METAL_CHANGE=fix`, and `make mutant_proof_eco`). On the derivative's mended threshold RTL the go_next proof passes too (`make SURVIVORS=8 mutant_proof_eco`); its equal-state validity proof passes on that RTL as well (`make SURVIVORS=8 mutant_proof_m8_eco`, 14,982 of 14,982 points, 44 min), after a first run had been stopped to free memory for a sign-off. On the mended derivative without the threshold change (`m8_fix`) the go_next proof passes (`make SURVIVORS=8 METAL_CHANGE=fix mutant_proof_metal`, 15,528 of 15,528 points, 20 min), and its equal-state proof was not run.
CI passed on clean clones with an empty HOME (`.ci/run`): of 2c06ba1, which has every layout change of the third pass, in 24 min 1 s beside a mutant proof, and of 35673f6 in 21 min 58 s on an otherwise idle machine; the commit after it changes this README alone.
The mended layouts, their sign-offs and checks come from the working build at the commits named in `runs/skip_mend.rst`; no release run has been made of them.

## Release 1.6

Release 1.6 is the eight-survivor derivative's second base-layer revision, with its threshold ECO made again on it (`doc/plan.rst`, Eight-survivor derivative, Second revision; `runs/m8.rst`; `runs/eco_m8.rst`).
The derivative has no slot in the channel top yet, so its base layers could still change; its RTL, benches, ID, die, pins and supply pins do not.

* the clock tree keeps its root where it was balanced from, with a driver beside the `clk` pin, a shared buffer for the survivor loop's two clock gates, and the SRAM leaf buffers on taps: clock skew at SS 21.9 ps (49.6 ps before, 20.2 ps in the 850 MHz block) and port skew 11.4 ps
* setup repair on the failing ends alone and a recovery of SLVT cells to LVT wherever setup keeps 55 ps on the global routes: SLVT 6.9% of cells (22.2% before), leakage 2.36 mW at SS (2.95 mW), with setup +44.7 ps at SS and hold +14.2 ps at FF in both modes
* the die, core, signal pins and M9 supply pins equal release 1.4's (`make SURVIVORS=8 m8_outline`, with a failing case), and the five configurations of the 850 MHz block and its grade rebuild byte for byte (`eco/release14.sha256`)
* the threshold ECO on the new layout: 34 cells added, 10 removed, none moved, the start checked against `eco/release16_m8.sha256` with a failing case, and the router now holds the wiring of the nets that the ECO does not change (15 nets rerouted with unchanged pins, 87 before)
* both derivative revisions give SIGNOFF PASS with `--record` in the working build, with every project check; the hand-off views in `views/m8/` and `views/m8_eco/` are renewed
* open: the loop's candidate half loses 31.8 ps to skew, 1.2 ps over the 850 MHz block's worst (below)

The layouts of releases 1.4 and 1.5 are built from their release commits (a7a564b, 9ee570c); from this release on, `make SURVIVORS=8` builds the second revision.
Release 1.6 is commit ec65ed6. Its release run took a clean clone of that commit with an empty build folder (`runs/release.rst`): `make signoff` in one pass, with no target run by hand, rebuilt and signed off all seven configurations with `--record` and every own check (9,890 s; the two metal-only ones open on the M1 row alone, the other five SIGNOFF PASS), the five layouts of the 850 MHz block and its grade came out equal to release 1.4's and the derivative's to `eco/release16_m8.sha256`, and `make handoff` wrote and read back all seven hand-offs. `signoff run --release` then gave SIGNOFF PASS on the derivative's threshold ECO and the derivative. That clone was lost before the other `--release` runs, so a second clean clone of ec65ed6 signed off the base, the threshold ECO and the 950 MHz grade again with `make signoff` (stopped after the grade) and gave SIGNOFF PASS with `--release` on all three, with their layouts equal to release 1.4's. The two metal-only configurations have no `--release` run in release 1.6; in `make signoff` they are open on the M1 tool row alone, as before.

After release 1.6 the specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the integration notes were corrected and completed, and the documentation patches of every revision were made again from them, with no change to RTL, bench, constraints or layout (17fed11). Users should note two corrections: the east FIFO covers a stall of 62 core cycles at every phase while full words come every 8 cycles (not 64), and the valid and ready outputs fall at the first edge that samples a reset low, so the AXI master must be reset by the same edge as the block.

## Release 1.5

Release 1.5 adds the threshold ECO revision of the eight-survivor derivative (`pasni_det_m8-eco`), made as the 850 MHz block's threshold ECO was, by a script on the derivative's routed layout of release 1.4 (`doc/plan.rst` of the patched copy, Threshold ECO of the derivative; `runs/eco_m8.rst`; `doc/release.rst`):

* the RTL stays at d1a3375 and the testbench locked; the revision is the derivative's patches and then its own `m8/threshold_rtl.patch`, `m8/threshold_bench.patch` and `m8/threshold_doc.patch`, since the released threshold and LOWREL patches change the same lines; `make SURVIVORS=8 eco` builds it in `build/m8/eco`
* CTRL.THRESHOLD (CTRL[19:16]) beside LOWREL_LEVEL, acting on the same records independently (a record below both is counted and not adapted), ID 0x50440003 kept by release 1.0's rule, flush length unchanged
* the start equals release 1.4's derivative byte for byte (`eco/release14_m8.sha256`, checked by make, with a failing case); 34 cells added, 10 removed, none moved; the four new flops join the clock leaf of the table port and chain 4; the table write-enable setup slack at SS goes from 530 and 539 ps to 439 and 439 ps
* `signoff/pasni_det_m8_eco.toml` gives SIGNOFF PASS at the derivative's locked limits, recorded with `--record` in the working build at commit 5fe3433, and the project's proof shows the routed netlist equal to the patched RTL from any power-up state
* the derivative's second surviving mutant (equal-state flag validity) is now proved equivalent on the derivative's RTL and its ECO's, and so is its `go_next` mutant (`runs/mutant_proof.rst`)
* the derivative's clock skew (49.6 ps) is traced to layout d's root move after the tree was balanced; a driver beside the clock pin instead is kept unapplied in `runs/next_revision/m8_clock_tree.diff`, with a trial layout's figures in `runs/m8.rst` (Clock tree balance)

The six configurations of release 1.4 rebuild byte for byte in the working build (`eco/release14.sha256`).
Release 1.5 is commit 9ee570c. Its release run took a clean clone of that commit with an empty build folder (`runs/release.rst`): `make signoff` in one pass, with no target run by hand, rebuilt and signed off all seven configurations with `--record` and every own check (9,186 s; the two metal-only ones open on the M1 row alone, the other five SIGNOFF PASS), `make handoff` wrote and read back all seven hand-offs, and the six layouts of release 1.4 came out byte for byte. `signoff run --release` then gave SIGNOFF PASS on the derivative's threshold ECO, the base, the threshold ECO, the 950 MHz grade and the derivative, while both metal-only configurations failed on the frozen item `layer/M1` alone (the `tool:` row of `signoff/pending`), since the release bars allow no open item. The run spanned two working sessions: the derivative ECO's `--release` run ended the first, and the other six followed in the same clone with nothing changed or rebuilt.

## Release 1.4

Release 1.4 adds the eight-survivor derivative (`pasni_det_m8`), a base-layer design of its own at 850 MHz, and leaves the five released configurations as they were (`doc/plan.rst`, Eight-survivor derivative; `runs/m8.rst`; `doc/release.rst`):

* the RTL stays at d1a3375 and the testbench locked; the derivative is the LOWREL_LEVEL patches of release 1.3 and `m8/rtl.patch`, `m8/bench.patch` and `m8/doc.patch` (M = 8, ID 0x50440003, and the bench's two directed cases), applied to a copy, and `make SURVIVORS=8` builds it in `build/m8`
* 71,715 cells synthesized and 79,259 placed in a die of 193.1 x 128.8 um, sized from its own first synthesis at 52% utilization and 1.5:1, with the macros, pins, power grid, clock tree, five scan chains and 36 spare clusters of the 850 MHz block's scheme
* the survivor loop, a select of 8 from 48 candidates in one core cycle, closed at the first layout with no change to the RTL, with about 73 ps in each half; the sign-off gives +60.7 ps of setup at SS (on `dec_ready`, as in the 850 MHz block) and +14.5 ps of hold at FF
* `signoff/pasni_det_m8.toml` gives SIGNOFF PASS at the derivative's locked limits, recorded with `--record`, and the project's proof shows its placed and routed netlists equal to the patched RTL from any power-up state
* it needs a slot of its own in the channel top (`doc/integration.rst`, Eight-survivor derivative)

The five configurations of releases 1.2 and 1.3 rebuild byte for byte.
The two metal-only configurations now keep M1 in their sign-off's frozen masks, where the sign-off counts the M1 enclosure of each new V1 via as an M1 change while the layer XOR shows the M1 mask unchanged; that item is open in `signoff/pending` as a fault of the check (`tool:`), and `make metal_xor` stands in for it.
Release 1.4 is commit a7a564b. Its release run took a clean clone of that commit with an empty build folder (`runs/release.rst`): `make signoff` in one pass, with no target run by hand, rebuilt and signed off all six configurations with `--record` and every own check (the two metal-only ones open on the M1 row alone), `make handoff`, run again by name after a full disk stopped its first attempt, wrote and read back all six hand-offs, and `signoff run --release` gave SIGNOFF PASS on the derivative, the base, the threshold ECO and the 950 MHz grade, while both metal-only configurations failed on the frozen item `layer/M1` alone (the `tool:` row of `signoff/pending`), since the release bars allow no open item. The 950 MHz metal-only configuration's first `--release` run ended with the working session before its verdict and was run again by itself in the same clone, with nothing rebuilt.
The five released layouts equal release 1.3's byte for byte, and the derivative's equals the working build's.

## Release 1.3

Release 1.3 adds LOWREL_LEVEL (CTRL[21:20]), a level for LOWREL_COUNT, and the ID 0x50440002 to the 850 MHz block and the 950 MHz grade, as a change in metal alone on the spare cells of their release 1.2 layouts, whose base layers are already in the channel top (`doc/plan.rst`, Metal-only change; `runs/metal_eco.rst`):

* the RTL stays at d1a3375 and the testbench locked; the change is `eco/lowrel_rtl.patch`, `eco/lowrel_bench.patch` and `eco/lowrel_doc.patch`, applied to a copy
* the changed cones of the patched netlist, mapped onto spare gates, are joined to the nearest free spares of the release 1.2 routed layout, and only the changed nets are routed, with every other wire held: 57 spares and 124 nets in the 850 MHz block, 54 spares and 120 nets in the grade
* every cell, the fill, the clock tree, the outline and the pins stay as in release 1.2 (rebuilt byte for byte and checked against the checksums in `eco/release12.sha256`), and ten masks change, V1 to V5 and M2 to M6 (layer XOR)
* both changed layouts gave SIGNOFF PASS at their grade's locked limits, recorded with `--record` (`signoff/pasni_det_metal.toml`, `signoff/pasni_det_950_metal.toml`), and the project's proof shows each routed netlist equal to the patched RTL from any power-up state
* the threshold ECO revision is not part of this release; it stays as released in 1.2, without LOWREL_LEVEL and with ID 0x50440001

Release 1.3 is commit 9283cb9. Its release run took a clean clone of that commit with an empty build folder (`runs/release.rst`): `make signoff` in one pass, with no target run by hand, rebuilt and signed off all five configurations with `--record` and every own check, `make handoff` wrote and read back all five hand-offs, and `signoff run --release` gave SIGNOFF PASS on all five.
The layouts of that run equal those of the working build byte for byte, and the three of release 1.2 equal release 1.2's.
The three findings of release 1.2 are traced in `runs/release12_traced.rst`: the east inputs' hold cells, the grade's stamp on the base's abstract and the threshold ECO's proof, which now decides from any power-up state again.

## Release 1.2

Release 1.2 is commit 99739e2, the block's last base-layer revision before the channel top tapes out.
It holds the same three configurations as release 1.1, each laid out again with the RTL frozen at d1a3375 and the released threshold ECO patch, and with the outline, signal pins and M9 supply pins of release 1.0:

* 32 clusters of spare cells in every layout (448 cells with their ties: inverters, NAND2, NOR2, AOI22, OAI22, XOR2, a buffer, a hold cell, a tie-high and a scan flop on the clock tree and in a chain), placed after global placement and fixed, so that a later fix can be made in metal alone; `make handoff` writes each layout's spare map, committed as `views/*/spares.csv` (`doc/plan.rst`, Spare cells, hold repair and edge rows; `doc/integration.rst`, Spare cells)
* the scan chains stitched again along the clock tree, the kit's hold cells freed for hold repair, and a last stage that pads the few ends that routing leaves under the margin, so that the base holds 1,030 hold cells against 2,271 and the grade 701 against 2,412, with hold at FF of +14.2 and +14.6 ps (`runs/release12.rst`)
* taps and fill alone in the core's top and bottom rows, which removes the one-site gaps behind the GATE.S.1 markers
* a CI check that holds the grade's placement to the base's die, core and pins and to its own period (`make check_slot`)

All three configurations gave SIGNOFF PASS in the release run from a clean clone of that commit, which recorded their figures, ran the project's own checks, wrote and read back the three hand-offs and signed each off again with the release bars (`runs/release.rst`).
`make signoff` in that run stopped once, when the proof of the ECO's routed netlist ran out of its 30-minute budget; the proof passed with an hour, and the remaining targets were run by name in the same clone (6066521 gives the proof that hour).
The views for the channel top and what changed for it are in [doc/integration.rst](doc/integration.rst), and the release notes are [doc/release.rst](doc/release.rst).
Releases 1.1 (f820304) and 1.0 (7df726d), below, are what was handed over before.

## Release 1.1

Release 1.1 is commit f820304. It adds the 950 MHz grade beside the two revisions of release 1.0, which it leaves as they were released.

* the 950 MHz grade: the base revision's RTL, frozen at d1a3375, laid out again for a 1052.6 ps core clock, with the 850 MHz block's die, signal pins and M9 supply pins, so that the channel top can place either grade in one slot with one set of straps (`doc/plan.rst`, 950 MHz speed grade; `runs/grade_950.rst`)
* the base revision and the threshold ECO at 850 MHz, rebuilt to the same layouts, views and recorded figures as release 1.0

All three configurations (`signoff/pasni_det.toml`, `signoff/pasni_det_eco.toml`, `signoff/pasni_det_950.toml`) give SIGNOFF PASS in the release run from a clean clone of that commit, which recorded their figures, ran every check of the project's own, wrote and read back the three hand-offs and signed each off again with the release bars (`runs/release.rst`).
`make GRADE=950` builds the grade alone in `build/950`, from its constraints (`constraints/func_950.sdc`), its layout settings (`flow/config_950.tcl`) and its design description (`design_950.json`, which `scripts/grade_design.py` writes from `design.json` and `make grade_design` checks).
The grade's routed cells before fill, drawn like the picture above by `make GRADE=950 picture` (now the layout of release 1.2), show the same macros, channels and port band in the same places, with the grade's own placement around them.
The views for the channel top are described in [doc/integration.rst](doc/integration.rst), and the release notes are [doc/release.rst](doc/release.rst).

## Release 1.0

Release 1.0, the first to chip integration, is commit 7df726d.
It holds two revisions of the block, which share one outline, pin placement and clock tree:

* the base revision, as frozen at RTL commit d1a3375
* the threshold ECO, which adds CTRL.THRESHOLD (CTRL[19:16]) to suppress the table writes of decisions whose reliability lies below it, made by a script on the routed base (`runs/eco.rst`); at its reset value 0 it adapts as the base does

Both gave SIGNOFF PASS with the release bars in the release run from a clean clone of that commit (`runs/release.rst`).

## Targets and results

The base, ECO and grade columns come from the release run of release 1.2, commit 99739e2 (`runs/release.rst`, recorded in `runs/signoff.csv`), unless the last column names another run; the release run of release 1.3 rebuilt those three layouts byte for byte and recorded the same figures.
The two metal-only columns come from the `--record` sign-offs and the project's checks of release 1.3's layouts, in the working build at commit eab78a0 and in the release run of release 1.3 (9283cb9), whose layouts are the same byte for byte (`runs/metal_eco.rst`, `runs/release.rst`).
The eight-survivor column comes from the `--record` sign-off and the project's checks of the derivative's second revision, in the working build at commit 57f18aa (layout 2i of `runs/m8.rst`, built by the flow of 2b4e92b, and the same DEF and GDS at 5e4fe57).
The derivative ECO's column comes from its `--record` sign-off and the project's checks on that layout in the working build (`runs/eco_m8.rst`, Second revision); where it says "as 1.6", the figure equals the eight-survivor column.
The first revision's figures (releases 1.4 and 1.5) are in `runs/m8.rst` and `runs/eco_m8.rst`.
Release 1.1's figures are in `runs/release.rst` and, by path class, beside 1.2's in `runs/release12.rst`.
The size row counts placed cells as the sign-off does in every column: every standard cell but taps and fill, with the spare, tie and hold cells, and without the ten SRAMs.

| target | specification | base | ECO | 950 MHz grade | 850 MHz, metal-only (1.3) | 950 MHz, metal-only (1.3) | eight survivors (1.6) | eight survivors, threshold ECO (1.6) | source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| core clock, setup at SS | 1176 ps (850 MHz), 1052.6 ps for the grade, 35 ps uncertainty, 5% OCV | +51.4 ps (+52.4 in 1.1) | +51.4 ps | +50.1 ps (+49.7 in 1.1) | +51.4 ps | +49.6 ps | +44.7 ps | +44.7 ps | sign-off, `func` |
| hold at FF | 8 ps uncertainty | +14.2 ps (+13.7 in 1.1) | +14.2 ps | +14.6 ps (+13.0 in 1.1) | +14.2 ps | +14.6 ps | +14.2 ps | +13.5 ps | sign-off, `func` |
| AXI clock | twice the core period, generated from `clk` | timed with `clk` | timed with `clk` | timed with `clk` | timed with `clk` | timed with `clk` | timed with `clk` | timed with `clk` | sign-off, `func` |
| scan shift | 10 ns | +4.41 ns setup, +14.2 ps hold | +4.41 ns, +14.2 ps | +4.51 ns setup, +14.6 ps hold | +4.40 ns, +14.2 ps | +4.51 ns, +14.6 ps | +4.41 ns setup, +14.2 ps hold | +4.41 ns, +13.5 ps | sign-off, `shift` |
| west, east, north port budgets | 765, 530, 940 ps; 684, 474, 841 ps for the grade | met, port skew 14.6 ps | met, port skew 14.6 ps | met, port skew 27.3 ps | met, port skew 14.7 ps | met, port skew 27.5 ps | met, port skew 11.4 ps | met, port skew 11.1 ps | sign-off |
| clock tree | skew and slew within the sign-off's limits | 232 ps insertion, 20.2 ps skew, 27 ps slew | 232 ps, 20.2 ps, 27 ps | 217 ps, 34.9 ps, 28 ps | release 1.2's: 232 ps, 20.4 ps, 27 ps | release 1.2's: 217 ps, 35.3 ps, 28 ps | 268 ps insertion, 21.9 ps skew, 29 ps slew | 268 ps, 21.4 ps skew, 40 ps slew (frozen) | sign-off clocks |
| sample to tentative decision | at most 7 core cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 | bench, every run |
| throughput | one bit every two core cycles | 2.000 cycles per bit | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | bench, `test=workload` |
| outline | rectangle 1.5:1, 52% utilization, die at most 19,563 um2; the grade in the same outline and pins | die 171.3 x 114.2 um (19,562.8 um2), core 1.499:1, 53.2% in its window of 51.5 to 53.7% | the same die, pins and supply pins (sign-off frozen), 53.2% | the same die, pins and supply pins (sign-off frozen), 52.0% in its window of 50.8 to 53.0% | release 1.2's die, pins, cells and fill (sign-off frozen), 53.2% | the grade's release 1.2 die, pins, cells and fill (sign-off frozen), 52.0% | its own: die 193.1 x 128.8 um (24,870 um2), core 1.499:1, 52.7% in its window of 51.5 to 53.7%, with release 1.4's die, pins and supply pins (`make SURVIVORS=8 m8_outline`) | the derivative's die, pins and supply pins (sign-off frozen), 52.7% | sign-off placement and frozen, `make targets` |
| signal layers | M1 to M7, M8 and M9 power only | no signal wire on M8 or M9 | the same | the same | the same | the same | the same | the same | sign-off routing |
| SLVT share | at most 32% of cells | 3.3% | 3.3% | 11.4% | 3.3% | 11.4% | 6.9% (target 10%) | 6.9% | `make targets` |
| static IR drop at SS | at most 3% per rail | 2.49% (15.7 mV) at 55.6 mW, both estimates, because the activity comes from a simulation without cell delays, which leaves glitch power out, and the SRAMs' 42.8 mW is only what their Liberty and the specification's macro powers state | 2.49% at 55.7 mW, estimates as for the base | 2.71% (17.1 mV) at 61.0 mW, estimates as for the base | 2.49% at 55.7 mW, estimates as for the base | 2.71% at 61.0 mW, estimates as for the base | 2.26% (14.3 mV) at 60.6 mW, estimates as for the base | 2.26% at 60.6 mW | sign-off power and ir |
| size | about 50,000 cells | 52,421 synthesized, 56,806 placed, with 448 spare cells and 1,030 hold cells | 56,826 placed | 50,252 synthesized, 54,709 placed, with 448 spare cells and 701 hold cells | release 1.2's 56,806 placed cells, 57 spares in use | release 1.2's 54,709 placed cells, 54 spares in use | 71,705 synthesized (ceiling 160,000), 78,863 placed, with 468 spare cells and 856 hold cells | 78,887 placed, 856 hold cells | sign-off size and placement, `make hold_census` |
| spare cells | room for a metal-only fix | 32 clusters, 4 to 6 flops and 44 to 66 gates within 30 um of each control group | the base's, none taken | as the base | 57 in use; 3 or 4 free flops and 27 to 39 free gates within 30 um of each group | 54 in use; 3 to 5 free flops and 30 to 40 free gates | 36 clusters, 4 to 7 flops and 45 to 67 gates within 30 um of each control group | the derivative's, none taken | `make spare_map` |
| table write-enable setup slack at SS | at least 250 ps kept for the ECO | 593, 536 ps | 489, 455 ps | 430, 438 ps | 590, 534 ps | 399, 407 ps | 499, 527 ps | 369, 420 ps | `make targets`, the ECO's layout log |
| ECO size | at most 150 cells added or moved | | 29 added, 0 moved, 9 removed | | 57 spares joined, no cell added, removed or moved, 124 nets routed | 54 spares joined, none added, removed or moved, 120 nets routed |  | 34 added, 0 moved, 10 removed | sign-off goals, frozen |
| DRC, router | no marker beyond a stock block's | 0 router violations, no DRC marker in a judged rule, 51,496 markers in 13 rules that stock blocks break too and that are not judged, all in the 44 of 216 windows that the deck ran on (`runs/release.rst`, DRC markers) | the same verdicts, 51,515 markers | the same verdicts, 51,586 markers in the same 13 rules, none of GATE.S.1 | the same verdicts, 51,506 markers (10 more, in M4.S.5 and M5.S.5) | the same verdicts, 51,596 markers (10 more, in M4.S.5 and M5.S.5) | the same verdicts, 65,288 markers in the same 13 rules, in 52 of 260 windows | the same verdicts, 65,316 markers | sign-off routing and drc |
| LVS | no error beyond a stock block's | passes as a connectivity check only, since ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins with no device extracted, and the SRAMs are black boxes taken as their LEF pins | the same | the same | the same | the same | the same | the same | sign-off lvs |
| equivalence | routed netlist equal to the RTL | the sign-off's check is not a full proof, since 883 of 16,884 compare points (the branch-metric squares, `u_front.u_branch_metric.branch_metric[*]`) rest on 64 random runs of 20,000 cycles, and the project's formal proof shows the placed and the routed netlist equal to the RTL from any power-up state | routed netlist proved equal to the patched RTL after four cycles of both resets; the sign-off's check leaves 885 of 16,896 points to random cycles | placed and routed netlists proved equal to the RTL; the sign-off's check as for the base | routed netlist proved equal to the patched RTL from any power-up state; the sign-off's rtl check as for the base | the same | placed and routed netlists proved equal to the patched RTL from any power-up state; the sign-off's rtl check leaves 937 of 19,421 points to random cycles | routed netlist proved equal to the patched RTL from any power-up state; the sign-off's rtl check as the derivative's | sign-off rtl, `make equivalence_routed`, `make eco_equivalence` |
| coverage | 90% of lines and branches | 100% and 100% | 99.7% and 99.0% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 29 of 30, 19 of 20; the survivor is listed below | 29 of 30, 19 of 20; both survivors proved equivalent | sign-off |
| hand-off views | read back as the channel top reads them | within 0.6 ps of the routed block without port drivers, 1.4 ps with them | the same | within 0.5 ps and 1.9 ps | within 0.6 ps and 1.4 ps; abstract equal to release 1.2's but for obstructions on M2 to M5 | within 0.5 ps and 1.9 ps; the same for the abstract | within 0.5 ps of the routed block without port drivers, 2.1 ps with them | read back within the same tolerances (`make compare_views_m8_eco`) | `make handoff` |

## Open and unchecked

* The skip-count mend is in every layout, but no release run has been made of the mended layouts. The table of the section Skip-count mend above lists, per configuration, what passed and what stays open, and `signoff/pending` holds a row for each open item. The tables below describe the layouts of releases 1.2 to 1.6 without the mend.
* The SRAMs are the kit's fake views with typical-only Liberty, derated by 10% at SS and FF, so every figure through an SRAM (the table update, which is the grade's worst setup path, the write-enable slack, SRAM hold, SRAM power and so the IR drop) is an estimate.
  The delay buffer also needs SRAM read data to hold until the next access, which the models do and a real macro must be checked for (`doc/plan.rst`, Memories).
* The sign-off's DRC deck samples the die in windows (44 of its 216 in the last run) rather than checking all of it.
  It does not judge 13 rules that stock blocks break too: V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, M1.S.2, LIG.S.4-5, LIG.LISD.S.7 and V0.S.1.
  Their markers are counted per rule, with where they lie, in `runs/release.rst` (DRC markers).
  Release 1.1's grade also had 22 markers of GATE.S.1 in its core's top row; release 1.2 keeps cells out of the edge rows, and its windows show no GATE.S.1 marker in any layout, which the sampling cannot make a proof (`runs/release12.rst`, Edge rows).
* Release 1.3's metal-only change used 57 spares in the 850 MHz block and 54 in the grade. The mended LOWREL_LEVEL layouts use 86 (`metal`) and 91 (`950_metal`) of the 416 spare cells; near the AXI registers the grade's has drawn on clusters up to 47 um from its cones, and a third change there would find fewer free gates still (`make metal_spare_map`).
* A net that lost a pin in the change is routed again in whole, and a new branch may join a kept M6 wire, so ten masks change (V1 to V5, M2 to M6); a change routed only at the cut pins could keep more masks. The abstracts differ from release 1.2's in their M2 to M5 obstructions, under the routing blockage that the channel top puts over the block.
* The bench of the two metal-only configurations does not saturate LOWREL_COUNT at a level above 0, and checks an AXI reset that leaves LOWREL_LEVEL alone only within the random AXI-reset run; the eight-survivor derivative's bench closes both gaps in directed cases (`runs/m8.rst`), and the released metal-only bench was left as it was signed off.
* The metal-only configurations are open on one row each of `signoff/pending`: their sign-off's frozen check counts the M1 enclosure of each new V1 via as an M1 change (114 and 111 in release 1.3's layouts, 67 in `fix`, 69 in `950_fix`, 160 in `metal`, 173 in `950_metal`), while the layer XOR (`make metal_xor`) finds the M1 mask unchanged and stands in for that item. The check was tried again on `fix` with the same version of the sign-off (1.6d) and counts the same 67.
* The derivative's mutant draw leaves a second survivor beside the `go_next` one: the validity terms of the equal-state flags stuck at 1 in the candidate network. `make mutant_proof_m8` and `make mutant_proof_m8_eco` prove, from power-up and with the assumptions of the `go_next` proof, that no input sequence tells it from the original at any output or SRAM pin of the derivative or its ECO, and `make mutant_proof_m8_bad` fails as it must on a mutant that merges candidates (`runs/mutant_proof.rst`). The mutant was identified by tracing the draw's netlist, and the sign-off still counts it as surviving.
* Target missed: in the derivative's second revision the candidate half of the survivor loop loses 31.8 ps to clock skew on its worst path (the select half 29.1 ps), against the 850 MHz block's worst of 30.6 ps. Together the halves lose 60.9 ps, as the 850 MHz block's do (60.6 ps), because the 5% derates act on the tree below the point where the loop's two clock gates part; three attempts (a balanced tree, larger tree buffers, a shared buffer for the two gates) came no closer than this split (`runs/m8.rst`, Second revision). The sign-off has no figure for it, so it is read from `make closure` and is not a row of `signoff/pending`.
* In the derivative's second revision the loop's paths read 20 to 30 ps worse routed than on the global routes, because the clocks of the two loop groups route later than the tree builder and our estimate expect; the 55 ps recovery margin allows for it (`doc/plan.rst`, Second revision), and the cause stays.
* The derivative's recovery swaps SLVT cells to LVT only and downsizes nothing, since the layout tool's own power recovery took its moves back; 5 ends are left up to 0.4 ps under its 55 ps margin on the global routes.
* The derivative's threshold ECO now holds the wiring of every net that it does not change, except those with M2 wire over a new cell; the router still rerouted 15 of those with unchanged pins (87 in release 1.5, 9 in the 850 MHz block's ECO) (`runs/eco_m8.rst`).
* The last hold stage keeps input paths to 19 ps in our timer, because the sign-off reads them up to 4 ps worse; the cause of that difference was not found.
* The project's own formal equivalence proof covers the placed netlists of the base and the 950 MHz grade against the RTL (`make equivalence`, in CI), their routed netlists against the RTL (`make equivalence_routed`, in `make signoff`) and the routed ECO netlists against their patched RTL (`make eco_equivalence`, with `SURVIVORS=8` for the derivative's, in `make signoff`).
  The sign-off's own `rtl` check of the routed netlist leaves the branch-metric squares to random cycles, and its `equiv` check proves the routed netlist equal to the synthesized one (for a layout that takes the skip-count mend, and the 850 MHz threshold ECO, the start's synthesized netlist with the changed cones copied in).
  All of these compare with `scan_en` held at 0 and leave `scan_out` out.
  Every proof holds from any power-up state: the ECO's again since its copy of the synthesis stages takes the netlist's flip-flop names (`runs/release12_traced.rst`), and the metal-only layouts' with their new registers mapped to their spare flops (`make metal_equivalence`). The proof does not fail when the checker gives up the stages; it prints whether it followed them.
* Both resets are synchronous, so BVALID, RVALID and the AXI readies fall at the first AXI edge of an AXI reset and not when `axi_rst_n` falls, and `dec_valid` and `fe_tent_valid` at the first core edge of a core reset. The AXI protocol asks a slave to hold BVALID and RVALID low during reset; that holds here only for a reset asserted at an AXI edge and an AXI master reset by the same edge, as `doc/integration.rst` (Resets) asks.
* `axi_clk_en` may change its phase while `axi_rst_n` is low (`doc/plan.rst`, Clocks and phases), but the testbench asserts that it alternates in every cycle, resets included, so no bench run changes the phase. The rule rests on the RTL, where `axi_clk_en` only enables the AXI clock gate and every AXI register holds its reset value from the reset's first AXI edge, on one directed simulation outside the bench (a phase change in an AXI reset, then 80 accesses equal to the model), and on a one-off timing query of the AXI clock's register-to-register paths at SS with the flow's parasitics: over two core cycles the worst keeps 1,737.7 ps of slack in the base, 1,448.0 ps in the 950 MHz grade and 1,752.9 ps in the derivative, so it also fits in one (+561, +395 and +576 ps). The base and the grade were queried in a clean clone of release 1.6 (ec65ed6), the derivative in a new build of its layout whose DEF equals release 1.6's (`eco/release16_m8.sha256`); the ECO and metal-only layouts were not queried.
* ASAP7 has no antenna rules, so antenna repair has never acted and no antenna check stands behind the GDS.
* One control mutant survives the sign-off's draw in both revisions: the reset of `go_next` in the adaptation.
  `make mutant_proof` and `make mutant_proof_eco` prove, for the base and the ECO RTL (and with `SURVIVORS=8` for the derivative's and its ECO's), that no input sequence with resets of at least 4 core cycles tells it from the original at any output or SRAM pin, so no better test can kill it (`runs/mutant_proof.rst`).
  The proof starts from the all-zero power-up state and covers functional mode only, and the sign-off still counts the mutant as surviving.
* Hold at FF is 14.2 ps (14.6 ps in the 950 MHz grade), and the channel top's flat timing must confirm it (`doc/integration.rst`).
* The 950 MHz grade's static drop keeps 0.29 points to the 3% limit on VDD, so the top's own share at its pins is smaller than at 850 MHz (`doc/integration.rst`, 950 MHz grade).
* The hand-off SPEF and views come from the flow's extraction, which gives about 10% more wire capacitance than the sign-off's, so the views are slightly pessimistic; they hold mode `func` only.
* The flat timing of the channel top with six instances was not run, and the derivative's larger die has no slot in the top yet.

## Use

The test command is

    make ci

It runs the flow through placement with its floorplan, edge-row, scan and constraint checks (and the edge-row count's failing case), the sign-off command's early run on the placed layout, an equivalence proof of the placed netlist against the RTL, the same for the 950 MHz grade with the check of its design description and of its slot (die, core, pins and period) with its failing case, the floorplan and scan checks, early run and placed-netlist proof of the eight-survivor derivative (`make SURVIVORS=8`), and the sign-off command's function checks (lock, design, bench, coverage, mutants), the last beside the others (`runs/ci_time.rst`).
`make signoff` rebuilds everything from the RTL to GDS for both revisions, the 950 MHz grade, the metal-only change of both grades and the eight-survivor derivative with its threshold ECO, and runs the seven whole sign-offs, one after another, with the project's own checks on each layout (scan shift, four-state run, targets, floorplan and edge rows, spare map, hold census, equivalence of each routed netlist, clock-tree figures and path classes, for the metal-only layouts and the derivative's ECO the start's checksums with a failing case, for the derivative and its ECO the die, core and pins against release 1.4's with a failing case, and for the metal-only layouts the layer XOR and the net-by-net comparison, each with a failing case).
`make metal` (and `make GRADE=950 metal`) builds the metal-only layout alone from the release 1.2 layout that the flow rebuilds.
`make handoff` writes the views and spare-cell maps of every revision and reads them back, and `make views` renews the committed copies in `views/`.
`make mutant_proof` and `make mutant_proof_eco` run the proof about the surviving mutant on each revision's RTL, outside CI, and `make mutant_proof_bad` shows it failing with a one-cycle reset.

The build needs the machine's tools: the `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator, Yosys and the ASAP7 kit of OpenROAD-flow-scripts.
Results go to `build/`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the SRAMs and the clock gate cell |
| `tb/` | reference model, testbench, scan shift testbench |
| `constraints/` | SDC for the `func` and `shift` modes, and the 950 MHz grade's period and budgets |
| `flow/` | layout scripts, one per stage, and the hand-off |
| `eco/` | the threshold ECO and the metal-only change of release 1.3, as patches and scripts, and the checksums of release 1.2's, 1.4's and 1.6's layouts |
| `m8/` | the eight-survivor derivative's patches, its threshold ECO's patches and its make include |
| `scripts/` | the project's own checks and measurements of the layout |
| `formal/` | the proofs about the surviving mutants |
| `views/` | the committed abstract, timing views and spare-cell map of every revision |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table and run records |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `tests/cases/` | bad inputs that the project's checks must reject |
