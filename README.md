# Woodlark-LRE

Woodlark-LRE is the MPLS point-to-multipoint label replication engine of one
packet-processing slice of a carrier router. It takes a packet header from the
label lookup stage, looks up its replication group, walks the group's branch
list and sends two rewritten copies per cycle (label swap, push of up to five
labels, TTL, optional local copy with the P2MP label popped) to egress queuing.
The block is hardened once on ASAP7 at 1.1 GHz, with nine SRAMs under SEC-DED,
and placed eight times in the chip.

<img src="runs/signoff-5.png" alt="Routed layout of lre" width="260"> <img src="runs/grade-method.png" alt="Routed layout of lre_1250" width="260"> <img src="runs/compact-floorplan.png" alt="Routed layout of lre_compact" width="233">

The 1.25 GHz speed grade `lre_1250` (middle) is the same RTL in the same
outline, with every pin in the same place, laid out at 800 ps on the updated
kit, so the chip can put a faster engine in the same slot. The area derivative
`lre_compact` (right, to scale) is the 1.1 GHz block in a die 19.2% smaller,
with every pin on the same edge, in the same order and on the same layer, for
a slice floorplan that needs the room.

## Targets and results

Figures for `lre_compact` come from the release run `release-1.3`
(runs/release-1.3.rst), which rebuilt all four levels from a clean checkout.
Figures for `lre` and `lre_eco` come from the release run `release-1.2`
(runs/release-1.2.rst), which rebuilt all three levels from a clean checkout
and gave the same layouts and figures as `signoff-5` (runs/signoff-5.rst).
Those of `lre_1250` come from the release run `release-1.4`
(runs/release-1.4.rst), whose layout is that of run `grade-method` (run 2)
byte for byte. A row names another run where it has one. Slack is at the slow corner (SS, 0.63 V,
100 C) in functional mode, hold at the worst corner, with extracted
parasitics and 5% OCV. The ECO level `lre_eco` shares the layout of `lre`,
since the ECO changed no cell. `lre_1250` is timed against its own limits at
800 ps, and its extraction carries the kit update's capacitance, as does that
of `lre_compact`, which is timed against the limits of `lre` but for its die
goal.

