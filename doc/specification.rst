Conwy-BPU specification
=======================

Conwy-BPU is the branch prediction unit of one performance core. Each cycle
it predicts one fetch block of up to 32 bytes and sends it east to the fetch
target queue. A level-0 ahead predictor makes the prediction in one cycle. A
TAGE-style main predictor with a two-way target buffer and a return stack
checks it three cycles later and overrides it when they disagree. The back
end redirects the unit from the west on a misprediction and returns one
update for every delivered block, from which the tables are trained. A small
register port on the north edge holds the enables, the table invalidates and
a few counters.

The unit is one hardened block, ``conwy_bpu``, in ASAP7. It closes at
937.5 MHz (1066.7 ps), and a timing ECO takes the same layout to 975 MHz
(1025.6 ps) for the second stepping. A speed grade at 1066.7 MHz (937.5 ps)
is a separate implementation of the same RTL in the same outline (see
"Speed grade at 1066.7 MHz"). Each is implemented flat. With one level there
is no flat timing across a hierarchy to check.

The ports, bus fields, register map and cycle rules are in the interface
note (Conwy-BPU interface), which is part of this specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - level 0
     - ``bpu_l0``
     - ahead predictor over four macros, the one-cycle loop
   * - tagged table
     - ``bpu_tage_table`` (six)
     - one table's two macros, index and tag hash, tag compare, its two folded histories and their checkpoint copies
   * - bimodal
     - ``bpu_bimodal``
     - base predictor over one macro
   * - target buffer
     - ``bpu_btb``
     - 512 entries in two ways, two single-port macros, write buffer
   * - main
     - ``bpu_main``
     - provider and alternate, target and return target, compare with level 0, override
   * - history
     - ``bpu_history``
     - 640-bit circular global history, pointer, the bits leaving each window
   * - checkpoints
     - ``bpu_ckpt``
     - ``CKPT_DEPTH`` slots: allocate, free, restore, id match
   * - return stack
     - ``bpu_ras``
     - 32 entries, pointer and top checkpointed
   * - update
     - ``bpu_update``
     - training decisions, table writes, sweeps, register-write sequencing
   * - register port
     - ``bpu_cfg_port``, ``bpu_cfg_regs``
     - ``clk_cfg`` side, ``clk_core`` registers and counters
   * - edges
     - ``bpu_west_in``, ``bpu_east_out``
     - port registers, east queue
   * - wrappers
     - ``bpu_sram_2clk``, ``bpu_sram_1p``, ``bpu_clock_gate``, ``bpu_sync``, ``bpu_reset_sync``
     - macros, ICG cells, synchronizers

``CKPT_DEPTH`` is set in ``bpu_pkg`` and may be 6 to 12. It is chosen from
the cell count at first synthesis (see "Size").

Pipeline
--------

Block C is the current block of level 0 in cycle ``t``, the cycle in which
level 0 steps on it.

.. list-table::
   :header-rows: 1

   * - cycle
     - level 0
     - main predictor for C
   * - t
     - C's entry arrives from the macros, select, next index to the macros, C's checkpoint allocated, C's history bit inserted
     - indices and tags from C's pc and the folded histories, to the macros
   * - t+1
     - C's prediction on the east edge
     - tagged, bimodal and target-buffer reads, column select, tag compare
   * - t+2
     -
     - provider and alternate, target-buffer hit, return target, return-stack action, training state into C's checkpoint
   * - t+3
     -
     - compare with level 0, override into the east queue
   * - t+4
     -
     - override on the east edge, restart cycle of level 0

A redirect offered in ``r`` is registered in ``r+1``, the restart cycle, and
its first prediction is offered in ``r+3``. An override reaches the east edge
three cycles after the prediction it corrects, and its first new prediction
two cycles later. Both are within the five-cycle limits with two cycles to
spare.

Level 0
-------

Level 0 holds 256 entries in two banks of 128 rows. Each row is a candidate
pair of 128 bits in two macros: candidate 0 (the current block falls
through, or leaves by a not-taken branch) and candidate 1 (the current block
leaves by a taken branch). Bank and row come from the index, and all four
macros are read in every cycle but sweep cycles.

.. list-table:: Level-0 candidate, 64 bits
   :header-rows: 1

   * - bits
     - field
   * - 45:0
     - pc of the next block
   * - 48:46
     - exit slot of the current block
   * - 50:49
     - exit type of the current block
   * - 51
     - predicted direction of the next block
   * - 59:52
     - conditional slots of the current block
   * - 60
     - valid
   * - 61
     - direction of the current block, used by the first select after a restart
   * - 63:62
     - unused, written 0

