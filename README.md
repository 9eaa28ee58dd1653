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

![Routed design](runs/mullein_dmc_route_r22_small.png)

Routed design of release run r22 (release 1.2, frozen RTL of commit
b69a578): the payload SRAMs against the west edge, the tag SRAMs at the
south edge between the tag and DFI pins, the wide interfaces on the south
edge, faults on the east, and clocks and scan on the north. The placement
with the units in colour is `runs/mullein_dmc_units_r22.png`, and a larger
routed picture `runs/mullein_dmc_route_r22.png` (both written by
`make picture` and `make picture-units` on r22's databases; the two routed
pictures are that picture reduced with ImageMagick).

## Status

**Release 1.2** is cut from commit 3aca9cf, and its run is r22: one
`make -k signoff NUM_CORES=12` from a fresh clone of 3aca9cf with an empty
build folder and no change to the clone while it ran (run record
`runs/r22_release.rst`; pictures `runs/mullein_dmc_route_r22(_small).png`
and `runs/mullein_dmc_units_r22.png`). The sign-off command gives
**SIGNOFF PASS** on r22's final database (28 checks passing, six not
applicable; figures in `runs/signoff.csv`, commit a939b71), and
`signoff run --release` on the same database gives SIGNOFF PASS at the
release bars (29 checks passing, the record check among them). The
clock tree held net by net meets the requirements' 45 ps of clock
transition at SS and FF (DR-11). One of the project's own scripts fails in
that run: the clock trunk report by pin window, on 48 of 297 trunk nets,
after three attempts with their records (`runs/r18_tree_windows.rst`,
`runs/r20_trunk_parted.rst`; DR-14). The design counts as signed off only
when one `make signoff` gives SIGNOFF PASS and every project script passes,
so **release 1.2 is not signed off**, and neither are releases 1.1
(ff03c1c, run r16) and 1.0 (f1429bc, run r14), which stay buildable from
their commits. The sign-off command judges clock slew at typical only (its
clocks check) and holds 75 ps on every pin in its electrical check, so
`make report-clock CLOCK_CHECK=1` (in `make signoff`) stands in for the
45 ps at SS and FF. The RTL is frozen at b69a578. Each figure below names
the run and commit that made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup and hold after the tree | 0 ps slack at sign-off | setup +30.6 ps (aim of the 30 ps margin), hold +10.0 ps after 2,877 hold buffers (placement parasitics; r16); with the tree held net by net, 2,674 hold buffers in r18 and r22 | r12, 6cdff07; r16, ff03c1c; r22, 3aca9cf |
| setup and hold after global-route repair | 0 ps slack at sign-off | setup +29.7 ps, hold +10.0 ps in the stage's log (global-route parasitics), the same as r18's (r18 by `make report-timing`: +30.3 ps) | r22, 3aca9cf; r18, f7d05ca |
| global route overflow | none before detailed routing | 0 | r22, 3aca9cf |
| detailed routing | no violation | 0 (42.8 min, 12 threads, 20.7 GB); after the trunk repair, no marker of the router's check on a net that it changed; 0 again after each of the two post-route repair routes | r22, 3aca9cf |
| post-route repair | scripted stage of `make signoff` | round 1: 555 cells new or changed, 580 nets touched, 405 wires destroyed, 297 of 297 trunk wires held; 102 threshold swaps after its route left 20 pins over 73 ps, so a second round ran (74 cells, 16 wires) and left no setup or slew miss; every trunk wire unchanged (`make eco-wires`; r18: 2 changed) | r22, 3aca9cf |
| sign-off setup, func | 0 ps at SS, TT, FF | +1.11 ps at SS (+271.7 TT, +363.0 FF) (r16: +9.29 ps; r10: -31.2 ps on 88 endpoints) | r22 sign-off, 3aca9cf |
| sign-off, scan_shift | 0 ps | slack passes in both modes at every corner (+1,024.4 ps setup at SS), with the reasoned removal exception at the reset synchronizers (c508c7b) | r22 sign-off, 3aca9cf |
| sign-off hold, both modes | 0 ps | +10.0 ps at FF (r16: +7.91 ps) | r22 sign-off, 3aca9cf |
| sign-off, data transition and load | 75 ps | electrical passes, 13 of 13 items, at most 70.4 ps (r18: 8 pins over; r10: 820 pins over) | r22 sign-off, 3aca9cf |
| clock transition and port skew | 45 ps; 62.5 ps | clocks passes, 16 of 16 items: 35.1 ps of clock transition at TT, port skew 55.0 ps at SS (r16: 33.6 ps) | r22 sign-off, 3aca9cf |
| clock transition at SS and FF | 45 ps on clock nets | **met**: 0 of 11,293 clock-net pins over, worst 43.9 ps at SS and 38.7 ps at FF (`make report-clock CLOCK_CHECK=1`, which the sign-off command does not replace there; DR-11); release 1.1 missed it (189 pins over at SS, worst 56.4 ps) | r22 final, 3aca9cf; r16 final, ff03c1c |
| static IR drop | 2.5% per rail | 1.65% VDD, 2.09% VSS, 14.6 mV (estimate: SRAM power) (r10: 5.93%, 7.15%) | r22 sign-off, 3aca9cf |
| power | | 47.28 mW on the workload at TT, 30.2 mW of it in the SRAMs (estimate: SRAM power from the typical view and 0.6 mW each) | r22 sign-off, 3aca9cf |
| DRC, LVS, routing, equivalence, RTL match | pass | all pass (r18: routing and DRC failed at the trunk repair's wires) | r22 sign-off, 3aca9cf |
| gate-level simulation | bench passes on both netlists | 24 of 24 | r22 sign-off, 3aca9cf |
| read_column_interval_cycles | at most 2.0 | 2.000 | bench +test=workload, 4690ccc |
| idle_read_activate_cycles | at most 8 | 6 | bench +test=idle_read, 4690ccc |
| bench (twelve runs) | BENCH PASS | all pass (signoff bench 16 of 16) | r22 sign-off |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | r22 sign-off |
| mutants | 85% of all, 70% in control | 30 of 30, 20 of 20 | r22 sign-off |
| placed instances | planned size, corrected to the measured one (specification, section 9.2) | plan 126,123 placed (109,887 synthesized); r22 126,234 placed and 132,793 final (`make cell-count`; r16: 132,533); first estimate about 50,000 | r10, b69a578; r22, 3aca9cf |
| queue depth | 24 to 48, nearest the plan | 24; four-burst requests fill all 24 entries of each queue, single-burst requests at most 18 (`+test=config`); at QUEUE_DEPTH 48 all 48 (`make depth48`) | r01, r02; bench and `make depth48` at 4690ccc |
| synthesized cells | at most 150,000 (1.5 x 100,000) | 109,881 (sign-off's count) | r22 sign-off, 3aca9cf |
| area | | 12,886.6 um2 synthesized, 15,402.8 placed, 16,299.8 final, and six SRAMs of 102.1 um2 (LEF) | r22, 3aca9cf |
| outline | 2:1, long edge south, 54% start; die at most 27,210 um2 | die 233.25 x 116.63 um (27,204 um2), core 228.91 x 114.21 um; goals pass | r22 sign-off |
| floorplan and scan targets | every target of `make check-targets` | all met: 54.2% starting and 61.3% placed utilization, SRAM keep-outs 2% filled, 8 chains of 1,273 to 1,274 and 22 flip-flops | r22, 3aca9cf |
| early sign-off of the placed design | SIGNOFF PARTIAL, nothing failed | PARTIAL: lock, placement, constrained, exceptions, sdc pass | CI placement from a fresh clone, 611582e |
| scan shift simulation | every chain shifts | SCAN PASS on the final netlist, 8 chains (1,273 and 1,274 flip-flops, 22 in chain 7), and it fails on its bad input | r22 final, 3aca9cf |
| four-state cold start | no control output unknown | pass (and fails on its bad input) | r22, 3aca9cf |
| SLVT share | at most 35% | 12.0% of final cells (10.9% of area); 22.1% of synthesized cells | r22 final, 3aca9cf |
| clock trunks on M6 and M7 | trunk report: below M6 only inside 0.6 um pin windows (since 005fe62; release 1.1 judged a 2.0 um rule) | **missed**: 48 of 297 trunk nets with shapes outside their windows, 43.0 um below M6 outside windows, 94.6% of 9,671.0 um of trunk wire on M6 and M7, after three attempts (r16 by the same report: 112 of 242; r18: 70 of 297) | r22 final, 3aca9cf |
| hand-off views | each read back once | 10 of 10 judged read-backs pass (`make handoff` in `make signoff`): GDS, LEF, the SS, TT and FF models, both netlists, SPEF with each SDC, the SDCs' sources, pin order; the SS model within 11.5 ps of flat timing on judged arcs (12.5 ps allowed); the SDCs stand alone, with the budget reference flip-flops of the final netlist; the trunk report is read by no tool; the GDS has no SRAM layout | r22 final, 3aca9cf |

**Runs after release 1.1**: run r18 (f7d05ca, one `make -k signoff` from a
fresh clone, run record `runs/r18_tree_windows.rst`) first met the 45 ps
clock transition at SS and FF with the tree held net by net, but gave
SIGNOFF FAIL (routing and DRC at the wires of its trunk repair by pin
window, data slew after its post-route repair) and changed 2 trunk wires;
development run r19 took its wires through one more repair round.
Development runs r20 and r21 (run record `runs/r20_trunk_parted.rst`) took
r18's databases through the trunk repair of 3aca9cf (windows that meet
parted, the router's rule check in strips and a mend of the nets it marks:
48 of 297 nets failing, no marker on a changed net) and through the
post-route repair of f5aa34e (a clock gate keeps its wires when only its
enable is rewired: every trunk wire unchanged). Run r22 is the release run
of 1.2, above; its post-route repair ran a second round, the trigger of
983b6a1 in a flow run for the first time.

Closed in the design: in releases 1.0 and 1.1 every sign-off miss of r10
(routed setup, test mode, data transition, clock transition at typical, IR
drop) and the post-route repair's drift; in release 1.2 the clock
transition at SS and FF (DR-11), the routing, DRC and data-slew misses of
r18, and the trunk wires that r18's post-route repair changed. Open: clock
trunk wire below M6 outside pin windows (DR-14; 48 of 297 nets in r22 after
three attempts); setup at SS of +1.11 ps and port skew of 55.0 ps of 62.5,
little room; one clock-net pin 1.1 ps under 45 ps at SS; the GDS without
SRAM layout and the figures that rest on the SRAMs' typical-only views
(estimates). The open items with their figures are listed in
`signoff/pending` and in the integration notes, section 14.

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
side, 2,558 s at a4c8f41 and 889 s at ff03c1c, so its time depends on the
CI machine more than on the project. Each project check first proves that it fails on its
deliberately bad input in `tests/cases/`.

`make depth48` builds copies of the RTL and the testbench with a queue depth
of 48 under Verilator, with the sign-off command's options, and runs
`+test=config` (each queue filled to 48 by four-burst requests) and
`+test=ordering` (drains at the reset watermarks of 24 and 6) there. The
bench may not override the depth, so this stands beside the test command;
the build takes about nine minutes and is not in CI. It fails on the RTL of
release 1.2 (`DEPTH48_RTL=folder`), first on the testbench's flow-control
check; that RTL stops four-burst requests at 44 of 48 entries.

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
session, with each clock net's driver, loads, capacitance, wire and
transition; with `CLOCK_CHECK=1`, as `make signoff` runs it on the final
database, it fails where a clock-net pin is over 45 ps), `make trunk-report`
(clock trunk wire by clock and layer on a routed database, judged by pin
window, with its bad input), `make trunk-repair` (the trunk repair on
`5_route.odb`, once for each detailed route: windows that meet parted, and the router's rule check after the splice), `make cell-count` (instances, area and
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
| `tests/fourstate/`, `tests/scan/`, `tests/depth48/` | four-state cold-start and scan shift simulations, bench runs at a queue depth of 48 |
| `model/` | Murphi models of the request protocol and of the S2 to S4 pipeline, Python reference model |
| `constraints/` | SDC of the func and scan_shift modes and the grade script |
| `flow/` | flow settings and Tcl: floorplan, pins, macros, power grid, scan, placement, checks and reports |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and the layout picture |
