Conwy-BPU integration notes
===========================

Conwy-BPU is delivered as one hardened block, ``conwy_bpu``, for each of the
four performance cores. The core places it between the back end on its west
side and the fetch target queue on its east side. These notes give what the
core's integrator needs beyond the interface note (Conwy-BPU interface).

Views
-----

``make handoff`` writes the views of both steppings, each from its own routed
database, into ``build/conwy_bpu/handoff/`` (937.5 MHz) and
``build/conwy_bpu_eco/handoff/`` (975 MHz). It takes the databases that
``make gds`` and ``make eco`` leave in ``build/conwy_bpu/final/`` and
``build/conwy_bpu_eco/final/`` as they are and never rebuilds them. A step
runs again only when the content of one of its inputs changes.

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

Clocks and resets
-----------------

- ``clk_core`` enters at the centre of the south edge and must be the core's
  clock at 937.5 MHz (975 MHz for the second stepping). ``clk_cfg`` enters on
  the north edge at 100 MHz and has no phase relation to ``clk_core``.
- Both clocks must run during any reset. Each reset must be held low for at
  least 4 cycles of its own clock. A reset of one domain alone is allowed,
  and its effect on the other side is given in the specification (section
  "Clocks, resets and modes").
- For 256 cycles after ``rst_core_n`` is released the unit sweeps its
  tables. The back end may send one redirect during that time, and it is
  applied at the end of the sweep. No prediction is made before the first
  redirect, which gives the start pc.

Back end and fetch target queue
-------------------------------

- Send one update for every delivered block, in prediction order, and none
  for a cancelled block. An overridden block counts as delivered with its
  override.
- Send a redirect or update for a block no earlier than the eighth cycle
  after its last message was transferred.
- The fetch target queue counts the redirects that it sends, modulo 16, and
  discards every message whose epoch differs from that count.
- An override replaces the block that its checkpoint id names and cancels
  every younger block in the queue.

Scan
----

There are 17 chains: ``scan_in[15:0]`` to ``scan_out[15:0]`` on
``clk_core`` and ``scan_in[16]`` to ``scan_out[16]`` on ``clk_cfg``. Shift
runs both clocks at 100 MHz with ``scan_en`` and ``scan_mode`` high. The
ASAP7 scan flop has only an inverted output, so the value at a chain output
is inverted once for each flop it has passed.

Power
-----

The supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``. The block's
static drop is budgeted at its own share of the 3% limit, so the level above
must keep its own drop within the remainder.
