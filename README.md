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

The picture shows the top of release 1.1 (flow run 88, `make -f
flow/flow.mk layout-picture`, from the merged GDS without supply straps):
the two rows of banks with their data SRAMs (orange) and tag SRAMs (purple),
the MAC slab at the west end of the band between them, and the top's own
cells (blue) east of the slab.

## Release 1.2, in progress

Release 1.2 rebuilds every level from an empty build folder with the flow's
constraints and parasitics on sign-off's terms (`runs/flow_terms.rst`): the
top's registers behind partition outputs keep the clocks' 33 ps of setup
uncertainty in every stage, the final report and the timing ECO read the
extraction at every corner, V9 has its via resistance, and the ECO no longer
corrects either. The build is `make signoff SIGNOFF_FLAGS=--release` at
commit 0724238 in a clean checkout beside the specification's lock folder
(`runs/release_1_2.rst`). **It is not finished: the partitions are signed
off, the top is not yet.**

| level | release verdict | run |
|---|---|---|
| `koala_bank` | SIGNOFF PASS, 29 checks; setup +12.2 ps, hold +7.6 ps at FF | flow run 90 (with its ECO), `--release` at commit 0724238 |
| `koala_mac` | SIGNOFF PASS, 28 checks; setup +70.8 ps, hold +2.2 ps at FF | flow run 91, `--release` at commit 0724238 |
| `koala_mie` | not signed off: flow run 92 was in its detailed route when these figures were written. After global routing it read setup -12.31 ps on one scan-input path that only the flow times, hold +5.53 ps, no overflow | flow run 92 |

On both partitions the flow's final report now equals sign-off's setup and
hold to the hundredth of a picosecond (`runs/flow_terms.rst`). The east
strips of the top stay empty: the east pins stand beside the band, and a
trial that fixed the 1,826 east port registers beside their pins left them in
the band and worsened TNS by 57% (`runs/east_strip.rst`). `make signoff`
gives each level's sign-off run its own jobs (4, 3 and `THREADS`). CI passed
at commit 8fe3c64. Until the top of release 1.2 is signed off, release 1.1
below is the signed-off state, and the hand-off views recorded in
`runs/views.rst` are release 1.1's; they were not written again on this
machine.

## Release 1.1

Release 1.1 is judged by `make signoff SIGNOFF_FLAGS=--release THREADS=12`
at commit 301a235, in a checkout beside the specification's lock folder,
with the build folder of release 1.0 (`runs/release_1_1.rst`). Every flow
result was kept by its stamp, so the runs signed off are flow runs 82 (the
bank with its ECO), 83 (the MAC) and 88 (the top: the release's routed top,
run 85, with two timing ECO rounds on sign-off's terms, runs 87 and 88,
`runs/top_eco_terms.rst`). The RTL is that of commit e26056d, and RTL,
testbench and models are those of release 1.0 (`runs/release.rst`). Figures
below come from this build unless a row names another run.

**Every level is signed off: `koala_bank`, `koala_mac` and `koala_mie` give
SIGNOFF PASS, and the project's own checks pass.**

| level | release verdict | run |
|---|---|---|
| `koala_bank` | SIGNOFF PASS, 29 checks | flow run 82 (with its ECO), `--release` at commit 301a235 |
| `koala_mac` | SIGNOFF PASS, 28 checks | flow run 83, `--release` at commit 301a235 |
| `koala_mie` | SIGNOFF PASS, 30 checks | flow run 88, `--release` at commit 301a235 |

Closed in this release: the top's setup (-16.6 ps at SS on release 1.0,
now +10.3 ps), clock-pin slew (77.3 ps on 3 pins, now 48.1 ps against 60
ps), the two scan inputs without a port buffer, and flat setup at SS (-21.7
ps, now +10.3 ps). The cause of the setup miss was in the flow's own
constraints: they gave the registers behind partition outputs no setup
uncertainty in the flow, which hid the victim-merge path from every repair.
Release 1.0 closed reset recovery at the top, the port buffers left far
from their pins by placement, the fill station's clock leaf, IN-5, and
earlier the line bus round the MAC slab, the top's slew limit, its LVS and
DRC, the top's mutant bar, the scan chains without key bits, the RTL
comparison, port-register skew, the levels check and the ECO's detailed
route.

