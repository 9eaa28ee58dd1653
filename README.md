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

![Routed design](runs/mullein_dmc_route_r25_small.png)

Routed design of run r25 (the repaired RTL of release 1.3, commit 2b00b2d,
with the tree step of ec0ef5f, in the outline fixed at RTL freeze): the
payload SRAMs against the west edge, the tag SRAMs at the south edge
between the tag and DFI pins, the wide interfaces on the south edge, faults
on the east, and clocks and scan on the north. The placement with the units
in colour is `runs/mullein_dmc_units_r25.png`, and a larger routed picture
`runs/mullein_dmc_route_r25.png` (both written by `make picture` and
`make picture-units` on r25's databases and reduced with ImageMagick).

## Status

**Release 1.2** (commit 3aca9cf, release run r22, record
`runs/r22_release.rst`) is the last release: SIGNOFF PASS and SIGNOFF PASS
at the release bars, but not signed off, because the clock trunk report by
pin window fails (DR-14).

**Release 1.3 is not cut.** Its RTL repairs four faults of release 1.2:
the picker now holds back other column commands while a starved burst or a
preferred row-hit write waits on its data-bus distance, so bursts no longer
wait for ever behind a read stream and drains by watermark take effect; the
tRFCab of a REFab runs on through a core reset, and while a safe reset is in
effect inside the core reset both copies hold the largest tRFCab instead of
dropping it (2b00b2d), so no reset length is needed for T16; and
`req_ready` counts 8 free entries beyond the packet in the pin registers, so
four-burst requests fill all 24 entries of each queue. Each repair has a
bench check that fails on the RTL before it (run records r23 and r25).

Run r25 laid out that RTL with a tree step that keeps the post-tree
long-net repair's repeaters only at the top of each tree (ec0ef5f), in one
clone and empty build folder started twice: the first start (2b00b2d) was
stopped in global route, the second kept its synthesis and placement and
ran from the tree. The sign-off command, run from a clone of 6a5b9c7 (same
RTL and flow, with the bench for that repair) on r25's build, meets every limit; the
port skew of clk_core at SS is 11.5 ps against 62.5 ps (r24: 76.1 ps). Its
only failure was the pending row of that item, which fe8b07b removes.
From a fresh clone of fe8b07b on the same build, `signoff run --release` gives **SIGNOFF PASS** at the release bars (29
passed, nothing open).
The trunk repair stood down again, on one net's own M6 spacing marker, so
the clock trunk report fails on 135 of 296 nets, against the 48 of 297 of
release 1.2 (run record r25, section 3). The design counts as signed off
only when one `make signoff` gives SIGNOFF PASS and every project script
passes. The sign-off command judges clock slew at typical only and holds
75 ps on every pin, so `make report-clock CLOCK_CHECK=1` (in `make
signoff`) stands in for the 45 ps at SS and FF. No ECO script or metal
patch is left that this layout does not use: the trunk repair and the
post-route repair are stages of `make signoff`, and
`runs/r12_trunk_guides.patch` applies to 6cdff07.
Each figure below names the run and commit that made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup and hold after the tree | 0 ps slack at sign-off | hold +10.0 ps after 2,137 hold buffers (r24: 3,831); the stage's setup figure not read for r25 | r25, 2b00b2d + ec0ef5f |
| setup and hold after global-route repair | 0 ps slack at sign-off | setup +30.6 ps, hold +10.0 ps in the stage's log (r24: +30.0, +10.0) | r25, 2b00b2d + ec0ef5f |
| global route overflow | none before detailed routing | 0 | r25, 2b00b2d + ec0ef5f |
| detailed routing | no violation | 0 (37.6 min, 12 threads); 0 again after each of the two post-route repair routes; the trunk repair stood down, so the whole route's wires stand (run record r25, section 3) | r25, 2b00b2d + ec0ef5f |
| post-route repair | scripted stage of `make signoff` | round 1: 344 cells new or changed, 315 nets touched, 232 wires destroyed, 296 of 296 trunk wires held; round 2 (9 slew misses left): 25 cells, 14 swaps; every trunk wire unchanged (`make eco-wires`) | r25, 2b00b2d + ec0ef5f |
| die area | at most 27,210 um2 (goal) | 27,204 um2 (233.25 x 116.63 um) | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| sign-off setup, func | 0 ps at SS, TT, FF | +10.55 ps at SS (+324.1 TT, +388.5 FF) (r24: +11.27 ps) | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| sign-off, scan_shift | 0 ps | slack passes in both modes at every corner (+1,115.3 ps setup at SS), with the reasoned removal exception at the reset synchronizers (c508c7b) | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| sign-off hold, both modes | 0 ps | +10.06 ps at FF (r24: +9.82 ps) | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| sign-off, data transition and load | 75 ps | electrical passes, 13 of 13 items | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| clock transition and port skew | 45 ps; 62.5 ps | met: 37.3 ps of clock transition at TT, port skew 11.5 ps at SS with 0 of 129 port registers over (r24: 76.1 ps) | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| clock transition at SS and FF | 45 ps on clock nets | met: 0 of 11,251 clock-net pins over, worst 39.7 ps at SS and 37.4 ps at FF (`make report-clock CLOCK_CHECK=1`; DR-11) | r25 final, 2b00b2d + ec0ef5f |
| static IR drop | 2.5% per rail | 2.10% worst rail, 14.7 mV (estimate: SRAM power) | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| power | | 47.27 mW on the workload at TT, 30.2 mW of it in the SRAMs (estimate: SRAM power from the typical view and 0.6 mW each) | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| DRC, LVS, routing, equivalence, RTL match, crossings | pass | all pass | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| gate-level simulation | bench passes on both netlists | 24 of 24 (three random starts and all ones) | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| read_column_interval_cycles | at most 2.0 | 2.000 | bench +test=workload; r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| idle_read_activate_cycles | at most 8 | 6 | bench +test=idle_read; r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| bench (twelve runs) | BENCH PASS | all pass (signoff bench 16 of 16); 33.9 to 39.4 s of simulation at 6a5b9c7's bench, by host load | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| mutants | 85% of all, 70% in control | 30 of 30, 20 of 20; a hand-made mutant of the checker's hold after both resets is caught only by `make whitebox` (outside CI) | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| placed instances | planned size, corrected to the measured one (specification, section 9.2) | plan 126,123 placed; r25 126,495 placed and 132,465 final (`make cell-count`; r24: 127,940 and 135,139) | r10, b69a578; r25, 2b00b2d + ec0ef5f |
| queue depth | 24 to 48, nearest the plan | 24; four-burst requests fill all 24 entries of each queue, single-burst requests at most 18 (`+test=config`); at QUEUE_DEPTH 48 all 48 (`make depth48`) | r01, r02; bench at 6a5b9c7, `make depth48` at 6a5b9c7's bench |
| synthesized cells | at most 150,000 (1.5 x 100,000) | 110,352 (sign-off's count) | r25 sign-off (6a5b9c7), 2b00b2d + ec0ef5f |
| area | | 12,929.1 um2 synthesized, 16,272.7 final, and six SRAMs of 102.1 um2 (LEF) | r25, 2b00b2d + ec0ef5f |
| outline | 2:1, long edge south, 54% start; die at most 27,210 um2 | 233.25 x 116.63 um, 54.4% start (set outright since 25e096f) | r25, 2b00b2d + ec0ef5f |
| floorplan and scan targets | every target of `make check-targets` | all met: 54.4% starting and 61.4% placed utilization | r25, 2b00b2d + ec0ef5f |
| early sign-off of the placed design | SIGNOFF PARTIAL, nothing failed | PARTIAL: lock, placement, constrained, exceptions, sdc pass | CI placement from a fresh clone, 611582e |
| scan shift simulation | every chain shifts | SCAN PASS on the final netlist, 8 chains | r25 final, 2b00b2d + ec0ef5f |
| four-state cold start | no control output unknown | pass, with both resets held 4 clk_safe cycles, the shortest legal power-up (and fails on its bad input) | `make fourstate` at 6a5b9c7 |
| SLVT share | at most 35% | 11.3% of final cells (10.4% of area) | r25 final, 2b00b2d + ec0ef5f |
| clock trunks on M6 and M7 | trunk report: below M6 only inside 0.6 um pin windows | **missed**: 135 of 296 trunk nets with shapes outside their windows, 160.4 um below M6 outside windows, 93.7% of 9,121.7 um of trunk wire on M6 and M7, since the trunk repair stood down (r24: 130 of 291; r22: 48 of 297) | r25 final, 2b00b2d + ec0ef5f |
| hand-off views | each read back once | 10 of 10 judged read-backs pass (`make handoff`); the SS model within 11.6 ps of flat timing on every judged port check; the GDS has no SRAM layout | r25 final, 2b00b2d + ec0ef5f |

Closed in the design: in releases 1.0 and 1.1 every sign-off miss of r10
(routed setup, test mode, data transition, clock transition at typical, IR
drop) and the post-route repair's drift; in release 1.2 the clock
transition at SS and FF (DR-11), the routing, DRC and data-slew misses of
r18, and the trunk wires that r18's post-route repair changed; in the RTL
after release 1.2 the four faults above; in the flow after r23 the die area
(outline fixed at RTL freeze) and after r24 the port skew (tree step of
ec0ef5f, met in r25). Open: clock trunk wire below M6 outside pin windows
(DR-14; 135 of 296 nets in r25, whose trunk repair stood down on one net's
own spacing marker), so release 1.3 is not cut; r25 was made in two starts
of one build, and its sign-off came from a later commit with the same RTL
and flow (run record r25); the checker's own tRFCab hold after both resets
is tested only by `make whitebox`, outside CI and sign-off, because the
bench may not reach inside the design; the reference model's acceptance
and starvation are simplified against the RTL (model README); the
depth-48 and white-box runs stand outside CI; the GDS without SRAM layout
and the figures that rest on the SRAMs' typical-only views (estimates).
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
| `tests/fourstate/`, `tests/scan/`, `tests/depth48/`, `tests/whitebox/` | four-state cold-start and scan shift simulations, bench runs at a queue depth of 48, the white-box bench case |
| `model/` | Murphi models of the request protocol and of the S2 to S4 pipeline, Python reference model |
| `constraints/` | SDC of the func and scan_shift modes and the grade script |
| `flow/` | flow settings and Tcl: floorplan, pins, macros, power grid, scan, placement, checks and reports |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and the layout picture |
