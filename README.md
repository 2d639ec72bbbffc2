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

![Routed top level: the strip on the west edge and eight slices in two rows](doc/images/gsu_final.png)

The picture is the routed top of run 9, cells in brown and slices in blue
(`make doc-images`). The
specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and hand-off is described in
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Both levels are built at full size from
the RTL, which is frozen (see below), and both are routed to GDS. The
slice's whole `signoff run` (run 4) passes every check that has something
to judge. The top (run 9) routes with no violation, and its `signoff run`
over the layout, timing and logic checks passes 16 of them, routing, IR
drop, equivalence and the RTL match among them, but misses setup by
-145.3 ps at SS, hold by -4.7 ps on two scan inputs, the port register
skew and clock pin slew at the scan tail flops, and the slew limit on 71
pins. LVS and gatesim also pass at the top. Its DRC fails only in the
power grid, on via spacing in the M5-M8 and M6-M9 stacks and on stack
pads wider than M6 and M7 allow. Run 9 was carried
by hand from run 7's global route with the grid fix applied, so `make`
has not yet built the top to GDS from the committed files, which since
commit 736ecc0 also build the clock gates without a tree (-78.0 ps at
global route in the trial of run 10). The figures below come from commit
736ecc0 and the runs that they name; runs/ has the records.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Sustained rate, evenly spread groups | 4 rows per cycle (goal 3,960 per 1,000 cycles) | 4,000 per 1,000 cycles, both patterns | top bench `workload_spread`, `workload_pairs`; `tests/rate` at QUEUE_DEPTH 6 and 12 |
| Router to slice queue, credit return | at most 4 cycles | C + 1 cycles (1 to 4) in all eight slices | `make sim-latency` |
| Slice setup at SS, 888.889 ps | slack >= 0 | +19.3 ps (sign-off, extracted, both modes) | run 4 |
| Slice hold at FF | slack >= 0 | +11.7 ps (sign-off) | run 4 |
| Top setup at SS | slack >= 0 | -145.3 ps (sign-off, extracted, run 9); -78.0 ps at global route (run 10 trial) | runs 9 and 10 |
| Top hold at FF | slack >= 0 | -3.3 ps at FF and -4.7 ps at SS, on scan inputs only (sign-off, run 9) | run 9 |
| Global route overflow | none | 0 (slice, top) | runs 4, 7 and 10 |
| Slice DRC and LVS | clean | pass (sign-off) | run 4 |
| Top DRC and LVS | clean | LVS passes; DRC fails in the power grid only (V6 and V8 cut spacing, M6 and M7 pad width), signal routing clean | run 9 |
| Slice utilization | 48% | 48.6%, over by 0.6 points | run 4, `make slice-utilization` |
| Plain channels between slices | at most 12 um | 10.422 um, centre 11.836 um | run 9, `make channel-widths` |
| Cells | about 182,000 | 166,266 at synthesis (8 x 14,906 + 47,018) | runs 1 and 2 |
| SLVT share | at most 28% | 0.30% overall | run 9, `make slvt-share` |
| Insertion delay, skew | at most 600 ps, under 100 ps | 469.8 to 535.6 ps over every slice flop and SRAM, 65.8 ps skew (SS, flat, extracted); the top's own registers 520.2 to 617.7 ps | run 9, `make insertion-skew` |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.52%, top 1.77% (sign-off with bump sources) | runs 4 and 9 |
| Flat timing across both levels | closes | -145.3 ps setup and -31.8 ps hold at SS, -29.8 ps hold at FF; one lane misses setup by -27.7 ps, `scan_en` into the slices by up to -26.6 ps | run 9, `make flat-timing` |
| Power | none set | 286.5 mW, most of it in the slices (sign-off) | run 9 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20 (slice), 30 of 30 and 18 of 20 (top) | `make ci` at ff0d500 |
| Coverage | 90% lines and branches | 100% and 98.9% (slice), 99.6% and 98.7% (top) | `make ci` at ff0d500 |

The RTL is frozen at commit 0693e78, the last commit that changed `rtl/`.
A later change of the RTL needs a reason from a report, a review finding
or a failing test, recorded in runs/.

### Open

- The top misses setup by -145.3 ps at SS (run 9, 8,263 endpoints), with
  the clock gates' enables and register paths in the strip worst. Its
  flat timing adds `scan_en` into the slices (-14.9 to -26.6 ps) and one
  credit lane (-27.7 ps). Run 10's clock gates without a tree gained 24 ps
  at global route and have not been detailed routed.
- Hold misses by -4.7 ps on two scan inputs in the top's own timing and by
  up to -31.8 ps in flat timing; no hold fix on the routed top has run.
- The scan tail flops next to the `scan_out` pins are clocked up to 75.9 ps
  from the mean clock arrival of the port registers (44.4 ps allowed), with
  135.0 ps of clock pin slew at TT (60 ps allowed), and 71 pins exceed the
  320 ps slew limit.
- The top's DRC fails in the power grid: the via arrays of the M5-M8 and
  M6-M9 stacks break the V6 and V8 cut spacing (38,072 and 120,573
  markers on a fifth of the die), and their M6 and M7 pads are wider than
  640 nm where they meet the 1.6 um M8 and M9 straps. `make` has not built
  the top to GDS from the committed files.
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
  top of run 5 and on the routed top of run 9.
- Insertion delay and skew over every slice flop and SRAM, flat over the
  routed top of run 9: 469.8 to 535.6 ps with 65.8 ps of skew, under the
  600 ps cap and the 100 ps limit. Channel widths and the SLVT share meet
  their targets on the same layout, and the top's IR drop (1.77%) is
  within its 2% share.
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
