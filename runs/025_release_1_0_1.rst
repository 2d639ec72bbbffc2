Run 25: release 1.0.1, first release run
========================================

Run 25 is the first of the two release runs of commit e739f42, whose
design, flow and constraints are those of run 24 (commit 6395dd9). The
repository was cloned into a new folder with no ``build/``, and one
``make signoff SIGNOFF_RUN_FLAGS=--release`` rebuilt both levels from
the RTL on the committed 8 threads and ran both sign-off runs at the
release bars and every project check. ``make -j4 handoff`` followed in
the same clone. The sign-off part took 3 h 10 min: the slice to its
abstract in 38 min, the top to GDS in 106 min, the slice's sign-off in
6 min, the top's in 25 min and the project checks in 14 min.

A first attempt, started from another fresh clone an hour and a half
earlier, was stopped by the kernel in the top's detailed route::

   Out of memory: Killed process 15481 (openroad.bin) total-vm:24417852kB, anon-rss:23551672kB

Four sign-off DRC draws over run 24's layout had been started beside
it, and each draw runs several KLayout processes. The slice had built
and the top had reached its detailed route. That attempt does not
count, and its folder was deleted. The release run was started again
from a new clone, with nothing else running beside it.

Result
------

Both levels give SIGNOFF PASS at the release bars, the ``lock`` check
included, and every project check passes::

   gsu_slice          PASS  SIGNOFF PASS gsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gsu                PASS  SIGNOFF PASS gsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift_slice   PASS  scan shift: PASS, 2 slice chains shifted in 20 s
   scan_shift_top     PASS  scan shift: PASS, 16 top chains shifted in 136 s
   flat_timing        PASS  flat timing: PASS
   insertion_skew     PASS  insertion: PASS
   slice_utilization  PASS  utilization: PASS
   channel_widths     PASS  channels: PASS
   slvt_share         PASS  slvt: PASS
   top_floorplan      PASS  top floorplan: PASS
   latency            PASS  latency: PASS
   rate               PASS  rate: PASS
   xprop              PASS  xprop: PASS
   clock_path_slew    N/A   clock-path slew: N/A, no SDC of ... sets set_max_transition -clock_path
   make signoff: PASS (15 pass, 0 open, 0 fail, 1 n/a)

The ``record`` check compared both levels' figures with
``runs/signoff.csv``, as renewed from run 24, and passed (15 of 15
items for the slice, 16 of 16 for the top). The routed repair of the
top printed no pin over the slew limit, as in run 24.

``make -j4 handoff`` then wrote the 32 files of the manifest in 9 min,
found the slice's layout in all eight places of the top's GDS, and
checked each hand-off SDC in a bare timer session against sign-off::

   handoff check: gsu func SS setup +10.571 ps, sign-off +10.571 ps, difference +0.000 ps ok
   handoff check: gsu func SS hold +11.434 ps, sign-off +11.434 ps, difference +0.000 ps ok
   handoff check: build/handoff/spef/gsu.spef against sign-off's TT extraction: equal apart from the *DATE line (4517710 lines)
   handoff check: PASS, all 12 sessions within 1 ps of sign-off

The SDC files and Liberty views equal run 24's byte for byte.

Repeatability
-------------

Run 25 ran on the machine of run 24, and it repeats run 24 exactly.
Every database, netlist, DEF, LEF and Liberty view of both levels
(17 files of the slice, 15 of the top) and every stage report (29 and
39) is equal byte for byte to run 24's. The SPEF files differ only in
their ``*DATE`` line, and the GDS files only in the date records of the
library and of each structure. The flat timing logs of all four
sessions are equal too. The first attempt's top, killed in the detailed
route, had given the same global route database as well.

So this run shows that a fresh clone rebuilds run 24 on this machine.
It does not show how the flow fares on a route from another machine,
which is what the second release run is for.

Figures
-------

The figures equal run 24's. The second release run is run 26, whose
figures stand beside these in runs/026.

.. list-table:: Release runs of commit e739f42
   :header-rows: 1

   * - Figure
     - gsu_slice, run 25
     - gsu, run 25
     - run 26
   * - Setup slack, SS (both modes)
     - +12.6 ps
     - +10.6 ps
     - see runs/026
   * - Hold slack, FF
     - +8.0 ps
     - +6.7 ps
     - see runs/026
   * - Top setup at global route, detailed route, routed repair (flow)
     -
     - -5.0, -25.9, +10.4 ps
     - see runs/026
   * - Clock pin slew at TT (limit 60 ps)
     - 47.3 ps
     - 49.1 ps
     - see runs/026
   * - Port register skew, SS (limit 44.4 ps)
     - 22.7 ps
     - 33.8 ps
     - see runs/026
   * - Static IR drop (share)
     - 0.54% (1%)
     - 1.95% (2%)
     - see runs/026
   * - Power at TT, sustained workload
     - 34.59 mW
     - 293.89 mW
     - see runs/026
   * - Standard-cell area
     - 3,205.3 um^2
     - 8,484.2 um^2
     - see runs/026
   * - Wire length
     - 219,600 um
     - 637,900 um
     - see runs/026
   * - SLVT share of the level's cells
     - 0.37%
     - 0.78%
     - see runs/026
   * - Flat timing, ``func``
     -
     - SS setup +10.6 ps, hold +11.4 ps; FF hold +6.7 ps
     - see runs/026
   * - Insertion and skew over every slice flop and SRAM, SS
     -
     - 441.5 to 493.0 ps, 51.5 ps
     - see runs/026

