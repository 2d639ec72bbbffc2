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
     - 11,814
     - about 60 minutes
   * - 2
     - 10,491
     - about 50 minutes
   * - 3
     - 763
     - about 35 minutes
   * - 4 and later
     - 10, then 0
     - about 25 minutes in all

The route converged at 09:33, after 3 hours 29 minutes on 8 threads with
other runs on the machine for most of it (pass 2 left 10,491, pass 3 763,
pass 7 10, and a later pass none). The stage saved ``6_route.odb`` with no
marker and no unrouted net. The folder then became ``build/gsu``, and the
finishing, streaming and picture steps ran by hand with the committed
scripts and make's settings.

Sign-off
--------

``signoff run signoff/gsu.toml --only layout,timing,logic --out
build/gsu/signoff-full`` passed 16 checks, among them routing, placement,
grid, macros, power, IR drop, corners, parasitics, sdc, constrained,
exceptions, size, structure, crossings, equiv and rtl, and failed three:

::

   FAIL  slack        fail setup/func/SS: -0.14527 ns (at least 0), _79147_/QN to _78458_/D; 8263 of 33035 endpoints miss
                      fail hold/func/SS: -0.004734 ns (at least 0), scan_in[6] to _80760_/SI; 2 of 33035 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/clk: 0.075948 ns (at most 0.044444), _79594_/CLK at 0.6177, mean 0.5418
                      fail slew/func/TT: 135.03 ps (at most 60), _79594_/CLK; 31 of 9435 pins over
   FAIL  electrical   fail slew/func/SS: 71 pins over; worst u_router.gen_dispatch[5].u_dispatch.gen_hold[2].u_hold_gate.u_icg/ENA 0.3881 ns (at most 0.32)

A second run, ``--only lvs,gatesim``, passed both: LVS of the streamed
GDS with the eight slices merged, and the bench on the synthesized and
final netlists from three random starts and from all ones. A third,
``--only drc``, took 16.6 minutes and found markers only in the top's
power grid:

::

   fail rule/M6.W.2: 564 of 'Max. vertical width of M6 : 640nm' at (0.30, 123.37) in gsu ...
   fail rule/M7.W.2: 798 of 'Max. horizontal width of M7 : 640nm' at (542.00, 163.76) in gsu ...
   fail rule/V6.S.1-2-3: 38072 of 'Min. spacing between V6 : 45nm' at (5.92, 128.31) in gsu ...
   fail rule/V8.S.1-2: 120573 of 'Min. spacing between V8 : 57.nm' at (542.00, 169.12) in gsu ...
   note: the deck ran on 308 of the die's 1540 windows; --seed draws others

The V6 markers lie in the core grid's M5-M8 via stacks, which have no cut
pitch of their own, and the V8 markers in the M6-M9 stacks onto the
slices, whose 0.078 um cut pitch suits V6 but not V8. The M6 and M7 pads
of those stacks take the 1.6 um width of the M8 and M9 straps that they
meet. All four need the grid stage changed, which reruns the top from the
grid on. The function checks (bench, coverage, mutants) run in CI on the
RTL.

.. list-table:: Top, run 6's routed trial against run 9 (sign-off, ps unless noted)
   :header-rows: 1

   * - Figure
     - Run 6 trial
     - Run 9
   * - Router markers
     - 4
     - 0
   * - Setup at SS
     - -223.8 (11,671 endpoints)
     - -145.3 (8,263 endpoints)
   * - Hold, worst corner
     - -13.5 at FF
     - -4.7 at SS (scan inputs)
   * - Slew over the limit
     - 30 pins
     - 71 pins
   * - Port register skew
     - 97.7 (46 registers over)
     - 75.9 (10 registers over)
   * - Clock pin slew at TT
     - 113.7
     - 135.0
   * - IR drop
     - 1.76%
     - 1.77%
   * - Power
     - 283.3 mW
     - 286.5 mW
   * - Cell area
     - 8,143 um2
     - 8,460 um2

Project checks on the same layout:

- ``make flat-timing``: -145.3 ps setup at SS, hold -31.8 ps at SS and
  -29.8 ps at FF in ``func``; ``scan_en`` into the slices -14.9 ps
  (column 0) and -26.6 ps (column 3); every lane meets hold at FF, and
  one misses setup (-27.7 ps, credits out of ``u_slice_r1_c0``).
- ``make insertion-skew``: 469.8 to 535.6 ps over every slice flop and
  SRAM at SS with 65.8 ps skew (PASS); the top's own registers 520.2 to
  617.7 ps.
- ``make scan-shift-top``: all sixteen chains pass on ``final.v``.
- ``make channel-widths``: 10.422 um plain, 11.836 um centre (PASS).
- ``make slvt-share``: 0.30% overall (PASS).

A ``make doc/images/gsu_final.png`` started afterwards found no stage
stamps in the renamed folder and rebuilt the top from synthesis; it was
stopped at global route. Its synthesis equalled run 9's byte for byte, and
it replaced the folder's placement and clock tree databases, which run 9's
results no longer need. The picture was converted by hand.
