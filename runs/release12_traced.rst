Release 1.2 findings, traced
============================

Three findings of release 1.2 (99739e2) were traced on copies of its clean build: the east inputs' setup, the grade's dependence on the base's abstract, and the strength of the threshold ECO's proof.
None of them changes the release 1.2 layouts, which are the start of release 1.3's metal-only change.
The flow changes for the next base-layer revision were tried on our own builds only and are kept, unapplied, in ``runs/next_revision/``.

East inputs behind ``dec_ready``
--------------------------------

In release 1.2 the base's worst setup path at SS runs from ``dec_ready`` to ``u_back.u_output.entry[3][7]``.
The sign-off's slack check gives it +51.4 ps and the path classes put the east inputs at +49.5 ps, against +138.7 ps in release 1.1.
Three hold cells lie on that path and take 166 ps of it at SS:

* ``input4086``, the port buffer, resized from ``BUFx3`` to ``HB2xp67`` (51.0 ps),
* ``hold6581`` (``HB3xp67``) on the port buffer's output (69.9 ps),
* ``hold6442`` (``HB1xp67``) on the output of ``_069279_``, the ``AND2`` that steers the queue entries (44.9 ps).

All three come from the hold repairs of mode ``func`` at the fast corner.
``flow/cts_repair.tcl`` put in ``hold6442`` and ``hold6581``, and ``flow/groute.tcl`` resized the port buffer.
The hold stages on the extracted routes added nothing on ``dec_ready`` in either mode.
To see what each repair saw, we ran both stage scripts again on the release build's databases with a timing report between their commands.
Each replay wrote a database equal byte for byte to the stage's own, so the figures below are the repairs' own.

.. list-table:: ``dec_ready`` at each step of the base flow (ps)
   :header-rows: 1

   * - point in the flow
     - cells on the way to the queue
     - worst hold at FF
     - worst setup at SS
   * - behind the tree, before repair
     - ``BUFx3``
     - -9.4 (``entry_valid[0]``)
     - +175.1
   * - ``cts_repair``, after setup repair
     - ``BUFx3``
     - -9.4
     - +175.6
   * - ``cts_repair``, after hold repair
     - ``BUFx3``, ``HB3xp67``, ``HB1xp67``
     - +15.3
     - +45.5
   * - ``groute``, after setup repair
     - as above
     - +11.2
     - +83.0
   * - ``groute``, after hold repair
     - ``HB2xp67``, ``HB3xp67``, ``HB1xp67``
     - +33.6 (``entry_valid[5]``)
     - +46.9
   * - final layout, our extraction
     - as above
     - +35.2
     - +47.7

Why the repair padded
^^^^^^^^^^^^^^^^^^^^^

Before the hold repair behind the tree, several queue ends fed by ``dec_ready`` were short of the repair's 15 ps at FF.
``entry_valid[0]`` was at -9.4 ps, ``entry_valid[5]`` at +0.3 ps, and ``entry_valid[4]`` and eight bits of ``entry[7]`` at 9 to 10 ps.
At SS only ``entry_valid[0]`` (-4.4 ps) and ``entry_valid[5]`` (+10.7 ps) were under the margin, and the repair stopped when FF reached 15.3 ps, so the fast corner set the amount.

The path to ``entry_valid[0]`` is three cells and 33 ps long at FF.
Its input delay of zero counts from the register that ``at_mean_arrival`` picks, and the hold check takes that register's early clock arrival against the queue register's late one.
A port launch gets no common-path credit, so the check sees 124.9 ps against 154.1 ps, while the two registers' mean arrivals differ by only 6.3 ps (137.4 and 143.7 ps).
The other 23 ps is the early-to-late spread of two whole clock paths.
With 8 ps of uncertainty, 5 ps of hold time and the 15 ps margin, the path needs 57 ps.

.. code-block:: text

   replay of flow/cts_repair.tcl on build/cts/cts.odb, report_checks -path_delay min -scenes fast
    124.9  124.9   clock network delay (propagated)
      0.0  124.9 ^ input external delay
     11.1  136.7 ^ input4086/Y (BUFx3_ASAP7_75t_L)
     14.7  151.4 ^ _069365_/Y (AO21x1_ASAP7_75t_L)
      6.4  157.8 v _069366_/Y (AOI21x1_ASAP7_75t_L)
    154.1  154.1   clock network delay (propagated)
      8.0  162.1   clock uncertainty
      0.0  162.1   clock reconvergence pessimism
      5.1  167.3   library hold time
            -9.4   slack (VIOLATED)

