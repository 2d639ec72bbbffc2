Sucrose-GSU bus plan
====================

Each row of four slices is fed from the east side of the top strip over
four lanes. A lane carries rows and result credits east, toward its
slice, and queue credits and results west, toward the strip. Lane 0 of
a slice is its own. Lanes 1 to 3 pass through one register station in
the slice and leave on its east edge as lanes 0 to 2, so a lane for the
slice in column C crosses the stations of columns 0 to C - 1. Every
lane bit therefore runs from a register to a register across exactly
one channel. The structure is given in the Sucrose-GSU specification,
section Lanes and slices, and the slice's ports in the Sucrose-GSU
interface specification, section Slice ports.

Each figure below names the run that made it. Runs 14 (slice) and 17
(top) are the final builds, at ``QUEUE_DEPTH`` 12 with the wider slice.
A few figures of run 11 (top) and run 4 (slice), at ``QUEUE_DEPTH`` 8,
are kept where the text says so.

Lanes
-----

A lane is 209 wires wide. Each station registers every wire of the
lanes that it passes on.

.. list-table:: Lane signals
   :header-rows: 1

   * - Signal
     - West ports
     - East ports
     - Wires
     - Direction
     - Station register
   * - Row data and valid
     - ``west_row_data``, ``west_row_valid``
     - ``east_row_data``, ``east_row_valid``
     - 141
     - east
     - ``g_lane[j].u_row_station``, data behind a clock gate that the valid opens
   * - Queue credit
     - ``west_credit``
     - ``east_credit``
     - 1
     - west
     - ``credit_station``
   * - Result data, valid and last
     - ``west_res_data``, ``west_res_valid``, ``west_res_last``
     - ``east_res_data``, ``east_res_valid``, ``east_res_last``
     - 66
     - west
     - ``g_lane[j].u_result_station`` and ``last_station``
   * - Result credit
     - ``west_res_credit``
     - ``east_res_credit``
     - 1
     - east
     - ``result_credit_station``

Signal k of lane j takes pin slot 4k + j on both edges of the slice. A
lane that passes a station moves by one slot, and east lane j stands at
exactly the height of west lane j, so every channel crossing is a
straight wire. The top's floorplan checks this for every east pin of
columns 0 to 2, and in run 17 it found all 3,762 on line.

.. list-table:: Slice edges and channels
   :header-rows: 1

   * - Figure
     - Run 11 with run 4
     - Runs 15 and 17 with run 14
   * - Slice outline
     - 113.562 x 133.650 um
     - 122.634 x 133.650 um
   * - M6 tracks clear of straps and corners along each slice edge
     - 1,743 for 836 pin slots, 0.156 um apart on average
     - 1,743 for 836 pin slots, 0.156 um apart on average
   * - Channel between two columns
     - 10.422 um
     - 10.422 um
   * - Channel between the strip and column 0
     - 10.422 um
     - 10.422 um

Lanes that no slice uses are tied off by the top. Column C uses west
lanes 0 to 3 - C and east lanes 0 to 2 - C. Its other west inputs and
east inputs are tied low, and the outputs beside them are left open.
Column 3 has no east neighbour, and its east inputs are tied low by
cells in the 5 um margin at the east edge of the die. The 24 stations
on tied lanes (12 row and 12 result stations) never receive a beat, so
their 2,448 data registers have no clock in ``func``, and flat timing
leaves them out.

Layers
------

The lane pins of the slice are on M6 and its clock, reset and scan pins
on M5 (``LANE_PIN_LAYER`` and ``CONTROL_PIN_LAYER`` of the slice flow).
The slice routes its signals on M2 to M6 and its clock on M4 to M6,
and the lanes cross the SRAM columns on M6, which the macros leave
free. The top routes its signals on M2 to M7 and its clock, reset and
scan enable trunks on M4 to M7. The slice's abstract obstructs M1 to
M6 over nearly all of its area, so the top can cross a slice only on M7.

.. list-table:: Lane layers by segment
   :header-rows: 1

   * - Segment
     - Layers
     - Set by
   * - Lane pins, both slice edges
     - M6
     - slice pin placement
   * - Inside a slice, pin to station or queue
     - M2 to M6, M6 over the SRAMs
     - slice routing layers
   * - Channel between two columns
     - M6, straight
     - pins at one height on both sides of the channel
   * - Channel between the strip and column 0
     - M2 to M7
     - top routing layers

The routed top of run 17 bears this out (``scripts/measure_lane_layers.py``
on its final database). Of the 2,508 wires that cross a channel between
two slices, 2,346 lie on M6 alone, and the other 162 leave M6 for a
short way on M4, M5 or M7, 159 of them into ``u_slice_r1_c2``. Each
crossing wire is about 10.5 um long. The wires from the strip to
column 0 connect to the router and merge logic inside the strip, so
they use every layer from M2 to M7.

