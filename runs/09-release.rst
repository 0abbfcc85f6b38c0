Run 09: clean-checkout sign-off and release runs
================================================

``make signoff`` rebuilds both steppings from an empty ``build/`` to GDS,
runs both sign-off configurations with the record option and then every
own check. It ran from a clean clone four times.

.. list-table::
   :header-rows: 1

   * - commit
     - first stepping
     - ECO
     - what followed
   * - 3fef583
     - ``SIGNOFF PASS``
     - ``FAIL``: 22 router violations, so routing, drc and lvs failed
     - ECO reroutes the nets that the router names (run 05)
   * - 56d5530
     - ``SIGNOFF PASS``
     - ``FAIL``: goals, power, ir
     - the ECO's design description gains the sustained run
   * - bf1c891
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
     - release runs, then a drc draw failed (below)
   * - ee59e5d
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
     - every own check passed (23 min 31 s at 12 threads); release 1.0

Release runs at bf1c891
-----------------------

Both ``signoff run --release`` runs passed (``SIGNOFF PASS conwy_bpu: 29
passed``, ``SIGNOFF PASS conwy_bpu_eco: 30 passed``). Each drc run checks 48
of the die's 238 windows, and a seed draws others. Seed 2 passed on both
steppings. Seed 3 failed on both at the same place::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (132.88, 48.20) in conwy_bpu; stock blocks have none

The marker sits on pin B of ``_34185_`` (OR2x2), net ``_14083_``. The
router reached that pin with two VIA12 36 nm apart joined by an M1 jog, and
the jog ran over the cell's own V0, so the M1 there no longer had the V0's
width. The routed block had 230 such via pairs on one M1 pin. Only those
over a cell's V0 break the rule, and the draws saw one.

Fix
---

After detailed routing, nets with two VIA12 within 40 nm on one M1 pin lose
their wires and are routed again, for up to two rounds, and the stage fails
on any router violation. The rounds found 226 nets, then 113, and 109 keep
such a pair, so the fix lowers the chance of the marker but does not rule
it out. In a trial the net above reached its pin with one via, and routing
and the seed-3 draw passed.

Release runs at ee59e5d
-----------------------

On the build of the clean run at ee59e5d, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/conwy_bpu.toml --release``
     - ``SIGNOFF PASS conwy_bpu: 29 passed``
   * - ``signoff run signoff/conwy_bpu_eco.toml --release``
     - ``SIGNOFF PASS conwy_bpu_eco: 30 passed``
   * - ``--only drc --seed 2`` and ``--seed 3``, first stepping
     - both pass (3 of 3 items)
   * - ``--only drc --seed 2`` and ``--seed 3``, ECO
     - both pass (3 of 3 items)

Release 1.0 is the design and flow of ee59e5d, signed off by the runs
above; this record was committed after them as 1fde392. No tag was made:
the release is named by its commit (see "Conwy-BPU releases"). The seeds drew 48 windows each, so the four draws with
the default one cover part of the die, not all of it; 109 nets keep a
stacked pin-via pair.
