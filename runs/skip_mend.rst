Skip-count mend on every revision
=================================

Every revision up to release 1.6 departed from the specification in one alignment of an AXI reset with a replaced padding slot (``doc/plan.rst``, Skip-count mend).
This record covers the mend's RTL and bench patches, the seven layouts that take it, and their checks.
The layouts were built in the working build at 8 threads; figures marked "ours" come from the flow's own extraction and timing, the others from the sign-off runs named in ``runs/runs.csv``.

The fault
---------

The core takes an AXI table access at a padding slot's go cycle, the first AXI edge of an AXI reset ends that cycle, and a start sample replaces the padding slot.
The access is dropped, as the specification says, but the old RTL counted the skip at the cancelled go and kept the port busy for the cancelled access at the replacing go.
So the adaptation due there was lost and SKIP_COUNT read 1 where the model reads 0.
A directed simulation outside the bench showed it on the frozen RTL (SKIP_COUNT 1 against 0, one word of table A differing), and the same simulation on the mended RTL agrees with the model (0 and no word differing), while the case without the reset still counts 1 in both.

The mend and its test
---------------------

The RTL change is one patch per revision (``eco/skip_rtl.patch`` and its three siblings), each applying without offset to its revision's patched copy.
All eleven runs of the frozen bench pass on the mended frozen RTL, and each revision's existing runs pass on its mended RTL with the new bench patch.

The twelve cases were written from the specification alone, apart from the RTL, as one patch per revision whose added task is the same in all five: a high-half read, a low-half read and a staged high-half write on each table, each with and without the AXI reset, with every case's alignment checked cycle by cycle from n-1 to n+4 against the model's state.
Moving the access by one cycle trips the check at n-1, which was tried once on a copy of the bench.
They first ran as a thirteenth bench run, ``test=replaced_reset``, and the sign-off's design check failed the threshold, LOWREL_LEVEL and derivative configurations on it, since the limits allow twelve runs.
So in those four revisions the cases now open ``test=axi_reset`` (seed 6), and only the frozen bench, which had eleven runs, keeps ``test=replaced_reset`` (seed 14).
Put at the end of ``test=axi_reset`` instead, one case in two revisions met a sample that the LMS step left unchanged, so the alignment check could not tell the adaptation from a skip; at the start the cases begin from the same state as the standalone run.

.. list-table::
   :header-rows: 1

   * - revision
     - run with the cases
     - released RTL
     - mended RTL
     - other runs, mended RTL
   * - frozen RTL (base and 950 MHz grade)
     - ``test=replaced_reset``
     - fails (SKIP_COUNT 1, model 0)
     - passes
     - 11 of 11 pass
   * - threshold ECO
     - ``test=axi_reset``
     - fails
     - passes
     - 11 of 11 pass
   * - LOWREL_LEVEL
     - ``test=axi_reset``
     - fails
     - passes
     - 11 of 11 pass
   * - eight-survivor derivative
     - ``test=axi_reset``
     - fails
     - passes
     - 11 of 11 pass
   * - derivative, threshold ECO
     - ``test=axi_reset``
     - fails
     - passes
     - 11 of 11 pass

With the SKIP_COUNT reads taken out, each of the six reset cases still fails alone on the released RTL, on the table word, so a lost adaptation is caught without the count.
The cases take about 5,100 core cycles, and ``test=axi_reset`` with them stays at 2 to 3 s, inside the sign-off's 20 s per run.

The layouts
-----------

First attempts
^^^^^^^^^^^^^^

The first metal-only mend of the 850 MHz block copied each changed end's cone, as release 1.3's change did.
Its select changes, so all ten table address multiplexers and their refresh registers became ends, and their cones went onto spares tens of microns from the tables: setup -600.7 ps at SS (ours), on a NAND2 driving seven spare multiplexers over 49.6 fF.
The cone patch now tries base nets that could take a new driver (``--redrive-depth``, ``doc/plan.rst``, How each layout takes it), and finds the two address selects, the adaptation read terms and the skip event, so the base multiplexers stay where they are.

The first layout with nets driven anew gave four nets with two drivers and four loops through spare buffers, which the sign-off's structure check caught: every load of a redriven net had its own output in the mapped module, and synthesis gave each a buffer onto the same net.
Loads of one new net now share one output, and the spare buffers went away (46 spares before, 34 after).

