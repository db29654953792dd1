Integration notes
=================

Pasni-DET is a hard block with one clock pin, pins on all four edges and its supply pins on M9.
The channel top places six instances of it, each taking its samples on the west edge, giving decisions on the east edge and reached over AXI4-Lite on the north edge.
The ports and registers are specified in ``doc/interface.rst`` and the behaviour in ``doc/plan.rst``.
Figures below come from the signed-off layouts: the base revision in ``build/flow/final/`` with its sign-off report ``build/signoff/pasni_det/report.json`` (``runs/first_full_pass.rst``), and the threshold ECO in ``build/eco/final/`` with ``build/signoff/eco/report.json`` (``runs/eco.rst``).
Both revisions give SIGNOFF PASS, and the release run of release 1.0 (``runs/release.rst``) gave the same figures.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline (LEF ``CLASS BLOCK``)
     - 171.288 x 114.210 um (19,562.8 um2), origin at the lower left corner
   * - core inside it
     - 167.184 x 111.510 um, inset 2.052 um west and east and 1.350 um north and south
   * - orientations
     - R0 or MX
   * - placement halo
     - 2.0 um on every side
   * - routing over the block
     - the top's M9 supply straps on the block's M9 pins, and nothing else

Both orientations keep the front-end link on the west and the decision stream on the east.
MX puts the AXI pins on the south edge and the clock, reset and scan pins on the north edge.
MY and R180 are legal for the pins, but they mirror the supply straps so that every VDD strap lies 3.2 um west of its VSS strap instead of east of it, and such instances would need a top strap pattern of their own (see Power).

The block routes signals on M1 to M7 over its whole area, and M8 and M9 carry its grid, so the top routes no signal across it on any layer and draws no M8 over it.
The abstract lists the block's own shapes as obstructions and leaves gaps between them, so the top should put a routing blockage on M1 to M8 over the block's core area rather than rely on the obstructions.
The core is inset from the outline, so the pins stay reachable.
The halo keeps the top's cells out of the strip where its router turns onto the block's pins.
The block's timing assumes that the top drives each input from a BUFx4 beside the edge and that each output sees about 40 um of M4 and one flop input (8 fF), so the top's port registers and drivers should stay within about 40 um of the pins.

Pins
----

Signal pins lie on the outline: west and east pins on M4 (0.084 x 0.024 um), north and south pins on M5 (0.024 x 0.084 um).
The table gives each group's place along its edge, measured from the lower left corner in R0, and its budget.
The places come from ``build/flow/final/pasni_det.def`` by ``python3 scripts/pin_table.py build/flow/final/pasni_det.def --out build/docs/pins_base.txt``, and the ECO's DEF gives the same table.
Budgets are those of ``constraints/func.sdc``, ``constraints/shift.sdc`` and the sign-off configuration, with a minimum of 0 ps everywhere.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - pins
     - direction
     - count
     - place (um)
     - clock
     - budget in ``func`` (ps)
   * - west, M4
     - ``fe_sample_a[7:0]``, ``fe_sample_b[7:0]``, ``fe_valid``, ``fe_sector_start``
     - in
     - 18
     - y 21.6 to 48.8
     - ``clk``
     - 765
   * - west, M4
     - ``fe_tent_valid``, ``fe_tent_bit``, ``fe_tent_offset[2:0]``
     - out
     - 5
     - y 47.6 to 48.1
     - ``clk``
     - 765
   * - north, M5
     - ``s_axi_awaddr[11:0]``, ``awvalid``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``bready``, ``araddr[11:0]``, ``arvalid``, ``rready``
     - in
     - 65
     - x 95.8 to 130.4
     - ``axi_clk``
     - 940
   * - north, M5
     - ``s_axi_awready``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``
     - out
     - 41
     - x 97.7 to 129.7
     - ``axi_clk``
     - 940
   * - east, M4
     - ``dec_data[19:0]``, ``dec_valid``, ``dec_first``, ``dec_lost``, ``dec_count[1:0]``
     - out
     - 25
     - y 76.5 to 80.3
     - ``clk``
     - 530
   * - east, M4
     - ``dec_ready``
     - in
     - 1
     - y 77.2
     - ``clk``
     - 530
   * - south, M5
     - ``clk``
     - in
     - 1
     - x 64.4
     -
     - clock
   * - south, M5
     - ``axi_clk_en``, ``rst_n``
     - in
     - 2
     - x 98.3, 111.1
     - ``clk``
     - 588
   * - south, M5
     - ``axi_rst_n``
     - in
     - 1
     - x 98.7
     - ``axi_clk``
     - 1,176
   * - south, M5
     - ``scan_en``
     - in
     - 1
     - x 48.3
     - ``clk``
     - 588
   * - south, M5
     - ``scan_in[4:0]``
     - in
     - 5
     - x 0.7 to 1.1
     - ``clk``
     - 588
   * - south, M5
     - ``scan_out[4:0]``
     - out
     - 5
     - x 149.8 to 150.4
     - ``clk``
     - 588

The south budgets are the block's own choice: half a core cycle for the controls, which come from registers of the clock and reset controller, and half an AXI cycle for ``axi_rst_n``, which comes from the AXI fabric.
In ``shift`` every port has 5,000 ps, half the scan period, on the scan clock.
In MX the north and south rows swap edges, and a place y becomes 114.210 - y.

Port budgets
^^^^^^^^^^^^

