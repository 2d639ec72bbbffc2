Run 18: release 1.0 from a clean checkout
=========================================

Run 18 is the release run of commit 0197037. The repository was cloned
into a new folder, ``build/`` was linked to an empty folder, and one
``make signoff SIGNOFF_RUN_FLAGS=--release`` rebuilt both levels from
the RTL on 8 threads and ran both sign-off runs at the release bars and
every project check. It took 2 h 30 min: the slice to its abstract in
30 min, the top to GDS (with the routed repair) in 88 min, the slice's
sign-off in 4 min, the top's in 18 min, and the project checks in
10 min.

Result
------

Both levels give SIGNOFF PASS at the release bars, with nothing open,
and every project check passes::

   gsu_slice          PASS  SIGNOFF PASS gsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gsu                PASS  SIGNOFF PASS gsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift_slice   PASS  scan shift: PASS, 2 slice chains shifted in 13 s
   scan_shift_top     PASS  scan shift: PASS, 16 top chains shifted in 87 s
   flat_timing        PASS  flat timing: PASS
   insertion_skew     PASS  insertion: PASS
   slice_utilization  PASS  utilization: PASS
   channel_widths     PASS  channels: PASS
   slvt_share         PASS  slvt: PASS
   top_floorplan      PASS  top floorplan: PASS
   latency            PASS  latency: PASS
   rate               PASS  rate: PASS
   xprop              PASS  xprop: PASS
   clock_path_slew    N/A   clock-path slew: N/A, no SDC of ... sets set_max_transition -clock_path
   make signoff: PASS (15 pass, 0 open, 0 fail, 1 n/a)

The clock-path slew item is not applicable because no SDC of either
level sets ``set_max_transition -clock_path``. Sign-off's own clock pin
slew check (60 ps at TT) passes at both levels.

Each level counts one check more than its incremental run (29 against
28 for the slice, 30 against 29 for the top). The ``record`` check,
which compares the run's figures with ``runs/signoff.csv``, passes at
the release bars and was not applicable in runs 14 and 17, which were
not release runs. The top's ``levels`` check passes in both, since it
reads the slice's report of the same build.

The build repeats runs 14 and 17 exactly. The slice's and the top's
``final.odb``, ``final.v`` and ``final.def``, the slice's LEF and its
three Liberty views, and the stage reports of every stage are equal
byte for byte to those of the incremental builds. The GDS and SPEF files
differ only in the date that their writers stamp into them. The flat
timing logs of all four sessions are equal too. So every figure of runs
14 and 17 is also a figure of this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - gsu_slice
     - gsu
   * - Setup slack, SS (both modes)
     - +6.7 ps
     - +0.3 ps
   * - Hold slack, FF
     - +7.6 ps
     - +5.5 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 46.3 ps
     - 53.5 ps
   * - Port register skew, ``func`` at SS (limit 44.4 ps)
     - 17.5 ps
     - 29.8 ps
   * - Static IR drop (share)
     - 0.54% (1%)
     - 1.95% VDD, 1.92% VSS (2%)
   * - Power at TT, sustained workload
     - 34.58 mW
     - 293.07 mW (276.65 mW in the slices)
   * - Die area (goal)
     - 16,390 um^2 (16,400)
     - 163,602 um^2 (165,000)
   * - Standard-cell area
     - 3,204.6 um^2
     - 8,147.0 um^2
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Line and branch coverage
     - 100%, 98.9%
     - 99.6%, 98.7%
   * - DRC
     - clean on the 37 of 182 windows drawn
     - clean on the 331 of 1,652 windows drawn
   * - Router violations, overflow
     - 0, 0
     - 0, 0

.. list-table:: Project checks
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both levels, extracted
     - ``func`` SS +0.3 ps setup, +10.2 ps hold; ``func`` FF +5.5 ps hold;
       ``shift`` SS and FF pass; 0 unconstrained endpoints
   * - Insertion and skew
     - 441.4 to 490.8 ps over every slice flop and SRAM, 49.4 ps of skew
   * - Slice utilization
     - 47.06% (window 47% to 48%)
   * - Channels
     - 10.422 um, centre 11.836 um (limit 12 um)
   * - SLVT share
     - 1.05% overall, 3.22% top, 0.36% slice (limit 28%)
   * - Scan shift
     - 2 slice chains (2,260 and 2,261), 16 top chains (2,849 to 2,851)
   * - Latency, rate, four-state
     - C + 1 cycles in all eight slices; 4,000 rows per 1,000 cycles at
       depths 6 and 12 in both patterns; no unknown control output

``make handoff`` was then run in the same checkout on this build (2 min).
Its GDS merge check passes (eight copies of ``gsu_slice`` in the top's
GDS), and its LEF, Liberty, netlist and SDC files are equal to those
written from runs 14 and 17.

Not done
--------

- The top's DRC deck ran on the 331 windows that sign-off draws by
  default. Twelve further draws (``--only drc --seed N``, N = 1 to 12)
  on run 17's GDS, which equals this run's but for its date, were all
  clean, about 14 min each. ``scripts/drc_window_union.py --jobs 12``
  counts the windows they cover::

     drc windows: build/gsu/drc-seed4 331 windows, 858 distinct so far
     drc windows: build/gsu/drc-seed8 331 windows, 1163 distinct so far
     drc windows: build/gsu/drc-seed12 331 windows, 1350 distinct so far
     drc windows: 13 draws cover 1350 of 1652 windows (81.7%)

  The other 302 windows had not been checked by the deck at release.
  Run 20 continues the draws on both levels.
- The three surviving mutants listed in the README stand.
- The top's IR drop is 1.95%, within its 2% share but above the 1.8%
  that the grid aimed at.
