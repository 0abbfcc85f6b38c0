Run 08: hand-off views of both steppings, read back in a top
=============================================================

``make handoff`` now writes the views of both steppings, each from its own
routed database, and ``make integration-readback`` reads the LEF abstract
and Liberty views of each into a small top (``tests/cases/integration_top/``)
as the core's integrator would. The databases were those of the committed
flow at 5706c75, the ECO as in run 05 (83 cells added, 34 resized). The
views were written by the tree at 7535dcd with the hand-off changes not yet
committed, so each manifest names ``7535dcd-dirty``. Both steppings took
31 s with four threads.

What changed
------------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - steppings
     - first only
     - both, the ECO's from ``build/conwy_bpu_eco/final/``
   * - constraints
     - the committed files, which need ``CORE_PERIOD`` and the sign-off
       helper
     - written out by the timer at the stepping's period, budgets and
       reference pins resolved
   * - pin table
     - the floorplan's ``pin_order.csv``
     - ``scripts/pin_table.py`` on the routed DEF, the same for both
       steppings or ``make handoff`` fails
   * - manifest
     - none
     - ``MANIFEST.csv``, with step, commit, size and SHA-256 of every file
   * - reruns
     - one stamp for the abstract, the timing views by date
     - a content stamp for each step, the period included
   * - databases
     - rebuilt through the flow when any stage input changed
     - the same, through the rules of ``make gds`` and ``make eco``, and
       hashed by content for each step

