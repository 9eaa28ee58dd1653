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

![Routed design](runs/mullein_dmc_route_r27_small.png)

Routed design of run r27 (the RTL of release 1.3 with the power-up repair,
commit b52f614, in the outline fixed at RTL freeze): the payload SRAMs
against the west edge, the tag SRAMs at the south edge between the tag and
DFI pins, the wide interfaces on the south edge, faults on the east, and
clocks and scan on the north. The placement with the units in colour is
`runs/mullein_dmc_units_r27.png`, and a larger routed picture
`runs/mullein_dmc_route_r27.png` (both written by `make picture` and `make
picture-units` on r27's databases, the routed one reduced with ImageMagick).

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

Run r26 laid out all of it with every flow change since release 1.2 (run
record r26). The sign-off command's DRC, which reads a draw of the die's
10 um windows with a deck that measures neither of the following rules in
full, did not show them: the 0.064 um M7 clock pins of r26 were an even
multiple of M7's minimum width (M7.W.3), and its power grid let the router
use an M3 track 21 nm from the short end of each VSS pad of the rail-to-M5
via stacks, where the kit asks 25 nm (M3.S.2; r26's build is gone, so
whether a wire used such a track was not read). The clock pins are now one
M7 track wide (1dacf3f) and the core M5 straps stand at an offset of 0.309 um, so that the
nearest usable M3 track leaves 30 nm beside each pad (b52f614). `make
gds-rules` measures both families of rules over the whole die (below).

Run r27 lays out the same RTL with these two changes in one `make -k
signoff NUM_CORES=12` from a fresh clone with an empty build folder; its
floorplan and later stages ran from b52f614, with the synthesis of a first
start kept (run record r27). `make gds-rules` as of 23c8207 finds no
marker on its GDS; the first reading, which the run itself took, held
corner gaps to the figures of facing edges and failed (run record r27,
section 2). The sign-off command's DRC passes on its own draw and on
`--seed 2`, whose windows hold the clk_core pin. Sign-off within the make failed only
because six pending rows of r26's data-transition misses named nothing
that failed; with them removed (db24413) the sign-off command gives
**SIGNOFF PASS** on r27's build (28 passed). Every data-transition item passes.
Two project scripts fail: the clock trunk report on 57 of 293 nets (DR-14;
r26: 44 of 291), and the clock transition at SS on one clock-net pin, 48.3
ps against 45 ps on the trunk net `clknet_2_0_0_clk_core_regs` (DR-11;
r26: none over). The design counts as signed off only when one `make
signoff` gives SIGNOFF PASS and every project script passes. The sign-off
command judges clock slew at typical only and holds 75 ps on every pin, so
`make report-clock CLOCK_CHECK=1` (in `make signoff`) stands in for the
45 ps at SS and FF; its DRC reads a draw of windows, so `make gds-rules`
stands in for the two families of rules above over the whole die
(`signoff/pending`, row `drc_whole_die`). No ECO script or metal patch is
left that this layout does not use: the trunk repair and the post-route
repair are stages of `make signoff`, and `runs/r12_trunk_guides.patch`
applies to 6cdff07.
Each figure below names the run and commit that made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup and hold after the tree | 0 ps slack at sign-off | 1,960 hold buffers for 1,605 endpoints with hold misses (r26: 646); the stage's slack figures not read | r27, b52f614 |
| setup and hold after global-route repair | 0 ps slack at sign-off | setup +27.9 ps, hold +10.0 ps in the stage's log (r26: +30.3, +10.0) | r27, b52f614 |
| global route overflow | none before detailed routing | 0 | r27, b52f614 |
| detailed routing | no violation | 0 (33.6 min, 12 threads); 0 again after the post-route repair's route; the trunk repair stands after one mend (run record r27, section 3) | r27, b52f614 |
| post-route repair | scripted stage of `make signoff` | round 1: 454 cells new or changed, 406 nets touched, setup from -4.05 to +8.28 ps and 41 slew misses to 1 by the flow's own figure; round 2: nothing to repair; every trunk wire unchanged (`make eco-wires`); sign-off's data transition passes | r27, b52f614 |
| die area | at most 27,210 um2 (goal) | 27,204 um2 (233.25 x 116.63 um) | r27 sign-off, b52f614 |
| sign-off setup, func | 0 ps at SS, TT, FF | +8.28 ps at SS (+310.2 TT, +374.3 FF) (r26: +10.76 ps) | r27 sign-off, b52f614 |
| sign-off, scan_shift | 0 ps | slack passes in both modes at every corner (+1,076.2 ps setup at SS), with the reasoned removal exception at the reset synchronizers (c508c7b) | r27 sign-off, b52f614 |
| sign-off hold, both modes | 0 ps | +8.23 ps at FF (r26: +9.15 ps) | r27 sign-off, b52f614 |
| sign-off, data transition and load | 75 ps | met on every item (r26: 11 pins over at SS) | r27 sign-off, b52f614 |
| clock transition and port skew | 45 ps; 62.5 ps | met: 35.9 ps of clock transition at TT, port skew 55.8 ps at SS (r26: 33.8 ps) | r27 sign-off, b52f614 |
| clock transition at SS and FF | 45 ps on clock nets | **missed** at SS: 1 of 11,226 clock-net pins over, 48.3 ps at `clkbuf_3_0_0_clk_core_regs/A`; FF met (44.4 ps) (`make report-clock CLOCK_CHECK=1`; DR-11; r26: none over) | r27 final, b52f614 |
| static IR drop | 2.5% per rail | 2.10% worst rail, 14.7 mV (estimate: SRAM power) | r27 sign-off, b52f614 |
| power | | 47.49 mW on the workload at TT, 30.2 mW of it in the SRAMs (estimate: SRAM power from the typical view and 0.6 mW each) | r27 sign-off, b52f614 |
| DRC, LVS, routing, equivalence, RTL match, crossings | pass | all pass; DRC on 58 of 288 windows, and on 58 others with `--seed 2` | r27 sign-off, b52f614 |
| gate-level simulation | bench passes on both netlists | 24 of 24 (three random starts and all ones) | r27 sign-off, b52f614 |
| read_column_interval_cycles | at most 2.0 | 2.000 | bench +test=workload; r27 sign-off, b52f614 |
| idle_read_activate_cycles | at most 8 | 6 | bench +test=idle_read; r27 sign-off, b52f614 |
| bench (twelve runs) | BENCH PASS | all pass (signoff bench 16 of 16); 49.4 s of simulation | r27 sign-off, b52f614 |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | r27 sign-off, b52f614 |
| mutants | 85% of all, 70% in control | all of the drawn mutants killed (100%, control 100%); a hand-made mutant of the checker's hold after both resets is caught only by `make whitebox` (outside CI) | r27 sign-off, b52f614 |
| placed instances | planned size, corrected to the measured one (specification, section 9.2) | plan 126,123 placed; r27 126,222 placed and 132,036 final (`make cell-count`; r26: 126,443 and 132,615) | r10, b69a578; r27, b52f614 |
| queue depth | 24 to 48, nearest the plan | 24; four-burst requests fill all 24 entries of each queue, single-burst requests at most 18 (`+test=config`); at QUEUE_DEPTH 48 all 48 (`make depth48`) | r01, r02; bench at 0b822d2, `make depth48` at the RTL of f7fefe5 |
| synthesized cells | at most 150,000 (1.5 x 100,000) | 109,995 (sign-off's count) | r27 sign-off, b52f614 |
| area | | 12,931.8 um2 synthesized, 16,256.9 final, and six SRAMs of 102.1 um2 (LEF) | r27, b52f614 |
| outline | 2:1, long edge south, 54% start; die at most 27,210 um2 | 233.25 x 116.63 um, 54.4% start (set outright since 25e096f) | r27, b52f614 |
| floorplan and scan targets | every target of `make check-targets` | all met: 54.4% starting and 61.3% placed utilization | r27, b52f614 |
| early sign-off of the placed design | SIGNOFF PARTIAL, nothing failed | PARTIAL: lock, placement, constrained, exceptions, sdc pass | CI placement from a fresh clone, 0b822d2 |
| scan shift simulation | every chain shifts | SCAN PASS on the final netlist, 8 chains | r27 final, b52f614 |
| four-state cold start | no control output unknown | pass at the shortest legal power-up (`rst_core_n` 4 clk_core cycles, released first); fails on its bad input and on the RTL of e150227 | `make fourstate` in r27, b52f614 |
| SLVT share | at most 35% | 11.4% of final cells (10.5% of area) | r27 final, b52f614 |
| clock trunks on M6 and M7 | trunk report: below M6 only inside 0.6 um pin windows | **missed**: 57 of 293 trunk nets with shapes outside their windows, 70.3 um below M6 outside windows, 94.1% of 8,961.8 um of trunk wire on M6 and M7 (r26: 44 of 291; r22: 48 of 297) | r27 final, b52f614 |
| hand-off views | each read back once | 10 of 10 judged read-backs pass (`make handoff`); the SS model within 11.5 ps of flat timing on every judged port check; the GDS has no SRAM layout | r27 final, b52f614 |
| kit rules in the GDS (M4 to M7 widths, M2 and M3 gaps) | no marker over the whole die | 0 markers (`make gds-rules`, the reading of 23c8207; in the run the reading of 155131e failed on 2,107 corner gaps between 20 and 31 nm, run record r27, section 2) | r27 final, b52f614 |

Closed in the design: in releases 1.0 and 1.1 every sign-off miss of r10
(routed setup, test mode, data transition, clock transition at typical, IR
drop) and the post-route repair's drift; in release 1.2 the clock
transition at SS and FF (DR-11), the routing, DRC and data-slew misses of
r18, and the trunk wires that r18's post-route repair changed; in the RTL
after release 1.2 the five faults above; in the flow after r23 the die area
(outline fixed at RTL freeze), after r24 the port skew (tree step of
ec0ef5f) and after r25 the trunk repair's stand-down (ab619af; in r26 the
repair stands); in r27 the data transition of r26 (every item passes), the
M7.W.3 break at the clock pins and the VSS pads' gap to the M3 tracks.
Open: the clock transition at SS on one trunk net in r27 (48.3 ps against
45 ps, DR-11), so release 1.3 is not cut; clock trunk wire below M6 outside
pin windows (DR-14; 57 of 293 nets in r27); the sign-off command's DRC
reads a draw of windows and its deck misses two families of the kit's rules,
for which `make gds-rules` stands in over the whole die while the deck's
other rules stand checked in the drawn windows only; the router may leave
18 nm corner gaps where the corners of two shapes on neighbouring tracks
nearly meet (five on r27's routed database before the trunk repair, none in
its final GDS), and no rule in the flow prevents them; the checker's own tRFCab hold after both
resets is tested only by `make whitebox`, outside CI and sign-off, because
the bench may not reach inside the design; the power-up repair is tested by
the four-state cold start at one clock phase and one release order, and the
sign-off bench has no case for it; the reference model's acceptance and
starvation are simplified against the RTL (model README); the depth-48 and
white-box runs stand outside CI; the GDS without SRAM layout and the figures
that rest on the SRAMs' typical-only views (estimates).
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
