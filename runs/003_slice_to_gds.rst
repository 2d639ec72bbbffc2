Run 3: the slice to GDS and its first sign-off run
==================================================

The slice went from synthesis to GDS with ``make slice-finish slice-gds``
at commit ed0b7f5, then through a whole ``signoff run
signoff/gsu_slice.toml``. Three things changed from run 1.

- The scan-enable tree moved into a slice script of its own and now gives
  the clock gates their own short branch. The ``scan_en`` misses of run 1
  (-10.7 ps) are gone.
- The SRAM clock pins are hung on the register tree after it is built, with
  a buffer chain sized from the tree's own latency.
- Detailed routing, filler and GDS streaming were added. The router left
  no DRC marker and no unrouted net.

The sign-off run read the figures below (SS for setup, FF for hold, with
its own extraction, 5% OCV and 10% on the SRAMs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (flow timer, global route)
     - Run 3 (sign-off)
   * - Setup slack, func, SS
     - -10.7 ps
     - +21.6 ps
   * - Hold slack, func, FF
     - +6.1 ps
     - +0.8 ps
   * - Clock latency, SS
     - 284.8 ps (mean)
     - 259.7 ps
   * - Clock skew
     - 42.9 ps
     - 36.1 ps
   * - Utilization
     - 48.0%
     - 48.0%
   * - Static IR drop, worst rail
     - ``-``
     - 0.53% (3.7 mV)
   * - Power, workload at 888.889 ps
     - ``-``
     - 33.6 mW (25.8 mW of it the SRAMs)

Twenty-six checks passed, among them slack, clocks, electrical, sdc,
equivalence, rtl, structure, routing, DRC, LVS, IR drop, coverage and
mutants. Two failed:

- gatesim: the synthesized netlist fails every bench run from random starts
  seed1 and seed3 (seed2 and the all-ones start pass). The first lines are
  ``ERROR [2] feedthrough: east_row_valid[0] expected 0 seen 1
  (west_row_valid[1] was 1 one cycle earlier)`` and ``west_credit[0] is 1
  in the cycle after reset``, at the second edge of the bench's first
  reset. The cause is not found yet.
- record: there is no runs/signoff.csv yet, because the run was not made
  with ``--record``.

DRC ran on 36 of the die's 168 windows, as the command does on a die of
this size; 12,597 markers lie in rules that stock blocks break too.
