Run 6: detailed route of the top and the finishing scripts
==========================================================

This run was meant to take the global-routed top of run 5 through detailed
route, finishing, GDS and a first sign-off run. It reached detailed route
only. The finishing, streaming and picture scripts were instead tried on
the global-routed database (``5_grt.odb``) in a scratch folder, which found
five faults in them. All five are fixed, and none of their outputs from
that trial is a result of the design.

Detailed route
--------------

``make top-droute`` ran on 8 threads from 00:43. Pass 0 took 24 minutes and
left 33,680 violations, 21,750 of them on M2 (13,530 end-of-line
keep-out, 2,611 shorts). Pass 1 was falling steadily:

::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 33680 violations.
       Completing 50% with 21829 violations.
       Completing 90% with 9683 violations.
       elapsed time = 00:35:35, memory = 24495.66 (MB).

The log ends there, at 01:47. Both make and the router were gone a minute
later, with no error line, no ``failed:`` line from make and no
``6_route.odb``. Make would have reported a crash of the router, so make
itself was stopped along with it. The cause was not found.
The same target was started again at 01:51 with unchanged inputs (make
reran only ``6_route``). It repeated the first attempt's counts exactly and
finished pass 1 at 9,938 violations in 33 minutes, 4,356 of them end-of-line
keep-out on M2:

::

   [INFO DRT-0199]   Number of violations = 9938.
   [INFO DRT-0267] cpu time = 04:15:32, elapsed time = 00:32:57, memory = 23166.20 (MB), peak = 26066.29 (MB)

Pass 2 started at 03:00 and stood at 9,819 violations at 20% when this
record was written at 03:05.

.. list-table:: Detailed route passes
   :header-rows: 1

   * - Pass
     - Violations
     - Elapsed (min)
   * - 0
     - 33,680
     - 24.8
   * - 1
     - 9,938
     - 33.0
   * - 2 (at 20%)
     - 9,819
     - 6.2

The stage saves ``6_route.odb`` only with no DRC marker and no unrouted
net. A route that stops with markers is saved as ``6_route_failed.odb``,
and ``make top-final`` then has nothing to start from.

Finishing scripts on the global-routed database
-----------------------------------------------

``flow/top/finish.tcl`` was run by hand on a link to ``5_grt.odb`` (2
threads), and the two klayout scripts on the DEF that it wrote. Without
wires, extraction found nothing and the stage stopped at ``write_spef``, as
expected. Everything before it ran.

Supply pins. The first trial stopped at the supply check:

::

   [WARNING ODB-0383] scan_enable_strip_1 is marked do not touch and will be skipped in global connections.
   ERROR: 24 supply pins are on no net

``global_connect`` skips the twelve fixed buffers of the ``scan_en`` tree,
so their VDD and VSS pins had never been connected, at any stage. The stage
now lifts the mark for the connection and sets it again. The check then
passes and ``check_power_grid`` finds both nets in one piece.

Net names. 1,299 nets carried the name of an instance (``clk_rise_0``,
``clk_root_0``, ``scan_enable_1_41`` and others from the scan, repeater and
clock-tree steps), which Verilog does not allow in one module. Each is
renamed with the suffix ``_output``, as the slice and the flat timing views
already do, and the stage fails if any clash is left. A port's net is never
renamed. The check was seen to fail on the unchanged database (``1299 nets
share a name with an instance``), and a count of wire and instance names in
the written ``final.v`` found 1,299 clashes before and none after.

Physical-only cells in the netlist. ``get_lib_cells {*/FILLER* */DECAP*
*/TAPCELL*}`` matches nothing, because these cells have no Liberty view
(``STA-0354``), so ``final.v`` held 607,333 fill, decap and tap instances.
The cells are now named by their LEF masters, and the stage fails if any
is left in the netlist.

Slices missing from the GDS. The stream logged ``gsu_slice placed 8 times``
but wrote a GDS with no slice in it. The relinking went through
``ParentInstArray.inst()``, which returns a copy, so deleting the abstract
then removed all eight instances. The script now relinks the live instance
and counts the block's instances in the written top. That count read 0
before the fix and 8 after it. In the same trial the slice LEF, given by a
relative path, was not found (``Macro not found in LEF file: gsu_slice``),
because klayout looks for it from the DEF's folder. A macro read without a
size misplaces the mirrored row. The LEF paths are now made absolute, and
all eight slices land on their DEF boxes (row 1 at 145.486 to 279.136 um).

Layout picture. With the slice LEF found, the picture's shift of each box
to its DEF location moved the mirrored row up by one slice height. The
shift was only needed while the LEF was missing, so it was removed.

