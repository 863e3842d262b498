# Langres-LRC

Langres-LRC is a locally repairable erasure-code engine for a storage offload
controller, built on ASAP7. It encodes stripes of twelve 4 KiB data shards
into two local XOR parities and two Reed-Solomon global parities over
GF(2^8), and it rebuilds up to four lost shards from twelve survivors, at
64 bytes per cycle on a 1.0 GHz core clock. The engine is hardened in two
levels: the partition `lrc_slice` (lane FIFOs, a 16-lane by 4-output
multiply-accumulate array and sixteen 64x64 register-file macros), placed
four times in the top `lrc_engine` (ingress, descriptor queue, generator
table, repair solver, scheduler, egress, completions and an AXI4-Lite
register block).

![lrc_engine final, run r18](runs/img/r18_lrc_engine_final.png)

The top's final database of run r18: the four partitions, the two RAMs in
the west strip, the egress buffer in the east strip, the M9 power straps,
and the clock tree in dark red, its regional drivers and buffers marked.

## Status

The design is not signed off. `make signoff` has not run to its end from
an empty build folder, so no level has a sign-off of its final layout
from one such run, and the top and its ECO have none from the committed
flow at all. Each open item stands in `signoff/pending` with its figure.

The last layout of each level that finished, the commit whose flow built
it, and what it passed (each figure names its run; runs/ holds the
records):