| Target | Limit | `lre` | `lre_eco` | `lre_1250` | `lre_compact` |
|---|---|---|---|---|---|
| Core clock | 909 ps (800 ps for `lre_1250`), 30 ps setup and 10 ps hold uncertainty | setup +96.8 ps, hold +12.6 ps (FF) | setup +87.2 ps, hold +13.1 ps (FF) | setup +71.7 ps (aim at least release 1.1's +63.0 ps), hold +11.9 ps (FF) | setup +25.6 ps, hold +13.0 ps (FF) |
| Hold margin for flat chip timing | goal `hold_slack_ns` at least +10 ps, every endpoint, both modes, every corner | +12.6 ps | +13.1 ps | +11.9 ps | +13.0 ps |
| Setup kept for the ECO | at least +75 ps at SS in func (release 1.2) | +96.8 ps | +87.2 ps | not set | not set (no ECO level) |
| Hold buffers and delay cells | aim at most 6,000 (release 1.2) | 2,980 (8,707 in release 1.0, run hold-census) | 2,980 | 2,382 and 461 fork buffers (aim at most 3,576 with the fork buffers, release 1.4; 8,539 and 462 in release 1.1) | 2,513 (aim at most 3,576, release 1.3) |
| Scan shift | 10 ns both clocks | setup +712.3 ps | setup +707.1 ps | setup +633.2 ps | setup +675.1 ps |
| Header input delay (west) | 410 ps (360.8 ps) | met, +133.3 ps at the inputs (timed on sign-off's parasitics in a session of the project's own) | met | met, +71.7 ps at the inputs | met, +132.9 ps at the inputs (the same) |
| Copy output delay (east) | 455 ps (400.48 ps) | met, +168.5 ps at the functional outputs (the same) | met | met, +160.1 ps at the functional outputs | met, +164.6 ps at the functional outputs (the same) |
| Register port | 5 ns both ways | met | met | met | met |
| First-copy latency, idle engine | at most 13 cycles, same for every push depth and bud flag; exactly 11 edges for `lre_1250` | 11 cycles (min 11, max 11, spread 0) | 11 | 11 (spread 0) | 11 (spread 0) |
| First-copy latency with a register table access | 12 edges (specification), at most 13 | 12 (`test=access_latency`) | 12 | 12 | 12 |
| Copy rate, groups of four or more copies | 2 copies per cycle | 2.000 | 2.000 | 2.000 | 2.000 |
| SLVT share | at most 32% of instances | 0% | 0% | 14.6% (5,407 of 37,123) | 0% |
| Static IR drop | at most 2% per rail | VDD 1.33%, VSS 1.04% | VDD 1.33%, VSS 1.04% | VDD 1.50% (aim at most release 1.1's 1.51%), VSS 1.14% | VDD 1.20%, VSS 1.14% (bumps off centre, specification, Area derivative) |
| Power on the workload, TT | none (SRAMs 3.0 and 2.0 mW, 3.41 and 2.28 mW at 800 ps) | 29.82 mW (SRAMs 25.06, logic and clock 4.82 by the census) | 29.86 mW | 33.88 mW (SRAMs 28.49, logic and clock 5.445 by the census, aim under release 1.1's 5.525) | 29.82 mW (logic and clock 4.817 by the census, aim at most `lre`'s 4.824) |
| Standard-cell area | none (release 1.2: lower than release 1.0) | 5,832 um2 (6,271 in release 1.0) | 5,832 um2 | 5,863 um2 (6,335 in release 1.1, aim lower) | 5,787 um2 |
| Outline (goal at RTL freeze) | die area at most 36,658 um2 | 36,658 um2, pins and macros as in release 1.0 (`make check-release-footprint`) | 36,658 um2 | 36,658 um2, every pin as in `lre` (`make check-footprint`) | 29,631 um2 (goal at most 29,632), every edge's pin order and layers as in `lre` (`make LEVEL=lre_compact check-pin-order`) |
| Utilization | 52% at the start | 51.7% at the floorplan, 54.2% final | same | 51.7% at the floorplan, 54.2% final | 65% at the start: 64.3% at the floorplan, 67% final |
| Banned cells of the kit update | under 10% (frozen), none left (ECO, grade) | 0 | 0 | 0 | 0 |
| ECO changes | no macro or pin moved, at most 25% of cells changed | | 0 cells changed (run signoff-5) | no ECO level | no ECO level |
| Port register skew | 5% of the period or 30 ps | 19.5 ps (FF), 18.1 ps at SS | 19.5 ps (FF) | 9.3 ps (FF), 9.5 ps at SS | 12.8 ps |
| Router markers, DRC, LVS | none | 0, 0 beyond stock, pass | 0, 0 beyond stock, pass | 0, 0 beyond stock, pass | 0, 0 beyond stock, pass |
| Size | about 50,000 instances (limit 100,000) | 29,364 synthesized; routed 37,435 logic cells and 43,812 instances without fill and decap | same | 29,038 synthesized; routed 37,123 logic cells and 43,500 instances without fill and decap | same synthesized netlist; routed 36,655 logic cells and 41,556 instances without fill and decap |
| Coverage | 90% of lines and branches | 100% lines, 99.0% branches | same | same | same |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 | same | same | same |
| Verdict | | **SIGNOFF PASS** | **SIGNOFF OPEN** (frozen check, `tool:` row) | **SIGNOFF PASS** | **SIGNOFF PASS** |

The routed instance counts leave out filler and decap cells and count the
6,368 tap cells and nine SRAMs. Standard-cell areas are summed from the LEF
sizes of the logic cells in each final DEF, taps, fill and decap left out. The
hold floor row is sign-off's goal on `hold_slack_ns`, the worst hold over both
modes and the three corners. The frozen design signs off at the `lre` level
with `SIGNOFF PASS`, and so does the 1.25 GHz grade `lre_1250`. The ECO level
passes every other check, and its frozen check cannot run, because the ECO
changes nothing on release 1.2's layout (its hold step reads +13.1 ps at FF,
over its 13 ps aim) and the command refuses to compare a layout with itself.
That item stands in signoff/pending with a reason starting `tool:`, the
project's own comparison (`eco/check_frozen.py`, run by `make eco`) stands in
for it, and `lre_eco` therefore reads SIGNOFF OPEN: the ECO level is **not
signed off**. On release 1.0's layout, where the first form of the ECO's
hold step added 3 buffers, the command's frozen check did run and passed (run
eco-hold).

