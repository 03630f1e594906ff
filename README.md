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

The routed top of release 1.1, 819.3 um by 303.8 um, as laid out by its release run
(`make pictures` on its final DEF; the partition, the placed layouts and the
bump map are in `doc/figures/`).

## Release 1.1, and the functional ECO towards release 1.2

**Release 1.1 is commit 995b559, and it is the signed-off release.** `make
signoff` ran once, as one command, on a clean checkout of that commit (record
r13 in `runs/`; 2 h 57 min 41 s at 8 threads); every figure in the table of
targets below is of that run unless its row says otherwise. Both levels
passed `signoff run --release` in workloads `func` and `shift`, the hand-off
views were built and every own check passed.

Release 1.2 corrects the two places where release 1.1 departs from the
interface specification: the APB answer is held at 0 in test mode, and a
shaped queue transmits in cycles e + 1 to e + wire_bytes after its decision.
It is built as a functional ECO of release 1.1's layouts (record r17):

- the RTL and testbench of the checkout stay release 1.1's; the change is the
  patches in `eco/` (`eco/rtl.patch`, `eco/tb.patch`), which `make eco-src`
  applies to a copy in `build/eco/src`;
- `make fix` reads release 1.1's DEFs from `base/` (checked against their
  digests, a15cd219 and 624e8a33, those of record r13) and patches them by
  script (`flow/fix.tcl` with `flow/patch_LEVEL.tcl`): new cells in free
  sites beside their connections with every other cell locked, only the
  nets whose pins changed routed again, and a repair only where the patch's
  own paths miss the flow's margins;