| Database | Run | Built by | `signoff run` | Own checks | Open |
|---|---|---|---|---|---|
| lrc_slice, frozen | r26 (r24 and r25 gave the same figures) | the committed flow (`make signoff` from an empty build folder, commit 451320b; the partition's flow is unchanged since d2d03da) | SIGNOFF PASS, 28 checks, recorded in runs/signoff.csv: setup +80.2 ps, hold +10.4 ps, 149.607 mW | xcheck, metrics, clock report, flat timing pass; 8 ICGx1 withdrawn by the kit update; scan flush not run since r11 (passed there) | release: no `--release` run on r24 |
| lrc_slice, kit-update ECO | e1 (rebuilt from r19 in r19) | the ECO flow of its run's commit (doc/eco.rst) | SIGNOFF PASS, 29 checks | every twin passes (r19) | not rebuilt from r24 by the committed flow |
| lrc_engine, frozen, committed flow | r25 | the flow of commit d19859b (`make signoff` from an empty build folder) | SIGNOFF FAIL, 27 passed: slack (setup -4.1 ps at SS on `s_axis_tdata[13]` to `u_ingress.u_port.entry_q[1][13]_reg`, 9 endpoints) and electrical (7 pins up to 3.8 ps over the 320 ps slew limit) fail; lvs, drc, equiv, levels and goals pass | not run | the database was lost with its build folder; the Vt swap stage (`make engine-vtswap`, commit 451320b and after) mends its two failures on the routed database and has not run on a top database |
| lrc_engine, frozen, last signed off | r18 | the post-route stages of commit 2187cd3 (kept in flow/archive/r18) from r16's repair round (flow of commit 7fe613b) | SIGNOFF PASS, 29 checks | flat timing, scan flush, metrics pass; withdrawn none; clock report FAILS: core skew 101.2, 102.6 and 115.2 ps at SS, TT and FF (100) | the committed flow has not built a top database past detailed route |
| lrc_engine, kit-update ECO | e3 (e2's route with the trim of commit 2187cd3), from r16 | the ECO flow of commit de73cf7 (e2) | SIGNOFF PASS, 30 checks | flat timing FAILS hold at FF by 3.4 ps on five input-port paths; clock report FAILS: skew 106.1, 103.2 and 118.2 ps, trunk 200.2 ps at SS | starts from r16, not from r18 |
| lrc_engine, kit-update ECO of r18 | e4 | the ECO flow of commit cf966cc | no verdict: cut off with its build folder after 15 checks had passed | flat timing passes (hold +3.0 ps at FF); clock report FAILS: skew 101.6, 108.7 and 121.7 ps | files lost before commit (runs/e4_engine_eco.rst) |

The committed flow differs from the one that built r18 and the ECOs:
the top's tree stage feeds its regions from a buffered core trunk, and a
repair stage after the detailed route (`flow/engine/repair.tcl`) and a Vt
swap stage (`flow/engine/vtswap.tcl`) replace r18's post-route stages
(eco, mend, mend_route, trim and polish). Run r25 took the top through
its repair stage to a final database (setup WNS -3.3 ps at SS and 7 slew
pins on the stage's extraction) and sign-off failed slack and electrical
alone; the Vt swap stage was written against those two failures. Run r26
rebuilds from an empty build folder with it (runs/r26_signoff_from_empty.rst
holds how far it got). The top's own checks, both ECOs and their sign-offs
have not run on the committed flow.

The specification's targets against those layouts:

| Target (specification) | Frozen | ECO | Runs |
|---|---|---|---|
| Core clock 1.0 GHz, SS with 5% OCV and 30 ps uncertainty | lrc_slice: +80.2 ps setup, +10.4 ps hold in sign-off (r24). lrc_engine: sign-off slack passes (42 of 42); flat setup 0.0, +7.0, +69.5 ps and hold +11.9, +12.5, +4.2 ps at SS, TT, FF (func); shift setup +442.7 ps at SS, hold +4.2 ps at FF | lrc_slice: +54.9 ps setup, +12.0 ps hold. lrc_engine (e4): sign-off slack passes (42 of 42); flat setup 0.0, +7.2, +65.4 ps and hold +11.1, +7.5, +3.0 ps; shift setup +401.9 ps, hold +3.0 ps (e3: flat hold -3.4 ps at FF, missed) | r24, r18; e1, e4 |
| Control clock 500 MHz, edge-aligned 2:1 | control tree 311.8 to 326.1 ps at SS, skew 14.3 ps | 313.4 to 327.5 ps, skew 14.1 ps (e2); 327.5 ps insertion (e4) | r18, e2 and e4 clock reports |
| Encode and rebuild throughput 64 bytes per cycle | 64.000 and 64.000 | 64 and 64 | sign-off bench, r11 and e2 |
| Partition's own tree at most 300 ps | 250.6 ps from the clock pin at SS, skew 59.1 ps | 256.7 ps, skew 61.3 ps | r11, e1 |
| Top trunk at most 200 ps, core at most 590 ps flat (aim 550), core skew at most 100 ps flat, control at most 350 ps | trunk 187.5 to 192.8 ps at SS; insertion 477.4 ps; skew 101.2, 102.6 and 115.2 ps at SS, TT and FF (missed; r16: 99.4, 97.9 and 112.4 ps); control 326.1 ps | trunk 191.7 to 197.2 ps; insertion 485.8 ps; skew 101.6, 108.7 and 121.7 ps (missed); control 327.5 ps (e2: trunk 200.2 ps at `u_slice2`, missed; skew 98.2, 103.3 and 118.4 ps) | r18, e4 clock report |
| Port registers within 50 ps of their mean clock arrival | lrc_slice 19.9 ps; lrc_engine 37.9, 35.5 and 45.6 ps at SS, TT and FF | lrc_engine 44.2 ps at FF, `core_rst_n_reg` (e3; e2: 50.8 ps, missed; e4: 49.8 ps in the trim stage's figures, not judged by its sign-off) | r11, r18, e3 sign-off |
| Slew within Liberty's and the SDC's limits | lrc_engine none over, worst 286.8 ps at SS against 320 (r16: 6 pins over, worst 492.8 ps) | none over | r18, e2 and e3 sign-off |
| Clock-pin slew at most 60 ps at TT | lrc_slice 27.6 ps; lrc_engine within the limit in sign-off | within the limit; 49.3 ps worst at SS, TT and FF in the flow | r11, e2 |
| SLVT at most 25% of cells per level | lrc_slice 1.7%; lrc_engine 4.9% | 1.8%; 4.9% | r11, r18, e1, e2 metrics |
| Partition utilization 54% | 53.1% final | 53.2% | r11, e1 |
| Channels between partitions at most 12 um | 11.72 um vertical, 11.88 um horizontal | the same | r11, e2 |
| Static IR drop 3% per rail (0.8% partition, 2.2% top) | lrc_slice 0.61%; lrc_engine 2.12% from the bumps at 641 mW | 0.61%; ir passes at 643.6 mW | r11, r13; e1, e2 sign-off |
| Power | lrc_slice 149.6 mW at TT in its own bench's workload (146.2 mW in the top's, r11); lrc_engine 642.4 mW with the partitions at 146.2 mW | 149.9 mW (146.4 mW in the top's); 643.6 mW | r20, r16; r20, e2 sign-off |
| Cells: 25,000 per partition, top about 34,000 | lrc_slice 16,256 synthesized, 23,402 placed with the tree and hold buffers; lrc_engine 44,344 synthesized, 57,912 final | 23,419; 57,902 | r11, r13, r18; e1, e2 |
| Withdrawn cells after the kit update | 8 ICGx1 in each partition, none at the top | none at either level | r11, r16; e1, e2 withdrawn count |
| Mutants: 26 of 30, 14 of 20 in control logic | lrc_slice 30 of 30 and 20 of 20 by its own port-level bench at a release (r11, by the top's bench: 25 of 30); lrc_engine 29 of 30 and 19 of 20 | passes at both levels in sign-off (the RTL is the frozen one) | r12, signoff run --only mutants; e1, e2 sign-off |
| Coverage: 90% of lines and branches | lrc_slice 100% and 100% by its own bench (139 lines, 45 branches); lrc_engine 100% and 100% | passes at both levels in sign-off | r20, r11 sign-off; e1, e2 sign-off |

## Release 1.0

Release 1.0 has not been made. It needs `signoff run --release` to pass on
both levels, frozen and ECO, after one `make signoff` from an empty build
folder, and neither holds. `make release` runs the release bars on the four
configurations into build/release, apart from build/signoff, where the
top's levels check reads the partition's sign-off. The release runs so
far, each on the database named:

| Configuration | Database | `signoff run --release` |
|---|---|---|
| signoff/lrc_slice.toml | r19 | run r20, with the partition's own bench: 28 checks pass, mutants 30 of 30 and 20 of 20 among them; record failed, because runs/signoff.csv then held the top bench's figures for the partition. r24's `--record` run renewed them (SIGNOFF PASS, 28 checks); no `--release` run has been made since |
| signoff/lrc_slice_eco.toml | e1, rebuilt | run r20: 29 checks pass, mutants 30 of 30 and 20 of 20 among them; record fails for the same reason (149.9 mW against 146.38 mW). Before r20: mutants alone failed, 25 of 30 |
| signoff/lrc_engine.toml | r16 | 29 checks pass, electrical fails (6, 4 and 4 slew pins). On r18, which passes sign-off, the release run was cut off with its build folder after routing, grid, coverage and rtl had passed: no verdict |
| signoff/lrc_engine_eco.toml | e2 | 30 checks pass, clocks fails (`core_rst_n_reg` 50.8 ps from the port registers' mean at FF); not run on e3, which passes sign-off, nor on e4 |

## Outline

| Level | Die (um) | Core (um) | Utilization | Placed cells |
|---|---|---|---|---|
| lrc_slice | 133.000 x 98.010 (13,035 um2) | 131.868 x 97.470 (12,853 um2) | 53.1% (cells, taps and macros over the core) | 23,402 final |
| lrc_engine | 336.096 x 221.940 (74,593 um2) | 333.504 x 219.780 (73,297 um2) | 87.0% final, partitions counted as blocks | 51,578 placed (1,825 tie cells that the chains then remove), 53,348 final |

The partitions stand at (40.176, 116.928) and (184.896, 116.928) in R0 and at
(40.176, 7.038) and (184.896, 7.038) in MX, with channels of 11.72 um and
11.88 um, a west strip of 40 um for the RAMs and an east strip of 18 um for
the egress buffer. The specification, section Floorplan, derives both
outlines. The locked limits hold them as goals on the die area, at most
13,040 um2 for lrc_slice and 74,600 um2 for lrc_engine.

## RTL freeze

The RTL was frozen at commit 7d7b94d. One change followed, with its reason
in its commit: commit 467e7b2 makes two simulation-only assertions of the
partition (in `lrc_accum_ram` and `lrc_accum_store`) wait for the
partition's first reset, because sign-off's gate-level simulation of the
top's synthesized netlist failed every bench run from the all-ones start on
them. Synthesis drops both, and the sign-off's rtl and equiv checks compare
the rebuilt partition's final netlist with that RTL (r10 and r11). After freeze, an
RTL change needs a reason from a report, a review or a failing test, written
in its commit.

At freeze, the cells that the kit update withdraws (x1 clock gates, and the
smallest drive of every AOI and OAI function in every Vt, twenty functions
of which have only one drive) number 8 ICGx1 in each partition's final
netlist (r10 and r11) and none in the top's, which has had no clock gates since
r09 (counted on its final netlist, r11): 32 in the whole engine, and
no withdrawn AOI or OAI cell is used. The count comes from `make
withdrawn-slice withdrawn-engine` (scripts/withdrawn_cells.py, which
derives the list from the kit's Liberty).

## Sign-off

    make signoff

rebuilds every level and its kit-update ECO from the sources to GDS. It runs
`signoff run` whole (with `--record`, into runs/signoff.csv) on lrc_slice,
lrc_engine and then their ECO configurations, signoff/lrc_slice_eco.toml and
signoff/lrc_engine_eco.toml. Then it runs the project's own checks on the
frozen final netlists and databases (`make signoff-own`) and on the ECO's
(`make signoff-own-eco`). Each check fails on a missing input or report
section and has a `-bad` target that shows it failing on a bad input:

| Target | Checks |
|---|---|
| scan-flush-slice, scan-flush-engine | shifts patterns through every scan chain of the final netlist and reads each flop's position (tests/scan, scripts/scan_flush.py) |
| flat-sta-slice, flat-sta-engine | setup and hold in OpenSTA across the hierarchy, the top with its four partition copies and each level's SPEF, every mode and corner |
| clock-report-slice, clock-report-engine | insertion, skew, trunk delay and port-register mean arrival of both clocks, flat with macro pins, against the specification's clock budgets (section Insertion delay), judged at SS with TT and FF printed beside |
| metrics-slice, metrics-engine | SLVT share, partition utilization and channel widths |
| xcheck | four-state Icarus simulation: no control output is unknown after reset |
| withdrawn-slice, withdrawn-engine | the cells that the kit update withdraws |

Each check except xcheck has an ECO twin with the prefix `eco-` (for
example `eco-flat-sta-engine`), which runs the same script on the ECO's final
files under the same budgets. The scan flush and the flat timing read the
updated kit's Liberty from build/kit_update/lib, and the flat timing reads
each level's own SPEF, extracted with the updated rules. The top's sessions
read the partition's ECO netlist and SPEF. The withdrawn count still takes
its list from the installed kit, and on the ECO it must be zero. The twins
write under build/scan_flush_eco, build/flat_sta_eco, build/metrics_eco and
build/withdrawn_eco, apart from the frozen results.
`make eco-scan-flush-bad` shows the flush failing on the frozen partition's
ICGx1 gates, which the updated Liberty lacks, and on a missing Liberty
folder. xcheck reads the RTL, which the ECO leaves as it is.

Results of the last layouts that finished, by check (the frozen top r18
and the top's ECO e2 were built by earlier flows, as Status says):

| Check | lrc_slice (r24) | lrc_engine (r18) | lrc_slice ECO (e1) | lrc_engine ECO (e2; e3 in Status) |
|---|---|---|---|---|
| `signoff run ... --record` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF FAIL: 29 checks pass; clocks fails (one port register 50.8 ps from the mean at FF). e3: SIGNOFF PASS, 30 checks |
| scan-flush | not run on r24; r11: PASS, 8 chains of 311 to 312 flops | PASS, 8 chains of 2,842 to 2,848 stages, 22,775 flops | PASS, 8 chains of 311 to 312 flops | PASS, 8 chains of 2,842 to 2,848 stages, 22,775 flops |
| flat-sta | PASS at every mode and corner: setup +80.2 ps at SS, hold +10.4 ps at FF | PASS at every mode and corner: setup 0.0 ps at SS, hold +4.2 ps at FF in both modes; the load-less drivers are accepted | PASS, setup +54.9 ps at SS, hold +12.0 ps at FF | PASS at every mode and corner: setup 0.0 ps at SS and TT, hold +6.6 ps at FF in both modes. e3: FAIL, hold -3.4 ps at FF |
| clock-report | PASS, tree 252.4 ps from the pin at SS, skew 60.5 ps | FAIL: core skew 101.2, 102.6 and 115.2 ps at SS, TT and FF (100); trunk 187.5 to 192.8 ps (200), insertion 477.4 ps (590), partitions' trees 247.8 ps (300), control 326.1 ps (350) | PASS, tree 256.7 ps from the pin, skew 61.3 ps at SS | FAIL: core skew 103.3 ps at TT and 118.4 ps at FF, trunk to `u_slice2` 200.2 ps at SS; skew 98.2 ps at SS, insertion 485.7 ps, partitions' trees 254.9 ps, control 327.5 ps |
| metrics | PASS, SLVT 1.7% (408 of 23,389 cells), utilization 53.1% | PASS, SLVT 4.9% (2,845 of 57,912 cells), channels 11.72 and 11.88 um | PASS, SLVT 1.8%, utilization 53.2% | PASS, SLVT 4.9%, channels 11.72 and 11.88 um |
| withdrawn | 8 ICGx1, no AOI or OAI | none among 63,138 leaf instances | none among 25,820 leaf instances | none among 63,128 leaf instances |
| xcheck | PASS (r24) | (one check of the RTL) | (the RTL is unchanged) | (the RTL is unchanged) |

## Open items

`signoff/pending` holds each miss with its figure and cause. In short:

- No sign-off of the top or its ECO from the committed flow
  (engine-committed-signoff, engine-eco-committed-signoff). Run r25's top,
  built by the flow of commit d19859b, failed sign-off on setup (-4.1 ps
  at SS, nine endpoints) and slew (seven pins up to 3.8 ps over 320 ps)
  and passed the other 27 checks. The Vt swap stage added since has not
  run on a top database.
- The flat core clock skew of the top (engine-flat-skew, r18: 101.2, 102.6
  and 115.2 ps at SS, TT and FF against 100 ps) and of its ECO
  (engine-eco-flat-skew). The late end is the channel-west region, whose
  clock on r18's tree runs 229 um from `wire8083` down to the south-west
  hub and back; the committed tree stage feeds each region from the
  nearest buffer of a core trunk instead (r23, on estimates 100.5, 90.6
  and 86.1 ps at SS, TT and FF), and no routed database of it has been
  measured.
- The ECO of r18 (e4) has no sign-off verdict (engine-eco-signoff).
- Release 1.0 is not made; the partition's release runs read runs/signoff.csv
  (release-slice-mutants), and no `--release` run has been made on r24.
- `make signoff` needs about 13 to 15 hours on this machine, bounded by four
  whole-die detailed routes (the partition's, the top's, the top's repair
  stage's and the top's ECO's); it resumes from the last finished stage
  when started again on the same build folder.
- The top's views for integration (doc/integration.rst) are r18's; the
  ECO's set has not been built from e4.
- Two mutants survive the top's bench (`signoff run --only mutants`, run
  r12: 29 of 30 and 19 of 20). One bit of one product term inverted in a
  partition's multiply array (`lrc_mac_array`, line 41) flips that product
  bit for every shard, and every stripe at the top accumulates twelve
  shards, so the twelve flips cancel; the partition's port-level bench,
  which can drive other shard counts, kills it. A partition's lane FIFO
  with its full flag held at 0 on the write side (`lrc_lane_fifo`, line 36)
  differs only when a beat is pushed into a full FIFO, and the credit loop
  never does that: `tb/formal/lane_credit.sby` proves that no partition's
  FIFO takes a push while full (sby, abc pdr, 14 s), and the same proof
  fails with the FIFO cut to seven entries.
- The top's static drop passes with little margin: 2.12% on VDD and 2.07%
  on VSS against 2.2% (r12 sign-off). The drop analysis draws a
  partition's whole current into its pins along its centre row, and the
  grid is laid for that. With each partition at its own bench's power
  (149.6 mW against 146.2 mW) the drop would be about 2.17% (scaled, not
  run).
- The partition's timing views drop the SDC's derate lines, the 10% on the
  typical-only register files included; the partition's ports are
  registered, so no view arc passes a register file.
- An access that meets a core reset after the core carried it out answers
  SLVERR although a table write may have taken effect (R2).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | simulation models of the three SRAM macros, with the kit's pin names |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and the generator of tests/cases/ |
| tests/ | test cases, the model's self-test, the partition's port-level bench (its sign-off bench), unit benches of the partition and the solver, the scan flush benches |
| constraints/ | SDC for each level and mode (func, shift) |
| flow/ | Yosys and OpenROAD scripts, one per stage, and make rules; flow/archive/r18 keeps the top's post-route stages of commit 2187cd3, which built r18 and which make and CI do not read |
| scripts/ | the floorplan and scan check, metrics, flat timing, scan flush, withdrawn cells, bump table |
| designs/, signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, review table, integration notes with the bump map |
| runs/ | the run table and a record of each run that decided something |

## Tools

These must be installed and on `PATH`: `signoff` (the project's sign-off
command), Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA, Verilator 5.046,
Icarus Verilog 13, KLayout (with the Python module at `$PYTHON_EXE`), Python
3.11, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. Nothing from the kit is copied into the
repository; the flow unpacks the Liberty files it needs under `build/`.

## Test command

    make ci

`.ci/run` installs what is missing and runs it on a clean checkout. It runs
`signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants` at
both levels, the partition's flow through placement (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), `signoff run --early` on the placed partition and on
the top's synthesized netlist (with the placed partition's views),
`scripts/check_floorplan.py` on the placed and on the stitched partition (each
also shown failing on a bad database: a turned macro, a cut chain), the
four-state reset check (`make xcheck`, also shown failing on a register block
with one reset removed) and the partition's metrics (SLVT share and
utilization).

## Building

    make slice-place        # lrc_slice: synth, scan, floorplan, pdn, taps, place
    make slice-final        # then stitch, cts, grt, drt, repair on the routed wires, fill, GDS
    make engine-views       # the partition's LEF and Liberty per corner, one session each
    make engine-stitch      # lrc_engine: synth, scan, floorplan, power, place, chains
    make engine-final       # then cts, grt, drt, repair on the routed wires, fill, GDS
    make signoff            # every level and its ECO to GDS, the whole sign-off and the own checks

Each stage writes a checkpoint under `build/lrc_slice/<stage>/` or
`build/lrc_engine/<stage>/` and rebuilds only when the content of its inputs
changes. The partition's stages use 8 threads and the top's 12 (from run
r11), so that runs repeat exactly.

### Full sign-off run

`make signoff` rebuilds both levels and both ECOs from the sources to GDS,
runs the four sign-off configurations with `--record` and runs every own
check of both levels and both ECOs (`flow/common/signoff.mk`). Start it
from the repository's root without `-j`. It starts a make of its own with
`-k -j 16`, and two lanes keep the machine (15 cores, 48 GB) within its
threads and memory. A lane is a lock under `build/signoff_steps`, held by
one step at a time.

| Lane | Steps | Threads | Peak memory |
|---|---|---|---|
| top | the top's chain (`make engine-final`), `signoff-engine`, the top's own checks and both scan flushes, the top's ECO (`make eco-engine`), `signoff-eco-engine` | 12 (the top's sign-off 11) | 26 GB in a detailed route (r22's probe, 10 threads) |
| side | xcheck, `signoff-slice`, the partition's own checks, the partition's ECO (`make eco-slice`), `signoff-eco-slice`, the ECO's checks | 3 (the partition's ECO 4) | 12 to 14 GB in the ECO's repair (r19) |
| none | the partition's chain to GDS, the top's synthesis, the kit update | 8 | 12 to 14 GB in detailed route (r19) |

The top lane never holds two top routes, or a top route and a top
sign-off, at once. The partition's ECO takes 4 threads, so it waits for
the top's chain and runs beside the top's sign-off on 11 threads. A step
that needs another runs only if that one passed. The top's sign-off runs
after the partition's, whatever its verdict, because its levels check reads
the partition's run under `build/signoff`.

Each step writes `STEP.log` and a line with its status, seconds and, for a
sign-off, its verdict under `build/signoff_steps`. Only `SIGNOFF PASS`
passes a sign-off step. At the end the run lists every step, then the
failed steps and the steps not run because a step they need failed, and
fails if there are any.

Measured stage times differ between machines of this kind by up to 2.3
times: the partition's chain took 2:28 on 8 threads in r24, 1:12 in r25
and 2:48 in r26; the top's views to its tree stage 0:29 (r24) and 0:29
(r26), its global route about 0:30 (r24) and 0:27 (r26), and its detailed
route 2:35 on 12 threads in r24 and 1:09 in r25. The table below keeps
r24's times. The top's repair stage, its final stage, the top's ECO and
the top's sign-offs have no time on the slower machines, so their times
below are estimates from r18, e4 and the partition's ECO in r19. The schedule adds these times in
the lanes' order of flow/common/signoff.mk; no run has measured it as
one.

| From (h:mm) | To (h:mm) | Top lane | Side lane | Other |
|---|---|---|---|---|
| 0:00 | 2:28 | | xcheck | partition chain, 8 threads (r24) |
| 2:28 | 8:30 | top chain: views to global route about 1:00, detailed route 2:35 (r24), repair about 2:15, final and GDS 0:20 | `signoff-slice` 0:37 (r24), partition's checks 0:10 | |
| 8:30 | 9:57 | `signoff-engine` 0:31, scan flushes and the top's checks 0:40 | partition's ECO, 4 threads, 1:27 (r19) | |
| 9:57 | 12:56 | top's ECO: views, swap and repair 0:29, route about 1:56, trim and final 0:34 | `signoff-eco-slice` 0:36, ECO checks 0:10 | |
| 12:56 | 13:34 | `signoff-eco-engine` 0:31 | the top ECO's checks 0:38 | |

The critical path is about 13 to 15 hours, so a whole run does not fit a
6-hour session on this machine. Four whole-die detailed routes bound it:
the partition's, the top's and those of the top's repair stage and of
the top's ECO. The partition's global route takes about 27 minutes with
one route (r21, from 48). Routing only the changed nets in the top's
repair stage and in its ECO would save up to about 3 hours, and running
the partition's ECO beside the top's chain about 55 minutes more, at 16
threads. Every stage rebuilds on the content of its inputs, so a
`make signoff` started again in a later session resumes from the last
finished stage; the sign-offs and own checks then run again.

The top's stages read the partition's final database and views. Starting
them on the placed partition's abstract would save at most the top's
views, scan and floorplan, about 4 minutes, because place, cts and global
route judge timing on the partition's timing model.
