# Monohull-PAG put aggregator

`pag` is the one-sided put aggregator of one 400G scale-up port of the NIC. It takes stores of up to 32 bytes on two
valid/ready ports, maps them through eight apertures to a peer and a remote offset, collects them per remote 128-byte
page in eight context banks (16 contexts each, payload and byte-valid bitmaps in 40 `fakeregfile_64x64` macros), and
sends each page as a put-with-signal packet of up to four 256-bit beats, with its header from a peer table in one
`fakeram7_128x64`. A register ring on its own 250 MHz clock programs it. The block is laid out flat on ASAP7 for 1.4 GHz
(714 ps) at SS.

![layout](doc/layout.png)

The picture is the finished layout of r24, release 1.5's (`make picture`), and `doc/congestion.png` is its wire
density map.

## Targets and measured results

The final layout is r24 (`runs/r24_ring_reset_command.rst`), laid out by the flow from synthesis of release 1.5's RTL.
Its figures below come from `signoff run signoff/pag.toml --record -j 8` and `make checks` on the working copy's build
at commit `8ffe596`, whose status lines are in `runs/r24_signoff_excerpt.txt`; release 1.5's release run gave the same
figures (`runs/r24_release_1_5_excerpt.txt`). Rows marked release 1.2 are that
release's aims, measured again on r24. The macros have typical-only timing views with a
10% derate, so every figure that rests on them is an estimate.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 714 ps | setup slack +14.8 ps (func, SS), met | sign-off `slack` |
| hold at every corner | >= 0 | +4.9 ps (FF), +11.3 ps (TT), +13.5 ps (SS) in both modes, met | sign-off `slack` |
| `store_rate` | >= 1.95 | 2.000, and 2.000 with the two streams started 0 to 7 banks apart | bench `+test=workload` and `+test=banks`, sign-off `goals` |
| `full_flush_latency` | <= 10 cycles | 10, counted from the edge that accepts the filling store to the edge that takes the first beat | bench `+test=latency`, sign-off `goals` |
| one-cycle context update, back-to-back stores never stall | | met in the bench | `+test=latency`, DR-01 cases |
| back-to-back packets | one beat per cycle, an idle cycle only after a one-beat packet | 1.000 beats per cycle for queued packets of 2, 3 and 4 beats, one-beat packets one every second cycle | bench `+test=egress` |
| DRC, LVS | no class of error beyond a stock block's | passed (DRC on 109 of 544 windows drawn) | sign-off `drc`, `lvs` |
| router violations, wiring faults | 0 | 0 and 0 after the flow's ECO stage | flow, `make check-route`; sign-off `routing` |
| slew, capacitance, port buffers | Liberty and SDC limits | 13 of 13 items passed | sign-off `electrical` |
| clocks | built tree, clock slew, port registers within 5% of the period of the mean arrival | 16 of 16 items passed: latency 371.5 ps, skew 99.8 ps (derates included), port skew 27.5 ps (0 of 1,841 port registers over 35.7 ps), clock slew 41.8 ps | sign-off `clocks` |
| constraints | every endpoint constrained, every exception matched and explained, port budgets as specified | passed | sign-off `sdc`, `constrained`, `exceptions` |
| static IR drop per rail | <= 2.5% | 1.58% (VDD), 1.30% (VSS) at 120.0 mW, the specification's macro power added to the macros' own | sign-off `ir` |
| hold buffers (release 1.2) | at most 6,000 in the routed block | 4,592, met (r23: 6,936) | `make check-hold-buffers` |
| standard-cell area (release 1.2) | below r20's 23,867.2 um2 | 23,122.3 um2 | sign-off `goals` |
| power (release 1.2) | below r20's 121.387 mW at TT on the workload | 120.00 mW at TT on the workload, 63.9 mW of it in the macros | sign-off `power`, `goals` |
| full scan | every chain shifts, no unknown bit unloaded after capture, traffic correct after a scan test | with `scan_mode` at 1: 17 chains shift without a mismatch; after sixteen scan patterns with every macro's read data unknown at capture, 0 unknown bits of 568,048 unloaded on seed 1 and on each of seeds 2 to 11; no flop loads a macro's output in capture; all 157 packets correct after the resets in both orders of `scan_mode`'s fall and the resets' release | `make check-scan`, `check-scan-capture`, `check-scan-capture-seeds`, `scan-capture-flops`, `check-scan-traffic`, `check-scan-traffic-late` |
| SLVT share of cells | <= 28% | 13.0% (17,195 of 132,172) | `make check-slvt` |
| placed WNS at SS | within 5% of the period (-36 ps) | +17.8 ps, with a 30 ps allowance for the tree's skew | flow |
| stage margins | flow at most 15 ps better than sign-off | placement +17.8 ps, tree +1.7 ps and global route +10.5 ps against +14.8 ps: met, placement by 12.0 ps | `make check-margins` |
| layer RC | estimate within 15% of extraction for 90% of nets, M2 to M7 | 80.9% to 87.4% of nets within, by layer: missed (r23: 80.7% to 87.1%) | `make check-rc` |
| Liberty views against the sign-off | | passed at both corners: every port group within 5.9 ps of the sign-off's port slack, the view never better by more than 0.4 ps (tolerance 10 ps) | `make check-liberty` |
| cells | about 82,000 placed (estimate) | 108,245 cells and 41 macros synthesized, 132,172 placed and routed, 4,592 of them hold buffers | synthesis, flow |
| outline | die at most 50,377 um2, 2.2:1, 62% starting utilization | 331.992 x 151.740 um (50,376.5 um2), 64.7% after placement, 66.6% finished | sign-off `goals`, flow |

