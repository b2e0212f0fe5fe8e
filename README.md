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

Every figure below is from `signoff_8`: `make signoff` at `22df981` from a
clean build (`runs/signoff_8.rst`), unless its run is named otherwise. It gave
SIGNOFF PASS at both levels, and every own check of the project passed in the
same run. `signoff_9`, `make signoff` at `28a9706` from an empty build folder
(`runs/signoff_9.rst`), made the same layouts of both levels byte for byte,
the same sign-off rows and the same flat timing report, and passed every step
again, the corrected engine pin check among them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, engine | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `engine_signoff_8` |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `slice_signoff_8` |
| Setup, slow corner with OCV, 8.5 ns | met | engine +1.114 ns, slice +1.307 ns (top alone), flat +1.303 ns | `signoff_8`, `flat_timing_8` |
| Hold, fast corner | met | engine +0.020 ns, slice +0.090 ns, flat +0.020 ns (inside an engine) | same |
| Scan shift at 25 MHz, 40 ns | met | flat +15.526 ns setup, +0.078 ns hold | `flat_timing_8` |
| Scan chains | balanced, no new port | 20 chains of 984 or 985 flops, all shift intact | `signoff_8` |
| Engine pins in the slice | within the engine's constraints in every placement | 0 of 1,260 pins over, at both corners; worst margins +0.011 ns of input transition and 45 fF of output load, at the slow corner | `make engine-pin-check` in `signoff_9` (`runs/engine_pins.rst`) |
| GDS | every cell drawn once | 205 engine and 245 slice cells equal to their source GDS | `make gds-check` in `signoff_8` |
| Bank read, uncontended | 6 cycles at every bank | 6 for all 4 engines x 8 banks, 334 reads in the whole slice | `tests/slice_read_bound`, `tests/xbar_latency` |
| Sustained rate | 970 runs per 1,000 cycles | 981 (workload), 978 (even rows only) | bench, `+case=workload`, `+case=even_rows` |
| Static IR drop | 3% per rail, 1.5% a level | 0.118% VDD, 0.131% VSS, both levels together | `make ir-drop` in `signoff_8` |
| Power, slice with its engines | at most 86.7 mW (release 1.2) | 59.74 mW, from 96.32 mW | `slice_signoff_8`, goal `power_mw` |
| Power, engine | reported | 9.19 mW, from 16.98 mW | `engine_signoff_8` |
| Engine clock insertion, slow | at most 1.40 ns, skew at most 0.15 ns (release 1.2) | 1.133 ns, skew 0.139 ns | `engine_signoff_8`, goals |
| Top clock tree | at most 700 buffers, no delay chains at the leaves (release 1.2) | 490 buffers and inverters (1,370 in release 1.1), no run of more than 2 single-load cells below the trunk | `flat_timing_8` |
| Clock arrival at all 19,684 registers, slow | mean at most 2.60 ns (release 1.2) | mean 1.972 ns (2.969 ns in release 1.1), 1.833 to 2.195 ns, skew 0.362 ns | `flat_timing_8` |
| Engine cells | about 16,000 (ceiling 32,000) | 8,967 synthesized, 8,508 neither buffers nor ties; 13,356 placed | `engine_signoff_8`: `synth_cells`, `logic_cells`, `placed_cells` |
| Top's own cells | about 14,000 (ceiling 28,000) | 16,078 synthesized, 14,817 neither buffers nor ties; 26,530 placed | `slice_signoff_8`: the same figures |
| Engine outline | rectangle, aspect at most 1.5, 52%, at most 953,040 um2 | 1,140 x 836 um, aspect 1.36, 50.2% routed | `engine_signoff_8` |
| Top outline | aspect at most 1.3, plain channels at most 40 um, at most 6,799,160 um2 | 2,360 x 2,881 um, aspect 1.22, channels 25.8 to 39.8 um | `signoff_8` |
| Global route | no overflow | 3 gcell edges one track over the reserve, router clean | `signoff_8` |
| Mutants, coverage | 85% and 70% caught, 90% lines and branches | engine 90%, 95%, 99.1%, 97.6%; slice 93.3%, 95%, 99.5%, 98.1% | `signoff_8` |

