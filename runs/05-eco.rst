Run 05: timing ECO for 975 MHz
==============================

The second stepping runs at 975 MHz (1025.6 ps), with the port budgets
scaled to the period. RTL, outline, pins, macros, clock tree and power grid
are frozen, so the change is ``eco/timing_eco.tcl``, a script on the routed
database of the first stepping (flow at 98a33ab), made by ``make eco`` and
judged by ``signoff/conwy_bpu_eco.toml``.

Before
------

Timed at 1025.6 ps with its own extraction, the first stepping's layout
missed setup by 9.5 ps on 7 endpoints (TNS -28.8 ps). Hold was +7.8 ps.

What the script does
--------------------

- Setup repair with a 5 ps margin, with the clock nets under dont_touch. It
  resized 5 cells, three of them threshold swaps.
- Hold repair to zero. The first try used the base flow's 10 ps hold margin
  and added 880 buffers (2.99% of the cells) for two endpoints that already
  met, so the margin was dropped.
- Cells that kept their master are locked during legalization, so only new
  and resized cells move.
- Nets on new or resized cells lose their wires and get incremental global
  routes, and the router keeps every other wire, the clock tree's included.
  Routing every signal net again gave 2 violations, and routing with no
  wire removed left 4,985, so this form was kept.

Result
------

The sign-off run of ``signoff/conwy_bpu_eco.toml`` passed 28 checks,
``frozen`` (logic, pins, pin order, outline, clock tree) among them, with
the workload goal open as for the first stepping. Its ``record`` check
failed only because ``signoff.csv`` had no row for this configuration yet,
and the run with the record option that followed ended::

    SIGNOFF OPEN conwy_bpu_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first stepping, 1066.7 ps
     - ECO, 1025.6 ps
   * - setup slack (sign-off, worst mode and corner)
     - +37.6 ps
     - +12.3 ps
   * - hold slack
     - +8.8 ps
     - +9.2 ps
   * - cells added, resized, moved
     -
     - 83, 34, 2 of 35,713 placed (0.33%, limit 3%)
   * - nets routed again
     -
     - 1,840
   * - SLVT share (ECO report)
     - 1.3%
     - 1.17% (limit 28%)
   * - IR drop
     - 1.19%
     - 1.22%
   * - power (typical, workload)
     - 145.2 mW
     - 147.7 mW

On the new base (run 09)
------------------------

The clock-tree change of run 06 gave a new base, and the ECO ran again on
it. Its first form left 22 router violations on write-data nets over the
register files' pins (walled-in pins that further router calls did not
move), and its hold repair with a margin of 0 padded 94 endpoints that
met. The script now repairs hold only where it fails, takes the wires off
the nets that the router's report names and routes them again (one round
closed the route), and writes a change list, ``eco_changes.csv``.

From the clean-checkout run of run 09 (commit ee59e5d):

.. list-table::
   :header-rows: 1

   * - figure
     - first stepping, 1066.7 ps
     - ECO, 1025.6 ps
   * - setup slack (sign-off)
     - +43.1 ps
     - +16.3 ps
   * - hold slack (sign-off)
     - +6.0 ps
     - +6.1 ps
   * - before the ECO, timed at 1025.6 ps by the stage
     -
     - setup -4.6 ps (TNS -7.3 ps), hold +8.8 ps
   * - changed instances (sign-off ``eco_changed_pct``)
     -
     - 12 resized, 2 moved, none added: 0.04% (limit 3%)
   * - SLVT share (own targets script)
     - 1.11%
     - 1.13% (limit 28%)
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop
     - 1.32%
     - 1.35%
   * - power at the sustained activity
     - 149.1 mW
     - 151.9 mW
   * - verdict
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed

The change list of that run has 12 resizes: five logic cells to SLVT (three
of them also upsized), four from RVT to LVT, and three counter flops of the
register port (``u_cfg_regs``) from SDFHx1 to SDFHx4. The stage counts no
moved cell, comparing locations right after legalization, while sign-off
counts 2 on the final layouts. The difference was not traced.
