# Mikeno-PWS

The page-walk request scheduler of a data-center GPU's shared MMU. It gathers
page-table walk requests from eight L2 TLB slices, groups the requests that
need the same leaf page-table line in eight banks, issues one walk per group
to the walker pool, two a cycle, and returns each walk's result to every
member of its group. It is one flat ASAP7 block clocked at 900 MHz, with 24
SRAM macros (16 `fakeregfile_64x64` grouping-table ways and 8
`fakeregfile_128x64` walk queues). The chip carries two copies.

![Placed block of the head (run r20), coloured by unit: ingress (blue, north), allocator (orange), request crossbar (green), banks (purple), completion crossbar (pink), selector (red), walker interface (brown), AXI registers (grey, west), counters (olive), port buffers and top-level cells (cyan); the 24 register files are outlined](runs/placed.png)

Release 1.2 is a new implementation of `pws` from the same frozen RTL, with
the hold repair taken to its causes, and release 1.1's leakage swaps rerun on
it as `pws_leakage`. Both levels are signed off with `--release` in run r17,
one `make release` from an empty build folder at commit 592229d. The RTL,
the testbench and the locked limits are those of 1.1, and the abstract and
pin order of the hand-off equal 1.1's.

The head differs from release 1.2 in two flow steps, in its constraints and
in the testbench's workload run. Global placement takes out the synthesis
buffers with a single load, and the power grid cuts the M1 to M2 rail vias at
0.144 um pitch. The register files' setup and hold checks take the
specification's 10% derate in both modes. The workload run draws each new
line at random, so that its bank and set are what the hash gives.

The head's build is run r20, from an empty folder. Its stages through the
clock trees ran at commit 8223aec, and the rest and the sign-off at c56c795,
which has the same stage inputs. Both levels end SIGNOFF OPEN with one open
item. On lines drawn at random, the block sustains 4.892 requests a cycle
against the specification's 5.0. Every other check passes.
`runs/signoff.csv` holds r20's figures. Releases 1.2 and 1.1 were signed off
without the register files' check derate, and their margin under it was not
measured.

## Targets

The head's figures are from run r20 at commits 8223aec and c56c795 (run record r20) and
release 1.2 figures from run r17 at commit 592229d (run record r17), the
sign-off unless a row names another source. Release 1.1 figures are from
run r15 (sign-off at 9a2d5ea), the hold cells from run r13 (16f119b), the
1.0 setup figure from run r12 (5c32df7) and the router memory from run r14
(66e8ede). Figures that rest on the register files' typical-only views are
estimates.