The cell figures are sign-off's own, in each level's `report.json`. Figures
that rest on the SRAM macros use the kit's Liberty views at each corner.
Power is sign-off's, at its typical power corner on the bench's workload.

## Using it

The tools that the project needs are on the machine: the `signoff` command
(sign-off of every level), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 PDK in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, Python 3, and
the team's synthesis, place-and-route, simulation and equivalence tools, which
`tools/` names and configures (see `tools/README.rst`).

| Command | What it does |
|---|---|
| `make ci` | The test command. The model's self-test, the crossbar latency test, the slice's bank read bound, the dispatcher counter test, the row controller's close-mark test and the four-state check; both levels' benches with coverage and mutants; the engine through placement, stopping on an untimed endpoint, an unmatched constraint, an illegal macro or an open supply, with its floorplan check, equivalence and early sign-off; and the top's early sign-off on its synthesized netlist |
| `make engine-eco`, `make slice-eco` | A level to GDS, then its post-route ECO stage, whose files sign-off reads |
| `make engine-check-floorplan`, `make slice-check-floorplan` | The floorplan checks of the placed levels |
| `make engine-equivalence`, `make slice-equivalence` | The placed netlist of a level proved equal to its RTL, the slice's once with `test_mode` at 0 and once at 1 |
| `make flat-timing`, `make ir-drop`, `make scan-shift` | Flat timing of both levels, the summed static drop, the scan shift simulation of both routed netlists |
| `make gds-check`, `make engine-pin-check` | Every cell of both levels' GDS against its source GDS; every engine pin of the routed slice against the engine's constraints, at both corners |
| `make antenna-strict` | The kit's antenna rules on the slice's merged GDS, with each diode counted only from the metal that joins it (23 minutes; not a step of `make signoff`) |
| `make power-breakdown` | Power of each level's sign-off run by group and unit, with the slice's engine copies at the engine run's power |
| `make trace-port-hold` | Hold at one result port traced in the top alone, flat, and in the slice's Liberty view (integration notes) |
| `make engine-timing-views` | The routed engine's timing views for the top, from its extracted parasitics (its hand-off views) |
| `make signoff` | Both levels from a clean build, with every check above and the sign-off command on each with `--record`; fails at the end if any step failed |
| `make handoff` | The hand-off views of both levels from the signed-off databases, with manifests, read back once |
| `make engine-picture`, `make slice-picture` | The routed pictures in `doc/images/` |

Build output goes to `build/`, which is never committed.

## RTL freeze

The RTL of release 1.2 is frozen at `1124b51`, the last commit that changed
`rtl/`. Both levels' layouts of `signoff_8` and `signoff_9` are of that RTL.

## Release 1.2

Release 1.2 is the commit that carries this section. Its function is that of
release 1.1: the locked testbench and case files pass unchanged, and no cycle
was added or removed. It recovers power with clock gates and rebuilt clock
trees (*Ourinhos-RLD plan*, section Power; `runs/power_recovery.rst`).

| Target of release 1.2 | Goal | Release 1.1 | Release 1.2 | Judged by |
|---|---|---|---|---|
| Slice power with its engines | at most 86.7 mW | 96.32 mW | 59.74 mW | sign-off goal `power_mw` |
| Engine power | reported | 16.98 mW | 9.19 mW | sign-off |
| Engine clock insertion, slow | at most 1.40 ns | 1.968 ns | 1.133 ns | sign-off goal `clock_latency_ns` |
| Engine clock skew, slow | at most 0.15 ns | 0.090 ns | 0.139 ns | sign-off goal `clock_skew_ns` |
| Top clock buffers and inverters | at most 700 | 1,370 | 490 | `make flat-timing` |
| Delay chains at the top's leaves | none | runs of up to 12 single-load cells | runs of 2 at most | `make flat-timing` |
| Mean arrival at all registers, slow | at most 2.60 ns | 2.969 ns | 1.972 ns | `make flat-timing` |
| Skew over all registers, slow | reported | 0.366 ns | 0.362 ns | `make flat-timing` |

