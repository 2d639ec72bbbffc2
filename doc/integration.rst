Sucrose-GSU integration notes
=============================

Sucrose-GSU is one group-sum unit of the query accelerator, a hard
block of about 550 x 279 um in ASAP7 that runs at 1.125 GHz (an
estimate from synthesis until the top's floorplan has been run). It sits
between the scan-and-filter engine, which feeds ``s_axis`` on its west
edge, and the DMA engine, which takes ``m_axis`` on its north edge. The
accelerator carries four such units, one per query pipeline. This note
tells you what you need to place one, clock it, power it and close the
paths to its neighbours. Port behaviour is in the Sucrose-GSU interface
specification, and the structure and budgets in the Sucrose-GSU
specification.

Hand-off views
--------------

The Makefile will build the views of the top level ``gsu`` from a
clean checkout. Its hand-off target and folder are not fixed yet, and
none of the views has been built. The slice ``gsu_slice`` is internal
to the block and is not handed off on its own.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - full layout, with the eight slices merged
     - not yet built
   * - LEF
     - abstract with pins, routing obstructions and the M9 power straps
     - not yet built
   * - Liberty
     - timing model of the block, ``func`` mode, slow and fast corners
     - not yet built
   * - Netlist
     - Verilog of ``gsu`` and ``gsu_slice`` after routing
     - not yet built
   * - SPEF
     - extracted parasitics of both levels
     - not yet built
   * - SDC
     - constraints for ``func`` and ``shift``
     - not yet built

Every Liberty figure that involves an SRAM rests on the platform's
typical-only SRAM model and is an estimate.

Placement
---------

The block uses signal layers M1 to M7 and power on M8 and M9 over its
whole area, so no chip signal can be routed across it.

.. list-table:: Pin sides
   :header-rows: 1

   * - Pins
     - Edge
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``
     - west, over the full height
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - north, over the top strip at the west corner
   * - ``clk``, ``scan_en``
     - south, at the channel between slice columns 1 and 2
   * - ``rst_n``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south, under the top strip

Clock and reset
---------------

``clk`` is the only clock. It runs at 888.889 ps in ``func`` and 10 ns
in ``shift``. Inside the block the tree reaches every flop and SRAM of
every slice within 600 ps of the ``clk`` pin, with skew under 100 ps,
and the top's own registers are balanced to the same arrival of about
550 ps. This is an estimate until the top's tree is built. Inside one
slice the tree measures 284.8 ps mean and 42.9 ps skew at SS after
global route. You must clock the neighbouring engines from the same root
with a matching insertion, because the port budgets count from the mean
clock arrival at the block's port registers.

``rst_n`` is active low and synchronous to ``clk``. The block has no
reset synchronizer, so you must deliver a reset that is already timed to
``clk``. One rising edge with ``rst_n`` low is enough. ``s_axis_tready``
falls one edge after ``rst_n`` is first sampled low and rises three
edges after ``rst_n`` is first sampled high. ``m_axis_tvalid`` falls two
edges after ``rst_n`` is first sampled low. ``scan_en`` must be 0 in
``func`` and 1 through a scan shift. The reset sequence and what the
ports show around it are in the Sucrose-GSU interface specification,
section Reset.

Port budgets
------------

Each port budget is the input or output delay that your side of the
path may use, counted from the mean clock arrival at the block's port
registers. The figures are derived in the Sucrose-GSU specification,
section Port budgets, for ``s_axis``, for ``m_axis``, and for reset and
scan in ``func``. Every port has a 3 ns budget in ``shift``. Minimum
input delays are 0, so your hold margin is the block's own register
hold and the 8 ps hold uncertainty.

Both streams are registered at the pins of the block on both sides of
the handshake, so no path runs combinationally from an input to an
output.

Power
-----

The block has one supply pair, VDD and VSS, always on. The top's M8/M9
mesh covers the die, and its vertical M9 straps are where you connect
the supply. The grid is analysed with VDD and VSS bump points each on a
50 um pitch over 16 um pads, as sources. The static drop from those
points to any cell stays within 3% per rail, of which 2% is the top's
share and 1% the slices'. The drop above the bumps is the chip's.

For the analysis each ``fakeram_256x128`` draws 4 mW and each
``fakeram_256x64`` 2.5 mW, 104 mW for the 32 macros.

Status
------

The block is not signed off. Sign-off judges each level: the testbench
on RTL and netlists, coverage and mutants, equivalence, clock-domain
crossings, setup and hold in both modes at the slow and fast corners
with extracted parasitics and 5% OCV, port budgets and skew at port
registers, slew, capacitance and fanout, placement, routing, antennas,
the power grid and static IR drop, and DRC and LVS. The slice passes all
of it (run 4). The top (run 11) passes DRC, LVS and hold, and misses
setup by 10.0 ps on ``scan_en`` into the column-3 slices, the port skew
at one scan tail flop, the clock pin slew behind its clock gates and its
2% share of IR drop (2.0% on VSS). The README's table and signoff/pending
give the figures.

Sign-off does not judge flat timing across the two levels or whether the
budgets of the levels match. The project's own scripts cover these,
together with insertion delay and skew to every slice register, the
fixed lane latencies of every slice, scan shift through every chain, a
four-state simulation after reset, utilization, channel widths and the
SLVT share. On the routed top of run 11 all of them pass except flat
hold at FF on input ports and the slice's utilization (48.6%).
