Sucrose-GSU specification
=========================

Sucrose-GSU is an exact DECIMAL group-sum unit for a query accelerator,
built in ASAP7 for a 1.125 GHz clock (888.889 ps). It takes rows of
128-bit two's-complement decimals from the scan-and-filter engine, four
per beat, and adds each row into one of 4,096 groups selected by its
12-bit group index. A query selects SUM, COUNT or AVG. When you close a
query, the unit emits one result for every group that received a row,
followed by a trailer. Sums are exact to 144 bits, and AVG is computed
at four more decimal digits than the sum.

The unit sustains four rows per cycle when the groups are evenly spread.
What you see at the ports, with the bit fields and the arithmetic, is
given in the Sucrose-GSU interface specification. This document
covers the structure, the floorplan, clocking, power, test and the
sizes and margins that follow from them.

Structure
---------

The design has two levels. The top level ``gsu`` holds the ingress, the
packet decoder, the router, the result merge, one AVG divider and the
egress. It places eight copies of one hardened partition ``gsu_slice``.
Every copy uses the same netlist and the same abstract.

Each slice owns 512 groups. Group index bits [2:0] select slice
``s = 4R + C`` and bits [11:3] are the record index inside it.

.. list-table:: Slice array
   :header-rows: 1

   * - Row R
     - Placement
     - Instances, column 0 (next to the top strip) to column 3
   * - 1 (north)
     - MX
     - ``u_slice_r1_c0`` ``u_slice_r1_c1`` ``u_slice_r1_c2`` ``u_slice_r1_c3``
   * - 0 (south)
     - R0
     - ``u_slice_r0_c0`` ``u_slice_r0_c1`` ``u_slice_r0_c2`` ``u_slice_r0_c3``

The SRAMs are the platform's ``fakeram_256x128`` and ``fakeram_256x64``
behind the wrappers ``sram_256x128`` and ``sram_256x64``. Clock gates
are ICG cells behind ``clock_gate``.

Data flow
---------

Ingress and decode
~~~~~~~~~~~~~~~~~~

``s_axis`` enters a two-entry register slice, so ``s_axis_tready`` is
driven from a register. The decoder checks each row's tag against the
open query, drops rows that do not belong to it, and splits the beat
into its four lanes. Configuration beats open and close queries. On a
close the decoder sends a flush command to every slice and accepts no
further beat until the trailer has left the unit.

Router
~~~~~~

The router sends every accepted row to slice ``group[2:0]``. For each
slice it keeps three holding entries in front of an output register,
four slots in all, and a credit counter that starts at ``QUEUE_DEPTH``.
A beat retires in one cycle when every row that it holds finds a free
slot for its slice, and otherwise waits whole. The output register sends
at most one row per cycle and only with a credit. A flush command uses a
slot and a credit like a row.

Lanes and slices
~~~~~~~~~~~~~~~~

The router output registers of one row of slices drive the four west
row lanes of that row's column-0 slice. Lane 0 of a slice is its own.
Lanes 1 to 3 pass through one register station each and leave on the
east side as lanes 0 to 2, so a row for column C crosses C stations and
reaches its queue C + 1 cycles after the output register. Credits,
results and result credits take the same route in their own direction,
one station per slice.

Inside a slice a row waits in the queue (``QUEUE_DEPTH`` entries), is
rescaled by 10^0 to 10^3 over two pipeline stages, and updates its
record by a read, an add and a write-back. Records sit in two banks,
each a ``sram_256x128`` and a ``sram_256x64`` that share address and
enables. The SRAMs read on even cycles and write on odd ones, so one
update can issue every second cycle.

.. list-table:: Update pipeline (update n)
   :header-rows: 1

   * - Edge
     - Event
   * - e0
     - Read address register, with its bank bit, loads from the second rescale stage
   * - e1 (even)
     - SRAM samples the read
   * - e2
     - Read data register captures the bank word
   * - e3
     - Sum register captures the nine chunk sums, COUNT and the sticky bits, and the write address register loads
   * - e4 (odd)
     - SRAM samples the write