Most blocks start at slot 0, so an 8-bit index is taken from the window
bits with the slot folded in, ``w(p) = p[10:3] ^ {5'b0, p[2:0]}``. The loop
keeps the current block's pc ``p_C``, its direction ``d_C``, a
restart flag, and the folded path ``lp_C`` (8 bits). In a step:

1. The entry read this cycle describes C. The direction used is ``d_C``, or
   the entry's bit 61 of candidate 0 if the restart flag is set.
2. The candidate of that direction is selected. If it is valid it gives the
   next pc ``p_N``, C's exit slot, type and conditional slots, and ``d_N``.
   If not, ``p_N = seq(p_C)``, the slot is 7, type 0, slots 0, the taken bit
   of the message is 0 and ``d_N = 0``.
3. ``lp_N = (lp_C << 2) ^ w(p_N)``, kept to 8 bits, so the path covers
   the last four blocks. The next index is
   ``lp_N ^ p_C[18:11]``. Bit 7 is the bank and bits 6:0 the row.

The message of C carries the selected candidate's fields, with taken equal
to the direction used when the candidate is valid.

A restart to target ``p_T`` after block B (the restored block, see
"Checkpoints") forms ``lp_T = (lp_B << 2) ^ w(p_T)`` and the index
``lp_T ^ p_B[18:11]``, sets the restart flag and makes T current. After reset
``p``, ``lp`` and the history are 0, and level 0 has no current block until
the first redirect.

Histories
---------

Every block C that level 0 steps on inserts one bit into the global history,
``h = taken ^ slot[0]`` with the taken bit and exit slot of its message. The
history is a 640-bit circular buffer ``buf`` with a pointer ``ptr``. An
insertion decrements ``ptr`` modulo 640 and writes ``buf[ptr]``, so the bit
``k`` blocks old sits at ``buf[ptr + k]``.

There are thirteen folded histories: an index fold (10 bits) and a tag fold
(11 bits) for each tagged table, and the level-0 path ``lp``. Table ``i`` has
history length ``L_i`` of 8, 19, 46, 111, 266 and 640. A fold ``f`` of width
``W`` is updated on each insertion as::

    f' = rotl1(f) ^ h ^ (o_i << (L_i mod W))

where ``o_i`` is the bit that leaves the table's window, ``buf[ptr' + L_i]``
read before the write, and ``ptr'`` is the new pointer. For T6 (640 bits)
that is the bit being overwritten. A wrong-path block destroys it, so each
checkpoint keeps it (see below).

Checkpoints
-----------

A checkpoint is allocated for every block that level 0 steps on, in slot
order, and holds the state from before the block's insertion.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - written in
   * - live, cancelled
     - 2
     - t, restore, update
   * - id (allocation count modulo 16)
     - 4
     - t
   * - block pc
     - 46
     - t
   * - level-0 path ``lp`` and the level-0 index of the block's entry
     - 16
     - t
   * - history pointer
     - 10
     - t
   * - leaving bits ``o_1`` to ``o_5`` and the saved bit (``o_6``)
     - 6
     - t
   * - the tagged tables' index and tag folds (kept in ``bpu_tage_table``)
     - 6 x 21
     - t
   * - return-stack pointer and top entry
     - 51
     - t+2
   * - return-stack fields written (cleared at allocation)
     - 1
     - t+2
   * - training state: provider, its counter and useful bits, the useful bits of all six tables, alternate direction, TAGE direction, bimodal counter, target-buffer hit and way, lookup lost
     - 27
     - t+2

