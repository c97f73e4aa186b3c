# bowhead-pcr

bowhead_pcr is the photon-conversion pair recombiner of one phi region of the
Level-1 track-calorimeter correlator. It pairs the positive and negative
tracks of each event, keeps the pairs whose opening angle and vertex radius
fall in programmable windows, matches each pair to a calorimeter cluster, and
sends one 64-bit photon word for each accepted pair. It is hardened flat in
ASAP7 at a 943 ps core clock, with N = 3 negative lanes: 12 pair units and
7 track banks of 128 x 64 bits.

![Routed layout, run 015](doc/images/bowhead_pcr_routed.png)

The picture shows signal layers M2 to M7 of the routed strip of run 015
(313.2 x 62.64 um). From west to east: the register file, lane groups 0 and
1 below their negative banks, the centre with a pair of positive banks at
each end and the sequencer, cluster buffer, compare units and accept loop
between them, lane group 2 and the photon output. It is made by
`make image-routed`; `make image` draws the placed units in colour.

## Status

The design is not signed off. Run 015 ran `make signoff NUM_CORES=14` as
one command on a clean clone of commit f62e129, from synthesis through
GDS, the whole `signoff run` and the own checks, in 4 hours 57 minutes.
Sign-off ends in SIGNOFF FAIL: 22 checks pass, among them bench, coverage,
mutants, gate-level simulation, equivalence, crossings, DRC, IR drop and
the constraints. Hold now meets at every corner in both modes (+1.7 ps at
worst) and no signal pin is over its slew limit. Setup misses by 2.3 ps at
SS on 6 endpoints, 38 clock pins are over 60 ps of slew at TT (worst
85.9 ps), and detailed routing left 10 markers on M3 against supply shapes,
one of them a short to VDD, which LVS reports as well. The own skew check
reads 107.0 ps at SS against 80 ps. The figures below come from run 015
(flow of commit f62e129, RTL of commit 32be869); the pending list is this
commit's. See `runs/015-make-signoff-end-to-end.rst`.

Run 015 tried a hold margin of 20 ps and a slew margin of 35% against run
014's routed misses. They bought hold and signal slew, but the clock
tree's hold repair did not converge at 20 ps and setup lost 17 ps at global
routing, so the hold margin is 12 ps again from commit e2e095b.

The clock-pin slew and the skew come from the clock tree, and global
routing's parasitics show them as the routed database does. Two steps at
the end of the clock tree answer them (commit e2e095b and the trim's fix
after it): leaf nets whose registers lie on both sides of a bank are split
(`flow/cts_leaf_split.tcl`), and the branches are measured on a first global
route and moved towards the median (`flow/grt_clock_trim.tcl`). From run
015's placement, runs 016 and 017 left no clock pin over 60 ps at global
routing (run 015: 47) and skew at SS with the banks of 81.0 and 97.6 ps
(run 015: 109.0). They have not been routed in detail; see
`runs/016-clock-leaves-and-branches-on-global-routes.rst` and
`runs/017-banks-in-the-branch-trim.rst`. A whole `make signoff` with them
comes next.

A new router session on this block goes over the whole block and adds
markers of its own (runs 013 and 014), so the markers ECO
(`MARKERS_ECO=1`) and the routed repair (`ROUTED_REPAIR=1`) are left out by
default since commit a614acf. Earlier runs are in `runs/`: run 009 was the
first sign-off, runs 010 to 014 took the flow through the crowding in front
of the banks.

The following table compares the targets with the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 88 cycles at most (I at N = 3) | 88 | run 015, bench workload |
| Latency | 104 cycles at most (I + 16 at N = 3) | 103 | run 015, bench workload |
| Setup, SS, func and shift | met | -2.3 ps in func on 6 of 18,497 endpoints, +4,523 ps in shift | run 015 |
| Hold, FF, func and shift | met | +9.4 ps in func, +1.7 ps in shift | run 015 |
| Core clock skew | 80 ps or less | 107.0 ps at SS, 69.4 ps at FF | run 015, `make clock-skew` |
| Clock-pin slew | 60 ps at TT | 85.9 ps on 38 of 8,931 pins | run 015 |
| Signal slew | 320 ps | none over; worst 269.6 ps at SS | run 015 |
| SLVT share | 28% at most | 2.21% | run 015, `make vt-share` |
| Static IR drop | 3% per rail | 0.65% (VDD), 0.46% (VSS) | run 015 |
| Port budgets | 330, 380, 470, 850 ps | in the SDC, passed by the sdc check; port registers within 16 ps of the mean at SS | run 015 |
| Routing, DRC, LVS | clean | 10 router markers on M3, one a short to VDD; kit deck clean | run 015 |
| Scan chains | 8, balanced | 8 chains of 1,116 flops, shift passes | run 015, `make scan-shift` |
| Control outputs after reset | known | known after both resets | run 015, `make x-after-reset` |
| Floorplan rules | as the specification's section 8 | all met | run 015, `make check-floorplan` |
| Outline | 313.2 x 62.64 um, fixed (die area 19,618 to 19,620 um2) | 313.2 x 62.64 um, 19,618.8 um2 | run 015 |
| Cells | about 50,000 | 51,185 at synthesis, 64,679 placed | run 015 |
| Line and branch coverage | 90% | 100% and 100% | run 015 |
| Mutants caught | 85% and 70% | 100% (30 of 30) and 85.0% (17 of 20) | run 015 |

