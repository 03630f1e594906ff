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

The routed top of release 1.2, 820.0 um by 303.8 um, as built by the
release run of commit 86ee560 (record r21; `make pictures` on its final DEF,
which has the same placement and routing as the layout of record r20; the
partition and the placed layouts and the bump map of record r21 are in
`doc/figures/`).

## Release 1.2

**Release 1.2 is commit 86ee560, and it is the signed-off release.** `make
signoff THREADS=8 SIGNOFF_JOBS=10` ran once, as one command, on a clean
checkout of that commit with an empty build folder and an empty HOME (record
r21 in `runs/`; 2026-12-30 02:42:10 to 06:24:17 UTC, 3 h 42 min 7 s at 8 threads, beside CI and other runs). Both levels
passed `signoff run --release` in workloads `func` and `shift`
(`tsn_port-func` and `tsn_port-shift` 29 checks each, `tropicbird_tsn-func`
and `tropicbird_tsn-shift` 30 each), the hand-off views were built, and
every own check passed (10 on the layouts, 7 on the sign-off results).
Every figure in the table of targets below is of that run unless its row
says otherwise. Release 1.1 (commit 995b559, record r13) was the release
before it.

Release 1.2 corrects the two places where release 1.1 departs from the
interface specification (the APB answer is held at 0 in test mode, and a
shaped queue transmits in cycles e + 1 to e + wire_bytes after its
decision) and every case at the top's ports in which the RTL broke the
specification with legal inputs: the APB bridge under a core reset and
under an APB reset alone, the gate executor around position calculations,
replacements, steps back before `OPER_BASE` and runs of 5 ns or less, the
gate walker with long frames through entries under 64 ns, and the queue
manager's full check. Each mend has a run of the bench that failed on the
RTL before it and passes now (records r19 and r20). The RTL is that of
commit 3394bc7, unchanged since. The testbench has one run more,
`short_run_pair`, the one listed miss of `tb/misses.txt` (below).

