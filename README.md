# Tropicbird-TSN

Tropicbird-TSN is the dual-lockstep time-sensitive egress scheduler of our
automotive zonal gateway, on ASAP7 at 1.25 GHz. Eight port partitions
(`tsn_port`, one hardened block placed eight times) each schedule one 10 Gb/s
egress port for Ethernet and tunneled CAN XL frames with 802.1Qbv gate lists,
802.1Qav credit shapers and strict priority, in two copies whose decisions a
comparator checks before a grant leaves. The top (`tropicbird_tsn`) holds the
APB bridge, the global registers, the distribution of registers, descriptors
and time to all sixteen copies, and the quarantine and reload of a port whose
copies disagree. The design is specified in [doc/spec.rst](doc/spec.rst) and
its ports and registers in [doc/interface.rst](doc/interface.rst).

![Placed top: two rows of four partitions, the west band, and the band slices north of each partition](doc/figures/tropicbird_tsn_place.png)

The placed top (picture made by `make pictures`; the partition's is
[doc/figures/tsn_port_place.png](doc/figures/tsn_port_place.png)).

**Status: not signed off.** The partition is routed to GDS and has had one
whole sign-off run; the top is placed, its clock tree is a trial, and it is
not routed. RTL is not frozen. Each figure below names its run; the run
records are in [runs/](runs/README.rst), and the tree they describe is
commit 193dc1d unless the record says otherwise.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition (routed, sign-off, func) | 800 ps, setup and hold >= 0 | setup +2.8 ps (SS), hold +5.3 ps (SS), +6.7 ps (FF) | partition's whole sign-off run |
| core clock, top (placed, slow corner) | 800 ps | -14.6 ps setup; not routed | top placement after the shift bound on scan ports |
| MAC ready to compared grant | at most 7 cycles | 6 cycles | bench `test=latency` (sign-off bench check) |
| mean grant gap at full load | 84.0 to 84.4 cycles | 84.00 | bench `test=workload` |
| cells per partition | ceiling 64,000 (planned 32,000) | 58,269 synthesized, 70,035 placed and routed | partition's whole sign-off run |
| top's own cells | ceiling 48,000 (planned 24,000) | 13,747 synthesized, 19,715 placed | top placement |
| queues per port | 8 to 20 | 8 | first synthesis and the queue count |
| partition utilization | 63 % | 62.0 % | partition's whole sign-off run |
| SLVT share of cells | at most 35 % | partition 7.1 %, top 9.4 % (placed) | band slices and fences; top placement |
| hold buffers | under 7 % of cell area | partition 2.7 % (routed); top 6.7 % (trial, global route) | partition routed to GDS |
| core skew through the hierarchy | 120 ps, flat | partition alone 82 ps; flat not measured | partition's whole sign-off run |
| static IR drop, partition share | 0.6 % | 0.52 % VDD, 0.50 % VSS (func workload) | rerun of `ir` on the current partition layout |
| static IR drop, top share | 1.8 % | not measured | |
| clock-pin slew at TT | at most 60 ps | 96.8 ps on the current partition layout | rerun of `clocks` |
| channels between partitions | at most 12 um | passes the floorplan check | `make check-floorplan` |
| mutants caught | 26 of 30, 14 of 20 control | partition 27 and 18, top 26 and 14 | mutants and coverage |
| line and branch coverage | 90 % | 98.3 % and 96.7 % (top bench) | mutants and coverage |
| functional power, partition | | 89.1 mW (SRAMs 23.9 mW) | partition's whole sign-off run |

## What is closed and what is open

Closed:

- specification, interface, integration notes, review table and test plan
  in `doc/`;
- the whole RTL at full size, eight partitions of two copies and the top, 48
  SRAMs;
- the self-checking testbench with the reference model of a port, ten runs,
  passing at both levels in sign-off's bench check; mutants and coverage pass
  their bars at both levels;
- the flow at both levels through placement on the designed floorplans,
  placed timing within 15 ps of the period at both levels, the floorplan
  check, sign-off's early checks and equivalence of each placed netlist, all
  in CI;
- scan chains stitched at both levels, the chain map in `scan/chain_map.txt`,
  and a shift simulation of every chain (the partition's in CI);
- the partition routed to GDS with no router violations.

Open (each stands in `signoff/pending` with its figure):

- the partition's clock-pin slew at the typical corner (96.8 ps for 60);
- gate-level runs on the routed partition: the whole run's final-netlist
  benches were built from a testbench edited during the run; rebuilt from one
  testbench they pass, but sign-off has not rerun them;
- the top's clock tree (setup -118.8 ps after the trial tree), its routing,
  GDS and every sign-off check that needs them, flat timing and skew across
  the hierarchy, IR of the top, and the shift workload's IR at both levels;
- the project's own checks that are not written yet: four-state check after
  reset, flat timing, SLVT and hold-buffer shares as scripts, clock-pin slew;
- no run is recorded in `runs/signoff.csv`, so `record` is open at both
  levels.

## Building

The project needs the machine's ASAP7 kit and flow platform (`$FLOW_HOME`), the
open tools (Verilator, OpenROAD, Yosys, KLayout), the `signoff` command, and
the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions and the steps
they run. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks at both levels, the flow at full size through placement at both levels, sign-off's early checks on the placed layouts, the floorplan check, and equivalence of each placed netlist with the RTL |
| `make` | every result built so far, from a clean checkout |
| `make bench` | the ten testbench runs in the simulator |
| `make place LEVEL=tsn_port` | one level through placement (`LEVEL=tropicbird_tsn` for the top) |
| `make cts groute route gds LEVEL=tsn_port` | the partition's clock tree, routing and GDS (outside CI) |
| `make scan-sim LEVEL=tsn_port` | scan shift simulation through every chain of the netlist |
| `make pictures` | the layout pictures |

CI is `.ci/run`, which installs what it uses and calls `make ci`. On a clean
clone of commit 193dc1d it ended `10 passed, 0 failed` in 26 min 40 s (8
threads); short excerpts of that run and of the partition's whole sign-off
run are in [runs/signoff_excerpts.rst](runs/signoff_excerpts.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| `tb/` | the self-checking testbench, the reference model of a port and simulation models |
| `constraints/` | SDC by level and mode (flow, func, shift) |
| `flow/` | one Tcl script per layout stage |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations; `signoff/pending` lists every open item |
| `tools/` | the tool make include, synthesis script and hooks |
| `doc/` | specification, interface, integration notes, review table, test plan |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs of the project's own checks |