LOWREL_LEVEL and the mend made in one pass drew the spares of the adaptation's clusters for register logic and missed setup at SS by 63.7 ps in the 850 MHz block and 151.9 ps in the grade (ours).
The other order, the mend as a second metal change on release 1.3's layout with that change's spare flops paired to their registers by name, left the mend on spares far from the tables: setup -2,211.9 ps at SS in the 850 MHz block and -2,985.9 ps in the grade (ours), and the pairing code was taken out again.
So LOWREL_LEVEL is made as a second metal change on the mended layout of its grade, and release 1.3's change still rebuilds as released (``METAL_CHANGE=lowrel``, DEF and GDS of both grades equal to the checksums of release 1.4's release run).
Made after the mend, LOWREL_LEVEL missed by 978.8 ps in the grade, on a chain of nine spare gates across six clusters; the third pass below found that layout's nets merged with the mend's.

The threshold ECO of the 850 MHz block first failed in the layout script, because a constant input of a new gate was joined to a spare cluster's tie net, which the layout holds fixed; the cone patch no longer takes a spare's tie net as a cut.

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - layout
     - start
     - change
     - setup at SS, ours
     - hold at FF, ours
   * - 850 MHz block, ID 0x50440001 (``fix``)
     - release 1.2
     - 34 spare gates, 18 base pins rewired, 70 nets routed
     - +47.7 ps
     - +15.0 ps
   * - 950 MHz grade, ID 0x50440001 (``950_fix``)
     - release 1.2
     - 36 spare gates, 18 base pins rewired, 71 nets routed
     - +40.8 ps
     - +15.0 ps
   * - eight-survivor derivative (``m8_fix``)
     - release 1.6
     - 36 spare gates, 18 base pins rewired, 78 nets routed
     - +25.1 ps (the survivor loop; the changed ends keep 67.2 ps)
     - +15.0 ps
   * - 850 MHz LOWREL_LEVEL (``metal``)
     - the mended 850 MHz layout
     - 50 spare gates and 2 spare flops, 111 nets routed
     - +47.8 ps
     - +15.0 ps
   * - 950 MHz LOWREL_LEVEL (``950_metal``)
     - the mended 950 MHz layout
     - 38 spare gates and 2 spare flops, 99 nets routed
     - -978.8 ps, with 30 new nets merged into the mend's (third pass)
     - +15.0 ps
   * - threshold ECO, 850 MHz
     - release 1.2
     - 64 cells added, 41 removed, none moved, 136 nets rerouted
     - +47.7 ps
     - +15.0 ps
   * - derivative, threshold ECO
     - release 1.6
     - 61 cells added, 38 removed, none moved, 137 nets rerouted
     - +25.4 ps (the survivor loop)
     - +15.0 ps

The threshold ECOs first ran with the cone patch's even random runs alone, as in release 1.2.
The derivative's then failed the sign-off's register proof on SKIP_COUNT bit 0, whose next state differed from the synthesized netlist when a clearing write meets a skip, a case the even runs never draw.
With the biased runs of the metal-only flow (``--reach-new``) the ECO adds one more cell and the proof passes (``signoff --only equiv``, 6 of 6), so both ECOs were made again that way (bd374eb).

Layer XOR
^^^^^^^^^

``make metal_xor`` compares every GDS layer of a metal-only layout with its start.

.. list-table::
   :header-rows: 1

   * - layout
     - layers that differ
     - verdict
   * - ``fix``
     - M2 to M5, V1 to V4
     - passes
   * - ``950_fix``
     - M2 to M7, V1 to V6
     - fails: V6 and M7 must not change
   * - ``m8_fix``
     - M2 to M6, V1 to V5
     - passes
   * - ``metal``
     - M2 to M6, V1 to V5
     - passes

This was first read as a net whose every load moved to a new driver losing its wires; that reading was wrong, and the second pass below gives the cause and the fix.

Sign-off
--------

Whole sign-offs ran one after another with ``--record`` in the working build, with the pending rows of the time.

