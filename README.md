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

<img src="runs/koala_mie_6_final.png" alt="Routed top level" width="260">

The picture shows the routed top (flow run 49): two rows of banks, the band
of top logic between them with the MAC slab at its west end, and the east
strip, with the clock wires and the supply straps up to M7.

## Status

The RTL is that of the last drop. On it, `koala_mac` is signed off (SIGNOFF
PASS on flow run 71), and so is `koala_bank` (SIGNOFF PASS on flow run 72,
the timing ECO of run 68, `runs/partition_closure.rst`). The top has been
built through global routing (flow run 70) and has not been routed in detail
or signed off on this RTL, so the design as a whole is not signed off.

What the drop changed, each with its reason in its commit and its record:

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

The partition port budgets were set again from the drop's own flat timing
(the top's tree of flow run 67 with its long nets buffered, `runs/port_budgets.rst`,
`doc/integration.rst`). The line group's minimum went from -3.8% to 0.5% of
the period, and the response, victim, sequencer and MAC-out groups, whose
outputs the top now registers, from 75 to 84% of the period down to 9 to 62%.
The top repairs setup after its tree and after global routing again, and its
scan enable net is now timed against the shift period. After global routing
(run 70, `runs/top_setup_repair.rst`) the top reads -44.3 ps of setup in the
flow with hold met and no overflow on any layer. The flat check on run 70's
database, with every wire estimated from placement, meets insertion (586.1
ps at SS, 395.6 ps at FF) and skew (67.5 and 68.1 ps), and misses setup at
SS in func by 54.8 ps on the line bus into bank 2's install register and
hold at SS by 1.8 ps; the shift mode's setup went from -463.6 ps to
+626.1 ps. The insertion delay and skew by partition and SRAM group are in
`runs/clock_groups_run70.rst`.

Figures name the run that made them. Flow runs are rows of
`runs/README.rst`. `runs/signoff.csv` holds the sign-off figures last
recorded with `--record` (the top's run 49, the bank's run 52 and the MAC's
run 29). Rows that name no commit come from this commit.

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
| `koala_mie` sign-off | SIGNOFF PASS | SIGNOFF FAIL on the RTL before the drop: slack, electrical, clocks, RTL comparison, levels and mutants open | `signoff run signoff/koala_mie.toml` on flow run 49 at commit eba2462 |
| setup and hold, `koala_mie` | met at SS and FF | setup -292.4 ps at SS, hold -18.4 ps at FF (open) | top sign-off run on flow run 49 |
| placed setup of the top | no worse than -56 ps at 3_5 | -43.5 ps with ideal clocks | flow run 64 |
| setup of the top before detailed routing | nearly met | -44.3 ps after global routing and its repair, hold met, no overflow | flow run 70 |
| cells, top's own logic | about 46,000 (limit 92,000) | 49,444 synthesized | flow run 60 |
| cells, `koala_bank` | about 43,000 (limit 86,000) | 46,881 synthesized, 11,164 um2; placed at 55% and routed at 58% against the outline's 53% | flow runs 61 and 68 |
| cells, `koala_mac` | about 20,000 (limit 40,000) | 20,946 synthesized, die 5,912.5 um2 against the goal of 5,913 | flow runs 54 and 71 |
| core-clock insertion delay | at most 595 ps, flat | 586.1 ps at SS, 395.6 ps at FF, after global routing, wires estimated from placement | flat check of flow run 70 (`runs/clock_groups_run70.rst`) |
| core-clock skew | at most 100 ps, flat | 67.5 ps at SS, 68.1 ps at FF, same estimate | same flat check |
| flat setup and hold, both corners | met | func setup -54.8 ps at SS and +224.0 ps at FF, hold -1.8 ps at SS and +3.0 ps at FF, shift setup +626.1 ps at SS (open, before detailed routing) | `make flat-timing-*` with `OWN_VIEWS` on flow runs 70, 68 and 71 before routing (`runs/top_setup_repair.rst`) |
| hold buffers | at most 10% of cell area | MAC 5.38% (flow run 71), bank 5.69% (flow run 72); top 7.55% on the RTL before the drop | `make hold-buffers-*` on flow runs 71, 72 and 49 |
| SLVT share | at most 25% per level | 0% at every level, since the flow offers no SLVT cell | `make slvt-share-*` |
| static IR drop | 2% top, 1% partition | bank and MAC pass on the drop's RTL; top passed on the RTL before it | sign-off runs on flow runs 72, 71 and 49 |
| scan shift | every chain of every level | passes: MAC 8 chains (flow run 71), bank 8 chains of 717 and 718 bits (flow run 72); top 9 chains on the RTL before the drop | `make scan-shift-*` on the netlists of flow runs 71, 72 and 49 |
| keys on the scan chains | no key bit on any chain | none on the placed netlists of flow runs 54 and 55; 416 on run 49's (open until a routed top) | `make scan-keys-mie` (`runs/scan_keys.rst`) |
| no unknown control output after reset | none | 0 unknown cycles in 400, on the RTL and on run 49's netlist | `scripts/control_x.py`, `make control-x-netlist` |
| lint | no warning | passes, with named waivers | `make rtl` |
| Murphi models | no violation, no deadlock | 20 passed, 0 failed | `make model` at commit 3c841b4 |
| reference model | | 57 passed | `make model-test` |

Open items stand in `signoff/pending` and in the findings marked open in
`doc/design_review.rst`. The main ones are the top's sign-off on this RTL,
the top's detailed routing, ECO and flat timing on extracted
wires, its port-register skew and slew, the RTL comparison and levels, the
IN-1 (a set whose four ways
all count children refuses installs until a child leaves) and IN-4 (the
sequencer drops a block-end report of a lower bank in the same cycle, or of a
node without a pending entry, and the restart timer then replays the queue). TR-2 and TR-3 are
reached again under inclusion by the cases `tr2_incl` and `tr3_incl`, which
pass.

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
| `make ci` | the CI checks, their parts side by side (30 minutes at commit 385672c beside the bank's ECO and the MAC's sign-off, which passes); `.ci/run` installs what they need and calls it |

The test command for CI is `make ci`.
