# Monohull-PAG put aggregator

`pag` is the one-sided put aggregator of one 400G scale-up port of the NIC. It takes stores of up to 32 bytes on two
valid/ready ports, maps them through eight apertures to a peer and a remote offset, collects them per remote 128-byte
page in eight context banks (16 contexts each, payload and byte-valid bitmaps in 40 `fakeregfile_64x64` macros), and
sends each page as a put-with-signal packet of up to four 256-bit beats, with its header from a peer table in one
`fakeram7_128x64`. A register ring on its own 250 MHz clock programs it. The block is laid out flat on ASAP7 for 1.4 GHz
(714 ps) at SS.

![layout](doc/layout.png)

The picture is the finished layout of r19 (`make picture`); `doc/congestion.png` is its wire density map.

## Targets and measured results

The final layout is r19 (`runs/r19_final_layout.rst`), built by `make` from the flow inputs of commit `c525b24`. A
clean checkout builds the same layout: `.ci/run` (`make ci THREADS=8`) in a fresh clone at commit `70c2177` gave r19's
cell counts and slacks at every stage. The whole `signoff run signoff/pag.toml -j 8 --record` ran on r19 at commit
`bd35245` (its status lines are in `runs/r19_signoff_excerpt.txt`). Each row names the run of its figure. The macros have typical-only timing views with a 10% derate, so every figure that rests on them
is an estimate.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 714 ps | setup slack +11.2 ps (func, SS), met | sign-off `slack`, r19 |
| hold at every corner | >= 0 | +5.8 ps (FF), +12.9 ps (TT), +14.8 ps (SS), met | sign-off `slack`, r19 |
| `store_rate` | >= 1.95 | 2.000, and 2.000 with the two streams started 0 to 7 banks apart | bench `+test=workload` and `+test=banks`, sign-off `goals`, r19 |
| `full_flush_latency` | <= 10 cycles | 10 | bench `+test=latency`, sign-off `goals`, r19 |
| one-cycle context update, back-to-back stores never stall | | met in the bench | `+test=latency`, DR-01 cases |
| DRC, LVS | no class of error beyond a stock block's | passed (DRC on 109 of 544 windows drawn, and on three further draws) | sign-off, r19, and `--only drc --seed 2, 3, 4` |
| router violations, wiring faults | 0 | 0 and 0 after the ECO stage | flow r19; sign-off `routing`, r19 |
| slew, capacitance, port buffers | Liberty and SDC limits | 13 of 13 items passed | sign-off `electrical`, r19 |
| constraints | every endpoint constrained, every exception matched and explained, port budgets as specified | passed (sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3, clocks 16 of 16) | sign-off, r19 |
| static IR drop per rail | <= 2.5% | 1.31% (VDD), 1.31% (VSS) with the specification's macro power, own check; the sign-off reads 5.02% and 5.56% with the macros' Liberty power added (open, see Status) | `make check-ir` and sign-off `ir`, r19 |
| SLVT share of cells | <= 28% | 11.9% (17,372 of 145,807) | `make check-slvt`, r19 |
| placed WNS at SS | within 5% of the period (-36 ps) | +24.5 ps, with a 30 ps allowance for the tree's skew | flow, r19 |
| stage margins | flow at most 15 ps better than sign-off | placement +24.5 ps, tree +2.1 ps and global route -47.9 ps against +11.2 ps: met, placement by 1.7 ps | `make check-margins`, r19 |
| layer RC | estimate within 15% of extraction for 90% of nets, M2 to M7 | 53.3% to 81.2% of nets within, by layer: missed | `make check-rc`, r19 |
| cells | about 82,000 placed (estimate) | 108,963 cells and 41 macros synthesized, 145,807 placed with 13,698 hold buffers | synthesis, flow r19 |
| outline | 2.2:1, 62% starting utilization | 332.0 x 151.7 um, 65.0% after placement, 69.1% finished | flow r19 |
| power | | 412.5 mW at TT on the workload, the macros at their Liberty power plus the specification's; 102.0 mW with the macros at the specification's power alone | sign-off `power`, `make check-ir`, r19 |

