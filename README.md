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

Every figure below is from `signoff_4`: `make signoff` at `d13e0ea` from a
clean build (`runs/signoff_4.rst`), unless its run is named otherwise.
`signoff_5`, `make signoff` at `3f8714b` from a clean build
(`runs/signoff_5.rst`), rebuilt both layouts byte for byte, so every figure
stands for it too, and signed off the release 1.1 ECO (last rows).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, engine | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `engine_signoff_4` |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `slice_signoff_4` |
| Setup, slow corner with OCV, 8.5 ns | met | engine +1.338 ns, slice +0.771 ns (top alone), flat +0.770 ns | `signoff_4`, `flat_timing_4` |
| Hold, fast corner | met | engine +0.081 ns, slice +0.082 ns, flat +0.082 ns | same |
| Scan shift at 25 MHz, 40 ns | met | flat +15.206 ns setup, +0.082 ns hold | `flat_timing_4` |
| Scan chains | balanced, no new port | 20 chains of 984 or 985 flops, all shift intact | `runs/scan_balance.rst`, `signoff_4` |
| Engine pins in the slice | within the engine's constraints in every placement | 0 of 1,260 pins over, at both corners; worst margins +0.029 ns of input transition and 71 fF of output load | `make engine-pin-check` in `signoff_4` (`runs/engine_pins.rst`) |
| GDS | every cell drawn once | 207 engine and 243 slice cells equal to their source GDS | `make gds-check` in `signoff_4` (`runs/gds_merge.rst`) |
| Bank read, uncontended | 6 cycles at every bank | 6 for all 4 engines x 8 banks, 334 reads in the whole slice | `tests/slice_read_bound`, `tests/xbar_latency` |
| Bank read stages, slow corner | each fits its cycle | worst +0.899 ns (stage 2), stage 4 +1.778 ns | `flat_timing_4` |
| Sustained rate | 970 runs per 1,000 cycles | 981 (workload), 978 (even rows only) | bench, `+case=workload`, `+case=even_rows` |
| Static IR drop | 3% per rail, 1.5% a level | 0.101% VDD, 0.120% VSS, both levels together | `runs/ir_drop.rst` |
| Power, typical workload | none given | engine 16.98 mW, slice 96.32 mW with its engines | `signoff_4` |
| Engine cells | about 16,000 (ceiling 32,000) | 15,115 in the synthesized netlist, 13,872 of them neither buffers nor ties; 18,163 placed in the routed engine, without fill, decap and taps | `engine_signoff_4`: figures `synth_cells`, `logic_cells`, `placed_cells` |
| Top's own cells | about 14,000 (ceiling 28,000) | 18,593 in the synthesized netlist, 17,045 neither buffers nor ties (the plan now gives 18,600, section Sizes); 27,549 placed | `slice_signoff_4`: the same figures |
| Cells at all levels | about 78,000 as placed (an estimate) | 100,201 placed (27,549 of the top and 4 x 18,163); 72,533 synthesized cells that are neither buffers nor ties | `signoff_4`: `placed_cells` of each level, and `all_levels_cells` |
| Engine outline | rectangle, aspect at most 1.5, 52%, at most 953,040 um2 | 1,140 x 836 um, aspect 1.36, 52.0% routed | `engine_final_4` |
| Top outline | aspect at most 1.3, plain channels at most 40 um, at most 6,799,160 um2 | 2,360 x 2,881 um, aspect 1.22, channels 25.8 to 39.8 um | `slice_route_7` |
| Global route | no overflow | 3 gcell edges one track over the reserve, router clean | `slice_route_7` |
| Mutants, coverage | 85% and 70% caught, 90% lines and branches | engine 86.7%, 90%, 99.1%, 97.8%; slice 96.7%, 95%, 99.5%, 98.2% | `signoff_4` |
| Sign-off, release 1.1 ECO | SIGNOFF PASS | SIGNOFF PASS, 31 checks, `[frozen]` 7 of 7 kept | `slice_eco_signoff_5` |
| ECO targets | no start cell moved, at most 24 cells added, at most 200 nets rerouted | 0 moved, 0 added, 5 rerouted; made on metal alone | `slice_eco_signoff_5`, `runs/eco_threshold.rst` |
| ECO equivalence | equal to the patched RTL, different from the released one at the threshold register alone | EQUIVALENT; NOT-EQUIVALENT at `threshold[0]` and `threshold[3]` only | `signoff_5` |
| ECO timing and drop | every limit of the base | setup +0.771 ns, hold +0.082 ns (flat +0.770, +0.082), drop 0.101% / 0.120%, scan 20 of 20 | `signoff_5` |
| Threshold 0, 1 and 9 | 0 gives the row size; mid-traffic and after reset | bench cases `threshold`, `threshold_reset` pass on the ECO, fail on the released RTL; workload 981 | `slice_eco_signoff_5` |

