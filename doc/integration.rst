Conwy-BPU integration notes
===========================

Conwy-BPU is delivered as one hardened block, ``conwy_bpu``, 166.32 x
133.92 um, with four instances on the chip, one in each performance core.
The core places it between the back end on its west side and the fetch
target queue on its east side, with the register port's bus to the north
and the clock, reset and scan pins to the south. Two steppings are
delivered: the first at 937.5 MHz from the frozen RTL and flow, and the
second at 975 MHz, made by a timing ECO on the first's routed database with
the same pins, outline, clock tree and power grid. A speed grade,
``conwy_bpu_1067``, runs at 1066.7 MHz: a separate implementation of the
same RTL in the same outline, with the same pins and supply pins, that
drops into the same place (section "The 1066.7 MHz speed grade"). The
dense outline, ``conwy_bpu_dense``, is the 937.5 MHz block in a die a fifth
smaller, with the same pins in the same order at positions of its own
(section "The dense outline"). These notes give what the
core's integrator needs beyond the interface note (Conwy-BPU interface).
Every figure below names the run that gave it. Figures that rest on the
SRAM macros' typical-only views are estimates and are marked so.

Placement
---------

- Orientation R0, or MX (mirrored about the horizontal axis, which swaps
  the north and south pin edges). Any orientation that moves the west pins
  to the east would cross the back end's and the queue's buses, and R90 and
  R270 put the rows across the core's rows. Only R0 has been placed and
  timed at a level above, and routed there (runs 08 and 10).
- Put the block's origin on a multiple of 8.64 um from the parent's track
  origin, where the kit's rows, sites and every track of M2 to M7 meet.
  Each pin then lies on a track of the parent, as it does in the block. Off
  that grid, the router of the read-back top found no access point on the
  block's pins (run 10).
- Keep other cells at least 2.16 um from the block's edge, the block's own
  margin around its core, so that the pins on M4 to M7 can be reached
  straight from their edge. Rows that run up to the block must stop at
  least 1.08 um short of it, because a cell that abuts the abstract puts
  half its M1 rail into the block's obstructions.
- Route nothing of the parent over the block: it uses M2 to M7 for signals,
  M1 inside its cells, and M8 and M9 for its supply straps.

Views
-----

``make handoff`` writes the views of both steppings, of the speed grade and
of the dense outline, each from its own routed database, into
``build/conwy_bpu/handoff/`` (937.5 MHz), ``build/conwy_bpu_eco/handoff/``
(975 MHz), ``build/conwy_bpu_1067/handoff/`` (1066.7 MHz) and
``build/conwy_bpu_dense/handoff/`` (937.5 MHz, dense outline). The first
three pin tables must be equal, and the dense one must have their edges,
layers and order, or the target fails. It builds the databases of
``make gds`` and ``make eco`` first where they are missing or stale, and a
step runs again only when the content of one of its inputs changes.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``conwy_bpu.gds``
   * - abstract
     - ``conwy_bpu.lef``
   * - timing, SS 0.63 V 100 C and FF
     - ``conwy_bpu_slow.lib``, ``conwy_bpu_fast.lib``
   * - netlist
     - ``conwy_bpu.v``
   * - parasitics
     - ``conwy_bpu.spef``
   * - constraints, mission mode and shift
     - ``conwy_bpu.func.sdc``, ``conwy_bpu.shift.sdc``
   * - constraints the timing views were written from
     - ``conwy_bpu.views.sdc``
   * - pin table (name, direction, side, layer, position)
     - ``pin_order.csv``
   * - contents
     - ``MANIFEST.csv``

The constraints are those of the stepping, with ``clk_core`` at 1066.7 ps or
1025.6 ps and the port budgets scaled with it. The timer writes them out
with every period, budget and reference pin resolved, so they can be read
without ``CORE_PERIOD`` and without the sign-off helper that the committed
constraints source. The reference pins are chosen at SS, so the block's FF
figures can differ by about 1 ps from those of the committed constraints.

Each timing view is written in a session with only its own corner loaded,
because with both loaded the fast view would carry the slow clock to output
and hide hold at the level above. The views are written from a copy of the
constraints without the driving-cell lines, so that no arc counts the clock
port's driver. They leave out the crossing and reset exceptions with
``-to``, so they are tighter than the block. The clock pins carry the
block's insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``), which the core's clock tree must be balanced
against. The SRAM macro views of the kit are typical only, so every figure
that rests on them is an estimate.

