# bowhead-pcr

bowhead_pcr is the photon-conversion pair recombiner of one phi region of the
Level-1 track-calorimeter correlator. It pairs the positive and negative
tracks of each event, keeps the pairs whose opening angle and vertex radius
fall in programmable windows, matches each pair to a calorimeter cluster, and
sends one 64-bit photon word for each accepted pair. It is hardened flat in
ASAP7 at a 943 ps core clock, with N = 3 negative lanes: 12 pair units and
7 track banks of 128 x 64 bits.

![Placed units, runs 015 and 018](doc/images/bowhead_pcr_place.png)

The picture shows the placed strip (313.2 x 62.64 um) by unit, as
`make image` draws it from the placement that runs 015 and 018 share. From
west to east: the register file (red), lane groups 0 and 1 (blue, cyan)
below their negative banks (orange), the centre (green) with a pair of
positive banks at each end and the sequencer, cluster buffer, compare units
and accept loop between them, lane group 2 (blue) and the photon output
(magenta). `make image-routed` draws the routed layers from the GDS
(`doc/images/bowhead_pcr_routed.png`, run 018).

## Status

The design is not signed off, and release 1.0 has not been made. The latest
sign-off figures come from run 018: run 015's placement (flow of commit
f62e129), the clock tree of commits e2e095b and 6c29400 (run 017), and the
grid and everything from global routing on as at commit 468c71d, through
`signoff run` and the own checks on 11 threads. It is not a `make signoff`
from a clean checkout. Sign-off ends in SIGNOFF FAIL with 24 checks passing:
setup meets with +30.4 ps, every clock pin is under 60 ps of slew, LVS and
the kit deck are clean, and IR drop is 0.65% and 0.46%. What remains is one
scan input that misses hold at FF by 0.35 ps, 6 router markers (two M3
spacings to supply stacks and one register file wire end on M2), and the
core clock skew of 108.0 ps at SS (70.8 ps at FF) against 80 ps. See
`runs/018-single-cut-stacks-routed.rst`.

`signoff/pending` lists each open item with its figure:

```
bowhead_pcr:slack:hold/func/FF               -0.35 ps on 1 of 18,493 endpoints, scan_in[2] ...
bowhead_pcr:slack:hold/shift/FF              -0.35 ps, the same scan_in[2] path as in func (run 018)
bowhead_pcr:routing:rules/Metal_Spacing/M3   2 signal wires too close to VSS shapes of the supply via stacks ...
bowhead_pcr:routing:rules/Lef58SpacingEndOfLine/M2  a wire end of the register file ...
bowhead_pcr:routing:rules/Lef58EolKeepOut/M2 the same register file wire end ...
clock_skew                                   108.0 ps at SS and 70.8 ps at FF against 80 ps (run 018) ...
```

The skew is the open item with the longest history (107.0 ps in run 015,
108.0 ps in run 018). The trim on a first global route sets the branches,
but the repairs after it move them again (runs 019 and 020), so the routed
skew stays where it was. The clock gates are ICGx5 from commit 8cf0ba4,
which lowers the insertion delay by about 45 ps at SS on global routes
(run 019); that tree has not been routed in detail yet.

The following table compares the targets with the measured results. Coverage
and mutants passed again in run 018; their percentages are run 015's, on the
same RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 88 cycles at most (I at N = 3) | 88 | run 018, bench workload |
| Latency | 104 cycles at most (I + 16 at N = 3) | 103 | run 018, bench workload |
| Setup, SS, func and shift | met | met, +30.4 ps at worst | run 018 |
| Hold, FF, func and shift | met | -0.35 ps on one scan input in both modes, all else met | run 018 |
| Core clock skew | 80 ps or less | 108.0 ps at SS, 70.8 ps at FF | run 018, `make clock-skew` |
| Clock-pin slew | 60 ps at TT | none over | run 018 |
| Signal slew | 320 ps | none over | run 018 |
| SLVT share | 28% at most | 2.64% | run 018, `make vt-share` |
| Static IR drop | 3% per rail | 0.65% (VDD), 0.46% (VSS) | run 018 |
| Port budgets | 330, 380, 470, 850 ps | in the SDC, passed by the sdc check; port registers within 31 ps of the mean at SS | run 018 |
| Routing, DRC, LVS | clean | 6 router markers (M3 spacing to supply stacks, one M2 wire end), no short; LVS and kit deck clean | run 018 |
| Scan chains | 8, balanced | 8 chains of 1,116 flops, shift passes | run 018, `make scan-shift` |
| Control outputs after reset | known | known after both resets | run 018, `make x-after-reset` |
| Floorplan rules | as the specification's section 8 | all met | run 018, `make check-floorplan` |
| Outline | 313.2 x 62.64 um, fixed (die area 19,618 to 19,620 um2) | 313.2 x 62.64 um, 19,618.8 um2 | run 018 |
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
At commit f807d31 it took 27 minutes on 8 cores with nothing else running.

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
inside the clock-tree stage. Run 018 took 19 minutes for global routing and
2 hours 26 minutes for detailed routing on 11 threads, 41 minutes for the
sign-off run and 14 for the own checks.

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