The cell figures are sign-off's own, in each level's `report.json`. Figures
that rest on the SRAM macros use the kit's Liberty views at each corner.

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
| `make engine-equivalence`, `make slice-equivalence` | The placed netlist of a level proved equal to its RTL, the slice's once with `test_mode` at 0 and once at 1 |
| `make flat-timing`, `make ir-drop`, `make scan-shift` | Flat timing of both levels, the summed static drop, the scan shift simulation of both routed netlists |
| `make gds-check`, `make engine-pin-check` | Every cell of both levels' GDS against its source GDS; every engine pin of the routed slice against the engine's constraints, at both corners |
| `make power-breakdown` | Power of each level's sign-off run by group and unit, with the slice's engine copies at the engine run's power |
| `make trace-port-hold` | Hold at one result port traced in the top alone, flat, and in the slice's Liberty view (integration notes) |
| `make engine-timing-views` | The routed engine's timing views for the top, from its extracted parasitics (its hand-off views) |
| `make signoff` | Both levels from a clean build, with every check above and the sign-off command on each with `--record`; fails at the end if any step failed |
| `make handoff` | The hand-off views of both levels from the signed-off databases, with manifests, read back once |
| `make engine-picture`, `make slice-picture` | The routed pictures in `doc/images/` |

Build output goes to `build/`, which is never committed.

## RTL freeze

The RTL is frozen at `edc0db8`, the last commit that changed `rtl/`. Both
levels' layouts of release 1.0.1 are of that RTL. Release 1.1 changes it only
through the patch in `eco/`, by ECO.

## Release 1.0.1

Release 1.0.1 is commit `c122c1a` (tag `v1.0.1` where the repository
carries it). Its figures come from
`signoff_4`, `make signoff` at `d13e0ea` from a clean build, which gave
SIGNOFF PASS for `rld_engine` and for `rld_slice` in 49 minutes. Both
floorplan checks, both equivalence proofs, the GDS cell check, the engine pin
check, flat timing, the summed drop, the scan shift of all 24 chains and the
four-state check passed in the same run. The commits after `d13e0ea` up to
the release change records, documents and pictures, and one comment in the
engine's constraints that named the wrong cell for the top's input buffers;
none changes the layout or a figure.
`make handoff HANDOFF_RUN=signoff_4` then built the hand-off views of both
levels from the signed-off databases and read each back
(`runs/handoff.rst`): GDS, LEF, Liberty at slow, typical and fast, the
netlist with and without supplies, SPEF at slow and fast, and the SDC of
`func` and `shift`, each folder with a manifest of checksums. The
integration notes are `doc/integration.rst`.

Changed since release 1.0 (the RTL is the same):

- GDS: every cell is drawn once, as in the kit's or the engine's own GDS.
  The flow's merge had added a shared cell's contents once for every file
  that carried it. `make gds-check` compares every cell and fails on the
  release 1.0 GDS (`runs/gds_merge.rst`).
- Engine pins: the engine is closed for 0.25 pF on every output (release 1.0
  assumed 20 fF, and its outputs drove up to 209 fF) and for an
  `sg13g2_buf_2` fed at the library's slowest edge on every input. The top
  puts an `sg13g2_buf_4` beside each of the 648 engine inputs that switch.
  `make engine-pin-check` holds every pin of the four placements to the
  engine's constraints and fails on the release 1.0 layout at 1,219 pins
  (`runs/engine_pins.rst`, `doc/budgets.rst`).
- Engine views: the top's flow, its sign-off and its hand-off all time the
  engines by the engine's hand-off views, written one corner a session from
  sign-off's extraction of the routed engine. Release 1.0 signed the top off
  with views from placement estimates.
- Global route: the read-data registers are stitched into the scan chains at
  their bank pins, which cleared the overflow at the banks' spine-side
  corners. 3 edges remain, elsewhere (below).
