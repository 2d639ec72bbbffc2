Run 17: the top with a spaced clock trunk, kept stitch repeaters and a holding slew repair
=========================================================================================

Run 17 is ``make top-gds`` in ``build/gsu`` on 8 threads, from placement,
at commit 3461f77, against the slice views of run 14. It takes on the
three classes that run 15 left open. Each fix comes from a reading of
run 15's routed database.

Causes in run 15
----------------

*Scan stitch.* Chain 7 leaves ``u_slice_r0_c3`` at ``scan_out[1]`` and
runs about 450 um back to its tail flop in the strip through a chain of
repeaters, 80 um apart. By the routed stage two of them were gone, and
one BUFx8 drove 54 fF of wire (374 ps for that segment, 833 ps of slew
at the next repeater). Timing repair's buffer removal had taken them
off. The head wire of chain 15 into ``u_slice_r1_c3`` had lost two in
the same way (576 ps of slew).

*Slew.* Global route repaired slew on 296 nets with a 15% margin, then
timing repair took 17 buffers off, and the design was routed again from
scratch. Its saved database already had 88 pins over the 320 ps limit,
and the extracted layout raised them by up to 36% (``net6565``, 61 loads,
444 to 606 ps).

*Insertion skew.* The slice clock trunk runs along the centre channel:
one buffer midway between each pair of columns, each driving the
column buffers on a 133 um M4 wire. Both halves are the same length,
and the global-route estimate gave each 25.6 fF. Extracted, the west
half had 22.0 fF and the east half 11.1 fF, because the west half runs
beside the strip's clock feed for its whole length and picks up its
coupling. Columns 0 and 1 were then clocked about 57 ps after columns 2
and 3 (slice pins at 272 and 216 ps at SS).

Fixes
-----

- The stitch repeaters are kept from repair (``dont_touch`` with the
  scan enable and reset repeaters), and their wires are routed on the
  clock layers, M4 to M7.
- Timing repair keeps every buffer (``-skip_buffer_removal``) at
  placement, clock tree and global route, so the slew repair stands.
- Global route repairs slew a second time after its new route, with a
  30% margin (``ROUTE_SLEW_MARGIN``), then repairs setup once more and
  routes again.
- The 14 trunk nets from the clock port to the slice pins and the
  strip's feed take a rule of three times the spacing on M4 to M7
  (``clock_trunk``).
- The routed repair trims each column's delay and column buffer by
  threshold flavour, so that its slice registers land nearest the
  strip's mean on the route's parasitics, and it swaps the driver of each
  net still over the slew limit to SLVT. Both are swaps that keep the
  route.

A first start of this run had the kept repeaters, the trunk rule and a
second slew pass at 40%, but the stitch wires stayed on the signal layers
and timing repair still removed buffers. At global route the second slew
pass inserted 1,263 buffers, setup read -65.4 ps with -3,117 ps of TNS,
and the head wire into ``u_slice_r1_c3`` still missed by 23 ps on M2 and
M3 after repair. That stage then stopped on its own script, which had
been edited while it ran. The remaining changes went in, the margin came
down to 30%, and the run started again from placement.

Stages
------

.. list-table:: Run 17 by stage (the flow's own timer, ps)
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
     - 468k um of wire, as in run 15
   * - Clock tree
     - -17.3
     - -22.7
     - +9.7
     - 390 gate and buffer copies
   * - Global route
     - -20.6
     - -112.8
     - +9.1
     - 0 overflow, 456 and 595 slew buffers in two passes
   * - Detailed route
     - -80.8
     - -7,006
     - +6.0
     - 0 violations, about 45 minutes
   * - Routed repair
     - +0.3
     - 0
     - +5.5
     - 2,053 threshold swaps, 356 cells slowed to RVT

The routed repair found 36 pins over the slew limit and cleared them by
swapping 8 drivers to SLVT::

    eco: 36 pins over the slew limit, 8 drivers swapped to SLVT, 0 pins over now, hold WNS 5.5 ps

With the trunk rule the four columns came out of the route within 4 ps
of each other, and the trim moved each a little earlier toward the
strip's registers::

    eco: column 0 trunk BUFx12_ASAP7_75t_SL BUFx4_ASAP7_75t_SL, slice pins 230.2 to 230.5 ps before, 219.8 to 220.1 ps after, strip registers 480.7 ps
    eco: column 2 trunk BUFx12_ASAP7_75t_SL BUFx4_ASAP7_75t_SL, slice pins 234.2 to 234.5 ps before, 224.1 to 224.4 ps after, strip registers 480.7 ps

Tried on run 15's routed database, the same trim moved columns 2 and 3
by +18 ps and columns 0 and 1 by -11 ps, the most that the flavours give,
which would have left about 27 ps between the pairs.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15
     - Run 17
   * - Flat timing, ``func`` at SS
     - -44.0 ps setup
     - +0.3 ps setup, +10.2 ps hold
   * - Flat timing, ``func`` at FF
     - +2.5 ps hold
     - +5.5 ps hold
   * - Flat timing, ``shift``
     - pass
     - pass (hold +10.2 ps at SS, +5.5 ps at FF)
   * - Insertion over every slice flop and SRAM
     - 437.4 to 539.7 ps, 102.3 ps of skew, fail
     - 441.4 to 490.8 ps, 49.4 ps of skew, pass
   * - Channels
     - 10.422 um, centre 11.836 um
     - 10.422 um, centre 11.836 um
   * - SLVT share
     - 1.14% overall, 3.61% of the top
     - 1.05% overall, 3.22% of the top
   * - Scan shift, 16 chains
     - pass
     - pass (2,849 to 2,851 flops)
   * - Top floorplan
     - pass
     - pass

Two new scripts write figures of the bus plan from this build.
``make bus-plan-tables`` writes its slack tables from the flat timing
summaries, and stops when a summary or a slice's line is missing (seen
on a folder without summaries, and on the ``shift`` summaries, which
hold no boundary lines). ``scripts/measure_lane_layers.py`` reads the
lane wires of each slice from the routed database, and fails on a
database without wires (seen on ``3_place.odb``: 4,180 lane nets have no
wire).

