# Woodlark-LRE

Woodlark-LRE is the MPLS point-to-multipoint label replication engine of one
packet-processing slice of a carrier router. It takes a packet header from the
label lookup stage, looks up its replication group, walks the group's branch
list and sends two rewritten copies per cycle (label swap, push of up to five
labels, TTL, optional local copy with the P2MP label popped) to egress queuing.
The block is hardened once on ASAP7 at 1.1 GHz, with nine SRAMs under SEC-DED,
and placed eight times in the chip.

<img src="runs/signoff-2.png" alt="Routed layout of lre" width="300">

## Targets and results

Figures come from the whole sign-off run `signoff-2` (runs/signoff-2.rst) on
the layout built from the commit named in that record, unless the row names
another run. Slack is at the slow corner (SS, 0.63 V, 100 C) in functional
mode, hold at the worst corner, with extracted parasitics and 5% OCV.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 909 ps, 30 ps setup and 10 ps hold uncertainty | setup slack +80.7 ps, hold slack +6.4 ps (FF) | signoff-2 |
| Scan shift | 10 ns both clocks | setup slack +681.0 ps, hold slack +6.4 ps (FF) | signoff-2 |
| Header input delay (west) | 410 ps | met, no negative slack | signoff-2 |
| Copy output delay (east) | 455 ps | met, no negative slack | signoff-2 |
| Register port | 5 ns both ways | met | signoff-2 |
| First-copy latency, idle engine | at most 13 cycles, same for every push depth and bud flag | 11 cycles, min 11, max 11 | signoff-2 (bench) |
| Copy rate, groups of four or more copies | 2 copies per cycle | 2.000 | signoff-2 (bench) |
| SLVT share | at most 32% of instances | 0% | signoff-2, `make check-targets` |
| Static IR drop | at most 2% per rail | VDD 1.28%, VSS 1.14% | signoff-2 |
| Starting utilization | 52% | 51.7% at the floorplan, 54.8% final | route_final, signoff-2 |
| Banned cells of the kit update (DR10) | under 10% of instances | 0 | `make check-targets` |
| Port register skew | 5% of the period or 30 ps | 8.8 ps | signoff-2 |
| Router markers, DRC, LVS | none | 0, 0 beyond stock, pass | signoff-2 |
| Size | about 50,000 instances (limit 100,000) | 29,364 synthesized, 40,229 placed | signoff-2 |
| Coverage | 90% of lines and branches | 100% lines, 98.5% branches | signoff-2 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff-2 |
| ECO on the kit update | signed off at the same targets, no banned cell, at most 25% of cells changed | 0 banned cells, 0 cells changed, setup +76.4 ps, hold +8.8 ps; every check passes but the frozen check, which the command cannot run on an unchanged layout (pending, `tool:`) | eco-1 |

The frozen design signs off at the `lre` level with `SIGNOFF PASS` in run
signoff-2 (see the record for the verdict lines). The ECO level `lre_eco` is
built by `make eco` and passed 28 of its 29 checks in run eco-1. Its frozen
check cannot run, because the ECO changes nothing and the command refuses to
compare a layout with itself. That item stands in signoff/pending with a
reason starting `tool:`, and the project's own comparison (`eco/check_frozen.py`)
stands in for it, so `lre_eco` reads SIGNOFF OPEN and the ECO level is **not
signed off**.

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
| `make ci` | the test command: lock, design, bench, coverage and mutants; synthesis and the flow through placement with its gate; equivalence of the placed netlist; early sign-off; floorplan, Liberty, shift and reset checks, each with a bad input that must fail |
| `make synth` | synthesis to build/lre/synth/lre.v |
| `make place`, `cts`, `route`, `final`, `gds` | the layout stages, each rerun only when its inputs change |
| `make views` | hand-off views of both levels in build/lre/views and build/lre_eco/views (GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, SDC for func and shift), then the check of the timing views with its bad cases |
| `make eco` | the kit update on run-time copies and the ECO stage on the routed database, to build/lre_eco |
| `make signoff` | every stage to GDS and the ECO, the project's own checks, then the sign-off command on `lre` and `lre_eco` |

`make ci` took 6 to 11 minutes from a fresh clone on this machine, with an
empty HOME, and passed its 15 steps. A fresh clone also rebuilt the final DEF
byte for byte equal to the signed-off one with `make gds`, in 46 seconds from
the placed design.

`build/` may be a link to a cache folder. Nothing in it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/common holds the SEC-DED codec and the SRAM, clock gate and synchronizer wrappers |
| model/ | the reference model used by the testbench, and the model of the 64x256 SRAM |
| tb/ | the self-checking testbench (eleven runs) |
| tests/ | the scan shift and four-state reset benches, and bad inputs for the project's checks in tests/cases |
| constraints/ | the SDC for the flow and both sign-off modes |
| flow/ | layout settings and hooks: outline, macros, pins, power grid, scan stitching, clock checks, views |
| eco/ | the kit update, the ECO stage and its layout comparison |
| scripts/ | the project's own checks and CI script |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | specification (plan.rst), ports and registers (interface.rst), design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Open items

* The ECO level is open on the frozen check (signoff/pending). The ECO's
  repair branch (sizing, hold buffers, incremental reroute) has never run,
  since nothing missed, so it is untested.
* A latency run with a register table access timed onto edges 1, 4 and 7 of
  an idle header (review row R14) is not written yet.
* Two mutants survive that no test can reach through the ports (runs/signoff-2.rst
  says why).
* The SRAM views are typical only, so paths through the SRAMs and the power and
  IR figures rest on estimates. DRC ran on 76 of 378 windows, as the sign-off
  command draws them.
* Hold slack at FF is +6.4 ps, on a west-edge input into the ingress's spare register.
