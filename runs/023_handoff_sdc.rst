Run 23: stand-alone hand-off SDC and timing views of both modes
===============================================================

Run 23 changes no design file and runs no flow stage. Until now the
hand-off SDC files were copies of ``constraints/*.sdc``. Each of them
sources the sign-off helper ``/opt/signoff/sdc.tcl`` by its installed
path, calls ``at_mean_arrival`` and reads the flow's Tcl variables, so
an integrator's timer stops at the ``source`` line. The Liberty views
of both levels were written from ``func`` alone.

The run used the released databases (run 17's top, run 14's slice) and
their sign-off output in ``build/gsu/signoff-whole`` and
``build/gsu_slice/signoff-full``, at commit 771d4f2 with this run's
changes, in a trial folder::

   make -j4 handoff HANDOFF_DIR=build/handoff_dev HANDOFF_TOP_SIGNOFF=build/gsu/signoff-whole
   handoff check: PASS, all 12 sessions within 1 ps of sign-off
   manifest: 32 files listed in build/handoff_dev/manifest.txt

It took 6 min 54 s, one thread per session and four sessions at a time.
``make -n`` of the same target lists no flow stage, because the rules
name the databases by absolute path and no flow rule matches them.

What is written
---------------

``flow/handoff/sdc.tcl`` loads one level, mode and corner as sign-off
does (one corner's Liberty, the routed database, its SPEF), records
every constraint command while the committed SDC runs on the built
tree, and writes each one out with its arguments resolved: objects as
``get_ports``, ``get_pins``, ``get_clocks`` or ``get_lib_cells``
queries (whole buses as ``name[*]``), each query read back against the
objects that it stands for, and the comment that stands above the
command in the committed SDC. Its first line names the script and the
source SDC. The file holds the clock, uncertainty, propagated clock,
derates (the SRAM derates included), driving cells, loads, the case
analysis of ``scan_en`` in ``func`` and the port delays with the
reference pin as the helper chose it.

Sign-off times each corner in a session of its own, and the helper then
picks the register pin nearest that corner's mean arrival. The pin
differs between corners at both levels, while the delay values do not,
so there is one SDC for each level, mode and corner (12 files). The
pins and their arrivals are in doc/integration.rst. A session by hand
read the top's ``func`` SDC of each corner and asked for the arrival at
all three pins::

   probe gsu FF _81581_/CLK 320.047
   probe gsu FF _78321_/CLK 312.548
   probe gsu FF _83307_/CLK 307.689

So the SS file used at FF would count the top's port delays 12.4 ps
late. At the slice the three pins lie within 3.6 ps of each other at
every corner.

``flow/handoff/views.tcl`` replaces ``flow/handoff/top_views.tcl`` and
writes the Liberty view of each level, mode and corner in its own
session, named ``DESIGN_MODE_CORNER``, from the committed SDC without
its ``set_driving_cell`` lines. The top's views read the slice's views
of the same mode and corner. The slice's views come from
``build/gsu_slice/final.odb`` and ``final.spef``, and the flow's own
abstract files and their rules in ``mk/slice.mk`` are unchanged.

A first version read the SPEF before the SDC only. Its slice view at SS
differed from the abstract that the top's sign-off reads in 5,568
lines, and its first clock-to-output arc (``east_res_credit[2]`` at
0.36 fF) came out 41.8 ps late, 479.4 against 437.6 ps. The helper has
already asked for arrivals by then, and the timer keeps the reduced
net models from before. The script now reads the SPEF again after the
SDC, as sign-off does, and the views then match the earlier ones byte
for byte, apart from the library name:

.. list-table:: New views against the earlier ones
   :header-rows: 1

   * - View
     - Compared with
     - Differing lines
   * - ``gsu_slice_func_{SS,TT,FF}.lib``
     - ``build/gsu_slice/abstract/gsu_slice_{SS,TT,FF}.lib``
     - 0
   * - ``gsu_func_{SS,TT,FF}.lib``
     - ``build/handoff/lib/gsu_{SS,TT,FF}.lib`` of run 17
     - 0
   * - ``gsu.lef``
     - ``build/handoff/lef/gsu.lef`` of run 17
     - 0
   * - ``gsu_slice_shift_SS.lib``
     - ``gsu_slice_func_SS.lib``
     - 8 (two clock-tree fall values, 0.0004 and 0.0006 ps apart)
   * - ``gsu_shift_SS.lib``
     - ``gsu_func_SS.lib``
     - 29 (setup and hold arcs on ``scan_en``, and two clock-tree values)

Check against sign-off
----------------------

``make handoff-check`` runs ``flow/handoff/check_sdc.tcl`` once for each
level, mode and corner in ``sta`` with nothing but the hand-off netlist
and SPEF, the platform's cell and SRAM Liberty of the corner (not
sign-off's mended copies of the sequential libraries) and, for the top,
the slice's hand-off view of the same mode. The script first reads the
SDC in a Tcl interpreter that knows only constraint commands and object
queries. It then links the netlist, refuses SPEF names that match
nothing and loaded drivers without parasitics, writes the constraints
back in sign-off's units and reports the worst setup and hold, the
worst slack of an endpoint whose worst path starts or ends at a port,
and the arrival at the reference pin. In this ``sta`` an arrival asked
for before the first timing update ends the session with a
segmentation fault, so the script reads the arrivals after the slacks.
``flow/handoff/compare_signoff.py``
then reads sign-off's ``timing/MODE/CORNER/sta.tsv`` (which must end
with its ``end`` line), checks that ``report.json`` gives the same
slacks and lists the database and both committed SDC files with their
present checksums, and compares line for line with sign-off's
``effective.sdc``.

Every session matched sign-off's constraints line for line (2,257 lines
for the top in ``func``, 4,422 for the slice) and gave the same
figures, the arrivals included, to 0.001 ps::

   handoff check: gsu func SS setup +0.254 ps, sign-off +0.254 ps, difference +0.000 ps ok
   handoff check: gsu func SS port path setup +27.824 ps, sign-off +27.824 ps, difference +0.000 ps ok
   handoff check: gsu func SS clock at _81581_/CLK 480.725 ps, sign-off 480.725 ps ok
   handoff check: gsu func FF hold +5.471 ps, sign-off +5.471 ps, difference +0.000 ps ok
   handoff check: gsu_slice func SS setup +6.654 ps, sign-off +6.654 ps, difference +0.000 ps ok
   handoff check: gsu_slice func FF hold +7.638 ps, sign-off +7.638 ps, difference +0.000 ps ok

.. list-table:: Worst slack in ps, bare ``sta`` with the hand-off files against sign-off
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, bare
     - Setup, sign-off
     - Hold, bare
     - Hold, sign-off
   * - gsu
     - func
     - SS
     - +0.254
     - +0.254
     - +10.249
     - +10.249
   * - gsu
     - func
     - TT
     - +147.365
     - +147.365
     - +9.905
     - +9.905
   * - gsu
     - func
     - FF
     - +207.858
     - +207.858
     - +5.471
     - +5.471
   * - gsu
     - shift
     - SS
     - +6,276.668
     - +6,276.668
     - +10.249
     - +10.249
   * - gsu
     - shift
     - TT
     - +6,429.873
     - +6,429.873
     - +9.905
     - +9.905
   * - gsu
     - shift
     - FF
     - +6,511.610
     - +6,511.610
     - +5.471
     - +5.471
   * - gsu_slice
     - func
     - SS
     - +6.654
     - +6.654
     - +27.252
     - +27.252
   * - gsu_slice
     - func
     - TT
     - +121.642
     - +121.642
     - +16.405
     - +16.405
   * - gsu_slice
     - func
     - FF
     - +189.882
     - +189.882
     - +7.638
     - +7.638
   * - gsu_slice
     - shift
     - SS
     - +6,557.357
     - +6,557.357
     - +27.252
     - +27.252
   * - gsu_slice
     - shift
     - TT
     - +6,656.870
     - +6,656.870
     - +16.405
     - +16.405
   * - gsu_slice
     - shift
     - FF
     - +6,708.582
     - +6,708.582
     - +7.638
     - +7.638

The worst path is the same in both reports, for example the top's
setup at SS in ``build/handoff_dev/logs/check/gsu_func_SS/setup.rpt``::

   Startpoint: _78049_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: _81338_ (rising edge-triggered flip-flop clocked by clk)
                0.0003   slack (MET)

and in ``build/gsu/signoff-whole/timing/func/SS/setup.rpt``::

   Startpoint: _78049_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: _81338_ (rising edge-triggered flip-flop clocked by clk)
                                           0.0003   slack (MET)

The top's ``shift`` sessions read the slice's ``shift`` views, while
sign-off read the ``func`` abstract in both modes. The figures agree
all the same, since the two views differ only as in the table above.

The hand-off SPEF is the flow's ``final.spef``. For both levels it
equals sign-off's fresh extraction at SS, TT and FF apart from the
``*DATE`` line (4,254,118 lines for the top, 1,215,926 for the slice),
and the check reports this on every run.

Bad inputs
----------

Two cases join ``make check-selftest``. Each puts Tcl back into a copy
of ``gsu_slice_func_SS.sdc`` and expects the check to stop before it
loads anything. Both ran once on the trial folder::

   make selftest-handoff-source selftest-handoff-variable HANDOFF_DIR=build/handoff_dev SELFTEST_DIR=build/handoff_dev/logs/selftest
   check selftest: handoff-source failed as expected: handoff_check: ERROR build/handoff_dev/logs/selftest/handoff-source.sdc: line 3 sources a file, so it is not a stand-alone SDC
   check selftest: handoff-variable failed as expected: handoff_check: ERROR build/handoff_dev/logs/selftest/handoff-variable.sdc: line 30 reads the variable ::port_load, so it is not a stand-alone SDC

The earlier hand-off copy of ``gsu_func.sdc`` fails at its first line,
and with a header line put in front it fails at its first ``if``::

   handoff_check: ERROR build/handoff/sdc/gsu_func.sdc: line 1 does not say by which script the file was generated
   handoff_check: ERROR build/handoff_dev/logs/trials/old_header.sdc: line 8 issues if, which is not a constraint command, so it is not a stand-alone SDC

The comparison was run by hand on three more bad inputs: a slice SDC
with the lane input delay raised from 460 to 470 ps, a copy of
sign-off's ``sta.tsv`` without its last line, and a database that
sign-off never read. Each failed (paths shortened)::

   handoff check: gsu_slice func SS setup -3.346 ps, sign-off +6.654 ps, difference -10.000 ps OVER
   handoff check: gsu_slice func SS port path setup -3.346 ps, sign-off +6.654 ps, difference -10.000 ps OVER
   handoff check: FAIL gsu_slice func SS: .../effective.sdc differs from .../effective.sdc at line 7 of 4422: 'set_input_delay 0.470000 ...' against 'set_input_delay 0.460000 ...'
   handoff check: FAIL gsu_slice func SS: build/handoff_dev/logs/trials/bad/signoff_cut/timing/func/SS/sta.tsv does not end with its end line, so its session did not finish
   handoff check: FAIL gsu_slice func SS: build/gsu_slice/signoff-full/report.json lists no input build/gsu/final.odb, so sign-off did not read it

Without ``HANDOFF_TOP_SIGNOFF``, ``make handoff-check`` looks for the
top's sign-off in ``build/gsu/signoff-full``, where ``make signoff``
writes it. That folder does not exist for the release, and the check
fails there with ``missing .../signoff-full/timing/func/SS/sta.tsv``.

Not checked
-----------

- ``build/handoff`` still holds the 18 files of run 17. This run wrote
  its 32 files to ``build/handoff_dev`` only.
- The Liberty views were compared with the earlier views, and the
  slice's views were read by the top's check sessions. The top's views
  were read by no timer, and no view was compared with flat timing.
- Each SDC was read by ``sta`` 3.1.0 alone, one corner per session. It
  was not read by another timer or in a session with several corners.
- Sign-off times with a copy of the sequential Liberty that drops the
  ``when`` condition of the clock gates' falling arc, and the check
  reads the platform's own files. On these layouts the two give the
  same figures. On a layout with a clock gate held open they could
  differ, and the check would show it as a difference from sign-off.
- The whole ``make check-selftest`` was not run, only its two new cases.
