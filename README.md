# Chinle-PTW

Chinle-PTW is the page-table walker and walk cache of one CPU cluster of a
mobile application processor. It takes TLB misses from the cluster's TLB
arbiter, walks the VMSAv8-64 stage 1 tables (4 KB granule, 48-bit VA,
40-bit PA) in up to 16 walks at once, keeps 512 table lines in a two-way
walk cache, and reads missing lines from the L2 over an AXI4 read manager.
It is one flat block, `chinle_ptw`, on ASAP7 at 800 MHz, with about 50,000
standard cells and ten SRAM macros (eight fakeram_256x128 data slices and
two fakeram7_256x34 tag macros).

![Routed layout, cells coloured by unit](runs/images/final_run20.png)

The picture is the routed layout of run 20 (release 1.6) without fill:
the walk slots in blue, the fill path in brown with its decoder in red,
the read unit in olive, the lookup unit in pink (its line registers in
the macro channels), the lookup decoder in purple, the registers in
black, the register-port bridge in green, the clock tree in orange and
the 35 spare cell groups highlighted in red. The L2 port is on the north
edge, the TLB port on the south edge, and the register port, clocks and
scan on the west edge.

Release 1.6 is the patched RTL, the frozen RTL with the two patches of
`eco/` applied, laid out by the base flow in the frozen floorplan with 35
spare cell groups (run 20, `build/patched`, the same final layout as run
19's), with hand-off views that state each input's load range. `make`
also lays out the frozen RTL itself as the base. Sign-off gave SIGNOFF
PASS for the base configuration `chinle_ptw` and for the release's
configuration `chinle_ptw_patched`, `--release` included, and every
project check passed on both layouts (`runs/020_release_1_6.rst`).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clk_walk period, setup | 1.25 ns, slack at least 0; both layouts at least +4 ps at SS | +12.6 ps at SS on the release, +17.6 ps on the base, extracted | run 20 |
| hold | slack at least 0; the base at least +3 ps at FF | release +2.1 ps at FF, +13.6 ps at TT, +22.9 ps at SS; base +3.5 ps at FF | run 20 |
| spare cells | about 1.5% of cells; at least five groups within 30 um of the bridge; every spare flop on a chain and none last | 35 groups, 782 cells (1.4%), 85.0 um2; six groups beside the bridge; 82 spare flops on the chains, none last, each group's pair together | run 20 |
| synchronizer stitching | each first stage followed by its own second stage alone | 6 of 6 on the release, 5 of 5 on the base | run 20 |
| hold cells | at most 1,500 and 150 um2, at most 500 on scan inputs | 1,111, 97.6 um2, 379 on scan inputs (base 1,170, 103.5 um2, 399) | run 20 |
| cells | about 50,000 | 51,294 synthesized, 54,231 placed and routed | run 20 |
| SLVT share | at most 35% | 4.31% | run 20 |
| starting utilization | 50% | 50.36% in the frozen outline | run 20 |
| die outline | 331.344 um x 113.130 um, 37,484.9 um2 | as the limit | run 20 |
| macro area | 11,980 to 11,995 um2 | 11,986.0 um2 | run 20 |
| router markers | 0 | 0 | run 20 |
| static IR drop, bump fed | at most 2% | 1.47% on VDD, 1.56% on VSS (10.9 mV) | run 20 |
| power, workload | | 47.4 mW, of which 1.36 mW leakage | run 20 |
| clk_walk register skew, SS and FF | at most 125 ps | 65.2 ps, 55.3 ps | run 20 |
| clk_walk insertion delay | at most 600 ps (SS), 400 ps (FF) | 485.6 ps, 311.1 ps | run 20 |
| scan | chains within one flop, every scan flop on a chain, flush through all eight | 1,007 to 1,008 flops on clk_walk, 92 on clk_cfg, 7,147 flops, flush passed | run 20 |
| DRC and LVS | clean | clean | run 20 |
| hand-off views | no more than 1 ps optimistic at any port | at most 0.3 ps more setup slack and no more hold slack at any input, at SS, TT and FF | run 20 |
| coverage | 90% of lines and branches | 100% and 100% | patched copy |
| mutants | 85% and 70% caught | 29 of 30, 20 of 20 | patched copy |
| hit latency | at most 5 cycles | 5 | bench, workload run |
| fill wake | at most 1 cycle | 1 | bench, workload run |
| lookups per cycle | at least 0.95 | 1.000 | bench, workload run |
| fill cycles per line | at most 2.0 | 2.000 | bench, workload run |

The figures come from run 20 (`runs/020_release_1_6.rst`), the release's
layout unless the base is named; its final layouts are run 19's
(`runs/019_release_1_5.rst`). `runs/runs.rst` has every run, and
`runs/signoff.csv` the recorded sign-off figures of both configurations.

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
no clock wire is split after it. It then stitches each scan chain again
by clock leaf. Hold is repaired with the kit's hold cells at margins set
by end point class (*Chinle-PTW specification*, Hold repair). The ECO
stage (`make eco`, up to three rounds on the routed database) repairs
the last setup, hold and slew misses.

Two later RTL changes are kept as patches in `eco/`, with the frozen RTL,
bench and constraints left as they are: the register port bridge across a
walk reset (`eco1_ack_write.patch`), and the probe wait and the bridge's
record across a register port reset (`eco2_probe_wait_cfg_reset.patch`).
Make applies them to a copy in `build/patched/src` and lays the copy out
with the base flow (`make patched_gds`). The flow adds 35 spare cell
groups after global placement (`flow/spares.tcl`) to both layouts, and
stitches each synchronizer's second stage right after its first stage.

ECO 1's metal-only layout of release 1.4 is no longer built. Its script
`flow/eco1.tcl`, its configuration `signoff/chinle_ptw_eco1.toml` with
`eco/design_eco1.json`, its fault `tests/faults/eco1_reverted_bridge.patch`
and the mask comparison `scripts/compare_masks.py` stay in the tree and
run at a6754fa, whose `mk/eco1.mk` builds them.

Open, with their figures and causes in `runs/020_release_1_6.rst`,
`runs/019_release_1_5.rst`, `runs/018_release_1_4.rst` and
`runs/011_hold_cells.rst`:

- The tree stage's `optimize_mirroring` can take a different tie from
  one build to the next. In run 20, built from an empty folder with the
  flow of run 19, it turned two clock delay buffers of
  `u_lookup/g_line[2].u_gate` the other way round on the base, and one
  gate (`u_slots/_41430_`) on the patched layout. From detailed routing
  on, both layouts' DEF was equal to run 19's again, and their final DEF,
  netlist and GDS are equal to run 19's, but a clean build is not sure
  to repeat the tree stage.
- `flow/place.tcl` says that each port gets a buffer of its own, but
  `buffer_ports` leaves out a port whose loads are all buffers. On the
  patched layout `req_valid` drives the `BUFx12f` that the global
  placement stage's repair put on its net, a load of 1.85 to 2.44 fF
  that the views state. The script is left as it is, since any change
  to it rebuilds both layouts.
- Hold slack at FF is +2.1 ps on the release and +3.5 ps on the base; the
  +3 ps target is held for the base alone.
- Only one narrower set of scan link margins was routed, and the leaves
  of a chain are ordered by position, not by clock arrival.
- Mutant 25 of the sign-off draw survives on both configurations: it
  changes the register port only when `cfg_req` rises while `cfg_ack` is
  still high, which the interface forbids (`make cfg_request_rule` proves
  the rule).
- Held walks of one tag can fill all 16 slots and hold back requests of
  other tags (`tests/cases/equal_tag_order.rst`).
- The walk reset rule is proved only to 64 `clk_walk` edges (walk resets
  of up to about 48 cycles with the access in flight), and the proof's
  unbounded engine did not decide. The proof does not reach a register
  port reset after a walk reset's hold-off, the case that release 1.4
  got wrong; it passes on release 1.4's bridge too. The unit bench tests
  of that case and of a second walk reset inside the hold-off
  (`tests/regs_bridge_tb.sv` of the copy) run in
  `make patched_regs_bridge` and CI, but not in sign-off's bench check,
  which runs the block testbench.
- The `prefetch_age` case fixes S from the documented select order and
  checks it only through the demand read at S+4, with one seed.

## Releases

| release | layout | commit that rebuilds it with `make signoff` |
|---|---|---|
| 1.0 | run 8 | none exactly: run 8 was routed at 4d05fc5 and its ECO rounds ran at later commits, the first at an earlier ECO script. Release 1.1 replaces it. |
| 1.1 | run 10 | 5479209, which gives run 10's figures exactly (+5.3 ps setup at SS, +7.5 ps hold at FF, 57,516 cells, 47.416 mW) |
| 1.2 | run 12 | none exactly: bb01ac2 is the commit that `make signoff SIGNOFF_FLAGS=--record` and `signoff run --release` passed on, but a clean build of it matches run 12 only through global route (`runs/013_eco1.rst`). Release 1.3 replaces it. |
| 1.3 | run 15, ECO 1 on run 13 | 6c305ee: its flow, patch and views are those of 9dc7f22, on which `make signoff SIGNOFF_FLAGS=--record` ran from a clean checkout with an empty build folder (SIGNOFF PASS for both configurations), and it holds that run's records (`runs/015_release_1_3.rst`). Later commits change documents only. a3369a9 (run 14) was a candidate that missed the ECO's setup target. |
| 1.4 | run 18 (release build), ECO 1 on the spare cells of its base; runs 16 and 17 are the development build | a6754fa: its flow, patch and views are those of 768e672 (later commits change the added_cells script and documents only), on which `make signoff SIGNOFF_FLAGS=--record` ran from a clean checkout with an empty build folder (SIGNOFF PASS for both configurations), and it holds that run's records (`runs/018_release_1_4.rst`). Two clean builds agree through placement only. |
| 1.5 | run 19 (development build), the patched RTL laid out by the base flow | 1b21108, which records run 19, with later commits changing records only (its layouts were built with the flow of 622c5b6 from an empty build folder, the base at eight threads and the patched layout at seven, and signed off with SIGNOFF PASS for both configurations). A second clean build of 622c5b6 gave the same final DEF, netlist and GDS but was not signed off (`runs/019_release_1_5.rst`). |
| 1.6 | run 20, a build from an empty folder with run 19's final layouts, and views that state each input's load range | 69441d0, whose flow and patches are those of 342d2d6, on which both layouts were built from an empty build folder (eight and seven threads); `make signoff SIGNOFF_FLAGS=--record` then ran on 69441d0 with SIGNOFF PASS for both configurations, and `signoff run --release` passed for both. Later commits change records only. |

## Release 1.6

Release 1.6 is run 20, a build of both layouts from an empty build
folder whose final DEF, netlist and GDS are equal to run 19's, with
hand-off views that state each input's load range. Its views in `views/`
are written from run 20's patched layout and held to it by the rebuilt
check of `signoff/chinle_ptw_patched.toml`. The layouts and the RTL are
release 1.5's, and so are the abstract and the pin order file but for
their first line. What changed:

- The views gave each input one capacitance, the high end of its load,
  where the block times hold with the low end of the cells' pin
  capacitance range. The chip's driver was timed for hold on the larger
  load and arrived later through the views than in the block, by 1.7 ps
  at SS on `req_valid`, which drives a `BUFx12f` directly, and by up to
  0.9 ps on other inputs. `scripts/handoff_timing.tcl` now writes each
  input's rise and fall capacitance with their ranges, from the block's
  extracted load, and `make patched_check_views` passes: at most 0.3 ps
  more setup slack and no more hold slack at any input (run 20).
- The integration notes no longer ask for hold margin on `req_valid`.

`make signoff SIGNOFF_FLAGS=--record` on run 20's build from an empty
folder, then `signoff run --release` on each configuration:

    SIGNOFF PASS chinle_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS chinle_ptw_patched: 31 passed; not applicable: antenna, levels, record
    release: SIGNOFF PASS chinle_ptw: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    release: SIGNOFF PASS chinle_ptw_patched: 32 passed; not applicable: antenna, levels

Every own check passed on both layouts, the views check included.

## Release 1.5

Release 1.5 is run 19: the patched RTL laid out by the base flow, with
the views in `views/` written from it and held to it by the rebuilt check
of `signoff/chinle_ptw_patched.toml`. It keeps release 1.4's ports, pins,
pin order and outline (`[frozen]` against the base), so the abstract is
unchanged but for its head. What changed:

- A prefetch probe outranked continuations one cycle after it was
  queued, because its wait was aged by `4'(~wait[3])`, which a size cast
  widens before inverting. The wait is now aged by a zero-extended bit,
  saturates at 8 and counts the queueing edge, so the probe read rises at
  S+15 (release 1.4: S+9). The bench's `prefetch` run checks it (review
  R6-1).
