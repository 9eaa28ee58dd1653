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

![Routed design](runs/mullein_dmc_route_r28_small.png)

Routed design of run r28 (the RTL of release 1.3 with the power-up repair,
commit 789f33a, in the outline fixed at RTL freeze): the payload SRAMs
against the west edge, the tag SRAMs at the south edge between the tag and
DFI pins, the wide interfaces on the south edge, faults on the east, and
clocks and scan on the north. The placement with the units in colour is
`runs/mullein_dmc_units_r28.png`, and a larger routed picture
`runs/mullein_dmc_route_r28.png` (both written by `make picture` and `make
picture-units` on r28's databases, the routed one reduced with ImageMagick).

## Status

**Release 1.2** (commit 3aca9cf, release run r22, record
`runs/r22_release.rst`) is the last release: SIGNOFF PASS and SIGNOFF PASS
at the release bars, but not signed off, because the clock trunk report by
pin window fails (DR-14).

**Release 1.3 is not cut.** Its RTL repairs five faults of release 1.2:
the picker now holds back other column commands while a starved burst or a
preferred row-hit write waits on its data-bus distance, so bursts no longer
wait for ever behind a read stream and drains by watermark take effect; the
tRFCab of a REFab runs on through a core reset, and while a safe reset is in
effect inside the core reset both copies hold the largest tRFCab instead of
dropping it (2b00b2d); that safe reset is seen in clk_core from the second
stage of its synchronizer, inside the shortest legal power-up, and also
grants the clear of the fault flags (f7fefe5, 0b822d2); and `req_ready`
counts 8 free entries beyond the packet in the pin registers, so
four-burst requests fill all 24 entries of each queue. Each repair has a
check that fails on the RTL before it (run records r23, r25 and r26).

Run r28 lays out that RTL in one `make -k signoff NUM_CORES=12` from a fresh
clone with an empty build folder (run record r28): its synthesis, floorplan
and placement ran from f1d8e0c, its tree stage and later from 6946c0e, which
moves the driver of a clock net that the tree step can neither size nor
split halfway towards its loads, and its trunk repair from aa2c74f and
789f33a, which route the nets that the scratch route leaves outside their
windows again in groups whose windows do not meet, and act once on a marker
that names alone a net that a mend has already routed again. Within the make
the sign-off command, run from 6fe8733 after the project's scripts, with
every row of `signoff/pending` true of r28, gives **SIGNOFF PASS** (28
passed). `make report-clock CLOCK_CHECK=1` finds no clock-net pin over 45 ps
at SS (worst 40.6 ps) or FF (38.4 ps), and `make gds-rules`, which now holds
an M2 or M3 gap between an edge under 24 nm and one of 24 to 36 nm to 31 nm
(kit M1.S.5), finds no marker over the whole die. The clock trunk report
fails on 26 of 293 nets (DR-14), within the 48 nets of release 1.2. `make
check-targets`, `make cell-count`, `make fourstate`, the scan shift
simulation, `make eco-wires` and `make handoff` pass. Release 1.3 is not
cut, since the trunk report fails and the sign-off command has not been run
at the release bars on r28. The design counts as signed off only when one
`make signoff` gives SIGNOFF PASS and every project script passes. The
sign-off command judges clock slew at typical only and holds 75 ps on every
pin, so `make report-clock CLOCK_CHECK=1` (in `make signoff`) stands in for
the 45 ps at SS and FF; its DRC reads a draw of windows, so `make gds-rules`
stands in for the two families of rules below over the whole die
(`signoff/pending`, row `drc_whole_die`). No ECO script or metal patch is
left that this layout does not use: the trunk repair and the post-route
repair are stages of `make signoff`, and `runs/r12_trunk_guides.patch`
applies to 6cdff07.

Each figure below comes from run r28 (789f33a; run record
`runs/r28_release.rst`) unless the row names another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup and hold after the tree | 0 ps slack at sign-off | setup +30.9 ps at the end of the stage's repair (its margin 30 ps); 1,996 hold buffers for 1,605 endpoints with hold misses | r28 |
| setup and hold after global-route repair | 0 ps slack at sign-off | setup +30.1 ps, hold +10.0 ps in the stage's log | r28 |
| global route overflow | none before detailed routing | 0 | r28 |
| detailed routing | no violation | 0 (38.5 min, 12 threads); 0 again after the post-route repair's route; the trunk repair stands after three mends (run record r28, section 2) | r28 |
| post-route repair | scripted stage of `make signoff` | round 1: 427 cells new or changed, 363 nets touched, setup from +3.22 to +10.21 ps and 44 slew misses to 1 by the flow's own figure; round 2: nothing to repair; every trunk wire unchanged (`make eco-wires`) | r28 |
| die area | at most 27,210 um2 (goal) | 27,204 um2 (233.25 x 116.63 um) | r28 sign-off |
| sign-off setup, func | 0 ps at SS, TT, FF | +10.21 ps at SS (+305.8 TT, +379.9 FF) | r28 sign-off |
| sign-off, scan_shift | 0 ps | slack passes in both modes at every corner (+1,078.6 ps setup at SS), with the reasoned removal exception at the reset synchronizers (c508c7b) | r28 sign-off |
| sign-off hold, both modes | 0 ps | +10.06 ps at FF | r28 sign-off |
| sign-off, data transition and load | 75 ps | met on every item (worst 73.2 ps at SS, `dp_rd_valid`) | r28 sign-off |
| clock transition and port skew | 45 ps; 62.5 ps | met: 37.8 ps of clock transition at TT, port skew of clk_core 18.6 ps at SS in func; clock skew 78.4 ps | r28 sign-off |
| clock transition at SS and FF | 45 ps on clock nets | met: 0 of 11,226 clock-net pins over, worst 40.6 ps at SS and 38.4 ps at FF (`make report-clock CLOCK_CHECK=1`; DR-11) | r28 final |
| static IR drop | 2.5% per rail | 2.10% worst rail, 14.7 mV (estimate: SRAM power) | r28 sign-off |
| power | | 47.52 mW on the workload at TT, 30.2 mW of it in the SRAMs (estimate: SRAM power from the typical view and 0.6 mW each) | r28 sign-off |
| DRC, LVS, routing, equivalence, RTL match, crossings | pass | all pass; DRC on 58 of 288 windows (101,862 markers in rules that stock blocks break, not judged), and on 58 others with `--seed 2` | r28 sign-off |
| gate-level simulation | bench passes on both netlists | 24 of 24 (three random starts and all ones) | r28 sign-off |
| read_column_interval_cycles | at most 2.0 | 2.000 | bench +test=workload; r28 sign-off |
| idle_read_activate_cycles | at most 8 | 6 | bench +test=idle_read; r28 sign-off |
| bench (twelve runs) | BENCH PASS | all pass (signoff bench 16 of 16); 36.6 s of simulation | r28 sign-off |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | r28 sign-off |
| mutants | 85% of all, 70% in control | all of the drawn mutants killed (30 of 30, control 20 of 20); a hand-made mutant of the checker's hold after both resets is caught only by `make whitebox` (outside CI) | r28 sign-off |
| placed instances | planned size, corrected to the measured one (specification, section 9.2) | plan 126,123 placed (r10, b69a578); 126,222 placed and 131,990 final (`make cell-count`) | r28 |
| queue depth | 24 to 48, nearest the plan | 24; four-burst requests fill all 24 entries of each queue, single-burst requests at most 18 (`+test=config`); at QUEUE_DEPTH 48 all 48 (`make depth48`) | r01, r02; bench at 0b822d2, `make depth48` at the RTL of f7fefe5 |
| synthesized cells | at most 150,000 (1.5 x 100,000) | 109,995 (sign-off's count) | r28 sign-off |
| area | | 12,931.8 um2 synthesized, 16,254.1 final, and six SRAMs of 102.1 um2 (LEF) | r28 |
| outline | 2:1, long edge south, 54% start; die at most 27,210 um2 | 233.25 x 116.63 um, 54.4% start (set outright since 25e096f) | r28 |
| floorplan and scan targets | every target of `make check-targets` | all met: 54.4% starting and 61.3% placed utilization | r28 |
| early sign-off of the placed design | SIGNOFF PARTIAL, nothing failed | PARTIAL: lock, placement, constrained, exceptions, sdc pass | CI placement from a fresh clone, 0b822d2 |
| scan shift simulation | every chain shifts | SCAN PASS on the final netlist, 8 chains | r28 final |
| four-state cold start | no control output unknown | pass at the shortest legal power-up (`rst_core_n` 4 clk_core cycles, released first); fails on its bad input and on the RTL of e150227 | `make fourstate` in r28 |
| SLVT share | at most 35% | 11.4% of final cells (10.5% of area) | r28 final |
| clock trunks on M6 and M7 | trunk report: below M6 only inside 0.6 um pin windows | **missed**: 26 of 293 trunk nets with shapes outside their windows, 58.0 um below M6 outside windows, 94.3% of 8,954.6 um of trunk wire on M6 and M7, within the 48 nets of release 1.2 (DR-14) | r28 final |
| hand-off views | each read back once | 10 of 10 judged read-backs pass (`make handoff`); the SS model within 11.5 ps of flat timing on every judged port check; the GDS has no SRAM layout | r28 final |
| kit rules in the GDS (M4 to M7 widths, M2 and M3 gaps) | no marker over the whole die | 0 markers (`make gds-rules`) | r28 final |

Closed in the design: in releases 1.0 to 1.2 every sign-off miss of r10
and r18 (routed setup, test mode, data transition, clock transition at
typical and at SS and FF, IR drop, routing and DRC) and the post-route
repair's drift and trunk-wire changes; in the RTL after release 1.2 the
five faults above; in the flow since, the die area (outline fixed at RTL
freeze), the port skew (tree step of ec0ef5f), the trunk repair's
stand-downs (ab619af, 789f33a), the data transition of r26, the M7.W.3
break at the clock pins, the VSS pads' gap to the M3 tracks, and the clock
transition at SS of r27's trunk net (6946c0e).
Open: clock trunk wire below M6 outside pin windows (DR-14; 26 of 293 nets
in r28), so release 1.3 is not cut; the sign-off command's DRC reads a draw
of windows and its deck misses two families of the kit's rules, for which
`make gds-rules` stands in over the whole die while the deck's other rules
stand checked in the drawn windows only; the router may leave 18 nm corner
gaps where the corners of two shapes on neighbouring tracks nearly meet (a
probe of r27's routed database before its trunk repair found five, none in
its final GDS; r28 was not probed; `make gds-rules` finds none in r28's
final GDS), and no rule in the flow prevents them; the checker's own tRFCab
hold after both resets is tested only by `make whitebox`, outside CI and
sign-off, because the bench may not reach inside the design; the power-up
repair is tested by the four-state cold start at one clock phase and one
release order, and the sign-off bench has no case for it; the reference
model's acceptance and starvation are simplified against the RTL (model
README); the depth-48 and white-box runs stand outside CI; the GDS without
SRAM layout and the figures that rest on the SRAMs' typical-only views
(estimates).
The open items with their figures are listed in `signoff/pending` and in
the integration notes, section 14.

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
none of these checks. `make gds-rules-test` runs beside them. A whole `.ci/run`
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

`make whitebox` builds the bench under Verilator with `DMC_WHITE_BOX`
defined, which adds a case to `+test=reset_safe` that clears the
scheduler's rank-0 tRFCab counter after both resets and needs the checker
to block the command that follows. The sign-off bench may not reach inside
the design, so this case stands outside sign-off and CI (about nine
minutes of build). It first fails on a copy of the RTL whose checker holds
255 in place of 511 during a safe reset.

Two simulations under Icarus Verilog stand beside the test command.
`make fourstate` starts the RTL, as Yosys elaborates it into plain Verilog,
from unknown flip-flops in the shortest legal power-up (`rst_core_n` held
4 clk_core cycles and released first) and fails when a control output is
unknown, a fault output is not 0 after reset, or a rank's first commands
are not PREab, CAS and REFab. `make scan-sim ODB=...` writes the netlist of a
placed or final database, traces its eight scan chains there and shifts a
pseudo-random pattern through each of them. Each first fails on its bad input:
RTL whose checker block flag has lost its reset, and a netlist with one chain
cut and another one flip-flop short.

`make gds-rules` (in `make signoff`) measures two families of the kit's
rules over the whole die of the final GDS (`flow/gds_rules.py`). The sign-off
command runs the flow's KLayout deck on a sample of 10 um windows, and that
deck does not measure either family in full: the width of M4 to M7 shapes
across their layer's direction, which may not be an even multiple of the
layer's minimum width (Mn.W.3; the deck sees it only on pieces shorter
than the layer's maximum width along the direction), and the M2 and M3 gaps
by the lengths of the facing edges (Mn.S.1 to Mn.S.5: 18 nm between edges
over 36 nm, 25 nm where one is over 36 nm, 27 nm between edges of 24 to
36 nm, 31 nm where both are 24 nm or less or one is under 24 nm and the
other 24 to 36 nm; the deck keeps a marker only where it touches no edge of
another length class, so it reports neither the gap between two wire ends
nor the one between two wires' whole sides). Edges that are parallel but do not overlap are held to the corner
rule (Mn.S.6, 20 nm), which the check measures too. It reads pin shapes as
well. It first fails on the broken layout of
`tests/cases/gds_rules_cases.py`, one shape or pair for each rule, and passes
its clean layout (`make gds-rules-test`, in CI); the flow's deck, run on that
broken layout with KLayout, reports one of its fourteen markers, the corner
gap.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make report-timing` (`TIMING_PROPAGATED=1` after the tree),
`make report-clock` (latency, skew and clock transition, one corner a
session, with each clock net's driver, loads, capacitance, wire and
transition; with `CLOCK_CHECK=1`, as `make signoff` runs it on the final
database, it fails where a clock-net pin is over 45 ps), `make trunk-report`
(clock trunk wire by clock and layer on a routed database, judged by pin
window, with its bad input), `make trunk-repair` (the trunk repair on
`5_route.odb`, once for each detailed route: windows that meet parted,
the nets left outside their windows routed again in groups whose windows
do not meet, a group to a session, and the router's rule check after the
splice), `make cell-count` (instances, area and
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
section 13). `make signoff` builds to GDS and views, runs the project's own
scripts on the final database and the hand-off, and then every check of
the command in both modes with `--record`, which writes `runs/signoff.csv`. Build
results go to `build/`, which may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, packets, commands, rules), design review, integration notes |
| `rtl/` | SystemVerilog of every unit, one module per file, top `mullein_dmc` |
| `sim/` | simulation model of the register-file macro |
| `tb/` | self-checking testbench with its LPDDR5 protocol monitor, memory model and data-path model |
| `tests/cases/` | the LPDDR5-6400 timing set of the tests and the bad inputs of the project's checks |
| `tests/fourstate/`, `tests/scan/`, `tests/depth48/`, `tests/whitebox/` | four-state cold-start and scan shift simulations, bench runs at a queue depth of 48, the white-box bench case |
| `model/` | Murphi models of the request protocol and of the S2 to S4 pipeline, Python reference model |
| `constraints/` | SDC of the func and scan_shift modes and the grade script |
| `flow/` | flow settings and Tcl: floorplan, pins, macros, power grid, scan, placement, checks and reports |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and the layout picture |
