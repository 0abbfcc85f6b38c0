Run 15: macro clock pins aimed as the own targets measure them
==============================================================

Run 14's layouts passed sign-off at every level, but the own targets
script failed the macro clock pins' lead of 40 +- 20 ps before the
registers' mean at every level (``u_l0.g_macro[2]``'s read clock 60.1 ps
at SS on the first stepping, 60.2 ps on the ECO, ``u_t6.g_macro[0]``'s
read clock 61.6 ps at SS on the speed grade and 15.1 ps at FF on the dense
outline), so ``make signoff`` exited 2. This run changed the clock tree
stage, laid out every level again, and ran one ``make signoff`` in a clean
clone. RTL, testbench and model are those of cbe1d3d.

Causes
------

Each was measured on run 14's databases and on sign-off's extraction of
them (``build/signoff/LEVEL/parasitics``), with scratch scripts that read
the leads as the own targets script does. The scripts were not kept.

- The tree stage took a pin's lead from the late arrival at SS divided by
  1.05 and the early arrival at FF divided by 0.95, in one session with
  both corners. The script takes each corner alone, midway between the
  early and the late arrival. The early and late clock paths differ by
  more than the derates, since they also differ in slew, so on the same
  database the stage read the registers' mean at SS 10 ps later (334.5
  against 324.5 ps on the first stepping). Against sign-off, the stage's
  leads were 2.7 to 3.3 ps higher at SS and 2.8 to 4.0 ps lower at FF on
  average over the 36 pins of each level.
- At the first stepping the leaves were sized before setup repair. Repair
  and legalization then moved the registers' mean at SS from 324.6 to
  334.5 ps (the stage's own measure), and single leads by up to 12 ps
  (``u_btb.g_way[0]``: 53.2 to 65.6 ps).
- Measured as the script does, the placement estimate at the end of the
  tree stage and sign-off's extraction still differed by up to 7.3 ps (SS)
  and 4.9 ps (FF) on the first stepping and 9.3 ps (SS) on the dense
  outline, with a standard deviation of 2.2 to 3.2 ps at SS. Long feeds
  read more lead in the extraction (0.045 ps per um of feed at SS).

Trials
------

Each trial ran the tree, global-route and detailed-route stages of the
development tree from run 14's placed databases (``conwy_bpu`` at 8
threads, the other levels at 4), and was judged on the route stage's own
extraction, which on run 14's first stepping read leads 1.3 ps (SS) and
0.7 ps (FF) higher than sign-off's on average (3.0 ps at most). Trials 3
to 5 of the first stepping were also judged by sign-off's extraction
(``signoff run --only parasitics``) and the own targets script.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - least margin to the window's edges, and what it showed
   * - 1
     - leads measured as the script does; leaves fed and sized again after
       setup repair and after hold repair and legalization wherever within
       8 ps of an edge
     - first stepping: -0.9 ps on the route stage's extraction
       (``u_l0.g_macro[0]`` read clock 60.9 ps at SS). Against that
       extraction, the tree stage's estimate was off by up to 8.6 ps (SS),
       more for long feeds. The same database estimated with the kit's
       extraction rules (the router's hook) was off by 3.8 ps at most, with
       a standard deviation of 1.7 ps (SS) and 1.2 ps (FF)
   * - 2
     - estimates that foretell extraction from the tree onwards; legalized
       leaves aimed again for up to three rounds
     - first stepping 4.2 ps, speed grade 2.0 ps (the bimodal table's read
       clock 22.0 ps at FF). That pin had a feed with 6.6 ps of margin 114
       um away, which the charge of 0.1 ps per um of feed wire ruled out
   * - 3
     - feed wire charged 0.03 ps per um, the residual that trial 1 showed
       with the new estimates (0.021 ps at FF, 0.025 ps at SS); guard 6 ps
     - first stepping: macro clock pins pass on sign-off's extraction (31.7
       to 54.3 ps at SS, 23.1 to 35.0 ps at FF), but the port registers
       ``east_in`` and ``east_out`` fail, 36.8 and 32.3 ps from the mean
       (at most 30): three feeds more than in run 14 hung on
       ``clknet_2_2__f_clk_core``, whose driver the tree builder made a
       BUFx2, and slowed the registers below it by about 15 ps. The speed
       grade left ``u_t6.g_macro[0]``'s write clock at 21.0 ps at FF
   * - 4
     - the delay that a feed adds to its tree net, read at another sink of
       the net, charged as lead error
     - first stepping: every clock target passes on sign-off's extraction
       (macro pins 28.7 to 55.4 ps at SS, 23.9 to 38.3 ps at FF, port
       registers within 25.1 ps)
   * - 5
     - that charge weighted by the share of registers outside the net (none
       on the root's net); reach 160 um, since the speed grade's first T6
       write clock had its only feed with over 3 ps of margin on the root's
       net, 145 um away
     - first stepping: macro pins 31.5 to 53.6 ps (SS) and 26.0 to 38.6 ps
       (FF), port registers within 27.2 ps, sign-off slack +48.8 ps setup
       and +2.0 ps hold. Speed grade 5.2 ps on the route stage's
       extraction. This is the committed stage (aeff237)

The dense outline's global route
--------------------------------

With the committed stage, the dense outline's global route stopped in all
three trials that reached it: single edges stood one track over their
reserve with free tracks left, on M2 in the logic band at (115.7, 60.4)
um in trial 5 (usage 20 against 20 adjusted). The level already gave M6 a
smaller reserve than the other layers for the level-0 pin edges. With M2
at 20%, tried on trial 5's tree, the overflow moved to M6 at the west pin
edge of level 0's second macro, 8 nets against 7. With M6 at 12% (23a8fe0)
the global route stage was free of overflow before and after its repair,
with its tightest area at 110% of what detailed routing can fill, and
detailed routing was clean (+44.5 / +8.6 ps); sign-off's extraction and
the own targets script then gave macro clock pins 27.5 to 51.9 ps (SS) and
22.3 to 35.8 ps (FF).

Sign-off
--------

One ``make signoff`` in a clean clone of 23a8fe0 (8 threads, 78 minutes)
built every level and exited 0. Its layouts of the first stepping and the
dense outline are byte for byte those of trial 5 and of the dense trial
above, and the speed grade's routed timing and leads in the flow's
reports equal trial 5's. The ECO
stage changed no cell: the first stepping's routed database met 1025.6 ps
as it stood.

::

  SIGNOFF PASS conwy_bpu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS conwy_bpu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS conwy_bpu_1067: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS conwy_bpu_dense: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off; run 14 in brackets)
     - ``conwy_bpu``
     - ``conwy_bpu_eco``
     - ``conwy_bpu_1067``
     - ``conwy_bpu_dense``
   * - setup, SS
     - +48.8 ps (+44.4)
     - +21.8 ps (+14.1)
     - +58.8 ps (+27.1)
     - +51.7 ps (+41.5)
   * - hold, worst corner (FF)
     - +2.0 ps (+6.8)
     - +0.3 ps (+6.9)
     - +9.1 ps (+8.3)
     - +6.8 ps (+5.8)
   * - ``clk_core`` skew
     - 48.2 ps (56.4)
     - 48.2 ps (56.5)
     - 38.7 ps (38.0)
     - 57.7 ps (58.6)
   * - static drop, worse rail
     - 1.32% (1.32%)
     - 1.34% (1.34%)
     - 1.41% (1.41%)
     - 1.64% (1.64%)
   * - power, sustained activity, TT
     - 149.0 mW (149.0)
     - 151.7 mW (151.7)
     - 158.4 mW (158.4)
     - 148.7 mW (148.7)
   * - placed cells
     - 36,478 (36,409)
     - 36,478 (36,409)
     - 36,647 (36,526)
     - 36,047 (35,923)

