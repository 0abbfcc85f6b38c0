Run 11: speed grade at 1066.7 MHz, release 1.1
===============================================

The speed grade ``conwy_bpu_1067`` clocks ``clk_core`` at 937.5 ps, 13.8%
faster than the first stepping and 9.4% faster than the ECO. It is a new
synthesis, placement, clock tree and routing of the frozen RTL (c1e2e3a) in
the first stepping's outline, with its pins, macros, supply pins, power
grid and scan structure, judged by ``signoff/conwy_bpu_1067.toml`` against
the 1066.7 MHz limits. The specification's section "Speed grade at 1066.7
MHz" gives its budgets and plan; it was first written after the first
layout below had run.

Layouts
-------

Each layout was built by ``make LEVEL=conwy_bpu_1067 gds`` in the
development tree (about 2.5 minutes to GDS on 6 threads) and judged before
the next.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - what it showed
   * - g1
     - the steppings' settings, synthesis at 937.5 ps, setup repair at
       placement
     - placed +41.3 ps with ideal clocks, after the tree +17.5 ps, routed
       +25.6 ps and hold +7.1 ps by the flow's timer; sign-off ``timing``
       alone +36.6 / +6.8 ps. But the global route left 11 edges on M6
       above the level-0 macros one track over capacity, and the flow did
       not stop on it. Port registers in the
       fan-out of ``pred_ready`` came 29.8 ps before the mean at SS, 0.2 ps
       inside the 30 ps target.
   * - g2
     - global route without priority for the critical nets
       (``-critical_nets_percentage 0``); the stage now fails on overflow
     - the global-route stage had no overflow and its slack before repair
       was 4 ps better, since the critical nets between the level-0 pairs
       no longer all took the short way over the macros. Routed +20.4 /
       +7.7 ps. The detailed-route stage's own global route, which the flow
       had not checked, overflowed 4 tracks.
   * - g3
     - the same option and overflow check in the detailed-route stage's
       global route
     - no overflow in either stage, no router violation, no stacked pin
       via; routed +20.2 / +6.9 ps. A whole sign-off in the development
       tree passed 28 checks and failed only ``record`` (no row yet for
       this configuration): setup +25.5 ps, hold +8.3 ps, 158.6 mW. The own
       targets failed one item: port registers of ``pred_ready`` at SS,
       31.3 ps before the mean against 30.
   * - g4
     - a delay buffer ahead of each clock leaf of port registers that comes
       more than 20 ps early (``cts_early_leaf_ps``)
     - two leaves delayed (below); routed +25.9 / +7.2 ps, no overflow, no
       router violation, no stacked pin via; sign-off ``slack``,
       ``electrical`` and ``clocks`` passed (+37.7 / +7.1 ps), and every
       own target passed, ``pred_ready``'s registers at 9.0 ps.

Cause of the early port registers (g3)
--------------------------------------

The own targets script gives only the extremes, so a scratch script on the
same routed DEF and extraction listed the earliest registers of
``pred_ready``'s fan-out: the delivered-block and override counters ``u_cfg_regs.blocks``
and ``u_cfg_regs.overrides``, counted on each transfer, at 250.2 ps against
a mean of 281.6 ps. They sit beside the level-0 macros on the leaves
``clkbuf_leaf_21`` and ``clkbuf_leaf_22``, which the tree builder hung from
``clknet_3_0__f_clk_core``, its third level, where other leaves hang from
the fifth. The builder counted the tree as balanced (15.4 ps by its own
measure), but by the timer on sign-off's extraction those leaves' inputs
came 25 to 37 ps before those of fifth-level leaves nearby. After setup repair the registers' mean rose by 7 ps,
and the two leaves stood 31 ps early.

The clock-tree step now puts a buffer ahead of any leaf that drives
registers alone, at least one of them at a data port of ``clk_core``, and
comes more than 20 ps before the mean at SS, sized to bring it nearest the
mean (``early_leaves.rpt``). A first form that took every early leaf of
registers also delayed five leaves of three or four registers each, 80 ps
early, which the tree builder or setup repair had left early: setup after
the tree fell to -14.0 ps and the detailed-route stage overflowed, so the
rule was narrowed to leaves at the ports. In g4 it delayed
``clkbuf_leaf_21`` (31.0 ps early, to 1.4 ps early, BUFx8) and
``clkbuf_leaf_22`` (31.3 ps early, to 1.3 ps late, BUFx4), by the flow's
estimate after setup repair. Hold after the tree is repaired as before,
and the worst hold at FF stayed above 7 ps. No useful skew is used.

