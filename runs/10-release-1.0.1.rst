Run 10: release 1.0.1, signals from M2 up
=========================================

Release 1.0 left 109 nets that reached an M1 pin with two VIA12 joined by a
short M1 jog (run 09), and each drc draw saw 48 of the die's 238 windows. A
jog over a cell's own V0 breaks ``V0.M1.AUX.3``, so a window that no draw
had seen could still hold one.

Cause
-----

The nets were read in the routed DEF of ee59e5d. Each pair looks like this
(net ``_00136_``, coordinates in nm)::

    NEW M1 ( 79317 122229 ) ( * 122265 )
    NEW M1 ( 79317 122265 ) VIA12
    NEW M1 ( 79317 122229 ) VIA12

The router had M1 as a routing layer (``set_routing_layers -signal M1-M7``
and ``-bottom_routing_layer M1``), so it could reach a pin from two M2
tracks and join the two vias with 36 nm of M1 across the pin. The routed
block held 7,129 M1 wire segments in all, 395 um of M1 by sign-off's count.
The kit's stock blocks keep M1 for pin access and route from M2 up, which
the specification's limit (signals on M1 to M7 at most) allows.

Fix
---

Global and detailed routing, and the ECO's reroute, now use M2 to M7 for
signals (``route_signal_layers``, ``route_bottom_layer`` in
``flow/settings.tcl``). Floorplan and placement keep their estimates on M1
to M7, so the placed and clock-tree DEFs are byte for byte those of
ee59e5d, as their SHA-256 sums show. The stacked-via search stays after
detailed routing and now stops the stage if a pair is left. The global
route prints its congestion report.

Both steppings from one ``make signoff`` in a clean clone at 35c763a, empty
``build/``, 8 threads, 26 min 55 s. The route settings came in 3721ae6;
35c763a adds only the read-back top's routing, the drc window record and the
floorplan check's wording, and no file of the design or the layout flow:

.. list-table::
   :header-rows: 1

   * - figure
     - ee59e5d (run 09)
     - 35c763a
   * - nets with a stacked pin-via pair
     - 109
     - 0
   * - M1 wire (sign-off ``routing``)
     - 395 um
     - 0
   * - router violations
     - 0
     - 0
   * - global route overflow, first routes and final
     - 2,185 tracks, then 0
     - 2,280 tracks, then 0
   * - global route usage of the tracks
     - 18.2% (M1 to M7)
     - 19.2% (M2 to M7)
   * - wire length, first stepping (sign-off)
     - 286,788 um
     - 286,328 um
   * - setup, first stepping at 1066.7 ps
     - +43.1 ps
     - +85.1 ps
   * - hold, first stepping
     - +6.0 ps
     - +3.6 ps
   * - setup, ECO at 1025.6 ps
     - +16.3 ps
     - +46.5 ps
   * - hold, ECO
     - +6.1 ps
     - +3.5 ps
   * - ECO changes
     - 12 resized, 2 moved (0.04%)
     - none (0.00%)
   * - SLVT share (own targets script, both steppings)
     - 1.11%, 1.13%
     - 1.76%, 1.76%
   * - power, first stepping and ECO
     - 149.1, 151.9 mW
     - 149.2, 151.9 mW
   * - IR drop, first stepping and ECO
     - 1.32%, 1.35%
     - 1.32%, 1.35%

The overflow figures of ee59e5d come from a global route of its clock-tree
database with ``-verbose`` in a scratch session, since that flow did not
print them. Setup gained because the timing repair on global routes no
longer counted on M1, which is slow. Hold lost 2.4 ps at FF, and the worst
hold endpoint is still met by 3.6 ps.

The ECO runs again on the new routed database. At 1025.6 ps the first
stepping's layout already meets setup by 32.9 ps by the flow's own timer,
so the ECO changed no cell. Its report gives 0.00% changed and 1.59% SLVT
of its 39,319 instances (taps included); the own targets script counts
1.76% of 35,502 placed cells.

Sign-off: ``SIGNOFF PASS conwy_bpu: 27 passed`` and ``SIGNOFF PASS
conwy_bpu_eco: 28 passed``, with ``lock`` not applicable (the clean clone has
no locked copy beside it; that line is left out of the excerpts) and ``record`` not applicable (the run wrote its
figures to ``runs/signoff.csv`` rather than comparing them). Every own check passed: four-state reset on the
RTL and the synthesized netlist, scan shift through all 17 chains, the
targets of both steppings (port registers at most 11.0 ps from the mean,
macro clock pins 40.2 to 55.7 ps at SS and 25.1 to 37.9 ps at FF), and the
floorplan check.

Utilization
-----------

The floorplan check printed "starting utilization 51.4%" on the placed
DEF, while the specification and run 02 give 51.3%. The specification's
figure is the synthesized netlist over the core (targets script, 51.32%).
The floorplan check counts the cells as placement sized them, so it reads
51.4%. It now calls its figure the utilization of the placed logic.

Read-back top, routed
---------------------

The read-back top of run 08 is now routed and extracted
(``tests/cases/integration_top/``). Its first routing found no access point
on nine of the block's pins, because the block's origin (30.24 um) put them
off the top's tracks. The block now sits at 34.56 um, a multiple of
8.64 um, where rows, sites and every track of M2 to M7 meet, and the rows
stop 1.08 um short of it. A check of the whole top after routing
(``drt::check_drc``) first found 12 shorts where clock buffers abutting the
block put half their M1 rail into its obstructions, which the router's own
count leaves out. Both conditions fail the script. On the views of the
clean build at 35c763a (``make integration-readback``, which makes the
hand-off first, 36 s):