On allocation into slot ``k``: if ``k`` is cancelled, its saved bit is kept,
otherwise it becomes ``buf[ptr']`` before the write. The block's ``o_6`` is
the saved bit, and the cancelled flag is cleared. After a restore, new blocks
reuse the cancelled slots in the order in which the wrong-path blocks took
them, and each overwrites the same history position, so the saved bit is the
true old bit of that position.

Ids come from a 4-bit counter. Incoming ids are compared with the id of every
live slot, and only a live slot can match. The counter and the slot pointer
are rewound on every restore, so live ids are consecutive and unique.

Restore of a matched block B with outcome ``(taken, slot, type)`` (from a
redirect, or the main predictor for an override):

- ``ptr = ptr_B - 1``, ``buf[ptr] = h``, and every fold is
  ``rotl1(f_B) ^ h ^ (o_B,i << (L_i mod W))``, with ``h = taken ^ slot[0]``.
- The return stack is restored from B and then acts on the outcome.
- Slots younger than B are freed and marked cancelled, the slot pointer is
  B's slot plus 1, the id counter B's id plus 1.
- Level 0 restarts after B.

Restore with no match and live slots: the oldest live slot K is restored
without an insertion (``ptr = ptr_K``, folds ``f_K``, return stack from K,
or left as it is if K has not reached ``t+2``), K
and all younger slots are freed and cancelled, the slot pointer is K's and
the id counter K's id. Level 0 restarts after K. With no live slot, nothing is
restored and level 0 restarts after its current block.

An update frees its matched slot at the edge that ends ``u+1``, after the
training state has been read.

Tables
------

.. list-table::
   :header-rows: 1

   * - table
     - macros
     - entry
     - index from block pc ``p``
   * - level 0
     - ``u_l0`` 4, ``fakeregfile_128x64``
     - candidate pair, above
     - the loop's index
   * - bimodal
     - ``u_bim`` 1, ``fakeregfile_128x64``
     - 2-bit counter, 32 a row, counter ``c`` at bits ``2c+1:2c``
     - ``p[11:0]``: row ``[11:5]``, counter ``[4:0]``
   * - T1 to T6
     - ``u_t1`` to ``u_t6``, 2 each, ``fakeregfile_128x64``
     - 16 bits: tag [15:5], counter [4:2], useful [1:0]. Eight a row, entry ``e`` at bits ``16e+15:16e`` of the 128-bit row (macro 0 holds 0 to 3)
     - ``idx = p[9:0] ^ p[19:10] ^ fi``: row ``[9:3]``, entry ``[2:0]``. ``tag = p[10:0] ^ p[21:11] ^ ft``
   * - target buffer
     - ``u_btb`` 2, ``fakeram_256x64``, one way each
     - valid [63], tag [62:53], conditional slots [52:45], type [44:43], exit slot [42:40], target ``p[39:0]`` [39:0]
     - set ``w(p)``, tag ``{p[17:11], p[2:0]}``, so that set and tag together name ``p[17:0]``

A target is ``{p_C[45:40], target[39:0]}``, so a branch to another 2^42-byte
region is mispredicted. Sweeps write 0 to every row: the 128-row macros in the first 128 cycles of
a sweep, the target buffer in all 256. Level 0, bimodal and
tagged macros are two-clock register files, so a write and a read never
conflict. A read and a write of one row at one edge return the old row. The
target buffer's macros are single-port.

Main predictor
--------------

In ``t+1`` each tagged table selects the entry of its index and compares its
tag. In ``t+2``:

- The provider is the highest table that hits, else the bimodal (0). The
  alternate is the next lower table that hits, else the bimodal.
- A tagged counter predicts taken when it is 4 or more, the bimodal when its
  counter is 2 or more.
- The alternate is used when the provider is a tagged table whose counter is
  3 or 4 and whose useful bits are 0. The TAGE direction is the one used.
- With a target-buffer hit (way 0 first), the type and slot come from the
  entry. A conditional exit takes the TAGE direction, every other type is
  taken. A taken return takes the return stack's top when ``RAS_EN`` is set,
  else the entry's target. A miss predicts a fall-through.
- A not-taken prediction has next pc ``seq(p_C)``, slot 7, type 0.
- When the block's lookup was lost to a target-buffer write, the main
  prediction is level 0's (slot, type and conditional slots included),
  except that a taken conditional from level 0 becomes a fall-through if the
  TAGE direction is not taken. That fall-through keeps level 0's conditional
  slots. A target-buffer hit predicted not taken carries the entry's
  conditional slots, a miss carries none.

In ``t+3`` the main prediction is compared with level 0's. An override is
produced when ``OVERRIDE_EN`` is set and the taken bits or the next pcs
differ. A not-taken level-0 candidate from an aliased entry can name a wrong
next pc, and the main predictor's fall-through corrects it.

Return stack
------------

32 entries of 46 bits and a 5-bit pointer to the top entry, all reset to 0.
In ``t+2`` of block C, after its pointer and top are saved in C's checkpoint,
the stack acts on the main prediction when ``OVERRIDE_EN`` is set and on
level 0's otherwise: a taken call pushes ``{p_C[45:3], slot} + 1`` (pointer
plus 1, then write), a taken return pops (pointer minus 1). A restore writes
the saved top back at the saved pointer and sets the pointer, then acts on
the restored block's outcome in the same way. A restart in ``t+1`` or
``t+2`` cancels C's ``t+2``, so C never acts on the stack and its checkpoint
holds no stack fields of its own. A restore of that checkpoint leaves the
pointer and the entries as they are.

Training
--------

Updates train the tables when ``TRAIN_EN`` is set and the id matches. The
decision is made in ``u+2`` from the checkpoint's training state, the
update's fields, and the checkpoint's folds (for the tagged indices and tags
of the block pc of the update). Let ``d`` be the update's taken bit.

- Provider a tagged table: its entry is written with the tag, the counter
  moved one step towards ``d`` (saturating at 0 and 7), and the useful bits
  moved one step towards "the provider was right" (saturating at 0 and 3) if
  the provider's and alternate's directions differed, else unchanged.
