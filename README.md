# Ourinhos-RLD

Ourinhos-RLD is the run-length fail-bitmap differencer slice of a memory-tester
fail-analysis ASIC, in IHP SG13G2 at 117.6 MHz (8.5 ns), and from release 1.3 also at 142.9 MHz
(7.0 ns) on the same layouts. It compares each test
insertion's fail bitmap, streamed in as runs of failing columns, with the one
stored from the previous insertion, and streams out what is new, recurring,
healed or dense. The slice (`rld_slice`) holds a dispatcher, a 4x8 crossbar,
eight 512x64 segment banks and a result merger, around four placements of one
hardened engine partition (`rld_engine`), each with a 256x64 run buffer and a
256x16 row directory. From release 1.4 the same source also builds the
2K-window derivative (`rld_slice_2k` around four `rld_engine_2k`), with 2,048
rows in a window, 1024x64 banks and 512x16 directories, at 117.6 MHz; it has
its section below. From release 1.5 every level of both designs holds
spare-cell clusters for a later change on the metal and via layers alone.
Release 1.6 made the first such change, the end word's no-prior flag, on the
spares of both slices, and release 1.7 folds that flag into the mainline
sources, with a new base layout of all four levels whose spares are all free.
Release 1.8 takes the slice's reset on clock edges, so that no port output
moves between edges and no port takes a word while the logic behind it is in
reset, with a new layout of all four levels.

![The routed slice: four engines in the corners, two columns of four banks, the routed spine between them](doc/images/slice_routed.png)

The design is described in `doc/` (start at `doc/index.rst`): the plan, the
port and behaviour specification (`doc/interface.rst`), the port budgets, the
floorplan note on the bank read, the integration notes and the design review
table. Run records are in `runs/`, with the table of runs in `runs/runs.csv`.

## Targets and results

Every figure below is from `signoff_23`: `make signoff` at `558110d` from a
clean clone beside the lock and an empty build folder, which built both
designs of release 1.8 side by side in 45 minutes (`runs/signoff_23.rst`),
unless its run is named otherwise. It gave SIGNOFF PASS for all six
configurations (the released levels at 8.5 and 7.0 ns, the derivative's at
8.5 ns), with the lock check passing in each, and every own check of both
designs passed in the same run. Figures in parentheses leave the spare cells
out. The tables of earlier releases are in their sections below.

| Target | Specification or goal | Released design | Derivative | Run |
|---|---|---|---|---|
| Sign-off, engine | SIGNOFF PASS | SIGNOFF PASS at 8.5 and 7.0 ns, 29 checks | SIGNOFF PASS, 29 checks | `engine_signoff_23`, `engine_143_signoff_23`, `engine_2k_signoff_23` |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS at 8.5 and 7.0 ns, 30 checks | SIGNOFF PASS, 30 checks | `slice_signoff_23`, `slice_143_signoff_23`, `slice_2k_signoff_23` |
| Setup, slow with OCV | met | flat +0.868 ns at 8.5 ns, +0.318 ns at 7.0 ns (`run_ready`); engine +1.182 and +0.682 ns | flat +1.149 ns (bank read stage 4); engine +1.105 ns | `make flat-timing`, sign-off |
| Hold, fast | met, and at least +0.050 ns flat | flat +0.094 ns, slice +0.084 ns, engine +0.144 ns | flat +0.091 ns, slice +0.089 ns, engine +0.146 ns | same |
| Reset of the slice | no port output moves between clock edges; no transfer while the logic behind a port is in reset | ports close on the third edge that takes the fall and open on the fifth that takes the rise, pulses with no edge or one in them included, assertions on | the same | bench, `+case=reset_ports`, `+case=reset_reads`, gate-level runs |
| Scan shift at 25 MHz | met | flat +15.609 ns setup | flat +15.475 ns setup | `make flat-timing` |
| Scan chains | balanced, every flop on a chain | 20 chains of 989 or 990 flops, 882 or 883 in each engine chain, all shift intact | 20 chains of 1,050 or 1,051, 958 in each engine chain, all shift intact | floorplan checks, `make scan-shift` |
| Spare cells | 16 clusters in each engine, four in each strip; about 32 at the top; all free | 16 and 32 clusters, 224 and 448 cells, 3,222 and 6,445 um2, every input tied, every spare flop on a chain, every spare free | the same | floorplan checks, spare lists of `make handoff` after `signoff_23` |
| Hand-off views of all four levels | built with manifests, read back | every view read back, no failure | the same | `make handoff` after `signoff_23` (`runs/signoff_23/handoff_readback.txt`) |
| Equivalence, both levels, the slice at `test_mode` 0 and 1, control rule on | proved | engine and slice proved, the slice from six ticks of reset | engine and slice proved | `make engine-equivalence slice-equivalence` |
| No-prior flag's paths (setup at slow, hold at fast) | met | from `cfg_prior_valid` to the flag +6.209 ns, on to the merge register +6.684 ns at 8.5 ns (+4.709 and +5.184 ns at 7.0 ns); hold +0.522 and +0.365 ns | +5.978 and +7.071 ns; hold +0.524 and +0.263 ns | `make flag-paths` |
| Engine pins in the slice | none over, both corners | none over; +0.0263 ns and +58.52 fF least margins (slow) | none over; +0.0251 ns and +77.43 fF | `make engine-pin-check` |
| GDS | every cell drawn once | 209 engine and 248 slice cells equal to their source | 221 and 253 | `make gds-check` |
| Static IR drop | 3% per rail, 1.5% a level | 0.131% VDD, 0.139% VSS at 8.5 ns; 0.159% and 0.168% at 7.0 ns | 0.152% VDD, 0.136% VSS | `make ir-drop` |
| Power, slice with its engines | at most 86.7 mW | 65.89 mW at 8.5 ns, 80.00 mW at 7.0 ns | 74.47 mW | goal `power_mw` |
| Engine clock insertion, slow | at most 1.40 ns, skew at most 0.15 ns | 1.099 ns, skew 0.128 ns | 1.156 ns, skew 0.130 ns | goals |
| Top clock tree | at most 700 cells, runs of 2 at most | 531, runs of 2 | 594, runs of 2 | `make flat-timing` |
| Mean clock arrival, all registers, slow | at most 2.60 ns | 1.864 ns over 19,784 registers, skew 0.265 ns | 2.259 ns over 21,014, skew 0.499 ns | same |
| Clock pin slew, typical, 7.0 ns | at most 135 ps | slice 128.9 ps, engine 103.4 ps | (8.5 ns only) | sign-off `clock_slew_ps` |
| Engine utilization, routed | 52% in the locked outline | 52.4% (52.0%) | 52.2% (51.8%) | sign-off's cell area |
| Engine cells | about 16,000 (ceiling 32,000) | 8,916 synthesized, 8,468 neither buffers nor ties; 14,604 placed (14,380) | 10,090, 9,593; 15,932 (15,708) | `synth_cells`, `logic_cells`, `placed_cells` |
| Top's own cells | about 14,000 (ceiling 28,000) | 16,015 synthesized, 14,761 neither buffers nor ties; 28,215 placed (27,767) | 16,074, 14,950; 28,306 (27,858) | same |
| Outlines | locked | engine 1,140 x 836 um, top 2,360 x 2,881 um | engine 1,140 x 923 um, top 3,225 x 2,798 um | sign-off `die_area_um2` |
| Global route | no overflow | 4 gcell edges one track over the reserve, router clean | 15 edges, router clean | slice flow (pending) |
| Sustained rate, with consecutive rows spread over the four engines | 970 (released), 980 (derivative) runs per 1,000 cycles | 981 | 990 | bench, `+case=workload` |
| Antenna, diodes counted where joined | no marker | 0 markers on the slice GDS | 0 markers | `make antenna-strict` after `signoff_23` (`runs/antenna_strict.rst`) |
| Mutants, coverage | 85% and 70% caught, 90% lines and branches | engine 90%, 95%, 99.1%, 97.6%; slice 96.7%, 95%, 99.5%, 98.2% | engine the same; slice 100%, 95%, 99.5%, 98.2% | sign-off |