- RTL: every engine FIFO has a clock gate per entry, the directory marks a
  gate per group of 16, and the engine's wide handshake registers a gate
  each (96 gates against 3). At the top, each crossbar request queue entry,
  bank request register and return register, and the dispatcher's capture,
  hold, check, dispatch and closing registers have a gate (77 against 35).
  Each gate's enable is its registers' own load condition, its test enable
  is `scan_en`, and the gate is the register's only enable. The engine
  synthesizes to 8,967 cells from 15,115, because a gate per entry replaces
  each FIFO's write mux.
- Flow: each gate with more sinks than its output drives within the clock
  slew limit is split into placed copies of at most 8 pins and 30 fF. The
  engine's SRAM clock pins hang on a branch of their own, so the tree no
  longer holds every register 1.2 ns behind them. The top's tree is built for
  its registers alone, the engines and banks hang on early branches from the
  trunk, and the delay that the top's registers still need is shared on the
  trunk. The top's repair works to a setup margin of 2.5 ns, because it sees
  the engines through their views and not their 5.5 ns output budgets.
- Equivalence: both levels' proofs start from two cycles of reset, since the
  gate copies have no partner in the RTL, and the slice is proved in
  `test_mode` as well (`runs/equivalence.rst`).
- CI's early run of the top times the paths through the engines again, by
  the placed engine's views.
- Slack moved. Slice setup rose from +0.771 to +1.307 ns top alone (+0.770
  to +1.303 flat), the worst flat setup path is now inside an engine, and the
  merger path that limited release 1.1 gained from the repair margin. Engine
  setup fell from +1.338 to +1.114 ns and engine hold from +0.081 to
  +0.020 ns at the fast corner, on the run buffer's SRAM data inputs, whose
  clock branch now arrives 0.55 to 0.65 ns before the registers. Slice hold
  rose from +0.082 to +0.090 ns.
- The clock groups of sign-off's power rose (engine 4.82 to 5.45 mW, slice
  8.43 to 12.18 mW) while the sequential groups fell (11.07 to 2.82 mW and
  17.48 to 8.52 mW): the gate copies count as clock cells, and the top's
  smaller tree drives them with larger buffers, so the top tree's power did
  not fall. The saving is in the flip-flops' clock pins.
- The hand-off's clock arrivals changed with the trees (*Ourinhos-RLD
  integration notes*).

## Earlier releases

Each release rebuilds from its own commit. The locked files have grown since
these commits. They now hold the limits of the 142.9 MHz grade
(`signoff/rld_engine_143.limits.toml` and `signoff/rld_slice_143.limits.toml`),
which no release commit has, and, since release 1.2, the bench and case files
of release 1.1's threshold rule. The table gives what `signoff lock` reports at
each commit (`runs/earlier_releases_lock.rst`).

| Release | Commit | Command | `signoff lock` at the commit | What the rebuild gives now |
|---|---|---|---|---|
| 1.2 | `28a9706` | `git checkout 28a9706 && git restore --source=1621270 -- signoff/rld_engine_143.limits.toml signoff/rld_slice_143.limits.toml && make signoff` | LOCK FAIL with 2 of 30 files missing, the two grade limits; LOCK PASS once they are restored | Every step as in `signoff_9` (not run again) |
| 1.1 | `aebbd50` | `git checkout aebbd50 && make signoff` | LOCK FAIL with 11 of 30 files missing or changed: the two grade limits, and the bench and case files of release 1.0.1 | SIGNOFF FAIL at the lock group of the engine, the slice and the ECO; the other steps as in `signoff_5` |
| 1.0.1 | `c122c1a` | `git checkout c122c1a && make signoff` | LOCK FAIL with the same 11 files | SIGNOFF FAIL at the lock group of both levels; the other steps as in `signoff_4` |
| 1.0 | `b3a9f20` | `git checkout b3a9f20 && make signoff` | LOCK FAIL with the same 11 files | SIGNOFF FAIL at the lock group of both levels; the other steps as in `signoff_3` |

