Run 12: routed repair on run 9
==============================

Run 9 closed its route with -145.3 ps of setup at SS, and its worst path
showed what placement-time repair could not see. A BUFx2 drove eight
loads at 180 ps, an OA21x2 drove 22.5 fF at 189 ps of slew, and the leaf
clock buffer of the launching register had 103 ps of delay on a 53 fF
net. The scan tail flop ``_79594_`` hung on that same leaf, 76 um south
of its buffer, and sign-off read 135 ps of clock slew and 76 ps of port
skew there.

``flow/top/eco.tcl`` (``make top-eco``) repairs a routed top on the
route's own SPEF, read once for each corner. It takes the decap out, moves
clock sinks that lie more than 40 um from their leaf buffer to a copy of
that buffer among them, repairs slew (15 ps margin), setup and hold,
legalizes only new and resized cells, drops the wires of every net whose
pins changed or moved, and routes again. The trial ran it by hand on 4
threads on run 9's final database (``build/eco_trial``), whose fill was
taken out first.

The tool's lines::

    eco: 27 far clock sinks moved to 8 new leaf buffers
    [INFO RSZ-0038] Inserted 35 buffers in 26 nets.
        0* | ... | -145.266 |    -4374.3 |  -280727.8 |   8319 | _78458_/D
     final | ... |  -66.110 |     -603.8 |   -82836.0 |   3955 | u_merge...u_entry_gate.u_icg_3/SE
    [INFO RSZ-0032] Inserted 111 hold buffers.
    eco: 439 cells added, 339 resized or moved, 1224 nets to route again

.. list-table:: Run 9 against the repair (SS setup, ps, the flow's timer)
   :header-rows: 1

   * - Figure
     - Run 9
     - After repair, before its route
   * - WNS
     - -145.3
     - -66.1
   * - TNS
     - -280,292
     - -82,836
   * - Failing endpoints
     - 8,319
     - 3,955
   * - Hold endpoints under the 10 ps margin
     - 113 (worst -27.8 at a scan input after setup repair)
     - 0

The figures after repair are estimates. The resizer had no estimated
parasitics for the nets that it made (EST-0027), so they were timed
without wire. The worst paths left are the test enables of clock gates,
whose scan enable tree is marked do-not-touch.

The route was not finished. The detailed router ran a full first pass
over the die rather than over the touched nets, and reached 20% after
22 minutes at 24 GB on 4 threads, while run 11's route took another
22 GB. It was stopped to keep memory for run 11. A first attempt had
failed earlier, when the decap went back with no fill cell small enough
to close the gaps (DPL-0002); decap is now placed together with the fill
cells, which are then removed, as in the detailed route stage.

Until its route is shown, finishing reads the detailed route and not the
repair. The next step is the repair on run 11's route at the flow's 8
threads, with nothing else running.
