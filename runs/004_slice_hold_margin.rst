Run 4: slice hold margin and the bench's reset start
====================================================

The slice was placed, routed and finished again with ``make slice-droute``,
then ``make slice-finish slice-gds slice-abstract`` and ``make slice-place``
for the floorplan check, on the working tree over commit e1ed38b, four
threads. Synthesis and the floorplan were unchanged from run 3, and the
placement stage ran again because the scan-enable tree script moved to
``flow/scan_enable_tree.tcl``. A whole ``signoff run signoff/gsu_slice.toml
--record`` followed.

Hold margin
-----------

Run 3 signed off with +0.8 ps of hold at FF, at a write-data pin of an SRAM.
Flat timing reads hold inside a block 4 to 6 ps worse than the block alone,
so that margin would not survive the top. The run-3 databases were timed at
FF both with global-route estimates (``5_grt.odb``) and with the extracted
final parasitics, endpoint by endpoint. The flops' data and scan inputs lost
at most 4.1 ps between the two, and the SRAM inputs up to 16.5 ps
(``wd_in[19]`` of both ``sram_256x64`` macros, 23.2 and 23.8 ps at global
route, 6.7 and 10.8 ps routed). Their long nets to the left edge of the
macros come out faster routed than estimated, while the clock to the macros
moved with the register tree.

Two settings in ``mk/slice.mk`` now cover this, and both act in the repair
at the clock tree and at global route:

- ``HOLD_MARGIN`` went from 6 to 14 ps for every endpoint.
- ``SRAM_HOLD_DERATE`` = 1.24 derates the SRAMs' flat 50 ps hold check
  (``set_timing_derate -early -cell_check``) during hold repair, which gives
  the SRAM inputs 12 ps more. The derate is set back to 1.0 after the repair,
  so that the stage reports are timed as sign-off times them.

Hold repair inserted 747 buffers at the clock tree and 30 at global route.
Global route had no overflow. The router left 5,008 violations after its
first iteration and none after its fifth. These lines are from the
flow's reports::

    5_grt  corner SS setup_wns_ps 0.6 setup_tns_ps 0.0 hold_wns_ps 38.2
    5_grt  corner FF setup_wns_ps 144.0 setup_tns_ps 0.0 hold_wns_ps 14.0
    final  corner SS setup_wns_ps 16.1 setup_tns_ps 0.0 hold_wns_ps 35.5
    final  corner FF setup_wns_ps 157.9 setup_tns_ps 0.0 hold_wns_ps 11.7

The worst routed FF hold of each kind of endpoint moved as follows: SRAM
write data from 0.8 to 16.3 ps, SRAM address from 6.0 to 17.6 ps, scan
inputs from 5.3 to 11.7 ps and flop data inputs from 6.5 to 12.0 ps.

Gate-level reset
----------------

In run 3 the synthesized netlist failed every bench run from random starts
seed1 and seed3 at the bench's second edge. The bench gave ``clk`` its
first value in the clock process. A random start that leaves ``clk`` at 1
then makes it fall at time 0, before any rising edge, and the bench counted
that as its first cycle. It judged the outputs after a single rising edge,
at which the slice's reset register had only just captured the reset, while
the interface document puts the slice's reset values one edge later. Whether
a run failed depended on the start value of the reset register, which is
why the final netlist passed from the same starts.

``clk`` now starts low in its declaration, as in the top's bench. All runs
pass on both netlists from all four starts. With the fix, a scratch copy of
``slice_station`` with its valid reset removed still failed ``+test=reset``
from every start at the first checked edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (sign-off)
     - Run 4 (sign-off)
   * - Setup slack, func, SS
     - +21.6 ps
     - +19.3 ps
   * - Hold slack, func and shift, FF
     - +0.8 ps
     - +11.7 ps
   * - Hold slack, func and shift, SS
     - +24.5 ps
     - +33.5 ps
   * - Clock latency, SS
     - 259.7 ps
     - 262.0 ps
   * - Clock skew
     - 36.1 ps
     - 34.1 ps
   * - Standard-cell area
     - 2,788 um2
     - 2,872 um2
   * - Utilization
     - 48.0%
     - 48.6%
   * - Static IR drop, worst rail
     - 0.53%
     - 0.52% (3.6 mV)
   * - Power, workload
     - 33.6 mW
     - 33.6 mW
   * - DRC, LVS, routing
     - pass
     - pass

The abstract was written from the final database, one corner a session. Its
clock pin reads 207.7 to 254.3 ps of clock-tree path (rising) at SS and
123.9 to 154.7 ps at FF. The routed registers' mean latency is 262.0 ps at
SS and 151.1 ps at FF.

Twenty-six checks passed. Two failed, both on pending rows that no longer
hold: gatesim (every item passes, so its ``synth/*`` row must go) and record
(the run wrote 13 figures to ``runs/signoff.csv``, so its row must go). Hold
in flat timing across both levels was not run, because the top is not
routed, and the 11.7 ps here is the slice alone.
