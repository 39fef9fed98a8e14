# Monohull-PAG put aggregator

`pag` is the one-sided put aggregator of one 400G scale-up port of the NIC. It takes stores of up to 32 bytes on two
valid/ready ports, maps them through eight apertures to a peer and a remote offset, collects them per remote 128-byte
page in eight context banks (16 contexts each, payload and byte-valid bitmaps in 40 `fakeregfile_64x64` macros), and
sends each page as a put-with-signal packet of up to four 256-bit beats, with its header from a peer table in one
`fakeram7_128x64`. A register ring on its own 250 MHz clock programs it. The block is closed flat on ASAP7 at 1.4 GHz
(714 ps) at SS.

![layout](doc/layout.png)

## Targets and measured results

Figures come from commit `57255cc` (RTL, constraints and flow), run r06 (`runs/r06_first_signoff.rst`): the flow from
synthesis to GDS and the first whole `signoff run signoff/pag.toml` on its result. The macros have typical-only views with a
10% derate, so every figure that rests on them is an estimate.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 714 ps | setup WNS -441 ps (func, SS), not met | sign-off, extracted |
| hold at every corner | >= 0 | -15.9 ps (func, FF), not met | sign-off, extracted |
| `store_rate` | >= 1.95 | 2.000 | bench `+test=workload` |
| `full_flush_latency` | <= 10 cycles | 10 | bench `+test=latency` |
| one-cycle context update, back-to-back stores never stall | | met in the bench | `+test=latency`, DR-01 cases |
| SLVT share of cells | <= 28% | 10.7% | `make check-slvt` on the finished layout |
| placed WNS at SS | within 5% of the period (-36 ps) | -6.5 ps | flow, r06 placement |
| router DRC, wiring faults | 0 | 0 after routing, 3 after the ECO stage | flow, r06 |
| static IR drop per rail | <= 2.5% | not measured yet (see Status) | sign-off |
| layer RC (15%, 90% of nets, M2 to M7) | | not measured | see Status |
| stage margins | flow at most 15 ps better than sign-off | placement -6.5 ps and tree -71.6 ps against -441 ps: not met; global route -456.6 ps: met | flow reports, sign-off |
| cells | about 82,000 placed (estimate) | 107,943 synthesized, 151,922 placed with 19,984 hold buffers | synthesis, r06 |
| outline | 2.2:1, 62% starting utilization | 332.0 x 152.0 um, 62.0% at global placement, 70.2% finished | flow |


## Status

The block is **not signed off**. Every miss of the last whole sign-off run stands in `signoff/pending` with its figure
and cause. RTL freeze is not declared yet: the runs call for one more RTL change (the egress ready path, `runs/r05`), and
the outline is recorded in the plan only once that change has been laid out.

Closed:

- The RTL at full size (eight banks, 41 macros), its specification (`doc/plan.rst`, `doc/interface.rst`), the design
  review table with both rounds of cases, and the two ordering models (`make model`, both pass in under five minutes).
- The testbench: all 12 runs pass in the sign-off's simulator, with `store_rate` 2.000 and `full_flush_latency` 10.
  Coverage passed in the whole run (r06). Mutants passed in a front-end run before the bank-foot register (26 of 30
  caught and the control draw; the survivors are two clock-gate and synchronizer terms with no visible effect and the
  peer table's inverted macro clock).
- Layout to GDS from `make`: placement, clock tree, global and detailed routing, ECO, fill, GDS, with 0 router
  violations after routing. The whole sign-off ran on it in both modes at every corner.
- Sign-off passes lock, design, size, placement, structure, grid, crossings, bench, coverage, parasitics, corners, LVS
  and macros. The project's own SLVT and scan shift checks pass on the finished layout, and the four-state run passes.

Open (details in `signoff/pending` and `runs/`):

- Setup at SS: the gather from each bank's foot register to egress misses by up to 441 ps after extraction. The gather
  crosses up to 170 um of the congested middle of the die with weak drivers. Hold misses by up to 15.9 ps at FF on
  scan hops between banks.
- The egress ready input reaches the port register's clock gate enable, which cannot meet 320 ps of input delay. It
  needs the RTL change recorded in `runs/r05`.
- Global-route timing is far more pessimistic than extraction, so the stage-margin target is missed at placement and
  after the tree the other way (they are optimistic). The layer RC table has not been measured yet.
- Slew and capacitance limits are broken on 869 pins (repair buffer chains on the gather and wide data nets).
- Equivalence of the routed netlist to the synthesized one fails on 40 registers (page bit 31 of the queue entries and
  its head copy, in every bank); the cause is not found yet.
- In the whole run, power and IR drop did not run: the workload failed on the final netlist on a bench check of
  `scan_out` that was wrong for netlists, since removed. A separate `--only power,ir` run on the same layout with the
  corrected bench passed power; its IR check had not finished at the close of the session.
- The stage margins and the layer RC correlation are the project's own checks (`make check-margins`,
  `make check-rc`); they read the sign-off's report and parasitics and were not run in this session.
- The hand-off views (`make views`) were built only on a global-routed trial database, not on the final layout.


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
| `tests/cases/` | the bad inputs on which each own check is seen to fail |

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
| `make model` | the Murphi ordering models |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff lock`, `signoff run signoff/pag.toml --only lock,design,bench,coverage,mutants`, the flow through
detailed routing and the ECO stage with the routed-stage bars (`make check-route`), the floorplan check, the early
sign-off on the placed design, equivalence of the routed netlist to the RTL, the SLVT, scan and self-test checks, and
the four-state run.