``MANIFEST.csv`` lists every file of the folder with the step that wrote it,
the commit of the tree that ran that step (``git describe --always
--dirty``), its size and its SHA-256. The folder ``readback/`` beside the
views is written by ``make integration-readback`` and is not part of the
hand-off.

Pins
----

Both steppings have the same pins, because the ECO keeps them, and
``make handoff`` fails if the two pin tables differ. Each pin is a
rectangle 0.24 um deep at the die edge. A position is the centre of the pin
shape in um from the lower-left corner of the block, which is 166.32 x
133.92 um. The table below is written by ``scripts/pin_table.py --rst``
from the routed DEF, and the table with one row for each bit is
``pin_order.csv`` in each hand-off folder. The supply pins are not in it
(see "Power").

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - direction
     - side
     - layers
     - x (um)
     - y (um)
   * - ``upd_valid``
     - 1
     - input
     - west
     - M4
     - 0.120
     - 38.844
   * - ``upd_data[111:0]``
     - 112
     - input
     - west
     - M4, M6
     - 0.120
     - 39.120 to 70.380
   * - ``upd_ready``
     - 1
     - output
     - west
     - M6
     - 0.120
     - 70.672
   * - ``rdr_valid``
     - 1
     - input
     - west
     - M4
     - 0.120
     - 70.908
   * - ``rdr_data[55:0]``
     - 56
     - input
     - west
     - M4, M6
     - 0.120
     - 71.184 to 86.700
   * - ``pred_valid``
     - 1
     - output
     - east
     - M4
     - 166.200
     - 38.844
   * - ``pred_data[127:0]``
     - 128
     - output
     - east
     - M4, M6
     - 166.200
     - 39.184 to 86.316
   * - ``pred_ready``
     - 1
     - input
     - east
     - M6
     - 166.200
     - 86.672
   * - ``clk_cfg``
     - 1
     - input
     - north
     - M5
     - 4.140
     - 133.800
   * - ``rst_cfg_n``
     - 1
     - input
     - north
     - M7
     - 6.352
     - 133.800
   * - ``cfg_req``
     - 1
     - input
     - north
     - M5
     - 8.556
     - 133.800
   * - ``cfg_write``
     - 1
     - input
     - north
     - M7
     - 10.768
     - 133.800
   * - ``cfg_addr[3:0]``
     - 4
     - input
     - north
     - M5, M7
     - 12.924 to 19.536
     - 133.800
   * - ``cfg_wdata[31:0]``
     - 32
     - input
     - north
     - M5, M7
     - 21.708 to 89.744
     - 133.800
   * - ``cfg_ack``
     - 1
     - output
     - north
     - M5
     - 91.932
     - 133.800
   * - ``cfg_rdata[31:0]``
     - 32
     - output
     - north
     - M5, M7
     - 94.160 to 162.156
     - 133.800
   * - ``scan_in[16:0]``
     - 17
     - input
     - south
     - M5, M7
     - 4.140 to 72.492
     - 0.120
   * - ``scan_en``
     - 1
     - input
     - south
     - M7
     - 76.752
     - 0.120
   * - ``clk_core``
     - 1
     - input
     - south
     - M5
     - 81.036
     - 0.120
   * - ``rst_core_n``
     - 1
     - input
     - south
     - M7
     - 85.264
     - 0.120
   * - ``scan_mode``
     - 1
     - input
     - south
     - M5
     - 89.580
     - 0.120
   * - ``scan_out[16:0]``
     - 17
     - output
     - south
     - M5, M7
     - 93.840 to 162.192
     - 0.120

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - relation
   * - ``clk_core``
     - south edge, centre
     - 937.5 MHz (1066.7 ps), one eighth of the LPDDR5X-7500 data rate; 975 MHz (1025.6 ps) in the second stepping; 1066.7 MHz (937.5 ps) in the speed grade, one eighth of the LPDDR5X-8533 data rate
     - the core's clock, the same clock as the back end's and the queue's registers
   * - ``clk_cfg``
     - north edge, west end
     - 100 MHz (10 ns)
     - asynchronous to ``clk_core``; every crossing is inside the block

``clk_cfg`` may stop while no transfer is in progress (``cfg_req`` and
``cfg_ack`` low) and no reset is asserted. The core runs on, and the
register port works again when the clock returns.

