# Chinle-PTW

Chinle-PTW is the page-table walker and walk cache of one CPU cluster of a
mobile application processor. It takes TLB misses from the cluster's TLB
arbiter, walks the VMSAv8-64 stage 1 tables (4 KB granule, 48-bit VA,
40-bit PA) in up to 16 walks at once, keeps 512 table lines in a two-way
walk cache, and reads missing lines from the L2 over an AXI4 read manager.
It is one flat block, `chinle_ptw`, on ASAP7 at 800 MHz, with about 50,000
standard cells and ten SRAM macros (eight fakeram_256x128 data slices and
two fakeram7_256x34 tag macros).

![Routed layout, cells coloured by unit](runs/images/final_run10.png)

The picture is the routed layout of run 10 without fill: the walk slots in
blue, the fill path in brown with its decoder in red, the read unit in
olive, the lookup unit in pink (its line registers in the macro
channels), the lookup decoder in purple, the registers in black, the
register-port bridge in green and the clock tree in orange. The L2 port is
on the north edge, the TLB port on the south edge, and the register port,
clocks and scan on the west edge.

The block is signed off. Run 10 was built by `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout placed so that `signoff
lock` compares the lock, and gave SIGNOFF PASS with every project check
passing: memory release, floorplan and scan targets, scan flush,
four-state reset, Vt mix, clock tree and the hand-off views
(`runs/009_clock_tree.rst`). `signoff/pending` is empty.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clk_walk period, setup | 1.25 ns, slack at least 0 | +5.3 ps at SS, extracted | run 10 |
| hold | slack at least 0 | +7.5 ps at FF, +18.1 ps at TT, +33.0 ps at SS | run 10 |
| cells | about 50,000 | 51,257 synthesized, 57,516 placed and routed | run 10 |
| SLVT share | at most 35% | 4.60% | run 10 |
| starting utilization | 50% | 50.35% in the frozen outline | run 10 |
| die outline | 331.344 um x 113.130 um, 37,484.9 um2 | as the limit | run 10 |
| macro area | 11,980 to 11,995 um2 | 11,986.0 um2 | run 10 |
| router markers | 0 | 0 | run 10 |
| static IR drop, bump fed | at most 2% | 1.47% on VDD, 1.55% on VSS (10.9 mV) | run 10 |
| power, workload | | 47.4 mW | run 10 |
| clk_walk register skew, SS and FF | at most 125 ps | 77.9 ps, 58.5 ps | run 10 |
| clk_walk insertion delay | at most 600 ps (SS), 400 ps (FF) | 529.1 ps, 336.5 ps | run 10 |
| macro clock offset, SS and FF | 60 ps +- 20, 38 ps +- 20 | 53.4 to 76.7 ps, 31.1 to 54.0 ps | run 10 |
| DRC and LVS | clean | clean | run 10 |
| coverage | 90% of lines and branches | 100% and 100% | run 10 |
| mutants | 85% and 70% caught | 29 of 30, 20 of 20 | run 10 |
| hit latency | at most 5 cycles | 5 | bench, workload run |
| fill wake | at most 1 cycle | 1 | bench, workload run |
| lookups per cycle | at least 0.95 | 1.000 | bench, workload run |
| fill cycles per line | at most 2.0 | 2.000 | bench, workload run |

The figures come from run 10, built from commit af04371 through detailed
routing; its ECO stage, hand-off views and sign-off ran at the commits
up to 2e49393, which change no input of the earlier stages
(`runs/009_clock_tree.rst`). `runs/runs.rst` has every run, and
`runs/signoff.csv` the recorded sign-off figures.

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

After the freeze there are two RTL changes: R2-5 (walks with one tag
answer in the order of acceptance) and the registered R2-5 tag
comparison, which began run 8's worst setup path (`make tag_pairs`
proves it equal to the comparison). The clock tree stage splits clock
gates whose registers span more than 80 um, lets the builder split wires
at 57 um, trims the extreme leaves and clocks the macros 60 ps early, so
no clock wire is split after it. The ECO stage (`make eco`, up to three
rounds on the routed database) repairs the last setup, hold and slew
misses.

Open, with their figures and causes in `runs/009_clock_tree.rst`:

- Setup at SS is +5.3 ps. The worst paths are a slot's level select into
  its own registers, logic depth with 6 to 14% of the delay in wires.
- Hold repair still builds every fix from BUFx2, because the kit's stock
  bar also covers its hold buffers. Freeing them for hold repair alone
  halved the hold cells in a trial on run 6 that was not signed off. The
  scan-in class (3,167 of 5,251 hold buffers) is the largest, since the
  chains are stitched before the tree splits clock gates.
- Mutant 25 of the sign-off draw survives: it changes the register port
  only when `cfg_req` rises while `cfg_ack` is still high, which the
  interface forbids (`make cfg_request_rule` proves the rule).
- Held walks of one tag can fill all 16 slots and hold back requests of
  other tags (`tests/cases/equal_tag_order.rst`).
- A held, already acknowledged register write across a walk reset is
  applied again after the reset; the interface does not say whether that
  counts as in progress, and it is not tested.
- The integration notes' port timing tables, power split, pin and strap
  geometry and IR figures are still run 6's, and marked so.

## Release 1.1

Release 1.1 is run 10's layout with the views in `views/` (abstract LEF
and Liberty at SS, TT and FF, each naming its generator and run), held
to the layout by sign-off's rebuilt check. It is signed off by `signoff`
with SIGNOFF PASS, `--release` included, and every own check. It
replaces release 1.0 (run 8), whose clk_walk skew was 123.2 ps at SS.

Known limitations:

- The SRAM macros have typical views only, read at every corner, so
  timing through the macros is an estimate, and so are their power and
  the IR drop that follows from it.
- The Liberty views model the functional mode only and read a few tens
  of picoseconds more optimistic than the block's own timing at its
  ports (`doc/integration.rst`).
- Hold at TT is not repaired by the flow, which loads SS and FF. Sign-off
  times TT and passes it (+18.1 ps).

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

It runs `signoff` on the lock, design, bench, coverage and mutant checks,
the two formal proofs (`make cfg_request_rule` and `make tag_pairs`) and both
Murphi models (`make model`), the flow through global placement with the
memory-release and floorplan checks, and `signoff run --early` on the placed
database. The proofs and models run as two jobs under a 30 minute limit, and
a proof or model that fails, ends undecided or is cut off fails CI. `.ci/run` installs rsync,
xvfb, rumur and gcc from Debian's packages where they are missing.
SymbiYosys and yices are not Debian packages, so CI takes them from the
machine's Yosys installation and stops when one is missing. Other targets:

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
| `make model` | both Murphi models (about two minutes) |
| `make checks` | scan flush through every chain, the four-state reset check in Icarus, the Vt mix, and clock skew and insertion delay |
| `make power_sources` | the bump feed points for IR analysis, `signoff/chinle_ptw.sources.toml` |
| `make picture PICTURE_STAGE=6_final` | the layout picture of a stage's database |
| `tests/run_bench.sh` | every bench run on the RTL, in about two seconds |
| `tests/run_regs_bridge.sh` | the register and bridge unit bench |

A stage is rebuilt when the content of its inputs changes. `THREADS`
(default 8) sets the thread count of every OpenROAD stage.