.. list-table::
   :header-rows: 1

   * - configuration
     - commit
     - verdict
     - failed or open
   * - ``pasni_det_fix``
     - 10aaa59
     - SIGNOFF FAIL, 28 passed
     - equiv (78 survivor-select registers undecided at the proof's conflict limit) and frozen (the M1 tool row, whose pending row was added during the run)
   * - ``pasni_det_metal``
     - 6397fbb
     - SIGNOFF FAIL, 27 passed
     - design (a thirteenth bench run, since folded into ``test=axi_reset``), equiv (acknowledge_data[20] differs, read_data[21] has no partner, 88 registers undecided); frozen open on the M1 row
   * - ``pasni_det_m8_eco``
     - bd374eb
     - SIGNOFF PASS, 30 passed (third run)
     - none; the first run failed only on coverage, whose build had not finished after 60 minutes while the 850 MHz ECO's sign-off ran beside it, and a second run was killed by the machine's memory limit while two mutant proofs ran. With the third run ``make SURVIVORS=8 signoff_eco`` ran every own check (proof of the routed netlist against the mended RTL, start and its failing case, write-enable slack, nets, spare map, hold census, outline), all passing
   * - ``pasni_det_eco``
     - bd374eb
     - SIGNOFF FAIL, 29 passed
     - equiv (91 survivor-select registers undecided), with every other check passing; the project's own checks of this layout were not run

``pasni_det_m8_fix`` and ``pasni_det_950_fix`` had no sign-off run, and ``pasni_det_950_metal`` only its slack check (-533 ps at SS, rst_n to a table's chip enable).

The project's own proof of the mended 850 MHz layout (``make METAL_CHANGE=fix metal_equivalence``) ended inconclusive: it paired the registers badly and found no relation, with either synthesis's stages as hints, while the same proof of release 1.3's layout took 67 s.
The sign-off's rtl check and its gate-level bench passed on that layout. The patch drives six nets anew (``build/fix/patch/cone.json``): the two address selects, the two adaptation read terms, and the skip count's clock-gate enable and bit 0; their cones were not checked one by one.
The proof of the go_next reset mutant passes on the mended RTL of the 850 MHz block, of its LOWREL_LEVEL revision, of the threshold ECO and of the derivative's threshold ECO; the derivative's equal-state validity proof on its mended threshold RTL was stopped unfinished, and ``m8_fix``'s RTL was not proved.

Second pass
-----------

The second pass closed the grade's mended layout and the register proof of the six-survivor layouts.

The grade's layer XOR
^^^^^^^^^^^^^^^^^^^^^

Comparing every net's wiring above M6 in the start's DEF and the mended one showed that no net lost a wire.
``_006214_``, which only gains a spare input, had a new branch of 28 um that the detailed router took over M6 and M7 (two V6 vias and a jog on M7), beyond the global router's M2 to M5.

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - the detailed router's own top layer at M6, for both grades
     - it routes anew every changed net that keeps a wire above M6 (two in the grade), so their kept M7 jogs went: V6 and M7 differed in the grade and now in the 850 MHz block too (``_006292_``)
   * - blockages over V6 to M9 with holes at the kept shapes of the changed nets
     - 21,466 router violations (14,948 cut shorts, 6,451 shorts, 67 spacing), since a blockage over a held wire of another net counts as a short
   * - V6 blocked in 0.5 um tiles over the changed nets' reach (their cells and 5 um round them), every tile that already holds a via left free
     - no violation (750 blocked runs over 69.4 x 34.4 um); ``make GRADE=950 METAL_CHANGE=fix metal_xor`` passes with M2 to M6 and V1 to V5 changed; setup +40.8 ps at SS, hold +15.0 ps at FF (ours)

The last is the flow's now (``METAL_TOP_LAYER``, set for the grade alone).
The 850 MHz block's mended layouts route as before and come out byte for byte (``fix`` DEF 1bcd888d, GDS e227f603; ``metal`` DEF d56ec595).
Every own check of ``make GRADE=950 METAL_CHANGE=fix signoff_metal`` but the proof passes on the grade's mended layout: start and its checksums, XOR, changed nets, four-state run, scan shift, targets (write-enable slack 390 and 398 ps at SS), floorplan, spare map and hold census.

The grade's LOWREL_LEVEL made on this layout with the same limit leaves 52 router violations (18 shorts, 12 end-of-line keep-outs, 7 end-of-line spacings, 6 corner spacings, 5 cut spacings, 2 cut shorts, 1 metal spacing, 1 minimum area) with V6 held over 124.6 x 48.7 um; it was not pursued, and release 1.3's layout of that revision stays in use.

Register proof
^^^^^^^^^^^^^^

Against the fresh synthesis of the mended RTL the sign-off's register proof left 78 (``fix``), 88 (``metal``) and 91 (threshold ECO) survivor-select registers undecided at its conflict limit (``&fraig`` and ``&sat`` at 50,000 conflicts, 1,420 s for ``fix``).
The layouts keep the start's gates, and a fresh synthesis of the whole RTL restructures the unchanged select.
The sign-off now takes a sign-off netlist: the start's synthesized netlist with the changed cones of the fresh synthesis copied in by the same cone patch (``eco/netlist_patch.py``, ``make metal_signoff_netlist``, ``make eco_signoff_netlist``).
Against it the proof passed on ``fix`` in 53 s (``signoff --only equiv``), and in every whole run below.
The cone patch finds no changed end between the sign-off netlist of ``fix`` and its fresh synthesis (random runs), and in the whole runs the gate-level bench passes on the sign-off netlist and the rtl check proves the routed netlist against the mended RTL as before.
The ``metal`` layout's differences against the fresh synthesis (``acknowledge_data[20]`` differing, ``read_data[21]`` unpaired) do not appear against the sign-off netlist; they were not traced further.

Sign-off
^^^^^^^^

Whole sign-offs with ``--record`` in the working build, two at a time, at 6 cores each, with the working tree's pending rows at the commit named.
A first run of ``fix`` and one of ``metal`` were stopped at 225 and 457 s, when their register proofs passed under the pending rows that still expected them to fail; the rows were removed and the runs made again.

.. list-table::
   :header-rows: 1

   * - configuration
     - commit
     - verdict
     - setup at SS, hold at FF
     - open
   * - ``pasni_det_fix``
     - 70c3c9d
     - SIGNOFF OPEN, 29 passed
     - +51.4 ps, +14.2 ps
     - frozen: the M1 tool row alone
   * - ``pasni_det_metal``
     - 70c3c9d
     - SIGNOFF OPEN, 29 passed
     - +50.9 ps, +14.2 ps
     - frozen: the M1 tool row alone
   * - ``pasni_det_950_fix``
     - 70c3c9d, views as committed in 39f9dfa
     - SIGNOFF OPEN, 29 passed
     - +49.8 ps, +14.6 ps
     - frozen: the M1 tool row alone (69 enclosures counted)
   * - ``pasni_det-eco``
     - 70c3c9d
     - SIGNOFF PASS, 30 passed
     - +50.8 ps, +14.2 ps
     - none
   * - ``pasni_det_m8_fix``
     - 0759871, alone on the machine at 10 cores
     - SIGNOFF OPEN, 29 passed
     - +44.7 ps, +14.2 ps
     - frozen: the M1 tool row alone (72 enclosures counted)

The frozen check was run again alone on ``fix`` first, with the same version of the sign-off (1.6d): it counts the same 67 M1 enclosures.
Of the 850 MHz threshold ECO's own checks, targets (write-enable slack 407 and 382 ps at SS), floorplan, the four-state run and the scan shift pass.
Its own proof of the routed netlist against the mended RTL (``make eco_equivalence``) ended INCONCLUSIVE at its 1,800 s budget: the checker found no relation between the registers and suggests naming the reset, with two bits each of ``u_front.history_index`` and ``u_front.index_2`` in the RTL without a partner, as the first pass's proof of ``fix`` did; release 1.2's threshold ECO passed the same proof, and the cause was not traced.
Every own check of the derivative's mended layout but the proof passes (start, XOR with M2 to M6 and V1 to V5 changed, nets, four-state run, scan shift, targets with write-enable slack 444 and 495 ps at SS, floorplan, spare map, hold census).
The project's direct proofs of the routed netlists of ``fix``, ``metal``, ``950_fix`` and ``m8_fix`` were not run in this pass.
In their place the project now proves each sign-off netlist equal to the mended RTL, with the start's synthesis stages as hints (``make metal_signoff_equivalence``, ``make eco_signoff_equivalence``); with the sign-off's register proof of the routed netlist against the sign-off netlist this carries each layout to its RTL.

.. list-table::
   :header-rows: 1

   * - sign-off netlist
     - verdict
     - time
   * - ``fix``
     - EQUIVALENT
     - about 23 min at 4 threads, beside the failing case
   * - ``950_fix``
     - EQUIVALENT
     - about 23 min at 4 threads, three proofs side by side
   * - ``metal``
     - EQUIVALENT
     - about 23 min at 4 threads
   * - ``m8_fix``
     - EQUIVALENT
     - about 24 min at 3 threads, beside the three others
   * - 850 MHz threshold ECO
     - EQUIVALENT
     - about 23 min at 4 threads
   * - the start's synthesized netlist against the mended RTL of ``fix`` (``make metal_signoff_equivalence_bad``)
     - NOT-EQUIVALENT, on table B's chip enable, so the check fails as it must
     - under 6 min

A first form of the sign-off netlist declared its new nets after their first use, which the sign-off's tools read but the project's proof rejects as unparsable; the nets are now declared with the netlist's own, and the netlist's lines are otherwise the same as in the sign-offs above.
In this pass the grade's LOWREL_LEVEL revision had no mended layout that closed, so it was not signed off; the third pass below signs it off.
The proof of the go_next reset mutant passes on ``m8_fix``'s mended RTL too (15,528 of 15,528 points, 20 min); its equal-state validity proof was not run.

Third pass
----------

The third pass closed the grade's LOWREL_LEVEL revision (``950_metal``) on the grade's mended layout.

Merged nets
^^^^^^^^^^^

The layout script creates the change's new nets by name.
The grade's mend had named its nets ``metal_001`` and on, and the grade's LOWREL_LEVEL, made on that layout, named 30 of its 38 new nets the same way; the net creation made no net for a taken name, so their pins joined the mend's nets.
Every try of that revision after the mend had routed such merged cones: the 978.8 ps setup miss and the 52 router violations above, and the 533 ps miss of the slack check, are readings of merged netlists: the patches of both passes named their nets alike, and the same slack check had read 533 ps on the layout whose own timing read 978.8 ps.
The 850 MHz mend had named its nets ``metal_01`` and on, so the 850 MHz LOWREL_LEVEL had no name in common with it; the other changed layouts start from layouts without ``metal_`` nets.

Now a change whose names are taken in its start names all its new nets with the first free prefix (``metal2_`` in the grade), and the layout script stops on a new net whose name the layout has.
On the patch of the earlier try it stops with ``new net metal_001 exists in the layout``.

The tries
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - try
     - result (ours)
   * - names fixed, nearest spare of each cell's own master, six-gate redrives
     - 0 router violations; setup -22.2 ps at SS into the two LOWREL_LEVEL spare flops, through a NAND2 32 um away at y = 71 um, since the mend holds the NAND2 spares near the AXI registers
   * - refined spare choice, chain estimate in microns
     - setup -38.3 ps: the estimate knew nothing of the late reset-derived input (``_018107_``, 989 ps at SS) and took an OAI22 far from its flop
   * - refined with the start's timing at the cuts
     - setup +27.5 ps at SS, changed ends +95.5 ps or more; ``signoff --only equiv`` failed: ``u_registers.g_counter[2].value[0]`` differs from the sign-off netlist
   * - no redrives, as release 1.3's change (8 changed ends, 26 revised gates, 53 spare gates and 2 spare flops)
     - setup +28.0 ps, ``signoff --only equiv`` passes (6 of 6, 54 s), but ``make metal_xor`` failed on V6 and M7: a 9.7 um M7 branch of ``net8`` over two new V6 cuts in tiles kept free round standing vias
   * - V6 blocked but for a hole round each standing cut (cut size and 0.04 um)
     - 0 router violations, setup +28.0 ps at SS, changed ends +96.7 ps or more; ``make metal_xor`` passes, but the sign-off's electrical check failed on slew at SS: the output nets of the two spare flops reached clusters c27 and c28, 47 um away, and 7 pins went over 0.32 ns (325.7 ps at worst)
   * - spare-driven nets held to 60 um of half-perimeter in the refinement, and the layout's own check of slew and load limits
     - 0 router violations, 0 pins over the limits, setup +24.1 ps at SS, hold +15.0 ps at FF, changed ends +93.7 ps or more; ``make metal_xor`` passes with M2 to M6 and V1 to V5 changed; ``signoff --only equiv,electrical`` passes

The refinement (``eco/metal_patch.py``, ``--refine``) moves and swaps the cone's cells among the free spares of their own master and of substitutes whose unused inputs stay on the tie-low net (an OAI22 or AOI22 as a NAND2 or NOR2, a NOR2 or NAND2 as an inverter, an XOR2 as a buffer), each checked against the Liberty functions, by annealing with seed 1 over 40,000 moves.
With ``--timing`` it weighs an estimate of each changed end's slack, from the start's slow-corner arrivals at the cut nets and required times at the rewired pins (``flow/metal_timing.tcl``, 3 s), against the wire length.
The estimate is rough (30 ps a gate, 2.5 ps a micron); on the last layout it gave a worst end of +67.2 ps where the extracted timing gives +93.7 ps.
Each new net and each spare flop's output net may span 60 um of half-perimeter before each further micron costs ten.
The layout now fails on any pin over its slew or load limit at either corner (``flow/metal_final.tcl``, ``reports/limits.txt``); on the layout that the sign-off failed it reports 10 pins (342.8 ps at worst, our extraction).

With six-gate redrives the random runs had given the AND5 of LOWREL_COUNT's event (``_066052_``) the net of ``u_axi.request_address[2]`` for its record-valid input; the biased runs with wider ands and ors (8 and 12) picked the same pair, and the sign-off's register proof rejected it.
So the grade's LOWREL_LEVEL takes no redrives; the 850 MHz one keeps them, and its register proof passes.
The blockage of the cut layer above M6 changed from 0.5 um tiles to holes round each standing cut; the grade's mend rebuilds with it byte for byte (DEF 7aa75cf2, GDS 16dadb4d), and its views equal ``views/950_fix``.
The 850 MHz block and the derivative set no top layer; their mended layouts rebuild byte for byte with the new scripts (``fix`` DEF 1bcd888d and GDS e227f603, ``metal`` DEF d56ec595, ``m8_fix`` DEF 5a42412b).
Each of them reports 0 pins over the slew and load limits in the layout's new check.

Sign-off of the grade's LOWREL_LEVEL
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Four whole sign-offs of the earlier layouts of this pass were stopped: after the register proof failed, after ``make metal_xor`` failed beside it, when a check of ours copied the patched sources again beside it (the four-state run's sub-make no longer does), and after the electrical check failed.
The last ran alone with ``--record`` in the working build, on the layout and views of c9e4080, with ``signoff/pending`` as at that commit.

.. list-table::
   :header-rows: 1

   * - configuration
     - commit
     - verdict
     - setup at SS, hold at FF
     - open
   * - ``pasni_det_950_metal``
     - c9e4080
     - SIGNOFF OPEN, 29 passed (1,718 s at 8 cores)
     - +48.5 ps, +14.6 ps
     - frozen: the M1 tool row alone (173 enclosures counted)

Own checks of ``make GRADE=950 METAL_CHANGE=lowrel_fix signoff_metal`` on that layout: start and its checksums, layer XOR (M2 to M6 and V1 to V5), changed nets, four-state run, scan shift (0 of 1,280 bits wrong), targets (write-enable slack 382 and 390 ps at SS), floorplan, spare map (91 of 416 spare cells in use) and hold census pass.
The project's proof of its sign-off netlist against the mended RTL gives EQUIVALENT (``make metal_signoff_equivalence``, 25 min 49 s at 4 threads).
Its hand-off views read back as the channel top reads them: ``make GRADE=950 compare_views_950_metal`` finds every port arc within 1.5 ps of the routed block without port drivers and 4.0 ps with them, ``make metal_abstract`` finds its abstract equal to ``views/950`` but for obstructions on M2 to M6, both routers find a way into every pin of it, and both hand-off SDCs read alone.
The views of ``fix``, ``metal``, ``950_fix`` and ``m8_fix`` built again from their layouts equal the committed ones.
The project's direct proof of the routed netlist against the mended RTL (``make GRADE=950 METAL_CHANGE=lowrel_fix metal_equivalence``, 27 min at 6 threads) ends INCONCLUSIVE at its 1,800 s budget, as on ``fix`` and the 850 MHz threshold ECO: no relation found between the registers, with the suggestion to name the reset; it stays in ``make signoff`` as a listed miss.
Run once outside make with the start's synthesis stages as hints in place of the fresh synthesis's, as the sign-off netlist's proof has them, it ends INCONCLUSIVE too, after 2 min 26 s, with the same diagnosis: the registers ``_25875_[8:9]`` and ``_25888_[8:9]`` of the RTL without a partner, and the 32 spare flops unpaired.

The equal-state validity proof on the derivative's mended threshold RTL, stopped unfinished in the first pass, ran to its end: ``make SURVIVORS=8 mutant_proof_m8_eco`` passes (no difference in 4 frames, then 14,982 of 14,982 points proved by induction, 43 min 31 s). On ``m8_fix``'s RTL it was not run.

