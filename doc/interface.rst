Sucrose-GSU interface specification
===================================

The unit ``gsu`` takes rows and configuration beats on ``s_axis`` and
returns group results and trailers on ``m_axis``. Both are AXI4-Stream
interfaces on the one clock ``clk``. Inside, eight ``gsu_slice``
partitions each own 512 group records. This document gives what you see
at every port of both levels and in the record words, fully enough to
write a checker from. The structure and budgets are in the Sucrose-GSU
specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - ``s_axis_tdata``
     - in
     - 640
     - west
     - four 160-bit lanes, lane k in [160k+159:160k]
   * - ``s_axis_tuser``
     - in
     - 5
     - west
     - beat type and lane flags
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 64
     - north, over the top strip
     - result beat
   * - ``m_axis_tlast``
     - out
     - 1
     - north, over the top strip
     - marks the trailer
   * - ``m_axis_tvalid``
     - out
     - 1
     - north, over the top strip
     - beat offered
   * - ``m_axis_tready``
     - in
     - 1
     - north, over the top strip
     - beat taken when high with ``m_axis_tvalid``
   * - ``clk``
     - in
     - 1
     - south, at the channel between columns 1 and 2
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - south, under the top strip
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - south, beside ``clk``
     - 1 in ``shift``, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - south, under the top strip
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south, under the top strip
     - scan chain outputs, meaningful in ``shift`` only

.. list-table:: Parameters
   :header-rows: 1

   * - Name
     - Default
     - Accepted
     - Meaning
   * - ``QUEUE_DEPTH``
     - 12
     - 6 to 12
     - row queue entries per slice, and the router's credits per slice
   * - ``RESULT_DEPTH``
     - 4
     - 4
     - result buffer entries per slice at the merge, and each slice's result credits

Input beats
-----------

.. list-table:: ``s_axis_tuser``
   :header-rows: 1

   * - Bits
     - Meaning
   * - [0]
     - 1 for a configuration beat
   * - [4:1]
     - bit k+1 set when lane k holds a row (ignored in a configuration beat)

A beat with ``s_axis_tuser`` equal to 0 is accepted and has no effect.
A configuration beat carries no row.

.. list-table:: Row lane (lane k of a row beat)
   :header-rows: 1

   * - Bits
     - Field
   * - [127:0]
     - value, two's complement
   * - [139:128]
     - group index (bits [2:0] select the slice, bits [11:3] the record)
   * - [141:140]
     - rescale code, the value is multiplied by 10^code
   * - [159:142]
     - query tag

.. list-table:: Configuration lane (lane 0 of a configuration beat)
   :header-rows: 1

   * - Bits
     - Field
   * - [5:0]
     - target scale, 0 to 38
   * - [7:6]
     - aggregate: 0 SUM, 1 COUNT, 2 AVG, 3 reserved and treated as SUM
   * - [8]
     - flush
   * - [159:142]
     - query tag

Every other bit of a configuration beat, lanes 1 to 3 included, is
ignored. The unit does not interpret the target scale. It is latched
with the query and reported nowhere, and values 39 to 63 are kept as
given. You choose each row's rescale code so that the value reaches the
target scale. A SUM is then at the target scale and an AVG at four more
digits.

Queries
-------

After reset no query is open and the dropped count is 0. A configuration
beat with flush 0 is an open, and one with flush 1 is a flush.

.. list-table:: Effect of a beat
   :header-rows: 1

   * - Beat
     - No query open
     - A query open
   * - Row
     - dropped and counted
     - accepted and sent to slice ``group[2:0]``, record ``group[11:3]``, when its tag equals the open tag, otherwise dropped and counted
   * - Open
     - the query opens with the beat's tag, scale and aggregate, with no close and no trailer
     - the open query is closed, then the new query opens with the beat's tag, scale and aggregate
   * - Flush
     - a close with the flush beat's own tag, in which every slice sweeps and no group is emitted
     - the open query is closed

A close happens even when the query accepted no row, so every close
gives exactly one trailer. The tag used by a close with a query open is
the open query's tag, and the flush beat's tag is then ignored.

