Sucrose-GSU integration notes
=============================

Sucrose-GSU is one group-sum unit of the query accelerator, a hard
block in ASAP7 that runs at 1.125 GHz. It sits between the
scan-and-filter engine, which feeds ``s_axis`` on its west edge, and the
DMA engine, which takes ``m_axis`` on its north edge. The accelerator
carries four such units, one per query pipeline. This note tells you
what you need to place one, clock it, power it, test it and close the
paths to its neighbours. Port behaviour is in the Sucrose-GSU interface
specification, and the structure and its derivations are in the
Sucrose-GSU specification.

Figures name the run that made them. The timing, clock, power and
IR-drop figures come from run 29 (commit 8fb8a19), the latest sign-off
of both levels, at ``QUEUE_DEPTH`` 12, so each slice queue holds 12
rows. The outline, pins, scan chains and grid of run 29 are those of
run 17, the top of release 1.0, which those tables name. Figures of run
11 and run 4, at depth 8, are kept beside them where they help.

Outline and pins
----------------

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 17 with run 14
   * - Die, width x height
     - 549.72 x 279.18 um
     - 586.008 x 279.180 um
   * - Slice, width x height
     - 113.562 x 133.650 um (run 4)
     - 122.634 x 133.650 um (run 14)
   * - Top strip along the west edge, width
     - 48.762 um
     - 48.762 um
   * - ``clk`` pin, distance from the west edge
     - 301.941 um
     - 320.085 um
   * - ``s_axis`` pins, distance from the south edge
     - 105.66 to 167.68 um
     - 105.66 to 167.68 um

The block's abstract obstructs M1 to M9 over the whole die, so no chip
signal can be routed across it. Inside, signals use M2 to M7, and M8
and M9 carry power only. Every signal pin sits on a die edge.

.. list-table:: Pins
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Position in run 17
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``
     - 647
     - west
     - M4
     - a 62 um band near the middle of the edge
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - 67
     - north, over the top strip
     - M5
     - 41.34 to 47.68 um from the west edge
   * - ``rst_n``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - south, under the top strip
     - M5
     - 44.60 to 47.68 um from the west edge
   * - ``clk``
     - 1
     - south, at the channel between slice columns 1 and 2
     - M5
     - 320.085 um from the west edge
   * - ``scan_en``
     - 1
     - south, beside ``clk``
     - M5
     - 2.4 um east of ``clk``
   * - ``VDD``, ``VSS``
     -
     - M9 straps over the whole die
     - M9
     - see Power

The pin placer was free to use the whole west edge for ``s_axis``, and
in runs 11 and 17 it gathered the pins into one band (see the outline
above). Take their heights from
the LEF of the build that you integrate.

Clock
-----

``clk`` is the only clock. It runs at 888.889 ps in ``func`` and 10 ns
in ``shift``, with 30 ps of setup and 8 ps of hold uncertainty and 5%
on-chip variation. The pin is on the south edge. From there the tree
rises in the channel between columns 1 and 2 to the centre channel and
runs along it to the eight slice clock pins and west into the top strip.
The top's own registers are balanced to the slice registers, not to the
slice clock pins.

.. list-table:: Clock insertion from the ``clk`` pin (run 29, flat, extracted, ``make insertion-skew``)
   :header-rows: 1

   * - Sinks
     - SS
     - FF
     - Limit
   * - Every flop and SRAM of every slice (36,200)
     - 429.7 to 488.7 ps, skew 59.0 ps
     - 269.3 to 309.9 ps, skew 40.6 ps
     - at most 600 ps, skew under 100 ps
   * - The top's own registers (9,435)
     - 445.9 to 513.4 ps, skew 67.5 ps
     - 286.0 to 330.3 ps, skew 44.3 ps
     -

Port budgets count from the mean clock arrival at the top's own
registers, at each corner. You must clock the registers of your engines
that face the block from the same root, with the same latency from it
as that mean, because a budget counted from the ``clk`` pin would
ignore both trees. Sign-off measures the mean and allows a register at
a port to stand at most 44.4 ps from it.

.. list-table:: Mean clock arrival at the top's registers, from the ``clk`` pin (sign-off)
   :header-rows: 1

   * - Corner
     - Run 11
     - Run 29
   * - SS
     - 502.6 ps
     - 478.3 ps
   * - TT
     - 388.5 ps
     - 369.2 ps
   * - FF
     - 322.4 ps
     - 306.4 ps

In run 29 the port register furthest from the mean is 31.0 ps away at
SS, 23.1 ps at TT and 18.9 ps at FF, and none of the 1,391 port
registers is over.

