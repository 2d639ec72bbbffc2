Own checks on bad inputs
========================

Each of the project's own checks was run once on an input altered to
break it. ``make check-selftest`` repeats every case (since run 21): it writes the
altered input under ``build/checks/selftest``, runs the check and passes
only when the check fails with the expected line. A case whose check
passes, fails for another reason or lacks its input fails. The inputs
were the routed slice of run 4 and the top of run 11, read in place
(448 s on two cores; the top scan-shift case, added after, took 145 s
on its own). The bad inputs are not kept.

.. list-table:: Cases
   :header-rows: 1

   * - Check
     - Bad input
     - Failure
   * - Slice utilization
     - slice with a third SRAM; slice without its scan flops
     - ``58.14% is above 48.0%``; ``38.74% is under 47.0%``
   * - Channel widths
     - ``u_slice_r0_c2`` moved 3 um east
     - ``channel r0_c1 to r0_c2 is 13.422 um, over 12 um``
   * - SLVT share
     - every LVT and RVT cell swapped to SLVT
     - ``SLVT is 100.00% of the slice's cells, over 28%``
   * - Insertion and skew
     - one slice sink set to 700 ps
     - ``1 slice sinks are over 600 ps``
   * - Flat timing
     - slice SPEF missing
     - ``missing input .../missing.spef``, ``flat timing: FAIL``
   * - Flat timing, port reference
     - the slice's database given as the top's
     - ``the top holds 0 gsu_slice instances, not 8``
   * - Top floorplan
     - ``u_slice_r1_c0`` turned to R0
     - ``u_slice_r1_c0 is R0, planned MX``
   * - Slice floorplan
     - settings with SIGNAL_LAYERS M2-M7
     - ``SIGNAL_LAYERS M2-M7 leaves M1 to M6``
   * - Clock-path slew
     - SDC with ``set_max_transition -clock_path``
     - ``limit clock-path slew and no script measures it``
   * - Scan shift
     - first ``.SI`` tied low, slice and top
     - ``1 of 2 slice chains failed``; ``1 of 16 top chains failed``
   * - Latency and rate
     - three feedthrough stations in series
     - ``slice 1 row latency 4, expected 2``; ``2998 rows per 1000 cycles``
   * - Four-state
     - valid flags of ``top_register_slice`` without reset
     - ``XPROP X cycle 7 m_axis_tvalid 0 is x``
   * - Reservation premise
     - RTL copy whose sweep may issue on every cycle of a sweep
     - ``issue slot in SWEEP with the read stage full``
   * - Round-robin bound (top bench)
     - RTL copy whose merge pointer stays at slice 0
     - ``slice 2 passed over for 8 groups``
   * - Bump sources
     - ``signoff/gsu.toml`` copy with one coordinate changed
     - ``make check-bumps`` fails on the difference

The utilization window is now 47% to 48%. The old check (at most 48%,
at least 38%) passed run 4's slice without its scan flops at 38.74%.

.. list-table:: Slice utilization, old check against new
   :header-rows: 1

   * - Database
     - Figure
     - At most 48%, at least 38%
     - 47% to 48%
   * - Run 4, routed
     - 48.57%
     - FAIL
     - FAIL
   * - Run 4 without scan flops
     - 38.74%
     - PASS
     - FAIL
   * - Run 14, routed
     - 47.06%
     - PASS
     - PASS

One extra station per crossing did not fail the rate check: depth 6
still gave 4,000 rows per 1,000 cycles, as the credit loop allows it.
Three stations gave 2,998. The cases of the flat timing's port
reference, the round-robin bound and the bump sources were run by hand
here, and joined ``make check-selftest`` with run 21. The reservation
case was also run by hand here, and joined ``make check-selftest`` with
run 19. The selftest needs routed databases,
netlists and flat arrival lists, so it is not in CI, and it was not run
on the run-14 slice or a top built from it.
