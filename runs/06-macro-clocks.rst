Run 06: macro clock pins
========================

The specification places every macro clock pin 40 +- 20 ps ahead of the
registers' mean arrival at SS and at FF, so that the macro inputs get their
50 ps of hold from the clock and not from delay on the data. The targets
script failed ``macro_clock_pins`` on the layout of run 04 (commit a12c5f4).

Cause
-----

The check read the clock-tree stage's DEF with parasitics estimated from
placement. Read back from a DEF, the clock nets lose their non-default
rules, so the estimate came out 24 ps slower than the same stage timed from
its database, and slower still at the write clocks. It showed the write
clocks up to 46 ps late, which is not what the routed block does. Timed on
the routed layout with sign-off's extraction, every pin was early, but by
too little:

- Each write clock hung on its clock gate, and the tree builder put a
  buffer of its own behind the gate. Gate and buffer cost two stages, and
  the stage's hook-up moved only the gate, to the tree level nearest the
  target, in steps of about 45 ps.
- A leaf that the hook-up moved high in the tree loaded that net with its
  long wire and delayed every register below it, so the mean moved after
  the choice (from 288.7 to 307.0 ps at SS in one trial).
- The keep-out after the north row's last unit started at the bimodal
  macro's edge, which covered the bimodal's own 12 um pin channel. Its
  leaves stood 30 um from its pins, and that wire delay, the same at both
  corners, takes a larger share of the lead at FF.
- The lead at FF is about half the lead at SS, because both come from cell
  delays. A pin that is 40 ps early at SS is about 20 ps early at FF.

Fix
---

- The bimodal's pin channel is open (the keep-out starts after the unit's
  own channel).
- In the clock-tree stage each macro clock pin gets its leaf beside the
  pin: a buffer for a read clock, and for a write clock the gate itself,
  without the tree's buffer. Each leaf is fed by a buffer of its own, placed
  beside the driver of a tree net within 140 um, so the long wire hangs on
  that buffer and not on the tree.
- The tree net, the leaf's size (buffers in RVT and LVT, gates ICGx1 to
  ICGx5) and the feed's size are chosen by timing each choice at both
  corners, for the smallest worst distance from 40 ps at either corner.
- The targets script now reads the routed DEF with sign-off's extraction of
  each corner, and fails when that extraction is missing.

Results
-------

Before: the layout of run 04 (a12c5f4). After: the trial run of the flow at
62b8ee4, identical in content to the clean-checkout run of run 09. Both
timed with sign-off's SS and FF extraction. Register mean 275.8 ps at SS and
147.1 ps at FF before, 279.3 and 151.2 after. Each cell gives the pin's
arrival in ps and, in brackets, its lead on the mean.

