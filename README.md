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

![Routed design](runs/mullein_dmc_route_r24_small.png)

Routed design of run r24 (the RTL of release 1.3 in the outline fixed at
RTL freeze, commit 3a9a9b4): the payload SRAMs against the west edge, the
tag SRAMs at the south edge between the tag and DFI pins, the wide
interfaces on the south edge, faults on the east, and clocks and scan on the
north. The placement with the units in colour is
`runs/mullein_dmc_units_r24.png`, and a larger routed picture
`runs/mullein_dmc_route_r24.png` (both written by `make picture` and
`make picture-units` on r24's databases and reduced with ImageMagick).

## Status

**Release 1.2** (commit 3aca9cf, release run r22, record
`runs/r22_release.rst`) is the last release: SIGNOFF PASS and SIGNOFF PASS
at the release bars, but not signed off, because the clock trunk report by
pin window fails (DR-14).

**Release 1.3 is not cut.** Its RTL repairs three faults of release 1.2:
the picker now holds back other column commands while a starved burst or a
preferred row-hit write waits on its data-bus distance, so bursts no longer
wait for ever behind a read stream and drains by watermark take effect; the
tRFCab of a REFab runs on through a core reset (a safe reset inside the core
reset, as at power-up, reloads it instead); and `req_ready` counts 8 free
entries beyond the packet in the pin registers, so four-burst requests fill
all 24 entries of each queue. Each repair has a bench check that fails on
the RTL of release 1.2 (run record r23, section 1). Run r24, one
`make -k signoff NUM_CORES=12` from a fresh clone of 3a9a9b4 with an empty
build folder, laid out that RTL in the outline fixed at RTL freeze. The
sign-off command gives **SIGNOFF FAIL on one item: the port skew of clk_core
at SS is 76.1 ps against 62.5 ps**, because the request port's registers in
the south-west corner are clocked through two repeaters that the tree's
repair added (run record r24, section 2). Every other check passes (27),
the die area goal among them (27,204 um2). The item is now listed in
`signoff/pending`, under which the sign-off command reads SIGNOFF OPEN, not
PASS. Its trunk repair stood down, so the trunk report fails
on 130 of 291 nets; commit 4238da3 mends the cause, not yet laid out (run
record r24, section 3). The earlier run r23 of the same RTL missed the die
area goal only (run record r23). The design counts as signed off only when
one `make signoff` gives SIGNOFF PASS and every project script passes. The
sign-off command judges clock slew at typical only and holds 75 ps on every
pin, so `make report-clock CLOCK_CHECK=1` (in `make signoff`) stands in for
the 45 ps at SS and FF. No ECO script or metal patch is left that this
layout does not use: the trunk repair and the post-route repair are stages
of `make signoff`, and `runs/r12_trunk_guides.patch` applies to 6cdff07.
Each figure below names the run and commit that made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup and hold after the tree | 0 ps slack at sign-off | setup +30.1 ps (aim of the 30 ps margin), hold +10.0 ps after 3,831 hold buffers (r23: 2,709) | r24, 3a9a9b4 |
| setup and hold after global-route repair | 0 ps slack at sign-off | setup +30.0 ps, hold +10.0 ps in the stage's log (r23: +30.2, +10.0) | r24, 3a9a9b4 |
| global route overflow | none before detailed routing | 0 | r24, 3a9a9b4 |
| detailed routing | no violation | 0 (40.2 min, 12 threads, 20.9 GB); 0 again after each of the two post-route repair routes; the trunk repair stood down, so the whole route's wires stand (run record r24, section 3) | r24, 3a9a9b4 |
| post-route repair | scripted stage of `make signoff` | round 1: 420 cells new or changed, 441 nets touched, 332 wires destroyed, 291 of 291 trunk wires held, 110 threshold swaps; round 2: 23 cells, 19 swaps; every trunk wire unchanged (`make eco-wires`) | r24, 3a9a9b4 |
| die area | at most 27,210 um2 (goal) | 27,204 um2 (233.25 x 116.63 um); r23: 27,494 um2 | r24 sign-off, 3a9a9b4 |
| sign-off setup, func | 0 ps at SS, TT, FF | +11.27 ps at SS (+282.6 TT, +352.9 FF) (r23: +10.48 ps) | r24 sign-off, 3a9a9b4 |
| sign-off, scan_shift | 0 ps | slack passes in both modes at every corner (+1,073.4 ps setup at SS), with the reasoned removal exception at the reset synchronizers (c508c7b) | r24 sign-off, 3a9a9b4 |
| sign-off hold, both modes | 0 ps | +9.82 ps at FF (r23: +10.06 ps) | r24 sign-off, 3a9a9b4 |
| sign-off, data transition and load | 75 ps | electrical passes, 13 of 13 items | r24 sign-off, 3a9a9b4 |
| clock transition and port skew | 45 ps; 62.5 ps | **missed**: clocks 15 of 16 items; 39.1 ps of clock transition at TT passes, port skew 76.1 ps at SS with 41 of 129 port registers over (r23: 56.2 ps) | r24 sign-off, 3a9a9b4 |
| clock transition at SS and FF | 45 ps on clock nets | met: 0 of 11,268 clock-net pins over, worst 41.2 ps at SS and 39.4 ps at FF (`make report-clock CLOCK_CHECK=1`; DR-11) | r24 final, 3a9a9b4 |
| static IR drop | 2.5% per rail | 2.10% worst rail, 14.7 mV (estimate: SRAM power) | r24 sign-off, 3a9a9b4 |
| power | | 47.70 mW on the workload at TT, 30.2 mW of it in the SRAMs (estimate: SRAM power from the typical view and 0.6 mW each) | r24 sign-off, 3a9a9b4 |
| DRC, LVS, routing, equivalence, RTL match, crossings | pass | all pass | r24 sign-off, 3a9a9b4 |
| gate-level simulation | bench passes on both netlists | 24 of 24 (three random starts and all ones) | r24 sign-off, 3a9a9b4 |
| read_column_interval_cycles | at most 2.0 | 2.000 | bench +test=workload, 4690ccc |
| idle_read_activate_cycles | at most 8 | 6 | bench +test=idle_read, 4690ccc |
| bench (twelve runs) | BENCH PASS | all pass (signoff bench 16 of 16), 39.1 s of simulation at 4690ccc, 41 s in r24's sign-off | 4690ccc; r24 sign-off, 3a9a9b4 |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 4690ccc; r24 sign-off, 3a9a9b4 |
| mutants | 85% of all, 70% in control | 30 of 30, 20 of 20 | 4690ccc; r24 sign-off, 3a9a9b4 |
| placed instances | planned size, corrected to the measured one (specification, section 9.2) | plan 126,123 placed; r24 127,940 placed and 135,139 final (`make cell-count`; r23: 127,880 and 134,970) | r10, b69a578; r24, 3a9a9b4 |
| queue depth | 24 to 48, nearest the plan | 24; four-burst requests fill all 24 entries of each queue, single-burst requests at most 18 (`+test=config`); at QUEUE_DEPTH 48 all 48 (`make depth48`) | r01, r02; bench and `make depth48` at 4690ccc |
| synthesized cells | at most 150,000 (1.5 x 100,000) | 111,397 (sign-off's count) | r24 sign-off, 3a9a9b4 |
| area | | 13,534.8 um2 synthesized, 16,548.8 final, and six SRAMs of 102.1 um2 (LEF) | r24, 3a9a9b4 |
| outline | 2:1, long edge south, 54% start; die at most 27,210 um2 | 233.25 x 116.63 um, 54.8% start (set outright since 25e096f) | r24, 3a9a9b4 |
| floorplan and scan targets | every target of `make check-targets` | all met: 54.8% starting and 62.0% placed utilization, 8 chains of 1,273 to 1,274 and 22 flip-flops | r24, 3a9a9b4 |
| early sign-off of the placed design | SIGNOFF PARTIAL, nothing failed | PARTIAL: lock, placement, constrained, exceptions, sdc pass | CI placement from a fresh clone, 611582e |
| scan shift simulation | every chain shifts | SCAN PASS on the final netlist, 8 chains | r24 final, 3a9a9b4 |
| four-state cold start | no control output unknown | pass, with both resets held for the power-up minimum (and fails on its bad input) | r24, 3a9a9b4 |
| SLVT share | at most 35% | 9.7% of final cells (9.0% of area) | r24 final, 3a9a9b4 |
| clock trunks on M6 and M7 | trunk report: below M6 only inside 0.6 um pin windows | **missed**: 130 of 291 trunk nets with shapes outside their windows, 163.0 um below M6 outside windows, 93.4% of 8,704.5 um of trunk wire on M6 and M7, since the trunk repair stood down (r23: 40 of 304; r22: 48 of 297) | r24 final, 3a9a9b4 |
| hand-off views | each read back once | 10 of 10 judged read-backs pass (`make handoff` in `make signoff`); the SS model within 12.5 ps of flat timing on every port check; the GDS has no SRAM layout | r24 final, 3a9a9b4 |

Closed in the design: in releases 1.0 and 1.1 every sign-off miss of r10
(routed setup, test mode, data transition, clock transition at typical, IR
drop) and the post-route repair's drift; in release 1.2 the clock
transition at SS and FF (DR-11), the routing, DRC and data-slew misses of
r18, and the trunk wires that r18's post-route repair changed; in the RTL
after release 1.2 the three faults above, and in the flow after r23 the
die area (outline fixed at RTL freeze, met in r24). Open: the port skew of
clk_core in r24 (76.1 ps of 62.5), so release 1.3 is not cut; clock trunk
wire below M6 outside pin windows (DR-14; 130 of 291 nets in r24, whose
trunk repair stood down; the mend of 4238da3 not yet laid out); the
reference model's acceptance and starvation are simplified against the RTL
(model README); the depth-48 runs stand outside CI; the GDS without SRAM
layout and the figures that rest on the SRAMs' typical-only views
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
