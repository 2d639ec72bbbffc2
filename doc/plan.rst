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

The decoder adds the rows dropped by a beat to its count one cycle
after the beat. A carry out of the 32-bit count sets a sticky flag, and
the trailer then reads 2^32 - 1. This keeps the 32-bit add off the path
of the tag compare and the beat decision.

Router
~~~~~~

The router sends every accepted row to slice ``group[2:0]``. For each
slice it keeps three holding entries in front of an output register,
and a credit counter that starts at ``QUEUE_DEPTH``.
A beat retires in one cycle when every row that it holds finds a free
slot for its slice, and otherwise waits whole. The output register sends
at most one row per cycle and only with a credit. A flush command uses a
slot and a credit like a row.

Free slots are counted from registered state only, so the slice's
credit pins stay out of the beat decision. A credit that arrives in a
cycle can still be spent in that cycle by a row that is already held.
A row of the beat being retired goes straight to the output register
only when the holding entries are empty and the count is above zero.
The output register loads a row only on the edge at which it sends it,
so it is a fourth slot only while the count is above zero.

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

A flush command frees its queue entry, and the slice returns its
credit, when it is popped. The slice then stops issuing, drains the
pipeline and sweeps its 512 records in ascending order, one every
second cycle. For each record it propagates the saved carries, flags a
sum beyond 38 digits, emits the record when COUNT is not zero and
writes the whole record to zero.

Emitted groups wait in an output buffer of two groups in front of the
slice's result register. A sweep record is issued only when every group
that may still arrive from the pipeline has a reserved slot in that
buffer, so a stalled merge stops the sweep without loss. One more slot
after record 511 closes the sweep. Its last beat follows every group,
and the slice takes rows from its queue again once that slot has
issued. A sweep takes about 1,030 cycles plus the drain when the merge
keeps up. The same sweep, without emission and without a last beat,
clears the records after reset.

The merge keeps a four-entry result buffer per slice, returns a result
credit for every beat it pops and takes slices round robin, one whole
group at a time. SUM and COUNT groups go to the egress directly. AVG
groups pass through the divider, which forms the quotient from the
whole 144-bit sum in radix 4. It is busy for about 140 cycles per group
(50 to form the scaled dividend 16 bits at a time, 80 quotient steps
and 10 to apply the sign and compare with 10^38), and the merge stalls
meanwhile. A close of AVG over all 4,096 groups therefore takes about
600,000 cycles. The egress is a two-entry register slice on
``m_axis``. After the last beat of every slice and every group, the
merge sends the trailer.

The sweep, divider and close times above are typical figures, not
limits. Of the latency of a close, the unit guarantees only the bound
for a close that emits no group, given in the Sucrose-GSU interface
specification, section Handshakes and latencies.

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
   * - Return and count: the credit reaches the router's counter, and a held row can be sent on that edge with it
     - 2C + 3, or 2C + 4

The loop is therefore L = 2C + 3 cycles, plus at most one cycle of
issue parity. For column 3 it is 9 cycles, or 10 with the parity. A
slice takes one row every two cycles, so it needs ceil(L / 2) = C + 2
credits, at most 5, to run at full rate. With a queue depth D, the
sustained rate of one slice is min(1/2, D / L) rows per cycle.

.. list-table:: Sustained rate of column 3 (L = 10)
   :header-rows: 1

   * - QUEUE_DEPTH
     - D / L
     - Rows per cycle per slice
     - Rows per cycle for the unit
     - Rows held before the stream stalls (D + 3)
   * - 6
     - 0.6
     - 0.5
     - 4
     - 9
   * - 12
     - 1.2
     - 0.5
     - 4
     - 15

