Conwy-BPU design review
=======================

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and whose job was to break it with concrete
cases. A second reading of the plan added cases S1 to S3. Each case below
held against the plan as first written. The fix is in the specification and
the RTL, and the last column names the testbench run (``+test=NAME``) or
flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a redirect or override the first level-0 select has no outcome,
       since no candidate named the target block, and the redirect's taken
       bit belongs to the old branch. The first prediction also came at r+5.
     - high
     - The target's index is formed in r+1 from the checkpoint and the
       target. Each entry carries its own block's direction, used by the
       first select after a restart. First prediction at r+3.
     - ``redirects``, ``workload`` (``redirect_latency_max``)
   * - R2
     - An override cancels blocks that already hold checkpoints. They are
       never updated, so never freed, and after ``CKPT_DEPTH`` overrides
       prediction stops for good.
     - high
     - Every restore frees all younger slots. An override cancels the
       younger blocks in the fetch target queue.
     - ``overrides``
   * - R3
     - The bit leaving the 640-bit window sits in the slot that the next
       block overwrites. Wrong-path blocks destroy it, and T6's folds carry a
       wrong term after every restore.
     - high
     - Each checkpoint saves the bit its block overwrote, with a cancelled
       flag, and a block allocated into a cancelled slot takes its leaving
       bit from there.
     - ``redirects`` (longest wrong paths, predictions after each restore
       compared exactly with the model)
   * - R4
     - All slots full, the oldest block's update and its redirect arrive in
       one cycle. The update frees the slot, the allocator reuses it, and the
       redirect restores a wrong-path state.
     - high
     - Redirect first. No allocation from a registered redirect or override
       until the restart. A slot is freed only after its training read.
     - ``corner``
   * - R5
     - A redirect in the first cycles after reset is dropped, having no
       ready, or reads rows that the sweep has not yet written.
     - high
     - No table is read during the sweep. The last redirect received during
       it is kept and applied at its end.
     - ``reset_core``, four-state reset run (``make checks``)
   * - R6
     - ``rst_core_n`` falls between edges with ``upd_valid`` high. A
       synchronous-reset ready stays high to the next edge, so the back end
       retires an update that the reset drops. Likewise ``pred_valid`` and
       ``cfg_ack``.
     - medium
     - The three handshake outputs are gated by their domain's
       asynchronously asserted reset.
     - ``reset_core``, ``reset_cfg``
   * - R7
     - A target-buffer write takes block B's lookup. Level 0 had B right, the
       main predictor misses and overrides onto the wrong path.
     - medium
     - Two-entry write buffer draining in idle slots. A block whose lookup was
       taken is flagged and never overridden on presence or target.
     - ``btb_burst``
   * - R8
     - Call f pushes RA1. A wrong path inside f returns and calls g, writing
       RA2 over RA1. Restoring only the pointer predicts RA2 for f's return.
     - medium
     - The checkpoint holds the stack pointer and top entry, captured at
       t+2.
     - ``ras``
   * - R9
     - Macro clock pins (25 fF each) hung on a finished tree slow their leaf
       buffer by about 45 ps at SS, so port registers leave the 30 ps window
       and the macros lose their lead.
     - medium
     - Macro clock pins are sinks of the same tree run. Each has its own
       leaf beside the pin, fed through a buffer of its own from a higher
       tree net, so that it arrives 40 +- 20 ps before the registers' mean
       at SS and FF.
     - run record 06 (36 pins 40.8 to 55.3 ps early at SS, 25.6 to 39.3
       at FF), own targets script (``macro_clock_pins``), sign-off
       ``clocks``
   * - R10
     - A 4-bit slot index has constant or unread bits at depth 8 or less and
       codes with no slot at depth 12.
     - low
     - The id is a 4-bit allocation count stored in each slot, and an id
       that matches no live slot is handled as in S1.
     - ``unmatched``, mutants on the id bits
   * - R11
     - M6 and M8 are both horizontal, so no M6 strap meets an M8 strap.
     - low
     - Sparse M7 straps between them.
     - run record 04: 4.4% in the first run, 1.19% with M7 to M9 straps at
       10.8 um, drop map ``runs/ir_drop_vdd.png``
   * - S1
     - An interrupt after block 1, whose slot is already freed, sends a
       redirect with id 1. The plan ignored unmatched ids, so the unit stays
       on the old path and nothing retries. The first redirect after reset
       has no live slot either.
     - high
     - Every redirect is applied. With no match, the oldest live checkpoint
       is restored without an insertion and every slot is freed, or with
       none live the current state is kept.
     - ``unmatched``
   * - S2
     - A long-lived block keeps id 0 while later blocks are overridden
       repeatedly. The count never rewinds, wraps to 0, and two live slots
       share id 0.
     - high
     - Every restore rewinds the id counter and slot pointer, so live ids
       are consecutive. Cancelled blocks are never updated.
     - ``unmatched`` (id reuse)
   * - S3
     - Old-path blocks transferred in r and r+1, or held under backpressure,
       look to the fetch target queue like the start of the new path.
     - medium
     - A 4-bit epoch in every message counts redirects. The queue discards
       messages of an old epoch.
     - ``backpressure`` (epoch case)