What is open:

| item | state |
|---|---|
| IN-1 | a fault: a request whose node maps to a set full of nodes that count cached children never completes (regions of more than 9,879,552 lines, 604 level 1 nodes). The directed case `make in1` shows the stall on the released RTL; a fix (`doc/eco_in1.rst`, `eco/in1.patch`) is designed but its review found two critical livelocks (FX-1, FX-2 in `doc/design_review.rst`), so it is not applied |
| IN-4 | a limit of the function that the specification states (design review) |
| the top's flow constraints | fixed in the constraints at commit 603e1da, and the ECO's compensation removed; the release 1.1 top was built before the fix, and the rebuilt top (flow run 92) is not yet signed off |
| the flow's final report | reads the extraction at every corner since commit ca87560, and equals sign-off on both release 1.2 partitions; on the release 1.1 top it read hold at FF +6.75 ps where sign-off read +0.6 ps. Its agreement on the rebuilt top is not yet measured |
| east strips of the top | empty by design, with the figures in `runs/east_strip.rst`; the comments in `flow/koala_mie/macros.tcl` and `pins.tcl` that say otherwise are corrected at the next change of the top's inputs |
| mutant survivors | the top's 7 survivors of sign-off's draw are each settled in `runs/top_mutants.rst` as equivalent, unreachable or without a stimulus; none has a test that catches it |

`signoff/pending` is empty.

## Targets and results