Every accepted depth from 6 to 12 holds the full rate, with one spare
credit at depth 6. Depth 6 still holds it if a slice takes up to two
more cycles between the queue write and the credit pulse (L = 12). The
depth sets how long a burst to one slice can be (D + 3 rows with the
router's three holding entries) before the stream stalls.

Holding entries
~~~~~~~~~~~~~~~

A beat can carry four rows for one slice. Three holding entries in
front of the output register give four slots while the count is above
zero, so that a beat of four rows for one slice can always retire once
its slots drain and a credit has returned, and the all-or-nothing rule
never deadlocks. Groups are evenly spread when every slice gets two of
the sixteen rows in each aligned run of four beats, in any beat and
lane. Two such patterns set the sustained rate.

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

In the second pattern the first row of a pair leaves on the edge it
arrives and the second from a holding entry one cycle later, so at most
two slots are in use. If a pair had to wait for credits returning at
one every two cycles, one row would still be waiting when the next pair
arrives four cycles later. That uses the three holding entries, which
take rows without a credit, and the rate holds. Without a holding entry a beat of this
pattern takes two cycles and the unit gives two rows per cycle.

.. list-table:: Measured rate (rows per 1,000 cycles, goal at least 3,960)
   :header-rows: 1

   * - Run
     - Four slices per beat
     - Pairs
   * - ``gsu_tb`` ``workload_spread`` and ``workload_pairs``, ``QUEUE_DEPTH`` 12
     - 4,000
     - 4,000
   * - tests/rate, ``QUEUE_DEPTH`` 6
     - 4,000
     - 4,000
   * - tests/rate, ``QUEUE_DEPTH`` 12
     - 4,000
     - 4,000

Each workload run prints ``FIGURE rows_per_kcycle N`` over its
steady-state window. The goal of 3,960 is the full rate of 4,000 less
the edges of the window.

Floorplan
---------

The top strip runs the full height of the west edge. It holds the
ingress register slice at its west side, the router output registers
at its east side next to the two column-0 slices, and the merge and
egress at its north end. The slices stand east of the strip in two rows
of four. Row 0 is placed R0 and row 1 MX, so that the clock, reset and
scan pins of every slice (on the north edge in slice coordinates) face
the centre channel.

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

Slice floorplan
~~~~~~~~~~~~~~~

.. figure:: images/gsu_slice_final.png
   :width: 300px

   The routed slice of run 14, with its four SRAMs in blue and its cells
   in brown (``make doc-images``).

Bank 0 stands at the west core edge flipped MY and bank 1 at the east
core edge unflipped (R0). In each bank the ``sram_256x128`` stands
above the ``sram_256x64``, and every macro has a 2 um halo. The macros
have their signal pins on M4 along one long edge, so both banks face
the datapath between them. The lanes cross the SRAM columns on M6,
which the macros leave free.

The flow sizes the core from the synthesized netlist. The height is the
bank stack with its halos, rounded up to whole rows. The width gives
47.5% utilization, counted as standard cells at their scan twins' size,
taps and macros over the core, with the cells multiplied by 1.20 for
the clock tree and repair, the growth that run 4 showed from floorplan
to routed layout. In run 14 the floorplan gives 47.26% with that growth,
and the routed slice ends at 47.06% (``make slice-utilization``).
Run 1, below, was sized for 48% with a growth of 1.15.

.. list-table:: Slice area (run 1)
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
   * - Standard cells at synthesis, flops at their scan twins' size
     - 14,906 cells, 3,959 flops
     - 2,399
   * - Clock tree and repair
     - 15% of the cells
     - 360
   * - Taps
     - 1,463 cells
     - 43
   * - Total
     -
     - 7,015

At 48% the core needs 14,614 um^2. The bank stack with its halos takes
487 rows (131.490 um), so the core is 111.618 x 131.490 um
(14,677 um^2, 47.8%) and the die 113.562 x 133.650 um with its margins.
Run 1 measured 46.5% after placement and 48.0% after global route.
Run 14, at depth 12, has a core of 120.690 x 131.490 um and a die of
122.634 x 133.650 um.

Die size
~~~~~~~~

The top's floorplan derives the die from the slice and its own cells.
The height is two slices and the centre channel, 2 x 133.650 + 12 um,
rounded down to whole rows of 0.27 um so that the channel stays within
its 12 um, which is 279.180 um. Row 1 is then moved down onto the
slices' pin tracks and ends 0.044 um under the die edge, so the centre
channel is 11.836 um (run 17). The strip is at least 40 um wide and
grows to hold the top's cells at 60% with a growth of 1.15. The columns
stand on a pitch of the slice width plus 10 um, rounded to 0.432 um so
that every column sits on the same tracks, and 5 um east of column 3
hold the tie cells of its east inputs. From the top's synthesis and the
slice of run 14 this gives a strip of 48.762 um and a die of
586.008 x 279.180 um (run 17).

Pin plan
~~~~~~~~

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

The slice's own signals are 147 in and 69 out. The lane pins are on M6.
In run 14, 1,743 M6 tracks along each edge are clear of the M6 power
straps and the corners, which is more than the two tracks per pin that
836 pins need. The pins are spread evenly over those tracks.

The lanes are interleaved bit by bit. Signal k of lane j takes slot
4k + j, on both edges, in the order row data, row valid, credit, result
data, result valid, result last and result credit. East lane j is
therefore at exactly the heights of west lane j, every channel crossing
is a straight M6 wire, and a lane that passes through a station moves
by one slot. For the M6 tracks of neighbouring slices to line up, R0
slices stand at y = 0 modulo 0.064 um and MX slices at y = 0.014
modulo 0.064 um.

The north pins are on M5, 1.92 um apart, in the order ``scan_in[0]``,
``scan_out[0]``, ``rst_n``, ``clk``, ``scan_en``, ``scan_in[1]``,
``scan_out[1]``, with ``clk`` at the middle of the edge.

The top's own pins are on the die edges. The west edge carries the 647
signals of ``s_axis``. ``m_axis`` (67 signals) sits on the north edge
over the top strip. Reset and scan data (33 signals) sit on the south
edge under the top strip. ``clk`` and ``scan_en`` sit on the south edge
in the channel between columns 1 and 2, 2.4 um apart. ``scan_en`` is
there because it must reach all eight slices within its port budget,
and from under the strip column 3 is about 590 um of channel away.

Bus plan
~~~~~~~~

Every lane bit goes from a register to a register across one channel,
with a station in the middle of each slice that it crosses. Of the
888.889 - 30 = 858.9 ps left after uncertainty, each slice keeps 399 ps
for its side of a lane and the channel crossing gets 61 ps. A slice's
lane ports therefore have 460 ps of input and output delay, which is
the other slice's 399 ps and the crossing. Port delays are counted from
the mean clock arrival at the slice's registers.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Input and output delay, max
     - Min
   * - Row, credit and result lanes, both edges
     - ``func``
     - 460 ps
     - 0 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``func``
     - 500 ps
     - 0 ps
   * - Every port
     - ``shift``
     - 3,000 ps
     - 0 ps

The 500 ps of the reset and scan ports are the top's 300 ps and up to
200 ps of route along the centre channel, which leaves the slice
358.9 ps.

Row 1 mirrors row 0, so the two rows of a column share one plan. Every
lane uses M6 for its pins and for the straight crossing of each channel
between two columns, and M2 to M6 inside a slice, where it crosses the
SRAM columns on M6. The Sucrose-GSU bus plan gives the stations, lanes
and layers of each slice, the row and credit latency of C + 1 cycles
that ``make sim-latency`` measures, and the flat timing slack of every
lane group of run 17 with the slice of run 14 (sections Stations and
feedthroughs, Latency and Flat timing).

Layers and power
----------------

Slices route signals on M2 to M6 and the top on M2 to M7. This meets
the required ranges of M1 to M6 for the slice and M1 to M7 for the top,
with M1 kept for the cells' pins and rails. Sign-off finds no signal
wire on M1 at either level (runs 14 and 17). M8 and M9 carry power only.

The slice grid has M1 and M2 rails, and M5 and M6 straps. M5 straps run
over the macros and connect to their M4 supply pins. The slice's power
pins are its M6 straps.

The top has the same grid in the strip and an M8/M9 mesh over the whole
die. Its M9 straps are vertical and cross the slices' horizontal M6
straps, with a via stack at every crossing. This holds for R0 and MX
slices alike, although the M6 straps of row 1 fall at a different
offset. No top M6 strap runs in a vertical channel, where it would
block the straight lane crossings. Cells in the channels are fed by M5
straps along each channel. In the centre channel no strap, via or pad
comes within 0.3 um of a slice's M5 pins (clock, reset and scan), so each
of them can be reached without crossing a supply shape. Where an M5 strap
touches that band, the whole strap goes from one row of slices to the
other, and the neighbouring straps, 5.4 um away, feed the channel cells.

The via stacks that skip layers use a 0.114 um cut pitch, which keeps
V6, V7 and V8 cuts at their spacing, with at most four rows (M5 to M8)
or four columns (M6 to M9). The intermediate M6 and M7 pads then stay
under the 640 nm maximum width that their direction allows, where a
stack the size of a 1.6 um strap crossing would break it. Each stack
onto a slice pin has at least 12 cuts on V6 and V7 and 8 on V8 (run 17).
With the wider stacks of run 9 (68 cuts) the top's drop was 1.77%, and
with the narrower ones of run 11 it was 2.0% on VSS, the top's whole
share. The M9 pitch (6.04 um) is now chosen so that every strap stands
clear of the slices' pin ends (0.386 um at least), which gives every
slice 1,000 full stacks, and the drop is 1.95% on VDD and 1.92% on VSS
(run 17).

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
     - held at 0 by case analysis
   * - ``shift``
     - 10 ns
     - timed, 3 ns input delay

Setup is timed at SS, 0.63 V, 100 C and hold also at FF. Uncertainty is
30 ps for setup and 8 ps for hold in both modes. OCV is 5%, and 10% on
the SRAMs, whose Liberty is typical only, so every SRAM timing figure is
an estimate.

The clock enters on the south edge in the channel between columns 1 and
2, rises in that channel to the centre channel and runs along it as a
balanced tree to the eight slice clock pins and west into the top strip.
The pin sits at the centre of the slice array, so the clock pins of the
column 0 and column 3 slices are both about 200 um along the centre
channel and those of columns 1 and 2 about 67 um (run 17). Inside a
slice the tree reaches every flop and SRAM from the clock pin at the
middle of the centre-channel edge.

.. list-table:: Insertion budget
   :header-rows: 1

   * - Segment
     - Budget
     - Measured
   * - ``clk`` port to a slice clock pin, about 140 + 200 um
     - about 250 ps
     - 219.8 to 224.4 ps at SS after the routed repair, run 17
   * - Slice clock pin to its registers
     - about 300 ps
     - 266.8 ps mean at SS (243.7 to 288.5 ps), routed slice, run 14
   * - Total to every flop and SRAM of every slice
     - about 550 ps, at most 600 ps
     - 441.4 to 490.8 ps at SS, flat over the routed top, run 17
   * - Skew over all slice flops and SRAMs
     - under 100 ps
     - 49.4 ps at SS, flat over the routed top, run 17

The 600 ps cap matches the neighbours' trees, which run off the same
root. In run 5, an early build of the top, the slice pins came out about
60 ps later than budgeted because the top's own registers, spread over
the 279 um strip, needed a deeper tree, and the slice's share shrank to
match. The slice pin figures of run 17 are timed by the routed repair on
the route's extracted parasitics, and the slice figures of run 14 on the
routed slice's extracted parasitics. The totals and the skew are measured flat over both
routed levels with their extracted parasitics (``make insertion-skew``)
and leave 109 ps under the cap. The SRAM figures rest on their
typical-only Liberty.

The slice pins hang on a trunk of the top's own: one buffer midway
between each pair of columns, driving one buffer per column, which
clocks the slice above and the slice below it. The two halves are
equal M4 wires of 133 um. Routed without a rule, one half ran beside the
strip's clock feed and took twice the other's capacitance, and its
columns were clocked 57 ps later (run 15). The trunk nets therefore
keep three times the minimum spacing on M4 to M7, and the routed repair
trims each column's buffers by threshold flavour to the strip's
registers on the route's parasitics. In run 17 the columns' register
ranges differ by at most 4.6 ps.

The top's own registers are balanced to the slice registers, planned at
about 550 ps, and not to the slice clock pins. In run 17 their mean
arrival is 480.7 ps at SS, within the slice registers' range. If they
were balanced to the pins, a router output register would be clocked
near 250 ps and the column-0 queue that it feeds near 550 ps. At FF
every one of the 1,136 lane bits into the two column-0 slices would
then need about 120 ps of hold delay, and the hold cells would be
copied into all eight slices through the shared abstract. The farthest
top registers lie about 420 um of tree from the pin, against about
510 um to the farthest slice register (both estimates), so the top's
branches reach the 550 ps target with added delay.

Each of the top's 69 clock gates is copied once for every group of at
most 20 nearby registers, and the copy is placed at the centre of its
group, which gives 527 gates at placement. The clock tree stage then
splits every gate or leaf buffer whose registers see too slow a clock
edge, so the routed top of run 17 has 913 clock gates. A single gate
over several hundred registers sits on top of a three-level subtree, so
it is clocked about 240 ps before its registers, and its enable and
test enable lose that time (run 5). The copies keep no tree of their
own: each is an ICGx4 that drives its 20 registers directly, so it is
clocked one gate delay (about 43 ps) before them (run 10). With two
buffer levels below each copy, as the tree builder first made them, the
copies were clocked about 100 ps ahead (run 7).

The SRAMs stay on the register tree. The slice flow takes their clock
pins off the clock net before it builds the tree, because the tree
builder would otherwise give them an early tree of their own. Each SRAM
clock pin is then driven by a short buffer chain from a nearby net of
the register tree. In run 14 the four SRAM clock pins arrive at 268.3
to 275.1 ps at SS, 1.5 to 8.3 ps after the register mean. Their 50 ps
input hold (55 ps derated) is met by delay cells at their input pins.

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

In run 1, an early build of the slice, every path that missed after
global route started at ``scan_en`` and ended at a scan-enable pin of a
flop or a clock gate (-10.7 ps), while the functional paths met timing.
The ``func`` mode now holds ``scan_en`` at 0 by case analysis, and the
``shift`` mode times it at the 10 ns shift clock.

The top's routed repair (``make top-eco``) swaps cells to SLVT on the
routed database, since the ASAP7 flavours of a cell differ only in
their implant layers and the route stands. It swaps every data cell of
each failing path, slows to RVT the cells of short hold paths that have
100 ps of setup to spare, and gives an SLVT driver to each net still
over the slew limit. Clock cells and the ``scan_en`` tree keep their
flavour, apart from the trunk trim above. In run 17 that took setup at
SS from -80.8 to +0.3 ps with 2,053 swaps (3.9% of the top's cells),
and sign-off passes.

Reset
-----

``rst_n`` is active low and synchronous. It is registered twice in the
top and once more at the input of every slice. The top's own reset
register is loaded with the AND of the first two stages, so it asserts
one edge before the slices' third stage and releases on the same edge
as theirs. Every part of the unit therefore leaves reset on the same
edge, three edges after the first edge at which ``rst_n`` is sampled
high. The ingress loads ``s_axis_tready`` from the same AND, so
``s_axis_tready`` falls one edge after the first stage captures the
reset, and no beat is accepted once the top's state is in reset. The
timeline at the
ports and the minimum reset length are given in the Sucrose-GSU
interface specification, section Reset.

The register that drives the eight slices' ``rst_n`` is placed at the
east edge of the strip, level with the centre channel, and a repeated
trunk runs east along that channel with a tap at each column. In run 5,
where the tools had placed it near the strip's south end, its path to
column 3 missed setup by 109.8 ps. The ``scan_en`` trunk, the reset
trunk and the upper levels of the strip's scan enable tree are nets of
the clock type, so that the global router keeps them on M4 to M7 (about
20 ohm/um) and not on M2 and M3 (about 46 ohm/um).

Reset clears every valid bit, credit count, queue pointer, query state
and state machine, and the dropped count. The egress also clears
``m_axis_tdata`` and ``m_axis_tlast``. Reset does not clear the SRAMs.
After reset every slice sweeps its 512 records to zero, and rows sent
meanwhile wait in the slice queues.

Test
----

Every flop is a scan flop of the SDFH type. Its QN output feeds the next
scan input, so the data inverts at each stage of a chain. The project's
own OpenROAD script swaps and stitches the flops after synthesis. In
the RTL the slice ties ``scan_out`` to 0 and leaves ``scan_in`` unread.

Each slice has two chains on ``scan_in[1:0]`` and ``scan_out[1:0]``
(2,260 and 2,261 flops in run 14). The top has sixteen
chains. Top chain k runs from ``scan_in[k]`` through a head of 588 or
589 of the top's own flops, then through chain k mod 2 of slice k/2
(integer division), and ends on one top flop placed next to its
``scan_out[k]`` pin. The tail flop lets the slice's scan output reach
the top across a whole cycle. Slice s is the instance
``u_slice_r{s/4}_c{s mod 4}``. Clock gates take ``scan_en`` as their
test enable, so every gated register shifts.

Sign-off does not trace the chains, so a simulation shifts them.
``make scan-shift-slice`` shifts both chains of the routed slice
netlist, and ``make scan-shift-top`` shifts all sixteen chains of the
top netlist with the slice netlist in each of its eight copies (set
``SCAN_TOP_NETLIST`` to run it on another netlist, such as the placed
top). Each chain is simulated in Icarus on only the cells that feed its
``scan_out``, with ``scan_en`` and ``rst_n`` high. Flop D inputs and
clock-gate enables are left unknown, so a pass shows that shift mode
ignores the functional logic and that every clock gate passes the
clock. The check flushes the chain, measures its length with a single
marker bit against the stitch report, and then shifts a random pattern
of the chain length plus 64 bits, which must come out delayed by that
length. The output is inverted exactly when the chain has an odd number
of flops. The simulation has no delays, so it checks the logic of
shifting and not its timing, which sign-off covers in the ``shift``
mode.

Protocol models
---------------

Two Murphi models, written before the RTL, check the link between the
router and one slice and the slice's read-add-write pipeline. One rule
firing is one rising edge of ``clk``. ``make model`` runs them with
rumur, which also reports a state that has no move other than a repeat
of itself.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Verdict
   * - ``link``
     - column 1, one station each way, queue of 2, merge buffer of 2, router slots 2, two records, at most three rows per query
     - 8,109
     - no error
   * - ``link_column3``
     - column 3, queue of 3, merge buffer of 4, router slots 4
     - 37,469
     - no error
   * - ``pipeline``
     - four records in two banks of two addresses, two one-bit chunks with saved carries, addends +1 and -1
     - 3,477,330
     - no error
   * - ``pipeline_shared_address``
     - as ``pipeline``, with one address register for read and write
     - 180
     - fails "write lands in its own record", as it must

The link model follows rows and flush commands from the router's slots
over the stations into the queue, through the sweep, and results and
both kinds of credit back. A row that reaches a full queue, a result
beat that reaches a full buffer and a credit that reaches a counter at
its maximum are errors. It checks that rows leave the queue in order
and once each, that every group holds exactly the rows sent before its
flush, that groups come in ascending record order, that every group
comes before the slice's last beat, and that every queue credit and
every result credit is in exactly one place. It leaves out the other
seven slices (the merge grant is a free choice at every edge), the
egress and the divider, the read-add-write pipeline and the row values.

The writer of the link model decided the following:

- The router sends the head of its slots when its count, or a credit
  arriving in that cycle, is above zero. The RTL does this for a row
  already held, while a row going straight from the beat to the output
  register needs a credit in the count.
- A new row finds room only if the slots were not full before the edge,
  even when the head leaves at that edge.
- A flush command frees its queue entry and returns its credit when it
  leaves the queue.
- The slice sends a result beat only while its result credit count is
  above zero, without counting a credit that arrives in that cycle.
- The model starts in the reset sweep, during which rows wait in the
  queue.
- The decoder takes nothing after a flush until the trailer has left.

The pipeline model follows updates from e0 to e4 with both banks, both
address registers and the forward select, and checks that every record
holds the sum of its updates. It leaves out the rescale stages, the
queue, the sweep, COUNT, the sticky bits and all but two chunks, so a
record holds its value modulo 8. Its writer decided that the macro
output holds the read word until the read data register takes it, and
that the forward select compares the update's record with the write
address register and a flag of a write at the previous edge, so it
fires exactly when the update issued one slot after the writer.

With a single address register, the shared variant fails in 180 states:
update n on record 0 and update n + 1 on record 1 one slot later, so
n's sum is written into record 1 at n's e4. The two records are in
different banks, so the fault does not need both in one bank. The
slice and top benches cover it with back-to-back updates to one record,
to records r and r + 2 of one bank, and to records of both banks
(``same_record`` runs).

Cell mix
--------

SLVT cells are at most 28% of the cells in each slice, in the top and
overall. Both synthesis runs use LVT and RVT cells only (36.1% LVT in
the slice of run 14 and 42.6% in the top of run 15). The top's routed
repair then swaps cells to SLVT, and the slice's repair uses a few,
which gives 3.22% of the top's cells, 0.36% of the slice's and 1.05%
overall (run 17 with run 14, ``make slvt-share``).

Measured size
-------------

.. list-table:: Measured size
   :header-rows: 1

   * - Item
     - Planned
     - Measured
     - Run
   * - Cells per slice, besides its four SRAMs
     - 21,000
     - 16,638 at synthesis (4,521 flops, 30 clock gates, 2,369.0 um^2)
     - run 14, synthesis at ``QUEUE_DEPTH`` 12
   * - Cells of the top's own logic
     - 14,000
     - 46,923 at synthesis (9,435 flops, 69 clock gates, 6,411.8 um^2)
     - run 15, synthesis at ``QUEUE_DEPTH`` 12
   * - Cells in all
     - 182,000
     - 180,027 at synthesis (8 x 16,638 + 46,923)
     - both above
   * - Slice core
     - 118 x 132 um
     - 120.690 x 131.490 um
     - run 14
   * - Slice utilization
     - 48%
     - 47.06% routed (``make slice-utilization``)
     - run 14
   * - Die
     - 552 x 276 um
     - 586.008 x 279.180 um
     - run 17
   * - SLVT share
     - at most 28%
     - 0% at synthesis at both levels, then 3.22% of the top, 0.36% of the slice and 1.05% overall routed (``make slvt-share``)
     - synthesis of runs 14 and 15, run 17 with run 14
   * - Clock insertion to slice registers from ``clk``
     - about 550 ps
     - 441.4 to 490.8 ps at SS, 49.4 ps of skew (``make insertion-skew``)
     - run 17

The slice stays under the earlier estimate of 21,000 cells, by about 21%
at depth 12 (run 1 had 14,906 cells at depth 8, so its core came out
narrower than planned). The top's own logic is over its estimate of
14,000 cells, by more than three times. Of its 46,923 cells at
synthesis, 10,423 are buffers that ABC inserts and one is a tie cell.
Without them the top has 36,499 cells, the count that sign-off's size
check reads (run 17). Most of the rest is logic that this specification
fixes but the estimate left out: the router's 32 row slots of 141 bits
(an output register and three holding entries for each of eight slices),
each loaded through a four-lane multiplexer, the 32 entries of the
merge's result buffers, and the ingress register slice of 2 x 645 bits.
The unit as a whole stays under the planned 182,000 cells. Clock tree,
repair and hold buffers are not in these counts.

``QUEUE_DEPTH`` is 12, the accepted value that brings the unit nearest
its planned size. The slice is under its estimate at every accepted
depth (a generic synthesis gives 12,713 cells at depth 6 and 15,457 at
depth 12), and the largest depth comes closest to it. The depth sizes
only the slice queues and the router's credit counters, so it neither
pads the unit with logic that does nothing nor cuts any function. The
rate holds at every depth, and depth 12 lets a burst of 15 rows reach
one slice before the stream stalls.
