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

The picture is the routed top of run 11, cells in brown and slices in blue
(`make doc-images`). The
specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the lanes and port budgets of
each slice are in [doc/bus_plan.rst](doc/bus_plan.rst), and hand-off is
described in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Both levels are built at full size from
the RTL, which is frozen (see below), and `make` builds both to GDS from
the committed files. The slice is signed off: its whole `signoff run` on
run 4's layout gives SIGNOFF PASS at commit 2f93e27. The top (run 11)
routes with no violation, its routed repair swaps 3,345 cells to another
threshold flavour without a new route, and its whole `signoff run` at
the same commit gives SIGNOFF OPEN: 26 checks pass, DRC, LVS, gatesim,
equivalence, the RTL match and the slice's own verdict among them, and
three are open on signoff/pending. It misses setup by -10.0 ps at SS on the two
`scan_en` pins of the column-3 slices, the port register skew (62.2 ps
against 44.4 ps) at a scan tail flop, the 60 ps clock pin slew at TT on
816 register clock pins, the worst behind a clock gate, and its 2% share
of IR drop (2.0% on VSS). Hold passes at every corner. The figures below
come from commit 5805336 and the runs that they name; runs/ has the
records.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Sustained rate, evenly spread groups | 4 rows per cycle (goal 3,960 per 1,000 cycles) | 4,000 per 1,000 cycles, both patterns | top bench `workload_spread`, `workload_pairs`; `tests/rate` at QUEUE_DEPTH 6 and 12 |
| Router to slice queue, credit return | at most 4 cycles | C + 1 cycles (1 to 4) in all eight slices | `make sim-latency` |
| Slice setup at SS, 888.889 ps | slack >= 0 | +19.3 ps (sign-off, extracted, both modes) | run 4 |
| Slice hold at FF | slack >= 0 | +11.7 ps (sign-off) | run 4 |
| Top setup at SS | slack >= 0 | -10.0 ps on 2 endpoints, `scan_en` into the column-3 slices (sign-off, extracted); +0.6 ps in the flow's own timing | run 11 |
| Top hold at FF | slack >= 0 | +3.5 ps, passes at every corner (sign-off) | run 11 |
| Global route overflow | none | 0 (slice, top) | runs 4 and 11 |
| Slice DRC and LVS | clean | pass (sign-off; the slice's whole run gives SIGNOFF PASS at 2f93e27) | run 4 |
| Top DRC and LVS | clean | pass (sign-off; the deck on 308 of 1,540 windows) | run 11 |
| Slice utilization | 48% | 48.6%, over by 0.6 points | run 4, `make slice-utilization` |
| Plain channels between slices | at most 12 um | 10.422 um, centre 11.836 um | run 11, `make channel-widths` |
| Cells | about 182,000 | 166,266 at synthesis (8 x 14,906 + 47,018) | runs 1 and 2 |
| SLVT share | at most 28% | 1.93% overall, 6.40% of the top's cells, 0.40% of the slice's | run 11, `make slvt-share` |
| Insertion delay, skew | at most 600 ps, under 100 ps | 433.8 to 505.1 ps over every slice flop and SRAM, 71.3 ps skew (SS, flat, extracted); the top's own registers 478.6 to 564.8 ps | run 11, `make insertion-skew` |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.52%; top 2.0% on VSS, at its limit and failed (sign-off with bump sources) | runs 4 and 11 |
| Flat timing across both levels | closes | +4.7 ps setup and +3.7 ps hold at SS; -9.0 ps hold at FF on input ports only; every lane and credit boundary passes | run 11, `make flat-timing` |
| Power | none set | 284.4 mW, most of it in the slices (sign-off) | run 11 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20 (slice), 30 of 30 and 18 of 20 (top) | `make ci` at ff0d500 |
| Coverage | 90% lines and branches | 100% and 98.9% (slice), 99.6% and 98.7% (top) | `make ci` at ff0d500 |

The RTL is frozen at commit 0693e78, the last commit that changed `rtl/`.
A later change of the RTL needs a reason from a report, a review finding
or a failing test, recorded in runs/.

### Open

- The top misses setup by -10.0 ps at SS on the `scan_en` pins of the two
  column-3 slices (run 11). The scan enable tree is already SLVT, so the
  rest needs a shorter trunk along the centre channel. Every other
  endpoint passes.
- The scan tail flop `_79594_` is clocked 62.2 ps from the mean clock
  arrival of the port registers (44.4 ps allowed), on a leaf of the strip's
  tree whose sinks spread over 135 um. Splitting that leaf at the clock
  tree stage made its arrival later (run 13), so the tail flops at the
  south edge need a branch of the strip's tree that reaches them.
- 816 register clock pins see more than the 60 ps clock slew at TT (114.7
  ps at most, at a register of an ICGx4 with 17 sinks). Since run 10 each
  clock gate drives its 20 registers without a tree. On run 11's wires
  ICGx8DC gates would leave 91 pins over, and some gate copies have
  registers 70 to 82 um away. Built into the clock tree, ICGx8DC left 82
  pins over at global route but cost 38 ps of setup there (run 13).
- The top's IR drop on VSS is 2.0%, at its 2% share, inside a slice: the
  via stacks onto the slices were narrowed to 12 cuts a layer to meet the
  deck's spacing and pad width (run 9, with 68, read 1.77%). The slices'
  own nodes dropped 13.7 mV on VDD against 11.3 mV in run 9. A closer M9
  pitch, with more stacks on every slice, has not been tried.
- Flat timing misses hold by -9.0 ps at FF on input ports
  (`s_axis_tdata`, scan inputs), whose budget it counts from the flat
  mean clock arrival.
- The top's DRC ran on 308 of the die's 1,540 windows, the sample that
  sign-off draws by default.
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
  top of run 5 and on the routed tops of runs 9 and 11.
- Insertion delay and skew over every slice flop and SRAM, flat over the
  routed top of run 11: 433.8 to 505.1 ps with 71.3 ps of skew, under the
  600 ps cap and the 100 ps limit. Channel widths and the SLVT share meet
  their targets on the same layout.
- The top's DRC, LVS and gatesim (run 11), its hold at every corner and its
  slew limit, which run 9 missed on 71 pins.
- The hand-off views (`make handoff`), all 18 written from run 11.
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
| `make top-place`, `top-grt`, `top-droute`, `top-eco`, `top-final`, `top-gds` | top flow stages (`top-eco` is the routed repair) |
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
