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

The picture shows the routed top of flow run 80 (`make -f flow/flow.mk
layout-picture`, from the merged GDS, supply straps left out): the two rows
of banks with their data SRAMs (orange) and tag SRAMs (purple), the band
between them with the MAC slab at its west end, and the top's own cells
(blue), most of them east of the slab, with the lane buffers in a strip at
the slab's east end.

## Status

Release 1.0 has not been made. The RTL is that of the last drop with one
fix after it: a touch is now served at a held way (IN-5, a deadlock of the
re-MAC shown by review case `in5_touch`, commit e26056d). The flow runs below
were built on the RTL of commit a406fe2, before that fix, so every level must
be built again for the release, which `make signoff` does from a clean
checkout.

| level | verdict | run |
|---|---|---|
| `koala_mac` | SIGNOFF PASS | flow run 71, and run 78 from a clean checkout with the same figures (`runs/top_slab.rst`) |
| `koala_bank` | SIGNOFF PASS | flow run 72, the timing ECO of run 68, and run 79 from a clean checkout with the same figures |
| `koala_mie` | SIGNOFF FAIL, 23 checks passed; open: setup -13.1 ps and reset recovery -10.0 ps at SS, and clock-pin slew at TT on one leaf (85.1 ps against 60). Electrical, macros and LVS pass and failed only because their pending rows had nothing left to cover; those rows are removed | flow run 80, the timing ECO of run 77 (`runs/top_slab.rst`) |

The top was built again from synthesis with three fixes found on the
flat timing of run 74. Each net that reaches a lane beside the MAC slab and
pins beyond it now gets a buffer at the slab's east end in that lane, before
the first repair, so that its tree stays in the lane. No line bus net into
the two west banks is routed over 300 um (70 were in run 74, the longest
421.6 um, now 176.3 um). The constraints put the 320 ps slew limit on the
partitions' input pins too, which repair and sign-off now see. Registers
that the tree builder would hang on a long leaf of `axi_clk` are moved to
their domain before the tree. Global routing took 25 minutes instead of 80
and ended at -27.6 ps, and the timing ECO left -13.1 ps of setup at SS on 8
endpoints in the sequencer, hold met and no pin over the slew limit. The
top's sign-off of run 80 passes electrical, macros and LVS, which failed on
run 74. The flat timing of run 80 misses setup only on the same two paths
(-13.1 ps), meets hold at SS and FF, and the core clock's insertion delay is
573.0 ps at SS, within its 595 ps. For the release build the top repairs
setup with 20 ps of margin before routing, clusters at most 12 clock sinks
within 40 um, and gathers each interface's port registers before the tree;
tree-step tries of these on run 77's placement are in `runs/top_slab.rst`.

