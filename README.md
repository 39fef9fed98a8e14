# Monohull-PAG put aggregator

`pag` is the one-sided put aggregator of one 400G scale-up port of the NIC. It takes stores of up to 32 bytes on two
valid/ready ports, maps them through eight apertures to a peer and a remote offset, collects them per remote 128-byte
page in eight context banks (16 contexts each, payload and byte-valid bitmaps in 40 `fakeregfile_64x64` macros), and
sends each page as a put-with-signal packet of up to four 256-bit beats, with its header from a peer table in one
`fakeram7_128x64`. A register ring on its own 250 MHz clock programs it. The block is closed flat on ASAP7 at 1.4 GHz
(714 ps) at SS.

![layout](doc/layout.png)

__FIGURES__

## Status

__STATUS__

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
