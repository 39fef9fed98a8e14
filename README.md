# Monohull-PAG put aggregator

`pag` is the one-sided put aggregator of one 400G scale-up port of the NIC. It takes stores of up to 32 bytes on two
valid/ready ports, maps them through eight apertures to a peer and a remote offset, collects them per remote 128-byte
page in eight context banks (16 contexts each, payload and byte-valid bitmaps in 40 `fakeregfile_64x64` macros), and
sends each page as a put-with-signal packet of up to four 256-bit beats, with its header from a peer table in one
`fakeram7_128x64`. A register ring on its own 250 MHz clock programs it. The block is laid out flat on ASAP7 for 1.4 GHz
(714 ps) at SS.

![layout](doc/layout.png)

The picture is the finished layout of r16 (`make picture`); `doc/congestion.png` is its wire density map.

## Targets and measured results

The final layout is r16 (`runs/r16_scan_port_budget.rst`), built by `make` from the flow inputs of commit `52f1ccc`;
a later clean build of the same inputs placed differently (see Open). The last whole
`signoff run signoff/pag.toml` ran on r15 (`runs/r15_pre_tree_allowance.rst`, commit `bdb9c49`), whose flow differs
from r16's only in the scan ports' functional budget; r16 then passed the sign-off's slack, electrical and power checks
and an early run of its constraint checks, and the project's own checks. Each row names the run of its figure. The
macros have typical-only timing views with a 10% derate, so every figure that rests on them is an estimate.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 714 ps | setup slack +7.3 ps (func, SS), met | sign-off `slack`, r16 |
| hold at every corner | >= 0 | +2.6 ps (FF), +4.3 ps (TT), +10.7 ps (SS), met | sign-off `slack`, r16 |
| `store_rate` | >= 1.95 | 2.000 | bench `+test=workload`, sign-off `goals`, r15 |
| `full_flush_latency` | <= 10 cycles | 10 | bench `+test=latency`, sign-off `goals`, r15 |
| one-cycle context update, back-to-back stores never stall | | met in the bench | `+test=latency`, DR-01 cases |
| DRC, LVS | no class of error beyond a stock block's | passed (DRC on 109 of 544 windows drawn) | sign-off, r15 |
| router violations, wiring faults | 0 | 0 and 0 after the ECO stage | flow r16; sign-off `routing`, r15 |
| slew, capacitance, port buffers | Liberty and SDC limits | 13 of 13 items passed | sign-off `electrical`, r16 |
| constraints | every endpoint constrained, every exception matched and explained, port budgets as specified | passed (sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3) | early sign-off on the placed design, r16 |
| static IR drop per rail | <= 2.5% | 1.36% (VDD), 1.35% (VSS) with the specification's macro power, own check; the sign-off reads 5.03% and 5.57% with the macros' Liberty power added (open, see Status) | `make check-ir` and sign-off `ir`, r16 |
| SLVT share of cells | <= 28% | 13.3% (20,499 of 154,333) | `make check-slvt`, r16 |
| placed WNS at SS | within 5% of the period (-36 ps) | +21.9 ps, with a 20 ps allowance for the tree's skew | flow, r16 |
| stage margins | flow at most 15 ps better than sign-off | placement +21.9 ps, tree -14.5 ps and global route -47.7 ps against +7.3 ps: met, placement by 0.4 ps | `make check-margins`, r16 |
| layer RC | estimate within 15% of extraction for 90% of nets, M2 to M7 | 50.4% to 71.3% of nets within, by layer: missed | `make check-rc`, r16 |
| cells | about 82,000 placed (estimate) | 108,963 cells and 41 macros synthesized, 154,333 placed with 21,103 hold buffers | synthesis, flow r16 |
| outline | 2.2:1, 62% starting utilization | 332.0 x 151.7 um, 65.0% after placement, 70.6% finished | flow r16 |
| power | | 413.5 mW at TT on the workload, the macros at their Liberty power plus the specification's; 102.9 mW with the macros at the specification's power alone | sign-off `power`, `make check-ir`, r16 |

## Status

The block is **not signed off**. The last whole sign-off run (r15) ended `SIGNOFF FAIL`: 26 checks passed, `sdc`
failed on the scan ports' zero budget in functional mode, and `ir` was open on its `tool:` row. The constraint is fixed
in r16, which has not had a whole run. RTL freeze is declared in `doc/plan.rst` (RTL freeze), with the outline.

Closed:

- The RTL at full size (eight banks, 41 macros), its specification (`doc/plan.rst`, `doc/interface.rst`), the design
  review table, and the two ordering models (`make model`).
- The testbench: all 12 runs pass in the sign-off's simulator on the RTL and on the final netlist (`gatesim`, 24 of 24,
  r15), with `store_rate` 2.000 and `full_flush_latency` 10; coverage passes; mutants pass with two survivors (one
  equivalent in function, one not analysed; see `runs/r15_pre_tree_allowance.rst`).
