Hand-off views of both revisions
================================

The channel top gets Pasni-DET as a hardened block in two revisions, the
base and the threshold ECO.
``make handoff`` writes each revision from its routed database into
``build/handoff/base`` and ``build/handoff/eco``, and ``make views`` copies the
abstract and both timing views of each to ``views/`` for the commit.
These runs were made on the final databases of both revisions and on the
reports of their passing sign-offs. No layout stage was run again.

What is built
-------------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``pasni_det.odb``, ``.def``, ``.gds``
     - routed database as the final stage wrote it, and its GDS (the SRAM cells are empty)
   * - ``pasni_det.v``
     - routed netlist
   * - ``pasni_det.lef``
     - abstract, with every pin cut out of the obstructions on its layer
   * - ``pasni_det_ss.lib``, ``pasni_det_ff.lib``
     - timing views of mode ``func``, each written in a session of its own with
       only its corner loaded and without the port drivers
   * - ``pasni_det_ss.spef``, ``pasni_det_ff.spef``
     - parasitics, the same extraction in both, since the kit has one set of RC rules
   * - ``pasni_det_func.sdc``, ``pasni_det_shift.sdc``
     - constraints of both modes as the final layout reads them
   * - ``results.txt``
     - slack by mode and corner, IR drop per rail with its worst place, DRC,
       LVS, equivalence, and for the ECO its proof and the cells it added and removed

The abstract and the views begin with a line that names the revision and
says that ``make handoff`` made them from the routed database.
They hold no date, host or tool name, and a second build gave the same bytes.
The views are built ahead of the sign-off, whose ``[[rebuilt]]`` rows compare
``views/`` with ``build/handoff/``, so ``signoff_run`` and ``signoff_eco_run``
now depend on them.
The summary needs the sign-off's reports and stops on any that is missing.

The written SDC holds the port budgets as plain delays against the reference
registers that the layout picked, so it no longer sources the sign-off's
helper.
``make check_sdc`` reads each SDC with the hand-off netlist in a session that
knows nothing else, and ``constraints/func.sdc`` fails that check because it
sources ``/opt/signoff/sdc.tcl``.
Both hand-off SDCs were also read by the open timer (OpenSTA in ``openroad``)
with the netlist, without errors.

Abstract read back
------------------

