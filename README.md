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

## Release 1.1

**Release 1.1 is commit 995b559.** `make signoff` ran once, as one command, on a
clean checkout of that commit (record r13, Release 1.1, in `runs/`; 2 h 57 min 41 s
at 8 threads), and every figure below is of that run unless its row says
otherwise. It rebuilt both levels from the RTL to GDS, ran `signoff run
--release` on both levels in workloads `func` and `shift`, built the hand-off
views and ran every own check. Sign-off's record check finds every figure
recorded in `runs/signoff.csv` unchanged in all four runs.

| run | verdict |
|---|---|
| `tsn_port`, workload func | `SIGNOFF PASS` (29 passed) |
| `tsn_port`, workload shift | `SIGNOFF PASS` (29 passed) |
| `tropicbird_tsn`, workload func | `SIGNOFF PASS` (30 passed) |
| `tropicbird_tsn`, workload shift | `SIGNOFF PASS` (30 passed) |
| hand-off views | 18 sessions, every view of both levels built |
| own checks on the layouts, beside the sign-off runs | 10 passed, 0 failed |
| own checks on the sign-off results | 7 passed, 0 failed (flat timing in both modes at SS and FF among them) |

The run ended `sign-off: 0 of 7 steps failed`: both levels are signed off.

Release 1.1 differs from release 1.0 (commit 678426a) in the top's layout
alone. A trim stage after the routed ECO takes the registers, hold cells and
gates of the port paths that are short of setup to faster threshold flavors,
as long as every path through a changed cell keeps 3 ps of hold, and every
top session times the fast corner with the partition's fast view (record
r12). The MAC ready inputs, which missed setup by 35.9 ps at release 1.0,
now pass with +11.4 ps at SS and +3.9 ps of hold at FF. What the release
contains, and what chip integration needs, is in the integration notes,
[doc/integration.rst](doc/integration.rst).

## Since release 1.1

The design, the layouts and the sign-off runs are those of release 1.1. The
commits after it change the testbench, the DRC window count, CI and the
documents:

- the bench has tests for the survivors of a second mutant draw
  (`--seed 2`, record r15). The partition's second draw now passes both bars,
  and the top's catches 22 of 30, still under its bar of 26. With the new
  bench, CI's sign-off checks on commit 8a24104 pass at both levels on the
  default draw: partition 28 of 30 and 19 of 20 mutants, coverage 98.0 % of
  lines and 96.0 % of branches; top 27 of 30 and 15 of 20, 98.5 % and
  97.0 %. Sign-off's gate-level check (`--only gatesim`, func) passes 20 of
  20 items at both levels on the release's netlists with the new bench;
- testing the bench against mutants found two places where the design departs
  from the interface specification. An APB access in test mode is answered,
  where the specification holds `apb_pready` and `apb_pslverr` at 0, and a
  shaped queue's transmitting cycles run one cycle later than specified. Each
  stands in the bench as a run that fails on the design (`test_mode_apb`,
  `shaper_cycle`), listed in `tb/misses.txt`, and `make bench-misses` in CI
  fails if either passes or fails for another reason. A design change is left
  to the next release; the integration notes tell chip integration what to
  avoid;
- four more draws of sign-off's DRC at the top (seeds 3 to 6) on a build whose
  DEF equals the release's, and the window count now adds GDS files that
  differ only in their dates, so the release draw counts with the seeds:
  1,664 of the top's 2,542 windows judged, with no marker (record r14);
- CI shows the build folder's free space, and a failed layout stage its exit
  status. CI on the last commit of release 1.1's documents (2829b7a) ended
  with exit 1 after 1,527 s, its top ECO log cut off in mid-line with no
  message; the same commit passed on a clean clone here (18 passed, 2,575 s).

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

Closed at release 1.1:

- specification, interface, integration notes, design review and test plan
  in `doc/`;
- the whole RTL at full size, frozen at commit ded8b12 and unchanged since;
- the self-checking testbench with the reference model of a port, ten runs,
  passing at both levels in sign-off's bench check and on the final netlists
  (gatesim); the four-state check after reset passes at both levels and fails
  when a reset is never asserted;
- both levels routed to GDS by the flow of one script per stage, with a
  scripted ECO stage on the routed database and, at the top, the port path
  trim after it;
- both levels signed off (`SIGNOFF PASS`, `--release`) in both workloads;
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

Open (`signoff/pending` is empty; each item stands below):