None of these rebuilds was run again, so the other steps are those of each
release's record. A failed lock group does not stop the other groups of a
sign-off run, and `make signoff` runs every step and fails at the end. The
slice's levels check needs a passing engine run, so it can be expected to
fail along with the engine's lock group. At release 1.2 the plain `git checkout 28a9706 && make
signoff` ends the same way, because the checkout drops the two grade limits,
and restoring them from `1621270` makes the lock pass. The 142.9 MHz files do
not change the 117.6 MHz limits, since no configuration of release 1.2 includes
them, and `signoff/rld_engine.limits.toml` and `signoff/rld_slice.limits.toml`
are equal to the locked ones at every release commit.

Releases 1.0 to 1.1 have no command whose lock passes with their own bench.
Copying the later bench and case files in makes `signoff lock` pass, but those
files expect release 1.1's rule, which release 1.0.1's model does not give in
the dense and random cases, so the bench of that rebuild is expected to fail.
At release 1.1 the ECO's patched copy of the sources equals the locked bench
and case files, but the lock compares the checkout's own copies.

Release 1.1 changed one behaviour by an ECO on the routed slice of release
1.0.1: a dense-row threshold word of 0 gives `SEGMENTS_PER_ROW`, as after
reset (*Interface of the slice and the engine*, section on the config words).
Release 1.2 folds that change into the mainline RTL, model, tests and bench
lists, so the ECO's patches and targets are retired. Release 1.0.1 made every
GDS cell drawn once, closed the engine for its real pin loads and drivers,
and timed the top by the routed engine's views. The runs of each release are
recorded in `runs/`.

## Open items and known weaknesses

Nothing is open in sign-off. `signoff/pending` holds one row of the
project's own, the global route overflow below. Still open or noticed:

- Global route ends with 3 gcell edges one track over the reserve, each with
  free tracks; detailed routing leaves no violation
  (`runs/slice_clock_tree.rst`, `runs/slice_route.rst`).
- The post-route ECO routes one named net of the top again (`_10434_`): its
  wiring is whole in the database, the flow's extraction and LVS, but its DEF
  read back with the driver's segment apart, and sign-off's extraction of the
  DEF found it open (`runs/signoff_7.rst`). The name holds for this layout
  only; a new layout can meet the same reading elsewhere.
- Thin margins: engine hold +0.020 ns at the fast corner, the slice's clock
  slew 147 ps against 150 ps at the typical corner, and +0.011 ns of input
  transition at the engines' `disp_data` pins at the slow corner.
- The engine pin check read the fast extraction at both corners until
  release 1.2 (`runs/engine_pins.rst`); its slow figures of releases 1.0.1
  and 1.1 are slow cells on fast-corner wire, and `signoff_8` ran it so. It
  was fixed, and `signoff_9` ran it at both corners with no pin over.
- The top's clock tree power did not fall with its buffer count (above).
- The engines' registers see the clock 0.19 to 0.23 ns before the top's
  (late arrivals, slow corner), which is most of the 0.362 ns of skew over
  all registers; flat timing across the engine edges passes with it
  (`runs/slice_clock_tree.rst`).
- Equivalence starts from reset at both levels, so states before the first
  reset are not compared; the slice is proved with `test_mode` held at 0 and
  at 1, never changing, and always with `scan_en` at 0. Scan shift rests on
  the scan shift simulation (`runs/equivalence.rst`).
- The hand-off read-back's output setup line for the slice reads +1.724 ns,
  0.21 ns below sign-off's +1.936 ns at `run_ready`; not traced. Its other
  lines now take the worst path of all path groups, and its input line gives
  sign-off's figure (`runs/handoff.rst`, section signoff_9).
- The antenna check with diodes counted where they are joined
  (`make antenna-strict`) found no marker on the slice's GDS of `signoff_9`,
  and 56 on a copy without the top's diodes (`runs/antenna_strict.rst`). It
  is not a step of `make signoff`.
- Mutants that the slice's ports cannot show (`runs/mutants.rst`), and a
  dropped tag word stops the input for up to four cycles (stated in the
  interface).