The recorded run
----------------

One ``make signoff`` in a clean clone at f507e69, empty ``build/``, 8
threads, 51 min 35 s, built all three levels to GDS and ended::

    SIGNOFF PASS conwy_bpu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS conwy_bpu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS conwy_bpu_1067: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone with no locked copy beside it, and
``record`` because each run wrote its figures to ``runs/signoff.csv``.
Every own check passed for all three: four-state reset on the RTL and on
each synthesized netlist, scan shift through all 17 chains of each, the
targets and the floorplan check. The released steppings' sign-off figures
are those of run 10 to the last digit (setup +85.1 / +46.5 ps, hold +3.6 /
+3.5 ps, 149.16 / 151.89 mW, wire 2.8633e5 / 2.8636e5 um as sign-off rounds it, cell area 5,916.4
um2, ECO changed 0%), and their placed, clock-tree and routed DEFs equal
those of 35c763a by SHA-256 (both clean builds), so the flow files that all
three share moved nothing of theirs.

The speed grade in that run:

.. list-table::
   :header-rows: 1

   * - figure
     - speed grade, 937.5 ps
     - source
   * - setup at SS, worst
     - +37.7 ps, ``u_west.rdr_valid_q`` to ``u_update.s2_match``
     - sign-off ``slack``
   * - hold, worst (FF)
     - +7.1 ps, a scan shift path inside ``u_t3``
     - sign-off ``slack``
   * - placed, ideal clocks, SS with OCV and uncertainty
     - +41.3 ps (4.4% of the period to spare)
     - flow, placement report
   * - after the tree, global route, detailed route
     - +11.8, +14.7, +25.9 ps; hold +10.0, +10.4, +7.2 ps
     - flow's timer
   * - global route overflow, first routes and final
     - 3,087 tracks, then 0; the detailed-route stage's own: 2,958, then 0
     - router log
   * - router violations, stacked pin vias
     - 0, 0
     - route stage
   * - wire, vias
     - 298,211 um, 413,610 (first stepping 286,328 um)
     - router, sign-off
   * - cells
     - 28,839 synthesized, 36,568 placed at the end
     - sign-off ``size``, own targets
   * - standard-cell area
     - 6,009.5 um2 (first stepping 5,916.4)
     - sign-off
   * - ``clk_core`` insertion, mean over 8,598 registers
     - 281.8 ps SS, 151.2 ps FF
     - own targets
   * - ``clk_core`` skew over all registers
     - 71.6 ps (first stepping 33.5 ps)
     - sign-off figure ``clock_skew_ns``
   * - port registers from the mean
     - 11.7 ps at most (SS), 7.0 ps (FF)
     - own targets
   * - macro clock pins before the mean
     - 39.8 to 57.2 ps (SS), 26.1 to 38.8 ps (FF)
     - own targets
   * - utilization, synthesized netlist over the core
     - 51.34% (the floorplan check: 51.4% placed)
     - own targets, floorplan check

The registers' clock arrivals spread over twice the first stepping's. The
leaves that stay early are those that the tree builder and setup repair
left early, among them five leaves of three or four registers about 80 ps
before the mean by the flow's estimate; none holds a port register, and
hold stays met at every corner. Which of the two made them early was not
traced.

Paths
-----

Timed with the own timer on sign-off's SS extraction of the recorded run
(``report_checks`` on the routed DEF and ``SS.spef``), with the
constraints' OCV and uncertainty:

.. list-table::
   :header-rows: 1

   * - path
     - budget (specification)
     - speed grade
   * - level-0 loop, ``u_l0.g_macro[2]`` read clock to ``u_l0.g_macro[3]``
       read address
     - 612 ps for select, index XOR and wire
     - 698.6 ps from the macro's clock, 458.6 ps after its 240 ps clock to
       output; slack +147.2 ps
   * - history pointer to the folded-history restore, ``u_hist.ptr_q[0]``
       to ``u_t1.tag_fold[8]``
     - about 870 ps from clock to D
     - 744.4 ps (944 ps in the ECO stepping, 763 ps in g1); slack +96.1 ps
   * - worst setup path of sign-off
     - 
     - ``u_west.rdr_valid_q`` to ``u_update.s2_match``, +37.7 ps
       (``timing_conwy_bpu_1067_func_ss_setup.txt``)

