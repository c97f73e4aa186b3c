# bowhead-pcr

bowhead_pcr is the photon-conversion pair recombiner of one phi region of the
Level-1 track-calorimeter correlator. It pairs the positive and negative
tracks of each event, keeps the pairs whose opening angle and vertex radius
fall in programmable windows, matches each pair to a calorimeter cluster, and
sends one 64-bit photon word for each accepted pair. It is hardened flat in
ASAP7 at a 943 ps core clock, with N = 3 negative lanes: 12 pair units and
7 track banks of 128 x 64 bits.

![Placed units, run 022](doc/images/bowhead_pcr_place.png)

The picture shows the placed strip (313.2 x 62.64 um) by unit, as
`make image` draws it from run 022's placement. From west to east: the
register file (red), lane groups 0 and 1 (blue, cyan) below their negative
banks (orange), the centre (green) with a pair of positive banks at each
end and the sequencer, cluster buffer, compare units and accept loop
between them, lane group 2 (blue) and the photon output (magenta).
`make image-routed` draws the routed layers from the GDS
(`doc/images/bowhead_pcr_routed.png`, run 022).

## Status

Release 1.0 is commit db44228. Its release run, run 022, is `make signoff`
as one command on a clean clone of that commit, on 12 threads, and every
figure below comes from it unless another run is named. The block is not
signed off: sign-off ends in SIGNOFF FAIL with 23 checks passing. Setup
meets with +34.3 ps and hold with +5.7 ps at FF in both modes, the core
clock skew meets at 67.7 ps at SS and 53.1 ps at FF, IR drop is 0.65% and
0.46%, the kit deck is clean, and every own check passes. Three misses
remain:

- one short on M2 between two nets of lane group 1's pair unit 3, the one
  marker that detailed routing left, which sign-off's LVS finds as well;
- one M4 corner spacing in lane group 1, which sign-off's router check
  finds and the router's did not;
- 329.1 ps of slew at SS at the clock root buffer's input, against
  320 ps, at the end of the 154 um trunk that the chip's driver drives from
  the clock pin (305.3 ps at TT).

Runs 023 to 026 tried changes to the clock tree at global routing after
the release run; none was kept, and main's flow is the release's. A
repeater half-way along the clock trunk (run 026) brought the root's input
to 155.1 ps on global routes; in that run `scan_out[7]` missed setup by
70.7 ps there on its own unbuffered wire across the strip, which the
repeater does not enter, and the change has not been routed.

The slack check also failed on the hold rows of the earlier pending list,
under which nothing fails now; the list was rewritten from run 022. See
`runs/022-release-1.0.rst` and the release notes in
`doc/release_notes.rst`.

`signoff/pending` lists each open item with its figure:

```
bowhead_pcr:routing:rules/Short/M2           one M2 short between two nets of lane group 1's pair unit 3 ...
bowhead_pcr:routing:shorts                   the same M2 short as rules/Short/M2 (run 022)
bowhead_pcr:routing:rules/Corner_Spacing/M4  one M4 corner spacing between lane group 1's sum_pt[14] and net16396 ...
bowhead_pcr:lvs:shorts                       the same M2 short as the routing rows (run 022)
bowhead_pcr:electrical:slew/func/SS          329.1 ps at the clock root buffer's input against 320 ps at SS ...
bowhead_pcr:electrical:slew/shift/SS         the same clock root input as in func, 329.1 ps (run 022)
```

The following table compares the targets with the measured results of
run 022 at commit db44228. Coverage and mutants passed in run 022; their
percentages are the same as run 015's, on the same RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 88 cycles at most (I at N = 3) | 88 | run 022, bench workload |
| Latency | 104 cycles at most (I + 16 at N = 3) | 103 | run 022, bench workload |
| Setup, SS, func and shift | met | met, +34.3 ps at worst | run 022 |
| Hold, FF, func and shift | met | met, +5.7 ps at worst (TT +14.7, SS +26.9) | run 022 |
| Core clock skew | 80 ps or less | 67.7 ps at SS, 53.1 ps at FF | run 022, `make clock-skew` |
| Clock-pin slew | 60 ps at TT | none over, 52.9 ps at worst | run 022 |
| Signal slew | 320 ps | 1 pin over at SS: the clock root's input, 329.1 ps | run 022 |
| SLVT share | 28% at most | 1.89% | run 022, `make vt-share` |
| Static IR drop | 3% per rail | 0.65% (VDD), 0.46% (VSS) | run 022 |
| Port budgets | 330, 380, 470, 850 ps | in the SDC, passed by the sdc check; port registers within 16.1 ps of the mean at SS (sign-off's bound 47.2 ps) | run 022 |
| Routing, DRC, LVS | clean | 2 router markers (an M2 short, an M4 corner spacing); LVS finds the short; kit deck clean | run 022 |
| Scan chains | 8, balanced | 8 chains of 1,116 flops, shift passes | run 022, `make scan-shift` |
| Control outputs after reset | known | known after both resets | run 022, `make x-after-reset` |
| Floorplan rules | as the specification's section 8 | all met | run 022, `make check-floorplan` |
| Outline | 313.2 x 62.64 um, fixed (die area 19,618 to 19,620 um2) | 313.2 x 62.64 um, 19,618.8 um2 | run 022 |
| Cells | about 50,000 | 51,185 at synthesis, 61,633 placed | run 022 |
| Line and branch coverage | 90% | 100% and 100% | run 022 |
| Mutants caught | 85% and 70% | 100% (30 of 30) and 85.0% (17 of 20) | run 022 |

The interval and latency goals are the bounds at N = 3, the size that came
nearest the planned cell count (run 006). The IR, power and bank timing
figures rest on the kit's typical-only fake bank views and are estimates.
The kit deck ran on 45 of the die's 224 windows, and 100,838 markers in 17
rules that stock blocks break too are not judged by it.

Open items stand in `signoff/pending`, each with its figure. Three control
mutants survive the bench (109, 110 and 111). Two are judged unobservable
at the ports and one needs a run of about 268 million cycles, as the run 010
record explains. A bench deposit into that counter is refused by sign-off's
design check, as the run 012 record shows. Run records are in `runs/`, with
the table in `runs/runs.rst`.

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
At commit f807d31 it took 27 minutes on 8 cores with nothing else running,
and at commit ce5a170 30 minutes on 3 cores beside a flow run.

`make signoff` rebuilds the level from a clean checkout to GDS and runs
`signoff run signoff/bowhead_pcr.toml` and the own checks: the scan shift
through every chain (`make scan-shift`), the four-state simulation after
reset (`make x-after-reset`), core clock skew on the routed database
(`make clock-skew`), the SLVT share (`make vt-share`) and the floorplan
rules (`make check-floorplan`). The sign-off run takes `SIGNOFF_JOBS`
cores (4 by default) and writes its figures to `runs/signoff.csv`. Run 022
(release 1.0) ran it as one command with `NUM_CORES=12` in 3 hours
46 minutes: synthesis and floorplan 4.5 minutes, placement 27, the clock
tree 16, global routing 17, detailed routing 1 hour 50 minutes, fill, the
final stage and GDS 8 minutes, the sign-off run 34 minutes and the own
checks 9.5 minutes. Other runs shared the machine for parts of it. Run 015
took 4 hours 57 minutes on 14 threads.

The stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`
and `final`, then `gds`. Each keeps its database under `build/flow`.
`route` is detailed routing, bounded at eight rounds, and fill. Two further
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
wrong corner. Run 021 did both on run 015's database, and run 022 on the
release's. `make rom` regenerates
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
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table and run records |
