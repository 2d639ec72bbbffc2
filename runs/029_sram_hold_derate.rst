Run 29: SRAM hold checks at 55 ps
=================================

Run 29 is a release run of commit 8fb8a19. The repository was cloned
into a new folder with no ``build/``, and ``make signoff
SIGNOFF_RUN_FLAGS=--release`` ran once, followed by ``make -j4
handoff``. Sign-off took 3 h 12 min and the hand-off 8 min. For its
first 45 minutes a slice build of the previous commit (below) ran
beside it, and for 13 minutes a CI run.

Cause
-----

The slice's constraints derated the SRAM checks with ``-late 1.10
-cell_check`` alone. OpenSTA takes the derate of a hold check from the
early value, so every SRAM input hold check was timed against the
Liberty's 50 ps, and the 10% for the typical-only view applied to setup
alone. The top's constraints, where the slice netlists are read flat,
had no check derate at all, and flat timing had the late one only. The
slice's hold repair set its own early check derate (1.24) during repair
and then set it to 1.0, so the stage reports read 50 ps as well. As
sign-off read the slice's constraints before the fix::

   set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
   set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
   set_timing_derate -cell_check -late 1.100000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]

and after it::

   set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
   set_timing_derate -cell_check -early 1.100000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
   set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
   set_timing_derate -cell_check -late 1.100000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]

and the same for ``fakeram_256x64``.

Fix
---

- Both slice constraint files set ``-early 1.10 -cell_check`` on the
  SRAMs. The top's constraints set both check derates beside the delay
  derates, and flat timing sets the early one.
- The slice's hold repair restores the check derate to 1.10 after
  repairing, so its stage reports time the SRAM checks as sign-off does.
- ``SRAM_HOLD_DERATE`` goes from 1.24 to 1.34. Run 4 set the repair to
  give the SRAM inputs 12 ps over their checked hold, because their
  routed hold read up to 16.5 ps worse than at global route. At 1.34
  the repair takes 67 ps, 12 ps over the 55 ps that is now checked.

The hand-off SDC files are written from these constraints and carry
both check derates. The comment on the top's reset stages was corrected
in the same commit. Synthesis gives the same cell counts as before.

Before and after on one layout
------------------------------

The slice of the previous commit (db1d60f) was built on this machine
with ``make slice-finish`` and timed by ``signoff run
signoff/gsu_slice.toml --only slack``, first with its own constraints
and then with the new constraint files copied in. Only the SRAM hold
checks moved, each by 5.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure (``func``; ``shift`` gives the same)
     - Constraints of db1d60f
     - Constraints of 8fb8a19
   * - Worst SRAM input hold, FF
     - +21.5 ps (``wd_in[19]``)
     - +16.5 ps
   * - Worst SRAM input hold, SS
     - +100.6 ps
     - +95.6 ps
   * - Worst hold of any endpoint, FF
     - +7.8 ps (a flop)
     - +7.8 ps
   * - Worst setup, SS
     - +22.9 ps
     - +22.9 ps

No SRAM input failed with 55 ps on that layout. The repair margin was
still raised so that the SRAM inputs keep the allowance that run 4
measured for them.

Result
------

Both levels sign off at the release bars, every project check passes,
and so does the hand-off with its check::

   gsu_slice          PASS  SIGNOFF PASS gsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gsu                PASS  SIGNOFF PASS gsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff: PASS (15 pass, 0 open, 0 fail, 1 n/a)
   handoff check: PASS, all 12 sessions within 1 ps of sign-off
   manifest: 32 files listed in build/handoff/manifest.txt

The item not applicable is the clock-path slew script, since no SDC
sets ``set_max_transition -clock_path``.

With the repair at 1.34 the clock tree stage found 1,262 hold endpoints
and inserted 1,029 buffers (1,250 and 1,026 before), and global route
48 (50). The worst SRAM input of run 29 holds +17.0 ps at FF, four SRAM
inputs are under 25 ps, and the slice's worst hold is a flop at
+8.1 ps. Sign-off's ``hold.rpt`` lists only the five worst paths, all at
flops, so the SRAM path below was reported in an OpenROAD session that
reads sign-off's own inputs for ``func`` at FF (its ``final.odb``, its
extracted ``FF.spef``, its Liberty list and the committed constraints).
Its slack equals sign-off's figure for the endpoint, 0.017017 ns::

   Startpoint: _26936_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_pipeline.g_bank[0].u_high.u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Type: min

       Delay      Time   Description
   -------------------------------------------------------------
      0.0000    0.0000   clock clk (rise edge)
    147.9947  147.9947   clock network delay (propagated)
      0.0000  147.9947 ^ _26936_/CLK (SDFHx1_ASAP7_75t_L)
     52.3168  200.3115 v _26936_/QN (SDFHx1_ASAP7_75t_L)
     13.9484  214.2599 ^ _15880_/Y (NOR2x1_ASAP7_75t_R)
     20.7511  235.0109 ^ place1215/Y (BUFx5_ASAP7_75t_L)
      8.6801  243.6910 ^ u_pipeline.g_bank[0].u_high.u_macro/wd_in[3] (fakeram_256x64)
              243.6910   data arrival time

      0.0000    0.0000   clock clk (rise edge)
    170.1958  170.1958   clock network delay (propagated)
      8.0000  178.1958   clock uncertainty
     -6.5216  171.6742   clock reconvergence pessimism
              171.6742 ^ u_pipeline.g_bank[0].u_high.u_macro/clk (fakeram_256x64)
     55.0000  226.6742   library hold time
              226.6742   data required time
   -------------------------------------------------------------
              226.6742   data required time
             -243.6910   data arrival time
   -------------------------------------------------------------
               17.0168   slack (MET)

