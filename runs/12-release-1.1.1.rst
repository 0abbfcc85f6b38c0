Run 12: release 1.1.1, the testbench over many seeds
=====================================================

Sign-off runs each test of the testbench at one seed. Run at other seeds,
release 1.1 (f507e69) failed three tests: ``registers`` at seeds 16, 19 and
26, ``overrides`` at 10 and 26, and ``ras`` at 16 and 19. This release
finds the cause of each, adds a regression over many seeds, corrects the
interface document on ``STATUS[0]``, and changes only the testbench, the
model and the documents. The RTL is that of the freeze (c1e2e3a), and the
layouts of the three levels are those of release 1.1.

Reproduction
------------

Each case was first run at f507e69 with the project's own bench build in
the team's simulator (four-state, ``+test=NAME +seed=N``) and in Verilator
as sign-off builds it:

.. list-table::
   :header-rows: 1

   * - case
     - the team's simulator
     - Verilator
   * - ``registers``, seeds 16, 19, 26
     - ``BENCH PASS`` at all three
     - ``MISMATCH cfg read of register 5: got 00000016, expected one of
       '{'h15}`` (seed 26: 0x14 against 0x13), ``BENCH FAIL cfg_rdata``
   * - ``overrides``, seeds 10, 26
     - ``BENCH FAIL coverage: predictions stopped flowing``
     - the same
   * - ``ras``, seeds 16, 19
     - ``BENCH FAIL coverage: a return-stack entry was never repaired``
     - the same

The two simulators ran ``registers`` differently at the same seed (25,711
cycles against 25,692 at seed 1). With a 1 ps precision the two clocks'
periods, 10,000 ps and 1,067 ps, share no factor, so a ``clk_cfg`` falling
edge met a ``clk_core`` rising edge every 10,000 core cycles. The register
host, woken by ``clk_cfg``, and a test sequence, woken by ``clk_core``,
then ran in one time step in an order that each simulator chose, and a
request started one ``clk_cfg`` cycle apart. The bench now runs at 100 fs
precision with ``clk_cfg`` half a picosecond off the picosecond grid, so no
two edges share a time step (c246945). After that both simulators fail
``registers`` at the same seeds with the same lines. Tests ``unmatched`` and
``sustained`` also read the model's cycle right after a ``clk_core`` edge
had woken them, and now count their rounds in model cycles (1dc6886).

Causes and fixes
----------------

**Counter preset and a redirect (review case V1).** A write presets a
counter at the edge that ends ``w+5``. The interface document has
``REDIRECTS`` count at the edge that ends ``r+1``, and the RTL counts the
registered redirect, so a redirect offered in ``w+5`` is counted after the
preset and reads preset + 1. The model counted at the edge that ends ``r``,
where the preset wiped the count out. The model now counts the registered
redirect, in the reset sweep too (417a100). ``BLOCKS`` and ``OVERRIDES``
count a transfer at the edge that ends its cycle, and model and RTL already
agreed there. Test ``registers`` now presets each counter with one event in
``w+4``, ``w+5`` and ``w+6`` at every seed, and checks the model against
the values that the document gives and the port against the model::

    INFO counter presets read after one event in w+4, w+5, w+6: BLOCKS 01000040 01000050 01000061,
      OVERRIDES 02000040 02000050 02000061, REDIRECTS 03000040 03000051 03000061
    INFO REDIRECTS after a core reset with a redirect in the last sweep cycle: 00000000 in cycle 256, then 00000001

The interface document now names the events that a preset loses: a
transfer in ``w+5`` and a redirect offered in ``w+4``.

**Test overrides (V2).** The stimulus, not the unit, was behind the low
count. Each round held updates for 170 cycles but lasted 150, so updates
were held for about 470 of every 785 cycles and traffic was off for about
130 more. With 12 checkpoints full and updates 24 to 36 cycles late, level
0 must wait, as the cycle rules say. The loop also ended once its other
goals were met, so the window's length followed the seed, and a fixed 2,000
blocks did not follow from the rules. The bench now counts blocks in each
stretch with traffic on and updates flowing, and requires 12 blocks for
every 45 cycles of a stretch after its first 48 (the derivation stands
beside the check). At seed 10::

    INFO window 11959 cycles, 2850 free in 31 stretches, 2059 with traffic off, the rest with updates held
    INFO blocks 1925, 1644 of them in the free stretches, which must deliver 384

**Test ras (V3).** A pointer was repaired only when a random conditional
was taken at that recursion depth. A directed walk through 32 call levels,
ahead of the random traffic, now repairs the entry at every pointer. At
seed 16 the walk makes 2 to 9 repairs at each pointer.