Port budgets
------------

Each budget is the input or output delay that your side of the path
may use, counted from the mean arrival above. Both streams are
registered at the pins of the block on both sides of the handshake, so
no path runs combinationally from an input to an output. The block is
signed off with a ``BUFx4_ASAP7_75t_R`` driving every input, ``clk``
included, and 5 fF on every output. The Liberty views are written
without the driving cell.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Input and output delay, max
     - Left inside the block (858.9 ps - delay)
   * - ``s_axis_*`` (west)
     - 360 ps
     - 498.9 ps
   * - ``m_axis_*`` (north)
     - 450 ps
     - 408.9 ps
   * - ``rst_n``, ``scan_in``, ``scan_out`` (south)
     - 300 ps
     - 558.9 ps
   * - ``scan_en`` (south)
     - held at 0
     -

Every port has 3,000 ps in ``shift``, ``scan_en`` included. Minimum
delays are 0 ps, so your hold margin is the block's own register hold
and the 8 ps hold uncertainty. The derivations are in the Sucrose-GSU
specification, section Port budgets.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. The block has no
reset synchronizer, so you must deliver a reset that is already timed
to ``clk``. It is registered twice in the top and once more at the
input of every slice, and every part of the block leaves reset on the
same edge, three edges after the first edge at which ``rst_n`` is
sampled high.

Hold ``rst_n`` low for at least three rising edges. A longer reset only
delays the release. ``s_axis_tready`` falls one edge after ``rst_n`` is
first sampled low and rises three edges after it is first sampled high.
``m_axis_tvalid`` falls two edges after ``rst_n`` is first sampled low,
possibly without a transfer. A reset discards every row and result in
flight and ends an open query or close without a trailer.

Reset does not clear the SRAMs. Each slice then sweeps its 512 records
to zero, which takes about 1,030 cycles. Rows that you send meanwhile
wait in the slice queues, and the stream stalls only once one slice
holds 15 rows, its 12 queue entries at ``QUEUE_DEPTH`` 12 and the
router's three holding entries. The timeline at the ports is in the
Sucrose-GSU interface specification, section Reset.

Scan
----

Every flop is a scan flop, and every clock gate takes ``scan_en`` as
its test enable, so every register shifts. The block has sixteen
chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain k runs through a
head of 588 or 589 of the top's flops, then through chain k mod 2 of
slice k / 2 (integer division), and ends on one top flop placed next
to the ``scan_out[k]`` pin. Slice s is ``u_slice_r{s/4}_c{s mod 4}``.

.. list-table:: Scan chains (run 17, and the same in run 29)
   :header-rows: 1

   * - Chains
     - Slice
     - Flops per chain
   * - 0, 1
     - ``u_slice_r0_c0``
     - 2,849 and 2,851
   * - 2, 3
     - ``u_slice_r0_c1``
     - 2,850 and 2,850
   * - 4, 5
     - ``u_slice_r0_c2``
     - 2,850 and 2,851
   * - 6, 7
     - ``u_slice_r0_c3``
     - 2,849 and 2,851
   * - 8, 9
     - ``u_slice_r1_c0``
     - 2,850 and 2,850
   * - 10, 11
     - ``u_slice_r1_c1``
     - 2,850 and 2,851
   * - 12, 13
     - ``u_slice_r1_c2``
     - 2,849 and 2,851
   * - 14, 15
     - ``u_slice_r1_c3``
     - 2,850 and 2,851

The slice chains are 2,260 and 2,261 flops in run 14, and each top chain
adds its head of 588 or 589 flops and its tail flop.

Each flop feeds its inverted output to the next scan input, so a chain
with an odd number of flops delivers its pattern inverted. Shift at
10 ns (100 MHz) with ``scan_en`` at 1.

You must hold ``scan_en`` at 0 in functional operation and change it
only while ``clk`` runs at the 10 ns test period, for shift and capture
alike. Since commit 60cdfbc the ``func`` mode holds ``scan_en`` at 0 by
case analysis, and only the ``shift`` mode times it, at 10 ns.

``make scan-shift-top`` shifts a random pattern through all sixteen
chains of the top netlist with the slice netlist in each of its eight
copies. It passed on the routed top of run 29. The simulation has no
delays, so it checks the order and length of the chains, and the
``shift`` mode of sign-off checks their timing.

Power
-----

