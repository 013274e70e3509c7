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

**The design is not signed off.** The sign-off command has not yet been run
in full on a routed layout at every level, and each open item stands in
`signoff/pending`.

## Targets and results

Figures are from the runs named in `runs/runs.rst`, at the commit given.
Slacks are at the SS corner (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, after placement with ideal clocks, and are
estimates because the SRAMs have only typical timing views.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 0.833 ns at SS | placed WNS: slice -38.6 ps, dist -7.3 ps, top -5.4 ps (rev A); -25.3, +3.9, +11.2 ps (rev B) | place-2, 1151052 |
| sustained workload | >= 4.5 requests a cycle | 4.950 | bench run workload, 813af7d |
| hit latency | <= 11 cycles | 11 | bench run latency, 813af7d |
| hit latency from idle | <= 12 cycles | 11 | bench run latency, 813af7d |
| SLVT share | <= 25% of cells | 4.3% of placed cells | place-2, 1151052 |
| idle power | <= 15% of full load | not measured yet | |
| outline | rectangle 1.6:1 | 520.56 x 324.00 um, 1.607:1 (rev A); 478.66 x 324.00 um, 1.477:1 (rev B) | place-2 |
| partition utilization at start | 60% (rev B 65%) | slice 59.7%, dist 59.8% (rev A); 64.8%, 64.4% (rev B) | place-2 |
| plain channels | <= 12 um | 11.50 to 11.52 um | floorplan check |
| pin edges | N, E, S, W as specified | floorplan check passes in both revisions | floorplan check |
| layers | partitions M1-M6, top M1-M7, power M8-M9 | set in the flow; routing not yet checked at the top | |
| static IR drop | <= 3% a rail | not measured yet | |

Revision B's outline cannot be 1.6:1: the specification keeps the die height
and removes 8% of the width, which leaves 1.47:1. This is listed as open.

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
every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that CI runs on every landing |
| `make bench` | all twelve bench runs in Verilator |
| `make synth` | synthesis of every level |
| `make gmc_top-place` | every level through placement (`REVISION=B` for revision B) |
| `make flow-check` | the floorplan check of one revision |
| `make scan-check` | the scan shift check through every chain |
| `make model` | the Murphi models (outside CI) |

`make ci` runs `signoff run --only lock,design,bench` on the top (and lock and
design on the partitions), synthesizes and places every level of both
revisions at full size, runs `signoff run --early` on each placed level, the
floorplan check of both revisions and the scan shift check. It ends with a
line of passed and failed steps.
