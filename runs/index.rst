====
Runs
====

Every run that decided something has a row here and a record of its own.
Timing is setup at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation on cells and nets, 10% more on the typical-only SRAM views, 30 ps
of setup uncertainty and ideal clocks, as the placement stage of the flow
reports it. Hold at placement is with ideal clocks and is only indicative.
Figures that rest on the SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 10 9 8 8 9 7 8 13

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Util.
     - Cell area (um2)
   * - r01
     - lrc_slice
     - d3643d9
     - placed
     - +106.5
     - 0
     - not run
     - 0 (trial)
     - not run
     - 47.2%
     - 2,256
   * - r02
     - lrc_engine
     - d76213d
     - placed
     - +50.1
     - 0
     - +17.8
     - not run
     - not run
     - 82%
     - 5,921
   * - r03
     - lrc_slice
     - 128276a
     - placed, scan flops
     - +85.9
     - 0
     - not run
     - not run
     - not run
     - 48.9%
     - 2,468
   * - r04
     - lrc_engine
     - 128276a
     - placed, scan flops
     - +61.8
     - 0
     - +22.7
     - not run
     - not run
     - 84%
     - 7,019
   * - r05
     - lrc_slice
     - c167614
     - detailed route
     - +202.6
     - 0
     - -21.1 (FF), -26.5 (SS)
     - 0
     - 0
     - 51.3%
     - 2,785
   * - r06
     - lrc_slice
     - 1c7d6ce
     - GDS
     - +127.7
     - 0
     - +15.3 (FF)
     - 0
     - 0
     - 53.0%
     - 2,996
   * - r07
     - lrc_slice
     - 7ee3248
     - GDS, SIGNOFF PASS
     - +116.4
     - 0
     - +16.4 (FF)
     - 0
     - 0
     - 53.1%
     - 3,006
   * - r08
     - lrc_engine
     - 37b5199
     - clock tree trials
     - -98.4
     - -725.4
     - -121.4
     - not run
     - not run
     - 86.5%
     - 8,969
   * - r09
     - lrc_slice
     - 456231d
     - rebuilt, final
     - +116.4
     - 0
     - +16.4
     - 0
     - 0
     - 53.1%
     - 3,006
   * - r09
     - lrc_engine
     - 3a7acf3
     - global route, repaired
     - -0.3
     - -0.3
     - +1.0
     - 0
     - not run
     - 86.9%
     - 9,291
   * - r10
     - lrc_slice
     - 1af01aa
     - rebuilt, final
     - +74.2
     - 0
     - +11.8
     - 12
     - 0
     - 53.1%
     - 3,016
   * - r10
     - lrc_engine
     - 1af01aa
     - detailed route, extracted
     - -43.5
     - -823.7
     - -59.3
     - 0
     - 588
     - 86.9%
     - 9,301
   * - r11
     - lrc_slice
     - 3b46433
     - final, extracted
     - +74.2
     - 0
     - +11.8
     - 12
     - 0
     - 53.1%
     - 3,016
   * - r11
     - lrc_engine
     - 88941af
     - final (detailed route, filled), extracted
     - -27.1
     - -100.5
     - -46.8
     - 0
     - 550
     - 87.0%
     - 9,364
   * - r12
     - lrc_engine
     - c5fb97f
     - placement, ideal clocks
     - +51.2
     - 0
     - +39.2
     - 
     - 
     - 
     - 
   * - r12
     - lrc_engine
     - c5fb97f
     - global route after repair, estimates
     - -71.1
     - -16,165.4
     - +9.3
     - 0
     - 
     - 87.3%
     - 9,554
   * - r12
     - lrc_engine
     - c5fb97f
     - detailed route, extracted
     - -43.2
     - -5,357.6
     - -8.6
     - 0
     - 0
     - 87.3%
     - 9,554
   * - r13
     - lrc_engine
     - 7a5816a
     - global route after repair, estimates
     - -45.2
     - -8,289.2
     - +3.2
     - 0
     - 
     - 87.6%
     - 9,779.7
   * - r13
     - lrc_engine
     - cfaf45d
     - final (first repair round on the routed wires), extracted
     - 0.0
     - 0
     - +3.1
     - 0
     - 0 (sign-off routing)
     - 87.6%
     - 9,783.0
   * - r14
     - lrc_engine
     - not committed on its own (c47d8ea adds r15's lock and read-again step to it)
     - final (repair on the routed wires with the channel-west region fed ahead of its hub), extracted
     - -262.2
     - -752.6
     - -15.1
     - 0
     - 0 (router)
     - 87.6%
     - 9,797.9
   * - r15
     - lrc_engine
     - c47d8ea, then ``flow/engine/eco_route.tcl``
     - repair round on the routed wires, extracted (indicative: 1,170 router violations)
     - -3.9
     - -10.5
     - -3.8
     - 0
     - 1,170 after the round; 556 after the second route, stopped
     - 87.6%
     - 9,796.8
   * - r16
     - lrc_engine
     - 7fe613b
     - final (r13's repair round, then the trim by Vt), extracted
     - 0.0
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off's routing check)
     - 87.6%
     - 9,783.0
   * - r17
     - lrc_engine
     - 2d8f26c + repair on estimates
     - final of a repair round timed on placement estimates (not kept; r17a with a fed region stopped after its round)
     - 0.0
     - 0.0
     - -13.1
     - 0
     - 1 (router)
     - 87.6%
     - 9,788.1
   * - r18
     - lrc_engine
     - 2187cd3
     - final (r16's repair round, then mend, its route, trim and polish), extracted
     - 0.0
     - 0.0
     - +4.2 (flat)
     - 0
     - 0 (sign-off's routing check; router 1)
     - 87.6%
     - 9,795.9
   * - r19
     - lrc_slice
     - 83c78b8
     - final, rebuilt from an empty build folder, extracted (r11's figures)
     - +74.2
     - 0
     - +11.8
     - 12
     - 0
     - 53.1%
     - 3,016
   * - e2
     - lrc_engine
     - de73cf7
     - kit-update ECO of r16's final: repair, route, trim, final; extracted with the updated rules
     - 0.0
     - 0.0
     - +6.6
     - 0
     - 1 (sign-off's routing check passes)
     - 87.6%
     - 9,798.9
   * - e3
     - lrc_engine
     - 2187cd3 (trim); e2's route
     - kit-update ECO of r16's final: e2's route, then the ECO trim with the port registers' aim, final
     - 0.0
     - 0.0
     - +3.6 (flow)
     - 0
     - 1 (router, e2's route)
     - 87.6%
     - 9,798.9
   * - e4
     - lrc_engine
     - cf966cc
     - kit-update ECO of r18's final with the input ports' hold band and the trim's flat input-hold guard, final (files lost before commit; sign-off cut off after 15 checks passed)
     - 0.0
     - 0.0
     - +3.0 (flat)
     - 0
     - 1 (router)
     - 87.6%
     - 9,804.6
   * - r20
     - lrc_slice
     - 7cf66e8, own port-level bench
     - release runs of r19's final and e1's ECO with the partition's own bench (sign-off figures)
     - +74.2
     - 0
     - +11.8
     - not run
     - 0 (sign-off)
     - 53.1%
     - 3,016.5
   * - r21
     - lrc_slice
     - 7cf66e8, grt.tcl routing once
     - global route after repair, from r19's clock tree (stage 1,641 s, r19 2,867 s)
     - +107.0
     - 0
     - +13.3
     - 10
     - not run
     - 53.1%
     - 3,014.5
   * - r22
     - lrc_engine
     - 7cf66e8 with flow/engine/repair.tcl
     - one repair stage on the routed wires in place of eco, mend, mend_route, trim and polish (written, not run)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r23
     - lrc_engine
     - 7cf66e8 with the buffered core trunk
     - clock tree with placement estimates (probe v6); flat core skew estimate 100.5, 90.6 and 86.1 ps at SS, TT and FF; not routed
     - 0.0
     - 0.0
     - +9.1
     - not run
     - not run
     - 87.0%
     - 9,381.4
   * - r24
     - lrc_slice
     - d2d03da, make signoff from an empty build
     - final, extracted; SIGNOFF PASS, 28 checks, recorded
     - +80.2
     - 0
     - +10.4
     - 10
     - 0 (sign-off)
     - 53.1%
     - 3,015.4
   * - r24
     - lrc_engine
     - d2d03da with dff0c82's and e5c094c's stages
     - global route after repair, global-route estimates; trunk probe on its checkpoint
     - -12.7
     - -456.1
     - +6.0
     - 0
     - not run
     - 87.4%
     - 9,695.7
   * - r25
     - lrc_engine
     - d19859b, make signoff from an empty build
     - repair stage, routed and extracted; final from it: SIGNOFF FAIL (slack -4.1 ps, 7 slew pins), not recorded
     - -3.3
     - -10.5
     - +7.4
     - 0
     - 0 (sign-off)
     - 87.5%
     - not kept
   * - r26
     - lrc_slice
     - 451320b, make signoff from an empty build
     - final, extracted; SIGNOFF PASS, 28 checks, recorded (runs/signoff.csv unchanged)
     - +80.2
     - 0
     - +10.4
     - 10
     - 0 (sign-off)
     - 53.1%
     - 3,015.4

The top's utilization counts the four partitions as blocks. Of the space
outside them, cells take 31.9% in r02 and 37.6% in r04.

Records: r01_slice_place.rst, r02_engine_place.rst,
r03_r04_scan_place.rst, r05_slice_routed.rst, r06_slice_final.rst,
r07_slice_final.rst, r08_engine_tree.rst, r09_engine_routed.rst,
r10_full_pass.rst, r11_full_pass.rst, r12_full_pass.rst (with r12_clock.rst,
r12_ir_grid.rst and r12_lvs.rst), r13_full_pass.rst, r14_clock_reroot.rst, r15_clock_balance.rst, r16_edit_trim.rst, r17_repair_estimates.rst, r18_mend.rst, r19_rebuild.rst, r20_slice_bench.rst, r21_slice_stage_time.rst, r22_engine_repair_stage.rst, r23_engine_core_trunk.rst, r24_signoff_from_empty.rst, r25_signoff_from_empty.rst, r26_signoff_from_empty.rst, e2_engine_eco.rst, e3_engine_eco_trim.rst and e4_engine_eco.rst in this folder. The partition's ECO, run e1, is recorded in doc/eco.rst. e2's timing is the flat timing of its final files. From r07 on, timing is the flow's extracted figure at its final
stage, r08's is the top after its clock tree with placement estimates, and
r09's top row is its global route after repair, with global-route estimates,
and r10's top row its detailed route, extracted, before the repair on the
routed wires. r11's top row is its final database, filled from the detailed
route. r20's row gives the sign-off's figures of r19's final database, which
its release run read. r21's row is its global route after repair, with global-route
estimates. From r12 on, the hold column gives the worst of SS and FF. Whole sign-off runs write
their figures to runs/signoff.csv. r05's
timing is with parasitics extracted from the routed wires, hold before its
repair.
