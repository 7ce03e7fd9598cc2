# Mikeno-PWS

The page-walk request scheduler of a data-center GPU's shared MMU. It gathers
page-table walk requests from eight L2 TLB slices, groups the requests that
need the same leaf page-table line in eight banks, issues one walk per group
to the walker pool, two a cycle, and returns each walk's result to every
member of its group. It is one flat ASAP7 block clocked at 900 MHz, with 24
SRAM macros (16 `fakeregfile_64x64` grouping-table ways and 8
`fakeregfile_128x64` walk queues). The chip carries two copies.

![Placed block of the release run r12, coloured by unit: ingress (blue, north), allocator (orange), request crossbar (green), banks (purple), completion crossbar (pink), selector (red), walker interface (brown), AXI registers (grey, west), counters (olive), port buffers and top-level cells (cyan); the 24 register files are outlined](runs/placed.png)

Release 1.2 is a new implementation of `pws` from the same frozen RTL, with
the hold repair taken to its causes, and release 1.1's leakage swaps rerun on
it as `pws_leakage`. It is not signed off yet: its flow has run once as a
trial (run r16), and the release run from an empty build folder at one
commit (`make release`) has not run. Release 1.1 (run r15) is the signed-off
release. The RTL, the testbench and the locked limits are those of 1.1.

## Targets

Release 1.2 figures are from trial run r16 (run record r16), flow of commit
a773638. They are not sign-off figures
unless a row says so. Release 1.1 figures are from run r15 (sign-off at
9a2d5ea). Figures that rest on the register files' typical-only views are
estimates.

