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

The picture shows the placed top (flow run 36): two rows of banks, the band
of top logic with the MAC slab between them, and the east strip.

## Status

This is the first full pass. Every level is written, tested and placed on its
floorplan. Both partitions are routed to GDS and have full sign-off runs:
`koala_mac` passes, and `koala_bank` passes all but three checks. The top
reaches its clock tree, but its global routing does not converge in the band
between the bank rows, so it has no GDS or sign-off run yet. The design is
not signed off, and the RTL is not frozen: a review of the top's resized
sequencer found three deadlocks that directed tests confirm. Figures name
the run that made them; flow runs are rows of `runs/README.rst`,
`signoff run` figures are in `runs/signoff.csv`, and the commits are named
in the table.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 1,000 counters per 1,000 cycles | 1,000 (`bench_hit_counters_per_kcycle`) | CI's `signoff run --only lock,design,bench,mutants,coverage` at commit 50fa12f |
| hit latency | at most 11 cycles | 10 (`bench_hit_latency_cycles`) | same run |
| bench | every run passes | 12 of 12 on the RTL and on the Yosys reading | same run |
| mutants at the top | 85% caught, 70% in control logic | 21 of 30 (70%), control 15 of 20 (75%) (open) | same run |
| coverage | 90% lines and branches | 97.6% lines, 95.8% branches | same run |
| `koala_mac` sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/koala_mac.toml` at commit bed030f, flow run 29 |
| `koala_bank` sign-off | SIGNOFF PASS | 23 checks pass; mutants 18 of 30, routing (2 spacing markers) and IR (1.55%) open | `signoff run signoff/koala_bank.toml` at commit bed030f, flow run 35 |
| `koala_mie` sign-off | SIGNOFF PASS | not run: global routing overflows by 69,812 tracks (open) | flow run 36, commits 9db7301 (to placement) and 22ba610 (tree) |
| setup, `koala_mac` | met at SS | +52.1 ps | MAC sign-off run |
| setup, `koala_bank` | met at SS | met (-16.0 ps before the ECO) | bank sign-off run, flow run 35 |
| placed setup, `koala_mie` | WNS no worse than -56 ps at 3_5 | -335 ps (open) | flow run 28, commit 9db7301 |
| cells, top's own logic | about 12,000 (limit 36,000) | 44,495 synthesized (open) | flow run 28 |
| cells, `koala_bank` | about 20,000 (limit 60,000 synthesized) | 47,313 synthesized | flow run 17 |
| cells, `koala_mac` | about 20,000 (limit 60,000) | 20,397 synthesized | MAC sign-off run |
| core-clock insertion delay | at most 595 ps, flat | 646.3 ps at `u_bank3` (open; estimate, top unrouted) | `make clock-latency` on flow runs 29, 35 and 36 |
| core-clock skew | at most 100 ps, flat | 210.2 ps slow, 153.2 ps fast (open; estimate) | same run |
| flat setup and hold, both corners | met | setup -617.4 ps (func, slow), hold -7.9 ps (func, fast) and -10.2 ps (shift, fast) (open; estimate) | `make flat-timing-*` on the same views |
| hold buffers | at most 10% of cell area | MAC 4.16%, bank 3.09%, top 9.68% after its tree | `make hold-buffers-*` on flow runs 29, 35 and 36 |
| SLVT share | at most 25% per level | 0% at every level, since the flow offers no SLVT cell | `make slvt-share-*` |
| static IR drop | 2% top, 1% partition | MAC passes; bank 1.55% at its tag SRAMs (open); top not run | sign-off runs |
| Murphi models | no violation, no deadlock | 18 passed, 0 failed | `make model` |
| reference model | | 56 passed | `make model-test` |

Open items stand in `signoff/pending`, and the design-review and model
findings marked open in `doc/design_review.rst`. The main ones are the top's
deadlocks TR-1, TR-2 and TR-5 and its slow re-MAC TR-8 (known misses of
`make review`, listed in `tests/review/misses`), TR-4, the top's size and
timing, its routing congestion and the flat clock targets, the bank's IR drop
at its tag SRAMs and two spacing markers at their pins, the mutant bars at
the top and the bank, and DR-14, DR-22, DR-28, PM-1, PM-3, PM-4 and PM-9.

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
| `make rtl` | lints the whole RTL |
| `make model-test` | tests the Python reference model |
| `make unit` | runs the unit testbenches under `tests/`, the bank's also on its Yosys reading |
| `make bench` | runs every run of the top-level testbench on the RTL |
| `make model` | runs the Murphi models (outside CI) |
| `make -f flow/flow.mk mac-place bank-place` | places the partitions (see `flow/README.rst`) |
| `make signoff` | rebuilds every level to GDS, with the bank's ECO, and runs `signoff` on each level and the project's own checks (hours) |
| `make views` | collects the hand-off views of every routed level under `build/views` |
| `make own-checks`, `make own-check-cases` | the project's own checks, and each on the input on which it must fail |
| `make review` | the directed cases of the design review, with their known misses |
| `make ci` | the CI checks (25 minutes at commit 50fa12f); `.ci/run` installs what they need and calls it |

The test command for CI is `make ci`.
