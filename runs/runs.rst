Runs
====

One row for each run that reached a stage worth recording. Slack is at the
slow corner in ``func`` (setup) and the worse of SS and FF (hold), from the
flow's own reports unless the stage says sign-off. Area is standard-cell
area without fill. Overflow is global-route overflow, DRC the router's
violations.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 01 first synthesis, ``CKPT_DEPTH`` 6, 8, 12
     - c1e2e3a
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,907 / 4,176 / 4,596
   * - 02 first layout
     - c1e2e3a
     - placement
     - +102.1
     - 0
     - 
     - 
     - 
     - 
   * - 02 first layout
     - c1e2e3a
     - detailed route, first try
     - 
     - 
     - 
     - 0
     - 1,740
     - 
   * - 02 first layout
     - 7ffb4d3
     - sign-off, whole
     - +67.1
     - 0
     - +7.4
     - 0
     - 0
     - 5,910
   * - 04 fill and top straps
     - 24d3e13
     - sign-off, whole
     - +61.5
     - 0
     - +8.5
     - 0
     - 0
     - 5,905
   * - 04 test-enable slew
     - aceefd7
     - sign-off, whole
     - +44.0
     - 0
     - +8.2
     - 0
     - 0
     - 5,915
   * - 04 clk_core at the south edge centre
     - 98a33ab
     - sign-off, whole
     - +37.6
     - 0
     - +8.8
     - 0
     - 0
     - 5,888
   * - 05 timing ECO at 1025.6 ps
     - 8d1ce63
     - sign-off, whole
     - +12.3
     - 0
     - +9.2
     - 0
     - 0
     - 5,895
   * - 06 macro clock pins, trial of the flow
     - 62b8ee4
     - sign-off, timing only
     - +43.0
     - 0
     - +6.1
     - 0
     - 0
     -
   * - 09 clean checkout, first stepping
     - ee59e5d
     - sign-off, whole
     - +43.1
     - 0
     - +6.0
     - 0
     - 0
     - 5,920
   * - 09 clean checkout, ECO at 1025.6 ps
     - ee59e5d
     - sign-off, whole
     - +16.3
     - 0
     - +6.1
     - 0
     - 0
     - 5,920
   * - 10 signals on M2 to M7, clean checkout, first stepping
     - 35c763a
     - sign-off, whole
     - +85.1
     - 0
     - +3.6
     - 0
     - 0
     - 5,916
   * - 10 signals on M2 to M7, clean checkout, ECO at 1025.6 ps
     - 35c763a
     - sign-off, whole
     - +46.5
     - 0
     - +3.5
     - 0
     - 0
     - 5,916
   * - 11 speed grade g1, steppings' settings
     - work tree before f507e69
     - detailed route
     - +25.6
     - 0
     - +7.1
     - 11 edges, 1 track each
     -
     -
   * - 11 speed grade g3, global route without critical-net priority
     - work tree before f507e69
     - sign-off, whole
     - +25.5
     - 0
     - +8.3
     - 0
     - 0
     - 6,015
   * - 11 speed grade g4, early port-register leaves delayed
     - work tree before f507e69
     - sign-off, slack, electrical, clocks
     - +37.7
     - 0
     - +7.1
     - 0
     - 0
     -
   * - 11 clean checkout, first stepping
     - f507e69
     - sign-off, whole
     - +85.1
     - 0
     - +3.6
     - 0
     - 0
     - 5,916
   * - 11 clean checkout, ECO at 1025.6 ps
     - f507e69
     - sign-off, whole
     - +46.5
     - 0
     - +3.5
     - 0
     - 0
     - 5,916
   * - 11 clean checkout, speed grade at 937.5 ps
     - f507e69
     - sign-off, whole
     - +37.7
     - 0
     - +7.1
     - 0
     - 0
     - 6,010
   * - 12 clean checkout, release 1.1.1, first stepping
     - 5a87f7b
     - sign-off, whole and ``--release``
     - +85.1
     - 0
     - +3.6
     - 0
     - 0
     - 5,916
   * - 12 clean checkout, release 1.1.1, ECO at 1025.6 ps
     - 5a87f7b
     - sign-off, whole and ``--release``
     - +46.5
     - 0
     - +3.5
     - 0
     - 0
     - 5,916
   * - 12 clean checkout, release 1.1.1, speed grade at 937.5 ps
     - 5a87f7b
     - sign-off, whole and ``--release``
     - +37.7
     - 0
     - +7.1
     - 0
     - 0
     - 6,010
   * - 13 dense d1, channels in proportion to need
     - tree before cf529f2
     - global route, overflow
     - +31.0
     - 0
     - +10.0
     - 5
     - 
     - 5,571
   * - 13 dense d2, no slack priority in global route
     - tree before cf529f2
     - global route, overflow
     - 
     - 
     - 
     - 1
     - 
     - 
   * - 13 dense d3, routability-driven placement
     - tree before cf529f2
     - global route, overflow (as d2)
     - 
     - 
     - 
     - 1
     - 
     - 
   * - 13 dense d4, cells swell from 0.9
     - tree before cf529f2
     - global route, overflow
     - 
     - 
     - 
     - 4
     - 
     - 
   * - 13 dense d5, level-0 channels 11.3 um
     - cf529f2
     - sign-off, whole; own target missed
     - +57.0
     - 0
     - +9.0
     - 0
     - 0
     - 5,940
   * - 13 dense d6, macro leaves sized after repair
     - tree before 9d8b267
     - global route, overflow
     - +72.8
     - 0
     - +10.0
     - 3
     - 
     - 
   * - 13 dense d7, M6 reserve 15%
     - 9d8b267
     - sign-off, whole
     - +72.8
     - 0
     - +8.7
     - 0
     - 0
     - 5,943
   * - 13 clean checkout, release 1.2, first stepping
     - 18c30c0
     - sign-off, whole and ``--release``
     - +85.1
     - 0
     - +3.6
     - 0
     - 0
     - 5,916
   * - 13 clean checkout, release 1.2, ECO at 1025.6 ps
     - 18c30c0
     - sign-off, whole and ``--release``
     - +46.5
     - 0
     - +3.5
     - 0
     - 0
     - 5,916
   * - 13 clean checkout, release 1.2, speed grade at 937.5 ps
     - 18c30c0
     - sign-off, whole and ``--release``
     - +37.7
     - 0
     - +7.1
     - 0
     - 0
     - 6,010
   * - 13 clean checkout, release 1.2, dense outline
     - 18c30c0
     - sign-off, whole and ``--release``
     - +72.8
     - 0
     - +8.7
     - 0
     - 0
     - 5,943
   * - 14 mended RTL, first stepping l1
     - 930a6bc
     - global route
     - 
     - 
     - 
     - 1
     - 
     - 
   * - 14 first stepping l2
     - 6e8d04c
     - detailed route
     - +37.5
     - 0
     - +6.6
     - 0
     - 0
     - 
   * - 14 dense outline d1
     - 6e8d04c
     - detailed route, its own global route
     - 
     - 
     - 
     - 1
     - 
     - 
   * - 14 dense outline d3, cells swelled from 0.85
     - 6e8d04c
     - global route
     - 
     - 
     - 
     - 1
     - 
     - 
   * - 14 dense outline d4, routed from the judged guides
     - 90d68cf
     - detailed route
     - +40.3
     - 0
     - +7.1
     - 0
     - 0
     - 
   * - 14 clean checkout, speed grade g1
     - 837cb30
     - sign-off, whole (failed electrical)
     - +27.1
     - 0
     - +8.3
     - 0
     - 0
     - 5,981
   * - 14 clean checkout, first stepping
     - 1982a75
     - sign-off, whole
     - +44.4
     - 0
     - +6.8
     - 0
     - 0
     - 5,955
   * - 14 clean checkout, ECO at 1025.6 ps
     - 1982a75
     - sign-off, whole
     - +14.1
     - 0
     - +6.9
     - 0
     - 0
     - 5,955
   * - 14 clean checkout, speed grade at 937.5 ps
     - 1982a75
     - sign-off, whole
     - +27.1
     - 0
     - +8.3
     - 0
     - 0
     - 5,981
   * - 14 clean checkout, dense outline
     - 1982a75
     - sign-off, whole
     - +41.5
     - 0
     - +5.8
     - 0
     - 0
     - 5,936
   * - 15 macro clock aim, trial 1, first stepping
     - cbe1d3d, stage uncommitted
     - detailed route
     - +78.2
     - 0
     - +8.9
     - 0
     - 0
     - 
   * - 15 trial 2, first stepping
     - f0dc77e, stage uncommitted
     - detailed route
     - +48.8
     - 0
     - +2.5
     - 0
     - 0
     - 
   * - 15 trial 2, speed grade
     - f0dc77e, stage uncommitted
     - detailed route
     - +19.8
     - 0
     - +9.2
     - 0
     - 0
     - 
   * - 15 trial 2, dense outline
     - f0dc77e, stage uncommitted
     - global route
     - 
     - 
     - 
     - 2
     - 
     - 
   * - 15 trial 3, first stepping
     - f0dc77e, stage uncommitted
     - detailed route
     - +67.9
     - 0
     - +9.7
     - 0
     - 0
     - 
   * - 15 trial 3, speed grade
     - f0dc77e, stage uncommitted
     - detailed route
     - +25.2
     - 0
     - +7.1
     - 0
     - 0
     - 
   * - 15 trial 3, dense outline
     - f0dc77e, stage uncommitted
     - global route
     - 
     - 
     - 
     - 2
     - 
     - 
   * - 15 trial 4, first stepping
     - f0dc77e, stage uncommitted
     - detailed route
     - +38.2
     - 0
     - +4.3
     - 0
     - 0
     - 
   * - 15 trial 5, first stepping
     - aeff237
     - detailed route
     - +47.4
     - 0
     - -0.4
     - 0
     - 0
     - 
   * - 15 trial 5, speed grade
     - aeff237
     - detailed route
     - +50.0
     - 0
     - +9.8
     - 0
     - 0
     - 
   * - 15 trial 5, dense outline
     - aeff237
     - global route
     - 
     - 
     - 
     - 1
     - 
     - 
   * - 15 dense outline, M6 reserve 12%
     - 23a8fe0
     - detailed route
     - +44.5
     - 0
     - +8.6
     - 0
     - 0
     - 
   * - 15 clean checkout, first stepping
     - 23a8fe0
     - sign-off, whole
     - +48.8
     - 0
     - +2.0
     - 0
     - 0
     - 5,959
   * - 15 clean checkout, ECO at 1025.6 ps
     - 23a8fe0
     - sign-off, whole
     - +21.8
     - 0
     - +0.3
     - 0
     - 0
     - 5,959
   * - 15 clean checkout, speed grade at 937.5 ps
     - 23a8fe0
     - sign-off, whole
     - +58.8
     - 0
     - +9.1
     - 0
     - 0
     - 5,988
   * - 15 clean checkout, dense outline
     - 23a8fe0
     - sign-off, whole
     - +51.7
     - 0
     - +6.8
     - 0
     - 0
     - 5,933