The cell figures are sign-off's own, in each level's `report.json`; the
utilization counts the cells and SRAMs over the core. Figures that rest on
the SRAM macros use the kit's Liberty views at each corner. Power is
sign-off's, at its typical power corner on the bench's workload, run at the
grade's period. The engines' layouts are those of release 1.5, byte for
byte, so their rows are release 1.5's figures as well, but for power, whose
workload run is two cycles longer with the longer reset.

## Using it

The tools that the project needs are on the machine: the `signoff` command
(sign-off of every level), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 PDK in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, Python 3, and
the team's synthesis, place-and-route, simulation and equivalence tools, which
`tools/` names and configures (see `tools/README.rst`).

| Command | What it does |
|---|---|
| `make ci` | The test command. The model's self-test, the bank map test, the crossbar latency test, the slice's bank read bound, the dispatcher counter test, the row controller's close-mark test and the four-state check; both levels' benches with coverage and mutants; the engine through placement, stopping on an untimed endpoint, an unmatched constraint, an illegal macro or an open supply, with its floorplan check, equivalence and early sign-off; the top's early sign-off on its synthesized netlist; and every document parsed |
| `make engine-eco`, `make slice-eco` | A level to GDS, then its post-route ECO stage, whose files sign-off reads; the ECO routes again every net whose DEF reads apart when extracted and fails if one remains |
| `make engine-check-floorplan`, `make slice-check-floorplan` | The floorplan checks of the placed levels, with the spare cells' rules |
| `make bank-map` | Every window offset through the RTL's own row map, against the model's |
| `make engine-equivalence`, `make slice-equivalence` | The placed netlist of a level proved equal to its RTL, the slice's once with `test_mode` at 0 and once at 1 |
| `make flag-paths` | Setup and hold of the no-prior flag's paths, from `cfg_prior_valid` to the flag register and on to the merge register, at both grades and corners |
| `make check-docs` | Every document of `doc/` and `runs/` parsed, failing on an error (a step of `make ci`) |
| `python3 tests/cases/check_fold.py` | The case files of both designs against release 1.5's: stimulus unchanged, expected files apart only in bit 59 of end words (`runs/fold_cases.rst`) |
| `make flat-timing`, `make ir-drop`, `make scan-shift` | Flat timing of both levels at both grades (8.5 and 7.0 ns, `build/flat/117` and `build/flat/143`), with the hold bar of 0.050 ns; the summed static drop; the scan shift simulation of both routed netlists |
| `make gds-check`, `make engine-pin-check` | Every cell of both levels' GDS against its source GDS; every engine pin of the routed slice against the engine's constraints, at both corners and both grades |
| `make antenna-strict` | The kit's antenna rules on the slice's merged GDS, with each diode counted only from the metal that joins it (23 minutes; not a step of `make signoff`) |
| `make power-breakdown`, `make power-breakdown POWER_GRADE=143` | Power of each level's sign-off run by group and unit, with the slice's engine copies at the engine run's power, at 8.5 or 7.0 ns |
| `make trace-port-hold` | Hold at one result port traced in the top alone, flat, and in the slice's Liberty view (integration notes) |
| `make trace-output-setup` | Output setup at `run_ready` traced on the signed-off layout and on the hand-off views (integration notes) |
| `python3 scripts/slack_classes.py build/signoff/rld_slice_143` | The worst setup and hold of each class of endpoint in a slice sign-off run (timing closure record) |
| `make engine-timing-views` | The routed engine's timing views for the top, from its extracted parasitics (its hand-off views) |
| `make signoff` | Both designs from a clean build, side by side, with the checks above (but the case check, the antenna check and the traces) and the sign-off command on all six base configurations (the released levels at 8.5 and at 7.0 ns, the derivative's at 8.5 ns), all with `--record`, and the flag's paths; fails at the end if any step failed (45 minutes in `signoff_23`) |
| `VARIANT=_2k` | On any target above, the 2K-window derivative's levels instead of the released ones (`make slice-eco VARIANT=_2k`), in folders of their own |
| `make slice-route-trial VARIANT=_2k` | The derivative top's global route with its bank, engine and pin nets alone, which decided its floorplan |
| `make handoff` | The hand-off views of both levels from the signed-off databases, the spare lists among them (each spare free or used), with manifests, read back once |
| `make engine-picture`, `make slice-picture` | The routed pictures in `doc/images/`, with the spare clusters marked |

Build output goes to `build/`, which is never committed.

## RTL freeze

The RTL of release 1.3 is frozen at `3f218b6` (lever F1 of the 142.9 MHz
plan). The layouts of `signoff_14` are of that RTL. Release 1.2's RTL was
frozen at `1124b51`. The derivative's RTL is frozen at `0022ba6`, the last
commit that changed `rtl/`; that commit leaves the released design's
synthesized netlists as they were at `3f218b6`, byte for byte, so both
designs' layouts of `signoff_16` are of the RTL at `0022ba6`.

The spare base of release 1.5 is frozen at `c0bd422`: the RTL of `0022ba6`,
and the flow scripts, settings and constraints of `c0bd422`, from which
`make signoff` built the layouts of `signoff_18`. Later commits of this
release changed only records, documents, pictures and `signoff/pending`. A
metal-only change of the next release starts from the routed databases that
`make` rebuilds from this freeze, and leaves its files as they are.

Release 1.7 is frozen at `c964b3b` for both designs: the RTL of `adfa9ee`,
which folds in the no-prior flag, and the flow scripts, settings and
constraints of `c964b3b`, from which `make signoff` built the layouts of
`signoff_21`. Later commits of this release change only records, documents,
pictures and `signoff/pending`.

Release 1.8 is frozen at `558110d` for both designs: the RTL of `47b5f17`,
which takes the reset on clock edges, and the flow scripts, settings and
constraints of `a14a345` (the last change to them, comments of the SDC),
from which `make signoff` built the layouts of `signoff_23`. Later commits of
this release change only records, documents, pictures and `signoff/pending`.

## Release 1.8: the reset taken on clock edges

Release 1.7's reset had two faults in both slices (`runs/reset_edges.rst`).
`rst_n` cleared the port registers at the instant it fell, so `run_ready`,
`res_valid` and `res_data` moved anywhere in the cycle, outside their port
budgets, at neighbours that the slice's reset does not reset. And the
crossbar's read-bound assertion fired after a reset pulse with no clock edge
in it, or one, while bank reads were in flight, since its history reached
back across the reset. Release 1.8 mends both, lays out all four levels
again, and signs off in all six configurations (`signoff_23`, table above).

- RTL (`47b5f17`): `rld_reset_sync` catches `rst_n` in its two clearing
  stages and passes it through three plain flops, so the reset moves only on
  clock edges. `run_ready`, `res_valid` and `res_data` take a synchronous
  reset from the fourth stage, at the edge at which the fifth clears the rest
  of the slice and the engines. The read-bound assertion judges an attempt
  only when no reset lies in its five edges of history. The engines' RTL did
  not change.
- Behaviour (*Interface of the slice and the engine*, section Reset): the
  ports work on until the third edge that takes the fall and open on the
  fifth that takes the rise, which at the `clk` pin are the second to fourth
  and the fourth to sixth edges. A pulse of 1 ns or more resets, one with no
  clock edge in it included, and `clk` must run. At power-up the ports are
  unknown until they first close.
- Tests: the bench checks the new port rules and that no port output moves
  between edges, with a reset pulse op timed within a cycle and the cases
  `reset_reads` and `reset_ports` in both designs, each seen to fail on
  release 1.7's RTL, and `heal_all` for four mutants that survived. Each
  bench keeps twelve runs. The first whole run, `signoff_22`, failed every
  gate-level run on a fault of the bench's new edge check, which judged a
  legal move at the first edge from a random start against the second; the
  check was mended (`558110d`) and `signoff_23` passed.
- Flow: the scan stitch keeps every synchronizer stage from the second on
  behind a free-clock functional flop, and the slice's own equivalence proof
  starts from six ticks of reset (`EQUIVALENCE_RESET_CYCLES`).
- Documents: besides the reset, seven statements of the interface and the
  plan were corrected where the design was right (bit 59, when input resumes
  after a tag word, dropped words before the first tag word, the zero bits of
  result words, the stop at a tag word, the row order that the sustained rate
  needs), and the design review has rows 57 to 67.
- No ECO or metal change was made, so no script of one was retired.

The top's own figures against release 1.7:

| Top | Released, 1.7 | Released, 1.8 | Derivative, 1.7 | Derivative, 1.8 |
|---|---|---|---|---|
| Cells synthesized, registers | 16,089, 5,629 | 16,015, 5,632 | 16,156, 5,651 | 16,074, 5,654 |
| Cells placed, with the spares | 28,526 | 28,215 | 27,734 | 28,306 |
| Cell area | 631,948 um2 | 610,226 um2 | 616,031 um2 | 618,190 um2 |
| Flat setup, 8.5 ns; flat hold | +1.416 ns; +0.108 ns | +0.868 ns; +0.094 ns | +1.084 ns; +0.072 ns | +1.149 ns; +0.091 ns |
| Top tree cells | 521 | 531 | 672 | 594 |
| Power, 8.5 ns | 63.20 mW | 65.89 mW | 75.32 mW | 74.47 mW |
| Global route, edges over the reserve | 5 | 4 | 6 | 15 |

The released top's worst flat path is now `run_ready`, whose flop drives five
loads with a slow edge ahead of the output buffer (+0.318 ns at 7.0 ns). Its
power rose by 2.69 mW with a tree of 466 buffers and 65 inverters against
216 and 305, which was not traced further (`runs/signoff_23.rst`).

## Release 1.7: the no-prior flag in the mainline

Release 1.7 takes release 1.6's no-prior flag into the mainline sources and
builds a new base of all four levels from them (*Ourinhos-RLD plan*, section
Folding the flag into the mainline; `runs/fold_no_prior.rst`). The function
is release 1.6's: bit 59 of the end-of-insertion word is 1 when the closed
insertion had no prior (*Interface of the slice and the engine*, section
Result words). It signs off in all six configurations (`signoff_21`,
Figures of release 1.7 below).

- Sources (`adfa9ee`): release 1.6's patches of the RTL, model and self-test,
  case generator, bench and design lists, applied without fuzz. The folded
  RTL is byte for byte the patched RTL that release 1.6 built. The merger's
  `end_prior` register is now built by synthesis from ordinary cells, and the
  branch of `cfg_prior_valid` is buffered by repair like any other net. The
  engines' RTL did not change.
- Cases: every case file of both designs was written again. Every stimulus
  file is release 1.5's byte for byte, and every expected file differs from
  release 1.5's only in bit 59 of end words (`tests/cases/check_fold.py`,
  run once and recorded in `runs/fold_cases.rst`; it fails on a copy with
  one other bit changed). The `no_prior` case runs in the mainline list as
  `+case=close +then=no_prior`, so each bench keeps its twelve runs.
