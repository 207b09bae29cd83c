# Koala-MIE

Koala-MIE is the counter-tree memory integrity engine of one DDR5 channel. For
every protected line that the channel reads or writes, the channel's
encryption engine asks it for the line's 64-bit counter. The engine keeps a
128-ary counter tree over the protected region, caches tree nodes in four
bank partitions, checks every node that it fetches with a keyed MAC (a
GF(2^64) polynomial hash encrypted with PRINCE), and returns a verified
counter, incremented first for a write. It is built in ASAP7 at a 900 MHz core
clock from the top `koala_mie`, four instances of the bank partition
`koala_bank` (eight SRAMs each) and one MAC partition `koala_mac`.

<img src="runs/koala_mie_layout.png" alt="Routed top level with its partitions and SRAMs" width="300">

The picture shows the routed top of flow run 74 (`make -f flow/flow.mk
layout-picture`, from the merged GDS, supply straps left out): the two rows
of banks with their data SRAMs (orange) and tag SRAMs (purple), the band
between them with the MAC slab at its west end, and the top's own cells
(blue), most of them east of the slab.

## Status

Release 1.0 has not been made. The RTL is that of the last drop.

| level | verdict | run |
|---|---|---|
| `koala_mac` | SIGNOFF PASS | flow run 71 (`runs/partition_closure.rst`) |
| `koala_bank` | SIGNOFF PASS | flow run 72, the timing ECO of run 68 (`runs/partition_closure.rst`) |
| `koala_mie` | SIGNOFF FAIL, 22 checks passed; rtl comparison, levels, DRC, IR and mutants pass; open: slack, electrical, clocks, macros, lvs, exceptions | flow run 74, the timing ECO of run 73 (`runs/top_route.rst`) |

The top was routed in detail on the drop's RTL for the first time (run 73,
no violation after routing), from the global route of run 70, with the
partitions' final views. Its timing ECO (run 74) left -9.8 ps of setup at SS,
met hold and left 39 scan enable pins up to 14 ps over the slew limit. A
second ECO round with slew margins (run 75) made setup worse and was set
aside. The flat timing of run 74, cell by cell through every level on
extracted wires, misses setup at SS by 121.2 ps on the line bus into the two
banks beside the MAC slab, whose nets detour round the slab on M2 and M3 and
reach the banks' pins with 1 ns of slew that no limit covers; hold at FF by
7.2 ps from `u_bank1`'s tags into the top's port registers; and insertion
delay at SS by 15.2 ps at the MAC's flops (610.2 ps against 595). Skew meets
its target (92.4 ps at SS, 65.4 ps at FF).

Closed since the last status: the top's mutant bar (26 of 30), IN-3 (settled
in the specification), the top's scan chains without key bits on a routed
netlist, the RTL comparison (4,666 unmatched registers on run 49; it passes on
run 74, with the two response registers whose names synthesis lost listed
under `[[retimed]]`), DRC on the merged GDS, the top's
port-register skew in both clocks, its levels check, and the ECO's detailed
route, which finishes (DRT-1231 no longer stops it).

The last RTL drop changed, each with its reason in its commit and its record:

* Deadlocks. The parent of every cached, stationed or checked node stays
  cached, through a child count in each bank way, so a victim's parent update
  always hits. This removes TR-12, TR-15, TR-16, DR-14, PM-4 and SR-2 and the
  update-burst stall of the `evict` and `evict_stall` runs. An install that
  finds no way gives its line back and walks again (PM-10).
* Leaf overflow. A leaf's written children are handed to the channel with
  their old and new counters and MACed again over the re-encrypted line
  (four new east ports, `doc/interface.rst`, *Leaf overflow exchange*),
  reviewed before its RTL (RE-1 to RE-7). This closes DR-22, PM-1, SR-1 and
  SR-3, and the bench's channel model now encrypts every line and reads every
  line of an overflowed leaf back as written (run `reencrypt`).
* TR-18, TR-20, PM-3, PM-9, TR-17 and TR-19 are fixed or settled in the
  specification, each with a directed case.
* Keys. No key register is on a scan chain, and every key register clears
  while `test_mode` or `scan_en` is 1 (DR-28, `runs/scan_keys.rst`).
