# bowhead-pcr

bowhead_pcr is the photon-conversion pair recombiner of one phi region of the
Level-1 track-calorimeter correlator. It pairs the positive and negative
tracks of each event, keeps the pairs whose opening angle and vertex radius
fall in programmable windows, matches each pair to a calorimeter cluster, and
sends one 64-bit photon word for each accepted pair. It is hardened flat in
ASAP7 at a 943 ps core clock, with N = 3 negative lanes: 12 pair units and
7 track banks of 128 x 64 bits.

![Placed units, run 031](doc/images/bowhead_pcr_place.png)

The picture shows the placed strip (313.2 x 62.64 um) by unit, as
`make image` draws it from run 031's placement. From west to east: the
register file (red), lane groups 0 and 1 (blue, cyan) below their negative
banks (orange), the centre (green) with a pair of positive banks at each
end and the sequencer, cluster buffer, compare units and accept loop
between them, lane group 2 (blue) and the photon output (magenta).
`make image-routed` draws the routed layers from the GDS
(`doc/images/bowhead_pcr_routed.png`, run 031).

## Status

The block is signed off. The figures below come from run 031,
`make signoff` as one command on 12 threads on a clean clone of commit
149af15, brought to commit ffc481c before its sign-off run began (that
commit changes the design review and the pending list only), unless
another run is named. Sign-off ended in SIGNOFF PASS with 27 checks
passing, and every own check passed. Routing, LVS, the kit deck and the
electrical checks are clean, setup meets with +17.8 ps at SS, hold meets
with +5.9 ps at FF in both modes, the worst clock-pin slew is 40.8 ps at
TT, the core clock skew is 64.9 ps at SS and 52.7 ps at FF, and IR drop is
0.65%.

Run 031 adds the repair at global routing (`flow/eco_timing.tcl`), which
times the globally routed database at SS, TT and FF in both modes, as
sign-off does, before detailed routing. It closed run 029's two misses, a
hold miss of 17.1 ps at FF and 72.0 ps of clock-pin slew at TT, with one
clock leaf split and 64 hold buffers (`runs/031-repair-at-global-routing.rst`).
Run 030 had tried the same edits on run 029's routed database, where the
router's new session did not converge (`runs/030-routed-repair.rst`).

Release 1.0 is commit db44228 and its release run is run 022; the release
notes in `doc/release_notes.rst` describe it, and its hand-off views are
the last that were built.

`signoff/pending` is empty: no item is open.

The following table compares the targets with the measured results of
run 031.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 88 cycles at most (I at N = 3) | 88 | run 031, bench workload |
| Latency | 104 cycles at most (I + 16 at N = 3) | 103 | run 031, bench workload |
| Setup, SS, func and shift | met | met, +17.8 ps at worst | run 031 |
| Hold, FF, func and shift | met | met, +5.9 ps at worst (TT +15.4, SS +25.0) | run 031 |
| Core clock skew | 80 ps or less | 64.9 ps at SS, 52.7 ps at FF | run 031, `make clock-skew` |
| Clock-pin slew | 60 ps at TT | 40.8 ps at worst | run 031 |
| Signal slew | 320 ps | none over, outputs included | run 031 |
| SLVT share | 28% at most | 2.61% | run 031, `make vt-share` |
| Static IR drop | 3% per rail | 0.65% | run 031 |
| Port budgets | 330, 380, 470, 850 ps | in the SDC, passed by the sdc check; port registers within 24.1 ps of the mean at SS | run 031 |
| Routing, DRC, LVS | clean | clean: no router marker, kit deck clean, LVS clean | run 031 |
| Scan chains | 8, balanced | 8 chains of 1,116 flops, shift passes | run 031, `make scan-shift` |
| Control outputs after reset | known | known after both resets | run 031, `make x-after-reset` |
| Floorplan rules | as the specification's section 8 | all met | run 031, `make check-floorplan` |
| Outline | 313.2 x 62.64 um, fixed (die area 19,618 to 19,620 um2) | 313.2 x 62.64 um, 19,618.8 um2 | run 031 |
| Cells | about 50,000 | 51,185 at synthesis, 62,312 placed | run 031 |
| Line and branch coverage | 90% | 100% and 100% | run 031 |
| Mutants caught | 85% and 70% | 100% and 85.0% | run 031 |

The interval and latency goals are the bounds at N = 3, the size that came
nearest the planned cell count (run 006). The IR, power and bank timing
figures rest on the kit's typical-only fake bank views and are estimates.
The kit deck ran on 45 of the die's 224 windows, and 100,642 markers in 16
rules that stock blocks break too are not judged by it (run 031).

Three control mutants survive the bench (109, 110 and 111). Two are judged unobservable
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
cores (4 by default) and writes its figures to `runs/signoff.csv`. Run 031
ran it as one command with `NUM_CORES=12` and reached the end of the own
checks in 4 hours 4 minutes: synthesis and floorplan 5 minutes, placement
26, the clock tree 14, global routing 19 and its repair 4, detailed routing
2 hours 7 minutes, fill, the final stage and GDS 8, the sign-off run 31 and
the own checks 10.
Run 022 (release 1.0) took 3 hours 46 minutes in all.

The stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`
and `final`, then `gds`. Each keeps its database under `build/flow`.
`grt` is the flow's global routing and repair (`5_1_grt_flow.odb`), then
the repair at global routing (`flow/eco_timing.tcl` with `ECO_STAGE=grt`),
which writes `5_1_grt.odb`. It times both modes at SS, TT and FF on the
global routes, splits clock leaves whose pins exceed 55 ps of slew at TT,
puts hold buffers ahead of pins with under 12 ps of hold, routes the edits
globally and times the block again, and fails on hold below 0 in either
mode or clock-pin slew over 60 ps. `route` is detailed routing, bounded at
eight rounds, and fill. Two further
steps are left out by default, since each routes in a new router session,
which on this block goes over the whole block and has added hundreds of
markers (runs 013, 014 and 030):

- `make route ROUTED_REPAIR=1` adds the routed repair (`make eco` alone).
  It extracts the routed database (`flow/eco_extract.tcl`), times both
  modes at SS, TT and FF, splits clock leaves whose pins exceed 55 ps of
  slew at TT, and puts hold buffers ahead of data pins with under 10 ps of
  hold (`flow/eco_timing.tcl`). `flow/eco_route.tcl` then routes the edited
  nets, with up to three attempts where the router stops on a pin without
  access point (`make eco-route` alone). On run 029's database the edits
  met their aims, but the routing stopped on a pin without access point in
  the third round of both attempts (run 030).
- `make route MARKERS_ECO=1` adds the markers ECO of `flow/eco_markers.tcl`
  (`make eco-markers` alone) before the fill, which routes again the nets
  that the router's last markers name.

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
