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

The routed top of release 1.2, 820.0 um by 303.8 um, as laid out from the
RTL of commit f0da724 (record r20; `make pictures` on its final DEF; the
partition and the placed layouts are in `doc/figures/`, and the bump map
there is release 1.1's).

## Release 1.1, and release 1.2 from the RTL

**Release 1.1 is commit 995b559, and it is the signed-off release.** `make
signoff` ran once, as one command, on a clean checkout of that commit (record
r13 in `runs/`; 2 h 57 min 41 s at 8 threads); every figure in the table of
targets below is of that run unless its row says otherwise. Both levels
passed `signoff run --release` in workloads `func` and `shift`, the hand-off
views were built and every own check passed.

Release 1.2 corrects the two places where release 1.1 departs from the
interface specification (the APB answer is held at 0 in test mode, and a
shaped queue transmits in cycles e + 1 to e + wire_bytes after its
decision) and every case at the top's ports in which the RTL broke the
specification with legal inputs: the APB bridge under a core reset and
under an APB reset alone, the gate executor around position calculations,
replacements, steps back before `OPER_BASE` and runs of 5 ns or less, the
gate walker with long frames through entries under 64 ns, and the queue
manager's full check. Each mend has a run of the bench that failed on the
RTL before it and passes now (records r19 and r20), and `tb/misses.txt`
lists no miss. The RTL and the testbench of release 1.2 are those of
commit 3394bc7, unchanged since.

**Release 1.2 is not yet signed off.** The first `make signoff` on a clean
checkout (commit 3394bc7) passed every check of `tsn_port-func` but
`record`, whose partition figures the RTL had moved by more than 2%, and
was stopped; the size, placement and routing figures were renewed (commit
7c8e1f5). `make signoff THREADS=8 SIGNOFF_JOBS=10` on a clean checkout of
commit 7c8e1f5 then gave (record r20):

- `tsn_port-func`: SIGNOFF PASS, 29 checks;
- `tsn_port-shift`: 28 checks passed, `record` failed on power alone
  (30.06 mW against the recorded 29.20);
- `tropicbird_tsn-func`: 28 checks passed (slack +2.7 ps setup at SS and
  +1.5 ps hold at FF, crossings 10 of 10, IR drop 1.544% of at most 1.8%,
  mutants 28 of 30 and 15 of 20); `drc` failed with 200 markers of M4
  spacing and width (M4.S.2, M4.W.3) near (176, 276 to 282) um in the
  top's own wiring, and `record` on its excepted endpoints (624 against the
  recorded 516);
- `tropicbird_tsn-shift`, the views and the signed checks were still
  running when this README was written.

The power and excepted-endpoint figures of the record were renewed after
it from that run's layouts (commits after 04b0716). The DRC markers at the
top are open, and release 1.2 needs one more `make signoff`.

Release 1.2's layouts are built from the RTL by the flow that built release
1.1. The flow holds the partition's core at 192.024 um by 119.880 um
instead of deriving it (record r19; the specification, section Outlines at
RTL freeze). Figures of release 1.2's layouts, both levels built from the
RTL at 8 threads (record r20; the layouts of the sign-off runs gave the
same flow figures):

| figure | limit | measured | run |
|---|---|---|---|
| partition setup / hold after the routed ECO (flow, extracted wires) | >= 0 | +13.8 ps / +10.2 ps | r20, RTL of commit f0da724 |
| top setup / hold after the port path trim (flow) | >= 0 | +1.3 ps / +1.0 ps | r20, RTL of commit f0da724 |
| partition core clock (sign-off, func) | setup and hold >= 0 | setup +19.5 ps (SS), hold +19.4 ps (SS), +14.8 ps (TT), +5.6 ps (FF) | r20, tsn_port-func of the first `make signoff` on commit 3394bc7 |
| top core clock (sign-off slack check, func) | setup and hold >= 0 | setup +2.7 ps (SS), hold +1.5 ps (FF) | r20, `signoff run --only slack,exceptions,constrained` on the layout of commit f0da724 |
| die area | partition 23,000 to 23,700 um2; top at most 258,000 um2 | 23,698 um2 (194.184 x 122.040 um); 249,088 um2 (820.044 x 303.750 um) | r20 |
| cells | partition ceiling 64,000; top 48,000 | partition 59,602 synthesized, 67,005 placed and routed; top 13,984 and 27,638 | r20 |
| partition utilization (sign-off) | 63 % (62 to 64 % in `make targets`) | 63.9 % | r20, tsn_port-func on commit 3394bc7 |
| mutants caught | 85 %, 70 % of control mutants | top 28 of 30 and 15 of 20; partition 27 of 30 and 18 of 20 | r20, sign-off mutants: top with `--only` on commit 3394bc7, partition in tsn_port-func on commit 3394bc7 |
| MAC ready to compared grant; mean grant gap | at most 7 cycles; 84.0 to 84.4 | 6 cycles; 84.00 | r20, sign-off's bench check on commit 3394bc7 |

