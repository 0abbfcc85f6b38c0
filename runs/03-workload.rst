Run 03: workload throughput
===========================

The workload run of the testbench (``+test=workload``) measures
``blocks_per_kcycle``, the delivered blocks per 1000 cycles, against the
specification's goal of at least 950. Three changes were made from what the
run showed. Each figure below is from that run in both simulators, which
agreed exactly.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - update latency
     - blocks per 1000 cycles
   * - e9dbe60
     - first RTL and bench
     - 8 cycles
     - 578, but counting blocks that were later cancelled
   * - cfb8f5f
     - override on any next-pc difference, level-0 path of four blocks,
       only delivered blocks counted
     - 12 cycles
     - 317
   * - 1b42eb1 (RTL c1e2e3a)
     - window-folded level-0 index and target-buffer set, tag with the
       slot bits, 8 cycles as planned
     - 8 cycles
     - 496 (457 at 12 cycles)

Causes and fixes
----------------

- Half the redirects of the first run came from not-taken level-0
  candidates with a wrong next pc. The main predictor also said not taken,
  and the override rule compared next pcs only for taken predictions. It
  now overrides on any difference.
- The level-0 path fold rotated and never forgot a block, so level 0 seldom
  met a trained entry. It now shifts by two bits and covers four blocks.
- Both the level-0 index and the target-buffer set used ``p[7:0]``, whose
  slot bits are mostly 0, so only 32 of 256 sets were used. The window bits
  with the slot folded in replaced them. The first tag that went with the
  new set, ``p[20:11]``, let a call's return block hit the call's entry (672
  of 927 redirects), and the tag now keeps the slot bits.

What remains
------------

In the window (cycles 10,000 to 30,000) of the last run, 1,499 blocks were
overridden, 1,473 of them correctly: level 0's entry was stale (852) or
written by another block (620). Each override costs four cycles. There were
411 redirects, 378 of them for blocks whose exit changes between visits,
which one exit per target-buffer entry cannot follow. At 950 the loss
allows about 12 overrides or 5 redirects per 1000 blocks, against 150 and
41 here, so the goal is out of reach for this design on this workload. At
an update latency of 12 cycles the 12 checkpoints also fill (1,889 stalled
cycles), since a checkpoint is held for the latency plus 3 cycles.

The goal stays open in the pending list with this figure and cause.
