# Tropicbird-TSN

Tropicbird-TSN is the dual-lockstep time-sensitive egress scheduler of our
automotive zonal gateway, on ASAP7 at 1.25 GHz. Eight port partitions
(`tsn_port`, one hardened block placed eight times) each schedule one 10 Gb/s
egress port for Ethernet and tunneled CAN XL frames with 802.1Qbv gate lists,
802.1Qav credit shapers and strict priority, in two copies whose decisions a
comparator checks before a grant leaves. The top (`tropicbird_tsn`) holds the
APB bridge, the global registers, the distribution of registers, descriptors
and time to all sixteen copies, and the quarantine and reload of a port whose
copies disagree.

<img src="doc/figures/tropicbird_tsn_routed.png" width="640" alt="Routed top: two rows of four partitions, the top row mirrored, the middle band with the clock hub, the west band and the bands north and south">

The routed top, 819.3 um by 303.8 um, as laid out by the release run
(`make pictures` on its final DEF; the partition, the placed layouts and the
bump map are in `doc/figures/`).

## Release 1.0

**Release 1.0 is commit 678426a.** `make signoff` ran once, as one command, on a
clean checkout of that commit (record r10, Release 1.0, in `runs/`; 3 h 8 min 39 s
at 8 threads), and every figure below is of that run unless its row says
otherwise. It rebuilt both levels from the RTL to GDS, ran `signoff run
--release` on both levels in workloads `func` and `shift`, built the hand-off
views and ran every own check. Its layouts are those of record r09 (partition
flow of commit 7aeb34c, top flow of commit 70f61ce): `make pictures` on its
final DEFs gives the committed pictures byte for byte, and sign-off's record
check finds every figure recorded in `runs/signoff.csv` unchanged in all four
runs.

| run | verdict |
|---|---|
| `tsn_port`, workload func | `SIGNOFF PASS` (29 passed) |
| `tsn_port`, workload shift | `SIGNOFF PASS` (29 passed) |
| `tropicbird_tsn`, workload func | `SIGNOFF FAIL` (29 passed; failed: slack) |
| `tropicbird_tsn`, workload shift | `SIGNOFF FAIL` (29 passed; failed: slack) |
| hand-off views | 18 sessions, every view of both levels built |
| own checks on the layouts, beside the sign-off runs | 10 passed, 0 failed |
| own checks on the sign-off results | 6 passed, 1 failed (flat timing) |

The run ended `sign-off: 3 of 7 steps failed`.

The top is **not signed off**: its ready inputs from the MACs miss setup by
35.9 ps at SS on 16 endpoints, which `signoff/pending` lists with its
figure; the release goes out with that miss. The partition is signed off.
What the release contains, and what chip integration needs, is in the
integration notes, [doc/integration.rst](doc/integration.rst).

## Targets and results