- Retired (`bf11ae8`): the patches of `eco/`, the flow variant `no_prior` and
  its ECO script, the configurations `rld_slice_eco`, `rld_slice_eco_143` and
  `rld_slice_2k_eco`, their make targets and the hand-off's
  `HANDOFF_LAYOUT`. Release 1.6's ECO layouts build from `42f58c2`
  (`git checkout 42f58c2 && make signoff`, as in `signoff_20`; not run again
  in release 1.7).
- Layouts: the engines came out as release 1.5's, the same DEF and GDS files.
  The tops were built again; each takes one register more, and the released
  top 11 synthesized cells more, the derivative's 85. The spares stay as
  placed in release 1.5, all free. `make flag-paths` times the flag's two
  stretches at both grades and corners (table above).
- Engine pins: the top's post-route ECO now reads each engine port's own
  figure from the engine pin check's table. An input within 0.035 ns of its
  transition gets a `buf_8` and a stronger cell ahead of it, and an output
  within 50 fF of its load, with the flow's wire counted 1.15 times as
  sign-off extracts it, a buffer beside its pin (`runs/engine_pins.rst`).
  The least input margin rose from +0.0086 to +0.0263 ns in the released
  slice, and the least output margin from +26.48 to +53.59 fF; in the
  derivative they rose from +0.0139 ns and +33.73 fF in the fold's first
  build to +0.0226 ns and +57.04 fF (+0.0300 ns and +42.57 fF in release
  1.5).
- Global route overflow: traced to its cause in both tops, with two attempts
  that did not lower it (`runs/route_overflow_17.rst`). It stays pending.
- Checks: `make check-docs` parses every document in `make ci`, and the
  flow's message numbers used twice have numbers of their own.

The top's own figures against release 1.5:

| Top | Released, 1.5 | Released, 1.7 | Derivative, 1.5 | Derivative, 1.7 |
|---|---|---|---|---|
| Cells synthesized, registers | 16,078, 5,628 | 16,089, 5,629 | 16,071, 5,650 | 16,156, 5,651 |
| Cells placed, with the spares | 27,515 | 28,526 | 28,236 | 27,734 |
| Cell area | 605,712 um2 | 631,948 um2 | 623,952 um2 | 616,031 um2 |
| Flat setup, 8.5 ns; flat hold | +1.477 ns; +0.100 ns | +1.416 ns; +0.108 ns | +1.120 ns; +0.106 ns | +1.084 ns; +0.072 ns |
| Top tree cells | 623 | 521 | 571 | 672 |
| Power, 8.5 ns | 63.53 mW | 63.20 mW | 76.54 mW | 75.32 mW |
| Global route, edges over the reserve | 4 | 5 | 13 | 6 |

### Figures of release 1.7

Every figure below is from `signoff_21`: `make signoff` at `c964b3b` from a
clean clone beside the lock and an empty build folder, which built both
designs of release 1.7 side by side in 57 minutes (`runs/signoff_21.rst`),
unless its run is named otherwise. It gave SIGNOFF PASS for all six
configurations, and every own check of both designs passed in the same run.
Figures in parentheses leave the spare cells out.

