Conwy-BPU releases
==================

A release is named by the commit that its sign-off runs were made from. The
repository holds no tags. Each release's records were committed after its
runs, and the run records in ``runs/`` give the work behind each one.

.. list-table::
   :header-rows: 1

   * - release
     - commit signed off
     - what changed
     - sign-off runs that passed
   * - 1.0
     - ee59e5d (records in 1fde392)
     - first release of both steppings, 937.5 MHz and 975 MHz
     - run 09: ``make signoff`` from a clean clone, both ``--release`` runs,
       drc draws with seeds 2 and 3 on both steppings
   * - 1.0.1
     - 35c763a (records in 5b48643)
     - signals routed on M2 to M7, so no stacked pin-via pair is left;
       read-back top routed and extracted; drc drawn over 178 of the
       die's 238 windows
     - run 10: ``make signoff`` from a clean clone, both ``--release``
       runs, drc draws with seeds 1 to 26 on the first stepping and 14 to 17 on
       the ECO, all passing (178 and 121 of 238 windows)
   * - 1.1
     - f507e69 (records from c6fb3cd on)
     - speed grade ``conwy_bpu_1067`` at 1066.7 MHz from the frozen RTL;
       the steppings' layouts unchanged
     - run 11: ``make signoff`` from a clean clone (all three levels),
       ``--release`` on the speed grade, drc draws with seeds 1 to 4 on it
       (127 of 238 windows)
   * - 1.1.1
     - 5a87f7b (records from ab6cdc2 on)
     - testbench and model only: the model counts ``REDIRECTS`` at the end
       of ``r+1``, directed counter presets, a return-stack walk, a derived
       liveness bound in ``overrides``, top-ups of three coverage goals,
       the two clocks' edges apart; ``STATUS[0]`` documented as reading 0;
       a regression over seeds; layouts unchanged
     - run 12: ``make signoff`` from a clean clone (all three levels),
       ``--release`` on all three, ``make regress`` (1,044 runs) and the
       probe over seeds 51 to 200 (3,126 runs), all passing
   * - 1.2
     - 18c30c0 (records from the next commit on)
     - dense outline ``conwy_bpu_dense``, the 937.5 MHz block in a die of
       17,513 um2; the three released layouts unchanged
     - run 13: ``make signoff`` from a clean clone (all four levels),
       ``--release`` on all four, drc draws with seeds 1 to 4 on the dense
       outline (101 of 180 windows), hand-off and read-back of all four

The views of each stepping, the speed grade and the dense outline come
from ``make handoff`` (integration notes, section Views).
