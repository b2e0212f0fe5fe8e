# Ourinhos-RLD

Ourinhos-RLD is the run-length fail-bitmap differencer slice of a memory-tester
fail-analysis ASIC, in IHP SG13G2 at 117.6 MHz (8.5 ns). It compares each test
insertion's fail bitmap, streamed in as runs of failing columns, with the one
stored from the previous insertion, and streams out what is new, recurring,
healed or dense. The slice (`rld_slice`) holds a dispatcher, a 4x8 crossbar,
eight 512x64 segment banks and a result merger, around four placements of one
hardened engine partition (`rld_engine`), each with a 256x64 run buffer and a
256x16 row directory.

![The slice after placement: four engines in the corners, two columns of four banks, the spine between them](doc/images/slice_placed.png)

The design is described in `doc/` (start at `doc/index.rst`): the plan, the
port and behaviour specification (`doc/interface.rst`), the port budgets, the
integration notes and the design review table.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Clock, slow corner with OCV | 8.5 ns met | engine routed: +1.318 ns setup, +0.064 ns hold at fast | `runs/engine_signoff_1.rst` |
| Top placed timing | within 5% of 8.5 ns | +0.83 ns at placement, ideal clocks | `runs/slice_placement.rst`, run `slice_place_8` |
| Sustained rate | 970 runs per 1,000 cycles | 981 (workload), 978 (even rows only) | bench run `+case=workload`, `+case=even_rows` |
| Bank read, uncontended | 6 cycles at every bank | 6 for all 4 engines x 8 banks | `tests/xbar_latency` |
| Engine cells | about 16,000 (ceiling 32,000) | 15,098 synthesized | `runs/engine_outline.rst` |
| Top's own cells | about 14,000 (ceiling 28,000) | 18,534 synthesized | `runs/slice_placement.rst`, run `slice_synth_3` |
| Engine outline | rectangle, aspect at most 1.5, 52% routed | 1,140 x 836 um, aspect 1.36, 51.9% routed | `runs/engine_outline.rst` |
| Top outline | aspect at most 1.3, plain channels at most 40 um | 2,360 x 2,881 um, aspect 1.22, gaps 25.8 to 39.8 um | `runs/slice_floorplan.rst` |
| Static IR drop | 3% per rail, 1.5% a level | engine 0.02% fed at its pins; top not yet measured | `runs/engine_signoff_1.rst` |
| Sign-off | SIGNOFF PASS at every level | not yet: see Open items | `runs/` |

## Using it

The tools that the project needs are on the machine: the `signoff` command
(sign-off of every level), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 PDK in `$PDK_ROOT`, Verilator, KLayout, Python 3, and the team's
synthesis, place-and-route, simulation and equivalence tools, which `tools/`
names and configures (see `tools/README.rst`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, crossbar latency test, four-state check, both levels' benches with coverage and mutants, the engine through placement with its own checks, equivalence and early sign-off, and the top's early sign-off |
| `make engine-place`, `make engine-final` | The engine to placement or to GDS |
| `make slice-place`, `make slice-final` | The top to placement or to GDS |
| `make signoff` | Every level from a clean build to GDS, then the sign-off command on each |

Build output goes to `build/`, which is never committed.

## Open items

- The top level is placed, not yet routed, so it has no sign-off run.
- The engine's whole sign-off run (`runs/engine_signoff_1.rst`) failed only on
  configuration and testbench items, which have since been addressed; it has
  not been run again.