## Status

- Sign-off: release 1.5's release run (`make signoff` in a fresh clone of `293248f`, `runs/r24_release_run_1_5.rst`)
  ended **SIGNOFF PASS** under `--release` (29 checks passed, goals 5 of 5, faults 11 of 11, record 25 of 25) and
  rebuilt r24 byte for byte, but `make checks` fails on layer RC, so the block is not signed off by the requirements'
  own test.
- Closed: the RTL at full size and its specification, the design review, the testbench, layout to GDS, static IR drop
  and power, the project's own checks and the hand-off views ([doc/plan.rst](doc/plan.rst),
  [doc/interface.rst](doc/interface.rst), [doc/design_review.rst](doc/design_review.rst),
  [doc/integration.rst](doc/integration.rst)); area and power below r20's; scan mode, with no scan capture depending
  on a macro's contents; the RTL faults DR-55 to DR-60, each with a bench case that failed before its mend (DR-60, a
  ring reset during a peer-table access, in the `ring_reset` run); the hold buffer count (4,592 against release 1.2's
  aim of 6,000).
- Open, listed in [signoff/pending](signoff/pending): layer RC ([doc/correlation.rst](doc/correlation.rst)). The placed
  cell count is far over the requirements' estimate ([doc/plan.rst](doc/plan.rst), Size).
- Weaknesses found and not removed are listed in [doc/releases.rst](doc/releases.rst) (Release 1.5, Status).

## Releases

Each release is named by two commits: the one whose files its release run built and signed off, and the one that adds
that run's records. Between the two, only documents, run records, make targets that `make signoff` does not run and
the pending list change (the list loses the rows that the run closed), so every file that the build and the sign-off's
checks of the design read is as the run read it. A release builds from either commit with `make signoff`.

| version | commit of the run's inputs | commit of its records | run record | verdict | rows still open |
| --- | --- | --- | --- | --- | --- |
| 1.0 | `46291f8` | `8fc5f44` | `runs/r20_release_run.rst` | SIGNOFF PASS under `--release` (30 passed, record 20 of 20); `make checks` failed on `check-rc` | `layer_rc` |
| 1.1 | `3292f8d` | `361b07f` | `runs/r20_release_run_1_1.rst` | SIGNOFF PASS under `--release` (30 passed, record 20 of 20); `make checks` failed on `check-rc` and `check-scan-capture` | `layer_rc`, `scan_capture` |
| 1.2 | `70f8aa1` | `fc6b7b5` | `runs/r21_release_run_1_2.rst` | SIGNOFF PASS under `--release` (30 passed, goals 5 of 5, record 20 of 20); `make checks` failed on `check-rc` and `check-scan-capture` | `layer_rc`, `scan_capture` |
| 1.3 | `2c3a325` | `6d99348` | `runs/r22_release_run_1_3.rst` | SIGNOFF PASS under `--release` on `signoff/pag_eco.toml` (31 passed, frozen 9 of 9, goals 8 of 8, record 20 of 20); `make checks` failed on `check-rc` alone | `layer_rc` |
| 1.5 | `293248f` | `e501bce` | `runs/r24_release_run_1_5.rst` | SIGNOFF PASS under `--release` (29 passed, goals 5 of 5, faults 11 of 11, record 25 of 25); `make checks` failed on `check-rc` alone | `layer_rc` |

