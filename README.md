# bowhead-pcr

bowhead_pcr is the photon-conversion pair recombiner of one phi region of the
Level-1 track-calorimeter correlator. It pairs the positive and negative
tracks of each event, keeps the pairs whose opening angle and vertex radius
fall in programmable windows, matches each pair to a calorimeter cluster, and
sends one 64-bit photon word for each accepted pair. It is hardened flat in
ASAP7 at a 943 ps core clock, with N = 3 negative lanes: 12 pair units and
7 track banks of 128 x 64 bits.

![Routed layout, run 009](doc/images/bowhead_pcr_routed.png)

The picture shows signal layers M2 to M7 of the routed strip of run 009
(313.2 x 62.64 um). From west to east: the register file, lane groups 0 and
1 below their negative banks, the centre with a pair of positive banks at
each end and the sequencer, cluster buffer, compare units and accept loop
between them, lane group 2 and the photon output. It is made by
`make image-routed`; `make image` draws the placed units in colour.

## Status

The design is not signed off. Run 009 took the full-size design to GDS and
through a whole `signoff run`, which ends in SIGNOFF FAIL: 24 checks pass
(among them bench, coverage, mutants, gate-level simulation, equivalence,
crossings, routing, DRC, LVS, IR drop and the constraints), and slack, clock
slew and electrical checks miss. The layout figures below come from run 009,
on the RTL of commit 32be869 and the flow and sign-off configuration of
commit 9499577, the last run that reached sign-off. The bench and mutant
figures come from commit d7b227d.

Run 010 (flow of commit b63d31c) answers those misses at their causes: a
fanout bound, margins and tighter clock clusters for repair before routing,
buffers on the reset pins, and a routed repair by the resizer. It was
rebuilt from synthesis in an empty build folder and reached global routing
with -7.8 ps of setup (run 009: -16.8 ps) and no overflow, but its detailed
routing was still converging when these figures were written, so `make
signoff` has not yet run to its end and run 010 has no sign-off figure.
See `runs/010-margins-and-routed-repair.rst`.

Run 011 found the cause of run 010's crowded routing: global placement
spread each unit over its region's bounding box, banks included, and
legalisation piled the cells that lay on a bank into the channel in front
of its pins (85.7% cell area before positive bank 0). The flow now spreads
the placement again with the banks as obstacles and the channels blocked,
which leaves 0.6 to 9.4% in the channels, and global routing has less
reserve on M4 and M6, the horizontal layers over the banks.
Run 011's global routing stopped with 9 overflows in one cell at the
south-east corner of negative bank 1, where east-west wires pass under the
bank's edge. See `runs/011-placement-off-the-banks.rst`.

Run 012 (flow of commit 8eabbcc, from run 011's clock-tree database) routed
globally without overflow with 10% reserve on M4 and M6, and ended the
stage at +8.8 ps of setup and +9.4 ps of hold. Its detailed routing fell
from 22,979 markers to 10 in five rounds and then, with the router on one
thread, moved them to 9 in 27 minutes; it was stopped in round 6 and has
no routed database. Eight of the ten markers lie at negative bank 1's
lower corner (two gated clock roots, a supply rail), and two are
end-of-line keep-outs at the lowest read-data pin of two banks. So `make
signoff` has still not run to its end on the current flow, and every
sign-off figure below is run 009's. See
`runs/012-route-clear-of-the-bank-corner.rst`.

The following table compares the targets with the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | I = 88 cycles at N = 3 (64 at N = 4) | 88 | run 009, bench workload |
| Latency | I + 16 = 104 cycles at N = 3 (80 at N = 4) | 103 | run 009, bench workload |
| Setup, SS, func and shift | met | -53.7 ps (27 endpoints) in func, met in shift | run 009 |
| Hold, FF, func and shift | met | -3.3 ps (7 endpoints) in both | run 009 |
| Core clock skew | 80 ps or less | 107.3 ps at SS, 81.7 ps at FF | run 009, `make clock-skew` |
| Clock-pin slew | 60 ps at TT | 118.2 ps on 33 of 8,931 pins | run 009 |
| SLVT share | 28% at most | 1.5% | run 009, `make vt-share` |
| Static IR drop | 3% per rail | passes at both rails | run 009 |
| Port budgets | 330, 380, 470, 850 ps | in the SDC, passed by the sdc check | run 009 |
| Routing, DRC, LVS | clean | clean | run 009 |
| Scan chains | 8, balanced | 8 chains of 1,116 flops, shift passes | run 009, `make scan-shift` |
| Control outputs after reset | known | known after both resets | run 009, `make x-after-reset` |
| Cells | about 50,000 | 51,185 at synthesis | run 009 |
| Line and branch coverage | 90% | 100% and 100% | run 009 |
| Mutants caught | 85% and 70% | 100% and 85.0% | commit d7b227d, `signoff run --only mutants` |

The locked interval and latency goals are stated for N = 4, and N = 3 came
nearest the planned cell count (run 006); both stand in `signoff/pending`
with the bounds at N = 3. The IR, power and bank timing figures rest on the
kit's typical-only fake bank views and are estimates.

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
is also shown to refuse a wrong top routing layer. It takes about 30 minutes
on 8 cores.

`make signoff` rebuilds the level from a clean checkout to GDS and runs
`signoff run signoff/bowhead_pcr.toml` and the own checks: the scan shift
through every chain (`make scan-shift`), the four-state simulation after
reset (`make x-after-reset`), core clock skew on the routed database
(`make clock-skew`), the SLVT share (`make vt-share`) and the floorplan
rules (`make check-floorplan`). Run 009 took about three hours on 14 cores
through its stages. Run 010, with the fanout bound, took over two hours of
detailed routing alone on 8 threads, and run 012 2 hours 13 minutes on 14
threads to reach 10 markers.

The stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`
and `final`, then `gds`. Each keeps its database under `build/flow`.
`route` is detailed routing followed by the routed repair of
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