- Provider the bimodal: its counter moves one step towards ``d`` (0 to 3).
- If the TAGE direction was not ``d`` and the provider is below T6: the
  lowest table above the provider whose indexed entry had useful bits 0 is
  written with the tag, counter 4 if ``d`` else 3, and useful 0. If there is
  none, every table above the provider has its useful bits decremented, by a
  masked write of those two bits.
- Target buffer: when the update is mispredicted and the block left by a
  taken branch from its exit slot (``exit_valid`` and ``taken``), the entry
  ``{1, tag, nt_slots, type, exit_slot, next_pc[39:0]}`` is written to the
  hit way, or on a miss to the way that the replacement bit names. A block
  whose lookup was lost to a target-buffer write counts as a miss. A single
  replacement bit serves the whole buffer. It is 0 after a core reset, is
  kept by sweeps, and toggles only on a write on a miss.
- Level 0: the entry of block X is written when the next update (block N)
  is accepted, because the candidate carries N's direction. Candidate
  ``taken_X`` of X's entry gets ``{own=taken_X, valid=1, nt_slots_X,
  d_next, type_X, exit_slot_X, next_pc_X}`` where ``d_next`` is ``taken_N``
  if N's block pc equals X's next pc, else 0. Bit 61 of the other candidate
  is written with ``taken_X`` too. The write is made for every update N
  accepted while ``TRAIN_EN`` is set, matched or not. Every accepted update,
  with ``TRAIN_EN`` set or not, then replaces the pending X by N if N's id
  matched and otherwise drops it. A sweep of level 0 keeps the pending X,
  whose entry the next update writes. A core reset drops it.

Each table gets at most one write per update. Writes use the macros' bit
masks, so no table is read for training.

Throughput
----------

