Run 14: three RTL mends, every level laid out again
===================================================

Three functional defects of the RTL of release 1.2 (design review, cases F1
to F3) were mended in one RTL change, 930a6bc, and the bench got a test of
each and a model that follows the mends (d63a763). Every level that takes
this RTL, ``conwy_bpu``, ``conwy_bpu_eco``, ``conwy_bpu_1067`` and
``conwy_bpu_dense``, was laid out again and signed off.

- F1: an acknowledge that the core side raised before a core reset could
  reach ``cfg_ack`` after the reset had begun, so a write was acknowledged
  and then undone by the reset. A copy of ``rst_core_n``, synchronized to
  ``clk_cfg`` and asserted with the pin (``u_rst_core_cfg``), now clears the
  acknowledge's ``clk_cfg`` side and gates ``cfg_ack``.
- F2: a message that waited in the east queue through sixteen redirects
  carried the receiver's epoch again and was accepted as current. A
  redirect now drops every queued message but the one on offer and not
  taken in ``r+1``, and the receiver discards that one. This changed the
  east edge's rule, so the new rule was reviewed as the plan was (design
  review, E1 to E5), and five faults in its words were fixed in the
  interface note.
- F3: an unmatched redirect whose restart came before the oldest block's
  ``t+2`` restored the return stack from fields that the block had not
  written. Each checkpoint slot now has a flag, set by the ``t+2`` write,
  and a restore of a slot without it leaves the stack as it is.

Tests
-----

Each test was first run with only its own code added to the bench of
97e5977, on the RTL and model of 97e5977, then on 930a6bc with the model
that follows the mends. The bench takes at most twelve runs in sign-off,
so ``+test=`` now takes several tests in turn, and each new test runs
after an existing one.

.. list-table::
   :header-rows: 1

   * - test (sign-off run)
     - before the mend
     - after
   * - ``cfg_ack_reset`` (with ``reset_core``): reads and writes of
       ``CTRL`` with a core reset 0.2 to 18.3 ns after the core side's
       acknowledge, at stepped phases of the two clocks
     - ``BENCH FAIL cfg_ack rose 20.8 ns after rst_core_n fell, for a write
       that the core side acknowledged before the reset``; reads failed the
       same way (19.7 ns)
     - ``BENCH PASS``; 14 reads and 25 writes whose acknowledge ``clk_cfg``
       had sampled before the reset, 14 and 3 that it had not
   * - ``epoch_wrap`` (with ``backpressure``): sixteen redirects while
       ``pred_ready`` is low, ``CKPT_DEPTH`` 12
     - ``BENCH FAIL the first block accepted after the last of 16
       redirects starts at 000000003810, not at the redirect's target
       000000004800``
     - ``BENCH PASS``; 6 messages queued at the first redirect, 11 accepted
       after the last, starting at the target
   * - ``epoch_wrap`` at ``CKPT_DEPTH`` 6 (``make bench-depth6``, CI)
     - the same line, with 4 stale messages queued
     - ``BENCH PASS``, 5 accepted after the last redirect
   * - ``ras_unwritten`` (with ``ras`` at seed 16): calls four deep, then
       restarts in ``t+1`` and ``t+2`` of a block whose slot holds another
       block's stack fields, three times each
     - ``BENCH FAIL return of block 000000003203 after a restore before its
       block's t+2 predicted to 000000003203 by an override, the program
       returns to 000000003182``, at both restart cycles
     - ``BENCH PASS``; 24 returns checked

On 930a6bc with the new bench, sign-off's function levels passed: bench 16
of 16 items, coverage 100% of 669 lines and 273 branches, mutants 29 of 30
over all modules and 20 of 20 in control logic (the survivor is the
target-buffer lookup enable of run 12, not in the changed lines). ``make
regress`` over seeds 1 to 50 in Verilator passed 522 runs, and over seeds 1
to 20 (1 to 5 for the long tests) in the simulator 212 runs. Every core
reset of the bench now also checks that ``cfg_ack`` falls with
``rst_core_n``.

Thirteen hand mutants of the changed lines, each in a scratch copy of the
RTL and run through every run of the bench: 11 were caught. Two survive,
the clear of the acknowledge synchronizer alone and that of ``ack_q``
alone: either clear covers the other while the new gate holds ``cfg_ack``
low, so neither shows at a port.

Weaknesses of the tests, listed and not mended:

- A failure of the first test of a combined run hides the second. Two hand
  mutants were caught by ``reset_core`` before ``cfg_ack_reset`` ran; run
  alone, ``cfg_ack_reset`` catches both.
- The bench's clocks keep a fixed ratio, so the phase of the two clocks
  moves in eighths of the core period, and the delay sweep covers the rest.
  The new tests take no seed, so the regression's seeds add nothing to them.
- Only three write points are never sampled by ``clk_cfg``, placed by
  delays chosen for the stated periods.
- The depth-6 check was seen to fail once, on the old RTL. No bad input is
  kept for it.
