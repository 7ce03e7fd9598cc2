# Mikeno-PWS

The page-walk request scheduler of a data-center GPU's shared MMU. It gathers
page-table walk requests from eight L2 TLB slices, groups the requests that
need the same leaf page-table line in eight banks, issues one walk per group
to the walker pool, two a cycle, and returns each walk's result to every
member of its group. It is one flat ASAP7 block clocked at 900 MHz, with 24
SRAM macros (16 `fakeregfile_64x64` grouping-table ways and 8
`fakeregfile_128x64` walk queues). The chip carries two copies.

![Placed block of release 1.2 (run r17), coloured by unit: ingress (blue, north), allocator (orange), request crossbar (green), banks (purple), completion crossbar (pink), selector (red), walker interface (brown), AXI registers (grey, west), counters (olive), port buffers and top-level cells (cyan); the 24 register files are outlined](runs/placed.png)

Release 1.2 is a new implementation of `pws` from the same frozen RTL, with
the hold repair taken to its causes, and release 1.1's leakage swaps rerun on
it as `pws_leakage`. Both levels are signed off with `--release` in run r17,
one `make release` from an empty build folder at commit 592229d. The RTL,
the testbench and the locked limits are those of 1.1, and the abstract and
pin order of the hand-off equal 1.1's. `runs/signoff.csv` holds the figures
of r17's database from one `signoff run --record` per level.

## Targets

Release 1.2 figures are from run r17 at commit 592229d (run record r17),
the sign-off unless a row names another source. Release 1.1 figures are from
run r15 (sign-off at 9a2d5ea), the hold cells from run r13 (16f119b), the
1.0 setup figure from run r12 (5c32df7) and the router memory from run r14
(66e8ede). Figures that rest on the register files' typical-only views are
estimates.

| Target | Specification | Release 1.2 (r17, signed off) | Release 1.1 (r15, signed off) |
|---|---|---|---|
| Core clock, `pws` | 900 MHz (1.111 ns), setup at SS not negative | +6.0 ps at SS, +180.5 at TT, +266.6 at FF; shift +4.72 ns | 1.0: +0.071 ps at SS (r12) |
| Setup, `pws_leakage` | at least +10 ps at SS, func | +12.1 ps at SS, +181.1 at TT, +266.2 at FF | +12.2 ps |
| Hold, every corner and mode | `pws` not negative; `pws_leakage` at least +5 ps | `pws` +12.7 ps at SS, +9.2 at TT, +4.6 at FF; `pws_leakage` +32.6, +19.7, +12.5 ps (both modes) | +25.7, +15.4, +9.9 ps |
| Hold-repair cells, final `pws` | at most 4,546 | 2,940 (2,937 HB4xp67, 3 BUFx2; own census) | 9,092 BUFx2 (r13) |
| Hold-repair area | at most 331 um2 | 300.0 um2 (own census) | 662.8 um2 (r13) |
| Placed standard cells | below 131,955 by at least the buffers removed | 125,858: 6,097 fewer for 6,152 fewer hold cells, missed by 55 | 131,955 |
| Standard-cell leakage at SS, workload | at most 1.837 mW | 0.679 mW (estimate) | 0.688 mW |
| Power at SS, workload, `pws_leakage` | below 209.7 mW | 209.1 mW (estimate) | 209.7 mW (estimate) |
| Slew and capacitance | Liberty limits | 0 pins over on both levels | 0 pins over |
| Threshold flavours | SLVT at most 35% | `pws` 19.8%; `pws_leakage` SLVT 2.8%, LVT 8.5%, RVT 88.7% (own check) | SLVT 2.6% |
| Static IR drop | within 3%; `pws_leakage` no worse than 2.52% | 2.519% (15.9 mV) on both levels (estimate) | 2.519% |
| Clock slew and port skew | 60 ps at TT; port registers within 5% or 30 ps | 45.0 ps at TT; port skew 35.3 ps (limit 55.6) at SS | 53.5 ps; 38.1 ps |
| Routing | M2 to M7, reserved M7 tracks free | 0 violations, opens or shorts, 963,900 um, 1,479,460 vias; DRC and LVS pass; reserved tracks free (own check) | 956,527 um |
| Router peak memory | below 40 GB without swap | 46.0 GB, missed (run record r17) | 47.4 GB (r14) |
| Repeatable build | equal databases from two empty folders | equal byte for byte through the tree, equal DEF and guides after global route (run record r17); detailed routing not compared | not repeatable |
| Scan | 16 chains, shift at 100 MHz | 16 chains of 1,176 or 1,177 elements, one lockup latch; the shift simulation passes on both levels | passes |
| Sustained intake, evenly hashed | at least 5 requests a cycle | 5.657 (same RTL) | 5.657 |
| Utilization at the start | 48%, outline 1.2:1 | 47.97%, 241.866 x 201.690 um; 51.94% at the end | 52.69% at the end |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS for both levels | SIGNOFF PASS for both levels |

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