Setup lost in the detailed route
--------------------------------

Run 24's top, whose databases equal this run's, was read again in two
OpenROAD sessions at SS alone: one on the global route (routed again
from ``5_grt.odb`` as the stage does, with its estimate) and one on the
detailed route with its extraction. Each wrote the setup slack of every
register input under 100 ps::

   endpoints under 100 ps: 2,510 at global route, 2,005 after the detailed route
   in both: 1,946, slack change mean +6.3 ps, standard deviation 16.1 ps, 10th percentile -11.9 ps, worst -46.5 ps
   capture clock latency change: mean -106.1 ps, standard deviation 3.8 ps
   worst endpoint: -17.5 ps at global route, -35.1 ps after the detailed route

The detailed route gains setup on average. The clock tree arrives
106 ps earlier once its wires are extracted, since the estimate of the
clock wires is slow, but it does so evenly, within 3.8 ps, so launch and
capture move together. What is left is a spread of about 16 ps from
path to path. The nets over 4 fF extract a median of 1.00 times their
estimated capacitance, and the 10th to 90th percentile runs from 0.87
to 1.13. With 675 endpoints within 50 ps of the worst at global route,
the worst after the route is set by the low tail of that spread. Adding
a random change with that mean and deviation to every endpoint's global
route slack gives a worst of -29.7 ps on average over 200 draws, against
the -35.1 ps read. The loss is therefore not a bias that a scale factor
can remove. The global router has no estimate per net of its
neighbours, so the 10 ps margin of the repairs and the routed repair
carry it.

The sessions at SS alone read input port paths 9 to 12 ps worse than the
stage reports (-17.5 against -5.0 ps at global route, -35.1 against
-25.9 ps after the detailed route). The flow's stages load SS and FF
together, and the SDC's reference pin for port delays is then the
register nearest the mean arrival of both corners. Sign-off loads one
corner at a time and picks the register nearest that corner's mean.
After the routed repair the two agree (+10.4 ps in the flow, +10.6 ps
at sign-off), so the difference is not carried into sign-off on this
layout. The stage reports of the flow keep the two-corner reference.
Run 26 found that the flow's stages also made the pick before reading
their parasitics, which there put the input paths 11 ps off sign-off's
(runs/026). Which of the two causes gave the 9 to 12 ps here was not
read on these databases.

Self-test of the own checks
---------------------------

``make check-selftest`` ran in the release clone after the hand-off,
beside a CI run, in 15 min. Of its 26 cases, 25 failed on their bad
inputs as expected. The ``bumps`` case did not run::

   check selftest: FAIL, missing build/gsu/bumps.toml
   check selftest: FAIL

The case compares a changed copy of the sign-off configuration with the
bump sources that ``flow/top/bumps.tcl`` writes from the grid, and
``make signoff`` does not write that file. ``selftest-bumps`` now has
the file as a prerequisite. With that change, in the same build and
with the file removed first, the case built the sources and failed as
expected::

   check selftest: bumps failed as expected: failed: the power sources in build/checks/selftest/bumps_gsu.toml differ from build/gsu/bumps.toml (830 committed and 830 generated lines, 1 differing, the first at line 3 of the block): run make bump-sources

``make check-bumps`` on the same build found the committed sources
equal to the grid's (420 VDD and 405 VSS points).

Not done
--------

- The whole ``make check-selftest`` was run again after the ``bumps``
  case was given its prerequisite, in run 26's session (runs/026).
- The second release run of this commit, run 26, failed the top's hold
  at FF by 0.6 ps (runs/026), so release 1.0.1 is not recorded at this
  commit.
- The DRC deck ran on sign-off's default sample only (37 of the slice's
  182 windows, 331 of the top's 1,652). The further draws that were
  started over run 24's layout beside the first attempt were stopped
  with it, and none finished.
- The loss in the detailed route was read on run 24's databases, which
  equal this run's, at SS alone. The two OpenROAD sessions and the
  comparison were run by hand and are not a make target.