Once trained, the unit delivers one block a cycle as long as level 0 and
the main predictor agree with the program, no table is swept, and fewer
than ``CKPT_DEPTH`` blocks await their update. A checkpoint is held from
``t`` until the edge that ends ``u+1``, which is the update latency plus 3
cycles when the back end returns each update ``L`` cycles after the block's
last transfer. With 12 checkpoints, ``L`` may be 9 at most. A block costs
more than one cycle when level 0 is overridden (4 cycles), when the back end
redirects (3 cycles from the redirect, plus the back end's own delay), when
a target-buffer write takes the lookup slot (no cycle, but the block is
checked by level 0's prediction only), and during a sweep.

A program that the unit sustains at one block a cycle keeps to these rules.

.. list-table::
   :header-rows: 1

   * - rule
     - why the unit follows it
   * - every block leaves by one branch at most, with the same exit slot and type at every visit on which it is taken
     - a target-buffer entry and a level-0 candidate each hold one exit
   * - each level-0 index, read with one direction, needs the same candidate at every visit (next pc, exit slot, type, conditional slots and the next block's direction)
     - level 0 keeps one candidate per index and direction, written from the last update. This excludes two blocks whose paths fold to one index, and conditional patterns that the four-block path does not decide (a one-block loop of more than three trips)
   * - the direction of each conditional exit is decided by its block pc and the last eight history bits
     - T1 (history of 8) or the bimodal then provides it, so the main predictor agrees with level 0
   * - calls nest at most 32 deep
     - the return stack has 32 entries
   * - at most two blocks that leave by a taken branch share a target-buffer set ``w(p)``
     - the target buffer has two ways, and set and tag together name ``p[17:0]``
   * - every target lies in its block's 2^42-byte region, and no jump has more than one target
     - a target-buffer entry holds ``target[39:0]`` and one target

The back end must also keep the fetch target queue ready, return updates in
order within 9 cycles, and redirect only on a misprediction. A general
program, with longer loops and blocks that leave by different branches,
breaks the second and first rules, and its throughput is then set by the
overrides and redirects that they cause.

Clocks, resets and modes
------------------------

``clk_core`` runs the whole unit and every macro. ``clk_cfg`` runs only the
register port's own side. The request crosses into ``clk_core`` through a
two-flop synchronizer, with address, write flag and data held by the
``clk_cfg`` side from the request's rise until the acknowledge. The
acknowledge crosses back the same way, and the read data, held by the core
side while its acknowledge is high, is captured on the ``clk_cfg`` side in
the cycle after the synchronized acknowledge rises, together with the rise of
``cfg_ack``.

Each reset pin is asserted asynchronously and released through a two-flop
reset synchronizer of its domain. Every other flop has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The minimum length of 4
cycles covers the synchronizer, one synchronous reset edge, and a margin.
The copy of ``rst_core_n`` on ``clk_cfg`` needs no ``clk_cfg`` edge while
the pin is low, because it is released at the second ``clk_cfg`` edge after
the pin rises and clears the acknowledge at the first. A reset of one
domain alone does this to the other:

- ``rst_core_n`` alone: the core side drops its acknowledge. A copy of the
  core reset, asserted with the pin and released by a synchronizer on
  ``clk_cfg``, clears the acknowledge's ``clk_cfg`` side and holds
  ``cfg_ack`` low, so an acknowledge raised before the reset never reaches
  the port. The ``clk_cfg`` side keeps its request, which is performed after
  the reset sweep. A write that was being applied is applied again.
- ``rst_cfg_n`` alone: the request falls. The core side finishes an access in
  progress but does not acknowledge it, and then waits for a new request.
  The registers keep their values.

Two modes are signed off. ``func`` is the mission mode. ``shift`` runs both
clocks at 100 MHz with ``scan_en`` and ``scan_mode`` at 1. ``scan_mode``
holds the reset synchronizers' outputs inactive and is the test enable of
every clock gate.

Full scan. Flops become SDFH scan flops after the floorplan and are stitched
by location after the first global placement into 16 chains on ``clk_core``
and one on ``clk_cfg``. No chain crosses a domain or ends on a synchronizer's
first stage. The reset synchronizers' flops have an asynchronous clear and
stay out of the chains.

Clock gates are ICG cells behind ``bpu_clock_gate``. Every macro write clock
and every checkpoint and update-pipeline register bank is gated, so table
updates are clock-gated.

Floorplan
---------

The floorplan is derived in "Floorplan derivation" from the first
synthesis. The plan:

- The outline is a rectangle 1.25 times as wide as high, at 52% starting
  utilization (synthesized cells and macros over the core).
- Macros stand in two rows, flush with the south and north core edges. Each
  table's two macros face each other with their pins towards a 12 um channel
  between them, which holds the table's own logic and opens onto the central
  band. Orientations are R0 and MY only.
- South row, west to east: T1 to T5. North row: T6, level 0 (two pairs side
  by side), target buffer (its two ways facing one channel), bimodal.
- The central band carries the flow from west to east: port registers,
  checkpoints, history and update at the west, the main predictor and return
  stack in the middle, the east queue at the east.
- Pins: west and east edges on M4 and M6, within the central band. North and
  south edges on M5 and M7.
- Power: the kit's M1 rails and M2 followers, M5 straps over the whole core
  and dense enough over each macro to cross its M4 supply stripes, M6
  straps, sparse M7 straps (M6 and M8 are both horizontal), and M8 and M9
  straps, which are the block's supply pins. Signals may route on M1 to
  M7. The router uses M2 to M7 and leaves M1 to the cells' pins, because
  short M1 jogs between two stacked VIA12 at a pin can cross the cell's own
  V0 and break the kit's V0.M1.AUX.3 rule.
- Clock: one tree for each clock. Each macro clock pin (25 fF, the load of
  about 54 flops) has its own leaf next to the pin, a buffer or, for a
  write clock, the clock gate itself. The leaf is fed through a buffer of
  its own from a higher tree net, so that the pin arrives 40 +- 20 ps
  before the registers' mean at SS and at FF, to give the macro inputs
  their 50 ps hold. The lead is taken at each corner alone, midway between
  the early and the late arrival, as the own targets script takes it. It
  shrinks at FF to about half its SS value, so each pin is aimed at the
  widest margin to the window's edges at both corners, by estimates that
  foretell the extraction of the routed wires, and is aimed again after
  setup repair, hold repair and legalization wherever it has come within 6
  ps of an edge. The route stage reports every lead on its extraction.
  Port registers stay within 30 ps of the mean arrival.

Floorplan derivation
--------------------

The first synthesis at ``CKPT_DEPTH`` 12 gave 4,596 um2 of standard cells,
and the 19 macros take 6,180 um2 (17 register files of 8.36 x 33.6 um and two
single-port macros of 16.72 x 42 um). At 52% the core needs 20,720 um2,
which at 1.25:1 is 161 x 129 um. Rows and M4 tracks meet every 2.16 um, so
the core is 162.0 x 129.6 um (20,995 um2, 51.3% starting utilization) and the
die 166.3 x 133.9 um with a 2.16 um margin. The 51.3% counts the
synthesized netlist's cells and the macros over the core (own targets
script); the floorplan check reads 51.4% on the placed DEF, whose cells
placement has sized and buffered at the ports.

- South row: five tables of two register files facing a 12 um channel, each
  28.7 um wide, 143.6 um in all.
- North row: T6 (28.7 um), level 0 (two pairs, 57.4 um, so the loop spans
  about 59 um), the target buffer (two single-port macros facing one channel,
  45.4 um) and the bimodal macro (8.4 um) with its own 12 um channel on
  its pin side, 140.0 um in all. The strip that remains at the row's east
  end is kept free of logic, but that channel is not.
- The central band is 129.6 less 33.6 (south) and 42.0 (north), 54 um high,
  where the plan had assumed 60 um.
- Channels came out 11.9 to 12.2 um, because each macro is moved by a few
  sites so that no M5 track crosses its column of M4 pins.
- Pins: 171 on the west edge and 130 on the east, within the band, 73 on
  the north edge and 38 on the south, with ``clk_core`` mid-way along it.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at 1066.7 ps
   * - level-0 loop
     - 1066.7 less 240 (macro clock to output, 218 ps derated 10%), 55 (setup, derated) and 30 (uncertainty) leaves 742 ps for the select, the index XOR and the wire to four macros. At 1025.6 ps, 701 ps.
   * - west inputs
     - 533 ps outside, so each input goes straight to a flop within about 20 um of its pin
   * - east outputs
     - 427 ps outside, so each output comes straight from a flop near the east edge
   * - register port
     - 4500 ps outside on ``clk_cfg``, straight to and from flops
   * - main predictor
     - one macro read or one compare stage a cycle, as in the pipeline table

SLVT stays at or below 28% of cells, and the base aims below 15% so that the
ECO has room to swap.

Speed grade at 1066.7 MHz
-------------------------

A chip whose LPDDR5X-8533 interface runs the core logic at one eighth of the
data rate clocks the unit at 1066.7 MHz, a period of 937.5 ps. The speed
grade ``conwy_bpu_1067`` meets it with the frozen RTL, a new synthesis,
placement, clock tree and routing, and the first stepping's outline, pins,
macros, supply pins, scan structure and limits, with ``clk_core`` at
937.5 ps. It drops into the same place on the chip as the steppings, and one
pin table serves all three.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 937.5 ps
   * - level-0 loop
     - 937.5 less 240 (macro clock to output), 55 (setup) and 30
       (uncertainty) leaves 612 ps for the select, the index XOR and the
       wire to four macros, against 417 ps at the first stepping's first
       placement
   * - west inputs
     - 468.75 ps outside, 469 ps inside less the clock's arrival
   * - east outputs
     - 375 ps outside, 562.5 ps inside
   * - register port
     - unchanged, 4500 ps outside on ``clk_cfg``
   * - history pointer to the folded-history restore (``u_t1.tag_fold``)
     - 937.5 less 30 (uncertainty) and about 20 (setup) leaves about 870 ps
       at the ECO's clock arrivals, where that path took 944 ps from clock
       to D. It must come out of synthesis at the grade's period, not
       from repair.

Threshold voltages:

- Flops, clock buffers and clock gates stay RVT, as in the steppings, so
  that hold and the clock tree keep the steppings' margins.
- Synthesis maps at 937.5 ps with RVT, LVT and SLVT combinational cells
  and chooses among them by slack. Repair may swap combinational cells
  further.
- SLVT stays at or below 28% of cells, with an aim below 10%, so that
  leakage at SS stays near the steppings'.

Floorplan:

- The outline, macro rows, channels, pins and power grid are those of the
  first stepping. The level-0 loop has 195 ps to spare at the grade's
  period, and the steppings' global route used 19% of the tracks on M2 to
  M7 with no overflow, so no macro or channel has a reason to move.
- Placement density and the clock tree builder's settings are the
  steppings'. The grade has three settings of its own, each from a run of
  its own layout: setup repair at placement, so that placed timing is
  judged at the grade's period before the tree is built; a global route
  that does not give the critical nets priority, because with it the
  critical nets between the level-0 macros went over them on M6 and left 11
  edges one track over capacity; and a delay buffer ahead of any clock leaf
  that holds port registers and comes more than 20 ps before the registers'
  mean at SS, because the tree builder hung two such leaves beside the
  level-0 macros from its third level and their registers, in the fan-out
  of ``pred_ready``, came 31.3 ps early against the 30 ps allowed. This
  section was first written after the grade's first layout had run, and
  the last two settings were added from its later runs.
- A change of the floorplan, density or threshold mix needs a path report,
  the congestion map or the layout picture behind it, and is recorded with
  its run.

Dense outline
-------------

The level ``conwy_bpu_dense`` lays out the first stepping's synthesized
netlist at 937.5 MHz in an outline about a fifth smaller, at 65% starting
utilization in the same shape. Clocks, modes, uncertainty, port budgets, pin
sides and pin order, the power targets and the threshold limit are the first
stepping's.

Outline. The first synthesis's cells (4,596 um2, section Floorplan
derivation) and the macros (6,180 um2) at 65% need 16,578 um2, which at
1.25:1 is 144.0 x 115.2 um. The row step (2.16 um) nearest 65% gives a core
of 143.10 x 114.48 um (16,382 um2, 65.8%) and, with the 2.16 um margin, a
die of 147.42 x 118.80 um (17,513 um2, against 22,274 um2 for the first
stepping). As in the first stepping, the 1.25:1 is the core's, and the die
is 1.241:1. The requirements place the product's outline at 52% starting
utilization, and this level departs from that by its own limits. The
departure stands as an open item in the sign-off pending list.

Macro rows. At 12 um channels the first stepping's rows need 143.6 um
(south) and 152.0 um (north) of a 143.1 um core. The rows keep their tables
and heights (south T1 to T5, 33.6 um; north T6, level 0, target buffer and
bimodal, 42.0 um with the target buffer), and each channel is made as wide
as the nets that it carries out to the band need:

- A channel between two facing macros is a routing channel in the sense of
  "On the 2-Layer Channel Routing" (section 2, Definitions and
  preliminaries): its walls carry the terminals (the macros' M4 pins, 210 on
  each register file, 0.144 um apart, and 139 on each single-port macro,
  0.288 um apart),
  branches run across the channel and trunks along it. Every net leaves
  through the channel's one open end, so the channel density, the number of
  nets that cross the mouth, is the number of nets of its macros, and the
  channel needs at least that many trunk tracks. In section 5
  (Experiments), table 1, random channels of up to 80% terminal density
  routed within the density plus two tracks in 999 of 1,000 cases and
  within plus three in all. The macros' pins take one M4 track in three
  along each wall (one in six on the single-port macros), so each channel
  is given its density plus three.
- Nets, counted on the synthesized netlist, with one clock leaf for each
  macro clock pin as the tree builds it: a tagged table's pair 173 (128 read
  data, 16 write data and 8 masks, whose bits repeat across entries, 14
  address, 3 enables, 4 clocks); a level-0 pair 215 (128 read data, 63
  write data and 3 masks shared by all four macros, 14 address, 3 enables, 4
  clocks); the target buffer 206 (128 read data, 64 write data, 8 address,
  4 enables, 2 clocks); the bimodal macro 116 on its one wall.
