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

![Routed design](runs/mullein_dmc_route_r14_small.png)

Routed design of release run r14 (frozen RTL of commit b69a578): the payload
SRAMs against the west edge, the tag SRAMs at the south edge between the tag
and DFI pins, the wide interfaces on the south edge, faults on the east, and
clocks and scan on the north. The placement with the units in colour is
`runs/mullein_dmc_units_r14.png`, and a larger routed picture
`runs/mullein_dmc_route_r14.png` (both written by `make picture` and
`make picture-units` on r14's databases; the two routed pictures are that
picture reduced with ImageMagick).

## Status

**Release 1.0** is cut from commit f1429bc, and its run is r14: one
`make -k signoff NUM_CORES=12` from a fresh clone of f1429bc with an empty
build folder and no change to the clone while it ran (run record
`runs/r14_release.rst`). The sign-off command gives **SIGNOFF PASS** on
r14's final database (28 checks passing, six not applicable; figures in
`runs/signoff.csv`), and `signoff run --release` on the same database
gives SIGNOFF PASS at the release bars (29 checks passing, the record check
among them). One of the project's own scripts fails in that run: the clock
trunk report, on 15 of 242 trunk nets (DR-14), after three attempts with
their records (`runs/r12_trunks.rst`). The design counts as signed off only
when one `make signoff` gives SIGNOFF PASS and every project script passes,
so **release 1.0 is not signed off**; it stays so until the trunk report
passes. The miss is listed in `signoff/pending`. The commits after f1429bc
change only the documents, the run records and pictures, and the pending
list.
The RTL is frozen at b69a578. Each figure below names the run and commit
that made it; the figures of r14 equal those of r13, which took r12's routed
database through the same post-route stages (run record `runs/r12_closure.rst`).

