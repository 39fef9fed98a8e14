# Monohull-PAG put aggregator

`pag` is the one-sided put aggregator of one 400G scale-up port of the NIC. It takes stores of up to 32 bytes on two
valid/ready ports, maps them through eight apertures to a peer and a remote offset, collects them per remote 128-byte
page in eight context banks (16 contexts each, payload and byte-valid bitmaps in 40 `fakeregfile_64x64` macros), and
sends each page as a put-with-signal packet of up to four 256-bit beats, with its header from a peer table in one
`fakeram7_128x64`. A register ring on its own 250 MHz clock programs it. The block is laid out flat on ASAP7 for 1.4 GHz
(714 ps) at SS.

![layout](doc/layout.png)

The picture is the finished layout of r20 (`make picture`); `doc/congestion.png` is its wire density map.

## Targets and measured results

The final layout is r20 (`runs/r20_macro_clock_gates.rst`): r19 with a clock gate on each of the 81 macro clock pins.
Its figures below come from release 1.1's run of `make signoff` in a fresh clone of commit `3292f8d`
(`runs/r20_release_run_1_1.rst`), which built synthesis, the flow, the GDS and the views from an empty build folder and
ran `signoff run signoff/pag.toml --release -j 8` and `make checks`. Every stage report equalled r20's, and every
sign-off figure equalled release 1.0's. The status lines are in `runs/r20_release_1_1_excerpt.txt`. The macros
have typical-only timing views with a 10% derate, so every figure that rests on them is an estimate.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 714 ps | setup slack +8.8 ps (func, SS), met | sign-off `slack` |
| hold at every corner | >= 0 | +7.0 ps (FF), +11.4 ps (TT), +20.3 ps (SS), met | sign-off `slack` |
| `store_rate` | >= 1.95 | 2.000, and 2.000 with the two streams started 0 to 7 banks apart | bench `+test=workload` and `+test=banks`, sign-off `goals` |
| `full_flush_latency` | <= 10 cycles | 10 | bench `+test=latency`, sign-off `goals` |
| one-cycle context update, back-to-back stores never stall | | met in the bench | `+test=latency`, DR-01 cases |
| DRC, LVS | no class of error beyond a stock block's | passed (DRC on 109 of 544 windows drawn) | sign-off `drc`, `lvs` |
| router violations, wiring faults | 0 | 0 and 0 after the ECO stage | flow; sign-off `routing` |
| slew, capacitance, port buffers | Liberty and SDC limits | 13 of 13 items passed | sign-off `electrical` |
| clocks | built tree, clock slew, port registers near the mean arrival | 16 of 16 items passed | sign-off `clocks` |
| constraints | every endpoint constrained, every exception matched and explained, port budgets as specified | passed | sign-off `sdc`, `constrained`, `exceptions` |
| static IR drop per rail | <= 2.5% | 1.14% (VDD), 1.23% (VSS) at 121.4 mW, the specification's macro power added to the macros' own | sign-off `ir` |
| power | | 121.4 mW at TT on the workload, 63.8 mW of it in the macros (412.5 mW on r19, before the macro clock gates) | sign-off `power` |
| full scan | every chain shifts, no unknown bit unloaded after capture, traffic correct after a scan test | 17 chains shift without a mismatch; after sixteen scan patterns, 64 unknown bits unloaded from macro read data (missed) and all 155 packets correct after the resets | `make check-scan`, `make check-scan-capture`, `make check-scan-traffic` |
| SLVT share of cells | <= 28% | 10.5% (14,742 of 140,188) | `make check-slvt` |
| placed WNS at SS | within 5% of the period (-36 ps) | +22.4 ps, with a 30 ps allowance for the tree's skew | flow |
| stage margins | flow at most 15 ps better than sign-off | placement +22.4 ps, tree 0.0 ps and global route -12.5 ps against +8.8 ps: met, placement by 1.4 ps | `make check-margins` |
| layer RC | estimate within 15% of extraction for 90% of nets, M2 to M7 | 80.3% to 88.1% of nets within, by layer: missed | `make check-rc` |
| Liberty views against the sign-off | | every data port group within 2.1 ps of the sign-off's port slack at both corners; resets and ring input hold up to 22.2 ps pessimistic in the view | `make check-liberty` |
| cells | about 82,000 placed (estimate) | 108,656 cells and 41 macros synthesized, 140,188 placed and routed, 11,695 of them hold buffers (r19: 145,807 and 15,939) | synthesis, flow |
| outline | die at most 50,377 um2, 2.2:1, 62% starting utilization | 331.992 x 151.740 um (50,376.5 um2), 65.1% after placement, 68.1% finished | sign-off `goals`, flow |

