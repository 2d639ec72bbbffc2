Run 8: two trials from run 7 that were not kept
================================================

Two trials started from run 7's floorplan, grid and scan databases, to
take the remaining misses of run 7 and the router's markers of run 6. Both
came out worse at global route than run 7, and neither change was kept.

Changes tried
-------------

Trial C (``build/gsu_c``) added three changes to run 7.

- Cell padding, two sites a side in global placement and one in every
  detailed placement, with the placement density at 0.8. Run 6's router
  markers were nearly all in the strip, and 4,155 of the 9,055 after its
  third pass were end-of-line keep-out on M2 between the pins of abutting
  cells.
- Clock gates that drive their registers without a tree. Only the strip's
  feed net was given to the tree builder (``-clk_nets``), and the gates
  were sized to ICGx4. A gate was then clocked about 43 ps before its
  registers, against about 100 ps in run 7.
- Global route adjustments of 0.5 on M2, 0.4 on M3 and 0.25 above, in
  place of 0.25 on every layer.

Trial D (``build/gsu_d``) was trial C with the clock layers narrowed to M6
and M7 and the trunk repeaters 120 um apart, to put the ``scan_en`` and
reset trunks on the layers of about 12 ohm/um. Only nets of the clock type
that drive no register follow the clock layers.

Results
-------

.. list-table:: Top, run 7 against trials C and D (SS setup, FF hold, ps)
   :header-rows: 1

   * - Stage
     - Run 7
     - Trial C
     - Trial D
   * - Placed, ideal clocks, WNS
     - +1.3
     - +2.9
     - +2.9
   * - After the tree, WNS
     - -85.8
     - -84.4
     - -59.1
   * - Top register skew after the tree
     - 83.6
     - 72.3
     - 72.3
   * - Global route, before repair, WNS
     - -100.0
     - -803.0
     - -384.0
   * - Global route, WNS
     - -101.8
     - -341.3
     - -2,074.0
   * - Global route, TNS
     - -443,484
     - -978,141
     - -460,833
   * - Global route, FF hold
     - -0.5
     - -17.1
     - -6.8
   * - Global route overflow
     - 0
     - 0
     - 378 (316 on M6)

In trial C the smaller M2 capacity sent more wire to longer detours
(usage rose from 22.7% to 28.5% on M2 and from 20.1% to 27.6% on M4 over
the die), and repair then put weak hold cells on long nets:

::

   s_axis_tdata[193] (in)
   hold15739/Y (HB4xp67_ASAP7_75t_R)    31.4 fF   752.4 ps slew   358.5 ps
   input10646/Y (BUFx2_ASAP7_75t_L)                                207.7 ps
   hold15740/Y (HB4xp67_ASAP7_75t_R)                               156.8 ps
   _80434_/D                                                       -341.3 ps slack

The register skew also rose from 72.3 ps after the tree to 117.9 ps at
global route. Its cause was not analysed. Trial D overflowed on M6, where
the tree's upper nets now met the lane wires of the strip, and one gate
output on a detoured net took 2.2 ns.

Both trials were stopped at global route. The next run went back to run
7's settings and took only the fix for the router's last markers (run 9).