- The functional ECO of release 1.1's layouts that first carried the two
  changes (record r17: the ECO'd partition passed `signoff run --release` in
  both workloads on commit cc434be) is no longer built. Its scripts and
  patches stay in the tree outside the build and CI (`flow/fix.tcl`,
  `flow/patch_LEVEL.tcl`, `eco/`, `base/`, `signoff/LEVEL_eco.toml`,
  `scripts/eco_changes.py`, `scripts/eco_table.py`,
  `scripts/base_layouts.sh`), and they run at commit 0b90b07.

## Targets and results

The table is release 1.1's, the signed-off release. Each row names the run
that measured it. "r13" is the release run of commit 995b559 above; the
layouts are those that it built. Release 1.2's figures replace these once
it is signed off.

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
- the whole RTL at full size, frozen for release 1.1 at commit ded8b12,
  with release 1.2's two changes from commit 29fd416 and the mends of the
  cases at the ports (APB bridge, gate executor, gate walker, queue
  manager) merged after it, each with a run that failed before its mend;
- the self-checking testbench with the reference model of a port: twelve
  runs in sign-off's bench check at both levels (release 1.1's ten runs also
  on its final netlists, gatesim), and eleven more for the mended cases at
  the ports, which `make bench` runs with the twelve in CI; the four-state check after
  reset passes at both levels and fails when a reset is never asserted;
- both levels routed to GDS by the flow of one script per stage, with a
  scripted ECO stage on the routed database and, at the top, the port path
  trim after it;
- both levels of release 1.1 signed off (`SIGNOFF PASS`, `--release`) in
  both workloads;
- the hand-off views of both levels (`make views`): merged GDS, LEF with the
  top's supply pins on M9, a Liberty model for each mode and corner, netlist,
  SPEF for each corner and SDC for each mode, and the check that each model
  stands for its layout within 10 ps, which fails on a stale model;
- the scan chain map traced from the final netlists (`scan/chain_map.txt`,
  traced again from the layouts of release 1.2's RTL of commit f0da724,
  3,415 registers in each partition chain), and the shift
  simulation of all 36 chains on the final top netlist with the group
  stagger and the tester's timing applied;
- the IR table of both levels and workloads, and the current of every bump
  of the top;
- the project's own checks, each seen to fail on a bad input (listed in the
  test plan).

Open (`signoff/pending` is empty; each item stands below):

- release 1.2 itself: the one-command `make signoff` from a clean checkout
  that passes at both levels in both workloads, with the hand-off views,
  the IR table, the bump currents, the flat timing and the model check. On
  commit 7c8e1f5 the partition passed in func, and failed only the record
  in shift (since renewed); the top failed sign-off's DRC with 200 M4
  spacing and width markers in its own wiring near (176, 276 to 282) um,
  not yet diagnosed (record r20);
- two runs of 5 ns or less in a row that both end before the walk started
  at the first of them delivers still start a position calculation (1 and
  2 ns in a probe, record r20); a single run of any length does not;
- the mutant draw at the top catches 15 of 20 control mutants on commit
  3394bc7, one over the bar (record r20). The survivors 90 and 98 in the
  gate executor and walker and 99, 103 and 108 in the APB bridge and the
  global registers have no better test yet;
- the top's setup margin is thin: sign-off's slack check read +2.7 ps at SS
  (an enqueue data path from `u_enq_ingress` to a band register through
  sixteen buffers) and +1.5 ps of hold at FF on the layout of commit
  f0da724 (record r20);
