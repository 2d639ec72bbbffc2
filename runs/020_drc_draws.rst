Run 20: DRC draws over the released layout
==========================================

Sign-off runs the DRC deck on a sample of 10 um windows: 331 of the
top's 1,652 and 37 of the slice's 182. Each ``--seed`` draws another
sample, weighted toward windows with many signal wires. Run 20 draws
the deck again on the released GDS of both levels (run 17's top and run
14's slice, equal to run 18's but for their date stamps) until most of
each die has been under it. Every draw was clean::

   signoff run signoff/gsu.toml --only drc --seed N --out build/gsu/drc-seedN              N = 1 to 26, 779 to 974 s each
   signoff run signoff/gsu_slice.toml --only drc --seed N --out build/gsu_slice/drc-seedN  N = 1 to 16, 95 to 133 s each
   SIGNOFF PARTIAL gsu (not signed off): 1 passed; not run: ...

Seeds 1 to 12 of the top were drawn before release 1.0 was recorded
(runs 17 and 18), the rest in this run.

Coverage
--------

``scripts/drc_window_union.py`` finds the square of each window file and
counts the distinct squares over all draws, the default draw of each
level's sign-off included. The top's windows hold the slices' shapes
flattened, so a window over any of the eight slices also checks that
part of the slice's layout. The script maps every drawn top window into
the slice's coordinates (row 0 placed N, row 1 FS) and counts the
slice's area that was under the deck in its own draws or in any of its
places::

   drc windows: 27 draws cover 1587 of 1652 top windows (96.1%)
   drc windows: 17 draws cover 129 of 182 slice windows (70.9%)
   drc windows: 8 places of gsu_slice; its area under the deck: 70.9% in its own draws, 100.0% in the top's, 100.0% in either
   drc windows: 0 of 182 gsu_slice windows keep area that no draw reached

.. list-table:: Distinct top windows by draws
   :header-rows: 1

   * - Draws
     - Windows
     - Share
   * - 1 (sign-off's default)
     - 331
     - 20.0%
   * - 5
     - 858
     - 51.9%
   * - 13
     - 1,350
     - 81.7%
   * - 20
     - 1,524
     - 92.3%
   * - 27
     - 1,587
     - 96.1%

Each draw of the top added fewer new windows (34 at the fourteenth, 3
at the twenty-seventh), so more draws would reach the last windows
slowly.

Not checked
-----------

- 65 of the top's windows were in no draw. None lies in the strip. 58
  lie wholly over a slice and 7 partly over a slice and partly in a
  channel. The slice's shapes in them were checked in other places, so
  what the deck has not seen there is the top's own M7 wiring, its M8
  and M9 grid and the via stacks onto the slice pins, and the channel
  parts of the 7. The script lists them (column, line from the
  south-west corner, 9.932 x 9.971 um each)::

     (15,0) (34,0) (42,1) (53,2) (24,3) (31,3) (34,3) (48,3) (23,4) (28,4) (9,5) (47,5) (54,5)
     (10,6) (30,7) (43,7) (44,7) (54,7) (15,8) (23,8) (25,8) (13,9) (24,9) (35,9) (22,10)
     (20,11) (11,12) (25,12) (30,12) (29,14) (43,14) (30,15) (11,16) (30,16) (28,17) (37,17)
     (40,17) (44,17) (20,18) (23,18) (24,18) (6,19) (16,19) (37,19) (44,19) (53,19) (12,20)
     (29,20) (53,20) (13,22) (20,22) (52,22) (13,23) (18,23) (44,23) (9,24) (16,24) (27,24)
     (39,24) (55,24) (16,25) (15,26) (16,27) (33,27) (57,27)

- Every part of the slice's layout was under the deck in at least one
  place, but a window in the top checks it in that place's context, and
  the SRAM macros are black boxes at both levels (their pins and the
  spacing to their metal are checked, not their inside).
- The union script maps windows by geometry. It does not read the
  deck's markers, which sign-off judges.