## Status

The release run's sign-off ended **SIGNOFF PASS** under the release bars: 30 checks passed, and frozen, antenna,
rebuilt and levels had nothing to judge (`runs/r20_release_1_1_excerpt.txt`). The block is nevertheless **not signed
off** by the requirements' own test, which also needs the project's scripts to pass: `make checks` fails on layer RC,
whose estimate misses the 90% share on every layer, and on scan capture, whose unload holds unknown bits from macro
read data (see Open). RTL freeze is declared in `doc/plan.rst` (RTL freeze), with the outline and the one change
after it, the macro clock gates.

Closed:

- The RTL at full size (eight banks, 41 macros, a clock gate on each macro clock pin), its specification
  (`doc/plan.rst`, `doc/interface.rst`), the design review with its later cases on the macro clocks and layer RC
  (`doc/design_review.rst`), and the two ordering models (`make model`).
- The testbench: all 12 runs pass on the RTL and on both netlists (`gatesim`), with `store_rate` 2.000 and
  `full_flush_latency` 10; every macro clock edge is checked against the macro's own access; `core_reset` reads the
  signal counter over the ring after 65 more core resets stepped over packets (DR-33); coverage passes; mutants catch 29 of
  30 (20 of 20 in control logic), with one survivor, 16, whose equivalence in function is argued from the RTL in
  `runs/r20_verification_1_1.rst`; ten deliberate design faults in `tests/faults/` each fail their named run
  (`faults`).
- Layout to GDS from `make`, with a database at each stage; the flow repeats from a clean checkout and closes its own
  timing (the ECO stage ends at +6.7 ps setup and +6.2 ps hold with no negative endpoint). `.ci/run` in a fresh clone
  at commit `3292f8d`, with an empty `HOME`, passed in 19 minutes.
- Static IR drop and power in the sign-off, at its own power: the macro clock gates took the block from 412.5 mW to
  121.4 mW and the drop from 5.02% / 5.56% to 1.14% / 1.23%.
- The project's own checks: equivalence of the routed netlist to the RTL (`make equiv`), the scan shift through all 17
  chains (`make check-scan`), functional traffic after a scan test on the routed netlist (`make check-scan-traffic`,
  DR-35), the SLVT share, the four-state power-up run (`make xprop`, which now also reaches the macro clock gates), the
  floorplan check, the routed-stage bars (`make check-route`), the stage margins and the Liberty
  views against the sign-off's port slack. Each is seen to refuse a bad case: those in `tests/cases`, and for the
  four-state run an RTL copy without one reset (`make xprop-selftest`).
