Run 5: scan paths and the clock tree of the top
=================================================

Run 2 left the placed top at -317.9 ps, every miss on a scan path timed in
the functional mode. This run reworked the scan stitching and both
``scan_en`` trees, moved two pins, and built the top's clock tree. It was
made with ``make top-place top-grt`` on 8 threads. Trials A and B below used
the slice views written from the routed slice at 21:08, and trials C and D
and the clock tree those of the slice's second pass (larger hold margin),
written at 23:05. Figures are the flow's own timer with placement or
global-route estimates, at ideal clocks up to placement.

Placement
---------

Four placements were made, each after reading the worst paths of the last.

Trial A kept the pins of run 2. Each chain now ends on a tail flop, the top
flop nearest its ``scan_out`` pin, so the slice's scan output reaches the
top across a full cycle, and the head and tail wires run through repeaters
placed along the strip gap and the centre channel. The ``scan_out`` misses
were gone, and the worst path became the slices' ``scan_en``:

::

   u_slice_r0_c3/scan_en (gsu_slice)     599.21  746.11 -146.90 (VIOLATED)

From the pin under the strip to column 3 is about 590 um of channel (up the
strip gap, then east along the centre channel). The route took 446 ps where
the budget leaves 299 ps at ideal clocks, and about 245 ps once the top's
registers sit some 260 ps after the slice pins. No repeated wire on the
estimated layer values covers 590 um in that time (about 0.6 ps/um was
measured), so the pin was moved.

Trial B placed ``scan_en`` on the south edge 2.4 um east of ``clk``, in the
channel between columns 1 and 2. The slices' trunk rises to the centre
channel and runs west and east with a tap at each column (326 um to the far
columns). The top's tree keeps its root at the east edge of the strip, level
with the centre channel, fed through repeaters along the centre channel.
The same trial found that ``place_pins`` had moved ``clk`` to the east edge
(549.6, 135.1 um) in run 2, because it re-places pins whose status is
PLACED. Both pins are now placed after ``place_pins``, at (301.929, 0) and
(304.329, 0). Worst path -30.2 ps, on the top flops' ``scan_en``.

Trial C took the new slice views and a three-level tree (fanouts 24, 24,
16): -52.6 ps, because one buffer drove sixteen loads spread over half the
strip. Trial D went back to four levels (16, 16, 8, 4) and splits each group
across its longer side, which suits the 49 x 279 um strip. That is the new
``SCAN_ENABLE_SPLIT = longest`` of the common scan-enable script; without
the setting the script behaves as before, so the slice is unchanged.

.. list-table:: Placement, SS setup at ideal clocks
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Hold WNS FF (ps)
     - Worst endpoint
   * - Run 2
     - -317.9
     - -3,127
     - +0.8
     - ``scan_out[7]``
   * - Trial A
     - -146.9
     - -630
     - +0.8
     - ``u_slice_r0_c3/scan_en``
   * - Trial B
     - -30.2
     - -79,862
     - +0.7
     - top flop SE
   * - Trial C
     - -52.6
     - -177,274
     - +0.6
     - top flop SE
   * - Trial D (kept)
     - -38.7
     - -223,659
     - +0.8
     - top flop SE

Trial D meets the placement bar of -45 ps. Its worst path spends 315 ps
from the pin to the tree's root (pin buffer, two repeaters up the channel,
three along the centre channel) and 226 ps in the tree.

The chain order is now: ``scan_in[k]``, head k (588 or 589 top flops), slice
k/2 chain k mod 2, tail k (one top flop), ``scan_out[k]``.

Clock tree
----------