The repair padded the nets that the short ends share with the long ones.
``hold6581`` drives both the ``AO21`` toward ``entry_valid[0]`` and the ``AND2`` toward the entry array.
``hold6442`` drives the two inverters behind the ``AND2``, one toward the ``entry[7]`` bits and one toward the ``entry[3]`` bits.
Every ``entry[3]`` bit had at least 24.9 ps of hold at FF (most about 34 ps) and needed nothing, yet it carries both cells.
By its lower number ``hold6442`` went in first, for the ``entry[7]`` bits, and the later cell on the port net would have covered them too.
Hold repair keeps setup only above zero unless told otherwise, and the path still had 175.6 ps at SS, so the repair took 130 ps of it.

On the global routes ``entry_valid[0]`` came out at 11.2 ps, 3.8 ps short.
The repair resized the port buffer to ``HB2xp67``, which gave that end 25 ps and took 36 ps of setup from the whole trunk.

.. code-block:: text

   build/groute/groute.log, hold repair on the global routes
           0 |       0 |       0 |            0 |    +0.0% |  11.237 |   0.000 | u_back.u_output.entry_valid\[0\]$_SDFF_PP0_/D
       final |      33 |     517 |            0 |    +0.3% |  15.007 |   0.000 | u_registers.g_counter\[2\].value\[10\]$_SDFFE_PP0P_/SI
   [INFO RSZ-0132] Resized 33 instances.

The +81.8 ps of hold that the release record gives for these ends is the class's hold at SS, not at FF.
At FF the class keeps +35.8 ps at ``entry_valid[5]`` with the sign-off's parasitics (+35.2 ps in ours), 20 ps over the margin, and the ``entry[3]`` bits that limit setup keep 90 to 112 ps.

.. code-block:: text

   build/closure/base/paths_func_ss.txt
   east inputs            hold      81.8    140.9    5     1.7     0.0   +47.2     0.0     5.5
       dec_ready -> u_back.u_output.entry_valid[5]$_SDFF_PP0_/D

   build/closure/base/paths_func_ff.txt
   east inputs            hold      35.8     75.0    5     1.4     0.0   +27.4     0.0     5.2
       dec_ready -> u_back.u_output.entry_valid[5]$_SDFF_PP0_/D

The need itself is not new. Release 1.1 padded the same trunk with two buffers (Timing closure of the base and ECO layouts, section Short classes), which cost much less setup than three delay cells.

A setup floor for hold repair
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The hold repairs behind the tree and on the global routes get a setup floor.
They may not take any path below the worst setup slack that setup repair has just left, and never below the stage's setup margin (``-setup_margin`` given to ``repair_timing -hold``).
A hold cell on a shared net then cannot make the block's new critical path.
The change is ``runs/next_revision/hold_setup_floor.diff`` (``flow/cts_repair.tcl`` and ``flow/groute.tcl``).
In our runs the floor came to 50.1 ps behind the tree and 40.6 ps on the global routes of the base, and to 48.0 and 35.6 ps in the grade.

Rebuilt on 3 layout threads, release 1.2's stages come out byte for byte as on 8 (the grade from ``floorplan`` on, the base from ``cts_repair`` on), so the table compares like with like.
With the floor, the base's repairs leave the ``HB3xp67`` off the port net.
``dec_ready`` keeps an ``HB1xp67`` port buffer and one ``HB1xp67`` behind the ``AND2``, and the hold stage still pads 16 ends in ``func`` and none in ``shift``, as before.

.. list-table:: Release 1.2 and the same flow with the setup floor, 3 layout threads
   :header-rows: 1

   * - figure
     - release 1.2
     - with the floor
   * - base setup at SS, sign-off slack check (ps)
     - +51.4 (``dec_ready`` to ``entry[3][7]``)
     - +61.4 (``u_table_a`` ``rd_out[37]`` to ``refresh_value_a[10]``)
   * - base hold at FF, sign-off slack check (ps)
     - +14.2
     - +14.0
   * - base ``dec_ready`` setup at SS, hold at FF, our extraction (ps)
     - +47.7, +35.2
     - +113.4, +35.1
   * - base hold at FF in ``func`` and ``shift``, our extraction (ps)
     - +15.0, +15.0
     - +15.0, +15.0
   * - base ``HB1xp67`` to ``HB4xp67`` instances, 32 spares included
     - 1,051
     - 1,074
   * - base design area at the finish stage (um2)
     - 9,916
     - 9,921
   * - grade setup at SS, our extraction (ps)
     - +43.7
     - +49.6
   * - grade ``dec_ready`` setup at SS, hold at FF, our extraction (ps)
     - +74.7, +33.5
     - +78.8, +32.7
   * - grade hold at FF in ``func`` and ``shift``, our extraction (ps)
     - +15.0, +15.0
     - +15.0, +15.0
   * - grade ``HB1xp67`` to ``HB4xp67`` instances, 32 spares included
     - 718
     - 715

