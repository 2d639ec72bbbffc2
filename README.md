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

The picture is the routed top of run 24, whose layout run 25 repeats, cells in brown and slices in
blue (`make doc-images`). The specification is [doc/plan.rst](doc/plan.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), the
lanes and port budgets of each slice are in [doc/bus_plan.rst](doc/bus_plan.rst),
and hand-off is described in [doc/integration.rst](doc/integration.rst).

## Status

Commit 8fb8a19 is signed off. Its release run (run 29, runs/029)
rebuilt both levels from a fresh clone with `build/` empty and gave
SIGNOFF PASS at `gsu_slice` and `gsu` at the release bars, with every
project check and the hand-off check passing. The SRAM input hold checks
are timed at 55 ps, the Liberty's 50 ps with the 10% derate of the
SRAMs' typical-only view, in sign-off, the flow's stage reports, flat
timing and the hand-off SDC. The figures below come from run 29. Later
commits change documents, and the length of the top bench's
minimum-length resets and of the four-state simulation's reset from one
edge to three. CI ran both tests at cfa0d67.

Release 1.0 (commit 0197037, run 18) is the last release. It timed the
SRAM input hold checks at 50 ps, and a rebuild of it on another machine
failed the top's slew check (runs/024). A release takes two clean
release runs of one commit on different machines. Run 29 is one such
run of 8fb8a19, whose design, constraints and flow are those of the
current commit.

