# Ourinhos-RLD

Ourinhos-RLD is the run-length fail-bitmap differencer slice of a memory-tester
fail-analysis ASIC, in IHP SG13G2 at 117.6 MHz (8.5 ns). It compares each test
insertion's fail bitmap, streamed in as runs of failing columns, with the one
stored from the previous insertion, and streams out what is new, recurring,
healed or dense. The slice (`rld_slice`) holds a dispatcher, a 4x8 crossbar,
eight 512x64 segment banks and a result merger, around four placements of one
hardened engine partition (`rld_engine`), each with a 256x64 run buffer and a
256x16 row directory.

![The routed slice: four engines in the corners, two columns of four banks, the routed spine between them](doc/images/slice_routed.png)

The design is described in `doc/` (start at `doc/index.rst`): the plan, the
port and behaviour specification (`doc/interface.rst`), the port budgets, the
floorplan note on the bank read, the integration notes and the design review
table. Run records are in `runs/`, with the table of runs in `runs/runs.csv`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, engine | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `engine_signoff_2` |
| Sign-off, slice | SIGNOFF PASS | not signed off: 25 checks pass, 6 open (see Open items) | `slice_signoff_1` |
| Setup, slow corner with OCV, 8.5 ns | met | engine +1.318 ns, slice +1.172 ns (top alone), flat +1.079 ns | `engine_signoff_2`, `slice_route_3`, `flat_timing_2` |
| Hold, fast corner | met | engine +0.064 ns, slice +0.048 ns, flat +0.075 ns | same |
| Scan shift at 25 MHz, 40 ns | met | engine +23.3 ns, slice +17.05 ns setup | same |
| Bank read, uncontended | 6 cycles at every bank | 6 for all 4 engines x 8 banks, 334 reads in the whole slice | `tests/slice_read_bound`, `tests/xbar_latency` |
| Bank read stages, slow corner | each fits its cycle | worst +1.08 ns (stage 2), stage 4 +1.78 ns | `flat_timing_2`, `slice_route_3` |
| Sustained rate | 970 runs per 1,000 cycles | 981 (workload), 978 (even rows only) | bench, `+case=workload`, `+case=even_rows` |
| Static IR drop | 3% per rail, 1.5% a level | 0.119% VDD, 0.123% VSS, both levels together | `runs/ir_drop.rst` |
| Engine cells | about 16,000 (ceiling 32,000) | 15,098 synthesized | `engine_signoff_2` |
| Top's own cells | about 14,000 (ceiling 28,000) | 18,597 synthesized | `slice_route_3` |
| Engine outline | rectangle, aspect at most 1.5, 52% | 1,140 x 836 um, aspect 1.36, 51.9% routed | `engine_final_2` |
| Top outline | aspect at most 1.3, plain channels at most 40 um | 2,360 x 2,881 um, aspect 1.22, gaps 25.8 to 39.8 um | `slice_route_3` |
| Mutants, coverage | 85% and 70% caught, 90% lines and branches | engine 86.7%, 90%, 99.1%, 97.8%; slice 96.7%, 95%, 99.5%, 98.2% | `runs/mutants.rst` |

Figures that rest on the SRAM macros use the kit's Liberty views at each
corner.

## Using it

The tools that the project needs are on the machine: the `signoff` command
(sign-off of every level), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 PDK in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, Python 3, and
the team's synthesis, place-and-route, simulation and equivalence tools, which
`tools/` names and configures (see `tools/README.rst`).

| Command | What it does |
|---|---|
| `make ci` | The test command. The model's self-test, the crossbar latency test, the dispatcher counter test and the four-state check; both levels' benches with coverage and mutants; the engine through placement, stopping on an untimed endpoint, an unmatched constraint, an illegal macro or an open supply, with its floorplan check, equivalence and early sign-off; and the top's early sign-off on its synthesized netlist |
| `make engine-place`, `make engine-final` | The engine to placement or to GDS |
| `make slice-place`, `make slice-final` | The top to placement or to GDS |
| `make flat-timing`, `make ir-drop`, `make scan-shift` | Flat timing of both levels, the summed static drop, the scan shift simulation of both routed netlists |
| `make signoff` | Every level from a clean build to GDS, the sign-off command on each, then the three targets above |

Build output goes to `build/`, which is never committed.

## RTL freeze

The RTL is frozen at `edc0db8`, the last commit that changed `rtl/`. Both
levels' layouts, sign-off runs, flat timing and drop figures are of that RTL.
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Open items

The slice is not signed off. Its first whole run (`runs/slice_signoff_1.rst`)
left these, each in `signoff/pending`:

- DRC: 5,120 off-grid Metal1 pin markers in the north-east engine placement
  (R180); cause not found yet.
- LVS and levels: the engine's GDS was streamed again after its passing run,
  with the same DEF, so the engine's whole run must be repeated on the current
  file before the slice's.
- record: the slice has no row in `runs/signoff.csv` until a whole run with
  `--record`.
- Structure (ignored input fields) and crossings (the reset synchronizer) are
  listed in the configuration since that run, not yet rerun.

Flat timing and the summed drop were measured on `slice_route_2`, one routing
run before the layout that was signed off; `make flat-timing` has not been
repeated on `slice_route_3`. Known weaknesses: eight mutants that the slice's
ports cannot show (`runs/mutants.rst`), a dropped tag word stops the input for
up to four cycles, and the top's own scan chains are 1,407 flops long, about
56 us of shift at 25 MHz.
