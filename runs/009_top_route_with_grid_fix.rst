Run 9: run 7's global route with the grid fix, to detailed route
================================================================

Run 7 had the best timing of the top at global route that had been routed
with the flow's own settings (-101.8 ps), but its grid still had the
centre-channel straps that stopped run 6's detailed route on four shorts
at slice pins. A full rerun from the grid stage would have taken about an
hour before detailed route could start, so the fix was applied to run 7's
global-routed database instead, in a scratch folder (``build/gsu_f``):

- the same code that ``flow/top/pdn.tcl`` now runs after the grid is
  built cleared 822 strap, via and pad shapes in front of the 28 slice M5
  pin positions, and ``check_power_grid`` found both supply nets still in
  one piece;
- ``flow/top/droute.tcl`` then ran on that database by hand, with the
  settings that ``mk/top.mk`` gives it, on 8 threads, from 06:04.

This run is therefore not what ``make`` builds from the committed files,
which run the cleared grid through placement, clock tree and global route
again, and since commit 736ecc0 build the clock gates without a tree (run
10).

Detailed route
--------------

.. list-table:: Detailed route passes
   :header-rows: 1

   * - Pass
     - Violations
     - Note
   * - 0
     - 37,467
     - 40 minutes, against 25 for run 6, with other runs on the machine
   * - 1
     - 17,454 at 70%
     - still running at 07:42, 55 minutes in

The record is completed below when the route ends.