- sign-off's rtl check at the partition rests 14 of 41,540 compare points
  on 20,000 random cycles instead of a proof (among them credits of the
  shapers and the gate list's write code), in tsn_port-func of the first
  `make signoff` on commit 3394bc7 (24 at release 1.1);
- the top's timing models are compared with its layout in func only, since
  its shift clocks are generated on gates inside it;
- capture (`test_mode` 1, `scan_en` 0) is neither timed nor signed off, no
  test patterns are generated, and the SRAMs are not tested through the
  chains;
- the reset pins' bounds of 1.6 ns are not compared between the top's
  models and its layout (maximum delays without a clock); the models read
  them longer than the layout at SS;
- mutants: the second draw (`--seed 2`, record r16) caught 23 of the
  top's 30 mutants with release 1.2's bench, under the first bar of 26, and
  each survivor has a written argument that no specified output shows it
  (records r11, r15, r16), none proved;
- sign-off's DRC draws a sample of windows, weighted toward windows with
  more signal wires; for release 1.1, 210 of the partition's 260 windows
  and 1,664 of the top's 2,542 were judged over several draws, with no
  marker (record r14);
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the bench's listed misses and all its runs, the flow at full size through detailed routing and GDS at both levels, sign-off's early checks on the placed layouts, the floorplan check, equivalence of each placed netlist, the layout targets, the four-state check, the chain map and the abstract's supply pins with their bad inputs, and the partition's scan shift simulation |
| `make signoff` | the release: both levels from the RTL to GDS, `signoff run --release` in workloads func and shift (partition first), the hand-off views, then every own check; the checks that need only the layouts run beside the sign-off runs |
| `make route`, `make layout-tsn_port`, `make layout-tropicbird_tsn` | one level from the RTL through detailed routing, the routed ECO and, at the top, the port path trim; a level with its routed timing and GDS |
| `make views` | the hand-off views of both levels into `build/views/` (`views-bad` must fail) |
| `make model-check` | each level's models against its layout at every corner (`model-check-stale` must fail) |
| `make bench` | every run of `tb/runs.txt` (twenty-one) in Verilator; sign-off's bench check runs the first twelve |
| `make bench-misses` | the listed misses of `tb/misses.txt`, each of which must still fail as listed; a list with no miss must say `none` |
| `make flat-timing` | flat timing and skew of both levels' sign-off outputs, both modes at the slow and fast corners (`flat-timing-bad` must fail) |
| `make targets`, `make ir-table`, `make bump-current` | the layout targets on the final DEFs, the IR table of the four sign-off runs and the bump currents (`targets-bad`, `bump-current-bad` must fail) |
| `make reset-x` | the four-state simulation after reset (`reset-x-bad` must fail) |
| `make scan-map-check`, `make scan-sim-tropicbird_tsn` | the chain map against the final netlists, and the scan shift simulation through every chain (`scan-map-check-bad`, `scan-sim-broken-tsn_port` must fail) |
| `make drc-seeds-LEVEL`, `make drc-windows-LEVEL` | sign-off's DRC on other draws of the level's windows (`DRC_SEEDS`), and the count of the windows judged over every draw |
| `make pictures` | the layout pictures, placed and routed |

CI is `.ci/run`, which installs what it uses (make and Python among them), shows the build folder's free space before and after, and calls `make ci`. On a clean clone of commit a23a11e it ended `19 passed, 0 failed` in 68 min 7 s at 8 threads, with an empty HOME, beside other runs. CI has not run end to end on the commits since. On commit 3394bc7 its sign-off checks of the top passed (mutants 28 of 30 and 15 of 20), and the partition's passed inside the first `make signoff` run; the layouts of both levels and the chain map were built and checked outside CI, and `make bench-misses` (no listed miss) and `make bench` (all twenty-three runs, 131 s of run time) passed on the RTL and testbench of commit 3394bc7 (record r20).
Excerpts of release 1.1's sign-off reports are in
[runs/signoff_excerpts.rst](runs/signoff_excerpts.rst), and those of the
functional ECO's partition sign-off (record r17) in
[runs/signoff_excerpts_r17.rst](runs/signoff_excerpts_r17.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| `eco/`, `base/` | the functional ECO of record r17, outside the build: its patches, and release 1.1's final DEFs and chain reports with their digests (`scripts/base_layouts.sh` wrote them); they run at commit 0b90b07 |
| `tb/` | the self-checking testbench, the four-state reset benches, the reference model of a port and simulation models |
| `constraints/` | SDC by level and mode (flow, func, shift, views) |
| `flow/` | one Tcl script per layout stage, the extraction that the top's ECO uses, the hand-off views, and the functional ECO of record r17 (`fix.tcl`, `patch_LEVEL.tcl`, run at commit 0b90b07) |
| `scripts/` | the project's own checks and generators |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations (`LEVEL.toml` with `LEVEL_block.toml`; `LEVEL_eco.toml` is the functional ECO's, run at commit 0b90b07); `signoff/pending` would list an open sign-off item, and has none |
| `tools/` | the tool make includes, synthesis script and hooks |
| `scan/` | the chain and group map, generated by `make scan-map` |
| `doc/` | specification, interface, integration notes, design review, test plan, figures |
| `runs/` | the table of runs, a record of each run that decided something, report excerpts and `signoff.csv` |
| `tests/` | test inputs of the project's own checks |
