Run 12: routed repair trials on run 9
=====================================

Run 9 closed its route with -145.3 ps of setup at SS, and its worst path
showed what placement-time repair could not see. A BUFx2 drove eight
loads at 180 ps, an OA21x2 drove 22.5 fF at 189 ps of slew, and the leaf
clock buffer of the launching register had 103 ps of delay on a 53 fF
net. The test enables of the clock gates came next, 450 ps from the
``scan_en`` pin through a do-not-touch tree of LVT buffers. Both trials
below ran by hand on run 9's final database with its own SPEF, read once
for each corner (``build/eco_trial``).

Trial A: buffers and a new route
--------------------------------

The first script moved clock sinks that lay over 40 um from their leaf
buffer to a copy of that buffer (27 sinks, 8 copies, among them the scan
tail flop ``_79594_``, which sign-off had read at 135 ps of clock slew
and 76 ps of port skew), then ran the resizer's slew, setup and hold
repair, legalized only new and resized cells, dropped the wires of every
touched net and routed again::

        0* | ... | -145.266 |    -4374.3 |  -280727.8 |   8319 | _78458_/D
     final | ... |  -66.110 |     -603.8 |   -82836.0 |   3955 | u_merge...u_entry_gate.u_icg_3/SE
    [INFO RSZ-0032] Inserted 111 hold buffers.
    eco: 439 cells added, 339 resized or moved, 1224 nets to route again

The detailed router then ran a full first pass over the die rather than
over the touched nets. It reached 20% after 22 minutes at 24 GB on 4
threads while run 11's route took another 22 GB, and it was stopped to
keep memory for run 11. A route of about two hours for each repair round
does not fit the flow, so this script was not kept. The leaf split
belongs in the clock tree stage, where the route is still to come.

Trial B: threshold swaps on the routed top
------------------------------------------

The ASAP7 cells of one function differ between LVT, RVT and SLVT only in
their threshold implant layers (the LEF macros differ in nothing else),
so a swap needs no new route. ``flow/top/eco.tcl`` (``make top-eco``)
swaps the whole scan enable tree to SLVT, then, for up to four rounds,
every data cell on each failing setup path, leaving clock buffers and
clock gates as they are. It then slows to RVT the cells of failing hold
paths whose pins keep at least 100 ps of setup slack (two cells here; the
committed script also takes hold paths under the flow's 10 ps margin), and fails if any
cell changed other than in its flavour or if any net lost its wire. The
resizer's own swap (``repair_timing -sequence vt_swap``) was tried first:
it reached -24.2 ps as well, but dropped the wires of the 2,084 nets that
it touched, and resized 29 cells to another footprint.

The tool's lines::

    eco: 1598 scan enable buffers swapped to SLVT
    eco: round 0, 1428 failing endpoints, 3323 cells swapped, setup WNS now -39.7 ps
    eco: round 1, 319 failing endpoints, 9 cells swapped, setup WNS now -24.2 ps
    eco: round 3, 303 failing endpoints, 0 cells swapped, setup WNS now -24.2 ps

.. list-table:: Run 9 against trial B (the flow's timer on run 9's SPEF, ps)
   :header-rows: 1

   * - Figure
     - Run 9
     - Trial B
   * - SS setup WNS
     - -145.3
     - -24.2
   * - SS setup TNS
     - -280,292
     - -1,898
   * - Failing setup endpoints
     - 8,331
     - 303
   * - SS and FF hold WNS
     - -1.3 and -4.0
     - +1.1 (worst of both corners)
   * - SLVT cells of the top
     - 0
     - 4,936 (7.4%)

What is left lies on the scan enable tree: the slices' ``scan_en`` pins in
column 3 (-24.2 ps) and the test enables of the clock gates (-20.1 ps
and less), whose buffers are already SLVT. They need a shorter tree, not
faster cells.
