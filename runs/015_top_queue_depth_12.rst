Run 15: the top at QUEUE_DEPTH 12
=================================

Run 15 is ``make top-grt`` and then ``make top-gds top-image`` in
``build/gsu`` on 8 threads, from synthesis, against the slice views of
run 14. It carries every fix of the classes that run 11's sign-off left
open:

- ``scan_en`` is held at 0 by case analysis in ``func`` and timed live in
  ``shift`` at 10 ns, at both levels, and the routed repair no longer
  swaps the scan enable tree to SLVT;
- after the strip's clock tree is built, every clock gate copy or leaf
  buffer whose registers see more than 55 ps of slew at SS is split
  across its registers, and late leaf buffers are fed from a leaf that
  clocks gates (``flow/top/clock_leaves.tcl``);
- the grid takes the least M9 pitch that keeps its straps clear of the
  slice pin ends, 6.04 um here, which gives every slice 1,000 via stacks
  (700 in run 11), and the bump sources in ``signoff/gsu.toml`` are
  written from it by ``make bump-sources``;
- flat timing counts port delays from the register pin that the top's
  own constraints pick, as the top's sign-off does.

Synthesis counts 46,923 cells in the top. The die is 586.008 x 279.180 um
(163,602 um^2, under the 165,000 um^2 goal), with the strip 48.762 um
wide, channels of 10.422 um and a centre channel of 11.836 um::

    pdn: 16 slice pin ends, M9 pitch 6.04 um at offset 1.470 um with 0.386 um clearance
    pdn: 8000 slice pin crossings under M9, 1000 a slice, 0 without a via stack

Two false starts
----------------

With the wider slice the old grid (8 um M9 pitch at a 2 um offset) put
100 straps on slice pin ends with no via stack, and the grid's own check
stopped the run. The new pitch search was then taken in.

The first placement diverged after the global placer's second
timing-driven pass, at 19% overflow. The strip's cells spread over its
whole height, the wire length doubled (433k to 941k um) and setup read
-418 ps with ideal clocks. Earlier runs had detected the same divergence
and gone back to the point where that pass began, so the placer now stops
at 20% overflow (``PLACE_OVERFLOW``). The second placement ended at
468k um.

Stages
------