Update n + 1 reads at e3 of update n, before n writes at e4. When both
target one record, the adder takes n's sum register in place of the
read data. Only the update issued one slot earlier can be in flight to
the same record. The read and write address registers are separate and
are selected by cycle parity, because n + 1 loads its read address
before n writes.

Flush and results
~~~~~~~~~~~~~~~~~

On a flush command the slice stops issuing, drains the pipeline and
sweeps its 512 records in ascending order. It propagates the saved
carries of each record, flags a sum beyond 38 digits, emits the record
when COUNT is not zero and writes it back as zero. It then sends one
last beat and returns to accumulating. The same sweep, without emission,
clears the records after reset.

The merge keeps a four-entry result buffer per slice, returns a result
credit for every beat it pops and takes slices round robin, one whole
group at a time. SUM and COUNT groups go to the egress directly. AVG
groups pass through the divider, which forms the quotient iteratively
from the whole 144-bit sum, and the merge stalls while the divider is
busy. The egress is a two-entry register slice on ``m_axis``. After the
last beat of every slice and every group, the merge sends the trailer.

Throughput
----------

Credit loop
~~~~~~~~~~~

The router holds one credit per free queue entry of each slice. The
loop for one credit of the slice in column C is as follows, with edges
of ``clk`` counted from the send.

.. list-table:: Credit loop of column C
   :header-rows: 1

   * - Step
     - Edge
   * - Send: the output register loads the row and the count drops by one
     - 0
   * - Arrive: the row is written into the queue
     - C + 1
   * - Pop: the row leaves the queue on the first issue edge after its write, and the credit register pulses
     - C + 2, or C + 3 when the issue parity is wrong
   * - Return and count: the credit reaches the router's counter, and a send on that edge can use it
     - 2C + 3, or 2C + 4

The loop is therefore L = 2C + 3 cycles, plus at most one cycle of
issue parity, so L is at most 10 for column 3. A slice takes one row
every two cycles, so it needs ceil(L / 2) = C + 2 credits, at most 5, to
run at full rate. With a queue depth D, the sustained rate of one slice
is min(1/2, D / L) rows per cycle.

.. list-table:: Sustained rate of column 3 (L = 10)
   :header-rows: 1

   * - QUEUE_DEPTH
     - D / L
     - Rows per cycle per slice
     - Rows per cycle for the unit
     - Rows held before the stream stalls (D + 4)
   * - 6
     - 0.6
     - 0.5
     - 4
     - 10
   * - 12
     - 1.2
     - 0.5
     - 4
     - 16