.. list-table::
   :header-rows: 1

   * - pin
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``u_bim/rclk``
     - 260.4 (15.4)
     - 224.1 (55.1)
     - 148.0 (-0.9)
     - 124.5 (26.6)
   * - ``u_bim/wclk``
     - 256.1 (19.7)
     - 224.0 (55.3)
     - 136.8 (10.4)
     - 114.6 (36.5)
   * - ``u_btb.g_way[0]/clk``
     - 255.9 (19.9)
     - 229.2 (50.1)
     - 143.5 (3.6)
     - 123.3 (27.9)
   * - ``u_btb.g_way[1]/clk``
     - 255.2 (20.6)
     - 229.7 (49.6)
     - 142.9 (4.2)
     - 115.9 (35.3)
   * - ``u_l0.g_macro[0]/rclk``
     - 232.5 (43.3)
     - 225.3 (54.0)
     - 125.7 (21.4)
     - 123.5 (27.7)
   * - ``u_l0.g_macro[0]/wclk``
     - 246.5 (29.4)
     - 232.4 (46.9)
     - 133.4 (13.7)
     - 118.3 (32.9)
   * - ``u_l0.g_macro[1]/rclk``
     - 232.4 (43.4)
     - 227.9 (51.4)
     - 125.6 (21.5)
     - 123.9 (27.2)
   * - ``u_l0.g_macro[1]/wclk``
     - 245.4 (30.4)
     - 235.8 (43.5)
     - 132.7 (14.4)
     - 121.1 (30.0)
   * - ``u_l0.g_macro[2]/rclk``
     - 254.0 (21.8)
     - 228.1 (51.2)
     - 136.4 (10.7)
     - 124.8 (26.3)
   * - ``u_l0.g_macro[2]/wclk``
     - 243.5 (32.4)
     - 234.0 (45.2)
     - 129.4 (17.7)
     - 120.0 (31.2)
   * - ``u_l0.g_macro[3]/rclk``
     - 265.2 (10.6)
     - 231.8 (47.5)
     - 142.6 (4.5)
     - 117.9 (33.3)
   * - ``u_l0.g_macro[3]/wclk``
     - 243.7 (32.1)
     - 232.5 (46.8)
     - 128.9 (18.2)
     - 121.2 (30.0)
   * - ``u_t1.g_macro[0]/rclk``
     - 251.9 (23.9)
     - 231.0 (48.3)
     - 138.7 (8.4)
     - 118.9 (32.3)
   * - ``u_t1.g_macro[0]/wclk``
     - 242.3 (33.5)
     - 234.9 (44.4)
     - 130.4 (16.7)
     - 112.9 (38.2)
   * - ``u_t1.g_macro[1]/rclk``
     - 257.8 (18.0)
     - 225.2 (54.1)
     - 141.1 (6.0)
     - 123.7 (27.5)
   * - ``u_t1.g_macro[1]/wclk``
     - 241.4 (34.4)
     - 232.3 (47.0)
     - 130.2 (16.9)
     - 111.9 (39.3)
   * - ``u_t2.g_macro[0]/rclk``
     - 251.9 (23.9)
     - 226.2 (53.1)
     - 140.4 (6.7)
     - 122.3 (28.9)
   * - ``u_t2.g_macro[0]/wclk``
     - 242.7 (33.2)
     - 234.3 (45.0)
     - 131.0 (16.1)
     - 119.7 (31.5)
   * - ``u_t2.g_macro[1]/rclk``
     - 252.1 (23.8)
     - 230.6 (48.7)
     - 140.5 (6.6)
     - 124.2 (27.0)
   * - ``u_t2.g_macro[1]/wclk``
     - 239.5 (36.3)
     - 233.5 (45.8)
     - 124.8 (22.3)
     - 119.8 (31.4)
   * - ``u_t3.g_macro[0]/rclk``
     - 248.5 (27.4)
     - 234.1 (45.1)
     - 132.3 (14.8)
     - 123.2 (28.0)
   * - ``u_t3.g_macro[0]/wclk``
     - 240.4 (35.4)
     - 238.5 (40.8)
     - 125.0 (22.1)
     - 120.3 (30.9)
   * - ``u_t3.g_macro[1]/rclk``
     - 259.7 (16.1)
     - 238.4 (40.9)
     - 138.9 (8.2)
     - 122.7 (28.5)
   * - ``u_t3.g_macro[1]/wclk``
     - 236.8 (39.0)
     - 234.0 (45.3)
     - 123.3 (23.8)
     - 117.2 (34.0)
   * - ``u_t4.g_macro[0]/rclk``
     - 249.4 (26.4)
     - 234.7 (44.6)
     - 134.4 (12.7)
     - 120.4 (30.8)
   * - ``u_t4.g_macro[0]/wclk``
     - 238.8 (37.0)
     - 233.9 (45.4)
     - 124.3 (22.9)
     - 116.6 (34.5)
   * - ``u_t4.g_macro[1]/rclk``
     - 257.8 (18.0)
     - 234.7 (44.5)
     - 138.9 (8.2)
     - 120.6 (30.5)
   * - ``u_t4.g_macro[1]/wclk``
     - 238.6 (37.2)
     - 233.9 (45.4)
     - 125.0 (22.1)
     - 116.9 (34.3)
   * - ``u_t5.g_macro[0]/rclk``
     - 246.2 (29.6)
     - 231.1 (48.2)
     - 130.9 (16.3)
     - 123.0 (28.2)
   * - ``u_t5.g_macro[0]/wclk``
     - 240.0 (35.8)
     - 237.5 (41.8)
     - 126.4 (20.7)
     - 114.6 (36.6)
   * - ``u_t5.g_macro[1]/rclk``
     - 257.2 (18.6)
     - 230.6 (48.7)
     - 136.8 (10.3)
     - 124.0 (27.2)
   * - ``u_t5.g_macro[1]/wclk``
     - 240.5 (35.3)
     - 236.5 (42.8)
     - 127.5 (19.7)
     - 118.0 (33.2)
   * - ``u_t6.g_macro[0]/rclk``
     - 234.4 (41.4)
     - 224.6 (54.7)
     - 127.6 (19.5)
     - 116.7 (34.5)
   * - ``u_t6.g_macro[0]/wclk``
     - 248.4 (27.4)
     - 224.3 (55.0)
     - 135.4 (11.7)
     - 119.4 (31.7)
   * - ``u_t6.g_macro[1]/rclk``
     - 245.4 (30.4)
     - 228.8 (50.5)
     - 133.9 (13.2)
     - 125.6 (25.6)
   * - ``u_t6.g_macro[1]/wclk``
     - 248.2 (27.6)
     - 229.4 (49.9)
     - 135.6 (11.5)
     - 119.6 (31.6)

Range of the 36 leads: 10.6 to 43.4 ps at SS and -0.9 to 23.8 ps at FF
before, 40.8 to 55.3 ps at SS and 25.6 to 39.3 ps at FF after.

Write pins of the 17 register files, from ``scripts/macro_write_hold.tcl``
at FF with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - pins
     - worst hold before (ps)
     - worst hold after (ps)
     - hold buffers before
     - hold buffers after
   * - ``waddr_in`` (119)
     - 23.7
     - 24.9
     - 1
     - 0
   * - ``wdata_in`` (1,088)
     - 25.6
     - 38.8
     - 25
     - 0
   * - ``wmask_in`` (1,088)
     - 32.8
     - 40.1
     - 0
     - 0
   * - ``wen_in`` (17)
     - 14.9
     - 20.7
     - 4
     - 2

Hold buffers in the whole block fell from 3,341 to 3,060. The base's
sign-off timing after the change: setup +43.0 ps, hold +6.1 ps, and no slew
miss. One trial on the way had chosen an ICGx1 for a write clock fed from
the root, and its 384 ps output slew failed sign-off's slew limit. The
choice now charges any slew over 200 ps at the pin.

Not checked: the leads of the ECO stepping are judged by ``make checks-eco``
in run 09, not here. The hold buffers are counted by name (``hold*``) in the
fan-in of the write pins, so buffers that the setup repair placed on those
paths are not counted.