Figures name the run that made them. Flow runs are rows of
`runs/README.rst`. `runs/signoff.csv` holds the sign-off figures last
recorded with `--record`: the release bank and MAC, and the top of flow run
80 with the slack of flow run 88 (`--only slack --record`), which the
release top's record check compares within its tolerance. Rows at commit
4aa9f1d stand for release 1.1 too, since no RTL, testbench, model or script
of theirs changed since; CI (`make ci`) passed at commit 301a235.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 1,000 counters per 1,000 cycles | 1,000 (`bench_hit_counters_per_kcycle`) | top release 1.1 sign-off |
| hit latency | at most 11 cycles | 10 (`bench_hit_latency_cycles`) | top release 1.1 sign-off |
| bench | every run passes | 13 of 13 on the RTL; 16 of 16 items in sign-off's bench check | `make bench` at commit 4aa9f1d; top release 1.1 sign-off |
| bench under more seeds | every run passes | 66 of 66 | `make seeds` at commit 4aa9f1d |
| design review cases | every case passes | 25 of 25 | `make review` at commit 4aa9f1d |
| unit benches, reference model, lint | pass | pass; 57 model tests | `make unit model-test rtl` at commit 4aa9f1d |
| Murphi models | no violation, no deadlock | 23 passed, 0 failed in 284 s, the IN-1 stall found on the released rules as an expected failure and the purge's rules passing (`doc/protocol_model.rst`) | `make model` on the files of commit ca5520f |
| mutants | 85% caught, 70% in control logic | top 86.7%, control 85%; bank 26 of 30, control 17 of 20; MAC 30 of 30 | release 1.1 sign-off runs |
| coverage | 90% lines and branches | top 97.8% lines, 96.9% branches; bank 99.7% and 99.7%; MAC 100% | release 1.1 sign-off runs |
| `koala_bank` | SIGNOFF PASS | SIGNOFF PASS, setup +12.2 ps, hold +3.9 ps | flow run 82, release 1.1 |
| `koala_mac` | SIGNOFF PASS | SIGNOFF PASS, setup +70.8 ps, hold +2.2 ps | flow run 83, release 1.1 |
| `koala_mie` | SIGNOFF PASS | SIGNOFF PASS, setup +10.3 ps, hold +0.6 ps, clock-pin slew 48.1 ps at TT | flow run 88, release 1.1 |
| setup and hold, `koala_mie` | met at SS and FF | setup +10.3 ps at SS, +192.4 ps at TT, +259.3 ps at FF; hold +14.3 ps at SS, +10.5 ps at TT, +0.6 ps at FF; reset recovery +317.8 ps | flow run 88, release 1.1 |
| top before detailed routing | nearly met | +20.0 ps after global routing and its repair, hold met, no overflow | flow run 85 |
| cells, top's own logic | about 46,000 (limit 92,000) | 49,439 synthesized | flow run 85 |
| cells, `koala_bank` | about 43,000 (limit 86,000) | 46,869 synthesized, routed at 58% against the outline's 53% | flow run 82 |
| cells, `koala_mac` | about 20,000 (limit 40,000) | 20,946 synthesized, die 5,912.5 um2 against the goal of 5,913 | flow run 83 |
| core-clock insertion delay | at most 595 ps, flat | 575.1 ps at SS, 391.5 ps at FF | flat check of flow run 88, release 1.1 (`runs/clock_groups_release_1_1.rst`) |
| core-clock skew | at most 100 ps, flat | 81.9 ps at SS, 76.4 ps at FF | same flat check |
| flat setup and hold | met at SS and FF, func and shift | func setup +10.3 ps at SS and +249.4 ps at FF; func hold +14.3 ps at SS, +2.2 ps at FF; shift setup +1,176.3 ps at SS and +1,975.4 ps at FF, shift hold +2.2 ps at FF | `make flat-timing-*` on the release 1.1 sign-off runs of flow runs 88, 82 and 83 |
| hold buffers | at most 10% of cell area | top 8.10%, bank 5.71%, MAC 5.38% | `make hold-buffers-*`, release 1.1 |
| SLVT share | at most 25% per level | 0% at every level: the kit has SLVT libraries, and the flow's cell list (`ASAP7_USE_VT = LVT RVT` in `flow/common.mk`) leaves them out | `make slvt-share-*`, release 1.1 |
| scan shift | every chain of every level | passes: bank 8 chains, MAC 8 chains, top 9 chains | `make scan-shift-*` on the release 1.1 sign-off netlists |
| keys on the scan chains | no key bit on any chain | none on any of the top's 9 chains | `make scan-keys-mie`, release 1.1 |
| clock-gate enables | every enable from registers | 53 of 53 gates | `make gate-enables`, release 1.1 |
| no unknown control output after reset | none | 0 unknown cycles in 400, on the RTL and on the release netlists | `make control-x-rtl`, `make control-x-netlist` |
| own checks fail on bad inputs | each check fails its case | every case fails as it must | `make own-check-cases`, release 1.1 |
| static IR drop | 2% top, 1% partition | top 1.06%, bank 0.65%, MAC 0.24% | release 1.1 sign-off runs |
| power, TT, workload | | top 212.5 mW (196.3 mW in the SRAMs), bank 48.8 mW, MAC 0.94 mW | release 1.1 sign-off runs |

Open items stand in the table under "Release 1.1" and in the findings
marked open in `doc/design_review.rst`; `signoff/pending` is empty.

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
| `make signoff` | builds every level to GDS, with the bank's ECO and the top's two ECO rounds, each stage kept while its stamp matches, and runs `signoff` on each level (`SIGNOFF_FLAGS=--release` for release runs) and the project's own checks (hours from an empty build folder) |
| `make views` | writes the abstracts of every level again and collects its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, SDC of each mode) under `build/views`, from the databases and sign-off runs of `make signoff` |
| `make own-checks`, `make own-check-cases` | the project's own checks, and each on the input on which it must fail |
| `make review` | the directed cases of the design review, with their known misses |
| `make ci` | the CI checks, their parts side by side (17 minutes at commit 434ca90, which passes, with the top's mutant analysis and the 25 review cases passing, beside the partitions' flows of the release build); `.ci/run` installs what they need and calls it |

The test command for CI is `make ci`.
