# bowhead-pcr

bowhead_pcr is the photon-conversion pair recombiner of one phi region of the
Level-1 track-calorimeter correlator. It pairs the positive and negative
tracks of each event, keeps the pairs whose opening angle and vertex radius
fall in programmable windows, matches each pair to a calorimeter cluster, and
sends one 64-bit photon word for each accepted pair. It is hardened flat in
ASAP7 at a 943 ps core clock, with N = 3 negative lanes: 12 pair units and
7 track banks of 128 x 64 bits.

![Placed units, run 032](doc/images/bowhead_pcr_place.png)

The picture shows the placed strip (313.2 x 62.64 um) by unit, as
`make image` draws it from run 032's placement. From west to east: the
register file (red), lane groups 0 and 1 (blue, cyan) below their negative
banks (orange), the centre (green) with a pair of positive banks at each
end and the sequencer, cluster buffer, compare units and accept loop
between them, lane group 2 (blue) and the photon output (magenta).
`make image-routed` draws the routed layers from the GDS
(`doc/images/bowhead_pcr_routed.png`, run 032).

## Status

Release 1.1 is signed off. It is commit b00a47d, and its release run is
run 032: `make signoff NUM_CORES=12 SIGNOFF_JOBS=4` as one command on a
clean clone of that commit, with the clone left at it until the run ended.
The figures below come from run 032 unless another run is named. Sign-off
ended in SIGNOFF PASS with 27 checks passing, and every own check passed.
`signoff run signoff/bowhead_pcr.toml --release` on the same build ended in
SIGNOFF PASS with 29 checks passing, the lock and the record against
`runs/signoff.csv` among them. Routing, LVS, the kit deck and the electrical checks are
clean, setup meets with +17.8 ps at SS, hold meets with +5.9 ps at FF in
both modes, the worst clock-pin slew is 40.8 ps at TT, the core clock skew
is 64.9 ps at SS and 52.7 ps at FF, and IR drop is 0.65%. Run 032
reproduced run 031's results: the same edits of the repair at global
routing, the same router markers in each round, and the same sign-off
figures. Run 031's database hashes were not kept, so the databases were
compared by these figures, and run 032's record keeps its own hashes
(`runs/032-release-1.1.rst`).

The release notes (`doc/release_notes.rst`) describe release 1.1 and its
hand-off views, which `make views` built from run 032's database. Release
1.0 (commit db44228, run 022, not signed off) is kept there as history.

