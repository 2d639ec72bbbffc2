Run 20: DRC draws over the released layout
==========================================

Sign-off runs the DRC deck on a sample of 10 um windows: 331 of the
top's 1,652 and 37 of the slice's 182. Each ``--seed`` draws another
sample, weighted toward windows with many signal wires. Run 20 draws
the deck again on the released GDS of both levels (run 17's top and run
14's slice, equal to run 18's but for their date stamps) until most of
each die has been under it. Every draw was clean::

   signoff run signoff/gsu.toml --only drc --seed N --out build/gsu/drc-seedN              N = 1 to 62, 762 to 1,095 s each
   signoff run signoff/gsu_slice.toml --only drc --seed N --out build/gsu_slice/drc-seedN  N = 1 to 16, 95 to 133 s each
   SIGNOFF PARTIAL gsu (not signed off): 1 passed; not run: ...

Seeds 1 to 12 of the top were drawn before release 1.0 was recorded
(runs 17 and 18), the rest in this run, seeds 27 to 43 and 44 to 62
in two later sessions. Seed 35 first stopped when the disk filled
(``OSError: [Errno 28] No space left on device``). Its folder was
removed and the draw was run again after the kept draws had their
database copies removed and their window files compressed, which the
union script reads alike.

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

   drc windows: 63 draws cover 1651 of 1652 top windows (99.9%)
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
   * - 35
     - 1,631
     - 98.7%
   * - 44
     - 1,644
     - 99.5%
   * - 52
     - 1,648
     - 99.8%
   * - 63
     - 1,651
     - 99.9%

The draws add new windows slowly now. The fourteenth added 34, the
28th to 31st 8 to 10 each, the 36th to 44th 0 to 3 each, and the 45th
to 63rd 0 or 1 each. The last windows lie over slices, where the top
has few signal wires, so the weighted sample seldom picks them.

Not checked
-----------

- One of the top's windows was in no draw. It lies wholly over
  ``u_slice_r0_c3``, and the slice's shapes in it were checked in other
  places, so what the deck has not seen there is the top's own M7
  wiring, its M8 and M9 grid and the via stacks onto the slice pins. The
  script lists it (column, line from the south-west corner, 9.932 x
  9.971 um)::

     (53,2)

- Every part of the slice's layout was under the deck in at least one
  place, but a window in the top checks it in that place's context, and
  the SRAM macros are black boxes at both levels (their pins and the
  spacing to their metal are checked, not their inside).
- The union script maps windows by geometry. It does not read the
  deck's markers, which sign-off judges.