- Slice setup slack is +0.771 ns, against +1.164 ns in release 1.0, on a path
  inside the result merger. Every other target holds its margin.
- The project's own pending row is named `global_route_overflow`.

## Release 1.1

Release 1.1 is the commit that carries this section. It changes one behaviour:
a dense-row threshold word of 0 gives `SEGMENTS_PER_ROW`, as after reset,
where releases 1.0 and 1.0.1 gave 1 (*Interface of the slice and the engine*,
section on the config words). The change is an ECO on the routed slice of
release 1.0.1, and the frozen design stays as it is: `make` still rebuilds
release 1.0.1 from its RTL, bench, model and scripts, and the ECO's RTL,
model and bench changes are patches in `eco/` that `make eco-sources`
applies to a copy under `build/eco`.

- `make slice-threshold` runs `flow/scripts/eco_threshold.tcl` on the
  signed-off database. It finds the threshold register's load logic by query
  and moves three gate inputs between existing nets: no cell is added, moved
  or removed, and the base layers are those of release 1.0.1. Only the
  touched nets are routed again (`runs/eco_threshold.rst`).
- `signoff/rld_slice_eco.toml` signs the ECO off with the slice's limits, a
  `[frozen]` table against release 1.0.1 and the ECO's own goals, the
  patched bench with coverage and mutants, and equivalence against the
  patched RTL. `make slice-threshold-equivalence` proves the ECO netlist equal
  to the patched RTL and requires it to differ from the released RTL at the
  threshold register alone.
- `make signoff` builds release 1.0.1, signs both levels off, applies the ECO
  and runs all of the above, with flat timing, the drop, the scan shift and
  the GDS cell check of the ECO layout (`signoff_5`, 73 minutes, every step
  passed). `make handoff HANDOFF_LAYOUT=threshold` builds the hand-off views
  with the ECO layout; the engine's views and GDS are those of release 1.0.1.
- After `signoff_5` the ECO target also copies the start's constraints as
  the variant's `6_final.sdc`, which the hand-off reads and which the first
  hand-off of the ECO layout lacked. The layout and what sign-off reads are
  unchanged; the other commits since change records and documents.

Release 1.0 is commit `b3a9f20`. Its files are kept in the history, so
`make signoff` at that commit rebuilds it; that has not been rerun since
`signoff_3`.

## Open items and known weaknesses

Nothing is open in sign-off. `signoff/pending` holds rows of the project's
own: the global route overflow below, and the three clock tree targets of
release 1.2 that flat timing now measures and release 1.1 misses
(`runs/power_recovery.rst`). Still open or noticed:

- Global route ends with 3 gcell edges one track over the reserve, each with
  free tracks: two in the spine centre, where the 8:1 return select and the
  crossbar's request fan-out fill the vertical tracks and the grid's via
  stacks take about 6% of them, and one just below the spine-side pin corner
  of bank 6. Three attempts moved or cleared edges without reaching zero
  (`runs/slice_route.rst`). Detailed routing leaves no violation.
- At the slice's output ports, sign-off's top-alone timing reads more slack
  than flat timing: `res_data[56]` holds by +0.227 ns top alone and by
  +0.082 ns flat at the fast corner. Flat timing is the lower figure and
  passes. Not traced further (`runs/flat_timing.rst`).
- CI's early run of the top no longer reads an engine timing view: the
  slice's sign-off configuration names the routed engine's hand-off views,
  which CI does not build, so that early run leaves the paths through the
  engines unjudged (it says so in a note). The whole runs judge them.
- The slice's hand-off Liberty, in a wrapper with its ports at 0 ns from the
  clock pin, reads -0.116 ns of hold at the fast corner; timed with the
  handed-off constraints the slice passes (`runs/handoff.rst`). Not traced.
- The ECO leaves one inverter (`_19644_`) in place that drives nothing, so
  that the base layers stay those of release 1.0.1.
- The slice is proved equal to its RTL with `test_mode` held at 0 and again
  at 1, never with it changing while the slice runs, and always with
  `scan_en` at 0. Scan shift, and so the clock gates' test enable when it
  opens, rests on the scan shift simulation (`runs/equivalence.rst`).
- Eight mutants that the slice's ports cannot show (`runs/mutants.rst`), and
  a dropped tag word stops the input for up to four cycles (stated in the
  interface).
