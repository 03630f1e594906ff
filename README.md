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

![Routed top: two rows of four partitions, the west band, and the bands between and around the rows](doc/figures/tropicbird_tsn_routed.png)

The routed top, 824.4 um by 306.7 um, and below it the routed partition,
195.3 um by 122.9 um, with its six SRAMs along the south edge (pictures made
by `make pictures` from the final DEFs; the placed layouts are in
`doc/figures/` too).

![Routed partition: copy A west, copy B east, the shared strip between them](doc/figures/tsn_port_routed.png)

## Status

**RTL freeze: commit ded8b12.** The RTL has not changed since. A later RTL
change needs a reason from a report, a review or a failing test, and is
recorded in `runs/`.

**The partition is signed off**: `SIGNOFF PASS` in both workloads, func and
shift (record r06, layout of commit 5e3f44c, unchanged since).

**The top is routed to GDS and not signed off.** Its sign-off runs (record
r08, layout of commit b1be94a) leave setup, IR and DRC open, each in
`signoff/pending` with its figure: setup at the MAC ready inputs, the supply
grid between the bumps and the partitions, and M4 markers that lie inside the
partitions. Record r07 gives the top's clock work.

Figures below name the run that made them; the run records are in
[runs/](runs/README.rst) and excerpts of the sign-off reports in
[runs/signoff_excerpts.rst](runs/signoff_excerpts.rst). Unless a record says
otherwise, the top's figures are of the layout of commit b1be94a and the
partition's of commit 5e3f44c.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition (sign-off) | 800 ps, setup and hold >= 0 | setup +12.6 ps (SS), hold +19.3 ps (SS), +10.0 ps (FF) | r06, partition sign-off, workload func |
| core clock, top (sign-off, Liberty views of the partition) | 800 ps | func: setup -83.6 ps (SS, MAC ready inputs), hold +7.9 ps (FF); shift: setup -34.3 ps, hold -79.3 ps | r08, top sign-off, workload func |
| core clock, flat across the hierarchy | 800 ps | func: setup -100.1 ps (slow), hold -16.2 ps (slow), -11.1 ps (fast); shift: hold -42.5 ps (fast) | r08, `make flat-timing` |
| core skew through the hierarchy | 120 ps, flat | 95.7 ps (slow), 83.1 ps (fast) over 112,104 registers | r08, `make flat-timing` |
| MAC ready to compared grant | at most 7 cycles | 6 cycles | bench `test=latency` (sign-off bench check) |
| mean grant gap at full load | 84.0 to 84.4 cycles | 84.00 | bench `test=workload` |
| cells per partition | ceiling 64,000 (planned 32,000) | 58,424 synthesized, 65,744 placed and routed | r06 |
| top's own cells | ceiling 48,000 (planned 24,000) | 14,008 synthesized, 29,509 routed | r08 |
| placed cells and SRAMs, whole chip | about 280,000 and 48 (corrected to about 530,000 in the specification) | 555,461 and 48 | `make targets` on both final DEFs |
| partition utilization | 63 % | 62.1 % | r06 |
| SLVT share of cells | at most 35 % | partition 7.1 %, top 15.5 %, chip 7.6 % | `make targets` |
| hold buffers | under 7 % of cell area | partition 2.45 %, top 6.92 % | `make targets` |
| channels between partitions | at most 12 um | 6.48 um | `make targets` |
| clock-pin slew at TT | at most 60 ps | partition 25.1 ps, top 25.3 ps | r06, r08 |
| static IR drop, partition share | 0.6 % | func 0.45 %, shift 0.27 % | r06 |
| static IR drop, top share | 1.8 % | func: VDD 10.84 %, VSS 8.59 %; shift: VDD 6.12 %, VSS 4.84 % | r08 |
| line and branch coverage | 90 % | partition bench 97.7 % and 95.6 %; top bench 98.3 % and 96.7 % | r06, r08 |
| mutants caught | 85 %, 70 % of control mutants | partition 90 % and 90 %; top 86.7 % and 70 % | r06, r08 |
| power, workload func at TT | | partition 51.5 mW (SRAMs 23.9 mW, clock 8.6 mW); top 424.0 mW with the eight partitions | r06, r08 |

## What is closed and what is open

Closed:

- specification, interface, integration notes, review table and test plan
  in `doc/`, with both routed outlines;
