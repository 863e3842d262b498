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

![lrc_slice routed, run r10](runs/img/r10_lrc_slice_final.png)

The partition after detailed route and fill (run r10): sixteen register-file
macros in two rows of four mirrored pairs, the lane FIFO and the
multiply-accumulate array between them.

## Status

The design is not signed off. The partition `lrc_slice` is routed, streamed
to GDS and passes the whole sign-off (`SIGNOFF PASS`, runs r07, r10 and
r11, the last two on the RTL of commit 467e7b2). The top `lrc_engine` is
routed and streamed to GDS (run r11), and its whole sign-off run ends
`SIGNOFF FAIL`. Its detailed route leaves 550 router violations, and the
double-width rule of its upper clock nets breaks the kit's width rules, the
routed clock misses the flat skew budget, so hold fails at FF on the paths
from the partitions, the drop at the bumps is 6.2% against the top's share
of 2.2%, and lvs finds n-wells without a tap (see Sign-off). Each row names the run that gave its figure.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 1.0 GHz, SS with 5% OCV and 30 ps uncertainty | lrc_slice +74.2 ps setup, +11.8 ps hold at every mode and corner in sign-off; lrc_engine -27.1 ps setup at SS (15 endpoints) and -46.8 ps hold at FF (1,353 endpoints) in sign-off, -50.5 ps hold at FF flat across the partitions (`make flat-sta-engine`) | r11 |
| Control clock 500 MHz, edge-aligned 2:1 | lrc_engine: control tree 335.5 to 344.5 ps at SS, routed and extracted | r11 |
| Encode and rebuild throughput 64 bytes per cycle | 64.000 and 64.000 | sign-off bench, r11 |
| Partition's own tree at most 300 ps | 250.6 ps from the clock pin at SS, skew 59.1 ps | `make clock-report-slice`, r11 |
| Top trunk at most 200 ps, core at most 590 ps flat (aim 550), core skew at most 100 ps flat, control at most 350 ps | trunk 156.2 to 158.7 ps; core sinks 346.0 to 490.4 ps flat at SS with the partitions' flops and the macro pins, skew 144.4 ps, missed (about 84 ps at global route with estimates); control 344.5 ps | `make clock-report-engine`, r11 |
| Port registers within 50 ps of their mean clock arrival | lrc_slice 19.9 ps; lrc_engine 70.7 ps at SS, 297 of 1,865 port registers over | r11 sign-off |
| Clock-pin slew at most 60 ps at TT | lrc_slice 27.6 ps; lrc_engine within the limit in sign-off (33.1 ps at SS and FF in the flow) | r11 sign-off |
| SLVT at most 25% of cells per level | lrc_slice 1.7%; lrc_engine 5.1% | r11 |
| Partition utilization 54% | 53.1% final | r11 |
| Channels between partitions at most 12 um | 11.72 um vertical, 11.88 um horizontal | r11 |
| Static IR drop 3% per rail (0.8% partition, 2.2% top) | lrc_slice 0.61% (4.26 mV on VSS, 0.58% on VDD); lrc_engine 5.83% on VDD and 6.21% on VSS from the bumps, missed | r11 sign-off |
| Power | lrc_slice 146.2 mW at TT in the workload | r11 sign-off |
| Cells: 25,000 per partition, top about 34,000 | lrc_slice 16,256 synthesized, 23,402 placed with the tree and hold buffers; lrc_engine 42,095 synthesized without clock gates, 53,348 final | r11 |
| Mutants: 26 of 30, 14 of 20 in control logic | lrc_slice 83.3% and 95.0% by the design's own bench; lrc_engine 29 of 30 and 19 of 20 (two survivors listed under Open items) | r12, signoff run --only mutants |
| Coverage: 90% of lines and branches | lrc_slice 100% and 100%; lrc_engine 100% and 100% | r11 sign-off |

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

rebuilds every level from the sources to GDS, runs `signoff run` whole on
lrc_slice and then lrc_engine (with `--record`, into runs/signoff.csv), and
then the project's own checks on the final netlists and databases, each of
which fails on a missing input or report section and has a `-bad` target
that shows it failing on a bad input:

| Target | Checks |
|---|---|
| scan-flush-slice, scan-flush-engine | shifts patterns through every scan chain of the final netlist and reads each flop's position (tests/scan, scripts/scan_flush.py) |
| flat-sta-slice, flat-sta-engine | setup and hold in OpenSTA across the hierarchy, the top with its four partition copies and each level's SPEF, every mode and corner |
| clock-report-slice, clock-report-engine | insertion, skew, trunk delay and port-register mean arrival of both clocks, flat with macro pins, against the specification's clock budgets (section Insertion delay) |
| metrics-slice, metrics-engine | SLVT share, partition utilization and channel widths |
| xcheck | four-state Icarus simulation: no control output is unknown after reset |
| withdrawn-slice, withdrawn-engine | the cells that the kit update withdraws |

`make signoff` has not been run end to end as one command. Its parts were
run in r11 from an empty build folder on commit 3b46433 (the top's final
stage on commit 88941af): `make slice-final engine-final`, `signoff run`
whole on lrc_slice and then on lrc_engine, and every own check on the final
files.