The block has one supply pair, VDD and VSS, always on. The top's M8/M9
mesh covers the die, and its vertical M9 straps are where you connect
the supply. In run 17 the straps are 1.6 um wide on a 6.04 um pitch
per net, chosen clear of the slice pin ends, with the first VSS strap
centred 1.47 um from the west edge and VDD half a pitch later, and they
run the full height of the die. The LEF shows each strap as a pin only at the north
and south die edges, with the rest of M9 under the obstruction, so take
the whole straps from the GDS.

The grid is analysed with VDD and VSS bumps, each net on a 50 um pitch
over 16 um pads, with the VSS array offset by half a pitch in x and y.
Each M9 strap under a pad is fed at several points, which gives 420
points for VDD and 405 for VSS in run 17 (``make bump-sources`` writes
them into the sign-off configuration). The drop above the bumps is
the chip's.

.. list-table:: Static IR drop, share of the 3% per rail
   :header-rows: 1

   * - Level
     - Share
     - Measured
   * - Top
     - 2%
     - 1.95% (13.7 mV) on VDD and 1.92% (13.5 mV) on VSS (run 29)
   * - Slice
     - 1%
     - 0.54% (3.79 mV) on VSS (run 29)

For the power and IR-drop analyses each ``fakeram_256x128`` is taken to
draw 4 mW and each ``fakeram_256x64`` 2.5 mW, which is 13 mW per slice
and 104 mW for the 32 macros. These figures are assumed, so power and
IR drop are estimates. Sign-off gives 293.8 mW at TT on the sustained
workload for run 29, of which 276.6 mW is the eight slices at the
34.58 mW of the slice's own sign-off each.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff``,
checks the SDC files against sign-off and lists every file with its
source and checksum in ``manifest.txt``. In run 29 it wrote and
checked all 32 files. The top's netlist and
SPEF stop at the slice boundary, so you need the slice's with them to
time the block flat.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``gsu.gds``, ``gsu_slice.gds``
     - full layout, checked to hold the slice's layout in all eight places
   * - LEF
     - ``gsu.lef``, ``gsu_slice.lef``
     - abstracts with pins and routing obstructions
   * - Liberty
     - ``gsu_MODE_CORNER.lib``, ``gsu_slice_MODE_CORNER.lib``
     - timing models, one for each level, mode and corner (12 files)
   * - Netlist
     - ``gsu.v``, ``gsu_slice.v``
     - Verilog of both levels after routing
   * - SPEF
     - ``gsu.spef``, ``gsu_slice.spef``
     - extracted parasitics of both levels
   * - SDC
     - ``gsu_MODE_CORNER.sdc``, ``gsu_slice_MODE_CORNER.sdc``
     - stand-alone constraints, one for each level, mode and corner (12 files)

MODE is ``func`` or ``shift`` and CORNER is ``SS``, ``TT`` or ``FF``.
Each SPEF equals the one that sign-off extracts for its level at every
corner, apart from the date in its header.

Hand-off SDC
~~~~~~~~~~~~

Each SDC holds the constraints that the sign-off session of its level,
mode and corner works with, as plain commands in ps and fF. It reads no
other file and no Tcl variable, so you can read it in any timer. Its
first line names the script that wrote it and the committed constraints
that it comes from. In the order of those constraints, it holds the
clock with its period, uncertainty and propagated latency, the 5%
derates on cells and nets, the 10% SRAM derates on delays and on setup
and hold checks, the
``BUFx4_ASAP7_75t_R`` driving cell on every input and the 5 fF load on
every output, the case analysis that holds ``scan_en`` at 0 in
``func``, and the port delays of the budgets above. The reasons written
in the committed constraints are kept as comments. The top's SDC names
the SRAM cells in its derates, so you must read the SRAM Liberty with
the top as well, although only the slice netlist places SRAMs.

The port delays count from the clock at one register clock pin of the
level, not from the ``clk`` port. In each corner's own session, sign-off
takes the register whose clock pin lies nearest the mean clock arrival
at the level's registers, and at both levels that is a different
register at each corner. The delays are the same numbers at every
corner, but the pin is not, so each SDC holds for its own corner only.
You must time each corner in a session of its own with that corner's
SDC, as sign-off does. With the SS file at FF, for example, the top's
port delays would count from ``_81054_/CLK`` and not from sign-off's
pin at FF.

.. list-table:: Reference pins of the port delays, both modes (run 29)
   :header-rows: 1

   * - Level
     - Corner
     - Pin
     - Clock arrival from ``clk``
   * - ``gsu``
     - SS
     - ``_81054_/CLK``
     - 478.3 ps
   * - ``gsu``
     - TT
     - ``_85854_/CLK``
     - 369.2 ps
   * - ``gsu``
     - FF
     - ``_80107_/CLK``
     - 306.4 ps
   * - ``gsu_slice``
     - SS
     - ``_26789_/CLK``
     - 265.0 ps
   * - ``gsu_slice``
     - TT
     - ``_29246_/CLK``
     - 193.4 ps
   * - ``gsu_slice``
     - FF
     - ``_29973_/CLK``
     - 153.1 ps