Records: ``01-sizing.rst``, ``02-first-layout.rst``, ``03-workload.rst``,
``04-first-signoff.rst``, ``05-eco.rst``, ``06-macro-clocks.rst``,
``07-sustained.rst``, ``08-integration-readback.rst``, ``09-release.rst``,
``10-release-1.0.1.rst``, ``11-speed-grade.rst``, ``12-release-1.1.1.rst``,
``13-dense-outline.rst``, ``14-mends.rst``, ``15-macro-clock-lead.rst``.
``signoff.csv`` holds the
figures of the last whole sign-off run, written by the sign-off command's
record option.
``drc_windows_conwy_bpu.csv``, ``drc_windows_conwy_bpu_eco.csv`` (run 10)
and ``drc_windows_conwy_bpu_1067.csv`` (run 11) are written by
``scripts/drc_windows.py`` from the drc draws (the windows each draw
checked).
``conwy_bpu_dense_routed.png`` and ``conwy_bpu_dense_density.png`` are the
dense outline's routed layout and placed density (``make
LEVEL=conwy_bpu_dense picture density-picture``) from run 13, and
``drc_windows_conwy_bpu_dense.csv`` the windows of its drc draws.
``conwy_bpu_1067_routed.png`` is the speed grade's routed layout (``make
LEVEL=conwy_bpu_1067 picture``) from run 11.
``ir_drop_vdd.png`` is drawn by ``scripts/drop_map.py`` from that run's
voltage table (``make drop-map``).
``regress_5a87f7b.txt`` and ``regress_f507e69.txt`` are the summaries
that ``make regress`` and ``make regress-commit`` wrote in run 12.
``conwy_bpu_routed_run14.png``, ``conwy_bpu_1067_routed_run14.png`` and
``conwy_bpu_dense_routed_run14.png`` are the routed layouts of run 14
(``make picture`` at each level), ``drc_windows_run14_conwy_bpu.csv`` the
windows of its drc draws on the first stepping, and
``regress_d63a763_verilator.txt`` and ``regress_d63a763_simulator.txt``
the summaries that ``make regress`` wrote in run 14.
``conwy_bpu_routed_run15.png``, ``conwy_bpu_1067_routed_run15.png`` and
``conwy_bpu_dense_routed_run15.png`` are the routed layouts of run 15
(``make picture`` at each level in the clean clone), and
``signoff_*.txt`` and ``timing_*.txt`` its excerpts (``scripts/excerpts.sh``
on each level's part of the ``make signoff`` log), and
``drc_windows_run15_conwy_bpu.csv`` the windows of its drc draws on the
first stepping.
