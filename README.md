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

Every figure below is from `signoff_3`: `make signoff` at `aa73c5a` from a
clean build (`runs/signoff_3.rst`), unless its run is named otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, engine | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `engine_signoff_3` |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `slice_signoff_3` |
| Setup, slow corner with OCV, 8.5 ns | met | engine +1.318 ns, slice +1.164 ns (top alone), flat +1.214 ns | `signoff_3`, `flat_timing_3` |
| Hold, fast corner | met | engine +0.064 ns, slice +0.073 ns, flat +0.074 ns | same |
| Scan shift at 25 MHz, 40 ns | met | flat +15.766 ns setup, +0.098 ns hold | `flat_timing_3` |
| Scan chains | balanced, no new port | 20 chains of 984 or 985 flops, all shift intact | `runs/scan_balance.rst`, `signoff_3` |
| Bank read, uncontended | 6 cycles at every bank | 6 for all 4 engines x 8 banks, 334 reads in the whole slice | `tests/slice_read_bound`, `tests/xbar_latency` |
| Bank read stages, slow corner | each fits its cycle | worst +1.596 ns (stage 2), stage 4 +1.839 ns | `flat_timing_3` |
| Sustained rate | 970 runs per 1,000 cycles | 981 (workload), 978 (even rows only) | bench, `+case=workload`, `+case=even_rows` |
| Static IR drop | 3% per rail, 1.5% a level | 0.112% VDD, 0.113% VSS, both levels together | `runs/ir_drop.rst` |
| Power, typical workload | none given | engine 17.01 mW, slice 96.64 mW with its engines | `signoff_3` |
| Engine cells | about 16,000 (ceiling 32,000) | 15,098 synthesized | `engine_signoff_3` |
| Top's own cells | about 14,000 (ceiling 28,000) | 18,585 synthesized (the plan now gives 18,600, section Sizes) | `slice_signoff_3` |
| Engine outline | rectangle, aspect at most 1.5, 52%, at most 953,040 um2 | 1,140 x 836 um, aspect 1.36, 51.9% routed | `engine_final_3` |
| Top outline | aspect at most 1.3, plain channels at most 40 um, at most 6,799,160 um2 | 2,360 x 2,881 um, aspect 1.22, channels 25.8 to 39.8 um | `slice_route_6` |
| Global route | no overflow | 3 gcell edges one track over the reserve, router clean | `slice_route_6` |
| Mutants, coverage | 85% and 70% caught, 90% lines and branches | engine 86.7%, 90%, 99.1%, 97.8%; slice 96.7%, 95%, 99.5%, 98.2% | `signoff_3` |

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
| `make ci` | The test command. The model's self-test, the crossbar latency test, the slice's bank read bound, the dispatcher counter test and the four-state check; both levels' benches with coverage and mutants; the engine through placement, stopping on an untimed endpoint, an unmatched constraint, an illegal macro or an open supply, with its floorplan check, equivalence and early sign-off; and the top's early sign-off on its synthesized netlist |
| `make engine-eco`, `make slice-eco` | A level to GDS, then its post-route ECO stage, whose files sign-off reads |
| `make engine-check-floorplan`, `make slice-check-floorplan` | The floorplan checks of the placed levels |
| `make engine-equivalence`, `make slice-equivalence` | The placed netlist of a level proved equal to its RTL |
| `make flat-timing`, `make ir-drop`, `make scan-shift` | Flat timing of both levels, the summed static drop, the scan shift simulation of both routed netlists |
| `make signoff` | Both levels from a clean build, with every check above and the sign-off command on each with `--record`; fails at the end if any step failed |
| `make handoff` | The hand-off views of both levels from the signed-off databases, with manifests, read back once |
| `make engine-picture`, `make slice-picture` | The routed pictures in `doc/images/` |

Build output goes to `build/`, which is never committed.

## RTL freeze

The RTL is frozen at `edc0db8`, the last commit that changed `rtl/`. Both
levels' layouts and every figure above are of that RTL.

## Release 1.0

Release 1.0 is the commit that carries this section. Its figures come from
`signoff_3`, `make signoff` at `aa73c5a` from a clean build, which gave
SIGNOFF PASS for `rld_engine` and for `rld_slice` in 63 minutes. Both
floorplan checks, both equivalence proofs, flat timing, the summed drop, the
scan shift of all 24 chains and the four-state check passed in the same run.
The commits after `aa73c5a` up to the release change documents, records,
the picture targets and the name of the equivalence job's variable of held
inputs, none of which changes the layout or what sign-off reads.
`make handoff` then built the hand-off views
of both levels from the signed-off databases (`runs/handoff.rst`): GDS, LEF,
Liberty at slow, typical and fast, the netlist with and without supplies,
SPEF at slow and fast, and the SDC of `func` and `shift`, each folder with a
manifest of checksums. The integration notes are `doc/integration.rst`.

## Open items and known weaknesses

Nothing is open in sign-off. `signoff/pending` holds one row of the
project's own, the global route overflow below. Still open or noticed:

- Global route ends with 3 gcell edges one track over the reserve, at the
  spine-side corners of banks 6, 7 and 3, down from 74 (`runs/slice_route.rst`).
  Detailed routing leaves no violation.
- The merge writes a cell that several GDS files contain once with all their
  contents: an SRAM subcell three times and the slice's standard cells twice,
  identical copies (`runs/slice_drc_grid.rst`).
- At the slice's output ports, sign-off's top-alone timing reads about
  0.25 ns more slack than flat timing, in setup and hold; flat timing is the
  lower figure and passes. Not traced further (`runs/flat_timing.rst`).
- The engine's constraints assume 20 fF on its outputs, while `req_valid`
  drives 195 fF in the slice; flat timing covers it.
- The slice's equivalence proof holds `test_mode` at 0, so the test-mode
  paths (reset bypass, clock gates' test enable) rest on simulation and
  timing (`runs/equivalence.rst`).
- Eight mutants that the slice's ports cannot show (`runs/mutants.rst`), and
  a dropped tag word stops the input for up to four cycles (stated in the
  interface).