The readers found these sound: macro area and the core at 52%, both macro
rows within the width, the level-0 loop budget, the bus widths, the override
at t+4, the pin counts per edge, and the macro pins per channel against the
tracks. The loop wire was measured at about 50 um, not the 35 um first
written.

Review of release 1.1
---------------------

Release 1.1 was read again ahead of the next derivative: the RTL, the
interface document, the specification, the model and the testbench. The
testbench was then run over many seeds (``make regress``), where sign-off
runs each test at one seed. No case needed an RTL change. The layouts of
the three levels are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A counter preset with a redirect offered in ``w+5``. The RTL counts
       the registered redirect at the edge that ends ``r+1``, as the
       interface document says, and reads preset + 1. The model counted at
       the edge that ends ``r``, where the preset wiped the count out.
       ``registers`` failed at seeds 16, 19, 26 and 39.
     - medium
     - The model counts the registered redirect, in the reset sweep too.
       ``registers`` presets each counter with one redirect, block or
       override in ``w+4``, ``w+5`` and ``w+6`` at every seed, and compares
       the model with the values that the document gives.
     - ``registers`` (sign-off run at seed 16), ``make regress``
   * - V2
     - ``overrides`` required 2,000 delivered blocks, but held updates back
       for most of each round and ended its window once its other goals
       were met, so at seeds 6, 10, 26, 33, 34 and 50 the unit, stalled on
       full checkpoints as specified, delivered fewer.
     - low
     - The bound is derived from the cycle rules, 12 blocks for every 45
       cycles with updates flowing after the first 48 of each such stretch,
       and the blocks are counted in those stretches.
     - ``overrides`` (sign-off run at seed 10), ``make regress``
   * - V3
     - ``ras`` repaired a return-stack pointer only when a random
       conditional was taken at that depth, and at seeds 16, 19, 31, 35, 43
       and 47 some pointer was never repaired.
     - low
     - A directed walk, ahead of the random traffic, repairs the entry at
       each of the 32 pointers. The goal is unchanged.
     - ``ras`` (sign-off run at seed 16), ``make regress``
   * - V4
     - ``STATUS[0]`` is documented as a write or sweep in progress, but a
       read waits for both to end, so the bit always reads 0 at the port.
       RTL and model agreed, and the bench accepted either value.
     - low
     - The interface document states that the bit reads 0 and that the
       write's acknowledge in ``s`` marks the end of a write and its
       sweep. The bench fails any ``STATUS`` read with bit 0 high.
     - ``reset_core``, ``registers``, ``overrides``
   * - V5
     - A ``clk_cfg`` edge and a ``clk_core`` edge met in one time step every
       10,000 core cycles, and the order of the bench processes that they
       woke was the simulator's choice, so ``registers`` took another path
       at the same seed in each simulator. Two tests also read the model's
       cycle right after a clock edge.
     - low
     - ``clk_cfg`` runs half a picosecond off the picosecond grid, and
       those tests count rounds in model cycles.
     - ``make regress`` (the two simulators' runs compared)
   * - V6
     - Over seeds 51 to 200 (11 to 40 for the long tests), ``workload``
       measured fewer than 50 redirects at seeds 33 and 37 on programs that
       it learned almost fully, ``corner`` saw 19 of its 20 redirects that
       meet their update with all checkpoints live at seed 182, and
       ``unmatched`` read an id span of 14 against 16 at seed 194, because
       its blocks were still held when it read the span.
     - low
     - Each test tops its goal up after its main part, and only when it is
       short: interrupts after the workload window (whose figures are taken
       before), interrupts in ``corner``, and in ``unmatched`` a wait for
       the held blocks to be freed. ``+top_up=0`` leaves them out.
     - ``workload``, ``corner`` (sign-off run at seed 182), ``unmatched``
       (at seed 194), ``make regress``

Review of the dense outline
---------------------------

The floorplan plan of ``conwy_bpu_dense`` (specification, section Dense
outline) was read, with the requirements alone, by a reader who had no part
in it, and worked through with concrete cases: area and pin counts against
the rows and channels, the level-0 loop at 1066.7 ps, the port budgets at
the new pin positions and the drop at the higher power density. The reader
recomputed the rows, the macro table, the nets and tracks of each channel,
the free area and the pin spacing from the kit's LEF files and found them
sound. The faults below were found, and the specification was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The requirements place the outline at 52% starting utilization. The
       dense core holds 65.8% (10,776 of 16,382 um2); at 52% it would need
       20,723 um2.
     - high
     - None in the layout, because the level's limits set its die at
       17,450 to 17,550 um2. The departure from the requirements stands in
       the sign-off pending list, and the specification says so.
     - ``signoff/pending``, sign-off ``goals`` (die area)
   * - D2
     - The level-0 budget of 742 ps left out the 5% derate on the macro's
       clock to output and the spread of the four macro clock leaves, which
       the clock plan allows to be 40 ps apart. With both the select, index
       and wire have 657 ps (618 ps at 1025.6 ps).
     - medium
     - The specification gives 657 ps. The placed loop path had 204 ps of
       slack against the whole period.
     - placement loop report, sign-off ``slack`` (run 13)
   * - D3
     - The drop estimate scaled by die area, but the outline loses only
       standard-cell area, so the cells' current density rises about 1.5
       times, not 1.27, and the bound becomes 2.0%, not 1.7%.
     - medium
     - The specification scales by cell area and gives 2% at most, against
       3%, with the grid unchanged.
     - sign-off ``ir`` (run 13)
   * - D4
     - In a hierarchy the drop limit is shared between levels, yet the plan
       compares the block's drop with the whole 3%.
     - medium
     - None. The limits give this block 3% on each rail as its own share,
       as for the other levels.
     - sign-off ``ir``
   * - D5
     - The single-port macro's pins are 0.288 um apart (one M4 track in
       six), not 0.144 um, and its read data fill the lowest 18.2 um.
     - low
     - Text corrected. The channel widths come from the net count and do not
       change.
     - none needed
   * - D6
     - The die is 147.42 x 118.80 um, 1.241:1, not 1.25:1.
     - low
     - The specification states that the 1.25:1 is the core's, as in the
       first stepping (die 1.242:1).
     - floorplan check (core aspect)

