Run 7: clock gate copies and trunks on the clock layers
=======================================================

Run 5 left the top at -215.6 ps after global route. Three causes were read
from its paths and from the flat trial on the same database.

- The 69 clock gates each clock 65 to 669 registers, so the tree builder put
  a subtree of three levels under each gate, and the gate was clocked about
  240 ps before its registers. The gate's enable and test enable lost that
  time (``u_router.gen_dispatch[7].u_dispatch.u_row_gate.u_icg/SE`` clocked
  at 404.6 ps against a register mean of 580.6 ps).
- The ``scan_en`` trunk and the strip's scan enable tree were routed on M2
  and M3. Each 80 um step of the trunk took 50 to 70 ps, where a BUFx12f
  into 14 fF alone takes about 25 ps, so the wire was at about 57 ohm/um.
  The guides of ``scan_enable_rise_0`` and ``scan_enable_strip_0`` lay on M1
  to M3 only, while the clock trunk's nets, of the clock type, lay on M4
  and M5.
- The register that drives the eight slices' ``rst_n`` was placed near the
  strip's south end, and flat timing read -109.8 ps to the column-3
  slices.

Changes
-------

``flow/top/clock_gates.tcl`` copies each clock gate once for every group of
at most 20 nearby registers, split across the longer side of the group, and
places the copy at the group's centre. The 69 gates became 527. The slices'
reset register and its inverter move to the strip's east edge, level with
the centre channel, and a repeated trunk runs east along the channel with
a tap at each column. Buffers that timing-driven placement had put on that
net are taken out. The ``scan_en`` trunk, the reset trunk and the upper
three levels of the strip's scan enable tree are nets of the clock type, so
the global router keeps them on M4 to M7. Clock gates now take their test
enable from the flop tree, since they are clocked only about one buffer
level ahead of their registers.

Results
-------

Run on 8 threads in ``build/gsu_b`` from the synthesis, floorplan, power
grid and scan databases of run 5.

::

   clock gates: 69 gates, 458 copies added, at most 20 registers each
   slice reset: register and 1 cells moved beside the centre channel, 7 repeaters to column 3
   scan enable tree: 9962 loads, 4 levels, 475 earlier buffers removed
   scan enable and reset: 95 nets on the clock layers

.. list-table:: Top, run 5 against run 7 (SS setup, FF hold, ps)
   :header-rows: 1

   * - Stage
     - Run 5
     - Run 7
   * - Placed, ideal clocks, WNS
     - -38.7
     - +1.3
   * - After the tree, WNS
     - -155.8
     - -85.8
   * - Global route, WNS
     - -215.6
     - -101.8
   * - Global route, TNS
     - -1,641,806
     - -443,484
   * - Global route, FF hold
     - +4.9
     - -0.5
   * - Top register arrivals at SS
     - 546.2 to 653.8 (skew 107.6)
     - 553.8 to 616.8 (skew 63.0)
   * - Reset register to column 3 ``rst_n``
     - -109.8 (flat trial)
     - +118.8 (top timing at global route)
   * - Cell area, um2
     - 8,476.4
     - 8,792.9

After global route the worst paths are test enables of flops and clock gates
(-101.8 ps), clock gate enables (-101.8 ps at
``u_router.gen_dispatch[3].u_dispatch.gen_hold[2].u_hold_gate.u_icg_4/ENA``),
and ``scan_en`` into the slices (-58.3 ps at column 0, -55.0 ps at column 3).
The trunk from the pin to the strip's tree root now takes 245 ps for about
400 um, and the strip's tree another 290 ps, of which repair added two
rebuffers and a clone on the path. The copies are still clocked about
100 ps before their registers, because the tree builder put two buffer
levels under each of them. The slices' pins need ``scan_en`` about 183 ps
after it enters, which is about 325 um of channel from the pin.

The run was not detailed routed. Its database in ``build/gsu_b`` is kept as
the start of the next trial.
