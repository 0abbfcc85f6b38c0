Conwy-BPU interface
===================

This note gives everything that is seen at the ports of ``conwy_bpu``: the
pins, the fields of every bus, the register map, the cycle at which each
event becomes visible, and the outcome wherever two requests meet on one
address or resource. A testbench that predicts the east edge from the other
ports needs nothing else, apart from the table organization, hashes and
training rules in the specification (sections "Tables", "Histories" and
"Training").

Conventions
-----------

- A program counter is ``pc[47:2]``, carried as a 46-bit value ``p``. A fetch
  window is the aligned 32 bytes ``p[45:3]``, and a slot is ``p[2:0]``, the
  place of an instruction in its window.
- A block starts at its block pc and runs to the end of its window or to its
  exit branch. Its sequential successor is ``seq(p) = {p[45:3] + 1, 3'b000}``.
- Cycle ``x`` is the clock period that ends with a rising edge of
  ``clk_core``. A value "registered in x" is sampled at the edge that ends
  ``x`` and is visible during ``x+1``.
- Branch types: 0 conditional, 1 direct or indirect jump, 2 call, 3 return.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 937.5 MHz (975 MHz in the second stepping)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``upd_valid``
     - in
     - 1
     - clk_core
     - west
     - an update is offered
   * - ``upd_data``
     - in
     - 112
     - clk_core
     - west
     - update fields, below
   * - ``upd_ready``
     - out
     - 1
     - clk_core
     - west
     - the update is taken
   * - ``rdr_valid``
     - in
     - 1
     - clk_core
     - west
     - a redirect, one cycle, no ready
   * - ``rdr_data``
     - in
     - 56
     - clk_core
     - west
     - redirect fields, below
   * - ``pred_valid``
     - out
     - 1
     - clk_core
     - east
     - a message is offered
   * - ``pred_data``
     - out
     - 128
     - clk_core
     - east
     - prediction or override, below
   * - ``pred_ready``
     - in
     - 1
     - clk_core
     - east
     - the fetch target queue takes it
   * - ``clk_cfg``
     - in
     - 1
     -
     - north
     - register port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - north
     - four-phase request
   * - ``cfg_write``
     - in
     - 1
     - clk_cfg
     - north
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 4
     - clk_cfg
     - north
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - north
     - four-phase acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - north
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - test mode: resets held off, clock gates open
   * - ``scan_in``
     - in
     - 17
     -
     - south
     - chain inputs, 0 to 15 on ``clk_core``, 16 on ``clk_cfg``
   * - ``scan_out``
     - out
     - 17
     -
     - south
     - chain outputs

``scan_en`` and ``scan_mode`` must be 0 in mission mode. In the RTL the scan
outputs are 0 and ``scan_en`` and ``scan_in`` are unread. The chains are
stitched after placement.

Update bus
----------

One update is sent for every delivered block, in prediction order. A block
that an override or a redirect cancelled is never updated. An overridden
block is updated with the outcome of its execution as for any other block.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 45:0
     - ``block_pc``
     - the block's pc, as predicted
   * - 91:46
     - ``next_pc``
     - the resolved pc of the next block
   * - 94:92
     - ``exit_slot``
     - slot at which the block left, 7 if it ran to the end of its window
   * - 95
     - ``taken``
     - the block left by a taken branch
   * - 97:96
     - ``type``
     - type of the exit branch, 0 when there is none
   * - 98
     - ``mispredicted``
     - the delivered prediction of this block was wrong
   * - 102:99
     - ``ckpt_id``
     - checkpoint id from the block's prediction message
   * - 110:103
     - ``nt_slots``
     - slots of conditional branches in the block that were not taken
   * - 111
     - ``exit_valid``
     - the exit slot holds a branch

Redirect bus
------------

A redirect names the block whose branch went wrong, by its checkpoint id, and
gives the branch's outcome and the pc at which fetch restarts. Traps and
interrupts use the same bus with the id of the oldest block that did not
complete.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 45:0
     - ``target``
     - pc of the first block on the correct path
   * - 49:46
     - ``ckpt_id``
     - checkpoint id of the block that holds the branch
   * - 50
     - ``taken``
     - the branch was taken
   * - 52:51
     - ``type``
     - the branch's type
   * - 55:53
     - ``slot``
     - the branch's slot

Prediction bus
--------------

Two kinds of message share the east channel. A prediction is sent by level 0
for each new block. An override (bit 102 set) replaces the prediction of the
block that its checkpoint id names and cancels every younger block in the
queue.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - prediction
     - override
   * - 45:0
     - ``block_pc``
     - the block's pc
     - the block's pc
   * - 91:46
     - ``next_pc``
     - pc of the next block
     - corrected next pc
   * - 94:92
     - ``exit_slot``
     - from the level-0 candidate
     - from the target buffer
   * - 95
     - ``taken``
     - from the level-0 candidate
     - main predictor's direction
   * - 97:96
     - ``type``
     - from the level-0 candidate
     - from the target buffer
   * - 101:98
     - ``ckpt_id``
     - the block's checkpoint id
     - the block's checkpoint id
   * - 102
     - ``override``
     - 0
     - 1
   * - 105:103
     - ``provider``
     - 7 (level 0)
     - 0 bimodal, 1 to 6 tagged table
   * - 109:106
     - ``epoch``
     - count of redirects received since the core reset, modulo 16
     - the same
   * - 117:110
     - ``cond_slots``
     - conditional slots, from the candidate
     - conditional slots, from the target buffer
   * - 120:118
     - ``confidence``
     - 0
     - provider's counter (bimodal: ``{0, counter}``)
   * - 123:121
     - ``alt_provider``
     - 0
     - alternate table, 0 for the bimodal
   * - 125:124
     - ``useful``
     - 0
     - provider's useful bits, 0 for the bimodal
   * - 126
     - ``alt_used``
     - 0
     - the alternate gave the direction
   * - 127
     - ``lookup_lost``
     - 0
     - a target-buffer write took this block's lookup

A message whose taken bit is 0 has exit slot 7 and type 0 unless a level-0
candidate says otherwise.

A redirect makes every message produced before it stale. At the edge that
ends ``r+1`` the unit keeps only the message on offer in ``r+1``, when it is
not transferred in ``r+1``, and drops every other message in its east queue.
It cannot drop the one on offer, because valid and ready do not let it
withdraw a message once offered. Dropped messages are never transferred, so
``BLOCKS`` and ``OVERRIDES`` do not count them. The fetch target queue
follows two rules:

- It keeps its own epoch, 0 after a core reset, and adds 1 for every
  redirect that it sends from cycle 0 of the core, the reset sweep
  included, in the cycle in which it sends it. It discards any message
  whose epoch differs from its own, so a message taken in the cycle of a
  redirect is discarded too.
- When ``pred_valid`` is high and ``pred_ready`` low in the cycle after it
  sends a redirect, the message on offer is the next one that it takes,
  and it discards that message whatever its epoch. A core reset empties
  the queue and clears this mark.

So every message from before a redirect is dropped by the unit or discarded
by the receiver, however many redirects come while ``pred_ready`` is low,
and a message that reaches the epoch rule is at most one redirect old. The
epoch is a counter of its own, apart from ``REDIRECTS``, which can be
written.

Register port
-------------

A transfer is a four-phase handshake on ``clk_cfg``. The host raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and
holds them until ``cfg_ack`` is high. ``cfg_rdata`` is valid while
``cfg_ack`` is high. The host then lowers ``cfg_req``, and may start the next
transfer once ``cfg_ack`` is low again.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - bits
   * - 0
     - ``CTRL``
     - read, write
     - 7
     - [0] ``OVERRIDE_EN``: the main predictor may override. [1] ``TRAIN_EN``: updates write the tables. [2] ``RAS_EN``: a return takes its target from the return stack. Other bits read 0.
   * - 1
     - ``INVAL``
     - write
     - 0
     - A write starts a sweep of the tables whose bits are set: [0] level 0, [1] bimodal, [2] to [7] T1 to T6, [8] target buffer. Bits above 8 are ignored. Reads return 0.
   * - 2
     - ``STATUS``
     - read
     - 0
     - [0] a register write or a sweep is in progress, which always reads 0 at the port (below). [4:1] live checkpoints. [8:5] epoch. [9] level 0 holds a current block. Other bits read 0.
   * - 3
     - ``BLOCKS``
     - read, write
     - 0
     - predictions transferred on the east edge, 32 bits, wrapping
   * - 4
     - ``OVERRIDES``
     - read, write
     - 0
     - overrides transferred on the east edge, 32 bits, wrapping
   * - 5
     - ``REDIRECTS``
     - read, write
     - 0
     - redirects received, 32 bits, wrapping

Addresses 6 to 15 read 0, and writes to them change nothing but still go
through the sequence below.

Reads take effect without disturbing traffic. Every write is applied with the
unit quiet, in this order, where ``w`` is the ``clk_core`` cycle in which the
core side first sees the synchronized request:

1. From cycle ``w+1``, ``upd_ready`` is low and level 0 makes no step.
2. The write is applied at the edge that ends ``w+5``, after the last
   override and training write of the blocks in flight.
3. For ``INVAL``, the sweep writes zeros to every row of the selected tables
   in cycles ``w+6`` to ``w+261``, and no table is read in those cycles.
4. The unit resumes in cycle ``s`` (``w+6``, or ``w+262`` after a sweep;
   an ``INVAL`` write with none of bits [8:0] set has no sweep):
   ``upd_ready`` is high again from ``s``, level 0 may step from ``s+1``,
   and the acknowledge is raised on the core side in ``s``.

A request that arrives while a sweep or another write is in progress waits
for its end, and ``w`` is then the first cycle in which the core side sees it
and is free. After a write, the core side is free from ``s``, also when a
register port reset withdrew the write. A read captures its data in ``w``
and raises the acknowledge on the core side in ``w+1``. A redirect during an
``INVAL`` sweep is applied in ``r+1`` as usual, and level 0 reads its macros
again in ``s``. Counters count while a write is in progress. A write to a
counter presets it, and an event counted at the edge that applies the preset
is lost: a transfer in ``w+5``, or a redirect offered in ``w+4``, whose count
falls at the edge that ends ``r+1``.

Because a read waits for every write and sweep to end (the reset sweep too),
and the port carries one transfer at a time, ``STATUS[0]`` always reads 0
at the port. A host learns that a write and its sweep are over from the
write's acknowledge, which is raised in ``s``.

Cycle rules
-----------

These rules fix when each event is seen. They hold without contention. The
testbench's model follows them cycle by cycle.

Level 0 steps
~~~~~~~~~~~~~

Level 0 holds a current block. In a cycle in which it steps, it allocates the
current block's checkpoint, selects the successor, and produces the current
block's prediction, which is registered into the east queue in the same
cycle and is offered on ``pred_valid`` in the next cycle if the queue was
empty. Level 0 steps in cycle ``t`` only when all of these hold:

- the unit is out of reset, not sweeping, and not quiet for a register write;
- it holds a current block (after reset it holds none until the first
  redirect);
- ``t`` is not a restart cycle (below);
- fewer than ``CKPT_DEPTH`` checkpoints are live at the start of ``t``;
- the east queue holds at most 5 messages at the start of ``t``.

The main predictor looks the block up in the cycle in which level 0 steps
(cycle ``t``, address formed in ``t``, data in ``t+1``). Its override, if
any, is produced in ``t+3`` and offered on the east edge in ``t+4`` when the
queue is empty. An override replaces the message produced in that cycle, so
the level-0 prediction selected in ``t+3`` is never sent.

Redirects and overrides
~~~~~~~~~~~~~~~~~~~~~~~

A redirect offered in cycle ``r`` is registered, so ``r+1`` is its restart
cycle: the checkpoint is read, every younger checkpoint is freed, histories
and return stack are restored, and the level-0 index of the target block is
formed. Level 0 reads its macros in ``r+1`` and steps in ``r+2`` on the
target block, whose prediction is offered in ``r+3``. For an override
produced in ``t+3``, the restart cycle is ``t+4`` and the first new
prediction is offered in ``t+6``.

Every redirect is applied. Its id is matched against the live checkpoints:

- Matched: the named block's checkpoint is restored, its branch outcome from
  the redirect is inserted into the histories and the return stack, and the
  block stays live. Younger checkpoints are freed.
- Not matched, with live checkpoints: the oldest live checkpoint is restored
  without inserting anything, and it is freed with every younger one.
- Not matched, none live: histories and return stack stay as they are.

In the first two cases the checkpoint counter is rewound, so that the next
block gets the id after the restored one (matched) or the id of the oldest
freed slot (not matched), and two live checkpoints never share an id. With
no live checkpoint, the counter and the slot pointer keep their values. A
redirect registered in the same cycle as a restart of an override wins, and
the override's restart is dropped. Every block in the main predictor's
pipeline at a restart cycle is cancelled and produces no override.

The epoch counts redirects. It advances at the edge that registers the
redirect, and every message produced from cycle ``r+1`` on carries the new
value, as does ``STATUS``. No message is produced in ``r+1``, and at the edge
that ends it the east queue drops every message but one on offer and not
transferred (section "Prediction bus"). ``REDIRECTS`` counts at the edge
that ends ``r+1``.

Updates
~~~~~~~

An update offered in cycle ``u`` with ``upd_ready`` high is taken. In
``u+1`` its id is matched, the training state of the checkpoint is read, and
the checkpoint is freed at the edge that ends ``u+1``. Its table writes take
place at the edge that ends ``u+3``, apart from target-buffer writes, which
enter a two-entry buffer at the edge that ends ``u+2``. An update whose id
matches no live checkpoint frees nothing and trains nothing.

``upd_ready`` is high in every cycle in which the unit is out of reset, not
sweeping and not quiet for a register write.

Reset
~~~~~

``rst_core_n`` and ``rst_cfg_n`` may be asserted at any time, also between
clock edges, and must stay low for at least 4 cycles of their own clock, with
both clocks running. Reset ends at the second rising edge of the domain's
clock after the reset pin rises. The first cycle after that edge is cycle 0
of the domain.

In ``clk_core``, cycles 0 to 255 are the reset sweep. ``upd_ready`` is high
from cycle 256. A redirect offered in cycles 0 to 255 is kept (the last one
wins) and restarts level 0 in cycle 256, so its prediction is offered in
cycle 258 and its latency is counted from cycle 255. ``rdr_valid`` is
ignored while ``clk_core`` is in reset.

The handshake outputs ``upd_ready``, ``pred_valid`` and ``cfg_ack`` fall
as soon as their domain's reset pin falls, so no transfer completes at the
edge after a reset is asserted. ``cfg_ack`` also falls with ``rst_core_n``
and stays low until the second rising edge of ``clk_cfg`` after it rises, so
an acknowledge that the core side raised before a core reset never reaches
the port. A core reset empties the east queue.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a redirect and an update in one cycle
     - The redirect is handled first. The update then reads its checkpoint if
       it is still live, trains and frees it. Both happen in ``r+1``.
   * - a redirect and an override restart in one cycle
     - The redirect wins.
   * - an update's write and a lookup on one row of a two-clock macro
     - A read at the same edge as the write returns the old row.
   * - a target-buffer write and a lookup
     - The write waits in the buffer and is written in the next cycle with no
       lookup. When the buffer holds two writes at the start of a cycle with
       a lookup, the older write takes that cycle and the block is flagged
       ``lookup_lost``. The main predictor then keeps level 0's target and
       overrides only a taken conditional that its direction calls not taken.
   * - two updates' writes to one table
     - There is one write per table per update, in update order.
   * - an invalidate or other register write and traffic
     - The unit goes quiet (see the register port), so the sweep never meets
       a lookup or a training write.
   * - a register request and a core reset
     - The request waits for the reset sweep and is performed after it. A
       write that was being applied when the reset came is applied again,
       also when the core side had already acknowledged it.
   * - a register request and a register port reset
     - A request withdrawn by the reset is finished on the core side but not
       acknowledged. A new request after the reset is performed in full.
   * - an override and east-edge backpressure
     - The queue holds eight messages. Level 0 stops stepping while it holds
       more than five, and overrides of blocks in flight still enter it in
       order.
   * - a redirect or update for a block that was just predicted
     - The back end must not send either earlier than the eighth cycle after
       the block's last message that it kept was transferred on the east
       edge, nor before it knows that no message of the block, and no
       override of an older block, is still to come. The order is then
       free. A block's override, if any, is at most the third message after
       its prediction, because one message enters the queue in each cycle
       and the override is produced in ``t+3``, and an older block's
       override comes before it. So the receiver knows once it has taken
       the block's override or three more messages, or sees ``pred_valid``
       low in a cycle three or more cycles after the prediction's transfer.