A first try rebuilt the layouts while flow scripts were being changed in
the same tree. The ECO layout it made kept 21 router violations, so its
extraction stopped::

    [WARNING RCX-0572] Net net1612 touches metal of another net.
    [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

The databases were rebuilt from the committed flow before the views were
written.

Constraints
-----------

The resolved constraints were timed against the committed ones with
``CORE_PERIOD`` set, on the same database and SPEF with both corners loaded.

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - committed
     - resolved
   * - 937.5 MHz, setup SS
     - +31.65
     - +31.65
   * - 937.5 MHz, hold FF
     - +7.90
     - +8.05
   * - 937.5 MHz, setup FF
     - +340.73
     - +339.67
   * - 975 MHz, setup SS
     - +6.01
     - +6.01
   * - 975 MHz, hold FF
     - +7.66
     - +7.81
   * - shift, setup SS
     - +239.02
     - +239.02

Setup at FF moves by up to 1.1 ps and hold by up to 0.15 ps, in shift as
in mission mode. The resolved file keeps the reference pins chosen at SS,
while the committed file, read with both corners loaded, picks the register
nearest the mean at both.

Read-back
---------

The top places ``conwy_bpu`` as a macro with 30.24 um of rows on every
side and seven registers just outside it, one path into and one out of the
west, east and north interfaces. The abstract read without a warning or
error, and the same lines came for both steppings::

    LEF BEGIN
    [INFO ODB-0227] LEF file: build/conwy_bpu_eco/handoff/conwy_bpu.lef, created 1 library cells
    LEF END
    pin table: 412 rows, abstract: 412 signal pins, mismatches: 0

Every pin of the abstract sits at the position, layer and direction of the
pin table. The two steppings' abstracts and pin tables are the same files
(SHA-256 ``3fac2353...`` and ``eaa49106...``). A pin table with
``upd_ready`` moved to M4 was refused (``MISMATCH upd_ready``).

The first timing put both clocks on unbuffered nets of the top. Their slew
at the block's ``clk_core`` pin was 615 ps, over the pin's limit of 309 ps,
and hold at ``upd_valid`` came out at -238 ps, a figure of the missing tree
and not of the views. The top is now timed with ideal clocks and then
behind a clock tree of its own, which the tree builder balances against the
insertion delay of the views. That delay at ``clk_core`` is 265.5 ps at SS
and 150.5 ps at FF in both steppings, and at ``clk_cfg`` about 81 ps and
51 ps. The ECO's report, in ps::

    from                   to                      ideal SS  ideal FF   tree SS   tree FF
    upd_valid_launch/CLK   u_bpu/upd_valid            776.2      86.4     689.2      76.0
    rdr_valid_launch/CLK   u_bpu/rdr_valid            756.5      97.3     674.2      87.4
    u_bpu/clk_core         upd_ready_capture/D        696.2     112.7     688.6      72.9
    u_bpu/clk_core         pred_valid_capture/D       639.8     149.0     638.6     112.0
    pred_ready_launch/CLK  u_bpu/pred_ready           522.6      90.2     436.5      78.0
    cfg_req_launch/CLK     u_bpu/cfg_req             9758.5      63.6    9737.8      59.3
    u_bpu/clk_cfg          cfg_ack_capture/D         9712.7      73.1    9717.9      67.3

Behind the top's tree, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - path
     - 937.5 MHz setup
     - 937.5 MHz hold
     - 975 MHz setup
     - 975 MHz hold
   * - west, into ``upd_valid``
     - +730.3
     - +76.0
     - +689.2
     - +76.0
   * - west, into ``rdr_valid``
     - +715.3
     - +87.4
     - +674.2
     - +87.4
   * - west, out of ``upd_ready``
     - +729.8
     - +72.9
     - +688.6
     - +72.9
   * - east, out of ``pred_valid``
     - +679.7
     - +112.0
     - +638.6
     - +112.0
   * - east, into ``pred_ready``
     - +477.6
     - +78.1
     - +436.5
     - +78.0
   * - north, into ``cfg_req``
     - +9737.2
     - +57.5
     - +9737.8
     - +59.3
   * - north, out of ``cfg_ack``
     - +9718.2
     - +69.0
     - +9717.9
     - +67.3

Every path meets. The setup slack of the two steppings differs by the
41.1 ps between their periods, and the arcs of the two views at these pins
differ by 0.1 ps at most. The clock to output
is 591.3 ps at SS and 274.2 ps at FF for ``pred_valid``, 535.1 ps and
237.6 ps for ``upd_ready``, and 308.7 ps and 135.0 ps for ``cfg_ack``, so
the fast view carries its own corner.

On the signed-off databases
--------------------------

The tables above come from the databases of 5706c75. After the clock-tree
change of run 06, ``make handoff integration-readback`` ran again in the
clean checkout of run 09 at commit bf1c891, before the route stage
rerouted its stacked pin vias (the manifests name
``bf1c891-dirty`` because that checkout's ``runs/signoff.csv`` and excerpts
had just been rewritten by the sign-off runs). It took 41 s with two
threads. The abstract and pin table of the two steppings are again the same
files (SHA-256 ``3fac2353...`` and ``eaa49106...``), with 412 pins and no
mismatch, and the LEF read without a warning. Behind the top's tree, in ps:

.. list-table::
   :header-rows: 1

   * - path
     - 937.5 MHz setup SS
     - 937.5 MHz hold FF
     - 975 MHz setup SS
     - 975 MHz hold FF
   * - west, into ``upd_valid``
     - +721.0
     - +67.4
     - +680.2
     - +67.2
   * - west, into ``rdr_valid``
     - +750.4
     - +60.5
     - +709.5
     - +60.4
   * - west, out of ``upd_ready``
     - +750.4
     - +76.7
     - +709.1
     - +76.8
   * - east, out of ``pred_valid``
     - +697.1
     - +115.4
     - +655.8
     - +115.6
   * - east, into ``pred_ready``
     - +442.2
     - +72.9
     - +401.4
     - +72.8
   * - north, into ``cfg_req``
     - +9730.9
     - +58.6
     - +9730.9
     - +58.6
   * - north, out of ``cfg_ack``
     - +9711.2
     - +64.1
     - +9711.2
     - +64.1

Every path meets at both steppings. The constraints comparison above was
not repeated on these databases.

What this does not check
------------------------

- The top is not routed and has no extraction. Its wires, its clock tree
  among them, are estimates from the placement, and the block's GDS was
  never merged into a top layout, so neither DRC nor LVS ran across the
  boundary.
- Seven of the 412 pins were timed, and the other block inputs were left
  open (``STA-9701``). Shift mode and the scan ports were not timed at the
  top.
- The views leave out the crossing and reset exceptions with ``-to``, and
  the SRAM macros have typical views only, so every figure inside the block
  is an estimate.
- The top's own cells carry no derate. Only SS and FF were read, not a
  typical view.
- The abstract and the pin table both come from the routed database, so
  their agreement shows that the abstract keeps the pins, not that the pins
  follow the plan. The abstract's obstructions were not compared with the
  GDS.
