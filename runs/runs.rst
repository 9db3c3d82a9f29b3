Runs
====

Layout runs
-----------

Timing is on extracted wires at the end of the flow. Overflow is what the
global router reports after its last repair: tracks over the adjusted
capacity, on how many gcell edges, and how many edges are short of real
tracks. DRC is the sign-off's drc check on its default windows: markers
judged, and markers in rules that stock blocks break too, which are not
judged.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC markers judged, stock
     - Area (um2, cells + macros)
   * - R05 (``r05_first_full_pass.rst``)
     - b6d9dc5
     - routed, GDS, whole sign-off in both modes
     - +33.0
     - 0
     - +9.2
     - 305 gcell edges over the adjusted capacity, 0 short of tracks
     - 0, 236,575
     - 28,092
   * - R08 (``r08_closure.rst``)
     - 854e979
     - routed, GDS, make signoff from a clean clone
     - +35.0
     - 0
     - +8.9
     - 500 tracks on 363 gcell edges, 0 short of tracks
     - 0, 239,406
     - 27,504
   * - R09 (``r09_release.rst``)
     - 05220dc
     - release run and hand-off views on the layout of R08
     - +35.0
     - 0
     - +8.9
     - as R08 (same layout)
     - 0, 239,406
     - 27,504

   * - R10 (``r10_spares.rst``)
     - 5db1c29
     - spare cells; routed, GDS, make signoff from a clean clone
     - +37.8
     - 0
     - +8.2
     - 494 tracks on 344 gcell edges, 0 short of tracks
     - 0, 238,804
     - 27,764
   * - R11 (``r11_release.rst``)
     - f5066f2
     - release 1.1 run and hand-off views on the layout of R10
     - +37.8
     - 0
     - +8.2
     - as R10 (same layout)
     - 0, 238,804
     - 27,764
   * - R12 (``r12_eco.rst``)
     - 6615677
     - release 1.2 change on the rebuilt 1.1 layout (spares, M1 to M4);
       make signoff from a clean clone, both configurations
     - +37.8
     - 0
     - +8.8
     - no global route of the block: 50 nets routed alone, 0 router
       violations on the whole block
     - 0, 238,810
     - 27,764
   * - R13 (``r13_release.rst``)
     - 963bf3c
     - release 1.2 run and hand-off views on the layout of R12
     - +37.8
     - 0
     - +8.8
     - as R12 (same layout)
     - 0, 238,810
     - 27,764

   * - R15 (``r15_first_routed.rst``)
     - adafdd8
     - release 2.0 at 900 MHz, first routed pass; make signoff from a clean
       clone (no run recorded yet, so not signed off)
     - +30.2
     - 0
     - +10.0
     - 411 tracks on 308 gcell edges, 0 short of tracks
     - 0, 236,887
     - 27,925
   * - R16 (``r16_signoff.rst``)
     - b7bd99d
     - release 2.0: routed, GDS, make signoff --record from a clean clone
     - +28.3
     - 0
     - +9.1
     - 448 tracks on 333 gcell edges, 0 short of tracks
     - 0, 240,921
     - 27,832
   * - R17 (``r17_release.rst``)
     - b7f8309
     - release 2.0 run and hand-off views on the layout of R16 (the views'
       model check fails on 17 arcs at SS)
     - +28.3
     - 0
     - +9.1
     - as R16 (same layout)
     - 0, 240,921
     - 27,832
   * - R18 (``r18_port_buffers.rst``)
     - a9c1103
     - release 2.0 with the port buffers held at their pins: make signoff
       --record from a clean clone (passes; core tree 36.3 ps after its
       mean, so not taken further)
     - +30.6
     - 0
     - +8.9
     - 359 tracks on 274 gcell edges, 0 short of tracks
     - 0, 241,675
     - 27,922
   * - R19 (``r19_signoff.rst``)
     - 2eb2389
     - release 2.0: routed, GDS, make signoff --record from a clean clone
     - +21.0
     - 0
     - +10.0
     - 447 tracks on 341 gcell edges, 0 short of tracks
     - 0, 241,501
     - 27,918
   * - R20 (``r20_release.rst``)
     - 8657419
     - release 2.0 run and hand-off views on the layout of R19 (the views'
       model check fails on one arc at SS and TT)
     - +21.0
     - 0
     - +10.0
     - as R19 (same layout)
     - 0, 241,501
     - 27,918
   * - R21 (``r21_trial_netlist.rst``)
     - 2eb2389, 5d01b10, fee2a6b
     - release 2.0 rebuilt (DEF and GDS equal R19's); trial netlist of 2.1,
       SRAM gates alone and every gate
     - placed WNS +11.2 and +6.9 ps (within 5% of 1.111 ns)
     - 0
     - -
     - -
     - -
     - -
   * - R22 (``r22_first_routed.rst``)
     - fee2a6b
     - release 2.1, first routed pass; sign-off slack, electrical, clocks,
       power and ir only (44.4 mW)
     - +37.1
     - 0
     - +10.2
     - not recorded
     - not run
     - 27,856
   * - R23 (``r23_signoff.rst``)
     - d24887e
     - release 2.1: make signoff --record from a clean clone (passes; core
       tree 40.8 ps after its mean, so not taken further)
     - +46.7
     - 0
     - +9.0
     - 752 tracks on 499 gcell edges, 0 short of tracks
     - 0, 242,585
     - 27,866
   * - R24 (``r24_signoff.rst``)
     - 3f72a89
     - release 2.1: routed, GDS, make signoff --record from a clean clone
     - +57.4
     - 0
     - +9.6
     - 794 tracks on 544 gcell edges, 0 short of tracks
     - 0, 243,807
     - 27,877
   * - R25 (``r25_release.rst``)
     - 12fde80
     - release 2.1 run, hand-off views and the power at the full factor rate
       on the layout of R24
     - +57.4
     - 0
     - +9.6
     - as R24 (same layout)
     - 0, 243,807
     - 27,877
   * - R26 (``r26_floorplan_trials.rst``)
     - c38f88e, 0fa092a to 630b681
     - release 2.1 rebuilt (DEF and GDS equal R24's); release 3.0 floorplan
       trials T1 to T4 on the compact outline, routed, no sign-off
     - +28.2 (T4, flow)
     - 0
     - +2.8
     - 256 tracks on 219 gcell edges, 0 short of tracks (T4)
     - not run
     - 27,932
   * - R27 (``r27_first_routed.rst``)
     - 630b681, 52e2e24, 2e9ffd2
     - release 3.0: whole sign-off on T4's layout (all checks but record
       pass); first routed passes A and B with the spare sites, shared
       inbound hold and SRAM clock hookup
     - +35.7 (T4), +28.9 (B, flow)
     - 0
     - +11.4 (T4), +4.9 (B, flow)
     - 208 tracks on 174 gcell edges, 0 short of tracks (B)
     - 0, 183,051 (T4)
     - 27,712 (B)
   * - R28 (``r28_signoff.rst``)
     - 2e9ffd2
     - release 3.0: routed, GDS, make signoff --record from a clean clone
     - +40.4
     - 0
     - +10.7
     - 208 tracks on 174 gcell edges, 0 short of tracks
     - 0, 181,705
     - 27,712
   * - R29 (``r29_release.rst``)
     - 5f56594, 26d1136
     - release 3.0 run, hand-off views and the power at the full factor rate
       on the layout of R28
     - +40.4
     - 0
     - +10.7
     - as R28 (same layout)
     - 0, 181,705
     - 27,712
   * - R30 (``r30_kf256_synthesis.rst``)
     - 75e243d
     - feu_kf256 trial synthesis by module; release 3.0 rebuilt from 2e9ffd2;
       3.0's netlist against the RTL at 64 keyframes
     - +3.4 (synthesis estimate)
     - not run
     - not run
     - not run
     - not run
     - 33,609.7 (synthesis, with macros)
   * - R31 (``r31_kf256_trials.rst``)
     - d115ce1; 75e243d
     - feu_kf256 floorplan trials A and B to global route, on a scratch
       netlist (3.0's synthesis with the 256x256 macros) and on the RTL's
       netlist, with three attempts at the lanes' region on A
     - +24.4 (scratch A), +30.6 (A, global route)
     - 0
     - +3.4 (scratch A), +3.6 (A, global route)
     - 345 tracks on 294 gcell edges (scratch A); 2,142 on 2,119 (A), 0
       short of tracks
     - not run
     - 34,829 (scratch A, placed); 35,839 (A, placed)
   * - R32 (``r32_kf256_first_routed.rst``)
     - a788ca5, 6266ff1; passes C to F 29f0ba1 to 38f6c1c
     - feu_kf256 first routed layout of trial A, six passes to GDS; own
       checks and the sign-off's timing and layout checks on passes B, C
       and F, decks on F
     - +33.9 (B, flow), +45.5 (B, sign-off); +26.6 (F, flow), +32.8 (F,
       sign-off)
     - 0
     - +1.7 (B, flow), +5.4 (B, sign-off); +3.2 (F, flow), +9.2 (F,
       sign-off)
     - 489 tracks on 476 gcell edges, 0 short of tracks (B); 476 on 422, 0
       short (F)
     - not run; 4 router violations (B); 0 judged, 244,125 stock (F); 4 router violations (F)
     - 36,588 (B); 36,267 (F)
   * - R33 (``r33_kf256_signoff.rst``)
     - 25cdf1c
     - feu_kf256: make signoff --record from a clean clone, on R32 pass B's
       layout; sign-off passed, three own checks failed
     - +45.5
     - 0
     - +5.4
     - as R32 pass B (same layout)
     - 0, 249,055
     - 36,588
   * - R34 (``r34_compact_signoff.rst``)
     - cc4b08d
     - feu_compact: make signoff --record from a clean clone of the main
       that builds both parts; DEF and GDS equal R28's
     - +40.4
     - 0
     - +10.7
     - as R28 (same layout)
     - 0, 181,705
     - 27,712
   * - R35 (``r35_kf256_signoff.rst``)
     - 58ecda0
     - feu_kf256: routed, GDS, make signoff --record from a clean clone,
       on R32 pass F's layout; three attempts at the accumulator row's seam
     - +32.8
     - 0
     - +9.2
     - 476 tracks on 422 gcell edges, 0 short of tracks
     - 0, 244,125
     - 36,267
   * - R36 (``r36_kf256_release.rst``)
     - 83620f5
     - release 4.0 run and hand-off views on the layout of R35
     - +32.8
     - 0
     - +9.2
     - as R35 (same layout)
     - 0, 244,125
     - 36,267
   * - R38 (``r38_kf256_first_routed.rst``)
     - f5a3ac2
     - feu_kf256 release 4.1: abutted accumulator pairs, spares sited after
       the improvement pass, hold at global route on the placement's
       estimate; routed, GDS, own checks, partial sign-off
     - +29.6
     - 0
     - +7.1
     - 717 tracks on 590 gcell edges, 0 short of tracks (892 on 720 at the
       first route); 0 router violations
     - not run
     - 36,307
   * - R39 (``r39_kf256_signoff.rst``)
     - 405fa52
     - feu_kf256: make signoff --record from a clean clone; the DEF of R38
     - +29.6
     - 0
     - +7.1
     - as R38 (same layout)
     - 0, 244,404
     - 36,307
   * - R40 (``r40_kf256_release.rst``)
     - a8737e9
     - release 4.1 run and hand-off views on the layout of R39; main's
       compact part and release 4.0 rebuilt
     - +29.6
     - 0
     - +7.1
     - as R38 (same layout)
     - 0, 244,404
     - 36,307

Other runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - R01 (``r01_first_synthesis.rst``)
     - ae2eb1c
     - synthesis at four lanes
     - 25,995 um2, WNS -168 ps with ideal clocks and fan-out wires; three lanes chosen
   * - R02 (``r02_placement.rst``)
     - 38bf383
     - detailed placement at three lanes
     - WNS +19 ps at SS with ideal clocks, TNS 0, 27,107 um2
   * - R03 (``r03_mutants.rst``)
     - a96f352
     - bench and mutants on the RTL, CI from a clean clone
     - 29 of 30 and 16 of 20 mutants caught
   * - R04 (``r04_coverage.rst``)
     - aa26190
     - coverage and mutants on the RTL
     - 100% lines, 99.92% branches
   * - R06 (``r06_tests.rst``)
     - 81ffa4f
     - search for stimulus for the drain wait arm and mutants 93, 106, 110
     - none reachable from the ports; make test checks the reasons
   * - R14 (``r14_trial_netlist.rst``)
     - 42805ab to 57b349d
     - trial netlist at 900 MHz, two steps; rebuild of release 1.2 from 963bf3c
     - placed WNS -1.3 and -19.6 ps (within 5% of 1.111 ns); 1.2's DEF and GDS as in R12
   * - R07 (``r07_views.rst``)
     - bb284a2
     - first hand-off view set, on the layout of R05
     - 2,572 port arcs a corner within 1.6 ps of the netlist
   * - R37 (``r37_kf256_stability.rst``)
     - 8157c34 to 405fa52
     - feu_kf256: the global placer's inputs of two seams compared; the
       stability set, to global route, on a one-step gap, three attempts at
       margin and the abutted row
     - only ``u_acc_2``'s place differs (14 nm); the abutted row's four
       cases give 558 to 4,552 tracks at the first global route, three over
       the bar of 794; control reach 17.1 to 20.0 um by construction
