Run 13: dense outline, release 1.2
==================================

The dense outline ``conwy_bpu_dense`` lays out the first stepping's
synthesized netlist (RTL c1e2e3a) at 937.5 MHz in a die of 147.42 x 118.80
um, 17,513 um2 against 22,274 um2, at 65.8% starting utilization. The
specification's section "Dense outline" gives the plan: the first
stepping's rows and tables, with each channel as wide as its nets need by
the channel density argument. Its review (design review, cases D1 to D6)
found the plan's rows, macro table, nets, tracks, free area and pins sound,
and six faults that were fixed in the text. The three released layouts
were not changed.

Layouts
-------

Each layout was built by ``make LEVEL=conwy_bpu_dense gds`` in the
development tree (about 5 minutes to GDS on 8 threads) and judged at
placement and global route before detailed routing was started. The
timing figures are the flow's own, at SS with scan flops, clock gates, OCV
and uncertainty in, ideal clocks at placement.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - what it showed
   * - d1
     - the plan: channels in proportion to need (T6 8.4, level 0 10.3 and
       10.3, target buffer 10.0, bimodal 5.6, south 10.6 um), placement
       density 0.75, setup repair at placement
     - placed +42.0 ps, the level-0 loop +203.9 ps, placement overflow
       0.10; after the tree +31.0 / +10.0 ps. The global route left five
       edges one track over capacity (M2 one, M6 four), the M6 ones over
       the second level-0 pair
   * - d2
     - global route without priority for critical nets, as in the speed
       grade
     - one edge over, in the band under the first level-0 pair at (50.7,
       69.0) um, and the first level-0 channel at 96% of what detailed
       routing can fill
   * - d3
     - routability-driven placement
     - no change at all: placement's own estimate put its fullest 1% of
       bins at 0.94 of the target, under the 1.0 at which it swells cells
   * - d4
     - the swelling aimed at 0.9 of capacity
     - four M6 edges one track over at the first pair's east macro, x 47.9
       to 49.0, y 89.5 to 94.1 um, on nets that cross from the first
       level-0 channel over the second pair: shared write data, and read
       data that the select takes across
   * - d5
     - the north row's spare to level 0: T6 7.6, level 0 11.3 and 11.3,
       target buffer 9.2, bimodal 5.2 um
     - no overflow, fullest area 93%; after the tree +72.8 / +10.0 ps,
       global route +42.9 / +10.1 ps, routed +46.9 / +9.3 ps, no router
       violation. A whole sign-off passed 28 checks and failed only
       ``record`` (no row yet): setup +57.0 ps, hold +9.0 ps, drop 1.64%.
       The own targets failed one item: the read clock of level 0's
       fourth macro came 62.1 ps before the mean at SS, against 40 +- 20
   * - d6
     - the macro leaves sized again after setup repair
       (``cts_macro_leaves_after_repair``)
     - leads at SS 43.8 to 56.7 ps by the estimate, where d5 had 42.6 to
       63.7. But the tree's new sizes moved the routes, and the global
       route left three M6 edges one track over at the pin edges of the
       level-0 pairs (x 47.9 to 49.0 and 65.0 to 65.6 um)
   * - d7
     - M6 keeps a reserve of 15% in the global route, the other layers
       25% (``groute_layer_adjustments``)
     - no overflow; after the tree +71.0 / +10.0 ps, global route +31.5 /
       +10.0 ps, routed +59.0 / +8.4 ps, no router violation, no stacked
       pin via. The fullest area, over the first level-0 pair's east
       macro on M6, reads 105% of what detailed routing can fill (0.4% of
       the die over 100%), and detailed routing finished it clean

Layouts d1 to d4 showed that the plan's margins were right for the
channels' own nets and short for the nets between the level-0 pairs, which
no channel carries: they cross the back-to-back macros of the two pairs,
and M6 is the only signal layer over a macro that runs east to west. The
three fixes that followed each acted on that crossing: wider level-0
channels (d5), and less M6 reserve (d7) once the tree's sizes had moved the
routes again (d6).

Placed density (d7, ``make LEVEL=conwy_bpu_dense density-picture``): in 4
um bins the band between the rows averages 72.6% and its fullest bin, at
the east port registers (x 142.2 to 145.3, y 50.2 to 54.2 um), holds 84.6%.
Global placement reported a final overflow of 0.10 and its routing
estimate at 1.04 of the target for its fullest 1% of bins.

.. image:: conwy_bpu_dense_density.png
   :width: 400

Cause of the early macro clock (d5)
-----------------------------------

The tree step sizes each macro clock pin's leaf and feed so that the pin
comes about 40 ps before the registers' mean at both corners, which lands
near 52 ps at SS and 26 ps at FF, since the lead at FF is about half that
at SS. The early-leaf buffers (two leaves here, 30.0 and 23.0 ps early)
and setup repair then raised the registers' mean at SS by 7.5 ps (297.1 to
304.6 ps), and the read clock of ``u_l0.g_macro[3]`` went from 52.4 to
63.7 ps by the estimate and 62.1 ps by sign-off's extraction. The step
now sizes the macro leaves a second time after setup repair and the early
leaves, against the new mean, and before hold repair. It is a setting of
the dense level, so the three released layouts keep their trees.

