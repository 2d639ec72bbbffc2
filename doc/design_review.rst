Sucrose-GSU design review
=========================

Before design work the plan of the unit was checked against the
requirements by working concrete cases through it. Rows 1 to 10 are the
faults that this review showed. Rows 11 to 13 were found afterwards by
reading the plan. Every case fails on the plan as first written and is
fixed in the Sucrose-GSU specification and the Sucrose-GSU interface
specification.

The last column tells you whether the covering runs have been made and
pass on the current RTL ("run"). Bench runs are named by their bench and
``+test`` argument, and layout checks by their make target or sign-off
check. Every layout check named here passes in the release run (run 18),
which rebuilt the slice of run 14 and the top of run 17.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 25 24 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A beat held the router until all its rows had left. With groups {0,8,1,9}, {2,10,3,11}, {4,12,5,13}, {6,14,7,15} repeated, each slice gets one row every two cycles, but every beat takes two cycles, so the unit runs at two rows per cycle.
     - serious
     - Three holding entries in front of each router output register. A beat retires in one cycle when each of its rows finds a slot.
     - ``gsu_tb`` ``workload_spread`` and ``workload_pairs`` (4,000 rows per 1,000 cycles each), tests/rate at ``QUEUE_DEPTH`` 6 and 12 (4,000 in all four runs)
     - run
   * - 2
     - The top's registers were balanced to the slice clock pins. A router output register is then clocked near 250 ps and the column-0 queue near 550 ps, and at FF the 1,136 lane bits into column 0 miss hold by about 120 ps. The delay cells would be repeated in all eight slices.
     - serious
     - The top's registers are balanced to the slice registers at about 550 ps, under the 600 ps cap.
     - ``make insertion-skew`` over every flop and SRAM of every slice (441.4 to 490.8 ps at SS, 49.4 ps of skew, run 17), and ``make flat-timing`` hold at FF across the boundary (+61.3 ps at worst on the lanes into column 0, run 17)
     - run
   * - 3
     - One address register served the read and the write. Update n to record 4 and update n+1 to record 6 of the same bank: n+1 loads its read address before n writes, so n's sum lands in record 6 and record 4 keeps its old value.
     - moderate
     - Separate read and write address registers, each with its bank bit, selected by cycle parity.
     - murphi ``pipeline`` (no error) and ``pipeline_shared_address`` (the fault in 180 states), ``gsu_slice_tb`` ``same_record`` and ``gsu_tb`` ``same_record`` (back-to-back updates to one record, to records r and r + 2 of one bank, and across banks)
     - run
   * - 4
     - Beats in the ingress slipped past a flush. A flush of AVG query A followed at once by the open of SUM query B replaced A's tag, aggregate and dropped count while A was still sweeping, so A's groups skipped the divider and A's trailer carried B's tag.
     - moderate
     - The decoder accepts no beat during a close until the trailer has left. The merge, divider and trailer use the settings latched at the close.
     - ``gsu_tb`` ``query_rules`` (a flush followed at once by the next open and its rows), murphi ``link``
     - run
   * - 5
     - Two value beats could not bring a sum above 2^127 to the divider. 10^6 rows of 2 x 10^32 in one group sum to 2 x 10^38, whose low 128 bits read as negative, although the average at four more digits (2 x 10^36) is valid.
     - moderate
     - The header carries S[143:128], and the divider takes a dividend of up to 158 bits.
     - ``gsu_tb`` ``overflow`` (averages of sums beyond 38 digits and beyond 2^127), scripts/model_check.py on ``gsu_tb`` ``random``
     - run
   * - 6
     - COUNT saturation shared the sticky overflow bit. 2^32 rows of 1 saturate COUNT, and the exact SUM 4,294,967,296 is then reported as overflow. A COUNT query of 230 rows whose sum passes 2^144 is reported as overflow too.
     - moderate
     - A second sticky bit for COUNT saturation, and each aggregate reads only its own flags.
     - ``gsu_tb`` ``overflow`` for the 144-bit path, tests/count_saturation for a record preloaded with COUNT 2^32 - 2 in all three aggregates
     - run
   * - 7
     - An open without a flush mixed two queries in the records. Open tag 5 (SUM), one row of 100 to group 7, open tag 6 (AVG), two rows of 1 to group 7, flush: the unit emits AVG 34.0000 under tag 6 and never emits query 5.
     - moderate
     - An open while a query is open closes that query first, as a flush does.
     - ``gsu_tb`` ``query_rules`` (two opens without a flush)
     - run
   * - 8
     - The top's M8 mesh could not land on the slices' M6 straps. Both layers are horizontal, and row 1 placed MX puts its straps at 5.199 um modulo 5.4 against 0.513 um in row 0, so no M8 pitch meets both rows. Top M6 straps in the channels would block about 85 of the 627 lane crossings.
     - moderate
     - The top's vertical M9 straps cross the slice M6 straps with a via stack at every crossing. No top M6 runs in a vertical channel, and M5 straps feed the channel cells.
     - sign-off's grid and IR-drop checks with the bump sources of ``make bump-sources`` (1.95% on VDD, 1.92% on VSS, run 17), and the top floorplan check on the routed top (3,762 channel crossings, none off line, run 17), with the crossing wires measured in the Sucrose-GSU bus plan, section Layers
     - run
   * - 9
     - The platform's macro models OR each write into the old word, so the zero written by the sweep leaves the old bits and a project simulation keeps stale sums after a flush.
     - moderate
     - The project's own simulations use a plain-write model of each macro. Sign-off corrects the platform's model by itself.
     - ``gsu_slice_tb`` ``flush`` (flushes back to back on the same records), ``gsu_tb`` ``same_record`` (the same groups in every query), tests/xprop, and ``make scan-shift-slice`` and ``make scan-shift-top`` (run 18)
     - run
   * - 10
     - The pin totals were undercounted as 832 west and 624 east.
     - minor
     - Corrected to 836 and 627. Both stay under half of the free M6 tracks over a bank column.
     - scripts/check_floorplan.py on the placed slice (836 west, 627 east, 7 north)
     - run
   * - 11
     - AVG reported overflow for a valid average whose sum exceeds 38 digits (the group of row 5), because one header flag covered both a sum beyond 38 digits and a 144-bit overflow.
     - moderate
     - Separate header flags, [12] for accumulator overflow and [13] for a sum beyond 38 digits. AVG is invalid only on [12], [14] or [15].
     - ``gsu_tb`` ``overflow``, scripts/model_check.py on ``gsu_tb`` ``random``
     - run
   * - 12
     - Port delays were counted from the clock pin, which ignores the tree insertion of the unit and of its neighbours. With about 550 ps at the port registers, an ingress path gains about 550 ps that it does not have and signs off clean while failing, and an egress output must reach the pin 438.9 ps after the pin edge, before its register is clocked, so it cannot close.
     - serious
     - The ingress and egress delays are counted from the mean clock arrival at the port registers. The flow's constraints do this at every corner.
     - sign-off's timing at the slow and fast corners (port budgets) and its clocks check (port register skew 29.8 ps at SS against 44.4 ps, run 17), and ``make insertion-skew``
     - run
   * - 13
     - A query that accepted no row could vanish. Open tag 1 with all its rows dropped, then open tag 2: no close happens, query 1 gets no trailer, and its dropped count belongs to no trailer.
     - moderate
     - An open closes any open query with a trailer, even with no accepted row. The dropped count restarts at every close, and rows with no query open count toward the next trailer.
     - ``gsu_tb`` ``query_rules`` (an open over a query that took no row), murphi ``link``
     - run