Drop and power rest on the macros' typical-only views and are estimates.

Own checks
----------

Every own check of ``make signoff`` passed: reset X checks on RTL and
netlist, 17 chains traced and shifted, utilization, SLVT share, floorplan
check, port registers within 30 ps of the mean, and the macro clock pins:

.. list-table::
   :header-rows: 1

   * - level
     - SS, lowest to highest lead
     - FF, lowest to highest lead
     - port registers, farthest from the mean (SS / FF)
   * - ``conwy_bpu``
     - 31.5 to 53.6 ps
     - 26.0 to 38.6 ps
     - 27.2 / 12.9 ps
   * - ``conwy_bpu_eco``
     - 31.6 to 53.4 ps
     - 25.9 to 38.0 ps
     - 27.3 / 12.9 ps
   * - ``conwy_bpu_1067``
     - 27.6 to 50.6 ps
     - 23.4 to 36.2 ps
     - 11.5 / 6.7 ps
   * - ``conwy_bpu_dense``
     - 27.5 to 51.9 ps
     - 22.3 to 35.8 ps
     - 17.1 / 10.6 ps

The same script failed on run 14's layouts (60.1, 60.2 and 61.6 ps at SS,
15.1 ps at FF).

Weaknesses
----------

- Hold fell to +2.0 ps (first stepping) and +0.3 ps (ECO) at FF. The route
  stage's own report read -0.4 ps on the first stepping and the ECO
  stage's -1.3 ps. No repair was tried.
- The least margin of a macro clock pin to its window is 2.3 ps (dense
  outline, FF). The tree stage's estimate and the route stage's extraction
  differed by up to 3.8 ps on single pins, and that extraction read leads
  up to 4.7 ps from sign-off's (trial 3), so a later layout can miss again.
  The route stage's report of the leads judges on its own extraction, not
  on sign-off's, and does not stop the stage.
- The tree stage now takes 4.4 to 7.6 minutes a level at 8 threads in the
  clean run, against about 2 in run 14, most of it in feeding the leaves
  again.
- The dense outline's global route passes with a smaller M6 reserve, and
  its tightest area reads 110%.

Not done
--------

- ``signoff --release`` was not run on these layouts, so no release was
  made from them.
- drc: seeds 1 to 4 on the first stepping after the clean run (``signoff
  run --only drc --seed N``, each passing 3 of 3 items) with the sign-off
  run's own draw covered 131 of 238 windows
  (``drc_windows_run15_conwy_bpu.csv``, written by
  ``scripts/drc_windows.py``). The other levels had only the sign-off run's
  own draw (48 of 238 windows, 36 of 180 on the dense outline).
- ``make handoff`` ran in the clean clone after the sign-off. The views
  were not read back into the small top.
- CI (``.ci/run`` with an empty ``HOME``) passed in clean clones of
  23a8fe0 and 74cff06: 14 passed, 7 minutes 20 seconds each.