Release 1.2's layouts are built from the RTL by the flow that built release
1.1. The flow holds the partition's core at 192.024 um by 119.880 um
instead of deriving it (record r19; the specification, section Outlines at
RTL freeze), and the partition grid places no M4-M5 via beside an SRAM's
signal pins (record r21: the first release run of release 1.2 failed the
top's DRC with 200 M4 markers from 55 such vias).

- The functional ECO of release 1.1's layouts that first carried the two
  changes (record r17: the ECO'd partition passed `signoff run --release` in
  both workloads on commit cc434be) is no longer built. Its scripts and
  patches stay in the tree outside the build and CI (`flow/fix.tcl`,
  `flow/patch_LEVEL.tcl`, `eco/`, `base/`, `signoff/LEVEL_eco.toml`,
  `scripts/eco_changes.py`, `scripts/eco_table.py`,
  `scripts/base_layouts.sh`), and they run at commit 0b90b07.

## Targets and results

Each row names the run that measured it. "r21" is the release run of commit
86ee560 above; the layouts are those that it built. Release 1.1's figures
are in record r13.

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition (sign-off) | 800 ps, setup and hold >= 0 | setup +19.5 ps (SS), +118.2 ps (TT), +153.2 ps (FF); hold +19.4 ps (SS), +14.8 ps (TT), +5.6 ps (FF), the same in both workloads | r21, partition sign-off, func and shift |
| core clock, top (sign-off, Liberty views of the partition) | 800 ps | func: setup +2.7 ps (SS), +84.4 ps (TT), +120.6 ps (FF); hold +14.8 ps (SS), +6.2 ps (TT), +1.5 ps (FF); shift: setup +13.4 ps (SS), +221.8 ps (TT), +265.2 ps (FF); hold +19.1 ps (SS), +11.1 ps (TT), +4.1 ps (FF) | r21, top sign-off |
| MAC ready inputs (16 endpoints, sign-off) | 520 ps outside, 280 ps inside | worst setup +13.4 ps (SS, `mac_grant_ready[5]`), worst hold +1.5 ps (FF) | r21, top sign-off, func |
| core clock, flat across the hierarchy | 800 ps | func: setup +1.0 ps (SS), +117.5 ps (FF); hold +17.8 ps (SS), +3.5 ps (FF); shift: setup +13.7 ps (SS), +264.9 ps (FF); hold +19.0 ps (SS), +3.9 ps (FF) | r21, `make flat-timing` |
| core skew through the hierarchy | 120 ps, flat | func 59.9 ps (SS), 44.0 ps (FF); shift 59.9 ps (SS), 41.7 ps (FF), over 113,256 registers | r21, `make flat-timing` |
| mean clock arrival at the top's registers, from the `clk_core` pin | (reference of the port budgets) | 469.6 ps (SS), 359.0 ps (TT), 296.8 ps (FF) | r21, top sign-off, func |
| clock skew at the top, sign-off | 120 ps | 59.9 ps; port skew 36.0 ps | r21, top sign-off |
| MAC ready to compared grant | at most 7 cycles | 6 cycles | r21, bench `test=latency` in sign-off's bench check |
| mean grant gap at full load | 84.0 to 84.4 cycles | 84.00 | r21, bench `test=workload` |
| cells per partition | ceiling 64,000 (planned 32,000) | 59,602 synthesized, 67,005 placed and routed | r21 |
| top's own cells | ceiling 48,000 (planned 24,000) | 13,984 synthesized, 27,638 routed; 563,678 placed cells and 48 SRAMs with the partitions | r21; `make targets` |
| die area | partition 23,000 to 23,700 um2; top at most 258,000 um2 | 23,698 um2 (194.184 x 122.040 um); 249,088 um2 (820.044 x 303.750 um) | r21, sign-off goals |
| partition utilization | 63 % (62 to 64 % in `make targets`) | 63.9 % | r21, `make targets` and sign-off |
| SLVT share of cells | at most 35 % | partition 8.5 %, top 22.2 %, chip 9.2 % | r21, `make targets` |
| hold buffers | under 7 % of cell area | partition 2.40 %, top 3.52 % | r21, `make targets` |
| channels between partitions | at most 12 um | 6.456 to 6.504 um | r21, `make targets` |
| clock-pin slew at TT | at most 60 ps | partition 26.6 ps, top 17.2 ps | r21, sign-off |
| static IR drop, partition share at workload power | 0.6 % | func: VDD 0.348 %, VSS 0.443 %; shift: VDD 0.242 %, VSS 0.247 % | r21, partition sign-off |
| static IR drop, top share at workload power | 1.8 % | func: VDD 1.527 %, VSS 1.544 % (10.80 mV); shift: VDD 0.885 %, VSS 0.894 % | r21, top sign-off |
| static IR drop, both levels at 1.25 times the workload power | 3 % | func 2.344 % (VDD), 2.485 % (VSS); shift 1.409 %, 1.426 % | r21, `make ir-table` |
| bump current | (for the chip's package) | func: 613.4 mA a rail, at most 25.92 mA on a VDD bump and 22.43 mA on a VSS bump; shift: 363.5 mA, at most 15.04 and 12.98 mA | r21, `make bump-current` |
| timing models against the layout | within 10 ps | worst difference 0.7 ps (top, func, SS), 1.3 ps (TT), 0.9 ps (FF); partition at most 0.5 ps in func and shift; a stale top model fails | r21, `make model-check` |
| scan chains on the final netlists | every chain shifts with the group stagger | 36 chains (32 of 3,415 registers, three of 1,011, one of 1,012), all pass | r21, `make scan-sim-tropicbird_tsn`, `make scan-map-check` |
| line and branch coverage | 90 % | partition bench 97.7 % and 95.4 %; top bench 98.2 % and 96.5 % | r21, sign-off coverage |
| mutants caught | 85 %, 70 % of control mutants | partition 90 % and 90 %; top 93.3 % and 75 % (the release draw) | r21, sign-off mutants |
| power at TT | | partition 52.0 mW (func), 30.1 mW (shift); top 429.4 mW (func), 254.5 mW (shift), the eight partitions included | r21, sign-off power |
| DRC windows judged | (sign-off judges a weighted draw) | partition 52 of 260 windows in each workload, top 515 of 2,573, no marker; before the release run, the partition's draw of `--seed 7` (52 windows) also passed | r21, sign-off drc |

## What is closed and what is open

Closed at release 1.2 (commit 86ee560, record r21):

- specification, interface, integration notes, design review and test plan
  in `doc/`;
- the whole RTL at full size, frozen for release 1.1 at commit ded8b12,
  with release 1.2's two changes from commit 29fd416 and the mends of the
  cases at the ports (APB bridge, gate executor, gate walker, queue
  manager) merged after it, each with a run that failed before its mend;
- the self-checking testbench with the reference model of a port: twelve
  runs in sign-off's bench check at both levels (ten of them also on the
  final netlists, gatesim), and eleven more for the mended cases at the
  ports, which `make bench` runs with the twelve in CI; the four-state
  check after reset passes at both levels and fails when a reset is never
  asserted;
- both levels routed to GDS by the flow of one script per stage, with a
  scripted ECO stage on the routed database and, at the top, the port path
  trim after it;
- both levels signed off (`SIGNOFF PASS`, `--release`) in both workloads,
  on one commit, by one `make signoff` from a clean checkout;
- the hand-off views of both levels (`make views`): merged GDS, LEF with the
  top's supply pins on M9, a Liberty model for each mode and corner, netlist,
  SPEF for each corner and SDC for each mode, and the check that each model
  stands for its layout within 10 ps, which fails on a stale model;
- the scan chain map traced from the final netlists (`scan/chain_map.txt`,
  3,415 registers in each partition chain), and the shift simulation of all
  36 chains on the final top netlist with the group stagger and the
  tester's timing applied;
- the IR table of both levels and workloads, and the current of every bump
  of the top;
- the project's own checks, each seen to fail on a bad input (listed in the
  test plan).

