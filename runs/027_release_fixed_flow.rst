Run 27: release run of the flow with the constraint reread
==========================================================

Run 27 is a release run of commit 07788a8, which carries the fix of
62d9eb9 (each stage reads the constraints again once it has its
parasitics). The repository was cloned into a new folder with no
``build/``, and ``make signoff SIGNOFF_RUN_FLAGS=--release`` ran once,
followed by ``make -j4 handoff``. It ran on a machine of the same kind
as runs 24 to 26 but not the same one, booted a minute before the run
started, with nothing else running beside it. Sign-off took 2 h 15 min
and the hand-off 5 min.

Result
------

Both levels sign off at the release bars, and every project check
passes::

   gsu_slice          PASS  SIGNOFF PASS gsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gsu                PASS  SIGNOFF PASS gsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing        PASS  flat timing: PASS
   make signoff: PASS (15 pass, 0 open, 0 fail, 1 n/a)

The one item not applicable is the clock-path slew script, since no SDC
sets ``set_max_transition -clock_path``.

The hand-off check then failed, with every slack within 1 ps of
sign-off's::

   handoff check: FAIL gsu func SS: build/handoff/logs/check/gsu_func_SS/effective.sdc differs from .../timing/func/SS/effective.sdc at line 2254 of 2257: 'set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]' against 'set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]'
   handoff check: FAIL gsu shift SS: .../report.json gives setup_slack_shift_SS_ns 6.292487, its timing facts 6.292492
   handoff check: FAIL, 8 of 12 sessions agree with sign-off

Two strict comparisons in ``flow/handoff/compare_signoff.py`` caused
it. The constraints that each timer holds are written back with
``write_sdc`` and compared line for line, and in three of the top's six
sessions the two SRAM derate lines came out in the other order. The
order follows the order in which the timer holds the library cells, and
the lines set independent values. In the second case, sign-off's report
takes its figure from the least endpoint slack, and its worst line for
the same session is 5 fs higher::

   slack  max  setup  0  6.292487  u_merge.gen_buffer[0].u_buffer.gen_entry[0].u_entry_gate.u_icg_3/SE  scan_en
   worst  max  6.292492

Commit f4e4d8c lets lines within a run of one command stand in another
order, and accepts the report's figure where it equals either the worst
line or the least endpoint slack, both to 1 fs. A changed derate value,
a dropped ``set_driving_cell`` line and a report figure 0.1 ps off each
still fail. With that commit checked out in the same clone, ``make -j2
handoff`` reran only the comparison and the manifest, and passed::

   handoff check: gsu func SS constraints equal sign-off's as read back (2257 lines, 4 in another order within their command's run)
   handoff check: PASS, all 12 sessions within 1 ps of sign-off

Run 27 is therefore not a clean release run of its own commit. Its
design, flow and constraints are those of f4e4d8c.

Figures
-------

The slice's detailed placement ended at run 25's wire length
(``HPWL after 192328.1 u``), and the slice gave the figures of the
slice trial of runs/026 (+18.1 ps setup, +7.4 ps hold, worst slew
296.6 ps), which had the same slice flow. Whether its databases equal
that trial's byte for byte is not known, since the trial's build was on
the earlier machine.

.. list-table:: Release runs, sign-off figures unless marked
   :header-rows: 1

   * - Figure
     - gsu_slice, run 25
     - gsu_slice, run 27
     - gsu, run 25
     - gsu, run 27
   * - Setup slack, SS
     - +12.6 ps
     - +18.1 ps
     - +10.6 ps
     - +10.1 ps
   * - Hold slack, FF
     - +8.0 ps
     - +7.4 ps
     - +6.7 ps
     - +7.3 ps
   * - Top setup at global route, detailed route, routed repair (flow)
     -
     -
     - -5.0, -25.9, +10.4 ps
     - -2.9, -18.4, +10.6 ps
   * - Top hold at FF after the routed repair (flow)
     -
     -
     - +6.7 ps
     - +7.3 ps
   * - Worst slew, any corner (limit 320 ps)
     - 301.9 ps
     - 296.6 ps
     - pass
     - 315.6 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 47.3 ps
     - 46.9 ps
     - 49.1 ps
     - 40.9 ps
   * - Port register skew (limit 44.4 ps)
     - 22.7 ps
     - 22.8 ps
     - 33.8 ps
     - 41.0 ps
   * - Static IR drop (share)
     - 0.54%
     - 0.54%
     - 1.95%
     - 1.95%
   * - Power at TT, sustained workload
     - 34.59 mW
     - 34.58 mW
     - 293.89 mW
     - 293.78 mW
   * - Standard-cell area
     - 3,205.3 um^2
     - 3,205.2 um^2
     - 8,484.2 um^2
     - 8,469.9 um^2
   * - Insertion over every slice flop and SRAM, SS (flat)
     -
     -
     - 441.5 to 493.0 ps
     - 431.5 to 492.1 ps

The top lost 15.5 ps of setup from its global route to its detailed
route (run 25: 20.9 ps, run 26: 26.0 ps), within the 15 ps aimed at
to a tenth of a picosecond. Its routed repair swapped 264 cells for
setup in one round and slowed 297 cells to RVT for hold::

   eco: round 0, 38 failing endpoints, 264 cells swapped, setup WNS now 10.6 ps
   eco: 174 hold endpoints under the margin, 297 cells on their paths slowed to RVT, hold WNS now 7.3 ps
   eco: 1 pins over the slew limit, 1 drivers swapped to SLVT, 0 pins over now, hold WNS 7.3 ps

Sign-off agrees with the flow's last report to 0.5 ps at SS and 0.0 ps
at FF. In run 26, before the fix, the flow had read the top's hold at
FF 6.0 ps above sign-off. Flat timing
gives the same figures (``func`` +10.1 ps setup at SS, +7.3 ps hold at
FF). Both levels meet the aims of +10 ps of setup and +5 ps of hold.

The top's worst slew, 315.6 ps at SS on ``_67553_/A1``, is 4.4 ps under
the limit, and its port register skew, 41.0 ps, is 3.4 ps under its
limit. Both passed and both are closer than in run 25.

Not done
--------

- The hand-off of this run passed only with the check of the next
  commit. Run 28 repeated the release run on f4e4d8c and passed, with
  the same layout (runs/028).
- This run and run 28 were made on one machine in one session.
- The DRC deck saw only sign-off's default sample (37 of the slice's
  182 windows, 331 of the top's 1,652).