* Timing. The top registers every partition output before it fans out, every
  clock-gate enable at the top starts at registers (`make gate-enables`), the
  bank registers the line bus at its input, and the sequencer's decisions were
  retimed (`runs/boundary_rtl.rst`, `runs/bank_line_register.rst`,
  `runs/seq_retiming.rst`). `REPACK_WIDTH` is 8. The hit latency stays at 10
  cycles.
* `make rtl` passes, with the remaining warnings waived by name and reason,
  and the four-state reset check runs on the RTL in Icarus and passes.
* Five state registers keep their encoding in synthesis, the cause found for
  the top's failed RTL comparison (`runs/rtl_comparison.rst`).

The partition port budgets were set from the drop's own flat timing (the
top's tree of flow run 67, `runs/port_budgets.rst`, `doc/integration.rst`).

Figures name the run that made them. Flow runs are rows of
`runs/README.rst`. `runs/signoff.csv` holds the sign-off figures last
recorded with `--record` (the top's run 74, the bank's run 72 and the MAC's
run 71). Rows that name no commit come from this commit.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 1,000 counters per 1,000 cycles | 1,000 (`bench_hit_counters_per_kcycle`) | `make bench` |
| hit latency | at most 11 cycles | 10 (`bench_hit_latency_cycles`) | `make bench` |
| bench | every run passes | 13 of 13 on the RTL | `make bench` |
| bench under more seeds | every run passes | 66 of 66 | `make seeds` |
| design review cases | every case passes | 24 of 24 | `make review` |
| mutants at the top | 85% caught, 70% in control logic | 26 of 30, control 17 of 20 (survivors 6, 9, 27, 28, argued in `runs/top_mutants.rst`) | `signoff run signoff/koala_mie.early.toml --only mutants` at commit 6eb916f |
| mutants in the bank | 85% caught, 70% in control logic | 26 of 30 (2 more proved equivalent), control 16 of 20 | bank sign-off run on flow run 72 |
| coverage | 90% lines and branches | 97.8% lines, 96.8% branches | CI at commit 385672c |
| `koala_mac` sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, setup +70.8 ps, hold +2.2 ps | `signoff run signoff/koala_mac.toml --record` on flow run 71 |
| `koala_bank` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, setup +5.9 ps, hold +3.8 ps | `signoff run signoff/koala_bank.toml --record` on flow run 72 |
| `koala_mie` sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass (rtl, levels, drc, ir, power, routing, mutants among them); setup -9.8 ps, 39 slew pins, clock-pin slew at TT, partition LEFs, 2 LVS shorts into the partitions, and the reset exceptions read while their file was edited (open) | `signoff run signoff/koala_mie.toml --record` on flow run 74 |
| setup and hold, `koala_mie` | met at SS and FF | setup -9.8 ps at SS (10 endpoints), hold +0.67 ps, by the partitions' Liberty views (open) | top sign-off run on flow run 74 |
| placed setup of the top | no worse than -56 ps at 3_5 | -43.5 ps with ideal clocks | flow run 64 |
| setup of the top before detailed routing | nearly met | -44.3 ps after global routing and its repair, hold met, no overflow; routed without violations (run 73) | flow runs 70 and 73 |
| cells, top's own logic | about 46,000 (limit 92,000) | 49,444 synthesized | flow run 60 |
| cells, `koala_bank` | about 43,000 (limit 86,000) | 46,881 synthesized, 11,164 um2; placed at 55% and routed at 58% against the outline's 53% | flow runs 61 and 68 |
| cells, `koala_mac` | about 20,000 (limit 40,000) | 20,946 synthesized, die 5,912.5 um2 against the goal of 5,913 | flow runs 54 and 71 |
| core-clock insertion delay | at most 595 ps, flat | 610.2 ps at SS at the MAC's flops (open), 406.6 ps at FF | flat check of flow run 74 on extracted wires (`runs/clock_groups_run74.rst`) |
| core-clock skew | at most 100 ps, flat | 92.4 ps at SS, 65.4 ps at FF | same flat check |
| flat setup and hold, both corners | met | func setup -121.2 ps at SS (line bus into `u_bank0` and `u_bank2`) and +228.2 ps at FF, hold -0.0 ps at SS and -7.2 ps at FF; shift setup +487.0 ps at SS, shift hold -7.2 ps at FF (open) | `make flat-timing-*` on the sign-off runs of flow runs 74, 72 and 71 (`runs/top_route.rst`) |
| hold buffers | at most 10% of cell area | MAC 5.38% (flow run 71), bank 5.69% (flow run 72), top 8.61% (flow run 74) | `make hold-buffers-*` |
| SLVT share | at most 25% per level | 0% at every level, since the flow offers no SLVT cell | `make slvt-share-*` |
| static IR drop | 2% top, 1% partition | bank, MAC and top pass (top sign-off of flow run 74) | sign-off runs on flow runs 72, 71 and 74 |
| scan shift | every chain of every level | passes: MAC 8 chains (flow run 71), bank 8 chains of 717 and 718 bits (flow run 72), top 9 chains (flow run 74) | `make scan-shift-*` on the sign-off netlists |
| keys on the scan chains | no key bit on any chain | none on any of the 9 chains of flow run 74's routed netlist | `make scan-keys-mie` |
| no unknown control output after reset | none | 0 unknown cycles in 400, on the RTL and on flow run 74's netlist | `make control-x-rtl`, `make control-x-netlist` |
| lint | no warning | passes, with named waivers | `make rtl` |
| Murphi models | no violation, no deadlock | 20 passed, 0 failed | `make model` at commit 3c841b4 |
| reference model | | 57 passed | `make model-test` |