**STATUS[0] (V4).** A read waits for every write and sweep to end, the
reset sweep included, and the port carries one transfer at a time, so
``STATUS[0]`` is 0 whenever a read captures it. RTL and model agreed, and
the bench accepted either value, because a read may return any value that
the model held while the request was pending. The interface document now
states that the bit reads 0 at the port, and that the write's acknowledge,
raised in ``s``, marks the end of a write and its sweep. The bench fails any
``STATUS`` read with bit 0 high. A host has no need to poll the bit, since
a read waits anyway, so the RTL stays as it is.

**Seeds beyond 50 (V6).** A probe over seeds 51 to 200 (11 to 40 for
``workload`` and ``sustained``) failed four runs in both simulators:
``workload`` at 33 and 37 measured 42 and 38 of its 50 redirects on
programs that it learned almost fully, ``corner`` at 182 saw 19 of 20
redirects meeting their update with all checkpoints live, and
``unmatched`` at 194 read an id span of 14 against 16 while its blocks
were still held. Each test now tops its goal up after its main part, only
when it is short, so every seed that passed before gives the same log.
``workload`` takes its figures before the top-up; at seed 1 they are
unchanged (496 blocks per 1000 cycles, override and redirect latency 3).

No case was a fault of the RTL.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - counter presets
     - the model of c246945, or ``+redirect_count_edge=0``
     - ``MISMATCH counter 5 preset with its event in w+5: model 03000050,
       interface document 03000051``, ``BENCH FAIL``
   * - overrides liveness
     - ``+test=overrides +seed=1 +hold_all_updates``
     - 20 blocks against 960, ``BENCH FAIL coverage: predictions stopped
       flowing``
   * - ras pointers
     - ``+test=ras +seed=16 +ras_walk=0``
     - the failure of f507e69, at the same time
   * - ``STATUS[0]``
     - ``tests/cases/status_read_during_sweep``, the port serving reads
       during a sweep
     - ``reset_core`` at seed 1: ``BENCH FAIL STATUS[0] read 1 at the
       port`` at 1.03 us
   * - top-ups
     - ``+top_up=0`` at the failing seeds
     - the failures of the probe, with the same counts
   * - regression
     - ``make regress-bad``: a fake bench that fails, hangs, stops short
       and asserts at known seeds, one that does not compile, a lost log
     - each run failed as expected, ``PASS: the regression fails on each
       bad run``

Regression
----------

``make regress`` runs every test over seeds 1 to 50 (1 to 10 for
``workload`` and ``sustained``) and at the seed of its sign-off run, in
Verilator and in the team's simulator, and compares the two runs of each
seed. ``make regress-commit COMMIT=f507e69`` runs the bench and model of
that commit on the same RTL.

.. list-table::
   :header-rows: 1

   * - test
     - f507e69, Verilator
     - f507e69, the simulator
     - c246945 (clocks apart), each
     - 5a87f7b, each
   * - ``overrides``
     - 6 of 50 fail: 6 10 26 33 34 50
     - the same
     - the same
     - 0 of 50
   * - ``ras``
     - 6 of 50 fail: 16 19 31 35 43 47
     - the same
     - the same
     - 0 of 50
   * - ``registers``
     - 4 of 50 fail: 16 19 26 39
     - 5 of 50 fail: 4 6 37 40 48
     - 4 of 50 fail: 16 19 26 39
     - 0 of 50
   * - ``corner``, ``unmatched``
     - 0 of 50
     - 0 of 50
     - 0 of 50
     - 0 of 51 (with 182, 194)
   * - the other seven tests
     - 0 of 270
     - 0 of 270
     - 0 of 270
     - 0 of 270
   * - all runs
     - 520, 504 pass
     - 520, 503 pass
     - 520, 504 pass
     - 522, 522 pass
   * - runs on which the simulators disagree
     - 50 (every ``registers`` seed)
     -
     - 0
     - 0

The probe over seeds 51 to 200 (11 to 40) gave 3,120 runs with 8 failures,
4 in each simulator, before the top-ups (above), and 3,126 runs with none
at 5a87f7b, with no disagreement in either. In the clean clone at 5a87f7b
``make regress JOBS=6`` passed all 1,044 runs in 3 minutes beside a
sign-off run; its summary is ``regress_5a87f7b.txt``, and that of ``make
regress-commit COMMIT=f507e69`` (at f88eb17) is ``regress_f507e69.txt``.
All twelve tests at seed 1 took 6.7 to 8.4 s together in Verilator in
these runs, against the sign-off budget of 40 s.