## Release 1.4

Release 1.4 is commit 60e7739. It lays the 1.25 GHz grade `lre_1250` out
again with the hold method of `lre` and `lre_compact` (specification, Speed
grade on the current hold method): chains stitched by clock gate, the kit's
LVT and RVT delay cells for hold repair, no hold repair at global route, and
a last hold repair per mode on OpenROAD's extraction, with the output budgets
as sign-off reads them, the level's dont-use list, a setup margin of 65 ps and
up to three rounds, after which any endpoint under +10 ps fails the stage.
The grade's RTL, testbench, clocks, limits, outline, pins and macro places
are release 1.1's, and `lre`, `lre_eco` and `lre_compact` do not change. From
a fresh clone with an empty build folder and an empty HOME,
`make signoff SIGNOFF_ARGS=--record` rebuilt all four levels and ran the
project's checks and the sign-off command on each (98 minutes, exit 0), and
`signoff run signoff/lre_1250.toml --release` ran after it
(runs/release-1.4.rst).

* Signed off: `lre_1250` with `SIGNOFF PASS` in `make signoff` and
  with `--release` (29 passed), at every target and goal, and `lre` and `lre_compact` as
  before. All four final DEFs passed their checksum checks: `lre` and
  `lre_eco` against release 1.2's (the ECO's is new in this release, since it
  shares the last hold step's script), `lre_compact` against release 1.3's
  and the grade against release 1.4's.
* Open: the ECO level `lre_eco`, `SIGNOFF OPEN` on the frozen check alone.
* The grade against release 1.1: 2,382 hold buffers and delay cells and 461
  fork buffers (8,539 and 462), 5,863 um2 of standard cells (6,335),
  5,445.2 uW of logic and clock power on the workload (5,524.9 uW), setup
  +71.7 ps (+63.0 ps), hold +11.9 ps (+12.8 ps), VDD drop 1.50% (1.51%)
  (runs grade-census and grade-method).
* The router's timer was compared with sign-off's endpoint by endpoint
  (`make timer-correlation`, run grade-correlation). The AO and OA
  difference comes from the router's model of tied inputs switching together,
  and a second, smaller term from the kit's linked FF view of the RVT XOR
  cells (tools/README.rst, open items).
* Views: `make LEVEL=lre_1250 views` wrote the grade's views again and checked
  its timing views (0 of 16 figures beyond the tolerance at each corner). The
  integration notes give the grade's new figures.

## Release 1.3

Release 1.3 is commit 6f88f54. It adds a fourth level, the area derivative
`lre_compact`: the frozen RTL, testbench, clocks, modes, port budgets and hold
floor of `lre` in a die of 157.68 x 187.92 um (29,631 um2, 19.2% less),
laid out on the updated kit (specification, Area derivative). `lre`,
`lre_eco` and `lre_1250` do not change. From a fresh clone with an empty build
folder and an empty HOME, `make signoff SIGNOFF_ARGS=--record` rebuilt all four
levels and ran the project's checks and the sign-off command on each (90
minutes, exit 0), and `signoff run signoff/lre_compact.toml --release` ran after
it (runs/release-1.3.rst).

* Signed off: `lre_compact` with `SIGNOFF PASS` in `make signoff` and with
  `--release`, at every target and goal (die area, hold floor, rate, latency,
  spread), and `lre` and `lre_1250` as before, their final DEFs byte for byte
  releases 1.2 and 1.1 (`make check-release-def` on each level).
