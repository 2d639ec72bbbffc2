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
judge. The top is placed, has its clock tree and is globally routed with
no overflow (run 5), but misses setup by -215.6 ps at global route, on
`scan_en` and clock-gate enable paths and 1,240 register endpoints. Its
detailed route (run 6) had not converged, so its GDS and whole sign-off
are the open work. The figures
below come from commit f8ebe48 and the runs that they name; runs/ has the
records.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Sustained rate, evenly spread groups | 4 rows per cycle (goal 3,960 per 1,000 cycles) | 4,000 per 1,000 cycles, both patterns | top bench `workload_spread`, `workload_pairs`; `tests/rate` at QUEUE_DEPTH 6 and 12 |
| Router to slice queue, credit return | at most 4 cycles | C + 1 cycles (1 to 4) in all eight slices | `make sim-latency` |
| Slice setup at SS, 888.889 ps | slack >= 0 | +19.3 ps (sign-off, extracted, both modes) | run 4 |
| Slice hold at FF | slack >= 0 | +11.7 ps (sign-off) | run 4 |
| Top setup at SS | slack >= 0 | -38.7 ps placed at ideal clocks, -215.6 ps at global route after the clock tree | run 5 |
| Top hold at FF | slack >= 0 | +4.9 ps at global route | run 5 |
| Global route overflow | none | 0 (slice, top) | runs 4 and 5 |
| Slice DRC and LVS | clean | pass (sign-off) | run 4 |
| Slice utilization | 48% | 48.6%, over by 0.6 points | run 4, `make slice-utilization` |
| Plain channels between slices | at most 12 um | 10.4 um, centre 11.8 um | run 5, floorplan |
| Cells | about 182,000 | 166,266 at synthesis (8 x 14,906 + 47,018) | runs 1 and 2 |
| SLVT share | at most 28% | 0.40% slice, 0% top, 0.31% overall | runs 4 and 5, `make slvt-share` |
| Insertion delay, skew | at most 600 ps, under 100 ps | 518.3 to 557.4 ps over every slice flop and SRAM, 39.1 ps skew (SS, flat trial with the top's wires estimated); the top's own registers 524.0 to 639.9 ps | run 5, `make insertion-skew FLAT_TOP_STAGE=5_grt` |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.52%; top not run | run 4 |
| Flat timing across both levels | closes | trial only: -139.3 ps setup (clock-gate enables and `scan_en`), +5.0 ps hold, every slice lane positive; top wires estimated | run 5, `make flat-timing FLAT_TOP_STAGE=5_grt` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20 (slice), 30 of 30 and 18 of 20 (top) | `make ci` at ff0d500 |
| Coverage | 90% lines and branches | 100% and 98.9% (slice), 99.6% and 98.7% (top) | `make ci` at ff0d500 |

The RTL is frozen at commit 0693e78, the last commit that changed `rtl/`.
A later change of the RTL needs a reason from a report, a review finding
or a failing test, recorded in runs/.

### Open

- The top misses setup after its clock tree (run 5). The `scan_en` paths
  from the pin beside `clk` to the 9,435 top flops need more than the
  507 ps that the 300 ps port budget leaves, and from under the strip the
  slices' pins would be out of reach instead. The 69 clock gates are
  clocked about 240 ps before the registers, so their enables miss by up
  to -167.8 ps, and 1,240 register endpoints fail. The top's registers
  spread over 107.6 ps at SS.
- The top's detailed route (run 6) left 9,938 violations after its
  second pass, 4,356 of them end-of-line keep-out on M2, and had not
  finished, so the top has no GDS, whole `signoff run`, IR drop with bump
  sources, flat timing or insertion measurement over routed layout, and
  no scan shift through a routed netlist. The scan shift passes on the
  placed top, and the flat figures above are trials on its global route.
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
  sixteen chains of the placed top shift a random pattern correctly.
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
