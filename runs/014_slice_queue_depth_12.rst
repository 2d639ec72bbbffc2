Run 14: the slice at QUEUE_DEPTH 12
===================================

The specification sets the sizing parameter, within its accepted range of
6 to 12, to the value that comes nearest the planned size. Depth 8 had been
kept because the size did not need more, which is not that rule. The
slice's first synthesis at depth 8 counted 14,906 cells against the
planned 21,000, and every accepted depth stays under it, so the depth is
now 12, at both levels (the router's credit counters reset to it). This
is the reason for the RTL change after the freeze, at commit 60cdfbc.

The same commit drops three terms of the slice's reservation count. The
count is read only on issue slots, where the sweep may issue a read, and
the read, data and sum stages hold an entry only on the odd cycles after
an issue, so those terms never counted. ``make sim-reservation`` asserts
this on every issue slot of a sweep while result credits are withheld.

The run is ``make slice-finish slice-abstract`` from synthesis, on 8
threads, followed by ``signoff run signoff/gsu_slice.toml --record``. It
took four passes, each started from the stage that changed.

Size and floorplan
------------------

Synthesis counts 16,638 cells of 2,369.0 um^2 (4,521 flops, 30 clock
gates) against 14,906 at depth 8. Run 4 grew the floorplan's cell area
by a factor of 1.20 up to its routed layout, which ended at 48.57%, so
the core is now sized for 47.5% with that growth (it had been 48% with
1.15)::

    die_um 122.634 x 133.650
    core_um 120.690 x 131.490 (487 rows)
    utilization_pct 43.86 now, 47.26 with 1.20 growth (target 47.5)

The die is 16,390 um^2, under the 16,400 um^2 goal. The routed slice
ends at 47.06%, inside the window of 47% to 48%.

Passes
------

The first pass routed clean and passed setup and hold, but its sign-off
failed on slew: 59 pins at SS and 60 at FF over the 320 ps limit. Most
were on the scan enable tree (457 ps at global route). The functional
constraints now hold ``scan_en`` at 0, and the resizer leaves a constant
net alone, so placement no longer repaired that tree. The others were the
83 loads of one flop's net (416 ps at FF), which grew after placement,
where the slice's flow last repaired slew. Slew repair now runs with the
case analysis lifted, and the slice's global route repairs slew with the
top's 15% margin (commit 984a332).

The same pass clocked one SRAM at 357.9 ps against registers of 243.9
to 300.6 ps at SS. Its clock chain had been fed from a net that arrived
93.7 ps after the registers' mean, with no delay buffer left to take out.
A chain in that state now moves to the next best net (commit ca88b20).

The third pass stopped at placement on 13 unconstrained endpoints, all
driven by tie cells that were placed after the slew repair. With the tie
cells placed first, the fourth pass went through (commit 246dbd8).

Results
-------

.. list-table:: Run 14 by stage (the flow's own timer, ps)
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - FF hold WNS
     - Utilization
   * - Placement (ideal clocks)
     - +9.9
     - +5.8
     - 45.25%
   * - Clock tree
     - +3.5
     - +13.7
     - 47.02%
   * - Global route
     - +2.9
     - +14.0
     - 47.06%
   * - Final (extracted)
     - +9.6
     - +6.8
     - 47.06%

The router left no violation after 22 minutes. The registers' clock
latency at SS is 243.7 to 288.5 ps (mean 266.8 ps), and the four SRAMs
are clocked at 268.3 to 275.1 ps. The top balances its registers against
the mean and keeps the slice pins clear of the cap with the latest.

Sign-off
--------

The whole ``signoff run signoff/gsu_slice.toml --record`` at commit
3cb6e2c gives SIGNOFF PASS with 28 checks, and writes its 13 figures to
``runs/signoff.csv``::

    SIGNOFF PASS gsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (depth 8)
     - Run 14 (depth 12)
   * - Setup slack, SS
     - +19.3 ps
     - +6.7 ps
   * - Hold slack, FF
     - +11.7 ps
     - +7.6 ps
   * - Die
     - 15,177.6 um^2
     - 16,390 um^2 (goal at most 16,400)
   * - Utilization (``make slice-utilization``)
     - 48.57%
     - 47.06%
   * - Static IR drop, worst rail
     - 0.52%
     - 0.54% (3.79 mV on VSS)
   * - Power, workload
     - 33.6 mW
     - 34.6 mW
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 98.9%
     - 100%, 98.9%

Hold at FF has 7.6 ps in the slice alone. Flat timing reads hold inside
a block some 4 to 6 ps worse, so the top's flat run is where this margin
is judged. Both mutant survivors are the slice's earlier ones (the
inverted read-stage sweep bit and the write token term).