Defects after release 1.2
-------------------------

Three functional defects were found in the RTL of release 1.2. They were
mended in one RTL change and laid out once at every level (run 14). Each
has a testbench run that failed on the old RTL and passes on the new.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The host writes ``CTRL`` = 1, the core side applies it and raises its
       acknowledge in ``s``, and ``rst_core_n`` falls before ``cfg_ack``
       rises. Where a ``clk_cfg`` edge had sampled the acknowledge before
       the reset cleared it, ``cfg_ack`` rose 19 to 26 ns after the reset
       began, the host ended the transfer, and ``CTRL`` read 7 after the
       sweep. A read could likewise be acknowledged in reset.
     - high
     - A copy of the core reset, asserted with the pin and released on
       ``clk_cfg``, clears the acknowledge's ``clk_cfg`` side and gates
       ``cfg_ack``. The request stays up and is performed after the sweep.
     - ``cfg_ack_reset`` (sign-off run with ``reset_core``), and every core
       reset of the bench checks that ``cfg_ack`` falls with the pin
   * - F2
     - With ``pred_ready`` low, sixteen redirects after the one that set the
       epoch brought the receiver's 4-bit count back to the epoch of six
       queued messages of a cancelled path, which it accepted as current
       (four at ``CKPT_DEPTH`` 6).
     - high
     - A redirect drops every queued message but the one on offer and not
       taken in ``r+1``, which the unit cannot withdraw, and the receiver
       discards that one whatever its epoch. This changes the east edge's
       rule (E1 to E5 below).
     - ``epoch_wrap`` (sign-off run with ``backpressure``), and ``make
       bench-depth6`` at ``CKPT_DEPTH`` 6 (CI)
   * - F3
     - An unmatched redirect whose restart came in ``t+1`` or ``t+2`` of the
       oldest live block restored the return stack from that block's slot,
       which still held an earlier block's pointer and top. The returns
       that followed were overridden onto wrong targets.
     - medium
     - Each slot has a flag, cleared at allocation and set by the ``t+2``
       write. A restore of a slot without it leaves the stack as it is. The
       other field written in ``t+2``, the training state, is read only by
       an update that matches a live slot, and the back end's rule keeps
       every update at least eight cycles after the block's prediction.
     - ``ras_unwritten`` (sign-off run with ``ras`` at seed 16), restarts in
       ``t+1`` and ``t+2``