ECO 1 adds a TRUNCATED flag in bit 0 of the photon word and takes
register-port writes and reads only on an edge where their valids and
readies are all high, as a patch on a copy of the frozen sources
(`eco/eco1.patch`) with a scripted stage on release 1.1's routed database
(`make eco1`) and its own sign-off configuration
(`signoff/bowhead_pcr_eco1.toml`). **ECO 1 is signed off** by run 035
(the stage of commit 1c19a6b and the patch of commit 1f7d5bb),
which laid it out on run 034's rebuild of release 1.1's database (itself
signed off with run 032's figures): `signoff run
signoff/bowhead_pcr_eco1.toml` ended in SIGNOFF PASS with nothing pending,
and every own check passed on its database. Its hand-off views
(`make eco1-views`) compare with the routed database within 5 ps at every
corner. A repeat of the ECO stage on a clean clone of commit 04c1ae1 gave
the same databases byte for byte and SIGNOFF PASS again, with its figures
equal to those in `runs/signoff.csv`. The release run of ECO 1 (`make
signoff` on a clean clone, which rebuilds release 1.1 too, then `signoff
run --release`) has not been made. `doc/eco.rst` gives the
method, targets and state, `runs/035-eco1-relaid.rst` the run, and
`doc/images/bowhead_pcr_eco1.png` (`make eco1-image`) the new cells
(white) and the rerouted wires (M2 blue, M3 red, M4 green) beside the
register file.
`eco/eco1_truncation_flag.patch` is ECO 1 without the handshake mend, as
run 033 laid it out; the make targets of commit da486cd apply it. Release
1.1 stays buildable from the frozen sources with the same make targets.

`signoff/pending` is empty.

The following table compares the targets with the measured results of
run 032.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 88 cycles at most (I at N = 3) | 88 | run 032, bench workload |
| Latency | 104 cycles at most (I + 16 at N = 3) | 103 | run 032, bench workload |
| Setup, SS, func and shift | met | met, +17.8 ps at worst | run 032 |
| Hold, FF, func and shift | met | met, +5.9 ps at worst (TT +15.4, SS +25.0) | run 032 |
| Core clock skew | 80 ps or less | 64.9 ps at SS, 52.7 ps at FF | run 032, `make clock-skew` |
| Clock-pin slew | 60 ps at TT | 40.8 ps at worst | run 032 |
| Signal slew | 320 ps | none over, outputs included (316.3 ps at worst, SS) | run 032 |
| SLVT share | 28% at most | 2.61% | run 032, `make vt-share` |
| Static IR drop | 3% per rail | 0.65% (VDD), 0.46% (VSS) | run 032 |
| Port budgets | 330, 380, 470, 850 ps | in the SDC, passed by the sdc check; port registers within 26.7 ps of the mean at SS | run 032 |
| Routing, DRC, LVS | clean | clean: no router marker, kit deck clean, LVS clean | run 032 |
| Scan chains | 8, balanced | 8 chains of 1,116 flops, shift passes | run 032, `make scan-shift` |
| Control outputs after reset | known | known after both resets | run 032, `make x-after-reset` |
| Floorplan rules | as the specification's section 8 | all met | run 032, `make check-floorplan` |
| Outline | 313.2 x 62.64 um, fixed (die area 19,618 to 19,620 um2) | 313.2 x 62.64 um, 19,618.8 um2 | run 032 |
| Cells | about 50,000 | 51,185 at synthesis, 62,312 placed | run 032 |
| Line and branch coverage | 90% | 100% and 100% | run 032 |
| Mutants caught | 85% and 70% | 100% and 85.0% | run 032 |

The interval and latency goals are the bounds at N = 3, the size that came
nearest the planned cell count (run 006). The IR, power and bank timing
figures rest on the kit's typical-only fake bank views and are estimates.
The kit deck ran on 45 of the die's 224 windows, and 100,642 markers in 16
rules that stock blocks break too are not judged by it (run 032).

Three control mutants of the default draw survive the bench (109, 110 and
111). Two are judged unobservable at the ports and one needs a run of about
268 million cycles, as the run 010 record explains. A bench deposit into
that counter is refused by sign-off's design check, as the run 012 record
shows. Three further draws on ECO 1's patched sources (`--seed 2`, `3` and
`4`) left 14 survivors in the frozen design's logic, which the frozen bench
does not catch; ECO 1's patched bench catches 9 of them, and the release
notes list all 14. Run records are in `runs/`, with the table in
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
the same command's lock, design and bench checks on ECO 1's patched sources
(`signoff/bowhead_pcr_eco1.toml`), the flow through global placement with a
gate on unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, the early sign-off run on the placed database, and
`scripts/check_floorplan.tcl`, which is also shown to refuse a wrong top
routing layer. The function checks run beside the flow on all cores but
one, and the early run beside the floorplan check. CI takes the cores that
`nproc` reports, or `NUM_CORES` where it is given. Each step writes its log
to `build/ci/` and prints its time, and the end of the log is printed when
a step fails. At commit e5a0600, on a clean clone with an empty HOME and
all 15 cores, with nothing else running, it took 1,233 s (21 minutes): the
function checks 134 s and ECO 1's checks 91 s beside the flow through
global placement, which took 1,165 s, then the early run 68 s. At commit
b45aee3 the same took 969 s (16 minutes), with 922 s in the flow, and at
commit 97c925d 1,147 s, with 1,080 s in the flow. At commit
46245e2, on a clean clone with an empty HOME and `NUM_CORES=3`, beside a
detailed routing run on 12 threads,
it took 1,074 s (18 minutes): the function checks 311 s and ECO 1's checks
65 s beside the flow through global placement, which took 987 s, then the
early run 87 s. Earlier runs took 1,717 s on 3 cores beside other runs
(commit 37a5dc1) and 1,632 s on all 15 cores (commit adee73b), most of it
in the placer's two timing-driven repair passes, which run on one thread,
so the time depends on what shares the machine more than on the cores.

`make signoff` rebuilds the level from a clean checkout to GDS, then ECO 1
on its routed database (`make eco1`), and runs `signoff run` on
`signoff/bowhead_pcr.toml` and on `signoff/bowhead_pcr_eco1.toml`, and the
own checks on each database: the scan shift through every chain
(`make scan-shift`), the four-state simulation after reset
(`make x-after-reset`), core clock skew on the routed database
(`make clock-skew`), the SLVT share (`make vt-share`) and the floorplan
rules (`make check-floorplan`); `make eco1-own-checks` runs them on ECO 1's
database. The sign-off run takes `SIGNOFF_JOBS` cores (4 by default) and
writes its figures to `runs/signoff.csv`. Run 032, release 1.1's run at
commit b00a47d, which has no ECO stage, ran it as one command with
`NUM_CORES=12` and reached the end of the own checks in 4 hours 0 minutes:
synthesis and floorplan 4 minutes, placement 28, the clock tree 14, global
routing 21 and its repair 4, detailed routing 2 hours 0 minutes, fill, the
final stage and GDS 9, the sign-off run 31 and the own
checks 10. Run 031 took 4 hours 4 minutes and run 022 (release 1.0)
3 hours 46 minutes.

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
wrong corner. Run 032 did both on release 1.1's database, run 022 on
release 1.0's. `make eco1-views` does the same on ECO 1's database, with
its patched SDC, into `build/eco1/views`, and run 035 did it. `make rom`
regenerates
`rtl/recip_rom.sv` from the reference model.

Sign-off reads the track banks' Liberty from `build/macros`, a copy of the
kit's view without its power tables (`make macro-views`), so that each bank
counts at the specification's 3 mW budget and no more.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout, with
`patch` and Python 3 for ECO 1's stage.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | synthesizable RTL, one module per file |
| `model/` | reference model and the generator of the reciprocal table |
| `macros/` | simulation model of the SRAM macro |
| `tb/` | self-checking testbench |
| `eco/` | ECO patches, applied by make to a copy of the sources |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS configuration and hooks by stage |
| `scripts/` | own checks, simulations and reports |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, ECOs, release notes |
| `runs/` | run table and run records |