- the equivalence checker proves both ECO'd netlists equal to the changed RTL (`make
  equiv-fix`), and sign-off's equiv and rtl checks pass at both levels;
- `signoff/LEVEL_eco.toml` signs off each level against the changed design,
  with a `frozen` table against release 1.1's DEF and the ECO's own bounds.

| level | cells added | removed | resized | moved | nets routed again |
|---|---|---|---|---|---|
| `tsn_port` | 64 | 19 | 32 | 9 | 252 |
| `tropicbird_tsn` | 2 | 0 | 0 | 0 | 7 |

Release 1.2 is not yet signed off. `make signoff` on a clean checkout of
commit cc434be passed both partition runs (`tsn_port-func` and
`tsn_port-shift`, `SIGNOFF PASS`, 30 passed each), and its own checks beside
sign-off failed the scan shift simulation of both levels, which read a chain
report that a build from `base/` never wrote; that run was stopped at the
top's sign-off. Commit fa04afa keeps release 1.1's chain reports in `base/`,
and on the same build the shift simulation then passes through all 36
chains of the ECO'd top and the four of the ECO'd partition. A second run,
on a clean checkout of fa04afa, passed both partition runs again and failed
only the top's shift simulation among its own checks beside sign-off, since
make had removed the partition's unpacked chain report between two checks
(fixed in e107846); it was stopped in the top's sign-off so that this work
could land. The one-command run of `make signoff` that makes release 1.2 is
open.

| figure (release 1.2 candidate) | release 1.1 (r13) | ECO'd layout | run |
|---|---|---|---|
| partition setup at SS / TT / FF | +15.6 / +113.6 / +145.9 ps | +4.0 / +113.0 / +145.9 ps | r17, `tsn_port-func` of commit cc434be |
| partition hold at SS / TT / FF | +27.5 / +16.5 / +10.3 ps | +27.5 / +16.5 / +10.3 ps | r17, same run |
| partition worst setup path at SS | `seek_m1[0]` to `length_e[31]` (gate walker) | `now_ns[0]` to `transmitting[6]`, the ECO's path | r17, same run |
| credit path at SS (transmitting to credit, flow's constraints) | +21.7 ps | +15.9 ps | r17, own timing on sign-off's SS parasitics |
| partition cells, area, power at TT (func / shift) | 65,973, 10,211 um2, 51.5 / 29.2 mW | 66,018, 10,216 um2, 51.5 / 29.2 mW | r17, partition runs |
| partition IR drop (func / shift, VDD) | 0.371 / 0.297 % | 0.371 / 0.297 % | r17, partition runs |
| MAC ready to compared grant, grant gap at full load | 6 cycles, 84.00 | 6 cycles, 84.00 | r17, bench of the changed design |
| coverage, partition bench (lines / branches) | 97.9 / 95.8 % | 98.0 / 96.0 % | r17, partition runs |
| mutants, partition, release draw (all / control) | 93.3 / 95 % | 96.7 / 95 % | r17, partition runs |

## Targets and results

Each row names the run that measured it. "r13" is the release run of commit
995b559 above; the layouts are those that it built.

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition (sign-off) | 800 ps, setup and hold >= 0 | setup +15.6 ps (SS), hold +27.5 ps (SS), +16.5 ps (TT), +10.3 ps (FF), the same in both workloads | r13, partition sign-off, func and shift |
| core clock, top (sign-off, Liberty views of the partition) | 800 ps | func: setup +11.4 ps (SS, MAC ready input `port_ready[3]`), +85.1 ps (TT), +121.9 ps (FF); hold +11.5 ps (SS), +6.3 ps (TT), +3.9 ps (FF); shift: setup +41.6 ps (SS), hold +6.1 ps (FF) | r13, top sign-off |
| MAC ready inputs (16 endpoints, sign-off) | 520 ps outside, 280 ps inside | worst setup +11.4 ps (SS), worst hold +3.9 ps (FF); was -35.9 ps at release 1.0 | r13, top sign-off; record r12 |
| core clock, flat across the hierarchy | 800 ps | func: setup +3.0 ps (SS), +117.0 ps (FF); hold +14.0 ps (SS), +2.9 ps (FF); shift: setup +41.7 ps (SS), +253.2 ps (FF); hold +12.7 ps (SS), +3.2 ps (FF) | r13, `make flat-timing` |
| core skew through the hierarchy | 120 ps, flat | func 66.4 ps (SS), 43.9 ps (FF); shift 61.1 ps (SS), 41.0 ps (FF), over 112,104 registers | r13, `make flat-timing` |
| mean clock arrival at the top's registers, from the `clk_core` pin | (reference of the port budgets) | 464.9 ps (SS), 355.0 ps (TT), 293.1 ps (FF) | r13, top sign-off, func |
| clock skew at the top, sign-off | 120 ps | 58.3 ps; port skew 30.9 ps | r13, top sign-off |
| MAC ready to compared grant | at most 7 cycles | 6 cycles | r13, bench `test=latency` in sign-off's bench check |
| mean grant gap at full load | 84.0 to 84.4 cycles | 84.00 | r13, bench `test=workload` |
| cells per partition | ceiling 64,000 (planned 32,000) | 58,424 synthesized, 65,973 placed and routed | r13 |
| top's own cells | ceiling 48,000 (planned 24,000) | 14,008 synthesized, 28,410 routed; 556,194 placed cells and 48 SRAMs with the partitions | r13; `make targets` |
| die area | partition 23,000 to 23,700 um2; top at most 258,000 um2 | 23,678 um2 (194.022 x 122.040 um); 248,875 um2 (819.342 x 303.750 um) | r13, sign-off goals |
| partition utilization | 63 % | 63.0 % | r13, `make targets` |
| SLVT share of cells | at most 35 % | partition 7.0 %, top 19.0 %, chip 7.6 % | r13, `make targets` |
| hold buffers | under 7 % of cell area | partition 2.38 %, top 3.10 % | r13, `make targets` |
| channels between partitions | at most 12 um | 6.474 um | r13, `make targets` |
| clock-pin slew at TT | at most 60 ps | partition 26.4 ps, top 20.0 ps | r13, sign-off |
| static IR drop, partition share at workload power | 0.6 % | func: VDD 0.371 %, VSS 0.345 %; shift: VDD 0.297 %, VSS 0.240 % | r13, partition sign-off |
| static IR drop, top share at workload power | 1.8 % | func: VDD 1.288 %, VSS 1.701 % (11.90 mV); shift: VDD 0.732 %, VSS 0.966 % | r13, top sign-off |
| static IR drop, both levels at 1.25 times the workload power | 3 % | func 2.074 % (VDD), 2.557 % (VSS); shift 1.285 %, 1.508 % | r13, `make ir-table` |
| bump current | (for the chip's package) | func: 607.1 mA a rail, at most 26.03 mA on a VDD bump and 21.96 mA on a VSS bump; shift: 353.5 mA, at most 14.82 and 12.47 mA | r13, `make bump-current` |
| timing models against the layout | within 10 ps | worst difference 3.8 ps (top, func, SS), 1.2 ps (TT), 0.7 ps (FF); partition at most 0.5 ps in func and shift; a stale top model fails | r13, `make model-check` |
| scan chains on the final netlists | every chain shifts with the group stagger | 36 chains (32 of 3,379 registers, three of 1,011, one of 1,012), all pass | r13, `make scan-sim-tropicbird_tsn`, `make scan-map-check` |
| line and branch coverage | 90 % | partition bench 97.9 % and 95.8 %; top bench 98.4 % and 96.8 % | r13, sign-off coverage |
| mutants caught | 85 %, 70 % of control mutants | partition 93.3 % and 95 %; top 90 % and 75 % (the release draw) | r13, sign-off mutants |
| mutants caught, second draw (`--seed 2`), bench after the release | 85 %, 70 % | partition 93.3 % and 100 %; top 73.3 % and 95 %, under the first bar (the release draw unchanged with this bench) | r15, sign-off mutants |
| power at TT | | partition 51.5 mW (func), 29.2 mW (shift); top 425.0 mW (func), 247.4 mW (shift), the eight partitions included | r13, sign-off power |
| DRC windows judged | (sign-off judges a weighted draw) | partition 210 of 260 windows over 19 draws, no marker; top 1,664 of 2,542 over 7 draws (the release draw and seeds 1 to 6), no marker | sign-off drc, release draw and `make drc-seeds-LEVEL`; record r14 |

## What is closed and what is open

Closed at release 1.1, and standing for release 1.2 unless the list of open
items says otherwise:

- specification, interface, integration notes, design review and test plan
  in `doc/`;
- the whole RTL at full size, frozen at commit ded8b12; the functional
  change of release 1.2 is a patch in `eco/`;
- the self-checking testbench with the reference model of a port, ten runs
  (twelve with the patch, the two former listed misses among them), passing
  at both levels in sign-off's bench check and on the final netlists
  (gatesim); the four-state check after reset passes at both levels and
  fails when a reset is never asserted;
- both levels routed to GDS by the flow of one script per stage, with a
  scripted ECO stage on the routed database and, at the top, the port path
  trim after it; release 1.1's layouts kept in `base/` with their digests,
  and the functional ECO on them as a scripted stage (`make fix`), proved
  equal to the changed RTL at both levels;
- both levels of release 1.1 signed off (`SIGNOFF PASS`, `--release`) in
  both workloads, and the ECO'd partition in both workloads with the ECO
  configuration (record r17);
- the hand-off views of both levels (`make views`): merged GDS, LEF with the
  top's supply pins on M9, a Liberty model for each mode and corner, netlist,
  SPEF for each corner and SDC for each mode, and the check that each model
  stands for its layout within 10 ps, which fails on a stale model;
- the scan chain map traced from the final netlists (`scan/chain_map.txt`,
  which the ECO leaves as it is, since it adds no register), and the shift
  simulation of all 36 chains on the final top netlist with the group
  stagger and the tester's timing applied;
- the IR table of both levels and workloads, and the current of every bump
  of the top;
- the project's own checks, each seen to fail on a bad input (listed in the
  test plan).

Open (`signoff/pending` is empty; each item stands below):

- release 1.2 itself: the one-command `make signoff` from a clean checkout,
  with the top's sign-off in both workloads on the ECO'd layout, the
  hand-off views, the IR table, the bump currents and the model check from
  the ECO'd layouts, in one run. A sign-off of
  the ECO'd top in `func` on the development build passed every check that
  it reached (27, drc not reached);
- sign-off's DRC draws a sample of windows, weighted toward windows with
  more signal wires. On the ECO'd partition three draws (the second sign-off
  run's and seeds 1 and 2) judged 56 of the 96 windows that hold a cell or
  wire of the ECO, with no marker (`make drc-windows-tsn_port`, record r17);
  the ECO's windows at the top are not yet drawn. For release 1.1, 210 of the partition's 260 windows and 1,664
  of the top's 2,542 were judged over several draws, with no marker (record
  r14);
- sign-off's rtl check at the partition rests 27 of 41,108 compare points
  on 20,000 random cycles instead of a proof, all in the gate walker (24 at
  release 1.1);
- the top's timing models are compared with its layout in func only, since
  its shift clocks are generated on gates inside it;
- capture (`test_mode` 1, `scan_en` 0) is neither timed nor signed off, no
  test patterns are generated, and the SRAMs are not tested through the
  chains;
- the reset pins' bounds of 1.6 ns are not compared between the top's
  models and its layout (maximum delays without a clock); the models read
  them longer than the layout at SS;
- mutants, with the bench of the patch: the release draw catches 29 of the
  partition's 30 and 20 of its 20 control mutants, and 28 of the top's 30
  and 16 of its 20 (CI's sign-off checks on a clean clone of commit
  8b2e9cc; coverage 98.7 / 97.2 % and 99.0 / 97.9 % of lines and
  branches). The second draw (`--seed 2`, record r16, with the patch's
  first form of `tx_select`) catches 28 and 20 at the partition and 23 of
  30 and 19 of 20 at the top, under the first bar of 26. Each survivor left
  has a written argument that no specified output shows it (records r11,
  r15, r16), and none is proved;
- the bench found a third departure from the interface specification, in
  every release since 1.0: a request that replaces a pending list change and
  reaches the copies in the cycle in which they prepare that change leaves
  the preparation set without a position calculation, so the running entry
  goes on to the new change time instead of the list continuing. It stands
  as the listed miss `replace_at_prepare` of the changed design's bench
  (record r16), and needs a change of the RTL or of the specification's
  List change table;
- the ECO'd partition's setup margin at SS is 4.0 ps, on the ECO's path
  from the fit check into the transmitting registers; the credit path from
  them keeps 15.9 ps with the flow's constraints (21.7 ps at release 1.1);
- the ready inputs keep 3.9 ps of hold at FF at release 1.1, near the 3 ps
  margin that the trim leaves; a layout that the flow builds differently
  (another seed or thread count) is trimmed anew;
- the top's flow from the RTL (`make route`) now reads the views of the
  ECO'd partition, so it no longer rebuilds release 1.1's top by itself;
  release 1.1's top is kept in `base/`;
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels with the ECO configurations, the listed misses of release 1.1's bench and of the changed design's, the flow at full size through detailed routing and GDS at both levels, sign-off's early checks on the placed layouts, the floorplan check, equivalence of each placed netlist, the layout targets, the four-state check, the chain map and the abstract's supply pins with their bad inputs, and the partition's scan shift simulation |
| `make signoff` | the release: the ECO on both levels' released layouts to GDS, `signoff run --release` with each level's ECO configuration in workloads func and shift (partition first), the hand-off views, then every own check; the checks that need only the layouts run beside the sign-off runs |
| `make fix`, `make layout-tsn_port`, `make layout-tropicbird_tsn` | the functional ECO on the layouts of `base/` (checked against their digests); a level's ECO with its routed timing and GDS |
| `make eco-src`, `make eco-synth`, `make equiv-fix` | the patches of `eco/` applied to a copy of the RTL, testbench and design files; the synthesis of the changed RTL; the equivalence check of each ECO'd netlist against the changed RTL |
| `make route` | one level from the RTL through detailed routing, the routed ECO and, at the top, the port path trim (the flow that built release 1.1) |
| `make views` | the hand-off views of both levels into `build/views/` (`views-bad` must fail) |
| `make model-check` | each level's models against its layout at every corner (`model-check-stale` must fail) |
| `make bench` | the ten testbench runs of release 1.1 in the simulator |
| `make bench-misses`, `make eco-bench-misses` | the listed misses of release 1.1's `tb/misses.txt` and of the changed design's (`replace_at_prepare`), each of which must still fail as listed; a list with no miss must say `none` |
| `make flat-timing` | flat timing and skew of both levels' sign-off outputs, both modes at the slow and fast corners (`flat-timing-bad` must fail) |
| `make targets`, `make ir-table`, `make bump-current` | the layout targets on the final DEFs, the IR table of the four sign-off runs and the bump currents (`targets-bad`, `bump-current-bad` must fail) |
| `make reset-x` | the four-state simulation after reset (`reset-x-bad` must fail) |
| `make scan-map-check`, `make scan-sim-tropicbird_tsn` | the chain map against the final netlists, and the scan shift simulation through every chain (`scan-map-check-bad`, `scan-sim-broken-tsn_port` must fail) |
| `make drc-seeds-LEVEL`, `make drc-windows-LEVEL` | sign-off's DRC on other draws of the level's windows (`DRC_SEEDS`), and the count of the windows judged over every draw, with those that hold a cell or wire of the ECO |
| `make pictures` | the layout pictures, placed and routed |

CI is `.ci/run`, which installs what it uses (make, Python, xz and patch among them), shows the build folder's free space before and after, and calls `make ci`. On a clean clone of commit fa04afa it ended `20 passed, 0 failed` in 78 min 49 s at 8 threads, with an empty HOME, beside a sign-off run. On commit 8b2e9cc, which brought the last change of the bench, CI's sign-off checks of both levels and the changed design's listed misses passed (`4 passed, 0 failed`, a clean clone with an empty HOME); the commits after it change the shift simulation's prerequisites and documents.
Excerpts of release 1.1's sign-off reports are in
[runs/signoff_excerpts.rst](runs/signoff_excerpts.rst), and those of the
first sign-off run of the ECO'd layouts in
[runs/signoff_excerpts_r17.rst](runs/signoff_excerpts_r17.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as frozen for release 1.1; `rtl/files.f` gives the order |
| `eco/` | the functional change of release 1.2 as patches to the RTL, testbench and design files |
| `base/` | release 1.1's final DEF of each level, compressed, with their digests (`scripts/base_layouts.sh` wrote them) |
| `tb/` | the self-checking testbench, the four-state reset benches, the reference model of a port and simulation models |
| `constraints/` | SDC by level and mode (flow, func, shift, views) |
| `flow/` | one Tcl script per layout stage, the extraction that the top's ECO uses, the hand-off views, and the functional ECO (`fix.tcl`, `patch_LEVEL.tcl`) |
| `scripts/` | the project's own checks and generators |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations (`LEVEL.toml` for release 1.1's design, `LEVEL_eco.toml` for release 1.2, both with `LEVEL_block.toml`); `signoff/pending` would list an open sign-off item, and has none at release 1.2 |
| `tools/` | the tool make includes, synthesis script and hooks |
| `scan/` | the chain and group map, generated by `make scan-map` |
| `doc/` | specification, interface, integration notes, design review, test plan, figures |
| `runs/` | the table of runs, a record of each run that decided something, report excerpts and `signoff.csv` |
| `tests/` | test inputs of the project's own checks |