## Status

The block is **not signed off**. The whole sign-off run on r19 ended `SIGNOFF OPEN`: 28 checks passed and `ir` is open
on its `tool:` row, because the command adds the specification's macro power to the macros' own Liberty power (see
Open); `make check-ir` stands in for it and passes. No other check failed. RTL freeze is declared in `doc/plan.rst`
(RTL freeze), with the outline.

Closed:

- The RTL at full size (eight banks, 41 macros), its specification (`doc/plan.rst`, `doc/interface.rst`), the design
  review table with both sets of cases (`doc/design_review.rst`), and the two ordering models (`make model`).
- The testbench: all 12 runs pass in the sign-off's simulator on the RTL and on the final netlist (`gatesim`, 24 of 24,
  r19), with `store_rate` 2.000 and `full_flush_latency` 10; coverage passes; mutants pass with two survivors, both
  equivalent in function as read from the RTL (`runs/r19_final_layout.rst`). The second review's five cases each have a
  directed case, and each has a deliberate design fault in `tests/faults/` that the sign-off's `faults` check plants and
  sees fail its bench run (8 of 8).
- Layout to GDS from `make`: floorplan, macros, power grid, pins, scan swap and stitching (16 core chains and one ring
  chain), placement, clock tree, global and detailed routing, ECO, fill and GDS, with a database at each stage. The flow
  repeats from a clean checkout, and closes its own timing (the ECO stage ends at +7.2 ps with no negative endpoint).
- Sign-off on r19: lock, size, placement, structure, design, bench, grid, coverage, crossings, equiv, lvs,
  macros, rtl, parasitics, electrical, slack (36 of 36), corners, power, gatesim, routing, drc, mutants, exceptions,
  clocks, constrained, sdc, goals and faults pass; `runs/signoff.csv` holds the run's figures for the `record` check.
- The project's own checks on r19: equivalence of the routed netlist to the RTL (`make equiv`), the scan shift through
  all 17 chains (`make check-scan`), the SLVT share, the four-state power-up run (`make xprop`), the floorplan check, the
  routed-stage bars (`make check-route`), the stage margins and the static IR drop with the specification's macro power.
  Each is seen to refuse a bad case: those in `tests/cases`, and for the four-state run an RTL copy without one reset
  (`make xprop-selftest`).
- Hand-off views (`make views`) of r19.

Open (details in `signoff/pending` and `runs/`):

- Static IR drop in the sign-off: the command adds the specification's macro power to the power that the macros'
  Liberty views state (7.5 mW of clock-pin power a register file at 1.4 GHz), and so judges 412.5 mW where the
  specification gives about 100 mW. This is a `tool:` row; `make check-ir` stands in, with the same workload, feed points
  and layout, and the macros at the specification's power. The feed model is in `doc/integration.rst` (Power).
- Layer RC: the flow's estimate of net capacitance at global routing is within 15% of the sign-off's extraction for
  53.3% to 81.2% of nets by layer, against 90%. Three estimators were tried (OpenROAD from the router's guides, the
  flow's own from the layer RC, and the flow's own with the extraction rules, which the flow now uses); the last
  foretells the flow's own extraction for 84% to 91% of nets, but that extraction reads 4% to 12% above the sign-off's.
- The placed cell count (145,807) is far over the requirements' estimate of about 82,000: synthesis gives 108,963
  cells (36,193 flops and 18,064 inverters among them), and the tree stage adds 13,698 hold buffers.
- Weaknesses found and not removed: the placement stage is within the stage margin by only 1.7 ps; the DRC ran on
  four draws of 109 of the 544 windows, which may overlap; 10 compare points of the rtl check rest on random cycles;
  the timing views of both macros are typical only; the hand-off SPEF of the slow and fast corners come from one set of
  RC rules; the detailed-route stage's report still counts port budgets from a register chosen on placement estimates
  (the ECO and finish stages choose on extraction).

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
| `tests/faults/` | deliberate design faults that the sign-off's `faults` check plants, each failing a named bench run (`scripts/make_faults.py` writes them) |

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
