Run 13: clock trials for slew and port skew
===========================================

Run 11 fails two clock items in sign-off: 816 register clock pins over
the 60 ps slew limit at TT (114.7 ps at worst) and 62.2 ps of port skew
at the scan tail flop ``_79594_``. Four trials looked for the cause and
a fix. None was detailed routed, and none is in the committed flow.

Clock pin slew at TT was read with OpenSTA in a session of its own,
with the TT views and the route's SPEF. On run 11's final database it
gives the same figures as sign-off (816 pins, 114.7 ps at
``_85808_/CLK``), so it served to compare.

Stronger clock gates
--------------------

Every ICGx4 of run 11 was swapped in that session for a larger gate,
with the wires as they are:

.. list-table:: Clock pins over 60 ps at TT, run 11's wires
   :header-rows: 1

   * - Gate
     - Pins over
     - Worst
   * - ICGx4 (run 11)
     - 816
     - 114.7 ps
   * - ICGx5
     - 255
     - 102.9 ps
   * - ICGx8DC
     - 91
     - 96.1 ps (``_79594_``)

With ICGx8DC the pins still over are on two kinds of net: the strip
tree's leaf ``clknet_leaf_38_clk_strip_feed_0_regs``, whose 17 sinks lie
up to 92 um from its buffer, and the nets of some gate copies, whose
registers lie up to 82 um from the gate (``u_router.gen_dispatch[4]``
hold gates, ``u_merge.gen_buffer[0]`` entry gates).

Split leaves at the clock tree
------------------------------

The second trial ran the clock tree stage from run 11's placement by
hand on 6 threads (``build/gsu_t2``), with two additions after the tree:
the clock gates' outputs set as clock nets, so that the router keeps them
on M4 to M7, and every leaf net, of a buffer or of a gate, split where
sinks lay over 40 um from their driver (61 sinks moved to 27 copies of
their driver, a gate copy joining the gate's own clock, enable and test
enable). At global route, with the wires estimated from the route:

.. list-table:: Run 11 against the trial at global route
   :header-rows: 1

   * - Figure
     - Run 11
     - Trial
   * - SS setup WNS, TNS
     - -65.3 ps, -256,128 ps
     - -76.4 ps, -348,245 ps
   * - FF hold WNS
     - +5.1 ps
     - +5.6 ps
   * - Clock pins over 60 ps at TT
     - 553
     - 380
   * - Worst clock pin slew at TT
     - 105.2 ps (``_83412_``)
     - 103.3 ps (``_79594_``)
   * - ``_79594_`` clock arrival at TT, against the register mean
     - +39.1 ps
     - +56.6 ps

The split takes a far sink off its leaf but leaves the long wire in
front of the copy, which is fed from the leaf buffer's input. For the
scan tail flops, alone at the south edge under the strip, that made the
arrival later, not earlier. They need a branch of the strip's tree that
reaches the south edge, or a place nearer the other registers. The
clock layers for the gates' nets and the gate splits cut the slew misses
by a third and cost 11 ps of setup at global route.

Larger gates at the clock tree
------------------------------

A third trial (``build/gsu_t3``) ran the clock tree stage as the second
did, with the gates' outputs on the clock layers, but with ICGx8DC in
place of ICGx4 and no split. At global route 82 clock pins were over
60 ps at TT (worst 97.1 ps, at ``_79594_``), against 553 for run 11, but
setup fell to -103.2 ps with -506,793 ps TNS (run 11: -65.3 ps,
-256,128 ps), the worst on the test enables of the larger gates, and
hold at FF to -0.1 ps.

Scan enable branch for the clock gates
--------------------------------------

The fourth trial (``build/gsu_t``, 4 threads from run 11's scan stage)
gave the 527 clock gates' test enables a two-level branch of their own
from the scan enable root (fanouts 16 and 8, 47 and 8 buffers) in place
of the four levels of the register tree. Placement then read -17.2 ps
(run 11: +1.3 ps) and global route -64.2 ps with -349,007 ps TNS (run
11: -65.3 ps, -256,128 ps). It was not kept: with the routed repair's
SLVT swap, run 11's test enables pass.