Each row names the run that measured it. "r10" is the release run of commit
678426a above; the layouts are those that it built.

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition (sign-off) | 800 ps, setup and hold >= 0 | setup +15.6 ps (SS), hold +27.5 ps (SS), +16.5 ps (TT), +10.3 ps (FF), the same in both workloads | r10, partition sign-off, func and shift |
| core clock, top (sign-off, Liberty views of the partition) | 800 ps | func: setup -35.9 ps at SS on the MAC ready inputs (16 endpoints, -0.35 ns in all), +53.7 ps (TT), +102.8 ps (FF); hold +19.8 ps (SS), +11.7 ps (TT), +6.4 ps (FF); shift: setup +15.9 ps (SS), hold +3.7 ps (FF) | r10, top sign-off, func |
| core clock, flat across the hierarchy | 800 ps | func: setup -38.0 ps (SS, MAC ready inputs), +101.8 ps (FF); hold +19.8 ps (SS), +6.4 ps (FF); shift: setup +16.0 ps (SS), +264.3 ps (FF); hold +19.8 ps (SS), +3.7 ps (FF) | r10, `make flat-timing` |
| core skew through the hierarchy | 120 ps, flat | func 66.2 ps (SS), 44.2 ps (FF); shift 58.2 ps (SS), 38.8 ps (FF), over 112,104 registers | r10, `make flat-timing` |
| mean clock arrival at the top's registers, from the `clk_core` pin | (reference of the port budgets) | 460.5 ps (SS), 351.1 ps (TT), 289.6 ps (FF) | r10, top sign-off, func |
| clock skew at the top, sign-off | 120 ps | 58.2 ps; port skew 29.1 ps | r10, top sign-off |
| MAC ready to compared grant | at most 7 cycles | 6 cycles | r10, bench `test=latency` in sign-off's bench check |
| mean grant gap at full load | 84.0 to 84.4 cycles | 84.00 | r10, bench `test=workload` |
| cells per partition | ceiling 64,000 (planned 32,000) | 58,424 synthesized, 65,973 placed and routed | r10 |
| top's own cells | ceiling 48,000 (planned 24,000) | 14,008 synthesized, 28,980 routed; 556,764 placed cells and 48 SRAMs with the partitions | r10; `make targets` |
| die area | partition 23,000 to 23,700 um2; top at most 258,000 um2 | 23,678 um2 (194.022 x 122.040 um); 248,875 um2 (819.342 x 303.750 um) | r10, sign-off goals |
| partition utilization | 63 % | 63.0 % | r10, `make targets` |
| SLVT share of cells | at most 35 % | partition 7.0 %, top 18.1 %, chip 7.6 % | r10, `make targets` |
| hold buffers | under 7 % of cell area | partition 2.38 %, top 3.65 % | r10, `make targets` |
| channels between partitions | at most 12 um | 6.474 um | r10, `make targets` |
| clock-pin slew at TT | at most 60 ps | partition 26.4 ps, top 20.0 ps | r10, sign-off |
| static IR drop, partition share at workload power | 0.6 % | func: VDD 0.371 %, VSS 0.345 %; shift: VDD 0.297 %, VSS 0.240 % | r10, partition sign-off |
| static IR drop, top share at workload power | 1.8 % | func: VDD 1.288 %, VSS 1.701 % (11.90 mV); shift: VDD 0.732 %, VSS 0.966 % | r10, top sign-off |
| static IR drop, both levels at 1.25 times the workload power | 3 % | func 2.074 % (VDD), 2.557 % (VSS); shift 1.285 %, 1.508 % | r10, `make ir-table` |
| bump current | (for the chip's package) | func: 607.1 mA a rail, at most 26.03 mA on a VDD bump and 21.96 mA on a VSS bump; shift: 353.5 mA, at most 14.82 and 12.47 mA | r10, `make bump-current` |
| timing models against the layout | within 10 ps | worst difference 1.0 ps (top, func, SS), 0.7 ps (TT), 0.6 ps (FF); partition at most 0.5 ps in func and shift; a stale top model differs by up to 298.2 ps and fails | r10, `make model-check` |
| scan chains on the final netlists | every chain shifts with the group stagger | 36 chains (32 of 3,379 registers, three of 1,011, one of 1,012), all pass | r10, `make scan-sim-tropicbird_tsn`, `make scan-map-check` |
| line and branch coverage | 90 % | partition bench 97.7 % and 95.6 %; top bench 98.3 % and 96.7 % | r10, sign-off coverage |
| mutants caught | 85 %, 70 % of control mutants | partition 90 % and 90 %; top 86.7 % and 70 % | r10, sign-off mutants |
| power at TT | | partition 51.5 mW (func), 29.2 mW (shift); top 425.0 mW (func), 247.5 mW (shift), the eight partitions included | r10, sign-off power |

## What is closed and what is open

Closed at release 1.0:

- specification, interface, integration notes, design review and test plan
  in `doc/`;
- the whole RTL at full size, frozen at commit ded8b12 and unchanged since;
- the self-checking testbench with the reference model of a port, ten runs,
  passing at both levels in sign-off's bench check and on the final netlists
  (gatesim); the four-state check after reset passes at both levels and fails
  when a reset is never asserted;
- both levels routed to GDS by the flow of one script per stage, with a
  scripted ECO stage on the routed database;
- the partition signed off (`SIGNOFF PASS`, `--release`) in both workloads;
- the top's hold in both modes at every corner, its IR drop, DRC, LVS,
  clocks, crossings and die area, each passing in sign-off;
- the hand-off views of both levels (`make views`): merged GDS, LEF with the
  top's supply pins on M9, a Liberty model for each mode and corner, netlist,
  SPEF for each corner and SDC for each mode, and the check that each model
  stands for its layout within 10 ps, which fails on a stale model;
- the scan chain map traced from the final netlists (`scan/chain_map.txt`),
  and the shift simulation of all 36 chains on the final top netlist with the
  group stagger and the tester's timing applied;
- the IR table of both levels and workloads, and the current of every bump
  of the top;
- the project's own checks, each seen to fail on a bad input (listed in the
  test plan).

Open (each stands in `signoff/pending` with its figure, or below):

- the top's setup at the MAC ready inputs: -35.9 ps at SS on 16 endpoints
  (-0.35 ns in all), an item of mode func that both workload runs time, so
  `signoff run --release` at the top ends `SIGNOFF FAIL` in both workloads
  with slack the one failing check; flat timing reads -38.0 ps there. The
  port budget counts from the late mean clock arrival and the capture from
  the early one, so with about 460 ps of clock at SS the 5 % derates and the
  hold cells that FF asks for take more than the 280 ps inside. Four
  attempts are recorded in r09 and r10;