Both clocks enter the block's own trees. The port budgets below are counted
from the block's mean register clock arrival, so the parent's registers at
each interface must be clocked at that arrival: the core's tree must deliver
its clock to the back end and the queue as late as the block's insertion
delay after ``clk_core`` reaches the pin. The Liberty views carry that
delay on the clock pins. Figures from the sign-off run of run 15 (first
stepping) and the own targets script on that layout with sign-off's
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk_core`` insertion, mean over 8,610 registers
     - 312 ps
     - 166 ps
   * - ``clk_cfg`` insertion, mean over 79 registers
     - 148 ps
     - 80 ps
   * - ``clk_core`` skew over all registers (sign-off)
     - 48 ps
     -
   * - west port registers, farthest from the mean
     - 13.6 ps
     - 5.8 ps
   * - east port registers, farthest from the mean
     - 27.2 ps
     - 12.9 ps
   * - register port (``clk_cfg``), farthest from the mean
     - 3.2 ps
     - 2.1 ps

The ECO keeps the clock tree, and in run 15 the ECO stepping's port
registers measure within 0.1 ps of these.

Resets
------

Each reset pin is asserted asynchronously and released inside the block
through a two-flop synchronizer of its own clock. Each must be held low for
at least 4 cycles of its own clock (4 x 1066.7 ps or 4 x 1025.6 ps for
``rst_core_n``, 40 ns for ``rst_cfg_n``), with both clocks running. A reset
of one domain alone is allowed, and its effect on the other side is given
in the specification (section "Clocks, resets and modes").

.. list-table::
   :header-rows: 1

   * - port
     - while its domain is in reset
   * - ``upd_ready``
     - low from the fall of ``rst_core_n``, and low for the 256 cycles of
       the table sweep after release
   * - ``rdr_valid``, ``rdr_data``
     - ignored in reset. During the sweep the last redirect is kept and
       applied at its end, and no prediction is made before the first
       redirect, which gives the start pc
   * - ``upd_valid``, ``upd_data``
     - not accepted, since ``upd_ready`` is low
   * - ``pred_valid``
     - low from the fall of ``rst_core_n``. The east queue is emptied
   * - ``pred_data``
     - not valid
   * - ``pred_ready``
     - ignored
   * - ``cfg_ack``
     - low from the fall of ``rst_cfg_n``, and the request is dropped. Low
       also from the fall of ``rst_core_n`` to the second ``clk_cfg`` edge
       after it rises, and the request is kept and acknowledged after the
       core's sweep
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ignored in a ``clk_cfg`` reset. A request that meets a core reset
       waits for the sweep and is then performed
   * - ``cfg_rdata``
     - not valid
   * - ``scan_out``
     - follows the chains, since scan flops have no reset

Port budgets
------------

Each budget is the share of the period left outside the block, counted from
the block's mean register clock arrival, at the slow corner. Minimum delays
are 0 outside, so hold at the parent's registers must be met by the
parent's own clock and wire.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, share
     - outside at 1066.7 ps
     - outside at 1025.6 ps
     - outside at 937.5 ps (grade)
   * - ``upd_*``, ``rdr_*`` (in), ``upd_ready`` (out)
     - ``clk_core``
     - 50%
     - 533.4 ps
     - 512.8 ps
     - 468.75 ps
   * - ``pred_ready`` (in), ``pred_valid``, ``pred_data`` (out)
     - ``clk_core``
     - 40%
     - 426.7 ps
     - 410.2 ps
     - 375 ps
   * - ``cfg_*`` in and out
     - ``clk_cfg``
     - 45%
     - 4,500 ps
     - 4,500 ps
     - 4,500 ps
   * - ``scan_in``, ``scan_en``, ``scan_mode``, ``scan_out`` in mission mode
     - ``clk_core``
     - 50%
     - 533.4 ps
     - 512.8 ps
     - 468.75 ps

Each input goes straight to a flop near its pin, and each output comes
straight from one, so the block's own share is met with room to spare (run
08 timed one path of each interface at the level above).

Scan
----

Shift runs both clocks at 100 MHz with ``scan_en`` and ``scan_mode`` high.
``scan_mode`` is the test enable of every clock gate and holds the reset
synchronizers' outputs inactive. Every port has a budget of 50% of the
10 ns shift period outside. The ASAP7 scan flop has only an inverted output,
so the value at a chain output is inverted once for each flop it has
passed. Chain lengths from the floorplan and scan shift checks of run 14:

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops
   * - 0, 8
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk_core``
     - 537 each
   * - 1 to 7, 9 to 15
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk_core``
     - 538 each
   * - 16
     - ``scan_in[16]`` to ``scan_out[16]``
     - ``clk_cfg``
     - 73