| Target | Specification or goal | Released design | Derivative | Run |
|---|---|---|---|---|
| Sign-off, engine | SIGNOFF PASS | SIGNOFF PASS at 8.5 and 7.0 ns, 29 checks | SIGNOFF PASS, 29 checks | `engine_signoff_21`, `engine_143_signoff_21`, `engine_2k_signoff_21` |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS at 8.5 and 7.0 ns, 30 checks | SIGNOFF PASS, 30 checks | `slice_signoff_21`, `slice_143_signoff_21`, `slice_2k_signoff_21` |
| Setup, slow with OCV | met | flat +1.416 ns at 8.5 ns, +0.518 ns at 7.0 ns (bank read stage 4); engine +1.182 and +0.682 ns | flat +1.084 ns (bank read stage 4); engine +1.105 ns | `make flat-timing`, sign-off |
| Hold, fast | met, and at least +0.050 ns flat | flat +0.108 ns, slice +0.108 ns, engine +0.144 ns | flat +0.072 ns, slice +0.097 ns, engine +0.146 ns | same |
| Scan shift at 25 MHz | met | flat +15.731 ns setup | flat +15.088 ns setup | `make flat-timing` |
| Scan chains | balanced, every flop on a chain | 20 chains of 989 flops, 882 or 883 in each engine chain, all shift intact | 20 chains of 1,050 or 1,051, 958 in each engine chain, all shift intact | floorplan checks, `make scan-shift` |
| Spare cells | 16 clusters in each engine, four in each strip; about 32 at the top; all free | 16 and 32 clusters, 224 and 448 cells, 3,222 and 6,445 um2, every input tied, every spare flop on a chain, every spare free | the same | floorplan checks, spare lists of `make handoff` after `signoff_21` |
| Hand-off views of all four levels | built with manifests, read back | every view read back, no failure | the same | `make handoff` after `signoff_21` (`runs/signoff_21/handoff_readback.txt`) |
| Equivalence, both levels, the slice at `test_mode` 0 and 1, control rule on | proved | engine and slice proved | engine and slice proved | `make engine-equivalence slice-equivalence` |
| No-prior flag's paths (setup at slow, hold at fast) | met | from `cfg_prior_valid` to the flag +5.064 ns, on to the merge register +6.663 ns at 8.5 ns (+3.564 and +5.163 ns at 7.0 ns); hold +0.801 and +0.371 ns | +6.043 and +7.115 ns; hold +0.518 and +0.235 ns | `make flag-paths` |
| Engine pins in the slice | none over, both corners | none over; +0.0263 ns and +53.59 fF least margins (slow) | none over; +0.0226 ns and +57.04 fF | `make engine-pin-check` |
| GDS | every cell drawn once | 209 engine and 251 slice cells equal to their source | 221 and 252 | `make gds-check` |
| Static IR drop | 3% per rail, 1.5% a level | 0.132% VDD, 0.149% VSS at 8.5 ns; 0.161% and 0.181% at 7.0 ns | 0.128% VDD, 0.102% VSS | `make ir-drop` |
| Power, slice with its engines | at most 86.7 mW | 63.20 mW at 8.5 ns, 76.74 mW at 7.0 ns | 75.32 mW | goal `power_mw` |
| Engine clock insertion, slow | at most 1.40 ns, skew at most 0.15 ns | 1.099 ns, skew 0.128 ns | 1.156 ns, skew 0.130 ns | goals |
| Top clock tree | at most 700 cells, runs of 2 at most | 521, runs of 2 | 672, runs of 2 | `make flat-timing` |
| Mean clock arrival, all registers, slow | at most 2.60 ns | 1.919 ns over 19,781 registers, skew 0.408 ns | 2.070 ns over 21,011, skew 0.255 ns | same |
| Clock pin slew, typical, 7.0 ns | at most 135 ps | slice 128.2 ps, engine 103.4 ps | (8.5 ns only) | sign-off `clock_slew_ps` |
| Engine utilization, routed | 52% in the locked outline | 52.4% (52.0%) | 52.2% (51.8%) | sign-off's cell area |
| Engine cells | about 16,000 (ceiling 32,000) | 8,916 synthesized, 8,468 neither buffers nor ties; 14,604 placed (14,380) | 10,090, 9,593; 15,932 (15,708) | `synth_cells`, `logic_cells`, `placed_cells` |
| Top's own cells | about 14,000 (ceiling 28,000) | 16,089 synthesized, 14,807 neither buffers nor ties; 28,526 placed (28,078) | 16,156, 14,866; 27,734 (27,286) | same |
| Outlines | locked | engine 1,140 x 836 um, top 2,360 x 2,881 um | engine 1,140 x 923 um, top 3,225 x 2,798 um | sign-off `die_area_um2` |
| Global route | no overflow | 5 gcell edges one track over the reserve, router clean | 6 edges, router clean | slice flow (pending) |
| Sustained rate, with consecutive rows spread over the four engines | 970 (released), 980 (derivative) runs per 1,000 cycles | 981 | 990 | bench, `+case=workload` |
| Antenna, diodes counted where joined | no marker | 0 markers on the slice GDS | 0 markers | `make antenna-strict` after `signoff_21` (`runs/antenna_strict.rst`) |
| Mutants, coverage | 85% and 70% caught, 90% lines and branches | engine 90%, 95%, 99.1%, 97.6%; slice 93.3%, 95%, 99.5%, 98.2% | engine the same; slice 100%, 90%, 99.5%, 98.2% | sign-off |

## Release 1.6: the no-prior flag, by ECO

From release 1.6 bit 59 of the end-of-insertion word is 1 when the closed
insertion had no prior, so that software can tell an insertion classified
without a prior after a reset of the slice in mid-test (*Interface of the
slice and the engine*, section Result words). The change is made in both
designs as a metal-only ECO on the spare cells of release 1.5's routed
slices (*Ourinhos-RLD plan*, section The no-prior flag; `runs/eco_no_prior.rst`).
The engines were untouched, and the mainline RTL kept release 1.5's
behaviour until release 1.7 folded the change into it. At `42f58c2`, the
last commit of this release, `make` rebuilds the release 1.5 bases from the
frozen sources, the patches of `eco/` give the patched RTL, model, case
generator, bench and design descriptions under `build/eco`, and `make
signoff` builds and signs off the ECO layouts. Every command and file this
section names is of that commit; release 1.7 retired them.

The ECO script (`flow/scripts/eco_no_prior.tcl`, `make slice-no-prior`,
flow variant `no_prior`) finds the merge register's bit 59, `close_req`,
`cfg_prior_valid` and `send_end` by query, and joins one spare cluster's flop,
mux, AOI21 (or two NOR2s) and inverter, and one spare `sg13g2_buf_8` for the
branch of `cfg_prior_valid`, to them in place of their ties. Only the touched
nets are routed again.

| Target | Goal | `rld_slice_eco` (8.5 ns), `rld_slice_eco_143` (7.0 ns) | `rld_slice_2k_eco` | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at both grades, 31 checks | SIGNOFF PASS, 31 checks | `signoff_20` |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | `[frozen]` of each configuration, `signoff_20` |
| Nets rerouted | at most 100 | 17 | 14 | same |
| Ports, pins, pin order, outline, placement, base layers, clock tree, TopVia1 to TopMetal2 | unchanged | all 11 items kept | all 11 kept | same |
| Own proof against the patched RTL | equivalent | equivalent at `test_mode` 0 and 1 (at 1 with the control rule off) | the same | `make slice-no-prior-equivalence` in `signoff_20` |
| Own proof against the released RTL | differs at the flag alone | one failing point, bit 59 of the merge register | the same | same |
| Flat setup, slow | met | +1.477 ns at 8.5 ns, +0.466 ns at 7.0 ns | +1.120 ns | `make no-prior-checks` in `signoff_20` |
| Flat hold, fast | at least +0.050 ns | +0.100 ns | +0.106 ns | same |
| The ECO's paths (setup, hold) | met | +3.094 ns at 8.5 ns, +1.594 ns at 7.0 ns; +0.256 ns | +2.674 ns; +0.258 ns | `make no-prior-paths` in `signoff_20` |
| Scan shift, used spare flop on its chain | every chain intact | 20 chains intact | 20 chains intact | `signoff_20` |
| Engine pins | none over | none over, +0.0086 ns and +26.48 fF | none over, +0.0300 ns and +42.57 fF | same |
| Static drop, VDD | 1.5% a level | 0.131%, 0.159% at 7.0 ns | 0.190% | same |
| Power | at most 86.7 mW (8.5 ns) | 63.52 mW, 77.13 mW at 7.0 ns | 76.53 mW | same |
| Sustained rate | 970, 980 | 981 | 990 | patched bench, sign-off's bench check |
| GDS cells | equal to source | 251 cells, 0 mismatches | 253 cells, 0 mismatches | same |
| Hand-off views | built with manifests, read back | every view read back; 5 spares used | every view read back; 6 spares used | `make handoff HANDOFF_LAYOUT=no_prior` after `signoff_20` |

`signoff_20` is `make signoff` at `bc1dc9d` from a clean clone beside the
lock, from an empty build folder: 101 minutes for both designs' release 1.5
bases, their sign-off, both ECOs, their proofs and own checks, and all nine
configurations with `--record`, ending with exit 0 (`runs/eco_no_prior.rst`,
section signoff_20, and `runs/eco_no_prior/signoff_20_summary.txt`):

    SIGNOFF PASS rld_engine, rld_engine_143, rld_engine_2k: 29 passed each
    SIGNOFF PASS rld_slice, rld_slice_143, rld_slice_2k: 30 passed each
    SIGNOFF PASS rld_slice_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS rld_slice_eco_143: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS rld_slice_2k_eco: 31 passed; not applicable: rebuilt, faults, record
    every sign-off step passed

The lock check passed in all nine. The bases' and the ECO layouts' DEFs are
byte for byte those of `signoff_18` and `eco_no_prior_2`, and the figures
that `--record` wrote are unchanged. The run before it, `signoff_19` at
`9c84292`, had failed `rld_slice_eco` and `rld_slice_eco_143` in sign-off's
electrical group: the flag flop's reset had joined a reset net that then
drove 9 loads, against the library's fanout limit of 8. The fix (`4b7543c`)
takes the nearest merger reset net with fewer than eight loads.

The hand-off views of the ECO layouts come from `make handoff
HANDOFF_LAYOUT=no_prior` (with `VARIANT=_2k` for the derivative); after
`signoff_20` both sets were built with their manifests and read back, and
the spare lists give the used spares as such. `make slice-eco-picture`
draws the ECO's nets (red: new nets; blue: functional nets joined and routed
again; orange: nets the router moved; outlined: used spares):