At a close, the tag, aggregate and dropped count of the query being
closed are latched, and the merge, the divider and the trailer use the
latched copy. The dropped count restarts at 0. The decoder accepts no
further beat until the trailer has left the egress register slice.
Beats already in the ingress register slice wait there, and
``s_axis_tready`` is low once that slice is full. If the trailer is
transferred at edge T, the decoder takes the next beat from the ingress
at edge T + 2 at the earliest.

The dropped count counts every row lane flagged in ``s_axis_tuser[4:1]``
that was not accepted, including rows that arrive while no query is
open, which are counted toward the next trailer. It saturates at
2^32 - 1. Once the count has reached that value, further rows leave
it there.

Results
-------

Every close sends one flush command to every slice. Each slice sweeps
its 512 records in ascending order and emits every record whose COUNT is
not zero. After the last group of every slice the unit sends the
trailer with ``m_axis_tlast`` set.

.. list-table:: Beats of one group
   :header-rows: 1

   * - Aggregate
     - Beats, in order
   * - SUM
     - header, S[63:0], S[127:64]
   * - COUNT
     - header
   * - AVG
     - header, Q[63:0], Q[127:64]

.. list-table:: Group header beat (``m_axis_tlast`` = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - group index
   * - [12]
     - accumulator overflow
   * - [13]
     - sum beyond 38 digits
   * - [14]
     - COUNT saturated
   * - [15]
     - quotient beyond 38 digits (AVG only, else 0)
   * - [31:16]
     - S[143:128]
   * - [63:32]
     - COUNT

S is the group's sum wrapped to 144 bits and Q the AVG quotient wrapped
to 128 bits, both two's complement. Their arithmetic is given under
Record arithmetic.

.. list-table:: Trailer beat (``m_axis_tlast`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - [17:0]
     - tag of the closed query
   * - [30:18]
     - groups emitted in this close, 0 to 4,096
   * - [31]
     - 0
   * - [63:32]
     - rows dropped since the previous close or reset, saturating at 2^32 - 1

The unit does not mark a result as invalid. You read the flags that
apply to the aggregate.

.. list-table:: Flags that make a result invalid
   :header-rows: 1

   * - Aggregate
     - Invalid when set
   * - SUM
     - [12] or [13]
   * - COUNT
     - [14]
   * - AVG
     - [12], [14] or [15]

A sum beyond 38 digits ([13]) does not make an AVG invalid, because its
average can still fit.

Ordering
~~~~~~~~

- The beats of one group are contiguous.
- Groups of one slice come in ascending group index.
- Groups of different slices come in any order.
- The trailer is the last beat of its close, and every beat of one
  close comes before any beat of the next.

The merge takes the slices in turn, one whole group at a time, and
starts each search at the slice after the one it served last. A slice
whose next group is already whole at the merge therefore waits for at
most seven groups, at most one from each other slice.

Flow control
------------

Both interfaces follow the AXI4-Stream handshake. A transfer happens at
a rising edge of ``clk`` where valid and ready are both high.

On ``s_axis`` you must hold ``s_axis_tdata`` and ``s_axis_tuser``
stable while ``s_axis_tvalid`` is high and the beat has not been
accepted. ``s_axis_tready`` is driven from a register and does not
depend on ``s_axis_tvalid`` in the same cycle. It is low in reset, and
whenever the ingress register slice is full, which can happen during a
close and while the router has no slot for a waiting beat. A beat that
waits for router slots holds the decoder's router register, and the
ingress behind it still takes two beats.

On ``m_axis`` the unit keeps ``m_axis_tvalid`` high, with
``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the beat is
taken. ``m_axis_tvalid`` does not wait for ``m_axis_tready``. While
``m_axis_tvalid`` is low, ``m_axis_tdata`` and ``m_axis_tlast`` hold the
last beat's value. Reset clears both to 0, so they are 0 from reset
until the first beat. ``m_axis_tready`` can stay low for any time
without loss.

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk``. It passes through
two registers in the top and a third at the input of every slice. The
top's own reset register is loaded with the AND of the first two
stages, and the ingress loads ``s_axis_tready`` from the same AND. Let
E be the first edge at which ``rst_n`` is sampled low and F the first
edge after it at which ``rst_n`` is sampled high.

.. list-table:: Reset timeline
   :header-rows: 1

   * - Edge
     - Inside the unit
     - At the ports
   * - E
     - the first stage captures the reset
     - a beat offered with ``s_axis_tready`` high is still accepted
   * - E + 1
     - the second stage and the top's reset register are asserted
     - the last edge at which a beat can be accepted, and ``s_axis_tready`` is low after it
   * - E + 2
     - the top's state takes its reset values, and each slice's own reset register is asserted
     - the last edge at which a result beat can be taken, and ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tdata`` are 0 after it
   * - E + 3
     - the slices' state takes its reset values
     -
   * - F + 2
     - the top's reset register and every slice's reset register are released
     -
   * - F + 3
     - every part of the unit runs from this edge on, and the slices start the record sweep
     - ``s_axis_tready`` is high after this edge
   * - F + 4
     -
     - the first edge at which a beat can be accepted

``s_axis_tready`` rises three edges after F, which is the fourth rising
edge after ``rst_n`` rises. ``m_axis_tvalid`` stays low from E + 2
until the first result beat of a close after reset.

The minimum reset is ``rst_n`` low at three rising edges (F = E + 3),
so that both streams are idle when ``rst_n`` rises. Every stage is a
plain register, so at that length the top's state takes its reset
values at E + 2 to E + 5 and the slices' state at E + 3 to E + 5. A
longer reset only moves F.

A reset discards every row accepted before it, including the beats
accepted at E and E + 1, every result not yet taken, and the rows and
credits on their way between the top and the slices. The records are
swept to zero. A reset in the middle of traffic ends the open query
without a trailer. A reset in the middle of a close abandons it. The
group beats already taken stand, but that close sends no trailer, so
you must discard a close whose trailer did not arrive.
``m_axis_tvalid`` can fall at E + 2 without a transfer.

After reset no query is open and the dropped count is 0. A beat offered
before F + 4 waits until ``s_axis_tready`` rises and is then accepted.
The rows of a query opened right after reset wait in the slice queues
while the slices sweep, and are applied to the cleared records when the
sweep ends.

Slice ports
-----------

The slice's west edge faces the top strip and its east edge the next
column. Lane 0 is the slice's own. Its clock, reset and scan pins are on
its north edge, which faces the centre channel.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``west_row_valid``
     - in
     - 4
     - row or flush command on west lane j
   * - ``west_row_data``
     - in
     - 4 x 140
     - row lanes, lane j in [140j+139:140j]
   * - ``west_credit``
     - out
     - 4
     - freed queue entry, one pulse each
   * - ``west_res_valid``
     - out
     - 4
     - result beat on west lane j
   * - ``west_res_last``
     - out
     - 4
     - last beat of a slice's sweep
   * - ``west_res_data``
     - out
     - 4 x 64
     - result lanes, lane j in [64j+63:64j]
   * - ``west_res_credit``
     - in
     - 4
     - freed merge buffer entry, one pulse each
   * - ``east_row_valid``
     - out
     - 3
     - west row lanes 1 to 3, passed on as lanes 0 to 2
   * - ``east_row_data``
     - out
     - 3 x 140
     - west row lanes 1 to 3, passed on as lanes 0 to 2
   * - ``east_credit``
     - in
     - 3
     - passed on as ``west_credit[3:1]``
   * - ``east_res_valid``
     - in
     - 3
     - passed on as ``west_res_valid[3:1]``
   * - ``east_res_last``
     - in
     - 3
     - passed on as ``west_res_last[3:1]``
   * - ``east_res_data``
     - in
     - 3 x 64
     - passed on as west result lanes 1 to 3
   * - ``east_res_credit``
     - out
     - 3
     - ``west_res_credit[3:1]`` passed on as lanes 0 to 2
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two scan chains

The slice has the parameter ``DEPTH``, equal to ``QUEUE_DEPTH``. The
top ties off the east inputs of column 3 and the unused west lanes of
columns 1 to 3.

.. list-table:: Slice row lane
   :header-rows: 1

   * - Bits
     - Field
   * - [127:0]
     - value, two's complement
   * - [136:128]
     - record index
   * - [138:137]
     - rescale code
   * - [139]
     - flush command, with every other bit 0

.. list-table:: Slice result beats (lane 0)
   :header-rows: 1

   * - Beat
     - ``west_res_last``
     - Data
   * - Header
     - 0
     - [11:3] record index, [2:0] 0, [12] accumulator overflow, [13] sum beyond 38 digits, [14] COUNT saturated, [15] 0, [31:16] S[143:128], [63:32] COUNT
   * - Low value
     - 0
     - S[63:0]
   * - High value
     - 0
     - S[127:64]
   * - Last
     - 1
     - 0

The slice sends all three beats of every emitted record, and the merge
drops the value beats of a COUNT query. The merge sets the group index
to record index x 8 + slice index, and sets [15] when an AVG quotient
is beyond 38 digits.

Handshakes and latencies
~~~~~~~~~~~~~~~~~~~~~~~~

``west_row_valid[0]`` high for one cycle is one row or flush command,
which the slice writes into its queue at that edge. The slice never
refuses one, because the router holds a credit for it. Sending more
than ``QUEUE_DEPTH`` rows without credits back is outside the
interface.

``west_credit[0]`` comes from a register. It pulses for one cycle for
each entry that leaves the queue, at most once per cycle. The router's
counter for the slice starts at ``QUEUE_DEPTH``.

The result lane comes from registers and carries at most one beat per
cycle. The slice sends a beat only while its result credit count, which
starts at ``RESULT_DEPTH``, is above zero. A credit that arrives in a
cycle is counted from the next one. ``west_res_credit[0]`` pulses for
one cycle for each freed merge buffer entry.

A flush command's queue entry is freed, with its credit, when the slice
pops it to start the drain. The sweep then takes about 1,030 cycles
when the merge keeps up, and the slice takes rows again once the sweep
has passed record 511. Its last beat follows every group of the sweep.
A close that emits no group, with ``m_axis_tready`` held high, must
give its trailer within 1,100 cycles of the clock edge that accepts the
closing beat, or of the second edge after the previous trailer if that
is later. A close accepted before edge F + 1,100 after a reset waits
for the sweep after reset, so its bound counts from F + 1,100. The top
testbench checks this bound.

Every lane that passes through a slice has one register station, so
each slice adds exactly one cycle. Data outputs (``east_row_data``,
``west_res_data``, ``west_res_last``) change only with a beat and hold
their last value while the matching valid is low.

.. list-table:: Fixed latencies for the slice in column C
   :header-rows: 1

   * - Path
     - Cycles
   * - Router output register to the slice's queue
     - C + 1
   * - Slice credit register to the router's counter
     - C + 1
   * - Slice result register to its merge buffer
     - C + 1
   * - Merge result credit to the slice's result credit count
     - C + 1

A path of N cycles means that the far register captures at the N-th
rising edge after the near one. Column 3 has the longest, four cycles.

Slice reset
~~~~~~~~~~~

The slice registers ``rst_n`` once. Let e be the first edge at which
the slice samples ``rst_n`` low and f the first edge after it at which
it samples ``rst_n`` high. Inside ``gsu`` these are E + 2 and F + 2.

.. list-table:: Slice reset timeline
   :header-rows: 1

   * - Edge
     - What happens
   * - e
     - the reset register is asserted, and a row presented at this edge is written and then lost with the rest
   * - e + 1
     - the slice's state takes its reset values, and rows presented from this edge to f are ignored
   * - f
     - the reset register is released
   * - f + 1
     - the slice runs and starts the record sweep, and a row presented at this edge is accepted and waits for the sweep to end

A result beat, a credit or a station output loaded at e can still be
seen in the cycle after e. From e + 1 until the slice runs again,
``west_credit``, ``west_res_valid``, ``east_row_valid`` and
``east_res_credit`` are low and ``west_res_last`` is 0. The sweep after
reset emits nothing and sends no last beat. The result credit count
returns to ``RESULT_DEPTH``.

Record arithmetic
-----------------

Record r lives in bank r[0] at address r[8:1]. The bank word is 192
bits, the ``sram_256x64`` word above the ``sram_256x128`` word.

.. list-table:: Record in the bank word
   :header-rows: 1

   * - Macro
     - Bits
     - Field
   * - ``sram_256x128``
     - [16i+15:16i], i = 0 to 7
     - sum chunk i
   * - ``sram_256x64``
     - [15:0]
     - sum chunk 8, the top chunk
   * - ``sram_256x64``
     - [16+i], i = 0 to 8
     - saved carry c\ :sub:`i`, with c\ :sub:`8` the seventeenth (sign) bit of the top chunk
   * - ``sram_256x64``
     - [56:25]
     - COUNT
   * - ``sram_256x64``
     - [57]
     - accumulator overflow, sticky
   * - ``sram_256x64``
     - [58]
     - COUNT saturated, sticky
   * - ``sram_256x64``
     - [63:59]
     - 0

Update
~~~~~~

A row's addend is its value sign-extended to 144 bits and multiplied by
10^code, as a 144-bit two's-complement number A, cut into chunks
a\ :sub:`i` = A[16i+15:16i]. The update uses the stored carries of the
record, and each chunk adds the stored carry of the chunk below it.
Below, c_(i-1) and c_7 on the right-hand side are the carries as stored
before this update::

    for i = 0 to 7:
        t = chunk_i + a_i + c_(i-1)            17-bit unsigned, c_(-1) = 0
        chunk_i = t[15:0]
        c_i = t[16]

    t8 = signed17({c_8, chunk_8}) + signed16(a_8) + c_7     18-bit signed
    overflow = overflow | (t8 < -2^16) | (t8 >= 2^16)
    {c_8, chunk_8} = t8[16:0]

    if COUNT = 2^32 - 1: saturated = 1
    else: COUNT = COUNT + 1

The record then holds the value::

    V = sum over i = 0 to 7 of (chunk_i * 2^(16i) + c_i * 2^(16(i+1)))
        + signed17({c_8, chunk_8}) * 2^128

Updates to one record are applied in arrival order, by beat and then
by lane within a beat. The sum does not depend on the order, but the
overflow flag can.

Flush
~~~~~

For each record the sweep forms the exact sum S = V and then::

    accumulator overflow = overflow | (S < -2^143) | (S >= 2^143)
    S = S wrapped to 144 bits, two's complement
    sum beyond 38 digits = |S| >= 10^38

It emits the record when COUNT is not zero and writes every bit of the
record to 0.

AVG
~~~

The divider forms the quotient from the wrapped 144-bit sum S and
COUNT, rounded half away from zero (half-up on the magnitude)::

    Q = sign(S) * floor((2 * |S| * 10^4 + COUNT) / (2 * COUNT))    exact, |S| * 10^4 up to 158 bits
    quotient beyond 38 digits = |Q| >= 10^38

The value beats carry Q wrapped to 128 bits.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two updates to one record in flight, the second issued one slot after the first
     - the second takes the first's sum register in place of the read data, the result is exact and the updates apply in arrival order
   * - Updates to two records of one bank on consecutive slots
     - each writes its own record, because the read and write addresses are held apart
   * - Two or more rows of one beat for one group
     - they go to the slice in lane order and apply lower lane first, with an exact result
   * - A beat with more rows for one slice than it has free slots
     - the whole beat waits until all its rows find slots, and no row is lost or reordered
   * - Rows of a query still on their way when its closing beat is accepted
     - they belong to the closed query, because the flush command follows them down each lane and the slice drains before it sweeps
   * - An open while a query is open
     - the open query closes with its trailer first, and the new query takes rows only after that trailer has left
   * - A flush or open right behind a close
     - it waits in the ingress until the trailer has left, and the close uses its own latched settings
   * - Results of several slices at once
     - the order across slices is free, one whole group at a time, and each slice's own order holds
   * - The divider busy
     - the merge stalls, the result buffers fill and the slices wait for result credits, and nothing is lost
   * - ``m_axis_tready`` low
     - the unit holds the beat, everything behind it waits, and nothing is lost
   * - A credit arriving in the cycle the router wants to send
     - a row already held in the router's slots is sent on that edge with it, but the credit does not count when the router decides whether a beat fits, and a row of the arriving beat that finds no credit in the count waits one cycle in a holding entry
   * - Rows arriving during the sweep after reset
     - they wait in the queue and apply to the cleared records after the sweep
   * - A row behind a flush command in a slice queue
     - it waits until the sweep ends and applies to the cleared records