Open (`signoff/pending` is empty; each item stands below):

- two runs of 5 ns or less in a row that together last less than about
  7 ns still start a position calculation: the run `short_run_pair` fails
  on every list with such a pair, across the cycle end and at a change
  time that cuts the second run (gaps of 511 to 634 cycles, record r22). A
  single run of any length does not. Two candidate mends of the gate
  executor pass the run (one of them all but its change form) and the
  whole bench, but their netlists need 64.1% and 65.0% of the partition's
  held core, over the flow's 64%, so neither is in the RTL; a one-line
  change of the executor moved the same estimate by 0.9% (record r22,
  patches in `runs/`). The partition needs area recovered before any change
  of its RTL can be laid out;
- the mutant draw at the top catches 15 of 20 control mutants (record r21),
  one over the bar. The survivors 90 and 98 in the gate executor and walker
  and 99, 103 and 108 in the APB bridge and the global registers have no
  better test yet;
- the top's setup margin is thin: +2.7 ps at SS in func (an enqueue data
  path from `u_enq_ingress` to a band register), and +1.5 ps of hold at FF
  on a MAC ready input (record r21);
- sign-off's rtl check at the partition rests 14 of 41,540 compare points
  on 20,000 random cycles instead of a proof (among them credits of the
  shapers and the gate list's write code), record r21;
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
  more signal wires. Release 1.2's layouts were judged on the release draw
  at both levels and on one more draw at the partition (record r21). Release 1.1's were judged on 210 of
  the partition's 260 windows and 1,664 of the top's 2,542 over several
  draws (record r14);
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

CI is `.ci/run`, which installs what it uses (make and Python among them), shows the build folder's free space before and after, and calls `make ci`. On a clean clone of commit 86ee560, with an empty HOME and beside the release run, it ended `20 passed, 0 failed` in 104 min 30 s at 8 threads (record r21); the commits after it change documents, figures and records only.
Excerpts of release 1.2's sign-off reports (record r21) are in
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
