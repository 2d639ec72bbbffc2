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

The picture is the placed top of run 2 (`make doc-images`). The
specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and hand-off is described in
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Both levels are built at full size from
the RTL. The slice is routed to GDS, and its first whole `signoff run`
(run 3) passed 26 checks, slack, DRC, LVS and IR drop among them, and
failed two (gatesim from two random starts, and the record). The top is
placed and globally routed without its clock tree, and has had only the
early sign-off run. The figures below come from commit ed0b7f5 and the runs
that they name; runs/ has the records.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Sustained rate, evenly spread groups | 4 rows per cycle (goal 3,960 per 1,000 cycles) | 4,000 per 1,000 cycles, both patterns | top bench `workload_spread`, `workload_pairs`; `tests/rate` at QUEUE_DEPTH 6 and 12 |
| Router to slice queue, credit return | at most 4 cycles | C + 1 cycles (1 to 4) in all eight slices | `tests/latency` |
| Slice setup at SS, 888.889 ps | slack >= 0 | +21.6 ps (sign-off, extracted, both modes) | run 3 |
| Slice hold at FF | slack >= 0 | +0.8 ps (sign-off) | run 3 |
| Top setup at SS | slack >= 0 | -317.9 ps placed, ideal clock; functional paths +3.1 ps | run 2 |
| Global route overflow | none | 0 (slice, top) | runs 1 and 2 |
| Slice DRC and LVS | clean | pass (sign-off) | run 3 |
| Slice utilization | 48% | 48.0% | run 3 |
| Plain channels between slices | at most 12 um | 10.4 um, centre 12.1 um | run 2 |
| Cells | about 182,000 | 166,266 at synthesis (8 x 14,906 + 47,018) | runs 1 and 2 |
| SLVT share | at most 28% | 1.1% in the slice after global route, 0% at top synthesis | runs 1 and 2 |
| Insertion delay, skew | at most 600 ps, under 100 ps | slice alone 259.7 ps latency, 36.1 ps skew at SS; top tree not built | run 3 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.53%; top not run | run 3 |
| Flat timing across both levels | closes | not run | |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20 (slice), 29 of 30 and 18 of 20 (top) | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 100% and 98.9% (slice), 99.6% and 98.7% (top) | `signoff run --only coverage` |

### Open

- The top's scan paths miss in the functional mode: `scan_out` from the
  slices' last flops to the south pins, the `scan_en` tree of the top's
  9,435 flops, and one segment net into a slice (run 2).
- The top's clock tree, detailed routing and GDS have not been run, so the
  insertion delay and skew over every slice register, flat timing, IR drop,
  DRC and LVS of the top have no figure.
- The slice's gatesim fails from random starts seed1 and seed3 at the
  second edge of the bench's first reset; the cause is not found. The top
  has had no whole `signoff run`. signoff/pending lists what is open.
- The scan shift simulation through every chain is not written yet.
- Five mutants survive at the top and two in the slice; each changes only
  the sweep rate, the order between slices (which the interface leaves
  free), or a register that every reader samples after it has recovered.
  They stay listed here; no test sees them.
- Dropped-count saturation (2^32 - 1 dropped rows) is reached by no test.
- The slice's hold slack at FF is only +0.8 ps (an SRAM write-data pin);
  timing inside a block reads a few ps worse when timed flat, so the next
  slice run needs a larger hold margin at global route.
- The top still uses the shared scan-enable tree script, from which the
  slice's own copy has diverged; the two should become one script.

### Closed

- The RTL of both levels at full size, the self-checking benches of both
  levels, the Python reference model with its replay of bench logs, and the
  two Murphi models of the router-to-slice link and the read-add-write
  pipeline (`make model`).
- The four-state simulation after reset (`tests/xprop`), the COUNT
  saturation simulation (`tests/count_saturation`), the latency and rate
  measurements.

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
model self-tests, the four-state and latency simulations, the slice flow
through placement with its floorplan check, and `signoff run --early` on
the placed slice and the synthesized top. Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of both levels |
| `make model` | Murphi models of the link and the pipeline (needs rumur) |
| `make sim` | own simulations (latency, rate, four-state) |
| `make slice-place`, `slice-grt`, `slice-droute`, `slice-abstract` | slice flow stages |
| `make top-place`, `top-grt` | top flow stages |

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
| `tests/` | own simulations: latency, rate, four-state, COUNT saturation |
| `model/`, `murphi/` | Python reference model, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | Yosys and OpenROAD stages, make fragments |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
