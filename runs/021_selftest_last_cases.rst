Run 21: the last own-check cases in the self-test
==================================================

Run 21 changes no design file. Three cases of runs/016 had been run
once by hand: the flat timing's port reference, the bump sources and
the merge's round-robin bound in the top bench. They are now targets of
``make check-selftest``, which then repeats every case of runs/016 and
runs/019 (20 in all).

.. list-table:: New cases
   :header-rows: 1

   * - Case
     - Bad input
     - Failure
   * - ``flat-reference``
     - the slice's routed database given to the port reference as the top's
     - ``port_reference: ERROR the top holds 0 gsu_slice instances, not 8``
   * - ``bumps``
     - a copy of ``signoff/gsu.toml`` with its first VDD source moved 0.5 um in y
     - ``failed: the power sources in ... differ from build/gsu/bumps.toml (830 committed and 830 generated lines, 1 differing, the first at line 3 of the block)``
   * - ``round-robin``
     - an RTL copy whose merge keeps its turn at slice 0 (``turn <= turn``)
     - ``ERROR edge 1769 (1570000): slice 2 passed over for 8 groups of other slices, limit 7``

The round-robin case builds the top bench with Verilator on the altered
copy, with the plain-write macro models, and runs ``+test=round_robin``.
It counts the run as passed only when the last line before Verilator's
own report is ``BENCH PASS`` and no line says ``BENCH FAIL``, since the
bench ends with ``$finish`` and exit status 0 either way. The same
build of the unaltered RTL was run once by hand and passed::

   round_robin: at most 7 groups of other slices between two groups of one slice, limit 7
   BENCH PASS

The whole self-test ran once on the release databases (run 17's top,
run 14's slice and the flat timing of run 17), at low priority beside
the DRC draws of run 20, and passed in 19 min::

   check selftest: flat-reference failed as expected: port_reference: ERROR the top holds 0 gsu_slice instances, not 8
   check selftest: bumps failed as expected: failed: the power sources in build/checks/selftest/bumps_gsu.toml differ from build/gsu/bumps.toml (...)
   check selftest: round-robin failed as expected: ERROR edge 1769 (1570000): slice 2 passed over for 8 groups of other slices, limit 7
   check selftest: PASS, every check failed on its bad input

The self-test needs routed databases, netlists and flat arrival lists,
so it is still not in CI.