The top was rebuilt against the new slice views. Its detailed route
lost 27.6 ps of setup against global route (-7.0 to -34.6 ps at SS),
more than the 15 ps aimed at, and the routed repair swapped 357 cells
in one round to reach +10.4 ps::

   eco: round 0, 49 failing endpoints, 357 cells swapped, setup WNS now 10.4 ps
   eco: 187 hold endpoints under the margin, 317 cells on their paths slowed to RVT, hold WNS now 0.6 ps
   eco: 7 pins over the slew limit, 1 drivers swapped to SLVT, 0 pins over now, hold WNS 0.6 ps

Detailed routing took the top's hold at FF from +9.5 ps to +0.6 ps.
The worst hold is a scan hop between two of the top's flops,
``_78949_/QN`` through ``rebuffer8833`` (BUFx3, RVT) to ``_83257_/SI``,
whose capture flop sits behind a clock gate copy clocked later than
the launch. The routed repair only changes threshold flavours, and the
buffer on that path is RVT already. Sign-off reads the same +0.6 ps,
which passes but misses the +5 ps aimed at by 4.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, run 28
     - Slice, run 29
     - Top, run 28
     - Top, run 29
   * - Setup, SS (sign-off)
     - +18.1 ps
     - +16.1 ps
     - +10.1 ps
     - +10.4 ps
   * - Hold, FF (sign-off)
     - +7.4 ps
     - +8.1 ps
     - +7.3 ps
     - +0.6 ps
   * - Worst SRAM input hold, FF
     - not extracted (50 ps check)
     - +17.0 ps (55 ps check)
     -
     -
   * - Worst slew (limit 320 ps)
     - 296.6 ps
     - 293.5 ps
     - 315.6 ps
     - 318.1 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 46.9 ps
     - 50.3 ps
     - 40.9 ps
     - 44.2 ps
   * - Port register skew (limit 44.4 ps)
     - 22.8 ps
     - 18.6 ps
     - 41.0 ps
     - 31.0 ps
   * - Static IR drop (share)
     - 0.54%
     - 0.54%
     - 1.95%
     - 1.95%
   * - Power at TT, sustained workload
     - 34.58 mW
     - 34.58 mW
     - 293.78 mW
     - 293.81 mW
   * - Standard-cell area (sign-off)
     - 3,205.2 um^2
     - 3,205.2 um^2
     - 8,469.9 um^2
     - 8,473.7 um^2

Flat timing gives ``func`` +10.4 ps of setup at SS and +11.0 ps of hold
at SS and +0.6 ps at FF, and passes ``shift``. Its worst hold is the
top's scan hop, so every SRAM input holds in flat timing too; their own
flat figure was not extracted. Insertion over every slice flop and SRAM
is 429.7 to 488.7 ps at SS, with 59.0 ps of skew. The top's worst slew
is on ``_49460_/A1``, whose net ``net2545`` has 23 loads on a BUFx8
placement buffer, 1.9 ps under the limit.

Repeatability
-------------

Run 29 and the slice build of db1d60f ended the slice's detailed
placement at 192,328.4 um of wire length, the result that run 26 gave,
while runs 24, 25, 27 and 28 on other machines gave 192,328.1 um. Their
placements are equal byte for byte, and the clock tree is the first
stage that differs, by the new repair margin.

Not done
--------

- A second release run of this commit on another machine.
- The top's hold at FF misses the +5 ps aim by 4.4 ps, and its setup
  lost 27.6 ps in detailed routing. Neither was worked on.
- The DRC deck saw sign-off's default sample (37 of the slice's 182
  windows, 331 of the top's 1,652) and six further draws, each of which
  passed::

     signoff run signoff/gsu_slice.toml --only drc --seed N --out build/gsu_slice/drc-seedN   N = 1 to 4, 133 to 428 s, 37 of 182 windows each
     signoff run signoff/gsu.toml --only drc --seed N --out build/gsu/drc-seedN               N = 1 and 2, 2,065 and 2,045 s, 331 of 1,652 windows each

  How many windows the draws cover together was not counted, and most
  of the top's windows have not been checked on this layout.
