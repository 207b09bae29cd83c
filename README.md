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

Every level has been taken to GDS and through a full `signoff` run, the top
on the RTL of this commit. `koala_mac` passes (flow run 29). `koala_bank`
passes on flow run 52, whose tag SRAM block was moved to clear its spacing
markers and its ground rails' missing vias. `koala_mie` fails on flow run 49:
its structure, crossings, equivalence, IR drop, routing, DRC, LVS and bench
on the routed netlist pass, and setup (-292.4 ps), hold (-18.4 ps at FF),
five slew pins, port-register skew, the RTL comparison, its size, the mutant
bar and the levels check stay open in `signoff/pending`. That sign-off read
the bank of run 50, before its fix. The design is not signed off.

A timing ECO of the routed top (flow run 51) sized and swapped thresholds on
483 cells and took setup from -292.4 ps to -10.6 ps in its own analysis
(-31.6 ps on 611 cells with the bank views of run 52), but its detailed route
stopped three times on a scan enable pin without an access point
(`runs/top_third_pass.rst`), so it has no routed database or sign-off yet.
The cause was a wire end left on the pin's own shape on a gcell line, and the
ECO now reroutes every such net before its route (`runs/top_eco_pin_access.rst`).
The ECO has not been run again since. The top's flow now also buffers long nets
across the band before global routing (`runs/top_band_slew.rst`), and the
partitions' port budgets are set per group from the flat timing of run 49
(`doc/integration.rst`), against which the bank of run 52 and the MAC of run
29 miss setup and hold in an analysis outside sign-off (`signoff/pending`).

The RTL was frozen at commit 34689f2. Since then, with reasons from reports,
the sequencer was retimed for the top's placed timing (commit e5d977e, flow
runs 46 to 48). A review of the resized sequencer found TR-15 to TR-22. The
parent of every cached, stationed or checked node now stays cached, through a
child count in each bank way (commits 6770270 and c8ea4b3), so a victim's
parent update always hits. That removed the deadlocks TR-12, TR-15, TR-16 and
DR-14 and the stall of the testbench's `evict_stall` run with seed 5. The
bank has not been synthesized since its child counts were added (256 flops,
an adder and the tag write of a lookup or unlink). The directed cases of TR-18
and TR-20 were set up again for inclusion and pass. TR-20's case needs a tree
with two level 3 nodes, so it runs in a region of 2^28 + 128 lines
with an INIT shortened to the nodes that it uses. The die and partition outlines are derived in `doc/spec.rst`
under *Floorplan*: 347.44 by 454.41 um for the top, 142.56 by 156.06 um for a
bank and 147.96 by 39.96 um for the MAC partition.

