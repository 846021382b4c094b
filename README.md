# Chinle-PTW

Chinle-PTW is the page-table walker and walk cache of one CPU cluster of a
mobile application processor. It takes TLB misses from the cluster's TLB
arbiter, walks the VMSAv8-64 stage 1 tables (4 KB granule, 48-bit VA,
40-bit PA) in up to 16 walks at once, keeps 512 table lines in a two-way
walk cache, and reads missing lines from the L2 over an AXI4 read manager.
It is one flat block, `chinle_ptw`, on ASAP7 at 800 MHz, with about 50,000
standard cells and ten SRAM macros (eight fakeram_256x128 data slices and
two fakeram7_256x34 tag macros).

![Routed layout, cells coloured by unit](runs/images/final_run6.png)

The picture is the routed layout of run 6 without fill: the walk slots in
blue, the fill path in brown with its decoder in red, the read unit in
olive, the lookup unit in pink (its line registers in the macro
channels), the lookup decoder in purple, the registers in black, the
register-port bridge in green and the clock tree in orange. The L2 port is
on the north edge, the TLB port on the south edge, and the register port,
clocks and scan on the west edge.

**The design is not signed off.** The first `make signoff` from a clean
checkout (run 6) ended in SIGNOFF FAIL on one check: six endpoints miss
hold at FF by up to 7.9 ps. Every other check of `signoff` passed, DRC,
LVS and IR drop included. Of the project's own checks, the clock tree
check fails on 126.7 ps of skew at SS against 125 ps. `signoff/pending`
lists each open item.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clk_walk period, setup | 1.25 ns, slack at least 0 | +6.5 ps at SS, extracted | run 6 |
| hold | slack at least 0 | −7.9 ps at FF (6 endpoints), +3.8 ps at TT, +16.3 ps at SS | run 6 |
| cells | about 50,000 | 49,956 synthesized, 63,383 placed and routed | run 6 |
| SLVT share | at most 35% | 3.25% | run 6 |
| starting utilization | 50% | 49.98% | run 6 |
| die outline | 331.344 um x 113.130 um, 37,484.9 um2 | as the limit | run 6 |
| macro area | 11,980 to 11,995 um2 | 11,986.0 um2 | run 6 |
| router markers | 0 | 0 | run 6 |
| static IR drop, bump fed | at most 2% | 1.55% (10.8 mV) | run 6 |
| power, workload | | 47.0 mW | run 6 |
| clock-pin slew at TT | at most 60 ps | 45.0 ps | run 6 |
| clk_walk skew, SS and FF | at most 125 ps | 126.7 ps at SS, 82.9 ps at FF | run 6 |
| clk_walk insertion delay | at most 600 ps (SS), 400 ps (FF) | 546.0 ps, 341.7 ps | run 6 |
| DRC and LVS | clean | clean | run 6 |
| coverage | 90% of lines and branches | 100% and 100% | run 6 |
| mutants | 85% and 70% caught | 29 of 30, 19 of 20 | run 6 |
| hit latency | at most 5 cycles | 5 | bench, workload run |
| fill wake | at most 1 cycle | 1 | bench, workload run |
| lookups per cycle | at least 0.95 | 1.000 | bench, workload run |
| fill cycles per line | at most 2.0 | 2.000 | bench, workload run |

The figures come from run 6, built from commit e4853e7 through detailed
routing and finished at commit 3364b3b. `runs/runs.rst` has every run,
and `runs/signoff.csv` the recorded sign-off figures.

## Status

The RTL is frozen at commit 439a1aa. From then on an RTL change needs a
reason from a report, a review row or a failing test, named in its
commit message. The specification states the die outline above as a
limit.

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`), the two Murphi protocol
models (`make model`), the RTL at full size with `WALK_SLOTS` = 16, the
testbench and its reference model, the func and shift constraints, and
the flow from synthesis to GDS with eight scan chains, the designed clock
tree and a bump-fed power grid. The hand-off views build with
`make handoff`.

Open: the six hold misses at FF and the clk_walk skew at SS, 1.7 ps over
its target. The flow has no ECO stage yet. A scratch hold repair on the
routed database of run 6 (run 7) routed clean and left the worst hold at
FF at −3.7 ps, on a macro write-data pin.

## Tools

You need the installed `signoff` command, which is the project's sign-off,
and Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog and
KLayout with the ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make model` needs rumur (Debian package `rumur`). The design has one
level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench, coverage and mutant checks, the flow
through global placement with the memory-release and floorplan checks, and
`signoff run --early` on the placed database. Other targets:

| target | result |
|---|---|
| `make platform` | the kit's set-up without the withdrawn 256x256 views, in `build/platform/asap7` |
| `make synth` | `build/synth/chinle_ptw.v` and cell counts per unit |
| `make floorplan pdn gpl place` | `build/pnr/1_floorplan.odb` to `3_place.odb` |
| `make picture` | the layout picture from the placed database |
| `make cts grt route final gds` | clock tree, global and detailed route, final database and GDS in `build/pnr` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and the pin order, in `build/handoff` (`doc/integration.rst`) |
| `make signoff` | every stage to GDS, then `signoff` and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make checks` | scan flush through every chain, the four-state reset check in Icarus, the Vt mix, and clock skew and insertion delay |
| `make power_sources` | the bump feed points for IR analysis, `signoff/chinle_ptw.sources.toml` |
| `make picture PICTURE_STAGE=6_final` | the layout picture of a stage's database |
| `tests/run_bench.sh` | every bench run on the RTL, in about two seconds |
| `tests/run_regs_bridge.sh` | the register and bridge unit bench |

A stage is rebuilt when the content of its inputs changes. `THREADS`
(default 8) sets the thread count of every OpenROAD stage.
