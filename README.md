# bowhead-pcr

bowhead_pcr is the photon-conversion pair recombiner of one phi region of the
Level-1 track-calorimeter correlator. It pairs the positive and negative
tracks of each event, keeps the pairs whose opening angle and vertex radius
fall in programmable windows, matches each pair to a calorimeter cluster, and
sends one 64-bit photon word for each accepted pair. It is hardened flat in
ASAP7 at a 943 ps core clock, with N = 3 negative lanes: 12 pair units and
7 track banks of 128 x 64 bits.

![Placed units, run 029](doc/images/bowhead_pcr_place.png)

The picture shows the placed strip (313.2 x 62.64 um) by unit, as
`make image` draws it from run 029's placement. From west to east: the
register file (red), lane groups 0 and 1 (blue, cyan) below their negative
banks (orange), the centre (green) with a pair of positive banks at each
end and the sequencer, cluster buffer, compare units and accept loop
between them, lane group 2 (blue) and the photon output (magenta).
`make image-routed` draws the routed layers from the GDS
(`doc/images/bowhead_pcr_routed.png`, run 029).

## Status

The figures below come from run 029, `make signoff` as one command on 12
threads on a clean clone of commit 94292f3, brought to commit 97b77b7
before its sign-off run began (that commit changes documents and the
pending list only), unless another run is named. The block is not signed
off: sign-off ends in SIGNOFF FAIL with 25 checks passing. Routing, LVS,
the kit deck and the electrical checks are clean, setup meets with
+19.0 ps at SS, the core clock skew is 66.5 ps at SS and 54.1 ps at FF,
IR drop is 0.65%, and every own check passes. Two misses remain:

- hold at FF misses by 17.1 ps on one endpoint, in both modes, from the
  configuration snapshot to lane group 1's window register, between two
  clock-gate branches that the routed clock put 29 ps further apart than
  the flow's estimate on global routes;
- 2 clock pins read 72.0 ps of slew at TT against 60 ps, on the leaf below
  clock gate 2 of lane group 1's pair unit 2.

Run 030 tried the routed repair on run 029's database. Its 15 new cells
(14 hold buffers and a split of the slow clock leaf) met both misses' aims
before routing, but the router's new session went over the whole block,
reached 901 markers after two rounds and stopped on a pin without access
point in both attempts, so the misses stand and the repair is left out by
default (`runs/030-routed-repair.rst`).

Run 029 closes the three misses of release 1.0 (run 022): the router left
no marker after seven rounds, sign-off's router check and LVS find no
short or spacing error, and the repeater half-way along the clock trunk
brought the root's input under its slew limit. It also carries the scan
outputs' buffers beside their pins under a 320 ps output slew limit (run
027) and the clock tree fixes of run 028. See `runs/029-make-signoff.rst`.

Release 1.0 is commit db44228 and its release run is run 022; the release
notes in `doc/release_notes.rst` describe it, and its hand-off views are
the last that were built.

`signoff/pending` lists each open item with its figure:

```
bowhead_pcr:slack:hold/func/FF   -17.1 ps at FF on one endpoint, u_config_snapshot/snapshot_radius_min[5] ...
bowhead_pcr:slack:hold/shift/FF  the same endpoint as in func, -17.1 ps at FF (run 029)
bowhead_pcr:clocks:slew/func/TT  72.0 ps at TT on 2 clock pins against 60 ps ...
bowhead_pcr:clocks:slew/shift/TT the same 2 clock pins as in func, 72.0 ps at TT (run 029)
```

The following table compares the targets with the measured results of
run 029. Coverage and mutants passed in run 029, with the percentages of
run 015, on the same RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 88 cycles at most (I at N = 3) | 88 | run 029, bench workload |
| Latency | 104 cycles at most (I + 16 at N = 3) | 103 | run 029, bench workload |
| Setup, SS, func and shift | met | met, +19.0 ps at worst | run 029 |
| Hold, FF, func and shift | met | missed, -17.1 ps on 1 endpoint (TT +0.5, SS +24.2) | run 029 |
| Core clock skew | 80 ps or less | 66.5 ps at SS, 54.1 ps at FF | run 029, `make clock-skew` |
| Clock-pin slew | 60 ps at TT | 2 pins over, 72.0 ps at worst | run 029 |
| Signal slew | 320 ps | none over, outputs included | run 029 |
| SLVT share | 28% at most | 2.62% | run 029, `make vt-share` |
| Static IR drop | 3% per rail | 0.65% | run 029 |
| Port budgets | 330, 380, 470, 850 ps | in the SDC, passed by the sdc check; port registers within 24.3 ps of the mean at SS | run 029 |
| Routing, DRC, LVS | clean | clean: no router marker, kit deck clean, LVS clean | run 029 |
| Scan chains | 8, balanced | 8 chains of 1,116 flops, shift passes | run 029, `make scan-shift` |
| Control outputs after reset | known | known after both resets | run 029, `make x-after-reset` |
| Floorplan rules | as the specification's section 8 | all met | run 029, `make check-floorplan` |
| Outline | 313.2 x 62.64 um, fixed (die area 19,618 to 19,620 um2) | 313.2 x 62.64 um, 19,618.8 um2 | run 029 |
| Cells | about 50,000 | 51,185 at synthesis, 62,247 placed | run 029 |
| Line and branch coverage | 90% | 100% and 100% | run 029 |
| Mutants caught | 85% and 70% | 100% and 85.0% | run 029 |

The interval and latency goals are the bounds at N = 3, the size that came
nearest the planned cell count (run 006). The IR, power and bank timing
figures rest on the kit's typical-only fake bank views and are estimates.
The kit deck ran on 45 of the die's 224 windows, and 100,536 markers in 16
rules that stock blocks break too are not judged by it (run 029).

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
cores (4 by default) and writes its figures to `runs/signoff.csv`. Run 029
ran it as one command with `NUM_CORES=12` and reached the sign-off verdict
in 4 hours: synthesis and floorplan 5.3 minutes, placement 31, the clock
tree 14, global routing 18, detailed routing 2 hours 10 minutes, fill, the
final stage and GDS 8.5 minutes and the sign-off run 32 minutes, with the
own checks after it. A CI run shared the machine during detailed routing.
Run 022 (release 1.0) took 3 hours 46 minutes in all.

The stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`
and `final`, then `gds`. Each keeps its database under `build/flow`.
`route` is detailed routing, bounded at eight rounds, and fill. Two further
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