.. list-table:: Finishing trial on ``5_grt.odb``
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Supply pins on no net
     - 24
     - 0
   * - Nets named as an instance
     - 1,299
     - 0
   * - Physical-only cells in ``final.v``
     - 607,333
     - 0
   * - Slices in the streamed GDS
     - 0
     - 8

Sign-off
--------

Only the checks that need no layout were run
(``signoff run signoff/gsu.toml --only lock,design``). Both passed (2 of 2
and 14 of 14 items). The layout and timing checks need ``final.odb`` and
``final.gds``, which do not exist yet.

Open items
----------

- Detailed route was still running when this record was written, so no
  final database, GDS, SPEF or layout picture of the routed top exists, and
  no figure of this run is after detailed route. The last figures are still those of run 5 at global
  route (SS WNS -215.6 ps, TNS -1,641,806 ps, FF hold +4.9 ps, cell area
  8,476.4 um2, utilization 84.64% with the slices).
- ``finish.tcl`` after extraction (stage report, cell mix and clock
  latencies) has not run on this level, though it uses the same procedures
  as the earlier stages.
- The sign-off checks macros, grid, routing, antenna, power, ir, corners,
  parasitics, slack, clocks, electrical, sdc, constrained, exceptions, drc
  and lvs were not run.

Detailed route completed
------------------------

The same stage was run again from 03:33 with unchanged inputs, except that
the router now writes its markers after every pass. It repeated the counts
of the first two passes and then converged in 2 hours 9 minutes on 8
threads (peak 26.0 GB):

.. list-table:: Detailed route passes, second attempt
   :header-rows: 1

   * - Pass
     - Violations
   * - 0
     - 33,680
   * - 1
     - 9,938
   * - 2
     - 9,055
   * - 3
     - 621
   * - 4 to 63
     - 18, then 4 to 6

The four markers that were left are shorts to VSS on M5, at the reset and
scan input pins of four slices, where a centre-channel M5 strap of the
top's grid lands on the pin:

::

   violation type: Short
       srcs: net:net9330 net:VSS
       bbox = (362.0390, 133.7460) - (362.0410, 133.8110) on Layer M5

The stage therefore saved ``6_route_failed.odb`` and stopped. The power
grid stage now clears the centre channel in front of every slice M5 pin
(run 9), so these shorts cannot recur.

Finishing and sign-off trial on the failed route
------------------------------------------------

To try the finishing, streaming, picture, flat timing, scan shift and
sign-off steps on a routed top, ``finish.tcl`` was run by hand in a
scratch folder on ``6_route_failed.odb``. Its results are a trial on a
database with four shorts, not a result of the design. They were:

.. list-table:: Trial on run 6's route
   :header-rows: 1

   * - Check
     - Result
   * - Finishing, stream, picture
     - ran; 8 slices in the GDS; the picture has no wires
   * - Setup, SS (sign-off, extracted)
     - -223.8 ps, 11,671 of 32,119 endpoints
   * - Hold, FF (sign-off)
     - -13.5 ps, 4 scan-in endpoints
   * - Electrical
     - 30 pins over the 320 ps slew limit at SS
   * - Clocks
     - port registers up to 97.7 ps from the mean (limit 44.4), clock pin
       slew 113.7 ps at TT (limit 60), both at the scan tail flops
   * - Routing
     - the four shorts above
   * - Placement, grid, macros, parasitics, corners, power, IR, sdc,
       constrained, exceptions
     - pass; power 283.3 mW, IR drop 1.76%
   * - Size, structure, crossings
     - pass
   * - Equivalence with the synthesized netlist
     - 16 slice scan inputs differ, because stitching drives them where the
       RTL ties them; passes once ``[[inserted]]`` also holds the slices'
       ``scan_in`` at 0
   * - Equivalence with the RTL
     - 74 registers not matched by name (the egress's ``m_axis`` register
       bits and the merge's eight result-credit registers), and the same
       16 slice scan inputs
   * - Flat timing (``make flat-timing`` on the trial views)
     - -223.8 ps setup at SS, -16.1 ps hold at SS and -13.5 ps at FF,
       ``scan_en`` into the slices -54.9 to -61.2 ps; every lane meets
       setup (worst +18.5 ps), and one misses hold (-8.4 ps at FF, credits
       out of ``u_slice_r0_c0``)
   * - Scan shift (``make scan-shift-top`` on the trial netlist)
     - all sixteen chains pass

DRC, LVS, gatesim and the function checks were not run on the trial.