Supply and static IR drop
-------------------------

The supply pins are the straps of ``VDD`` and ``VSS`` on M8 and M9, 1.6 um
wide at a pitch of 10.8 um for each net (offset 4.0 um), over the whole
block. The block's grid below them is M1 rails, M2 followers, M5, M6 and M7
straps, and M5 straps at 2.16 um over each macro. The parent's grid must
feed every M9 strap along its length, from the bumps or pads above, so
that each strap sits at the supply as sign-off assumes.

The specification's 3% static drop on each rail is shared between the
levels, since their drops add. The block uses what its sign-off measured,
with every strap held at the supply, and the rest is the share of the
chip's grid.

.. list-table::
   :header-rows: 1

   * - stepping
     - block's drop (run 15)
     - left to the chip's grid
   * - 937.5 MHz
     - 1.32% (9.2 mV)
     - 1.68%
   * - 975 MHz
     - 1.34% (9.4 mV)
     - 1.66%

Both drops are estimates, because the macros' current comes from their
typical-only views and the limits' stated power.

Power
-----

At the activity of the sustained run (one block a cycle, run 07), typical
corner, from the sign-off runs of run 15. Every figure rests on the macros'
typical-only views and their stated power, so all are estimates.

.. list-table::
   :header-rows: 1

   * - part
     - 937.5 MHz
     - 975 MHz
   * - macros, stated power (17 x 4 mW, 2 x 5 mW)
     - 78.0 mW
     - 78.0 mW
   * - added by the macro views (internal power and leakage)
     - 57.9 mW
     - 60.1 mW
   * - clock tree and clock gates
     - 3.8 mW
     - 4.0 mW
   * - other standard cells
     - 9.3 mW
     - 9.7 mW
   * - total
     - 149.0 mW
     - 151.7 mW

The split is written by ``scripts/power_split.py`` from each run's power
report. Leakage is 2.46 mW, almost all of it in the macro views. At the
activity of the workload run on the general program, the first stepping
of run 09 drew 145.6 mW (run 07).

Back end and fetch target queue
-------------------------------

- Send one update for every delivered block, in prediction order, and none
  for a cancelled block. An overridden block counts as delivered with its
  override.
- Send a redirect or update for a block no earlier than the eighth cycle
  after its last kept message was transferred, and only once the receiver
  knows that no message of it, and no override of an older block, is still
  to come (interface note, "Where requests meet"). Updates returned within
  9 cycles keep the unit at one block a cycle on a program it has learned.
  At 12 cycles the 12 checkpoints limit it to 800 blocks per 1000 cycles
  (run 07).
- The fetch target queue discards stale messages by the two rules of the
  interface note (section "Prediction bus"): by epoch, and the message on
  offer and not taken in the cycle after it sends a redirect. It clears its
  epoch and that mark with ``rst_core_n``.
- An override replaces the block that its checkpoint id names and cancels
  every younger block in the queue.

The 975 MHz stepping
--------------------

The second stepping is ``eco/timing_eco.tcl``, a script on the first
stepping's routed database. ``make eco`` builds it into
``build/conwy_bpu_eco/final/`` and ``make signoff-eco`` judges it with
``signoff/conwy_bpu_eco.toml``, which includes the same limits, sets the
period to 1025.6 ps and adds a ``[frozen]`` table. ``make signoff`` runs
both sign-offs and the own checks of both steppings.

- Frozen: RTL and logic, pins and their order, outline, macros, power grid
  and clock tree. Sign-off's ``frozen`` check compares the ECO's layout with
  the first stepping's on the logic, the pin shapes, the pins' edges and
  order, the die and core outlines, and the clock tree's cells, places and
  sinks. In the logic only sizes, buffers, inverter pairs, cloned gates and
  swaps of like pins may differ, and registers keep their names. Macros and
  the power grid are kept because the script places no macro and changes no
  strap of the grid.
- Allowed: resizing and threshold swaps of standard cells, and added or
  moved buffers, on at most 3% of the standard-cell instances (sign-off goal
  ``eco_changed_pct``), with SLVT at most 28% of the cells (own targets
  script).
- The script repairs setup with a 5 ps margin and hold with a margin of
  -0.5 ps, which leaves hold failures of less than 0.5 ps at the flow's own
  extraction to sign-off's hold check. It locks every unchanged cell during
  legalization, takes the wires off the nets of changed cells, and routes
  them again incrementally. Nets that the router then reports in violation
  lose their wires and are routed again, and the stage fails if any
  violation is left.