| Target | Requirement | Measured | Source (run 29 is commit 8fb8a19) |
|---|---|---|---|
| Sustained rate, evenly spread groups | 4 rows per cycle (goal 3,960 per 1,000 cycles) | 4,000 per 1,000 cycles, both patterns | run 29: top bench `workload_spread`, `workload_pairs`; `tests/rate` at QUEUE_DEPTH 6 and 12 |
| Router to slice queue, credit return | at most 4 cycles | C + 1 cycles (1 to 4) in all eight slices | run 29, `make sim-latency` |
| Slice setup at SS, 888.889 ps | slack >= 0 (aim +10 ps) | +16.1 ps (sign-off, extracted, both modes) | run 29 |
| Slice hold at FF | slack >= 0 (aim +5 ps) | +8.1 ps (sign-off); SRAM inputs +17.0 ps against their 55 ps check | run 29 |
| Top setup at SS | slack >= 0 (aim +10 ps) | +10.4 ps (sign-off, extracted, both modes) | run 29 |
| Top hold at FF | slack >= 0 (aim +5 ps) | +0.6 ps (sign-off, every corner passes); the aim is missed by 4.4 ps | run 29 |
| Setup lost from global to detailed route, top | aim about 15 ps | 27.6 ps (15.5 ps in run 28, 26.0 ps in run 26) | run 29, flow's own timer |
| Clock pin slew at TT | at most 60 ps | 44.2 ps top, 50.3 ps slice (sign-off) | run 29 |
| Port register skew | 5% of the period (44.4 ps) | 31.0 ps top, 18.6 ps slice (sign-off) | run 29 |
| Slew limit | 320 ps | pass, both levels (sign-off); worst 318.1 ps top, 293.5 ps slice; the slice's worst 318.1 ps in run 26 | runs 26 and 29 |
| Global route overflow | none | 0 (slice, top) | run 29 |
| DRC and LVS | clean | pass, slice and top (sign-off's deck on 37 of the slice's 182 windows and 331 of the top's 1,652, and six further clean draws) | run 29 |
| Die area | slice at most 16,400 um^2, top at most 165,000 um^2 | 16,390 and 163,602 um^2 | run 29 |
| Slice utilization | 48% (build window 47% to 48%) | 47.06% | run 29, `make slice-utilization` |
| Plain channels between slices | at most 12 um | widest 11.836 um (centre) | run 29, `make channel-widths` |
| Cells | about 182,000 | 180,027 at synthesis (8 x 16,638 + 46,923) | run 29 |
| SLVT share | at most 28% | 0.45% overall, 0.64% of the top's cells, 0.39% of the slice's | run 29, `make slvt-share` |
| Insertion delay, skew | at most 600 ps, under 100 ps | 429.7 to 488.7 ps over every slice flop and SRAM, 59.0 ps of skew (SS, flat, extracted) | run 29, `make insertion-skew` |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.54%; top 1.95% (sign-off with bump sources) | run 29 |
| Flat timing across both levels | closes | `func` +10.4 ps setup at SS, hold +11.0 ps at SS and +0.6 ps at FF; `shift` passes at SS and FF | run 29, `make flat-timing` |
| Power | none set | 293.8 mW at TT on the sustained workload, 276.6 mW of it in the slices (sign-off) | run 29 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20 (slice), 30 of 30 and 19 of 20 (top) | run 29 |
| Coverage | 90% lines and branches | 100% and 98.9% (slice), 99.6% and 98.7% (top) | run 29 |

The RTL is frozen at commit 60cdfbc, which set `QUEUE_DEPTH` to 12 (the
accepted value nearest the planned size, as the specification's sizing
rule asks) and dropped three terms of the slice's reservation count that
never counted. runs/014 gives the reason. Since then only a comment in
`rtl/top_reset.sv` has changed (8fb8a19). A later change of the RTL
needs a reason from a report, a review finding or a failing test,
recorded in runs/.

### Acceptance

| Item | Evidence |
|---|---|
| Slice and top routed to GDS | `build/gsu_slice/final.gds` and `build/gsu/final.gds` of run 29, each with 0 router violations and a passing DRC and LVS in sign-off |
| All eight placements use one abstract | run 29's routed database holds eight instances of the one master `gsu_slice`, R0 in row 0 and MX in row 1 (`make top-floorplan-check TOP_FLOORPLAN_DB=build/gsu/final.odb`), its netlist instantiates `gsu_slice` eight times and defines no module but `gsu`, and the hand-off GDS check finds the slice's layout in all eight places |
| Both fixed latencies hold in every slice | `make sim-latency`: C + 1 cycles from the router output register to the queue and back for the credit, in all eight slices |
| Flat timing with extracted parasitics closes across both levels | `make flat-timing` in run 29, both modes at SS and FF |

### Open

- Release: run 29 is the first clean release run of 8fb8a19. A second,
  from a fresh clone with `build/` empty (`make signoff
  SIGNOFF_RUN_FLAGS=--release`, then `make handoff`), is to run in a
  later session on another machine before a release is named.
- The top's hold at FF is +0.6 ps, 4.4 ps short of the +5 ps aimed at.
  The worst path is a scan hop between two of the top's flops
  (`_78949_/QN` to `_83257_/SI`), whose capture flop is clocked through
  a clock gate copy later than the launch. Detailed routing took the
  top's FF hold from +9.5 to +0.6 ps. The routed repair only changes
  threshold flavours, and the buffer on that path is RVT already
  (runs/029). Run 28's layout held +7.3 ps.
- The mirror step at the end of the slice's detailed placement gives
  one of two results, 0.3 um of wire length apart, and every later
  database follows it. Runs 24, 25, 27 and 28 gave 192,328.1 um, and
  run 26 and run 29 gave 192,328.4 um, as did a slice build of db1d60f
  on run 29's machine (runs/026, runs/029). A layout is therefore not
  expected to repeat even on one machine, and the cause inside the tool
  has not been found.
- Slew margins: the top's worst slew is 318.1 ps at SS on
  `_49460_/A1`, whose net `net2545` has 23 loads on a BUFx8 placement
  buffer, 1.9 ps under the 320 ps limit. The slice's worst was 318.1 ps
  at FF in run 26, on a placement buffer driving 55 loads (293.5 ps in
  run 29). The slice has no fanout tree and no slew check after its
  detailed route, unlike the top.
- The top's port register skew is 31.0 ps in run 29 and was 41.0 ps in
  run 28, against its limit of 44.4 ps.
- The top's detailed route lost 27.6 ps of setup against its global
  route in run 29, against the 15 ps aimed at (15.5 ps in run 28, 26.0
  ps in run 26). Per endpoint the change is +6.3 ps on average with a
  spread of 16 ps (runs/025). No estimate per net in the global router
  removes it, so the margins and the routed repair carry it.
- The DRC deck has seen sign-off's default sample of run 29's layout
  and six further draws (seeds 1 to 4 on the slice, 1 and 2 on the
  top), all clean, but most of the top's windows have not been checked
  on this layout (runs/029).
  The 63 clean draws of runs/020 were made on release 1.0's layout.
- Three mutants survive: the slice's `read_sweep` and the top's
  `read_report` (in `u_slice_r0_c2`), each inverted in place, and the
  slice's write-token term stuck at 1. Sign-off's proof, which starts
  from all zeros rather than from a reset, finds the first different
  and decides neither of the others. After a reset each is hidden from
  the ports by a premise of the pipeline: both read-stage bits are read
  two cycles after the stage loads, and it never loads again while
  `read_valid` holds, and the token slot's extra write puts zero on
  record 0, which the sweep has already cleared, with no update close
  enough to forward it. runs/019 gives the argument, `make
  sim-reservation` checks the premises on every cycle of its run, and
  `make prove-premises` proves them from reset on the slice's RTL with
  free inputs (runs/022). What the macros hold and the mutated ports
  themselves are left out of the proof, and one step of the write-token
  case (the control drains one cycle longer) is argued, not proved. The
  mutants still count as survivors.
- The top's IR drop is 1.95%, within its 2% share but short of the 1.8%
  aimed at. In run 29's sign-off the worst node of each rail is at the
  supply pins of a slice (VDD 13.7 mV at `u_slice_r1_c1`, VSS 13.5 mV
  at `u_slice_r0_c0`), since each slice draws its 34.6 mW through the
  top's via stacks. A denser grid over the slices was not attempted.
- signoff/pending is empty.

### Closed

- Release 1.0 (commit 0197037): one `make signoff` from a clean checkout
  with `build/` empty gives SIGNOFF PASS at both levels at the release
  bars, and every project check passes, on the machine that built it
  (run 18, runs/018). On another machine the top failed its slew check.
- The SRAM input hold checks take the 10% derate of the typical-only
  SRAM view (55 ps) in both modes at every corner, in sign-off, flat
  timing, the flow's reports and the hand-off SDC, and the slice's hold
  repair works to 67 ps at those inputs (runs/029).
- The top's wire estimate: its signal capacitance is scaled per layer to
  what its routed nets extract (`make top-wire-fit`), and nets of more
  than 32 loads get a buffer tree before slew repair, so that no pin is
  over the slew limit after the detailed route and the routed repair
  fails on any that is (runs/024).
- The hand-off SDC of each level, mode and corner is written from the
  built database, reads no file or variable, and gives sign-off's worst
  setup and hold in a bare OpenSTA session within 1 ps (`make
  handoff-check`, runs/023). The Liberty views of both modes are written
  at every corner.
- The RTL of both levels at full size, the self-checking benches of both
  levels, the Python reference model with its replay of bench logs, and the
  two Murphi models of the router-to-slice link and the read-add-write
  pipeline (`make model`).
- The four-state simulation after reset (`tests/xprop`), the COUNT
  saturation simulation (`tests/count_saturation`), the dropped-count
  saturation simulation (`make sim-dropped-saturation`), the latency and
  rate measurements, and the reservation and pipeline premises of the
  slice (`make sim-reservation`, proved from reset by `make
  prove-premises`).
- The merge's round-robin bound, at most seven groups of other slices
  while a slice's whole group waits, asserted by the top bench under
  contention (`+test=round_robin`).
- The slice at depth 12: SIGNOFF PASS (run 14), with 47.06% utilization
  inside its window and a die under its area goal.
- The top at depth 12: SIGNOFF PASS (run 17). The scan stitch repeaters
  are kept from repair and routed on the clock layers, the slew repair
  holds through timing repair, and the routed repair clears the last
  slew misses with threshold swaps (runs/017).
- The top's clock structure: every clock gate and leaf buffer is split
  until its registers see at most 55 ps at SS, and the slice trunk is
  spaced from its neighbours and trimmed on the route's parasitics, so
  the four columns are clocked within 5 ps of each other (run 17).
- The top's grid: the M9 pitch (6.04 um) is chosen clear of the slice pin
  ends, every slice has 1,000 via stacks, and the bump sources in
  `signoff/gsu.toml` are written from the grid (`make bump-sources`).
- `scan_en` is held at 0 by case analysis in `func` and timed live in
  `shift` at both levels.
- Flat timing counts port delays from the top's own reference register,
  so its input hold matches the top's sign-off.
- The own checks each fail on an altered input (runs/016, runs/019,
  runs/021, runs/022 and runs/023). `make check-selftest` on run 25's
  build ran all 26 cases: 25 failed as expected, and the `bumps` case
  stopped because `make signoff` does not write the grid's bump sources
  that it compares with, so the list gave FAIL. The case now builds
  them first, and alone it then failed as expected (runs/025). Run again
  on run 25's build with that change (runs/026), the whole list gave
  PASS, with all 26 cases failing as expected. CI checks the top's
  floorplan.
- The scan shift simulation (`make scan-shift-top`): all sixteen chains
  of the routed top of run 29 (2,849 to 2,851 flops each, through the
  slice netlist) shift a random pattern correctly.
- The hand-off views (`make handoff`): 32 files, written from run 29's
  databases, with the hand-off check passing (all 12 sessions within
  1 ps of sign-off, runs/029). The check allows lines of one command to
  stand in another order in the constraints read back (runs/027).
- Route correlation: the top's flow reads sign-off's setup and its hold
  at FF to 0.1 ps in run 29, since each stage reads the constraints
  again once it has its parasitics (62d9eb9).

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the model self-tests, the four-state, latency and reservation
simulations, the proofs of the pipeline premises, the slice flow through
placement with its floorplan check, `signoff run --early` on the placed
slice and the synthesized top, the slice's clock tree and global route
for the views that the top is synthesized against, and the top's
floorplan, power grid and scan swap with the top's floorplan check
(ports, channels, layers and slice orientation against `mk/top.mk`). It
took 13.3 minutes at commit cfa0d67, from a new clone with an empty
HOME, beside the top's build of run 29 on the same cores. Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of both levels |
| `make model` | Murphi models of the link and the pipeline (needs rumur) |
| `make sim` | own simulations (latency, rate, four-state, reservation and pipeline premises) |
| `make sim-dropped-saturation` | dropped-count saturation at 2^32 - 1 |
| `make prove-premises` | proofs from reset of the slice pipeline premises (SymbiYosys, abc pdr) |
| `make slice-place`, `slice-grt`, `slice-droute`, `slice-gds`, `slice-abstract` | slice flow stages |
| `make top-place`, `top-grt`, `top-droute`, `top-eco`, `top-final`, `top-gds` | top flow stages (`top-eco` is the routed repair) |
| `make scan-shift-slice`, `scan-shift-top` | scan shift through every chain |
| `make flat-timing`, `insertion-skew` | flat timing and clock insertion over both levels |
| `make bus-plan-tables BUS_PLAN_RUN=...` | the bus plan's slack tables from the flat timing summaries |
| `make slice-utilization`, `channel-widths`, `slvt-share` | target checks that sign-off does not make |
| `make top-floorplan-check` | the top's floorplan against its settings (also in CI) |
| `make check-selftest` | own checks on altered inputs, each expected to fail |
| `make bump-sources`, `check-bumps` | write the bump sources of `signoff/gsu.toml` from the grid, or fail where they differ |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and every check above (hours) |
| `make signoff SIGNOFF_RUN_FLAGS=--release` | the same, with both sign-off runs at the release bars |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff`, then `make handoff-check` |
| `make handoff-check` | each hand-off SDC in a bare OpenSTA session against sign-off's slack |
| `make top-wire-fit` | the top's routed nets against its global route estimate, by length and layer |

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