- sign-off's DRC draws a sample of windows, weighted toward windows with
  more signal wires (509 of the top's 2,542 and 52 of the partition's 260 in
  a run). Over the release draw and 18 more seeds (`make drc-seeds-tsn_port`,
  `make drc-windows-tsn_port`), 210 of the partition's 260 windows were
  judged, with no marker; 48 of the 50 never drawn lie over and beside the
  SRAMs along its south edge. At the top, the release draw and seeds 1 to 6
  on a build whose DEF equals the release's judged 1,664 of 2,542 windows,
  with no marker (record r14); the 878 never drawn lie scattered over the
  partitions. The rest of the GDS is judged only by the router's own check,
  which found no marker;
- sign-off's rtl check at the partition rests 24 of 41,108 compare points
  on 20,000 random cycles instead of a proof (a note of its run);
- the top's timing models are compared with its layout in func only, since
  its shift clocks are generated on gates inside it;
- capture (`test_mode` 1, `scan_en` 0) is neither timed nor signed off, no
  test patterns are generated, and the SRAMs are not tested through the
  chains;
- the reset pins' bounds of 1.6 ns are not compared between the top's
  models and its layout (maximum delays without a clock); the models read
  them longer than the layout at SS;
- mutants survive the release draw: 2 of the partition's 30 and 1 of its 20
  control mutants, 3 of the top's 30 and 5 of its 20 (record r11 gives each
  a test or the argument why no port shows it, and leaves 4 open). A second
  draw (`--seed 2`) at the top catches 22 of 30 with the bench after the
  release, under the bar of 26; record r15 argues six survivors to change no
  output and leaves one open, and one shows only through the first departure
  below;
- the design departs from the interface specification in two places, each a
  listed miss of the bench (record r15): an APB access in test mode is
  answered (`apb_pready` high, read data), and a shaped queue's transmitting
  cycles, and with them its next decision, come one cycle later than
  specified. Both need a change of the RTL, and so new layouts and a new
  sign-off;
- the ready inputs keep 3.9 ps of hold at FF, near the 3 ps margin that the trim
  leaves; a layout that the flow builds differently (another seed or thread
  count) is trimmed anew, and only this one has been signed off;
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the listed misses of the bench, the flow at full size through detailed routing and GDS at both levels, sign-off's early checks on the placed layouts, the floorplan check, equivalence of each placed netlist, the layout targets, the four-state check, the chain map and the abstract's supply pins with their bad inputs, and the partition's scan shift simulation |
| `make signoff` | the release: both levels rebuilt to GDS, `signoff run --release` on each level in workloads func and shift (partition first), the hand-off views, then every own check; the checks that need only the layouts run beside the sign-off runs |
| `make layout-tsn_port`, `make layout-tropicbird_tsn` | one level through detailed routing, the ECO (and at the top the port path trim), routed timing and GDS |
| `make views` | the hand-off views of both levels into `build/views/` (`views-bad` must fail) |
| `make model-check` | each level's models against its layout at every corner (`model-check-stale` must fail) |
| `make bench` | the ten testbench runs in the simulator |
| `make bench-misses` | the listed misses of `tb/misses.txt`, each of which must still fail as listed |
| `make flat-timing` | flat timing and skew of both levels' sign-off outputs, both modes at the slow and fast corners (`flat-timing-bad` must fail) |
| `make targets`, `make ir-table`, `make bump-current` | the layout targets on the final DEFs, the IR table of the four sign-off runs and the bump currents (`targets-bad`, `bump-current-bad` must fail) |
| `make reset-x` | the four-state simulation after reset (`reset-x-bad` must fail) |
| `make scan-map-check`, `make scan-sim-tropicbird_tsn` | the chain map against the final netlists, and the scan shift simulation through every chain (`scan-map-check-bad`, `scan-sim-broken-tsn_port` must fail) |
| `make drc-seeds-LEVEL`, `make drc-windows-LEVEL` | sign-off's DRC on other draws of the level's windows (`DRC_SEEDS`), and the count of the windows judged over every draw |
| `make pictures` | the layout pictures, placed and routed |

CI is `.ci/run`, which installs what it uses, shows the build folder's free space before and after, and calls `make ci`. On a clean clone of commit 8a24104 it ended `19 passed, 0 failed` in 49 min 4 s at 8 threads, with an empty HOME, beside a DRC run; the commits after it change only documents and records, none of which CI runs. Release 1.1's commit 995b559 had passed with `18 passed, 0 failed` (43 min 7 s) before `bench-misses` joined the steps.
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
| `designs/`, `signoff/` | the design descriptions and sign-off configurations; `signoff/pending` would list an open sign-off item, and has none at release 1.1 |
| `tools/` | the tool make includes, synthesis script and hooks |
| `scan/` | the chain and group map, generated by `make scan-map` |
| `doc/` | specification, interface, integration notes, design review, test plan, figures |
| `runs/` | the table of runs, a record of each run that decided something, report excerpts and `signoff.csv` |
| `tests/` | test inputs of the project's own checks |
