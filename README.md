# bowhead-pcr

bowhead_pcr is the photon-conversion pair recombiner of one phi region of the
Level-1 track-calorimeter correlator. It pairs the positive and negative
tracks of each event, keeps the pairs whose opening angle and vertex radius
fall in programmable windows, matches each pair to a calorimeter cluster, and
sends one 64-bit photon word for each accepted pair. It is hardened flat in
ASAP7 at a 943 ps core clock, with 16 pair units and 8 track banks of
128 x 64 bits (N = 4).

![Placed layout, run 005](doc/images/bowhead_pcr_place.png)

The picture shows the placed strip of run 005 (345.6 x 69.1 um): the
register file at the west end, lane groups 0 and 1, the centre with the
positive banks, sequencer, cluster buffer, compares and accept loop, lane
groups 2 and 3, and the photon output at the east end. It is made by
`make image`.

## Status

The design is not signed off. The flow stops at placement, and no whole
`signoff run` has been made. The figures below come from commit 3a9246b
(bench, coverage, mutants), commit 8eeb320 (RTL of synthesis and placement)
and commit 078e952 (flow of run 005).

The following table compares the targets with the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 64 cycles | 64 | run 004, bench workload |
| Latency | 80 cycles | 79 | run 004, bench workload |
| Setup and hold, SS and FF, both modes | met | placed WNS -1.4 ps, TNS -6.8 ps at SS, no routed timing | run 005 |
| Core clock skew | 80 ps | not measured, no clock tree yet | |
| SLVT share | 28% at most | 0% at placement (LVT only) | run 005 |
| Static IR drop | 3% per rail | not measured | |
| Port budgets | 330, 380, 470, 850 ps | in the SDC, judged only at sign-off | |
| Cells | about 50,000 | 62,052 at synthesis | run 001 |
| Line and branch coverage | 90% | 100% and 99.7% | run 004 |
| Mutants caught | 85% and 70% | 93.3% and 75.0% | run 004 |

Open items stand in `signoff/pending`. Run records are in `runs/`.

## Use

Test: `make ci`

`make ci` runs, from a clean checkout, the sign-off command's function
checks (`signoff run signoff/bowhead_pcr.toml --only lock,design,bench,coverage,mutants`),
the flow through global placement with a gate on unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies, the early
sign-off run on the placed database, and `scripts/check_floorplan.tcl`, which
is also shown to refuse a wrong top routing layer. It takes about 25 minutes
on 8 cores.

`make synth`, `make floorplan` and `make place` run the flow stages and keep
each stage's database under `build/flow`. `make rom` regenerates
`rtl/recip_rom.sv` from the reference model.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, OpenROAD and KLayout.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | synthesizable RTL, one module per file |
| `model/` | reference model and the generator of the reciprocal table |
| `macros/` | simulation model of the SRAM macro |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS configuration and hooks by stage |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