Closed since the last status: the top's slew limit (39 scan enable pins on
run 74, none on run 80, partition pins included), its partition LEFs and the
two LVS shorts that followed from them (the top is now placed with the
partitions' final views), the clock-pin slew of the `axi_clk` leaves, the
line bus detour round the MAC slab, the reset exceptions check (passes on
the new constraints) and IN-5. Earlier: the top's mutant bar (26 of 30),
IN-3, the top's scan chains without key bits, the RTL comparison, DRC on the
merged GDS, port-register skew in both clocks, the levels check and the
ECO's detailed route.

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
recorded with `--record` (the top's run 80, the bank's run 72 and the MAC's
run 71). Rows that name no commit come from this commit.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 1,000 counters per 1,000 cycles | 1,000 (`bench_hit_counters_per_kcycle`) | `make bench` |
| hit latency | at most 11 cycles | 10 (`bench_hit_latency_cycles`) | `make bench` |
| bench | every run passes | 13 of 13 on the RTL | `make bench` |
| bench under more seeds | every run passes | 66 of 66 | `make seeds` |
| design review cases | every case passes | 25 of 25, with `in5_touch` | `make review` at commit e26056d |
| mutants at the top | 85% caught, 70% in control logic | 26 of 30, control 17 of 20 (survivors 6, 9, 27, 28, argued in `runs/top_mutants.rst`) | `signoff run signoff/koala_mie.early.toml --only mutants` at commit 6eb916f; `make signoff-function` at commit e26056d reads 86.7%, control 85% |
| mutants in the bank | 85% caught, 70% in control logic | 26 of 30 (2 more proved equivalent), control 16 of 20 | bank sign-off run on flow run 72 |
| coverage | 90% lines and branches | 97.8% lines, 96.8% branches | CI at commit 385672c |
| `koala_mac` sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, setup +70.8 ps, hold +2.2 ps | `signoff run signoff/koala_mac.toml --record` on flow run 71; the same on run 78 from a clean checkout |
| `koala_bank` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, setup +5.9 ps, hold +3.8 ps | `signoff run signoff/koala_bank.toml --record` on flow run 72; the same on run 79 from a clean checkout |
| `koala_mie` sign-off | SIGNOFF PASS | not passed: setup -13.1 ps and reset recovery -10.0 ps at SS, clock-pin slew at TT 85.1 ps on one leaf (22 pins); electrical, macros, LVS, rtl, levels, exceptions, IR, power, routing, mutants and gatesim among the checks that pass (SIGNOFF FAIL, see the status above) | `signoff run signoff/koala_mie.toml --record` on flow run 80 |
| setup and hold, `koala_mie` | met at SS and FF | setup -13.1 ps at SS (8 endpoints in the sequencer), recovery -10.0 ps from `rst_n`, hold met (open) | top sign-off run on flow run 80 |
| placed setup of the top | no worse than -56 ps at 3_5 | -43.5 ps with ideal clocks | flow run 64 |
| setup of the top before detailed routing | nearly met | -27.6 ps after global routing and its repair, hold met, no overflow; routed without violations | flow run 77 |
| cells, top's own logic | about 46,000 (limit 92,000) | 49,444 synthesized | flow run 60 |
| cells, `koala_bank` | about 43,000 (limit 86,000) | 46,881 synthesized, 11,164 um2; placed at 55% and routed at 58% against the outline's 53% | flow runs 61 and 68 |
| cells, `koala_mac` | about 20,000 (limit 40,000) | 20,946 synthesized, die 5,912.5 um2 against the goal of 5,913 | flow runs 54 and 71 |
| core-clock insertion delay | at most 595 ps, flat | 573.0 ps at SS, 383.3 ps at FF | flat check of flow run 80 on extracted wires (`runs/clock_groups_run80.rst`) |
| core-clock skew | at most 100 ps, flat | 77.9 ps at SS, 71.8 ps at FF | same flat check |
| flat setup and hold, both corners | met | func setup -13.1 ps at SS (TNS -62.0 ps, the sequencer path and the `rst_n` recovery path that sign-off reports) and +197.2 ps at FF, hold +10.6 ps at SS and +2.2 ps at FF; shift setup +1,137.7 ps at SS, shift hold +2.2 ps at FF (open) | `make flat-timing-*` on the sign-off runs of flow runs 80, 72 and 71 (`runs/top_slab.rst`) |
| hold buffers | at most 10% of cell area | MAC 5.38% (flow run 71), bank 5.69% (flow run 72), top 8.41% (flow run 80) | `make hold-buffers-*` |
| SLVT share | at most 25% per level | 0% at every level, since the flow offers no SLVT cell | `make slvt-share-*` |
| static IR drop | 2% top, 1% partition | bank, MAC and top pass (top sign-off of flow run 80) | sign-off runs on flow runs 72, 71 and 80 |
| scan shift | every chain of every level | passes: MAC 8 chains (flow run 71), bank 8 chains of 717 and 718 bits (flow run 72), top 9 chains (flow run 80) | `make scan-shift-*` on the sign-off netlists |
| keys on the scan chains | no key bit on any chain | none on any of the 9 chains of flow run 80's routed netlist | `make scan-keys-mie` |
| no unknown control output after reset | none | 0 unknown cycles in 400, on the RTL and on flow run 80's netlist | `make control-x-rtl`, `make control-x-netlist` |
| lint | no warning | passes, with named waivers | `make rtl` |
| Murphi models | no violation, no deadlock | 20 passed, 0 failed | `make model` at commit 3c841b4 |
| reference model | | 57 passed | `make model-test` |

Open items stand in `signoff/pending` and in the findings marked open in
`doc/design_review.rst`. The main ones are the top's setup (-13.1 ps in the
sequencer) and reset recovery (-10.0 ps), both seen alike by the top's own
timing and the flat timing, one clock leaf of the fill station over the
clock-pin slew limit at TT, release 1.0 (a full `make signoff` from a clean
checkout on the RTL with the IN-5 fix, started at commit fd04e1f and moved to
commit bbc21ec before the top's flow, with the top's setup margin, smaller
clock leaves and gathered port registers, not ended at this commit), IN-1 (a set whose four ways all
count children refuses installs until a child leaves) and IN-4 (the
sequencer drops a block-end report of a lower bank in the same cycle, or of
a node without a pending entry, and the restart timer then replays the
queue). TR-2 and TR-3 are reached again under inclusion by the cases
`tr2_incl` and `tr3_incl`, which pass.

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
| `make ci` | the CI checks, their parts side by side (17 minutes at commit 434ca90, which passes, with the top's mutant analysis and the 25 review cases passing, beside the partitions' flows of the release build); `.ci/run` installs what they need and calls it |

The test command for CI is `make ci`.