A budget is the top's share of the cycle, counted from the mean clock arrival at the block's registers, not from the ``clk`` pin.
The block's SDC reads each port delay against the clock pin of the register that lies nearest the mean arrival of all rising-edge registers (macros and clock gates left out), so its own share is the rest of the cycle less the 35 ps setup uncertainty.
On the west link that leaves 1176 - 765 - 35 = 376 ps inside the block.

The top therefore times its side of each port from the same reference.
For an input, the path from the top's launching clock edge through its register and wires must reach the pin within the budget after the block's mean arrival.
For an output, the top has the budget from the pin to its capturing register, setup included, ending at the next edge of the block's mean arrival.
When the top's port registers are clocked together with the block's registers, each side simply gets its number from the table.
When they are not, the offset moves between the two budgets.
For example, if the top's register that launches ``fe_sample_a`` is clocked 20 ps after the block's mean arrival, its path to the pin has 745 ps, and if the register that captures ``fe_tent_bit`` is clocked 20 ps late, that path has 785 ps.
The minimum of 0 ps means that an input must not change before the block's mean arrival, and that an output can change from that arrival on, so the top's capturing registers must meet their own hold from it.
Timers differ in which side of the derate they take the reference register's clock from, by up to 31 ps at SS on the output and AXI port paths (``runs/closure.rst``), which is one more reason to confirm the budgets in flat timing.

Flat timing of the top with the instances' netlists and SPEF checks all of this directly.
With the Liberty views the clock-tree delay inside the block is part of every arc, so the budgets hold as long as the top's tree places the ``clk`` pin as the next section says.

Clock
-----

