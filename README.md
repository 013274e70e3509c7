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

**The design is not signed off.** Every level of both revisions is routed
and streamed, and every level of revision A has been through a whole run of
the sign-off command. The slice passes (`SIGNOFF PASS gmc_slice`). The hub
and the top do not, and each open item stands in `signoff/pending`.

The RTL is frozen at commit 1cc17f9. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Targets and results

Figures are from the runs named in `runs/runs.rst` and the project checks in
`doc/checks.rst`, at the commit given. Slacks are at the SS corner (0.63 V,
100 C) for setup and FF for hold, with 5% OCV and the specification's
uncertainty, from the flow's timing of the extracted layout. They are
estimates because the SRAMs have only typical timing views.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, routed (rev A) | 0.833 ns at SS | setup WNS: slice +14.8 ps, dist +5.8 ps, top +26.6 ps | route-1 2959ae4, route-5 79b30c2 |
| core clock, routed (rev B) | 0.833 ns at SS | setup WNS: slice +10.7 ps, dist +19.5 ps, top +42.1 ps | route-1, route-5 |
| core clock, sign-off | no negative slack | slice +19.8 ps setup, +13.2 ps hold (pass); hub +19.9 ps, +7.1 ps; top +9.7 ps, +7.2 ps | signoff-slice-2, signoff-hub-A, signoff-top-eco |
| hold, routed | no negative slack | worst +1.8 ps (top A, FF) | route-5 |
| root-gate gating check | no negative slack | +92.8 ps setup (SS), +234.4 ps hold (FF), top A | route-5 |
| router violations, overflow | none | 0 and 0 at every level of both revisions | route-1, route-5 |
| sustained workload | >= 4.5 requests a cycle | 4.950 | bench run workload, 1b98dc9 |
| hit latency | <= 11 cycles | 11 | bench run latency, 1b98dc9 |
| hit latency from idle | <= 12 cycles | 11 | bench run latency, 1b98dc9 |
| coverage, all bench runs | >= 90% of lines and branches | 100% of 1,122 lines and 418 branches, six points excluded with reasons | sign-off coverage, 8c520c2 |
| mutants | 85% caught, 70% in control | slice: both bars met; hub 30 of 30, 19 of 20; top 26 of 30, 17 of 20 | signoff-slice-2, `runs/bench-mutants.rst` (1169962), signoff-top-A |
| SLVT share | <= 25% of cells | 6.60% of 265,450 cells (rev A), 7.42% of 266,411 (rev B) | `make vt-share`, 79b30c2 |
| idle power | <= 15% of full load | 9.2% (15.56 of 168.22 mW), on the layouts before the top's ECO stage | `make idle-power`, doc/checks.rst |
| flat timing across the levels | no negative slack | register paths: +35.3 ps setup, +10.7 ps hold; all paths +31.5 ps, +3.6 ps | `make flat-timing` on route-5, doc/checks.rst |
| outline | rectangle 1.6:1 | 520.56 x 325.08 um, 1.601:1 (rev A); 1.47:1 (rev B, open) | floorplan check |
| partition utilization at start | 60% (rev B 65%) | slice 59.7%, dist 59.8% (rev A); 64.8%, 64.4% (rev B) | place-2 |
| plain channels | <= 12 um | 11.50 to 11.52 um | floorplan check |
| pin edges | N, E, S, W as specified | floorplan check passes in both revisions | floorplan check |
| layers | partitions M1-M6, top M1-M7, power M8-M9 | set in the flow; sign-off's routing check passes on the partitions | signoff-slice-2 |
| static IR drop, partitions | 1% each (of 3% a rail) | slice 0.91%, hub 0.56%, fed at the top's M7 via sites | `runs/ir-first.rst` |
| static IR drop, top | 2% (of 3% a rail) | 1.28% VDD, 1.23% VSS by the own check (`make top-ir`); the sign-off check, which cannot spread a partition's current, reads 5.30% and 5.10% (open, tool) | `runs/top-ir-grid.rst`, route-5 layouts |

Revision B's outline cannot be 1.6:1: the specification keeps the die height
and removes 8% of the width, which leaves 1.47:1. This is listed as open.

## Open items

`signoff/pending` lists every open item with its figure. In short:

- The hub's whole run caught 13 of 20 control mutants (bar 14). A mutants
  run on the newer bench caught 30 of 30 and 19 of 20, which a whole run
  has yet to confirm.
- The top's first whole run failed four checks that are fixed since
  (unread register bits, an unused crossing entry, three unbuffered ports
  and a 0.8 ps setup miss), and the levels check, which needs every
  partition to pass. The top has not had a second whole run.
- The hub's RTL comparison leaves its queue counters and the allocators'
  last-grant masks unpaired and fails, although the netlist is proved equal
  to the RTL by the equivalence tool and passes every gate-level test. The
  cause is not yet found.
- The sign-off IR check cannot draw a hardened partition's current where
  the top feeds it, so the project's own check `make top-ir` stands in for
  the top's share. It passes with 0.06 mV to spare on VSS.
- Revision B's outline is 1.47:1, which the specification's two rules for it
  make unavoidable. Revision B has no sign-off configuration yet.
- The SRAMs have only typical timing and power views, so every slack and
  drop through them is an estimate.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | the RTL, one module per file; `gmc_pkg.sv` holds the sizes |
| `sim/` | behavioural models of the two SRAMs and of the clock-gate cell |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the reference model and the Murphi protocol models (`make model`) |
| `tests/cases/` | directed cases that the reference model writes |
| `constraints/` | SDC for each level in functional and scan-shift mode |
| `flow/` | the floorplan, scan, power grid, placement, clock tree and routing stages |
| `scan/`, `scripts/` | the scan shift check, the floorplan check and CI |
| `designs/`, `signoff/` | the sign-off design files, configurations, locked limits and open items |
| `doc/` | plan, interface, floorplan, scan, protocol models, design review, integration notes |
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
| `make bench` | all twelve bench runs in Verilator |
| `make synth` | synthesis of every level |
| `make gmc_top-gds` | every level through routing to GDS (`REVISION=B` for revision B) |
| `make signoff` | both revisions rebuilt, the sign-off command on every level, and the project's own checks |
| `make flow-check` | the floorplan check of one revision |
| `make adopt` | input records for the results of a build made before stages kept them, which it trusts |
| `make scan-check` | the scan shift check through every chain |
| `make model` | the Murphi models (outside CI) |
| `make top-ir` | the top's own IR check, with each partition's current at the top's via sites |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the top
(and lock and design on the partitions), checks that a stage is redone only
when its inputs change, takes every level of both revisions at full size
through detailed routing to GDS, fails on negative slack or a router
violation that `signoff/pending` does not list, proves each final netlist
equal to the RTL, runs `signoff run --early` on each placed level, the
floorplan check of both revisions, the scan shift check through every chain
and the SLVT share. It ends with a line of passed and failed steps.