- The bench's older ``core_reset`` task holds the pin 2 ps short of 4
  cycles. The new reset points hold it at least 4.7 cycles.
- The training state, the other field written in ``t+2``, is still read on
  a match of an unwritten slot. Only traffic that breaks the back end's
  eight-cycle rule reaches that, and no test does.

Layouts
-------

Every layout was built in the development tree on a new machine with an
empty ``build/`` (8 threads, as ``make`` pins them), and judged at the tree
and at global route before detailed routing. The timing figures are the
flow's own at SS (setup) and the worse of SS and FF (hold).

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - what it showed
   * - l1, first stepping
     - the mended RTL with the settings of release 1.2
     - the global route left one M6 edge one track over its reserve (7
       against 6) at (54.2, 107.7) um, the west pin edge of level 0's
       second macro, on its read data and the rebuffered write data that
       the four level-0 macros share
   * - l2
     - global route without priority for the critical nets at every level
       (``groute_options``), the setting that the speed grade and the dense
       outline had carried for the same cause
     - no overflow, fullest area 94%; after the tree +45.0 / +10.1 ps,
       global route +33.1 / +10.5 ps, routed +37.5 / +6.6 ps, no router
       violation. A partial sign-off (logic, layout and timing checks)
       passed 17 checks with setup +43.9 ps at SS, on the 32-bit
       ``BLOCKS`` counter's carry chain, and hold +7.1 ps
   * - d1, dense outline
     - the settings of release 1.2 and l2's
     - global route free of overflow (fullest area 105%); after the tree
       +40.3 / +9.9 ps, global route +33.4 / +10.4 ps. The detailed-route
       stage's own fresh global route left one M2 edge one track over its
       reserve at (83.2, 57.6) um, among the clock leaves of checkpoint
       slots 6 to 8, where the judged route had not gone
   * - d2
     - that fresh route given 50 rounds
     - the same edge: the global router stops once every edge over its
       reserve has free tracks
   * - d3
     - cells swelled from 0.85 of capacity at placement, not 0.9
     - the global-route stage itself left one M2 edge over (17 against 16)
       at (115.7, 61.0) um. Set aside
   * - d4
     - d1, with detailed routing that follows the guides of the judged
       global route instead of a fresh one, at every level
     - routed +40.3 / +7.1 ps, no router violation, no stacked pin via
   * - l3, first stepping
     - l2 with d4's detailed routing
     - routed +38.2 / +6.6 ps, no router violation
   * - ECO on l3
     - the timing ECO at 1025.6 ps
     - one cell resized, none added or moved (0.00% of 40,226), routed
       +7.9 / +6.5 ps
   * - g1, speed grade
     - the common settings of l3
     - routed +19.7 / +8.9 ps, no router violation. Sign-off failed
       ``electrical`` (below)
   * - g2
     - the detailed-route stage judges the test nets' slew and load on the
       routed wires with the case analysis lifted, and repairs them where
       they fail
     - two inverters made SLVT and one buffer added on the ``scan_mode``
       and ``scan_en`` trees, none left; routed +19.7 / +8.9 ps. The first
       stepping, the ECO and the dense outline had no such violation, and
       their routed DEFs stayed the same

The guides' routes differ from the guides in places, which only an antenna
check would feel, and the kit has no antenna rules. A first build of the
speed grade on 4 threads was set aside, since the flow pins 8.

The first stepping's synthesis, called from the dense level, took that
level's period into its stamp, so each level's ``make`` synthesized it
again. The netlists were equal byte for byte, so no layout changed, and the
call now drops the period (837cb30).

No script or patch of an earlier ECO or metal change is left over: the
only ECO is ``eco/timing_eco.tcl``, which ``make eco`` runs on each new
routed database of the first stepping.

Sign-off
--------

A first ``make signoff`` in a clean clone of 837cb30 (empty ``build/``,
8 threads) rebuilt all four levels in 68 minutes, to the same routed DEFs
as the development tree. Three levels passed. The speed grade failed one
check::

    SIGNOFF FAIL conwy_bpu_1067 (not signed off): 26 passed; failed: electrical; ...
    fail slew/func/SS: 28 pins over; worst rebuffer500/A 0.4071 ns (at most 0.32), rebuffer501/A 0.4071 ns (at most 0.32)

The 28 pins lie on two nets: the output of an INVx1 on the ``scan_mode``
tree that drives nine loads over about 100 um (25 fF, 0.407 ns), and a
branch of the ``scan_en`` tree to the scan enables of 17 registers (0.337
ns). Both inverters came from the repair on global routes. The mission
constraints hold ``scan_en`` and ``scan_mode`` at 0, so the flow's timer
saw a constant there and no repair acted; with the case analysis lifted
its own extraction gave 0.420 ns on the same pin. The detailed-route stage
now makes that check and the repair (g2, 1982a75).

The own checks of that run passed but for the macro clock pins, below.

A second ``make signoff`` in a clean clone of 1982a75 rebuilt all four
levels, with the routed DEFs below, and ended:

::

    SIGNOFF PASS conwy_bpu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS conwy_bpu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS conwy_bpu_1067: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS conwy_bpu_dense: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It took 74 minutes. The own checks then failed only the macro clock pins
(below), so ``make signoff`` exited 2. ``signoff.csv`` holds that run's
figures, and ``signoff_LEVEL.txt`` and ``timing_LEVEL_func_*.txt`` are its
excerpts (``scripts/excerpts.sh``).

.. list-table::
   :header-rows: 1

   * - level
     - routed DEF (SHA-256)
     - against the development tree
   * - ``conwy_bpu``
     - a83608cbed077ac9...
     - equal, and equal in the first clean run
   * - ``conwy_bpu_eco``
     - c15e480b99fcb52d...
     - equal, and equal in the first clean run
   * - ``conwy_bpu_1067``
     - eba329feed466708...
     - equal (g2)
   * - ``conwy_bpu_dense``
     - db3b3caea4aa314d...
     - equal, and equal in the first clean run

.. list-table:: Sign-off figures against release 1.2 (run 13)
   :header-rows: 1

   * - figure
     - ``conwy_bpu``
     - ``conwy_bpu_eco``
     - ``conwy_bpu_1067``
     - ``conwy_bpu_dense``
   * - setup at SS
     - +44.4 ps (+85.1)
     - +14.1 ps (+46.5)
     - +27.1 ps (+37.7)
     - +41.5 ps (+72.8)
   * - hold
     - +6.8 ps (+3.6)
     - +6.9 ps (+3.5)
     - +8.3 ps (+7.1)
     - +5.8 ps (+8.7)
   * - ``clk_core`` skew
     - 56.4 ps (33.5)
     - 56.5 ps (33.5)
     - 38.0 ps (71.6)
     - 58.6 ps (52.6)
   * - static drop, worse rail
     - 1.32% (1.32%)
     - 1.34% (1.35%)
     - 1.41% (1.41%)
     - 1.64% (1.64%)
   * - power, sustained activity, TT
     - 149.0 mW (149.2)
     - 151.7 mW (151.9)
     - 158.4 mW (158.6)
     - 148.7 mW (148.8)
   * - placed cells
     - 36,409 (35,502)
     - 36,409 (35,502)
     - 36,526 (36,568) (36,568)
     - 35,923 (36,172)

Drop and power rest on the macros' typical-only views and are estimates.
The setup slack of the first stepping fell by 41 ps. Its worst path is the
32-bit ``BLOCKS`` counter's carry, a chain of 24 cells in the synthesis of
the new RTL, at +44.4 ps. It is also the ECO's worst path, at +14.1 ps
after one cell resized.

Own checks
----------

Every own check passed (reset X checks on RTL and netlist, 17 chains
traced and shifted, utilization, SLVT share, port registers within 30 ps
of the mean, floorplan check) except the macro clock pins' lead of 40 +- 20
ps before the registers' mean, at every level:

.. list-table::
   :header-rows: 1

   * - level
     - SS
     - FF
   * - ``conwy_bpu``
     - 30.6 to 60.1 ps, fails (``u_l0.g_macro[2]`` read clock)
     - 21.6 to 37.1 ps
   * - ``conwy_bpu_eco``
     - 30.3 to 60.2 ps, fails (the same pin, frozen tree)
     - 21.6 to 37.6 ps
   * - ``conwy_bpu_1067``
     - 35.4 to 61.6 ps, fails (``u_t6.g_macro[0]`` read clock)
     - 21.0 to 36.5 ps
   * - ``conwy_bpu_dense``
     - 37.7 to 58.0 ps
     - 15.1 to 37.1 ps, fails (``u_t6.g_macro[0]`` read clock)

The tree's step sizes each macro leaf and feed so that the worse corner's
lead is nearest 40 ps, and the lead at FF is about half that at SS, so a
pin that the estimate puts near both edges of the window stays there:
``u_l0.g_macro[2]``'s read clock was aimed at 58.9 ps at SS and 21.2 ps
at FF by the estimate, and sign-off's extraction put it at 60.1 ps. No
fix was tried. Sign-off's hold, which the lead serves, passed at every
corner of every level. The ECO cannot change the tree, which is frozen.

Not done
--------

- ``signoff --release`` was not run on these layouts, so no release was
  made from them.
- drc draws: seeds 1 to 4 on the first stepping of the first clean run
  (the same routed DEF), each passing (3 of 3 items), which with the
  sign-off run's own draw covered 132 of 238 windows
  (``drc_windows_run14_conwy_bpu.csv``). The other levels had only the
  sign-off run's own draw of 48 windows.
- ``make handoff`` ran in the second clean clone after the sign-off (8
  threads, 72 seconds) and wrote the four hand-offs, whose manifests name
  1982a75-dirty because the record option had rewritten ``signoff.csv``
  there. The first three pin tables are equal, and the dense one has their
  edges, layers and order. ``make integration-readback`` was not run, so
  the read-back figures of the integration notes are of the earlier
  layouts.
