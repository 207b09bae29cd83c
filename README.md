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

The picture shows the top of flow run 112 at its final report, before its
timing ECO rounds (`make -f flow/flow.mk layout-picture
PICTURE_GDS=build/flow/koala_mie/results/asap7/koala_mie/base/6_final.gds`,
from the merged GDS without supply straps):
the two rows of banks with their data SRAMs (orange) and tag SRAMs (purple),
the MAC slab at the west end of the band between them, and the top's own
cells (blue) east of the slab.

## Release 1.3, in progress

Release 1.3 mends three faults of release 1.2's RTL that simulation from the
top's ports found, and the deadlocks and stalls that reviews of those mends
found (`doc/design_review.rst`, *Review of the RTL repairs*, *Review of the
parking fix* and *Review of the refusal rules*). Each has a directed case
that fails on the RTL before its mend.

| fault | mend | case |
|---|---|---|
| ST-1: two walks under a blocked level 1 node, then a walk under an uncached one, stop the engine | probes, retried lookups and retried touches take turns at the retry tick, and a missed tick stays owed | `make review`: `stop_l1`, `stop_l1_block` |
| RS-1: `req_ready` and the east valids stay active for two `clk` edges into a core reset | the five outputs are gated with the reset synchronizer's output | `make review`: `reset_outputs`; the bench's reset runs |
| IN-1: a request whose install meets a set full of nodes that count cached children never completes | the engine purges a node of that set (`doc/eco_in1.rst`) | `make in1`: `in1` |
| RV-1, RV-2: refused nodes parked in pending entries deadlock the purge's recovery | parked nodes hold no pending entry, and parked walks go one at a time with a turn that their own lookups share | `make in1`: `in1_park`, `in1_park_parent` |
| RP-1 to RP-3: refusals without a named way deadlock the pending table, an install waits for as long as hits keep a way busy, and misses and hits wait for a whole purge | a node refused without a named way keeps its entry and its parent's count, the next install after it goes in a quiet window, and parked orphans wait in a list of their own that other misses pass | `make in1`: `rp_dead`, `rp_busy`, `rp_stall` |
| RQ-1: once five requests wait on a parked leaf, the request queue holds every west request, hits included, for the whole purge | the sequencer counts the west requests in flight and holds the west port only while the queue lacks a free entry for each request that can still miss | `make in1`: `rq_queue`, `rq_fill` |
| RF-2: after a refused evict, the purge's quiet window holds the west port for as long as the evict lacks a victim buffer, which can be as long as the memory side keeps writeback credits | the purge raises and keeps the window only while its evict may claim a victim buffer and the line bus is free, and installs that need the same room wait until the evict has gone | `make in1`: `rq_window` |

The interface's *Requests* now gives the wait of a request in the west
port's skid entry (RF-1 of the design review), which the RTL always had, and
`make in1` case `rq_skid` holds to it.

The message model checks the parking and refusal rules
(`doc/protocol_model.rst`). `eco/in1.patch` keeps the first IN-1 fix as a
patch against commit 7fbd9ea, outside the build and CI, and carries none of
the later mends.

The release's top was laid out by flow run 100 from synthesis at commit
9c3dee0 with the partitions of flow runs 98 and 99, and flow runs 101 and 102
are its two timing ECO rounds (`runs/release_1_3.rst`). The release run `make
signoff SIGNOFF_FLAGS=--release THREADS=12` at commit 3ba9d28, in a clean
checkout beside the specification's lock folder with the build folder of
those runs, kept every flow result by its stamp and judged every level.
**No level is signed off by a whole release run.** The table gives that
run's verdicts, and for the partitions also those of a release run of the
partitions alone at commit 2f2b649 (below). At commit 3ba9d28 both
partitions failed gatesim from its all-ones start, on an assertion of the
top's RTL, and the top failed its mutant bar, one setup endpoint by 0.49 ps,
its levels check and its record, which was recorded again from this build
afterwards.