* Open: the ECO level `lre_eco`, `SIGNOFF OPEN` on the frozen check alone; the
  check was run again with the command's current version and still refuses to
  compare a layout with itself.
* The derivative's floorplan pairs the macros across shared channels, keeps an
  east column of 17.89 um for the lanes, holds the west-to-east wires to a
  track budget over the lane stacks instead of a band, and places the chip's
  bump array half a pitch off the die's centre (run compact-floorplan).
  Against `lre` it has 2,513 hold buffers and delay cells (2,980), 4,817.4 uW
  of logic and clock power on the workload (4,823.7 uW), setup +25.6 ps
  (+96.8 ps) and hold +13.0 ps (+12.6 ps).
* The last hold step's setup reading, 26 ps under sign-off on `lre`, was
  traced to the router's reading of output budgets against a reference
  register (tools/README.rst). The derivative's step sets those budgets as
  sign-off reads them, and then reads setup as sign-off does.
* Views: `make LEVEL=lre_compact views` writes the derivative's GDS, LEF,
  netlist, Liberty and SPEF for SS, TT and FF and SDC for both modes in
  build/lre_compact/views and checks the timing views. The integration notes
  give its footprint, bump rule and figures.

The commits after 6f88f54 change documents and records, and move the macro
scripts' common part into one file and the updated-kit settings of the
Makefile into one place (ac9650c), after which all three released levels
rebuilt to the same final DEFs.

## Release 1.2

Release 1.2 is commit 162d24b. It changes the layout of `lre` only, to meet
the chip's hold floor with far fewer hold buffers (specification, Clock, Hold
margin): chains stitched by clock gate, the kit's delay cells for hold repair,
no hold repair on global-route estimates, a last hold repair in func and shift
on wires extracted in OpenROAD, and setup repair to 75 ps. The RTL, testbench,
outline, pins and macro places are release 1.0's. From a fresh clone with an
empty build folder and an empty HOME, `make signoff SIGNOFF_ARGS=--record`
rebuilt all three levels and ran the project's checks and the sign-off command
on each, and `signoff run signoff/lre.toml --release` ran after it
(runs/release-1.2.rst).

* Signed off: `lre` with `SIGNOFF PASS` in `make signoff` and with
  `--release`, at every target and goal, the hold floor included (+12.6 ps),
  and `lre_1250` with `SIGNOFF PASS`, its final DEF byte for byte release
  1.1's (`make LEVEL=lre_1250 check-release-def`).
* Open: the ECO level `lre_eco`, `SIGNOFF OPEN` on the frozen check alone.
* Hold buffers and delay cells of `lre`: 8,707 to 2,980, standard-cell area
  6,271 to 5,832 um2, setup +81.1 to +96.8 ps, hold +10.7 to +12.6 ps, logic
  and clock power 4.831 to 4.824 mW on the workload (runs hold-census and
  hold-recovery). The final DEF of `lre` is checked against release 1.2's
  checksum from now on, and release 1.0's stays in runs/ as a record.
* The ECO ends with the same last hold step as the flow, and was tried on a
  forced hold miss of 8.6 ps (run eco-hold: sign-off hold +27.0 ps, setup
  +59.8 ps, slack and electrical pass).
* Views: `make views` rewrote and checked the views of `lre` and `lre_eco`
  (48 figures a level within 0.5 ps), and the integration notes give their new
  figures.

## Release 1.1

Release 1.1 is commit a09b217. From a fresh clone with an empty build folder
and an empty HOME, `make signoff SIGNOFF_ARGS=--record` rebuilt all three
levels and ran the project's checks and the sign-off command on each (50
minutes, 8 layout threads, exit 0), and `signoff run signoff/lre_1250.toml
--release` then ran on the grade (runs/release-1.1.rst).

* Signed off: the 1.25 GHz grade `lre_1250`, `SIGNOFF PASS` in
  `make signoff` and `SIGNOFF PASS` with `--release`, and the frozen block
  `lre` as in release 1.0, whose final DEF is byte for byte release 1.0's
  (`make check-release-def`).
* Open: the ECO level `lre_eco`, still `SIGNOFF OPEN` on the frozen check
  alone, as in release 1.0.
