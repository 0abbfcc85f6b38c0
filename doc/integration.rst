Conwy-BPU integration notes
===========================

Conwy-BPU is delivered as one hardened block, ``conwy_bpu``, for each of the
four performance cores. The core places it between the back end on its west
side and the fetch target queue on its east side. These notes give what the
core's integrator needs beyond the interface note (Conwy-BPU interface).

Views
-----

``make handoff`` builds the views of the first stepping from a clean
checkout into ``build/conwy_bpu/handoff/``:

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
   * - constraints
     - ``conwy_bpu.func.sdc``, ``conwy_bpu.shift.sdc``
   * - pin order (edge, layer, port, position)
     - ``pin_order.csv``

Each timing view is written in a session with only its corner loaded, from
the constraints without the driving-cell lines, so that the fast view does
not carry the slow clock to output (273 ps at SS, 136 ps at FF) and no arc
counts the port's driver. The views leave out the crossing and reset
exceptions with ``-to``, so they are tighter than the block. The SRAM macro
views of the kit are typical only, so every figure that rests on them is an
estimate. The 975 MHz revision is ``build/conwy_bpu_eco/final/`` after
``make eco``; its views are not written separately.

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