The interval and latency goals are the bounds at N = 3, the size that came
nearest the planned cell count (run 006). The IR, power and bank timing
figures rest on the kit's typical-only fake bank views and are estimates. The kit deck ran on 45
of the die's 224 windows, and 115,923 markers in 16 rules that stock blocks
break too are not judged by it.

Open items stand in `signoff/pending`, each with its figure. Three control
mutants survive the bench (109, 110 and 111). Two are judged unobservable
at the ports and one needs a run of about 268 million cycles, as the run 010
record explains. A bench deposit into that counter is refused by sign-off's
design check, as the run 012 record shows. Run records are in `runs/`, with the table in
`runs/runs.rst`.

### RTL freeze

The RTL is frozen at commit 32be869. The outline for the frozen netlist
(7,358.5 um2 of cells with their scan twins and 1,966.3 um2 of banks, at 52%
utilization as a 5:1 strip) is a die of 313.2 x 62.64 um (19,618.8 um2) with
a core of 308.88 x 58.32 um, as the specification's section 8.1 states. From
here on an RTL change needs a reason from a report, a review or a failing
test.

## Use

Test: `make ci`

`make ci` runs, from a clean checkout, the sign-off command's function
checks (`signoff run signoff/bowhead_pcr.toml --only lock,design,bench,coverage,mutants`),
the flow through global placement with a gate on unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies, the early
sign-off run on the placed database, and `scripts/check_floorplan.tcl`, which
is also shown to refuse a wrong top routing layer. The function checks run
beside the flow on all cores but one, and the early run beside the floorplan
check. CI takes the cores that `nproc` reports, or `NUM_CORES` where it is
given. Each step writes its log to `build/ci/` and prints its time, and the
end of the log is printed when a step fails. At commit 46bce82 it took
33 minutes on 4 cores of a loaded machine, of which global placement took 25.
Most of that is the placer's two timing-driven repair passes, which run on
one thread, so more cores shorten CI little, and the 20 minutes that the
requirements aim at are not reached. On one core it takes about 53 minutes.

`make signoff` rebuilds the level from a clean checkout to GDS and runs
`signoff run signoff/bowhead_pcr.toml` and the own checks: the scan shift
through every chain (`make scan-shift`), the four-state simulation after
reset (`make x-after-reset`), core clock skew on the routed database
(`make clock-skew`), the SLVT share (`make vt-share`) and the floorplan
rules (`make check-floorplan`). The sign-off run takes `SIGNOFF_JOBS`
cores (4 by default) and writes its figures to `runs/signoff.csv`. Run 015
ran it as one command on 14 threads in 4 hours 57 minutes: synthesis and floorplan
6.5 minutes, placement 43, the clock tree 21, global routing 27, detailed
routing 2 hours 14 minutes, fill, the final stage and GDS 9 minutes,
the sign-off run 42 minutes and the own checks 14 minutes. The clock-tree
steps added since (runs 016 and 017) route the block globally once more
inside the clock-tree stage.

The stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`
and `final`, then `gds`. Each keeps its database under `build/flow`.
`route` is detailed routing, bounded at five rounds, and fill. Two further
steps are left out by default, since each routes in a new router session,
which on this block goes over the whole block and has added hundreds of
markers (runs 013 and 014):

- `make route MARKERS_ECO=1` adds the markers ECO of `flow/eco_markers.tcl`
  (`make eco-markers` alone) before the fill, which routes again the nets
  that the router's last markers name.
- `make route ROUTED_REPAIR=1` adds the routed repair of
  `flow/eco_timing.tcl` (`make eco` alone) after the fill, which trims clock
  delay buffers, splits slow clock leaves and runs the resizer's slew, setup
  and hold repair on extracted parasitics. `flow/eco_route.tcl` then routes
  the changed nets again, in a new session for each of up to three attempts
  where the router stops on a pin without access point (`make eco-route`
  alone). It has not yet run through on a routed database of this block.

`make views` writes the hand-off views (GDS, LEF, Liberty at SS, TT and FF,
netlists with and without physical cells, SPEF, SDC of each mode) into
`build/views`. `make views-compare` reads them back as a top level would,
one corner a session, and compares the port timing with the routed
database's; `make views-compare-negative` shows it failing on a view of the
wrong corner. Run 021 did both on run 015's database. `make rom` regenerates
`rtl/recip_rom.sv` from the reference model.

Sign-off reads the track banks' Liberty from `build/macros`, a copy of the
kit's view without its power tables (`make macro-views`), so that each bank
counts at the specification's 3 mW budget and no more.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | synthesizable RTL, one module per file |
| `model/` | reference model and the generator of the reciprocal table |
| `macros/` | simulation model of the SRAM macro |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS configuration and hooks by stage |
| `scripts/` | own checks, simulations and reports |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
