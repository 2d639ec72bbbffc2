Run 24: route correlation, fanout trees and setup margin
========================================================

Run 24 changes the flow of both levels so that sign-off no longer
depends on which machine routes the layout. The RTL, constraints and
floorplans are unchanged. Its flow is commit 6395dd9. The build ran in
new folders of this machine, on 8 threads for each stage, from a copy
of the working tree made before that commit, which differed from it
only in a fanout setting of ``flow/common.tcl`` that no stage set.

Release 1.0 on another machine
------------------------------

A release run of commit 771d4f2 (the same design, flow and constraints
as release 1.0) from a fresh clone with ``build/`` empty, on another
machine of this kind, took 2 h 26 min and failed the top::

   gsu_slice          PASS  SIGNOFF PASS gsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gsu                FAIL  SIGNOFF FAIL gsu (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
   make signoff: FAIL (14 pass, 0 open, 1 fail, 1 n/a)

The slice's synthesis, placement, clock tree and global route gave the
figures of run 14. Its detailed route was the first stage to differ
(+14.0 ps of setup at SS against +9.6 ps), and a second detailed route
from the same global route database on that machine gave a
byte-identical ``6_route.odb``. The route therefore repeats on one
machine and differs between machines. The top, built against the
slice views of that route, differed from placement on. Its detailed
route lost 78 ps of setup against the global route (-16.1 to -94.6 ps),
and the routed repair printed::

   eco: 54 pins over the slew limit, 3 drivers swapped to SLVT, 27 pins over now, hold WNS 3.9 ps

Sign-off then failed ``electrical`` at every corner and mode (worst
``_53854_/B1``, 385.9 ps against 320 ps). The worst nets were select
lines of 37 and 60 loads, each on one placement buffer.

Release 1.0 on this machine (run 18) had the same pattern at a smaller
size. Its detailed route lost 60 ps against the global route (-20.6 to
-80.8 ps), the routed repair met setup only by swapping 1,760 cells to
SLVT, and 36 pins were over the slew limit after the route. The
machine that happens to route the layout decided whether the swaps
were enough.

Cause
-----

``make top-wire-fit`` compares each routed net of run 18 with the
global route estimate: the routed length by layer from the DEF, the
extracted capacitance and resistance from the route's SPEF, and the
estimate written by ``estimate_parasitics -global_routing``::

   length_um     nets  C_extracted/estimate  R_extracted/estimate
      0-5        38665                 0.787                 0.742
      5-30       11400                 0.915                 0.899
     30-100       4019                 1.113                 0.968
    100-200        816                 1.153                 0.997
    200-inf         33                 1.166                 1.002
   nets of 30 um and more: 4868, extracted/estimate 1.127 = layers 1.147 x route length 0.983

The nets that set the timing and the slew of the top are long, and
they extract 11 to 17% more capacitance than the estimate gives them,
while their resistance and length agree within 3%. The platform's
layer values come from other designs, and the top's long parallel
buses couple more. On the worst setup path of run 18 each stage's net
extracted 1.12 to 1.24 times its estimate, and the path lost 60 ps.
The slice is the other way round (0.86 on its nets of 30 um and more),
and its detailed route gains setup.

The slew misses had a second cause. Global route repairs slew with a
30% margin and then repairs setup, which moves loads and resizes
drivers. In run 18 the saved global route already had nets at up to
267 ps on its own estimate, against the 224 ps that the margin aims
at.

Fixes
-----

- The top's estimate scales the capacitance of each signal layer by the
  fit of extracted capacitance to routed length
  (``WIRE_CAP_SCALE``: M2 1.21, M3 to M5 1.12, M6 0.88, M7 1.26, and
  1.13 for placement). The clock keeps the platform's values.
- Each signal net of more than 32 loads gets a buffer for every group
  of at most 16 nearby loads before slew repair
  (``flow/top/fanout_tree.tcl``).
- Global route repairs hold once more after its last setup repair.
- Setup is repaired with a 10 ps margin at every stage of both levels,
  the routed repair included.
- The routed repair fails, and keeps ``6_eco_failed.odb``, when a pin
  stays over the slew limit after its threshold swaps, so that a
  failing layout never reaches sign-off.

Trials
------

The fixes were judged at global route, and the first of them through
the detailed route.

.. list-table:: Top trials (the flow's own timer, SS setup and FF hold, ps)
   :header-rows: 1

   * - Build
     - Global route
     - Detailed route
     - Routed repair
   * - Run 18 (release 1.0)
     - -20.6, hold 9.1
     - -80.8, hold 6.0
     - +0.3, hold 5.5, 36 slew pins before the repair
   * - Trial A: scaled estimate, ``set_max_fanout 32`` in repair, a last slew repair after setup repair, slice views of run 14
     - -24.7, hold 5.1
     - -33.1, hold 3.2
     - +10.1, hold 5.6, no slew pin before the repair
   * - Trial B: as A with a last hold repair, new slice views
     - -403.8
     - stopped
     -
   * - Trial C: as B without the last slew repair
     - -44.9, hold 8.7
     - stopped
     -

Trial A showed the fix of the estimate: its detailed route lost 8.4 ps
against its global route, where run 18 lost 60 ps, and no pin was over
the slew limit after the route. Trials B and C showed that the fanout
limit of the resizer does not serve this design. On a register's
fanout of about 40 loads spread over the strip, its fanout repair and
the slew repair after it string buffers along the Steiner tree: ten
BUFx2 behind an HB3xp67 in trial B's last slew repair (-404 ps), and
twelve BUFx12f in trial C (-45 ps), which setup repair cannot take out
because it keeps every buffer. The fanout trees replace that limit, and
the last slew repair was dropped.

Build
-----

The slice was rebuilt with the 10 ps setup margin, and the top with all
the fixes against the new slice's views. The slice's global route read
+10.6 ps (run 14: +2.9 ps) and its detailed route +12.6 ps. Its
utilization stayed at 47.06%.

.. list-table:: Top of run 24 by stage (the flow's own timer, ps)
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - SS setup TNS
     - FF hold WNS
     - Note
   * - Placement (ideal clocks)
     - +9.6
     - 0
     - +0.2
     - 404 nets of more than 32 loads, 1,934 tree buffers
   * - Clock tree
     - +5.4
     - 0
     - +9.7
     -
   * - Global route
     - -5.0
     - -18.2
     - +8.1
     - no pin over the slew limit, overflow 0
   * - Detailed route
     - -25.9
     - -277.8
     - +6.3
     - 0 router violations
   * - Routed repair
     - +10.4
     - 0
     - +6.7
     - 445 cells to SLVT for setup, no pin over the slew limit

The detailed route lost 20.9 ps against the global route, against 60 ps
in run 18 and 8.4 ps in trial A. ``make top-wire-fit`` on this route
reads::

   length_um     nets  C_extracted/estimate  R_extracted/estimate
      0-5        38357                 0.679                 0.746
      5-30       13117                 0.870                 0.920
     30-100       5420                 1.010                 0.985
    100-200        531                 1.027                 0.994
    200-inf          5                 1.011                 1.014

so the long nets now extract within 3% of their estimate. The routed
repair swapped 445 cells for setup (1,760 in run 18) and found no pin
over the slew limit, so no net depends on it for slew.

The failing branch of the routed repair was run once on trial A's route
with a copy of the functional SDC that sets ``set_max_transition 250``
(a bad input, since the limit is 320 ps). It stopped as intended::

   eco: 103 pins over the slew limit, 15 drivers swapped to SLVT, 64 pins over now, hold WNS 5.6 ps
   ERROR: 64 pins stay over the slew limit after the routed repair (_84085_/D place4018/A ...)

and kept ``6_eco_failed.odb``. On the same input a repair that resized
the 11 drivers it had room for and routed their 22 nets again by
incremental global and detailed routing stopped in the detailed router
on a neighbour's pin (``[ERROR DRT-1231] Pin _84244_/SE does not have
access point``). That repair was not kept, and the routed repair swaps
thresholds only.

Sign-off
--------

``make signoff`` in the build's folder ran both sign-off runs and every
project check. The build folder lies outside a checkout, so the ``lock``
check had nothing to compare there (it passes in CI). The slice gives
SIGNOFF PASS. The top passed every check but ``record``, because its
figures had moved from those of release 1.0::

   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 8484.2, recorded as 8147 (within 163)
           fail wire_length_um: 6.379e+05, recorded as 5.9667e+05 (within 1.19e+04)
   make signoff: FAIL (14 pass, 0 open, 1 fail, 1 n/a)

Both levels were then signed off once more with ``--record``, which
wrote their figures to ``runs/signoff.csv``. That top run ran beside
the first one and a CI run, and the kernel stopped one of its router
checks for want of memory (``openroad exited with -9``), so its verdict
does not count. A third top run, alone, against the renewed file gave::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gsu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table:: Sign-off of run 24 against release 1.0 (run 18)
   :header-rows: 1

   * - Figure
     - gsu_slice, run 24
     - gsu_slice, run 18
     - gsu, run 24
     - gsu, run 18
   * - Setup slack, SS (both modes)
     - +12.6 ps
     - +6.7 ps
     - +10.6 ps
     - +0.3 ps
   * - Hold slack, FF
     - +8.0 ps
     - +7.6 ps
     - +6.7 ps
     - +5.5 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 47.3 ps
     - 46.3 ps
     - 49.1 ps
     - 53.5 ps
   * - Port register skew at SS (limit 44.4 ps)
     - 22.7 ps
     - 17.5 ps
     - 33.8 ps
     - 29.8 ps
   * - Static IR drop (share)
     - 0.54% (1%)
     - 0.54%
     - 1.95% (2%)
     - 1.95%
   * - Power at TT, sustained workload
     - 34.58 mW
     - 34.58 mW
     - 293.89 mW
     - 293.07 mW
   * - Standard-cell area
     - 3,205.3 um^2
     - 3,204.6 um^2
     - 8,484.2 um^2
     - 8,147.0 um^2
   * - SLVT share of the level's cells
     - 0.37%
     - 0.36%
     - 0.78%
     - 3.22%

The project checks all pass: flat timing (``func`` +10.6 ps setup at
SS, +6.7 ps hold at FF, ``shift`` at SS and FF), insertion 441.5 to
493.0 ps with 51.5 ps of skew at SS, slice utilization 47.06%, channels
11.836 um at most, SLVT 0.47% overall, scan shift through all 18
chains, latency, rate and the four-state simulation. ``make handoff``
on this build then wrote 32 files, found the slice's layout in all
eight places of the top's GDS, and its check gave::

   handoff check: PASS, all 12 sessions within 1 ps of sign-off

The setup aims of +10 ps at SS and the hold aims of +5 ps at FF are met
at both levels on this machine. Two release runs of one commit, on
different machines, remain to be made for release 1.0.1.

Not done
--------

- The DRC deck ran on sign-off's default sample of this layout only.
- The 20.9 ps that the top's detailed route still loses was not traced
  to its nets.
- The whole ``make check-selftest`` was not run on this build.