![The release 1.6 ECO in the released slice: cluster 13 beside the merger and the spare buffer of cluster 18 on the tap of cfg_prior_valid](doc/images/slice_eco.png)

![The release 1.6 ECO in the derivative: cluster 06 and the spare buffer of cluster 15](doc/images/slice_2k_eco.png)

## Release 1.5: spare cells

Release 1.5 is a new base layout of all four levels with spare-cell clusters,
so that a later change of the function can be made on the metal and via
layers alone (*Ourinhos-RLD plan*, section Spare cells and the no-prior flag).
The RTL stays at `0022ba6` and only the flow changed. The base signs off in
all six configurations (`signoff_18`, Figures of release 1.5 below), and is frozen at
`c0bd422` (RTL freeze, above). One `make signoff` of both designs took 54
minutes.

![The routed engine with its 16 spare clusters marked in red, four in each scan strip above the SRAMs](doc/images/engine_routed.png)

| Level | Clusters | Cells | Area | Where |
|---|---|---|---|---|
| `rld_engine`, `rld_engine_2k` | 16 | 224 | 3,222 um2 | a grid of four in each scan strip, over the rows above the SRAMs |
| `rld_slice`, `rld_slice_2k` | 32 | 448 | 6,445 um2 | eight over the crossbar's queues, four beside the dispatcher, four beside the return select, eight over the merger, one in front of each bank |

A cluster holds two each of NAND2, NOR2, inverter and 2:1 mux, an AOI21, an
OAI21, an `sg13g2_buf_8` and one scan flop, with its own tie-low and
tie-high cells. Every spare input is tied, the gates' outputs are open, and
the gates and ties are dont_touch. The flops hang on the ungated clock and
are on the scan chains like any other flop. Each level's spare list
(`<level>_spares.csv`) is a hand-off view, gives each spare as free or used,
and the integration notes say how a change finds and uses the spares.

What changed:

- Flow: `flow/scripts/spare_cells.tcl` places the clusters in the hook after
  the first global placement, ahead of the stitch, finds its places by query
  and locks them (`runs/spare_cells.rst`). The top's stitch sizes its engine
  segments from the engine's new chain length so that all 20 chains lie
  within one flop, and keeps spare flops from the place ahead of the reset
  synchronizer's second stage. The hold script before global placement works
  round the spares. The released top's tree aims its leaves at 150 ps, as the
  derivative's does, which took its tree from 742 to 623 cells
  (`runs/signoff_18.rst`).
- Checks: the floorplan checks read the flow's placed database and hold each
  level to its spare rules, with every new rule seen to fail on a broken
  database; the top's check walks the chains, and a logic channel is judged
  over its own stretch beside its bank pair. The power breakdown has a line
  for the spares, and the hand-off reads the spare lists back.
- Tests: `tests/bank_map` sends every offset of both designs through the
  RTL's own row map and compares it with the model's, and fails on a changed
  map in either.
- Records: `runs/spare_cells.rst`, `runs/signoff_18.rst`,
  `runs/slice_2k_equivalence.rst`, `runs/slice_power_rise.rst`; design review
  rows 40 to 42 (the plan review's findings 24 to 26); the integration notes'
  section on spare cells.

The open items of release 1.4:

- The derivative top's own equivalence proof now ends equal at `test_mode` 0
  and 1. Traced by structure on release 1.4's layout, the register that the
  proof stopped on (`u_merge.g_queue[1].u_queue.head_data[38]`) and its gate
  copy are sound, and the verdict followed register names alone. On the
  spare base the unchanged proof pairs registers by behaviour and concludes;
  the proof's limit is still there (`runs/slice_2k_equivalence.rst`).
- The RTL's bank map is now compared with the model's for every offset of
  both designs.
- The floorplan check judges a logic channel beside its bank pair.
- The released slice's power rise of release 1.3 (59.74 to 66.99 mW at
  8.5 ns) came from the clock network, mostly the clock gates split at 25 fF
  for the 7.0 ns grade. The derivative's rise on the spare base (71.51 to
  76.54 mW) came from the sense of the clock at its top tree's leaves
  (`runs/slice_power_rise.rst`).

### Figures of release 1.5