- `make signoff` therefore ends `sign-off: 3 of 7 steps failed`: the top's
  two sign-off runs, and the own checks on the sign-off results, of which
  flat timing fails on the same paths (the other 16 own checks pass, each
  bad-input case among them failing as it must);
- sign-off's DRC draws a sample of windows (509 of the top's 2,542 and 52
  of the partition's 260 in the release run), so the rest of the GDS is
  judged only by the router's own check, which found no marker;
- sign-off's rtl check at the partition rests 24 of 41,108 compare points
  on 20,000 random cycles instead of a proof (a note of its run);
- the top's timing models are compared with its layout in func only, since
  its shift clocks are generated on gates inside it;
- capture (`test_mode` 1, `scan_en` 0) is neither timed nor signed off, no
  test patterns are generated, and the SRAMs are not tested through the
  chains;
- the reset pins' bounds of 1.6 ns are not compared between the top's
  models and its layout (maximum delays without a clock); the models read
  them 128.7 ps and 482.2 ps longer than the layout at SS;
- mutants survive: 3 of the partition's 30 and 2 of its 20 control mutants,
  4 of the top's 30 and 6 of its 20, each named in the report excerpts, with
  record r05 saying why the bench does not reach them; each wants a better
  test;
- the bump currents follow sign-off's IR model, which loads each partition
  at one point, so the bumps over the partitions' centres read high.

## Building

The project needs the machine's ASAP7 kit and flow platform (`$FLOW_HOME`),
the open tools (Verilator, OpenROAD, Yosys, KLayout), the `signoff` command,
which is the project's sign-off, and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) names with their
versions and the steps they run. `build/` holds every result and is never
committed.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the flow at full size through detailed routing and GDS at both levels, sign-off's early checks on the placed layouts, the floorplan check, equivalence of each placed netlist, the layout targets, the four-state check, the chain map and the abstract's supply pins with their bad inputs, and the partition's scan shift simulation |
| `make signoff` | the release: both levels rebuilt to GDS, `signoff run --release` on each level in workloads func and shift (partition first), the hand-off views, then every own check; the checks that need only the layouts run beside the sign-off runs |
| `make layout-tsn_port`, `make layout-tropicbird_tsn` | one level through detailed routing, the ECO, routed timing and GDS |
| `make views` | the hand-off views of both levels into `build/views/` (`views-bad` must fail) |
| `make model-check` | each level's models against its layout at every corner (`model-check-stale` must fail) |
| `make bench` | the ten testbench runs in the simulator |
| `make flat-timing` | flat timing and skew of both levels' sign-off outputs, both modes at the slow and fast corners (`flat-timing-bad` must fail) |
| `make targets`, `make ir-table`, `make bump-current` | the layout targets on the final DEFs, the IR table of the four sign-off runs and the bump currents (`targets-bad`, `bump-current-bad` must fail) |
| `make reset-x` | the four-state simulation after reset (`reset-x-bad` must fail) |
| `make scan-map-check`, `make scan-sim-tropicbird_tsn` | the chain map against the final netlists, and the scan shift simulation through every chain (`scan-map-check-bad`, `scan-sim-broken-tsn_port` must fail) |
| `make pictures` | the layout pictures, placed and routed |

CI is `.ci/run`, which installs what it uses and calls `make ci`. On a clean clone of commit e3afa13 it ended `18 passed, 0 failed` in 36 min 39 s at 8 threads, with an empty HOME; the commits after it change only documents and the tools README. On commit 6357706 it had ended the same, in 42 min 9 s beside the release run.
Excerpts of the release run's sign-off reports are in
[runs/signoff_excerpts.rst](runs/signoff_excerpts.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| `tb/` | the self-checking testbench, the four-state reset benches, the reference model of a port and simulation models |
| `constraints/` | SDC by level and mode (flow, func, shift, views) |
| `flow/` | one Tcl script per layout stage, the extraction that the top's ECO uses, and the hand-off views |
| `scripts/` | the project's own checks and generators |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations; `signoff/pending` lists every open item |
| `tools/` | the tool make includes, synthesis script and hooks |
| `scan/` | the chain and group map, generated by `make scan-map` |
| `doc/` | specification, interface, integration notes, design review, test plan, figures |
| `runs/` | the table of runs, a record of each run that decided something, report excerpts and `signoff.csv` |
| `tests/` | test inputs of the project's own checks |