``make check_abstract`` reads each abstract with the technology LEF, places
one instance 8.64 um inside a small die (a multiple of every track pitch, so
that the pins stay on the die's tracks), and checks it in the layout tool and
in the open router.

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO
   * - supply pins (VDD, VSS) on M9
     - pass
     - pass
   * - 170 signal pins on M2 to M7
     - pass
     - pass
   * - every signal pin on the outline
     - pass
     - pass
   * - no pin under an obstruction of its layer
     - pass
     - pass
   * - router finds an access point for every pin (both routers)
     - pass
     - pass

The abstract as the layout tool wrote it failed here.
Its obstructions are its shapes grown and merged, and they include the pins'
own metal, so 164 of the 172 pins lay under an obstruction, with every bloat
setting that we tried (the default, 0, 1, occupied layers and a 2 um edge).
The layout tool's pin search still found access points, but the open router
did not:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_block/clk (pasni_det).

``scripts/handoff_abstract.py`` now cuts each pin, grown by its layer's
spacing from the technology LEF, out of the obstructions of that layer.
Only the pin's own net can lie within that distance, so nothing real is
uncovered.
On M9 the cut removes every obstruction, because M9 holds only the supply
straps.
After the cut the open router found access points for all pins of both
revisions.

Three edited copies of the base abstract must fail (``make
check_abstract_bad``), and each does for its own reason.
The same target writes the abstract again without the cut, and the open
router must then find no way into a pin:

.. code-block:: text

   FAIL pins clear of obstructions
        fe_tent_valid on M4 at 20.0 47.568 20.084 47.592 lies under 19.897 47.376 21.205 81.72
   FAIL signal pins on M2 to M7
        dec_valid is on M8
   FAIL supply pins on M9
        VDD has a shape on M8
   FAIL router finds a way into every pin
        DRT-0073

Timing views read back
----------------------

``make compare_views`` times the routed block with its SPEF, one corner a
session, and records the worst setup and hold slack of every port path.
A wrapper that holds the Liberty view as one cell is then timed with the same
clocks, derates, uncertainty and port budgets.
The inputs get the budget of ``func.sdc`` plus the reference register's
clock arrival in the block, late for setup and early for hold.
The outputs get the block's own required time.
Ports of ``axi_clk`` get a multicycle of two clock cycles for setup and one for
hold, since the view relates every arc to ``clk``.

The ideal comparison leaves the ports without driver, as the views are
written, and so holds each arc of the view to the block.
The driven comparison reads the hand-off SDC with its BUFx4 drivers and 8 fF
loads, as the channel top would.
The table gives the worst slack of the block and of the view over each kind of
arc, and the range of the difference (view minus block) over its ports, in ps.

.. list-table:: Port arcs, view against the routed block (85 input and 74 output ports with paths)
   :header-rows: 1

   * - revision, corner
     - arc
     - block worst
     - view worst
     - ideal, difference
     - driven, difference
   * - base, SS
     - input setup
     - 104.1
     - 104.1
     - 0.0
     - +2.1 to +2.3
   * - 
     - input hold
     - 38.4
     - 38.4
     - 0.0
     - -2.7 to -2.5
   * - 
     - clock to output, max
     - 207.6
     - 207.5
     - -0.5 to -0.1
     - -3.2 to -2.8
   * - 
     - clock to output, min
     - 66.7
     - 66.6
     - -0.3 to 0.0
     - +1.9 to +2.3
   * - base, FF
     - input setup
     - 253.0
     - 253.0
     - 0.0
     - +2.1 to +2.3
   * - 
     - input hold
     - 12.1
     - 12.1
     - 0.0
     - -2.7 to -2.5
   * - 
     - clock to output, max
     - 290.7
     - 290.5
     - -0.2 to -0.1
     - -2.9 to -2.8
   * - 
     - clock to output, min
     - 31.4
     - 31.3
     - -0.1
     - +2.2 to +2.3
   * - ECO, SS
     - input setup
     - 104.1
     - 104.1
     - 0.0
     - +2.1 to +2.3
   * - 
     - input hold
     - 38.4
     - 38.4
     - 0.0
     - -2.7 to -2.5
   * - 
     - clock to output, max
     - 207.6
     - 207.5
     - -0.5 to -0.1
     - -3.2 to -2.8
   * - 
     - clock to output, min
     - 66.7
     - 66.6
     - -0.3 to 0.0
     - +1.9 to +2.3
   * - ECO, FF
     - input setup
     - 253.1
     - 253.1
     - 0.0
     - +2.1 to +2.3
   * - 
     - input hold
     - 12.1
     - 12.1
     - 0.0
     - -2.7 to -2.5
   * - 
     - clock to output, max
     - 290.7
     - 290.5
     - -0.2 to -0.1
     - -2.9 to -2.8
   * - 
     - clock to output, min
     - 31.4
     - 31.3
     - -0.1
     - +2.2 to +2.3

The worst figures are those of the ideal comparison.
Every arc of both views agrees within 0.5 ps, against the 1.5 ps that the
check allows.
The ECO changed no port path, and its port slacks lie within 0.2 ps of the
base's.

The driven differences all come from the clock pin.
The view gives ``clk`` its whole net capacitance (14.5 fF, of which 12.2 fF is
wire behind 1.28 kohm on the way to the root buffer at 80 um from the edge),
and the BUFx4 driving that as a lump takes 22.5 ps at SS where it takes
18.6 ps on the routed net.
The clock reaches the view 3 to 4 ps late, which helps input setup and output
hold by about 2 ps and costs input hold and output setup about 3 ps.
That is the limit of a lumped pin load, not of the arcs, and the check allows
4 ps there.

Two differences on the way were faults of the comparison, not of the views:

- With the wrapper's derates taken off the view's cell, the clock-to-output
  arcs came out 14 to 19 ps better for setup and 11 to 22 ps better for hold
  at SS.
  The views hold nominal delays on their clock-to-output arcs and the block's
  5% OCV (10% on the SRAMs) inside their setup and hold arcs, so the channel
  top must apply its usual global derate to the block's instance as well.
- With clock pessimism removal on, the block credits each output path with
  the clock path that its register shares with the reference register, which
  no top can see. For ``s_axi_bresp[1]`` that is 23.2 ps through the AXI
  clock gate, and its hold differed by 5.2 ps.
  Both sessions now time without it.

A copy of the SS view with the setup arc of ``fe_sample_a[3]`` 10 ps longer
must fail (``make compare_views_bad``), and it fails on that port alone:

.. code-block:: text

   FAIL fe_sample_a[3] setup: view 206.7 ps, block 216.7 ps, -10.0 ps

Sign-off check of the views
---------------------------

Both sign-off configurations now have ``[[rebuilt]]`` rows for the abstract
and the two views.
``signoff run ... --only rebuilt`` passed for both revisions (3 of 3 items),
and a copy of the configuration that pointed at the shifted view failed:

.. code-block:: text

   fail build/handoff/work/bad/pasni_det_ss.lib: 2 entries differ from build/handoff/base/pasni_det_ss.lib:
   pasni_det/bus/fe_sample_a[3]/timing/rise_constraint/values (-55.63 against -65.63), ...

Results carried to the channel top
----------------------------------

``make handoff_summary`` writes ``results.txt`` from each sign-off report,
the voltage files beside it, the ECO's own equivalence report and its list
of changes.
A copy of the base reports without ``ir/VSS.voltage.csv`` makes it stop
(``make handoff_summary_bad``).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, func SS / FF (ps)
     - 52.4 / 253.0
     - 52.4 / 253.1
   * - hold slack, func SS / FF (ps)
     - 28.2 / 13.7
     - 28.7 / 13.7
   * - IR drop VDD / VSS, at the table B SRAM (90.7, 107.0) um
     - 2.49% / 2.17%
     - 2.49% / 2.17%
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - equivalence
     - pass (sign-off)
     - pass (sign-off); equivalent, exit 0 (``make eco_equivalence``)
   * - cells added, removed
     - 
     - 29, 10

Open points
-----------

- The hand-off SPEF is the flow's extraction, from which the views are
  made. It reads 79.74 pF of net capacitance in the base against 72.66 pF in
  the sign-off's extraction with the same rules (+9.7%, and the same in the
  ECO), so the views are somewhat pessimistic next to the sign-off.
- The layout tool and the sign-off count an output budget from the reference
  register differently: the layout tool from its early arrival with clock
  pessimism removed, the sign-off from its late arrival. At SS the output
  setup slack of ``fe_tent_valid`` is 212.3 ps in the flow and 242.1 ps at
  sign-off. The views follow the flow.
- The views hold mode ``func`` only. Shift timing reaches the channel top
  through the netlist, the SPEF and ``pasni_det_shift.sdc``, and no view of
  it was compared.
- The view relates the AXI ports to ``clk``, so the channel top needs the
  multicycle above, or a generated clock at our ``clk`` pin, for them.
  ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and ``s_axi_wstrb`` reach no
  register and ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant, so
  they have no arcs.
- The access check finds access points for every pin but routes no wire to
  them.

Run times, on 4 threads: ``handoff_views`` 25 s for both revisions,
``handoff_summary`` 7 s, ``compare_views`` 17 s, and each of the other checks
and bad cases 1 to 4 s.