| Target | Specification | Head (r20, SIGNOFF OPEN, not released) | Release 1.2 (r17, signed off) | Release 1.1 (r15, signed off) |
|---|---|---|---|---|
| Core clock, `pws` | 900 MHz (1.111 ns), setup at SS not negative | +12.2 ps at SS, +193.2 at TT, +278.0 at FF; shift +4.80 ns | +6.0 ps at SS, +180.5 at TT, +266.6 at FF; shift +4.72 ns | 1.0: +0.071 ps at SS (r12) |
| Setup, `pws_leakage` | at least +10 ps at SS, func | +12.2 ps at SS, +194.6 at TT, +278.9 at FF | +12.1 ps at SS, +181.1 at TT, +266.2 at FF | +12.2 ps |
| Hold, every corner and mode | `pws` not negative; `pws_leakage` at least +5 ps | `pws` +14.2 ps at SS, +12.8 at TT, +2.0 at FF; `pws_leakage` +36.0, +22.5, +13.5 ps (both modes); register-file checks derated | `pws` +12.7 ps at SS, +9.2 at TT, +4.6 at FF; `pws_leakage` +32.6, +19.7, +12.5 ps (both modes) | +25.7, +15.4, +9.9 ps |
| Hold-repair cells, final `pws` | at most 4,546 | 2,942 (2,940 HB4xp67, 2 BUFx2; own census) | 2,940 (2,937 HB4xp67, 3 BUFx2; own census) | 9,092 BUFx2 (r13) |
| Hold-repair area | at most 331 um2 | 300.20 um2 (own census) | 300.0 um2 (own census) | 662.8 um2 (r13) |
| Placed standard cells | below 131,955 by at least the buffers removed | 124,832: 7,123 fewer for 6,150 fewer hold cells, met by 973 | 125,858: 6,097 fewer for 6,152 fewer hold cells, missed by 55 | 131,955 |
| Standard-cell leakage at SS, workload | at most 1.837 mW | 0.680 mW (estimate) | 0.679 mW (estimate) | 0.688 mW |
| Power at SS, workload, `pws_leakage` | below 209.7 mW | 206.16 mW on the workload with lines drawn at random (estimate) | 209.1 mW (estimate) | 209.7 mW (estimate) |
| Slew and capacitance | Liberty limits | 0 pins over on both levels | 0 pins over on both levels | 0 pins over |
| Threshold flavours | SLVT at most 35% | `pws` 20.0%; `pws_leakage` SLVT 2.65%, LVT 8.3%, RVT 89.0% (own check) | `pws` 19.8%; `pws_leakage` SLVT 2.8%, LVT 8.5%, RVT 88.7% (own check) | SLVT 2.6% |
| Static IR drop | within 3%; `pws_leakage` no worse than 2.52% | 2.5183% (15.9 mV) on `pws`, 2.5179% on `pws_leakage` (estimate) | 2.519% (15.9 mV) on both levels (estimate) | 2.519% |
| Clock slew and port skew | 60 ps at TT; port registers within 5% or 30 ps | 37.5 ps at TT; port skew 39.4 ps (limit 55.6) at SS | 45.0 ps at TT; port skew 35.3 ps (limit 55.6) at SS | 53.5 ps; 38.1 ps |
| Routing | M2 to M7, reserved M7 tracks free | 0 violations, 954,216 um, 1,471,276 vias; DRC and LVS pass; reserved tracks free (own check) | 0 violations, opens or shorts, 963,900 um, 1,479,460 vias; DRC and LVS pass; reserved tracks free (own check) | 956,527 um |
| Router peak memory | below 40 GB without swap | 37.5 GB, no page swapped (run record r20) | 46.0 GB, missed (run record r17) | 47.4 GB (r14) |
| Repeatable build | equal databases from two empty folders | not compared in r20; r19 and its second build equal byte for byte through the tree and in the guides after global route (run record r19) | equal byte for byte through the tree, equal DEF and guides after global route (run record r17); detailed routing not compared | not repeatable |
| Scan | 16 chains, shift at 100 MHz | 16 chains of 1,176 or 1,177 elements, one lockup latch; passes on both levels | 16 chains of 1,176 or 1,177 elements, one lockup latch; the shift simulation passes on both levels | passes |
| Sustained intake, evenly hashed (lines drawn at random, 12 in use) | at least 5 requests a cycle | 4.892, missed (`tb/pending`) | 4.892 (the bench of c56c795 in run r20, on the same frozen RTL); r17 gave 5.657 with banks dealt evenly | 4.892 (the same bench and RTL, run r20); r15 gave 5.657 with banks dealt evenly |
| Size as placed | about 49,000 standard cells and 24 macros (requirements) | not met: 124,832 placed and 114,135 synthesized (r20), and 24 macros; the plan's size is corrected in the specification to the synthesized count, as the function is neither padded nor cut | 125,858 placed (r17) | 131,955 placed (release 1.0, run r12) |
| Utilization at the start | 48%, outline 1.2:1 | 47.97%; 51.92% at the end | 47.97%, 241.866 x 201.690 um; 51.94% at the end | 52.69% at the end |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF OPEN for both levels with `--record`: the intake goal, listed in `tb/pending` | SIGNOFF PASS for both levels | SIGNOFF PASS for both levels |

## Closed and open

Closed: the specification, interface, integration, review and verification
documents, the protocol models, the RTL (frozen at 425eb5f), the
self-checking testbench with its reference model, coverage and mutants, the
constraints of both modes, and releases 1.0, 1.1 and 1.2, each signed off
with `--release`. For release 1.2 the flow has one dont-use list with a
reason for each pattern, hold repair with the kit's delay cells and only once
the trees are built, scan chains ordered again in the order of the clock
tree, the census of hold cells as a make target, a build that repeats itself
through the clock trees, the slew repair by threshold swaps after routing,
the swap stage's correction for output ports, and the release in one command
(`make release`).

Open (each listed in `tb/pending`: intake, cell count, router memory, repeatable build, the releases' check derate, the swap stage's pin slacks, the timing models):

- Sustained intake misses the specification's 5.0 on an evenly hashed
  workload whose lines are drawn at random: 4.892 requests a cycle (run r20).
  About 1.3 banks a cycle have no request waiting at any slice, while about
  three of the eight six-entry ingress queues are full of requests for busier
  banks, and each completed walk takes its bank's pipeline slot for the
  close. The block has not been changed for it. The workload run passes and
  prints the figure, and the sign-off's goal on that figure fails, since a
  failing run would stop the coverage, mutant and gate-level runs and the
  power figure.
