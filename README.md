# Sucrose-GSU

Sucrose-GSU is an exact DECIMAL group-sum unit for a data-warehouse query
accelerator, in ASAP7 at 1.125 GHz. It takes four rows per cycle on a
640-bit AXI4-Stream, adds each 128-bit two's-complement decimal (rescaled by
10^0 to 10^3) into one of 4,096 groups, and on a flush emits SUM, COUNT or
AVG (at four more digits, rounded half away from zero) for every group that
received a row, on a 64-bit AXI4-Stream. The top level `gsu` holds the
packet decoder, the router with per-slice credits, the result merge and the
divider; it places eight copies of one hardened partition `gsu_slice`, each
owning 512 groups in four SRAM macros.

![Placed top level: the strip on the west edge and eight slices in two rows](doc/images/gsu_place.png)

The picture is the placed top of run 5 (`make doc-images`). The
specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and hand-off is described in
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Both levels are built at full size from
the RTL, which is frozen (see below). The slice is routed to GDS and its
whole `signoff run` (run 4) passes every check that has something to
judge. The top has been detailed routed once (run 6), to four shorts where
supply straps of the centre channel land on slice pins; the grid stage now
clears those pins. A finishing and sign-off trial on that route (by hand,
not a result of `make`) gave the first extracted figures of the top, at
-223.8 ps of setup. Since then the clock gates are copied by location and
drive their registers without a tree, and the long reset and scan enable
wires route on the clock layers, which takes the top to -78.0 ps at global
route (run 10, a trial). Run 9, run 7's global route with the grid fix,
was in detailed route when these figures were written. The figures below
come from commit 736ecc0 and the runs that they name; runs/ has the
records.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Sustained rate, evenly spread groups | 4 rows per cycle (goal 3,960 per 1,000 cycles) | 4,000 per 1,000 cycles, both patterns | top bench `workload_spread`, `workload_pairs`; `tests/rate` at QUEUE_DEPTH 6 and 12 |
| Router to slice queue, credit return | at most 4 cycles | C + 1 cycles (1 to 4) in all eight slices | `make sim-latency` |
| Slice setup at SS, 888.889 ps | slack >= 0 | +19.3 ps (sign-off, extracted, both modes) | run 4 |
| Slice hold at FF | slack >= 0 | +11.7 ps (sign-off) | run 4 |
| Top setup at SS | slack >= 0 | -78.0 ps at global route (run 10 trial), -101.8 ps (run 7); -223.8 ps extracted on run 6's route (trial) | runs 6, 7 and 10 |
| Top hold at FF | slack >= 0 | +5.8 ps at global route (run 10 trial); -13.5 ps extracted on run 6's route (trial) | runs 6 and 10 |
| Global route overflow | none | 0 (slice, top) | runs 4, 7 and 10 |
| Slice DRC and LVS | clean | pass (sign-off) | run 4 |
| Top routing | clean | run 6: 4 router markers, shorts to VSS at slice pins under centre-channel straps, which the grid stage now clears; DRC deck and LVS not run at the top | run 6 |
| Slice utilization | 48% | 48.6%, over by 0.6 points | run 4, `make slice-utilization` |
| Plain channels between slices | at most 12 um | 10.4 um, centre 11.8 um | run 5, floorplan |
| Cells | about 182,000 | 166,266 at synthesis (8 x 14,906 + 47,018) | runs 1 and 2 |
| SLVT share | at most 28% | 0.40% slice, 0% top, 0.31% overall | runs 4 and 5, `make slvt-share` |
| Insertion delay, skew | at most 600 ps, under 100 ps | 470.2 to 529.8 ps over every slice flop and SRAM, 59.6 ps skew (SS, flat over run 6's routed trial); the top's own registers 504.3 to 635.5 ps | run 6 trial, `make insertion-skew` |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.52%; top 1.76% (sign-off with bump sources, run 6's routed trial) | runs 4 and 6 |
| Flat timing across both levels | closes | run 6's routed trial: -223.8 ps setup, -16.1 ps hold; every lane meets setup (worst +18.5 ps) and one misses hold (-8.4 ps); `scan_en` into the slices -54.9 to -61.2 ps | run 6 trial, `make flat-timing` |
| Power | none set | 283.3 mW, 268.8 mW of it in the slices (sign-off, run 6's routed trial) | run 6 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20 (slice), 30 of 30 and 18 of 20 (top) | `make ci` at ff0d500 |
| Coverage | 90% lines and branches | 100% and 98.9% (slice), 99.6% and 98.7% (top) | `make ci` at ff0d500 |

The RTL is frozen at commit 0693e78, the last commit that changed `rtl/`.
A later change of the RTL needs a reason from a report, a review finding
or a failing test, recorded in runs/.

### Open

- The top misses setup. At global route (run 10 trial) the worst paths are
  the test enables of clock gates and flops (-78.0 ps), and `scan_en`
  into the slices misses by about 55 ps: the slices need it about 183 ps
  after it enters, and the nearest slice pins are about 325 um of channel
  from the pin. Run 10's tree has not been detailed routed.
- The top's detailed route with the grid fix (run 9) had not finished when
  these figures were written, so the top has no clean route, GDS or
  whole `signoff run` yet. The trial on run 6's route also showed slew
  over the 320 ps limit on 30 pins, port registers up to 97.7 ps from the
  mean clock arrival against 44.4 ps and a clock pin slew of 113.7 ps
  against 60 ps (both worst at a scan tail flop), four hold misses at FF, and
  the RTL check unable to match 74 registers by name (the egress's
  `m_axis` bits and the merge's credit registers), whose names synthesis
  does not keep. DRC, LVS and gatesim were not run at the top.
- The slice's final netlist still lists its fill, decap and tap cells,
  which the top's finishing stage now removes from its own netlist.
- The slice's utilization is 48.6% against 48%, raised by the hold buffers
  of run 4.
- Two mutants survive at the top. One inverts a slice's read-stage
  reservation bit, which is read only on issue slots where the read stage
  is always empty, so no output changes, but the tool's proof did not
  finish. The other keeps the merge's round-robin pointer at slice 0,
  which changes only the order of groups between slices, and the
  interface leaves that free. In the slice, one control mutant (the
  write-token term of the write valid) and one other survive.
- The slice's reservation count has three terms that never count when it
  is read, which is also why the first top survivor cannot be proved
  equivalent in time.
- signoff/pending lists every open sign-off item with its figure.

### Closed

- The RTL of both levels at full size, the self-checking benches of both
  levels, the Python reference model with its replay of bench logs, and the
  two Murphi models of the router-to-slice link and the read-add-write
  pipeline (`make model`).
- The four-state simulation after reset (`tests/xprop`), the COUNT
  saturation simulation (`tests/count_saturation`), the dropped-count
  saturation simulation (`make sim-dropped-saturation`, which checks that
  the trailer reads 2^32 - 1 and that the next query counts from 0), the
  latency and rate measurements.
- The scan shift simulation (`make scan-shift-slice`, `scan-shift-top`):
  both slice chains (1,979 and 1,980 flops) of the routed slice and all
  sixteen chains of the top shift a random pattern correctly, on the placed
  top of run 5 and on the netlist of run 6's routed trial.
- Insertion delay and skew over every slice flop and SRAM, flat over run
  6's routed trial: 470.2 to 529.8 ps with 59.6 ps of skew, under the
  600 ps cap and the 100 ps limit.
- The slice's gatesim from random starts: the slice bench started its
  clock by assignment, so a random start could drop it at time 0; it now
  starts low in its declaration.

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the model self-tests, the four-state and latency simulations, the
slice flow through placement with its floorplan check, and
`signoff run --early` on the placed slice and the synthesized top. Other
targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of both levels |
| `make model` | Murphi models of the link and the pipeline (needs rumur) |
| `make sim` | own simulations (latency, rate, four-state) |
| `make sim-dropped-saturation` | dropped-count saturation at 2^32 - 1 |
| `make slice-place`, `slice-grt`, `slice-droute`, `slice-gds`, `slice-abstract` | slice flow stages |
| `make top-place`, `top-grt`, `top-droute`, `top-final`, `top-gds` | top flow stages |
| `make scan-shift-slice`, `scan-shift-top` | scan shift through every chain |
| `make flat-timing`, `insertion-skew` | flat timing and clock insertion over both levels |
| `make slice-utilization`, `channel-widths`, `slvt-share` | target checks that sign-off does not make |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and every check above (hours) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |

Every stage saves its database under `build/`, and is redone only when the
content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs a level off. It also needs Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, ImageMagick's
`convert` for the README picture, and rumur for `make model`. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7` at run time.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches of both levels and plain-write macro models |
| `tests/` | own simulations: latency, rate, four-state, COUNT and dropped-count saturation, scan shift |
| `model/`, `murphi/` | Python reference model, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | Yosys and OpenROAD stages, make fragments |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
