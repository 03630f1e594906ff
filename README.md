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

![Routed top: two rows of four partitions, the top row mirrored, the middle band with the clock hub, the west band and the bands north and south](doc/figures/tropicbird_tsn_routed.png)

The routed top, 819.3 um by 303.8 um, and below it the routed partition,
194.0 um by 122.0 um, with its six SRAMs along the south edge (pictures made
by `make pictures` from the final DEFs; the placed layouts are in
`doc/figures/` too).

![Routed partition: copy A west, copy B east, the shared strip between them](doc/figures/tsn_port_routed.png)

## Status

**RTL freeze: commit ded8b12.** The RTL has not changed since. A later RTL
change needs a reason from a report, a review or a failing test, and is
recorded in `runs/`.

**The partition is signed off**: `SIGNOFF PASS` in both workloads, func and
shift (record r09, layout of commit 7aeb34c, unchanged since).

**The top is routed to GDS and not signed off.** Its whole sign-off runs in
both workloads (record r09, layout of commit 70f61ce, GDS of commit e63b494)
end `SIGNOFF OPEN`: every check passes, drc, lvs, ir, clocks, crossings and
the die-area goal among them, but setup at the MAC ready inputs (-35.9 ps at
SS on 16 endpoints), which `signoff/pending` lists with its figure.

Figures below name the run that made them; the run records are in
[runs/](runs/README.rst) and excerpts of the sign-off reports in
[runs/signoff_excerpts.rst](runs/signoff_excerpts.rst). Unless a record says
otherwise, the figures are of record r09: the partition's layout of commit
7aeb34c and the top's of commit 70f61ce, whose flow is unchanged at the
commits that follow (the GDS merge of commit e63b494 moves the mirrored
partitions to their places in the GDS).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition (sign-off) | 800 ps, setup and hold >= 0 | setup +15.6 ps (SS), hold +27.5 ps (SS), +10.3 ps (FF) | r09, partition sign-off, func |
| core clock, top (sign-off, Liberty views of the partition) | 800 ps | func: setup -35.9 ps at SS on the MAC ready inputs (16 endpoints), every hold item passes; shift: every setup and hold item passes at SS, TT and FF | r09, top sign-off |
| core clock, flat across the hierarchy | 800 ps | func: setup -38.0 ps (slow, MAC ready inputs), hold +19.8 ps (slow), +6.4 ps (fast); shift: setup +16.0 ps, hold +19.8 ps (slow), +3.7 ps (fast) | r09, `make flat-timing` |
| core skew through the hierarchy | 120 ps, flat | func 66.2 ps (slow), 44.2 ps (fast); shift 58.2 ps (slow), 38.8 ps (fast) | r09, `make flat-timing` |
| top clock, pin to partition clock pins | (aim about 300 ps, spread under 15 ps) | 301 ps, spread 15.2 ps (SS late); 164 ps, spread 10.3 ps (FF early) | r09, ECO of the top |
| MAC ready to compared grant | at most 7 cycles | 6 cycles | bench `test=latency` (sign-off bench check) |
| mean grant gap at full load | 84.0 to 84.4 cycles | 84.00 | bench `test=workload` |
| cells per partition | ceiling 64,000 (planned 32,000) | 58,424 synthesized, 65,973 placed and routed | r09 |
| top's own cells | ceiling 48,000 (planned 24,000) | 14,008 synthesized, 28,980 routed | r09 |
| die area | partition 23,000 to 23,700 um2; top at most 258,000 um2 | 23,678 um2; 248,875 um2 | r09, sign-off goals |
| partition utilization | 63 % | 63.0 % | r09 |
| SLVT share of cells | at most 35 % | partition 7.0 %, top 18.1 %, chip 7.6 % | `make targets` on the r09 layouts |
| hold buffers | under 7 % of cell area | partition 2.38 %, top 3.65 % | `make targets` on the r09 layouts |
| channels between partitions | at most 12 um | 6.47 um | `make targets` |
| clock-pin slew at TT | at most 60 ps | partition 26.4 ps, top 20.0 ps | r09 |
| static IR drop, partition share | 0.6 % | func 0.37 %, shift 0.30 % | r09 |
| static IR drop, top share | 1.8 % | func: VDD 1.29 %, VSS 1.70 %; shift: VDD 0.73 %, VSS 0.97 % | r09 |
| line and branch coverage | 90 % | partition bench 97.7 % and 95.6 %; top bench 98.3 % and 96.7 % | r09 |
| mutants caught | 85 %, 70 % of control mutants | partition 90 % and 90 %; top 86.7 % and 70 % | r09 |
| power, workload func at TT | | partition 51.5 mW; top 425.0 mW with the eight partitions | r09 |

## What is closed and what is open

Closed:

- specification, interface, integration notes, review table and test plan
  in `doc/`, with both routed outlines, the clock distribution and the
  top's grid budget;
- the whole RTL at full size, frozen at commit ded8b12;
- the self-checking testbench with the reference model of a port, ten runs,
  passing at both levels in sign-off's bench check and on the final netlists
  (gatesim) at both levels; the four-state check after reset (`make reset-x`)
  passes at both levels, and fails when a reset is never asserted;
- both levels routed to GDS by the flow of one script per stage, with a
  scripted ECO stage on the routed database, in CI through detailed routing;
- the partition signed off in both workloads, at 63 % utilization inside its
  die-area goal, with the SRAM grid vias that broke M4.W.3 mended; its views
  for the top (LEF and one Liberty per corner, each written in a session of
  its own, from sign-off's extraction and an SDC without a driving cell);
- the top's clock from the north centre through a hub in the middle band,
  with equal trunks to the partitions and the grant stages, about 500 ps of
  clock at SS instead of 741 ps; flat hold closed in both modes at both
  corners and flat skew at most 66 ps;
- the top's grid sized from the current, within its 1.8 % share;
- scan chains stitched at both levels, the chain and group map in
  `scan/chain_map.txt` (`make scan-map`), and the shift simulation of every
  chain of both final netlists (36 chains at the top);
- the IR table of the four sign-off runs (`make ir-table`): the two levels'
  drops add to at most 2.56 % of each rail at 1.25 times the workload power
  (limit 3 %);
- the project's own checks, each seen to fail on a bad input: flat timing and
  skew, SLVT share, hold-buffer share, utilization (62 to 64 %), channels,
  placed cells and SRAMs, the IR table, the clock slew rule, the four-state
  check, the floorplan check and the scan shift simulation.

Open (each stands in `signoff/pending` with its figure, or below):

- the top's setup at the MAC ready inputs, -35.9 ps at SS on 16 endpoints
  (flat: -38.0 ps): the port budget counts from the late mean clock arrival
  and the capture from the early one, so with about 500 ps of clock the 5 %
  derates and the hold cells that the fast corner asks for take more than
  the 280 ps inside; three attempts are recorded in r09;
- flat timing therefore fails in func at the slow corner on those paths;
- `make signoff` has not been run end to end as one command; its parts were
  run one by one (both levels' layouts, the four whole sign-off runs, each
  own check);
- sign-off's DRC draws a sample of windows (509 of the top's 2,542 in func);
  the M4 fault inside the partitions was found so, and the new M8 and M9
  widths of the top's grid are judged only in the windows drawn.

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
clone of commit e63b494 it ended `15 passed, 0 failed` in 37 min 37 s at 8
threads, beside a sign-off run on the same machine; later commits change
only documents, records and the pending list. Excerpts are in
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