Sign-off
--------

The first whole ``signoff run signoff/gsu.toml --record`` on run 17 passed
every check and failed only on the four rows of signoff/pending, under
which nothing failed any more::

    FAIL  slack        30 of 31 items passed, 160 s
            fail pending/*: nothing fails under the pending row gsu:slack: remove the row

With the rows removed, the second whole run gives::

    SIGNOFF PASS gsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 17
   * - Setup slack, SS
     - -37.3 ps (scan stitch into the strip)
     - +0.3 ps (``_78049_/QN`` to ``_81338_/D``)
   * - Hold slack, FF
     - +2.5 ps
     - +5.5 ps
   * - Slew limit (electrical)
     - 807 pins over at SS on 60 nets
     - pass
   * - Clock pin slew at TT
     - 46.4 ps
     - 53.5 ps, none over 60 ps
   * - Port register skew, SS
     - 28.3 ps
     - 29.8 ps (44.4 ps allowed)
   * - Mean clock arrival at the top's registers, SS, TT, FF
     - 521.3, 406.6, 339.6 ps
     - 480.7, 371.0, 307.7 ps
   * - Static IR drop, worst rail
     - 1.95% (VDD)
     - 1.95% (VDD, 13.7 mV), VSS 1.92%
   * - DRC, LVS, gatesim, equivalence
     - pass (DRC on 331 of 1,652 windows)
     - pass (DRC on 331 of 1,652 windows)
   * - Mutants (top)
     - 30 of 30, 19 of 20 control
     - 30 of 30, 19 of 20 control
   * - Coverage (top)
     - 99.6% lines, 98.7% branches
     - 99.6% lines, 98.7% branches
   * - Power at TT
     - 292.9 mW
     - 293.1 mW
   * - Standard-cell area
     - 8,053 um^2
     - 8,147 um^2

The clock pin slew rose by 7 ps at TT, within its limit, and the trunk's
spacing moved every register earlier by about 40 ps. The IR drop is
unchanged, since the grid is the same. The DRC deck still runs on the
sample of 331 windows that sign-off draws by default, so 1,321 windows
of the top were not checked by it. Four more draws of the deck on the
same GDS (``signoff run signoff/gsu.toml --only drc --seed N`` for N = 1
to 4, each of 331 windows) also pass. The windows of different draws
overlap. ``scripts/drc_window_union.py`` finds each window file's square
on the die's 59 x 28 grid and counts 858 distinct windows in the five
draws (51.9%), so the whole die is still not known to be clean::

   drc windows: build/gsu/signoff-whole 331 windows, 331 distinct so far
   drc windows: build/gsu/drc-seed1 331 windows, 491 distinct so far
   drc windows: build/gsu/drc-seed2 331 windows, 628 distinct so far
   drc windows: build/gsu/drc-seed3 331 windows, 755 distinct so far
   drc windows: build/gsu/drc-seed4 331 windows, 858 distinct so far
   drc windows: 5 draws cover 858 of 1652 windows (51.9%)

Given one window's file twice, the script stops with ``FAIL, ... has 2
files but 1 distinct windows``.

``make handoff`` then wrote all 18 views again from run 17 and run 14,
and its GDS check found the slice's layout in all eight places.

Not done
--------

- The release run of a clean checkout (``make signoff`` with ``build/``
  empty) has not been made. Run 17 was built in ``build/gsu`` from
  placement, on the synthesis and floorplan of run 15.
- The stitch repeaters can no longer be resized, so any later change
  that slows those wires must be met by the repeater spacing.