| level | release verdict | run |
|---|---|---|
| `koala_bank` | SIGNOFF FAIL: 28 of 29 checks pass, and gatesim fails from its all-ones start; setup +4.59 ps at SS, hold +6.48 ps at FF, and the renewed record passes. At commit 2f2b649 (flow run 105, partitions only): SIGNOFF PASS, 29 checks, with the same figures | flow run 98 (with its ECO), `--release` at commit 3ba9d28; flow run 105, `--release` at commit 2f2b649 |
| `koala_mac` | SIGNOFF FAIL: 27 of 28 checks pass, and gatesim fails from its all-ones start; setup +70.8 ps at SS, hold +2.2 ps at FF. At commit 2f2b649 (flow run 106, partitions only): SIGNOFF PASS, 28 checks, with the same figures | flow run 99, `--release` at commit 3ba9d28; flow run 106, `--release` at commit 2f2b649 |
| `koala_mie` | SIGNOFF FAIL: 26 checks pass, and mutants, slack, levels and record fail; setup -0.49 ps at SS (+167.6 ps at TT, +224.2 ps at FF), hold +7.77 ps at FF (+10.9 ps at SS), clock-pin slew 35.1 ps at TT, LVS and DRC pass | flow run 102, `--release` at commit 3ba9d28 |

Commit 84b9bef arms the sequencer's two table checks on a pattern that only
the reset writes, so that they no longer fire before reset from any start.
Commits 6d03e34 and 2f2b649 mend RF-2 in the top's RTL. The partitions' RTL
is unchanged, and the machine's empty build folder was filled again by flow
runs 105 (the bank with its ECO) and 106 (the MAC) at commit 2f2b649, which
repeat runs 98 and 99 exactly. In a clean checkout of commit 2f2b649 beside
the specification's lock folder, `make signoff-run-koala_bank
signoff-run-koala_mac SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for both
partitions, gatesim included. That is a release run of the partitions
alone, not the whole `make signoff` that a release needs.

The machine came back with an empty build folder once more. Flow runs 108
(the bank with its ECO) and 109 (the MAC) rebuilt the partitions at commit
73e2cd2 and repeat runs 105 and 106 exactly. The top's worst path at every
stage of run 107, from the west port's `req_addr[9]` to
`u_router/head_addr[9]`, ran through a chain of placement buffers that
global placement had left near the die's east edge; commit b18ddbe judges
each placement buffer against the box of its whole chain, and the port's
worst path after detailed placement went from -96.83 ps to +109.8 ps
(`runs/top_west_port.rst`). Flow run 112 built the top of commit b18ddbe
from synthesis to its final report with the partitions of runs 108 and 109
(`runs/release_1_3.rst`, *The west port's runaway buffers, flow runs 108 to
112*): setup +16.73 ps after the tree and +15.14 ps after global routing,
no routing overflow and no routing violation, and at the final report
setup -25.26 ps on 15 endpoints (TNS -93.5 ps) and hold -4.71 ps on 24,
with hold buffers at 5.66% of the cell area after global routing. Its two
timing ECO rounds were cut off by the end of the session, so **the top of
the present RTL has no layout that closes timing and is not signed off**.
The last top layout that went through its ECO rounds is that of flow runs
100 to 102, of commit 9c3dee0, whose RTL lacks the mends of RF-2 and QW-1
and the simulation-only change of commit 84b9bef. Its verdict in the table
above stands until run 112's ECO rounds and a release run at one commit are
done.

The timing figures rest on the typical-only SRAM views (`fakeram_256x128`,
`fakeram7_64x28`) and are estimates. Release 1.1 below is the last release
signed off at every level, and the hand-off views recorded in
`runs/views.rst` are release 1.1's. Release 1.2's build signed off its
partitions but not its top (`runs/release_1_2.rst`), and release 1.3
replaces it.

What is open:

| item | state |
|---|---|
| gatesim of the partitions | failed in the release run at commit 3ba9d28 (0 of 24 runs each, all from the all-ones start, on the sequencer's request-queue check). Since commit 84b9bef the check is armed only by the reset, and the partitions' release runs at commit 2f2b649 pass it; a whole `make signoff` release run has not judged it yet |
| own checks of the top | in the release run at commit 3ba9d28 the core clock's flat insertion delay reads 630.1 ps at SS against 595 ps, hold buffers take 10.25% of the top's cell area against 10% (598 and 91 of them were added by the two ECO rounds), and flat setup at SS reads -0.5 ps. On flow run 112's tree (`4_cts.odb`, the top's wires estimated, the partitions' extracted) the latest core clock pin reads 587.3 ps at SS and the skew 86.7 ps, and on its final report database (the flow's extraction at both levels) 577.6 ps and 78.2 ps, within the limits, with flat setup -25.3 ps at SS and hold -4.7 ps at FF; hold buffers take 5.66% after global routing. These are not release figures: run 112 has not been through its ECO rounds |
| setup of the top | flow run 112's final report reads setup -25.26 ps at SS on 15 endpoints (`u_sequencer/child_next[3]`) and hold -4.71 ps on 24 (`u_sequencer/g_queue[0].index_q[2]`); its two timing ECO rounds are still to run. The release run at commit 3ba9d28 read -0.49 ps at one endpoint of run 102 |
| port buffers of the top | in flow run 112, hold repair put an HB1xp67 delay cell directly on 457 input port nets, ahead of their port buffers, and the timing ECO's port step then adds a BUF cell ahead of each, since it counts only BUF cells as port buffers; whether sign-off's electrical check counts the delay cell as a port buffer was not checked (`runs/release_1_3.rst`) |
| top mutants | 25 of 30 caught against a bar of 26, control 17 of 20 against 14, in `signoff/pending`: survivors 4, 7 and 29 need a purge, whose smallest region takes about 55 s of simulation to initialize against the bench's 40 s for all runs, 8 shows only under a core reset shorter than the specified 16 cycles, and 10 needs 2^24 overflows (`runs/bench_mutants.rst`) |
| RQ-2 to RQ-4, QW-2 | findings of the review of the refusal rules: the request refused first does not always go on first, the message model checks parking with verifies of slot 0 only, and quiet windows add up; and of the review of the quiet-window mend: the re-MAC variant of RF-2 rests on reasoning, with no directed case |
| IN-4 | a limit of the function that the specification states (design review) |
| the flow's final report | equals sign-off on the release 1.3 levels: setup -0.49 ps at SS on the top in both, hold +7.75 ps in the flow's report and +7.77 ps in sign-off at FF; on the release 1.1 top it read hold at FF +6.75 ps where sign-off read +0.6 ps |
| east strips of the top | empty by design, with the figures in `runs/east_strip.rst` |
| weaknesses of the tests | `make in1` and `make review` take any failure of a listed case, a build failure included, as its known miss; `rp_busy`'s limit (completion while the stream runs) and `rp_stall`'s (a hit within 50 cycles of its offer during a purge) are readings of the documents, which state no figure for these cases, and `rp_stall` does not check that its misses meet the purge; no case shows the term of the queue-full rule for a request taken in the cycle in which the port was open; `rq_window` is timed for a read latency of 16 cycles only and judges the window by the hits' latency, not by `req_ready` itself; the review case `tr8` and the bench's memory model expect the leaf exchange's hand-offs in slot order, which the interface no longer promises, and `tr8`'s own limit uses the exchange's former formula; the directed cases of findings FX-1, FX-2 and FX-6 ran on a patched copy and are not in `tests/`; a Verilator run whose testbench delay ends exactly on a `clk` edge can miss a change of a clock gate's enable, so `reset_outputs` asserts `rst_n` at 10, 45, 55 and 90% of the period |
| weaknesses of the IN-1 and queue rules | a refusal without a named way takes a quiet window of about 20 cycles at the west port in every round, since the bank does not say why it refused; a node waiting on a held way keeps its parent counted, so that parent cannot be purged meanwhile; under steady walks below the named ways the turn holder can keep cycling with no bound; misses that pass parked orphans can take a way that a purge freed; 16 requests waiting on parked leaves close the west port, hits included; the message model leaves out time, levels 2 and 3, the cycles between parking and stow, and west flow control |

`signoff/pending` lists the top's mutants.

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

## Targets and results