Every figure below is from `signoff_18`: `make signoff` at `c0bd422` from an
empty build folder, which built both designs of release 1.5 side by side in
54 minutes (`runs/signoff_18.rst`), unless its run is named otherwise. It gave
SIGNOFF PASS for all six configurations (the released levels at 8.5 and
7.0 ns, the derivative's at 8.5 ns), and every own check of both designs
passed in the same run. Figures in parentheses leave the spare cells out. The
tables of earlier releases are in their sections below, and the ECO layouts
of release 1.6 have their own table in its section. Release 1.6's whole
`make signoff` (`signoff_20`, at `bc1dc9d`, 101 minutes) rebuilt these
release 1.5 bases as the same DEF files, with the same sign-off figures, and
signed off all nine configurations, the six above and the three ECO
layouts.

| Target | Specification or goal | Released design | Derivative | Run |
|---|---|---|---|---|
| Sign-off, engine | SIGNOFF PASS | SIGNOFF PASS at 8.5 and 7.0 ns, 29 checks | SIGNOFF PASS, 29 checks | `engine_signoff_18`, `engine_143_signoff_18`, `engine_2k_signoff_18` |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS at 8.5 and 7.0 ns, 30 checks | SIGNOFF PASS, 30 checks | `slice_signoff_18`, `slice_143_signoff_18`, `slice_2k_signoff_18` |
| Setup, slow with OCV | met | flat +1.477 ns at 8.5 ns, +0.466 ns at 7.0 ns (bank read stage 4); engine +1.182 and +0.682 ns | flat +1.120 ns (bank read stage 4); engine +1.105 ns | `make flat-timing`, sign-off |
| Hold, fast | met, and at least +0.050 ns flat | flat +0.100 ns, slice +0.100 ns, engine +0.144 ns | flat +0.106 ns, slice +0.105 ns, engine +0.146 ns | same |
| Scan shift at 25 MHz | met | flat +15.755 ns setup | flat +14.944 ns setup | `make flat-timing` |
| Scan chains | balanced, every flop on a chain | 20 chains of 988 or 989 flops, 882 or 883 in each engine chain, all shift intact | 20 chains of 1,050 or 1,051, 958 in each engine chain, all shift intact | floorplan checks, `make scan-shift` |
| Spare cells | 16 clusters in each engine, four in each strip; about 32 at the top | 16 and 32 clusters, 224 and 448 cells, 3,222 and 6,445 um2, every input tied, every spare flop on a chain | the same | floorplan checks, spare lists |
| Equivalence, both levels, the slice at `test_mode` 0 and 1 | proved | engine and slice proved | engine and slice proved | `make engine-equivalence slice-equivalence` |
| Engine pins in the slice | none over, both corners | none over; +0.0086 ns and +26.48 fF least margins (slow) | none over; +0.0300 ns and +42.57 fF | `make engine-pin-check` |
| GDS | every cell drawn once | 209 engine and 251 slice cells equal to their source | 221 and 253 | `make gds-check` |
| Static IR drop | 3% per rail, 1.5% a level | 0.131% VDD, 0.138% VSS at 8.5 ns; 0.159% and 0.167% at 7.0 ns | 0.190% VDD, 0.203% VSS | `make ir-drop` |
| Power, slice with its engines | at most 86.7 mW | 63.53 mW at 8.5 ns, 77.13 mW at 7.0 ns | 76.54 mW | goal `power_mw` |
| Engine clock insertion, slow | at most 1.40 ns, skew at most 0.15 ns | 1.099 ns, skew 0.128 ns | 1.156 ns, skew 0.130 ns | goals |
| Top clock tree | at most 700 cells, runs of 2 at most | 623, runs of 2 | 571, runs of 2 | `make flat-timing` |
| Mean clock arrival, all registers, slow | at most 2.60 ns | 1.881 ns over 19,780 registers, skew 0.315 ns | 2.090 ns over 21,010, skew 0.415 ns | same |
| Engine utilization, routed | 52% in the locked outline | 52.4% (52.0%) | 52.2% (51.8%) | sign-off's cell area |
| Engine cells | about 16,000 (ceiling 32,000) | 8,916 synthesized, 8,468 neither buffers nor ties; 14,604 placed (14,380) | 10,090, 9,593; 15,932 (15,708) | `synth_cells`, `logic_cells`, `placed_cells` |
| Top's own cells | about 14,000 (ceiling 28,000) | 16,078 synthesized, 14,859 neither buffers nor ties; 27,515 placed (27,067) | 16,071, 14,885; 28,236 (27,788) | same |
| Outlines | locked | engine 1,140 x 836 um, top 2,360 x 2,881 um | engine 1,140 x 923 um, top 3,225 x 2,798 um | sign-off `die_area_um2` |
| Global route | no overflow | 4 gcell edges one track over the reserve, router clean | 13 edges, router clean | slice flow (pending) |
| Sustained rate | 970 (released), 980 (derivative) runs per 1,000 cycles | 981 | 990 | bench, `+case=workload` |
| Antenna, diodes counted where joined | no marker | 0 markers on the slice GDS | 0 markers | `make antenna-strict` (`runs/antenna_strict.rst`) |
| Mutants, coverage | 85% and 70% caught, 90% lines and branches | passed at both levels | passed at both levels | sign-off |

The cell figures are sign-off's own, in each level's `report.json`; the
utilization counts the cells and SRAMs over the core. Figures that rest on
the SRAM macros use the kit's Liberty views at each corner. Power is
sign-off's, at its typical power corner on the bench's workload, run at the
grade's period.

## Release 1.4: the 2K-window derivative

Release 1.4 adds a second design, the 2K-window derivative, for devices that
need 2,048 rows in one window. `rld_slice_2k` holds eight 1024x64 segment
banks around four placements of `rld_engine_2k`, whose row directory is a
512x16 macro; the run buffer is unchanged. It keeps the clock, modes, ports,
pin sides, port budgets and every limit of the specification at 117.6 MHz,
and is not offered at 142.9 MHz (*Ourinhos-RLD plan*, section 2K-window
derivative). Both designs come from one RTL source: the macro `RLD_2K` selects
the derivative's sizes in `rld_pkg`, its SRAMs and its level names. The
released design is unchanged: its RTL synthesizes to release 1.3's netlists
byte for byte (`runs/derivative_function.rst`), and it keeps its sign-off at
both grades.

![The routed derivative slice: engines in the corners, a stacked bank pair in each engine row, two bank columns in the middle band](doc/images/slice_2k_routed.png)

Every figure of the derivative is from `signoff_16`: `make signoff` at
`a6b7a8b` from an empty build folder, which built both designs side by side
in 45 minutes and gave SIGNOFF PASS for all six configurations
(`runs/signoff_16.rst`). Every own check passed but one: the project's own
equivalence proof of `rld_slice_2k`'s placed netlist ends undecided, and stays
in `signoff/pending` until the spare base of release 1.5, on which it ends
equal.

| Target of the derivative | Specification or goal | Measured | Run |
|---|---|---|---|
| Sign-off, engine | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `engine_2k_signoff_16` |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `slice_2k_signoff_16` |
| Setup, slow with OCV, 8.5 ns | met | engine +1.214 ns, slice +1.100 ns (top alone), flat +1.100 ns (bank read stage 4) | `signoff_16`, `make flat-timing VARIANT=_2k` |
| Hold, fast | met, and at least +0.050 ns flat | engine +0.144 ns, slice +0.121 ns, flat +0.121 ns | same |
| Scan shift at 25 MHz | met | flat +15.590 ns setup, +0.121 ns hold | same |
| Scan chains | balanced, every chain shifts | 20 chains holding 20,913 flops, each within 0.2% of the mean of 1,045.7, 4 chains of 954 in each engine, all shift intact | `make scan-shift VARIANT=_2k` |
| Bank read, uncontended | 6 cycles at every bank | 6 for all 4 engines x 8 banks, both halves of every bank | `tests/slice_read_bound _2k`, `tests/xbar_latency _2k` |
| Bank read stage 4, 8.5 ns | about +1.1 ns with the banks 1.0 ns early (plan) | +1.100 ns (bank 6), banks 1.0 ns early | `doc/floorplan_note.rst` |
| Sustained rate | at least 980 runs per 1,000 cycles | 990 (workload), 989 (even rows) | bench, goal `bench_runs_per_kcycle` |
| Static IR drop | 3% per rail, 1.5% a level | 0.110% VDD, 0.114% VSS, both levels together | `make ir-drop VARIANT=_2k` |
| Power, slice with its engines | at most 86.7 mW | 71.51 mW | goal `power_mw` |
| Engine clock insertion, slow | at most 1.40 ns, skew at most 0.15 ns | 1.130 ns, skew 0.119 ns | goals |
| Top clock tree | at most 700 buffers, runs of 2 at most | 572, runs of 2 | `make flat-timing VARIANT=_2k` |
| Mean clock arrival, all 20,914 registers, slow | at most 2.60 ns | 2.084 ns, skew 0.261 ns | same |
| Engine pins in the slice | none over, both corners | none over; +0.0288 ns and +57.85 fF least margins (slow) | `make engine-pin-check VARIANT=_2k` |
| GDS | every cell drawn once | 224 engine and 252 slice cells equal to their source | `make gds-check VARIANT=_2k` |
| Antenna, diodes counted where joined | no marker | 0 markers on the slice GDS of `signoff_16` | `make antenna-strict VARIANT=_2k` (`runs/antenna_strict.rst`) |
| Engine cells | about 16,000 (ceiling 32,000) | 10,090 synthesized, 9,593 neither buffers nor ties; 15,539 placed | `synth_cells`, `logic_cells`, `placed_cells` |
| Top's own cells | about 14,000 (ceiling 28,000) | 16,122 synthesized, 14,954 neither buffers nor ties; 27,292 placed | same |
| Engine outline | rectangle, aspect at most 1.5, 52%, ports on one edge | 1,140 x 923 um, aspect 1.24, 51.8% routed | `engine_2k_signoff_16` |
| Top outline | aspect at most 1.3, plain channels at most 40 um | 3,225 x 2,798 um, aspect 1.15; plain channels 25.78 to 26.42 um, logic channels of 60 um beside the bank pairs | floorplan check |
| Global route | no overflow | 9 gcell edges one track over the reserve, router clean | slice flow |
| Mutants, coverage | 85% and 70% caught, 90% lines and branches | engine 90%, 95%, 99.1%, 97.6%; slice 100%, 90%, 99.5%, 98.2% | `signoff_16` |
| Equivalence, both levels, slice at `test_mode` 0 and 1 | proved | engine proved; slice undecided (pending); sign-off's equiv passes both | `make slice-equivalence VARIANT=_2k` |

Outlines, fixed at the derivative's RTL freeze (`0022ba6`): the engine is
1,140 by 923 um (aspect 1.24, both SRAMs along its south edge, every port on
its north edge), and the slice 3,225 by 2,798 um (aspect 1.15).

How to build each design:

| Design | Levels | Command |
|---|---|---|
| Released (117.6 and 142.9 MHz) | `rld_engine`, `rld_slice` | `make slice-eco`, `make signoff-design` |
| 2K-window derivative (117.6 MHz) | `rld_engine_2k`, `rld_slice_2k` | `make slice-eco VARIANT=_2k`, `make signoff-design VARIANT=_2k` |
| Both | all six configurations | `make signoff`, `make ci` |

Every target of the table in Using it takes `VARIANT=_2k`, and writes the
derivative's files into folders of its own (`build/rld_engine_2k`,
`build/rld_slice_2k`, `build/flat_2k`, `build/pins_2k`, `build/handoff/rld_*_2k`).

What changed in the shared RTL and scripts:

- RTL (`0022ba6`): `rld_pkg` holds both designs' sizes under `RLD_2K`; the
  dispatcher, run queue, result word, SRAM wrappers and engine fold read
  them; the derivative drops a base word with `value[10]` set as a protocol
  error and keeps the base in force; the two levels are named by design.
- Bench, model and cases: the model and the generator take the window size;
  the derivative's twelve cases live in `tests/cases_2k`; the own tests take
  `_2k` (`runs/derivative_function.rst`).