Not checked: the whole sign-off of either grade, the grade's slack check, the ECO revision on the changed base, the equivalence proofs, DRC and the path classes with the sign-off's parasitics.
In every stage we ran, setup repair left more than the stage's margin, so the floor never fell back to the margin itself.
A minimum input delay agreed with the channel top would remove most of the need on ``dec_ready``, but that changes the specification's budget and was not tried.

The grade and the base's abstract
---------------------------------

The grade reads ``views/base/pasni_det.lef`` in one place that shapes its layout.
``abstract_pins`` in ``flow/floorplan.tcl`` opens it as text (it is not given to ``read_lef``) and takes the ``LAYER`` and the single ``RECT`` of every pin with ``USE SIGNAL``.
It fails if a pin has two shapes or if the pin names differ from the design's ports.
``place_pin`` then puts each port at that rectangle's centre, with its size, on its layer.
``SIZE``, the supply pins and the obstructions are not read.
``scripts/check_slot.tcl`` reads ``SIZE`` and the same pins, but only to judge the placed grade.

The abstracts of releases 1.1 and 1.2 are equal byte for byte up to ``OBS``, so their pins are the same, and they differ only in the obstructions.
What rebuilt the grade is the Makefile, which lists the abstract in ``GRADE_FILES``.
Its sha256 therefore stands in the stamp of every grade stage from ``floorplan`` to ``finish``, and any change to the file, an obstruction included, reruns the whole grade.
The rerun gives the same layout.
We built the grade with release 1.2's flow on release 1.1's abstract, and every database and DEF from ``floorplan`` to ``finish`` came out equal byte for byte to release 1.2's build (8 threads there, 3 here).
So did the extracted parasitics, both timing views and the grade's abstract.

.. code-block:: text

   build/950/floorplan/floorplan.log
   pins: 170 placed as in views/base/pasni_det.lef

   build/950/route/inputs.sha256, and the same line in every other stage's stamp
   b67e7fe6b8353b91b670de7a27eddf6c0691d42d82c2cb2c51125cd5d1192462  views/base/pasni_det.lef

The grade's views did change between the commit that renewed the base's views (dcc2be5) and e9054b5.
Both timing views changed, and the SS view has 138 of 172 pin capacitances different (``clk`` 8.43 fF at dcc2be5, 10.38 fF now).
The grade's abstract, which the SS view's session writes from the database alone, is equal byte for byte in both commits.
No file of the project that the views read changed between the two commits, so the earlier views were most likely written from the same layout with older parasitics.
The block's make writes all three revisions' views (``make handoff``, ``make views``), but it has no rule for ``build/950/flow/final/pasni_det.spef`` and takes whatever file lies there.
That happened in our own build when the grade's layout was rebuilt without an extraction.
Written from the release grade's database with the parasitics of its own route stage, the views give the committed abstract byte for byte and a different SS view.
We have no copy of the build behind dcc2be5, so we could not confirm that stale parasitics produced its views.

Stamps and the grade's parasitics
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``runs/next_revision/abstract_stamp.diff`` changes the Makefile and ``flow/handoff.mk``.

* Only the grade's floorplan stamps the abstract (``PIN_ABSTRACT``, a new last argument of ``layout_stage``). Later stages stamp the floorplan database, so renewed views with the same pins rerun the floorplan alone.
* In the block's make, the grade's parasitics depend on the grade's final database, and the grade's own make extracts them again when the layout is newer.

.. list-table:: Tests of the Makefile change, grade only
   :header-rows: 1

   * - case
     - stages run
     - result
   * - first build with the change
     - all 13
     - every stage equal byte for byte to release 1.2's build
   * - release 1.1's abstract in place
     - ``floorplan`` (3 s)
     - floorplan and final databases equal to release 1.2's
   * - back to release 1.2's abstract
     - ``floorplan``
     - no other stage ran
   * - ``dec_ready`` moved two tracks in the abstract
     - ``floorplan``, ``pdn`` (run up to ``pdn``)
     - the change reaches the next stage, as it must
   * - grade database newer than its parasitics, views made by the block's make
     - the grade's extraction, then the views
     - views equal to the committed ones

