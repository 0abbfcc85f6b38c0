Run 04: whole sign-off runs on the routed layout
================================================

The sign-off command was run whole four times on the routed layout of the
RTL at c1e2e3a, each time after a flow change that the previous run called
for. The last run is the one recorded in ``signoff.csv``.

First run (flow 7ffb4d3)
------------------------

25 checks passed. It failed ``lvs`` and ``ir``::

    fail wells: 6157 n-wells reach no tap (fill every row)
    fail drop/VDD: 4.4129 % (at most 3), 30.9 mV at u_l0.g_macro[1].u_ram.u_mem
    fail drop/VSS: 4.4213 % (at most 3), 30.9 mV at u_l0.g_macro[1].u_ram.u_mem

No row was filled, so the n-wells of gaps between cells reached no tap. The
drop sat at the four level-0 macros (4 mW each) and ran along 21.6 um of M8
and M7 from the nearest M9 strap. Fill cells of each threshold type now go
in after routing, and the M7, M8 and M9 straps are at 10.8 um.

Second run (24d3e13)
--------------------

``lvs`` and ``ir`` passed (drop 1.19%, map in ``ir_drop_vdd.png``), and
``electrical`` failed::

    fail slew/func/SS: 31 pins over; worst u_ckpt.g_slot[5].u_late_gate.u_icg/SE 0.3371 ns (at most 0.32)

The mission constraints hold ``scan_mode`` at 0, so no repair looked at the
slew of its net, a BUFx2 driving 31 clock-gate test enables across the die.
The net is now repaired with the case analysis lifted and its buffers made
BUFx6f. A wire-length limit on the whole repair also fixed it but left one
router short, so the fix was kept to this net.

Third and fourth runs (aceefd7, then 98a33ab with clk_core moved)
-----------------------------------------------------------------

The third run passed 27 checks and failed only the workload goal. The
fourth followed the move of ``clk_core`` to the middle of the south edge,
where the plan puts it, and ended::

    SIGNOFF OPEN conwy_bpu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - third run
     - fourth run
   * - setup slack, worst mode and corner
     - +67.1 ps
     - +44.0 ps
     - +37.6 ps
   * - hold slack
     - +7.4 ps
     - +8.2 ps
     - +8.8 ps
   * - IR drop
     - 4.42%
     - 1.19%
     - 1.19%
   * - n-wells without a tap
     - 6,157
     - 0
     - 0
   * - slew violations
     - 0
     - 0
     - 0
   * - power (typical, workload)
     - 145.0 mW
     - 145.0 mW
     - 145.0 mW

Own checks
----------

``make checks`` passes the four-state reset run on the RTL and the
synthesized netlist, the scan shift through all 17 chains (16 of 537 or 538
flops on ``clk_core``, 73 on ``clk_cfg``), utilization and SLVT share. The
port registers of every edge lie within 18.9 ps of the mean arrival at SS
and FF (42 to 62 ps before ``clk_core`` moved to the middle of the south
edge). The macro clock pins fail their target: the read clocks lead the
flops by about 40 ps as planned, but the write clocks behind their clock
gates arrive up to 29 ps (SS) and 46 ps (FF) after the mean. This stays open
in the pending list.