- A write acknowledged before a walk reset was applied again when the
  register port was reset while `cfg_req` was still high. The register
  port reset now clears the taken level only once the walk side sees the
  request level low. The patch's unit bench checks it for a write and a
  read (R6-2).
- Each synchronizer's second stage is stitched right after its first
  stage, and `make check_floorplan` holds it, with `make
  check_floorplan_split` to show it failing (R6-3). The spare flops of a
  group are stitched in pairs, so a later ECO can bind a synchronizer to
  one group.
- The stitching changes the base's scan wiring and hold cells, so no
  layout could keep release 1.4's base layers, and the patched RTL is
  laid out by the flow instead of by a metal-only ECO. ECO 1's layout
  files are no longer built (Status).
- The interface, specification and integration notes were corrected
  where they were false of the block, and completed where a user of the
  ports needed an answer.

Sign-off, at the commit that records run 19:

    SIGNOFF PASS chinle_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS chinle_ptw_patched: 31 passed; not applicable: antenna, levels, record

`signoff run --release` was not run for release 1.5.

## Release 1.4

Release 1.4 is run 17: ECO 1 made on the spare cells of run 16 with
metal and vias alone. Run 16 is the frozen RTL laid out again with 35
spare cell groups, the production base for later metal-only fixes. Its
views in `views/` are written from the ECO layout of run 17 and held to
it by the rebuilt check of `signoff/chinle_ptw_eco1.toml`. What changed:

- `flow/spares.tcl` adds 35 groups of 22 cells after global placement,
  31 on a grid of 27.3 um x 21.8 um tiles and 4 in a cluster beside the
  register port bridge, so six groups lie within 30 um of it. The six
  hold two more flops on `clk_cfg`. The spare flops are on the chains
  from the start and never last on one, gates and tie cells are
  `dont_touch`, and `make check_floorplan` holds all of it (review rows
  R5-1 to R5-5). The groups are listed in `doc/integration.rst`.
- The base meets +4 ps of setup at SS by itself (+11.0 ps, against
  +2.3 ps on run 13), a goal of `signoff/chinle_ptw.toml`. The base ECO
  rounds step down hold cells on tight setup paths while their hold
  slack stays at 10 ps, the cause of run 13's worst path, and repair
  setup below +6 ps to a 12 ps margin. They also split clock leaves
  whose flop clock pins pass 55 ps of slew at SS, which the spare flops
  east of the tag macros caused in the first build of run 16.
- ECO 1 binds 5 spare flops and 25 spare gates in five groups beside the
  bridge, the synchronizer's two stages and their inverter in one group
  (R5-6). No cell is added, removed, moved or resized, and nine masks
  change (M1 to M5, V1 to V4). `[frozen]` keeps `base_layers` and
  `clock_tree`.