- Flow: both engines share `flow/engine.mk`; the derivative top has its own
  floorplan, pin and release scripts (`flow/scripts/slice_2k_*.tcl`), and the
  released top's hooks take the engine and bank masters from its settings. The
  top's tree hook can add taps to its first trunk net (two in the derivative),
  and the derivative's tree aims its leaves at 150 ps
  (`runs/slice_2k_closure.rst`). The floorplan check tells logic channels from
  plain ones where a level's settings ask it to.
- Makefile and hand-off: `VARIANT=_2k` on every target, `make signoff` runs
  both designs side by side, and flat timing, the pin check, the drop, the
  power breakdown and the hand-off take the level and SRAM names from it.
- Records: `runs/engine_2k_outline.rst`, `runs/slice_2k_floorplan.rst`,
  `runs/slice_2k_closure.rst`, `runs/signoff_16.rst`; the plan, interface,
  budgets, floorplan note, integration notes and design review (findings 35
  to 39, the plan review's 19 to 23) have sections on the derivative.

## Release 1.3

Release 1.3 is the commit that carries this section. It offers the slice at
142.9 MHz (7.0 ns) as well as at 117.6 MHz, on one layout of each level,
closed at 7.0 ns and judged by two sign-off configurations of each level
(`signoff/rld_engine_143.toml` and `signoff/rld_slice_143.toml`, with the
locked limits of the grade). Its function is that of release 1.2: the locked
bench and case files pass unchanged, and the read bound still gives 6 cycles.
The measurements that the changes answer are in `runs/grade_143_baseline.rst`,
the plan in *Ourinhos-RLD plan*, section Timing at 142.9 MHz, and the closure
in `runs/timing_closure_143.rst`.

### Figures of release 1.3

Every figure below is from `signoff_14`: `make signoff` at `7d583db` from an
empty build folder (`runs/signoff_14.rst`), unless its run is named
otherwise. It gave SIGNOFF PASS for all four configurations, the two levels at
8.5 ns and at 7.0 ns, and every own check of the project passed in the same
run. The same layouts serve both grades; the 142.9 MHz figures are in the
table after this one. `signoff_16` (`make signoff` at `a6b7a8b`, both
designs from an empty build folder, `runs/signoff_16.rst`) gave the same
figures for the released design in every sign-off row, the pin check and flat
timing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, engine | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `engine_signoff_14` |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `slice_signoff_14` |
| Setup, slow corner with OCV, 8.5 ns | met | engine +1.155 ns, slice +1.265 ns (top alone), flat +1.350 ns | `signoff_14`, `flat_timing_14` |
| Hold, fast corner | met | engine +0.141 ns, slice +0.071 ns, flat +0.062 ns (run input) | same |
| Scan shift at 25 MHz, 40 ns | met | flat +15.668 ns setup, +0.062 ns hold | `flat_timing_14` |
| Scan chains | balanced, no new port | 20 chains of 984 or 985 flops, all shift intact | `signoff_14` |
| Engine pins in the slice | within the engine's constraints in every placement | 0 of 1,260 pins over, at both corners and both grades; worst margins +0.013 ns of input transition and 32 fF of output load, at the slow corner | `make engine-pin-check` in `signoff_14` (`runs/engine_pins.rst`) |
| GDS | every cell drawn once | 209 engine and 247 slice cells equal to their source GDS | `make gds-check` in `signoff_14` |
| Bank read, uncontended | 6 cycles at every bank | 6 for all 4 engines x 8 banks, 356 uncontended reads in the whole slice (334 before release 1.4's test reads both bank halves) | `tests/slice_read_bound`, `tests/xbar_latency` |
| Sustained rate | 970 runs per 1,000 cycles | 981 (workload), 978 (even rows only) | bench, `+case=workload`, `+case=even_rows` |
| Static IR drop | 3% per rail, 1.5% a level | 0.129% VDD, 0.138% VSS at 8.5 ns; 0.157% and 0.168% at 7.0 ns; both levels together | `make ir-drop` in `signoff_14` |
| Power, slice with its engines | at most 86.7 mW (release 1.2) | 66.99 mW at 8.5 ns (59.74 mW in release 1.2) | `slice_signoff_14`, goal `power_mw` |
| Power, engine | reported | 10.63 mW at 8.5 ns (9.19 mW in release 1.2) | `engine_signoff_14` |
| Engine clock insertion, slow | at most 1.40 ns, skew at most 0.15 ns (release 1.2) | 1.124 ns, skew 0.120 ns | `engine_signoff_14`, goals |
| Top clock tree | at most 700 buffers, no delay chains at the leaves (release 1.2) | 512 buffers and inverters, no run of more than 2 single-load cells below the trunk | `flat_timing_14` |
| Clock arrival at all 19,684 registers, slow | mean at most 2.60 ns (release 1.2) | mean 1.923 ns, 1.802 to 2.102 ns, skew 0.300 ns | `flat_timing_14` |
| Engine cells | about 16,000 (ceiling 32,000) | 8,916 synthesized, 8,468 neither buffers nor ties; 14,342 placed | `engine_signoff_14`: `synth_cells`, `logic_cells`, `placed_cells` |
| Top's own cells | about 14,000 (ceiling 28,000) | 16,022 synthesized, 14,881 neither buffers nor ties; 26,513 placed | `slice_signoff_14`: the same figures |
| Engine outline | rectangle, aspect at most 1.5, 52%, at most 953,040 um2 | 1,140 x 836 um, aspect 1.36, 52.2% routed | `engine_signoff_14` |
| Top outline | aspect at most 1.3, plain channels at most 40 um, at most 6,799,160 um2 | 2,360 x 2,881 um, aspect 1.22, channels 25.8 to 39.8 um | `signoff_14` |
| Global route | no overflow | 15 gcell edges one track over the reserve, router clean | `signoff_14` |
| Mutants, coverage | 85% and 70% caught, 90% lines and branches | engine 90%, 95%, 99.1%, 97.6%; slice 93.3%, 95%, 99.5%, 98.1% | `signoff_14` |

The cell figures are sign-off's own, in each level's `report.json`. Figures
that rest on the SRAM macros use the kit's Liberty views at each corner.
Power is sign-off's, at its typical power corner on the bench's workload, run
at the grade's period.

| Target of release 1.3 | Goal | Release 1.2 at 7.0 ns | Release 1.3 | Judged by |
|---|---|---|---|---|
| Sign-off at 7.0 ns, engine | SIGNOFF PASS | setup -0.196 ns | SIGNOFF PASS, 29 checks | `engine_143_signoff_14` |
| Sign-off at 7.0 ns, slice | SIGNOFF PASS | `min_period` -0.198 ns, clock slew 147 ps | SIGNOFF PASS, 30 checks | `slice_143_signoff_14` |
| Setup at 7.0 ns, slow | met | engine -0.196 ns, flat -0.197 ns | engine +0.655 ns (reset recovery; +0.720 ns between registers), slice +0.473 ns, flat +0.474 ns | same, `flat_timing_14` |
| Bank read stages at 7.0 ns | each met | stage 4 +0.549, stage 3 +2.422 ns | stage 4 +0.474 ns, stage 3 +3.172 ns, the banks 1.0 ns early; stages 1, 2, 5, 6 +3.079, +1.105, +2.063, +4.016 ns | `flat_timing_14` |
| Hold, fast, each level and flat, both modes | at least +0.050 ns | engine +0.020 ns, flat +0.020 ns | engine +0.141 ns, slice +0.071 ns, flat +0.062 ns | goal `hold_slack_ns`, `make flat-timing` |
| Clock pin slew, typical | at most 135 ps | slice 147.3 ps, engine 124.6 ps | slice 123.1 ps, engine 103.3 ps | sign-off `clocks` |
| Slice power with its engines, 7.0 ns | at most 86.7 mW | not run | 81.34 mW (66.99 mW at 8.5 ns) | goal `power_mw` |
| Engine power | reported | not run | 12.91 mW at 7.0 ns, 10.63 mW at 8.5 ns | sign-off |
| Engine pins, both grades and corners | none over | none over, +0.011 ns at `disp_data` | none over, +0.013 ns at `u_engine0/disp_data[50]` | `make engine-pin-check` |
| Engine insertion and skew, slow | at most 1.40 and 0.15 ns | 1.133, 0.139 ns | 1.124, 0.120 ns | goals |
| Top clock tree | at most 700 cells, runs of 2 | 490, 2 | 512, 2 | `make flat-timing` |
| Mean arrival, all registers, slow | at most 2.60 ns | 1.972 ns | 1.923 ns | `make flat-timing` |
| Engine utilization | reported (specification 52%) | 50.2% | 52.2% | `utilisation_pct` |
| Global route overflow | reported | 3 gcell edges | 15 gcell edges, router clean | slice flow |

What changed:

- RTL (`3f218b6`): the row controller's credit update precomputes its two
  sums and the sweep's `word_free` only selects between them. The path from
  the sweep to `credit` went from -0.196 to +1.234 ns at 7.0 ns.
- Constraints: the period and the port budgets of each mode come from
  `RLD_GRADE` (117 or 143) in the same constraint files. At 7.0 ns the engine
  has 4.55 ns outside for its functional ports and 3.0 ns for `rst_n`, and
  the slice 4.55 ns for the run input and 3.15 ns for the results, as the
  grade's limits give (*Port budgets*). No exception was added.
- Flow: both levels are built once, at 7.0 ns. The engine repairs with 0.1 ns
  of setup margin and hold to 0.15 ns, 0.13 ns after routing; its tree takes
  a list of large buffers and inverters (insertion 1.124 ns, skew 0.120 ns).
  The top repairs to a setup margin of 2.0 ns (2.5 before) and hold to
  0.10 ns after routing. Clock gates are split at 25 fF at both levels, and
  the top's gates again after detailed placement, where their registers then
  lie. The top's delay line folds a single inverter in front of the register
  root only where the branches tap above it. The top's ECO makes an engine
  input buffer with more than 10 fF of wire a `buf_8` and buffers an engine
  output that drives more than 200 fF.
- The post-route ECO finds every net whose routed DEF reads apart when
  extracted, routes it again, and fails if one remains (`runs/eco_split_nets.rst`;
  it caught `_10434_` on the release 1.2 database and finds none on this one).
- `make signoff` runs each level's two configurations side by side, the pin
  check and the flat timing at both grades, and the power breakdown at both.
  The hand-off writes each level's constraints for both grades.

Where slack moved at 8.5 ns: engine setup +1.114 to +1.155 ns (its worst is
now its reset recovery), slice setup (top alone) +1.307 to +1.265 ns and flat
+1.303 to +1.350 ns (the run input, not traced), engine hold +0.020 to
+0.141 ns, slice hold +0.090 to +0.071 ns (the run input, repaired to 0.10 ns
in the flow's extraction, reads lower at sign-off). Power at 8.5 ns rose from
59.74 to 66.99 mW at the slice and from 9.19 to 10.63 mW at the engine. The
clock groups rose most (slice 12.18 to 13.60 mW, engine 5.45 to 6.84 mW),
with the larger engine tree buffers and the gates split at 25 fF; the rest
was not traced to a unit.

What is open is in the section Open items below.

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

All six configurations pass in one `make signoff` (`signoff_23`), with every
own check of both designs. `signoff/pending` holds one row of the project's
own, the global route overflow below. Still open or noticed:

- The slices' global route ends with gcell edges one track over the reserve:
  4 in the released top and 15 in the derivative's (5 and 6 in release 1.7,
  4 and 13 on the release 1.5 base), each with free tracks; detailed routing
  and sign-off's DRC leave no violation. The count follows the thread count.
  Its cause is the crossbar's selects crossing the central band of the
  released top and the spine centre of the derivative, with the grid's via
  stacks taking part of the tracks there; two attempts at that cause in
  release 1.7 did not lower it (`runs/route_overflow_17.rst`).
- Thin margins of release 1.8: the released slice's flat setup of +0.318 ns
  at 7.0 ns at `run_ready` (+0.518 ns in release 1.7), its sign-off hold of
  +0.084 ns, and the clock pin slews at the typical corner of 128.9 ps
  (released) and 130.1 ps (derivative, at 8.5 ns only) against the 7.0 ns
  grade's 135 ps (`runs/signoff_23.rst`). The derivative's mean clock
  arrival rose to 2.259 ns against 2.60 ns.
- The released top's power rose from 63.20 to 65.89 mW at 8.5 ns with the new
  layout, whose tree holds 466 buffers and 65 inverters against 216 and 305;
  it was not traced further.
- The reset's silicon cases (the closing edge moving to the fourth, the
  opening edge to the sixth, the edge counts at the pin) rest on the timing
  figures, since the simulations are zero-delay, and no timing check covers
  the least reset pulse at the capture stages (`runs/reset_edges.rst`).
  At power-up the port outputs are unknown until the ports first close.
- The released top's repair took 514 `sg13g2_buf_16` cells in release 1.7
  against 82 on the release 1.5 base, which raised its cell area by 4.3%; it
  moves with the placement and was not traced further (the release 1.8 top's
  cell area is 610,226 um2 against 631,948).
- The no-prior flag's own bench case was not run against planted faults on
  the folded RTL again (release 1.6 ran four on the same RTL).
- Release 1.6 (history): the ECO's proofs with `test_mode` at 1 ran with the
  tool's control rule off, since with it on they ended undecided on the reset
  synchronizer's second stage of the routed release 1.5 netlist against the
  patched RTL; its cause was not found (`runs/eco_no_prior.rst`). The folded
  base's own proofs at `test_mode` 0 and 1 pass with the rule on, on the
  placed netlist synthesized from the folded RTL.
- The tops' trees change with the placement: the released top's took 742
  cells on the spare base with the leaves aimed at 84 ps, and the
  derivative's leaves turned from inverters into large buffers with the sense
  of the clock above them, which added about 3.4 mW. In release 1.7 the
  released top's tree took 521 cells and the derivative's 672, in release
  1.8 531 and 594.
- The derivative top's own equivalence proof concludes on the spare base, but
  the limit that made it end undecided in release 1.4 remains: with every
  register paired by name, the proof's guard can stop on a sound register
  (`runs/slice_2k_equivalence.rst`).
- The spare gates' own timing is not judged, since their inputs are tied,
  and the spares can serve only a change that fits a cluster or a few
  clusters near its nets.
- The slice's clock tree comes out differently from one build of the top to
  the next whenever its inputs change, and two of its hooks had to be made
  robust to that in release 1.3 (the inverter fold and the second gate
  split); the tree builder's result also depends on the thread count, which
  is fixed (`ENGINE_CORES`, `SLICE_CORES`).
- The sign-off command's mutant group of `rld_slice_143` stopped once with
  "Text file busy" on its own bench script in `signoff_12`; the next whole
  run passed (`runs/signoff_14.rst`).
- The split-net check of the ECO uses OpenROAD's extraction of the DEF as a
  stand-in for sign-off's reading (`runs/eco_split_nets.rst`).
- The engines' registers see the clock 0.13 to 0.18 ns before the top's in
  the released slice of `signoff_18` (late arrivals, slow corner, not traced again in release 1.7; 0.09 to
  0.15 ns in release 1.3, 0.19 to 0.23 ns in release 1.2), most of the
  0.315 ns of skew over all registers; flat timing across the engine edges
  passes with it.
- Equivalence starts from reset at both levels, so states before the first
  reset are not compared; the slice is proved with `test_mode` held at 0 and
  at 1, never changing, and always with `scan_en` at 0. Scan shift rests on
  the scan shift simulation (`runs/equivalence.rst`). The project's own
  proof reads the placed netlist, which holds the gates of the second split;
  the ECO's resized and added buffers are in the final netlist only, which
  sign-off's `equiv` and `rtl` groups compare and its `gatesim` group
  simulates.
- The hand-off read-back's output setup at `run_ready` read 0.202 ns below
  sign-off's at both grades in release 1.3 (+1.428 against +1.630 ns at
  8.5 ns). It was traced: the read-back captures at `clk_outside`'s early latency (0.95 of the
  mean arrival) and sign-off at its reference register's late arrival
  (*Ourinhos-RLD integration notes*, section Output setup in the read-back).
  The read-back's figure is the one to plan with.
- Mutants that the slice's ports cannot show (`runs/mutants.rst`), and a
  dropped tag word stops the input for up to four cycles (stated in the
  interface).