- Trunk tracks. Trunks run north-south, on M5 (0.048 um pitch) and M7
  (0.064 um), reached from the M4 pins by vias. M3 is left to the cells that
  stand in the channel and to their pins. Less the straps (two 0.12 um M5
  straps every 5.4 um, two 0.544 um M7 straps every 10.8 um), M5 gives
  19.3 and M7 13.1 tracks a micron; less the router's 25% reserve, 24.3 a
  micron.
- Widths: a tagged pair 176 tracks, 7.2 um; a level-0 pair 218, 9.0 um; the
  target buffer 209, 8.6 um; the bimodal 119, 4.9 um. The north row then
  needs 130.7 um and the south row 119.6 um with no gap. Each row leaves a
  gap of about one halo (1.08 um) between units and at both ends, and gives
  what remains to its channels. In the south row each tagged pair gets
  10.6 um. In the north row level 0 gets the spare: T6 7.6 um, each
  level-0 pair 11.3 um, the target buffer 9.2 um and the bimodal 5.2 um.
  The nets that the two level-0 pairs share (63 write data, 3 masks, 14
  address, and the read data that the select takes across) cross the
  second pair on M6, the only signal layer over the macros that runs east
  to west, and come down at the pin edges. With the share in proportion to
  need (10.3 um for level 0), the global route left four M6 edges one
  track over capacity at the first pair's east macro (run 13). A macro
  still moves by up to eight sites so that no M5 track crosses its pin
  column, which makes each channel up to 0.4 um wider or narrower.