The clock pin drives a buffer at the pin, which rises 134 um to the centre
channel. From there one branch runs west along the centre channel to a feed
buffer at the east edge of the strip, and a balanced tree feeds the slices:
one buffer midway between each pair of columns, then one per column that
clocks the pins of both rows. The tree builder sees only the strip: it is
run with a temporary clock on the feed buffer's output, deleted afterwards.
Delay buffers then go ahead of each column buffer until the slice registers
(pin arrival plus the slice's 260 ps) meet the strip's registers, but the
slice pins stay below 314 ps, so that the latest slice register (276 ps
after its pin) stays 10 ps under the 600 ps cap.

The stage read, with placement estimates after repair (6,354 hold buffers):

::

   cts: 2 delay buffers for the slices, slice pins 298.3 to 301.9 ps, slice registers near 560.2 ps, strip registers 575.6 ps mean
   corner SS registers 9435 latency_ps min 541.6 mean 575.6 max 657.6 skew_ps 116.0
   corner FF registers 9435 latency_ps min 350.7 mean 368.7 max 442.7 skew_ps 92.0

.. list-table:: Insertion at global route (SS, ps, from ``clk``)
   :header-rows: 1

   * - Sinks
     - Earliest
     - Mean
     - Latest
   * - Slice clock pins (8)
     - 310.8
     - 312.7
     - 314.5
   * - Slice registers and SRAMs (pin plus 242.9 to 278.4)
     - 553.7
     - 574.7
     - 592.9
   * - Top registers (9,435)
     - 546.2
     - 580.6
     - 653.8

The slice figures inside the pin are the slice's own, from its routed
database (registers 242.9 to 277.1 ps, SRAMs up to 278.4 ps at SS). The
flow's settings still carry the earlier slice's 260 ps mean and 276 ps
latest, so the cap margin is 7 ps rather than the intended 10 ps. Every
slice register and SRAM stays under 600 ps, and their spread across all
eight slices is 39.2 ps. At FF the slice pins read 201.2 to 204.8 ps and
the top registers 352.2 to 436.6 ps. The top's own registers spread over
107.6 ps, most of it between registers behind clock gates and those on the
ungated branch, which the tree builder delays by five buffers to match.

Clock gates are the weak point. The tree builder puts the 69 clock gates on
a short tree of their own and gives each gated net two or three levels, so a
gate's clock pin arrives about 240 ps before the registers' mean. Every path
into a gate's enable or test enable loses that much: before repair, the test
enables of the router's hold gates missed by -245 ps and the functional
enables by -215 ps in a trial tree.

In a trial tree built with each gated net as a tree of its own, the gated
nets measured 60.7 to 119.0 ps from the gate's output to their registers and
the ungated registers 162.0 ps from the feed buffer, so even a gate hung at
the best point of the ungated tree would be clocked about 130 ps before its
registers. That trial hung every gate on the feed net and was not kept.

The ``scan_en`` paths cannot close with this floorplan and a 300 ps input
budget in the functional mode. From the pin beside the clock, the top's
registers need about 315 ps to the strip and 225 ps in the tree, which is
the whole 507 ps left, and the clock gates are clocked 240 ps earlier still.
From a pin under the strip, the slices need 590 um in about 245 ps. A two
cycle path on ``scan_en`` in the functional mode, or a register stage on it
in each region, would close both; either is a change to the specification.

Global route
------------

The first global route had no overflow. Setup repair inside an incremental
route then stopped:

::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (44, 421) usage=65535 limit=3400

The stage now repairs on the global-route parasitics and routes the whole
design again. Setup repair moved WNS from -221.5 to -213.7 ps in eight
minutes, and hold repair added 128 buffers.

.. list-table:: Clock tree and global route
   :header-rows: 1

   * - Stage
     - WNS SS
     - TNS SS
     - Hold WNS SS / FF
     - Overflow
     - Cell area (um2)
   * - Clock tree (placement estimate)
     - -155.8
     - -1,047,623
     - +12.9 / +9.7
     - ``-``
     - 8,463.1
   * - Global route, before repair
     - -221.5
     - -1,684,271
     - -5.0 / +0.9
     - 0
     - 8,463.1
   * - Global route, after repair
     - -215.6
     - -1,641,806
     - +3.9 / +4.9
     - 0
     - 8,476.4

At global route, 9,512 endpoints fail on paths from ``scan_en`` (worst
-215.6 ps, a router clock gate's test enable) and 1,240 on paths from
registers (worst -167.8 ps). The worst register path is a functional enable
of a router clock gate, launched at 659.0 ps and checked against a gate
clock pin at 404.9 ps.

Not checked
-----------

Detailed routing was started from this global route and had not finished
when this record was written. The insertion figures of the slice registers add the slice's own figures
(239.7 to 275.9 ps at SS, from its routed database) to the pin arrivals.

Flat timing trial
-----------------

``make flat-timing FLAT_TOP_STAGE=5_grt`` timed both netlists flat, with
the routed slice's SPEF under each of the eight instances and the top's
wires estimated from placement on the globally routed database. It is a
trial, not the flat timing over the routed layout:

::

   flat_timing: flat func SS setup_wns_ps -139.3 setup_tns_ps -1409251.8 hold_wns_ps 5.0 hold_tns_ps 0.0
   flat_timing: flat func FF setup_wns_ps 90.2 setup_tns_ps 0.0 hold_wns_ps 6.5 hold_tns_ps 0.0
   flat_timing: flat shift SS setup_wns_ps 6269.6 setup_tns_ps 0.0 hold_wns_ps 13.0 hold_tns_ps 0.0
   flat_timing: flat shift FF setup_wns_ps 6492.0 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0

The worst paths are the same as the flow's: the enables and test enables
of the router's clock gates and ``scan_en`` into the top's flops. Every
lane between the top and a slice, and between neighbouring slices, has
positive slack (worst +22.3 ps setup at SS and +22.3 ps hold at FF, both
at ``u_slice_r0_c0``), and the slices' ``scan_en`` pins read -27.2 to
-109.8 ps in columns 0, 2 and 3.
