Run 28: first release run of release 1.0.1
==========================================

Run 28 is a release run of commit f4e4d8c, made as run 27 was, in the
same session and on the same machine, right after it. The repository
was cloned into a new folder with no ``build/``, and ``make signoff
SIGNOFF_RUN_FLAGS=--release`` ran once, followed by ``make -j4
handoff``, with nothing else running beside it. Sign-off took 2 h 15 min
and the hand-off 6 min. Commit f4e4d8c differs from run 27's 07788a8
only in the hand-off check's comparison script.

Result
------

Both levels sign off at the release bars, every project check passes,
and so does the hand-off with its check::

   gsu_slice          PASS  SIGNOFF PASS gsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gsu                PASS  SIGNOFF PASS gsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff: PASS (15 pass, 0 open, 0 fail, 1 n/a)
   handoff check: gsu func SS constraints equal sign-off's as read back (2257 lines, 4 in another order within their command's run)
   handoff check: PASS, all 12 sessions within 1 ps of sign-off
   manifest: 32 files listed in build/handoff/manifest.txt

The one item not applicable is the clock-path slew script, since no SDC
sets ``set_max_transition -clock_path``. The SRAM derate lines came out
in the other order in the same four of the top's sessions as in run 27.

Repeatability
-------------

Every database of both levels equals run 27's byte for byte, from the
floorplan to ``final.odb``, and so do the netlists. The SPEF files are
equal apart from their ``*DATE`` line, and the GDS files hold the same
records apart from the dates in their library and structure headers
(3,313,130 records for the slice, 15,040,178 for the top). The sign-off
figures are therefore run 27's: setup +18.1 ps and hold +7.4 ps in the
slice, setup +10.1 ps and hold +7.3 ps in the top, and the other
figures of runs/027.

The slice's detailed placement ended at 192,328.1 um of wire length,
as in runs 24, 25 and 27. The other result of the mirror step (run 26)
was not seen on this machine. Two runs on one machine show nothing
about another machine.

Not done
--------

- The second release run of release 1.0.1 waits for a later session,
  so that it runs on another machine.
- The DRC deck saw sign-off's default sample of this layout and six
  further draws, each of which passed::

     signoff run signoff/gsu_slice.toml --only drc --seed N --out build/gsu_slice/drc-seedN   N = 1 to 4, 156 to 324 s, 37 of 182 windows each
     signoff run signoff/gsu.toml --only drc --seed N --out build/gsu/drc-seedN               N = 1 and 2, 1,673 and 1,677 s, 331 of 1,652 windows each

  How many windows the draws cover together was not counted, and most
  of the top's windows have not been checked on this layout.