.. list-table:: Lanes and layers per slice (run 17, routed top)
   :header-rows: 1

   * - Slice
     - West lanes in use
     - East lanes in use
     - Wires on the west edge
     - Layers on the west edge, share of wire length
   * - ``u_slice_r0_c0``
     - 0 to 3, from the strip
     - 0 to 2
     - 836
     - M2 to M7, 51% on M4, 21% on M6 and 13% on M3
   * - ``u_slice_r0_c1``
     - 0 to 2
     - 0 and 1
     - 627
     - M6, with 2 wires partly off it
   * - ``u_slice_r0_c2``
     - 0 and 1
     - 0
     - 418
     - M6, with 1 wire partly off it
   * - ``u_slice_r0_c3``
     - 0
     - none
     - 209
     - M6
   * - ``u_slice_r1_c0``
     - 0 to 3, from the strip
     - 0 to 2
     - 836
     - M2 to M6, 33% on M4, 26% on M3 and 13% on M6
   * - ``u_slice_r1_c1``
     - 0 to 2
     - 0 and 1
     - 627
     - M6
   * - ``u_slice_r1_c2``
     - 0 and 1
     - 0
     - 418
     - M6 for 93% of the length, with 159 wires partly on M4, M5 or M7
   * - ``u_slice_r1_c3``
     - 0
     - none
     - 209
     - M6

Stations and feedthroughs
-------------------------

A row for column C leaves its router output register on west lane C of
the column-0 slice of its row. In each slice k that it passes it enters
on west lane C - k and leaves on east lane C - k - 1, and it reaches its
own slice on west lane 0. The result credits take the same stations.
Queue credits and results take them in the other direction, entering
on east lane j - 1 and leaving on west lane j. Row 1 is placed MX and
mirrors row 0, so both rows share one plan. Every slice contains three
stations, and those that the table does not list sit on tied lanes.

.. list-table:: Stations per slice
   :header-rows: 1

   * - Slice
     - Stations that its own lanes pass (slice, west lane to east lane)
     - Stations that it holds for other slices
   * - ``u_slice_r0_c0``, ``u_slice_r1_c0``
     - none
     - 3, west lanes 1, 2 and 3 for columns 1, 2 and 3
   * - ``u_slice_r0_c1``, ``u_slice_r1_c1``
     - column 0, lane 1 to lane 0
     - 2, west lanes 1 and 2 for columns 2 and 3
   * - ``u_slice_r0_c2``, ``u_slice_r1_c2``
     - column 0, lane 2 to lane 1, then column 1, lane 1 to lane 0
     - 1, west lane 1 for column 3
   * - ``u_slice_r0_c3``, ``u_slice_r1_c3``
     - column 0, lane 3 to lane 2, then column 1, lane 2 to lane 1, then column 2, lane 1 to lane 0
     - none

Latency
-------

Each station adds one cycle, so every path between the strip and the
slice in column C takes C + 1 cycles. The latency simulation
(``make sim-latency``) drives rows to all eight slices through the top
RTL and measures two of the four paths at the clock edges: from the
router output register to the slice's queue, and from the slice's
credit register to the router's counter. It was run on the RTL of
commit 60cdfbc (``QUEUE_DEPTH`` 12) with three rounds of rows, and
every round gave the same figure.

.. list-table:: Latency in cycles (``make sim-latency``, commit 60cdfbc)
   :header-rows: 1

   * - Slice
     - Stations
     - Required
     - Row, measured
     - Credit, measured
   * - ``u_slice_r0_c0``
     - 0
     - 1
     - 1
     - 1
   * - ``u_slice_r0_c1``
     - 1
     - 2
     - 2
     - 2
   * - ``u_slice_r0_c2``
     - 2
     - 3
     - 3
     - 3
   * - ``u_slice_r0_c3``
     - 3
     - 4
     - 4
     - 4
   * - ``u_slice_r1_c0``
     - 0
     - 1
     - 1
     - 1
   * - ``u_slice_r1_c1``
     - 1
     - 2
     - 2
     - 2
   * - ``u_slice_r1_c2``
     - 2
     - 3
     - 3
     - 3
   * - ``u_slice_r1_c3``
     - 3
     - 4
     - 4
     - 4

The result path (slice result register to merge buffer) and the result
credit path pass the same stations, but no simulation measures them.
Their C + 1 cycles rest on the RTL, which gives them one station per
slice like the rows and credits.

Flat timing
-----------

``make flat-timing`` links the routed netlists of both levels with the
slice's SPEF read under each of its eight instances, and times every
lane path from register to register. It times the paths themselves and not
the port budgets, and it reports the worst path of each group of west
ports of each slice. The east edge of a slice is the west
edge of the next column, and the east edge of column 3 has no path.
The tables below are written from the summaries of ``make flat-timing``
by ``make bus-plan-tables``, setup in ``func`` at SS and hold in
``func`` at FF, and each names the builds that it comes from.

.. include:: bus_plan_slack.rst

The thinnest lane paths are at column 0, where the far side is the
top's logic and not a station. In run 17 the results of
``u_slice_r0_c0`` reach the enable of a merge clock gate with +7.2 ps
of setup, and the same results reach a top register with +22.1 ps of
hold. Between slices every lane keeps at least 143.7 ps of setup and
87.9 ps of hold. The control group holds the reset, scan enable and
scan stitch paths. Its thinnest figure is +66.2 ps of setup, on the
head wire of top chain 15 into ``u_slice_r1_c3``, from the last head
flop ``_81332_`` to ``_26561_``, the first flop of the slice's chain 1.

