Run 26: release 1.0.1, second release run
=========================================

Run 26 is the second release run of commit e739f42, made as run 25 was.
The repository was cloned into a new folder with no ``build/``, and
``make signoff SIGNOFF_RUN_FLAGS=--release`` ran once, followed by
``make -j4 handoff``. It ran in a later session than run 25, on the
same machine (its uptime runs from before run 24). For its first hour,
DRC draws over run 25's layout ran beside it on six of the fifteen
cores (one finished, the second was stopped), and the slice's detailed
route took 42 min against 31 min in run 25. The sign-off part took 3 h 23 min and the hand-off 7 min.

Result
------

The slice signs off. The top fails one hold check at FF in both modes,
and flat timing fails the same path::

   gsu_slice          PASS  SIGNOFF PASS gsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gsu                FAIL  SIGNOFF FAIL gsu (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults
           fail hold/func/FF: -0.000634 ns (at least 0), scan_in[8] to _78957_/SI; 1 of 23512 endpoints miss, by 0.000634 ns in all
           fail hold/shift/FF: -0.000634 ns (at least 0), scan_in[8] to _78957_/SI; 1 of 33929 endpoints miss, by 0.000634 ns in all
   flat_timing        FAIL  flat_timing: FAIL hold slack -0.6 ps
   make signoff: FAIL (13 pass, 0 open, 2 fail, 1 n/a)

Every other project check passed, and so did ``make -j4 handoff`` with
its hand-off check. The flow's own report of the routed repair had
given the top +5.4 ps of hold at FF::

   eco: 237 hold endpoints under the margin, 381 cells on their paths slowed to RVT, hold WNS now 5.4 ps
   corner FF setup_wns_ps 212.4 setup_tns_ps 0.0 hold_wns_ps 5.4

Release 1.0.1 is therefore not recorded at e739f42.

A different layout
------------------

Run 26 does not repeat run 25. The slice's synthesis netlist and every
database up to ``3_1_gpl.odb`` are equal byte for byte, and the
placement log is equal up to the last mirror step of detailed
placement::

   run 25: [INFO DPL-0022] HPWL after           192328.1 u
   run 26: [INFO DPL-0022] HPWL after           192328.4 u

From there every database of both levels differs. The place stage ran
twice more in this session from the same ``2_4_scan.odb``. The first
time it gave run 26's ``3_place.odb`` byte for byte, and the second
time (in the slice trial below) run 25's. So the mirror step ends in
one of at least two results from the same input on the same machine,
and the flow does not repeat exactly even there. Runs 24 and 25 had
happened to take the same one. The cause inside the tool has not been
found.

.. list-table:: Release runs of commit e739f42
   :header-rows: 1

   * - Figure
     - gsu_slice, run 25
     - gsu_slice, run 26
     - gsu, run 25
     - gsu, run 26
   * - Setup slack, SS (sign-off)
     - +12.6 ps
     - +14.4 ps
     - +10.6 ps
     - +13.6 ps
   * - Hold slack, FF (sign-off)
     - +8.0 ps
     - +7.9 ps
     - +6.7 ps
     - -0.6 ps (fails)
   * - Top setup at global route, detailed route, routed repair (flow)
     -
     -
     - -5.0, -25.9, +10.4 ps
     - -9.7, -35.7, +10.5 ps
   * - Top hold at FF after the routed repair (flow)
     -
     -
     - +6.7 ps
     - +5.4 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 47.3 ps
     - 46.2 ps
     - 49.1 ps
     - 45.9 ps
   * - Worst slew, any corner (limit 320 ps)
     - 301.9 ps
     - 318.1 ps
     - pass
     - pass
   * - Static IR drop (share)
     - 0.54%
     - 0.54%
     - 1.95%
     - 1.95%
   * - Power at TT, sustained workload
     - 34.59 mW
     - 34.59 mW
     - 293.89 mW
     - 293.90 mW
   * - Standard-cell area (sign-off)
     - 3,205.3 um^2
     - 3,205.2 um^2
     - 8,484.2 um^2
     - 8,480.0 um^2
   * - Wire length
     - 219,600 um
     - 219,620 um
     - 637,900 um
     - 637,420 um
   * - Insertion over every slice flop and SRAM, SS (flat)
     -
     -
     - 441.5 to 493.0 ps
     - 433.2 to 489.4 ps

Between the two layouts, setup at sign-off moves by +1.8 ps (slice) and
+3.0 ps (top), slack on the top's global route by -4.7 ps and its loss
in the detailed route by 5.1 ps. The slice's worst slew rose from 302 to
318 ps, 2 ps under the limit, on ``net1459``, a placement buffer
(BUFx8) driving 55 loads. The slice flow has no fanout tree and no check
of slew after its detailed route, so only sign-off stands behind that
margin.

Cause of the hold miss
----------------------

The missing path runs from ``scan_in[8]`` through one input buffer to the
scan input of ``_78957_``. Its input delay counts from the register that
the SDC's ``at_mean_arrival`` picks, the one nearest the mean clock
arrival. The SDC makes that pick when it is read. The routed repair
read it right after loading the database, before the route's
parasitics, so it picked ``_80712_/CLK`` on a netlist without wires.
With the parasitics read, that register's clock arrives at FF 11.3 ps
later than that of ``_82969_/CLK``, the register picked with them, which
lies within 0.1 ps of the mean. Every input path of the top therefore
read 11 ps more hold slack at FF than sign-off gives. Two sessions on run 26's routed top,
with SS and FF loaded and the same parasitics, show it on the failing
path::

   SDC read before the parasitics (pick _80712_/CLK):  input external delay at 299.26 ps, slack +10.30 ps
   SDC read after the parasitics (pick _82969_/CLK):   input external delay at 287.92 ps, slack -1.04 ps

Sign-off picks ``_78282_/CLK`` in its FF session, whose FF arrival
differs from ``_82969_``'s by 0.06 ps, and reads -0.63 ps. The
global-route stage also read the constraints before its estimate and
made the same pick (``_80712_/CLK`` in the trial below), so its hold
repair did not see this path either. The clock tree stage made its pick
before its last changes to the tree.

In run 25 the pick made without wires was ``_85021_/CLK``, whose clock on
the routed top comes 1.7 ps after the mean at SS and 2.1 ps before it at
FF, so the error was small there. The 9 to 12 ps by which runs/025 found
the input paths of the global and detailed route reports better than a
session at SS alone were read on those stages' databases, where the
pick has not been checked.

Fix
---

``read_constraints`` is now called again each time a stage has new
parasitics, before it repairs or reports: in the clock tree stage before
its repair, after each global route estimate, after the routed repair
reads the route's parasitics, and after each extraction. Each read
prints the register that the port delays count from.

On run 26's final layout, a session that reads the constraints, then
the parasitics, then the constraints again, as the stages now do, reads
the failing path as the session with the parasitics read first does,
and the top's setup at SS as sign-off does::

   scan_in[8] to _78957_/SI at FF: input external delay at 287.92 ps, slack -1.04 ps
   worst setup at SS: _78948_ to _78268_/D, slack +13.61 ps (sign-off: +13.613 ps)

Two trials on run 26's databases, each stage run alone in a copy of the
build with the changed scripts:

.. list-table::
   :header-rows: 1

   * - Stage, top
     - Run 26
     - Trial with the fix
   * - Global route from ``4_cts.odb``: hold at FF before repair
     - +5.7 ps
     - -0.3 ps
   * - Global route: setup at SS, hold at FF after repair
     - -9.7, +5.8 ps
     - -4.2, +8.6 ps
   * - Routed repair from ``6_route.odb``: hold at FF before repair
     - +4.0 ps
     - -5.2 ps
   * - Routed repair: setup at SS, hold at FF after repair
     - +10.5, +5.4 ps
     - +13.6, -1.2 ps

The slice was built once more with the fix from a fresh clone of
62d9eb9 (``make slice-place slice-gds slice-abstract``, then its
sign-off run without the release bars). Its placement came out equal
to run 25's, so the fix alone separates it from run 25 from the clock
tree on. It signs off::

   SIGNOFF PASS gsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.018113 hold_slack_ns=0.007366 ...

Setup at SS is +18.1 ps (run 25: +12.6 ps) and hold at FF +7.4 ps (run
25: +8.0 ps), and the worst slew is 296.6 ps at SS. The flow's own
report after the detailed route (+18.1 ps, +7.5 ps) agrees with
sign-off within 0.2 ps.

The routed repair with the fix reads run 26's layout as sign-off does:
+13.6 ps of setup, where sign-off found +13.6 ps on the old repair's
layout and the flow had said +10.5. Its threshold swaps cannot mend the
input path (the input buffer is already RVT), so the layout of run 26
cannot be saved by that stage. The global route with the fix sees the
input paths and repairs them with its buffers. Neither trial was carried
to sign-off.

Self-test of the own checks
---------------------------

``make check-selftest`` ran again in run 25's release clone, with the
``bumps`` prerequisite of commit 46683d7 in ``mk/top.mk``, in 13 min,
beside the trials of this run. Every case failed on its bad input::

   check selftest: bumps failed as expected: failed: the power sources in build/checks/selftest/bumps_gsu.toml differ from build/gsu/bumps.toml (830 committed and 830 generated lines, 1 differing, the first at line 3 of the block): run make bump-sources
   check selftest: PASS, every check failed on its bad input

Not done
--------

- Release 1.0.1 needs two release runs of the commit with this fix,
  from fresh clones, in later sessions. Neither has been made.
- The flow was not run from the clock tree on with the fix, so its
  effect on the detailed route and sign-off is not known.
- The reason why the place stage gave another result in this session
  than in runs 24 and 25 has not been found.
- The slice's slew margin (2 ps at FF on ``net1459``) has no fix yet.
- The one DRC draw over run 25's layout (seed 1) was clean. The second
  was stopped so as not to slow the release run further.
