Run 10: clock gates without a tree of their own
===============================================

Trial C of run 8 mixed three changes and came out worse at global route,
so the one that the paths called for was tried alone: clock gates that
drive their registers directly. In run 7 each of the 527 gate copies had
two buffer levels of its own below it, so it was clocked about 100 ps
before its registers, and the test enables and enables of the gates were
the worst paths after the tree (-85.8 ps).

``flow/top/cts.tcl`` now gives the tree builder only the strip's feed net
(``-clk_nets``), so the nets behind the gates keep no tree, and sizes every
gate to ICGx4 to drive its 20 registers. The trial started from run 7's
placed database and ran the clock tree and global route stages by hand on
4 threads (``build/gsu_g``), with run 7's other settings. The figures below
are from that trial; a run of the flow at its pinned 8 threads has not
been made.

.. list-table:: Run 7 against run 10 (SS setup, FF hold, ps)
   :header-rows: 1

   * - Stage
     - Run 7
     - Run 10
   * - After the tree, WNS
     - -85.8
     - -56.5
   * - After the tree, TNS
     - -337,286
     - -237,012
   * - Global route, WNS
     - -101.8
     - -78.0
   * - Global route, TNS
     - -443,484
     - -357,646
   * - Global route, FF hold
     - -0.5
     - +5.8
   * - Top register arrivals at SS, global route
     - 553.8 to 616.8 (skew 63.0)
     - 524.7 to 596.6 (skew 71.9)

After the tree a gate is clocked one gate delay (about 43 ps) before its
registers. The worst paths after the tree are still test enables of clock
gates (-56.5 ps at ``u_router.gen_dispatch[3].u_dispatch.gen_hold[2].u_hold_gate.u_icg_1/SE``).
The run was not detailed routed: run 9, which was already in detailed
route, carries run 7's tree.