- Hand-off views (`make views`): database, GDS, LEF, Liberty at SS and FF, netlist, SPEF (the sign-off's extraction),
  SDC per mode; listed in `doc/integration.rst`.

Open (details in `signoff/pending` and `runs/`):

- Layer RC: the flow's estimate of net capacitance at global routing is within 15% of the sign-off's extractor on the
  first detailed route for 80.3% to 88.1% of nets by layer on r20, against 90%. Four estimators were tried; the last
  scales the extraction rules by layer toward the sign-off's extractor, fitted on r19 and judged on r20, which centred
  every layer (medians -1.3% to +0.2%) but left the spread per net about as wide as the tolerance. On r20 short nets
  carry the tail (81.1% within at 20 to 30 um) and high fanout no longer does (89.4% at 17 loads or more), the router
  keeps the guides' main layer for only 57.2% of the nets, and a per-layer fit with a fanout term reaches at most 89.6%
  even on the nets it was fitted to (`make rc-spread`, `doc/correlation.rst`). `make checks` therefore fails on
  `check-rc`, and the block is not signed off by the requirements' own test, which needs the project's scripts to pass
  as well.
- Scan capture: after a scan test the chains unload unknown bits, because 2,432 flops capture macro read data, which is
  unknown for any row not written since power-up (64 bits in one of sixteen patterns with the check's seed). A tester
  must mask those flops (`make scan-capture-flops`, `doc/integration.rst`, Test), and holding them in capture needs a
  change of RTL and ports that this release does not make. `make check-scan-capture` therefore fails and is listed in
  `signoff/pending`. Traffic after the scan test is correct (`make check-scan-traffic`).
- The placed cell count (140,188) is far over the requirements' estimate of about 82,000; the plan's Size section gives
  the breakdown.
- Weaknesses found and not removed: the placement stage is within the stage margin by only 1.4 ps; 31 of the 81 macro
  clock pins, the read clocks fed by the egress grant register and two write clocks, see the clock less early than the
  plan's 40 ps (SS) and 20 ps (FF) ahead of their earliest feeding register (73 hold buffers at macro inputs); the DRC
  ran on 109 of the 544 windows; 10 compare points of the rtl check rest on random cycles; the macros' timing views are
  typical only; the SPEF of both corners comes from one set of RC rules; the port registers span 42.8 ps at SS from
  earliest to latest, each within 30 ps of the mean; the scan capture check has no bad case of its own (it fails on
  the design), and the unknown bits of seeds other than the check's own were seen once and not kept.

## Releases

Each release is named by two commits: the one whose files its release run built and signed off, and the one that adds
that run's records. Between the two, only documents, run records and make targets that `make signoff` does not run
change, so every file that the build and the sign-off read is as the run read it. A release builds from either commit
with `make signoff`.

| version | commit of the run's inputs | commit of its records | run record | verdict | rows still open |
| --- | --- | --- | --- | --- | --- |
| 1.0 | `46291f8` | `8fc5f44` | `runs/r20_release_run.rst` | SIGNOFF PASS under `--release` (30 passed, record 20 of 20); `make checks` failed on `check-rc` | `layer_rc` |
| 1.1 | `3292f8d` | `361b07f` | `runs/r20_release_run_1_1.rst` | SIGNOFF PASS under `--release` (30 passed, record 20 of 20); `make checks` failed on `check-rc` and `check-scan-capture` | `layer_rc`, `scan_capture` |

### Release 1.1

Release 1.1 closes the two verification cases that release 1.0 left open, with the same layout (r20) and no change of
RTL, constraint or layout script (`runs/r20_verification_1_1.rst`).

- DR-33: `core_reset` now also steps a core reset alone over every cycle of one and two packets and six stalled ones
  (65 resets), reads the peer's signal counter over the ring after each, and judges it exactly where the interface fixes
  it and otherwise within four of the packets counted at egress. All passed, the counter at most one ahead. The cases
  were first a run of their own, which the sign-off's limit of twelve runs refused. A new fault,
  `writeback_core_reset`, fails them.
- DR-35: sixteen random scan patterns on the routed netlist, then both resets, the set-up over the ring and 1,000
  stores. The traffic is correct (`make check-scan-traffic`, now in CI). The unload is not: 2,432 flops capture macro
  read data, unknown for rows not written since power-up, which a tester must mask (`make check-scan-capture`, listed).
- The mutants and faults ran again with the new cases: 29 of 30 and 20 of 20 caught, survivor 16 alone, whose
  equivalence is argued in the run record; ten faults, each failing its run.
- Layer RC on r20 is binned by fanout, length and routed layer (`make rc-spread`, `doc/correlation.rst`).

Its release run, `make signoff` in a fresh clone of `3292f8d` from an empty build folder, gave every stage report of
r20 and ended **SIGNOFF PASS** under `--release` (30 passed, record 20 of 20), with every figure equal to release 1.0's.
`make checks` failed on layer RC and scan capture, so release 1.1 is not signed off by the requirements' test.
`.ci/run` passed in a fresh clone of `3292f8d`. A tag `v1.1` was set on `361b07f` where the release was made; nothing
here rests on it. Still open: `layer_rc`, `scan_capture`, and the weaknesses listed under Status.

### Release 1.0

Release 1.0's sign-off is the release run of `runs/r20_release_run.rst`: `make signoff` in a fresh clone built from an
empty build folder, whose sign-off step ran at commit `46291f8` (`signoff run signoff/pag.toml --release -j 8`) and
ended **SIGNOFF PASS** (30 checks passed; frozen, antenna, rebuilt and levels not applicable), with the record check
passing against `runs/signoff.csv`. Its `make checks` failed on layer RC alone, so the release is not signed off by the
requirements' test. Commit `8fc5f44` adds to `46291f8` only documents, run records and the `check-route` target that
CI runs and `make signoff` does not. A tag `v1.0` was set on `8fc5f44` where the release was made, but a clone need not
carry it, and nothing here rests on it.

A later `make signoff` of `8fc5f44` in a fresh clone on another machine repeated the release's figures (its `lock` check
was not applicable there, because no locked files lay beside that clone). It took 176 minutes in all and 8,428 s in the
sign-off step, against about two and a half hours and 4,700 s in the release run, so the run time is a figure of one
machine.

Still open at the release: layer RC (80.3% to 88.1% of nets within 15% by layer, against 90%), and the weaknesses
then listed under Status, among them no directed case for the counter write-back across a core reset (DR-33) and no
simulation of traffic after a scan test (DR-35).

## Layout of the repository

| path | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; `rtl/models/` holds our behavioural models of both macros |
| `tb/`, `model/` | the self-checking testbench (12 runs, and the gate-level `after_scan` test) and its transaction-level reference model |
| `murphi/` | the two ordering models (`make model`, outside CI) |
| `constraints/` | `func` and `shift` constraints, by clock and interface |
| `flow/` | the layout flow: a small library (`flow/lib/`), this block's stage scripts and settings, and `flow/tech/`, which generates the ASAP7 set-up at build time (`flow/README.rst`) |
| `mk/`, `Makefile` | make includes for synthesis, layout, views, checks and models |
| `scripts/` | the project's own checks and small generators |
| `signoff/` | sign-off configuration, the locked limits, supply feed points and the pending list |
| `doc/` | the plan, the interface, the integration notes, the correlation tables and the design review |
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
| `make route`, `make eco`, `make finish` | the layout to detailed routing, the ECO stage, fill and GDS (`build/flow/`) |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC per mode, database |
| `make signoff` | everything from a clean checkout, the full sign-off run and the project's own checks |
| `make checks` | the project's own checks that read a sign-off run or the layout: SLVT share, stage margins, layer RC, scan shift, scan capture and traffic after a scan test, and the Liberty views against the sign-off's port slack with its bad case |
| `make rc-spread`, `make scan-capture-flops` | the layer RC check's nets binned by fanout, length and routed layer; the flops that capture macro read data, which a tester masks |
| `make model` | the Murphi ordering models |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff lock`, `signoff run signoff/pag.toml --only lock,design,bench,coverage,mutants`, the flow through
detailed routing, the ECO stage, fill and GDS with the routed-stage bars (`make check-route`), the floorplan check, the
early sign-off on the placed design, equivalence of the routed netlist to the RTL, the SLVT and scan shift checks,
traffic after a scan test, the self-test checks, and the four-state run. The full sign-off (`make signoff`, which runs `signoff run signoff/pag.toml --release -j 8`) is
not part of CI: from a clean checkout it took 95 minutes for release 1.1 and about two and a half hours for release
1.0 on the machines of their release runs, and three hours on another, most of it in the timing audits. A release
compares its figures with `runs/signoff.csv` and may not write it, so after a change that moves them the record is
renewed first with `signoff run signoff/pag.toml --record`.