- Layout to GDS from `make`: floorplan, macros, power grid, pins, scan swap and stitching (16 core chains and one ring
  chain), placement, clock tree, global and detailed routing, ECO, fill and GDS, with a database at each stage. The
  flow closed its own timing in r16 (the ECO stage ended at +6.1 ps with no negative endpoint), though not in every run
  (see Open).
- Sign-off on r15: lock, size, placement, structure, bench, design, grid, coverage, crossings, equiv, lvs, rtl, power,
  macros, electrical, parasitics, slack (36 of 36), corners, gatesim, routing, drc, mutants, exceptions, constrained,
  clocks and goals pass. On r16: slack (36 of 36), electrical and power pass, and the early run passes sdc, constrained
  and exceptions.
- The project's own checks on r16: equivalence of the routed netlist to the RTL (`make equiv`), the scan shift through
  all 17 chains (`make check-scan`), the SLVT share, the four-state power-up run (`make xprop`), the floorplan check, the
  routed-stage bars (`make check-route`) and the stage margins. Each is seen to refuse a bad case: those in
  `tests/cases`, and for the four-state run an RTL copy without one reset (`make xprop-selftest`).
- Hand-off views (`make views`) of r16.

Open (details in `signoff/pending` and `runs/`):

- A whole sign-off run on r16.
- Static IR drop in the sign-off: the command adds the specification's macro power to the power that the macros'
  Liberty views state (7.5 mW of clock-pin power a register file at 1.4 GHz), and so judges 413.5 mW where the
  specification gives about 100 mW. This is a `tool:` row; `make check-ir` stands in, with the same workload, feed points
  and layout, and the macros at the specification's power. The feed model is in `doc/integration.rst` (Power).
- Layer RC: the global-route estimate of net capacitance is within 15% of the extraction for 50.4% to 71.3% of nets by
  layer, against 90%. It is centred (medians 0% to +10.4%) but spread from about -15% to +42%; the flow's own
  estimator was tried as well on r14 and read 19% to 47% (`runs/r14_power_grid.rst`).
- The placed cell count (154,333) is far over the requirements' estimate of about 82,000: synthesis gives 108,963
  cells (36,193 flops and 18,064 inverters among them), and the tree stage adds 21,103 hold buffers.
- The flow is not repeatable: a clean checkout of r16's flow inputs placed differently and ended its ECO stage at
  -14.3 ps where r16 ended at +6.1 ps, so CI builds a layout that differs from r16 (`runs/r16_scan_port_budget.rst`,
  `route_setup` in `signoff/pending`). The cause is not found.
- Weaknesses found and not removed: 21,103 hold buffers (19,697 at registers, 1,406 at macro inputs), about 6,800 more
  than r14 without the pre-tree allowance; the placement stage is within the stage margin by only 0.4 ps on r16; the
  peer table's inverted macro clock survives the mutants; the DRC ran on a sample of 109 of the 544 windows; 10 compare
  points of the rtl check rest on random cycles; the timing views of both macros are typical only; the hand-off SPEF
  of the slow and fast corners come from one set of RC rules.

## Layout of the repository

| path | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; `rtl/models/` holds our behavioural models of both macros |
| `tb/`, `model/` | the self-checking testbench (12 runs) and its transaction-level reference model |
| `murphi/` | the two ordering models (`make model`, outside CI) |
| `constraints/` | `func` and `shift` constraints, by clock and interface |
| `flow/` | the layout flow's stage scripts and settings; `flow/tech/` generates the ASAP7 set-up at build time |
| `mk/`, `Makefile` | make includes for synthesis, layout, views, checks and models |
| `scripts/` | the project's own checks and small generators |
| `signoff/` | sign-off configuration, the locked limits, supply feed points and the pending list |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names our synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `tests/cases/` | the bad inputs on which each own check is seen to fail (the four-state run's is made from the RTL) |

## Building

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Yosys, Verilator and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| command | result |
| --- | --- |
| `make synth` | flat netlist in `build/synth/` |
| `make sim`, `make xprop` | the testbench runs, and the four-state power-up run |
| `make route`, `make eco`, `make finish` | the layout to detailed routing, the ECO stage, fill and GDS (`build/flow/`) |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC per mode, database |
| `make signoff` | everything from a clean checkout, the full sign-off run and the project's own checks |
| `make checks` | the project's own checks that read a sign-off run: SLVT share, stage margins, layer RC, scan shift, static IR drop with the specification's macro power, and the drop check's bad case |
| `make model` | the Murphi ordering models |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff lock`, `signoff run signoff/pag.toml --only lock,design,bench,coverage,mutants`, the flow through
detailed routing, the ECO stage, fill and GDS with the routed-stage bars (`make check-route`), the floorplan check, the
early sign-off on the placed design, equivalence of the routed netlist to the RTL, the SLVT, scan and self-test checks,
and the four-state run. The full sign-off (`signoff run signoff/pag.toml`) is
not part of CI: it takes over two hours, most of it in the timing audits.