| Check | lrc_slice (r11) | lrc_engine (r11) |
|---|---|---|
| `signoff run ... --record` | SIGNOFF PASS, 27 checks | SIGNOFF FAIL, 20 checks passed: ir, drc, lvs, clocks and electrical fail, routing and slack are open on their pending rows, and equiv and rtl stopped on a configuration error; with it mended (`--only equiv,rtl`) equiv passes and rtl fails, since 1,371 of the top's registers lost their names in synthesis |
| scan-flush | PASS, 8 chains of 311 to 312 flops | PASS, 8 chains of 2,843 to 2,849 stages, 22,783 flops |
| flat-sta | PASS at every mode and corner | FAIL: setup -27.1 ps at SS (15 endpoints), hold -50.5 ps at FF (1,583 endpoints) and -16.2 ps at TT; 82 drivers without parasitics, all without loads (see Open items) |
| clock-report | PASS, tree 250.6 ps from the pin | FAIL: flat core skew 144.4 ps at SS, 151.4 at TT and 158.6 at FF, over 100 ps; insertion 490.4 ps (590), trunk 156.2 to 158.7 ps (200), control 344.5 ps (350) hold; 82 drivers without parasitics as for flat-sta |
| metrics | PASS, SLVT 1.7%, utilization 53.1% | PASS, SLVT 5.1%, channels 11.72 and 11.88 um |
| withdrawn | 8 ICGx1, no AOI or OAI | none |
| xcheck | PASS | (one check of the RTL) |

`signoff/pending` holds the misses, each with its figure: the top's failing
and open classes of r11.

Open items of the first full pass:

- The top's repair stage on the routed wires stopped on DRT-1231 in r11
  (a pin without an access point on a net it had not touched), so the
  final database is filled from the detailed route and carries its 63 slew
  misses, 15 setup endpoints and the router's 550 violations. The stage
  must drop the wires of such nets and route them again.
- The double-width rule on the top's upper clock nets breaks the kit's
  width rules (M4.W.3 to M7.W.3: no wire at an even multiple of the minimum
  width) and gives the router's `Rect Only` violations; the rule must change
  before the tree is judged again.
- The top's routed clock is later than its global-route estimate at its
  late end, so the flat core skew is 144.4 ps at SS against 100 ps, port
  registers sit up to 70.7 ps from their mean, and hold fails at FF on the
  paths from the partitions. The double-width rule that the tree's timing
  needs is what leaves the router's `Rect Only` violations; a trial without
  it (r10) routed cleanly but left a tree with about 125 ps of skew.
- The top's drop from its bumps is 5.83% on VDD and 6.21% on VSS, nearly
  three times its share; the partitions draw 146.2 mW each through the M6
  straps that cross them.
- Sign-off's lvs check finds 1,532 n-wells with no tap. The five that it
  names lie at x 251.37 um inside u_slice1, beside a register file, where
  the partition's own lvs check passes; the cause is not yet found.
- Two leaf clock buffers of the top drive nothing (`clkbuf_leaf_337_clk_core`,
  `clkbuf_leaf_342_clk_core`), and flat-sta-engine counts them, the four
  unread address bits and the RAMs' unused outputs as drivers without
  parasitics, although none of them has a load.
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
- The top's synthesis leaves 1,371 registers with generated names, the
  solver's cells among them, so sign-off's rtl check finds no partner for
  them and fails (r11); equiv of the final with the synthesized netlist
  passes.
- The top's worst setup path in func mode runs from a lockup latch to a
  scan input (`scan_lockup_0/Q` to `cross_addr[5]_reg/SI`), which sign-off
  times although scan_en is held at 0.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | simulation models of the three SRAM macros, with the kit's pin names |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and the generator of tests/cases/ |
| tests/ | test cases, the model's self-test, unit benches of the partition and the solver, the scan flush benches |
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
`signoff run signoff/NAME.toml --only lock,design,bench,mutants` at both levels, the
partition's flow through placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed partition and on the top's
synthesized netlist (with the placed partition's views),
`scripts/check_floorplan.py` on the placed and on the stitched partition
(each also shown failing on a bad database: a turned macro, a cut chain),
the four-state reset check (`make xcheck`, also shown failing on a register
block with one reset removed) and the partition's metrics (SLVT share and
utilization).

## Building

    make slice-place        # lrc_slice: synth, scan, floorplan, pdn, taps, place
    make slice-final        # then stitch, cts, grt, drt, repair on the routed wires, fill, GDS
    make engine-views       # the partition's LEF and Liberty per corner, one session each
    make engine-stitch      # lrc_engine: synth, scan, floorplan, power, place, chains
    make engine-final       # then cts, grt, drt, repair on the routed wires, fill, GDS
    make signoff            # every level to GDS, the whole sign-off and the own checks

Each stage writes a checkpoint under `build/lrc_slice/<stage>/` or
`build/lrc_engine/<stage>/` and rebuilds only when the content of its inputs
changes. The partition's stages use 8 threads and the top's 12 (from run
r11), so that runs repeat exactly.
