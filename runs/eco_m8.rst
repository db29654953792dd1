Threshold ECO on the routed derivative
======================================

The derivative's threshold revision adds CTRL.THRESHOLD (CTRL[19:16], reset 0) to the eight-survivor derivative, with the function of the 850 MHz block's threshold ECO (``runs/eco.rst``).
It is made as that ECO was: ``eco/cone_patch.py`` takes the changed cones from the synthesized patched RTL, and ``flow/eco.tcl`` puts them into the routed database with every base cell locked.
``make SURVIVORS=8`` runs the same targets in ``build/m8/eco``, on the derivative's patched copy with ``m8/threshold_rtl.patch``, ``m8/threshold_bench.patch`` and ``m8/threshold_doc.patch`` after it (``eco/eco.mk``).
The figures below come from the working build at commit 5fe3433 and its ``--record`` sign-off (``build/m8/signoff/eco``).

Start
-----

The start is the derivative's routed layout of release 1.4, rebuilt by make.
Before the layout script runs, make compares its DEF and GDS with the checksums of release 1.4's release run (``eco/release14_m8.sha256``), and ``make SURVIVORS=8 eco_start_bad`` shows the comparison failing on a copy with one cell moved by one site:

.. code-block:: text

   PASS start: build/m8/flow/final/pasni_det.def is release 1.4's build/m8/flow/final/pasni_det.def
   PASS start: build/m8/flow/final/pasni_det.gds is release 1.4's build/m8/flow/final/pasni_det.gds
   FAIL start: build/m8/eco/start_bad/pasni_det.def is not release 1.4's build/m8/flow/final/pasni_det.def
   eco_start fails on a start with a moved cell, as it must

The working build's six routed layouts also equal release 1.4's, as ``eco/release14.sha256`` records.

Cones
-----

The same fifteen ends differ as in the 850 MHz block: the four THRESHOLD registers, the write and chip enables of both tables, the two working-set refresh flags, bits 19:16 of the read answer and the clock-gate enable of SKIP_COUNT.
Their cones stop at 42 nets that the derivative already drives with the same signal.
Synthesis maps the compare a little differently at M = 8, so the patch takes five more gates than the 850 MHz block's.

.. code-block:: text

   eco: 15 changed ends, 4 new registers, 33 cells to add, 11 base pins to rewire
   eco: new registers on the clock net clknet_leaf_29_clk of u_back.u_adaptation.adapt_write_a$_SDFF_PP0_
   eco: new registers enter the scan chain before u_registers.lowrel_level\[1\]$_SDFFE_PP0P_
   eco: router left 0 violations
   eco: 34 cells added, 10 removed, 0 moved, 86 nets rerouted

The 34 cells are 29 gates, the four THRESHOLD flops (SDFHx1) and the buffer in front of the first new scan input.
The removed cells are nine gates of the old write-enable, read-back and skip-count cones and one hold buffer that lost its load.
The new flops share the clock leaf of the adaptation's write flops, which the sign-off's frozen check allows as four clock-tree changes, and enter chain 4 (1,244 flops, 1,240 before).
The compare sits at about (134, 112) um, beside the table port.

Nets
----

``make SURVIVORS=8 eco_nets`` sorts the nets of the ECO's DEF against the start:

.. code-block:: text

   eco nets: 84825 nets, 34 new, 10 removed, 52 with changed pins, 87 rerouted with the same pins

The script removes the wires of the 86 new and repinned nets and the router joins them again.
The router also rerouted 87 nets whose pins did not change, most of them within 20 um of the new cells, to clear its own violations around them, where the 850 MHz block's ECO moved 9.
We did not trace why the router needed ten times as many here, nor hold those wires in the way the metal-only flow holds every other net, since this revision is a base-layer one and changes every mask anyway.

Timing
------