Figures name the run that made them. Flow runs are rows of
`runs/README.rst`. `runs/signoff.csv` holds the sign-off figures last
recorded with `--record` (the top's run 49, the bank's run 52 and the MAC's
run 29); the later sign-off runs are quoted in `runs/top_second_pass.rst`
and `runs/top_third_pass.rst`. The figures below come from the commits and runs
that each row names.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 1,000 counters per 1,000 cycles | 1,000 (`bench_hit_counters_per_kcycle`) | CI at commit 89c1ad1 (`signoff run --only lock,design,bench,mutants,coverage`) |
| hit latency | at most 11 cycles | 10 (`bench_hit_latency_cycles`) | same run |
| bench | every run passes | 12 of 12 on the RTL; on the routed netlist of flow run 49 | `make bench` at commit d7d1356; the top's sign-off of run 49 |
| bench under more seeds | every run passes | `miss`, `evict` and `evict_stall` pass with seeds 2 to 12 | `make seeds` at commit 14aa271 |
| mutants at the top | 85% caught, 70% in control logic | 23 of 30 (76.7%, open), control 16 of 20 (80%) | `signoff run signoff/koala_mie.early.toml --only mutants` at commit 5f9991f, and CI at commit 89c1ad1 |
| mutants in the bank | 85% caught, 70% in control logic | 26 of 30 (2 more proved equivalent), control 15 of 20 | bank sign-off run on flow run 52 |
| coverage | 90% lines and branches | 97.2% lines, 95.0% branches | CI at commit 89c1ad1 |
| design review cases | every case passes | 20 of 20 | `make review` at commit 40fd1a6 |
| `koala_mac` sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/koala_mac.toml` on flow run 29 at commit 5f9991f |
| `koala_bank` sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/koala_bank.toml` on flow run 52 (`runs/top_third_pass.rst`) |
| `koala_mie` sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass, among them structure, crossings, equiv, IR, routing, DRC, LVS, gatesim and coverage; equiv and IR fail only on their pending rows, since removed; slack, electrical, clocks, RTL, levels, size and mutants open | `signoff run signoff/koala_mie.toml` on flow run 49 at commit eba2462 |
| setup, `koala_mac` | met at SS | +52.1 ps | MAC sign-off run |
| setup and hold, `koala_bank` | met at SS and FF | setup +9.5 ps at SS, hold +5.3 ps at FF | bank sign-off run on flow run 52 |
| setup and hold, `koala_mie` | met at SS and FF | setup -292.4 ps at SS, hold -18.4 ps at FF (open) | top sign-off run on flow run 49 |
| placed setup | WNS no worse than -56 ps at 3_5 | top -38.8 ps, bank -7.2 ps, MAC +73.4 ps | flow runs 49, 44 and 10 |
| cells, top's own logic | about 12,000 (limit 36,000) | 46,203 synthesized (open) | flow run 49 |
| cells, `koala_bank` | about 20,000 (limit 60,000 synthesized) | 47,107 synthesized | flow run 44 |
| cells, `koala_mac` | about 20,000 (limit 60,000) | 20,397 synthesized | MAC sign-off run |
| core-clock insertion delay | at most 595 ps, flat | 634.1 ps at `u_bank3`'s data SRAM 2 at SS (open); run 49's tree hangs the southern banks' pins 65 and 72 ps late, the northern ones within 6 ps | `make clock-latency` on the sign-off views of flow runs 49, 50 and 29 |
| core-clock skew | at most 100 ps, flat | 183.5 ps at SS, 164.3 ps at FF (open) | same flat run |
| flat setup and hold, both corners | met | setup -295.3 ps (func, SS), hold -28.1 ps (func and shift, FF); shift setup -376.8 ps at SS (open) | `make flat-timing-*` on the same views |
| hold buffers | at most 10% of cell area | MAC 4.16%, bank 4.34%, top 7.55% | `make hold-buffers-*` on flow runs 29, 50 and 49 |
| SLVT share | at most 25% per level | 0% at every level, since the flow offers no SLVT cell | `make slvt-share-*` |
| static IR drop | 2% top, 1% partition | top, bank (VSS 0.65%, VDD 0.61%) and MAC pass | sign-off runs on flow runs 49, 52 and 29 |
| scan shift | every chain of every level | passes: top 9 chains (Verilator), bank 8, MAC 8 | `make scan-shift-*` on the sign-off netlists of flow runs 49, 50 and 29 |
| keys on the scan chains | no key bit on any chain | 416 key bits on 8 of 9 chains of flow run 49; none on the placed netlist of flow run 55 from the new RTL (open until a routed top) | `make scan-keys-mie` on both netlists (`runs/scan_keys.rst`) |
| no unknown control output after reset | none | 0 unknown cycles in 400 cycles on the RTL and on the netlist | `make control-x-rtl`, and `make control-x-netlist` on the same netlists |
| Murphi models | no violation, no deadlock | 18 passed, 0 failed | `make model` |
| reference model | | 56 passed | `make model-test` |

Open items stand in `signoff/pending`, `tests/review/misses`, `tb/misses`
and the design-review and model findings marked open in
`doc/design_review.rst`. The main ones are the top's setup, from the banks'
`victim_valid` into the writeback station's line gates and merge, and its
hold into `u_mac`, its port-register skew, its size, the southern banks'
clock pins (about 70 ps late), the flat clock targets, R3-2 to R3-7 of the
second pass's review,
IN-1 (a set whose four ways all count children), the top's sign-off with the
bank of run 52, the mutant bar at the top, `make rtl`'s lint warnings, and
DR-22, DR-28 and PM-1.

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
| `make rtl` | lints the whole RTL (it fails on 69 warnings, listed in `signoff/pending`) |
| `make model-test` | tests the Python reference model |
| `make unit` | runs the unit testbenches under `tests/`, the bank's also on its Yosys reading |
| `make bench` | runs every run of the top-level testbench on the RTL, with the known misses of `tb/misses` |
| `make seeds` | runs the bench's `miss`, `evict`, `evict_stall` and reset runs with seeds 2 to 12, the reset runs from random start contents, with the known misses of `tb/misses` |
| `make model` | runs the Murphi models (outside CI) |
| `make -f flow/flow.mk mac-place bank-place` | places the partitions (see `flow/README.rst`) |
| `make signoff` | rebuilds every level to GDS, with the bank's ECO, and runs `signoff` on each level and the project's own checks (hours) |
| `make views` | collects the hand-off views of every routed level under `build/views` |
| `make own-checks`, `make own-check-cases` | the project's own checks, and each on the input on which it must fail |
| `make review` | the directed cases of the design review, with their known misses |
| `make ci` | the CI checks (32 minutes at commit 37f2c21, which passes); `.ci/run` installs what they need and calls it |

The test command for CI is `make ci`.
