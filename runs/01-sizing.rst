Run 01: first synthesis and the checkpoint depth
================================================

The full RTL was synthesized at the slow corner (0.63 V, 100 C) with every
register kept, RVT first and LVT and SLVT allowed, at the three checkpoint
depths. The counts come from ``build/conwy_bpu/synth/ckpt_depth.rpt`` of
the synthesis at commit c1e2e3a, made with the flow's own script.

.. list-table::
   :header-rows: 1

   * - ``CKPT_DEPTH``
     - cells
     - logic cells (no buffers, ties)
     - cell area (um2)
     - SLVT
   * - 6
     - 25,748
     - 25,729
     - 3,907
     - 2.3%
   * - 8
     - 27,123
     - 27,104
     - 4,176
     - 2.5%
   * - 12
     - 28,842
     - 28,823
     - 4,596
     - 2.6%

An earlier count on the first RTL (commit a0b5296, clock-only constraints,
RVT only) gave 24,187 cells at depth 8 and 27,590 at depth 12.

The plan expected about 50,000 cells. Every depth is far from it, so the
depth was set to 12, the nearest, and the planned size in the specification
was corrected to about 28,000 cells. Nothing was padded. With 6,180 um2 of
macros, the core for 52% starting utilization is about 20,700 um2, where the
plan had assumed 6,000 um2 of cells and a core of 171 x 137 um.
