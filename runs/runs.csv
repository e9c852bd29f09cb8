run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-1,2026-12-23,30e2d74,vrc_slice,synthesis,6,,,,,17206,6847.9,MISS_ENTRIES=32; slack by the synthesis layout estimate; SLVT 2.7%
synth-1,2026-12-23,30e2d74,vrc_top,synthesis,1,,,,,35043,5286.8,slice as a black box; slack by the synthesis layout estimate; SLVT 2.1%
synth-1-m16,2026-12-23,30e2d74,vrc_slice,synthesis,6,,,,,11520,5700.8,MISS_ENTRIES=16 trial for sizing
synth-1-m24,2026-12-23,30e2d74,vrc_slice,synthesis,7,,,,,14182,6261.3,MISS_ENTRIES=24 trial for sizing
synth-1-m40,2026-12-23,30e2d74,vrc_slice,synthesis,1,,,,,20180,7443.3,MISS_ENTRIES=40 trial for sizing
synth-2,2026-12-23,3139c8b,vrc_slice,synthesis,3,,,,,17063,6839.2,MISS_ENTRIES=32 after the slice's reset and lookup changes; SLVT 3.4%
synth-2,2026-12-23,3139c8b,vrc_top,synthesis,6,,,,,36512,5848.3,after the top's timing rework (9597 registers); SLVT 2.7%
top-place-1,2026-12-23,3231d62,vrc_top,placement,-98,-726,,,,,,working copy ahead of 3231d62; RTL of d3e4460; planned slice abstract with estimated timing; no fences
top-place-2,2026-12-23,f082ed9,vrc_top,placement,-362,-32233,27,,,,,strip fences; slice LEF with estimated timing; repair chains cross the north row
top-place-3,2026-12-23,c461461,vrc_top,placement,32,0,27,,,,,legalise before repair; scan pins over the slice's scan pins; estimated slice timing
top-place-4,2026-12-23,c461461,vrc_top,placement,-142,-5302,25,,,,,slice's own views; RTL of 30e2d74
top-place-5,2026-12-23,c461461,vrc_top,placement,-86,-677,26,,,,,RTL of 3139c8b; worst are south slices' scan outputs
top-place-6,2026-12-23,83ebd63,vrc_top,placement,-14,-36,11,1,,46918,7713.8,port buffers kept; 1037 series buffers removed; overflow from a hand-run global route; ideal clocks
slice-place-1,2026-12-23,01b8476,vrc_slice,placement,43,0,16,,,19061,7633,MISS_ENTRIES=32; outline 115.344 x 127.98 at 52%; ideal clocks
slice-place-2,2026-12-23,945b08c,vrc_slice,placement,47,0,24,,,,8385,MISS_ENTRIES=40 in the same outline; 57% so the slice was resized
slice-place-3,2026-12-23,df6e0d7,vrc_slice,placement,54,0,25,,,,8393,outline 120.528 x 134.46 at 52%
slice-place-4,2026-12-23,46dc3e5,vrc_slice,placement,55,0,26,,,,8385,retire data register held at the pin edge
slice-place-5,2026-12-23,e90cc19,vrc_slice,placement,52,0,26,,,,8383,scan chains start and end at the pin edge
slice-place-6,2026-12-23,84f3ba9,vrc_slice,placement,66,0,25,1,,22710,8396,rows short of the pin edge and M5 straps at 2.88 um; IR estimate 0.68%; SLVT 3.0%; ideal clocks
top-place-7,2026-12-23,b687e5d,vrc_top,placement,-9,-42,10,23,,46396,7610.9,M7 pitch 4.32; closed middle channel; all series buffers removed; two last repairs; overflow from a hand-run global route; ideal clocks
top-early-1,2026-12-23,b687e5d,vrc_top,early sign-off,,,,,,46396,,SIGNOFF PARTIAL on top-place-7's DEF: lock placement exceptions constrained sdc passed
slice-place-7,2026-12-23,01aa876,vrc_slice,placement,48,0,25,0,,23018,8415,rows off the south edge too; IR estimate 0.64%; SLVT 3.3%; ideal clocks
slice-place-7-open,2026-12-23,01aa876,vrc_slice,placement,-101,-341,29,,,,,same scripts in plain OpenROAD as a check that they keep to its commands
slice-early-1,2026-12-23,01aa876,vrc_slice,early sign-off,,,,,,22548,,SIGNOFF PARTIAL on 5_place_global.def: lock placement exceptions constrained sdc passed
top-place-8,2026-12-23,aaeef6b,vrc_top,placement,-30,-3415,7,,,49394,,netlist of the current RTL (10513 flops); slice 120.528 x 134.46 placed views; shreq_ready pin at the west end of the south group; ideal clocks
top-place-9,2026-12-23,39d9bb4,vrc_top,placement,-8.5,-25,7,,,49394,,shader handshake pins and their port buffers in the middle south channel; only slice scan outputs miss; ideal clocks
top-place-10,2026-12-23,0d9bf91,vrc_top,placement,14.5,0,7,,,,,routed slice views of 23:58; ideal clocks
top-cts-1,2026-12-23,0d9bf91,vrc_top,clock tree,-368,-16398,6,,,,,root at the channel top 100 um from the pin; gates 157 ps before their registers; core_clk -77 at the arbiter gates; core_rst_n -368
top-cts-3,2026-12-23,0d9bf91,vrc_top,clock tree,-298,-856,6,,,,,roots at the pins; late gate buffers; core_clk -52 on scan outputs and shreq_ready; core_rst_n -298
top-groute-1,2026-12-24,0d9bf91,vrc_top,global route,-476,-155537,2,21,,,,slew repair on routed estimates added 15256 buffers over the slices; before repair -405 and hold -66
top-cts-4,2026-12-24,24f9953,vrc_top,clock tree,-457,-9089,5,,,,,slice views of 00:27 (insertion 310 ps at SS); mean arrival 733 ps; core_clk -87 on shreq_ready; placed +24.7
top-groute-3,2026-12-24,24f9953,vrc_top,global route,-535,-13241,-130,16,,,,setup repair only; south pins on every sixth track; hold misses of the routed estimates left to the repair after routing; core_clk -178 on fill inputs
slice-missrate-1,2026-12-24,bee6d59,vrc_slice,synthesis,6.7,,,,,20075,7435.1,fill writes into a pair whose read an entry serves; misses run 0.952 at R = 256 (was 0.922); slack by the synthesis layout estimate; SLVT 4.8%
slice-route-1,2026-12-23,5765e3c,vrc_slice,routed,34.1,0,12.0,0,0,30247,9122,SRAM clock pins on leaf nets; 45 gcell edges one track over the adjusted capacity and all with free tracks; slack on extracted wires
slice-signoff-1,2026-12-24,5765e3c,vrc_slice,sign-off,42.5,0,11.6,0,0,30247,9122,SIGNOFF FAIL: clock slew 90.8 ps at TT; scan enable slew 358 ps at SS; mutants 73.3%; a bench pending row; no record row
slice-route-2,2026-12-24,3ad9156,vrc_slice,routed,38.6,0,12.2,0,0,30378,9124,a buffer for each SRAM clock beside its leaf; scan enable slew repaired on extracted wires; slack on extracted wires
slice-signoff-2,2026-12-24,3ad9156,vrc_slice,sign-off,56.7,0,12.0,0,0,30378,9124,SIGNOFF PARTIAL with --only timing layout decks equiv structure: 18 passed; clock slew 35.5 ps at TT; IR drop 0.79%
slice-route-3,2026-12-24,ece7856,vrc_slice,routed,38.0,0,12.6,0,0,30304,9124,routed stages time their extraction through a written SPEF; flow otherwise as slice-route-2
slice-signoff-3,2026-12-24,ece7856,vrc_slice,sign-off,50.2,0,11.9,0,0,30304,9124,SIGNOFF PARTIAL with --only timing layout decks equiv structure: 18 passed; clock slew 37.2 ps at TT; IR drop 0.79%
top-route-1,2026-12-24,24ccd35,vrc_top,detailed route,,,,16,14585,59471,,did not close: 2304 after seven rounds in the spine at x 350 to 400 um; final check adds 10938 shorts of the channel rails against the slice edges; extraction refused it; filled and merged to GDS as routed
flat-1,2026-12-24,8ee4d27,vrc_top,flat timing,-436.9,-12096.2,-47.6,,,,,top final of 01:12 (routed and filled without repair; extracted past its 977 shorts with FLAT_ALLOW_FAULTS) linked with slice-route-3; FAIL in both modes at SS and FF; 21 setup (SS) and 84 hold (FF) endpoints fail across slice boundaries; flat equals the slice views within 0.6 ps
top-signoff-1,2026-12-24,665fa53,vrc_top,sign-off,-451.5,,-52.5,,,59471,,stopped before DRC ended; FAIL on slack electrical parasitics lvs crossings structure and an ir error (feed points off the straps)
top-route-2,2026-12-24,92727d3,vrc_top,detailed route,,,,81335,7549,,,rails one site off the slices; M2 to M4 cut by 0.5 0.3 0.3 in global routing overflowed and was taken out again
top-eco-1,2026-12-24,92727d3,vrc_top,routed repair,-65,-1538,-3,,5903,,,5868 hold buffers and an incremental route on extracted wires; core_rst_n -388 aside; not filled or signed off
top-place-11,2026-12-24,3338deb,vrc_top,placement,-53.0,-137.7,14.1,,,,,spine 60 um with west and east margins (die 545.616 x 364.23); five core chains of 2092; slice scan outputs miss; ideal clocks
top-groute-4,2026-12-24,3338deb,vrc_top,global route,-36.9,-811.1,-0.0,15,,,,as top-place-11; M4 20% and M6 18% used; slew over 320 ps on 9 south input nets driven across a slice by the outside driver
top-route-3,2026-12-24,3338deb,vrc_top,detailed route,,,,,60,,,as top-place-11; 46 of the 60 are M6 shorts of south M7 pins against the slices' obstruction; 113 s on five threads
top-place-12,2026-12-24,4856b33,vrc_top,placement,-70.0,-503.2,16.7,,,,,south strip of three rows with each south pin's buffer above its pin; all ports buffered; ideal clocks
top-cts-5,2026-12-24,4856b33,vrc_top,clock tree,-155.0,-3128.2,6.4,,,,,slices 4.5 to 15.5 ps after the top's mean of 673.0 ps at SS; worst on slice scan inputs
top-groute-5,2026-12-24,4856b33,vrc_top,global route,-123.1,-4184.8,-0.5,0,,,,no slew miss; worst on slice scan inputs from the north pins (func mode budget of 470 ps)
top-route-4,2026-12-24,4856b33,vrc_top,detailed route,,,,,0,,,as top-groute-5; no violation after five rounds in 117 s on five threads
top-place-13,2026-12-24,1bd233f,vrc_top,placement,17.8,0,16.5,,,,,no setup timing on scan ports in func mode; ideal clocks
top-cts-6,2026-12-24,1bd233f,vrc_top,clock tree,-32.1,-1782.7,6.4,,,,,worst on miss-arbiter clock-gate enables from shreq_ready
top-groute-6,2026-12-24,1bd233f,vrc_top,global route,-0.0,-0.0,-19.8,0,,,,core_clk; hold misses on fill router inputs at FF; core_rst_n reads -73 ps in the flow only (bound taken before wires)
top-route-5,2026-12-24,1bd233f,vrc_top,detailed route,,,,,0,,,141 s on five threads
top-eco-2,2026-12-24,1bd233f,vrc_top,routed repair,3.8,0,5.0,,0,57731,,472 hold buffers for 363 missed ends then three setup rounds on extracted wires; filled (1984556 fillers and 13671 taps); SLVT 7.3%; same figures as the trial in a second build folder
slice-signoff-4,2026-12-24,dce4f80,vrc_slice,sign-off,50.2,0,11.9,,0,30304,9124,SIGNOFF PASS with --record (27 checks); the run before it failed only record (bench figures missing from runs/signoff.csv)
top-eco-3,2026-12-24,dce4f80,vrc_top,routed repair,7.9,0,5.2,,0,57731,,miss-arbiter gates up to four buffers later (the setting that aa3a4a6 committed) (top-cts -2.3 ps); constraints read before the extracted wires; 680 hold buffers
flat-2,2026-12-24,1bd233f,vrc_top,flat timing,-8.7,-28.5,5.0,,,,,on top-eco-2: FAIL at func SS on miss-arbiter clock-gate enables from shreq_ready; shift and FF pass
flat-3,2026-12-24,dce4f80,vrc_top,flat timing,-9.9,-356.7,5.3,,,,,on top-eco-3: FAIL at func SS on 55 ends from shreq_ready to miss-arbiter request registers behind three hold buffers; the flow's port reference stood 18 ps off; shift and FF pass
top-signoff-2,2026-12-24,dce4f80,vrc_top,sign-off,,,,,,57731,,on top-eco-3; stopped after 30 min for the better layout of top-eco-4: lock size structure design equiv rtl bench coverage had passed
top-eco-4,2026-12-24,aa3a4a6,vrc_top,routed repair,10.1,0,4.9,,0,58710,,extracted wires read before the constraints; 321 hold buffers; three setup rounds; filled; SLVT 4.7%
flat-4,2026-12-24,aa3a4a6,vrc_top,flat timing,7.7,0,4.2,,,,,on top-eco-4 with the slice of ece7856: PASS in func and shift at SS and FF
top-signoff-3,2026-12-24,aa3a4a6,vrc_top,sign-off,6.8,0,0.8,,0,58702,8872,FAIL with 22 passed: clocks (port skew 96.8 ps against 46.9; clock slew 69.1 ps at TT on 5 hclk pins) and crossings (scan inputs); IR feed points on the wrong strap of each pair; lvs parasitics slack electrical failed only on stale pending rows; drc routing lvs clean; 469.8 mW at TT
top-ir-1,2026-12-24,bbe49c2,vrc_top,sign-off ir,,,,,,,,--only ir on top-eco-4 with feed points on their own straps: 1.80% VDD and 1.96% VSS against 1.5% at u_slice2; slice plus top 2.59% and 2.72% against 2.5%; crossings pass 9 of 9 in the same run
top-cts-7,2026-12-24,8eff7b7,vrc_top,clock tree,,,,,,,,trial without late gates: 26 of 27 miss-arbiter gate enables from shreq_ready missed by up to 83.6 ps after repair; index input gates +1.7 and +4.2 ps
top-trial-b3,2026-12-24,b4ef5e4,vrc_top,routed repair,11.6,0,5.1,,0,,,shreq_ready off the gate enables; three gates one late buffer; eleven clock leaves resized; old grid
top-ir-grid,2026-12-24,af1afb9,vrc_top,floorplan IR,,,,,,,,the router's own analysis on the floorplan with the slices' power alone: 13.5/17.6 mV (VDD/VSS) on the old grid and 8.2/10.5 mV with M8 and M9 at 1.9 um on 6 and 12.5 um pitches
top-trial-b4,2026-12-24,af1afb9,vrc_top,routed repair,61.1,0,5.0,,0,,,new grid; three gates one late buffer; six leaf resizes; the clean run at 8eff7b7 rebuilt this layout byte for byte
slice-signoff-5,2026-12-24,8eff7b7,vrc_slice,sign-off,50.2,0,11.9,,0,30304,9124,clean make signoff: SIGNOFF PASS with --record (28 checks); slice testbench counted; mutants 29 of 30 and 19 of 20; 14 min on ten jobs
flat-5,2026-12-24,8eff7b7,vrc_top,flat timing,38.0,0,5.2,,,,,clean make signoff: PASS in func and shift at SS and FF; no failing endpoint across a slice boundary
own-5,2026-12-24,8eff7b7,both,own checks,,,,,,,,clean make signoff: scan shift 38 chains PASS; X check PASS; SLVT slice 1.8% top 11.8%; top floorplan 0 faults; slice floorplan FAIL on utilization 56.9% of the core at the final layout against 53% within 3%
ci-trial-3,2026-12-24,78edd98,both,CI,,,,,,,,fresh clone with four threads under load: 9 of 10 steps passed in 21 min; the withdrawn-macro step asked CI's placed top for a final netlist (fixed in 6b03880)
top-signoff-4,2026-12-24,8eff7b7,vrc_top,sign-off,67.2,0,4.3,,0,,,clean make signoff on the layout of top-trial-b4; unfinished at landing: slack passed at every mode and corner (hold +11.2 at SS and +4.3 at FF); DRC LVS equivalence bench coverage and mutants (29 of 30 and 18 of 20) passed; IR 1.25% VDD and 1.15% VSS (failed only on its stale pending row); electrical failed on 16 AHB scan-enable pins at 353.8 ps of slew at SS; clocks not finished
eco-trial-1,2026-12-24,7a8753c,vrc_top,ECO,10.5,0,4.8,,0,,,repair_design -case_ports -slew_margin 5 in the first ECO round: 1775 buffers in 1742 nets and 1486 resized; setup -62.0 after round 1; not committed (runs/top_scan_slew.rst)
eco-trial-2,2026-12-24,46fd40d,vrc_top,ECO,61.0,0,5.0,,0,,,scan trees alone: five BUFx4f on the scan_en and scan_mode trees; flow figures as before
top-elec-1,2026-12-24,46fd40d,vrc_top,sign-off electrical and clocks,,,,,,,,on eco-trial-2: electrical passes every slew item (worst 283 ps at SS against 320) and clocks pass port skew and clock slew; each failed only on its stale pending rows
slice-missrate-layout-1,2026-12-24,,vrc_slice,sign-off,65.6,0,11.5,,0,20805,5435.6,write on arrival of attempt 1 (a trial) taken onto 7a8753c and laid out in a build folder of its own: SIGNOFF FAIL on mutants 25 of 30 (four survivors in the new logic) and on the record check; utilization 57.8% final (runs/slice_miss_rate_window.rst)
top-clocks-1,2026-12-24,8eff7b7,vrc_top,sign-off clocks,,,,,,,,signoff --only clocks on the layout of 8eff7b7 (top-trial-b4): port skew and clock slew pass at every corner in both modes; failed only on the two pending rows that the clock-tree rework had made stale
slice-hold-cells-1,2026-12-24,,vrc_slice,final,34.3,0,12.0,,,,,hold repair with the HB delay cells (a trial): 7280 delay cells for 7119 buffers; utilization 56.3% final against 56.9%; not merged (runs/slice_utilization.rst)
slice-hold-scan-1,2026-12-24,,vrc_slice,final,31.1,0,8.5,,,,,SI pins repaired with 6 ps of hold margin and other ends with 12 (a trial): 6450 hold buffers against 7119; utilization 56.7% final; not merged (runs/slice_utilization.rst)
ci-trial-4,2026-12-24,d7c46f5,both,CI,,,,,,,,fresh clone with four threads beside the clean run's top sign-off: 10 of 10 steps passed in 1215 s
slice-signoff-6,2026-12-24,ba8d641,vrc_slice,sign-off,50.2,0,11.9,,0,30304,9041,clean make signoff clean-2: SIGNOFF PASS with --record (28 checks); layout identical to clean-1; mutants 29 of 30 and 19 of 20; IR 0.794% and 0.758%; 13 min on ten jobs
top-signoff-5,2026-12-24,ba8d641,vrc_top,sign-off,67.8,0,4.0,,0,59359,9133.2,clean make signoff clean-2: SIGNOFF PASS with --record (29 checks); port skew 31.6 ps at SS; clock slew 56.5 ps at TT; IR 1.254% and 1.147%; mutants 29 of 30 and 18 of 20; coverage 100%; 2 h 48 min on ten jobs
flat-6,2026-12-24,ba8d641,vrc_top,flat timing,38.0,0,5.2,,,,,clean make signoff clean-2: PASS in func and shift at SS and FF
own-6,2026-12-24,ba8d641,both,own checks,,,,,,,,clean make signoff clean-2: scan shift 4 and 38 chains PASS; X check PASS; SLVT slice 1.8% top 11.8%; top floorplan 0 faults; slice floorplan FAIL on utilization 56.9% at the final layout (slice SLVT and top floorplan run after by the same targets)
ir-sum-1,2026-12-24,ba8d641,both,IR sum,,,,,,,,clean make signoff clean-2: scripts/check_ir_sum.py PASS: VDD 0.794% + 1.254% = 2.048%; VSS 0.758% + 1.147% = 1.905% against 2.5%
clean-2,2026-12-24,ba8d641,both,make signoff,,,,,,,,fresh clone and empty build: both levels SIGNOFF PASS; own checks pass but the slice's utilization; 11594 s in all
handoff-2,2026-12-24,ba8d641,both,hand-off,,,,,,,,make handoff on the clean-2 build: 29 views and their checks in 411 s; timing models against flat timing PASS within 10 ps
bench-netlist-2,2026-12-24,ba8d641,vrc_top,netlist bench,,,,,,,,make bench-netlist on the clean-2 final netlists: 1.0000 triangles per clock; lookup latency 8; retire latency 9
withdrawn-2,2026-12-24,ba8d641,both,withdrawn macro,,,,,,,,make check-withdrawn on the clean-2 build: 63 files; none names fakeram_256x128
slice-hold-scan-2,2026-12-24,,vrc_slice,final,26.2,0,4.4,,,,,no hold margin at SI pins beyond the 8 ps uncertainty and 12 ps elsewhere (a trial): 4817 hold buffers; utilization 55.8% final (inside 53% within 3%); not merged as such; the main line carries the change as 15e14bf (runs/slice_utilization.rst)
flat-hold-scan-2,2026-12-24,,vrc_top,flat timing,26.2,0,4.4,,,,,flat timing with eight slices of slice-hold-scan-2 and a top laid out on them: PASS in func and shift at SS and FF
slice-signoff-hold-scan-2,2026-12-24,,vrc_slice,sign-off,38.0,0,3.9,,0,,5115.5,sign-off of slice-hold-scan-2 without --record: every check passes but record (cell area 5115.5 against the recorded 5295.2); not merged
slice-signoff-7,2026-12-24,15e14bf,vrc_slice,sign-off,38.0,0,3.9,,0,28008,8860.8,clean make signoff clean-3: SIGNOFF PASS with --record (28 checks); 4817 hold buffers; utilization 55.8%; port skew 7.7 ps; clock slew 37.1 ps; IR 0.794% and 0.758%; mutants 29 of 30 and 19 of 20; 14 min on ten jobs
top-signoff-6,2026-12-24,15e14bf,vrc_top,sign-off,45.1,0,2.5,,0,57681,8862.0,clean make signoff clean-3: SIGNOFF FAIL on clocks: clock slew 66.65 ps at TT against 60 (13 hclk pins of the AHB slave's read-data and held registers); every other check passes (28): port skew 28.4 ps at SS; IR 1.254% and 1.148%; mutants 29 of 30 and 18 of 20; coverage 100%; misses 0.9575 0.8909 0.7139; 3 h 1 min on ten jobs (runs/top_hclk_tree.rst)
flat-7,2026-12-24,15e14bf,vrc_top,flat timing,26.2,0,4.4,,,,,clean make signoff clean-3: PASS in func and shift at SS and FF; worst hold inside a slice
own-7,2026-12-24,15e14bf,both,own checks,,,,,,,,clean make signoff clean-3: scan shift 4 and 38 chains PASS; X check PASS; SLVT slice 1.6% top 12.3%; floorplan slice 0 faults (utilization 55.8%); floorplan top 0 faults (69.5%)
ir-sum-2,2026-12-24,15e14bf,both,IR sum,,,,,,,,clean make signoff clean-3: scripts/check_ir_sum.py PASS: VDD 0.794% + 1.254% = 2.048%; VSS 0.758% + 1.148% = 1.906% against 2.5%
clean-3,2026-12-24,15e14bf,both,make signoff,,,,,,,,fresh clone and empty build: slice SIGNOFF PASS; top SIGNOFF FAIL on clock slew (66.65 ps at TT); every own check passes; 12078 s in all
ci-trial-5,2026-12-25,15e14bf,both,CI,,,,,,,,fresh clone with four threads beside the top's sign-off and two trial runs: 10 of 10 steps passed in 1050 s
slice-missrate-4,2026-12-24,,vrc_slice,synthesis,1.4,,,,,20912,7539.6,data-store pair w[0] xor s[0] and an entry freed on its arrival write (attempt 3 as a trial; the main line carries its RTL as 78d40c5); misses 0.965 0.914 0.811 of the rule at R = 256 100 48; signoff --only design bench PASS; slack by the synthesis estimate (runs/slice_miss_rate_window.rst)
slice-mut-woa-1,2026-12-24,,vrc_slice,mutants,,,,,,,,signoff --only design bench mutants on the write-on-arrival RTL of attempt 1 (a trial): mutants FAIL 25 of 30 and 18 of 20 (runs/slice_mutants_write_on_arrival.rst)
slice-mut-woa-3,2026-12-24,,vrc_slice,mutants,,,,,,,,fill-write tests in the slice testbench and the entry-cycle check in the misses run (a trial on attempt 1): PASS 29 of 30 and 19 of 20; lines and branches 98.2%
slice-mut-mr3-c3,2026-12-25,,vrc_slice,mutants,,,,,,,,tests for the pair map and earlier free (attempt 3 as a trial; the main line carries this RTL and its tests as 78d40c5): PASS 30 of 30 and 19 of 20; lines 98.2% branches 97.4%; one survivor (field gate reset term) argued equivalent
top-mut-mr3-c2,2026-12-25,,vrc_top,mutants,,,,,,,,entry-cycle floor of 8 edges (attempt 3 as a trial; the main line carries it as 78d40c5): bench 16 of 16; misses 0.9646 0.9141 0.8108; mutants 29 of 30 and 18 of 20
slice-missrate-layout-3,2026-12-25,,vrc_slice,sign-off,45.5,0,4.1,,0,29764,9027.8,attempt 3 laid out with the flow of 15e14bf (the RTL and tests that the main line carries as 78d40c5): every check passes but record (synth cells and wire length against the main line's figures); mutants 30 of 30 and 19 of 20; utilization 56.8% final (outside 53% within 3%); not merged then (runs/slice_miss_rate_window.rst)
handoff-3,2026-12-25,15e14bf,both,hand-off,,,,,,,,make -k handoff on the clean-3 build: views of both levels PASS against the layout; model against flat timing FAIL at func SS into slices (model 107.2 ps against flat 121.5; -14.3 against 10); every other mode and corner within 0.1 ps; no manifest
bench-netlist-3,2026-12-25,15e14bf,vrc_top,netlist bench,,,,,,,,make bench-netlist on the clean-3 final netlists: 1.0000 triangles per clock; lookup latency 8; retire latency 9
withdrawn-3,2026-12-25,15e14bf,both,withdrawn macro,,,,,,,,make check-withdrawn on the clean-3 build: 63 files; none names fakeram_256x128
top-hclk-1,2026-12-25,475d8bd,vrc_top,final,14.1,0,5.1,,0,,,hclk tree in the strip beside its registers on the clean-3 slice (a trial in a build folder of its own): no clock leaf over 50 ps at SS; worst clock pin 48.4 ps at SS on extracted wires (runs/top_hclk_tree.rst)
flat-hclk-1,2026-12-25,475d8bd,vrc_top,flat timing,14.1,0,3.9,,,,,flat timing with the eight clean-3 slices and the top of top-hclk-1: PASS in func and shift at SS and FF
top-hclk-signoff-1,2026-12-25,475d8bd,vrc_top,sign-off,22.4,0,0.5,,,,,signoff --only clocks slack electrical on top-hclk-1: all PASS; clock slew 37.4 ps at TT; port skew 34.9 ps at SS; worst hold fill_data[43] input at FF; 72 min on ten jobs; other checks not run
ci-trial-6,2026-12-25,792ab06,both,CI,,,,,,,,fresh clone with four threads on an idle machine: 10 of 10 steps passed in 904 s
slice-portbuf-place-1,2026-12-25,0500b19,vrc_slice,final,51.3,0,4.5,,0,,8987,port buffers for the 38 inputs that buffer_ports skipped added at detailed placement (a worktree change on 0500b19 not committed): utilization 56.1% outside the band; not kept (runs/handoff.rst)
slice-portbuf-1,2026-12-25,641920d,vrc_slice,final,26.2,0,4.4,,0,,8932,31 port buffers at the pins of inputs whose wire ran over 20 um added in the ECO stage on the clean-3 slice; utilization 55.8%; largest input capacitance in the SS model 3.8 fF (was 21.3)
top-portbuf-1,2026-12-25,641920d,vrc_top,final,64.0,0,5.2,,0,,,top laid out on slice-portbuf-1 in 388 s on four threads
flat-portbuf-1,2026-12-25,641920d,vrc_top,flat timing,26.2,0,4.4,,,,,flat timing on top-portbuf-1 and its slices: PASS
handoff-portbuf-1,2026-12-25,641920d,both,hand-off,,,,,,,,make handoff on top-portbuf-1: views pass; model against flat timing PASS within 0.1 ps in every mode and corner; manifest of 29 files written
top-holdmargin-1,2026-12-25,90741e6,vrc_top,final,64.0,0,10.0,,0,,,top-portbuf-1 with the ECO's hold repaired to 10 ps: 419 hold buffers (68 before); utilization 69.5%; SLVT 9.3%
flat-holdmargin-1,2026-12-25,90741e6,vrc_top,flat timing,26.2,0,4.4,,,,,flat timing on top-holdmargin-1: PASS; worst hold inside the top 10.0 ps at FF
ci-trial-7,2026-12-25,2ee7436,both,CI,,,,,,,,fresh clone with four threads at nice 10 beside the clean run clean-5 (ten jobs): 10 of 10 steps passed in 2790 s; the sign-off function checks took 2774 s of it under that load
slice-signoff-9,2026-12-25,90741e6,vrc_slice,sign-off,38.0,0,3.9,,0,28034,5118.2,clean-5: SIGNOFF PASS 28 checks on the slice with ECO port buffers; port skew 7.7 ps; clock slew 37.1 ps; IR 0.794% and 0.758%; mutants 29 of 30 and 19 of 20
own-9,2026-12-25,90741e6,both,own checks,,,,,,,,clean-5: scan shift through 4 and 38 chains; X-check; flat timing; SLVT 1.6% and 9.3%; floorplan checks at 55.8% and 69.5%: all PASS
flat-9,2026-12-25,90741e6,vrc_top,flat timing,26.2,0,4.4,,,,,clean-5: flat timing PASS; worst hold inside the top 10.0 ps at FF
top-signoff-8,2026-12-25,90741e6,vrc_top,sign-off,,,,,,,,clean-5: stopped after 5486 s when the kernel ended the sign-off process for lack of memory beside clean-4's top sign-off; 13 checks had passed (lock to lvs; mutants 29 of 30 and 18 of 20); slack clocks electrical IR DRC and routing did not run
bench-netlist-4,2026-12-25,90741e6,vrc_top,netlist bench,,,,,,,,make bench-netlist on the clean-5 build: 1.0000 triangles per clock; lookup latency 8; retire latency 9
withdrawn-4,2026-12-25,90741e6,both,withdrawn macro,,,,,,,,make check-withdrawn on the clean-5 build: 63 files; none names fakeram_256x128
clean-5,2026-12-25,90741e6,both,make signoff,,,,,,,,fresh clone and empty build beside clean-4: slice SIGNOFF PASS and every own check passing; the top's sign-off was ended by the kernel for lack of memory after 5486 s (runs/clean_signoff.rst)
top-hooks-1,2026-12-25,a9c3039,vrc_top,final,14.1,0,5.1,,0,,,top laid out again on the clean-4 slice after the tool's own options moved into the hooks: final DEF netlist and ECO database byte for byte those of clean-4; the GDS differs only in its time stamps (1932 bytes in the 161 structure headers)
slice-missrate-area-0,2026-12-25,,vrc_slice,final,34.6,0,4.6,,0,,9097,attempt 3 taken onto 114100b and laid out (a trial): utilization 56.8% and a scan enable net on 66 flops fail the floorplan check; 5478 hold buffers (runs/slice_miss_rate_window.rst)
slice-missrate-area-1,2026-12-25,,vrc_slice,final,37.9,0,4.6,,0,,9037,attempt 3 with a BUFx12f at each SRAM clock (a trial): 4388 hold buffers; cell area 5291.2 um2; utilization 56.4% still outside the band
slice-missrate-area-2,2026-12-25,,vrc_slice,final,20.8,0,2.1,,0,,8818,attempt 3 with hold repair padding only missed ends; scan stitches at 2 ps; scan enable tree held (a trial): 1628 hold buffers; cell area 5073.2 um2; utilization 55.1%; floorplan check passes (widest scan enable net 33)
slice-missrate-area-2-signoff,2026-12-25,,vrc_slice,sign-off,39.9,0,1.2,,0,26103,5004.3,make signoff-slice on area-2 without --record (four jobs): every check passes but record (cell area 5004.3 synth cells 20904 and wire length 2.69e5 against the main line's figures); mutants 30 of 30 and 19 of 20; port skew 19.6 ps; IR 0.797% and 0.759%; not merged
slice-signoff-8,2026-12-25,0500b19,vrc_slice,sign-off,38.0,0,3.9,,0,28008,5115.5,clean-4: SIGNOFF PASS 28 checks; the layout and figures of slice-signoff-7; port skew 7.7 ps; clock slew 37.1 ps; IR 0.794% and 0.758%; mutants 29 of 30 and 19 of 20; coverage 98.2% of lines and branches
top-signoff-7,2026-12-25,0500b19,vrc_top,sign-off,22.4,0,0.5,,0,57887,8939.4,clean-4: SIGNOFF PASS 29 checks; clock slew 37.4 ps at TT; port skew 34.9 ps at SS and 20.0 at FF on core_clk and 6.6 ps on hclk; IR 1.255% and 1.149%; mutants 29 of 30 and 18 of 20; coverage 100%; 484.1 mW; misses 0.9575 0.8909 and 0.7139 of the rule; worst hold fill_data[43] at FF
flat-8,2026-12-25,0500b19,vrc_top,flat timing,14.1,0,3.9,,,,,clean-4: flat timing PASS in func and shift at SS and FF; +14.0 ps hold at SS
own-8,2026-12-25,0500b19,both,own checks,,,,,,,,clean-4: scan shift through 4 and 38 chains; X-check; flat timing; SLVT 1.6% and 9.4%; floorplan checks at 55.8% and 69.5%: all PASS
ir-sum-3,2026-12-25,0500b19,both,IR sum,,,,,,,,clean-4: VDD 0.794% + 1.255% = 2.049%; VSS 0.758% + 1.149% = 1.907%; at most 2.5%: pass
clean-4,2026-12-25,0500b19,both,make signoff,,,,,,,,fresh clone and empty build: SIGNOFF PASS at both levels and every own check passing in 11484 s on ten jobs; its top sign-off ran beside clean-5 part of the time (runs/clean_signoff.rst)
handoff-4,2026-12-25,0500b19,both,hand-off,,,,,,,,make -k handoff on the clean-4 build (331 s on three threads): views pass against the layout at both levels; model against flat timing PASS within 0.1 ps in every mode and corner; manifest of 29 files written (runs/handoff.rst)
bench-netlist-5,2026-12-25,0500b19,vrc_top,netlist bench,,,,,,,,make bench-netlist on the clean-4 build: 1.0000 triangles per clock; lookup latency 8; retire latency 9
withdrawn-5,2026-12-25,0500b19,both,withdrawn macro,,,,,,,,make check-withdrawn on the clean-4 build: 63 files; none names fakeram_256x128
ci-trial-8,2026-12-25,e499f98,both,CI,,,,,,,,fresh clone with four threads and an empty home beside one top sign-off run (eight jobs): 10 of 10 steps passed in 922 s
top-portbuf-signoff-1,2026-12-25,90741e6,vrc_top,sign-off,63.1,0,5.5,,,,,signoff --only slack clocks electrical (eight jobs) on top-holdmargin-1: slack PASS with hold +5.5 ps at FF (u_slice1/miss_index[0] into the miss arbiter); clocks PASS (slew 39.4 ps; port skew 34.1 ps); electrical FAIL on 10 slice scan_mode pins at up to 799.7 ps against 319.9 at SS
top-scanport-1,2026-12-25,,vrc_top,final,,,,,,,,the changes of top-holdmargin-1 with a buffer at the scan_mode pin before repair (a worktree change not committed): repair built no tree behind it and the ECO still left the net to the eight slices over 290 ps; not kept
slice-area-flow-0,2026-12-25,78d40c5,vrc_slice,final,34.8,0,4.6,,0,,9097,flow of the main line on the slice of 78d40c5: 5482 hold buffers; cell area 5351.3 um2; utilization 56.8% and a scan enable net of 66 flops fail the floorplan check (runs/slice_area_flow.rst)
slice-area-flow-1,2026-12-25,a67e564,vrc_slice,final,40.9,0,2.1,,0,,8807,BUFx12f at the SRAM clocks; hold repair of missed ends only with 2 ps at the stitches; scan enable tree held with its nets; six ECO port buffers: 1638 hold buffers; utilization 55.0%; sign-off electrical FAIL on 13 scan enable pins at 0.5648 ns against 0.32 (stopped there)
slice-area-flow-2,2026-12-25,7081c6e,vrc_slice,final,20.8,0,2.1,,0,,8818,as -1 with only the scan enable buffers held: 1628 hold buffers; cell area 5073.2 um2; utilization 53.2% placed and 55.1% final; floorplan check passes (widest scan enable net 33)
slice-area-flow-2-signoff,2026-12-25,7081c6e,vrc_slice,sign-off,39.9,0,1.2,,0,26104,5004.4,signoff run on slice-area-flow-2 without --record (six jobs): every check passes but record (cell area 5004.4 synth cells 20904 and wire length 2.69e5 against the main line's figures); lock not applicable in the worktree; mutants 100% and control 95%; port skew 19.6 ps; IR 0.797%; worst hold a scan stitch at +1.2 ps
slice-scanmargin-1,2026-12-25,3a00229,vrc_slice,final,17.7,0,5.1,,0,,,the slice of 78d40c5 with the area flow and 5 ps of hold kept at the scan stitches (2 before): 55.5% of the core at the final layout (check-floorplan-slice on final.def)
slice-scanmargin-1-signoff,2026-12-25,3a00229,vrc_slice,sign-off,65.2,0,4.0,,0,27044,5067.2,signoff run on slice-scanmargin-1 without --record (five jobs): every check passes but record (setup 65.2 ps synth cells 20904 and wire length 2.69e5 against the recorded figures); mutants 100% and control 95%; lines and branches 100%; IR 0.796%; 59.21 mW
top-broadcast-1,2026-12-25,,vrc_top,eco,,,,,,,,release 1.0's netlist and slice views with a hub driving four column buffers on each of 241 slice broadcast nets (a worktree change): the routed scan_en trunk of 418 um gave 460 ps at its far column and the ECO's scan-tree repair stopped at a held buffer (RSZ-3006)
top-broadcast-2,2026-12-25,,vrc_top,eco,30.8,0,10.1,,0,,,as -1 with a branch buffer for each half (a worktree change) and the ECO hold target at 10 ps: worst tree slew at the slices 205.9 ps (fill_data[57] of slice 3); scan_mode 193.0 ps
top-broadcast-3,2026-12-25,4b654f0,vrc_top,eco,46.0,0,13.5,1,0,,,the top flow of 4b654f0 on release 1.0's netlist and slice views: reset copies placed at their slices and the ECO hold target at 14 ps; 2783 ECO hold buffers; worst tree slew 206.1 ps in both modes; setup +82.0 ps at placement (release 1.0 +47.1)
top-broadcast-3-signoff,2026-12-25,4b654f0,vrc_top,sign-off,,,6.6,,,,,signoff --only slack electrical clocks (six jobs) on top-broadcast-3: slack PASS with hold +6.6 ps at func FF; electrical FAIL on broadcast_240_branch_0/A (the scan_mode tree 160 um from its hub) at 0.3723 ns against 0.32 in every mode and corner; clocks not read (stopped when the next trial overwrote the layout)
top-broadcast-4,2026-12-25,,vrc_top,eco,17.8,0,13.8,,0,,,as -3 with repeaters every 70 um at most from hub to branch (533) and the ECO check on every tree input (a worktree change): worst 310.2 ps at u_slice5/scan_mode after legalisation moved its column buffer 40 um along the crowded middle row
top-broadcast-5,2026-12-25,effd060,vrc_top,eco,27.2,0,13.6,1,0,,,the top flow of effd060 on release 1.0's netlist and slice views: each tree on a row of its own in the spine; worst slew 184.5 ps over every tree pin; 1841 ECO hold buffers
clean-6,2026-12-25,e8273a4,both,make signoff,,,,,,,,make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record from a fresh clone: stopped by hand during the slice's sign-off once top-broadcast-3-signoff showed the scan_mode tree's branch at 372 ps; no figure kept
ci-trial-9,2026-12-25,effd060,both,ci,,,,,,,,.ci/run from a fresh clone with an empty home and THREADS=4 beside clean-7's layout and sign-off: 10 of 10 steps pass in 1082 s (make test 260 s; sign-off function checks 1057 s)
slice-signoff-10,2026-12-25,effd060,vrc_slice,sign-off,65.2,0,4.0,,0,27044,5067.2,clean-7: SIGNOFF PASS 28 checks; port skew 21.3 ps; clock slew 38.1 ps; IR 0.796% and 0.759%; mutants 30/30 and 19/20; lines and branches 100%; 59.21 mW; 55.5% of the core
clean-7,2026-12-25,effd060,both,make signoff,,,,,,,,fresh clone; slice SIGNOFF PASS (slice-signoff-10); own checks pass but the top's floorplan check (scan enable net of 68 pins against 64 after the clock-tree stage's repair); top sign-off stopped by hand at 14:23 after lock size design coverage bench mutants (29/30 18/20) and placement passed (top-signoff-9)
top-ctsfanout-1,2026-12-25,e5169af,vrc_top,eco,12.9,0,13.9,,0,,,clean-7's placement with the clock-tree stage's repair under placement's fanout limit and case ports: widest scan enable net 59 pins (floorplan check 0 faults); worst broadcast tree pin 233.6 ps
slice-signoff-11,2026-12-25,ea79faa,vrc_slice,sign-off,65.2,0,4.0,,0,27044,5067.2,clean-8: SIGNOFF PASS 28 checks with slice-signoff-10's figures to the last digit
clean-8,2026-12-25,ea79faa,both,make signoff,,,,,,,,fresh clone; slice SIGNOFF PASS (slice-signoff-11); top layout as top-ctsfanout-1; the top's sign-off (top-signoff-10) and the own checks stopped at 14:44 when the disk filled (No space left on device)
slice-signoff-12,2026-12-25,ea79faa,vrc_slice,sign-off,65.2,0,4.0,,0,27044,5067.2,clean-9: SIGNOFF PASS 28 checks with slice-signoff-10's figures; port skew 21.3 ps; clock slew 38.1 ps; IR 0.796% and 0.759%; mutants 30/30 and 19/20; lines and branches 100%; 55.5% of the core
bench-netlist-6,2026-12-25,ea79faa,both,netlist bench,,,,,,,,make bench-netlist on clean-9's final netlists: both runs print BENCH PASS with 1.0000 triangles per clock and latencies 8 and 9 but the check fails because the simulator's last line is a warning on 2003 names that are both an instance and a net (the broadcast trees' buffers and their nets)
top-netnames-1,2026-12-25,825f0b5,vrc_top,final,12.9,0,13.9,,0,,,clean-9's netlists and slice with the broadcast trees' nets named with _out: no name is both an instance and a net; flow figures as clean-9's top
bench-netlist-7,2026-12-25,825f0b5,both,netlist bench,,,,,,,,make bench-netlist on top-netnames-1 with clean-9's slice: both runs pass with 1.0000 triangles per clock and latencies 8 and 9
withdrawn-6,2026-12-25,ea79faa,both,check,,,,,,,,make check-withdrawn on clean-9's build: 61 files and none names the withdrawn macro
clean-9,2026-12-25,ea79faa,both,make signoff,,,,,,,,fresh clone and empty build from 14:45 (twelve jobs): slice SIGNOFF PASS (slice-signoff-12); own checks pass (own-12 flat-12); the top's sign-off (top-signoff-11) failed parasitics on the broadcast nets' names and stopped with the session before clocks power ir and routing (runs/clean_signoff.rst)
top-signoff-11,2026-12-25,ea79faa,vrc_top,sign-off,,,,,,,,clean-9: stopped with the session after 4616 s (corners last); FAIL parasitics 0 of 3: at SS TT and FF 2005 of 60288 loaded nets have no or partial parasitics - all broadcast tree nets whose names were also their buffers' names (fixed by 825f0b5); lock size design bench coverage placement mutants grid drc macros lvs electrical slack and corners passed
own-12,2026-12-25,ea79faa,both,own checks,,,,,,,,clean-9: scan shift 4 and 38 chains (2181 shifts); X-check; SLVT 2.9% and 11.4%; floorplans 0 faults (55.5% and 69.6%; scan enable nets 33 and 59 pins); fill-write faults 13 of 13 caught
flat-12,2026-12-25,ea79faa,both,flat timing,12.4,0,5.1,,,,,clean-9: flat timing PASS; setup +12.4 ps at func SS in the top; hold +5.1 ps at FF inside a slice; no failing path across a slice boundary
handoff-5,2026-12-25,ea79faa,both,hand-off,,,,,,,,make -k handoff on clean-9's build (393 s): views of both levels pass; the top on the slices' models within 0.2 ps of flat timing in every mode and corner (0.1 at FF); manifest not written (clean-9's runs not yet in the run table)
ci-trial-10,2026-12-25,825f0b5,both,ci,,,,,,,,.ci/run from a fresh clone with an empty home and THREADS=4 beside clean-9's top sign-off: 10 of 10 steps pass in 1075 s
clean-10,2026-12-25,003fe8f,both,make signoff,,,,,,,,release 1.1: fresh clone and empty build with twelve jobs and --record from 16:50 to 19:57 (11212 s; 21.0 GB peak); slice and top SIGNOFF PASS (slice-signoff-13 top-signoff-12); own checks pass (own-13 flat-13 ir-sum-4) (runs/release_1.1.rst)
slice-signoff-13,2026-12-25,003fe8f,vrc_slice,sign-off,65.2,0,4.0,,0,27044,5067.2,clean-10: SIGNOFF PASS 28 checks with slice-signoff-12's figures; port skew 21.3 ps; clock slew 38.1 ps; IR 0.796% and 0.759%; mutants 30/30 and 19/20; lines and branches 100%; 59.21 mW; 53.3% of the core placed and 55.5% final
top-signoff-12,2026-12-25,003fe8f,vrc_top,sign-off,11.5,0,12.1,,0,58244,9105.6,clean-10: SIGNOFF PASS 29 checks in 9653 s (routing last); setup +11.5 ps at func SS and +179.6 at FF; hold +12.1 ps at func FF and +23.7 at SS; port skew 30.7 ps at SS; clock slew 35.6 ps at TT; worst pin slew 244 ps at SS; IR 1.266% and 1.159%; mutants 29/30 and 18/20; coverage 100%; 488.8 mW; parasitics 3 of 3
own-13,2026-12-25,003fe8f,both,own checks,,,,,,,,clean-10: scan shift 4 and 38 chains (2181 shifts); X-check; SLVT 2.9% and 11.4%; floorplans 0 faults (55.5% and 69.6%; scan enable nets 33 and 59 pins; channels 11.66 um); fill-write faults 13 of 13 caught: all PASS
flat-13,2026-12-25,003fe8f,both,flat timing,12.4,0,5.1,,,,,clean-10: flat timing PASS; setup +12.4 ps at func SS in the top; hold +5.1 ps at FF inside a slice; no failing path across a slice boundary
ir-sum-4,2026-12-25,003fe8f,both,ir sum,,,,,,,,clean-10: VDD 0.796% + 1.266% = 2.063% and VSS 0.759% + 1.159% = 1.917% against 2.5%: pass
bench-netlist-8,2026-12-25,003fe8f,both,netlist bench,,,,,,,,make bench-netlist on clean-10's final netlists: both runs pass with 1.0000 triangles per clock and latencies 8 and 9
withdrawn-7,2026-12-25,003fe8f,both,check,,,,,,,,make check-withdrawn on clean-10's build: 61 files and none names the withdrawn macro
handoff-6,2026-12-25,c6723ff,both,hand-off,,,,,,,,make -k handoff on clean-10's build (401 s): views of both levels pass; the top on the slices' models within 0.2 ps of flat timing in every mode and corner (0.1 at FF; +0.157 ps unrounded on hold into u_slice5 scan_in[2] at func SS); manifest written with 29 files from slice-signoff-13 and top-signoff-12 at 003fe8f
ci-trial-11,2026-12-25,c6723ff,both,ci,,,,,,,,.ci/run from a fresh clone with an empty home and THREADS=4 with other testbench runs on the machine: 10 of 10 steps pass in 1030 s (sign-off function checks 1003 s; make test 236 s)
top-holdmargin-1,2026-12-25,15cbb44,vrc_top,eco,17.3,0,8.1,,,,,trial checkout with eco_hold_margin 8 instead of 14: the ECO alone on clean-10's routed top (58 s on five threads); against clean-10's +12.9 and +13.9 the 14 ps target costs 4.4 ps of setup in the flow; not finished or signed off
top-mut-1,2026-12-25,7b0c5b1,vrc_top,mutants,,,,,,,,only the mutant check on six jobs in 635 s: 30 of 30 and 19 of 20 caught; the misses run catches the busy-way and entry-read survivors (4 and 91) and the test-mode write (90) survives; mutant 19 counted as caught because its run hung (runs/top_mutants_misses.rst)
ci-trial-12,2026-12-25,a7427fa,both,ci,,,,,,,,.ci/run from a fresh clone with an empty home and THREADS=4 on an otherwise idle machine with the misses run's new cases: 10 of 10 steps pass in 945 s (sign-off function checks 922 s; make test 190 s)
top-setupmargin-1,2026-12-25,492e9e2,vrc_top,eco,25.4,0,13.5,,,,,trial checkout with eco_setup_margin 25 and the same setup margin given to the ECO's hold repair; top relaid on clean-10's slice (only the ECO differs): hold repair as in clean-10 (1540 buffers and 435 cells resized) so the margin given to it changed nothing; setup repair resized 20 cells (19 to a faster threshold) and its hold check added 4 buffers; not signed off
top-setupmargin-2,2026-12-25,492e9e2,vrc_top,eco,31.3,0,13.9,,,,,trial checkout with eco_setup_margin 30 alone on clean-10's slice: setup repair resized 55 cells (49 to a faster threshold) and its hold check added 11 buffers; not signed off
slice-portpin-1,2026-12-25,ea6219e,vrc_slice,eco,53.0,0,5.1,,,27043,,ECO brings the first buffer of 215 inputs to its pin and inserts 1; clean-10's 53.1 and 5.1 in the flow; pin to buffer median 1.7 um (6.0 in clean-10) with 64 over 5 um where the rows at the pin are full or above a macro; SS model input capacitance median 0.70 fF (1.28); a first version without the route and extraction after the moves read -2.0 ps of hold on the old wires and was stopped
top-portpin-1,2026-12-25,ea6219e,vrc_top,eco,17.0,0,12.8,,,,,top relaid on slice-portpin-1 with the ECO's setup margin still 10 ps; four threads
handoff-portpin-1,2026-12-25,ea6219e,both,hand-off,,,,,,,,make -k handoff on the slice-portpin-1 and top-portpin-1 trial build: views of both levels pass; all 24 worst slacks of the top on the slices' models equal flat timing's (0.0 ps) in both modes at SS TT and FF; manifest not kept (no run named)
slice-portpin-signoff-1,2026-12-25,ea6219e,vrc_slice,sign-off,,,,,,,,signoff run on slice-portpin-1 with six jobs: 21 groups pass (slack electrical lvs parasitics routing placement clocks crossings equiv gatesim and bench among them) before it was stopped by hand after 16 minutes to free the cores for clean-11; mutants power and IR not reached
top-portpin-2,2026-12-25,e74d8af,vrc_top,eco,27.9,0,13.1,,,,,top relaid on slice-portpin-1 with the ECO's setup margin at 31 ps: setup repair stops at +27.9 ps after resizing 173 cells and adding 152 buffers in its first round and 187 resizes in its second; hold +13.1 ps after its hold check; four threads
handoff-portpin-2,2026-12-25,e74d8af,both,hand-off,,,,,,,,make -k handoff on slice-portpin-1 and top-portpin-2: views pass; all 24 worst slacks of the models equal flat timing's (0.0 ps); the flat session reads +31.5 ps setup at func SS and +13.1 ps hold at func FF
clean-11,2026-12-25,e74d8af,both,make signoff,,,,,,,,release 1.1: fresh clone and empty build with twelve jobs and --record from 22:33 to 01:43 (11425 s; 20.5 GB peak) with a CI trial beside its last hour; slice and top SIGNOFF PASS (slice-signoff-14 top-signoff-13); own checks pass (own-14 flat-14 ir-sum-5); slice and top layouts byte for byte those of the trials slice-portpin-1 and top-portpin-2 (runs/release_1.1.rst)
slice-signoff-14,2026-12-25,e74d8af,vrc_slice,sign-off,65.2,0,4.0,,0,27043,5067.1,clean-11: SIGNOFF PASS 28 checks; hold +17.4 ps at SS and setup +220.9 at FF; port skew 21.2 ps; clock slew 38.1 ps; IR 0.796% and 0.759%; mutants 30/30 and 19/20; lines and branches 100%; 59.22 mW; 53.3% of the core placed and 55.5% final
top-signoff-13,2026-12-25,e74d8af,vrc_top,sign-off,33.1,0,11.0,,0,59918,9195.5,clean-11: SIGNOFF PASS 29 checks in 10057 s (routing last); setup +33.1 ps at func SS (prim_ready into the output assembly's clock gate) and +182.6 at FF; hold +11.0 ps at func FF (idx_data[49]) and +20.5 at SS; port skew 13.5 ps at SS; clock slew 34.5 ps at TT; worst pin slew 258 ps at SS; IR 1.267% and 1.159%; mutants 30/30 and 19/20 (survivor 90); coverage 100%; 488.9 mW; parasitics 3 of 3
own-14,2026-12-25,e74d8af,both,own checks,,,,,,,,clean-11: scan shift 4 and 38 chains (2181 shifts); X-check; SLVT 2.9% and 11.7%; floorplans 0 faults (55.5% and 69.6%; scan enable nets 33 and 55 pins; channels 11.66 um); fill-write faults 13 of 13 caught: all PASS
flat-14,2026-12-25,e74d8af,both,flat timing,31.5,0,5.1,,,,,clean-11: flat timing PASS; setup +31.5 ps at func SS in the top; hold +5.1 ps at FF inside a slice; no failing path across a slice boundary
ir-sum-5,2026-12-25,e74d8af,both,ir sum,,,,,,,,clean-11: VDD 0.796% + 1.267% = 2.063% and VSS 0.759% + 1.159% = 1.917% against 2.5%: pass
ci-trial-13,2026-12-26,3f094cd,both,ci,,,,,,,,.ci/run from a fresh clone with an empty home and THREADS=4 beside the last hour of clean-11's top sign-off: 10 of 10 steps pass in 1078 s (sign-off function checks 1059 s; make test 256 s)
handoff-7,2026-12-26,dcbf89a,both,hand-off,,,,,,,,make -k handoff on clean-11's build (354 s): views of both levels pass; all 24 worst slacks of the top on the slices' models equal flat timing's (0.0 ps) in both modes at SS TT and FF; endpoint by endpoint -2.1 to +4.2 ps of setup at func SS and -3.2 to +1.0 ps of hold at func FF; manifest written with 29 files from slice-signoff-14 and top-signoff-13 at e74d8af
bench-netlist-9,2026-12-26,e74d8af,both,netlist bench,,,,,,,,make bench-netlist on clean-11's final netlists: both runs pass with 1.0000 triangles per clock and latencies 8 and 9
withdrawn-8,2026-12-26,e74d8af,both,check,,,,,,,,make check-withdrawn on clean-11's build: 61 files and none names the withdrawn macro
ci-trial-14,2026-12-26,62e6e78,both,ci,,,,,,,,.ci/run from a fresh clone with an empty home and THREADS=4 on an otherwise idle machine at release 1.1's records: 10 of 10 steps pass in 1009 s (sign-off function checks 991 s; make test 239 s)
top-bench-1,2026-12-26,2442e17,vrc_top,sign-off bench,,,,,,,,signoff run --only bench on the RTL and bench of e74d8af: PASS 16 of 16 in 96 s; misses in rotation 1.0000 of the rule at R = 32; one slice 0.9646 0.9141 and 0.8108 of the rule at R = 256 100 and 48
top-cts-8,2026-12-26,2442e17,vrc_top,clock tree,36.5,0,5.6,,,,,make top-cts with the RTL constraints and flow of e74d8af: 0 gates clocked one buffer later; gate enables from idx_valid +64.2 and +101.7 ps and from fill_valid +59.1 and prim_ready +50.7 ps at SS on placement's estimate; shreq_ready reaches no gate (runs/top_clock_tree.rst)
bench-rates-1,2026-12-26,8582705,vrc_top,bench,,,,,,,,make bench-rates: every index new in rotation 1.000 at R = 32 to 72 and 0.919 0.761 0.330 at R = 80 100 256; random slices 0.982 to 1.000 at R = 32; one new index a triangle 0.589 in rotation at R = 32 and 0.115 in one slice at R = 256; one slice over random sets 0.964 0.913 0.806 of the rule; one slice at R = 1 to 12 0.857 (runs/miss_rate_streams.rst)
top-bench-2,2026-12-26,8582705,vrc_top,sign-off bench,,,,,,,,signoff run --only bench with the rates measurement in the bench: PASS 16 of 16 in 114 s with top-bench-1's figures
ci-trial-15,2026-12-26,b702369,both,ci,,,,,,,,.ci/run from a fresh clone with an empty home and THREADS=4 on an otherwise idle machine with the rates measurement in the bench: 10 of 10 steps pass in 750 s (sign-off function checks 741 s; make test 101 s)
rates-knee-1,2026-12-26,479c93b,vrc_top,bench,,,,,,,,bench rates run changed to 64 starting indices (0x5C587DE8 0x01000000 and 62 random multiples of 8) with +seed=1; change not committed: consecutive new indices 1.000 at R = 32 to 64 and 0.994 to 1.000 at 68 and 0.956 to 1.000 at 72 and 0.921 to 0.958 at 76 and 0.889 to 0.919 at 80; random slices 0.972 to 1.000 at R = 32 and 0.834 to 0.898 at 72 over 32 draws; BENCH PASS (runs/miss_rate_streams.rst)
rates-knee-2,2026-12-26,479c93b,vrc_top,bench,,,,,,,,as rates-knee-1 with +seed=2: 0.996 to 1.000 at R = 68 and 0.956 to 1.000 at 72 and 0.746 to 0.765 at 100 and 0.327 to 0.331 at 256; random slices 0.959 to 1.000 at R = 32 and 0.824 to 0.906 at 72; BENCH PASS (runs/miss_rate_streams.rst)
ci-trial-16,2026-12-26,d40f6f5,both,ci,,,,,,,,.ci/run from a fresh clone with an empty home and THREADS=4 beside ci-trial-17: 10 of 10 steps pass in 751 s (sign-off function checks 743 s; make test 101 s)
ci-trial-17,2026-12-26,d40f6f5,both,ci,,,,,,,,.ci/run as ci-trial-16 with only /usr/local/bin /usr/bin and /bin on the path: 9 of 10 steps; make test fails because the system Python 3.13 refuses pip and has no pytest (runs/ci_time.rst)
ci-trial-18,2026-12-26,08f9703,both,ci,,,,,,,,.ci/run as ci-trial-17 with python3-pytest removed first and no other run on the machine: 10 of 10 steps pass in 742 s; pytest comes from the distribution's package
ci-trial-19,2026-12-26,08f9703,both,ci,,,,,,,,.ci/run as ci-trial-16: 10 of 10 steps pass in 743 s; a minimal-path trial beside it lost the package lock to it and is not counted
