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

The picture shows the release build's top (flow run 86, `make -f
flow/flow.mk layout-picture`, from the merged GDS without supply straps):
the two rows of banks with their data SRAMs (orange) and tag SRAMs (purple),
the MAC slab at the west end of the band between them, and the top's own
cells (blue) east of the slab.

## Release 1.0

Release 1.0 is built from commit 4aa9f1d by `make signoff` from a clean
clone in an empty build folder (its partition flows ran at commit fd04e1f,
whose partition inputs are the same), and judged by `signoff run
signoff/NAME.toml --release` at each level (`runs/release.rst`, flow runs 82
to 86). The RTL is that of commit e26056d. Later commits change documents,
records and one top flow script (commit 01e0ccf, below), which the release
build did not run. Figures below come from the release build unless a row
names another run.

**The partitions are signed off. The top `koala_mie` is not signed off.**

After the release, the top's timing ECO was put on sign-off's terms (commits
6e02a5a to 98769f4, `runs/top_eco_terms.rst`): the flow's constraints had
given the registers behind partition outputs no setup uncertainty, which hid
the victim-merge miss; the ECO now puts the 33 ps back, extracts as sign-off
does, buffers the two bare scan inputs and the three clock pins over the
slew limit, and runs a second round. On flow run 88 (the second round of the
ECO of run 85), sign-off's timing step read setup +10.3 ps at SS and hold
+14.3 ps at SS and +0.6 ps at FF in shift; the session ended before that
sign-off run gave its verdict, so run 88 is not signed off, and its clock,
electrical, DRC and LVS checks and the own
checks on it were not read. The tables below still give the release build.

| level | release verdict | run |
|---|---|---|
| `koala_bank` | SIGNOFF PASS, 29 checks | flow run 82 (with its ECO), `--release` at commit 23fc0f3 |
| `koala_mac` | SIGNOFF PASS, 28 checks | flow run 83, `--release` at commit 23fc0f3 |
| `koala_mie` | SIGNOFF FAIL, 27 checks passed; failed: slack, clocks, electrical (not signed off) | flow run 86 (the ECO of run 85), `--release` at commit c3a2c0e |

What is open at the top:

| item | figure | cause |
|---|---|---|
| setup | -16.6 ps at SS on 6 of 20,880 endpoints | `u_bank0/victim_data` through the writeback station's victim merge into `victim_line`; the bank's output budget and the merge leave no room, and the ECO only sizes |
| clock-pin slew at TT | 77.3 ps against 60 ps on 3 of 9,069 pins | one leaf of the sequencer's INIT registers (`u_sequencer/u_init/level_count[103]`) |
| port buffers | `scan_in[5]` and `scan_in[6]` reach `u_bank0` with no buffer | the new placement-buffer step took out their only buffers; commit 01e0ccf moves such buffers instead, not yet in a routed run |
| flat setup at SS | -21.7 ps, TNS -68.2 ps in func | the same victim merge path, read flat on the partitions' netlists |
| IN-1, IN-4 | design review | limits of the function that the specification states |

Closed in this release: reset recovery at the top (+317.8 ps, was -10.0 ps;
the flow now times the resets into their synchronizers), the top's port
buffers left far from their pins by placement (`scan_in[3]`, -66.6 ps after
the tree, now +399.8 ps at placement), the fill station's clock leaf over
the slew limit (22 pins on run 80), IN-5, and every partition on the IN-5 RTL. Earlier: the line bus
round the MAC slab, the top's slew limit, its LVS and DRC, the top's mutant
bar, the scan chains without key bits, the RTL comparison, port-register
skew, the levels check and the ECO's detailed route.

## Targets and results

Figures name the run that made them. Flow runs are rows of
`runs/README.rst`. `runs/signoff.csv` holds the sign-off figures last
recorded with `--record`: the release bank and MAC, and the top of flow run
80, which the release top's record check compares within its tolerance.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 1,000 counters per 1,000 cycles | 1,000 (`bench_hit_counters_per_kcycle`) | top release sign-off |
| hit latency | at most 11 cycles | 10 (`bench_hit_latency_cycles`) | top release sign-off |
| bench | every run passes | 13 of 13 on the RTL; 16 of 16 items in sign-off's bench check | `make bench` at commit 4aa9f1d; top release sign-off |
| bench under more seeds | every run passes | 66 of 66 | `make seeds` at commit 4aa9f1d |
| design review cases | every case passes | 25 of 25 | `make review` at commit 4aa9f1d |
| unit benches, reference model, lint | pass | pass; 57 model tests | `make unit model-test rtl` at commit 4aa9f1d |
| Murphi models | no violation, no deadlock | 20 passed, 0 failed | `make model` at commit 4aa9f1d |
| mutants | 85% caught, 70% in control logic | top 86.7%, control 85%; bank 26 of 30, control 17 of 20; MAC 30 of 30 | release sign-off runs |
| coverage | 90% lines and branches | top 97.8% lines, 96.9% branches; bank 99.7% and 99.7%; MAC 100% | release sign-off runs |
| `koala_bank` | SIGNOFF PASS | SIGNOFF PASS, setup +12.2 ps, hold +3.9 ps | flow run 82 |
| `koala_mac` | SIGNOFF PASS | SIGNOFF PASS, setup +70.8 ps, hold +2.2 ps | flow run 83 |
| `koala_mie` | SIGNOFF PASS | not signed off: setup -16.6 ps at SS, clock-pin slew 77.3 ps at TT on 3 pins, 2 ports without a buffer | flow run 86 |
| setup and hold, `koala_mie` | met at SS and FF | setup -16.6 ps at SS (6 endpoints), +193.1 ps at TT, +260.1 ps at FF; hold +14.0 ps at SS, +0.1 ps at FF; reset recovery +317.8 ps | flow run 86 |
| top before detailed routing | nearly met | +20.0 ps after global routing and its repair, hold met, no overflow | flow run 85 |
| cells, top's own logic | about 46,000 (limit 92,000) | 49,439 synthesized | flow run 85 |
| cells, `koala_bank` | about 43,000 (limit 86,000) | 46,869 synthesized, routed at 58% against the outline's 53% | flow run 82 |
| cells, `koala_mac` | about 20,000 (limit 40,000) | 20,946 synthesized, die 5,912.5 um2 against the goal of 5,913 | flow run 83 |
| core-clock insertion delay | at most 595 ps, flat | 569.6 ps at SS, 391.5 ps at FF | flat check of flow run 86 (`runs/clock_groups_release.rst`) |
| core-clock skew | at most 100 ps, flat | 76.5 ps at SS, 76.4 ps at FF | same flat check |
| flat setup and hold | met at SS and FF, func and shift | func setup -21.7 ps at SS (TNS -68.2 ps, open) and +247.4 ps at FF; func hold +14.0 ps at SS, +0.1 ps at FF; shift setup +1,177.0 ps at SS and +1,975.0 ps at FF, shift hold +0.1 ps at FF | `make flat-timing-*` on the release sign-off runs of flow runs 86, 82 and 83 |
| hold buffers | at most 10% of cell area | top 8.04%, bank 5.71%, MAC 5.38% | `make hold-buffers-*`, release build |
| SLVT share | at most 25% per level | 0% at every level, since the flow offers no SLVT cell | `make slvt-share-*`, release build |
| scan shift | every chain of every level | passes: bank 8 chains, MAC 8 chains, top 9 chains | `make scan-shift-*` on the release sign-off netlists |
| keys on the scan chains | no key bit on any chain | none on any of the top's 9 chains | `make scan-keys-mie`, release build |
| clock-gate enables | every enable from registers | 53 of 53 gates | `make gate-enables`, release build |
| no unknown control output after reset | none | 0 unknown cycles in 400, on the RTL and on the release netlists | `make control-x-rtl`, `make control-x-netlist` |
| own checks fail on bad inputs | each check fails its case | every case fails as it must | `make own-check-cases`, release build |
| static IR drop | 2% top, 1% partition | top 1.06%, bank 0.65%, MAC 0.24% | release sign-off runs |
| power, TT, workload | | top 212.5 mW (196.3 mW in the SRAMs), bank 48.8 mW, MAC 0.94 mW | release sign-off runs |

Open items stand in `signoff/pending` and in the findings marked open in
`doc/design_review.rst`.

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