Setup slack at the table write enables, SS, from ``make SURVIVORS=8 eco_write_enable`` (the flow's extraction of each layout):

.. list-table::
   :header-rows: 1

   * - pin
     - derivative
     - ECO
   * - table A ``we_in``
     - 530.2 ps
     - 439.1 ps
   * - table B ``we_in``
     - 538.5 ps
     - 439.0 ps

Both keep 189 ps more than the 250 ps that the plan left for this compare.

Worst path of each class in ``func`` from ``make closure`` on the sign-off's parasitics, where it moved by 1 ps or more (every other class within 1.4 ps of the derivative):

.. list-table::
   :header-rows: 1

   * - class and check
     - derivative, SS
     - ECO, SS
     - derivative, FF
     - ECO, FF
   * - table write enables, setup
     - 538.5
     - 451.2
     - 803.8
     - 761.5
   * - table write enables, hold
     - 105.0
     - 189.3
     - 32.4
     - 74.2
   * - AXI to core, setup
     - 501.4
     - 477.7
     - 768.4
     - 759.4
   * - AXI to core, hold
     - 109.9
     - 95.8
     - 35.9
     - 36.5
   * - core reset ``rst_n``, setup
     - 106.7
     - 102.6
     - 307.7
     - 305.3
   * - response table inputs, hold
     - 105.0
     - 119.6
     - 32.4
     - 36.5

The new paths are the AXI write data into the THRESHOLD flops (hold 95.8 ps at SS, from ``write_data[17]``), ``rst_n`` into their synchronous reset, and the record's reliability through the compare into both write enables.
The write-enable paths now start at the capture register as before and pass the compare, which moves their worst setup by 87 ps and takes the hold path from the old cone's hold chain.
Both loop halves, the east inputs and every port class keep their slack, and the worst setup of the block is still ``dec_ready`` at +60.7 ps.

At the ports, the hand-off's block timing at SS moves by more than 0.5 ps on 22 of 318 arcs, most by ``rst_n`` (setup, 127.2 to 122.9 ps) and ``s_axi_rdata[5]`` (2.6 ps), which the new flops and the read-back mux touch.

Results
-------

.. list-table:: Sign-off figures, derivative against its ECO
   :header-rows: 1

   * - figure
     - derivative (release 1.4)
     - ECO
   * - cells added, removed, moved
     - start
     - 34, 10, 0 (goal: at most 150 added or moved)
   * - placed standard cells, SLVT share
     - 78,874, 22.2%
     - 78,898, 22.2%
   * - setup at SS, hold at FF (``func``)
     - +60.7 ps, +14.5 ps
     - +60.7 ps, +14.5 ps
   * - hold at FF (``shift``)
     - +11.8 ps
     - +11.8 ps
   * - total power at the workload
     - 61.6 mW
     - 61.7 mW
   * - clock tree (frozen), hold cells, spare cells
     - 49.6 ps skew, 973, 468 with none in use
     - the same
   * - scan chains
     - 1,239 to 1,240 flops
     - 1,239 to 1,244 flops
   * - DRC, routing, LVS
     - pass
     - pass

``signoff run signoff/pasni_det_m8_eco.toml --record`` gives ``SIGNOFF PASS pasni_det_m8-eco: 30 passed; not applicable: antenna, levels, faults, record`` and wrote 15 figures to ``runs/signoff.csv``.
The sign-off's frozen check passes with the four new flops and the ten removed cells excepted by name (``build/m8/eco/final/frozen.toml``, written by the layout script).

The project's own checks, all in ``make SURVIVORS=8 signoff_eco`` and ``make signoff_m8_eco``:

* ``eco_equivalence``: the routed ECO netlist equals the patched RTL from any power-up state (``Verdict: EQUIVALENT``, 56 s, with the synthesis stages followed)
* ``eco_scan_shift``: every chain shifts its pattern through, 0 of 1,280 bits wrong
* ``eco_fourstate``: ``BENCH PASS``
* ``eco_targets``: utilization 0.529, aspect 1.499:1, SLVT 22.2%, write enables 439 and 439 ps (4 passed)
* ``eco_floorplan``: 9 passed, edge rows among them
* ``eco_spare_map``: 468 spares tied or in use, 4 flops and 24 gates within 30 um of each control group
* ``eco_hold_census``: 973 hold cells, 0.6% of the standard-cell area

Bench
-----

The bench keeps its twelve runs (19 s in all), so ``test=lowrel_threshold`` runs the derivative's LOWREL cases at THRESHOLD 0 and then the threshold cases, with LOWREL_LEVEL 2 and THRESHOLD 4 set by one CTRL write over a noisy sector (``doc/plan.rst`` of the patched copy, Threshold ECO of the derivative).
Coverage is 100% of lines and branches, and 29 of 30 and 19 of 20 mutants were caught.
The survivors are the derivative's two known ones, the equal-state validity term and the ``go_next`` reset, both proved equivalent on this RTL (``runs/mutant_proof.rst``); no drawn mutant landed on the threshold lines.
Each new check was run once on a copy of the RTL broken for it, and failed:

.. list-table::
   :header-rows: 1

   * - broken RTL
     - run
     - first failure
   * - compare ``<=`` for ``<``
     - threshold steps
     - ``cycle 1932: s_axi_rdata differs`` (a table word)
   * - threshold ignored on table B
     - threshold steps
     - ``cycle 4667: fe_tent_offset differs``
   * - SKIP_COUNT counted below the threshold
     - LOWREL_LEVEL and THRESHOLD together
     - ``cycle 6280: s_axi_rdata differs: dut 00000048, model 00000032``
   * - THRESHOLD gates LOWREL_COUNT
     - LOWREL_LEVEL and THRESHOLD together
     - ``cycle 6290: s_axi_rdata differs: dut 00000000, model 0000014c``
   * - the write uses the go cycle's THRESHOLD
     - threshold rewritten in mid-stream
     - ``cycle 1968: s_axi_rdata differs``
   * - THRESHOLD resets to 9
     - core reset
     - ``cycle 1812: s_axi_rdata differs: dut 00096440, model 00006440``
   * - CTRL[19:16] reads 0
     - LOWREL_LEVEL and THRESHOLD together
     - ``cycle 1310: s_axi_rdata differs: dut 00206943, model 00246943``

Failures on the way
-------------------

The first sign-off of the layout ran with the derivative's bench unchanged and failed every run, as expected: that bench writes random values into CTRL's unused bits, which now set THRESHOLD, and its model does not know the field.
The layout, timing and layout checks of that run passed and gave the figures above.

What is weak or unchecked
-------------------------

* The router moved 87 wires outside the change (above).
* Only 8 of 303 CTRL writes that land in a go cycle changed that slot's table write in the sign-off's run; the check needs one, and the count depends on the seed.
* Table contents and SKIP_COUNT are checked against the model alone; LOWREL_COUNT also against the decisions at the east port.
* THRESHOLD's reset value is checked by read-back only, since a core reset also clears ADAPT.
* Every table figure rests on the typical-only SRAM views, as in the derivative.

Second revision
---------------

Release 1.6 makes the same ECO again, by the same script and patches, on the derivative's second revision (``runs/m8.rst``, Second revision).
The figures below come from the working build and its ``--record`` sign-off (``build/m8/signoff/eco``).

Start and change
^^^^^^^^^^^^^^^^

Make compares the start's DEF and GDS with ``eco/release16_m8.sha256`` before the layout script runs, and ``make SURVIVORS=8 eco_start_bad`` shows the comparison failing on a copy with one cell moved by one site:

.. code-block:: text

   PASS start: build/m8/flow/final/pasni_det.def is release 1.6's build/m8/flow/final/pasni_det.def
   PASS start: build/m8/flow/final/pasni_det.gds is release 1.6's build/m8/flow/final/pasni_det.gds
   FAIL start: build/m8/eco/start_bad/pasni_det.def is not release 1.6's build/m8/flow/final/pasni_det.def
   eco_start fails on a start with a moved cell, as it must

The cones are those of the first revision's ECO: 15 changed ends, 4 new registers, 33 cells to add and 11 base pins to rewire.
The layout took 34 cells (29 gates, the four THRESHOLD flops and one buffer), removed 10 and moved none.
The new flops join the clock leaf of ``u_back.u_adaptation.adapt_write_a`` (``clknet_leaf_30_clk``) and enter the scan chain before ``u_registers.lowrel_level[1]``.

Held wiring
^^^^^^^^^^^

In release 1.5 the router moved the wires of 87 nets whose pins did not change, against 9 in the 850 MHz block's ECO.
The global route gave none of them a new guide, so the detailed router moved them to clear its own violations.
The ECO lands beside the table port, where the derivative carries 1.5 to 2.5 times the wire per area of the 850 MHz block's ECO site on M2 to M6 (M4: 10.4 against 6.0 um per um2 within 10 um of the new cells).
There the placer spread the 34 cells over about 12 x 6 um instead of 4 x 3 um, 102 unchanged nets had M2 or M3 wire over a new cell (43 in the 850 MHz block), and the router's first pass left 70 violations (17 in the 850 MHz block); each move in the dense channel pushed on into its neighbours, up to 33 um from the change.

So the ECO now holds, where the derivative's settings ask for it (``eco_hold_wires``), the wiring of every net that it does not change as special wiring during the route, and frees a held net that the router names in a violation.
Nets with M2 wire over a new cell stay free, since the new pins are reached from M2; holding them too stopped the router on a pin without access.
Run outside make on release 1.5's start, this took the count from 87 to 17 with every other net's wiring unchanged, and on the second revision the router moved 15 nets with unchanged pins:

.. code-block:: text

   eco: 84043 nets held as special wiring
   eco: router left 0 violations
   eco nets: 84446 nets, 34 new, 10 removed, 51 with changed pins, 15 rerouted with the same pins

The router's first pass left 94 violations and its sixth none, and no held net had to be freed.
The 850 MHz block's ECO does not set the option and rebuilds byte for byte.

Timing
^^^^^^

Setup slack at the table write enables, SS, from ``make SURVIVORS=8 eco_write_enable``:

.. list-table::
   :header-rows: 1

   * - pin
     - second revision
     - its ECO
   * - ``u_back.u_adaptation.u_table_a.u_ram/we_in``
     - 498.9 ps
     - 369.4 ps
   * - ``u_back.u_adaptation.u_table_b.u_ram/we_in``
     - 527.3 ps
     - 420.0 ps

Both keep more than the 250 ps that the plan left for the compare.

Sign-off
^^^^^^^^

``make SURVIVORS=8 signoff_m8_eco SIGNOFF_OPTIONS=--record`` gave SIGNOFF PASS with 30 checks passed and every project check passing (the proof of the routed netlist, the four-state run, scan shift, targets, floorplan, the start and its failing case, write-enable slack, the net count, the spare map, the hold census and the outline).

.. list-table::
   :header-rows: 1

   * - figure
     - second revision
     - its ECO
   * - setup at SS, hold at FF in ``func`` and ``shift``
     - +44.7 ps, +14.2 and +14.2 ps
     - +44.7 ps, +13.5 and +13.5 ps
   * - clock skew and port skew at SS
     - 21.9 ps, 11.4 ps
     - 21.4 ps, 11.1 ps
   * - cells added, removed, moved (frozen check)
     - 
     - 34, 10, 0
   * - placed cells, SLVT share
     - 78,863, 6.9%
     - 78,887, 6.9%
   * - total power at the workload, leakage
     - 60.56 mW, 2.36 mW
     - 60.58 mW, 2.36 mW
   * - static drop at SS, VDD
     - 2.26%
     - 2.26%

What is weak or unchecked in this revision:

* The router still moved 15 wires outside the change, those with M2 wire over a new cell, which the ECO leaves free.
* The count on release 1.5's start with the held wiring (17) comes from a run outside make; that layout was not signed off.
* The other weaknesses listed above for release 1.5 still hold.
