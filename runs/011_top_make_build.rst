Run 11: the top built by make to GDS
====================================

Run 9 was carried by hand from run 7's global route, and its DRC failed
in the top's grid. Run 11 is ``make top-eco top-final top-gds top-image``
from synthesis in ``build/gsu`` on 8 threads, with the committed flow:

- the grid's via stacks now use a 0.114 um cut pitch and at most four
  rows (M5-M8) or columns (M6-M9), which keeps V6 and V8 cuts apart and
  the M6 and M7 pads under 640 nm (``flow/top/pdn.tcl``);
- global route repairs slew with a 15 ps margin before timing repair;
- the clock gates drive their registers without a tree (run 10);
- nets that share a name with an instance are renamed before the
  detailed route writes its SPEF;
- the routed repair swaps threshold flavours on the routed top, with no
  new route (run 12, trial B).

Two stage stamps were rewritten by hand while the run was going, each
time for a script that had gained text that the stage did not run: the
scan and placement stamps had hashed ``flow/common.tcl`` with an unused
procedure that was moved to ``flow/top/nets.tcl`` a minute later, and the
detailed route's stamp was given the line of ``flow/top/nets.tcl``, which
the Makefile lists for that stage since the stage started. ``make`` now
takes every stage of ``build/gsu`` as up to date.

Stages
------

.. list-table:: Run 11 by stage (the flow's own timer, ps)
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - SS setup TNS
     - FF hold WNS
     - Note
   * - Placement (ideal clocks)
     - +1.3
     - 0
     - +0.8
     - 19 minutes
   * - Clock tree
     - -56.5
     - -237,012
     - +9.8
     - as run 10
   * - Global route
     - -65.3
     - -256,128
     - +5.1
     - 0 overflow; -79.0 before repair
   * - Detailed route
     - -100.3
     - -27,786
     - +4.3
     - 0 markers, 54 minutes
   * - Routed repair
     - -0.2
     - -0.2
     - +3.5
     - 3,345 cells swapped, no new route
   * - Final (with fill)
     - +0.6
     - 0
     - +3.5
     - 

The detailed route left 29,521 violations after its first pass, 499
after the fourth and none after the eighth, in 54 minutes against run 9's
3 hours 29 minutes. Run 9 shared the machine with other runs for most of
its route, and its grid had several times as many cuts in every stack,
so the two times are not a like-for-like comparison.

The routed repair swapped the 1,490 buffers of the scan enable tree and
1,814 cells on 538 failing paths to SLVT, and slowed 46 cells of 258 hold
paths under the 10 ps margin to RVT::

    eco: 1490 scan enable buffers swapped to SLVT
    eco: round 0, 538 failing endpoints, 1814 cells swapped, setup WNS now -0.3 ps
    eco: 258 hold endpoints under the margin, 46 cells on their paths slowed to RVT, hold WNS now 3.5 ps
    eco: 3345 cells swapped to another threshold

Finishing stopped once on the new flavour (``[ERROR DPL-0050] No fillers
found for SLVTN``): the filler placer needs a filler of each implant. It
now takes SLVT fillers too, from a list of its own.

Sign-off
--------

``signoff run signoff/gsu.toml --only layout,timing,logic --out
build/gsu/signoff-full`` passed 15 checks (routing, placement, grid,
macros, power, corners, parasitics, sdc, constrained, exceptions, size,
structure, crossings, equiv and rtl) and left these::

   OPEN  slack   fail setup/func/SS: -0.009974 ns (at least 0), scan_en to u_slice_r1_c3/scan_en; 2 of 33035 endpoints miss
   OPEN  clocks  fail port_skew/func/SS/clk: 0.062208 ns (at most 0.044444), _79594_/CLK at 0.5648, mean 0.5026; 10 of 9435 port registers over
                 fail slew/func/TT: 114.71 ps (at most 60), _85808_/CLK; 816 of 9435 pins over
   FAIL  ir      fail drop/VSS: 2 % (at most 2), 14 mV at u_slice_r0_c1 (239.949, 66.393)
   FAIL  electrical  fail pending/*: nothing fails under the pending row gsu:electrical: remove the row

Hold passes at every corner (+3.5 ps). Electrical passes: the 71 pins
over the slew limit in run 9 are gone, and its pending row is removed.
``--only lvs,gatesim`` passed both. ``--only drc`` took 22 minutes on
308 of the die's 1,540 windows and found no marker in any rule that it
judges (129,994 markers lie in 14 rules that stock blocks break too), so
the grid's V6 and V8 spacing and M6 and M7 width markers of run 9 are
gone; only its pending row, which now covers nothing, failed.

.. list-table:: Run 9 against run 11 (sign-off, extracted)
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 11
   * - Setup WNS at SS
     - -145.3 ps, 8,263 endpoints
     - -10.0 ps, 2 endpoints
   * - Hold WNS
     - -4.7 ps (SS), -3.3 ps (FF)
     - +3.5 ps
   * - Port register skew at SS
     - 75.9 ps
     - 62.2 ps
   * - Clock pin slew at TT
     - 135.0 ps, 31 pins over 60 ps
     - 114.7 ps, 816 pins over 60 ps
   * - Pins over the 320 ps slew limit
     - 71
     - 0
   * - IR drop, worst rail
     - 1.77% (VDD)
     - 2.0% (VSS, at a slice)
   * - Power
     - 286.5 mW
     - 284.4 mW

Three results got worse. The clock pin slew: each of the 527 clock gates
now drives its 20 registers without a tree (run 10), and the worst pin,
115 ps at TT against the 60 ps limit, is a register of an ICGx4 with 17
sinks. The IR drop: the via
stacks onto the slices have 12 cuts a layer in place of 68, and the
worst drop moved from the top's clock root to a slice. The port skew is
still set by the scan tail flop ``_79594_``, which hangs on a leaf of
sinks spread over 135 um (run 12, trial A).

Project checks
--------------

``make flat-timing FLAT_TOP_STAGE=final`` over both routed netlists and
their SPEF: func at SS +4.7 ps setup and +3.7 ps hold, func at FF -9.0 ps
hold on input ports only (``s_axis_tdata[137]`` to ``_79733_``, scan
inputs), shift passes at both corners. Every lane and credit boundary of
every slice passes; the thinnest are the results of ``u_slice_r0_c0`` at
+2.1 ps hold at FF and the control inputs of column 3 at +8.4 ps setup.
``make insertion-skew``: every slice flop and SRAM at 433.8 to 505.1 ps,
71.3 ps of skew (the top's own registers 478.6 to 564.8 ps).
``make channel-widths`` 11.836 um at most, ``make slvt-share`` 1.93%
overall (6.40% of the top's cells), and ``make scan-shift-top`` shifted
all sixteen chains of the final netlist: all pass.
``make handoff`` then wrote and listed all 18 hand-off views from run 11
(the merged GDS check finds the slice's layout in all eight places).

At commit 2f93e27 the slice's whole ``signoff run`` gave SIGNOFF PASS (28
checks) on run 4's layout, and the top's whole run, with ``--record``,
gave SIGNOFF OPEN: 26 checks passed, among them the slice's verdict, and
slack, clocks and IR drop stayed open on their pending rows. That run
wrote the top's 14 figures to ``runs/signoff.csv``.
