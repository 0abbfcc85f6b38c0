Run 07: sustained throughput
============================

The requirement is one fetch block a cycle. The workload run
(``+test=workload``) measures delivered blocks on a general program whose
loops of 16 to 64 trips and windows with two exits the specification says
level 0 and the target buffer cannot follow, so its figure measures the
accuracy of prediction on that program. The run ``+test=sustained``
measures the rate itself on a program that keeps to the rules of the
specification's Throughput section.

The run
-------

- The program comes from the same generator as the workload's, with only
  always and never taken conditionals, one-block loops of 2 or 3 trips, no
  biased or patterned conditionals, no indirect jump, handler or far call,
  and one exit per block. Programs are drawn from a stream of their own
  until one passes a check of every rule, made by stepping the program for
  20,000 blocks through a model of the level-0 path and index, the eight
  history bits and the target-buffer sets. The bench also checks that the
  model's level-0 index of every executed block equals the one the rule
  check stepped.
- The fetch target queue is always ready, each update returns 8 cycles
  after the block's last transfer, and only real mispredictions redirect.
  STATUS and the three counters are read over the register port throughout
  the window.
- Warm-up to cycle 6,000, window from 6,000 to 18,000. The run requires at
  least 950 at a latency of 9 or less.

Results
-------

Seed 1, from the bench of the sign-off run of run 09 (latency 8) and from
the same bench binary with ``+latency=N``:

.. list-table::
   :header-rows: 1

   * - update latency
     - blocks per 1000 cycles
     - cycles lost in the window
   * - 8
     - 1000
     - none (overrides 0, redirects 0, checkpoints full 0, sweep 0,
       register port 0)
   * - 9
     - 1000
     - none
   * - 10
     - 923
     - checkpoints full
   * - 12
     - 800
     - checkpoints full 2,400, no other cause

::

    INFO program: 27 static branches, 22 block pcs, 25 level-0 indices, at most 1 taken-exit blocks in a target-buffer set, calls 1 deep, draw 26
    INFO window cycles 6000 to 18000 at latency 12, blocks 9600, steps 9600 of which cancelled 0
    INFO cycles lost: overrides 0, redirects 0, checkpoints full 2400, sweep 0, register port 0, queue full 0, no current block 0
    FIGURE sustained_blocks_per_kcycle 800

At a latency of 12 a checkpoint is held for 15 cycles, so 12 checkpoints
allow 12 blocks in 15 cycles (800), which is the stall the specification
describes, and the figure fails the goal of 950 as it should. Lookups lost
to target-buffer writes are counted (0 in the window), but their cost is
not told apart from the redirects.

The general program's figure is unchanged: 496 blocks per 1000 cycles at
RTL c1e2e3a (run 03 gives the losses by cause).

Power
-----

Sign-off now takes the activity for power from the sustained run. One
sign-off run with only the power check and its own output folder gave the
power at the workload run's activity on the same layout.

.. list-table::
   :header-rows: 1

   * - activity (first stepping, run 09 layout)
     - power
   * - sustained run (sign-off run of run 09)
     - 149.1 mW
   * - workload run (power check alone)
     - 145.6 mW

The macro views are typical only, so both are estimates. The split is in
the integration notes, section Power.

Not checked: other seeds were drawn during the bench's development (seeds
2 to 16 gave 1000) but only seed 1 runs in sign-off. The sustained
program is small (22 block pcs), so it does not load the tables' capacity.