- It writes ``eco_changes.csv`` (instance, action, master before and after)
  and ``eco_changes.rpt`` (counts and shares) into its build folder. Run 05
  summarizes its first use.
- In run 15 the ECO changed no cell of the first stepping's layout, whose
  routed database met 1025.6 ps as it stood (``eco_changed_pct`` 0.00%).
  The stepping meets 1025.6 ps with +21.8 ps of setup at SS and +0.3 ps
  of hold at FF, and is signed off separately at its own period.

The 1066.7 MHz speed grade
--------------------------

``conwy_bpu_1067`` is for a chip whose LPDDR5X-8533 interface clocks the
core logic at one eighth of its data rate: ``clk_core`` at 1066.7 MHz, a
period of 937.5 ps. It is built from the same frozen RTL by its own
synthesis, placement, clock tree and routing (``make grade``, or any target
with ``LEVEL=conwy_bpu_1067``), and judged by
``signoff/conwy_bpu_1067.toml``. Run 11 records it.

The same as the steppings:

- Function, latencies, ports, registers and the interface note's cycle
  rules; the testbench and model are the steppings'.
- Outline (166.32 x 133.92 um), pins (same edges, layers, positions and
  order; one pin table serves all three), the 19 macros and their places,
  the power grid and its M9 supply pins, and the 17 scan chains of the
  same lengths.
- ``clk_cfg`` at 100 MHz, shift mode at 100 MHz, uncertainty, OCV and the
  placement rules at the top of this note.

Different:

- ``clk_core`` at 937.5 ps. The port budgets keep their shares, so the
  times outside are those of the last column of the port budgets table:
  468.75 ps for the back end's interface and 375 ps for the predictions.
- Its own netlist, placement and clock tree, so its timing views, SPEF and
  insertion delays are its own and replace neither stepping's.