* The grade closed on the frozen RTL. Its flow keeps hold delay off the header
  registers' nets into the SEC-DED encode trees and ends with a hold repair on
  extracted wires (runs grade-1 and grade-hold, specification, Speed grade
  1.25 GHz).
* Views: `make LEVEL=lre_1250 views` writes the grade's GDS, LEF, netlist,
  Liberty and SPEF for SS, TT and FF and SDC for both modes in
  build/lre_1250/views, and checks the timing views. The integration notes
  give the grade's figures.

## Release 1.0

Release 1.0 is commit 04b2483. From a fresh clone, `make signoff` ran once
(36 minutes) and `signoff run --release` ran on each level (17 minutes each),
at 8 layout threads (runs/release-1.0.rst).

* Signed off: the frozen block `lre`, `SIGNOFF PASS` in `make signoff` and
  `SIGNOFF PASS` with `--release`, at every target of the specification and
  the die-area goal.
* Open: the ECO level `lre_eco`. It reads `SIGNOFF OPEN` in `make signoff`,
  with the frozen check as its only open item, and `SIGNOFF FAIL` with
  `--release`, whose bars allow nothing open. The frozen check cannot run
  because the ECO changed nothing and the sign-off command refuses to compare
  a layout with itself. This is a fault of the command, kept in
  signoff/pending under a `tool:` reason, and `eco/check_frozen.py` stands in
  for it (no banned cell, no macro or pin moved, 0% of cells changed).
* Estimates: the SRAM views are typical only, so paths through the SRAMs and
  the power and IR figures are estimates. DRC ran on the 76 of the die's 378
  windows that the command draws. Glitch power is left out.
* Views: `make views` writes GDS, LEF, netlist, Liberty and SPEF for SS, TT
  and FF and SDC for both modes, for `lre` in build/lre/views and for
  `lre_eco` in build/lre_eco/views. The integration notes (doc/integration.rst)
  list them with what the chip needs. The ECO's record is runs/eco-2.rst.

## RTL freeze