.. list-table:: Worst lane slack by build
   :header-rows: 1

   * - Build
     - Setup at SS
     - Hold at FF
   * - Run 11 with run 4
     - +42.5 ps (``u_slice_r1_c0``, credits out)
     - +2.1 ps (``u_slice_r0_c0``, results out)
   * - Run 15 with run 14
     - +8.0 ps (``u_slice_r1_c0``, results out)
     - +20.7 ps (``u_slice_r0_c0``, results out)
   * - Run 17 with run 14
     - +7.2 ps (``u_slice_r0_c0``, results out)
     - +22.1 ps (``u_slice_r0_c0``, results out)

In run 15 the control group of ``u_slice_r0_c3`` missed setup by
44.0 ps, on the scan stitch from its ``scan_out[1]`` back to the strip,
after timing repair had taken two repeaters off that wire. Since run 17
the stitch repeaters are kept from repair and routed on the clock
layers.

Port budgets
------------

All eight slices are built to one port budget. They are copies of one
netlist placed from one abstract, and the slice's constraints and its
sign-off configuration know nothing of the column or row in which a
copy stands. What differs between placements is which lanes are in use
and what lies on the far side of each edge, which the tables above give.

Each budget is the input or output delay outside the slice, counted
from the mean clock arrival at the slice's own registers
(``at_mean_arrival clk`` in the slice's constraints). Each register
counts with the midpoint of its early and late clock arrival, and the
mean is taken at each corner. In run 14 it is 266.8 ps at SS, 194.8 ps at
TT and 154.4 ps at FF from the slice's ``clk`` pin.

.. list-table:: Port budgets of every slice
   :header-rows: 1

   * - Edge
     - Ports
     - Direction
     - Max in ``func``, ps
     - Max in ``shift``, ps
     - Far side
   * - West
     - ``west_row_valid[3:0]``, ``west_row_data[559:0]``, ``west_res_credit[3:0]``
     - in
     - 460
     - 3,000
     - router output registers and merge result credit registers (column 0), or the station of column C - 1
   * - West
     - ``west_credit[3:0]``, ``west_res_valid[3:0]``, ``west_res_last[3:0]``, ``west_res_data[255:0]``
     - out
     - 460
     - 3,000
     - router credit logic and merge buffer (column 0), or the station of column C - 1
   * - East
     - ``east_row_valid[2:0]``, ``east_row_data[419:0]``, ``east_res_credit[2:0]``
     - out
     - 460
     - 3,000
     - queue or station of column C + 1
   * - East
     - ``east_credit[2:0]``, ``east_res_valid[2:0]``, ``east_res_last[2:0]``, ``east_res_data[191:0]``
     - in
     - 460
     - 3,000
     - credit or result register, or station, of column C + 1
   * - North
     - ``rst_n``, ``scan_en``, ``scan_in[1:0]``
     - in
     - 500
     - 3,000
     - the top's reset register, its ``scan_en`` trunk and the last flop of a top scan segment, along the centre channel
   * - North
     - ``scan_out[1:0]``
     - out
     - 500
     - 3,000
     - the top's scan tail flop beside ``scan_out[k]``

Every minimum delay is 0 ps, so the hold margin of a lane path is the
far register's clock-to-output and wire against the near register's
hold and the 8 ps hold uncertainty. The slice's constraints drive every
input with a ``BUFx4_ASAP7_75t_R`` and load every output with 5 fF.

The lane budget follows from the register-to-register path across one
channel. After the 30 ps setup uncertainty 858.9 ps of the 888.889 ps
period are left. Each slice keeps 399 ps for its side of the path, from
its register to its pin or from its pin to its register, and the wire
across the channel gets 61 ps. Seen from one slice, the far side is the
neighbouring slice's 399 ps and the crossing, 460 ps, which leaves
398.9 ps inside. At column 0 the far side is the top's logic in the
strip, which is given the same 399 ps. The split assumes that both
ends are clocked at the same mean arrival. In run 17 at SS the
registers of the eight slices lie within 441.4 to 490.8 ps of ``clk``,
and the columns' own ranges differ by at most 4.6 ps (``make
insertion-skew``), so no crossing loses margin to the clock between
columns. In run 11 columns 2 and 3 were clocked about 34 ps before
columns 0 and 1, and in run 15 about 57 ps. Flat timing includes this
skew.

The reset and scan budget is the top's 300 ps for its south pins and up
to 200 ps of route along the centre channel to the slice, 500 ps in
all, which leaves the slice 358.9 ps. In ``func`` the slice holds
``scan_en`` at 0 by case analysis, because it changes only between
shift and capture at the tester clock, so its 500 ps budget applies to
no timed path in that mode. The ``shift`` mode times ``scan_en`` live
with the 3,000 ps of every port at the 10 ns shift clock.