Figures name the run that made them. Flow runs are rows of
`runs/README.rst`. Rows of the RTL and its tests name the commit of their
run. The RTL last changed at commit 2f2b649 (the top's sequencer and
purge), and rows of the RTL and its tests at that commit are of the present
RTL. Rows of the layout are those of release 1.3's release run at commit
3ba9d28, whose top has the RTL of commit 75b92ea, unless they name another
run; the partitions' RTL has not changed since. `runs/signoff.csv` holds the sign-off figures last recorded
with `--record`: release 1.3's bank and MAC, and for the top the size, cell
area and wire length of flow run 102 with the other figures of flow run 80
and the slack of flow run 88. Figures of setup and hold at SS and FF, and
the flat figures, rest on the typical-only SRAM views, whose checks are 50
ps at every corner, and are estimates. Flow run 112, the top of commit b18ddbe
laid out to its final report but not through its ECO rounds, is given beside
them where it has a figure; it is not a release result.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 1,000 counters per 1,000 cycles | 1,000 (`hit_counters_per_kcycle`) | `make bench` at commit 2f2b649 |
| hit latency | at most 11 cycles | 10 (`hit_latency_cycles`) | `make bench` at commit 2f2b649 |
| bench | every run passes | 13 of 13 | `make bench` at commit 2f2b649 |
| bench under more seeds | every run passes | 66 of 66 | `make seeds` at commit 2f2b649 |
| design review cases | every case passes | 28 of 28, among them `stop_l1`, `stop_l1_block` and `reset_outputs` of ST-1 and RS-1 | `make review` at commit 2f2b649 |
| IN-1 and queue cases | every case completes | 12 of 12 pass: `in1` completes its last request after 2,126 cycles (bound 3,621), `rq_skid` holds the waits that the interface's *Requests* gives, and in `rq_window` every hit completes within 50 cycles of its offer while writeback credits return 2,000 cycles late | `make in1` at commit 2f2b649 |
| unit benches, reference model, lint | pass | pass; 57 model tests | `make unit model-test rtl` at commit 2f2b649 |
| Murphi models | no violation, no deadlock | 35 of 35 configurations as expected in 687 s; the stalls of IN-1, RV-1 and RV-2 are found on the former rules as expected failures, and the present rules pass. The models leave out the request queue and the quiet windows' timing, which the mends of RQ-1 and RF-2 changed | `make model` at commit 2f2b649 (Rumur 2025.02.02) |
| mutants | 26 of 30 caught, 14 of 20 in control logic | top 25 of 30, control 17 of 20 (open, in `signoff/pending`); bank 26 of 30, control 17 of 20; MAC 30 of 30, 20 of 20. The top's analysis at commit 8658567 (`signoff run signoff/koala_mie.early.toml --only lock,design,bench,mutants,coverage`, RTL of commit 2f2b649) caught the same 25 of 30 and 17 of 20, with the same survivors | release run at commit 3ba9d28; early run at commit 8658567 |
| coverage | 90% lines and branches | top 94.2% lines, 92.1% branches; bank 98.7% and 97.9%; MAC 100% | release run at commit 3ba9d28 |
| `koala_bank` | SIGNOFF PASS | release 1.3: SIGNOFF FAIL, 28 of 29 checks, gatesim failing; at commit 2f2b649, partitions only: SIGNOFF PASS, 29 checks; setup +4.59 ps, hold +6.48 ps; release 1.1: SIGNOFF PASS | flow run 98, `--release` at commit 3ba9d28; flow run 105, `--release` at commit 2f2b649; flow run 82 |
| `koala_mac` | SIGNOFF PASS | release 1.3: SIGNOFF FAIL, 27 of 28 checks, gatesim failing; at commit 2f2b649, partitions only: SIGNOFF PASS, 28 checks; setup +70.8 ps, hold +2.2 ps (estimates) | flow run 99, `--release` at commit 3ba9d28; flow run 106, `--release` at commit 2f2b649 |
| `koala_mie` | SIGNOFF PASS | release 1.3: SIGNOFF FAIL, 26 checks pass, mutants, slack, levels and record failing; release 1.1: SIGNOFF PASS | flow run 102, `--release` at commit 3ba9d28; flow run 88 |
| setup and hold, `koala_mie` | met at SS and FF | estimates: setup -0.49 ps at SS (one endpoint), +167.6 ps at TT, +224.2 ps at FF; hold +10.9 ps at SS, +10.2 ps at TT, +7.8 ps at FF; the five reset-gated ports of RS-1 are timed and met | flow run 102, release run at commit 3ba9d28 |
| top before detailed routing | nearly met | +15.14 ps after global routing and its repair, hold +7.60 ps, no overflow (flow run 100: +19.08 ps, +5.88 ps) | flow run 112 |
| cells, top's own logic | about 46,000 (limit 92,000) | 53,612 synthesized | flow run 100 |
| cells, `koala_bank` | about 43,000 (limit 86,000) | 48,110 synthesized, routed at 59% against the outline's 53% | flow run 98 |
| cells, `koala_mac` | about 20,000 (limit 40,000) | 20,946 synthesized, die 5,912.5 um2 against the goal of 5,913 | flow run 99 |
| core-clock insertion delay | at most 595 ps, flat | 630.1 ps at SS (at `u_fill_station/g_queue[3].queue_tag_q[3]`), 425.8 ps at FF: fails at SS. Flow run 112 before its ECO rounds, with the flow's extractions: 577.6 ps at SS, 400.9 ps at FF | `make clock-latency` in the release run at commit 3ba9d28; for run 112, on an `OWN_VIEWS` folder of the flow's final netlists and extractions |
| core-clock skew | at most 100 ps, flat | 90.2 ps at SS, 81.0 ps at FF. Flow run 112 before its ECO rounds: 78.2 ps at SS, 83.9 ps at FF | same flat checks |
| flat setup and hold | met at SS and FF, func and shift | estimates: func setup -0.5 ps at SS (the one endpoint of sign-off) and +210.6 ps at FF; func hold +10.9 ps at SS, +2.2 ps at FF; shift setup +1,211.5 ps at SS and +1,968.7 ps at FF, shift hold +2.2 ps at FF | `make flat-timing-*` in the release run at commit 3ba9d28 |
| hold buffers | at most 10% of cell area | top 10.25% (fails), bank 6.02%, MAC 5.38% | `make hold-buffers-*` in the release run at commit 3ba9d28 |
| SLVT share | at most 25% per level | 0% at every level: the kit has SLVT libraries, and the flow's cell list (`ASAP7_USE_VT = LVT RVT` in `flow/common.mk`) leaves them out | `make slvt-share-*` in the release run at commit 3ba9d28 |
| scan shift | every chain of every level | passes: bank 8 chains, MAC 8 chains, top 9 chains | `make scan-shift-*` in the release run at commit 3ba9d28 |
| keys on the scan chains | no key bit on any chain | none on any of the top's chains | `make scan-keys-mie` in the release run at commit 3ba9d28 |
| clock-gate enables | every enable from registers | 53 of 53 gates | `make gate-enables` at commit 2f2b649 |
| no unknown control output after reset | none | RTL: 0 unknown cycles in 400; routed netlists of release 1.3: 0 in 400 | `make control-x-rtl` at commit 2f2b649; `make control-x-netlist` in the release run at commit 3ba9d28 |
| own checks fail on bad inputs | each check fails its case | every case fails as it must | `make own-check-cases` at commit 46eae78 |
| static IR drop | 2% top, 1% partition | top 1.07%, bank 0.65%, MAC 0.24% | release run at commit 3ba9d28 |
| power, TT, workload | | top 214.3 mW (197.2 mW in the SRAMs), bank 49.1 mW, MAC 0.94 mW | release run at commit 3ba9d28 |

Open items stand in the table under "Release 1.3" and in the findings
marked open in `doc/design_review.rst`.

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
| `make in1` | the directed cases of IN-1 and of the findings on its recovery (`tests/in1`), with the known misses of `tests/in1/misses` |
| `make ci` | the CI checks, their parts side by side (27 minutes at commit 3c8a377 with an empty HOME beside the top's flow run 104, and it passes); `.ci/run` installs what they need and calls it |

The test command for CI is `make ci`.
