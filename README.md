# Assabet-GMC

Assabet-GMC is the geometry and micromap cache of one shader engine's
ray-tracing subsystem. It is a read-only cache of 32-byte lines with eight
valid/ready client ports (four triangle, two state and two micromap ports),
each of which asks for a line by address and gets it back as one 256-bit beat
tagged with the request's ID. Misses go to the shader engine's L1 through a
miss port and return through a 256-bit fill port, and a register port on its
own 100 MHz clock sets the way quotas and invalidates the cache.

The block is built on ASAP7 at 1.20 GHz in three levels: the top `gmc_top`,
one distribution partition `gmc_dist` (client queues, crossbars, bank
allocators and the way-partitioning controller) and four copies of the slice
partition `gmc_slice`, each with two banks of 64 sets of eight ways, in eight
256x128 data SRAMs and two 64x256 tag SRAMs. Revision B cedes the eastern 8% of
the die to a neighbour and keeps every other target.

![Placed top level, revision A](doc/layout.png)

The placed top level of revision A (`make layout-picture`): the four slices at
the corners, the hub in the middle, the band of top logic between the slice
rows and the eastern strip that revision B gives up. The partitions are drawn
as their abstracts.

**Every level of both revisions passes sign-off in one `make signoff`.**
make-signoff-5 ran it on commit 730e73b in a new clone with a new build
folder: it rebuilt both revisions from the checkout to GDS, ECOs included,
gave `SIGNOFF PASS` for `gmc_slice`, `gmc_dist`, `gmc_top`, `gmc_slice_b`,
`gmc_dist_b` and `gmc_top_b`, and the project's own checks and `make
handoff-check` passed in the same run (`runs/make-signoff-5.rst`). Commit
730e73b is release 1.2 (tag `v1.2`, `doc/release.rst`). `signoff/pending`
holds one open item, the aspect of revision B's outline, which the
specification's Revision B section makes unavoidable.

The RTL was frozen at commit 1cc17f9. Two changes followed, each with its
reason named in its commit: the hub's order matrix keeps its pair flops in
generate scopes (81394e9, a failing sign-off report,
`runs/hub-rtl-compare.rst`), and the core side of the register handshake
takes no access while the register reset is asserted (551a24d, a failing
bench case, `runs/register-reset-writes.rst`). Both revisions were rebuilt
from the changed RTL each time, not changed by an ECO, so no ECO script or
patch stands outside the flow, whose own ECO stage runs in every build. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Targets and results

Figures are from the runs named in `runs/runs.rst` and the project checks in
`doc/checks.rst`, at the commit given. Sign-off slacks are at the SS corner
(0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the
specification's uncertainty. They are estimates because the SRAMs have only
typical timing views.

| target | specification | revision A | revision B | run, commit |
|---|---|---|---|---|
| core clock, sign-off | no negative slack | slice +16.2 ps setup, +13.0 ps hold; hub +31.2, +12.6; top +3.8, +12.4 (all PASS) | slice +17.7, +6.2; hub +30.8, +10.5; top +12.3, +11.0 (all PASS) | make-signoff-5 (730e73b) |
| core clock, routed | 0.833 ns at SS | slice +10.7 ps, hub +13.1, top +9.0 | slice +1.7, hub +8.7, top +13.5 | `make route-check`, in make-signoff-5 |
| hold, routed | no negative slack | worst +13.3 ps (slice, FF) | worst +10.4 ps (slice, FF) | `make route-check`, in make-signoff-5 |
| router violations, overflow | none | 0 and 0 at every level | 0 and 0 at every level | `make route-check`, in make-signoff-5 |
| frozen design | B's netlist differs from A's only in sizes and buffers | - | slice, hub and top pass (whole runs) | make-signoff-5 |
| sustained workload | >= 4.5 requests a cycle, a request offered on every port every cycle from a working set that fits the cache | 4.950 | the same RTL | make-signoff-5 (`gmc_top`) |
| hit latency | <= 11 cycles | 11 | the same RTL | make-signoff-5 (`gmc_top`) |
| hit latency from idle | <= 12 cycles | 11 | the same RTL | make-signoff-5 (`gmc_top`) |
| coverage, all bench runs | >= 90% of lines and branches | 100% and 100% (1,116 of 1,116 lines, 421 of 421 branches, no saturation exclusion) | the same RTL | make-signoff-5 (`gmc_top`) |
| mutants | 85% caught, 70% in control | slice 96.7% and 80.0%; hub 100% and 95.0%; top 86.7% and 90.0% | the same RTL | make-signoff-5 |
| SLVT share | <= 25% of cells | 6.73% of 269,824 cells | 6.52% of 262,885 | `make vt-share`, in make-signoff-5 |
| idle power | <= 15% of full load | 8.8% (14.54 of 164.97 mW of standard cells; slice 2.6%, hub 0.7% of their own) | 9.0% (14.74 of 163.91 mW; hub 0.7%) | `make idle-power` in make-signoff-5 |
| flat timing across the levels | no negative slack | register paths +34.7 ps setup, +13.0 ps hold | +30.1 ps, +8.8 ps | `make flat-timing` in make-signoff-5 |
| outline | rectangle 1.6:1 | 520.56 x 325.08 um, 1.601:1 | 478.656 x 325.08 um, 1.47:1 (open) | floorplan check, in make-signoff-5 |
| outline goal (die area) | top 170,000 / 156,400 um2 | 169,224 um2 | 155,601 um2 | make-signoff-5 |
| partition utilization at start | 60% (rev B 65%) | slice 59.7%, hub 59.8% | 64.8%, 64.4% | floorplan check, in make-signoff-5 |
| plain channels | <= 12 um | 11.50 to 11.52 um | the same | floorplan check, in make-signoff-5 |
| pin edges | N, E, S, W as specified | floorplan check passes | passes, N/S/W pins at A's coordinates | floorplan check, in make-signoff-5 |
| scan shift through every chain | every chain shifts | 8, 8 and 45 chains pass | 8, 8 and 45 pass | `make scan-check SCAN_STAGE=final`, in make-signoff-5 |
| unknown outputs after reset | none | none (RTL) | the same RTL | `make reset-x`, in make-signoff-5 |
| static IR drop, partitions | 1% each (of 3% a rail) | slice 0.74%, hub 0.59% | slice 0.89%, hub 0.98% | make-signoff-5 |
| static IR drop, top | 2% (of 3% a rail) | 1.149% VDD, 1.088% VSS, at the top's own cells; the own check `make top-ir`, which stops at the M6-M7 vias, reads 1.279% and 1.229% | 1.146% VDD, 1.241% VSS, at the top's own cells; `make top-ir` 1.287% VDD and 1.558% VSS | make-signoff-5, with `make top-ir` |
| spare cells | about 1% of cells | slice 0.91%, hub 0.91%, top 0.95% | 0.89%, 0.93%, 0.95% | make-signoff-5, doc/floorplan.rst, Spare cells |

Revision B's outline cannot be 1.6:1: the specification keeps the die height
and removes 8% of the width, which leaves 1.47:1. The Revision B section
governs, and the aspect is listed as open.

## Open items

`signoff/pending` lists every open item with its figure. In short:

- The tops pass sign-off with thin margins in make-signoff-5: revision A's
  setup is +3.8 ps at `miss_ready` into the clock gating's hold registers,
  on a path where the ECO stage's hold buffers stand, and hold is +12.4 ps
  (A) and +11.0 ps (B). The flow times both corners in one session, and
  its final report reads the worst hold as +17.2 ps (A) and +20.2 ps (B),
  looser than sign-off, which times each corner alone; the ECO's hold
  margin of 20 ps allows for that gap, not more (`runs/tops-eco.rst`). Flat timing across the levels reads -3.1 ps of
  setup on a port path of revision A at the slow corner; the check judges
  only register paths, since the flat mean clock arrival that the port
  budgets count from takes in the partitions' registers.
- The mutant check passes its thresholds with survivors: slice mutants 8, 90, 94, 102 and 106, hub mutant 108 and top mutants 5, 9, 18, 24, 91 and 105 in make-signoff-5. They are shown from the RTL to be invisible at every port, by reasoning, not by a proof; mutant 18 comes one cycle short of showing (`runs/bench-mutants.rst`).
- The top's hand-off Liberty has its setup tables raised by each input's
  timed shortfall, because the router's model writer leaves the full
  adder's carry-to-sum arcs out of its setup arcs (up to 14.3 ps at the
  register port). The partitions' own timing views, which the top's layout
  and sign-off read, are not raised: `make partition-shortfall` finds the
  slice's view exact at that arc and the hub's up to 25.5 ps (A) and
  18.1 ps (B) optimistic at `credit_return[10]` and `[11]`, where flat
  timing gives every path across the hub's boundary at least +90.2 ps (A)
  and +58.2 ps (B) in make-signoff-5 (`runs/handoff-views.rst`).
- `make signoff` takes 4 h 56 min here with one whole run at a time
  (make-signoff-5), and its memory in use peaked at 38.5 GB of 47. It keeps
  an unchanged passing run, so that it can span working sittings while the
  build folder survives.
- CI runs on every landing (2,492 s on 45b4792); the fresh-clone run on this
  machine was last made on 7edd165 (56 minutes, 21 of 21 steps passed,
  `runs/ci-fresh.rst`).
- The bench has known gaps. Four of the reg_reset run's twelve register
  reset rounds pass on the RTL before the handshake fix, and three of them
  (a `MISSES` write before `reg_ack` at both clocks, a `COMMAND` write
  before `reg_ack` at 100 MHz) cannot fail on it
  (`runs/register-reset-writes.rst`). The hit saturation case tells a
  wrapping counter from a saturating one only while the class 1 count stays
  between 65,536 and 65,545 (`runs/hit-saturation.rst`). No run raises a
  `COMMAND` write within one `reg_clk` period of the end of a core reset,
  so the later arm of the interface's ready bound after such a write is not
  exercised, and the workload run does not assert that every request after
  warm-up hits.
- Revision B's outline is 1.47:1, which the specification's two rules for it
  make unavoidable.
- The SRAMs have only typical timing and power views, so every slack and
  drop through them is an estimate.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | the RTL, one module per file; `gmc_pkg.sv` holds the sizes |
| `sim/` | behavioural models of the two SRAMs and of the clock-gate cell |
| `tb/` | the self-checking top-level testbench (fourteen runs) |
| `model/` | the reference model and the Murphi protocol models (`make model`) |
| `tests/cases/` | directed cases that the reference model writes |
| `constraints/` | SDC for each level in functional and scan-shift mode |
| `flow/` | the floorplan, scan, power grid, placement, clock tree and routing stages |
| `scan/`, `scripts/` | the scan shift check, the floorplan check and CI |
| `designs/`, `signoff/` | the sign-off design files, configurations, locked limits and open items |
| `doc/` | plan, interface, floorplan, scan, protocol models, design review, integration notes, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building

The project needs the installed tools listed in `tools/README.rst`, the ASAP7
platform of the flow scripts at `$FLOW_HOME`, Verilator, OpenROAD and the
machine's sign-off command `signoff`, which judges every level. `build/` holds
every result and is never committed. A stage is redone only when the content
of one of its inputs changes, so touching a file redoes nothing.

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that CI runs on every landing |
| `make bench` | all fourteen bench runs in Verilator |
| `make synth` | synthesis of every level |
| `make gmc_top-gds` | every level through routing to GDS (`REVISION=B` for revision B) |
| `make signoff` | both revisions rebuilt, the sign-off command on every level, and the project's own checks |
| `make flow-check` | the floorplan check of one revision |
| `make adopt` | input records for the results of a build made before stages kept them, which it trusts |
| `make scan-check` | the scan shift check through every chain |
| `make model` | the Murphi models (outside CI) |
| `make top-ir` | the top's grid from the M9 feed points to the M6-M7 vias, with each partition's current at the top's via sites |
| `make checks` | the project's own checks of one revision (`REVISION=B` for revision B) |
| `make handoff` | the top's hand-off views of one revision; `make handoff-check` compares them |
| `make partition-shortfall` | the setup shortfall of the partitions' own timing views at each corner (a measurement) |
| `make port-clocks` | the clock arrival at the top's port registers, timed flat across the levels |
| `make port-slack` | the port budgets and each port group's share and slacks, read from the top's whole sign-off run |
| `make doc-pictures` | the pictures of the routed slice, hub and revision B's top in `doc/` |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the top
(and lock and design on the partitions) in the background from its first
step, checks that a stage is redone only when its inputs change, takes every
level of both revisions at full size through detailed routing to GDS, fails
on negative slack or a router violation that `signoff/pending` does not
list, proves each final netlist equal to the RTL, runs `signoff run --early`
on each placed level, the floorplan check of both revisions and its bad
case, the scan shift check through every chain and the SLVT share. It ends
with a line of passed and failed steps. In a fresh clone with an empty HOME
it took 47 minutes on 4e1e30d, nearly all of them the function check of the
top, which the flow runs beside (`runs/ci-fresh.rst`).
