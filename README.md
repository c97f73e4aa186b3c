# bowhead-pcr

bowhead_pcr is the photon-conversion pair recombiner of one phi region of the
Level-1 track-calorimeter correlator. It pairs the positive and negative
tracks of each event, keeps the pairs whose opening angle and vertex radius
fall in programmable windows, matches each pair to a calorimeter cluster, and
sends one 64-bit photon word for each accepted pair. It is hardened flat in
ASAP7 at a 943 ps core clock, with N = 3 negative lanes: 12 pair units and
7 track banks of 128 x 64 bits.

![Routed layout, run 013](doc/images/bowhead_pcr_routed.png)

The picture shows signal layers M2 to M7 of the routed strip of run 013
(313.2 x 62.64 um). From west to east: the register file, lane groups 0 and
1 below their negative banks, the centre with a pair of positive banks at
each end and the sequencer, cluster buffer, compare units and accept loop
between them, lane group 2 and the photon output. It is made by
`make image-routed`; `make image` draws the placed units in colour.

## Status

The design is not signed off. Run 013 took the full-size design on the
current flow to GDS and through a whole `signoff run`, which ends in
SIGNOFF FAIL: 22 checks pass, among them bench, coverage, mutants, gate-level
simulation, equivalence, crossings, DRC, IR drop, the constraints and now
slack, which meets at SS, TT and FF in both modes (setup +1.0 ps, hold
+3.7 ps). Routing and LVS fail on four router markers and one short, the
electrical check on 5 slow pins, and clock-pin slew stays open. The layout,
sign-off and own-check figures below come from run 013 (flow of commit
5fde21d, sign-off configuration of commit f9f6f8a, RTL of commit 32be869),
without the markers ECO and the routed repair. See
`runs/013-first-signoff-on-the-current-flow.rst`.

Run 013 continues run 012's global-route database (flow of commit 8eabbcc,
run 011's placement and clock tree), whose detailed routing had stopped in
round 6 without a database. Detailed routing is now bounded at five rounds
and took 2 hours 20 minutes on 14 threads to 10 markers at negative bank 1's
lower corner and at two banks' lowest read-data pins. The scripted ECO for
those markers (`make eco-markers`) stopped in a new router session on a pin
without access point elsewhere in the block, and now retries as the routed
repair does. The retry worked on run 013's database, but the new router
session's first round left 936 markers, and its later rounds had not ended
when these figures were written.

The remaining misses share one cause: lane group 1's pair units stand on
both sides of negative bank 1, so gated clock roots and leaves cross under
the bank. 93 of the 112 slow clock pins are on such leaves, and two of the
group's gated roots make the short. Keeping each pair unit on one side of its bank
comes next. Earlier runs are in `runs/`: run 009 was the first sign-off,
runs 010 to 012 took the flow through the crowding in front of the banks.

The following table compares the targets with the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | I = 88 cycles at N = 3 (64 at N = 4) | 88 | run 013, bench workload |
| Latency | I + 16 = 104 cycles at N = 3 (80 at N = 4) | 103 | run 013, bench workload |
| Setup, SS, func and shift | met | +1.0 ps in func, +4,539 ps in shift | run 013 |
| Hold, FF, func and shift | met | +3.7 ps in both | run 013 |
| Core clock skew | 80 ps or less | 119.9 ps at SS, 75.9 ps at FF | run 013, `make clock-skew` |
| Clock-pin slew | 60 ps at TT | 157.1 ps on 112 of 8,931 pins | run 013 |
| Signal slew | 320 ps | 5 pins over at SS, worst 340 ps; none at TT and FF | run 013 |
| SLVT share | 28% at most | 2.50% | run 013, `make vt-share` |
| Static IR drop | 3% per rail | 0.65% | run 013 |
| Port budgets | 330, 380, 470, 850 ps | in the SDC, passed by the sdc check; port registers within 33 ps of the mean at SS | run 013 |
| Routing, DRC, LVS | clean | 4 router markers and 1 short (M5, two gated clock roots); kit deck clean | run 013 |
| Scan chains | 8, balanced | 8 chains of 1,116 flops, shift passes | run 013, `make scan-shift` |
| Control outputs after reset | known | known after both resets | run 013, `make x-after-reset` |
| Floorplan rules | as the specification's section 8 | all met | run 013, `make check-floorplan` at commit 916833e |
| Cells | about 50,000 | 51,185 at synthesis, 61,319 placed | run 013 |
| Line and branch coverage | 90% | 100% and 100% | run 013 |
| Mutants caught | 85% and 70% | 100% (30 of 30) and 85.0% (17 of 20) | run 013 |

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
rules (`make check-floorplan`). Run 009 took about three hours on 14 cores
through its stages. Since run 010 detailed routing alone takes over two
hours: run 013 took 2 hours 20 minutes on 14 threads, then 10 minutes to
GDS and 35 minutes for the sign-off run on 6 jobs.

The stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`
and `final`, then `gds`. Each keeps its database under `build/flow`.
`route` is detailed routing, bounded at five rounds, the markers ECO of
`flow/eco_markers.tcl` (`make eco-markers` alone), which routes again the
nets that the router's last markers name, fill, and the routed repair of
`flow/eco_timing.tcl` (`make eco` alone), which trims clock delay buffers,
splits slow clock leaves and runs the resizer's slew, setup and hold repair
on extracted parasitics. `flow/eco_route.tcl` then routes the changed nets
again, in a new session for each of up to three attempts where the router
stops on a pin without access point (`make eco-route` alone).
`make route ROUTED_REPAIR=0` leaves the repair out.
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