Synthesis at the grade's period took the folded-history restore from 944
to 744 ps without any change of the RTL, so no path needs one. Hold's worst
path at FF is in ``timing_conwy_bpu_1067_func_ff_hold.txt``.

Threshold voltages
------------------

Counted by cell name suffix on the netlists and, at the end, by the own
targets script on the routed DEF:

.. list-table::
   :header-rows: 1

   * - stage
     - RVT
     - LVT
     - SLVT
   * - synthesized, speed grade (28,839 cells)
     - 26,525
     - 1,307
     - 1,007 (3.49%)
   * - synthesized, first stepping (28,842 cells)
     - 26,935
     - 1,158
     - 749 (2.60%)
   * - placed, speed grade (placement report, 32,057 cells)
     -
     -
     - 3.74%
   * - routed, speed grade (own targets, 36,568 cells)
     -
     -
     - 0.87% (first stepping 1.76%)

Flops, clock buffers and clock gates are RVT, as planned. The share stays
far below the 28% limit and the 10% aim. Counted on each stage's netlist,
it falls in the clock-tree stage, from 1,198 SLVT cells of 32,057 placed
to 328 of 35,081: the buffers that placement put at the ports are SLVT
(407 ``BUFx3_ASAP7_75t_SL``), and the setup repair after the tree sizes
all cells together for slack and area, which this time resized 10,965
cells, 6,256 of them by threshold voltage, and removed 467 buffers
(``cts.log``). The routed database keeps 319.

Power and IR drop
-----------------

At the sustained run's activity (one block a cycle), typical corner, from
the sign-off run (``scripts/power_split.py``):

.. list-table::
   :header-rows: 1

   * - part
     - speed grade
     - first stepping
   * - macros as stated by the limits
     - 78.00 mW
     - 78.00 mW
   * - added by the macro views
     - 65.47 mW (2.449 mW leakage)
     - 57.87 mW
   * - clock tree and clock gates
     - 4.37 mW
     - 3.91 mW
   * - other standard cells
     - 10.79 mW (0.010 mW leakage)
     - 9.38 mW
   * - total
     - 158.63 mW
     - 149.16 mW

Leakage is 2.46 mW, 1.55% of the total, almost all of it in the macro
views; at SS it would be several times larger, which was not run. Power
rises with the frequency, 6.3% for 13.8%, as the macros' stated power does
not scale.

Static IR drop, sign-off ``ir``: VDD 1.37% (9.59 mV, at
``u_l0.g_macro[0]``), VSS 1.41% (9.89 mV, at ``u_l0.g_macro[1]``), against
3% for each rail. The grid is the first stepping's; its drop was 1.28% and
1.32%.

Release runs
------------

On the clean build at f507e69, after the whole sign-off, 8 threads:
``signoff run signoff/conwy_bpu_1067.toml --release -j 8`` ended
``SIGNOFF PASS conwy_bpu_1067: 28 passed`` (13 min 10 s), with ``record``
comparing against the ``runs/signoff.csv`` that the whole run had just
written. ``make integration-readback`` on the same build wrote the three
hand-offs and read each into the small top: the grade's pin table equals
the steppings', and its top routed with 0 router and check violations, no
overflow and 1,062 um of wire; its worst routed setup on the seven paths
was +376.6 ps at SS (into ``pred_ready``) and its worst hold +35.3 ps at FF
(into ``upd_valid``). The manifests name f507e69-dirty, since the record
option had rewritten ``runs/signoff.csv`` in that clone. Release 1.1 is the
design and flow of f507e69, signed off by these runs; this record was
committed after them.

Not checked
-----------

- drc on the grade: besides the default draw of its sign-off runs, seeds
  1 to 4 ran on the clean build at f507e69 (``signoff run
  signoff/conwy_bpu_1067.toml --only drc --seed N -j 3 --out
  build/release/drc_conwy_bpu_1067_seedN``, two at a time, 10 to 12
  minutes each). All passed (``drc`` 3 of 3 items), adding 31, 20, 15 and
  13 windows: 127 of the 238 windows were drawn
  (``drc_windows_conwy_bpu_1067.csv``, written by
  ``scripts/drc_windows.py``). The other 111 were not checked by the deck.
- The read-back top of the grade was routed and timed, but, as for the
  steppings, its own GDS was not merged or run through the deck.