The new rule of the east edge was read, as the plan was, with the
requirements alone, by a reader who had no part in it, and worked through
with concrete cases. The sixteen-redirect case, a message taken in ``r+1``,
redirects in consecutive cycles, an override produced in ``r`` or due in
``r+1``, redirects during a sweep or a register write, and the step limit
held. The faults below were found in the words, and the interface note
was fixed. No RTL change followed from them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - No document said what the receiver's epoch is after a core reset, or
       which redirects it counts. A receiver that kept its count through a
       reset of the unit would discard every later message.
     - high
     - The receiver's epoch is 0 after a core reset and counts every
       redirect sent from cycle 0, the reset sweep included. The core reset
       also clears its mark of the message on offer.
     - ``reset_core`` (the bench's back end clears its epoch in a core
       reset)
   * - E2
     - A message taken in the cycle in which the redirect is sent could be
       accepted by a receiver whose count advances a cycle late.
     - medium
     - The count includes a redirect from the cycle in which it is sent, so
       that message is discarded.
     - none needed (words)
   * - E3
     - An override of an older block, held in the queue by ``pred_ready``,
       cancels a younger block inside the unit, and a new block reuses its
       id. Eight cycles after the younger block's own last message, a
       redirect for it was allowed and matched the new block.
     - medium
     - The back end must also know that no message of the block and no
       override of an older block is still to come. The interface note
       says how it knows: the block's override or three more messages
       taken, or ``pred_valid`` low three cycles after the prediction.
     - none; the bench's back end was not checked against these words
   * - E4
     - A kept override on offer after a redirect made the legality of that
       redirect depend on ``pred_ready`` in a later cycle.
     - low
     - The eight cycles count from the last message that the receiver kept.
     - none needed (words)
   * - E5
     - The drop sentence could be read as conditional, the epoch could be
       taken for ``REDIRECTS[3:0]`` (which can be written), the integration
       notes restated the rule with differences, and the counters' handling
       of dropped messages was not stated.
     - low
     - Reworded. The integration notes point to the interface note, and
       ``BLOCKS`` and ``OVERRIDES`` do not count dropped messages.
     - none needed (words)
