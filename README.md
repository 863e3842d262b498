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

The top's final database (run r18): the four partitions, the two RAMs in
the west strip, the egress buffer in the east strip, the M9 power straps,
and the clock tree in dark red, its regional drivers and buffers marked.
The kit-update ECO of the top (runs e2 and e3) looks the same at this
scale (runs/img/e3_lrc_engine_eco_final.png); run e4's picture was lost
with its build folder.

## Status

The design is not signed off as a whole: the frozen partition and top pass sign-off, and so does an ECO of the top (e3), but from r16, not from the current frozen top. The ECO of the current frozen top (e4, from r18) passes the project's flat timing, and its sign-off was cut off with its build folder before a verdict. The project's own clock report fails on every top (core skew over 100 ps at SS). The committed flow is newer than the one that built the top's databases: the top's tree stage feeds its regions from a buffered trunk (r23) and the top's chain has one repair stage after detailed route (r22); neither has built a top database past global route yet. The partition's flow, whose global route routes once (r21), rebuilt the partition from an empty build folder in r24 (`make signoff`, runs/r24_signoff_from_empty.rst): SIGNOFF PASS, 28 checks, recorded in runs/signoff.csv. That file's lrc_engine rows are r18's figures and its lrc_engine_eco rows e3's, from databases that the earlier chain built; `make signoff` has not reproduced them. Each figure below names the run that made
it. The frozen top's run r18 used the flow of commit 2187cd3 from r16's
repair round (flow of commit 7fe613b), the top's ECO e2 the flow of
commit de73cf7 and e3 e2's route with the trim of commit 2187cd3, and the
partition's runs the flow and RTL of commit 467e7b2 and later
(runs/index.rst).