Not checked: a whole ``make handoff`` or ``make signoff`` with the change, and the base and ECO revisions, whose stamps the change does not touch.

The threshold ECO's proof
-------------------------

Since release 1.2 the proof of the routed ECO netlist against the patched RTL (``make eco_equivalence``) started both designs from four cycles of both resets, because from any power-up state it ended undecided.
From reset it took 12 and 13 minutes on eight threads, and one run ran out of its 30-minute budget.
The base's proof of the same kind decides from power-up in about 20 seconds.
All runs below are on release 1.2's netlists, references and synthesis stages, with four checker threads, one proof at a time, on a machine that carried other work.

Cause
^^^^^

The checker follows the synthesis stages from the RTL down to the netlist, and pairs each register of the last stage with a flip-flop of the netlist by name.
The ECO layout keeps the base's flip-flop names, which end in the cell kind that the base's synthesis gave them.
The synthesis of the patched RTL gives three of them another kind (``acknowledge_data[16]``, ``[17]`` and ``[19]``, since ``read_data[19:16]`` now carries THRESHOLD and those bits no longer load 0 while no table read is pending), so three names of the stages are missing from the netlist.
One missing name is enough for the checker to give up the stages and search for a relation between the registers on its own, and that search finds none from power-up once the 32 spare flops, which have no partner in the RTL, are in.
From reset the same search decides, slowly and unevenly.
The report lines are in ``tools/logs/eco_proof.txt``.

.. list-table:: Each candidate cause on its own, from power-up unless stated
   :header-rows: 1

   * - netlist and hints
     - verdict
     - stages followed
     - time
   * - ECO, patched stages
     - undecided
     - no
     - 88 s
   * - the same on two threads
     - undecided
     - no
     - 112 s
   * - ECO, the base's stages
     - undecided
     - no
     - 84 s
   * - ECO, patched stages, from four cycles of both resets
     - equivalent
     - no
     - 880 s
   * - ECO with its spare flops made buffers
     - equivalent
     - no
     - 313 s
   * - ECO, two of the three names given to the stages
     - undecided
     - no
     - 104 s
   * - ECO, all three names given to the stages
     - equivalent
     - yes
     - 75 s
   * - the patched synthesis's own netlist
     - equivalent
     - yes
     - 18 s

Fix
^^^

``prove_equivalence`` now renames, in its copy of the stages, every flip-flop that is missing from the netlist where exactly one flip-flop of the netlist has the same name but another cell kind (``tools/ladder_names.py``).
The checker takes nothing in its hints on trust, so a wrong name could only cost time.
The base's, the placed netlists' and the grade's stages come out unchanged (0 of 5,316 renamed).
The ECO's proof starts again from any power-up state, with the default budget of 1,800 s, and decided in 78, 62, 56 and 79 s over four runs (880 s from reset before), with its peak memory down from 6 GB to 2.3 GB.
The proof prints whether the checker followed the stages, since a name lost in some later change would show only as a slow or undecided proof.

The same finding shapes the proofs of release 1.3.
Its metal-only change moves the new registers onto spare flops, whose names the stages cannot have, so the metal patch writes a map of each new register to its spare flop that the proof gives the stages as well.
In a copy of the ECO with THRESHOLD moved onto four spare flops, the proof from power-up decided in 59 s with that map and the register on the free clock with an enable, as THRESHOLD's RTL has it, and stayed undecided in every variant with the register behind the CTRL clock gate (from reset it took 17 minutes).
So LOWREL_LEVEL's RTL loads the field on the free clock with the CTRL gate's enable as a hold select, the form it takes on its spare flops.

Corrections to the release 1.2 record
-------------------------------------

In Release 1.2: spare cells, hold recovery and edge rows, section Path classes before and after, the cause of the padding on ``dec_ready`` is left open.
The hold repair behind the tree put in two of the cells and the repair on the global routes resized the port buffer, both in ``func`` at FF, as traced above.
In the same section the +81.8 ps of hold on the east inputs is the figure at SS, and at FF the class keeps +35.8 ps.
In section Layouts, the grade's layout does not follow the abstract's content beyond its pins.
Renewing the abstract reran the grade through the stamps and gave the same layout, and the change in the committed timing views has another cause.