Sign-off
--------

One ``make signoff`` ran in a clean clone of 18c30c0 (empty ``build/``, 8
threads) and rebuilt all four levels to GDS in 63 minutes 20 seconds. Every
run and own check passed, and it exited 0::

    SIGNOFF PASS conwy_bpu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS conwy_bpu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS conwy_bpu_1067: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS conwy_bpu_dense: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The routed DEFs, by SHA-256, against release 1.1.1 (5a87f7b):

.. list-table::
   :header-rows: 1

   * - level
     - routed DEF
     - against 5a87f7b
   * - ``conwy_bpu``
     - 0a79668e5c33b3da...
     - equal
   * - ``conwy_bpu_eco``
     - fb596306fe15a4aa...
     - equal
   * - ``conwy_bpu_1067``
     - ab15559a00ce67f8...
     - equal
   * - ``conwy_bpu_dense``
     - 3784a42d9957b50d...
     - new; equal to layout d7 of the development tree

The dense level's own checks in that run: four-state reset run on the RTL
and the synthesized netlist, 17 chains traced and shifted, utilization
65.78% against 65% +- 1, SLVT 0.21% of 36,172 cells, port registers within
16.6 ps of the mean at SS and 8.1 ps at FF, macro clock pins 38.6 to 54.2
ps before the mean at SS and 24.6 to 37.0 ps at FF, and the floorplan
check.

.. list-table:: Dense outline against the first stepping (sign-off)
   :header-rows: 1

   * - figure
     - ``conwy_bpu``
     - ``conwy_bpu_dense``
   * - die
     - 22,274 um2
     - 17,513 um2
   * - setup at SS, hold at FF
     - +85.1 ps, +3.6 ps
     - +72.8 ps, +8.7 ps
   * - clock skew over all registers, ``clk_core``
     - 33.5 ps
     - 52.6 ps
   * - mean ``clk_core`` arrival at SS
     - 281 ps
     - 289.3 ps
   * - static drop, VDD and VSS
     - 1.32% at most
     - 1.64%, 1.39%
   * - power, sustained activity, TT
     - 149.2 mW
     - 148.8 mW
   * - standard-cell area, wire
     - 5,916 um2, 286,328 um
     - 5,943 um2, 271,902 um
   * - SLVT share
     - 1.76%
     - 0.21%

Drop and power rest on the macros' typical-only views and are estimates.
The plan's estimate for the drop was 2% at most.

.. image:: conwy_bpu_dense_routed.png
   :width: 350

The dense outline routed, 147.4 x 118.8 um (``make LEVEL=conwy_bpu_dense
picture``). It keeps the first stepping's rows and tables, with each
channel sized by the nets that it carries out to the band.

``signoff --release`` then ran on each level in that build, one at a time
(``--out build/release/LEVEL``):

::

    SIGNOFF PASS conwy_bpu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS conwy_bpu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS conwy_bpu_1067: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS conwy_bpu_dense: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each took 10 to 15 minutes, and ``record`` compared every figure with the
``runs/signoff.csv`` that the whole run had just written (20 items, 21 for
the ECO).

drc draws on the dense outline, in the development tree on the same routed
DEF (its GDS differs from the clean build's only in the timestamps of its
structures): the sign-off run's default draw and ``signoff run
signoff/conwy_bpu_dense.toml --only drc --seed N -j 3`` for seeds 1 to 4,
each passing (``drc`` 3 of 3 items), 6.5 to 8 minutes each. They covered
101 of the die's 180 windows (36, then 25, 17, 14 and 9 new;
``drc_windows_conwy_bpu_dense.csv``, by ``scripts/drc_windows.py``). The
other 79 windows were not checked by the deck.

``make handoff integration-readback`` (4 threads) in the same build wrote
the four hand-offs and read each into the small top. The first three pin
tables are equal, and the dense one has their edges, layers and order. Every
top routed with no router or check violation. The dense block's worst
routed setup on the seven interface paths was +505.8 ps at SS (into
``pred_ready``) and its worst hold +36.0 ps at FF (into ``cfg_req``),
against +520.2 ps and +27.8 ps for the first stepping in the same run. The
manifests name 18c30c0-dirty, because the record option had rewritten
``runs/signoff.csv`` in that clone. Release 1.2 is the design and flow of
18c30c0, signed off by these runs; this record was committed after them.

CI (``.ci/run`` with an empty ``HOME`` and 4 threads, in a clean clone of
18c30c0) passed 13 steps of 13 in 6 minutes 41 seconds, with the dense
level's flow through placement, its equivalence proof, its early sign-off
and its floorplan check among them.

Not done: no layout of the dense outline was read into a larger top with
other blocks, and its tightest global-route area (105% on M6 over the first
level-0 pair) was not studied further once detailed routing had finished
it clean.