- The register files' setup and hold checks take the 10% derate from run r20
  on. Releases 1.0 to 1.2 were signed off without it, and their margin under
  it was not measured.
- Release 1.2 (r17) misses the cell count by 55 and the router memory by
  6 GB. The head meets both in run r20: 124,832 placed cells, 973 under the
  target, and a router peak of 37.5 GB with no page swapped, after the rail
  vias were cut at a quarter of their former count (run records r19 and r20). Removing
  every synthesis buffer instead (run r18) gave 120,522 cells, but repair
  then chained a fan-out net of the AXI registers through six load buffers
  and one crossing missed setup by 8.5 ps. The rows stay in `tb/pending`
  until a release of the head passes.
- Two builds at one commit are equal through the clock trees and in the
  route guides. Their global-route databases differ in pin-access data that
  the tool recomputes a varying number of times during the repairs and that
  the router computes anew. Detailed routing of two builds was not compared,
  so router figures may move between builds. Run record r20 gives the
  checksums of its routed databases for the next build.
- The swap stage now reports its port figures. At the worst output port of
  `pws_leakage` it reads setup at SS 3.7 ps above the sign-off's +137.6 ps
  and hold at FF 3.9 ps below the sign-off's +44.8 ps (run record r19), far
  from any target.
- In OpenSTA, a path search from the input ports followed by a pin slack
  query leaves required times of 0 on data pins fed from inputs (run record
  r17), so the tracked worst slack reads wrong. The swap stage takes every
  figure from the path search and runs `sta::find_requireds` ahead of its
  tracked reading. Its choice of cells to slow reads pin slacks, which may
  carry the same stale times and would then keep some cells fed from inputs
  faster than needed, at a cost in leakage only. On r19's final `pws`
  database that sequence did not give the wrong reading (run record r19),
  and for the runs where it did, pin slacks were not read.
- The timing models leave the derate off the clock network and hold the
  late clock-to-output only, so the top times hold on the `pws` outputs
  flat or with the margins of the integration notes.

## Build

The project needs the installed tools `signoff` (the project's sign-off),
OpenROAD with ORFS in `$FLOW_HOME`, KLayout, Yosys, Verilator, Icarus
Verilog, SBY for `make survivors`, tclsh, GNU time (`/usr/bin/time`, Debian
package time) for the router's memory record and, for `make model`, the
Debian package rumur. The detailed router peaks at about 37.5 GB (run r20), so
`flow/scripts/memory_guard.sh` checks before it that memory and swap reach
44 GiB and, run as root, adds a swap file for the difference.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | the function checks of the sign-off (`--only lock,design,bench,coverage,mutants`), the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check and the four-state run |
| `make release` | the release in one command: both levels from the committed files to GDS, `signoff run --release` on each, the hand-off views of `pws_leakage` with their read-back, the own checks, scan and four-state runs and the hold-buffer census of both levels (about 4 h; run r17 took 3 h 59 min); while the intake goal is open, its sign-off cannot pass |
| `make record` | renews the figures of both levels in `runs/signoff.csv`, one `signoff run --record` after the other |
| `make signoff` | as `make release` with the ordinary sign-off runs (with `SIGNOFF_FLAGS=--record` the two run one after the other; run r19 took 4 h 39 min) |
| `make place`, `make cts`, `make route`, `make final`, `make leakage` | the flow up to each stage: placement, clock trees, routing, the `pws` GDS, the `pws_leakage` GDS |
| `make handoff` | the views of `pws_leakage` for the top: GDS, LEF, pin order, netlists, Liberty and SPEF by corner, SDC by mode, and their read-back |
| `make census` | the hold-repair cells of both final databases by endpoint, launch, clocks and unit (`flow/scripts/hold_buffers.tcl`) |
| `make picture`, `make routed-picture` | the layout pictures in `runs/` |
| `make model`, `make survivors`, `make reset-faults` | the Murphi models, the equivalence proofs of the two mutant survivors and the reset-fault runs (outside CI) |

Each stage writes a database under `build/flow/` and runs again only when the
content of its inputs changes. Release 1.2 builds from commit 592229d, and
releases 1.0 and 1.1 from commit 9a2d5ea. The head's stage inputs are
those of run r20. Open items stand in `tb/pending`.
The folders hold the RTL (`rtl/`),
the testbench, models and own simulations (`tb/`), the Murphi models
(`model/`), the flow with its constraints and own checks (`flow/`), the
leakage stage (`eco/`), the sign-off configurations (`signoff/`), the
specification and integration notes (`doc/`) and the run records (`runs/`).
