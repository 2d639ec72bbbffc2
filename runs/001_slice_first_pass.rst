Run 1: first pass of the slice to global route
==============================================

The full-size slice RTL went through synthesis, floorplan, grid, scan
insertion, placement, clock tree and global route with ``make slice-place
slice-grt slice-abstract`` at commit b918951, four threads, in about 17
minutes.

Synthesis gave 14,906 cells (3,959 flops, 26 clock gates, 35% LVT and 65%
RVT, no SLVT) and 2,106 um2 of standard cells, against the 21,000 cells that
the plan estimated. Because the slice is smaller than planned, the core that
48% utilization gives is 111.6 x 131.5 um (die 113.6 x 133.7 um) instead of
118 x 132 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS
     - TNS SS
     - Hold WNS FF
     - Utilization
   * - placement (ideal clock)
     - +4.6
     - 0
     - +10.0
     - 46.5%
   * - clock tree and repair
     - +5.9
     - 0
     - +6.0
     - 47.9%
   * - global route, after repair
     - -10.7
     - -144
     - +6.1
     - 48.0%

Global route left no overflow on M1 to M6. The register tree reached the
flops at 259.7 to 302.6 ps at SS (42.9 ps of skew), and 642 hold buffers were
added.

Every path that still misses after global route starts at ``scan_en`` and
ends at an SDFH scan-enable pin or a clock gate's SE pin. The flow's own
buffering of ``scan_en`` left -1,178 ps before repair, so the flow now builds a
balanced scan-enable tree (``flow/scan_enable_tree.tcl``) with its own short
branch to the clock gates, which brought it to -10.7 ps. The clock gates see
their clock early in the tree and each SDFH SE pin has a 53 ps setup time,
which is what is left to close.

The four SRAM clock pins arrive 22 to 52 ps after the register mean at SS.
They are taken off the clock net before the tree is built and fed by a short
buffer chain afterwards.

Not checked in this run: detailed routing, DRC, sign-off extraction and the
shift mode inside the flow.