.. list-table:: Macros of the dense outline (die coordinates, um)
   :header-rows: 1

   * - row
     - table, macro (orientation, west edge)
     - channel (west to east)
   * - south, y 2.16
     - T1: 0 (MY, 3.29), 1 (R0, 22.19)
     - 11.65 to 22.19
   * -
     - T2: 0 (MY, 31.54), 1 (R0, 50.38)
     - 39.90 to 50.38
   * -
     - T3: 0 (MY, 59.89), 1 (R0, 78.84)
     - 68.25 to 78.84
   * -
     - T4: 0 (MY, 88.13), 1 (R0, 107.30)
     - 96.49 to 107.30
   * -
     - T5: 0 (MY, 116.59), 1 (R0, 135.49)
     - 124.95 to 135.49
   * - north, y 83.04 (target buffer 74.64)
     - T6: 0 (MY, 3.29), 1 (R0, 19.17)
     - 11.65 to 19.17
   * -
     - level 0, first pair: 0 (MY, 28.51), 1 (R0, 48.22)
     - 36.87 to 48.22
   * -
     - level 0, second pair: 2 (MY, 57.73), 3 (R0, 77.17)
     - 66.09 to 77.17
   * -
     - target buffer: way 0 (MY, 86.67), way 1 (R0, 112.59)
     - 103.39 to 112.59
   * -
     - bimodal (MY, 130.36)
     - 138.72 to about 143.9, the row's east strip kept free