Each arrival is midway between the early and late arrival of the rising
edge, with the driving cell on ``clk`` and the derates. The slice's
figures hold for the slice timed alone, from its own ``clk`` pin. A
rebuilt layout will have other pins, so take them from the SDC files of
the build that you integrate.

``make handoff-check`` reads each SDC in a bare OpenSTA session
(``sta``) with nothing but the hand-off netlist and SPEF of its level,
the platform's cell and SRAM Liberty of its corner and, for the top,
the slice's hand-off view of the same mode and corner. It fails on an
SDC that reads a variable or any other file, and compares the
constraints as the timer holds them, the worst setup and hold slack and
the clock arrival at the reference pin with sign-off's figures for the
same mode and corner. A slack or an arrival more than 1 ps from
sign-off's fails. In run 29 all 12 sessions matched sign-off's
constraints line for line, some lines of one command in another order,
and gave its slacks and arrivals to within 0.001 ps, among them
+10.4 ps of setup at SS and +0.6 ps of hold at FF for the top and
+16.1 ps and +8.1 ps for the slice.

Timing views
~~~~~~~~~~~~

Each Liberty view is written by ``write_timing_model`` from the routed
database and SPEF in a session of its own, with the Liberty of one
corner only. Loading several corners in one session would give the fast
views the slow delays. The session reads the mode's committed
constraints without their driving cells, which ``write_timing_model``
would fold into every arc. The library is named after the view (for
example ``gsu_shift_FF``), and the cell is ``gsu`` or ``gsu_slice``.

The top's views are written with the slice's views of the same mode and
corner. The top's ``shift`` views add setup and hold arcs on
``scan_en``, which ``func`` holds at 0. The slice's views of both modes
keep the arcs of ``scan_en``, since the top's ``shift`` mode reads them,
and they differ from each other by less than 0.001 ps. The slice's
``func`` views are equal to the views that the top's flow and sign-off
read, apart from the library name.

Estimates
---------

The following figures rest on models rather than on the layout itself,
and you should treat them as estimates.

- The platform's SRAM views are typical only. They are timed at SS and
  FF with 10% derating, so every timing figure that involves an SRAM is
  an estimate: the slice's slack, flat timing, the insertion to the
  SRAM clock pins and every Liberty view of either level.
- The SRAMs have no layout in the platform and stay black boxes in the
  GDS, so DRC and LVS do not see inside them.
- The SRAM power is the assumed 4 mW and 2.5 mW above.
- The top's sign-off times the slices through their Liberty views and
  places them from one abstract, traces LVS to the slice pins only and
  counts each slice at its own run's power. The slice is checked inside
  by its own sign-off run.
- The top's Liberty views are written from the routed top with the
  slice's Liberty views, so they rest on both the abstract and the SRAM
  model.

Flat timing (``make flat-timing``) and the insertion figures read the
routed netlists and SPEF of both levels and do not rest on the
abstract.

Status
------

Commit 8fb8a19 is signed off by run 29, a release run from a fresh
clone that gives SIGNOFF PASS at both levels, with every project check
and the hand-off check passing. The top holds +10.4 ps of setup at SS
and +0.6 ps of hold at FF, and the slice +16.1 ps and +8.1 ps. The
SRAM inputs are timed against their 55 ps derated hold check and hold
at least +17.0 ps at FF. Both levels pass DRC on the windows that
sign-off samples (37 of the slice's 182 and 331 of the top's 1,652),
LVS, the clock checks and their shares of IR drop. No release has been
named since release 1.0 (commit 0197037), whose constraints timed the
SRAM input hold checks at 50 ps. A release takes a second clean release
run of the same commit on another machine.

Sign-off does not judge flat timing across the two levels or whether
the budgets of the levels match. The project's own checks cover these,
together with insertion delay and skew to every slice register, the
fixed lane latencies, scan shift through every chain, a four-state
simulation after reset, utilization, channel widths and the SLVT
share. In run 29 every one of them passes. Flat timing gives
+10.4 ps of setup and +11.0 ps of hold at SS in ``func``, +0.6 ps of
hold at FF, and passes ``shift`` at both corners. The lanes between the
top and the slices are given in the Sucrose-GSU bus plan. The status
table of the README gives every figure with its run.