Every accepted depth from 6 to 12 holds the full rate, with one spare
credit at depth 6. Depth 6 still holds it if a slice takes up to two
more cycles between the queue write and the credit pulse (L = 12). The
depth sets how long a burst to one slice can be (D + 4 rows with the
router's four slots) before the stream stalls.

Holding entries
~~~~~~~~~~~~~~~

A beat can carry four rows for one slice. Three holding entries in
front of the output register give four slots, so that a beat of four
rows for one slice can always retire once its slots drain, and the
all-or-nothing rule never deadlocks. Two evenly spread patterns set the
sustained rate.

.. list-table:: Sustained rate with evenly spread groups
   :header-rows: 1

   * - Pattern
     - Example groups per beat
     - Rows per slice
     - Slots in use at most
     - Rate
   * - Four different slices in every beat
     - {0,1,2,3}, {4,5,6,7}
     - one every two cycles
     - 1
     - 4 rows per cycle
   * - Two rows each for two slices in a beat
     - {0,8,1,9}, {2,10,3,11}, {4,12,5,13}, {6,14,7,15}
     - two every four cycles
     - 2
     - 4 rows per cycle

In the second pattern a pair for one slice leaves on the edge it arrives
and the next one when credits are in hand, so at most two slots are in
use. If a pair had to wait for credits returning at one every two
cycles, one row would still be waiting when the next pair arrives four
cycles later. That uses three slots, one under the four available, and
the rate holds. Without a holding entry a beat of this pattern takes two
cycles and the unit gives two rows per cycle.

The top-level bench measures the rate in both patterns. Its workload
runs print ``FIGURE rows_per_kcycle N`` over their steady-state window,
and the goal is at least 3,960 rows per 1,000 cycles, the full rate of
4,000 less the edges of the window.

Floorplan
---------

The die is about 552 x 276 um. A top strip about 40 um wide runs the
full height of the west edge. It holds the ingress register slice at
its west side, the router output registers at its east side next to the
two column-0 slices, and the merge and egress at its north end. The
slices stand east of the strip in two rows of four. Row 0 is placed R0
and row 1 MX, so that the clock, reset and scan pins of every slice
(on the north edge in slice coordinates) face the centre channel.

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Width
     - Contents
   * - Between the top strip and column 0
     - 10 um
     - lane wires
   * - Vertical, between columns
     - 10 um
     - lane wires, and clock, reset and scan buffers and tie cells
   * - Centre, between the rows
     - 12 um
     - clock, reset and scan buffers and tie cells

Inside a slice, bank 0 (``sram_256x128`` above ``sram_256x64``) stands
at the west edge flipped MY and bank 1 at the east edge unflipped. The
macros have their signal pins on M4 along one long edge, so both banks
face the datapath between them. The queue lies near the west edge and
the register stations in the middle of the logic region. The lanes
cross the SRAM columns on M6, which the macros leave free. Pins of east
lane j sit at the same height as the pins of west lane j, so that every
channel crossing is a straight M6 wire.

Slice size
~~~~~~~~~~

.. list-table:: Slice area
   :header-rows: 1

   * - Item
     - Derivation
     - Area (um^2)
   * - ``fakeram_256x128``, two
     - 2 x 16.72 x 84
     - 2,809
   * - ``fakeram_256x64``, two
     - 2 x 16.72 x 42
     - 1,404
   * - Standard cells (estimate)
     - 21,000 cells at about 0.134 um^2
     - 2,820
   * - Clock tree, repair buffers and taps (estimate)
     - 15% of the cells
     - 423
   * - Total
     -
     - 7,456

Utilization is counted as standard cells with taps, without fill or
decap, plus macros, over the core. At 48% the core needs 15,534 um^2.
A bank column is 16.72 um wide and 84 + 42 = 126 um tall, so the slice
is set to about 118 x 132 um (15,576 um^2, 47.9%, an estimate until the
first synthesis). That leaves 3 um above and below the banks and about
84.6 um of logic between the two bank columns. The final core is
rounded to whole rows (0.27 um) and sites (0.054 um).

Die size
~~~~~~~~

The width is the strip (40 um), the gap to column 0 (10 um), four
slices (4 x 118 um) and three vertical channels (3 x 10 um), which is
552 um. The height is two slices (2 x 132 um) and the centre channel
(12 um), which is 276 um.

Pin counts
~~~~~~~~~~

A row lane is 141 wires (140 data and one valid) and a result lane 66
(64 data, last and valid). With one credit wire each way per lane, the
west edge of a slice carries four lanes and the east edge three.

.. list-table:: Slice signal pins
   :header-rows: 1

   * - Edge
     - Count
     - Total
   * - West
     - 4 x 141 + 4 + 4 x 66 + 4
     - 836
   * - East
     - 3 x 141 + 3 + 3 x 66 + 3
     - 627
   * - North (slice coordinates)
     - clock, reset, scan enable, two scan inputs, two scan outputs
     - 7

The slice's own signals are 147 in and 69 out. The M6 pitch in the
ASAP7 technology LEF is 0.064 um, so the 126 um of a bank column hold
1,968 M6 tracks. After the slice's M6 power straps about 1,700 remain
(an estimate until the grid is drawn). The west edge uses 836 of them
(49%) and the east edge 627 (37%).

The top's own pins are on the die edges. The west edge carries the 647
signals of ``s_axis`` over 276 um. ``m_axis`` (67 signals) sits on the
north edge over the top strip. Reset and scan (34 signals) sit on the
south edge under the top strip, and ``clk`` on the south edge at the
channel between columns 1 and 2.

Bus plan
~~~~~~~~

Every lane bit goes from a register to a register across one channel,
with a station in the middle of each slice that it crosses. Slice ports
are budgeted at half the period on each side (444 ps input and output
delay, counted from the mean clock arrival at the slice's port
registers). Each side then has 888.889 - 444 - 30 = 414.9 ps of its own,
and the sum of both sides leaves 29 ps for the 10 um channel wire.

.. list-table:: Bus plan per column
   :header-rows: 1

   * - Column
     - Stations on its row lane
     - Lanes it carries east
     - Row and credit latency
     - Latency measured in simulation
     - Flat timing slack
   * - 0
     - 0
     - 3
     - 1 cycle each way
     - not yet measured
     - not yet measured
   * - 1
     - 1
     - 2
     - 2 cycles each way
     - not yet measured
     - not yet measured
   * - 2
     - 2
     - 1
     - 3 cycles each way
     - not yet measured
     - not yet measured
   * - 3
     - 3
     - 0 (east inputs tied off)
     - 4 cycles each way
     - not yet measured
     - not yet measured

Layers and power
----------------

Slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry power only.

The slice grid has M1 and M2 rails, and M5 and M6 straps. M5 straps run
over the macros and connect to their M4 supply pins. The slice's power
pins are its M6 straps.

The top has the same grid in the strip and an M8/M9 mesh over the whole
die. Its M9 straps are vertical and cross the slices' horizontal M6
straps, with a via stack at every crossing. This holds for R0 and MX
slices alike, although the M6 straps of row 1 fall at a different
offset. No top M6 strap runs in a vertical channel, where it would
block the straight lane crossings. Cells in the channels are fed by M5
straps along each channel.

The unit is fed from the accelerator's bump array, with VDD and VSS
points each on a 50 um pitch over 16 um pads. These points are the
sources in the IR-drop analysis. The static drop limit of 3% per rail
is shared because the drops of the two levels add.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share of the 3% per rail
   * - Slice
     - 1%
   * - Top
     - 2%

For the analysis each ``fakeram_256x128`` draws 4 mW and each
``fakeram_256x64`` 2.5 mW, which is 13 mW per slice and 104 mW for the
32 macros. Cell power comes from the activity of the sustained
workload.

Clocking
--------

The unit has one clock, ``clk``, with no asynchronous crossing.

.. list-table:: Clock modes
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
   * - ``func``
     - 888.889 ps
     - 0
   * - ``shift``
     - 10 ns
     - 1

Setup is timed at SS, 0.63 V, 100 C and hold also at FF. Uncertainty is
30 ps for setup and 8 ps for hold in both modes. OCV is 5%, and 10% on
the SRAMs, whose Liberty is typical only, so every SRAM timing figure is
an estimate.

The clock enters on the south edge in the channel between columns 1 and
2, rises in that channel to the centre channel and runs along it as a
balanced tree to the eight slice clock pins and west into the top strip.
The pin sits at the centre of the slice array, so column 0 and column 3
slices are both about 192 um along the centre channel and columns 1 and
2 about 64 um. Inside a slice the tree reaches every flop and SRAM from
the clock pin at the middle of the centre-channel edge.

.. list-table:: Insertion budget
   :header-rows: 1

   * - Segment
     - Delay
   * - ``clk`` port to a slice clock pin, about 132 + 192 um (estimate)
     - about 250 ps
   * - Slice clock pin to its flops and SRAMs (estimate)
     - about 300 ps
   * - Total to every flop and SRAM of every slice
     - about 550 ps, at most 600 ps
   * - Skew over all slice flops and SRAMs
     - under 100 ps

The 600 ps cap matches the neighbours' trees, which run off the same
root. The 50 ps under the cap covers the spread between slices and
corners.

The top's own registers are balanced to the slice registers, at about
550 ps, and not to the slice clock pins. If they were balanced to the
pins, a router output register would be clocked near 250 ps and the
column-0 queue that it feeds near 550 ps. At FF every one of the 1,136
lane bits into the two column-0 slices would then need about 120 ps of
hold delay, and the hold cells would be copied into all eight slices
through the shared abstract. The farthest top registers lie about 420 um
of tree from the pin, against about 510 um to the farthest slice
register (both estimates), so the top's branches reach the 550 ps target
with added delay.

The SRAMs stay on the register tree. Their 50 ps input hold (55 ps
derated) is met by delay cells at their input pins.

Port budgets
~~~~~~~~~~~~

Port delays are counted from the mean clock arrival at the unit's port
registers, at every corner. The neighbouring engines are clocked from
the same root with about the same insertion, so a delay counted from
the clock pin would ignore both trees. The registers on each port path
are clocked from one branch, so that their arrivals stay close to the
mean.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Left inside the unit (888.889 ps - delay - 30 ps)
   * - ``s_axis_*`` (west)
     - 360 ps
     - 498.9 ps
   * - ``m_axis_*`` (north)
     - 450 ps
     - 408.9 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (south)
     - 300 ps
     - 558.9 ps

In ``shift`` every port has 3 ns input and output delay. Minimum input
delays are 0 ps. Every ingress and egress signal is registered in a
register slice that is placed next to its pins, so the budget inside the
unit covers a register's setup or clock-to-output and the wire to the
pin.

Tightest paths
~~~~~~~~~~~~~~

The paths expected to limit the clock are the forward select with one
17-bit chunk add in a slice, the router's dispatch decision into the
8 x 141 output register bits, the SRAM read into the read data register
(240 ps clock-to-output derated, an estimate from the typical-only
Liberty) and one step of the divider.

Reset
-----

``rst_n`` is active low and synchronous. It is registered twice in the
top and once more at the input of every slice, and the top's own state
uses a copy aligned with the slices' third stage. Every part of the
unit therefore leaves reset on the same edge, a fixed number of cycles
after the pin. The minimum reset length and what is seen at the ports
are given in the Sucrose-GSU interface specification, section Reset.

Reset clears every valid bit, credit count, queue pointer, query state
and state machine, and the dropped count. It does not clear the SRAMs.
After reset every slice sweeps its 512 records to zero, and rows sent
meanwhile wait in the slice queues.

Test
----

Every flop is a scan flop of the SDFH type. Its QN output feeds the next
scan input, so the data inverts at each stage of a chain. The project's
own OpenROAD script swaps and stitches the flops after synthesis. In
the RTL the slice ties ``scan_out`` to 0 and leaves ``scan_in`` unread.

Each slice has two chains on ``scan_in[1:0]`` and ``scan_out[1:0]``. The
top has sixteen chains. Top chain k runs from ``scan_in[k]`` through
segment k of the top's own flops, then through chain k mod 2 of slice
k/2 (integer division), to ``scan_out[k]``. Slice s is the instance
``u_slice_r{s/4}_c{s mod 4}``. Clock gates take ``scan_en``
as their test enable, so every gated register shifts.

Cell mix
--------

SLVT cells are at most 28% of the cells in each slice, in the top and
overall.

Measured size
-------------

This section is filled from the first synthesis and placement.

.. list-table:: Measured size
   :header-rows: 1

   * - Item
     - Planned
     - Measured
   * - Cells per slice
     - 21,000
     - not yet measured
   * - Cells of the top's own logic
     - 14,000
     - not yet measured
   * - Cells in all
     - 182,000
     - not yet measured
   * - Slice core
     - 118 x 132 um
     - not yet measured
   * - Slice utilization
     - 48%
     - not yet measured
   * - Die
     - 552 x 276 um
     - not yet measured
   * - SLVT share
     - at most 28%
     - not yet measured
   * - Clock insertion to slice registers
     - about 550 ps
     - not yet measured