| Target | Specification | Release 1.2 (trial r16) | Release 1.1 (r15, signed off) |
|---|---|---|---|
| Core clock, `pws` | 900 MHz (1.111 ns), setup at SS not negative | +1.7 ps at SS, +183.1 at TT, +268.3 at FF; shift +4.74 ns (sign-off of `pws`) | 1.0: +0.071 ps at SS (r12) |
| Setup, `pws_leakage` | at least +10 ps at SS, func | +12.3 ps at SS, +185.1 at TT, +267.8 at FF (sign-off timing check; swap stage +12.3) | +12.2 ps |
| Hold, every corner and mode | `pws` not negative; `pws_leakage` at least +5 ps | `pws` +12.3 ps at SS, +10.6 at TT, +2.4 at FF, the last on a register-file input (sign-off, estimate); `pws_leakage` +31.7, +20.6, +11.1 ps (sign-off timing check, both modes) | +25.7, +15.4, +9.9 ps |
| Hold-repair cells, final `pws` | at most 4,546 | 3,338 (3,334 HB4xp67, 4 BUFx2); 2,940 after global route with the chain order of 8efe36a (own census) | 9,092 BUFx2 (r13) |
| Hold-repair area | at most 331 um2 | 340.6 um2, missed; 300.0 um2 after global route with 8efe36a | 662.8 um2 (r13) |
| Placed standard cells | below 131,955 by at least the buffers removed | 126,247: 5,708 fewer for 5,748 fewer hold cells, missed by 40 (sign-off) | 131,955 |
| Standard-cell leakage at SS, workload | at most 1.837 mW | 0.677 mW (sign-off power check less the register files' 3.094 mW, estimate) | 0.688 mW |
| Power at SS, workload, `pws_leakage` | below 209.7 mW | 209.0 mW (sign-off power check, estimate) | 209.7 mW (estimate) |
| Slew and capacitance | Liberty limits | fails: `pws` 10 pins at up to 0.329 ns against 0.32 at SS, `pws_leakage` 9 at up to 0.327 ns, behind one INVx1 (sign-off); the stage of c4123de leaves 1 of the 10 | 0 pins over |
| Threshold flavours | SLVT at most 35% | `pws` 19.7%; `pws_leakage` SLVT 2.7%, LVT 8.6%, RVT 88.7% | SLVT 2.6% |
| Static IR drop | within 3%; `pws_leakage` no worse than 2.52% | `pws` VDD 2.52% (15.9 mV), VSS 2.42% (sign-off, estimate) | 2.519% |
| Clock slew and port skew | 60 ps at TT; port registers within 5% or 30 ps | 44.0 ps at TT; port skew 39.1 ps (limit 55.6) at SS | 53.5 ps; 38.1 ps |
| Routing | M2 to M7, reserved M7 tracks free | 0 violations, opens or shorts, 949,453 um, 1,474,617 vias; DRC and LVS pass (sign-off) | 956,527 um |
| Router peak memory | below 40 GB without swap | 45.8 GB, missed (run record r16) | 47.4 GB (r14) |
| Repeatable build | equal databases from two empty folders | equal through the tree at 20928ea; routing not compared | not repeatable |
| Scan | 16 chains, shift at 100 MHz | 16 chains of 1,176 or 1,177 elements, one lockup latch; the shift simulation passes on the trial's netlist | passes |
| Sustained intake, evenly hashed | at least 5 requests a cycle | 5.657 (same RTL) | 5.657 |
| Utilization at the start | 48%, outline 1.2:1 | 47.97%, 241.866 x 201.690 um; 52.0% at the end | 52.69% at the end |
| Sign-off | SIGNOFF PASS with `--release` | not run; the ordinary run of `pws` and the timing and power checks of `pws_leakage` fail on slew only | SIGNOFF PASS for both levels |

## Closed and open

Closed: the specification, interface, integration, review and verification
documents, the protocol models, the RTL (frozen at 425eb5f), the
self-checking testbench with its reference model, coverage and mutants, the
constraints of both modes, and releases 1.0 and 1.1, both signed off with
`--release` (run r15). For release 1.2 the flow has one dont-use list with a
reason for each pattern, hold repair with the kit's delay cells and only
once the trees are built, scan chains ordered again in the order of the clock
tree, the census of hold cells as a make target, a build that repeated
itself byte for byte through the clock trees at 20928ea, the slew repair by threshold swaps
after routing, the swap stage's correction for output ports, and the release
in one command (`make release`).

Open:

- The misses of the trial stand in `tb/pending` with their figures:
  hold-repair area, placed cells and router memory. Its slew misses are not
  listed there: a release sign-off fails on a slew miss with or without a
  row, and on a row under which nothing fails, so the release run judges the
  slew of the current flow as it stands.
- Release 1.2 is not signed off. Its release run (`make release` from an
  empty build folder at one commit, about 5 h 40 min) has not run; it must
  start at the beginning of a session. `runs/signoff.csv` holds the `pws`
  figures of trial r16, and the `pws_leakage` figures of r13 apart from the
  power that r16 renewed. Its standard-cell leakage (0.6907 mW) lies 2.0%
  above the trial's, at the edge of the sign-off's record tolerance.
- The trial missed the hold-repair area (340.6 um2 against 331) and the
  cell count (40 cells over). The chain order of 8efe36a brings the hold
  cells to 2,940 and 300.0 um2 at global route, but that build was not
  routed. Other repair cells grew by 40 against 1.0 (setup and long-wire
  buffers), which the cell-count target does not allow.
- One pin stays over the slew limit after the slew swaps of c4123de on the
  trial's database (10 before). The stage was run on that database only.
- The router peaks at 45.8 GB, with swap added by
  `flow/scripts/memory_guard.sh`. The memory is held by live data and grows
  with the routed fraction of the die in the first pass, whatever the thread
  count or allocator (run record r16). Three attempts did not bring it under
  40 GB, and the M7 grid and pin access at the register files were not
  tried.
- Routing of two builds was not compared, so the repeatability of global
  and detailed routing is not shown. Nor was the tree of two builds compared
  once 8efe36a ordered the chains by clock arrival.
- The swap stage's correction for output ports follows the reference
  register's early arrival for setup and late arrival for hold. The trial's
  log shows offsets of up to 4.0 ps. The stage does not report its
  output-port figures, so they were not compared with the sign-off's, which
  read +159.8 ps of setup at SS and +26.9 ps of hold at FF at the worst
  output port of `pws_leakage`, far from any target.
- `sta::worst_slack` gave a figure far below any path that the path search
  finds after some hold swaps (-1505.5 ps in r15, -1574.6 ps in r16). The
  swap stage now takes its figures from the path search and notes any such
  disagreement.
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
| `make release` | the release in one command: both levels from the committed files to GDS, `signoff run --release` on each, the hand-off views of `pws_leakage` with their read-back, the own checks, scan and four-state runs and the hold-buffer census of both levels (about 5 h 40 min) |
| `make record` | renews the figures of both levels in `runs/signoff.csv`, one `signoff run --record` after the other |
| `make signoff` | as `make release` with the ordinary sign-off runs |
| `make place`, `make cts`, `make route`, `make final`, `make leakage` | the flow up to each stage: placement, clock trees, routing, the `pws` GDS, the `pws_leakage` GDS |
| `make handoff` | the views of `pws_leakage` for the top: GDS, LEF, pin order, netlists, Liberty and SPEF by corner, SDC by mode, and their read-back |
| `make census` | the hold-repair cells of both final databases by endpoint, launch, clocks and unit (`flow/scripts/hold_buffers.tcl`) |
| `make picture`, `make routed-picture` | the layout pictures in `runs/` |
| `make model`, `make survivors`, `make reset-faults` | the Murphi models, the equivalence proofs of the two mutant survivors and the reset-fault runs (outside CI) |

Each stage writes a database under `build/flow/` and runs again only when the
content of its inputs changes. Releases 1.0 and 1.1 build from commit
9a2d5ea. Open items stand in `tb/pending`. The folders hold the RTL (`rtl/`),
the testbench, models and own simulations (`tb/`), the Murphi models
(`model/`), the flow with its constraints and own checks (`flow/`), the
leakage stage (`eco/`), the sign-off configurations (`signoff/`), the
specification and integration notes (`doc/`) and the run records (`runs/`).
