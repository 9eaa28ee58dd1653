# Mullein-DMC

Mullein-DMC is the command scheduler and safety checker of one x16 LPDDR5-6400
channel of an automotive ADAS SoC, which places eight of them. Read and write
requests are split into 32-byte bursts, held in a read queue and a write queue
of 24 entries each, and reordered by an out-of-order picker (row hits first,
then age, writes drained by watermark) into at most one LPDDR5 command per
cycle on a DFI command interface at CK rate. Tags leave in issue order. An
independent checker with its own bank state and its own copy of the timing set
judges every command in the cycle before it leaves and replaces an illegal one
by a deselect. Timing counters carry mod-3 residues checked every cycle, and
payload, tag and scoreboard words carry parity. The block is one flat ASAP7
level, `mullein_dmc`, with six 32x46 register-file macros, to be closed at
800 MHz at SS (0.63 V, 100 C) under a 15-year automotive grade.

![Routed design](runs/mullein_dmc_route_r11_small.png)

Routed design of run r11 (frozen RTL of commit b69a578): the payload SRAMs
against the west edge, the tag SRAMs at the south edge between the tag and
DFI pins, the wide interfaces on the south edge, faults on the east, and
clocks and scan on the north. The placement with the units in colour is
`runs/mullein_dmc_units_r11.png`, and a larger routed picture
`runs/mullein_dmc_route_r11.png`.

## Status