Open (listed in `tb/pending` where they are targets: cell count, router memory, repeatable build):

- The cell count misses its target by 55. Hold cells fell by 6,152 against
  release 1.0, but setup and long-wire repair placed 55 more other cells
  than 1.0 did. Synthesis leaves 9,659 buffers in the netlist. Removing all
  of them (run r18) gave 120,522 placed cells, 5,281 under the target, but
  `repair_design` rebuilt a fan-out net of the AXI registers as a chain of
  load buffers, and one crossing missed setup by 8.5 ps after routing. The
  head removes only the 1,477 with a single load, which gave 124,618 placed
  cells at global route in a trial and has not been routed in a full run
  (run record r18).
- The router peaks at 46.0 GB, with swap added by
  `flow/scripts/memory_guard.sh`. A heap profile (run record r18) puts most
  of it in design-rule geometry that finished workers keep until their
  batch ends, much of it built from the 3.9 million cuts of the M1 to M2
  rail vias. A quarter of those cuts lowered the first batch's peak by 28%
  in a probe, and left the sign-off's IR figure unchanged on an edited copy
  of r17's database. The head's power grid has them, not yet routed in a
  full run. The M7 grid had no effect.
- Two builds at one commit are equal through global route, apart from
  pin-access data that the tool recomputes a varying number of times during
  the repairs and that the router computes anew. Detailed routing of two
  builds was not compared, so router figures may move between builds.
- The swap stage's correction for output ports follows the reference
  register's early arrival for setup and late arrival for hold. The stage
  does not report its output-port figures, so they were not compared with
  the sign-off's (+133.7 ps of setup at SS and +29.8 ps of hold at FF at the
  worst output port of `pws_leakage` in run r17).
- In the swap stage, `sta::worst_slack` read -1574.2 ps after the hold
  rounds, while the path search read +14.5 ps. The cause lies in OpenSTA
  (run record r17): a path search from the input ports, followed by a pin
  slack query, leaves required times of 0 on 21,889 data pins fed from
  inputs, and the tracked worst slack then reads 0 minus their arrival.
  `sta::find_requireds` before the reading puts it right. The stage takes
  every figure from the path search, so only its log note is wrong, and the
  fix is not applied because the stage has not been rerun with it.
- The timing models leave the derate off the clock network and hold the
  late clock-to-output only, so the top times hold on the `pws` outputs
  flat or with the margins of the integration notes.

## Build

The project needs the installed tools `signoff` (the project's sign-off),
OpenROAD with ORFS in `$FLOW_HOME`, KLayout, Yosys, Verilator, Icarus
Verilog, SBY for `make survivors`, tclsh, GNU time (`/usr/bin/time`, Debian
package time) for the router's memory record and, for `make model`, the
Debian package rumur. The detailed router peaks at about 45 to 48 GB, so
`flow/scripts/memory_guard.sh` checks before it that memory and swap reach
64 GB and, run as root, adds a swap file for the difference.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | the function checks of the sign-off (`--only lock,design,bench,coverage,mutants`), the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check and the four-state run |
| `make release` | the release in one command: both levels from the committed files to GDS, `signoff run --release` on each, the hand-off views of `pws_leakage` with their read-back, the own checks, scan and four-state runs and the hold-buffer census of both levels (about 4 h; run r17 took 3 h 59 min) |
| `make record` | renews the figures of both levels in `runs/signoff.csv`, one `signoff run --record` after the other |
| `make signoff` | as `make release` with the ordinary sign-off runs |
| `make place`, `make cts`, `make route`, `make final`, `make leakage` | the flow up to each stage: placement, clock trees, routing, the `pws` GDS, the `pws_leakage` GDS |
| `make handoff` | the views of `pws_leakage` for the top: GDS, LEF, pin order, netlists, Liberty and SPEF by corner, SDC by mode, and their read-back |
| `make census` | the hold-repair cells of both final databases by endpoint, launch, clocks and unit (`flow/scripts/hold_buffers.tcl`) |
| `make picture`, `make routed-picture` | the layout pictures in `runs/` |
| `make model`, `make survivors`, `make reset-faults` | the Murphi models, the equivalence proofs of the two mutant survivors and the reset-fault runs (outside CI) |

Each stage writes a database under `build/flow/` and runs again only when the
content of its inputs changes. Release 1.2 builds from commit 592229d, and
releases 1.0 and 1.1 from commit 9a2d5ea. The head's flow differs from
release 1.2's in the synthesis buffers that global placement removes and in
the pitch of the rail vias, and has not been signed off. Open items stand in `tb/pending`.
The folders hold the RTL (`rtl/`),
the testbench, models and own simulations (`tb/`), the Murphi models
(`model/`), the flow with its constraints and own checks (`flow/`), the
leakage stage (`eco/`), the sign-off configurations (`signoff/`), the
specification and integration notes (`doc/`) and the run records (`runs/`).