| Database | Run | `signoff run` | Open |
|---|---|---|---|
| lrc_slice, frozen | r11 (r19 rebuilt; r24 by the committed flow) | SIGNOFF PASS, 28 checks with its own bench (r20 on r19's database; r24 on its own, recorded: setup +80.2 ps, hold +10.4 ps) | at a release, no verdict yet with the renewed record |
| lrc_slice, kit-update ECO | e1 (signed off again on its rebuilt GDS in e2) | SIGNOFF PASS, 29 checks by the top's bench | at a release, record alone, as the frozen partition before its --record run (r20) |
| lrc_engine, frozen | r18 | SIGNOFF PASS, 29 checks | own clock report: core skew 101.2, 102.6 and 115.2 ps at SS, TT and FF (limit 100; r16: 112.4 ps at FF alone) |
| lrc_engine, kit-update ECO | e3 (e2's route, trim of commit 2187cd3) | SIGNOFF PASS, 30 checks (e2: SIGNOFF FAIL on clocks) | e3 starts from r16, not r18; own flat timing: hold -3.4 ps at FF on 5 input-port paths; own clock report: skew 106.1, 103.2 and 118.2 ps, trunk 200.2 ps at SS |
| lrc_engine, kit-update ECO of r18 | e4 (flow of commit cf966cc) | no verdict: cut off after 15 checks passed (slack 42 of 42, electrical, frozen, equiv among them) | own flat timing passes (hold +3.0 ps at FF); own clock report: skew 101.6, 108.7 and 121.7 ps; scan flush, metrics and withdrawn twins not run; files lost before commit (runs/e4_engine_eco.rst) |

The frozen top (run r18, runs/r18_mend.rst) is r13's routed database
after the repair round on its wires (r16's checkpoint), then two stages
new in r18: `mend` runs the ECO's repair (`flow/eco/engine_repair.tcl`)
with the frozen kit, timing its own new nets on placement estimates, and
`mend_route` routes its changes in a session of its own
(`flow/eco/engine_route.tcl`). The slew misses that r13 to r17 left on the
nets buffered at the west partition's edge are gone: no pin is over the
limit in sign-off, worst 286.8 ps at SS against 320. The core clock is
then balanced by the threshold voltage of its buffers
(`flow/engine/trim.tcl`, with a hold guard), and `polish`
(`flow/engine/polish.tcl`) routes again the nets of the mend route's last
violations, one of which sign-off's routing check had read. The skew
miss is the channel-west region, whose clock runs from `wire8083` down to
the south-west hub and back over 229 um of wire, which a faster Vt does
not shorten; r18's trim took three of r16's seven clock moves, so the
skew is over 100 ps at SS and TT as well as at FF.
The flow now makes the fixes of the repair round, mend, trim and polish
in one repair stage after the detailed route (`flow/engine/repair.tcl`),
which routes its changes in its own session; it has not yet built a
database (runs/r22_engine_repair_stage.rst), so r18's database was built
by the earlier chain. When no buffer size keeps the partition pins under
the stage's target, it takes the trunk buffers out again and leaves the
trunk as routed (r24's trunk probe on a global-route checkpoint), and a
route that ends with violations writes its checkpoint with the count as
a miss, for sign-off to judge.

The top's ECO (run e2, runs/e2_engine_eco.rst) starts from r16's final database.
Its repair times the nets it changes on placement estimates, and so
buffers the nets across the partition properly: no pin is over its slew
limit. Its route, a whole-die detailed route in a new session, converged
in six iterations to one violation, where every earlier route of the
repair round's database in a later session had stalled. It keeps the
frozen clock tree, and with 8% more wire capacitance the channel-west
region takes one port register 0.8 ps past its limit, the skew at TT over
100 ps and one partition's trunk 0.2 ps over 200 ps at SS.

| Target (specification) | Frozen | ECO | Runs |
|---|---|---|---|
| Core clock 1.0 GHz, SS with 5% OCV and 30 ps uncertainty | lrc_slice: +74.2 ps setup, +11.8 ps hold in sign-off. lrc_engine: sign-off slack passes (42 of 42); flat setup 0.0, +7.0, +69.5 ps and hold +11.9, +12.5, +4.2 ps at SS, TT, FF (func); shift setup +442.7 ps at SS, hold +4.2 ps at FF | lrc_slice: +54.9 ps setup, +12.0 ps hold. lrc_engine (e4): sign-off slack passes (42 of 42); flat setup 0.0, +7.2, +65.4 ps and hold +11.1, +7.5, +3.0 ps; shift setup +401.9 ps, hold +3.0 ps (e3: flat hold -3.4 ps at FF, missed) | r11, r18; e1, e4 |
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
| signoff/lrc_slice.toml | r11 (r19 rebuilt) | run r20, with the partition's own bench: 28 checks pass, mutants 30 of 30 and 20 of 20 among them; record failed, because the bench's figures and power (149.6 mW against 146.18 mW) were not yet recorded; `signoff run signoff/lrc_slice.toml --record` then gave SIGNOFF PASS, 28 checks, with the own bench and renewed them, and the release run after it had not ended at this commit. Before r20: mutants alone failed, 25 of 30, by the top's bench |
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
| clock-report-slice, clock-report-engine | insertion, skew, trunk delay and port-register mean arrival of both clocks, flat with macro pins, against the specification's clock budgets (section Insertion delay) |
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

`make signoff` has not been run end to end as one command: the layout of
both levels and both ECOs takes about nine to ten hours of machine time,
one stage after another. The partition's figures come from r11, rebuilt from an empty build
folder on commit 3b46433, and rebuilt again so in r19 (commit 83c78b8,
runs/r19_rebuild.rst) to the same figures and SIGNOFF PASS, 28 checks; the frozen top's from r18 (`make engine-final`
and `make signoff-engine`, then `make clock-report-engine` and `make
flat-sta-engine` on its final files, with the flow of commit 2187cd3 from
r16's repair round on the routed wires, as runs/r18_mend.rst describes;
then `make scan-flush-engine`, `make metrics-engine` and `make
withdrawn-engine` on the same files). The partition's ECO column comes from `make signoff-eco-slice`
on the database of run e1 (signed off again on its rebuilt GDS alongside
e2, SIGNOFF PASS, 29 checks) and from its ECO twins, and r19 rebuilt
it from r19's frozen database to the same figures (SIGNOFF PASS, 29
checks; every twin passes). The top's ECO column
comes from run e2: `make eco-engine`, `make signoff-eco-engine` and `make
signoff-own-eco` on the flow of commit de73cf7.

| Check | lrc_slice (r11) | lrc_engine (r18) | lrc_slice ECO (e1) | lrc_engine ECO (e2) |
|---|---|---|---|---|
| `signoff run ... --record` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 29 checks (r16: electrical failed on 6, 4 and 4 pins) | SIGNOFF PASS, 29 checks | SIGNOFF FAIL: 29 checks pass, electrical, slack, frozen, levels, routing, drc, lvs and ir among them; clocks fails (one port register 50.8 ps from the mean at FF) |
| scan-flush | PASS, 8 chains of 311 to 312 flops | PASS, 8 chains of 2,842 to 2,848 stages, 22,775 flops | PASS, 8 chains of 311 to 312 flops | PASS, 8 chains of 2,842 to 2,848 stages, 22,775 flops |
| flat-sta | PASS at every mode and corner | PASS at every mode and corner: setup 0.0 ps at SS, hold +4.2 ps at FF in both modes; the load-less drivers are accepted | PASS, setup +54.9 ps at SS, hold +12.0 ps at FF | PASS at every mode and corner: setup 0.0 ps at SS and TT, hold +6.6 ps at FF in both modes |
| clock-report | PASS, tree 250.6 ps from the pin | FAIL: core skew 101.2, 102.6 and 115.2 ps at SS, TT and FF (100; r16: 99.4, 97.9 and 112.4 ps); trunk 187.5 to 192.8 ps (200), insertion 477.4 ps (590), partitions' trees 247.8 ps (300), control 326.1 ps (350) | PASS, tree 256.7 ps from the pin, skew 61.3 ps at SS | FAIL: core skew 103.3 ps at TT and 118.4 ps at FF, trunk to `u_slice2` 200.2 ps at SS; skew 98.2 ps at SS, insertion 485.7 ps, partitions' trees 254.9 ps, control 327.5 ps hold |
| metrics | PASS, SLVT 1.7%, utilization 53.1% | PASS, SLVT 4.9% (2,845 of 57,912 cells), channels 11.72 and 11.88 um | PASS, SLVT 1.8%, utilization 53.2% | PASS, SLVT 4.9%, channels 11.72 and 11.88 um |
| withdrawn | 8 ICGx1, no AOI or OAI | none among 63,138 leaf instances | none among 25,820 leaf instances | none among 63,128 leaf instances |
| xcheck | PASS | (one check of the RTL) | (the RTL is unchanged) | (the RTL is unchanged) |

Run e4, the top's ECO of r18 (flow of commit cf966cc,
runs/e4_engine_eco.rst), has no column of its own: `make eco-engine`
built it, `make eco-flat-sta-engine` passed on it (setup 0.0 ps at SS,
hold +3.0 ps at FF in both modes), `make eco-clock-report-engine` failed
(core skew 101.6, 108.7 and 121.7 ps at SS, TT and FF), and its whole
sign-off and its scan flush, metrics and withdrawn twins were cut off
with its build folder before giving a verdict.

`signoff/pending` holds the misses, each with its figure.

Open items:

- The flat core clock of the frozen top (r18 clock report): core skew
  101.2, 102.6 and 115.2 ps at SS, TT and FF against 100 ps; the trunk
  (187.5 to 192.8 ps) and insertion (477.4 ps) pass. r18's trim took three
  of r16's seven clock moves, not the four that slowed the partitions'
  trunk buffers, so the partitions' earliest sinks came 3 to 5 ps earlier
  than in r16 (99.4, 97.9 and 112.4 ps, missed at FF alone). The trim
  judges a partition's sinks by the partition's own report, which the flat
  report reads earlier; that offset is not yet in its cost. Cause of the
  late end: the channel-west region's
  clock runs from `wire8083` 102 um down to the south-west hub and 127 um
  back to its driver; at FF that wire is most of the region's lateness, and
  a faster Vt does not shorten it. Three attempts to feed that region from
  ahead of the hub missed: r14 and r15 in the repair round (their routes
  detoured a data net round a partition, and stalled at 1,170 violations),
  and r16's edit stage on the routed database (the clock came out at up to
  658.3 ps at SS, after a route of two iterations). Best figure: r16. A
  probe on e2's database (runs/e2_engine_eco.rst) put the region's flops
  about 185 ps before the other flops' mean at SS and 130 ps at FF when fed
  past the hub, on estimates: the detour is most of the region's insertion,
  and its replacement needs a delay made of cells. A fourth attempt, r17a
  (runs/r17_repair_estimates.rst), fed the region through six BUFx4f
  buffers in the repair round, chosen on the routed wires (region mean
  451.7 ps at SS against the others' 438.4 ps); hold repair then added 183
  buffers, the rerouted nets at the west partition's edge took long ways,
  and the extracted round read setup -508.8 ps at SS and 204 slew pins, so
  it was stopped before the trim. The fifth attempt, r23
  (runs/r23_engine_core_trunk.rst), changes the tree stage itself: a
  buffered trunk runs through the channels, strips and rows, and each
  region is fed from the trunk buffer nearest its centroid. On the same
  placement estimates (`make tree-estimate-engine`) its core skew is
  100.5, 90.6 and 86.1 ps at SS, TT and FF against 106.5, 94.2 and 87.3
  ps for the hub tree. That is not yet the 90 ps at SS that routing
  needs, so it was not routed, and the committed flow's tree stage has
  built no routed database. The clock report now judges its budgets at
  SS, where the specification sets them, and prints TT and FF beside it.
- The same region in the top's ECO (e2): with 8% more wire capacitance the
  skew is 103.3 ps at TT and 118.4 ps at FF, the trunk to `u_slice2` 200.2
  ps at SS, and `core_rst_n_reg`, which lies in that region, arrived 50.8
  ps after the port registers' mean at FF, so e2's clocks check failed.
  The ECO's trim now aims the port registers at 48 ps and keeps a clock
  move only if hold stays at or above its start or 0 ps: on e2's route
  (run e3, runs/e3_engine_eco_trim.rst) it met the aim, and e3 passes
  sign-off (SIGNOFF PASS, 30 checks; 44.2 ps at FF). Its own flat timing
  fails hold at FF by 3.4 ps on five paths from `s_axis_tdata` inputs to
  the ingress registers, whose region the aim slowed (the guard reads
  hold with the partition's views, not flat; e2: +6.6 ps), and its clock
  report reads skew 106.1, 103.2 and 118.2 ps and the trunk 200.2 ps. e3
  starts from r16, not from r18. The flat miss came from the port
  budgets' reference: sign-off takes the mean clock arrival over the top's
  own registers, flat timing over the partitions' flops too, 17 to 19 ps
  earlier. The ECO of r18 (e4) repairs the input ports' hold against a
  band of 15 ps and guards the trim on an estimate of the flat input hold:
  its flat timing passes (hold +3.0 ps at FF, as the trim estimated), its
  clock report reads skew 101.6, 108.7 and 121.7 ps with the trunk within
  197.2 ps, and the trim reached 49.8 ps, not its aim of 48 ps, at the port
  registers at FF. e4's sign-off was cut off with its build folder after 15
  checks had passed, so the top's ECO from r18 is not signed off.
- Mended in r18: pins over the 320 ps slew limit in the frozen top, 6 at
  SS (4 at TT and FF), worst 492.8 ps in r16, on nets that the repair round buffered at the west
  partition's edge, each running about 140 um across the partition.
  Attempts: r13's second round (stalled at 530 router violations), r14 and
  r15 (the rebuffered nets routed round a partition, up to 1126 ps), r16
  (sizing alone: no size up to BUFx24 meets 288 ps on four of the five).
  Best figure: r13's, unchanged in r16. The top's ECO (e2) mends them with
  the repair that times new nets on placement estimates and a route of
  six iterations, which the frozen flow's repair round does not do. r17
  (runs/r17_repair_estimates.rst) timed the repair round on those
  estimates: 29 slew buffers, yet 25 pins over the limit after its route
  (worst 592.0 ps), since the incremental global route sent the rerouted
  nets at the west partition's edge round long ways; not kept. r18 runs
  the ECO's repair and route as stages of their own after the repair
  round (mend, mend_route): no pin over the limit in sign-off.
- Routing the frozen repair round's database again: a later router counts
  markers all over it (912 by `drt::check_drc` over the die on r13's
  repair database, and 912 on r16's final database with the clock nets'
  spacing rule taken off; sign-off's routing check passes both), and r13's second round, r15 and r16's first
  edit stopped on DRT-1231 at `u_completion.record_in_data_q[27]_reg/D` in
  their third iteration, or stalled near 530 violations. The top's ECO (e2)
  routed r16's final database in a new session through six iterations
  without DRT-1231, down to one violation (11,908, 1,051, 792, 16, 1, 1).
  r18's mend route (9,631, 883, 698, 13, 2, 2) and its polish route (499,
  442, 440, 8, 1) passed too; the ECO route of r18, stopped early, met
  DRT-1231 at `fill_data[136]_reg/SE` in its third iteration and had
  restarted.
- The partition's release (run r20, runs/r20_slice_bench.rst): the
  partition's port-level bench is now the bench of its design file, so a
  release judges the partition by it. By the top's bench a release caught
  25 of 30 mutants (83.3% against 85%), because five survivors invert one
  product bit of the multiply-accumulate array and every stripe at the top
  sums exactly twelve products, so the flips cancel. The port-level bench
  catches all 30 and all 20 in control logic, and its workload gives the
  partition's power, 149.6 mW at TT (149.9 mW on the ECO). Both `signoff
  run --release` runs now fail record alone: runs/signoff.csv still holds
  the top bench's figures for the partition, and a `signoff run
  signoff/lrc_slice.toml --record` (and the same for the ECO) must renew
  them. The top reads each partition at its own run's power, so the top's
  power rises by about 14 mW and its static drop, 2.12% at 641 mW, to about
  2.17% against 2.2% (scaled, not run).
- The top's static drop passes with little margin: 2.12% on VDD and 2.07%
  on VSS against 2.2% (r12 sign-off). The drop analysis draws a
  partition's whole current into its pins along its centre row, and the
  grid is laid for that.
- `make signoff` has not run to its end from an empty build folder. In
  r24 (runs/r24_signoff_from_empty.rst) it rebuilt the partition in
  2 h 28 min on 8 threads and passed its sign-off and four of its own
  checks (its scan flush waits for the top's sign-off), and the
  session ended in the top's global route; the top's chain then went on
  from there with `make engine-final`: its detailed route ended with 0
  violations, and its repair stage left the trunk as routed where no
  buffer size fitted (pins 180.0 to 183.6 ps at SS, target 197.0 ps; the
  routed setup WNS before repair was -71.1 ps at SS). On commit d2d03da the same command
  stopped in the top's repair stage, where no trunk buffer kept the
  partition pins under 197.0 ps; the stage now leaves the trunk as routed
  in that case (Status). It runs as a parallel build in two lanes (Full sign-off
  run), but its critical path is about 15 hours on this machine, bounded
  by four whole-die detailed routes, so it does not fit one 6-hour session.
  The top's chain after detailed route is now one repair stage that
  routes its changes in its own session (`flow/engine/repair.tcl`, run
  r22), which has not yet built a database, so the top's signed-off
  database (r18) is not what the committed flow builds; the partition's
  signed-off database of the committed flow is r24's. In r22's probe
  the top's detailed route of r18's tree took 61 minutes on 10 threads for
  its first iteration alone.
- The top's views for integration (doc/integration.rst): the frozen set
  was rebuilt from r18 and checked (59,304 nets in each SPEF); the ECO set
  has not been built from e4.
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
  fails with the FIFO cut to seven entries. The handshake mutant of r11
  (`lrc_handshake_ctrl`, line 69) is killed by the resets run, which sweeps
  the core reset across the cycle in which the control side sees the
  acknowledge.
- The partition's timing views drop the SDC's derate lines, the 10% on the
  typical-only register files included; the partition's ports are
  registered, so no view arc passes a register file.
- An access that meets a core reset after the core carried it out answers
  SLVERR although a table write may have taken effect (R2).

Mended since r11, each passing in r12's sign-off of the top: lvs (the top
uses the partitions' tap cell, r12_lvs.rst), rtl and equiv (synthesis keeps
register names and polarity), routing (a double-spacing rule at the minimum
width on the upper clock nets; detailed route ends with 0 violations),
clocks (port registers within 50 ps of their mean), drc (157 of 782
windows, no rule beyond a stock block's) and ir (2.12% and 2.07%). Also
mended: the lockup latch's setup path (the latch
stands beside the flop it feeds), idle clock buffers (removed in the tree
stage), and the load-less drivers that flat timing counted (now named and
accepted; a loaded driver without parasitics still fails).

Mended in r13, at their causes: shift-mode setup (scan_en is buffered as a
tree with at most 40 loads a buffer before the first global route; +1666.2
ps at SS in the flow, where r12 missed by 1709.2 ps), setup and hold (the
repair on the routed wires runs, keeps scan_en at its case value during the
functional repair, and repairs hold in both modes; sign-off's slack passes),
and DRT-1231 in that repair (the wires of changed cells' neighbours are
dropped, and a stop names its pins in the router's messages, from which
the route restarts).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | simulation models of the three SRAM macros, with the kit's pin names |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and the generator of tests/cases/ |
| tests/ | test cases, the model's self-test, the partition's port-level bench (its sign-off bench), unit benches of the partition and the solver, the scan flush benches |
| constraints/ | SDC for each level and mode (func, shift) |
| flow/ | Yosys and OpenROAD scripts, one per stage, and make rules |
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

The schedule below comes from a run of the make rules in a scratch clone
in which each step slept for its time. Measured times are from r19 and
r22's probe on this machine. The top's detailed route, its repair stage, the top's
ECO and the top's sign-offs have not run on this machine in one piece, so
their times are estimates from r11, r18 and e4, with routes taken 1.9 times
as long, as the partition's detailed route was in r19 against r11.

| From (h:mm) | To (h:mm) | Top lane | Side lane | Other |
|---|---|---|---|---|
| 0:00 | 3:28 | | xcheck | partition chain, 8 threads, 3:21 (r19) |
| 3:28 | 10:04 | top chain: views to global route 0:48 (r19), detailed route about 3:10 (iteration 0 alone 1:01 on 10 threads, r22's probe), repair about 2:15, final and GDS 0:20 | `signoff-slice` 0:31, partition's checks 0:06 | |
| 10:04 | 11:31 | `signoff-engine` 0:31, scan flushes and the top's checks 0:40 | partition's ECO, 4 threads, 1:27 (r19) | |
| 11:31 | 14:30 | top's ECO: views, swap and repair 0:29, route about 1:56, trim and final 0:34 | `signoff-eco-slice` 0:36, ECO checks 0:10 | |
| 14:30 | 15:08 | `signoff-eco-engine` 0:31 | the top ECO's checks 0:38 | |

The critical path is about 15 hours, so a whole run does not fit a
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