The sign-off bench holds twelve runs at most, one a test. Each test that
failed now runs in sign-off at one of its failing seeds: ``overrides`` at
10, ``corner`` at 182, ``ras`` at 16, ``unmatched`` at 194 and
``registers`` at 16. ``workload`` stays at seed 1, whose run gives the
recorded figures. The other failing seeds (``overrides`` 6, 26, 33, 34,
50; ``ras`` 19, 31, 35, 43, 47; ``registers`` 19, 26, 39; ``workload`` 33,
37) run only in the regression. The directed parts of ``registers`` and
``ras`` run at every seed.

Mutants
-------

Sign-off's mutant check ran with the new bench in every run below, on the
same draw as before, since the draw follows the RTL's text. It caught 29
of 30 mutants (96.7%, bar 85%) and 20 of 20 in control logic (bar 70%),
with one more in each proved equivalent, as the bench of c246945 did
before these changes (``--only mutants`` in the development tree). The
survivor is the one that the README lists among its open items::

    survivor 2 (all): rtl/bpu_btb.sv:48: 'buffered != 2'd2' stuck at 1 in 'step && (buffered != 2'd2)', in the logic of u_btb.lookup

It enables a target-buffer lookup while the write buffer is full, and the
lost-lookup flag masks its effect at every port. No new survivor appeared.

Sign-off
--------

One ``make signoff`` in a clean clone at 5a87f7b (empty ``build/``, 8
threads, 53 min 44 s) rebuilt the three levels to GDS and ended:

.. code-block:: text

    SIGNOFF PASS conwy_bpu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS conwy_bpu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS conwy_bpu_1067: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed: the four-state reset run on the RTL and on the
synthesized netlist, the scan shift through all 17 chains, the targets of
all three levels and both floorplan checks. The record option rewrote
``runs/signoff.csv`` with the same figures, so the clone stayed clean. The
routed DEFs equal those of f507e69, built from a clean clone of that
commit on the same machine, by SHA-256:

.. list-table::
   :header-rows: 1

   * - level
     - routed DEF, SHA-256 at f507e69 and at 5a87f7b
   * - ``conwy_bpu``
     - ``0a79668e5c33b3da6fd312a4100d528fbfa7d83109ea54bf8e99ab069778b354``
   * - ``conwy_bpu_eco``
     - ``fb596306fe15a4aa8efac0350137852b547fdca435fbdb6b7fd6a7bf2ba46755``
   * - ``conwy_bpu_1067``
     - ``ab15559a00ce67f89cb255aa5dd2523ef5682997cd42a0c007042812774649d1``

Setup and hold are therefore those of run 11: +85.1 / +3.6 ps, +46.5 /
+3.5 ps and +37.7 / +7.1 ps. The testbench's figures from ``workload`` at
seed 1 are unchanged too (496 blocks per 1000 cycles, override and
redirect latency 3 cycles), as is the sustained run (1000).

Release runs
------------

On that build, after the whole sign-off, one at a time on 8 threads
(``signoff run signoff/LEVEL.toml --release -j 8``):

.. code-block:: text

    SIGNOFF PASS conwy_bpu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS conwy_bpu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS conwy_bpu_1067: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

in 13 min 27 s, 11 min 42 s and 11 min 28 s. ``record`` compared each
run's figures with ``runs/signoff.csv`` and passed (20, 21 and 20 items).
The excerpts in ``runs/`` (``signoff_*.txt``, ``timing_*.txt``) come from
these three runs; the worst setup and hold paths are those of run 11, line
for line. CI (``.ci/run`` with an empty ``HOME``) passed at 5a87f7b: 9
passed, 0 failed, in 4 min 41 s. Release 1.1.1 is the design and flow of
5a87f7b, signed off by these runs; this record was committed after them.

Not checked
-----------

- The failing seeds listed above that are not sign-off runs are checked
  only when the regression runs, which CI does not.
- The liveness bound of ``overrides`` is loose: the worst seed delivered
  3.6 times the bound, so it catches a stall or a large loss, not a small
  one. Its derivation assumes this test's back end (updates in order, the
  queue always ready, no interrupts or register writes in the window).
- The sweep case of the counter presets assumes that a read waiting for
  the reset sweep captures in cycle 256, as the document says. The bench
  cannot see that cycle at the ports.
- The fallback holds of ``unmatched``'s top-up (80-cycle holds when the
  freed blocks still leave the span short) never ran at any seed from 1 to
  300, only in a copy of the bench with the span zeroed.
- In ``workload``, the redirect and override counts cover the whole run,
  not only the window, and at the four seeds that need the top-up the
  redirect latency figure includes interrupts after the window.
