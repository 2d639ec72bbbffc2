Run 2: first pass of the top to global route
============================================

The top went through synthesis, floorplan, grid, scan insertion, placement
and global route with ``make top-grt`` at commit 378d5e1, using the views of
the slice from run 1 (written from its global-route database). The clock
tree of the top was not built, so every figure below is at ideal clocks.

Synthesis gave 47,018 cells (9,435 flops, 69 clock gates, 6,413 um2, 42.5%
LVT and 57.5% RVT), against the 14,000 that the plan estimated. Most of the
difference is the router's 32 row slots of 141 bits with their four-lane
muxes and the 32 result-buffer entries, and the floorplan script sizes the
strip from this area: it came out 48.8 um wide, so the die is 549.7 x
279.5 um instead of 552 x 276 um. The channels are 10.4 um (centre 12.1 um),
and all 3,762 lane crossings between slices are straight.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS
     - TNS SS
     - Hold WNS FF
     - Overflow
   * - placement
     - -317.9
     - -3,127
     - +0.8
     - ``-``
   * - global route (estimate)
     - -534.3
     - -7,579
     - ``-``
     - 0

Every failing endpoint is on a scan path timed in the functional mode:

- ``scan_out[k]`` is driven by the last flop of a slice chain, whose pin
  sits in the centre channel, and must reach the south pins under the strip
  within the 300 ps output budget (-318 ps).
- ``scan_en`` reaches the SE pins of 9,435 top flops through one shared tree
  (-391 ps at the global-route estimate) and the slices' pins (-39 ps).
- The segment net into one slice's ``scan_in`` was left as a 773 ps
  unbuffered wire by repair.

Functional paths meet: +3.1 ps between top registers (12 logic levels), +233
ps into the slice lanes, +143 ps on ingress and +220 ps on egress.

The next run should end each chain on a top flop placed near its
``scan_out`` pin instead of on the slice's last flop, give the top's flops a
``scan_en`` tree of their own, and buffer the segment nets before repair.
The clock tree, detailed routing and the IR-drop run were not run.