| target | specification | measured | run, commit |
|---|---|---|---|
| setup and hold after the tree | 0 ps slack at sign-off | setup +30.6 ps (aim of the 30 ps margin), hold +10.0 ps after 2,877 hold buffers (placement parasitics); r14 inserted the same 2,877 | r12, 6cdff07; r14, f1429bc |
| setup and hold after global-route repair | 0 ps slack at sign-off | setup +30.0 ps, hold +10.0 ps, no slew or capacitance violation (global-route parasitics) | r14, f1429bc (r12 the same) |
| global route overflow | none before detailed routing | 0 | r14, f1429bc |
| detailed routing | no violation | 0 (80.5 min, 12 threads, 20.8 GB); 0 again after the post-route repair's whole reroute (83.6 min); r12 took 51.7 min on the previous, faster machine | r14, f1429bc |
| post-route repair | scripted stage of `make signoff` | extracted before: setup +6.9 ps, 25 pins over 75 ps; 14 driver swaps, 392 cells changed and rerouted; on the new wires setup -30.6 ps, met by 106 threshold swaps | r14, f1429bc (r13 the same) |
| sign-off setup, func | 0 ps at SS, TT, FF | +5.30 ps (r10: -31.2 ps on 88 endpoints; r11: -3.96 ps on 2) | r14 sign-off, f1429bc |
| sign-off, scan_shift | 0 ps | slack passes in both modes at every corner, with the reasoned removal exception at the reset synchronizers (c508c7b) | r14 sign-off, f1429bc |
| sign-off hold, both modes | 0 ps | +8.14 ps at FF | r14 sign-off, f1429bc |
| sign-off, data transition and load | 75 ps | electrical passes, 13 of 13 items (r10: 820 pins over; r12: 7 pins at FF) | r14 sign-off, f1429bc |
| clock transition and port skew | 45 ps; 62.5 ps | clocks passes, 16 of 16 items: 38.2 ps of clock transition at TT, port skew 33.4 ps at SS | r14 sign-off, f1429bc |
| static IR drop | 2.5% per rail | 1.65% VDD, 2.09% VSS, 14.6 mV (estimate: SRAM power) (r10: 5.93%, 7.15%) | r14 sign-off, f1429bc |
| power | | 47.08 mW on the workload at TT, 30.2 mW of it in the SRAMs (estimate: SRAM power from the typical view and 0.6 mW each) | r14 sign-off, f1429bc |
| DRC, LVS, routing, equivalence, RTL match | pass | all pass | r14 sign-off, f1429bc |
| gate-level simulation | bench passes on both netlists | 24 of 24 | r14 sign-off, f1429bc |
| read_column_interval_cycles | at most 2.0 | 2.000 | bench +test=workload, b69a578 |
| idle_read_activate_cycles | at most 8 | 6 | bench +test=idle_read, b69a578 |
| bench (twelve runs) | BENCH PASS | all pass (signoff bench 16 of 16) | r14 sign-off |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | r14 sign-off |
| mutants | 85% of all, 70% in control | 30 of 30, 20 of 20 | r14 sign-off |
| placed instances | planned size, corrected to the measured one (specification, section 9.2) | plan 126,123 placed (109,887 synthesized); r14 126,234 placed and 132,534 final (`make cell-count`, as r12 and r13); first estimate about 50,000 | r10, b69a578; r14, f1429bc |
| queue depth | 24 to 48, nearest the plan | 24 | r01, r02 |
| synthesized cells | at most 150,000 (1.5 x 100,000) | 109,881 (sign-off's count) | r14 sign-off, f1429bc |
| area | | 12,886.6 um2 synthesized, 15,402.8 placed, 16,255.7 final, and six SRAMs of 102.1 um2 (LEF) | r14, f1429bc |
| outline | 2:1, long edge south, 54% start; die at most 27,210 um2 | die 233.25 x 116.63 um (27,204 um2), core 228.91 x 114.21 um; goals pass | r14 sign-off |
| floorplan and scan targets | every target of `make check-targets` | all met: 54.2% starting and 61.3% placed utilization, SRAM keep-outs 2% filled, 8 chains of 1,273 to 1,274 and 22 flip-flops | r14, f1429bc |
| early sign-off of the placed design | SIGNOFF PARTIAL, nothing failed | PARTIAL: lock, placement, constrained, exceptions, sdc pass | CI placement from a fresh clone, 611582e |
| scan shift simulation | every chain shifts | 8 of 8 chains pass on the final netlist (1,273 and 1,274 flip-flops, 22 in chain 7), and it fails on its bad input | r14 final, f1429bc |
| four-state cold start | no control output unknown | pass (and fails on its bad input) | r14, f1429bc |
| SLVT share | at most 35% | 12.1% of final cells (11.0% of area), 120 cells swapped to SLVT after routing (14 before the reroute, 106 after); 22.1% of synthesized cells | r14 final, f1429bc |
| clock trunks on M6 and M7 | trunk report | 93.1% of 8,699 um of trunk wire on M6 and M7; 15 of 242 trunk nets have wire below M6 beyond pin stubs (r10: 53 of 239, 81.3%; r11: 14; r13: 15) | r14 final, f1429bc |
| hand-off views | each read back once | 10 of 10 judged read-backs pass (`make handoff` in `make signoff`): GDS, LEF, the SS, TT and FF models, both netlists, SPEF with each SDC, the SDCs' sources, pin order; the SS model within 11.5 ps of flat timing; the SDCs stand alone, with the budget reference flip-flops of the final netlist; the trunk report is read by no tool; the GDS has no SRAM layout | r14 final, f1429bc |

**Towards release 1.1** (flow at e2300a5, not yet released; development
run r15, run record `runs/r15_trunks_eco.rst`, not a run of one commit):
the trunk guide step is in the flow and leaves 3 of 242 trunk nets failing
the trunk report (r14: 15); the post-route repair now reroutes only the nets
that it changed (850 of 132,450, drift 11.0 ps against r14's 39.2 ps) and
keeps every trunk wire; r15's final database gives SIGNOFF PASS (setup
+9.29 ps, hold +7.91 ps) with every project script passing but the trunk
report. Six attempts on the trunks are recorded; the design is not signed
off. CI took 2,558 s on the landing of a4c8f41, over its 1,200 s aim.

Closed in the design, in release 1.0 (run r14, one run of one commit): every
sign-off miss of r10, that is routed setup, test mode, data and clock
transition and IR drop. Open: clock trunk wire below M6 (DR-14, the
project's trunk report; three attempts in run record `runs/r12_trunks.rst`,
the last two not in the flow), which keeps the block from being signed off;
the GDS without SRAM layout and the figures that rest on the SRAMs'
typical-only views (estimates); the post-route reroute's setup drift of
39.2 ps, met only by threshold swaps. A whole `.ci/run` on an idle machine
took 1,190 s against CI's aim of 1,200 s (section below). The open items
with their figures are listed in `signoff/pending` and in the integration
notes, section 14.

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
swap and stitch, placement). The checks of the placed design then run side
by side, each beside its own run on a deliberately bad input: the flow check
on constraints, macros and supplies, `make check-targets` (utilization,
keep-outs, pin sides and layers, macro orientation, scan chains, routing
layers) and `signoff run --early`. CI places in a variant of its own without
the timing- and routability-driven passes of the global placer, which change
none of these checks. A whole `.ci/run`
from a fresh clone of 46bd95d with an empty HOME, on this machine with
nothing else running, took 1,190 s against CI's aim of 1,200 s: synthesis
8.0 minutes, floorplan 1.2, placement 7.2, and the checks of the placed
design, side by side with their bad-input runs (ba14aef), about 2.5. CI
itself took 1,237 s at fac5ee5, before the bad-input runs went side by
side. The margin to the aim is 10 s, so a slower CI machine may still miss
it. Each project check first proves that it fails on its
deliberately bad input in `tests/cases/`.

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
routed database: threshold swaps for setup and slew on the extracted wires,
then, for what they leave, cell repair and a detailed route of the nets that
it changed, with every other wire kept and the trunk wires held, and the
swaps again on the new wires (specification, section 10.4); `make eco-wires`
compares the wires before and after it. `make handoff` builds the hand-off views of the final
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