The clock tree inside the block starts at ``clk`` and has 403 buffers under one root.
The table gives the mean arrival at the registers, which the budgets count from, and how far the port registers of each interface lie from it.
The figures come from the closure record ``runs/closure.rst`` (``make clock_tree``, on each final layout with the sign-off's parasitics, and a BUFx4 driving ``clk``).

.. list-table:: Clock arrival at the registers (ps)
   :header-rows: 1

   * - figure
     - SS, base
     - FF, base
     - SS, ECO
     - FF, ECO
   * - mean arrival, ``clk`` registers (5,173, ECO 5,177)
     - 224.7
     - 130.5
     - 224.7
     - 130.6
   * - spread of the ``clk`` register arrivals
     - 25.4
     - 15.6
     - 25.7
     - 17.2
   * - mean arrival, ``axi_clk`` registers (143)
     - 223.5
     - 126.6
     - 223.5
     - 126.6
   * - west port registers, largest distance from the mean
     - 6.4
     - 4.8
     - 6.4
     - 4.8
   * - east port registers, largest distance from the mean
     - 4.9
     - 3.0
     - 5.1
     - 3.0
   * - north port registers, largest distance from the AXI mean
     - 3.7
     - 2.6
     - 3.7
     - 2.6

The sign-off reports agree within 0.1 ps on the means (``clock_arrival_*``: 224.8 and 130.5 ps for ``clk``).
Their port skew of 18.4 ps at SS (limit 58.8 ps) is a wider figure, taken over every register that any port reaches, ``scan_en`` and the resets included.
In ``shift`` the scan clock uses the same tree, with a mean arrival of 224.8 ps at SS and 130.4 ps at FF in the sign-off reports.

The top's tree must reach each block's ``clk`` pin earlier than its own registers that exchange data with the block, by the mean arrival above (about 225 ps at SS and 131 ps at FF).
Then the block's registers and the top's port registers see the same edge, and every budget in the Pins table applies unchanged.
The Liberty views describe the block's tree on ``clk`` as its minimum and maximum clock-tree path, which a tree builder that reads them can use to balance the pin.

Clock and AXI phase
^^^^^^^^^^^^^^^^^^^

Each detector takes the core clock on ``clk`` and the phase of the channel top's divide-by-two on ``axi_clk_en``.
``axi_clk_en`` must be high in the core cycle that ends at the AXI fabric clock's rising edge.
Inside the block an integrated clock gate then gives ``axi_clk``, whose rising edges fall on the fabric's.

::

   clk          _|~|_|~|_|~|_|~|_|~|_|~|_
   axi_clk_en   ___|~~~|___|~~~|___|~~~|_
   fabric clock _______|~~~~~~~|_______|~

The divider's plain toggle output has the other phase (high from the fabric edge for one core cycle).
Fed with it, ``axi_clk`` would rise one core cycle after the fabric clock, and AXI inputs arriving 940 ps after the fabric edge would have 201 ps instead of 1377 ps.
Drive ``axi_clk_en`` from the inverse of the toggle, or from a register that is 1 in the cycle before the fabric edge.
The channel top should hold this with an assertion of its own, for example that ``axi_clk_en`` is 1 at every ``clk`` edge that precedes a rising edge of the fabric clock by one core cycle.
Inside the block the testbench only checks that ``axi_clk_en`` alternates.

``axi_clk_en`` alternates while ``axi_rst_n`` is high and may change its phase only while ``axi_rst_n`` is low.

Hold in flat timing
^^^^^^^^^^^^^^^^^^^

The block repaired hold to a margin of 15 ps behind the tree and on the global routes, because the channel top's flat timing can read hold inside a block a few picoseconds worse than the block alone.
The signed-off worst hold is +13.7 ps at FF in both revisions, from ``scan_in[3]`` to the scan input of ``u_front.u_branch_metric.branch_metric[310]``, and +28.2 ps at SS in the base.
The closure record reads 12.9 ps on the same path in ``shift`` with its own timer, because that mode counts the input delay from the scan clock's mean arrival.
The top's flat timing, with the instances' netlists and SPEF and its own tree and drivers, must confirm that hold inside every instance stays at or above 0.
Because the worst path starts at a port, the top's ``scan_in`` drivers take part in it, and their shortest path must not reach the pin before the block's mean clock arrival.

Power
-----

The block's supply pins are the straps of its own M9 mesh, running north to south over the whole core height.
Their size and pitch are set in ``flow/config.tcl`` (``pdn_m9``: width 1.6 um, spacing 1.6 um, pitch 10.8 um, offset 2.0 um from the core's west edge at x = 2.052 um), and the DEF places them as follows.

.. list-table:: Supply pins in R0 (``build/flow/final/pasni_det.def``, ``scripts/pin_table.py``)
   :header-rows: 1

   * - net
     - layer
     - straps
     - width
     - pitch
     - centres, x
     - extent, y
   * - VSS
     - M9
     - 16
     - 1.6 um
     - 10.8 um
     - 4.052 to 166.052 um
     - 1.341 to 112.869 um
   * - VDD
     - M9
     - 15
     - 1.6 um
     - 10.8 um
     - 7.252 to 158.452 um
     - 1.341 to 112.869 um

Below them the block has M8 straps of the same size and pitch running east to west, M7, M6 and M5 straps every 5.4 um and rails on M1 and M2, all inside the abstract's obstructions.
The top's M9 mesh meets the block by running its own straps straight across it on the same centres, 1.6 um wide, with VDD 3.2 um east of VSS and 10.8 um between pairs.
An instance is then placed so that its origin lies 4.052 um west of a top VSS strap centre, modulo 10.8 um, and MX keeps the strap positions.
The top's straps overlap the pins over their whole length and continue beyond the north and south edges to the top's M8 mesh.

.. list-table:: Power and static drop at SS, workload ``test=workload,seed=1``
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - total power
     - 55.3 mW
     - 55.3 mW
   * - of which SRAMs (estimate)
     - 42.8 mW
     - 42.8 mW
   * - of which clock network
     - 1.3 mW
     - 1.3 mW
   * - current per rail at 0.63 V
     - 87.8 mA
     - 87.8 mA
   * - static drop, VDD
     - 2.49% (15.7 mV)
     - 2.49% (15.7 mV)
   * - static drop, VSS
     - 2.17% (13.7 mV)
     - 2.17% (13.7 mV)

The figures are ``power_mw``, ``macro_power_mw``, ``clock_power_mw``, ``ir_drop_pct`` and the ``ir`` check of the two sign-off reports.
The SRAM power is the typical-only Liberty power of the ten memories plus the specification's analysis powers (0.6 mW per 32x46, 1.2 mW per 64x64 and per 256x32, 0.5 mW per 64x28, 9.4 mW in all), so the power and the drop are estimates.
Six instances draw about 332 mW.

The drop was analysed with every M9 pin shape held at the ideal supply along its whole length.
The block's limit is the specification's 3% (18.9 mV) per rail, and drops of the two levels add.
So the drop of the top's grid up to the block's pins, and along the M9 straps over the block, is the top's share.
If the chip holds each cell within the same 3%, the top has 0.51% (3.2 mV) on VDD and 0.83% (5.2 mV) on VSS at the block's pins, and a larger top drop needs a larger chip budget.
The worst point of the block is at response table B (90.7, 107.0 um), near the north edge.

Resets
------

Both resets are synchronous and active low.

.. list-table::
   :header-rows: 1

   * - reset
     - acts at
     - minimum length
   * - ``rst_n``
     - ``clk`` edges
     - 4 core cycles
   * - ``axi_rst_n``
     - AXI edges (``axi_clk``, the fabric clock's rising edges)
     - 2 AXI cycles (4 core cycles)
   * - both together
     -
     - 4 core cycles

Either can be applied alone, and the other domain keeps working (``doc/plan.rst``, Resets).
A core reset ends any sector and leaves the detector idle, and the first sector after it starts at row 0 of history bank 0.
The inputs behind a reset are ignored from its first cycle: the west inputs and ``dec_ready`` for ``rst_n``, the AXI inputs for ``axi_rst_n``.
The valid and ready outputs are register outputs, so they are low from the first edge that samples the reset low (the first AXI edge for ``axi_rst_n``): ``fe_tent_valid`` and ``dec_valid`` for ``rst_n``, every AXI ready and valid for ``axi_rst_n``.
A handshake at that edge is lost with the reset, so the AXI master must be reset by the same edge.

Datapath flops carry no reset, and a sector start flushes them instead.
From cycle 6 of a sector's start sample, which is that sample's own tentative decision, the west outputs depend only on the new sector, CTRL.INIT_OFFSET and the tables.
This flush length of 6 core cycles is part of the specification, and both revisions keep it.
Final decisions of a sector follow its samples by 196 slots.

Boot sequence
-------------

1. Release both resets. STATUS.IDLE reads 1.
2. Load all 32 words of both response tables, each word low half first (``0x400 + 8i``, then ``0x404 + 8i``; table B at ``0x500``). The tables and the working set are unknown until then.
3. Write CTRL with INIT_OFFSET, REL_SHIFT, STEP and the ADAPT bits.
4. Start sectors on the west link.

Decision stream
---------------

The sink should keep ``dec_ready`` high.
The detector never stalls.
While full words come every 8 core cycles, the 8-word FIFO covers a stall of 62 core cycles at every phase.
Partial words shorten that: back-to-back one-sample sectors push one every 2 cycles, and gaps one every 4.
Words that do not fit are dropped, and the next word carries ``dec_lost`` and any dropped ``dec_first``.
A word's ``dec_count`` gives its decisions, and a partial word closes a sector or a gap in it.

Scan
----

Every flop is a scan flop on one of five chains from ``scan_in[k]`` to ``scan_out[k]``.
From release 1.2 the chains are stitched again once the clock tree stands (``flow/scan_restitch.tcl``): each follows the tree depth first, so that consecutive flops share a leaf, and the order is cut into five chains of equal length, each going to the scan ports nearest its ends.
The chains therefore differ in order and length from release 1.1's, and the 32 spare flops are in them.
All chains run on ``clk``, the AXI registers included, because ``scan_en`` opens the test enable of every clock gate.

.. list-table:: Chain lengths in flops of release 1.2 (``tb/scan_chains.tcl`` on each final DEF)
   :header-rows: 1

   * - chain
     - base
     - ECO
     - 950 MHz grade
   * - 0
     - 1,069, inverted
     - 1,069, inverted
     - 1,069, inverted
   * - 1
     - 1,070
     - 1,074
     - 1,070
   * - 2
     - 1,070
     - 1,070
     - 1,069, inverted
   * - 3
     - 1,069, inverted
     - 1,069, inverted
     - 1,070
   * - 4
     - 1,070
     - 1,070
     - 1,070

Each flop shifts from its scan input to its inverted output, so a chain of odd length gives the complement of what entered it.
The tester shifts at least 1,070 cycles for the base and the grade and 1,074 for the ECO, whose four THRESHOLD flops joined chain 1 beside a flop of their own clock leaf.

.. list-table::
   :header-rows: 1

   * - phase
     - ``scan_en``
     - clock on ``clk``
     - timing
   * - shift
     - 1
     - scan clock, at most 100 MHz (10 ns)
     - ``constraints/shift.sdc``: every port 5,000 ps from the mean arrival
   * - capture
     - 0
     - up to the core clock
     - ``constraints/func.sdc``, which leaves ``scan_en`` free, so the scan paths are timed at the core clock too

In capture the clock gates follow their functional enables, and ``axi_clk`` pulses only after a cycle with ``axi_clk_en`` high, so the tester drives ``axi_clk_en`` as in functional mode.
``scan_en`` must settle within its budget of 588 ps after the mean clock arrival when capture runs at the core clock.
The scan shift simulation (``make scan_shift``, and ``make eco_scan_shift`` for the ECO) flushes a pattern through every chain of the routed netlist.

Spare cells
-----------

From release 1.2 every layout carries 32 clusters of spare cells, so that a late functional fix can be made in metal alone, without a new base layer.
A cluster holds two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, a ``BUFx4``, an ``HB4xp67`` hold cell, a ``TIEHIx1`` and an ``SDFHx1`` scan flop, all LVT, beside a ``TIELOx1`` whose net holds every spare input low.
Twenty-four clusters stand on a grid over the core, and two each at the AXI register file, the table write enables, the decision output and the slot control (``doc/plan.rst``, Spare cells, hold repair and edge rows).

``make handoff`` writes a map of each routed layout's spares (``spares.csv``, committed in ``views/base/``, ``views/eco/`` and ``views/950/`` and generated by ``scripts/spare_map.tcl``).
Each row gives the instance, its cell, its lower-left corner in microns, its orientation and placement status, and the net on every pin, for example:

.. code-block:: text

   instance,cell,kind,x_um,y_um,orientation,status,inputs,outputs
   spare_c00_2,NAND2x1_ASAP7_75t_L,spare,15.984,15.120,MX,FIRM,A:spare_c00_tie_lo B:spare_c00_tie_lo,Y:open

A metal fix cuts a spare's pin off the cluster's ``spare_cNN_tie_lo`` net and joins it to the new net, and connects the output, which is left open.
The spare flop is already a sink of the clock tree and a member of a scan chain: its ``SE`` is on ``scan_en``, its ``SI`` and ``QN`` are in the chain, and only ``D`` sits on the tie net.
It hangs on the core clock ahead of every clock gate, so a new bit behind a gate or on ``axi_clk`` takes the gate's enable through spare gates as a hold multiplexer.
Spare names stay the same from one layout to the next (``spare_c`` with the cluster number, then the cell's index in the cluster).
With their inputs tied, the spares are invisible to the equivalence proofs, which hold ``scan_en`` at 0, and they add 0.27 points of utilization and a little leakage.

Release 1.3's metal-only change took 57 spares in the 850 MHz block and 54 in the grade, the two new bits on ``spare_c24_11`` and ``spare_c25_11`` at the AXI register file.
Their maps (``views/metal/spares.csv``, ``views/950_metal/spares.csv``) mark each spare in use with the kind ``used`` and give its new nets; ``make metal_spare_map`` prints the inputs left on each tie net and the free spares by cell near each control group (``runs/metal_eco.rst``).

Revisions
---------

Two revisions of the 850 MHz block are delivered, and a 950 MHz grade of the base revision beside them.
The base revision ships first.
The ECO revision adds CTRL.THRESHOLD (CTRL[19:16], reset 0), which suppresses both table writes of an adaptation whose final reliability is below it, and it awaits the drive customer's qualification.
At THRESHOLD 0 no reliability is below the threshold, so the ECO revision adapts as the base does.
In the base, CTRL[19:16] reads 0 and ignores writes, and the ID register is the same in both, so software tells them apart by writing THRESHOLD and reading CTRL back.
The ECO is a script on the routed base (``eco/``, ``runs/eco.rst``), and its changed RTL, testbench and documents are patches that make applies to copies.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - placed cells
     - 56,806
     - 56,826 (29 added, 9 removed, none moved)
   * - outline, pins, supply pins, placement, clock tree
     -
     - as in the base (the sign-off's frozen check and the pin table)
   * - setup at SS, hold at FF
     - +51.4 ps, +14.2 ps
     - +51.4 ps, +14.2 ps
   * - scan chain 1
     - 1,070 flops
     - 1,074 flops
   * - sign-off
     - ``build/signoff/pasni_det/report.json``, PASS
     - ``build/signoff/eco/report.json``, PASS

The pin tables of the two final DEFs are identical, so one floorplan of the top serves both.
The timing views differ slightly, and each revision must be timed with its own.

950 MHz grade
^^^^^^^^^^^^^

The 950 MHz grade is the base revision's RTL laid out again for a 1052.6 ps core period (``doc/plan.rst``, 950 MHz speed grade).
It has the base revision's function and registers, and the same outline, signal pins, pin order and M9 supply pins, which its sign-off holds to the base's routed layout, so the top's floorplan, straps and pin assignments serve either grade.
Its cells, clock tree and the order of its scan chains are its own, so it needs its own timing views and netlist (``views/950/`` and ``build/handoff/950/``).
The figures below differ from the 850 MHz block's and come from release 1.2's layouts, their whole sign-offs and ``make closure`` (``runs/release12.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz block (base)
     - 950 MHz grade
   * - ``clk`` period, ``axi_clk`` period
     - 1176.4 ps, 2352.8 ps
     - 1052.6 ps, 2105.2 ps
   * - west ``fe_*`` budget, left inside the block
     - 765 ps, 376 ps after uncertainty
     - 684 ps, 334 ps after uncertainty
   * - east ``dec_*`` budget
     - 530 ps
     - 474 ps
   * - north ``s_axi_*`` budget
     - 940 ps
     - 841 ps
   * - south controls and scan ports in ``func``, ``axi_rst_n``
     - 588 ps, 1176 ps
     - 526 ps, 1053 ps
   * - mean ``clk`` arrival at the registers, SS / FF
     - 232.1 / 134.6 ps
     - 217.3 / 125.7 ps
   * - mean ``axi_clk`` arrival, SS / FF
     - 231.2 / 133.6 ps
     - 214.1 / 123.7 ps
   * - spread of the ``clk`` register arrivals, SS / FF
     - 20.2 / 17.4 ps
     - 35.0 / 28.4 ps
   * - west, east, north port registers, largest distance from the mean at SS
     - 4.5, 11.5, 2.7 ps
     - 6.2, 9.5, 3.2 ps
   * - sign-off port skew at SS (limit 5% of the period)
     - 14.6 ps (58.8)
     - 27.3 ps (52.6)
   * - clock tree buffers
     - 455
     - 422
   * - total power at the workload
     - 55.6 mW
     - 61.0 mW
   * - of which SRAMs (estimate)
     - 42.8 mW
     - 46.6 mW
   * - static drop at SS, VDD / VSS
     - 2.49% (15.7 mV) / 2.17% (13.7 mV)
     - 2.71% (17.1 mV) / 2.37% (14.9 mV)
   * - worst hold at FF
     - +14.2 ps
     - +14.6 ps
   * - placed cells, SLVT share
     - 56,806, 3.3%
     - 54,709, 11.4%

The top's tree must reach an instance's ``clk`` pin earlier than its own port registers by that instance's mean arrival, so a top that mixes grades balances each instance to its own figure, about 217 ps at SS and 126 ps at FF for the 950 MHz grade and 232 ps and 135 ps for the 850 MHz block.
The east port registers (the output queue) sit 9.5 to 11.5 ps after the mean arrival at SS in both grades, which the top can see in flat timing as a few picoseconds less hold margin on the ``dec_*`` outputs and more on their setup.
The drop keeps 0.29 points to the 3% limit on VDD, so at 950 MHz the top has 0.29% (1.8 mV) of the chip's budget at the block's VDD pins, where the 850 MHz block leaves it 0.51%.
Six instances of the grade draw about 365 mW.

Release 1.2 for the channel top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 lays out all three configurations again with spare cells, the new chains and the smaller hold repair.
For the channel top:

* the die, the signal pins and their shapes, the pin order and the M9 supply pins are those of release 1.0 in every configuration (the pin sections of the base's abstract are unchanged, and the ECO's and the grade's sign-offs hold them to the base's routed layout), so the floorplan, the straps and the pin assignment stay
* the abstracts differ only in their obstructions, and the timing views, netlists and parasitics are new, so each instance must be timed with the views of its own configuration from this release
* the scan chains have new orders and lengths, so test patterns must be generated again from the hand-off netlists
* each hand-off carries a spare-cell map (``spares.csv``) for metal-only changes
* hold at FF is +14.2 ps in the base and the ECO and +14.6 ps in the grade, against +13.7 and +13.0 ps in release 1.1

Release 1.3 for the channel top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 changes the 850 MHz block and the 950 MHz grade in metal alone, on the spare cells of their release 1.2 layouts (``doc/plan.rst``, Metal-only change).
For the channel top:

* every cell, the fill, the taps, the clock tree, the die, the pins and the M9 supply pins are those of release 1.2, so the base layers already in the channel top serve both changed layouts
* the masks V1 to V5 and M2 to M6 change; the base layers, M1 and V6 to M9 do not (``runs/metal_eco.rst`` gives the layer-by-layer XOR)
* ID reads 0x50440002, and CTRL[21:20] is the new field LOWREL_LEVEL (``doc/interface.rst`` of the patched copy)
* the abstracts equal release 1.2's but for obstructions on M2 to M6 under the routing blockage that the top puts over the block, so the floorplan and pin assignment stay
* the timing views, netlists and parasitics are new, so each instance must be timed with the views of its own configuration from this release, and test patterns generated again from the hand-off netlists (the chains keep their order and lengths)
* the threshold ECO revision is not part of this release: it stays as released in 1.2, lacks LOWREL_LEVEL and reads 0x50440001

.. list-table:: Revisions, their IDs and CTRL fields
   :header-rows: 1

   * - configuration
     - release
     - ID
     - CTRL fields beyond release 1.0's
   * - ``pasni_det`` (850 MHz)
     - 1.2
     - 0x50440001
     - none
   * - ``pasni_det-eco`` (threshold ECO, 850 MHz)
     - 1.2
     - 0x50440001
     - [19:16] THRESHOLD
   * - ``pasni_det_950`` (950 MHz)
     - 1.2
     - 0x50440001
     - none
   * - ``pasni_det_metal`` (850 MHz)
     - 1.3
     - 0x50440002
     - [21:20] LOWREL_LEVEL
   * - ``pasni_det_950_metal`` (950 MHz)
     - 1.3
     - 0x50440002
     - [21:20] LOWREL_LEVEL
   * - ``pasni_det_m8`` (eight survivors, 850 MHz)
     - 1.4
     - 0x50440003
     - [21:20] LOWREL_LEVEL

Eight-survivor derivative
^^^^^^^^^^^^^^^^^^^^^^^^^

The eight-survivor derivative (release 1.4) is a base-layer design of its own: the RTL of d1a3375 with M = 8 and release 1.3's LOWREL_LEVEL field, laid out anew at 850 MHz (``doc/plan.rst``, Eight-survivor derivative).
Its die is 193.104 x 128.790 um, 27% larger than the 850 MHz block's, so it does not fit the slot of releases 1.0 to 1.3 and needs a slot of its own in the channel top.
Its ports, their sides and layers (``fe_*`` on the west edge, ``dec_*`` on the east, ``s_axi_*`` on the north, clocks, resets and scan on the south, on M4 and M5), the port budgets, the clocks and the modes are those of the 850 MHz block, so the top's wiring and constraints carry over with new pin places.
Its views are in ``views/m8/`` and ``build/handoff/m8/``.
The figures below come from the whole sign-off of its first revision (releases 1.4 and 1.5) and ``make closure`` (``runs/m8.rst``); release 1.6 replaces that layout with a second revision, whose changes for the top follow under Second revision of the derivative.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz block (base, release 1.2)
     - eight-survivor derivative
   * - die
     - 171.288 x 114.210 um
     - 193.104 x 128.790 um
   * - ID, CTRL fields beyond release 1.0's
     - 0x50440001, none
     - 0x50440003, [21:20] LOWREL_LEVEL
   * - supply pins
     - VDD and VSS straps on M9, 1.6 um wide at a 10.8 um pitch, VDD from x = 6.452 um and VSS from x = 3.252 um
     - the same widths, pitch and offsets, 18 straps each over the taller die
   * - mean ``clk`` arrival at the registers, SS / FF
     - 232.1 / 134.6 ps
     - 224.4 / 137.8 ps
   * - sign-off port skew at SS (limit 5% of the period)
     - 14.6 ps (58.8)
     - 31.7 ps (58.8)
   * - total power at the workload, of which SRAMs (estimate)
     - 55.6 mW, 42.8 mW
     - 61.6 mW, 42.8 mW
   * - static drop at SS, VDD / VSS
     - 2.49% (15.7 mV) / 2.17% (13.7 mV)
     - 2.26% (14.3 mV) / 2.07% (13.0 mV)
   * - worst hold at FF
     - +14.2 ps
     - +14.5 ps
   * - placed cells, SLVT share
     - 56,806, 3.3%
     - 79,259, 22.2%
   * - scan chains
     - 5, 1,069 or 1,070 flops
     - 5, 1,239 or 1,240 flops

The top's tree must reach a derivative's ``clk`` pin about 224 ps at SS (138 ps at FF) before its own port registers.
The tree's root stands beside the ``clk`` pin, so the pin carries 2.4 fF, little more than the root's input.
The drop keeps 0.74 points to the 3% limit on VDD, so the top has 0.74% (4.6 mV) of the chip's budget at the derivative's VDD pins.
Six instances draw about 370 mW and take about 149,200 um2 of die, against 117,400 um2 for six of the 850 MHz block.
Test patterns must be generated from its hand-off netlist, and its spare-cell map is ``views/m8/spares.csv`` (36 clusters).

Threshold ECO of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Like the 850 MHz block, the derivative comes in two revisions from release 1.5: its base and its threshold ECO revision, which adds CTRL.THRESHOLD (CTRL[19:16], reset 0) beside LOWREL_LEVEL (CTRL[21:20]).
THRESHOLD suppresses both table writes of a record whose final reliability is below it, and LOWREL_COUNT still counts every record at or below LOWREL_LEVEL, so a record below both is counted and not adapted.
At THRESHOLD 0 the revision adapts as the derivative's base does.
Both revisions read ID 0x50440003, and software tells them apart as it does for the 850 MHz block, by writing THRESHOLD and reading CTRL back, since the base's CTRL[19:16] reads 0 and ignores writes.
The ECO is a script on the derivative's routed layout of release 1.4 (``runs/eco_m8.rst``), and its views are in ``views/m8_eco/`` and ``build/handoff/m8_eco/``.

What the channel top sees change between the two revisions:

.. list-table::
   :header-rows: 1

   * - item
     - derivative
     - its threshold ECO
   * - die, pins, supply straps, abstract
     - 193.104 x 128.790 um, ``views/m8/pasni_det.lef``
     - the same size, pins and straps (the sign-off's frozen check); the obstructions on M2 to M7 and on the threshold-voltage layers follow the new cells and wires
   * - placement, clock tree, spare cells
     - as routed in release 1.4
     - the same; 34 cells added beside the table port, 10 removed, none moved, no spare taken
   * - CTRL fields, ID
     - [21:20] LOWREL_LEVEL, 0x50440003
     - [19:16] THRESHOLD and [21:20] LOWREL_LEVEL, 0x50440003
   * - port timing at SS
     - as in its views
     - ``rst_n`` setup 4.3 ps less (122.9 ps), every other arc within 2.6 ps
   * - setup at SS, hold at FF, power
     - +60.7 ps, +14.5 ps, 61.6 mW
     - +60.7 ps, +14.5 ps, 61.7 mW
   * - scan chain 4
     - 1,240 flops
     - 1,244 flops

The pin tables are the same, so one slot of the top serves both, but each revision must be timed with its own views, and test patterns must come from its own hand-off netlist.

Second revision of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.6 replaces the derivative's layout, and its threshold ECO's, by a second base-layer revision with a new clock tree and repair (``doc/plan.rst``, Eight-survivor derivative, Second revision; ``runs/m8.rst``).
The RTL, ID (0x50440003), CTRL fields, die, core, signal pins and M9 supply pins stay as in release 1.4, which ``make SURVIVORS=8 m8_outline`` checks against ``m8/outline_release14.txt``, so the slot, the pin tables and the straps of the top carry over.
The top must take the new views in ``views/m8/`` and ``views/m8_eco/``, new test patterns from the new hand-off netlist, and the new insertion delay below.

.. list-table::
   :header-rows: 1

   * - figure
     - first revision (1.4, 1.5)
     - second revision (1.6)
   * - abstract
     - ``views/m8/pasni_det.lef`` of release 1.5
     - the same pins and supply pins; obstructions follow the new cells and wires
   * - ``clk`` pin load (timing view)
     - 2.45 fF
     - 2.45 fF (a BUFx12f beside the pin and 2 um of wire)
   * - mean ``clk`` arrival at the registers, SS / FF
     - 224.4 / 137.8 ps
     - 268.2 / 161.9 ps
   * - clock skew at SS, port skew at SS
     - 49.6 ps, 31.7 ps
     - 21.9 ps, 11.4 ps
   * - setup at SS, hold at FF in ``func`` and ``shift``
     - +60.7 ps, +14.5 and +11.8 ps
     - +44.7 ps, +14.2 and +14.2 ps
   * - total power at the workload, leakage (SS)
     - 61.6 mW, 2.95 mW
     - 60.6 mW, 2.36 mW
   * - static drop at SS, VDD / VSS
     - 2.26% / 2.07%
     - 2.26% (14.3 mV) / 2.07% (13.0 mV)
   * - placed cells, SLVT share
     - 79,259, 22.2%
     - 78,863, 6.9%
   * - scan chains
     - 5, 1,239 or 1,240 flops
     - the same ports and lengths, stitched again along the new tree
   * - driven timing views, largest difference from the block
     - 1.3 ps
     - 2.1 ps (4 ps allowed)

The top's tree must now reach the derivative's ``clk`` pin about 268 ps at SS (162 ps at FF) before its own port registers, 44 and 24 ps earlier than for the first revision.
The drop leaves the top the same 0.74 points (4.6 mV) at the VDD pins.
The threshold ECO of release 1.6 is made by the same script on the second revision (``runs/eco_m8.rst``), and everything said above about telling the two revisions apart still holds.

Skip-count mend for the channel top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The skip-count mend (``doc/plan.rst``, Skip-count mend) changes the table port's logic in every revision and nothing else a top can see but the rare case that it mends, so no register, field or ID changes.
The base layers stay those of release 1.2 in the 850 MHz block and its grade, and those of release 1.6 in the derivative.

.. list-table::
   :header-rows: 1

   * - configuration
     - layout to use
     - masks that change
     - views for the top
   * - ``pasni_det_fix`` (ID 0x50440001, 850 MHz)
     - release 1.2's with the mend on 34 spares
     - V1 to V4 and M2 to M5 against release 1.2
     - ``views/fix/``
   * - ``pasni_det_950_fix`` (ID 0x50440001, 950 MHz)
     - release 1.2's with the mend on 36 spares
     - V1 to V5 and M2 to M6 against release 1.2
     - ``views/950_fix/``
   * - ``pasni_det_metal`` (ID 0x50440002, 850 MHz)
     - the mended layout with LOWREL_LEVEL on 52 more spares
     - V1 to V5 and M2 to M6 against release 1.2
     - ``views/metal/``
   * - ``pasni_det_950_metal`` (ID 0x50440002, 950 MHz)
     - the mended layout with LOWREL_LEVEL on 55 more spares
     - V1 to V5 and M2 to M6 against release 1.2
     - ``views/950_metal/``
   * - ``pasni_det-eco`` (threshold ECO, 850 MHz)
     - made again with the mend, 64 cells added and 41 removed
     - base layers and metal, as for release 1.2's ECO
     - ``views/eco/``
   * - ``pasni_det_m8_fix`` (ID 0x50440003)
     - release 1.6's with the mend on 36 spares
     - V1 to V5 and M2 to M6 against release 1.6
     - ``views/m8_fix/``
   * - ``pasni_det_m8-eco`` (ID 0x50440003)
     - made again with the mend, 61 cells added and 38 removed
     - base layers and metal, as for release 1.6's ECO
     - ``views/m8_eco/``

The abstracts keep their outline, pins and supply pins.
The folder in the last column holds the abstract, both timing views and the spare map of the layout in the second column, and the top must take them along with new test patterns from that layout's hand-off netlist.

Hand-off views
^^^^^^^^^^^^^^

``make handoff`` writes each revision's views from its own routed database into a folder of its own, ``build/handoff/base/``, ``build/handoff/eco/``, ``build/handoff/950/`` for the 950 MHz grade, ``build/handoff/metal/`` and ``build/handoff/950_metal/`` for the LOWREL_LEVEL revision of each grade, ``build/handoff/fix/``, ``build/handoff/950_fix/`` and ``build/handoff/m8_fix/`` for the skip-count mend in metal alone, and ``build/handoff/m8/`` and ``build/handoff/m8_eco/`` for the eight-survivor derivative and its threshold ECO.
The abstract, both Liberty views and the spare-cell map of each are committed in ``views/`` under the same names.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - routed database
     - ``pasni_det.odb``, ``pasni_det.def``
     - the DEF for tools that do not read the layout tool's database
   * - GDS
     - ``pasni_det.gds``
     - the ten SRAMs are fake views without layout, so their cells are empty and the chip's merge must supply them
   * - abstract
     - ``pasni_det.lef``
     - outline, pins, M9 supply pins, obstructions
   * - Liberty
     - ``pasni_det_ss.lib``, ``pasni_det_ff.lib``
     - one corner each, written without the input driver of the block's SDC
   * - netlist
     - ``pasni_det.v``
     - the routed netlist, for flat timing and simulation
   * - parasitics
     - ``pasni_det_ss.spef``, ``pasni_det_ff.spef``
     - the kit has one set of RC rules, so both corners carry the same extraction
   * - spare-cell map
     - ``spares.csv``
     - every spare and tie cell with its place and the net on each pin (Spare cells, above)
   * - constraints
     - ``pasni_det_func.sdc``, ``pasni_det_shift.sdc``
     - the block's modes as its final layout reads them
   * - sign-off summary
     - ``results.txt``
     - the figures of that revision's sign-off report

The Liberty views hold mode ``func`` only, and they relate every arc to ``clk``, the AXI ports included.
A top that times with them gives the AXI port paths a multicycle of 2 for setup and 1 for hold, which is what the AXI clock gate does inside the block.
Their setup and hold arcs already carry the block's 5% on-chip variation, and their clock-to-output arcs are nominal, so the top applies its own derate to the instance as to any cell.
The unread inputs (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_wstrb``) and the constant outputs (``s_axi_bresp[0]``, ``s_axi_rresp[0]``) have no arcs.
The views come from the flow's own extraction, which gives about 10% more wire capacitance than the sign-off's, so they are slightly pessimistic beside the sign-off figures.
How closely they follow the routed block, port by port, is recorded in ``runs/handoff.rst``.

SRAMs and estimates
-------------------

The ten SRAMs are the kit's fake views.
Their Liberty is typical only (0.7 V, 25 C), the same file is read at SS and FF, and the block's SDC derates their delays by 10% instead of the 5% of the cells.
Figures that rest on these views are estimates:

* the table update's setup slack at SS (the worst setup path of release 1.1 ran from table A's read data to its write data; in release 1.2 the worst, +51.4 ps, runs from ``dec_ready`` to the output queue and has no SRAM on it)
* the table write-enable setup slack at SS (593 and 536 ps in the base, ``make targets``)
* hold into and out of the SRAMs at FF
* the SRAM power, and so the total power and the static drop

The port budgets, the port skew and the clock arrival at the registers do not pass through an SRAM, and the worst hold path (+14.2 ps, a scan hop in the working set) has none on it either.

The delay buffer relies on SRAM read data holding until the next access of that macro, which the project's models in ``models/`` do (``doc/plan.rst``, Memories).
A memory that replaces the fake views must hold its read data that way, or the block needs a holding register of 48 flops beside the delay buffers, which the specification describes.