- The patch's unit bench has a test of a second walk reset inside the
  first one's hold-off, with a write and with a read. It passes on the
  ECO's bridge and fails on release 1.2's, which serves the held access
  again.
- The GDS is written without time stamps.

`make signoff SIGNOFF_FLAGS=--record`, from a clean checkout of 54246df
fast-forwarded to 768e672 (a change to an own check script only) with an
empty build folder, gave SIGNOFF PASS for `chinle_ptw` and for
`chinle_ptw_eco1`, and every own check passed on both layouts.
`signoff run --release` then gave SIGNOFF PASS for `chinle_ptw` (30
checks) and for `chinle_ptw_eco1` (32 checks, record and rebuilt
included). The build repeats run 16's and 17's cells,
places and figures, but not all their wires (see Status).

## Release 1.3

Release 1.3 is run 15: the layout that `flow/eco1.tcl` makes from run 13,
the base layout that `make` builds from the frozen RTL. Its views in
`views/` (abstract LEF, early and late Liberty at SS, TT and FF, pin order)
are written from the ECO layout and held to it by the rebuilt check of
`signoff/chinle_ptw_eco1.toml`. `make signoff SIGNOFF_FLAGS=--record`,
from a clean checkout of 9dc7f22 with an empty build folder, gave SIGNOFF
PASS for `chinle_ptw` and for `chinle_ptw_eco1`, and every own check
passed on both layouts. `signoff run --release` then gave SIGNOFF PASS
for `chinle_ptw` (30 checks) and for `chinle_ptw_eco1` (32 checks, record
and rebuilt included). What changed:

- The register port bridge now follows the rule of *Chinle-PTW interface*
  across a walk reset of any length: a write whose `cfg_ack` rose before
  the reset took effect is cleared and never applied again, any other
  write is applied exactly once after the reset, and a read is never
  served again once its `cfg_ack` has risen. Release 1.2 applied a held
  write again and lost a write whose `cfg_req` fell during a long reset
  (review R4-1).
- The change is the block's first functional ECO. `rtl/`, `tb/`, the
  constraints and the base flow stay frozen, and `make` rebuilds the base.
  `eco/eco1_ack_write.patch` holds the RTL, bench, unit bench and proof
  changes, which make applies to a copy in `build/eco1/src`, and
  `flow/eco1.tcl` adds 25 cells to the routed base by query, with
  no base cell moved or removed. To meet the ECO's +4 ps setup target on
  a base path that no new cell touches, it moves one base cell,
  `u_slots/_45746_`, from RVT to LVT in place (setup +2.3 to +6.8 ps at
  SS); the footprint and wires stay.
- Sign-off has two configurations that share
  `signoff/chinle_ptw.common.toml`: `chinle_ptw` for the base and
  `chinle_ptw_eco1` for the ECO, with its own design file, `[frozen]`
  table, faults, goals and the views.
- The build repeats. The scan restitch freed odb ids in an order that
  followed memory addresses, and route guides came in a varying order, so
  two clean builds of release 1.2 parted at detailed routing. Both are
  fixed, and two clean builds at eight threads gave the same databases,
  byte for byte, from placement to the final base layout, and the same
  ECO layout and views (`runs/013_eco1.rst`). The release build of run 15,
  from an empty folder, gave the same base databases a third time
  (`runs/015_release_1_3.rst`).
- `make eco1_rule` proves the rule on the bridge for 64 `clk_walk` edges
  at the 8:1 clock ratio, with every synchronizer's first stage free.

The open items, with their figures, are listed under Status above.

## Release 1.2

Release 1.2 is run 12's layout with the views in `views/`: the abstract
LEF, an early and a late Liberty view for each of SS, TT and FF, and the
pin order file, each naming its generator and run, held to the layout by
sign-off's rebuilt check. It is signed off by `signoff` with SIGNOFF
PASS, `--release` included, and every own check. It replaces release
1.1. What changed:

- Hold cells fell from 5,251 (382.8 um2, all BUFx2) to 1,240 (110.9 um2,
  mostly HB4xp67 and HB1xp67), and standard cells from 57,516 to 53,514.
  The scan chains are stitched again by clock leaf after the tree, scan
  links are repaired to margins by link class, and the kit's hold cells
  are freed for hold repair alone. `make added_cells` counts every cell
  added for hold, by an odb property that each hold step sets.
- The timing views are no more optimistic than the block. Each corner has
  an early view for hold and a late view for setup with the block's
  derates, and each view states the clock reference of the port budgets.
  `make check_views` times every port through the views as
  `doc/integration.rst` tells the chip to, and fails where a port reads
  more than 1 ps more slack than in the block itself. It fails on release
  1.1's views.
- Every figure in `doc/integration.rst` comes from run 12, the tables of
  pins, straps, power, IR and scan from `make integration_figures`. The
  pin order file is committed in `views/`.
- CI runs `make model`, `make tag_pairs` and `make cfg_request_rule`.

Known limitations:

- The SRAM macros have typical views only, read at every corner, so
  timing through the macros is an estimate, and so are their power and
  the IR drop that follows from it.
- The Liberty views model the functional mode only, at the block's own
  input driver and 10 fF output load.
- Hold at TT is not repaired by the flow, which loads SS and FF. Sign-off
  times TT and passes it (+8.0 ps).

## Tools