The band. Between the south row (top at 35.76 um) and the target buffer
(bottom at 74.64 um) the band is 38.9 um high, and 47.3 um under the
register files of the north row. It carries the flow from west to east as
in the first stepping: port registers, checkpoints, history and update at
the west, main predictor and return stack in the middle, the east queue at
the east. The tables' own logic stands in their channels and at their
mouths.

.. image:: ../runs/conwy_bpu_dense_routed_run14.png
   :width: 350

The dense outline as routed in run 14, 147.4 x 118.8 um.

Level 0. The two pairs stand side by side in the north row, so the four
macros' pin columns lie at x 36.9, 48.2, 66.1 and 77.2 um (40.3 um apart
at most, against about 59 um in the first stepping). The read data leave
each macro's lowest 9.1 um, nearest the band, and the read address enters
19.2 um above the macro's foot. With the select in the band under the
pairs, the longest loop wire, from the first macro's read data to the last
macro's read address, is about 80 um, Manhattan. The loop's budget counts
the 5% derate on the macro's clock to output and the spread of the four
macro clock leaves, which the clock plan allows to be up to 40 ps apart
(each 40 +- 20 ps early): 1066.7 less 30 (uncertainty), 55 (setup) and
40 (leaf spread), divided by 1.05, less 240, leaves 657 ps for the select,
the index and the wire (618 ps at 1025.6 ps). The wire itself, driven by a
BUFx4 at SS, takes at most about 160 ps.

Pins, on the sides and in the order of the first stepping, bus bits
ascending, spread evenly and alternating between the edge's two layers:

- west, M4 and M6: 171 pins from y 38.84 to 71.58 um (0.193 um apart, 0.385
  um on each layer), within the band less the halo and 2 um;
- east, M4 and M6: 130 pins over the same span (0.254 um apart);
- north, M5 and M7: 73 pins from x 4.14 to 143.24 um (1.93 um apart);
- south, M5 and M7: 38 pins over the same span (3.76 um apart),
  ``clk_core`` at x 71.82 um, mid-way.

The west inputs keep 533 ps outside and the east outputs 427 ps outside;
the first flop still stands within about 20 um of its pin, since the band
holds every port register.

Power grid: the first stepping's straps and pitches (M5 and M6 at 5.4 um,
M7, M8 and M9 at 10.8 um, the M5 macro grid at 2.16 um). The first
stepping dropped 1.32% (run 12) at 149.2 mW. The outline loses only
standard-cell area (12,900 to 8,800 um2 after halos), so the cells'
current density rises by about 1.5 times at the same strap pitch. Even if
the whole drop scaled so, it would reach 1.32 x 1.5, 2.0%; the macros' own
drop does not change with the outline. The estimate is 2% at most, against
the 3% that the limits give this block on each rail. Sign-off's ir check
judges it on the routed layout.

Clock tree: the builder and targets of the first stepping, one tree for
each clock, each macro clock pin on a leaf of its own fed so that it
arrives about 40 ps (40 +- 20) before the registers' mean at SS and at FF,
port registers within 30 ps of the mean. A clock leaf that holds port
registers and comes more than 20 ps before the mean at SS gets a delay
buffer ahead of it, as in the speed grade. Those buffers and setup repair
move the registers' mean after the macro leaves are sized, and the leaves
are aimed again against the new mean, as at every level.

Placement: the halo (1.08 um) around every macro and the gaps between units
are kept free of cells, which leaves 8,791 um2 of the core for standard
cells. The first stepping's placed cells (5,916 um2) fill 67% of it. Global
placement spreads to a target density of 75%, so that no bin is filled past
the routing that the band and channel mouths can carry, and swells cells
where its own routing estimate passes 0.9 of capacity (run 13). Setup
repair runs at placement, as in the speed grade, so that placed timing is
judged before the tree. The global route takes nets without priority by
slack, as in the speed grade, because with it the nets between the
level-0 pairs again took the shortest way over the macros on M6. Those
nets cross the second pair's macros on M6, the only signal layer over a
macro that runs east to west, so M6 keeps a global-route reserve of 12%
where the other layers keep 25% (runs 13 and 15).

Size
----

``CKPT_DEPTH`` is the sizing parameter (planned 8, accepted 6 to 12). The
plan expected about 50,000 standard cells. The first synthesis at the slow
corner, with every register kept, counted 24,187 cells at depth 8 and 27,590
at depth 12, with the same 19 macros. The depth is set to 12, the nearest to
the plan, and the planned size is corrected to about 28,000 cells before
scan, clock tree and repair. Nothing is padded or cut. A depth below the
number of blocks that await resolution stalls prediction, and the workload
run measures it.
