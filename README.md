# bowhead-pcr

bowhead_pcr is the photon-conversion pair recombiner of one phi region of the
Level-1 track-calorimeter correlator. It pairs the positive and negative
tracks of each event, keeps the pairs whose opening angle and vertex radius
fall in programmable windows, matches each pair to a calorimeter cluster, and
sends one 64-bit photon word for each accepted pair. It is hardened flat in
ASAP7 at a 943 ps core clock, with N = 3 negative lanes: 12 pair units and
7 track banks of 128 x 64 bits.

![Routed layout, run 014](doc/images/bowhead_pcr_routed.png)

The picture shows signal layers M2 to M7 of the routed strip of run 014
(313.2 x 62.64 um). From west to east: the register file, lane groups 0 and
1 below their negative banks, the centre with a pair of positive banks at
each end and the sequencer, cluster buffer, compare units and accept loop
between them, lane group 2 and the photon output. It is made by
`make image-routed`; `make image` draws the placed units in colour.

## Status

The design is not signed off. Run 014 ran `make signoff` on a clean clone
of commit 65dd51d, which keeps each pair unit of a lane group on one side
of its negative bank, through detailed routing. Its markers ECO was stopped
as not converging, and the router's database went through fill, GDS, a
whole `signoff run` and the own checks, without the routed repair. Sign-off
ends in SIGNOFF FAIL: 22 checks pass, among them bench, coverage, mutants,
gate-level simulation, equivalence, crossings, DRC, IR drop and the
constraints. Routing and LVS are clean: they fail only on run 013's pending
rows, which nothing fails under any more and which are now removed. Setup
meets at every corner in both modes (+16.8 ps at SS); hold misses by 1.2 ps
at FF on one scan input, clock-pin slew by 25.2 ps on 15 pins, signal slew
at SS on 5 pins. The layout, sign-off and own-check figures below come from
run 014 (flow and pending list of commit 65dd51d, sign-off configuration of
commit f9f6f8a, RTL of commit 32be869). See
`runs/014-pair-units-beside-their-bank.rst`.

Against run 013, the side split removed the router's markers at the banks
and the M5 short, took the slow clock pins from 112 to 15 and detailed
routing from 2 hours 20 minutes to 1 hour 54 on 14 threads. The split does
not hold to the end: the spread off the banks that ends placement runs
without the regions, and leaves 600 cells of lane group 1's pair units 2
and 3 west of the split and 759 in the centre column. All 15 slow clock pins
are on pair unit 3's leaves around the split.
Skew at SS stays at 114.5 ps. Keeping the sides through that spread comes
next.

A new router session on this block goes over the whole block and adds
markers of its own: the markers ECO went from 10 markers to 936 (run 013)
and from 1 to 821 (run 014), and stopped both times on a pin without access
point. The markers ECO (`MARKERS_ECO=1`) and the routed repair
(`ROUTED_REPAIR=1`), whose routing is a new session as well, are therefore
left out by default since commit a614acf. Earlier runs are in `runs/`: run 009 was the first
sign-off, runs 010 to 013 took the flow through the crowding in front of
the banks.

The following table compares the targets with the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | I = 88 cycles at N = 3 (64 at N = 4) | 88 | run 014, bench workload |
| Latency | I + 16 = 104 cycles at N = 3 (80 at N = 4) | 103 | run 014, bench workload |
| Setup, SS, func and shift | met | +16.8 ps in func, +4,427 ps in shift | run 014 |
| Hold, FF, func and shift | met | -1.2 ps in both, one scan input of negative bank 1's read register | run 014 |
| Core clock skew | 80 ps or less | 114.5 ps at SS, 77.9 ps at FF | run 014, `make clock-skew` |
| Clock-pin slew | 60 ps at TT | 85.2 ps on 15 of 8,931 pins | run 014 |
| Signal slew | 320 ps | 5 pins over at SS, worst 363.6 ps; none at TT and FF | run 014 |
| SLVT share | 28% at most | 1.89% | run 014, `make vt-share` |
| Static IR drop | 3% per rail | 0.65% (VDD), 0.46% (VSS) | run 014 |
| Port budgets | 330, 380, 470, 850 ps | in the SDC, passed by the sdc check; port registers within 22 ps of the mean at SS | run 014 |
| Routing, DRC, LVS | clean | no marker and no short at sign-off; kit deck clean | run 014 |
| Scan chains | 8, balanced | 8 chains of 1,116 flops, shift passes | run 014, `make scan-shift` |
| Control outputs after reset | known | known after both resets | run 014, `make x-after-reset` |
| Floorplan rules | as the specification's section 8 | all met | run 014, `make check-floorplan` |
| Cells | about 50,000 | 51,185 at synthesis, 61,106 placed | run 014 |
| Line and branch coverage | 90% | 100% and 100% | run 014 |
| Mutants caught | 85% and 70% | 100% (30 of 30) and 85.0% (17 of 20) | run 014 |

The locked interval and latency goals are stated for N = 4, and N = 3 came
nearest the planned cell count (run 006); both stand in `signoff/pending`
with the bounds at N = 3. The IR, power and bank timing figures rest on the
kit's typical-only fake bank views and are estimates. The kit deck ran on 45
of the die's 224 windows, and 115,169 markers in 16 rules that stock blocks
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
is also shown to refuse a wrong top routing layer. It took 44 minutes on
4 cores at commit a6a1e4c, beside a detailed routing on 8 threads.

`make signoff` rebuilds the level from a clean checkout to GDS and runs
`signoff run signoff/bowhead_pcr.toml` and the own checks: the scan shift
through every chain (`make scan-shift`), the four-state simulation after
reset (`make x-after-reset`), core clock skew on the routed database
(`make clock-skew`), the SLVT share (`make vt-share`) and the floorplan
rules (`make check-floorplan`). In run 014 on 14 threads, synthesis and
floorplan took about 6 minutes, placement 42, the clock tree 21, global
routing 19 and detailed routing 1 hour 54 minutes; fill, the final stage
and GDS then took 9 minutes, the sign-off run 44 minutes on 4 jobs beside
other work, and the own checks 13 minutes.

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

`make views` writes the hand-off views (GDS, LEF, Liberty for each corner,
netlist, SPEF, SDC) into `build/views`. `make rom` regenerates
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