The RTL is frozen from the commit that carries this section. The outline comes
from the frozen synthesis: 5,145 um2 of standard cells (flops counted at their
scan twins' size) and 12,944 um2 of macros, over 0.52, give a core of
170.64 x 205.20 um with height 1.2 times width, and a die of
174.96 x 209.52 um, which is **36,658 um2**. Later RTL changes need a reason
from a report, a review or a failing test.

## Building

The repository builds from its own checkout with the installed tools. It needs
the sign-off command `signoff` (on the PATH), which is the project's sign-off:
only `SIGNOFF PASS` counts as signed off. The tools for synthesis, layout,
simulation and equivalence, their versions and which step each runs are in
tools/README.rst.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the testbench at push depths 3, 4 and 5 with the pair rule; synthesis and the flow through placement with its gate; equivalence of the placed netlist; early sign-off; floorplan, Liberty, shift (placed netlist), reset and STATUS idle checks, each with a bad input that must fail; the 1.25 GHz grade through placement with its gate, floorplan check and early sign-off; the area derivative through placement with its gate, early sign-off, and the floorplan and pin-order checks with their bad cases |
| `make synth` | synthesis to build/lre/synth/lre.v |
| `make LEVEL=lre_1250 TARGET` | any target of the frozen block for the 1.25 GHz grade instead, in build/lre_1250 |
| `make LEVEL=lre_compact TARGET` | the same for the area derivative, in build/lre_compact |
| `make LEVEL=lre_compact check-pin-order` | every edge's pin order and layers against those of `lre`, from release 1.0's footprint list (`check-pin-order-case` swaps two pins and must fail) |
| `make global-route` | the layout to global route alone, to judge a floorplan before detailed routing |
| `make place`, `cts`, `route`, `final`, `gds` | the layout stages, each rerun only when its inputs change |
| `make views` | hand-off views of both levels in build/lre/views and build/lre_eco/views (GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, SDC for func and shift), then the check of the timing views with its bad cases |
| `make check-shift-final` | after `make views`: each chain traced from `scan_in` to `scan_out` in the hand-off netlist (with `LEVEL=lre` also that of `lre_eco`) and compared with the list written at stitching, then the scan shift through the traced chains (`check-shift-final-case` breaks one link, and swaps two flops of the stitched list, and the trace and the shift must fail) |
| `make eco` | the kit update on run-time copies and the ECO stage on the routed database, to build/lre_eco |
| `make check-footprint` | the grade's die and pins against those of `lre` (`check-footprint-case` moves one pin and must fail) |
| `make check-release-def` | the final DEF of `lre` against release 1.2's checksum, with `LEVEL=lre_1250` the grade's against release 1.4's, and with `LEVEL=lre_compact` the derivative's against release 1.3's |
| `make check-eco-release-def` | the final DEF of `lre_eco` against release 1.2's checksum, since the ECO shares the last hold step's script |
| `make check-release-footprint` | the die, pins and macro places of `lre` against release 1.0's, from a list written from its final DEF (`check-release-footprint-case` moves one pin and must fail) |
| `make hold-census` | every hold buffer, delay cell and fork buffer of the routed layout by the endpoint class that it serves, with hold at FF with and without it in func and shift, and the workload's power by group (`hold-census-case` breaks one line of the power table and must fail) |
| `make timer-correlation` | setup at the slow corner and hold at the fast one for every endpoint of the final layout, in the router against sign-off, on sign-off's parasitics and on the last hold step's extraction (`timer-correlation-case` breaks one slack of sign-off's table and must fail) |
| `make LEVEL=lre_1250 hold-floor-case` | the grade's routed layout read with 30 ps of hold uncertainty instead of 10: the last hold step's floor check must list the endpoints under its margin and fail |
| `make signoff` | every stage to GDS of `lre`, the ECO, `lre_1250` and `lre_compact`, the views, the project's own checks (the scan shift through each level's hand-off netlist, the checksums of all four final DEFs and the grade's hold-floor case among them) and the hold census, then the sign-off command on all four levels (`SIGNOFF_ARGS=--record` or `--release` is passed to it) |

`make signoff` took 92 minutes from a fresh clone of commit 4fe021f with an
empty build folder and an empty HOME on a machine with nothing cached (run
shift-final, four levels, the scan shift on the hand-off netlists), 98
minutes from one of 60e7739 (run release-1.4), 90 minutes from one of 6f88f54
(run release-1.3) and 73 minutes from one of 162d24b (run release-1.2, three
levels). Each gave the final DEFs that the working build made from the same
settings, byte for byte. `make ci` passed its 32 steps with an empty HOME in
539 s from a fresh clone of commit d66e1db, and its 30 steps in 680 s from one
of 4fe021f while run shift-final was building its layouts.

`build/` may be a link to a cache folder. Nothing in it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/common holds the SEC-DED codec and the SRAM, clock gate and synchronizer wrappers |
| model/ | the reference model used by the testbench, and the model of the 64x256 SRAM |
| tb/ | the self-checking testbench (twelve runs) |
| tests/ | the scan shift, four-state reset and STATUS idle benches, the push-depth top and pair-rule checker for the testbench, and bad inputs for the project's checks in tests/cases |
| constraints/ | the SDC for the flow and both sign-off modes, at 909 ps or, for the grade, 800 ps |
| flow/ | layout settings and hooks: outline, macros, pins, power grid, scan stitching, clock checks, the last hold repair on extracted wires and its hold floor, views; the grade's settings (lre_1250.mk) and its hold split at the encode trees; the derivative's settings (lre_compact.mk) and macro script |
| designs/ | the design files of the 1.25 GHz grade and of the area derivative (the frozen block's is design.json) |
| eco/ | the kit update, the ECO stage and its layout comparison |
| scripts/ | the project's own checks and CI script |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | specification (plan.rst), ports and registers (interface.rst), design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Open items

* The ECO level is open on the frozen check (signoff/pending, a fault of the
  sign-off command on an ECO that changes nothing). The check ran again in
  releases 1.3 and 1.4 and in run shift-final with the command's current
  version (1.6d) and stopped the same way. The ECO's hold step ran on
  a hold miss forced by a larger uncertainty and was timed by sign-off (run
  eco-hold), but no real kit change has needed it on release 1.2's layout, and
  its setup repair branch has run only in the older forced trial (eco-repair).
* One mutant survives (control 109, the lane 1 reload of the shared
  next-header register). It is equivalent under the rule that the pair holding
  a lane 1 job never starts the next group. That rule is an assertion
  (`tests/lre_pair_rule.sv`) in every run of `make bench-depth`, but the
  sign-off command's own testbench runs cannot carry it, since the testbench
  may not reach inside the design.
* The sign-off testbench reads STATUS only with the engine idle or its ring
  stalled, so a walker that reports idle while jobs still wait in its queue
  passes all its runs. The STATUS idle bench (`tests/status_idle_tb.sv`, in
  `make ci`) reads STATUS at every edge around the last job of a header and
  fails on that walker (`make check-status-idle-case`). It runs on the RTL only.
* The header-injection check under traffic (review row R16) sees a target
  moved by one header only at the 5 of its 12 offsets where the correct header
  is the last one that the ports allow.
* The SRAM views are typical only, so paths through the SRAMs and the power and
  IR figures rest on estimates, on every level. DRC ran on 76 of 378 windows,
  as the sign-off command draws them. Power leaves out glitches.
* The grade's hold at FF keeps +11.9 ps at the header inputs, 1.9 ps over
  the floor: its last hold step reads the input ports 1.3 ps higher than
  sign-off (run grade-method), an offset that was not traced. Its setup
  repair at 75 ps swaps more cells to SLVT (14.6%, 8.5% in release 1.1) and
  adds 24 uW of leakage, and its drop on VDD (1.50%) leaves the chip about
  0.5% of the 2% IR limit, against about 0.7% for `lre`.
* The kit's FF view of the RVT SIMPLE cells is a link to a later view whose
  XOR2, XNOR2 and HAxp5 cells carry a timing group that the slow view lacks.
  Every layout stage reads both corners in one session and loses that group,
  so the last hold step reads paths through RVT XOR and XNOR cells up to
  10.7 ps higher for hold than sign-off, which reads the fast corner alone
  (run grade-correlation). This is on the project's side and is not fixed. On
  the grade's release 1.4 layout no such endpoint lies within 8 ps of the step's
  margin, and sign-off's hold goal catches any that would.
* The hold buffers of `lre` cost little power: the logic and clock power fell
  by 6.8 uW (0.14%), since the clock tree of the new placement came out 45
  cells larger, which was not traced further. `lre`'s last hold step reads
  setup 26 ps under sign-off, because the router reads the output budgets
  against their reference register at its early arrival with reconvergence
  credit (tools/README.rst). `lre` keeps the step as released, and only the
  derivative and the grade set those budgets as sign-off reads them. The
  router also times the tied inputs of the multi-input AO and OA cells as
  switching together, where sign-off times each arc alone, so it reads those
  paths up to 22.8 ps lower for setup and 18.1 ps lower for hold at FF (runs
  grade-correlation and grade-method, tools/README.rst). Both readings are
  pessimistic, and the flow keeps the router's default, so its last hold step
  pads some of those endpoints more than sign-off needs.
* `lre_compact` keeps +25.6 ps of setup at SS, at `scan_out[7]` in func, where
  the last flop of chain 7 drives the north pin over a header buffer through
  two BUFx2. Its functional paths keep more. Its logic and clock power is 6 uW
  under that of `lre`, with the kit update's 10% more capacitance on M2 to M5,
  and it takes that only at a placement density of 0.70 (run
  compact-floorplan). Its header inputs carry 576 hold cells (458 in `lre`),
  since their registers are clocked up to 28 ps after the reference register
  of the input budget.
* Port register skew of `lre` rose from 13.5 to 19.5 ps (FF; limit 45.5 ps)
  with the new placement.
* The mutant survivor 109 and the R16 weakness above hold for the grade and
  the derivative too, since they are the same RTL and testbench.