.. list-table::
   :header-rows: 1

   * - figure
     - 937.5 MHz
     - 975 MHz
   * - router and check violations
     - 0
     - 0
   * - global route overflow
     - 0
     - 0
   * - wire length of the top
     - 1,043 um
     - 1,045 um
   * - worst setup on the seven paths, routed, SS
     - +520.2 ps (into ``pred_ready``)
     - +478.5 ps
   * - worst hold on the seven paths, routed, FF
     - +27.8 ps (into ``rdr_valid``)
     - +25.9 ps

Hold into the block falls from 67 to 92 ps at placement to 26 to 36 ps
once routed, because the top's tree is balanced against the block's
insertion delay on estimated wires and the routed wires are faster. The top
is not balanced again after routing. The overflow figure is read from the
global router's congestion report, which is written only when it overflows;
a forced overflow (2,068 tracks) and cells abutting the block (12 check
violations) each made the script exit 1 in trial runs.

drc over the whole die
----------------------

Sign-off cuts the die into 17 x 14 windows of about 10 um and runs the
deck on 48 of them, drawn by ``--seed``. On the clean build at 35c763a the
runs were ``signoff run signoff/conwy_bpu.toml --only drc --seed N -j 3 --out
build/release/drc_conwy_bpu_seedN`` for seeds 1 to 16, two at a time (8 to
11 minutes each); seeds 17 to 26 ran later on the same build, three at a
time, after this record was first committed. ``scripts/drc_windows.py`` reads the windows that each run
left in its ``drc/`` folder and places each on the grid; its table is
``drc_windows_conwy_bpu.csv`` beside this record (run, window file, column,
row).

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - windows new
     - covered
   * - default draw (whole sign-off and ``--release``)
     - pass
     - 48
     - 48
   * - seed 1
     - pass
     - 34
     - 82
   * - seed 2
     - pass
     - 23
     - 105
   * - seed 3
     - pass
     - 17
     - 122
   * - seed 4
     - pass
     - 6
     - 128
   * - seed 5
     - pass
     - 9
     - 137
   * - seed 6
     - pass
     - 8
     - 145
   * - seed 7
     - pass
     - 3
     - 148
   * - seed 8
     - pass
     - 1
     - 149
   * - seed 9
     - pass
     - 3
     - 152
   * - seed 10
     - pass
     - 2
     - 154
   * - seed 11
     - pass
     - 2
     - 156
   * - seed 12
     - pass
     - 0
     - 156
   * - seed 13
     - pass
     - 2
     - 158
   * - seed 14
     - pass
     - 1
     - 159
   * - seed 15
     - pass
     - 1
     - 160
   * - seed 16
     - pass
     - 2
     - 162
   * - seed 17
     - pass
     - 4
     - 166
   * - seed 18
     - pass
     - 3
     - 169
   * - seed 19
     - pass
     - 2
     - 171
   * - seed 20
     - pass
     - 1
     - 172
   * - seed 21
     - pass
     - 1
     - 173
   * - seed 22
     - pass
     - 2
     - 175
   * - seed 23
     - pass
     - 0
     - 175
   * - seed 24
     - pass
     - 1
     - 176
   * - seed 25
     - pass
     - 1
     - 177
   * - seed 26
     - pass
     - 1
     - 178

Every draw passed (``drc`` 3 of 3 items), and no draw found a fault. The
draws cover 178 of the 238 windows, not all of them. The sign-off command's
drc check states that on a large block the draw favours windows that hold
more wires, and after the sixth seed each further draw added four new
windows or fewer, and one or two from seed 19 on. The 60 windows never drawn lie mostly over the macro rows
(rows 0 to 3 and 9 to 13 of the grid, that is the south and north edges),
where little signal wire runs; by the placed DEF they hold 407 of the
35,502 placed standard cells (1.1%), those in the channels between macros.
They stay unchecked by the deck, an open item of this release, since the
command has no way to name a window and further seeds add about one window
each. Their columns and rows are listed by ``scripts/drc_windows.py`` (``not
drawn``) on the folders above.

On the ECO stepping seeds 14 to 17 ran the same way
(``signoff/conwy_bpu_eco.toml``, ``--out
build/release/drc_conwy_bpu_eco_seedN``). Its router touched the routing
again, so its wires are not byte for byte the first stepping's, and its
windows are counted on their own (``drc_windows_conwy_bpu_eco.csv``):

.. list-table::
   :header-rows: 1

   * - draw, ECO
     - result
     - windows new
     - covered
   * - default draw (whole sign-off and ``--release``)
     - pass
     - 48
     - 48
   * - seed 14
     - pass
     - 33
     - 81
   * - seed 15
     - pass
     - 17
     - 98
   * - seed 16
     - pass
     - 12
     - 110
   * - seed 17
     - pass
     - 11
     - 121

The ECO's five draws cover 121 of its 238 windows. Counted together with
the first stepping's draws of seeds 1 to 16, they added 4 windows to its
162; with seeds 1 to 26 they add none to its 178.

Release runs
------------

On the clean build at 35c763a, after the whole sign-off, one at a time
with 8 threads:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/conwy_bpu.toml --release -j 8``
     - ``SIGNOFF PASS conwy_bpu: 28 passed`` (11 min 40 s)
   * - ``signoff run signoff/conwy_bpu_eco.toml --release -j 8``
     - ``SIGNOFF PASS conwy_bpu_eco: 29 passed`` (11 min 41 s)

In these runs ``record`` passed as well, comparing with the
``runs/signoff.csv`` that the whole sign-off had just written. Release 1.0.1
is the design and flow of 35c763a, signed off by these runs; this record
was committed after them. No tag is made.

Not checked
-----------

- Antennas: the kit has no antenna rules, and sign-off marks the check not
  applicable.
- The read-back top's own GDS was not merged or run through the deck, and
  its rails join no strap.