- Clock insertion (run 15, own targets script on sign-off's extraction):
  ``clk_core`` 272.7 ps at SS and 146.3 ps at FF, mean over 8,610
  registers, 39.5 ps and 19.5 ps earlier than the first stepping's, so a
  parent balanced for the steppings must be balanced again on
  ``clk_core`` for the grade; ``clk_cfg`` 115.5 ps and 61.6 ps, about
  33 ps and 18 ps less than the steppings', which the register port's
  parent registers see (its budget is 4,500 ps outside). The spread over
  all registers is 38.7 ps against 48.2 ps (sign-off), inside the block;
  the port registers stand within 11.5 ps of the mean at SS and 6.7 ps at
  FF. The Liberty views carry the grade's own insertion delays.
- Power at the sustained activity, typical corner (run 15): 158.4 mW
  against 149.0 mW at 937.5 MHz: 78.0 mW of the macros' stated power,
  65.5 mW that the macro views add, 4.2 mW in the clock tree and gates,
  10.7 mW in the other standard cells. Leakage is 2.47 mW, 1.56% of it.
  An estimate, as for the steppings.
- Static IR drop of the block (run 15): VDD 1.36% (9.55 mV), VSS 1.41%
  (9.86 mV), which leaves 1.59% of the 3% to the chip's grid, against
  1.68% for the first stepping.
- Timing (run 15): setup +58.8 ps at SS, hold +9.1 ps at FF; the views'
  arcs are the grade's. In the read-back of run 11's layout, its views
  routed with no violation, with +376.6 ps of setup and +35.3 ps of hold
  on the seven interface paths.

The dense outline
-----------------

``conwy_bpu_dense`` is the 937.5 MHz block in a die a fifth smaller,
147.42 x 118.80 um (17,513 um2 against 22,274 um2), for a core that has
less room for the unit. It lays out the first stepping's synthesized
netlist with its own floorplan, placement, clock tree and routing (any
target with ``LEVEL=conwy_bpu_dense``), and is judged by
``signoff/conwy_bpu_dense.toml``. Run 13 records it, and the
specification's section "Dense outline" gives its plan.

The same as the first stepping:

- Function, latencies, ports, registers, the interface note's cycle rules,
  the testbench and model, and the netlist before scan and layout.
- ``clk_core`` at 1066.7 ps, ``clk_cfg`` and shift at 100 MHz, uncertainty,
  OCV and the port budgets, so the times outside are the first column of
  the port budgets table.
- Pin edges, layers and order, and the supply pins on M9. ``make handoff``
  fails if the dense pin table's edges, layers or order differ from the
  first stepping's.
- The 19 macros in the same rows and order, the power grid's straps and
  pitches, and the 17 scan chains of the same lengths.
- The placement rules at the top of this note, with its own outline.

Different:

- Outline and pin positions. The west and east pins lie within y 38.84 to
  71.58 um, the north and south pins within x 4.14 to 143.25 um, and
  ``clk_core`` is at x 71.82 um on the south edge (table below). A parent
  that takes the dense block needs its own channels to the pins.
- Its own placement and clock tree, so its timing views, SPEF and insertion
  delays are its own. Clock insertion (run 15, sign-off's extraction):
  ``clk_core`` 269.7 ps at SS and 144.9 ps at FF, mean over the registers,
  42.5 ps and 20.9 ps earlier than the first stepping's; ``clk_cfg``
  131.1 ps and 70.2 ps. The spread over all registers is 57.7 ps
  (sign-off), and the port registers stand within 17.1 ps of the mean at
  SS and 10.6 ps at FF (own targets script).
- Timing (run 15): setup +51.7 ps at SS, hold +6.8 ps at FF.
- Static IR drop of the block (run 15): VDD 1.64% (11.5 mV), VSS 1.39%
  (9.74 mV), which leaves 1.36% of the 3% to the chip's grid, against
  1.68% for the first stepping. An estimate, as for the steppings.
- Power at the sustained activity, typical corner (run 15): 148.7 mW, of
  which 135.9 mW in the macros and 2.46 mW of leakage. An estimate.
- The level's own limits set its die at 65.8% starting utilization, where
  the requirements place the product's outline at 52%; that departure
  stands open in the sign-off pending list.

The dense block's pins, written by ``scripts/pin_table.py --rst`` from its
routed DEF (run 15; its pins are those of runs 13 and 14):

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - direction
     - side
     - layers
     - x (um)
     - y (um)
   * - ``upd_valid``
     - 1
     - input
     - west
     - M4
     - 0.120
     - 38.844
   * - ``upd_data[111:0]``
     - 112
     - input
     - west
     - M4, M6
     - 0.120
     - 39.056 to 60.396
   * - ``upd_ready``
     - 1
     - output
     - west
     - M6
     - 0.120
     - 60.560
   * - ``rdr_valid``
     - 1
     - input
     - west
     - M4
     - 0.120
     - 60.780
   * - ``rdr_data[55:0]``
     - 56
     - input
     - west
     - M4, M6
     - 0.120
     - 60.944 to 71.580
   * - ``pred_valid``
     - 1
     - output
     - east
     - M4
     - 147.300
     - 38.844
   * - ``pred_data[127:0]``
     - 128
     - output
     - east
     - M4, M6
     - 147.300
     - 39.120 to 71.292
   * - ``pred_ready``
     - 1
     - input
     - east
     - M6
     - 147.300
     - 71.568
   * - ``clk_cfg``
     - 1
     - input
     - north
     - M5
     - 4.140
     - 118.680
   * - ``rst_cfg_n``
     - 1
     - input
     - north
     - M7
     - 6.096
     - 118.680
   * - ``cfg_req``
     - 1
     - input
     - north
     - M5
     - 8.028
     - 118.680
   * - ``cfg_write``
     - 1
     - input
     - north
     - M7
     - 9.936
     - 118.680
   * - ``cfg_addr[3:0]``
     - 4
     - input
     - north
     - M5, M7
     - 11.868 to 17.680
     - 118.680
   * - ``cfg_wdata[31:0]``
     - 32
     - input
     - north
     - M5, M7
     - 19.596 to 79.504
     - 118.680
   * - ``cfg_ack``
     - 1
     - output
     - north
     - M5
     - 81.420
     - 118.680
   * - ``cfg_rdata[31:0]``
     - 32
     - output
     - north
     - M5, M7
     - 83.344 to 143.244
     - 118.680
   * - ``scan_in[16:0]``
     - 17
     - input
     - south
     - M5, M7
     - 4.140 to 64.332
     - 0.120
   * - ``scan_en``
     - 1
     - input
     - south
     - M7
     - 68.048
     - 0.120
   * - ``clk_core``
     - 1
     - input
     - south
     - M5
     - 71.820
     - 0.120
   * - ``rst_core_n``
     - 1
     - input
     - south
     - M7
     - 75.600
     - 0.120
   * - ``scan_mode``
     - 1
     - input
     - south
     - M5
     - 79.356
     - 0.120
   * - ``scan_out[16:0]``
     - 17
     - output
     - south
     - M5, M7
     - 83.088 to 143.248
     - 0.120
