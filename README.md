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

<img src="runs/koala_mie_placed.png" alt="Placed top level" width="260">

The picture shows the placed top: two rows of banks, the band of top logic
with the MAC slab between them, and the east strip.

## Status

This is the first full pass at the trial netlist: every level is written,
tested and placed on its floorplan, and nothing is routed yet. The design is
not signed off. Figures below come from the commits named with them; the
runs are recorded in `runs/README.rst`.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 1,000 counters per 1,000 cycles | 1,000 (`bench_hit_counters_per_kcycle`) | `signoff run --only lock,design,bench` in CI, commit 88c2575 |
| hit latency | at most 11 cycles | 10 (`bench_hit_latency_cycles`) | same run |
| bench | every run passes | 12 of 12 runs pass on the RTL | same run |
| placed setup, `koala_mac` | WNS no worse than -56 ps at 3_5 | +73.4 ps | flow run 10 |
| placed setup, `koala_bank` | WNS no worse than -56 ps at 3_5 | -18.4 ps | flow run 17, commit a07ece9 |
| placed setup, `koala_mie` | WNS no worse than -56 ps at 3_5 | -1,090 ps (open), in the sequencer's node table | flow run 21, commit 88c2575 |
| cells, `koala_bank` | about 20,000 (limit 60,000 synthesized) | 47,313 synthesized | flow run 17 |
| cells, `koala_mac` | about 20,000 (limit 60,000) | 20,852 placed | flow run 10 |
| cells, top's own logic | about 12,000 (limit 36,000) | 55,143 synthesized, 51,369 without buffers and ties (open) | flow run 21 |
| SLVT share | at most 25% per level | 0%, since the flow offers no SLVT cell | flow settings |
| flat setup and hold, both corners | met | not run | |
| core-clock insertion delay | at most 595 ps | not run flat; `koala_mac` alone 125 to 265 ps after its first tree | flow run 10 |
| core-clock skew | at most 100 ps | not run flat; `koala_mac` alone 140 ps (open) | flow run 10 |
| hold buffers | at most 10% of cell area | not measured | |
| static IR drop | 3% (2% top, 1% partition) | not run | |
| Murphi models | no violation, no deadlock | 18 passed, 0 failed | `make model` |
| reference model | | 56 passed | `make model-test` |

Open items stand in `signoff/pending`. The main ones are the top's size and
timing, a failing mutant analysis (with no mutant on, the bench fails on the
RTL as Yosys reads it while it passes on the RTL itself, and `koala_bank`
alone read by Yosys fails 8 of its 11 unit tests, so the synthesized netlists
may differ from the RTL and no netlist result here is trusted until the cause
is found),
and the design-review and model findings marked open in
`doc/design_review.rst` (DR-14, DR-22, DR-28, PM-1, PM-3, PM-4, PM-9).

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: tree and node format, units, hit pipeline, partition ports and operations, registers, clocks, resets and modes |
| `doc/interface.rst` | what is seen at the top ports and registers, enough to verify from |
| `doc/integration.rst` | notes for chip integration |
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
SIGNOFF PASS is signed off.

| command | what it does |
|---|---|
| `make rtl` | lints the whole RTL |
| `make model-test` | tests the Python reference model |
| `make unit` | runs the unit testbenches under `tests/` |
| `make bench` | runs every run of the top-level testbench on the RTL |
| `make model` | runs the Murphi models (outside CI) |
| `make -f flow/flow.mk mac-place bank-place` | places the partitions (see `flow/README.rst`) |
| `make ci` | the CI checks; `.ci/run` installs what they need and calls it |

The test command for CI is `make ci`.