Open items stand in `signoff/pending` and in the findings marked open in
`doc/design_review.rst`. The main ones are the top's sign-off (setup, slew, clock-pin slew, the partitions' LEFs and the two LVS shorts that follow from them, and the exceptions check again, since the full run read its file while it was edited),
its flat timing (the line bus round the MAC slab, hold from `u_bank1`'s tags,
the MAC's insertion delay), release 1.0 (the views of runs 72, 71 and 74
are collected, `runs/views.rst`), IN-1 (a set
whose four ways all count children refuses installs until a child leaves)
and IN-4 (the sequencer drops a block-end report of a lower bank in the same
cycle, or of a node without a pending entry, and the restart timer then
replays the queue). TR-2 and TR-3 are reached again under inclusion by the
cases `tr2_incl` and `tr3_incl`, which pass.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: tree and node format, units, hit pipeline, partition ports and operations, sizes, registers, clocks, resets and modes |
| `doc/interface.rst` | what is seen at the top ports and registers, enough to verify from |
| `doc/integration.rst` | notes for chip integration, and the project's own sign-off checks |
| `doc/design_review.rst` | the review table |
| `doc/protocol_model.rst` | the Murphi models of the protocol and the bank pipeline |
| `flow/README.rst` | the physical flow, its settings by stage and the derived floorplan sizes |
| `runs/README.rst` | the table of flow runs and the records of the runs that decided something |

## Using it

The project needs the tools of the machine it was built on: Verilator 5,
Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, KLayout, Python 3 with pytest, Rumur
(Debian package `rumur`, for `make model` only) and the `signoff` command,
which is the project's sign-off. Only a run of `signoff` that ends in
SIGNOFF PASS is signed off. Where `signoff` cannot judge something, the
project's own checks under `scripts/` stand in, as `doc/integration.rst`
describes.

| command | what it does |
|---|---|
| `make rtl` | lints the whole RTL, with the waivers of `scripts/lint_waivers.vlt` |
| `make model-test` | tests the Python reference model |
| `make unit` | runs the unit testbenches under `tests/`, the bank's also on its Yosys reading |
| `make bench` | runs every run of the top-level testbench on the RTL, with the known misses of `tb/misses` |
| `make seeds` | runs the bench's `miss`, `evict`, `evict_stall` and reset runs with seeds 2 to 12, the reset runs from random start contents, with the known misses of `tb/misses` |
| `make model` | runs the Murphi models (outside CI) |
| `make -f flow/flow.mk mac-place bank-place` | places the partitions (see `flow/README.rst`) |
| `make signoff` | rebuilds every level to GDS, with the bank's ECO, and runs `signoff` on each level and the project's own checks (hours) |
| `make views` | writes the abstracts of every level again and collects its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, SDC of each mode) under `build/views`, from the databases and sign-off runs of `make signoff` |
| `make own-checks`, `make own-check-cases` | the project's own checks, and each on the input on which it must fail |
| `make review` | the directed cases of the design review, with their known misses |
| `make ci` | the CI checks, their parts side by side (12 minutes at commit d2ba652, which passes, with the top's mutant analysis passing); `.ci/run` installs what they need and calls it |

The test command for CI is `make ci`.