.. list-table:: Run 15 by stage (the flow's own timer, ps)
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - SS setup TNS
     - FF hold WNS
     - Note
   * - Placement (ideal clocks)
     - -0.5
     - -0.5
     - 0.0
     - 468k um of wire
   * - Clock tree
     - -29.9
     - -34.8
     - +9.7
     - 390 gate and buffer copies
   * - Global route
     - -94.9
     - -356.3
     - +8.7
     - 0 overflow
   * - Detailed route
     - -107.2
     - -10,099
     - +6.1
     - 0 violations, about 50 minutes
   * - Routed repair
     - -37.3
     - -37.3
     - +2.5
     - 2,224 swaps to SLVT, 345 cells slowed to RVT

Against run 11 the clock tree stage gained 27 ps of WNS and all but 35 ps
of TNS, since ``scan_en`` no longer counts in ``func``. The clock leaves
split 355 gates and buffers in the first round and 35 more in three
later rounds, and fed six late leaf buffers from gate leaves::

    clock leaves: round 0, worst slew 130.1 ps, latest 68.6 ps behind the mean, 355 slow and 6 late drivers, 355 split
    clock leaves: round 4, worst slew 55.0 ps, latest 82.8 ps behind the mean, 0 slow and 10 late drivers, 0 split

The one endpoint left after the routed repair is a scan stitch in the
functional mode. Chain 7 leaves ``u_slice_r0_c3`` at its ``scan_out[1]``
(808 ps, of which 495 ps inside the slice) and runs about 450 um back to
its tail flop in the strip through five repeaters, one segment of which
takes 289 ps. The scan input of a flop keeps its setup check while
``scan_en`` is held at 0, so the functional mode times this wire at
888.889 ps.

Stamps
------

``make doc-images`` was started in a second checkout of the same commit
that shares the build folder. The stamps hash the absolute paths of the
slice views, so that checkout found every stage stale and ran synthesis,
floorplan, grid, placement, clock tree and global route again before it
was stopped at the detailed route. These stages repeated exactly (the
same figures in every report, 468,270.4 um of wire after placement), and
the routed databases, the repair and the finished layout of run 15 were
not touched. The stamps of the detailed route and later stages now name
the other checkout, so the next ``make`` in ``build/gsu`` runs the detailed
route again.

Sign-off
--------

The whole ``signoff run signoff/gsu.toml --record`` gives SIGNOFF FAIL
with 25 checks passed. The clock and IR checks pass, so their rows of
run 11 leave signoff/pending, and the run failed on those rows only
because they no longer covered a miss::

    SIGNOFF FAIL gsu (not signed off): 25 passed; failed: ir, clocks, electrical; open: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 15
   * - Setup slack, SS
     - -10.0 ps (``scan_en`` into column 3)
     - -37.3 ps (one scan stitch into the strip)
   * - Hold slack, FF
     - +3.5 ps
     - +2.5 ps
   * - Clock pin slew at TT
     - 114.7 ps, 816 pins over 60 ps
     - 46.4 ps, none over
   * - Port register skew
     - 62.2 ps (44.4 allowed)
     - 28.3 ps
   * - Static IR drop, worst rail
     - 2.0% (VSS)
     - 1.95% (VDD, 13.7 mV), at most 2%
   * - Slew limit (electrical)
     - pass
     - 807 pins over at SS on 60 nets
   * - Die
     - 153,471 um^2
     - 163,602 um^2 (goal at most 165,000)
   * - DRC, LVS, gatesim, equivalence
     - pass
     - pass (DRC on 331 of 1,652 windows)
   * - Mutants (top)
     - 30 of 30, 18 of 20 control
     - 30 of 30, 19 of 20 control
   * - Power
     - 284.4 mW
     - 292.9 mW

The slew misses are new. Global route repaired slew on 296 nets, but the
database it saved already has nets over the limit on its own estimates,
and the routed layout raised them by about a third. Timed again on
``5_grt.odb`` with global-route parasitics and on ``final.odb`` with its
SPEF, at SS (an own probe, not kept):

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Global route
     - Routed
   * - ingress select (``net6565``)
     - 61
     - 444 ps
     - 606 ps
   * - ``net13337``
     - 68
     - 468 ps
     - 600 ps
   * - ``net1480``
     - 67
     - 347 ps
     - 425 ps
   * - ``net2118``
     - 60
     - 255 ps
     - 348 ps

So the slew repair at global route does not hold through the timing
repair that follows it, and its 15% margin is short of what the route
adds. The worst pin is on the chain 7 tail wire (833 ps at a repeater
input). The IR drop passes but with 0.05 points to spare, not
the 0.2 points aimed at.

Project checks on the same layout: channels pass (10.422 um, centre
11.836 um), SLVT 1.14% overall and 3.61% of the top's cells, and flat
timing fails only on the scan stitch (-44.0 ps at SS in ``func``), with
hold +5.7 ps at SS and +2.5 ps at FF and the shift mode passing.
``make scan-shift-top`` shifts all sixteen chains (2,849 to 2,851 flops)
of the final netlist correctly. ``make insertion-skew`` fails: every slice flop and SRAM sits at 437.4 to
539.7 ps, under the 600 ps cap, but the skew is 102.3 ps, because the
routed clock reaches columns 2 and 3 about 57 ps before columns 0 and 1,
where the clock tree stage had all eight pins within 4 ps.

Next
----

- Keep the repeaters of the scan stitch wires (``dont_touch`` after they
  are placed), or give each far chain a lock-up flop near its slice, so
  the stitch into the strip fits its cycle in ``func``.
- Repair slew again after the timing repair at global route, with a
  margin of about 40% for the routed wires, and report the slew
  violators of every stage.
- Balance the column buffers of the slice clock trunk on routed or
  global-route parasitics, not on placement estimates.