The design is **not signed off**. The RTL is frozen at commit b69a578. Run
r11 took it through `make -k signoff` with the closure fixes of the flow:
SIGNOFF FAIL, with 27 checks passing and only slack failing (run record `runs/r11_closure.rst`, figures in
`runs/signoff.csv`). It is not yet the closure run of one commit: it started
from a fresh clone of 9fe109e with an empty build folder, stopped in the tree
stage, and was resumed from its own placement with the flow of eb03980 for
the tree and fa219ca from global routing on. Each figure below names the run
and commit that made it; r11 figures are those of its sign-off unless the
row says otherwise.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup and hold after the tree | 0 ps slack at sign-off | setup +30.6 ps (aim of the 30 ps margin), hold +10.0 ps after 2,877 hold buffers (placement parasitics) | r11, eb03980 |
| setup and hold after global-route repair | 0 ps slack at sign-off | setup +30.0 ps, hold +10.0 ps, no slew or capacitance violation (global-route parasitics) | r11, fa219ca |
| global route overflow | none before detailed routing | 0 | r11, fa219ca |
| detailed routing | no violation | 0 after 13 passes (50.8 min, 12 threads, 20.1 GB); 0 again after the post-route repair's whole reroute (45.8 min) | r11, fa219ca |
| post-route repair | scripted stage of `make signoff` | extracted before: setup +6.9 ps, hold +6.1 ps, 25 pins over 75 ps; 285 cells changed, then rerouted | r11, fa219ca |
| sign-off setup, func | 0 ps at SS, TT, FF | SS -3.96 ps on 2 of 18,116 endpoints (picker loop, 7.9 ps in all); TT and FF met (r10: -31.2 ps on 88) | r11 sign-off, fa219ca |
| sign-off, scan_shift | 0 ps | setup met with the resets on the 4.0 ns budget; removal -35.9 ps at SS at the reset synchronizers' set pins (r10: setup -953.6 ps) | r11 sign-off, fa219ca |
| sign-off hold, both modes | 0 ps | func met at every corner (+8.3 ps at FF); scan_shift as in the row above | r11 sign-off, fa219ca |
| sign-off, data transition and load | 75 ps | electrical passes, 13 of 13 items (r10: 820 pins over) | r11 sign-off, fa219ca |
| clock transition and port skew | 45 ps; 62.5 ps | clocks passes, 16 of 16 items: 38.6 ps of clock transition at TT, port skew 34.0 ps at SS (r10: 46.3 ps) | r11 sign-off, fa219ca |
| static IR drop | 2.5% per rail | 1.65% VDD, 2.09% VSS (estimate: SRAM power) (r10: 5.93%, 7.15%) | r11 sign-off, fa219ca |
| power | | 47.07 mW on the workload at TT, 30.2 mW of it in the SRAMs (estimate: SRAM power from the typical view and 0.6 mW each) | r11 sign-off, fa219ca |
| DRC, LVS, equivalence, RTL match | pass | all pass | r11 sign-off, fa219ca |
| gate-level simulation | bench passes on both netlists | 24 of 24 | r11 sign-off, fa219ca |
| read_column_interval_cycles | at most 2.0 | 2.000 | bench +test=workload, b69a578 |
| idle_read_activate_cycles | at most 8 | 6 | bench +test=idle_read, b69a578 |
| bench (twelve runs) | BENCH PASS | all pass (signoff bench 16 of 16) | r11 sign-off, cba10cb |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | b69a578 |
| mutants | 85% of all, 70% in control | 30 of 30, 20 of 20 | cba10cb |
| placed instances | planned size, corrected to the measured one (specification, section 9.2) | plan 126,123 placed (109,887 synthesized); r11 126,234 placed, 132,519 final; first estimate about 50,000 | r10, b69a578; r11 |
| queue depth | 24 to 48, nearest the plan | 24 | r01, r02 |
| synthesized cells | at most 150,000 (1.5 x 100,000) | 109,881 (sign-off's count) | r11 sign-off, b69a578 |
| area | | 12,886.6 um2 synthesized, 15,402.8 placed, 16,254.1 final, and six SRAMs of 102.1 um2 (LEF) | r11 |
| outline | 2:1, long edge south, 54% start; die at most 27,210 um2 | die 233.25 x 116.63 um (27,204 um2), core 228.91 x 114.21 um | r11 |
| floorplan and scan targets | every target of `make check-targets` | all pass: 54.2% starting and 61.3% placed utilization, SRAM keep-outs 2% filled | r11 |
| early sign-off of the placed design | SIGNOFF PARTIAL, nothing failed | PARTIAL: lock, placement, constrained, exceptions, sdc pass | CI placement from a fresh clone, 611582e |
| scan shift simulation | every chain shifts | 8 of 8 chains pass on the final netlist (1,273 and 1,274 flip-flops, 22 in chain 7), and it fails on its bad input | r11 final |
| four-state cold start | no control output unknown | pass (and fails on its bad input) | r11 |
| SLVT share | at most 35% | 12.0% of final cells (10.9% of area); 22.1% of synthesized cells | r11 final |
| clock trunks on M6 and M7 | trunk report | 93.1% of 8,692 um of trunk wire on M6 and M7; 14 of 242 trunk nets have wire below M6 beyond pin stubs (r10: 53 of 239, 81.3%) | r11 final |
| hand-off views | each read back once | 9 of 9 judged read-backs pass (`make handoff-views` on the final database, run beside the sign-off): GDS, LEF, the SS, TT and FF models, both netlists, SPEF with each SDC, pin order; the SS model within 12.5 ps of flat timing; the SDCs source the sign-off command's arrival helper and do not stand alone; the GDS has no SRAM layout | r11 final |

Closed: issues 2, 3 and 5. Open: issue 8 (closure to SIGNOFF PASS) and issue 9
(hand-off and release 1.0). Of r10's sign-off misses, r11 closes data
transition, clock transition and IR drop, and brings routed setup from
-31.2 ps on 88 endpoints to -3.96 ps on 2. Still open: func setup at SS on two
picker endpoints; the removal check at the reset synchronizers in scan_shift,
for which the scan_shift SDC now has a reasoned exception (c508c7b; a
partial sign-off of r11's database with it left func setup as the only
miss, but it has not been through a whole run); clock trunk wire below M6 on 14 nets
(DR-14); a single-commit closure run; and CI's time against its aim of 20
minutes. The open items with their figures are listed in `signoff/pending`.

## Building and testing

The tools are those of the machine: the `signoff` command (the project's
sign-off, which judges what the project builds), Yosys with its built-in
slang front end, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7
PDK, Verilator, Icarus Verilog and KLayout. `make model` also needs Debian's
`rumur` package.

The test command, which `.ci/run` calls, is

    make -k -j2 ci NUM_CORES=8

It runs `signoff run signoff/mullein_dmc.toml --only lock,design,bench,coverage,mutants`
beside the flow through placement (`make ci-flow`: synthesis, floorplan, scan
swap and stitch, placement). Three checks of the placed design then run side
by side: the flow check on constraints, macros and supplies, `make
check-targets` (utilization, keep-outs, pin sides and layers, macro
orientation, scan chains, routing layers) and `signoff run --early`. CI places
in a variant of its own without the timing- and routability-driven passes of
the global placer, which change none of these checks. At commit 611582e, with
three threads beside other runs, the layout half took 35 minutes: synthesis
14 (ABC's mapping alone about 9), floorplan 2, placement 10 and the three
checks 8 one after another. The function half took 19 minutes with two jobs
from a fresh clone with an empty HOME (commit e2663f8). CI's aim of 20
minutes is not met, and a whole `.ci/run` has not been timed on an idle
machine: synthesis, which no check can skip, takes 14 of the 20 minutes. Each
project check first proves that it fails on its deliberately bad input in
`tests/cases/`.

Two simulations under Icarus Verilog stand beside the test command.
`make fourstate` starts the RTL, as Yosys elaborates it into plain Verilog,
from unknown flip-flops and fails when a control output is unknown or a fault
output is not 0 after reset. `make scan-sim ODB=...` writes the netlist of a
placed or final database, traces its eight scan chains there and shifts a
pseudo-random pattern through each of them. Each first fails on its bad input:
RTL whose checker block flag has lost its reset, and a netlist with one chain
cut and another one flip-flop short.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make report-timing` (`TIMING_PROPAGATED=1` after the tree),
`make report-clock` (latency, skew and clock transition, one corner a
session), `make trunk-report` (clock trunk wire by layer on a routed
database, with its bad input), `make cell-count` (instances, area and
threshold-voltage shares by stage), `make picture`, `make picture-units`
(placed cells coloured by unit), `make model`, and `make eco` (one more
post-route repair round on a variant's filled database). `make final` runs
the post-route repair between the fill and the final report, once for each
routed database. `make handoff` builds the hand-off views of the final
database into `build/handoff` and reads each one back (integration notes,
section 13). `make signoff` builds to GDS and views and runs every check of
the command in both modes with `--record`, which writes `runs/signoff.csv`,
then the project's own scripts on the final database and the hand-off. Build
results go to `build/`, which may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, packets, commands, rules), design review, integration notes |
| `rtl/` | SystemVerilog of every unit, one module per file, top `mullein_dmc` |
| `sim/` | simulation model of the register-file macro |
| `tb/` | self-checking testbench with its LPDDR5 protocol monitor, memory model and data-path model |
| `tests/cases/` | the LPDDR5-6400 timing set of the tests and the bad inputs of the project's checks |
| `tests/fourstate/`, `tests/scan/` | four-state cold-start and scan shift simulations |
| `model/` | Murphi models of the request protocol and of the S2 to S4 pipeline, Python reference model |
| `constraints/` | SDC of the func and scan_shift modes and the grade script |
| `flow/` | flow settings and Tcl: floorplan, pins, macros, power grid, scan, placement, checks and reports |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and the layout picture |
