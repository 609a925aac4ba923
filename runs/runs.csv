run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,cells,commit,note
sector-synth-engines,2026-12-20,scg_sector,synthesis,,,,,,376089,26158,0d3af6f,ENGINES=4 chosen; 3 gives 20280 cells but a 13-edge six-candidate release; 5 gives 30531 and 6 gives 35695
sector-place,2026-12-20,scg_sector,placement and repair,0.034,0.000,,,,452372,29230,d33f0ad,ideal clocks at the slow corner; worst path is the core_rst_n recovery check at the east edge
sector-scan-chains,2026-12-20,scg_sector,placement and repair,-1.908,-5.686,,,,453195,29335,f02f38c,three chains of 1175 flops; only the lockup latch to scan_out paths miss
sector-cts-sram-branch,2026-12-20,scg_sector,clock tree,-1.754,-5.2,0.103,,,,,uncommitted,SRAM clock pins on a buffer of their own at a far parent net; SRAM pins 0.74 ns against registers up to 2.02 ns (derated)
sector-cts,2026-12-20,scg_sector,clock tree,-1.770,-5.277,0.101,,,463596,29896,f02f38c,SRAM pins on register leaves; slow insertion 1.576 to 1.693 ns and skew 0.117 ns over registers and SRAM pins
sector-route,2026-12-20,scg_sector,filled and streamed,-1.686,-4.985,0.094,0,0,467012,30179,f02f38c,extracted slow and fast corners; all misses are the three scan_out paths; utilization 50.9%
sector-signoff-quick,2026-12-20,scg_sector,sign-off slack and electrical,-5.714,,0.077,0,0,467012,30179,f02f38c,electrical passes; slack fails only on scan_out in all modes (shift -5.714 ns)
chip_synth_1,2026-12-20,mariner_scg,synthesis,-0.19,,,,,1027754,13604,ed760f1,estimate by synthesis incl. 47 pad cells; equivalence to the RTL exit 0 with 51 boxes compared at their pins
chip_place_1,2026-12-20,mariner_scg,placement,-3.18,-239.37,0.12,0.0985,,538271,,ed760f1,east strip 250 um; timing-driven placement drew one record FIFO and half the framer west; ideal clocks
chip_place_2,2026-12-20,mariner_scg,placement,-21.70,-2859.06,0.12,0.0974,,,,ed760f1,failed: record FIFO flops fenced to the east strip left their logic outside; 15.8 mm of wire estimate
chip_place_3,2026-12-20,mariner_scg,placement,-9.95,-626.28,0.12,0.0995,,479818,,ed760f1,plain placement with east strip 250 um; sector 0 FIFO placed in the north margin
chip_place_4,2026-12-20,mariner_scg,placement,-0.88,-11.15,0.12,0.0992,,,,f746c52,east strip 330 um; chains open with receive flops; core reset sync beside the divider; only partition scan_in paths miss
chip_cts_1,2026-12-20,mariner_scg,clock tree,-0.83,-5.96,0.10,,,,,f746c52,tree built from the ports: source flops of the mux balanced to the core; latency 3.3 to 5.3 ns; gate enable check -3.75 ns
chip_cts_2,2026-12-20,mariner_scg,clock tree,-0.83,-5.97,0.10,,,,,bdde137,trees from root nets; FIFO row gates left unbuffered (fanout 34; slew 1.9 ns) found at routed timing
chip_route_1,2026-12-20,mariner_scg,detailed route,,,,0,3921,,,bdde137,router markers all on TopVia2 and TopMetal2 of the supply pad straps
chip_route_2,2026-12-20,mariner_scg,final,-0.20,-0.96,-0.02,0,0,,,fb7c178,gated trees first; own extraction; sign-off slack: recovery -0.085 ns and shift hold -1.22 ns
chip_route_3,2026-12-20,mariner_scg,final,-1.04,-9.62,-0.02,0,0,525555,20036,e43ffd6,setup margin 0.2 ns and shift hold stage; sign-off slack: hold 0.103 ns; setup misses only on partition scan_in (func_a) and partition scan_out (shift)
chip_route_4,2026-12-20,mariner_scg,final,1.80,0.00,0.06,0,0,525661,19791,1039f4a,constraints hold the partitions' scan inputs static; clk_b-side flops delayed; sign-off: shift output setup -2.13 ns and slew 3.29 ns / load 508 fF on a net that a shift hold cell stretched across the die
chip_route_5,2026-12-20,mariner_scg,final,1.80,0.00,0.06,0,0,526051,19833,62d6976,sign-off slack/electrical/clocks: hold 0.104 ns; only the partitions' scan_out into tx_data in shift misses (-2.15 ns); electrical and clocks pass but for stale pending rows
sector-signoff-full,2026-12-20,scg_sector,sign-off whole run,-5.714,,0.077,0,0,467012,30179,f02f38c,SIGNOFF FAIL; own items fail in structure (lockup latches unlisted) parasitics (46 bus-bit input nets) slack (scan_out) and the bench-based checks (cluster path bound on the RTL); DRC and LVS clean
sector-route-diodes,2026-12-20,scg_sector,filled and streamed,-1.704,-5.038,0.095,0,0,466958,30180,fb4590c,input diodes renamed without brackets; slow skew 0.126 ns and insertion 1.433 to 1.559 ns with SRAM pins
sector-signoff-quick2,2026-12-20,scg_sector,sign-off slack electrical parasitics routing antenna,-5.726,,0.077,0,0,466958,30180,fb4590c,parasitics routing antenna and electrical pass on every own item; slack fails only on scan_out
sector-lvs-drc-rebuilt,2026-12-20,scg_sector,sign-off LVS and the kit's DRC deck,,,,0,0,466958,30180,fb4590c,LVS passes; the kit's main DRC rules mark only 256 metal1_pin_Offgrid inside the threshold RAM's own layout
sector-route-rtl-9f11354,2026-12-20,scg_sector,filled and streamed,-1.744,-5.141,0.083,0,0,466617,30494,31a48aa,RTL with the scheduler fix; 26317 synthesized cells and a 2211.84 um core; slow insertion 1.656 to 1.795 ns and skew 0.139 ns with SRAM pins
sector-signoff-quick3,2026-12-20,scg_sector,sign-off slack electrical parasitics,-5.768,,0.064,0,0,466617,30494,31a48aa,electrical passes; parasitics passes on every own item; slack fails only on scan_out (func_a -1.651 func_b -2.193 shift -5.768)
sector-chain-ends-calibration,2026-12-20,scg_sector,filled and streamed,0.409,0.000,0.072,0,0,463185,30191,6dee6a5,chains end on their last flop with no lockup latch; allowance 10% gives a 2157.12 um core and 51.8%; growth measured 9.1% of synthesis
sector-chain-ends-and-size,2026-12-20,scg_sector,filled and streamed,0.546,0.000,0.084,0,0,463523,30245,2815943,allowance 9% gives a 2146.08 um core and 52.0%; no lockup latch; slow insertion 1.412 to 1.525 ns and skew 0.113 ns with SRAM pins; routed netlist equal to RTL; scan shift and reset checks pass
sector-signoff-quick4,2026-12-20,scg_sector,sign-off slack electrical parasitics routing antenna placement macros grid clocks structure,0.354,,0.058,0,0,463523,30245,2815943,eight checks pass; slack and parasitics pass every own item and fail only on their pending rows (scan_out and input nets) that hold nothing now
chip_gds_1,2026-12-20,mariner_scg,GDS,1.80,0.00,0.06,0,0,526051,19833,a666235,seal ring and fill; Activ 35.80% GatPoly 15.72% Metal2 30.74% (under 35%) of the die; whole sign-off started 19:26
chip_route_6,2026-12-20,mariner_scg,final,1.38,0.00,0.06,0,0,525675,19819,c0555e0,die re-derived for the rebuilt partition of 2155.68 x 669.06 um: 3416 x 3702 um; whole sign-off of the earlier layout stopped because the partition views changed under it
flat-timing-func_a-slow,2026-12-20,mariner_scg flat,flat timing func_a slow,-0.366,-0.366,-0.237,,,,,e1b88d2,chip routed 19:35 with partition routed 19:27; setup u_framer.open_tick_q[29] SCD from the core reset synchronizer; hold tx_data[10] output (-1.0 ns budget against tx_clk); hold TNS -2.147
flat-timing-func_a-fast,2026-12-20,mariner_scg flat,flat timing func_a fast,1.999,0.000,0.067,,,,,e1b88d2,same layouts; met
flat-timing-func_b-slow,2026-12-20,mariner_scg flat,flat timing func_b slow,1.359,0.000,0.199,,,,,e1b88d2,same layouts; met
flat-timing-func_b-fast,2026-12-20,mariner_scg flat,flat timing func_b fast,4.021,0.000,0.067,,,,,e1b88d2,same layouts; met
flat-timing-shift-slow,2026-12-20,mariner_scg flat,flat timing shift slow,-4.696,-4.696,0.328,,,,,e1b88d2,same layouts; only tx_clk output against the 10 ns tester budget misses; partition scan_out paths meet (15.29 ns)
flat-timing-shift-fast,2026-12-20,mariner_scg flat,flat timing shift fast,2.929,0.000,0.099,,,,,e1b88d2,same layouts; met
flat-skew-func_a-slow,2026-12-20,mariner_scg flat,core clock skew func_a slow,,,,,,,,e1b88d2,19381 sinks (5245 top 4x3525 partition 36 SRAM); skew 0.260 ns; with 5% OCV 0.574 ns; insertion 6.403 ns and 6.723 latest late against 6.0: fails
flat-skew-func_a-fast,2026-12-20,mariner_scg flat,core clock skew func_a fast,,,,,,,,e1b88d2,19381 sinks (36 SRAM); skew 0.086 ns; with 5% OCV 0.226 ns; insertion 2.768 ns and 2.906 latest late
flat-skew-func_b-slow,2026-12-20,mariner_scg flat,core clock skew func_b slow,,,,,,,,e1b88d2,19381 sinks (36 SRAM); skew 0.260 ns; with 5% OCV 0.574 ns; insertion 6.228 ns and 6.540 latest late against 6.0: fails
flat-skew-func_b-fast,2026-12-20,mariner_scg flat,core clock skew func_b fast,,,,,,,,e1b88d2,19381 sinks (36 SRAM); skew 0.086 ns; with 5% OCV 0.226 ns; insertion 2.687 ns and 2.821 latest late
chip_route_7,2026-12-20,mariner_scg,final,1.47,0.00,-0.00,0,0,525438,19661,5d6eb07,no segment before a lockup latch ends on a synchronizer first stage (sign-off crossings 13 of 13); GDS and whole sign-off still to run
chip-routed-netlist-checks,2026-12-20,mariner_scg,routed netlist simulation,,,,,,,,5d6eb07,clock switch A-B-A shortest pulse 4.1665 ns; 298 of 298 records; no unknown control output after reset
sector-signoff-whole,2026-12-20,scg_sector,sign-off whole run: SIGNOFF PASS,0.354,0.000,0.058,0,0,463822,30245,2815943,30 checks passed; RTL 9f11354; bench bc5aee3
chip_route_8,2026-12-20,mariner_scg,final,0.604,0.000,0.097,0,0,526394,19737,46940c6,tx_clk test-mode selection (RTL dbe87d9); falling-edge flop beside its nearest core flop; transmit hold margin; mode A setup repair after the shift padding; WNS and hold from sign-off slack (signoff_chip_slack3)
flat-timing-2,2026-12-20,mariner_scg flat,flat timing and skew every mode and corner,0.245,0.000,0.067,,,,,d15b678,chip layout 46940c6 on the sign-off's chip extraction; skew 0.240 ns (0.540 with OCV); insertion from the pad 4.558 (A) and 4.641 (B) ns
chip-signoff-whole-1,2026-12-21,mariner_scg,sign-off whole run: SIGNOFF FAIL,0.604,0.000,0.097,0,129,528900,19737,761255d,28 checks passed; drc: density (M2.j and M2Fil.h to M5Fil.h windows) and TopMetal slits on the supply pad feeds; LVS passed
chip_density,2026-12-21,mariner_scg,GDS,,,,,0,,,1fd1897,own Metal1 to Metal5 fill; the kit's density deck passes every rule on a copy (Metal2 47.99% of the die)
chip_route_9,2026-12-21,mariner_scg,final,0.604,0.000,0.097,0,0,526394,19737,523e0b7,supply pad feeds at most 28 um wide; routed with no marker; IR drop 0.245% (signoff_chip_slack4)
chip-signoff-whole-2,2026-12-21,mariner_scg,sign-off whole run: SIGNOFF FAIL,0.604,0.000,0.097,0,3,528898,19737,523e0b7,29 checks passed with --record; drc: 3 TopMetal slit markers where a pad feed merges with a same-net strap near the north corners; every density rule and LVS pass
chip_route_10,2026-12-21,mariner_scg,final,0.604,0.000,0.097,0,0,526394,19737,18f08c1,pad feeds cover or clear same-net shapes beside them; NETS and COMPONENTS identical to chip_route_9
chip-signoff-feed,2026-12-21,mariner_scg,sign-off drc lvs grid routing antenna ir slack levels,0.604,0.000,0.097,0,0,,,18f08c1,8 of 8 checks pass (drc 3 of 3 items); IR VDD 0.245%; flat timing on its parasitics unchanged
chip-routed-netlist-checks-2,2026-12-21,mariner_scg,routed netlist simulation,,,,,,,,18f08c1,clock switch 4.1665 ns and 298 of 298 records; reset 5 outputs known; scan shift 16 chains after the chain length fix (720260e)
chip-signoff-whole-4,2026-12-21,mariner_scg,whole sign-off,0.604,0.000,0.097,0,0,526394,19737,98dc826,SIGNOFF PASS with 30 checks on the layout of 18f08c1; die area goal met; 92 min
chip-pad-extraction,2026-12-21,mariner_scg,final and routed timing,0.645,0.000,0.084,0,0,526394,19737,e72088f,bond pads left out of the flow's extraction (pad nets 1.620 to 0.023 pF) and the SPEF read by the timer; layout unchanged; sign-off slack 72 of 72
chip-bond-pad-markers,2026-12-21,mariner_scg,kit deck on test pairs and pad ring strips,,,,,1234,,,cc9c7a2,1234 Pad.fR markers (recommended rule) from the kit's pad pin tab at the kit's bond pad offset; layout keeps the join; TV2.a 1072 and TV2.b 2566 from grid cuts over VDD pads found
chip-grid-pad-vias,2026-12-21,mariner_scg,final and GDS,0.640,0.000,0.290,0,0,526394,19737,1bcf4d2,no feed cuts over a VDD pad that joins on TopMetal2; 536 touching cuts to 0; east window TV2.a 72 to 0 and TV2.b 253 to 0; cells and signal nets unchanged
ci-parallel,2026-12-21,both,continuous integration,,,,,,,,65ddc2e,two lanes at 10 and 4 cores; clean clone 16 min 24 s against 30 min; 7 of 7 steps pass
release-1.0,2026-12-21,scg_sector,make signoff --release from a clean clone,0.354,0.000,0.058,0,0,463822,30245,1bcf4d2,SIGNOFF PASS 30 checks with the release bars; record 16 of 16 within 2%; layout identical to 2815943
release-1.0,2026-12-21,mariner_scg,make signoff --release from a clean clone,0.604,0.000,0.097,0,0,528898,19737,1bcf4d2,SIGNOFF PASS 31 checks with the release bars; flat setup +0.245 hold +0.067; skew 0.240; insertion 4.56/4.64; netlist checks and hand-off pass; 105 min 42 s in all
eco1,2026-12-21,mariner_scg,ECO stage on the routed release chip and its sign-off checks,0.517,0.000,0.102,0,,535609,,f312549,690 cells added 119 removed 0 moved 0 resized 1296 nets rerouted; 3 release nets between the strips buffered after coupling to new wires; flat setup +0.245 hold +0.067
ci-eco,2026-12-21,both,continuous integration,,,,,,,,8902c24,ECO bench and ECO edits added; clean clone 21 min 5 s beside the release run's start; 9 of 9 steps pass
release-1.1,2026-12-21,scg_sector,make signoff --release from a clean clone,0.354,0.000,0.058,0,0,463822,30245,dc4eb84,SIGNOFF PASS 30 checks with the release bars; record 16 of 16; layout identical to the working tree's
release-1.1,2026-12-21,mariner_scg,make signoff --release from a clean clone,0.604,0.000,0.097,0,0,528898,19737,dc4eb84,release 1.0 rebuilt: SIGNOFF PASS 31 checks; record 25 of 25 within 2%
release-1.1,2026-12-21,mariner_scg_eco1,make signoff --release from a clean clone,0.517,0.000,0.102,0,0,535609,,dc4eb84,ECO 1: SIGNOFF PASS 32 checks incl. frozen and goals (690 added 119 removed 0 moved 0 resized 1296 rerouted); flat setup +0.245 hold +0.067; netlist checks and both view sets pass; 109 min 37 s in all
chip-test-gaps,2026-12-21,mariner_scg,bench (--only lock design bench),,,,,,,,8eed572,12 of 12 runs pass with the first access after each reset and the new late-head and lone-record slot tests; 889 s
chip-test-gaps,2026-12-21,mariner_scg_eco1,bench and mutants (--only lock design bench mutants),,,,,,,,4e76077,12 of 12 runs pass; mutants 29 of 30 and 18 of 20 in control logic (were 28 and 15): 22 98 99 105 caught; 25 101 109 stay
eco2-trial,2026-12-21,scg_sector,ECO stage on a throwaway trial patch and the sign-off's timing and logic groups,0.316,0.000,0.057,0,,,,8dbd692,16 registers and 957 cone gates: 400 swept 30 repair cells 0 moved; new clock gate enable cones moved toward their inputs (-0.071 to +0.250 ns at the scaled slow corner); register comparison in one sweep over the points
eco2-congestion,2026-12-21,scg_sector,ECO stage on the release 1.2 partition patch,,,,22481,23890,,,8dbd692,10502 patch cells legalized beside their endpoints; 22481 global route overflows and 23890 detailed route violations in the queue area; led to spreading the new cells with the global placer
eco2-sector-full-cones,2026-12-21,scg_sector,ECO stage and the sign-off's timing and logic groups,0.165,0.000,0.073,0,0,,,3dfff3b,10510 cone gates: 10858 added 5531 removed 0 moved 0 resized 18837 rerouted; repair after routing and clock leaves of registers only
eco2-sector,2026-12-21,scg_sector,ECO stage and every sign-off group by --only,0.271,0.000,0.056,0,0,499680,33904,126e0c9,7815 cone gates with 773 nets from the release: 8484 added 4880 removed 0 moved 0 resized 15489 rerouted; all groups pass but mutants (24 of 30 all; 19 of 20 control); DRC and LVS clean; 17.4 mW
eco2-sector-whole,2026-12-21,scg_sector,whole sign-off run of scg_sector_eco2 with the release bars,0.271,0.000,0.056,0,0,499680,33904,fe745f0,30 checks pass incl. frozen goals mutants (27 of 30 and 19 of 20) DRC and LVS; record fails on 3 timing figures not yet written (written after by a --record run of constrained and exceptions); 23 min 18 s
eco2-chip-scan-order,2026-12-21,mariner_scg,scan shift on copies of the ECO 1 chip,,,,,,,,846a0cd,chain14 has 1386 scan flops and shifts in 1385; with the tx divider flop at the head it shifts in 1386; at the chain's end or ahead of the receive lockup the pattern comes after 1385; right after the lockup it passes at zero delay but the latch opens 1.2 ns before the flop's edge
eco2-chip-trial,2026-12-21,mariner_scg_eco2,ECO stage on a trial top patch with the release partition,,,,,0,,845,uncommitted,trial SKIPS counter and ID (not committed); 565 cells from the patch 277 repair 3 buffers; 401 swept; 0 moved; the stage's first run on the ECO 1 chip read from its DEF
eco2-chip-no-spread,2026-12-21,mariner_scg_eco2,ECO stage on the top patch of 6f6673a,,,,,183263,,,uncommitted,5866 cells from the patch 3193 repair 6332 swept 60 registers removed; new cells legalized beside their endpoints; the router stopped with 183263 violations
eco2-chip-6f6673a,2026-12-21,mariner_scg_eco2,final,-2.18,-450.96,0.06,,0,,,2f743dc,new cells spread with old ones locked; the record FIFO heads miss through the slot guard; ID read 0x5C62 since the comparison listed 16 of 83 differences
eco2-chip,2026-12-21,mariner_scg_eco2,final,-0.25,-0.89,0.01,,0,,7164,2a7b8da,top patch 1fd23c1 and partition ECO views; 5998 from the patch 1151 repair 14 leaf buffers; 6108 swept 60 removed; 0 moved 1 resized; sign-off setup -0.514 (8 endpoints) and clock slew 735 ps fail; electrical parasitics frozen structure pass; flat setup -0.876 skew 0.986; netlist checks pass
eco2-chip-closure-1,2026-12-22,mariner_scg_eco2,final,-2.181,-18.43,0.067,,,,,uncommitted,sign-off slack/clocks/electrical groups; slot guard with an adder from LATENCY; scope placement of new registers; clock slew passes
eco2-chip-closure-2,2026-12-22,mariner_scg_eco2,final,-1.301,-28.12,,,,,,c5e7595,slot guard from registers; 33 endpoints miss from enabled_q; clock slew 188 ps on 5 pins
eco2-chip-closure-3,2026-12-22,mariner_scg_eco2,final,-0.875,-7.23,,,,,,uncommitted,timing-driven spread with reused nets of the ECO 1 chip; 24 endpoints miss; clock slew 255 ps on 7 pins
eco2-chip-closure,2026-12-22,mariner_scg_eco2,final,-1.072,-2.00,0.032,,,,,this commit,timing-driven spread and whole cones; 12 endpoints miss (FIFO_PEAK read path worst); clock slew 216 ps on 5 pins
ci-628871a,2026-12-22,both,CI (.ci/run on a clean clone),,,,,,,,628871a,11 of 11 steps pass in 1932 s; chip function 1329 s at 9 cores; ECO 2 chip bench 1932 s at 2 cores; lane 19 min
eco2-chip-closure-4,2026-12-22,mariner_scg_eco2,final,-0.532,-33.82,-0.016,,,,,uncommitted,sign-off slack/clocks/electrical groups; new gates in the strip of their endpoints then a vote of their nets; new leaf buffers from the nearest parent with room; 157 endpoints miss from enabled_q; recovery shift -0.391; test_mode pad output slew 1.533 ns; clocks pass
eco2-chip-closure-5,2026-12-22,mariner_scg_eco2,final,,,,,,,,uncommitted,stage only (stage timing); no strips with the new clock rule; FIFO_PEAK path still crosses five times (-0.363 by the stage's timing)
eco2-chip-closure-6,2026-12-22,mariner_scg_eco2,global route,-3.38,,,,,,,uncommitted,judged at global route; strip of all a gate's sources else of its endpoints; framer open count to merge late count; stopped
eco2-chip-closure-7,2026-12-22,mariner_scg_eco2,final,,,,,,,,uncommitted,stage stopped at its capacitance check after the routed repair; no strips with the repairs closing the reachable ends and a 50 ps hold margin; FIFO_PEAK path -1.29 by the stage's timing
eco2-chip-closure-8,2026-12-22,mariner_scg_eco2,detailed route,,,,,96,,,uncommitted,every gate in the strip of its endpoints; 96 routing violations left at the channels' mouths; extraction refused the layout
eco2-chip-closure-9,2026-12-22,mariner_scg_eco2,detailed route,,,,,58390,,,uncommitted,unanimous endpoints then the sources' strip; stopped in detailed routing
eco2-chip-closure-10,2026-12-22,mariner_scg_eco2,final,-0.324,-1.56,-0.139,,,,,uncommitted,sign-off slack/clocks/electrical groups; only gates with all endpoints in one strip kept to it; 7 endpoints miss (enabled_q to the framer's due tick); hold between two new window registers; recovery shift -0.518; test_mode pad output slew 1.604 ns; clocks pass
eco2-chip-closure-11,2026-12-22,mariner_scg_eco2,final,-0.373,-1.84,-0.065,,,,,uncommitted,sign-off slack/clocks/electrical groups; run 10 with hold repaired after routing (255 hold buffers) and the slew check after routing; 10 endpoints miss setup from enabled_q; recovery shift -0.522; test_mode pad output slew 1.613 ns
eco2-chip-closure-12,2026-12-22,mariner_scg_eco2,final,-0.049,-0.14,-0.090,,,,,2209221,sign-off slack/clocks/electrical groups; run 11 with new registers' reset pins on new reset leaf buffers; 3 endpoints miss setup; recovery shift -0.023; hold between two new window registers; test_mode pad output net slew 1.553 ns and 2.706 ns at a mux select
eco2-chip-closure-13,2026-12-22,mariner_scg_eco2,detailed route,,,,,16,,,uncommitted,run 12 with a buffer after the test_mode pad and the fast corner's routed parasitics; 16 shorts at the pad's pin after its net was taken up; extraction refused the layout
eco2-chip-closure-14,2026-12-22,mariner_scg_eco2,final,-0.045,-0.14,0.058,,,,,this commit,sign-off slack/clocks/electrical groups; run 12 with the fast corner reading the routed extraction for the hold repair; hold and clocks pass (clock slew 84 ps); 4 endpoints miss setup (FIFO_PEAK read of sector 0); recovery shift -0.037; test_mode pad output net slew 1.559 ns
eco2-chip-closure-15,2026-12-22,mariner_scg_eco2,final,-0.212,-0.98,0.109,,,,,this commit,sign-off slack/clocks/electrical groups; run 14 with a new leaf buffer hung on a leaf with room within 400 um instead of a parent farther away; hold recovery and clocks pass; 10 endpoints miss setup (enabled_q to the framer's due tick; new window pipelines); test_mode pad output slew 1.504 ns; flat setup -0.601 skew 0.381 (passes)
release-1.2-attempt,2026-12-22,scg_sector,make signoff --release from a clean clone,,,,,,,,4b6c35d,SIGNOFF PASS 30 checks
release-1.2-attempt,2026-12-22,scg_sector_eco2,make signoff --release from a clean clone,,,,,,,,4b6c35d,SIGNOFF PASS 31 checks
release-1.2-attempt,2026-12-22,mariner_scg,make signoff --release from a clean clone,0.604,0.000,0.097,0,0,,,4b6c35d,SIGNOFF PASS 31 checks; record 25 of 25; flat passes
release-1.2-attempt,2026-12-22,mariner_scg_eco2,make signoff --release from a clean clone,,,,,,,,4b6c35d,not built: the register comparison of the ECO 1 and ECO 2 top syntheses found 927 failing points and listed 473; rerun on the same netlists it found 1864 253 and 733; the cone script refuses an incomplete list (runs/release-1.2-attempt.rst)
eco2-chip-closure-16a,2026-12-22,mariner_scg_eco2,final,-0.212,-0.98,0.109,,,,,fe7ff1c,sign-off slack/clocks/electrical/parasitics groups; new machine; whole chain rebuilt from committed files; cone list proved by the SMT solver (1141 endpoints changed); frozen list and sign-off figures as run 15; test_mode pad slew 1.504 ns
eco2-chip-closure-16b,2026-12-22,mariner_scg_eco2,detailed route (stopped),,,,,47511,,,uncommitted,global-route capacity on Metal5 taken away over the long runs of input pads' nets; first detailed route left 47511 violations against 35974 on run 16a; stopped
eco2-chip-closure-16,2026-12-22,mariner_scg_eco2,final,-0.047,-0.05,0.127,,0,,,44d6787,sign-off groups; stage extraction with the technology LEF's via resistance; routing obstructions on the two Metal5 tracks each side of the test_mode pad net's runs while the ECO routes; electrical passes; 1 endpoint misses (pipe_q[1] to pipe_q[4] through a gate kept to the west strip)
eco2-chip-closure-17,2026-12-22,mariner_scg_eco2,final,-0.0065,-0.0065,0.101,,0,,,44d6787,sign-off groups; gate strips judged after the new registers are placed by scope; 1 endpoint misses by 6.5 ps (enabled_q to u_rx_fifo.read_word_q[10]; start cells only)
eco2-chip-closure-18,2026-12-22,mariner_scg_eco2,stage (stopped),,,,,,,,uncommitted,start cells grown in place on late register-to-register paths; two grown inverters ended past their row and the stage's placement check stopped it
eco2-chip-closure-19,2026-12-22,mariner_scg_eco2,final,0.124,0.000,0.101,,0,,,this commit,sign-off groups; grown cells kept inside their rows; 4 release inverters of the receive FIFO read path grown; slack electrical clocks parasitics pass but for the pending rows of the old misses (removed); 4 cells resized 0 moved 14580 nets rerouted
ci-43e6371,2026-12-22,both,CI (.ci/run on a clean clone),,,,,,,,43e6371,11 of 11 steps pass in 896 s; chip bench without coverage and mutants 896 s at 6 cores; lane of 8 cores; the ECO 2 chip's whole sign-off ran beside it on 9 cores
eco2-chip-closure-20,2026-12-22,mariner_scg_eco2,final (not used),,,,,,,,uncommitted,chip supply rules applied at the stage's start; sweep and repair changed (8577 cells from the patch); receive FIFO path -0.141 ns by the stage's timing
eco2-chip-closure-21,2026-12-22,mariner_scg_eco2,final,0.124,0.000,0.101,,0,,,ac4335d,chip supply rules applied once the last cell stands; components and routed nets identical to run 19 (md5 of the DEF sections); every cell tied to its supplies
eco2-chip-closure-21-whole,2026-12-22,mariner_scg_eco2,whole sign-off (read while running),0.124,0.000,0.101,,,,,ac4335d,26 groups pass incl. equiv frozen grid slack electrical clocks bench coverage gatesim routing; lvs ERROR (partition ECO not signed off in this build folder); mutants FAIL (keep list names scg_clock_gate; 0 instances in the draw's design); drc ir power goals faults levels not reported at 23:40
eco2-chip-closure-22,2026-12-23,mariner_scg_eco2,final,0.237,0.000,0.096,,0,,,16048cc,new loads of 3 start registers (enabled_q among them) behind a buffer of their own before the repair; new cells may grow on late paths; flat mode A setup +0.021 ns (was -0.039) and every flat run passes; slack electrical clocks parasitics pass; 2 cells resized 0 moved 14040 nets rerouted; frozen list unchanged
eco2-chip-mutants-visible,2026-12-23,mariner_scg_eco2,signoff --only mutants,,,,,,,,9a58498,16 of 17 items; the only failure is the pending row that commit d446918 removes; 6 survivors
release-1.2,2026-12-23,all,make signoff --release from a clean clone,,,,,,,,40533e7,started 03:01; scg_sector scg_sector_eco2 mariner_scg mariner_scg_eco1 SIGNOFF PASS; flat (release and ECO 1) and the three netlist checks pass; layouts byte for byte as the working builds; ECO 2 chip sign-off still running at 07:36 (18 groups passed incl. drc lvs equiv slack; none failed) when the session ended
eco3-chip-1,2026-12-23,mariner_scg_eco3,final and sign-off groups,0.288,0.000,0.096,,0,,,e9bf166,ECO 3 stage on the ECO 2 DEF: 1224 cells from the patch; 1589 swept; 280 repair cells; slack clocks electrical parasitics frozen pass; goals 1541 added 1589 removed 2 resized 0 moved 4067 nets rerouted; flat mode A setup +0.062 ns hold +0.064 ns skew 0.361 ns; eco3-checks pass
eco3-bench,2026-12-23,mariner_scg_eco3,signoff --only lock design bench,,,,,,,,e9bf166,12 runs 18 of 18 items pass with the new flag byte and cut-fill tests
eco3-bench-old,2026-12-23,mariner_scg_eco3 (release 1.2 RTL with the ECO 3 bench),signoff --only lock design bench,,,,,,,,e9bf166,spi_frames and stopped_clock fail on flag byte 03; resets (16 cut fills) passes in zero delay
reset-cut-eco3,2026-12-23,mariner_scg_eco3,make eco3-checks (check-reset-cut),,,,,,,,98da906,512 of 512 cuts refused; 7850 pins delayed up to 1.0 ns; seeds 1 to 4; partitions as ECO 2 RTL; 745 s
reset-cut-eco2,2026-12-23,mariner_scg_eco2,make eco3-reset-cut-old,,,,,,,,98da906,must fail and does: 68 of 512 cuts refused with a later access failing (cfg_req_q left high); seeds 2 and 4 and two cuts of seed 1
release-1.2-eco2,2026-12-23,mariner_scg_eco2,signoff --release after the partition ECO's release sign-off,0.237,0.000,0.096,,0,,,58c0b6c,SIGNOFF PASS 32 checks on layouts rebuilt byte for byte (af493d29); flat pass (+0.021 ns); handoff-eco2 written; 97.28 mW; 8596 added 6577 removed 22383 nets rerouted
eco3-whole,2026-12-23,mariner_scg_eco3,whole sign-off --record,0.288,0.000,0.096,,0,,,e9bf166,SIGNOFF PASS 31 checks; drc lvs clean; IR 0.25%; 97.32 mW; figures recorded