- the whole RTL at full size, frozen at commit ded8b12;
- the self-checking testbench with the reference model of a port, ten runs,
  passing at both levels in sign-off's bench check and on the final netlists
  (gatesim) at both levels; the four-state check after reset (`make reset-x`)
  passes at both levels, and fails when a reset is never asserted;
- both levels routed to GDS by the flow of one script per stage, with a
  scripted ECO stage on the routed database, in CI through detailed routing;
- the partition signed off in both workloads; its views for the top (LEF and
  one Liberty per corner, each written in a session of its own, from
  sign-off's extraction and an SDC without a driving cell);
- scan chains stitched at both levels, the chain and group map in
  `scan/chain_map.txt` (`make scan-map`), and the shift simulation of every
  chain of both final netlists (36 chains at the top);
- the project's own checks, each seen to fail on a bad input: flat timing and
  skew, SLVT share, hold-buffer share, utilization, channels, placed cells and
  SRAMs, the IR table, the clock slew rule, the four-state check, the
  floorplan check and the scan shift simulation.

Open (each stands in `signoff/pending` with its figure, or below):

- the top's setup at the MAC ready inputs (up to -83.6 ps at SS, 169
  endpoints in all): the top's clock arrives some 740 ps after its pin, and
  the 5 % derates on that latency take more than the window that the 520 ps
  budget outside leaves; a shorter clock at the top is needed;
- in shift mode, hold from the chain inputs to the partitions' chain pins
  (-79.3 ps) and setup from the phase ring to the top's group gate (-34.3 ps);
- the top's static IR drop (func VDD 10.84 %, VSS 8.59 %; shift 6.12 % and
  4.84 %; share 1.8 %): the partitions draw their current through the top's
  M7 straps onto their M6 straps, and that grid is too thin; the per-mode
  table is in the integration notes;
- 4,830 DRC markers of M4.W.3 inside the partitions, over and beside their
  SRAMs, found by the top's run; the partition's own run drew other windows
  and passed, so the partition's DRC pass does not cover those rows, and the
  partition must be mended and signed off again;
- flat timing fails on the same kinds of path as the top's sign-off, and
  flat hold from the partitions' outputs at the fast corner (-11.1 ps);
- the IR table of the four runs (`make ir-table`) fails for the top's share,
  and on the top's functional run, whose IR item could not judge VDD.

## Building

The project needs the machine's ASAP7 kit and flow platform (`$FLOW_HOME`), the
open tools (Verilator, OpenROAD, Yosys, KLayout), the `signoff` command, which
is the project's sign-off, and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) names with their
versions and the steps they run. `build/` holds every result and is never
committed.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the flow at full size through detailed routing and GDS at both levels, sign-off's early checks on the placed layouts, the floorplan check, equivalence of each placed netlist, the layout targets and the four-state check with their bad inputs, and the partition's scan shift simulation |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each level in workloads func and shift (partition first), then every own check (`make own-checks`) |
| `make layout-tsn_port`, `make layout-tropicbird_tsn` | one level through detailed routing, the ECO, routed timing and GDS |
| `make bench` | the ten testbench runs in the simulator |
| `make flat-timing` | flat timing and skew of both levels' sign-off outputs, both modes at the slow and fast corners (`flat-timing-bad` must fail) |
| `make targets`, `make ir-table` | the layout targets on the final DEFs, and the IR table of the four sign-off runs (`targets-bad` must fail) |
| `make reset-x` | the four-state simulation after reset (`reset-x-bad` must fail) |
| `make scan-sim LEVEL=tsn_port` | scan shift simulation through every chain of the netlist (`scan-sim-broken` must fail) |
| `make pictures` | the layout pictures, placed and routed |

CI is `.ci/run`, which installs what it uses and calls `make ci`. On a clean
clone of commit 3515743 it ended `15 passed, 0 failed` in 48 min 21 s at 8
threads, beside a sign-off run on the same machine (commit b1be94a: the same
in 60 min 17 s); later commits change only documents, records and the
pending list. Excerpts are in
[runs/signoff_excerpts.rst](runs/signoff_excerpts.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| `tb/` | the self-checking testbench, the four-state reset benches, the reference model of a port and simulation models |
| `constraints/` | SDC by level and mode (flow, func, shift) |
| `flow/` | one Tcl script per layout stage, and the extraction that the top's ECO uses |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations; `signoff/pending` lists every open item |
| `tools/` | the tool make includes, synthesis script and hooks |
| `scan/` | the chain and group map, generated by `make scan-map` |
| `doc/` | specification, interface, integration notes, review table, test plan |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `tests/` | test inputs of the project's own checks |
