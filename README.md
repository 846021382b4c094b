# Chinle-PTW

Chinle-PTW is the page-table walker and walk cache of one CPU cluster of a
mobile application processor. It takes TLB misses from the cluster's TLB
arbiter, walks the VMSAv8-64 stage 1 tables (4 KB granule, 48-bit VA,
40-bit PA) in up to 16 walks at once, keeps 512 table lines in a two-way
walk cache, and reads missing lines from the L2 over an AXI4 read manager.
It is one flat block, `chinle_ptw`, on ASAP7 at 800 MHz, with about 50,000
standard cells and ten SRAM macros (eight fakeram_256x128 data slices and
two fakeram7_256x34 tag macros).

![Routed layout, cells coloured by unit](runs/images/final_run8.png)

The picture is the routed layout of run 8 without fill: the walk slots in
blue, the fill path in brown with its decoder in red, the read unit in
olive, the lookup unit in pink (its line registers in the macro
channels), the lookup decoder in purple, the registers in black, the
register-port bridge in green and the clock tree in orange. The L2 port is
on the north edge, the TLB port on the south edge, and the register port,
clocks and scan on the west edge.

The block is signed off. Run 8 was built by `make signoff` from a clean
checkout placed so that `signoff lock` compares the lock. That run failed
only on the two pending hold rows, because nothing failed under them any
more. With the rows removed, `signoff run signoff/chinle_ptw.toml
--record` gave SIGNOFF PASS on the same layout, and so did `signoff run
signoff/chinle_ptw.toml --release` (`runs/008_closure.rst`). Every project check passed on it:
memory release, floorplan and scan targets, scan flush, four-state reset,
Vt mix, clock tree and the hand-off views. `signoff/pending` is empty.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clk_walk period, setup | 1.25 ns, slack at least 0 | +5.8 ps at SS, extracted | run 8 |
| hold | slack at least 0 | +7.3 ps at FF, +18.0 ps at TT, +32.3 ps at SS | run 8 |
| cells | about 50,000 | 51,461 synthesized, 58,218 placed and routed | run 8 |
| SLVT share | at most 35% | 3.41% | run 8 |
| starting utilization | 50% | 50.42% in the frozen outline | run 8 |
| die outline | 331.344 um x 113.130 um, 37,484.9 um2 | as the limit | run 8 |
| macro area | 11,980 to 11,995 um2 | 11,986.0 um2 | run 8 |
| router markers | 0 | 0 | run 8 |
| static IR drop, bump fed | at most 2% | 1.47% on VDD, 1.55% on VSS (10.9 mV) | run 8 |
| power, workload | | 47.1 mW | run 8 |
| clk_walk skew, SS and FF | at most 125 ps | 123.2 ps, 81.6 ps | run 8 |
| clk_walk insertion delay | at most 600 ps (SS), 400 ps (FF) | 580.0 ps, 359.4 ps | run 8 |
| DRC and LVS | clean | clean | run 8 |
| coverage | 90% of lines and branches | 100% and 100% | run 8 |
| mutants | 85% and 70% caught | 29 of 30, 20 of 20 | run 8 |
| hit latency | at most 5 cycles | 5 | bench, workload run |
| fill wake | at most 1 cycle | 1 | bench, workload run |
| lookups per cycle | at least 0.95 | 1.000 | bench, workload run |
| fill cycles per line | at most 2.0 | 2.000 | bench, workload run |

The figures come from run 8, built from commit 4d05fc5 through detailed
routing; its ECO rounds, hand-off views and sign-off ran at the commits
up to 2abe3ae, which change no input of the earlier stages
(`runs/008_closure.rst`). `runs/runs.rst` has every run, and
`runs/signoff.csv` the recorded sign-off figures. The memory-release
script passes on the technology set-up and on the synthesized and final
netlists of run 8.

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

After the freeze, the R2-5 change (walks with one tag answer in the order
of acceptance) is the one RTL change. The ECO stage (`make eco`, up to
three rounds on the routed database) closed the last setup and hold
misses of run 8.

Open, with their figures and causes in `runs/008_closure.rst`:

- Setup at SS is +5.8 ps. The worst paths are logic depth: the response
  select behind the R2-5 tag compare, and the fill wake path.
- clk_walk skew at SS is 123.2 ps against 125. A tree with the builder's
  wire limit at 57 um, trimmed gated branches and macros clocked 60 ps
  early read 71.7 ps at placement and 83.7 ps at global route on run 8's
  placement, and cut the macro inputs that miss hold from 673 to 4, but
  it has not been routed, so it is not in the flow.
- Hold repair still builds every fix from BUFx2, because the kit's stock
  bar also covers its hold buffers. Freeing them for hold repair alone
  halved the hold cells in a trial on run 6 that was not signed off.
- Mutant 23 of the sign-off draw survives: it changes the register port
  only when `cfg_req` rises while `cfg_ack` is still high, which the
  interface forbids (`make cfg_request_rule` proves the rule).
- Held walks of one tag can fill all 16 slots and hold back requests of
  other tags (`tests/cases/equal_tag_order.rst`).

## Release 1.0

Release 1.0 is run 8's layout with the views in `views/` (abstract LEF
and Liberty at SS, TT and FF, each naming its generator and run), held
to the layout by sign-off's rebuilt check. It is signed off by `signoff`
with SIGNOFF PASS, `--release` included, and every own check.

Known limitations:

- The SRAM macros have typical views only, read at every corner, so
  timing through the macros is an estimate, and so are their power and
  the IR drop that follows from it.
- The Liberty views model the functional mode only and read a few tens
  of picoseconds more optimistic than the block's own timing at its
  ports (`doc/integration.rst`).
- Hold at TT is not repaired by the flow, which loads SS and FF. Sign-off
  times TT and passes it (+18.0 ps).

## Tools

You need the installed `signoff` command, which is the project's sign-off,
and Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog and
KLayout with the ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make model` needs rumur (Debian package `rumur`), and
`make cfg_request_rule` and `make tag_pairs` need SymbiYosys (`sby`) with the yices solver. The design has one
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
| `make cts grt route eco final gds` | clock tree, global and detailed route, the ECO rounds, final database and GDS in `build/pnr` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and the pin order, in `build/handoff` (`doc/integration.rst`) |
| `make update_views` | copies the built LEF and Liberty views into `views/`, for a new layout of record |
| `make check_views` | loads the views as chip integration would (pin sides, arcs, port timing at each corner) |
| `make added_cells` | cells added after placement by cause, and hold buffers by the pins they end on |
| `make setup_paths` | the ten worst setup paths of the final layout at SS |
| `make cfg_request_rule` | the formal proof of the register port's request rule |
| `make tag_pairs` | the formal proof that the registered tag comparison of the walk slots equals the comparison of the stored tags |
| `make signoff` | every stage to GDS and the hand-off views, then `signoff` and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make checks` | scan flush through every chain, the four-state reset check in Icarus, the Vt mix, and clock skew and insertion delay |
| `make power_sources` | the bump feed points for IR analysis, `signoff/chinle_ptw.sources.toml` |
| `make picture PICTURE_STAGE=6_final` | the layout picture of a stage's database |
| `tests/run_bench.sh` | every bench run on the RTL, in about two seconds |
| `tests/run_regs_bridge.sh` | the register and bridge unit bench |

A stage is rebuilt when the content of its inputs changes. `THREADS`
(default 8) sets the thread count of every OpenROAD stage.
