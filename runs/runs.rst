Runs
====

One row a run that reached a stage worth recording. Setup is the worst
slack at SS (0.63 V, 100 C) in ``func``, hold the worst at FF, both in ps
with 5% OCV, the SRAMs' 10% derate and 30 ps (setup) or 8 ps (hold) of
uncertainty. Overflow is global-route overflow in tracks. DRC is the
router's marker count. Area is the placed standard-cell area. A run's
record, where it decided something, is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - Setup WNS
     - Setup TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - 2d292b9
     - ``ibw_top``
     - global route, 40 um spine
     - -394
     -
     -
     - 1,969
     -
     -
     - first placement
   * - P2
     - 2d292b9
     - ``ibw_bank``
     - placement, global route
     - +36.0, +1.4 at global route
     - 0
     - -0.7 (ideal clocks)
     - 0
     -
     - 1,518
     - first placement
   * - P3
     - 2d292b9
     - ``ibw_top``
     - placement, global route, 60 um spine
     - -11.5, -72.3 at global route
     - -11.5, -295.6
     - +13.4 (ideal clocks)
     - 0
     -
     - 8,872
     - first placement
   * - B1
     - 180c970
     - ``ibw_top``
     - testbench, workload run
     -
     -
     -
     -
     -
     -
     - write rate
   * - B2
     - 20db8f6
     - ``ibw_top``
     - testbench, workload run
     -
     -
     -
     -
     -
     -
     - write rate
   * - R1
     - a5fec60
     - ``ibw_bank``
     - routed, GDS, views
     - +37.2 (sign-off +47.7)
     - 0
     - +16.8 (sign-off +12.7)
     - 0 (10 edges over reserve)
     - 0
     - 1,781
     - first route
   * - R2
     - a5fec60
     - ``ibw_top``
     - routed, GDS
     - -35.1
     - -35.1
     - +13.7
     - 0 (535 edges over reserve)
     - 0
     -
     - first route
   * - R3
     - a2fec01
     - ``ibw_top``
     - routed, ECO, GDS; clock taps balanced
     - +27.3 (sign-off +34.9)
     - 0
     - +10.3 (sign-off +10.4)
     - 0 (82 edges over reserve)
     - 0
     -
     - top closure
   * - R4
     - 7e731a9
     - ``ibw_bank``
     - rebuilt to GDS and views, M5 straps doubled
     - +30.1 (sign-off +34.5)
     - 0
     - +18.8 (sign-off +17.4)
     - 0 (64 edges over reserve)
     - 0 (sign-off DRC 1)
     - 1,747
     - final layouts
   * - R5
     - 7e731a9
     - ``ibw_top``
     - rebuilt to GDS, ECO
     - +17.2 (sign-off +8.8)
     - 0
     - +9.9 (sign-off +9.8)
     - 0 (91 edges over reserve)
     - 0
     -
     - final layouts
   * - S1
     - 7e731a9
     - ``ibw_bank``
     - whole sign-off
     - +34.5
     - 0
     - +17.4
     -
     - 1
     - 1,747
     - ``signoff_ibw_bank.txt``
   * - S2
     - 7e731a9
     - ``ibw_top``
     - whole sign-off
     - +8.8
     - 0
     - +9.8
     -
     - 4,464
     - 11,062
     - ``signoff_ibw_top.txt``, top sign-off
   * - S0
     - a5fec60
     - ``ibw_bank``
     - whole sign-off
     - +47.7
     - 0
     - +12.7
     -
     - 0
     - 1,781
     - ``signoff_ibw_bank_first.txt``, partition IR
   * - I1
     - 157e6b8
     - ``ibw_bank``
     - routed in a scratch folder, power, IR, routing and slack only
     - +41.9
     - 0
     - +16.4
     -
     - 0
     -
     - partition IR
   * - C1
     - f00d3ae
     - ``ibw_bank``
     - clean rebuild, whole sign-off (OPEN: one DRC marker)
     - +34.5
     - 0
     - +17.4
     -
     - 1
     - 1,747
     - DRC markers
   * - C1
     - f00d3ae
     - ``ibw_top``
     - clean rebuild, whole sign-off (FAIL: DRC, IR 1.80% / 1.87%, power record)
     - +8.8
     - 0
     - +9.8
     -
     - 19
     - 11,062
     - DRC markers
   * - T1
     - 9b657f3
     - ``ibw_top``
     - trial to ECO: the flow's parasitics
     - +7.8 (flow)
     - 0
     - +12.2 (flow)
     - 128 over reserve
     - 0
     -
     - flow parasitics, repair buffers
   * - T2
     - 575b7dd
     - ``ibw_top``
     - trial to ECO: the router's noise cures off
     - +41.3 (flow)
     - 0
     - +7.0 (flow)
     - 114 over reserve
     - 0
     -
     - repair buffers
   * - T3
     - dd474db
     - ``ibw_top``
     - trial to ECO: ECO stages, chains by location
     - +28.9 (flow)
     - 0
     - +8.5 (flow)
     - 65 over reserve
     - 0
     -
     - hold buffers
   * - T4
     - dd474db
     - ``ibw_top``
     - trial to ECO: chains by clock leaf
     - +18.4 (flow)
     - 0
     - +12.9 (flow)
     - 58 over reserve
     - 0
     -
     - hold buffers
   * - T5
     - c6bfdad
     - ``ibw_top``
     - trial to ECO, then power and IR only: M8 at 10 um
     - +25.6 (flow)
     - 0
     - +12.8 (flow)
     - 73 over reserve
     - 0
     -
     - IR drop 1.30% / 1.37%
   * - C3
     - 6c431a8
     - ``ibw_bank``
     - clean rebuild, whole sign-off (PASS)
     - +33.7
     - 0
     - +19.4
     - 70 over reserve
     - 0
     - 1,777
     -
   * - C4
     - 8ba36bc
     - ``ibw_bank``
     - clean rebuild, whole sign-off (PASS)
     - +33.7
     - 0
     - +19.4
     - 70 over reserve
     - 0
     - 1,777
     - closure sign-off
   * - C4
     - c6bfdad
     - ``ibw_top``
     - clean rebuild, whole sign-off (PASS)
     - +25.7
     - 0
     - +12.1
     - 77 over reserve
     - 0
     - 8,682
     - closure sign-off
   * - L1
     - 38a8cad
     - ``ibw_bank``
     - release run on C4 (FAIL: mutants 24 of 30 by its own bench)
     - +33.7
     - 0
     - +19.4
     -
     - 0
     - 1,777
     - release runs
   * - L2
     - 38a8cad
     - ``ibw_top``
     - release run on C4 (PASS)
     - +25.7
     - 0
     - +12.1
     -
     - 0
     - 8,682
     - release runs
   * - K1
     - 38a8cad
     - both
     - power and IR only at SS and FF on C4 (top SS drop 1.60% / 1.70%, over its share)
     -
     -
     -
     -
     -
     -
     - sign-off report excerpts
   * - F1
     - 1559e6f
     - both
     - flow-script rebuild from an empty folder, ECO DEF, netlist and SPEF equal to C4's
     - +30.7 / +25.6 (flow)
     - 0
     - +20.7 / +12.8 (flow)
     -
     -
     -
     - flow scripts
   * - B3
     - a0b4d1b
     - ``ibw_bank``
     - partition bench as design bench, release run on C4 (FAIL on the record of the old bench's figures alone; mutants 28 of 30, 20 of 20)
     - +33.7
     - 0
     - +19.4
     -
     - 0
     - 1,777
     - partition bench
   * - S3
     - a0b4d1b
     - ``ibw_bank``
     - one clean make signoff, whole sign-off (PASS, 28 checks), layouts equal to C4's
     - +33.7
     - 0
     - +19.4
     - 70 over reserve
     - 0
     - 1,777
     - release runs
   * - S3
     - a0b4d1b
     - ``ibw_top``
     - the same make signoff, whole sign-off (PASS, 29 checks), then the own checks (PASS)
     - +25.7
     - 0
     - +12.1
     - 77 over reserve
     - 0
     - 8,682
     - release runs
   * - K2
     - a0b4d1b
     - both
     - power and IR only at SS and FF on the S3 build (top SS drop 1.61% / 1.71%, over its share)
     -
     -
     -
     -
     -
     -
     - sign-off report excerpts
   * - L3
     - 7d68e92
     - ``ibw_bank``
     - release run on the S3 build (PASS, 29 checks)
     - +33.7
     - 0
     - +19.4
     -
     - 0
     - 1,777
     - release runs
   * - L4
     - 7d68e92
     - ``ibw_top``
     - release run on the S3 build (PASS, 30 checks)
     - +25.7
     - 0
     - +12.1
     -
     - 0
     - 8,682
     - release runs
   * - E1
     - 60e2f15
     - ``ibw_top``
     - global route, 12 um east column, release 1.0 grid and partition
     - +13.8
     -
     - +12.9
     - 42
     -
     -
     - top grid
   * - E2
     - d416068
     - ``ibw_top``
     - layout with the new grid; power and IR at SS and TT (top 0.60% / 0.59% at SS); ECO stopped on one wiring fault
     - +14.6 after routing
     -
     - +10.2
     - 54
     -
     -
     - top grid
   * - E3
     - d416068 at 16 um
     - ``ibw_top``
     - global route, 16 um east column, new grid, 4 threads
     - +7.0
     -
     - +10.7
     - 121
     -
     -
     - top grid
   * - E4
     - d416068 at 20 um
     - ``ibw_top``
     - global route, 20 um east column, new grid, 4 threads
     - +11.4
     -
     - +10.9
     - 28
     -
     -
     - top grid
   * - E5
     - 60e2f15 and the new M8, M9 and bumps
     - ``ibw_top``
     - global route, 12 um, release 1.0's M7 straps, 4 threads
     - +25.1
     -
     - +12.9
     - 32
     -
     -
     - top grid
   * - H1
     - d13d65c and a working tree
     - both
     - partition minimum delays 30 / 35 ps, write clocks fed from the clock pin's net (view +24 ps); 654 and 2,395 hold buffers
     - +29.7 / +15.9
     -
     -
     -
     -
     -
     - hold recovery
   * - H2
     - d13d65c and a working tree
     - both
     - minimum delays alone; 1,300 and 2,244 hold buffers
     - +64.5 / +35.0
     -
     -
     -
     -
     -
     - hold recovery
   * - H3
     - d13d65c and a working tree
     - both
     - write clock branch beside the root buffer; 639 and 2,349 hold buffers
     - +23.3 / +4.6
     -
     -
     -
     -
     -
     - hold recovery
   * - H4
     - 6dd6d08
     - both
     - minimum delays 25 ps; 653 and 1,912 hold buffers; top sign-off slack alone +18.3 ps
     - +26.5 / +17.4
     -
     -
     -
     -
     -
     - hold recovery
   * - H5
     - 6dd6d08 and the ECO's setup repair to 25 ps
     - ``ibw_top``
     - ECO setup repair; 1,912 hold buffers
     - +19.4
     -
     - +11.1
     -
     - 0
     -
     - hold recovery
   * - H6
     - 93880ec
     - both
     - 12 um east column, new grid, request input band; 653 and 1,712 hold buffers; flat +26.5 / +11.9 ps
     - +26.5 / +23.5
     -
     - +19.5 / +12.0
     - 82 / 63
     - 0
     - 1,646 / 8,694
     - hold recovery
   * - H7
     - 93880ec and paired clock gates
     - ``ibw_top``
     - decode gate beside the wire gate; 2,288 hold buffers; flat setup +13.2 ps; dropped
     - +17.8
     -
     - +12.1
     -
     - 0
     -
     - hold recovery
   * - S4
     - b080700
     - ``ibw_bank``
     - one clean make signoff, whole sign-off (PASS, 28 checks), layouts equal to H6's
     - +31.9
     - 0
     - +18.9
     - 82 over reserve
     - 0
     - 1,646
     - hold recovery, release runs
   * - S4
     - b080700
     - ``ibw_top``
     - the same make signoff, whole sign-off (PASS, 29 checks), then the own checks (PASS)
     - +19.8
     - 0
     - +11.9
     - 63 over reserve
     - 0
     - 8,694
     - hold recovery, release runs
   * - L5
     - e21926f
     - ``ibw_bank``
     - release run on the S4 build (PASS, 29 checks)
     - +31.9
     - 0
     - +18.9
     -
     - 0
     - 1,646
     - release runs
   * - H8
     - e21926f and a delay stage on the request registers' clock
     - ``ibw_top``
     - request input registers clocked late; 1,651 hold buffers; dropped
     - +15.4
     -
     - +12.0
     -
     - 0
     -
     - hold recovery
   * - S5
     - e21926f
     - ``ibw_bank``
     - one clean make signoff, whole sign-off (PASS, 28 checks), figures equal to S4's
     - +31.9
     - 0
     - +18.9
     -
     - 0
     - 1,646
     - release runs
   * - S5
     - e21926f
     - ``ibw_top``
     - the same make signoff, whole sign-off (PASS, 29 checks), then the own checks (PASS)
     - +19.8
     - 0
     - +11.9
     -
     - 0
     - 8,694
     - release runs
   * - K4
     - e21926f
     - both
     - power and IR only at SS and FF on the S5 build (top SS drop 0.80% / 0.58%, FF 0.88% / 0.41%)
     -
     -
     -
     -
     -
     -
     - sign-off report excerpts, top grid
   * - L7
     - e21926f
     - ``ibw_bank``
     - release run on the S5 build (PASS, 29 checks)
     - +31.9
     - 0
     - +18.9
     -
     - 0
     - 1,646
     - release runs
   * - L8
     - e21926f
     - ``ibw_top``
     - release run on the S5 build (PASS, 30 checks)
     - +19.8
     - 0
     - +11.9
     -
     - 0
     - 8,694
     - release runs
   * - Q1
     - 7d68e92
     - both
     - release 1.0 rebuilt with make synth layout from its own checkout and an empty folder (exit 0, 6 minutes); 2,088 and 1,912 hold buffers, S3's counts
     - +30.6 / +26.4 (flow)
     -
     - +20.7 / +4.6 (flow)
     -
     -
     -
     - release runs
   * - L6
     - e21926f
     - ``ibw_top``
     - release run on the S4 build; stopped with the machine's other runs before its verdict, build folder not kept (replaced by L8)
     -
     -
     -
     -
     -
     -
     - release runs
   * - K3
     - b080700
     - both
     - power and IR only at SS and FF on the S4 build; the top's FF run was stopped and the outputs were not kept, so no figure is taken from it (replaced by K4)
     -
     -
     -
     -
     -
     -
     -
   * - CI1
     - 7b50403
     - both
     - .ci/run in a fresh clone with an empty HOME: 13 passed, 0 failed, 20.5 minutes
     -
     -
     -
     -
     -
     -
     -
   * - Q2
     - a44fc82, e21926f
     - both
     - base of this checkout and release 1.1 rebuilt apart: DEF, netlist, SPEF and views equal, GDS XOR empty
     - +23.5 (flow)
     -
     -
     -
     - 0
     -
     - release 1.2 runs
   * - E1
     - ecad71d
     - ``ibw_top``
     - functional ECO on Q2's base, short sign-off runs
     - +19.69
     - 0.0
     - +11.9
     -
     - 0
     -
     - release 1.2 runs
   * - S6
     - ecad71d
     - both
     - make signoff from a clean checkout: PASS 28 and 31 (ECO'd top), own checks PASS
     - +31.9 / +19.69
     - 0.0
     - +18.9 / +11.9
     -
     - 0
     -
     - release 1.2 runs
   * - T1
     - ecad71d + trial
     - ``ibw_top``
     - ECO with untouched wires held, 6 threads; frozen PASS, sign-off timing +17.08
     - +17.08
     -
     - +11.9
     -
     - 0
     -
     - release 1.2 runs
   * - T2
     - ecad71d + trial
     - ``ibw_top``
     - ECO with the clock nets held, 8 threads; sign-off timing only
     - +16.22
     - 0.0
     - +11.9
     -
     - 0
     -
     - release 1.2 runs
   * - L9
     - ecad71d
     - ``ibw_bank``
     - signoff run --release on the S6 build: PASS 29
     - +31.9
     - 0.0
     - +18.9
     -
     - 0
     -
     - release 1.2 runs
   * - L10
     - ecad71d
     - ``ibw_top``
     - signoff run --release of the ECO'd top on the S6 build: PASS 32
     - +19.69
     - 0.0
     - +11.9
     -
     - 0
     -
     - release 1.2 runs
   * - CI2
     - e0706b4
     - both
     - .ci/run in a fresh clone with an empty HOME: 18 passed, 0 failed, 25.0 minutes beside runs S7 and K5
     -
     -
     -
     -
     -
     -
     - release runs
   * - K5
     - ecad71d
     - both
     - power and IR at SS and FF on the S6 build (corner configurations of 1284460 and e0706b4)
     - 
     - 
     - 
     -
     - 0
     -
     - release runs
   * - S7
     - e0706b4
     - both
     - make signoff from a clean checkout: PASS 28 and 31 (ECO'd top), own checks PASS; the files compared equal S6's
     - +31.9 / +19.69
     - 0.0
     - +18.9 / +11.9
     -
     - 0
     -
     - release runs
   * - L12
     - e0706b4
     - ``ibw_bank``
     - signoff run --release on the S7 build: PASS 29
     - +31.9
     - 0.0
     - +18.9
     -
     - 0
     -
     - release runs
   * - L11
     - e0706b4
     - ``ibw_top``
     - signoff run --release of the ECO'd top on the S7 build: PASS 32
     - +19.69
     - 0.0
     - +11.9
     -
     - 0
     -
     - release runs
   * - K6
     - e0706b4
     - both
     - make corner-reports on the S7 build: power and IR at SS and FF
     - 
     - 
     - 
     -
     - 0
     -
     - release runs
   * - F1
     - ecad71d
     - ``ibw_top``
     - patched bench in a working copy: design, bench, coverage 99.75% / 97.80%, mutants 28 of 30 and 20 of 20, faults 5 of 5; unit bench UNIT PASS, and UNIT FAIL on release 1.1's unit
     -
     -
     -
     -
     -
     -
     - release 1.2 runs
   * - N1
     - fc9a933
     - ``ibw_top``
     - layout to the timing ECO from release 1.2's source, no spares; signoff --only slack,clocks,electrical
     - +14.8
     - 0.0
     - +11.8
     - -
     - 0
     - -
     - release 1.3
   * - N2
     - 9548e7f
     - both
     - layout with spare cells; the top's ECO stage stopped on 3 open nets
     - +15.2 (flow, final)
     - 0.0
     - +4.7 (flow, final)
     - -
     - -
     - -
     - release 1.3
   * - N3
     - 9548e7f + cleanup rounds
     - ``ibw_top``
     - ECO stage with open nets routed again; stopped on one more loop
     - -
     - -
     - -
     - -
     - 0
     - -
     - release 1.3
   * - N4
     - 098f1cc
     - both
     - make layout; signoff --only slack,clocks,electrical,routing,frozen at the top: PASS; 2,063 / 579 hold buffers
     - +20.1
     - 0.0
     - +11.7
     - -
     - 0
     - -
     - release 1.3
   * - N5
     - 098f1cc + trial
     - ``ibw_top``
     - every clock gate hung no earlier than its aim; 1,321 hold buffers
     - -0.1 (flow)
     - -0.1 (flow)
     - +11.3 (flow)
     - -
     - -
     - -
     - release 1.3
   * - N6
     - 098f1cc + trial
     - ``ibw_top``
     - only output registers' gates no earlier than their aim; stopped at the tree, no gate moved
     - -
     - -
     - -
     - -
     - -
     - -
     - release 1.3
   * - N7
     - 4f94112
     - ``ibw_top``
     - constraints read again on the global routes; signoff --only slack,clocks,electrical: PASS; 1,907 hold buffers; flat +11.6 / +12.0
     - +23.4
     - 0.0
     - +11.7
     - -
     - 0
     - -
     - release 1.3
   * - N8
     - 098f1cc + trial
     - ``ibw_bank``
     - the same at the partition; 643 hold buffers (579 before)
     - +67.9 (flow)
     - 0.0
     - +20.1 (flow)
     - -
     - -
     - -
     - release 1.3
   * - N9
     - 4f94112 + trial
     - both
     - the partitions' mean register arrival from their views stage in the top's balance; stopped before the top's tree
     - -
     - -
     - -
     - -
     - -
     - -
     - release 1.3
   * - S8
     - b3cda41
     - both
     - make signoff from a clean checkout, empty build folder: PASS 29 and 31, own checks PASS, 66 min
     - +32.1 / +23.4
     - 0.0
     - +18.0 / +11.7
     - -
     - 0
     - 1,687 / 8,879
     - release runs, release 1.3
   * - L13
     - b3cda41
     - ``ibw_bank``
     - signoff run --release on the S8 build: PASS 30
     - +32.1
     - 0.0
     - +18.0
     - -
     - 0
     - 1,687
     - release runs
   * - L14
     - b3cda41
     - ``ibw_top``
     - signoff run --release on the S8 build: PASS 32
     - +23.4
     - 0.0
     - +11.7
     - -
     - 0
     - 8,879
     - release runs
   * - K7
     - b3cda41
     - both
     - make corner-reports on the S8 build: power and IR at SS and FF
     - 
     - 
     - 
     - -
     - 0
     - -
     - release runs
   * - CI3
     - b3cda41
     - both
     - .ci/run in a fresh clone with an empty HOME: 17 passed, 0 failed, 1,502 s
     - 
     - 
     - 
     - -
     - -
     - -
     - release 1.3
   * - N0
     - 95f0c4c
     - both
     - a whole sign-off run of the previous build, started by make -n signoff (make runs recipes that hold $(MAKE)); stopped after 25 minutes, nothing kept
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - N10
     - 4f94112
     - both
     - signoff --only equiv,rtl,frozen,crossings,structure,placement,routing,gatesim (partition) and equiv,rtl,structure,crossings,placement,routing,size (top) on the N7 build: PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - release 1.3
   * - N11
     - 4f94112
     - both
     - make checks on the N7 build: PASS; flat +11.6 / +12.0 ps, SLVT 0.6% / 3.5%, scan shift 4 and 44 chains, spare check on both final DEFs
     - +11.6 (flat)
     - 0.0
     - +12.0 (flat)
     - -
     - -
     - -
     - release 1.3
   * - N12
     - 7974ddb
     - -
     - make lint bench unit unit-bad on the merged source: 12 bench runs PASS, UNIT PASS, unit-bad failed as expected
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - D1
     - b3cda41
     - both
     - make layout in a checkout of b3cda41 with its own build folder (release 1.3 rebuilt): final DEF, netlist, SPEF of both levels and the partition's views equal to S8 and to this build's base, 6 min
     - +32.1 / +23.4
     - 0.0
     - +18.0 / +11.7
     - -
     - 0
     - 1,687 / 8,879
     - release 1.4
   * - D2
     - 2f9b658
     - both
     - make compare-base against D1: 12 files equal, both GDS XORs empty, written to runs/base_checksums.txt; check-base-bad refuses a base with one byte changed
     - -
     - -
     - -
     - -
     - -
     - -
     - release 1.4
   * - M1
     - 3a52158
     - ``ibw_top``
     - metal stage, first run: stopped, the cut of spare_39_low drew a joined M3 segment
     - -
     - -
     - -
     - -
     - -
     - -
     - release 1.4
   * - M2
     - 3a52158
     - ``ibw_top``
     - metal stage: stopped, 10 markers between branch nets and the nets that they join
     - -
     - -
     - -
     - -
     - 10
     - -
     - release 1.4
   * - M3
     - 3a52158
     - ``ibw_top``
     - metal stage: 11 nets changed, no cell, new wires on M1 to M4, router check 0 markers, 32 s
     - +18.1 (flow)
     - 0.0
     - +12.0 (flow)
     - -
     - 0
     - 8,879
     - release 1.4
   * - M4
     - 3a52158
     - ``ibw_top``
     - make metal-layout: equal to M3 byte for byte; make metal-stop-bad stops before an edit on a net with M5
     - +18.1 (flow)
     - 0.0
     - +12.0 (flow)
     - -
     - 0
     - 8,879
     - release 1.4
   * - A1
     - 3a52158
     - ``ibw_top``
     - signoff --only frozen,slack,routing,antenna on M3 with a scratch configuration: frozen 16 of 16, PASS
     - +23.39
     - 0.0
     - +11.68
     - -
     - 0
     - 8,879
     - release 1.4
   * - A2
     - 3a52158
     - ``ibw_top``
     - signoff --only equiv of M3 against the patched synthesis: PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - release 1.4
   * - A3
     - 3fdd323
     - ``ibw_top``
     - signoff/ibw_top_eco.toml --only lock,design,structure,rtl,gatesim,crossings,lvs,electrical,clocks on M4: PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - release 1.4
   * - U1
     - aed169d
     - ``ibw_top``
     - make eco-sources eco-lint eco-synth eco-unit eco-unit-bad: patched copy, 42,431 cells, UNIT PASS, unit-bad failed as expected
     - -
     - -
     - -
     - -
     - -
     - -
     - release14_source
   * - U2
     - 28a0cde
     - ``ibw_top``
     - patched unit bench and top bench (run ctrl) on release 1.3's RTL: both failed as expected (15 and 22 errors)
     - -
     - -
     - -
     - -
     - -
     - -
     - release14_source
   * - U3
     - 64002ac
     - ``ibw_top``
     - signoff/ibw_top_eco.toml --only lock,design,bench, then coverage, then faults: PASS, 99.75% and 97.80%, faults 6 of 6
     - -
     - -
     - -
     - -
     - -
     - -
     - release14_source
   * - V1
     - b58aa4f
     - both
     - make checks and checks-bad on M3's files: all PASS; flat +9.9 / +12.0 ps; spare check reports spare_39_nand_0 used
     - +9.9 (flat)
     - 0.0
     - +12.0 (flat)
     - -
     - -
     - -
     - release14_checks
   * - W1
     - ff86014
     - ``ibw_top``
     - make metal-proof: the placed top with the edits equal to the patched synthesis, 8 s
     - -
     - -
     - -
     - -
     - -
     - -
     - release14_ci
   * - W2
     - 289e2f6
     - ``ibw_top``
     - make metal-proof-bad: the proof with the NAND2's load line left out fails, naming u_ctrl.ack_value[3:0], ack_status[0], ack_status[2], 176 s
     - -
     - -
     - -
     - -
     - -
     - -
     - release14_ci
   * - W3
     - a20550a
     - ``ibw_top``
     - signoff-ci-eco at -j 4 (lock, design, bench, coverage, mutants on the patched copy): PASS, 748 s
     - -
     - -
     - -
     - -
     - -
     - -
     - release14_ci
   * - S9
     - 3fdd323
     - both
     - make signoff from a clean checkout, empty build folder: PASS 29 and 31 (ECO'd top: frozen 16 of 16, cells added/removed/resized/moved 0, nets rerouted 11, faults 6 of 6), own checks PASS, 73 min
     - +32.1 / +23.39
     - 0.0
     - +17.95 / +11.68
     - -
     - 0
     - 1,687 / 8,879
     - release runs, release 1.4
   * - L15
     - 3fdd323
     - ``ibw_bank``
     - signoff run --release on the S9 build: PASS 30
     - +32.1
     - 0.0
     - +17.95
     - -
     - 0
     - 1,687
     - release runs
   * - L16
     - 3fdd323
     - ``ibw_top``
     - signoff run --release with signoff/ibw_top_eco.toml on the S9 build: PASS 32, 56 min
     - +23.39
     - 0.0
     - +11.68
     - -
     - 0
     - 8,879
     - release runs
   * - K8
     - 3fdd323
     - both
     - make corner-reports SIGNOFF_CORES=4 on the S9 build, beside L15 and L16: power and IR at SS and FF, equal to K7's
     - 
     - 
     - 
     - -
     - 0
     - -
     - release runs
   * - CI4
     - 20da0cf
     - both
     - .ci/run in a fresh clone with no HOME, machine otherwise idle: 23 passed, 0 failed, 1,097 s (1,102 s with the package installs)
     - 
     - 
     - 
     - -
     - -
     - -
     - release14_ci
   * - Y1
     - 20da0cf
     - both
     - make layout eco-synth with 20da0cf checked out on S9's build folder: no stage redone
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - Y2
     - ff15c9f
     - ``ibw_top``
     - make metal-layout after the stage's layer check and the resolver's readers were reworked: resolved edits, DEF, netlist, SPEF and path report equal to S9's byte for byte; metal-stop-bad and metal-proof pass
     - +18.1 (flow)
     - 0.0
     - +12.0 (flow)
     - -
     - 0
     - 8,879
     - -
   * - U4
     - fe4232f
     - ``ibw_top``
     - make eco-sources at 3fdd323 in its own checkout, diff -ru against fe4232f's rtl/ and tb/: only bit 0's tie, DESIGN_ID and ID_MINOR (0x04 to 0x05)
     - -
     - -
     - -
     - -
     - -
     - -
     - release15_source
   * - U5
     - fe4232f
     - ``ibw_top``
     - make lint test-kit unit unit-bad on the source: PASS, ID reads 0x1b570105, unit-bad failed as expected
     - -
     - -
     - -
     - -
     - -
     - -
     - release15_source
   * - U6
     - fe4232f
     - ``ibw_top``
     - make xcheck xcheck-bad on the source: PASS, 0 unknown outputs in 900 cycles, ID read, no FAILED_BANK write; the bad case failed as expected
     - -
     - -
     - -
     - -
     - -
     - -
     - release15_source
   * - U7
     - fe4232f
     - ``ibw_top``
     - signoff/ibw_top.toml --only lock,design,bench,coverage,mutants,faults -j 8 on the source: PASS, rates 1000 and 1000, latency 9 and 9, 99.75% and 97.80%, mutants 28 of 30 and 20 of 20, faults 6 of 6, 12 min
     - -
     - -
     - -
     - -
     - -
     - -
     - release15_source
   * - U8
     - fe4232f
     - ``ibw_bank``
     - signoff/ibw_bank.toml --only lock,design,bench,coverage,mutants -j 8: PASS, 100% and 100%, mutants 28 of 30 and 20 of 20, as in release 1.4, 49 s
     - -
     - -
     - -
     - -
     - -
     - -
     - release15_source
   * - U9
     - a03ee8e
     - ``ibw_top``
     - make xcheck with the X check marking bank 5 and writing FAILED_BANK with bit 3 clear: PASS, 7 of 7 frames acknowledged, 1 refused; make xcheck-refusal-bad on refusal_left_out failed as required (0 refusals)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - X0
     - fe4232f
     - ``ibw_top``
     - make synth layout, the top from the source through every stage, the partition release 1.4's: flat +20.1 ps on the finish stage, +15.7/+11.5 ps on the timing ECO; sign-off timing +21.96 ps; 1,502 hold buffers
     - +21.96
     - 0.0
     - +11.67
     - -
     - 0
     - -
     - release15_flat
   * - X1
     - fe4232f + trial
     - ``ibw_top``
     - timing ECO on X0's routed database with the 57 ``rd_req_`` hold buffers taken out and hold repaired again: 134 put back, flow setup +22.6 ps; not kept
     - +22.6 (flow)
     - 0.0
     - +11.6 (flow)
     - -
     - 0
     - -
     - release15_flat
   * - X2
     - fe4232f + trial
     - ``ibw_top``
     - timing ECO on X0's routed database taking out the ``rd_req_`` hold buffers that keep 8 ps of hold without them: 29 of 82 out, flat +25.0/+9.9 ps, sign-off timing +26.05 ps, hold +8.98 ps in both modes
     - +26.05
     - 0.0
     - +8.98
     - -
     - 0
     - -
     - release15_flat
   * - X3
     - e22de21
     - ``ibw_top``
     - make layout with the trim: every top stage again, equal to X0 to the finish and to X2 at the timing ECO byte for byte; make checks PASS (flat +25.0/+9.9 ps, SLVT 8.0%), 1,473 hold buffers
     - +26.05 (X2)
     - 0.0
     - +8.98 (X2)
     - -
     - 0
     - -
     - release15_flat
   * - S10
     - 02425a0
     - both
     - make signoff from a clean checkout with an empty build folder: SIGNOFF PASS ibw_bank (29) and ibw_top (31, ``[frozen]`` 4 of 4), own checks PASS (flat +25.0/+9.9 ps, SLVT 0.6/8.0%), 59 min; partition equal to S9's, top equal to X3's
     - +26.05
     - 0.0
     - +8.98
     - -
     - 0
     - 8,907
     - release15
   * - L17
     - 02425a0
     - ``ibw_bank``
     - signoff run --release on the S10 build: PASS 30, 5 min
     - +32.1
     - 0.0
     - +17.95
     - -
     - 0
     - 1,687
     - release runs
   * - CI5
     - d6f96e7
     - both
     - ``.ci/run`` in a fresh clone with no HOME, machine otherwise idle: 25 passed, 0 failed, 1,249 s (1,245 s for make ci); placed DEFs and routed top equal S10's
     - 
     - 
     - 
     - -
     - -
     - -
     - release15
   * - X4
     - d6f96e7 + trial
     - ``ibw_top``
     - a VDD M5 strap 0.3 um west of the last VSS strap at the core's east edge, top laid out again from the grid: VDD drop 0.41% (S10 0.83%), flat +25.8/+8.8 ps, but 2,452 hold buffers; not kept
     - +40.45
     - 0.0
     - +9.10
     - -
     - 0
     - -
     - release15
   * - L18
     - 02425a0
     - ``ibw_top``
     - signoff run --release on the S10 build: PASS 32 (faults 6 of 6, mutants 28 of 30 and 20 of 20), 60 min
     - +26.05
     - 0.0
     - +8.98
     - -
     - 0
     - 8,907
     - release runs
   * - K9
     - 02425a0
     - both
     - make corner-reports SIGNOFF_CORES=4 on the S10 build, beside L18: power 338.58/353.51 mW at SS/FF, top VDD drop 0.81/0.89% (K8: 0.75/0.82%), partition equal to K8's
     - 
     - 
     - 
     - -
     - 0
     - -
     - release runs
   * - Y3
     - 4ec39dc
     - both
     - 4ec39dc checked out on S10's build folder: make layout redid no stage; make release-checksums wrote runs/release15_checksums.txt (14 files); make check-base with it PASS there, and FAIL on the build holding X4's top
     - -
     - -
     - -
     - -
     - -
     - -
     - release15
   * - W4
     - a8d35df
     - ``ibw_top``
     - make metal-layout with the test change's edits (minor revision 0x05 to 0x06) on a build of fe4232f equal to X0: base check 14 of 14, 4 nets changed, no cell, 26 shapes on M1 to M4, 0 markers, flow timing equal to the base's, 81 s; metal-proof PASS, metal-proof-bad and metal-stop-bad failed as required
     - +22.2 (flow)
     - 0.0
     - +11.6 (flow)
     - -
     - 0
     - -
     - release15
   * - W5
     - a982ccc
     - both
     - ``.ci/run`` in a fresh clone of the metal-only stage's branch, beside other runs: 24 passed, 0 failed, 1,196 s
     - 
     - 
     - 
     - -
     - -
     - -
     - -
   * - Y4
     - 8502d90
     - both
     - make layout with 661a9e3's simpler rewiring of the trimmed nets, after X4's grid change was dropped: every top stage ran again; make check-base with runs/release15_checksums.txt PASS, 14 of 14 files equal to S10's
     - +26.05 (S10)
     - 0.0
     - +8.98 (S10)
     - -
     - 0
     - -
     - release15
   * - Y5
     - d973bca
     - both
     - make synth layout of release 1.5 at d973bca in an empty build folder on this machine, 14 min: make check-base with runs/release15_checksums.txt PASS, 14 of 14 files equal to S10's
     - +26.05 (S10)
     - 0.0
     - +8.98 (S10)
     - -
     - 0
     - -
     - -
   * - U10
     - 333a643
     - ``ibw_top``
     - the live-page cases on release 1.5's RTL at OPEN_STRIPES 16 and 32: BENCH FAIL (7 errors), a stripe opened in row 0 while page (bank 1, row 0) was live; on the mended RTL BENCH PASS at both
     - -
     - -
     - -
     - -
     - -
     - -
     - release16_source
   * - U11
     - e4727fc
     - ``ibw_top``
     - the coinciding-rotation case on release 1.5's RTL: 160 of 320 pages stored, 160 drops, BENCH FAIL; mended: 320 of 320, no drop, 32 of 32 stripes full; 12 subports 240 of 240 and 384 of 384; make model-stripe no error in 5,645,994 states
     - -
     - -
     - -
     - -
     - -
     - -
     - release16_source
   * - U12
     - 1b666bd
     - ``ibw_top``
     - the bypassed double error on release 1.5's RTL: CNT_UNCORRECTABLE reads 4, expected 7, BENCH FAIL; mended: 7; partition sign-off --only lock,design,bench PASS; partition synthesis 10,815 cells (9,174)
     - -
     - -
     - -
     - -
     - -
     - -
     - release16_source
   * - U13
     - 5186f90
     - ``ibw_top``
     - workload at 20, 16, 4 and 1 subports, reads in report order: 999 written and 1000 read in the worst 1,000 cycles at each count; make bench 12 runs pass
     - -
     - -
     - -
     - -
     - -
     - -
     - release16_source
   * - U14
     - bd06e6f
     - ``ibw_top``
     - ID 0x1B57_0106 on a copy of release 1.5's build: make lint, unit, xcheck, bench PASS; metal-proof of the test change 0x06 to 0x0A PASS, metal-proof-bad saw only u_ctrl.ack_value[3] differ
     - -
     - -
     - -
     - -
     - -
     - -
     - release16_source
   * - U15
     - 15f1d34
     - ``ibw_top``
     - make bench on the merged source: 12 runs pass, review run with the live-page and coinciding-rotation cases, ecc run 7 of 7 uncorrectable reads, workload 999 and 999 beats in the worst 1,000 cycles
     - -
     - -
     - -
     - -
     - -
     - -
     - release16_source
   * - X5
     - 2a4955a
     - both
     - make synth layout, checks, hold-kinds and metal-stop-bad on the merged source in the working build: partition flow +14.3/+19.2 ps, top flow +20.5/+8.7 ps, flat +14.2/+9.1 ps (worst u_bankN/poisoned[4]), SLVT 5.5%, hold buffers 733 / 1,854, spares 1.79% and 1.86%; the stop test needed a new register (u_read.rd_data[129])
     - +20.5 (flow)
     - 0.0
     - +8.7 (flow)
     - -
     - -
     - -
     - release16
   * - U16
     - 15f1d34 with rtl/ of d973bca
     - ``ibw_top``
     - make bench with release 1.6's testbench on release 1.5's RTL: review FAIL (case A, case B at 6, 7 and 8 cycles, 160 of 320 and 136 of 240 pages stored), ecc FAIL (CNT_UNCORRECTABLE 4, expected 7); the other failing runs read ID 0x1B57_0105
     - -
     - -
     - -
     - -
     - -
     - -
     - release16_source
   * - S11
     - 15f1d34
     - both
     - make signoff from a clean checkout with an empty build folder: SIGNOFF PASS ibw_bank (29) and ibw_top (31, ``[frozen]`` 4 of 4 at each level, faults 6 of 6), own checks PASS (flat +14.2/+9.1 ps, SLVT 1.7/5.5%), 139 min beside CI6 and CI7; layouts equal X5's
     - +37.1
     - 0.0
     - +4.6
     - -
     - 0
     - 9,140
     - release16
   * - CI6
     - 15f1d34
     - both
     - ``.ci/run`` in a fresh clone with no HOME, beside S11: 24 passed, 1 failed (metal-proof-bad: the equivalence diagnosis named nine mispaired registers), 2,501 s
     - 
     - 
     - 
     - -
     - -
     - -
     - release16
   * - CI7
     - 6018f5a
     - both
     - ``.ci/run`` in a fresh clone with no HOME, beside S11, K10 and the release runs: 25 passed, 0 failed, 2,267 s; metal-proof-bad named only u_ctrl.ack_value[3]
     - 
     - 
     - 
     - -
     - -
     - -
     - release16
   * - L19
     - 15f1d34
     - ``ibw_bank``
     - signoff run --release on the S11 build: PASS 30, 9 min beside K10
     - +31.3
     - 0.0
     - +19.3
     - -
     - 0
     - 1,890
     - release
   * - K10
     - 15f1d34
     - both
     - make corner-reports SIGNOFF_CORES=4 on the S11 build, 67 min beside L19 and L20: top VDD/VSS 0.65/0.58% at SS, 0.70/0.53% at FF; partition 0.31/0.27% and 0.33/0.29%; 340.54 and 356.17 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - release
   * - L20
     - 15f1d34
     - ``ibw_top``
     - signoff run --release on the S11 build: PASS 32 (``[frozen]`` 4 of 4, mutants 28 of 30 and 18 of 20, faults 6 of 6), 103 min beside K10
     - +37.1
     - 0.0
     - +4.6
     - -
     - 0
     - 9,140
     - release
   * - Y6
     - 750570b
     - both
     - make layout at 750570b on X5's build, whose 14 layout files equal S11's: no stage redone, so the commits after 15f1d34 change nothing that make signoff builds
     - +37.1 (S11)
     - 0.0
     - +4.6 (S11)
     - -
     - 0
     - -
     - -
   * - U17
     - 15f1d34 with a hand-made change
     - ``ibw_top``
     - make bench with every live count held at 0 in ibw_alloc (a copy of surviving mutant 98 as read): 11 of 12 runs FAIL (drops for want of a row), so the drawn mutant differs from this copy; a workload check of 883 beats a count was tried beside it (12 runs pass) and not committed
     - -
     - -
     - -
     - -
     - -
     - -
     - release16_source
   * - U18
     - ac73e5c
     - ``ibw_top``
     - throwaway probes of the interface's bounds on a copy of the testbench: read gap behind an urgent flush write at most 2 cycles in every case; FAILED_BANK acknowledgement at most 1,458 edges after the acting edge (bound 1,460)
     - -
     - -
     - -
     - -
     - -
     - -
     - release16_source
   * - U19
     - d2dc09c
     - both
     - signoff --only design,bench on each level: partition bench 5 of 5 runs, top bench 12 of 12 (ecc: the bypassed double error counts CNT_UNCORRECTABLE 7), with the syndrome assertions on
     - -
     - -
     - -
     - -
     - -
     - -
     - release17
   * - U20
     - d2dc09c and 1842cc6 with a hand-made change
     - ``ibw_top``
     - top bench built on a copy of ibw_bank.sv whose syndrome register leaves out the operand's syndrome: ecc run stops on the hold register's syndrome assertion at 55,487 ns (u_bank3), with both forms of the assertions; the same copy passes the partition bench's workload, random and errors runs
     - -
     - -
     - -
     - -
     - -
     - -
     - release17
   * - X6
     - d2dc09c
     - both
     - make layout and flat-timing in the working build: partition ECO +17.9/+20.2 ps (worst ret_uncorrectable, poison flags +26 ps), top ECO +22.3/+7.2 ps, flat +17.9/+8.6 ps; top synthesis equal to release 1.6's
     - +22.3 (flow)
     - 0.0
     - +7.2 (flow)
     - -
     - -
     - -
     - release17
   * - X7
     - 7a3ce4c
     - both
     - X6 with the partition ECO's setup margin at 25 ps: one endpoint repaired (39 buffers, 21 resized, 87 nets rewired), partition ECO +24.4/+20.2 ps, top ECO +24.6/+7.4 ps, flat +24.4/+8.4 ps; metal-stop-bad stops on u_read.rd_data[129]
     - +24.6 (flow)
     - 0.0
     - +7.4 (flow)
     - -
     - -
     - -
     - release17
   * - S12
     - 917958f
     - both
     - make signoff from a clean checkout with an empty build folder: layouts as X7; ibw_bank SIGNOFF FAIL (27 passed; rtl and mutants could not read the RTL: a package function with a packed two-dimensional result and a constant over the readers' evaluation limit); stopped during the top's sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - release17
   * - CI8
     - 917958f
     - both
     - ``.ci/run`` in a fresh clone with no HOME, beside S12: 23 passed, 2 failed (signoff-ci-bank and signoff-ci-top, the RTL read of S12), 1,577 s
     - -
     - -
     - -
     - -
     - -
     - -
     - release17
   * - CI9
     - 1842cc6
     - both
     - ``.ci/run`` in a fresh clone with no HOME, beside S13: 25 passed, 0 failed, 2,186 s
     - -
     - -
     - -
     - -
     - -
     - -
     - release17
   * - S13
     - 1842cc6
     - both
     - make signoff from a clean checkout with an empty build folder: SIGNOFF PASS ibw_bank (29) and ibw_top (31, ``[frozen]`` 4 of 4 at each level, faults 6 of 6), own checks PASS (flat +24.4/+8.4 ps, SLVT 0.4/2.8%), 121 min beside CI9 and K11; layouts equal X7's (14 checksums)
     - +42.5
     - 0.0
     - +5.7
     - -
     - 0
     - 9,144
     - release17
   * - K11
     - 1842cc6
     - both
     - make corner-reports on S13's build: top drop SS 0.70/0.58%, FF 0.75/0.51% (VDD/VSS), partition SS 0.25/0.22%, FF 0.27/0.25%; power in all 340.36 / 356.10 mW; 60 min
     - -
     - -
     - -
     - -
     - -
     - -
     - release17
   * - L21
     - 1842cc6
     - ``ibw_bank``
     - signoff --release on S13's build: SIGNOFF PASS, 30 checks, 6 min
     - +28.6
     - 0.0
     - +19.6
     - -
     - 0
     - 1,929
     - release17
   * - L22
     - 1842cc6
     - ``ibw_top``
     - signoff --release on S13's build: SIGNOFF PASS, 32 checks (``[frozen]`` 4 of 4, mutants 28 of 30 and 18 of 20, faults 6 of 6), 113 min
     - +42.5
     - 0.0
     - +5.7
     - -
     - 0
     - 9,144
     - release17
   * - Y7
     - 9f81b10
     - both
     - make synth layout on X7's build: only the top's synthesis redone, no layout stage; check of the release 1.7 checksums PASS, 14 files
     - -
     - -
     - -
     - -
     - -
     - -
     - release17
   * - U21
     - fa0e47f with the RTL of 1842cc6
     - both
     - top bench and unit bench with the reference model at minor revision 0x08 and the RTL still at 0x06: top ctrl run BENCH FAIL (10 errors, "ID: minor revision 06, expected 08"), unit bench fails its reset read (read 0x1b570106, expected 0x1b570108)
     - -
     - -
     - -
     - -
     - -
     - -
     - release18
   * - U22
     - fa0e47f
     - both
     - make bench and make unit with the RTL at 0x08: 12 of 12 bench runs pass, unit PASS; metal-proof PASS and metal-proof-bad fails as expected at u_ctrl.ack_value[3] on the new placed top (test change 0x08 to 0x04)
     - -
     - -
     - -
     - -
     - -
     - -
     - release18
   * - X8
     - d188c98
     - ``ibw_top``
     - top laid out with each clock gate hung no later than its aim, on release 1.7's partition layout: hold buffers 430 after the tree, 965 at global route, 1,224 after the timing ECO (rd_data 195), flow +32.4/+8.0 ps; flat timing +24.4/+9.9 ps; signoff --only timing of the top PASS, +36.3 ps setup (SS), +5.8 ps hold (FF)
     - +32.4 (flow)
     - 0.0
     - +8.0 (flow)
     - -
     - -
     - -
     - release18
   * - X9
     - fa0e47f
     - ``ibw_top``
     - X8's netlist with release 1.7's tree script (gates hung nearest their aims): hold buffers 579 after the tree, 1,609 at global route, 1,654 after the timing ECO (rd_data 545), flow +31.0/+8.1 ps
     - +31.0 (flow)
     - 0.0
     - +8.1 (flow)
     - -
     - -
     - -
     - release18
   * - CI10
     - 9830633
     - both
     - ``.ci/run`` in a fresh clone with no HOME, beside S14: 25 passed, 0 failed, 2,373 s
     - -
     - -
     - -
     - -
     - -
     - -
     - release18
   * - S14
     - 9830633
     - both
     - make signoff from a clean checkout with an empty build folder: SIGNOFF PASS ibw_bank (29) and ibw_top (31, ``[frozen]`` 4 of 4 at each level, faults 6 of 6), own checks PASS (flat +24.4/+9.9 ps, SLVT 0.4/7.3%, hold buffers 722/1,224), 120 min beside CI10 and K12; layouts equal X8's (14 checksums), partition layout release 1.7's (its nine checksums)
     - +36.3
     - 0.0
     - +5.8
     - -
     - 0
     - 9,015
     - release18
   * - K12
     - 9830633
     - both
     - make corner-reports on S14's build: top drop SS 0.81/0.58%, FF 0.89/0.54% (VDD/VSS), partition SS 0.25/0.22%, FF 0.27/0.25%; power in all 340.23 / 355.74 mW; 60 min
     - -
     - -
     - -
     - -
     - -
     - -
     - release18
   * - L23
     - 9830633
     - ``ibw_bank``
     - signoff --release on S14's build: SIGNOFF PASS, 30 checks, 8 min
     - +28.6
     - 0.0
     - +19.6
     - -
     - 0
     - 1,929
     - release18
   * - L24
     - 9830633
     - ``ibw_top``
     - signoff --release on S14's build: SIGNOFF PASS, 32 checks (``[frozen]`` 4 of 4, mutants 28 of 30 and 18 of 20, faults 6 of 6), 104 min
     - +36.3
     - 0.0
     - +5.8
     - -
     - 0
     - 9,015
     - release18
   * - CI11
     - 6baf9fb
     - both
     - ``.ci/run`` in a fresh clone with no HOME, on an otherwise idle machine: 25 passed, 0 failed, 2,436 s
     - -
     - -
     - -
     - -
     - -
     - -
     - release18
   * - CI (landing)
     - df53efa
     - both
     - ``.ci/run`` at landing: 23 passed, 2 failed (``route-top``, ``metal-stop-bad``: no space left on device writing the routed top), 2,121 s
     - -
     - -
     - -
     - -
     - -
     - -
     - release18
   * - CI12
     - df53efa
     - both
     - ``.ci/run`` in a fresh clone with no HOME, on an otherwise idle machine with the disk cleared: 25 passed, 0 failed, 2,455 s, build folder 3.7 GB
     - -
     - -
     - -
     - -
     - -
     - -
     - release18