You need the installed `signoff` command, which is the project's sign-off,
and Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog and
KLayout with the ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make model` needs rumur (Debian package `rumur`), and
`make cfg_request_rule`, `make tag_pairs` and `make patched_rule` need
SymbiYosys (`sby`) with the yices solver and ABC, and the patched copy's
targets need `patch`. The design has one
level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff` on the lock, design, bench, coverage and mutant checks
of both configurations (the patched one on its copy), the register and
bridge unit bench of the copy, the three formal proofs
(`make cfg_request_rule`, `make tag_pairs` and `make patched_rule`) and
both Murphi models (`make model`), the flow through global placement with
the memory-release and floorplan checks, the floorplan check on a layout
with a split synchronizer, which must fail (`make check_floorplan_split`),
and `signoff run --early` on the placed database. The proofs and models run as two jobs under a 30 minute limit, and
a proof or model that fails, ends undecided or is cut off fails CI. `signoff run --early` on the
patched netlist is left out of CI to keep it near 25 minutes; the
patched layout's full sign-off run in `make signoff` checks its
constraints on the final layout instead. `.ci/run` installs rsync,
xvfb, rumur, gcc and patch from Debian's packages where they are missing.
SymbiYosys and yices are not Debian packages, so CI takes them from the
machine's Yosys installation and stops when one is missing. Other targets:

| target | result |
|---|---|
| `make platform` | the kit's set-up without the withdrawn 256x256 views, in `build/platform/asap7` |
| `make synth` | `build/synth/chinle_ptw.v` and cell counts per unit |
| `make floorplan pdn gpl place` | `build/pnr/1_floorplan.odb` to `3_place.odb` |
| `make picture` | the layout picture from the placed database |
| `make cts grt route eco final gds` | clock tree, global and detailed route, the ECO rounds, final database and GDS in `build/pnr` |
| `make handoff` | GDS, LEF, early and late Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and the pin order, in `build/handoff` (`doc/integration.rst`) |
| `make update_views` | copies the built LEF, Liberty views and pin order into `views/`, for a new layout of record |
| `make check_views` | loads the views as chip integration would (pin sides, arcs, port timing at each corner) and holds their port timing to the block's own |
| `make integration_figures` | the figure tables of `doc/integration.rst` from the release build and its sign-off run |
| `make added_cells` | cells added after placement by cause, every hold cell by stage, cell and the pins it ends on, and the spare cells by type with the number in use |
| `make setup_paths` | the ten worst setup paths of the final layout at SS |
| `make cfg_request_rule` | the formal proof of the register port's request rule |
| `make tag_pairs` | the formal proof that the registered tag comparison of the walk slots equals the comparison of the stored tags |
| `make signoff` | both layouts to GDS side by side, each with `THREADS` threads, and the patched layout's hand-off views, then `signoff` on both configurations and the project's own checks on both layouts (`SIGNOFF_FLAGS=--record` records the figures) |
| `make patched_src patched_synth` | the frozen sources copied to `build/patched/src` with the patches of `eco/` applied in order, and their synthesis |
| `make patched patched_gds` | the base flow on the patched netlist, from floorplan to GDS, in `build/patched/pnr` |
| `make patched_handoff patched_check_views patched_update_views` | the hand-off views of the patched layout, their check, and their copy into `views/` |
| `make patched_checks` | the own checks on the patched layout |
| `make patched_added_cells` | `make added_cells` on the patched layout |
| `make patched_regs_bridge` | the register and bridge unit bench of the patched copy |
| `make patched_rule` | the bounded proof of the walk reset rule on the patched bridge |
| `make patched_integration_figures` | the figure tables of `doc/integration.rst` from the patched layout |
| `make patched_picture` | the layout picture of the patched layout |
| `make check_floorplan_split` | the floorplan check on the placed base with a flop moved between a synchronizer's stages, which must fail |
| `make model` | both Murphi models (about two minutes) |
| `make checks` | scan flush through every chain, the four-state reset check in Icarus, the Vt mix, and clock skew and insertion delay |
| `make power_sources` | the bump feed points for IR analysis, `signoff/chinle_ptw.sources.toml` |
| `make picture PICTURE_STAGE=6_final` | the layout picture of a stage's database |
| `tests/run_bench.sh` | every bench run on the RTL, in about two seconds |
| `tests/run_regs_bridge.sh` | the register and bridge unit bench |

A stage is rebuilt when the content of its inputs changes. `THREADS`
(default 8) sets the thread count of every OpenROAD stage.
