Run 02: first layout, placement to GDS
======================================

The design at commit c1e2e3a (``CKPT_DEPTH`` 12) went through the whole
flow on the planned floorplan: core 162.00 x 129.60 um, die 166.32 x 133.92
um, aspect 1.25, starting utilization 51.3% (the nearest to 52% that the
2.16 um height step allows). Figures are the flow's own reports at the slow
corner with 5% OCV, 10% on the macros and 30 ps setup uncertainty.

Placement
---------

Placed worst setup slack was +102 ps with ideal clocks, so no RTL change
was needed for timing. The worst paths were the 32-bit ``BLOCKS`` counter
increment, the T3 hit through the provider select to the return-stack push
(25 levels, +119 ps) and the redirect id match in the update stage
(+119 ps). The level-0 loop::

    u_l0.g_macro[0].u_ram.u_mem/rdata_out[61] (fakeregfile_128x64)  239.80
    u_l0.g_macro[0].u_ram.u_mem/raddr_in[0]   (fakeregfile_128x64)  656.57
                                                  330.13   slack (MET)

That leaves 417 ps of select, XOR and wire through 9 cells against the
742 ps budget of the specification.

Routing
-------

The first detailed route left 1,740 violations, all on M4 and V5 at five
macro pin edges, where an M5 track crossed the column of M4 pins. The macros
were moved by a few sites so that no M5 track crosses a pin edge, which
made the channels 11.89 to 12.17 um wide instead of exactly 12. The next
route ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack
     - hold slack
     - notes
   * - placement (ideal clocks)
     - +102.1 ps
     -
     - 31,843 cells, SLVT 4.5%
   * - clock tree and repair, SS and FF
     - +22.6 ps
     - +10.0 ps
     - 2,544 hold buffers, clk_core skew 17.4 ps
   * - global route
     - +41.4 ps
     - +11.4 ps
     - no overflow
   * - detailed route, extracted
     - +57.8 ps
     - +7.2 ps
     - 0 router violations, before: 1,740

The macro read clocks arrive at a median of 270 ps against 313 ps for the
flops, about 42 ps early as planned. The placed netlist was proved equal to
the RTL by the equivalence check.