Each release's notes are in [doc/releases.rst](doc/releases.rst).

## Layout of the repository

| path | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; `rtl/models/` holds our behavioural models of both macros |
| `tb/`, `model/` | the self-checking testbench (12 runs, and the gate-level `after_scan` test) and its transaction-level reference model |
| `murphi/` | the two ordering models (`make model`, outside CI) |
| `constraints/` | `func` and `shift` constraints, by clock and interface |
| `eco/` | release 1.3's scan-mode ECO on release 1.2's routed database: its make include, layout scripts, constraints and bench patch, outside the build and CI; they run at commit `6980be9` |
| `flow/` | the layout flow: a small library (`flow/lib/`), this block's stage scripts and settings, and `flow/tech/`, which generates the ASAP7 set-up at build time (`flow/README.rst`) |
| `mk/`, `Makefile` | make includes for synthesis, layout, views, checks and models |
| `scripts/` | the project's own checks and small generators |
| `signoff/` | sign-off configurations (`pag.toml` for the flow's layout; `pag_eco.toml`, release 1.3's for its ECO, runs at commit `6980be9`), the locked limits, supply feed points and the pending list |
| `doc/` | the plan, the interface, the integration notes, the correlation tables, the design review and the release notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names our synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `tests/cases/` | the bad inputs on which each own check is seen to fail (the four-state run's is made from the RTL) |
| `tests/faults/` | deliberate design faults that the sign-off's `faults` check plants, each failing a named bench run (`scripts/make_faults.py` writes them) |

## Building

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and OpenSTA, KLayout, Yosys, Verilator and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| command | result |
| --- | --- |
| `make synth` | flat netlist in `build/synth/` |
| `make sim`, `make xprop` | the testbench runs, and the four-state power-up run |
| `make route`, `make eco`, `make finish` | the layout to detailed routing, the flow's ECO stage, fill and GDS (`build/flow/`) |
| `make views` | hand-off views of the final layout in `build/views/`: GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC per mode, database |
| `make signoff` | everything from a clean checkout, the full sign-off run and the project's own checks |
| `make checks` | the project's own checks that read a sign-off run or the layout: SLVT share, hold buffer count, stage margins, layer RC, scan shift, scan capture over eleven seeds, the flops that capture macro data with `scan_mode` at 1, traffic after a scan test in both orders of `scan_mode` and the resets, and the Liberty views against the sign-off's port slack with its bad case |
| `make rc-spread` | the layer RC check's nets binned by fanout, length and routed layer |
| `make hold-shift` | hold slack per endpoint on the tree stage's database, placement against global-route estimates, by path class, from which the tree stage's hold margin is set |
| `make model` | the Murphi ordering models |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff lock`, `signoff run signoff/pag.toml --only lock,design,bench,coverage,mutants`, the flow through
detailed routing, the ECO stage, fill and GDS with the routed-stage bars (`make check-route`), the floorplan check, the
early sign-off on the placed design, equivalence of the routed netlist to the RTL with `scan_en` and `scan_mode` at 0,
the SLVT, hold buffer and scan checks (shift, capture, traffic in both orders of `scan_mode` and the resets, and the
flops that capture macro data), the self-test checks, and the four-state run. The full sign-off (`make signoff`, which
runs `signoff run signoff/pag.toml --release -j 8`) is not part of CI: from a clean checkout it took 104 minutes for
release 1.3, 93 minutes for release 1.2 and about two and a half hours for release 1.0 on the machines of their
release runs, most of it in the timing audits. A release
compares its figures with `runs/signoff.csv` and may not write it, so after a change that moves them the record is
renewed first with a run of `--record` on the configuration that the release signs off.
